# meionite-pcd

`pcd_top` is a pyramid cascade detector for a surveillance camera SoC, built as
one flat hard macro on ASAP7 at 1.1 GHz. It takes each 640-pixel stripe of a 4K
frame as an 8-bit luma row stream, builds two coarser pyramid levels, scans
every 8x8 window of the coarsest level with a small network and refines each
positive through the finer levels. Level-0 positives leave as 64-bit detection
records on an AXI4-Stream port. Weights, thresholds and shifts are written over
AHB-Lite on their own clock. The block holds about 54,000 standard cells and
seven SRAMs (five fakeram7_256x256, two fakeram7_256x32).

![Routed pcd_top](runs/pcd_top_routed.png)

The design is not signed off. The first full pass has taken it from the
frozen RTL to the GDS, and the whole `signoff run` ends in SIGNOFF OPEN: every
miss is listed in `signoff/pending` with its figure and cause (run record *First
full pass to GDS*). The functional mode meets setup and hold at every corner,
the GDS passes DRC and LVS, and the misses are slew on 60 pins, two unbuffered
scan ports, static IR drop at the list banks, one M4 spacing marker between
the list banks, one shift-mode hold link from `scan_in[0]`, and the `rtl`
check, which answers differently on two layouts of the same netlist. The design is flat, so there is no hierarchy to time across.

The RTL is frozen at commit 6ec034d (the RTL of commit 4f1ffe0): 54,032 cells
and 21,201 um2 at synthesis, a die of 387.504 x 129.168 um at 46% starting
utilization. An RTL change now needs a reason from a report, a review or a
failing test.

## Targets and results

Figures from the whole sign-off run (`signoff run signoff/pcd_top.toml
--record`, which wrote `runs/signoff.csv`, the figures that later runs are
compared with) and the own checks on the first full pass (run *First full pass
to GDS*, RTL of commit 4f1ffe0, flow of commit 453a533, SDC of this commit).

