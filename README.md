# Gavle-LMCS

Gavle-LMCS is the VVC luma-mapping and chroma-scaling unit of an 8K television decoder. Each frame pipe maps
inter-prediction luma forward and reconstructed luma back through the picture's 16-bin piecewise-linear model, and
scales chroma residuals by the factor that each 64x64 unit's averaged luma selects, at 2 luma and 1 chroma samples per
cycle with a fixed latency of 8 cycles. A shared store keeps versioned ALF and LMCS parameters in 20 SRAM macros,
binds each picture to the versions current at its start, and streams each CTB's ALF filters to the loop filter. The
block is `gavle_lmcs`, built for ASAP7 with the metal stack cut to M7, at 1.0 GHz (SS, 0.63 V, 100 C), with three
pipes (`NUM_PIPES = 3`).

![Routed block of run 9: macros in three rows with pipe bands between them, M7 straps clustered under the bumps](runs/layout.png)

The picture is the routed block of run 9, drawn by the flow and reduced by `make picture`. Run 9's `signoff run` ends
**SIGNOFF PASS** (28 checks passed, 6 not applicable), and every check of the project's own after it passes, so the
block is signed off at the customer's targets. Release 1.0 is that run (`runs/closure.rst`).

## Targets and results

Figures are from run 9, `make signoff` with `NUM_CORES=8` on a clean clone of 2d58c0a, moved forward to eb05503 before the last run of its
repair stage on the routed database (`runs/closure.rst`). The RTL is that of the freeze (ad80c20). Timing is
sign-off's, with extracted parasitics, at SS 0.63 V 100 C, TT and FF.

