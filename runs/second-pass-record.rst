Second pass: ECO without flop swaps, recorded sign-off
=====================================================

This run takes the clone of the second full pass (run record *Second full pass,
from a clean checkout*) forward to commit 304087f, whose only change is in
``flow/eco.tcl``: flops, clock gates and clock buffers are no longer swapped,
since the Vt plan keeps them LVT. ``make finish`` redid the ``eco`` and
``finish`` stages by their content stamps; nothing before the routed database
changed. Then ``signoff run signoff/pcd_top.toml -j 7 --record`` (signoff
1.6d) and ``scripts/own_checks.sh`` ran on the new final database, and the
run's ``runs/signoff.csv`` was committed.

ECO
---

On the extracted wires of the routed database, 8 pins were over 0.32 ns.
The ECO made 26 swaps (17 RVT to LVT, 9 LVT to SLVT) on three rounds and left
no pin over 0.32 ns. The flop ``g_lane[1].u_lane/shifted_pixels[38]``, which
the earlier ECO had put in SLVT, stays LVT: its QN net reads 302 ps at the
slow corner on the same extraction, over the ECO's 288 ps aim but within the
specification's 320 ps.

Sign-off
--------

SIGNOFF OPEN, 25 passed; open ``rtl`` and ``clocks``, both on
``signoff/pending``; ``record`` not applicable in a ``--record`` run. ``lock`` was
not applicable: the clone stands where signoff finds no locked limits to
compare, so this run compared none.

==========================  ===============================================
figure                      result
==========================  ===============================================
setup, func SS / TT / FF    +10.6 / +145.5 / +215.9 ps
hold, func SS / TT / FF     +22.7 / +10.7 / +3.8 ps (shift mode the same)
shift setup SS              +2042 ps
clock latency, skew         369 ps, 107 ps; port skew 68 ps
clock slew                  69.6 ps at one pin at TT (limit 60), open
IR drop                     1.39%
power                       78.2 mW
wire length                 494,509 um, 0 router markers, 0 DRC
==========================  ===============================================

The ``rtl`` check, tried again as the tool row asks, now reports 436 of 8179
registers and 40 of 1421 macro inputs differing (all named registers in
``u_det_out`` and the second list bank's address), while ``equiv`` proves the
layout equal to the synthesized netlist and ``gatesim`` passes 24 of 24.

Own checks: 6 passed, 0 failed (scan shift 16 chains, 8,241 flops; lockstep
40,000 core cycles, 203,454 port comparisons; four-state; gather latency 4;
SLVT share; floorplan).

The clock pin over the slew limit
---------------------------------

Read on the sign-off's own TT timing view (its ``final.odb``, ``TT.spef`` and
Liberty, with ``constraints/pcd_top_func.sdc``) in an OpenSTA session of our
own: of 8,266 clock pins, only ``u_control/u_list_l0/head_entry[10]`` is over
50 ps; the next is 28.2 ps. The flop sits at (277.3, 26.2) um, where placement
put it, but the tree builder clustered it onto ``clkbuf_leaf_309``, 50.0 um
east among the gather flops of lane 3, while ``clkbuf_leaf_308`` stands 2 um
from it. The leaf net carries 22.6 fF of wire. The automatic sink clustering
chose a size of 10 and a diameter of 50 um. A second sink, the clock gate
``g_context[0].u_activation_buffer/u_second_gate/u_icg``, hangs 42 um from its
leaf of the ``core_clk`` tree, at 22 ps of slew. Every other sink is within
22 um of its leaf buffer.

``flow/clock_sinks.tcl`` (commit 24678c5, run from ``post_cts.tcl`` before the
repair) moves each sink that lies more than 30 um from its leaf to the nearest
leaf of the same tree within 20 ps of arrival. Tried on this pass's clock-tree
database, it moves exactly these two sinks, each to a leaf 2.0 um away.

Hold buffers
------------

In this pass's global-route database, 8,785 instances carry the repair's
``hold`` names, and 5,927 of them drive a flop's SI pin directly: most hold
buffers sit on the scan links from one flop's output to the next flop's scan
input, which have no logic and see the tree's skew at FF. Why the count after
the tree grew from 4,528 (first pass) to 6,062 was not traced further.

Hand-off views
--------------

``make views`` on the same final database (``VIEWS_THREADS`` 4) wrote the
seven views into ``build/views/`` and passed its own output check in 171 s:
GDS, LEF, Liberty at SS and at FF (each in a session of its own, from the SDC
less its one ``set_driving_cell`` line), netlist, SPEF and SDC.
