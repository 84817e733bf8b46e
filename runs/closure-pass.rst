Closure pass
============

This run is ``make signoff`` in a fresh clone at 8 threads, from synthesis to
the GDS and on to the whole ``signoff run --record`` and the own checks. It
builds the RTL of commit 431a899 with the flow of commit 28565cb. The
clock tree stage ran three times: once at commit 611dc0b and once at 389bbf3,
each stopped by hand to take a fix to ``flow/clock_channels.tcl``, and once
more after ``flow/sram_clock.tcl`` had stopped it (see Clock tree). Synthesis,
floorplan and placement ran once. The setup ECO (``flow/eco_setup.tcl``) and
the wider SRAM search were taken into the clone's working tree before their
stages ran. The CI change of commit f6debba, which splits the placement rule
and leaves the placed database the same, came after the clone's placement
and was not taken into it. The pass takes these changes against the
third pass (run record *Third pass, from a clean checkout, with the clock sink
move*):

* the RTL change and flop naming that let the sign-off RTL comparison pair the
  registers (run record *RTL check: registers without a partner*),
* the chain reorder after the clock tree, and a hold margin of 18 ps in place
  of 20 ps, derived in *Pyramid cascade detector: specification*, section Test,
* a feed of their own for far channel leaves, kept only where it shortens the
  tree's tail (``flow/clock_channels.tcl``),
* a wider search for the SRAM clock target where a bank has few ``core_clk``
  flops near its clock pin,
* a setup ECO on the routed database: cells of paths still short of setup
  take the next faster threshold voltage of the same footprint, kept off
  cells whose hold slack is under 25 ps,
* the locked limits with the ``hresetn`` input budget and the outline goal.

Stages
------

=====================  ====================================================================
stage                  result
=====================  ====================================================================
synthesis              54,116 cells, 21,191 um2; 8,123 flops take the plain name of their
                       register bit, 120 keep theirs
placement              as the third pass: 46% starting utilization, 16 chains stitched
clock tree             clock channels tried and undone (see below); SRAM clock target for
                       row bank 0 from flops within 90 um; ``clock_sinks``: 5,735 sinks on
                       461 leaf buffers, 3 more than 30 um away, 2 moved, 1 left 90.0 um
                       from its leaf (``g_lane[1].u_lane/left_word[234]``, no leaf within
                       30 um and 20 ps); chain reorder (see below); repair from -16.8 ps
                       setup and -17.3 ps hold to +0.6 ps and +18.0 ps; 3,049 hold
                       buffers inserted (third pass 6,100); 16 min
global route           no overflow on any layer, 585,872 um; 59 buffers on 34 slew
                       violations; -9.8 ps setup left on one endpoint
                       (``decimator_write_data[135]/D``), 121 more hold buffers; 14 min
detailed route         19,041 markers after the first iteration, 0 after the last;
                       1 h 28 min, 27.2 GB at its peak
