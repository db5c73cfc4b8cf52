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

3.4 Clock trunk
---------------

The clock nets of run F were compared between the placement estimate and
global routing. Most leaf nets came out 1.4 to 1.5 times their estimated
capacitance, and upper nets of the tree up to 3.7 times. The worst,
``clknet_2_0_0_clk``, joins a buffer in the corridor at (135.2, 143.5) um
to one just below the pin edge of ``u_group0`` at (118.4, 77.4) um. Its
global route runs east to x = 176 um, down the corridor to y = 11 um, west
under the group and back up, around the crowded strip below the group's
pins. The tree builder had made a tree of twelve levels whose upper nets
climb the corridor and come back down, so that many of them cross that
strip. The capacitance of the worst nets is given below (fF, estimate then
global route).

::

    clknet_2_0_0_clk          14.1   51.6
    clknet_2_1_0_clk          13.9   42.8
    clknet_2_0_0__022555_     22.1   55.9

The top therefore builds its own trunk (``flow/data_share/clock.tcl``). A
BUFx24 root stands at the clock pin, and spine buffers stand in the middle
of the band west and east of the corridor, in the middle of the corridor
and in the north band. Ten taps are fed from the spine, five along the
band, two in the corridor and three in the north band, and each sink of
the clock pin moves to its nearest tap. The trunk nets keep to M6 and M7
with double spacing. The tree builder then works below the taps
(``-clk_nets``), first on the nets behind the 185 clock gates and then on
the taps, so that the trees below the taps count the time behind each
gate. Each tap's tree is balanced on its own, so the early taps then get
BUFx4 delay buffers, about 26 ps each, up to the latest mean arrival at a
tap's registers.

The trunk holds its timing through global routing. In run H the arrival at
every tap moved by at most 5 ps between the placement estimate and global
routing, and the mean arrival at each tap's registers by 10 to 30 ps,
where run F's registers moved by up to 200 ps. The taps' means were 379 to
520 ps as built, and 524 to 536 ps once evened out.

The figures at the slow corner are given in the following table. Run G is
run F with the tree's upper nets held to M6 and M7. Run H has the own
trunk with its taps as built, and run I the taps evened out and area at a
higher price in the repair on global routes (``-area_per_period 10``).
Run J is run I with leaves of 40 sinks and a slew aim of 50 ps behind the
clock gates and the register files' read clocks one level further up. Run
K adds a second repair pass to run J, and run L repairs in two rounds with
an incremental route between them. Run M is run I with the repairs of
run L. Runs G and H were run by the stage scripts in a scratch folder,
the others by ``make build/data_share/route.odb``.

=================== ===== ======= ======= ======= ======= ======= ======= ======= =======
Stage, figure       Unit  Run F   Run G   Run H   Run I   Run J   Run K   Run L   Run M
=================== ===== ======= ======= ======= ======= ======= ======= ======= =======
tree, setup WNS     ps    -57.7   -56.0   -61.7   -46.1   -39.0   -39.0   -39.0   -46.1
tree, setup TNS     ps    -20,538 -17,528 -7,921  -13,561 -8,849  -8,849  -8,849  -13,561
tree, hold WNS      ps    +10.0   +9.0    +10.0   +4.3    +10.0   +10.0   +10.0   +4.3
tree, instances           82,373  82,787  87,633  86,862  87,423  87,423  87,423  86,862
global route, WNS   ps    -300.3  -410.7  -372.2  -378.6  -428.7  -428.7  -428.7  -378.6
repaired, WNS       ps    -128.4  -195.1  -143.8  -81.8   -209.3  -210.0  -144.6  -155.5
repaired, TNS       ps    -28,213 -5,764  -6,811  -1,057  -5,898  -5,607  -8,297  -1,359
repaired, hold WNS  ps    -8.7    +10.0   +4.4    +10.0   -0.4    +2.7    +7.9    +2.8
repaired, instances       98,422  97,628  102,811 94,788  101,560 102,546 102,952 95,547
repaired, SLVT      %     23.0    23.4    21.6    16.8    20.6    20.4    21.6    20.2
repaired, util.     %     59.5    59.5    59.9    59.6            60.0    60.1    59.8
=================== ===== ======= ======= ======= ======= ======= ======= ======= =======

