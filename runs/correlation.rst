.. ===========================================================================
.. correlation.rst
.. Wire values fitted to sign-off's extraction, and stage margins
.. ===========================================================================

===============================================
Global Data Share: Wire Correlation and Margins
===============================================

1. Design
=========

The stages before detailed routing time the design on estimated wires, and
sign-off times it on extracted ones. The estimates take their resistance
and capacitance per um from the wire table, which the technology set-up
copies into ``rc.tcl``. The requirement is that estimated delay on the
2,000 worst setup endpoints averages within 5% of extracted delay, at both
levels.

The table of this record is fitted on both levels' released layouts and
judged on endpoints that the fit never used. The bank group's layout is
that of its sign-off run S35, and the top's is layout run AY, signed off by
run S37. The reference is the SPEF that sign-off extracted from each
layout with the open extractor, the kit's rules and the cut resistances of
the wire table. Its SS, TT and FF files are the same file. The flow's own
extraction, which ends the route stage, is compared with it as well.

Sign-off's setup slacks (SS) and hold slacks (FF) come from its own timing
tables of S35 and S37. The figures below were made by ``make fit-rc`` and
``make correlate-LEVEL`` with the scripts of commit 1b1c558 on those two
layouts.

2. Method
=========

2.1 Views
---------

The routed database of each level is opened at both corners with the
functional SDC read once, as the route stage reads it, and timed in the
views of the following table. Sign-off's SPEF is read first, into a design
with no parasitics.

================ ========================== =========== ==========================
View             Parasitics                 Clocks      Stage that uses it
================ ========================== =========== ==========================
place            placement estimate         ideal       placement and its repair
cts              placement estimate         propagated  clock tree and its repair
route            global-route estimate      propagated  repair on global routes
flow             the flow's extraction      propagated  end of the route stage
sign-off         sign-off's SPEF            propagated  reference
================ ========================== =========== ==========================

2.2 Endpoints and the held-out half
-----------------------------------

The 2,000 endpoints with the least setup slack under sign-off's SPEF are
taken at each level (of 12,512 in the group and 46,540 at the top). For
each, the delay is that of the worst slow path from sign-off's start point
to the endpoint, counted from the launching clock pin or input port, and
every view times the same start and end. The error is the view's delay
less the reference's, over the reference's.

An endpoint is fitted when the CRC-32 of its name is even and held out
when it is odd. The group holds out 1,023 endpoints and fits 977, and the
top holds out 1,004 and fits 996. The check passes when the mean error of
the place, cts and route views on the held-out endpoints is within 5% of
sign-off at each level.

The nets of held-out paths are left out of the capacitance fit, also
where a fitted path shares them. The resistance factors are found on the
fitted paths, which can share nets with held-out paths, so they are not
wholly independent of the held-out half.

2.3 Fit
-------

``make fit-rc`` runs four steps. Each level is sampled with its own
database and SPEF. The estimated length of each net on each layer is found
by running the global-route estimate once with every layer at almost no
capacitance and once with one layer at 1 fF/um, and the placement length
likewise. The detailed route's length on each layer is read from the wire
shapes.

The capacitance per um of each layer is then fitted by non-negative least
squares over the data nets of the fitted paths of both levels (5,627
nets), with the net's load under sign-off's SPEF less its pin load as the
target. Clock nets are left out of this fit. Against sign-off they carry
6% (group) and 12% to 16% (top) less capacitance per um of detailed route
than data nets, and the 3,282 clock nets would otherwise lower every layer's
value for the data paths. The placement estimate's signal capacitance is fitted the
same way on placement lengths.

Resistance starts from the extraction rules at minimum width. Each level
is timed with the fitted capacitance at 19 resistance factors from 0.47 to
2.59, on the global-route estimate (every fitted layer scaled) and on the
placement estimate (the signal class scaled). The factor of each estimate
is taken where the mean error of the fitted endpoints of both levels
changes sign. Via resistances stay at the platform's values, which are
also sign-off's cut resistances.

2.4 Stage margins
-----------------

``make correlate-LEVEL`` also opens each stage's own database (place, cts,
global route and route) and times it as that stage timed itself at its
end, but with the new table. The placement database is timed with ideal
clocks, and the others behind the tree. The shift is the stage's slack
less sign-off's own slack at the same endpoint, taken over sign-off's
2,000 worst endpoints, so that a positive shift is optimism. Hold is taken
at FF against sign-off's FF hold slacks.

Register paths start and end at pins, and port paths start or end at a
port of the level. The margin of a stage is the larger of the shift at the
worst slack and the 95th percentile of the shifts by endpoint, rounded up
to 5 ps, and 0 where both are negative. Synthesis has no endpoint table,
so only its worst slack is compared.

3. Fitted Values
================

The fit used 2,730 data nets of the group and 2,897 of the top. Its
factors came out at 0.773 on the global-route resistance and 0.679 on the
placement resistance. The platform's values, the previous table (fitted
on the group alone against the flow's extraction) and the new table are
given in the following table. Lengths are summed over every sampled net of
both levels.

