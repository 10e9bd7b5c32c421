.. ------------------------------------------------------------------
.. spec.rst : datasheet of the subblock-merge coprocessor
.. ------------------------------------------------------------------

=========================================
Subblock-Merge Coprocessor: Specification
=========================================

1 Description
=============

The coprocessor derives the VVC subblock merge list of each CU job that
the host sends and returns one luma SAD per candidate. It is an image
for the LFE5U-85F in the CABGA554 package. The first release targets
speed grade 8, and the grade-7 image is built from the same source and
pins with one more lane. Both images sustain 1080p60, which is 8,100
CTUs of 128x128 a second, or one CTU every 123.46 us.

The host sends picture parameters, CTU messages (CU jobs and the 8-bit
current luma) and reference blocks (reconstructed luma rows and rows of
the 16x16 collocated-motion grid) on an 8-pair LVDS link. Four reference
slots live in two 32-bit SDR SDRAM channels. Results return on a 2-pair
LVDS link. Message, record and register layouts are defined in the
interface document (Subblock-Merge Coprocessor: Interfaces) and are not
repeated here.

The build parameters are listed below.

===================  ==========  ==========  ====================================
Parameter            Grade 8     Grade 7     Meaning
===================  ==========  ==========  ====================================
``LANES``            7           8           interpolation and SAD lanes
``CORE_MHZ``         105         95          core clock
``GRADE``            8           7           speed grade, read back by the host
``RX_SAMPLE_STEPS``  4           4           rx sample edge, eighths of a bit
                                             (``SBM_RX_FWD_PLL`` build only)
capture phase A, B   414         414         degrees, fixed, in steps of 9 (7.1)
===================  ==========  ==========  ====================================

2 Costing
=========

2.1 Prediction and SAD
----------------------

A candidate is costed in 4x4 subblocks with the vectors of its subblock
tasks. For a subblock at (xs, ys) of the picture and a vector mv in list
X, the integer origin is (xs + (mv.x >> 4), ys + (mv.y >> 4)) and the
fraction is (fx, fy) = (mv.x & 15, mv.y & 15), with arithmetic shifts.
The 5x5 reference patch starts at the origin, and each coordinate is
clamped to the picture (0 to width - 1, 0 to height - 1) before the
read. The sample at offset (i, j) of the subblock uses the patch samples
A = R(i, j), B = R(i + 1, j), C = R(i, j + 1) and D = R(i + 1, j + 1)::

    h0 = (16 - fx) * A + fx * B
    h1 = (16 - fx) * C + fx * D
    p  = ((16 - fy) * h0 + fy * h1 + 128) >> 8

The result lies in 0 to 255, and a zero fraction returns A exactly. A
bi-predicted subblock averages the two lists as ``(p0 + p1 + 1) >> 1``.
The SAD of a candidate is the sum of ``|p - cur|`` over all samples of
its subblocks, where cur is the 8-bit current luma of the CTU. A CU of
128x128 gives at most 4,177,920, which fits the 23-bit SAD field.

2.2 Flags
---------

A flagged candidate returns a SAD of zero. The conditions are given
below. x0 and y0 are the top-left luma sample of the CTU, and a list is
used when its bit is set in the candidate's inter direction.

===================  ====================================================
Flag                 Set when
===================  ====================================================
wrong reference      a used list X has refIdxLX different from the cached
                     reference index of list X in the picture parameters
outside window       an unclamped 5x5 patch of a used list has a column
                     below x0 - 64 or above x0 + 191, or a row below
                     y0 - 32 or above y0 + 159
rows not stored      the cached slot of a used list was not named with the
                     POC of the cached reference, or its luma watermark
                     did not cover row min(y0 + 159, height - 1), when the
                     CTU_HEADER arrived, or the slot lost its contents
                     between the CTU_HEADER and the CTU's last input word
                     (first block of a rewrite, flush, SDRAM reset)
rows not stored      SbTMVP or affine is enabled and the collocated slot
(collocated)         was not named with the collocated POC, or its motion
                     watermark did not cover grid row
                     (min(y0 + 128, height) - 1) / 16, when the CTU_HEADER
                     arrived. All collocated entries of the CTU then read
                     as intra and all its candidates are flagged.
error                the CTU status is not 0 (only status 3 returns
                     candidates, all flagged)
===================  ====================================================

Wrong reference, rows not stored and error are known at derivation, so
such a candidate sends no subblock tasks. Outside window is found by the
lanes, so that candidate keeps its tasks and returns a SAD of zero.
Several flags may be set together.

A slot that is rewritten, or receives a row below its watermark, after a
CTU's last input word and before its RESULT breaks the host rule of
section 4.6. The SADs of that CTU are then not specified, but no other
CTU is affected and the coprocessor does not stall.

2.3 CTU status
--------------

Each CTU message is answered by one RESULT, except a message whose
CTU_HEADER has not reached the parser when a flush starts, which gets
none and is not counted in the FLUSH (Subblock-Merge Coprocessor:
Interfaces, section 11.5). Its status is set as follows. Statuses
other than 0 and 3 carry no CU.

======  ====================  ==================================================
Status  Name                  Set when
======  ====================  ==================================================
0       good                  none of the conditions below
1       dropped               a frame of the message was lost or bad, the
                              message was open at training or at a receiver
                              reset, or the counts of a later frame or idle
                              word name it as never arrived
2       unknown picture       its picture number matches neither loaded
                              parameter bank
3       out of order          it is not in raster order as section 11.4 of
                              the interface document defines it. A later
                              address of the picture named last is in order.
4       flushed               it was in flight at a lost link clock, a CRC
                              burst or a transmitter reset
5       bad CU record         its records do not total the announced count,
                              are not numbered from 0, leave the picture or
                              arrive after the first CTU_LUMA frame, or its
                              CTU_LUMA frames are not in row order
======  ====================  ==================================================

When several conditions hold, a CTU that is dropped or flushed returns
status 1 or 4. Otherwise its status is any one of those whose
conditions hold.

2.4 Per-8x8 results
-------------------

The per-8x8 change returns, for each CU, the SAD of every 8x8 block of
its best candidate, for the host's partition pruning. This release does
not build it yet. The best candidate is the costed candidate with no
flag set and the smallest SAD, the lowest candidate index winning a
tie. A CU without such a candidate reports none. The SAD of a block is
the sum of ``|p - cur|`` over its 64 samples, as in section 2.1, so
the block SADs of a CU add up to its best candidate's SAD in the
RESULT. The message layout is given in section 4.1 of the interface
document.

3 Candidate derivation
======================

3.1 List
--------

Derivation follows ITU-T H.266, clause 8.5.5, and is bit-exact to the
project's C++ model. Each CU receives MaxNumSubblockMergeCand
candidates (0 to 5, picture parameters), in the order of clause 8.5.5.2:
the SbTMVP candidate, the inherited candidate from A0 or A1, the
inherited candidate from B0, B1 or B2, the constructed candidates, then
zero candidates. Unavailable candidates are skipped, the list is cut at
its size, and no candidate is pruned. The CU jobs give the neighbours'
stored motion and affine parameters, so the coprocessor keeps no
motion between CUs.

3.2 SbTMVP
----------

