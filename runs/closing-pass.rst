Closing pass of both levels
===========================

One ``make signoff`` in a fresh clone at commit af3a2be built both levels
side by side from synthesis to the GDS, ran the whole ``signoff run`` with
``--record`` on each final layout and the project's own checks beside it.
``pcd_top`` ran at 7 threads and ``pcd_top_x32`` at 8, each detailed route at
12 threads with one route at a time, and each sign-off at ``-j 12`` inside
the same lock. The run started at 19:28:12 UTC and ended at 22:49:00 UTC,
3 h 20 min later, and ``make signoff`` exited without an error. Nothing was
changed in the clone during the run.

Against the release 2.0 pass (commit 604861c), the commits up to af3a2be
change three flow scripts and the documents:

- ``flow/pins.tcl`` holds ``scan_in`` and ``scan_out`` to the first 28 um of
  the west edge from the south corner (commit b3b6a34).
- ``flow/eco.tcl`` extracts the routed wires before it reads the
  constraints, so that the port budgets' reference register is chosen from
  the routed arrivals (commit 84d3378).
- ``flow/post_cts.tcl`` reads the constraints again after the tree's edits
  and the parasitic estimate, before its repairs (commits 56d2c39 and
  da5bb46).
- ``signoff/pending`` is empty (commit af3a2be).

Verdicts
--------

::

    SIGNOFF PASS pcd_top: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
    faults, record
    checks: pcd_top: 7 passed, 0 failed
    SIGNOFF PASS pcd_top_x32: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
    levels, faults, record
    checks: pcd_top_x32: 7 passed, 0 failed
    signoff: both levels in 200 min, peak memory in use 30533 MiB
    signoff: no level failed

``signoff/pending`` was empty for both sign-offs. ``signoff lock`` in the
checkout at af3a2be: LOCK PASS. CI (``.ci/run`` in a fresh clone at af3a2be,
empty HOME, nice 10 beside the pass's first half hour): 13 passed, 0 failed.

Margins after the ECO
---------------------

==========================================  ==============  ================  ===========
margin                                      ``pcd_top``     ``pcd_top_x32``   target
==========================================  ==============  ================  ===========
setup at SS, functional                     +8.3 ps         +10.5 ps          5 ps
hold at FF, both modes                      +13.2 ps        +9.8 ps           6 ps
SRAM input hold at FF (estimate)            +14.8 ps        +15.2 ps          11 ps
SLVT cells (own count)                      0               0                 10%
==========================================  ==============  ================  ===========

The ECO read +8.3 / +13.2 ps on ``pcd_top`` and +11.0 / +9.8 ps on
``pcd_top_x32`` (setup at SS / hold at FF, its own extraction) and swapped no
cell on either level. Its hold figures equal sign-off's on both levels, and
``pcd_top``'s setup too; on ``pcd_top_x32`` sign-off's setup is 0.5 ps
lower. On the release 2.0 pass the ECO read ``pcd_top``'s hold at +11.7 ps
where sign-off read +1.4 ps, because it chose the reference register before
its extraction (run record *Release 2.0 pass*).

The worst hold at FF is a link between flops on both levels:
``g_lane[13].u_lane/product[14]`` to ``u_frontend/u_input_port/tail_data[7]``
SI on ``pcd_top`` and ``g_lane[1].u_lane/left_word[186]`` to
``g_lane[1].u_lane/shifted_pixels[45]`` SI on ``pcd_top_x32``, so every port
path holds more. The SRAM figures come from ``flow/sram_timing.tcl`` on
sign-off's SPEF, one corner a session; the worst SRAM input hold is
``u_control/u_list_l0/u_sram`` ``addr_in[6]`` and
``u_row_bank3`` ``addr_in[3]``.

Port hold from global route to detailed route
---------------------------------------------

Before the pass, two probes on the release 2.0 databases of ``pcd_top`` read
``scan_in[5]`` to ``u_frontend/u_row_store/bank_ce[1]/SI`` at FF with the
same constraints (the clock-tree stage's, reference
``u_reg_core/counter[4][16]``): +20.0 ps on the global-route database with
wires estimated from placement, +4.0 ps on the routed database with the
flow's extraction. The reference register's early clock arrival fell by
30.0 ps, the capturing flop's late arrival by 25.9 ps and the data path, a
140 um link through two wire buffers, by 11.3 ps. An input's hold path gets
no common-path credit, so it lost 16.0 ps while the repairs before routing
held it at 18 ps. On this pass the scan ports sit 64.6 to 78.1 um from
their chain ends, and the worst hold at FF on each level is a link between
flops (above). A third probe on the same
routed database showed that a second ``set_input_delay`` on a port with
another reference register replaces the first (+4.0, then +1.4, then +4.0 ps
as the reference changed back), and that ``-min`` alone leaves the setup
path as it was.

Time and memory
---------------

Wall time of every step from the flow's logs (``scripts/stage_times.py``),
in minutes, and the machine's memory in use from
``build/signoff-run/memory.csv``, sampled every 20 s:

=============================  ============  ================
step                           ``pcd_top``   ``pcd_top_x32``
=============================  ============  ================
synthesis                      2.6           3.2
floorplan                      2.3           2.5
placement, Vt swap, reports    13.1          14.3
clock tree and its repair      13.1          15.2
global route and its repair    12.7          17.7
wait for the routing lock      0.0           42.8
detailed route (12 threads)    51.9          55.8
ECO                            3.2           3.4
fill, merge, final report      8.9           9.1
wait for the sign-off lock     43.6          12.2
sign-off and own checks        24.7          24.2
=============================  ============  ================

The detailed routes took 24.9 and 28.7 GB at their peak. The machine's
memory in use peaked at 29.6 GB at 21:31 while only the pass ran
(``pcd_top_x32``'s route beside ``pcd_top``'s final report), and at 30.5 GB
at 21:37 with ``pcd_top``'s clock report run beside it. The sign-offs
peaked at 20.7 GB. Other work beside the pass: the CI run and two probes
on the release 2.0 databases from 19:29 to 19:55 (trace peak 9.8 GB), and
after 21:36 the clock reports, layout pictures, SRAM timing and port slew
reports of each level.

Flow
----

======================================  ===================  ===================
stage                                   ``pcd_top``          ``pcd_top_x32``
======================================  ===================  ===================
placed, setup at SS                     +41.6 ps             +18.7 ps
after the SLVT swap                     +38.7 ps             +17.0 ps
clock tree, after repair, setup / hold  +0.2 / +18.0 ps      +0.6 / +18.0 ps
hold buffers at the tree                3,202                4,844
global route, setup                     +0.4 ps              -0.1 ps
global route wire, overflow             577,006 um, 0        657,408 um, 0
hold buffers at global route            46                   91
detailed route                          0 violations         0 violations
ECO: setup, hold at FF (extraction)     +8.3, +13.2 ps       +11.0, +9.8 ps
ECO: swaps                              none                 none
======================================  ===================  ===================

Setup and hold are the flow's own figures (estimated wires up to global
route, extracted after detailed routing). The clock-tree stage chose its
reference registers after the tree's edits and the estimate
(``u_frontend/u_decimator/level2_half[6]`` on ``pcd_top``,
``g_lane[8].u_lane/product[6]`` on ``pcd_top_x32``).

