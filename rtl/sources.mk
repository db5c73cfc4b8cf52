# =============================================================================
# sources.mk
# Source file lists of both levels
# =============================================================================

# Paths count from the repository root. Each list starts with the package and
# gives the files in compile order.

# -----------------------------------------------------------------------------
# Bank group
# -----------------------------------------------------------------------------

BANK_GROUP_RTL := \
	rtl/data_share_pkg.sv \
	rtl/clock_gate.sv \
	rtl/bank_ram.sv \
	rtl/bank_alu.sv \
	rtl/bank.sv \
	rtl/bank_arbiter.sv \
	rtl/request_crossbar.sv \
	rtl/port_queue.sv \
	rtl/response_crossbar.sv \
	rtl/bank_group.sv

# -----------------------------------------------------------------------------
# Top level, with the bank group
# -----------------------------------------------------------------------------

DATA_SHARE_RTL := \
	$(BANK_GROUP_RTL) \
	rtl/sync_ff2.sv \
	rtl/reset_sync.sv \
	rtl/reset_copy.sv \
	rtl/ring_decoder.sv \
	rtl/ring_registers.sv \
	rtl/ring_node.sv \
	rtl/ring_ram.sv \
	rtl/append_queue.sv \
	rtl/ordering_unit.sv \
	rtl/request_stage.sv \
	rtl/corridor_stage.sv \
	rtl/port_stage.sv \
	rtl/response_merge.sv \
	rtl/data_share.sv

# -----------------------------------------------------------------------------
# Memory models, for simulation only
# -----------------------------------------------------------------------------

MACRO_MODELS := $(sort $(wildcard model/macros/*.sv))
