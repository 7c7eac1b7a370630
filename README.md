# Gavle-LMCS

Gavle-LMCS is the VVC luma-mapping and chroma-scaling unit of an 8K television decoder. Each frame pipe maps
inter-prediction luma forward and reconstructed luma back through the picture's 16-bin piecewise-linear model, and
scales chroma residuals by the factor that each 64x64 unit's averaged luma selects, at 2 luma and 1 chroma samples per
cycle with a fixed latency of 8 cycles. A shared store keeps versioned ALF and LMCS parameters in 20 SRAM macros,
binds each picture to the versions current at its start, and streams each CTB's ALF filters to the loop filter. The
block is `gavle_lmcs`, built for ASAP7 with the metal stack cut to M7, at 1.0 GHz (SS, 0.63 V, 100 C), with three
pipes (`NUM_PIPES = 3`).

![Routed block of run 7: macros in three rows with pipe bands between them, M7 straps clustered under the bumps](runs/layout.png)

The picture is the routed block of run 7, drawn by the flow and reduced by `make picture`. Run 7 is `make signoff` on
a clean clone, with today's flow and the RTL of 57a9bd0, which the frozen RTL only reindexes. Its `signoff run` gives **SIGNOFF FAIL** with one failing check,
`electrical` (47 pins over the 320 ps slew limit), so the block is not signed off. Every other check passes, `rtl`
and `lock` included.

## Targets and results

Figures are from run 7 (`make signoff` on a clean clone of f8bc54e, moved to f567060 before sign-off; RTL of 57a9bd0)
unless the row says otherwise. Timing is sign-off's, with extracted parasitics, at SS 0.63 V 100 C, TT and FF.

| Target | Limit | Result | Run |
|---|---|---|---|
| Luma samples per cycle per pipe, lowest path | at least 2.0 | 2.0 | bench `workload` |
| Chroma samples per cycle per pipe | at least 1.0 | 1.0 | bench `workload` |
| Latency west to east, every lane | exactly 8 cycles, no spread | 8 to 8 | all sample runs |
| Bench, coverage, mutants | every run, 90% of lines and branches, 85% and 70% of mutants | every run (14 of 14 bench items), 99.2% lines, 98.8% branches, 29 of 30 and 20 of 20 mutants | run 7 |
| Core clock setup, both modes | no negative slack | +0.9 ps at SS (func), +463 ps in shift | run 7 |
| Hold, both modes and clocks | no negative slack | +1.6 ps at FF | run 7 |
| Port registers against the mean clock arrival | within 50 ps | 30.5 ps at SS, 27.1 ps at TT, 24.1 ps at FF | run 7 |
| Clock-pin slew at TT | at most 60 ps | 25.6 ps | run 7 |
| Slew, capacitance, fanout | Liberty's limits | 47 pins over the slew limit at SS, worst 351 ps (open); none in run 6 | run 7, run 6 |
| Outline | twice as tall as wide | 159.03 x 318.06 um, 2.000 | run 7, `make check` |
| Utilization at the start of placement | 48% | 48.1% | run 7, `make check` |
| SLVT share of cells | at most 32% | 13.3% | run 7, `make check` |
| M6 and M7 strap tracks | at most 15% and 20% | 14.7% and 18.7% | run 7, `make check` |
| Static IR drop per rail, 10 um pads | at most 3% | 2.56% VDD, 2.56% VSS at 107.1 mW | run 7, sign-off `ir` |
| Static IR drop, one point per bump | reported beside it | 4.67% VDD, 4.63% VSS | run 7, `make ir-bumps` |
| Routing, DRC, LVS | no marker or error | none (the DRC deck ran on 103 of the die's 512 windows, as sign-off samples them) | run 7 |
| Final netlist against the RTL | every register paired and equal | 14,681 of 14,721 registers proved, the rest equal in 64 random runs | run 7, sign-off `rtl` |
| No shape above M7 in the GDS | none | none | run 7, `make gds-check` |
| Scan chains | 16 chains, shift through every chain | 16 chains, every bit through | run 7, `make scan-check` |
| Placed cells | about 50,000 | 70,012 at the start of placement, 80,201 routed, taps and fill not counted (open) | run 7, `make size-check` |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL (`electrical`) | run 7 |

## RTL freeze

The RTL is frozen at commit ad80c20. The core is 154.71 x 313.74 um (48,539 um2) inside a die of 159.03 x 318.06 um
(50,581 um2), and utilization at the start of placement is 48.1% (10,655 um2 of cells with scan flip-flops and taps
and 12,680 um2 of macros), measured by `make check` on run 7's floorplan. Run 7 has the RTL of 57a9bd0, which
ad80c20 changes only by indexing the version manager's writing flags as flat vectors (Yosys proves the two modules
equal). From here on, an RTL change needs a reason from a report, a review or a failing test.

## Status

