Gavle-LMCS interface
====================

Gavle-LMCS takes reconstruction's samples on its west edge and drives the
mapped samples and the ALF filter streams on its east edge. The parser's
APS stream, the slice descriptors, the AHB-Lite register port, the clocks,
the resets and the test pins enter on the north edge. This page gives
what you see at those pins and in the registers, with the formats and the
outcome wherever two requests meet.

Conventions
-----------

Every per-pipe port is a flat packed vector, pipe-major. For a field that
is W bits wide per pipe, pipe p uses bits ``[p*W +: W]``, and within a
pipe luma lane l of a 20-bit luma port uses ``[l*10 +: 10]``. P is
``NUM_PIPES``, 3 in this design and 3 to 5 where the block is built
for another count.

The budget of a port is the part of the cycle that the logic outside the
block takes, counted from the mean clock arrival at the block's
registers. An input's budget is its input delay and an output's is its
output delay. Every input is driven by ``BUFx2_ASAP7_75t_R`` and every
output drives 10 fF. The AHB ports, ``scan_in[15]`` and
``scan_out[15]`` are timed on ``hclk``, ``scan_en`` on both clocks, and
every other port on ``clk``. Every output comes from a
register or a decode of registers, never from an input.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 18 48

   * - Port
     - Dir
     - Width
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - 1 ns from pin to synchronizer
     - core reset, active low, asynchronous at the pin
   * - ``hclk``
     - in
     - 1
     -
     - AHB fabric clock, asynchronous to ``clk``. ``hclk`` runs at up to
       400 MHz, and ``clk`` must run more than twice as fast.
   * - ``ahb_hresetn``
     - in
     - 1
     - 1250 ps on ``hclk``
     - AHB reset, active low, synchronous to ``hclk``
   * - ``test_mode``
     - in
     - 1
     - constant in functional mode
     - bypasses the ``rst_n`` synchronizer and enables every clock gate.
       0 in functional mode. High only for scan test, where the block's
       function is not specified.
   * - ``scan_en``
     - in
     - 1
     - 40% of the period
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     - 40% of the period
     - chain inputs, chains 0 to 14 on ``clk``, chain 15 on ``hclk``
   * - ``scan_out``
     - out
     - 16
     - 40% of the period
     - chain outputs

West, samples from reconstruction
---------------------------------

The west port has a valid for each sample and no ready. Every west input
has a 400 ps budget, as has the ``rec_pic_ready`` output.

.. list-table::
   :header-rows: 1
   :widths: 24 6 10 60

   * - Port
     - Dir
     - Per pipe
     - Meaning
   * - ``rec_pred_valid``
     - in
     - 2
     - bit l marks a prediction luma sample for the forward path of lane l
   * - ``rec_pred_luma``
     - in
     - 2 x 10
     - prediction luma samples
   * - ``rec_pred_map_en``
     - in
     - 1
     - 1 maps the prediction pair, 0 passes it unmapped
   * - ``rec_recon_valid``
     - in
     - 2
     - bit l marks a reconstructed luma sample for the inverse path of lane l
   * - ``rec_recon_luma``
     - in
     - 2 x 10
     - reconstructed luma samples
   * - ``rec_recon_map_en``
     - in
     - 1
     - 1 inverse-maps the reconstruction pair, 0 passes it unmapped
   * - ``rec_chroma_valid``
     - in
     - 1
     - a chroma residual
   * - ``rec_chroma_res``
     - in
     - 11
     - chroma residual, two's complement, -1024 to 1023
   * - ``rec_chroma_scale_en``
     - in
     - 1
     - 1 scales this residual (the slice uses chroma scaling and the
       transform block has more than 4 samples)
   * - ``rec_chroma_comp``
     - in
     - 1
     - 0 for Cb, 1 for Cr, passed through
   * - ``rec_unit_start``
     - in
     - 1
     - a new 64x64 unit starts, and ``rec_avg_luma`` holds its averaged
       neighbouring luma
   * - ``rec_avg_luma``
     - in
     - 10
     - averaged luma, read with ``rec_unit_start``
   * - ``rec_pic_start``
     - in
     - 1
     - this cycle's samples are the first of a new picture, which may
       come with no sample valid
   * - ``rec_pic_ready``
     - out
     - 1
     - the next picture's table is loaded, and ``rec_pic_start`` is
       allowed

