.. ===========================================================================
.. plan.rst
.. Block specification, floorplan, clocking and budgets
.. ===========================================================================

=================================
Global Data Share: Block Plan
=================================

1. Design
=========

The global data share is a 64 KB word-interleaved memory with integer
atomics on 32-bit and 64-bit words, served to eight requester ports, one
for each shader array of the 96 compute units. It also holds an
ordered-append unit that releases stream-compaction offsets in wave
dispatch order. It is built on ASAP7 for 1.11 GHz (900 ps) at the SS
corner, and it is the first block of the front end to go through the
production flow, so its technology set-up and flow are handed on to the
blocks that follow.

What is seen at the ports and registers is specified in the interface
reference. This plan gives the structure behind it, the floorplan, the
clocking and the budgets.

2. Levels
=========

The design has two levels, given in the following table.

============= ============== ============================================
Level         Module         Content
============= ============== ============================================
top           ``data_share`` port stages, staging registers and credits,
                             corridor stage, response merge, ordering
                             unit, register ring node, four bank groups
partition     ``bank_group`` eight banks, port queues, request and
                             response crossbars; hardened once and placed
                             four times (``u_group0`` to ``u_group3``)
============= ============== ============================================

Each bank group holds ``BANKS`` banks, planned at 8 and accepted from 4 to
8. At 4 a bank pairs two macros and takes one more row bit, and the
sustained rate drops to about five atomics per cycle. The group is a
single-clock block. Its reset input is already synchronous, because the
top's reset synchronizer drives it.

3. Clocks, Modes and Resets
===========================

The clocks are given in the following table.

========== ========== ========== ==========================================
Clock      ``func``   ``shift``  Domain
========== ========== ========== ==========================================
``clk``    900 ps     10 ns      bank groups, router, merge, ordering unit,
                                 core-side ring registers
``rr_clk`` 4 ns       10 ns      register ring node, ring side
========== ========== ========== ==========================================

``rr_clk`` is asynchronous to ``clk``. Setup uncertainty is 27 ps and
hold uncertainty 8 ps on both. Setup is signed off at SS (0.63 V, 100 C)
and hold at SS and FF, with 5% OCV derates on cells and nets. The SRAM
views are typical only, so their instances carry a 10% derate, and every
figure that rests on them is an estimate. ``scan_en`` is held at 0 in
``func`` and at 1 in ``shift`` by case analysis.

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer, whose two flops are the only ones with an asynchronous
reset, because no ASAP7 scan flop has one. Every other flop is reset
synchronously, and the synchronized reset is ORed into the enable of
every clock gate that drives reset flops, so that they see clock edges
during reset. ``rr_rst_n`` comes from the ring master's own ``rr_clk``
domain and is timed as a synchronous input, because the ring has no
ready signal and the node must take the byte in the first cycle after
reset.

The only crossing is between the ring node's ``rr_clk`` side and its
core side. It is a four-phase request and acknowledge handshake with a
two-flop synchronizer on each control signal. The core reset state
(``core_ready``) crosses to the ring side through a two-flop
synchronizer, and the ring side's copy comes back to ``clk`` through
another, so that after a reset ``core_ready`` rises only once the ring
side has seen it low. The access's address and data change only at a
launch and the read data only at an access, so they cross as qualified
data.

4. Units and Pipeline
=====================

4.1 Top level
-------------

The units of the top level are given in the following table.

======================= =====================================================
Unit                    Function
======================= =====================================================
port stage (8)          registers a request at the pin, decodes its target,
                        reserves a response-buffer entry
staging registers (8x5) one per port and target, so that a port whose target
                        is full can go on to other targets
credit counters (8x5)   count every free buffer between the port stage and
                        the target's queue
corridor stage          one stage on the buses of ``u_group3`` and on the
                        ordering unit's traffic
response merge (8)      eight entries reserved at issue, two claimed at
                        release for ordered appends, five sources merged
ordering unit           sequencing ring and pending store (two 128x64 1R1W),
                        arrival flags, 32 counters, release logic
ring node               ``rr_clk`` shifter and decoder, handshake crossing,
                        core-side registers
======================= =====================================================

4.2 Bank group
--------------

The units of the bank group are given in the following table.

======================= =====================================================
Unit                    Function
======================= =====================================================
port queues (8)         two entries each, a clock gate each, one credit
                        returned per dequeue
request crossbar        one round-robin arbiter per bank over all queue heads
bank (``BANKS``)        one 256x64 1RW SRAM, read-modify-write ALU, same-word
                        forward, clock gate
