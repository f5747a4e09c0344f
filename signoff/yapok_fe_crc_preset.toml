include = "signoff/yapok_fe_crc.limits.toml"
design = "eco/crc_preset/design.json"
patience = 3

# Release 1.1 of the final revision: the CRC-8 preset to all ones, made as an ECO on
# the routed database of release 1.0 (route 12). The RTL, bench and model are the
# patched copy that make crc-preset-src writes under build/crc_preset.
[files]
synth = "build/crc_preset/build/synth/yapok_fe_crc/synth.v"
def = "build/flow/yapok_fe_crc_preset/preset.def"
gds = "build/flow/yapok_fe_crc_preset/preset.gds"

[frozen]
start = "build/flow/yapok_fe_crc/eco.def"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "a functional ECO on the routed database that the chip team holds: new cells in free sites, nothing else placed anew"

# ECO TARGETS

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"               # ten links, eight cells each at most, and timing repair
max = 120

[[goal]]
figure = "nets_rerouted"             # about one net in eighty
max = 1000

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

# FAULTS

# The ECO with link 4's edit left out, written before routing since equivalence reads only
# the netlist. The proof against the patched RTL must fail on that link's partial remainder.
[[fault]]
name = "link_4_edit_left_out"
build = "make crc-preset-layout CRC_PRESET_LEAVE_OUT=4 CRC_PRESET_UNROUTED=1 THREADS=2"
fails = "equiv"
needs = ["build/flow/yapok_fe_crc/eco.odb", "build/flow/yapok_fe_crc/eco.spef"]

# Release 1.0's RTL (preset 0) in the patched copy, against the new bench and cases.
[[fault]]
name = "release_1_0_preset"
build = "make crc-preset-src && patch -R -p1 -s -d build/crc_preset < eco/crc_preset/1-rtl.patch"
fails = "bench:run/test=registers,seed=1"