| Target | Limit | Result | Run |
|---|---|---|---|
| Luma samples per cycle per pipe, lowest path | at least 2.0 | 2.0 | run 9, bench `workload` |
| Chroma samples per cycle per pipe | at least 1.0 | 1.0 | run 9, bench `workload` |
| Latency west to east, every lane | exactly 8 cycles, no spread | 8 to 8 | run 9, all sample runs |
| Bench, coverage, mutants | every run, 90% of lines and branches, 85% and 70% of mutants | 12 runs (16 of 16 bench items), 99.2% lines, 98.8% branches, 29 of 30 and 20 of 20 mutants | run 9 |
| Core clock setup, both modes | no negative slack | +25.5 ps at SS (func), +468 ps in shift | run 9 |
| Hold, both modes and clocks | no negative slack | +10.9 ps at SS, +11.3 ps at TT, +11.7 ps at FF | run 9 |
| Port registers against the mean clock arrival | within 50 ps | 40.9 ps at SS, 31.2 ps at TT, 33.5 ps at FF | run 9 |
| Clock-pin slew at TT | at most 60 ps | 38.2 ps | run 9 |
| Slew, capacitance, fanout | Liberty's limits | none over; worst slew 290 ps of 320, worst load 19.3 fF of 23.0 at SS | run 9 |
| Outline | twice as tall as wide, die at most 50,600 um2 | 159.03 x 318.06 um, 2.000, 50,581 um2 | run 9, `make check`, sign-off `goals` |
| Utilization at the start of placement | 48% | 48.1% | run 9, `make check` |
| SLVT share of cells | at most 32% | 13.1% | run 9, `make check` |
| M6 and M7 strap tracks | at most 15% and 20% | 14.7% and 18.7% | run 9, `make check` |
| Static IR drop per rail, 10 um pads | at most 3% | 2.56% VDD, 2.56% VSS at 107.2 mW | run 9, sign-off `ir` |
| Static IR drop, one point per bump | reported beside it | 4.67% VDD, 4.63% VSS (over 3% without the pads, as expected) | run 9, `make ir-bumps` |
| Routing, DRC, LVS | no marker or error | none (the DRC deck ran on 103 of the die's 512 windows, as sign-off samples them) | run 9 |
| Final netlist against the RTL | every register paired and equal | 14,681 of 14,721 registers proved, the other 40 equal in 64 random runs of 20,000 cycles; 13,899 of 13,899 proved against the synthesized netlist | run 9, sign-off `rtl` and `equiv` |
| No shape above M7 in the GDS | none | none | run 9, `make gds-check` |
| Scan chains | 16 chains, shift through every chain | 16 chains (15 of 921 or 922 flip-flops on clk, one of 63 on hclk), every bit through | run 9, `make scan-check` |
| Placed cells | about 50,000 (the requirements' estimate, made for 4 pipes); plan 70,000 within 1,000 at 3 pipes | 70,521 at the start of placement (+0.7% from the plan, +41% from the estimate), 78,864 routed, taps and fill not counted; the units are about twice their first estimate and the flow adds repair, port and hold buffers (specification, Size) | run 9, `make size-check` |
| Hold buffers | counted by class | 6,410: 3,503 register to register, 2,052 on clocked inputs, 369 on scan shift, 369 on paths into SRAM inputs | run 9, `make hold-classes` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | run 9 |

## RTL freeze

The RTL is frozen at commit ad80c20. The core is 154.71 x 313.74 um (48,539 um2) inside a die of 159.03 x 318.06 um
(50,581 um2), which the locked limits hold to at most 50,600 um2. From here on, an RTL change needs a reason from a
report, a review or a failing test. The bench runs added since found no miss, so the RTL has not changed.

## Release 1.0

Release 1.0 is run 9 at commit eb05503. `signoff run signoff/gavle_lmcs.toml --release` on it ended:

```
PASS  sdc          23 of 23 items passed, 1077 s
N/A   levels       no macro is a hardened block with a gds and no netlist
PASS  goals        5 of 5 items passed, 0 s
N/A   faults       no [[fault]] is listed for this run
PASS  record       20 of 20 items passed, 0 s
SIGNOFF PASS gavle_lmcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
```

`make views` built the hand-off views from run 9 into `build/handoff`, and passed its checks: the GDS (no shape above
M7), the M7-topped LEF abstract (every pin on its planned side and layer, the die's size, obstructions on M1 to M7
over the whole die but the pins, and a failure on each of five damaged copies), and the Liberty timing models for SS
and FF against the routed block (largest difference 1.4 ps against a 5 ps bound). None of these views is committed.
The integration notes (`doc/integration.rst`) give what the SoC's integrator needs.

## Status

Closed: every target above, in one `make signoff` (run 9); the specification, interface, integration notes and
design review record (`doc/`); the reference model (`model/`); the protocol models (`make model`); the RTL; the
self-checking testbench with coverage and mutants in CI; the repair stage on the routed database; the hand-off views
with their checks. `runs/closure.rst` records each class of run 7's report with its cause, fix and figures.

Open and known weaknesses:

- The repair stage on the routed database times its new nets without wires, so it serves small repairs. A repair
  that adds or resizes cells has not been routed cleanly since the extraction fault was found, and in run 9 the stage
  only swapped three drivers to a faster threshold voltage.
- The flow's extraction reads 4% more wire capacitance than sign-off's (111.9 against 107.7 pF on run 7). The flow
  reads the extraction rules that the platform cut leaves and sign-off reads the installed ones. The cause was not
  traced.
- Port registers sit 40.9 ps from the mean clock arrival at SS in run 9, against 30.5 ps in run 7 and a limit of
  50 ps, and the clock-pin slew rose from 25.6 to 38.2 ps. Both moved in the runs with the fanout limit, and their cause
  in the tree was not traced.
- Hold buffers: the largest class left is register to register in function, which the 20 ps hold margin before
  routing sets (`runs/closure.rst`).
- Mutant survivor 0 (a register-file guard that only a core reset shorter than the specified minimum could reach)
  rests on analysis and simulation probes, not on a proof.
- The bench cannot see at the pins the cycle of a register access or of an error bit's set, so the write-1-to-clear
  sweep in `meetings` checks that exactly one of a read and a clear sees each set, which would not catch both rules
  broken at once. Ingest writes to a bank that a CTB reads, and table loads beside CTB reads, are checked for content
  only.
- The SRAM timing views are typical only, so every figure that rests on them (timing through the SRAMs, power, IR
  drop) is an estimate.
- The SDC sets no slew limit on clock paths, so no own clock-slew script runs. Sign-off's `clocks` check measures
  the clock-pin slew at TT.

## Building and testing

You need the installed tools of this machine: **`signoff` (the sign-off command, required)**, OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3,
and Debian's `rumur` for `make model` (the model script installs it where it is missing).

| Command | What it does |
|---|---|
| `.ci/run` | the test command: bench with coverage and mutants, four-state check, release target check on crafted inputs, platform cut, flow through placement, feed points, target check and their failures on damaged copies, early sign-off |
| `make bench` | `signoff run --only lock,design,bench` |
| `make model` | the two Murphi models of the version protocol |
| `make place` | platform cut, synthesis, floorplan, grid, scan, placement and the constraint check of both modes |
| `make check` | the floorplan and scan target check |
| `make scan-check`, `make gds-check` | scan shift simulation of the final netlist, and the search for shapes above M7 |
| `make final` | the whole flow to GDS, with the repair stage on the routed database (`make eco`) between detailed routing and the final report |
| `make signoff` | `make final`, `signoff run signoff/gavle_lmcs.toml --record`, the hand-off views, the IR run with one point per bump, and the project's checks: floorplan and placement targets, placed cells and pipe count, hold buffers and their classes, the release targets, scan shift, GDS layers, four-state |
| `make size-check`, `make unit-count` | the placed-cell and pipe-count target, and the cell counts by unit |
| `make hold-buffers`, `make hold-classes` | the hold-buffer count, and the buffers by the class of path that they serve |
| `make release-targets` | hold buffers, routed cells and workload power against release 1.0 |
| `make ir-bumps` | the drop with one feed point per bump |
| `make views`, `make picture` | the hand-off views in `build/handoff` from the final database and sign-off's parasitics, with their checks (GDS layers, the abstract and its damaged copies, the latest and earliest timing models against the routed block), and the README's picture |
| `python3 model/test_model.py` | the reference model's self-test |
| `python3 tests/gen_cases.py` | regenerates the bench's cases from the model |

Build outputs go to `build/`, which you can point at a cache folder with a link. Nothing in `build/` is committed.
