# rcc_top: RICH hit concentrator chip, IHP SG13G2, 88-pad ring
kind = "block"
kit = "ihp-sg13g2"
cells = 52000                      # twice the top level's first estimate of 26,000; the two walk_pipe partitions are counted at their level

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
[[corner]]
name = "typ_1p20V_25C"
role = "typical"
[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Clocks, functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.316                  # 120.24 MHz, three times the bunch clock
uncertainty_ns = [0.05, 0.25]
[[timing.clock]]
name = "clk_bx"
modes = ["func"]
period_ns = 24.95                  # 40.08 MHz bunch clock
uncertainty_ns = [0.05, 0.6]
[[timing.clock]]
name = "spi_sclk"
modes = ["func"]
period_ns = 100.0                  # SPI clock up to 10 MHz
uncertainty_ns = [0.05, 0.6]

# Clocks, scan shift on the clk_core pad
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0                   # 25 MHz shift
uncertainty_ns = [0.05, 0.25]

# Hit links, system-synchronous on clk_bx
[[timing.port]]
name = "link*"
modes = ["func"]
input_ns = [2.0, 16.2]
against = "pin"

# Readout outputs on clk_bx, valid at the pad 12 ns after the edge
[[timing.port]]
name = "ro_data*"
modes = ["func"]
output_ns = [0.0, 12.95]
against = "pin"
[[timing.port]]
name = "ro_valid"
modes = ["func"]
output_ns = [0.0, 12.95]
against = "pin"

# Control inputs on clk_bx
[[timing.port]]
name = "ro_busy"
modes = ["func"]
input_ns = [0.0, 11.2]
against = "pin"
[[timing.port]]
name = "bx_zero"
modes = ["func"]
input_ns = [0.0, 11.2]
against = "pin"
[[timing.port]]
name = "trig_accept"
modes = ["func"]
input_ns = [0.0, 11.2]
against = "pin"

# SPI register port on spi_sclk
[[timing.port]]
name = "spi_mosi"
modes = ["func"]
input_ns = [0.0, 40.0]
against = "pin"
[[timing.port]]
name = "spi_cs_n"
modes = ["func"]
input_ns = [0.0, 40.0]
against = "pin"
[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [0.0, 40.0]
against = "pin"

# Scan shift: chains enter on the link pads and leave on ro_data[7:0]
[[timing.port]]
name = "link*"
modes = ["shift"]
input_ns = [2.0, 16.0]
against = "pin"
[[timing.port]]
name = "ro_data*"
modes = ["shift"]
output_ns = [0.0, 12.0]
against = "pin"
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [2.0, 16.0]
against = "pin"

# Board drivers and loads: the readout outputs drive 10 pF; the SPI net's
# load is the board's, stated with the interface
[[timing.port]]
name = "ro_data*"
load_ff = 10000
[[timing.port]]
name = "ro_valid"
load_ff = 10000
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"

[limits]
ir_drop_pct = 2.0                  # the chip's 3% per rail, less the partition's 1%

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# Sustained line rate: eight links, 40.08 million hits per second
[[goal]]
figure = "bench_hit_rate_mhz"
min = 40.08

# Outline fixed at RTL freeze: core 1956.48 x 1958.04 um at 52% utilization, die 2719 um square
[[goal]]
figure = "die_area_um2"
max = 7392961.0
