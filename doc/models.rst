.. ===========================================================================
.. models.rst
.. Murphi models of the ordering protocol and bank pipeline
.. ===========================================================================

=======================================
Global Data Share: Protocol Models
=======================================

1. Models
=========

Two Murphi models check the parts of the design whose ordering rules can
fail in ways that a testbench reaches only by chance. The ordering model
(``model/ordering.m``) describes the ordered-append protocol of the
interface reference (section 5) as messages between the dispatcher, the
requester ports and the ordering unit. The bank model (``model/bank.m``)
describes one bank of a bank group cycle by cycle, with its port queues,
round-robin arbiter, single-port SRAM and same-word forward as the block
plan gives them (section 4.2).

Both are explicit-state models at the smallest size at which requests
collide. Fields that hold no request are undefined, so that idle entries
add no states. A message or a cycle that the design does not expect
fails an assertion, and so does every property below.

``make model`` translates each model with Rumur (Debian package
``rumur``), compiles it with ``-O2 -mcx16`` and runs it on three threads.
A model fails on any error and on a run longer than five minutes. Logs
are written to ``build/model``. The target is not part of CI.

2. Ordering Model
=================

2.1 Contents
------------

The dispatcher sends records with consecutive IDs and stalls while the
ring is full. After reset the head is not valid, and the first record sets
it. Each wave is launched on one port and later sends its append on that
port's path to the unit, which holds one append in flight per port. Appends
of different ports arrive in any order, and an append may arrive before
its record. The arrival check applies the conditions of the interface
reference in their order (no head, window, duplicate, size 64) and either
refuses the append or stores it with its arrival flag. The wave at the
head is released when its record has been accepted, its arrival flag is
set and its port has a free ordered-response entry. Each port has two
entries, claimed at release or refusal and freed when the port's
consumer takes the response, which it may delay for any time.

Invalid appends are sent on any port at any time. Each takes its wave ID
when it is checked, from the IDs that are invalid at that moment: any ID
before the first record, any ID outside the window, or the ID of a stored
append. A refused append waits at the check until its port has a free
entry, and a release for that port waits behind it.

2.2 Size
--------

The model's sizes against the design's are given in the following table.

===================================== ============ ==========
Item                                  Model        Design
===================================== ============ ==========
requester ports                       2            8
counters                              2            32
ring slots and window                 4            128
wave IDs, modulo                      8            2^16
ordered-response entries per port     2            2
appends in flight per port            1            path buffers
counter values, modulo                4            2^32
===================================== ============ ==========

The wave ID fixes the counter, the increment and the size of its append.
A wave adds to counter ID modulo 2, wave 5 adds 2, wave 7 sends a 64-bit
append and every other wave adds 1. Each counter then gains 4 in every lap
of IDs, so that the counter values follow from the head and add no states.
A zero increment travels like any other and is represented by the 64-bit
append, which stores zero.

2.3 Properties
--------------

The properties are given in the following table.

=========== ==================================================================
Kind        Property
=========== ==================================================================
ownership   every arrival flag belongs to exactly one stored append of the
            current lap; an invalid append is never stored; no entry is
            claimed while none is free; no port path overflows
data        the pending entry released for a wave holds that wave's port,
            counter, increment and error mark; each counter equals the sum
            of the released increments; each release returns the sum before
            its own increment
order       the released wave is the head, its ring record and stored lap
            match the head ID, and at most four waves are outstanding
deadlock    no state without an enabled rule; from every state, a state in
            which every sent append has been released and answered can be
            reached
=========== ==================================================================

The last property covers design review finding R1. A port with two later
appends stored and its head wave's append still to come claims no entry
until the head is released, so the head always proceeds. Finding R5 is
covered by the invalid appends, which are checked against every stored
entry.

2.4 Left Out
------------

Core reset after the start, the register ring, ``CONTROL.RELEASE_EN``
(held at 1), ring writes to the counters, the error flag register and
tags are not modeled. The unit is described by atomic steps, not cycles,
so the pending store's write and the head read are not checked for a
same-cycle hazard. Every order of steps is explored, which includes the
same-cycle cases of the interface reference. An invalid append never
carries the ID of a wave whose own append is still on its way, because
the unit cannot tell the two apart. A record never differs from the tail,
so flag RECORD is never set. Liveness is checked as reachability, so the
model shows that progress is always possible, not that a given arbiter
takes it.

3. Bank Model
=============

3.1 Contents
------------

Every rule of the model is one clock cycle. Each port offers at most one
request per cycle into a two-entry queue, and only while its queue had a
free entry at the start of the cycle. This is the shortest credit loop,
so every arrival pattern of the real loop is included. The arbiter
chooses the first head from the round-robin pointer. Outside a write-back
cycle the choice is granted, a load or an atomic reads the SRAM, and a
64-bit store writes it. An atomic writes back in the next cycle.

In a write-back cycle only a head on the word being written is granted.
It takes the previous ALU result instead of a read. A load answers with
that value and writes nothing, and an atomic or a store writes back itself
in the next cycle. A chosen head on another word gets nothing and the
pointer stays. The SRAM serves one access per cycle, and the response of
a grant is formed in the next cycle.

3.2 Size
--------

The model's sizes against the design's are given in the following table.

===================================== ============ ==========
Item                                  Model        Design
===================================== ============ ==========
ports                                 3            8
banks                                 1            8
queue entries per port                2            2
words                                 2            256
word values, modulo                   4            2^64
===================================== ============ ==========

