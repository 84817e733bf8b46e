# Before the clock tree

# Estimate clock wires on M5, whose resistance the tree will mostly see, in place of the
# platform's average of all layers.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net, so that the tree builder doesn't put them
# on a macro tree of their own. post_cts.tcl hangs them on the register tree.
set ::pcd_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram7_* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} { error "pre_cts: [$inst getName] has no clock net" }
  lappend ::pcd_sram_clocks [list [$inst getName] [$net getName]]
  $iterm disconnect
}
puts "pre_cts: [llength $::pcd_sram_clocks] SRAM clock pins taken off the clock net"
if {[llength $::pcd_sram_clocks] != 7} { error "pre_cts: expected 7 SRAMs" }
