# Setup ECO by threshold swaps
#
# Global-route repair can leave an endpoint short of setup without SLVT. The combinational cells
# of the paths under the setup margin on the extracted wires take the next faster threshold voltage
# of the same footprint, a round at a time, so that no wire changes. A round that takes the worst hold
# slack lower and under the hold ECO's margin is undone, so that setup swaps never leave hold
# buffers to the ECO router.

set setup_report $::env(PCD_OUT)/eco_setup.rpt
set hold_floor 25.0
# Swap to 5 ps at SS, the spread of setup between builds of one commit rounded up (specification, section Test)
set setup_margin 5.0
set setup_swaps {}
set swapped_names [dict create]

proc pcd_worst {min_max} {
  return [expr {[sta::worst_slack_cmd $min_max] * 1e12}]
}

for {set round 1} {$round <= 8} {incr round} {
  set setup_before [pcd_worst max]
  set hold_before [pcd_worst min]
  if {$setup_before >= $setup_margin} break

  # Collect the swappable cells of the paths under the margin
  report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max $setup_margin \
    -format full -digits 3 > $setup_report
  set f [open $setup_report]
  set text [read $f]
  close $f
  set candidates {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s+[-0-9.]+\s+[-0-9.]+ [\^v] (\S+)/(\w+) \((\w+)\)$} $line -> inst_name pin cell]} continue
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $cell -> base flavor]} continue
    if {[regexp {^(SDF|DFF|ICG)} $cell] || [dict exists $swapped_names $inst_name]} continue
    set inst [$block findInst [regsub -all {([][])} $inst_name {\\\1}]]
    if {$inst eq "NULL"} { set inst [$block findInst $inst_name] }
    if {$inst eq "NULL"} { error "eco_setup: no instance $inst_name in the database" }
    set clock_net 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock_net 1 }
    }
    if {$clock_net} continue
    set faster [$db findMaster ${base}_ASAP7_75t_[expr {$flavor eq "R" ? "L" : "SL"}]]
    if {$faster eq "NULL" || [$faster getWidth] != [[$inst getMaster] getWidth]} continue

    # Leave cells that also carry short paths, whose hold a faster cell would take
    set hold_slack [get_property [get_pins [$inst getName]/$pin] slack_min]
    if {$hold_slack eq "" || ![string is double $hold_slack]} { error "eco_setup: no hold slack at [$inst getName]/$pin" }
    if {$round == 1 && [llength $candidates] == 0} { puts "eco_setup: hold slack read as $hold_slack at [$inst getName]/$pin" }
    if {$hold_slack < $hold_floor} continue
    lappend candidates [list $inst $cell $faster]
    dict set swapped_names $inst_name 1
  }
  if {![llength $candidates] && [string first "slack" $text] < 0} {
    error "eco_setup: worst setup slack [format %.1f $setup_before] ps, but no path read from $setup_report"
  }
  if {![llength $candidates]} {
    puts "eco_setup: round $round, no cell left to swap on the violating paths"
    break
  }

  # Swap them, and undo the round if hold suffers
  foreach candidate $candidates {
    lassign $candidate inst cell faster
    $inst swapMaster $faster
  }
  set setup_after [pcd_worst max]
  set hold_after [pcd_worst min]
  if {$hold_after < $::env(PCD_HOLD_MARGIN) && $hold_after < $hold_before} {
    foreach candidate $candidates {
      lassign $candidate inst cell faster
      $inst swapMaster [$db findMaster $cell]
    }
    puts [format "eco_setup: round %d undone: %d swaps would take hold from %.1f to %.1f ps" \
      $round [llength $candidates] $hold_before $hold_after]
    break
  }
  foreach candidate $candidates {
    lassign $candidate inst cell faster
    lappend setup_swaps "[$inst getName] $cell [$faster getName]"
  }
  puts [format "eco_setup: round %d, %d swaps, setup %.1f to %.1f ps, hold %.1f ps" \
    $round [llength $candidates] $setup_before $setup_after $hold_after]
}
puts "eco_setup: [llength $setup_swaps] setup swaps, worst setup [format %.1f [pcd_worst max]] ps"
lappend swapped {*}$setup_swaps
