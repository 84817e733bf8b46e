# meionite-pcd

`pcd_top` is a pyramid cascade detector for a surveillance camera SoC, built as
one flat hard macro on ASAP7 at 1.1 GHz. It takes each 640-pixel stripe of a 4K
frame as an 8-bit luma row stream, builds two coarser pyramid levels, scans
every 8x8 window of the coarsest level with a small network and refines each
positive through the finer levels. Level-0 positives leave as 64-bit detection
records on an AXI4-Stream port. Weights, thresholds and shifts are written over
AHB-Lite on their own clock. The block holds about 54,000 standard cells and
seven SRAMs (five fakeram7_256x256, two fakeram7_256x32), and has 16 lanes.
`pcd_top_x32` is the same block with 32 lanes for 4K at 30 frames/s, a second
hard macro built from the same sources (section *pcd_top_x32*). Status:
both macros are released as release 2.1 from one `make signoff` in a clean
clone at one commit, with every own check passing on both levels and the
ECO's setup and hold margins met (section *Release 2.1*, run record *Closing
pass of both levels*). ECO 1, which numbers stripes within the frame through a
new `FRAME_STRIPES` register, is signed off on both levels: one `make signoff`
in a clean clone of commit fa713e4 built and signed off both levels and both
ECO levels and exited with 0. It is not released (section *ECO 1*).

![pcd_top, final layout of release 2.1: banks, standard cells by unit group, pins](runs/pcd_top_final.png)

## Release 2.1

Release 2.1 delivers both hard macros, `pcd_top` (16 lanes, 4K at 18.9
frames/s) and `pcd_top_x32` (32 lanes, 4K at 30 frames/s), from one commit.
Its tag is `v2.1`, on the last commit of the records that follow the pass. Both layouts come
from one `make signoff` in a clean clone at commit af3a2be (run record
*Closing pass of both levels*): both levels side by side from synthesis to
the GDS (`pcd_top` at 7 threads, `pcd_top_x32` at 8, each detailed route at
12 threads, one at a time), followed for each by the whole `signoff run`
with `--record` and the project's own checks, in 3 h 20 min with a peak of
29.6 GB in use (30.5 GB with reports run beside it). It exited without an
error. The views, their read-back and `signoff run --release` ran on the
same databases after the pass. The commits from af3a2be to the tag change
documents and records only. The integration guide says which macro to take
for which frame rate.

| level | `make signoff` | `signoff run --release` | own checks | views, read-back |
|---|---|---|---|---|
| `pcd_top` | SIGNOFF PASS, 27 passed | SIGNOFF PASS, 28 passed (record 21 of 21), 40 min at `-j 7` | 7 passed | 9 files PASS in 264 s; no structural fault, 154 s |
| `pcd_top_x32` | SIGNOFF PASS, 27 passed | SIGNOFF PASS, 28 passed (record 21 of 21), 39 min at `-j 7` | 7 passed | 9 files PASS in 311 s; no structural fault, 171 s |

| margin | target | `pcd_top` | `pcd_top_x32` |
|---|---|---|---|
| setup at SS after the ECO | 5 ps | +8.3 ps | +10.5 ps |
| hold at FF after the ECO | 6 ps | +13.2 ps | +9.8 ps |
| SRAM input hold at FF (estimate) | 11 ps | +14.8 ps | +15.2 ps |

Not applicable in each sign-off: lock, frozen, antenna, rebuilt, levels,
faults and record (the clone had no lock beside it). `signoff/pending` is
empty; `signoff lock` in the checkout: LOCK PASS; CI (`.ci/run` in a fresh
clone at af3a2be, empty HOME): 13 passed, 0 failed. The ECO swapped no cell
on either level, and its setup and hold figures equal sign-off's within
0.5 ps.

Changed in this release against release 2.0:

