Design review record
====================

The plan was reviewed before design work by reviewers who had no part in
it, working concrete cases through it. A second set of cases came from a
later reading of the plan. Each row gives the failing case, its severity,
the fix, and the test or run that covers it. A row stays open until that
test or run exists and passes. Bench runs are named as in
``design.json`` (``+test=NAME``).

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A picture record, then a later APS for the same ALF identifier,
       arrive before the pipe takes its binding. With counts in the
       descriptor the picture bound the later APS.
     - high
     - The parser puts a picture record into the APS stream. The version
       manager writes the pipe's next binding at that record, in stream
       order.
     - bench ``versions``; message model in ``make model``
   * - DR-2
     - A picture's first sample arrives before its table is loaded, and a
       stale table maps the whole picture.
     - high
     - ``rec_pic_ready`` per pipe. A start while it is low sets
       EARLY_START and the picture passes unmapped.
     - bench ``pictures``, and ``meetings`` for a start in each cycle of
       its own table load
   * - DR-3
     - An LMCS version became current at the APS's last input word, before
       its derived words were written.
     - high
     - A version becomes current only after ingest's last bank write for
       it.
     - bench ``versions``
   * - DR-4
     - Inter luma needs a forward and an inverse operation per sample, so
       one operation per lane per cycle gave no margin.
     - high
     - Each luma lane has a forward and an inverse path.
     - bench ``workload`` (FIGURE luma_per_cycle_min)
   * - DR-5
     - All macros in the southern half gave about 5.2% static drop.
     - high
     - Macro rows alternate with pipe bands, bump pads on M7, dense M5 over
       the macros, gated SRAM clocks, three M7 and M6 strap pairs at each
       bump, M6 packed over the macro rows.
     - signoff ``ir`` in run 6 (2.54% and 2.55%), ``make ir-bumps`` with
       one point per bump (4.65% and 4.62%)
   * - DR-6
     - Ungated SRAM clocks cost about 2.7 mW per macro.
     - medium
     - A clock gate in each SRAM wrapper, enabled by the chip enable.
     - signoff ``power``; bench reads and writes through the gates
   * - DR-7
     - Transfers in the first cycles after a reset were lost.
     - medium
     - ``ahb_hresetn`` is synchronous and unsynchronized.
       ``rec_pic_ready`` stays low through the core reset.
     - bench ``resets``
   * - DR-8
     - A reset of one domain changed the crossing's held registers
       mid-transfer.
     - medium
     - Address and data holding registers have no reset. Only request,
       acknowledge and state are reset.
     - bench ``crossing``
   * - DR-9
     - A core reset alone put the APS counts out of step with the parser.
     - medium
     - Binding no longer uses counts. The parser resends every APS after a
       core reset.
     - bench ``resets``
   * - DR-10
     - The placed-cell estimate left out hold buffers.
     - medium
     - The budget counts them. SRAM clock pins hang on the register tree.
     - placed count in runs/
   * - DR-11
     - The cell area could not hold scan flip-flops and reset gates.
     - medium
     - Only control state is reset. The outline is sized from the
       scan-inserted netlist.
     - floorplan check script
   * - DR-12
     - The stage budget of 850 ps ignored flip-flop overhead.
     - low
     - The budget is 770 ps of logic per stage.
     - placed timing at the slow corner
   * - DR-13
     - ``cells = 100000`` allows 150,000 synthesized cells.
     - low
     - Not adopted. The limit is signoff's ceiling. The size target is held
       by the placed-cell count and the choice of ``NUM_PIPES``.
     - placed count in runs/

Second set of cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - A slice without LMCS in a picture with LMCS was mapped, because the
       west port carried no per-sample enable.
     - high
     - ``rec_pred_map_en`` and ``rec_recon_map_en`` travel with the
       samples. A low enable passes that pair unmapped.
     - bench ``pictures``
   * - SR-2
     - A picture record right behind an APS bound the old version while
       ingest was still deriving.
     - high
     - Ingest takes one message at a time. A record is processed only
       after every earlier APS is committed or rejected.
     - bench ``versions``; both models
   * - SR-3
     - A picture start while the old picture's reconstruction was still
       arriving switched the table for both paths.
     - medium
     - ``rec_pic_start`` is allowed only after the old picture's last
       sample on all five sample inputs. The integration notes state the
       rule and the bench asserts it on its own stimulus.
     - bench assertion on every run
   * - SR-4
     - With LmcsMaxBinIdx below 15, a search over all 15 pivots took a
       sample above the last used pivot to bin 15 instead of bin
       LmcsMaxBinIdx + 1.
     - high
     - LmcsMaxBinIdx is held in both table copies. The inverse and chroma
       searches end at LmcsMaxBinIdx + 1, as ITU-T H.266, clause 8.8.2.3
       (Identification of piecewise function index process for a luma
       sample) does.
     - bench ``pictures``
   * - SR-5
     - After one early picture start, every later picture used its
       predecessor's table.
     - high
     - Each early start discards the next table that arrives and
       releases its version before ``rec_pic_ready`` rises again.
     - bench ``pictures`` and ``meetings``

Four-pipe derivative
--------------------

The plan for ``gavle_lmcs_p4``, the same design at four pipes on an
outline of its own, was reviewed in the same way. Bench runs of the
derivative are named as in ``design_p4.json``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-14
     - Extra read stages to the fourth band would break the read port's
       fixed latency (a word at grant + 5, long-picture words at take +
       7), the descriptor take cycle and the version manager's hand-off
       cycles, which the bench checks.
     - high
     - No latency changes. The read port's response registers and the
       ROM are placed by distance to all four fetch units, or the far band
       gets a copy of a register, never a stage.
     - bench ``p4_streams`` and ``p4_long_picture``; read-port,
       descriptor and version-manager paths to pipe 3 at the first
       placement (runs/derivative_p4.rst)
   * - DR-15
     - The case generator rewrote the bench's size package and wrote
       under the 3-pipe run names, so the 4-pipe cases would overwrite
       the 3-pipe bench's.
     - medium
     - The generator takes the pipe count and output folder as arguments
       and writes nothing under tb/. The derivative has its own run names,
       case folders and size package.
     - both benches from one checkout, and ``signoff lock``, in CI
   * - DR-16
     - Moving a macro row against the fixed 40 um bump grid puts an LMCS
       macro about 40 um from its bump while a fourth pipe's current
       flows through the same 16 feed points per rail.
     - medium
     - From 4 pipes on, each macro row moves against the bump grid until
       no macro centre lies farther than 34 um from the nearest bump of
       either rail, as in release 1.1's LMCS stack.
     - IR estimate on the first floorplan, and sign-off's ``ir`` in the
       first full pass (runs/derivative_p4.rst)
   * - DR-17
     - ``make size-check`` held every configuration to the 3-pipe plan
       and to the pipe count nearest 50,000 placed cells, so it would
       fail at 4 pipes by design.
     - low
     - The check reads the plan and pipe count of the configuration it
       checks. The derivative's count of 4 follows requirement 1.
     - ``make size-check`` for both configurations, and on a damaged count
   * - DR-18
     - The derivative's outline was to be locked before any 4-pipe
       netlist had been measured, and an outline goal that is wrong
       cannot be corrected later.
     - low
     - Taken in part. The outline is sized from the first scan-inserted
       4-pipe netlist, and the die-area goal follows that measured
       outline.
     - floorplan check script; the outline in runs/derivative_p4.rst
