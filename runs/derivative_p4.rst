Four-pipe derivative, first pass (run 14)
=========================================

Run 14 builds ``gavle_lmcs_p4``, the frozen RTL at four pipes, from
synthesis to sign-off in its own flow variant (``make PIPES=4``), with
8 threads. The flow files are those of commit c8daa0e, which later
commits leave unchanged. Release 1.1 (run 13) is the reference for every
comparison below.

The 3-pipe netlist
------------------

The define ``GAVLE_NUM_PIPES`` now gives the default of ``NUM_PIPES``.
To show that the 3-pipe design did not move, ``make synth`` ran on a
clean clone of main with the define change and no other, and its
``1_2_yosys.v`` was compared as text with run 13's. The two files differ
only in the 12,472 ``(* src = ... *)`` attribute lines, which carry the
clone's path and the new line numbers of ``rtl/gavle_lmcs.sv``. With
those lines removed, the two netlists are byte for byte equal (448,264
lines)::

   grep -v '^ *(\* src = ' 1_2_yosys.v > nosrc.v    # for each netlist
   cmp clone/nosrc.v run13/nosrc.v                   # no output, status 0

The floorplan of that clone, with the new bump rule in
``flow/geometry.tcl``, wrote a DEF equal to run 13's ``2_floorplan.odb``
byte for byte, since the rule applies only from 4 pipes on. The 3-pipe
placement of ``.ci/run`` on a clean clone of 04f80e4 (6 threads) also
wrote a DEF equal to run 13's ``3_place.odb`` byte for byte. The flow
files that the stages after placement read have not changed since run 13
(``git diff 25e2d6b -- flow/`` touches only ``config.mk``,
``geometry.tcl`` and ``macro_place.tcl``), so ``make signoff`` still
builds release 1.1, though it has not been run again in full.

Bench at 4 pipes
----------------

``tests/gen_cases.py --pipes 4 --prefix p4_`` writes the derivative's
cases into ``tests/cases/p4_*`` and its size package into
``tests/cases/p4_size``, and regenerates the 3-pipe cases unchanged
without a prefix. Each 4-pipe run holds what its 3-pipe run holds, with
every loop and last-pipe case reaching pipe 3. In ``p4_resets`` the
first picture of each pipe in the phases that rewrite parameters during
traffic is 700 lines long instead of 400, because an LMCS parameter set
derived during traffic holds the next picture record back for about 300
cycles, and a 400-line picture could end before the reset that should
meet samples in flight (seed 1 failed so). With 700 lines, seeds 1 to 40
pass. The 3-pipe case keeps 400 lines and passes with its committed
seeds.

``signoff run signoff/gavle_lmcs_p4.toml --only
lock,design,bench,coverage,mutants -j 4 --out build/signoff/p4_function``
passed all five checks (SIGNOFF PARTIAL): 16 of 16 bench items in 27.0 s
of RTL simulation, 99.2% of lines and 98.8% of branches, and 28 of 30
and 20 of 20 mutants. ``p4_workload`` printed 2.0 luma samples per cycle
on both paths and 1.0 chroma sample per cycle on each of the four pipes,
and every sample run a latency of exactly 8 cycles. Survivor 26 sets bit
7 of pipe 3's table-load address to 1, which by reading of the RTL
reaches only address pins of ALF macros that are not being accessed.
Sign-off's analysis of idle RAM pins stopped at its time limit, so it is
not proved.

CI regenerates both configurations' cases and compares them with the
committed ones (``scripts/compare_cases.sh``). The comparison failed, as
it should, on a copy with one hex digit changed in
``p4_workload/samples_3.hex`` (1 of 21 folders differ) and on a copy
without ``resets/alf_2.hex`` and with the 4-pipe size package set to 3
pipes (2 differ). These were run by hand, not in CI. The four-state
check runs at both counts and still fails at 4 pipes with its undriven
input planted (200 unknown output bits).

Outline
-------

