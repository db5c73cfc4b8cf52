.. ===========================================================================
.. handoff_tech.rst
.. Technology set-up handed to the following blocks
.. ===========================================================================

=======================================
Global Data Share: Technology Hand-off
=======================================

1. Set-up
=========

The technology set-up is built by ``flow/tech/build.tcl`` from the ASAP7
platform installed under ``$FLOW_HOME``. ``make tech`` writes the files
that the flow reads (``build/tech/tech.tcl``, ``tech.mk`` and ``rc.tcl``)
and, from those same files as written, a plain hand-off for the blocks that
start from this flow, in ``build/handoff/tech/``. The hand-off files are
given in the following table. Each begins with a line that names its
generator and the kit it read, with the release tags of the technology LEF,
the cell LEFs and the libraries.

=============== ============================================================
File            Content
=============== ============================================================
``cells.txt``   cell lists, the SLVT limit and the cells placed by role
``corners.txt`` each corner's conditions and libraries
``wires.txt``   per-layer resistance and capacitance of the estimates before
                extraction
=============== ============================================================

The hand-off is derived data and is not committed. ``tech.tcl`` and
``rc.tcl`` are written exactly as before the hand-off was added, because
every layout stage's content stamp hashes them.

2. Cell Lists
=============

The lists in ``cells.txt`` are given in the following table, with their
sizes as ``make tech`` writes them from the installed kit. A list is a line
``list NAME COUNT`` followed by one name or glob pattern a line, and the
file also holds the xp33 cells as a table by function.

====================== ===== ==================================================
List                   Size  Use
====================== ===== ==================================================
``xp33``               60    the xp33 drive of all 30 functions that have
                             one, LVT and SLVT, used nowhere
``dont_use_synthesis`` 64    barred in synthesis: xp33, the flops without a
                             scan twin (``DFFHQx4``, ``DFFLQx4``), scan flops
                             and clock gates
``dont_use``           62    barred in placement, clock tree and repair: xp33
                             and the flops without a scan twin
``clock_buffers``      12    clock-tree buffers, LVT only, none of xp33
``clock_inverters``    19    clock-tree inverters, LVT only, none of xp33
``slvt_cells``         202   every SLVT cell of the libraries, barred except
                             where a stage frees them for timing repair
``physical_only``      20    fill, taps and decap by their LEF class, not
                             counted as instances
``fill_cells``         4     fill of both threshold voltages
====================== ===== ==================================================

SLVT is held to 35% of the instances at each level (``limit slvt_limit_pct``).
An instance is a standard cell, so physical-only cells, macros and
hardened blocks are not counted. The rules themselves are those of the
block plan, section 8.

3. Corners and Wires
====================

The three corners are given in the following table. Their conditions are
the nominal ones in the headers of the kit's libraries, and every library
of a corner agrees on them. Each corner reads the AO, INVBUF, OA, SEQ and
SIMPLE libraries at LVT and SLVT, and the two macro libraries, which are
typical views (0.7 V, 25 C) read at every corner.

======= === ======================= ===============================================
Corner  Tag Conditions              Read by
======= === ======================= ===============================================
slow    SS  0.63 V, 100 C           synthesis (LVT only), every layout stage,
                                    the wire fit and correlation, hand-off views
fast    FF  0.77 V, 0 C             hold repair at clock tree and routing, the
                                    end-of-flow check, hand-off views
typical TT  0.70 V, 25 C            hand-off views, supply drop probes
======= === ======================= ===============================================

``wires.txt`` gives the resistance (kohm) and capacitance (fF) per um of M1
to M9, per cut of V1 to V7, and of the placement estimate for signal and
clock nets, as ``rc.tcl`` sets them. The routing layers carry the fit to
extraction on the routed bank group. M8 and M9 carry power only and have a
resistance and no capacitance. Extraction after routing does not use this
table.

4. Kit Decks
============

The kit's decks and rule files are applied unchanged, at their installed
paths. They are given in the following table.

======================== ================================================= ==========================================
Deck                     Installed path                                    Applied by
======================== ================================================= ==========================================
extraction rules         ``$FLOW_HOME/platforms/asap7/rcx_patterns.rules`` routing, hand-off views, the end-of-flow
                                                                           and slew checks, the wire correlation,
                                                                           through ``tech(rcx_rules)``; the wire fit
                                                                           reads its metal resistance