response crossbar       ``BANKS`` to 8, one registered response per port per
                        cycle
======================= =====================================================

The SRAM is single-port, so an atomic on a new word holds its bank for two
cycles, a read and then a write-back. An operation on the word that is in
its write-back cycle skips the read and takes the previous ALU result, so
a run on one word completes one per cycle when several ports feed it. In a
write-back cycle a chosen head on another word gets nothing and the
round-robin pointer stays, so a hot word cannot starve the other ports.
The forward and the ordered release (counter select, add, write-back) are
the two single-cycle loops of the design.

4.3 Pipeline
------------

The pipeline of a request into an idle design is given in the following
table, counted in core cycles from the edge that accepts it at the port.

==== ============================ ========================== ============================
Edge ``u_group0`` to ``u_group2`` ``u_group3``               ordering unit (head wave)
==== ============================ ========================== ============================
1    staging register             corridor stage             staging register
2    port queue                   staging register           corridor stage
3    SRAM read                    port queue                 pending store write
4    read data, ALU               SRAM read                  head read, release
5    group output register        read data, ALU             response register
6    port response register       group output register      corridor stage
7                                 corridor stage             port response register
8                                 port response register
==== ============================ ========================== ============================

The bound is 12 cycles, which leaves four for wire stages if placement
asks for them.

5. Memories
===========

The memories are given in the following table. Each sits behind a
wrapper. The project's own behavioural models stand in for the kit's,
because the kit's 1R1W model has the wrong ports and its 1RW model ORs
writes into the stored word.

============================ ===== ====================== ================
Use                          Count Kit macro              Size (um)
============================ ===== ====================== ================
bank                         32    ``fakeram_256x64``     16.72 x 42.00
sequencing ring              1     ``fakeregfile_128x64`` 8.36 x 33.60
pending requests             1     ``fakeregfile_128x64`` 8.36 x 33.60
============================ ===== ====================== ================

Their pins are on the west edge on M4, and they block M1 to M4. Their
clock pins hang on the register clock tree.

6. Floorplan
============

6.1 Top level
-------------

The top is L-shaped, with its northeast quarter removed for the wave
dispatcher. M7 is vertical and the groups own M1 to M6, so every
east-west wire of the top runs in the router band, and every wire to the
north runs in the corridor. The band and the corridor are therefore sized
by the wires that cross them, as the following table gives. Tracks are
those of the 1x technology (M4 48 nm, M6 64 nm, M3 36 nm, M5 48 nm,
M7 64 nm), used to 70%.

================ ======= ================ ================ ==========
Cut              Wires   Layers           Tracks per um    Width (um)
================ ======= ================ ================ ==========
router band      3,100   M4, M6, some M2  36.5 (M4 + M6)   about 105
corridor         2,960   M5, M7, some M3  36.4 (M5 + M7)   about 100
================ ======= ================ ================ ==========

Every vertical cut of the band carries all eight request buses (8 x 154
wires), since each runs to the staging registers of all four targets, and
under ``u_group1`` also the appends from beyond the corridor and about
1,460 response wires. The corridor carries the
requests of ``u_group3`` (8 x 154 wires) and the appends (8 x 63) north,
and the responses of ``u_group3`` and the ordering unit (2 x 8 x 73)
south. With the group's abstract of 132.1 x 128.5 um the die is
509.9 x 409.1 um and the notch 253.9 x 172.8 um. The regions are given in
the following table.

=============================== ========================================= =========================================
Region                          Place                                     Content
=============================== ========================================= =========================================
router band                     south edge, full width, about 80 um       port stages, staging registers below
                                                                          each group, response merge
``u_group0`` to ``u_group2``    one row above the band, pin edge south    bank groups
corridor                        between ``u_group0`` and ``u_group1``     corridor stage, buses to the north
north band                      between ``u_group0`` and ``u_group3``     staging registers of ``u_group3``,
                                                                          ring node at its west end
``u_group3``                    northwest, above ``u_group0``             bank group, pin edge south
ordering region                 east of ``u_group3``, beside the notch    ordering unit, its two SRAMs,
                                                                          dispatcher interface
=============================== ========================================= =========================================

The channel between ``u_group1`` and ``u_group2`` is plain and at most
12 um wide. The groups are placed R0 or MY, never rotated, so that layer
directions hold. Requester ports are on the south edge with port 0 at the
west end, the dispatcher channel on the two notch edges near the inner
corner, the register ring and scan ports on the west edge, and ``clk``
and ``rst_n`` on the south edge near the corridor. The top routes signals
on M1 to M7 and may cross the groups on M7, and M8 and M9 carry power.

