Closure after run 7
===================

Run 7 ended ``SIGNOFF FAIL`` on one check, ``electrical``, and passed
setup by 0.9 ps and hold by 1.6 ps. This record takes each class of
run 7's report to its cause and the fix that followed, with the figures
of runs 8 and 9. Both are ``make signoff`` on a clean clone. Run 8
(``NUM_CORES=10``, c1f99d6, moved to 869fb99 before its repair stage ran,
with commits that touch only ``flow/eco.tcl``, the specification and
``.ci/run``) closed the slew class and found two faults of the new
steps, described below. Run 9 (``NUM_CORES=8``, 2d58c0a) has their fixes.
Its repair stage ran six times on the same routed database, and the
clone was moved forward before each run, to eb05503 in the end. The commits in
between change only the repair stage (``flow/eco.tcl``,
``flow/eco_route.tcl`` and its margins in ``flow/config.mk``), the
hold-class script and documents, so every stage before the repair ran
once, from the clean clone. The RTL is that of the freeze (ad80c20) in
both runs.

Slew
----

Run 7's sign-off read::

   slew/func/SS  fail  47 pins over; worst output1475/A 0.3514 ns (at most 0.32), g_pipe[2].u_fetch/_4007_/A 0.3432 ns (at most 0.32)
   slew/func/FF  fail  43 pins over; worst g_pipe[1].u_fetch/_4567_/A2 0.3724 ns (at most 0.32), ...

Most of the pins were the 108 loads of ``g_pipe[1].u_fetch/net8574``,
which ``place8575`` (BUFx24) drove. The net is one branch of the select
that loads, shifts or holds entry 1 of the fetch unit's queue of ALF words
(``entry_data[1]`` in ``gavle_fetch``: ``push && push_position == 1``
against ``pop = alf_valid && alf_ready``). The entry is 128 bits wide and
each bit's multiplexer takes the select on two or three gate inputs, so
synthesis gives one net of about 300 loads. Repair split it by slew and
capacitance alone, since neither Liberty nor the SDC limited fanout, and
with the placement estimate the 108-load branch read 128 ps. Once routed,
its wire on M2 and M3 made 374 ps at the far loads. The other misses were
four output buffers whose inputs came over 77 to 110 um from the x1
inverter after an ``entry_data[0]`` scan flip-flop's QN (244 ps at
placement, 352 ps routed), a clock gate's enable and two long wires.

Three fixes followed:

- The flow SDC limits fanout to 32. The wire's share of slew grows about
  with the loads of a net that spreads at a fixed density, so 32 loads
  would bring that branch to about 110 ps routed, half of the 272 ps that
  the flow repairs to. Placement repair fixed 188 nets over the limit in
  run 8, and placement gave 70,521 cells, 509 more than run 7.
- ``flow/port_buffers.tcl`` upsizes to x4 the inverter or buffer that
  drives an output wire of more than 40 um once the output buffer sits at
  its pin (303 drivers in run 8).
- ``flow/eco.tcl`` repairs the routed database with extracted wires at
  both corners, between detailed routing and the final report. ``make
  final`` and ``make signoff`` run it.

The stage was tried on run 7's routed database first (the ``eco-7`` rows
of ``runs.rst``). Incremental detailed routing with the kept wires read
2,534,160 markers after its first pass, shorts and rect-only shapes on M2
to M7, and was stopped. Run 8 therefore removed every signal wire after
the incremental global route and routed the block again in detail from
the global routes, which took 35 minutes with 5 threads on run 7's
database and ended with no violation in the router's own check. The first
such trial repaired long wires with HB1xp67 delay cells, because the
session had not read the flow's list of unused cells, and read -61 ps of
setup afterwards. The stage now sets that list and the placement padding
as the flow's own stages do. A later trial on run 7's database, where the
fanout limit made the stage add 880 cells, read -84.6 ps of setup after
routing: the repair times its new nets without wires, so the stage serves
small repairs.

Run 8 passed ``electrical`` at every corner and mode::

   slew/func/SS         pass  0 pins over; worst u_read_port/_11164_/A1 0.278 ns (at most 0.32)
   capacitance/func/SS  pass  0 pins over; worst g_pipe[2].u_pipe/chroma.average_search/_1055_/Y 14.86 fF (at most 23.04)

