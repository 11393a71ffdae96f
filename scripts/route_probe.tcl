# ==============================================================================
# route_probe.tcl
# Global route of the clock-tree stage that tolerates overflow
# ==============================================================================

# Run through the flow's 'run' target. The flow's own global route stops on
# overflow only after many rounds; this one routes once with ten congestion
# iterations, reports the overflow per layer and keeps the congestion
# report, from which layout_image.py draws the congestion map.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(FASTROUTE_TCL)

global_route -allow_congestion -congestion_iterations 10 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_probe.rpt
