Pyramid cascade detector: integration guide
===========================================

``pcd_top`` is a pyramid cascade detector, delivered as one flat hard macro on
ASAP7. It takes 640-pixel stripes of luma from the image signal processor on an
AXI4-Stream port, finds objects in them with a small network at three pyramid
levels, and sends 64-bit detection records to the video encoder on a second
AXI4-Stream port. Both streams run on ``core_clk`` at 1.1 GHz. Software sets
the block up over AHB-Lite on ``hclk`` at 400 MHz. The block holds seven SRAMs
(five fakeram7_256x256 and two fakeram7_256x32) and about 54,000 cells at
synthesis. Its behaviour at the ports and registers is given in *Pyramid
cascade detector: interface*, and its design in *Pyramid cascade detector:
specification*.

A second macro, ``pcd_top_x32``, is the same detector with 32 lanes for 4K at
30 frames/s (section The derivative pcd_top_x32). Every figure measured on
the layouts is from the closing pass of release 2.1 (run record *Closing
pass of both levels*), which built both macros from one commit and ended in
SIGNOFF PASS for each,
and is kept in the two tables under Results of the last pass, which each new
pass replaces.

Placing the block
-----------------

The outline is 387.504 x 129.168 um (50,053 um2), 3:1 with the long side
east-west. It was fixed at the RTL freeze and does not change between passes.
Place the block in R0, with the pixel pins facing north towards the image
signal processor and the detection pins facing south. The pin edges, the port
budgets and the supply straps were planned and checked in that orientation
only.

The core is inset 2.16 um from the outline on every side, and this margin
holds no rows and no cells. No halo outside the outline was set or checked by
any run of the block, so choose one to suit your own rows and your router's
access to the pins.

The block uses M1 to M7 for its own signals and grid, and M8 and M9 for its
supply straps. Route no signal across the block on any layer. Power may cross
it on M8 and M9 only. The LEF abstract obstructs M1 to M7 over the whole
outline, up to every edge. The only openings are the signal pins, each on its
own layer and grown by that layer's minimum spacing (24 nm on M4 and M5), so
your router can reach a pin from outside the outline on its own layer. The
abstract gives the M8 and M9 straps as ``VDD`` and ``VSS`` pin shapes, with no
obstruction on M8 and M9 elsewhere. Your router therefore sees those two
layers as open between the straps, so keep your signals off them over the
block with a routing blockage of your own. An M8 or M9 strap of yours that
crosses the block must not short a block strap of the other net (see Supplies
and the grid).

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 34 12 10 12 18

   * - interface
     - ports
     - edge, layer
     - clock
     - outside budget
     - driver and load assumed
   * - pixel stream
     - ``pix_tdata[31:0]``, ``pix_tvalid``, ``pix_tlast``, ``pix_tuser``, ``pix_tready`` (36 pins)
     - north, M5
     - ``core_clk``
     - 360 ps
     - BUFx2_ASAP7_75t_R, 4 fF
   * - detection stream
     - ``det_tdata[63:0]``, ``det_tvalid``, ``det_tlast``, ``det_tready`` (67 pins)
     - south, M5
     - ``core_clk``
     - 410 ps
     - BUFx2_ASAP7_75t_R, 4 fF
   * - AHB-Lite
     - ``ahb_hsel``, ``ahb_haddr[13:0]``, ``ahb_htrans[1:0]``, ``ahb_hsize[2:0]``, ``ahb_hwrite``, ``ahb_hready``, ``ahb_hwdata[31:0]``, ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``, ``hresetn``
     - west, M4
     - ``hclk``
     - 1.25 ns
     - BUFx2_ASAP7_75t_R, 8 fF
   * - clocks
     - ``core_clk``, ``hclk``
     - west, M4
     -
     -
     - BUFx2_ASAP7_75t_R
   * - core reset
     - ``core_rst_n``
     - west, M4
     - none
     - none
     - BUFx2_ASAP7_75t_R
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - west, M4
     - ``core_clk``, and ``hclk`` for chain 15
     - static in functional use, 2.0 ns in shift
     - BUFx2_ASAP7_75t_R, 8 fF

