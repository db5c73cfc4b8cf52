.. ===========================================================================
.. runs.rst
.. Table of layout and sign-off runs
.. ===========================================================================

=============================
Global Data Share: Run Table
=============================

1. Layout Runs
==============

Seventeen commits that these tables name (3005173, 344c380, 4c9358a,
5cf2b87, 64c7f20, 667a2d0, 99cb640, 9f8df04, a4ad256, a631434, a9cc902,
b5a4d55, baf01ab, bf02e4e, d39b2e9, daa12b2 and 026c8e7) were made in a
history of the repository that was not kept. Their changes stand in the
repository from commit 2b1d9bc (RTL), fb9df5c (bench and netlist checks)
and bdef72d (constraints and flow); run AF's changes were not committed.
Runs from AG and S29 on name commits of the kept history, and were made on
a build folder that started empty.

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
V   data_share   d39b2e9  global route fails   n/a        n/a    7         n/a   58.3%
W   data_share   d39b2e9* global route -193.5  -13,447    +10.4  2         n/a   56.5%
X   data_share   d39b2e9* global route fails   n/a        n/a    162       n/a   55.2%
Y   data_share   d39b2e9* global route -75.7   -55,789    +3.6   1         n/a   52.3%
Z   data_share   64c7f20  route        -36.3   -444.6     +10.1  1         364k  52.1%
AA  data_share   4c9358a  route        -8.5    -35.6      +6.7   1         36    52.1%
AB  data_share   4c9358a* global route -89.5   -677.6     +10.3  1         n/a   n/a
AC  data_share   daa12b2  route        +13.3   0          +7.8   1         0     52.1%
AD  data_share   a631434  route        +4.4    n/a        n/a    1         n/a   52.1%
AE  data_share   a9cc902  route        +13.3   0          +7.8   1         0     52.1%
AF  data_share   026c8e7* global route -85.3   -5,141.9   -133.1 1         n/a   52.0%
AG  data_share   2dced6e  route        +13.3   0          +7.8   1         0     52.1%
AH  data_share   2dced6e* global route -20.3   -2,973.1   +9.9   1         n/a   52.0%
AI  data_share   2dced6e* global route -66.6   -448.1     +10.0  1         n/a   n/a
AJ  data_share   2dced6e* global route -13.4   -20.8      +9.6   1         n/a   n/a
AK  data_share   9b5a44e  global route -6.5    -12.6      +9.6   1         233k  n/a
AL  data_share   9b5a44e* global route -11.7   -11.7      +9.5   1         n/a   n/a
AM  data_share   f1222a3  route        +12.2   0          +8.0   1         0     52.0%
AN  data_share   f1222a3* global route -10.1   -10.1      +10.0  1         n/a   n/a
AO  data_share   e43c692  route        +2.0    0          +8.6   1         0     52.1%
AP  data_share   0586eb0  route        +12.2   0          +8.0   1         0     52.0%
AQ  data_share   7ac0d20  route        +12.3   0          +7.9   1         0     52.0%
AR  data_share   807a85f* route        -2.1    -2.1       +10.1  0         0     51.6%
AS  data_share   807a85f  route        -17.1   -44.0      +1.9   0         0     51.6%
AT  data_share   4b3021a* route        +2.4    0          +9.6   0         0     51.5%
AU  data_share   98f1bb1* route        +10.3   0          +9.6   0         0     52.0%
AV  data_share   98f1bb1  route        +12.2   0          +8.0   0         0     52.0%
AW  data_share   7e39056  route        +10.6   0          +9.6   0         0     52.0%
AX  data_share   54fd9f7  route        +10.6   0          +9.6   0         0     52.0%
AY  data_share   23f97b8  route        +10.6   0          +9.6   0         0     52.0%
BA  data_share   2354c3c  route        +10.3   0          +9.6   0         0     52.0%
BC  bank_group   da9dcb9  route        +28.9   0          +8.9   0         0     65.6%
BDa data_share   da9dcb9  global route -29.6   -29.6      +4.9   0         n/a   52.8%
BDb data_share   da9dcb9* route        +27.5   0          +12.9  0         0     52.8%
BE  bank_group   af2ad28  route        +32.0   0          +9.3   0         0     65.6%
BF  data_share   af2ad28  global route -129.2  n/a        +10.2  0         n/a   n/a
BG  data_share   f24983f  route        +27.5   0          +12.9  0         0     52.8%
BH  bank_group   5d99d4b  route        +31.2   0          +6.8   0         0     65.5%
BI  data_share   5d99d4b  global route -42.7   -95.7      +11.0  0         n/a   52.9%
BJ  data_share   5a41f58* global route -40.0   -230.3     +10.3  0         n/a   53.0%
BK  data_share   d346dd3  route        +6.6    0          +5.3   0         0     52.8%
BL  data_share   bdfcfe8* route        +6.6    0          +5.3   0         0     52.8%
BM  data_share   b75c449  route        -5.0    -6.0       +8.2   0         0     n/a
BN  data_share   b24f6d3  route        +9.1    0          +8.2   0         0     52.8%
=== ============ ======== ============ ======= ========== ====== ========= ===== ======

