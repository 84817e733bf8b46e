Design review
=============

The plan was reviewed by reading, with concrete cases worked through it, before
the RTL was written. A second round of cases came later. Each row below gives
the failing case, its severity, the fix that the specification now carries,
and the test or run that covers it. Testbench runs are named by their
``+test`` argument (see *Pyramid cascade detector testbench*).

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two positives in one level-2 row push children with y = 2y, 2y, 2y+8, 2y+8 twice, so a guard on list heads lets level-0 row 4y+36 overwrite row 4y while a later entry still needs it.
     - serious
     - Each list entry carries its level-2 ancestor row, which never decreases in either list. The ring guard works on ancestor rows.
     - Run ``ordering``: two or more positives per level-2 row, children passing in reverse y order, ``det_tready`` low for long stretches, records compared in order with the model. Assertion in the scheduler that list ancestor rows never decrease.
   * - R2
     - The scan of level-2 row 100 starts with empty lists, so no guard trips and level-0 rows 436 to 451 overwrite rows 400 to 415 while the scan still needs them. A window being issued is also unprotected.
     - serious
     - One bound A, the oldest level-2 row with any work (scan row, every issued window until its children are pushed, both list heads). A write of level-k row r waits while r - ring(k) >= A x 2^(2-k).
     - Runs ``workload`` and ``burst`` with a beat offered in every cycle, records compared. RTL assertions on the guard in the scheduler and decimator.
   * - R3
     - A decimator write and read-back win two banks in the middle of a straddling level-0 gather, so the window register takes the wrong words.
     - serious
     - A gather burst owns all four banks once issued. The decimator waits for the next free cycle.
     - Runs ``workload`` and ``burst`` (full-rate source during straddling level-0 windows). RTL assertion that no issued gather read is displaced and that the gather latency is four cycles.
   * - R4
     - ``hresetn`` alone mid-stripe returns ``STRIPE_ROWS`` to its default under the running core. Back-to-back EN and threshold writes pass an idle check before the core's busy flag arrives.
     - serious
     - Every register access except ``ID`` and ``HSTATUS`` crosses by the handshake. The core holds the configuration, takes it at a stripe start and decides weight legality itself.
     - Runs ``ahb_reset`` (``hresetn`` alone mid-stripe, records unchanged) and ``control`` (back-to-back EN and configuration writes around a stripe start).
   * - R5
     - ``core_rst_n`` asserts while a counter read waits for the acknowledge, so the bus hangs or returns stale data. A weight write during core reset is answered OKAY and lost.
     - serious
     - The ``hclk`` copy of the core reset makes such transfers end with ERROR, and a waiting transfer ends with ERROR when the core resets.
     - Run ``core_reset``: the reset asserted in each cycle of a register read, a register write and a weight write, checking HRESP, HRDATA and the weight contents.
   * - R6
     - With a synchronizer on ``hresetn`` in ``hclk``, a write in the first cycle after reset is lost while HREADYOUT shows OKAY.
     - serious
     - ``hresetn`` is used directly as the synchronous reset of the ``hclk`` domain.
     - Runs ``ahb_reset`` and ``core_reset``: a write and a read in the first cycle after each reset ends.
   * - R7
     - All work from one level-2 row must finish within the ring's 7,680 cycles, so ten or more positives in a row stall the input, and a paced source misses 96/LANES.
     - serious
     - Windows issue word by word as level-2 row y+7 is written. The rate is defined with a source that offers a beat in every cycle, in steady state.
     - Run ``workload``: ``cycles_per_kpixel`` with positives at random at the stated rates, checked by the goal ``pixel_interval_lanes``.
   * - R8
     - The last window row's scan runs 2,601 cycles after a stripe ends, while row 0 of the next stripe takes the slot of row 2124.
     - minor
     - A ``pix_tuser`` beat waits until the previous stripe's work is done and its end-of-stripe record is queued. Slots restart at 0.
     - Runs ``random`` (stripes back to back with different ``STRIPE_ROWS`` and positives in the last window row).
   * - R9
     - At 16 lanes the block carries 18.9 frames/s of 4K, not 30.
     - minor
     - The specification states that only 32 lanes meets the frame rate. After the first synthesis (64,732 cells at 32 lanes, 54,104 at 16) the block is built with 16 lanes, the count nearer the planned 50,000, so it carries 18.9 frames/s of 4K.
     - The workload's ``lanes`` figure and the goals ``bench_lanes`` and ``pixel_interval_lanes``.
   * - R10
     - Only M6 crosses a bank east-west, and a 256-bit weight-write bus crossed bank 1.
     - minor
     - M6 straps stay sparse over banks. The write assembly register sits beside the weight bank, and 32-bit words cross the clock domains.
     - Runs *Clock tree, first pass*, *First full pass to GDS* and *Second full pass, from a clean checkout* (runs/): global routing had no overflow on any layer, and about 27% of M6 is used over banks 1, W and 2 (99th percentile of gcells 67 to 79%), from ``scripts/congestion_map.py``.
   * - R11
     - SRAM inputs miss their 50 ps hold at the fast corner by about 17 ps on a balanced tree.
     - minor
     - SRAM clock pins are clocked about 40 ps early, and the channels keep room for hold buffers.
     - Run *First full pass to GDS* (runs/): each bank has its own clock buffer, 12 to 60 ps ahead of the flops near it, and the worst SRAM input hold at FF in sign-off is +4.7 ps (bank 3).
   * - R12
     - The sign-off clock skew grew from 79 ps to 107 and 134 ps over three passes of one tree recipe, and the sinks that set it were not known.
     - minor
     - The clock report (``make clock-report``) gives the arrival spread by sink group, unit and tree. At the flow's estimate on the closure pass's tree the flops spread over 78 ps: the gated trees of the weight store and the window register come earliest (420 ps) and the ungated leaves in the south of channel G01, which hang on 65 to 104 um wires from a tap at the channel's north end, come latest (498 ps). The clock gates (292 to 350 ps) and the SRAM pins, clocked about 40 ps early on purpose, widen the spread over all sinks. Feeding the late channel leaves from higher up the tree was tried after the tree and is kept only where it shortens the tail; on this tree it delayed other leaves and was undone, so the spread stands.
     - Run *Closure pass* (runs/): sign-off clock skew 68.8 ps (third pass 134 ps); ``core_clk`` flops alone 378.3 to 451.1 ps, 72.8 ps, on the final database with extracted wires. The databases of the earlier passes no longer exist, so the growth from 79 to 134 ps could not be traced to a change. Run *Second closure pass* (runs/), on its tree at the flow's estimate: a median leaf takes 35 ps from its tap's input to its own input and 33 ps through itself; the latest leaves, 95 to 114 um south of taps ``clkbuf_6_2__f`` and ``clkbuf_6_3__f`` at the north end of channel G01, take 66 ps and 49 ps. A BUFx24 in place of those two taps' BUFx12 moved the latest leaf by 1.2 ps, so the tail is set by the branch wires and not by the drive; removing it needs taps inside the south half of the channel, which the tree builder does not place there, and was not done. That run's sign-off clock skew is 59.5 ps and its ``core_clk`` flops alone spread over 61.6 ps (378.5 to 440.1 ps, extracted); why its tail came in by 11 ps against the closure pass was not traced.
   * - R13
     - Chains stitched before the tree exists join flops on leaves tens of picoseconds apart, and with a 20 ps hold margin on top of the 8 ps uncertainty most hold buffers sat on scan links (5,927 of 8,785 in the third pass's global-route database).
     - minor
     - After the tree each chain is put in order of falling leaf arrival, so every link joins flops of one leaf or runs from a later to an earlier leaf. The hold margin is 18 ps, the 16.5 ps gap measured on the third pass between the repair's estimate and sign-off, rounded up (*Pyramid cascade detector: specification*, section Test).
     - Run *Closure pass* (runs/): hold buffers inserted after the tree 3,049 (third pass 6,100); in the global-route database 3,737, of which 2,965 drive a scan input (third pass 8,785 and 5,927); standard-cell area 7,929 um2 (8,290); power 78.0 mW (78.2); worst hold at FF +4.3 ps (+3.5). The closure pass's one slew miss (a gather flop's net, 0.335 ns at SS) was laid to the reorder; run *Second closure pass* found its scan link 6 um long and its functional load 91 um away, estimated at 241 ps and extracted at 335 ps, and repairs slew to 65% of the limit after the reorder and at global route. In that run's global-route database, links whose launching flop's QN drives nothing else hold a hold buffer in all 284 cases, those whose QN has one other load in 74% of 3,222, those with two or more in 2 to 9%, and links between leaves differ by under 2 ps of clock arrival at FF in 1,007 of 1,303 cases: the remaining hold buffers on scan inputs answer the fast clock-to-output of lightly loaded flops against the hold margin and uncertainty, not the order of the chains.
   * - R14
     - The sign-off RTL comparison pairs registers by name. Synthesis gave some of them private names or a second copy: FSM recoding made ``stream_state`` one-hot with two private state flops, ``memory_dff`` merged ``retire_pointer`` into the read port of ``table_level`` and ``memory_map`` brought it back as a private copy, and the two always-zero low bits of the level-0 ring base were merged into one flop. The check then paired them by function, which failed once the chains drove their scan inputs (10 RTL and 14 netlist registers without a partner, 221 registers differing, on release 1.1's final database).
     - minor
     - Synthesis runs with ``-nordff`` and keeps the encoding of ``stream_state`` (``fsm_encoding`` none), both in ``flow/synth.tcl``, and the level-0 ring base counts in units of four words, so that it has no constant bits. Every register keeps the name of its RTL register.
     - Run record *Release 1.2 pass*, section RTL check: ``signoff run --only rtl`` passes on the stitched floorplan database (6 of 6 items, 106 s) and on the placed database (115 s) of that pass, and on the final database in that pass's sign-off (6 of 6 items). Bench, coverage and mutants after the RTL change: bench 16 of 16 items, coverage 99.24% of lines and 98.38% of branches, mutants 29 of 30 and 20 of 20.
   * - R15
     - The interface guide did not say what a register transfer that ``hresetn`` cuts off does, and the ``ahb_reset`` run accepted either outcome. A fault planted in a scratch copy of the RTL (``hresetn`` no longer clears the core side's acknowledge toggle, so the core performs its held request again after the reset) passed the run.
     - minor
     - The interface guide (section Resets) states the outcome by the edge of ``hclk`` that first samples ``hresetn`` low: no effect up to one edge after the address phase, either outcome at the next two, the full effect after that, never twice. No RTL change was needed.
     - Run ``ahb_reset``: a counter clear cut in every cycle after an odd and an even number of requests, with a first-cycle read or an idle bus after the reset, ``BEATS`` checked against one clear or none, and ``hclk`` moved against ``core_clk`` before each trial. The planted fault now fails 11 of its 40 trials (testbench guide, section Mutants).
   * - R16
     - The worst hold slack at the fast corner (+7.5 ps at row bank 2 ``we_in``, an estimate on the typical-only SRAM view) was smaller than the spread between two builds of one commit on two machines (+3.6 ps on the rebuild), and nothing after routing repaired hold.
     - minor
     - The ECO stage repairs hold on the extracted routed database at FF by slower threshold voltages of the same footprint, to 6 ps at every endpoint and 11 ps at the SRAM inputs, and its setup swaps work to 5 ps (*Pyramid cascade detector: specification*, section Test).
     - Run record *Release 1.2 pass*, section Margins: two detailed routes of one global-route database on this machine at 8 threads gave byte-identical databases; on the second closure pass's routed database the hold swaps took the worst hold with the SRAM allowance from +2.5 to +6.7 ps; on the release pass the ECO made one hold swap (``l0_push_entry[30]`` to RVT), and sign-off read +11.5 ps at the SRAM inputs but +5.3 ps on the ``hresetn`` port path to ``hreset_history[0]``, under the margin, which the flow did not time at all (R19). Run record *Release 1.2, second pass*: the ECO made one hold swap (``bank_we[3]`` to RVT; hold with the SRAM allowance +0.7 to +6.3 ps), and sign-off read +6.3 ps at FF at every endpoint; the project's own STA on sign-off's FF SPEF read +13.4 ps at the SRAM inputs (row bank 3 ``we_in``) and +29.1 ps on the ``hresetn`` paths.
   * - R17
     - The floorplan generator sized the die from the synthesized cell area at 46% starting utilization. A synthesis 13 um2 smaller than the frozen one took one site and one row off the die (387.342 x 129.114 um, 50,011 um2, under the 50,040 um2 goal), and the own floorplan check, which took the outline from the generator's output, passed it.
     - minor
     - The generator holds the frozen outline (die 387.504 x 129.168 um, core 383.184 x 124.740 um) and stops on a synthesis more than 2 points of utilization from 46%; the own floorplan check compares die and core with the frozen values held in the check itself.
     - The own floorplan check fails on the first release 1.2 pass's final database (die and core). Run record *Release 1.2, second pass*: die 387.504 x 129.168 um (50,053 um2); sign-off ``goals`` passes, 9 of 9 items; the generator stopped when asked for 50% starting utilization with that synthesis (46.02%).
   * - R18
     - The global-route stage repairs slew before it repairs timing. Its setup rebuffering then left the first link of scan chain 14 as a 336 um net from one BUFx16f (524 ps at SS on the global-route estimate, 397 ps extracted, over the 320 ps limit), and nothing after the stage repairs slew with buffers.
     - minor
     - ``flow/grt_slew.tcl`` runs ``repair_design`` once more at the end of the global-route stage and reports the pins over the limit before and after.
     - Run record *Release 1.2, second pass*: at the end of the global-route stage 1 pin was over the limit; the second repair put 8 buffers on 5 nets and left none; the ECO found no slew violation on the extracted routed database, and sign-off's worst slew at SS is 0.287 ns (``electrical`` 13 of 13 items).
   * - R19
     - The scan swap after the floorplan deletes and creates every flop, and the constraints that the flow wrote after it lost the ``-to`` pin of the two exceptions on ``hresetn``'s path into the core copy's synchronizer, so that a hold false path covered every path from ``hresetn``. The flow repaired no hold from ``hresetn``; sign-off, which reads the constraints as written, read +5.3 ps at FF on ``hresetn`` to ``u_ahb_sub/hreset_history[0]`` on the first release 1.2 pass, under the ECO's margin.
     - minor
     - ``flow/post_cts.tcl`` removes every exception from ``hresetn`` before it reads the functional constraints again after the tree, and stops the stage when ``hresetn`` or five other inputs have no setup or hold path. Placement still runs with the widened exceptions, which only relax ``hresetn``'s setup there.
     - The first run of the guard, before the removal, stopped the clock-tree stage ("hresetn has no hold budget"). In a session on that pass's placed database, the SDC written after the removal has both exceptions with their ``-to`` pin and hold paths from the six guarded inputs. Run record *Release 1.2, second pass*: ``hresetn`` paths at FF +29.1 ps (own STA on sign-off's FF SPEF), against +5.3 ps on the first pass.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - ``core_rst_n`` alone after row 999 of a stripe, with the source keeping its place, makes the block take the rest as rows 0 to 1159. The scan then waits for rows that the held ``pix_tuser`` keeps out, and ``pix_tready`` stays low for good. An early ``pix_tuser`` does the same.
     - serious
     - After reset or enable, beats are discarded until ``pix_tuser``. An early ``pix_tuser`` ends the stripe: only windows with complete data are evaluated, the lists drain, the end-of-stripe record is sent, and the beat opens the next stripe.
     - Runs ``malformed`` (stray ``pix_tuser``, beats before the first ``pix_tuser``) and ``core_reset`` (reset mid-stripe with the source continuing).
   * - S2
     - ``core_rst_n`` falling just before a clock edge changes the reset input of synchronous-reset flops inside their setup window, and the gated port handshakes fall in mid-cycle.
     - serious
     - The reset synchronizer synchronizes assertion as well as release, and only its registered output resets the core and gates the ports. The minimum reset length includes the added cycles.
     - Sign-off crossings check on the reset scheme. Runs ``core_reset`` and ``both_resets`` assert the reset at random phases.
   * - S3
     - After ``core_rst_n`` alone, software reads back the configuration it wrote while the core runs on defaults, or on stale values, depending on the RTL.
     - serious
     - The configuration lives in ``core_clk``, is reset by ``core_rst_n`` to its reset values, and is read back from there, so software sees what the core uses.
     - Run ``core_reset``: register values read back after the reset.
   * - S4
     - ``hresetn`` drives synchronous-reset flops in ``hclk`` directly but is not timed, so its release can land in different cycles at different flops.
     - serious
     - ``hresetn`` is constrained as an ``hclk`` input with the AHB budget and its release is checked for setup and hold at every corner.
     - Sign-off timing of the ``func`` mode at the slow and fast corners, and the ``sdc`` check.
   * - S5
     - ``hresetn`` alone after three of eight weight parts leaves a write count of three, so every later word commits three writes early, with no error.
     - serious
     - Parts are placed by address. A write to part 7 commits only when parts 0 to 6 of the same word have been written, else it ends with ERROR. The record is cleared by a commit and by either reset.
     - Runs ``ahb_reset`` (reset during a weight load, reload from part 0) and ``protocol`` (part 7 alone, interleaved words, parts in any order).

Derivative ``pcd_top_x32``
--------------------------

The derivative's plan (specification, section *Derivative pcd_top_x32*) was
reviewed in the same way before its work began.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The throughput budget counted the workload's extra positives (49 and 300 permille, not 40 and 250) as overhead. At 32 lanes its work is 2.64 cycles per pixel against 3, and the scheduler starts a window's gather only after the older context has issued its output word, about 12 cycles before the window's first word, which a 17-cycle level-2 first layer no longer hides. The projection was about 3,050 cycles per 1000 pixels, over the bar of 3,000.
     - serious
     - The budget is stated at the workload's rates. With ``EARLY_GATHER`` the gather starts once a window buffer is free, and issues stay at least four cycles apart for the registered credit reservation. A third window in flight only if the rate still misses.
     - Run ``workload`` at 32 lanes: 2,965 cycles per 1000 pixels before the change and 2,758 after (``pixel_interval_lanes`` 94.9 and 88.3 against 96; ``runs/runs.csv``). Assertion ``issues_four_cycles_apart`` in every run, seen to fail in 11 of 12 runs on a scratch copy whose issues come three cycles apart. No third window was added.
   * - D2
     - Operand replication, tree rebalancing or a scheduler change in a shared file changes ``pcd_top`` too, which closed at +9.7 ps setup and +6.3 ps hold.
     - serious
     - Each derivative change sits under an elaboration parameter whose ``pcd_top`` value gives the released logic, and ``pcd_top``'s synthesized netlist is compared with release 1.2's after each change.
     - ``scripts/compare_netlist.py``: ``pcd_top`` with ``EARLY_GATHER`` = 0 has the same cells by type, flop names and text less source attributes as release 1.2 (``runs/pcd_top_netlist_compare.txt``); the first form of the change (``start_ready | EARLY_GATHER``) failed it with 48 more cells in the scheduler and was replaced. ``pcd_top``'s bench (12 runs), coverage (99.24% and 98.38%) and mutants (29 of 30, 20 of 20) are unchanged.
   * - D3
     - 22,500 um2 over 0.46 counts flops at their non-scan size. The floorplan generator counts scan flops, so an outline of 392 x 131 um gives about 47.7% starting utilization, outside the own floorplan check's band.
     - serious
     - The floorplan generator derives the outline from the derivative's own synthesis at RTL freeze.
     - The generator gave 398.844 x 132.948 um at 46.05% for the first pass's synthesis (64,299 cells, 9,096 scan flops). At the derivative's RTL freeze (RTL of commit 91b4cc5) that outline was fixed, and the own floorplan check holds it: PASS on the first full pass's final database, FAIL with the die made 5% lower (run record *pcd_top_x32, first full pass*).
   * - D4
     - A ceiling of 130,000 cells (twice the measured 64,732) would let the size check pass up to about four times the planned 50,000 cells at 32 lanes.
     - serious
     - The ceiling is 100,000 cells, twice the planned size, as for ``pcd_top``.
     - Sign-off ``size`` check on the derivative's netlists (run record *pcd_top_x32, first full pass*).

Derivative's first full pass
----------------------------

The derivative's first full pass (run record *pcd_top_x32, first full pass*)
was reviewed in the same way, with its pending rows, layout picture and worst
paths.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D5
     - ``scan_en`` to ``u_reg_core/u_request_sync/q`` SE misses hold in shift by 16.1, 19.4 and 19.6 ps at SS, TT and FF. Every hold repair of the flow reads the functional constraints, which cut ``scan_en``'s hold.
     - serious
     - The functional constraints time ``scan_en`` from ``core_clk``'s mean arrival, as the shift mode does, with its hold timed and its setup bounded to one period from that arrival to each flop's own clock. The repairs after the clock tree, at global route and in the ECO take the path (specification, section *Test*).
     - Sign-off ``slack`` on the closing pass (run record *Closing pass of both levels*, commit af3a2be): shift hold +36.5, +22.6 and +9.8 ps on ``pcd_top_x32`` and +31.6, +22.9 and +13.2 ps on ``pcd_top`` at SS, TT and FF, above the ECO's 6 ps margin at FF on both. On the release 2.0 pass (run record *Release 2.0 pass*) ``pcd_top`` had +1.4 ps at FF on a scan port path, under that margin.
   * - D6
     - Stripe order leaves port links of 468.0 um (``pcd_top_x32``, chain 14) and 340 um (``pcd_top``, chain 14) against a longest link between flops of about 156 um.
     - serious
     - Port order on both levels; ``scan_links`` runs on both levels in the own checks.
     - Own ``scan_links`` on the closing pass (run record *Closing pass of both levels*), with the scan ports at the south end of the west edge: PASS on ``pcd_top`` (76.2 um against 174.9 um) and on ``pcd_top_x32`` (78.1 um against 158.9 um). On the release 2.0 pass ``pcd_top`` failed it (163.9 um against 141.4 um); release 1.2's stripe order had 438.0 um. Hold buffers on scan inputs 3,201 and 3,450 (stripe order 2,889 and 3,049); port link slew at most 73.0 and 79.7 ps at SS. The synchronizer pairing fix (commit 2f9259b) passed ``crossings`` and the own scan shift check on both levels in both passes.
   * - D7
     - The early check's tool row blames the tool for a netlist whose flops are not yet scan flops.
     - serious
     - CI places ``pcd_top_x32`` globally and judges its constraints on that database, the first with its chains stitched. The tool row is removed.
     - CI at commit 491920d: ``x32_early`` passed (sdc, constrained, exceptions), 13 passed, 0 failed; again at commit 604861c, 13 passed, 0 failed in 17 minutes beside the release 2.0 pass, and at commit af3a2be, 13 passed, 0 failed beside the closing pass.
   * - D8
     - Two levels built one after the other come close to eight hours.
     - serious
     - ``make signoff`` runs both levels side by side at their own thread counts, one detailed route at a time, and records memory and step times.
     - Run record *Closing pass of both levels*: one ``make signoff`` at commit af3a2be built and signed off both levels, with every own check passing, in 3 h 20 min, routes of 52 and 56 minutes at 12 threads one after the other, sign-offs inside the same lock, and a peak of 29.6 GB in use from the pass alone. Run record *Release 2.0 pass*: 3 h 56 min at commit 604861c. Before it (run record *Closure passes of both levels*) one level's sign-off beside the other's route had taken the machine to 47.7 GB and the kernel killed the route.

ECO 1
-----

The plan for ECO 1 (specification, section *ECO 1: stripe number within the
frame*) was reviewed in the same way before its work began: the plan against
the statement of work, the interface guide, the register core and scheduler
RTL, the flow's ECO and scan scripts and the sign-off command's help on
``[frozen]``, ``equiv`` and ``rtl``. It was read, not run.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - With ``CTRL.CLEAR`` as the restart of the numbering, a routine clear of ``STATUS.ROW_ERROR`` in stripe 2 of a 4K frame makes stripe 3 number 0, and every later frame reads 4, 5, 6, 0, 1, 2, 3.
     - serious
     - ``CTRL.CLEAR`` is unchanged. A write to ``FRAME_STRIPES`` restarts the numbering; the open stripe keeps its number and the next stripe to open is 0.
     - ECO bench, run ``control``: ``CTRL.CLEAR`` inside a stripe and between stripes leaves the numbers unchanged; writes between stripes, inside a stripe and in a sweep of every cycle around a stripe opening accept only the two outcomes of the interface guide. A copy of the RTL whose ``CTRL.CLEAR`` restarts the numbering fails it.
   * - E2
     - The locked bench fails on the patched RTL: its protocol run lists 0x0034 as unmapped, and with a reset value of 7 the malformed run's ten stripes would be numbered 0 to 6, 0, 1, 2.
     - serious
     - The reset value is 0, which counts as 8. The ECO's bench is a patch on a copy (``eco/eco1/bench.patch``), the locked bench is not edited.
     - ``signoff lock``: LOCK PASS. Both ECO configurations pass ``lock``, ``design`` and ``bench`` (12 runs, 19.2 s and 12.3 s), coverage (99.41% lines and 98.58% branches; 99.75% and 99.29%) and mutants (29 of 30, 20 of 20 on both). The nine released cases regenerate unchanged; only the new case ``frames`` is added. On the unpatched RTL the patched bench fails the ``protocol`` and ``control`` runs. The same figures came out again after the wrap comparison moved into a module of its own.
   * - E3
     - The ECO removes at least the drivers of ``stripe_number``'s D pins and of read data bits 2:0, and ``frozen`` placement counts every removed start cell.
     - serious
     - ``flow/eco1.tcl`` writes the removed cells, which the ECO configuration includes under ``except`` with the reason.
     - Sign-off ``frozen`` on each ECO level: passed on both second-pass layouts, and in the sign-off run of both ECO levels through ``make signoff``, with 66 and 81 removed cells listed and no start cell moved (run record *ECO 1*, sections Second pass and *Sign-off through make signoff*).
   * - E4
     - A new flop that takes the request's write data can be stitched onto chain 15 of ``hclk``, which the shift constraints cut from ``core_clk``, or across the falling-arrival order of a ``core_clk`` chain.
     - serious
     - Every new flop joins a ``core_clk`` chain (0 to 14) between two flops whose clock arrivals bracket its own, never between a synchronizer's two stages, and hold under the margin gets a buffer before routing.
     - Own scan shift check through every chain of each ECO level's netlist (16 chains, 8,241 and 9,101 flops on the second-pass layouts and on the signed-off ECO levels), and sign-off ``crossings`` (passed on both, in every run); the chain, neighbours and arrivals of each new flop are listed in run record *ECO 1*.
   * - E5
     - A stripe whose first beat waits when ``CTRL.EN`` is cleared is dropped, and every later stripe number is off by one.
     - serious
     - None in logic: release 2.1 drops the same stripe, and the block can't know where the image processor's frame stands after a stop. The interface guide states that a dropped stripe gets no number, and the integration guide tells software to write ``FRAME_STRIPES`` again before the next frame.
     - ECO bench, run ``control``: the race in both orders and 31 trials around it, each followed by the next stripe and a realigning write, after which the stripes are 0 and 1.

The review also noted that the wrap compares "the sum is ``FRAME_STRIPES`` or
more", so a count written below the current number wraps at once (the ECO
bench writes 2 inside stripe 5 under a count of 7); that a ``FRAME_STRIPES``
write and a stripe opening in one cycle need a stated outcome (the interface
guide gives both orders, and the bench accepts only those); and that the ECO's
route and sign-offs leave little room in the 6-hour bound of ``make signoff``.
The ``make signoff`` at commit fa713e4 that signed off both levels and both
ECO levels took 202 minutes (run record *ECO 1*, section *Sign-off through make
signoff*).