The west edge holds 126 pins and the east edge none. ``core_clk`` sits within
2 um of the middle of the west edge, where its trunk starts. The pin layers
are the kit's defaults in the flow's pin placer, and the LEF gives every pin
shape. The AHB
subordinate has no HBURST, HPROT or HMASTLOCK inputs.

Each budget is the time that the path outside the block may take, for inputs
and outputs alike, counted from the clock edge at the block's mean clock
arrival, which is the mean latency of the block's registers. The constraints
take as reference the register whose clock arrives nearest that mean at every
corner, and the registers on port paths lie within the port skew of it. To
spend the budget as intended, clock your registers at the far end of each path
at the block's latency, at SS and at FF alike. The budget then covers your
clock-to-output and wire for an input, and your wire and setup for an output.
The minimum outside delay is 0 ps both ways, so a path into the block must not
change before the mean arrival, and the hold of your register behind an output
must be met by your own wire. The latencies, the skew and the port skew are in
Results of the last pass. The Liberty views count every arc from the block's
clock pins with the tree included, so a top timed with them sees the latency
directly.

The budgets assume every input driven by a BUFx2_ASAP7_75t_R and every output
loaded as in the table. With a weaker driver or a heavier load, time the block
again with yours. ``hresetn`` is timed with the AHB budget because it resets
``hclk`` registers synchronously. ``core_rst_n`` is asynchronous and has no
budget. In functional use ``scan_en`` and ``test_mode`` must be held at 0.

Supplies and the grid
---------------------

The block has one supply, ``VDD``, and one ground, ``VSS``, at the kit's 0.7 V
(0.63 V at SS, 0.77 V at FF). Both are pins on every M8 strap (east-west) and
every M9 strap (north-south). The straps are 1.6 um wide and come in pairs
every 10.8 um, with 0.4 um between the two straps of a pair. The first strap
is centred 4.0 um in from the lower left corner of the core, and the straps run
the length of the core. The LEF gives every strap.

=====  ===========  ==============  ==========================================================
layer  direction    width, pitch    use
=====  ===========  ==============  ==========================================================
M1     east-west    0.018, 0.54 um  rails along the rows
M2     east-west    0.018, 0.54 um  rails along the rows
M5     north-south  0.12, 5.4 um    over the whole core, reaching the SRAMs' M4 pins, and at 1.08 um over the 256x32 SRAMs
M6     east-west    0.288, 10.8 um  kept sparse, because M6 is the only east-west signal layer over the SRAMs
M7     north-south  0.288, 10.8 um  joins M6 to M8, about 5% of the M7 tracks
M8     east-west    1.6, 10.8 um    supply pins
M9     north-south  1.6, 10.8 um    supply pins
=====  ===========  ==============  ==========================================================

Connect your grid to every M9 strap of both nets. The block's drop was
computed with every M9 strap held at the supply, so a grid that feeds only
some of them leaves more drop inside the block than the figure shows.

The static drop limit is 2.5% of the supply on each rail, 17.5 mV at 0.7 V.
The drop from your supply to the block's M9 straps and the block's own drop
from its straps to its cells add, so the limit covers their sum, on ``VDD``
and on ``VSS``. The worst-rail drop of the block alone, and the share that it
leaves you, are in Results of the last pass. That drop was computed at the
sign-off power (see Power and threshold voltages), which counts each 256x256
SRAM at an estimated 6 mW and each 256x32 SRAM at 1.5 mW.

Clocks and resets
-----------------

============  ================  ====================  ======================  ===========================
clock         functional mode   shift mode            uncertainty             registers
============  ================  ====================  ======================  ===========================
``core_clk``  1.1 GHz (909 ps)  200 MHz (5 ns)        30 ps setup, 8 ps hold  all but the AHB subordinate
``hclk``      400 MHz (2.5 ns)  200 MHz (5 ns)        75 ps setup, 8 ps hold  the AHB subordinate
============  ================  ====================  ======================  ===========================

