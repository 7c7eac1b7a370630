Gavle-LMCS specification
========================

Gavle-LMCS applies VVC luma mapping with chroma scaling (LMCS) to the
sample streams of the pictures that the decoder keeps in flight, and keeps
the versioned store of adaptive loop filter (ALF) and LMCS parameters that
those pictures use. It is one flat block, ``gavle_lmcs``, built for ASAP7
with the metal stack cut to M7. The core clock ``clk`` runs at 1.0 GHz at
the slow corner (SS, 0.63 V, 100 C), and the register interface runs on
the 400 MHz fabric clock ``hclk``.

The block has one frame pipe for each picture in flight. The parameter
``NUM_PIPES`` sets the number of pipes, from 3 to 5, and is 3 in this
design. Three pipes, the fewest that the block accepts, come nearest the
requirements' estimate of about 50,000 placed cells. The plan is 70,000
cells at the start of placement, derived unit by unit in the section Size
below, and run 13 routed 74,550. Each pipe sustains 2 luma and 1 chroma
samples per cycle, so the throughput scales with the pipe count. Each identifier keeps
``NUM_PIPES + 1`` versions of its parameters, so that every pipe can hold
one version while the parser writes a new one. In this document P stands
for ``NUM_PIPES``. The same RTL at four pipes, the requirements' planned
count, is the derivative ``gavle_lmcs_p4``, which the section Four-pipe
derivative describes.

The ports, registers and message formats are given in the interface
specification, and the rules for the SoC in the integration notes.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Unit (module)
     - Copies
     - Job
   * - Luma lane (``gavle_luma_lane``)
     - 2 per pipe
     - A forward path maps inter-prediction luma into the mapped domain
       and an inverse path maps reconstructed luma back. Each path takes
       one sample per cycle.
   * - Chroma lane (``gavle_chroma_lane``)
     - 1 per pipe
     - Scales each chroma residual by the factor that the averaged
       neighbouring luma of its 64x64 unit selects.
   * - LMCS table (``gavle_lmcs_table``)
     - 1 per pipe
     - Holds the picture's 16-bin model in flip-flops, as an active copy
       that the lanes read and a shadow copy that is loaded for the next
       picture.
   * - Picture control (``gavle_picture_control``)
     - 1 per pipe
     - Takes the pipe's next binding, loads the shadow copy over the read
       port, raises ``rec_pic_ready`` and swaps the copies at the
       picture's first sample.
   * - Fetch unit (``gavle_fetch``)
     - 1 per pipe
     - Sends the ALF each CTB's luma, chroma and cross-component filters
       on a 128-bit valid/ready stream.
   * - Ingest unit (``gavle_ingest``)
     - 1
     - Reads the APS stream, derives LMCS pivots and scale factors,
       expands ALF luma filters to 25 classes, writes the banks and passes
       picture records to the version manager.
   * - Version manager (``gavle_version_manager``)
     - 1
     - Allocates, commits, binds and frees the versions of the 12
       identifiers.
   * - Shared read port (``gavle_read_port``)
     - 1
     - Arbitrates one 128-bit bank read per cycle between the fetch
       units and picture controls, and takes ingest's writes.
   * - Banks (``gavle_alf_bank``, ``gavle_lmcs_bank``)
     - 8 ALF, 4 LMCS
     - SRAM wrappers with their clock gates and pipeline registers.
   * - Fixed-filter ROM (``gavle_alf_fixed_rom``)
     - 1
     - The standard's 16 fixed luma filter sets, served as a ninth bank.
       It is generated from the reference model's tables.
   * - Register block (``gavle_ahb_slave``, ``gavle_reg_file``)
     - 1
     - An AHB-Lite slave on ``hclk`` that crosses each transfer to a
       register file on ``clk``.

Sample pipeline
---------------

Every sample path has a fixed latency of exactly 8 core cycles and no
back-pressure. A sample that the west pins present in cycle n is driven
on the east pins in cycle n + 8, and the picture start marker travels with
the same latency. Valids and markers are reset, and the data registers
behind them are not.

.. list-table::
   :header-rows: 1
   :widths: 8 32 28 32

   * - Stage
     - Inverse path
     - Forward path
     - Chroma lane
   * - S0
     - input register at the west pins
     - input register
     - input register
   * - S1
     - compare with pivots 1 to 15, limit the bin to LmcsMaxBinIdx + 1,
       read the bin record
     - bin index from the top 4 bits, read the bin record
     - on a unit start, search the averaged luma and load its chroma
       scale into the held-scale register
   * - S2
     - difference from the pivot, partial products
     - offset in the bin, partial products
     - magnitude of the residual, partial products
   * - S3
     - carry-save reduction
     - carry-save reduction
     - carry-save reduction
   * - S4
     - final adder, with the rounding constant and 64 times the bin
       added as a multiplier row
     - final adder, with the pivot and rounding constant as a row
     - final adder, with the rounding constant as a row
   * - S5
     - clip to 0 to 1023
     - register
     - restore the sign
   * - S6
     - transport toward the east side
     - transport
     - transport
   * - S7
     - output register at the east pins
     - output register
     - output register

A stage has 1000 ps. Setup uncertainty takes 30 ps, and the 5% late
derate turns the remaining 970 ps into about 924 ps of nominal delay. The
scan flip-flop's clock-to-output (about 115 ps) and setup (about 40 ps)
then leave about 770 ps of logic per stage at the slow corner. The west
input and east output stages have 600 ps between pin and register, since
the port budgets take 400 ps of the cycle outside the block. S6 is a
spare transport stage that lets the result cross the pipe's band to the
east pins. Synthesis of one pipe alone, with plain flip-flops and no
wires, left the least slack in the inverse S1 and S2, whose logic took
about 685 ps of the 770 ps budget.

The table is read in S1 only. The active copy is loaded from the shadow
copy at the clock edge that takes a legal picture start into S0, so the
S1 lookup of that sample in the next cycle already sees the new table.
Samples of the old picture that are past S0 keep the old values, and no
sample of the new picture sees them. The chroma lane takes the held scale
as a sample leaves S1, so a new 64x64 unit never changes the scale of a
sample in flight. A unit start applies to the chroma sample of its own
cycle and to later ones.

A path passes its sample unchanged by substituting an identity record in
S1 (pivot 64 times the bin, scale and inverse scale 2048, chroma scale
2048), so the arithmetic returns its input and no raw copy travels down
the pipe.

LMCS arithmetic
---------------

The block uses 10-bit samples and 16 bins of 64 input codewords each
(OrgCW = 64). Ingest derives the model from an LMCS APS as in ITU-T H.266,
clause 7.4.3.19 (Luma mapping with chroma scaling data semantics). For
bin i, with its codeword count lmcsCW[i] (0 outside lmcs_min_bin_idx to
LmcsMaxBinIdx), the block stores these values.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Value
     - Derivation
   * - LmcsPivot[i]
     - 0 for i = 0, then LmcsPivot[i] + lmcsCW[i] for i + 1
   * - ScaleCoeff[i]
     - (lmcsCW[i] * 2048 + 32) >> 6, which is lmcsCW[i] * 32
   * - InvScaleCoeff[i]
     - 0 when lmcsCW[i] is 0, else 64 * 2048 / lmcsCW[i]
   * - ChromaScaleCoeff[i]
     - 2048 when lmcsCW[i] is 0, else 64 * 2048 / (lmcsCW[i] + lmcsDeltaCrs)

