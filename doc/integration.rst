Gavle-LMCS integration notes
============================

Gavle-LMCS sits between reconstruction and the in-loop filters of the
decoder. Each of its three frame pipes takes one picture in flight from
reconstruction on the west edge and hands the mapped samples to
deblocking and the filter coefficients to the ALF on the east edge. The
parser feeds it APS messages, picture records and slice descriptors from
the north, and software reads its status over AHB-Lite. These notes give
what you need to place, connect, time and power the block in the SoC. The
ports, formats and registers are given in the interface specification.

Every figure below names the run that made it. Run 13 is release 1.1:
its ``make signoff`` ends in SIGNOFF PASS with every project check
passed, and the views that it built are the ones to integrate.

Block and pins
--------------

The block is a hard macro of 159.03 x 318.06 um (CLASS BLOCK, site
``asap7sc7p5t``), with its routing and supplies on M1 to M7 and nothing
above M7. Every pin lies on the die's edge. The pin plan assumes R0, with
the west edge facing reconstruction, the east edge the loop filters and
the north edge the parser and the fabric.

.. list-table::
   :header-rows: 1
   :widths: 12 34 10 12 32

   * - Edge
     - Ports
     - Pins
     - Layers
     - Placement
   * - West
     - ``rec_*``
     - 219
     - M4, M6
     - 73 per pipe, level with the pipe's band
   * - East
     - ``dbk_*``, ``alf_*``
     - 579
     - M4, M6
     - 193 per pipe, level with the pipe's band
   * - North
     - ``aps_*``, ``desc_*``, ``clk``, ``rst_n``, ``test_mode``,
       ``scan_en``, ``ahb_*``, ``hclk``
     - 261
     - M5
     - in that order from west to east
   * - North
     - ``scan_in``, ``scan_out``
     - 32
     - M7
     - above the strip of the core that each chain covers
   * - Core
     - ``VDD``, ``VSS``
     - 25 straps each
     - M7
     - 0.544 um straps over the full core height

Pipe 0 is the northern band, pipe 2 the southern one. The abstract
obstructs M1 to M7 over the whole die except the pin shapes, so no SoC
wire can cross the block. Route to the west and east pins beside the
block, and to the north pins from above its north edge.

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 22 24

   * - Clock
     - Function
     - Insertion at SS, min to max
     - Insertion at FF, min to max
     - Mean register arrival, SS and FF
   * - ``clk``
     - 1.0 GHz in functional mode, 100 MHz in scan shift
     - 359 to 464 ps
     - 223 to 293 ps
     - 447 and 268 ps
   * - ``hclk``
     - 400 MHz in functional mode, 100 MHz in scan shift, with no
       phase relation to ``clk``
     - 157 to 179 ps
     - 89 to 100 ps
     - 222 and 115 ps

The insertion delays are the rising-edge clock tree paths of the timing
models of run 16, from an ideal edge at the pin. The mean register
arrival is sign-off's for run 16, which drives the clock pin through
``BUFx2_ASAP7_75t_R`` as the SDC does, so it includes that buffer.
Balance the SoC's tree to these insertion delays. The spread between
minimum and maximum is the skew inside the block, which the timing
models already hold.

Each port's budget is the part of the cycle that the logic outside the
block may take. It counts from the mean clock arrival at the block's
registers, so an input with a 400 ps budget must be stable at the pin
400 ps after the clock edge at the block's registers. The timing models
give the same requirement as setup and hold arcs against the clock pin.

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 36

   * - Ports
     - Clock
     - Budget
     - Note
   * - ``rec_*`` inputs, ``rec_pic_ready``
     - ``clk``
     - 400 ps
     - valid only, no ready
   * - ``dbk_*``
     - ``clk``
     - 400 ps
     -
   * - ``alf_*``, ``alf_ready``
     - ``clk``
     - 450 ps
     - valid and ready
   * - ``desc_*``, ``desc_ready``
     - ``clk``
     - 500 ps
     -
   * - ``aps_*``, ``aps_ready``
     - ``clk``
     - 550 ps
     -
   * - ``ahb_*``, ``ahb_hresetn`` included
     - ``hclk``
     - 1250 ps
     -
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - ``clk`` (chain 15 ``hclk``)
     - 40% of the period
     - ``scan_en`` timed in scan shift
   * - ``rst_n``
     - none
     - 1 ns
     - from the pin to the synchronizer

Each input is timed with a ``BUFx2_ASAP7_75t_R`` driver and each output
with 10 fF of load. Keep within those, or time the ports with your own.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 28 54

   * - Reset
     - Minimum length
     - Note
   * - ``rst_n``
     - 16 ``clk`` cycles and 8 ``hclk`` cycles, with both clocks
       running
     - asynchronous at the pin, so it may rise and fall at any time.
       The core leaves reset two or three ``clk`` cycles after it rises.
   * - ``ahb_hresetn``
     - 4 ``hclk`` cycles
     - synchronous to ``hclk``, like the other AHB inputs
   * - both
     - the longer of the two
     -

