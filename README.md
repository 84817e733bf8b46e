# meionite-pcd

`pcd_top` is a pyramid cascade detector for a surveillance camera SoC, built as
one flat hard macro on ASAP7 at 1.1 GHz. It takes each 640-pixel stripe of a 4K
frame as an 8-bit luma row stream, builds two coarser pyramid levels, scans
every 8x8 window of the coarsest level with a small network and refines each
positive through the finer levels. Level-0 positives leave as 64-bit detection
records on an AXI4-Stream port. Weights, thresholds and shifts are written over
AHB-Lite on their own clock. The block holds about 54,000 standard cells and
seven SRAMs (five fakeram7_256x256, two fakeram7_256x32).

![pcd_top, final layout of the second closure pass: banks, standard cells by unit group, pins](runs/pcd_top_final.png)

## Release 1.1

Release 1.1 is the commit that adds this section, tagged `v1.1`. Its layout
comes from one `make signoff` in a clean checkout (run record *Second closure
pass*), from synthesis to the GDS with the flow of commit 149cb4b, followed by
the whole `signoff run` with `--record` and the project's own checks. The commits
after 149cb4b change the open rows, documents and records only. Release 1.0
(tag `v1.0`, run record *Closure pass*) is replaced by it.

**The design is not signed off.** Its `make signoff` ended in SIGNOFF OPEN
with 26 checks passed and one open, `rtl`, on a tool row of
`signoff/pending`: the check's verdict turns on the scan input of a single
flop, a pin that its own hold of `scan_en` makes dead (run record *RTL check:
registers without a partner*, section Scan inputs). All six own checks pass,
and `scripts/rtl_lockstep.py` stands in for `rtl`. `signoff run --release` on the same
database ended in SIGNOFF FAIL with 27 checks passed and `rtl` failed, since
the release bars allow no open row; the release is therefore not signed off,
for that one reason.

| milestone (statement of work) | reached at | evidence |
|---|---|---|
| RTL release: bit-exact against the reference model, workload at the stated rate | 6ec034d (RTL freeze), RTL change 431a899 | bench 12 of 12 runs, workload 86.6 cycles per pixel x lanes against 96 |
| placed release: floorplan and pins held to the targets | c891c4c, and every pass since | own floorplan check and `signoff --early` on the placed database |
| signed-off macro | not reached | the `rtl` tool row alone (below) |

Closed in this release against release 1.0: the slew of every pin under
0.32 ns at SS (slew repaired to 65% of the limit after the chain reorder and
at global route); clock skew 59.5 ps (68.8); setup at SS +9.2 ps (+5.1) and
hold at FF +7.5 ps (+4.3). Closed before: setup and hold in both modes at SS,
TT and FF; clock slew, latency and port skew; IR drop; DRC, LVS and router
rules; power; bench, coverage and mutants; the locked limits including the
`hresetn` budget and the outline goal; CI at about 20 minutes.

Open: the `rtl` tool row, and the items under Open items and known weaknesses
below.

The RTL was frozen at commit 6ec034d (54,032 cells, 21,201 um2 at synthesis,
die 387.504 x 129.168 um at 46% starting utilization). One change since, at
commit 431a899, writes once the registers that synthesis merged, on the report
of the sign-off RTL comparison (run record *RTL check: registers without a
partner*); its synthesis has 54,116 cells and 21,191 um2, and the outline is
unchanged.

## Targets and results

Figures from the recorded sign-off run and the own checks of the second
closure pass (`runs/signoff.csv`), unless a row names another run. Figures marked
*estimate* rest on the typical-only SRAM Liberty (see below).

