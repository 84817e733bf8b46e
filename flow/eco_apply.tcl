# Threshold swaps on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/5_2_route_dr.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Apply the swaps in the order eco.tcl chose them
set f [open $::env(PCD_OUT)/eco_swaps.txt]
set lines [split [read $f] "\n"]
close $f
set applied 0
foreach line $lines {
  if {$line eq ""} continue
  lassign [split $line " "] name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco_apply: no instance $name" }
  if {[[$inst getMaster] getName] ne $from} { error "eco_apply: $name is [[$inst getMaster] getName], not $from" }
  $inst swapMaster [$db findMaster $to]
  incr applied
}
puts "eco_apply: $applied swaps applied"

orfs_write_db $::env(PCD_OUT)/5_2_route_eco.odb
