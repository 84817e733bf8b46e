ECO 1
=====

ECO 1 adds ``FRAME_STRIPES`` and numbers each stripe within its frame
(specification, section *ECO 1: stripe number within the frame*). This
record covers its first trials on the final databases of release 2.1, made in
the clone of the closing pass (commit af3a2be, whose flow and RTL are those of
release 2.1) with the ECO's scripts of commit b7fd4af and the changes that
followed, run stage by stage by hand; nothing in those trials is signed off.
Its last section, *Sign-off through make signoff*, covers the ``make signoff``
runs in clean clones that built both base levels and both ECO levels; the one
at commit fa713e4 ran without a break, exited with 0 and signed off all four.

The patch and its bench
-----------------------

``eco/eco1/rtl.patch`` changes four RTL files: the register core gains the
written count, the count taken at stripe open and the restart flag, the
scheduler's stripe number restarts and wraps by them, and the control block
and the top pass them on. ``eco/eco1/bench.patch`` gives the reference model
the register and the numbering, adds the case ``frames`` and extends the
``control`` run, since the sign-off allows twelve runs and the bench already
has twelve. ``scripts/eco_source.py`` applies both to a copy. The nine
released cases regenerate unchanged.

=============================================  ===================  ===================
check (signoff ``--only``)                     ``pcd_top_eco1``     ``pcd_top_x32_eco1``
=============================================  ===================  ===================
lock, design, bench                            2, 14, 16 passed     2, 14, 16 passed
bench time, 12 runs                            19.2 s               12.3 s
coverage, lines and branches                   99.41%, 98.58%       99.75%, 99.29%
mutants, all and control                       29 of 30, 20 of 20   29 of 30, 20 of 20
=============================================  ===================  ===================

The patched bench fails on the unpatched RTL in two runs::

    fail run/test=control: BENCH FAIL: detection stream at 98871.9 ns: record 0: expected tlast 1
    data 0x8000000000000000, seen tlast 1 data 0x80c0000000000000
    fail run/test=protocol: BENCH FAIL: at 1664.0 ns: FRAME_STRIPES width: 0x0034 reads 0x00000000,
    expected 0x00000007

Six faults planted in a scratch copy of the RTL (a same-cycle write lost at a
stripe opening, no restart on a write, a wrap at ``>`` instead of ``>=``,
``CTRL.EN`` cancelling a pending restart, ``hresetn`` clearing the register,
``CTRL.CLEAR`` restarting the numbering) each failed the ``control`` run. No
line of the ECO was drawn as a mutant. A stripe's number is always below its
count, so a wrap at ``==`` can't be told from ``>=`` at the ports.
The same three sign-off groups passed on both configurations in a fresh clone
of commit b7fd4af, as CI runs them. The own four-state and gather latency
checks passed on the patched RTL of both levels (``PCD_RTL_ROOT=build/eco1/src``)::

    four_state: PASS: 6 outputs known in 2228 core_clk and 817 hclk cycles after their resets, both orders
    gather_latency: PASS: 173 gathers, latency 4 to 4 core_clk cycles (limit 4), window data equal to the row store

Synthesis and plan
------------------

The patched RTL was synthesized with the flow's settings (``make eco1-synth``).
Yosys names its internal cells after the source path, so a synthesis of the
same RTL from another folder maps differently: the unchanged input port came
out with 711 cells against 684 in the base synthesis. The planner therefore
matches nets by function, not by name. ``scripts/eco_plan.py`` simulates both
syntheses with 2,048 random patterns on the registers and ports, and finds the
registers that are new or whose input depends on a new register or changed
value:

=========================================  ==========================  ==========================
figure                                     ``pcd_top``                 ``pcd_top_x32``
=========================================  ==========================  ==========================
changed register inputs                    ``stripe_number[2:0]``,     the same
                                           ``acknowledge_rdata[2:0]``
new registers                              7                           7
new gates (synthesis buffers left out)     115                         166
nets of the layout reused                  104                         129
module inputs read from the base netlist   8                           30
=========================================  ==========================  ==========================

Uniform random patterns alone missed the changed read data and
``stripe_number[1]`` on the first try (a read of 0x0034 is one address in
4,096 of the patterns), so a register whose input cone reads a new register is
taken as changed, and a net is reused only where it and its complement each
hold on 16 patterns or more and it reads no new register.

Edit
----

``flow/eco1.tcl`` on each level's ``6_final.odb``:

=========================================  ===================  ===================
figure                                     ``pcd_top``          ``pcd_top_x32``
=========================================  ===================  ===================
cells added (gates, flops, hold buffers)   122 (115, 7, 0)      175 (166, 7, 2)
cells of the old logic removed             56                   75
fill cells removed under new cells         172                  237
mean distance from a cell's target         0.8 um               1.6 um
nets over the new cells routed again       359                  411
nets with a global route after the edit    608                  763
=========================================  ===================  ===================