East, samples to deblocking
---------------------------

Every east sample output has a 400 ps budget. A sample presented at the
west pins in cycle n is driven here in cycle n + 8, on every path and in
every case. A valid that was 0 at the west pins is 0 here. The data of an
invalid sample has no meaning.

.. list-table::
   :header-rows: 1
   :widths: 24 6 10 60

   * - Port
     - Dir
     - Per pipe
     - Meaning
   * - ``dbk_pred_valid``
     - out
     - 2
     - ``rec_pred_valid`` delayed by 8
   * - ``dbk_pred_luma``
     - out
     - 2 x 10
     - forward-mapped prediction, or the input when unmapped
   * - ``dbk_recon_valid``
     - out
     - 2
     - ``rec_recon_valid`` delayed by 8
   * - ``dbk_recon_luma``
     - out
     - 2 x 10
     - inverse-mapped reconstruction, or the input when unmapped
   * - ``dbk_chroma_valid``
     - out
     - 1
     - ``rec_chroma_valid`` delayed by 8
   * - ``dbk_chroma_res``
     - out
     - 15
     - scaled residual, two's complement, within -8192 to 8192, or the
       input sign-extended when unscaled
   * - ``dbk_chroma_comp``
     - out
     - 1
     - ``rec_chroma_comp`` delayed by 8, with meaning only while
       ``dbk_chroma_valid`` is high
   * - ``dbk_pic_start``
     - out
     - 1
     - ``rec_pic_start`` delayed by 8, for legal and early starts alike

East, ALF filter stream
-----------------------

The filter stream is a valid/ready stream with a 450 ps budget on every
port. A word moves in a cycle where ``alf_valid`` and ``alf_ready`` are
both high. Once ``alf_valid`` is high, the word and ``alf_last`` stay
unchanged until it moves.

.. list-table::
   :header-rows: 1
   :widths: 24 6 10 60

   * - Port
     - Dir
     - Per pipe
     - Meaning
   * - ``alf_data``
     - out
     - 128
     - filter word
   * - ``alf_valid``
     - out
     - 1
     - a word is offered
   * - ``alf_last``
     - out
     - 1
     - the word is the CTB's last (word 29)
   * - ``alf_ready``
     - in
     - 1
     - the ALF takes the word

Filter stream timing
~~~~~~~~~~~~~~~~~~~~

The cycles below hold while ``alf_ready`` stays high, no other fetch unit
or picture control reads the shared port and ingest writes no bank. A
cycle is counted from the cycle in which the fetch unit takes the CTB's
descriptor (``desc_valid`` and ``desc_ready`` both high). The words of a
CTB leave in pairs 6 cycles apart. A zero word or a word from the fixed
set takes the same time as a word read from an APS, so the timing does
not depend on which components are enabled.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Word
     - Cycle
   * - word 0
     - 7, or 5 after the previous CTB's last word if that is later
   * - word k (0 to 29), with word 0 in cycle F
     - F + 6 x (k / 2, rounded down) + (k mod 2)
   * - word 29, with ``alf_last``
     - F + 85

A descriptor that you offer while a CTB is being sent is taken 4 cycles
before that CTB's last word leaves. A CTB that follows an idle stream
therefore ends in cycle 92, and CTBs that you offer back to back take 90
cycles each, with word 0 in cycle 9 after its descriptor. At the smallest
CTB (32 x 32 luma samples, 512 cycles at 2 luma samples per cycle) a
pipe sends its filters in 90 of the 512 cycles, about 18%. Other readers
on the port and a low ``alf_ready`` add cycles to these figures. With
``alf_ready`` low, at most two words are queued or in flight for a pipe,
and a word that the ALF takes lets the fetch unit issue the next word in
the following cycle, which reaches the pins 5 cycles after its issue.