SbTMVP is derived when it is enabled in the picture parameters, by
clauses 8.5.5.3 and 8.5.5.4. The motion shift tempMv comes from the
first spatial neighbour A1. It is mvL0 of A1 when A1 predicts from list
0 with a reference of the collocated POC, otherwise mvL1 of A1 when the
slice is B and A1 predicts from list 1 with a reference of the
collocated POC, and zero otherwise. tempMv is rounded to whole samples
by clause 8.5.2.14 (right shift 4, ties toward zero).

The centre position (xCb + w / 2, yCb + h / 2) and the centre of each
8x8 subblock (xCb + 8i + 4, yCb + 8j + 4) are moved by tempMv and
clipped to columns xCtb to min(width - 1, xCtb + 131) and rows yCtb to
min(height - 1, yCtb + 127). The centre entry decides availability. When
it gives a vector in neither list, SbTMVP is not available. Each 8x8
entry then gives its vectors by clause 8.5.2.12 with sbFlag 1 and
refIdx 0 in each list. An 8x8 block whose entry gives no vector takes
the centre motion. Each 4x4 task carries the direction of its 8x8
block, and the candidate direction is the union of its task directions.

3.3 Collocated vectors and scaling
----------------------------------

A collocated entry gives the vector for target list X by clause
8.5.2.12. With sbFlag 1 (SbTMVP) it uses mvLXCol when predFlagLXCol is
set, otherwise mvLYCol when NoBackwardPredFlag is set and predFlagLYCol
is set, and no vector otherwise. With sbFlag 0 (the temporal corner of
section 3.5) an entry with one list uses that list, and an entry with
both lists uses mvLXCol when NoBackwardPredFlag is set and mvLNCol with
N equal to collocated_from_l0 otherwise. An entry with neither flag is
intra and gives no vector. NoBackwardPredFlag is set when no reference
of either list has a POC above the current POC.

The vector is scaled by picture distance with td = Clip3(-128, 127,
colPocDiff) from the entry and tb = Clip3(-128, 127, POC(current) -
POC(reference 0 of list X)), as in clause 8.5.2.12. It passes unscaled
when td equals tb and when colPocDiff is zero, which a conforming
stream does not produce. Entries are kept unscaled in the collocated
buffer, and each rule scales the entries it reads.

3.4 Inherited affine
--------------------

Each inherited candidate is built by clause 8.5.5.5 from the first
neighbour of its group (A0, A1 or B0, B1, B2) that is available and
affine. It takes the neighbour's prediction flags, reference indices and
4- or 6-parameter model. When the neighbour CU ends on the current CTU's
top edge, the model is built from the neighbour's bottom-left and
bottom-right 4x4 vectors as the clause requires, and the host sends
those vectors in place of control points 0 and 1.

3.5 Constructed affine
----------------------

The constructed candidates follow clause 8.5.5.6. The corners are CP1
(first available of B2, B3, A2), CP2 (B1, B0), CP3 (A1, A0) and the
temporal corner CP4. The combinations are tried in the order {CP1, CP2,
CP3}, {CP1, CP2, CP4}, {CP1, CP3, CP4}, {CP2, CP3, CP4}, {CP1, CP2} and
{CP1, CP3}, and the first four only when 6-parameter affine is enabled.
A list is used by a combination when all its members predict from that
list with one reference index, and a combination with no used list is
skipped.

CP4 reads the collocated entry at (xCb + w, yCb + h) with sbFlag 0 and
refIdx 0 in each list. It is available only when that position lies
inside the picture and in the CU's CTU row. CP4 therefore uses a
selection rule of its own (section 3.3), not the vectors chosen for SbTMVP.

3.6 Zero candidates and subblock vectors
----------------------------------------

A zero candidate is a 4-parameter affine candidate with zero vectors and
refIdx 0, in list 0 for a P slice and in both lists for a B slice.

The 4x4 vectors of an affine candidate come from its control points by
clause 8.5.5.9, rounded and clipped to 18 bits. Each used list applies
the clause's fallback separately, with the bound of 225 for a
bi-predicted candidate and of 165 for a uni-predicted one. When the
bound is exceeded, all subblocks of that list take the vector at the CU
centre. The intermediate sums stay below 1.7 x 10^9 in magnitude, so
32-bit signed arithmetic holds them.

3.7 Deviations and restrictions
-------------------------------

The customer stores collocated motion on a 16x16 grid. A collocated
position (x, y) reads grid entry (x >> 4, y >> 4) where H.266 reads the
8x8 block at ((x >> 3) << 3, (y >> 3) << 3). This deviation is part of
the model and is the only one in derivation. The other restrictions are
listed below.

=====================================  =======================================
Restriction                            Consequence
=====================================  =======================================
all references are short-term          no long-term checks in clause 8.5.2.12
no reference picture resampling        reference and current sizes are equal
no temporal MVP flag is sent           CP4 is used whenever its position allows
CU sizes 8x8 to 128x128                all CUs may take SbTMVP
one cached reference per list          other references are flagged, not
                                       costed
=====================================  =======================================

Because of the clipping above, the reads of CTU (c, r) stay within grid
columns 8c to 8c + 8 and rows 8r to 8r + 7, which is the 9x8 extent
loaded once per CTU.

4 Host link
===========

4.1 Physical layer and framing
------------------------------

The inbound link has 8 data pairs and the outbound link 2, each with a
forwarded word clock, all LVDS at 2.5 V and 560 Mb/s per pair. A link
word is 56 bits. Inbound, one word crosses the 8 pairs in one 80 MHz
word-clock period (12.5 ns). Outbound, one word takes four periods
(50 ns). A frame is a header word, the payload packed 7 bytes a word and
padded to a whole word, and a CRC word. Between frames each side sends
idle words. Bit order, framing fields and message payloads are given in
sections 1 to 4 of the interface document.

The default receiver reads the inbound word clock as a ninth lane and
takes its own clocks from the 25 MHz reference, so the link is
mesochronous and the board must drive the reference and the host's link
clock from one oscillator (pin and clock plan, section 2.3). The build
option ``SBM_RX_FWD_PLL`` keeps the earlier receiver, whose PLL runs from
the forwarded word clock at a fixed sample phase, for a board with an
independent host clock.

4.2 Payload efficiency
----------------------

The raw rates are 8 x 560 Mb/s = 560 MB/s inbound and 2 x 560 Mb/s =
140 MB/s outbound. A frame of n payload bytes takes ceil(n / 7) + 2
words. The efficiency of the frames that carry the load is given below.

=========================  =============  =======  ==========  ===========
Frame                      Payload bytes  Words    Data bytes  Efficiency
=========================  =============  =======  ==========  ===========
CTU_LUMA (16 rows)         2,056          296      2,048       98.8 %
REF_BLOCK (1920 wide)      1,928          278      1,920       98.7 %
CU_JOBS (nine 35-beat CU)  2,520          362      2,520       99.4 %
RESULT (64 CUs)            2,056          296      2,056       99.2 %
=========================  =============  =======  ==========  ===========

Counting sub-headers as overhead, the lowest of these is 98.7 %, so the
inbound link carries at least 552 MB/s of data. The requirement's figure
of 490 MB/s after framing is met, which needs 87.5 %.

4.3 CRC
-------

