# Hold repair on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# Time the swapped layout on the ECO extraction
# The swaps change no wire, so the extraction of the routed database still holds.
set ::clock_tree_built 1
source $::env(PCD_SDC_FUNC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(PCD_OUT)/eco.spef }

# Add the SRAM allowance to the hold uncertainty at the SRAM clock pins
# The SRAM views are typical only, so their hold checks get the allowance on top of the margin.
set sram_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram7_*"] \
  -filter "lib_pin_name == clk"]
if {[llength $sram_clocks] != 7} { error "eco_hold: [llength $sram_clocks] SRAM clock pins, not 7" }
set hold_uncertainty [expr {8 + $::env(PCD_SRAM_HOLD_ALLOWANCE)}]
set_clock_uncertainty -hold $hold_uncertainty $sram_clocks

set margin $::env(PCD_HOLD_MARGIN)
proc pcd_worst {min_max} {
  return [expr {[sta::worst_slack_cmd $min_max] * 1e12}]
}
puts [format "eco_hold: before, setup %.1f ps, hold %.1f ps (SRAM inputs with %s ps more)" \
  [pcd_worst max] [pcd_worst min] $::env(PCD_SRAM_HOLD_ALLOWANCE)]
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end \
  -slack_max $margin -corner fast

# Record the cells and masters before the repair
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }

# Buffer the short paths at the fast corner
global_route -start_incremental
repair_timing -hold -hold_margin $margin -verbose

# Find the new and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "eco_hold: [llength $changed] cells added or resized"

if {[llength $changed]} {
  # Legalize only the changed cells
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose

  # Remove the wires of every net on a changed cell, and route those nets again
  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco_hold: [dict size $nets] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_hold_drc.rpt -droute_end_iter 64 -verbose 1
} else {
  global_route -end_incremental
}

# Report the result, with the new nets not yet extracted
puts [format "eco_hold: after, setup %.1f ps, hold %.1f ps" [pcd_worst max] [pcd_worst min]]

set f [open $::env(PCD_OUT)/eco_hold.summary w]
puts $f "changed [llength $changed] margin $margin sram_allowance $::env(PCD_SRAM_HOLD_ALLOWANCE)"
close $f
orfs_write_db $::env(PCD_OUT)/5_2_route_hold.odb