In functional mode the two clocks are asynchronous, and no phase or frequency
relation between them is needed. Every path between them ends at a two-flop
synchronizer, or at a held register that a synchronized toggle qualifies, and
is bounded inside the block to one ``core_clk`` period. The block was timed
with the uncertainties in the table, so your jitter must fit within them.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - reset
     - assertion and release
     - effect of this reset alone at the ports
   * - ``core_rst_n``
     - Asynchronous, active low. It may fall and rise at any time. A two-stage synchronizer in each clock domain takes both edges.
     - ``pix_tready`` and ``det_tvalid`` fall within three ``core_clk`` cycles and stay low until after the release, and a record that was offered and not taken is lost. Register transfers end with ERROR, and ``HSTATUS`` bit 0 reads 1. After the release ``pix_tready`` stays low until ``CTRL.EN`` is set. The weight bank keeps its contents.
   * - ``hresetn``
     - Active low, a synchronous reset of the ``hclk`` domain. Both edges are timed as an ``hclk`` input with the AHB budget, and the release must be on ``hclk``, as AMBA requires.
     - ``ahb_hreadyout`` is high and no transfer is taken while it is low. The core keeps running on its configuration and both streams go on. The record of collected weight parts is cleared. A transfer in the first ``hclk`` cycle after the release is taken.

Hold each reset low for at least 8 cycles of ``core_clk`` and 8 cycles of
``hclk``, with both clocks running. This covers the synchronizers in both
domains and the request and acknowledge flops of the register handshake. The
two resets may be applied and released in either order. The project's
four-state check finds every control output known after either order. The
full behaviour is in *Pyramid cascade detector: interface*, section Resets.

Stripe numbering
----------------

The video encoder places each detection record by the stripe number in record
bits 56:54. Release 2.2's macros (``pcd_top`` and ``pcd_top_x32`` with ECO 1)
number the stripes within the frame by the ``FRAME_STRIPES`` register at
0x0034, which holds the number of stripes per frame (1 to 7, or 0 for 8). Set
it to the frame's stripe count, for example 7 for a 4K frame or 4 for 1080p,
after ``core_rst_n`` and before you set ``CTRL.EN``. The first stripe is then
0, and the numbers run from 0 to the count less one in every frame.

A write to ``FRAME_STRIPES`` restarts the numbering: the next stripe to open is
0, while a stripe that is already open keeps its number. If you stop the block
by clearing ``CTRL.EN`` inside a frame, the first beat of a waiting stripe may
be dropped, and the block can't know where the image processor's frame stands.
Write ``FRAME_STRIPES`` again (the same value) after the stop and before the
first stripe of the next frame reaches the block. A write in the same cycle as
a stripe opening may apply to that stripe or to the next one, so make the write
while the block is stopped or between frames. ``CTRL.CLEAR`` leaves the
numbering alone, so a driver can clear the counters and ``STATUS.ROW_ERROR`` at
any time.

Release 2.1's macros have no ``FRAME_STRIPES``. They number stripes modulo 8
from the first stripe after ``core_rst_n`` and read 0 at 0x0034, where writes
are ignored. To tell the macros apart, write 7 to 0x0034 and read it back: a
release 2.2 macro reads 7, an older one 0. Then write the count that you use,
since the test write also restarts the numbering. ``FRAME_STRIPES`` is 0 after
``core_rst_n``, so a release 2.2 macro numbers stripes as release 2.1 did until
software writes it.

Scan
----

The block has full scan on 16 chains of ASAP7 SDFH flops, and no chain mixes
the clock domains.

======  ============================================================  ============  ===============
chains  flops                                                         clock         ports timed on
======  ============================================================  ============  ===============
0-14    ``core_clk`` registers, one wedge of the core each            ``core_clk``  ``core_clk``
15      ``hclk`` registers                                            ``hclk``      ``hclk``
======  ============================================================  ============  ===============

The two stages of each synchronizer sit next to each other on a chain, the
first stage ahead, so that no chain ends on a first stage. The number of flops
and the chain lengths are in Results of the last pass.

To shift and capture:

1. Hold ``test_mode`` at 1 for the whole test. It bypasses the reset
   synchronizers, so the tester drives both resets directly, and it must hold
   ``core_rst_n`` and ``hresetn`` high through every shift.
