Second closure pass
===================

This run is ``make signoff`` in a fresh clone at 8 threads, from synthesis to
the GDS and on to the whole ``signoff run --record`` and the own checks. It
builds the RTL of commit 431a899 with the flow of commit 149cb4b. Synthesis,
floorplan and placement ran at commit ef10a2e, whose flow up to placement is
the same; the clone then took commit 149cb4b, which changes only
``flow/backend.mk``, before its clock tree stage. Every stage ran once. The
pass takes one change against the closure pass (run record *Closure pass*):

* slew is repaired to 65% of the limit (``SLEW_MARGIN`` 35 in place of 20)
  after the chain reorder and at global route. On the closure pass, the net of
  ``g_lane[1].u_lane/shifted_pixels[21]``'s QN, 97 um from its flop to a
  buffer in the east, had 16.9 fF of wire and 241 ps of slew at SS by the
  placement estimate on the global-route database, and 24.3 fF and 335 ps
  extracted after routing (39% slower, over the 0.32 ns limit), so the 20%
  margin let it through. Its scan link is 6 um long: the closure pass's record
  had laid the miss to the chain reorder, which this measurement corrects.

The first sign-off of the pass ran with the closure pass's rows for that slew
miss still in ``signoff/pending``, and failed ``electrical`` on them alone
("nothing fails under the pending row: remove the row"). Commit 8d5cf49
removed the rows, and ``make signoff`` ran again in the clone on the same
layout, without redoing any stage; its sign-off is the one recorded below and
in ``runs/signoff.csv``.

Stages
------

=====================  ====================================================================
stage                  result
=====================  ====================================================================
synthesis              54,116 cells, 21,191 um2; 8,123 flops take the plain name of their
                       register bit, 120 keep theirs
placement              46% starting utilization, 16 chains stitched; worst setup +6.0 ps
                       before and +4.1 ps after the SLVT swap at the placement estimate
clock tree             the same tree as the closure pass (same placement and settings up to
                       the tree); clock channels tried and undone by their guard; SRAM
                       clock target for row bank 0 from flops within 90 um; 2 sinks moved,
                       ``g_lane[1].u_lane/left_word[234]`` left 90 um from its leaf; chain
                       reorder as in the closure pass (8,225 links, 6,922 within a leaf,
                       1,303 falling, 0 against the rule); slew repair after the reorder:
                       432 buffers on 192 nets, 13 cells resized, +0.3% area; repair from
                       -16.8 ps setup and -17.3 ps hold to +0.6 ps and +18.0 ps; 3,051 hold
                       buffers inserted; 17 min 41 s
global route           no overflow on any layer, 584,571 um; 94 buffers on 53 slew
                       violations; -11.4 ps setup left on one endpoint
                       (``decimator_write_data[135]/D``), 120 more hold buffers; 17 min
detailed route         18,811 markers after the first iteration, 0 after the last;
                       1 h 40 min, 27.3 GB at its peak
eco                    no pin over 0.32 ns on the extracted wires; 4 pins over 288 ps, 1
                       driver swapped (3 pins left on a flop's net, under the limit);
                       worst setup +0.6 ps and hold +7.5 ps in the flow's timing, so no
                       setup swap
=====================  ====================================================================

Sign-off
--------

``signoff run signoff/pcd_top.toml -j 10 --record`` inside the second
``make signoff`` ended in

.. code-block:: text

   SIGNOFF OPEN pcd_top (not signed off): 26 passed; open: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in the clone, which has no locked copy beside it;
the working checkout holds the copy of the lock, and ``signoff lock`` passes
there. The one open check is ``rtl``, on its tool row: 221 of 8,218
registers differ, 10 RTL and 14 netlist registers unpaired, the same
registers as on the closure pass (run record *RTL check: registers without a
partner*, section Scan inputs). ``electrical`` passes: worst data slew at SS
0.3013 ns at ``g_lane[3].u_lane/place17214/A`` against 0.32 ns, 0 pins over.
The first sign-off of the pass, with the old rows, gave the same figures.

==========================  ==========================  ===========================
figure                      second closure pass         closure pass
==========================  ==========================  ===========================
setup, func SS / TT / FF    +9.2 / +144.3 / +206.6 ps   +5.1 / +155.6 / +214.4 ps
hold, func SS / TT / FF     +29.3 / +17.3 / +7.5 ps     +31.4 / +19.1 / +4.3 ps
shift setup SS              +2154 ps                    +2129 ps
worst hold at FF            +7.5 ps at row bank 2       +4.3 ps, the same pin
                            ``we_in`` (estimate)
SRAM paths at SS            inputs +207.0 ps, reads     inputs +210.6 ps, reads
(estimates)                 +205.5 ps (own STA)         +223.9 ps
data slew SS                0.301 ns, 0 pins over       0.335 ns, 3 pins over
clock latency, skew         376 ps, 59.5 ps             376 ps, 68.8 ps
``core_clk`` flops alone    61.6 ps (378.5 to 440.1)    72.8 ps (378.3 to 451.1)
port skew, clock slew TT    36 ps, 35.7 ps              46 ps, 35.0 ps
IR drop, power              1.38%, 78.0 mW (SRAMs       1.38%, 78.0 mW
                            54.8, leakage 0.94)
placed cells, area          59,144, 7,963 um2           58,899, 7,929 um2
wire length                 490,186 um (M7 728 um)      491,013 um (M7 948 um)
DRC, LVS, router markers    0, pass, 0                  0, pass, 0
SLVT                        0 cells                     25 cells, 0.04%
hold buffers (final),       3,738, 2,965                3,737, 2,965
of which on a scan input
coverage, mutants           99.2% / 98.4%, 29 of 30,    the same
                            20 of 20
==========================  ==========================  ===========================

The SRAM path slacks come from an OpenSTA session of the project's (SS
Liberty, the functional SDC with its 10% SRAM derate, the sign-off SS SPEF),
worst into an SRAM input (``u_list_l0`` ``addr_in[4]`` from
``l0_push_valid``) and worst from an SRAM output (row bank 0 ``rd_out[40]``
to ``readback[40]``); the closure pass's came from another query and the two
are not compared further. The hold buffer counts are those of the own clock
report (a buffer named ``hold*`` that drives a scan input directly).
``runs/signoff.csv`` is this run's ``--record``; the first run's record was
identical.

