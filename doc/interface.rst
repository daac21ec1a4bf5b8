======================
Wanaka-CABAC interface
======================

Wanaka-CABAC meets its neighbours at four interfaces. The CTU pipeline sends
records on the coefficient bus and takes back four substreams, one per engine.
A register port on ``reg_clk`` configures the engines and runs the memory
BIST, and the chip's power controller drives isolation and the reset of the
switched engines. The substream bits are fixed by the records and the coding
rules below, so the testbench compares the substreams word for word with the
reference model. The block comes in two speed grades, with ``clk`` at 800 MHz
or 960 MHz, and both have the same ports and function. The grades differ only
in the power controller's wait before VDD_SW goes off (section "Power sequence").

Ports
=====

=========================  ===  ===========  ==================================
Port                       Dir  Clock        Use
=========================  ===  ===========  ==================================
``clk``                    in                800 MHz, or 960 MHz in that grade
``rst_n``                  in   async        reset of the ``clk`` logic
``reg_clk``                in                at most 100 MHz and at most a
                                             quarter of ``clk``, asynchronous
                                             to ``clk``
``reg_rst_n``              in   async        reset of the ``reg_clk`` logic
``coef_valid``             in   ``clk``      a record is offered
``coef_ready``             out  ``clk``      the record is taken, one ready
                                             for all engines
``coef_data[319:0]``       in   ``clk``      record contents
``coef_engine[1:0]``       in   ``clk``      engine the record is for
``coef_kind[1:0]``         in   ``clk``      0 GROUP, 1 TU_HEADER, 2 SYNTAX,
                                             3 CONTROL
``coef_room[3:0]``         out  ``clk``      bit k is high while engine k can
                                             take another record
``ssK_valid``              out  ``clk``      a word of engine K's substream is
                                             offered (K = 0 to 3)
``ssK_ready``              in   ``clk``      the word is taken
``ssK_data[63:0]``         out  ``clk``      eight bytes, the first in [63:56]
``ssK_last``               out  ``clk``      last word of a row
``ssK_bytes[2:0]``         out  ``clk``      valid bytes - 1 on the last word,
                                             7 on the others
``reg_req``                in   ``reg_clk``  request
``reg_write``              in   ``reg_clk``  1 write, 0 read
``reg_addr[7:0]``          in   ``reg_clk``  word address
``reg_wdata[31:0]``        in   ``reg_clk``  write data
``reg_ack``                out  ``reg_clk``  acknowledge
``reg_rdata[31:0]``        out  ``reg_clk``  read data, valid while ``reg_ack``
                                             is high after a read
``pwr_iso_en``             in   async        1 isolates engines 2 and 3
``pwr_sw_rst_n``           in   async        reset of engines 2 and 3
``scan_en``                in   ``clk``      scan shift, 0 in operation
``test_mode``              in   ``clk``      test clocking, 0 in operation
``scan_in[11:0]``          in   both         scan chain inputs
``scan_out[11:0]``         out  both         scan chain outputs
=========================  ===  ===========  ==================================

Resets are active low. All outputs but ``scan_out`` are driven straight from a
register. The south edge holds, from west to east, ``ss0_*``, ``coef_*`` from
``coef_data[0]``, ``ss1_*``, ``ss2_*`` and ``ss3_*``. The register port, the
power inputs, both clocks and both resets are on the west edge, and the scan
ports on the east edge. The coefficient bus has 500 ps of input and output
delay, the substreams 560 ps, and the register port and power inputs 4.5 ns,
and these budgets hold in every mode. The scan ports get 40% of the period of
their chain's clock at each end (``clk`` for chains 0 to 10, ``reg_clk`` for
chain 11), 4 ns in ``scan_shift``. ``clk`` must run at least four times as
fast as ``reg_clk`` in operation, because the register bridge relies on it
after a ``reg_rst_n``.

On the bus and the substreams a word moves in a cycle where valid and ready are
both high. A source that raises valid holds it and the word until the word is
taken, and a receiver may lower ready at any time.

