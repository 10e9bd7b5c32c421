.. ------------------------------------------------------------------
.. interface.rst : ports, link messages, records and register map
.. ------------------------------------------------------------------

=======================================
Subblock-Merge Coprocessor: Interfaces
=======================================

1 Conventions
=============

Every multi-byte field is little-endian. A bit field written ``[h:l]``
occupies bits h down to l of its word or beat, bit 0 being the least
significant. Signed fields are two's complement. Motion vectors are in
1/16 luma sample units, 18 bits signed (-131072 to 131071), and a vector
field ``mv`` holds ``x`` in its low 18 bits and ``y`` in its high 18 bits.
Picture order counts (POC) are 16 bits signed.

The link carries 56-bit *words*. Message payloads are sequences of 64-bit
*beats*. Beats are packed into words as a byte stream: byte ``k`` of the
payload is byte ``k mod 7`` of payload word ``k div 7``, and a beat's byte
``j`` is payload byte ``8b + j``. The last payload word is padded with
zero bytes.

2 Host link, physical layer
===========================

The inbound link has 8 data pairs and one forwarded word clock, the
outbound link 2 data pairs and one forwarded word clock, all LVDS at
2.5 V. Each pair carries 7 bits per word clock period (80 MHz word clock,
560 Mb/s per pair). The forwarded clock toggles in the 7-bit pattern
``1100011`` (first bit first), which marks the word boundary for the
host. The coprocessor's receiver reads the inbound clock pair as a ninth
lane and tracks its phase, but it takes its own clocks from the board
reference (section 14.1). The host's link clock must therefore come from
the oscillator that drives the coprocessor's reference, so that only the
phase wanders. The receiver finds the word boundary of each data pair by
slipping until the pair reads the training pattern of section 2.1. In
the ``SBM_RX_FWD_PLL`` build the clock pair only feeds the receive PLL
and the host clock may be independent.

The table below gives the bit order on the inbound link. Bit time 0 is
the first bit after the word boundary.

======================  ===========================================
Signal                  Word bits
======================  ===========================================
Inbound pair p (0..7)   bit time t carries word bit ``7p + 6 - t``
Outbound pair p (0..1)  beat k of 4, bit time t carries word bit
                        ``14k + 7p + 6 - t``
======================  ===========================================

An outbound word spans four word-clock periods (beats 0 to 3), so the
outbound link moves 56 bits every 50 ns (140 MB/s raw).

2.1 Special words
-----------------

Between frames a transmitter sends idle words, and during training it
sends training words. Both are listed below.

========  ===================================================================
Word      Content
========  ===================================================================
TRAIN     every pair sends ``1111000`` in each word (byte pattern not used).
          A training run lasts at least 1,152 words.
IDLE      byte 0 = ``0x3C``, byte 1 = next frame sequence number [6:0],
          byte 2 = CTU count, byte 3 = reference-block count,
          byte 4 = ``0x00``, byte 5 = ``0x00``, byte 6 = CRC-8 of bytes 0..5
========  ===================================================================

The counts in an idle word have the meaning given for the frame header in
section 2.2 (host to FPGA) or section 4 (FPGA to host). An idle word with
a bad CRC-8 is ignored.

Every training run from the host lasts at least 1,152 words (14.4 us),
the time that the receiver needs to sweep its nine delays, return to the
chosen taps, align the words and count 16 training words. The length is
derived in section 4.4 of the specification. The word clock keeps
running through training and traffic. A constant clock pair for 4 words
is taken as a lost clock.

2.2 Frame
---------

A frame is a header word, ``length`` payload beats packed into
``ceil(8 * length / 7)`` words, and one CRC word. The header fields are
given below.

======  ==========================================================
Byte    Field
======  ==========================================================
0       sync, ``0xA5``
1       message type
2       length [7:0], payload beats (0 to 320)
3       [0] length [8], [7:1] frame sequence number (mod 128)
4       CTU count (mod 256)
5       reference-block count (mod 256)
6       CRC-8 of bytes 0..5
======  ==========================================================

CRC-8 uses polynomial ``0x07``, initial value 0, no reflection, no final
XOR. The CRC word holds CRC-32 in bytes 0..3 and zero in bytes 4..6.
CRC-32 is the IEEE 802.3 CRC (polynomial ``0x04C11DB7``, reflected,
initial value ``0xFFFFFFFF``, final XOR ``0xFFFFFFFF``) over header
bytes 0..6 followed by every payload byte including padding.

Each direction numbers its frames 0, 1, 2 ... modulo 128, starting at 0
after training. In host frames, byte 4 is the running index of the CTU
message that the frame belongs to, or, for a frame outside a CTU message,
the number of CTU messages started so far. Byte 5 is likewise the running
index of the reference block that the frame carries, or the number of
reference blocks started so far. Both restart at 0 after training.

3 Host-to-FPGA messages
=======================

The message types from the host are listed below.

======  ===============  ======================================================
Type    Name             Payload
======  ===============  ======================================================
0x01    PICTURE_START    5 beats of picture parameters (section 3.1)
0x02    CTU_HEADER       1 beat (section 3.2), opens a CTU message
0x03    CU_JOBS          whole CU job records (section 3.3), any number
0x04    CTU_LUMA         1 sub-header beat, then 256 beats (16 rows of 128)
0x05    REF_BLOCK        1 sub-header beat, then ``width / 8`` beats
0x07    REG_WRITE        1 beat: [15:0] address, [47:16] data
0x08    REG_READ         1 beat: [15:0] address
======  ===============  ======================================================

A CTU message is one CTU_HEADER, then CU_JOBS frames carrying exactly the
announced number of CU records, then eight CTU_LUMA frames in row order.
The end of the eighth CTU_LUMA frame is the CTU's last input word. All
frames of a CTU message carry the same CTU index in byte 4. Other
messages may be interleaved between the frames of a CTU message.

3.1 Picture parameters
----------------------

PICTURE_START loads one of two parameter banks. Its beats are given below.

====  ========  =============================================================
Beat  Bits      Field
====  ========  =============================================================
0     [0]       bank (0 or 1)
0     [8:1]     picture number (mod 256)
0     [24:9]    POC of the current picture
0     [25]      slice is P (1) or B (0)
0     [28:26]   number of active references in list 0 (1 to 4)
0     [31:29]   number of active references in list 1 (0 to 4, 0 for P)
0     [32]      collocated_from_l0
0     [34:33]   collocated reference index
0     [36:35]   cached reference index of list 0
0     [38:37]   cached reference index of list 1
0     [39]      SbTMVP enabled
0     [40]      affine enabled
0     [41]      6-parameter affine enabled
0     [44:42]   maximum number of subblock merge candidates (0 to 5)
1     [11:0]    picture width in luma samples (multiple of 64, at most 1920)
1     [23:12]   picture height in luma samples (multiple of 8, at most 1088)
2     [63:0]    POC of list 0 references 0 to 3, 16 bits each
3     [63:0]    POC of list 1 references 0 to 3, 16 bits each
4     [7:0]     reference slot of list 0 references 0 to 3, 2 bits each
4     [15:8]    reference slot of list 1 references 0 to 3, 2 bits each
====  ========  =============================================================

Every reference is short-term. NoBackwardPredFlag is derived by the
coprocessor from the POCs.

3.2 CTU header
--------------

The CTU_HEADER beat is laid out as follows.

==========  ===========================================
Bits        Field
==========  ===========================================
[7:0]       picture number
[11:8]      CTU column (x / 128)
[15:12]     CTU row (y / 128)
[22:16]     number of CU jobs (1 to 64)
==========  ===========================================

3.3 CU job record
-----------------

A CU job record is 15 beats, followed by 4 beats for each neighbour named
in the affine mask, in the order A0, A1, B0, B1, B2. The header beat is
described below.

==========  ===================================================
Bits        Field
==========  ===================================================
[5:0]       CU index within the CTU message (0 to 63)
[10:6]      x of the CU within the CTU, 4-sample units
[15:11]     y of the CU within the CTU, 4-sample units
[18:16]     log2 of width (3 to 7)
[21:19]     log2 of height (3 to 7)
[26:22]     affine mask: A0, A1, B0, B1, B2 in bits 22 to 26
==========  ===================================================

Beats 1 to 14 carry the neighbours A0, A1, A2, B0, B1, B2 and B3, two
beats each. A0 is at (x-1, y+h), A1 at (x-1, y+h-1), A2 at (x-1, y),
B0 at (x+w, y-1), B1 at (x+w-1, y-1), B2 at (x-1, y-1) and B3 at
(x, y-1), where (x, y) is the CU's top-left sample and w, h its size.
The two neighbour beats are given below.

====  ========  ===========================================================
Beat  Bits      Field
====  ========  ===========================================================
a     [0]       available (inside the picture, already coded, inter)
a     [1]       predFlagL0
a     [2]       predFlagL1
a     [4:3]     refIdxL0
a     [6:5]     refIdxL1
a     [7]       affine (MotionModelIdc greater than 0)
a     [8]       6-parameter (MotionModelIdc equal to 2)
a     [44:9]    mvL0 at the neighbour position
b     [35:0]    mvL1 at the neighbour position
b     [46:36]   x of the neighbour CU's top-left sample (picture)
b     [57:47]   y of the neighbour CU's top-left sample (picture)
b     [60:58]   log2 of the neighbour CU's width
b     [63:61]   log2 of the neighbour CU's height
====  ========  ===========================================================

Fields of an unavailable neighbour are zero. Geometry is meaningful for
affine neighbours only. The 4 affine beats of a neighbour hold its
control-point vectors as six 18-bit components per list, three per beat
at bits [17:0], [35:18] and [53:36]: beat 0 holds cpMvL0[0].x,
cpMvL0[0].y, cpMvL0[1].x, beat 1 holds cpMvL0[1].y, cpMvL0[2].x,
cpMvL0[2].y, and beats 2 and 3 do the same for list 1. When the neighbour
CU ends on the current CTU's top edge, the host sends instead, in place
of control points 0 and 1, the stored vectors of the neighbour's
bottom-left and bottom-right 4x4 subblocks, as clause 8.5.5.5 of H.266
reads them. Control point 2 is then zero.

3.4 CTU luma and reference blocks
---------------------------------

The sub-header beat of CTU_LUMA holds the first row in [6:0] (0, 16, ...
112). Each following beat carries 8 samples left to right, lowest byte
first.

A reference block is one row of luma samples or one row of the
collocated-motion grid of one reference slot. Its sub-header is laid out
as follows.

==========  ============================================================
Bits        Field
==========  ============================================================
[1:0]       slot (0 to 3)
[2]         kind: 0 luma row, 1 motion grid row
[13:3]      row (luma row 0 to height-1, or grid row 0 to ceil(height/16)-1)
[14]        first block of a new picture in this slot
[30:15]     POC of the picture being written
==========  ============================================================

A luma row is ``width`` samples, 8 per beat. A motion grid row is
``width / 16`` entries of two beats each, laid out below. Both are
``width`` bytes, 1920 at full size.

====  ========  ====================================================
Beat  Bits      Field
====  ========  ====================================================
0     [0]       predFlagL0
0     [1]       predFlagL1
0     [37:2]    mvL0
0     [53:38]   colPocDiffL0 = POC(col picture) - POC(its L0 reference)
1     [35:0]    mvL1
1     [51:36]   colPocDiffL1
====  ========  ====================================================

An entry with both prediction flags zero is intra (or not available).

4 FPGA-to-host messages
=======================

The message types from the FPGA are listed below. Bytes 4 and 5 of every
FPGA frame header, and bytes 2 and 3 of every FPGA idle word, carry the
CTU grant and the reference-block grant (section 5).

======  ===============  ======================================================
Type    Name             Payload
======  ===============  ======================================================
0x81    RESULT           1 CTU beat, then 4 beats for each CU
0x82    BLOCK_SADS       per-8x8 results, section 4.1 (not sent by this release)
0x83    REG_DATA         1 beat: [15:0] address, [47:16] data
0x84    FLUSH            1 beat: [3:0] reason, [11:4] CTU messages dropped,
                         [19:12] flush count
======  ===============  ======================================================

The RESULT CTU beat is laid out as follows.

==========  ============================================================
Bits        Field
==========  ============================================================
[7:0]       picture number
[11:8]      CTU column
[15:12]     CTU row
[22:16]     number of CUs reported
[30:23]     CTU message index
[34:31]     status: 0 good, 1 dropped (frame lost), 2 unknown picture,
            3 out of order, 4 flushed, 5 bad CU record
==========  ============================================================

Each CU then has one beat ([5:0] CU index, [8:6] number of candidates)
and three beats of candidate results, two per beat ([31:0] candidate 2k,
[63:32] candidate 2k+1, unused entries zero). A candidate result is laid
out as follows.

==========  ============================================================
Bits        Field
==========  ============================================================
[22:0]      SAD (zero when any flag is set)
[23]        wrong reference
[24]        outside window
[25]        reference rows not stored
[26]        error
[29:27]     candidate type: 0 SbTMVP, 1 inherited from A, 2 inherited
            from B, 3 constructed, 4 zero
[31:30]     inter direction: 1 list 0, 2 list 1, 3 both
==========  ============================================================

Flush reasons are 1 lost link clock, 2 CRC burst, 3 core reset, 4 tx
reset, 5 receiver retrain and 6 SDRAM calibration failed.

4.1 Per-8x8 results
-------------------

The per-8x8 change adds message type 0x82, BLOCK_SADS, which returns the
SAD of every 8x8 block of each CU's best candidate (specification,
section 2.4). This release does not send it yet. A BLOCK_SADS follows
each RESULT of status 0 or 3, before any other message. Its payload is
laid out as follows.

===============  ==========================================================
Beats            Content
===============  ==========================================================
1                the CTU beat of the RESULT, unchanged
1 per CU         [5:0] CU index, [8:6] best candidate index (7 when none),
                 [17:9] number n of 8x8 blocks reported (0 when none),
                 [63:18] zero
ceil(n / 4)      the n block SADs of that CU, four a beat, block k in bits
per CU           [16(k mod 4) + 15 : 16(k mod 4)], unused fields zero
===============  ==========================================================

Every CU of the RESULT is listed, in CU index order, each with its block
beats. A CU of W x H samples with a best candidate reports n = (W / 8)
(H / 8) blocks in raster order within the CU. A block SAD is at most
64 x 255 = 16,320. A message longer than 320 beats is split into
several BLOCK_SADS frames. Each frame starts with the CTU beat and
carries whole CUs, as many as fit in 320 beats. CU jobs may overlap.
Within the four CTU areas (1,024 blocks) of the host rule in section
4.6 of the specification, a message has at most 1 + 64 + 256 + 48 = 369
beats, each CU leaving at most three fields unused, and two frames
carry it in at most 368 + 60 = 428 words with headers and CRCs.

A RESULT of status 3 carries only flagged candidates, so its BLOCK_SADS
lists every CU with no blocks. A transmitter reset can fall between a
RESULT and its BLOCK_SADS, and the host discards a RESULT whose
BLOCK_SADS did not arrive before the FLUSH.

5 Credits
=========

The FPGA sends two running counts modulo 256. The CTU grant is the number
of CTU messages that the host may have started in total. The
reference-block grant is 8 plus the number of blocks committed to SDRAM
or dropped. The host may start CTU message ``n`` only while
``(grant - n) mod 256`` lies between 1 and 127, and likewise for
blocks. A lost frame costs no credit, because every later frame and idle
word repeats the counts. After training the host's counts and the CTU
grant restart at 0 and the reference-block grant at 8.

After a FLUSH or a training run, the host takes the grants from the
REG_DATA of its LINK_STATE read on (specification, section 4.4). Grants
received before that REG_DATA are not valid, because the FPGA restarts
its grants only at the end of training and a frame can carry grants up
to about 10 word clocks old (section 14.2).

6 Internal records
==================

The records below pass between the core units. Their field positions are
defined once in ``rtl/common/sbm_defs.vh`` and in the model's
``formats.h``.

6.1 Receive beats (rx to core)
------------------------------

