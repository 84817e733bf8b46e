Release 2.0 pass
================

One ``make signoff`` in a fresh clone at commit 604861c built both levels
side by side from synthesis to the GDS, ran the whole ``signoff run`` with
``--record`` on each final layout and the project's own checks beside it.
``pcd_top`` ran at 7 threads and ``pcd_top_x32`` at 8, each detailed route at
12 threads with one route at a time, and each sign-off at ``-j 12`` inside
the same lock. The run started at 14:05:49 UTC and ended at 18:01:45 UTC, 3 h 56 min later.
Nothing was changed in the clone during the run.

Verdicts
--------

Both levels signed off. ``make signoff`` itself ended with an error, because
one of ``pcd_top``'s own checks failed::

    SIGNOFF PASS pcd_top: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
    faults, record
    checks: failed: scan_links
    checks: pcd_top: 6 passed, 1 failed
    SIGNOFF PASS pcd_top_x32: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
    levels, faults, record
    checks: pcd_top_x32: 7 passed, 0 failed
    signoff: both levels in 235 min, peak memory in use 35332 MiB
    signoff: failed: pcd_top

``scan_links`` on ``pcd_top``'s final layout::

    scan_links: longest flop link 141.4 um, chain 9: u_reg_core/counter\[9\]\[27\] (135.9, 103.8)
      -> u_compute/u_dot_array/g_lane\[1\].u_lane/high_product\[8\] (182.1, 8.5)
    scan_links: longest port link 163.9 um, chain 13: scan_in[13] (0.0, 127.9)
      -> u_reg_core/counter\[0\]\[29\] (135.5, 99.5)
    scan_links: 14 of 16 chains have a port link longer than their own longest flop link
    scan_links: FAIL: longest port link 163.9 um is longer than the longest flop link 141.4 um

The pin placer put the 32 scan ports at the north end of the west edge
(y = 115 to 128 um). They have no connection before the stitch, so nothing in
the flow decides where they go. The nearest ``core_clk`` flops lie in the
register core east of the AHB band, so the 30 chain ends that the stitch takes
as the nearest units are 143.5 to 163.9 um from their ports, while no link
between flops is longer than 141.4 um. Release 1.2's stripe order had port
links up to 438.0 um on its final database. ``pcd_top_x32`` passed by a margin that its flop links set (port
138.1 um, flop 157.1 um); at its global placement it had failed by 0.5 um
(138.7 against 138.2 um).

A probe beside the pass's last sign-off (a copy of the flow with ``flow/pins.tcl`` holding
``scan_in`` and ``scan_out`` to the west edge's first 28 um from the south
corner, run through global placement with the stitch, 4 threads, both
levels) put the chain ends in the gather channel between ``u_row_bank0`` and
``u_row_bank1``: longest port link 76.3 um against 143.0 um between flops on
``pcd_top`` and 76.7 against 123.9 um on ``pcd_top_x32``, PASS on both, with
the flop links' total up from 20,894 to 28,008 um and from 21,513 to 28,468
um. It was not carried further.

Time and memory
---------------

Wall time of every step from the flow's logs (``scripts/stage_times.py``),
in minutes, and the machine's memory in use from
``build/signoff-run/memory.csv``, sampled every 20 s:

=============================  ============  ================
step                           ``pcd_top``   ``pcd_top_x32``
=============================  ============  ================
synthesis                      3.6           4.4
floorplan                      2.4           2.5
placement, Vt swap, reports    15.0          16.6
clock tree and its repair      15.2          18.8
global route and its repair    14.4          15.8
wait for the routing lock      0.0           45.9
detailed route (12 threads)    53.1          59.2
ECO                            3.4           3.4
fill, merge, final report      9.5           11.0
wait for the sign-off lock     46.2          13.9
sign-off and own checks        28.3          43.9
=============================  ============  ================

The detailed routes took 26.0 and 29.1 GB at their peak, and a route never
ran beside the other level's sign-off. The machine's memory in use peaked at
30.5 GB (16:29, ``pcd_top_x32``'s route beside ``pcd_top``'s ECO and final
report, with ``pcd_top``'s views written beside them) while only the pass
and its views ran. Other work ran beside the pass and is in the trace too: a
CI run at nice 10 from 15:22 to 15:39 (trace peak 32.3 GB), and from 17:20
``pcd_top``'s ``signoff run --release`` and a placement probe beside
``pcd_top_x32``'s sign-off (trace peak 35.3 GB at 17:28), which slowed that
sign-off to 44 minutes against ``pcd_top``'s 28.

Flow
----

======================================  ===================  ===================
stage                                   ``pcd_top``          ``pcd_top_x32``
======================================  ===================  ===================
placed, setup at SS                     +14.8 ps             -3.0 ps
after the SLVT swap                     +12.5 ps             +11.2 ps
clock tree, after repair, setup / hold  +0.5 / +18.0 ps      +0.2 / +18.0 ps
hold buffers at the tree                1,204                4,189
global route, setup                     -1.9 ps              -0.2 ps
global route wire, overflow             573,109 um, 0        650,442 um, 0
detailed route                          0 violations         0 violations
ECO: setup before, after                +3.4, +6.2 ps        +9.0 ps, no swap
ECO: swaps                              14 setup, 1 slew     none
ECO: hold at FF, flow's extraction      +10.7 ps             +7.3 ps
======================================  ===================  ===================

Setup and hold are the flow's own figures (estimated wires up to global
route, extracted after detailed routing). The hold figures of the ECO include
the 5 ps allowance at the SRAM inputs.

