.. ===========================================================================
.. signoff_bank_group.rst
.. Sign-off runs of the bank group
.. ===========================================================================

====================================
Bank Group: Sign-off Runs
====================================

1. Run S4, the first whole run
==============================

The first whole run of the sign-off command on the bank group was made on
layout run C (commit 374e90c, routed DEF and GDS of that run). Of 28
checks that apply, 25 passed. The main figures are given in the following
table.

======================================= ==================
Figure                                  Run S4
======================================= ==================
setup slack, ``func``, SS               +18.8 ps
hold slack, ``func``, FF                +8.1 ps
hold slack, ``func``, SS                +24.8 ps
clock latency and skew, SS              181 ps, 15.5 ps
placed cells                            41,430
router violations, DRC markers          0, 0
power on the workload                   35.0 mW (25.0 mW in the SRAMs)
static drop                             0.27% (limit 0.8%)
line and branch coverage                100%, 100%
mutants caught (all, control)           90%, 75%
======================================= ==================

The failures were these:

::

    FAIL  electrical   12 of 13 items passed
        fail port_buffers: 302 ports meet logic with no buffer or pad
        between: req_data[1032], req_data[1056], req_data[1057] ...
    FAIL  gatesim      0 of 24 items passed
        fail synth/test=opcodes,seed=1: fails from seed2, seed3, ones:
        %Error: response_merge.sv:261: Assertion failed in
        data_share_tb.dut.ports[0].u_response_merge: buffer overflow
    ERROR record       0 of 1 items passed

The port buffers were missing because the flow never buffered the ports:
302 request inputs reached logic directly, and the rest had a repair
buffer by chance. The floorplan of the group now buffers every input and
output. The gate-level runs failed at time 0, before any reset, on an
assertion of the top's RTL, which the bench runs around the group: from a
random start the synchronized reset reads inactive, and the response
buffer's count holds any value. The assertions of the top now start once
a reset has been seen. No figures had been recorded yet, so ``record``
could not compare; the next whole run records them.

The check on mutants passed, with eight survivors of fifty, which still
need better bench cases. They are given in the following table.

=========================== ==================================================
Place                       Mutant
=========================== ==================================================
``bank.sv:135``             arbiter grant stuck at 1 in the clock gate enable
``request_crossbar.sv:59``  one bit of the busy row stuck at 1 in the
                            same-word compare
``bank_arbiter.sv:55``      one grant bit stuck at 0 in the round-robin mask
``bank.sv:34``              the bank's reset stuck (three mutants)
``port_queue.sv:37``        the queue's reset stuck at 1 for its head valid
``bank.sv:135``             the reset stuck at 0 in the clock gate enable
=========================== ==================================================

2. Runs S7 and S8, after the port buffers
=========================================

Run S7 was made on run N, whose ports were buffered at the floorplan and
whose wires were estimated with the fitted table. Only the 12 scan chain
outputs, which stitching joins after the ports are buffered, still met
logic directly. Each chain output now leaves through a buffer of its own
that later stitching keeps, and run S8 was made on the group rebuilt so
(run O, commit e0fcd85, 41,419 placed cells, +14.1 ps setup at the flow's
extraction). Its figures were recorded in the run figures file. They are
given in the following table.

======================================= ========== ==========
Figure                                  Run S4     Run S8
======================================= ========== ==========
setup slack, ``func``, SS               +18.8 ps   +19.3 ps
hold slack, ``func``, FF                +8.1 ps    +8.2 ps
clock latency and skew, SS              181, 15.5  187, 26.5 ps
placed cells                            41,430     41,419
port buffers missing                    302        0
power on the workload                   35.0 mW    34.9 mW
static drop                             0.27%      0.31%
mutants caught (all, control)           90%, 75%   80%, 75%
======================================= ========== ==========

Run S8 passed 25 checks and failed two, both now in the pending list:

