RTL check: registers without a partner
======================================

The sign-off ``rtl`` check compares the netlist with the RTL register by
register. On every pass so far it failed, with a count that moved with the
layout (159, 567, 436, 437 registers). The check was run alone
(``signoff run ... --only rtl``, 4 threads) on three databases of this
session, through a copy of the configuration whose ``odb`` pointed at the
database named below.

Cause
-----

On the floorplan database of the frozen RTL with the flow of commit 777eb96,
the check failed as on the final databases:

.. code-block:: text

   fail registers: 566 of 8180 registers' next states differ from the RTL
   fail macros: 40 of 1421 macro inputs differ from the RTL: u_control.u_list_l1.u_sram.u_macro/addr_in[0] ...
   note: 111 registers of the RTL have no partner: ev_positive[1], ev_positive[0], ev_window[1], ev_window[0], u_control.l1_push_entry[30] and 106 more
   note: 76 registers of the final netlist have no partner: u_control.u_det_out.entry_record[0][100] ...

``points.txt`` sorts the unpaired registers into five groups:

==========================================  ===========  =============================================
registers                                   without a    cause
                                            partner
==========================================  ===========  =============================================
``u_det_out.entry_record`` (4 x 64 bits)    58 RTL,      the unpacked array is named ``[0..3][0..63]``
                                            64 netlist   by the check's reader and ``[0..1][0..127]``
                                                         by synthesis
``l1_push_entry`` in the scheduler          31 RTL       the same data and enable as ``l0_push_entry``,
                                                         merged into it by synthesis
``result_score[31:22]``, ``sum_value1``     13 RTL       copies of the sign bit, merged into bit 21 and
``[21:19]``                                              bit 18 by synthesis
``read_tag[14]``, ``reserve_l0``            2 RTL        copies of ``read_context`` and ``l1_pop``,
                                                         merged by synthesis
``ev_window``, ``ev_positive``, two flops   6 RTL,       named after the top-level net in the RTL and
each in the scheduler and the input port    10 netlist   after the scheduler's own net, or left with
                                                         private names, in the netlist
==========================================  ===========  =============================================

An unpaired register starts from an unrelated value on each side of the
comparison, so every register and macro input that it feeds differs. The 566
registers are that fanout: ``entry_record[1]`` (64), ``det_push_record`` (58),
``l0_push_entry`` (30), the counters of the register block (192), the level-1
list's head entry, pointers and count, and ``compare_score[31:22]`` (10),
which takes the merged sign copies. The 40 macro inputs are the address and
write data of the level-1 list bank, fed by ``l1_push_entry`` and the list
pointers.

Fix
---

Two changes were made, and the check was run after each on the synthesized
database (``1_synth.odb``):

* RTL: registers that synthesis merges are written once. The detection FIFO
  is a packed array, the scheduler keeps one ``push_entry`` for both lists
  and takes ``reserve_l0`` from ``l1_pop``, the dot-product array registers
  its upper half at its own width (``sum_high``) and leaves the context bit out
  of ``read_tag``, and the activation stage registers the score at 22 bits.
  Each output is then sign-extended or assigned as before, so the function,
  resets and pipeline depth stay the same.