After it takes ``PIC_START``, the fetch unit steps through the ALF
identifiers from 0 to 7, 2 cycles each, reads the header of each bound
one and waits for the last header to return. When the picture record has
already bound the pipe and you offer the first CTB in the cycle after
``PIC_START`` is taken, that CTB is taken the number of cycles below
after ``PIC_START``.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Highest bound ALF identifier
     - First CTB taken after ``PIC_START``
   * - none, or 0 to 5
     - 20
   * - 6
     - 21
   * - 7
     - 23

North, slice descriptors and APS stream
---------------------------------------

Both are valid/ready streams. A word moves in a cycle where valid and
ready are both high. The block's ready comes from a register and never
depends on valid in the same cycle. Once you raise valid, hold it and the
word until the word moves. The descriptor ports have a 500 ps budget and
the APS ports 550 ps.

.. list-table::
   :header-rows: 1
   :widths: 24 6 10 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``desc_data``
     - in
     - 32 per pipe
     - slice descriptor
   * - ``desc_valid``
     - in
     - 1 per pipe
     - a descriptor is offered
   * - ``desc_ready``
     - out
     - 1 per pipe
     - the fetch unit takes the descriptor
   * - ``aps_data``
     - in
     - 64
     - APS stream word
   * - ``aps_valid``
     - in
     - 1
     - a word is offered
   * - ``aps_last``
     - in
     - 1
     - the word ends its message
   * - ``aps_ready``
     - out
     - 1
     - ingest takes the word

Ingest takes at most one APS word every second cycle, and ``aps_ready``
is low while ingest claims a slot, derives, writes or binds. Ingest takes
the first word of a message before it knows whether a slot or the pipe's
next binding is free, so a stall shows as ``aps_ready`` held low after
that word.
The fetch unit holds one descriptor at a time. ``desc_ready`` is high
when it holds none and is either outside a picture or inside one with no
CTB to send. It therefore stays low from a ``PIC_START`` until the
picture's binding is taken and its headers are read, and from a CTB
until its 30 words are issued.

North, AHB-Lite
---------------

The register port is an AHB-Lite slave on ``hclk``, with a 1250 ps budget
on every port.

.. list-table::
   :header-rows: 1
   :widths: 24 6 10 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``ahb_hsel``
     - in
     - 1
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - byte address, bits [11:2] select the register
   * - ``ahb_htrans``
     - in
     - 2
     - transfer type, NONSEQ and SEQ start a transfer
   * - ``ahb_hwrite``
     - in
     - 1
     - 1 for a write
   * - ``ahb_hsize``
     - in
     - 3
     - transfer size, only word (2) is accepted
   * - ``ahb_hwdata``
     - in
     - 32
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - the bus's ready, which qualifies the address phase
   * - ``ahb_hrdata``
     - out
     - 32
     - read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - the slave ends its data phase
   * - ``ahb_hresp``
     - out
     - 1
     - 1 for an ERROR response

Every accepted word transfer crosses to the core and back, so its data
phase carries wait states (``ahb_hreadyout`` low) for the two
synchronizers. In simulation a transfer after an idle bus had 4 wait
states, and one that closely followed another had 6, because it also
waits until the previous acknowledge has fallen. The count can differ by
a cycle with the phase of the two clocks. A transfer whose size is not a
word gets the two-cycle ERROR response and has no effect, and so does a
transfer that finds the core not ready. The core is not ready from the
start of a core reset until it has seen the slave's request low after
the reset ends. An address with no register reads 0 and ignores writes,
with an OKAY response. ``ahb_hrdata`` holds the data of the last OKAY
read, or of a later read that an AHB reset cut. An ERROR response leaves
it unchanged, and it is undefined before the first read.