- `flow/pins.tcl` holds `scan_in` and `scan_out` to the first 28 um of the
  west edge from the south corner. `pcd_top`'s longest scan port link fell
  from 163.9 um, longer than any link between flops (141.4 um), to 76.2 um
  against 174.9 um, so the own `scan_links` check passes on both levels.
  The links between flops grew by 18% and 10%.
- The ECO extracts the routed wires before it reads the constraints, and
  the clock-tree stage reads them again after the tree's edits and its
  parasitic estimate, so that the port budgets' reference register comes
  from the final clock arrivals. On release 2.0 the ECO read `pcd_top`'s
  worst hold at +11.7 ps where sign-off read +1.4 ps. Here the worst hold at
  FF is a link between flops, +13.2 ps, and the ECO read the same. Which of
  the two changes (ports and reference) gained how much was not measured
  apart.

| stage of the work (statement of work) | reached at | evidence |
|---|---|---|
| RTL release: bit-exact against the reference model, workload at the stated rate | `pcd_top`: 6ec034d (RTL freeze), changes 431a899 and 7dfa815; `pcd_top_x32`: RTL of 91b4cc5 | bench 16 of 16 items on each level; workload 86.6 and 88.3 cycles per pixel x lanes against 96 |
| placed release: floorplan and pins held to the targets | every pass since c891c4c (`pcd_top`) and 91b4cc5 (`pcd_top_x32`), except the first pass of release 1.2 | own floorplan check and `signoff --early` on the placed databases |
| signed-off macro | this release, both levels | SIGNOFF PASS on each, run record *Closing pass of both levels* |

Spread between builds of one commit: runs of the flow on this machine repeat
exactly at a fixed thread count. A rebuild of tag `v1.1` on another machine
at 8 threads ended 4.2 ps lower in setup at SS and 3.9 ps lower in hold at
FF. This release has not been rebuilt on another machine. At that spread its
setup at SS would stay above the 5 ps margin on both levels, and its hold at
FF above the 6 ps margin on `pcd_top`; `pcd_top_x32`'s would come to 5.9 ps,
met but 0.1 ps under the margin.

## ECO 1

ECO 1 adds `FRAME_STRIPES` (0x0034), so that the stripe number in each record
names the stripe's place in its frame (interface guide, section Detection
stream; integration guide, section Stripe numbering). It is made as an ECO on
release 2.1's signed-off layouts, with the frozen RTL, bench and flow left as
they are (specification, section *ECO 1: stripe number within the frame*).
What stands now (run record *ECO 1*, section *Sign-off through make signoff*):

- The RTL and bench patches in `eco/eco1/`, applied to a copy by
  `make eco1-source`. Both ECO configurations pass `lock`, `design` and
  `bench`, coverage (99.41%/98.58% and 99.75%/99.29%) and mutants (29 of 30,
  20 of 20 on both), and the patched bench fails on the unpatched RTL. CI runs
  `lock`, `design` and `bench` of both.
- `make signoff` in a fresh clone of commit fa713e4, run without a break,
  built both levels and both ECO levels from the clean checkout to the GDS in
  202 minutes with a peak of 32.7 GB in use, and exited with 0 (`make`
  printed no error after the driver's last line, "no level failed"; the
  status itself was not printed, since the output went to a file). Every
  sign-off passed:

| level | sign-off (`--record`) | own checks | setup SS / hold FF | cells added, removed, moved | nets rerouted (goal) |
|---|---|---|---|---|---|
| `pcd_top` | SIGNOFF PASS, 27 passed | 7 passed | +8.3 / +13.2 ps | (base) | (base) |
| `pcd_top_eco1` | SIGNOFF PASS, 28 passed | 7 passed | +11.5 / +13.3 ps | 144, 66, 0 | 29,418 (at most 32,000) |
| `pcd_top_x32` | SIGNOFF PASS, 27 passed | 7 passed | +10.5 / +9.8 ps | (base) | (base) |
| `pcd_top_x32_eco1` | SIGNOFF PASS, 28 passed | 7 passed | +14.0 / +10.9 ps | 194, 81, 0 | 34,804 (at most 39,000) |

