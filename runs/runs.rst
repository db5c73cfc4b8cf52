.. ===========================================================================
.. runs.rst
.. Table of layout and sign-off runs
.. ===========================================================================

=============================
Global Data Share: Run Table
=============================

1. Layout Runs
==============

The layout runs are listed in the following table. Slack is at the SS
corner in ps, setup after extraction where the stage is ``route`` and by
the flow's estimate before it. Overflow is the global router's count of
gcell edges over capacity with no free track. Area is the utilization of
the core by cells and macros. The records of these runs are in the layout
record, under the run's letter.

=== ============ ======== ============ ======= ========== ====== ========= ===== ======
Run Level        Commit   Stage        WNS     TNS        Hold   Overflow  DRC   Util.
=== ============ ======== ============ ======= ========== ====== ========= ===== ======
A   bank_group   de36a2a  route        +1.3    0          n/a    0         4     66.4%
B   bank_group   7dd2f20  route        +14.9   0          n/a    0         0     65.8%
C   bank_group   7dd2f20  route        +22.1   0          +7.0   0         0     65.6%
D   data_share   7dd2f20  place        +6.5    0          -7.9   n/a       n/a   58.1%
E   data_share   7dd2f20  place        +9.8    0          -8.2   n/a       n/a   58.1%
F   data_share   7dd2f20  global route -128.4  -28,213    -8.7   0         n/a   59.5%
G   data_share   766f21e  global route -195.1  -5,764     n/a    0         n/a   n/a
H   data_share   766f21e  global route -143.8  -6,811     n/a    1 to 3    n/a   n/a
I   data_share   766f21e  global route -81.8   -1,057     +10.0  1 to 3    n/a   59.5%
J   data_share   766f21e  global route -209.3  -5,898     n/a    1 to 3    n/a   n/a
K   data_share   766f21e  global route -210.0  -5,607     n/a    1 to 3    n/a   n/a
L   data_share   766f21e  global route -144.6  -8,297     +7.9   1 to 3    n/a   n/a
M   data_share   766f21e  global route -155.5  -1,359     n/a    1 to 3    n/a   n/a
N   bank_group   e0fcd85  route        +21.3   0          +9.4   0         0     65.7%
O   bank_group   e0fcd85  route        +14.1   0          +9.4   0         0     65.4%
P   data_share   e0fcd85  global route -145.5  -1,934     +9.9   2         n/a   59.3%
Q   data_share   e0fcd85  global route -147.9  -866       +3.6   15        n/a   59.1%
R   data_share   a543a3b  global route -268.0  -19,357    +6.3   2         n/a   59.8%
S   data_share   a543a3b  global route fails   n/a        n/a    18        n/a   n/a
T   bank_group   163e0e3  route        +20.2   0          +8.6   0         0     n/a
U   data_share   163e0e3  clock tree   -86.4   n/a        +10.0  n/a       n/a   n/a
=== ============ ======== ============ ======= ========== ====== ========= ===== ======

Runs F to M and P to R stopped at the flow's gate before detailed routing,
as their setup slack after global-route repair was under -10 ps, and run S
stopped in global routing with 18 gcell edges short of free tracks. Run R's
settings are the flow's. Run N is the group with its ports buffered and the
fitted wire table, made before the scan outputs were buffered too, and run
O the group with both. Runs P to S were made on run O's views with the flow
changes of section 3.8 of the layout record, runs R and S with the scan
ports' functional budgets of a543a3b.

2. Sign-off Runs
================

The runs of the sign-off command are listed in the following table.

=== ============ ======== ============================== ========================================
Run Level        Commit   Scope                          Verdict
=== ============ ======== ============================== ========================================
S1  data_share   713245b  lock, design, bench            PARTIAL: all three pass
S2  bank_group   713245b  lock, design, bench            PARTIAL: all three pass
S3  data_share   713245b  coverage, mutants              PARTIAL: both pass, six survivors
S4  bank_group   374e90c  whole run on run C             FAIL: electrical (port buffers), gatesim
S5  bank_group   374e90c  early, on run C placed         PARTIAL: all five pass
S6  data_share   374e90c  early, on run F placed         FAIL: sdc (scan ports had no budget in
                                                         ``func``)
S7  bank_group   e0fcd85  whole run on run N             FAIL: electrical (12 scan outputs
                                                         unbuffered), gatesim (one run from all
                                                         ones), mutants (80%)
S8  bank_group   e0fcd85  whole run on run O, recorded   FAIL: gatesim (one run from all ones),
                                                         mutants (80%); both listed as open
S9  data_share   e0fcd85  early, on run P's top placed   FAIL: sdc (a budget of zero on the scan
                                                         ports, since given a token one)
S10 bank_group   81005c0  gatesim, mutants, on run O     PASS of both with the sharper bench, which
                                                         also held the core reset too briefly
                                                         before
=== ============ ======== ============================== ========================================
