Third pass, from a clean checkout, with the clock sink move
==========================================================

This run is ``make finish`` in a fresh clone at 8 threads, from synthesis to
the GDS, of the frozen RTL of commit 4f1ffe0 with the flow of commit 8c0a5d1.
It differs from the second pass (run records *Second full pass, from a clean
checkout* and *Second pass: ECO without flop swaps, recorded sign-off*) in two
changes: the ECO leaves flops, clock gates and clock buffers at LVT, and
``flow/clock_sinks.tcl`` moves clock sinks far from their leaf buffer after the
tree. The clock tree stage failed once at commit 24678c5 with EST-0104 in the
repair, since the moved pins had no estimated wires; commit 8c0a5d1 estimates
them again, and the stage was rerun from its database of placement.

Then, in the clone, ``signoff run signoff/pcd_top.toml -j 12 --record`` and
``scripts/own_checks.sh``; after the stale clock rows had been removed from
``signoff/pending``, ``signoff run ... --only clocks`` and one more whole
``signoff run ... -j 14`` without ``--record`` (see Sign-off).

Stages
------

=====================  ====================================================================
stage                  result
=====================  ====================================================================
clock tree             the same tree as the second pass (sink clustering size 10,
                       diameter 50 um, 455 clusters); ``clock_sinks``: 5,735 sinks on 460
                       leaf buffers, 2 more than 30 um away, both moved to a leaf 2.0 um
                       from them (``head_entry[10]`` 50.0 um, 470.8 to 455.5 ps;
                       ``u_second_gate/u_icg`` 42.0 um, 292.6 to 289.0 ps); repair from
                       -11.5 ps setup and -37.0 ps hold to +1.4 ps and +20.0 ps;
                       6,100 hold buffers; 18 min
global route           no overflow on any layer (M6 at 19.5% of its resource);
                       -0.29 ps setup on 1 endpoint after repair, 216 more hold buffers;
                       26 min
detailed route         19,344 markers after the first iteration, 0 after the last;
                       1 h 49 min, 27.7 GB at its peak
eco                    14 pins over 0.32 ns on the extracted wires; 21 swaps (15 RVT to
                       LVT, 6 LVT to SLVT, no flop), none over after; flow slack +3.9 ps
                       setup and +5.1 ps hold
=====================  ====================================================================

Sign-off
--------

The recorded run ended in SIGNOFF FAIL with 25 passed: ``clocks`` failed only
on its two pending rows, since nothing failed under them any more (the worst
clock slew at TT is now 25.3 ps at ``u_ahb_sub/ahb_hrdata[19]``, against 69.6 ps
before); ``rtl`` open on its tool row (437 of 8179 registers and 40 of 1421
macro inputs, with ``equiv`` and ``gatesim`` passing). The rows were removed;
``--only clocks`` then passed 16 of 16 items. The last whole run, on the same layout and
with ``runs/signoff.csv`` from the recorded run, ended in SIGNOFF OPEN with 27
passed: ``record`` passed 21 of 21 items, ``clocks`` passed, and only ``rtl``
is open, on its tool row.

==========================  ===============================================
figure                      result (recorded run)
==========================  ===============================================
setup, func SS / TT / FF    +12.1 / +143.9 / +212.3 ps
hold, func SS / TT / FF     +22.6 / +10.6 / +3.5 ps (shift mode the same)
shift setup SS              +2051 ps
clock latency, skew         368 ps, 134 ps (second pass 107 ps)
port skew                   23 ps func (limit 45), 97 ps shift (limit 250)
clock slew                  25.3 ps worst at TT (limit 60)
SRAM input hold at FF       +13.3 ps worst, bank 3 ``addr_in[0]`` (second pass +17.7)
IR drop                     1.39%
power                       78.2 mW
placed cells                63,838
wire length                 497,265 um (M7 2,579 um), 0 router markers, 0 DRC
SLVT share                  0.01%, 6 cells
==========================  ===============================================

The clock skew grew from 107 to 134 ps against the second pass although the
tree was built the same; the latest clock pin is now a gather flop of lane 3,
``left_word[177]``, at 465 ps at SS. The cause was not traced.

Own checks on the final database: 6 passed, 0 failed.

The layout picture made by ``make final-image`` for this pass showed the core
as one filled rectangle and was not committed; the README keeps the second
pass's picture. The cause was not looked into.