Either reset may be applied alone. While the core is in reset, the AHB
slave answers every transfer with ERROR, and ``aps_ready``,
``desc_ready``, ``rec_pic_ready``, the east valids and ``alf_valid`` are
low. After ``rst_n`` rises, the slave answers ERROR for about 5 more
``hclk`` cycles, until it sees the core ready. Wait for an OKAY read of
the ID register before you rely on the registers. An AHB reset leaves the
core running. After a core reset, resend every APS that later pictures
use, because a core reset frees every version. A picture bound before
that runs with its LMCS disabled and its APS filters missing, which sets
LMCS_MISSING and FETCH_MISSING_APS. Ingest takes the first word after a
core reset as the first word of a message, so resume the APS stream at a
message boundary.

Interface rules
---------------

The block cannot check the following rules, or can only flag them, so the
SoC must keep them.

- Send every LMCS APS and ALF APS in bitstream order. Send a picture's
  record in the same APS stream, after the last APS of its picture unit
  and before the next picture unit's first APS. The record names the pipe
  that reconstructs the picture. A picture binds
  the versions that are current at its record, so a later APS never
  changes what an earlier picture sees.
- Keep delivering descriptors while ``aps_ready`` is low. The APS stream
  stalls when no version slot is free or when a pipe's next binding is
  still occupied, and only descriptor progress (``PIC_START`` and
  ``PIC_END``), picture starts in reconstruction and the table loads
  that follow them release those. Holding the descriptors back until the
  APS stream moves deadlocks the block.
- Give each picture on its pipe's descriptor stream as ``PIC_START``, its
  CTB descriptors and ``PIC_END``, for every picture that has a record.
- Present ``rec_pic_start`` only after the old picture's last sample on
  all five sample inputs (two prediction and two reconstruction luma
  inputs and the chroma residual). Every sample of the start cycle and
  after it belongs to the new picture. The block cannot check this rule.
- Present ``rec_pic_start`` only while ``rec_pic_ready`` is high. An
  early start sets EARLY_START and its picture passes unmapped.
- Drive ``rec_pred_map_en`` and ``rec_recon_map_en`` from the slice's
  ``sh_lmcs_used_flag``, and ``rec_chroma_scale_en`` from the slice's
  chroma scaling flag and the transform block's size.
- Present ``rec_unit_start`` with the averaged neighbouring luma at the
  first chroma sample of each 64x64 unit, including the first unit of
  every picture, or that unit's chroma takes the previous unit's scale.

The west port has no ready. Each pipe takes two prediction, two
reconstructed luma and one chroma sample in every cycle, and every sample
leaves on the east edge exactly 8 cycles later. The forward-mapped
prediction (``dbk_pred_valid``, ``dbk_pred_luma``) also leaves on the east
edge with the same latency, so route it from there to the reconstruction
adder.

Power
-----

The package feed points are taken to lie on a 40 um grid on M7, VDD and
VSS alternating in both directions, starting 20 um from the die's
lower-left corner, which gives 16 points for each rail. The block's IR
analysis assumes that each bump lands on a 10 um square pad that
connects every M7 strap of its rail under it. The block places three M7
straps of each rail under every pad, 3.6 um apart. The package design must
confirm this pad size.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - VDD
     - VSS
   * - Static drop, 10 um pads (limit 3%)
     - 2.59%
     - 2.61%
   * - Static drop, one point per bump
     - 4.72%
     - 4.69%

Both drops are sign-off's for run 16, the second from ``make ir-bumps``.
Without the pad, one point per bump breaks the 3% limit, so the pad is
needed. The limit is the block's share. If the SoC's grid adds its own
drop, the two share the SoC's limit.

The block draws 107.0 mW in run 16, from sign-off's power analysis with
the switching activity of the testbench's sustained workload, in which
every pipe takes 2 luma and 1 chroma samples per cycle. Of that, the 20
SRAM macros take 83.6 mW.

Test
----

The block has 16 scan chains, with scan flip-flops that have only an
inverted output, so a chain inverts where it has an odd number of
inverting stages. Drive ``test_mode`` high during scan test, which enables
every clock gate and bypasses the reset synchronizer so that ``rst_n``
acts directly. ``test_mode`` is 0 in functional mode. It is high only for
scan test, where the block's function is not specified. The SRAMs are not
on the chains. The chain lengths below
are from the scan shift simulation of run 16's routed netlist, which
shifted every bit through each chain.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Clock
     - Flip-flops
     - Polarity from ``scan_in`` to ``scan_out``
   * - 0, 1, 3, 5, 6, 8, 10, 11, 13
     - ``clk``
     - 922 each
     - straight
   * - 2, 4, 7, 9, 12, 14
     - ``clk``
     - 921 each
     - inverting
   * - 15
     - ``hclk``
     - 63
     - inverting

