Placement of pcd_top
====================

These runs took pcd_top's own RTL through synthesis, floorplan, scan swap and
stitching, global and detailed placement, repair and the slack-driven Vt swap,
with the slow and fast corners loaded, the clock gates from the RTL, 5% OCV (10%
on the SRAMs, whose views are typical only) and the specification's
uncertainties. Clocks are ideal at this stage, so the hold figures carry no
weight yet. Each run used 6 threads (``make place PCD_THREADS=6``).

Runs
----

=================  =====================================  ==========  =========  ===========  ========
run                netlist                                placed WNS  TNS        after swap   SLVT
=================  =====================================  ==========  =========  ===========  ========
placement-rtl-0    32 lanes, first constraints            -401.1 ps   -31.35 ns  not read     not read
placement-rtl-1    16 lanes, per-group reset registers    -52.6 ps    -52.6 ps   +6.1 ps      0%
placement-rtl-2    16 lanes, registered pix_tready        +10.8 ps    0          +9.2 ps      0%
placement-rtl-3    16 lanes, decimator guard assertion    -18.5 ps    -168.2 ps  +0.5 ps      0.00%
=================  =====================================  ==========  =========  ===========  ========

The last run's floorplan and placement, from ``flow/floorplan.py`` and
``scripts/check_floorplan.py``:

.. code-block:: text

   floorplan: 54078 standard cells (8270 scan flops), 7364 um2; SRAMs 14667 um2
   floorplan: die 387.666 x 129.222 um, core 383.346 x 124.740 um
   floorplan: starting utilization 46.07% (target 46%)
   check_floorplan: placed utilization 46.29% (cells, taps and SRAMs over the core)
   check_floorplan: chains starting at scan_in: 16 (expected 16)
   count_slvt: SLVT share 0.00% against a cap of 25%

placement-rtl-0
---------------

Every failing endpoint started at the core reset synchronizer or at
``hresetn``:

.. code-block:: text

   hresetn port -401.1
   u_core_reset_sync/stage2$_DFF_P_ det_tvalid -155.3
   u_core_reset_sync/stage2$_DFF_P_ u_control/u_scheduler/guard_lists[3]$_SDFF_PP0_ -133.0

``hresetn`` carries the AHB input delay of 1.25 ns into the core copy's
synchronizer, which the clock-pair bound of 909 ps could never meet. That path
now has its own bound of one ``hclk`` period, since the core copy only has to
see the reset within the three ``hclk`` edges before the ``hclk`` side clears its
request toggle. The synchronized core reset drove about 9,000 synchronous
resets from one flop across the die. Each unit group now has its own reset
register, which costs one cycle of reset latency (the ports now fall within
three ``core_clk`` cycles of ``core_rst_n``). Register-to-register paths had
positive slack. ``LANES`` then became 16 (see the first-synthesis record).

placement-rtl-1
---------------

One endpoint failed, ``pix_tuser`` to ``pix_tready`` at -52.6 ps. That path
was combinational, and the 360 ps budgets on both sides left 159 ps for the
input buffer, the gating logic and the output buffer. ``pix_tready`` is now
driven by registers alone, and a ``pix_tuser`` beat waits in the two-beat input
buffer.

placement-rtl-2 and -3
----------------------

Run 2 met setup at placement with 10.8 ps to spare and needed no SLVT. Run 3
differs from it only by an assertion in the decimator, which leaves the logic
unchanged but renames nets, and its placement came out 29 ps worse on a
different path, the decimator's ring-guard compare into the bank address
register:

.. code-block:: text

   u_frontend/u_decimator/word_row[3]   ->  eight MAJx2 (13-bit compare)  ->  held0
     ->  u_frontend/u_row_store/bank_address[21]/D     arrival 861.7 ps, required 843.2 ps

The same path had 8 ps of slack in run 2. The next RTL change should register
the three guard compares, computed from the incoming word's row, so that the bank
address mux starts from a flop. The spread between runs 2 and 3 also shows that
placement slack is only good to about 30 ps at this stage.

The layout picture (``runs/pcd_top_placed.png``) shows the logic packed into the
spine and the north band at its middle, with the capture and shifter clusters
at the foot of each gather channel and the north band over banks 0, 1, 2 and 3
nearly empty. The global-route congestion map has not been read yet.

Not run: clock tree, global and detailed routing, hold repair, parasitic
extraction and any sign-off timing. The SRAM timing rests on typical-only
views, so every figure above is an estimate.