Entries of the receive FIFO are 67 bits: a kind [66:64] and data
[63:0]. Only frames whose CRC-32 passed are committed to the FIFO.

=====  ===============  ========================================================
Kind   Name             Data
=====  ===============  ========================================================
0      HEADER           [7:0] type, [16:8] length, [23:17] seq, [31:24] CTU
                        count, [39:32] reference-block count
1      BEAT             payload beat
2      END              none, frame complete
3      COUNTS           idle word: [6:0] next seq, [15:8] CTU count,
                        [23:16] reference-block count
4      BAD_FRAME        [7:0] running count of bad frames
5      LINK_UP          none, training complete
6      LINK_DOWN        [1:0] cause: 2 alignment lost, 3 receiver retrain
                        (a lost clock is found by the core's watchdog,
                        not here)
=====  ===============  ========================================================

6.2 Candidate record (derivation to collector)
----------------------------------------------

The derivation engine sends one candidate record per candidate, laid out
as follows.

==========  ============================================================
Bits        Field
==========  ============================================================
[5:0]       CU index
[8:6]       candidate index (0 to 4)
[11:9]      candidate type (as in the result)
[13:12]     inter direction
[15:14]     refIdxL0
[17:16]     refIdxL1
[21:18]     flags known at derivation: bit 0 wrong reference, bit 2
            rows not stored, bit 3 error (bit 1 is the lanes' and is 0)
[22]        CTU slot
[23]        last candidate of the CU
[34:24]     number of 4x4 subblock tasks (0 when not costed)
==========  ============================================================

6.3 Subblock task (derivation to scheduler to lane)
---------------------------------------------------

A subblock task asks a lane to cost one 4x4 luma block of one candidate.
It is laid out as follows.

==========  ============================================================
Bits        Field
==========  ============================================================
[5:0]       CU index
[8:6]       candidate index
[9]         CTU slot
[14:10]     subblock x within the CTU, 4-sample units
[19:15]     subblock y within the CTU, 4-sample units
[21:20]     inter direction
[57:22]     mvL0
[93:58]     mvL1
[94]        last task of the candidate
==========  ============================================================

6.4 Lane result (lane to collector)
-----------------------------------

A lane reports each run of consecutive tasks of one candidate with one
record, laid out as follows.

==========  ============================================================
Bits        Field
==========  ============================================================
[5:0]       CU index
[8:6]       candidate index
[9]         CTU slot
[32:10]     SAD of the run
[33]        a patch of the run lay outside the window
[44:34]     number of tasks in the run
==========  ============================================================

6.5 Subblock group (derivation to scheduler to lane)
----------------------------------------------------

The subblock group is a record of the per-8x8 change (specification,
section 8.7) and is not built by the present RTL. It replaces the
subblock task of section 6.3. A group asks a lane to cost the four 4x4
subblocks of one 8x8 block of one candidate, and is laid out as follows.

==========  ============================================================
Bits        Field
==========  ============================================================
[5:0]       CU index
[8:6]       candidate index
[9]         CTU slot
[14:10]     x of the group's top-left subblock within the CTU, 4-sample
            units
[19:15]     y of the group's top-left subblock within the CTU, 4-sample
            units
[21:20]     inter direction of all four subblocks
[22]        last group of the candidate
[32:23]     block address (0 to 1,023)
[68:33]     mvL0 of subblock 0, top-left
[104:69]    mvL1 of subblock 0
[140:105]   mvL0 of subblock 1, top-right
[176:141]   mvL1 of subblock 1
[212:177]   mvL0 of subblock 2, bottom-left
[248:213]   mvL1 of subblock 2
[284:249]   mvL0 of subblock 3, bottom-right
[320:285]   mvL1 of subblock 3
==========  ============================================================

The record is 33 bits of fields and four vector pairs of 72 bits, 321
bits in all, which is the width that the specification counts. The
fields up to the direction keep their positions in the subblock task,
so the scheduler's drop decision reads the slot and the direction from
the same bits. One direction serves the four subblocks, because SbTMVP
motion is derived per 8x8 block of the CU and an affine or zero
candidate has a single direction. A vector of a list outside the
direction is not used.

The groups of a candidate leave in raster order of its 8x8 blocks. For a
CU of W x H samples at (x4, y4) in 4-sample units, the group in block
row r and block column c starts at (x4 + 2c, y4 + 2r), and its block
address is the CU's block base (section 7.8) plus r (W / 8) + c.
Because positions are in 4-sample units, a group can start at any
4-sample position. A CU at an odd position (an 8x16 CU at x = 4 from a
ternary split) is therefore covered by whole groups, and its blocks are
numbered from the CU origin and not from the CTU's 8x8 grid. A costed
CTU has at most 1,024 blocks (section 7.8), so the address fits 10 bits.
The fields will be defined as ``GROUP_W`` and ``GR_*`` in
``sbm_defs.vh`` beside the task's ``TK_*``.

6.6 Block record (lane to collector)
------------------------------------

The block record is a record of the per-8x8 change and is not built by
the present RTL. It replaces the lane result of section 6.4. A lane
sends one block record for every group, once the SAD of the group's
fourth subblock is summed. The record is laid out as follows.

==========  ============================================================
Bits        Field
==========  ============================================================
[5:0]       CU index
[8:6]       candidate index
[9]         CTU slot
[19:10]     block address, copied from the group
[33:20]     SAD of the block (0 to 16,320)
[34]        a patch of the group lay outside the window
[35]        last group of the candidate, copied from the group
==========  ============================================================

The record is 36 bits. A block SAD is at most 64 x 255 = 16,320, which
14 bits hold. The collector adds the SAD to its candidate's entry and
ORs the outside bit as it does for a lane result today, and it writes
the SAD into the block memory (section 7.9). The blocks of a candidate
flagged outside are written as well, because such a candidate is never
the best.

Completion is counted in groups. The candidate record announces the
number of groups of a costed candidate (section 6.7), and each block
record returns exactly one group. The scheduler therefore adds one to
the slot's returned count for each record, where it adds the run's task
count today. Groups seen from the engines and groups placed on lanes are
counted the same way, and a slot's costing is done under the rules of
section 16.2 with groups in place of tasks. The block record has no
count field, and ``lres_seen_count`` of section 16.6 is removed.

The records of one candidate come from several lanes in any order, so
the last-group bit does not show that a candidate is complete. The lane
holds back a new group while its groups in flight and its queued records
could fill its 16-entry result queue. The fields will be defined as
``BLOCK_W`` and ``BK_*`` in ``sbm_defs.vh``.

6.7 Candidate record of the per-8x8 change (derivation to collector)
--------------------------------------------------------------------

The per-8x8 change, which the present RTL does not build, widens the
candidate record of section 6.2 from 35 to 45 bits. The changed and
added fields are given below.

==========  ============================================================
Bits        Field
==========  ============================================================
[34:24]     number of groups (0 when not costed, at most 256)
[44:35]     block base of the CU (section 7.8)
==========  ============================================================

Every other field keeps its position and meaning. The count field keeps
its width, so ``cand_seen_ntask`` and the scheduler's counters keep
theirs. A costed candidate has one group per 8x8 block of its CU, so its
count is the block count n that BLOCK_SADS reports when the candidate is
the best. The model's ``cands.txt`` still lists 4x4 tasks, and a
testbench compares this field with a quarter of ``ntask``.

7 Unit boundaries
=================

The core units meet at the ports below. A stream is a ``valid``,
``ready`` pair with data, and a transfer happens on a clock edge where
both are high. A read port returns data on the clock after the address
unless stated. Widths are in bits. Every port in this section is in the
core clock domain. ``L`` is the lane count (6 to 8).

7.1 Parameter banks (parser to every unit)
------------------------------------------

The parser holds the two PICTURE_START payloads as they arrived, and the
units decode the fields with the macros of ``sbm_defs.vh``.

===================  =====  ==================================================
Signal               Width  Meaning
===================  =====  ==================================================
pp_bank0, pp_bank1   320    the five beats of the bank, beat 0 in [63:0]
pp_valid             2      bank loaded
pp_nobwd             2      NoBackwardPredFlag of each bank
pp_busy              2      from the scheduler: a CTU of the bank is queued
===================  =====  ==================================================

7.2 CTU store (parser to CTU store, derivation and lanes)
---------------------------------------------------------

The CTU store holds two CTU slots, each with 128x128 luma samples and 64
CU job records of 35 beats. A CU record's affine block for neighbour k
(A0, A1, B0, B1, B2 as 0 to 4) is stored at beat ``15 + 4k`` whether or
not the mask names it, so readers use fixed addresses. The ports are
listed below.

===================  =====  ==================================================
Signal               Width  Meaning
===================  =====  ==================================================
cs_wr_en             1      write strobe
cs_wr_slot           1      CTU slot
cs_wr_job            1      1 job record beat, 0 luma beat
cs_wr_addr           12     luma: row * 16 + beat; job: CU * 64 + beat
cs_wr_data           64     beat
jr_addr[e]           13     engine e read: {slot, CU[5:0], beat[5:0]}
jr_data[e]           64     beat, two clocks after jr_addr
lb_req_valid[i]      1      lane i asks for a current 4x4 block
lb_req_slot[i]       1      CTU slot
lb_req_sb[i]         10     {y, x} of the 4x4 block, 4-sample units
lb_data              128    16 samples, raster order, byte 0 top-left
lb_lane              3      lane that ``lb_data`` belongs to
lb_data_valid        1      ``lb_data`` valid
===================  =====  ==================================================

Lane reads use the time-division pattern of section 7.6. Lane ``i``
presents its request while ``tdm_phase`` equals ``i div 2`` and receives
it exactly ``LB_LATENCY`` (4) clocks later on ``lb_data``, tagged with
its lane number.

7.3 CTU events (parser to scheduler)
------------------------------------

The parser allocates a CTU slot when a CTU_HEADER arrives and reports
progress with the stream below. Slots are freed by the scheduler.

===================  =====  ==================================================
Signal               Width  Meaning
===================  =====  ==================================================
ctu_ev_valid         1      event (no ready: the scheduler always accepts)
ctu_ev_kind          2      0 header, 1 complete (last input word), 2 dropped
ctu_ev_slot          1      CTU slot (0 if no slot was allocated)
ctu_ev_hdr           64     CTU_HEADER beat; [63:56] CTU message index,
                            [55:53] status (section 4), [52] bank
slot_free            2      from the scheduler: slot may be reused
===================  =====  ==================================================

A dropped event for a CTU that never got a slot is marked by a CU count
(``ctu_ev_hdr`` [22:16]) of zero, because a CTU_HEADER with a slot
always names at least one CU. It carries ``ctu_ev_slot`` zero and the
CTU message index in ``ctu_ev_hdr`` [63:56], and the scheduler reports
it with a RESULT of status 1 and no CU.

7.4 Derivation (derivation engines to scheduler)
------------------------------------------------

Two derivation engines take alternate CUs. Each engine has the ports
below.

===================  =====  ==================================================
Signal               Width  Meaning
===================  =====  ==================================================
cu_req_valid/ready   1      start a CU
cu_req               16     [0] CTU slot, [6:1] CU index, [7] bank,
                            [11:8] CTU column, [15:12] CTU row
cu_ctx               4      [0] col rows stored, [1] list 0 stored,
                            [2] list 1 stored, [3] CTU status 3, held
                            with ``cu_req`` (section 12)
cand_valid/ready     1      candidate record (section 6.2)
cand                 35     record
task_valid/ready     1      subblock task (section 6.3)
task                 95     record
===================  =====  ==================================================

The collocated grid of a CTU is loaded once per CTU by the collocated
loader inside the derivation block, on ``ctu_col_req`` (slot, bank, CTU
column and row), and ``ctu_col_ready`` rises when both engines may read
it.

7.5 Store requests (cache and derivation to store manager)
----------------------------------------------------------

The window cache and the collocated loader read the reference store
through the store manager with the streams below.

===================  =====  ==================================================
Signal               Width  Meaning
===================  =====  ==================================================
fill_req_valid/rdy   1      one strip row
fill_req             48     [0] list, [3:1] strip buffer, [5:4] ref slot,
                            [13:6] generation, [24:14] first column / 64 *
                            64 (x0, multiple of 64), [36:25] picture row
                            (clamped by the store manager), [44:37] row in
                            strip (0 to 191)
fill_rsp_valid       1      beat pair (no ready: the cache always accepts)
fill_rsp             143    [63:0] beat k, [127:64] beat k + 4 (8
                            samples each), [129:128] k (0 to 3), [130]
                            list, [133:131] strip buffer, [141:134] row in
                            strip, [142] generation still current
col_req_valid/rdy    1      one run of grid entries
col_req              32     [1:0] ref slot, [8:2] grid row, [15:9] first
                            grid column, [19:16] entry count (1 to 9)
col_rsp_valid        1      beat (no ready)
col_rsp              69     [63:0] beat, [64] second beat of the entry,
                            [68:65] entry number within the run
slot_wm_luma[s]      12     rows of slot s received whole, in order
slot_wm_motion[s]    8      grid rows of slot s received whole, in order
slot_poc[s]          16     POC named by the slot's last first block
slot_gen[s]          8      generation, advanced by the events of 13.2
slot_rewrite         4      one-clock pulse on the events of 13.2
ref_grant            8      reference-block grant (section 5)
===================  =====  ==================================================

A strip row arrives as four beat pairs in the order of k, on
consecutive clocks unless a channel's beat is late. Beat k holds
samples 8k to 8k + 7 of the row and comes from channel A, and beat
k + 4 holds samples 32 + 8k to 32 + 8k + 7 from channel B. Requests
may be answered out of order between the two lists.

7.6 Window cache and lanes
--------------------------

Each list's cache has two read ports and a four-clock frame, so eight
read slots per frame. ``tdm_phase`` counts 0 to 3 and is shared by the
cache, the CTU store and the lanes. Lane ``i`` owns port ``i mod 2`` in
phase ``i div 2`` on both lists. Slot ``L`` and up are free for fills.
The scheduler tells the cache which CTU to prefetch for with the ports
below.

===================  =====  ==================================================
Signal               Width  Meaning
===================  =====  ==================================================
pf_valid             1      a target is named
pf_target            10     [0] bank, [4:1] CTU column, [8:5] CTU row,
                            [9] CTU slot that will use it
win_ready            2      the target's window is resident, per list
win_fail             2      the target's rows are not stored, per list
===================  =====  ==================================================

7.7 Results (scheduler to transmitter)
--------------------------------------

Outbound messages from the collector and the parser reach the
transmitter as the stream below.

===================  =====  ==================================================
Signal               Width  Meaning
===================  =====  ==================================================
ob_valid/ready       1      entry
ob_kind              2      0 header ([7:0] type, [16:8] length), 1 beat,
                            2 end of message
ob_data              64     header fields or payload beat
ctu_grant            8      CTU grant (section 5), from the scheduler
===================  =====  ==================================================

7.8 CU block base (parser to CTU store and derivation)
------------------------------------------------------

In the per-8x8 change, which the present RTL does not build, the parser
writes each CU's block base into the header beat of its record (beat 0,
at ``{CU, 0}``) on its way to the CTU store. The block base is the sum
of the 8x8 block counts of the CUs before it in CU index order, where a
CU of W x H samples has (W / 8) (H / 8) blocks. The stored header beat
is laid out as follows.

==========  ============================================================
Bits        Field
==========  ============================================================
[26:0]      as received (section 3.3)
[36:27]     block base of the CU (0 to 1,023)
[63:37]     as received, not read
==========  ============================================================

Bits [36:27] are free in the present design. Section 3.3 defines bits
[26:0] of the header beat, and the ``CU_*`` fields of ``sbm_defs.vh``
end at ``CU_AFFMASK`` [26:22]. The parser copies the beat unchanged into
job arrays 64 bits wide, its record checks read only bits [26:0], and
the engines read only ``CU_X4``, ``CU_Y4``, ``CU_LOG2W`` and
``CU_LOG2H`` of beat 0. Section 3.3 does not ask the host to send bits
[63:27] as zero, so the parser replaces bits [36:27] instead of merging
them with what arrived.