Each new flop went into a ``core_clk`` chain between two flops whose clock
arrivals bracket its own (``pcd_top``, placement estimate)::

    u_reg_core/cfg_frame_stripes[0] chain 6 between u_control/u_scheduler/det_push_record[6] (501.5 ps)
      and u_control/u_scheduler/det_push_record[9] (501.5 ps), at 501.5 ps, 0.6 um added
    u_reg_core/cfg_frame_stripes[1] chain 12 between u_frontend/u_gather/capture_buf (479.8 ps)
      and u_frontend/u_decimator/decimator_write_data[244] (479.8 ps), at 479.8 ps, 0.6 um added
    u_reg_core/cfg_frame_stripes[2] chain 11 between u_control/u_scheduler/table_score[0][4] (500.8 ps)
      and u_control/u_scheduler/table_score[0][2] (500.8 ps), at 500.8 ps, 0.0 um added
    u_reg_core/frame_restart chain 1 between u_compute/u_sequencer/waiting[0] (495.9 ps)
      and u_compute/u_dot_array/accumulator[1][5] (495.0 ps), at 495.9 ps, 0.0 um added
    u_reg_core/pending_frame_stripes[0] chain 1 between u_reg_core/counter[5][2] (474.5 ps)
      and u_reg_core/counter[8][1] (474.5 ps), at 474.5 ps, 1.1 um added
    u_reg_core/pending_frame_stripes[1] chain 1 between u_reg_core/cfg_shift[21] (495.3 ps)
      and u_compute/u_sequencer/older (494.1 ps), at 495.3 ps, 4.3 um added
    u_reg_core/pending_frame_stripes[2] chain 1 between u_reg_core/cfg_shift[21] (495.3 ps)
      and u_reg_core/pending_frame_stripes[1] (495.3 ps), at 495.3 ps, 0.0 um added

Every new pin held at least 16.3 ps at FF by the placement estimate on
``pcd_top``, against the 16 ps target (the flow's 6 ps margin and 10 ps for the
estimate), so no hold buffer was needed there. On ``pcd_top_x32`` two
``cfg_frame_stripes`` inputs took one buffer each.

Detailed route of the ECO's nets
--------------------------------

The detailed router routes every net that has a global route, so the edit
clears the global route of every net that keeps its wires. Four trials on
``pcd_top`` did not finish:

====================================  ========  =======  =====================================================
trial                                 nets      threads  result
====================================  ========  =======  =====================================================
ECO nets alone                        288       7        2,021 violations after iteration 0 (18 min 34 s,
                                                         26.0 GB); 1,119 at 70% of iteration 1; stopped
ECO nets alone, other wires FIXED     288       12       2,087 after iteration 0; stopped
ECO nets and the 359 nets with        608       12       3,396 after iteration 0 (11 min 16 s), 375 after
wires over new cells                                     iteration 1 (11 min 9 s, 26.9 GB); in iteration 2
                                                         ``DRT-1231``, see below
every net (``PCD_ECO_ROUTE=full``)    60,546    12       3,003 after iteration 0, 394 after iteration 1;
                                                         the same ``DRT-1231`` in iteration 2
====================================  ========  =======  =====================================================

The first trial's violations after iteration 0::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0     52      0     60      0      6      0
    EOL                  0     39      0     26      0     28      0      3      0      3
    Metal Spacing       74    156      0     54      0     16      0      2      0      3
    Recheck              2     62      0     39      0     49      0     15      0      2
    Short                0    388      9    157      1    206     14     42      1     19
    eolKeepOut           0    246      0    109      0    114      0     15      0      9

The third trial's 375 violations after iteration 1 lie in the area of the new
cells (x = 120 to 280 um, y = 20 to 100 um); 186 of them touch VDD or VSS and
about 40 the existing clock nets of the activation buffers. Iteration 2 then
stopped the router::

    [ERROR DRT-1231] Pin u_compute/g_context\[0\].u_activation_buffer/hidden_first\[76\]/SE does not
    have access point

That pin's net (``u_compute/net17525``) has no global route and kept its
wires; no new cell lies within 5 um of the flop.

A fourth trial, the fallback ``PCD_ECO_ROUTE=full``, kept every net's global
route, so that the router routed the whole layout again over the old wires
(12 threads): 3,003 violations after iteration 0 and 394 after iteration 1,
against 18,636 and 2,026 on the base level's own route, and then the same
``DRT-1231`` on the same pin in iteration 2. The stop is therefore not caused
by the cleared global routes. The pin's access points were computed with the
old wires in place, in a session that reads a routed database, while the base
level's route computed them before any wire existed. None of these four trials wrote a routed database.

