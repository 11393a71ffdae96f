# ============================================================================
# txbf_part.toml
# Sign-off configuration of the beamformer partition
# ============================================================================

include  = "signoff/txbf_part.limits.toml"
design   = "designs/txbf_part.json"
patience = 2

[vars]
results = "build/flow/results/ihp-sg13g2/txbf_part/eco"
base    = "build/flow/results/ihp-sg13g2/txbf_part/base"

[files]
synth = "$base/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/txbf_part/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/txbf_part/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/txbf_part/capture.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every bus pin is registered on both sides of the boundary, and the top's
# register, wire and repeaters take 4.4 ns of the period.
[[timing.port]]
name      = "cfg_*"
input_ns  = [0.0, 4.4]
driver    = "sg13g2_buf_2"

[[timing.port]]
name      = "seq_*"
input_ns  = [0.0, 4.4]
driver    = "sg13g2_buf_2"

[[timing.port]]
name      = "bist_*"
input_ns  = [0.0, 4.4]
driver    = "sg13g2_buf_2"

[[timing.port]]
name      = "rb_in*"
input_ns  = [0.0, 4.4]
driver    = "sg13g2_buf_2"

[[timing.port]]
name      = "scan_in*"
input_ns  = [0.0, 4.4]
driver    = "sg13g2_buf_2"

[[timing.port]]
name      = "part_ready"
output_ns = [0.0, 4.4]
load_ff   = 20

[[timing.port]]
name      = "rb_out*"
output_ns = [0.0, 4.4]
load_ff   = 20

[[timing.port]]
name      = "pulse_code*"
output_ns = [0.0, 4.4]
load_ff   = 20

[[timing.port]]
name      = "scan_out*"
output_ns = [0.0, 4.4]
load_ff   = 20

# Held still by case analysis in every signed-off mode
[[timing.port]]
name      = "test_mode"
driver    = "sg13g2_buf_2"

[[timing.port]]
name      = "scan_en"
driver    = "sg13g2_buf_2"

[[timing.port]]
name      = "rst_n"
driver    = "sg13g2_buf_2"

# A leaf buffer of the top's clock tree
[[timing.port]]
name      = "clk"
driver    = "sg13g2_buf_8"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the core reset is asserted asynchronously and released through the partition's own two-flop synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizer, so the tester drives rst_n straight to every register and holds it during shift and capture"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and the chains stitched after global placement, so the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The partition draws all of its current from the top's straps at its north
# edge, so each TopMetal1 strap is fed at its north end alone. The built grid
# has 14 um straps at a 75 um pitch per net, VSS from x = 22.8 um and VDD half
# a pitch east of it, running up to y = 1315.7 um, and a 3 um VDD strap at
# x = 36.5 um over the west channel.
[power]
workload    = "test=workload"
sources.VDD = [["TopMetal1",    36.5, 1313.0], ["TopMetal1",    60.3, 1313.0], ["TopMetal1",   135.3, 1313.0], ["TopMetal1",   210.3, 1313.0], ["TopMetal1",   285.3, 1313.0],
               ["TopMetal1",   360.3, 1313.0], ["TopMetal1",   435.3, 1313.0], ["TopMetal1",   510.3, 1313.0], ["TopMetal1",   585.3, 1313.0],
               ["TopMetal1",   660.3, 1313.0], ["TopMetal1",   735.3, 1313.0], ["TopMetal1",   810.3, 1313.0], ["TopMetal1",   885.3, 1313.0],
               ["TopMetal1",   960.3, 1313.0], ["TopMetal1",  1035.3, 1313.0], ["TopMetal1",  1110.3, 1313.0], ["TopMetal1",  1185.3, 1313.0],
               ["TopMetal1",  1260.3, 1313.0], ["TopMetal1",  1335.3, 1313.0], ["TopMetal1",  1410.3, 1313.0], ["TopMetal1",  1485.3, 1313.0],
               ["TopMetal1",  1560.3, 1313.0], ["TopMetal1",  1635.3, 1313.0]]
sources.VSS = [["TopMetal1",    22.8, 1313.0], ["TopMetal1",    97.8, 1313.0], ["TopMetal1",   172.8, 1313.0], ["TopMetal1",   247.8, 1313.0],
               ["TopMetal1",   322.8, 1313.0], ["TopMetal1",   397.8, 1313.0], ["TopMetal1",   472.8, 1313.0], ["TopMetal1",   547.8, 1313.0],
               ["TopMetal1",   622.8, 1313.0], ["TopMetal1",   697.8, 1313.0], ["TopMetal1",   772.8, 1313.0], ["TopMetal1",   847.8, 1313.0],
               ["TopMetal1",   922.8, 1313.0], ["TopMetal1",   997.8, 1313.0], ["TopMetal1",  1072.8, 1313.0], ["TopMetal1",  1147.8, 1313.0],
               ["TopMetal1",  1222.8, 1313.0], ["TopMetal1",  1297.8, 1313.0], ["TopMetal1",  1372.8, 1313.0], ["TopMetal1",  1447.8, 1313.0],
               ["TopMetal1",  1522.8, 1313.0], ["TopMetal1",  1597.8, 1313.0], ["TopMetal1",  1672.8, 1313.0]]
