Pyramid cascade detector: specification
========================================

``pcd_top`` is a pyramid cascade detector, placed as one flat hard macro on
ASAP7 and clocked at 1.1 GHz. It sits between the image signal processor and
the video encoder of a surveillance camera SoC. The image processor sends each
4K frame as seven 640-pixel vertical stripes with 32 pixels of overlap, as an
8-bit luma row stream. The block builds two coarser pyramid levels, scans every
8x8 window of the coarsest level with a small network, and refines each
positive window through the finer levels. Level-0 positives leave the block as
64-bit detection records.

What is seen at the ports and registers is given in the interface guide
(*Pyramid cascade detector: interface*). This document is the design plan
behind it: the data flow, the units and their pipelines, the floorplan, the
clocking and the budgets that the implementation is held to.

Pyramid and row store
---------------------

A stripe is 640 pixels wide and ``STRIPE_ROWS`` rows high. Level 1 is 320
pixels wide and level 2 is 160. Each pixel of level k+1 is the rounded mean of
a 2x2 block of level k::

    p[k+1][y][x] = (p[k][2y][2x] + p[k][2y][2x+1] + p[k][2y+1][2x] + p[k][2y+1][2x+1] + 2) >> 2

A row-store word holds 32 pixels (256 bits, leftmost pixel in bits 7:0), so a
row is 20, 10 or 5 words at levels 0, 1 and 2.

Row r of every level is kept in bank r mod 4. Each level keeps a ring of its
most recent rows in each bank:

=====  ======  =====  ============  ==========  ====  ====================
level  words   slots  rows in ring  base        end   address
=====  ======  =====  ============  ==========  ====  ====================
0      20      9      36            0           179   0 + (r/4 mod 9) x 20 + w
1      10      5      20            180         229   180 + (r/4 mod 5) x 10 + w
2      5       3      12            230         244   230 + (r/4 mod 3) x 5 + w
=====  ======  =====  ============  ==========  ====  ====================

The ring depths follow from the windows that can still be pending. A level-2
window that starts at level-2 row y reads rows y to y+7. Its children read
level-1 rows 2y to 2y+15, and their children read level-0 rows 4y to 4y+31.
With the scan at row A, the rings must therefore hold level-2 rows A to A+7
(8 of 12), level-1 rows 2A to 2A+15 (16 of 20) and level-0 rows 4A to 4A+31
(32 of 36). The spare 4 level-0 rows let the input run ahead of the scan by
one level-2 row.

Decimator
~~~~~~~~~

The decimator packs eight 4-pixel beats into a level-0 word and writes it. On
an odd level-0 row it also reads back the same word of the even row above from
the row store and averages the pair, which gives half a level-1 word (16
pixels). Two halves make a level-1 word. Level 2 is made the same way from
level-1 rows, so no line buffer is needed. For each level-0 word the decimator
needs at most three writes (levels 0, 1 and 2) and two read-backs, and at one
beat per cycle it has eight cycles for them.

A level-2 word w of level-2 row n is written when level-0 word 4w+3 of level-0
row 4n+3 is complete. Level-2 progress (complete rows, and words of the next
row) is what the scan waits on.

Ring guard
~~~~~~~~~~

Let A be the oldest level-2 row that still has work:

* the scan row, until its last window retires,
* the level-2 ancestor row of every issued window, until its children are
  pushed or its record is queued,
* the ancestor rows at the heads of both candidate lists.

A write of level-k row r is held, with ``pix_tready`` low, while::

    r - ring(k) >= A x 2^(2-k)        ring(k) = 36, 20, 12 for k = 0, 1, 2

Candidate y is not ordered within a list (two positives in one level-2 row push
2y, 2y, 2y+8, 2y+8 twice), so the guard works on ancestor rows, which never
decrease in either list. The guard also protects finer rows that a coarser
pending window can still reach, which a guard on list heads alone would not.

Bank access
~~~~~~~~~~~

Each bank is a single-port fakeram7_256x256. The gather network and the
decimator share it. A gather burst (two cycles, or four for a window that
straddles two words) owns all four banks once it is issued, and the gather
pipeline never stalls. The decimator holds its pending write and read-back and
takes the next cycle in which the bank is free. A bank read returns its data in
the cycle after the address is registered. At the slow corner this read path
and the write path into the bank are timed on the typical-only SRAM view, so
their slack is an estimate (see Floorplan).

Windows and the gather network
------------------------------

A window is 8x8 pixels at (x, y) of one level, with x at most width - 8 and y
at most height - 8. Its rows y to y+7 lie in banks (y+i) mod 4, two rows in
each bank. Its pixels x to x+7 lie in word x/32, or in words x/32 and x/32+1
when x mod 32 is more than 24.