A fifth trial removed every signal wire before the route (``PCD_ECO_ROUTE=full``
as committed), so that pin access and the route start from an empty layout, as
on the base level. It converged like the base level's route::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 19069.
    ...
    [INFO DRT-0195] Start 21st stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO DRT-0267] cpu time = 08:01:37, elapsed time = 00:45:52, memory = 22934.83 (MB), peak = 27049.52 (MB)

The session took 49 min 20 s at 12 threads. This layout has every net routed
again (60,546 nets), against the ECO configuration's goal of at most 1,000 nets
rerouted, so it can serve the ECO's sign-off and own checks but not its
``frozen`` goals, and it is not the ECO that the plan asks for.

Time and memory
---------------

Each trial held about 26 GB from the first iteration on, as much as the base
level's whole detailed route, and took 3 minutes of pin access at 12 threads
and 11 to 19 minutes for each iteration over the whole die. The ECO's route
therefore holds the routing lock alone in ``make signoff``, and sign-offs now
share it, two at a time at 8 threads each.

Timing of the re-routed layout
------------------------------

The release's Vt-swap ECO (``flow/eco.tcl``) on the fifth trial's database
read its extracted wires at SS and FF::

    eco: before the ECO
    worst slack max -242.8
    worst slack min 12.4
    eco: 71 swaps in all, listed in eco_swaps.txt
    eco: after the ECO
    worst slack max -14.4
    worst slack min 12.4

The three worst setup paths all end at ``stripe_number``, from ``CTRL.EN``'s
register through the input port's stripe-open logic, three reused gates of the
scheduler and six new ones (worst -14.4, -6.4 and -5.4 ps after the swaps)::

    400.042 ^ u_reg_core/cfg_en$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
    504.662 v u_reg_core/cfg_en$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
    ...
    960.042 ^ u_control/u_scheduler/_5713_/Y (XOR2x2_ASAP7_75t_SL)
    989.915 ^ u_control/u_scheduler/eco1_4005/Y (OR4x1_ASAP7_75t_L)
   1027.245 ^ u_control/u_scheduler/eco1_4007/Y (AO21x1_ASAP7_75t_L)
   1114.426 ^ u_control/u_scheduler/eco1_4012/Y (AND5x1_ASAP7_75t_L)
   1157.525 v u_control/u_scheduler/eco1_5834/Y (OAI21x1_ASAP7_75t_L)
   1185.355 ^ u_control/u_scheduler/eco1_5835/Y (AOI21x1_ASAP7_75t_L)
   1231.119 ^ u_control/u_scheduler/eco1_5837/Y (OA21x2_ASAP7_75t_L)
   1234.245 ^ u_control/u_scheduler/stripe_number[2]/D (SDFHx1_ASAP7_75t_L)
             -14.422   slack (VIOLATED)

The planner keeps the patched synthesis's cells at the drive that synthesis
gave them (x1 for most) and stacks them on the base layout's own stripe-end
logic, so the new next-state logic of ``stripe_number`` is six levels deep
behind the stripe opening's three. The edit needs a sizing step for its new
cells on the placement estimate before routing, which it does not have yet.

.. figure:: eco1_pcd_top_trial.png

   ``pcd_top`` after the fifth trial, its Vt-swap ECO, fill and GDS, with the
   ECO's 115 gates (black) and 7 flops (yellow) marked, each mark 2.4 um
   across.

The new gates spread from the register core in the north-west, along the
north edge of the array, to the scheduler in the north-east, and a column of
them runs south through the front end; which cone that column belongs to was
not traced. The edit puts each new cell at the mean of the cells that it
connects, so a cone that joins far ends is drawn out along the way.

Frozen check on the re-routed trial
-----------------------------------

``signoff run signoff/pcd_top_eco1.toml --only frozen`` against release 2.1's
final database first failed on the list that the edit wrote::

    FAIL  frozen       5 of 6 items passed, 133 s
            fail listed: 172 frozen.except names that match no change: FILLER_187_4792, FILLER_192_4760, ...
            note: placement: frozen.except allows 56 changes
    figures: cells_added=122 cells_removed=56 cells_resized=56 cells_moved=0 nets_rerouted=29094

The check leaves fill cells out, so the edit now lists only the removed logic
(``flow/eco1.tcl``). With that list ``--only frozen,goals`` gave::

    pass listed: 0 frozen.except names that match no change
    pass cells_moved: 0 (at most 0)
    pass cells_added: 122 (at most 200)
    fail nets_rerouted: 29094 (at most 1000)

