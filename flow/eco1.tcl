# Functional ECO on the final layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_9_eco_start.odb 5_9_eco_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set out $::env(PCD_OUT)
source $::env(PCD_ECO_PLAN)

# The database keeps bus bits of the netlist with escaped brackets (request_address\[6\])
proc pcd_escaped {name} {
  return [regsub -all {([][])} $name {\\\1}]
}

proc pcd_find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [pcd_escaped $name]] }
  if {$net eq "NULL"} { error "eco1: no net $name in the layout" }
  return $net
}

proc pcd_find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [pcd_escaped $name]] }
  if {$inst eq "NULL"} { error "eco1: no instance $name in the layout" }
  return $inst
}

proc pcd_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  return $loads
}

proc pcd_filler {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER" || [string match FILLER* [$inst getName]]}]
}

# Trace the scan chains before the edit
# A link runs from a flop's QN, through hold buffers, to the next flop's SI or to a scan_out port.
proc pcd_chain_next {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set mterm [[$iterm getMTerm] getName]
    if {$mterm eq "SI"} {
      lappend found $iterm
    } elseif {[string match BUF* [[$inst getMaster] getName]] || [string match HB* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        foreach next [pcd_chain_next $output] { lappend found $next }
      }
    }
  }
  return $found
}

set links {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous ""
  set count 0
  while {1} {
    set next [pcd_chain_next $net]
    if {[llength $next] == 0} break
    if {[llength $next] > 1} { error "eco1: chain $chain branches after [llength $previous] flops" }
    set iterm [lindex $next 0]
    set inst [$iterm getInst]
    if {$previous ne ""} { lappend links [list $chain $previous $inst] }
    set previous $inst
    set net [[$inst findITerm QN] getNet]
    incr count
    if {$count > 100000} { error "eco1: chain $chain does not end" }
  }
  dict set chain_length $chain $count
}
puts "eco1: [llength $links] links between flops on 16 chains ([join [dict values $chain_length] { }] flops)"

# Keep track of the nets that the edit touches, for the incremental routes
global_route -start_incremental

# Make the new nets and cells
set new_nets [dict create]
foreach name $eco_nets {
  dict set new_nets $name [odb::dbNet_create $block $name]
}

proc pcd_source {kind value} {
  upvar new_nets new_nets
  switch $kind {
    final { return [pcd_find_net $value] }
    new { return [dict get $new_nets $value] }
    default { error "eco1: no source of kind $kind" }
  }
}

set new_cells {}
set clock_pins {}
foreach entry $eco_cells {
  lassign $entry name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "eco1: no master $master_name" }
  set inst [odb::dbInst_create $block $master [pcd_escaped $name]]
  if {$inst eq "NULL"} { error "eco1: can't make instance $name" }
  foreach {pin kind value} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco1: $master_name has no pin $pin" }
    if {$kind eq "clock"} {
      lappend clock_pins $iterm
      continue
    }
    $iterm connect [pcd_source $kind $value]
  }
  foreach iterm [$inst getITerms] {
    switch [[$iterm getMTerm] getSigType] {
      POWER { $iterm connect [pcd_find_net VDD] }
      GROUND { $iterm connect [pcd_find_net VSS] }
    }
  }
  lappend new_cells $inst
}

# Move the changed register inputs to their new logic
set old_nets {}
foreach entry $eco_reconnect {
  lassign $entry name pin kind value
  set iterm [[pcd_find_inst $name] findITerm $pin]
  lappend old_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect [pcd_source $kind $value]
}

# Remove the logic that drives nothing any more
# The queue holds net names, since a net may be destroyed while another entry names it.
set removed {}
set queue [lmap net $old_nets {$net getName}]
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [pcd_loads $net]} continue
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [lsearch -exact $new_cells $inst] >= 0} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [[$iterm getNet] getName] }
    }
    lappend removed [list [$inst getName] [$master getName]]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "eco1: [llength $removed] cells of the old logic removed"

# Place each new cell at the mean of the cells that it connects, in the fill of the nearest rows
# Cells joined only to other new cells take their neighbours' places, over a few passes.
proc pcd_target {inst targets} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {[dict exists $targets $other_inst]} {
        lassign [dict get $targets $other_inst] x y
      } elseif {[$other_inst getPlacementStatus] ne "NONE" && [$other_inst getPlacementStatus] ne "UNPLACED"} {
        lassign [$other getAvgXY] found x y
        if {!$found} { lassign [$other_inst getLocation] x y }
      } else {
        continue
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set sum_x [expr {$sum_x + [$box xCenter]}]
      set sum_y [expr {$sum_y + [$box yCenter]}]
      incr count
    }
  }
  if {!$count} { return {} }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

