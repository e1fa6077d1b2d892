kind = "block"
kit = "asap7"
cells = 96000                  # ceiling: twice the 48,000 cells planned as placed

# CORNERS
[[corner]]
name = "SS"                    # 0.63 V, 100 C: setup and hold
role = "slow"
[[corner]]
name = "TT"
role = "typical"
[[corner]]
name = "FF"                    # hold
role = "fast"

[limits]
ir_drop_pct = 3                # per rail

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 1.5
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeregfile_128x64 = 1.5

# CLOCKS
# Setup uncertainty is 3% of each period, hold uncertainty 8 ps.
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fwd_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "scan_clk"              # one test clock on clk_core, fwd_clk and hclk
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# PORTS
# Link: data valid from 350 ps before to 300 ps after the rising edge of fwd_clk at its pin.
[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.300, 0.900]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.250]
output_ns = [0.0, 1.250]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Every port in shift mode, and irq, scan and test ports in func mode.
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# GOALS
# 4K120 at half resolution is 979,200 blocks/s, so at 1.0 GHz a block may take 1,021 cycles.
[[goal]]
figure = "bench_block_cycles"
max = 1000

# The warp engine takes the prediction 18 core cycles after the row marker leaves the FIFO.
[[goal]]
figure = "bench_max_prediction_latency"
max = 18

# GRADE
# The 4K derivative runs clk_core at 833 ps, the 1.2 GHz grade of the block.
[[goal]]
figure = "period_ns"
max = 0.833

# POWER
# Logic power at the typical corner on the workload, the macros left out, since their power rests on the kit's abstract SRAM models.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 13.0

# OUTLINE
# The 4K outline: a rectangle at 1.5:1, long edges north and south. Its line buffers are 256x64 macros, 2,107 um2 less macro area than the compact outline, which at the compact's starting utilization of 65.9% gives a die of about 27,700 um2.
[[goal]]
figure = "die_area_um2"
max = 28000
