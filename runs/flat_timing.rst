.. ===========================================================================
.. flat_timing.rst
.. Flat timing of the whole chip across its hierarchy
.. ===========================================================================

=======================================
Global Data Share: Flat Timing Record
=======================================

1. Method
=========

``make flat-timing`` times the whole chip in OpenSTA from the hand-off
views of both levels: the top's routed netlist and its extracted
parasitics, and the group's routed netlist, whose parasitics are read once
for each of its four instances. Each corner is a session of its own. The
same top is then timed through the group's timing views, and the group
alone, so that the three can be compared. The check fails on a missing
file, a failed link, a driver short of parasitics or a negative slack
that the pending list does not name, and ``make flat-timing-faults`` shows
it failing on a cut SPEF, a group module left out, a 300 ps clock and
group constraints without their macro derates.

2. Run of the first routed top
==============================

The check was run on the hand-off views of layout runs T (group) and AC
(top), commit 5cf2b87. It passed. Its slacks (ps) are given in the
following table.

=========== ================ ======= ======= ========== =======
Corner      Figure           Flat    Views   Difference Alone
=========== ================ ======= ======= ========== =======
SS          setup WNS        +13.4   +13.8   -0.4       +16.3
SS          hold WNS         +12.4   +12.4   0.0        +24.7
FF          hold WNS         +7.8    +7.8    0.0        +8.6
=========== ================ ======= ======= ========== =======

Hold between registers of one group read the same flat and alone in all
four groups (+24.7 ps at SS, +8.6 ps at FF), so the few picoseconds that
flat timing can take from hold inside a block did not appear here. The
clock insertion at the registers' clock pins is given in the following
table (ps). The last column is the group's mean less the top's.

========= ======= =========== ======= ======= ======= ====== ==========
Corner    Clock   Registers   Min     Mean    Max     Skew   To top
========= ======= =========== ======= ======= ======= ====== ==========
SS        top     19,905      459.9   485.8   559.2   99.3
SS        group0  5,648       471.8   477.8   492.4   20.5   -8.0
SS        group1  5,648       479.3   485.3   499.8   20.5   -0.5
SS        group2  5,648       461.2   467.3   481.8   20.5   -18.6
SS        group3  5,648       499.9   505.9   520.4   20.5   +20.1
FF        top     19,905      291.2   311.3   380.9   89.6
FF        group0  5,648       295.1   300.9   312.0   16.9   -10.4
FF        group3  5,648       319.1   324.9   336.0   16.9   +13.6
========= ======= =========== ======= ======= ======= ====== ==========

The top's tree drives the four group clock pins so that each group's
registers sit within 20 ps of the top's mean. The spread of the top's own
registers (99.3 ps at SS) includes the clock gate copies and the delay
buffers that even out the taps of its trunk. A flat corner took 15
minutes and 7.9 GB, most of it in reading the 2.6 million fill cells of
the top's netlist.

3. Run on the top with its scan enable tree repaired
====================================================

The check was run again on the hand-off views of layout runs T (group)
and AE (top), commit a9cc902, and passed. Of the slacks, only setup
through the group's views moved, from +13.8 to +12.2 ps; the path behind
that figure was not read. The slacks (ps) are given in the following
table; the clock insertion figures are those of the table above.

=========== ================ ======= ======= ========== =======
Corner      Figure           Flat    Views   Difference Alone
=========== ================ ======= ======= ========== =======
SS          setup WNS        +13.4   +12.2   +1.2       +16.3
SS          hold WNS         +12.4   +12.4   0.0        +24.7
FF          hold WNS         +7.8    +7.8    0.0        +8.6
=========== ================ ======= ======= ========== =======

The whole check took 33 minutes beside a sign-off run.

4. Run on the top with its register files moved
================================================

