# Iwana-DPP chip: the implementation's part that every layout of the chip and its speed grade shares

# Pad cells need the I/O library at every corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]
[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# The pad ring's cells and bond pads are in the layout: the kit's views
# with the I/O library's and the bond pad's added
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]

# The kit's recommended TopMetal2 space beside wide lines (TM2.bR), which
# the kit's deck measures with shielding and so misses between the supply
# ring's two lines
[decks]
own = ["signoff/decks/topmetal2_wide_space.drc"]

# Macros
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The SPI blocking latch, clocked by spi_cs_n at its gate
[[timing.clock]]
name = ["spi_block"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

# Board budgets of the ports that the specification leaves to the implementation
# Derived in the specification's section 'Board timing'.
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_ns = [0.0, 15.0]
[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_ns = [0.0, 10.0]
[[timing.port]]
name = ["trig_out"]
modes = ["func"]
output_ns = [0.0, 1.0]
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [5.0, 20.0]
output_ns = [0.0, 10.0]
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000

# Output pads into the board's 10 pF, past the pad's own 2.1 pF limit
[[timing.macro_pin]]
name = ["u_pad_north_ro_data_*.u_cell/pad", "u_pad_north_ro_valid.u_cell/pad", "u_pad_south_trig_out.u_cell/pad", "u_pad_east_spi_miso.u_cell/pad"]
reason = "every output drives the board's 10 pF, which the 16 mA pad's delay tables cover up to 15 pF although its Liberty limit is 2.1 pF"

# Asynchronous inputs
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_spi.*"]
modes = ["func"]
reason = "the SPI logic takes rst_n without a synchronizer and is released by spi_cs_n, since SCLK is idle between transfers"
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted at any time and released through a reset synchronizer in each domain"
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode every reset comes straight from the rst_n pin, and the tester holds it still while it shifts"
[[crossing]]
scheme = "synchroniser"
from = ["ts_sync", "trig_in"]
modes = ["func"]
reason = "board signals with no clock, each taken in by a two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["u_spi.u_block_latch"]
modes = ["func"]
reason = "the blocking latch opens only while spi_cs_n is high or rst_n is low, when SCLK is idle, so the SPI resets that it drives never change near a SCLK edge"

# Crossings between the functional clocks
[[crossing]]
scheme = "synchroniser"
from = ["g_bus[*].u_capture.u_fifo.wr_gray_q", "g_bus[*].u_capture.u_fifo.rd_gray_q", "u_ro_fifo.wr_gray_q", "u_ro_fifo.rd_gray_q"]
reason = "Gray-coded pointers of the crossing FIFOs, which change one bit per word"
[[crossing]]
scheme = "synchroniser"
from = ["g_bus[*].u_capture.swap_toggle_q", "g_bus[*].u_capture.dropped_toggle_q", "u_spi.req_toggle_q", "u_spi.ack_toggle_q"]
reason = "request and acknowledge toggles, each held until the other side has seen it"
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cal_offset_q"]
reason = "the sample offsets change only when BUS_CAL is written during calibration, so the two bits of a bus never cross while in use"
[[crossing]]
scheme = "reset"
from = ["u_regs.soft_reset_q", "g_bus[*].u_capture.capture_up_q", "u_rst_ro.stage2_q"]
reason = "soft resets enter the reset synchronizers of the domain they reset, and each domain's release is synchronized back before the core side of its FIFO is released"
[[crossing]]
scheme = "qualified"
from = ["g_bus[*].u_capture.u_fifo.storage_q", "u_ro_fifo.storage_q"]
reason = "FIFO words, read only after their write pointer has crossed"
[[crossing]]
scheme = "qualified"
from = ["u_spi.req_write_q", "u_spi.req_addr_q", "u_spi.req_wdata_q", "u_spi.rdata_hold_q"]
reason = "SPI requests and read data, held still until their toggle has crossed"

# Lockup latches of the scan chains, added by the layout where a chain passes from one clock tree to another
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain passes from one clock tree to the next through a latch open while the launching clock is low, so that skew between the trees cannot break the shift"

# SPI blocking latch of the RTL
[[allow]]
what = "latch"
names = ["u_spi.u_block_latch"]
reason = "rst_n low sets the latch and spi_cs_n high clears it, so that after a reset only a new falling spi_cs_n starts a transfer"

# Scan, added by the layout after the floorplan
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "g_lane*.u_shaper/scan_in" = 0 }
ports = ["scan_en", "test_mode"]
stage = "layout"
reason = "scan flops and chains are added after the floorplan, and the RTL has only the scan ports; the shaper's scan input, tied low in the RTL, carries a chain in the layout and is held low for the functional comparison"
