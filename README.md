# Global data share

The ordered-count global data share of a GPU compute front end: a 64 KB
word-interleaved memory with 32- and 64-bit integer atomics, served to the
96 compute units through eight valid/ready requester ports, with an
ordered-append unit that releases stream-compaction offsets in wave
dispatch order. It is built on ASAP7 for 1.11 GHz (900 ps) at the SS
corner, as two levels: the top `data_share` (router, response merge,
ordering unit, register ring node) and the partition `bank_group`
(eight banks of 256x64 SRAM with read-modify-write ALUs), hardened once
and placed four times. It is the first block of the front end on this
flow, and its flow and technology set-up are handed on to the blocks
that follow.

![Top level, routed](runs/pictures/data_share_route.png)

**Status: the flow now builds both levels with the wire table fitted on both levels and a margin for each stage, and neither level has passed a whole sign-off run on it; release 1.0 is not named.** The last commit at which both levels passed is a08a910: `make signoff` in a fresh clone of it rebuilt both levels from the RTL, byte for byte, and the sign-off command passed the bank group in run S39 (30 checks) and the top, layout run BA, in run S40 (31 checks: setup +8.4 ps at SS, hold +9.5 ps at FF, static drop 2.19% of 2.4%). The table below gives those figures unless a row names runs BC to BG. From commit 7149002 the flow takes the fitted table, and from da9dcb9 and db8493c each stage its own setup and hold margin (Wire Correlation and Margins, section 7). The group's layout run BC routes at +28.9 ps setup and +8.9 ps hold by the flow's extraction, and its sign-off run S41 fails `electrical` (`rst_n` meets logic with no buffer, after the repair on global routes at the new margin) and `record` (the wire length moved with the new layout); both rows stand in `signoff/pending`. The top's layout run BG, on the committed flow, routes at +27.5 ps setup and +12.9 ps hold by the flow's extraction with no router violation (its routed DEF equals that of run BD-b, made first in a second checkout); its views are committed (`views/data_share`), and its sign-off run, flat timing and the new correlation are not made. runs/layout.rst, section 3.21, gives the detail.