The first floorplan used an estimated die of 168.75 x 337.5 um. After
the scan flip-flop swap it held 13,407 um2 of cells and 12,680 um2 of
macros, 47.6% of its core. A core of 54,350 um2 gives 48%, and the die
that comes nearest on the 0.27 um row grid, twice as tall as wide, is
167.94 x 335.88 um::

   check_floorplan: PASS utilization: 48.1% of 54250 um2 (cells 13406, macros 12680), target 48 +- 2
   check_floorplan: PASS outline: die 167.94 x 335.88 um, height 2.000 times the width

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Outline
     - Release 1.1 (3 pipes)
     - Run 14 (4 pipes)
   * - Die
     - 159.03 x 318.06 um, 50,581 um2
     - 167.94 x 335.88 um, 56,408 um2
   * - Core
     - 154.71 x 313.74 um, 48,539 um2
     - 163.62 x 331.56 um, 54,250 um2
   * - Bumps
     - 4 columns, 8 rows, 16 a rail
     - 4 columns, 8 rows, 16 a rail

A die-area goal for the derivative would follow from 56,408 um2, as the
3-pipe goal of 50,600 um2 followed from 50,581 um2.

Macro rows and bumps
--------------------

With the band weights alone, the middle and southern macro rows would
have put their worst macros 38.9 and 38.8 um from the nearest bump of
one rail, against 33.9 um for release 1.1's LMCS stack, where its drop is
worst. From 4 pipes on, ``geometry::row_shift`` moves each row by the
smallest step that brings every macro centre within 34 um of a bump of
each rail. The middle row moved 5.13 um north and the southern row
5.67 um, and the bands between them follow:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Span
     - From (um)
     - To (um)
     - Height (um)
     - Worst macro to bump (um)
   * - band 0 (pipe 0, shared)
     - 264.06
     - 333.72
     - 69.66
     -
   * - row 0
     - 217.74
     - 264.06
     - 46.32
     - 26.7
   * - band 1
     - 181.98
     - 217.74
     - 35.76
     -
   * - row 1 (LMCS stack west)
     - 135.66
     - 181.98
     - 46.32
     - 33.9
   * - band 2
     - 95.31
     - 135.66
     - 40.35
     -
   * - row 2
     - 48.99
     - 95.31
     - 46.32
     - 33.9
   * - band 3
     - 2.16
     - 48.99
     - 46.83
     -

IR estimate on the floorplan
----------------------------

``make PIPES=4 ir-estimate`` ran ``scripts/ir_estimate.tcl`` on the
floorplan, before placement. The script spreads and legalizes the cells
for the estimate only, reads the typical corner, switches a fifth of the
inputs each cycle, adds 4 mW to each macro, and feeds each rail at the
points of the configuration's ``signoff/*.sources.toml``, as sign-off
does. The same script on release 1.1's floorplan gives the scale:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Floorplan
     - Power (cells, estimate)
     - VDD worst drop
     - VSS worst drop
   * - Release 1.1, 3 pipes
     - 75.7 mW
     - 25.1 mV (3.58%) at LMCS macro 2
     - 24.5 mV (3.50%) at LMCS macro 0
   * - Run 14, 4 pipes
     - 88.3 mW
     - 26.8 mV (3.83%) at LMCS macro 0, (10.52, 147.46) um
     - 24.0 mV (3.42%) at LMCS macro 2, (10.52, 169.63) um

Sign-off read release 1.1's routed block at 2.55% on each rail with the
workload's activity, so the estimate reads about 1.4 times high. Scaled
so, the derivative's floorplan would come to about 2.7% on VDD, under the
3% limit with little room. The worst place is the west LMCS stack in both
configurations, so the LMCS slot stayed where it was.

Placement
---------

The flow placed 88,730 cells (8,634 taps and fill not counted), within
the derivative's size plan of 88,700 +- 1,300 (``make PIPES=4
size-check``), and every placed target held (``make PIPES=4 check``)::

   check_floorplan: PASS pins: 1393 pins by interface and band
   check_floorplan: PASS chains: 16 chains of 1166 1166 1165 1166 1165 1166 1166 1165 1166 1165 1166 1166 1165 1166 1165 67 flip-flops
   check_floorplan: PASS straps_M6: 756 of 5248 tracks (14.4%), limit 15%
   check_floorplan: PASS straps_M7: 484 of 2624 tracks (18.4%), limit 20%
   check_floorplan: PASS slvt: 13.6% of 97364 cells are SLVT (RVT 74554, LVT 9542), limit 32%