eco                    7 pins over 0.32 ns on the extracted wires; slew swaps 10 (3 pins
                       left, on a flop's QN net, see Sign-off); setup -8.8 to +5.1 ps by 52
                       swaps in one round, hold +4.3 ps; 62 swaps in all (37 to LVT, 25 to
                       SLVT)
=====================  ====================================================================

Clock tree
----------

The first run stopped in ``sram_clock.tcl``: row bank 0 had only 8
``core_clk`` flops within 60 um of its clock pin, the others there being
``hclk`` flops of the west strip, and the script requires ten to set its
target. The radius now grows to 90, 120 and 180 um until it holds ten; bank 0
took the flops within 90 um.

``clock_channels.tcl`` had been written from the frozen RTL's tree, whose
latest leaves (in the south of channel G01, 65 to 104 um from a tap at the
channel's north end) came 87 ps after the median leaf in a report that used
the platform's average clock wire. In the flow's own session, which estimates
clock wires on M5, the closure pass's tree had leaves from 426.3 to 485.7 ps
(median 448.8 ps). Eight groups were far from their tap and more than 20 ps
late; feeding them higher up brought each group within 16 ps of the median
but moved the latest leaf elsewhere to 494.9 ps, because the feeds load the
upper levels, so the guard undid them. The tree of this pass is therefore the
builder's tree with the SRAM feeds and the sink move.

On the final database, with extracted wires (``flow/clock_report.tcl``,
latest corner):

==========================  =======  ==============  ============================================
sinks                       count    arrival, ps     earliest / latest
==========================  =======  ==============  ============================================
``core_clk`` flops          8,152    378.3 to 451.1  ``u_reg_core/wt_addr[0]`` /
                                                     ``g_lane[3].u_lane/left_word[182]``
``core_clk`` clock gates    18       253.7 to 311.4  window register gate / assembly part gate
SRAM clock pins             7        339.8 to 392.8  weight bank / row bank 3
``hclk`` flops              89       138.8 to 148.1
==========================  =======  ==============  ============================================

The flops alone spread over 72.8 ps, and sign-off gives a clock skew of
68.8 ps (third pass 134 ps, second 107 ps). The clock gates come early by
design, since each drives a subtree of its own, and the SRAM pins are clocked
about 40 ps early. At the clock tree stage, at the flow's estimate, the
earliest flops were those of the gated weight store and window register trees
(420 ps) and the latest those on ungated leaves in the south of channel G01
(498 ps). The databases of the earlier passes no longer exist, so why their
skew was larger could not be traced; this tree differs from the third pass's
in its placement (new RTL names), the chain reorder and the clock channel
attempt, which was undone.

Scan chains and hold buffers
----------------------------

``flow/scan_reorder.tcl`` traced the 16 chains from their ports after the
sink move and put each in order of falling leaf arrival:

.. code-block:: text

   scan_reorder: 8225 links, 6922 within a leaf, 1303 from a later to an earlier leaf, 0 against the rule
   scan_reorder: link length 38225 um before, 44841 um after; 0 unloaded buffers removed

Before the repair the worst hold slack was -17.3 ps (third pass -37.0 ps).

==============================================  ===========  ============
figure                                          third pass   closure pass
==============================================  ===========  ============
hold buffers inserted after the tree (log)      6,100        3,049
hold buffers inserted at global route (log)     216          121
hold buffers in the global-route database       8,785        3,737
of which drive a scan input                     5,927        2,965
standard-cell area at sign-off                  8,290 um2    7,929 um2
power at 1.1 GHz, workload                      78.2 mW      78.0 mW
==============================================  ===========  ============

The two changes were made together, so their shares are not separated. In
the global-route database, 2,356 of the 6,922 links within a leaf and 608 of
the 1,303 links from a later to an earlier leaf still hold a hold buffer (own
count over the database, tracing each scan input back through buffers to the
flop that drives it). Within a leaf the 18 ps margin and the 8 ps hold
uncertainty ask for more than some flops' clock-to-output at the fast corner.
Between leaves the order follows the leaf arrivals of the slow corner, and a
difference of a few picoseconds there need not hold at the fast corner; why
nearly half of those links still needed a buffer was not traced further.

Sign-off
--------

``signoff run signoff/pcd_top.toml -j 14 --record`` inside ``make signoff``
ended in

.. code-block:: text

   SIGNOFF OPEN pcd_top (not signed off): 25 passed; open: rtl, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in the clone because the clone has no locked copy
beside it; the working checkout holds the copy of the lock. Both open checks
are on rows of ``signoff/pending``:

* ``electrical``: ``slew/func/SS`` and ``slew/shift/SS``, 3 pins over 0.32 ns,
  worst 0.3349 ns at ``u_frontend/u_gather/g_lane[1].u_lane/place17286/A``.
  All three are on the net of ``shifted_pixels[21]/QN``, which since the chain
  reorder also carries the scan link to ``left_word[172]/SI`` across the west
  channel. The ECO leaves flops at LVT and at their size, so this needs the
  link rerouted or a buffer at the clock tree stage. The row was written from
  the flow's own figure (334.9 ps) before the sign-off run started.
* ``rtl``: 221 of 8,218 registers differ, 10 RTL and 14 netlist registers
  unpaired, macros and outputs pass (tool row; run record *RTL check:
  registers without a partner*).

==========================  ==========================  ===========================
figure                      closure pass                third pass
==========================  ==========================  ===========================
setup, func SS / TT / FF    +5.1 / +155.6 / +214.4 ps   +12.1 / +143.9 / +212.3 ps
hold, func SS / TT / FF     +31.4 / +19.1 / +4.3 ps     +22.6 / +10.6 / +3.5 ps
shift setup SS              +2129 ps                    +2051 ps
worst hold at FF            +4.3 ps at row bank 2       +3.5 ps
                            ``we_in`` (estimate)
SRAM paths at SS            inputs +210.6 ps, read      not recorded
                            +223.9 ps (estimates)
clock latency, skew         376 ps, 68.8 ps             368 ps, 134 ps
port skew, clock slew TT    46 ps, 35.0 ps              23 ps func, 25.3 ps
IR drop, power              1.38%, 78.0 mW (SRAMs       1.39%, 78.2 mW
                            54.8, leakage 0.94)
placed cells, area          58,899, 7,929 um2           63,838, 8,290 um2
wire length                 491,013 um (M7 948 um)      497,265 um (M7 2,579 um)
DRC, LVS, router markers    0, pass, 0                  0, pass, 0
SLVT                        25 cells, 0.04%             6 cells, 0.01%
coverage, mutants           99.2% / 98.4%, 29 of 30,    the same
                            20 of 20
==========================  ==========================  ===========================

``runs/signoff.csv`` is this run's ``--record``.

``signoff run signoff/pcd_top.toml -j 10 --release`` on the same database
then ended in

.. code-block:: text

   SIGNOFF FAIL pcd_top (not signed off): 26 passed; failed: rtl, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with the same two checks as above, since the release bars allow no open row.

Own checks
----------

``scripts/own_checks.sh`` in ``make signoff``: 6 passed, 0 failed (scan shift
16 chains, 8,241 flops, 89 to 545 a chain; lockstep 203,454 port comparisons;
four-state; gather latency 4 cycles; SLVT 0.04%; floorplan). The scan shift
check's new rule that no chain ends on a synchronizer's first stage failed, as
it should, on a copy of a placed netlist whose chain 0 ends on a flop renamed
``u_reg_core/u_bad_sync/stage1``:

.. code-block:: text

   scan_shift: chain 0: ends on the synchronizer first stage \u_reg_core/u_bad_sync/stage1
   scan_shift: FAIL: 1 problems, 16 of 16 chains traced, 609 cycles

Hand-off views
--------------

``scripts/views.sh`` (what ``make views`` runs) wrote the nine views from the
final database at 3 threads in 367 s: PASS, 0 warnings in the three sessions,
4 lines of M8 and M9 obstruction removed from the abstract, and the scan
shift on the view netlist passed (16 chains, 8,241 flops). It was run from the
working checkout on the clone's build folder, because the clone's copy failed
at once on a relative ``--flow`` path, which ``make views`` never passes; the
script now makes its inputs absolute. ``scripts/views_readback.py`` then read
them back (197 s, PASS, no structural fault):

* LEF: SIZE 387.504 x 129.168 um, 0 nm from the floorplan and the database;
  CLASS BLOCK; pixel pins north on M5 (36), detection pins south on M5 (67),
  AHB, test, clock and reset pins west on M4 (126), none east, as planned;
  ``VDD`` and ``VSS`` on M8 and M9 only; one obstruction on each of M1 to M7,
  none on M8 and M9. The M1 to M7 obstruction ends 2.16 um short of the east
  edge (279 um2 of the outline open, over the core margin).
* Liberty against the block, at SS and FF, for 11 ports of all interfaces:
  every input setup and hold check equals the block's own timing without
  derates (difference 0.0 ps), and the clock-to-output delays are within
  0.7 to 10.1 ps of it, the model lower. Against the block as constrained,
  with the 5% derates, the models are 6 to 39 ps optimistic, because
  ``write_timing_model`` leaves the derates out.

.. code-block:: text

   pix_tdata[0]   hold             fall  core_clk rise  201.0   224.7     -23.7    0.0         147.3   160.9     -13.6    0.0
   ahb_hreadyout  clock_to_output  rise  hclk rise      268.6   292.6     -24.0    -10.1       152.1   164.5     -12.4    -4.6

Not compared: the SPEF's content (read for timing only), the GDS, the two
SDCs and the chain order beyond their existence, the netlist beyond its
ports, TT and the shift mode, Liberty ports outside the 11, input
capacitances and transition tables, and the strap positions. All SRAM
figures in the models rest on the typical-only fakeram views and are
estimates.

Not run or not done
-------------------

* The shares of the chain reorder and of the smaller margin in the fall of
  hold buffers were not separated, and why nearly half of the links between
  leaves still need a buffer was not traced.
* The slew miss was not fixed: its cause is the reorder's long scan link on a
  flop's functional net, and the fix belongs at the clock tree stage.
* The worst hold at FF is +4.3 ps in the flow's timing before and after the
  ECO and +4.3 ps in sign-off, at an SRAM input, so it is an estimate; the
  ECO's effect on hold was not separated further.
* CI was run on commit 2414b00 in a fresh clone with an empty HOME at 4 flow
  and 3 sign-off threads beside this pass's routing: 7 passed, 0 failed;
  place 867 s, detailed placement 132 s, early sign-off with the floorplan
  check and the SLVT swap 180 s, the function checks 759 s in the background,
  about 20 minutes in all.
