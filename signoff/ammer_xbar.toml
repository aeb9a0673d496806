include = "signoff/ammer_xbar.limits.toml"
design = "design.json"

# Flat block with six SRAM macros (ROUTE_WAYS = 6), three modes at three corners
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/ammer_xbar/base/1_2_yosys.v"
# The final layout is the fourth round of the timing ECO on the routed
# design (variant eco4, flow/eco.tcl); -D final=eco reads the first round,
# eco2 and eco3 the rounds between, and -D final=base the routed design
# before the ECO
odb = "build/flow/results/ihp-sg13g2/ammer_xbar/$final/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/ammer_xbar/$final/6_final.gds"

[vars]
final = "eco4"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Modes, the main one first
[[mode]]
name = "func3g"
sdc = ["constraints/ammer_xbar.sdc", "constraints/scan.sdc", "constraints/switch_enables.sdc"]

[[mode]]
name = "func1g5"
sdc = ["constraints/ammer_xbar.sdc", "constraints/scan.sdc", "constraints/switch_enables.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ammer_xbar.sdc", "constraints/scan.sdc", "constraints/switch_enables.sdc"]

# Resets
[[crossing]]
scheme = "reset"
from = ["fab_rst_n", "link_rst_n", "apb_rst_n"]
modes = ["func3g", "func1g5"]
reason = "The three resets are asserted asynchronously and released through a two-stage ax_reset_sync in each domain, the combined reset too. In shift the bypass hands them to the tester on tck, where they are timed as inputs."

# Synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["*.u_ingress.*", "*.u_egress.*", "*.u_event.*", "*.u_response.*", "*.u_bcast_in.*", "*.u_bcast_out.*"]
to = ["*.u_wr_gray_sync.stage1_q*", "*.u_rd_gray_sync.stage1_q*"]
reason = "Gray-coded pointers of the four-entry elastic buffers and of the event, response and broadcast channels, each bit into its own ax_sync. The receiving side's enable masks the input while the channel is down."

[[crossing]]
scheme = "synchroniser"
from = ["*request_toggle*", "*ack_toggle*"]
reason = "Request and acknowledge toggles of the OPEN channels and of the APB channel to the fabric registers, one ax_sync each."

[[crossing]]
scheme = "synchroniser"
from = ["*.alive_a_q*", "*.alive_b_q*", "*.seen_a_b_q*", "*.seen_b_a_q*"]
reason = "Each channel guard brings the other side's alive flag across, registers its view of it and returns that view as an echo, one ax_sync each way."

[[crossing]]
scheme = "synchroniser"
from = ["*.link_ready_q*", "*.link_rate_q*", "*.pace_q*"]
reason = "Link state held in the link domain for the fabric, and the pace level held in the fabric for the link side. Both are levels that change only while the phy is idle."

[[crossing]]
scheme = "synchroniser"
from = ["*_switch.*", "*fab_request_*", "*link_request_*"]
to = ["*.stage1_q*"]
reason = "Handshake of the glitch-free switches. The sequencer's requests go to each source, and each source's enable goes to the other source and back to the sequencer, one ax_sync each."

# Held data
[[crossing]]
scheme = "qualified"
from = ["*.u_ingress.*", "*.u_egress.*", "*.u_event.*", "*.u_response.*", "*.u_bcast_in.*", "*.u_bcast_out.*"]
gated_by = ["*.u_wr_gray_sync.*", "*.u_rd_gray_sync.*"]
reason = "Elastic buffer and channel entries. An entry is read only after the write pointer that covers it has passed the read side's synchronizer, and is not written again until the read pointer has come back."

[[crossing]]
scheme = "qualified"
from = ["*.req_body*"]
gated_by = ["*.u_request_sync.*"]
reason = "Held OPEN body. It is loaded before the request toggle flips and stays unchanged until the fabric's acknowledge has come back through its synchronizer."

[[crossing]]
scheme = "qualified"
from = ["*.request_address*", "*.request_write*", "*.request_wdata*", "*.ack_rdata*", "*.ack_error*"]
gated_by = ["*.u_request_sync.*", "*.u_ack_sync.*"]
reason = "APB channel words. Each is loaded with its toggle and held until the other side answers, and is captured only on the cycle after the synchronized toggle changes."

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow replaces every flop by its scan twin after the floorplan and stitches the 16 chains after global placement, so the chains and the scan ports' connections exist only in the layout. The functional comparison runs with scan_en and test_mode at 0, as the chip does outside test."

# Netlist structure
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "Registers are 32-bit words at word-aligned addresses, and the interface ignores the two byte-address bits."

# Kit decks
# The kit's main rules run on every layout. Its extra rule sets are left
# out, as a release leaves them out above 10,000 cells. On this 4.3 mm2 die
# they take four and a half hours; signoff/ammer_xbar_drc_extra.toml runs
# them alone (runs/drc_1.rst).
[decks]
extra_rules = false