Records
=======

A record is 320 bits of ``coef_data`` with a kind and an engine. Unused bits
are 0.

A GROUP record holds the 16 coefficients of a 4x4 sub-block in the TU's scan
order, each as a 20-bit two's complement value. Coefficients are therefore
limited to 20 bits whatever ``log2_transform_range`` allows.

==============  ==============================================
Bits            GROUP field
==============  ==============================================
[19:0]          coefficient at scan position 0
[20n+19:20n]    coefficient at scan position n (0 to 15)
[319:300]       coefficient at scan position 15
==============  ==============================================

=====  =============================  ======================================
Bits   TU_HEADER field                Meaning
=====  =============================  ======================================
[2:0]  ``log2_size``                  2 to 5
[4:3]  ``c_idx``                      0 Y, 1 Cb, 2 Cr
[6:5]  ``scan_idx``                   0 diagonal, 1 horizontal, 2
                                      vertical, at every ``log2_size``
[7]    ``transform_skip_flag``        value
[8]    ``cu_transquant_bypass_flag``  value
[9]    ``code_transform_skip``        transform_skip_flag is coded
[10]   ``code_explicit_rdpcm``        explicit_rdpcm_flag is coded
[11]   ``explicit_rdpcm_flag``        value
[12]   ``explicit_rdpcm_dir_flag``    value, coded when [10] and [11] are 1
[13]   ``implicit_rdpcm``             implicit RDPCM applies to this intra TU
=====  =============================  ======================================

A SYNTAX record carries 20 entries of 16 bits, entry e in
``coef_data[16e+15:16e]``, coded from entry 0 upward. They hold the CTU's
other syntax elements, already binarized by the pipeline.

=========  =======  ==========================================================
Entry      [15:14]  Fields
=========  =======  ==========================================================
end        0        this entry and all later ones are ignored, whatever they
                    hold
regular    1        [8] bin, [7:0] context index (0 to 191)
bypass     2        [10:8] count - 1 (1 to 8 bins), [7:0] bins with the first
                    in bit [count - 1], coded one bin a cycle without alignment
terminate  3        [0] bin, which must be 0
=========  =======  ==========================================================

A CONTROL record has its op in ``coef_data[3:0]``. Other op values are
ignored.

==  ===============  ===========================================================
Op  Name             Fields and action
==  ===============  ===========================================================
1   ``SLICE_START``  [9:4] ``slice_qp`` (0 to 51), [11:10] ``init_type`` (0 to
                     2), [12] ``sign_data_hiding_enabled``, [13]
                     ``cabac_bypass_alignment_enabled``, [14]
                     ``persistent_rice_adaptation_enabled``, [15]
                     ``extended_precision_processing``, [16]
                     ``transform_skip_context_enabled``, [21:17]
                     ``log2_transform_range`` (15 to 22, 15 without extended
                     precision). Computes the slice-initial contexts into the
                     context store and loads them
2   ``ROW_START``    [15:4] ``row`` (runs on across pictures, modulo 4096), [16]
                     ``from_save``, [18:17] ``src``, [19] ``save_read``. Starts
                     a new substream and loads the working set
3   ``CTU_END``      none. After the row's second, the working set is saved when
                     ``save_read`` is set
4   ``ROW_END``      none. Codes a terminate bin of 1, flushes and sends the
                     row's last word
==  ===============  ===========================================================

Order rules for the pipeline
============================

The pipeline must keep these rules:

1. Records for one engine come in coding order. A ``SLICE_START`` comes
   directly before the first ``ROW_START`` of each slice on each engine that
   codes a row of it. After ``ROW_START`` come the row's SYNTAX, TU_HEADER and
   GROUP records in bitstream order, a ``CTU_END`` after each CTU and a
   ``ROW_END`` at the end. A TU_HEADER is followed by all N =
   (2^(log2_size - 2))^2 groups of its TU in forward sub-block order (i = 0 to
   N - 1), zero groups included. A TU whose coefficients are all zero is not
   sent.
