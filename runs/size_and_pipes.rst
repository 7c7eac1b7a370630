Size and the number of pipes
============================

The first synthesis ran the whole RTL at four pipes (run synth-4, ORFS
Yosys with ``SYNTH_HIERARCHICAL = 1`` and ``-noabc``, SS libraries). The
hierarchy report gave these counts::

   design                                   86822 cells   24,300 um2 with macros
   one frame pipe with its fetch unit       17152 cells    2,362 um2
   shared units (read port, banks, ingest,
     version manager, ROM, AHB)             17735 cells

The cells added after synthesis were estimated from the plan and the
review. Hold buffers at the 1,456 SRAM inputs take 2 to 5 each, scan
shift needs about one hold buffer for every four flip-flops, and the
clock tree and repair add a few thousand more. That gives 10,000 to 17,000
cells on top of the synthesized count.

.. list-table::
   :header-rows: 1

   * - Pipes
     - Synthesized cells
     - Placed cells, estimate
   * - 3
     - about 69,700 (68,454 measured in run synth-3)
     - about 80,000
   * - 4
     - 86,822
     - about 100,000
   * - 5
     - about 104,000
     - about 118,000

Three pipes come nearest the target of about 50,000 placed cells, so
``NUM_PIPES`` defaults to 3 and each identifier keeps 4 versions. Even so
the block is about 60% above the target. The frame pipe is twice the
plan's estimate, mostly in the LMCS table (3,602 cells a pipe for 1,808
flip-flops and their load and read logic) and the fetch unit (3,038
cells against 1,200 planned). Placement of the 3-pipe netlist reported
78,022 instances before the clock tree (run place-1), taps included.

Counts by unit in run 7
-----------------------

The planned size was then derived again from run 7's databases with
``make unit-count`` (``scripts/unit_map.tcl`` dumps each database and
``scripts/unit_count.py`` counts the synthesized netlist and the dumps by
unit). Cells at the start of placement and routed exclude taps, fill,
decaps and macros. The chroma lane, the picture control, the AHB slave
and the register file are flattened into their parents by synthesis, so
their unnamed gates are given the unit of the flip-flops that they feed.

.. list-table::
   :header-rows: 1
   :widths: 28 8 10 10 10 10 12 12

   * - Unit
     - Copies
     - Flip-flops
     - Synthesized
     - Cells per flip-flop
     - Inverters on flip-flop outputs
     - Start of placement
     - Routed
   * - Luma lanes
     - 6
     - 2,760
     - 23,824
     - 8.6
     - 1,199
     - 22,294
     - 22,294
   * - Chroma lanes
     - 3
     - 882
     - 7,191
     - 8.2
     - 383
     - 6,795
     - 6,795
   * - LMCS tables
     - 3
     - 5,400
     - 10,808
     - 2.0
     - 5,400
     - 10,808
     - 10,808
   * - Picture controls
     - 3
     - 156
     - 920
     - 5.9
     - 105
     - 869
     - 869
   * - Pipe markers and error bits
     - 3
     - 24
     - 57
     - 2.4
     - 3
     - 53
     - 53
   * - Fetch units
     - 3
     - 1,452
     - 8,857
     - 6.1
     - 1,041
     - 7,978
     - 7,978
   * - Ingest unit
     - 1
     - 908
     - 5,006
     - 5.5
     - 425
     - 4,569
     - 4,569
   * - Version manager
     - 1
     - 334
     - 2,221
     - 6.6
     - 268
     - 1,928
     - 1,928
   * - Bank interfaces and shared read port
     - 1
     - 1,761
     - 7,408
     - 4.2
     - 288
     - 6,799
     - 6,799
   * - Fixed-filter ROM
     - 1
     - 68
     - 1,833
     - 27.0
     - 68
     - 1,534
     - 1,534
   * - AHB slave
     - 1
     - 63
     - 175
     - 2.8
     - 70
     - 171
     - 171
   * - Register file
     - 1
     - 83
     - 563
     - 6.8
     - 35
     - 486
     - 486
   * - Reset synchronizer
     - 1
     - 2
     - 3
     - 1.5
     - 1
     - 3
     - 3
   * - Port buffers
     -
     -
     -
     -
     -
     - 1,047
     - 1,047
   * - Repair buffers
     -
     -
     -
     -
     -
     - 3,927
     - 3,980
   * - Tie cells, one for each load
     -
     -
     -
     -
     -
     - 751
     - 751
   * - Clock tree
     -
     -
     -
     -
     -
     - 0
     - 1,710
   * - Hold buffers
     -
     -
     -
     -
     -
     - 0
     - 8,426
   * - Block
     -
     - 13,893
     - 68,866
     - 5.0
     - 9,286
     - 70,012
     - 80,201