| target | limit | result | from |
|---|---|---|---|
| core_clk setup, functional mode (SS, TT, FF) | 0 ps, 0.909 ns period | +9.2, +144.3, +206.6 ps | signoff slack |
| hold, functional mode (SS, TT, FF) | 0 ps | +29.3, +17.3, +7.5 ps; the worst is at row bank 2 `we_in` (estimate) | signoff slack |
| SRAM paths at SS (estimate) | 0 ps | inputs +207.0 ps, reads +205.5 ps | own STA on the sign-off SS SPEF (run record *Second closure pass*) |
| shift mode setup (SS) | 0 ps, 5 ns | +2154 ps | signoff slack |
| shift mode hold (SS, TT, FF) | 0 ps | +29.3, +17.3, +7.5 ps | signoff slack |
| clock tree | port registers within 5% or 30 ps of the mean | latency 376 ps (SS), skew 59.5 ps (closure pass 68.8, third pass 134); `core_clk` flops alone 61.6 ps (378.5 to 440.1 ps); port skew 36 ps, every port-skew item passes; clock slew 35.7 ps worst at TT (limit 60) | signoff clocks; own clock report on the final database |
| slew | 0.32 ns | 0.301 ns worst at SS, no pin over | signoff electrical |
| throughput, cycles per pixel x lanes | at most 96 | 86.6 (5411 cycles per 1000 pixels, 16 lanes) | bench `test=workload` |
| level-2 windows positive in the workload | at least 40 permille | 49 | bench `test=workload` |
| level-1 windows passing in the workload | at least 250 permille | 300 | bench `test=workload` |
| lanes | 16 to 32 | 16 | specification, section Size |
| standard cells | about 50,000 | 54,109 at synthesis, 50,046 logic cells; 59,144 placed with clock, hold and repair buffers | signoff size and placement |
| hold buffers | none set | 3,738 in the final database, 2,965 of them driving a scan input (third pass 8,785 and 5,927) | own clock report, run record *Second closure pass* |
| outline | 3:1, long side east-west, 50,040 to 50,060 um2 | 387.504 x 129.168 um, 50,053 um2, aspect 3.0000 | own floorplan check, signoff goals |
| starting utilization | 46% | 46.07% | own floorplan check |
| pin sides and SRAM orientation | as planned | pass: pins, SRAM places and orientations, 16 chains, flops LVT | own floorplan check on the final database |
| SLVT share of standard cells | at most 25% | 0 cells; LVT 35.9%, RVT 64.1% | own SLVT count on the final database |
| gather latency | at most 4 cycles | 4 to 4 over 173 gathers | own gather latency check |
| control outputs after either reset | never unknown | pass, both orders | own four-state check |
| scan shift through 16 chains | every chain | pass, 8,241 flops, chains of 89 to 545, none ending on a synchronizer's first stage | own scan shift check on the final netlist |
| RTL coverage | 90% of lines and branches | 99.2% lines, 98.4% branches | signoff coverage |
| mutants | signoff's bars | 29 of 30 caught, 20 of 20 in control logic; one survivor argued equivalent | signoff mutants |
| power at 1.1 GHz, workload | none set | 78.0 mW, of which 54.8 mW the SRAMs (estimate); leakage 0.94 mW | signoff power |
| static IR drop | 2.5% per rail | 1.38% worst rail | signoff ir |
| signal layers | M1 to M7 | M2 to M7 used, 490,186 um, M7 728 um | signoff routing |
| DRC, LVS | clean | 0 DRC violations; LVS pass (metal traced to cell pins, no device deck for ASAP7) | signoff drc, lvs |
| router rules | no marker | none | signoff routing |
| RTL against the final netlist | signoff rtl | open, tool row: 221 of 8,218 registers; `scripts/rtl_lockstep.py` passes in its place | signoff rtl, own lockstep check |

The fakeram Liberty views are typical only. Both modes derate the SRAM cell
delays by 10% in place of the missing corners, which covers the read paths
(clock-to-output), but not the 50 ps setup and hold requirements of the SRAM
inputs, which keep their typical value. The SRAM write paths at SS, the SRAM
input hold at FF and the SRAM share of power are therefore estimates
(*Pyramid cascade detector: specification*, section Floorplan).

## What you need

- `signoff`, the machine's sign-off command. Only its SIGNOFF PASS counts as
  signed off.
- OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys
  with the slang front end, Verilator, Icarus Verilog, KLayout.
