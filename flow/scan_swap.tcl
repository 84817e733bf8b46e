# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Return the stock floorplan repair's SLVT cells to LVT
# That repair swaps Vt regardless of the dont-use list, and SLVT belongs only to the swap after timing repair.
set restored 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_SL$} $master _ASAP7_75t_L base]} continue
  set lvt [$db findMaster $base]
  if {$lvt eq "NULL" || ![$inst swapMaster $lvt]} {
    error "scan_swap: can't return [$inst getName] from $master to LVT"
  }
  incr restored
}
puts "scan_swap: $restored SLVT cells returned to LVT"

# Find the scan enable and create the scan-input tie net
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_swap: port scan_en has no net"
}
set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]
set tie_net [odb::dbNet_create $block scan_tie_lo]
set tie [odb::dbInst_create $block $tie_master scan_tie_lo_cell]
[$tie findITerm $tie_pin] connect $tie_net

# Replace every plain flop by the LVT scan flop of the same drive
# The plain and scan flops differ in their pins, so each flop is rebuilt rather than resized.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_\w+$} $master -> drive]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_L]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no SDFHx${drive}_ASAP7_75t_L for [$inst getName]"
  }
  set name [$inst getName]
  set module [$inst getModule]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  if {$module ne "NULL"} {
    $module addInst $scan
  }
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $tie_net
  incr swapped
}
puts "scan_swap: $swapped flops replaced by SDFH scan flops"

# Check that no plain flop is left
set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    puts "scan_swap: ERROR: [$inst getName] is still a [[$inst getMaster] getName]"
    incr left
  }
}
if {$left} {
  error "scan_swap: $left flops have no scan twin"
}

# Give every scan input its own tie cell
set tie_library [get_name [get_property [lindex [get_lib_cells [$tie_master getName]] 0] library]]
repair_tie_fanout -separation $::env(TIE_SEPARATION) $tie_library/[$tie_master getName]/$tie_pin