2. Drive ``core_clk`` and ``hclk`` with the same 200 MHz waveform while
   shifting.
3. Set ``scan_en`` to 1 to shift. Every flop then takes its scan input, the
   clock gates stay open because their test enable is ``scan_en``, and every
   SRAM's ``ce_in`` is held low, so no SRAM is read or written.
4. Set ``scan_en`` to 0 for a capture cycle, and pulse ``core_clk`` or
   ``hclk`` in it, never both. In pattern generation, put the two clocks in
   separate capture groups, so that no pattern pulses them together.

Capture takes one clock at a time because the paths between the clocks have
no hold margin when both pulse: at FF the ``core_clk`` tree arrives about
146 ps after the ``hclk`` tree on ``pcd_top`` and 192 ps after it on
``pcd_top_x32`` (mean arrivals in Results of the last pass), and some paths
from ``hclk`` registers into ``core_clk`` registers have no logic, such as the
held write data into the weight write assembly register. With one clock
pulsed, the registers of the other keep what the last shift loaded, so a path
between the clocks launches at a shift edge and is captured at least one
period later, and its faults are tested by capturing on the receiving
register's clock.

The shift mode gives every port 2.0 ns in and out (40% of the 5 ns period),
counted from the mean arrival of its clock, which for a scan port is the clock
of its chain. It times shift, and capture with one clock pulsed, at 200 MHz
with ``test_mode`` at 1: between the clocks it bounds the data path to the
5 ns period and does not time hold. A capture that pulses both clocks
together is timed in no mode, and it would miss hold on the paths between
them. Capture at 1.1 GHz with ``test_mode`` at 1 is timed in no mode either.
A full load or unload takes as many shift cycles as the longest chain.

An SDFH flop has only an inverted output (QN), and the next flop's scan input
takes it directly or through buffers. Every flop therefore inverts the bit
that it passes on. A bit shifted into ``scan_in[i]`` leaves ``scan_out[i]``
inverted when chain i has an odd number of flops, and the value captured in a
flop reaches ``scan_out[i]`` inverted once for each flop from it to the end of
the chain, itself included.

The chain order is in ``pcd_top_chains.csv`` among the views. It lists, for
every chain, its clock and each flop in shift order from ``scan_in[i]``
(position 0) to the flop that drives ``scan_out[i]``, with the parity of the
inversions between ``scan_in[i]`` and the flop's scan input. ``make views``
writes it by tracing the view netlist and shifting every chain in simulation,
so the file always matches the netlist beside it.

The chains are stitched in port order at global placement: the flops nearest
the scan ports on the west edge become each chain's two ends, and the rest of
the ``core_clk`` flops are cut into 15 wedges around them, one a chain, so
that no link from or to a scan port is longer than the longest link between
two flops. After the clock tree is built each chain keeps its two ends and the
rest is put in order of falling clock arrival (*Pyramid cascade detector:
specification*, section Test), so the order within a chain follows the clock
tree. Up to release 1.2 each chain of ``pcd_top`` was one vertical stripe of
the core, with port links of up to 340 um. Both macros use port order.

Power and threshold voltages
----------------------------

The power figure is that of the sign-off power check. It runs the testbench's
workload (``+test=workload``) on the final netlist with ``core_clk`` at
1.1 GHz, on extracted wires, at the typical corner. Each SRAM is charged its
analysis power (6 mW for a 256x256, 1.5 mW for a 256x32) on top of its
Liberty figures, so the SRAM share is an estimate. The check reports leakage
as well, but no record of a pass keeps it.

LVT is the base threshold voltage, and every flop, clock gate and clock buffer
stays LVT. RVT is used where slack allows, for leakage. SLVT is placed only by
the slack-driven swap after repair and by the ECO on the routed wires, and is
held to 25% of the standard-cell instances, with fill, taps and decaps left
out. The counts are in Results of the last pass.

The derivative pcd_top_x32
--------------------------

``pcd_top_x32`` is the same detector with 32 lanes, delivered as a second
hard macro from the same sources (*Pyramid cascade detector: specification*,
section Derivative pcd_top_x32). The SoC carries one of the two. Every
section of this guide above holds for both, with the figures of each macro
in Results of the last pass.

