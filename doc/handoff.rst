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
result and what is still open. Sections whose content is still being
produced say so.

The items that a next block inherits are given in the following table.
Layout runs are named by their letters and runs of the sign-off command
by S or M and a number, as in the run table.

=================== =================================== ===================================
Item                Where                               Made from
=================== =================================== ===================================
technology set-up   ``flow/tech/build.tcl``, written to the installed ASAP7 platform
                    ``build/tech/``
cell lists          ``tech(...)`` lists of ``tech.tcl`` the platform's libraries, by name
wire table          ``flow/tech/rc_fitted.tcl``         routed bank group, layout run C
stage margins       correlation record, section 5       layout run C, sign-off run S4
correlation results correlation record, section 4       layout run C (group), runs AC, AE
                                                        and AQ (top)
views               ``build/handoff/LEVEL/``            layout run T (group, built again as
                                                        AG) and layout run AY (top)
=================== =================================== ===================================

2. Technology Set-up and Cell Lists
===================================

The set-up reads the installed ASAP7 platform and writes ``tech.tcl``,
``tech.mk`` and ``rc.tcl`` into ``build/tech/`` (Flow, section 2). It
uses the 7.5-track LVT and SLVT cells (LEF release 220121a) with their
NLDM libraries at SS, FF and TT, and the platform's ``fakeram_256x64``
and ``fakeregfile_128x64`` macros. The cell lists that it derives are
given in the following table.

=================== ================================================ =======================
List                Content                                          Limit
=================== ================================================ =======================
barred in layout    every xp33 cell, ``DFFHQx4`` and ``DFFLQx4``     found by name at set-up
barred in synthesis the layout list with the scan flops and clock    found by name at set-up
                    gates
SLVT                every SLVT cell, free in setup repair only       35% of instances
clock cells         LVT ``BUFx*``, ``INVx*`` and ``CKINVDCx*``, xp33 LVT only
                    aside, root ``BUFx16f``
fill                ``FILLER`` and ``FILLERxp5`` in LVT and SLVT     no decap
barred at the top   ``ICGx*DC``, added in the top's ``setup.tcl``    per block
=================== ================================================ =======================

The lists are found from the library names each time the set-up runs,
and the set-up stops when it finds fewer than 20 xp33 cells, which would
mean that the names have changed. No count of each list was recorded.

The cell-list hand-off files are not yet written.

3. Wire Table and Correlation
=============================

The wire table of the estimates before extraction is fitted to the flow's
extraction on the routed bank group of layout run C. It was fitted on the
7,129 data nets of the 2,000 worst setup paths and on 379 clock nets
(correlation record, section 3). The requirement is that estimated delay
on the 2,000 worst setup endpoints averages within 5% of extracted delay.
The mean errors of the estimates that the tree and global-route stages
use are given in the following table.

============== === ======== ========= ============ ===============
Level          Run Table    Placement Global route Endpoints
============== === ======== ========= ============ ===============
``bank_group`` C   platform +0.42%    +2.15%       2,000 of 12,512
``bank_group`` C   fitted   -0.00%    +0.00%       the fit's own
``data_share`` AC  fitted   +1.14%    -0.48%       2,000 of 46,540
``data_share`` AQ  fitted   -0.35%    -0.57%       2,000 of 46,540
============== === ======== ========= ============ ===============

The results have these limits:

* The fit was judged on the endpoints that it was made on, so the
  group's means after the fit are 0 by construction.
* M1 and M7 carry no global route in the group and were not fitted. M7
  keeps the platform's capacitance, although the top's long nets run
  on it.
* The fit has not been made again on the top. The top's correlation was
  last run on layout run AQ, not on the committed run AY.
* Hold, the fast corner and the shift mode are not correlated.
* The correlation compares the estimates with the flow's own
  extraction. The open extractor that sign-off uses reads the slews of
  long M7 nets up to 1.51 times those of the flow's extraction (layout
  record, section 3.17), and the table does not cover that difference.