The trunk cut the spread of clock arrivals that routing adds, but the top
still stops at the gate. Two causes remain. First, the clock gates on the
failing paths are reached 160 to 260 ps before the mean arrival at the
registers, and the enables of the gates in the port stages (``req_valid``
to ``u_port_stage.u_clock_gate``) and in the staging registers keep
missing. The wider leaves of run J did not move this (232 ps against
239 ps). Second, the repairs on global routes are undone by the incremental route
that follows them. In run K the repair ended at -44.8 ps by its own
timing, and the incremental route of its new wires behind the corridor's
foot left -210.0 ps. The worst ends then change from run to run: in run J
an input path to the stage of port 2, whose register stands 230 um from
its pin, and in run I the response bit 6 of ``u_group2``. Global routing
also left one to three gcell edges with more wires than free tracks in
every run with the own trunk, all at the foot of the corridor, where up
to 137% of the tracks are asked for near (202.9, 76.4) um.

The flow holds run I's settings. Made again last, they gave run I's
figures to the tenth of a picosecond, so the differences between the
runs come from their settings. The end-of-flow check, run on the global route, lists 664
unconstrained endpoints. Of these, 576 are the data inputs of
``u_corridor.ports[*].group_data``, which take ``u_group3``'s responses,
and they are unconstrained at placement as well.

Two trials were stopped at the tree. The builder run once on the taps and
the gated nets together left the registers 439 ps apart (WNS -105.7 ps),
since the taps' trees then did not see the time behind the gates. The
stock tree with leaves of 40 sinks and a slew aim of 50 ps grew to 14
levels, with latencies of 218 to 420 ps (WNS -69.9 ps).

3.5 Supply bumps
----------------

The top's grid carries M5 and M6 straps over its own rows, M7 straps that
drop onto the groups' M6 supply pins, and M8 and M9 straps of 1.6 um on a
21.6 um pitch. ``flow/data_share/bumps.py`` writes the feed points of the
static drop from the M9 straps of the top's DEF (``make bumps``, written
to ``build/data_share/bumps.toml`` as ``sources.VDD`` and ``sources.VSS``
of the [power] table). Each rail has a 16 um pad every 50 um, the VSS pads
half a pitch off the VDD pads in both directions. A pad stands on the
strap of its rail nearest its grid point, at most 10.8 um away, and is fed
at three points on that strap, 5.4 um apart. Pads that do not lie wholly
inside the L-shaped die are left out, which leaves 63 pads a rail. The
script stops on a DEF without M9 straps, as on the group's.

3.6 Stream and hand-off views
-----------------------------

The top's stream is made in two steps (``make gds``). The routed DEF is
streamed with the group's cell left empty, and ``flow/merge_gds.py`` then
fills that cell from the group's own stream, so that the four groups stand
as instances of one cell. Tried on the top's floorplan, the merge filled
the group's cell under its four instances and doubled no shape of the
standard cells. ``make views`` copies each level's stream,
abstract, timing view at each corner, routed netlist, parasitics extracted
at each corner and the SDC of each mode into ``build/handoff/LEVEL/``. The
group's set was made from its routed layout. The top's set, its stream and
its pictures wait for its detailed route, which the gate held back in
every run above.

3.7 Unconstrained endpoints
---------------------------

The end-of-flow check of the top listed 664 unconstrained endpoints: the
576 data inputs of ``u_corridor.ports[*].group_data``, the 64 outputs
``scan_part_out`` and 24 inputs ``req_data``. The layout stages time all of
them. At placement the path from ``u_group3`` to
``u_corridor.ports[3].group_data[5]`` met setup by 563 ps, the register's
clock came through its gate, and the gate's enable was timed from
``rsp_valid[3]`` of the group.

The check itself read the top without the group's views, since its make
rule named no block and the level's block list is set for the layout
stages alone. ``u_group3`` then had no timing arcs, so that no path started
at its ``rsp_data`` or at the groups' ``scan_out``. The rule now passes the
group's abstract and timing views as the stages do, and the check fails on
any macro master without a timing view. On run I's global-route database
without the views it fails as follows.

::

    FAIL views                  1 macro masters without a timing view (bank_group)
    FAIL unconstrained          640 endpoints in check.setup.rpt

With the views the check lists no unconstrained endpoint. The 24 inputs
left are bits 157 to 159 of each port's ``req_data``. The request format
ends with the compare field at bit 156 and ``port_stage`` reads none of the
three bits, so that these inputs drive nothing and no path ends there. The
layout tool's timer still lists such an input among the unconstrained
endpoints, while sign-off's constrained check counted none. The check
counts them apart as unused inputs and passes them.

The check's supply count also failed on the global-route database, since
the trunk and macro clock buffers are made after the floorplan joined the
cells to the supplies. The clock script now joins them at its end.

3.8 Clock gates and port regions
--------------------------------