Each bank has its own gather pipeline:

=====  =================  =========================================================
cycle  stage              action
=====  =================  =========================================================
0      address register   bank address of the row and word
1      SRAM access        the bank reads the word
2      capture            the word is registered at the bank's pin face
3      shift              a two-word byte shifter (five mux levels) selects pixels x mod 32 to x mod 32 + 7
4      transport          the 64 selected bits are written to the window register row
=====  =================  =========================================================

The gather latency is therefore exactly four cycles from the bank address
register to the window register. For a straddling window the bank reads the
left word and then the right word of each row, and the shifter combines the
captured left word with the right word. The four-cycle latency is measured from
the address of the word that completes the row, and an assertion in the RTL
holds it.

The window register has two 512-bit buffers, one window each, so that the
gather of the next window overlaps the computation of the current one. Bank b
writes rows i and i+4, with i = (b - y) mod 4 (row steering by y mod 4).
Within a buffer, pixel (row, column) is in bits 64 x row + 8 x column + 7 down
to 64 x row + 8 x column, which is raster order: network input i is bits
8i+7 to 8i.

Networks and the dot-product array
----------------------------------

=======  ===========  =================  =====
level    network      weight words       base
=======  ===========  =================  =====
2        64-8-1       16 + 1 = 17        0
1        64-16-16-1   32 + 8 + 1 = 41    17
0        64-32-16-1   64 + 16 + 1 = 81   58
=======  ===========  =================  =====

Products are an unsigned 8-bit activation times a signed 8-bit weight, summed
to a signed 32-bit value. There are no biases. A hidden neuron applies ReLU,
then a right shift by its layer's ``SHIFT`` field that rounds half up, then
saturation to 0..255::

    h = min(255, (max(0, sum) + 2^(s-1)) >> s)     for s >= 1
    h = min(255, max(0, sum))                      for s = 0

The output neuron's sum is the score. A window is positive when
score >= threshold of its level, compared as signed 32-bit values.

Weight word layout
~~~~~~~~~~~~~~~~~~

A weight word holds 32 signed weights. Weight j is in bits 8j+7 to 8j and
multiplies lane j's activation. Words of one network are consecutive from its
base, layer by layer:

* 64-input layers: two words per neuron, neuron n at words 2n (inputs 0 to 31)
  and 2n+1 (inputs 32 to 63).
* 32-input layer (level 0, second layer): one word per neuron.
* 16-input hidden layer (level 1, second layer): two neurons per word, neuron
  2m in weights 0 to 15 and neuron 2m+1 in weights 16 to 31 of word m.
* Output layers: one word. The 16 inputs of levels 1 and 0 use weights 0 to
  15, the 8 inputs of level 2 use weights 0 to 7, and the other weights of the
  word are not used.

In a 16-input layer both halves of the array see the same 16 activations, and
the adder tree delivers the two half sums. Words 139 to 255 are not used by the
networks but can be written and read.

Array pipeline
~~~~~~~~~~~~~~

The array has ``LANES`` lanes, each multiplying one activation by one weight.
One weight word is read per cycle. With 32 lanes a word is used in one pass, so
a level-2 window takes 17 array cycles, a level-1 window 41 and a level-0 window
81. With 16 lanes, the value this block is built with (see Size), each word
takes two passes, and the windows take 33, 81 and 161 cycles. Lane enables for
the 8-, 16- and 32-input layers are registered per lane group.

=======================  ======  =================================================
stage                    edge    contents
=======================  ======  =================================================
weight address           1       weight bank address register
weight read              2       SRAM access
weight register          3       256-bit register at the weight bank's pin face, and the activation operand register
multiply                 4-5     two 4x8 partial products, then their sum
adder tree               6-8     to 8, to 2 (half sums), to 1 (half sums kept)
accumulate               9       one accumulator for each context
activation               10      ReLU, rounding shift, saturation; the score is registered here
buffer write             11      the activation buffer of the context
=======================  ======  =================================================

A hidden layer's outputs must all be in its activation buffer before the next
layer of that window starts, so a context waits ten cycles between a layer's
last word and the next layer's first word. The array therefore holds two
windows in flight, each in a context of its own with its own accumulator and
activation buffers, and in each cycle issues the next word of the older context
that is ready, else of the younger. The younger context may not issue its
output word before the older one has, so results leave the array in the order
in which windows were started. A window buffer is released as soon as its last
chunk of pixels is in the operand register.

Scheduling
----------

The level scheduler issues windows, owns bank grants for gather bursts and the
input stall, and retires results.

