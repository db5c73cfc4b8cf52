.. ===========================================================================
.. correlation.rst
.. Wire values fitted to extraction, and stage margins
.. ===========================================================================

===============================================
Global Data Share: Wire Correlation and Margins
===============================================

1. Design
=========

The stages before detailed routing time the design on estimated wires, and
sign-off times it on extracted ones. The per-layer resistance and
capacitance of those estimates are fitted to extraction on the routed bank
group, and each stage gets a setup margin from the slack shift that the
bank group shows between that stage and sign-off. The requirement is that
estimated delay on the 2,000 worst setup endpoints averages within 5% of
extracted, at both levels.

The bank group was correlated on its routed database of run C in the
layout runs. The top is not yet routed, so it is not covered (section 6).

2. Method
=========

2.1 Views
---------

``flow/tech/correlate.tcl`` (``make correlate-bank_group``) opens the
routed database at the slow corner with the functional SDC, read once as
the route stage reads it, and times it four times. The estimate that each
stage uses is given in the following table.

========== ======================== =========== ==============================
View       Parasitics               Clocks      Stage that uses it
========== ======================== =========== ==============================
place      placement estimate       ideal       placement and its repair
cts        placement estimate       propagated  clock tree and its repair
route      global-route estimate    propagated  repair on global routes
extracted  ``extract_parasitics``   propagated  end of the route stage
========== ======================== =========== ==============================

The 2,000 endpoints with the least extracted setup slack (of 12,512) are
taken. For each, the delay is that of the worst extracted path, from the
launching clock pin or input port to the endpoint, and each estimate
times the same start and end. The error is the estimated delay less the
extracted one, over the extracted one. The check passes when the mean
error of both the placement and the global-route estimate is within 5%.
The slack shift is the estimated slack less the extracted slack at the
endpoint, so that a positive shift is optimism.

The report and a table by endpoint are written to
``build/correlation/LEVEL/correlation.rpt`` and ``endpoints.tsv``. The
script fails on a level without a routed database, on a design with
unrouted signal nets, and on a wire table that leaves out the resistance
or capacitance of a layer from M1 to the level's top routing layer or the
resistance of a via between them.

2.2 Fit
-------

``flow/tech/fit_rc.tcl`` (``make fit-rc``) writes
``flow/tech/rc_fitted.tcl``, which the technology set-up copies into
``rc.tcl`` in place of the platform's values. It works on the nets of the
2,000 worst extracted paths (7,129 data nets) and on the 379 clock nets.

Capacitance is fitted by non-negative least squares. The target of each
net is its extracted load less its pin load. The estimated length of each
net on each layer is found by running the global-route estimate once with
every layer at almost no capacitance and once with one layer at 1 fF/um.
The capacitance per um of each layer is then fitted over all nets at once.
The placement estimate has one signal class, fitted the same way on its
own lengths. The placement estimate prices clock nets by the layers of
their routes, so the clock class has no effect here and is given the
values of M5. A layer with under 1% of the routed length keeps the
platform's capacitance, except that M1, whose platform capacitance is a
patch of 1e-10 over a negative fit, takes the capacitance of M2, which has
the same width.

Resistance starts from the extraction rules at minimum width, and stays
there on layers that are not fitted. All fitted layer resistances of the
global-route estimate are then scaled by one factor,
and the signal resistance of the placement estimate by another, each
found by bisection where the mean delay error on the 2,000 paths changes
sign. Via resistances stay at the platform's values, which are also the
cut resistances that sign-off uses.

3. Fitted Values
================

The table below gives the platform's values and the fitted ones. Lengths
are those of the global-route estimate on the fitted nets.

=========== ========== ============ ============ ============ ============
Layer       Length um  R platform   R fitted     C platform   C fitted
                       (ohm/um)     (ohm/um)     (fF/um)      (fF/um)
=========== ========== ============ ============ ============ ============
M1          0          70.4         31.3         0.0000       0.2030
M2          8,959      46.2         23.7         0.1845       0.2030
M3          27,562     36.3         24.9         0.1540       0.1478
M4          10,474     20.3         14.4         0.1894       0.1602
M5          25,422     19.3         15.1         0.1716       0.1370
M6          7,154      11.9         9.5          0.1761       0.1608
M7          6          12.5         12.5         0.1470       0.1470
signal                 32.3         27.8         0.1733       0.1739
clock                  19.3         15.1         0.1716       0.1370
=========== ========== ============ ============ ============ ============