Own checks: 6 passed, 0 failed (scan shift 16 chains, 8,241 flops, 89 to 545
a chain; lockstep; four-state; gather latency 4 cycles; SLVT 0 cells;
floorplan).

Clock tree
----------

The tree was built from the closure pass's placement with the same settings,
and the sign-off clock skew went from 68.8 to 59.5 ps. On the final database with extracted wires (``make clock-report``, latest
corner), the ``core_clk`` flops spread over 61.6 ps, from 378.5 ps
(``u_window_reg/buffer1_top[224]``, gated half_clk[2] tree) to 440.1 ps
(``g_lane[3].u_lane/left_word[173]``, leaf 316 in the west channel); the
closure pass's latest flop was at 451.1 ps. The clock gates span 253.4 to
311.1 ps and the SRAM pins 340.3 to 392.7 ps, as before. Why the tail came in
by 11 ps was not traced: the tree's buffers were built alike (the clock
channel script reports the same leaves and arrivals), and the 432 slew
buffers placed after the reorder and the legalization around them moved
cells before the clock nets were routed.

The latest leaves hang on branches from taps ``clkbuf_6_2__f_core_clk_regs``
and ``clkbuf_6_3__f_core_clk_regs`` at the north end of channel G01 to leaf
buffers 95 to 114 um to the south. On the tree at the flow's estimate
(``4_cts.odb``, clock wires on M5, SS), a median leaf takes 35 ps from its
tap's input to its own input and 33 ps through itself; the latest take 66 ps
and 49 ps (``clkbuf_leaf_453``: tap input 381.7 ps, leaf input 447.8 ps,
leaf output 496.9 ps). Those two taps as BUFx24 in place of BUFx12, tried in a
scratch session, moved the latest leaf by 1.2 ps: the tail is set by the
branch wires, not by the drive. Removing it needs taps in the south half of the
channel, which the tree builder does not place; that was not done.

Scan chains and hold buffers
----------------------------

In the global-route database (own count, tracing each scan input back through
buffers to the flop that drives it, with the clock arrival of both flops
estimated at SS and at FF in one session a corner):

==============================================  ==========  ===================
links                                           count       with a hold buffer
==============================================  ==========  ===================
within a leaf                                   6,922       2,359
between leaves                                  1,303       646
launching flop's QN drives nothing else         284         284
launching flop's QN has one other load          3,222       74%
two other loads                                 3,051       9%
three or more other loads                       1,668       2 to 3%
==============================================  ==========  ===================

1,007 of the 1,303 links between leaves join flops whose clock arrivals at FF
differ by under 2 ps, and the share with a hold buffer hardly moves with that
difference (48% under 0 ps, 53% from 0 to 2 ps). The buffers therefore
answer the short clock-to-output of lightly loaded flops at FF against the
hold uncertainty (8 ps) and margin (18 ps), not the order of the chains.
5,220 links have no buffer, 2,657 one, 319 two and 29 three. The database
holds 3,738 hold buffers in all (closure pass 3,737).

Hand-off views
--------------

``make views`` in the clone (4 threads) wrote the nine views in 304 s: PASS,
0 warnings in each of the three sessions (physical, SS, FF, each a session of
its own). ``make views-readback`` (3 threads) then read them back in 204 s:
PASS, no structural fault; LEF size 387.504 x 129.168 um, 0 nm from the
floorplan and the database; pins north 36, south 67, west 126, east 0; the M1
to M7 obstruction leaves 279 um2 open at the east edge as before; every input
setup and hold check of the 11 ports equals the block's own timing without
derates (0.0 ps), and clock-to-output is within 0.7 to 8.4 ps of it at SS and
0.7 to 3.9 ps at FF, the model lower.

Not run or not done
-------------------

* The SRAM input and read path slacks at SS were not read out on this pass;
  the worst hold at FF is at an SRAM input (row bank 2 ``we_in``) and is an
  estimate.
* ``signoff run signoff/pcd_top.toml --release -j 10`` on the same database
  ended in SIGNOFF FAIL, 27 passed, failed: ``rtl`` (the release bars allow
  no open row); ``record`` passed there with 21 of 21 items.
* The skew tail was measured, not removed (see Clock tree).
* CI was run on commit 149cb4b in a fresh clone with an empty HOME beside
  this pass's routing: 7 passed, 0 failed, in 24 minutes (placement 1,060 s,
  slowed by the routing beside it).
