# Settings that every variant shares. Each variant's own file includes this
# one and that variant's locked limits; this file includes no limits.
related_clocks = [["clk_core", "clk_axil"]]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# MODES
# Each grade names its modes, since the functional mode's constraints are its
# own and the first mode named is the main one. Shift is the same for both.

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asynchronous pin into two-flop synchronizers: on clk_core one that clears the input slices at once and releases on an edge and one that asserts and releases on edges for every other core flop, and on clk_axil one that asserts and releases on edges and holds the register bus off"

[[crossing]]
scheme = "reset"
from = ["rst_axil_n"]
modes = ["func"]
reason = "asynchronous pin into a two-flop synchronizer on clk_axil that asserts and releases on edges for every bus flop and handshake"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_axil_n"]
modes = ["shift"]
reason = "test mode bypasses both reset synchronizers, so the tester drives the resets as inputs timed to the shift clock"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["axil_awprot", "axil_arprot"]
reason = "the register bus ignores the protection bits"

[[allow]]
what = "unread_input"
names = ["axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]"]
reason = "no register holds more than 20 bits, and bits not listed are ignored on write"

[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "every response is OKAY or SLVERR, so the low bit is always 0"

[[allow]]
what = "constant_output"
names = ["axil_rdata[16]", "axil_rdata[17]", "axil_rdata[18]", "axil_rdata[19]", "axil_rdata[20]", "axil_rdata[21]", "axil_rdata[22]", "axil_rdata[23]", "axil_rdata[24]", "axil_rdata[25]", "axil_rdata[26]", "axil_rdata[27]", "axil_rdata[28]", "axil_rdata[29]", "axil_rdata[30]", "axil_rdata[31]"]
reason = "no readable register has more than 16 bits, and bits not listed read as zero"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, and the eight chains are stitched from scan_in to scan_out after detailed placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the other, open while the launching clock is low"

# COVERAGE
[[coverage.exclude]]
module = "hdr_gain_update"
text = ["if (radiance_sum[19]) begin", "end else if (radiance_sum[18]) begin", "assign updated_variance = variance_difference[18]"]
reason = "the update's clamps cannot act: with K at most 4095/4096 the new radiance lies between the prior and the sample, and the new variance between zero and the prior"
