Strap spacing and crossing hold exceptions (runs 16 and 17)
===========================================================

Two checks of release 1.1 and of the four-pipe derivative were weaker
than the requirements. The strap-track count took the plain M6 and M7
spacing as a strap's reach, and the shift constraints' crossing hold
exceptions also cut the hold check of ``scan_en`` to the flip-flops of
chain 15. Both were mended in the flow and the constraints (commits
b032972 and 7e76fbf), and both configurations were laid out again from a
clean checkout: run 16 at 3 pipes and run 17 at 4 pipes. The RTL did not
change.

Strap tracks
------------

``check_tracks`` counted a track as used when its centre lay within the
layer's ``SPACING`` (32 nm) plus half a minimum wire of a strap. The M6
and M7 spacing tables (``SPACINGTABLE PARALLELRUNLENGTH``) give 72 nm
beside any shape wider than 33 nm, and every strap is wider (0.288 um on
M6, 0.544 um on M7), so a minimum wire's track is lost within 88 nm of a
strap's edge. The check now reads the spacing from the table at the
strap's width and run length. The grids of runs 13 and 15, counted on the
floorplans of this commit, were over both limits by that count:

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 20 18

   * - Layer
     - Old grid, plain spacing
     - Old grid, table spacing
     - New grid, table spacing
     - Limit
   * - M6, 3 pipes
     - 732 of 4,970 (14.7%)
     - 833 (16.8%)
     - 708 (14.2%)
     - 15%
   * - M7, 3 pipes
     - 464 of 2,485 (18.7%)
     - 512 (20.6%)
     - 480 (19.3%)
     - 20%
   * - M6, 4 pipes
     - 756 of 5,248 (14.4%)
     - 864 (16.5%)
     - 720 (13.7%)
     - 15%
   * - M7, 4 pipes
     - 484 of 2,624 (18.4%)
     - 533 (20.3%)
     - 500 (19.1%)
     - 20%

The grid keeps its pairs and their places by the bumps and the macro
rows. Three changes bring it within the limits. The two straps of a pair
stand 72 nm apart (96 nm before), the spacing that the table gives. Each
pair is set so that the track below it lies exactly 88 nm from its edge,
which makes a pair take 12 M6 or 20 M7 tracks, where it took 13 or 14 and
21 or 22 by the phase of its edge against the track grid. The M6 pairs
over the pipe bands stand 10 um apart (8.5 um before), which leaves 59
M6 pairs at 3 pipes and 60 at 4 (63 and 65 before). The deck's own M6 and
M7 spacing is 32 nm, so the closer pairs break no rule.

pdngen centres the lower strap of a pair on the offset that it is given.
The first placement of the snapped pairs missed by one track per pair,
until that was measured on a trial grid.

The project's IR estimate (``scripts/ir_estimate.tcl``, sign-off's feed
points, floorplans of this commit) moved little:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Configuration
     - Old grid, VDD / VSS
     - New grid, VDD / VSS
   * - 3 pipes
     - 25.1 / 24.5 mV (3.58% / 3.50%)
     - 25.4 / 25.0 mV (3.63% / 3.58%)
   * - 4 pipes
     - 26.8 / 24.0 mV (3.83% / 3.42%)
     - 27.1 / 24.3 mV (3.87% / 3.47%)

The estimate reads about 1.4 times sign-off's drop on the same grid, so
these figures only compare the grids. Sign-off's figures are below.

``tests/cases/damage_strap_spacing.tcl`` replaces the M6 straps of the
placed 3-pipe block by straps 60 nm above a track. CI checks that the
target check fails it::

   damage: 114 M6 straps, 684 of 4970 tracks within the plain spacing (13.8%), 798 within the wide-strap spacing (16.1%)
   check_floorplan: FAIL straps_M6: 798 of 4970 tracks (16.1%), limit 15%

Crossing hold exceptions
------------------------

Both modes bound each direction between ``clk`` and ``hclk`` to 1 ns and
removed its hold check. The bounds started at the registers of a clock,
but the hold false paths started at the clocks, so in shift mode they
also covered ``scan_en``, which has its input delay on ``clk`` and drives
the SE pins of the 63 flip-flops of chain 15 on ``hclk``. No mode timed
that hold. Both false paths of each mode now start at
``all_registers -clock``, and the functional bounds as well.

