Placement trial
===============

The flow was taken from synthesis through global and detailed placement at the
planned 909 ps core_clk period, with the slow and fast corners loaded, scan flops
in place, the clock gates from the RTL, 5% OCV (10% on the SRAMs) and the
specification's uncertainties. Clocks are ideal at this stage, so hold figures
carry no weight yet.

The netlist was not the design. The unit RTL was still being written, so the
trial used a development top kept outside the repository. It has the final port
list, the seven SRAM wrappers under their planned instance names, both clock
domains with a request and acknowledge crossing and the reset synchronizers, 32
lanes of 8x8 multipliers feeding a three-stage adder tree, and a 1,024-bit byte
shifter behind the banks. It gave 53,640 cells and 7,512 flops in synthesis, close
to the planned size. Every figure below belongs to that netlist and not to
pcd_top's own RTL. The SRAM figures rest on their typical-only views and are
estimates.

Flow and floorplan
------------------

``flow/floorplan.py`` sized the outline from the synthesized netlist, with every
flop taken at its SDFH size:

.. code-block:: text

   floorplan: 53640 standard cells (7512 scan flops), 7483 um2; SRAMs 14667 um2
   floorplan: die 388.638 x 129.546 um, core 384.318 x 125.010 um
   floorplan: starting utilization 46.11% (target 46%)
   floorplan: spine 122.7 um wide, north band 41.0 um high

The banks stand in one row on the south edge of the core with their pin faces
paired across the two gather channels. ``scripts/check_floorplan.py`` passed on
the placed database of the second run (die aspect 3.0000, pins on their planned
edges, core_clk 1.5% of the height from mid-west, no row or cell inside a
2.16 um SRAM keep-out, 7,511 LVT SDFH flops, 16 chains stitched).

First run
---------

The power grid step stopped at once:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (2.1600, 2.1510) - (386.4780, 127.1790) on M6 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

pdngen can't join the M6 straps to M8 with nothing on M7 between them. Sparse M7
straps (0.288 um every 21.6 um, about 3% of the M7 tracks) now carry the stack.
A second error of our own made the step take over ten minutes: the grid script
called ``pdngen`` itself, and the flow calls it again. The call was removed, and
the step takes 21 s.

The stock floorplan repair (``repair_timing ... -sequence unbuffer,sizeup,swap,vt_swap``)
reported ``Resized 214 instances: 74 up, 0 up match, 0 down, 140 VT``. Its Vt
move ignores the dont-use list, so 140 cells, 15 flops among them, became SLVT
before any repair. The scan swap hook now returns them to LVT, and the scan flops
are always the LVT SDFH of the same drive.

With those fixes the first run placed cleanly. The worst slow-corner paths were
the development top's own one-cycle shift and saturation (``shift[1]`` to
``activation[*]``) and the four-input adds of the adder tree (``sum4`` to
``sum16``):

.. code-block:: text

   -121.2 core_clk u_core/shift[1]$_SDFFE_PN0P_ -> u_core/activation[5]$_SDFF_PN1_
   -120.2 core_clk u_core/sum4[0][21]$_DFF_P_ -> u_core/sum16[0][18]$_DFF_P_
    -84.7 core_clk u_core/g_lane[21].u_lane/product[2]$_DFF_P_ -> u_core/sum4[1][35]$_DFF_P_

Repair with LVT and RVT alone left ``[WARNING RSZ-0062] Unable to repair all
setup violations`` at -31.7 ps. The slack-driven swap that follows made 507 cells
SLVT (0.84% of the standard cells) and left -3.7 ps. The swap move also took 9
flops to SLVT, which the step returns to LVT, and those flops hold the last few
picoseconds.

Second run
----------

The second run stitches 16 chains after global placement, 15 of core_clk
registers in vertical stripes (495 flops each) and one of the 85 hclk registers,
with each synchronizer's stages kept adjacent and in order. The 7,527 scan tie
cells are removed then. The func constraints were also changed so that the scan
ports carry a bound instead of a port budget. Repair with LVT and RVT reached
-20.9 ps, and the swap made 481 cells SLVT (0.91%) and left -10.2 ps, all of it
on the development top's ``shift[4]`` to ``activation[*]`` paths. The placed
figures are worse than in the first run because the stitched chains add the SI
loads to every flop output, which the first run did not have.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run, placed
     - First run, after swap
     - Second run, placed
     - Second run, after swap
   * - Setup WNS, slow (ps)
     - -121.2
     - -3.7
     - -132.8
     - -10.2
   * - Setup TNS, slow (ps)
     - -2,829
     - -15.9
     - -4,358
     - -68.7
   * - Hold WNS, fast, ideal clocks (ps)
     - -13.4
     - -13.4
     - -9.7
     - -9.6
   * - Standard cells, with taps
     - 65,342
     - 65,380
     - 57,740
     - 57,794
   * - SLVT share
     - 0%
     - 0.84%
     - 0%
     - 0.91%
   * - Utilization (cells, taps and SRAMs over the core)
     - 46.9%
     - 47.0%
     - 46.3%
     - 46.3%

Global placement stopped at its overflow target of 0.10 in both runs. It took
323 s, and the whole run to detailed placement about 15 minutes on 8 threads.

The CI target ``place-ci`` first failed on the placed database with 7,768 open
supply pins (``[WARNING PSM-0039] Unconnected instance ...``, ``[ERROR PSM-0069]
Check connectivity failed on VDD``). The buffers that timing-driven placement
and repair add get no supply connection in the stock flow until later stages.
The stitch hook and a hook after detailed placement now run ``global_connect``,
and the CI checks the grid itself with ``check_power_grid -floorplanning``,
since cells are not on their rows before legalization. From a clean build,
synthesis included, ``place-ci`` then passed in 15 minutes 15 seconds. With one
false path added against a register that does not exist, its constraint check
stops on these lines:

.. code-block:: text

   [WARNING STA-0363] pin 'u_core/no_such_register/D' not found.
   [WARNING STA-0473] no valid objects specified for -to.

Cell count of the RTL
---------------------

pcd_top's own RTL, as it stood while its units were still being written, was
synthesized once with the same settings and LANES = 32. It gave 64,673 standard
cells (9,126 flops) and 7,874 um2 of cell area before the scan swap, beside
14,667 um2 of SRAMs. ``flow/floorplan.py`` sized that netlist at 399.492 x
133.164 um for 46.03% starting utilization. It was not placed.

The picture ``pcd_top_placed.png`` shows the second run after the swap.

Not run or not checked
----------------------

The early sign-off run was not repeated on the placed database. On the first
synthesized netlist it failed one item, ``input_delay/func: hresetn: no
[[timing.port]] gives input_ns``, because the limits give hresetn no budget.

Clock tree, routing, DRC and sign-off timing were not run. Global-route
congestion over R1, W and R2 and fast-corner hold at the SRAM pins, which the
design review asks for, wait for the first full pass. The hclk chain is 85 flops
against 495, so the core_clk chains set the shift time. The trial netlist's
worst paths are in its own placeholder logic and say little about pcd_top's
pipeline.