Hand-off views
--------------

``make views`` builds the views from the flow's final database and
sign-off's parasitics of the same layout, without rerunning the flow,
and checks them. It fails if ``6_final.odb`` or the parasitics are
missing, or if the parasitics are older than the database.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``gavle_lmcs.gds``
     - the layout with cells and macros merged, checked for shapes above
       M7
   * - ``gavle_lmcs.lef``
     - the abstract: size, site, pins, and M1 to M7 obstructed over the
       whole die except the pins
   * - ``gavle_lmcs_slow.lib``, ``gavle_lmcs_fast.lib``
     - the functional-mode timing models at SS (0.63 V, 100 C) and FF,
       with the latest clock-to-output arrival of each output
   * - ``gavle_lmcs_slow_min.lib``, ``gavle_lmcs_fast_min.lib``
     - the same models with the earliest clock-to-output arrival of each
       output, for hold
   * - ``gavle_lmcs.v``
     - the final netlist
   * - ``gavle_lmcs_slow.spef``, ``gavle_lmcs_fast.spef``
     - sign-off's extracted parasitics at SS and FF
   * - ``gavle_lmcs_func.sdc``, ``gavle_lmcs_shift.sdc``
     - the constraints of the functional and scan shift modes as signed
       off

Each timing model is written in a session that reads only its corner's
Liberty and parasitics, from the functional constraints without the
input driver and the output load, which the parent gives. The model has
no derate and no clock uncertainty, so apply yours at the top, including
the larger derate that the SRAMs' typical-only views need. The SPEF of
the two corners is the same, because the cut platform has one set of
extraction rules. The constraints source the sign-off command's SDC helper
(``/opt/signoff/sdc.tcl``), which places each budget at the mean clock
arrival.

Each corner has two models of the same cell. The latest model gives each
output's latest clock-to-output arrival, for setup, and the earliest
model gives its earliest arrival, for hold. Their setup, hold and clock
tree arcs are the same. Read the latest model for max paths and the
earliest one for min paths. In OpenSTA and OpenROAD, after
``define_corners ss ff``, that is::

   read_liberty -corner ss -max gavle_lmcs_slow.lib
   read_liberty -corner ss -min gavle_lmcs_slow_min.lib
   read_liberty -corner ff -max gavle_lmcs_fast.lib
   read_liberty -corner ff -min gavle_lmcs_fast_min.lib

A top that reads the latest model alone times hold on the paths that
leave the block from the latest arrival. In run 16 that is up to 78.5 ps
late at SS (``ahb_hreadyout``) and 35.8 ps at FF (``ahb_hresp``), with
10 fF, over the 633 outputs with a clocked path. OpenSTA does not serve min paths from a
second arc in the same model, so the earliest arrivals come in a model of
their own.

``write_timing_model`` writes only the latest arrival. The session that
writes it then times every output's latest and earliest arrival, rising
and falling, from the clock pin without derates, as that command does.
It writes the earliest model as a copy of the latest one in which each
clock-to-output delay table is moved by the difference. The output slew
tables stay those of the latest path. OpenSTA pairs the two models arc by
arc, and where the earliest model lacks an arc, it warns (STA-1111) and
times that arc's min paths from the latest model.

The arrivals of run 16 by group, from the clock pin with no load outside
the block, are as follows.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Outputs
     - Earliest to latest, SS
     - Earliest to latest, FF
     - Widest spread of one output, SS and FF
   * - ``rec_pic_ready``
     - 655 to 808 ps
     - 378 to 469 ps
     - 46.5 and 25.9 ps
   * - ``dbk_*``
     - 530 to 747 ps
     - 309 to 422 ps
     - 37.0 and 20.2 ps
   * - ``alf_*``
     - 526 to 767 ps
     - 305 to 460 ps
     - 48.9 and 27.6 ps
   * - ``desc_ready``
     - 572 to 642 ps
     - 326 to 381 ps
     - 27.8 and 16.1 ps
   * - ``aps_ready``
     - 559 to 590 ps
     - 326 to 341 ps
     - 26.0 and 14.4 ps
   * - ``ahb_*`` (``hclk``)
     - 279 to 449 ps
     - 147 to 228 ps
     - 78.5 and 35.8 ps
   * - ``scan_out``
     - 269 to 774 ps
     - 142 to 453 ps
     - 44.5 and 26.3 ps

