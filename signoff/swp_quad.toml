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
    ["TopMetal1", 10.690, 1408.940],
    ["TopMetal1", 53.450, 1408.940],
    ["TopMetal1", 96.210, 1408.940],
    ["TopMetal1", 138.970, 1408.940],
    ["TopMetal1", 181.730, 1408.940],
    ["TopMetal1", 224.490, 1408.940],
    ["TopMetal1", 267.250, 1408.940],
    ["TopMetal1", 310.010, 1408.940],
    ["TopMetal1", 352.770, 1408.940],
    ["TopMetal1", 395.530, 1408.940],
    ["TopMetal1", 438.290, 1408.940],
    ["TopMetal1", 481.050, 1408.940],
    ["TopMetal1", 523.810, 1408.940],
    ["TopMetal1", 566.570, 1408.940],
    ["TopMetal1", 609.330, 1408.940],
    ["TopMetal1", 652.090, 1408.940],
    ["TopMetal1", 694.850, 1408.940],
    ["TopMetal1", 737.610, 1408.940],
    ["TopMetal1", 780.370, 1408.940],
    ["TopMetal1", 823.130, 1408.940],
    ["TopMetal1", 865.890, 1408.940],
    ["TopMetal1", 908.650, 1408.940],
    ["TopMetal1", 951.410, 1408.940],
    ["TopMetal1", 994.170, 1408.940],
]
sources.VSS = [
    ["TopMetal1", 32.070, 1408.940],
    ["TopMetal1", 74.830, 1408.940],
    ["TopMetal1", 117.590, 1408.940],
    ["TopMetal1", 160.350, 1408.940],
    ["TopMetal1", 203.110, 1408.940],
    ["TopMetal1", 245.870, 1408.940],
    ["TopMetal1", 288.630, 1408.940],
    ["TopMetal1", 331.390, 1408.940],
    ["TopMetal1", 374.150, 1408.940],
    ["TopMetal1", 416.910, 1408.940],
    ["TopMetal1", 459.670, 1408.940],
    ["TopMetal1", 502.430, 1408.940],
    ["TopMetal1", 545.190, 1408.940],
    ["TopMetal1", 587.950, 1408.940],
    ["TopMetal1", 630.710, 1408.940],
    ["TopMetal1", 673.470, 1408.940],
    ["TopMetal1", 716.230, 1408.940],
    ["TopMetal1", 758.990, 1408.940],
    ["TopMetal1", 801.750, 1408.940],
    ["TopMetal1", 844.510, 1408.940],
    ["TopMetal1", 887.270, 1408.940],
    ["TopMetal1", 930.030, 1408.940],
    ["TopMetal1", 972.790, 1408.940],
]

# The top's memories, which the bench's surrounding RTL instantiates
[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