For runs AR to BA the overflow is read from the first global route's
summary, where every edge over its adjusted capacity still had
free tracks. A commit marked with * had further changes in the working tree, which the
layout record describes under the run and which were committed with the
next run's commit. Run AD's hold slack, total negative slack and router count
were not kept when its build folder was lost. From run V on, the top's DRC column counts the router's
violations at the end of detailed routing.

Run AG is run AE made again from an empty build folder on a new machine, at
the commit that holds run AE's files in this history; its reports give the
same instance count and slacks as run AE's. Runs AH to AN move the
register files for the static drop (layout record, section 3.14); the
slack of runs AK and AL is at global route, since run AK was stopped in
detailed routing with 233,774 violations left, and run AN is run AM with
the M8 and M9 straps at their former pitch. Run AM was made in a build
folder of its own; the top's stream, views and sign-off runs from S32 on
use its database in the main build folder, at commit d06dec0, whose flow
files equal f1222a3's. Run AO balances the groups' clock pins against the
top's registers (layout record, section 3.15), and was made on the files of
e43c692 before its setting was split out; run AP is the committed flow with
that balancing off, and gave run AM's DEF byte for byte. Run AQ is run AM with
the buffers behind near-limit slews sized up in the finishing step
(section 3.16). Run AY (section 3.18) followed it, and run BA, the
layout that the committed flow builds, trims the group clock chains at SS
and FF together (section 3.19). The name AZ was left unused.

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
S11 bank_group   074c6be  whole run on run T, recorded   PASS: 27 checks pass
S12 bank_group   baf01ab  bench, coverage, gatesim       PARTIAL: all three pass on the top's RTL
                                                         with its reset copies
S13 bank_group   b5a4d55  bench, mutants                 PARTIAL: both pass, 96.7% and 75%, six
                                                         survivors argued equivalent at the ports
S14 bank_group   3005173  whole run on run T, recorded   PASS: 27 checks pass, on the frozen RTL and
                                                         the sharper bench
S15 data_share   5cf2b87  whole run on run AC, -j 3      stopped in ``drc`` after 85 minutes, which
                                                         had 43 of 419 windows done; ``structure``
                                                         and ``crossings`` had failed, 11 checks
                                                         passed
S16 data_share   9f8df04  structure, crossings           PARTIAL: ``structure`` passes with the
                                                         reserved bits listed; ``crossings`` could
                                                         not read a second SDC
S17 data_share   667a2d0  crossings                      PARTIAL: passes, the ring chain's output
                                                         listed as scheme other
S18 data_share   667a2d0  whole run on run AC, -j 12     no verdict: stopped by the end of a
                                                         session with 19 checks passed,
                                                         ``electrical`` (25 slews) and ``slack``
                                                         (shift-mode removal) failed, and 8 not
                                                         ended
S19 data_share   344c380  early, on run AC placed        PARTIAL: all five pass, ``rst_n`` bounded
                                                         by a maximum delay in ``shift``
S20 data_share   a631434  slack, electrical on run AD    FAIL: ``electrical``, the same 25 pins
                                                         over the slew limit; setup +2.0 ps and
                                                         hold +13.1 ps at SS in ``func``