The resistance factors came out at 0.797 (global route) and 1.185
(placement). The global-route factor below 1 matches the capacitance,
which is also lower per um of global route than the platform's on M4 to
M6. Both follow from the lengths: over the whole bank group the global
routes count 462,000 um, and the detailed routes that replace them
390,000 um. M1 and M7 carry no global route in the bank group, so their values
are not fitted. The clock row of the platform is that of the earlier
``rc.tcl``, which took M5's values for clock wires.

Summed over the fitted nets, the extracted wire load is 12,121 fF. The
global-route estimate gives 13,504 fF with the platform's values and
12,204 fF with the fitted ones, and the placement estimate gives 11,973
and 11,950 fF.

4. Results
==========

4.1 Bank group
--------------

The errors before and after the fit are given in the following table. The
worst 200 column averages the error over the 200 endpoints with the least
extracted slack.

============== ========== ========== ========== ========== ========== ==========
Estimate       Table      Mean       Mean of    Worst 200  Shift,     Shift,
                          error %    abs. %     error %    mean ps    p95 ps
============== ========== ========== ========== ========== ========== ==========
placement      platform   +0.42      2.03       +3.34      -1.6       +11.8
placement      fitted     -0.00      1.96       +2.23      -0.2       +13.9
global route   platform   +2.15      2.50       +5.04      -9.0       +1.2
global route   fitted     +0.00      1.44       +0.80      -1.5       +4.6
============== ========== ========== ========== ========== ========== ==========

Both estimates were already within 5% with the platform's values. The fit
brings the global-route estimate from 2.15% pessimistic to 0 on average,
and from 5.04% to 0.80% on the most critical paths. The means are 0 by
construction, because the fit was made on the same endpoints that it is
judged on. The top and the later blocks will be the first test on other
endpoints.

The lines of ``build/correlation/bank_group/correlation.rpt`` with the
fitted table are:

::

    stage  estimate      clocks         error %  |error| %  worst 200    shift ps     p95 ps     max ps     min ps
    place  placement     ideal            +0.03       2.00      +2.58       +17.5      +42.1     +125.8      -36.6
    cts    placement     propagated       -0.00       1.96      +2.23        -0.2      +13.9      +71.2      -36.6
    route  global route  propagated       +0.00       1.44      +0.80        -1.5       +4.6      +44.4      -26.0
    PASS  both estimates average within 5% of extraction

The largest errors in percent are on short paths to ``scan_out`` and
``rsp_data`` ports (5 to 60 ps). The largest optimism at global route is on
four paths of about 650 ps into the banks, such as
``banks[3].u_bank.stage_compare[57]``, which the estimate puts 41 ps short
of extraction.

4.2 Top
-------

The top has no routed database yet. ``make correlate-data_share`` fails at
once with ``data_share has no routed database``.

5. Stage Margins
================

5.1 Slack shift by stage
------------------------

The slack of each stage of run C against sign-off (18.8 ps, functional
mode at SS) is given in the following table. The stages of run C used the
platform's values, and each stage times its own netlist, so the shifts
also hold the repairs between stages.

========================== ====================== =========== ========= ==========
Stage                      Parasitics             Clocks      WNS ps    Shift ps
========================== ====================== =========== ========= ==========
synthesis                  by fanout              ideal       -40.6     -59.4
placement                  placement estimate     ideal       +59.4     +40.6
clock tree                 placement estimate     propagated  +2.2      -16.6
global route, unrepaired   global-route estimate  propagated  -52.5     -71.3
global route, repaired     global-route estimate  propagated  +15.9     -2.9
detailed route             extraction             propagated  +22.1     +3.3
sign-off                   sign-off extraction    propagated  +18.8     0
========================== ====================== =========== ========= ==========

The shift on one netlist is given in the next table. It compares the
slack of each view of the routed database, with the fitted table, to
sign-off's slack at the same endpoint. Sign-off lists no slack at output
ports, so the 608 output ports among the 2,000 endpoints are left out,
and 1,392 remain.