The parser keeps the sum of the CTU in an 11-bit register, cleared by
its CTU_HEADER. Each record header writes the sum as its base and then
adds its own count of 2^(log2 W + log2 H - 6) blocks (1 to 256). A
record is at least 15 beats long, so the sum is settled long before the
next header. When the sum passes 1,024 the CTU gets status 5. This is
one more condition of the record header check of section 14.3, with
the same timing and precedence as the others, so it replaces status 0
or 3 as they do. A costed CTU therefore has every block address below
1,024, and the base written for a CU after the passing record is not
used. An engine reads the base with beat 0 and forms the block address
of each group (section 6.5).

7.9 Block memory and BLOCK_SADS (collector to transmitter)
----------------------------------------------------------

In the per-8x8 change, which the present RTL does not build, the
collector keeps every block SAD in a block memory of 10,240 x 14 bits,
for 2 slots, 5 candidates and 1,024 blocks. The memory is ten DP16KD in
1024 x 18 mode, one per slot and candidate index, of which bits [13:0]
are used. Its ports are listed below.

===================  =====  ==================================================
Signal               Width  Meaning
===================  =====  ==================================================
blk_wr_en            1      write strobe, one block record
blk_wr_addr          14     {slot, candidate index, block address}
blk_wr_data          14     block SAD
blk_rd_en            1      read strobe, from the result assembly
blk_rd_addr          14     {slot, candidate index, block address}
blk_rd_data          14     block SAD, two clocks after ``blk_rd_addr``
===================  =====  ==================================================

The slot and candidate index select the DP16KD, and the block address is
its word address, so candidate indices 5 to 7 are not decoded. Port A
of each DP16KD writes and port B reads, and the output is registered as
in the candidate entry arrays. A block is written once for each record,
in the stage where the record adds its SAD to the candidate's entry, and
blocks are not cleared. Groups are dropped only for a flushed CTU or a
rewritten list, which flags the candidate, so every block of a best
candidate was written in the current CTU. A read and a write never meet
on one address, because a slot is read only after its costing is done,
and its next CTU writes nothing until the read-out has ended.

While the RESULT of a CTU of status 0 or 3 is assembled, the collector
latches for each CU the best candidate, its block count n and the CU's
block base, into a 64-entry table. The best candidate is the one with
the smallest SAD among the candidate words of the RESULT that have no
flag set, the lowest index winning a tie. A CU without a best candidate gets index 7 and n = 0.
Otherwise n and the block base come from a table of 128 entries at
``{slot, CU}``, which every record of a costed candidate writes with its
group count and block base (section 6.7), beside the candidate count of
section 16.5.

The frame lengths are built in the same pass. A CU takes 1 + ceil(n / 4)
beats. The first frame starts with the CTU beat and takes CUs in index
order while its length stays at most 320. The CU that would pass 320
opens the second frame, which again starts with the CTU beat. A frame
is closed only when the next CU, at most 65 beats, does not fit, so the
first frame holds at least 256 beats and the second at most 370 - 256 =
114 of the 370 beats of the two frames. One or two frames therefore
carry every BLOCK_SADS, and the assembly keeps two lengths and the index
of the first CU of the second frame.

Right after the end mark of the RESULT, the BLOCK_SADS enters the
outbound stream of section 7.7, with no parser message and no other
RESULT in between. Each frame consists of the entries below, in order.

==========  ============================================================
Entry       Content
==========  ============================================================
header      ``ob_kind`` 0, type 0x82, length of the frame in beats
CTU beat    the CTU beat of the RESULT, unchanged
each CU     the CU beat of section 4.1, then ceil(n / 4) block beats
end         ``ob_kind`` 2
==========  ============================================================

Block k of a CU is read at ``{slot, best, base + k}``, one read a clock,
and goes into bits [16(k mod 4) + 13 : 16(k mod 4)] of the CU's block
beat k div 4. Bits 14 and 15 of every field, and the fields after block
n - 1, are zero. A frame has at most 322 entries, which the 512-entry
transmit FIFO of section 14.2 holds whole, so the transmitter needs no
change.

The slot is still released at the end mark of the RESULT, with
``result_sent`` as today. The collector raises the slot's bit of
``blocks_pending`` when it starts that RESULT and lowers it after the
end mark of the last BLOCK_SADS frame. While the bit is set, the
scheduler dispatches no CU of the slot, so no record or group of the
slot's next CTU reaches the collector. A simulation check in the
collector reports a block record of a slot whose bit is set.

The read-out takes about 1,100 clocks (1,024 block reads and the CU,
CTU, header and end entries), or 11.6 us at 95 MHz. The transmit FIFO
does not stall it, because the link sends about 200 of the 633 entries
of the longest RESULT and BLOCK_SADS in that time, which leaves at most
about 430 waiting. The next CTU of the slot cannot take the slot before
it is released, and its CUs wait for its last input word, which comes
at least 29.9 us after its first (specification, section 8.3). The hold
therefore costs no rate.

7.10 Ports of the per-8x8 change
--------------------------------

The per-8x8 change, which the present RTL does not build, alters the
core unit ports listed below. Every other port keeps its width and
meaning.

===================  =====  ==================================================
Signal               Width  Meaning
===================  =====  ==================================================
cand                 45     engine to collector, candidate record (6.7)
task_data            321    engine to scheduler, subblock group (6.5)
lane_task[i]         321    scheduler to lane i, subblock group
task_data (lane)     321    lane input, subblock group
res_data             36     lane to collector, block record (6.6)
cand_seen_ntask      11     collector to scheduler, groups of the record
lres_seen_count      none   removed, each ``lres_seen_valid`` returns a group
blocks_pending       2      collector to scheduler, per slot, BLOCK_SADS of
                            the slot's last RESULT not read out yet
cs_wr_data           64     parser to CTU store, [36:27] of a header beat
                            carry the block base (7.8)
===================  =====  ==================================================

The scheduler keeps one group in each lane's holding register and places
a group on one lane whole, as it places a task today. A lane takes a
group into a group register that replaces its two-entry skid buffer, and
its ``task_ready`` is a register that is high while that register is
empty. The lane costs the four subblocks in the order of the record and
asks for each current 4x4 block as in section 15.4. A lane needs a new
group every 16 clocks for a uni-predicted group and every 32 for a
bi-predicted one. ``blocks_pending`` leaves a register and is registered
again at the scheduler, like the other signals of section 16.6.

7.11 Open points of the per-8x8 change
--------------------------------------

The points below are not settled by the specification or the design
review. Each gives the choice that sections 6.5 to 7.10 follow.

- The candidate record could carry the CU's origin and size, for the
  collector to form block addresses. The group carries the address
  instead, so the collector needs only the block base, and the count
  field gives the block count (section 6.7).
- Section 3.3 leaves bits [63:27] of the CU record header undefined. It
  should say that the host sends them as zero and that they are ignored,
  which the model already does. The parser replaces bits [36:27] either
  way.
- The design review (row P5) holds the dispatch of tasks. The scheduler
  holds the dispatch of CUs instead, which is one more term of its CU condition and costs
  no rate (section 7.9).
- The last-group bit of the block record is not needed for counting. It
  is kept for a simulation check in the collector that every costed
  candidate's last group arrives exactly once, and can be dropped if
  that check is not built.
- The model's ``--block-sads`` run does not give status 5 to a CTU above
  1,024 blocks. The option should also turn on that rule, so that the
  top-level testbench can compare such a CTU with the RTL.

8 Operating rules
=================

8.1 Costing
-----------

A candidate is costed in 4x4 subblocks. For a subblock at (xs, ys) with
vector mv in list X, the patch origin is (xs + (mv.x >> 4), ys +
(mv.y >> 4)) and the fraction is (fx, fy) = (mv.x & 15, mv.y & 15). The
patch is the 5x5 block of reference samples starting at the origin, each
coordinate clamped into the picture before the read. A prediction sample
is::

    h0 = (16 - fx) * A + fx * B        (top row pair)
    h1 = (16 - fx) * C + fx * D        (bottom row pair)
    p  = ((16 - fy) * h0 + fy * h1 + 128) >> 8

For bi-prediction the sample is ``(p0 + p1 + 1) >> 1``. The SAD of a
candidate is the sum over its subblocks of the absolute differences
against the current CTU's luma.

A candidate is flagged and returns a SAD of zero when:

- it uses in list X a reference index other than the cached index of
  list X (wrong reference);
- any of its unclamped 5x5 patches leaves the window of its CTU, which
  for a CTU at (x0, y0) is columns x0 - 64 to x0 + 191 and rows y0 - 32
  to y0 + 159 (outside window);
- the slot cached for a list it uses was not named with the POC of the
  cached reference, or did not have every row of the CTU's window
  (clamped to the picture) received whole before the CTU_HEADER arrived
  (rows not stored). When the collocated picture's grid rows of the CTU
  were not received whole before the CTU_HEADER, every collocated entry
  of the CTU reads as intra and every candidate of the CTU carries this
  flag;
- its CTU has a status other than good (error).

8.2 Credits and prefetch
------------------------

The CTU grant advances by one when a CTU slot is free and the windows of
the next CTU in raster order are resident in both caches, or cannot be
filled because their rows are not stored. After the last CTU of a
picture, the next CTU is CTU (0, 0) of the picture in the other bank,
once that bank is loaded. A CTU that is not in raster order as section
11.4 defines it gets status 3 and is not costed. A CTU at a later
address of the picture named last is in order, even when the CTUs
between the two were never sent.

Every CTU message takes one CTU credit, whatever its status, and the
grant goes on in raster order. A CTU of status 2 therefore takes the
credit that was granted for the next CTU in raster order.

A lost PICTURE_START would hold the grant at the end of the previous
picture, so the host sends a PICTURE_START again when the grant for the
first CTU of its picture has not come within 300 us.

8.3 Errors
----------

A gap in the inbound frame sequence numbers drops the CTU message and
the reference block that were in progress. The counts in the next good
frame or idle word name the CTU messages and blocks that the host started
and that never arrived, and each of these is dropped as well. A dropped
CTU message returns a RESULT with status 1, and both grants advance for
every dropped CTU message and block. A dropped block stops the slot's
watermark at that row until the slot is rewritten.

A CTU_HEADER whose picture number is in neither loaded bank gets status
2. A PICTURE_START for a bank that has queued CTUs is ignored and counted
in an error register.

A lost link clock or a run of bad frames (the run length is set by a
register) flushes every CTU in flight, advances every slot generation,
sends a FLUSH message and waits for training. A core or tx reset is
reported with a FLUSH message as well. After a FLUSH the host sends
training, and both sides restart sequence numbers and counts (section
5). Training drops an open CTU message with status 1. The FPGA sends 64
training words on the outbound link after each FLUSH and after a tx
reset, and restarts its outbound sequence numbers at 0 (section 14.2). RESULTs of status
0 and 3 report every CU and the others report none. RESULTs of flushed
CTUs precede the FLUSH, and the FLUSH of a core reset names 0 dropped
CTU messages (section 11.5).

A receiver retrain (section 14.1) ends the link with LINK_DOWN cause 3
and is flushed like a lost clock, with FLUSH reason 5. The cause stays
readable in RX_STATUS (section 14.5) until a core reset.

A training sweep can fail, and at power-up the PLLs lock at a time the
host does not see, so after training the host reads a register, and when
no REG_DATA comes within 100 us it trains again.

A failed read-capture calibration of either SDRAM channel (SDRAM
Channels, section 5.7) is reported once with a FLUSH of reason 6. It
acts as the other flushes do (every CTU in flight is flushed, and the
parser waits for training), and the store stays invalid until a later
sdram reset calibrates again and passes. While the store is invalid,
no slot takes a row. Reference blocks are still taken from the link
and dropped, each counted in BLOCK_DROPPED, and their credits are
returned, so the grant keeps moving. Fills and collocated runs are
answered at once with their data marked not valid, and candidates that
need stored rows are flagged as such (section 12). A calibration that
fails again after a later sdram reset sends another FLUSH of reason 6.

A reference block that names a POC other than the slot's starts a
rewrite of the slot as a first block would, but the slot's watermarks
stay at 0 until the next first block, because the blocks before it are
lost (section 13.2).

9 Model files
=============

A test case is a folder under ``tests/cases/``. The stimulus generator
writes ``host.txt``, and the reference model reads it and writes the
expected outputs. All numbers in these files are hexadecimal except
counts of words and times. The lines of ``host.txt`` are listed below,
one event per line, in link order.

=========================================  ===================================
Line                                       Meaning
=========================================  ===================================
``F type ctu ref b0 b1 ...``               a frame of the given type, CTU
                                           count and block count, with its
                                           payload beats (16 digits each)
``I n``                                    n idle words
``T n``                                    n training words
``X crc``                                  the next frame is sent with one
                                           payload bit inverted after its
                                           CRC was computed
``X lose``                                 the next frame is not sent
``X clockstop us``                         the inbound word clock stops for
                                           ``us`` microseconds
``X reset domain``                         reset of ``rx``, ``core``, ``tx``
                                           or ``sdram`` alone, here
``W us``                                   the host waits ``us``
                                           microseconds
``# text``                                 comment
=========================================  ===================================

The model writes ``expect.txt`` with one line per outbound message,
``M type b0 b1 ...``, in the order the coprocessor sends them, and
``cands.txt`` with the derived candidates. Each candidate is one line
``C ctu cu idx type dir ref0 ref1 flags ntask`` (``ctu`` is the CTU
message index) followed by one line per 4x4 subblock task, ``S x y mv0
mv1`` in raster order, where ``mv0`` and ``mv1`` are the 36-bit vector
fields of section 1, and ``x`` and ``y`` are in 4-sample units within
the CTU. ``words.txt``, written by ``sbm_model frame``, is the inbound
word stream, one 14-digit word a line. The framer applies ``X crc`` and
``X lose`` itself and keeps them as marks, and the ``X`` and ``W`` lines
stay in place for the testbench.

10 Candidate derivation
=======================

Every CU receives exactly the number of candidates given in the picture
parameters (beat 0 [44:42]), in the order of ITU-T H.266, clause 8.5.5.2:
SbTMVP, the inherited candidate from A0 or A1, the inherited candidate
from B0, B1 or B2, the six constructed candidates, then zero candidates.
A candidate that is not available is skipped, the list is cut at its
size, and there is no pruning. A zero candidate is a 4-parameter affine
candidate with zero vectors and refIdx 0, in list 0 for a P slice and in
both lists for a B slice.

The steps follow the clauses listed below.

=====================  ================  ===================================
Step                   H.266 clause      Inputs
=====================  ================  ===================================
Motion shift           8.5.5.4           A1, rounded by clause 8.5.2.14
SbTMVP                 8.5.5.3, 8.5.5.4  centre, then each 8x8, sbFlag 1
Collocated vector      8.5.2.12          compressed by clause 8.5.2.15
Inherited affine       8.5.5.5           affine block of section 3.3
Constructed affine     8.5.5.6           CP4 with sbFlag 0 and refIdx 0
Subblock vectors       8.5.5.9           fallback bound per list
=====================  ================  ===================================

Every reference is short-term and there is no reference picture
resampling. The collocated grid is 16x16, so a collocated position
(x, y) reads grid entry (x >> 4, y >> 4) where H.266 reads the 8x8 block
at ((x >> 3) << 3, (y >> 3) << 3). SbTMVP positions are clipped to the
CTU plus 4 columns and the bottom-right corner is used only inside the
CU's CTU row and the picture, so the reads of CTU (c, r) stay within
grid columns 8c to 8c + 8 and rows 8r to 8r + 7. The parameters carry no
temporal MVP enable, so the bottom-right corner is used whenever its
position allows it.

An SbTMVP 8x8 block that has motion in neither list takes the centre
motion. Each 4x4 task carries the direction of its own 8x8 block, the
candidate direction is the union of its task directions, and refIdx is 0
in both lists. The compression of clause 8.5.2.15 does not change a
vector that is already compressed, so the host may send the grid either
way. A zero colPocDiff, which a conforming stream never produces, passes
the vector unscaled.

