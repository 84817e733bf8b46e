# Placement timing report

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PCD_ODB)
read_sdc $::env(PCD_SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
file mkdir $::env(PCD_OUT)
set label $::env(PCD_LABEL)

# Estimate wires from placement
estimate_parasitics -placement

# Report setup at the slow corner and hold at the fast corner
set setup_wns [sta::worst_slack_scene [sta::find_scene slow] max]
set setup_tns [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]
set hold_wns [sta::worst_slack_scene [sta::find_scene fast] min]
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $::env(PCD_OUT)/$label.setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $::env(PCD_OUT)/$label.hold_fast.rpt

# Summarize the design
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match FILLER* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set summary [format "stage=%s wns_ps=%.1f tns_ps=%.1f hold_ps=%.1f cells=%d cell_area_um2=%.0f utilization_pct=%.1f" \
  $label [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold_wns] $cells $cell_area \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts "place_report: $summary"
set out [open $::env(PCD_OUT)/$label.summary w]
puts $out $summary
close $out
