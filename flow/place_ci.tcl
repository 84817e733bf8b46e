# Placement CI checks

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PCD_ODB)
file mkdir $::env(PCD_OUT)
set failures {}

# Read the constraints
# Unmatched names and open endpoints are only printed by the timer, so the make recipe reads them from this log.
puts "place_ci: reading $::env(PCD_SDC_FUNC)"
read_sdc $::env(PCD_SDC_FUNC)
puts "place_ci: check_setup begins"
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
puts "place_ci: check_setup ends"

# Check the SRAMs: placed, fixed, inside the core and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  foreach {other other_box} $macros {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and $other overlap"
    }
  }
  lappend macros $name $box
}
puts "place_ci: [expr {[llength $macros] / 2}] macros checked"
if {[llength $macros] != 14} {
  lappend failures "found [expr {[llength $macros] / 2}] macros, expected 7"
}

# Check that every supply pin is on its net and that both grids hold together
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      incr open
      if {$open <= 5} {
        puts "place_ci: supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$open} {
  lappend failures "$open supply pins are unconnected"
}
# Check the grid alone because cells are not on their rows before legalization
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "check_power_grid -net $net: $message"
  }
}
puts "place_ci: supply pins and grids checked"

# Write the result
set result [open $::env(PCD_OUT)/place_ci.result w]
if {[llength $failures]} {
  puts $result "FAIL"
  foreach failure $failures {
    puts "place_ci: FAIL: $failure"
    puts $result $failure
  }
} else {
  puts $result "PASS"
}
close $result
