# Sora-BTAG: targets of the specification, one flat ASAP7 block
kind = "block"
kit = "asap7"
cells = 100000                       # ceiling: twice the planned 50,000 placed instances

[limits]
ir_drop_pct = 3.0                    # static drop per rail

[timing]
max_delay_ns = 10.0                  # longest bound on a crossing or an asynchronous input: one ring period

# Functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Scan shift mode: both clock ports carry the 100 MHz shift clock
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Track input from the adjacent sorter
[[timing.port]]
name = "trk_*"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
against = "mean"

# Scores and status to the distant global-trigger interface
[[timing.port]]
name = "score_*"
modes = ["func"]
output_ns = [0.0, 0.550]
load_ff = 10
against = "mean"

# Pass-through bus
[[timing.port]]
name = "bus_in*"
modes = ["func"]
input_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
against = "mean"

[[timing.port]]
name = "bus_out*"
modes = ["func"]
output_ns = [0.0, 0.450]
load_ff = 10
against = "mean"

# Configuration ring
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
against = "mean"

# Clock and reset pins
[[timing.port]]
name = "*_clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*_rst_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

# Every port during scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
against = "mean"

[routing]
top_layer = "M7"                     # signals on M1 to M7
top_supply_layer = "M9"              # M8 and M9 carry power

[power]
macro_mw.fakeram7_128x64 = 2.0       # estimate per track-buffer SRAM
macro_mw.fakeregfile_64x64 = 2.0     # estimate per hidden-state SRAM

# Sustained throughput at 4 lanes: 16-way multiplexing gives one event per 400 cycles, and its
# 96 steps must fit in them, which is 48 steps per 200 cycles
[[goal]]
figure = "bench_steps_per_200_cycles"
min = 48

# Event latency at 4 lanes, first track in to last score out, worst over all runs
[[goal]]
figure = "bench_max_event_latency_cycles"
max = 840

# Outline fixed at RTL freeze: 2:1 core at 52% starting utilization, 192.780 x 99.360 um die
[[goal]]
figure = "die_area_um2"
max = 19155
