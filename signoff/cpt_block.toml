# what every sign-off configuration of the block shares: port drivers and budgets, macros, the
# scan that layout inserts, crossings, the peak bench and the AHB inputs that the slave ignores
# drivers and loads at every port, as doc/plan.rst gives them
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# shift mode: the tester's budget, a quarter of the 40 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; scan_out is tied low in the RTL"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through two-flop synchronizers in their own domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request", "u_bridge.acknowledge", "u_bridge.core_alive"]
reason = "the bridge's four-phase request and acknowledge levels and the core-alive flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.payload_addr", "u_bridge.payload_write", "u_bridge.payload_wdata"]
to = ["u_bridge.reg_addr", "u_bridge.reg_write", "u_bridge.reg_wdata"]
reason = "request payload held stable by the fabric half while the request level is high; the core half captures it only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.response_rdata", "u_bridge.response_error"]
to = ["u_ahb.ahb_hrdata", "u_ahb.ahb_hreadyout", "u_ahb.ahb_hresp", "u_ahb.state"]
reason = "response held stable by the core half while the acknowledge level is high; the fabric half takes it only once the synchronized acknowledge is seen"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hburst", "ahb_hprot", "ahb_hmastlock"]
reason = "transfers are word-aligned 32-bit accesses; AHB-Lite lets a slave ignore the burst type, protection, lock and the SEQ/NONSEQ distinction, and this one serves a burst as single transfers"