set targets [dict create]
for {set pass 0} {$pass < 6} {incr pass} {
  set next [dict create]
  foreach inst $new_cells {
    set target [pcd_target $inst $targets]
    if {[llength $target]} { dict set next $inst $target }
  }
  set targets $next
}
foreach inst $new_cells {
  if {![dict exists $targets $inst]} { error "eco1: no place for [$inst getName], which connects no placed cell" }
}

# Runs of fill in each row, which are legal sites for new cells
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_by_y [dict create]
foreach row $rows {
  dict set row_by_y [[$row getBBox] yMin] $row
}
set fill_by_row [dict create]
foreach inst [$block getInsts] {
  if {![pcd_filler $inst]} continue
  set box [$inst getBBox]
  dict lappend fill_by_row [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
set runs [dict create]
dict for {y fillers} $fill_by_row {
  set run_list {}
  set start ""
  foreach filler [lsort -integer -index 0 $fillers] {
    lassign $filler x0 x1 name
    if {$start ne "" && $x0 == $end} {
      set end $x1
      lappend names $name
      continue
    }
    if {$start ne ""} { lappend run_list [list $start $end $names] }
    set start $x0
    set end $x1
    set names [list $name]
  }
  if {$start ne ""} { lappend run_list [list $start $end $names] }
  dict set runs $y $run_list
}

# Take the run nearest to the target, remove its fill over the cell, and place the cell there
set removed_fill {}
proc pcd_place {inst tx ty} {
  upvar runs runs row_by_y row_by_y site_width site_width removed_fill removed_fill block block
  set width [[$inst getMaster] getWidth]
  set best {}
  dict for {y run_list} $runs {
    set dy [expr {abs($y - $ty)}]
    if {$best ne {} && $dy >= [lindex $best 0]} continue
    set index 0
    foreach run $run_list {
      lassign $run x0 x1
      if {$x1 - $x0 >= $width} {
        set x [expr {min(max($tx - $width / 2, $x0), $x1 - $width)}]
        set x [expr {$x0 + (($x - $x0) / $site_width) * $site_width}]
        set cost [expr {$dy + abs($x + $width / 2 - $tx)}]
        if {$best eq {} || $cost < [lindex $best 0]} { set best [list $cost $y $index $x] }
      }
      incr index
    }
  }
  if {$best eq {}} { error "eco1: no fill wide enough for [$inst getName]" }
  lassign $best cost y index x
  set run [lindex [dict get $runs $y] $index]
  lassign $run x0 x1 names

  # Remove the fill under the cell; the fill stage later fills what is left of the run
  set left {}
  set right {}
  foreach name $names {
    set filler [$block findInst $name]
    set box [$filler getBBox]
    if {[$box xMax] <= $x} {
      lappend left $name
    } elseif {[$box xMin] >= $x + $width} {
      lappend right $name
    } else {
      lappend removed_fill [list $name [[$filler getMaster] getName]]
      odb::dbInst_destroy $filler
    }
  }
  set run_list [lreplace [dict get $runs $y] $index $index]
  if {[llength $left]} {
    set last [$block findInst [lindex $left end]]
    lappend run_list [list $x0 [[$last getBBox] xMax] $left]
  }
  if {[llength $right]} {
    set first [$block findInst [lindex $right 0]]
    lappend run_list [list [[$first getBBox] xMin] $x1 $right]
  }
  dict set runs $y $run_list

  set row [dict get $row_by_y $y]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $cost
}

# Place the registers first, then the gates, each group from the widest cell
set order [lsort -command {apply {{a b} {
  set a_flop [[$a getMaster] isSequential]
  set b_flop [[$b getMaster] isSequential]
  if {$a_flop != $b_flop} { return [expr {$b_flop - $a_flop}] }
  return [expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}]
}}} $new_cells]
set total 0
foreach inst $order {
  lassign [dict get $targets $inst] tx ty
  set cost [pcd_place $inst $tx $ty]
  set total [expr {$total + $cost}]
}
puts "eco1: [llength $new_cells] cells placed, [format %.1f [expr {$total / 1000.0 / [llength $new_cells]}]] um from their targets on average, [llength $removed_fill] fill cells removed"

# Hang each new register on the nearest leaf buffer of core_clk
set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_*core_clk* [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lappend leaves [list $net [$driver getInst]]
}
if {![llength $leaves]} { error "eco1: no core_clk leaf buffers" }
foreach iterm $clock_pins {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set best {}
  foreach leaf $leaves {
    lassign $leaf net buffer
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $net $buffer] }
  }
  lassign $best distance net buffer
  $iterm connect $net
  dict set register_leaf $inst $buffer
  puts "eco1: [$inst getName] on [$net getName], [format %.1f [expr {$distance / 1000.0}]] um from its buffer"
}