Window issue priority is the level-0 list, then the level-1 list, then the
level-2 scan. A window is issued only when a window buffer and an array
context are free (with ``EARLY_GATHER``, section *Derivative pcd_top_x32*, only a
window buffer) and the scheduler holds a credit for every result that the
window can make: four free entries of the next list for a level-2 or level-1
window, or one free entry of the 4-entry detection output FIFO for a level-0
window. Only the input skid buffer and the detection output see back-pressure,
so there is no global stall net.

The level-2 scan visits windows in raster order. Window (x, y) is issued as
soon as the level-2 words of row y+7 that it covers are written, so the scan
follows the decimator word by word.

A positive window (x, y) of level k pushes its four children at level k-1 in
this order: (2x, 2y), (2x+8, 2y), (2x, 2y+8), (2x+8, 2y+8). Each list entry
carries the child's x, y and the row of its level-2 ancestor. Level-0 positives
become detection records. Because every list is a FIFO, because level-2
windows issue in raster order, and because results of one level retire in
issue order, the records of a stripe leave in a fixed order: by the raster
order of the level-2 ancestor, then by the level-1 child, then by the level-0
child. The order does not depend on timing.

Stripe boundaries
~~~~~~~~~~~~~~~~~

A stripe's input ends after ``STRIPE_ROWS`` rows, at an early ``pix_tuser``,
or when ``CTRL.EN`` is cleared. The scan then evaluates every window whose data
is complete and no other, the lists drain, and the end-of-stripe record is
queued after the stripe's last detection. A beat with ``pix_tuser`` is held
until all of this has happened. Ring slots then restart at 0. At a full stripe
this costs about 2,600 cycles for the last level-2 window row, out of 4.15
million.

Throughput budget
-----------------

The rate is measured with the source offering a beat in every cycle and
``det_tready`` high, in steady state. The requirement is one pixel every
96/``LANES`` cycles. Per input pixel, with 4% of level-2 windows positive and a
quarter of level-1 windows passing:

=======================  ============================  ==================  ==================
work                     count per level-2 row         cycles/pixel at 32  cycles/pixel at 16
=======================  ============================  ==================  ==================
level-2 windows          153                           1.02 (17 each)      1.97 (33 each)
level-1 windows          153 x 4% x 4 = 24.5           0.39 (41 each)      0.78 (81 each)
level-0 windows          24.5 x 25% x 4 = 24.5         0.77 (81 each)      1.54 (161 each)
total                                                  2.18 of 3           4.29 of 6
=======================  ============================  ==================  ==================

A level-2 row of windows is 2,560 input pixels. The remaining 27% (32 lanes)
or 28% (16 lanes) covers the layer drains that the second context does not
hide, straddling reads and bank conflicts.

4K at 30 frames/s is 7 x 640 x 2160 x 30 = 290.3 Mpixel/s, which needs at least
25.3 lanes at 1.1 GHz. At 32 lanes the block carries 367 Mpixel/s at the
required rate. At 16 lanes it carries 183 Mpixel/s, or 18.9 frames/s of 4K.
``LANES`` = 16 and 32 are the only values that the 32-weight word fits.

The rings give four level-0 rows of slack, 2,560 pixels, which is 7,680
cycles at 3 cycles per pixel or 15,360 at 6. All the work spawned by one
level-2 row must fit in that time. At 16 lanes that is 5,049 + 968N cycles for
N positives (four level-1 windows and, at a quarter passing, four level-0
windows each), so a row with 11 or more positives stalls the input. A source
that offers a beat in every cycle makes that time up afterwards.

Size
----

The plan estimated about 50,000 standard cells at 32 lanes. The first
synthesis of the full RTL (the flow's Yosys step, hierarchy kept, before scan
insertion) gave 64,732 cells at ``LANES`` = 32 and 54,104 cells at
``LANES`` = 16. The block is built with ``LANES`` = 16, the value whose count
lies nearer the plan's 50,000 cells. The remaining 8% over the plan comes from
the flop-heavy units that do not scale with the lanes: the four gather
pipelines with their capture and shifter registers, the two 512-bit window
buffers, the 256-bit weight and write assembly registers, and the 32-bit
counters and handshake registers, about 9,100 flops in all at 32 lanes. At 16
lanes the block meets its rate of 6 cycles per pixel but carries 18.9 frames/s
of 4K, not 30.

RTL freeze
----------