The flow reads its constraints once and writes them out after each
stage. The scan swap after the floorplan replaces every flip-flop by a
new instance, and an exception keeps only the objects that it was given,
so the first floorplan with the new constraints wrote ``-from`` with no
objects, which the next stage refused::

   [ERROR STA-0562] get_clocks -to is not a known keyword or flag.
   Error: 2_1_floorplan.sdc, 2191 STA-0562

The swap now drops the register-based exceptions before it and reads the
flow constraints again after it.

``flow/check_constraints.tcl`` fails when a register in the fanout of a
clocked input has no hold check. It leaves out ports held by case
analysis and ports whose hold the mode removes by name (``rst_n`` in
functional mode). On the placed blocks of this commit both modes pass
(453 and 455 inputs at 3 pipes, 559 and 561 at 4), and the old shift
form fails. CI writes that form with ``tests/cases/damage_shift_hold.sh``
and checks the failure::

   check_constraints: 455 inputs looked at for hold, 63 register endpoints without a hold check
   check_constraints: no hold check scan_en -> u_ahb_slave.hrdata[0]$_DFF_P_/SE
   [ERROR FLW-0971] check_constraints: shift_clock_hold leaves 63 register endpoints of clocked inputs without a hold check

``make scan-enable-hold`` reads the worst hold from ``scan_en`` to the SE
pins of each clock's flip-flops in shift mode, one corner a session, with
sign-off's parasitics, and fails when a pin has no hold check. On the old
shift form it reads 0 of 63 pins on ``hclk``. Its own session reads the
test-mode view of the clock gates, without which OpenSTA passes no clock
through a gate held open and 55 of the 63 pins had no check.

Runs 16 and 17
--------------

Each configuration ran as ``make signoff`` with build/ empty on a clean
clone of 7e76fbf, 6 threads at 3 pipes and 7 at 4 pipes, side by side.
That commit's Makefile passed ``--record --release`` to sign-off, which
refuses the pair::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so the first ``make signoff`` built the flow to GDS and then failed its
sign-off step, the views and the checks that read sign-off's parasitics.
d89768c takes the release bars back out of ``make signoff`` and commits the
one-point-per-bump feed points of the new grid, which b032972 had left
out. The clones were moved to d89768c, which changes no file that the
flow reads, and ``make signoff`` ran again on the finished database
(the flow stages were up to date), followed by ``signoff run --release``
with its own ``--out``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.1 (run 13) / run 15
     - Run 16, 3 pipes
     - Run 17, 4 pipes
   * - Flow to GDS, wall time
     - 3 h 22 min with sign-off (run 13) / stage by stage
     - 2 h 15 min
     - 2 h 33 min
   * - ``make signoff`` on the finished database
     - -
     - 60 min, peak 10.5 GB
     - 75 min, peak 12.0 GB
   * - Peak memory of the flow
     - -
     - 15.0 GB
     - 18.3 GB
   * - Sign-off
     - SIGNOFF PASS / SIGNOFF PASS
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
   * - Sign-off with ``--release``
     - SIGNOFF PASS / SIGNOFF PASS
     - SIGNOFF PASS, 29 passed, 32 min
     - SIGNOFF PASS, 29 passed, 35 min
   * - Setup, functional, SS / TT / FF
     - +22.8 ps / +29.5, +160.4, +215.1 ps
     - +41.0 / +158.2 / +220.4 ps
     - +20.4 / +132.6 / +188.3 ps
   * - Setup, shift, SS
     - +470 / +426.9 ps
     - +456.4 ps
     - +425.2 ps
   * - Hold, SS / TT / FF
     - +15.6, +11.5, +4.1 / +26.7, +14.8, +6.3 ps
     - +7.5 / +10.5 / +4.4 ps
     - +23.6 / +12.7 / +2.9 ps
   * - Port registers against the mean, SS / TT / FF
     - 32.9, 27.4, 23.5 / 31.3, 28.9, 26.5 ps
     - 25.8 / 21.7 / 21.8 ps
     - 44.7 / 39.0 / 35.0 ps
   * - Clock-pin slew at TT
     - 40.9 / 35.2 ps
     - 54.1 ps
     - 29.3 ps
   * - Worst slew and load at SS
     - 299 ps, 19.6 fF / 287.3 ps, 19.2 fF
     - 297.5 ps, 15.9 fF
     - 286.8 ps, 17.7 fF
   * - Static drop VDD / VSS, 10 um pads
     - 2.55%, 2.55% / 2.71%, 2.45%
     - 2.59% / 2.61%
     - 2.73% / 2.49%
   * - Static drop, one point per bump
     - 4.66%, 4.63% / 4.84%, 4.53%
     - 4.72% / 4.69%
     - 4.88% / 4.55%
   * - Power on the workload
     - 107.11 / 113.49 mW
     - 107.03 mW
     - 113.52 mW
   * - Strap tracks M6 / M7, table spacing
     - 16.8%, 20.6% / 16.5%, 20.3%
     - 14.2% / 19.3%
     - 13.7% / 19.1%
   * - Routed cells
     - 74,550 / 94,735
     - 74,039
     - 97,906
   * - Hold buffers
     - 2,293 / 3,450
     - 1,823
     - 6,590
   * - Worst hold from ``scan_en`` to chain 15, SS / TT / FF
     - not timed
     - +236.7 / +185.5 / +151.2 ps (63 pins)
     - +531.7 / +396.1 / +316.7 ps (67 pins)
   * - Worst hold from ``scan_en`` to chains 0 to 14, SS / TT / FF
     - -
     - +76.6 / +42.4 / +20.6 ps
     - +202.1 / +130.9 / +89.9 ps