The views are checked as follows.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - What it does
   * - GDS layers
     - ``make gds-check`` on the copy, which fails on any shape above M7
   * - Abstract
     - ``scripts/check_abstract.py`` reads the LEF back and fails on a
       netlist port without a pin, a pin off its planned edge or layer,
       a layer other than M1 to M7, a size other than the die's, or an
       obstruction that leaves routing open or covers a pin. It is run on
       five damaged copies (``tests/cases/damage_abstract.py``), and
       ``make views`` fails unless it fails on each.
   * - Timing models
     - ``scripts/check_timing_model.py`` times up to three ports of each group
       (west inputs and ``rec_pic_ready``, east outputs, the ALF stream
       both ways, APS, descriptors, AHB on ``hclk``) from each corner's
       two models in a wrapper, read with ``-max`` and ``-min``, and from
       the routed netlist with its parasitics at the same corner. It fails
       on a setup, hold, latest-arrival or earliest-arrival difference
       over 5 ps, and on an arc of the latest model that the earliest one
       lacks. It is run once more with the slow latest model in place of
       the earliest one, and ``make views`` fails unless it fails there.

In run 16 every check passed. The largest differences between the models
and the routed block were 0.00 ps (SS) and 0.00 ps (FF) in setup and
hold, 1.31 ps (SS) and 1.37 ps (FF) in the latest clock-to-output
arrival, and 1.32 ps (SS) and 1.34 ps (FF) in the earliest. With the
slow latest model in place of the earliest one, the check failed on all
16 outputs that it times, by up to 63.8 ps (``ahb_hresp``). The figures
of this section come from ``scripts/integration_figures.py`` and the
model check's logs.

Four-pipe derivative
--------------------

The derivative ``gavle_lmcs_p4`` is the same block with four pipes. Its
ports have the same names and are four pipes wide, and its port budgets,
resets, interface rules and test ports are those above. What differs is
below. The figures are from run 17, whose views ``make PIPES=4 views``
wrote to ``build/handoff_p4`` with every check above passed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 3 pipes
     - 4 pipes
   * - Die
     - 159.03 x 318.06 um
     - 167.94 x 335.88 um
   * - West pins (``rec_*``), M4 and M6
     - 219, 73 per pipe
     - 292, 73 per pipe
   * - East pins (``dbk_*``, ``alf_*``), M4 and M6
     - 579, 193 per pipe
     - 772, 193 per pipe
   * - North pins on M5
     - 261
     - 295 (``desc_*`` 34 per pipe)
   * - Scan pins on M7, north edge
     - 32
     - 32
   * - Feed points, 40 um grid on M7
     - 16 a rail
     - 16 a rail
   * - ``clk`` insertion at SS, min to max
     - 359 to 464 ps
     - 405 to 537 ps
   * - ``clk`` insertion at FF, min to max
     - 223 to 293 ps
     - 249 to 326 ps
   * - ``hclk`` insertion at SS and FF
     - 157 to 179 and 89 to 100 ps
     - 157 to 178 and 89 to 100 ps
   * - Mean register arrival of ``clk``, SS and FF
     - 447 and 268 ps
     - 471 and 287 ps
   * - Static drop VDD and VSS, 10 um pads
     - 2.59% and 2.61%
     - 2.73% and 2.49%
   * - Static drop, one point per bump
     - 4.72% and 4.69%
     - 4.88% and 4.55%
   * - Power on the sustained workload
     - 107.0 mW
     - 113.5 mW, 83.9 mW of it in the SRAMs
   * - Scan chains
     - 15 of 921 or 922 on ``clk``, 63 on ``hclk``
     - 15 of 1,165 or 1,166 on ``clk``, 67 on ``hclk``

Each pipe's west and east pins are level with its band. From north to
south the bands span 264.06 to 333.72 um (pipe 0 and the shared units),
181.98 to 217.74 um, 95.31 to 135.66 um and 2.16 to 48.99 um, with the
three macro rows between them. The derivative's macro rows sit 5.1 and
5.7 um further north than the band weights alone would put them, so that
every macro lies within 34 um of a bump of each rail.

What was not checked
--------------------

- The earliest model moves each clock-to-output table by one difference,
  taken at the block's own load, and keeps the latest path's output slew.
  At other loads, and in the slew that it hands the next stage, it
  follows the latest path's input slew at the output driver.
- The model's input arcs are single values, taken with an ideal edge at
  the pin, so they do not follow a slow driver's slew.
- Only the functional mode has a timing model. Time scan shift flat.
- The timing check compares 31 ports at each corner, up to three of each
  group, not every port. Only the check that the earliest model has every
  arc of the latest one covers every output. The damaged copy was timed
  at SS only.
- The abstract carries no antenna data.
- The SRAM macros have typical-only timing and power views. Every
  figure that rests on them, the power, the drop and timing through the
  macros, is an estimate.
- The abstract check compares pins with their planned edge and layer, not
  with their position along the edge. The GDS was checked for layers
  only. DRC and LVS of the block are sign-off's, in the run that made
  the views.