The enables that failed in run I were late for three reasons. First, the
placer had left many clock gates far from their registers. In run I, 39 of
the 185 gates stood over 60 um from the middle of their registers, and the
gate of port 2's stage stood in the corridor, 145 um above its registers by
the pins. In the placement of run P below, the ``ready`` registers of ports
0 and 2 stood there beside their gates.

::

    ports[2].u_port_stage.u_clock_gate.u_cell     gate (136 202)   registers (143 57)
    u_order.responses[7].u_gate.u_cell            gate (209 211)   registers (304 28)

Second, the tree behind a gate of 162 registers took three levels and about
110 ps, so that the gates on failing enables were clocked 155 to 250 ps
before the registers that launch into them. Third, repair had sized the
gates on late enables up to ``ICGx8DC``, whose enable setup at the slow
corner is 75 to 85 ps, against 41 to 47 ps for the gates without DC.

Four runs followed on the group's new views, with the ports buffered and
the fitted wire table. Each was made by ``make build/data_share/route.odb``
and stopped at the gate. The changes were these.

* Run P moves every gate, with the cell that drives its enable alone, to
  the middle of its registers before the tree, and bars the DC gates at the
  top.
* Run Q holds each port's stage and the output side of its response merge
  (``out_word``, ``out_valid``, ``head``, ``count`` and the output gate) in a
  region 20 um high over the port's pins. In place of the move, each gate of
  more than 32 registers is copied, and each copy drives a compact share of
  at most 20 registers from the middle of that share. The repair on global
  routes gives late long nets spaced tracks. The DC gates stay barred.
* Run R keeps only the stage and ``count`` in the regions, leaves the
  ordering unit's response gates uncopied, and puts soft placement
  blockages, 20 by 12 um, on the two corners where the corridor meets the
  band.
* Run S is run Q made again on the scan port budgets of the functional
  mode that were raised during run R.

The figures at the slow corner are given in the following table, with run
I for comparison. The trial route counts its violations after placement,
and the peak is the share of tracks asked for at the tightest place of
global routing.

===================== ===== ======== ======== ======== ======== ========
Stage, figure         Unit  Run I    Run P    Run Q    Run R    Run S
===================== ===== ======== ======== ======== ======== ========
place, instances                     79,147   80,527   79,563   81,062
place, setup WNS      ps             +34.2    +30.1    +37.3    +1.4
place, hold WNS       ps             +4.2     -8.8     -3.7     -9.0
place, SLVT           %              9.5      12.7     11.3     8.4
trial route                          24,394   48,416   40,372   44,992
tree, setup WNS       ps    -46.1    -161.9   -61.3    -345.9   -315.3
tree, setup TNS       ps    -13,561  -2,047   -529     -2,417   -2,757
tree, instances             86,862   84,311   84,010   84,002   84,536
global route, WNS     ps    -378.6   -184.2   -280.3   -307.9   fails
global route, TNS     ps             -7,004   -37,598  -48,425
global route, hold    ps             -90.9    -25.6    -120.6
global route, peak    %     137      136      141      139      146
repaired, setup WNS   ps    -81.8    -145.5   -147.9   -268.0
repaired, setup TNS   ps    -1,057   -1,934   -866     -19,357
repaired, hold WNS    ps    +10.0    +9.9     +3.6     +6.3
repaired, instances         94,788   93,542   86,138   99,344
repaired, SLVT        %     16.8     17.8     13.9     22.6
repaired, util.       %     59.6     59.3     59.1     59.8
repaired, failing                    49       20       101
===================== ===== ======== ======== ======== ======== ========

In run P the moved gates left their enable logic behind. The logic of
``accept || reset`` stayed by the ``ready`` register in the corridor, so
that ``req_valid[0]`` reached the gate of port 0 through eight buffers, 210
ps of them, and the enables of the port stages failed by up to 162 ps at
the tree. Moving the gates also lengthened the enables of the ordering
unit's response gates, whose read data are decided 200 um to the north.

Run Q cut the failing registers and ports after repair from 49 to 20 and
the TNS to -866 ps. Its tree had 184 gates copied 776 times, and no enable
of a port stage failed after repair. The worst ends left were a copy of
``u_order.responses[7]``'s gate (-147.9 ps, the enable again 200 um from
the unit), the ``count`` registers of the response merges behind
``rsp_ready`` (to -62.8 ps, 250 ps of logic) and the ``ready`` and
``request_fire`` registers of port 4. The regions crowded the band,
however. The trial route after placement left 48,416 violations, 7.0 a net
where they lie, and foretold a die that would not route. Its worst tiles
lay at the corners where the corridor meets the band, with 1,357
violations among 39 nets at x = 200.6 to 205.2 um, y = 72.9 to 77.5 um,
and 982 among 13 nets at x = 132.3 to 136.8 um, y = 77.5 to 81.8 um. The
tightest place asked for 146% of its tracks.

