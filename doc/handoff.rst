.. ===========================================================================
.. handoff.rst
.. What the next front-end blocks inherit, and its limits
.. ===========================================================================

=================================
Global Data Share: Hand-off Notes
=================================

1. Design
=========

The global data share is the first block of the GPU front end to go
through this flow on ASAP7, at 900 ps in two levels. The blocks that
follow keep its flow library and technology set-up and write their own
per-block files (Flow, section 1). This note lists what they inherit,
the figures behind it with the run that gave each, the limits of each
result and what is still open.

The items that a next block inherits are given in the following table.
Layout runs are named by their letters and runs of the sign-off command
by S or M and a number, as in the run table.

=================== =================================== =========================================
Item                Where                               Made from
=================== =================================== =========================================
technology set-up   ``flow/tech/build.tcl``, written to the installed ASAP7 platform
                    ``build/tech/``
cell lists, corners ``build/handoff/tech/``, written by ``tech.tcl`` and ``rc.tcl`` as written
and wires           ``make tech``
wire table in the   ``flow/tech/rc_fitted.tcl``,        the group's layout of S35 (run AG) and
flow, fitted on     from commit 7149002                 layout run AY, against sign-off's SPEF
both levels                                             of S35 and S37
stage margins       each level's ``setup.tcl``, from    the same layouts, against sign-off's
                    commits da9dcb9 and db8493c         slacks of S35 and S37 (section 4)
views               ``views/LEVEL/`` and                layout run BC for the group, layout
                    ``build/handoff/LEVEL/``            run BG for the top, neither signed off
=================== =================================== =========================================

The whole sign-off runs of both levels made with layout run BA are not
yet recorded. Figures that rest on a whole run are therefore those of
S35 for the group and of S37, on layout run AY, for the top, and each
figure below names its run.

2. Technology Set-up and Cell Lists
===================================

The set-up reads the installed ASAP7 platform and writes ``tech.tcl``,
``tech.mk`` and ``rc.tcl`` into ``build/tech/`` (Flow, section 2). It
uses the 7.5-track LVT and SLVT cells (LEF release 220121a) with their
NLDM libraries at SS, FF and TT, and the platform's ``fakeram_256x64``
and ``fakeregfile_128x64`` macros. The cell lists that it derives are
given in the following table, with the sizes that ``make tech`` writes
from the installed kit (Technology Hand-off, section 2).

=================== ================================================ ===== =======================
List                Content                                          Size  Limit
=================== ================================================ ===== =======================
barred in layout    every xp33 cell, ``DFFHQx4`` and ``DFFLQx4``     62    none placed
barred in synthesis the layout list with the scan flops and clock    64    none placed
                    gates
SLVT                every SLVT cell, free in setup repair only       202   35% of instances
clock cells         LVT ``BUFx*``, ``INVx*`` and ``CKINVDCx*``, xp33 31    LVT only
                    aside, root ``BUFx16f``
fill                ``FILLER`` and ``FILLERxp5`` in LVT and SLVT     4     no decap
barred at the top   ``ICGx*DC``, added in the top's ``setup.tcl``          per block
=================== ================================================ ===== =======================

The lists are found from the library names each time the set-up runs,
and the set-up stops when it finds fewer than 20 xp33 cells, which would
mean that the names have changed. The clock cells are 12 buffers and 19
inverters.

``make tech`` also writes the set-up's hand-off into
``build/handoff/tech/``. ``cells.txt`` holds the lists above, the xp33
cells by function, the physical-only cells and the cells placed by role.
``corners.txt`` gives each corner's conditions and libraries, and
``wires.txt`` the per-layer resistance and capacitance of ``rc.tcl``,
which is the table in the flow (section 3). Each file's first line names
the generator and the kit with its release tags. The files are derived
and not committed.

``make check-cells`` holds each level's hand-off netlist to ``cells.txt``
(Technology Hand-off, section 5). Its results on the top's hand-off of
layout run AY and on the group's of the same build, whose figures match
run AG's, are given in the following table (Technology Hand-off, section
6). The check has not been recorded on the top's hand-off of run BA.

============== =============== ====== =========== ================= ====
Level          Standard cells  SLVT   SLVT share  Clock-tree cells  xp33
============== =============== ====== =========== ================= ====
``bank_group`` 41,898          6,413  15.306%     390, all LVT      0
``data_share`` 118,515         27,020 22.799%     1,936, all LVT    0
============== =============== ====== =========== ================= ====