Its routed database already read no slew or capacitance miss before the
repair stage (the fanout limit and the output drivers had done it), and
the stage added 15 buffers and 4 hold buffers. It ended ``SIGNOFF FAIL``
on two faults of the new steps:

- ``equiv`` and ``rtl``: ``u_ingest.u_lmcs_derive.range_error``'s next
  state differed. Reading a chain back from its scan output, the chain
  order had walked through a buffer that drove both the chain's end and
  logic, and moved that buffer's input to the new last flip-flop. The
  walk now stops at such a buffer. The script also names the logical
  source of every input pin other than a scan input before and after the
  new order, and stops with FLW-0975 if one moved: on run 7's tree none of
  169,473 moved, and the old rule moved one
  (``g_pipe[2].u_pipe/luma[0].lane/_2434_ A``) and stopped.
- ``drc``, ``lvs`` and ``routing``: 24,091 V1 enclosure markers (V1.M2.EN.2)
  spread over every window, 20,180 M2 minimum-area markers and 12 wires
  missing from the GDS. The final database had none of the router's patch
  shapes and almost no wire extensions, where the first detailed route of
  the same run had 117,062 and 8,547.

The cause of the second fault took four more trials to find, in run 9.
The stage was first changed to route in a session of its own, then to
remove only the changed nets' wires, then to keep the routed wires
whenever the repair changes no net's pins. Run 9's repair changed none,
and its final database still had no patch shape (24,022 V1 enclosure
markers). The one step that every trial shared was extraction:
``extract_parasitics`` rewrites the wires in memory without the router's
patch shapes and wire extensions, and the stage wrote its database after
it in the same session. The flow's own final report writes its database
before it extracts. The same fault explains the routing trials: each
routed a database written after extraction, so the kept wires had lost
their patches, and the router read them as 2,534,160 and 986,275 markers.
Extraction now runs in a session of its own (``flow/eco_extract.tcl``)
that writes only the parasitics, and the stage's report after a repair
extracts after the database is written.

Run 9's routed database read two slew misses in the stage, 5.4 and 4.9 ps
over at ``u_read_port/place12550/A`` and ``u_read_port/_08306_/B``. The
stage now first swaps the driver of each pin within its slew margin of the
limit to a faster threshold voltage, which keeps the cell's layout and its
wires, and routes again only the nets whose pins changed. The first swaps
ran inside the incremental global route, which removed the wires of the
10 nets on the three swapped cells (sign-off's ``parasitics`` check read
them without parasitics), so the swaps now come before it, and the stage
stops if a kept net has no wire. With three drivers swapped, run 9's
repair changed no net's pins. The stage's margins stop at what sign-off
needs (5 ps of hold, 10 ps of setup, 5% of slew and capacitance), so that
a block that meets sign-off's limits is left as routed. Routing a repair
that adds or resizes cells was not tried again after the extraction fault
was found.

Margins and correlation
-----------------------

``scripts/timing_compare.tcl`` timed every endpoint of run 7's routed
database in one OpenROAD session per setting and set the result beside
sign-off's own per-endpoint figures. A session with sign-off's SDC, its
parasitics, its libraries and its exported database equalled sign-off on
all 29,761 setup and 29,724 hold endpoints, so the steps below account
for the whole gap.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Cause
     - Setup at SS
     - Hold at FF
   * - Parasitics, flow extraction against sign-off's
     - mean -1.8 ps, -21.5 to +9.2 ps; -8 to -18 ps (flow pessimistic) on
       the worst 20
     - mean +0.3 ps, -4.1 to +6.8 ps
   * - Both corners in one session
     - -0.9 to +0.9 ps
     - -1.1 to +5.7 ps, the largest through RVT XNOR2x2 cells, whose fast
       Liberty has arcs that the slow one lacks
   * - Input hold margin of the flow SDC
     - none
     - -25 ps on 508 endpoints
   * - Port-budget reference pin
     - -0.9 to +0.1 ps on outputs
     - -1.1 ps on all 432 input-to-register endpoints
   * - Gated branches and SRAM clock pins
     - nothing beyond parasitics
     - nothing beyond parasitics
   * - Global-route estimate against sign-off, endpoints under 30 ps
     - up to 12.8 ps optimistic
     - up to 18.8 ps optimistic; inputs up to 33.6 ps

The flow's extraction gives 4.0% more wire capacitance than sign-off's
(111.9 against 107.7 pF) with equal resistance. It reads the rules that
the platform cut leaves, and sign-off reads the installed ones. Which
table of the rules gives the difference was not traced.

