# Slice partition, 900 MHz grade: targets of the specification
kind = "block"
kit = "asap7"
# Planned size from the first synthesis at RESULT_DEPTH 12 (about 16,800 cells)
cells = 17000

# 900 MHz, a quarter of the 3,600 MHz DRAM clock of DDR5-7200
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

# Scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Static IR drop: 0.5% of the 3% per rail, from the slice's own supply pins.
# The top takes the other 2.5%, because at 850 MHz it drew 1.93% and the
# slice 0.17%.
[limits]
ir_drop_pct = 0.5

# Slices route signals on M1 to M5
[routing]
top_layer = "M5"

# SRAM power estimates of the specification, scaled with the clock from
# 850 MHz (1.2 and 2.0 mW) and added to each macro's own figure
[power]
macro_mw.fakeram_256x64 = 1.271
macro_mw.fakeram_256x128 = 2.118

# Outline of release 1.1: the same slot in the chip
[[goal]]
figure = "die_area_um2"
max = 18600
