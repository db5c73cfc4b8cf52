.. ===========================================================================
.. integration.rst
.. What chip integration needs from the block
.. ===========================================================================

====================================
Global Data Share: Integration Notes
====================================

1. Block
========

``data_share`` is delivered as one hard macro with the four bank groups
inside it. Its ports and their behaviour are given in the interface
reference, and its floorplan and budgets in the block plan. This note
lists what the chip must provide around it and what it gets from the
block's build.

2. Clocks and Resets
====================

The rules that the chip must keep are given in the following table.

======================= =====================================================
Item                    Rule
======================= =====================================================
``clk``                 900 ps at SS; the clock root is at the south end of
                        the corridor, near the ``clk`` pin
``rr_clk``              4 ns, asynchronous to ``clk``; ``clk`` must run at
                        least twice as fast as ``rr_clk`` for ring replies
                        to arrive in their slots; may stop between packets,
                        and the core does not depend on it
``rst_n``               may be asserted at any time; released synchronously
                        inside; ``rr_clk`` must run for at least three cycles
                        while the core is in reset after power-up
``rr_rst_n``            synchronous to ``rr_clk`` from the ring master, and
                        timed like the other ring inputs (2.0 ns)
scan                    both clocks at 10 ns with ``scan_en`` at 1
======================= =====================================================

3. Dispatcher and Requesters
============================

The dispatcher must number waves consecutively modulo 2^16, send exactly
one record for each wave, and, after a core reset, send no record of a new
wave until every wave recorded before the reset has ended. Every recorded
wave must send exactly one ordered append, and it may send it before its
record is accepted only when the first record after the last core reset has
been accepted and its ID is less than 128 ahead of the head. Launching each
wave only after its record is accepted meets this. A requester matches
responses by tag, and may hold ``rsp_ready`` low for as long as it needs,
since ordered appends do not reserve response entries at issue. The
requesters and the dispatcher are reset with ``rst_n``, because a core
reset discards outstanding requests without a response.

4. Register Ring
================

The node's address is the top-level parameter ``NODE_ADDRESS`` (default
``8'h40``). The ring master sends 11-byte packets to the node and leaves
at least one idle cycle between packets, as the interface reference
gives. The node adds one ``rr_clk`` cycle of latency to every byte that
passes it.

5. Physical
===========

The physical facts that integration needs are given in the following
table.

======================= =====================================================
Item                    Value
======================= =====================================================
outline                 L-shaped, 509.9 x 409.1 um with a 253.9 x 172.8 um
                        notch at the northeast for the wave dispatcher
                        (164,726 um2)
pins                    requester ports on the south edge, port 0 at the
                        west; dispatcher on the two notch edges near the
                        inner corner, standing 0.1 um off the edge; ring and scan
                        on the west edge
routing                 signals on M1 to M7; M8 and M9 carry power only
supplies                ``VDD`` and ``VSS`` on M9 straps, fed from 16 um bump
                        pads on a 50 um pitch for each rail, 65 ``VDD`` and
                        55 ``VSS`` pads over the die (the list in signoff/)
static drop             2.4% of the supply inside the top and 0.6% inside a
                        bank group, so 3% in all
======================= =====================================================

6. Views
========

``make views`` writes the hand-off of each level into
``build/handoff/LEVEL/``. Both levels hand off the same set, in which the
top carries the groups as four instances of the ``bank_group`` cell. Each
timing view is written in a session of its own from constraints without a
driving cell. The files of each level are given in the following table.

=========================== ===============================================
File                        Content
=========================== ===============================================
``LEVEL.gds``               stream, the top's with the group's cell merged
``LEVEL.def``               routed DEF
``LEVEL.lef``               abstract
``LEVEL_CORNER.lib``        timing view at ``slow`` (SS), ``typical`` (TT)
                            and ``fast`` (FF)
``LEVEL.v``                 routed netlist with the physical cells
``LEVEL_logic.v``           routed netlist without the physical cells
``LEVEL_CORNER.spef``       parasitics extracted at each corner
``LEVEL_MODE.sdc``          constraints of ``func`` and ``shift``
``manifest.toml``           size and SHA-256 checksum of every other file,
                            layout run, sign-off run and commit
=========================== ===============================================

The physical cells are those without a signal pin: fill, tap and, at the
top, decap cells. Tie cells drive nets, so they stay in both netlists.
The SDC files source the sign-off command's SDC helper, which the chip's
own timing must provide.

The manifest names the layout run that made the level, the whole sign-off
run that the layout passed, and the commit of the project when the views
were written, with ``dirty = true`` where the working tree had changes
then. ``route_stamp`` is the content stamp of the route stage, which ties
the manifest to one layout. The run table gives the layout run's own
commit.

The LEF, Liberty, SDC and manifest of each level are committed under
``views/LEVEL/``. Their first line names the make target and script that
wrote them, in place of the layout tool's header. The other files are
named in the manifest only. ``make check-views`` holds each hand-off to
its own manifest and to the committed one, and the committed views to
their manifest. The sign-off command's ``rebuilt`` check holds the
committed LEF, Liberty and SDC equal to those just built.

After a new layout of either level, the committed views are made again
with one command, for example
``make views-update LAYOUT_RUN_data_share=BA SIGNOFF_RUN_data_share=S40``.
A run name left out is taken from the committed manifest while the level's
route stamp is unchanged, and is otherwise ``unnamed``. The views
committed now are those of the group's layout of sign-off run S35 (layout
run AG) and of the top's layout run BA, whose manifest names no sign-off
run, since the views were committed before its sign-off run. Figures that
rest on the SRAM views are estimates, because those views are typical
only.