2. Engines are served in turns of at most one TU. The pipeline does not start
   a second TU for an engine while another engine whose ``coef_room`` bit is
   high has records ready to send.
3. ``coef_valid`` rises with a record for engine k only in a cycle where
   ``coef_room[k]`` is high. Once raised it stays with that record until the
   record is taken, even if ``coef_room[k]`` falls. Rule 3 ends at a reset.
   The pipeline takes back a record on offer for an engine that the reset
   restarts (every engine for ``rst_n``, engines 2 and 3 for
   ``pwr_sw_rst_n``) and starts it again with ``SLICE_START``.
4. No ``ssK_ready`` waits on another substream or on the bus.
5. The wavefront fields follow the rules of `Wavefront rows`_, and enables
   and isolation change only as `Engines`_ states.

``coef_room[k]`` is registered. It is high in cycle t when, in cycle t - 1,
engine k was enabled, unisolated and out of reset, its own registered room
flag was high, and the hub held no record for it, counting a record taken
from the bus in t - 1. The engine's flag is high in t - 1 when cycle t - 2
ended with at least 4 of its 85 record slots free and fewer than 4 of the 8
entries of its order queue in use. The order queue holds an entry for each
SYNTAX and CONTROL record and each TU until the engine's scan starts it. A
slot given back in t - 2 by an all-zero group or a header counts as free only
from the next cycle, and a record whose last beat the engine took in t - 2
counts as an entry for that cycle. So ``coef_room[k]`` falls in the cycle
after a record for engine k is taken, and the hub holds at most one record for
each engine. When the engine takes every beat at once, the next record for k
can be taken in the sixth cycle after the last. A record sent under rule 3
finds a free slot and does not wait for one to be freed. While the pipeline
keeps the rules and no engine is in reset or BIST, ``coef_ready`` is low for
at most three cycles in a row.

We need rule 3 because one ready serves four engines. As an example, E1 starts
row 1 and waits for the save of row 0 from E0. If the pipeline went on sending
records for E1, its buffer would fill, the record at the head of the bus would
wait for E1, and E0 would not get the records that take row 0 to its second
CTU. With the rule the pipeline sends E0's records instead. Rule 4 avoids the
same deadlock on the output side.

Substreams
==========

``ssK`` carries the substreams of engine K, one per row, in the order the rows
were coded. A substream is the CABAC data of one row from its first bin to the
byte boundary after the flush. The neighbour adds entry points and emulation
prevention. Bytes go out in order, the first in ``ssK_data[63:56]``.
``ssK_last`` marks the last word of a row, where ``ssK_bytes`` gives the
number of valid bytes less one and the unused low bytes are 0. The other
words have 8 valid bytes and ``ssK_bytes`` = 7.

``ROW_END`` codes a terminate bin of 1, which is either
end_of_slice_segment_flag or end_of_subset_one_bit, runs EncodeFlush, fills
with zero bits to the byte boundary and sends the last word. The pipeline
codes end_of_slice_segment_flag equal to 0 as a terminate entry. As an
example, a row of 13 bytes leaves as two words, the first with bytes 0 to 7,
and the second with bytes 8 to 12 in [63:24], zeros in [23:0],
``ssK_bytes`` = 4 and ``ssK_last`` = 1.

Coding rules
============

Each engine codes CABAC as ITU-T H.265 (High efficiency video coding) defines
it with the range extensions. The residual of a TU follows the residual coding
syntax (H.265 clause 7.3.8.11) with the context selection and inference of the
standard: transform_skip_flag, explicit_rdpcm_flag and explicit_rdpcm_dir_flag
as the header asks, the last-position prefixes (regular) and suffixes
(bypass), then sub-blocks from the last down to 0 with coded_sub_block_flag
(for 0 < i < last), sig_coeff_flag, up to 8 greater-1 flags, one greater-2
flag, the signs and the remaining levels. The arithmetic coder is the encoder
of ITU-T H.264 (Advanced video coding), clause 9.3.4 (informative), with the
same tables, including PutBit with firstBitFlag and bitsOutstanding. At each
``ROW_START`` it starts with low 0, range 510, firstBitFlag 1 and no
outstanding bits. EncodeFlush sets the range to 2, runs RenormE, then
PutBit((low >> 9) & 1) and writes ((low >> 7) & 3) | 1 as two bits. A context
is 7 bits, valMps in bit 6 and pStateIdx in bits 5 to 0.