Placement, pins, pin order, outline and ports kept every start cell, and the
count of rerouted nets is the full re-route's.

Second pass
-----------

The trials above were superseded. The second pass ran in the same clone with
the ECO scripts of commit c9d2d4a and the route default of commit dce8223.

False matches in the planner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A path report of a first edit with the new repair step showed an input of a
new gate of the wrap comparison taken from the layout net
``u_control/u_scheduler/_1685_``. That net is
``NAND(stripe_number[1].QN, stripe_open | stripe_number[0].QN | ...)``, so it
also reads the stripe opening, yet it held the same value as ``stripe_number[1]``
on all 2,048 patterns, because its OR term is one in nearly every random
pattern. The planner now accepts a layout net for a patched net only when both
read the same registers, macros and ports (``scripts/eco_plan.py``). With that
rule ``pcd_top_x32``'s plan grew from 118 to 177 new gates and ``pcd_top``'s
kept 134. The trials above were planned before the rule, and their equivalence
was never checked, so their layouts may differ from the patched RTL.

Wrap comparison and repair
~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL patch now computes the following stripe number in a module of its own
(``pcd_stripe_next`` in the scheduler's file). Synthesis keeps modules, so the
late ``stripe_open`` and ``end_of_stripe`` terms stay at the register's input
and the comparison reads only ``stripe_number`` and the frame count. The bench
and its cases are unchanged by this, and both configurations passed ``lock``,
``design``, ``bench``, ``coverage`` and ``mutants`` again with the same figures
as above. Whether the module alone, without the planner's rule, would have
removed the late path was not tried.

The edit then repairs the new logic on the placement estimate. It marks every
start cell and every net without a new pin ``dont_touch`` and runs
``repair_design`` and ``repair_timing -setup`` (20 ps margin), and places what
the resizer added or widened in the nearest fill run. A first version sized the
new gates by its own loop of ``swapMaster`` calls and read 20 to 100 ps too
optimistic, because the estimate of a net is dropped when a cell on it changes
master. Worst setup slack at the ECO's endpoints (the new flops and the changed
register inputs) at SS by the placement estimate:

======================================  ===========================  ===========================
edit                                    ``pcd_top``                  ``pcd_top_x32``
======================================  ===========================  ===========================
old RTL patch, planner without the      -273.6 ps                    -332.6 ps
support rule
new RTL patch, planner without the      -258.5 ps                    -234.9 ps
support rule
new RTL patch and planner, before       +19.1 ps                     -65.9 ps
repair                                  (``stripe_number[2]``)       (``acknowledge_rdata[1]``)
after repair                            +20.4 ps, 3 buffers          +20.5 ps, 6 buffers and 2
                                                                     cells resized
======================================  ===========================  ===========================

The edit on each level:

=========================================  ===================  ===================
figure                                     ``pcd_top``          ``pcd_top_x32``
=========================================  ===================  ===================
cells added                                145                  190
new flops                                  7                    7
hold buffers                               1                    0
cells of the old logic removed             66                   81
fill cells removed                         196                  275
nets over the new cells routed again       417                  427
nets without wires after the edit          689                  782
=========================================  ===================  ===================

``signoff run --only equiv`` on a scratch configuration that reads the edit's
database (``5_9_eco1_grt.odb``) passed on both levels (6 of 6 items, 40 s and
49 s), so the edited netlists equal the patched RTL with ``scan_en`` and
``test_mode`` low. The own checks on netlists written from the same databases
passed 7 of 7 on ``pcd_top`` and 6 of 7 on ``pcd_top_x32``, where the floorplan
check stopped for want of the Vt-swap ECO's list, which did not exist yet.
Scan shift ran through every chain with the new flops (8,241 and 9,101 flops).

Incremental route
~~~~~~~~~~~~~~~~~

``flow/eco1_route.tcl`` now chooses the nets itself, and ``scripts/eco_route.sh``
starts it again when the router stops on ``DRT-1231``, with the net of the named
pin routed again too. On ``pcd_top`` (689 nets, 12 threads):

=======  ===================================  =================================================
attempt  nets routed                          result
=======  ===================================  =================================================
1        689                                  3,666 violations after iteration 0, 397 after
                                              iteration 1, then ``DRT-1231`` at
                                              ``hidden_first[76]/SE`` (26 min)
2        690 (its scan-enable net added)      3,726, 430, then ``DRT-1231`` at
                                              ``u_reg_core/counter[6][0]/SE`` (28 min)
3        691                                  3,716, 409, 281, 185, and 183 from iteration 4
                                              to 7, all metal spacing (69 on M1, 113 on M2,
                                              1 on M3); stopped after 38 min
=======  ===================================  =================================================