========================== =========== =========== ===========
View                       Mean ps     p95 ps      Max ps
========================== =========== =========== ===========
place                      +6.4        +32.0       +128.2
cts                        -5.7        +9.4        +53.3
route                      -6.1        +6.5        +26.4
extracted                  -4.1        +3.6        +4.6
========================== =========== =========== ===========

5.2 Margins
-----------

Each margin is the larger of two shifts of its stage: the shift at the
worst slack, and the 95th percentile of the shifts by endpoint. It is
rounded up to 5 ps, and is 0 where both are negative. A stage that shows its margin of setup
slack can then be expected to reach sign-off with no negative slack on
this block. The margins, and the setting of the flow that each would
take, are given in the following table.

============== =========== =========== ========== ==================================
Stage          Shift at    p95 shift   Margin     Flow setting today
               WNS ps      ps          ps
============== =========== =========== ========== ==================================
synthesis      -59.4                   0          none
placement      +40.6       +32.0       45         ``level(setup_margin)``, 10
clock tree     -16.6       +9.4        10         ``level(setup_margin)``, 10
route          -2.9        +6.5        10         ``-setup_margin 0`` in ``eco.tcl``
============== =========== =========== ========== ==================================

The flow does not yet use these values. Placement and the clock tree
share one setting, so the placement margin needs a setting of its own, and
the repair on global routes takes its margin from ``eco.tcl``. Behind
detailed routing the flow's extraction reads at most 4.6 ps better than
sign-off at any of the 1,392 endpoints, so a repair on the routed design
would need a margin of 5 ps.

The placement margin is the largest because the place stage times with
ideal clocks. The tree then costs up to 128 ps at single endpoints, most
of all at the queues' head registers, which the request inputs feed, and
at the enables of the clock gates.

5.3 The routed top
------------------

``make correlate-data_share`` was run on the first routed top (layout run
AC, commit 5cf2b87) with the fitted table, on the 2,000 worst of its 46,540
endpoints. It passed:

::

    stage  estimate      clocks         error %  |error| %  worst 200    shift ps
    place  placement     ideal            +1.02       4.34      +2.52       +60.2
    cts    placement     propagated       +1.14       4.46      +2.66       -13.2
    route  global route  propagated       -0.48       1.74      +0.15        +2.4

The largest errors of both estimates fall on the response buffers of the
far ports (``ports[1]`` and ``ports[7]``), which read 17 to 28% short of
extraction, on the 300 to 400 um wires from the groups. The fit was not
made again on the top, so M7 keeps the base table's capacitance.

On layout run AE (commit a9cc902), whose finishing step repairs the scan
enable tree, the check passed again with the same endpoints and the same
averages, but for the worst 200 at global route (+0.14% against +0.15%).

On layout run AQ (commit 7ac0d20), the top with its register files moved
(layout record, sections 3.14 and 3.16), the check passed on the 2,000
worst of 46,540 endpoints, with an extracted WNS of 5.9 ps in its own
session. The placement estimate averaged -0.35% (2.57% absolute) and the
global-route estimate -0.57% (1.41% absolute); their slack shifts were
+58.5 ps and +0.4 ps. The largest errors at global route were -15.3% on
port 7's response words and -14.3% on the clock gate enables of
``u_staging_group2``'s port 1.

6. Open Items
=============

The following items are open.

* The fit was made on the bank group alone. M7 and M1 carry no global
  route in the group, and their values are the platform's and M2's. The
  top routes signals on M7 and averages within 5% with them (section 5.3),
  but the fit has not been made again on the top.
* Neither level has been run again with the fitted table. The stage
  figures of section 5.1 are from run C, with the platform's values.
* Hold, the fast corner and the shift mode are not correlated.
* In one session, a second reading of the SDC lowered the extracted WNS
  from 21.6 to 15.6 ps, because the port delays of the first reading,
  taken before the tree, stay beside those of the second. The clock tree
  stage reads the SDC twice in this way, so its report may read port
  paths pessimistically. This was not checked in that stage's own run.

7. Checks on Bad Input
======================

The correlation was run on three faulty inputs, and each stopped with an
error and a non-zero exit, as given in the following table.

================================= ==================================================
Input                             Message
================================= ==================================================
table without M4                  ``rc table ... leaves out M4 -resistance,
                                  M4 -capacitance``
clock tree database as routed     ``42229 of 42229 signal nets have no detailed
                                  route``
top, not routed                   ``data_share has no routed database``
================================= ==================================================