6.2 Bank group
--------------

The bank group is near-square and sized for 62% starting utilization.
Its request and response pins are all on the south edge, on M3 and M5,
in port order. The eight macros form a U that opens to the south: two in
the west column (MY, pins east), two in the east column (R0, pins west)
and four along the north edge as two facing pairs. The port queues sit
along the south edge, the crossbars in the middle, and each bank's ALU
beside its macro's pins. The group routes on M1 to M6.

7. Power, Clock Tree and Scan
=============================

The group's grid has rails on M1 and M2 and straps on M5 and M6, and its
M6 straps are its supply pins. The top adds M7 straps that drop onto
those pins, and M8 and M9 straps, fed from 16 um bump pads on a 50 um
pitch for each rail. The 3% static drop is shared as 0.6% inside a group
and 2.4% at the top, since the drops of the two levels add. The shares
were set at RTL freeze from the first full pass, where the group drew
0.27% and the top 2.19%, so that the top's closure repairs have room
without thinning its grid. Each SRAM is
counted at 2 mW. The ordering unit's two register files, which the drop
analysis counts at about 8 mW each, stand between the VDD and VSS bump
columns nearest the notch with M5 straps at 1.08 um over them, and the
M8 and M9 straps are 10.8 um apart for each rail (layout record, section
3.14).

The clock root is at the south end of the corridor. The top's tree drives
the four group clock pins, balanced against the groups' own insertion
delay, and the top's registers. Each group clock pin hangs on a delay
chain of its own from its nearest tap's spine, trimmed by buffer size on
the routed wires, so that each group's register mean lies within 10 ps of
the top registers' mean. Every clock buffer and inverter is LVT.
Clock gates sit on every bank, every port queue and each port's response
buffer.

Each bank group has 16 scan chains and the top has 8, with chains 0 to 6
on ``clk`` flops and chain 7 on ``rr_clk`` flops. Scan flops have only an
inverted output, so chains invert.

8. Budgets
==========

The port budgets are given in the following table, all against the mean
clock arrival at the registers.

================= ======= ========= ==========================================
Ports             Input   Output    Reason
================= ======= ========= ==========================================
``req_*, rsp_*``  450 ps  450 ps    the shader arrays are across the die
``disp_*``        315 ps  315 ps    the dispatcher sits in the notch
``rr_*``          2.0 ns  2.0 ns    on ``rr_clk``
every port, shift 4.0 ns  4.0 ns    scan at 10 ns
================= ======= ========= ==========================================

The bank group's budgets follow from the top's. A request leaves a top
staging register, crosses at most the band and reaches the group's pin
within 550 ps of the clock, and a group output leaves its register within
250 ps, which leaves the top 650 ps for the merge logic before the port
response register.

SLVT is held to 35% of the instances at each level, the xp33 drive of
every function is not used, and clock buffers and inverters are LVT.

The first syntheses gave the sizes in the following table. ``BANKS`` is
set to 8, the most that the plan accepts, and the bank group still comes
to about 60% of its estimate, because its crossbars and ALUs are smaller
than the estimate allowed. The top comes above its estimate, as the
review expected, from its staging registers and response buffers. Neither
is padded or cut.

============== ============ ================== ===================
Level          Estimate     Synthesized cells  Placed instances
============== ============ ================== ===================
``bank_group`` 68,000       33,581             41,419
``data_share`` 35,000       57,074             84,854
============== ============ ================== ===================

9. RTL Freeze
=============

The RTL is frozen from commit 2b1d9bc (first made as d39b2e9, in a
history that was not kept), which gave each region a register
copy of the core reset after the first full pass of both levels. The areas
at the freeze are given in the following table, from the routed layouts of
run T (bank group) and run AC (top). The top's die is the L-shaped outline
less its northeast notch, and utilization counts cells and macros over the
core.

============== ===================== =============== =============== ===========
Level          Die (um)              Die area (um2)  Core area (um2) Utilization
============== ===================== =============== =============== ===========
``bank_group`` 132.1 x 128.5         16,975          10,734          65.6%
``data_share`` 509.9 x 409.1, notch  164,726         162,715         52.1%
               253.9 x 172.8
============== ===================== =============== =============== ===========

A later change of the RTL needs a reason from a report, a review or a
failing test, and names it in its commit.