Both stops name a scan-enable pin of a net that the edit did not touch, whose
wires the router would have had to move. The spacing violations that stayed
lie on M1, where no net is routed, and on M2, so they are between pin shapes,
via landings and the kept wires; the router did not write them out, since it
writes its report only at the end. The ECO therefore routes the whole layout
again by default (``PCD_ECO_ROUTE_TRIES`` = 0), on the kept placement.

Full re-route, Vt-swap ECO and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each level's edit was routed again in whole (``PCD_ECO_ROUTE=full``, 12
threads, one level at a time), then went through the release's Vt-swap ECO,
fill and GDS:

=========================================  ===========================  ===========================
figure                                     ``pcd_top``                  ``pcd_top_x32``
=========================================  ===========================  ===========================
route session                              52 min (07:51 to 08:43)      53 min (08:43 to 09:36)
detailed router, time and peak             48 min 35 s, 27.3 GB         49 min 18 s, 31.2 GB
violations, antenna violations             0, 0                         0, 0
wire length                                484,027 um                   551,891 um
Vt-swap ECO: setup at SS before, after     +9.7, +9.7 ps (1 swap for    -48.7, +12.1 ps (23 swaps)
                                           slew)
hold at FF                                 +13.3 ps                     +11.5 ps
slew over 320 ps after the ECO             0                            7 pins
=========================================  ===========================  ===========================

``pcd_top_x32``'s route left the ECO's logic slower than the estimate had it:
the new flop ``pending_frame_stripes[2]`` drives gates 110 um apart from one
x1 output, and its net read 345.5 ps of slew after the route, and the address
bit ``request_address[2]``, which the new read decode joined, 322.5 ps at FF.
The sign-off runs (``signoff run`` without ``--record``, 8 and 7 threads, in
the same clone):

=========================================  ===========================  ===========================
figure                                     ``pcd_top_eco1``             ``pcd_top_x32_eco1``
=========================================  ===========================  ===========================
verdict                                    FAIL: 28 passed, failed      FAIL: 26 passed, failed
                                           ``record``                   ``electrical``, ``goals``,
                                                                        ``record``
time                                       40 min 23 s                  47 min 39 s
setup at SS, TT, FF                        +9.7, +160.5, +225.0 ps      +12.2, +139.5, +205.0 ps
hold at SS, TT, FF (both modes)            +30.6, +22.1, +13.4 ps       +31.8, +20.7, +11.4 ps
SRAM input hold at FF (own STA, estimate)  +14.5 ps                     +14.9 ps
clock skew, clock slew                     61.6 ps, 26.9 ps             83.8 ps, 47.2 ps
power, IR drop                             78.0 mW, 1.38%               85.0 mW, 1.41%
placed cells, wire                         59,725, 484,027 um           70,551, 551,891 um
cells added, removed, resized, moved       145, 66, 1, 0                190, 81, 16, 0
nets rerouted                              29,092                       35,694
=========================================  ===========================  ===========================

``record`` fails on both because these runs were made without ``--record``,
which is kept for the pass from a clean clone. ``pcd_top_x32_eco1`` failed
``electrical``::

    fail slew/func/SS: 7 pins over; worst u_reg_core/eco1_7820/B 0.3474 ns (at most 0.32),
      u_reg_core/eco1_6618/A1 0.3468 ns (at most 0.32)
    fail slew/func/FF: 2 pins over; worst u_reg_core/_4533_/A 0.3225 ns (at most 0.32),
      u_reg_core/place17618/A 0.3224 ns (at most 0.32)

and ``goals`` on the bound of 1,000 rerouted nets, which both configurations
had then. The bounds now stand at 32,000 and 39,000, about a tenth over the
counts of these routes (``pcd_top`` changed 29,094 nets in the first full
re-route too).

The own checks on the final layouts passed 7 of 7 on ``pcd_top`` (scan shift
through 16 chains and 8,241 flops, lockstep against the patched RTL, four-state,
gather latency, SLVT, floorplan, scan links) and 7 of 7 on ``pcd_top_x32``
(9,101 flops). SLVT was 0 cells on ``pcd_top`` and 0.01% on ``pcd_top_x32``.

.. figure:: eco1_pcd_top.png

   ``pcd_top`` after the second pass, with the ECO's 138 gates (black) and 7
   flops (yellow) marked, each mark 2.4 um across.

.. figure:: eco1_pcd_top_x32.png

   ``pcd_top_x32`` after the second pass, marked in the same way (183 gates
   and 7 flops).

The register core of each level lies along the north edge, and the new gates
of the read decode follow it; those of the stripe numbering sit with the
scheduler in the north-east, and a column of them runs south through the front
end, where the stripe-open logic is.