Which macro for which frame rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A 4K frame enters as seven 640-pixel stripes of 2,160 rows, 9,676,800 pixels
with the stripes' overlap. The testbench's workload (``+test=workload``, with
49 permille of level-2 windows positive and 300 permille of level-1 windows
passing) measures the ``core_clk`` cycles that each macro takes per 1000
pixels, and the sign-off goal ``pixel_interval_lanes`` holds that figure,
times the lanes, to at most 96 (6 cycles a pixel at 16 lanes, 3 at 32).

=================  =====  ===========================  ======================  =====================
macro              lanes  workload, cycles per 1000     pixel rate at 1.1 GHz   4K frames/s
                          pixels (``pixel_interval``
                          ``_lanes``)
=================  =====  ===========================  ======================  =====================
``pcd_top``        16     5,411 (86.6)                 203.3 Mpixel/s          21.0 at the workload,
                                                                               18.9 at the bar
``pcd_top_x32``    32     2,758 (88.3)                 398.8 Mpixel/s          41.2 at the workload,
                                                                               37.9 at the bar
=================  =====  ===========================  ======================  =====================

Take ``pcd_top`` for up to 18.9 frames/s of 4K, and ``pcd_top_x32`` above
that, up to 30 frames/s, which it carries at its bar of 3 cycles a pixel
with 26% to spare (290.3 Mpixel/s needed, 366.7 at the bar). The rate at the
bar is the one to plan with: the workload's figure falls as more windows
pass, and a level-2 row of windows with 11 or more positives stalls the input
of ``pcd_top`` for a while (specification, section Throughput budget). The
workload figures are from the RTL bench, which the final netlists match in
every cycle (the sign-off ``rtl`` check and the own lockstep check).

What is the same
~~~~~~~~~~~~~~~~

* Ports, their names and widths, pin edges and layers, and the budgets,
  drivers and loads of section Pins.
* Clocks, uncertainties, resets, reset lengths, the functional and shift
  modes and the four-state behaviour after either reset.
* The register map and its behaviour, except that ``LANES`` reads 32.
* The seven SRAMs, their instance names and their placement in one row of
  banks, the supply pins and strap pitch on M8 and M9, and the layers used.
* Scan: 16 chains of SDFH flops in port order, chain 15 on ``hclk``, the
  same shift procedure, and a chain order file among the views.
* The set of views, each named after its macro (section Views).

What differs
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - ``pcd_top``
     - ``pcd_top_x32``
     - from
   * - outline
     - 387.504 x 129.168 um, 50,053 um2
     - 398.844 x 132.948 um, 53,025.5 um2
     - frozen outlines, sign-off goals, run record *Closing pass of both levels*
   * - ``LANES`` register
     - 16
     - 32
     - interface, section Registers; bench
   * - throughput at the workload
     - 5,411 cycles per 1000 pixels
     - 2,758 cycles per 1000 pixels
     - bench ``+test=workload``
   * - standard cells, placed
     - 59,646, 7,984 um2
     - 70,442, 9,389 um2
     - sign-off, size, run record *Closing pass of both levels*
   * - power at the workload, typical corner
     - 78.0 mW, of which 54.8 mW the SRAMs (estimate)
     - 85.0 mW, of which 55.0 mW the SRAMs (estimate)
     - sign-off, power, run record *Closing pass of both levels*
   * - static drop, block alone, worst rail
     - 1.38%
     - 1.41%
     - sign-off, ir, run record *Closing pass of both levels*
   * - ``core_clk`` latency at SS
     - 374 ps, skew 61.9 ps
     - 387 ps, skew 82.8 ps
     - sign-off, clocks, run record *Closing pass of both levels*
   * - Liberty timing at the ports
     - SS model: ``pix_tvalid`` setup 60.5 ps, ``det_tready`` setup 41.4 ps, ``pix_tready`` clock to output 689.9 ps, ``det_tdata[0]`` 514.7 ps, ``ahb_hrdata[0]`` 224.6 ps (rising data)
     - SS model: ``pix_tvalid`` setup 59.2 ps, ``det_tready`` setup 12.3 ps, ``pix_tready`` clock to output 647.6 ps, ``det_tdata[0]`` 518.8 ps, ``ahb_hrdata[0]`` 188.9 ps (rising data)
     - ``make views`` and ``make views-readback``, run record *Closing pass of both levels*
   * - scan chains
     - 8,234 flops, chains of 89 to 545
     - 9,094 flops, chains of 89 to 602
     - own scan shift check, run record *Closing pass of both levels*

