# =============================================================================
# bank_group.toml
# Sign-off configuration of the bank group partition
# =============================================================================

include = "signoff/bank_group.limits.toml"
design  = "designs/bank_group.json"

[files]
synth = "build/bank_group/synth/netlist.v"
def   = "build/bank_group/route.def"
gds   = "build/bank_group/bank_group.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bank_group/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bank_group/shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets of the partition, derived from the top's
# -----------------------------------------------------------------------------

[[timing.port]]
name      = ["req_*", "rst_n", "scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.55]

[[timing.port]]
name      = ["req_credit*", "rsp_*", "scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.65]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["*"]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.sv"]

# In the top's RTL, which the bench runs around the group
[[macro]]
name  = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

# -----------------------------------------------------------------------------
# Committed hand-off views
# -----------------------------------------------------------------------------

# make views builds them and make views-update commits them under views/. The
# manifest is left out, since it names the commit that wrote it.
[[rebuilt]]
committed = "views/bank_group/*.lef"
built     = "build/handoff/bank_group/*.lef"

[[rebuilt]]
committed = "views/bank_group/*.lib"
built     = "build/handoff/bank_group/*.lib"

[[rebuilt]]
committed = "views/bank_group/*.sdc"
built     = "build/handoff/bank_group/*.sdc"