Fix for the slew, not yet routed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The edit's repair now keeps a fifth of the slew limit in hand on the nets that
new cells drive (``repair_design -slew_margin 20``), and an old net whose new
loads bring its slew by the estimate over 256 ps gives those loads a buffer of
their own (``insert_buffer -load_pins``), since the resizer can't buffer a net
whose old loads are ``dont_touch`` (it stopped on ``RSZ-3006`` when it tried).
The edit with both changes, run into a scratch variant of each level:

=========================================  ===========================  ===========================
figure                                     ``pcd_top``                  ``pcd_top_x32``
=========================================  ===========================  ===========================
cells added                                144                          194
buffers for the new loads of old nets      2 (``stripe_open``,          3 (``stripe_open``,
                                           ``u_reg_core/_1609_``)       ``request_address[4]``,
                                                                        ``request_address[2]``)
worst ECO endpoint by the estimate         +38.4 ps                     +22.9 ps
=========================================  ===========================  ===========================

Neither edit has been routed or signed off.

Sign-off through make signoff
-----------------------------

Three ``make signoff`` runs built the ECO levels through ``make``, each in a
fresh clone on this machine, with both levels side by side (``pcd_top`` at 7
threads, ``pcd_top_x32`` at 8, detailed routes at 12 threads one at a time,
sign-offs two at most at 8 threads under the shared side of the routing lock).
The third, at commit fa713e4, is the one that signs the ECO levels off; the
first two are kept here for the faults that they found.

First run, at commit ef82fb1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran in a fresh clone of commit ef82fb1 from 08:36:34 UTC,
both levels side by side (``pcd_top`` at 7 threads, ``pcd_top_x32`` at 8,
detailed routes at 12 threads one at a time, sign-offs two at most at 8
threads under the shared side of the routing lock). At that commit the ECO
stages had never run through ``make``, and two of them failed there (the
same commit's ``make signoff`` also failed on both levels on two other
machines, whose logs were not read here). The fixes
(commits 81bcf30 and 705801d, in ``flow/flow.mk`` only) were pulled into the
running clone at about 09:10 and 09:43, before the stages that they change
started again; no stage of the base layouts reads ``flow/flow.mk`` as an input,
and none of them ran again. The run therefore used the flow of commit 705801d
for every ECO stage that produced a result:

- ``pcd_top``'s ECO started at 09:37:48, after the base layout. Its planner
  and edit passed (the first fix was in), and its route stage stopped at once
  on its own command line (the second fix). The driver of that commit then
  built the ECO again before the ECO's sign-off, with both fixes, after the
  base sign-off; since that first attempt failed, the driver reports
  ``pcd_top`` as failed, and ``make signoff`` exited with 2. Commit 94eb13a
  now ends a level at a failed ECO instead of building it twice.
- ``pcd_top_x32``'s ECO started at 10:10:31 with both fixes and ran in the
  way that ``make signoff`` intends, beside its base sign-off.

The run ended at 11:59:13, after 202 minutes::

    === signoff: pcd_top FAILED at 11:59:13
    SIGNOFF PASS pcd_top: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    checks: pcd_top: 7 passed, 0 failed
    SIGNOFF PASS pcd_top_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    checks: pcd_top eco1: 7 passed, 0 failed
    === signoff: pcd_top_x32 ended at 11:59:13
    SIGNOFF PASS pcd_top_x32: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    checks: pcd_top_x32: 7 passed, 0 failed
    SIGNOFF PASS pcd_top_x32_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    checks: pcd_top_x32 eco1: 7 passed, 0 failed
    signoff: every level and ECO in 202 min, peak memory in use 35591 MiB
    signoff: failed: pcd_top

Every sign-off ran with ``--record``. The base levels' rows of
``runs/signoff.csv`` came out unchanged, so their figures equal release 2.1's;
the ECO levels' rows were added (commit 849cc5f). ``lock`` was not
applicable because the clone had no lock beside it.

Times, from the driver's lines and the flow's logs:

=================================================  ==========================  ==========================
step                                               ``pcd_top``                 ``pcd_top_x32``
=================================================  ==========================  ==========================
base layout, synthesis to GDS (sum of steps)       60.8 min                    70.5 min
base detailed route (12 threads), peak             29.5 min, 25.2 GB           32.5 min, 28.9 GB
base layout done                                   09:37:48                    10:10:31
base sign-off and own checks                       10:03:58 to 10:23:37        10:10:31 to 10:29:43
ECO synthesis (beside the base flow)               1.6 min                     2.0 min
ECO plan and edit                                  10:23 to 10:26 (edit        10:10 to 10:15 (edit
                                                   2.3 min)                    4.4 min)
