.. ===========================================================================
.. signoff_data_share.rst
.. Sign-off runs of the top level
.. ===========================================================================

==================================
Top Level: Sign-off Runs
==================================

1. Runs S15 to S17
==================

The first whole run of the sign-off command on the top (S15) was made on
layout run AC, the first routed top, with three checks at a time. It
stopped by hand after 85 minutes, when its ``drc`` check had done 43 of
419 windows, since at that pace the check alone would have taken three
hours. By then 11 checks had passed and two had failed:

::

    FAIL  structure    5 of 6 items passed
        fail unread_input: 24 unread inputs not listed under [[allow]]
        what = "unread_input": req_data[1117], req_data[1118], ...
    FAIL  crossings    4 of 5 items passed
        fail qualified/u_ring.u_decoder.access_write: scan_out[7] takes
        u_ring.u_decoder.access_index with no select, enable or clock gate
        that follows from a listed synchroniser out of rr_clk

The unread inputs are bits 159 to 157 of each request, which the request
format reserves, and they are now listed with that reason (S16 passed
``structure``). Scan chain 7 holds the ring's ``rr_clk`` flops, while
func.sdc times its ports against ``clk`` with the other scan ports. A
second SDC that moved them to ``rr_clk`` could not be read, since OpenSTA
keeps a port delay given with a reference pin (S16). The path to
``scan_out[7]`` is therefore listed as a crossing of scheme other, with
the reason that the port carries data in shift alone, and func.sdc moves
the ports at the next layout of the top (S17 passed ``crossings``).

2. Run S18, the whole run on the first routed top
=================================================

Run S18 repeated the whole run with twelve checks at a time (commit
667a2d0, layout run AC). Its ``drc`` check took 86 minutes for the 419
windows of the top's stream and passed. The checks that had ended when the
project's files were last committed are given below; ``routing``, ``ir``,
``exceptions``, ``clocks``, ``constrained``, ``sdc``, ``levels`` and
``record`` were still running then, so the run has no verdict and records
no figures.

::

    PASS  lock         2 of 2      PASS  coverage     3 of 3
    PASS  size         2 of 2      PASS  gatesim     24 of 24
    PASS  design      14 of 14     PASS  mutants      2 of 2
    PASS  structure    7 of 7      PASS  placement    4 of 4
    PASS  bench       16 of 16     PASS  grid         7 of 7
    PASS  equiv        6 of 6      PASS  drc          3 of 3
    PASS  rtl          6 of 6      PASS  parasitics   3 of 3
    PASS  crossings    6 of 6      PASS  macros      11 of 11
    PASS  corners     11 of 11     PASS  power        4 of 4
    PASS  lvs          7 of 7
    FAIL  electrical  11 of 13
        fail slew/func/SS: 25 pins over; worst load_slew56994/A 0.35 ns
        (at most 0.32), u_corridor.ports[2].group_data[0]$_DFF_P_/SE
    FAIL  slack       42 of 45
        fail removal/shift/SS: -0.052074 ns (at least 0), rst_n to
        u_reset_sync.first_stage$_DFF_PN0_/RESETN

The main figures read from its reports are given in the following table.

======================================= ==================
Figure                                  Run S18
======================================= ==================
setup slack, ``func``, SS               +15.6 ps
hold slack, ``func``, SS and FF         +13.1 ps, +9.2 ps
setup slack, ``func``, TT and FF        +133.5 ps, +195.4 ps
top's own power on the workload         59.1 mW (TT)
power with the four groups' own runs    about 199 mW
power density over the die              about 1.21 W/mm2
======================================= ==================

The slew misses are the 29 pins that the finishing repair of run AC left
at or over their limits, among them the scan enable of the corridor
stage. The removal misses come from the shift mode's SDC, which timed
``rst_n`` as a plain input; the functional mode takes its release as
asynchronous, and shift.sdc now does too, with its reason. Both are in the
pending list. The power density stays under the 1.3 W/mm2 above which the
plan found the top's 2.2% share of static drop tight, but the drop itself
was not read before the files were committed.

3. Run S21, the whole run on the repaired scan enable tree
==========================================================

Run S21 is the whole run with twelve checks at a time on layout run AE,
which ended in SIGNOFF FAIL after 17,918 s,
whose finishing step repairs the scan enable tree (commit a9cc902). The
slews that failed in run S18 are gone, and so is the shift mode's removal
miss on ``rst_n``, so ``electrical`` and ``slack`` fail only because their
pending rows had nothing left to list. The static drop fails at both
rails, and ``levels`` fails because no whole run of the group's own has
judged the group's GDS as rebuilt for this run (run S14 judged that of
an earlier build folder). 25 checks passed. The sign-off command's
timing audits, one for each mode at SS, took about 80 minutes each on one
core, with the 2,045 ports timed one at a time, and ``exceptions``,
``clocks``, ``constrained`` and ``sdc`` ended only after them, 16,410 s
into the run. The run wrote its 15 figures to the record file for the
first time.

::

    PASS  lock          2 of 2      PASS  gatesim      24 of 24
    PASS  size          2 of 2      PASS  mutants       2 of 2
    PASS  design       14 of 14     PASS  grid          7 of 7
    PASS  structure     7 of 7      PASS  crossings     6 of 6
    PASS  bench        16 of 16     PASS  power         4 of 4
    PASS  coverage      3 of 3      PASS  macros       11 of 11
    PASS  equiv         6 of 6      PASS  lvs           7 of 7
    PASS  rtl           6 of 6      PASS  parasitics    3 of 3
    PASS  placement     4 of 4      PASS  corners      11 of 11
    PASS  drc           3 of 3      PASS  exceptions    3 of 3
    PASS  clocks       16 of 16     PASS  constrained  19 of 19
    PASS  sdc          21 of 21     PASS  routing       6 of 6
    PASS  goals         2 of 2      N/A   frozen, rebuilt, antenna,
                                          faults, record