On the routed database the flow's view lies within a few picoseconds of
sign-off's. The gap that matters lies between the estimates that repair
works from before routing and the routed block, so the margins were set
from it: setup 15 ps (was 0) and hold 20 ps before routing, 15 ps more for
hold from clocked inputs (was 25), and in the repair stage, which reads
no input margin, 10 ps for setup and 5 ps for hold (12 ps in run 8). On
the routed database the flow's extraction read run 7's 20 worst hold
endpoints within 3.5 ps of sign-off, and run 8's worst hold endpoint at
8.65 ps against sign-off's 8.65 ps. The figures stand in ``flow/config.mk``
and ``flow/gavle_lmcs_flow.sdc``. The specification's Timing closure
section gives them with their reasons.

Hold buffers
------------

``make hold-classes`` (``scripts/hold_classes.tcl``) follows each chain of
hold buffers to its start and end pins and counts it under one class.
``make hold-buffers`` had counted only the buffers at the top of the
hierarchy (5,555 in run 7). Repair also puts them inside modules, and the
corrected count is 8,426, 501 of them ahead of SRAM inputs.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Class, fast corner
     - Chains, run 7
     - Buffers, run 7
     - Keep 0 ps without, run 7
     - Chains, run 9
     - Buffers, run 9
     - Keep 0 ps without, run 9
   * - Register to register in function (D, SE, clock-gate enable)
     - 2,698
     - 3,271
     - 3,208
     - 3,003
     - 3,503
     - 3,313
   * - Scan shift, QN or scan input to SI
     - 2,361
     - 2,808
     - 2,663
     - 298
     - 369
     - 282
   * - Clocked inputs under the input hold margin
     - 566
     - 1,744
     - 51
     - 638
     - 2,052
     - 124
   * - SRAM inputs
     - 302
     - 501
     - 322
     - 267
     - 369
     - 278
   * - Other clocked inputs (AHB, scan enable)
     - 64
     - 98
     - 56
     - 72
     - 111
     - 74
   * - Crossings (synchronizer first stages)
     - 2
     - 4
     - 2
     - 2
     - 6
     - 2
   * - Total
     - 5,993
     - 8,426
     - 6,302
     - 4,280
     - 6,410
     - 4,073

"Keep 0 ps without" counts the buffers on chains whose worst path keeps
0 ps or more at the fast corner with the chain's own delay taken off, an
estimate that leaves out the change of load and slew. Run 7's input margin
was 25 ps and run 9's 15 ps.

The largest class was scan shift. Of the 2,343 links from a QN to the
next SI that carried buffers, 2,336 joined flip-flops on different leaves
of the clock tree, where the fast corner saw a median of 7.3 ps and up to
52.4 ps of skew. On one leaf it saw -0.5 to 1.9 ps, and a link on one leaf
kept 14.0 to 35.1 ps of hold slack with no buffer. ``flow/scan_restitch.tcl``
now puts each chain in a new order after the tree, so that the flip-flops
of one leaf follow each other. In runs 8 and 9 it raised the links within
a leaf from 8,901 to 12,764 of 13,871, and the scan-shift buffers fell from
2,808 to 369. The hold buffers fell from 8,426 to 6,410 in all.

The largest class is now register to register in function, and 3,313 of
its 3,503 buffers sit on chains that would keep 0 ps without them. They
are there for the 20 ps hold margin before routing, which the global-route
estimate needs (it read endpoints near the target up to 18.8 ps better
than sign-off). Repairing hold only on the routed database, with its small
gap, would remove most of them, but the repair stage cannot yet route a
repair that adds cells (see Slew), so this class was left as it is.

Size
----

The specification's Size section derives the plan from run 7's counts by
unit: 3 x 16,266 cells a pipe + 15,490 shared + 5,725 added at placement,
70,000 within 1,000 at the start of placement, and about 80,000 routed.
``make size-check`` holds the placed count to it and prints the
requirements' figure of about 50,000 beside it. It failed as it should on
a copy of run 7's placement without one luma lane (66,180 cells, -5.5%).
Run 9 placed 70,521 cells (+0.7%), 509 more than run 7, which the fanout
buffers account for, and 78,864 routed, so the check passed and the
``placed_cells`` row left the pending list.

Four-state check
----------------