The flow's report after detailed placement read a worst setup slack of
-12.2 ps at SS, with scan flip-flops, clock gates, the 5% derates and
30 ps of uncertainty and ideal clocks, on one endpoint (TNS -12.2 ps),
within 5% of the period. Timed with the functional SDC alone, by group,
the read-port, descriptor and version-manager paths to and from pipe 3,
in the band farthest from the shared units, keep more slack than those of
pipe 0:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Group, worst setup slack at SS (ps)
     - Pipe 0
     - Pipe 1
     - Pipe 2
     - Pipe 3
   * - Read port to the pipe
     - +237.2
     - +298.5
     - +269.0
     - +238.1
   * - Pipe to the read port
     - +183.4
     - +196.1
     - +262.1
     - +221.1
   * - Version manager to the pipe
     - +355.4
     - +437.6
     - +432.0
     - +398.2
   * - Pipe to the version manager
     - +389.0
     - +293.6
     - +328.7
     - +274.5
   * - Descriptor inputs to the pipe
     - +114.8
     - +100.3
     - +78.4
     - +99.4
   * - Pipe to the descriptor outputs
     - +223.4
     - +199.0
     - +187.5
     - +203.9

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Group
     - Worst (ps)
     - Path
   * - Inputs to registers
     - -12.2
     - ``alf_ready[2]`` to ``g_pipe[2].u_fetch/entry_data[0][111]``
   * - Register to register
     - +60.5
     - ``u_read_port/read_address_q[0]`` to the fixed-filter ROM's data register
   * - Registers to outputs
     - +90.0
     - ``g_pipe[3].u_pipe/chroma.stage_valid[7]`` to ``dbk_chroma_valid[3]``
   * - Fabric clock
     - +851.0
     - ``u_ahb_slave.state[0]`` to ``ahb_hreadyout``

The read port's response registers and the ROM were left where global
placement put them, by wire length to all four fetch units. No register
was copied and no stage added, so every latency of the interface
specification stands.

Clock tree and global route
---------------------------

The clock tree stage removed one root delay buffer from the register
tree and six ahead of SRAM clock gates, as at 3 pipes, and restitched the
16 chains by clock leaf (scan links 64.9 mm before, 49.0 mm after). Its
repair ended with a setup slack of -82.5 ps at SS and a hold slack of
+8.0 ps at FF, with 2,654 hold buffers (run 13: +15.2 ps and +8.0 ps,
1,662 buffers). Global routing had no overflow, and its repair left one
endpoint below zero, at -33.8 ps, and added 177 hold buffers::

   final |       0 |     178 |       16 |      3 |    13 |    +0.0% |  -33.772 |   -28763.5 |      -33.8 |     52 | g_pipe\[3\].u_pipe/lmcs_table/active_gate.u_icg/ENA
   final |       0 |     177 |            0 |    +0.0% |   8.001 |   0.000 | u_reg_file.read_data[28]$_DFF_P_/D

That endpoint is the enable of pipe 3's active-table clock gate, fed from
``rec_pic_start[3]`` on the west edge. The gate hangs on a leaf of the
main tree, about 270 ps ahead of the registers behind the gated branches,
which set the mean arrival that the input budget counts from. So the path
from the pin to the gate has about 240 ps, and its wire through the band
takes more. The next failing group is ``alf_ready`` on the east edge to
pipe 3's fetch buffer (about -35 ps in a placement-parasitics reading of
the global-route database).

The flow also times the core reset through the test-mode bypass of the
reset synchronizer against its 1 ns bound, because the flow's SDC frees
``test_mode`` for repair. Those paths, to every synchronously reset
register, read down to -60 ps in the same reading. Sign-off holds
``test_mode`` low in the functional mode, where the reset enters only the
synchronizer, and times it at 10 ns in shift, so these paths cost only
repair effort in the flow.

Detailed routing and the repair stage
-------------------------------------

Detailed routing took 48 minutes with 8 threads and ended without a
violation (36,368 after the first iteration, against 28,165 in run 13).
On the routed database, with the flow's extraction, setup read -20.6 ps
and hold -5.6 ps. The repair stage swapped 28 slew-miss drivers to a
faster threshold voltage, added 73 cells (19 slew buffers and 54 hold
buffers) on 153 nets, and routed the whole block again in detail (about
45 minutes, no violation left)::

   eco: after repair
   worst slack max -20.8322
   worst slack min 5.0791
   eco: after repair slew misses 2, capacitance misses 0

