Hold buffers at their causes (release 1.1)
==========================================

Release 1.0 (run 9) signed off with 6,410 hold buffers, 8.1% of its
78,864 routed cells. ``make hold-classes`` and the closure record named
three causes: a 20 ps hold margin before routing, input-port registers
clocked late on the tree, and a repair stage on the routed database that
could not yet route added cells. This record takes each class to its
cause and fix. The trials ran from run 9's placement (``3_place.odb``) in
folders of their own, and runs 11, 12 and 13 are ``make signoff`` on
clean clones. The RTL, outline, pin plan, power grid, constraints of
both modes and targets are those of release 1.0.

Run 11 signed off (``SIGNOFF PASS``) with 2,207 hold buffers, within the
3,200 of this release's target, and every project check passed except
one of the release targets, which it missed by 5 cells. Run 12, with a
shorter scan chain order, met all three release targets but failed one
item of sign-off's crossing check (see Scan chain order and the
routed-cell target). Run 13, with that order fixed, signed off with
every project check passed and every release target met, and is
release 1.1:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Class, fast corner (``make hold-classes``)
     - Release 1.0 (run 9)
     - Run 11
     - Run 12 (crossing failed)
     - Release 1.1 (run 13)
     - Change, run 9 to run 13
   * - Register to register in function
     - 3,503
     - 688
     - 650
     - 652
     - -2,851
   * - Clocked inputs under the input hold margin
     - 2,052
     - 1,178
     - 1,179
     - 1,181
     - -871
   * - SRAM inputs
     - 369
     - 218
     - 211
     - 211
     - -158
   * - Scan shift
     - 369
     - 59
     - 190
     - 187
     - -182
   * - Other clocked inputs (AHB, scan enable)
     - 111
     - 61
     - 59
     - 59
     - -52
   * - Crossings
     - 6
     - 3
     - 3
     - 3
     - -3
   * - Total hold buffers (at most 3,200)
     - 6,410
     - 2,207
     - 2,292
     - 2,293
     - -4,117
   * - Routed cells, taps and fill not counted
     - 78,864
     - 74,666
     - 74,549
     - 74,550
     - -4,314
   * - Routed cells other than hold buffers (at most 72,454)
     - 72,454
     - 72,459
     - 72,257
     - 72,257
     - -197
   * - Workload power (not above 107.22 mW)
     - 107.22 mW
     - 107.15 mW
     - 107.11 mW
     - 107.11 mW
     - -0.11 mW

Clocked inputs and the tree
---------------------------

The arrival of every register against the mean was read at SS and FF
with sign-off's parasitics of runs 7, 9 and 11. The registers fall in two groups.
About 9,650 sit behind the 30 clock gates, and the other 4,171, which
include every register that a clocked input feeds (the S0 registers of
the lanes, the fetch queue, the descriptor registers), hang on an ungated
register tree:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Registers, against the mean
     - Run 7, SS
     - Run 9, SS
     - Run 9, FF
     - Run 11, SS
   * - Ungated (4,171), mean
     - +2.8 ps
     - +20.2 ps
     - +7.7 ps
     - +0.6 ps
   * - Gated (9,653), mean
     - -1.2 ps
     - -8.7 ps
     - -3.3 ps
     - -0.3 ps
   * - Registers after ``rec_`` inputs, median and latest
     - +6.2, +25.3 ps
     - +23.8, +40.9 ps
     - +12.1, +25.4 ps
     - +4.4, +21.5 ps

The tree builder splits the root into a tree of the clock gates and a
tree of the ungated registers, and balances the two with whole delay
buffers ahead of the register tree. Run 7 got two such buffers and run 9
three, after the fanout limit had moved the placement, and the third one
put the ungated registers 29 ps after the gated ones at SS. That is the
growth of the port-register spread from 30.5 to 40.9 ps between runs 7
and 9. At SS the input
paths then needed up to 45 ps of delay, and hold repair, which works at
both corners, gave them 2,052 buffers, up to nine on one path.

