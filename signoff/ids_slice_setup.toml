# ----------------------------------------------------------------------
# ids_slice_setup.toml
# Slice top sign-off settings of both revisions
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ids_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ids_slice_shift.sdc"]

# ----------------------------------------------------------------------
# Memories inside the partitions
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------
# Port budgets, drivers and loads
# ----------------------------------------------------------------------

[[timing.port]]
name      = "pair_*"
modes     = ["shift"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = "atom_*"
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = "dipole_*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "ring_in_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]

[[timing.port]]
name      = "ring_out_*"
modes     = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins into their two-flop reset synchronizers"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "the resets are held inactive while the chains shift"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.cross_request*", "u_bus_master.cross_ack*", "u_core_reset_sync.hold_q2*"]
reason = "request, acknowledge and core reset state each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.u_queue.head_data*", "u_bus_master.cross_error*", "u_bus_master.cross_read_data*"]
reason = "the access word is held from the request's rise to the acknowledge's rise, and the answer from the acknowledge's rise to the request's fall, through a core reset too"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

[power]
workload = "test=workload"

# ----------------------------------------------------------------------
# Coverage exclusions
# ----------------------------------------------------------------------

[[coverage.exclude]]
module = "ids_slice_bus_master"
text   = ["default: state <= UNARMED"]
reason = "the state register holds only the named codes, so no input reaches the default arm"

[[coverage.exclude]]
module = "ids_slice_ring_node"
text   = ["default: begin"]
reason = "the handshake state register holds only the named codes, so no input reaches the default arm"

[[coverage.exclude]]
module = "ids_slice_sequencer"
text   = ["default: phase_next = PHASE_LOAD"]
reason = "the phase register holds only the five phase codes, so no input reaches the default arm"
