# Slack-driven SLVT swap

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PCD_ODB)
read_sdc $::env(PCD_SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Repair setup with LVT and RVT alone
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_last_gasp -sequence "unbuffer,sizeup,swap,buffer"
puts "vt_swap: after repair, slow-corner WNS [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] ps"

# Swap to SLVT where slack is still short
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_last_gasp -sequence "vt_swap"

# Keep flops and clock gates LVT
# The swap move ignores the dont-use list, so flops that it took to SLVT are returned here.
set block [ord::get_db_block]
set db [ord::get_db]
set returned 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF|ICG)} $master] || ![regsub {_ASAP7_75t_SL$} $master _ASAP7_75t_L base]} continue
  $inst swapMaster [$db findMaster $base]
  incr returned
}
puts "vt_swap: $returned flops and clock gates returned to LVT"

# Legalize and save
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "vt_swap: after swap, slow-corner WNS [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] ps"
write_db $::env(PCD_OUT)/3_place_vt.odb