In run R the blockages at the corridor's foot corners brought the trial to
3.7 violations a net, and the worst tile from 2,349 to 829. Global routing
still asked for 139% of the tracks at (202.9, 76.4) um, and after repair
11% of the die asked for more than detailed routing fills, against 6% in
run Q. Run R is not a clean comparison. The scan ports' budgets in the
functional mode were raised from 0 to 450 ps at the inputs and to 200 ps at
the outputs while it ran, so that its tree and routing stages timed paths
that the earlier runs did not. Its worst ends are such paths:

::

    scan_in[7]         -> u_ring.u_decoder.crossing[1] SI   -268.0 ps  432 um
    scan_part_in[43]   -> u_group2/scan_in[11]              -124.9 ps  (group clock 248 ps early)
    u_group2/scan_out  -> scan_part_out[45]                 -100.6 ps

The long requests from the port stages to the corridor and the staging
registers met at the tree in runs P and Q and failed at global routing by
up to 184 and 272 ps. In run P the buffer chain of one held request bit
drove 26 to 60 fF a stage from ``BUFx2`` and ``BUFx3`` cells, with slews of
150 to 340 ps. Repair on global routes closed them in run Q, and in run R
left them failing by up to 199 ps.

Run S did not finish global routing. Its placement saw the scan ports'
new budgets, and routing ended with 18 gcell edges that had more wires than
free tracks. Most lay on the edge of the corridor, from (132.2, 79.8) to
(204.6, 175.6) um, which 5,732 nets had to cross on 6,198 tracks.

The flow holds the settings of run R, which finished global routing with
the new budgets from the tree on. It has not been made again with them
from placement.

3.9 Scan output buffers and the proof of the top
------------------------------------------------

The equivalence proof of the top's netlist after the tree (run R) failed
at an input of ``u_group1``:

::

    Found difference for PO: u_group1.req_data[196] (index 0)

The input was driven through the buffer that carries chain 2 to
``scan_out[2]``. Repair had hung functional loads of a flop's output
behind that buffer, as it may behind any buffer, and the stitching after
the tree then moved the buffer's input to another chain's last flop. The
netlist after placement was proved equal, and the one after the tree was
not. The buffer and its output net are now held from repairs, and the
stitching stops if the buffer drives anything but its port. Both levels
were then rebuilt from the committed flow (runs T and U). The group
routed at +20.2 ps setup and +8.6 ps hold with no marker, and its routed
netlist was proved equal to its RTL. The top placed at +47.3 ps and
reached -86.4 ps at its tree, and its scan chains and reset simulation
pass on the tree netlist. Its early sign-off passes with a token
functional budget of 10 ps on the scan ports.

3.10 Reset copies, cut counts and the register files
----------------------------------------------------

Run U's tree stage missed by 86.4 ps, and most of its failing ends were
enables of clock gates and the groups' ``rst_n`` pins, all reached from
the reset synchronizer's second stage across the die:

::

    u_group0/rst_n                                            -86.43 (VIOLATED)
    u_staging_group0.ports[6].u_clock_gate.u_cell_copy7/ENA   -32.93 (VIOLATED)
    u_staging_order.ports[3].u_clock_gate.u_cell_copy2/ENA    -31.59 (VIOLATED)

Each region now takes the reset from a register copy of its own (commit
d39b2e9), and the tree stage of run V met setup (+2.2 ps). Its global
route failed, with 7 gcell edges short of free tracks at the foot of the
corridor:

::

    Routing has little room in the area from (132.2, 79.8) to (204.6, 206.9)
    um: 6062 nets must cross its edge, and at these settings the router
    counts 6208 tracks across it.

The corridor had been sized for 2,100 wires and the band for 2,300. The
counts left out the ordering unit's traffic through the corridor (8 x 63
append wires north, 8 x 73 response wires south) and most responses in the
band, where every cut carries all eight request buses since each runs to
the staging registers of all four targets. Recounted, the corridor carries
2,960 wires and the band 3,100. Run W widened the corridor to 100.7 um, and
run Y also raised the band to 105.6 um, which gives a die of 509.9 x 409.1
um. In run X the response merges were held in their port regions with the
stages (the placer had drawn those of ports 1 to 3 100 to 150 um up the
corridor, and their nets came back at four to six times their length), and
the repair on global routes first mended slew and capacitance. Its repair
then overflowed the band under ``u_group1``, where 3,151 nets crossed on
3,113 tracks, before the band was raised. A trial of regions for every unit
stopped at placement, since regions are closed to every cell of no region.