======= ======== ======== ========= ========= ========= ========= ========= =========
Layer   Global   Detailed R         R         R         C         C         C
        route um route um platform  previous  new       platform  previous  new
                          (ohm/um)  (ohm/um)  (ohm/um)  (fF/um)   (fF/um)   (fF/um)
======= ======== ======== ========= ========= ========= ========= ========= =========
M1      0        0        70.4      31.3      31.3      0.0000    0.2030    0.1622
M2      24,365   17,598   46.2      23.7      23.0      0.1845    0.2030    0.1622
M3      57,957   46,524   36.3      24.9      24.2      0.1540    0.1478    0.1334
M4      43,932   37,872   20.3      14.4      13.9      0.1894    0.1602    0.1646
M5      56,705   54,040   19.3      15.1      14.7      0.1716    0.1370    0.1401
M6      20,463   24,558   11.9      9.5       9.2       0.1761    0.1608    0.1675
M7      10,472   11,590   12.5      12.5      9.7       0.1470    0.1470    0.1587
signal                    32.3      27.8      14.9      0.1733    0.1739    0.1739
clock                     51.4      15.1      14.7      0.1445    0.1370    0.1401
======= ======== ======== ========= ========= ========= ========= ========= =========

The sampled nets have no length on M1 in either route, since both levels
route signals from M2 up, so M1 keeps the rules' resistance and takes the
capacitance of M2, which has the same width. M7 is routed only at the
top and is now fitted. The clock row takes M5's values, because both
estimates price clock wires by the layers of their routes.

The global-route resistance factor below 1 follows from the lengths. The
global routes of the sampled nets count 214,000 um and their detailed
routes 192,000 um, most of the excess on M2 to M4. The placement factor is
a compromise between the levels. Alone, the group's fitted paths wanted
factors of 0.99 (global route) and 1.25 (placement), and the top's 0.65
and less than 0.47.

The wire load of the sampled nets under each table is given in the
following table, in fF. The held-out rows are nets that no fitted value
saw.

========== ========= ====== ======== ======== ================ ============== ==============
Level      Nets      Count  Sign-off Flow     Global route,    Global route,  Placement,
                                              platform         new            new
========== ========= ====== ======== ======== ================ ============== ==============
group      fitted    2,730  3,364    3,609    4,002            3,430          3,575
group      held out  4,239  5,993    6,435    7,157            6,141          6,329
group      clock     407    1,220    1,404    1,647            1,421
top        fitted    2,897  2,321    2,500    2,716            2,404          2,439
top        held out  4,213  7,521    7,979    8,540            7,625          7,384
top        clock     2,875  9,363    10,346   12,554           10,925
========== ========= ====== ======== ======== ================ ============== ==============

On held-out nets the global-route estimate with the new table reads 2.5%
(group) and 1.4% (top) above sign-off, against 19% and 14% with the
platform's values. Clock nets read 16% and 17% high, which no table value
can correct (section 5.3).

4. The Flow's Extraction Against Sign-off
=========================================

Both extractions use the kit's rules. The flow's extraction holds no
coupling capacitors, while sign-off's SPEF holds 2.6 million at the top,
which timing takes to ground. The capacitance of each extraction per um of
detailed route, fitted by layer over every sampled net of both levels, is
given in the following table.

======= ============ ============ ==========
Layer   Sign-off     Flow         Flow over
        (fF/um)      (fF/um)      sign-off
======= ============ ============ ==========
M2      0.2190       0.2606       +19%
M3      0.1110       0.1223       +10%
M4      0.1679       0.1849       +10%
M5      0.1494       0.1585       +6%
M6      0.1791       0.1813       +1%
M7      0.1563       0.1527       -2%
======= ============ ============ ==========

In all, the flow's extraction puts 7% more wire load on data nets and 10%
to 15% more on clock nets than sign-off. The effect on delay at the 2,000
endpoints, and the slack in one session, are given in the following table
(``flow`` rows of ``correlation.rpt``).

============ ========== ========= ========= ========= ============ ==============
Level        Endpoints  Mean      Mean of   Largest   Slack shift  WNS ps,
                        error %   abs. %    abs. %    mean ps      flow, sign-off
============ ========== ========= ========= ========= ============ ==============
group        2,000      +1.45     1.48      5.62      -5.8         20.2, 23.1
top          2,000      +1.16     1.18      3.69      -5.9         10.6, 15.3
============ ========== ========= ========= ========= ============ ==============

The flow's extraction is pessimistic by about 1.2% to 1.5% of delay,
evenly, and never reads a path more than 5.6% off. Both WNS figures are of
the flow's SDC in the flow's session. Sign-off's own WNS, with its own
reading of the same SDC, is 18.5 ps (S35) and 9.1 ps (S37).