``make check-cells-faults`` fails each of three faulty copies of the
group's netlist on its own measure alone: an xp33 inverter, an SLVT
clock-tree buffer and an SLVT share of 36.002%.

3. Wire Table and Correlation
=============================

The estimates before extraction take their resistance and capacitance per
um from the wire table. The requirement is that estimated delay on the
2,000 worst setup endpoints averages within 5% of extracted delay, at
both levels.

The flow builds with a table fitted on both levels against the SPEF that
sign-off extracted, on the group's layout of S35 (layout run AG) and the
top's layout run AY (S37). Endpoints with an odd CRC-32 of their name were
held out of the fit and judged alone (Wire Correlation and Margins,
section 2). The table is in the flow from commit 7149002. Both levels
were rebuilt with it and with the stage margins (layout runs BH and BK)
and passed whole sign-off runs (S42 and S43), and the correlation was
judged again on those layouts, which the fit never read (Wire Correlation
and Margins, section 8). The previous table, fitted on the routed bank
group of layout run C against the flow's own extraction, is no longer
used.

The mean delay errors of the views before routing on the held-out
endpoints, against sign-off's SPEF, are given in the following table.

============== ========= ======== ========= ========== ============
Level          Held out  Table    Placement Clock tree Global route
============== ========= ======== ========= ========== ============
``bank_group`` 1,023     previous +0.01%    +0.02%     +0.38%
``bank_group`` 1,023     new      -1.34%    -1.32%     -0.50%
``data_share`` 1,004     previous +1.43%    +1.58%     +1.17%
``data_share`` 1,004     new      +0.55%    +0.70%     +0.46%
``bank_group`` 991 (BH)  new      -2.16%    -1.99%     -0.99%
``data_share`` 991 (BK)  new      -0.78%    -0.78%     -0.96%
============== ========= ======== ========= ========== ============

The last two rows are on layout runs BH and BK against the SPEF of S42
and S43, layouts that the fit never read; on all 2,000 endpoints of each
the global route view reads -0.96% (group) and -0.95% (top).

Both tables meet the requirement at both levels. A table fitted on the
group's half alone read the top's 2,000 endpoints within +1.82%, so a
fit on one level carries to the other. The flow's own extraction reads
delay 1.45% (group) and 1.16% (top) above sign-off's on the 2,000
endpoints, and never more than 5.6% off on one path. It puts 7% more
wire load on data nets and 10% to 15% more on clock nets (Wire
Correlation and Margins, section 4).

The results have these limits:

* The previous table was fitted on the group's own endpoints, so its
  group means near 0 are partly by construction. The new table reads the
  group's placement estimate at -1.34% (3.10% absolute) against +0.01%
  (2.83%).
* The new table's resistance factors were found on fitted paths, which
  can share nets with held-out paths.
* At the top, the entries of port 3's response merge and the staging
  clock gate enables of ``u_group2`` read -19% to -23% at placement and
  within 11% at global route on layout run BK, from 120 to 200 um last
  nets; no per-class value is set, since the error follows each port's
  place (Wire Correlation and Margins, section 8.2).
* A fit on layout runs BH and BK gives capacitances within 7.5% of the
  table in force and resistance factors of 1.11 and 1.22 against 0.77
  and 0.68; the endpoints set the resistance only weakly (Wire
  Correlation and Margins, section 8.5). The table in force was kept.
* Clock nets read 16% to 17% heavy at global route with the new table.
  The estimates have one signal and one clock class, so no table value
  corrects that, and clock latency before routing is pessimistic.
* Only setup at SS and hold at FF of the functional mode are correlated.
* Although the flow's extraction is slow on average, sign-off reads the
  slews of long M7 nets up to 1.51 times those of the flow's extraction
  (Layout Runs, section 3.17).
* Sign-off's SPEF gives 24 of the top's ``req_data`` input nets no
  parasitics.

4. Stage Margins
================

Each stage's own database of the two layouts was timed as the stage
timed itself at its end, but with the new table. Its slack was set
against sign-off's own slack at the same endpoint over sign-off's 2,000
worst endpoints, setup at SS and hold at FF, so that a positive shift is
optimism. The margin of a stage is the larger of the shift at the worst
slack and the 95th percentile of the shifts by endpoint, rounded up to
5 ps, and 0 where both are negative. The setup shifts are given in the
following table (Wire Correlation and Margins, section 6.1), against S35
for the group and S37 for the top.