``flow/cts_post.tcl`` now removes the root delay buffers of the register
tree while its registers stay later than the mean by more than half of
what the last removal moved them. From run 9's placement it removed one,
and the ungated registers went from 23.5 to 2.0 ps after the mean in the
flow's estimate::

   cts_post: 4171 ungated registers, 23.5 ps after the mean at the slow corner
   cts_post: root delay buffer 1 removed, ungated registers 2.0 ps after the mean

The constraints are read after this step, so that the port budgets count
from the final tree. The input-port registers now arrive near the mean,
and the output registers of the lanes, which are gated, moved from
-16.9 ps to near the mean as well.

The clock-pin slew grew from 25.6 to 38.2 ps at TT between runs 7 and 9
on one leaf, ``clkbuf_leaf_7`` of pipe 2's chroma lane, whose six sinks
lie up to 65.6 um from their buffer. In run 7 no leaf spread over more
than 41 um. The cause is the placement of those few chroma registers
after the fanout limit, not the tree's settings, and the figure stays
within the 60 ps limit, so it was left. Run 11 read 54.4 ps on another
leaf (see Run 11).

Register to register in function
---------------------------------

``scripts/timing_compare.tcl`` timed every endpoint of run 9's global
route against sign-off's endpoint slacks, at FF with sign-off's
constraints. At the endpoints that repair left near its target, the
global-route estimate was pessimistic on average:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Endpoints, estimate minus sign-off
     - Count
     - Mean
     - 95%
     - 99%
     - Largest
   * - Registers, estimate 18 to 25 ps
     - 1,214
     - -1.4 ps
     - 4.7 ps
     - 8.1 ps
     - 10.8 ps
   * - Scan inputs, estimate 18 to 25 ps
     - 6,047
     - +0.8 ps
     - 2.0 ps
     - 3.0 ps
     - 10.4 ps
   * - Clocked inputs, all
     - 541
     - +6.8 ps
     - 27.2 ps
     - 33.2 ps
     - 38.9 ps

The hold margin before routing is now 8 ps, the 99th percentile of the
register endpoints, where it was 20 ps for the largest single gap. The
inputs keep 10 ps more, their 90th percentile gap less the 8 ps. The rest
is repaired on the routed database with its 5 ps margin, where the
flow's extraction now equals sign-off's (see Extraction correlation).

A first trial with the tree step and these margins (trial tree-1, without
the SRAM step below) routed with no violation, and on its routed database
with the flow's extraction 3 hold endpoints read below 0 ps and 53 below
5 ps at FF, with setup at +35.1 ps at SS. The repair stage then added 60
cells, 7 of them for hold at FF.

SRAM inputs and scan shift
--------------------------

An SRAM input needs the macro's 50 ps hold time at every corner (its view
is typical only), so a write register that is clocked with the SRAM needs
about 20 ps of delay after its clock-to-output. The tree builder also
balanced the SRAMs' clock gates against the other gates with delay
buffers ahead of them, so that in run 9 one bank was clocked 38 ps after
the registers that drive its inputs at FF. ``flow/cts_post.tcl`` now
removes the delay buffers ahead of an SRAM's gate, nearest first, while
the SRAM's clock stays later than the register mean by more than half of
the next buffer. From run 9's placement it removed three, on the gates of
ALF banks 0 to 2, two of them shared with the ingest unit's word register
and the register file's read register, and the hold buffers after the
tree fell from 1,877 to 1,585. The rest of the class is set by the 50 ps
hold time and stays. An SRAM clock earlier than its write registers would
need a tree of its own.

Scan shift fell from 369 to 59 buffers without a change of its
own. Its remaining links join flip-flops on different leaves, where the
clocks differ by 14 to 46 ps, and the 8 ps margin covers the rest.

Repair stage with added cells
-----------------------------

