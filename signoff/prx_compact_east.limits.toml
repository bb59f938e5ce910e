# Powellite-RX compact derivative sign-off limits, from the specification
kind = "block"
kit = "sky130hd"
cells = 76000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10.0

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 6.25]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 6.8]
output_ns = [0.0, 6.8]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[goal]]
figure = "bench_burst_cycles"
max = 72000

# compact outline held at release 1.3's 2,673.06 x 1,909.44 um (60% starting utilization, 1.4:1)
[[goal]]
figure = "die_area_um2"
min = 5104000
max = 5104100

# the base's power at tt over the workload, since the compact takes the base's place in the next spin's supply and thermal plan
[[goal]]
figure = "power_mw"
max = 132.0

# at most 3% of the base's standard cells added, removed, resized or moved
[[goal]]
figure = "changed_cells_share"
value = "(cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 0.03