* Synthesis (flow/synth.tcl): just before flop mapping, every flop whose name
  ends in the cell-type suffix of the stock script (``count[3]$_DFF_P_``) takes
  the plain name of its register bit, unless a cell or wire of that name
  exists. 8,124 flops were renamed and 119 kept their names (single-bit
  registers, whose plain name is their net's).

========================================  ====================  ===================
run                                       registers differing   registers without
                                                                a partner (RTL,
                                                                netlist)
========================================  ====================  ===================
frozen RTL, stock names, floorplan        566, and 40 macro     111, 76
                                          inputs
RTL change, stock names, synthesis        351                   6, 10
RTL change and plain names, synthesis     0 (PASS, 7 of 7)      0, 65 netlist only
========================================  ====================  ===================

With both changes the check passed in 595 s. Its notes say that 19 of 26,169
compare points rest on 20,000 random cycles (``write_pair`` and bits 62:57 of
the FIFO's next records), and that the address inputs of row bank 3 and 1,111
other points are always X in the RTL's random cycles and so not compared
there. 65 netlist registers (``write_data1``, ``sum_high`` and the adder tree's
``high_sum`` and ``low_sum``) are listed as having no RTL partner in the
passing run, without a failing point.

After placement
---------------

The same check on the closure pass's own databases, built with both changes
from a clean checkout:

==============================  ==============================================
database                        result
==============================  ==============================================
floorplan (scan flops swapped)  PASS, 7 of 7 items, 682 s
placement                       FAIL, 158 of 8219 registers differ; 8 RTL and
                                12 netlist registers without a partner
final (sign-off of the pass)    FAIL, 221 of 8218 registers differ; 10 RTL and
                                14 netlist registers without a partner; macro
                                inputs, outputs, clocks and resets pass
==============================  ==============================================

The unpaired registers after placement are the scheduler's ``ev_window`` and
``ev_positive`` (named after the top-level net in the RTL and after the
scheduler's own net in the netlist), ``retire_pointer[1:0]``, which has the
same name on both sides, and two flops each in the scheduler and the input
port that synthesis left with private names. Placement adds buffers (for
example ``place17306`` between ``ev_window[0]``'s flop and the inverter that
drives the top-level net), stitches the scan chains and resizes cells, and
``equiv`` has proved every final netlist so far equal to its synthesized one.
A netlist that passes before placement and fails after it, on names that
placement does not change, points at the check's pairing, so the row in
``signoff/pending`` stays a tool row with these figures, and
``scripts/rtl_lockstep.py`` keeps standing in. That is the third attempt on
this check (a packed FIFO array on the first pass, and the two changes here).

Not run
-------

The check was not run with plain names on the frozen RTL, so the share of
each change on its own is known only for the RTL change. No smaller design
that reproduces the loss at placement was built; the smallest case at hand
is this block's placed database against its floorplan database.

Scan inputs
-----------

The same check was run again, alone (``--only rtl``, 3 or 4 threads), on
databases derived from the closure pass's own, each made by a few lines of
OpenROAD from the database named in the first column. Every change below
leaves the function in the check's own functional mode unchanged: the check
holds ``scan_en`` at 0 (``[[inserted]]``), so a scan flop takes D and its
scan input (SI) is dead, and a net that nothing drives reads 0 by the check's
rule, as a tie-low cell does.

=====================================================  ========================================  ====================
database                                               change                                    result
=====================================================  ========================================  ====================
floorplan, synthesis buffers removed (as global        none (the base of the rows below)         PASS, 7 of 7, 729 s
placement does, 4,057 buffers)
the same                                               buffers on the 92 input and 101 output    PASS, 581 s
                                                       ports
the same                                               one buffer between ``ev_window[0]``'s     PASS, 714 s
                                                       flop and its inverter
the same                                               chains stitched by                        FAIL, 349 registers
                                                       ``flow/scan_stitch.tcl``
the same                                               every scan input moved from its tie cell  FAIL, 158 registers
                                                       to a net without a driver, ties removed
the same                                               the same, tie cells kept                  FAIL, 158 registers
the same                                               only the scan inputs of the 14 unpaired   FAIL, 158 registers
                                                       flops moved
the same                                               only the scan input of                    FAIL, 350 registers
                                                       ``u_control/u_scheduler/_5905_`` moved
the same                                               only the scan input of                    FAIL, 221 registers
                                                       ``ev_window[0]``'s flop moved
global placement (chains stitched)                     none                                      FAIL, 158 registers
the same                                               its 2,918 placement buffers removed       FAIL, 158 registers
placement                                              every scan input moved to a net without   FAIL, 158 registers
                                                       a driver
=====================================================  ========================================  ====================

Each failing run names the same registers without a partner as the closure
pass's final database (``ev_window``, ``ev_positive``, ``retire_pointer``,
``child_index`` and the private flops ``_5905_``, ``_5906_``, ``_1197_`` and
``_1198_``). ``_5905_`` and ``_5906_`` have the same D nets as
``retire_pointer[0]`` and ``retire_pointer[1]``: synthesis left two copies
of that register, which the check pairs while both scan inputs sit on tie
cells.

Finding: the check's verdict turns on the scan input of a single flop, a pin
that its own hold of ``scan_en`` makes dead; moving that one pin from a tie
cell to an undriven net, both of which read 0, takes the check from PASS to
FAIL with 221 or 350 registers. Buffering, port buffers and placement do not
change it. The smallest case at hand is therefore the floorplan database with
its synthesis buffers removed and one scan input moved; no smaller design was
built. The chains must drive the scan inputs, so the flow cannot give the
check what it pairs on: the row in ``signoff/pending`` stays a tool row with
these figures, and ``scripts/rtl_lockstep.py`` keeps standing in. This was the
fourth attempt on this check.

Fifth attempt
-------------

The registers that the check lost were those that synthesis had given a
private name or a second copy: a register merged into a memory's read port
and extracted again, the state flops of a recoded FSM, and two always-zero
bits merged into one flop. With synthesis keeping them as written and the
ring base counting without constant bits, the check passes on the stitched
floorplan, placed and final databases, and the tool row is gone (run record
*Release 1.2 pass*, section RTL check). The dead scan input found above still
turns the verdict when a register can be paired only by function; no
register needs that any more.
