# Clock sinks far from their leaf buffer
#
# The tree builder's sink clustering can leave a flop or clock gate at the far end of a long leaf
# wire: on the second full pass, u_control/u_list_l0/head_entry[10] sat 50 um from its leaf buffer
# among the gather flops and reached 69.6 ps of clock slew at TT, against the specification's
# 60 ps, while every other clock pin stayed under 29 ps. Each sink of a core_clk leaf that lies
# more than PCD_SINK_LIMIT um (Manhattan) from its driver moves to the nearest leaf buffer of the
# same tree whose arrival is within 20 ps of its own, before the repair that follows.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sink_limit [expr {([info exists ::env(PCD_SINK_LIMIT)] ? $::env(PCD_SINK_LIMIT) : 30) * $dbu}]

proc pcd_leaf_arrival {name} {
  set value [get_property [get_pins $name/Y] arrival_max_rise]
  if {$value eq "" || ![string is double $value]} { error "clock_sinks: no arrival at $name/Y" }
  return $value
}

# Leaf buffers of the core_clk trees, by tree
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_leaf_[0-9]+_(core_clk|core_clk_regs)$} [$inst getName] -> tree]} continue
  lassign [[$inst findITerm Y] getAvgXY] found x y
  if {!$found} { error "clock_sinks: no location for [$inst getName]/Y" }
  dict lappend leaves $tree [list $inst $x $y [pcd_leaf_arrival [$inst getName]]]
}
if {![dict size $leaves]} { error "clock_sinks: no leaf buffers of core_clk found" }

# Collect the far sinks first, then move them
set far {}
set sinks 0
dict for {tree entries} $leaves {
  foreach entry $entries {
    lassign $entry leaf lx ly arrival
    set net [[$leaf findITerm Y] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getInst] eq $leaf} continue
      # Dummy loads and buffers of the tree stay where the builder put them
      if {[string match clk* [[$iterm getInst] getName]]} continue
      incr sinks
      lassign [$iterm getAvgXY] found x y
      if {!$found} { error "clock_sinks: no location for a sink of [$net getName]" }
      set distance [expr {abs($x - $lx) + abs($y - $ly)}]
      if {$distance > $sink_limit} { lappend far [list $iterm $tree $leaf $x $y $distance $arrival] }
    }
  }
}
puts "clock_sinks: $sinks sinks on [llength [concat {*}[dict values $leaves]]] leaf buffers, [llength $far] more than [expr {$sink_limit / $dbu}] um from their buffer"
if {!$sinks} { error "clock_sinks: the leaf buffers drive no sinks" }

set moved 0
foreach entry $far {
  lassign $entry iterm tree leaf x y distance arrival
  set best ""
  set best_distance $distance
  foreach candidate [dict get $leaves $tree] {
    lassign $candidate other ox oy other_arrival
    if {$other eq $leaf || abs($other_arrival - $arrival) > 20.0} continue
    set d [expr {abs($x - $ox) + abs($y - $oy)}]
    if {$d < $best_distance} { set best $other; set best_distance $d; set best_arrival $other_arrival }
  }
  set sink "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {$best eq "" || $best_distance > $sink_limit} {
    puts "clock_sinks: $sink stays on [$leaf getName] at [format %.1f [expr {$distance / $dbu}]] um: no leaf within [expr {$sink_limit / $dbu}] um and 20 ps"
    continue
  }
  set new_net [[$best findITerm Y] getNet]
  $iterm disconnect
  $iterm connect $new_net
  incr moved
  puts [format "clock_sinks: %s from %s (%.1f um, %.1f ps) to %s (%.1f um, %.1f ps)" $sink \
    [$leaf getName] [expr {$distance / $dbu}] $arrival [$best getName] [expr {$best_distance / $dbu}] $best_arrival]
}
puts "clock_sinks: $moved sinks moved"

# The moved pins change the nets, so estimate their wires again before the repair
estimate_parasitics -placement
