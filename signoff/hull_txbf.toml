# ============================================================================
# hull_txbf.toml
# Sign-off configuration of the beamformer top level
# ============================================================================

include = ["signoff/hull_txbf.limits.toml", "signoff/hull_txbf_common.toml"]

[vars]
results = "build/flow/results/ihp-sg13g2/hull_txbf/eco"
base    = "build/flow/results/ihp-sg13g2/hull_txbf/base"
part    = "build/flow/results/ihp-sg13g2/txbf_part/eco"

[files]
synth = "$base/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Five taps per rail on the TopMetal2 trunk along the north edge, at the
# centres of five equal sections of the 7,070.4 um strip, where taps.tcl puts
# the supply pins: VDD on the northern trunk strap (y 1,401.9 to 1,421.9 um)
# and VSS on the strap 5 um south of it (y 1,376.9 to 1,396.9 um).
[power]
workload    = "test=workload"
sources.VDD = [["TopMetal2",   707.0, 1411.9], ["TopMetal2",  2121.1, 1411.9], ["TopMetal2",  3535.2, 1411.9],
               ["TopMetal2",  4949.3, 1411.9], ["TopMetal2",  6363.4, 1411.9]]
sources.VSS = [["TopMetal2",   707.0, 1386.9], ["TopMetal2",  2121.1, 1386.9], ["TopMetal2",  3535.2, 1386.9],
               ["TopMetal2",  4949.3, 1386.9], ["TopMetal2",  6363.4, 1386.9]]