The following rules fix what the standard leaves to the encoder or what we
chose.

Alignment. When ``cabac_bypass_alignment_enabled`` is set and the sub-block
has escape data (escapeDataPresent), the range is set to 256 before its first
sign bin, and the signs and remaining levels then go as aligned chunks of up
to ``RAW_BITS`` bits. Other bypass bins go one a cycle. The bitstream does not
depend on ``RAW_BITS``.

Sign hiding. The sign of the coefficient at firstSigScanPos is left out when
``sign_data_hiding_enabled`` is set, lastSigScanPos - firstSigScanPos > 3, and
none of ``cu_transquant_bypass_flag``, ``implicit_rdpcm`` and
``explicit_rdpcm_flag`` is set. The pipeline makes the parity right, and the
engine does not check it.

Rice parameter. sbType = 2 x (``c_idx`` = 0) + (``transform_skip_flag`` or
``cu_transquant_bypass_flag``). At the start of a sub-block cRiceParam is
StatCoeff[sbType] / 4 with ``persistent_rice_adaptation_enabled``, else 0.
After each remaining level, with the coefficient's absolute value A, if
A > 3 x 2^cRiceParam then cRiceParam rises by 1, capped at 4 only without
persistent adaptation. With persistent adaptation the first remaining level R
of a sub-block updates StatCoeff[sbType]. It rises by 1 when R >= 3 x
2^(StatCoeff / 4), and otherwise falls by 1 when 2 x R < 2^(StatCoeff / 4) and
StatCoeff > 0. StatCoeff values are 0 at a slice start.

StatCoeff is 7 bits wide. It can rise only while a remaining level reaches
3 x 2^(StatCoeff / 4). Remaining levels of 20-bit coefficients are below 2^19,
so StatCoeff stops at 72 (84 over the whole range of the standard), and
cRiceParam stays at or below 18. The engine's StatCoeff saturates at 127,
which is therefore never reached, and the reference model has no saturation.

Remaining level. The prefix is truncated Rice with cMax = 4 x 2^cRiceParam.
After a prefix of four ones the suffix is Exp-Golomb of order cRiceParam + 1,
or with ``extended_precision_processing`` the limited Exp-Golomb binarization
of H.265 clause 9.3.3 with ``log2_transform_range`` and a longest prefix
extension of 28 - ``log2_transform_range``. Without
``extended_precision_processing`` the suffix is not limited, so every 20-bit
coefficient can be coded. With it, each coefficient must lie between -2^R and
2^R - 1, where R is ``log2_transform_range``.

Slice initialization. Each context takes the initial state of the standard
(H.265 clause 9.3.2.2) from its initValue and Clip3(0, 51, ``slice_qp``), with
the initValue column chosen by ``init_type`` (the standard's initType, with
cabac_init_flag already applied). The initValue table has 192
contexts by 3 init types. Contexts 0 to 172 take the initValue that the
standard gives the syntax element and ctxInc they stand for, and wherever the
standard gives none (for example explicit_rdpcm_flag or cu_skip_flag at init
type 0), and for 173 to 191, the value is 154. The reference model holds the
table, and the table in the engine is generated from it.

Within a range, the index of a context is the first index of the range plus
the ctxInc of the standard, with chroma after luma as in its tables.

==========  =============================  ==============================
Index       Syntax element                 Contexts
==========  =============================  ==============================
0, 1        transform_skip_flag            luma, chroma
2, 3        explicit_rdpcm_flag            luma, chroma
4, 5        explicit_rdpcm_dir_flag        luma, chroma
6 to 23     last_sig_coeff_x_prefix        15 luma, 3 chroma
24 to 41    last_sig_coeff_y_prefix        15 luma, 3 chroma
42 to 45    coded_sub_block_flag           2 luma, 2 chroma
46 to 89    sig_coeff_flag                 27 luma, 15 chroma, then the
                                           transform-skip contexts 88
                                           (luma) and 89 (chroma)