============= ========= ========= ========= ========= ========= =========
Stage         Level     WNS ps    Shift at  p95,      p95,      Margin,
                                  WNS ps    register  port      reg/port
============= ========= ========= ========= ========= ========= =========
placement     group     +61.1     +42.5     +65.8     +103.5    70 / 105
clock tree    group     +2.1      -16.5     +25.0     +31.2     30 / 35
global route  group     +18.6     +0.1      +20.8     +17.1     25 / 20
route         group     +20.2     +1.7      -4.6      +3.2      0 / 5
placement     top       +55.1     +46.0     +144.5    +288.4    145 / 290
clock tree    top       +6.3      -2.8      +75.7     +88.2     80 / 90
global route  top       +4.3      -4.8      +35.6     +5.7      40 / 10
route         top       +10.6     +1.5      -1.3      +6.3      0 / 10
============= ========= ========= ========= ========= ========= =========

The margins proposed for each stage, and the settings that the flow uses
from commits da9dcb9 and db8493c, are given in the following table (Wire
Correlation and Margins, sections 6.4 and 7). Each proposal is the larger
of the register and port margins, except at placement, where port paths
are left out.

============================ ========== ========== ============================== =========== =========
Stage and check              Proposed,  Proposed,  Setting                        In the flow In the flow
                             group ps   top ps                                    group ps    top ps
============================ ========== ========== ============================== =========== =========
synthesis, setup             0          0          none                           none        none
placement, setup             70         145        ``place_setup_margin``         70          100
clock tree, setup            35         90         ``cts_setup_margin``           35          20
clock tree, hold             5          25         ``cts_hold_margin``            6           25
global route, setup          25         40         ``global_route_setup_margin``  25          40
global route, hold           5          10         ``global_route_hold_margin``   6           10
detailed route, setup        5          10         ``route_setup_margin``         5           10
detailed route, hold         5          5          ``route_hold_margin``          6           5
slew, last routed step       none       10%        ``slew_sizing``                none        0.9
slew, global route           0%         0%         ``slew_margin``                none        0
============================ ========== ========== ============================== =========== =========

The top's placement and clock tree settings are the shift of the wire and
clock estimate alone (96.1 and 15.8 ps at the 95th percentile), since
with 145 and 90 ps layout run BD-a stopped at the global route gate. The
group's hold settings add 1 ps for flat timing. The top's global route
stage also repairs a second time on the routes of its first repair
(``global_route_repair_rounds``, from commit d346dd3).

Both levels were rebuilt with these settings and passed whole sign-off
runs (S42 on layout run BH, S43 on layout run BK). The margins measured
on those layouts, and each stage's slack less its margin against
sign-off's, are given in the following table (Wire Correlation and
Margins, sections 8.3 and 8.4).

============================ ========= ========= ========= ========= ============= =============
Stage and check              Group,    Group,    Top,      Top,      Group: error, Top: error,
                             measured  in force  measured  in force  held          held
============================ ========= ========= ========= ========= ============= =============
placement, setup (registers) 90        70        180       100       -15.2, yes    -39.7, yes
clock tree, setup            45        35        95        20        -60.2, no     -45.8, no
global route, setup          25        25        60        40        -25.2, no     -31.3, yes
detailed route, setup        5         5         5         10        -2.8, yes     -25.8, no
clock tree, hold             5         6         20        25        -7.0, no      -12.6, yes
global route, hold           5         6         10        10        -7.0, no      -3.4, yes
detailed route, hold         5         6         5         5         -7.1, no      -4.9, yes
============================ ========= ========= ========= ========= ============= =============

The error is the stage's worst slack less its margin in force, less
sign-off's worst slack, in ps; held means within the margin. Every error
is negative or zero, so each stage's slack less its margin was at or
below sign-off's (safe) at both levels; within the margin it held in 7
of 14 cases. The top's placement, clock tree and global route settings
stay below the measured values, for the reason above.

5. Views
========

``make views`` writes each level's hand-off into
``build/handoff/LEVEL/`` with a manifest, and ``make views-update``
copies the LEF, Liberty, SDC and manifest into ``views/LEVEL/`` for
committing (Integration Notes, section 6, and Flow, section 3.3). The
files are given in the following table.