- The rows of all four levels in `runs/signoff.csv` came out unchanged by
  this run's `--record`; the base levels' figures equal release 2.1's.
- Not run on the ECO levels: `signoff run --release`, the views and their
  read-back, and the SRAM input hold estimate. Release 2.2's views and release
  wait for them.

| command | what it does |
|---|---|
| `make eco1-source` | the patched copy in `build/eco1/src`, with its regenerated cases and design files |
| `make eco1 PCD_LEVEL=LEVEL` | the ECO's synthesis, plan, edit, route, Vt-swap ECO, fill and GDS in the flow variant `eco1`, from the level's final database |
| `make signoff-eco1 PCD_LEVEL=LEVEL`, `make eco1-checks PCD_LEVEL=LEVEL` | `signoff run signoff/LEVEL_eco1.toml --record` and the own checks on the ECO's layout |
| `make eco1-image PCD_LEVEL=LEVEL` | the layout picture with the ECO's cells marked |

## Targets and results

Figures from the recorded sign-off runs and the own checks of the closing
pass of release 2.1 at commit af3a2be (run record *Closing pass of both levels*,
`runs/signoff.csv`), unless a row names another run. Figures marked *estimate* rest on the typical-only SRAM Liberty
(see below).

| target | limit | `pcd_top` | `pcd_top_x32` | from |
|---|---|---|---|---|
| core_clk setup, functional mode (SS, TT, FF) | 0 ps, 0.909 ns period | +8.3, +154.0, +222.6 ps | +10.5, +132.3, +198.4 ps | signoff slack |
| setup margin after the ECO at SS | 5 ps | met: +8.3 ps; the ECO read +8.3 ps and swapped nothing | met: +10.5 ps; the ECO read +11.0 ps and swapped nothing | signoff slack; ECO log |
| hold, functional mode (SS, TT, FF) | 0 ps | +31.6, +22.9, +13.2 ps; worst at FF a scan link, `g_lane[13].u_lane/product[14]` to `u_frontend/u_input_port/tail_data[7]/SI` | +36.5, +22.6, +9.8 ps; worst at FF a scan link in lane 1's gather | signoff slack |
| hold margin of the ECO at FF | 6 ps, 11 ps at SRAM inputs | met: +13.2 ps; SRAM inputs +14.8 ps (estimate) | met: +9.8 ps; SRAM inputs +15.2 ps (estimate) | signoff slack; own STA on the sign-off FF SPEF |
| SRAM paths at SS (estimate) | 0 ps | inputs from flops +184.2 ps, reads +195.9 ps | inputs +181.7 ps, reads +238.3 ps | own STA on the sign-off SS SPEF |
| shift mode setup (SS) | 0 ps, 5 ns | +2,102 ps | +2,152 ps | signoff slack |
| shift mode hold (SS, TT, FF) | 0 ps | +31.6, +22.9, +13.2 ps | +36.5, +22.6, +9.8 ps (first pass -16.1, -19.4, -19.6 ps) | signoff slack |
| clock tree | port registers within 5% of the period or 30 ps of the mean | latency 374 ps (SS), skew 61.9 ps; port skew 10.0 ps in functional mode (limit 45.5), 33.9 ps in shift (limit 250); clock slew 27.9 ps (limit 60) | latency 387 ps, skew 82.8 ps; port skew 21.1 ps functional, 51.6 ps shift; clock slew 48.0 ps | signoff clocks |
| slew, capacitance | 0.32 ns, Liberty limits | 0.273 ns worst at SS; 12.0 fF of 23.0 | 0.279 ns; 11.0 fF | signoff electrical |
| throughput, cycles per pixel x lanes | at most 96 | 86.6 (5,411 cycles per 1000 pixels) | 88.3 (2,758) | bench `test=workload` |
| level-2 windows positive, level-1 windows passing, in the workload | at least 40 and 250 permille | 49, 300 | 49, 300 | bench `test=workload` |
| lanes | 16 to 32 | 16 | 32 | signoff goals |
| standard cells | about 50,000 | 53,965 at synthesis, 49,894 logic cells; 59,646 placed | 64,233 at synthesis, 59,651 logic cells; 70,442 placed | signoff size and placement |
| hold buffers | none set | 4,348, of which 3,201 drive a scan input | 4,935, of which 3,450 drive a scan input | own clock report |
| outline | 3:1, long side east-west, the frozen outline | 387.504 x 129.168 um, 50,053 um2 | 398.844 x 132.948 um, 53,026 um2 | signoff goals, own floorplan check |
| starting utilization | 46% | 46.02% | 46.07% | own floorplan check |
| pin sides and SRAM orientation | as planned | pass | pass | own floorplan check on the final database |
| SLVT share of standard cells | at most 25% (plan 10%) | 0 cells | 0 cells | own SLVT count on the final database |
| gather latency | at most 4 cycles | 4 to 4 over 173 gathers | 4 to 4 over 173 gathers | own gather latency check |
| control outputs after either reset | never unknown | pass, both orders | pass, both orders | own four-state check |
| scan shift through 16 chains | every chain | pass, 8,234 flops, chains of 89 to 545 | pass, 9,094 flops, chains of 89 to 602 | own scan shift check on the final netlist |
| scan port links | none longer than the longest link between flops | pass: 76.2 um against 174.9 um (release 2.0 pass: fail, 163.9 against 141.4 um) | pass: 78.1 um against 158.9 um | own `scan_links` on the final database |
| clock-domain crossings | every crossing listed and synchronized | pass | pass (the closure pass failed it on a chain end) | signoff crossings |
| RTL coverage | 90% of lines and branches | 99.2% lines, 98.4% branches | 99.7% lines, 99.3% branches | signoff coverage |
| mutants | signoff's bars | 29 of 30 caught, 20 of 20 in control logic | 29 of 30, 20 of 20 | signoff mutants |
| power at 1.1 GHz, workload | none set | 78.0 mW, of which 54.8 mW the SRAMs (estimate); leakage 0.94 mW | 85.0 mW, of which 55.0 mW the SRAMs (estimate); leakage 0.95 mW | signoff power |
| static IR drop | 2.5% per rail | 1.38% worst rail | 1.41% worst rail | signoff ir |
| signal layers | M1 to M7 | M2 to M7 used, 480,739 um | M2 to M7 used, 544,701 um | signoff routing |
| DRC, LVS | clean | 0 DRC violations; LVS pass (metal traced to cell pins, no device deck for ASAP7) | 0 DRC violations; LVS pass | signoff drc, lvs |
| router rules | no marker | none | none | signoff routing |
| RTL against the final netlist | signoff rtl | pass, 6 of 6 items; `scripts/rtl_lockstep.py` also passes | pass, 6 of 6 items (9,085 registers with the `group_sum` mapping); lockstep passes | signoff rtl, own lockstep check |