::

    FAIL  gatesim      22 of 24 items passed
        fail synth/test=register_ring,seed=6: fails from ones: BENCH FAIL
        cycle 71: ring read of register 0x00 launched at core cycle 28:
        status 0x04, expected one of mask 0x03
    FAIL  mutants      1 of 2 items passed
        fail all: 80 % (at least 85), 24 of 30 caught

From all ones the ring side of the crossing holds a request left over from
power-up, since a ring reset must not reset the crossing. It is ended once
the core reset is seen, and the first packet after the resets meets a busy
handshake. The specification now allows BUSY for eight ``rr_clk`` cycles
after both resets, and the bench is to follow it. The mutant draw moved
with the edits to the top's assertions, and three survivors of the new
draw sit in the compare-swap and exchange halves of the ALU, where the
bench's operands are too regular.

3. Run S11, the whole run on the final group
============================================

Run S11 was made with ``--record`` on the group as the committed flow
builds it (layout run T, commit 163e0e3, scan outputs buffered), from
commit 074c6be, and passed every check that applies:

::

    SIGNOFF PASS bank_group: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

Its figures replace those of run S8 in the run figures file. They are
given in the following table.

======================================= ========== ==========
Figure                                  Run S8     Run S11
======================================= ========== ==========
setup slack, ``func``, SS               +19.3 ps   +18.5 ps
hold slack, ``func``, FF                +8.2 ps    +8.5 ps
clock latency and skew, SS              187, 26.5  190, 19.8 ps
port skew, SS (limit 45 ps)                        6.1 ps
placed cells                            41,419     41,898
wire length                             389 mm     381 mm
router violations, DRC markers          0, 0       0, 0
power on the workload                   34.9 mW    34.9 mW
static drop (limit 0.8%)                0.31%      0.27%
line and branch coverage                           100%, 100%
mutants caught (all, control)           80%, 75%   90%, 75%
======================================= ========== ==========

The worst setup path runs from ``rst_n`` to the clock gate of bank 2, and
the worst hold path from a bank's response register to the stage of the
next bank. The run was started on the RTL before the top took its reset
through register copies. The group's own RTL did not change, but the bench
runs around the top, and the bench, coverage and gate-level runs were made
again on the new top as run S12.

Eight mutants survived, the same places as in run S4. None of them was
removed from the draw.

4. Surviving mutants
====================

The conflicts run was then sharpened (commit b5a4d55), and a run of the
bench and mutant checks (S13) caught 29 of 30 mutants of the whole draw
(96.7%, one more proved equivalent) and 15 of 20 of the control draw
(75%). The round-robin mutant is caught by rounds that leave two ports
out, and the compare mutant by an add and an access to a row one bit
apart that meet in the add's write-back cycle. Each mutant was also applied
by hand to a scratch copy of the RTL, where the old bench passed it and the
new one failed it. The six that survive are given in the following table.

============================ =============================================== ===========================================
Place                        Mutant                                          Why no port shows it
============================ =============================================== ===========================================
``bank.sv:135``, ``:34``     bank clock gate enabled more often (4, 94, 95,  the memory acts only on its chip enable,
                             97)                                             which is set only in enabled cycles, and
                                                                             every register behind the gate is read only
                                                                             while it holds a value loaded then
``bank.sv:135``              reset left out of bank 2's gate enable (109)    no register behind the bank's gate has a
                                                                             reset; the valid bits are on the free clock
``port_queue.sv:37``         head valid of port 7's queue not reset (100)    the group always sees at least two reset
                                                                             edges, and a leftover head is popped in the
                                                                             second; only a four-state start shows it
============================ =============================================== ===========================================

For these, the real and the mutated groups were also run side by side on
the same random inputs for 200,000 cycles each, in a scratch test that is
not part of the project. Only mutant 100 differed, and only under a reset
of one cycle, which the top never gives. The equivalence checker cannot
decide them, since it compares the memory at its pins and an always-on
gate changes the memory's clock pin. The four-state run of the bench
catches mutant 100 as a credit count beyond its limit. These remain listed
as survivors.

5. Run S14, on the frozen RTL
=============================