| target | limit | result | from |
|---|---|---|---|
| core_clk setup, functional mode (SS, TT, FF) | 0 ps, 0.909 ns period | +7.3, +127.1, +186.3 ps | signoff slack |
| hold, functional mode (SS, TT, FF) | 0 ps | +18.8, +7.0, +0.4 ps | signoff slack |
| SRAM input hold at FF (review finding R11) | 0 ps | +4.7 ps worst (bank 3) | signoff slack, `func/FF/hold.rpt` |
| shift mode setup (SS) | 0 ps, 5 ns | +1905 ps | signoff slack |
| shift mode hold (SS, TT, FF) | 0 ps | +5.1, -4.1, -14.9 ps; the misses are one link, `scan_in[0]` into chain 0 | signoff slack |
| clock tree | port registers within 5% or 30 ps of the mean | latency 373 ps, skew 79 ps, clock slew 35 ps; passes | signoff clocks |
| throughput, cycles per pixel x lanes | at most 96 | 86.6 (5411 cycles per 1000 pixels, 16 lanes) | bench `test=workload` |
| level-2 windows positive in the workload | at least 40 permille | 49 | bench `test=workload` |
| level-1 windows passing in the workload | at least 250 permille | 300 | bench `test=workload` |
| lanes | 16 to 32 | 16 | specification, section Size |
| standard cells | about 50,000 | 54,025 at synthesis, 49,928 logic cells; 63,428 placed with clock and hold buffers | signoff size and placement |
| outline | 3:1, long side east-west | 387.504 x 129.168 um, aspect 3.0000 | own floorplan check, signoff goals |
| starting utilization | 46% | 46.07% | own floorplan check |
| pin sides and SRAM orientation | as planned | pass | own floorplan check |
| SLVT share of standard cells | at most 25% | 0.00% (1 cell of 63,428) | own SLVT count on the final database |
| gather latency | at most 4 cycles | 4 to 4 over 173 gathers | own gather latency check |
| control outputs after either reset | never unknown | pass, both orders | own four-state check |
| scan shift through 16 chains | every chain | pass, 8,241 flops, chains of 89 to 545 | own scan shift check on the final netlist |
| RTL coverage | 90% of lines and branches | 99.2% lines, 98.4% branches | signoff coverage |
| mutants | signoff's bars | 29 of 30 caught, 20 of 20 in control logic; one survivor argued equivalent | signoff mutants |
| power at 1.1 GHz, workload | none set | 78.3 mW, of which 54.8 mW the SRAMs | signoff power |
| static IR drop | 2.5% per rail | 4.70% VDD, 4.28% VSS | signoff ir |
| signal layers | M1 to M7 | M2 to M7 used, M7 620 um | signoff routing |
| DRC, LVS | clean | 0 DRC violations; LVS pass (metal traced to cell pins, no device deck for ASAP7) | signoff drc, lvs |
| router rules | no marker | 1 M4 spacing marker | signoff routing |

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
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish` | the flow stages, each redone when the content of its inputs changes; every stage keeps its database in `build/flow/results/` |
| `make check-floorplan` | holds the placed design to the floorplan, pin and scan targets |

Stages up to placement read `flow/config.mk`; the clock tree and later stages
read `flow/backend.mk` as well, so that changing them reruns only those
stages. Every flow run here used 8 threads (`PCD_THREADS`, which is part of
each stage's input hash), and placement repeats exactly at a fixed thread
count. `build/` holds every result and is never committed.

## The project's own checks

Beside `signoff`, these scripts run in `make signoff` (through
`scripts/own_checks.sh`, which prints "N passed, M failed"), and each was seen
to fail once on a bad input.

| check | command | bad input |
|---|---|---|
| scan shift through all 16 chains of the final netlist at the shift clock (Icarus, cells from the kit's Liberty) | `python3 scripts/scan_shift.py --netlist build/flow/results/asap7/pcd_top/base/6_final.v` | `--inject cut` (one SI tied low) and `--inject gate` (a clock gate's SE tied low) fail |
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

- Slew: 60 pins over 0.32 ns at SS (worst 0.422 ns) on nets in the gather
  channel west of bank 1. An ECO on the routed database (repair_design,
  incremental route) is the next step and has not been written yet.
- `scan_in[15]` and `scan_out[15]` reach logic with no port buffer, since the
  hclk chain was joined after the flow buffered the ports.
- Static IR drop of 4.70% (VDD) and 4.28% (VSS), worst at the two 256x32 list
  banks, whose supply comes only through the thin M5 macro straps. The grid
  over them needs widening, which means a new floorplan run.
- One M4 spacing marker where the two list banks abut at y = 44.16 um. The
  floorplan must leave a gap between them.
- The `rtl` check answers differently on two layouts of one synthesized
  netlist (159 registers in `u_det_out` on the first pass's clock-tree
  database, 567 registers and 40 SRAM inputs on the final one), while `equiv`
  proves both equal to the synthesized netlist and `gatesim` passes. This row
  starts with 'tool:'. No own check stands in for it yet, and a packed FIFO
  array, tried to give the registers stable names, made the check worse and
  was reverted.
- One shift-mode hold link misses: `scan_in[0]` into the first flop of chain 0
  (-14.9 ps at FF, -4.1 ps at TT). The functional SDC cuts hold on the scan
  ports, so the flow never repaired it. The ECO is to add a hold buffer there.
- Post-tree repair added 4,528 hold buffers, with mostly SI pins among the
  endpoints it reported. A smaller hold margin than 20 ps, or chains ordered
  by clock leaf, may need far fewer; neither has been tried.
- `make signoff` has not yet been run from a clean checkout: the stages ran
  one by one in this checkout (`make place`, then `make finish`), and the
  sign-off and own checks were started by hand with the same commands. The
  views were written by `scripts/views.sh` with the arguments that `make views`
  passes.
- At 16 lanes the block carries 18.9 frames/s of 4K, not 30 (specification,
  sections Size and Throughput budget).