The fakeram Liberty views are typical only. Both modes derate the SRAM cell
delays by 10% in place of the missing corners, which covers the read paths
(clock-to-output), but not the 50 ps setup and hold requirements of the SRAM
inputs, which keep their typical value. The SRAM write paths at SS, the SRAM
input hold at FF and the SRAM share of power are therefore estimates
(*Pyramid cascade detector: specification*, section Floorplan).

## pcd_top_x32

`pcd_top_x32` is the 32-lane derivative for 4K at 30 frames/s: one pixel every
3 cycles at 1.1 GHz. Its ports, clocks, modes, registers, SRAM instances,
scan chains and instance paths are those of `pcd_top`, and every target of
`pcd_top` holds for it too. Its top, `rtl/x32/pcd_top_x32.sv`, is generated from
`rtl/pcd_top.sv` (`LANES` = 32, `EARLY_GATHER` = 1); every other source is
shared, and `pcd_top` builds exactly as released with the same files
(`runs/pcd_top_netlist_compare.txt`). Its sign-off configuration is
`signoff/pcd_top_x32.toml`, its design file `designs/pcd_top_x32.json`, and its
build folder `build/pcd_top_x32/`. The specification's section *Derivative
pcd_top_x32* describes it, and the integration guide's section *The
derivative pcd_top_x32* says what differs at its boundary.

