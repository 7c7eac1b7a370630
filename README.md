# Gavle-LMCS

Gavle-LMCS is the VVC luma-mapping and chroma-scaling unit of an 8K television decoder. Each frame pipe maps
inter-prediction luma forward and reconstructed luma back through the picture's 16-bin piecewise-linear model, and
scales chroma residuals by the factor that each 64x64 unit's averaged luma selects, at 2 luma and 1 chroma samples per
cycle with a fixed latency of 8 cycles. A shared store keeps versioned ALF and LMCS parameters in 20 SRAM macros,
binds each picture to the versions current at its start, and streams each CTB's ALF filters to the loop filter. The
block is `gavle_lmcs`, built for ASAP7 with the metal stack cut to M7, at 1.0 GHz (SS, 0.63 V, 100 C), with three
pipes (`NUM_PIPES = 3`). The same RTL with four pipes, the requirements' planned count of one pipe for each
picture in flight, is the derivative `gavle_lmcs_p4` (`make PIPES=4`).

![Routed block of run 16: macros in three rows with pipe bands between them, M7 straps clustered under the bumps](runs/layout.png)

Release 1.2 is run 16 (3 pipes) and run 17 (4 pipes). Each was built by `make signoff` on a clean clone with `build/`
empty, from commit 7e76fbf for the flow and d89768c for sign-off and the checks (d89768c changes no file that the
flow reads). Both ended **SIGNOFF PASS** (28 passed) with every project check passed, and `signoff run --release` on
each database ended SIGNOFF PASS (29 passed, record 20 of 20). The picture is run 16's, reduced by `make picture`.
Release 1.2 counts strap tracks with the spacing that the M6 and M7 spacing tables give beside a wide strap, places
the strap pairs on the track grid to meet the limits by that count, and keeps the hold check from `scan_en` to the
fabric chain in shift mode (`runs/strap_spacing.rst`). At 4 pipes the hold buffers are over target (see Status).

## Targets and results

Figures are sign-off's unless the last column names a project check, with extracted parasitics at SS 0.63 V 100 C,
TT and FF. Run 16 is at 3 pipes, run 17 at 4 pipes (`runs/strap_spacing.rst`).