90 to 113   coeff_abs_level_greater1_flag  16 luma, 8 chroma
114 to 119  coeff_abs_level_greater2_flag  4 luma, 2 chroma
==========  =============================  ==============================

Contexts 120 to 191 serve the pipeline's SYNTAX entries, which name them:

==========  ========================================================
Index       Syntax element
==========  ========================================================
120         sao_merge_left_flag and sao_merge_up_flag
121         sao_type_idx_luma and sao_type_idx_chroma
122 to 124  split_cu_flag
125         cu_transquant_bypass_flag
126 to 128  cu_skip_flag
129         pred_mode_flag
130 to 133  part_mode
134         prev_intra_luma_pred_flag
135         intra_chroma_pred_mode
136         rqt_root_cbf
137         merge_flag
138         merge_idx
139 to 143  inter_pred_idc
144, 145    ref_idx_l0 and ref_idx_l1
146         mvp_l0_flag and mvp_l1_flag
147 to 149  split_transform_flag
150, 151    cbf_luma
152 to 156  cbf_cb and cbf_cr
157         abs_mvd_greater0_flag
158         abs_mvd_greater1_flag
159, 160    cu_qp_delta_abs
161         cu_chroma_qp_offset_flag
162         cu_chroma_qp_offset_idx
163 to 170  log2_res_scale_abs_plus1
171, 172    res_scale_sign_flag
173 to 191  unused
==========  ========================================================

The context store and a wavefront save hold 49 words of 28 bits. Word w (0 to
47) holds contexts 4w to 4w + 3, context 4w + j in bits [7j + 6:7j]. Word 48
holds StatCoeff[j] in bits [7j + 6:7j]. A save moves between engines as these
49 words, word 0 first.

Wavefront rows
==============

A row starts from the slice-initial contexts in the context store when
``from_save`` is 0. When it is 1, the engine asks engine ``src`` for the save
of row ``row - 1`` (modulo 4096) and codes nothing of the row until all 49
words have arrived. The row takes its contexts and StatCoeff from the save,
also when the save's row belonged to an earlier slice, and every other setting
from its own slice's ``SLICE_START``. After the row's second ``CTU_END``, an engine whose row
has ``save_read`` set saves its working set and tags the save with the row. A
row without ``save_read`` writes no save, and a row of one CTU must not set it.

An engine holds one save. Before it writes a new one, it waits until its
previous save, if that was marked to be read, has been read completely. While
the save waits to be read, the engine offers it to the hub with its row tag.
Once its last word has been taken it is read and is no longer offered. An
engine with a save waiting to be read is not idle.

The hub grants a source to a consumer only when the consumer asks that source
for the row of the save it offers. The grant lasts until the save's last word
has passed, and no other consumer is granted that source meanwhile. A consumer
that asks for a row the source does not offer holds nothing and waits until the
row is offered. A disabled, isolated or resetting source is never granted,
and a grant also ends if its consumer is reset before the first word has
moved.

The pipeline must give every save exactly one reader. The row ``row + 1`` that
follows a row with ``save_read`` names that row's engine as ``src`` with
``from_save`` set, and a row with ``from_save`` names an enabled, unisolated
source that coded ``row - 1`` with ``save_read``.

We tag saves because rows run on across pictures. As an example, with four
engines and 34 rows a picture, E2 codes row 30 of one picture, whose save E3
reads when it starts row 31. E2 may take the next picture's first row before
E3 has started row 31. Without the wait, the save of that new row would
overwrite that of row 30, and row 31 would load the wrong contexts. With it,
E2 stops at its second ``CTU_END`` until E3 has read the save of row 30, and
E3 does not depend on E2 to get there.