DRC deck                 ``$FLOW_HOME/platforms/asap7/drc/asap7.lydrc``    the sign-off command's ``drc`` check,
                                                                           which names the deck itself
LVS                      none in the kit                                   the sign-off command's own ``lvs`` check
======================== ================================================= ==========================================

No deck or rule file is copied into the repository or edited. This was
checked in three ways when this section was written. No tracked
file, now or in the history, has a deck or rule extension (``.lydrc``,
``.lylvs``, ``.drc``, ``.lvs``, ``.rules``, ``.rul``, ``.lyt``, ``.lyp``,
``.svrf``, ``.cdl``). None of the 144 tracked files has the SHA-256 of any
of the 196 files of the installed platform. A search for deck content
(``RESOVER``, ``klayout-macro``, ``polygons(``, ``.width(``, ``.space(``)
finds only the wire fit's reader of the extraction rules. The sign-off
configurations add no deck of their own.

Three uses of kit files stand beside the decks and are noted here. The
stream step writes a copy of the kit's KLayout technology file into the
build folder with its LEF list replaced by full paths, because the kit's
file names its LEF relative to the DEF. That file maps layers for the
stream and holds no rules. The top's finishing step runs its own open
extraction with the kit's rules, and first sets the resistance of V1 to V7
in that session's technology, because the rules carry no via resistance.
The platform's pre-route wire table (``setRC.tcl``) is read only as the
starting point of the wire fit.

5. Cell-List Check
==================

``make check-cells`` holds each level's routed netlist, as ``make views``
hands it off in ``build/handoff/LEVEL/LEVEL.v``, to ``cells.txt``. With
``CELLS_STAGE=route`` it reads ``build/LEVEL/route.v`` instead, for a
build without views. Both netlists were the same byte for byte in the
build that gave the results below. ``make signoff`` runs the check after
the views, and CI does not run it. The measures are given in the following table.

============== =================================================================
Measure        Fails on
============== =================================================================
``xp33``       any xp33 cell
``clock_vt``   a clock-tree buffer or inverter that is not LVT, or no clock tree
``slvt_share`` SLVT over 35% of the standard cells
============== =================================================================

Clock-tree cells are found by their connections. The nets are followed
back from every register clock pin (``CLK`` of a kit cell, and a pin ending
in ``clk`` of a macro or hardened block) through buffers, inverters and
clock gates to the clock sources, and then forward from the sources through
the same cells. The forward pass finds branches whose loads were moved
away, and seven such buffers of the top drive no register. The names that the clock tree stage gives its cells
(``clkbuf_``, ``clock_trunk_``, ``clock_group_delay_``, ``macro_clock_``)
are counted as a cross-check only.

Instances are counted as the layout measures check counts them for its
SLVT share, without taps, fill and decap, so the two agree to the cell on
the same layout. A netlist whose instance statements are not all read, or
a ``cells.txt`` line that is not understood, fails the check.

``make check-cells-faults`` makes three faulty copies of the group's
netlist with ``tests/cases/cell_faults.py``. One inverter takes its xp33
drive, one clock-tree buffer chosen by its ``clkbuf_`` name takes its SLVT
twin, and LVT cells off the clock tree take their SLVT twins until the
share is one point over the limit. Each copy must fail on its own measure
and pass the other two, and the netlist they come from must pass all three.

6. Results
==========

The check's results on the hand-off netlists of the top of layout run AY
and of the bank group in the same build, whose figures match those of run
AG, are given in the following table. The layout measures check, run on the same routed layouts, counts
the same SLVT cells and standard cells at both levels.

============== =============== ====== =========== ================= ====
Level          Standard cells  SLVT   SLVT share  Clock-tree cells  xp33
============== =============== ====== =========== ================= ====
``bank_group`` 41,898          6,413  15.306%     390, all LVT      0
``data_share`` 118,515         27,020 22.799%     1,936, all LVT    0
============== =============== ====== =========== ================= ====

The three faulty copies of the group's netlist fail as given in the
following table, each on its own measure only.

============== ===================================================== ===============
Copy           Fault                                                 Result
============== ===================================================== ===============
xp33           ``_33823_`` from ``INVx1`` to ``INVxp33`` (SLVT)      ``xp33`` 1
clock SLVT     ``clkbuf_0__06164_`` from ``BUFx16f`` LVT to SLVT     ``clock_vt`` 1
SLVT share     8,671 cells from LVT to SLVT                          36.002%
============== ===================================================== ===============