Run S14 repeated the whole run with ``--record`` on the same routed group
(commit 3005173), now with the frozen RTL of the top around it and the
sharper conflicts run, and passed all 27 checks that apply. Its figures
equal those of run S11 to the recorded digits (setup +18.5 ps at SS, hold
+8.5 ps at FF, 34.9 mW, static drop 0.27%), since the group's layout is
the same: the route stage, made again, wrote a database equal byte for
byte.


6. Run S29, on a build folder started empty
===========================================

Run S29 is the whole run with ``--record`` on the group made again from an
empty build folder (layout run AG's build, commit 2dced6e), with ``-j 8``.
It passed all 27 checks that apply in 27.5 minutes, with the figures of
runs S11 and S14:

::

    PASS  slack        36 of 36 items passed, 164 s
    PASS  drc          3 of 3 items passed, 837 s
    PASS  ir           2 of 2 items passed, 919 s
    PASS  mutants      2 of 2 items passed, 947 s
    PASS  sdc          20 of 20 items passed, 1639 s
    figures: ... power_mw=34.937 period_ns=0.9 setup_slack_ns=0.018548
             hold_slack_ns=0.008546 timed_endpoints=25024 ...
    SIGNOFF PASS bank_group: 27 passed; not applicable: frozen, antenna,
             rebuilt, levels, goals, faults, record

This is the run that judged the group's GDS of this build, which the top's
``levels`` check reads (run S31 passes it but for the pending row that it
made stale).


7. Run S35, under the shares of RTL freeze
==========================================

The specification moved the group's static-drop share from 0.8% to 0.6%
at RTL freeze and gave the group a goal on its die area, between 16,500
and 17,300 um2. Run S35 is the whole run with ``--record`` on the same
layout (commit a5aeb03, no flow change reaches the group), with ``-j 4``,
and passed all 28 checks that apply in 23 minutes:

::

    PASS  slack        36 of 36 items passed, 470 s
    PASS  ir           2 of 2 items passed, 1245 s
    PASS  mutants      2 of 2 items passed, 1342 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: ... die_area_um2=16975 ... power_mw=34.937 period_ns=0.9
             setup_slack_ns=0.018548 hold_slack_ns=0.008546 ...
    SIGNOFF PASS bank_group: 28 passed; not applicable: frozen, antenna,
             rebuilt, levels, faults, record

The drop is 0.27% (1.87 mV) against the new 0.6%. The figures equal those
of run S29, so the recorded table did not change.

8. Runs S38 and S39, from fresh clones
======================================

Runs S38 and S39 are the group's whole runs in ``make signoff``, each in a
fresh clone with an empty build folder, on commits 05b5fbf and a08a910.
Both clones rebuilt the group from the RTL, and its routed DEF equals that
of S35 byte for byte. Since commit af6f544 the stream carries no dates,
and S39's stream equals the one from which the committed views were
written. Both runs passed, S39 with the ``rebuilt`` check of the committed
views as well:

::

    PASS  rebuilt      6 of 6 items passed, 5 s
    PASS  drc          3 of 3 items passed, 298 s
    PASS  ir           2 of 2 items passed, 380 s
    PASS  sdc          20 of 20 items passed, 794 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... die_area_um2=16975 ... power_mw=34.937 period_ns=0.9
             setup_slack_ns=0.018548 hold_slack_ns=0.008546
    SIGNOFF PASS bank_group: 30 passed; not applicable: frozen, antenna,
             levels, faults

S38 took 874 s and S39 794 s, with the tool's default number of checks at
a time. Their figures equal those of S35.

9. Runs S41 and S42, on the fitted wire table and the stage margins
===================================================================

Run S41 was the whole run on layout run BC, the first group built with
the fitted wire table and a margin for each stage (commit da9dcb9). It
failed ``electrical`` on ``port_buffers``: the repair on global routes, at
25 ps in hand, had rebuffered the net of ``rst_n`` itself and left the
port on four gates. It also failed ``record`` on the wire length (397,390
um against 381,360 um recorded from the layout of S35).

Commit 5d99d4b holds the net of ``rst_n`` before the group's repairs on
global routes, so that the port keeps its one buffer and the repairs work
behind it (layout run BH). Run S42 is the whole run with ``--record`` on
layout run BH, at commit 5a41f58 with the views of run BH committed, with
``-j 6``, and passed all 29 checks that apply in about 19 minutes:

::

    PASS  rebuilt      6 of 6 items passed, 8 s
    PASS  electrical   13 of 13 items passed, 269 s
    PASS  slack        36 of 36 items passed, 270 s
    PASS  ir           2 of 2 items passed, 984 s
    PASS  drc          3 of 3 items passed, 1002 s
    PASS  mutants      2 of 2 items passed, 1084 s
    PASS  sdc          20 of 20 items passed, 1193 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=33709 die_area_um2=16975 cell_area_um2=5092.5
             wire_length_um=3.9673e+05 power_mw=35.03 period_ns=0.9
             setup_slack_ns=0.028972 hold_slack_ns=0.007707 ...
    SIGNOFF PASS bank_group: 29 passed; not applicable: frozen, antenna,
             levels, faults, record

Setup is +29.0 ps at SS (+18.5 ps in S39) and hold +7.7 ps at FF (+8.5
ps), the static drop 0.26% (1.81 mV), power 35.03 mW, and the wire 396,726
um. The recorded figures of the group are now those of S42.

10. Run S44, the release run
============================

Run S44 is the group's run with ``--release`` at commit f603cdb, at which
both levels had passed their whole runs (S42, S43), with ``-j 8`` and an
output folder of its own, so that S42's folder, which the top's
``levels`` check reads, stayed as it was. It passed all 30 checks that
apply, among them ``record``, which compares its figures with those that
S42 wrote:

::

    PASS  rebuilt      6 of 6 items passed, 5 s
    PASS  mutants      2 of 2 items passed, 738 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=35.03 period_ns=0.9 setup_slack_ns=0.028972
             hold_slack_ns=0.007707 ...
    SIGNOFF PASS bank_group: 30 passed; not applicable: frozen, antenna,
             levels, faults

Its report gives ``release`` true and no check left out. The pending list
then held one row, of the project's own flat timing check (a key without
a colon), which the release bars did not count as an open item of the
sign-off command.

