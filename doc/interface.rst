.. ===========================================================================
.. interface.rst
.. Ports, registers and behaviour seen at the ports
.. ===========================================================================

======================================
Global Data Share: Interface Reference
======================================

1. Overview
===========

The global data share (``data_share``) is a 64 KB word-interleaved memory
with integer atomics and an ordered-append unit. Eight requester ports, one
for each shader array, issue loads, stores and atomics on 32-bit and 64-bit
words, and ordered appends that are released in wave dispatch order. The
wave dispatcher records each wave on its own channel, and configuration and
status are reached over the chip's 8-bit register ring.

All requester, dispatcher and memory logic runs on the core clock ``clk``.
The register ring node shifts bytes on ``rr_clk``, which is asynchronous to
``clk``, and crosses accesses into the core domain with a four-phase
request and acknowledge handshake.

Every request that is accepted on a requester port gets exactly one
response on the same port, unless a core reset discards it first
(section 8.1).

2. Ports
========

2.1 Port list
-------------

The ports of ``data_share`` are listed in the following table. Buses of
the eight requester ports are packed, with port p in bits
``[W*p+W-1 : W*p]``, where W is 160 for requests and 72 for responses.

=================== ===== ====== ==========================================
Port                Dir   Width  Description
=================== ===== ====== ==========================================
``clk``             in    1      core clock, 900 ps
``rst_n``           in    1      core reset, active low, asynchronous assert
``req_valid``       in    8      request valid, one bit per port
``req_ready``       out   8      request ready, one bit per port
``req_data``        in    1280   request, 160 bits per port
``rsp_valid``       out   8      response valid
``rsp_ready``       in    8      response ready
``rsp_data``        out   576    response, 72 bits per port
``disp_valid``      in    1      dispatch record valid
``disp_ready``      out   1      dispatch record ready
``disp_wave_id``    in    16     wave dispatch ID
``rr_clk``          in    1      register ring clock, 4 ns
``rr_rst_n``        in    1      register ring reset, active low, synchronous to ``rr_clk``
``rr_in_valid``     in    1      ring byte valid, from the previous node
``rr_in_data``      in    8      ring byte, from the previous node
``rr_out_valid``    out   1      ring byte valid, to the next node
``rr_out_data``     out   8      ring byte, to the next node
``scan_en``         in    1      scan shift enable
``scan_in``         in    8      scan chain inputs of the top level
``scan_out``        out   8      scan chain outputs of the top level
``scan_part_in``    in    64     scan chain inputs of the four bank groups
``scan_part_out``   out   64     scan chain outputs of the four bank groups
=================== ===== ====== ==========================================

