include = "signoff/yapok_fe.limits.toml"
design = "eco/om_reset/design.json"
patience = 3

# The routed layout (final) or the same after the ECO stage (signoff run ... -D layout=eco).
[vars]
layout = "eco"

[files]
synth = "build/synth/yapok_fe/synth.v"
def = "build/flow/yapok_fe/$layout.def"
gds = "build/flow/yapok_fe/$layout.gds"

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

# Design review cases, each patched into the frozen RTL and caught by its directed run.
[[fault]]
patch = "tests/cases/faults/first_iteration_priority_grant.patch"
fails = "bench:run/test=hot_flows,seed=1"

[[fault]]
patch = "tests/cases/faults/enable_ignores_held.patch"
fails = "bench:run/test=link_enable,seed=1"

[[fault]]
patch = "tests/cases/faults/handshake_cleared_by_core_reset.patch"
fails = "bench:run/test=core_reset,seed=1"

[[fault]]
patch = "tests/cases/faults/limit_change_clears_count.patch"
fails = "bench:run/test=limits,seed=1"

[[fault]]
patch = "tests/cases/faults/one_cell_queue_without_bypass.patch"
fails = "bench:run/test=queues,seed=1"

[[fault]]
patch = "tests/cases/faults/simultaneous_frees_ored.patch"
fails = "bench:run/test=protocol,seed=1"

[[fault]]
patch = "tests/cases/faults/first_iteration_priority_accept.patch"
fails = "bench:run/test=hot_flows,seed=1"

[[fault]]
patch = "tests/cases/faults/in_flight_without_hold.patch"
fails = "bench:run/test=limits,seed=1"

# Survivors of the first mutant round, answered by bench checks since.
[[fault]]
patch = "tests/cases/faults/four_cells_not_high_priority.patch"
fails = "bench:run/test=queues,seed=1"

[[fault]]
patch = "tests/cases/faults/scan_mode_blocks_reset.patch"
fails = "bench:run/test=registers,seed=1"

[[fault]]
patch = "tests/cases/faults/buffer_offered_when_none_free.patch"
fails = "bench:run/test=protocol,seed=1"

# Release 1.4's crossbar, whose selects pass one more beat in the first cycle of a core reset.
[[fault]]
patch = "tests/cases/faults/select_not_masked_by_reset.patch"
fails = "bench:run/test=core_reset,seed=1"

# Own checks, each on a damaged copy of its input. The layout files are taken as built
# (make -o), since the copy holds none of the stages behind them.
[[fault]]
name = "scan_chain_cut"
build = "make -f tests/cases/faults/damage.mk scan-chain-cut"
command = "make -f tools/sim.mk scan-shift TB_THREADS=2"
says = "SCAN FAIL chain 12"
needs = ["build/flow/yapok_fe/eco.v"]

[[fault]]
name = "credit_reset_dropped"
build = "make -f tests/cases/faults/damage.mk reset-dropped"
command = "make -f tools/sim.mk four-state TB_THREADS=2"
says = "im_credit xxxxxxxxxx"

[[fault]]
name = "pin_off_edge"
build = "make -f tests/cases/faults/damage.mk pin-off-edge"
command = "make targets THREADS=2 -o build/flow/yapok_fe/eco.odb"
says = "FAIL pin_edges: 1 problems, first im_data[5]"
needs = ["build/flow/yapok_fe/eco.odb"]

[[fault]]
name = "grid_wire_dropped"
build = "make -f tests/cases/faults/damage.mk grid-wire-dropped"
command = "make compare-revisions COMPARE_LAYOUT=eco"
says = "FAIL power_grid"
needs = ["build/flow/yapok_fe/eco.def", "build/flow/yapok_fe_crc_pass/eco.def"]

[[fault]]
name = "sram_off_grid"
build = "make -f tests/cases/faults/damage.mk sram-moved STAGE=placed SHIFT_UM=0.1"
command = "make check-floorplan -o build/flow/yapok_fe/placed.def"
says = "FAIL srams: g_link[4].u_buf.u_sram.u_macro: off the placement grid"
needs = ["build/flow/yapok_fe/placed.def"]

# Release 1.5's base netlist holds 1,158 OA332 cells, too few alone to take placement under
# the band, so the AO332 cells go too.
[[fault]]
name = "utilization_under_band"
build = "make -f tests/cases/faults/damage.mk cells-removed STAGE=placed CELLS='OA332x1_ASAP7_75t_R AO332x1_ASAP7_75t_R'"
command = "make check-floorplan -o build/flow/yapok_fe/placed.def"
says = "FAIL utilization:"
needs = ["build/flow/yapok_fe/placed.def"]
