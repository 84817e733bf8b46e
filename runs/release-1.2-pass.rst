Release 1.2 pass
================

This run is ``make signoff`` in a fresh clone at 8 threads, from synthesis to
the GDS and on to the whole ``signoff run --record`` and the own checks. It
builds the RTL of commit 7dfa815. The clone started at commit bc5f036 and took
later commits while it ran; none of them changed an input of a stage that had
already run (the input hashes of synthesis to detailed routing were compared
after each pull). The ECO stage ran with the scripts of commit ff757b7: the
first ``make`` held the ECO recipe of commit bc5f036, so it was stopped once
detailed routing had finished, and ``make signoff`` was started again in the
clone, which redid nothing before the ECO. The sign-off read the pending list
as it stood when it started, which was empty.

The pass carries four changes against release 1.1 (run record *Second
closure pass*), each in a section below, and ends in SIGNOFF FAIL with 25
checks passed and two failed, ``electrical`` and ``goals``. ``rtl`` passes.

RTL check
---------

On release 1.1 the ``rtl`` check failed on every database with stitched
chains. Its points file on that pass's final database lists 10 RTL and 14
netlist registers without a partner:

==================================================  ==================================================  =============================================
RTL side                                            netlist side                                        what the netlist flop holds
==================================================  ==================================================  =============================================
``u_control.u_scheduler.retire_pointer[1:0]``       ``u_control.u_scheduler.retire_pointer[1:0]``       the register
(none)                                              ``u_control.u_scheduler._5905_``, ``_5906_``        a second copy of ``retire_pointer[1:0]``
                                                                                                        (same D nets): the read-address register of
                                                                                                        the memory ``table_level``
(none)                                              ``u_frontend.u_input_port._1197_``, ``_1198_``      two state flops of ``stream_state`` after FSM
                                                                                                        recoding, beside four one-hot flops
                                                                                                        ``stream_state[3:0]``
``ev_window[2:0]``, ``ev_positive[2:0]`` (named     ``u_control.u_scheduler.ev_window[2:0]``,           the scheduler's event registers
after the top-level net)                            ``ev_positive[2:0]``
``u_control.u_scheduler.child_index[1:0]``          ``u_control.u_scheduler.child_index[1:0]``          the register (final database only)
==================================================  ==================================================  =============================================

