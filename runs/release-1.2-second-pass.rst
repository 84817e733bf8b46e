Release 1.2, second pass
========================

This run is ``make signoff`` in a fresh clone at 8 threads, from synthesis to
the GDS and on to the whole ``signoff run --record`` and the own checks. It
builds the RTL of commit 7dfa815, as the first pass of release 1.2 did (run
record *Release 1.2 pass*). The clone started at commit 6fcfd14; its clock
tree stage stopped on a guard of that commit (below), and the clone took
commit 42fe462 and ran ``make signoff`` again, which kept synthesis,
floorplan and placement (their input hashes had not changed) and redid the
clock tree and every later stage. Every stage ran with the inputs of commit
42fe462. The sign-off read an empty pending list.

The pass repairs the first pass's two misses and the hold of the ``hresetn``
port, and ends in SIGNOFF PASS with 27 checks passed.

Outline
-------

``flow/floorplan.py`` no longer sizes the die from the synthesis. It holds the
frozen outline, die 387.504 x 129.168 um (50,053 um2) and core 383.184 x
124.740 um, and stops on a synthesis more than 2 points of utilization from
46%; it stopped, as it should, when asked for 50% with this synthesis
(46.02%). ``scripts/check_floorplan.py`` compares die and core with the frozen
values, which it holds itself, and fails the first pass's final database::

    check_floorplan: FAIL: die 387.342 x 129.114 um (50011 um2) differs from the frozen 387.504 x 129.168 um
    check_floorplan: FAIL: core (2.16, 2.16, 385.182, 126.9) differs from the frozen (2.16, 2.16, 385.344, 126.9)

On this pass the die is 387.504 x 129.168 um and sign-off's ``goals`` passes
(9 of 9 items). The SRAMs stand where they stood on release 1.1.

Slew after the global-route repairs
-----------------------------------

On the first pass, the pin over the limit (the end of scan chain 14's first
link) read 524 ps on the global-route estimate, and its net's driver chain
was ``port_buffer_scan_in_14``, ``rebuffer22414`` and ``wire18459``: the
stage's ``repair_design`` had run, and its ``repair_timing`` then rebuffered
the link for setup and left a 336 um net on one BUFx16f. Nothing after the
stage repairs slew with buffers. ``flow/grt_slew.tcl`` now runs
``repair_design`` once more at the end of the stage, with an incremental
global route, and reports the pins over the limit before and after. On this
pass it found 1 pin over the limit after the stage's repairs, repaired 5
nets with 8 buffers, and left none. The ECO found 0 slew violations on the
extracted routed database, and sign-off's worst slew at SS is 0.287 ns
(``g_lane[1].u_lane/shifted_pixels[4]/D``), against 0.32 ns.

``hresetn``'s exceptions
------------------------

The first pass ended with hold at FF +5.3 ps on ``hresetn`` to
``u_ahb_sub/hreset_history[0]``, which the flow had not shown under the
margin. The first commit of this pass (6fcfd14) laid that to the register
that ``at_mean_arrival`` picks as the port's reference, and gave the flow's
hold repair a 10 ps input allowance, with a guard that every input keep a
setup and a hold path. That guard stopped the clock-tree stage::

    Error: cts.tcl, 90 post_cts: hresetn has no hold budget

An OpenSTA session on this pass's placed database showed why: ``hresetn`` had
no hold path at all before the allowance was set. The functional SDC gives
two exceptions from ``hresetn`` to ``u_hreset_core_sync/stage1*/D``
(``set_max_delay 2500`` and a hold false path). The scan swap after the
floorplan deletes and creates every flop, the exceptions lost that pin, and
``2_floorplan.sdc`` and every later stage's SDC carried
``set_false_path -hold -from hresetn`` and ``set_max_delay 2500 -from
hresetn``. Since each stage loads that SDC before the functional SDC is read
again, the flow never timed hold from ``hresetn``. Commit 42fe462 removes the
allowance; ``flow/post_cts.tcl`` removes every exception from ``hresetn``
(``unset_path_exceptions``) before it reads the functional SDC again, and
keeps the guard. In a session on the placed database, the SDC written after
that has the two exceptions with their ``-to`` pin and hold paths from all
six guarded inputs. Placement still runs with the widened exceptions, which
only relax ``hresetn``'s setup there.

On this pass the ``hresetn`` paths' worst hold at FF is +29.1 ps
(``u_ahb_sub/state[4]``), by the own STA below.

Stages
------

=====================  ====================================================================
stage                  result
=====================  ====================================================================
synthesis              53,965 standard cells and 7 SRAMs, as on the first pass
floorplan              die 387.504 x 129.168 um, 50,053 um2, starting utilization 46.02%
placement              worst setup +30.5 ps, +29.8 ps after the SLVT swap, at the
                       placement estimate; 57,985 cells, 7,443 um2
clock tree             repair from -49.9 ps setup and -16.5 ps hold to +6.45 ps and
                       +18.0 ps; 614 + 4 hold buffers (first pass 3,010 + 7, at the same
                       +1.2% area; the difference was not traced)
global route           no overflow, 585,368 um; 121 buffers on 70 slew violations, 75 hold
                       buffers; then ``grt_slew.tcl``: 1 pin over the limit, 8 buffers on
                       5 nets, 0 left; at the end setup -25.8 ps worst (``scan_in[14]``
                       to ``g_lane[3].u_lane/left_word[250]/SI``) and -31.1 ps total