The divisions are integer divisions.

The lanes compute the following. Every shift is arithmetic, and x is the
input sample.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Operation
     - Result
     - Reference
   * - Forward mapping
     - idx = x >> 6, y = LmcsPivot[idx] + ((ScaleCoeff[idx] * (x - 64 *
       idx) + 1024) >> 11)
     - ITU-T H.266, clause 8.7.5.2 (Picture reconstruction with mapping
       process for luma samples)
   * - Bin identification
     - idx = min(c, LmcsMaxBinIdx + 1, 15), where c is the number of j in
       1 to 15 with LmcsPivot[j] <= x
     - ITU-T H.266, clause 8.8.2.3 (Identification of piecewise function
       index process for a luma sample)
   * - Inverse mapping
     - y = Clip1(64 * idx + ((InvScaleCoeff[idx] * (x - LmcsPivot[idx]) +
       1024) >> 11))
     - ITU-T H.266, clause 8.8.2.2 (Inverse mapping process for a luma
       sample)
   * - Chroma scaling
     - s = ChromaScaleCoeff[idx(average)], out = sign(r) * ((\|r\| * s +
       1024) >> 11)
     - ITU-T H.266, clause 8.7.5.3 (Picture reconstruction with luma
       dependent chroma residual scaling process for chroma samples)

Because the pivots of an accepted table never decrease, the compare
results form a thermometer code, and the lane selects the bin at its
edge. The rule gives the same bin as the standard's loop, which starts at
``lmcs_min_bin_idx`` and can end at LmcsMaxBinIdx + 1. A sample at or
above LmcsPivot[LmcsMaxBinIdx + 1] therefore selects the empty bin above
the last used one, whose inverse scale is 0 and chroma scale 2048. Its
inverse result is 64 (LmcsMaxBinIdx + 1), and a chroma residual whose
averaged luma falls there is passed unscaled. Both table copies hold
LmcsMaxBinIdx for this limit.

An accepted table keeps the forward result below 1024 (its codewords sum
to at most 1023) and the scaled chroma magnitude within 8192 (scales are
at most 16384 and residuals at most 1024 in magnitude), so the lanes keep
the forward result to 10 bits and the chroma result to 15 bits without
loss.

A path passes its input unchanged in these cases:

- the picture has no valid table (LMCS is off in its picture record, its
  LMCS identifier had no committed version at the record, it was started
  early, or it came before the first legal start after reset),
- the pair's map enable (``rec_pred_map_en`` or ``rec_recon_map_en``) is
  low,
- for chroma, the picture's chroma residual scale flag is 0 or the
  sample's ``rec_chroma_scale_en`` is low.

Ingest
------

Ingest takes the APS stream through a one-word input register, at most
one word every second cycle, and handles one message at a time as the
version protocol below requires. The header word of an APS or a record
is taken before the version manager has answered, so a claim or binding
that must wait holds ``aps_ready`` low from the word after the header.

For an LMCS APS, ingest collects the five words, checks the codeword
ranges as they arrive, and then derives the 16 bins one after another.
Each bin takes 19 cycles, one to select it, one to load the two restoring
dividers, 16 quotient steps and one to write its record. The two
divisions of a bin run side by side. The sum of the codewords is known
only after the last bin, so an APS that fails that check is aborted after
its words have been written. For an ALF APS, ingest first writes the
header and zeros to all 34 words of the version, and then overwrites them
as the sections arrive. Each chroma or cross-component word is written as
it arrives, and the second word of each luma filter starts one write for
every class that names that filter. The commit follows two cycles after
the last write request.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Message
     - Cycles at the pins from taking its first word, with ``aps_valid``
       held high
   * - picture record, binding free
     - bound at 1, ``aps_ready`` high again at 2
   * - LMCS APS
     - words taken at 0, 4, 6, 8 and 10, ``aps_ready`` high again at 319
   * - LMCS APS with a codeword out of range
     - ``aps_ready`` high again at 14
   * - ALF APS of W words with nf luma filters
     - ``aps_ready`` high again at about 40 + 2 (W - 1), plus 25 + nf when
       luma filters are signalled

Ingest rejects a message that breaks the checks listed in the interface
specification, and stores every other APS as given. It does not check
every constraint that the standard places on a conforming bitstream. It
accepts an ALF APS with no component signalled, more than 25 luma
filters, and cross-component coefficients of any 8-bit value, and it
does not check where the LMCS pivots fall relative to multiples of 32.

Memories
--------

Every identifier has its own bank, so that a write to one identifier
blocks no read of another. A version occupies a fixed block of
words in its bank, starting at the slot number times the words per
version. The word layouts are given in the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 22 30 12 12 24

   * - Bank
     - Macros
     - Word
     - Words per version
     - Words used at P = 3 (4 slots)
   * - ALF identifier 0 to 7
     - two ``fakeram_256x64`` side by side, low and high halves
     - 128 bits
     - 34
     - 136 of 256
   * - LMCS identifier 0 to 3
     - one ``fakeram7_128x64``
     - 64 bits
     - 17
     - 68 of 128
   * - Fixed-filter ROM
     - logic
     - 128 bits
     - 400 words, set * 25 + class
     - read-only

The block therefore holds 16 ``fakeram_256x64`` and 4 ``fakeram7_128x64``
macros, 20 in all. At P = 5 the store keeps 6 versions (204 and 102
words), which still fits. Every macro sits behind a wrapper with a clock
gate whose enable is the macro's chip enable, so a macro is clocked only
on an access.

A bank read takes four cycles from grant to response, as the shared
read port below describes, and the fixed-filter ROM is staged the same
way. The Liberty views of both macros are typical only, so every
timing figure that involves them is an estimate, and the constraints add
10% derate to their arcs.

Version protocol
----------------

The version manager keeps, for each of the 12 identifiers (8 ALF and 4
LMCS), whether it has a current committed version and which slot holds
it. For each slot it keeps a writing bit. It keeps two bindings for each
pipe. The next binding records the versions that the pipe's next picture
will use, and the active ALF binding records those that the fetch unit
reads for the current picture. A slot is held when a next or active
binding names it, and this hold is derived from the bindings rather than
counted.

Normal operation runs as follows.

1. At an APS header, ingest claims a slot for the identifier. The version
   manager grants the lowest slot that is not being written, is not
   current and is held by no binding. If there is none, ``aps_ready``
   stays low until one is released. A next binding holds its ALF slots
   until the fetch unit takes it and its LMCS slot until the picture
   control takes it, and the active binding holds its ALF slots until
   the retire.