The setup repair could not mend the clock-gate enable of pipe 3's table,
and the two slew misses stayed.

Sign-off
--------

``signoff run signoff/gavle_lmcs_p4.toml`` on the routed block, in both
modes and at SS, TT and FF, took 30 minutes (the whole ``make PIPES=4
signoff``, from the repair stage on, started at 12:24)::

   SIGNOFF FAIL gavle_lmcs_p4 (not signed off): 25 passed; failed: slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every failing item, by class:

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Class
     - Items
     - Figure and cause
   * - Scan-enable timing in shift
     - ``slack: setup/shift/SS``
     - -418 ps, 249 of 53,959 endpoints, from ``scan_en`` to the SE pins
       of pipe 3's table registers. The fanout limit of 32 in the flow's
       SDC made ``repair_design`` string the scan-enable net into about
       60 buffers in series, each driving 25 to 32 loads and the next
       buffer, which arrive 6.2 ns after the pin. The flow's SDC leaves
       setup from ``scan_en`` out, since the 1 GHz flow cannot time it at
       the 10 ns shift period, so nothing repaired the chain. At 3 pipes
       the same chain was shorter and met it with +470 ps.
   * - Clock-pin slew
     - ``clocks: slew/func/TT``, ``slew/shift/TT``
     - 61.2 ps against 60 ps at ``g_pipe[3].u_pipe/chroma.bypass_s1``,
       1 of 17,551 clock pins, in the band farthest from the root.
   * - Data slew
     - ``electrical: slew/func/SS``, ``slew/shift/SS``
     - 321.2 and 320.5 ps against 320 ps at the inputs of two long-wire
       buffers (``wire2800``, ``wire2806``). The repair stage ended with
       these two misses, since its slew margin of 5% was met on its own
       extraction.
   * - Record
     - ``record``
     - ``runs/signoff.csv`` holds no figures of the derivative. They are
       to be recorded at its first run without failures.

