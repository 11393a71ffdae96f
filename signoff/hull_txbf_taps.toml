# ============================================================================
# hull_txbf_taps.toml
# Sign-off configuration of the supply tap ECO
# ============================================================================

include = ["signoff/hull_txbf.limits.toml", "signoff/hull_txbf_common.toml"]

[vars]
results = "build/flow/results/ihp-sg13g2/hull_txbf/taps"
release = "build/flow/results/ihp-sg13g2/hull_txbf/eco"
base    = "build/flow/results/ihp-sg13g2/hull_txbf/base"
part    = "build/flow/results/ihp-sg13g2/txbf_part/eco"

[files]
synth = "$base/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen
# ----------------------------------------------------------------------------
# The ECO changes TopMetal2 and the TopMetal2 fill alone (eco/taps.tcl), so
# every layer below them is held, VDD and VSS included. The supply tap pins
# change their shapes by design, and pins compares signal pins alone.
[frozen]
start  = "$release/6_final.odb"
keep   = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1",
          "TopVia2"]

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# VDD, VSS and the TopMetal2 fill, which the figure counts as one net (a
# probe database with one fill shape removed read 1). No signal net is
# among them, since every layer that signals use is held above.
[[goal]]
figure = "nets_rerouted"
max    = 3

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Five taps per rail, one of each in each of five equal sections of the
# strip, fed by the chip at the north ends of their pins (doc/plan.rst
# section 10.3). Each source lies 7 um inside the die's north edge.
[power]
workload    = "test=workload"
sources.VDD = [["TopMetal2",   814.80, 1433.18], ["TopMetal2",  2387.05, 1433.18], ["TopMetal2",  3962.05, 1433.18],
               ["TopMetal2",  5514.80, 1433.18], ["TopMetal2",  6664.80, 1433.18]]
sources.VSS = [["TopMetal2",    21.80, 1433.18], ["TopMetal2",  1607.80, 1433.18], ["TopMetal2",  3166.30, 1433.18],
               ["TopMetal2",  4757.80, 1433.18], ["TopMetal2",  6271.80, 1433.18]]