The check was run on the hand-off views of layout runs AG (group, equal to
run T's) and AM (top), commit d06dec0, in 22 minutes beside two
partial sign-off runs. It failed setup at SS flat, and the miss is listed
as ``flat_timing`` in the pending list. The slacks (ps) are given in the
following table.

=========== ================ ======= ======= ========== =======
Corner      Figure           Flat    Views   Difference Alone
=========== ================ ======= ======= ========== =======
SS          setup WNS        -2.4    +6.0    -8.4       +16.3
SS          setup TNS        -6.6    0.0     -6.6       0.0
SS          hold WNS         +18.5   +18.5   0.0        +24.7
FF          hold WNS         +8.6    +9.7    -1.1       +8.6
=========== ================ ======= ======= ========== =======

The three failing ends are input-port paths of the top alone:
``rsp_ready[3]`` to ``ports[3].u_response_merge.count[3]`` (-2.4 ps) and
``disp_wave_id[2]`` and ``[5]`` to the sequence file (-2.2 and -1.9 ps).
They pass through the group's views by 6 ps and more, and no path through
a group fails. The mean clock arrivals of the groups lie 24.9 ps before
to 51.5 ps after the top registers' 488.2 ps at SS (run AE: within 20 ps),
so the mean over all registers, from which flat timing counts the port
budgets, lies about 7.5 ps later than the top's own. The spread comes
from the top's tree: the groups' clock pins hang below the trunk taps
that the files' move shifted, and the tap balancing counts the top's
registers alone. The top's setup through the views reads +6.0 ps in
OpenSTA, against +12.2 ps in the flow's own report; that gap was not
read.

The clock insertion figures of this run are given in the following
table (ps, SS).

========== ========== ======= ======= ======= =======
Owner      Registers  Min     Mean    Max     To top
========== ========== ======= ======= ======= =======
top        19,905     462.4   488.2   549.2
u_group0   5,648      514.0   520.1   534.6   +31.9
u_group1   5,648      480.0   486.0   500.5   -2.2
u_group2   5,648      457.3   463.3   477.8   -24.9
u_group3   5,648      533.7   539.7   554.3   +51.5
========== ========== ======= ======= ======= =======

5. Run on the top with the group clock pins on chains of their own
===================================================================

The check was run on layout run AU (commit badd987 with the group's build
of run AG), in ``func`` and, with ``make flat-timing FLAT_MODE=shift``, in
``shift``. Both passed. Its slacks (ps) are given in the following table.

====== ====== ============ ======= ======= ==========
Mode   Corner Figure       Flat    Views   Difference
====== ====== ============ ======= ======= ==========
func   SS     setup WNS    +1.1    +4.2    -3.1
func   SS     hold WNS     +16.9   +16.9   0.0
func   FF     hold WNS     +8.6    +9.8    -1.2
shift  SS     setup WNS    +825.7  +825.7  0.0
shift  SS     hold WNS     +24.7   +28.3   -3.6
shift  FF     hold WNS     +8.6    +7.3    +1.3
====== ====== ============ ======= ======= ==========

The groups' register means against the top's are given in the following
table (ps). At SS two groups are still more than 10 ps late, by the step
of one delay buffer that the tree stage aims with on estimated wires.

========== ======= ======= ======= ======= =======
Corner     top     group0  group1  group2  group3
========== ======= ======= ======= ======= =======
SS         489.6   +14.6   +16.3   -1.2    -9.7
FF         314.1   -2.8    +4.3    -3.2    -7.6
========== ======= ======= ======= ======= =======

6. Run on the top with the routed group clock trim
==================================================

The check was run on layout run AY (commit 23f97b8), in ``func`` and
``shift``. The summary now also holds each group's register mean within
10 ps of the top registers' in ``func`` (``group_clocks``); in ``shift``
the clock gates' held SE passes no clock in OpenSTA, so only the 2,321
ungated top registers and 688 in each group carry one there, and the
check is left out. Its slacks (ps) are given in the following table.

====== ====== ============ ======= ======= ==========
Mode   Corner Figure       Flat    Views   Difference
====== ====== ============ ======= ======= ==========
func   SS     setup WNS    +2.3    +4.2    -1.9
func   SS     hold WNS     +16.9   +16.9   0.0
func   FF     hold WNS     +8.6    +9.6    -1.0
shift  SS     setup WNS    +825.7
shift  SS     hold WNS     +24.7
shift  FF     hold WNS     +8.6
====== ====== ============ ======= ======= ==========

The groups' register means against the top's in ``func`` are given in the
following table (ps). The trim brought all four within 5.7 ps at SS, the
corner it aims at, and ``u_group0``, whose chain has six delay buffers,
lies 10.3 ps early at FF, so the check fails there by 0.3 ps and the item
stays in the pending list.

========== ======= ======= ======= ======= =======
Corner     top     group0  group1  group2  group3
========== ======= ======= ======= ======= =======
SS         489.6   -0.1    +3.5    +5.7    -0.4
FF         314.1   -10.3   -2.4    -1.9    -7.9
========== ======= ======= ======= ======= =======

7. Run on the top with the trim at both corners
===============================================

The check was run on layout run BA (commit 2354c3c), in ``func`` and
``shift``. Two changes to the check came first. The flat session now
applies the group's SRAM derates as well (10% on ``fakeram_256x64``),
which the top's constraints, written for the top's own register files,
had left out, and it fails (``block_derates``) where it finds none. The
sessions now depend on the hand-off netlists and parasitics of both
levels, since a first run on run BA had timed the hand-off left from run
AY. The slacks (ps) are given in the following table.

====== ====== ============ ======= ======= ==========
Mode   Corner Figure       Flat    Views   Difference
====== ====== ============ ======= ======= ==========
func   SS     setup WNS    +3.1    +4.5    -1.4
func   SS     hold WNS     +16.9   +16.9   0.0
func   FF     hold WNS     +8.6    +9.8    -1.2
shift  SS     setup WNS    +825.7
shift  SS     hold WNS     +24.7
shift  FF     hold WNS     +8.6
====== ====== ============ ======= ======= ==========

The groups' register means against the top's in ``func`` are given in the
following table (ps). All four lie within 7.3 ps at both corners, and
``group_clocks`` passes at SS and FF, so the item is taken off the pending
list.

========== ======= ======= ======= ======= =======
Corner     top     group0  group1  group2  group3
========== ======= ======= ======= ======= =======
SS         489.6   +7.3    +3.5    -1.2    -3.7
FF         314.1   -6.1    -2.4    -3.3    -6.8
========== ======= ======= ======= ======= =======

8. Run on the layouts of the new flow
=====================================

The check was run on layout runs BH (group) and BK (top), the first
layouts built with the fitted wire table and the stage margins, in
``func`` and ``shift`` (``make flat-timing`` and ``make flat-timing
FLAT_MODE=shift`` at commit fe5e3fc's flow). The slacks (ps) are given in
the following table.

====== ====== ============ ======= ======= ==========
Mode   Corner Figure       Flat    Views   Difference
====== ====== ============ ======= ======= ==========
func   SS     setup WNS    +7.7    +7.0    +0.7
func   SS     hold WNS     +22.5   +30.9   -8.4
func   FF     hold WNS     +5.3    +5.3    0.0
shift  SS     setup WNS    +842.9
shift  SS     hold WNS     +24.7
shift  FF     hold WNS     +10.0
====== ====== ============ ======= ======= ==========

Every slack check passes in both modes. The hold WNS at SS of +22.5 ps
lies between registers of one group, as the group alone reads it. The
groups' register means against the top's in ``func`` are given in the
following table (ps).

========== ======= ======= ======= ======= =======
Corner     top     group0  group1  group2  group3
========== ======= ======= ======= ======= =======
SS         505.3   +6.4    +1.3    +2.9    -4.1
FF         322.4   -11.7   -2.1    -0.6    -6.9
========== ======= ======= ======= ======= =======

``group_clocks`` passes at SS and fails at FF on ``u_group0``, 11.7 ps
before the top's mean against 10 ps; ``signoff/pending`` lists it. The
routed trim had estimated that group at +3.4 ps at SS and -11.5 ps at FF,
and found no single size change of its six chain cells that lowered the
larger offset. The resizing that it kept moved the group 11.7 ps later at
SS and 2.1 ps at FF. A likely cause, not checked here, is the slew at the
group's clock pin, which each size change moves and on which the group's
slow view may read a steeper insertion than its fast view.

The two offsets of ``u_group0`` lie 18.1 ps apart (+6.4 at SS, -11.7 at
FF), against 2.8 to 3.5 ps for the other groups, so both can come within
10 ps only by a move of nearly the same size at both corners. From the
figures above, and not tested by a run: ``u_group0`` has the longest delay
chain (six cells, against four and five), a cell change moved it 5.6
times as far at SS as at FF, and the top registers' mean itself stands
1.57 times as late at SS as at FF, so more chain delay widens the gap.
A remedy would take delay for that group from the tree or from wire
rather than from chain cells.

Layout run BL tried the trim with pairs of size changes, tried where no
single change gains (375 pairs of two different chain cells for
``u_group0``), in a working tree at commit bdfcfe8. No pair lowered the
larger offset either: the trim left ``u_group0`` at +3.4 / -11.5 ps, and
the routed DEF of run BL equals run BK's byte for byte. The change was not
committed.

9. Run on the top of the mended ring node
=========================================

The check was run on layout runs BH (group) and BN (top), the top laid
out again for the ring node mend, in ``func`` and ``shift`` (``make
flat-timing`` and ``make flat-timing FLAT_MODE=shift`` at commit b32d196,
whose committed views are run BN's). The slacks (ps) are given in the
following table.

====== ====== ============ ======= ======= ==========
Mode   Corner Figure       Flat    Views   Difference
====== ====== ============ ======= ======= ==========
func   SS     setup WNS    +11.0   +9.1    +1.9
func   SS     hold WNS     +22.5   +31.4   -8.9
func   FF     hold WNS     +8.1    +11.8   -3.7
shift  SS     setup WNS    +849.7
shift  SS     hold WNS     +24.7
shift  FF     hold WNS     +10.0
====== ====== ============ ======= ======= ==========

Every slack check passes in both modes, and both hold figures of the flat
session lie between registers of one group, as the group alone reads
them. The groups' register means against the top's in ``func`` are given
in the following table (ps).

========== ======= ======= ======= ======= =======
Corner     top     group0  group1  group2  group3
========== ======= ======= ======= ======= =======
SS         467.6   +7.1    +3.3    -2.3    +0.9
FF         298.6   -5.3    0.0     -5.2    -0.2
========== ======= ======= ======= ======= =======

``group_clocks`` passes at both corners, so the item that section 8 left
in the pending list is closed on this layout. The new placement put
``u_group0`` behind five delay buffers instead of six, and its two offsets
lie 12.4 ps apart (run BK: 18.1). Nothing in the flow aims at that gap,
so a later placement can open it again: the cause that section 8 gives
stands.

10. Weaknesses
==============

The port budgets count from the mean clock arrival of all registers, which
flat timing takes over the groups' registers as well, so the budgets sit
about 9 ps apart from the top's own run. The slow and fast SPEF files come
from one extraction, with the corner's cells alone differing. The joins
between the levels are checked through the annotation report only.