The header and each idle word carry a CRC-8 (polynomial 0x07, initial
value 0, no reflection, no final XOR) over their first six bytes. The
CRC word carries the IEEE 802.3 CRC-32 over the header and the payload
bytes including padding. Only frames whose CRC-32 passes reach the core,
and a frame with a bad CRC-32 is a bad frame. A header or idle word with
a bad CRC-8 is not taken as one (interface document, section 14.1). A
frame whose header fails its CRC-8 is therefore not a bad frame. Its
words count toward the 32 unrecognised words in a row that end the link,
and not in BAD_FRAMES or in the bad-frame run of section 9.1.

4.4 Training and realignment
----------------------------

A training word sends ``1111000`` on each data pair, and the word-clock
pair always sends ``1100011``, which is a rotation of the same pattern.
Each of the nine inbound pairs passes a DELAYF of 128 taps before its
IDDR71B. After every release of the rx reset the receiver waits for
edges on the word-clock pair and for training on the data pairs, then
sweeps all nine delays together from tap 0 to tap 127 and sets each
pair on the eye copy nearest tap 64 (interface document, section 14.1).
The data pairs are then aligned to pair 0 (up to three bit times of
skew either way), and the link comes up on the first other word after
at least 16 training words. Sequence numbers and counts restart at 0 on
both sides after training.

The training run must cover every step of that sequence, so its minimum
length follows from the receiver's figures as listed below. The tap
count, the six words a tap and the two words a tap of the return are
fixed by the RTL. The margin covers a gearbox latency other than the
three words of the simulation model.

============================================================  ===========
Step                                                          Words
============================================================  ===========
training seen on the data pairs (4 words, 4 of pipeline)      8
sweep, 128 taps of 6 words, and the choice after the last     779
return to the chosen taps, 2 words a tap, at most 127 taps    255
word alignment, 8 hits in a row and the deskew                16
training words counted by the deframer                        16
sum                                                           1,074
margin                                                        78
minimum training run                                          1,152
============================================================  ===========

A training run of at least 1,152 words (14.4 us) is therefore sent at
every training. A run sent while the link is up, without an rx reset,
may begin inside a frame and is taken as payload until that frame's CRC
word, which needs 368 + 16 = 384 words and is covered by the same
minimum.

The host trains at power-up, after each FLUSH and after it loses the
outbound link. At power-up it waits for the power-up FLUSH (reason 3),
which follows the lock of every PLL. After training it sends a REG_READ
of LINK_STATE (interface document, section 14.5). When no REG_DATA
arrives within 100 us, it trains again. The host takes the grants from
that REG_DATA on (interface document, section 5). The retry covers a
sweep that failed and, in the ``SBM_RX_FWD_PLL`` build, training that
ends before the receive PLL has locked on the forwarded clock (section
9.2).

4.5 Messages
------------

The messages are summarised below. Their layouts are in sections 3 and
4 of the interface document.

===============  =========  ==============================================
Message          Direction  Use
===============  =========  ==============================================
PICTURE_START    in         loads parameter bank 0 or 1, with the picture
                            number (mod 256)
CTU_HEADER       in         opens a CTU message, names the picture number,
                            address and CU count
CU_JOBS          in         whole CU job records
CTU_LUMA         in         16 rows of current luma, eight per CTU
REF_BLOCK        in         one luma row or one grid row of a slot
REG_WRITE/READ   in         register access
RESULT           out        one per CTU message, status and candidate SADs
REG_DATA         out        register read data
FLUSH            out        reason, CTU messages dropped, flush count
===============  =========  ==============================================

A CTU message is one CTU_HEADER, CU_JOBS frames with exactly the
announced records, then eight CTU_LUMA frames in row order. Its last
input word is the end of the eighth CTU_LUMA frame. Other messages may
be interleaved between its frames, but only one CTU message is open at
a time.

4.6 Credits and host rules
--------------------------

Each frame header and idle word in both directions carries two running
counts modulo 256. Inbound they are the number of CTU messages and of
reference blocks the host has started (or the index of the one the frame
belongs to). Outbound they are the CTU grant and the reference-block
grant. The host may start CTU message n only while n is below the CTU
grant, and likewise for blocks. A lost frame therefore costs no credit,
because the next frame or idle word repeats the counts. Counts that name
messages that never arrived drop them, and both grants advance for each
dropped CTU message and block. Counts are compared modulo 256, so
"below" means that (grant - n) mod 256 lies between 1 and 127. At most
2 CTU credits and 8 block credits are outstanding, so the comparison
stays unambiguous when the counts wrap.

The grants follow the rules below.

======================  ======  ================================================
Grant                   Start   Advances by one when
======================  ======  ================================================
CTU grant               0       a CTU slot is free and the windows of the next
                                CTU in raster order are resident in both caches
                                or cannot be filled (section 8.2)
Reference-block grant   8       a block is committed to both devices, refused,
                                named as never arrived, cut by a flush or lost
                                with an SDRAM reset
======================  ======  ================================================

Both grants and the host's counts restart at 0 after training, which
follows each flush and each core reset. The reference-block grant then
returns to 8 at once, one for each free 2 KB block buffer. Blocks still
in a buffer at training return no credit.

The host must keep the rules below. The coprocessor detects the
violations that it can and does not stall on any of them.

- A slot is not rewritten, and receives no row below its watermark,
  while a CTU that uses it is in flight (from its CTU_HEADER to its
  RESULT).
- A PICTURE_START is not sent for a bank that has queued CTUs. Such a
  PICTURE_START is ignored and counted in an error register.
- CTU messages of a picture are sent in raster order, and the first CTU
  of a picture follows the PICTURE_START of its bank.
- Reference rows and grid rows of a slot are sent in order from row 0,
  the first one marked as the first block of a new picture.
- The CU jobs of a CTU may overlap, but their areas total at most four
  CTUs (1,024 blocks of 8x8). A larger CTU is costed correctly, and it
  gets status 5 once the per-8x8 change is built.
- The interpolated samples of a CTU total at most 327,680, a
  bi-predicted candidate counting both lists. The rates and the latency
  bound of section 8 hold only then. A CTU with more samples is costed
  correctly but more slowly. Four CUs of 128x128 with five bi-predicted
  candidates each keep the area rule and have 655,360 samples.

5 Clocks and resets
===================

5.1 Clocks
----------

The clocks are listed below. Each PLL sits next to the interface it
serves, and its settings are in the pin and clock plan (Subblock-Merge
Coprocessor: Pins, Clocks and Resets, section 3). The 25 MHz board
oscillator is an assumed figure.

==============  ===================================  ===========  ===========
Clock           Source                               Grade 8      Grade 7
==============  ===================================  ===========  ===========
ref             board oscillator, bank 0             25 MHz       25 MHz
core            PLL upper left, from ref             105 MHz      95 MHz
sdram           PLL lower right, from ref            125 MHz      125 MHz
capture A, B    same PLL, one phase per channel      125 MHz      125 MHz
eclk_rx, rx     PLL lower left from ref, then        280, 80 MHz  280, 80 MHz
                CLKDIVF 3.5
eclk_tx, tx     PLL upper right from ref, then       280, 80 MHz  280, 80 MHz
                CLKDIVF 3.5
==============  ===================================  ===========  ===========