The model computes every sum exactly. The sums of clauses 8.5.5.5 and
8.5.5.9 stay below 1.7 * 10^9 in magnitude, so 32 bits signed hold them.
The largest comes from an 8x128 neighbour, whose gradient of up to
(2^18 - 1) * 16 per sample meets offsets of up to 136 samples across and
256 down.

11 System model
===============

The system model (``sbm_model run``) turns ``host.txt`` into the outputs
of section 9 at transaction level. It frames the events as ``sbm_model
frame`` does, applies the receive rules of section 8.3 to the words, and
derives and costs a CTU when its last input word arrives. This section
fixes the points that sections 1 to 9 leave open, and the RTL and the
testbenches follow it.

11.1 Framing
------------

``X crc`` and ``X lose`` act inside the framer. A corrupted frame has
bit 0 of its first payload word inverted, or bit 0 of its CRC word when
it has no payload. A lost frame uses up its sequence number but sends no
word. Both lines stay in ``words.txt`` as marks, which the testbench
skips. An idle word carries the next sequence number and the numbers of
CTU messages and reference blocks started so far. The receiver brings
the link up on the first other word after at least 16 training words,
and a shorter run is ignored. The cases train for 1,152 words, the
minimum run of section 2.1, at every training. At the start they first
wait 30 us, which stands in for the host's wait for the power-up FLUSH.

11.2 Timing
-----------

The model counts link time as 12.5 ns a word plus the ``W`` and ``X
clockstop`` times, which is a lower bound on the time in any testbench.
A CTU is in flight from its CTU_HEADER on and is finished 250 us after
its last input word, the result bound of the requirements. The model
refuses a stream in which one of the events below falls between the
last input word and that bound for a CTU that the event concerns. The
generator waits such windows out with ``W`` lines.

===============================  ============================================
Event                            CTUs concerned
===============================  ============================================
PICTURE_START                    CTUs of the same bank
Rewrite, other POC, lower row    CTUs whose cached or collocated slot it is
Flush or core reset              every CTU
SDRAM reset                      every CTU
===============================  ============================================

A CRC burst is the one exception, because its flush reaches the parser
within a few words. The CUs of a CTU are dispatched only after its
last input word, and no build produces more than 3,360 samples a
microsecond (8 lanes of 4 samples a clock at 105 MHz), so a CTU of N
interpolated samples is still costing N / 3,360 us after its last input
word. The model flushes a CTU with the burst when the burst ends more
than 2 us before that time, which leaves 2 us for the receive path. The
CTU then gets a RESULT of status 4 with no CU in
place of its costed one, is left out of ``cands.txt`` and is counted in
the FLUSH. The model cannot see a frame that the host holds for a
grant, so the generator keeps such frames out of that interval. A CTU
with nothing to cost (no interpolated sample) keeps its RESULT and is
not counted when a burst comes after its last input word. That RESULT
leaves within microseconds of the word, so a burst in that time races
it, and only a case whose comparison accepts both outcomes sends one
there (flush_result_race).

The model assumes reset values of 4 for the bad-frame run limit and
10 us for the clock watchdog, and it refuses a clock stop shorter than
100 us. The cases use runs of eight bad frames and stops of 200 us, so
any limit from 2 to 8 and any watchdog up to 100 us give the same
outputs.

The model keeps the registers of section 14.5 except BUILD, whose
content depends on the build, and a read of BUILD is refused. A
REG_READ is accepted only while no CTU is in flight, because only then
does its REG_DATA have a fixed place among the RESULTs. The counters
count as follows: BAD_FRAMES every bad frame outside a flush,
SEQ_GAPS every sequence gap in a frame or an idle word, CTU_DROPPED
every RESULT of status 1, BLOCK_DROPPED every block named as missing.
Every generated case ends with reads of the eight counters and flush
registers.

A lost PICTURE_START leaves the other bank unloaded, so the CTU grant
cannot pass the end of the previous picture (section 8.2) and a host
that keeps to its grant never starts the CTUs that would get status 2.
In the lost_picture_start case the host therefore sends the
PICTURE_START again after 300 us without a grant.

11.3 Stored state of a CTU
--------------------------

A CTU takes a snapshot of every slot (POC, generation and both
watermarks) when its CTU_HEADER arrives. A list is stored for the CTU
when its cached slot was named with the POC of the cached reference and
its luma watermark covers row min(y0 + 159, height - 1). The collocated
grid is stored when the collocated slot was named with the collocated
POC and its motion watermark covers grid row (min(y0 + 128, height) - 1)
/ 16. A slot therefore holds ceil(height / 16) grid rows, and the host
sends all of them (68 rows at a height of 1080). The grid is needed only
when SbTMVP or affine is enabled.

A slot that loses its contents between the CTU_HEADER and the CTU's last
input word counts as not stored for that CTU. This happens on the first
block of a rewrite, a block of another POC, a row below the watermark, a
flush and an SDRAM reset. Each watermark advances only on its next row,
and a block out of order stops it until the next first block. A row
below the watermark overwrites a stored row, so the watermark falls to
that row. A block that is not a first block but names another POC than
the slot shows that its first block was lost. The slot then takes that
POC and a new generation, and both watermarks are cleared and stay
stopped until the next first block. A flush and an SDRAM reset advance
every generation and leave every slot unnamed until its next first
block.

11.4 Results and candidates
---------------------------

The content of a RESULT depends on the CTU status as shown below.

=====================  =========  ============================================
Status                 CUs        Candidates
=====================  =========  ============================================
0 good                 every CU   derived, costed unless flagged
1 dropped              none
2 unknown picture      none
3 out of order         every CU   derived, error flag set, not costed
4 flushed              none
5 bad CU record        none
=====================  =========  ============================================

Wrong reference, rows not stored and error are known at derivation. A
candidate with one of them has no tasks, so its ``cands.txt`` line has
``ntask`` 0 and no ``S`` lines follow it. The outside-window flag comes
from the lanes, and such a candidate keeps its tasks. ``cands.txt``
lists the CTUs of status 0 and 3 with the flags known at derivation.
The ``x`` and ``y`` of an ``S`` line are the subblock position within
the CTU in 4-sample units, as in the task record, and the vector of a
list that the subblock does not use is zero.

CU records must be numbered from 0, lie inside the picture and all
arrive before the first CTU_LUMA frame. A CTU whose records do not
total the announced count, or whose CTU_LUMA frames are not in row
order, gets status 5.

A CTU is in raster order when no CTU of its picture has been named since
the picture's PICTURE_START or since training, or when it follows the
last CTU named for its picture and that picture is the one named last.
Every CTU_HEADER of a loaded picture names its address, whatever its
status, and a CTU of status 2 names nothing. A CTU message whose header
was lost is never named, so the CTU after it is still in order.

11.5 Drops, flushes and resets
------------------------------

A sequence gap drops the open CTU message. One CTU message is open at a
time, and a CTU_HEADER that arrives while another message is open drops
that message. Training drops the open CTU message, restarts sequence
numbers and counts, and lets the next CTU take any address. In the cases
the host sends the interrupted picture again from its PICTURE_START
after every training run, because the CTU grant restarts at training
(section 5) and a picture start is the one point from which both sides
agree on the next CTU. Flushes and resets act as listed below. RESULTs
of flushed CTUs precede the FLUSH, whose count is the number of FLUSH
messages since power-up or the last core reset, this one included. A
CTU occupies its slot from its CTU_HEADER until its RESULT. A flush
gives a RESULT of status 4 to every CTU whose CTU_HEADER the parser has
taken, or whose drop is queued, and whose RESULT the collector has not
yet begun, the CTUs being costed as well as the open one. The FLUSH's
dropped count is the number of these RESULTs, that is, of the RESULTs
of status 4 since the previous FLUSH. A CTU whose RESULT has begun
keeps its status and is not counted.

A CTU message whose CTU_HEADER has not reached the parser when a flush
starts gets no RESULT and is not counted. At a lost clock this can
befall a message whose CTU_HEADER ended up to one frame length of rx
clocks before the loss, because a committed frame reaches the core side
up to that long after its END (section 14.1). After a FLUSH the host
takes every CTU message that it sent before the FLUSH and that was not
answered as dropped.

===========  ========================  ==============  ========  =======  ==================
Event        RESULT                    FLUSH dropped   Slots     Banks    Parser afterwards
===========  ========================  ==============  ========  =======  ==================
Lost clock   status 4, CTUs in flight  those RESULTs   all lost  kept     waits for training
CRC burst    status 4, CTUs in flight  those RESULTs   all lost  kept     waits for training
Core reset   none                      0               all lost  cleared  waits for training
tx reset     status 4, CTUs in flight  those RESULTs   all lost  kept     waits for training
rx reset     status 1 at training      no FLUSH        kept      kept     waits for training
SDRAM reset  none                      no FLUSH        all lost  kept     goes on
Calibration  status 4, CTUs in flight  those RESULTs   all lost  kept     waits for training
failed
===========  ========================  ==============  ========  =======  ==================

11.6 Credits
------------

Each reference block takes one 2 KB block of the 16 KB write buffer, so
the reference-block grant is 8 plus the number of blocks committed or
dropped since training. The model commits every block at once and does
not check the CTU grant, so the testbench host must hold each frame
until the grant allows it.

11.7 SDRAM address map
----------------------

A slot occupies 1156 picture rows, 1088 of luma followed by 68 grid rows
of ``width`` bytes. Line L is slot * 1156 + row for luma and slot * 1156
+ 1088 + row for the grid. Byte b of line L is placed as follows.

=============  ==========================================
Field          Value
=============  ==========================================
chunk          b / 32
channel        chunk mod 2
bank           L mod 4
row            L / 4
column         ((chunk / 2) * 32 + b mod 32) / 4
byte lane      b mod 4
=============  ==========================================

A line of 1920 bytes fills 240 of the 256 columns of a page on each
channel, and a strip row of 64 samples is one burst of eight on each
channel. The four slots end at SDRAM row 1155 of 8192 in every bank.
Line 32767 (bank 3, row 8191) is reserved. Each channel's calibration
writes and reads columns 0 to 7 of it, and no slot reaches it.

12 Derivation block
===================

The derivation block (``rtl/derive``) holds the collocated loader and
two derivation engines. The scheduler gives alternate CUs to the engines
through the ports of section 7.4, and each engine reads the CU record
from the CTU store, builds the list of section 10, sends each candidate
record and then the candidate's subblock tasks. The collocated grid of a
CTU is loaded once into a buffer that both engines read.

The block's ``cu_ctx`` differs from section 7.4 in one point. It is 4
bits per engine, and bit 3 is set when the CTU has status 3 (out of
order). The scheduler drives it with ``cu_req``, and bits 0 to 2 are
also low when the slot was rewritten after the header but before the CU
was dispatched.

=====================  =====  ==============================================
Signal                 Width  Meaning
=====================  =====  ==============================================
cu_ctx                 4      [0] collocated rows stored, [1] list 0 stored,
                              [2] list 1 stored, [3] CTU status 3
=====================  =====  ==============================================

The engine sets the flags of section 8.1 that are known at derivation,
as listed below, and a flagged candidate has a task count of 0 and no
tasks.

=========  ===================  ===============================================
Flag bit   Name                 Set when
=========  ===================  ===============================================
0          wrong reference      a list of the candidate's direction uses
                                another reference index than the cached one
1          outside window       never (the lanes report it)
2          rows not stored      ``cu_ctx`` [0] is low, or a list of the
                                candidate's direction has its bit low
3          error                ``cu_ctx`` [3] is high
=========  ===================  ===============================================

``cu_ctx`` [0] is high when neither SbTMVP nor affine is enabled, so a
grid that is not needed never flags a candidate. Because the engines send
no task for these candidates, the scheduler drops only the tasks of a
flushed CTU and those that read a list or grid rewritten after the
header.

12.1 Collocated loader
----------------------

The loader has the ports below in addition to the store request ports
of section 7.5.

=====================  =====  ==============================================
Signal                 Width  Meaning
=====================  =====  ==============================================
ctu_col_req_valid      1      load the grid of one CTU
ctu_col_req_ready      1      loader idle, request accepted on this edge
ctu_col_req_slot       1      CTU slot of the buffer to fill
ctu_col_req_bank       1      parameter bank of the CTU
ctu_col_req_x, _y      4, 4   CTU column and row
ctu_col_ready          2      per CTU slot, grid loaded
=====================  =====  ==============================================

The collocated slot is the reference slot of collocated_ref_idx in list
0 when collocated_from_l0 is set or the slice is P, and in list 1
otherwise. The loader requests grid rows 8r to 8r + 7 of CTU (c, r), cut
at ceil(height / 16), one row at a time with entries 8c to 8c + 8, cut at
width / 16. It issues the next row request only after the 2 x count
beats of the previous one have arrived, so responses need no row tag.
The scheduler must not request a slot while an engine still works on a
CU of that slot.

A request is taken into a one-entry register, together with the fields
of its parameter bank, and is decoded on the two clocks that follow.
Accepting a request clears ``ctu_col_ready`` of its slot on the same
edge, so the scheduler never sees the previous grid of the slot as
loaded. Responses are registered on entry and written to the buffer a
clock later. The slot's bit is set on the clock after the last beat is
written, and ``ctu_col_req_ready`` rises a clock after that.

Each entry is written at buffer address {slot, row - 8r, column - 8c}.
The first beat of an entry fills bits [53:0] and the second beat bits
[105:54] of a 106-bit word, whatever their order. The buffer is kept
twice, one copy per engine, so each engine reads one entry per clock
with one clock of latency.

12.2 Engine
-----------

An engine has two parts that work in parallel. The derivation side
reads the CU record, builds the list and writes it to one of two list
banks. The emitter sends the records and tasks of the other bank. When
the derivation side has finished a list and the emitter is idle, the
list is handed over on one clock, and the derivation side accepts the
next ``cu_req`` on the following clock. The list of the next CU is
therefore built while the tasks of the current one leave.

The derivation phases and their lengths are given below. N8 is the
number of 8x8 blocks of the CU.

==========================  ===============================================
Phase                       Clocks
==========================  ===============================================
Record fetch                18 (beats 0 to 14)
Constants and lookups       about 24 (centre and bottom-right entries)
SbTMVP list scan            2 x N8 + 16, when SbTMVP is available
Each inherited candidate    26 for one list, 40 for two
Constructed candidates      3 per unavailable and 16 per available one
Zero candidates             1 each
Hand-off                    1, once the emitter is idle
==========================  ===============================================

The emitter phases per candidate are given below. N4 is the number of
4x4 blocks of the CU.

==========================  ===============================================
Phase                       Clocks
==========================  ===============================================
Candidate record            1
Affine setup                9 for one list, 17 for two
Tasks                       N4, one per clock while the FIFO has room
==========================  ===============================================

The next record is offered on the clock after the last task is issued,
so the emitter gives 64 tasks in 74 clocks for a uni-predicted affine
candidate of a 32x32 CU. A flagged candidate takes 1 clock. Over the 27
runs of ``make derive-test``, the first record of a CU leaves on average
110 clocks and at most 706 clocks after the latest of its ``cu_req``
transfer, the engine's last task of the previous CU and the previous
CU's first record. The last term is needed because a CU can wait in the
request slice (section 12.3) until the previous list is handed over. The
8x8 blocks of all CUs of a CTU number at most 1,024 under the host rule
of four CTU areas, so the scans of a CTU take at most 2 x 1,024 clocks
in all, and the rest of a list takes at most about 200 clocks. An
engine with 32 CUs of a CTU therefore needs at most about 32 x 200 +
2,048 = 8,448 clocks for its lists, within the 12,963 clocks of a CTU
period at 105 MHz even without the overlap.

The efficiency bench of the costing block models each engine with a
203-clock list for a 32x32 CU, overlapped with the emission of the
previous CU, 9 clocks of setup per candidate, and a 16-entry task FIFO
with 4 clocks from issue to ``task_valid``. The engine takes 5 clocks
from issue to ``task_valid``, because its task port is registered
(section 12.3).

