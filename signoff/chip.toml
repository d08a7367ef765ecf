# CORNERS
# The kit's corners, with the I/O pads' Liberty beside the standard cells.

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MACROS

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# PLATFORM
# The kit's cells with the I/O pads and the layout flow's bond pads, which the layout holds.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
  "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]

# CAPTURE MODE
# The scan capture cycle: test_mode 1, scan_en 0, every tree on the core_clk pad at the shift
# period and the tester's budgets, as in shift.

[[timing.clock]]
name = ["core_clk"]
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["*"]
modes = ["capture"]
input_ns = [2.0, 20.0]
output_ns = [0.0, 28.0]

# BOARD LOAD
# The output pads drive the board's 10 pF, which lies inside their delay tables (to 15 pF) but
# above their Liberty capacitance and slew limits. Their pad pins are held to the SDC's limits.

[[timing.macro_pin]]
name = [
  "u_pad_llr_out_data_0/pad",
  "u_pad_llr_out_data_1/pad",
  "u_pad_llr_out_data_2/pad",
  "u_pad_llr_out_data_3/pad",
  "u_pad_llr_out_data_4/pad",
  "u_pad_llr_out_data_5/pad",
  "u_pad_llr_out_data_6/pad",
  "u_pad_llr_out_data_7/pad",
  "u_pad_llr_out_valid/pad",
  "u_pad_llr_in_ready/pad",
  "u_pad_irq/pad",
  "u_pad_spi_miso/pad",
]
reason = "a 10 pF board load, inside the pad's delay tables and above its Liberty limits"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "scan flops and the clock gates' test enable are joined after synthesis; the chains share the LLR pads, whose scan-out muxes test_mode selects"

[[allow]]
what = "latch"
names = ["u_scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another, added with the chains"

# CROSSINGS
# core_clk, io_clk and spi_clk are asynchronous. Every control signal crosses as one register
# into a two-flop synchronizer, and data crosses held or in a FIFO word behind one of them.

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_sample_fifo.wr_gray", "u_core.u_sample_fifo.rd_gray", "u_core.u_llr_in_fifo.wr_gray",
  "u_core.u_llr_in_fifo.rd_gray", "u_core.u_llr_out_fifo.wr_gray", "u_core.u_llr_out_fifo.rd_gray"]
reason = "FIFO pointers in Gray code, one bit changes per write or read"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regs.spi_ack_toggle", "u_core.u_spi.hold_toggle", "u_core.u_sample_port.dropped_toggle",
  "u_core.u_sample_port.overrun_toggle"]
reason = "toggles, one change per event, each event held until the other side has seen it"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_seq.accept_frame", "u_core.u_mapper.open_q", "u_core.u_llr_out_port.drained_q",
  "u_core.u_port_reset.open_q", "u_core.u_port_reset.rst_io_q", "u_core.u_reset_ctrl.core_ready",
  "u_core.u_reset_ctrl.io_req", "u_core.u_regs.irq_level"]
reason = "levels that change once per block, port opening or reset request, and are held for many cycles of the receiving clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the chip reset pin, asserted asynchronously and released through a synchronizer in each domain"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_sample_fifo.storage", "u_core.u_llr_in_fifo.storage", "u_core.u_llr_out_fifo.storage"]
reason = "FIFO words, read only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.hold_addr", "u_core.u_spi.hold_data", "u_core.u_spi.hold_write"]
reason = "the SPI request, held from its toggle until the register file answers"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.spi_ack_data"]
reason = "the register file's answer, held until the SPI side has seen the acknowledge toggle"