Sample behaviour
----------------

A picture starts with ``rec_pic_start``. Every sample presented in that
cycle and after it belongs to the new picture. Reconstruction may present
``rec_pic_start`` only after the old picture's last sample on all five
sample inputs, and only while ``rec_pic_ready`` is high. The block does
not check the first rule, because the old and new samples of one cycle
cannot be told apart.

``rec_pic_ready`` is low through a core reset. It rises once the pipe's
next binding has been taken and the table loaded into the shadow copy,
or, with the shadow copy free, 4 cycles after its record is taken if the
binding carries no LMCS version. It falls in the cycle
after a legal start. When the next picture's record is already bound and
the read port is free, ``rec_pic_ready`` rises again 24 cycles after the
legal start, as measured in simulation.

A legal start swaps in the loaded table with its flags, and the picture
is mapped with it. A picture is passed unmapped when its record had LMCS
off, when its LMCS identifier had no committed version at the record
(LMCS_MISSING), when it started early, or when its samples came before
the first legal start after reset.

A ``rec_unit_start`` applies to the chroma sample of its own cycle and to
later ones. A picture whose first chroma sample comes without a unit
start uses the scale held from the previous unit, which may come from the
previous picture's table.

APS stream
----------

The APS stream carries LMCS APS, ALF APS and picture records in bitstream
order. A message is one or more 64-bit words, and its last word has
``aps_last`` set. Its first word holds the kind in bits [63:60] and the
identifier in bits [58:56]. Every bit that no table lists is not read.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Kind
     - Message
     - Identifier and length
   * - 1
     - LMCS APS
     - identifier 0 to 3 in bits [57:56], bit 58 must be 0, 5 words
   * - 2
     - ALF APS
     - identifier 0 to 7, length set by its first word
   * - 3
     - picture record
     - no identifier, 1 word
   * - other
     - none
     - malformed, consumed up to ``aps_last``

LMCS APS
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Word
     - Bits
     - Field
   * - 0
     - [55:52]
     - ``lmcs_min_bin_idx``
   * - 0
     - [51:48]
     - ``lmcs_delta_max_bin_idx``
   * - 0
     - [47:45]
     - ``lmcs_delta_abs_crs``
   * - 0
     - [44]
     - ``lmcs_delta_sign_crs_flag``
   * - 1 + k
     - [16j+15:16j]
     - bin 4k + j (k, j from 0 to 3) as ``lmcs_delta_sign_cw_flag`` in
       bit 15 and ``lmcs_delta_abs_cw`` in bits [14:0]

Ingest derives LmcsMaxBinIdx = 15 - ``lmcs_delta_max_bin_idx`` and, for
bins from ``lmcs_min_bin_idx`` to LmcsMaxBinIdx, lmcsCW[i] = 64 plus or
minus ``lmcs_delta_abs_cw``, with lmcsDeltaCrs the signed
``lmcs_delta_abs_crs``. The other bins have lmcsCW[i] = 0, and their
words in the message are not read. The table values follow from these as
the specification gives them.

An LMCS APS is malformed when any of these holds:

- it is not 5 words long, or bit 58 of its first word is set,
- LmcsMaxBinIdx is below ``lmcs_min_bin_idx``,
- lmcsCW[i] of a bin from ``lmcs_min_bin_idx`` to LmcsMaxBinIdx lies
  outside 8 to 511,
- lmcsCW[i] + lmcsDeltaCrs of such a bin lies outside 8 to 511,
- the codewords sum to more than 1023.

ALF APS
~~~~~~~