| Target | Limit | Run 16, 3 pipes | Run 17, 4 pipes | Check |
|---|---|---|---|---|
| Luma and chroma samples per cycle per pipe, lowest path | at least 2.0 and 1.0 | 2.0 and 1.0 | 2.0 and 1.0 on each of 4 pipes | bench `workload`, `p4_workload` |
| Latency west to east, every lane | exactly 8 cycles | 8 to 8 | 8 to 8 | all sample runs |
| Bench, coverage, mutants | every run, 90% of lines and branches, 85% and 70% of mutants | 12 runs (16 of 16 items), 99.2% lines, 98.8% branches, 29 of 30 and 20 of 20 | 12 runs, 99.2%, 98.8%, 28 of 30 and 20 of 20 | sign-off |
| Core clock setup, functional, SS / TT / FF | no negative slack | +41.0 / +158.2 / +220.4 ps | +20.4 / +132.6 / +188.3 ps | sign-off |
| Setup in shift, SS | no negative slack | +456.4 ps | +425.2 ps | sign-off |
| Hold, both modes, SS / TT / FF | no negative slack | +7.5 / +10.5 / +4.4 ps | +23.6 / +12.7 / +2.9 ps | sign-off |
| Hold from `scan_en` to chain 15 in shift, SS / TT / FF | checked, no negative slack | +236.7 / +185.5 / +151.2 ps, 63 of 63 pins | +531.7 / +396.1 / +316.7 ps, 67 of 67 pins | `make scan-enable-hold` |
| Port registers against the mean clock arrival, SS / TT / FF | within 50 ps | 25.8 / 21.7 / 21.8 ps | 44.7 / 39.0 / 35.0 ps | sign-off `clocks` |
| Clock-pin slew at TT | at most 60 ps | 54.1 ps | 29.3 ps | sign-off `clocks` |
| Slew, capacitance, fanout | Liberty's limits | none over; worst 297.5 ps of 320, 15.9 fF of 23.0 | none over; 286.8 ps, 17.7 fF | sign-off `electrical` |
| Outline | twice as tall as wide; die at most 50,600 and 56,450 um2 | 159.03 x 318.06 um, 50,581 um2 | 167.94 x 335.88 um, 56,408 um2 | `make check`, sign-off `goals` |
| Utilization at the start of placement | 48% | 48.1% | 48.1% | `make check` |
| SLVT share of cells | at most 32% | 13.1% | 13.6% | `make check` |
| M6 and M7 strap tracks, within a strap or the table's spacing of one | at most 15% and 20% | 708 of 4,970 (14.2%) and 480 of 2,485 (19.3%) | 720 of 5,248 (13.7%) and 500 of 2,624 (19.1%) | `make check` |
| Static IR drop per rail, 10 um pads | at most 3% | 2.59% VDD, 2.61% VSS | 2.73% VDD, 2.49% VSS | sign-off `ir` |
| Static IR drop, one point per bump | reported beside it | 4.72%, 4.69% | 4.88%, 4.55% | `make ir-bumps` |
| Routing, DRC, LVS | no marker or error | none (the DRC deck ran on 103 of 512 windows, as sign-off samples them) | none (116 of 578 windows) | sign-off |
| Final netlist against the RTL | every register paired and equal | 14,681 of 14,721 proved, the rest equal in random runs | 18,497 of 18,535 proved, the rest equal in random runs | sign-off `rtl`, `equiv` |
| No shape above M7 in the GDS | none | none | none | `make gds-check` |
| Scan chains | 16 chains, shift through every chain | 15 of 921 or 922 on `clk`, 63 on `hclk` | 15 of 1,165 or 1,166 on `clk`, 67 on `hclk` | `make scan-check` |
| Placed cells | about 50,000 (the requirements' estimate, made for 4 pipes); plan 70,000 within 1,000 at 3 pipes, 88,700 within 1,300 at 4 | 70,477 (+41% from the estimate), 74,039 routed | 89,094 (+78%), 97,906 routed | `make size-check` |
| Hold buffers | at most 3,200 | 1,823 | **6,590, over** | `make hold-classes` |
| Routed cells other than hold buffers, workload power | not above release 1.0's 72,454 and 107.22 mW (3 pipes) | 72,216, 107.03 mW | 91,316, 113.52 mW | `make release-targets`, sign-off `power` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, and with `--release` | SIGNOFF PASS, and with `--release` | sign-off |

The size target cannot be reached by the accepted pipe counts without padding or cutting function (specification,
Size). The SRAM views are typical only, so timing through the SRAMs, power and drop are estimates.

## RTL freeze

The RTL is frozen at commit ad80c20 and has not changed since. The testbench is locked as of release 1.0.

## Hand-off

`make views` and `make PIPES=4 views` built the hand-off views of runs 16 and 17 into `build/handoff` and
`build/handoff_p4` and passed their checks: the GDS (no shape above M7), the M7-topped LEF abstract (and a failure on
each of five damaged copies), and the latest and earliest Liberty timing models for SS and FF against the routed
block, each written in a session with its corner alone (largest difference 1.37 ps at 3 pipes and 1.19 ps at 4
against a 5 ps bound, and a failure on the slow latest model read as the earliest one). None of these views is
committed. The integration notes (`doc/integration.rst`) give what the SoC's integrator needs, with the figures of
runs 16 and 17.

## Status

Closed: every target in the table at 3 pipes in one clean run, and every target but the hold-buffer count at 4 pipes;
the specification, interface, integration notes and design review record (`doc/`); the reference model (`model/`);
the protocol models (`make model`); the RTL; the self-checking testbench with coverage and mutants at 3 and 4 pipes in
CI; the hand-off views with their checks. `signoff/pending` is empty; the hold-buffer count at 4 pipes is one of the
project's own targets, which sign-off does not judge.

Open and known weaknesses:

- Hold buffers at 4 pipes are 6,590 (run 15: 3,450), against 3,200. In pipes 0, 1 and 3 the LMCS table's active
  copy is clocked 10 to 25 ps after its shadow copy at FF, and each bit of the copy between them needs hold buffers;
  4,330 buffers are on register-to-register paths. The flow has no step that lines up the two branches of a table,
  and mending that needs another layout run (`runs/strap_spacing.rst`).
- Hold at FF is +4.4 ps at 3 pipes and +2.9 ps at 4 pipes, under the routed repair's margins of 5 and 7 ps, because
  routing again after the repair moved it.
- The clock-pin slew at TT is 54.1 ps at 3 pipes (limit 60; release 1.1 40.9 ps), at
  `g_pipe[2].u_pipe/chroma.held_scale[9]`. Long clock leaves are split at 4 pipes only.
- The repair stage's incremental route at 4 pipes stopped with DRT-1231 at an SE pin (run 17, one extra session);
  the stage routes such nets again. At 3 pipes the stage routes every wire again (about 40 minutes).
- Mutant survivors (0 at 3 pipes, 0 and 26 at 4) are proved equivalent at the top-level ports by
  `make mutant-proofs` with the specified reset lengths assumed (`runs/mutant_proofs.rst`). Sign-off still counts
  them, because the proofs are the project's own.
- The bench cannot see at the pins the cycle of a register access or of an error bit's set, so the write-1-to-clear
  sweep in `meetings` checks that exactly one of a read and a clear sees each set. Ingest writes to a bank that a CTB
  reads, and table loads beside CTB reads, are checked for content only.
- The SDC sets no slew limit on clock paths, so no own clock-slew script runs. Sign-off's `clocks` check measures
  the clock-pin slew at TT.
- OpenRCX misreads the kit's ten-layer rules on the seven-layer stack, so sign-off names the cut rules. The fault was
  not reported upstream. The tree builder's unconnected clock-gate pin (run 15) is reconnected by the flow and was not
  reported upstream either.
- `.ci/run` takes about an hour against an aim of 20 minutes: 53 minutes when d89768c landed, and 57 minutes on a
  clean clone of 47d296c with an empty home folder (26 passed, 0 failed).

## Building and testing

You need the installed tools of this machine: **`signoff` (the sign-off command, required)**, OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3,
and Debian's `rumur` for `make model` (the model script installs it where it is missing).

| Command | What it does |
|---|---|
| `.ci/run` | the test command: bench with coverage and mutants at 3 and 4 pipes, the bench cases against their generator, four-state check at 3 and 4 pipes, release target check on crafted inputs, the `resets` case over seeds 1 to 40 at 3 and 4 pipes, the mutant proofs, platform cut, flow through placement, the constraint check, supply check, feed points, floorplan and scan targets, strap track count and size check, each with its failure on a damaged input, and early sign-off |
| `make bench` | `signoff run --only lock,design,bench` |
| `make seed-sweep` | the `resets` case (or `SWEEP_CASE`) over seeds 1 to 40 (or `SWEEP_SEEDS`) with the bench that `make bench` built |
| `make PIPES=4 TARGET` | any target below for the four-pipe derivative `gavle_lmcs_p4`, in flow variant `p4` with its own sign-off configuration, folders and feed points; `make TARGET` alone builds the 3-pipe block |
| `make model` | the two Murphi models of the version protocol |
| `make mutant-proofs` | equivalence proofs of sign-off's two mutant survivors at the top-level ports, with the runs that must fail |
| `make place` | platform cut, synthesis, floorplan, grid, scan, placement, the constraint check of both modes and the shift-mode setup from `scan_en`, which `make cts` and `make grt` read again after the clock tree and global routing |
| `make check` | the floorplan and scan target check, strap tracks included |
| `make constraints` | the constraint check of each mode file (or of `CONSTRAINT_FILES`) on the placed design: every endpoint constrained, every exception matched, and a hold check on every register fed by an input port with an input delay |
| `make scan-enable-hold` | the hold from `scan_en` to the flip-flops of each clock in shift mode, at SS, TT and FF, on the final database with sign-off's parasitics |
| `make scan-check`, `make gds-check` | scan shift simulation of the final netlist, and the search for shapes above M7 |
| `make final` | the whole flow to GDS, with the repair stage on the routed database (`make eco`) between detailed routing and the final report |
| `make signoff` | `make final`, `signoff run signoff/gavle_lmcs.toml -j NUM_CORES --record`, the hand-off views, the IR run with one point per bump, and the project's checks: floorplan and placement targets, placed cells and pipe count, hold buffers and their classes, the hold from `scan_en` in shift mode, the release targets (3 pipes), scan shift, GDS layers, four-state |
| `make size-check`, `make unit-count` | the placed-cell and pipe-count target of the configuration (`scripts/size_plan.txt`), and the cell counts by unit |
| `make ir-estimate` | the static drop estimate on the floorplan, at sign-off's feed points |
| `make hold-buffers`, `make hold-classes` | the hold-buffer count, and the buffers by the class of path that they serve |
| `make release-targets` | hold buffers, routed cells and workload power against release 1.0 |
| `make ir-bumps` | the drop with one feed point per bump |
| `make views`, `make picture` | the hand-off views in `build/handoff` from the final database and sign-off's parasitics, with their checks (GDS layers, the abstract and its damaged copies, the latest and earliest timing models against the routed block), and the README's picture |
| `python3 model/test_model.py` | the reference model's self-test |
| `python3 tests/gen_cases.py` | regenerates the bench's cases from the model for 3 pipes, and with `--pipes 4 --prefix p4_` the four-pipe derivative's `p4_` runs and its size package |

`make mutant-proofs` proves sign-off's two mutant survivors equivalent at the ports of `gavle_lmcs`: survivor 0 at 3
and 4 pipes, and survivor 26 at 4 pipes. It copies each mutant's forward cone beside the flattened top, asserts the two
copies equal in every cycle wherever the cone meets a port, a macro pin or the fixed-filter ROM's address, and runs
ABC's PDR engine, with four proofs at once. The register-file proof assumes the specification's minimum reset lengths
and clock frequencies, and the SRAM macros are reduced to their enabled pins. The target takes under 3 minutes, and it
fails unless every proof passes and three runs fail as they should: a mutation that changes the outputs, and each
survivor without its assumption. `runs/mutant_proofs.rst` gives the assumptions and the results. The target is not
part of `.ci/run`.

Build outputs go to `build/`, which you can point at a cache folder with a link. Nothing in `build/` is committed.