S21 data_share   a9cc902  whole run on run AE, -j 12,    FAIL: ``ir`` (5.07% VDD, 3.67% VSS),
                              recorded                   ``levels`` (the group's GDS rebuilt);
                                                         ``electrical`` and ``slack`` only on
                                                         their stale pending rows; 25 pass
S22 data_share   a4ad256  mutants                        PARTIAL: passes, 29 of 30 and 17 of 20,
                                                         four survivors
S23 data_share   bf02e4e  bench                          PARTIAL: passes, 8.6 s of simulation
S24 data_share   bf02e4e  mutants                        PARTIAL: passes, 29 of 30 and 18 of 20,
                                                         three survivors argued equivalent at the
                                                         ports
S25 data_share   bf02e4e  coverage                       PARTIAL: passes, 100% of lines and 99.5% of
                                                         branches
S26 data_share   99cb640  bench                          PARTIAL: passes, 8.6 s of simulation
S27 data_share   99cb640  mutants                        PARTIAL: passes, 29 of 30 and 18 of 20,
                                                         mutant 99 now a failure and not hung
S28 data_share   99cb640  coverage                       PARTIAL: passes, as run S25
S29 bank_group   2dced6e  whole run on the group of run  PASS: 27 checks pass in 27.5 minutes,
                              AG's build folder, -j 8,   with run S14's figures
                              recorded
S30 data_share   2dced6e  early, on run AG placed        PARTIAL: all five pass
S31 data_share   2dced6e  levels, on run AG              FAIL: only on its pending row, which
                                                         nothing fails under and which is removed
S32 data_share   d06dec0  ir, on run AM, -j 4            FAIL: only on its pending row; drop/VDD
                                                         2.19% and drop/VSS 2.18% pass
S33 data_share   d06dec0  slack, electrical on run AM    no verdict: stopped after 40 minutes for
                                                         run S34
S34 data_share   3d9346a  whole run on run AM, -j 12,    no verdict at this commit: 25 checks
                              recorded                   passed and ``electrical`` failed (slews)
                                                         in 10,431 s; ``routing`` and ``levels``
                                                         had not ended, and the run was stopped
S35 bank_group   a5aeb03  whole run under the new        PASS: 28 checks pass in 23 minutes,
                              static-drop share and the  among them ``goals`` (die 16,975 um2)
                              die-area goal, -j 4,       and ``ir`` (0.27% against 0.6%)
                              recorded
S36 data_share   3515e99  whole run on layout run AU,    no verdict: stopped at 6,300 s for run
                              -j 14, recorded            S37; 22 checks passed, ``electrical``
                                                         failed (5 slews at SS), six not ended
S37 data_share   23f97b8  whole run on layout run AY,    PASS: 29 checks pass in 7,162 s, among
                              -j 14, recorded            them ``electrical``, ``routing`` (7,155
                                                         s) and ``levels``; setup +9.1 ps at SS,
                                                         hold +9.6 ps at FF
S38 bank_group   05b5fbf  whole run in a fresh clone     PASS: 29 checks pass in 874 s; the
                              with an empty build        routed DEFs of both levels equal those
                              folder, ``make signoff``   of S35 and run AY byte for byte; the
                                                         top's run was stopped at its start,
                                                         since run BA had replaced run AY
S39 bank_group   a08a910  whole run in a fresh clone     PASS: 30 checks pass in 794 s, among
                              with an empty build        them ``rebuilt`` (the committed views);
                              folder, ``make signoff``   setup +18.5 ps at SS, hold +8.5 ps at FF
S40 data_share   a08a910  whole run on layout run BA,    PASS: 31 checks pass in 6,803 s, among
                              in the same ``make         them ``rebuilt``, ``routing`` and
                              signoff`` after S39        ``levels``; setup +8.4 ps at SS, hold
                                                         +9.5 ps at FF, static drop 2.19% and
                                                         2.19%
S41 bank_group   da9dcb9  whole run on layout run BC     FAIL: 28 checks pass; ``electrical``
                                                         fails on ``port_buffers`` (rst_n meets
                                                         logic) and ``record`` on the wire length
                                                         (397,390 um against 381,360 recorded);
                                                         setup +28.8 ps, hold +9.5 ps
S42 bank_group   5a41f58  whole run on layout run BH,    PASS: 29 checks pass in about 19
                              -j 6, recorded             minutes, among them ``rebuilt`` and
                                                         ``electrical``; setup +29.0 ps at SS,
                                                         hold +7.7 ps at FF
S43 data_share   8fe07fd  whole run on layout run BK,    PASS: 30 checks pass in about 2 hours
                              -j 12, recorded            17 minutes, among them ``rebuilt``,
                                                         ``routing`` (8,221 s) and ``levels``;
                                                         setup +22.4 ps at SS, hold +5.2 ps at
                                                         FF, static drop 2.20%
S44 bank_group   f603cdb  release run (``--release``)    PASS: 30 checks pass in about 19
                              on layout run BH, -j 8,    minutes, among them ``record`` (16
                              own output folder          figures within the bounds of S42's)
S45 data_share   f603cdb  release run (``--release``)    PASS: 31 checks pass in about 2.5 hours,
                              on layout run BK, -j 12,   among them ``record`` (figures within
                              in a second checkout       the bounds of S43's) and ``levels``
S46 bank_group   a9a49a3  whole run on layout run BH     PASS: 29 checks pass in 39 minutes;
                              with the mended ring node  ``bench_latency_cycles`` 9 recorded,
                              and the new bench, -j 6,   mutants 29 of 30 and 15 of 20
                              recorded
S47 data_share   b32d196  whole run on layout run BN,    no verdict: 27 checks passed in 3.5
                              -j 12, recorded            hours; ``routing``, ``levels``, ``goals``
                                                         and ``record`` had not ended when the
                                                         session stopped; setup +13.6 ps at SS,
                                                         hold +11.6 ps at FF, drop 2.19%
S48 data_share   5746bbc  whole run on layout run BN,    PASS: 30 checks pass in 16,101 s (4.5
                              -j 12, recorded            hours), among them ``rebuilt``,
                                                         ``routing`` (16,066 s) and ``levels``;
                                                         setup +13.6 ps at SS, hold +11.6 ps at
                                                         FF, static drop 2.19%
S49 bank_group   f2a122f  whole run on layout run BH,    PASS: 30 checks pass in 1,637 s, among
                              rebuilt on a new machine   them ``rebuilt``; setup +29.0 ps at SS,
                              from an empty build        hold +7.7 ps at FF, 35.03 mW
                              folder, -j 6
S50 bank_group   150dfa4  whole run on layout run BH,    PASS: 30 checks pass in 878 s, among them
                              in ``make signoff`` on     ``rebuilt`` and ``record`` (16 figures
                              the build of S49           within the bounds); setup +29.0 ps at
                                                         SS, hold +7.7 ps at FF
S51 data_share   150dfa4  whole run on layout run BN,    PASS: 31 checks pass in about 8,820 s,
                              in the same ``make         among them ``rebuilt``, ``routing``,
                              signoff`` after S50        ``levels`` and ``record`` (17 figures
                                                         within the bounds of S48's); setup
                                                         +13.6 ps at SS, hold +11.6 ps at FF,
                                                         203.37 mW; mutants 29 of 30 and 18 of
                                                         20, survivors 11, 101 and 107
=== ============ ======== ============================== ========================================

The runs made beside these, each with an output folder of its own, are
listed in the following table.

=== ============ ======== ============================== ========================================
Run Level        Commit   Scope                          Verdict
=== ============ ======== ============================== ========================================
M1  data_share   a5aeb03  coverage, -j 2                 PARTIAL: passes, 553 of 553 lines and 207
                                                         of 208 branches, the else of
                                                         ``ring_decoder.sv:68`` not reached
M2  data_share   c85e36c  bench, coverage, mutants,      PARTIAL: all three pass, 100% of lines and
                          -j 1                           branches, 29 of 30 and 18 of 20 caught,
                                                         survivors 11, 101 and 107
M3  data_share   4e706bb  bench, coverage, -j 2, with    PARTIAL: both pass in 728 s;
                          the 8.358 ns ring clock in     ``bench_latency_cycles`` 9,
                          the core reset sweeps          ``bench_atomics_per_cycle`` 6.39
M4  bank_group   4e706bb  bench, coverage, -j 2, the     PARTIAL: both pass in 760 s, through
                          same bench                     the four groups of the top's bench
M5  data_share   f2a122f  parasitics, -j 12, on layout   PARTIAL: passes in 2,071 s; its slow
                          run BN rebuilt with S49's      SPEF and timing serve the slew
                          group                          comparison and the top's wire
                                                         correlation of section 4
=== ============ ======== ============================== ========================================

Runs M3 and M4 were made in a second checkout while S48 ran, on the bench
and RTL that commit 4e706bb holds.

3. make signoff from a Fresh Clone
==================================

``make signoff`` was run once in a fresh clone of commit a08a910, with
``build/`` linked to an empty folder, on this machine. It rebuilt both
levels from the RTL, ran the sign-off command on each and then the
project's own checks, and ended with ``every step of make signoff
passed`` after 10,402 seconds. The routed DEFs and streams of both levels
equal those of the group's layout of S35 and of layout run BA byte for
byte. The time at which each step ended, counted from the start, is given
in the following table.

=========================================== ========= ============================
Step                                        Ended, s  Verdict
=========================================== ========= ============================
technology set-up                           3         written
group: synthesis to route, views            62        built
top: synthesis                              96        built
top: floorplan to route                     985       built, no router violation
streams and hand-off views                  1,091     built
``signoff run signoff/bank_group.toml``     1,886     SIGNOFF PASS (S39), 794 s
``signoff run signoff/data_share.toml``     8,695     SIGNOFF PASS (S40), 6,803 s
end-of-flow, layout, cell-list, floorplan,  8,719     all pass
views checks
``make verif`` (equivalence, scan, reset)   8,834     all pass
flat timing, ``func``                       9,683     pass, every group within
                                                      7.3 ps at SS and FF
flat timing, ``shift``                      10,314    pass
wire correlation of both levels             10,389    pass, held-out means +0.01 to
                                                      +1.63% against sign-off
slew comparison against S40's parasitics    10,402    96 pins at or over 200 ps;
                                                      sign-off over flow 0.994
                                                      median, 1.480 at most
=========================================== ========= ============================

The verdicts equal those that the README gives for S39, S40, flat timing
and the wire correlation. The layout stages took less time than the
layout runs recorded in section 1 (the top's route stage alone took 18 to
35 minutes there); the clone shared the machine and its installed tools
with those runs, and a new machine may take longer. Each time is that of
the last file that the step wrote.

4. The Steps of make signoff on Layout Run BN
=============================================

On a new machine, with ``build/`` linked to an empty folder, ``make views
bumps`` at commit f2a122f rebuilt both levels from the RTL in about 35
minutes, and ``make check-views`` found every hand-off file of both levels
equal byte for byte to those that the committed manifests give for layout
runs BH and BN. On these layouts S49 made the group's whole sign-off run
and M5 the top's ``parasitics`` check alone, each in an output folder of
its own (section 2).

The project's own steps of ``make signoff`` were then run one at a time in
its order, on the content of commit 150dfa4, against the group's sign-off
output of S49 and the top's of M5: ``SIGNOFF_OUT`` and ``SLEW_SPEF`` named
them for the two correlations and the slew comparison. Every step passed,
and no line of their output begins with FAIL; the messages of the copies
that the checks must refuse are quoted after ``refused as it must be:``.
The time of each step is given in the following table.

=========================================== ========= ============================
Step                                        Took, s   Verdict
=========================================== ========= ============================
end-of-flow check (``check-route``)         17        pass
layout measures (``check-layout``)          2         pass
cell lists (``check-cells``)                22        pass, and the three faulty
                                                      netlists refused
floorplan (``check-floorplan``)             26        pass, and the two faulty
                                                      DEFs refused
views (``check-views``)                     3         pass
``make verif`` (equivalence, scan, reset)   113       pass, and the five faulty
                                                      netlists refused
flat timing, ``func``                       1,160     pass: setup +11.0 ps at SS,
                                                      hold +22.5 ps at SS and
                                                      +8.1 ps at FF, every group
                                                      within 10 ps of the top's
                                                      clock mean
flat timing, ``shift``                      about     pass: setup +849.7 ps at
                                            820       SS, hold +24.7 ps at SS and
                                                      +10.0 ps at FF
wire correlation, group, against S49        30        pass
wire correlation, top, against M5           121       pass
slew comparison, top, against M5            12        200 pins compared
=========================================== ========= ============================

The slew comparison takes every pin that sign-off reads at 200 ps or more,
and never fewer than the 200 that it reads slowest. On run BN no top pin
reaches 200 ps: the 200 slowest by sign-off go down to 138.4 ps, and the
slowest, ``rebuffer16724/A``, reads 197.2 ps by the flow's extraction and
197.1 ps by sign-off's. Sign-off's slew over the flow's has a median of
1.658 over these pins, 1.716 at the 90th percentile, 1.765 at the 99th
and 1.766 at most. The 200 pins are the loads of 200 buffer-driven nets,
199 of them with one load, and the nets whose ratio is over 1.2 are 132 to
177 um long: sign-off reads such long two-pin nets up to 1.77 times slower
than the flow, more than the 1.51 that the layout record found on run AM
(section 3.17), and each stays under the 320 ps limit. On the group of run
BH against S49's parasitics, the comparison reads 431 pins, all at 200 ps
or more, with a median of 0.966 and 1.001 at most.

``make signoff`` was then run whole at commit 150dfa4 on the same build
folder, which had started empty at commit f2a122f; no layout stage ran
again, since no stage's inputs had changed. It ran S50 and S51 and the
project's steps, and ended with ``every step of make signoff passed``
after 11,976 seconds: 878 s for S50, about 8,820 s for S51 and about
2,270 s for the steps. The steps gave the figures of the table above, the
slew comparison against S51's parasitics the same as against M5's, and
no line of the output begins with FAIL. S51's figures equal S48's, and
its late checks ran one at a time, as S48's did: from about 2,900 s on,
a timing audit on one core, then power, the static drop, and the routing
check's tiles on four cores each. The cause was not looked into.