- Python 3 with NumPy, for the reference model and the flow scripts.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the CI steps: `signoff` on lock, design, bench, coverage and mutants and the model, four-state and gather latency checks, in the background; the flow through global placement with its constraint checks; detailed placement; then `signoff --early`, the floorplan check and the SLVT swap side by side |
| `make` or `make signoff` | the whole flow from a clean checkout to the GDS, then `signoff run signoff/pcd_top.toml --record` and the project's own checks |
| `make views` | the hand-off views in `build/views/`: GDS, LEF, Liberty at SS and FF (each written in a session of its own, from the SDC without driving cells), netlist, SPEF, the SDC of each mode and the scan chain order |
| `make views-readback` | reads the views back: LEF outline, pin edges and layers, supply pins and obstructions against the floorplan, and the Liberty checks and delays of 11 ports against the block's own timing at SS and FF |
| `make checks` | the project's own checks on the final layout (below) |
| `make clock-report-cts`, `make clock-report` | clock arrival by sink group, unit and tree on the built tree and on the final layout, with the hold buffers on scan inputs |
| `make final-image`, `make place-image` | the layout picture: banks, standard cells by unit group, pins |
| `make function` | the testbench on the RTL through `signoff` |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `finish` | the flow stages, each redone when the content of its inputs changes; every stage keeps its database in `build/flow/results/` |
| `make check-floorplan` | holds the placed design to the floorplan, pin and scan targets |