The release run at 4 pipes ended::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS gavle_lmcs_p4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The hold from ``scan_en`` comes from ``make scan-enable-hold`` with
sign-off's parasitics, one corner a session. Every enable pin of both
clocks has a hold check at every corner.

Hold buffers at 4 pipes
-----------------------

Run 17 has 6,590 hold buffers, against 3,450 in run 15 and the 3,200
that release 1.1 holds to. ``make PIPES=4 hold-classes`` puts 4,330 of
them on register-to-register paths (run 15: 1,037), 2,096 of which keep
0 ps or more at FF without them. The repair after the clock tree found
3,284 hold misses, and the clock stage's database holds 5,831 hold
buffers (its log reports 2,691 inserted). The buffers whose loads are
LMCS-table cells of pipes 0, 1 and 3 drive 3,611 pins, against 46 in
pipe 2. The active copy of each
of those tables is clocked 10 to 25 ps after its shadow copy at FF
(sign-off's parasitics), and the copy from shadow to active at a
picture start is a direct register transfer, so each of its bits needs
hold buffers. In pipe 2 the two copies are clocked within 5 ps of each
other and need almost none:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Pipe
     - Shadow copy, mean
     - Active pivots, mean
     - Active scales, mean
   * - 0
     - 307.6 ps
     - 328.8 ps
     - 319.6 ps
   * - 1
     - 301.6 ps
     - 316.9 ps
     - 315.6 ps
   * - 2
     - 307.0 ps
     - 305.9 ps
     - 301.9 ps
   * - 3
     - 296.6 ps
     - 314.0 ps
     - 321.9 ps

The tree builder balanced the two gated branches of each table to within
its coarse step, and the step after the tree delays only a clock-gate
branch that is early. Nothing in the flow lines up the shadow and active
branches of a table, and with this layout's tree (``clk`` insertion 405
to 537 ps at SS, against 373 to 464 ps in run 15) the skew fell the
wrong way in three pipes. It was not mended here: the fix is a change of
the clock stage and needs another layout run. Sign-off passes with the
buffers, and the count stays open.

Not run or not checked
----------------------

- The flow's constraint check and the shift-mode report at placement are
  part of ``make place`` and CI, not of ``make signoff``, which starts its
  reports at global routing. They ran on placed blocks of this commit in
  the working checkout and in the CI rehearsal.
- The IR estimate compares grids only, and the new grid's drop at
  sign-off rose by 0.04 points at 3 pipes and 0.02 at 4 pipes (VDD).
- Hold at FF is +4.4 ps at 3 pipes and +2.9 ps at 4 pipes, under the 5 ps
  and 7 ps margins of the routed repair, because the reroute after the
  repair moved it.