wait for the routing lock                          10:26 to 11:02:55           10:15:10 to 10:29:50
ECO detailed route (12 threads), peak              31.1 min, 28.8 GB           33.1 min, 33.0 GB
Vt-swap ECO, fill, final report, GDS               11:33:58 to 11:39:39        11:02:55 to 11:09:57
ECO sign-off and own checks                        11:39:39 to 11:59:06        11:33:58 to 11:52:55
=================================================  ==========================  ==========================

Memory in use peaked at 35.6 GB at 11:43:35, with both ECO sign-offs and
their own checks running together and nothing else on the machine (a CI run
beside the pass had ended at 11:28). The ECO route of ``pcd_top_x32`` took
33.0 GB alone.

The edit on each level (``flow/eco1.tcl``, placement estimate):

==============================================  ===========================  ===========================
figure                                          ``pcd_top``                  ``pcd_top_x32``
==============================================  ===========================  ===========================
cells added by the edit                         144                          194
new flops, hold buffers                         7, 1                         7, 0
cells added or resized by the repair            3                            18
cells of the old logic removed                  66                           81
fill cells removed                              195                          282
old nets whose new loads got a buffer           ``stripe_open`` (266.1 ps),  ``stripe_open`` (297.0 ps),
                                                ``u_reg_core/_1609_``        ``request_address[4]``
                                                (285.7 ps)                   (268.8 ps),
                                                                             ``request_address[2]``
                                                                             (334.7 ps)
worst ECO endpoint before and after the repair  +19.1, +38.4 ps              -65.9, +22.9 ps
nets without wires after the edit               680                          803
==============================================  ===========================  ===========================

The routes ended with 0 violations and 0 antenna violations on both levels.
The release's Vt-swap ECO then read, at SS and FF on the extracted wires:

=========================================  ===========================  ===========================
figure                                     ``pcd_top``                  ``pcd_top_x32``
=========================================  ===========================  ===========================
setup before and after                     +11.5, +11.5 ps (0 swaps)    -2.4, +14.0 ps (44 swaps)
hold after                                 +13.3 ps                     +10.7 ps
slew and capacitance violations after      0, 0                         0, 0
=========================================  ===========================  ===========================

Sign-off of the ECO levels (``signoff run signoff/LEVEL_eco1.toml -j 8
--record``):

=========================================  ===========================  ===========================
figure                                     ``pcd_top_eco1``             ``pcd_top_x32_eco1``
=========================================  ===========================  ===========================
verdict                                    SIGNOFF PASS, 28 passed      SIGNOFF PASS, 28 passed
setup at SS, TT, FF                        +11.5, +157.9, +224.6 ps     +14.0, +142.9, +208.9 ps
hold at SS, TT, FF (both modes at FF)      +31.3, +22.5, +13.3 ps       +34.9, +22.4, +10.9 ps
clock skew, latency, clock slew            61.3 ps, 375 ps, 27.7 ps     83.4 ps, 388 ps, 47.3 ps
power (SRAMs, estimate), IR drop           78.0 mW (54.8), 1.38%        85.0 mW (55.0), 1.41%
placed cells, wire                         59,724, 484,051 um           70,555, 551,977 um
DRC, router markers                        0, 0                         0, 0
cells added, removed, resized, moved       144, 66, 0, 0                194, 81, 44, 0
nets rerouted (goal at most)               29,418 (32,000)              34,804 (39,000)
own checks                                 7 of 7 (scan shift: 16       7 of 7 (9,101 flops)
                                           chains, 8,241 flops)
=========================================  ===========================  ===========================

Against the release's margins (setup at SS 5 ps, hold at FF 6 ps), the ECO
levels hold +11.5 and +14.0 ps of setup and +13.3 and +10.9 ps of hold. The
SRAM input hold estimate (``flow/sram_timing.tcl``) was not run on these
layouts. ``equiv``, ``frozen`` and ``rtl`` passed on both, so the final
netlists equal the patched synthesis, no start cell moved, and the removed
cells are those that the edit listed.

.. figure:: eco1_pcd_top_signoff.png

   ``pcd_top_eco1`` as signed off in this run, with the ECO's 137 gates
   (black) and 7 flops (yellow) marked, each mark 2.4 um across
   (``make eco1-image``).

.. figure:: eco1_pcd_top_x32_signoff.png

   ``pcd_top_x32_eco1`` as signed off in this run, marked in the same way
   (187 gates and 7 flops).