The SbTMVP scan reads every 8x8 entry once, to find the union of the
lists used, which the wrong-reference flag and the record's direction
need. One scaling pipeline serves both lists, so each entry is held for
two clocks and scaled for list 0, then list 1, and the scan reads one
entry every other clock. The scan also stores each 8x8 result, with the
centre motion filled in, in a 512 x 74 block RAM at {bank, row, column},
so the SbTMVP tasks read it back and the collocated port serves only the
derivation side. Tasks
leave through a 16-entry FIFO and the port slice of section 12.3, and
the emitter issues a task only when the FIFO has room for every task in
flight, so ``task_ready`` may drop at any clock. Each task carries its
own fields through the three pipeline stages. A CU whose list size is 0
sends no record.

The affine setup of clause 8.5.5.9 is done one list at a time on one
datapath, and a constructed candidate is built one list at a time as
well. An inherited candidate forms its three control points in turn on
one accumulator, from six products instead of four. Only the per-task vector steps are kept per list, because both
lists of a bi-predicted task are needed on one clock.

The engine reaches the collocated buffer through the port below.

=====================  =====  ==============================================
Signal                 Width  Meaning
=====================  =====  ==============================================
col_addr               8      {CTU slot, grid row, grid column}
col_data               106    entry, one clock after ``col_addr``
=====================  =====  ==============================================

The subblock task port of section 7.4 is named ``task_data`` because
``task`` is a Verilog keyword.

12.3 Port registers
-------------------

Every output of the block comes straight from a flip-flop, and every
input reaches a flip-flop through at most two LUT levels, with no carry
chain or RAM on the way. The streams of section 7.4 pass through a
two-entry slice (``sbm_derive_slice``) whose ``valid``, ``ready`` and
data are all flip-flops. A word that meets a stalled output waits in the
slice's second entry, and ``ready`` falls on the next clock. ``make
derive-ports`` maps the block to the device cells and checks the rule at
every port bit. The cut at each port is listed below.

==================================  ========================================
Port                                Cut
==================================  ========================================
cu_req_valid/ready, cu_req, cu_ctx  request slice per engine, 1 clock to the
                                    engine
cand_valid/ready, cand              record slice per engine, 1 clock from the
                                    emitter
task_valid/ready, task_data         task slice per engine, after the task FIFO
jr_addr                             engine register
jr_data                             registered on entry, so a beat reaches
                                    the record three clocks after its address
ctu_col_req_*                       one-entry request register with a flop
                                    ready (section 12.1)
ctu_col_ready                       register (section 12.1)
col_req_valid, col_req              registers, ``col_req_rdy`` only clears
                                    ``col_req_valid``
col_rsp_valid, col_rsp              registered on entry
pp_bank0, pp_bank1, pp_nobwd        taken through the bank multiplexer into
                                    registers when a CU or grid request is
                                    accepted, and decoded on later clocks
==================================  ========================================

The parameter fields are read on the clock on which an engine starts a
CU or the loader accepts a grid request. The parser loads a bank only while no CTU of the bank is
queued (section 14.3), so the fields are stable on that clock.

A CU request taken by the slice counts as accepted. The scheduler may
therefore hand an engine up to two CUs beyond the one in derivation, and
each of them sends its records and tasks even if its CTU is flushed
meanwhile. The scheduler drops those tasks and waits for the last
record of every accepted CU before it frees the slot (section 16.2).

The block receives its own copy of the core reset, and each engine and
the loader take a further copy of it (``sbm_reset_local``), so no reset
net spans the block. A copy is released one clock after its source, so
the block leaves reset two clocks after the core reset is released.
``cu_req_ready`` and ``ctu_col_req_ready`` are low in reset and rise on
the clock after the unit's copy is released, and no output stream is
valid in reset. The testbench checks these ports on every clock of
reset.

13 Store manager and SDRAM channels
===================================

The store manager (``store_manager``, core domain) sits behind the
ports of section 7.5 and drives two ``sdram_channel`` instances, each
of which carries its own clock crossings and device pins. The address
map is that of section 11.7, and the device, timing budget and
arbitration are described in the SDRAM channel document.

13.1 Reference blocks (parser to store manager)
-----------------------------------------------

The parser passes each REF_BLOCK frame as a stream of its beats, and
the store manager takes them with the ports below.

===================  =====  ==================================================
Signal               Width  Meaning
===================  =====  ==================================================
rb_valid/rb_ready    1      beat
rb_first             1      the beat is the sub-header (section 3.4)
rb_last              1      last beat of the block
rb_drop              1      a block that never arrived, no data (credit only)
rb_data              64     sub-header or data beat
flush                1      one-clock pulse: every slot is lost
count_restart        1      one-clock pulse at training: grant back to 8
===================  =====  ==================================================

The beats enter a two-entry slice whose ``rb_ready`` is a register, and
``flush`` and ``count_restart`` are registered on entry as well, so each
acts one clock after the parser presents it. A data beat taken at once
by the intake also waits exactly one clock, which keeps a flush in its
place among the beats. A sub-header waits at least two clocks, because
its buffer and its POC compare are prepared a clock ahead from the
entry that becomes the head. The parser sends no further beat of a
block after a flush, so a sub-header taken in the clock a flush acts
loses its block at once, with its buffer and its credit returned as
for a block open at the flush. A sub-header that is still waiting
in the slice when a flush acts was sent before the flush, so the flush
cuts its block. The sub-header is then taken without a buffer, its
credit is returned as for a block cut by a flush, and the block's beats
are dropped. Out of reset, ``rb_ready`` falls
only when the slice is full. That happens while a sub-header waits for
one of the eight block buffers, which a host within its credits never
sees, and for a clock when a sub-header follows another one directly
or enters an empty slice.
Like ``fill_req_rdy`` and ``col_req_rdy``, it is low in reset and in the
first clock after it. A block counts as received at its last beat. It raises the watermark of its kind when
it is the next row, that watermark is not stopped, its width (8 bytes
per data beat) equals that of the slot's first block, and its row is
below 1088 (luma) or 68 (grid). Any other block stops the watermark of
its kind until the slot's next first block, and a block that does not
fit is not written. A fitting block below the watermark overwrites a
stored row, so the watermark falls to its row and ``slot_rewrite``
pulses for the slot. A block that never arrived leaves the next row
missing, so it stops the watermark as well.

The store manager also takes ``cal_failed``, high while either
channel's calibration status shows done and failed, and registers it on
entry. While it is high, every sub-header is taken as a cut one: its
block takes no buffer, its beats are dropped, its credit is returned,
no slot is renewed and ``ev_cal_dropped`` pulses once for it (counted
in BLOCK_DROPPED). Fills and collocated runs still wait for their
commit checks but not for the channels. They are answered as while the
channels are not ready, in acceptance order, with the four beat pairs
of a fill and exactly ``2 * count`` beats of a run, and no burst is sent to
either channel. A channel that passed its calibration is ready and
would otherwise take the bursts, and since its beats are never merged
its response queue would overflow. Blocks that were already in a buffer
stay there until the next sdram reset, and training sets the grant
afresh (section 13.2).

13.2 Slot state and credits
---------------------------

A first block advances the slot's generation, names its POC, clears
both watermarks and pulses ``slot_rewrite`` before any of its data is
queued for the devices. A block that is not a first block but names
another POC than the slot shows its first block was lost (decision 4 of
the protocol models). It advances the generation, clears and stops both
watermarks until the next first block, pulses ``slot_rewrite`` and
names its POC, so later blocks of that picture change nothing more. A flush or an sdram reset advances every
generation, clears every watermark, stops every slot and pulses all
four ``slot_rewrite`` bits. ``slot_poc`` keeps the last named POC.

Section 7.5 names only the first block, but ``slot_gen`` and
``slot_rewrite`` change on every event in the table below. An sdram
reset is seen as either channel's ``ready`` falling. Events that fall
in one clock advance a generation once and give one pulse.

=======================================  ===================  ================
Event                                    ``slot_gen``         ``slot_rewrite``
=======================================  ===================  ================
first block of slot s                    s advances           s pulses
block of another POC (lost first block)  s advances           s pulses
row below the watermark                  unchanged            s pulses
``flush``                                every slot advances  all four pulse
sdram reset                              every slot advances  all four pulse
core reset                               every slot set to 0  low
=======================================  ===================  ================

``ref_grant`` is 8 after reset and from the second clock after
``count_restart``, and it advances by one for every block committed to
both devices, refused at its end, never arrived, cut by a flush, or
lost with an sdram reset. A credit reaches ``ref_grant`` three clocks
after its event. Blocks still in a buffer at ``count_restart`` were
granted before it, so their commit returns no credit, and events up to
the clock in which the restart takes effect return none either.

13.3 Fills and collocated runs
------------------------------

A fill request is clamped to rows 0 to ``height - 1``, where the height
is that of parameter bank 0 when it is loaded and of bank 1 otherwise.
It is issued as one burst on each channel once its generation is no
longer current or its clamped row has been committed to both devices.
The request is held raw in the clock after it is taken, clamped in the
next and checked in the one after, so the burst of a committed fill is
in the store manager's port register three clocks after the edge that
took the request. ``fill_req_rdy`` and
``col_req_rdy`` are registers, low for the clock after each take and
while a request of their kind is held.
A fill for a row that is never committed therefore waits until the slot
is rewritten. A collocated run is issued from the third clock after its
take, except that it waits while its grid row is received but not yet
committed. Both checks compare against the generations and marks of
the clock before, so a request can still be issued in the two clocks
after a row below the watermark lowers its slot's commit mark. That
row's block is then still in the write buffer, and the lowering pulses
``slot_rewrite``. Runs and fills
are answered in the order they were accepted, on ``fill_rsp`` and
``col_rsp``, with the four beat pairs of a fill and exactly
``2 * count`` beats of a run. Bit 142 of a fill pair is set when the
request's generation still equals the slot's generation as the pair
leaves the store manager, and it is clear for every pair answered
while the channels are not ready.

A fill or run taken while the channels are not ready (at power-up or
after an sdram reset) is held until the store manager sees both
channels ready, and it is then issued and answered from the devices.
After a failed calibration it is answered at once instead (section
13.1).
Requests already issued when the channels fall are answered at once,
with zero data for every beat still to come. A run whose bursts are
being issued at that point is cut, so none of its remaining bursts is
issued after the channels return. Every beat that a channel sends
therefore answers the request at the head of the merge.

Where requests meet on one row the outcome is as follows.

===================================  ==========================================
Meeting                              Outcome
===================================  ==========================================
Fill and the write of its row        the fill waits for the commit
Fill and a rewrite of its slot       the fill is answered with bit 142 clear
Collocated run and its row's write   the run waits for the commit
Two fills, or a fill and a run       answered in acceptance order
Block writes of one slot             written in arrival order
===================================  ==========================================

13.4 Store manager to channel
-----------------------------

Each channel has the core-domain ports below (prefix ``cha_`` or
``chb_`` on the store manager). Channel A holds the even chunks and
channel B the odd ones. Every one of them leaves a register on one side
and enters a register on the other, so the route from the store
manager to a channel beside its pins carries no logic. A transfer takes
place at a core edge where ``valid`` and ``ready`` are both high at the
channel's port.

=====================  =====  =================================================
Signal                 Width  Meaning
=====================  =====  =================================================
rd_req_valid/ready     1      one burst of 8 words, one burst per clock high
rd_req                 23     [22:21] bank, [20:8] device row, [7:0] column
rd_rsp_valid           1      a 64-bit beat in this clock, two words, low
                              first
rd_rsp_data            64     beat
rd_rsp_pop             1      one-clock pulse: one beat credit returned
wb_wr_en               1      write-buffer write
wb_wr_addr             10     [9:7] buffer, [6:2] chunk of this channel,
                              [1:0] beat within the chunk
wb_wr_data             64     beat
blk_valid/ready        1      a block is in the write buffer, one block per
                              clock high
blk                    24     [23:21] buffer, [20:19] bank, [18:6] device row,
                              [5:0] chunks for this channel (1 to 32)
blk_done               1      a block's last burst has left the buffer,
                              in block order
blk_done_buffer        3      its buffer
wbuf_over_quarter      1      more than 2 of the 8 buffers are in use (not
                              used by the channel)
ready                  1      the channel is initialised, its read capture
                              is calibrated and both halves of its crossings
                              are out of reset
cal_index              5      DQ bit whose calibration result ``cal_bit``
                              shows
cal_status             32     calibration status, laid out as CAL_A
                              (section 14.5)
cal_bit                32     result of bit ``cal_index``, laid out as
                              CAL_BIT (section 14.5)
=====================  =====  =================================================

``rd_req_ready`` and ``blk_ready`` are the channel's ``ready``. The
store manager registers them twice, so it sees them two clocks late,
and it holds no request high for a second clock. A request or block
sent in the two clocks after ``ready`` falls is lost with the channel,
and the store manager treats it as part of the sdram reset (section
13.2).
The channel does not count read credits. The store manager keeps at
most 16 bursts outstanding per channel, from the clock it sends a burst
to the clock it merges the burst's last beat, so the 16-entry read
queue and the 64-beat response queue never refuse a word. Its count
takes each burst from the port register and each retirement a clock
after the merge, and a burst is sent only while the count of the clock
before was below 14, which covers the three bursts that the count may
not yet show.

Read data is pushed. The channel sends a beat only while it holds one
of 8 beat credits into an 8-beat buffer per channel in the store
manager, which returns a credit with ``rd_rsp_pop`` for every beat it
merges. While the channel is not ready, its credits are reset to 8 and
the store manager empties its buffers. A beat that arrives while no
burst is outstanding is reported as an error in simulation. The port
latencies are listed below, in core clocks.

===================================  =======  =================================
Path                                 Clocks   Between
===================================  =======  =================================
Read request                         2        store manager decision to the
                                              read queue write
Read beat                            3        response queue head to the merge
Write-buffer word                    2        intake of the beat to the buffer
                                              RAM write
Block record                         4        intake of the last beat to the
                                              block queue write, at least
Block done                           2        done queue head to the store
                                              manager's wait flag
===================================  =======  =================================

A block record therefore enters its queue at least two clocks after
the last word of its block is written, and it then crosses the gray
pointer synchronizer, so the sdram side never reads a word before it
is in the buffer.

A channel chooses a write burst only when no read waits in it, that is,
when its read queue is empty and no read is held for the pending slot.
A read is taken at the core edge where ``rd_req_valid`` and
``rd_req_ready`` are both high, enters the queue a clock later, and
counts as waiting no later than 64 ns after the edge at the port,
which covers the port register and the queue's crossing. Fills and
runs whose rows are not committed are held in the store manager, so
they never hold back the writes that commit them. Where a read and a
block write meet in one channel the outcome is as follows.

======================================  ========================================
Meeting                                 Outcome
======================================  ========================================
Reads waiting, block write queued       every waiting read goes first, then one
                                        write burst if no read waits by then
Read after a write burst was chosen     that burst goes first, and the block's
                                        next burst waits for the read
Read and write of one location          order free, and the store manager
                                        never issues them together
======================================  ========================================

13.5 Channel pins, clocks and parameters
----------------------------------------

``sdram_channel`` has the device pins as ports, so that the top level
wires them straight to pins, and the clocks listed below.

=====================  =====  =================================================
Port                   Width  Meaning
=====================  =====  =================================================
clk_sdram, rst_sdram   1      125 MHz channel clock and its reset
clk_capture            1      read capture clock of this channel, from the
                              sdram PLL at ``CAPTURE_PHASE mod 360`` degrees
clk_core, rst_core     1      core clock and its reset
sd_clk                 1      forwarded device clock (ODDRX1F, inverted)
sd_cke                 1      device pin, tied high
sd_cs_n                1      device pin
sd_ras_n, sd_cas_n     1      device pins
sd_we_n                1      device pin
sd_ba                  2      device pins
sd_a                   13     device pins
sd_dqm                 4      device pins
sd_dq                  32     device pins, bidirectional (BB)
=====================  =====  =================================================

