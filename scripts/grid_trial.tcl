# Power grid trial: rebuild the grid of a placed database from a pdn script and solve static
# drop with cell power spread by area (PCD_STD_MW in all) and the SRAMs' analysis powers.
# A trial for comparing grids, not a sign-off figure: the sign-off drop comes from 'signoff run'.
# Usage: PLATFORM_DIR=... PCD_ODB=3_place.odb PCD_PDN=pdn.tcl PCD_STD_MW=45.3 PCD_OUT=dir openroad -exit grid_trial.tcl
read_db $::env(PCD_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {$::env(PCD_PDN) ne ""} {
foreach n {VDD VSS} {
  set net [$block findNet $n]
  foreach sw [$net getSWires] { odb::dbSWire_destroy $sw }
  foreach bt [$net getBTerms] { foreach p [$bt getBPins] { odb::dbBPin_destroy $p } }
}
source $::env(PCD_PDN)
pdngen
}
# No Liberty: the powers are set per instance. Layer resistance from the platform's RC table
# (kohm per um at minimum width, or kohm a cut) and M8 and M9 from the flow's own setting,
# turned into the solver's ohms a square and ohms a cut.
set dbu [$block getDbUnitsPerMicron]
foreach file [list $::env(PLATFORM_DIR)/setRC.tcl [file join [file dirname [info script]] .. flow layer_rc.tcl]] {
  set f [open $file]
  foreach line [split [read $f] "\n"] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+)} $line -> name r]} {
      set layer [$tech findLayer $name]
      $layer setResistance [expr {$r * 1000.0 * [$layer getWidth] / $dbu}]
    } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> name r]} {
      [$tech findLayer $name] setResistance [expr {$r * 1000.0}]
    }
  }
  close $f
}
foreach name {M1 M5 M8 M9 V1 V8} { puts "grid_trial: $name [format %.3f [[$tech findLayer $name] getResistance]] ohm" }
set area 0.0
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  if {[string match fakeram* [$m getName]]} continue
  if {[string match *FILL* [$m getName]] || [string match *TAP* [$m getName]] || [string match *DECAP* [$m getName]]} continue
  set area [expr {$area + [$m getWidth]*[$m getHeight]}]
}
set per [expr {$::env(PCD_STD_MW)*1e-3/$area}]
foreach inst [$block getInsts] {
  set m [$inst getMaster]; set mn [$m getName]
  if {$mn eq "fakeram7_256x256"} { psm::set_inst_power $inst [sta::cmd_scene] 6.0e-3; continue }
  if {$mn eq "fakeram7_256x32"} { psm::set_inst_power $inst [sta::cmd_scene] 1.5e-3; continue }
  if {[string match *FILL* $mn] || [string match *TAP* $mn] || [string match *DECAP* $mn]} continue
  psm::set_inst_power $inst [sta::cmd_scene] [expr {$per*[$m getWidth]*[$m getHeight]}]
}
# Feed VDD over the whole length of its M9 straps, as bumps above them would
set vdd [$block findNet VDD]
foreach bt [$vdd getBTerms] { foreach p [$bt getBPins] { odb::dbBPin_destroy $p } }
set bt [lindex [$vdd getBTerms] 0]
if {$bt eq ""} { set bt [odb::dbBTerm_create $vdd VDD_src] }
set pin [odb::dbBPin_create $bt]
set m9 [$tech findLayer M9]
foreach sw [$vdd getSWires] { foreach b [$sw getWires] {
  if {[$b isVia]} continue
  if {[$b getTechLayer] ne $m9} continue
  odb::dbBox_create $pin $m9 [$b xMin] [$b yMin] [$b xMax] [$b yMax]
} }
$pin setPlacementStatus FIRM
puts "grid_trial: [llength [$pin getBoxes]] source boxes on M9"
foreach n {VDD VSS} { set_pdnsim_net_voltage -net $n -voltage [expr {$n eq "VDD" ? 0.7 : 0}] }
analyze_power_grid -net VDD -voltage_file $::env(PCD_OUT)/VDD.voltage.csv