A new fit judged on endpoints held out of it is not yet written.

4. Stage Margins
================

Each stage's setup margin was derived from the slack shift between that
stage and sign-off on the bank group (layout run C against sign-off run
S4, correlation record, section 5). A margin is the larger of the shift
at the worst slack and the 95th percentile of the shifts by endpoint,
rounded up to 5 ps. The derived margins and the settings that the flow
uses now are given in the following table.

============ ============ ========= ====== =================================
Stage        Shift at WNS p95 shift Margin Flow setting now
============ ============ ========= ====== =================================
placement    +40.6 ps     +32.0 ps  45 ps  ``level(setup_margin)``, 10 ps
clock tree   -16.6 ps     +9.4 ps   10 ps  ``level(setup_margin)``, 10 ps
global route -2.9 ps      +6.5 ps   10 ps  group ``eco.tcl`` 10 ps, top
                                           ``level(eco_setup_margin)`` 20 ps
routed       +3.3 ps      +3.6 ps   5 ps   top ``finish.tcl`` 2 ps, none in
                                           the group
============ ============ ========= ====== =================================

The margins were derived on one block, from stages that ran with the
platform's wire values, for setup at SS alone. The placement margin is
the largest because the place stage times with ideal clocks, and the
flow keeps 10 ps there. The correlation record gives the group's repair
on global routes as 0 ps, but its ``eco.tcl`` has kept 10 ps since
commit e0fcd85.

Measured stage margins are not yet written.

5. Views
========

``make views`` writes each level's hand-off views into
``build/handoff/LEVEL/``, as the following table gives. The group's views
come from its build of layout run AG, which equals run T, and the top's
from layout run AY.

======================================= ==========================================================
File                                    Content
======================================= ==========================================================
``LEVEL.gds``                           stream, SRAM and register file as empty cells
``LEVEL.lef``                           abstract, written at the slow corner
``LEVEL_CORNER.lib``                    timing view at ``slow``, ``typical`` and ``fast``, one
                                        session a corner, from ``func.sdc`` without a driving cell
``LEVEL.v``                             routed netlist
``LEVEL_CORNER.spef``                   parasitics of the routed wires at each corner
``LEVEL_func.sdc``, ``LEVEL_shift.sdc`` constraints of both modes
======================================= ==========================================================

The views have these limits:

* The SRAM and register file views are typical only. Each level's SDC
  derates them by 10% early and late, and every figure that rests on them
  is an estimate.
* The top's SDC derates the register file alone. Flat timing applies it
  to the whole chip, so the groups' SRAMs are timed flat without their
  derate. This was read from the constraints, and its effect on the flat
  figures was not measured.
* The SRAM and the register file have no layout, and both streams hold
  them as empty cells.
* The slow and fast SPEF come from one extraction, and only the cells
  differ between corners (flat timing record, section 7).
* The SPEF come from the layout tool's extraction, which reads the slews
  of long M7 nets faster than sign-off's open extractor (layout record,
  section 3.17).
* The group's fast view gives an insertion of 117.9 ps, against the
  group's own FF register mean of 111.6 ps (layout record, section 4).
* Flat timing counts the port budgets from the mean clock arrival of all
  registers, which lies about 9 ps from the top's own.

The hand-off views manifest is not yet written.

6. Figures
==========

The figures of both levels are given in the following table, each with
the run that gave it. The group's scan chains were shifted by ``make
verif``. Figures that rest on the SRAM views are estimates.

============================== ================================== ================================================
Figure                         bank_group                         data_share
============================== ================================== ================================================
setup at SS, 5% OCV            +18.5 ps (S35)                     +9.1 ps (S37), +10.6 ps by the flow's
                                                                  extraction (AY)
