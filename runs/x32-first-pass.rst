pcd_top_x32, first full pass
============================

This run is the derivative's first pass from synthesis to the GDS, in a fresh
clone at 8 threads (``make finish PCD_LEVEL=pcd_top_x32``), followed by the
whole ``signoff run signoff/pcd_top_x32.toml --record`` and the own checks. The
clone started at commit 91b4cc5 (synthesis and floorplan), stopped in detailed
placement (below), and took commit 304d67a, which kept synthesis, floorplan and
global placement by their unchanged input hashes and redid placement and every
later stage. The scan chains were stitched in stripe order: the port-aware
order of commit 593960e came after the pass had started.

Workload and RTL
----------------

On the RTL of release 1.2 at 32 lanes the workload ran at 2,965 cycles per 1000
pixels (``pixel_interval_lanes`` 94.9 against 96). The gather then starts only
when an array context is free. With ``EARLY_GATHER`` it starts once a window
buffer is free, and the workload runs at 2,758 cycles per 1000 pixels (88.3),
8% under the requirement, so no third window was added. ``pcd_top`` stays at
5,411 (86.6).

The parameter's first form, ``(start_ready | EARLY_GATHER)`` in the scheduler,
changed ``pcd_top``'s synthesis: the scheduler mapped to 3,319 cells against
3,271 in release 1.2, every other module and every flop name equal. Two
trial syntheses showed that line numbers in the source don't move the mapping
(four blank lines added: equal) and that a ``generate`` branch does not either
(equal). The committed form is the ``generate`` branch, and the comparison of
``pcd_top``'s synthesis with release 1.2's passes on cell types, flop names and
the whole text less source attributes (``runs/pcd_top_netlist_compare.txt``).

Trial placement
---------------

The trial synthesis had 64,301 cells. The generator sized the outline at
46.07%, 398.844 x 132.948 um. Placement at SS with scan flops, OCV and the
uncertainties gave::

    stage=placed wns_ps=-26.0 tns_ps=-103.3 hold_ps=-12.0 cells=68445 cell_area_um2=8782 utilization_pct=46.2
    stage=swapped wns_ps=-0.9 tns_ps=-0.9 hold_ps=-11.9 cells=68447 cell_area_um2=8783 utilization_pct=46.2

The worst path runs from ``g_lane[18].u_lane/product[1]`` through 23 cells of
the adder tree to ``group_sum[1][16]``, not through the operand distribution,
and it is within the 45 ps that the trial allows, so no operand register was
replicated. The lanes were placed in the west half of the spine against the
weight bank's pins, one cluster of about 520 cells a lane over the whole height,
with the window register east of them and the adder tree between. The M6 map
of the trial (``runs/congestion_m6_x32_placed_trial.png``) shows 25 to 26% mean
use over banks 1, W and 2, with a worst gcell of 123.5% near the list banks.

First start and the legalizer
-----------------------------

The first start stopped in detailed placement on one cell::

    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  u_frontend/wire18986
    [ERROR DPL-0036] Detailed placement failed.

The resizer had put this BUFx16f long-wire buffer at (115.3, 23.7) um, 9 um
inside bank 1, and the legalizer searches only 27 um by default, which reaches
neither the full channel west of the bank nor any row east of it. Commit 304d67a
gives the derivative's legalizer 59 um across and 54 um up or down
(``DETAIL_PLACEMENT_ARGS``, hashed with the placement stage), and placement then
went through: -37.8 ps placed, -3.6 ps after the SLVT swap (31 cells).

Clock tree, routing and ECO
---------------------------

=====================  ==========  ============================  ================================
stage                  setup (ps)  hold (ps)                     notes
=====================  ==========  ============================  ================================
placement, swapped     -3.6        -11.8                         ideal clocks, before hold repair
clock tree, repaired   -6.5        +18.0                         3,678 hold buffers
global route           -31.5                                     0 overflow, 667,012 um, 87 hold
                                                                 buffers, 0 pins over the slew
                                                                 limit
detailed route         -41.6       +4.5                          0 violations, 1 h 40 min, 30.1 GB
ECO (flow's timing)    +8.1        +8.9                          190 setup and 2 hold Vt swaps
sign-off, func SS      +8.1        +32.9
sign-off, func TT/FF   +156.0      +20.2/+10.1
sign-off, shift        +2084       -16.1/-19.4/-19.6 (SS/TT/FF)
=====================  ==========  ============================  ================================

The worst setup path at every stage runs from a lane's product register
through the adder tree's first group sum (sign-off: ``g_lane[25].u_lane/
product[3]`` to ``group_sum[1][52]``). Detailed routing is 1 h 40 min and 30.1
GB at 8 threads, against 1 h 32 min and 27.2 GB for ``pcd_top``.

The final layout was committed as ``runs/pcd_top_x32_final.png`` in commit
d1ff51d (later passes replace that file), and the M6 map from the
global-route guides is ``runs/congestion_m6_x32_grt.png`` (mean use over banks
1, W and 2 of 24 to 26%, 99th percentile 67%, worst gcell 123.5% at the list
banks, as on the trial placement).

Sign-off
--------

