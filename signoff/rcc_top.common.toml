# ============================================================================
# rcc_top.common.toml : chip top sign-off settings of every revision
# ============================================================================
include = "signoff/rcc_top.limits.toml"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Tester budgets in shift for the ports that carry no chain
# ----------------------------------------------------------------------------
# The tester drives and strobes them like the chain pads, so they take the
# same figures as the link pads and ro_data.
[[timing.port]]
name     = ["bx_zero", "trig_accept", "ro_busy", "spi_mosi", "spi_cs_n"]
modes    = ["shift"]
input_ns = [2.0, 16.0]

[[timing.port]]
name      = ["ro_valid", "spi_miso"]
modes     = ["shift"]
output_ns = [0.0, 12.0]

# ----------------------------------------------------------------------------
# Board load of the SPI data output
# ----------------------------------------------------------------------------
# The interface states the SPI master's input and trace as 5 pF, within the
# tri-state pad's tables; the limits give the readout outputs' 10 pF alone.
[[timing.port]]
name    = "spi_miso"
load_ff = 5000

# ----------------------------------------------------------------------------
# Pad views at each corner
# ----------------------------------------------------------------------------
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------------
# Cell views: the kit's standard cells, with the pad ring's cells and bond pads
# ----------------------------------------------------------------------------
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl",
           "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# ----------------------------------------------------------------------------
# Own DRC rules beside the kit's deck
# ----------------------------------------------------------------------------
# The kit's deck finds no TM2.bR marker between two wide lines (see the rule
# file), so the rule runs again from signoff/rules.
[decks]
own = ["signoff/rules/wide_space.drc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The partition's abstract and layout are those that the top was laid out
# with, and its timing views those of its own sign-off extraction, which are
# handed off. The early run, before that extraction exists, sets pipe_lib to
# the layout's views.
[[macro]]
name = "walk_pipe"
lef  = "$pipe_views/walk_pipe.lef"
gds  = "$pipe_views/walk_pipe.gds"
lib  = { slow = "$pipe_lib/walk_pipe_slow_1p08V_125C.lib", typical = "$pipe_lib/walk_pipe_typ_1p20V_25C.lib", fast = "$pipe_lib/walk_pipe_fast_1p32V_m40C.lib" }

# ----------------------------------------------------------------------------
# Scan, added by the layout flow
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
stage  = "layout"
reason = "scan flops, lockup latches and the eight chains are added and stitched in the layout, and the chain ends reach ro_data only while test_mode is high"

# ----------------------------------------------------------------------------
# Lockup latches of the scan chains
# ----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["chain*_lockup"]
reason = "the layout puts a lockup latch, open while its clock is low, where a scan chain passes from one clock domain to the next, so that shifting holds under the skew between the domains"

# ----------------------------------------------------------------------------
# Pads facing the board
# ----------------------------------------------------------------------------
[[timing.macro_pin]]
name   = ["g_ro_data*.u_pad.u_cell/pad", "u_pad_ro_valid.u_cell/pad", "u_pad_spi_miso.u_cell/pad"]
reason = "the output pads' own capacitance limit lies below the board's load (10 pF on the readout outputs, 5 pF on spi_miso), while their delay tables reach beyond it, so the board load is held to the tables"

# ----------------------------------------------------------------------------
# Crossings and asynchronous inputs
# ----------------------------------------------------------------------------
# Functional mode; shift runs every register on clk_core with the resets from the pad
[[crossing]]
scheme = "other"
from   = ["reset_n"]
modes  = ["shift"]
reason = "in shift the asynchronous clears come straight from the reset_n pad, which the tester holds high"

[[crossing]]
scheme = "other"
from   = ["reset_n"]
to     = ["u_core.u_regs.*"]
modes  = ["func"]
reason = "the SPI registers take reset_n unsynchronized, since spi_sclk runs only inside a frame and no edge meets the release"

[[crossing]]
scheme = "reset"
from   = ["reset_n"]
modes  = ["func"]
reason = "reset_n asserts at once and is released through a two-flop reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from   = ["link5_frame", "link8_frame"]
to     = ["u_core.u_pipe0.scan_in", "u_core.u_pipe1.scan_in"]
modes  = ["func"]
reason = "each partition's scan_in is wired to the input pad of the chain that it heads and is read only while scan_en is high, which this mode holds low"

[[crossing]]
scheme = "other"
from   = ["spi_cs_n"]
reason = "spi_cs_n clears the SPI shift register and bit counter between frames, while spi_sclk is idle"

[[crossing]]
scheme = "synchroniser"
from   = ["*wr_gray*", "*rd_gray*"]
reason = "Gray-coded pointers of the link, bunch event and readout FIFOs"

[[crossing]]
scheme = "qualified"
from   = ["*u_fifo.storage*", "*u_fifo.*entry_word*"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_regs.u_slave.request_toggle", "u_core.u_regs.ack_toggle"]
reason = "register request and acknowledge toggles, each taken up by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_regs.link_enable"]
reason = "LINK_ENABLE bits are static settings, synchronized into clk_bx at each link receiver"

[[crossing]]
scheme = "reset"
from   = ["u_core.u_regs.core_reset", "u_core.u_regs.link_reset"]
reason = "the domain reset bits assert the clk_bx reset synchronizers at once and are released through them"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_regs.u_slave.request_write", "u_core.u_regs.u_slave.request_address", "u_core.u_regs.u_slave.request_data"]
reason = "a frame's held address, data and direction, taken by clk_core only once the request toggle has been synchronized"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_regs.read_data"]
reason = "read data held by clk_core, loaded into the MISO shifter only once the acknowledge toggle has been synchronized"

# ----------------------------------------------------------------------------
# Outline fixed at RTL freeze (commit 62b01be)
# ----------------------------------------------------------------------------
# The locked limits are read-only here, so the outline stands as goals of
# this configuration.
[[goal]]
figure = "die_width_um"
min    = 2719.0
max    = 2719.0

[[goal]]
figure = "die_height_um"
min    = 2719.0
max    = 2719.0

[[goal]]
figure = "core_width_um"
min    = 1956.48
max    = 1956.48

[[goal]]
figure = "core_height_um"
min    = 1958.04
max    = 1958.04