The RTL was frozen at commit 6ec034d, whose RTL equals that of commit 4f1ffe0.
Its synthesis (the flow's Yosys step, ``LANES`` = 16, before scan swap) had
54,032 cells and 21,201 um2 of Liberty area, of which 14,667 um2 are the seven
SRAMs. At the starting utilization of 46% the die is 387.504 x 129.168 um
(50,053 um2), 3:1 with the long side east-west, and the outline stays fixed:
the floorplan generator holds it at these values and stops on a synthesis more
than 2 points of utilization from 46%, and the own floorplan check compares
the die and core with them.
From the freeze on, an RTL change needs a reason from a report, a review
finding or a failing test, and is named as such in its commit.

One change has been made since, at commit 431a899, on the report of the
sign-off RTL comparison: registers that synthesis merged (a second copy of the
list push entry, copies of a sign bit and of two control bits) are written
once, and the detection FIFO is a packed array. Function, resets and pipeline
depth are unchanged. Its synthesis has 54,116 cells and 21,191 um2.

Clocks, resets and the crossing
-------------------------------

``core_clk`` (909 ps) clocks everything except the AHB subordinate, which runs
on ``hclk`` (2.5 ns). The clocks are asynchronous to each other.

Every register access except ``ID`` and ``HSTATUS`` crosses into ``core_clk``
by one request and acknowledge handshake of toggles through two-stage
synchronizers, 32 bits at a time, with the address and data held in the
``hclk`` domain and the read data and response held in the ``core_clk`` domain
until the other side has taken them. Configuration, counters, ``CTRL.EN`` and
the weight write assembly register all live in ``core_clk``. The core keeps
the active thresholds, shifts and ``STRIPE_ROWS`` apart from the values that
software writes, and takes the written values at the next stripe start.

``hresetn`` is released on ``hclk`` by the SoC, as AMBA requires, and is used
directly as the synchronous reset of the ``hclk`` domain, so that the first
transfer after reset is taken. It is timed as an ``hclk`` input with the AHB
budget. ``core_rst_n`` is asynchronous. A two-stage synchronizer in
``core_clk`` synchronizes both its assertion and its release, and only that
registered copy resets the core and gates its ports. That copy is registered
once more for each unit group (register block, front end, array, control), so
that each group's reset net starts beside it, and the ports therefore stop
within three ``core_clk`` cycles of the reset. Each reset also reaches
the other domain through a two-stage synchronizer.

The handshake must stay in step through a reset of either side. A core reset
never forces the acknowledge toggle to a fixed value, because a forced toggle
can look like an answer on the ``hclk`` side before that side sees the reset.
Instead the core answers every pending request with ERROR while it is in
reset, and the ``hclk`` side ends a waiting transfer with ERROR when its copy
of the core reset asserts. ``hresetn`` clears the core's request synchronizer
and acknowledge toggle through the core copy of ``hresetn``, and clears the
request toggle only after ``hresetn`` has been low for three ``hclk`` edges, by
which time the core side is already in reset. Both toggles are then 0 when
``hresetn`` rises, so a transfer in the first cycle is taken. The minimum reset
length of 8 cycles of each clock covers these steps. Apart from the reset synchronizers all flops use a synchronous
reset or none, so every one is a scan flop. ``test_mode`` bypasses the reset
synchronizers.

Test
----

The block has full scan with 16 chains, none of which mixes clock domains, on
ASAP7 SDFH flops, which have only QN, so the chains invert. Clock gates are ICG
wrappers in the RTL whose test enable is ``scan_en``. In shift mode every SRAM's
``ce_in`` is held low by ``scan_en``.

The chains are stitched at global placement in port order (``PCD_SCAN_ORDER``
= port), so that no link from or to a scan port is longer than the longest
link between flops (``flow/scan_links.tcl`` checks this). The 32 scan ports
lie together at the south end of the west edge, within 28 um of the corner,
next to the gather channel between ``u_row_bank0`` and ``u_row_bank1``. Up to
release 2.0 the pin placer put them at the north end, 143 to 164 um from the
nearest ``core_clk`` flops, and ``pcd_top`` failed the rule there (run record
*Release 2.0 pass*). At the south end both levels passed it at global
placement, with port links up to 77 um, and on the final layouts of release
2.1 with 76.2 and 78.1 um against 174.9 and 158.9 um between flops; the
links between flops grew by 18% and 10% against release 2.0 (run record
*Closing pass of both levels*). At the stitch the 30 ``core_clk`` units
nearest them become the chain ends, two for each chain, and the other flops
are cut into 15 wedges around them, each run out and back in lanes up to 8 um
wide. The ``hclk`` registers form chain 15. Once the clock tree is built, each
chain keeps its two ends, and the rest is put in order of falling leaf
arrival in runs up to 60 um across. Most links then join two flops of one leaf
or run from a later to an earlier leaf, so their hold rests on the flop's own
clock-to-output and not on hold buffers, and a few run from an earlier to a
later leaf and need hold repair. A synchronizer's second stage stays right
behind its first, so no chain ends on a first stage. The order of every chain
is written with the hand-off views.

Up to release 1.2 the chains of ``pcd_top`` were stitched one vertical stripe
of the core each, which left port links of up to 340 um (chain 14). That
order (``PCD_SCAN_ORDER`` = stripe) is still in the scripts, but no level
uses it.

Hold of the scan ports is timed in both modes from ``core_clk``'s mean arrival
(``hclk``'s for chain 15), because the flow reads only the functional
constraints and must repair the shift mode's hold at the first and last link
of each chain and at every flop's scan enable. Up to the derivative's first
full pass the functional constraints cut ``scan_en``'s hold, so no repair saw
it, and the shift mode missed it by 19.6 ps at FF on one flop. ``scan_en``'s
setup is bounded to one ``core_clk`` period from the mean arrival to each
flop's own clock, so that its buffer tree has the whole period.

Hold is repaired to 18 ps beyond the 8 ps hold uncertainty of the constraints.
On the third pass the repairs after the clock tree and after global routing
left +20.0 ps of worst fast-corner hold slack on estimated wires, the routed
layout showed +5.1 ps in the flow's own timing, and sign-off showed +3.5 ps.
The estimate therefore overstated the worst hold slack by 14.9 ps against the
routed wires and by 1.6 ps more against sign-off extraction, 16.5 ps in all.
The margin is that gap rounded up, so that a layout that meets the margin in
the flow keeps positive hold slack in sign-off.

Hold is repaired once more after detailed routing, in the ECO stage, on the
extracted wires at the fast corner: to 6 ps at every endpoint and to 11 ps at
the SRAM inputs. The cells of each short path, the launching flop included,
take a slower threshold voltage of the same footprint where their setup slack
allows, so that no wire changes. The ECO reads the functional constraints
after its extraction, because the port budgets' reference register is chosen
from the clock arrivals that the timer has when they are read. Read before
the wires, they took a register 10 ps late at FF on ``pcd_top``'s release 2.0
pass, and the ECO saw a scan port's hold at +11.7 ps that sign-off read at
+1.4 ps. For the same reason the clock-tree stage reads them again after
its changes to the tree and its parasitic estimate, before its repairs. Detailed routing repeats exactly on one machine at a fixed
thread count. Two runs from the second closure pass's global-route database at
8 threads gave byte-identical databases. A rebuild of the same commit on
another machine routed differently, and its worst hold slack (row bank 2
``we_in``) came out 3.9 ps lower and its worst setup slack 4.2 ps lower.
Sign-off extraction has read the worst hold slack up to 1.6 ps below the
flow's. The 6 ps margin covers the spread between machines and that gap. The
SRAM inputs take 5 ps more, which is what a 10% larger requirement than the
50 ps hold of their typical-only view would take (section Floorplan). The
threshold swaps of the same stage bring setup to 5 ps at the slow corner, the
spread of setup between the two machines rounded up.

The flow swaps every flop for its scan twin after the floorplan by deleting
and creating the instance, and the constraints that it writes after that step
lost the ``-to`` pin of the two exceptions on ``hresetn``'s path into the
core copy's synchronizer (``set_max_delay 2500`` and the hold false path), so
that they covered every path from ``hresetn``. Up to release 1.2 the flow
therefore repaired no hold from ``hresetn``, and sign-off, which reads the
constraints as written, read +5.3 ps at FF on ``hresetn`` to
``u_ahb_sub/hreset_history[0]``. From the clock tree on, the flow removes
every exception from ``hresetn`` before it reads the constraints again
(``flow/post_cts.tcl``), and stops if ``hresetn`` or another input has no
setup or hold budget.

Vt plan
-------

LVT is the base Vt, flops and clock buffers included. SLVT is placed only by a
slack-driven swap after each repair, and a flow script counts it against the
cap of 25% of standard-cell instances (fill, tap and decap excluded). RVT is
used where slack allows, for leakage. The hold ECO after routing may slow a
launching flop to RVT where its path is short of the hold margin, and only the
flops in the ECO's swap list may be RVT.

Floorplan
---------

The outline is a 3:1 rectangle with the long side east-west, sized for 46%
starting utilization (cells and macros over the core). The plan's estimate of
about 50,000 cells at 0.14 um2 and 14,670 um2 of macros gives about
375 x 125 um. The banks (33 x 84 um) stand upright in one row, flush with the
south edge. Their pins are all on one 84 um edge (M4), so pairs face each
other across a gather channel.

=====================  ===================================================
x (um), west to east   content
=====================  ===================================================
0-28                   west strip: AHB, register file, crossing, clock, reset and scan pins
28-61                  bank 0, pins east
61-89                  channel G01: address, capture and shifter logic of banks 0 and 1
89-122                 bank 1, pins west
124-157                weight bank, pins east, back to back with bank 1
157-279                spine: weight register, lanes, adder tree, window register, scheduler, compare, detection output at the south edge; the two list banks against bank 2's back, pins west
279-312                bank 2, pins east
312-340                channel G23
340-373                bank 3, pins west
=====================  ===================================================

The north band above the banks (about 41 um) holds the input port and the
decimator under the ``pix_`` pins. Each channel sends 128 bits of shifted window
data to the spine. The banks block M1 to M4, and M5 and M7 run north-south, so
M6 is the only east-west layer over them (about 1,300 tracks over 84 um), and
power straps on M6 stay sparse there. The weight register and the write
assembly register sit at the weight bank's pins, so no 256-bit bus crosses a
bank.

Every SRAM input needs 50 ps of hold in its typical-only view, which a flop at
the fast corner misses by an estimated 17 ps on a balanced tree. The SRAM clock
pins are therefore clocked about 40 ps early, and the channels keep room for
hold buffers where that is not enough.

The fakeram views have a typical corner only. In place of the missing slow and
fast views, the constraints of both modes derate the SRAM cell delays by 10%
(0.90 early, 1.10 late), where the kit's cells get 5%. The SRAM clock-to-output
of 218 ps in the view is thus timed as 240 ps on setup paths and 196 ps on
hold paths at every corner. The derate applies to cell delays and not to timing
checks, so the 50 ps setup and hold requirements of the SRAM inputs keep their
typical value. The write paths at the slow corner and the input hold at the
fast corner are covered only by their own slack, of which a 10% larger
requirement would take 5 ps. Every SRAM timing and power figure stays an
estimate until views of the real memories at every corner replace these.

Power
-----

M1 and M2 follow the rows. Straps run on M5 and M6, on M5 over the banks to
reach their M4 pins. M8 and M9 carry the top straps, which are the block's
supply pins. Signals use M1 to M7 only. The static drop limit is 2.5% per rail,
computed with an estimated 6 mW for each 256x256 bank and 1.5 mW for each
256x32 bank. The SRAM share of the block's power rests on these and on the
typical-only view, so it is an estimate too. When the macro is placed in a
hierarchy, that limit is shared with the levels above, since their drops add.

Derivative ``pcd_top_x32``
--------------------------

``pcd_top_x32`` is the same detector with 32 lanes, built as a second hard
macro for 4K at 30 frames/s. It takes one pixel every 3 cycles, 367 Mpixel/s
at 1.1 GHz. Its ports, clocks, resets, modes, register map, SRAM instances,
scan chains and every instance path are those of ``pcd_top``, and ``LANES``
reads 32. Every target of this specification holds for it as for ``pcd_top``.

The top module ``pcd_top_x32`` (``rtl/x32/pcd_top_x32.sv``) is generated from
``rtl/pcd_top.sv`` by ``scripts/make_top_x32.py``, which renames the module and
sets the parameters below. Every other file is shared. Only the top file
differs, so the flow scripts, constraints and checks name the same instances at
both levels, and ``make_top_x32.py --check`` fails when the generated file is
not current. The flow selects the level with ``PCD_LEVEL`` (``pcd_top`` or
``pcd_top_x32``), and each level has its own build folder and its own
sign-off configuration (``signoff/pcd_top.toml``, ``signoff/pcd_top_x32.toml``).

================  =========  =============  ==================================================
parameter         pcd_top    pcd_top_x32    selects
================  =========  =============  ==================================================
``LANES``         16         32             lanes of the dot-product array, passes per weight
                                            word (2 or 1), window times and the ``LANES``
                                            register
``EARLY_GATHER``  0          1              when a window's gather may start: once a window
                                            buffer and an array context are free (0), or once
                                            a window buffer is free, the window then waiting
                                            for a context before its start (1)
================  =========  =============  ==================================================

A change that the derivative needs in a shared file is made under a parameter
whose ``pcd_top`` value gives the released logic. ``scripts/compare_netlist.py``
compares ``pcd_top``'s synthesized netlist with that of release 1.2 by cell
type, flop names and text less source attributes. With ``EARLY_GATHER`` = 0
the two are equal (``runs/pcd_top_netlist_compare.txt``). The parameter selects
between two ``generate`` branches: written as ``start_ready | EARLY_GATHER``,
the same logic mapped to 48 more cells in the scheduler.

Throughput at 32 lanes
~~~~~~~~~~~~~~~~~~~~~~

The workload runs at 49 permille of level-2 windows positive and 300 permille of
level-1 windows passing. At 32 lanes its work is 153 x 17 + 30 x 41 + 36 x 81
= 6,747 cycles per level-2 row, 2.64 cycles per pixel, which leaves 0.36 cycles
per pixel for all overhead against the requirement of 3. The gather of a window
takes about 12 cycles from its issue to its first word. With ``EARLY_GATHER`` =
0 it starts only when a context is free, that is after the older window's
output word, and a 17-cycle level-2 first layer hides little of it.
With ``EARLY_GATHER`` = 1 the gather starts as soon as a window buffer is
released, while both contexts may still be busy. Issues stay at least four
cycles apart, because the credit reservation is registered. The assertion
``issues_four_cycles_apart`` in the scheduler checks this in every testbench run.

==========================  ======================  ========================
workload run                cycles per 1000 pixels  cycles per pixel x lanes
==========================  ======================  ========================
``pcd_top`` (16 lanes)      5,411                   86.6
32 lanes, gather after a    2,965                   94.9
free context
``pcd_top_x32``             2,758                   88.3
==========================  ======================  ========================

The requirement is 96 (3,000 cycles per 1000 pixels at 32 lanes), and
``pcd_top_x32`` is 8% under it. A third window in flight was therefore not
added.

Size and outline
~~~~~~~~~~~~~~~~

The derivative's synthesis (the flow's Yosys step, hierarchy kept, before the
scan swap) has 64,299 cells and 22,466 um2 of Liberty area, of which 14,667 um2
are the SRAMs, against the plan's estimate of about 50,000 cells at 32 lanes.
The floorplan generator counts every flop at its scan size (9,096 flops,
8,681 um2 of standard cells) and sizes the outline at 46% starting
utilization, 3:1 with the long side east-west: die 398.844 x 132.948 um, core
394.524 x 128.520 um, 46.05%.

Synthesis of the derivative maps the adder tree's ``group_sum`` array to
registers before Yosys's memory passes (``flow/synth.tcl``). Left to them, its
8 entries of 18 bits became two 72-bit words, whose registers the sign-off RTL
comparison cannot pair by name. ``pcd_top``'s 4 entries keep their names, and
its synthesis is left as released. With the mapping the synthesis has 64,240
cells and 22,476.8 um2, 46.07% in the frozen outline.

The derivative's RTL is frozen at the RTL of commit 91b4cc5, which its first
full pass built (run record *pcd_top_x32, first full pass*); that pass called
for no RTL change. The synthesis above is the frozen RTL's, and the outline is
fixed at die 398.844 x 132.948 um (53,025.5 um2) and core 394.524 x 128.520 um
(50,704.2 um2). The floorplan generator holds it and stops on a synthesis more
than 2 points of utilization from 46%, and the own floorplan check compares the
die and core with the frozen values that it holds itself. From the freeze on, a
change to the derivative's RTL needs a reason from a report, a review finding
or a failing test, and is named as such in its commit.

The bank row, the channels, the pin edges and the M8 and M9 supply are those of
``pcd_top`` (section Floorplan), with the spine 133 um wide and the north band
44.5 um high. The lanes sit at the weight bank's pin face in the west half of
the spine (x = 158 to 245 um), one group of cells for each lane over the whole
height of the spine, with the weight register along the bank's pins
(x = 164 to 192 um), the window register east of the lanes (x = 198 to 245 um)
and the adder tree between them (x = 183 to 216 um). The timing-driven placer
chose these places without region constraints: on the trial placement the
worst setup slack at SS was -26.0 ps before the SLVT swap and -0.9 ps after it
(40 SLVT cells). The worst path runs from a lane's product register through
the adder tree's first group sum, 23 cells of logic, and not through the
operand distribution, so no operand register was replicated. The north band
over bank 1 and the weight bank stays free for the AHB block, and no array
logic is placed there.

ECO 1: stripe number within the frame
-------------------------------------

Release 2.1 numbers stripes modulo 8 from the first stripe after
``core_rst_n``. A 4K frame is seven stripes, so from the second frame on the
number in record bits 56:54 no longer names the stripe's place in its frame,
and the video encoder places each record by that number. ECO 1 adds the
``FRAME_STRIPES`` register (0x0034) and numbers each stripe within its frame, on
the signed-off layouts of both levels. The behaviour at the ports and registers
is given in *Pyramid cascade detector: interface* (sections Detection stream,
Registers and Where requests meet), and the software procedure in the
integration guide (section Stripe numbering).

The logic is small. The register core holds the written count (3 flops), the
count taken at stripe open with the other configuration (3 flops) and a
restart flag (1 flop), which a write sets and a stripe opening clears. A write
in the cycle of a stripe opening leaves the flag set, so that write applies
from the next stripe. The scheduler clears the stripe number at a stripe
opening when the flag is set, and at the end of a stripe advances it by one or
wraps it to 0 when the sum reaches the stripe's count (0 counting as 8). The
comparison sits in a module of its own (``pcd_stripe_next``), so that
synthesis keeps the late stripe-open and stripe-end terms at the register's
input.

How the ECO is made
~~~~~~~~~~~~~~~~~~~

The frozen RTL, bench and flow stay as they are, and ``make`` builds release
2.1's layouts from them. The RTL change and the bench change are patches in
``eco/eco1/``. ``scripts/eco_source.py`` copies the sources to
``build/eco1/src``, applies the patches, regenerates the 32-lane top and the
bench cases there, and writes a design file for each level that points at the
copy. The locked bench is not edited, so ``signoff lock`` passes.

The ECO runs in the flow variant ``eco1`` of each level (flow/flow.mk), so the
base layout's results stay as they are:

=================  ========================================================================
stage              what it does
=================  ========================================================================
synthesis          the patched RTL with the flow's own synthesis settings; this netlist is the
                   ECO's ``files.synth``
plan               ``scripts/eco_plan.py`` simulates the base and the patched synthesis with
                   random values on the registers and ports, finds the registers that are new or
                   whose input function changed, and takes their input cones from the patched
                   netlist, reusing every net of the layout that carries the same function and
                   reads the same registers and ports
edit               ``flow/eco1.tcl`` makes the new cells and nets, moves the changed register
                   inputs, removes the logic that then drives nothing, places the new cells in
                   the fill of the nearest rows with every start cell where it is, hangs the new
                   flops' clocks on the nearest leaf buffer and stitches them into ``core_clk``
                   chains, repairs the new logic with the resizer (start cells and old nets
                   ``dont_touch``), buffers the new loads of old nets whose slew runs high, adds
                   hold buffers, and routes the touched nets globally
route              ``flow/eco1_route.tcl`` routes the whole layout again in detail on the kept
                   placement (``PCD_ECO_ROUTE_TRIES`` = 0). With tries set, it first routes only
                   the touched nets and keeps every other net's wires, and starts again when the
                   router stops on a pin without an access point
Vt swap, fill      the release's ECO (``flow/eco.tcl``), fill, final report and GDS
=================  ========================================================================

The planner's simulation is a search, not a proof: a net is reused only where it
and its complement each hold on at least 16 of 2,048 patterns, it reads no new
register and its support equals the patched net's, and the walk stays inside
the changed module, whose inputs it takes from the base netlist by port name.
A module that only the patched RTL has is imported into its parent. The
sign-off ``equiv`` check then proves the final netlist against the patched synthesis register by register.

A new flop is an LVT scan flop (``SDFHx1``) on ``core_clk``. It joins a
``core_clk`` chain (0 to 14, never chain 15 of ``hclk``) between two flops whose
clock arrivals bracket its own, so that the chain keeps falling in arrival,
and never between a synchronizer's two stages. A new pin whose hold at FF by
the placement estimate is under the flow's 6 ps margin plus 10 ps gets a hold
buffer before routing.

The new cells take sites of fill cells, which the edit removes. The wires of
other nets over those sites would block the new pins, so the nets with wires on
M1 to M2 over a new cell lose them. An incremental detailed route of the
touched nets alone, with every other net's global route cleared, did not
finish on ``pcd_top``. It stopped twice on pins of untouched scan-enable nets
without an access point and then held at 183 spacing violations (run record
*ECO 1*, section Second pass). The route therefore removes every signal wire
and routes the whole layout again on the kept placement, which converged on
both levels and changes the wires of about half of the nets.

Each ECO level has its own sign-off configuration (``signoff/pcd_top_eco1.toml``,
``signoff/pcd_top_x32_eco1.toml``), which includes the level's locked limits
unchanged. Its ``[frozen]`` table keeps the base layout's placement, pins, pin
order, outline and ports, and the list of cells that the edit removed, which
``flow/eco1.tcl`` writes, stands in its ``except``. Its own goals bound the cells
moved (0), the cells added (200) and the nets routed again (32,000 and 39,000,
about a tenth over what the full re-route of each level changed).
