# After global route and its repairs: repair slew once more on the global-route estimate
#
# The stock stage runs repair_design before repair_timing. On the release 1.2 pass, repair_timing's
# setup rebuffering then left the first link of scan chain 14 (port buffer, rebuffer22414, wire18459,
# left_word[247]/SI) with a 336 um net from one BUFx16f: 524 ps at the slow corner on this estimate,
# and 397 ps after extraction, over the 320 ps limit. Nothing after this stage repaired it. Here
# repair_design runs again, after the last repair, and the stage reports what remains.

proc pcd_slew_violations {} {
  estimate_parasitics -global_routing
  return [sta::max_slew_violation_count]
}

set before [pcd_slew_violations]
puts "grt_slew: $before pins over the slew limit after the stage's repairs"
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt
set after [pcd_slew_violations]
puts "grt_slew: $after pins over the slew limit after the second repair_design"
if {$after > 0} {
  report_check_types -max_slew -violators
}
