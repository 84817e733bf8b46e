# Clock tree trial on the placed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(PCD_ROOT)/flow/pre_cts.tcl

# Build the tree with the trial's arguments
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis {*}$::env(PCD_CTS_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Summarize the core_clk arrivals at the slow corner, by tenths of the die's width
set block [ord::get_db_block]
set width [[$block getDieArea] dx]
set arrivals {}
set bins [lrepeat 10 {}]
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival < 250} continue
  lappend arrivals $arrival
  set bin [expr {min(9, int(10.0 * [lindex [$inst getLocation] 0] / $width))}]
  lset bins $bin [concat [lindex $bins $bin] $arrival]
}
set arrivals [lsort -real $arrivals]
set count [llength $arrivals]
puts [format "cts_trial: %d core_clk flops, arrival min %.0f p10 %.0f median %.0f p90 %.0f max %.0f ps" $count \
  [lindex $arrivals 0] [lindex $arrivals [expr {$count / 10}]] [lindex $arrivals [expr {$count / 2}]] \
  [lindex $arrivals [expr {9 * $count / 10}]] [lindex $arrivals end]]
for {set bin 0} {$bin < 10} {incr bin} {
  set values [lsort -real [lindex $bins $bin]]
  if {![llength $values]} continue
  puts [format "cts_trial: x bin %d: %4d flops, %.0f to %.0f ps" $bin [llength $values] [lindex $values 0] [lindex $values end]]
}
report_clock_skew -setup -corner slow
puts "cts_trial: [llength [get_cells clkbuf*]] clock buffers"

# Hang the SRAM clock pins on the tree as the flow does
if {[info exists ::env(PCD_TRIAL_SRAM)]} {
  set ::clock_tree_built 1
  source $::env(PCD_SDC_FUNC)
  estimate_parasitics -placement
  source $::env(PCD_ROOT)/flow/sram_clock.tcl
}