Sign-off figures
----------------

========================================  ===========================  ===========================
figure                                    ``pcd_top``                  ``pcd_top_x32``
========================================  ===========================  ===========================
setup, functional, SS / TT / FF           +8.3 / +154.0 / +222.6 ps    +10.5 / +132.3 / +198.4 ps
hold, functional, SS / TT / FF            +31.6 / +22.9 / +13.2 ps     +36.5 / +22.6 / +9.8 ps
setup, shift, SS                          +2,102 ps                    +2,152 ps
hold, shift, SS / TT / FF                 +31.6 / +22.9 / +13.2 ps     +36.5 / +22.6 / +9.8 ps
SRAM input hold, FF (estimate)            +14.8 ps                     +15.2 ps
SRAM inputs and reads, SS (estimate)      +184.2, +195.9 ps            +181.7, +238.3 ps
latency, skew (SS)                        374 ps, 61.9 ps              387 ps, 82.8 ps
port skew, functional / shift (SS)        10.0 / 33.9 ps               21.1 / 51.6 ps
clock slew (TT), data slew (SS)           27.9 ps, 0.273 ns            48.0 ps, 0.279 ns
capacitance, worst (SS)                   12.0 fF of 23.0              11.0 fF of 23.0
power (SRAMs, estimate)                   78.0 mW (54.8)               85.0 mW (55.0)
IR drop, worst rail                       1.38%                        1.41%
placed cells, cell area                   59,646, 7,984 um2            70,442, 9,389 um2
wire                                      480,739 um                   544,701 um
DRC, LVS, router markers                  0, pass, 0                   0, pass, 0
coverage, mutants                         99.24 / 98.38%, 29/30 20/20  99.75 / 99.28%, 29/30 20/20
rtl                                       6 of 6                       6 of 6 (9,085 registers)
========================================  ===========================  ===========================

The worst setup path of ``pcd_top`` runs from
``u_frontend/u_gather/capture_offset[4]`` to lane 0's
``shifted_pixels[17]``, and of ``pcd_top_x32`` from ``det_tready`` to
``u_control/u_det_out/g_entry[2].next_record[48]``. ``pcd_top_x32``'s
clock slew, 48.0 ps against a limit of 60, is at
``u_reg_core/u_request_sync/q``, which the clock-tree stage left on its leaf
buffer 56 um away because no leaf lay within 30 um and 20 ps
(``flow/clock_sinks.tcl``); on the release 2.0 pass it was 21.6 ps.

Shift-mode hold
---------------