Sign-off's SPEF leaves 20 drivers of the group and 108 of the top without
parasitics, and the flow's extraction 20 and 84. At the top, 63 outputs of
the two register files and 21 other drivers are bare in both, and 24 input
nets of ``req_data`` are bare in sign-off's SPEF alone.

5. Results
==========

5.1 Bank group
--------------

The errors on the group's held-out endpoints against sign-off, with the
previous table and the new one, are given in the following table. The
worst 200 column averages the 200 held-out endpoints with the least
sign-off slack.

============ ========== ========= ========= ========= ========= ============
View         Table      Mean      Mean of   Worst     Largest   Shift p95
                        error %   abs. %    200 %     abs. %    ps
============ ========== ========= ========= ========= ========= ============
place        previous   +0.01     2.83      +2.02     16.77     +48.0
place        new        -1.34     3.10      -0.18     16.33     +55.1
cts          previous   +0.02     2.73      +1.86     16.77     +22.7
cts          new        -1.32     3.04      -0.34     16.33     +30.0
route        previous   +0.38     2.12      +1.10     14.74     +12.6
route        new        -0.50     2.00      +0.50     18.64     +17.7
============ ========== ========= ========= ========= ========= ============

Both tables meet the requirement on the group. The previous table was
fitted on the group, so its means near 0 are partly its own endpoints.
The new one trades some accuracy on the group's placement estimate for the
top. Against the flow's extraction the new table reads -2.73% (place),
-2.71% (cts) and -1.90% (route) on the same endpoints, because that
extraction is itself 1.45% slow. The lines of the report with the new
table are:

::

    view   against  half  estimate        clocks      ends  error %  |err| % worst 200  max |%|
    place  signoff  held  placement       ideal       1023    -1.34     3.10     -0.18    16.33
    cts    signoff  held  placement       propagated  1023    -1.32     3.04     -0.34    16.33
    route  signoff  held  global route    propagated  1023    -0.50     2.00     +0.50    18.64
    PASS  every view before routing averages within 5% of sign-off on held-out endpoints

The worst single endpoints, with the net that makes most of each error,
are given in the following table.

============================================== ===== ======= ============ ====== ===== ===== =======
Endpoint                                       View  Error % Net          Fanout um    Layer Net ps
============================================== ===== ======= ============ ====== ===== ===== =======
``scan_out[3]``                                cts   -22.86  ``_02612_``  10     56    M5    -12.8
``ports[5].u_queue.second_data[13]`` D         cts   -16.33  ``net977``   2      28    M5    -17.6
``ports[5].u_queue.second_data[13]`` D         route -18.64  ``net977``   2      28    M5    -20.2
``scan_out[14]``                               route -14.72  ``_01487_``  2      84    M5    -7.7
``ports[4].u_queue.head_data[24]`` D           route -12.83  ``net820``   2      33    M5    -18.7
============================================== ===== ======= ============ ====== ===== ===== =======

The nets behind the queue endpoints of ports 4 and 5 are driven by the
request data's input buffers (``HB1xp67``, the weakest drive), 28 to 33 um
long. Sign-off puts 6.6 fF on the 28 um of ``net977``, 25 um of it on M5,
which is 0.24 fF/um and 70% above the fitted M5 value, most likely from
coupling to the wires beside it. The global route had the net on M3. With
so weak a driver, the extra load counts in full. The classes of these
queues average -5.6% to -6.9% at global route (section 5.3).

5.2 Top
-------

The errors on the top's held-out endpoints against sign-off are given in
the following table.

============ ========== ========= ========= ========= ========= ============
View         Table      Mean      Mean of   Worst     Largest   Shift p95
                        error %   abs. %    200 %     abs. %    ps
============ ========== ========= ========= ========= ========= ============
place        previous   +1.43     2.89      +1.79     25.17     +88.7
place        new        +0.55     2.48      +0.66     26.05     +90.5
cts          previous   +1.58     3.02      +2.08     25.17     +6.5
cts          new        +0.70     2.47      +0.98     26.05     +15.5
route        previous   +1.17     1.85      +1.14     14.94     +13.0
route        new        +0.46     1.28      +0.53     15.52     +15.3
============ ========== ========= ========= ========= ========= ============

The new table lowers the mean error at every view and the mean absolute
error from 1.85% to 1.28% at global route. Against the flow's extraction
it reads -0.59% (place), -0.45% (cts) and -0.69% (route). The lines of the
report are:

::

    view   against  half  estimate        clocks      ends  error %  |err| % worst 200  max |%|
    place  signoff  held  placement       ideal       1004    +0.55     2.48     +0.66    26.05
    cts    signoff  held  placement       propagated  1004    +0.70     2.47     +0.98    26.05
    route  signoff  held  global route    propagated  1004    +0.46     1.28     +0.53    15.52
    PASS  every view before routing averages within 5% of sign-off on held-out endpoints