The RTL is frozen at the RTL of commit 91b4cc5 (64,233 cells and 22,477 um2 at
synthesis with the `group_sum` mapping), and the outline is fixed at 398.844 x
132.948 um (53,025.5 um2), held by the floorplan generator, the own floorplan
check and the locked outline goal. It is signed off in releases 2.0 and 2.1,
in release 2.1 with every own check passing (section *Targets and results*);
release 2.1's final layout is in
`runs/pcd_top_x32_final.png`, and its M6 map from the global-route guides in
`runs/congestion_m6_x32_closing.png` (release 2.0's in
`runs/congestion_m6_x32_release2.png`).

## What you need

- `signoff`, the machine's sign-off command. Only its SIGNOFF PASS counts as
  signed off.
- OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys
  with the slang front end, Verilator, Icarus Verilog, KLayout.
- Python 3 with NumPy, for the reference model and the flow scripts.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the CI steps: for `pcd_top`, `signoff` on lock, design, bench, coverage and mutants and the model, four-state and gather latency checks, in the background; the flow through global placement with its constraint checks; detailed placement; then `signoff --early`, the floorplan check and the SLVT swap side by side. For `pcd_top_x32`, in the background: `scripts/make_top_x32.py --check`, `signoff` on lock, design, bench and mutants, the four-state and gather latency checks, the flow through global placement with its constraint checks, and `signoff --early` on that database, the first with the scan chains stitched |
| `make` or `make signoff` | for `pcd_top` and `pcd_top_x32` side by side (7 and 8 threads; each detailed route at 12 threads alone behind a lock, whose shared side the sign-offs hold, two at most together at 8 threads), the whole flow from a clean checkout to the GDS, then `signoff run signoff/LEVEL.toml --record` with the project's own checks beside it, and then ECO 1 on that layout and its own sign-off (section *ECO 1*), a level whose ECO layout fails ending there; logs and a memory trace in `build/signoff-run/`; `make signoff-level PCD_LEVEL=LEVEL` does one level's base layout |
| `make views` | the hand-off views in `build/views/` (`build/pcd_top_x32/views/` for the derivative), each named after its level: GDS, LEF, Liberty at SS and FF (each written in a session of its own, from the SDC without driving cells), netlist, SPEF, the SDC of each mode and the scan chain order |
| `make views-readback` | reads the views back: the level's name in every view, LEF outline against the frozen one, pin edges and layers, supply pins, the M1 to M7 obstruction over the whole outline with openings only at the pins, and the Liberty checks and delays of 11 ports against the block's own timing at SS and FF |
| `make checks` | the project's own checks on the final layout (below) |
| `make clock-report-cts`, `make clock-report` | clock arrival by sink group, unit and tree on the built tree and on the final layout, with the hold buffers on scan inputs |
| `make final-image`, `make place-image` | the layout picture: banks, standard cells by unit group, pins |
| `make function` | the testbench on the RTL through `signoff` |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `finish` | the flow stages, each redone when the content of its inputs changes; every stage keeps its database in `build/flow/results/` (`pcd_top`) or `build/pcd_top_x32/flow/results/` (`PCD_LEVEL=pcd_top_x32`) |
| `make check-floorplan` | holds the placed design to the floorplan, pin and scan targets |