# Supply feed points
# Where the chip's TopMetal2 straps (each net every 151.2 um) cross the
# TopMetal1 stripes, for the core of 2314.56 x 1780.38 um, written by
# scripts/feed_points.py from the database's grid
[power]
sources.VDD = [
  ["TopMetal1", 57.96, 60.48], ["TopMetal1", 108.36, 60.48], ["TopMetal1", 158.76, 60.48], ["TopMetal1", 209.16, 60.48], ["TopMetal1", 259.56, 60.48],
  ["TopMetal1", 309.96, 60.48], ["TopMetal1", 360.36, 60.48], ["TopMetal1", 410.76, 60.48], ["TopMetal1", 461.16, 60.48], ["TopMetal1", 511.56, 60.48],
  ["TopMetal1", 561.96, 60.48], ["TopMetal1", 612.36, 60.48], ["TopMetal1", 662.76, 60.48], ["TopMetal1", 713.16, 60.48], ["TopMetal1", 763.56, 60.48],
  ["TopMetal1", 813.96, 60.48], ["TopMetal1", 864.36, 60.48], ["TopMetal1", 914.76, 60.48], ["TopMetal1", 965.16, 60.48], ["TopMetal1", 1015.56, 60.48],
  ["TopMetal1", 1065.96, 60.48], ["TopMetal1", 1116.36, 60.48], ["TopMetal1", 1166.76, 60.48], ["TopMetal1", 1217.16, 60.48], ["TopMetal1", 1267.56, 60.48],
  ["TopMetal1", 1317.96, 60.48], ["TopMetal1", 1368.36, 60.48], ["TopMetal1", 1418.76, 60.48], ["TopMetal1", 1469.16, 60.48], ["TopMetal1", 1519.56, 60.48],
  ["TopMetal1", 1569.96, 60.48], ["TopMetal1", 1620.36, 60.48], ["TopMetal1", 1670.76, 60.48], ["TopMetal1", 1721.16, 60.48], ["TopMetal1", 1771.56, 60.48],
  ["TopMetal1", 1821.96, 60.48], ["TopMetal1", 1872.36, 60.48], ["TopMetal1", 1922.76, 60.48], ["TopMetal1", 1973.16, 60.48], ["TopMetal1", 2023.56, 60.48],
  ["TopMetal1", 2073.96, 60.48], ["TopMetal1", 2124.36, 60.48], ["TopMetal1", 2174.76, 60.48], ["TopMetal1", 2225.16, 60.48], ["TopMetal1", 2275.56, 60.48],
  ["TopMetal1", 2325.96, 60.48],
  ["TopMetal1", 57.96, 211.68], ["TopMetal1", 108.36, 211.68], ["TopMetal1", 158.76, 211.68], ["TopMetal1", 209.16, 211.68], ["TopMetal1", 259.56, 211.68],
  ["TopMetal1", 309.96, 211.68], ["TopMetal1", 360.36, 211.68], ["TopMetal1", 410.76, 211.68], ["TopMetal1", 461.16, 211.68], ["TopMetal1", 511.56, 211.68],
  ["TopMetal1", 561.96, 211.68], ["TopMetal1", 612.36, 211.68], ["TopMetal1", 662.76, 211.68], ["TopMetal1", 713.16, 211.68], ["TopMetal1", 763.56, 211.68],
  ["TopMetal1", 813.96, 211.68], ["TopMetal1", 864.36, 211.68], ["TopMetal1", 914.76, 211.68], ["TopMetal1", 965.16, 211.68], ["TopMetal1", 1015.56, 211.68],
  ["TopMetal1", 1065.96, 211.68], ["TopMetal1", 1116.36, 211.68], ["TopMetal1", 1166.76, 211.68], ["TopMetal1", 1217.16, 211.68], ["TopMetal1", 1267.56, 211.68],
  ["TopMetal1", 1317.96, 211.68], ["TopMetal1", 1368.36, 211.68], ["TopMetal1", 1418.76, 211.68], ["TopMetal1", 1469.16, 211.68], ["TopMetal1", 1519.56, 211.68],
  ["TopMetal1", 1569.96, 211.68], ["TopMetal1", 1620.36, 211.68], ["TopMetal1", 1670.76, 211.68], ["TopMetal1", 1721.16, 211.68], ["TopMetal1", 1771.56, 211.68],
  ["TopMetal1", 1821.96, 211.68], ["TopMetal1", 1872.36, 211.68], ["TopMetal1", 1922.76, 211.68], ["TopMetal1", 1973.16, 211.68], ["TopMetal1", 2023.56, 211.68],
  ["TopMetal1", 2073.96, 211.68], ["TopMetal1", 2124.36, 211.68], ["TopMetal1", 2174.76, 211.68], ["TopMetal1", 2225.16, 211.68], ["TopMetal1", 2275.56, 211.68],
  ["TopMetal1", 2325.96, 211.68],
  ["TopMetal1", 57.96, 362.88], ["TopMetal1", 108.36, 362.88], ["TopMetal1", 158.76, 362.88], ["TopMetal1", 209.16, 362.88], ["TopMetal1", 259.56, 362.88],
  ["TopMetal1", 309.96, 362.88], ["TopMetal1", 360.36, 362.88], ["TopMetal1", 410.76, 362.88], ["TopMetal1", 461.16, 362.88], ["TopMetal1", 511.56, 362.88],
  ["TopMetal1", 561.96, 362.88], ["TopMetal1", 612.36, 362.88], ["TopMetal1", 662.76, 362.88], ["TopMetal1", 713.16, 362.88], ["TopMetal1", 763.56, 362.88],
  ["TopMetal1", 813.96, 362.88], ["TopMetal1", 864.36, 362.88], ["TopMetal1", 914.76, 362.88], ["TopMetal1", 965.16, 362.88], ["TopMetal1", 1015.56, 362.88],
  ["TopMetal1", 1065.96, 362.88], ["TopMetal1", 1116.36, 362.88], ["TopMetal1", 1166.76, 362.88], ["TopMetal1", 1217.16, 362.88], ["TopMetal1", 1267.56, 362.88],
  ["TopMetal1", 1317.96, 362.88], ["TopMetal1", 1368.36, 362.88], ["TopMetal1", 1418.76, 362.88], ["TopMetal1", 1469.16, 362.88], ["TopMetal1", 1519.56, 362.88],
  ["TopMetal1", 1569.96, 362.88], ["TopMetal1", 1620.36, 362.88], ["TopMetal1", 1670.76, 362.88], ["TopMetal1", 1721.16, 362.88], ["TopMetal1", 1771.56, 362.88],
  ["TopMetal1", 1821.96, 362.88], ["TopMetal1", 1872.36, 362.88], ["TopMetal1", 1922.76, 362.88], ["TopMetal1", 1973.16, 362.88], ["TopMetal1", 2023.56, 362.88],
  ["TopMetal1", 2073.96, 362.88], ["TopMetal1", 2124.36, 362.88], ["TopMetal1", 2174.76, 362.88], ["TopMetal1", 2225.16, 362.88], ["TopMetal1", 2275.56, 362.88],
  ["TopMetal1", 2325.96, 362.88],
  ["TopMetal1", 57.96, 514.08], ["TopMetal1", 108.36, 514.08], ["TopMetal1", 158.76, 514.08], ["TopMetal1", 209.16, 514.08], ["TopMetal1", 259.56, 514.08],
  ["TopMetal1", 309.96, 514.08], ["TopMetal1", 360.36, 514.08], ["TopMetal1", 410.76, 514.08], ["TopMetal1", 461.16, 514.08], ["TopMetal1", 511.56, 514.08],
  ["TopMetal1", 561.96, 514.08], ["TopMetal1", 612.36, 514.08], ["TopMetal1", 662.76, 514.08], ["TopMetal1", 713.16, 514.08], ["TopMetal1", 763.56, 514.08],
  ["TopMetal1", 813.96, 514.08], ["TopMetal1", 864.36, 514.08], ["TopMetal1", 914.76, 514.08], ["TopMetal1", 965.16, 514.08], ["TopMetal1", 1015.56, 514.08],
  ["TopMetal1", 1065.96, 514.08], ["TopMetal1", 1116.36, 514.08], ["TopMetal1", 1166.76, 514.08], ["TopMetal1", 1217.16, 514.08], ["TopMetal1", 1267.56, 514.08],
  ["TopMetal1", 1317.96, 514.08], ["TopMetal1", 1368.36, 514.08], ["TopMetal1", 1418.76, 514.08], ["TopMetal1", 1469.16, 514.08], ["TopMetal1", 1519.56, 514.08],
  ["TopMetal1", 1569.96, 514.08], ["TopMetal1", 1620.36, 514.08], ["TopMetal1", 1670.76, 514.08], ["TopMetal1", 1721.16, 514.08], ["TopMetal1", 1771.56, 514.08],
  ["TopMetal1", 1821.96, 514.08], ["TopMetal1", 1872.36, 514.08], ["TopMetal1", 1922.76, 514.08], ["TopMetal1", 1973.16, 514.08], ["TopMetal1", 2023.56, 514.08],
  ["TopMetal1", 2073.96, 514.08], ["TopMetal1", 2124.36, 514.08], ["TopMetal1", 2174.76, 514.08], ["TopMetal1", 2225.16, 514.08], ["TopMetal1", 2275.56, 514.08],
  ["TopMetal1", 2325.96, 514.08],
  ["TopMetal1", 57.96, 665.28], ["TopMetal1", 108.36, 665.28], ["TopMetal1", 158.76, 665.28], ["TopMetal1", 209.16, 665.28], ["TopMetal1", 259.56, 665.28],
  ["TopMetal1", 309.96, 665.28], ["TopMetal1", 360.36, 665.28], ["TopMetal1", 410.76, 665.28], ["TopMetal1", 461.16, 665.28], ["TopMetal1", 511.56, 665.28],
  ["TopMetal1", 561.96, 665.28], ["TopMetal1", 612.36, 665.28], ["TopMetal1", 662.76, 665.28], ["TopMetal1", 713.16, 665.28], ["TopMetal1", 763.56, 665.28],
  ["TopMetal1", 813.96, 665.28], ["TopMetal1", 864.36, 665.28], ["TopMetal1", 914.76, 665.28], ["TopMetal1", 965.16, 665.28], ["TopMetal1", 1015.56, 665.28],
  ["TopMetal1", 1065.96, 665.28], ["TopMetal1", 1116.36, 665.28], ["TopMetal1", 1166.76, 665.28], ["TopMetal1", 1217.16, 665.28], ["TopMetal1", 1267.56, 665.28],
  ["TopMetal1", 1317.96, 665.28], ["TopMetal1", 1368.36, 665.28], ["TopMetal1", 1418.76, 665.28], ["TopMetal1", 1469.16, 665.28], ["TopMetal1", 1519.56, 665.28],
  ["TopMetal1", 1569.96, 665.28], ["TopMetal1", 1620.36, 665.28], ["TopMetal1", 1670.76, 665.28], ["TopMetal1", 1721.16, 665.28], ["TopMetal1", 1771.56, 665.28],
  ["TopMetal1", 1821.96, 665.28], ["TopMetal1", 1872.36, 665.28], ["TopMetal1", 1922.76, 665.28], ["TopMetal1", 1973.16, 665.28], ["TopMetal1", 2023.56, 665.28],
  ["TopMetal1", 2073.96, 665.28], ["TopMetal1", 2124.36, 665.28], ["TopMetal1", 2174.76, 665.28], ["TopMetal1", 2225.16, 665.28], ["TopMetal1", 2275.56, 665.28],
  ["TopMetal1", 2325.96, 665.28],
  ["TopMetal1", 57.96, 816.48], ["TopMetal1", 108.36, 816.48], ["TopMetal1", 158.76, 816.48], ["TopMetal1", 209.16, 816.48], ["TopMetal1", 259.56, 816.48],
  ["TopMetal1", 309.96, 816.48], ["TopMetal1", 360.36, 816.48], ["TopMetal1", 410.76, 816.48], ["TopMetal1", 461.16, 816.48], ["TopMetal1", 511.56, 816.48],
  ["TopMetal1", 561.96, 816.48], ["TopMetal1", 612.36, 816.48], ["TopMetal1", 662.76, 816.48], ["TopMetal1", 713.16, 816.48], ["TopMetal1", 763.56, 816.48],
  ["TopMetal1", 813.96, 816.48], ["TopMetal1", 864.36, 816.48], ["TopMetal1", 914.76, 816.48], ["TopMetal1", 965.16, 816.48], ["TopMetal1", 1015.56, 816.48],
  ["TopMetal1", 1065.96, 816.48], ["TopMetal1", 1116.36, 816.48], ["TopMetal1", 1166.76, 816.48], ["TopMetal1", 1217.16, 816.48], ["TopMetal1", 1267.56, 816.48],
  ["TopMetal1", 1317.96, 816.48], ["TopMetal1", 1368.36, 816.48], ["TopMetal1", 1418.76, 816.48], ["TopMetal1", 1469.16, 816.48], ["TopMetal1", 1519.56, 816.48],
  ["TopMetal1", 1569.96, 816.48], ["TopMetal1", 1620.36, 816.48], ["TopMetal1", 1670.76, 816.48], ["TopMetal1", 1721.16, 816.48], ["TopMetal1", 1771.56, 816.48],
  ["TopMetal1", 1821.96, 816.48], ["TopMetal1", 1872.36, 816.48], ["TopMetal1", 1922.76, 816.48], ["TopMetal1", 1973.16, 816.48], ["TopMetal1", 2023.56, 816.48],
  ["TopMetal1", 2073.96, 816.48], ["TopMetal1", 2124.36, 816.48], ["TopMetal1", 2174.76, 816.48], ["TopMetal1", 2225.16, 816.48], ["TopMetal1", 2275.56, 816.48],
  ["TopMetal1", 2325.96, 816.48],
  ["TopMetal1", 57.96, 967.68], ["TopMetal1", 108.36, 967.68], ["TopMetal1", 158.76, 967.68], ["TopMetal1", 209.16, 967.68], ["TopMetal1", 259.56, 967.68],
  ["TopMetal1", 309.96, 967.68], ["TopMetal1", 360.36, 967.68], ["TopMetal1", 410.76, 967.68], ["TopMetal1", 461.16, 967.68], ["TopMetal1", 511.56, 967.68],
  ["TopMetal1", 561.96, 967.68], ["TopMetal1", 612.36, 967.68], ["TopMetal1", 662.76, 967.68], ["TopMetal1", 713.16, 967.68], ["TopMetal1", 763.56, 967.68],
  ["TopMetal1", 813.96, 967.68], ["TopMetal1", 864.36, 967.68], ["TopMetal1", 914.76, 967.68], ["TopMetal1", 965.16, 967.68], ["TopMetal1", 1015.56, 967.68],
  ["TopMetal1", 1065.96, 967.68], ["TopMetal1", 1116.36, 967.68], ["TopMetal1", 1166.76, 967.68], ["TopMetal1", 1217.16, 967.68], ["TopMetal1", 1267.56, 967.68],
  ["TopMetal1", 1317.96, 967.68], ["TopMetal1", 1368.36, 967.68], ["TopMetal1", 1418.76, 967.68], ["TopMetal1", 1469.16, 967.68], ["TopMetal1", 1519.56, 967.68],
  ["TopMetal1", 1569.96, 967.68], ["TopMetal1", 1620.36, 967.68], ["TopMetal1", 1670.76, 967.68], ["TopMetal1", 1721.16, 967.68], ["TopMetal1", 1771.56, 967.68],
  ["TopMetal1", 1821.96, 967.68], ["TopMetal1", 1872.36, 967.68], ["TopMetal1", 1922.76, 967.68], ["TopMetal1", 1973.16, 967.68], ["TopMetal1", 2023.56, 967.68],
  ["TopMetal1", 2073.96, 967.68], ["TopMetal1", 2124.36, 967.68], ["TopMetal1", 2174.76, 967.68], ["TopMetal1", 2225.16, 967.68], ["TopMetal1", 2275.56, 967.68],
  ["TopMetal1", 2325.96, 967.68],
  ["TopMetal1", 57.96, 1118.88], ["TopMetal1", 108.36, 1118.88], ["TopMetal1", 158.76, 1118.88], ["TopMetal1", 209.16, 1118.88], ["TopMetal1", 259.56, 1118.88],
  ["TopMetal1", 309.96, 1118.88], ["TopMetal1", 360.36, 1118.88], ["TopMetal1", 410.76, 1118.88], ["TopMetal1", 461.16, 1118.88], ["TopMetal1", 511.56, 1118.88],
  ["TopMetal1", 561.96, 1118.88], ["TopMetal1", 612.36, 1118.88], ["TopMetal1", 662.76, 1118.88], ["TopMetal1", 713.16, 1118.88], ["TopMetal1", 763.56, 1118.88],
  ["TopMetal1", 813.96, 1118.88], ["TopMetal1", 864.36, 1118.88], ["TopMetal1", 914.76, 1118.88], ["TopMetal1", 965.16, 1118.88], ["TopMetal1", 1015.56, 1118.88],
  ["TopMetal1", 1065.96, 1118.88], ["TopMetal1", 1116.36, 1118.88], ["TopMetal1", 1166.76, 1118.88], ["TopMetal1", 1217.16, 1118.88], ["TopMetal1", 1267.56, 1118.88],
  ["TopMetal1", 1317.96, 1118.88], ["TopMetal1", 1368.36, 1118.88], ["TopMetal1", 1418.76, 1118.88], ["TopMetal1", 1469.16, 1118.88], ["TopMetal1", 1519.56, 1118.88],
  ["TopMetal1", 1569.96, 1118.88], ["TopMetal1", 1620.36, 1118.88], ["TopMetal1", 1670.76, 1118.88], ["TopMetal1", 1721.16, 1118.88], ["TopMetal1", 1771.56, 1118.88],
  ["TopMetal1", 1821.96, 1118.88], ["TopMetal1", 1872.36, 1118.88], ["TopMetal1", 1922.76, 1118.88], ["TopMetal1", 1973.16, 1118.88], ["TopMetal1", 2023.56, 1118.88],
  ["TopMetal1", 2073.96, 1118.88], ["TopMetal1", 2124.36, 1118.88], ["TopMetal1", 2174.76, 1118.88], ["TopMetal1", 2225.16, 1118.88], ["TopMetal1", 2275.56, 1118.88],
  ["TopMetal1", 2325.96, 1118.88],
  ["TopMetal1", 57.96, 1270.08], ["TopMetal1", 108.36, 1270.08], ["TopMetal1", 158.76, 1270.08], ["TopMetal1", 209.16, 1270.08], ["TopMetal1", 259.56, 1270.08],
  ["TopMetal1", 309.96, 1270.08], ["TopMetal1", 360.36, 1270.08], ["TopMetal1", 410.76, 1270.08], ["TopMetal1", 461.16, 1270.08], ["TopMetal1", 511.56, 1270.08],
  ["TopMetal1", 561.96, 1270.08], ["TopMetal1", 612.36, 1270.08], ["TopMetal1", 662.76, 1270.08], ["TopMetal1", 713.16, 1270.08], ["TopMetal1", 763.56, 1270.08],
  ["TopMetal1", 813.96, 1270.08], ["TopMetal1", 864.36, 1270.08], ["TopMetal1", 914.76, 1270.08], ["TopMetal1", 965.16, 1270.08], ["TopMetal1", 1015.56, 1270.08],
  ["TopMetal1", 1065.96, 1270.08], ["TopMetal1", 1116.36, 1270.08], ["TopMetal1", 1166.76, 1270.08], ["TopMetal1", 1217.16, 1270.08], ["TopMetal1", 1267.56, 1270.08],
  ["TopMetal1", 1317.96, 1270.08], ["TopMetal1", 1368.36, 1270.08], ["TopMetal1", 1418.76, 1270.08], ["TopMetal1", 1469.16, 1270.08], ["TopMetal1", 1519.56, 1270.08],
  ["TopMetal1", 1569.96, 1270.08], ["TopMetal1", 1620.36, 1270.08], ["TopMetal1", 1670.76, 1270.08], ["TopMetal1", 1721.16, 1270.08], ["TopMetal1", 1771.56, 1270.08],
  ["TopMetal1", 1821.96, 1270.08], ["TopMetal1", 1872.36, 1270.08], ["TopMetal1", 1922.76, 1270.08], ["TopMetal1", 1973.16, 1270.08], ["TopMetal1", 2023.56, 1270.08],
  ["TopMetal1", 2073.96, 1270.08], ["TopMetal1", 2124.36, 1270.08], ["TopMetal1", 2174.76, 1270.08], ["TopMetal1", 2225.16, 1270.08], ["TopMetal1", 2275.56, 1270.08],
  ["TopMetal1", 2325.96, 1270.08],
  ["TopMetal1", 57.96, 1421.28], ["TopMetal1", 108.36, 1421.28], ["TopMetal1", 158.76, 1421.28], ["TopMetal1", 209.16, 1421.28], ["TopMetal1", 259.56, 1421.28],
  ["TopMetal1", 309.96, 1421.28], ["TopMetal1", 360.36, 1421.28], ["TopMetal1", 410.76, 1421.28], ["TopMetal1", 461.16, 1421.28], ["TopMetal1", 511.56, 1421.28],
  ["TopMetal1", 561.96, 1421.28], ["TopMetal1", 612.36, 1421.28], ["TopMetal1", 662.76, 1421.28], ["TopMetal1", 713.16, 1421.28], ["TopMetal1", 763.56, 1421.28],
  ["TopMetal1", 813.96, 1421.28], ["TopMetal1", 864.36, 1421.28], ["TopMetal1", 914.76, 1421.28], ["TopMetal1", 965.16, 1421.28], ["TopMetal1", 1015.56, 1421.28],
  ["TopMetal1", 1065.96, 1421.28], ["TopMetal1", 1116.36, 1421.28], ["TopMetal1", 1166.76, 1421.28], ["TopMetal1", 1217.16, 1421.28], ["TopMetal1", 1267.56, 1421.28],
  ["TopMetal1", 1317.96, 1421.28], ["TopMetal1", 1368.36, 1421.28], ["TopMetal1", 1418.76, 1421.28], ["TopMetal1", 1469.16, 1421.28], ["TopMetal1", 1519.56, 1421.28],
  ["TopMetal1", 1569.96, 1421.28], ["TopMetal1", 1620.36, 1421.28], ["TopMetal1", 1670.76, 1421.28], ["TopMetal1", 1721.16, 1421.28], ["TopMetal1", 1771.56, 1421.28],
  ["TopMetal1", 1821.96, 1421.28], ["TopMetal1", 1872.36, 1421.28], ["TopMetal1", 1922.76, 1421.28], ["TopMetal1", 1973.16, 1421.28], ["TopMetal1", 2023.56, 1421.28],
  ["TopMetal1", 2073.96, 1421.28], ["TopMetal1", 2124.36, 1421.28], ["TopMetal1", 2174.76, 1421.28], ["TopMetal1", 2225.16, 1421.28], ["TopMetal1", 2275.56, 1421.28],
  ["TopMetal1", 2325.96, 1421.28],
  ["TopMetal1", 57.96, 1572.48], ["TopMetal1", 108.36, 1572.48], ["TopMetal1", 158.76, 1572.48], ["TopMetal1", 209.16, 1572.48], ["TopMetal1", 259.56, 1572.48],
  ["TopMetal1", 309.96, 1572.48], ["TopMetal1", 360.36, 1572.48], ["TopMetal1", 410.76, 1572.48], ["TopMetal1", 461.16, 1572.48], ["TopMetal1", 511.56, 1572.48],
  ["TopMetal1", 561.96, 1572.48], ["TopMetal1", 612.36, 1572.48], ["TopMetal1", 662.76, 1572.48], ["TopMetal1", 713.16, 1572.48], ["TopMetal1", 763.56, 1572.48],
  ["TopMetal1", 813.96, 1572.48], ["TopMetal1", 864.36, 1572.48], ["TopMetal1", 914.76, 1572.48], ["TopMetal1", 965.16, 1572.48], ["TopMetal1", 1015.56, 1572.48],
  ["TopMetal1", 1065.96, 1572.48], ["TopMetal1", 1116.36, 1572.48], ["TopMetal1", 1166.76, 1572.48], ["TopMetal1", 1217.16, 1572.48], ["TopMetal1", 1267.56, 1572.48],
  ["TopMetal1", 1317.96, 1572.48], ["TopMetal1", 1368.36, 1572.48], ["TopMetal1", 1418.76, 1572.48], ["TopMetal1", 1469.16, 1572.48], ["TopMetal1", 1519.56, 1572.48],
  ["TopMetal1", 1569.96, 1572.48], ["TopMetal1", 1620.36, 1572.48], ["TopMetal1", 1670.76, 1572.48], ["TopMetal1", 1721.16, 1572.48], ["TopMetal1", 1771.56, 1572.48],
  ["TopMetal1", 1821.96, 1572.48], ["TopMetal1", 1872.36, 1572.48], ["TopMetal1", 1922.76, 1572.48], ["TopMetal1", 1973.16, 1572.48], ["TopMetal1", 2023.56, 1572.48],
  ["TopMetal1", 2073.96, 1572.48], ["TopMetal1", 2124.36, 1572.48], ["TopMetal1", 2174.76, 1572.48], ["TopMetal1", 2225.16, 1572.48], ["TopMetal1", 2275.56, 1572.48],
  ["TopMetal1", 2325.96, 1572.48],
  ["TopMetal1", 57.96, 1723.68], ["TopMetal1", 108.36, 1723.68], ["TopMetal1", 158.76, 1723.68], ["TopMetal1", 209.16, 1723.68], ["TopMetal1", 259.56, 1723.68],
  ["TopMetal1", 309.96, 1723.68], ["TopMetal1", 360.36, 1723.68], ["TopMetal1", 410.76, 1723.68], ["TopMetal1", 461.16, 1723.68], ["TopMetal1", 511.56, 1723.68],
  ["TopMetal1", 561.96, 1723.68], ["TopMetal1", 612.36, 1723.68], ["TopMetal1", 662.76, 1723.68], ["TopMetal1", 713.16, 1723.68], ["TopMetal1", 763.56, 1723.68],
  ["TopMetal1", 813.96, 1723.68], ["TopMetal1", 864.36, 1723.68], ["TopMetal1", 914.76, 1723.68], ["TopMetal1", 965.16, 1723.68], ["TopMetal1", 1015.56, 1723.68],
  ["TopMetal1", 1065.96, 1723.68], ["TopMetal1", 1116.36, 1723.68], ["TopMetal1", 1166.76, 1723.68], ["TopMetal1", 1217.16, 1723.68], ["TopMetal1", 1267.56, 1723.68],
  ["TopMetal1", 1317.96, 1723.68], ["TopMetal1", 1368.36, 1723.68], ["TopMetal1", 1418.76, 1723.68], ["TopMetal1", 1469.16, 1723.68], ["TopMetal1", 1519.56, 1723.68],
  ["TopMetal1", 1569.96, 1723.68], ["TopMetal1", 1620.36, 1723.68], ["TopMetal1", 1670.76, 1723.68], ["TopMetal1", 1721.16, 1723.68], ["TopMetal1", 1771.56, 1723.68],
  ["TopMetal1", 1821.96, 1723.68], ["TopMetal1", 1872.36, 1723.68], ["TopMetal1", 1922.76, 1723.68], ["TopMetal1", 1973.16, 1723.68], ["TopMetal1", 2023.56, 1723.68],
  ["TopMetal1", 2073.96, 1723.68], ["TopMetal1", 2124.36, 1723.68], ["TopMetal1", 2174.76, 1723.68], ["TopMetal1", 2225.16, 1723.68], ["TopMetal1", 2275.56, 1723.68],
  ["TopMetal1", 2325.96, 1723.68]
]
sources.VSS = [
  ["TopMetal1", 32.76, 136.08], ["TopMetal1", 83.16, 136.08], ["TopMetal1", 133.56, 136.08], ["TopMetal1", 183.96, 136.08], ["TopMetal1", 234.36, 136.08],
  ["TopMetal1", 284.76, 136.08], ["TopMetal1", 335.16, 136.08], ["TopMetal1", 385.56, 136.08], ["TopMetal1", 435.96, 136.08], ["TopMetal1", 486.36, 136.08],
  ["TopMetal1", 536.76, 136.08], ["TopMetal1", 587.16, 136.08], ["TopMetal1", 637.56, 136.08], ["TopMetal1", 687.96, 136.08], ["TopMetal1", 738.36, 136.08],
  ["TopMetal1", 788.76, 136.08], ["TopMetal1", 839.16, 136.08], ["TopMetal1", 889.56, 136.08], ["TopMetal1", 939.96, 136.08], ["TopMetal1", 990.36, 136.08],
  ["TopMetal1", 1040.76, 136.08], ["TopMetal1", 1091.16, 136.08], ["TopMetal1", 1141.56, 136.08], ["TopMetal1", 1191.96, 136.08], ["TopMetal1", 1242.36, 136.08],
  ["TopMetal1", 1292.76, 136.08], ["TopMetal1", 1343.16, 136.08], ["TopMetal1", 1393.56, 136.08], ["TopMetal1", 1443.96, 136.08], ["TopMetal1", 1494.36, 136.08],
  ["TopMetal1", 1544.76, 136.08], ["TopMetal1", 1595.16, 136.08], ["TopMetal1", 1645.56, 136.08], ["TopMetal1", 1695.96, 136.08], ["TopMetal1", 1746.36, 136.08],
  ["TopMetal1", 1796.76, 136.08], ["TopMetal1", 1847.16, 136.08], ["TopMetal1", 1897.56, 136.08], ["TopMetal1", 1947.96, 136.08], ["TopMetal1", 1998.36, 136.08],
  ["TopMetal1", 2048.76, 136.08], ["TopMetal1", 2099.16, 136.08], ["TopMetal1", 2149.56, 136.08], ["TopMetal1", 2199.96, 136.08], ["TopMetal1", 2250.36, 136.08],
  ["TopMetal1", 2300.76, 136.08],
  ["TopMetal1", 32.76, 287.28], ["TopMetal1", 83.16, 287.28], ["TopMetal1", 133.56, 287.28], ["TopMetal1", 183.96, 287.28], ["TopMetal1", 234.36, 287.28],
  ["TopMetal1", 284.76, 287.28], ["TopMetal1", 335.16, 287.28], ["TopMetal1", 385.56, 287.28], ["TopMetal1", 435.96, 287.28], ["TopMetal1", 486.36, 287.28],
  ["TopMetal1", 536.76, 287.28], ["TopMetal1", 587.16, 287.28], ["TopMetal1", 637.56, 287.28], ["TopMetal1", 687.96, 287.28], ["TopMetal1", 738.36, 287.28],
  ["TopMetal1", 788.76, 287.28], ["TopMetal1", 839.16, 287.28], ["TopMetal1", 889.56, 287.28], ["TopMetal1", 939.96, 287.28], ["TopMetal1", 990.36, 287.28],
  ["TopMetal1", 1040.76, 287.28], ["TopMetal1", 1091.16, 287.28], ["TopMetal1", 1141.56, 287.28], ["TopMetal1", 1191.96, 287.28], ["TopMetal1", 1242.36, 287.28],
  ["TopMetal1", 1292.76, 287.28], ["TopMetal1", 1343.16, 287.28], ["TopMetal1", 1393.56, 287.28], ["TopMetal1", 1443.96, 287.28], ["TopMetal1", 1494.36, 287.28],
  ["TopMetal1", 1544.76, 287.28], ["TopMetal1", 1595.16, 287.28], ["TopMetal1", 1645.56, 287.28], ["TopMetal1", 1695.96, 287.28], ["TopMetal1", 1746.36, 287.28],
  ["TopMetal1", 1796.76, 287.28], ["TopMetal1", 1847.16, 287.28], ["TopMetal1", 1897.56, 287.28], ["TopMetal1", 1947.96, 287.28], ["TopMetal1", 1998.36, 287.28],
  ["TopMetal1", 2048.76, 287.28], ["TopMetal1", 2099.16, 287.28], ["TopMetal1", 2149.56, 287.28], ["TopMetal1", 2199.96, 287.28], ["TopMetal1", 2250.36, 287.28],
  ["TopMetal1", 2300.76, 287.28],
  ["TopMetal1", 32.76, 438.48], ["TopMetal1", 83.16, 438.48], ["TopMetal1", 133.56, 438.48], ["TopMetal1", 183.96, 438.48], ["TopMetal1", 234.36, 438.48],
  ["TopMetal1", 284.76, 438.48], ["TopMetal1", 335.16, 438.48], ["TopMetal1", 385.56, 438.48], ["TopMetal1", 435.96, 438.48], ["TopMetal1", 486.36, 438.48],
  ["TopMetal1", 536.76, 438.48], ["TopMetal1", 587.16, 438.48], ["TopMetal1", 637.56, 438.48], ["TopMetal1", 687.96, 438.48], ["TopMetal1", 738.36, 438.48],
  ["TopMetal1", 788.76, 438.48], ["TopMetal1", 839.16, 438.48], ["TopMetal1", 889.56, 438.48], ["TopMetal1", 939.96, 438.48], ["TopMetal1", 990.36, 438.48],
  ["TopMetal1", 1040.76, 438.48], ["TopMetal1", 1091.16, 438.48], ["TopMetal1", 1141.56, 438.48], ["TopMetal1", 1191.96, 438.48], ["TopMetal1", 1242.36, 438.48],
  ["TopMetal1", 1292.76, 438.48], ["TopMetal1", 1343.16, 438.48], ["TopMetal1", 1393.56, 438.48], ["TopMetal1", 1443.96, 438.48], ["TopMetal1", 1494.36, 438.48],
  ["TopMetal1", 1544.76, 438.48], ["TopMetal1", 1595.16, 438.48], ["TopMetal1", 1645.56, 438.48], ["TopMetal1", 1695.96, 438.48], ["TopMetal1", 1746.36, 438.48],
  ["TopMetal1", 1796.76, 438.48], ["TopMetal1", 1847.16, 438.48], ["TopMetal1", 1897.56, 438.48], ["TopMetal1", 1947.96, 438.48], ["TopMetal1", 1998.36, 438.48],
  ["TopMetal1", 2048.76, 438.48], ["TopMetal1", 2099.16, 438.48], ["TopMetal1", 2149.56, 438.48], ["TopMetal1", 2199.96, 438.48], ["TopMetal1", 2250.36, 438.48],
  ["TopMetal1", 2300.76, 438.48],
  ["TopMetal1", 32.76, 589.68], ["TopMetal1", 83.16, 589.68], ["TopMetal1", 133.56, 589.68], ["TopMetal1", 183.96, 589.68], ["TopMetal1", 234.36, 589.68],
  ["TopMetal1", 284.76, 589.68], ["TopMetal1", 335.16, 589.68], ["TopMetal1", 385.56, 589.68], ["TopMetal1", 435.96, 589.68], ["TopMetal1", 486.36, 589.68],
  ["TopMetal1", 536.76, 589.68], ["TopMetal1", 587.16, 589.68], ["TopMetal1", 637.56, 589.68], ["TopMetal1", 687.96, 589.68], ["TopMetal1", 738.36, 589.68],
  ["TopMetal1", 788.76, 589.68], ["TopMetal1", 839.16, 589.68], ["TopMetal1", 889.56, 589.68], ["TopMetal1", 939.96, 589.68], ["TopMetal1", 990.36, 589.68],
  ["TopMetal1", 1040.76, 589.68], ["TopMetal1", 1091.16, 589.68], ["TopMetal1", 1141.56, 589.68], ["TopMetal1", 1191.96, 589.68], ["TopMetal1", 1242.36, 589.68],
  ["TopMetal1", 1292.76, 589.68], ["TopMetal1", 1343.16, 589.68], ["TopMetal1", 1393.56, 589.68], ["TopMetal1", 1443.96, 589.68], ["TopMetal1", 1494.36, 589.68],
  ["TopMetal1", 1544.76, 589.68], ["TopMetal1", 1595.16, 589.68], ["TopMetal1", 1645.56, 589.68], ["TopMetal1", 1695.96, 589.68], ["TopMetal1", 1746.36, 589.68],
  ["TopMetal1", 1796.76, 589.68], ["TopMetal1", 1847.16, 589.68], ["TopMetal1", 1897.56, 589.68], ["TopMetal1", 1947.96, 589.68], ["TopMetal1", 1998.36, 589.68],
  ["TopMetal1", 2048.76, 589.68], ["TopMetal1", 2099.16, 589.68], ["TopMetal1", 2149.56, 589.68], ["TopMetal1", 2199.96, 589.68], ["TopMetal1", 2250.36, 589.68],
  ["TopMetal1", 2300.76, 589.68],
  ["TopMetal1", 32.76, 740.88], ["TopMetal1", 83.16, 740.88], ["TopMetal1", 133.56, 740.88], ["TopMetal1", 183.96, 740.88], ["TopMetal1", 234.36, 740.88],
  ["TopMetal1", 284.76, 740.88], ["TopMetal1", 335.16, 740.88], ["TopMetal1", 385.56, 740.88], ["TopMetal1", 435.96, 740.88], ["TopMetal1", 486.36, 740.88],
  ["TopMetal1", 536.76, 740.88], ["TopMetal1", 587.16, 740.88], ["TopMetal1", 637.56, 740.88], ["TopMetal1", 687.96, 740.88], ["TopMetal1", 738.36, 740.88],
  ["TopMetal1", 788.76, 740.88], ["TopMetal1", 839.16, 740.88], ["TopMetal1", 889.56, 740.88], ["TopMetal1", 939.96, 740.88], ["TopMetal1", 990.36, 740.88],
  ["TopMetal1", 1040.76, 740.88], ["TopMetal1", 1091.16, 740.88], ["TopMetal1", 1141.56, 740.88], ["TopMetal1", 1191.96, 740.88], ["TopMetal1", 1242.36, 740.88],
  ["TopMetal1", 1292.76, 740.88], ["TopMetal1", 1343.16, 740.88], ["TopMetal1", 1393.56, 740.88], ["TopMetal1", 1443.96, 740.88], ["TopMetal1", 1494.36, 740.88],
  ["TopMetal1", 1544.76, 740.88], ["TopMetal1", 1595.16, 740.88], ["TopMetal1", 1645.56, 740.88], ["TopMetal1", 1695.96, 740.88], ["TopMetal1", 1746.36, 740.88],
  ["TopMetal1", 1796.76, 740.88], ["TopMetal1", 1847.16, 740.88], ["TopMetal1", 1897.56, 740.88], ["TopMetal1", 1947.96, 740.88], ["TopMetal1", 1998.36, 740.88],
  ["TopMetal1", 2048.76, 740.88], ["TopMetal1", 2099.16, 740.88], ["TopMetal1", 2149.56, 740.88], ["TopMetal1", 2199.96, 740.88], ["TopMetal1", 2250.36, 740.88],
  ["TopMetal1", 2300.76, 740.88],
  ["TopMetal1", 32.76, 892.08], ["TopMetal1", 83.16, 892.08], ["TopMetal1", 133.56, 892.08], ["TopMetal1", 183.96, 892.08], ["TopMetal1", 234.36, 892.08],
  ["TopMetal1", 284.76, 892.08], ["TopMetal1", 335.16, 892.08], ["TopMetal1", 385.56, 892.08], ["TopMetal1", 435.96, 892.08], ["TopMetal1", 486.36, 892.08],
  ["TopMetal1", 536.76, 892.08], ["TopMetal1", 587.16, 892.08], ["TopMetal1", 637.56, 892.08], ["TopMetal1", 687.96, 892.08], ["TopMetal1", 738.36, 892.08],
  ["TopMetal1", 788.76, 892.08], ["TopMetal1", 839.16, 892.08], ["TopMetal1", 889.56, 892.08], ["TopMetal1", 939.96, 892.08], ["TopMetal1", 990.36, 892.08],
  ["TopMetal1", 1040.76, 892.08], ["TopMetal1", 1091.16, 892.08], ["TopMetal1", 1141.56, 892.08], ["TopMetal1", 1191.96, 892.08], ["TopMetal1", 1242.36, 892.08],
  ["TopMetal1", 1292.76, 892.08], ["TopMetal1", 1343.16, 892.08], ["TopMetal1", 1393.56, 892.08], ["TopMetal1", 1443.96, 892.08], ["TopMetal1", 1494.36, 892.08],
  ["TopMetal1", 1544.76, 892.08], ["TopMetal1", 1595.16, 892.08], ["TopMetal1", 1645.56, 892.08], ["TopMetal1", 1695.96, 892.08], ["TopMetal1", 1746.36, 892.08],
  ["TopMetal1", 1796.76, 892.08], ["TopMetal1", 1847.16, 892.08], ["TopMetal1", 1897.56, 892.08], ["TopMetal1", 1947.96, 892.08], ["TopMetal1", 1998.36, 892.08],
  ["TopMetal1", 2048.76, 892.08], ["TopMetal1", 2099.16, 892.08], ["TopMetal1", 2149.56, 892.08], ["TopMetal1", 2199.96, 892.08], ["TopMetal1", 2250.36, 892.08],
  ["TopMetal1", 2300.76, 892.08],
  ["TopMetal1", 32.76, 1043.28], ["TopMetal1", 83.16, 1043.28], ["TopMetal1", 133.56, 1043.28], ["TopMetal1", 183.96, 1043.28], ["TopMetal1", 234.36, 1043.28],
  ["TopMetal1", 284.76, 1043.28], ["TopMetal1", 335.16, 1043.28], ["TopMetal1", 385.56, 1043.28], ["TopMetal1", 435.96, 1043.28], ["TopMetal1", 486.36, 1043.28],
  ["TopMetal1", 536.76, 1043.28], ["TopMetal1", 587.16, 1043.28], ["TopMetal1", 637.56, 1043.28], ["TopMetal1", 687.96, 1043.28], ["TopMetal1", 738.36, 1043.28],
  ["TopMetal1", 788.76, 1043.28], ["TopMetal1", 839.16, 1043.28], ["TopMetal1", 889.56, 1043.28], ["TopMetal1", 939.96, 1043.28], ["TopMetal1", 990.36, 1043.28],
  ["TopMetal1", 1040.76, 1043.28], ["TopMetal1", 1091.16, 1043.28], ["TopMetal1", 1141.56, 1043.28], ["TopMetal1", 1191.96, 1043.28], ["TopMetal1", 1242.36, 1043.28],
  ["TopMetal1", 1292.76, 1043.28], ["TopMetal1", 1343.16, 1043.28], ["TopMetal1", 1393.56, 1043.28], ["TopMetal1", 1443.96, 1043.28], ["TopMetal1", 1494.36, 1043.28],
  ["TopMetal1", 1544.76, 1043.28], ["TopMetal1", 1595.16, 1043.28], ["TopMetal1", 1645.56, 1043.28], ["TopMetal1", 1695.96, 1043.28], ["TopMetal1", 1746.36, 1043.28],
  ["TopMetal1", 1796.76, 1043.28], ["TopMetal1", 1847.16, 1043.28], ["TopMetal1", 1897.56, 1043.28], ["TopMetal1", 1947.96, 1043.28], ["TopMetal1", 1998.36, 1043.28],
  ["TopMetal1", 2048.76, 1043.28], ["TopMetal1", 2099.16, 1043.28], ["TopMetal1", 2149.56, 1043.28], ["TopMetal1", 2199.96, 1043.28], ["TopMetal1", 2250.36, 1043.28],
  ["TopMetal1", 2300.76, 1043.28],
  ["TopMetal1", 32.76, 1194.48], ["TopMetal1", 83.16, 1194.48], ["TopMetal1", 133.56, 1194.48], ["TopMetal1", 183.96, 1194.48], ["TopMetal1", 234.36, 1194.48],
  ["TopMetal1", 284.76, 1194.48], ["TopMetal1", 335.16, 1194.48], ["TopMetal1", 385.56, 1194.48], ["TopMetal1", 435.96, 1194.48], ["TopMetal1", 486.36, 1194.48],
  ["TopMetal1", 536.76, 1194.48], ["TopMetal1", 587.16, 1194.48], ["TopMetal1", 637.56, 1194.48], ["TopMetal1", 687.96, 1194.48], ["TopMetal1", 738.36, 1194.48],
  ["TopMetal1", 788.76, 1194.48], ["TopMetal1", 839.16, 1194.48], ["TopMetal1", 889.56, 1194.48], ["TopMetal1", 939.96, 1194.48], ["TopMetal1", 990.36, 1194.48],
  ["TopMetal1", 1040.76, 1194.48], ["TopMetal1", 1091.16, 1194.48], ["TopMetal1", 1141.56, 1194.48], ["TopMetal1", 1191.96, 1194.48], ["TopMetal1", 1242.36, 1194.48],
  ["TopMetal1", 1292.76, 1194.48], ["TopMetal1", 1343.16, 1194.48], ["TopMetal1", 1393.56, 1194.48], ["TopMetal1", 1443.96, 1194.48], ["TopMetal1", 1494.36, 1194.48],
  ["TopMetal1", 1544.76, 1194.48], ["TopMetal1", 1595.16, 1194.48], ["TopMetal1", 1645.56, 1194.48], ["TopMetal1", 1695.96, 1194.48], ["TopMetal1", 1746.36, 1194.48],
  ["TopMetal1", 1796.76, 1194.48], ["TopMetal1", 1847.16, 1194.48], ["TopMetal1", 1897.56, 1194.48], ["TopMetal1", 1947.96, 1194.48], ["TopMetal1", 1998.36, 1194.48],
  ["TopMetal1", 2048.76, 1194.48], ["TopMetal1", 2099.16, 1194.48], ["TopMetal1", 2149.56, 1194.48], ["TopMetal1", 2199.96, 1194.48], ["TopMetal1", 2250.36, 1194.48],
  ["TopMetal1", 2300.76, 1194.48],
  ["TopMetal1", 32.76, 1345.68], ["TopMetal1", 83.16, 1345.68], ["TopMetal1", 133.56, 1345.68], ["TopMetal1", 183.96, 1345.68], ["TopMetal1", 234.36, 1345.68],
  ["TopMetal1", 284.76, 1345.68], ["TopMetal1", 335.16, 1345.68], ["TopMetal1", 385.56, 1345.68], ["TopMetal1", 435.96, 1345.68], ["TopMetal1", 486.36, 1345.68],
  ["TopMetal1", 536.76, 1345.68], ["TopMetal1", 587.16, 1345.68], ["TopMetal1", 637.56, 1345.68], ["TopMetal1", 687.96, 1345.68], ["TopMetal1", 738.36, 1345.68],
  ["TopMetal1", 788.76, 1345.68], ["TopMetal1", 839.16, 1345.68], ["TopMetal1", 889.56, 1345.68], ["TopMetal1", 939.96, 1345.68], ["TopMetal1", 990.36, 1345.68],
  ["TopMetal1", 1040.76, 1345.68], ["TopMetal1", 1091.16, 1345.68], ["TopMetal1", 1141.56, 1345.68], ["TopMetal1", 1191.96, 1345.68], ["TopMetal1", 1242.36, 1345.68],
  ["TopMetal1", 1292.76, 1345.68], ["TopMetal1", 1343.16, 1345.68], ["TopMetal1", 1393.56, 1345.68], ["TopMetal1", 1443.96, 1345.68], ["TopMetal1", 1494.36, 1345.68],
  ["TopMetal1", 1544.76, 1345.68], ["TopMetal1", 1595.16, 1345.68], ["TopMetal1", 1645.56, 1345.68], ["TopMetal1", 1695.96, 1345.68], ["TopMetal1", 1746.36, 1345.68],
  ["TopMetal1", 1796.76, 1345.68], ["TopMetal1", 1847.16, 1345.68], ["TopMetal1", 1897.56, 1345.68], ["TopMetal1", 1947.96, 1345.68], ["TopMetal1", 1998.36, 1345.68],
  ["TopMetal1", 2048.76, 1345.68], ["TopMetal1", 2099.16, 1345.68], ["TopMetal1", 2149.56, 1345.68], ["TopMetal1", 2199.96, 1345.68], ["TopMetal1", 2250.36, 1345.68],
  ["TopMetal1", 2300.76, 1345.68],
  ["TopMetal1", 32.76, 1496.88], ["TopMetal1", 83.16, 1496.88], ["TopMetal1", 133.56, 1496.88], ["TopMetal1", 183.96, 1496.88], ["TopMetal1", 234.36, 1496.88],
  ["TopMetal1", 284.76, 1496.88], ["TopMetal1", 335.16, 1496.88], ["TopMetal1", 385.56, 1496.88], ["TopMetal1", 435.96, 1496.88], ["TopMetal1", 486.36, 1496.88],
  ["TopMetal1", 536.76, 1496.88], ["TopMetal1", 587.16, 1496.88], ["TopMetal1", 637.56, 1496.88], ["TopMetal1", 687.96, 1496.88], ["TopMetal1", 738.36, 1496.88],
  ["TopMetal1", 788.76, 1496.88], ["TopMetal1", 839.16, 1496.88], ["TopMetal1", 889.56, 1496.88], ["TopMetal1", 939.96, 1496.88], ["TopMetal1", 990.36, 1496.88],
  ["TopMetal1", 1040.76, 1496.88], ["TopMetal1", 1091.16, 1496.88], ["TopMetal1", 1141.56, 1496.88], ["TopMetal1", 1191.96, 1496.88], ["TopMetal1", 1242.36, 1496.88],
  ["TopMetal1", 1292.76, 1496.88], ["TopMetal1", 1343.16, 1496.88], ["TopMetal1", 1393.56, 1496.88], ["TopMetal1", 1443.96, 1496.88], ["TopMetal1", 1494.36, 1496.88],
  ["TopMetal1", 1544.76, 1496.88], ["TopMetal1", 1595.16, 1496.88], ["TopMetal1", 1645.56, 1496.88], ["TopMetal1", 1695.96, 1496.88], ["TopMetal1", 1746.36, 1496.88],
  ["TopMetal1", 1796.76, 1496.88], ["TopMetal1", 1847.16, 1496.88], ["TopMetal1", 1897.56, 1496.88], ["TopMetal1", 1947.96, 1496.88], ["TopMetal1", 1998.36, 1496.88],
  ["TopMetal1", 2048.76, 1496.88], ["TopMetal1", 2099.16, 1496.88], ["TopMetal1", 2149.56, 1496.88], ["TopMetal1", 2199.96, 1496.88], ["TopMetal1", 2250.36, 1496.88],
  ["TopMetal1", 2300.76, 1496.88],
  ["TopMetal1", 32.76, 1648.08], ["TopMetal1", 83.16, 1648.08], ["TopMetal1", 133.56, 1648.08], ["TopMetal1", 183.96, 1648.08], ["TopMetal1", 234.36, 1648.08],
  ["TopMetal1", 284.76, 1648.08], ["TopMetal1", 335.16, 1648.08], ["TopMetal1", 385.56, 1648.08], ["TopMetal1", 435.96, 1648.08], ["TopMetal1", 486.36, 1648.08],
  ["TopMetal1", 536.76, 1648.08], ["TopMetal1", 587.16, 1648.08], ["TopMetal1", 637.56, 1648.08], ["TopMetal1", 687.96, 1648.08], ["TopMetal1", 738.36, 1648.08],
  ["TopMetal1", 788.76, 1648.08], ["TopMetal1", 839.16, 1648.08], ["TopMetal1", 889.56, 1648.08], ["TopMetal1", 939.96, 1648.08], ["TopMetal1", 990.36, 1648.08],
  ["TopMetal1", 1040.76, 1648.08], ["TopMetal1", 1091.16, 1648.08], ["TopMetal1", 1141.56, 1648.08], ["TopMetal1", 1191.96, 1648.08], ["TopMetal1", 1242.36, 1648.08],
  ["TopMetal1", 1292.76, 1648.08], ["TopMetal1", 1343.16, 1648.08], ["TopMetal1", 1393.56, 1648.08], ["TopMetal1", 1443.96, 1648.08], ["TopMetal1", 1494.36, 1648.08],
  ["TopMetal1", 1544.76, 1648.08], ["TopMetal1", 1595.16, 1648.08], ["TopMetal1", 1645.56, 1648.08], ["TopMetal1", 1695.96, 1648.08], ["TopMetal1", 1746.36, 1648.08],
  ["TopMetal1", 1796.76, 1648.08], ["TopMetal1", 1847.16, 1648.08], ["TopMetal1", 1897.56, 1648.08], ["TopMetal1", 1947.96, 1648.08], ["TopMetal1", 1998.36, 1648.08],
  ["TopMetal1", 2048.76, 1648.08], ["TopMetal1", 2099.16, 1648.08], ["TopMetal1", 2149.56, 1648.08], ["TopMetal1", 2199.96, 1648.08], ["TopMetal1", 2250.36, 1648.08],
  ["TopMetal1", 2300.76, 1648.08],
  ["TopMetal1", 32.76, 1799.28], ["TopMetal1", 83.16, 1799.28], ["TopMetal1", 133.56, 1799.28], ["TopMetal1", 183.96, 1799.28], ["TopMetal1", 234.36, 1799.28],
  ["TopMetal1", 284.76, 1799.28], ["TopMetal1", 335.16, 1799.28], ["TopMetal1", 385.56, 1799.28], ["TopMetal1", 435.96, 1799.28], ["TopMetal1", 486.36, 1799.28],
  ["TopMetal1", 536.76, 1799.28], ["TopMetal1", 587.16, 1799.28], ["TopMetal1", 637.56, 1799.28], ["TopMetal1", 687.96, 1799.28], ["TopMetal1", 738.36, 1799.28],
  ["TopMetal1", 788.76, 1799.28], ["TopMetal1", 839.16, 1799.28], ["TopMetal1", 889.56, 1799.28], ["TopMetal1", 939.96, 1799.28], ["TopMetal1", 990.36, 1799.28],
  ["TopMetal1", 1040.76, 1799.28], ["TopMetal1", 1091.16, 1799.28], ["TopMetal1", 1141.56, 1799.28], ["TopMetal1", 1191.96, 1799.28], ["TopMetal1", 1242.36, 1799.28],
  ["TopMetal1", 1292.76, 1799.28], ["TopMetal1", 1343.16, 1799.28], ["TopMetal1", 1393.56, 1799.28], ["TopMetal1", 1443.96, 1799.28], ["TopMetal1", 1494.36, 1799.28],
  ["TopMetal1", 1544.76, 1799.28], ["TopMetal1", 1595.16, 1799.28], ["TopMetal1", 1645.56, 1799.28], ["TopMetal1", 1695.96, 1799.28], ["TopMetal1", 1746.36, 1799.28],
  ["TopMetal1", 1796.76, 1799.28], ["TopMetal1", 1847.16, 1799.28], ["TopMetal1", 1897.56, 1799.28], ["TopMetal1", 1947.96, 1799.28], ["TopMetal1", 1998.36, 1799.28],
  ["TopMetal1", 2048.76, 1799.28], ["TopMetal1", 2099.16, 1799.28], ["TopMetal1", 2149.56, 1799.28], ["TopMetal1", 2199.96, 1799.28], ["TopMetal1", 2250.36, 1799.28],
  ["TopMetal1", 2300.76, 1799.28]
]
