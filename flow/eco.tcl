# ECO on the routed database
#
# PCD_ECO_STEP=shift: read the routed database with the shift-mode constraints and repair hold
#   there. The functional constraints cut hold on the scan ports, so the flow never sees the
#   scan_in links. Writes eco_shift.odb and the names of the nets and cells that it changed.
# PCD_ECO_STEP=func: read eco_shift.odb with the functional constraints, repair slew on the
#   extracted wires, buffer the scan ports that reach logic directly, legalize the new and
#   resized cells alone, route the changed nets again and write eco_func.odb.

source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(PCD_ECO_STEP)
set out $::env(PCD_OUT)
if {$step eq "shift"} {
  set odb $::env(RESULTS_DIR)/5_2_route_dr.odb
  set sdc $::env(PCD_SDC_SHIFT)
} elseif {$step eq "func"} {
  set odb $out/eco_shift.odb
  set sdc $::env(PCD_SDC_FUNC)
} else {
  error "eco: unknown PCD_ECO_STEP $step"
}
# As load_design does, but with the step's own constraints, read with the built tree
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb
set ::clock_tree_built 1
read_sdc $sdc
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} { source $::env(PLATFORM_DIR)/derate.tcl }
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} { set_dont_use $::env(DONT_USE_CELLS) }

# Extract the routed wires for both corners
proc eco_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(PCD_OUT)/$name.spef
  foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(PCD_OUT)/$name.spef }
}

# One line for each net: its pins, so that a change to a net's connections shows
proc eco_signatures {} {
  set sigs [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach it [$net getITerms] { lappend pins "[[$it getInst] getName]/[[$it getMTerm] getName]" }
    foreach bt [$net getBTerms] { lappend pins [$bt getName] }
    dict set sigs [$net getName] [lsort $pins]
  }
  return $sigs
}
proc eco_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}
proc eco_report {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -violators
  puts "eco:   slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
}

set_propagated_clock [all_clocks]
eco_extract ${step}_before
eco_report "$step mode before the ECO"

set sigs0 [eco_signatures]
set cells0 [eco_cells]

# The global router keeps track of what the edits change. The shift step routes nothing: the
# functional step routes both steps' changes together.
if {$step eq "func"} { global_route -start_incremental }

if {$step eq "shift"} {
  # Hold in shift: a small margin over sign-off's 8 ps of uncertainty, which the SDC holds already
  repair_timing -hold -hold_margin 10 -verbose
} else {
  # Slew and capacitance on the extracted wires, with a margin against the sign-off extraction
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  # Setup and hold on the extracted wires: the flow's last repair saw global-route estimates
  repair_timing -setup -setup_margin 2 -skip_last_gasp -verbose
  repair_timing -hold -hold_margin 5 -verbose
  # Scan ports that the chains joined after the flow buffered the ports
  foreach port [get_ports {scan_in[*] scan_out[*]}] {
    set name [get_full_name $port]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set buffered 1
    foreach it [$net getITerms] {
      set master [[$it getInst] getMaster]
      if {![string match BUF* [$master getName]]} { set buffered 0 }
    }
    if {$buffered} continue
    set loc [$bterm getFirstPinLocation]
    set x [expr {[lindex $loc 1] / double([$block getDbUnitsPerMicron])}]
    set y [expr {[lindex $loc 2] / double([$block getDbUnitsPerMicron])}]
    if {[string match scan_in* $name]} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -location [list $x $y] \
        -buffer_name eco_port_[string map {[ _ ] _} $name]
    } else {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -load_pins [get_ports $name] \
        -location [list $x $y] -buffer_name eco_port_[string map {[ _ ] _} $name]
    }
    puts "eco: buffered $name"
  }
}

# Find what changed: new and resized cells, and nets whose pins changed
set sigs1 [eco_signatures]
set cells1 [eco_cells]
set changed_cells {}
dict for {name info} $cells1 {
  if {![dict exists $cells0 $name] || [lindex [dict get $cells0 $name] 0] ne [lindex $info 0]} {
    lappend changed_cells $name
  }
}
set changed_nets {}
dict for {name pins} $sigs1 {
  if {![dict exists $sigs0 $name] || [dict get $sigs0 $name] ne $pins} { lappend changed_nets $name }
}
# The shift step's changes come along into the functional step
if {$step eq "func"} {
  set f [open $out/eco_shift.changes]
  foreach line [split [read $f] "\n"] {
    if {[llength $line] != 2} continue
    lassign $line kind name
    if {$kind eq "cell"} { lappend changed_cells $name } else { lappend changed_nets $name }
  }
  close $f
  set changed_cells [lsort -unique $changed_cells]
  set changed_nets [lsort -unique $changed_nets]
}
puts "eco: $step step: [llength $changed_cells] new or resized cells, [llength $changed_nets] changed nets"

# Legalize only the changed cells: fix the rest in place around detailed placement
set changed_set [dict create]
foreach name $changed_cells { dict set changed_set $name 1 }
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $changed_set [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED; lappend locked $inst }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Cells that legalization moved bring their nets along
foreach name $changed_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  foreach it [$inst getITerms] {
    set net [$it getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    lappend changed_nets [$net getName]
  }
}
set changed_nets [lsort -unique $changed_nets]

if {$step eq "shift"} {
  set f [open $out/eco_shift.changes w]
  foreach name $changed_cells { puts $f [list cell $name] }
  foreach name $changed_nets { puts $f [list net $name] }
  close $f
  orfs_write_db $out/eco_shift.odb
  exit
}

# Take the old wires off the changed nets, route them globally, then in detail
set destroyed 0
foreach name $changed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr destroyed }
}
puts "eco: took the wires off $destroyed nets"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set drt_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} { lappend drt_args -or_seed $::env(OR_SEED) }
detailed_route {*}$drt_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$drt_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_2_eco_antennas.log
if {![design_is_routed]} { error "eco: unrouted nets after the ECO" }
global_connect

eco_extract func_after
eco_report "func mode after the ECO"
orfs_write_db $out/eco_func.odb