A full synthesis log of the same RTL gives the origin of the private flops.
``memory_dff`` merged ``retire_pointer`` into the read ports of the memories
``table_level``, ``table_x``, ``table_y`` and ``table_score`` ("merged address
FF to cell"), and ``memory_map`` brought each back as an address register
("Extracted addr FF from read port 0 ... ``$\table_level$rdreg[0]``"). Only
the copy of ``table_level`` survived as a separate flop. FSM extraction
recoded five state registers one-hot, and the two flops of
``$fsm$oldstate\stream_state`` kept private names. The other registers in the
table have the same name on both sides and depend on these.

``flow/synth.tcl`` now runs ``synth`` with ``-nordff`` and sets
``fsm_encoding`` to none on ``stream_state``. Each change was judged with
``signoff run --only rtl`` on a floorplan database with its synthesis buffers
removed and its chains stitched by ``flow/scan_stitch.tcl``:

==============================================  ==========================================================  ========================
synthesis and RTL                               result                                                      registers without a
                                                                                                            partner
==============================================  ==========================================================  ========================
release 1.1 (placed database)                   FAIL, 158 registers differ                                  8 RTL, 12 netlist
``-nordff``, ``stream_state`` kept              FAIL, 7 registers differ (``word_address0[7:1]``), 257 s    none
the same, chains not stitched                   FAIL, the same 7 registers, 277 s                           none
the same, ``ev_window`` written once in RTL     FAIL, the same 7 registers, 274 s                           none
``-nordff``, ``stream_state`` kept, level-0     PASS, 6 of 6 items, 106 s, no point left unproved           none
ring base in units of four words
the same, placed database                       PASS, 6 of 6 items, 115 s                                   none
the same, final database (sign-off)             PASS, 6 of 6 items                                          none
==============================================  ==========================================================  ========================

``word_address0`` adds the level-0 ring base of the input port, which steps by
20 from 0, so its two low bits are always zero. Synthesis merged them into one
flop (``base0[1]`` driven from ``base0[0]`` through a buffer), and the check
could not pair the pair. The base now counts in units of four words, a 6-bit
register output with two zero bits appended, so that function, resets and
pipeline depth are unchanged. Writing ``ev_window`` once changed nothing and
was not kept. The bench passed on the new RTL (16 of 16 items), as did
coverage (99.24% of lines, 98.38% of branches) and mutants (29 of 30, 20 of
20 in control logic). Synthesis gives 53,972 cells and 21,178 um2, against
54,116 and 21,191.

``hresetn`` in a register transfer
----------------------------------

The interface guide (section Resets) now states what a transfer that
``hresetn`` cuts off does, by the ``hclk`` edge that first samples ``hresetn``
low. The ``ahb_reset`` run cuts a counter clear in every cycle after an odd and
an even number of requests, with a first-cycle read or an idle bus after the
reset, and moves ``hclk`` against ``core_clk`` before each trial. The RTL
meets the stated behaviour. The fault planted in a scratch copy (``hresetn``
no longer clears the core side's acknowledge toggle) now fails the run in 11
of its 40 counter-clear trials::

    BENCH FAIL: at 68840.8 ns: counter clear with hresetn from hclk cycle -1 after an odd number of requests, bus idle after it: BEATS is 59, so the counters were cleared after the middle of the reset (75 beats)

All 12 runs took 19.0 s together. The fault shows only with the bus idle
after the reset, because a first-cycle transfer loads its own address before
the core side leaves reset.

LEF obstruction
---------------

``write_abstract_lef`` wrote one M1 to M7 rectangle, 0 0 385.344 129.168,
which stopped 2.16 um short of the east edge and covered every signal pin.
``flow/views.tcl`` now writes each of M1 to M7 as the outline less each pin
grown by its layer's minimum spacing. On the second closure pass's database
the new read-back failed the old abstract (9 faults, 279.003 um2 open on
every layer at the east edge, 126 of 126 M4 pins covered) and passed the new
one. On this pass, ``make views`` wrote the nine views (PASS, 401 s, 4
threads) and ``make views-readback`` passed with no structural fault (201 s):
every one of M1 to M7 covers 100% of the outline less the pin openings, and
the Liberty figures of 11 ports match the block's own timing without derates
to within 7.5 ps at SS and 3.6 ps at FF.

Margins
-------

Detailed routing was run a second time on the second closure pass's
global-route database, on this machine at 8 threads. The database came out
byte-identical (SHA-1 00743ea83ef35867755bf81c265281e60fedffc2 both times,
with the same marker count after every iteration), so runs here repeat
exactly, and the spread that a rebuild of tag ``v1.1`` showed on another
machine (setup 4.2 ps and hold 3.9 ps lower) comes from the machine.

The hold ECO was first written as buffer insertion with an incremental global
route and a detailed route of the changed nets. On the second closure pass's
database it placed one buffer, but ``detailed_route`` in the fresh session
read all 530,247 guides, assigned tracks to every net and went on as a full
route; it was stopped. The same happened on this pass with one slew buffer
(22 GB at 20% of the first iteration). The hold ECO is therefore a threshold
swap, as the setup ECO is: the cells of each path under the margin, the
launching flop included, take the next slower threshold voltage of the same
footprint where their setup slack allows. The margins are 6 ps at every
endpoint and 11 ps at the SRAM inputs, and the setup swaps now work to 5 ps
(*Pyramid cascade detector: specification*, section Test). On the second
closure pass's routed database the ECO made 20 setup swaps (flow setup +0.6
to +9.2 ps) and one hold swap, ``bank_we[2]`` to RVT (worst hold with the
SRAM allowance +2.5 to +6.7 ps).

Stages
------

=====================  ====================================================================
stage                  result
=====================  ====================================================================
synthesis              53,972 cells, 21,178 um2; 8,120 flops take the plain name of their
                       register bit, 116 keep theirs; no flop has a private name
floorplan              die 387.342 x 129.114 um, 50,011 um2 (see Misses)
placement              worst setup +15.5 ps before and +12.4 ps after the SLVT swap at the
                       placement estimate
clock tree             3,010 + 7 hold buffers; repair to +1.6 ps setup and +18.0 ps hold
global route           no overflow, 589,238 um; 132 buffers on 80 slew violations; -15.1 ps
                       setup left (``u_control/u_det_out/det_tdata[24]``), 79 hold buffers
detailed route         18,583 markers after the first iteration, 0 after the seventh;
                       1 h 34 min, 26.5 GB
eco                    flow timing before: setup -12.1 ps, hold +5.9 ps; 2 slew swaps (one
                       pin left at 397 ps), 81 setup swaps (setup +17.5 ps), 1 hold swap
                       (``l0_push_entry[30]`` to RVT; hold with the SRAM allowance +0.9 to
                       +6.5 ps); after: setup +17.5 ps, hold +11.5 ps
=====================  ====================================================================

Sign-off
--------

``signoff run --record``: SIGNOFF FAIL, 25 passed, failed ``electrical`` and
``goals``. ``runs/signoff.csv`` is its record. With the two rows in
``signoff/pending``, a second whole run on the same database ended in SIGNOFF
OPEN, 26 passed (``record`` within 2%), ``electrical`` and ``goals`` open, and
``signoff run --release`` ended in SIGNOFF FAIL, 26 passed, ``electrical`` and
``goals`` failed.

=====================================  ==========================  ==========================
figure                                 release 1.1                 this pass
=====================================  ==========================  ==========================
setup, SS / TT / FF                    +9.2 / +144.3 / +206.6 ps   +18.2 / +156.0 / +216.0 ps
hold, SS / TT / FF                     +29.3 / +17.3 / +7.5 ps     +24.2 / +11.9 / +5.3 ps
worst SRAM input hold at FF            +7.5 ps (bank 2 ``we_in``)  +11.5 ps (list bank 1
                                                                   ``wd_in[25]``)
shift setup, SS                        +2154 ps                    +2152 ps
clock skew                             59.5 ps                     64.1 ps
clock latency, SS                      376 ps                      377 ps
port skew                              36 ps                       39 ps
clock slew, worst                      35.7 ps                     28.6 ps
data slew, worst at SS                 0.301 ns                    0.397 ns (one pin)
power                                  78.0 mW                     78.0 mW
IR drop, worst rail                    1.38%                       1.36%
placed cells, cell area                59,144, 7,963 um2           59,225, 7,974 um2
wire                                   490,186 um                  493,658 um
DRC, router markers, LVS               0, 0, pass                  0, 0, pass
rtl                                    FAIL (tool row)             PASS
=====================================  ==========================  ==========================

Misses
------

Hold at FF ends at +5.3 ps, under the 6 ps margin, on ``hresetn`` to
``u_ahb_sub/hreset_history[0]``, a port path whose input delay counts from
the ``hclk`` register nearest the mean clock arrival. The flow's ECO timing did
not show this path under the margin (its worst hold was +11.5 ps). Port
budgets take their reference register in each session, and the flow's session
holds both corners while sign-off holds one, which is the likely cause; it was
not traced. The worst ``core_clk`` endpoint, an SRAM input, ends at +11.5 ps.

One pin is over the slew limit: ``g_lane[3].u_lane/left_word[247]/SI``,
0.397 ns at SS. It is the first flop of scan chain 14, which the chain reorder
after the tree put in channel G23, and its link from ``scan_in[14]`` ends in a
336 um net from the repeater ``wire18459`` (BUFx16f, x = 137 um) to the flop
(x = 344 um). On the global-route estimate that pin already read 524 ps, so
the global-route stage left it over the limit; why its slew repair did not
take it was not traced. The ECO swapped the repeater to SLVT, which cannot
shorten the wire, and a routing ECO starts a full detailed route (above).

The outline is 387.342 x 129.114 um, 50,011 um2, under the goal of 50,040 to
50,060 um2. ``flow/floorplan.py`` sizes the die from the synthesized cell area
at 46% starting utilization, and this synthesis came out 13 um2 smaller, which
took one site and one row off the die. The outline had to stay as frozen and
did not.

All three stand in ``signoff/pending``. The pass did not reach SIGNOFF PASS
or OPEN with those rows, since the sign-off read an empty pending list.

CI
--

``.ci/run`` in a fresh clone at commit ff757b7 with an empty HOME, at 4 flow
and 3 sign-off threads: 7 passed, 0 failed, in about 21 minutes (place 942 s,
function, coverage and mutants 826 s in the background).

The own floorplan check's new rule, that an RVT scan flop must be named in
the ECO's swap list, failed as it should on this pass's final database with
an empty list::

    check_floorplan: FAIL: u_control/u_scheduler/l0_push_entry\[30\] is a SDFHx1_ASAP7_75t_R

Not run
-------

No second routing of this pass's own global-route database was made. The
outline, the slew of the chain 14 link and the hold of the ``hresetn`` port
path were not repaired in this pass.
