.. ===========================================================================
.. flow.rst
.. Layout flow, its files, targets and checks
.. ===========================================================================

=======================
Global Data Share: Flow
=======================

1. Design
=========

The flow takes each level of the global data share from RTL to a routed,
extracted and streamed layout on ASAP7 at 900 ps. The bank group is
synthesized and laid out first. Its abstract and timing views then stand
for it in the synthesis and layout of the top, where it is placed four
times. Every layout stage is an OpenROAD Tcl script run by the layout
command of the tools' make include, and the stages of both levels share
one library of scripts.

The files fall into the three groups of the following table. A block
that starts from this flow keeps the first two groups and copies and
rewrites the third.

================= ============================================================== ====================
Group             Files                                                          Next block
================= ============================================================== ====================
flow library      ``flow/flow.mk``, ``flow/measures.mk``, ``flow/flat.mk``,      kept
                  ``flow/cells.mk``, ``flow/lib.tcl``, ``flow/scan.tcl``,
                  ``flow/stages/*.tcl``, the check, timing, hand-off and
                  picture scripts of ``flow/``
technology set-up ``flow/tech/build.tcl`` and ``rc_fitted.tcl``, with the fit    kept
                  and correlation scripts ``fit_rc.tcl``, ``fit_sweep.tcl``,
                  ``fit_table.tcl``, ``correlate.tcl``, ``stage_slack.tcl``,
                  ``margins.tcl``, ``rc_check.tcl`` and ``rc_timing.tcl``
per-block files   ``flow/LEVEL/setup.tcl``, ``floorplan.tcl``, ``clock.tcl``,    copied and rewritten
                  ``eco.tcl`` and the optional ``nets.tcl``, ``finish.tcl``,
                  ``decap.tcl`` and ``extract.tcl``, with
                  ``constraints/LEVEL/func.sdc`` and ``shift.sdc``
================= ============================================================== ====================

Section 5.3 lists the places where the library still names this block,
which a next block must edit as well.

2. Technology Set-up
====================

``make tech`` runs ``flow/tech/build.tcl``, which reads the installed ASAP7
platform under ``$FLOW_HOME`` and writes three files to ``build/tech/``.
``tech.tcl`` holds the ``tech(...)`` settings, ``tech.mk`` the slow LVT
libraries and the macro views for synthesis, and ``rc.tcl`` the wire table
of the estimates before extraction. ``rc.tcl`` is the committed
``flow/tech/rc_fitted.tcl`` with the resistance of M8 and M9 added, which
the platform leaves out. The committed table is still the one fitted on
the routed bank group of layout run C against the flow's own extraction.
The table fitted on both levels against sign-off's parasitics is not in
the flow yet (section 10).

The same command writes the set-up's hand-off for the blocks that follow
into ``build/handoff/tech/``: ``cells.txt``, ``corners.txt`` and
``wires.txt``. These files are written from ``tech.tcl`` and ``rc.tcl`` as
read back, and Technology Hand-off, sections 1 to 3, gives their content.
Adding them left ``tech.tcl`` and ``rc.tcl`` unchanged byte for byte
(commit dbfa60c), so no stage stamp moved.

From commit 7149002 neither file holds an absolute path of the checkout
or the build folder: ``tech(rc)`` names ``rc.tcl`` under the build
folder's path as make passes it (``build/tech``), and the first line of
``rc.tcl`` names the fitted table by its path in the checkout. Every
stage stamp hashes both files (section 9.5). Layout run BD-b was built
in a second checkout from a copy of the main build folder, and no group
stage ran again there.

The ``tech(...)`` settings are kit-wide. Every layout and check script
reads them through ``flow/lib.tcl`` or by sourcing ``tech.tcl``. They are
given in the following table.

============================== =======================================================
Setting                        Content
============================== =======================================================
``tech_lef``, ``cell_lefs``    technology LEF, LVT and SLVT cell LEFs
``macros``, ``macro_lefs``,    ``fakeram_256x64`` and ``fakeregfile_128x64``
``macro_libs``
``libs,CORNER,VT``             NLDM libraries of the five families, at ``slow``,
                               ``fast`` and ``typical``, in LVT and SLVT
``dont_use``                   every xp33 cell, and ``DFFHQx4`` and ``DFFLQx4``, which
                               have no scan twin
``dont_use_synthesis``         ``dont_use`` with the scan flops and clock gates,
                               which only scan insertion and the RTL place
``slvt_cells``                 every SLVT cell, barred outside setup repair
``slvt_limit_pct``             35, the SLVT share of instances at every level
``clock_buffers``,             LVT ``BUFx*``, ``INVx*`` and ``CKINVDCx*`` cells, xp33
``clock_inverters``            aside
``clock_root_buffer``          ``BUFx16f_ASAP7_75t_L``
``hold_buffer``, ``tie_high``, LVT ``BUFx2``, ``TIEHIx1`` and ``TIELOx1``
``tie_low``
``tap_cell``                   ``TAPCELL_ASAP7_75t_L``, also the end cap
``fill_cells``                 ``FILLER`` and ``FILLERxp5`` in LVT and SLVT, for the
                               implant layers, and no decap
``scan_flop``                  ``SDFHx1_ASAP7_75t_L``
``site``, ``tracks``           ``asap7sc7p5t`` and the platform's track script
``rcx_rules``                  the platform's extraction rules
``rc``                         ``build/tech/rc.tcl``
============================== =======================================================

No per-block file sets them, but a level may add to ``tech(dont_use)``
in its own ``setup.tcl``. The top bars the DC clock gates (``ICGx*DC``) there, whose enable setup at SS is
75 to 85 ps against 41 to 47 ps for the others. The macro list is written
in ``build.tcl``, so a block with other macros must add them there.

The SDC files source ``/opt/signoff/sdc.tcl``, which comes with the
sign-off command and gives ``at_mean_arrival``. Port budgets count from
the mean clock arrival at the registers once ``::clock_tree_built`` is
set, which the flow does in every session behind the tree.

3. Stages and Databases
=======================

3.1 Stages
----------

Each level runs the stages of the following table. Files are under
``build/LEVEL/`` and stage scripts under ``flow/`` unless a path is given
in full, and every database that a stage saves is written as ``.odb``,
``.def`` and ``.v`` of one name.

========= ============================= ================================ ==================================
Stage     Script                        Reads                            Writes
========= ============================= ================================ ==================================
synthesis ``tools/synth.tcl``           RTL, ``func.sdc``, the set-up,   ``synth/netlist.v``
                                        at the top the group's slow view
floorplan ``stages/floorplan.tcl``      ``synth/netlist.v`` at SS        ``floorplan``
place     ``stages/place.tcl``          ``floorplan.odb`` at SS          ``place``, trial route report
                                                                         and congestion map
cts       ``stages/cts.tcl``            ``place.odb`` at SS and FF       ``cts``
route     ``stages/route.tcl``          ``cts.odb`` at SS and FF, clocks ``global_route``, ``route``
                                        propagated
abstract  ``stages/abstract.tcl``       ``route.odb``, ``abstract.sdc``, ``abstract/LEVEL.lef``,
                                        one corner a session             ``abstract/LEVEL_CORNER.lib``
views     ``stages/views.tcl``,         ``route.odb``, one corner a      ``build/handoff/LEVEL/``
          ``flow/netlist.tcl``,         session, the level's abstract,   (section 3.3)
          ``flow/handoff.py``           Liberty views and constraints
stream    platform's ``def2stream.py``, ``route.def``, the cells'        ``LEVEL.gds``
          ``flow/merge_gds.py``         layouts
========= ============================= ================================ ==================================

The floorplan stage swaps every ``DFFHQN`` flop for the ``SDFH`` of the
same drive and threshold voltage, stitches the chains in netlist order
and sources the level's ``floorplan.tcl``. The place stage places with
timing, stitches the chains again by band and places again
incrementally. It then repairs design rules, and setup with SLVT free,
saves, and runs a trial route of a copy. The cts stage sources the
level's ``clock.tcl`` and stitches the chains a third time, by clock
leaf. It reads the SDC again with propagated clocks and repairs setup
with SLVT free and then hold.

The route stage takes these steps in turn:

* routing layers, and the level's ``nets.tcl`` where it exists
* global routing, its congestion map and the ``global_route`` report
* the level's ``eco.tcl`` inside an incremental global route, and the
  ``global_route_repaired`` report
* ``global_route.odb`` saved, and the stage stopped if setup slack is
  under ``level(route_slack_floor)``
* detailed routing, and the level's ``finish.tcl`` where it exists
* fill, supply connection and a placement check
* ``route.odb`` saved, then timing-grade extraction and the ``route``
  report

The global-route database is therefore saved even when the gate stops
the stage, and ``make check-route-LEVEL CHECK_STAGE=global_route`` reads
it. A stopped stage leaves the ``route.odb`` of its last good run in
place, and a check that names no database as a prerequisite will read
that one. Extraction comes after the save, because it drops the router's
patches.

Each stage writes ``reports/STAGE.rpt`` with instances, SLVT share,
cell, macro and core area, utilization, setup WNS and TNS and hold WNS.
Beside it stand the worst endpoints (``STAGE.ends.rpt``), the worst paths
with slews and loads (``STAGE.paths.rpt``) and the failing endpoints
(``STAGE.failing.tsv``). The other reports are ``cts.skew.rpt``,
``cts.hold.rpt``, ``place.congestion.map``, ``route.congestion.map``,
``route.hold.rpt`` and ``route.drc.rpt``, which the end-of-flow check
reads. Each stage's log is ``logs/STAGE.log``.

The group's views are written from ``abstract.sdc``, which is
``func.sdc`` without ``set_driving_cell``, since the driving cell would
count into every arc of the timing model. The LEF is written at the slow
corner. The top is streamed with the group's cell left empty, and
``flow/merge_gds.py`` then fills that cell from the group's stream. The
group's own stream passes through the same script with no block. The
script writes both streams without time stamps (commit af6f544), so a
stream made again from the same layout keeps its checksum. The SRAM and
the register file have no layout and stay empty cells in both streams.

3.2 Content stamps
------------------

A stage reruns when the content of its inputs changes, not their dates.
Its rule always runs a stamp recipe, which hashes the input files and
rewrites ``STAGE.hash`` only when the hash differs, and the database
depends on that stamp. A ``touch`` reruns nothing, and an edit of a
comment alone reruns the stage. The files that each stamp holds are given
in the following table (paths under ``build/``).

============================ ===============================================================
Stamp                        Content hashed
============================ ===============================================================
``tech/tech.hash``           ``build.tcl``, ``rc_fitted.tcl`` and the path in ``$FLOW_HOME``
``LEVEL/synth.hash``         the RTL (both levels' at the top), ``func.sdc``,
                             ``tools/synth.tcl``, ``tech.tcl`` and ``rc.tcl``, and at the
                             top the group's slow view
``LEVEL/STAGE.hash``         the upstream database or netlist, the level's stage files,
                             ``flow/lib.tcl``, ``flow/scan.tcl``, the hooks file,
                             ``tech.tcl``, ``rc.tcl``, ``flow/stages/STAGE.tcl``, the
                             level's ``setup.tcl`` and ``func.sdc``, and at the top the
                             group's LEF and its three Liberty views
``bank_group/abstract.hash`` ``route.odb``, ``abstract.sdc``, ``abstract.tcl``, the
                             library files above and the name of the stage read
============================ ===============================================================

The level's stage files are ``floorplan.tcl`` for the floorplan stage,
none for placement, ``clock.tcl`` for the tree, and for routing
``eco.tcl`` with whichever of ``nets.tcl``, ``decap.tcl``,
``extract.tcl`` and ``finish.tcl`` exist. An edit of ``flow/lib.tcl``,
the hooks file or the set-up therefore lays out both levels again, and a
group layout that changes its slow view synthesizes the top again.
``shift.sdc``, the check scripts and the flat timing scripts are in no
stamp.

The streams, the top's views, the hand-off views and the bump list follow
dates, not stamps. Flat timing's sessions depend on the hand-off netlists
and parasitics of both levels (commit 91f3d5d), whose rules follow the
routed databases. ``make fit-rc`` copies its table over
``flow/tech/rc_fitted.tcl`` in the source tree, which changes the set-up
and with it every stage of both levels.

3.3 Hand-off views
------------------

``make views`` writes each level's hand-off into ``build/handoff/LEVEL/``.
Integration Notes, section 6, gives the files. The routed netlist without
physical cells (``LEVEL_logic.v``) is written by ``flow/netlist.tcl``,
which leaves out every master without a signal pin. ``flow/handoff.py``
copies the LEF, Liberty and SDC files with a first line that names the
make target and script, in place of the layout tool's header, and writes
``manifest.toml``. The manifest gives the size and SHA-256 checksum of
every file, the layout run, the sign-off run, the commit and whether the
working tree was dirty, and the route stage's content stamp.

``make views-update`` writes both manifests first and then copies the
LEF, Liberty, SDC and manifest of each level into ``views/LEVEL/`` for
committing (commit 50734ef). A second copy made before the first manifest
would find the first copy as a dirty tree. Run names are given as
``LAYOUT_RUN_LEVEL`` and ``SIGNOFF_RUN_LEVEL``. A name left out is taken
from the committed manifest while the route stamp is unchanged, and is
otherwise ``unnamed``. A rebuild that changes no file keeps the commit of
the manifest before it.

The views committed now are those of the group's layout run AG (sign-off
run S35) and of the top's layout run BA, committed at commit a08a910. The
top's manifest names no sign-off run, since the whole run on run BA is not
yet recorded.

4. Make Targets
===============

The targets of the flow and what each rebuilds are given in the following
table. A check that names a database as a prerequisite can start the
stages behind it, and the others read what is there.

========================== ==================================================================
Target                     Rebuilds or runs
========================== ==================================================================
``all``, ``route``         both levels through the route stage, with synthesis and the
                           group's views as the top needs them
``STAGE-LEVEL``            one stage of one level, for example ``route-bank_group``
                           (``floorplan``, ``place``, ``cts`` or ``route``)
``floorplan``, ``place``,  that stage of both levels
``cts``
``tech``                   the set-up, and its hand-off in ``build/handoff/tech/``
``synth``                  both netlists
``abstract``               the group's LEF and Liberty views from ``ABSTRACT_STAGE``
                           (``route`` unless set)
``gds``                    both streams
``bumps``                  ``signoff/data_share.bumps.toml``, a committed file, from the
                           top's floorplan
``views``, ``views-LEVEL`` ``build/handoff/LEVEL/`` with its manifest (section 3.3)
``views-update``,          the views of both levels, then their LEF, Liberty, SDC and
``views-update-LEVEL``     manifest copied to ``views/LEVEL/``
``pictures``               ``place.png`` and ``route.png`` of each level, and
                           ``runs/pictures/LEVEL_STAGE.png`` for a record
``check-floorplan``        the placed databases of both levels, then the check
``check-route``,           the ``CHECK_STAGE`` database (``route`` unless set), then the
``check-route-LEVEL``      check, with ``CHECK_SDC`` and ``CHECK_LOG`` to override the
                           constraints and the log
``check-route-faults``     the group's check on constraints that name a missing port
``check-layout``,          the check alone, on ``CHECK_STAGE`` or ``LAYOUT_DIR_LEVEL``
``check-layout-LEVEL``
``check-layout-faults``    faulty copies of the routed group and the placed top
``check-cells``,           the cell lists of ``cells.txt`` held on the hand-off netlist
``check-cells-LEVEL``      (``CELLS_STAGE`` reads a stage's netlist), no stage rebuilt
``check-cells-faults``     three faulty copies of the group's netlist
``check-views``            each hand-off against its own and the committed manifest,
                           and the committed views against theirs
``check-views-faults``     copies of the group's hand-off with a file removed and a
                           file changed
``flat-timing``            the hand-off netlists and parasitics of both levels where
                           out of date, then flat timing (``FLAT_MODE``, ``FLAT_SET``),
                           and ``flat-trial-inputs`` copies a trial set
``flat-timing-faults``     the flat timing sessions on faulty inputs
``correlate-faults``       the group's correlation on a table with three times each
                           capacitance, which must fail on the mean delay error, and
                           the sign-off report check on a report of another layout
``correlate-LEVEL``        each stage's database timed with the table, the routed
                           database against sign-off's SPEF and the flow's extraction,
                           the stage margins, and each stage's worst slack less the
                           margin in force in ``setup.tcl`` against sign-off's, on what
                           is in the build folder
``fit-rc``                 the wire fit on both levels' routed databases against
                           sign-off's SPEF, copied over ``flow/tech/rc_fitted.tcl``
``slew-compare-LEVEL``     the flow's slews against a sign-off run's SPEF (``SLEW_SPEF``)
``ir-probe``               the top's route stage where out of date, then the drop of each
                           grid variant
``verif``                  equivalence, scan shift, reset and their faults on the last
                           netlist of each level
``equiv-mutants``          the proofs of the surviving mutants and their controls
``ci``                     ``scripts/ci.sh`` (section 7)
``signoff``                route, streams, group views, hand-off views and bumps, the
                           sign-off command on both levels, then the project's own checks
========================== ==================================================================

``make signoff`` runs every one of its steps and lists those that failed
in ``build/signoff_failed.txt``, then fails at the end if any did (commit
57989d5). Its prerequisites are still built first, so a failure in
routing, streaming or writing the views stops it before any check. The
targets ``lock``, ``rtl-lint``, ``signoff-early`` and ``clean-level``,
which had no rule, were dropped at the same commit. CI calls the sign-off
command's lock and early checks directly.

``correlate-LEVEL`` and ``fit-rc`` name no routed database and no
sign-off output as a prerequisite. They read whatever stands in
``build/LEVEL/`` and ``build/signoff/LEVEL/``. The SPEF must name the
level and leave no more than 0.5% of the drivers bare, but nothing checks
that it was extracted from the layout read beside it. Run after a new
layout and before its sign-off run, they can pair the new layout with the
previous layout's parasitics. This was read from the scripts and not run.

5. Per-block Files
==================

5.1 Files
---------

The files of ``flow/LEVEL/`` and what each must do are given in the
following table.

================= ============================ ===========================================================
File              Sourced by                   Must do
================= ============================ ===========================================================
``setup.tcl``     every stage, the floorplan,  set the ``level(...)`` settings of section 5.2, and define
                  layout and end-of-flow       ``level_stitch {bands {order scan_order}}``, which cuts the
                  checks, the correlation and  scan flops into the level's chains with ``scan_stitch``
                  the slew comparison
``floorplan.tcl`` the floorplan stage          outline, macros, taps, pins, supply grid, routing layers
                                               and port buffers, on the linked and scan-swapped netlist
``clock.tcl``     the cts stage                build the tree and leave every new cell placed and joined
                                               to the supplies
``eco.tcl``       the route stage, inside an   repair on global routes and leave a legal placement
                  incremental global route
``nets.tcl``      the route stage, before      layer ranges of nets (optional)
                  global routing
``finish.tcl``    the route stage, after       repairs on the routed layout, each change routed again
                  detailed routing             (optional)
``decap.tcl``     the top's ``finish.tcl``     decap cells in the open areas (optional)
``extract.tcl``   the top's ``finish.tcl``, in open extraction of a routed DEF to SPEF (optional)
                  a session of its own
================= ============================ ===========================================================

``bumps.py`` and ``ir_probe.tcl`` are the top's own and stand apart from
the stages. Each level's constraints are ``constraints/LEVEL/func.sdc``,
which every stage reads, and ``shift.sdc``, which flat timing and
sign-off read. Both are arranged by clock and interface.

5.2 Settings
------------

The settings that the flow library and its checks read are given in the
following table with each level's value. A level must set every setting
that has a value in both columns.

=============================== ========================================================== ========== =======================
Setting                         Read by                                                    bank_group data_share
=============================== ========================================================== ========== =======================
``utilization``                 floorplan check, group floorplan                           0.62       not set
``core_margin``                 floorplans, floorplan and layout checks                    1.08 um    1.08 um
``macro_halo``                  floorplans, floorplan check                                1.5 um     1.5 um
``density``                     place stage, floorplan check                               0.68       0.40
``place_options``               place stage                                                none       ``-routability_driven``
``chains``                      place and cts stages, floorplan check                      16         7 (``clk``)
``place_setup_margin``          place stage                                                70 ps      100 ps
``cts_setup_margin``            cts stage                                                  35 ps      20 ps
``cts_hold_margin``             cts stage                                                  6 ps       25 ps
``global_route_setup_margin``   ``eco.tcl``                                                25 ps      40 ps
``global_route_hold_margin``    ``eco.tcl``                                                6 ps       10 ps
``route_setup_margin``          ``finish.tcl``                                             5 ps       10 ps
``route_hold_margin``           ``finish.tcl``                                             6 ps       5 ps
``global_route_repair_rounds``  ``eco.tcl``                                                not set    2
``signal_layers``               place and route stages, wire correlation, floorplan check  M2-M6      M2-M7
``clock_layers``                as ``signal_layers``                                       M4-M6      M4-M7
``layer_adjustment``            place and route stages                                     0.25       0.25
``route_slack_floor``           route stage                                                -10 ps     -10 ps
=============================== ========================================================== ========== =======================

The top's chain count leaves out chain 7, which its ``level_stitch``
stitches apart on ``rr_clk``, and the floorplan check adds it back. The
group's floorplan also reads ``pin_channel``, ``stack_gap``,
``min_strip`` and ``pin_layers``. The top's other settings are read only
by its own files, as the following table gives.

================= =======================================================================
Top file          Settings
================= =======================================================================
``floorplan.tcl`` ``band_wires``, ``corridor_wires``, ``north_wires``, ``track_use``,
                  ``group_channel``, ``file_setback``, ``file_clearance``,
                  ``file_strap_pitch``, ``top_strap_pitch``, ``pin_layers``,
                  ``side_layers``, ``port_region_depth``, ``port_buffer_strip``,
                  ``foot_keepout``
``clock.tcl``     ``gate_registers``, ``gate_share``, ``gate_kept``, ``trunk_buffer``,
                  ``trunk_layers``, ``tap_delay_buffer``, ``tap_delay_step``,
                  ``file_read_lift``, ``group_balance``
``nets.tcl``      ``long_net_span``, ``late_net_span``, ``late_net_slack``,
                  ``long_net_layers``, ``late_net_detour``, ``detour_allowance``
``eco.tcl``       ``global_route_setup_margin``, ``global_route_hold_margin``, ``slew_margin``,
                  ``global_route_repair_rounds``
``finish.tcl``    ``notch_pin_gap``, ``slew_limit``, ``slew_sizing``, ``cut_resistance``,
                  ``repeater_span``, ``repeater_cell``, ``slew_rounds``,
                  ``group_balance``, ``group_trim_cells``, ``group_tolerance``, and
                  ``group_view_bias``, which the file sets itself
``decap.tcl``     ``decap_cells``, ``decap_cell_gap``, ``decap_macro_gap``
================= =======================================================================

5.3 Shared files that name this block
-------------------------------------

The library is not yet free of this block. A next block must edit the
following files as well as its own:

* ``flow/flow.mk``, which names both levels, the group's RTL and view
  folder, the macro LEFs of the streams and each level's stream rule
* ``flow/flat.mk``, which names the group and its four instances
* ``flow/cells.mk``, whose rules and faults name both levels
* the Makefile's ``check-route-faults``, written on the group's
  constraints
* ``flow/check_floorplan.tcl``, whose targets (chains, top layer,
  starting utilization) and pin sides are written by level name
* ``flow/check_layout.tcl``, whose limits are written by level name,
  among them the top's channel widths
* ``flow/measures.mk``, whose faults are made from the group and the top
* ``flow/tech/build.tcl``, which lists the two macros
* ``verif/verif.mk``, whose chains, clocks and boxes are given by level

The floorplans also carry kit values of their own (row height 0.270 um,
site width 0.054 um, the track offsets and pitches of M3 to M6), which
the set-up does not provide.

6. Repairs and Finishing
========================

6.1 Bank group
--------------

The group has one repair file, ``eco.tcl``. It runs in the route stage on
the global routes of the tree database, inside an incremental global
route. It first holds the net of ``rst_n``, so that the port keeps its
one buffer through the repairs (from commit 5d99d4b, layout run BH; run
S41 had failed sign-off's port-buffer item when the repair rebuffered that
net). It then repairs setup with ``global_route_setup_margin`` in hand and
SLVT free, then hold with ``global_route_hold_margin`` in hand and SLVT
barred, and legalizes the placement. The group's route stage then routes
in detail and sources ``finish.tcl``, which repairs setup and hold on the
flow's extraction of the routed wires in up to ``route_repair_rounds``
rounds with the detailed route stage's margins, each round routed again
and kept only where it gains (from commit da9dcb9, layout run BC). The
stage then places fill and extracts. The repair runs inside the route
stage, on its routed database before the save, and not as a stage with a
database of its own.

6.2 Top
-------

The top repairs in three files. The steps, the database and parasitics
that each works on, and what each repairs are given in the following
table.

==================== ========================= ====================================================
Step (file)          Works on                  Repairs
==================== ========================= ====================================================
long nets            tree database, placement  holds nets over 80 um, and nets over 40 um whose
(``nets.tcl``)       estimate                  driver has under 100 ps of setup slack, to M4-M7;
                                               bounds the routed length of such late nets of over
                                               10 um span to 1.5 times the span and 10 um
repairs on global    global routes and their   round 1: slew and capacitance, then setup with
routes (``eco.tcl``) estimate                  ``global_route_setup_margin`` (40 ps) in hand, both
                                               with SLVT free, then hold with
                                               ``global_route_hold_margin`` (10 ps), then the long
                                               nets again; round 2, on the incremental global
                                               routes of round 1 while their slack is under the
                                               margin: the same without the slew repair
dispatcher pins      routed database           moves the 18 dispatcher pins 0.1 um off the notch
(``finish.tcl``)                               and routes their nets again
routed repair        extracted routed wires    three rounds of setup and hold with
                                               ``route_setup_margin`` and ``route_hold_margin``
                                               (10 and 5 ps) in hand, each routed and kept only
                                               where it gains
scan enable tree     extracted routed wires,   slew and capacitance in two rounds with 10% of each
                     ``scan_en`` free          limit in hand, then ``scan_en`` held again
slew repeaters       the open extractor's SPEF loads over 90% of 320 ps in up to three rounds, by a
                     of the routed DEF         repeater on nets over 100 um, a larger buffer, or a
                                               buffer after the driver
group clock trim     extracted routed wires,   resizes each group's delay chain while that lowers
                     the group's slow and fast the larger of its offsets from the top registers'
                     views                     mean at SS and at FF, to within 3 ps where it can
decap                the finished layout       decap cells in free runs of sites 1.08 um from cells
(``decap.tcl``)                                and 10.8 um from macros
==================== ========================= ====================================================

The slew and trim steps lock every cell that they do not change,
legalize, remove the wires of the nets that they touched and route those
again through an incremental global route and a detailed route. Decap comes
last, because the routed repair took decap cells placed before it for
fill, and its rounds then failed (runs AR to AT). The timing rounds rest
on the flow's own extraction, and only the slew step reads the open
extractor that sign-off uses.

The trim takes each group's latest register path from the slow view and
its earliest from the fast view, both at the slew at the group's clock
pin, and sets them against the top registers' late and early means. Each
offset is corrected by what flat timing of layout run AY read beyond the
estimate, 6.4 ps at SS and 0.5 ps at FF (``level(group_view_bias)``).
These corrections are constants of one layout, and a new group layout or
new views call for a new measurement (Layout Runs, section 3.19).

6.3 A next block's files
------------------------

A next block starts from the group's ``eco.tcl`` and adds the top's
steps only where a run of its own has shown the need. These rules hold
for the files:

* ``eco.tcl`` runs between ``global_route -start_incremental`` and
  ``-end_incremental``, must end with ``detailed_placement``, and must
  bar SLVT again with ``flow_bar_slvt`` after freeing it.
* Its margins are ``global_route_setup_margin`` and
  ``global_route_hold_margin`` of ``setup.tcl`` (section 5.2), and those
  of ``finish.tcl`` are ``route_setup_margin`` and ``route_hold_margin``.
* ``finish.tcl`` finds ``bottom`` and ``top``, the signal layer range,
  set by the route stage. Every ``detailed_route`` it calls must write
  ``reports/route.drc.rpt``, which the end-of-flow check reads.
* A change after the last detailed route must add no signal pin, as the
  decap cells add none.
* The top's ``eco.tcl`` calls ``level_long_nets`` of ``nets.tcl``, so
  the two files are copied together.
* The repair prices that the top's ``eco.tcl`` sets stay in force in
  ``finish.tcl``.

A new optional file is hashed from the next ``make`` on, since the stamp
finds it by name.

7. Checks
=========

The project's own checks are given in the following table, with the
place where each runs and the target that shows it failing on a faulty
input. ``make ci`` runs ``scripts/ci.sh`` on every landing, and signoff
stands for ``make signoff``, which runs them after the sign-off command
on both levels. Of the fault targets, CI runs ``check-layout-faults``,
``verif-faults`` and ``verif-copy-faults``, and the others are run by
hand.

================== =========================== =========== =================================================
Check              Target                      Runs in     Seen to fail on a faulty input
================== =========================== =========== =================================================
floorplan and scan ``check-floorplan``         CI, signoff by itself, on copies of the group's placed DEF
                                                           with a macro rotated and with a pin moved north
end-of-flow        ``check-route-LEVEL``       CI, signoff ``check-route-faults``, on the group's
                                                           constraints with an input delay on a port that
                                                           the group does not have (commit 57989d5)
layout measures    ``check-layout-LEVEL``      CI, signoff ``check-layout-faults`` (CI), on SLVT share, a
                                                           small core, a narrow corridor and a wide channel
cell lists         ``check-cells-LEVEL``       signoff     ``check-cells-faults``, on copies of the group's
                                                           netlist with an xp33 inverter, an SLVT clock
                                                           buffer and SLVT at 36.0%
hand-off views     ``check-views``             signoff     ``check-views-faults``, on copies of the group's
                                                           hand-off with one file removed and one changed
committed views    the sign-off command's      signoff     none
                   ``rebuilt`` check
equivalence        ``equiv-LEVEL``             CI, signoff ``verif-faults`` (a gate of another function),
                                                           ``verif-copy-faults`` (a gate copy with a foreign
                                                           enable)
scan shift         ``scan-sim``                CI, signoff ``verif-faults`` (chain links swapped, a scan
                                                           input tied)
four-state reset   ``reset-sim``               CI, signoff ``verif-faults`` (a control flop without reset)
flat timing        ``flat-timing``, also       signoff     ``flat-timing-faults``, on a cut SPEF, a group
                   ``FLAT_MODE=shift``                     module left out, a 300 ps clock, group
                                                           constraints without their macro derates and a
                                                           group 25 ps late
wire correlation   ``correlate-LEVEL``         signoff     ``correlate-faults``, a table with three times
                                                           each capacitance (written by
                                                           ``tests/cases/rc_faults.py``) on the group, and a
                                                           sign-off report of another layout
                                                           (``tests/cases/report_faults.py``); seven
                                                           inputs by hand (Wire Correlation and Margins,
                                                           section 10)
slew comparison    ``slew-compare-data_share`` signoff     none, since it reports and judges nothing
mutant proofs      ``equiv-mutants``           by hand     ``equiv-mutant-fault`` (mutant 20 and mutant 101
                                                           inverted)
stage gates        every stage                 CI, signoff none, though an SLVT share over 35% and setup
                                                           under ``route_slack_floor`` stop a stage
================== =========================== =========== =================================================

The end-of-flow check holds each routed level to a timing view for every
macro master, no unconstrained endpoint, legal macros, every supply pin
connected, every net routed, no router marker, no constraint name that
matches nothing, and no negative slack at SS (setup) or FF (hold) that
``signoff/pending`` does not list as ``LEVEL:slack``. CI passes a failing
step as listed where ``signoff/pending`` holds a row under the step's
name. The pending list holds no row since layout run BA. Its fault target
covers the constraint names alone, and the other measures of the check
have none.

Flat timing reads the hand-off netlists and parasitics of both levels and
the group's SRAM derates from the group's constraints of the same mode,
which the top's constraints leave out (commit 116e080). The session fails
(``block_derates``) where it finds none. Its summary still judges the group
clock means without reading the pending list. On layout run BA the
``group_clocks`` check passed at SS and FF, with every group within
7.3 ps of the top registers' mean (Flat Timing Record, section 7); on
layout run BK it fails at FF, ``u_group0`` 11.7 ps before the mean
(section 8 of that record), which ``signoff/pending`` lists.

The cell-list check holds each hand-off netlist to ``cells.txt``, as
Technology Hand-off, section 5, describes. It names no netlist as a
prerequisite, so it never starts a stage, and a missing netlist fails.
The views check and the sign-off command's ``rebuilt`` check need the
hand-off, which CI does not build, so both run in ``make signoff`` alone.
No run record yet gives the output of ``check-views``,
``check-route-faults`` or ``check-views-faults``, and the cell-list
check's recorded results are on the hand-off of layout run AY
(Technology Hand-off, section 6), not of run BA.

The sign-off command's own lock, design, coverage, bench and mutant checks
and its early checks on the placed layouts run in CI as well. Its whole
runs are left to ``make signoff``, since the top's takes about two hours.

8. Tools
========

Every file that names the synthesis, layout, simulation or equivalence
tool, or holds their commands, options or messages, stands in ``tools/``.
Tools, sections 1 and 2, gives the version of each tool and the step that
each runs. The layout scripts keep to OpenROAD's commands. OpenROAD
itself draws the pictures, runs the floorplan check and makes the open
extraction of the top's slew step. OpenSTA runs flat timing, and KLayout
writes the streams. Python runs the stream merge, the hand-off manifest,
the views check and the cell-list check.

Where the layout tool's own commands serve a step, they stand in the
hooks file of ``tools/``, behind the procedures in the following table,
which ``flow/lib.tcl`` sources. A tool without those commands must supply
the procedures.

============================= ===========================================================
Procedure                     Step
============================= ===========================================================
``flow_extract``              timing-grade extraction of the routed wires
``flow_check_routability``    trial route of a copy of the placed design, with its report
``flow_failing_paths``        failing endpoints as a table
``flow_net_layers``,          layer range of named nets, and its removal
``flow_net_layers_reset``
``flow_repair_prices``        area paid for slack, and spaced tracks for late long nets
``flow_repair_routed``        rounds of repair on extracted routed wires, each routed and
                              kept only where it gains
``flow_repair_routed_limits`` the same for slew and capacitance alone
============================= ===========================================================

9. Traps
========

9.1 Floorplan
-------------

The traps of the floorplans are listed below, each with the run that
showed it.

* Abutted stacked SRAMs left an M4 spacing marker at every joint, since
  the upper macro's lowest pin lay 48 nm from the lower one's blockage.
  Stacked macros keep a gap of 2.16 um (group run A).
* The group's ports met logic directly at 302 request inputs, and later at
  its 12 chain outputs. Every port is buffered in the floorplan, and each
  chain output leaves through a buffer that stitching keeps (sign-off runs
  S4 and S7).
* Row pieces under 14 um get no tap. They are dropped, which leaves the
  channel between ``u_group1`` and ``u_group2`` plain (run E).
* The first cut counts left out the ordering unit's traffic and most
  responses, and global routing overflowed the corridor's foot and then
  the band. Both are now sized from counted wires (runs V and X).
* Dispatcher pins drawn against the notch left 36 end-of-line violations,
  since the router takes the notch for an obstruction (run AA). Drawn
  0.1 um further in at the floorplan, they changed the placement, and the
  top missed the gate by 89.5 ps (run AB), so ``finish.tcl`` moves them.
* Register files against the notch's edge gave a static drop of 5.07% on
  VDD (sign-off run S21). They now stand between two bump columns under M5
  straps, with M8 and M9 at 10.8 um (run AM, sign-off run S32).

9.2 Placement and clock tree
----------------------------

The traps of placement and the clock trees are listed below.

* Placed at a density of 0.62, the top's cells packed under the groups'
  pin edges and in the corridor, and the trial route foretold 342,798
  violations. The top places at 0.40 with routability on (run D).
* The stock tree at the top grew to twelve levels, and its upper nets
  came out of global routing at two to four times their estimate. The top
  builds its own trunk on M6 and M7 (runs F to I).
* Clock gate enables missed, because gates stood far from their
  registers, the trees behind large gates were deep and repair chose DC
  gates. Gates of over 32 registers are copied, and DC gates are barred
  (runs I, P and Q).
* The reset from one synchronizer crossed the die and missed at the tree.
  Each region takes a register copy of its own (run U).
* Repair hung functional loads behind a scan output buffer, which the
  next stitching moved, and the equivalence proof failed. The buffer is
  held from repairs (run R).
* Chains stitched by place hung neighbours on different clock leaves,
  which cost hold buffers. They are stitched again behind the tree, leaf
  by leaf (group runs B and C).
* Group clock pins moved up the tree took load off a shared leaf and
  made the top registers on it up to 13 ps early. Each pin hangs on a
  delay chain of its own (runs AO and AT).

9.3 Routing and finishing
-------------------------

The traps of routing and finishing are listed below.

* Repairs on global routes passed the long nets' layer range on to the
  short pieces behind their buffers, and detailed routing left 364,815
  violations. The range is set again after the repairs (run Z).
* Holding every net over 40 um to M4 and up crowded the pins with via
  stacks (484,680 violations). Nets of 40 to 80 um are held only when
  late (runs AK and AL).
* The incremental global route after the repairs took 15 to 22 ps that
  the repair had not seen, so the top's repair keeps 20 ps in hand (runs
  AJ to AM).
* ``func.sdc`` holds ``scan_en`` at 0, so no repair saw the slews on its
  tree, and sign-off read 25 pins over the limit. The finishing step
  repairs that tree with the enable free (sign-off run S18, run AE).
* The flow's extraction reads long M7 nets up to 1.5 times faster than
  the open extractor that sign-off uses. The slew step reads the open
  extractor's SPEF (sign-off runs S34 and S36, run AY).
* Decap cells placed before detailed routing were taken for fill by the
  routed repair, whose rounds failed. Decap comes last (runs AR to AT).
* One- and two-site fill alone took 2.6 million instances, which slowed
  every later reading of the layout. Decap in the open areas brought it
  to 1.25 million (runs AM and AU).
* The shift SDC timed ``rst_n`` as a plain input and failed removal. Its
  release is taken as asynchronous in both modes (sign-off run S18).
* At a global route margin of 25 ps the group's setup repair rebuffered
  the net of ``rst_n`` itself, and sign-off's electrical check found the
  port on four gates (layout run BC, sign-off run S41). Holding every
  input net mended it but moved the group's input constraints so far that
  the top missed hold by 156 ps (runs BE and BF); the group holds only the
  reset's net (run BH, sign-off run S42).
* The top's repair on global routes met its margin on the estimate of its
  new nets and lost about 70 ps on the incremental global route after it
  (runs BI and BJ): the design repair's buffers over the groups made long
  request chains of small buffers, and a late 37 um net of port 5 was
  routed at 151 um round the staging registers. The repairs now run a
  second round on the routes of the first, without a second design repair,
  and late nets have a bounded routed length (run BK).
* A change of ``tools/hooks.tcl`` reruns every stage of both levels, since
  every stamp hashes it (layout run BK's build reran the group, whose
  routed DEF came out equal byte for byte).

9.4 Checks
----------

The traps of the checks are listed below.

* The end-of-flow check read the top without the group's views and
  listed 664 unconstrained endpoints. The rule passes the views, and a
  macro master without a timing view fails (run I).
* A second reading of the SDC in one session keeps the port delays of
  the first beside it, which lowered an extracted WNS from 21.6 to 15.6 ps
  in the first correlation (Wire Correlation and Margins, section 6, as
  it stood before commit 198bdee). The correlation reads it once, and the
  cts stage still reads it twice.

9.5 Set-up, hand-off and flat timing
------------------------------------

The traps of the set-up, the hand-off and flat timing are listed below.

* Until commit 7149002, ``build/tech/tech.tcl`` and ``rc.tcl`` held
  absolute paths of the build folder and the checkout (section 2), and
  every stage stamp hashes both. A build folder used from a checkout in
  another folder therefore ran every stage again once the set-up was
  built again, as the checkout of layout run BA showed after
  ``flow/tech/build.tcl`` changed. The paths are now relative.
* ``make flat-timing`` timed whatever hand-off stood in the build folder,
  since its sessions named the hand-off files without depending on them.
  A first flat run on layout run BA timed run AY's hand-off. The sessions
  now depend on the hand-off rules, which follow the routed databases
  (commit 91f3d5d).
* The flat session applied the top's register file derates alone, so the
  groups' ``fakeram_256x64`` were timed flat without the 10% that the
  group's own runs give them. It now takes the group's macro derates and
  fails without them (commit 116e080).
* The streams carried the dates of their library and cell records, so two
  streams of the group's unchanged layout differed and the manifest's
  stream checksums could not be reproduced. Both streams are written
  without time stamps since commit af6f544.

10. Open Points
===============

The following points of the flow are open.

* The top's measured margins at placement, clock tree and global route
  (180, 95 and 60 ps on layout run BK) are above its settings (100, 20
  and 40 ps), and the stage predictions hold within the margin in 7 of
  14 cases, all on the safe side (Wire Correlation and Margins, section
  8).
* The group clock trim leaves ``u_group0`` 11.7 ps before the top
  registers' mean at FF on layout run BK, against 10 ps (section 6.2).
* Many numbers in the flow scripts still have no written reason. In the
  group's files they are the core margin, macro halo, pin channel,
  minimum strip, placement density, setup margin, layer adjustment and
  slack floor of ``setup.tcl``, the cluster size, maximum skew and
  clustering buffer of ``clock.tcl``, and the tap distance, tracks and grid of
  ``floorplan.tcl``. At the top they are about 20 settings of
  ``setup.tcl`` and values in ``eco.tcl``, ``finish.tcl``, ``clock.tcl``
  and ``floorplan.tcl``, and in the set-up they are values in
  ``build.tcl``, ``correlate.tcl`` and ``fit_rc.tcl``, besides
  ``flow/lib.tcl``. Every layout stage hashes the scripts that it reads,
  so a comment alone lays a level out again. The reasons are to be
  written with the next rebuild of both levels.
* ``flow/data_share/ir_probe.tcl`` solves the grid with VDD at 0.7 V and
  gives each drop as a share of 0.7 V, while the SS corner runs at
  0.63 V. The same drop in mV is about 11% larger as a share of the SS
  supply. Sign-off's figures take the same base (15.3 mV read as 2.19% in
  run S32, Top Level: Sign-off Runs, section 5), and the plan does not
  say which supply the 2.4% share is taken against.
* Neither level's repair on the routed database is a stage with a
  database of its own: both run inside the route stage (section 6.1).
* The top's timing rounds on the routed layout rest on the flow's
  extraction, and only its slew step reads the open extractor.
* The group clock trim's corrections of 6.4 ps at SS and 0.5 ps at FF
  were measured by flat timing of run AY and are constants in the
  finishing script (section 6.2).
* The end-of-flow check's fault target covers constraint names alone
  (section 7).
* ``fit-rc`` reads whatever layout and sign-off output stand in the
  build folder (section 4). ``correlate-LEVEL`` first checks that the
  sign-off report there judged the routed DEF as it stands
  (``flow/tech/signoff_match.py``) and stops otherwise.
* The flow library still names this block in the files of section 5.3,
  and the floorplans carry kit values.
* The first global route of every top run with the group clock chains
  reports about 5,200 overflowing edges beside ``u_group0``, all with
  free tracks. The cause was not found (Layout Runs, section 4).