11. Run S46, on the mended ring node and the loaded latency bench
=================================================================

The group's bench is the top's testbench with the group inside it, so the
ring node mend (commit b75c449) and the bench's new reset sweeps and
loaded latency case reach the group's function checks, while its layout
stays that of run BH. The group was rebuilt from an empty build folder on
a new machine, and its hand-off LEF and three Liberty views equal the
committed ones byte for byte. Run S46 is the group's whole run with
``--record`` at commit a9a49a3, with ``-j 6``, beside the top's routing.
It passed all 29 checks that apply in 38.7 minutes:

::

    PASS  rebuilt      6 of 6 items passed, 9 s
    PASS  bench        15 of 15 items passed, 1058 s
    PASS  coverage     3 of 3 items passed, 1736 s
    PASS  gatesim      24 of 24 items passed, 2095 s
    PASS  mutants      2 of 2 items passed, 2302 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_latency_cycles=9 bench_atomics_per_cycle=6.39
             synth_cells=33709 die_area_um2=16975 ... power_mw=35.03
             setup_slack_ns=0.028972 hold_slack_ns=0.007707 ...
    SIGNOFF PASS bank_group: 29 passed; not applicable: frozen, antenna,
             levels, faults, record

Its layout figures equal those of S42. The bench's figure is now
``bench_latency_cycles`` (9 cycles, the worst of the loaded and the
unloaded case), which takes the place of ``bench_unloaded_latency_cycles``
(8) in the record. The mutant check caught 29 of 30 mutants of the whole
draw and 15 of 20 of the control draw. The six survivors (4, 94, 95, 97,
100 and 109) are those of section 4, at the same places.