The parameters are ``CAPTURE_PHASE`` (degrees from the device edge that
presents read data, 0 to 719, default 414), ``CAL_MIN_TAPS`` (narrowest
passing window that calibration accepts, default 10), ``INIT_WAIT`` (power-up
wait in clocks, default 12600), ``REFRESH_INTERVAL`` (clocks, default
925) and the device timings ``T_RCD``, ``T_RP``, ``T_RAS``, ``T_RC``,
``T_RRD``, ``T_WR``, ``T_MRD`` and ``T_RFC`` in clocks. The capture
clock step of the sdram PLL is 9 degrees, so ``CAPTURE_PHASE`` should be
a multiple of 9, and write data needs ``CAPTURE_PHASE mod 360`` within 0
to 72 or 256 to 360 degrees. Every pin register carries ``syn_useioff``
and must be placed in the I/O cell of its pin. Each output pin register
is a separate ``sdram_pin_ff`` instance, kept in the hierarchy, so no
register drives two pins even when both channels hold equal values. The
three DQ registers of a pin run on ``clk_capture``, and each DQ input
passes a DELAYF between its pad and its input register. The build's
capture phase is fixed, and calibration sets the delays (SDRAM
Channels, sections 5.6 and 5.7).

Each channel makes its own copies of the domain resets with
``sbm_reset_local``, one each for the controller, the pin registers and
the core side. A copy is asserted with its domain reset and released
one clock after it, so no reset net spans the die.

14 Host link units and registers
================================

The host link is built from the units below. The receiver and the
transmitter sit at the top level beside the core, and the parser and the
register file sit inside the core.

==============  ===========  ===================================================
Module          Clocks       Job
==============  ===========  ===================================================
sbm_link_rx     rx, core     DELAYF, IDDR71B, trainer, bit slip, deframer,
                             receive FIFO
sbm_link_tx     core, tx     transmit FIFO, framer, ODDR71B
sbm_parser      core         message decode, drop rules, flush, REG_DATA replies
sbm_regfile     core         registers of section 14.5
sbm_clocks      all          PLLs, gearing start-up, domain resets
==============  ===========  ===================================================

14.1 Receiver
-------------

The receiver reads nine lanes, the eight data pairs (lanes 0 to 7) and
the word-clock pair ``rx_clk_p`` (lane 8). Each pin passes a DELAYF and
an IDDR71B on the 280 MHz receive edge clock, which delivers seven bits
per word clock with the first bit at bit 6 of the lane word. The trainer
(``sbm_rx_train``) sets every delay at each release of the rx reset and
then tracks the phase of the link on lane 8. Its state is listed below,
and it is readable as RX_STATUS[1:0] (section 14.5) and, in simulation,
as ``dut.link_rx.trainer.state`` of ``sbm_top``.

=====  =====================  ==================================================
State  Name                   Receiver
=====  =====================  ==================================================
0      waiting for clock      all delays held at tap 0 (LOADN low), heartbeat
                              stopped
1      sweeping               all nine delays stepped together from tap 0 to 127
2      aligning               delays returned to the chosen taps, then word
                              alignment
3      tracking               words delivered to the deframer, delays follow
                              lane 8
=====  =====================  ==================================================

The DELAYF cells are built with DEL_MODE ``USER_DEFINED`` and DEL_VALUE
0, so LOADN low returns a delay to tap 0. A rising edge of MOVE while
LOADN is high steps one tap, DIRECTION 0 adding delay and DIRECTION 1
removing it (assumed sense), and the delay stops at taps 0 and 127. The
trainer holds MOVE high for one word clock and low for at least one
before the next, changes DIRECTION at least one word clock before a
MOVE, and keeps its own count of every tap. CFLAG is used only at the
end of a sweep, where every delay must show it (tap 127 with DIRECTION
0).

The trainer leaves state 0 when lane 8 has shown a word other than
``0000000`` and ``1111111`` for 4 words in a row and at least seven of
the eight data pairs have shown training in each of 4 words in a row. A
data pair shows training when its lane word holds one circular block of
three to five ones, which is what ``1111000`` gives with a bit edge
beside a sample. No idle word shows it on pairs 5 and 6, and one dead
pair still lets the sweep start and is then reported. The sweep then
spends 6 words on each tap. In word 0 of the slot of tap t (t = 1 to
127) every delay steps up, the lane words sampled at the pins in words 2
to 5 are the check words (they reach the trainer three words later), and
the verdict is ready in word 3 of the next slot. A lane passes a tap
when its 4 check words are equal and are a rotation of ``1111000`` (lane
8 sends ``1100011``, a rotation of the same word). Passing taps in a row
with the same word form a run, which is one copy of the lane's eye. The
sweep is judged in word 4 of the slot after the verdict of tap 127, 779
words after it began.

Each data pair chooses a tap by the rules below, in this order. Centres
are rounded down, and of two choices equally near tap 64 the lower one
is kept.

- A run of at least ``EYE_MIN`` = 16 taps that touches neither tap 0 nor
  tap 127 is a whole eye, and its centre nearest tap 64 is chosen.
- Without a whole eye, a run of at least 16 taps cut by an end of the
  range is placed ``HALF_UI`` = 35 taps from its inner edge, at its last
  tap less 35 for a run from tap 0 (last tap at least 35) or at its first
  tap plus 35 for a run to tap 127 (first tap at most 92). The nearest of
  these to tap 64 is chosen. The value is half a bit time at the assumed
  25 ps tap.

Lane 8 chooses an edge. An edge lies between the last tap of one run and
the first tap of the next run with another word, at the midpoint of the
two taps. The edge nearest tap 64 is chosen, and the words of its lower
run (R_low) and of its upper run (R_high) are kept.

A lane without a choice, or whose CFLAG is low at the end, fails the
sweep. Its bit is set in RX_STATUS[16:8], RX_TRAIN_FAILS counts the
sweep, and the trainer returns to state 0, where it waits for training
again before the next sweep. When every lane has its choice the trainer
enters state 2, sets DIRECTION to 1 and steps each delay down one tap
every 2 words until it reaches its choice, 254 words at most. The data
pairs then keep their offsets from lane 8 in taps.

Word alignment is done in the fabric on the training pattern of section
2.1, because nextpnr-ecp5 does not route ALIGNWD of IDDR71B. It starts
once every delay is at its choice. Each pair keeps its last three words
and searches the newest two for ``1111000``. A hit counts only in a word
where every pair sees the pattern, and a pair locks after 8 hits in a
row at the same offset. Once all pairs are locked, each pair is read
with its own offset relative to pair 0, so a pair may lead or lag pair 0
by up to 3 bit times, and the trainer enters state 3.

Tracking starts at the end of the return. Lane 8 sits on its edge, and
each word that it reads votes: R_low for one tap more delay, R_high for
one tap less, any other word for neither. The votes are summed over
windows of 16 words. A sum of +8 or more steps all nine delays up by one
tap, and -8 or less steps them all down, so every data pair keeps its
offset. The events below end tracking.

===================  ========================================  ==================================
Event                Condition                                 Outcome
===================  ========================================  ==================================
range end            a step would take any delay below tap 0   step not made, RX_STATUS[3] set,
                     or above tap 127                          retrain
drift alarm          the net steps of lane 8 over a window of  RX_STATUS[2] set, retrain
                     8,192 words (102.4 us) reach 8 taps or
                     more either way
clock lost           lane 8 reads ``0000000`` or ``1111111``   RX_STATUS[4] set, state 0, the
                     for 4 words in a row, in states 1 to 3    heartbeat stops
===================  ========================================  ==================================

The drift windows run back to back from the start of tracking, and the
net steps of the last whole window are kept in RX_DRIFT[7:0], limited to
+-127. A retrain returns the trainer to state 0. When the deframer has
the link up, a retrain also makes it write LINK_DOWN cause 3, which
discards a frame in progress, and the parser then flushes with reason 5.
A delay is never walked back through a bit time in traffic. After a lost
clock the core's watchdog flushes with reason 1, and the trainer starts
again once lane 8 and training are back.

The deframer brings the link up after 16 training words in a row and
writes LINK_UP. Between frames it takes idle words, training words and
frame headers whose CRC-8 is good and whose length is at most 320. It
writes COUNTS for the first idle word after LINK_UP or after a frame,
and after that only when the counts change. A frame is written to the
receive FIFO as it arrives and committed with its END only when its
CRC-32 is good. A bad frame, or one that finds the FIFO full, is
discarded and replaced by a BAD_FRAME entry. Thirty-two words in a row
that are none of the above end the link with LINK_DOWN cause 2, and in
training they restart the pattern search. Cause 3 is written on a
retrain of the trainer. Cause 1 is never written, since a lost clock
stops the heartbeat and is seen by the core's watchdog.

Training from the host while the link is up is a realign without an rx
reset. After 16 training words in a row between frames, the deframer
writes LINK_UP again and restarts the running count of bad frames at 0.
It writes one LINK_UP per training run. A run that begins inside a frame
is taken as payload until that frame's CRC word, so the host must train
for longer than the longest frame (368 words) plus 16 words, which the
minimum run of section 2.1 covers. The trainer stays in state 3 through
such a run.

The receive FIFO holds 1024 entries. A committed frame reaches its core
side at most one frame length of rx clocks after its END, because the
write pointer is published one entry per clock. The core side is the
stream below.

==============  =====  ========================================================
Signal          Width  Meaning
==============  =====  ========================================================
rxq_valid       1      entry (section 6.1)
rxq_ready       1      from the parser
rxq_kind        3      entry kind
rxq_data        64     entry data
rx_heartbeat    1      toggles every 8 rx word clocks while the trainer is out
                       of state 0, synchronized to the core clock
rx_status       32     RX_STATUS, section 14.5
rx_train_fails  32     RX_TRAIN_FAILS
rx_drift        32     RX_DRIFT
rx_taps_low     32     RX_TAPS_LOW
rx_taps_high    32     RX_TAPS_HIGH
rx_eyes         32     RX_EYES
==============  =====  ========================================================

The six status words cross to the core clock as one held value with a
request and acknowledge handshake, so a register shows the trainer a few
core clocks late, and the fields of one read are from one moment. The
sticky bits, the failed pairs, RX_TRAIN_FAILS, RX_DRIFT[7:0] and RX_EYES
are kept in rx registers whose reset is the core reset brought into the
rx clock, so a realign or a retrain does not clear them.

With ``SBM_RX_FWD_PLL`` defined, the receiver of the first release is
built instead. The clock pair feeds the rx PLL only, the eight data
pairs enter their IDDR71B without a delay, the sample phase is the fixed
``RX_SAMPLE_STEPS``, and the heartbeat runs while the rx domain runs.
The status words then read 0.

With ``SBM_WORD_LINK`` defined, the PHY, the trainer and the aligner are
left out, ``rx_clk_p`` is the rx word clock and the deframer takes 56-bit
words from ``rx_word`` and ``rx_word_valid`` of ``sbm_top``. ``tx_word``
and ``tx_word_start`` then show each outbound word and its first beat.
The status words read 0.

14.2 Transmitter
----------------

The transmitter takes the stream of section 7.7 from the collector. A
message is passed to the tx domain only when its end mark has been
written, so the FIFO (512 entries) must hold the longest message (259
entries). The framer sends a word every four word clocks as in section 2.
Between frames it sends idle words. It sends 64 training words after a
tx reset and after each FLUSH frame, and its sequence number restarts at
0 after each training run. The grants are carried to the tx domain by a
request and acknowledge handshake, so an idle word or header can show a
grant up to about 10 word clocks old. ``ob_kind`` 3 is not used.

The transmitter has the core-side ports below.

=============  =====  ========================================================
Signal         Width  Meaning
=============  =====  ========================================================
ob_valid       1      entry, section 7.7
ob_ready       1      held low while the tx domain is in reset
ob_kind        2      0 header, 1 beat, 2 end
ob_data        64     header fields or payload beat
ctu_grant      8      from the scheduler
ref_grant      8      from the store manager
tx_restarted   1      one-clock pulse when a tx reset begins
=============  =====  ========================================================

14.3 Parser
-----------

The parser reads the receive FIFO through an input register and a
two-entry register slice and takes one entry per clock when nothing
stalls it. ``rxq_ready`` is a register that stays high while at most two
of the three places hold an entry. A frame header, a COUNTS entry and a
BAD_FRAME entry spend their first clock at the head loading registers
with their sequence compare, the differences of their counts from the
parser's own and their type and length flags, and every decision on the
entry reads those registers. A COUNTS or BAD_FRAME entry can be taken in
the next clock. A frame header is held one clock more while its sequence
number and counts are checked, so it spends at least three clocks at the
head. A CTU_HEADER beat is held for two clocks while its picture and
status are judged. The judgement waits for an open slot and names the
slot with the status. The ports are listed below, and the ports of
sections 7.1 to 7.3 keep their meaning there.

===================  =====  ==================================================
Signal               Width  Meaning
===================  =====  ==================================================
clk, rst             1      core clock and reset
rxq_*, rx_heartbeat         section 14.1
pp_bank0, pp_bank1   320    section 7.1
pp_valid, pp_nobwd   2      section 7.1
pp_busy              2      section 7.1, from the scheduler
cs_wr_*                     section 7.2
ctu_ev_*, slot_free         section 7.3
rb_valid/rb_ready    1      reference-block stream to the store manager
rb_first             1      the beat is a block's sub-header
rb_last              1      the beat is the block's last beat
rb_drop              1      one block that never arrived, no data
rb_data              64     sub-header or data beat
flush                1      one-clock pulse: drop every CTU in flight and
                            advance every slot generation
count_restart        1      one-clock pulse at training: grants and counts
                            restart at 0
realign              1      held for 64 clocks from a flush, resets rx
tx_restarted         1      from the transmitter
pob_valid/pob_ready  1      REG_DATA and FLUSH messages, to the collector
pob_kind, pob_data   2, 64  as ``ob_kind`` and ``ob_data``
reg_wr, reg_rd       1      register strobes
reg_addr             16     register address
reg_wr_data          32     write data
reg_rd_data          32     read data, two clocks after ``reg_rd``
cfg_bad_run_limit    8      from the register file
cfg_watchdog         16     from the register file
ev_*, flush_*                to the register file, section 14.5
link_state           2      to the register file, section 14.5
===================  =====  ==================================================

Every output of the parser comes from a register, and every input from
another unit reaches a register through at most two LUT levels. The
reference blocks and the outbound messages each leave through an output
register with a skid register behind it, so ``rb_valid`` and
``pob_valid`` are registers and ``rb_ready`` and ``pob_ready`` only
enable the output register. ``slot_free``, ``pp_busy``,
``tx_restarted``, ``rx_heartbeat`` and the two limits are registered
before use and act one clock after they change. Beats still held for the
store manager when the parser enters its flush are discarded, and
``rb_valid`` is low from the ``flush`` pulse on, because the store
manager cancels its open block on the pulse and ``count_restart`` sets
the credits again.

A CTU_HEADER takes the lowest slot that ``slot_free`` shows and that the
parser has not already taken. A slot it takes stays unavailable until
the scheduler lowers its ``slot_free`` bit. The beat is judged on the
registered ``slot_free`` and taken a clock later, so a slot is taken up
to two clocks after its bit was last seen set. The scheduler lowers a
bit for a single clock only after a drop event, a flush or a count
restart, and the parser takes no CTU_HEADER beat earlier than four
clocks after any of them. The header event carries status 2, 3 or 5 as
in section 11.4, and the complete event repeats the header with the
final status. A dropped event for a CTU without a slot has
``ctu_ev_slot`` 0 and an NCU field of 0.

A CU record is written at ``{CU, beat}``, with its affine blocks at beat
``15 + 4k`` for neighbour k. A CU record header sets status 5 when its
index is not the count of records so far, the CTU already has all its
records, a size is below 8, the CU leaves the CTU or the picture, or a
CTU_LUMA frame has already arrived. The header is checked in the two
clocks after it is written, which no other write of the status can
meet, because a record has at least 15 beats. Luma beat b of the frame
whose sub-header names row r is written at ``16 r + b``.

