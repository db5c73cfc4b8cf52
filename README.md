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

**Status: not signed off.** The bank group's whole sign-off run on its final layout passes every check (SIGNOFF PASS, S14). The top is routed with no router marker at +13.3 ps setup and +7.8 ps hold by the flow's extraction (run AE), its routed netlist is proved equal to the RTL, and flat timing across both levels passes. Its whole sign-off run (S21) passed DRC, LVS, slack and slews on their items, and failed the static drop and the check that the group's own run judged the group's GDS, since that GDS was rebuilt here after run S14: 5.07% on VDD and 3.67% on VSS against the 2.2% share, at the ordering unit's two register files. That miss is listed in `signoff/pending` with its figure, and `make ir-probe` estimates 1.30% and 1.08% with the register files moved 15 um and denser straps, but the layout run with those changes (AF) missed timing at global route for a cause not yet found (runs/signoff_data_share.rst, section 3, and runs/layout.rst, section 3.13).

The RTL is frozen from commit 2b1d9bc (the plan, section 9, gives each
level's die, core and utilization at the freeze). Open items stand in
`signoff/pending`.

## Targets and measured results

The figures below name the run that gave them; runs are listed in
[runs/runs.rst](runs/runs.rst) with their commits. Figures that rest on the
SRAM views are estimates, because those views are typical only.

| Target | Required | Bank group | Top (`data_share`) |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 900 ps, slack >= 0 | +18.5 ps (S14, on run T) | +15.6 ps (S21, on run AE); +13.3 ps by the flow's extraction (run AE) |
| Hold at SS and FF | slack >= 0 | +24.7 ps SS, +8.5 ps FF (S14) | +13.1 ps SS, +9.2 ps FF in `func`, and recovery and removal met in `shift` (S21) |
| Flat timing across the hierarchy | slack >= 0 | | +13.4 ps setup, +12.4 / +7.8 ps hold at SS / FF, within 1.2 ps of the top through the group's views (`make flat-timing` on run AE, runs/flat_timing.rst) |
| Clock insertion and skew | groups balanced against the top | 190 ps, 19.8 ps skew (S14) | top registers 486 ps mean, groups' means within 20 ps of it at SS (flat timing) |
| Uncertainty | 27 ps setup, 8 ps hold | in the constraints; `sdc` passes (S14) | in the constraints; `sdc` passes (S21) |
| Port budgets | req/rsp 450 ps, disp 315 ps, rr 2.0 ns | group budgets 550/650 ps, `sdc` and `electrical` pass (S14) | in the constraints; `sdc` passes (S21); the ring chain's scan ports are timed on `clk` and move to `rr_clk` at the next layout |
| Unloaded latency | <= 12 cycles | 8 cycles (S14) | 8 cycles (S21 bench) |
| Sustained atomics | >= 6 per cycle | 6.39 (S14) | 6.39 (S21 bench) |
| SLVT share | <= 35% of instances | 15.3% routed (run T, `make check-layout`) | 18.4% routed (run AE, `make check-layout`) |
| Utilization | 62% start (partition) | 61.6% at floorplan, 65.6% routed (run T) | 52.1% routed, core sized by its wires (run AE) |
| Channels | plain, <= 12 um between groups | | band 105.6 um, corridor 100.6 um, north band 44.3 um, channel 10.8 um (run AE, `make check-layout`) |
| Static IR drop | 0.8% group, 2.2% top | 0.27% at 34.9 mW (S14) | **fails**: 5.07% VDD, 3.67% VSS at the register files (S21); 1.30% / 1.08% estimated with the files moved and denser straps (`make ir-probe`); run AF with those changes missed timing at global route |
| Power density | measured at the first full pass | 2.06 W/mm2 of die at 34.9 mW (S14) | about 1.23 W/mm2 of die: 63.1 mW of its own and 4 x 34.9 mW in the groups (S21, S14), under the 1.3 W/mm2 above which the 2.2% share is tight |
| Cells, estimate | ~68,000 a group, ~35,000 top | 33,581 synthesized, 41,898 placed (S14); about 60% of the estimate with `BANKS` = 8, the most allowed | 57,074 synthesized, 119,455 routed (run AE); above the estimate, from the staging registers and response buffers |
| Scan | 16 chains a group, 8 top | 16 x 353 flops, shifted (`make verif`) | 7 `clk` chains of 2,843 to 2,844 flops and 1 `rr_clk` chain of 133, shifted on the routed netlist (run AE) |
| Four-state reset | no control output unknown after reset | through the top | every control output known through 32 clocks after release (run AE) |
| Equivalence | routed netlist equal to the RTL | proved (S14) | proved with the clock gate copies merged (run AE, 60 s); `equiv` passes (S21) |
| Pre-route RC correlation | within 5% on 2,000 endpoints | placement +0.42%, global route +2.15% (runs/correlation.rst) | placement +1.02%, global route -0.48% (run AE) |
| Coverage | 90% lines and branches | 100%, 100% (S14) | 100% lines, 99.5% branches (S28); one branch of the ring decoder is not covered |
| DRC, LVS | clean | 0 router markers, `drc` and `lvs` pass (S14) | 0 router markers (run AE); `drc`, `lvs` pass (S21) |
| Sign-off | SIGNOFF PASS | **PASS** (S14) | **FAIL** (S21): `ir` fails, listed; `electrical` and `slack` failed only on two stale pending rows, since removed; `levels` fails, listed; 25 checks pass |

## Layout

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/sources.mk` lists them |
| `tb/`, `model/` | self-checking testbench, reference model, macro models, Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | the flow library: technology set-up, stage scripts, per-block set-up, floorplan, clock, repair and finishing files, and the project's own layout checks |
| `verif/` | equivalence, scan-shift and four-state reset checks of the netlists |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | sign-off configurations, the specification's limits, the supply bump list and the pending list |
| `designs/` | design descriptions for sign-off |
| `doc/` | plan, interface reference, review table, integration notes |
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
share, utilization, channel widths), flat timing across the hierarchy, and
the wire correlation. Each of them is seen to fail on a faulty input
(`make verif-faults`, `make verif-copy-faults`, `make check-layout-faults`,
`make flat-timing-faults`).

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, coverage, bench and mutants of both levels, the flow at full size through detailed routing, the end-of-flow, layout and floorplan checks, early sign-off, equivalence of the routed netlists, scan-shift and reset simulations |
| `make route` | synthesis to detailed routing of both levels |
| `make model` | the Murphi models (outside CI) |
| `make sim`, `make sim-four-state` | every bench run in Verilator, or in the four-state simulator |
| `make verif` | equivalence proofs, scan-shift and four-state reset simulations of the last netlists |
| `make check-floorplan`, `make check-route`, `make check-layout` | the floorplan and scan targets, the end-of-flow checks and the layout measures |
| `make flat-timing` | the whole chip timed flat from both levels' routed netlists and parasitics |
| `make correlate-LEVEL`, `make fit-rc` | the pre-route wire correlation and its fit |
| `make ir-probe` | estimates of the top's static drop under grid variants, from the last sign-off run's instance powers |
| `make gds`, `make views` | the streams, and the hand-off views of each level in `build/handoff/` |
| `make signoff` | both levels to GDS, the sign-off command on each and the project's own checks (outside CI) |

`build/` is a link to a folder under `/var/cache`, made by hand.