A request is a load, a 64-bit store (which writes 2) or an add of 1 on
word 0, or an add on word 1. Loads and stores of word 1 would meet the
pipeline as those of word 0 do, with the words swapped. The add stands
for every read-modify-write, which includes the 32-bit store. Ports are
numbered from the round-robin pointer, so a trace gives port numbers
relative to it. This folds the three rotations of a state into one.

3.3 Properties
--------------

The properties are given in the following table.

=========== ==================================================================
Kind        Property
=========== ==================================================================
ownership   at most one SRAM access in a cycle
data        every response value equals the old value of its word in the
            serial order of grants; every word of the SRAM equals that
            order's value, except the word being written back
order       responses of a port return in the port's order, and queue
            entries keep it
deadlock    a waiting head sees at most two grants to other ports before
            its own; the bank is never idle for two cycles in a row while a
            head waits
=========== ==================================================================

The wait bound covers design review finding R2. With eight ports the same
argument gives at most seven grants to other ports, within the eight of
the interface reference (section 4.3).

3.4 Left Out
------------

The request and response crossbars, the group output and port response
registers, the other banks, the 32-bit halves of a word, the other
opcodes, clock gating, scan and reset after the start are not modeled.
The write-back always takes place, which is what the bank's clock gate
and SRAM enable must provide (design review finding R10).

4. Results
==========

4.1 Runs
--------

The results of the last runs, on three threads with other jobs running, are
given in the following table.

========== ============ ============== ========= ==================
Model      States       Rules fired    Run time  Result
========== ============ ============== ========= ==================
ordering   864,141      7,007,198      55-70 s   no error
bank       1,494,820    23,115,156     80-110 s  no error
========== ============ ============== ========= ==================

4.2 Faults put in
-----------------

Each fault of the following table was put into a copy of a model by hand,
and the model failed on it with the check given. Every property of
sections 2.3 and 3.3 failed on at least one of them.

======== ================================================ ===========================
Model    Fault                                            Check that failed
======== ================================================ ===========================
ordering entries reserved when an append is sent (R1)     deadlock
ordering no duplicate check (R5)                          invalid append stored
ordering window check refuses only beyond 128 ahead       invalid append stored
ordering refusal takes an entry whatever the state        entry claimed, none free
ordering 64-bit append adds its increment                 counter equals the sum
ordering release returns the counter after its add        release value
ordering 64-bit append never released                     drained state reachable
ordering counter index lost in the pending store          pending entry changed
ordering error mark not stored                            pending error mark changed
ordering increment stored as 1                            pending increment changed
ordering ring record written with the next ID             ring record and head
ordering record accepted with the ring full               outstanding waves
ordering release leaves the arrival flag set              arrival flag ownership
ordering stored lap not written                           arrival flag ownership
ordering append carries the wrong wave ID                 unexpected wave
ordering port sends with its path full                    path overflow
ordering wave sends before its record (5.1, 5.2)          recorded wave refused
bank     other same-word head granted in write-back (R2)  wait bound
bank     pointer moves when nothing is granted            wait bound
bank     arbiter holds after a cycle without a grant      idle cycles
bank     head on the written word reads the SRAM          one SRAM access
bank     store in a write-back cycle writes at grant      one SRAM access
bank     write-back only with a grant (R10)               memory matches order
bank     store granted in write-back never writes back    memory matches order
bank     forwarded head reads the SRAM before the write   response value
bank     blocked head overtaken by its port's next        port order
======== ================================================ ===========================

5. Findings
===========

5.1 Append before the first record
----------------------------------

After a core reset, the append of the first wave can reach the unit
before that wave's record. It is refused with NO_HEAD, its slot never
gets an arrival flag, and once its record is accepted the head waits for
ever. The trace is short: after reset, wave 0 is launched on a port and
sends its append, and the check refuses it with NO_HEAD.

5.2 Append ahead of a full ring
-------------------------------

With 128 waves outstanding, the dispatcher cannot record the next wave.
If that wave sends its append first, the append is 128 ahead of the head,
is refused with WINDOW, and the ring stops when the head reaches it. The
trace records waves 0 to 3 (a full ring of four), then sends the append
of wave 4, which is refused.

5.3 Fix
-------

Both faults are removed by a rule on the dispatcher: a wave may send its
append before its record has been accepted only when the first record
after the last core reset has been accepted and the wave's ID is less
than 128 ahead of the head. A dispatcher that launches each wave only
after its record has been accepted keeps the rule. The ordering model
checks the protocol under it. Setting ``EARLY_LAUNCH`` in the model to 1
or 2 lets a wave break the rule and reproduces the trace of section 5.1 or
5.2.

5.4 Refusal without a free entry
--------------------------------

An error at once needs an ordered-response entry. If it took one whatever
the state, a port whose consumer holds two responses would have three.
The interface reference (section 5.2) makes the refusal wait for a free
entry and holds the port's later appends and its releases behind it. The
model shows that this rule cannot deadlock.

6. Decisions
============

The choices made while the models were written are given in the
following table.

================================ ============================================
Item                             Decision
================================ ============================================
wave's port                      fixed at launch, before the append is sent,
                                 so that no run can avoid a blocked port by
                                 moving a wave
invalid append's ID              chosen at the check among IDs that are
                                 invalid then; an ID valid at the check is
                                 the real wave's
same-word forward                every head on the word being written back,
                                 as the block plan states; the load writes
                                 nothing back
write-back cycle, other word     nothing granted, pointer stays
credit loop                      one cycle, the shortest
response check                   when its value is formed, one cycle after
                                 the grant
wait bound                       counted in grants to other ports, plus a
                                 bound on idle cycles
liveness                         reachability of a drained state from every
                                 state
================================ ============================================