The first word holds the signalling flags and counts.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits of word 0
     - Field
   * - [55]
     - ``alf_luma_filter_signal_flag``
   * - [54]
     - ``alf_chroma_filter_signal_flag``
   * - [53]
     - ``alf_cc_cb_filter_signal_flag``
   * - [52]
     - ``alf_cc_cr_filter_signal_flag``
   * - [50:46]
     - ``alf_luma_num_filters_signalled_minus1`` (nf - 1)
   * - [45:43]
     - ``alf_chroma_num_alt_filters_minus1`` (nalt - 1)
   * - [42:41]
     - ``alf_cc_cb_filters_signalled_minus1`` (ncb - 1)
   * - [40:39]
     - ``alf_cc_cr_filters_signalled_minus1`` (ncr - 1)

The words that follow come in this order, each section present only when
its flag is set.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Section
     - Words
     - Layout
   * - luma filter index
     - 3
     - word k holds classes 12k to 12k + 11, class 12k + j in bits
       [5j+4:5j] (``alf_luma_coeff_delta_idx``)
   * - luma filters
     - 2 per filter, nf filters
     - word A holds coefficients 0 to 7 in bits [8j+7:8j]. Word B holds
       coefficients 8 to 11 in bits [8(j-8)+7:8(j-8)] and clip index j
       (0 to 11) in bits [32+2j+1:32+2j].
   * - chroma filters
     - nalt
     - coefficient j (0 to 5) in bits [8j+7:8j], clip index j in bits
       [48+2j+1:48+2j]
   * - cross-component Cb
     - ncb
     - coefficient j (0 to 6) in bits [8j+7:8j]
   * - cross-component Cr
     - ncr
     - as for Cb

Coefficients are signed 8-bit values. Class c takes the coefficients and
clip indices of the filter that its luma filter index names. An ALF APS
is malformed when its length differs from 1 + luma x (3 + 2 nf) + chroma
x nalt + cc_cb x ncb + cc_cr x ncr (each flag counting 1 when set), or
when a class names a filter above nf - 1. A component that is not
signalled is stored as zero words with its header bit clear. An ALF APS
with no component signalled is accepted.

Picture record
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [55:53]
     - pipe that reconstructs the picture
   * - [52:51]
     - the picture's LMCS identifier
   * - [50]
     - ``ph_lmcs_enabled_flag``
   * - [49]
     - ``ph_chroma_residual_scale_flag``

The parser sends a picture's record after the last APS of its picture
unit and before the next picture unit's first APS. At the record, the
pipe's next binding takes the current versions of the 8 ALF identifiers
and, when LMCS is enabled, of the picture's LMCS identifier.

Outcomes
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Message
     - Outcome
   * - accepted APS
     - its version becomes current after its last bank write, and
       APS_COUNT[15:0] counts it
   * - malformed APS
     - its slot is freed, the current version is unchanged, ERROR[0]
       (APS_MALFORMED) is set and APS_COUNT[31:16] counts it
   * - record for a pipe at or above P
     - dropped, ERROR[1] (RECORD_BAD_PIPE) is set
   * - record longer than one word, or a message of an unknown kind
     - dropped, APS_MALFORMED is set and APS_COUNT[31:16] counts it
   * - record with LMCS enabled for an identifier with no committed
       version
     - bound without an LMCS version, so the picture passes unmapped.
       ERROR[2] (LMCS_MISSING) is set, and PIPE_STATUS[4] shows it while
       the binding waits.

Slice descriptors
-----------------

Each pipe's fetch unit reads its own descriptor stream. A descriptor's
kind is in bits [31:30]. Every bit that no table lists is not read.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Kind
     - Name
     - Effect
   * - 0
     - CTB
     - sends the CTB's 30 filter words
   * - 1
     - ``PIC_START``
     - takes the pipe's next binding, waiting with ``desc_ready`` low
       until the picture record has bound it, and reads the headers of
       the bound ALF versions
   * - 2
     - ``PIC_END``
     - retires the picture and releases its ALF versions
   * - 3
     - invalid
     - dropped, sets ERROR_PIPE[16+p] (FETCH_BAD_DESC)