The top level has one parameter, ``NODE_ADDRESS`` (8 bits, default
``8'h40``), which is the address of this node on the register ring.

2.2 Handshakes
--------------

The requester ports and the dispatcher channel are valid/ready channels. A
transfer takes place at a rising edge of ``clk`` at which both valid and
ready are 1. Once valid is 1, the sender holds it and the data unchanged
until the transfer. Ready never depends combinationally on valid. Responses
follow the same rule in the other direction: ``rsp_valid`` and ``rsp_data``
of a port hold until ``rsp_ready`` takes them. A port that holds
``rsp_ready`` low stalls no other port.

A port whose ``req_ready`` is 0 may still accept requests on later cycles
for other targets, because each port has its own path to each bank group
and to the ordering unit.

3. Request and Response Formats
===============================

3.1 Request
-----------

A request has the fields given in the following table.

========== ======= =========================================================
Bits       Field   Description
========== ======= =========================================================
3:0        opcode  operation (table 3.3)
4          size    0 for a 32-bit word, 1 for a 64-bit word
12:5       tag     returned unchanged in the response
28:13      address byte address
92:29      operand operand, increment or wrapping limit
156:93     compare compare value, or the wave ID of an ordered append
159:157    --      reserved, ignored
========== ======= =========================================================

3.2 Response
------------

A response has the fields given in the following table.

========== ======= =========================================================
Bits       Field   Description
========== ======= =========================================================
7:0        tag     tag of the request
71:8       data    result (section 4)
========== ======= =========================================================

Responses of one port can return in any order and are matched by tag. Tags
are not checked, so a requester that matches by tag keeps those in flight
distinct.

3.3 Opcodes
-----------

The opcodes are given in the following table. O is the old value of the
addressed word, D the operand and C the compare value, all of the size that
the request gives. Sums wrap at that size.

====== ========= ============================== ===================
Code   Name      New value                      Response data
====== ========= ============================== ===================
0      LOAD      O                              O
1      STORE     D                              0
2      ADD       O + D                          O
3      SMIN      signed minimum of O and D      O
4      UMIN      unsigned minimum of O and D    O
5      SMAX      signed maximum of O and D      O
6      UMAX      unsigned maximum of O and D    O
7      AND       O and D                        O
8      OR        O or D                         O
9      XOR       O xor D                        O
10     INC       0 if O >= D (unsigned), else   O
                 O + 1
11     XCHG      D                              O
12     CAS       D if O = C, else O             O
13     APPEND    ordered append (section 5)     counter's old value
14, 15 --        O (executed as LOAD)           O
====== ========= ============================== ===================

4. Memory Operations
====================

4.1 Addressing
--------------

The memory holds 8,192 64-bit words. The byte address A selects the word
``W = A[15:3]``. Word address bits ``W[4:0]`` select one of 32 banks, with
``W[1:0]`` choosing the bank group and ``W[4:2]`` the bank within it, and
``W[12:5]`` select the row. Consecutive words therefore fall in different
banks.

A 32-bit access addresses the low half of the word (bits 31:0) when
``A[2]`` is 0 and the high half (bits 63:32) when it is 1. It changes only
that half. Address bits ``A[1:0]`` are ignored, and so are ``A[2:0]`` for a
64-bit access.

4.2 Data
--------

For a 32-bit operation the operand and compare value are bits 31:0 of their
fields, and their upper bits are ignored. A 32-bit result is returned in
data bits 31:0 with bits 63:32 zero. A 64-bit result uses all of data. A
store returns zero data. The memory is cleared to zero by no reset, and
its contents are undefined after power-up.

4.3 Order and meeting requests
------------------------------

The outcome where requests meet on one word is given in the following
table.

============================================= ==============================
Case                                          Outcome
============================================= ==============================
one port, several requests to one word        performed in the port's order
several ports, one word, same cycle           performed one at a time; the
                                              order among ports is free
back-to-back atomics on one word              each sees the result of the
                                              one before it
loads, stores and atomics mixed on one word   performed one at a time, each
                                              sees the one before it
32-bit operations on the two halves of a word each changes only its half;
                                              the other half keeps its value
============================================= ==============================

Each request takes effect at one instant between its acceptance and its
response, and returns the old value at that instant. A port's requests to
one word take effect in the port's order. Its requests to different words
can take effect in any order, so a requester that needs an order across
words waits for the earlier response. A bank serves at most one request per
cycle. Arbitration in a bank is round-robin among the heads of the eight
port queues that address it, so no port waits behind a stream of requests
from other ports on one hot word for longer than eight grants of that bank.

5. Ordered Append
=================

5.1 Dispatch records
--------------------

The dispatcher sends one record for every wave, with the wave's ID on
``disp_wave_id``. It numbers waves consecutively modulo 2^16. A wave's
ring slot is its ID modulo 128. The unit keeps a head (the ID of the oldest
wave not yet released) and a tail (the ID that the next record will
carry). The difference tail minus head, modulo 2^16, is the number of
outstanding waves. ``disp_ready`` is 0 while 128 waves are outstanding
and during core reset.

After a core reset the head is not valid. The first record accepted after
the reset sets the head and the tail to its ID. Every record, the first
included, is written into the slot of the tail, and the tail advances by
one. The dispatcher must not send records of new waves after a core reset
until every wave recorded before it has ended.

A wave may send its ordered append before its record has been accepted
only when the first record after the last core reset has been accepted
and the wave's ID is less than 128 ahead of the head. Otherwise the
append is refused (NO_HEAD or WINDOW), its slot is never filled, and the
head stops there. A dispatcher that launches each wave only after its
record has been accepted meets this rule.

5.2 Ordered append requests
---------------------------

An ordered append (opcode 13) carries the counter index in address bits
4:0, the wave ID in compare bits 15:0 and a 32-bit increment in operand
bits 31:0. All other bits of those fields are ignored. Every recorded wave
sends exactly one append. A wave with nothing to append sends an increment
of zero, so that the ring still advances.

An append is checked when it reaches the ordering unit, against the
conditions of the following table, in the order given. The first that
holds decides.

====================================== =====================================
Condition                              Outcome
====================================== =====================================
no record accepted since core reset    error response at once, flag NO_HEAD
(ID - head) mod 2^16 >= 128            error response at once, flag WINDOW
the slot's arrival flag is set         error response at once, flag DUPLICATE;
                                       the pending entry is left alone
size is 64                             stored with a zero increment and an
                                       error mark, flag SIZE
otherwise                              stored in the pending store, arrival
                                       flag set
====================================== =====================================

An append that arrives before its wave's dispatch record is accepted when
it passes these checks, and waits for the record. The checks see the state
as it was before the cycle in which they are made, so an append checked in
the same cycle as the first record after reset gets NO_HEAD.

An error at once claims an ordered-response entry of its port (section
5.4). While it waits for one, further appends of that port are not
checked, and a release for that port waits behind it.

5.3 Release
-----------

The wave at the head is released when its record has been accepted, its
slot's arrival flag is set, ``CONTROL.RELEASE_EN`` is 1, and the requesting
port has a free ordered-response entry. At most one wave is released in
each cycle, strictly in head order. The release adds the increment to the
counter, returns the counter's old value, clears the arrival flag and
advances the head by one. If the ring's record in the head slot differs
from the head ID, the release still takes place and flag RECORD is set.

An append stored with an error mark is released in its turn without
changing its counter. Its response carries the error bit and the
counter's value.

5.4 Ordered append response
---------------------------

The response data of an ordered append is given in the following table.

========== ================================================================
Data bits  Content
========== ================================================================
31:0       counter value before the release (zero for an error at once)
62:32      zero
63         error: 1 for every outcome in table 5.2 other than the last
========== ================================================================

Each port has two ordered-response entries. An entry is claimed when an
append of that port is released or rejected, and freed when its response
is taken by ``rsp_ready``. A release whose port has no free entry waits,
and so do later releases. An append is never given a response entry while
it waits in the pending store, so appends of one port cannot block the
wave at the head.

6. Register Ring
================

6.1 Packets
-----------

The ring carries one byte per ``rr_clk`` cycle, marked by ``rr_in_valid``.
A packet is a run of consecutive valid bytes, and the first valid byte
after an idle cycle or after ring reset is its byte 0. The node forwards
every byte to ``rr_out_valid`` and ``rr_out_data`` one ``rr_clk`` cycle
later. A packet whose byte 0 equals ``NODE_ADDRESS`` is addressed to this
node and has 11 bytes, as the following table gives. The node forwards it
with its reply bytes replaced.

====== =========================================== ===========================
Byte   From the ring master                        Forwarded by the node
====== =========================================== ===========================
0      ``NODE_ADDRESS``                            unchanged
1      command: bit 7 write, bits 6:0 register     unchanged
2-5    write data, least significant byte first    unchanged
6-9    zero                                        read data, least
                                                   significant byte first
                                                   (reads); unchanged (writes)
10     zero                                        status (table 6.2)
====== =========================================== ===========================

A read is launched into the core domain when byte 1 is received, and a
write when byte 5 is received. The reply slots are placed five cycles after
the launch, which covers the handshake when ``clk`` runs at least twice as
fast as ``rr_clk``. A crossing closes at most eight ``rr_clk`` cycles after
its launch, so a packet whose launch byte comes nine or more cycles after
the previous launch is never BUSY. A packet that ends before its launch
byte does nothing. One that ends after it makes its access, and the reply
bytes that pass are replaced. Packets for other nodes pass unchanged,
whatever their length. The master leaves at least one idle cycle between
packets.

6.2 Status byte
---------------

The status byte has the bits given in the following table.

==== ========= ==============================================================
Bit  Name      Meaning
==== ========= ==============================================================
0    DONE      the access was performed in the core domain
1    RESET     refused or ended because the core was in reset; not performed
2    BUSY      refused because an earlier access was still crossing
3    LATE      launched, but not finished when the reply slot passed
7:4  --        zero
==== ========= ==============================================================

Exactly one bit is set. A refused access is not performed. RESET takes
priority over BUSY. The status of a read is decided when byte 6 passes and
repeated in byte 10, so a read that has not finished by byte 6 is LATE. The
status of a write is decided at byte 10. A LATE write may still take
effect. A refused or LATE read forwards bytes 6 to 9 unchanged. Bytes after
byte 10 of a packet for this node are forwarded unchanged, and
``rr_out_data`` is zero whenever ``rr_out_valid`` is 0.

6.3 Registers
-------------

The registers are 32 bits wide and are listed in the following table.
Indexes and bits not listed read zero and ignore writes.

========== ============= ====== ======== =====================================
Index      Name          Access Reset    Description
========== ============= ====== ======== =====================================
0x00       CONTROL       RW     0x3      bit 0 RELEASE_EN, bit 1 COUNT_EN
0x01       ERROR         RW1C   0x0      bit 0 NO_HEAD, 1 WINDOW, 2 DUPLICATE,
                                         3 SIZE, 4 RECORD
0x02       HEAD          RO     0x0      bits 15:0 head ID, bit 31 head valid
0x03       TAIL          RO     0x0      bits 15:0 tail ID
0x08-0x0F  REQUESTS0-7   RW     0x0      requests accepted on port 0 to 7,
                                         counted while COUNT_EN is 1, wrapping
0x20-0x3F  COUNTER0-31   RW     0x0      ordered counters 0 to 31
========== ============= ====== ======== =====================================

While ``RELEASE_EN`` is 0 no wave is released, and appends are still
checked and stored.

6.4 Meeting accesses
--------------------

The outcome where a ring access meets other traffic is given in the
following table.

============================================== ==============================
Case                                           Outcome
============================================== ==============================
ring write and release on one counter in the   the ring write wins; the
same cycle                                     release returns the value
                                               before the write, and its
                                               increment is lost
ring write to REQUESTS and a request on that   the ring write wins
port in the same cycle
ring write to ERROR and a new error in the     the new error's flag is set
same cycle
second packet for the node while a crossing    status BUSY, not performed
is open
============================================== ==============================

7. Throughput and Latency
=========================

With addresses spread uniformly over the banks and all eight ports
saturated, the block sustains at least six atomics per cycle. A load, store
or atomic gets its response within 12 ``clk`` cycles when it meets no bank
conflict (no other request waiting for or holding its bank) and
``rsp_ready`` is 1, counted from the edge that accepts the request to the
edge at which the response is first valid on ``rsp_valid``. The ordered
append of the head wave into an otherwise idle design gets its response
within the same bound. One port alone feeds one bank group at about 0.6
requests per cycle, so a run of atomics on one word completes one per cycle
only when several ports feed it.

8. Resets
=========

8.1 Core reset alone
--------------------

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer on ``clk``. Each region of the die takes the synchronized
reset through a register copy of its own, one ``clk`` cycle behind the
synchronizer, so that the reset reaches every clock gate over a short path.
``req_ready``, ``disp_ready`` and ``rsp_valid`` fall as soon as ``rst_n``
is asserted and rise only after the copy of the logic behind them has left
reset. The logic itself enters reset at the second rising edge of ``clk``
after ``rst_n`` falls; a request or response that the logic takes in the
cycle between is discarded with the rest. While the internal reset is
active, ``req_ready``, ``disp_ready`` and ``rsp_valid`` are 0 and every
request and response in flight is discarded without a response. A discarded
request may have been performed before the reset. None is performed after
it. The counters, the registers, the head and tail, the arrival flags and
all queues and buffers return to their reset values. The memory keeps its
contents. The register ring goes on forwarding bytes, and every access for
this node during core reset gets status RESET.

``req_ready`` and ``disp_ready`` rise at the third rising edge of ``clk``
that samples ``rst_n`` at 1, so the first transfer can be at the fourth,
and a request in the first cycle in which ``req_ready`` is 1 is accepted
and served.

8.2 Ring reset alone
--------------------

``rr_rst_n`` is synchronous to ``rr_clk``. From the first rising edge of
``rr_clk`` at which it is 0, ``rr_out_valid`` is 0, incoming bytes are
neither forwarded nor decoded, and the node's ring side returns to idle.
The byte received at the first rising edge of ``rr_clk`` with ``rr_rst_n``
at 1 is byte 0 of a packet, and it is forwarded and decoded. The core
domain is not affected.

A ring reset does not reset the crossing. An access that was launched
before the ring reset is completed and performed in the core domain, and
only its reply is lost. The node starts no new access
until the core side of the handshake has returned to idle, and a packet
for this node before then gets status BUSY.

8.3 Core reset during a ring access
-----------------------------------

The core reset state is synchronized into ``rr_clk``, and after a reset the
core side waits until the ring side has seen it. An access that is crossing
when the core enters reset ends with status RESET, or with DONE where the
core performed it before the reset, and a DONE read returns the value that
it read. After reset, the core side takes no request that was raised before
it, and waits until the ring side's request is seen low. An access is
therefore never performed twice. The ring side's crossing state is not
reset by ``rr_rst_n`` and is set by the core reset, so ``rr_clk`` must run
for at least three cycles while the core is in reset after power-up. A
request left over from power-up is then ended, and the handshake returns to
idle at most eight ``rr_clk`` cycles after the later of the rises of
``rst_n`` and ``rr_rst_n``. A packet for this node before then gets status
BUSY or RESET and is not performed.

9. Scan
=======

In scan shift (``scan_en`` 1) the core and ring clocks both run at 10 ns.
The top level has eight chains, ``scan_in[c]`` to ``scan_out[c]``, with
chains 0 to 6 holding ``clk`` flops and chain 7 the ``rr_clk`` flops. Each
bank group has 16 chains, reached through ``scan_part_in`` and
``scan_part_out`` (group g on bits 16g+15 to 16g). Scan flops have only an
inverted output, so a chain may invert the data that it shifts. The two
reset synchronizers are not on a chain. Functional behaviour with
``scan_en`` at 1 is not defined.
