# Scan link lengths

if {[info exists ::env(PCD_ODB)]} {
  if {![file readable $::env(PCD_ODB)]} { error "scan_links: cannot read $::env(PCD_ODB)" }
  read_db $::env(PCD_ODB)
}
set block [ord::get_db_block]
if {$block eq "NULL"} { error "scan_links: no design loaded" }
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set chains 16

proc pcd_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pcd_distance {from to dbu} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
}

proc pcd_where {point dbu} {
  lassign $point x y
  return [format "(%.1f, %.1f)" [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# Follow a net through buffers to the scan inputs and scan_out ports that it reaches
proc pcd_scan_targets {net} {
  set targets {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
      lappend targets $iterm
    } elseif {[regexp {^(BUFx|HB[0-9])} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend targets {*}[pcd_scan_targets $output] }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out\[*} [$bterm getName]]} { lappend targets $bterm }
  }
  return $targets
}

# Trace each chain and measure its links
set longest_flop 0.0
set longest_flop_where ""
set longest_port 0.0
set longest_port_where ""
set total_flop 0.0
set total_port 0.0
set links 0
set flops 0
set records {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL"} { error "scan_links: no scan port for chain $chain" }
  set start [pcd_center [$input getBBox]]
  set end [pcd_center [$output getBBox]]
  set net [$input getNet]
  set points {}
  set names {}
  while 1 {
    set targets [pcd_scan_targets $net]
    if {[llength $targets] != 1} {
      error "scan_links: chain $chain forks or ends after [llength $points] flops ([llength $targets] scan loads on [$net getName])"
    }
    set target [lindex $targets 0]
    if {[$target getName] eq [$output getName]} break
    set inst [$target getInst]
    if {[llength $points] > 100000} { error "scan_links: chain $chain does not end" }
    lappend points [pcd_center [$inst getBBox]]
    lappend names [$inst getName]
    set net [[$inst findITerm QN] getNet]
  }
  if {![llength $points]} { error "scan_links: chain $chain holds no flops" }

  # Port links
  set first [pcd_distance $start [lindex $points 0] $dbu]
  set last [pcd_distance [lindex $points end] $end $dbu]
  set port [expr {max($first, $last)}]
  if {$first >= $last} {
    set port_where "scan_in\[$chain\] [pcd_where $start $dbu] -> [lindex $names 0] [pcd_where [lindex $points 0] $dbu]"
  } else {
    set port_where "[lindex $names end] [pcd_where [lindex $points end] $dbu] -> scan_out\[$chain\] [pcd_where $end $dbu]"
  }

  # Flop links
  set chain_longest 0.0
  set chain_where "none"
  set chain_total 0.0
  for {set index 1} {$index < [llength $points]} {incr index} {
    set length [pcd_distance [lindex $points [expr {$index - 1}]] [lindex $points $index] $dbu]
    set chain_total [expr {$chain_total + $length}]
    if {$length > $chain_longest} {
      set chain_longest $length
      set chain_where "[lindex $names [expr {$index - 1}]] [pcd_where [lindex $points [expr {$index - 1}]] $dbu] -> [lindex $names $index] [pcd_where [lindex $points $index] $dbu]"
    }
  }
  puts [format "scan_links: chain %2d: %5d flops, in %6.1f um, out %6.1f um, flop links longest %6.1f um, total %8.1f um" \
    $chain [llength $points] $first $last $chain_longest $chain_total]
  puts "scan_links: chain $chain longest port link: $port_where"
  puts "scan_links: chain $chain longest flop link: $chain_where"
  lappend records [list $chain $port $chain_longest]

  incr flops [llength $points]
  incr links [expr {[llength $points] - 1}]
  set total_flop [expr {$total_flop + $chain_total}]
  set total_port [expr {$total_port + $first + $last}]
  if {$chain_longest > $longest_flop} {
    set longest_flop $chain_longest
    set longest_flop_where "chain $chain: $chain_where"
  }
  if {$port > $longest_port} {
    set longest_port $port
    set longest_port_where "chain $chain: $port_where"
  }
}

# Compare the port links with the longest flop link of all chains, or of each chain's own
set rule overall
if {[info exists ::env(PCD_LINK_RULE)] && $::env(PCD_LINK_RULE) ne ""} {
  set rule $::env(PCD_LINK_RULE)
}
if {$rule ni {overall chain}} {
  error "scan_links: PCD_LINK_RULE must be overall or chain, not '$rule'"
}
set chain_failures {}
foreach record $records {
  lassign $record chain port chain_longest
  if {$port > $chain_longest} {
    lappend chain_failures [format "chain %d: port link %.1f um is longer than its longest flop link %.1f um" $chain $port $chain_longest]
  }
}
puts [format "scan_links: %d flops, %d flop links, %.0f um of flop links, %.0f um of port links, %.0f um in all" \
  $flops $links $total_flop $total_port [expr {$total_flop + $total_port}]]
puts [format "scan_links: longest flop link %.1f um, %s" $longest_flop $longest_flop_where]
puts [format "scan_links: longest port link %.1f um, %s" $longest_port $longest_port_where]
puts "scan_links: [llength $chain_failures] of $chains chains have a port link longer than their own longest flop link"
set failures {}
if {$longest_port > $longest_flop} {
  lappend failures [format "longest port link %.1f um is longer than the longest flop link %.1f um" $longest_port $longest_flop]
}
if {$rule eq "chain"} {
  set failures [concat $failures $chain_failures]
} else {
  foreach failure $chain_failures { puts "scan_links: note: $failure" }
}

if {[info exists ::env(PCD_OUT)]} {
  file mkdir $::env(PCD_OUT)
  set out [open $::env(PCD_OUT)/scan_links.result w]
  puts $out [expr {[llength $failures] ? "FAIL" : "PASS"}]
  foreach failure $failures { puts $out $failure }
  close $out
}
foreach failure $failures { puts "scan_links: FAIL: $failure" }
if {[llength $failures]} {
  error "scan_links: port links longer than the $rule rule allows"
}
puts "scan_links: PASS ($rule rule)"
