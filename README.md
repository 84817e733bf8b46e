# meionite-pcd

`pcd_top` is a pyramid cascade detector for a surveillance camera SoC, built as
one flat hard macro on ASAP7 at 1.1 GHz. It takes each 640-pixel stripe of a 4K
frame as an 8-bit luma row stream, builds two coarser pyramid levels, scans
every 8x8 window of the coarsest level with a small network and refines each
positive through the finer levels. Level-0 positives leave as 64-bit detection
records on an AXI4-Stream port. Weights, thresholds and shifts are written over
AHB-Lite on their own clock. The block holds about 54,000 standard cells and
seven SRAMs (five fakeram7_256x256, two fakeram7_256x32).

![Routed pcd_top](runs/pcd_top_routed_pass2.png)

The design is not signed off. The third pass ran the flow from a clean
checkout, from synthesis to the GDS, then the whole `signoff run` and the
project's own checks (run record *Third pass, from a clean checkout, with the
clock sink move*). The last whole sign-off run on that layout ended in
SIGNOFF OPEN with 27 checks passed, `record` among them: only `rtl`
is open, on its tool row in `signoff/pending`. Setup and hold are met in both modes at every corner,
the worst clock slew is 25.3 ps, IR drop is 1.39%, there is no slew miss, no
router marker, no DRC violation, and LVS passes. All six own checks pass.
The design is flat, so there is no hierarchy to time across.

The RTL is frozen at commit 6ec034d (the RTL of commit 4f1ffe0): 54,032 cells
and 21,201 um2 at synthesis, a die of 387.504 x 129.168 um at 46% starting
utilization. An RTL change now needs a reason from a report, a review or a
failing test.

## Targets and results

Figures from the recorded sign-off run and the own checks of the third pass
(run *Third pass, from a clean checkout, with the clock sink move*, flow of
commit 8c0a5d1, `runs/signoff.csv`), unless a row names another pass.

| target | limit | result | from |
|---|---|---|---|
| core_clk setup, functional mode (SS, TT, FF) | 0 ps, 0.909 ns period | +12.1, +143.9, +212.3 ps | signoff slack |
| hold, functional mode (SS, TT, FF) | 0 ps | +22.6, +10.6, +3.5 ps | signoff slack |
| SRAM input hold at FF (review finding R11) | 0 ps | +13.3 ps worst (bank 3) | signoff slack, `func/FF/sta.tsv` |
| shift mode setup (SS) | 0 ps, 5 ns | +2051 ps | signoff slack |
| shift mode hold (SS, TT, FF) | 0 ps | +22.6, +10.6, +3.5 ps | signoff slack |
| clock tree | port registers within 5% or 30 ps of the mean | latency 368 ps, skew 134 ps, port skew 23 ps in the functional mode (limit 45) and 97 ps in shift (limit 250); clock slew 25.3 ps worst at TT (limit 60) | signoff clocks |
| throughput, cycles per pixel x lanes | at most 96 | 86.6 (5411 cycles per 1000 pixels, 16 lanes) | bench `test=workload` |
| level-2 windows positive in the workload | at least 40 permille | 49 | bench `test=workload` |
| level-1 windows passing in the workload | at least 250 permille | 300 | bench `test=workload` |
| lanes | 16 to 32 | 16 | specification, section Size |
| standard cells | about 50,000 | 54,025 at synthesis, 49,928 logic cells; 63,838 placed with clock and hold buffers | signoff size and placement |
| outline | 3:1, long side east-west | 387.504 x 129.168 um, aspect 3.0000 | own floorplan check, signoff goals |
| starting utilization | 46% | 46.07% | own floorplan check |
| pin sides and SRAM orientation | as planned | pass: pins, SRAM places and orientations, 16 chains, flops LVT | own floorplan check on the final database |
| SLVT share of standard cells | at most 25% | 0.01% (6 cells, all from the ECO) | own SLVT count on the final database |
| gather latency | at most 4 cycles | 4 to 4 over 173 gathers | own gather latency check |
| control outputs after either reset | never unknown | pass, both orders | own four-state check |
| scan shift through 16 chains | every chain | pass, 8,241 flops, chains of 89 to 545 | own scan shift check on the final netlist |
| RTL coverage | 90% of lines and branches | 99.2% lines, 98.4% branches | signoff coverage |
| mutants | signoff's bars | 29 of 30 caught, 20 of 20 in control logic; one survivor argued equivalent | signoff mutants |
| power at 1.1 GHz, workload | none set | 78.2 mW, of which 54.8 mW the SRAMs | signoff power |
| static IR drop | 2.5% per rail | 1.39% worst rail (first pass 4.70%) | signoff ir |
| signal layers | M1 to M7 | M2 to M7 used, M7 2,579 um | signoff routing |
| DRC, LVS | clean | 0 DRC violations; LVS pass (metal traced to cell pins, no device deck for ASAP7) | signoff drc, lvs |
| router rules | no marker | none | signoff routing |