A PICTURE_START is held until its END and loads its bank two clocks
later, unless ``pp_busy`` is set for that bank or the open CTU message
uses it, in which case it is counted as rejected. NoBackwardPredFlag is
set when no active reference of either list has a POC above the current
POC. It is registered in two stages from the held beats, which are
stable by the time the bank loads.

The error rules of section 8.3 are applied as follows. A sequence gap in
a header or in a COUNTS entry drops the open CTU message. The counts of a
header or COUNTS entry that run ahead of the parser's own counts name
the CTU messages and blocks that never arrived, and each is dropped with
one event or one ``rb_drop``, one per clock, before the entry is used.
Frames of a CTU message that was dropped are ignored. A LINK_UP while
the link is up comes from host training without a flush or from an rx
reset alone. It drops the open CTU message with status 1 and restarts
sequence numbers, counts and raster order.

A flush starts on a core reset (reason 3), a tx reset (4), a clock-loss
watchdog time-out (1), a bad-frame run (2), LINK_DOWN (1, 2 or 5 for
causes 1, 2 and 3) or a failed SDRAM calibration (6). The last is taken
when either channel's status shows done and failed, once per failure.
While the link is up it waits one clock behind the take hold, and while
the parser waits for training it goes ahead of LINK_UP. A failure seen
during another flush is reported by a FLUSH of its own after it. The
parser pulses ``flush``, asserts ``realign``, sends FLUSH
with a dropped count of 0, ignores every entry until LINK_UP, then
pulses ``count_restart``. The collector fills in the dropped count as
it passes the FLUSH (section 16.5), so the count follows the status
that each CTU's RESULT gets. The watchdog counts
core clocks without a change of ``rx_heartbeat`` while the link is up.
The bad-frame run is the number of bad frames since the last good END,
taken from the running count in BAD_FRAME entries, and a limit of 0
turns the rule off.

14.4 Clocks and top level
-------------------------

``sbm_top`` has the parameters ``LANES`` (6 to 8), ``GRADE`` (8 or 7),
``CORE_MHZ`` (105 on grade 8, 95 on grade 7) and ``CAPTURE_PHASE_A`` and
``CAPTURE_PHASE_B`` in degrees (section 13). Its ports are the pins of
``doc/pins.rst``, and ``rx_clk_p`` goes to the receiver as lane 8 (to
the rx PLL in the ``SBM_RX_FWD_PLL`` build). It connects ``sbm_core`` as
listed below, all in the core clock domain.

===================================  ========================================
Signal                               Connection
===================================  ========================================
clk, rst                             ``clk_core`` and its reset
rxq_*, rx_heartbeat                  from the receiver, section 14.1
rx_status, rx_train_fails,           from the receiver, to the register file
rx_drift, rx_taps_*, rx_eyes
realign                              to the rx reset of ``sbm_clocks``
tx_restarted                         from the transmitter
ob_*, ctu_grant, ref_grant           to the transmitter, section 14.2
cha_*, chb_*, wbuf_over_quarter      to the two ``sdram_channel`` units,
                                     section 13
count_restart                        left open, the core uses it inside
ctu_slot_busy, lane_*, ref_users     left open, for observation
===================================  ========================================

Inside ``sbm_core`` the domain reset reaches each unit (parser and
register file, costing block, derivation block, store manager) through a
reset copy of its own (``sbm_reset_local``), which asserts with the
domain reset and releases one clock after it. Units with further copies
inside them release one clock later again. The outbound message stream
leaves the collector's own output stage, a head register with one spare
entry behind it, straight for the transmit FIFO. The FIFO's ``wr_ready``
is a register, so ``ob_ready`` only enables that head register.

14.5 Register map
-----------------

Registers are 32 bits wide and addressed in bytes. REG_WRITE to a
read-only or unknown address is ignored, and REG_READ of an unknown
address returns 0. The register file registers each of its inputs, the
address as one select line per register, so a read answers two clocks
after ``reg_rd`` and a counter follows its event one clock later. The
registers are listed below. Bits outside a register's fields read 0 and
ignore writes. Every counter is cleared by a core reset only and wraps
at 2^32.

=======  ===============  ======  ============  ===============================
Address  Name             Access  Reset         Content
=======  ===============  ======  ============  ===============================
0x0000   ID               R       0x5342_4D43   ``SBMC``
0x0004   VERSION          R       0x0001_0001   [31:16] major, [15:0] minor,
                                                0x0001_0000 in the
                                                ``SBM_RX_FWD_PLL`` build
0x0008   BUILD            R       --            [3:0] lanes, [7:4] grade
0x0010   BAD_RUN_LIMIT    R/W     4             [7:0] bad frames that flush,
                                                0 disables
0x0014   WATCHDOG         R/W     1050          [15:0] core clocks without a
                                                word clock that flush (1050
                                                is 10 us at 105 MHz), at
                                                least 64
0x0020   BAD_FRAMES       R       0             frames with a bad CRC or that
                                                found the FIFO full
0x0024   SEQ_GAPS         R       0             sequence gaps, including
                                                the gap that a bad frame
                                                leaves at the next frame or
                                                idle word
0x0028   CTU_DROPPED      R       0             CTU messages dropped
0x002C   BLOCK_DROPPED    R       0             reference blocks dropped
0x0030   UNKNOWN_PIC      R       0             CTU_HEADERs of status 2
0x0034   PIC_REJECTED     R       0             PICTURE_STARTs ignored
0x0040   FLUSH_COUNT      R       0             [7:0] FLUSH messages sent
0x0044   FLUSH_REASON     R       0             [3:0] reason of the last flush
0x0048   LINK_STATE       R       0             [1:0] 0 flushing, 1 waiting
                                                for training, 2 up
0x0050   RX_STATUS        R       0             [1:0] trainer state (section
                                                14.1), [2] drift alarm seen,
                                                [3] range end seen, [4]
                                                clock lost seen, [16:8]
                                                lanes that failed the last
                                                sweep (bit 8 + p for lane p,
                                                bit 16 the word-clock
                                                lane), cleared by a passing
                                                sweep
0x0054   RX_TRAIN_FAILS   R       0             sweeps that failed
0x0058   RX_DRIFT         R       0             [7:0] net taps of lane 8 in
                                                the last whole drift window,
                                                signed, positive when the
                                                delays stepped up (more
                                                delay), limited to +-127,
                                                [14:8] present tap of lane 8
0x005C   RX_TAPS_LOW      R       0             present taps of data pairs 0
                                                to 3 in [6:0], [14:8],
                                                [22:16] and [30:24], 127
                                                through the return
0x0060   RX_TAPS_HIGH     R       0             present taps of data pairs 4
                                                to 7, same layout
0x0064   RX_EYES          R       0             [7:0] narrowest and [15:8]
                                                widest chosen data eye of
                                                the last passing sweep, in
                                                taps
0x0070   CAL_A            R       0             calibration of channel A:
                                                [0] done, [1] failed,
                                                [2] running, [15:8] narrowest
                                                window in taps, [22:16]
                                                lowest centre tap, [30:24]
                                                highest centre tap
0x0074   CAL_B            R       0             the same for channel B
0x0078   CAL_INDEX        R/W     0             [5:0] bit shown in CAL_BIT,
                                                channel * 32 + DQ bit
0x007C   CAL_BIT          R       0             bit CAL_INDEX: [6:0] centre
                                                tap, [14:8] first passing
                                                tap, [23:16] width in taps,
                                                all 0 when no tap passed
0x0080   CAL_RUNS         R       0             calibrations started, [15:0]
                                                channel A, [31:16] channel B
=======  ===============  ======  ============  ===============================

The RX registers show the receiver of section 14.1 and read 0 in the
``SBM_RX_FWD_PLL`` and ``SBM_WORD_LINK`` builds. RX_STATUS[4:2],
RX_STATUS[16:8], RX_TRAIN_FAILS, RX_DRIFT[7:0] and RX_EYES are cleared
by a core reset only, and the other fields restart with the rx domain.
A chosen eye cut by an end of the delay range is given by its measured
part.

Calibration results come from the channels' sdram domain (SDRAM
Channels, section 6). Done is set when a calibration ends, with failed
when it failed, and running while it is in progress. The window and
centre fields, and every CAL_BIT, are valid while done is set. CAL_BIT
shows the bit of a new CAL_INDEX within 40 core clocks of the write,
far less than a register round trip over the link. A run is counted
when running rises, the counts wrap at 2^16, and a core reset clears
them. BLOCK_DROPPED also counts the blocks dropped while the store is
invalid after a failed calibration (section 8.3).

15 Window cache and lanes
=========================

The window cache (``sbm_window_cache``, one per list) and the
interpolation and SAD lane (``sbm_lane``, ``L`` instances) meet at the
ports below, in the core clock domain. They add to section 7.6 and do not
change it.

15.1 Window storage
-------------------

A cache holds 384 x 192 samples in six strip buffers of 64 columns by
192 rows. A picture of width ``W`` has ``S = ceil(W / 64)`` strips per
CTU row. Strip ``s`` of CTU row ``R`` is held in strip buffer ``p = (O +
R * S + s) mod 6``, where ``O`` is the ring offset of the picture. The
ring column of picture column ``x`` is ``c = 64 * p + (x mod 64)``, and
window row ``r`` is ``y - (128R - 32)``. Sample (c, r) is held in bank
``(c mod 6, r mod 6)`` at address ``64 * (r div 6) + (c div 6)``. Each
bank is one DP16KD in 2048 x 9 mode, port A serving cache port 0 and
port B cache port 1.

The window of a CTU at (x0, y0) is columns x0 - 64 to x0 + 191 and rows
y0 - 32 to y0 + 159. Its strips that lie wholly outside the picture are
not fetched. Every strip that is fetched holds all 192 window rows, and
rows above row 0 or below the last picture row hold copies of the edge
row, because the cache requests the edge row in their place. A read
clamps its column into the picture before the bank select and needs no
row clamp.

The ring offset places the first strip of a picture right after the
last strip of the picture before it, so a picture change meets the ring
like a CTU-row change. When a parameter bank is loaded (``pp_valid``
rises or its picture number changes), its offset becomes ``(O' + R' *
S') mod 6``, where ``O'``, ``R'`` and ``S'`` are the offset, CTU-row
count and strip count of the other bank. The offset is 0 when the other
bank is not loaded. The offset is computed three clocks after the load,
from the other bank's registered offset and span, so loads one clock
apart are placed correctly. The two banks must never be loaded in the
same clock, which the parser's one PICTURE_START at a time ensures, and
a simulation check in the cache reports such a load.

Every strip buffer carries a tag, listed below. A window is resident when
each of its strips inside the picture has a complete buffer whose tag
matches.

=========  =====  ==========================================================
Tag field  Width  Meaning
=========  =====  ==========================================================
slot       2      reference slot of the cached index of the list
gen        8      ``slot_gen`` of that slot when the fill began
row        4      CTU row ``R``
col        5      strip ``s``
=========  =====  ==========================================================

15.2 Prefetch and fill
----------------------

``pf_valid`` is a level. A fill starts only while it is high, and the
target is registered on entry. While it is high the cache works on the target
``pf_target``, which also becomes the window of CTU slot
``pf_target[9]``. A CTU slot keeps its window until ``slot_free`` of that
slot rises, which releases the window, or until another target names the
slot. A strip of the other CTU slot's window is never evicted. A buffer
holds a strip of a window only at the ring position that section 15.1
gives for it, so a strip of the picture before that carries the same
slot, row and column at another position is not part of the window. When
the named window needs a strip buffer held by the other slot's window,
its fill waits until that slot is released. A fill for a target that is
no longer named ends, with its strip left invalid, when its next row is
not stored or its slot holds another POC, because a stopped watermark
would otherwise hold the fill sequencer until the slot is rewritten.

Strips of the named window are fetched one at a time, left to right. A
strip row is requested only when ``slot_poc`` of the reference slot equals
the POC of the cached index and ``slot_wm_luma`` is above the requested
picture row. At most two block rows of six strip rows are requested
ahead of the writes, so ``fill_rsp`` never needs a ready. Requests leave
through a two-entry skid buffer, and ``fill_rsp`` is registered as it
enters the cache. Both beats of a pair are written in one clock, so
beats 0 to 3 and 4 to 7 of a strip row are collected in separate
memories, and they are read out as 6 x 6 blocks, which are written
with one enable per bank.
A pair whose ``fill_rsp[142]`` is low is dropped, and a change of
``slot_gen`` or a ``slot_rewrite`` pulse for the slot ends the fill. The
strip is then left invalid and fetched again, or reported as not stored.

The last window of a CTU row has at most three strips in the picture, so
one strip buffer is spare while it is resident. The cache then fetches
ahead, in raster order, the first strip of the next target into that
buffer. The next target is CTU row ``R + 1`` of the same picture, or
row 0 of the picture in the other bank when ``R`` is the last row and
that bank has been loaded since a target last named it. The look-ahead
starts only when the named window is resident, the slot holds the POC,
every row of the strip is stored and neither CTU slot's window uses the
buffer. ``win_ready`` stays high while it runs. The first window of a
row or a picture therefore needs two new strips like any other, and the
testbench requires its fill time to stay within a tenth of the slowest
ordinary CTU.

The status outputs are registered levels, described below.

============  ==============================================================
Output        Meaning
============  ==============================================================
win_ready     every strip of the named window is resident
win_fail      a strip is missing and the cached index names no reference,
              the slot holds another POC, or ``slot_wm_luma`` is below
              ``min(H, y0 + 160)``
============  ==============================================================

``win_fail`` falls again when the rows up to ``min(H, y0 + 160)`` have
arrived and the slot holds the POC, when the missing strips become
resident, or when the target changes. The fill goes on while it is high.
Both outputs may keep their value for one clock after ``pf_valid`` or
``pf_target`` changes, and then stay low for at least 12 clocks while a
new target settles.

A flush changes nothing in the cache itself. The slot generations that
advance at the flush make every strip's tag stale, so every window after
it is fetched again. The windows of the promises that the flush ends are
released by the drop of their ``slot_free`` bits, and a slot named by a
refetch takes the header's own window like any other target (section
16.2).

15.3 Slots and stalls
---------------------

Lane ``i`` presents a request while ``tdm_phase`` equals ``i div 2``, and
the cache samples it on port ``i mod 2``. Slots of ports past the last
lane are free. A 6 x 6 block write takes a free slot or the slot of a
lane that presented no request. A block that has waited four clocks takes
the next lane slot. The cache does not serve that lane's request and
raises its ``win_stall`` from a register in the clock after the slot.
The lane registers the stall again, decides two clocks after its slot
whether the request was served, and presents it again one frame later
when it was not. With ``L`` up to 7 a free slot comes every frame, so
``win_stall`` is never raised.

A block write and a patch read never use the same bank port in one
clock. Lanes read only resident windows and writes go only to a strip
that is not resident, so a read and a write never meet on one bank
address.

15.4 Lane requests and patches
------------------------------

The ports between the lanes and one cache are listed below.

=====================  =======  ===============================================
Signal                 Width    Meaning
=====================  =======  ===============================================
rd_valid[i]            1        lane ``i`` asks for a patch of this list
rd_slot[i]             1        CTU slot of the patch
rd_x[i], rd_y[i]       13       unclamped patch origin, picture samples,
                                signed
win_stall[i]           1        the slot of the clock before was taken by a
                                block write
win_valid[p]           1        patch on bus ``p`` (one per cache port)
win_lane[p]            3        lane the patch belongs to
win_data[p]            200      25 samples, sample (i, j) at bits
                                ``8 * (5j + i)``, byte 0 top-left
=====================  =======  ===============================================

A patch appears on bus ``i mod 2`` exactly ``WIN_LATENCY`` (16) clocks
after the clock in which lane ``i`` presented it. The lane asks for the
current 4x4 block (section 7.2) three frames after the first patch of a
task, so the block and the patch arrive in the same clock.

15.5 Lane
---------

