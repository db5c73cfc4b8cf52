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

![Top level, placed](runs/pictures/data_share_place.png)

**Status: not signed off.** The bank group routes cleanly and its last
whole sign-off run (S8) passed every check but the bench's gate-level runs
and mutants, which pass with the bench as it now stands (S10). The top is
placed (+47.3 ps, run U), but its timing after global routing (-147.9 ps
at best, run Q) stops it before detailed routing, so it has no GDS or
whole sign-off run yet, and the proof of its netlist after the clock tree
ends with no answer (the placed netlist is proved equal). Open items
stand in `signoff/pending`. RTL is not frozen.

## Targets and measured results

The figures below name the run that gave them; runs are listed in
[runs/runs.rst](runs/runs.rst) with their commits. Figures that rest on the
SRAM views are estimates, because those views are typical only.

| Target | Required | Bank group | Top (`data_share`) |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 900 ps, slack >= 0 | +19.3 ps (S8, on run O) | +47.3 ps placed, -86.4 ps at the clock tree (run U); -147.9 ps at best after global-route repair (run Q); not routed |
| Hold at SS and FF | slack >= 0 | +22.9 ps SS, +8.2 ps FF (S8) | not routed |
| Uncertainty | 27 ps setup, 8 ps hold | in the constraints; `sdc` passes (S8) | in the constraints |
| Port budgets | req/rsp 450 ps, disp 315 ps, rr 2.0 ns | group budgets 550/650 ps, `sdc` and `electrical` pass (S8) | early `sdc` failed on the scan ports' zero budget (S9), since given a real one |
| Unloaded latency | <= 12 cycles | 8 cycles (S1) | 8 cycles (S1) |
| Sustained atomics | >= 6 per cycle | 6.38 (S1) | 6.38 (S1) |
| SLVT share | <= 35% of instances | 16.5% (run O) | 13.6% placed, 10.3% at the tree (run U) |
| Starting utilization | 62% (partition) | 61.6% at floorplan, 65.4% routed (run O) | 58.2% placed (run U) |
| Channel between groups | plain, <= 12 um | | 10.8 um (run I) |
| Static IR drop | 0.8% group, 2.2% top | 0.31% at 34.9 mW (S8) | not run |
| Cells, estimate | ~68,000 a group, ~35,000 top | 33,581 synthesized, 41,419 placed (S8); about 60% of the estimate with `BANKS` = 8, the most allowed | 56,423 synthesized, 81,408 placed (run U) |
| Scan | 16 chains a group, 8 top | 16 x 353 flops, shifted (`make verif`) | 7 `clk` chains and 1 `rr_clk` chain, shifted on the tree netlist (run U) |
| Pre-route RC correlation | within 5% on 2,000 endpoints | placement +0.42%, global route +2.15% before the fit (runs/correlation.rst) | not routed |
| DRC, LVS | clean | 0 router markers, `drc` and `lvs` pass (S8) | not routed |
| Sign-off | SIGNOFF PASS | FAIL (S8): 25 checks pass, `gatesim` and `mutants` failed; with the bench fixed since, both pass (S10) | not run whole |

## Layout

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/sources.mk` lists them |
| `tb/`, `model/` | self-checking testbench, reference model, macro models, Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | the flow library: technology set-up, stage scripts, per-block set-up, floorplan, clock and ECO files |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `designs/` | design descriptions for sign-off |
| `doc/` | plan, interface reference, review table, integration notes |
| `runs/` | table of runs, run records and layout pictures |
| `tests/cases/` | unit tests and inputs that the project's own checks are seen to fail on |

## Use

The project needs the installed OpenROAD flow scripts' ASAP7 platform
(`$FLOW_HOME`), the tools named in [tools/README.rst](tools/README.rst),
Verilator, KLayout, Rumur for `make model`, ImageMagick for the record
pictures, and the sign-off command `signoff`, which is the project's
sign-off. Where the sign-off command does not measure a target, the
project's own scripts do: the scan-shift and four-state reset
simulations, the floorplan and end-of-flow checks, the SLVT share in each
layout stage, and the wire correlation.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutants of both levels, the flow at full size, the end-of-flow and floorplan checks, early sign-off and equivalence |
| `make route` | synthesis to detailed routing of both levels |
| `make model` | the Murphi models (outside CI) |
| `make sim`, `make sim-four-state` | every bench run in Verilator, or in the four-state simulator |
| `make verif` | equivalence proofs, scan-shift and four-state reset simulations of the last netlists |
| `make check-floorplan`, `make check-route` | the floorplan and scan targets, and the end-of-flow checks |
| `make correlate-bank_group`, `make fit-rc` | the pre-route wire correlation and its fit |
| `make views` | the hand-off views of each level in `build/handoff/` |
| `make signoff` | both levels to GDS, the sign-off command on each and the project's own checks (outside CI) |

`build/` is a link to a folder under `/var/cache`, made by hand.