detailed route         19,353 markers after the first iteration, 0 at the end;
                       1 h 32 min, 27.2 GB
eco                    flow timing before: setup -5.7 ps, hold +5.7 ps; 2 slew swaps,
                       57 setup swaps (setup -4.8 to +9.7 ps), 1 hold swap (hold with the
                       SRAM allowance +0.7 to +6.3 ps); after: setup +9.7 ps, hold +6.3 ps
=====================  ====================================================================

The global-route setup miss is the first link of scan chain 14: its scan
port stands on the west edge and its first flop at x = 344 um, and its
``set_max_delay 909 -ignore_clock_latency`` still counts the port's input
delay from the reference register's clock arrival (483 ps at SS), so the
link has about 430 ps for 340 um of wire. The ECO's setup swaps cover it.

Sign-off
--------

``signoff run --record``: SIGNOFF PASS, 27 checks passed (not applicable:
lock, frozen, antenna, rebuilt, levels, faults, record). ``runs/signoff.csv``
is its record. ``signoff run --release`` on the same database: SIGNOFF PASS, 28 checks passed (``record`` 21 of 21 items; lock, frozen, antenna, rebuilt, levels and faults not applicable).
``signoff lock`` in the checkout: LOCK PASS.

=====================================  ==========================  ==========================
figure                                 first pass                  this pass
=====================================  ==========================  ==========================
setup, SS / TT / FF                    +18.2 / +156.0 / +216.0 ps  +9.7 / +152.6 / +212.6 ps
hold, SS / TT / FF                     +24.2 / +11.9 / +5.3 ps     +24.2 / +14.8 / +6.3 ps
worst hold at FF                       ``hresetn`` to              scan link to
                                       ``hreset_history[0]``       ``g_context[1]...hidden_first[84]/SI``
worst SRAM input hold at FF            +11.5 ps (list bank 1       +13.4 ps (row bank 3
(estimate)                             ``wd_in[25]``)              ``we_in``)
shift setup, SS                        +2152 ps                    +2137 ps
clock skew                             64.1 ps                     68.3 ps
clock latency, SS                      377 ps                      375 ps
port skew                              39 ps                       38 ps
clock slew, worst                      28.6 ps                     21.5 ps
data slew, worst at SS                 0.397 ns (one pin over)     0.287 ns
power                                  78.0 mW                     78.0 mW
IR drop, worst rail                    1.36%                       1.39%
placed cells, cell area                59,225, 7,974 um2           58,991, 7,946 um2
wire                                   493,658 um                  490,619 um
DRC, router markers, LVS               0, 0, pass                  0, 0, pass
rtl                                    PASS                        PASS
outline                                50,011 um2 (missed)         50,053 um2
=====================================  ==========================  ==========================

Own timing
----------

An OpenSTA session of the project's (not a sign-off check) read the final
database with sign-off's extracted SPEF of each corner, the kit's Liberty of
that corner and the functional SDC. Its worst setup at SS (+9.71 ps) and
hold at FF (+6.34 ps) equal sign-off's. SRAM inputs: hold at FF +13.4 ps
(row bank 3 ``we_in``), setup at SS +207.4 ps (list bank 0 ``addr_in[6]``);
SRAM reads at SS +212.8 ps (``u_decimator/readback[23]``); ``hresetn``
paths: hold at FF +29.1 ps. The SRAM figures rest on the typical-only SRAM
view (estimates).

Margins
-------

Setup at SS ends at +9.7 ps, above the rebuild's +5.0 ps and the ECO's 5 ps.
Hold at FF ends at +6.3 ps at every endpoint, at the 6 ps margin, and
+13.4 ps at the SRAM inputs, above 11 ps.

Own checks
----------

6 passed, 0 failed: scan shift through 16 chains of the final netlist (8,234
flops, chains of 89 to 544, 112 s), RTL and final netlist in lockstep (40,000
``core_clk`` cycles, 203,454 port comparisons, 308 s), four-state resets,
gather latency (4 cycles), SLVT share (29 cells, 0.05%; LVT 37.1%, RVT
62.8%), and the floorplan check with the frozen outline (starting
utilization 46.02%; one flop at RVT, ``bank_we[3]``, named in the ECO's swap
list). The own clock report on the final database: ``core_clk`` flops from
367.2 to 440.1 ps (72.8 ps), 3,655 hold buffers, 2,889 of them driving a scan
input (first pass 3,868 and 2,876).

Views
-----

``make views`` on this pass's database wrote the nine views (PASS, 341 s, 4
threads), each Liberty model in a session of its own corner, and ``make
views-readback`` passed with no structural fault (179 s): outline and pins as
planned, M1 to M7 obstructed over 100% of the outline less the pin openings
(126 of 126 M4 and 103 of 103 M5 pins open, nothing open elsewhere), and the
Liberty figures of the 11 ports read back within 10.6 ps at SS and 4.8 ps at
FF of the block's own timing without derates (inputs within 0.0 ps).

CI
--

``.ci/run`` in a fresh clone at commit 42fe462 with an empty HOME, at 4 flow
and 3 sign-off threads, beside this pass's detailed routing: 7 passed, 0
failed, in about 20 minutes (place 946 s; function, coverage and mutants
796 s in the background).

Not run
-------

No second routing of this pass's global-route database was made, so the
spread between machines is still the one measured on the rebuild of tag
``v1.1``. Why the clock-tree stage inserted 614 hold buffers here against
3,010 on the first pass at the same area was not traced.
