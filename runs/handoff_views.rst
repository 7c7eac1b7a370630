Hand-off views of run 7
=======================

``make views`` was rebuilt to write the views from run 7's final database
and sign-off's parasitics without rerunning the flow, and to check them.
The first builds showed three faults in the views that the old target
wrote, and one in the timing models that the new target wrote before its
constraints were filtered.

Abstract
--------

``write_abstract_lef -bloat_occupied_layers`` covers each occupied layer
with one box from y = 2.137 um to the top edge. That box leaves the strip
along the south edge open and lies over the pins, and the implant layers
come with it. The new abstract check reads on the old LEF::

   check_abstract: FAIL: site None, expected asap7sc7p5t
   check_abstract: FAIL: layers other than M1 to M7: LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP
   check_abstract: FAIL: 339.8471 um2 of M1 neither obstructed nor pin
   check_abstract: FAIL: obstructions on M4 cover 2.5728 um2 of pins
   check_abstract: FAIL: obstructions on M7 cover 8193.0537 um2 of pins

``scripts/views_abstract.py`` now replaces those obstructions by the die
less the pin shapes on each of M1 to M7 and adds the row site. The check
then passes, and fails on each of five damaged copies::

   check_abstract: 1091 netlist ports, 1091 signal pins
   check_abstract: signal pins by edge: east 579, north 293, west 219
   check_abstract: M7: 217 obstruction boxes, open 0.0000 um2, over pins 0.0000 um2
   check_abstract: PASS
   views: the abstract check failed the copy with damage missing_pin, as it should: check_abstract: FAIL: port rec_avg_luma[0] of the netlist has no pin
   views: the abstract check failed the copy with damage wrong_side, as it should: check_abstract: FAIL: pin rec_avg_luma[0] at [158.83, 314.348, 159.03, 314.38] is off the west edge
   views: the abstract check failed the copy with damage above_m7, as it should: check_abstract: FAIL: layers other than M1 to M7: M8

Timing models
-------------

The old models were written from the flow's SDC, which drives every input
through ``BUFx2_ASAP7_75t_R``. ``write_timing_model`` counts that driver
into every arc, so the old slow model asked for 22.7 ps more setup and
24.4 ps more hold at ``rec_pred_luma[0]`` than the block needs.

The new models are written from the functional SDC without
``set_driving_cell``. A first build kept ``set_load``, and the comparison
with the routed block failed on every output::

   check_timing_model: slow: largest latest difference 28.37 ps (bound 5 ps)
   check_timing_model: FAIL: alf_data[0] latest: model 685.91 ps, routed 657.85 ps

``write_timing_model`` sets the port loads aside, but on parasitics that
are already read the delays keep the 10 fF load, and the model's load
table then adds it a second time. Without ``set_load`` the model's
clock-to-output arc at 10 fF came within 1.4 ps of the routed block.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Difference, model less routed block
     - Old views
     - With ``set_load``
     - Now
   * - ``rec_pred_luma[0]`` setup, SS
     - +22.7 ps
     - 0.00 ps
     - 0.00 ps
   * - Latest clock-to-output, largest of 16 outputs, SS
     - not measured
     - +28.4 ps
     - 1.30 ps
   * - Latest clock-to-output, largest of 16 outputs, FF
     - not measured
     - not run
     - 1.35 ps

``alf_data[0]``'s arc at its lowest load fell from 366.4 to 353.8 ps in
the fast model.

Result
------

``make views`` passes on run 7 in about 5 minutes with 2 threads::

   check_gds_layers: PASS: no shape above M7 in build/handoff/gavle_lmcs.gds
   check_timing_model: slow: largest setup difference 0.00 ps (bound 5 ps)
   check_timing_model: slow: largest hold difference 0.00 ps (bound 5 ps)
   check_timing_model: slow: largest latest difference 1.30 ps (bound 5 ps)
   check_timing_model: slow: widest spread of clock-to-output over 617 outputs 95.90 ps, at alf_valid[0]
   check_timing_model: fast: largest latest difference 1.35 ps (bound 5 ps)
   check_timing_model: fast: widest spread of clock-to-output over 617 outputs 42.83 ps, at alf_valid[0]
   views: PASS

The models hold only the latest clock-to-output arrival, so the earliest
is not held to the bound. The spread above is the hold margin that the
parent sees and the block does not have, which the integration notes
state. Setup and hold at the inputs agree to 0.01 ps, as both sides take
the same margins from the same delays. The comparison therefore finds a
model written with other constraints, libraries or parasitics, not a
fault of the timer's model writer.
