kind = "block"
kit = "asap7"
cells = 94000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[timing]
max_slew_ns = 0.160

# CLOCKS

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.005, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.035]

# PORT BUDGETS

[[timing.port]]
name = "fq_*"
modes = ["func"]
input_ns = [0.0, 0.765]
output_ns = [0.0, 0.765]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "bp_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "pf_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# SRAM POWER

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_256x34 = 1.0
macro_mw.fakeregfile_64x64 = 1.0

# THROUGHPUT

[[goal]]
figure = "bench_hit_blocks_per_kcycle"
min = 1000

# OUTLINE
# The die that 52% initial utilization and a 1.6:1 core give at RTL freeze:
# 195.372 x 309.960 um (core 191.052 x 305.640 um).

[[goal]]
figure = "die_area_um2"
max = 60560
