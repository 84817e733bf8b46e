# Hand-off views of pcd_top

set out $::env(PCD_OUT)
set spef $::env(PCD_SPEF)

if {[info exists ::env(PLATFORM_TCL)] && $::env(PLATFORM_TCL) ne ""} {
  source $::env(PLATFORM_TCL)
}

# Physical views
if {$::env(PCD_VIEW) eq "physical"} {
  read_db $::env(PCD_ODB)
  write_abstract_lef -bloat_occupied_layers $out/pcd_top.lef

  # Leave M8 and M9 open outside the supply pins, so that the SoC can run its straps over the block
  # The abstract obstructs every layer, M8 and M9 included, but the block uses those two for power only.
  set handle [open $out/pcd_top.lef]
  set lines [split [read $handle] "\n"]
  close $handle
  set kept {}
  set in_obstruction 0
  set skip 0
  set dropped 0
  foreach line $lines {
    set word [lindex [string trim $line] 0]
    if {$word eq "OBS"} {
      set in_obstruction 1
    } elseif {$in_obstruction && $word eq "END"} {
      set in_obstruction 0
      set skip 0
    } elseif {$in_obstruction && $word eq "LAYER"} {
      set skip [expr {[lindex [string trim $line] 1] in {M8 M9}}]
    }
    if {$skip} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  if {!$dropped} { error "views: the abstract has no M8 or M9 obstruction to remove" }
  set handle [open $out/pcd_top.lef w]
  puts -nonewline $handle [join $kept "\n"]
  close $handle
  puts "views: $dropped lines of M8 and M9 obstruction removed from the abstract"

  # Drop fillers, decaps, taps and other cells without signal pins
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signal_pins
        }
      }
      set type [$master getType]
      if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type] || !$signal_pins} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $out/pcd_top.v
  puts "views: netlist leaves out [llength $physical_only] physical-only masters"

  # Extract the routed wires
  if {$spef ne ""} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PCD_RCX_RULES)
    write_spef $spef
  }
  exit
}

# Timing model of one corner
set corner $::env(PCD_VIEW)
foreach lib $::env(PCD_LIBS) {
  read_liberty $lib
}
read_db $::env(PCD_ODB)
puts "views: $corner corner from [llength $::env(PCD_LIBS)] Liberty files"

# Read the SDC as after the clock tree, without input drivers
# write_timing_model adds a clock port's driving cell to every arc, so the view SDC has no set_driving_cell.
set ::clock_tree_built 1
read_sdc $::env(PCD_VIEW_SDC)

# Annotate the wires
if {$spef ne ""} {
  read_spef $spef
  puts "views: wires from $spef"
} else {
  source $::env(PCD_WIRE_RC)
  estimate_parasitics -placement
  puts "views: wires estimated from placement"
}

write_timing_model -library_name pcd_top_$corner -cell_name pcd_top $out/pcd_top_$corner.lib