A CTB or ``PIC_END`` outside a picture, or a ``PIC_START`` inside one,
is dropped and sets FETCH_BAD_DESC.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - CTB bits
     - Field
   * - [29]
     - luma enable
   * - [28]
     - 1 takes luma from an APS, 0 from a fixed set
   * - [27:24]
     - fixed set 0 to 15, or the APS identifier in [26:24]
   * - [23:21]
     - APS identifier of both chroma filters
   * - [20]
     - Cb enable
   * - [19:17]
     - Cb alternative
   * - [16]
     - Cr enable
   * - [15:13]
     - Cr alternative
   * - [12]
     - cross-component Cb enable
   * - [11:9]
     - cross-component Cb APS identifier
   * - [8:7]
     - cross-component Cb filter index
   * - [6]
     - cross-component Cr enable
   * - [5:3]
     - cross-component Cr APS identifier
   * - [2:1]
     - cross-component Cr filter index
   * - [0]
     - not read

A component is ok when it is enabled and either takes a fixed set or
names an identifier that the picture bound, whose version has the
component and whose count covers the alternative or index. A component
that is enabled but not ok is sent as a zero word and sets
ERROR_PIPE[24+p] (FETCH_MISSING_APS).

Filter words
------------

Each CTB gives exactly 30 words on the pipe's ALF stream, with
``alf_last`` on word 29. Words 1 to 29 are 0 when their component is not
ok, and bits [127:64] of words 26 to 29 are always 0. The CTB number
restarts at 0 with each ``PIC_START`` and wraps at 16 bits.
FETCH_MISSING_APS is set once for each CTB that has a missing
component.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Word
     - Contents
   * - 0
     - [31:0] the descriptor, [32] luma ok, [33] Cb ok, [34] Cr ok, [35]
       cross-component Cb ok, [36] cross-component Cr ok, [63:48] the
       CTB's number in the picture, other bits 0
   * - 1 to 25
     - luma class 0 to 24, in the bank's class word layout, from the APS
       or from the fixed set with every clip index 0
   * - 26
     - the half of the bank word that holds the Cb alternative, in bits
       [63:0], so the filter is in bits [59:0]
   * - 27
     - the Cr alternative, likewise
   * - 28
     - the half of the bank word that holds the cross-component Cb
       filter, in bits [63:0], so the filter is in bits [55:0]
   * - 29
     - the cross-component Cr filter, likewise

Bank word maps
--------------

Version slot v of an ALF bank occupies words 34v to 34v + 33, and slot v
of an LMCS bank words 17v to 17v + 16. An ALF word is 128 bits and an
LMCS word 64 bits. Unlisted bits are 0.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - ALF word
     - Contents
   * - 0
     - header: [0] luma present, [1] chroma present, [2] cross-component
       Cb present, [3] cross-component Cr present, [6:4] nalt - 1, [8:7]
       ncb - 1, [10:9] ncr - 1 (each count 0 when its component is
       absent)
   * - 1 + c
     - luma class c (0 to 24): coefficient j (0 to 11) in bits
       [8j+7:8j], clip index j in bits [96+2j+1:96+2j]
   * - 26 + k
     - chroma alternatives 2k in bits [59:0] and 2k + 1 in bits
       [123:64]. Within a filter, coefficient j (0 to 5) is in bits
       [8j+7:8j] and clip index j in bits [48+2j+1:48+2j].
   * - 30 + k
     - cross-component Cb filters 2k in bits [55:0] and 2k + 1 in bits
       [119:64], coefficient j (0 to 6) in bits [8j+7:8j]
   * - 32 + k
     - cross-component Cr filters, as for Cb

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - LMCS word
     - Contents
   * - 0
     - header: [3:0] LmcsMaxBinIdx, [7:4] ``lmcs_min_bin_idx``
   * - 1 + i
     - bin record i: [10:0] LmcsPivot[i], [24:11] ScaleCoeff[i], [39:25]
       InvScaleCoeff[i], [55:40] ChromaScaleCoeff[i]

