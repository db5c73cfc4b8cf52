# =============================================================================
# bench.mk
# Testbench builds and runs of the top level
# =============================================================================

ifndef DATA_SHARE_RTL
include rtl/sources.mk
endif

BENCH_BUILD   ?= build/tb
BENCH_TOP     := data_share_tb
BENCH_PERIOD  ?= 0.9
BENCH_SOURCES := \
	$(DATA_SHARE_RTL) \
	$(MACRO_MODELS) \
	tb/cells.sv \
	model/data_share_model.sv \
	tb/data_share_bench.sv \
	tb/data_share_tb.sv

# Two-state build, with the options that the sign-off bench check uses
BENCH_VERILATOR       ?= verilator
BENCH_VERILATOR_FLAGS ?= --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3

# Four-state simulator: a command that compiles the file list given after it
# and runs one run's plusargs; it is set where the tools are configured
BENCH_FOUR_STATE ?=

.PHONY: sim sim-four-state

$(BENCH_BUILD)/bench.f: $(BENCH_SOURCES) tb/bench.mk
	@mkdir -p $(@D)
	@printf '%s\n' $(BENCH_SOURCES) > $@

$(BENCH_BUILD)/obj/bench: $(BENCH_SOURCES)
	@mkdir -p $(BENCH_BUILD)
	$(BENCH_VERILATOR) $(BENCH_VERILATOR_FLAGS) --top-module $(BENCH_TOP) -Mdir $(BENCH_BUILD)/obj -o bench \
		$(BENCH_SOURCES) > $(BENCH_BUILD)/build.log 2>&1 || { tail -n 40 $(BENCH_BUILD)/build.log; exit 1; }

sim: $(BENCH_BUILD)/obj/bench
	tb/run_bench.sh $(BENCH_BUILD)/logs $(BENCH_PERIOD) $(BENCH_BUILD)/obj/bench

sim-four-state: $(BENCH_BUILD)/bench.f
	@test -n "$(BENCH_FOUR_STATE)" || { echo "BENCH_FOUR_STATE is not set"; exit 1; }
	tb/run_bench.sh $(BENCH_BUILD)/four_state $(BENCH_PERIOD) $(BENCH_FOUR_STATE) $(BENCH_BUILD)/bench.f
