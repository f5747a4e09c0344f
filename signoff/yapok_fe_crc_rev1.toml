include = "signoff/yapok_fe_crc.limits.toml"
design = "eco/rev1/design.json"
patience = 3

# Release 1.4 of the final revision: release 1.3 with the CRC pass bit and metal revision code 1,
# in the patched copy that make crc-rev1-src writes under build/crc_rev1 (its RTL, model and
# bench), made in metal alone on release 1.3's routed database with its spare cells.
[files]
synth = "build/crc_rev1/build/synth/yapok_fe_crc/synth.v"
def = "build/flow/yapok_fe_crc_rev1/rev1.def"
gds = "build/flow/yapok_fe_crc_rev1/rev1.gds"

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

# Release 1.3's RTL in the patched copy, against release 1.4's bench.
[[fault]]
name = "release_1_3_rtl"
build = "make crc-rev1-src && patch -R -p1 -s -d build/crc_rev1 < eco/rev1/1-rtl.patch"
fails = "bench:run/test=registers,seed=1"

# LAYOUT
# Metal only on release 1.3's base layers: its cells, fillers and taps stay where they are,
# and only spare cells are wired in.
[frozen]
start = "build/flow/yapok_fe_crc_spares/eco.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "a metal-only change after base-layer freeze: the chip team holds release 1.3's base-layer masks, abstract and pin order"

# ECO TARGETS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"             # twice the estimate of about 90 in the specification
max = 180

[[goal]]
figure = "power_mw"                  # release 1.1, record run of the preset ECO
max = 83.9

# LAYOUT FAULTS
# The change with the revision bit left on its tie-low, written before routing: ID reads as
# in release 1.3, which the bench on the final netlist must catch.
[[fault]]
name = "revision_bit_left_at_0"
build = "make crc-rev1-layout CRC_REV1_REVISION=0 CRC_REV1_UNROUTED=1 THREADS=2"
fails = "gatesim"
needs = ["build/flow/yapok_fe_crc_spares/eco.odb", "build/flow/yapok_fe_crc_spares/eco.spef",
  "build/flow/yapok_fe_crc_spares/handoff/yapok_fe_crc_spares.spares"]

# The change with link 4's edit left out: its receiver still drops cells with a bad CRC.
[[fault]]
name = "link_4_edit_left_out"
build = "make crc-rev1-layout CRC_REV1_LEAVE_OUT=4 CRC_REV1_UNROUTED=1 THREADS=2"
fails = "equiv"
needs = ["build/flow/yapok_fe_crc_spares/eco.odb", "build/flow/yapok_fe_crc_spares/eco.spef",
  "build/flow/yapok_fe_crc_spares/handoff/yapok_fe_crc_spares.spares"]

# Own checks on the layout, each on a damaged copy of its input.
[[fault]]
name = "spare_output_used"
build = "FLOW_SPARES_USED=build/flow/yapok_fe_crc_rev1/rev1_spares_used.txt make -f tests/cases/faults/damage.mk spare-output-used DESIGN=yapok_fe_crc_rev1 STAGE=rev1"
command = "make check-spares-rev1 -o build/flow/yapok_fe_crc_rev1/rev1.odb"
says = "FAIL spares: output"
needs = ["build/flow/yapok_fe_crc_rev1/rev1.odb", "build/flow/yapok_fe_crc_rev1/rev1_spares_used.txt",
  "build/flow/yapok_fe_crc_rev1/scan_chains.txt"]
