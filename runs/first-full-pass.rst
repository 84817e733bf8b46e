First full pass to GDS
======================

This run took the RTL of commit 4f1ffe0 (the frozen RTL) from synthesis to the
GDS at 8 threads, with the flow of commit 453a533 (``make finish
PCD_THREADS=8``, in its own work folder, later moved to ``build/flow``), and
then through the whole ``signoff run signoff/pcd_top.toml`` and the project's
own checks (``scripts/own_checks.sh``). The flow ran from synthesis up in one
checkout, not from a clean clone. Its placement repeated the first pass's to
the picosecond (placed WNS +7.7 ps, 57,983 instances).

Stages
------

=====================  ====================================================================
stage                  result
=====================  ====================================================================
synthesis              54,032 cells, 21,201 um2 of Liberty area (14,667 um2 of SRAM)
floorplan              die 387.504 x 129.168 um, starting utilization 46.07%
placement              WNS +7.7 ps at the slow corner with ideal clocks
clock tree             903 clock buffers; SRAM buffers 12 to 60 ps ahead of the flops near each bank
post-tree repair       from -18.6 ps setup and -30.7 ps hold to +0.1 ps and +20.0 ps; 4,528 hold buffers
global route           no overflow; after repair -2.1 ps setup (4 endpoints), 263 more hold buffers
detailed route         19,429 markers after the first iteration, 1 left after 64 (see Routing)
finish                 design area 23,049 um2 (48% of the core before fill), GDS 102 MB
=====================  ====================================================================

The SRAM clock buffers (``flow/sram_clock.tcl``), at the slow corner with
placement parasitics:

.. code-block:: text

   sram_clock: u_compute/u_weight_store/u_weight_bank/u_macro clk 404 ps, nearby flops 438 ps (target 398)
   sram_clock: u_control/u_list_l0/u_sram/u_macro clk 395 ps, nearby flops 448 ps (target 408)
   sram_clock: u_control/u_list_l1/u_sram/u_macro clk 392 ps, nearby flops 442 ps (target 402)
   sram_clock: u_frontend/u_row_store/u_row_bank0/u_macro clk 413 ps, nearby flops 442 ps (target 402)
   sram_clock: u_frontend/u_row_store/u_row_bank1/u_macro clk 381 ps, nearby flops 423 ps (target 383)
   sram_clock: u_frontend/u_row_store/u_row_bank2/u_macro clk 404 ps, nearby flops 440 ps (target 400)
   sram_clock: u_frontend/u_row_store/u_row_bank3/u_macro clk 458 ps, nearby flops 470 ps (target 430)

Before repair the worst hold was -30.7 ps, against -100.6 ps in the first pass
with the banks on leaf nets, and the hold buffers fell from 11,193 to 4,528.
The repair's reported endpoints were mostly SI pins of the scan chains, which
the flow's hold margin of 20 ps covers on every link; how many of the buffers
sit on scan links was not counted.

M6 over the banks (design review finding R10), from the guides of this global
route:

.. code-block:: text

   congestion_map: R1  x   89.0 to  122.0 um: M6 use mean  27.1%, 99th percentile  67.4%, worst gcell  67.4%
   congestion_map: W   x  124.0 to  157.0 um: M6 use mean  27.0%, 99th percentile  67.4%, worst gcell  67.4%
   congestion_map: R2  x  279.0 to  312.0 um: M6 use mean  28.9%, 99th percentile  67.4%, worst gcell  78.6%

.. image:: congestion_m6_final.png

.. image:: pcd_top_routed.png

The picture is the routed database before fill (``5_2_route.odb``), since the
filler cells hide the rest.

Sign-off
--------

The whole ``signoff run signoff/pcd_top.toml`` ran twice on this layout, at
10 and 12 jobs. The first run used the shift SDC before its clock-crossing
exceptions. In the shift mode it failed hold on 205 to 408 endpoints, worst
-244.5 ps from ``hresetn`` into ``u_hreset_core_sync/stage1``, all on the
functional paths between the clocks, which carry nothing in shift because no
chain crosses between the clocks. The shift SDC now bounds those paths to the
shift period and cuts their hold as the functional SDC does, and cuts the hold
of ``core_rst_n`` into the synchronizers' first stages, which ``test_mode``
bypasses. Holding ``scan_en`` at 1 by case analysis was tried first and
changed no hold result, because the scan flops' D checks are not conditioned
on SE.

The second run, with ``--record``, gave the verdict and the figures below.

During the first run, a ``make views`` with another thread count started
synthesis again in the work folder and deleted the synthesized netlist that
``files.synth`` names. The run's size check had read it before. The netlist
was restored from the first pass's copy, and a fresh synthesis of the same
commit in a separate folder gave a byte-for-byte identical file. The second
run read only the restored files.
