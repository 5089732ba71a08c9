include = "signoff/swp_quad.limits.toml"
design = "designs/swp_quad.json"

[files]
synth = "build/synth/swp_quad.v"
def = "build/quad/6_final.def"
gds = "build/quad/6_final.gds"

# Modes, each selected in the one constraints file by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/swp_quad.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/swp_quad.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/swp_quad.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/swp_quad.sdc"]

# The platform's copy of this macro's Liberty gives its data outputs a load limit of 6.4e-14 pF, and the
# kit's own views give 0.064 pF.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds"

[macro.lib]
slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"
fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Every registered port has 5.0 ns outside the partition
[[timing.port]]
name = ["rx_*", "tx_*", "fbw_*", "fbr_*", "bm_*", "lk_*", "enq_*", "rb_*", "bist_*", "bag_tick", "quad_id*"]
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Scan outputs leave through lockup latches that open on the falling edge, so scan gets 15 ns outside in shift
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 15.0]
output_ns = [0.0, 15.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Outside shift nobody samples the scan outputs, which keep the registered ports' 5.0 ns to the falling edge
[[timing.port]]
name = ["scan_out*"]
modes = ["func", "capture", "bist"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Scan chains are stitched after placement; the ports stand in the RTL with the outputs tied low
# Functional reset, released through the partition's own two-flop synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "asserted asynchronously and released through the two-flop reset synchronizers u_base_reset and u_func_reset"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "with test mode set the reset synchronizers pass rst_n straight through, so the tester controls every clear"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow"

# Each chain ends in a lockup latch that opens on the falling edge ahead of its scan output
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the chains' ends, added by the layout flow"

# Power and drop while all 18 march engines run, the heavier of the two workloads (runs/2026-12-24-power.rst). The
# top feeds each TopMetal1 stripe at the partition's north edge and nowhere else. The sources below are generated
# by scripts/power_sources.tcl (make quad-power-sources) from the stripes that the power grid stage lists, each on
# its stripe's centre line 1 um inside the north edge.
[power]
workload = "test=bist"
from_ns = "bist_start_ns"
to_ns = "bist_end_ns"
sources.VDD = [
    ["TopMetal1", 10.995, 1446.740],
    ["TopMetal1", 54.975, 1446.740],
    ["TopMetal1", 98.955, 1446.740],
    ["TopMetal1", 142.935, 1446.740],
    ["TopMetal1", 186.915, 1446.740],
    ["TopMetal1", 230.895, 1446.740],
    ["TopMetal1", 274.875, 1446.740],
    ["TopMetal1", 318.855, 1446.740],
    ["TopMetal1", 362.835, 1446.740],
    ["TopMetal1", 406.815, 1446.740],
    ["TopMetal1", 450.795, 1446.740],
    ["TopMetal1", 494.775, 1446.740],
    ["TopMetal1", 538.755, 1446.740],
    ["TopMetal1", 582.735, 1446.740],
    ["TopMetal1", 626.715, 1446.740],
    ["TopMetal1", 670.695, 1446.740],
    ["TopMetal1", 714.675, 1446.740],
    ["TopMetal1", 758.655, 1446.740],
    ["TopMetal1", 802.635, 1446.740],
    ["TopMetal1", 846.615, 1446.740],
    ["TopMetal1", 890.595, 1446.740],
    ["TopMetal1", 934.575, 1446.740],
    ["TopMetal1", 978.555, 1446.740],
    ["TopMetal1", 1022.535, 1446.740],
]
sources.VSS = [
    ["TopMetal1", 32.985, 1446.740],
    ["TopMetal1", 76.965, 1446.740],
    ["TopMetal1", 120.945, 1446.740],
    ["TopMetal1", 164.925, 1446.740],
    ["TopMetal1", 208.905, 1446.740],
    ["TopMetal1", 252.885, 1446.740],
    ["TopMetal1", 296.865, 1446.740],
    ["TopMetal1", 340.845, 1446.740],
    ["TopMetal1", 384.825, 1446.740],
    ["TopMetal1", 428.805, 1446.740],
    ["TopMetal1", 472.785, 1446.740],
    ["TopMetal1", 516.765, 1446.740],
    ["TopMetal1", 560.745, 1446.740],
    ["TopMetal1", 604.725, 1446.740],
    ["TopMetal1", 648.705, 1446.740],
    ["TopMetal1", 692.685, 1446.740],
    ["TopMetal1", 736.665, 1446.740],
    ["TopMetal1", 780.645, 1446.740],
    ["TopMetal1", 824.625, 1446.740],
    ["TopMetal1", 868.605, 1446.740],
    ["TopMetal1", 912.585, 1446.740],
    ["TopMetal1", 956.565, 1446.740],
    ["TopMetal1", 1000.545, 1446.740],
]

# The top's memories, which the bench's surrounding RTL instantiates
[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