The RTL is frozen from commit 2b1d9bc (the plan, section 9, gives each
level's die, core and utilization at the freeze). Open items stand in
`signoff/pending`, which lists the group's two failing checks of run S41.

## Targets and measured results

The figures below name the run that gave them; runs are listed in
[runs/runs.rst](runs/runs.rst) with their commits. Figures that rest on the
SRAM views are estimates, because those views are typical only.

| Target | Required | Bank group | Top (`data_share`) |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 900 ps, slack >= 0 | +18.5 ps (S39, on the layout of S35) | +10.3 ps by the flow's extraction (run BA); +8.4 ps at SS in `func` (S40) |
| Hold at SS and FF | slack >= 0 | +24.7 ps SS, +8.5 ps FF (S39) | +9.6 ps by the flow's extraction (run BA); +20.4 ps SS, +9.5 ps FF in `func`; `slack` passes 42 of 42 items in both modes (S40) |
| Flat timing across the hierarchy | slack >= 0 | | setup +3.1 ps at SS, hold +16.9 / +8.6 ps at SS / FF in `func`, +825.7 / +24.7 / +8.6 ps in `shift` (`make flat-timing` on run BA, runs/flat_timing.rst, section 7) |
| Clock insertion and skew | groups within 10 ps of the top's register mean at SS and FF | 192 ps, 20.5 ps skew (flat timing of the group alone, run AG) | top registers 489.6 ps mean at SS, 314.1 ps at FF; groups -3.7 to +7.3 ps from it at SS and -6.8 to -2.4 ps at FF (run BA); the insertion was not shortened (layout record, section 3.20) |
| Uncertainty | 27 ps setup, 8 ps hold | in the constraints; `sdc` passes (S39) | in the constraints; `sdc` passes (S40) |
| Port budgets | req/rsp 450 ps, disp 315 ps, rr 2.0 ns | group budgets 550/650 ps, `sdc` and `electrical` pass (S39) | in the constraints, the ring chain's scan ports on `rr_clk` since run AH; `constrained` passes (S40) |
| Unloaded latency | <= 12 cycles | 8 cycles (S39) | 8 cycles (S40 bench) |
| Sustained atomics | >= 6 per cycle | 6.39 (S39) | 6.39 (S40 bench) |
| SLVT share | <= 35% of instances | 15.3% routed (`make check-cells` and `make check-layout` on the layout of S39) | 22.8% routed (run BA, the same checks) |
| Die area | group outline 16,500 to 17,300 um2 | 16,975 um2, 132.1 x 128.5 um (S39, `goals` passes) | 164,726 um2, 509.9 x 409.1 um less a 253.9 x 172.8 um notch (run BA) |
| Utilization | 62% start (partition) | 61.6% at floorplan, 65.6% routed (run AG) | 52.0% routed, core sized by its wires (run BA) |
| Channels | plain, <= 12 um between groups | | band 105.6 um, corridor 100.6 um, north band 44.3 um, channel 10.8 um (run BA, `make check-layout`) |
| Static IR drop | 0.6% group, 2.4% top (0.8% and 2.2% until RTL freeze) | 0.27% at 34.9 mW (S39) | 2.19% VDD, 2.19% VSS, at `u_group2` and `u_group3` (S40, on run BA) |
| Power density | measured at the first full pass | 2.06 W/mm2 of die at 34.9 mW (S14) | about 1.22 W/mm2 of die: 61.8 mW of its own and 4 x 34.9 mW in the groups (S40, 201.6 mW in all) |
| Cells, estimate | ~68,000 a group, ~35,000 top | 33,581 synthesized, 41,898 placed (S39); about 60% of the estimate with `BANKS` = 8, the most allowed | 57,068 synthesized, 118,515 routed (run BA), besides 124,112 decap and 1.25 million fill cells; above the estimate, from the staging registers and response buffers |
| Scan | 16 chains a group, 8 top | 16 x 353 flops, shifted (`make verif`) | 7 `clk` chains of 2,843 to 2,844 flops and 1 `rr_clk` chain of 133, shifted on the routed netlist (run BA) |
| Four-state reset | no control output unknown after reset | through the top | every control output known through 32 clocks after release (run BA) |
| Equivalence | routed netlist equal to the RTL | proved (S39) | proved with the clock gate copies merged (run BA, 17 s); `equiv` passes (S40) |
| Pre-route RC correlation | within 5% on 2,000 endpoints | placement +0.01%, global route +0.38% on the held-out half against sign-off's SPEF of S35 with the table in the flow; a table fitted on both levels, in the flow from commit 7149002, reads -1.34% and -0.50% (Wire Correlation and Margins, section 5); not yet judged on run BC | placement +1.48%, global route +1.21% on the held-out half against S40's SPEF of run BA with the table in the flow (`make correlate-data_share` in `make signoff`, runs/runs.rst, section 3); on run AY, +0.55% and +0.46% with the table fitted on both levels, which the flow uses from commit 7149002; not yet judged on runs BC and BG |
| Coverage | 90% lines and branches | 100%, 100% (S35) | 100% lines, 100% branches (run M2; long foreign ring packets reach the ring decoder's position hold) |
| Mutants | checked by sign-off | 100% caught, 95% of control mutants (S35) | 29 of 30 and 18 of 20 caught (M2); of the three survivors, 107 and 101 are proved equal to the RTL at the top's ports after reset and 11 likewise with scan_en held low, 101 and 11 on views of the changed block that are joined to the top by argument (`make equiv-mutants`; Top Level: Sign-off Runs, section 6) |
| DRC, LVS | clean | 0 router markers, `drc` and `lvs` pass (S39) | 0 router markers (run BA); `drc`, `lvs` and `routing` pass (S40) |
| Sign-off | SIGNOFF PASS | **PASS** (S39, fresh clone of a08a910) | **PASS** (S40, on run BA, the same clone) |

## Layout

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/sources.mk` lists them |
| `tb/`, `model/` | self-checking testbench, reference model, macro models, Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | the flow library: technology set-up, stage scripts, per-block set-up, floorplan, clock, repair and finishing files, and the project's own layout checks |
| `verif/` | equivalence, scan-shift and four-state reset checks of the netlists |
| `views/` | committed LEF, Liberty, SDC and manifest of each level's hand-off, written by `make views-update` |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | sign-off configurations, the specification's limits, the supply bump list and the pending list |
| `designs/` | design descriptions for sign-off |
| `doc/` | plan, interface reference, review table, integration notes, the flow (`flow.rst`), hand-off notes (`handoff.rst`) and the technology hand-off (`handoff_tech.rst`) |
| `runs/` | table of runs, run records and layout pictures |
| `tests/cases/` | unit tests and the inputs that the project's own checks are seen to fail on |

## Use

The project needs the installed OpenROAD flow scripts' ASAP7 platform
(`$FLOW_HOME`), the tools named in [tools/README.rst](tools/README.rst),
OpenSTA (`sta`), Verilator, KLayout, Rumur for `make model`, ImageMagick
for the record pictures, and the sign-off command `signoff`, which is the
project's sign-off. Where the sign-off command does not measure a target,
the project's own scripts do: the scan-shift and four-state reset
simulations, the floorplan, end-of-flow and layout measures checks (SLVT
share, utilization, channel widths), the cell-list check of the final
netlists (xp33 cells, clock-tree threshold voltage, SLVT share), the
hand-off manifest check, flat timing across the hierarchy, and the wire
correlation. Each of them is seen to fail on a faulty input
(`make verif-faults`, `make verif-copy-faults`, `make check-route-faults`, `make check-layout-faults`,
`make check-cells-faults`, `make check-views-faults`,
`make flat-timing-faults`).

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, coverage, bench and mutants of both levels, the flow at full size through detailed routing, the end-of-flow, layout and floorplan checks, early sign-off, equivalence of the routed netlists, scan-shift and reset simulations |
| `make tech` | the technology set-up, and its hand-off of cell lists, corners and wire table in `build/handoff/tech/` |
| `make route` | synthesis to detailed routing of both levels |
| `make model` | the Murphi models (outside CI) |
| `make sim`, `make sim-four-state` | every bench run in Verilator, or in the four-state simulator |
| `make verif` | equivalence proofs, scan-shift and four-state reset simulations of the last netlists |
| `make check-floorplan`, `make check-route`, `make check-layout` | the floorplan and scan targets, the end-of-flow checks and the layout measures |
| `make check-cells` | the set-up's cell lists held on each level's hand-off netlist (`CELLS_STAGE=route` reads the routed stage's) |
| `make flat-timing` | the whole chip timed flat from both levels' routed netlists and parasitics |
| `make correlate-LEVEL`, `make fit-rc` | the pre-route wire correlation and its fit |
| `make slew-compare-LEVEL` | the flow's slews against a sign-off run's parasitics, pin by pin (`SLEW_SPEF`) |
| `make ir-probe` | estimates of the top's static drop under grid variants, from the last sign-off run's instance powers |
| `make gds`, `make views` | the streams, and the hand-off views of each level with their manifest in `build/handoff/` |
| `make views-update` | the hand-off views of both levels, with their LEF, Liberty, SDC and manifest copied to `views/` for committing (`LAYOUT_RUN_LEVEL`, `SIGNOFF_RUN_LEVEL` name the runs) |
| `make check-views` | each hand-off held to its own manifest and the committed one, and the committed views to theirs |
| `make check-views-faults` | the views check on copies of the group's hand-off with one file removed and one changed, each of which must fail |
| `make signoff` | both levels to GDS, the sign-off command on each and the project's own checks (outside CI) |

CI runs `make ci` on every landing, in about 40 minutes: the sign-off
command's lock, design, coverage, bench and mutant checks of both levels,
its early checks on the placed layouts, the flow at full size through
detailed routing of both levels with the end-of-flow, layout and floorplan
checks, the equivalence proofs of the routed netlists, and the scan-shift
and reset simulations. It leaves to `make signoff` the streams and views,
the whole sign-off run of each level (about 15 minutes for the group and
two hours for the top), whose `rebuilt` check compares the committed views
with the hand-off, flat timing in both modes, the wire correlation, the
slew comparison against the top's sign-off parasitics, and the cell-list
and views checks. `make signoff` from a fresh clone of commit a08a910
passed every step in 10,402 s (runs/runs.rst, section 3). The proofs of the mutant survivors (`make equiv-mutants`) run
in neither.

`build/` is a link to a folder under `/var/cache`, made by hand.
