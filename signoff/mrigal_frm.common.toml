# MODES
[[mode]]
name = "func"
sdc = ["constraints/mrigal_frm.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrigal_frm.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/mrigal_frm.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow after the floorplan"

# PORTS THAT THE SPECIFICATION'S LIMITS LEAVE OUT
# Clocks, resets and test controls take the same driver and load as every other port.
[[timing.port]]
name = "core_clk"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "core_rst_n"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ring_clk"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ring_rst_n"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_mode"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_4"
load_ff = 20

# Scan data has 10 ns in and out in shift, counted from the mean core_clk arrival. In func and bist it carries
# nothing and keeps the ingress and egress budgets.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_ns = [0.0, 4.6]
driver = "sg13g2_buf_4"
load_ff = 20

# In shift the functional ports keep their functional budgets.
[[timing.port]]
name = "ingress*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "egress*"
modes = ["shift"]
output_ns = [0.0, 4.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "event*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ring_in*"
modes = ["shift"]
input_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ring_out*"
modes = ["shift"]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20

# LOCKUP LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from core_clk flops to ring_clk flops, open only in shift"

# RESETS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func", "bist"]
reason = "asynchronous assertion, release through a two-flop synchronizer in each clock domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers so the tester controls every flop's reset directly"

# POWER
# The chip feeds each rail from its TopMetal2 straps at five taps, at (2i+1)/10 of the die width and mid-height,
# onto the block's TopMetal1 tap stripes.
[power]
sources.VDD = [["TopMetal1", 508.82, 663.39], ["TopMetal1", 1561.46, 663.39], ["TopMetal1", 2614.10, 663.39],
               ["TopMetal1", 3666.74, 663.39], ["TopMetal1", 4719.38, 663.39]]
sources.VSS = [["TopMetal1", 543.82, 663.39], ["TopMetal1", 1596.46, 663.39], ["TopMetal1", 2649.10, 663.39],
               ["TopMetal1", 3701.74, 663.39], ["TopMetal1", 4754.38, 663.39]]

# RING CROSSINGS
# Each ring node meets its core half through a four-phase request and acknowledge, and the core half reports its
# availability, each level through a two-flop synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_node*.req", "u_ring.u_node_shared.req", "u_ring.u_port*.ack", "u_ring.u_port*.avail",
        "u_ring.u_port*.ready", "u_ring.u_port_shared.ack", "u_ring.u_port_shared.ready"]
reason = "request, acknowledge and availability levels of the ring handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_ring.ring_alive"]
reason = "the ring reset as the core halves see it, asserted asynchronously and released through their own synchronizers"

# Request fields are held while the request is raised and are copied only when the synchronized request arrives.
[[crossing]]
scheme = "qualified"
from = ["u_ring.u_node*.req_op", "u_ring.u_node*.req_data", "u_ring.u_node*.req_arg", "u_ring.u_node_shared.req_op",
        "u_ring.u_node_shared.req_data[0]", "u_ring.u_node_shared.req_arg"]
to = ["u_ring.u_port*.copy_op", "u_ring.u_port*.copy_data", "u_ring.u_port*.copy_arg", "u_ring.u_port_shared.copy_op",
      "u_ring.u_port_shared.copy_data", "u_ring.u_port_shared.copy_register"]
reason = "request data held by the ring half while its request is raised, copied by the core half on the synchronized request"

# Response fields are held while the acknowledge is raised and are copied only when the synchronized acknowledge arrives.
[[crossing]]
scheme = "qualified"
from = ["u_ring.u_port*.resp_status", "u_ring.u_port*.resp_data", "u_ring.u_port_shared.resp_data"]
to = ["u_ring.u_node*.result_status", "u_ring.u_node*.result_data", "u_ring.u_node_shared.result_data"]
reason = "response data held by the core half while its acknowledge is raised, copied by the ring half on the synchronized acknowledge"

# A chain may end on a ring_clk flop, whose output scan_out then carries outside shift, where nothing reads it. The
# ring_clk flops are the ring's and the ring reset synchronizer's.
[[crossing]]
scheme = "other"
from = ["u_ring.*", "u_ring_reset_sync.*"]
to = ["scan_out*"]
modes = ["func", "bist"]
reason = "scan_out is sampled by the tester only in shift, where both clocks come from one tester edge"