Closed: the specification, interface, integration notes and design review record (`doc/`); the reference model
(`model/`); the protocol models (`make model`); the whole RTL at full size; the self-checking testbench; coverage and
mutants in CI; the first full pass through GDS and sign-off in both modes (run 5, `runs/first_full_pass.rst`); the
timing, clock, IR, routing, DRC, LVS and RTL-equivalence targets in run 7 (`runs/second_pass.rst`); the hand-off
views (`make views`: GDS, LEF, Liberty for the slow and fast corners, netlist, SPEF, SDC); the project's own checks
(floorplan, placement and scan targets, scan shift simulation of the routed netlist, GDS layers, four-state
simulation).

Open:

- `electrical` in run 7: 47 pins over the 320 ps slew limit at SS, worst 351 ps, most of them the loads of one
  108-fanout net in pipe 1's fetch unit and four output buffers. The flow's own final report, with extracted
  parasitics, already read -32 ps of slew slack, so repair before routing under-read these nets. Run 6, without the
  port-buffer step of f8bc54e, had no pin over, and run 5 had one. The fix planned is a scripted repair stage on the
  routed database with extracted parasitics.
- Setup (+0.9 ps) and hold (+1.6 ps) pass in run 7 with almost no margin.
- The size target. Three pipes, the fewest accepted, give 70,012 placed cells at the start of placement and 80,201
  after routing in run 7, against about 50,000 (`make size-check`, `runs/size_and_pipes.rst`). The hold repair added
  5,555 buffers, none of them ahead of the 1,496 SRAM input pins (`make hold-buffers`).
- Mutant survivor 0 (a register-file guard that only a core reset shorter than the specified minimum could reach),
  which rests on analysis and simulation probes, not on a proof. Survivor 106 of earlier draws is not drawn on the
  frozen RTL.
- Bench coverage of the meeting points. The `streams` run replays every cycle of three windows through the
  filter stream's credit and read-port rules (round-robin grants, four-cycle reads, two credits per pipe, descriptor
  takes) and checks each word's first cycle and each descriptor's take at the pins, with all pipes reading banks
  together, `alf_ready` high and then low at random on every pipe, and ingest writing banks that no CTB reads. The
  `meetings` run sweeps an early picture start across the whole table load of its own record, and sweeps a core
  event across an ERROR_PIPE read and a write-1-to-clear. The pins cannot show the cycle of a register access or of an
  error bit's set, so the sweep checks that for every offset exactly one of the two saw the bit. That holds only if
  a set in the cycle of a clear stays set and a read in the cycle of a set returns the old value, but it cannot
  catch both rules broken at once. The round-robin pointer before each window is not visible at the pins, so the
  replay takes the one of the six starts that fits. Ingest writes to a bank that a CTB reads, and table loads beside
  CTB reads, are checked for content only, since ingest's write cycles are not given at the pins.
- The four-state check in run 7's `make signoff` failed to compile: Icarus rejects variable indices into the
  two-dimensional packed arrays of 57a9bd0. The frozen RTL (ad80c20) indexes flat vectors, and the check passes on it
  in CI.
- The SDC sets no slew limit on clock paths, so no own clock-slew script runs. Sign-off's `clocks` check measures the
  clock-pin slew at TT (25.6 ps against 60 ps in run 7).

## Building and testing

You need the installed tools of this machine: **`signoff` (the sign-off command, required)**, OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3,
and Debian's `rumur` for `make model` (the model script installs it where it is missing).

| Command | What it does |
|---|---|
| `.ci/run` | the test command: bench with coverage and mutants, four-state check, platform cut, flow through placement, feed points, target check and their failures on damaged copies, early sign-off |
| `make bench` | `signoff run --only lock,design,bench` |
| `make model` | the two Murphi models of the version protocol |
| `make place` | platform cut, synthesis, floorplan, grid, scan, placement and the constraint check of both modes |
| `make check` | the floorplan and scan target check |
| `make scan-check`, `make gds-check` | scan shift simulation of the final netlist, and the search for shapes above M7 |
| `make final` | the whole flow to GDS, with the repair stage on the routed database (`make eco`) between detailed routing and the final report |
| `make signoff` | `make final`, `signoff run signoff/gavle_lmcs.toml --record`, the hand-off views, the IR run with one point per bump, and the project's checks: floorplan and placement targets, placed cells and pipe count, hold buffers and their classes, scan shift, GDS layers, four-state |
| `make size-check`, `make unit-count` | the placed-cell and pipe-count target, and the cell counts by unit |
| `make hold-buffers`, `make hold-classes` | the hold-buffer count, and the buffers by the class of path that they serve |
| `make ir-bumps` | the drop with one feed point per bump |
| `make views`, `make picture` | the hand-off views in `build/handoff` from the final database and sign-off's parasitics, with their checks (GDS layers, the abstract and its damaged copies, the timing models against the routed block), and the README's picture |
| `python3 model/test_model.py` | the reference model's self-test |
| `python3 tests/gen_cases.py` | regenerates the bench's cases from the model |

Build outputs go to `build/`, which you can point at a cache folder with a link. Nothing in `build/` is committed.