The row match keeps an early request from blocking an older save. As an
example, E0 holds the save of row 0 for E1, which is still coding a long row,
and E2 starts row 3 and asks E0 for the save of row 2. E0 cannot write that
save until E1 has read row 0. If E2 held E0's link, E1 could never read row 0
and the three engines would wait on each other. Because E0 offers row 0, E2
holds nothing, E1 is granted when it asks, and E2 is granted once E0 offers
row 2.

When two engines ask one source at once, only the one that asks for the
offered row is granted, whatever the engine numbers, and the other waits for
its row. If both ask for the offered row, which the pipeline's rules exclude,
the lower-numbered engine is granted and the other waits for the next save of
that row.

Engines
=======

``CONTROL.engine_enable`` enables each engine. While ``rst_n`` is active the
field is loaded with {~``sw_isolated``, ~``sw_isolated``, 1, 1}, where
``sw_isolated`` is the ``clk`` copy of ``pwr_iso_en`` in ``STATUS``. After the
reset it therefore reads 4'b1111, or 4'b0011 if that copy showed isolation in
the last cycle of the reset. An enable bit may change only while that engine
is idle (``STATUS.engine_idle``) and the pipeline holds no record for it.

``engine_idle[k]`` is high while engine k holds no record, has no word of its
rows left to deliver, the word at ``ssK`` included, and has no save waiting to
be read. It falls within three cycles of the bus taking a record for engine k.

A record for an engine that is disabled or isolated when it leaves the hub's
input register, one or more cycles after the hub takes it from the bus, is
dropped and counted in ``DROPPED_K``, and produces no output. Such
an engine has its ``coef_room`` bit low and is not chosen as a wavefront
source. A row that names it as ``src`` waits until it is enabled again.

While ``pwr_iso_en`` is high all outputs of engines 2 and 3 are clamped to 0,
so their ``engine_idle`` and ``ROWS_K`` read 0 and ``ss2_valid`` and
``ss3_valid`` stay low. ``STATUS.sw_isolated`` follows ``pwr_iso_en`` two to
three ``clk`` cycles late. ``pwr_iso_en`` may change only while engines 2 and
3 are disabled and idle.

Registers
=========

Registers are 32 bits wide, live in the ``clk`` domain and are reached through
the register port. ``reg_addr`` is a word address.

=============  ===============  ======  =======================================
Address        Name             Access  Bits
=============  ===============  ======  =======================================
0x00           ``ID``           RO      [31:0] 0x57434142
0x01           ``CONTROL``      RW      [3:0] engine_enable, [8] bist_start
0x02           ``STATUS``       RO,     [3:0] engine_idle, [7:4]
                                W1C     engine_in_reset, [8] sw_isolated, [9]
                                        bist_busy, [10] bist_done, [14:11]
                                        dropped (W1C, from release 1.3)
0x03           ``BIST_RESULT``  RO      [11:0] fail, bit 3k + m for SRAM m of
                                        engine k
0x04           ``BIST_TESTED``  RO      [11:0] tested, in the same order
0x08 to 0x0B   ``DROPPED_K``    RO      [15:0] records dropped for engine K,
                                        wrapping
0x0C to 0x0F   ``ROWS_K``       RO      [15:0] rows completed by engine K,
                                        wrapping
0x10           ``SCRATCH``      RW      [31:0]
=============  ===============  ======  =======================================

Bits not listed read 0. Reads of unmapped addresses return 0, and writes to
read-only or unmapped addresses are ignored. ``reg_rdata`` is 0 after a write.
``SCRATCH``, the counters, the drop flags and the BIST results reset to 0
with ``rst_n``, and
``engine_enable`` as `Engines`_ states. A write to ``CONTROL`` always sets
``engine_enable`` from bits [3:0], so a write that starts BIST must carry the
current enables. ``bist_start`` reads 0. ``engine_in_reset[k]`` is high while
engine k is in reset, for engines 2 and 3 including the 16-cycle hold.
``ROWS_K`` counts a row when the engine hands its last word to the output
stage.