Every other check passed: lock, design, bench, coverage, mutants,
gatesim, size, equivalence, RTL against the final netlist, structure,
crossings, placement, macros, grid, routing, DRC, LVS, corners,
parasitics, power, IR, the SDC checks and the goals. signoff/pending
lists the failing items with these figures.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - Release 1.1 (run 13)
     - Run 14
   * - Setup, functional, SS / TT / FF
     - +22.8 ps at SS
     - +0.5 / +127.2 / +195.5 ps
   * - Setup, shift, SS
     - +470 ps
     - -418 ps
   * - Hold, SS / TT / FF (both modes)
     - +15.6 / +11.5 / +4.1 ps
     - +13.8 / +6.1 / +0.5 ps
   * - Port registers against the mean, SS / TT / FF
     - 32.9 / 27.4 / 23.5 ps
     - 39.8 / 35.4 / 31.7 ps (limit 50)
   * - Clock-pin slew at TT
     - 40.9 ps
     - 61.2 ps (limit 60)
   * - Worst data slew, worst load at SS
     - 299 ps, 19.6 fF
     - 321.2 ps (limit 320), 18.6 fF (limit 23.0)
   * - Static IR drop, 10 um pads
     - 2.55% and 2.55%
     - 2.71% VDD (18.9 mV at LMCS macro 0), 2.45% VSS (17.1 mV at LMCS
       macro 2)
   * - Power on the workload (TT)
     - 107.1 mW
     - 113.4 mW on ``p4_workload``
   * - Synthesized cells (sign-off's count)
     - 68,839
     - 86,797
   * - Wire length, wire capacitance at SS
     - 649 mm, 108.6 pF
     - 764 mm, 128.5 pF
   * - Cell area, utilization (sign-off's figures)
     - 11,231 um2, 49.8%
     - 14,180 um2, 50.0%

Worst slack by mode and corner, from sign-off (ps):

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Check
     - func SS
     - func TT
     - func FF
     - shift SS
     - shift TT
     - shift FF
   * - Setup, to registers and gates
     - +0.5
     - +127.2
     - +195.5
     - -418.2
     - +572.7
     - +660.2
   * - Setup, to outputs
     - +95.8
     - +206.9
     - +274.3
     - +5,495.8
     - +5,606.9
     - +5,674.3
   * - Hold, to registers
     - +13.8
     - +6.1
     - +0.5
     - +13.8
     - +6.1
     - +0.5
   * - Hold, to outputs
     - +103.9
     - +67.5
     - +44.9
     - +103.9
     - +67.5
     - +44.9

The worst functional setup path is the one that global routing left
behind, ``rec_pic_start[3]`` to pipe 3's table clock gate, now at
+0.5 ps. The worst hold at FF is on the scan input of chain 0.

Project checks
--------------

The rest of ``make PIPES=4 signoff`` passed. Its exit status was 2
because the sign-off run failed. The whole target, from the repair stage
to the four-state check, took 2 hours 23 minutes with 8 threads and at
most 18.2 GB.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Run 14
   * - ``make views``
     - PASS. The GDS has no shape above M7, the abstract check failed
       each of its five damaged copies, and the latest and earliest
       timing models for SS and FF lie within 1.29 ps of the routed block
       (bound 5 ps). The views are not committed.
   * - ``make ir-bumps``
     - 4.83% VDD (33.8 mV) and 4.52% VSS (31.6 mV) with one point for
       each bump, at the same LMCS macros (run 13: 4.66% and 4.63%)
   * - ``make check``
     - PASS (figures under Placement). The same checks on the routed
       database also pass, with SLVT at 12.5% of 265,485 instances, fill
       and taps included (run 13: 11.2% counted so)
   * - ``make size-check``
     - PASS, 88,730 placed cells against 88,700 +- 1,300
   * - ``make hold-buffers``
     - 2,885 hold buffers, 218 of them ahead of the 1,496 SRAM input
       pins
   * - ``make scan-check``
     - PASS, 16 chains (15 of 1,165 or 1,166 flip-flops on ``clk``, one
       of 67 on ``hclk``), 3,501 bits through each
   * - ``make gds-check``
     - PASS, no shape above M7
   * - Four-state check at 4 pipes
     - PASS

Hold buffers by the class of path that they serve (``make PIPES=4
hold-classes``), against run 13:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Class
     - Run 13 (3 pipes)
     - Run 14 (4 pipes)
     - Change
   * - Register to register in function
     - 652
     - 481
     - -171
   * - Clocked inputs under the input hold margin
     - 1,181
     - 1,461
     - +280
   * - SRAM inputs
     - 211
     - 618
     - +407
   * - Scan shift
     - 187
     - 256
     - +69
   * - Other clocked inputs (AHB, scan enable)
     - 59
     - 67
     - +8
   * - Crossings
     - 3
     - 2
     - -1
   * - Total
     - 2,293
     - 2,885
     - +592

The SRAM class nearly tripled. The macros of the middle and southern
rows are clocked from leaves farther from the root than at 3 pipes, and
that class is the first to read in the closure.

Summary of cause and next steps
-------------------------------

The derivative builds through every stage on its own outline and passes
every check but four. Three of them have one cause each, local to the
far bands or to one net: the scan-enable net was buffered as a chain by
the fanout repair, with no setup view at the shift period to stop it; one
clock leaf in the southern band reads 1.2 ps over the clock-pin slew
limit; and two long-wire buffers read 1.2 and 0.5 ps over the slew limit
after the repair stage, which met its 5% margin on its own extraction.
The fourth, the record, follows from the first clean run. The functional
setup (+0.5 ps) and the hold at FF (+0.5 ps) pass with almost no margin,
at pipe 3's table clock gate and at the first scan input. These are the
starting points of the derivative's closure, which this pass does not
attempt.

The fixes that these causes point to, none of them tried yet:

- Buffer the scan-enable net as a tree before the fanout repair, one
  buffer for each clock group near its registers, and report the shift
  mode's setup from ``scan_en`` in the flow.
- Give the southern band's clock leaves a shorter reach, so that their
  wires stay within the clock-pin slew limit at TT.
- Repair slew on the routed database to a wider margin at 4 pipes only,
  since sign-off read two pins 0.2% and 0.4% over a repair that met 5%
  on the flow's extraction.
- Clock the table clock gates of the far bands later, or place them
  nearer their west pins, since the gate sits about 270 ps ahead of the
  registers that set the input budget.
- Find why the SRAM class of hold buffers nearly tripled, from the SRAM
  clock arrivals of the middle and southern rows.
