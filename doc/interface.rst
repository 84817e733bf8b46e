Pyramid cascade detector: interface
===================================

This guide gives everything that can be seen at the ports and registers of
``pcd_top``, in enough detail to verify the block from it. The design behind it
is in *Pyramid cascade detector: specification*.

Ports
-----

=================  ===  =====  =========  ==================================================
port               dir  width  clock      description
=================  ===  =====  =========  ==================================================
``core_clk``       in   1                 core clock, 1.1 GHz
``core_rst_n``     in   1      async      core reset, active low
``hclk``           in   1                 AHB clock, 400 MHz, asynchronous to ``core_clk``
``hresetn``        in   1      hclk       AHB reset, active low, released on ``hclk``
``pix_tdata``      in   32     core_clk   four pixels, leftmost in bits 7:0
``pix_tvalid``     in   1      core_clk
``pix_tlast``      in   1      core_clk   last (160th) beat of a row
``pix_tuser``      in   1      core_clk   first beat of a stripe
``pix_tready``     out  1      core_clk
``det_tdata``      out  64     core_clk   detection or end-of-stripe record
``det_tvalid``     out  1      core_clk
``det_tlast``      out  1      core_clk   high on the end-of-stripe record
``det_tready``     in   1      core_clk
``ahb_hsel``       in   1      hclk
``ahb_haddr``      in   14     hclk       byte address in a 16 KB space
``ahb_htrans``     in   2      hclk
``ahb_hsize``      in   3      hclk       only 32-bit transfers (``3'b010``) are legal
``ahb_hwrite``     in   1      hclk
``ahb_hready``     in   1      hclk
``ahb_hwdata``     in   32     hclk
``ahb_hrdata``     out  32     hclk
``ahb_hreadyout``  out  1      hclk
``ahb_hresp``      out  1      hclk       0 OKAY, 1 ERROR
``scan_en``        in   1                 scan shift enable, 0 in functional mode
``test_mode``      in   1                 test mode, 0 in functional mode
``scan_in``        in   16                scan chain inputs
``scan_out``       out  16                scan chain outputs
=================  ===  =====  =========  ==================================================

HBURST, HPROT and HMASTLOCK are not used by this subordinate.

Pixel stream
------------

The pixel input is an AXI4-Stream subordinate. A transfer takes place in a
``core_clk`` cycle in which ``pix_tvalid`` and ``pix_tready`` are both high. A
row of 640 pixels is 160 beats, and ``pix_tlast`` is high on the 160th. A stripe
is ``STRIPE_ROWS`` rows, and ``pix_tuser`` is high on its first beat.

After ``core_rst_n`` ends, ``pix_tready`` stays low until ``CTRL.EN`` is set.
While ``CTRL.EN`` is 1 and no stripe is open, every beat is accepted and
discarded until a beat with ``pix_tuser`` arrives. That beat opens a stripe and
is its first pixel data. It is taken into the port's two-beat input buffer and
waits there, with the beats behind it held by ``pix_tready`` low, until the
previous stripe has finished and its end-of-stripe record is queued.
``pix_tready`` depends on registers alone, never on the port's inputs in the
same cycle.

Within a stripe, rows are counted by beats:

* A row always ends after its 160th beat. If that beat has ``pix_tlast`` low,
  ``ROW_ERRORS`` counts one and ``STATUS.ROW_ERROR`` is set. The next beat starts
  the next row.
* If ``pix_tlast`` is high on beat k < 160, ``ROW_ERRORS`` counts one and the row
  is completed with zero pixels in place of beats k+1 to 160. ``pix_tready`` is
  low while the block inserts them.
* After the stripe's last row, beats without ``pix_tuser`` are accepted and
  discarded.
* A beat with ``pix_tuser`` inside a stripe (after at least one beat of it) ends
  the stripe early at the beat before it, and then opens the next stripe as its
  first beat. A row that
  was cut short by it is not completed, and this is not a row error.
* Clearing ``CTRL.EN`` inside a stripe ends its input at once. ``pix_tready``
  stays low from then on until ``CTRL.EN`` is set again. Beats taken before the
  clear are still the stripe's input, under the rules above, and a zero fill
  completes. A row that the clear cuts short is not completed, and this is not
  a row error. A ``pix_tuser`` beat that was taken but has not opened its
  stripe when ``CTRL.EN`` is cleared is discarded.

A late ``pix_tlast`` therefore counts two row errors: the 160th beat lacks it,
and the next row ends short. ``pix_tlast`` on a discarded beat is ignored.

When a stripe's input ends early, the block evaluates exactly the level-2
windows whose data is complete and nothing else. A level-2 word w of level-2
row n is complete when beats 0 to 32w+31 of level-0 row 4n+3 of the stripe have
been received (level-0 rows 4n to 4n+2 being complete), zero pixels that
complete a short row counting as received. A window (x, y) is
evaluated when the level-2 words of rows y to y+7 that cover pixels x to x+7
are complete. Every descendant of an evaluated window has its data.

``STRIPE_ROWS`` is taken as ``max(32, value & ~3)``, that is, a multiple of 4
and at least 32.

Detection stream
----------------

The detection output is an AXI4-Stream manager. A record, once
``det_tvalid`` is high, stays unchanged until it is taken. Detection records of a
stripe leave in the order of the raster position of their level-2 ancestor
(y, then x), then of their level-1 parent among its siblings, then of their own
position among their siblings. The four children of a positive window (x, y)
are, in order, (2x, 2y), (2x+8, 2y), (2x, 2y+8), (2x+8, 2y+8). After the
stripe's last detection record, one end-of-stripe record is sent with
``det_tlast`` high.

=======  =================  ==============================================
bits     detection record   end-of-stripe record
=======  =================  ==============================================
31:0     score, signed      number of detection records of the stripe
41:32    level-0 window x   0
53:42    level-0 window y   0
56:54    stripe number      stripe number
62:57    0                  0
63       0                  1
=======  =================  ==============================================

The stripe number names the stripe's place in its frame. It is 0 for the
first stripe after ``core_rst_n`` and for the first stripe that opens after a
write to ``FRAME_STRIPES``. Every other stripe takes the previous stripe's
number plus one, or 0 when that sum is the previous stripe's ``FRAME_STRIPES``
or more, a value of 0 counting as 8. A stripe takes ``FRAME_STRIPES`` when it
opens, like the other configuration registers, and keeps its number on all of
its records, the end-of-stripe record included. With ``FRAME_STRIPES`` = 7, for
example, the stripes of a 4K frame are numbered 0 to 6 in every frame.

``FRAME_STRIPES`` is 0 after ``core_rst_n``, so until software writes it the
stripes are numbered modulo 8 from the first stripe after the reset. Macros of
release 2.1 and earlier have no ``FRAME_STRIPES``: they always number stripes
modulo 8 and read 0 at its offset.

A stripe whose first beat is discarded because ``CTRL.EN`` was cleared before
the stripe opened gets no number, and the numbering goes on at the next stripe
that opens. The block can't tell where the frame stands after such a stop, so
software that stops it inside a frame writes ``FRAME_STRIPES`` again before the
first stripe of the next frame. ``CTRL.CLEAR`` doesn't change the numbering.

Detection function
------------------

Levels 1 and 2 are built by 2x2 averaging with ``(a+b+c+d+2)>>2``. Every
level-2 window position of the stripe, (x, y) with x from 0 to 152 and y from 0
to ``STRIPE_ROWS``/4 - 8, is evaluated with the 64-8-1 network. Each positive
level-2 window adds its four children at level 1, which are evaluated with the
64-16-16-1 network. Each positive level-1 window adds its four children at
level 0, which are evaluated with the 64-32-16-1 network. Each positive level-0
window is a detection.

Network inputs are the 64 window pixels in raster order. A product is an
unsigned 8-bit activation times a signed 8-bit weight, and a neuron sums its
products to a signed 32-bit value, with no bias. A hidden neuron's output is::

    h = min(255, (max(0, sum) + 2^(s-1)) >> s)     for s >= 1
    h = min(255, max(0, sum))                      for s = 0

where s is the layer's ``SHIFT`` field. The output neuron's sum is the score,
and the window is positive when score >= the level's threshold, compared as
signed 32-bit values. The weight layout is given under Weight bank below.

Registers
---------

All registers are 32 bits wide at word-aligned byte addresses. Only 32-bit
transfers are legal.

=======  ==================  ====  =============  ==========================================
offset   name                type  reset          contents
=======  ==================  ====  =============  ==========================================
0x0000   ``ID``              RO    0x50434431     block identity, in the ``hclk`` domain
0x0004   ``HSTATUS``         RO    see text       bit 0: ``core_rst_n`` is asserted (as seen in ``hclk``)
0x0008   ``CTRL``            RW    0              bit 0 ``EN``; bit 1 ``CLEAR``, write 1 to clear the counters and ``STATUS.ROW_ERROR`` (reads 0)
0x000C   ``STATUS``          RO    0              bit 0 ``BUSY``: a stripe is open or has work left; bit 1 ``ROW_ERROR``: a row error since the last clear
0x0010   ``LANES``           RO    16             number of lanes
0x0020   ``STRIPE_ROWS``     RW    2160           bits 11:0, rows per stripe
0x0024   ``SHIFT``           RW    0              4:0 level 2 hidden; 9:5 level 1 first hidden; 14:10 level 1 second hidden; 19:15 level 0 first hidden; 24:20 level 0 second hidden
0x0028   ``THRESH_L2``       RW    0              level-2 threshold, signed
0x002C   ``THRESH_L1``       RW    0              level-1 threshold, signed
0x0030   ``THRESH_L0``       RW    0              level-0 threshold, signed
0x0034   ``FRAME_STRIPES``   RW    0              bits 2:0, stripes per frame for the stripe number, 0 meaning 8 (release 2.2)
0x0040   ``STRIPES``         RO    0              end-of-stripe records queued
0x0044   ``WINDOWS_L2``      RO    0              level-2 windows evaluated
0x0048   ``WINDOWS_L1``      RO    0              level-1 windows evaluated
0x004C   ``WINDOWS_L0``      RO    0              level-0 windows evaluated
0x0050   ``POSITIVES_L2``    RO    0              positive level-2 windows
0x0054   ``POSITIVES_L1``    RO    0              positive level-1 windows
0x0058   ``DETECTIONS``      RO    0              detection records queued (positive level-0 windows)
0x005C   ``ROW_ERRORS``      RO    0              row errors
0x0060   ``BEATS``           RO    0              pixel beats accepted, discarded ones included
0x0064   ``STALLS``          RO    0              cycles with ``pix_tvalid`` high and ``pix_tready`` low while ``CTRL.EN`` is 1
0x2000   ``WEIGHTS``         RW    kept           weight bank window, 0x2000 to 0x3FFF
=======  ==================  ====  =============  ==========================================

Unused bits read as 0 and are ignored on writes. Other addresses below 0x2000
read as 0, and writes to them, and to read-only registers, are ignored. The
counters are 32 bits and wrap. A counter shows its event two ``core_clk``
cycles after it, and a row error once its beat has left the input buffer.
``CTRL.CLEAR`` acts one ``core_clk`` cycle after the write, and events in that
cycle are not counted. All registers except ``ID`` and ``HSTATUS`` live
in the ``core_clk`` domain, are reset by ``core_rst_n`` alone, and are read from
there.

Configuration takes effect per stripe. ``STRIPE_ROWS``, ``SHIFT``, the
thresholds and ``FRAME_STRIPES`` read back the value last written. The core uses the values that
were written when a stripe opened (the cycle in which its first beat leaves
the input buffer, which is after the previous stripe has finished) for the whole
stripe. A write that starts while a stripe is open applies from the next
stripe, and one that ends before the stripe's first beat is taken applies to
that stripe. For a write in between, either may happen.

Weight bank
~~~~~~~~~~~

Byte address 0x2000 + 32w + 4p holds part p (bits 32p+31 to 32p) of weight word
w, for w from 0 to 255 and p from 0 to 7. A weight word holds 32 signed 8-bit
weights, weight j in bits 8j+7 to 8j. The networks use words 0 to 138:

==============================  ==================================================
words                           contents
==============================  ==================================================
0 to 15                         level 2, hidden neuron n (0 to 7) in words 2n (inputs 0 to 31) and 2n+1 (inputs 32 to 63)
16                              level 2, output neuron, weights 0 to 7
17 to 48                        level 1, first hidden layer, neuron n (0 to 15) in words 17+2n and 18+2n
49 to 56                        level 1, second hidden layer, neuron 2m in weights 0 to 15 and neuron 2m+1 in weights 16 to 31 of word 49+m
57                              level 1, output neuron, weights 0 to 15
58 to 121                       level 0, first hidden layer, neuron n (0 to 31) in words 58+2n and 59+2n
122 to 137                      level 0, second hidden layer, neuron n (0 to 15) in word 122+n, weights 0 to 31
138                             level 0, output neuron, weights 0 to 15
==============================  ==================================================

Input i of a hidden neuron of the second hidden layer is output i of the first.
Weights that a layer does not use are ignored.

A weight word is written by eight 32-bit writes into the write assembly
register. Each write places its part by its address. A write to part 7 commits
the word to the bank if parts 0 to 6 of the same word have all been written
since the last commit. Otherwise the part-7 write ends with ERROR and nothing is
committed. A write to a word other than the one whose parts are being
collected discards the parts collected so far and starts again with itself.
The record of collected parts is cleared by a commit, by ``core_rst_n`` and by
``hresetn``. A failed part-7 write to the word being collected, a weight read
and a refused access leave it as it is. The order of parts 0 to 6 is free.

A read returns the part of the word as it is in the bank. The bank contents
are kept through either reset.

Weight accesses are legal only while ``CTRL.EN`` is 0 and ``STATUS.BUSY`` is 0.
Any other weight access ends with ERROR and has no effect.

AHB-Lite behaviour
------------------

A transfer is taken in the address phase when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high. IDLE and BUSY transfers get a zero-wait OKAY.

* ``ID`` and ``HSTATUS`` answer with no wait state.
* A transfer with ``ahb_hsize`` other than ``3'b010``, or with address bits 1:0
  not 0, ends with ERROR and has no effect.
* Every other transfer is passed to the ``core_clk`` domain. ``ahb_hreadyout``
  is low until the core has answered, which takes at most five ``hclk`` cycles
  plus seven ``core_clk`` cycles, or plus nine ``core_clk`` cycles for the
  first transfer passed to the core after ``hresetn`` rises.
  Reads return the core's value, and the core's answer can be ERROR (weight
  accesses above).
* While ``core_rst_n`` is asserted (as seen in ``hclk``), such a transfer ends
  with ERROR and has no effect. If ``core_rst_n`` asserts while a transfer waits
  for the core, that transfer ends with ERROR, and whether a write took effect
  is not defined. ``ahb_hrdata`` is then 0.

ERROR is the two-cycle AHB response: ``ahb_hresp`` high with ``ahb_hreadyout``
low, then ``ahb_hresp`` high with ``ahb_hreadyout`` high. ``ahb_hrdata`` is 0 on
every response other than an OKAY read.

Control
-------

Setting ``CTRL.EN`` starts the block: beats are discarded until a beat with
``pix_tuser`` opens a stripe. Clearing it ends the open stripe's input at once;
the stripe's work then finishes and its end-of-stripe record is sent, and the
block stops with ``pix_tready`` low. Setting ``CTRL.EN`` again while the
previous stripe is still finishing is allowed, and its next ``pix_tuser`` beat
waits for it. ``STATUS.BUSY`` falls when the last stripe's end-of-stripe record
has been queued and no work is left.

Back-pressure on the detection output (``det_tready`` low) stops the windows
that would make records. The candidate lists then fill, the scan stops, and the
ring guard holds the input with ``pix_tready`` low. No record and no window is
lost, and the records are the same as with ``det_tready`` held high.

Where requests meet
-------------------

=====================================================  ======================================================================
case                                                   outcome
=====================================================  ======================================================================
decimator write and gather read on one bank            the gather burst goes first, the write waits; results are unchanged
configuration write started while a stripe is open     applies from the next stripe
configuration write and stripe opening together        either stripe may take it first (see Registers)
``FRAME_STRIPES`` write and stripe opening together    either the opening stripe takes it and is numbered 0, or it keeps its number by the old value and the next stripe is 0
``CTRL.CLEAR`` inside a frame                          counters and ``STATUS.ROW_ERROR`` clear; stripe numbers are unchanged
``CTRL.EN`` cleared in a stripe                        input ends at once, the stripe finishes with its end-of-stripe record
weight access while ``EN`` = 1 or ``BUSY`` = 1         ERROR, no effect
weight parts of two words interleaved                  the later word's part restarts the collection
two AHB transfers back to back                         the second waits in its address phase until the first has its response
=====================================================  ======================================================================

Resets
------

Each reset must be held low for at least 8 cycles of ``core_clk`` and 8
cycles of ``hclk``. This covers the two-stage synchronizers in both domains
and the request and acknowledge flops of the handshake.

``core_rst_n`` alone clears every pending window, both candidate lists, the
detection output, the input port and the counters, sets ``CTRL.EN`` to 0 and
returns ``STRIPE_ROWS``, ``SHIFT``, the thresholds and ``FRAME_STRIPES`` to
their reset values. The
weight bank keeps its contents. ``pix_tready`` and ``det_tvalid`` are low from
at most three ``core_clk`` cycles after ``core_rst_n`` falls until after it rises,
and a record that was offered and not taken is lost. ``HSTATUS`` bit 0 is 1
while the ``hclk`` side sees the reset, and register transfers then end with
ERROR. The core leaves the reset up to four ``core_clk`` cycles after
``core_rst_n`` rises, and a transfer that reaches it earlier also ends with
ERROR. At the rated clocks that is over before ``HSTATUS`` bit 0 reads 0.

``hresetn`` alone resets the AHB subordinate and the ``hclk`` side of the
handshake. In the core it clears the record of collected weight parts and
nothing else: the core keeps running on its configuration, and the streams go
on. ``ahb_hreadyout`` is high and no transfer is taken while ``hresetn`` is low.
A transfer in its address phase in the first ``hclk`` cycle after ``hresetn``
rises is taken.

A transfer that ``hresetn`` cuts off gets no response, and a cut read has no
effect. What a cut write does depends on the first rising edge of ``hclk`` that
samples ``hresetn`` low, counted from edge A, the edge that takes the
transfer's address phase:

======================================  =============================================================
``hresetn`` first sampled low           effect of the write
======================================  =============================================================
at A or earlier                         none, the transfer is not taken
at A+1                                  none, the request has not left the ``hclk`` side
at A+2 or A+3                           it takes effect or not, depending on the phase of ``core_clk``
at A+4 or later, before the response    it takes effect
======================================  =============================================================

The request and the core copy of ``hresetn`` reach ``core_clk`` through
separate synchronizers, so at A+2 and A+3 either may arrive first. The table
holds at the clock frequencies given under Ports. A cut write takes effect at
most once and before ``hresetn`` rises, and a cut weight commit leaves either
the whole old or the whole new word in the bank. The core does not perform the
request that it holds at the reset again, whether that request was answered
before the reset or cut off by it, and the answer to a cut request is
discarded. The first transfer after ``hresetn`` rises therefore gets its own
response and read data.

No port accepts a transfer while the logic behind it is in reset.

Scan
----

With ``test_mode`` high the reset synchronizers are bypassed, and with
``scan_en`` high the flops shift from ``scan_in[i]`` to ``scan_out[i]`` on 16
chains and every SRAM is held idle. Chains do not mix clock domains. The flops
are SDFH cells with only an inverted output, so a chain may invert the data;
the chain lengths and inversions are given with the netlist.
