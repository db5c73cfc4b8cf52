.. ===========================================================================
.. layout.rst
.. Layout runs of both levels and their findings
.. ===========================================================================

==================================
Global Data Share: Layout Runs
==================================

1. Bank Group Floorplan
=======================

The bank group is sized from its eight ``fakeram_256x64`` macros
(16.72 x 42.00 um) and the scan-swapped netlist. The derivation is given
in the following table.

====================== ========================================== ==================
Quantity               Derivation                                 Value
====================== ========================================== ==================
pin channel            setting                                    7.40 um
core width             6 x 16.72 + 4 x 7.40, on the 54 nm site    129.92 um
cell area              scan-swapped netlist, taps aside           4,489 um2
macro area             8 x 16.72 x 42.00                          5,618 um2
core height            area at 62% over the width, in rows        126.36 um
row count              rounded up to 4 modulo 8                   468
starting utilization   (4,489 + 5,618) / (129.92 x 126.36)        61.6%
stack gap              8 rows, 45 M4 tracks                       2.16 um
south strip            126.36 - 2 x 42.00 - 2.16                  40.2 um
die                    core and 1.08 um on every side             132.08 x 128.52 um
====================== ========================================== ==================

The west column holds two macros mirrored (MY) and the east column two as
drawn (R0), each stacked from the north edge down. The four north macros
stand between the columns as two pairs, MY then R0, so that the pins of a
pair face each other across one channel and the pairs stand back to back.
The four pin channels are the ones between the west column and the first
pair, inside each pair, and between the second pair and the east column.

The row count is rounded to 4 modulo 8 because the core's north edge then
lies on a multiple of the 48 nm M4 pitch (1.08 + 0.27 x 468 = 127.44 um),
so that the pins of macros flush with it fall on tracks. Row pieces under
14 um are dropped, since they would get no tap. The channels between
facing macros therefore carry wires only, and each bank's logic is placed
at the mouth of its channel.

2. Bank Group Runs
==================

2.1 Spacing markers at the stacked macros
-----------------------------------------

The earlier layout left four metal spacing markers on M4 after detailed
routing, one at each joint of two stacked macros:

::

    violation type: Metal Spacing
        srcs: net:_05649_ inst:banks\[0\].u_bank.u_ram.macros\[0\].u_macro
        bbox = (17.7760, 44.8320) - (17.8000, 44.8800) on Layer M4

The columns were abutted, and the lowest pin of the upper macro
(``rd_out[0]``, 48 nm above its edge) lay 48 nm from the M4 blockage of the
lower one. Stacked macros now keep a gap of 2.16 um, which the 1.5 um
halos cover, so that no row is left between them. Detailed routing then
ended with no marker.

2.2 Scan order and hold buffers
-------------------------------

Chains were stitched by location after global placement, so that
neighbouring flops in a chain often hung on different clock leaves. They
are now stitched again behind the tree, leaf by leaf. Of the hold buffers
left at the clock tree stage only 40 drive a scan input, and 1,728 drive
data inputs, most of them behind the request inputs, whose minimum delay
is 0 against the mean clock arrival. The hold margin was lowered from 10
to 6 ps, the most by which flat timing has read hold inside a hardened
block worse than the block alone.

2.3 Figures
-----------

The figures at the slow corner are given in the following table. Run A
is the earlier layout on the old floorplan, run B the new floorplan, and
run C the new floorplan with chains stitched by leaf and timing on
extracted wires after detailed routing. Each run was made by
``make build/bank_group/route.odb``.

=================== ========== ========== ========== ==========
Stage, figure       Unit       Run A      Run B      Run C
=================== ========== ========== ========== ==========
place, instances               36,811     36,831     36,831
place, setup WNS    ps         +55.4      +59.4      +59.4
place, SLVT         %          8.5        4.1        4.1
place, utilization  %          63.8       63.4       63.4
tree, setup WNS     ps         +8.2       +0.2       +2.2
tree, hold WNS      ps                    +6.1       +6.0
tree, hold inserted            3,617      3,593      3,024
global route, WNS   ps         -43.8      -48.8      -52.5
global route, TNS   ps         -722.9     -1,080.7   -950.9
repaired, WNS       ps         +1.3       +14.9      +15.9
repaired, SLVT      %          12.6       7.2        12.0
repaired, cells                42,082     41,970     41,430
routed, setup WNS   ps                               +22.1
routed, hold WNS    ps                               +7.0
routed, DRC                    4          0          0
routed, hold cells             4,988                 4,330
repaired, util.     %          66.4       65.8       65.6
=================== ========== ========== ========== ==========

Global routing left no overflow in runs B and C: the report lists gcell
edges over the adjusted capacity (101 edges by 102 tracks), all of them
with free tracks. The trial route after placement foretold a clean route,
with the tightest place asking for 108% of what detailed routing fills
with ease.

3. Top Level Runs
=================

3.1 Outline
-----------

The top was synthesized from its RTL with the bank group as a box timed by
the group's slow view (56,423 cells, 20,019 registers). Its outline
follows from the cut counts and the group's abstract (132.08 x 128.52 um).
The widths are given in the following table.

