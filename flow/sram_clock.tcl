# SRAM clock buffers

set block [ord::get_db_block]
set db [ord::get_db]

proc pcd_arrival {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {$value eq "" || ![string is double $value]} { error "sram_clock: no arrival at $pin" }
  return $value
}

# Give each SRAM a clock buffer of its own beside its clock pin, fed from the register tree
# at the point whose arrival is closest to 40 ps ahead of the flops around the bank.
# Clocking the bank early gives its inputs' 50 ps hold requirement that margin.
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster BUFx12_ASAP7_75t_L]
set taps {}
set flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match clkbuf_*core_clk_regs $name]} {
    lappend taps [list $inst [pcd_arrival $name/Y]]
  } elseif {[regexp {^(SDF|DFF)} $master]} {
    lappend flops $inst
  }
}
puts "sram_clock: [llength $taps] register tree buffers, [llength $flops] flops"

set index 0
foreach entry $::pcd_sram_clocks {
  lassign $entry name old_net
  set inst [$block findInst $name]
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found px py
  set box [$inst getBBox]

  # Target 40 ps ahead of the median core_clk arrival of flops within 60 um of the clock pin
  # A bank beside the west strip can have mostly hclk flops that near, so the radius grows
  # until it holds ten core_clk flops.
  foreach radius {60 90 120 180} {
    set nearby {}
    foreach flop $flops {
      lassign [$flop getLocation] fx fy
      if {abs($fx - $px) + abs($fy - $py) > $radius * $dbu} continue
      set arrival [pcd_arrival [$flop getName]/CLK]
      if {$arrival > 250} { lappend nearby $arrival }
    }
    if {[llength $nearby] >= 10} break
  }
  if {[llength $nearby] < 10} { error "sram_clock: only [llength $nearby] flops within $radius um of $name" }
  if {$radius > 60} { puts "sram_clock: $name takes the flops within $radius um" }
  set nearby [lsort -real $nearby]
  set median [lindex $nearby [expr {[llength $nearby] / 2}]]
  set target [expr {$median - 40.0}]

  # Put the buffer just outside the bank's pin edge
  if {abs($px - [$box xMin]) < abs($px - [$box xMax])} {
    set bx [expr {[$box xMin] - 4 * $dbu}]
  } else {
    set bx [expr {[$box xMax] + 3 * $dbu}]
  }
  set by [expr {int($py)}]

  # Insert the buffer and move the SRAM clock pin onto it
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
  $buffer setLocation $bx $by
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  # Feed it from the tree buffer within 100 um whose arrival puts the clock pin nearest the target.
  # Start from an estimate of 30 ps for the new buffer, then correct it by the measured arrival.
  set candidates {}
  foreach tap $taps {
    lassign $tap tap_inst tap_arrival
    lassign [$tap_inst getLocation] tx ty
    if {abs($tx - $bx) + abs($ty - $by) <= 100 * $dbu} { lappend candidates $tap }
  }
  if {![llength $candidates]} { error "sram_clock: no register tree buffer within 100 um of $name" }
  set offset 30.0
  set best ""
  set best_error 1e9
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    set choice ""
    set choice_error 1e9
    foreach tap $candidates {
      set error [expr {abs([lindex $tap 1] + $offset - $target)}]
      if {$error < $choice_error} {
        set choice_error $error
        set choice $tap
      }
    }
    lassign $choice tap_inst tap_arrival
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect [[$tap_inst findITerm Y] getNet]
    estimate_parasitics -placement
    set arrival [pcd_arrival $name/clk]
    puts [format "sram_clock: %s from %s: %.0f ps against a target of %.0f" $name [$tap_inst getName] $arrival $target]
    if {abs($arrival - $target) < $best_error} {
      set best_error [expr {abs($arrival - $target)}]
      set best $choice
    }
    if {abs($arrival - $target) <= 10.0} break
    set offset [expr {$arrival - $tap_arrival}]
  }
  lassign $best tap_inst tap_arrival
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [[$tap_inst findITerm Y] getNet]
  lappend ::pcd_sram_buffers [list $name clkbuf_sram_$index $median $target [$tap_inst getName] $tap_arrival]
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# Report each bank's clock arrival against the flops around it
foreach entry $::pcd_sram_buffers {
  lassign $entry name buffer median target tap tap_arrival
  puts [format "sram_clock: %s clk %.0f ps, nearby flops %.0f ps (target %.0f), fed from %s" \
    $name [pcd_arrival $name/clk] $median $target $tap]
}
