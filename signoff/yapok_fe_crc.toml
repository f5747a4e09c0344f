include = "signoff/yapok_fe_crc.limits.toml"
design = "designs/yapok_fe_crc.json"
patience = 3

# The routed layout (final) or the same after the ECO stage (signoff run ... -D layout=eco).
[vars]
layout = "eco"

[files]
synth = "build/synth/yapok_fe_crc/synth.v"
def = "build/flow/yapok_fe_crc/$layout.def"
gds = "build/flow/yapok_fe_crc/$layout.gds"

# The final revision keeps the base revision's outline, pins and pin order, which
# sign-off compares with the base's routed layout. SRAM places and the power grid
# are compared by the project's own revision compare.
[frozen]
start = "build/flow/yapok_fe/$layout.def"
keep = ["pins", "pin_order", "outline"]

# MODES

[[mode]]
name = "func"
sdc = ["constraints/yapok_fe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/yapok_fe.shift.sdc"]

# The specification's port budgets are for functional operation. In scan shift every port
# is driven and read by the tester at 100 MHz, with 4 ns outside the block each way.
[[timing.port]]
name = "im_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "om_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The scan ports carry the chains' ends. In functional mode they are held to the link budget
# of their clock, and in shift to the tester's 4 ns.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# MACROS

# The platform ships only an empty stub of this SRAM, so the model is the project's own.
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# SCAN

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement; the RTL ties scan_out low"

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.port_req", "u_regs.core_ack"]
reason = "the register port's request and acknowledge levels, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_regport.port_we", "u_regport.port_addr", "u_regport.port_wdata", "u_regs.core_rdata"]
reason = "held for the whole access: the core reads them only after its synchronised request is seen, and reg_rdata loads only when the synchronised acknowledge rises"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own two-flop reset synchronisers"
