# =============================================================================
# data_share.toml
# Sign-off configuration of the top level
# =============================================================================

include = ["signoff/data_share.limits.toml", "signoff/data_share.bumps.toml"]
design  = "designs/data_share.json"

# The top holds 118,500 cells, 124,000 decap and 1.25 million fill cells besides its groups
patience = 4

[files]
synth = "build/data_share/synth/netlist.v"
def   = "build/data_share/route.def"
gds   = "build/data_share/data_share.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/data_share/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/data_share/shift.sdc"]

# -----------------------------------------------------------------------------
# Scan ports in the functional mode
# -----------------------------------------------------------------------------

# They carry data in shift only, and the outside takes a token 10 ps here
[[timing.port]]
name      = ["scan_in*", "scan_out*", "scan_part_in*", "scan_part_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.01]
output_ns = [0.0, 0.01]

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["req_data[157]", "req_data[158]", "req_data[159]", "req_data[317]", "req_data[318]", "req_data[319]",
          "req_data[477]", "req_data[478]", "req_data[479]", "req_data[637]", "req_data[638]", "req_data[639]",
          "req_data[797]", "req_data[798]", "req_data[799]", "req_data[957]", "req_data[958]", "req_data[959]",
          "req_data[1117]", "req_data[1118]", "req_data[1119]", "req_data[1277]", "req_data[1278]", "req_data[1279]"]
reason = "bits 159 to 157 of each port's request are reserved and ignored (interface specification, section 3.1), so no logic reads them"

# -----------------------------------------------------------------------------
# Macros and the hardened partition
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.sv"]

[[macro]]
name = "bank_group"
lef  = "build/bank_group/abstract/bank_group.lef"
gds  = "build/bank_group/bank_group.gds"
lib  = { slow = "build/bank_group/abstract/bank_group_slow.lib", typical = "build/bank_group/abstract/bank_group_typical.lib", fast = "build/bank_group/abstract/bank_group_fast.lib" }

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous assertion, released through the two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_decoder.request", "u_ring.u_registers.acknowledge"]
reason = "four-phase handshake of the register ring node"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_registers.core_ready", "u_ring.u_core_ready_sync.second_stage"]
reason = "core reset state of the register ring node and its return: core_ready rises only once the ring side's copy, synchronized back to clk, reads low"

[[crossing]]
scheme   = "qualified"
from     = ["u_ring.u_decoder.access_write", "u_ring.u_decoder.access_index", "u_ring.u_decoder.access_data", "u_ring.u_registers.read_data"]
gated_by = ["u_ring.u_request_sync.second_stage", "u_ring.u_acknowledge_sync.second_stage"]
reason   = "the access fields change only at a launch, which waits until the previous acknowledge is seen low, and are taken after the synchronized request. read_data is loaded only by an access, so a core reset leaves it in place, and is taken after the synchronized acknowledge"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*", "scan_part_in*", "scan_part_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

# -----------------------------------------------------------------------------
# Committed hand-off views
# -----------------------------------------------------------------------------

# make views builds them and make views-update commits them under views/. The
# manifest is left out, since it names the commit that wrote it.
[[rebuilt]]
committed = "views/data_share/*.lef"
built     = "build/handoff/data_share/*.lef"

[[rebuilt]]
committed = "views/data_share/*.lib"
built     = "build/handoff/data_share/*.lib"

[[rebuilt]]
committed = "views/data_share/*.sdc"
built     = "build/handoff/data_share/*.sdc"