The repair stage (``flow/eco.tcl``) had not routed a repair that adds or
resizes cells since its extraction fault was found. It was tried on run
9's routed database with margins raised to 20 ps of hold and 40 ps of
setup, so that it had work to do, and on the routed database of trial
tree-1 with the flow's margins.

- On run 9's database, the stage stopped first in setup repair after
  seven resizes, with ``[ERROR RSZ-0074] Failed to build tree from global
  routes for pin 'g_pipe\[2\].u_fetch/_3718_/Y' ... found route to 1
  pins, expected 4``. With buffering, buffer removal and cloning off, it
  went through, added 264 hold buffers and resized 27 cells. That change
  was not taken into the release, whose setup repair on the routed
  database had nothing to do.
- Routed around the kept wires, the changed nets of both trials stopped
  the router with DRT-1231 on the scan-enable pin of an LMCS-table
  flip-flop whose net the repair had not touched, after 20 minutes::

     [INFO DRT-0199]   Number of violations = 789.
     [INFO DRT-0199]   Number of violations = 232.
     [ERROR DRT-1231] Pin g_pipe\[2\].u_pipe/lmcs_table/scale\[89\]$_DFF_P_/SE does not have access point

  Removing that net's wire and routing again found the next such pin on
  another scan-enable net (two more sessions on run 9's database, one on
  tree-1's).

The stage now removes every wire after a repair that changes cells, and
routes the block again in detail from the incremental global route.
On trial tree-1's routed database the repair added 60 cells, hold
buffers for 62 endpoints, and swapped two drivers to a faster threshold
voltage. The block was routed again in 36 minutes with 8 threads, and
the router ended with ``[INFO DRT-0199]   Number of violations = 0.``
The stage's report read setup +31.7 ps and hold +3.8 ps after it, and
sign-off's ``parasitics``, ``lvs``, ``drc`` and ``routing`` checks passed
on the result. A second trial on the same database, with the margins
raised to 10 ps of hold and 40 ps of setup, added 381 cells and swapped
one more driver in setup repair, routed with no violation, read +40.6
and +7.8 ps, and passed the same four checks. In run 11 the stage added
45 cells and swapped four drivers, and the block signed off. The stage is
therefore known to route 381 added cells cleanly. No trial upsized a
driver: every resize was a swap of threshold voltage.

Extraction correlation
----------------------

On run 9's final database the flow's extraction read 111.7 pF of wire
capacitance and sign-off's 107.4 pF, with equal resistance. Both run
OpenRCX with the same settings and differ only in the rules. Extracting
run 9's database again with each file gave both SPEFs back exactly. The
cut rules hold every table of the kit's file that names M1 to M7
unchanged, so the platform cut is not the cause.

OpenRCX files each over-under table at an index computed from the rules'
layer count, and looks it up with the smaller of that count and the
database's. With the kit's ten-layer file on this seven-layer stack,
every lookup whose lower layer is M2 or above lands on another table,
mostly one whose upper layer is M8 to M10, which is farther away and
gives less capacitance. Two extractions of run 9 with edited copies of
the kit's file show it::

   kit rules as installed                                      107.4 pF
   tables with the upper layer on M8 to M10 doubled            113.1 pF
   only "Metal 3 OVER 1 UNDER 8" doubled                       111.1 pF

.. list-table:: Nets of run 9 with at least 90% of their wire on one layer
   :header-rows: 1
   :widths: 10 30 14 14 14 18

   * - Layer
     - Net
     - Length (um)
     - Flow (fF)
     - Sign-off (fF)
     - Difference
   * - M2
     - ``u_read_port/net9664``
     - 55.2
     - 9.24
     - 9.22
     - +0.3%
   * - M3
     - ``net9344``
     - 112.2
     - 16.95
     - 15.67
     - +8.2%
   * - M4
     - ``net9933``
     - 99.5
     - 13.80
     - 12.98
     - +6.3%
   * - M5
     - ``net11873``
     - 145.7
     - 14.10
     - 13.68
     - +3.1%
   * - M6
     - ``u_read_port/net10818``
     - 120.2
     - 14.73
     - 14.47
     - +1.8%
   * - M7
     - ``u_read_port/net10969``
     - 116.9
     - 22.14
     - 22.11
     - +0.1%

Sign-off's corners now name the cut platform's rules
(``signoff/gavle_lmcs.toml``), because the kit's file can't serve a stack
cut to M7 in this OpenRCX. On run 9's database sign-off then read
111.7 pF at every corner, equal to the flow's on every net, setup fell
from +25.5 to +20.8 ps at SS, hold from +10.9 to +10.4 ps, and the worst
slew rose from 289.9 to 300.6 ps (limit 320). The figures of release 1.0
rest on the kit's rules, so they read about 4% less wire capacitance than
release 1.1's.

Earliest arrivals of the timing model
-------------------------------------

``write_timing_model`` writes one clock-to-output arc per output, from the
latest path. ``make views`` now also times each output's earliest arrival
in the same session and writes a second view per corner
(``gavle_lmcs_slow_min.lib``, ``gavle_lmcs_fast_min.lib``) in which every
clock-to-output table is moved to it. A top reads it with ``read_liberty
-min`` beside the latest view read with ``-max``. On a test design of the
model and one capture flip-flop on ``alf_valid[0]``, the installed
``sta`` read hold slack of 658.58 ps without the earliest view and
591.42 ps with it at SS (373.68 and 340.20 ps at FF), with setup
unchanged. Both arcs in one view were not honoured. The model check holds
the earliest arrival to its 5 ps bound like the others, and fails on an
earliest view that lacks an arc (STA-1111) and on the slow latest view
read in its place (16 of 16 outputs, up to 63.5 ps on run 9). The views
of release 1.1 (run 13) and their check figures are in the integration
notes.

Run 11
------

Run 11 is ``make signoff`` with ``NUM_CORES=8`` on a clean clone of
5b9ac4b with ``build/`` empty. It ran for 3 hours and 4 minutes, while
trials ran beside it. Its placement equals run 9's (70,521 cells), and
its tree step and hold repair gave the same figures as trial tree-3. The
flow's reports read:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Run 9
     - Run 11
   * - Hold buffers after the tree
     - (repair stopped with RSZ-0064)
     - 1,585
   * - Global route: setup, hold (flow)
     - +7.0 ps, +18.7 ps
     - +15.4 ps, +7.6 ps
   * - Global route: cells, hold buffers
     - 78,884, 6,410
     - 74,641, 2,162
   * - Repair stage
     - three threshold-voltage swaps
     - 45 cells added, four swaps, routed again
   * - After the repair stage: setup, hold (flow)
     - \-
     - +29.8 ps, +3.8 ps

Sign-off's report::

   PASS  slack        36 of 36 items passed, 230 s
   PASS  clocks       16 of 16 items passed, 949 s
   PASS  drc          3 of 3 items passed, 916 s
   PASS  rtl          7 of 7 items passed, 967 s
   PASS  ir           2 of 2 items passed, 1068 s
   SIGNOFF PASS gavle_lmcs: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock was not applicable there because the clone has no locked copy
beside it. The release run compared it (see the README).
``make release-targets`` read::

   release_targets: PASS hold buffers: 2,207, at most 3,200 (release 1.0 6,410, change -4,203)
   release_targets: FAIL routed cells: 74,666, release 1.0 78,864 (change -4,198 against -4,203 hold buffers), without hold buffers 72,459, at most 72,454
   release_targets: PASS workload power: 107.15 mW, at most release 1.0's 107.22 mW (change -0.07 mW, -0.1%)

Against run 9, the routed block has 4 fewer delay buffers in its tree,
6 more buffers on long wires and 3 more on heavy loads, which slew repair
added where hold buffers had split long input wires before. Every other
kind of cell is as many as in run 9. The second attempt at this target
follows in the next section.

The port registers lay 30.9 ps from the mean at SS, 35.4 ps at TT and
37.1 ps at FF (release 1.0: 40.9, 31.2 and 33.5 ps). At TT and FF the
latest is now a gated register of an LMCS table
(``g_pipe[0].u_pipe/lmcs_table/shadow_record[895]``), the same one as in
release 1.0 at FF, because the mean moved earlier with the ungated
registers. The clock-pin slew at TT rose from 38.2 to 54.4 ps (limit
60 ps) at ``u_read_port/g_lmcs[3].u_bank.read_data[61]``. Its leaf net
has 20 sinks up to 31 um from its buffer, placed as in run 9, and was
routed to 14.4 fF and 3.1 kohm against 10.7 fF and 2.4 kohm in run 9. The
flow's extraction read 14.5 fF on it before the repair stage, so the
first detailed route gave it. The cut rules add up to 8% on M3 and M4,
which does not account for the rest, and the cause of the longer route
was not traced. Hold at FF is +3.8 ps, under the repair stage's 5 ps
margin, because the block was routed again after that repair.

Scan chain order and the routed-cell target
-------------------------------------------

Run 11 missed the routed-cell target by 5 cells. Its slew repair had put
206 buffers on 64 nets after the tree and 41 on 21 nets at global route,
and 62 of the buffers added in the tree step drove a scan input at the
end of a long wire. The
chain order after the tree (``flow/scan_restitch.tcl``) kept the flip-flops
of one clock leaf together, but took the leaves in the order of their
first flip-flop on the chain, so consecutive leaves could lie far apart.
In run 11 the chains summed 49.8 mm of scan links, 204 links were longer
than 30 um and the longest was 287 um. The flip-flops at their ends,
many of them bank read registers (SDFHx1), could not drive such a wire
and their functional loads within the slew limit.

The leaves are now taken in a nearest-leaf walk from the scan input,
improved by 2-opt on the leaves' centres with both ends of the chain held,
and each leaf keeps its old order or is reversed, whichever gives the
shorter links into and out of it. Which links stay on one leaf does not
change (12,764 of 13,903 in run 12).

A first trial (t12a) also ordered the flip-flops inside each leaf by
nearest neighbour, which cut the scan links to 31.3 mm. Hold repair at
global route then stalled at -4.6 ps against its 8 ps margin on a scan
input of an LMCS table register, with 494 buffers inserted after 560
iterations, and the trial was stopped there: links within a leaf had
become so short that the scan inputs lost the wire delay that had met
their hold time. The second trial (t12b) keeps the order inside each leaf.
From run 11's placement, the tree step and global route read:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Figure
     - Run 11
     - Trial t12b
   * - Scan links (sum of Manhattan lengths)
     - 49.8 mm
     - 38.0 mm
   * - Slew repair after the tree
     - 206 buffers, 64 nets
     - 25 buffers, 11 nets
   * - Slew repair at global route
     - 41 buffers, 21 nets
     - 18 buffers, 10 nets
   * - Hold buffers at global route (``hold*`` cells)
     - 2,237
     - 2,258
   * - Cells at global route, taps and fill not counted
     - 74,641
     - 74,459
   * - Setup after repair at global route (flow)
     - +15.4 ps
     - +15.8 ps

The workload's activity from run 11, applied to both global-route
databases with placement parasitics at TT, gave the same logic power
(27.2 mW without the clock and the SRAMs' own models) to three digits.

Run 12
~~~~~~

Run 12 is ``make signoff`` with ``NUM_CORES=8`` on a clean clone of
f481876 with ``build/`` empty. Its tree step and global route equal
trial t12b. The repair stage added 110 cells, the block was routed again
with no violation, and every figure of the release came out within its
limit. ``make release-targets`` read::

   release_targets: PASS hold buffers: 2,292, at most 3,200 (release 1.0 6,410, change -4,118)
   release_targets: PASS routed cells: 74,549, release 1.0 78,864 (change -4,315 against -4,118 hold buffers), without hold buffers 72,257, at most 72,454
   release_targets: PASS workload power: 107.11 mW, at most release 1.0's 107.22 mW (change -0.11 mW, -0.1%)

Its sign-off read setup +26.8 ps at SS, hold +15.9, +11.8 and +2.8 ps at
SS, TT and FF, port registers within 32.5, 27.0 and 23.2 ps of the mean,
and a clock-pin slew of 41.4 ps at TT. The hold buffers on scan links
rose from 59 to 190 and those on register paths fell from 688 to 650.
Its ``signoff run`` failed one item::

   FAIL  crossings    8 of 9 items passed, 256 s
           fail synchroniser/u_ahb_slave.request: u_ahb_slave.request to u_reg_file.u_sync.stage: stage 1 of 2 (u_reg_file.u_sync.stage) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[10], u_reg_file.u_sync.q
   SIGNOFF FAIL gavle_lmcs (not signed off): 27 passed; failed: crossings; not applicable: frozen, antenna, rebuilt, levels, faults, record

The chain order kept a synchronizer's two stages together only where
the first stage's output met the second stage's data pin directly. The
register file's synchronizer passes an inverter there, because the scan
flip-flops have only an inverted output, so its stages were ordered as
two units. In run 11 they stayed in the order of the stitch after
placement, with another flip-flop after them. Run 12 reversed the
chain's last leaves and ended chain 10 on the first stage, which then
drove ``scan_out[10]`` in functional mode. The chain order now pairs a
first stage (data from ``rst_n`` or from a flip-flop of the other clock)
with the flip-flop that its output reaches through buffers and
inverters, as the stitch after placement does (7621439). From run 11's
placement (trial t12c) every first stage is followed by its second stage
(12,761 links stay on one leaf), chain 10 ends on ``u_reg_file.u_sync.q``, and the tree step read 38.0 mm
of scan links, 25 slew repair buffers and 1,662 hold buffers, as in run
12, and global route gave the same cell counts as trial t12b. Sign-off's
crossing check, run alone (``--only crossings``) on t12c's global-route
database in the place of the final one, passed::

   PASS  crossings    9 of 9 items passed, 88 s

That database lacks the hold buffers that the repair stage adds after
routing.

The chain order now also stops the tree step when a chain would end on a
synchronizer's first stage (a flip-flop that takes its data from
``rst_n`` or the other clock and feeds one flip-flop's data pin). Run
alone on run 11's tree database, whose chain 10 already holds the two
stages apart, it stopped as it should::

   [ERROR FLW-0978] scan_restitch: chain 10 ends on u_reg_file.u_sync.stage$_DFF_P_, the first stage of a synchronizer

On t12c's tree database it passed and left the order as it was.

Run 13
~~~~~~

Run 13 is ``make signoff`` with ``NUM_CORES=8`` on a clean clone of
25e2d6b with ``build/`` empty, which carries both fixes. It ran for 3
hours and 22 minutes and ended with exit status 0. Its placement equals
run 11's, its tree step read 49,751 um of scan links before the new
order and 37,994 um after it, with 1,662 hold buffers, and its global
route gave the same figures as trial t12c. The repair stage on the
routed database read::

   eco: routed database slew misses 3, capacitance misses 0
   eco: 4 drivers of slew misses swapped to a faster threshold voltage
   [INFO RSZ-0032] Inserted 110 hold buffers.
   eco: 111 cells added, 222 nets changed
   eco: wires of 75274 nets removed for a new detailed route
   [INFO DRT-0199]   Number of violations = 0.
   eco: after repair slew misses 0, capacitance misses 0

Sign-off passed every check, the crossings included::

   PASS  crossings    9 of 9 items passed, 303 s
   PASS  clocks       16 of 16 items passed, 1138 s
   PASS  rtl          7 of 7 items passed, 1241 s
   PASS  ir           2 of 2 items passed, 1380 s
   SIGNOFF PASS gavle_lmcs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make release-targets`` read::

   release_targets: PASS hold buffers: 2,293, at most 3,200 (release 1.0 6,410, change -4,117)
   release_targets: PASS routed cells: 74,550, release 1.0 78,864 (change -4,314 against -4,117 hold buffers), without hold buffers 72,257, at most 72,454
   release_targets: PASS workload power: 107.11 mW, at most release 1.0's 107.22 mW (change -0.11 mW, -0.1%)
   release_targets: PASS, 3 of 3 targets met

Setup was +22.8 ps at SS and hold +15.6, +11.5 and +4.1 ps at SS, TT and
FF. The port registers lay within 32.9, 27.4 and 23.5 ps of the mean,
and the clock-pin slew was 40.9 ps at TT. Chain 10 now ends on
``u_reg_file.u_sync.q``. Scan shift took 187 hold buffers on 107 links,
against 59 on 21 in run 11. ``make hold-classes`` reads every one of
those links between two clock leaves, with the capturing leaf's clock
4.4 to 63.1 ps after the launching one's at FF, and each of them would
keep 13.5 ps or more without that skew. The leaf order weighs distance
only, not the skew between leaves. Run 13 is release 1.1, and the routed-cell row
has left ``signoff/pending``. The scan chain order was the second
attempt at that target.

Clock-pin slew
~~~~~~~~~~~~~~

Run 11's clock-pin slew of 54.4 ps at TT came from the leaf net
``clknet_leaf_11_clk_regs``. Read from the final DEF, run 9 routed it
over 61.8 um, 44.5 um of them on M5 and M6, and run 11 over 74.1 um with
52.5 um on M3 and M4 and none on M6 (30.2 um on M3, 22.3 on M4, 14.0
on M5). The platform's routing settings give clock nets M4 to M7, and
the global router took M4 and M5 for this leaf where run 9 took M5 and
M6. Runs 12 and 13 read 41.4 and 40.9 ps at
``g_pipe[2].u_pipe/chroma.held_scale[9]``.

Trial t13c raised the lowest clock layer to M5 on t12c's tree database
and ran global route and its repair with 6 threads. The worst clock-pin
slew of the global-route estimate at TT stayed where it was, on the
chroma lane leaf of pipe 2, and the tree's changed arrivals cost 575
more hold buffers:

.. list-table::
   :header-rows: 1

   * - Global route
     - t12c, clock on M4 to M7
     - t13c, clock on M5 to M7
   * - Worst clock-pin slew at TT (estimate)
     - 53.1 ps
     - 53.1 ps
   * - Clock pins over 50 ps (estimate)
     - 2
     - 2
   * - Slew repair buffers
     - 18
     - 44
   * - Hold buffers of the repair
     - 217
     - 792
   * - Setup slack after repair
     - +15.8 ps
     - +15.9 ps

The range stays at M4 to M7. The estimate reads the pipe 2 chroma leaf
at 53.1 ps where run 12's sign-off read 41.4 ps, so it ranks the pins
but does not give sign-off's figure.

Not checked
-----------

- The arrival figures of the first table for runs 7 and 9 come from
  sign-off's parasitics of those runs, those of run 11 from run 11's, which read the cut rules, so the runs
  differ by about 4% of wire capacitance besides the tree.
- The gaps that set the margins were measured on run 9 alone, before the
  tree changed. Run 11's own gaps were not measured.
- The repair stage's setup repair keeps its buffering, which stopped with
  RSZ-0074 at a 40 ps margin on run 9's database.
- The earliest timing views keep the latest path's output-slew tables,
  and the earliest arrivals were compared with the routed block at 16
  outputs per corner.
- OpenRCX's index fault was read from its source and shown with edited
  rules files. It was not reported upstream, and no other OpenROAD
  version was tried.
- The fixed chain order (7621439) ran through the tree step and global
  route only (trial t12c), and sign-off's crossing check passed on that
  database alone. No ``make signoff`` of it has run.
- The power of the trials was compared with run 11's activity and
  placement parasitics only.
