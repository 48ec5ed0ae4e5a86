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
reason = "FIFO words are read only below the synchronized write pointer, so they are held while they cross; the ingress words are selected by registered one-hot selects that follow the read pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_framer.u_transmit_fifo.wr_gray", "u_framer.u_transmit_fifo.rd_gray"]
reason = "Gray pointers of the transmit FIFO, core_clk to link_tx_clk and back (the read pointer's top bit is in the entry below)"

[[crossing]]
scheme = "synchroniser"
from = ["u_framer.u_transmit_fifo.rd_binary[5]", "u_free_fifo*.rd_binary[2]", "u_notice_fifo*.rd_binary[2]"]
reason = "top bit of the Gray read pointers of the transmit, slot-free and notice FIFOs, which synthesis keeps as the equal top bit of the binary pointer"

[[crossing]]
scheme = "qualified"
from = ["u_framer.u_transmit_fifo.storage"]
reason = "transmit FIFO words are read only below the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_receiver.u_receive_fifo.wr_gray", "u_receiver.u_receive_fifo.wr_binary[5]"]
reason = "Gray write pointer of the receive FIFO, link_rx_clk to core_clk; synthesis keeps the top Gray bit as the equal wr_binary[5]"

[[crossing]]
scheme = "qualified"
from = ["u_receiver.u_receive_fifo.storage"]
reason = "receive FIFO words are read only below the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_block.u_config.request_q", "u_reg_block.u_config.ack_q"]
reason = "request and acknowledge toggles of the configuration handshake between hclk and core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_block.slot_age_q"]
reason = "SLOT_AGE, hclk to utmi_clk through two stages a bit: the register map lets software write it only while ENABLE is 0, and the rise of ENABLE restarts every tunnel and empties its slots, so the value has settled long before the proxies age a slot with it"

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
to = ["u_reg_block.u_core_reset.u_level_sync.sync_stage*", "u_reg_block.u_utmi_reset.u_level_sync.sync_stage*"]
modes = ["func"]
reason = "hreset_n is released in step with hclk, so it resets the AHB-Lite slave and the hclk halves of the register crossings directly; the core_clk and utmi_clk halves of the register block's two shared handshake pairs take it as a level through a two-stage synchronizer each"

[[crossing]]
scheme = "synchroniser"
from = ["*_reset.clearing", "*_reset.holding"]
reason = "reset handshake flags of every crossing half (crossing_reset, one pair for each pair of clocks: the four port slices' FIFOs, hclk with core_clk and with utmi_clk in the register block, the transmit and the receive FIFO): clearing is set by the half's own reset and holding rises once the half has cleared its pointers on every local clock for the other side; each goes into a four-stage synchronizer of the other half"

# Ports that the design ties or leaves unread

[[allow]]
what = "constant_output"
names = ["utmi*_op_mode", "utmi*_xcvr_select"]
reason = "the link states use op modes 00 (normal) and 10 (chirp) and transceiver selects 00 (high speed) and 01 (full speed) only, so op_mode[0] and xcvr_select[1] stay 0"

[[allow]]
what = "constant_output"
names = ["pcs_tx_ctrl[1]", "pcs_tx_ctrl[2]", "pcs_tx_ctrl[3]"]
reason = "only the lane-0 K flag is used: idle and start words carry their control character in byte 0"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY, and no register field lies above bit 19 (FAR_HOP in CTRL[19:16])"