The synthesized column counts every netlist cell in its unit, including
4,537 buffers and 23 tie cells. The floorplan and placement stages remove
those together with 6 flip-flops and 13 gates, 4,579 cells in all, which
is why most units are smaller placed than synthesized. Scan insertion
swapped the remaining 13,887 flip-flops one for one. One pipe is 17,219
cells synthesized and 16,266 placed, and the shared units are 17,209 and
15,490. The script ends with these lines::

   unit_count: synthesized, 68866 cells, 13893 flip-flops, 9286 inverters on flip-flop outputs, 4560 buffers and ties
   unit_count: placed, 70012 cells other than taps and fill, 64287 of them from the netlist, 8298 taps and fill not counted
   unit_count: routed, 80201 cells other than taps and fill, 64287 of them from the netlist, 146181 taps and fill not counted
   unit_count: routed, added hold buffers: 8426 (top level 5555, LMCS table 2246, banks and shared read port 519, ...)

The plan at the start of placement is 3 x 16,266 + 15,490 + 5,725 =
70,012, stated as 70,000 within 1,000 cells, and about 80,000 routed. The
specification's section Size gives the derivation, the tolerance and the
causes of the difference from the requirements' estimate of about 50,000.
``make size-check`` now holds the placed count to that plan. On a copy of
run 7's placed database it reports::

   check_floorplan: PASS placed_cells: 70012 placed cells (8298 taps and fill not counted), plan 70000 +- 1000 at 3 pipes, +0.0% from the plan; requirements' estimate about 50000, +40% from it
   check_floorplan: PASS pipes: NUM_PIPES is 3, the plan is for 3, and 3 of the accepted 3 to 5 comes nearest about 50000

``tests/cases/damage_size.tcl`` removes pipe 2's second luma lane from a
copy of the placed database (3,832 cells with its repair buffers and tie
cells), and the check then fails, as CI now checks::

   check_floorplan: FAIL placed_cells: 66180 placed cells (8298 taps and fill not counted), plan 70000 +- 1000 at 3 pipes, -5.5% from the plan; requirements' estimate about 50000, +32% from it
   check_floorplan: 1 checks failed

The hold buffers were 5,555 by ``make hold-buffers`` in run 7, which
matched only names at the top of the hierarchy. Repair also puts hold
buffers inside modules, so the count is 8,426, and 147 of them lie ahead
of SRAM input pins, where the earlier count found none.
``scripts/hold_buffers.tcl`` now matches the last name component and
reports those figures on run 7's routed database. The 2,246 in the LMCS
tables feed the active copy's data pins from the shadow copy.

A synthesis-only run of commit ad80c20 (the frozen RTL, whose version
manager differs from run 7's only in how its writing flags are indexed)
compared the hierarchy with a flattened netlist.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Synthesis of ad80c20
     - Cells
     - Flip-flops
     - Inverters on flip-flop outputs
   * - Hierarchy kept (the flow's setting)
     - 68,839
     - 13,893
     - 9,277
   * - Flattened (``SYNTH_HIERARCHICAL=0``)
     - 59,873
     - 13,437
     - 6,081

What failed or went unchecked: the estimates for 4 and 5 pipes are scaled
from the 3-pipe counts and were not synthesized with this RTL. The
flattened netlist was not placed, routed or timed, so its placed count is
unknown. The split of the flattened units' unnamed gates is an
attribution by the flip-flops that they feed, not a count of hierarchy.
The routed count is not checked against the plan. ``make unit-count`` and
the damaged case were run on copies of run 7's databases, and the new CI
step has not yet run in CI.
