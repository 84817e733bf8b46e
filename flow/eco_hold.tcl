# Hold ECO by threshold swaps
#
# Detailed routing moves the worst hold slack by a few picoseconds from one machine to another.
# The cells of the paths under the hold margin at the fast corner, the launching flop included,
# take the next slower threshold voltage of the same footprint (SLVT to LVT, LVT to RVT), a round
# at a time and only where their own setup slack allows, so that no wire changes. The SRAM inputs
# get the allowance for their typical-only view on top of the margin, through the hold uncertainty
# of the SRAM clock pins. A round that takes the worst setup slack lower and under the setup margin
# is undone.

set hold_margin $::env(PCD_HOLD_MARGIN)
set setup_floor [expr {$setup_margin + 20.0}]
set hold_report $::env(PCD_OUT)/eco_hold.rpt
set hold_swaps {}
set slowed_names [dict create]

# Add the SRAM allowance to the constraints' 8 ps of hold uncertainty
set sram_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram7_*"] \
  -filter "lib_pin_name == clk"]
if {[llength $sram_clocks] != 7} { error "eco_hold: [llength $sram_clocks] SRAM clock pins, not 7" }
set_clock_uncertainty -hold [expr {8 + $::env(PCD_SRAM_HOLD_ALLOWANCE)}] $sram_clocks
puts [format "eco_hold: worst hold %.1f ps with %s ps more at the SRAM inputs, margin %s ps" \
  [pcd_worst min] $::env(PCD_SRAM_HOLD_ALLOWANCE) $hold_margin]

for {set round 1} {$round <= 6} {incr round} {
  set setup_before [pcd_worst max]
  set hold_before [pcd_worst min]
  if {$hold_before >= $hold_margin} break

  # Collect the swappable cells of the short paths
  report_checks -path_delay min -group_path_count 50 -endpoint_path_count 1 -slack_max $hold_margin \
    -format full -digits 3 > $hold_report
  set f [open $hold_report]
  set text [read $f]
  close $f
  set candidates {}
  set endpoints [regexp -all {slack \((MET|VIOLATED)\)} $text]
  foreach line [split $text "\n"] {
    if {![regexp {^\s+[-0-9.]+\s+[-0-9.]+ [\^v] (\S+)/(\w+) \((\w+)\)$} $line -> inst_name pin cell]} continue
    if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $cell -> base flavor]} continue
    if {[string match ICG* $cell] || [dict exists $slowed_names $inst_name]} continue
    set inst [$block findInst [regsub -all {([][])} $inst_name {\\\1}]]
    if {$inst eq "NULL"} { set inst [$block findInst $inst_name] }
    if {$inst eq "NULL"} { error "eco_hold: no instance $inst_name in the database" }
    set clock_net 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock_net 1 }
    }
    if {$clock_net || [string match clk* $inst_name]} continue
    set slower [$db findMaster ${base}_ASAP7_75t_[expr {$flavor eq "SL" ? "L" : "R"}]]
    if {$slower eq "NULL" || [$slower getWidth] != [[$inst getMaster] getWidth]} continue

    # Leave cells whose setup paths are short of slack, since a slower cell would take it
    set setup_slack 1e9
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND CLOCK}} continue
      set slack [get_property [get_pins $inst_name/[[$iterm getMTerm] getName]] slack_max]
      if {$slack ne "" && [string is double $slack] && $slack < $setup_slack} { set setup_slack $slack }
    }
    if {$setup_slack == 1e9} { error "eco_hold: no setup slack at $inst_name" }
    dict set slowed_names $inst_name 1
    if {$setup_slack < $setup_floor} continue
    lappend candidates [list $inst $cell $slower]
  }
  if {!$endpoints} {
    error "eco_hold: worst hold slack [format %.1f $hold_before] ps, but no path read from $hold_report"
  }
  if {![llength $candidates]} {
    puts "eco_hold: round $round, no cell left to swap on the $endpoints short paths"
    break
  }

  # Swap them, and undo the round if setup suffers
  foreach candidate $candidates {
    lassign $candidate inst cell slower
    $inst swapMaster $slower
  }
  set setup_after [pcd_worst max]
  set hold_after [pcd_worst min]
  if {$setup_after < $setup_margin && $setup_after < $setup_before} {
    foreach candidate $candidates {
      lassign $candidate inst cell slower
      $inst swapMaster [$db findMaster $cell]
    }
    puts [format "eco_hold: round %d undone: %d swaps would take setup from %.1f to %.1f ps" \
      $round [llength $candidates] $setup_before $setup_after]
    break
  }
  foreach candidate $candidates {
    lassign $candidate inst cell slower
    lappend hold_swaps "[$inst getName] $cell [$slower getName]"
  }
  puts [format "eco_hold: round %d, %d swaps on %d short paths, hold %.1f to %.1f ps, setup %.1f ps" \
    $round [llength $candidates] $endpoints $hold_before $hold_after $setup_after]
}

# Report what stays under the margin
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -slack_max $hold_margin -format end
puts [format "eco_hold: %d hold swaps, worst hold %.1f ps with the SRAM allowance" [llength $hold_swaps] [pcd_worst min]]
unset_clock_uncertainty -hold $sram_clocks
lappend swapped {*}$hold_swaps