The flow's pin placer sets each pin's position along its edge, and the two
macros differ there: on every edge the order of the pins differs, and a pin
lies up to 40 um from its place on the other macro (the placed databases of
the release 2.0 pass, read by pin; not read again since the scan ports
moved to the south end of the west edge on both). Take the positions from the LEF of the macro
that you use. The outline of ``pcd_top_x32`` is 2.9% longer and 2.9% taller,
and each macro's Liberty models give its own arcs, so time the top again with
the macro taken. The constraints at the top stay the same.

Views
-----

``make views`` writes the hand-off views of ``pcd_top`` into ``build/views/``.
With ``PCD_LEVEL=pcd_top_x32`` it writes the derivative's into
``build/pcd_top_x32/views/``. Every view takes the name of its level: the file
names below, the LEF macro, the Liberty library and cell, the netlist module,
the SPEF design and the GDS top cell. The derivative's files are therefore
``pcd_top_x32.lef``, ``pcd_top_x32_ss.lib``, ``pcd_top_x32_chains.csv`` and so
on. Both levels have the same ports, pin edges and layers, and the table shows
``pcd_top``'s names:

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - view
     - file
     - contents
   * - GDS
     - ``pcd_top.gds``
     - The final layout. The seven SRAM cells are empty, because the fakeram models ship no layout, and must be filled with the memories' own layout.
   * - LEF
     - ``pcd_top.lef``
     - Abstract of the outline and the signal pins, with ``VDD`` and ``VSS`` as pins on the M8 and M9 straps and an obstruction over the whole outline on M1 to M7 that leaves only the signal pins open.
   * - Liberty
     - ``pcd_top_ss.lib``, ``pcd_top_ff.lib``
     - Timing models at SS and FF, functional mode only, each written in an OpenROAD session with only that corner loaded. They are written with the extracted wires, from the functional SDC less its ``set_driving_cell`` line. There is no TT model. The models carry none of the constraints' derates (5% on the kit's cells and nets, 10% on the SRAMs), so apply your own on-chip variation at the top.
   * - netlist
     - ``pcd_top.v``
     - The flat final netlist, without fill, taps, decaps and other cells that have no signal pin.
   * - SPEF
     - ``pcd_top.spef``
     - One file extracted from the routed layout with the kit's only set of RC rules, which the SS and FF models share. There is no file per corner.
   * - SDC
     - ``pcd_top.sdc``, ``pcd_top_shift.sdc``
     - The functional mode's constraints as the flow wrote them at the end, and the shift mode's constraints.
   * - chain order
     - ``pcd_top_chains.csv``
     - Every chain's flops in shift order, with the inversion parity at each (see Scan).

``make views`` needs the flow's final database, so from a clean checkout it
first runs the whole flow to the GDS. Run it with the ``PCD_THREADS`` that
built the layout (the defaults, 7 for ``pcd_top`` and 8 for ``pcd_top_x32``,
on the closing pass), because the thread count is
part of every stage's input hash and another count starts the flow again from
synthesis. The views take their own thread count, ``VIEWS_THREADS`` (4 unless
set). The command runs three OpenROAD sessions, one for the physical views and
one for each corner, each limited to an hour, then the scan shift on the view
netlist, and keeps their logs in ``logs/`` of the views folder. It stops when
the database holds another block than the level, and ends with PASS only when
all nine files exist and are not empty and the GDS top cell is the level. Each
corner gets a session of its own, which stops if any other Liberty is loaded,
because with both corners loaded the FF model takes the SS clock-to-output.
The view SDC has no driving cell because the timing model would count the
driver into every arc, so give your own drivers at the top.

