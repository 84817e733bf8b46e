# Leaf buffers far from their tap
#
# The H-tree keeps its taps out of the banks, so the leaf buffers in the south of the channels
# between banks hang on 65 to 104 um wires from a tap at the channel's north end or beyond it.
# On the frozen RTL's clock tree their flops came 50 to 85 ps after the median flop and set the
# skew. Each group of leaves more than PCD_LEAF_LIMIT um (Manhattan) from its tap and more than
# 20 ps after the median leaf gets a buffer of its own at the group's centre, fed from the tap's
# input or higher up the tree, as far up as it takes to bring the group within 15 ps of the
# median leaf. A tree without such a tail is left as it is.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set leaf_limit [expr {([info exists ::env(PCD_LEAF_LIMIT)] ? $::env(PCD_LEAF_LIMIT) : 40) * $dbu}]
set buffer_master [$db findMaster BUFx12_ASAP7_75t_L]

proc pcd_rise {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {$value eq "" || ![string is double $value]} { error "clock_channels: no arrival at $pin" }
  return $value
}

# Leaf arrivals of the register tree
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_*_core_clk_regs [$inst getName]]} { lappend leaves $inst }
}
if {![llength $leaves]} { error "clock_channels: no leaf buffers of core_clk_regs" }
set arrivals [lsort -real [lmap leaf $leaves {pcd_rise [$leaf getName]/Y}]]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
puts [format "clock_channels: %d leaves, arrival %.1f to %.1f ps, median %.1f ps" \
  [llength $leaves] [lindex $arrivals 0] [lindex $arrivals end] $median]

# Group the far leaves by their tap
set groups [dict create]
foreach leaf $leaves {
  set driver [[[$leaf findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  set tap [$driver getInst]
  lassign [[$leaf findITerm A] getAvgXY] found x y
  lassign [$driver getAvgXY] found tx ty
  if {abs($x - $tx) + abs($y - $ty) > $leaf_limit && [pcd_rise [$leaf getName]/Y] > $median + 20.0} {
    dict lappend groups [$tap getName] $leaf
  }
}

# Give each group a buffer at its centre, fed one level earlier
set index 0
set added {}
dict for {tap_name group} $groups {
  set tap [$block findInst $tap_name]
  set sum_x 0
  set sum_y 0
  foreach leaf $group {
    lassign [$leaf getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_channel_$index]
  set net [odb::dbNet_create $block clknet_channel_$index]
  $net setSigType CLOCK
  $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$tap findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach leaf $group {
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $net
  }
  lappend added [list $buffer $tap $group]
  incr index
}
global_connect
estimate_parasitics -placement

# Move each group's feed up the tree while it stays more than 15 ps after the median leaf, and
# back down one step where a move overshoots by more than 20 ps
foreach entry $added {
  lassign $entry buffer tap group
  set input [$buffer findITerm A]
  set feeds [list [[$tap findITerm Y] getNet] [[$tap findITerm A] getNet]]
  set level 1
  set latest [tcl::mathfunc::max {*}[lmap leaf $group {pcd_rise [$leaf getName]/Y}]]
  while {$latest > $median + 15.0} {
    set upper [[lindex $feeds end] getFirstOutput]
    if {$upper eq "NULL" || ![string match clkbuf_* [[$upper getInst] getName]]} break
    set upper_input [[$upper getInst] findITerm A]
    if {$upper_input eq "NULL" || [$upper_input getNet] eq "NULL"} break
    lappend feeds [$upper_input getNet]
    incr level
    $input disconnect
    $input connect [lindex $feeds $level]
    estimate_parasitics -placement
    set latest [tcl::mathfunc::max {*}[lmap leaf $group {pcd_rise [$leaf getName]/Y}]]
  }
  set earliest [tcl::mathfunc::min {*}[lmap leaf $group {pcd_rise [$leaf getName]/Y}]]
  if {$earliest < $median - 20.0} {
    incr level -1
    $input disconnect
    $input connect [lindex $feeds $level]
    estimate_parasitics -placement
    set latest [tcl::mathfunc::max {*}[lmap leaf $group {pcd_rise [$leaf getName]/Y}]]
  }
  puts [format "clock_channels: %s drives %d leaves of %s, fed %d levels above the tap's output, latest leaf %.1f ps" \
    [$buffer getName] [llength $group] [$tap getName] $level $latest]
}
set latest_before [lindex $arrivals end]
set arrivals [lsort -real [lmap leaf $leaves {pcd_rise [$leaf getName]/Y}]]
puts [format "clock_channels: %d buffers added; leaf arrival now %.1f to %.1f ps" \
  [llength $added] [lindex $arrivals 0] [lindex $arrivals end]]

# Undo the feeds unless they bring the latest leaf at least 5 ps earlier
# A feed higher up loads the upper levels, which can delay leaves elsewhere in the tree.
if {[llength $added] && [lindex $arrivals end] > $latest_before - 5.0} {
  foreach entry $added {
    lassign $entry buffer tap group
    set net [[$buffer findITerm Y] getNet]
    foreach leaf $group {
      [$leaf findITerm A] disconnect
      [$leaf findITerm A] connect [[$tap findITerm Y] getNet]
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  estimate_parasitics -placement
  set arrivals [lsort -real [lmap leaf $leaves {pcd_rise [$leaf getName]/Y}]]
  puts [format "clock_channels: feeds undone, leaf arrival back to %.1f to %.1f ps" [lindex $arrivals 0] [lindex $arrivals end]]
}
