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
