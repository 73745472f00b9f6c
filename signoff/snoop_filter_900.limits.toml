# Snoop filter top level, 900 MHz grade: targets of the specification
kind = "block"
kit = "asap7"
# Planned size from the first synthesis (about 41,500 cells, most of them the
# dispatch, landing and merge buffers that the throughput needs)
cells = 42000

# Functional clocks: clk at 900 MHz, a quarter of the 3,600 MHz DRAM clock
# of DDR5-7200
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Scan shift, every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Home-agent request and result ports, the same budget as at 850 MHz
[[timing.port]]
name = "req*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rsp*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Back-invalidation port
[[timing.port]]
name = "binv_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Register port, on cfg_clk
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Every other port in functional mode is held to the home-agent budget
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Static IR drop: 3% per rail shared out as 2.5% for the top and 0.5% inside
# each slice
[limits]
ir_drop_pct = 2.5

# Top routes signals on M1 to M7; M8 and M9 carry power
[routing]
top_layer = "M7"

# Sustained throughput with addresses spread evenly
[[goal]]
figure = "bench_requests_per_cycle"
min = 3.5

# Latency without contention
[[goal]]
figure = "bench_latency_cycles"
max = 14

# Outline of release 1.1: the same slot in the chip
[[goal]]
figure = "die_area_um2"
max = 193700
