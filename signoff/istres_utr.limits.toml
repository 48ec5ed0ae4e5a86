# istres-utr: the specification's limits for the top level (flat block)
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # ceiling: twice the planned 32,000 cells

[limits]
ir_drop_pct = 3.0                  # static drop on each rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1; TopMetal2 is the chip's

# Functional mode: five asynchronous clocks. Setup uncertainty 3% of each period, hold 50 ps.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.695                  # 115 MHz
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = "link_tx_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "link_rx_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "utmi_clk"
modes = ["func"]
period_ns = 16.666                 # 60 MHz
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Scan shift: every clock input carries the 25 MHz test clock. One clock, or one for each clock
# port whose source latencies differ by the skew that the chip is given; each is held to these limits.
[[timing.clock]]
name = "test_clk*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Interface budgets, input and output delay each way, functional mode.
[[timing.port]]
name = "pcs_*"                     # SerDes PCS, east edge
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "thru_*"                    # through port, west edge, core_clk
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "utmi*"                     # UTMI+ ports, south edge
modes = ["func"]
input_ns = [0.0, 8.3]
output_ns = [0.0, 8.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ahb_*"                     # AHB-Lite, north edge, hclk
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Every port in scan shift, and test ports in functional mode.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput: a 512-byte bulk frame (five header words, 128 payload words, CRC) leaves in 134 cycles.
[[goal]]
figure = "bench_frame_cycles"
max = 134

# Outline, fixed at RTL freeze: a 3:2 die of 2489.76 x 1659.84 um, sized at 56% utilization. It never grows.
[[goal]]
figure = "die_area_um2"
max = 4132604
