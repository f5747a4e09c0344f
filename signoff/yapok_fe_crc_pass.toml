include = "signoff/yapok_fe_crc.limits.toml"
design = "eco/om_reset/design_crc.json"
patience = 3

# Release 1.5 of the final revision: release 1.4's function (CRC_PASS and revision code 1 in the
# RTL) with the core reset mend, in the patched copy that make crc-pass-src writes under
# build/crc_pass (its RTL, model and bench), synthesised anew and laid out anew on the committed
# floorplan with spare cells.
[vars]
dir = "build/flow/yapok_fe_crc_pass"
layout = "eco"

[files]
synth = "build/crc_pass/build/synth/yapok_fe_crc/synth.v"
def = "$dir/$layout.def"
gds = "$dir/$layout.gds"

# The final revision keeps the base revision's outline, pins and pin order, which sign-off
# compares with the base's routed layout. SRAM places and orientations and the power grid are
# compared by the project's own revision compare.
[frozen]
start = "build/flow/yapok_fe/$layout.def"
keep = ["pins", "pin_order", "outline"]
reason = "both revisions share one floorplan: the chip's site, top-level grid and the block's abstract stay as they are"

# JOB TARGETS
# Release 1.1's workload power stands for every later release of the final revision.
[[goal]]
figure = "power_mw"                  # release 1.1, record run of the preset ECO
max = 83.9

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

# Release 1.4's crossbar, whose selects pass one more beat in the first cycle of a core reset.
[[fault]]
name = "select_not_masked_by_reset"
build = "make crc-pass-src && patch -p1 -s -d build/crc_pass < tests/cases/faults/select_not_masked_by_reset.patch"
fails = "bench:run/test=core_reset,seed=1"

# Release 1.3's RTL, without CRC_PASS and with revision code 0, against release 1.5's bench.
[[fault]]
name = "release_1_3_rtl"
build = "make crc-pass-src && patch -R -p1 -s -d build/crc_pass < eco/rev1/1-rtl.patch"
fails = "bench:run/test=registers,seed=1"

# Release 1.0's CRC preset of 0 in the patched copy.
[[fault]]
name = "release_1_0_preset"
build = "make crc-pass-src && patch -R -p1 -s -d build/crc_pass < eco/crc_preset/1-rtl.patch"
fails = "bench:run/test=registers,seed=1"

# Own checks on the layout, each on a damaged copy of its input. The layout files are taken
# as built (make -o), since the copy holds none of the stages behind them.
[[fault]]
name = "spare_output_used"
build = "make -f tests/cases/faults/damage.mk spare-output-used DESIGN=yapok_fe_crc_pass"
command = "make check-spares-pass -o build/flow/yapok_fe_crc_pass/eco.odb"
says = "FAIL spares: output"
needs = ["build/flow/yapok_fe_crc_pass/eco.odb", "build/flow/yapok_fe_crc_pass/scan_chains.txt"]

[[fault]]
name = "sram_moved"
build = "make -f tests/cases/faults/damage.mk sram-moved DESIGN=yapok_fe_crc_pass"
command = "make compare-revisions COMPARE_LAYOUT=eco"
says = "FAIL macros"
needs = ["build/flow/yapok_fe/eco.def", "build/flow/yapok_fe_crc_pass/eco.def"]

[[fault]]
name = "scan_chain_cut"
build = "make -f tests/cases/faults/damage.mk scan-chain-cut DESIGN=yapok_fe_crc_pass CHAIN=7"
command = "make -f tools/sim.mk scan-shift SCAN_DESIGN=yapok_fe_crc_pass TB_THREADS=2"
says = "SCAN FAIL chain 7"
needs = ["build/flow/yapok_fe_crc_pass/eco.v", "build/flow/yapok_fe_crc_pass/scan_chains.txt"]
