include = "signoff/yapok_fe_crc_1ghz.limits.toml"
design = "designs/yapok_fe_crc_1ghz.json"
patience = 3

# The 1 GHz speed grade of the final revision: release 1.1's function (the patched copy
# that make crc-preset-src writes under build/crc_preset, its RTL and bench), synthesised
# with the grade's constraints and laid out anew on the released floorplan. The layout
# judged is the grade's ECO stage; 'signoff run ... -D dir=build/flow/yapok_fe_crc_preset
# -D layout=preset' times release 1.1's layout at the grade's limits instead.
[vars]
dir = "build/flow/yapok_fe_crc_1ghz"
layout = "eco"

[files]
synth = "build/crc_preset/build/synth/yapok_fe_crc_1ghz/synth.v"
def = "$dir/$layout.def"
gds = "$dir/$layout.gds"

# A drop-in for release 1.1: route 12's outline, pins and pin order. SRAM places and
# orientations and the power grid are compared with route 12 by make compare-grade.
[frozen]
start = "build/flow/yapok_fe_crc/eco.def"
keep = ["pins", "pin_order", "outline"]
reason = "a speed grade of the released block: the chip's floorplan, top-level grid and the block's abstract stay as they are"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/yapok_fe.func_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/yapok_fe.shift_1ghz.sdc"]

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

# The scan ports carry the chains' ends. In functional mode they are held to the input-module
# link budget of the grade, and in shift to the tester's 4 ns.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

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

# Release 1.0's RTL (preset 0) in the patched copy, against release 1.1's bench and cases,
# which the grade keeps.
[[fault]]
name = "release_1_0_preset"
build = "make crc-preset-src && patch -R -p1 -s -d build/crc_preset < eco/crc_preset/1-rtl.patch"
fails = "bench:run/test=registers,seed=1"

# Own checks on the grade, each on a damaged copy of its input. The layout files are taken
# as built (make -o), since the copy holds none of the stages behind them.
# The grade's crossbar muxes alone leave it at 40.90%, inside the band, so the AO32 cells go too.
[[fault]]
name = "utilization_under_band"
build = "make -f tests/cases/faults/damage.mk cells-removed DESIGN=yapok_fe_crc_1ghz STAGE=placed CELLS='OA332x1_ASAP7_75t_R AO32x1_ASAP7_75t_R'"
command = "make check-floorplan FLOW_DESIGN=yapok_fe_crc_1ghz FLOW_GRADE=1ghz -o build/flow/yapok_fe_crc_1ghz/placed.def"
says = "FAIL utilization:"
needs = ["build/flow/yapok_fe_crc_1ghz/placed.def"]

[[fault]]
name = "sram_moved"
build = "make -f tests/cases/faults/damage.mk sram-moved DESIGN=yapok_fe_crc_1ghz"
command = "make compare-grade"
says = "FAIL macros"
needs = ["build/flow/yapok_fe_crc/eco.def", "build/flow/yapok_fe_crc_1ghz/eco.def"]

[[fault]]
name = "scan_chain_cut"
build = "make -f tests/cases/faults/damage.mk scan-chain-cut DESIGN=yapok_fe_crc_1ghz CHAIN=7"
command = "make -f tools/sim.mk scan-shift SCAN_DESIGN=yapok_fe_crc_1ghz TB_THREADS=2"
says = "SCAN FAIL chain 7"
needs = ["build/flow/yapok_fe_crc_1ghz/eco.v", "build/flow/yapok_fe_crc_1ghz/scan_chains.txt"]