2. Ingest writes every word of the version. The slot becomes current
   only with the commit that follows the last bank write, because the
   LMCS pivots and scales need every field of the APS first. The old
   current slot loses that role and is free once no binding holds it. A
   malformed APS aborts, which clears the writing bit and leaves the
   current version as it was.
3. At a picture record in the APS stream, the version manager writes the
   pipe's next binding with the current versions of the 8 ALF
   identifiers and of the picture's LMCS identifier. If the pipe's next
   binding is still occupied, ``aps_ready`` stays low until it frees.
   Binding in stream order means that no later APS can change what a
   picture sees.
4. Once its shadow copy is free, which it is from the previous picture's
   start, the picture control loads the shadow copy from the bound LMCS
   version and then reports the table as taken, which ends the hold on
   that version. With no LMCS version bound, it reports the table as
   taken without a read.
5. At a ``PIC_START`` descriptor the fetch unit takes the ALF part of the
   next binding as its active binding. The next binding is free once both
   the table and the fetch side have taken it. At ``PIC_END`` the fetch
   unit retires the active binding, which releases its ALF versions.

Ingest takes one message at a time in stream order. It accepts the next
message only after the previous one is finished, an APS after its last
bank write and its commit or abort, a picture record after its binding.
A picture record therefore never overtakes an earlier APS.

Every decision in a cycle reads the state registered at the start of
that cycle, and every update lands at the end of it. A commit in cycle t
is seen by a record from cycle t + 1, and a next binding freed in cycle t
can take a record from cycle t + 1. The version manager registers its
answer to a claim, the readiness and the lowest usable slot for the
identifier claimed in that cycle, and answers from that register in the
next cycle while the identifier is unchanged and nothing was granted. A
claim is therefore ready at the earliest in its second cycle, and a slot
released in cycle t can be claimed from cycle t + 2. After a core reset
no claim is ready in the first cycle. This is safe because only a grant
makes a usable slot unusable. A binding names only current slots, and a
commit makes current only a slot that was being written.

Claims, commits and bindings never fall in one cycle, because ingest is
sequential. Releases from several pipes in one cycle are all applied. When the table side and the fetch side of one
pipe take its next binding in the same cycle, both apply and the binding
is free at the end of that cycle. A fetch take and a retire of one pipe
in the same cycle leave the new binding active, although the fetch unit
never issues the two together. A take that finds nothing pending is
ignored.

Every stall of the APS stream is released by progress that needs no APS
stream. A slot is freed by a fetch unit's ``PIC_END`` or a picture
control's table load, and a next binding is freed by a ``PIC_START`` and a
table load, which follows the previous picture's start in
reconstruction. The parser must therefore keep delivering descriptors
while ``aps_ready`` is low.

After a core reset every slot is free, no identifier has a current
version and no binding is valid. The bank contents are kept but are
never read again before they are rewritten.

Protocol models
~~~~~~~~~~~~~~~

The protocol was model-checked in Murphi before the version manager's
RTL was written. ``make model`` runs the models with rumur, outside CI.
Both models have 2 pipes, one ALF and one LMCS identifier and 3 slots,
the smallest size at which claims, bindings and releases collide.

The message model (``model/murphi/version_messages.m``) lets ingest, the
version manager, the picture controls and the fetch units exchange
messages in any order, with a stream queue of 2 items and a parser that
may run 2 pictures ahead of a pipe. A message that a state does not
expect is an error. The cycle model (``model/murphi/version_cycles.m``)
steps the version manager's registers one clock cycle at a time, with
ingest's step and each pipe's table and fetch step or wait in the same
cycle, and with only the stalls that this page states. Both check that
every bound or read version holds the data of the APS that the stream
order gives it (data), that no slot is written while a binding or the
current version names it (ownership), that pictures take their bindings
in record order (order), and that every stalled claim or record resumes
by pipe progress alone (deadlock).

Each model runs once with ALF APS and once with LMCS APS in the stream,
which keeps every run inside two minutes. No run mixes the two
kinds, which share no slot. ``make model`` also plants three faults, a
next binding that does not hold its ALF slot, a binding freed a cycle
late and a retire lost when two pipes retire together, and fails unless
the model catches each. The testbench run ``+test=counterexamples``
drives the situations of these faults at the pins. The late free only
delays a record by a cycle in the RTL, so that run cannot show it.

Neither model found a counterexample against the protocol as written
above, but four of its rules were decided while the models were written.
A next binding taken by both sides in one cycle is freed at that edge,
because freeing it only from the registered flags leaves a binding with
both flags set that is never freed, and the pipe's next record then waits
for ever (the cycle model shows this in 3 cycles, a record with LMCS off
followed by a table discard and a fetch take in one cycle). A next
binding holds only the parts not yet taken, a fetch take wins over a
retire in the same cycle, and the claim answer is registered. Answering
a claim in its own cycle put the claim path at 659 ps against the 400 ps
that ingest allows for it, and the cycle model checks that the registered
answer names a slot that is usable in the grant cycle. The last run of
``make model`` gave these results, and each planted fault was caught.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - States
     - Result
   * - message model, ALF
     - 2,010,064
     - no error
   * - message model, LMCS
     - 516,965
     - no error
   * - cycle model, ALF
     - 255,649
     - no error
   * - cycle model, LMCS
     - 221,446
     - no error

The first message model, with a one-place channel for every message in
both directions, ran past five minutes (65 million states at ten
minutes), so the models leave these out:

- states in which ALF and LMCS versions are live at once, since each run
  carries one kind of APS (the two slot pools share no rule, so no loss
  is expected, but that is a judgement, not a check),
- messages in flight between the pipes and the version manager, which
  the models take as atomic with the pipe's action (only the APS stream
  has a queue, of 2 entries),
- more than 2 pictures per pipe recorded ahead of reconstruction,
- the read port's arbitration and the SRAM latency, and any data beyond
  one value per version,
- deadlock under fairness, since it is checked as reachability of a state
  that resolves the stall,
- the block's 8 ALF and 4 LMCS identifiers and 3 to 5 pipes, which only
  the testbenches cover.

The message model picks any usable slot, and the cycle model the lowest.
Both assume that the parser keeps delivering descriptors, that
reconstruction starts a picture once its table is ready, and that a
fetch unit ends a picture only after reconstruction has started it.

Fetch and the shared read port
------------------------------

For each CTB descriptor the fetch unit sends exactly 30 words to the ALF.
The first is a summary word that the fetch unit forms itself, and the
other 29 are read from the banks: 25 luma class words from the chosen APS
or from a fixed set in the ROM, one filter word for each chroma component
and one cross-component word for each. A component that is disabled or
missing is sent as a zero word and takes no port cycle.

After it takes its active binding at ``PIC_START``, the fetch unit reads
the header word of each bound ALF identifier once into a header cache,
at most 8 reads with an idle cycle after each grant, about 20 cycles per
picture. Unbound identifiers are cached as empty without a read. The
fetch unit accepts CTB descriptors only once the last header has arrived,
and it then judges each component against the cache, so the per-CTB reads
carry no header.