Stages up to placement read `flow/config.mk`; the clock tree and later stages
read `flow/backend.mk` as well, so that changing them reruns only those
stages. Synthesis runs the stock script through `flow/synth.tcl`, which gives
every flop the plain name of its register bit before flop mapping. After the
clock tree, `flow/post_cts.tcl` gives far channel leaves a feed of their own
where that shortens the tree's tail (`flow/clock_channels.tcl`), hangs each
SRAM clock pin on the register tree about 40 ps early, moves clock sinks more
than 30 um from their leaf buffer, and puts every scan chain in order of
falling clock arrival (`flow/scan_reorder.tcl`), and repairs slew to 65%
of the limit (`SLEW_MARGIN` in `flow/backend.mk`, also at global route)
before the timing repair. The `eco`
stage works on the routed database: it swaps the drivers of nets still over
288 ps (90% of the 0.32 ns limit) on the extracted wires to a faster threshold
voltage of the same footprint (flops, clock gates and clock buffers stay LVT),
and then places the fillers. Every flow run here used 8 threads
(`PCD_THREADS`, part of each stage's input hash), and placement repeats
exactly at a fixed thread count. `build/` holds every result and is never
committed.

## The project's own checks

Beside `signoff`, these scripts run in `make signoff` (through
`scripts/own_checks.sh`, which prints "N passed, M failed"), and each was seen
to fail once on a bad input.

| check | command | bad input |
|---|---|---|
| scan shift through all 16 chains of the final netlist at the shift clock (Icarus, cells from the kit's Liberty); no chain may end on a synchronizer's first stage | `python3 scripts/scan_shift.py --netlist build/flow/results/asap7/pcd_top/base/6_final.v` | `--inject cut` (one SI tied low) and `--inject gate` (a clock gate's SE tied low) fail |
| RTL and final netlist side by side on the same random traffic, every output compared at every edge (Verilator; `--simulator icarus` for four states), in place of the sign-off `rtl` check while that row is open | `python3 scripts/rtl_lockstep.py --netlist build/flow/results/asap7/pcd_top/base/6_final.v` | `--inject` turns one XNOR2 of lane 0 into an XOR2 and fails on `det_tdata` |
| four-state simulation in Icarus: no control output unknown after either reset, both orders | `python3 scripts/four_state.py` | `--inject` removes the reset of `det_tvalid`'s register (or `CTRL.EN`) and fails |
| gather latency from bank address register to window register, with the window data compared to the row store | `python3 scripts/gather_latency.py` | `--inject` adds a register stage in the window register and fails at 5 cycles |
| SLVT share of standard cells | `python3 scripts/count_slvt.py DB` | `--inject` swaps a third of the logic to SLVT in memory and fails at 33% |
| outline, starting utilization, pin sides, macro places and orientations, chains | `make check-floorplan`, or `scripts/check_floorplan.py` on the final database | `--inject orientation` and `--inject keepout` fail |

The four-state and gather latency checks also run in CI. Their guides are in
`tb/four_state/` and `tb/gather/`. The scan shift check's rule that no chain
ends on a synchronizer's first stage failed, as it should, on a copy of a
netlist whose chain 0 ends on a flop renamed to a first stage (run record
*Closure pass*).

## Documents

The documents are in `doc/`, with guides beside the testbench and the model:

- *Pyramid cascade detector: specification*: the design, its budgets,
  floorplan and clocking, and the derivation of the hold margin.
- *Pyramid cascade detector: interface*: ports, registers and behaviour,
  enough to verify from.
- *Pyramid cascade detector: integration guide*: placing, connecting, timing
  and testing the block in the SoC, and the hand-off views.
- *Design review*: the faults found in the plan and the test or run that
  covers each.
- *Pyramid cascade detector testbench* (in `tb/`) and the reference model's
  guide (in `model/`).
- Run records in `runs/`, and the table of runs in `runs/runs.csv`.

## Open items and known weaknesses

- The sign-off `rtl` check stays open on its tool row in `signoff/pending`:
  its verdict turns on a pin that its own hold of `scan_en` makes dead. On
  the floorplan database with the synthesis buffers removed it passes, and
  moving the scan input of one flop from its tie cell to an undriven net
  (both read 0) makes it fail with 221 or 350 registers; with the chains
  stitched it fails on every later database, while `equiv` proves the final
  netlist equal to the synthesized one. Four attempts were made (a packed
  FIFO array; merged registers written once and flops named after their
  register bits; the database experiments that found this pin). `scripts/rtl_lockstep.py`
  stands in and passes (run record *RTL check: registers without a partner*,
  section Scan inputs).
- Clock skew: 59.5 ps in sign-off, 61.6 ps among `core_clk` flops. The
  earliest flops are on the gated weight store and window register trees and the latest on
  ungated leaves in the south of the west channel, far from their H-tree tap.
  A feed of their own for such leaves (`flow/clock_channels.tcl`) delayed
  other leaves on this tree and was undone by its own guard. Their branches
  from the tap are 95 to 114 um long and take 66 ps against a median leaf's
  35 ps, and a tap twice as strong gains 1.2 ps, so the tail is set by the
  wires; removing it needs taps in the south half of the channel, which the
  tree builder does not place, and was not done. Why the skew grew from 79
  to 134 ps over the earlier passes could not be traced, since their databases are gone.
- Hold buffers on scan inputs: they follow the launching flop's load, not
  the chain order. A link from a flop whose QN drives nothing else holds one
  in all 284 cases, from a flop with one other load in 74% of 3,222, and
  from more heavily loaded flops in 2 to 9%; links between leaves differ by
  under 2 ps of clock arrival at FF in 1,007 of 1,303 cases (run record
  *Second closure pass*). Fewer would need a smaller hold margin or slower
  scan links, and neither was tried.
- One clock sink, `g_lane[1].u_lane/left_word[234]`, stayed 90 um from its
  leaf buffer because no leaf lay within 30 um and 20 ps; the clock slew
  check passes (35.7 ps worst at TT).
- At 16 lanes the block carries 18.9 frames/s of 4K, not 30 (specification,
  sections Size and Throughput budget).
- A fault planted in a scratch copy of the RTL (the core's acknowledge toggle
  not cleared by `hresetn`) passes the extended `ahb_reset` run (testbench
  guide, section Mutants). The interface guide does not say whether a
  transfer that `hresetn` cuts off in its data phase takes effect, and the
  bench accepts either outcome.
- The views: one SPEF serves SS and FF (the kit has one RC rule set), there is
  no TT Liberty model, the models carry none of the constraints' derates, and
  the M1 to M7 obstruction stops 2.16 um short of the east edge (integration
  guide, sections Views and Placing the block).
- Every SRAM timing and power figure is an estimate on the typical-only
  fakeram views.