======================================= ==========================================================
File                                    Content
======================================= ==========================================================
``LEVEL.gds``                           stream without time stamps, SRAM and register file as
                                        empty cells
``LEVEL.def``                           routed DEF
``LEVEL.lef``                           abstract, written at the slow corner
``LEVEL_CORNER.lib``                    timing view at ``slow``, ``typical`` and ``fast``, one
                                        session a corner, from ``func.sdc`` without a driving cell
``LEVEL.v``, ``LEVEL_logic.v``          routed netlist with and without the physical cells
``LEVEL_CORNER.spef``                   parasitics of the routed wires at each corner
``LEVEL_func.sdc``, ``LEVEL_shift.sdc`` constraints of both modes
``manifest.toml``                       size and SHA-256 of every file, layout and sign-off run,
                                        commit, and the route stage's content stamp
======================================= ==========================================================

The views committed now are given in the following table, from their
manifests, committed at commits 5eee970 and 8fe07fd.

============== ========== ============ =================
Level          Layout run Sign-off run Commit of writing
============== ========== ============ =================
``bank_group`` BH         S42          5d99d4b
``data_share`` BK         S43          d346dd3
============== ========== ============ =================

``make check-views`` holds each hand-off to its own manifest and to the
committed one, and the committed views to theirs; it passes on the
views of runs BH and BK. The sign-off command's ``rebuilt`` check holds
the committed LEF, Liberty and SDC equal to those just built, and passed
in S42 and S43.

The views have these limits:

* The SRAM and register file views are typical only. Each level's SDC
  derates them by 10% early and late, and every figure that rests on them
  is an estimate.
* Flat timing applies the group's SRAM derates as well as the top's
  register file derates since commit 116e080, and the flat figures of run
  BA include them. Their effect alone was not measured.
* The SRAM and the register file have no layout, and both streams hold
  them as empty cells.
* The slow and fast SPEF come from one extraction, and only the cells
  differ between corners (Flat Timing Record, section 10).
* The SPEF come from the layout tool's extraction, which reads long M7
  nets' slews faster than sign-off's open extractor (section 3).
* The top's group clock trim corrects its estimates by 6.4 ps at SS and
  0.5 ps at FF, measured by flat timing of run AY. On run BK its estimate
  of ``u_group0`` (+3.4 / -11.5 ps at SS / FF) lies within 3 ps and 0.2
  ps of flat timing's (+6.4 / -11.7 ps), but the trim could not bring
  that group within 10 ps at FF (section 7).
* Flat timing counts the port budgets from the mean clock arrival of all
  registers, which lies about 9 ps from the top's own (Flat Timing
  Record, section 9).

6. Figures
==========

The figures of both levels are given in the following table, each with
the run that gave it: layout runs BH (group) and BK (top), their sign-off
runs S42 and S43, and the project's own checks on them. Figures that rest
on the SRAM views are estimates.

============================== ================================== ================================================
Figure                         bank_group                         data_share
============================== ================================== ================================================
setup at SS, 5% OCV            +29.0 ps (S42), +31.2 ps by the    +22.4 ps (S43), +6.6 ps by the flow's
                               flow's extraction (BH)             extraction (BK)
hold at SS / FF                +21.9 / +7.7 ps (S42)              +30.4 / +5.2 ps (S43), +5.3 ps at FF by the
                                                                  flow's extraction (BK)
flat setup at SS, ``func``                                        +7.7 ps (BK)
flat hold at SS / FF, ``func``                                    +22.5 / +5.3 ps (BK)
flat setup at SS, hold at SS                                      +842.9 / +24.7 / +10.0 ps (BK)
and FF, ``shift``
clock insertion                186.0 ps at SS, 107.2 ps at FF,    top registers' mean 505.3 ps at SS and
                               timed alone (BH)                   322.4 ps at FF, groups -4.1 to +6.4 ps from
                                                                  it at SS and -11.7 to -0.6 ps at FF (BK)
die                            132.1 x 128.5 um, 16,975 um2       509.9 x 409.1 um less a 253.9 x
                               (S42)                              172.8 um notch, 164,726 um2 (BK)