In run Y the ordering unit's logic settled near the top of the corridor,
while its register files stood at the top of the die, and the reads of the
pending memory to the counters missed by up to 167 ps at the tree over 200
to 260 um. Run Z stacks the register files from the notch's inner corner
instead, above the dispatcher pins. Nets that span over 80 um keep to M4 to
M7 from runs Y on. The figures at the slow corner are given in the
following table.

===================== ===== ======== ======== ======== ======== ========
Stage, figure         Unit  Run V    Run W    Run X    Run Y    Run Z
===================== ===== ======== ======== ======== ======== ========
die                   um    480.7 x  509.9 x  509.9 x  509.9 x  509.9 x
                            381.8    381.8    381.8    409.1    409.1
place, instances            81,512   82,936   85,584   85,414   84,854
place, setup WNS      ps    +32.2    +25.9    -0.7     -38.5    +46.6
place, utilization    %     58.3     55.1     55.2     50.4     50.5
tree, setup WNS       ps    +2.2     -62.9    -92.2    -167.7   -14.3
tree, setup TNS       ps    0        -34,207  -71,150  -164,775 -1,556
global route, WNS     ps    fails             -287.0   -131.2   -82.5
global route, short         7                 3        1        1
repaired, setup WNS   ps             -193.5   fails    -75.7    -1.9
repaired, setup TNS   ps             -13,447           -55,789  -1.9
repaired, hold WNS    ps             +10.4             +3.6     +7.4
repaired, instances                  100,678           122,971  118,731
repaired, SLVT        %              23.2              16.7     18.4
===================== ===== ======== ======== ======== ======== ========

