# Synthesis with register names
#
# The stock script names each flop after the register bit it holds with the cell type as a
# suffix (count[3]$_DFF_P_). Equivalence and the RTL comparison pair registers by name, so
# just before flop mapping every flop takes the plain name of its register bit, unless a
# cell of that name already exists. The mapping, resizing, scan swap and later steps keep
# instance names.

proc dfflibmap {args} {
  set list_file $::env(OBJECTS_DIR)/flops.list
  yosys tee -q -o $list_file select -list t:\$_*FF*_
  set handle [open $list_file]
  set lines [split [read $handle] "\n"]
  close $handle

  # Group the flops by module
  set flops [dict create]
  foreach line $lines {
    set line [string trim $line]
    if {$line eq ""} continue
    set slash [string first / $line]
    if {$slash < 0} { error "synth: no module in flop entry '$line'" }
    dict lappend flops [string range $line 0 [expr {$slash - 1}]] [string range $line [expr {$slash + 1}] end]
  }

  # Strip the cell-type suffix
  set renamed 0
  set kept 0
  dict for {module cells} $flops {
    yosys cd $module
    foreach cell $cells {
      if {![regexp {^(.*)\$_[A-Z0-9]+_[A-Z0-9]+_$} $cell -> plain] || [string match {$*} $cell]} {
        incr kept
        continue
      }
      if {[catch {yosys rename $cell $plain}]} {
        incr kept
        continue
      }
      incr renamed
    }
    yosys cd
  }
  puts "synth: $renamed flops renamed to their register bits, $kept kept"

  yosys dfflibmap {*}$args
}

# Keep registers as written
# FSM recoding gives stream_state's flops private names, and a register merged into a
# memory's read port comes back as a private copy once the memory is mapped
# (retire_pointer for table_level). The RTL comparison pairs registers by name.
proc synth {args} {
  yosys setattr -set fsm_encoding {"none"} w:stream_state
  if {$::env(DESIGN_NAME) ne "pcd_top_x32" || $args ne {-run :fine}} {
    yosys synth -nordff {*}$args
    return
  }

  # Map the adder tree's group sums to registers before the memory passes widen them
  # At 32 lanes opt_mem_widen made the 8 entries two 72-bit words, whose registers the RTL comparison
  # can't pair by name. pcd_top's 4 entries keep their names, and its synthesis stays as released.
  yosys synth -nordff -run :coarse
  yosys memory_collect pcd_adder_tree*/group_sum
  yosys memory_map pcd_adder_tree*/group_sum
  yosys synth -nordff -run coarse:fine
}

source $::env(SCRIPTS_DIR)/synth.tcl