A lane costs one uni-prediction task in 4 clocks and one bi-prediction
task in 8. List 0 is read in one frame and list 1 in the next. A patch
that leaves the window is not read, its samples count as zero and the
run is flagged outside. Its ports beside those of section 15.4 are
listed below.

=====================  =======  ===============================================
Signal                 Width    Meaning
=====================  =======  ===============================================
task_valid/ready       1        subblock task (section 6.3)
task_data              95       record
ctu_pos                16       CTU column [3:0] and row [7:4] of slot 0,
                                slot 1 in [15:8]
win_req_valid          2        patch request to cache 0 and cache 1
win_req_slot, _x, _y   1, 13    shared by both requests
lb_req_valid, _slot    1, 1     current block request (section 7.2)
lb_req_sb              10       {y, x} of the block
res_valid/ready        1        lane result (section 6.4)
res_data               45       record
busy                   1        a column of four samples is computed
fault                  1        sticky: an expected patch or block was
                                missing
=====================  =======  ===============================================

Every lane output is a register. Tasks enter through a two-entry skid
buffer, so ``task_ready`` depends only on the lane's own state, and
results leave through another. The intake register behind the skid
buffer is loaded only while it is empty. A job lasts at least four
clocks, so it is refilled before the next issue and no rate is lost. ``win_req_valid`` and ``lb_req_valid``
are set in the clock before the slot and clear after it.

A lane result closes a run at the task marked last, when the next waiting
task belongs to another candidate, or when no task is waiting. A
candidate can therefore be reported in more runs than its work items, and
the collector adds them by count. The lane holds back a new task while
its in-flight tasks and queued results could fill its 16-entry result
queue.

16 Costing block and core
=========================

The costing block (``sbm_costing``) holds the CTU store, the scheduler,
the collector, both window caches and the ``L`` lanes. The core
(``sbm_core``) adds the parser and register file, the derivation block
and the store manager, and its outside ports are the core sides of the
crossing FIFOs. The costing block gives every lane, both caches, the
scheduler, the collector and the CTU store its own copy of the core
reset, and every lane, cache and the store its own ``tdm_phase``
counter. The copies all leave reset on one edge, so the counters count
0 to 3 in step.

Every signal between these units leaves a register, and at the far
side it reaches a register through at most two LUT levels. A valid and
ready stream enters a two-entry buffer whose ready is a register. The
signals listed below are the exceptions.

=========================  =================================================
Signal                     Exception
=========================  =================================================
slot_free, pp_busy         decoded from registers of the scheduler, because
                           the parser acts on them in the next clock
ref_users                  summed from registers of the scheduler, because
                           the store manager checks rewrites against it
jr_addr, jr_data           timed by the derivation engines
ctu_col_req_*              chosen from two slots by the scheduler
slot_poc, slot_wm_*        compared with the header in one clock, because
                           the rows-stored bits must match the model
slot_poc, slot_wm_luma,    compared with the fill's next row and generation
slot_gen, slot_rewrite     in one clock by each cache, to keep the rewrite
                           rules of section 15.2 exact
=========================  =================================================

16.1 CTU store
--------------

Each CTU slot holds its luma in eight RAM columns of 1024 x 16, one word
per 4x4 block at address {y, x} in 4-sample units. Column ``c`` holds
samples ``2(c mod 2)`` and ``2(c mod 2) + 1`` of block row ``c div 2``,
except that the rows of a block in an odd block column are rotated by
two. The two halves of a write beat then land in disjoint columns, and
each column takes its own address. The job records of a slot sit in a
main array (beats 0 to 31 at {CU, beat}) and a tail array (beats 32 to
34). Port A of every array writes or serves read port 0 and engine 0,
and port B serves read port 1 and engine 1. The store uses 40 EBRs: 16
for luma and 24 for job records.

The lane ports differ from section 7.2 in one point. The store has one
output bus per read port, listed below, and lane ``i`` is wired to bus
``i mod 2``.

===================  =====  ==================================================
Signal               Width  Meaning
===================  =====  ==================================================
lb_data              256    16 samples of bus p in bits [128p + 127:128p]
lb_lane              6      lane of bus p in bits [3p + 2:3p]
lb_data_valid        2      bus p valid
===================  =====  ==================================================

The request of lane ``i`` is taken while ``tdm_phase`` equals ``i div 2``
and its block appears 4 clocks later. A write reaches the arrays two
clocks after ``cs_wr_en``. The parser writes only a slot that
the scheduler has freed, so a write never meets a read of its slot. The
arrays carry ``no_rw_check`` for this reason.

16.2 CTU slots and grants
-------------------------

The scheduler follows each CTU slot through the events below.

=====================  =======================================================
Event                  Action
=====================  =======================================================
header                 the slot is used, the rows-stored bits are taken, the
                       collocated grid is requested for status 0 and 3
complete               the status is replaced by the event's status
dropped, same index    the status is replaced and the slot is closed
dropped, other index   a RESULT of status 1 and no CU is queued
costing done           the collector may report the CTU
RESULT sent            the slot is free and ``slot_free`` rises
flush                  every used slot gets status 4, no CU is dispatched
                       and tasks of the slot are dropped, every queued CTU
                       is marked flushed, and a header still in the event
                       stages queues its CTU flushed and without a slot
=====================  =======================================================

Costing is done when the slot is closed (or flushed), every dispatched
CU has sent its last candidate record, every task seen from the engines
has been dropped or has come back from a lane, and every CU of a status
0 or 3 CTU has been dispatched. A CTU whose bank has a list size of 0
gets no CU dispatched and reports each CU with no candidate.

The grant advances when the prefetch target is settled, both caches
report the target's window ready or failed (list 1 only when the bank
has list 1 references), a slot is open, and the result queue (8 entries)
has room for every granted CTU. ``pf_valid`` and ``pf_target`` leave
from registers, and ``win_ready`` and ``win_fail`` are registered on
entry. A target is settled 5 clocks after the last header, dropped
event, RESULT, refetch, grant or pointer move, which are the only events
that change it. This covers both registers and the clock of section
15.2. A grant promises the open slot named in ``pf_target[9]`` to
the next CTU message, and ``pf_valid`` is low while no slot is open.

``slot_free[s]`` is high while slot ``s`` is unused, except that slot 0
is held low while the oldest promise is for slot 1. The parser takes the
lowest slot that ``slot_free`` shows, so the next header always lands in
the slot named when it was granted. A dropped event without a slot ends
the oldest promise, and a flush or ``count_restart`` ends every promise.
The ``slot_free`` bit of a slot whose promise ended that way drops for one
clock, so the caches release the window fetched for it (section 15.2).
The same drop releases a window named for a slot that holds neither a
CTU nor a grant record, once the target names the other slot. Such a
window was named ahead of a grant that did not come, or for a promise
that a refetch overtook, and it would otherwise pin strips that the
other slot's fill needs.

The prefetch target walks the picture in raster order. After the last
CTU of a picture it moves to CTU (0, 0) of the bank loaded next. A bank
counts as loaded when ``pp_valid`` rises or its picture number or POC
changes, and a load of the bank under the target restarts it at (0, 0).
A PICTURE_START that repeats a bank exactly is not a load. Except during
the guess described below, a load of the other bank only marks that bank
as the next one.

The target follows the CTUs that the host sends. A header of a known
picture (any status but 2) whose slot holds no grant record, or a record
of another bank, column or row, moves the pointer to the header's CTU.
The pointer then passes that CTU and one more for each promise still
open, one per settle time, without a grant and without naming them to
the caches. Passes beyond the last CTU of the picture go on in the next
picture. The other bank is next after the header's picture when it was
loaded after the header's bank, and otherwise the next load is awaited.

A flush and ``count_restart`` from the parser (training) set the grant
to 0 and end every promise. The host then sends its picture again from
its start (section 11.5), so the target restarts at (0, 0) of the bank
of the last CTU header. A host that had finished that picture goes on
with the next one instead. The picture counts as finished when no CTU
is in a slot or promised and the pointer has left it. The target then
restarts at (0, 0) of the pointer's bank when the pointer was already in
the next picture. Otherwise the next picture may not be loaded yet, and
the target restarts on the finished picture as a guess, which ends at
the next header or load. A load of the other bank during the guess moves
the target to (0, 0) of that bank. A load of either bank during the
guess starts the target past the CTUs of the promises still open,
because the host spends those grants on the first CTUs of the picture
that it loads. Before the first CTU header since power-up or a core
reset, the target restarts in bank 0 if it is loaded and otherwise in
bank 1, and if neither is loaded it starts at the next load.

Every grant records the target that it promised to its slot. A header
of status 0 is refetched like one whose grant failed when its slot holds
no such record or the record differs from the header's bank, column or
row. The record is dropped at a flush or ``count_restart``, when its
promise ends without a header, when its bank is loaded, when
``slot_rewrite`` names a reference slot that the bank's windows read
(the cached slot of list 0, and of list 1 when the bank has list 1
references), and while the other slot is refetched and its own slot
holds no CTU. No grant is made while a refetch is named. When both slots
wait for a refetch, the older CTU is refetched first, because the
younger one dispatches no CU before it. A CTU is therefore never costed
on a window filled for another bank or position, or filled before its
bank was loaded or its reference slot rewritten. A wrong restart after
a flush costs only rate.

16.3 Stored rows and rewrites
-----------------------------

Two clocks after the header event the scheduler takes the three bits of
``cu_ctx`` with the rules of section 11.3, from ``slot_poc``, ``slot_wm_luma`` and
``slot_wm_motion`` of the bank's cached and collocated slots. A list
without references and a grid that neither SbTMVP nor affine needs
count as stored. A ``slot_rewrite`` pulse for a slot that a used CTU
reads, including a pulse while its header is in the event pipeline,
marks that list or the grid as rewritten for the CTU. ``ref_users``
gives, per reference slot (3 bits each), the number of used CTU slots
that read it.

16.4 Dispatch
-------------

CUs of the older CTU go first, and a CU of the younger CTU goes out only
when every CU of the older one has. Each engine has a one-entry request
register, filled in turn, and a CU waits until ``ctu_col_ready`` of its
slot has risen after the grid request. The scheduler registers
``ctu_col_ready`` on entry and reads it from the second clock after the
request was accepted, when the fall at the accepting edge has reached
that register, so the slot counts as loaded one clock after the loader
sets its bit.

The tasks of each engine enter a two-entry buffer, so ``task_ready`` is
a register. Each lane has a one-entry holding register in front of its
``task_valid``, and the lane's own skid buffer behind it. A lane
therefore holds up to five tasks, which covers the clock that its
registered ready needs to reach the scheduler. The elder engine gets
the lowest empty register and the other engine the highest one in the
same clock, so they meet only when a single register is empty, and then
the elder takes it. The elder is the engine whose next task belongs to
the older CTU. When both or neither do, it is the engine with the older
CU, which keeps the engines out of step, so one derives its next list
while the other feeds the lanes. A younger CTU therefore never takes a
lane that the older CTU's next task could take. The registers are
chosen one clock ahead from registered state, leaving out those filled
in that clock. The CU to issue is also chosen a clock
ahead, so an issue waits one clock after each issue and after a flush.

A task is dropped, and never reaches a lane, when its CTU is flushed,
or when the collocated grid or a list that the task uses was rewritten
after the header. Candidates of a CTU of status 3 and candidates that
read rows not stored have no tasks, because the engines send none. The
decision is taken as the task enters its buffer.

16.5 Collector
--------------

Candidate records and lane results enter through one skid buffer per
engine and lane, and are taken one per clock, records first and lane
results in turn from a rotating pointer. The lane is chosen a clock
ahead, so a record that arrives after the choice waits one clock. A record clears its
candidate's entry and keeps its type, direction and flags. A lane result
adds its SAD and ORs its outside bit. The record's flag bits map to the
result as follows: bit 0 wrong reference, bit 1 outside window, bit 2
rows not stored, bit 3 error.

The RESULT of a CTU is sent once the CTU heads the result queue and its
costing is done. Statuses 0 and 3 report every CU in index order with
the number of candidates of its last record, and the other statuses
report no CU. A candidate result is built as listed below.

=====================  =======================================================
Result bit             Set when
=====================  =======================================================
wrong reference        record flag bit 0
rows not stored        record flag bit 2, the grid not stored or rewritten,
                       or a list of the candidate's direction not stored or
                       rewritten
error                  record flag bit 3 or a CTU status other than 0
outside window         a lane or record flag bit 1 reported it and no other
                       flag is set
SAD                    the sum of the lane results, or 0 when a flag is set
=====================  =======================================================

Parser messages pass between messages of the collector. While the head
of the result queue is a flushed CTU, parser messages wait, so the
RESULTs of flushed CTUs precede the FLUSH. A parser message waits at
least 6 clocks in idle, because a header that meets the flush in the
scheduler's event stages is queued up to 3 clocks after the flush
pulse and reaches the collector's view of the queue 3 clocks later,
while the FLUSH can reach the collector 2 clocks after the pulse.

The collector counts the RESULTs of status 4 that it begins. As it
passes a FLUSH, it writes that count into the dropped field (bits
[11:4] of the FLUSH's beat) and clears it, so the dropped count equals
the RESULTs of status 4 sent since the previous FLUSH.

16.6 Scheduler to collector
---------------------------

The scheduler and the collector meet at the ports below. Both are in the
core clock domain.

===================  =====  ==================================================
Signal               Width  Meaning
===================  =====  ==================================================
cand_seen_valid      1      the collector took a record
cand_seen_slot/last  1, 1   its CTU slot and last-candidate bit
cand_seen_ntask      11     its task count
lres_seen_valid      1      the collector took a lane result
lres_seen_slot       1      its CTU slot
lres_seen_count      11     its task count
order_valid          1      the result queue is not empty
order_has_slot       1      the head CTU has a slot
order_slot           1      its slot
order_flushed        1      the head was flushed (queued before a flush, or a
                            header that met it in the event stages)
order_hdr            64     ``ctu_ev_hdr`` of a head without a slot
order_pop            1      one-clock pulse: the head was reported
slot_finished        2      per slot, costing done
slot_hdr             128    per slot, the header with the current status
slot_ctx             6      per slot, the rows-stored bits of ``cu_ctx``
slot_hit             6      per slot, the rewritten lists, as ``cu_ctx``
slot_nocand          2      per slot, the bank's list size is 0
result_sent          2      one-clock pulse per slot: its RESULT is sent
===================  =====  ==================================================

Every signal above leaves a register and is registered again where it
enters. ``order_pop`` and ``result_sent`` leave two registers in series,
so that the second may sit beside the scheduler. The scheduler updates
the order signals and ``slot_finished`` 3 clocks after an ``order_pop``
or ``result_sent`` pulse at its ports, 4 after the collector's first
register, and the collector's registered view follows one clock later. The collector
therefore looks at the result queue no earlier than 6 clocks after it
reports a CTU.

16.7 Core ports
---------------

The ports of ``sbm_core`` are listed below. The SDRAM ports are those of
the store manager (section 13.4).

=====================  =====  ===============================================
Signal                 Width  Meaning
=====================  =====  ===============================================
rxq_valid/ready        1      receive FIFO read side (section 6.1)
rxq_kind, rxq_data     3, 64  entry
rx_heartbeat           1      toggles with rx activity, for the watchdog
rx_status, rx_eyes     32     two of the six receiver status words of
                              section 14.1, each 32 bits
count_restart          1      to the transmitter, restart the counts
realign                1      to the receiver
tx_restarted           1      from the transmitter
ob_valid/ready         1      outbound stream (section 7.7)
ob_kind, ob_data       2, 64  entry
ctu_grant, ref_grant   8, 8   running grants (section 5)
cha_*, chb_*                  store manager to channel A and B
wbuf_over_quarter      1      write buffer above a quarter, to the channels
ctu_slot_busy          2      per CTU slot, used
lane_busy              L      per lane, a column of samples is computed
lane_fault             1      OR of the lanes' ``fault`` outputs
ref_users              12     section 16.3
=====================  =====  ===============================================
