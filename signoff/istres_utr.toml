include = "signoff/istres_utr.limits.toml"
design = "design.json"

[files]
synth = "build/synth/istres_utr.synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; in RTL scan_in is unread and scan_out is tied low"

# Crossings, in the order of the architecture plan's Crossings and resets table

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_fifo*.wr_gray", "u_ingress_fifo*.rd_gray", "u_free_fifo*.wr_gray", "u_free_fifo*.rd_gray", "u_notice_fifo*.wr_gray", "u_notice_fifo*.rd_gray"]
reason = "Gray write and read pointers of the per-port FIFOs between utmi_clk and core_clk (OUT words, slot-free notices, slot-fill notices)"

[[crossing]]
scheme = "qualified"
from = ["u_ingress_fifo*.storage", "u_free_fifo*.storage", "u_notice_fifo*.storage"]
reason = "FIFO words are read only below the synchronized write pointer, so they are held while they cross"

[[crossing]]
scheme = "synchroniser"
from = ["u_framer.u_transmit_fifo.wr_gray", "u_framer.u_transmit_fifo.wr_binary[5]", "u_framer.u_transmit_fifo.rd_gray"]
reason = "Gray pointers of the transmit FIFO, core_clk to link_tx_clk and back; synthesis keeps the top Gray bit as the equal wr_binary[5]"

[[crossing]]
scheme = "qualified"
from = ["u_framer.u_transmit_fifo.storage"]
reason = "transmit FIFO words are read only below the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_receiver.u_receive_fifo.wr_gray"]
reason = "Gray write pointer of the receive FIFO, link_rx_clk to core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_receiver.u_receive_fifo.storage"]
reason = "receive FIFO words are read only below the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_block.u_config.request_q", "u_reg_block.u_config.ack_q"]
reason = "request and acknowledge toggles of the configuration handshake between hclk and core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block.u_config.held_q"]
reason = "the configuration word is held from the request toggle until its acknowledgment returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_block.*.src_gray", "u_reg_block.*.src_binary", "u_tunnel*.u_link_state.up"]
reason = "status to hclk: Gray event counts from core_clk and utmi_clk (synthesis keeps the top Gray bit as the equal binary one), and the level of each tunnel's link state"

[[crossing]]
scheme = "synchroniser"
from = ["pcs_rx_locked"]
reason = "the PCS lock flag is an outside level with no clock, synchronized on link_rx_clk, core_clk and hclk"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "utmi_rst_n", "link_tx_rst_n", "link_rx_rst_n"]
modes = ["func"]
reason = "raw resets are asserted asynchronously and released through the two-stage reset synchronizer of their own domain; the crossing halves of the other domains take them as a level through a two-stage synchronizer (u_level_sync) that blocks and clears the half synchronously; in shift test_mode blocks the reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["hreset_n"]
to = ["u_reg_block.*.u_src_reset.u_level_sync.sync_stage*"]
modes = ["func"]
reason = "hreset_n is released in step with hclk, so it resets the AHB-Lite slave and the hclk halves of the register crossings directly; the core_clk and utmi_clk halves take it as a level through a two-stage synchronizer, which synthesis shares between the halves of one clock"

[[crossing]]
scheme = "synchroniser"
from = ["*_reset.clearing", "*_reset.holding"]
reason = "reset handshake flags of every crossing half (crossing_reset): clearing is set by the half's own reset and holding rises once the half has cleared its pointers for the other side; each goes into a four-stage synchronizer of the other half"

# Ports that the design ties or leaves unread

[[allow]]
what = "constant_output"
names = ["utmi*_op_mode", "utmi*_xcvr_select", "utmi*_term_select", "utmi*_suspend_m"]
reason = "the proxies run the PHY in high-speed normal mode only, and suspend_m low would stop the PHY clock that the block runs on"

[[allow]]
what = "constant_output"
names = ["pcs_tx_ctrl[1]", "pcs_tx_ctrl[2]", "pcs_tx_ctrl[3]"]
reason = "only the lane-0 K flag is used: idle and start words carry their control character in byte 0"

[[allow]]
what = "unread_input"
names = ["utmi*_line_state"]
reason = "the proxies take packets only from rx_active and rx_valid and do not watch the bus state"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY, and no register field lies above bit 15"