==================== ================================================ ==========
Quantity             Derivation                                       Value
==================== ================================================ ==========
router band          2,300 wires at 70% of M4, M6 and a fifth of M2   78.3 um
corridor             2,100 wires at 70% of M5, M7 and a fifth of M3   71.4 um
north band           1,300 wires, as the band                         44.3 um
group channel        setting, plain, no rows                          10.8 um
die                  3 groups, corridor and channel by 2 groups and   480.7 x
                     the bands, with 1.08 um margins                  381.8 um
notch                northeast, down to the top of the group row      239.2 x
                                                                      172.8 um
==================== ================================================ ==========

3.2 Placement on the placed group
---------------------------------

The first placement used the group's abstract and views from its placed
layout, at the flow's density of 0.62. Setup closed (+6.5 ps), but a
trial route of the placed design reported that it would not route:

::

    The design will not route. A first detailed routing leaves 342798
    violations among 80451 nets, 10.0 a net where they lie ...

The placement picture showed why. The cells packed in a strip under the
groups' pin edges and in the corridor, and the south half of the band, by
the requester pins, stayed almost empty. In that strip the top has only
M2 to M6 for its east-west wires and each group brings 1,824 signal pins
to its south edge. The placement density was therefore lowered to 0.40,
which the top's free area allows, and the placer was made to look at
routes (``-routability_driven``). The trial then foretold a clean route
with 34,017 trial violations, 2.0 a net. The check also found 482 row
pieces under 14 um, nearly all in the channel between ``u_group1`` and
``u_group2``. These rows are now dropped as in the group, so that the
channel is plain.

3.3 Clock tree and global route
-------------------------------

The figures at the slow corner are given in the following table. Run D
placed on the placed group's views, run E on the routed group's with the
changes of 3.2, and run F is run E with the short rows dropped. Each was
made by ``make build/data_share/route.odb``, which stops before detailed
routing while the setup slack after global routing is under -10 ps.

===================== ========== ========== ========== ==========
Stage, figure         Unit       Run D      Run E      Run F
===================== ========== ========== ========== ==========
place, instances                 78,103     77,278     78,098
place, setup WNS      ps         +6.5       +9.8       +22.9
place, setup TNS      ps         0          0          0
place, hold WNS       ps         -7.9       -8.2       -9.5
place, SLVT           %          12.9       14.0       14.2
place, utilization    %          58.1       58.1       58.1
trial route                      fails      routes     routes
tree, setup WNS       ps                               -57.7
tree, setup TNS       ps                               -20,538
tree, instances                                        82,373
global route, WNS     ps                               -300.3
global route, TNS     ps                               -99,600
repaired, setup WNS   ps                               -128.4
repaired, setup TNS   ps                               -28,213
repaired, hold WNS    ps                               -8.7
repaired, instances                                    98,422
repaired, SLVT        %                                23.0
repaired, utilization %                                59.5
===================== ========== ========== ========== ==========

Utilization counts cells and macros over the L-shaped core
(140,309 um2). Global routing left no overflow: 7,714 gcell edges passed
the adjusted capacity, by 8,567 tracks, all with free tracks (8,289 by
9,465 after repair). Each level's reports hold a congestion map of the
trial route after placement (``place.congestion.map``) and of global
routing (``route.congestion.map``); the trial of run F lists no crowded
place. At the top, global routing is most crowded at the foot of the
corridor, between x = 190 and 230 um in the band, where the clock root,
``clk`` and ``rst_n`` and all traffic to the north meet.

Between the tree and global routing the latency of the top's registers
grew from 221 to 414 ps (placement estimate) to as much as 610 ps, and
the spread between branches reached about 190 ps. The trunk nets of the
tree carry two to four times the wire capacitance of their estimate once
routed, as the following lines (fF, estimate then global route) show:

::

    clknet_1_0_0_clk   26.6   37.4
    clknet_2_0_0_clk   11.8   49.2
    clknet_2_1_0_clk   11.6   43.0
    clknet_2_2_0_clk   17.7   25.5

They run through the corridor and its foot, where the maps show the most
crowding, and the groups leave the top no east-west layer above them, so
that a crowded trunk can only go around. The worst paths after
repair are long wires of 360 to 500 um (port stages to the corridor and
the staging registers) and the enables of clock gates, which the deeper
branches reach 170 to 300 ps after the gate. A run with the tree's
buffers at most 60 um apart made it worse (-215 ps after repair) and was
taken back. In trial sessions, ``repair_clock_tree`` on the global routes
did not lower the skew below 171 ps, and a tree without the non-default
rule on its trunks still reached 591 ps. Detailed routing of the top is
therefore held back.

4. Open Items
=============

The following items are open.

* The top's clock tree: the trunk delays at global route are far above
  the placement estimate that the tree was built on, and the top misses
  by 128 ps after repair. A trunk of its own along the band and the
  corridor, with the tree built below its taps, is the next step.
* Hold buffers in the group (4,330 when routed) sit mostly behind the
  request inputs, whose minimum input delay is 0 against the mean clock
  arrival.
* The group's clock nets are routed on M4 to M6, while the estimate
  before routing takes M5 values.
* Not run: the early sign-off, static drop, a fit of the wire values to
  extraction, and the rule that no chain ends on a synchronizer's first
  stage.