# Time the tree with the placement estimate, to read the leaves' clock arrivals
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_propagated_clock [all_clocks]
proc pcd_arrival {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {$value eq "" || ![string is double $value]} { error "eco1: no clock arrival at $pin" }
  return $value
}
proc pcd_leaf_arrival {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { error "eco1: the clock of [$inst getName] has no driver" }
  return [pcd_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]]
}

# Stitch each new register into a core_clk chain between two flops whose arrivals bracket its own
# Chains fall in clock arrival from flop to flop (flow/scan_reorder.tcl), so the new register goes
# where the earlier flop is at least as late as it and the later one at most as late. Chain 15 holds
# the hclk flops and is left alone, and no register goes between a synchronizer's two stages.
proc pcd_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set scan_report {}
foreach name $eco_registers {
  set inst [pcd_find_inst $name]
  set arrival [pcd_leaf_arrival $inst]
  set best {}
  set index 0
  foreach link $links {
    lassign $link chain first second
    if {$chain == 15} { incr index; continue }
    if {[regexp {stage1(\W|$)} [$first getName]]} { incr index; continue }
    if {![string match *core_clk* [[[$first findITerm CLK] getNet] getName]]
        || ![string match *core_clk* [[[$second findITerm CLK] getNet] getName]]} { incr index; continue }
    set first_arrival [pcd_leaf_arrival $first]
    set second_arrival [pcd_leaf_arrival $second]
    if {$first_arrival >= $arrival && $arrival >= $second_arrival} {
      set cost [expr {[pcd_distance $first $inst] + [pcd_distance $inst $second] - [pcd_distance $first $second]}]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $index $first_arrival $second_arrival]
      }
    }
    incr index
  }
  if {$best eq {}} { error "eco1: no core_clk link brackets the arrival of $name" }
  lassign $best cost index first_arrival second_arrival
  lassign [lindex $links $index] chain first second

  # Splice: the old link now ends at the new register, whose output feeds the second flop
  set second_input [$second findITerm SI]
  set link_net [$second_input getNet]
  $second_input disconnect
  [$inst findITerm SI] connect $link_net
  $second_input connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [[$second findITerm SE] getNet]
  set links [lreplace $links $index $index [list $chain $first $inst] [list $chain $inst $second]]
  set line [format "%s chain %d between %s (%.1f ps) and %s (%.1f ps), at %.1f ps, %.1f um added" \
    $name $chain [$first getName] $first_arrival [$second getName] $second_arrival $arrival [expr {$cost / 1000.0}]]
  puts "eco1: $line"
  lappend scan_report $line
}

# Repair the new logic on the placement estimate
# Synthesis leaves the new gates at small drives, and among the old cells their nets are long:
# pcd_top's first trial ended 243 ps short at SS after routing, on paths through six x1 gates. The
# resizer may size and buffer only the new cells and their nets, since every start cell and every net
# without a new pin is dont_touch. Cells that it adds or widens go to the nearest fill run.
set_dont_use $::env(DONT_USE_CELLS)
set new_names [dict create]
foreach inst $new_cells { dict set new_names [$inst getName] 1 }
set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
set touched_nets [dict create]
set loaded_nets [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$iterm isOutputSignal]} {
      dict set touched_nets [$net getName] 1
    } else {
      dict lappend loaded_nets [$net getName] $iterm
    }
  }
}
set all_cells [get_cells *]
set all_nets [get_nets *]
if {[llength $all_cells] != [llength [$block getInsts]] || [llength $all_nets] != [llength [$block getNets]]} {
  error "eco1: the timer sees [llength $all_cells] cells and [llength $all_nets] nets, the database [llength [$block getInsts]] and [llength [$block getNets]]"
}
set fixed_insts [lmap cell $all_cells { expr {[dict exists $new_names [get_full_name $cell]] ? [continue] : $cell} }]
set fixed_nets [lmap net $all_nets { expr {[dict exists $touched_nets [get_full_name $net]] ? [continue] : $net} }]
puts "eco1: [llength $fixed_insts] cells and [llength $fixed_nets] nets dont_touch for the repair"
set_dont_touch $fixed_insts
set_dont_touch $fixed_nets
set eco_endpoints {}
foreach name $eco_registers { lappend eco_endpoints $name/D }
foreach entry $eco_reconnect { lappend eco_endpoints [lindex $entry 0]/[lindex $entry 1] }
proc pcd_worst_eco {} {
  upvar eco_endpoints eco_endpoints
  set worst {}
  foreach pin $eco_endpoints {
    set slack [get_property [get_pins $pin] slack_max]
    if {$slack eq "" || ![string is double $slack]} { error "eco1: no setup slack at $pin" }
    if {$worst eq {} || $slack < [lindex $worst 0]} { set worst [list $slack $pin] }
  }
  return $worst
}
estimate_parasitics -placement
lassign [pcd_worst_eco] worst worst_pin
puts "eco1: worst setup slack at the ECO endpoints before repair [format %.1f $worst] ps at $worst_pin"
# Routed wires of the new nets came out longer than the estimate: a new flop's output on
# pcd_top_x32 read 345 ps of slew against the 320 ps limit after routing, so keep a fifth in hand.
repair_design -slew_margin 20
repair_timing -setup -setup_margin 20 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -max_passes 20
unset_dont_touch $fixed_insts
unset_dont_touch $fixed_nets