The fixed-filter ROM holds word set x 25 + class (set 0 to 15, class 0 to
24) as a luma class word of the standard's fixed filter for that set and
class, with every clip index 0. Addresses 400 to 511 return the word of
fixed filter 0.

Registers
---------

The registers are 32-bit words at the byte offsets below. Unused bits
read 0.

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 64

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x4C4D4353
   * - 0x004
     - CONFIG
     - RO
     - [3:0] P, [7:4] versions per identifier (P + 1)
   * - 0x008
     - ERROR
     - W1C
     - [0] APS_MALFORMED, [1] RECORD_BAD_PIPE, [2] LMCS_MISSING
   * - 0x00C
     - ERROR_PIPE
     - W1C
     - for pipe p: [p] EARLY_START, [8+p] NO_PICTURE, [16+p]
       FETCH_BAD_DESC, [24+p] FETCH_MISSING_APS
   * - 0x010
     - APS_COUNT
     - RO
     - [15:0] APS committed, [31:16] messages found malformed, both
       wrapping
   * - 0x014
     - ALF_CURRENT
     - RO
     - identifier i (0 to 7) in [4i+3:4i]: [3] has a current version,
       [2:0] its slot
   * - 0x018
     - LMCS_CURRENT
     - RO
     - identifier i (0 to 3) in [4i+3:4i], as for ALF_CURRENT
   * - 0x020 + 4p
     - PIPE_STATUS p
     - RO
     - [0] ``rec_pic_ready``, [1] next binding valid, [2] fetch unit in a
       picture, [3] fetch unit in a picture, [4] LMCS missing in the next
       binding (0 without a next binding), [31:16] pictures started
       (legal and early, wrapping)

The fetch unit counts as in a picture from the cycle after it takes the
binding to the cycle in which it acts on ``PIC_END``. The picture count
changes two cycles after the start. A core reset returns every register
to 0 except ID and CONFIG, and an AHB reset changes none.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Error bit
     - Set when
   * - APS_MALFORMED
     - ingest rejects a message, after its last word, as listed under the
       APS stream
   * - RECORD_BAD_PIPE
     - a one-word picture record names a pipe at or above P
   * - LMCS_MISSING
     - a record with LMCS enabled is bound while its identifier has no
       committed version
   * - EARLY_START
     - ``rec_pic_start`` comes while ``rec_pic_ready`` is low
   * - NO_PICTURE
     - a sample is valid on any of the five sample inputs before the
       first legal start since reset
   * - FETCH_BAD_DESC
     - a descriptor is invalid or out of place
   * - FETCH_MISSING_APS
     - the fetch unit issues word 0 of a CTB that enables a component that
       is not ok. Word 0 waits for a credit and reaches the pins 5 cycles
       after its issue.