Every flow target takes the level as `PCD_LEVEL` (`pcd_top`, the default, or
`pcd_top_x32`), and so do `make function`, `mutants`, `coverage` and `checks`.
`rtl/x32/pcd_top_x32.sv` is generated from `rtl/pcd_top.sv` by
`scripts/make_top_x32.py`: run it after every change to `rtl/pcd_top.sv`.
Stages up to placement read `flow/config.mk`; the clock tree and later stages
read `flow/backend.mk` as well, so that changing them reruns only those
stages. Synthesis runs the stock script through `flow/synth.tcl`, which keeps
state machines in their written encoding where the comparison needs it,
merges no register into a memory's read port, and gives every flop the plain
name of its register bit before flop mapping. After the
clock tree, `flow/post_cts.tcl` gives far channel leaves a feed of their own
where that shortens the tree's tail (`flow/clock_channels.tcl`), hangs each
SRAM clock pin on the register tree about 40 ps early, moves clock sinks more
than 30 um from their leaf buffer, and puts every scan chain in order of
falling clock arrival (`flow/scan_reorder.tcl`), and repairs slew to 65%
of the limit (`SLEW_MARGIN` in `flow/backend.mk`, also at global route)
before the timing repair. It also removes the exceptions from `hresetn` that
the scan swap's rebuilt flops widened in the constraints written since the
floorplan, and reads the functional constraints again. At global route,
`flow/grt_slew.tcl` repairs slew once more after the stage's timing repair,
whose rebuffering can leave a long net behind. The floorplan generator holds
the frozen outline and only checks that the synthesis fits it. The `eco`
stage works on the routed database and its extracted wires, and changes no
wire: it swaps the drivers of nets still over 288 ps (90% of the 0.32 ns
limit) and the cells of paths under 5 ps of setup to a faster threshold
voltage of the same footprint (flops, clock gates and clock buffers stay LVT),
then the cells of paths under the hold margin at FF, launching flops included,
to a slower one (`flow/eco_hold.tcl`), and then places the fillers. The
closing pass of release 2.1 ran `pcd_top` at 7 threads and `pcd_top_x32` at 8
(`PCD_THREADS`, the defaults, part of each stage's input hash) and each
detailed route at 12 (`PCD_ROUTE_THREADS`), and runs repeat exactly at fixed
thread counts. `build/` holds every result and is never
committed.

## The project's own checks

Beside `signoff`, these scripts run in `make signoff` (through
`scripts/own_checks.sh LEVEL`, which prints "N passed, M failed"), and each was seen
to fail once on a bad input. Each takes `--level pcd_top_x32` for the derivative;
the commands below are those of `pcd_top`.

| check | command | bad input |
|---|---|---|
| scan shift through all 16 chains of the final netlist at the shift clock (Icarus, cells from the kit's Liberty); no chain may end on a synchronizer's first stage | `python3 scripts/scan_shift.py --netlist build/flow/results/asap7/pcd_top/base/6_final.v` | `--inject cut` (one SI tied low) and `--inject gate` (a clock gate's SE tied low) fail |
| RTL and final netlist side by side on the same random traffic, every output compared at every edge (Verilator; `--simulator icarus` for four states), beside the sign-off `rtl` check | `python3 scripts/rtl_lockstep.py --netlist build/flow/results/asap7/pcd_top/base/6_final.v` | `--inject` turns one XNOR2 of lane 0 into an XOR2 and fails on `det_tdata` |
| four-state simulation in Icarus: no control output unknown after either reset, both orders | `python3 scripts/four_state.py` | `--inject` removes the reset of `det_tvalid`'s register (or `CTRL.EN`) and fails |
| gather latency from bank address register to window register, with the window data compared to the row store | `python3 scripts/gather_latency.py` | `--inject` adds a register stage in the window register and fails at 5 cycles |
| SLVT share of standard cells | `python3 scripts/count_slvt.py DB` | `--inject` swaps a third of the logic to SLVT in memory and fails at 33% |
| scan port links: no link from or to a scan port longer than the longest link between flops | `PCD_ODB=DB openroad -exit -no_splash flow/scan_links.tcl` | release 1.2's final database of `pcd_top` fails (port link 438.0 um against 118.0 um) |
| outline, starting utilization, pin sides, macro places and orientations, chains, flops LVT unless the hold ECO's swap list names them | `make check-floorplan`, or `scripts/check_floorplan.py` on the final database with `--eco-swaps build/flow/eco/eco_swaps.txt` | `--inject orientation` and `--inject keepout` fail; an empty swap list fails on the first release 1.2 pass's RVT flop `l0_push_entry[30]`; that pass's final database fails on its die (387.342 x 129.114 um) and core against the frozen outline held in the check |

`scripts/compare_netlist.py REFERENCE.v CANDIDATE.v` compares two synthesized
netlists by cell type, flop names and the text less source attributes. It is
run by hand after each change to a shared RTL file, against the synthesis of
release 1.2 built from tag `v1.2.1`, and its result is committed
(`runs/pcd_top_netlist_compare.txt`). A copy with one flop's cell changed fails it.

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

- Neither release 2.0 nor 2.1 has been rebuilt on another machine. At the spread of release
  1.1's rebuild (3.9 ps in hold at FF), `pcd_top_x32`'s hold at FF on the
  closing pass (+9.8 ps) would come to 5.9 ps, 0.1 ps under the ECO's margin.
- Scan capture pulses `core_clk` or `hclk`, never both (*Pyramid cascade
  detector: integration guide*, section Scan): the shift mode bounds the
  paths between the clocks to the 5 ns period and does not time their hold,
  so pattern generation needs the two clocks in separate capture groups.
- Input ports' hold lost 16.0 ps from global route to detailed route on
  release 2.0's `scan_in[5]` path (reference register's early clock 30.0 ps
  earlier, capturing flop's late clock 25.9 ps earlier, the 140 um data path
  11.3 ps faster; run record *Closing pass of both levels*), while the
  repairs before routing hold every path at 18 ps. The closing pass has no
  port path among its worst, since the scan ports now lie 64.6 to 78.1 um
  from their chain ends; the flow has no extra hold guard on input ports.
- `pcd_top_x32`'s clock skew is 82.8 ps on the closing pass (110.4 ps on
  release 2.0, 68.3 ps on its closure pass); its latest flops are a gather
  lane's on one group of leaves, as on release 2.0. The cause was not
  traced. Its clock slew, 48.0 ps against 60, is at
  `u_reg_core/u_request_sync/q`, which the clock-tree stage left 56 um from
  its leaf buffer because no leaf lay within 30 um and 20 ps.
- Hold buffers: 4,348 on `pcd_top`'s final layout of the closing pass, 3,201
  of them on scan inputs, and 4,935 on `pcd_top_x32`'s, 3,450 on scan inputs
  (release 1.2 with stripe order: 3,655 and 2,889). The chain reorder after
  the tree, which orders each chain by falling clock arrival, lengthened the
  derivative's links between flops from 27,679 to 48,399 um, and holding the
  scan ports at the south end lengthened them against release 2.0 by 18% and
  10% (46,915 and 48,399 um). Fewer hold buffers would need a smaller hold
  margin or slower scan links, and neither was tried.
- `pcd_top_x32`'s floorplan uses no placement regions and no operand
  registers per lane group; the placer put the lanes in the spine against the
  weight bank's pins. The north-west and north-east of its core are nearly
  empty: standard cells take 3.0%, 9.1% and 0.0% of the free area of the
  north tiles at the west and east ends, against 30 to 57% in the spine
  (`flow/cell_density.tcl`, 6 x 3 tiles, release 2.0 pass).
- Placement runs with the widened `hresetn` exceptions (hold false path and
  `set_max_delay 2500` from `hresetn` to every endpoint), since the scan swap
  after the floorplan loses their `-to` pin; the flow restores them after the
  clock tree. The swap itself was not changed.
- Routing ECOs: `detailed_route` in a fresh session on the routed database
  routes every net again, so the release's ECO stage only swaps threshold
  voltages, and slew and hold problems that need a buffer must be solved
  before detailed routing. ECO 1's incremental route, with only the ECO's nets
  and the nets over its new cells given global routes, stopped twice on
  `DRT-1231` at scan-enable pins of nets that it had not been given and then
  held at 183 spacing violations on M1 and M2, so ECO 1 routes the whole
  layout again on the kept placement. That rewrites the wires of about half
  of the nets (29,418 on `pcd_top`, 34,804 on `pcd_top_x32` in the sign-off
  run), against the bound of about 1,000 first set for a patch of this size;
  the ECO configurations bound them at 32,000 and 39,000 (run record *ECO 1*,
  sections Second pass and *Sign-off through make signoff*). The cause of the
  incremental route's last violations was not found.
- ECO 1's planner matches nets by simulation on random patterns and by their
  support, which is a search and not a proof; the sign-off `equiv` check is
  the proof. Before the support rule it took a net that also read
  `stripe_open` for `stripe_number[1]`, because the net's OR term is one in
  nearly every pattern; the trials that it planned were never checked for
  equivalence. The patched copy is synthesized from `build/eco1/src`, and
  Yosys maps the same RTL differently from another folder, so the patched
  synthesis differs from the base one in unchanged modules too.
- ECO 1's bench: no line of the ECO was drawn as a mutant (six planted RTL
  faults stand in), a wrap at "equal" can't be told from "or more" at the
  ports, and the patched bench finds its cases only in `build/eco1/src`
  unless `PCD_CASES` names another folder. The edit removes the fill cells
  under its new cells, DECAP cells among them (195 on `pcd_top`, 282 on
  `pcd_top_x32` in the sign-off run).