``signoff run signoff/pcd_top_x32.toml -j 8 --record`` read no pending row
for the derivative and ended::

    FAIL  slack        33 of 36 items passed, 407 s
            fail hold/shift/SS: -0.01613 ns (at least 0), scan_en to u_reg_core/u_request_sync/q$_SDFF_PN0_/SE; 1 of 28379 endpoints miss, by 0.01613 ns in all
    FAIL  rtl          5 of 6 items passed, 2205 s
            fail registers: 38 of 9110 registers' next states differ from the RTL: u_compute.u_dot_array.u_adder_tree.group_sum[1][0], ...
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF FAIL pcd_top_x32 (not signed off): 25 passed; failed: rtl, slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Shift-mode hold: the flow repairs hold with the functional constraints, in
which the hold of ``scan_en`` is cut, so no stage repairs it. The shift
constraints time it from the port's reference register. The one flop that
misses, ``u_reg_core/u_request_sync/q``, takes ``scan_en`` straight from the
port buffer ``input9254`` (RVT already) while its clock leaf is 41 ps later
than the reference register's. The ECO can only slow cells by Vt, and the
buffer is at the slowest Vt allowed, so the fix belongs before routing: a hold
repair of the ``scan_en`` paths under the shift constraints after the clock
tree. Not done in this pass.

RTL check: at 32 lanes synthesis maps the adder tree's unpacked array
``group_sum`` (8 entries of 18 bits) to two 72-bit words, named
``group_sum[0][0..71]`` and ``group_sum[1][0..71]``, so the registers of
entries 1 to 7 do not pair by name (``pcd_top``'s 4 entries keep their names).
``equiv`` and ``gatesim`` pass, and the own ``rtl_lockstep`` passes on the
final netlist. The synthesis log of a small run on the adder tree alone shows
the cause::

    Widening base width of memory group_sum in module pcd_adder_tree by factor 4.
    Mapping memory \group_sum in module \pcd_adder_tree:
      created 2 $dff cells and 0 static cells of width 72.

After this pass, ``flow/synth.tcl`` maps ``group_sum`` to registers before the
memory passes, for ``pcd_top_x32`` only. The derivative's synthesis then names
``group_sum[0..7][0..17]`` (64,240 cells, 22,476.8 um2, inside the frozen
outline at 46.07%), and ``signoff run --only rtl`` on its floorplan database
passes, 7 of 7 items (2 of 28,749 compare points rest on 20,000 random
cycles). The same mapping for ``pcd_top`` changed its synthesis (21,192.6 against
21,181.2 um2), so ``pcd_top`` keeps the stock order, and its synthesis equals
release 1.2's again with the level-bound setting. No RTL change was needed.

Other sign-off figures: skew 80.9 ps, latency 382 ps at SS, port skew 49 ps
(shift), clock slew 19.6 ps, worst data slew 0.269 ns at SS, static IR drop
1.41%, power 85.1 mW at the workload (SRAMs 55.0 mW, an estimate; leakage 0.95
mW), 64,292 synthesized cells, 69,802 placed, 9,346 um2 of standard cells,
wire 555,994 um (M7 1,601 um), 0 DRC (48,518 stock markers not judged), LVS
pass, coverage 99.75% of lines and 99.28% of branches, mutants 29 of 30 and 20
of 20. Goals 7 of 7: die aspect 3.000, ``pixel_interval_lanes`` 88.3, 32 lanes.

Own checks
----------

``scripts/own_checks.sh pcd_top_x32`` on the pass's results: 6 passed, 1 failed.
Scan shift passes (16 chains, 9,094 flops, chains of 89 to 602), and so do the
RTL lockstep, four-state, gather latency, SLVT count (164 cells, 0.23%) and
floorplan checks. ``scan_links`` fails, as it must on stripe order::

    scan_links: FAIL: longest port link 468.0 um is longer than the longest flop link 156.3 um

Port order
----------

A second clone at commit 593960e ran the derivative with
``PCD_SCAN_ORDER=port`` to global route at 4 threads.

=========================  ===========  ===========
figure                     stripe       port
=========================  ===========  ===========
placed, swapped            -3.6 ps      -4.7 ps
clock tree hold buffers    3,678        4,256
clock tree, repaired       -6.5 ps      -11.4 ps
global route               -31.5 ps     -38.9 ps
global route TNS           -264 ps      -242 ps
global route wire          667,012 um   648,984 um
longest port link (tree)   468.0 um     136.6 um
``scan_links``             fail         pass
=========================  ===========  ===========

Port order passes the link rule, costs 578 hold buffers at the tree and 7 ps
at global route, and saves 18,000 um of wire. It is set for the derivative's
next pass. Its reorder and its removal of old-link buffers have not been
through detailed routing or sign-off.

Unchecked
---------

``pcd_top`` was not rebuilt from these commits. Its synthesis and floorplan
from commit 593960e equal release 1.2's (same SHA-1 of ``1_synth.odb`` and
``2_1_floorplan.odb``), but its global placement did not: the scan port buffers
took other ids, because the stitch removed tie nets in the order of their
object handles. Commit a449ae7 makes that order the names' order, which
changes ``pcd_top``'s build; it has to be built and signed off again.