==================================  =====================  =====================  =====================
shift-mode hold, SS / TT / FF       before the fix         release 2.0 pass       this pass
==================================  =====================  =====================  =====================
``pcd_top``                         +24.2 / +14.8 / +6.3   +31.8 / +10.9 / +1.4   +31.6 / +22.9 / +13.2
                                    (release 1.2)
``pcd_top_x32``                     -16.1 / -19.4 / -19.6  +32.6 / +20.1 / +8.9   +36.5 / +22.6 / +9.8
                                    (first pass)
==================================  =====================  =====================  =====================

Every worst shift-mode hold path equals the functional one on both levels.

Scan chains and hold buffers
----------------------------

=================================  =========================  =========================
figure                             ``pcd_top``                ``pcd_top_x32``
=================================  =========================  =========================
longest port link, flop link       76.2, 174.9 um (pass)      78.1, 158.9 um (pass)
port links, flop links in all      2,317, 46,915 um           2,344, 48,399 um
same on the release 2.0 pass       4,419, 39,687 um           3,605, 43,937 um
port link slew, worst at SS        73.0 ps                    79.7 ps
hold buffers, final layout         4,348                      4,935
of which drive a scan input        3,201                      3,450
hold buffers inserted at the tree  3,202                      4,844
=================================  =========================  =========================

The scan ports now sit at the south end of the west edge, and chains 0 to
14 end in the gather channel between ``u_row_bank0`` and ``u_row_bank1``.
The links between flops grew by 18% and 10% against the release 2.0 pass;
the chain reorder after the tree, which puts each chain in order of falling
clock arrival, took the derivative's links from 27,679 to 48,399 um. Hold
buffers on scan inputs: 3,201 and 3,450, against 3,213 and 3,462 on the
release 2.0 pass and 2,889 and 3,049 with stripe order (release 1.2 and the
derivative's first pass). The port link slews are from
``flow/scan_port_slew.tcl`` on sign-off's SS SPEF.

Slew at SS of every port link, in ps: ``scan_in`` to the chain's first SI
(in), and the last flop's QN to ``scan_out`` (out). The limit is 320 ps;
stripe order had up to 134.4 ps on the derivative's first pass.

=====  ========================  ========================
chain  ``pcd_top`` in, out       ``pcd_top_x32`` in, out
=====  ========================  ========================
0      13.5, 54.8                66.5, 54.6
1      48.7, 54.3                58.0, 53.0
2      47.4, 54.8                49.7, 53.7
3      15.0, 54.4                13.8, 55.6
4      18.5, 53.3                51.6, 53.3
5      43.1, 54.5                43.3, 54.7
6      73.0, 52.7                79.7, 54.6
7      13.1, 53.3                42.0, 55.5
8      47.2, 53.3                43.5, 53.3
9      17.1, 53.4                41.5, 53.5
10     13.2, 55.2                41.9, 51.9
11     45.0, 55.7                41.7, 57.8
12     12.9, 53.9                47.3, 54.5
13     13.8, 52.6                18.1, 54.3
14     42.8, 55.4                44.6, 55.2
15     55.2, 51.8                51.9, 51.0
=====  ========================  ========================

Pictures
--------

``runs/pcd_top_final.png`` and ``runs/pcd_top_x32_final.png`` are the final
layouts of this pass, and ``runs/congestion_m6_pcd_top_closing.png`` and
``runs/congestion_m6_x32_closing.png`` their M6 maps from the route guides
(worst gcell 112.3% and 146.0%, 99th percentile 56.1% on both, global
routing without overflow).

Views and release check
-----------------------

After the pass, on the same databases in the same clone: ``make views`` and
``make views-readback`` for each level (both levels side by side, 4 threads
each): nine files PASS in 264 s and 311 s, read back with no structural
fault in 154 s and 171 s; every port of the Liberty models lies within 7.5 ps
at SS and 3.6 ps at FF of ``pcd_top`` timed without derates, and within 8.5
and 4.1 ps for ``pcd_top_x32``. Then ``signoff run signoff/LEVEL.toml
--release -j 7`` for both levels side by side: SIGNOFF PASS, 28 passed
(record 21 of 21) on each, in 40 and 39 minutes; lock, frozen, antenna,
rebuilt, levels and faults not applicable. The pass is released as release
2.1. No sign-off check was run on the views, and the read-back's injected
faults were not run again on these views.

Not run or not checked
----------------------

- The run was not repeated on another machine, so the spread between
  machines is still that of release 1.1's rebuild (3.9 ps in hold at FF,
  4.2 ps in setup at SS). A rebuild that much lower would leave the
  derivative's hold at FF at 5.9 ps, 0.1 ps under the 6 ps margin though
  still met; every other margin above would hold.
- ``pcd_top_x32``'s skew is 82.8 ps (release 2.0 pass 110.4, closure pass
  68.3); its latest flops are lane 3's gather flops on leaves 332 to 341,
  as lane 1's were on the release 2.0 pass. The cause was not traced.
- Hold buffers stay at 4,348 and 4,935, most of them on scan links; neither
  a smaller hold margin nor slower scan links was tried.