- `make signoff` with the ECO stages: its two sign-offs may run together
  under the shared side of the routing lock, and both write
  `runs/signoff.csv` with `--record`. Nothing orders those two writes; in the
  sign-off run at fa713e4 the file kept every row of all four levels. Two ECO
  sign-offs with their own checks took the machine to 32.7 GB in that run,
  and `pcd_top_x32`'s ECO route 32.3 GB alone, of the machine's 48 GB.
- At 16 lanes `pcd_top` carries 18.9 frames/s of 4K, not 30; take
  `pcd_top_x32` for 30 (integration guide).
- `ahb_reset`: the planted acknowledge-toggle fault is caught only by trials
  with the bus idle after the reset, since a first-cycle transfer hides it; a
  write cut at edge A+3 always took effect in simulation, while the interface
  guide allows either outcome there; the phases are swept in steps, not
  exhaustively (testbench guide, section Mutants).
- The views: one SPEF serves SS and FF (the kit has one RC rule set), there is
  no TT Liberty model, and the models carry none of the constraints' derates.
  No router has been run against the LEF abstracts, whose pin openings are
  one minimum spacing wide, and their clearances were not checked against the
  end-of-line and corner rules (integration guide, section Views).
- Every SRAM timing and power figure is an estimate on the typical-only
  fakeram views.

## History

- Release 2.0 (tag `v2.0`, run record *Release 2.0 pass*, commit 604861c):
  the first release of both levels from one `make signoff`, SIGNOFF PASS
  with 27 checks and `--release` PASS with 28 on each, with port-order scan
  chains and `scan_en` timed in the functional constraints. `pcd_top`
  missed two own targets: its scan port links (163.9 um against 141.4 um
  between flops) and the ECO's hold margin at FF (+1.4 ps against 6 ps, on
  `scan_in[5]`, which the ECO had read at +11.7 ps).
- Release 1.2 (tag `v1.2.1`, run record *Release 1.2, second pass*):
  `pcd_top` alone, SIGNOFF PASS with 27 checks and `--release` PASS, setup
  +9.7 ps at SS, hold +6.3 ps at FF, stripe chain order. Tag `v1.2` marks its
  first pass, which failed on one slew and the outline.
- Release 1.1 (tag `v1.1`, run record *Second closure pass*): SIGNOFF OPEN,
  only the `rtl` check open on a tool row.
- The derivative's passes before release 2.0 are in the run records
  *pcd_top_x32, first full pass* and *Closure passes of both levels*.
