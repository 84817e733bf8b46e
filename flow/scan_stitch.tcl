# Scan chain stitching

set block [ord::get_db_block]
set chains 16

# Trace a clock pin back to its port through clock gates and buffers
proc pcd_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Sort the scan flops by clock domain
set domains [dict create core_clk {} hclk {}]
set by_name [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [pcd_clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $clock]} {
    error "scan_stitch: [$inst getName] is clocked from '$clock'"
  }
  dict set by_name [$inst getName] $inst
  dict set domain_of [$inst getName] $clock
}

# Keep each synchronizer's stages together, first stage ahead, so that no chain ends on a first stage
set follower [dict create]
dict for {name inst} $by_name {
  if {![regexp {^(.*)stage1(\W.*)?$} $name -> prefix]} continue
  foreach other [dict keys $by_name ${prefix}stage2*] {
    dict set follower $name [dict get $by_name $other]
  }
}
set units [dict create core_clk {} hclk {}]
dict for {name inst} $by_name {
  if {[regexp {^(.*)stage2(\W.*)?$} $name -> prefix] && [llength [dict keys $follower ${prefix}stage1*]]} continue
  lassign [$inst getLocation] x y
  set members [list $inst]
  if {[dict exists $follower $name]} {
    lappend members [dict get $follower $name]
  }
  dict lappend units [dict get $domain_of $name] [list $x $y $members]
}

# Order the core_clk units in vertical stripes, one chain each, and give hclk the last chain
# The scan ports of chain 15 are timed on hclk in both modes, so the hclk registers must be on that chain.
set core_units [lsort -integer -index 0 [dict get $units core_clk]]
set count [llength $core_units]
set orders {}
for {set chain 0} {$chain < $chains - 1} {incr chain} {
  set first [expr {$count * $chain / ($chains - 1)}]
  set last [expr {$count * ($chain + 1) / ($chains - 1) - 1}]
  set stripe [lsort -integer -index 1 [lrange $core_units $first $last]]
  if {$chain % 2} {
    set stripe [lreverse $stripe]
  }
  lappend orders $stripe
}
lappend orders [lsort -integer -index 1 [lsort -integer -index 0 [dict get $units hclk]]]

# Connect each chain from scan_in to scan_out
set ties {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    error "scan_stitch: no scan_in or scan_out for chain $chain"
  }
  set previous [$input getNet]
  set length 0
  foreach unit [lindex $orders $chain] {
    foreach inst [lindex $unit 2] {
      set scan_in [$inst findITerm SI]
      set old [$scan_in getNet]
      if {$old ne "NULL"} {
        lappend ties $old
        $scan_in disconnect
      }
      $scan_in connect $previous
      set previous [[$inst findITerm QN] getNet]
      incr length
    }
  }
  set old [$output getNet]
  if {$old ne "NULL"} {
    lappend ties $old
    $output disconnect
  }
  $output connect $previous
  puts "scan_stitch: chain $chain holds $length flops"
}

# Remove the tie cells and nets that only served the scan inputs and outputs
set removed 0
foreach net [lsort -unique $ties] {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} continue
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
    incr removed
  }
  odb::dbNet_destroy $net
}
puts "scan_stitch: $removed tie cells removed"

# Buffer the scan ports that meet a flop directly
# buffer_ports ran before the chains existed, so a port whose old net had no load got no buffer.
set db [ord::get_db]
set port_buffer [$db findMaster BUFx2_ASAP7_75t_R]
set buffered 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match {scan_in\[*} $name] && ![string match {scan_out\[*} $name]} continue
  set net [$bterm getNet]
  set logic {}
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { lappend logic $iterm }
  }
  if {![llength $logic]} continue
  set label [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block $port_buffer port_buffer_$label]
  set inner [odb::dbNet_create $block port_net_$label]
  if {[string match scan_in* $name]} {
    foreach iterm $logic {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  set location [$bterm getFirstPinLocation]
  $buffer setLocation [lindex $location 1] [lindex $location 2]
  $buffer setPlacementStatus PLACED
  incr buffered
}
puts "scan_stitch: $buffered scan ports buffered"

# Connect the supplies of the buffers that timing-driven placement added
global_connect