# Give the new loads of an old net a buffer of their own where the net's slew runs high
# The resizer can't buffer these nets, whose old loads are dont_touch, and on pcd_top_x32 the
# address bit that the new read decode joined read 322 ps at FF after routing.
set split_limit 256.0
set split_master [lindex [get_lib_cells BUFx4_ASAP7_75t_R] 0]
set splits 0
dict for {name iterms} $loaded_nets {
  if {[dict exists $touched_nets $name]} continue
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
    if {$slew eq "" || ![string is double $slew]} { error "eco1: no slew at a load of $name" }
    set worst [expr {max($worst, $slew)}]
  }
  if {$worst <= $split_limit} continue
  set pins [lmap iterm $iterms { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer_name "eco1_split_$splits"
  insert_buffer -buffer_cell $split_master -net [get_nets $name] -load_pins $pins \
    -location [list [expr {$sum_x / [llength $iterms] / 1000.0}] [expr {$sum_y / [llength $iterms] / 1000.0}]] \
    -buffer_name $buffer_name -net_name "${buffer_name}_net"
  puts "eco1: $name reads [format %.1f $worst] ps of slew, so its [llength $iterms] new loads get $buffer_name"
  incr splits
}

# Place what the repair added or widened
set size_report {}
set to_place {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  if {![dict exists $start_masters $name]} {
    lappend new_cells $inst
    lappend size_report "$name added [$master getName]"
    lappend to_place [list $inst $x $y]
    continue
  }
  set old [dict get $start_masters $name]
  if {$old eq [$master getName]} continue
  if {![dict exists $new_names $name]} { error "eco1: the repair changed start cell $name" }
  lappend size_report "$name $old [$master getName]"
  if {[$master getWidth] > [[$db findMaster $old] getWidth]} {
    lappend to_place [list $inst [expr {$x + [[$db findMaster $old] getWidth] / 2}] $y]
  }
}
foreach entry $to_place {
  lassign $entry inst x y
  $inst setPlacementStatus NONE
  pcd_place $inst $x $y
}
set replaced [llength $to_place]
estimate_parasitics -placement
lassign [pcd_worst_eco] worst worst_pin
puts "eco1: [llength $size_report] new cells added or resized, $replaced placed again; worst setup slack at the ECO endpoints [format %.1f $worst] ps at $worst_pin"

# Add hold buffers where the placement estimate leaves less than the margin
# The margin covers the loss from the estimate to the routed extraction and the flow's 6 ps target at FF;
# a Vt swap after routing can only slow a path by a few picoseconds.
set hold_target [expr {$::env(PCD_HOLD_MARGIN) + $::env(PCD_ECO_HOLD_ALLOWANCE)}]
set hold_pins {}
foreach name $eco_registers {
  lappend hold_pins $name/D $name/SI
}
foreach entry $eco_reconnect {
  lappend hold_pins [lindex $entry 0]/[lindex $entry 1]
}
foreach link $links {
  lassign $link chain first second
  if {[lsearch -exact $eco_registers [$first getName]] >= 0} { lappend hold_pins [$second getName]/SI }
}
proc pcd_hold_slack {pin} {
  set value [get_property [get_pins $pin] slack_min]
  if {$value eq "" || ![string is double $value]} { error "eco1: no hold slack at $pin" }
  return $value
}
set hold_buffers {}
set hold_master [$db findMaster BUFx2_ASAP7_75t_R]
foreach pin $hold_pins {
  for {set added 0} {$added < 4} {incr added} {
    set slack [pcd_hold_slack $pin]
    if {$slack >= $hold_target} break
    regexp {^(.*)/([^/]+)$} $pin -> inst_name mterm
    set iterm [[pcd_find_inst $inst_name] findITerm $mterm]
    set net [$iterm getNet]
    set buffer_name "eco1_hold_[llength $hold_buffers]"
    set buffer [odb::dbInst_create $block $hold_master $buffer_name]
    set buffer_net [odb::dbNet_create $block "${buffer_name}_net"]
    $iterm disconnect
    $iterm connect $buffer_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    foreach power [$buffer getITerms] {
      switch [[$power getMTerm] getSigType] {
        POWER { $power connect [pcd_find_net VDD] }
        GROUND { $power connect [pcd_find_net VSS] }
      }
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    pcd_place $buffer $x $y
    lappend new_cells $buffer
    lappend hold_buffers [list $buffer_name $pin $slack]
    estimate_parasitics -placement
  }
  puts "eco1: hold at $pin [format %.1f [pcd_hold_slack $pin]] ps by the placement estimate"
}
puts "eco1: [llength $hold_buffers] hold buffers added"

# Route again the nets whose wires lie over the new cells
# The new cells sit where fill was, under wires of other nets on the lowest layers. Left in place,
# those wires block the new pins, and the detailed router, which can't move them, ends with shorts
# (2,021 on pcd_top's first trial). Reconnecting one pin of such a net makes the global router
# take it into the incremental route.
set layers {M1 V1 M2 V2}
set boxes {}
foreach inst $new_cells {
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - 100}] [$box yMin] [expr {[$box xMax] + 100}] [$box yMax]]
}
set crossing [dict create]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set itr [odb::dbWirePathItr]
  $itr begin $wire
  set hit 0
  while {!$hit && [$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set layer [$path_shape cget -layer]
      if {$layer eq "NULL" || [lsearch -exact $layers [$layer getName]] < 0} continue
      set shape [$path_shape cget -shape]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
          set hit 1
          break
        }
      }
      if {$hit} break
    }
  }
  if {$hit} { dict set crossing [$net getName] $net }
}
set ripped 0
dict for {name net} $crossing {
  set iterm [lindex [$net getITerms] 0]
  if {$iterm eq ""} continue
  $iterm disconnect
  $iterm connect $net
  incr ripped
}
puts "eco1: [dict size $crossing] nets have wires over the new cells; $ripped of them are routed again"

