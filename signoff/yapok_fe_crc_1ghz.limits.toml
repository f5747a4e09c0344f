# yapok-fe, final revision with the CRC-8 check, 1 GHz speed grade: the specification's targets

kind = "block"
kit = "asap7"
cells = 108000                       # ceiling: twice the planned 54,000

[limits]
ir_drop_pct = 3                      # per rail

[power]
macro_mw.fakeram7_64x256 = 3.34      # each SRAM at full access: 3 mW at 900 MHz, same energy per access

[routing]
top_layer = "M7"                     # M8 and M9 carry power only
top_supply_layer = "M9"

# CLOCKS

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0                      # 1 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 10.0                     # register port, asynchronous to clk_core
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                     # scan shift
uncertainty_ns = [0.008, 0.033]

# PORTS
# The link partners run at 1 GHz in this grade too, and each side keeps its
# 900 MHz share of the cycle, to the nearest 10 ps.

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "im_*"                        # input-module links: cells in, credits out
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "om_*"                        # output-module links: cells out, credits in
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "reg_*"                       # register port
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# GOALS

[[goal]]
figure = "outline_aspect"            # die height over width
value = "die_height_um / die_width_um"
min = 1.245
max = 1.255

[[goal]]
figure = "bench_slot_use_pct"        # output slots carrying a cell, sustained uniform full load
min = 93.0

[[goal]]
figure = "bench_max_latency_cycles"  # first beat in to first beat out, no contention
max = 24

[[goal]]
figure = "die_area_um2"              # the released outline: die 181.818 x 227.340 um
min = 41334.0
max = 41335.0