The fetch unit issues a word only while fewer than two words are queued
for the ALF or in flight, so a response always finds room. Words that
need no read travel beside the reads on a tag line with the same
latency, which keeps every word in order without a reorder buffer. Each
of the two credits returns 6 cycles after it is taken (grant, four cycles
of latency, queue, pop), so with ``alf_ready`` high a pipe sends 2 words
in 6 cycles, about 92 cycles per CTB. Under back-pressure the credit
returns in the cycle after its word is taken (``alf_valid`` and
``alf_ready`` both high), so a pipe whose two words wait issues nothing
until the ALF takes one, and it may issue again in the next cycle.
``PIC_END`` is acted on only after every read of the last CTB has
been granted. A granted read samples its macro in the next cycle, the
retire follows at least a cycle after ``PIC_END`` and a claim two cycles
after the release, so a write to a freed slot always reaches the macro
after the last read of it. The version protocol relies on this, since it
takes every release to mean that the pipe reads that version no more.

The shared read port serves 2P requestors, the fetch unit of pipe p as
requestor p and its picture control as requestor P + p. It grants at most
one read per cycle, round-robin from the requestor after the last winner,
with requestor 0 first after reset. A requestor waits at most 2P - 1
grants unless its bank is being written. An ingest write is always
accepted in its cycle and takes its bank for that cycle, so no read of
that bank is granted then.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Step of a read granted in cycle t
   * - t
     - round-robin grant, and the granted address into the port's shared
       address register
   * - t + 1
     - the macro samples the address, which crosses from the port to
       every bank in this cycle
   * - t + 2
     - the bank's output register captures the macro's word
   * - t + 3
     - the port collects the word of the bank that holds one into its
       response register
   * - t + 4
     - ``resp_valid`` and the word reach the requestor

A write in cycle t lands in the macro at the end of t + 1, and a read of
that bank granted in t + 1 or later sees the new word. The write data
register is shared by all 12 banks. A read of bank numbers 13 to 15 is
granted and returns 0.

At the smallest CTB (32 x 32 luma samples, 512 cycles at 2 luma samples
per cycle) a pipe needs at most 29 reads, so 3 pipes load the port to at
most 87 of 512 cycles, about 17%, 4 pipes to about 23% and 5 pipes to
about 28%. The header reads and the 17 reads of each table load add
little.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - Clock
     - Functional
     - Scan shift
     - Drives
   * - ``clk``
     - 1.0 GHz, 30 ps setup and 8 ps hold uncertainty
     - 100 MHz
     - every unit except the AHB slave, and chains 0 to 14
   * - ``hclk``
     - 400 MHz, 75 ps setup and 8 ps hold uncertainty
     - 100 MHz
     - the AHB slave and chain 15

The two clocks are asynchronous. ``hclk`` runs at up to 400 MHz, and
``clk`` must run more than twice as fast. Each AHB transfer crosses to the
register file by a four-phase request and acknowledge. The slave raises
``request`` with the address, direction and write data held in registers
that do not change until the transfer ends. The register file sees the
request through a two-flop synchronizer, reads or writes in that cycle,
and raises ``acknowledge`` with the read data held in a register. The
slave sees the acknowledge through its own synchronizer, ends the
transfer and lowers the request, and the register file lowers the
acknowledge once it sees the request low. A new transfer raises its
request only once the acknowledge is seen low. The register file also
sends ``core_ready`` to the slave, which is high once the core has left
reset and has seen the request low.

The holding registers have no reset, so a reset of either side never
changes them while they cross. Each direction of the crossing is
constrained to 1 ns with no hold check, in place of a synchronous check,
because the held registers are stable for at least two cycles of the
receiving clock before they are read. These exceptions start at the
registers of each clock, so an input port keeps its hold check in every
mode. In shift mode ``scan_en``, timed on ``clk``, is held against the
flip-flops of chain 15 on ``hclk``, and ``make place`` fails when a
register that a clocked input reaches has no hold check.

Resets
------

Only control state has a reset: valids, state machines, counters, the
version manager, the handshakes and the error bits. Tables, pipeline
data, bank data and the crossing's holding registers have none, because
every reset on ASAP7 costs a gate in front of a scan flip-flop. Every
reset acts synchronously.

``rst_n`` is asynchronous at the pin and enters a two-flop synchronizer
of plain, scannable flip-flops in ``clk``. The core state resets at the
third ``clk`` edge after ``rst_n`` falls, or the fourth if the first
stage resolves late, and it leaves reset as late after ``rst_n`` rises.
In test mode the synchronizer is bypassed.

