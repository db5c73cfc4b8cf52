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

**Status: both levels have passed whole sign-off runs on their current layouts: the bank group in S46 on layout run BH, and the top in S48 on layout run BN, the top laid out again for the ring node mend of commit b75c449 (SIGNOFF PASS, 30 checks). Flat timing on runs BH and BN passes in both modes, with every group's register mean within 7.1 ps of the top's at SS and FF, and `signoff/pending` lists nothing. Release 1.0 is commit f603cdb (release runs S44 and S45); it comes before the ring node mend, and no release run has been made since. The top's placement, clock tree and global route margins in force stay below those measured on runs BK and BN (the Stage margins row).** From commit b75c449 the ring node's `core_ready` rises after a core reset only once the ring side's copy of it, synchronized back to `clk`, reads low, and a core reset leaves the read data in place, so a RESET or BUSY access is never performed and a DONE read carries the value that it read. The testbench sweeps ring writes after and reads before short core resets at three ring clocks (4.0, 1.8 and 8.358 ns), and measures the latency with every port loaded; the 8.358 ns sweep came after S48 and passes the sign-off bench at both levels (runs M3 and M4), and all 12 bench runs pass in the four-state simulator too (`make sim-four-state` on the bench of commit 4e706bb). From commit b24f6d3 the top repairs setup once more after the group clock trim (run BM had ended at -5.0 ps by the flow's extraction). The top's wire correlation and stage margins were measured again on run BN against S48; the group's were measured on run BH. The figures below are those of S46, S48, runs BH and BN and the own checks on them, at commit b32d196's flow and views, unless a row names another run; runs/layout.rst, section 3.23, gives the detail. `make signoff` passed every step at commit 150dfa4, on a build folder that started empty at commit f2a122f on a new machine (S50, S51); the last that ran alone from a fresh clone is that of commit a08a910 (S39, S40).

