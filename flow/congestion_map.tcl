# Global-route guides for the congestion map

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(PCD_ODB)
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -allow_congestion
write_guides $::env(PCD_OUT)/route.guide
puts "congestion_map: wrote $::env(PCD_OUT)/route.guide"
