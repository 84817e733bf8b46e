Decimator: synthesized logic differed from the RTL
==================================================

The first mutant run could not start, because its baseline, the RTL as Yosys
reads it with no mutant, failed the workload run that the RTL itself passed:

.. code-block:: text

   error run: with no mutant on, run test=workload of pcd_tb does not pass on the RTL as Yosys reads it:
   BENCH FAIL: detection stream at 29408.0 ns: record 0: expected tlast 0 data 0x0000201c0000581e,
   seen tlast 0 data 0x000040600000576a

The flow synthesizes with the same slang front end, so the netlist would have
carried the same fault. Each unit group was then replaced in turn by its own
Yosys netlist (read_slang, proc, flatten and the same clean-up passes) while the
rest stayed RTL, and the workload run repeated:

=====================================================  ========
replaced unit                                          workload
=====================================================  ========
pcd_ahb_sub, pcd_reg_core, pcd_compute, pcd_control    pass
pcd_frontend                                           fail
pcd_decimator                                          fail
each other front-end module                            pass
=====================================================  ========

A side-by-side simulation of the decimator RTL and its netlist on random beats
differed from the twelfth cycle on, in bits 63:32 of the level-0 word. The
assembly register was written with a variable part-select,
``assembly[32*beat_column[2:0] +: 32]``, and the netlist kept only the write to
slot 0. The slot is now decoded by a generate loop with a constant part-select
each. After the change the side-by-side run showed no difference in 200,000
cycles, and the mutant baseline passed.

The same construct does not occur elsewhere in the RTL: every other
part-select write has a loop index or constant as its offset.