Sign-off figures
----------------

========================================  ===========================  ===========================
figure                                    ``pcd_top``                  ``pcd_top_x32``
========================================  ===========================  ===========================
setup, functional, SS / TT / FF           +6.2 / +143.0 / +203.0 ps    +24.7 / +149.8 / +212.9 ps
hold, functional, SS / TT / FF            +31.8 / +10.9 / +1.4 ps      +32.6 / +20.1 / +8.9 ps
setup, shift, SS                          +2,150 ps                    +2,194 ps
hold, shift, SS / TT / FF                 +31.8 / +10.9 / +1.4 ps      +32.6 / +20.1 / +8.9 ps
SRAM input hold, FF (estimate)            +15.7 ps                     +12.3 ps
SRAM inputs and reads, SS (estimate)      +148.2, +167.0 ps            +170.6, +203.7 ps
latency, skew (SS)                        357 ps, 82.0 ps              380 ps, 110.4 ps
port skew, functional / shift (SS)        24.1 / 46.4 ps               23.4 / 64.6 ps
clock slew (TT), data slew (SS)           33.6 ps, 0.295 ns            21.6 ps, 0.273 ns
power (SRAMs, estimate)                   77.8 mW (54.8)               85.0 mW (55.0)
IR drop, worst rail                       1.38%                        1.41%
placed cells, cell area                   59,898, 8,000 um2            69,714, 9,330 um2
wire                                      477,690 um                   538,298 um
DRC, LVS, router markers                  0, pass, 0                   0, pass, 0
SLVT cells (own count)                    10 (0.02%)                   0
coverage, mutants                         99.24 / 98.38%, 29/30 20/20  99.75 / 99.28%, 29/30 20/20
rtl                                       6 of 6                       6 of 6 (9,085 registers)
========================================  ===========================  ===========================

The worst setup path of ``pcd_top`` runs from
``u_compute/u_dot_array/operand_pass`` to lane 11's ``low_product[10]``, and
of ``pcd_top_x32`` from ``u_frontend/u_gather/capture_offset[4]`` to lane
1's ``shifted_pixels[57]``. The SRAM figures come from
``flow/sram_timing.tcl`` on sign-off's SPEF, one corner a session.

Shift-mode hold
---------------

The functional constraints now time ``scan_en``, so the flow repaired its
hold on both levels (design review D5):

==================================  =====================  =====================
shift-mode hold, SS / TT / FF       before                 this pass
==================================  =====================  =====================
``pcd_top``                         +24.2 / +14.8 / +6.3   +31.8 / +10.9 / +1.4
                                    (release 1.2)
``pcd_top_x32``                     -16.1 / -19.4 / -19.6  +32.6 / +20.1 / +8.9
                                    (first pass)
==================================  =====================  =====================

Every worst shift-mode hold path equals the functional one. On
``pcd_top`` the worst at SS and TT is ``scan_en`` to
``u_reg_core/u_request_sync/q``'s SE, the first pass's failing path, now
+31.8 and +10.9 ps.

``pcd_top``'s hold at FF, +1.4 ps, is under the ECO's 6 ps margin. The path
runs from ``scan_in[5]`` to ``u_frontend/u_row_store/bank_ce[1]/SI``, whose
clock arrives 62 ps after the input's reference register at FF. The ECO
reported its worst hold as 11.7 ps (10.7 with the SRAM allowance) and swapped
nothing for hold. Three probes on the final database after the pass, with
sign-off's SPEF:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - session
     - ``scan_in[5]`` to ``bank_ce[1]/SI``
     - ``scan_en`` to ``u_request_sync/q`` SE
     - next endpoint
   * - FF alone, the flow's written constraints (reference ``u_reg_core/counter[4][16]``); the same with the flow's extraction
     - +4.0 ps
     -
     -
   * - SS and FF loaded, the global-route constraints and then the functional ones, read as the ECO reads them (reference ``u_frontend/u_decimator/assembly[20]``)
     - +1.6 ps
     - +2.7 ps
     - +11.7 ps
   * - sign-off at FF (reference ``u_compute/u_dot_array/tag[5][13]``)
     - +1.4 ps
     -
     -