No sign-off check has been run on the views. The views of both macros from
the closing pass were read back with ``make views-readback``: the names,
the outline, pin edges and layers and supply pins match the frozen outline,
the floorplan and the database, M1 to M7 are obstructed over the whole
outline with openings only at the pins, and the Liberty checks and delays of
11 ports match the block's own timing without derates to within 7.5 ps at SS
and 3.6 ps at FF (``pcd_top``) and 8.5 ps and 4.1 ps (``pcd_top_x32``); on
the release 2.0 pass's views, 10.3 and 4.7 ps, and 6.5 and 3.3 ps. On the
derivative's release 2.0 views the read-back failed, as it should, with
``--inject size`` and ``--inject edge``.

``make views-readback`` takes ``PCD_LEVEL`` as well. It holds the LEF to the
level's frozen outline as well as to the floorplan and the database, and
faults every view whose macro, library, cell, module, SPEF design or top cell
is not named after the level. ``--inject size``, ``--inject edge`` and
``--inject name`` read a copy of the LEF with a wrong size, one pin on the
wrong edge or the other level's macro name, and each must fail.

Estimates
~~~~~~~~~

The fakeram views have a typical corner only, and the SS and FF analyses both
read that one view for the SRAMs. Every figure that rests on it is an estimate,
and is marked so in Results of the last pass:

* the SRAM read and write paths at SS,
* the SRAM input hold at FF,
* the SRAM share of the power, and through it part of the static drop.

In place of the missing corners, the constraints of both modes derate the SRAM
cell delays by 10% (0.90 early, 1.10 late), where the kit's cells get 5%. The
SRAM clock-to-output, 218 ps in the view, is thereby timed as 240 ps on setup
paths and 196 ps on hold paths, which covers the read paths. The derate is set
on cell delays and not on timing checks, so the 50 ps setup and hold
requirements of the SRAM inputs keep their typical value at SS and at FF. The
write paths at SS and the input hold at FF are therefore covered by their own
slack alone, and a 10% larger requirement would take 5 ps of it. These figures
stand until memories with views at every corner replace the fakeram models.

Results of the last pass
------------------------

The figures below are from the closing pass (run record *Closing pass of
both levels*), which built both macros from commit af3a2be in one ``make
signoff``, and are replaced by each new pass. "Sign-off" is that pass's ``signoff run``
with ``--record``, whose figures the project keeps in ``runs/signoff.csv``,
and "own checks" are the project's checks on the same final databases. Both
macros ended in SIGNOFF PASS with 27 checks passed, and every own check
passed on both.

.. list-table:: Timing and clocks
   :header-rows: 1
   :widths: 26 26 26 10 12

   * - figure
     - ``pcd_top``
     - ``pcd_top_x32``
     - limit
     - from
   * - setup slack, functional mode, SS / TT / FF
     - +8.3 / +154.0 / +222.6 ps
     - +10.5 / +132.3 / +198.4 ps
     - 0 ps
     - sign-off, slack
   * - hold slack, functional mode, SS / TT / FF
     - +31.6 / +22.9 / +13.2 ps; at FF a scan link into ``u_frontend/u_input_port/tail_data[7]/SI``
     - +36.5 / +22.6 / +9.8 ps; at FF a scan link into ``g_lane[1].u_lane/shifted_pixels[45]/SI`` in the gather
     - 0 ps
     - sign-off, slack
   * - setup slack, shift mode, SS
     - +2102 ps
     - +2152 ps
     - 0 ps
     - sign-off, slack
   * - hold slack, shift mode, SS / TT / FF
     - +31.6 / +22.9 / +13.2 ps
     - +36.5 / +22.6 / +9.8 ps
     - 0 ps
     - sign-off, slack
   * - SRAM input and read paths at SS (estimate)
     - +184.2 ps into the SRAMs from flops, +195.9 ps from their outputs
     - +181.7 ps, +238.3 ps
     - 0 ps
     - own STA on the sign-off SS SPEF, functional mode
   * - SRAM input hold at FF (estimate)
     - +14.8 ps, level-0 list ``addr_in[6]``
     - +15.2 ps, row bank 3 ``addr_in[3]``
     - 0 ps
     - own STA on the sign-off FF SPEF, functional mode
   * - ``core_clk`` mean clock arrival (latency), SS / TT / FF
     - 374 / 278 / 224 ps
     - 387 / 288 / 233 ps
     -
     - sign-off, clocks
   * - ``hclk`` mean clock arrival (latency), SS / TT / FF
     - 143 / 101 / 78 ps
     - 72 / 53 / 41 ps
     -
     - sign-off, clocks
   * - clock skew
     - 61.9 ps; ``core_clk`` flops alone 67.3 ps (368.8 to 436.1 ps)
     - 82.8 ps; ``core_clk`` flops alone 86.8 ps (381.1 to 467.9 ps)
     -
     - sign-off, clocks; own clock report
   * - port skew, ``core_clk``, functional / shift, SS
     - 10.0 / 33.9 ps
     - 21.1 / 51.6 ps
     - 45.5 / 250 ps
     - sign-off, clocks
   * - clock slew, worst at TT
     - 27.9 ps, ``u_ahb_sub/ahb_hrdata[21]/CLK``
     - 48.0 ps, ``u_reg_core/u_request_sync/q/CLK``
     - 60 ps
     - sign-off, clocks
   * - data slew, worst at SS
     - 0.273 ns
     - 0.279 ns
     - 0.32 ns
     - sign-off, electrical