hold at SS / FF                +24.7 / +8.5 ps (S35)              +20.4 / +9.6 ps (S37)
flat setup at SS, ``func``                                        +2.3 ps (AY)
flat hold at SS / FF, ``func``                                    +16.9 / +8.6 ps (AY)
flat setup / hold, ``shift``                                      +825.7 / +24.7 / +8.6 ps (AY)
clock insertion                192 ps, 20.5 ps skew, timed        top registers' mean 489.6 ps at SS,
                               alone (AG)                         groups -0.4 to +5.7 ps from it at SS
                                                                  and -10.3 to -1.9 ps at FF (AY)
die                            132.1 x 128.5 um, 16,975 um2       509.9 x 409.1 um less a 253.9 x
                               (S35)                              172.8 um notch, 164,726 um2 (AY)
utilization                    61.6% floorplan, 65.6% routed (AG) 52.0% routed (AY)
channels                                                          band 105.6 um, corridor 100.6 um, north
                                                                  band 44.3 um, channel 10.8 um (AM)
SLVT share                     15.3% routed (AG)                  22.8% routed (AY)
cells                          33,581 synthesized, 41,898         57,068 synthesized, 118,515 routed,
                               placed (S35)                       124,113 decap, 1.25 million fill (AY)
static drop                    0.27% of 0.6% at 34.9 mW (S35)     2.19% VDD, 2.18% VSS of 2.4% at
                                                                  ``u_group2`` (S37)
power                          34.9 mW (S35), 2.06 W/mm2 of       61.8 mW own, 201.6 mW with the groups,
                               die (S14)                          about 1.22 W/mm2 (S37)
scan                           16 chains of 353 flops             7 ``clk`` chains of 2,843 to 2,844,
                                                                  1 ``rr_clk`` chain of 133 (AY)
router markers                 0 (S35)                            0 (AY), ``drc``, ``lvs``, ``routing`` pass (S37)
equivalence                    proved (S35)                       proved, gate copies merged (AY)
sign-off                       PASS (S35)                         PASS (S37, on AY)
============================== ================================== ================================================

The top's mutant check caught 29 of 30 mutants and 18 of 20 control
mutants (run M2), with 100% of lines and branches covered. Of its three
survivors, mutant 107 is proved equal to the RTL at the top's ports
after reset, and mutants 101 and 11 are argued equal by simulation only
(the top's sign-off record, section 6).

7. Open Items
=============

Both levels pass their whole sign-off runs, and one project target is
open. The open items are these:

* ``u_group0``'s register mean lies 10.3 ps before the top registers' at
  FF on layout run AY, against the 10 ps target, and it is the one row of
  the pending list. All four groups lie within 5.7 ps at SS, the corner
  that the routed trim aims at.
* The top's static drop is 2.19% on VDD against its 2.4% share (S37).
* The top's closure rests on one placement. The far ports' requests to
  the corridor stage and ``u_group2``'s scan outputs run 420 to 580 um, and
  a new placement can miss the gate on them again, as run AB did.
* The flow's extraction reads long M7 nets up to 1.5 times faster than
  sign-off's open extractor, and only the top's last slew step reads the
  latter.
* The first global route of every top run with the group clock chains
  reports about 5,200 overflowing edges beside ``u_group0``, all with
  free tracks. The cause was not found.
* The top places 124,113 decap cells and 1.25 million fill cells, and its
  routed DEF and the layout checks of sign-off grow with them.
* The group's 4,330 hold buffers sit mostly behind the request inputs,
  whose minimum input delay is 0 against the mean clock arrival.
* The group's clock nets route on M4 to M6, while the estimates before
  routing price them as M5.
* Mutants 101 and 11 of the top are not proved.
* The bank group has no repair on its routed layout (Flow, section 6.1).
* The end-of-flow check and the wire correlation have no target that
  shows them failing on a faulty input, and ``make signoff`` stops at
  flat timing while the pending row stands (Flow, section 7).
* The flow library still names this block in several shared files
  (Flow, section 5.3).