The ECO's 11.7 ps equals the third endpoint of the two-corner probe
(``g_lane[1].u_lane/product[13]/D``). A fourth probe ran the ECO's own
opening (the flow's loader, its extraction, both corners) on the routed
database: there the functional constraints took
``u_control/u_scheduler/det_credit[1]`` as the reference register, and the
port paths' input delay started at 209.1 ps at FF against sign-off's
199.0 ps, so ``scan_in[5]`` read +11.7 ps and ``scan_en`` +12.7 ps. The ECO
read the constraints before the routed wires, and the mean-arrival procedure (``at_mean_arrival``)
chose its reference from clock arrivals without them. The same opening with
the extraction read first chose ``u_frontend/u_decimator/assembly[20]`` and
read +1.6 and +2.7 ps, as the two-corner probe did. ``flow/eco.tcl`` now
reads the constraints after the extraction (commit after the release, not
yet through a pass). The clock-tree stage reads them once, before its
parasitic estimate and before it moves clock sinks, and its written
constraints carry that reference (``u_reg_core/counter[4][16]``, +4.0 ps on
this path at FF alone) into global routing, so the flow's hold repair before
routing saw this path 2.6 ps better than sign-off. ``flow/post_cts.tcl`` now
reads the constraints again after the tree's edits and the estimate. A trial
of the clock-tree stage with that change on this pass's placement of
``pcd_top`` (7 threads, after the pass) chose
``u_frontend/u_decimator/level2_half[7]`` and ended at +9.7 ps of setup and
+18.0 ps of hold after repair (this pass: +0.5 and +18.0 ps); it was not
carried further.

Scan chains and hold buffers
----------------------------

=================================  =========================  =========================
figure                             ``pcd_top``                ``pcd_top_x32``
=================================  =========================  =========================
longest port link, flop link       163.9, 141.4 um (fail)     138.1, 157.1 um (pass)
port link slew, worst at SS        54.1 ps                    52.4 ps
hold buffers, final layout         4,784                      4,298
of which drive a scan input        3,213                      3,462
hold buffers inserted at the tree  1,204                      4,189
=================================  =========================  =========================

Stripe order had 2,889 hold buffers on scan inputs of 3,655 on release 1.2's
``pcd_top``, and 3,049 of 3,765 on the derivative's first pass. Port order
took ``pcd_top``'s hold buffers from 3,655 to 4,784. Of the 4,784, 2,916 drive
only scan inputs, 297 a scan input and logic, 258 SRAM inputs, 13 a D pin,
one an SE pin and the rest other buffers and gates (a count by load on the
final database). The port link slews are from ``flow/scan_port_slew.tcl`` on
sign-off's SS SPEF; release 1.2's stripe order had 134.4 ps on the
derivative's first pass.

Pictures
--------

``runs/pcd_top_final.png`` and ``runs/pcd_top_x32_final.png`` held the final
layouts of this pass at tag ``v2.0``; the closing pass's replace them now
(run record *Closing pass of both levels*).
``runs/congestion_m6_pcd_top_release2.png`` and
``runs/congestion_m6_x32_release2.png`` are this pass's M6 maps from the route guides
(worst gcell 134.7% and 112.3%, 99th percentile 56.1% on both, global
routing without overflow).

Not run or not checked
----------------------

- ``pcd_top``'s own ``scan_links`` check failed (above), and its hold at FF
  ended under the ECO's margin. Both stand in the README, and the first in
  ``signoff/pending``.
- ``signoff run --release`` ran on each level's database after the pass:
  ``pcd_top`` SIGNOFF PASS, 28 passed (record 21 of 21, 58 minutes at
  ``-j 6``), and ``pcd_top_x32`` SIGNOFF PASS, 28 passed (record 21 of 21,
  32 minutes at ``-j 10``). Lock, frozen, antenna, rebuilt, levels and faults
  were not applicable.
- The views of both levels were written and read back from this pass's
  databases (``make views`` and ``make views-readback``, 311 and 380 s,
  read-back 190 and 223 s). Every port of the Liberty models lies within
  10.3 ps at SS and 4.7 ps at FF of ``pcd_top`` timed without derates, and
  within 6.5 and 3.3 ps for ``pcd_top_x32``. On ``pcd_top_x32``'s views the
  read-back failed, as it should, with ``--inject size`` (10 structural
  faults) and ``--inject edge`` (3). No sign-off check was run on the views.
- The run was not repeated on another machine, so the spread between
  machines is still that of release 1.1's rebuild.
- ``pcd_top_x32``'s skew rose from 68.3 to 110.4 ps against its closure
  pass, and its shift port skew from 42 to 64.6 ps (limit 250); the cause was
  not traced.