Run Z passed the flow's gate and went on to detailed routing, which left
364,815 violations after two rounds (155,000 shorts, most on M4 to M6)
and stopped. The router gave 122,734 nets that met in far more places than
its rounds could part as the cause (the router's lines are kept with the
tools' notes).

The repairs had passed the M4 to M7 range of each long net on to the
pieces behind their new buffers, and 10,515 such pieces of 3 to 40 um
missed it. A trial route of run Z's repaired global route foretold 378,455
violations, 17.4 a net. The range is now set again after the repairs, on
the nets that still span over 80 um alone.

3.11 First routed top
---------------------

Run AA is run Z with the range set again after the repairs. A trial route
of run Z's repaired global route had foretold 45,660 violations with the
range on the long nets alone and 6,862 without any range. Run AA's global
route ended at -6.8 ps after repair, and its detailed route closed to 36
violations in four rounds, all between the dispatcher pins and the notch,
which the router takes for an obstruction (first at ``disp_ready``).

Run AB drew the dispatcher pins 0.1 um off the notch in the floorplan. Its
placement came out different, and its repair on global routes ended at
-89.5 ps on three long paths (``u_group2`` scan outputs to the west edge
over 460 um, and port 6 and 7 requests to the corridor stage over 420 to
580 um), so it stopped at the gate. The floorplan was taken back, and the
routed top is finished by a script instead (``flow/data_share/finish.tcl``).
It moves the 18 dispatcher pins 0.1 um off the notch and routes their nets
again, then repairs timing on extracted wires, routing each round's
changes. Run AC is run AA so finished, from the same placement (the flow
repeats exactly). The figures at the slow corner by the flow's extraction
are given in the following table.

===================== ===== ======== ======== ========
Stage, figure         Unit  Run AA   Run AB   Run AC
===================== ===== ======== ======== ========
place, setup WNS      ps    +46.6    +39.8    +46.6
tree, setup WNS       ps    -14.3    -9.6     -14.3
global route, WNS     ps    -82.5    -135.2   -82.5
repaired, setup WNS   ps    -6.8     -89.5    -6.8
repaired, setup TNS   ps    -16.1    -677.6   -16.1
routed, setup WNS     ps    -8.5              +13.3
routed, setup TNS     ps    -35.6             0
routed, hold WNS      ps    +6.7              +7.8
router violations           36                0
instances                   118,731           119,316
SLVT                  %     18.4              18.4
utilization           %     52.1              52.1
===================== ===== ======== ======== ========

In run AC the repair on extracted wires took two rounds:

::

    Round 1 kept: setup slack -18.575, total -21.532, hold slack 7.621,
    pins at or over limits 64.
    Round 2 kept: setup slack 13.334, total 0.000, hold slack 7.618, pins at
    or over limits 29.

Twenty-nine pins were still at or over their slew or capacitance limits
after it. Placing fill took 2,579,284 filler cells of one and two sites,
which makes the routed DEF 432 MB.

3.12 Slew limits and the scan enable tree
-----------------------------------------

Sign-off read 25 pins over the 0.32 ns slew limit at the slow corner on
run AC, by up to 30 ps (run S18). Run AD kept 10% of each slew and
capacitance limit in hand in the finishing repair and allowed up to five
rounds. It ended at +4.4 ps setup by the flow's extraction, and sign-off
then read +2.0 ps setup at the slow corner and the same 25 pins over the
limit (run S20), so the finishing repair went back to run AC's.

All 25 pins lie on the scan enable's distribution: the scan enable pins
of the corridor and staging registers and of their clock gates, and the
buffers that feed them. The functional constraints hold ``scan_en`` at 0
by case analysis, so the flow read a slew of about 38 ps on that tree,
with no transition at the constant port, and no repair saw it; sign-off
reads 0.33 to 0.35 ns there, behind hold-buffer cells (``HB1xp67``)
driving up to 19 fF. Run AE is run AC with one more step in the finishing
script: the case analysis on ``scan_en`` is taken off, the slew and
capacitance repair alone runs on extracted wires with 10% of each limit
in hand, the changes are routed, and the enable is held again. One round
was kept:

::

    Round 1 kept: setup slack 13.317, total 0.000, hold slack 7.844, pins
    at or over limits 27.
    Round 2 undone: setup slack 13.317, total 0.000, hold slack 7.844,
    pins at or over limits 28.

It added 139 instances (119,455 in all). With the enable free, the flow's
extraction reads at most 130 ps on the tree (``rebuffer2042/Y`` to
``load_slew86285/A``), where ``rebuffer2708`` is now a ``BUFx2`` cell, and
at most 258 ps on any pin of the top (``scan_out_3_port_buffer/Y``).
Setup stays at +13.3 ps and hold at +7.8 ps at the slow corner by the
flow's extraction, with no router violation.

3.13 Register files between the bumps
-------------------------------------

Sign-off read the top's static drop at 5.07% on VDD and 3.67% on VSS
(run S21), at the ordering unit's register files. The drop probes of
``make ir-probe`` found the best variant near their present site: the
files 15 um west, between the VDD and VSS bump columns nearest to the
notch, with M5 straps at 1.08 um over them and M8 and M9 straps at 10.8
um, half the pitch of run AE's (1.30% and 1.08% by the probe). Run AF is
commit 026c8e7 with these changes in the floorplan and the bump script,
in a build folder of its own. It sets the files 12.8 um back from the
notch's edge, between the columns that the finer M9 straps give, and its
own drop was not probed. It stopped at the flow's
gate before detailed routing, as the following table gives.

===================== ===== ======== ========
Stage, figure         Unit  Run AE   Run AF
===================== ===== ======== ========
place, setup WNS      ps    +46.6    +46.1
place, hold WNS       ps    -9.1     -9.0
tree, setup WNS       ps    -14.3    -11.6
global route, WNS     ps    -82.5    -79.8
global route, hold    ps    -92.1    -85.2
repaired, setup WNS   ps    -6.8     -85.3
repaired, setup TNS   ps    -16.1    -5,141.9
repaired, hold WNS    ps    +9.8     -133.1
===================== ===== ======== ========

The repair itself ended at -5.1 ps in its own last row, as run AE's did,
and the slack was lost in the global route of its changes that follows.
The failing ends are the request and response ports' paths into the port
stages and response buffers of the band (``req_data`` to
``ports[7].u_port_stage.ready`` at -83.5 ps, ``rsp_ready[3]`` to
``ports[3].u_response_merge.count`` at -85.3 ps), with 170 to 196 ps of
clock skew against the mean arrival. The cause was not found before
these files were committed, so the floorplan and grid of run AE stand.
The changes of run AF are not in the committed flow.

3.14 Register files between the bumps, closed
----------------------------------------------

Run AG made run AE again from an empty build folder on a new machine, at
commit 2dced6e, which holds run AE's files in this history. Its reports
give run AE's figures: 119,455 instances, +13.3 ps setup and +7.8 ps hold
after extraction, no router violation.

Runs AH to AM move the register files as the drop probes advised (section
3.13), in a build folder of their own, each made from the floorplan on.
Each adds the change named below to the one before. Runs AH to AL were
made on the working tree between 2dced6e and 9b5a44e, which holds run AK's
files; run AM is commit f1222a3, and run AN that commit with one setting
changed.

===================== ===== ======= ======== ======= ======= ======= ======= =======
Stage, figure         Unit  AE      AH       AI      AJ      AK      AL      AM
===================== ===== ======= ======== ======= ======= ======= ======= =======
tree, setup WNS       ps    -14.3   -45.4    -1.3    -1.3    -1.3    -1.3    -1.3
global route, WNS     ps    -82.5   -101.2   -34.3   -82.5   -82.5   -76.2   -76.2
repaired, setup WNS   ps    -6.8    -20.3    -66.6   -13.4   -6.5    -11.7   +2.0
repaired, setup TNS   ps    -16.1   -2,973.1 -448.1  -20.8   -12.6   -11.7   0
repaired, hold WNS    ps    +9.8    +9.9     +10.0   +9.6    +9.6    +9.5    +9.8
===================== ===== ======= ======== ======= ======= ======= ======= =======

* Run AH sets the files 15.3 um west of the notch's edge, between the VDD
  bump column at x = 225 um and the VSS column at x = 250 um, lays M5
  straps at 1.08 um over them (joined to M6), and M8 and M9 straps at
  10.8 um, half the former pitch. It also times ``scan_in[7]`` and
  ``scan_out[7]`` on ``rr_clk`` in both modes, which resynthesized the
  top. The 32 failing ends were the pending file's reads into the
  ordering counters: the file's read clock arrived at 566 ps, 129 ps after
  the counters' 437 ps, since it hung on the net above the leaf of the
  nearest flop of its clock.
* Run AI hangs each file's read clock buffer one clock buffer higher, on
  the north trunk tap's first tree net (480 ps). The tree stage then met
  setup within 1.3 ps, but after the repair on global routes the requests
  that cross the band to the corridor lost 73 ps against the repair's own
  estimate (+6.6 ps): their 40 to 55 um buffered pieces ran on M2 and M3,
  with BUFx2 stages of 55 to 85 ps each (1,413 ps/mm, against 323 for
  the best wire).
* Run AJ holds every signal net over 40 um (was 80 um) to M4 to M7. The
  band closed, and the pending file's reads into the ordering unit's
  response registers, 290 um away, failed 16 ps under the repair's own
  estimate.
* Run AK keeps 10 ps in hand in the repair on global routes (was 0) and
  passed the gate at -6.5 ps, but its first detailed-route pass left
  484,680 violations (run AE: 34,786), mostly shorts on M4 to M7 in the
  band and the corridor, and still 233,774 in the fourth: the via stacks
  of 26,000 nets held up crowded the pins, as in run Z. It was stopped.
* Run AL holds nets over 80 um up as before, and nets of 40 to 80 um only
  where their driver has under 100 ps of setup slack (435 nets before
  global routing, 607 after the repairs). One request of port 7 to the
  corridor failed, 21.7 ps under the repair's estimate.
* Run AM keeps 20 ps in hand in that repair, for the 15 to 22 ps that the
  incremental route took in runs AJ to AL, and passed the gate at +2.0 ps.
  Its detailed route fell from 43,445 violations to 1,577 in three
  passes, held near 1,570 for four more, all but a few shorts between
  pairs of nets on one M7 track over ``u_group0`` (from the band's west
  end to the north band), and then ended at none. After the finishing
  repairs and extraction it has +12.2 ps of setup and +8.0 ps of hold,
  119,011 instances (20.3% SLVT) and a utilization of 52.0%, in 26
  minutes from the floorplan with eight threads.
* Run AN is run AM with the M8 and M9 straps back at 21.6 um, made while
  run AM's detailed route stalled, to see whether the denser straps
  caused the stall. It stopped at the gate at -10.1 ps, one request of the
  band, and was not routed, so the question stands unanswered; run AM's
  route ended clean.

A file's read clock also captures its read address, which kept 16 to 26
ps of setup in run AJ, so the read clock was not lifted further.

3.15 Group clock pins against the top's registers
--------------------------------------------------

Flat timing of run AM missed setup at SS by 2.4 ps on three input-port
paths (flat timing record, section 4): the groups' mean clock arrivals
lay 24.9 ps before to 51.5 ps after the top registers', so the whole
chip's mean, from which flat timing counts the port budgets, moved 7.5 ps
later. Commit e43c692 aims each group's clock pin at the top registers'
mean after the tap balancing, using the insertion that the group's slow
view gives (192 ps): a late pin climbs one clock buffer, an early one gets
delay buffers, in up to four rounds. Its first round measured the groups
at +35, -5, -26 and +56 ps, close to what flat timing had read on run AM.

Run AO is run AM with that balancing on, made from run AM's placement in
a build folder of its own. The groups came to +1, -7, -2 and +6 ps at the
tree stage, and flat timing put them within 4.1 ps of the top's mean. The
top itself lost slack: +2.0 ps of setup and +8.6 ps of hold after
extraction in the flow (run AM: +12.2 and +8.0), 119,935 instances, no
router violation. Flat timing read -1.3 ps flat and -2.2 ps through the
group's views at SS (TNS -2.3 and -5.3 ps), so the two now agree within
0.9 ps but both miss; hold was +18.6 ps at SS and +8.6 ps at FF. Run AO
has had no sign-off run, and the paths behind its setup loss were not
read.

Run AP is commit 0586eb0, the balancing switched off by
level(group_balance) 0, made from an empty build folder: its routed DEF
equals run AM's byte for byte, so the committed flow still builds run AM.

3.16 Slews of the routed top
----------------------------

Sign-off's timing of run AM (run S34) found 20 pins over the 320 ps slew
limit at SS, 8 at TT and 6 at FF, in both modes, the worst 374.8 ps at
``u_corridor.ports[0].group_data[11]``, on the band's buffered requests
into the corridor. The flow's own extraction read 4 pins over the limit,
the worst 369.6 ps, and the same nets up to 25% faster than sign-off
(298.8 against 374.8 ps at the worst pin). The finishing step's routed
limit repair had tried them: each round placed about 620 repeaters,
lost 58 to 69 ps of setup and was undone.

Run AQ (commit 7ac0d20, from run AM's placement, in a build folder of its
own) gives each buffer whose loads pass 75% of the limit (240 ps) by the
flow's extraction a larger size in place; only the resized cells move,
and only their nets are routed again. It resized 44 buffers and then 1,
and left 9 and then 6 drivers that are not buffers or have no larger
size. It ended at +12.3 ps of setup and +7.9 ps of hold, 119,011
instances and no router violation. By the flow's extraction no pin is
over the limit; the worst is 298.1 ps at ``load_slew32318/A``, behind a
BUFx24 that has no larger size, and at sign-off's reading of these nets
that pin may still be over. Run AQ has had no sign-off run.

4. Open Items
=============

The following items are open.

* The top's timing closure rested on one placement until runs AH to AM,
  which closed a new placement by holding slow 40 to 80 um nets to the
  upper layers and keeping 20 ps in hand at global route. Run AB, whose only
  change was the dispatcher pins drawn 0.1 um further in, missed the gate
  by 89.5 ps on paths of 420 to 580 um (the far ports' requests to the
  corridor stage, and ``u_group2``'s scan outputs to the west edge). Such
  paths are buffered at 1.1 to 1.4 ps/um after the repair on global
  routes, against about 0.3 ps/um for a well-buffered wire, so a new
  placement can miss again. The scan ports of ``u_group1`` and
  ``u_group2`` on the east edge beside the band would shorten the second
  kind.
* The top's static drop meets the 2.2% share by 0.01 to 0.02 points
  (2.19% on VDD, 2.18% on VSS, run S32), now at ``u_group2``. Any growth
  of the groups' or the top's power, or a bump lost, fails it again.
* The groups' clock means spread 76 ps about the top's on run AM, which
  flat timing reads as a 2.4 ps setup miss on port paths (listed in the
  pending list). The balancing of section 3.15 closes the spread but not
  the top's setup in run AO.
* Sign-off's timing of run AM found 20 pins over the 320 ps slew limit at
  SS and 6 at FF in ``func`` (worst 374.8 ps, on the band's buffered
  requests into the corridor). The flow's extraction shows 4 of them; its
  routed limit repair made about 620 repeaters a round and undid each
  round, as each lost 58 to 69 ps of setup. Run AQ sizes those drivers
  up (section 3.16) and is the committed layout, but has had no sign-off
  run; a net behind the largest buffer still reads 298.1 ps by the flow's
  extraction, and needs a repeater on its wire if sign-off finds it over.
* The flow's own repairs see no slew on nets that a mode's case analysis
  holds constant. The scan enable tree is repaired with the enable free
  since run AE; no other port is held so.
* The top places 2.6 million fill cells of one and two sites, which makes
  its routed DEF 432 MB and its flat timing and sign-off runs slow.
* Hold buffers in the group (4,330 when routed) sit mostly behind the
  request inputs, whose minimum input delay is 0 against the mean clock
  arrival.
* The group's clock nets are routed on M4 to M6, while the estimate
  before routing takes M5 values.
