.. ===========================================================================
.. design_review.rst
.. Review findings and the tests that cover them
.. ===========================================================================

==================================
Global Data Share: Design Review
==================================

1. Findings
===========

The plan was reviewed twice before the RTL was written, each time by
readers who had only the requirements and the plan and who worked
concrete cases through it. The findings, the fix that is now in the plan
and the specification, and the bench run, model or flow run that covers
each are given in the following table. Bench runs are named by their
``+test`` argument.

==== ======================================== ======== ================================ ===============================
ID   Failing case                             Severity Fix                              Covered by
==== ======================================== ======== ================================ ===============================
R1   Waves 1 to 12 of port 0 append before    high     Appends reserve no response      bench ``ordered`` (13 appends
     wave 0 and hold all of port 0's                   entry at issue. Two ordered-     on one port, head wave last),
     response entries, so wave 0 can never             response entries per port are    ``full_ring`` (each port's
     be released.                                      claimed at release.              appends in reverse order);
                                                                                        ordering model
R2   Two ports stream adds to one word and a  high     Round-robin among all heads for  bench ``conflicts`` (hot word
     load of another word in that bank is              the bank; in a write-back cycle  with a bound on the wait);
     never granted.                                    a chosen head on another word    bank model (every head is
                                                       gets nothing and the pointer     granted)
                                                       stays.
R3   The worst vertical cut of the router     high     Band of about 80 um, corridor    floorplan cut-count table;
     band carries about 2,300 wires against            of about 70 um, set again from   first top-level global and
     1,094 tracks in 30 um.                            the first global routes to 105.6 detailed routes (runs V to
                                                       and 100.7 um (3,100 and 2,960    AC)
                                                       wires).
R4   A 64-bit ordered append needs 89 bits    medium   32-bit counters and increments,  bench ``ordered`` (64-bit
     of pending entry against 64.                      a 58-bit entry with the error    append: error bit, counter
                                                       mark; size 64 is an error.       unchanged)
R5   An ID that maps onto a pending slot      medium   Window and duplicate checks on   bench ``ordered`` (duplicate,
     overwrites another wave's append.                 arrival, error response at once, out-of-window and early IDs);
                                                       slot left alone.                 ordering model
R6   A queue valid bit behind a closed clock  medium   The synchronized reset is ORed   gate-level bench runs from
     gate keeps its power-up value through             into every clock gate's enable.  random starts and all ones;
     reset.                                                                             four-state reset simulation
R7   A synchronizer on ``rr_rst_n`` drops the medium   ``rr_rst_n`` is synchronous to   bench ``ring_reset`` (packet
     ring bytes of the first two cycles                ``rr_clk`` and timed as an       in the first ``rr_clk`` cycle
     after ring reset.                                 ``rr_*`` input.                  after reset)
R8   A request launched into the corridor     medium   Each port's credits count every  bench ``group3_burst``
     stage of ``u_group3`` meets a full                buffer on the way: staging
     staging register and is lost.                     register, corridor, queue.
R9   One port alone cannot run a same-word    medium   One per cycle is claimed only    bench ``conflicts`` (several
     stream at one per cycle.                          for a run fed by several ports.  ports on one word)
R10  A lone atomic followed by an idle cycle  low      The bank's clock gate and SRAM   bench ``conflicts`` (atomic,
     loses its write if the gate follows the           enable cover the write-back      idle cycle, load)
     grant alone.                                      cycle.
S1   A 64-bit ordered append of wave 5 is     high     With a valid ID and a free slot  bench ``ordered``
     refused and stored nowhere, so the head           it is stored as a zero
     waits at wave 5 for ever.                         increment with an error mark and
                                                       answered in its turn.
S2   After a core reset alone the head is     medium   The head is not valid until the  bench ``core_reset``,
     undefined, and both natural choices               first record after reset, which  ``ordered`` (appends before
     lose a wave.                                      sets head and tail; appends      the first record)
                                                       before it get NO_HEAD.
S3   An error response cannot be told from a  medium   Data bit 63 of an ordered-append bench ``ordered``
     counter value of zero.                            response is the error bit.
S4   A ring read has no slot for its reply,   medium   An 11-byte packet with the read  bench ``register_ring`` (BUSY
     and a second packet can arrive while a            data five cycles after the read  for a second packet)
     crossing is open.                                 launch, and a BUSY status.
S5   A core reset during a ring access        medium   Core reset state synchronized    bench ``core_reset`` (ring
     repeats the access or hangs the node.             into ``rr_clk`` and back, and    access during core reset;
                                                       ``core_ready`` rises only once   writes after and reads before
                                                       the ring side has seen it low;   a short core reset, swept in
                                                       the access ends with RESET; the  phase at three ring clocks)
                                                       core side takes no request
                                                       raised before reset, and a core
                                                       reset leaves the read data.
==== ======================================== ======== ================================ ===============================

2. Open Risks
=============

The top's 2.2% share of the static drop holds only below about
1.3 W/mm2 with pad-fed sources, so the power density is measured at the
first full pass. The top's own cell count is expected above its estimate
because of the staging registers and response buffers, and the first
synthesis gives the figure.
