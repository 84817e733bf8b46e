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

.. code-block:: text

   OPEN electrical, slack, ir, routing, rtl (each on signoff/pending)
   figures: setup_slack_ns=0.007312 hold_slack_ns=-0.014854 power_mw=78.252 die_area_um2=50053 cell_area_um2=8244
   SIGNOFF OPEN pcd_top (not signed off): 23 passed; open: rtl, routing, ir, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

=======================  ==========  ==========  ==========
slack                    SS          TT          FF
=======================  ==========  ==========  ==========
setup, functional        +7.3 ps     +127.1 ps   +186.3 ps
hold, functional         +18.8 ps    +7.0 ps     +0.4 ps
setup, shift             +1905 ps    not read    not read
hold, shift              +5.1 ps     -4.1 ps     -14.9 ps
=======================  ==========  ==========  ==========

The worst functional hold is ``hresetn`` into ``u_ahb_sub/hreset_history[0]``
at FF (+0.4 ps), and the worst SRAM input hold is bank 3's at +4.7 ps. The
shift hold misses are one link, ``scan_in[0]`` into the first flop of chain 0,
whose hold the functional SDC cuts, so the flow never repaired it.

The other misses, each a row of ``signoff/pending``: slew over 0.32 ns on 60
pins at SS (worst 0.422 ns, in the gather channel west of bank 1);
``scan_in[15]`` and ``scan_out[15]`` without a port buffer; static drop of
4.70% on VDD and 4.28% on VSS, worst at the list banks; one M4 spacing marker
where the list banks abut; and the ``rtl`` check, which gave 159 differing
registers on the first pass's clock-tree database and 567 registers and 40
SRAM inputs here, on two layouts that ``equiv`` proves equal to the same
synthesized netlist. DRC found nothing, and LVS passed by tracing the GDS's
metal to the cells' pins (the kit has no device deck).

Not run
-------

``make signoff`` from a clean checkout, and the ECO for slew, port buffers and
the scan input link.