``DROPPED_K`` wraps at 65,536, so from release 1.3 ``STATUS`` also holds a
sticky flag for each engine. ``dropped[k]`` (bit 11 + k) is set in every cycle
in which ``DROPPED_K`` increments, that is, by exactly the drops that the
counter counts, and it holds until cleared. A record lost without a count
(under ``pwr_sw_rst_n``, or within three cycles of ``pwr_iso_en`` rising) sets
nothing. The flags are write one to clear in ``STATUS`` itself: a write to
``STATUS`` with bit 11 + k set clears flag k, and its other bits are ignored
as before. Software reads ``STATUS`` and writes back the flags it saw, so a
flag of another engine that is set between the read and the write is kept.
The clear is not in ``CONTROL``, because each ``CONTROL`` write also loads
``engine_enable``, and a clear written from a stale copy of the enables could
enable engines 2 and 3 again during a power-down. SRAM m of an engine is 0 for the coefficient buffer, 1 for the context
store and 2 for the wavefront save.

An access takes four phases:

1. The requester sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``, and holds them until ``reg_ack`` rises.
2. The block performs the access and raises ``reg_ack``, with ``reg_rdata``
   valid after a read, within 8 ``reg_clk`` cycles. Resets delay this as
   `Resets`_ states.
3. The requester lowers ``reg_req``. ``reg_rdata`` holds while ``reg_ack`` is
   high.
4. The block lowers ``reg_ack`` within 8 ``reg_clk`` cycles, and the next
   access may then begin.

Memory BIST
===========

Writing 1 to ``bist_start`` while BIST is idle starts a run of March C- over
the SRAMs, with the commands sent to the four engines in step and their three
SRAMs one after another. ``bist_busy`` is high for 3,859 ``clk`` cycles
(4.8 us): 3 to clear the engines' fail flags, 3,840 for the accesses (10 a
word over 256 + 64 + 64 words), and 16 for the last compares to settle. At its
end ``bist_done`` rises, ``BIST_TESTED`` holds a 1 for each SRAM of an engine
that was neither isolated (as ``sw_isolated`` shows) nor in reset in any cycle
from the start to the end of the run, and ``BIST_RESULT`` holds a 1 for each
tested SRAM that failed. Both registers and ``bist_done`` clear at the next
start. The engines must be idle and disabled while BIST runs. The run
overwrites the SRAMs, so the pipeline starts the engines again with
``SLICE_START``.

Resets
======

Each reset is synchronized inside the block, and acts within four cycles of
its own clock after the pin falls. ``rst_n`` and ``pwr_sw_rst_n``
must stay low for at least 8 ``clk`` cycles and ``reg_rst_n`` for at least 4
``reg_clk`` cycles, with the clock running. The three resets may be asserted
alone, and the table gives what each does then.

================  ============================================================
Reset             Effect when asserted alone
================  ============================================================
``rst_n``         Resets all ``clk`` logic, registers included. While it is
                  active ``coef_ready``, ``coef_room`` and all ``ssK_valid``
                  are low and no access is performed, but the acknowledge of
                  an access performed before the reset can still reach
                  ``reg_ack`` within four ``reg_clk`` cycles after ``rst_n``
                  falls, even once a short reset has ended. Records in flight
                  and partly sent rows are lost, and the pipeline starts all
                  engines again with ``SLICE_START``. The block waits 32
                  ``clk`` cycles after the synchronized reset ends before it
                  performs an access. An access that ``reg_ack`` has not yet
                  acknowledged is then performed, a second time if it was
                  performed before the reset, so a write lands on the reset
                  values and a read returns values from after the reset.
``reg_rst_n``     Resets the ``reg_clk`` side of the register bridge.
                  ``reg_ack`` and ``reg_rdata`` are 0 while it is active. An
                  access in flight is not acknowledged, and it is performed
                  once if the port had already passed it to ``clk``, or not
                  at all. Registers, counters and drop flags keep their
                  values. The port takes no request for five ``reg_clk``
                  cycles after the reset ends, two to synchronize it and
                  three for the acknowledge of an old request to fall. A request held over the reset, or one
                  that starts in the first cycle after it, is then taken as a
                  new access and performed normally, up to five cycles late.
                  A write held over the reset can therefore be performed
                  twice with the same data.
