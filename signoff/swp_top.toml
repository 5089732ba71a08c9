# Stevensite-SWP top sign-off
include = "signoff/swp_top.limits.toml"
design = "design.json"

[files]
synth = "build/synth/swp_top.v"
def = "build/top/final.def"
gds = "build/top/swp_top.gds"

# One SDC serves every mode, which it reads from SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/swp_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/swp_top.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/swp_top.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/swp_top.sdc"]

# Frame buffer banks, cell links and descriptors
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The partition's hand-off views; its own SRAMs are named here too
[[macro]]
name = "swp_quad"
lef = "build/quad/swp_quad.lef"
gds = "build/quad/6_final.gds"
lib = { slow = "build/quad/swp_quad_slow.lib", typical = "build/quad/swp_quad_typ.lib", fast = "build/quad/swp_quad_fast.lib" }

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Register port, reg_clk to clk and back
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_crossing.request_level", "u_regs.u_crossing.acknowledge_level"]
reason = "the four-phase handshake levels, each into its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_crossing.hold_we", "u_regs.u_crossing.hold_addr", "u_regs.u_crossing.hold_wdata", "u_regs.u_crossing.rdata_hold"]
reason = "without reset, and loaded only while the level that qualifies them is low or as it rises, so they hold while it is high and crossing, whatever either reset does, and are taken only behind its synchronizer"

# BIST start and status, tck to clk and back
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_request_n_q", "u_bist_ctrl.done_q"]
reason = "the BIST request level and the done level, each into its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bist_ctrl.fail_q"]
reason = "the fail flags have no reset and change only as a session ends, with done low since it began, and tck reads them only behind the synchronized done"

# Functional and register port resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "bist"]
reason = "asserted asynchronously and released through the two-flop reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift", "capture"]
reason = "with test mode set the reset synchronizers pass the reset straight through, so the tester controls every clear"

# TAP reset
[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 releases trst_n with tms high, which holds the TAP in Test-Logic-Reset over the first tck edges"

# Outside shift nobody samples the scan outputs, which keep the streams' 3.2 ns to the falling edge that opens
# their lockup latches
[[timing.port]]
name = ["scan_out*"]
modes = ["func", "capture", "bist"]
output_ns = [0.0, 3.2]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by placement, and the RTL ties scan_out low"

# Each chain ends in a lockup latch, and three chains pass from clk to reg_clk flops through one
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the chains' ends and where a chain passes from clk to reg_clk flops, added by the layout flow"

# Power and drop while all 18 march engines run, the heavier of the two workloads (runs/2026-12-24-power.rst), from
# six taps per rail on the north edge, as the grid stage prints them
[power]
workload = "test=bist"
from_ns = "bist_start_ns"
to_ns = "bist_end_ns"
sources.VDD = [["TopMetal2", 353.64, 2663.28], ["TopMetal2", 1060.92, 2663.28], ["TopMetal2", 1768.20, 2663.28], ["TopMetal2", 2475.48, 2663.28], ["TopMetal2", 3182.76, 2663.28], ["TopMetal2", 3890.04, 2663.28]]
sources.VSS = [["TopMetal2", 353.64, 2693.28], ["TopMetal2", 1060.92, 2693.28], ["TopMetal2", 1768.20, 2693.28], ["TopMetal2", 2475.48, 2693.28], ["TopMetal2", 3182.76, 2693.28], ["TopMetal2", 3890.04, 2693.28]]
