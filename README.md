# meionite-pcd

`pcd_top` is a pyramid cascade detector for a surveillance camera SoC, built as
one flat hard macro on ASAP7 at 1.1 GHz. It takes each 640-pixel stripe of a 4K
frame as an 8-bit luma row stream, builds two coarser pyramid levels, scans
every 8x8 window of the coarsest level with a small network and refines each
positive through the finer levels. Level-0 positives leave as 64-bit detection
records on an AXI4-Stream port. Weights, thresholds and shifts are written over
AHB-Lite on their own clock. The block holds about 54,000 standard cells and
seven SRAMs (five fakeram7_256x256, two fakeram7_256x32).

![Placed pcd_top](runs/pcd_top_placed.png)

The design is not signed off. It has been taken through placement; the clock
tree, routing and the full sign-off run come next.

## Targets and results

| target | limit | result | from |
|---|---|---|---|
| core_clk setup, slow corner (SS, 0.63 V, 100 C, 5% OCV, 30 ps) | 0.909 ns | WNS -18.5 ps placed, +0.5 ps after repair (ideal clocks, estimate) | run placement-rtl-3 (runs/), commit b230b0f |
| hold, fast corner (8 ps) | 0 ps | not run on a clock tree | |
| hclk | 2.5 ns, asynchronous | constrained; not timed on a tree | |
| throughput, cycles per pixel x lanes | at most 96 | 86.6 (5411 cycles per 1000 pixels, 16 lanes) | bench `test=workload`, commit b230b0f |
| level-2 windows positive in the workload | at least 40 permille | 49 | bench `test=workload` |
| level-1 windows passing in the workload | at least 250 permille | 300 | bench `test=workload` |
| lanes | 16 to 32 | 16 | specification, section Size |
| standard cells | about 50,000 | 54,104 at synthesis | first synthesis (runs/) |
| outline | 3:1, long side east-west | 387.666 x 129.222 um die, aspect 3.0000 | floorplan check, run placement-rtl-3, commit b230b0f |
| starting utilization | 46% | 46.07% (46.29% placed) | floorplan check, run placement-rtl-3, commit b230b0f |
| SLVT share of standard cells | at most 25% | 0.00% after placement | SLVT count, run placement-rtl-3, commit b230b0f |
| gather latency | at most 4 cycles | 4, held by an RTL assertion | every bench run |
| RTL coverage | 90% of lines and branches | 99.2% lines, 98.4% branches | signoff coverage, commit cd88839 |
| mutants | signoff's bars | 29 of 30 caught, 20 of 20 in control logic; one survivor argued equivalent | signoff mutants, commit 64ce4a4 |
| static IR drop | 2.5% per rail | not run | |
| signal layers | M1 to M7 | MAX_ROUTING_LAYER = M7 | flow configuration |

The design is flat, so there is no hierarchy to time across.

## What you need

- `signoff`, the machine's sign-off command. Only its SIGNOFF PASS counts as
  signed off.
- OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys
  with the slang front end, Verilator, KLayout.
- Python 3 with NumPy, for the reference model and the flow scripts.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the CI steps: model self-checks, `signoff` on lock, design, bench, coverage and mutants, the flow through global placement with its constraint checks, `signoff --early` on the placed database, and the floorplan check |
| `make function` | the testbench on the RTL through `signoff` |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth`, `make floorplan`, `make place` | the flow stages, each redone when the content of its inputs changes |
| `make check-floorplan` | holds the placed design to the floorplan, pin and scan targets |

`make test` took 33 minutes in a fresh clone on 15 cores (the function checks
run beside the flow, on 6 and 8 threads). Placement repeats exactly at a fixed
thread count: the 6- and 8-thread runs of the same commit gave the same slack.
`build/` holds every result and is never committed.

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

- The clock tree, routing, antenna repair, fill and the GDS are not built yet,
  so no whole `signoff run` has been made. CI runs the checks that need only the
  sources (lock, design, bench, coverage, mutants) and `signoff --early` on the
  placed database, and these pass.
- Hold at the fast corner, the SRAM input hold (review finding R11) and the
  congestion over banks 1, W and 2 (R10) wait for the clock tree and global
  routing.
- Static IR drop, power, DRC and LVS have not been run.
- At 16 lanes the block carries 18.9 frames/s of 4K, not 30 (specification,
  sections Size and Throughput budget).
- The decimator's ring-guard compare is the path nearest the clock at
  placement; registering it is the next RTL change (run record *Placement of pcd_top*).