The rx PLL has the settings of the tx PLL. In the ``SBM_RX_FWD_PLL``
build it runs from the forwarded word clock instead, and its sample
clock is the PLL output moved by ``RX_SAMPLE_STEPS`` eighths of a bit
(default 4, mid-bit). Each capture clock is the sdram clock moved by
the capture phase of its channel (section 7.1). Domains
cross only through gray-coded FIFOs, two-flop synchronizers for
quasi-static levels, and request and acknowledge handshakes for pulses
and held values such as the grants. The crossings are listed in section
5 of the pin and clock plan and in section 6 of the SDRAM channel
document. The capture-to-sdram transfer is a fixed-phase path inside
each channel (SDRAM channel document, section 5.4).

A module whose ports run on a divided clock (rx, tx) or a PLL phase
(capture A, B) receives that clock as a port at its boundary, and its
testbench drives the same clock. No module rebuilds such a clock from
another one.

Each PLL must run its input between 8 and 400 MHz, its phase detector
between 3.125 and 400 MHz and its VCO between 400 and 800 MHz. These are
the limits that the ECP5 PLL calculator of Project Trellis (ecppll)
applies. The data sheet's sysCLOCK PLL Timing table itself could not be
read here, so the limits are marked as assumed. The settings below meet
them, and they are the settings that ecppll gives for each frequency.

=====  ===================  ========  ==============  ==================  ==========
PLL    Input                CLKI_DIV  Phase detector  Feedback            VCO
=====  ===================  ========  ==============  ==================  ==========
core   ref, 25 MHz          5         5 MHz           CLKOP, 105 (95)     630 (570)
sdram  ref, 25 MHz          1         25 MHz          CLKOP, 125 MHz      625
rx     ref, 25 MHz          5         5 MHz           CLKOP, 280 MHz      560
tx     ref, 25 MHz          5         5 MHz           CLKOP, 280 MHz      560
=====  ===================  ========  ==============  ==================  ==========

The grade-7 values are in parentheses. The ``SBM_RX_FWD_PLL`` build
feeds the rx PLL from the 80 MHz word clock with CLKI_DIV 2 (40 MHz at
the phase detector) and CLKFB_DIV 7.

5.2 Resets
----------

Each domain has a reset of its own, asserted asynchronously and
released synchronously in the domain's clock. A domain is reset by the
board reset, by loss of lock of its PLL and by the events in the table
below, which gives what a reset of one domain alone does. The host
sees the outcome given in section 11.5 of the interface document.

=======  ===============================  ==========================================
Domain   Also reset by                    Effect
=======  ===============================  ==========================================
rx       a realign (lost clock, CRC       receiver and its FIFO half restart, and
         burst, link down, receiver       the delays are trained again. The open
         retrain)                         CTU message is dropped (status 1) at
                                          training, slots and banks are kept, and
                                          the parser drops words until the first
                                          header after training.
core     nothing else                     all CTUs, slots, banks, counts and grants
                                          are lost without RESULTs. A FLUSH of
                                          reason 3 is sent and the parser waits
                                          for training.
tx       nothing else                     outbound frames in progress are lost. The
                                          core flushes the CTUs in flight (status
                                          4), drops all slots and sends a FLUSH of
                                          reason 4 after training the outbound link.
sdram    nothing else                     all slots are lost (generations advance,
                                          watermarks clear), reads in flight are
                                          answered as not current, and the
                                          reference-block grant advances for each
                                          block lost. Refresh stops, so the devices
                                          are initialised again. No FLUSH is sent.
=======  ===============================  ==========================================

A lost link clock, a CRC burst or a receiver retrain does not reset the
core. It flushes the CTUs in flight, advances all slot generations,
sends a FLUSH (reason 1, 2 or 5) and realigns the receiver.

5.3 Crossing FIFOs and ports in reset
-------------------------------------

Each crossing FIFO is reset from both sides. A reset on either side
holds both halves in reset, and each half moves traffic again only after
its release and after it has seen the other half released. A reset
of one domain therefore empties the FIFO, and no stale entry is read
after it. A stream port keeps ``ready`` (and ``valid``) low while
the logic behind it is in reset or its FIFO half is not yet running, so
no port accepts a transfer during a reset. The first transfer after a
release is accepted normally. The SDRAM channels report the same state
on ``ready`` (interface document, section 13.4).

6 Pins and banks
================

The pin and bank plan is in the pin and clock plan (Subblock-Merge
Coprocessor: Pins, Clocks and Resets, sections 1 and 2) and in
``sbm.lpf``, and both images use that one pin file, frozen at the
grade-8 closure. The Trellis database gives the CABGA554 package 259
user pins. The top banks 0 and 1 have 32 and 40, bank 4 on the bottom
has 14, and bank 8 on the bottom carries configuration.

