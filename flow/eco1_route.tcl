# Detailed route of the ECO's nets
#
# PCD_ECO_ROUTE=incremental (the default) routes the nets that lost their wires in the edit
# (flow/eco1.tcl): the other nets keep their wires, which stand as obstacles, and lose their global
# routes, since the detailed router routes every net that has one. PCD_ECO_ROUTE=full removes every
# signal wire and routes the whole layout again on the kept global routes.
#
# The detailed router can stop on DRT-1231 (a pin without an access point) at a pin of a net that the
# edit did not touch. flow/flow.mk then writes that pin into route_rip.txt and starts this stage
# again; the nets of the listed pins lose their wires here and are routed again with the ECO's nets.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_9_eco1_grt.odb 5_9_eco1_grt.sdc
set out $::env(PCD_OUT)
set block [ord::get_db_block]

set route_mode [expr {[info exists ::env(PCD_ECO_ROUTE)] ? $::env(PCD_ECO_ROUTE) : "incremental"}]
if {$route_mode ni {incremental full}} { error "eco1_route: PCD_ECO_ROUTE is $route_mode, not incremental or full" }

# Nets of the pins where an earlier attempt stopped
set rip_file $out/route_rip.txt
set ripped {}
if {[file exists $rip_file]} {
  set handle [open $rip_file]
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {$line eq ""} continue
    if {![regexp {^(.*)/([^/]+)$} $line -> inst_name mterm]} { error "eco1_route: can't read pin $line in $rip_file" }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "eco1_route: no instance $inst_name (from $rip_file)" }
    set iterm [$inst findITerm $mterm]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco1_route: pin $line has no net" }
    set net [$iterm getNet]
    if {![llength [$net getGuides]]} { error "eco1_route: net [$net getName] of $line has no global route" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend ripped [$net getName]
    puts "eco1_route: net [$net getName] of pin $line loses its wires (stop of an earlier attempt)"
  }
  close $handle
}

set rerouted {}
set kept 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {$route_mode eq "full"} {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  if {[$net getWire] eq "NULL"} {
    if {[llength [$net getGuides]]} {
      lappend rerouted [$net getName]
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "eco1_route: net [$net getName] has neither wires nor a global route"
    }
    continue
  }
  $net clearGuides
  incr kept
}
puts "eco1_route: route mode $route_mode, [llength $rerouted] nets to route ([llength $ripped] from earlier stops), $kept nets keep their wires"
set handle [open $out/rerouted.txt w]
foreach name [lsort $rerouted] { puts $handle $name }
close $handle

set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $out/eco1_route_drc.rpt -output_maze $out/eco1_maze.log -verbose 1
if {![design_is_routed]} { error "eco1_route: the layout has unrouted nets" }
check_antennas -report_file $out/eco1_antennas.rpt

orfs_write_db $::env(RESULTS_DIR)/5_2_route_dr.odb
file copy -force $::env(RESULTS_DIR)/5_9_eco1_grt.sdc $::env(RESULTS_DIR)/5_1_grt.sdc
set handle [open $out/eco1_route.summary w]
puts $handle "routed [clock format [clock seconds] -gmt 1]"
puts $handle "mode $route_mode"
puts $handle "nets_routed [llength $rerouted]"
puts $handle "nets_ripped_after_stops [llength $ripped]"
close $handle
