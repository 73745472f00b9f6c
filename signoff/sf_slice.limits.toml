# Slice partition: targets of the specification
kind = "block"
kit = "asap7"
# Planned size from the first synthesis at RESULT_DEPTH 12 (about 16,800 cells)
cells = 17000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# Scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Static IR drop: 1% of the 3% per rail, from the slice's own supply pins
[limits]
ir_drop_pct = 1.0

# Slices route signals on M1 to M5
[routing]
top_layer = "M5"

# SRAM power estimates of the specification, added to each macro's own figure
[power]
macro_mw.fakeram_256x64 = 1.2
macro_mw.fakeram_256x128 = 2.0

# Outline at RTL freeze: 53% utilization of cells, taps and macros
[[goal]]
figure = "die_area_um2"
max = 18600