The failures read:

::

    FAIL  electrical   13 of 14 items passed
        fail pending/slew/*: nothing fails under the pending row
        data_share:electrical:slew/*: remove the row
    FAIL  slack        42 of 43 items passed
        fail pending/removal/shift/*: nothing fails under the pending row
        data_share:slack:removal/shift/*: remove the row
    FAIL  ir           0 of 2 items passed
        fail drop/VDD: 5.0721 % (at most 2.2), 35.5 mV at
        u_order.u_sequence_ram.u_macro (250.754, 301.008)
        fail drop/VSS: 3.6667 % (at most 2.2), 25.7 mV at
        u_order.u_pending_ram.u_macro (250.754, 263.904)
    FAIL  levels       0 of 1 items passed
        fail bank_group: no run of its own has judged this GDS
    SIGNOFF FAIL data_share (not signed off): 25 passed; failed: ir,
    slack, electrical, levels

The main figures read from its reports are given in the following table.

======================================= ================== ==================
Figure                                  Run S18            Run S21
======================================= ================== ==================
setup slack, ``func``, SS               +15.6 ps           +15.6 ps
hold slack, ``func``, SS and FF         +13.1 ps, +9.2 ps  +13.1 ps, +9.2 ps
setup slack, ``func``, TT and FF        +133.5, +195.4 ps  +133.4, +195.2 ps
worst slew at SS, limit 320 ps          350 ps             251 ps
static drop, VDD and VSS                not read           5.07%, 3.67%
======================================= ================== ==================

The two stale rows were taken out of the pending list while the run went
on, after both checks had ended. The
register files of the ordering unit draw 8.1 mW each in the drop
analysis, 16.2 mW of the top's 63.1 mW, on 2 x 281 um2.
They stand against the notch's west edge, so that no strap feeds them
from the east, and each is crossed by one M5 strap of each rail. The
drop is local. ``make ir-probe`` solves the routed top with the run's
instance powers and bump points, and in its voltage file for the grid as
built no 40 um tile outside x 200 to 280 um, y 200 to 320 um drops more
than 6.3 mV (0.9%). It takes the power report's 6.1 mW for each file,
and its figures read 12 to 17% lower than sign-off's on the same layout,
so they are estimates for the next floorplan. They are
given in the following table.

============================================= ========== ==========
Grid variant (``make ir-probe``)              VDD        VSS
============================================= ========== ==========
as built                                      4.22%      3.24%
M5 straps at 1.08 um over the files           3.18%      2.28%
and M8, M9 straps at 10.8 um                  2.67%      1.40%
files moved between a VDD and a VSS bump      2.02%      2.06%
files moved, and M8, M9 straps at 10.8 um     1.40%      1.58%
files 15 um west, between two bump columns     1.66%      1.66%
and M8, M9 straps at 10.8 um                  1.30%      1.08%
============================================= ========== ==========

A local mesh of M6 and M7 over the files, tried once by hand in the same
way, did not lower the drop (3.19% and 4.35%). The static drop therefore
stays open in the pending list. Layout run AF tried the last variant in
the flow and stopped at the gate before detailed routing (layout record,
section 3.13).

4. Runs S22 to S28, the survivors of the mutant check
=====================================================

Run S22 judged the top's mutants on commit a4ad256, in 1,136 s on two
cores. The check passed its bars, with 29 of 30 caught in the whole draw
and 17 of 20 in the control draw, and left four survivors:

::

    note: survivor 11 (all): rtl/port_stage.sv:78: ports[3].u_port_stage.reset
    stuck at 0 in 'accept || reset', in the logic of
    ports[3].u_port_stage.u_clock_gate.enable
    note: survivor 99 (control): rtl/response_merge.sv:131:
    ports[2].u_response_merge.tail[9] inverted in
    'tail[(j - d + DEPTH) % DEPTH] && beyond[d]', in the logic of
    ports[2].u_response_merge.write_enable
    note: survivor 101 (control): rtl/bank.sv:89:
    group_resets[0].u_reset_copy.rst_n_out stuck at 1 in 'stage_valid <= 1'b0;',
    in the logic of u_group0.banks[6].u_bank.stage_valid
    note: survivor 107 (control): rtl/ordering_unit.sv:429: u_order.claim[5]
    stuck at 1 in 'claim[p] || reset', in the logic of
    u_order.responses[5].u_gate.enable

4.1 Mutant 99, five responses in one cycle
------------------------------------------

Mutant 99 inverts the tail term that writes buffer entry 3 of port 2 when
five responses arrive in one cycle with the tail on entry 9. Entry 3 then
misses the fifth arrival, and under five arrivals with the tail on entries
4 to 8 it takes a copy of another. A count of arrivals in a scratch build
found no cycle with more than four responses at any port in any run, and
four only a few times in the workload and ring reset runs.

The backpressure run now ends with bursts in which all five sources answer
one port in the same cycle (commit bf02e4e). Atomics on other words of the
port's bank in each group, sent by the port and by two helper ports, hold
back the targets of the early groups by a write-back cycle each, and the
record of a stored append releases it into the same cycle. Each port gets
ten bursts of nine responses, so the meeting falls at every offset of its
ten-entry buffer, and every second burst holds ``rsp_ready`` low. The same
scratch count gave ten meetings at every port, one of them with the tail
on entry 9. Repeated by hand on the mutated build of run S24, with the
plusargs of its command for mutant 99 but without its time limit, the
backpressure run fails in the bursts of port 2 and then waits out its
drain limits until the watchdog ends it:

::

    BENCH FAIL cycle 3211: port 2: response with tag 0xd3 that no outstanding
    request has, data 0x00000000b6f0bb0f
    BENCH FAIL cycle 23203: 1 requests unanswered after 20000 cycles

The bench cannot see the meeting itself, so a later change of the
pipeline could move the responses apart without a failure. The scratch
count is the only check that the bursts still meet.

4.2 Mutants 11, 101 and 107, no output changes
----------------------------------------------

The other three change internal state only, and the reason that no port
shows it is given in the following table.

======= ============================================ ==============================================
Mutant  Change                                       Why no port shows it
======= ============================================ ==============================================
11      port 3's held request is not clocked in      the held fields are read only with the held
        reset unless a request is taken              valid, which the reset clears, and a request
                                                     taken after the reset loads them again; the
                                                     stages behind take the fields in reset too,
                                                     but clear their valids there
101     bank 6 of ``u_group0`` takes the grant into  the group sees at least two reset edges,
        its stage valid in reset as well             since the synchronizer holds its output low
                                                     for two edges after any pulse, and the queues
                                                     are empty from the first, so the stage valid
                                                     falls at the second; in reset the memory is
                                                     disabled and the response valid is held low,
                                                     and the stage fields and result are loaded
                                                     again at the next grant before they are read
107     the ordering unit's response register of     the register is also loaded in the cycle of
        port 5 is loaded in every cycle              each claim, when its valid is set, and the
                                                     corridor stage takes the data only with that
                                                     valid
======= ============================================ ==============================================

The three were also applied by hand to every instance of a scratch copy of
the RTL, which ran beside the real design on the bench's own inputs in
all twelve runs, with every output of the top compared every 50 ps. No
output differed in any run, while the mutated state did differ inside, as
the following table gives.

======= ============================================ ====================
Mutant  State watched                                Cycles that differed
======= ============================================ ====================
11      port 3's held operand, tag and address       378 (core reset run)
101     stage valid of bank 6 in ``u_group0``        2 (core reset run)
107     the ordering unit's response data            17,963 (seven runs)
99      port 2's buffer entries                      2,136 (backpressure)
======= ============================================ ====================

Mutant 99, applied the same way, gave 1,764 compares with a different
output in the backpressure run, which shows that the comparison sees a
change. The comparison is a simulation and no proof, and the sign-off
command's own proof does not decide the three within its minute, so they
stay survivors.

4.3 Results
-----------

Run S23 passed the bench check on commit bf02e4e, with 8.6 s of simulation
for all twelve runs. Run S24 judged the mutants on the same commit in
1,294 s, with the draw unchanged, since the RTL did not change. Run S25
passed the coverage check, with 553 of 553 lines and 207 of 208 branches
(the else of ``ring_decoder.sv:68`` is not reached). The results before
and after the new bursts are given in the following table.

=============================== ================ ================
Figure                          Run S22          Runs S23 to S25
=============================== ================ ================
whole draw caught               29 of 30         29 of 30
control draw caught             17 of 20         18 of 20
survivors                       11, 99, 101, 107 11, 101, 107
bench simulation, twelve runs   not run          8.6 s
coverage, lines and branches    not run          100%, 99.5%
=============================== ================ ================

Mutant 99 is counted as hung in run S24, because after the lost response
the backpressure run waits out every drain limit and meets the check's
time limit before it ends, and a hung run counts as caught. Mutant 12 (a
credit of ``u_group3``'s queue of port 1 not reset) moved from caught to
hung in the group 3 burst run, which did not change.

Commit 99cb640 ends each burst's drain after 400 cycles, since a burst
drains within a few tens. Runs S26 to S28 repeated the three checks on
it. The bench passed with 8.6 s of simulation and coverage with the same
figures as run S25. The mutant check (1,230 s) caught 29 of 30 and 18 of
20 again, with the same three survivors, and mutant 99 now fails the
backpressure run in about a second (``mutants/runs/99.log``):

::

    BENCH FAIL cycle 3211: port 2: response with tag 0xd3 that no outstanding
    request has, data 0x00000000b6f0bb0f
    BENCH FAIL cycle 3603: 1 requests unanswered after 400 cycles
    ...
    BENCH FAIL: stopped after 20 failures

5. Runs S32 to S34, the register files moved
============================================

Layout run AM moves the ordering unit's register files 15.3 um west of
the notch, between a VDD and a VSS bump column, with M5 straps at 1.08 um
over them and the M8 and M9 straps at 10.8 um (layout record, section
3.14). Run S32 is ``ir`` alone on it (commit d06dec0, ``-j 4``, 2,107 s),
which met both rails and failed only on the pending row that listed the
former miss:

::

    FAIL  ir           2 of 3 items passed, 2107 s
        fail pending/drop/*: nothing fails under the pending row
        data_share:ir:drop/*: remove the row
        note: static, with ideal supplies: VDD at the 195 points of
        power.sources; VSS at the 165 points of power.sources

The analysis logs read 15.3 mV (2.19%) on VDD and 15.3 mV (2.18%) on VSS
at their worst, against the 2.2% share, from 202 mW in all. The worst
point is now in ``u_group2`` (442.7, 170.7 um), not at the files (S21:
35.5 mV there). The margin is 0.01 to 0.02 points of the share.

Run S33 (``slack`` and ``electrical``, ``-j 4``) was stopped after 40
minutes without a verdict, to give its cores to run S34, the whole run
with ``--record`` on the same layout.

Run S34 is the whole run with ``--record`` and twelve checks at a time on
layout run AM, started at commit 3d9346a, whose pending list no longer
holds the static drop and holds the flat setup miss. In its first 6,164
seconds these checks ended:

::

    PASS  lock          2 of 2      PASS  grid          7 of 7
    PASS  size          2 of 2      PASS  lvs           7 of 7
    PASS  design       14 of 14     PASS  power         4 of 4
    PASS  structure     7 of 7      PASS  drc           3 of 3
    PASS  bench        16 of 16     FAIL  electrical    7 of 13
    PASS  coverage      3 of 3      PASS  parasitics    3 of 3
    PASS  equiv         6 of 6      PASS  slack        42 of 42
    PASS  rtl           6 of 6      PASS  corners      11 of 11
    PASS  crossings     5 of 5      PASS  ir            2 of 2
    PASS  gatesim      24 of 24
    PASS  mutants       2 of 2

    FAIL  electrical   7 of 13 items passed, 5560 s
        fail slew/func/SS: 20 pins over; worst
        u_corridor.ports[0].group_data[11]$_DFF_P_/D 0.3748 ns (at most
        0.32), rebuffer8716/A 0.3721 ns (at most 0.32)
        fail slew/func/TT: 8 pins over; ...
        fail slew/func/FF: 6 pins over; ...
        fail slew/shift/SS, TT, FF: 20, 8 and 6 pins over, the same worst

By 10,431 s ``placement``, ``exceptions``, ``constrained``, ``clocks``,
``sdc`` and ``macros`` had passed as well, after the two timing audits
at SS, which took about 37 and 40 minutes on one core each. ``routing``
was then still at work on its tiles, and ``levels`` waited for it; the
records of this section were committed with the run still going, so run
S34 gives no verdict and wrote no figures to the record file.

Its timing reports read +7.9 ps of setup and +23.1 ps of hold at SS and
+9.8 ps of hold at FF in ``func``. The mutant check passed and named
the same three survivors as run S28 (11, 101 and 107).
The slews are the band's buffered requests into the corridor (layout
record, section 3.16), where the flow's own extraction read 4 pins over
the limit; they are listed in the pending list.

6. Runs M1 and M2, mutant 107 proved and the last branch
========================================================

Runs M1 and M2 were made beside the S runs, each with its own output
folder, and are listed apart in the run list. Run M1 is ``coverage`` on
commit a5aeb03, which found the branch that the bench missed. Run M2 is
``bench``, ``coverage`` and ``mutants`` on commit c85e36c, with the case
of section 6.1.

6.1 The ring decoder's last branch
----------------------------------

The branch that no run reached is the else of ``ring_decoder.sv:68``:

::

    rtl/ring_decoder.sv:68  ring_decoder  else  end else if (position != 4'hf) begin

The byte position holds at 15 while valid bytes keep coming, so the branch
needs a run of more than 15 bytes. A packet for this node has 11 bytes,
and the foreign packets of the register ring run went up to 14. That run
now sends foreign packets of 16, 17 and 40 bytes (commit c85e36c). Bytes 16
and 32 of each hold the node's address, and the byte after each a read
command for CONTROL. With the position held at 15 the node passes them
unchanged, as the Interface Reference (section 6.1) requires of
packets for other nodes. The run was also built on a scratch copy of
``ring_decoder.sv`` whose position wraps from 15 to 0. The node then takes
byte 16 for the start of its own packet and answers in bytes 22 to 26, and
the run fails:

::

    BENCH FAIL cycle 1187: ring byte 22 of a foreign packet forwarded as 0x03, expected 0x35
    BENCH FAIL cycle 1191: ring byte 23 of a foreign packet forwarded as 0x00, expected 0x4d
    ...
    BENCH FAIL cycle 1205: ring byte 26 of a foreign packet forwarded as 0x01, expected 0x8c
    BENCH FAIL: 7 failures

6.2 Proofs of the survivors
---------------------------

Mutants 107 and 101 are written as patches of the RTL
(``tests/cases/mutants``) that change the one instance that the draw
names, and the equivalence tool proves the patched RTL equal to the RTL at
the top's ports
(``make equiv-mutants``, ``tools/equiv_mutant.sh``). The proof starts
after ``rst_n`` and ``rr_rst_n`` have been held low for 8 clocks, as after
the power-up reset that the Interface Reference (section 8.3) assumes, and
it then covers every input sequence, later resets and ``scan_en``
included.
Registers without a reset power up alike in both designs.

Modules that a mutant cannot reach are black boxes, compared at their
pins. Where a difference reaches a module that reads it only with its
valid, that module stands behind a model which masks the data by the valid
before the box. The masks are proved or stated as the following table
gives.

=================== ============================================ ======================================
Model               Masks                                        Ground
=================== ============================================ ======================================
``masked_merge``    each arrival's data, by its valid            lemma ``merge_mask``
``masked_corridor`` each port's ordered response data, by its    lemma ``corridor_mask``
                    valid
``idle_ram``        write enable, address and write data of the  the macro's model, taken on trust
                    bank memory while ``ce_in`` is low
``masked_queue``    each request or append queue's push data, by lemmas ``queue_mask``, ``head_mask``
                    push, and its head, by its valid             and ``candidate_mask``
=================== ============================================ ======================================

The proofs and the mutants that must fail are given in the following
table. Mutant 20 inverts the first stage of the reset synchronizer, and
the inverted form of 101 is mutant 106's change moved to bank 6 of
``u_group0``. Both are caught by the bench. The rows from lemma
``crossbar_mask`` on belong to sections 6.5 and 6.6.

====================== ================== ============== ======= ================ =======
Proof                  Top                Mode           Flops   Result           Time
====================== ================== ============== ======= ================ =======
lemma merge_mask       response_merge     register pairs 835     equivalent       0 s
lemma corridor_mask    corridor_view      after 1 reset  1,200   equivalent       14 s
lemma group0_apart     data_share         register pairs 42,630  equivalent       5 s
mutant 107             data_share         after 8 resets 1,902   equivalent       424 s
mutant 101             data_share         after 8 resets 5,670   no answer        1,641 s
mutant 20              data_share         after 8 resets 1,902   not equivalent   2 s
mutant 101, inverted   data_share         after 8 resets 5,670   not equivalent   3 s
lemma crossbar_mask    response_crossbar  register pairs 584     equivalent       2 s
lemma group0_parts     data_share         register pairs 42,630  equivalent       21 s
lemma stage_mask       stage_view         after 1 reset  3,568   equivalent       280 s
lemma queue_mask       queue_view         after 1 reset  436     equivalent       8 s
lemma head_mask        request_crossbar   register pairs 64      equivalent       3 s
lemma candidate_mask   ordering_unit      register pairs 2,896   equivalent       3 s
lemma group_mask       bank_group         register pairs 648     equivalent       3 s
lemma order_mask       ordering_unit      register pairs 1,880   equivalent       3 s
lemma group0_heads     bank_group_apart   register pairs 88      equivalent       2 s
mutant 101             bank_view          after 8 resets 343     equivalent       122 s
mutant 11              port_view          after 8 resets 184     equivalent       703 s
mutant 101, inverted   bank_view          after 8 resets 343     not equivalent   1 s
mutant 11, inverted    port_view          after 8 resets 184     not equivalent   1 s
mutant 107, 2,400 s    data_share         after 8 resets 1,902   no answer        2,236 s
mutant 107, 3,600 s    data_share         after 8 resets 1,902   equivalent       2,157 s
====================== ================== ============== ======= ================ =======

Mutant 107 is proved with the groups, the ring node, the port stages, the
staging registers, the append queues and the ring RAMs as boxes, and the
merges and the corridor stage behind their masks. Only ``clk`` is named,
since no register outside the boxes takes ``rr_clk``. The difference then
lies in the ordering unit's response register of port 5, which is read
only in the cycle after a claim, when both designs have just loaded it.
The proof and its fault control end with these lines (Tools, section 8,
gives the jobs on the way that did not end):

::

    make equiv-mutant-107
    PASS equiv mutant 107: equivalent to the RTL at the ports of data_share (424 s)

    make equiv-mutant-fault
    PASS fault mutant_20: the mutant proof check fails as it must
        FAIL equiv mutant 20: not equivalent, exit 1 after 2 s

Mutant 101 was tried on a copy of the RTL in which ``u_group0`` is an
instance of its own module, a copy of ``bank_group``, so that the other
three groups can be boxes (``group0_apart.patch``). The lemma
``group0_apart`` proves this copy equal to the RTL register by register.
In group 0 the queues, crossbars and banks are kept, since the proof rests
on the queues being empty from the first reset edge on, and the bank
memories stand behind ``idle_ram``. A first job with the queues boxed
failed, because their outputs were then free during reset:

::

    Found difference for PO: u_group0.ports[6].u_queue.pop (index 0)

With the queues kept, the job (``make equiv-mutant-101
EQUIV_WALL_S=1800``) ended without an answer, and its control failed at
once, on the memory's write enable:

::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a
    relation used up its share at 1640 s; no-proof no relation between the
    registers was found
    FAIL equiv mutant 101: no answer, exit 2 after 1641 s

    Found difference for PO: u_group0.banks[6].u_bank.u_ram.macros[0].u_macro.u_pins.we_in (index 0)
    FAIL equiv mutant 101_inverted: not equivalent, exit 1 after 3 s

The difference of mutant 101 passes from the stage valid through
``stage_forward`` and the result register into the response data, and it
is hidden only by the response valid. The relation that the proof needs
therefore spans several registers of each bank, and with eight banks open
it was not found within the budget of 1,800 s. Mutant 101 stays a
survivor, argued equal by the simulation of section 4.2.
Section 6.6 gives the later jobs on mutant 101.

6.3 Mutant 11, not proved
-------------------------

Mutant 11 was not given to the equivalence tool. In reset the staging
registers of the three near groups and of the corridor stage load port 3's
held fields, and the queues of all four groups and the ordering unit's
append queues load their inputs while idle. The stale fields therefore
reach the queues of every group and of the ordering unit, and a proof
would keep nearly the whole top open, well beyond the 5,670 flops of the
largest job that ended. Lemmas that a group and the corridor stage ignore
a request's data while its valid is low would let them be boxes, but these
were not written. Mutant 11 stays a survivor, argued equal at the ports by
the simulation of section 4.2.
Section 6.5 gives these lemmas and the proof that followed.

6.4 Results
-----------

Run M2 passed all three checks on commit c85e36c. The mutant check took
1,844 s on one core and drew the same mutants, since the RTL did not
change. The sign-off command's own proof still leaves 101 and 107
undecided, so they stay survivors in its report, and the proofs of
section 6.2 stand beside it. The figures before and after are given in the
following table.

============================== ================ ================
Figure                         Runs S26 to S28  Runs M1 and M2
============================== ================ ================
lines covered                  553 of 553       553 of 553
branches covered               207 of 208       208 of 208
whole draw caught              29 of 30         29 of 30
control draw caught            18 of 20         18 of 20
survivors                      11, 101, 107     11, 101, 107
survivors proved equivalent    none             107
============================== ================ ================

Mutant 107 is proved from a reset of 8 clocks with both resets low, with
the bank memories' model not involved. Mutants 101 and 11 are not proved,
and the masks of the memory model, which only the job of mutant 101 uses,
are taken on trust.


6.5 Mutant 11, proved with scan_en low
--------------------------------------

Mutant 11 leaves port 3's held fields unloaded in reset, so after a reset
they differ from the RTL's until the port accepts its next request. They
leave the port stage only in the two request formats. Every staging
register and the corridor stage load these in reset as well as with their
own launch bit, and the stale fields then pass into the groups' queues and
the ordering unit's append queues, each time with its valid low. The proof
is made in two parts.

The first part shows that the top does not change when every staging
register masks its load data by its load bit. The lemmas are those of the
table in section 6.2:

- ``stage_mask`` proves it for the staging register in the four sizes that
  the top builds, as the next stage reads it, masked by forward
  (``stage_view``).
- The next stage is another staging register, a bank group or the ordering
  unit. A request or append queue keeps no valid entry from a push of idle
  data (``queue_mask``, ``queue_view``), and the request crossbar and the
  unit's arrival checks read a queue head only with its valid
  (``head_mask``, ``candidate_mask``).
- With the queues so modelled (``masked_queue``), a group and the unit take
  request data only with its valid (``group_mask``, ``order_mask``).

The second part is the proof of the mutant itself on ``port_view``. The
view holds one port stage with the top's parameters and shows the group
request masked by the launch to any group and the append request masked by
the launch to the ordering unit, which is how the staging registers read
them once they mask by load. The difference then lies in held fields that
are read only with ``held_valid``, and every accept loads them. The two
parts are joined by argument, not by the tool. In the top, port 3's
formats go only to the staging registers of the four targets and to the
corridor stage, whose load bits are the bits of port 3's launch.

Every job of mutant 11 holds ``scan_en`` at 0. With ``scan_en`` high the
RTL clocks every gated register, so a held staging or queue entry takes
whatever lies on its input, and ``stage_mask`` failed on this at its first
job (Tools, section 9). Mutant 11 is therefore proved equal to the RTL at
the ports in functional operation only. Its behaviour with ``scan_en`` high
in the RTL is not covered.

A first job at the top, with all port stages and the corridor stage open
and the staging registers, groups and ordering unit behind masked models,
held 2,694 flops and found no relation in 1,484 s. The view holds 184
flops and was proved in 703 s. Its control, the inverted form, keeps
port 3's held fields from loading at an accept, and fails at once:

::

    make equiv-mutant-11
    PASS equiv mutant 11: equivalent to the RTL at the ports of port_view with scan_en=0 held (703 s)

    make equiv-mutant-fault
    PASS fault mutant_11_inverted: the mutant proof check fails as it must
        FAIL equiv mutant 11_inverted: not equivalent, exit 1 after 1 s

6.6 Mutant 101, proved on bank 6 and its queues
-----------------------------------------------

Mutant 101 lets bank 6 of ``u_group0`` take its grant into the stage valid
in reset. A grant can reach the bank in reset only at the first edge of a
group reset, since the queues are empty after that edge. The reset copy
then holds the group in reset for at least one more edge, at which the
stage valid falls again. In between, the stage valid drives ``busy``, the
forward flag and the result register, and these reach the response data
alone, which the response crossbar takes only with its valid
(``crossbar_mask``).

The job at the top was first cut down. ``group0_parts`` builds bank 6 and
the queue entries of group 0 as modules of their own and is proved
register by register, so that the other seven banks and the queue data can
be boxes. This job held 426 flops and still ended without a relation, after
2,065 s of a 3,600 s budget.

The proof was then made on ``bank_view``, which holds bank 6, the core reset
synchronizer, group 0's reset copy and the eight queues of group 0 with
push and pop free and their entries boxed. Push data reaches only the
entries and is tied off. The view shows the bank's grant
and ``busy`` only while a queue holds a head, and its response data only
with its valid. ``group0_heads`` proves register by register that group 0
drives bank 6 so, since a grant needs a head and the arbiter reads ``busy``
only beside a request. On this view mutant 101 is proved equal in 122 s,
with 343 flops, and its inverted form fails at once:

::

    make equiv-mutant-101
    PASS equiv mutant 101: equivalent to the RTL at the ports of bank_view (122 s)

    make equiv-mutant-fault
    PASS fault mutant_101_inverted: the mutant proof check fails as it must
        FAIL equiv mutant 101_inverted: not equivalent, exit 1 after 1 s

The proof on the view and the lemmas together give the claim at the top's
ports. The composition is argued here and not checked by the tool. The
view holds the registers that the change reaches and all that decides when
the bank sees a grant in reset. The queue registers in it do not depend on
the bank, and the rest of the top reads the bank only through the view's
outputs. The memory's model ``idle_ram`` stays taken on trust.

A first view masked the grant and ``busy`` by a register of its own that
marks a reset cycle after a reset edge. It was proved in 179 s, but the
lemma that the group may be masked so (``group0_idle``) was not. Where the
mask reached the arbiters, the tool found no partner for the added register
and stopped in the first frame, and with the queue data open it found no
relation in 996 s (Tools, section 9).

6.7 Results
-----------

No sign-off run was made for this work, and the RTL and the draw did not
change. ``make equiv-mutants`` now takes the lemmas, mutants 107, 101 and
11 and the three controls. Its targets were run one by one on the files
of commit 107cc14, each proof on one core. All passed at the default budget of
2,400 s but mutant 107, whose search found no relation in that time, where
section 6.2 gives 424 s for it and the script's default is four threads.
With ``EQUIV_WALL_S=3600`` it was proved on one core in 2,157 s:

::

    make equiv-mutant-107 EQUIV_THREADS=1 EQUIV_WALL_S=3600
    PASS equiv mutant 107: equivalent to the RTL at the ports of data_share (2157 s)

A run of ``make equiv-mutants`` on one core therefore needs the longer
budget. The figures before and after are given in the following table.

============================== ================ ==================
Figure                         Runs M1 and M2   Sections 6.5, 6.6
============================== ================ ==================
survivors of the mutant check  11, 101, 107     not run again
survivors proved equivalent    107              107, 101, and 11
                                                with ``scan_en`` low
lemmas proved                  3                12
models taken on trust          ``idle_ram``     ``idle_ram``
controls that must fail        2                3
============================== ================ ==================

The sign-off command's mutant check was not run again. Its own proof does
not decide the three survivors, so its report will still list them. The
proof of mutant 11 says nothing of ``scan_en`` high, and those of mutants
101 and 11 join the tool's results by the arguments given above.

7. Run S36, slews and decap on layout run AU
============================================

Run S36 is the whole run with ``--record`` and fourteen checks at a time
on layout run AU (commit 3515e99, layout record, section 3.17), whose
pending list no longer held the slews. The flow's finishing step had read
the routed wires back from its own SPEF and found no pin over the limit.
In 6,300 seconds these checks ended:

::

    PASS  lock          2 of 2      PASS  drc           3 of 3     2021 s
    PASS  size          2 of 2      PASS  crossings     5 of 5
    PASS  design       14 of 14     PASS  grid          7 of 7
    PASS  structure     7 of 7      FAIL  electrical   11 of 13    2818 s
    PASS  bench        16 of 16     PASS  parasitics    3 of 3
    PASS  coverage      3 of 3      PASS  slack        42 of 42    2822 s
    PASS  equiv         6 of 6      PASS  corners      11 of 11
    PASS  rtl           6 of 6      PASS  placement     4 of 4
    PASS  gatesim      24 of 24     PASS  lvs           7 of 7     4486 s
    PASS  mutants       2 of 2      PASS  power         4 of 4
                                    PASS  macros
                                    PASS  ir            2 of 2     5285 s

    FAIL  electrical   11 of 13 items passed, 2818 s
        fail slew/func/SS: 5 pins over; worst rebuffer8557/A 0.3342 ns
        (at most 0.32), load_slew83790/A 0.3299 ns (at most 0.32)
        fail slew/shift/SS: 5 pins over; the same

The drop was 2.19% on VDD and 2.18% on VSS, against the 2.4% share. Two
causes lay behind the five pins. Three of them sit on one net of the scan
enable (``net2890``, driven by a hold buffer), which the finishing step
had read with the enable held at 0 by ``func.sdc``: free, the flow read
340 ps there and sign-off 326 to 330 ps. The others are long nets that
the flow's own extraction reads about a quarter faster than sign-off's,
written to SPEF and read back or not (``rebuffer8557/A``: 267 against
334 ps). The two extractions agree on such a net's total resistance and
capacitance within 1% and 2%, and differ in its network.

The run was stopped at 6,300 s, when layout run AY was ready, with
``routing``, ``levels``, ``clocks``, ``sdc``, ``constrained`` and
``exceptions`` not ended. The timing audits ran one at a time on one
core, about 40 minutes each, and ``routing`` had finished one strip of
its tiles (33 markers at that tile size, all of them judged against the
second tile size only at the end).


8. Run S37, the whole run on layout run AY
==========================================

Run S37 is the whole run with ``--record`` and fourteen checks at a time
on layout run AY (commit 23f97b8, layout record, section 3.18), with the
group's run S35 on the same group GDS. It passed every check that applies
in 7,162 seconds:

::

    PASS  lvs          7 of 7 items passed, 684 s
    PASS  drc          3 of 3 items passed, 1464 s
    PASS  electrical   13 of 13 items passed, 2884 s
    PASS  slack        42 of 42 items passed, 2889 s
    PASS  sdc          20 of 20 items passed, 5925 s
    PASS  ir           2 of 2 items passed, 6149 s
    PASS  routing      6 of 6 items passed, 7155 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: ... synth_cells=57068 ... power_mw=201.55 period_ns=0.9
             setup_slack_ns=0.009109 hold_slack_ns=0.00959
             timed_endpoints=93080 exceptions=14 excepted_endpoints=5424
    SIGNOFF PASS data_share: 29 passed; not applicable: frozen, antenna,
             rebuilt, faults, record

The figures of the run are given in the following table, beside those of
run S34 on run AM where it had them.

============================== ============== ==============
Figure                         S34, run AM    S37, run AY
============================== ============== ==============
setup, SS, ``func``            +7.9 ps        +9.1 ps
hold, SS / FF, ``func``        +23.1 / +9.8   +20.4 / +9.6 ps
pins over the slew limit, SS   20             0
static drop, VDD / VSS         2.19 / 2.18%   2.19 / 2.18% (share 2.4%)
decap cells                    0              124,113
fill cells                     2.6 million    1.25 million
``drc``                        passed         1,464 s
``routing``                    not ended      7,155 s
whole run                      no verdict     7,162 s
============================== ============== ==============

The timing audits behind ``exceptions``, ``clocks``, ``constrained`` and
``sdc`` ran one at a time on one core, about 40 minutes each, and
``routing`` ran its tiles after them, in about 35 minutes. ``drc`` ran its
deck on 419 of the die's 2,091 windows, which is its default draw.

9. Run S40, the whole run on layout run BA
==========================================

Run S40 is the top's whole run in ``make signoff``, in a fresh clone of
commit a08a910 with an empty build folder, after the group's run S39 on
the same group stream. The clone rebuilt both levels from the RTL, and
its routed DEFs and streams equal those of layout run BA byte for byte.
The run passed every check that applies in 6,803 seconds:

::

    PASS  rebuilt      6 of 6 items passed, 4 s
    PASS  drc          3 of 3 items passed, 1443 s
    PASS  lvs          7 of 7 items passed, 1498 s
    PASS  electrical   13 of 13 items passed, 2889 s
    PASS  slack        42 of 42 items passed, 2894 s
    PASS  sdc          21 of 21 items passed, 5964 s
    PASS  ir           2 of 2 items passed, 6179 s
    PASS  routing      6 of 6 items passed, 6803 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... synth_cells=57068 ... power_mw=201.56 period_ns=0.9
             setup_slack_ns=0.00844 hold_slack_ns=0.009512
             timed_endpoints=93080 exceptions=14 excepted_endpoints=5424
    SIGNOFF PASS data_share: 31 passed; not applicable: frozen, antenna,
             faults

The figures of the run are given in the following table, beside those of
run S37 on run AY.

============================== ============== ==============
Figure                         S37, run AY    S40, run BA
============================== ============== ==============
setup, SS, ``func``            +9.1 ps        +8.4 ps
hold, SS / FF, ``func``        +20.4 / +9.6   +20.4 / +9.5 ps
worst slew, SS                 under 320 ps   286.9 ps
static drop, VDD / VSS         2.19 / 2.18%   2.19 / 2.19%
power                          201.55 mW      201.56 mW
``routing``                    7,155 s        6,803 s
whole run                      7,162 s        6,803 s
============================== ============== ==============

The worst setup path is the one that flat timing reads worst as well,
``disp_wave_id[2]`` into the sequence file's write data. The ``record``
check held the figures within its bounds of those recorded by S37, so the
run was not made with ``--record``. ``rebuilt`` held the committed LEF,
Liberty and SDC of the top equal to those that the clone built.

10. Run S43, the whole run on layout run BK
===========================================

Run S43 is the top's whole run with ``--record`` on layout run BK, the
top built with the fitted wire table, the stage margins and two rounds
of repair on global routes (commit d346dd3), on the group of layout run
BH (S42), at commit 8fe07fd with both levels' views committed, with
``-j 12``. It passed all 30 checks that apply in about 2 hours 17
minutes:

::

    PASS  rebuilt      6 of 6 items passed, 4 s
    PASS  mutants      2 of 2 items passed, 485 s
    PASS  electrical   13 of 13 items passed, 2913 s
    PASS  slack        42 of 42 items passed, 2918 s
    PASS  ir           2 of 2 items passed, 4935 s
    PASS  sdc          21 of 21 items passed, 6905 s
    PASS  routing      6 of 6 items passed, 8221 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=56225 ... wire_length_um=2.6032e+06
             power_mw=204.57 period_ns=0.9 setup_slack_ns=0.022407
             hold_slack_ns=0.005151 timed_endpoints=93080 exceptions=14
             excepted_endpoints=5424 ...
    SIGNOFF PASS data_share: 30 passed; not applicable: frozen, antenna,
             faults, record

The figures of the run are given in the following table, beside those of
run S40 on run BA.

============================== ============== ==============
Figure                         S40, run BA    S43, run BK
============================== ============== ==============
setup, SS, ``func``            +8.4 ps        +22.4 ps
hold, SS / FF, ``func``        +20.4 / +9.5   +30.4 / +5.2 ps
worst slew, SS                 286.9 ps       288.0 ps
static drop                    2.19%          2.20% (15.4 mV)
power                          201.56 mW      204.57 mW
mutants, all / control         29 of 30,      29 of 30,
                               18 of 20       18 of 20
``routing``                    6,803 s        8,221 s
============================== ============== ==============

The worst setup path runs from the pending-count register file's read
into the sequence register file of the ordering unit (+22.4 ps), and the
next from ``req_data`` ports into port 4's held requests (+24.0 ps). The
three mutant survivors are those of run M2 (11, 101 and 107). The layout
is the first of the top that sign-off judged with the group of run BH,
whose ``levels`` item reads S42.

11. Run S45, the release run
============================

Run S45 is the top's run with ``--release`` at commit f603cdb, the commit
at which the group's release run S44 passed, made in a second checkout of
that commit with a copy of the build folder, with ``-j 12``. It passed all
31 checks that apply in about 2.5 hours, among them ``record``, which
compares its figures with those that S43 wrote:

::

    PASS  rebuilt      6 of 6 items passed, 8 s
    PASS  slack        42 of 42 items passed, 3632 s
    PASS  ir           2 of 2 items passed, 8232 s
    PASS  routing      6 of 6 items passed, 9203 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=204.57 period_ns=0.9 setup_slack_ns=0.022407
             hold_slack_ns=0.005151 timed_endpoints=93080 ...
    SIGNOFF PASS data_share: 31 passed; not applicable: frozen, antenna,
             faults

Its figures equal those of S43. With S44, it makes commit f603cdb release
1.0.