# Feed points for the static drop, written by scripts/power_sources.tcl from the
# floorplan database (POWER_DB=build/flow/1_floorplan.odb POWER_TOML=...), at the crossings of the
# chip's assumed TopMetal2 straps with the block's TopMetal1 supply straps.
[power]
mode = "func"
# Full load is the workload run's sustained window, which the run prints as
# figures; the bring-up and the quiet link around it are left out.
workload = "test=workload"
from_ns = "load_from_ns"
to_ns = "load_to_ns"
sources.VDD = [
    ["TopMetal1", 2420.88, 75.00],
    ["TopMetal1", 2420.88, 225.00],
    ["TopMetal1", 2420.88, 375.00],
    ["TopMetal1", 2420.88, 525.00],
    ["TopMetal1", 2420.88, 675.00],
    ["TopMetal1", 2420.88, 825.00],
    ["TopMetal1", 2420.88, 975.00],
    ["TopMetal1", 2420.88, 1125.00],
    ["TopMetal1", 2420.88, 1275.00],
    ["TopMetal1", 2420.88, 1425.00],
    ["TopMetal1", 2420.88, 1575.00],
    ["TopMetal1", 2355.28, 75.00],
    ["TopMetal1", 2355.28, 225.00],
    ["TopMetal1", 2355.28, 375.00],
    ["TopMetal1", 2355.28, 525.00],
    ["TopMetal1", 2355.28, 675.00],
    ["TopMetal1", 2355.28, 825.00],
    ["TopMetal1", 2355.28, 975.00],
    ["TopMetal1", 2355.28, 1125.00],
    ["TopMetal1", 2355.28, 1275.00],
    ["TopMetal1", 2355.28, 1425.00],
    ["TopMetal1", 2355.28, 1575.00],
    ["TopMetal1", 2289.68, 75.00],
    ["TopMetal1", 2289.68, 225.00],
    ["TopMetal1", 2289.68, 375.00],
    ["TopMetal1", 2289.68, 525.00],
    ["TopMetal1", 2289.68, 675.00],
    ["TopMetal1", 2289.68, 825.00],
    ["TopMetal1", 2289.68, 975.00],
    ["TopMetal1", 2289.68, 1125.00],
    ["TopMetal1", 2289.68, 1275.00],
    ["TopMetal1", 2289.68, 1425.00],
    ["TopMetal1", 2289.68, 1575.00],
    ["TopMetal1", 2224.08, 75.00],
    ["TopMetal1", 2224.08, 225.00],
    ["TopMetal1", 2224.08, 375.00],
    ["TopMetal1", 2224.08, 525.00],
    ["TopMetal1", 2224.08, 675.00],
    ["TopMetal1", 2224.08, 825.00],
    ["TopMetal1", 2224.08, 975.00],
    ["TopMetal1", 2224.08, 1125.00],
    ["TopMetal1", 2224.08, 1275.00],
    ["TopMetal1", 2224.08, 1425.00],
    ["TopMetal1", 2224.08, 1575.00],
    ["TopMetal1", 2158.48, 75.00],
    ["TopMetal1", 2158.48, 225.00],
    ["TopMetal1", 2158.48, 375.00],
    ["TopMetal1", 2158.48, 525.00],
    ["TopMetal1", 2158.48, 675.00],
    ["TopMetal1", 2158.48, 825.00],
    ["TopMetal1", 2158.48, 975.00],
    ["TopMetal1", 2158.48, 1125.00],
    ["TopMetal1", 2158.48, 1275.00],
    ["TopMetal1", 2158.48, 1425.00],
    ["TopMetal1", 2158.48, 1575.00],
    ["TopMetal1", 2092.88, 75.00],
    ["TopMetal1", 2092.88, 225.00],
    ["TopMetal1", 2092.88, 375.00],
    ["TopMetal1", 2092.88, 525.00],
    ["TopMetal1", 2092.88, 675.00],
    ["TopMetal1", 2092.88, 825.00],
    ["TopMetal1", 2092.88, 975.00],
    ["TopMetal1", 2092.88, 1125.00],
    ["TopMetal1", 2092.88, 1275.00],
    ["TopMetal1", 2092.88, 1425.00],
    ["TopMetal1", 2092.88, 1575.00],
    ["TopMetal1", 2027.28, 75.00],
    ["TopMetal1", 2027.28, 225.00],
    ["TopMetal1", 2027.28, 375.00],
    ["TopMetal1", 2027.28, 525.00],
    ["TopMetal1", 2027.28, 675.00],
    ["TopMetal1", 2027.28, 825.00],
    ["TopMetal1", 2027.28, 975.00],
    ["TopMetal1", 2027.28, 1125.00],
    ["TopMetal1", 2027.28, 1275.00],
    ["TopMetal1", 2027.28, 1425.00],
    ["TopMetal1", 2027.28, 1575.00],
    ["TopMetal1", 1961.68, 75.00],
    ["TopMetal1", 1961.68, 225.00],
    ["TopMetal1", 1961.68, 375.00],
    ["TopMetal1", 1961.68, 525.00],
    ["TopMetal1", 1961.68, 675.00],
    ["TopMetal1", 1961.68, 825.00],
    ["TopMetal1", 1961.68, 975.00],
    ["TopMetal1", 1961.68, 1125.00],
    ["TopMetal1", 1961.68, 1275.00],
    ["TopMetal1", 1961.68, 1425.00],
    ["TopMetal1", 1961.68, 1575.00],
    ["TopMetal1", 1896.08, 75.00],
    ["TopMetal1", 1896.08, 225.00],
    ["TopMetal1", 1896.08, 375.00],
    ["TopMetal1", 1896.08, 525.00],
    ["TopMetal1", 1896.08, 675.00],
    ["TopMetal1", 1896.08, 825.00],
    ["TopMetal1", 1896.08, 975.00],
    ["TopMetal1", 1896.08, 1125.00],
    ["TopMetal1", 1896.08, 1275.00],
    ["TopMetal1", 1896.08, 1425.00],
    ["TopMetal1", 1896.08, 1575.00],
    ["TopMetal1", 1830.48, 75.00],
    ["TopMetal1", 1830.48, 225.00],
    ["TopMetal1", 1830.48, 375.00],
    ["TopMetal1", 1830.48, 525.00],
    ["TopMetal1", 1830.48, 675.00],
    ["TopMetal1", 1830.48, 825.00],
    ["TopMetal1", 1830.48, 975.00],
    ["TopMetal1", 1830.48, 1125.00],
    ["TopMetal1", 1830.48, 1275.00],
    ["TopMetal1", 1830.48, 1425.00],
    ["TopMetal1", 1830.48, 1575.00],
    ["TopMetal1", 1764.88, 75.00],
    ["TopMetal1", 1764.88, 225.00],
    ["TopMetal1", 1764.88, 375.00],
    ["TopMetal1", 1764.88, 525.00],
    ["TopMetal1", 1764.88, 675.00],
    ["TopMetal1", 1764.88, 825.00],
    ["TopMetal1", 1764.88, 975.00],
    ["TopMetal1", 1764.88, 1125.00],
    ["TopMetal1", 1764.88, 1275.00],
    ["TopMetal1", 1764.88, 1425.00],
    ["TopMetal1", 1764.88, 1575.00],
    ["TopMetal1", 1699.28, 75.00],
    ["TopMetal1", 1699.28, 225.00],
    ["TopMetal1", 1699.28, 375.00],
    ["TopMetal1", 1699.28, 525.00],
    ["TopMetal1", 1699.28, 675.00],
    ["TopMetal1", 1699.28, 825.00],
    ["TopMetal1", 1699.28, 975.00],
    ["TopMetal1", 1699.28, 1125.00],
    ["TopMetal1", 1699.28, 1275.00],
    ["TopMetal1", 1699.28, 1425.00],
    ["TopMetal1", 1699.28, 1575.00],
    ["TopMetal1", 1633.68, 75.00],
    ["TopMetal1", 1633.68, 225.00],
    ["TopMetal1", 1633.68, 375.00],
    ["TopMetal1", 1633.68, 525.00],
    ["TopMetal1", 1633.68, 675.00],
    ["TopMetal1", 1633.68, 825.00],
    ["TopMetal1", 1633.68, 975.00],
    ["TopMetal1", 1633.68, 1125.00],
    ["TopMetal1", 1633.68, 1275.00],
    ["TopMetal1", 1633.68, 1425.00],
    ["TopMetal1", 1633.68, 1575.00],
    ["TopMetal1", 1568.08, 75.00],
    ["TopMetal1", 1568.08, 225.00],
    ["TopMetal1", 1568.08, 375.00],
    ["TopMetal1", 1568.08, 525.00],
    ["TopMetal1", 1568.08, 675.00],
    ["TopMetal1", 1568.08, 825.00],
    ["TopMetal1", 1568.08, 975.00],
    ["TopMetal1", 1568.08, 1125.00],
    ["TopMetal1", 1568.08, 1275.00],
    ["TopMetal1", 1568.08, 1425.00],
    ["TopMetal1", 1568.08, 1575.00],
    ["TopMetal1", 1502.48, 75.00],
    ["TopMetal1", 1502.48, 225.00],
    ["TopMetal1", 1502.48, 375.00],
    ["TopMetal1", 1502.48, 525.00],
    ["TopMetal1", 1502.48, 675.00],
    ["TopMetal1", 1502.48, 825.00],
    ["TopMetal1", 1502.48, 975.00],
    ["TopMetal1", 1502.48, 1125.00],
    ["TopMetal1", 1502.48, 1275.00],
    ["TopMetal1", 1502.48, 1425.00],
    ["TopMetal1", 1502.48, 1575.00],
    ["TopMetal1", 1436.88, 75.00],
    ["TopMetal1", 1436.88, 225.00],
    ["TopMetal1", 1436.88, 375.00],
    ["TopMetal1", 1436.88, 525.00],
    ["TopMetal1", 1436.88, 675.00],
    ["TopMetal1", 1436.88, 825.00],
    ["TopMetal1", 1436.88, 975.00],
    ["TopMetal1", 1436.88, 1125.00],
    ["TopMetal1", 1436.88, 1275.00],
    ["TopMetal1", 1436.88, 1425.00],
    ["TopMetal1", 1436.88, 1575.00],
    ["TopMetal1", 1371.28, 75.00],
    ["TopMetal1", 1371.28, 225.00],
    ["TopMetal1", 1371.28, 375.00],
    ["TopMetal1", 1371.28, 525.00],
    ["TopMetal1", 1371.28, 675.00],
    ["TopMetal1", 1371.28, 825.00],
    ["TopMetal1", 1371.28, 975.00],
    ["TopMetal1", 1371.28, 1125.00],
    ["TopMetal1", 1371.28, 1275.00],
    ["TopMetal1", 1371.28, 1425.00],
    ["TopMetal1", 1371.28, 1575.00],
    ["TopMetal1", 1305.68, 75.00],
    ["TopMetal1", 1305.68, 225.00],
    ["TopMetal1", 1305.68, 375.00],
    ["TopMetal1", 1305.68, 525.00],
    ["TopMetal1", 1305.68, 675.00],
    ["TopMetal1", 1305.68, 825.00],
    ["TopMetal1", 1305.68, 975.00],
    ["TopMetal1", 1305.68, 1125.00],
    ["TopMetal1", 1305.68, 1275.00],
    ["TopMetal1", 1305.68, 1425.00],
    ["TopMetal1", 1305.68, 1575.00],
    ["TopMetal1", 1240.08, 75.00],
    ["TopMetal1", 1240.08, 225.00],
    ["TopMetal1", 1240.08, 375.00],
    ["TopMetal1", 1240.08, 525.00],
    ["TopMetal1", 1240.08, 675.00],
    ["TopMetal1", 1240.08, 825.00],
    ["TopMetal1", 1240.08, 975.00],
    ["TopMetal1", 1240.08, 1125.00],
    ["TopMetal1", 1240.08, 1275.00],
    ["TopMetal1", 1240.08, 1425.00],
    ["TopMetal1", 1240.08, 1575.00],
    ["TopMetal1", 1174.48, 75.00],
    ["TopMetal1", 1174.48, 225.00],
    ["TopMetal1", 1174.48, 375.00],
    ["TopMetal1", 1174.48, 525.00],
    ["TopMetal1", 1174.48, 675.00],
    ["TopMetal1", 1174.48, 825.00],
    ["TopMetal1", 1174.48, 975.00],
    ["TopMetal1", 1174.48, 1125.00],
    ["TopMetal1", 1174.48, 1275.00],
    ["TopMetal1", 1174.48, 1425.00],
    ["TopMetal1", 1174.48, 1575.00],
    ["TopMetal1", 1108.88, 75.00],
    ["TopMetal1", 1108.88, 225.00],
    ["TopMetal1", 1108.88, 375.00],
    ["TopMetal1", 1108.88, 525.00],
    ["TopMetal1", 1108.88, 675.00],
    ["TopMetal1", 1108.88, 825.00],
    ["TopMetal1", 1108.88, 975.00],
    ["TopMetal1", 1108.88, 1125.00],
    ["TopMetal1", 1108.88, 1275.00],
    ["TopMetal1", 1108.88, 1425.00],
    ["TopMetal1", 1108.88, 1575.00],
    ["TopMetal1", 1043.28, 75.00],
    ["TopMetal1", 1043.28, 225.00],
    ["TopMetal1", 1043.28, 375.00],
    ["TopMetal1", 1043.28, 525.00],
    ["TopMetal1", 1043.28, 675.00],
    ["TopMetal1", 1043.28, 825.00],
    ["TopMetal1", 1043.28, 975.00],
    ["TopMetal1", 1043.28, 1125.00],
    ["TopMetal1", 1043.28, 1275.00],
    ["TopMetal1", 1043.28, 1425.00],
    ["TopMetal1", 1043.28, 1575.00],
    ["TopMetal1", 977.68, 75.00],
    ["TopMetal1", 977.68, 225.00],
    ["TopMetal1", 977.68, 375.00],
    ["TopMetal1", 977.68, 525.00],
    ["TopMetal1", 977.68, 675.00],
    ["TopMetal1", 977.68, 825.00],
    ["TopMetal1", 977.68, 975.00],
    ["TopMetal1", 977.68, 1125.00],
    ["TopMetal1", 977.68, 1275.00],
    ["TopMetal1", 977.68, 1425.00],
    ["TopMetal1", 977.68, 1575.00],
    ["TopMetal1", 912.08, 75.00],
    ["TopMetal1", 912.08, 225.00],
    ["TopMetal1", 912.08, 375.00],
    ["TopMetal1", 912.08, 525.00],
    ["TopMetal1", 912.08, 675.00],
    ["TopMetal1", 912.08, 825.00],
    ["TopMetal1", 912.08, 975.00],
    ["TopMetal1", 912.08, 1125.00],
    ["TopMetal1", 912.08, 1275.00],
    ["TopMetal1", 912.08, 1425.00],
    ["TopMetal1", 912.08, 1575.00],
    ["TopMetal1", 846.48, 75.00],
    ["TopMetal1", 846.48, 225.00],
    ["TopMetal1", 846.48, 375.00],
    ["TopMetal1", 846.48, 525.00],
    ["TopMetal1", 846.48, 675.00],
    ["TopMetal1", 846.48, 825.00],
    ["TopMetal1", 846.48, 975.00],
    ["TopMetal1", 846.48, 1125.00],
    ["TopMetal1", 846.48, 1275.00],
    ["TopMetal1", 846.48, 1425.00],
    ["TopMetal1", 846.48, 1575.00],
    ["TopMetal1", 780.88, 75.00],
    ["TopMetal1", 780.88, 225.00],
    ["TopMetal1", 780.88, 375.00],
    ["TopMetal1", 780.88, 525.00],
    ["TopMetal1", 780.88, 675.00],
    ["TopMetal1", 780.88, 825.00],
    ["TopMetal1", 780.88, 975.00],
    ["TopMetal1", 780.88, 1125.00],
    ["TopMetal1", 780.88, 1275.00],
    ["TopMetal1", 780.88, 1425.00],
    ["TopMetal1", 780.88, 1575.00],
    ["TopMetal1", 715.28, 75.00],
    ["TopMetal1", 715.28, 225.00],
    ["TopMetal1", 715.28, 375.00],
    ["TopMetal1", 715.28, 525.00],
    ["TopMetal1", 715.28, 675.00],
    ["TopMetal1", 715.28, 825.00],
    ["TopMetal1", 715.28, 975.00],
    ["TopMetal1", 715.28, 1125.00],
    ["TopMetal1", 715.28, 1275.00],
    ["TopMetal1", 715.28, 1425.00],
    ["TopMetal1", 715.28, 1575.00],
    ["TopMetal1", 649.68, 75.00],
    ["TopMetal1", 649.68, 225.00],
    ["TopMetal1", 649.68, 375.00],
    ["TopMetal1", 649.68, 525.00],
    ["TopMetal1", 649.68, 675.00],
    ["TopMetal1", 649.68, 825.00],
    ["TopMetal1", 649.68, 975.00],
    ["TopMetal1", 649.68, 1125.00],
    ["TopMetal1", 649.68, 1275.00],
    ["TopMetal1", 649.68, 1425.00],
    ["TopMetal1", 649.68, 1575.00],
    ["TopMetal1", 584.08, 75.00],
    ["TopMetal1", 584.08, 225.00],
    ["TopMetal1", 584.08, 375.00],
    ["TopMetal1", 584.08, 525.00],
    ["TopMetal1", 584.08, 675.00],
    ["TopMetal1", 584.08, 825.00],
    ["TopMetal1", 584.08, 975.00],
    ["TopMetal1", 584.08, 1125.00],
    ["TopMetal1", 584.08, 1275.00],
    ["TopMetal1", 584.08, 1425.00],
    ["TopMetal1", 584.08, 1575.00],
    ["TopMetal1", 518.48, 75.00],
    ["TopMetal1", 518.48, 225.00],
    ["TopMetal1", 518.48, 375.00],
    ["TopMetal1", 518.48, 525.00],
    ["TopMetal1", 518.48, 675.00],
    ["TopMetal1", 518.48, 825.00],
    ["TopMetal1", 518.48, 975.00],
    ["TopMetal1", 518.48, 1125.00],
    ["TopMetal1", 518.48, 1275.00],
    ["TopMetal1", 518.48, 1425.00],
    ["TopMetal1", 518.48, 1575.00],
    ["TopMetal1", 452.88, 75.00],
    ["TopMetal1", 452.88, 225.00],
    ["TopMetal1", 452.88, 375.00],
    ["TopMetal1", 452.88, 525.00],
    ["TopMetal1", 452.88, 675.00],
    ["TopMetal1", 452.88, 825.00],
    ["TopMetal1", 452.88, 975.00],
    ["TopMetal1", 452.88, 1125.00],
    ["TopMetal1", 452.88, 1275.00],
    ["TopMetal1", 452.88, 1425.00],
    ["TopMetal1", 452.88, 1575.00],
    ["TopMetal1", 387.28, 75.00],
    ["TopMetal1", 387.28, 225.00],
    ["TopMetal1", 387.28, 375.00],
    ["TopMetal1", 387.28, 525.00],
    ["TopMetal1", 387.28, 675.00],
    ["TopMetal1", 387.28, 825.00],
    ["TopMetal1", 387.28, 975.00],
    ["TopMetal1", 387.28, 1125.00],
    ["TopMetal1", 387.28, 1275.00],
    ["TopMetal1", 387.28, 1425.00],
    ["TopMetal1", 387.28, 1575.00],
    ["TopMetal1", 321.68, 75.00],
    ["TopMetal1", 321.68, 225.00],
    ["TopMetal1", 321.68, 375.00],
    ["TopMetal1", 321.68, 525.00],
    ["TopMetal1", 321.68, 675.00],
    ["TopMetal1", 321.68, 825.00],
    ["TopMetal1", 321.68, 975.00],
    ["TopMetal1", 321.68, 1125.00],
    ["TopMetal1", 321.68, 1275.00],
    ["TopMetal1", 321.68, 1425.00],
    ["TopMetal1", 321.68, 1575.00],
    ["TopMetal1", 256.08, 75.00],
    ["TopMetal1", 256.08, 225.00],
    ["TopMetal1", 256.08, 375.00],
    ["TopMetal1", 256.08, 525.00],
    ["TopMetal1", 256.08, 675.00],
    ["TopMetal1", 256.08, 825.00],
    ["TopMetal1", 256.08, 975.00],
    ["TopMetal1", 256.08, 1125.00],
    ["TopMetal1", 256.08, 1275.00],
    ["TopMetal1", 256.08, 1425.00],
    ["TopMetal1", 256.08, 1575.00],
    ["TopMetal1", 190.48, 75.00],
    ["TopMetal1", 190.48, 225.00],
    ["TopMetal1", 190.48, 375.00],
    ["TopMetal1", 190.48, 525.00],
    ["TopMetal1", 190.48, 675.00],
    ["TopMetal1", 190.48, 825.00],
    ["TopMetal1", 190.48, 975.00],
    ["TopMetal1", 190.48, 1125.00],
    ["TopMetal1", 190.48, 1275.00],
    ["TopMetal1", 190.48, 1425.00],
    ["TopMetal1", 190.48, 1575.00],
    ["TopMetal1", 124.88, 75.00],
    ["TopMetal1", 124.88, 225.00],
    ["TopMetal1", 124.88, 375.00],
    ["TopMetal1", 124.88, 525.00],
    ["TopMetal1", 124.88, 675.00],
    ["TopMetal1", 124.88, 825.00],
    ["TopMetal1", 124.88, 975.00],
    ["TopMetal1", 124.88, 1125.00],
    ["TopMetal1", 124.88, 1275.00],
    ["TopMetal1", 124.88, 1425.00],
    ["TopMetal1", 124.88, 1575.00],
    ["TopMetal1", 59.28, 75.00],
    ["TopMetal1", 59.28, 225.00],
    ["TopMetal1", 59.28, 375.00],
    ["TopMetal1", 59.28, 525.00],
    ["TopMetal1", 59.28, 675.00],
    ["TopMetal1", 59.28, 825.00],
    ["TopMetal1", 59.28, 975.00],
    ["TopMetal1", 59.28, 1125.00],
    ["TopMetal1", 59.28, 1275.00],
    ["TopMetal1", 59.28, 1425.00],
    ["TopMetal1", 59.28, 1575.00],
]
sources.VSS = [
    ["TopMetal1", 2453.68, 150.00],
    ["TopMetal1", 2453.68, 300.00],
    ["TopMetal1", 2453.68, 450.00],
    ["TopMetal1", 2453.68, 600.00],
    ["TopMetal1", 2453.68, 750.00],
    ["TopMetal1", 2453.68, 900.00],
    ["TopMetal1", 2453.68, 1050.00],
    ["TopMetal1", 2453.68, 1200.00],
    ["TopMetal1", 2453.68, 1350.00],
    ["TopMetal1", 2453.68, 1500.00],
    ["TopMetal1", 2388.08, 150.00],
    ["TopMetal1", 2388.08, 300.00],
    ["TopMetal1", 2388.08, 450.00],
    ["TopMetal1", 2388.08, 600.00],
    ["TopMetal1", 2388.08, 750.00],
    ["TopMetal1", 2388.08, 900.00],
    ["TopMetal1", 2388.08, 1050.00],
    ["TopMetal1", 2388.08, 1200.00],
    ["TopMetal1", 2388.08, 1350.00],
    ["TopMetal1", 2388.08, 1500.00],
    ["TopMetal1", 2322.48, 150.00],
    ["TopMetal1", 2322.48, 300.00],
    ["TopMetal1", 2322.48, 450.00],
    ["TopMetal1", 2322.48, 600.00],
    ["TopMetal1", 2322.48, 750.00],
    ["TopMetal1", 2322.48, 900.00],
    ["TopMetal1", 2322.48, 1050.00],
    ["TopMetal1", 2322.48, 1200.00],
    ["TopMetal1", 2322.48, 1350.00],
    ["TopMetal1", 2322.48, 1500.00],
    ["TopMetal1", 2256.88, 150.00],
    ["TopMetal1", 2256.88, 300.00],
    ["TopMetal1", 2256.88, 450.00],
    ["TopMetal1", 2256.88, 600.00],
    ["TopMetal1", 2256.88, 750.00],
    ["TopMetal1", 2256.88, 900.00],
    ["TopMetal1", 2256.88, 1050.00],
    ["TopMetal1", 2256.88, 1200.00],
    ["TopMetal1", 2256.88, 1350.00],
    ["TopMetal1", 2256.88, 1500.00],
    ["TopMetal1", 2191.28, 150.00],
    ["TopMetal1", 2191.28, 300.00],
    ["TopMetal1", 2191.28, 450.00],
    ["TopMetal1", 2191.28, 600.00],
    ["TopMetal1", 2191.28, 750.00],
    ["TopMetal1", 2191.28, 900.00],
    ["TopMetal1", 2191.28, 1050.00],
    ["TopMetal1", 2191.28, 1200.00],
    ["TopMetal1", 2191.28, 1350.00],
    ["TopMetal1", 2191.28, 1500.00],
    ["TopMetal1", 2125.68, 150.00],
    ["TopMetal1", 2125.68, 300.00],
    ["TopMetal1", 2125.68, 450.00],
    ["TopMetal1", 2125.68, 600.00],
    ["TopMetal1", 2125.68, 750.00],
    ["TopMetal1", 2125.68, 900.00],
    ["TopMetal1", 2125.68, 1050.00],
    ["TopMetal1", 2125.68, 1200.00],
    ["TopMetal1", 2125.68, 1350.00],
    ["TopMetal1", 2125.68, 1500.00],
    ["TopMetal1", 2060.08, 150.00],
    ["TopMetal1", 2060.08, 300.00],
    ["TopMetal1", 2060.08, 450.00],
    ["TopMetal1", 2060.08, 600.00],
    ["TopMetal1", 2060.08, 750.00],
    ["TopMetal1", 2060.08, 900.00],
    ["TopMetal1", 2060.08, 1050.00],
    ["TopMetal1", 2060.08, 1200.00],
    ["TopMetal1", 2060.08, 1350.00],
    ["TopMetal1", 2060.08, 1500.00],
    ["TopMetal1", 1994.48, 150.00],
    ["TopMetal1", 1994.48, 300.00],
    ["TopMetal1", 1994.48, 450.00],
    ["TopMetal1", 1994.48, 600.00],
    ["TopMetal1", 1994.48, 750.00],
    ["TopMetal1", 1994.48, 900.00],
    ["TopMetal1", 1994.48, 1050.00],
    ["TopMetal1", 1994.48, 1200.00],
    ["TopMetal1", 1994.48, 1350.00],
    ["TopMetal1", 1994.48, 1500.00],
    ["TopMetal1", 1928.88, 150.00],
    ["TopMetal1", 1928.88, 300.00],
    ["TopMetal1", 1928.88, 450.00],
    ["TopMetal1", 1928.88, 600.00],
    ["TopMetal1", 1928.88, 750.00],
    ["TopMetal1", 1928.88, 900.00],
    ["TopMetal1", 1928.88, 1050.00],
    ["TopMetal1", 1928.88, 1200.00],
    ["TopMetal1", 1928.88, 1350.00],
    ["TopMetal1", 1928.88, 1500.00],
    ["TopMetal1", 1863.28, 150.00],
    ["TopMetal1", 1863.28, 300.00],
    ["TopMetal1", 1863.28, 450.00],
    ["TopMetal1", 1863.28, 600.00],
    ["TopMetal1", 1863.28, 750.00],
    ["TopMetal1", 1863.28, 900.00],
    ["TopMetal1", 1863.28, 1050.00],
    ["TopMetal1", 1863.28, 1200.00],
    ["TopMetal1", 1863.28, 1350.00],
    ["TopMetal1", 1863.28, 1500.00],
    ["TopMetal1", 1797.68, 150.00],
    ["TopMetal1", 1797.68, 300.00],
    ["TopMetal1", 1797.68, 450.00],
    ["TopMetal1", 1797.68, 600.00],
    ["TopMetal1", 1797.68, 750.00],
    ["TopMetal1", 1797.68, 900.00],
    ["TopMetal1", 1797.68, 1050.00],
    ["TopMetal1", 1797.68, 1200.00],
    ["TopMetal1", 1797.68, 1350.00],
    ["TopMetal1", 1797.68, 1500.00],
    ["TopMetal1", 1732.08, 150.00],
    ["TopMetal1", 1732.08, 300.00],
    ["TopMetal1", 1732.08, 450.00],
    ["TopMetal1", 1732.08, 600.00],
    ["TopMetal1", 1732.08, 750.00],
    ["TopMetal1", 1732.08, 900.00],
    ["TopMetal1", 1732.08, 1050.00],
    ["TopMetal1", 1732.08, 1200.00],
    ["TopMetal1", 1732.08, 1350.00],
    ["TopMetal1", 1732.08, 1500.00],
    ["TopMetal1", 1666.48, 150.00],
    ["TopMetal1", 1666.48, 300.00],
    ["TopMetal1", 1666.48, 450.00],
    ["TopMetal1", 1666.48, 600.00],
    ["TopMetal1", 1666.48, 750.00],
    ["TopMetal1", 1666.48, 900.00],
    ["TopMetal1", 1666.48, 1050.00],
    ["TopMetal1", 1666.48, 1200.00],
    ["TopMetal1", 1666.48, 1350.00],
    ["TopMetal1", 1666.48, 1500.00],
    ["TopMetal1", 1600.88, 150.00],
    ["TopMetal1", 1600.88, 300.00],
    ["TopMetal1", 1600.88, 450.00],
    ["TopMetal1", 1600.88, 600.00],
    ["TopMetal1", 1600.88, 750.00],
    ["TopMetal1", 1600.88, 900.00],
    ["TopMetal1", 1600.88, 1050.00],
    ["TopMetal1", 1600.88, 1200.00],
    ["TopMetal1", 1600.88, 1350.00],
    ["TopMetal1", 1600.88, 1500.00],
    ["TopMetal1", 1535.28, 150.00],
    ["TopMetal1", 1535.28, 300.00],
    ["TopMetal1", 1535.28, 450.00],
    ["TopMetal1", 1535.28, 600.00],
    ["TopMetal1", 1535.28, 750.00],
    ["TopMetal1", 1535.28, 900.00],
    ["TopMetal1", 1535.28, 1050.00],
    ["TopMetal1", 1535.28, 1200.00],
    ["TopMetal1", 1535.28, 1350.00],
    ["TopMetal1", 1535.28, 1500.00],
    ["TopMetal1", 1469.68, 150.00],
    ["TopMetal1", 1469.68, 300.00],
    ["TopMetal1", 1469.68, 450.00],
    ["TopMetal1", 1469.68, 600.00],
    ["TopMetal1", 1469.68, 750.00],
    ["TopMetal1", 1469.68, 900.00],
    ["TopMetal1", 1469.68, 1050.00],
    ["TopMetal1", 1469.68, 1200.00],
    ["TopMetal1", 1469.68, 1350.00],
    ["TopMetal1", 1469.68, 1500.00],
    ["TopMetal1", 1404.08, 150.00],
    ["TopMetal1", 1404.08, 300.00],
    ["TopMetal1", 1404.08, 450.00],
    ["TopMetal1", 1404.08, 600.00],
    ["TopMetal1", 1404.08, 750.00],
    ["TopMetal1", 1404.08, 900.00],
    ["TopMetal1", 1404.08, 1050.00],
    ["TopMetal1", 1404.08, 1200.00],
    ["TopMetal1", 1404.08, 1350.00],
    ["TopMetal1", 1404.08, 1500.00],
    ["TopMetal1", 1338.48, 150.00],
    ["TopMetal1", 1338.48, 300.00],
    ["TopMetal1", 1338.48, 450.00],
    ["TopMetal1", 1338.48, 600.00],
    ["TopMetal1", 1338.48, 750.00],
    ["TopMetal1", 1338.48, 900.00],
    ["TopMetal1", 1338.48, 1050.00],
    ["TopMetal1", 1338.48, 1200.00],
    ["TopMetal1", 1338.48, 1350.00],
    ["TopMetal1", 1338.48, 1500.00],
    ["TopMetal1", 1272.88, 150.00],
    ["TopMetal1", 1272.88, 300.00],
    ["TopMetal1", 1272.88, 450.00],
    ["TopMetal1", 1272.88, 600.00],
    ["TopMetal1", 1272.88, 750.00],
    ["TopMetal1", 1272.88, 900.00],
    ["TopMetal1", 1272.88, 1050.00],
    ["TopMetal1", 1272.88, 1200.00],
    ["TopMetal1", 1272.88, 1350.00],
    ["TopMetal1", 1272.88, 1500.00],
    ["TopMetal1", 1207.28, 150.00],
    ["TopMetal1", 1207.28, 300.00],
    ["TopMetal1", 1207.28, 450.00],
    ["TopMetal1", 1207.28, 600.00],
    ["TopMetal1", 1207.28, 750.00],
    ["TopMetal1", 1207.28, 900.00],
    ["TopMetal1", 1207.28, 1050.00],
    ["TopMetal1", 1207.28, 1200.00],
    ["TopMetal1", 1207.28, 1350.00],
    ["TopMetal1", 1207.28, 1500.00],
    ["TopMetal1", 1141.68, 150.00],
    ["TopMetal1", 1141.68, 300.00],
    ["TopMetal1", 1141.68, 450.00],
    ["TopMetal1", 1141.68, 600.00],
    ["TopMetal1", 1141.68, 750.00],
    ["TopMetal1", 1141.68, 900.00],
    ["TopMetal1", 1141.68, 1050.00],
    ["TopMetal1", 1141.68, 1200.00],
    ["TopMetal1", 1141.68, 1350.00],
    ["TopMetal1", 1141.68, 1500.00],
    ["TopMetal1", 1076.08, 150.00],
    ["TopMetal1", 1076.08, 300.00],
    ["TopMetal1", 1076.08, 450.00],
    ["TopMetal1", 1076.08, 600.00],
    ["TopMetal1", 1076.08, 750.00],
    ["TopMetal1", 1076.08, 900.00],
    ["TopMetal1", 1076.08, 1050.00],
    ["TopMetal1", 1076.08, 1200.00],
    ["TopMetal1", 1076.08, 1350.00],
    ["TopMetal1", 1076.08, 1500.00],
    ["TopMetal1", 1010.48, 150.00],
    ["TopMetal1", 1010.48, 300.00],
    ["TopMetal1", 1010.48, 450.00],
    ["TopMetal1", 1010.48, 600.00],
    ["TopMetal1", 1010.48, 750.00],
    ["TopMetal1", 1010.48, 900.00],
    ["TopMetal1", 1010.48, 1050.00],
    ["TopMetal1", 1010.48, 1200.00],
    ["TopMetal1", 1010.48, 1350.00],
    ["TopMetal1", 1010.48, 1500.00],
    ["TopMetal1", 944.88, 150.00],
    ["TopMetal1", 944.88, 300.00],
    ["TopMetal1", 944.88, 450.00],
    ["TopMetal1", 944.88, 600.00],
    ["TopMetal1", 944.88, 750.00],
    ["TopMetal1", 944.88, 900.00],
    ["TopMetal1", 944.88, 1050.00],
    ["TopMetal1", 944.88, 1200.00],
    ["TopMetal1", 944.88, 1350.00],
    ["TopMetal1", 944.88, 1500.00],
    ["TopMetal1", 879.28, 150.00],
    ["TopMetal1", 879.28, 300.00],
    ["TopMetal1", 879.28, 450.00],
    ["TopMetal1", 879.28, 600.00],
    ["TopMetal1", 879.28, 750.00],
    ["TopMetal1", 879.28, 900.00],
    ["TopMetal1", 879.28, 1050.00],
    ["TopMetal1", 879.28, 1200.00],
    ["TopMetal1", 879.28, 1350.00],
    ["TopMetal1", 879.28, 1500.00],
    ["TopMetal1", 813.68, 150.00],
    ["TopMetal1", 813.68, 300.00],
    ["TopMetal1", 813.68, 450.00],
    ["TopMetal1", 813.68, 600.00],
    ["TopMetal1", 813.68, 750.00],
    ["TopMetal1", 813.68, 900.00],
    ["TopMetal1", 813.68, 1050.00],
    ["TopMetal1", 813.68, 1200.00],
    ["TopMetal1", 813.68, 1350.00],
    ["TopMetal1", 813.68, 1500.00],
    ["TopMetal1", 748.08, 150.00],
    ["TopMetal1", 748.08, 300.00],
    ["TopMetal1", 748.08, 450.00],
    ["TopMetal1", 748.08, 600.00],
    ["TopMetal1", 748.08, 750.00],
    ["TopMetal1", 748.08, 900.00],
    ["TopMetal1", 748.08, 1050.00],
    ["TopMetal1", 748.08, 1200.00],
    ["TopMetal1", 748.08, 1350.00],
    ["TopMetal1", 748.08, 1500.00],
    ["TopMetal1", 682.48, 150.00],
    ["TopMetal1", 682.48, 300.00],
    ["TopMetal1", 682.48, 450.00],
    ["TopMetal1", 682.48, 600.00],
    ["TopMetal1", 682.48, 750.00],
    ["TopMetal1", 682.48, 900.00],
    ["TopMetal1", 682.48, 1050.00],
    ["TopMetal1", 682.48, 1200.00],
    ["TopMetal1", 682.48, 1350.00],
    ["TopMetal1", 682.48, 1500.00],
    ["TopMetal1", 616.88, 150.00],
    ["TopMetal1", 616.88, 300.00],
    ["TopMetal1", 616.88, 450.00],
    ["TopMetal1", 616.88, 600.00],
    ["TopMetal1", 616.88, 750.00],
    ["TopMetal1", 616.88, 900.00],
    ["TopMetal1", 616.88, 1050.00],
    ["TopMetal1", 616.88, 1200.00],
    ["TopMetal1", 616.88, 1350.00],
    ["TopMetal1", 616.88, 1500.00],
    ["TopMetal1", 551.28, 150.00],
    ["TopMetal1", 551.28, 300.00],
    ["TopMetal1", 551.28, 450.00],
    ["TopMetal1", 551.28, 600.00],
    ["TopMetal1", 551.28, 750.00],
    ["TopMetal1", 551.28, 900.00],
    ["TopMetal1", 551.28, 1050.00],
    ["TopMetal1", 551.28, 1200.00],
    ["TopMetal1", 551.28, 1350.00],
    ["TopMetal1", 551.28, 1500.00],
    ["TopMetal1", 485.68, 150.00],
    ["TopMetal1", 485.68, 300.00],
    ["TopMetal1", 485.68, 450.00],
    ["TopMetal1", 485.68, 600.00],
    ["TopMetal1", 485.68, 750.00],
    ["TopMetal1", 485.68, 900.00],
    ["TopMetal1", 485.68, 1050.00],
    ["TopMetal1", 485.68, 1200.00],
    ["TopMetal1", 485.68, 1350.00],
    ["TopMetal1", 485.68, 1500.00],
    ["TopMetal1", 420.08, 150.00],
    ["TopMetal1", 420.08, 300.00],
    ["TopMetal1", 420.08, 450.00],
    ["TopMetal1", 420.08, 600.00],
    ["TopMetal1", 420.08, 750.00],
    ["TopMetal1", 420.08, 900.00],
    ["TopMetal1", 420.08, 1050.00],
    ["TopMetal1", 420.08, 1200.00],
    ["TopMetal1", 420.08, 1350.00],
    ["TopMetal1", 420.08, 1500.00],
    ["TopMetal1", 354.48, 150.00],
    ["TopMetal1", 354.48, 300.00],
    ["TopMetal1", 354.48, 450.00],
    ["TopMetal1", 354.48, 600.00],
    ["TopMetal1", 354.48, 750.00],
    ["TopMetal1", 354.48, 900.00],
    ["TopMetal1", 354.48, 1050.00],
    ["TopMetal1", 354.48, 1200.00],
    ["TopMetal1", 354.48, 1350.00],
    ["TopMetal1", 354.48, 1500.00],
    ["TopMetal1", 288.88, 150.00],
    ["TopMetal1", 288.88, 300.00],
    ["TopMetal1", 288.88, 450.00],
    ["TopMetal1", 288.88, 600.00],
    ["TopMetal1", 288.88, 750.00],
    ["TopMetal1", 288.88, 900.00],
    ["TopMetal1", 288.88, 1050.00],
    ["TopMetal1", 288.88, 1200.00],
    ["TopMetal1", 288.88, 1350.00],
    ["TopMetal1", 288.88, 1500.00],
    ["TopMetal1", 223.28, 150.00],
    ["TopMetal1", 223.28, 300.00],
    ["TopMetal1", 223.28, 450.00],
    ["TopMetal1", 223.28, 600.00],
    ["TopMetal1", 223.28, 750.00],
    ["TopMetal1", 223.28, 900.00],
    ["TopMetal1", 223.28, 1050.00],
    ["TopMetal1", 223.28, 1200.00],
    ["TopMetal1", 223.28, 1350.00],
    ["TopMetal1", 223.28, 1500.00],
    ["TopMetal1", 157.68, 150.00],
    ["TopMetal1", 157.68, 300.00],
    ["TopMetal1", 157.68, 450.00],
    ["TopMetal1", 157.68, 600.00],
    ["TopMetal1", 157.68, 750.00],
    ["TopMetal1", 157.68, 900.00],
    ["TopMetal1", 157.68, 1050.00],
    ["TopMetal1", 157.68, 1200.00],
    ["TopMetal1", 157.68, 1350.00],
    ["TopMetal1", 157.68, 1500.00],
    ["TopMetal1", 92.08, 150.00],
    ["TopMetal1", 92.08, 300.00],
    ["TopMetal1", 92.08, 450.00],
    ["TopMetal1", 92.08, 600.00],
    ["TopMetal1", 92.08, 750.00],
    ["TopMetal1", 92.08, 900.00],
    ["TopMetal1", 92.08, 1050.00],
    ["TopMetal1", 92.08, 1200.00],
    ["TopMetal1", 92.08, 1350.00],
    ["TopMetal1", 92.08, 1500.00],
    ["TopMetal1", 26.48, 150.00],
    ["TopMetal1", 26.48, 300.00],
    ["TopMetal1", 26.48, 450.00],
    ["TopMetal1", 26.48, 600.00],
    ["TopMetal1", 26.48, 750.00],
    ["TopMetal1", 26.48, 900.00],
    ["TopMetal1", 26.48, 1050.00],
    ["TopMetal1", 26.48, 1200.00],
    ["TopMetal1", 26.48, 1350.00],
    ["TopMetal1", 26.48, 1500.00],
]