It failed to compile in run 7 on the two-dimensional packed arrays of
57a9bd0. The frozen RTL indexes flat vectors, and the check passed in CI
and in the ``make signoff`` of runs 8 and 9.

Bench
-----

Two runs were added, so the bench holds its twelve. ``streams`` sends 6 to
8 CTBs on every pipe in the same cycles, reading APS filters and fixed
sets through the shared port, first with ``alf_ready`` high, then low at
random on every pipe at once, then while ingest writes banks. It checks
every word against the model and replays the specification's cycle rules
(two credits a pipe, round-robin grants, the fixed read latency). It saw
the port contended in 5, 221 and 184 cycles of its three windows.
``meetings`` starts a picture early in each cycle of a table load, and
raises an error bit at each offset across a read and across a
write-1-to-clear of its register. No run failed, so the RTL did not
change. Coverage read 99.198% of lines and 98.825% of branches, and
mutants 29 of 30 and 20 of 20. Survivor 0 stays, as before.

Sign-off of run 9
-----------------

Run 9's ``signoff run --record`` ended::

   PASS  ir           2 of 2 items passed, 985 s
   PASS  rtl          7 of 7 items passed, 1000 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gavle_lmcs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every project check after it passed: the views with their checks, the
drop with one point per bump (4.67% and 4.63%, reported), the floorplan
and placement targets, the size check, the hold-buffer count and classes,
the scan shift simulation, the GDS layers and the four-state check.

Watched figures
---------------

Every item of run 7's report with little margin to its bar was read
again in run 9.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - Bar
     - Run 7
     - Run 9
   * - Setup at SS (func)
     - 0
     - +0.9 ps
     - +25.5 ps
   * - Hold, worst corner
     - 0
     - +1.6 ps at FF
     - +10.9 ps at SS
   * - Port registers against the mean, SS
     - 50 ps
     - 30.5 ps
     - 40.9 ps
   * - Clock-pin slew at TT
     - 60 ps
     - 25.6 ps
     - 38.2 ps
   * - Worst slew at SS
     - 320 ps
     - 351 ps
     - 290 ps
   * - Worst load at SS
     - 23.04 fF
     - 20.01 fF
     - 19.29 fF
   * - Static IR drop, 10 um pads
     - 3%
     - 2.56% and 2.56%
     - 2.56% and 2.56%
   * - Static IR drop, one point per bump
     - reported
     - 4.67% and 4.63%
     - 4.67% and 4.63%
   * - M6 straps
     - 15%
     - 14.7%
     - 14.7%
   * - M7 straps
     - 20%
     - 18.7%
     - 18.7%
   * - Die area
     - 50,600 um2
     - 50,581 um2
     - 50,581 um2

Two items moved. The port registers' spread from the mean clock arrival
grew by 10.4 ps, and the clock-pin slew by 12.6 ps. The latest register
is ``g_pipe[2].u_pipe/luma[0].lane/recon_luma_s0[0]``, 40.9 ps after the
mean, where run 7's was ``g_pipe[2].u_pipe/chroma.dbk_chroma_res[14]``,
30.5 ps after it. Both runs of the new flow have the same tree (runs 8 and
9 read 309 ps of setup skew in the flow's report after the tree, run 7
272 ps), so the change came with the placement under the fanout limit.
Its cause in the tree was not traced. The strap shares and the drops did
not move, since the grid did not change.

Release
-------

``signoff run signoff/gavle_lmcs.toml --release`` on run 9 ended::

   PASS  sdc          23 of 23 items passed, 1077 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS gavle_lmcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not checked
-----------

- The repair stage has not routed a repair that adds or resizes cells
  since the extraction fault was found. Run 9's repair swapped three
  drivers' threshold voltage and changed no net's pins.
- The cause of the 4% capacitance difference between the flow's
  extraction and sign-off's, and of the 0.9 ps two-corner setup shift,
  was not traced.
- The cause of the larger port-register spread and clock-pin slew of
  runs 8 and 9 was not traced.
- Shift mode, the TT corner and paths on ``hclk`` alone were not part of
  the flow-to-sign-off comparison.
- The hold-class estimates take no new load or slew into account when
  they take a chain's delay off.
- The chain order's check compares the logical source of every input pin
  other than a scan input through buffers only, which is a structural
  check. Sign-off's ``rtl`` and ``equiv`` checks proved the function.