.. list-table:: Power, layout and test
   :header-rows: 1
   :widths: 26 26 26 10 12

   * - figure
     - ``pcd_top``
     - ``pcd_top_x32``
     - limit
     - from
   * - power at 1.1 GHz, workload, typical corner
     - 78.0 mW
     - 85.0 mW
     - none
     - sign-off, power
   * - SRAM share of the power (estimate)
     - 54.8 mW
     - 55.0 mW
     - none
     - sign-off, power, macro share
   * - leakage
     - 0.94 mW
     - 0.95 mW
     - none
     - sign-off, power
   * - static drop, block alone, worst rail
     - 1.38%
     - 1.41%
     - 2.5% with yours
     - sign-off, ir
   * - static drop left for the SoC, each rail
     - 1.12% (2.5% less the block's)
     - 1.09%
     -
     - derived
   * - standard cells, placed
     - 59,646
     - 70,442
     -
     - sign-off, size
   * - LVT, RVT and SLVT cells
     - 21,980 (36.9%), 37,666 (63.1%), 0
     - 25,767 (36.6%), 44,675 (63.4%), 0
     - SLVT 25%
     - own checks, SLVT count
   * - signal layers used
     - M2 to M7, 480,739 um
     - M2 to M7, 544,701 um
     - M1 to M7
     - sign-off, routing
   * - DRC, LVS, router markers
     - 0 violations, pass, 0
     - 0 violations, pass, 0
     - clean
     - sign-off, drc, lvs, routing
   * - scan chains
     - 16 chains, 8,234 flops, 89 to 545 flops a chain, shift passed on the final netlist
     - 16 chains, 9,094 flops, 89 to 602 flops a chain, shift passed
     -
     - own checks, scan shift
   * - scan port links
     - longest 76.2 um against 174.9 um between flops: passes
     - longest 78.1 um against 158.9 um: passes
     - no longer than the longest flop link
     - own checks, scan links
   * - length and inversion of each chain
     - in ``pcd_top_chains.csv``
     - in ``pcd_top_x32_chains.csv``
     -
     - ``make views``
   * - views
     - nine files, PASS in 264 s; read back with no structural fault in 154 s
     - nine files, PASS in 311 s; read back with no structural fault in 171 s
     -
     - ``make views`` and ``make views-readback`` on the pass's final databases
   * - verdict
     - SIGNOFF PASS, 27 checks passed; ``signoff run --release``: SIGNOFF PASS, 28 passed (record 21 of 21)
     - SIGNOFF PASS, 27 checks passed; ``signoff run --release``: SIGNOFF PASS, 28 passed (record 21 of 21)
     - SIGNOFF PASS
     - sign-off