As a second test, a table fitted on the group's half alone (factors 0.962
and 1.732, M7 at the platform's values) was judged on all 2,000 of the
top's endpoints, none of which it saw. It read +1.70% (place), +1.82%
(cts) and +1.00% (route), with 1.58% absolute at global route, so a fit on
one level carries to the other within the requirement.

The worst single endpoints are given in the following table.

==================================================== ===== ======= ============ ====== ===== ===== =======
Endpoint                                             View  Error % Net          Fanout um    Layer Net ps
==================================================== ===== ======= ============ ====== ===== ===== =======
``ports[0].u_response_merge.entries[2].word[62]`` D  cts   -26.05  ``net56348`` 1      92    M2    -44.1
``scan_part_out[33]``                                cts   -21.41  ``net56418`` 1      55    M5    -49.5
``u_staging_group2.ports[1].u_clock_gate`` ENA       cts   -16.75  ``net75251`` 1      141   M6    -27.4
``ports[0].u_response_merge.entries[2].word[62]`` D  route -15.52  ``net56348`` 1      92    M2    -25.8
``scan_part_out[33]``                                route +11.87  ``net56418`` 1      55    M5    +18.9
``u_staging_group2.ports[1].u_clock_gate`` ENA       route -10.29  ``net75251`` 1      141   M6    -13.5
==================================================== ===== ======= ============ ====== ===== ===== =======

``net56348`` joins two repeaters on port 0's response path. The global
route put 65 um of it on M4, and the router laid 57 um on M2, whose resistance is
1.7 times M4's and whose sign-off capacitance is the highest per um.
``net75251`` feeds the clock gate enable of ``u_staging_group2``'s port 1
across 141 um. The placement estimate prices it with one resistance for
all layers, fitted mostly on short nets, and reads it 27 ps fast. At
global route, with its layers known, the error halves.

5.3 Endpoint classes
--------------------

Endpoints are grouped by pin and by up to three levels of hierarchy above
the register, with the port or bank index kept. No class of three or more
endpoints reaches 15% in any view at either level. The classes nearest to
it are given in the following table (all 2,000 endpoints, new table).

=============================================== ===== ====== ======== ======== ======== ========
Class                                           Level Ends   Place %  Cts %    Route %  Flow %
=============================================== ===== ====== ======== ======== ======== ========
``ports[0].u_response_merge.entries[*]`` D      top   7      -14.48   -14.48   -6.95    +1.36
``ports[2].u_response_merge.entries[*]`` D      top   4      -13.94   -13.94   +7.35    +1.80
``ports[1].u_response_merge.entries[*]`` D      top   5      -12.32   -12.32   -7.17    +0.90
``u_staging_group2.ports[*].u_clock_gate`` ENA  top   3      -11.80   -11.80   -4.54    +2.69
``ports[0].u_queue`` D                          group 151    -8.44    -8.44    -5.58    +1.55
``ports[5].u_queue`` D                          group 55     -8.42    -8.42    -6.93    +2.89
=============================================== ===== ====== ======== ======== ======== ========

The response words of the far ports and the staging clock gate enables
read fast in the placement estimate because their nets are single-fanout
wires of 90 to 140 um, whose delay grows with the square of length, and
the placement estimate has one resistance per um for all of them. At
global route they come within 7.4%. No per-class value was set. No class
average reaches 15%, and neither estimate can take one: ``set_wire_rc``
has only a signal and a clock class, and the global-route estimate prices
every wire by its layers. The same holds for the clock nets, which read
16% to 17% heavy at global route with the data-fitted table (section 3).
Their error moves clock latency, on both the launch and the capture side,
and is covered by the stage margins of section 6.

6. Stage Margins
================

6.1 Setup
---------

The shift of each stage's own database, timed with the new table, against
sign-off's setup slack at SS is given in the following table. Sign-off's
WNS is 18.5 ps on the group (S35) and 9.1 ps on the top (S37). Synthesis
reported -56.8 ps and -251.8 ps, by ideal clocks and fanout wires before
any repair.

============= ======== ========= ========= ========= ========= ========= =========
Stage         Level    WNS ps    Shift at  p95,      p95,      Margin,   Margin,
                                 WNS ps    register  port      register  port
============= ======== ========= ========= ========= ========= ========= =========
synthesis     group    -56.8     -75.4                         0         0
placement     group    +61.1     +42.5     +65.8     +103.5    70        105
clock tree    group    +2.1      -16.5     +25.0     +31.2     30        35
global route  group    +18.6     +0.1      +20.8     +17.1     25        20
route         group    +20.2     +1.7      -4.6      +3.2      0         5
synthesis     top      -251.8    -260.9                        0         0
placement     top      +55.1     +46.0     +144.5    +288.4    145       290
clock tree    top      +6.3      -2.8      +75.7     +88.2     80        90
global route  top      +4.3      -4.8      +35.6     +5.7      40        10
route         top      +10.6     +1.5      -1.3      +6.3      0         10
============= ======== ========= ========= ========= ========= ========= =========

