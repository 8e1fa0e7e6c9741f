# POWER
# The workload run prints the window in which the frame streams and every
# lane votes; the supply sources are the twelve tap points that the grid
# script computes, kept in signoff/power_sources.toml.
[power]
from_ns = "power_start_ns"
to_ns = "power_end_ns"

# The kit's extra rules hold the fill rules (minimum width and space of
# the metal fill), which the main rules do not; they run on every sign-off
# but the release run, which leaves them out on a design of this size.
[decks]
extra_rules = true

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops, chains and scan-out gates are inserted by the flow after synthesis"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to another"

[[allow]]
what = "constant_output"
names = ["axi_arsize", "axi_arburst", "axi_arid", "axi_arcache", "axi_arprot"]
reason = "fixed AXI read attributes: 8-byte INCR bursts on ID 0, normal non-cacheable bufferable, unprivileged data"

[[allow]]
what = "unread_input"
names = ["axi_rid", "axi_rresp[0]"]
reason = "one ID is used, so rid carries nothing; rresp[1] alone tells SLVERR and DECERR from OKAY"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_port.acknowledge", "u_reg_file.irq_level", "u_test_register.start_request", "u_mbist.start_ack", "u_mbist.done", "u_mbist.refused"]
reason = "four-phase request and acknowledge levels of the register port and the BIST start, the interrupt level, and the BIST done and refused levels"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.field_write", "u_reg_port.field_address", "u_reg_port.field_data", "u_reg_port.read_hold"]
reason = "request fields and read data, held stable by their side until the synchronized request or acknowledge level has been seen"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.pass", "u_mbist.fail_register"]
reason = "BIST results, which change in clk only in the cycle in which done changes; their tck copies load only while the synchronized done is low and hold while it is high, so the copy taken as it rises settled at least one tck before, and a clear by a start or by rst_n reaches the copies only after the synchronized done has fallen"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n", "trst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, and the tester holds every reset inactive while it shifts and captures"

[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["rst_n"]
reason = "core reset, released through the core's synchronizer and, as a clear of the other ends of the crossings, through the register-port and test-clock synchronizers"

[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["reg_rst_n"]
reason = "register-port reset, released through the register clock's synchronizer and, as a clear of the core end, through the core clock's synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["trst_n"]
reason = "test data register reset, released through the test clock's synchronizer and, as a clear of the BIST start's core end, through the core clock's synchronizer"