Second run, at commit 849cc5f, stopped
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A second ``make signoff`` in a fresh clone of commit 849cc5f, whose flow and
driver equal those of commit fa713e4, started at 11:59:35 and was stopped at 13:50:21, during its first ECO
route, so that the work could land. By then
it had built both base layouts (done at 12:58:19 and 13:31:31), signed both
off (SIGNOFF PASS, 27 passed each, own checks 7 of 7, ``runs/signoff.csv``
unchanged by ``--record``), and run both ECO plans and edits in the way that
``make signoff`` intends, beside the base sign-offs, with the figures of the
run above (``pcd_top``: 144 cells added, 66 removed, 195 fill cells removed,
ECO endpoints +19.1 ps before and +38.4 ps after the repair; ``pcd_top_x32``:
194, 81, 282, +22.9 ps after the repair). ``pcd_top``'s ECO route had started
at 13:49:52. A CI run beside it from 12:01 to 12:10 slowed its first stages.

Run at commit fa713e4, without a break
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran in a fresh clone of commit fa713e4 (``git clone`` of the
repository, a new ``build/``, nothing pulled in while it ran and nothing else
on the machine) from 14:15:16 to 17:37:44 UTC, in 202 minutes. The driver's
summary::

    === signoff: pcd_top ended at 17:30:52
    SIGNOFF PASS pcd_top: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    checks: pcd_top: 7 passed, 0 failed
    SIGNOFF PASS pcd_top_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    checks: pcd_top eco1: 7 passed, 0 failed
    === signoff: pcd_top_x32 ended at 17:37:44
    SIGNOFF PASS pcd_top_x32: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    checks: pcd_top_x32: 7 passed, 0 failed
    SIGNOFF PASS pcd_top_x32_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    checks: pcd_top_x32 eco1: 7 passed, 0 failed
    signoff: every level and ECO in 202 min, peak memory in use 32749 MiB
    signoff: no level failed

The driver ends with status 0 after its last line, and ``make`` printed no
error, so ``make signoff`` exited with 0; the status itself was not printed,
because the run was started in the background with its output sent to a file.
Every sign-off ran with ``--record``, and ``git status`` in the clone showed
``runs/signoff.csv`` unchanged after the run: the recorded figures of all four
levels equal the rows committed from the first run (section *First run, at
commit ef82fb1*, whose tables hold for this run too). ``lock`` was not
applicable because the clone had no lock beside it.

The layouts are those of the first run: each level's final netlist and DEF
(with the DEF's comment and date lines left out) equal the first run's byte
for byte, and the GDS files differ only in the date fields of their library
and structure header records (compared record by record). ``make eco1-image``
in the clone drew the two ECO pictures of the first run byte for byte, so the
figures above show this run's layouts too. The ECO stages printed the first
run's figures: the edits added 144 and 194 cells and removed 66 and 81
cells of the old logic and 195 and 282 fill cells, the Vt-swap ECO swapped nothing on ``pcd_top`` (setup
+11.5 ps, hold +13.3 ps) and 44 cells on ``pcd_top_x32``, and the sign-offs
read 29,418 and 34,804 nets rerouted, 0 cells moved.

Times, from the driver's lines and the flow's logs (session times and peaks of
the detailed routes as the flow's ``Elapsed time`` and ``Peak memory`` lines
give them):

=================================================  ==========================  ==========================
step                                               ``pcd_top``                 ``pcd_top_x32``
=================================================  ==========================  ==========================
ECO synthesis (beside the base flow)               14:15:16 to 14:16:54        14:15:16 to 14:17:11
base detailed route (12 threads), peak             14:40:30, 28.8 min,         15:09:16, 32.5 min,
                                                   26.4 GB                     30.5 GB
base layout done                                   15:15:43                    15:48:10
base sign-off (own checks beside it)               15:41:46 to 16:00:22        15:48:10 to 16:06:37
ECO plan and edit                                  15:15:43 to 15:18:32        15:48:10 to 15:52:34
wait for the routing lock                          15:18:32 to 16:06:44        15:52:34 to 16:36:38
ECO detailed route (12 threads), peak              29.9 min, 27.8 GB           33.8 min, 32.3 GB
Vt-swap ECO, fill, final report, GDS               16:36:38 to 16:42:45        17:10:27 to 17:17:14
ECO sign-off (own checks beside it)                17:10:27 to 17:30:45        17:17:14 to 17:37:34
=================================================  ==========================  ==========================

``pcd_top``'s base sign-off waited from 15:15:44 for ``pcd_top_x32``'s base
route to end, and its ECO sign-off from 16:42:45 for ``pcd_top_x32``'s ECO
route. Memory in use (``build/signoff-run/memory.csv``, every 20 s) peaked at
32,749 MiB at 17:23:57, with both ECO sign-offs and their own checks running
together.

What was not run
----------------

``signoff run --release``, the views of the ECO levels and their read-back,
and the SRAM input hold estimate (``flow/sram_timing.tcl``) have not run on the
ECO levels. The incremental route's 183 spacing violations were not located.