utilization                    65.5% routed (BH)                  52.8% routed (BK)
channels                                                          band 105.6 um, corridor 100.6 um, north
                                                                  band 44.3 um, channel 10.8 um (BK)
SLVT share                     17.6% routed (BH)                  22.0% routed (BK)
cells                          33,709 synthesized, 41,555         56,225 synthesized, 135,624 routed (S43,
                               placed (S42)                       BK), besides decap and fill
static drop                    0.26% of 0.6% at 35.03 mW (S42)    2.20% (15.4 mV) of 2.4% (S43)
power                          35.03 mW (S42), 2.06 W/mm2 of      64.4 mW own, 204.6 mW with the groups,
                               die                                about 1.24 W/mm2 (S43)
scan                           16 chains of 353 flops (BH)        7 ``clk`` chains of 2,843 to 2,844,
                                                                  1 ``rr_clk`` chain of 133 (BK)
router markers                 0 (BH), ``drc``, ``lvs`` pass      0 (BK), ``drc``, ``lvs``, ``routing`` pass
                               (S42)                              (S43)
equivalence                    proved (S42, ``make verif``)       proved, gate copies merged (``make verif``
                                                                  on BK); ``equiv`` passes (S43)
sign-off                       PASS (S42)                         PASS (S43)
============================== ================================== ================================================

The top's mutant check caught 29 of 30 mutants and 18 of 20 control
mutants (run M2, and again in S43), with 100% of lines and branches
covered. Of its three
survivors, mutant 107 is proved equal to the RTL at the top's ports
after reset, and mutants 101 and 11 are argued equal by simulation only
(Top Level: Sign-off Runs, section 6).

7. Open Items
=============

Both levels passed whole sign-off runs on the committed flow: the group
in S42 on layout run BH, and the top in S43 on layout run BK. The
release runs S44 (group) and S45 (top) pass at commit f603cdb, which is
release 1.0. The open items are these:

* Flat timing of run BK puts ``u_group0``'s registers 11.7 ps before the
  top registers' mean at FF, against 10 ps; the trim, one size change at
  a time, found no change that lowered the larger of that group's
  offsets. ``signoff/pending`` lists it as a shortfall (Flat Timing
  Record, section 8).
* The measured margins of the top's placement, clock tree and global
  route stages (180, 95 and 60 ps) are above the settings in force (100,
  20 and 40 ps), and the stage predictions hold within the margin in 7 of
  14 cases, all on the safe side (section 4).
* The group clock trim's corrections of 6.4 ps at SS and 0.5 ps at FF
  are constants measured on run AY (section 5).
* The top's closure at global route needs two rounds of repair, and
  depends on the group's views: each new group layout moves the group's
  input constraints by up to some 30 ps, and the far ports' requests
  are the first paths to miss (Layout Runs, section 3.22).
* The top's static drop is 2.20% against its 2.4% share (S43).
  Both sign-off and the drop probes give it as a share of 0.7 V, while
  the SS corner runs at 0.63 V (Flow, section 10).
* The top's closure rests on one placement. The far ports' requests to
  the corridor stage and ``u_group2``'s scan outputs run 420 to 580 um, and
  a new placement can miss the gate on them again, as run AB did.
* The flow's extraction reads long M7 nets up to 1.5 times faster than
  sign-off's open extractor, and only the top's last slew step reads the
  latter.
* The first global route of every top run with the group clock chains
  reports about 5,200 overflowing edges beside ``u_group0``, all with
  free tracks. The cause was not found.
* The top places 124,112 decap cells and about 1.25 million fill cells,
  and its routed DEF and the layout checks of sign-off grow with them.
* The group's 4,330 hold buffers sit mostly behind the request inputs,
  whose minimum input delay is 0 against the mean clock arrival.
* The group's clock nets route on M4 to M6, while the estimates before
  routing price them as M5.
* Mutants 101 and 11 of the top are not proved.
* Neither level's repair on the routed layout is a stage with a database
  of its own; both run inside the route stage (Flow, section 6.1).
* The wire fit reads whatever layout and sign-off output stand in the
  build folder; the correlation checks that the sign-off report judged
  the routed DEF as it stands (Flow, section 10).
* Many numbers in the flow scripts still have no written reason. They
  are to be explained with the next rebuild of both levels (Flow,
  section 10).
* The flow library still names this block in several shared files
  (Flow, section 5.3).
