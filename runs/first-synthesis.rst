First synthesis and the number of lanes
=======================================

The full RTL was synthesized by the flow's Yosys step (slang front end,
hierarchy kept, ASAP7 LVT at the slow corner, 909 ps) once with the planned
``LANES`` = 32 and once with ``LANES`` = 16, the only other value that the
32-weight word fits. The counts are the flow's ``synth_stat`` totals before the
scan swap, with the SRAMs counted as one cell each.

.. code-block:: text

   LANES = 32:  64732 cells, 2.25E+04 um2 (14,667 um2 of it SRAMs)
   LANES = 16:  54104 cells, 21210.886620 um2 (14,667 um2 of it SRAMs)

==========  ======  =====================  =======================
lanes       cells   standard-cell area     distance from 50,000
==========  ======  =====================  =======================
32          64,732  about 7,800 um2        +14,732 (+29%)
16          54,104  6,544 um2              +4,104 (+8%)
==========  ======  =====================  =======================

Each lane costs about 660 cells. The rest does not scale with the lanes: the
four gather pipelines with their capture and shifter registers, the two
512-bit window buffers, the 256-bit weight and write assembly registers, the
counters and the crossing, about 9,100 flops in all at 32 lanes.

Decision: ``LANES`` = 16, whose count lies nearer the planned 50,000 cells.
The workload then needs 5,411 cycles per 1000 pixels against the 6,000 that
96/``LANES`` allows. At 16 lanes the block carries 183 Mpixel/s at the
required rate, which is 18.9 frames/s of 4K and not the 30 that 32 lanes would
carry. The specification records this under Size and Throughput budget.

Not run: a placement of the 32-lane netlist.