``pwr_sw_rst_n``  Resets engines 2 and 3, their serializers, output stages and
                  wavefront links, held 16 cycles after release.
                  ``coef_ready`` is low while engine 2 or 3 is in reset,
                  enabled and not isolated, and ``ss2_valid`` and
                  ``ss3_valid`` are low. Records held for engines 2 and 3 in
                  the hub, a partly passed record included, are lost whole and
                  not counted, so no beat of them reaches an engine after the
                  reset. Engines 0 and 1 go on, except that a row which reads
                  a save from engine 2 or 3, or supplies one to it, during the
                  reset waits until ``rst_n``. The drop counters and flags
                  keep their values. ``ROWS_2`` and ``ROWS_3`` restart from 0.
                  A record for a disabled engine is dropped and counted as at
                  any other time.
================  ============================================================

A record offered in the first cycle after a reset ends is taken when
``coef_ready`` rises.

Power sequence
==============

The power controller turns VDD_SW off and on in these steps. Times are least
times with ``clk`` running.

Power-down:

1. The pipeline ends the rows of engines 2 and 3 and sends them nothing more.
2. Software waits until ``STATUS.engine_idle[3:2]`` reads 2'b11, which also
   means that their last saves have been read.
3. Software writes ``CONTROL`` with ``engine_enable[3:2]`` = 0.
4. The controller raises ``pwr_iso_en``, then lowers ``pwr_sw_rst_n``.
5. VDD_SW may go off once the clamps hold. The block bounds that at 4.5 ns plus one
   ``clk`` period after the controller's ``clk`` edge that raises ``pwr_iso_en``, so the
   controller waits at least 5 ``clk`` cycles from that edge at 800 MHz (6.25 ns against
   5.75 ns) and 6 at 960 MHz (6.25 ns against 5.54 ns).

Power-up:

1. With ``pwr_iso_en`` high and ``pwr_sw_rst_n`` low, VDD_SW comes on.
2. ``pwr_sw_rst_n`` stays low for 8 ``clk`` cycles after VDD_SW is stable.
3. ``pwr_sw_rst_n`` rises.
4. ``pwr_iso_en`` stays high for 22 ``clk`` cycles after that, 2 for the
   synchronizer, 16 for the hold and 4 of margin, then falls.
5. Software waits until ``STATUS`` shows ``sw_isolated`` = 0 and
   ``engine_in_reset[3:2]`` = 0, writes ``engine_enable[3:2]`` = 2'b11, and
   the pipeline starts the engines with ``SLICE_START``.

Where requests meet
===================

=====================  =======================================================
Resource               Outcome
=====================  =======================================================
SRAM port              BIST first, then a write, then a read. A read that
                       loses to a write waits a cycle. A functional access
                       in a cycle of BIST is lost, which is why the engines
                       must be idle and disabled while BIST runs.
coefficient bus        One record a cycle in the pipeline's order, with no
                       priority between engines.
record and enable      The enable and isolation state in the cycle the record
                       leaves the hub's input register decides whether it is
                       dropped.
record and isolation   A record for engine 2 or 3 taken within three cycles of
                       ``pwr_iso_en`` rising may be lost without a count.
wavefront source       Granted for a whole save to the consumer that asks for
                       the offered row, the lower engine if both do. A
                       consumer asking for another row waits.
register port          One access at a time by the protocol, in the order the
                       requester makes them.
register and BIST      Registers stay accessible during a run. ``CONTROL``
                       writes are taken, and a second ``bist_start`` while
                       busy is ignored.
counter read           A read during an increment returns the old or the new
                       value.
drop flag and clear    A drop and a clear of the same flag in one cycle leave
                       it set. A ``STATUS`` read in the cycle a flag is set
                       returns the old or the new value.
=====================  =======================================================