# Route the touched nets globally; flow/eco1_route.tcl routes them in detail
set_thread_count $::env(NUM_CORES)
global_route -end_incremental -congestion_report_file $out/eco1_congestion.rpt

# Remove the wires of the nets over the new cells; flow/eco1_route.tcl chooses what the detailed
# router routes again
dict for {name net} $crossing {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] eq "NULL" && [llength [$net getGuides]]} { incr touched }
}
puts "eco1: $touched nets without wires after the edit"
# Write the lists that the sign-off configuration and the run record read
set handle [open $out/removed.txt w]
foreach item [lsort -index 0 [concat $removed $removed_fill]] { puts $handle [join $item " "] }
close $handle
set handle [open $out/added.txt w]
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts $handle [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $handle
set handle [open $out/sized.txt w]
foreach line $size_report { puts $handle $line }
close $handle
set handle [open $out/scan.txt w]
foreach line $scan_report { puts $handle $line }
close $handle

# List the removed cells for the sign-off's placement check, which counts a removed start cell as moved
set handle [open $out/frozen.toml w]
puts $handle "# Written by flow/eco1.tcl: the start cells that ECO 1 removed"
puts $handle {[frozen]}
# The check leaves fill cells out and fails on a listed name that matches no change, so the fill
# cells under the new cells are not listed.
puts $handle "reason = \"ECO 1 removes the old logic of the registers that it changes ([llength $removed] cells)\""
puts $handle "except = \["
foreach item [lsort -index 0 $removed] { puts $handle "  \"[lindex $item 0]\"," }
puts $handle "\]"
close $handle

orfs_write_db $::env(RESULTS_DIR)/5_9_eco1_grt.odb
file copy -force $::env(RESULTS_DIR)/5_9_eco_start.sdc $::env(RESULTS_DIR)/5_9_eco1_grt.sdc
set handle [open $out/eco1.summary w]
puts $handle "cells_added [llength $new_cells]"
puts $handle "registers_added [llength $eco_registers]"
puts $handle "hold_buffers [llength $hold_buffers]"
puts $handle "cells_resized [llength $size_report]"
puts $handle "cells_removed [llength $removed]"
puts $handle "fill_removed [llength $removed_fill]"
puts $handle "nets_without_wires $touched"
close $handle
puts "eco1: [llength $new_cells] cells added, [llength $removed] removed, [llength $removed_fill] fill cells removed"