``ahb_hresetn`` is synchronous to ``hclk``, as AHB-Lite systems drive it,
and is timed like the other AHB inputs, so the first transfer after it
rises is taken.

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` alone
     - 16 ``clk`` cycles and 8 ``hclk`` cycles
     - Every slot is freed and every binding cleared. ``aps_ready``,
       ``desc_ready``, ``rec_pic_ready``, every east valid and every
       ``alf_valid`` are low, and west samples are dropped. The error
       bits, counters and picture counts return to 0. The AHB slave
       answers every transfer with ERROR while the core is in reset.
   * - ``ahb_hresetn`` alone
     - 4 ``hclk`` cycles
     - The slave returns to idle with its request low. The core keeps
       running, and its registers keep their values.
   * - both
     - the longer of the two
     - as for ``rst_n``, and the slave starts idle

The core reset takes effect at one ``clk`` edge once ``rst_n`` has
passed the synchronizer's two stages, so it needs ``rst_n`` low for at
most four ``clk`` cycles. Every control register of the core clears at
that edge, including the valids of the sample pipelines, the read port's
response pipeline and the fetch queues. The crossing needs nothing more,
because the core keeps ``core_ready`` low while a request is outstanding,
so the slave never misses a core reset. The minimum of 16 ``clk`` cycles
is four times that, and the minimum of 8 ``hclk`` cycles lets the slave's
synchronizer, which takes two or three ``hclk`` cycles, report the core
not ready during the reset. After ``rst_n`` rises the slave answers ERROR
for about 5 more ``hclk`` cycles, until it sees the core ready again.

The AHB reset must last until the core has seen an interrupted request
low, which takes at most 3 ``clk`` cycles, because the slave loads a new
address into the holding registers one ``hclk`` cycle after the reset
ends. Two ``hclk`` cycles would do, and the minimum of 4 leaves a margin.
The outcome of a transfer that either reset interrupts is given in the
interface specification.

Test
----

Scan is full. Every flip-flop is on one of 16 chains. Chains 0 to 14 are
in the ``clk`` domain and chain 15 is in the ``hclk`` domain, so no chain
crosses clocks. Scan insertion swaps the flip-flops for scan flip-flops
after the floorplan and stitches the chains by location after a first
placement, keeping the two stages of each synchronizer together, first
stage first. Once the clock tree is built, each chain is put in a new
order so that the flip-flops on one leaf of the tree follow each other.
A link within a leaf sees under 2 ps of clock skew at the fast corner and
a link between leaves up to 52 ps, so links within a leaf need no hold
buffer. On run 7's tree this raised the links within a leaf from 8,934
to 12,784 of 13,871. The leaves follow a nearest-leaf walk from the scan
input, shortened by 2-opt on their centres, and each leaf keeps its order
or is reversed, whichever gives the shorter links into and out of it.
The two stages of a synchronizer stay together, and no chain may end on
a first stage. From run 11's placement this took the scan links from
49.8 to 38.0 mm, and the slew repair buffers after the tree and at global
route from 247 to 43. On the
3-pipe netlist scan insertion swapped 13,887 flip-flops. Chains 0 to 14
hold 921 or 922 flip-flops each and chain 15 holds 63.

The scan enable reaches every scan flip-flop within the shift period.
At 4 pipes the flow builds its distribution as a tree from the pin
before the first repair (``flow/scan_enable_tree.tcl``), since the
fanout repair alone strings a net of 17,551 loads into buffers in series
(53 deep in run 14, which missed shift setup by 418 ps at sign-off). The
tree has one subtree for each band. A leaf buffer (BUFx4) drives at most
24 scan-enable pins of one clock group, and the flip-flops of groups
with fewer than 12 members in the band share leaves by location. Branch
buffers (BUFx8) drive at most 12 leaves or branches, and one band buffer
(BUFx12f) on the pin's port buffer drives each band's top branches. Every
buffer stands at the centre of its loads, and the repair may then size
them and buffer the long wire from the pin. In run 15 the tree has 749
leaves, 71 branches and 4 band buffers. Its deepest path passes 7
buffers, 3 of them on the wire from the pin, and reaches the southern
band 571 ps after the pin at SS at global route, where the shift mode
allows 5.97 ns. The flow reads that setup with the shift constraints
after placement, after the clock tree and after global routing
(``flow/shift_report.tcl``), and stops the build on a miss. Release 1.1
keeps the scan-enable net that it was signed off with. There the repair
strung it into up to 47 buffers, and the same report reads +28 ps of
shift setup at its global route.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Pin
     - Use
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - chain inputs and outputs, on M7 at the north edge above the strip
       that each core chain covers
   * - ``scan_en``
     - shift enable, timed in the shift mode
   * - ``test_mode``
     - bypasses the ``rst_n`` synchronizer and enables every clock gate
       through its SE pin

Clock gates (the kit's ICG behind ``gavle_clock_gate``) sit on each
luma lane and chroma lane, each LMCS table copy, each SRAM, the ingest
unit and its word register, the AHB slave's holding registers and the
register file's read register. A gate's latch closes at its own clock
pin, which the tree reaches earlier than the registers that the port
budgets count from, so an enable taken from an input pin has less than
its budget. The lanes therefore capture S0 on the free clock and gate S1
to S7 from their registered valids, and the ingest unit's word register
is gated by its own ready flag. Only the active LMCS table copy takes its
enable from a pin (``rec_pic_start``), because the copy must land at the
edge that takes the picture start into S0. After the clock tree of run 5
that enable had the least setup slack of the flow (-33.8 ps). The SRAMs
are not on the chains. Their clock pins hang on the register tree, not on
a separate tree.

Size
----

The size of the block is counted in placed cells at the start of
placement, without taps, fill, decaps and macros. The plan is built from
the counts of run 7 (3 pipes, the frozen RTL of commit 57a9bd0), unit by
unit, so that you can scale it to another pipe count or trace a change to
the unit that caused it. ``make unit-count`` gives the counts from the
synthesized netlist and the placed and routed databases. Synthesis keeps
the larger modules as hierarchy and flattens the chroma lane, the picture
control, the AHB slave and the register file into their parents. The
count gives each of their unnamed gates the unit of the flip-flops that
its output reaches, so the split between those four units and their
parents is an attribution, while the totals are exact.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 16 16 16

   * - Unit
     - Copies at P = 3
     - Flip-flops each
     - Cells each, synthesized
     - Cells each, placed
     - Placed cells at P = 3
   * - Luma lane
     - 6
     - 460
     - 3,971
     - 3,716
     - 22,294
   * - Chroma lane
     - 3
     - 294
     - 2,397
     - 2,265
     - 6,795
   * - LMCS table
     - 3
     - 1,800
     - 3,603
     - 3,603
     - 10,808
   * - Picture control
     - 3
     - 52
     - 307
     - 290
     - 869
   * - Pipe markers and error bits
     - 3
     - 8
     - 19
     - 18
     - 53
   * - Fetch unit
     - 3
     - 484
     - 2,952
     - 2,659
     - 7,978
   * - One pipe
     - 3
     - 3,558
     - 17,219
     - 16,266
     - 48,797
   * - Ingest unit
     - 1
     - 908
     - 5,006
     - 4,569
     - 4,569
   * - Version manager
     - 1
     - 334
     - 2,221
     - 1,928
     - 1,928
   * - Bank interfaces and shared read port
     - 1
     - 1,761
     - 7,408
     - 6,799
     - 6,799
   * - Fixed-filter ROM
     - 1
     - 68
     - 1,833
     - 1,534
     - 1,534
   * - AHB slave, register file, reset synchronizer
     - 1
     - 148
     - 741
     - 660
     - 660
   * - Shared units
     - 1
     - 3,219
     - 17,209
     - 15,490
     - 15,490
   * - Port buffers, placement repair, tie cells
     - 1
     -
     -
     - 5,725
     - 5,725
   * - Whole block
     -
     - 13,893
     - 68,866
     -
     - 70,012

The plan at the start of placement is therefore P x 16,266 + 15,490 +
5,725 cells, 70,000 at P = 3. Each further pipe adds about 17,000 cells
with its port buffers and repair, so 4 pipes would give about 87,000 and
5 about 104,000. The floorplan and placement stages remove 4,579 cells
of the netlist (4,537 buffers, 23 tie cells, 6 flip-flops and 13 gates)
and add their own, 1,047 port buffers, 3,927 repair buffers and 751 tie
cells, one for each load of a constant. The flow adds 10,189 more
after placement (8,426 hold buffers, 1,710 clock tree cells and 53 repair
buffers), so the plan for the routed block was about 80,000 cells (80,201
in run 7). Since hold is repaired before routing only to the margin that
the global-route estimate supports, and the input-port registers sit near
the mean arrival, the flow adds 4,029 cells after placement in run 13
(2,293 hold buffers), and the routed block has 74,550 cells. Scan insertion swaps each of the 13,887 flip-flops for a scan
flip-flop one for one and adds no cell.

``make size-check`` holds the placed count to the plan of the
configuration that ``PIPES`` selects, 70,000 within 1,000 cells at 3
pipes, and prints the requirements' figure beside it. Runs 5, 6 and 7
placed 70,118, 70,133 and 70,012 cells, a spread of 121 over two RTL versions
and two versions of the placement scripts, and 1,000 is about eight
times that. It also leaves room for a quarter of the placement's repair
buffers to come or go with a different placement. A change beyond it
means that synthesis or repair has changed, and the plan must be derived
again. The limit still catches the loss of any lane, LMCS table or fetch
unit, and of the ingest unit, the version manager, the read port or the
ROM, each of which is more than 1,500 cells. It does not catch the loss
of a picture control or of the register block, which are smaller than
the tolerance. The routed count is not checked. It spread by
627 cells over the same runs (80,673, 80,046 and 80,201). Run 8, whose
flow limits fanout to 32 (see Timing closure), placed 70,521 cells, 509
more than run 7, which the fanout buffers account for.

The requirements estimate about 50,000 placed cells. That estimate was
made for 4 pipes before any RTL existed, and it stays beside the plan as
the requirements' figure. The measured units are about twice their first
estimate (a luma lane 3,971 cells against 2,100, a chroma lane 2,397
against 1,400, an LMCS table 3,603 against 1,900, a fetch unit 2,952
against 1,200, the shared units 17,209 against 13,500). The causes are
these:

- ASAP7's only flip-flop with a scan twin has an inverted output alone,
  and synthesis keeps the units as hierarchy, so 9,286 of the 13,893
  flip-flops drive an inverter, 13% of the synthesized cells. Every
  LMCS table bit is a flip-flop and its inverter. The block has 5.0
  cells for each flip-flop at the start of placement and 5.8 routed.
- The luma lanes, with their pipelined multipliers and bin searches for
  1 GHz at the slow corner, take 8.6 cells for each flip-flop. The
  fixed-filter ROM is 1,833 cells of gates.
- The flow adds 5,725 cells at placement and 10,189 after it. The hold
  buffers alone are 8,426. Of these, 2,246 lie inside the LMCS tables,
  where they feed the active copy's data pins from the shadow copy, two
  copies clocked through separate gates, and 519 lie in the banks and the
  read port.
- The pipe count cannot go below 3, and the versions of the parameter
  store lie in the SRAMs, so the store adds no cells beyond the version
  manager's slot state.

Two changes would reduce the count without removing any function. A
synthesis-only run of the frozen RTL (commit ad80c20) with the hierarchy
flattened gave 59,873 cells against 68,839 with it, 8,966 fewer. It had
456 fewer flip-flops, which synthesis found redundant across unit
boundaries, and about 3,200 fewer inverters on flip-flop outputs. A
clock tree that balances each table's shadow and active gates should
remove many of the 2,246 hold buffers in the tables, though that figure
was not measured. Neither change was made. The flattened netlist was not
carried through placement, clock tree, routing and sign-off, so its
placed count and timing are unknown, and run 7 closed with +0.9 ps of
setup slack and +1.6 ps of hold slack. Both changes need a new full run,
and the plan is then derived again from its counts.

The four-pipe derivative ``gavle_lmcs_p4`` has a plan of its own. Its
count of 4 is the requirements' planned count, one pipe for each picture
in flight, so the nearest-size rule, which would choose 3, does not
apply to it. The first synthesis at 4 pipes gave 86,822 cells (run
synth-4). The plan comes from the counts by unit of the first placement
at 4 pipes (run 14), 4 x 16,233 cells a pipe, 16,262 shared and 7,535
port buffers, repair buffers and tie cells, 88,730 in all. The shared
units are 810 cells larger than in run 13, mostly in the version
manager, which holds 5 versions and 4 bindings. The plan is stated as
88,700 within 1,300 cells, about the same share of the plan as the
3-pipe tolerance. Scaled by the flip-flop count from run 13's additions
after placement, the routed block comes to about 94,000 cells. The
tolerance catches the loss of any lane, LMCS table or fetch unit, and of
every shared unit other than the register block. The smallest of these
is the fixed-filter ROM, and a copy of run 14's placement without it
(1,678 cells with its repair buffers and tie cells) read 87,052 cells,
1.9% under the plan. As at 3 pipes, the loss of a picture control or of
the register block is not caught. The plan is 77% over the requirements'
estimate of about 50,000, which was made for 4 pipes, where the 3-pipe
block is 41% over it. You check the derivative with
``make PIPES=4 size-check`` and count its units with
``make PIPES=4 unit-count``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 18 16 16 20

   * - Configuration
     - Pipes
     - Count set by
     - Plan at the start of placement
     - Placed cells
     - Routed cells
   * - ``gavle_lmcs`` (release 1.1)
     - 3
     - Nearest-size rule
     - 70,000 within 1,000
     - 70,521 (run 13), +41% from the estimate
     - about 80,000 planned, 74,550 (run 13)
   * - ``gavle_lmcs_p4``
     - 4
     - The requirements' planned count
     - 88,700 within 1,300
     - 88,730 (run 14), +77% from the estimate
     - about 94,000 planned

Floorplan
---------

The outline is twice as tall as wide. The die is 159.03 x 318.06 um, and
the core sits 2.16 um inside it, 154.71 x 313.74 um (48,539 um2). The 20
macros take 12,680 um2 (16 of 16.72 x 42.0 um and 4 of 16.72 x 21.6 um),
26% of the core. At the 48% utilization that the start of placement aims
for, the core holds 23,299 um2 of macros and cells, which leaves about
10,620 um2 for standard cells with their scan flip-flops. The first
placement of the 3-pipe netlist reported 23,295 um2 at that point, 48%
of the core.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - Arrangement
   * - ALF tile
     - The low macro mirrored (MY) and the high macro upright (R0), pins
       facing an 8 um channel between them that holds the bank interface
       and the hold buffers, 41.44 x 42.0 um.
   * - LMCS slot
     - Two tiles of two ``fakeram7_128x64`` each, stacked, 41.44 x 43.2
       um.
   * - Macro rows
     - Three rows of three tile slots, each 45.36 um tall with a 1.08 um
       halo above and below. The slots sit at the west edge, the centre
       and the east edge of the core, about 15.2 um apart. The LMCS slot
       is the west slot of the middle row.
   * - Bands
     - A band of logic lies north of each row. The northern band holds
       pipe 0 and the shared units and is 1.7 times as tall as each other
       band, which holds one pipe. The rows take 136.08 um, so at P = 3
       the bands take 177.66 um, about 81.6 um for the northern band and
       48.0 um for each of the other two, and the southern row lies on the
       core's south edge. With 4 pipes a fourth band lies under the
       southern row, and a fifth pipe shares that band.
   * - Orientation
     - R0 and MY only, so that the macros' M4 pins stay horizontal.

The sample path, the only path with a latency bound, stays inside its
pipe's band and never crosses a macro. Each band's ``rec_`` pins lie on
the west edge and its ``dbk_`` and ``alf_`` pins on the east edge, level
with the band. The low-rate traffic (descriptors, bank reads and writes,
table loads) runs north and south over the macro rows on M5 and M7
through pipeline registers. Alternating macro rows with logic bands also
spreads the macros' current over the feed points.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Edge
     - Pins at P = 3
     - Layers
     - Placement
   * - West
     - 219
     - M4, M6
     - 73 per pipe, spread over the pipe's band 1 um in from its ends
   * - East
     - 579
     - M4, M6
     - 193 per pipe, spread over the pipe's band, about 0.48 um apart on
       each layer in a 48.0 um band
   * - North
     - 293
     - M5, M7
     - APS, descriptors, clocks, reset, test and AHB from west to east on
       M5, and the 32 scan pins on M7

Power grid
----------

The grid uses M1 and M2 rails, M5 and M7 vertical straps and M6
horizontal straps. The macros' M4 rails connect to it through M5, which
runs at twice the core density over the macros. M6 and M7 straps come in
VDD and VSS pairs, and their positions follow the bumps and the macro
rows rather than one pitch, because most of the drop builds up within
10 um of a bump. ``flow/pdn.tcl`` finds the bump columns and rows and the
macro rows in the floorplan and places the pairs from them.

A wire beside a strap wider than 33 nm must keep 72 nm on M6 and M7, by
the layers' spacing tables, so a minimum wire's track is lost within
88 nm of a strap's edge. The two straps of a pair stand 72 nm apart, and
each pair sits with the nearest track below it exactly 88 nm from its
edge. A pair then takes 12 M6 tracks or 20 M7 tracks. ``make check``
counts a track as used when its centre lies within a strap or within the
spacing from the table plus half a minimum wire of one.

.. list-table::
   :header-rows: 1
   :widths: 12 18 25 45

   * - Layer
     - Strap width
     - Pair positions
     - Note
   * - M1, M2
     - 0.018 um
     - every cell row, 0.54 um
     - rails along the cell rows
   * - M5
     - 0.12 um
     - 5.4 um, 2.7 um over macros
     - connects the macros' M4 rails, and reaches the cell row under each
       macro row
   * - M6
     - 0.288 um
     - three pairs 3.6 um apart at each bump row, 3.6 um apart over the
       macro rows, 10 um apart over the pipe bands
     - at most 15% of M6 tracks, 21 cuts at each crossing with M7
   * - M7
     - 0.544 um
     - three pairs 3.6 um apart under each bump column, the others 10 um
       apart, one more over the LMCS macros
     - at most 20% of M7 tracks, top supply layer

The package feed points lie on a 40 um grid on M7, VDD and VSS
alternating in both directions, starting 20 um from the die's lower-left
corner. On the 159.03 x 318.06 um die that gives 4 columns and 8 rows, 32
points, 16 for each rail, one for every 3,160 um2 of die. Each bump is
taken to land on a 10 um square pad that feeds every M7 strap of its rail
under it, which is three straps on this grid. The IR analysis feeds each
of those straps every micron along the pad. A second analysis with one
point for each bump, on the strap of its rail nearest the bump's centre,
is reported beside it (``make ir-bumps``). ``scripts/power_sources.tcl``
derives both sets of points from the die size and the M7 straps, and
fails if a bump has no strap of its rail under its pad. The pad size is
an assumption, which the integration notes state.

Power and IR drop
-----------------

The power estimate, made for 4 pipes, is about 130 mW. The 20 macros
count 4 mW each for the IR analysis (80 mW), and the logic adds about 40
to 50 mW with its gated clocks. With 3 pipes the logic share is smaller,
so the figure is an upper estimate. At 0.70 V, 130 mW draws about 186 mA on each rail, about 11.6 mA
for each of its 16 feed points. Static drop must stay within 3% of the
supply, 21 mV on each rail at the power corner. Both figures are
estimates until signoff's power and IR checks run on the routed design,
and every figure that rests on the macros' typical-only views is an
estimate.

Timing closure
--------------

Repair before routing works from estimated wires, and sign-off times the
routed block with extracted wires, so each repair works against a margin
that covers the gap measured between the two. The margins below come
from runs 7 and 9, in which every endpoint of the routed block was timed
both ways (``scripts/timing_compare.tcl``). Hold is repaired before
routing only to the margin that the global-route estimate supports at
the endpoints that repair leaves near its target, and the rest is
repaired on the routed database, where the flow's extraction equals
sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Repair
     - Margin
     - Reason
   * - Setup, after the tree and at global route
     - 15 ps
     - the global-route estimate read near-critical endpoints up to
       12.8 ps better than sign-off (run 7)
   * - Hold, after the tree and at global route
     - 8 ps
     - of run 9's 1,214 register endpoints that repair left between 18
       and 25 ps, sign-off read 99% within 8.1 ps below the global-route
       estimate (95% within 4.7 ps, 1.4 ps above it on average)
   * - Hold from clocked inputs, before routing
     - 10 ps more
     - the estimate read run 9's 541 input endpoints 5.0 ps better than
       sign-off at the median and 17.9 ps at the 90th percentile
   * - Setup on the routed database
     - 10 ps
     - the flow's extraction read setup at most 9.2 ps better than
       sign-off's (run 7)
   * - Hold on the routed database
     - 5 ps
     - the flow's extraction read the 20 worst hold endpoints of run 7
       within 3.5 ps of sign-off's, and run 8's worst equal to it
   * - Slew, before routing
     - 15%
     - extracted data pins read up to 19 ps over a repair to the full
       limit
   * - Slew and capacitance on the routed database
     - 5%
     - the flow's extraction read run 7's worst slew within 1% of
       sign-off's

The flow and sign-off extract with the same rules, those that the
platform cut leaves. Read against the seven-layer stack, the kit's
ten-layer rules make OpenRCX look up its over-under tables at the wrong
index, which lost 4.0% of the wire capacitance on run 9 (107.4 against
111.7 pF), most of it on M3 and M4. Sign-off's corners therefore name
the cut rules (``signoff/gavle_lmcs.toml``).

Slew on a long net is set by its wire, and the estimate under-reads a
routed wire the more, the wider the net spreads. The flow therefore
limits fanout to 32. A 108-load net in run 7 read 128 ps at placement and
374 ps once routed at the slow corner, and at 32 loads the same spread
would read about 110 ps. Most output registers drive their pin through
the x1 inverter after the scan flip-flop's QN, and many sit far from the
pin, so the flow upsizes to x4 every inverter or buffer that drives an
output wire of more than 40 um.

After detailed routing, a repair stage extracts the routed wires and
repairs slew, capacitance, setup and hold at both corners with the
margins of the routed database (``flow/eco.tcl``). The port budgets are
read again there from the built tree. Extraction runs in a session of its
own (``flow/eco_extract.tcl``), because it rewrites the wires in memory
without the router's patch shapes, and a database written after it fails
sign-off's deck. The stage first swaps the driver of each pin within its
slew margin of the limit to a faster threshold voltage, which keeps the
cell's layout and its wires. When the repair then changes no net's pins,
the routed wires stand. Otherwise it places only the new and resized
cells, removes every wire and routes the block again in detail from the
incremental global route (``flow/eco_route.tcl``). Routed around kept
wires, the router stopped with DRT-1231 on scan-enable pins of the LMCS
tables' flip-flops, whose nets it had ripped up near the new routes. The
repair times its new nets without wires, so the margins of the routed
database are kept to what sign-off needs.

The tree builder splits the clock root into a tree of the clock gates and
a tree of the ungated registers, which hold every register that a clocked
input feeds, and balances the two with whole delay buffers, which left
the ungated registers 29 ps after the mean at SS in run 9. After the tree, the flow removes the register
tree's root delay buffers while its registers stay later than the mean
arrival by more than half of what the last removal moved them, so that
the input-port registers arrive near the mean. It also removes the delay
buffers ahead of each SRAM's clock gate while the SRAM's clock stays
later than the mean by more than half of the next buffer, because an
SRAM is no sink of the mean and its 50 ps hold time is better met with
an early clock. The constraints are read after these steps, so the port
budgets count from the final tree.

Four-pipe derivative
--------------------

The derivative ``gavle_lmcs_p4`` is the same RTL at the requirements'
planned count of four pipes, one for each picture in flight. The define
``GAVLE_NUM_PIPES`` sets the default of ``NUM_PIPES``. Its design
description (``design_p4.json``) sets it to 4 for the bench, the
synthesis and sign-off, and ``make PIPES=4`` sets it for the flow, which
builds in its own flow variant (``p4``). Without the define the default
stays 3, and the 3-pipe netlist is equal to release 1.1's. The top module
keeps its name and its ports, 4 pipes wide. Each identifier keeps 5
versions, which fills the store as the requirements size it (ALF 170 of
256 words, LMCS 85 of 128), and the configuration register reads 4 pipes
and 5 versions. Every latency of the interface specification is
unchanged, the read port's four cycles, the descriptor take cycle and the
version manager's hand-off cycles included.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - 3 pipes (release 1.1)
     - 4 pipes
   * - Die
     - 159.03 x 318.06 um, 50,581 um2
     - 167.94 x 335.88 um, 56,408 um2
   * - Core
     - 154.71 x 313.74 um, 48,539 um2
     - 163.62 x 331.56 um, 54,250 um2
   * - Utilization at the floorplan
     - 48.1%
     - 48.1% (13,406 um2 of cells, 12,680 um2 of macros)
   * - Bands, north to south
     - 81.6, 48.0 and 48.0 um
     - 69.7, 35.8, 40.4 and 46.8 um
   * - Pins
     - 1,091
     - 1,393
   * - Feed points
     - 16 bumps a rail
     - 16 bumps a rail

The outline is sized from the derivative's own scan-inserted netlist
for 48% utilization at the start of placement. The first floorplan, on a
168.75 x 337.5 um die, measured 13,407 um2 of cells after the scan
flip-flop swap, and the die above gives 48.1% with it. It is twice as
tall as wide, so a die-area goal for the derivative follows from these
figures.

The four bands lie as at 3 pipes, with a fourth band under the southern
macro row. The band heights follow the same weights, 1.7 for the
northern band and 1 for each other, and each macro row then moves by the
smallest step of 0.27 um that puts every macro centre within 34 um of
the nearest bump of each rail (``flow/geometry.tcl``). Release 1.1's LMCS
stack, where its drop is worst, lies 33.9 um from its bumps. At 4 pipes
the northern row stays where the weights put it, and the middle and
southern rows move 5.1 and 5.7 um north, where their worst macros would
otherwise lie 38.9 and 38.8 um from a bump. The LMCS stack keeps the west
slot of the middle row, 33.9 um from its bumps. The rule applies only
from 4 pipes on, so release 1.1's floorplan is unchanged.

Closure at 4 pipes
~~~~~~~~~~~~~~~~~~

The fourth band adds about 90 um to every path between the shared units
in the northern band and the southern pipe, and the flow takes five
steps at 4 pipes only, so that release 1.1 still builds as it was signed
off. They are set in ``flow/config.mk`` for ``GAVLE_PIPES=4``.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Step
     - What the flow does
     - Reason, run 14
   * - Scan-enable tree
     - builds the tree described under Test
     - shift setup -418 ps
   * - Pin-enabled clock gates
     - after global placement, moves the logic between a pin and a clock
       gate's enable to the gate, removes the placement's buffers on it,
       and drives the other loads of that logic through a buffer beside
       the gate (``flow/gate_enables.tcl``)
     - +0.5 ps at SS from ``rec_pic_start[3]``, whose NAND sat 190 um
       north of the pin and the gate
   * - Output repeaters
     - puts a BUFx8 halfway along each output wire of more than 80 um
       (``flow/port_buffers.tcl``)
     - 321.2 ps of slew at a pin buffer behind 160 um of wire
   * - SRAM clock lead
     - moves each SRAM clock gate up its clock path so that its SRAM
       clock pins lead the registers that drive the SRAM inputs by 20 ps
       at FF (``flow/sram_clock_lead.tcl``)
     - 618 hold buffers on SRAM inputs against 211 at 3 pipes
   * - Clock leaf reach
     - gives the register sinks of a leaf that reaches more than 50 um
       their own buffer halfway, and leaves clock gates on their leaf
       (``flow/clock_leaf_split.tcl``)
     - 61.2 ps of clock-pin slew at TT over a 104 um leaf

A pin-enabled gate is the one case in the clock-gate rule above where an
enable comes from a pin, and its latch closes about 250 ps before the
registers that the pin's budget counts from. Next to the gate the pin
reaches the enable over about 60 um. The SRAM lead replaces the 3-pipe
step that aims an SRAM's clock at the register mean at SS. The registers
that launch into the SRAMs are ungated and sat 16 to 18 ps before that
mean at SS in run 14, so a bank left at the mean was late against them,
and every picosecond of it became a hold delay on all 128 write-data
nets, each of which serves 8 or 12 banks.

The repair stage of the derivative routes incrementally. It removes the
wires of the changed nets only and keeps every other wire. The routed
repair's slew margin is 10%, and its hold margin 7 ps, because a repair
to 5 ps read +4.74 ps at sign-off in run 15, the new hold buffers being
timed without wires. On run 14's final block the flow's
extraction and sign-off's gave equal slew on every pin, since they use
the same rules and cut resistances. The gap lay between the routed block
that the repair reads and the block routed again after it. Of the 73
pins at 256 ps or more, the rerouted block read 15.2 ps more at the 90th
percentile and at most 8.2 ps more on every pin but one, an untouched
net that the full reroute took from 168 to 321 ps. If the router stops on
DRT-1231 at a pin without access, ``flow/eco_route.tcl`` removes that
net's wires and routes again. The incremental route can also rip up a
kept net beside the new routes and route it again without one of its
pins, with no violation reported. In run 15 it did so to ``hclk``, whose
wire no longer reached its port. Extraction names such a net (RCX-0114),
so the stage then removes its wires (``flow/eco_reroute.tcl``) and routes
it again. Together these take at most six routing sessions.

A fault of the tree builder is handled after the tree. In run 15 it
clustered the 35 clock gates on the root in groups of four and left the
clock pin of pipe 1's shadow table gate without a net, so 900 registers
had no clock. ``flow/cts_pre.tcl`` records every clock pin's net before
the tree, and ``flow/cts_post.tcl`` connects a pin left without one to
the nearest leaf of its clock's gate tree and reports it. The step runs
at every pipe count and changes nothing where every pin keeps its net, as
in release 1.1.
