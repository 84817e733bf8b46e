# Routed database ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_dr.odb 5_1_grt.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# Extract the routed wires for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(PCD_OUT)/eco.spef
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(PCD_OUT)/eco.spef }

# Read the constraints again with the built tree and the routed wires
# The port budgets count from the register nearest the mean clock arrival, chosen from the arrivals
# that the timer has when the constraints are read. Read before the wires, they took a register 10 ps
# late at FF on pcd_top's release 2.0 pass, so the ECO read scan_in[5]'s hold at +11.7 ps where
# sign-off read +1.4 ps.
set ::clock_tree_built 1
source $::env(PCD_SDC_FUNC)
set_propagated_clock [all_clocks]

puts "eco: before the ECO"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

# Speed up the drivers of slow nets by a faster threshold voltage of the same footprint
# A swap leaves the wires as they are, so nothing is routed again. RVT goes to LVT, and LVT to SLVT.
# Flops, clock gates and clock buffers are left alone (Vt plan: they are LVT).
# The session's transition limit is 90% of the specification's 320 ps, as a margin against the
# sign-off extraction.
set_max_transition 288 [current_design]
set report $::env(PCD_OUT)/eco_slew.rpt
set swapped {}
for {set round 1} {$round <= 3} {incr round} {
  report_check_types -max_slew -violators -no_line_splits -max_count 100000 > $report
  set f [open $report]
  set lines [split [read $f] "\n"]
  close $f
  set drivers {}
  set parsed 0
  foreach line $lines {
    if {![regexp {^(\S+)/([^/\s]+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name mterm]} continue
    set inst [$block findInst [regsub -all {([][])} $inst_name {\\\1}]]
    if {$inst eq "NULL"} { set inst [$block findInst $inst_name] }
    if {$inst eq "NULL"} { error "eco: no instance $inst_name in the database" }
    incr parsed
    set net [[$inst findITerm $mterm] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    dict set drivers [[$driver getInst] getName] 1
  }
  set violations [sta::max_slew_violation_count]
  if {$violations && !$parsed} { error "eco: $violations slew violations, but none read from $report" }
  puts "eco: round $round, $violations pins over 288 ps on nets of [dict size $drivers] drivers"
  set changed 0
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    # Flops, clock gates and the clock tree keep the Vt plan's LVT: only combinational
    # data drivers are swapped.
    if {[[$inst getMaster] isSequential] || [string match ICG* $master]} continue
    set clock_net 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock_net 1 }
    }
    if {$clock_net || [string match clk* $name]} continue
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base flavor]} continue
    set faster [$db findMaster ${base}_ASAP7_75t_[expr {$flavor eq "R" ? "L" : "SL"}]]
    if {$faster eq "NULL" || [$faster getWidth] != [[$inst getMaster] getWidth]} continue
    $inst swapMaster $faster
    lappend swapped "$name $master [$faster getName]"
    incr changed
  }
  puts "eco: round $round, $changed drivers swapped"
  if {!$changed} break
}
# Then the cells of paths still short of setup, and those of paths short of hold
source $::env(PCD_ROOT)/flow/eco_setup.tcl
source $::env(PCD_ROOT)/flow/eco_hold.tcl

set f [open $::env(PCD_OUT)/eco_swaps.txt w]
foreach swap $swapped { puts $f $swap }
close $f
puts "eco: [llength $swapped] swaps in all, listed in eco_swaps.txt"

# Check the result at the specification's limit
set_max_transition 320 [current_design]
puts "eco: after the ECO"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators
puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

# Leave the database alone: extraction has dropped the router's patches from the wires in
# memory, so eco_apply.tcl makes the swaps on the routed database as it was read.
set f [open $::env(PCD_OUT)/eco.summary w]
puts $f "swaps [llength $swapped] slew_violations [sta::max_slew_violation_count]"
close $f