The RTL is frozen from commit 2b1d9bc (the plan, section 9, gives each
level's die, core and utilization at the freeze), and changed after it
only by the ring node mend of commit b75c449. Open items stand in
`signoff/pending`, which is empty.

## Targets and measured results

The figures below name the run that gave them; runs are listed in
[runs/runs.rst](runs/runs.rst) with their commits. Figures that rest on the
SRAM views are estimates, because those views are typical only.

| Target | Required | Bank group | Top (`data_share`) |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 900 ps, slack >= 0 | +29.0 ps (S42, on run BH; S46 the same); +31.2 ps by the flow's extraction (run BH) | +13.6 ps at SS in `func` (S48, on run BN); +9.1 ps by the flow's extraction (run BN) |
| Hold at SS and FF | slack >= 0 | +21.9 ps SS, +7.7 ps FF (S42; S46 the same) | +30.8 ps SS, +11.6 ps FF in `func`; `slack` passes 42 of 42 items in both modes (S48); +8.2 ps by the flow's extraction (run BN) |
| Flat timing across the hierarchy | slack >= 0 | | setup +11.0 ps at SS, hold +22.5 / +8.1 ps at SS / FF in `func`, +849.7 / +24.7 / +10.0 ps in `shift` (`make flat-timing` on runs BH and BN, runs/flat_timing.rst, section 9) |
| Clock insertion and skew | groups within 10 ps of the top's register mean at SS and FF | 186.0 ps SS, 107.2 ps FF mean, timed alone (run BH) | top registers 467.6 ps mean at SS, 298.6 ps at FF; groups -2.3 to +7.1 ps from it at SS and -5.3 to 0.0 ps at FF, `group_clocks` passes (flat timing on run BN); the insertion was not shortened (layout record, section 3.20) |
| Uncertainty | 27 ps setup, 8 ps hold | in the constraints; `sdc` passes (S46) | in the constraints; `sdc` passes (S48) |
| Port budgets | req/rsp 450 ps, disp 315 ps, rr 2.0 ns | group budgets 550/650 ps, `sdc` and `electrical` pass (S42) | in the constraints, the ring chain's scan ports on `rr_clk` since run AH; `constrained` passes (S48) |
| Latency: request to response without a bank conflict | <= 12 core cycles | 9 cycles (S46 bench, the top's testbench around the group) | 9 cycles, the worst of every port loaded on banks of its own (9) and one request at a time (8) (S48 bench) |
| Sustained atomics | >= 6 per cycle | 6.39 (S46) | 6.39 (S48 bench) |
| SLVT share | <= 35% of instances | 17.6% routed (`make check-cells` and `make check-layout` on run BH) | 14.5% routed (run BN, the same checks) |
| Die area | group outline 16,500 to 17,300 um2 | 16,975 um2, 132.1 x 128.5 um (S42, `goals` passes) | 164,726 um2, 509.9 x 409.1 um less a 253.9 x 172.8 um notch (run BN) |
| Utilization | 62% start (partition) | 65.5% routed (run BH) | 52.8% routed, core sized by its wires (run BN) |
| Channels | plain, <= 12 um between groups | | band 105.6 um, corridor 100.6 um, north band 44.3 um, channel 10.8 um (run BN, `make check-layout`) |
| Static IR drop | 0.6% group, 2.4% top (0.8% and 2.2% until RTL freeze) | 0.26% (1.81 mV) at 35.03 mW (S42) | 2.19% (15.4 mV) (S48, on run BN) |
| Power density | measured at the first full pass | 2.06 W/mm2 of die at 35.03 mW (S42) | about 1.23 W/mm2 of die: 63.3 mW of its own and 4 x 35.03 mW in the groups (S48, 203.4 mW in all) |
| Cells, estimate | ~68,000 a group, ~35,000 top | 33,709 synthesized, 41,555 placed (S42); about 60% of the estimate with `BANKS` = 8, the most allowed | 55,703 synthesized (S48), 136,160 routed (run BN), besides decap and fill cells; above the estimate, from the staging registers and response buffers |
| Scan | 16 chains a group, 8 top | 16 x 353 flops, shifted (`make verif` on run BH) | 7 `clk` chains of 2,843 to 2,844 flops and 1 `rr_clk` chain of 133, shifted on the routed netlist (`make verif` on run BN) |
| Four-state reset | no control output unknown after reset | through the top | every control output known through 32 clocks after release (`make verif` on run BN) |
| Equivalence | routed netlist equal to the RTL | proved (S42; `make verif` on run BH, 7 s) | proved with the clock gate copies merged (`make verif` on run BN); `equiv` passes (S48) |
| Pre-route RC correlation | within 5% on 2,000 endpoints | placement -2.16%, clock tree -1.99%, global route -0.99% on the held-out half against S42's SPEF of run BH, with the table fitted on both levels (on the layouts of S35 and S37, so run BH was never read by the fit); `make correlate-bank_group` passes (Wire Correlation and Margins, section 8) | placement -2.99%, clock tree -2.90%, global route -1.27% on the held-out half against S48's SPEF of run BN, which the fit never read (-0.78%, -0.78%, -0.96% on run BK against S43's); `make correlate-data_share` passes (Wire Correlation and Margins, section 9) |
| Stage margins | measured, used by each stage, stage slack less margin predicts sign-off | in force 70 / 35 / 25 / 5 ps setup at placement, clock tree, global route, route, 6 ps hold; measured on run BH 90 / 45 / 25 / 5 and 5; every prediction safe, 3 of 7 within the margin (Wire Correlation and Margins, sections 8.3 and 8.4) | in force 100 / 20 / 40 / 10 ps setup, 25 / 10 / 5 ps hold; measured on run BN 225 / 130 / 135 / 5 and 20 / 5 / 5 (on run BK 180 / 95 / 60 / 5 and 20 / 10 / 5); on both, every prediction safe, 4 of 7 within the margin; the top's placement, clock tree and global route settings stay below the measured values: with 145 and 90 ps at placement and clock tree, run BD-a stopped at the global route gate |
| Coverage | 90% lines and branches | 100%, 100% (S42) | 100% lines, 100% branches (S48) |
| Mutants | checked by sign-off | 29 of 30 and 15 of 20 caught (S46); the six survivors are listed in the group's sign-off record, section 4 | 29 of 30 and 18 of 20 caught (S48), the same three survivors as run M2; on the RTL before the ring node mend, which none of them touches, 107 and 101 are proved equal to the RTL at the top's ports after reset and 11 likewise with scan_en held low, 101 and 11 on views of the changed block that are joined to the top by argument (`make equiv-mutants`; Top Level: Sign-off Runs, section 6) |
| DRC, LVS | clean | 0 router markers, `drc` and `lvs` pass (S46) | 0 router markers (run BN), `routing` passes; `drc` and `lvs` pass (S48) |
| Sign-off | SIGNOFF PASS | **PASS** (S46, on run BH, 29 checks; again in S49 and S50 at commits f2a122f and 150dfa4, 30 checks) | **PASS** (S48, on run BN, 30 checks, 4.5 hours; again in S51 at commit 150dfa4, 31 checks with `record`, within `make signoff`) |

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
`make flat-timing-faults`, `make correlate-faults`).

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
the whole sign-off run of each level (about 20 to 40 minutes for the group and
two to four and a half hours for the top, S43 and S48), whose `rebuilt` check compares the committed views
with the hand-off, flat timing in both modes, the wire correlation, the
slew comparison against the top's sign-off parasitics, and the cell-list
and views checks. `make signoff` from a fresh clone of commit a08a910
passed every step in 10,402 s (runs/runs.rst, section 3). On layouts BH
and BN, rebuilt on a new machine from an empty build folder, `make
signoff` at commit 150dfa4 passed every step in 11,976 s, with S50 and S51
as its sign-off runs; the slew comparison there reads the 200 pins that
sign-off reads slowest, since no top pin reaches 200 ps (runs/runs.rst,
section 4). The proofs of the mutant survivors (`make equiv-mutants`) run
in neither.

`build/` is a link to a folder under `/var/cache`, made by hand.
