# Clock arrival by sink group

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PCD_CLOCK_ODB) $::env(PCD_CLOCK_SDC)
set block [ord::get_db_block]

# Read the constraints with the built tree
set ::clock_tree_built 1
source $::env(PCD_SDC_FUNC)
set_propagated_clock [all_clocks]

# Estimate the wires on a placed tree, extract them on a routed one
if {$::env(PCD_CLOCK_PARASITICS) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(PCD_OUT)/clock_report.spef
  foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(PCD_OUT)/clock_report.spef }
} else {
  # Estimate clock wires on M5, as the flow does from the tree on, in place of the platform's average
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

proc pcd_arrival {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {$value eq "" || ![string is double $value]} { error "clock_report: no arrival at $pin" }
  return $value
}

# Trace a clock pin back to its port through clock gates and buffers
proc pcd_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} { return [[lindex $ports 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Collect every clock sink with its group, domain, leaf driver and arrival
set sinks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF)} $master]} {
    set group flop
    set pin CLK
  } elseif {[string match ICG* $master]} {
    set group clock_gate
    set pin CLK
  } elseif {[string match fakeram* $master]} {
    set group sram
    set pin clk
  } else {
    continue
  }
  set iterm [$inst findITerm $pin]
  set domain [pcd_clock_port $iterm]
  if {$domain eq ""} { error "clock_report: [$inst getName]/$pin reaches no clock port" }
  set driver [[$iterm getNet] getFirstOutput]
  set leaf [expr {$driver eq "NULL" ? "-" : [[$driver getInst] getName]}]
  lappend sinks [list $domain $group [$inst getName]/$pin $leaf [pcd_arrival [$inst getName]/$pin]]
}
if {![llength $sinks]} { error "clock_report: no clock sinks found" }

set report [open $::env(PCD_OUT)/clock_report.txt w]
proc say {text} {
  puts $text
  puts $::report $text
}

# Spread by domain and group, at the latest corner
say [format "%-9s %-11s %6s %9s %9s %9s  %s" domain group sinks earliest latest spread "earliest pin (leaf) / latest pin (leaf)"]
foreach domain {core_clk hclk} {
  foreach group {flop clock_gate sram all} {
    set rows [lsearch -all -inline -index 0 $sinks $domain]
    if {$group ne "all"} { set rows [lsearch -all -inline -index 1 $rows $group] }
    if {![llength $rows]} continue
    set rows [lsort -real -index 4 $rows]
    set first [lindex $rows 0]
    set last [lindex $rows end]
    say [format "%-9s %-11s %6d %9.1f %9.1f %9.1f  %s (%s) / %s (%s)" $domain $group [llength $rows] \
      [lindex $first 4] [lindex $last 4] [expr {[lindex $last 4] - [lindex $first 4]}] \
      [lindex $first 2] [lindex $first 3] [lindex $last 2] [lindex $last 3]]
  }
}

# Flop arrival by unit
say ""
say [format "%-28s %6s %9s %9s %9s" "core_clk flops by unit" flops earliest median latest]
set flops [lsearch -all -inline -index 1 [lsearch -all -inline -index 0 $sinks core_clk] flop]
set units [dict create]
foreach row $flops {
  set path [split [lindex $row 2] /]
  set unit [expr {[llength $path] > 3 ? [join [lrange $path 0 1] /] : [lindex $path 0]}]
  dict lappend units $unit [lindex $row 4]
}
foreach unit [lsort [dict keys $units]] {
  set values [lsort -real [dict get $units $unit]]
  say [format "%-28s %6d %9.1f %9.1f %9.1f" $unit [llength $values] [lindex $values 0] \
    [lindex $values [expr {[llength $values] / 2}]] [lindex $values end]]
}

# Flop arrival by tree, named by the clock net that each leaf buffer's name carries
say ""
say [format "%-60s %6s %9s %9s %9s" "core_clk flops by tree" flops earliest median latest]
set trees [dict create]
foreach row $flops {
  set tree [regsub {^clkbuf_(leaf_)?[0-9_]+(_f_)?_?} [lindex $row 3] {}]
  dict lappend trees $tree [lindex $row 4]
}
foreach tree [lsort [dict keys $trees]] {
  set values [lsort -real [dict get $trees $tree]]
  say [format "%-60s %6d %9.1f %9.1f %9.1f" $tree [llength $values] [lindex $values 0] \
    [lindex $values [expr {[llength $values] / 2}]] [lindex $values end]]
}

# Latest and earliest leaves of the flops
say ""
set leaves [dict create]
foreach row $flops { dict lappend leaves [lindex $row 3] [lindex $row 4] }
set leaf_rows {}
dict for {leaf values} $leaves {
  set values [lsort -real $values]
  lappend leaf_rows [list $leaf [llength $values] [lindex $values 0] [lindex $values end]]
}
set leaf_rows [lsort -real -index 3 $leaf_rows]
say "core_clk flop leaves: [llength $leaf_rows]; earliest five, then latest five (leaf, flops, earliest, latest)"
foreach row [concat [lrange $leaf_rows 0 4] [lrange $leaf_rows end-4 end]] {
  say [format "  %-40s %4d %9.1f %9.1f" {*}$row]
}
close $report

# Hold buffers, and those that drive a scan input
set report [open $::env(PCD_OUT)/clock_report.txt a]
set hold_buffers 0
set on_scan 0
foreach inst [$block getInsts] {
  if {![string match hold* [lindex [split [$inst getName] /] end]]} continue
  incr hold_buffers
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      incr on_scan
      break
    }
  }
}
say ""
say "hold buffers: $hold_buffers, of which $on_scan drive a scan input"
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
say "standard-cell area: [format %.0f $area] um2 without taps, fill and decaps"
close $report