## What you need

- `signoff`, the machine's sign-off command. Only its SIGNOFF PASS counts as
  signed off.
- OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys
  with the slang front end, Verilator, Icarus Verilog, KLayout.
- Python 3 with NumPy, for the reference model and the flow scripts.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the CI steps: model self-checks, the four-state and gather latency checks, `signoff` on lock, design, bench, coverage and mutants, the flow through global placement with its constraint checks, `signoff --early` on the placed database, and the floorplan check |
| `make` or `make signoff` | the whole flow from a clean checkout to the GDS, then `signoff run signoff/pcd_top.toml` and the project's own checks |
| `make views` | the hand-off views in `build/views/`: GDS, LEF, Liberty at SS and FF (each written in a session of its own, from the SDC without driving cells), netlist, SPEF and SDC |
| `make checks` | the project's own checks on the final layout (below) |
| `make function` | the testbench on the RTL through `signoff` |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `finish` | the flow stages, each redone when the content of its inputs changes; every stage keeps its database in `build/flow/results/` |
| `make check-floorplan` | holds the placed design to the floorplan, pin and scan targets |

Stages up to placement read `flow/config.mk`; the clock tree and later stages
read `flow/backend.mk` as well, so that changing them reruns only those
stages. The `eco` stage works on the routed database: it swaps the drivers of
nets that are still over 288 ps (90% of the 0.32 ns limit) on the extracted
wires to a faster threshold voltage of the same footprint, so that no wire
changes (flops, clock gates and clock buffers stay LVT), and then places the
fillers. After the clock tree, `flow/clock_sinks.tcl` moves any clock sink
more than 30 um from its leaf buffer to the nearest leaf of the same tree. Every flow run here used 8 threads (`PCD_THREADS`, which is part of
each stage's input hash), and placement repeats exactly at a fixed thread
count. `build/` holds every result and is never committed.

## The project's own checks

Beside `signoff`, these scripts run in `make signoff` (through
`scripts/own_checks.sh`, which prints "N passed, M failed"), and each was seen
to fail once on a bad input.

| check | command | bad input |
|---|---|---|
| scan shift through all 16 chains of the final netlist at the shift clock (Icarus, cells from the kit's Liberty) | `python3 scripts/scan_shift.py --netlist build/flow/results/asap7/pcd_top/base/6_final.v` | `--inject cut` (one SI tied low) and `--inject gate` (a clock gate's SE tied low) fail |
| RTL and final netlist side by side on the same random traffic, every output compared at every edge (Verilator; `--simulator icarus` for four states), in place of the sign-off `rtl` check while that row is open | `python3 scripts/rtl_lockstep.py --netlist build/flow/results/asap7/pcd_top/base/6_final.v` | `--inject` turns one XNOR2 of lane 0 into an XOR2 and fails on `det_tdata` |
| four-state simulation in Icarus: no control output unknown after either reset, both orders | `python3 scripts/four_state.py` | `--inject` removes the reset of `det_tvalid`'s register (or `CTRL.EN`) and fails |
| gather latency from bank address register to window register, with the window data compared to the row store | `python3 scripts/gather_latency.py` | `--inject` adds a register stage in the window register and fails at 5 cycles |
| SLVT share of standard cells | `python3 scripts/count_slvt.py DB` | `--inject` swaps a third of the logic to SLVT in memory and fails at 33% |
| outline, starting utilization, pin sides, macro places and orientations, chains | `make check-floorplan`, or `scripts/check_floorplan.py` on the final database | `--inject orientation` and `--inject keepout` fail |

The four-state and gather latency checks also run in CI. Their guides are in
`tb/four_state/` and `tb/gather/`.

## Documents

The documents are in `doc/`, with guides beside the testbench and the model:

- *Pyramid cascade detector: specification*: the design, its budgets,
  floorplan and clocking.
- *Pyramid cascade detector: interface*: ports, registers and behaviour,
  enough to verify from.
- *Design review*: the faults found in the plan and the test or run that
  covers each.
- *Pyramid cascade detector testbench* (in `tb/`) and the reference model's
  guide (in `model/`).
- Run records in `runs/`.

## Open items

Each sign-off miss has a row in `signoff/pending`. In short:

- The `rtl` check answers differently on two layouts of one synthesized
  netlist (tool row, seen with signoff 1.6 and 1.6d, and again on the
  recorded runs of the second and third passes). `scripts/rtl_lockstep.py` stands in for it and passes on the
  final netlist.
- The clock skew grew from 107 ps (second pass) to 134 ps (third pass)
  with the same tree; the cause was not traced.
- Most hold buffers sit on scan links: of 8,785 in the global-route database,
  5,927 drive a flop's scan input. Why the count after the tree grew from
  4,528 to 6,062 between the passes was not traced, and a smaller hold margin
  than 20 ps was not tried.
- At 16 lanes the block carries 18.9 frames/s of 4K, not 30 (specification,
  sections Size and Throughput budget).
