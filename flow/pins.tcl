# pcd_top pin sides

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {[$die dy] / double($dbu)}]

# Sort the ports by interface
set north {}
set south {}
set west {}
set scan {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  switch -glob -- $name {
    pix_* { lappend north $name }
    det_* { lappend south $name }
    core_clk {}
    scan_in* - scan_out* { lappend scan $name }
    ahb_* - hclk - hresetn - core_rst_n - scan_en - test_mode { lappend west $name }
    default { error "pins: no side planned for port $name" }
  }
}
puts "pins: [llength $north] north, [llength $south] south, [expr {[llength $west] + [llength $scan] + 1}] west"

# Place the streams on their edges
set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $south -region bottom:*

# Keep core_clk mid-west, where its trunk starts
set middle [expr {$die_height / 2.0}]
set_io_pin_constraint -pin_names core_clk -region left:[expr {$middle - 2.0}]-[expr {$middle + 2.0}]

# Hold the chains' ports to the south end of the west edge
# They have no connection until the stitch, so the pin placer would put them anywhere; at the north end
# the nearest core_clk flops lay 143 to 164 um away, while the gather channel west of u_row_bank1 lies
# within about 80 um of this corner.
set_io_pin_constraint -pin_names $scan -region left:2-30
set_io_pin_constraint -pin_names $west -region left:*