A 32-bit SDR channel needs 57 pins (32 DQ, 13 address, 2 bank, 4 DQM,
clock, CKE, CS#, RAS#, CAS#, WE#), so the two channels need 114. The top
offers 72 pins, of which the reference clock and the reset take 2, and
the bottom offers 14. That is 84 pins, so at least 30 SDRAM pins must
sit on a side bank. Channel A stays whole on the top (30 pins in bank
0, 27 in bank 1, 13 spare). Channel B takes all of bank 4 and 43 of the
48 pins of bank 3, a right-side bank set to 3.3 V next to the lower-right
SDRAM PLL, so the channel stays in one corner. This is the only
deviation from the requirement that SDRAM sits on the top and bottom.
The LVDS links keep the 2.5 V banks 6 (in) and 2 (out). The design
takes 140 package pins: 114 for SDRAM, 18 and 6 for the inbound and
outbound pairs, the reference clock and the reset.

The inbound word clock enters on the lower-left PLL input pair (W2,
PIO C of a C/D pair), which can also feed an IDDR71B as a data input. A
later receiver whose PLL runs from the reference clock can therefore
sample the word clock as data without moving a pin.

7 External interfaces
=====================

7.1 SDRAM
---------

Each channel is an assumed 8M x 32 SDR device (4 banks, 8192 rows, 256
columns) at 125 MHz with CAS latency 3 and bursts of 8. A slot owns 1156
lines (1088 luma rows and 68 grid rows). Line L sits in bank L mod 4 at
device row L / 4, and the 32-byte chunks of a line alternate between
the channels, so a strip row of 64 samples is one burst on each channel
at once. The address map, device timing and arbitration are in the
SDRAM channel document, sections 2 to 4, and in section 11.7 of the
interface document. Line 32767 (bank 3, row 8191) of each channel is
reserved for calibration.

The I/O budget of both channels, with every figure assumed, is in
section 5 of the SDRAM channel document. The capture clock of each
channel runs at a phase fixed at build time, 414 degrees from the
CAS-latency edge, because it also launches the write data. Each DQ
input passes a DELAYF of 128 taps of 25 ps between its pad and its
input register, and the channel calibrates these delays after every
initialisation before it takes traffic. The results are summarised
below.

==========================  =====================  ============================
Check                       Result                 Note
==========================  =====================  ============================
command setup at device     1.8 ns margin          forwarded inverted clock
command hold at device      2.5 ns margin
write setup at device       0.4 ns margin          clock phase 54 degrees
write hold at device        3.5 ns margin
read window per DQ bit      3.7 ns                 wider than the 3.175 ns
                                                   delay range
round trips calibrated      0.65 to 7.07 ns        grade 8 needs 3.7 to 6.5,
                                                   grade 7 3.7 to 7.0
narrowest accepted window   10 taps (250 ps)       ``CAL_MIN_TAPS``
calibration time            about 58 us            at most 60 us after the
                                                   device is initialised
==========================  =====================  ============================

The grade-7 slow part leaves a window of 13 taps against the 10 that
calibration requires. A part or board outside the calibrated range
fails calibration, which is reported to the host as an SDRAM error
(FLUSH reason 6) and leaves the store invalid until the next sdram
reset.

7.2 LVDS link
-------------

The unit interval at 560 Mb/s is 1,786 ps. Each inbound pair passes a
DELAYF before its IDDR71B, and training places every data pair at the
centre of its own eye, measured in taps, while the word-clock pair sits
on a bit edge and tracks the phase of the link (section 4.4). The skew
between the host's clock and data, the skew between pairs on the board
and the insertion offset of the edge clock are static, so training
removes them. What is left is the jitter, the capture window, the error
of the chosen centre and any drift of a data pair against the clock
pair after training. The figures of the budget are listed below.

===============================================  ==========  ==================================
Figure                                           Value       Source
===============================================  ==========  ==================================
DELAYF tap                                       25 ps       assumed, no Lattice figure read
DELAYF taps                                      128         ECP5 primitive (DEL_VALUE 0..127)
tap size drift after training                    5 %         assumed (voltage and temperature)
host transmitter jitter, peak to peak            150 ps      assumed
IDDR71B setup plus hold                          300 ps      assumed (data sheet figure not
                                                             retrieved)
rx PLL output jitter                             100 ps      assumed
drift between pairs after training               +-100 ps    assumed (board and buffers,
                                                             voltage and temperature)
narrowest eye accepted by training (EYE_MIN)     16 taps     RTL, 400 ps at the assumed tap
===============================================  ==========  ==================================

The receive budget of the trained receiver is worked out below. The
centre error terms act on one side of the eye, so they are taken from
the half eye.

================================================  ==========================  ========
Step                                              Arithmetic                  ps
================================================  ==========================  ========
eye at the FPGA pins after jitter                 1786 - 150                  1,636
less capture window and PLL jitter                1636 - 300 - 100            1,236
half eye                                          1236 / 2                    618
less rounding of the centre (half a tap)          618 - 12.5                  605.5
less tracking dither (one tap)                    605.5 - 25                  580.5
less drift between pairs after training           580.5 - 100                 480.5
less tap size drift on the largest offset         480.5 - 0.05 x 127 x 25     321.8
margin each side of the sample point                                          321.8
================================================  ==========================  ========

The largest offset between a data pair and the word-clock pair is the
whole range (127 taps), which makes the tap size term the largest. The
margin of 322 ps a side rests on the assumed figures above and replaces
the 113 ps of the fixed-phase receiver. A pair whose measured eye is
narrower than 16 taps fails the sweep and is reported (interface
document, section 14.5).

Tracking moves every delay by at most one tap per 16 words, which
follows up to 25 ps per 200 ns (125 ppm). The chosen taps lie within 36
taps of tap 64 when a bit time spans 71 taps (the assumed tap), so at
least 27 taps (675 ps) of common wander are tracked in each direction
before a delay would leave its range and the receiver retrains. The
board requirement on the wander (pin and clock plan, section 2.3) is
below 2 taps (50 ps) per drift window of 8,192 words (102.4 us), and a
window with 8 taps or more of net movement (200 ps, about 2 ppm) is
reported as a drift alarm.

The ``SBM_RX_FWD_PLL`` build keeps the fixed-phase budget below. The
inbound data is edge aligned with the forwarded clock, and the rx PLL
places the sample edge ``RX_SAMPLE_STEPS`` eighths of a bit (223 ps a
step) after the regenerated bit edge.

=============================================  =========  ================================
Figure                                         Value      Source
=============================================  =========  ================================
7:1 data rate limit                            756 Mb/s   ECP5 and ECP5-5G High-Speed I/O
                                                          Interface, 7:1 bit and word
                                                          alignment (BW_ALIGN) section
eye needed by a phase search over 8 steps      3/8 UI     same section
jitter tolerance of that receiver              0.25 UI    same section (300 ps at
                                                          756 Mb/s)
host transmitter skew, clock to data           200 ps     assumed
host transmitter jitter, peak to peak          150 ps     assumed
board skew between pairs                       100 ps     assumed
IDDR71B setup plus hold                        300 ps     assumed (data sheet figure not
                                                          retrieved)
rx PLL output jitter                           100 ps     assumed
clock insertion offset, pad to edge clock      +-300 ps   assumed, not reported by the
against pad to IDDR71B                                    placer
=============================================  =========  ================================

The receive budget for a fixed sample phase is worked out below.

==========================================  ===========================  ========
Step                                        Arithmetic                   ps
==========================================  ===========================  ========
eye at the FPGA pins                        1786 - 200 - 150 - 100       1,336
less capture window and PLL jitter          1336 - 300 - 100             936
less phase quantisation (one step)          936 - 223                    713
less insertion offset spread                713 - 600                    113
==========================================  ===========================  ========

The margin of 113 ps rests on assumed figures, chiefly the insertion
offset, which no tool reports here. ``RX_SAMPLE_STEPS`` must then be set
from a phase sweep on the board.

Outbound, the clock and both data pairs leave ODDR71B cells of one
bank, so only skews enter. With an assumed 200 ps FPGA output skew, 150
ps jitter of the tx PLL and 100 ps board skew, the
host sees an eye of 1,336 ps. The window of the host receiver is
outside this document and is assumed to need no more than 900 ps.

8 Budgets
=========

8.1 Lanes
---------

The worst CTU has 327,680 interpolated samples (five candidates over
four times the CTU area, bi-prediction counting both lists), and a lane
produces 4 samples per clock. The lane efficiency needed is the busy
lane-clocks per CTU over the clocks per CTU, as computed below.

==================  =====  =======  =============  ===============  ==========
Case                Lanes  Clock    Clocks per     Busy clocks per  Efficiency
                                    CTU            lane             needed
==================  =====  =======  =============  ===============  ==========
customer, grade 8   6      111 MHz  13,704         13,653           99.6 %
customer, grade 7   7      95 MHz   11,728         11,703           99.8 %
project, grade 8    7      105 MHz  12,963         11,703           90.3 %
project, grade 7    8      95 MHz   11,728         10,240           87.3 %
==================  =====  =======  =============  ===============  ==========

No scheduler reaches 99.6 %, so the external rate is kept, a lane is
added on each grade and the clocks follow. Window fills also need read
slots. On grade 8 the eighth TDM slot of each list is free, about 3,240
a CTU against some 725 block writes per list, so fills take no lane
slot. On grade 7 all slots belong to lanes, and each fill write that
has waited a frame stalls one lane for a frame. In the worst case the
1,450 writes of both lists stall 5,800 lane-clocks per CTU, and the
efficiency needed on the remaining lane-clocks rises to 93.1 %
(81,920 / (93,827 - 5,800)). The efficiency is measured in the
full-width runs on both grades.

8.2 Window fills and the CTU grant
----------------------------------

A strip row of one list is one burst of 8 on each channel, so the fill
time of a window update is set by strip rows. A CTU in the middle of a
row needs two new strips per list (768 strip rows), and a CTU at the
left edge of a picture needs three (1,152). At 8 clocks of 125 MHz a
burst, 98 % bus use on bank-rotating reads and 1.4 % refresh, the
bursts take the times below.

=====================  ===========  ==========  ==========
Update                 Strip rows   Bus time    With losses
=====================  ===========  ==========  ==========
two strips             768          49.2 us     50.9 us
three strips           1,152        73.7 us     76.3 us
=====================  ===========  ==========  ==========

The scheduler names the window of the next CTU to both caches as their
target and grants the CTU once both windows are resident. A fill also
has fixed parts that its bursts do not hide: the start before the first
READ, the restart at each strip change, the tail after the last burst
and, mid-row, the collocated runs of the CTU before. They are built from
the pipeline stages below, each counted in clocks of the clock that runs
it. A synchronizer crossing counts four clocks of the reading side (the
phase, two flip-flops, and one more when the first flip-flop resolves
late).

=====  =====================================================  ======  ===========
Stage  Path                                                   Clock   Clocks
=====  =====================================================  ======  ===========
1      target entry and settle in the window fill             core    14
2      strip choice to the first row request                  core    5
3      skid buffers of the cache port and the shared port     core    2
4      store manager take, clamp, commit check and issue      core    4
5      channel port register, read queue write and pointer    core    3
6      read queue crossing                                    sdram   4
7      pending burst, bank look-up, PRE, ACT, READ to the     sdram   10
       pin register
8      block write burst that took the channel first          sdram   13
9      end of the last burst to its last word pair in the     sdram   6
       response queue
10     response queue crossing                                core    4
11     merge, cache port and collection buffer to a full      core    9
       half
12     drain of the last half (11 blocks) to the end of the   core    48 (grade 8)
       strip                                                          135 (grade 7)
13     end of the strip to the grant                          core    7
14     end of the strip to the next strip's pointer in the    core    19
       read queue
15     bank load to the naming of the first target            core    5
16     collocated runs of the longest CTU (8 runs of 3        sdram   192
       bursts on channel A)
=====  =====================================================  ======  ===========

Each cache collects the rows of a strip in a buffer of two halves of six
rows, and writes a full half into its banks as 10 or 11 blocks of 6x6
samples, each in a lane slot that carries no read. The last half of a
strip is written while the lanes cost the CTU before. On grade 8 one
slot in every four clocks belongs to no lane, so a block waits at most 4
clocks. On grade 7 every slot belongs to a lane, and a block that has
waited 4 clocks forces a bubble, which reaches the banks 6 clocks later,
so a block takes 12 clocks when no lane leaves its slot free. Stage 8 is
taken because block writes use the channel whenever no read waits, which
includes the gap before a fill's first request. A strip change leaves
the bus idle for at most one list's own restart, because the other
list's bursts cover the rest.

The parts are combined from the stages as listed below. The two link
paths are the largest seen in bit-level simulation traces of fill_rate
and are not derived from the RTL.

==============================================  =========  =========
Part                                            Grade 8    Grade 7
==============================================  =========  =========
start, stages 1 to 8                            0.48 us    0.51 us
strip change, stages 9 to 12, 14 and 6 to 8     1.03 us    2.02 us
tail, stages 9 to 13                            0.70 us    1.68 us
collocated runs of the CTU before, stage 16     1.54 us    1.54 us
end of the PICTURE_START to the bank load       0.28 us    0.29 us
bank load to the naming, stage 15               0.05 us    0.05 us
grant to its decode at the host                 0.25 us    0.28 us
==============================================  =========  =========

F2 runs from the naming of a mid-row target to its grant. It holds the
start, the bursts of two strips, one strip change, the tail and the
collocated runs of the CTU before. F3 runs from the last word of a
PICTURE_START at idle to the grant at the host. It holds both link
paths, the naming, the start, the bursts of three strips, two strip
changes and the tail, and no collocated runs, since no CTU is costed
before it. The sums are given below, rounded up.

==========  ==========  ==========
Fill        Grade 8     Grade 7
==========  ==========  ==========
F2          54.7 us     56.7 us
F3          80.2 us     83.2 us
==========  ==========  ==========

Grade 7 sets both figures, so F2 is 56.7 us and F3 is 83.2 us on either
grade. At the bus rate a list brings a new half every 0.77 us. Grade 8
drains it in 0.46 us at most, but forced bubbles alone take 1.42 us on
grade 7. At the load of section 8.1 the grade-7 lanes leave about one
slot free in every four clocks, which drains a half in time on average
but not by rule, and F2 and F3 hold on grade 7 only while they do.

The CTU grant waits for the windows of the next CTU, so a CTU does not
wait for its fills after it arrives. The fill for CTU n can start only
when CTU n - 2 frees its slot and its strips. With S the costing time of
a CTU and L the time to receive one, the CTU period in steady state is
max(S, (F + L + S) / 2), which equals S when F + L is at most S. The
longest CTU message (64 CUs, all five affine blocks each) takes 4,948
words, or L = 61.9 us. Its collocated runs share the bus with the fill
of the next CTU and are counted in F2, not in L. Mid-row, F2 + L =
118.6 us against S = 123.5 us, which leaves 4.9 us, so the period stays
S and the worst CTU keeps the rate of 8,100 CTUs a second.

At a row change and a picture change the first CTU would need F3 after
the slot frees, and F3 + L = 145.1 us would cost 21.6 us at each such
CTU, 9 times per 1080p picture. The sixth strip buffer avoids this.
The last CTU of a row, or of a picture, has a window of only three
strips, so while it and the CTU before it are resident one strip buffer
is spare. The cache fetches ahead into it, in raster order, the first
strip of the next target (the next row's, or the next picture's once
its bank is loaded). The first CTU of the row then needs two new strips
like the others, and row and picture changes cost no rate. The
PICTURE_START of the next picture must therefore arrive before the
second-last CTU of the current one completes.

Block writes wait while any fill or collocated read waits in the
channel. A write that shared the bus with fills, one after every three,
would stretch the bursts of F2 from 50.9 us to 75.8 us whenever three
block buffers were in use, so F2 would reach 81.6 us and F2 + L
143.5 us. The credits of section 4.6 bound the write buffer, so it
cannot overflow. The fills of a CTU take at most 56.7 us of each period
of 123.5 us, which leaves about 66 us for writes. A block takes about
2 us of each channel, so there is room for more than 30 blocks against
the 8.5 that 1080p60 needs.

From idle, the first CTU of a picture whose reference rows are stored
is granted at most F3 (83.2 us) after the last word of its
PICTURE_START. A CTU whose rows arrive between its grant and its
CTU_HEADER waits only for the fills of those last rows, a few
microseconds.

8.3 CTU latency
---------------

Take CTU n, whose first word arrives at t0. Its grant needed CTU n - 2
finished, and CTU n - 1 had arrived whole with its window resident, so
CTU n - 1 was costing by t0 and ends by t0 + S. CTU n ends by t0 + 2S,
and its RESULT leaves by t0 + 2S + R. Its last input word arrives at
t0 + L or later, which gives the bound 2S - L + R. The bound takes the
shortest CTU message, because the costing time does not depend on it.
The figures are as follows.

================================  ====================================  ==========
Term                              Basis                                 Value
================================  ====================================  ==========
S, costing time                   one CTU period                        123.46 us
L, shortest CTU message           4 + 20 + 8 x 296 = 2,392 words        29.90 us
R, longest RESULT                 296 outbound words of 50 ns           14.80 us
bound 2S - L + R                                                        231.8 us
margin for pipeline delays        collocated load 1.5 us, CRC, FIFOs    18.2 us
per-8x8 bound, L and R of one     64 CUs over 1,024 blocks: L 3,478     239.6 us
message                           words, R 296 + 428 outbound words
================================  ====================================  ==========

The requirement calls 250 us two CTU periods, which are 246.9 us. The
external figure of 250 us is kept. The gated grant keeps the window
fill out of the bound (section 8.2). The bound holds only while the
lane efficiency of section 8.1 keeps S within one period. With S above 132.5 us the first release would miss
250 us. The per-8x8 change adds up to 428 outbound words, more than the
18.2 us margin allows against the shortest message. L and R are then
taken from one message. A CU adds 120 bytes (0.21 us) to the CTU message
and at most 46 bytes (0.33 us) to its results, so the bound grows with
the CU count and is largest for 64 CUs, which leaves 10.4 us of margin.

8.4 Link loads
--------------

The link loads at 1080p60 with the project's record sizes are given
below. Reference traffic counts 1,080 luma rows and 68 grid rows per
picture, each a 278-word REF_BLOCK frame.

=========================  =================  ==========  ==========  =========
Path                       Words per CTU      Wire MB/s   Capacity    Use
=========================  =================  ==========  ==========  =========
in, CTU messages, worst    4,948              280.6
in, CTU messages, no       3,478              197.2
affine blocks
in, reference blocks       2,364              134.0
in, total worst                               414.6       560         74 %
out, RESULT (64 CUs)       296 (50 ns each)   16.8        140         12 %
=========================  =================  ==========  ==========  =========

The requirement estimates the inbound traffic at about 300 MB/s. With
the project's records the worst case is 414.6 MB/s, and the external
figures (560 MB/s raw, at least 490 MB/s after framing) are kept. The
load stays below both.

8.5 SDRAM load
--------------

The load on the two channels at 1080p60 is given below, against 1,000
MB/s raw.

=============================  ==========  ======================================
Traffic                        MB/s        Basis
=============================  ==========  ======================================
window fills                   398.1       768 strip rows of 64 bytes per CTU
reference luma writes          124.4       1,080 rows of 1,920 bytes per picture
grid writes                    7.8         68 rows of 1,920 bytes per picture
collocated reads               10.4        8 grid rows of 5 chunks per CTU
total                          540.7       54 % of raw, within 70 % (700 MB/s)
=============================  ==========  ======================================

Channel A, which carries three of the five chunks of each collocated
run, is busy about 56 % of its clocks with refresh and turnarounds
included.

8.6 Resources
-------------

The figures below are those of the whole-design placements of commit
f266124 (round Q) after packing: grade 8 with seven lanes, and grade 7
with eight lanes. A TRELLIS_COMB cell is one LUT4 or one half of a carry
or distributed-RAM slice.

==============  =========  =================  ==================
Resource        Available  Grade 8, 7 lanes   Grade 7, 8 lanes
==============  =========  =================  ==================
TRELLIS_COMB    83,640     65,772 (79 %)      67,643 (81 %)
TRELLIS_FF      83,640     63,089 (75 %)      65,872 (79 %)
DP16KD          208        150 (72 %)         150 (72 %)
MULT18X18D      156        73 (47 %)          82 (53 %)
==============  =========  =================  ==================

The packer adds cells of its own to carry chains. It puts a feed-in
CCU2C before every chain whose carry input has a net, a constant
included, and a pass-out CCU2C after every chain whose last carry
output has one, two TRELLIS_COMB each. synth_ecp5 gives every chain
both, so the 1,061 chains of the grade-7 image at dcce961 cost 4,344
TRELLIS_COMB beyond their own cells. After synthesis the flow therefore
disconnects every carry output that nothing reads, and where a chain
has a constant carry input and an unused last half it moves the halves
up by one, so the first half makes the constant itself. On that netlist
the two rewrites save 2,798 TRELLIS_COMB (864 outputs and 506 chain
heads), and ``make flow-carry-test`` proves the rewrite by SAT on small
chains. The lane's column selects and the window fill's block shift are
built from a two-LUT4 and PFUMX cell per bit instead of three LUT4,
which saves about 1,570 more. Together the grade-7 image went from
71,946 TRELLIS_COMB (86 %) at 89829e6 to 67,643 (81 %).

The requirement's estimate of 48,900 LUTs is exceeded by about a third,
chiefly by the two derivation engines (9,300 TRELLIS_COMB each out of
context, before the timing rework) and the two window caches (8,088
each). The boundary and decision registers of the timing rework added
about 13,500 flip-flops against commit 38ebfbe (46,433), moving the
logic-driven synchronous resets into the data logic about 1,000
TRELLIS_COMB, and mapping the five control units as modules of their
own about 1,150 flip-flops, which synthesis no longer merges across
their boundaries. The eighth lane adds about 2,100 TRELLIS_COMB and 9
multipliers. The first placement (commit cc3b954) used 94 % of the
LUTs and did not route.

8.7 Per-8x8 change
------------------

The per-8x8 change (section 2.4) is planned as follows. The scheduler
places single tasks on whichever lane falls free, so the tasks of one
8x8 block reach several lanes. The derivation will therefore emit each
candidate's tasks in 2x2 groups, one 8x8 block at a time, the scheduler
will keep a group on one lane, and the lane will report one record per
group with the block's address. Both efficiency benches must be run
again on that placement.

A group will travel as one record of four tasks, 33 bits of CU,
candidate, slot, position, direction, last flag and block address and
four vector pairs of 72 bits, 321 bits in all. The scheduler then
dispatches groups as it dispatches tasks today, a group can never be
split by a drop or a flush, and a lane needs a new group only every 16
clocks (uni) or 32 (bi), which relieves the scheduler's lane choice,
the path that limits grade 7. The cost, counted from the register
widths and not yet synthesized, is about 5,000 flip-flops (each lane's
holding register and a group register in the lane that replaces its
two-entry skid buffer, the engines' packing registers and output
slices, and the scheduler's engine buffers) and about 3,000 LUTs for
the wider dispatch multiplexers and the lane's choice of task within
the group. Grade 7 would then fill about 86 % of the LUTs. Keeping
single tasks and binding each engine to one lane for the four tasks of
a group costs few registers, but a group can start only on a lane with
room for four tasks, and the lane's registered room signal reaches the
scheduler two clocks late. The lane buffer would have to grow to cover
that, a drop or flush inside a group would leave a partial block, and
the engine would stall behind a slow lane. The grouped record was
chosen for these reasons.

The block address of a group is its CU's block base plus the group's
raster index within the CU. The parser computes each CU's block base
as the CU records arrive, in CU index order, and writes it into the
spare bits [36:27] of the record's header beat in the CTU store. The
same sum gives status 5 for a CTU above 1,024 blocks.

==========================  ===========  ===========  ==================================
Figure                      Grade 8      Grade 7      Basis
==========================  ===========  ===========  ==================================
lane records per clock      0.44         0.50         one per 4 tasks, 4 clocks a task
collector inputs per clock  at most 1    at most 1    one record or lane result a clock
block memory                10,240 x 14  10,240 x 14  2 slots x 5 candidates x 1,024
                                                      blocks
outbound words per CTU      724          724          RESULT 296, BLOCK_SADS 428
outbound link use           30 %         30 %         724 x 50 ns per 123.46 us
==========================  ===========  ===========  ==================================

The collector adds each block record to its candidate's SAD as before
and writes the block SAD into the block memory, ten DP16KD. CU jobs
overlap and may sit at 4-sample positions, so the derivation engine
addresses a block by its CU's block base (the block counts of the CUs
before it, in CU index order) and its row and column relative to the CU
origin, and the group and its block record carry that address. The
candidate record gains the CU's block base, and its task count becomes
a group count, which for a costed candidate is the CU's block count.
The result assembly latches each CU's best candidate and block count
while it sends the RESULT, so it knows each BLOCK_SADS frame's length,
and reads the blocks afterwards. The slot is still released at the end
of the RESULT, and the slot's next CTU dispatches no task until its
BLOCK_SADS has been read. A CTU whose CU jobs exceed 1,024 blocks gets
status 5. The transmitter is unchanged apart from the message type.
The records and ports are given in sections 6.5 to 7.11 of the
interface document.

9 Errors and mode changes
=========================

9.1 Events
----------

The response to each error and mode change is given below. Statuses are
those of section 2.3, and the link credits stay exact in each case.

==========================  ==========================================================
Event                       Response
==========================  ==========================================================
lost link clock             the core watchdog (default 1,050 core clocks, 10 us at
                            105 MHz) trips. The CTUs in flight return status 4,
                            all slot generations advance, a FLUSH of reason 1 is
                            sent and the receiver realigns (section 9.2).
CRC burst                   a run of bad frames of the register length (default 4)
                            acts as a lost clock, with FLUSH reason 2.
receiver retrain            a delay that would leave its range in traffic, or a
                            drift alarm, ends the link with LINK_DOWN cause 3. It
                            acts as a lost clock, with FLUSH reason 5, and the
                            cause stays in RX_STATUS.
single bad frame            its CTU message returns status 1, or the reference
                            block it carried is dropped and stops the slot's
                            watermark at that row until the slot is rewritten.
slot rewrite while in use   the first block of the rewrite advances the slot
                            generation before any of its data is queued. CTUs whose
                            header arrived before it and whose last word arrives
                            after it flag that list as rows not stored.
missing reference rows      candidates of that list are flagged rows not stored,
                            the CTU is costed for its other candidates and is not
                            held.
picture change with CTUs    the new PICTURE_START loads the other bank. Queued
of the old picture queued   CTUs keep their bank for flags, fills and scaling.
                            A PICTURE_START for a bank with queued CTUs is ignored
                            and counted.
realign within 1 ms         see section 9.2.
lost picture start          the CTUs of that picture carry a picture number that
                            matches neither bank, so they return status 2 and are
                            not costed with the parameters of another picture.
lost final frame            the missing frame is found from the sequence number of
                            the next idle word, and the CTU returns status 1. The
                            host sends idle words between frames, so the last
                            frame of a stream is found as well.
==========================  ==========================================================

9.2 Realignment time
--------------------

The rx PLL runs from the reference and stays locked whatever the link
does, so no PLL lock lies on the path of a realignment. After a lost
word clock the steps below run in order. Times are from the last edge
of the word clock, for a clock that returns at once. A clock that stays
away for longer adds its absence, and the realignment then takes the
host reaction and the training run after its return.

==================================================  =================  ===========
Step                                                Figure             Time
==================================================  =================  ===========
loss seen on the word-clock pair, heartbeat stops   4 words and        0.1 us
                                                    4 of pipeline
core watchdog                                       1,050 core         10.0 us
                                                    clocks (default)
flush, realign held and rx reset released           64 core clocks     0.7 us
                                                    and 3 rx clocks
drain of the CTUs being costed                      at most 21,000     200.0 us
                                                    core clocks
FLUSH frame to the host, after the RESULTs of       transmit FIFO,     1.4 us
status 4                                            2 x 4 + 4 words
                                                    of 50 ns
host reaction                                       assumed            20.0 us
training run, with the sweep of all nine pairs      1,152 words        14.4 us
in parallel, word alignment and training words
first frame                                                            0.1 us
total                                                                  246.7 us
==================================================  =================  ===========

The FLUSH follows the RESULTs of the CTUs in flight (interface document,
section 8.3), and a flushed slot reports only when its dispatched CUs
and tasks have drained (interface document, section 16.2). The flush
stops the dispatch of CUs, but each derivation engine finishes the CUs
that it has accepted, which are one in the emitter, one in derivation
and two in its request slice (interface document, section 12.3). Their
tasks are dropped one a clock as they leave the engine. The longest
drain is therefore four CUs of 128x128 on one engine, each with five
bi-predicted candidates of 1 clock for the record, 17 of affine setup
and 1,024 of tasks::

    4 x 5 x (1 + 17 + 1,024)                    = 20,840 clocks
    lanes, counters and collector, allowance    =    160 clocks
    drain                                       = 21,000 clocks

The lanes meanwhile finish the tasks already placed on them, at most
five a lane of 8 clocks each, and the derivation of the next CU is
hidden behind the tasks of the current one. The bound counts CUs and
not samples, so it holds whether or not the host keeps the sample rule
of section 4.6. A RESULT that is already leaving when the flush comes
takes at most 14.8 us, and it is sent while the engines drain. At
95 MHz the watchdog, the flush and the drain take 11.1, 0.7 and
221.1 us, and the total is 268.9 us.

The total of 246.7 us is below the 1 ms of the requirement, and a host
may take up to 773 us to react before the limit is reached. The host
reaction is the generator's own wait and is marked assumed. The training
run is the minimum of section 4.4, in which the sweep takes 779 words
(9.7 us). Realignment after a CRC burst or a receiver retrain takes the
same steps without the clock loss and the watchdog.

A sweep that fails restarts at once, and the host's retry of section 4.4
sends another training run after 100 us, so one failed sweep adds up to
100 us and one training run (114.4 us in all). That still leaves the
total below 1 ms, at 361.1 us.

In the ``SBM_RX_FWD_PLL`` build, the rx PLL must lock again on the
forwarded word clock. Its maximum lock time is 15 ms (ECP5 and ECP5-5G
Family Data Sheet, sysCLOCK PLL Timing table), so the recovery takes the
watchdog (10 us), the lock (up to 15 ms), the gearing start and 16
training words, up to about 15.01 ms against the 1 ms of the
requirement. The 1 ms realignment is not guaranteed in that build after
a lost clock, which stays open there (design review row C1). The host
retry of section 4.4 makes recovery certain whatever the lock time.

10 Design review
================

The failing cases found in review, their fixes and the tests that cover
them are kept in the design review table (Subblock-Merge Coprocessor:
Design Review).