The shift of a stage holds the repairs of the stages after it as well as
the wires. On one netlist, the routed database's views against sign-off's
slack give the wire and clock estimate alone. Their 95th percentiles are
+55.1 ps (place), +29.9 ps (cts), +18.3 ps (route) and +2.3 ps (flow) on
the group, and +96.1, +15.8, +13.3 and +3.5 ps on the top.

The placement shift is mostly the clock tree, which placement does not
see. The port paths show it most. Before the tree the input budgets count
from the ideal clock edge, and after it from the mean clock arrival (494
ps at sign-off's reference register in S37). The top's request inputs and
the register files' write data lose up to 370 ps from placement to
sign-off, and the clock tree stage already reads them within about 100 ps
of sign-off. A setup margin cannot carry that, so port paths are left out
of the placement proposal.

6.2 Hold
--------

The shift of hold slack at FF against sign-off's FF hold slack is given in
the following table. Sign-off's hold WNS is 8.5 ps (S35) and 9.6 ps (S37).

============= ======== ========= ========= ========= ========= =========
Stage         Level    WNS ps    Shift at  p95,      p95,      Margin
                                 WNS ps    register  port
============= ======== ========= ========= ========= ========= =========
clock tree    group    +4.9      -3.7      +1.2      +2.8      5
global route  group    +8.1      -0.4      +0.8      +2.0      5
route         group    +8.6      +0.1      +0.7      +0.9      5
clock tree    top      +3.2      -6.4      +23.2     +10.3     25
global route  top      -1.5      -11.1     +2.8      +8.0      10
route         top      +9.6      -0.0      +0.8      +0.2      5
============= ======== ========= ========= ========= ========= =========

At the top the placement estimate behind the tree reads hold 23 ps better
than sign-off at the 95th percentile of register paths.

6.3 Slew
--------

The top's last routed step reads the open extractor's parasitics, which
are sign-off's, and repairs every slew over ``level(slew_sizing)`` = 0.9 of
the 320 ps limit, so that 32 ps (10%) is kept in hand. The setting comes
from sign-off's reading of run AM, up to 1.51 times the flow's extraction
on nets with 130 to 200 um of M7. The repair on global routes keeps
``level(slew_margin)`` = 0%. The group has no slew setting of its own.
These are taken as they stand.

6.4 Proposed margins
--------------------

The margins proposed for each stage, with today's settings, are given in
the following table. Each is the larger of the register and port margins
of sections 6.1 and 6.2 at that level, except at placement, where port
paths are left out (section 6.1).

============================ ========== ========== ========================================
Stage and check              Group ps   Top ps     Setting today
============================ ========== ========== ========================================
synthesis, setup             0          0          none
placement, setup             70         145        ``level(setup_margin)`` 10, both levels
clock tree, setup            35         90         ``level(setup_margin)`` 10, both levels
clock tree, hold             5          25         ``level(hold_margin)`` 6 group, 10 top
global route, setup          25         40         ``eco.tcl`` 10 group, ``level(eco_setup_margin)`` 20 top
global route, hold           5          10         ``eco.tcl`` 5, both levels
detailed route, setup        5          10         top ``finish.tcl`` 2, group none
detailed route, hold         5          5          top ``finish.tcl`` 2, group none
slew, last routed step       none       10%        ``level(slew_sizing)`` 0.9, top
slew, global route           0%         0%         ``level(slew_margin)`` 0, top
============================ ========== ========== ========================================

Placement and the clock tree share ``level(setup_margin)``, so a separate
placement margin needs a setting of its own. The placement and clock tree
figures are large because they hold the tree and the later repairs. Taken
whole they would buy area that the later stages do not need, so they are
upper bounds, to be set against the stages' area. None of these values is
in the flow yet.

7. Adoption
===========

Commit 7149002 takes the new table into ``flow/tech/rc_fitted.tcl``. The
fit's own output file of the run of section 3 was not kept, so the file
carries the values of the table of section 3 to the digits given there;
``make fit-rc`` writes it again in full. Commit da9dcb9 gives each stage
its own margin settings (``place_setup_margin``, ``cts_setup_margin``,
``cts_hold_margin``, ``global_route_setup_margin`` and ``_hold_margin``,
``route_setup_margin`` and ``_hold_margin``) in each level's
``setup.tcl``, set to the values of section 6.4, and gives the group a
repair on its routed layout that uses the detailed route stage's values.

The top could not take the placement and clock tree values of section
6.4 (145 and 90 ps): layout run BD-a stopped at the global route gate.
Commit db8493c sets them to the shift of the wire and clock estimate
alone (section 6.1: 96.1 and 15.8 ps, so 100 and 20 ps), with which run
BD-b routed (Layout Runs, section 3.21). The settings in force are given
in the following table.

============================== ========== ==========
Setting                        Group ps   Top ps
============================== ========== ==========
``place_setup_margin``         70         100
``cts_setup_margin``           35         20
``cts_hold_margin``            6          25
``global_route_setup_margin``  25         40
``global_route_hold_margin``   6          10
``route_setup_margin``         5          10
``route_hold_margin``          6          5
============================== ========== ==========

The group's hold values are 6 ps where 5 was measured, for the 4 to 6 ps
by which flat timing reads hold in a group worse than the group alone.
Both levels have since passed a whole sign-off run on these settings
(S42 on layout run BH, S43 on layout run BK); section 8 judges the table
and the margins on those layouts.

8. Judged on the Layouts of the New Flow
========================================

The table of section 3 and the margins of section 7 were judged on the
first layouts built with both: the group's layout run BH with its whole
sign-off run S42, and the top's layout run BK with its whole run S43
(Layout Runs, section 3.22). ``make correlate-bank_group`` and ``make
correlate-data_share`` were run on them against the SPEF and the slacks
that those sign-off runs wrote. The table was fitted on the layouts of
S35 and S37 and has never read these layouts, so all 2,000 endpoints of
each level are unseen by the fit; the held-out half (odd CRC-32) is
given as well, to compare with section 5.

8.1 Delay error
---------------

The mean errors of each view against sign-off's SPEF are given in the
following table, in percent of sign-off's delay.

============== ===== ============ ========= ========= ========= ==========
Level          Half  View         Mean      Mean of   Worst     Largest
                                  error %   abs. %    200 %     abs. %
============== ===== ============ ========= ========= ========= ==========
``bank_group`` held  placement    -2.16     4.45      -1.42     23.45
``bank_group`` held  clock tree   -1.99     4.26      -1.54     23.44
``bank_group`` held  global route -0.99     2.62      +0.47     21.60
``bank_group`` held  flow extr.   +1.62     1.70      +1.49     6.35
``bank_group`` all   global route -0.96     2.53      -0.15     21.60
``data_share`` held  placement    -0.78     3.22      +0.85     24.23
``data_share`` held  clock tree   -0.78     3.15      +0.86     24.23
``data_share`` held  global route -0.96     1.72      -0.13     11.56
``data_share`` held  flow extr.   +0.84     0.90      +0.86     3.76
``data_share`` all   global route -0.95     1.69      -0.13     14.11
============== ===== ============ ========= ========= ========= ==========

Every view before routing averages within 5% at both levels, on the
held-out half and on all 2,000 endpoints, and both targets print
``PASS every view before routing averages within 5% of sign-off on
held-out endpoints``. The flow's own extraction reads delay 1.6% (group)
and 0.8% (top) above sign-off's.

The worst single endpoints are long nets read light before routing. In
the group they are the ``rsp_data`` outputs, whose 81 to 93 um output
nets run on M2 to M6 (-15% to -23% at placement, -12% to -22% at global
route), and a clock gate enable of port 4's queue with a 1.2 um net
(+24% at placement), whose delay is mostly the cell's. At the top they
are the response merge of port 1 (``out_word[45]``, a 205 um net on M7:
-31% at placement, -14% at global route) and of port 3 (a 163 um net on
M4 into the entries' words and clock gate copies: -24% and -12%).

8.2 Endpoint classes
--------------------

At the top three classes of three or more endpoints reach 15% in a view
before routing: the entries of port 3's response merge (enables -22.8%,
data -21.1% at placement), and the clock gate enables of the staging
registers of ``u_group2`` (-18.7%). All three come within 11% at global
route (-10.5%, -9.3%, -7.9%) and within 4.3% by the flow's extraction.
The cause is the length of their last nets, 120 to 200 um from the merge
to the entries and from the corridor to the staging gates, which the
placement estimate takes straight and on the layers that the estimate
assumes, while routing gives them detours and lower layers. The same
classes of ports 0 and 1 read -10% to -14%, so the error follows each
port's place on the die rather than a class of net, and no per-class
value is set. No class of the group reaches 15%.

8.3 Margins measured on these layouts
-------------------------------------

``margins.rpt`` of each level gives the shift of each stage's own
database against sign-off. The margins that those shifts give (the larger
of the shift at the worst slack and the 95th percentile, rounded up to 5
ps) are set against the settings in force in the following table.

============================ ========= ========= ========= =========
Stage and check              Group,    Group,    Top,      Top,
                             measured  in force  measured  in force
============================ ========= ========= ========= =========
placement, setup (registers) 90        70        180       100
clock tree, setup            45        35        95        20
global route, setup          25        25        60        40
detailed route, setup        5         5         5         10
clock tree, hold             5         6         20        25
global route, hold           5         6         10        10
detailed route, hold         5         6         5         5
============================ ========= ========= ========= =========

Where the measured value is larger than the setting, the stage's own
database holds the later stages' repairs as well as the wire and clock
estimate (section 7): the top's 145 and 90 ps of section 6.4 stopped
layout run BD-a at the global route gate, and the values in force are the
shift of the estimate alone.

8.4 Stage slack less its margin against sign-off
------------------------------------------------

Each stage's worst slack less its margin in force, set against sign-off's
worst slack, is given in the following table (the prediction sections of
``margins.rpt``, from commit ca8436e). The prediction holds within the
margin where the error is no larger than the margin, and is safe where
sign-off's slack is not below it.

============== ================ ======== ======== ========= ========= ====== ====
Level          Stage and check  Stage    Margin   Predicted Sign-off  Error  Held
                                ps       ps       ps        ps        ps
============== ================ ======== ======== ========= ========= ====== ====
``bank_group`` placement, setup +83.7    70       +13.7     +29.0     -15.2  yes
``bank_group`` clock tree       +3.8     35       -31.2     +29.0     -60.2  no
``bank_group`` global route     +28.7    25       +3.7      +29.0     -25.2  no
``bank_group`` route            +31.1    5        +26.1     +29.0     -2.8   yes
``bank_group`` clock tree, hold +6.7     6        +0.7      +7.7      -7.0   no
``bank_group`` global rt., hold +6.7     6        +0.7      +7.7      -7.0   no
``bank_group`` route, hold      +6.6     6        +0.6      +7.7      -7.1   no
``data_share`` placement, setup +82.7    100      -17.3     +22.4     -39.7  yes
``data_share`` clock tree       -3.4     20       -23.4     +22.4     -45.8  no
``data_share`` global route     +31.1    40       -8.9      +22.4     -31.3  yes
``data_share`` route            +6.6     10       -3.4      +22.4     -25.8  no
``data_share`` clock tree, hold +17.6    25       -7.4      +5.2      -12.6  yes
``data_share`` global rt., hold +11.7    10       +1.7      +5.2      -3.4   yes
``data_share`` route, hold      +5.3     5        +0.3      +5.2      -4.9   yes
============== ================ ======== ======== ========= ========= ====== ====

Every prediction is safe: sign-off's slack is at or above each stage's
slack less its margin, at both levels, in setup and hold. Within the
margin it holds in 7 of 14 cases. The misses all lie on the safe side, by
up to 60 ps: the clock tree and global route stages read their worst
endpoint before the later repairs lift it, and at the top the flow's
extraction reads the worst routed endpoint 15.8 ps below sign-off's
slack (+6.6 against +22.4 ps), so the routed stage's own prediction lies
26 ps low. The group's hold settings carry 1 ps over the 5 ps measured,
which puts its three hold predictions 1 to 2 ps outside.

8.5 A fit on these layouts
--------------------------

``make fit-rc`` was also run on layout runs BH and BK against the SPEF of
S42 and S43, and its table was not taken into the flow (the file was
restored from the commit, so no stage changed). It used 6,776 data nets.
Its capacitance per um lies within 7.5% of the table in force on every
layer (M2 -0.1%, M3 -6.6%, M4 +7.5%, M5 -6.0%, M6 +3.7%, M7 -4.3%). Its
resistance factors came out at 1.112 (global route) and 1.223
(placement), against 0.773 and 0.679 in section 3. The delay error moves
little with resistance: over the sweep, the fitted half's mean error at
global route goes from -0.38% at a factor of 1.0 to +0.33% at 1.21, so
the resistance is weakly set by these endpoints and differs between the
two fits by about 1.2% of delay (-1.21% at 0.751 against -0.04% at
1.100).

9. The Top on Layout Run BN
===========================

``make correlate-data_share`` was run on the top's layout run BN, the top
laid out again on the mended ring node (Layout Runs, section 3.23),
against the SPEF and slacks of its whole sign-off run S48, at commit
5746bbc with the table and margins of sections 3 and 7. The stage and
correlation steps ran while S48 was still running, on its parasitics and
timing reports, which were complete by then; the target's first step,
which holds the sign-off report to the routed DEF, ran after S48 ended.
The table has never read this layout. The group's layout run BH was not
judged again (section 8).

9.1 Delay error
---------------

============== ===== ============ ========= ========= ========= ==========
Level          Half  View         Mean      Mean of   Worst     Largest
                                  error %   abs. %    200 %     abs. %
============== ===== ============ ========= ========= ========= ==========
``data_share`` held  placement    -2.99     4.98      -0.27     23.08
``data_share`` held  clock tree   -2.90     4.90      -0.25     23.08
``data_share`` held  global route -1.27     2.21      -0.51     14.42
``data_share`` held  flow extr.   +1.07     1.15      +0.92     5.30
``data_share`` all   global route -1.37     2.29      -1.12     16.98
============== ===== ============ ========= ========= ========= ==========

Every view before routing averages within 5% on the held-out half and on
all 2,000 endpoints, and the target prints ``PASS every view before
routing averages within 5% of sign-off on held-out endpoints``. The
errors are 2.2 points (placement) and 0.3 points (global route) more
negative than on run BK. The worst endpoints are again long data nets
read light: the staging data of ``u_staging_group2`` (a 55 um net on M6,
-24% at placement), the entries of port 7's and port 6's response merges
(64 to 68 um nets on M4 and M6, -23%), and at global route the corridor's
request registers of ports 6 and 7 (74 and 81 um, -17% and -15%). Eight
classes of three or more endpoints reach 15% at placement, the largest
the 52 entries of port 7's response merge (-17.4%); all come within 12%
at global route and within 5% by the flow's extraction.

9.2 Margins and predictions
---------------------------

The margins that ``margins.rpt`` gives on run BN are set against those
measured on run BK (section 8.3) and the settings in force in the
following table.

============================ ========= ========= =========
Stage and check              Run BK,   Run BN,   In force
                             measured  measured
============================ ========= ========= =========
placement, setup (registers) 180       225       100
clock tree, setup            95        130       20
global route, setup          60        135       40
detailed route, setup        5         5         10
clock tree, hold             20        20        25
global route, hold           10        5         10
detailed route, hold         5         5         5
============================ ========= ========= =========

The shift at the worst slack is small at every stage (+86.2, -3.7,
+24.3 and -4.5 ps in setup); the margins come from the 95th percentile.
At global route, 104 of the 200 endpoints with the largest shifts are
entries of the response merges and 33 the corridor's request registers,
classes that read 8% to 11% light at global route, and their paths start
in the groups, whose clock pins the routed trim moves after global route
(Layout Runs, section 3.23). The shift was not taken apart path by path.

The predictions of ``margins.rpt``, each stage's worst slack less its
margin in force against sign-off's worst slack, are given in the
following table.

================ ======== ======== ========= ========= ====== ====
Stage and check  Stage    Margin   Predicted Sign-off  Error  Held
                 ps       ps       ps        ps        ps
================ ======== ======== ========= ========= ====== ====
placement, setup +99.9    100      -0.1      +13.6     -13.8  yes
clock tree       +9.9     20       -10.1     +13.6     -23.7  no
global route     +37.9    40       -2.1      +13.6     -15.7  yes
route            +9.1     10       -0.9      +13.6     -14.5  no
clock tree, hold +16.0    25       -9.0      +11.6     -20.6  yes
global rt., hold +11.3    10       +1.3      +11.6     -10.3  no
route, hold      +11.8    5        +6.8      +11.6     -4.8   yes
================ ======== ======== ========= ========= ====== ====

Every prediction is safe, and 4 of 7 hold within the margin, as on run
BK. The measured setup margins before routing are larger than on run BK
and further above those in force; no layout was built with them.

10. Open Items
==============

The following items are open.

* The measured margins of sections 8.3 and 9.2 are not in the flow: the
  top's placement, clock tree and global route settings stay below them,
  and no layout was built with them.
* Within the margin, the stage predictions of section 8.4 hold in 7 of 14
  cases and those of section 9.2 in 4 of 7; all are safe.
* The group was not judged again after section 8, and on run BN only
  setup at SS and hold at FF of the top were correlated.
* The resistance factors are found on fitted paths that can share nets
  with held-out paths (section 2.2).
* The new table reads the group's placement estimate at -1.34%, with
  3.10% absolute, against +0.01% and 2.83% for the previous table, which
  was fitted on the group.
* Clock nets read 16% to 17% heavy at global route, and the flow's
  extraction 10% to 15% heavier than sign-off on them. Clock latency at
  the clock tree and global route stages is therefore pessimistic.
* Only setup at SS and hold at FF of the functional mode are correlated.
  TT and the shift mode are not.
* Slacks in the flow's session and sign-off's own differ by +4.5 ps
  (group) and +6.1 ps (top) at the WNS on the same parasitics, from the
  two readings of the port budgets.
* Sign-off's SPEF gives 24 of the top's ``req_data`` input nets no
  parasitics, which the flow's extraction annotates.

11. Checks on Bad Input
=======================

The scripts were run on faulty inputs, and each stopped with an error and
a non-zero exit, as given in the following table.

============================================= ===============================================================
Input                                         Message
============================================= ===============================================================
table without M4                              ``rc table ... leaves out M4 -resistance, M4 -capacitance``
table with three times each capacitance       ``FAIL  mean delay error over 5% on held-out endpoints``
                                              (group, +34.5% to +35.9%); ``make correlate-faults``
                                              makes this fault on the group and passes only on
                                              that line (on layout run BH: ``placement/place,
                                              placement/cts, global route/route``)
the top's SPEF as the group's                 ``... SS.spef is not of bank_group``
a sign-off slack of ``zero18548``             ``unparsed slack line in .../sta.tsv``
sweep errors of one sign                      ``the route error keeps one sign over the sweep``
no worst slack from synthesis                 ``usage: margins.tcl DIR SIGNOFF_SETUP SIGNOFF_HOLD SYNTH_WNS SETUP_TCL``
an empty file as the level's ``setup.tcl``    ``/dev/null sets no place_setup_margin``
a report with the DEF's checksum changed      ``FAIL  signoff_match  bank_group: ... is not the layout that``
                                              ``... judged`` (``make correlate-faults``)
============================================= ===============================================================