Each error bit is set one or two cycles after its event and stays set
until software writes 1 to it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - Claim, commit, binding and releases in one cycle
     - Every decision reads the state at the start of the cycle, and every
       update lands at its end. Claims, commits and bindings never share a
       cycle, because ingest handles one message at a time. Releases from
       several pipes in one cycle all apply. A commit in cycle t is seen by
       a record from t + 1, and a next binding freed in t can take a
       record from t + 1. A slot released in t can be claimed from t + 2,
       because the answer to a claim is prepared a cycle ahead.
   * - Table taken and fetch take of one next binding in one cycle
     - Both apply, and the binding is free at the end of that cycle.
   * - Ingest write and a read of one bank in one cycle
     - The write takes the bank. The read is not granted in that cycle,
       and the port grants another requestor whose bank is free. A read
       never addresses the slot being written, because that slot is held
       by no binding.
   * - Several reads in one cycle
     - One is granted, round-robin from the requestor after the last
       winner. The others keep their request.
   * - AHB write of 1 to an error bit and a core event that sets it, in
       one cycle
     - The bit stays set. Other bits written with 1 are cleared.
   * - AHB read and a core update of the register, in one cycle
     - The read returns the value before the update.
   * - AHB write to a read-only register or an unmapped address
     - No effect, OKAY.
   * - ``rec_pic_start`` while ``rec_pic_ready`` is low (early start)
     - EARLY_START is set and the picture passes unmapped. The pipe owes
       one discarded table. The next binding that picture control takes,
       including one whose load is under way, is released without
       raising ``rec_pic_ready``, because it belongs to the early
       picture.
   * - Early start followed by later pictures
     - Each early start owes one discard, up to 15 owed at once. Once the
       owed tables are discarded, the next binding loads normally, and
       the next legal start maps its picture with its own table.
   * - ``rec_pic_start`` in the first cycle that ``rec_pic_ready`` is
       high
     - A legal start.
   * - ``rec_pic_start`` or samples while the core is in reset
     - Dropped, with no error bit.
   * - Samples after a core reset, before the first legal start
     - Passed unmapped, and NO_PICTURE is set.
   * - ``rec_pic_start`` and ``rec_unit_start`` in one cycle
     - The unit belongs to the new picture, and its chroma scale comes
       from the new table.
   * - Picture record while the pipe's next binding is occupied
     - Ingest takes the record and holds ``aps_ready`` low until the
       binding frees.
   * - APS header while no slot of its identifier is free
     - Ingest takes the header and holds ``aps_ready`` low until a
       release frees a slot.
   * - ``PIC_START`` before its picture record is bound
     - ``desc_ready`` stays low until the binding exists.

Resets during a crossing transfer
---------------------------------

A transfer's address phase ends at an ``hclk`` edge A. The slave raises
its request at the edge R that ends the first cycle of the data phase,
or later if the previous acknowledge has not yet fallen. The core acts on
the request in one ``clk`` cycle, the access, and the transfer ends in
the cycle with ``ahb_hreadyout`` high. The holding registers keep their
values through either reset, so the core never writes an address or data
that the master did not give.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``ahb_hresetn`` sampled low at edge E
     - Read
     - Write
   * - E at or before A
     - not taken
     - not taken
   * - E after A, at or before R
     - no access
     - not performed
   * - E after R
     - the access happens, with no side effect
     - performed exactly once

The master is in reset too and expects no response. A write is performed
after R because ``clk`` is more than twice as fast as ``hclk``, so the
core's synchronizer always samples a request that was high for one
``hclk`` cycle. The first transfer after ``ahb_hresetn`` rises is
accepted in its first cycle. If the core has not yet lowered the
acknowledge of the interrupted request, that transfer's data phase waits
until it has.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``clk`` edge C at which the core reset takes effect
     - Read
     - Write
   * - the slave already sees the core not ready at the address phase
     - ERROR, no access
     - ERROR, no access
   * - C before the access
     - ERROR, no access
     - ERROR, no access
   * - C 3 or more ``clk`` cycles after the access
     - OKAY with the value read
     - OKAY
   * - C 0 to 2 ``clk`` cycles after the access
     - OKAY with the value read, or ERROR
     - OKAY or ERROR
   * - C after the transfer has ended
     - not affected
     - not affected

In the window of 0 to 2 cycles the order is free, because the slave's
synchronizer may or may not catch the one-cycle acknowledge before it
sees the core not ready. Whatever the response, the core reset returns
every register to its reset value, so a write cut by a core reset has no
lasting effect, and an OKAY read never returns a value from after the
reset. The core never takes a request that was raised before its reset
ended, because it first waits to see the request low.

With both resets, the transfer is lost, the core state is reset, and
transfers get ERROR until the slave sees the core ready. The minimum
reset lengths are given in the specification.
