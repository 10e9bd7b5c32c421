.. ------------------------------------------------------------------
.. sdram.rst : SDRAM channels, address map and I/O timing
.. ------------------------------------------------------------------

==========================================
Subblock-Merge Coprocessor: SDRAM Channels
==========================================

1 Design
========

The reference store lives in two 32-bit SDR SDRAM channels (A and B)
clocked at 125 MHz. Each channel is one ``sdram_channel`` instance, and
the ``store_manager`` in the core domain drives both. A picture row is
split into 32-byte chunks that alternate between the channels, so one
strip row of 64 samples is one burst of eight words on each channel at
the same time.

Every device pin except CKE, which is tied high, is driven from, or
read by, a register in its I/O cell. Commands, addresses and DQM leave
on the sdram clock, and the device clock is the sdram clock inverted
and forwarded through an ``ODDRX1F``, so commands reach the device half
a period after they leave. An ECP5 I/O cell has one clock for its
input, output and enable registers, so all three DQ registers run on
the per-channel capture clock from the sdram PLL. Read data is captured
there and moved to the sdram clock, and write data is moved from the
sdram clock into it (section 5).

The capture clock runs at one phase, fixed at build time, because it
also launches the write data. Each DQ input instead passes a DELAYF
between its pad and its input register. After initialisation, at
power-up and after every sdram reset, the channel writes a pattern to a
reserved line, reads it back at every delay tap and sets each DQ bit
to the centre of its own passing window (section 5.7). The channel
reports ``ready`` and takes traffic only once calibration has passed.
A failed calibration leaves ``ready`` low until the next sdram reset.
The results can be read over the register bus (Subblock-Merge
Coprocessor: Interfaces, section 14.5).

Each output pin register is a separate ``sdram_pin_ff`` instance that
synthesis keeps in the hierarchy. Both channels run on one sdram clock
and reset, and synthesis would otherwise merge registers with equal
inputs into one, which nextpnr cannot pack into two I/O cells. CS# of
the two channels is such a pair, and any command pin becomes one when
both channels take the same burst.

The channel keeps rows open between bursts and opens the bank of the
next burst while the current burst is on the bus. Reads and writes of
one location are not ordered by the channel. The store manager never
needs that order, because a window fill waits until its rows are
committed and a rewritten row is only read under a new generation.

2 Address map
=============

The store is addressed in *lines* of one page per channel. Slot ``s``
owns 1156 lines: its 1088 luma rows followed by its 68 grid rows. The
line of row ``r`` is given below.

==============  ===================================
Kind            Line
==============  ===================================
Luma row r      ``1156 * s + r``
Grid row r      ``1156 * s + 1088 + r``
==============  ===================================

Line ``l`` sits in bank ``l mod 4`` at device row ``l div 4``, so
consecutive picture rows fall in different banks. Byte ``o`` of a row
belongs to chunk ``c = o div 32``, which goes to channel ``c mod 2`` at
column ``8 * (c div 2) + (o mod 32) div 4``, byte lane ``o mod 4``
(little-endian within the 32-bit word). A full-width row of 1920 bytes
uses 30 bursts (240 columns) of each channel page. The four slots use
4624 lines, which is rows 0 to 1155 of every bank, about 14 % of each
device.

Line 32767 (bank 3, device row 8191) is reserved for calibration.
Each channel writes and reads its own columns 0 to 7 of it, and no
slot reaches it.

A grid entry is 16 bytes, so entry ``e`` of a grid row is the half of
chunk ``e div 2`` selected by ``e mod 2``. A collocated run of up to
nine entries reads every chunk it touches with one burst, and the store
manager returns only the entries asked for.

3 Device timing
===============

The device is an assumed 8M x 32 part (4 banks, 8192 rows, 256
columns). Every figure in the table below is assumed, and the same
values are the defaults of the device model used by the testbenches.

==========================  =========  ===========================
Parameter                   Value      Controller spacing
==========================  =========  ===========================
CAS latency                 3          read data at CL after READ
Burst length                8          sequential
tRCD                        2 clocks   ACTIVE to READ or WRITE
tRP                         2 clocks   PRECHARGE to ACTIVE
tRAS                        6 clocks   ACTIVE to PRECHARGE
tRC                         8 clocks   ACTIVE to ACTIVE, one bank
tRRD                        2 clocks   ACTIVE to ACTIVE, two banks
tWR                         2 clocks   last write word to PRECHARGE
tMRD                        2 clocks   MODE REGISTER SET to command
tRFC                        9 clocks   REFRESH to command
Refresh interval            7.8 us     issued every 925 clocks
Power-up wait               100 us     12600 clocks of NOP
==========================  =========  ===========================

The mode register is written with ``0x033`` (CL 3, burst of 8,
sequential). Power-up is the wait, PRECHARGE ALL, two REFRESH and the
MODE REGISTER SET. Refresh is requested every 925 clocks (7.4 us); the
channel finishes the burst on the bus, closes every bank with
PRECHARGE ALL and issues REFRESH, which keeps the interval below 7.8 us
with 50 clocks to spare.

Besides the device figures, the channel keeps the following bus
spacings.

=====================  =======  ==============================================
From                   Clocks   Reason
=====================  =======  ==============================================
READ to READ           8        full burst
WRITE to WRITE         8        full burst
WRITE to READ          8        write data ends before the command
READ to WRITE          13       one idle clock after the device releases DQ
READ to PRECHARGE      8        a precharge inside the burst would cut it
WRITE to PRECHARGE     9        burst of 8, then tWR
=====================  =======  ==============================================

The spacing counters load without comparing against the time left,
which is exact because tRAS + tRP covers tRC and tRCD + 8 covers tRAS.
A simulation check reports device figures that break this.

4 Scheduling and arbitration
============================

The channel holds one pending burst. In the clock after it is loaded,
the pending burst looks up its bank, and it then issues PRECHARGE,
ACTIVE and READ or WRITE as the spacings allow. A burst to another bank
therefore opens its row while the previous burst is on the bus, and a
row miss in another bank costs no bus time. Two bursts to different
rows of one bank lose 4 clocks to the precharge after the read.

Each channel arbitrates between reads (window fills and collocated
runs, in the order the store manager issued them) and the chunks of
block writes. A write burst is chosen only when no read waits in the
channel, which means that the read queue is empty and no read is held
for the pending slot. A fill or run whose rows are not yet committed
waits in the store manager and has not entered the queue, so the writes
that commit those rows still drain and the rule cannot deadlock. Fills
and collocated runs share the read queue so that both channels see the
same read order, which lets the store manager pair their halves
without tags. The ``wbuf_over_quarter`` input is not used.

DQ is driven from the first clock at which a pending write could issue
its WRITE until the end of its burst, which may be some clocks before
the WRITE. The read-to-write spacing already keeps the bus free then.
The enable therefore reads registers only and stays off the command
choice.

A write burst already chosen goes ahead of a read that arrives after
it, and the block's next burst waits again. Writes therefore use the
gaps between the fill bursts of successive CTUs, and the write buffer
is bounded by the block credits rather than by the arbiter. The fills
of a CTU take at most 56.7 us of each CTU period of 123.5 us, which
leaves room for far more blocks than 1080p60 sends (Subblock-Merge
Coprocessor: Specification, section 8.2). Each change from reads to
writes costs the read-to-write spacing of 13 clocks. The requirement's
load of 398 MB/s fills, 124 MB/s writes and 47 MB/s motion is 57 % of
the 1000 MB/s raw rate of both channels. The channel testbench measures
98 % bus use on reads that rotate over the banks.

Both channels together return 1.19 beats of 64 bits a core clock at
105 MHz and 1.32 at 95 MHz, more than one beat a clock can carry. The
store manager therefore merges a fill's beats in pairs, beat k of
channel A with beat k + 4 of channel B, and each window cache writes
both beats of a pair in one clock. A strip row then takes four core
clocks on the core side against 8 sdram clocks on the buses, and the
fill rate is set by the buses. The store manager testbench requires at
least 95 % bus use for fills of both lists queued back to back.

5 I/O timing budget
===================

5.1 Figures
-----------

Every figure below is assumed. Both channels use the same figures,
because both are LVCMOS33 on 3.3 V banks with matched traces. Channel B
spans banks 3 and 4, so its traces are assumed to be matched to the
same length as channel A. Where grade 7 differs, its figure is given
after the grade-8 one.

=========================================  ====================  ========
Figure                                     Value                 Source
=========================================  ====================  ========
I/O register or ODDRX1F to pad, min / max  2.5 / 4.5 ns,         assumed
                                           grade 7 2.5 / 5.0 ns
Skew between pads of one channel           0.4 ns                assumed
Forwarded clock duty-cycle error           0.2 ns                assumed
Input register setup / hold at the pad,    0.3 / 0.9 ns          assumed
DELAYF at tap 0 included
DELAYF step                                25 ps, 128 taps       assumed
Round-trip drift after calibration         +-0.1 ns              assumed
PLL phase error and jitter                 +-0.2 ns              assumed
Board flight, each way, min / max          0.6 / 1.0 ns          assumed
Clock to command trace mismatch            0.1 ns                assumed
Device input setup / hold (tIS / tIH)      1.5 / 0.8 ns          assumed
Device access time at CL 3 (tAC)           5.4 ns                assumed
Device output hold (tOH)                   2.7 ns                assumed
=========================================  ====================  ========

The *round trip* ``R`` is the forwarded clock's clock-to-pad time plus
the flight to the device and back. It is 3.7 to 6.5 ns on grade 8 and
3.7 to 7.0 ns on grade 7, with 5.1 ns in the middle of the grade-8
range.

5.2 Commands
------------

Commands, addresses and DQM leave I/O registers on the rising sdram
edge, and the device samples them on the rising edge of the forwarded
clock, half a period (4.0 ns) later. Clock and commands take the same
kind of output path, so only skews enter the budget below, and it holds
on both grades.

=======================  ================================================  ========
Check                    Arithmetic                                        Margin
=======================  ================================================  ========
Setup at the device      4.0 - 0.4 - 0.2 - 0.1 = 3.3 ns against 1.5 ns     1.8 ns
Hold at the device       4.0 - 0.4 - 0.2 - 0.1 = 3.3 ns against 0.8 ns     2.5 ns
=======================  ================================================  ========

5.3 Read data
-------------

Read data is captured in the DQ input registers on the capture clock,
which runs at a fixed phase chosen at build time (section 5.6). Every
DQ input passes a DELAYF between its pad and its register, and
calibration sets each delay (section 5.7). The DELAYF lies outside the
on-chip paths, so the capture register, its hop to the sdram clock and
the write path are timed alike at every tap.

Times are taken from the sdram edge at which a READ leaves its I/O
register, plus 2.5 periods (20 ns), which is the edge before the one at
which the device presents word 0. Word 0 is valid at the FPGA pad from
``R + 5.4`` to ``R + 8.0 + 2.7 = R + 10.7`` ns. The capture edge lies at
``T = 4.0 + P``, where ``P`` is ``CAPTURE_PHASE`` in nanoseconds, counted
from the edge CL periods after the READ. With a delay ``d`` the input
register needs ``R + 5.4 + d + 0.3 + 0.2 <= T`` and
``T <= R + 10.7 + d - 0.9 - 0.2``, so the delays that capture correctly
are

``T - R - 9.6 <= d <= T - R - 5.9``.

This window is 3.7 ns (148 taps) wide, wider than the 3.175 ns that the
127 steps of the DELAYF cover. A slow part (large ``R``) needs little
delay and a fast part needs much, so the capture edge must be late
enough for the slowest part and early enough for the fastest. A window
whose start lies below tap 0 is measured from tap 0, and one that
reaches beyond tap 127 is cut there.

5.4 Moving data between the sdram and capture clocks
----------------------------------------------------

Both directions use an edge that leaves at least half a period for
every hop, chosen by the clock phase as listed below. Commands pass
two fabric registers before their pin registers. The first gives each
write beat a register beside the buffer RAM (the RAM's clock-to-out is
slow), and the second lets write data reach the capture domain in
time.

=====================  =====================================  =====================================
Phase                  Read data to the sdram clock           Write data to the DQ registers
=====================  =====================================  =====================================
Up to 180 degrees      capture rising, then next sdram        sdram, falling capture edge, then
                       rising edge                            rising capture edge
Above 180 degrees      capture rising, falling capture        sdram, then the next rising capture
                       edge, then sdram rising edge           edge
=====================  =====================================  =====================================

The read latency, from the clock at which the READ is chosen to the
word in the sdram domain, is ``CL + 3 + CAPTURE_PHASE div 360`` clocks,
plus one when the clock phase exceeds 180 degrees (7 at 414 degrees).
The placement of channel A on its pins reports at most 1.9 ns from the
capture to the sdram clock and 3.0 ns from the sdram clock to the
falling capture edge, against 6.8 and 5.2 ns available at 54 degrees.
The pin reset copy is released on the sdram clock and reaches the
capture registers with an unknown phase. That is harmless, because every input
of those registers equals its reset value for several clocks after the
release.

5.5 Write data
--------------

Write data and its enable leave the DQ I/O registers on a capture edge
at an offset ``o`` from the edge at which the WRITE leaves its pin
register. With ``f`` the clock phase (``CAPTURE_PHASE mod 360``) in
nanoseconds, ``o = f`` up to 180 degrees and ``o = f - 8`` above. The
PLL phase error (0.2 ns) adds to the skews of section 5.2, so the device
sees setup ``4.0 - o - 0.9`` and hold ``4.0 + o - 0.9``. Setup holds for
``o`` up to 1.6 ns and hold for ``o`` down to -2.3 ns, so the clock phase
must lie in 0 to 72 or 256 to 360 degrees. The table below gives the
margins at the chosen clock phase of 54 degrees (section 5.6). Clock
and data leave through the same kind of output cell, so a grade-7
part, whose outputs are slower, keeps the same margins.

=======================  ================================================  ========
Check                    Arithmetic                                        Margin
=======================  ================================================  ========
Setup at the device      4.0 - 1.2 - 0.9 = 1.9 ns against 1.5 ns           0.4 ns
Hold at the device       4.0 + 1.2 - 0.9 = 4.3 ns against 0.8 ns           3.5 ns
=======================  ================================================  ========

Inside the channel, each beat passes the buffer's output register and
then ``wseq_beat`` before the DQ registers. ``wseq_beat`` is loaded at
words 1, 3 and 5 of a burst and at prefetch step 3, and its 64
registers lie along the DQ pins, so the load enable leaves four kept
registers of its own, set a clock ahead from the sequencer's registers
alone. The terms rest on two rules of reachable state: no WRITE issues
at word 0, 2 or 4, because the next write's prefetch starts at word 3
and needs four clocks, and no CAS issues at prefetch step 2. A
simulation check compares the registers with the enable's definition
on every clock; the channel testbench fails on it when the word-4 term
is planted as word 5.

5.6 Capture phase
-----------------

The capture clock also clocks the DQ output registers, so its phase
must stay inside the write range of section 5.5 (clock phase 0 to 72 or
256 to 360 degrees). The sdram PLL steps it in 9 degrees (200 ps).

The grade-7 slow part (``R = 7.0`` ns) passes ``T - 12.9`` ns of taps, and
this must reach ``CAL_MIN_TAPS`` (0.25 ns, section 5.7), so ``P`` must be
at least 9.15 ns. Write setup allows at most 1.6 ns of clock phase, so
``P`` is at most 9.6 ns. Of the two steps in between, 414 degrees (9.2 ns,
clock phase 54 degrees) leaves 0.4 ns of write setup margin and a
13-tap window for the grade-7 slow part, and 423 degrees leaves 0.2 ns
and 21 taps. ``CAPTURE_PHASE`` is 414 on both channels and both grades,
because a read window that is too narrow is caught by calibration
while a write that misses its setup is not. The fastest part
(``R = 3.7`` ns) starts its window 0.1 ns before tap 0.

The windows at ``T = 13.2`` ns that result are listed below, with the
tap that calibration chooses.

====================  ==========  ======================  ========  ===============
Part                  R           Delay window            Taps      Centre, margin
====================  ==========  ======================  ========  ===============
Fast, both grades     3.7 ns      -0.1 to 3.6 ns          0 to 127  63, 1.7 ns
Middle, grade 8       5.1 ns      -1.5 to 2.2 ns          0 to 88   44, 1.1 ns
Slow, grade 8         6.5 ns      -2.9 to 0.8 ns          0 to 32   16, 0.4 ns
Slow, grade 7         7.0 ns      -3.4 to 0.3 ns          0 to 12   6, 0.15 ns
====================  ==========  ======================  ========  ===============

The margin is the distance from the chosen delay to the nearer end of
the window. Calibration passes for every round trip from 0.65 to
7.07 ns, which covers both grades. A part or board with a longer round
trip would need a negative delay and fails calibration. The grade-7
slow part is 0.07 ns from that limit, so the grade-7 image keeps almost
no read slack.

The testbench device model has no input setup, hold or jitter, so its
window runs from ``T - R - 10.7`` to ``T - R - 5.4``. At the middle round
trip of 5.1 ns it passes taps 0 to about 108, and calibration fails
from 7.6 ns, where fewer than 10 taps pass.

5.7 Calibration
---------------

Each channel calibrates after its initialisation, at power-up and after
every sdram reset, and ``ready`` stays low until it has passed. The
sequence is as follows.

1. Every DELAYF is loaded to tap 0.
2. One write burst puts the pattern below on the reserved line
   (section 2).
3. For each tap from 0 to 127 the burst is read back and every bit of
   the eight words is compared. The 32 results are then taken into the
   runs, one DQ bit per clock, and every delay steps up one tap.
4. For each DQ bit, the first run of at least ``CAL_MIN_TAPS`` passing
   taps gives its first and last tap. A shorter run is dropped when the
   next run starts, so a tap that passes by chance below the window does
   not end the search. A bit with no run that long reports its last
   run. A run still passing at tap 127 is cut off there.
5. Calibration fails when a bit has no passing tap or when the
   narrowest run is shorter than ``CAL_MIN_TAPS``.
6. Otherwise every delay steps down from 127 to its own centre,
   ``(first + last) div 2``, and ``ready`` rises.

The pattern words are given below, word 0 first.

=====  ==============
Word   Value
=====  ==============
0      ``0xFFFFFFFF``
1      ``0x00000000``
2      ``0xAAAAAAAA``
3      ``0x55555555``
4      ``0x00000000``
5      ``0xFFFFFFFF``
6      ``0x55555555``
7      ``0xAAAAAAAA``
=====  ==============

Every bit sees both levels and both transitions. Word 0 follows an
idle bus and differs from word 1 in every bit, so a capture one word
early or late fails on every bit.

``CAL_MIN_TAPS`` is 10 taps (250 ps). After calibration the round trip
may drift by 0.1 ns, and the chosen centre may lie up to one tap from
the true centre, because the ends of a run are found to a tap and the
centre is rounded down. A run of 10 taps keeps 4 whole taps (0.1 ns)
from the chosen centre to its nearer end, which covers the drift.

The runs are kept in a distributed RAM of 32 words, one per DQ bit,
each holding the run state and the first and last tap (16 bits). The
results of a tap are latched in 32 registers and walked through the
RAM one bit per clock, so one update path serves every bit. Tap 0
overwrites every word, and nothing is cleared before a sweep. The
summary reads the 32 words once more, and ``CAL_BIT`` is read from the
same RAM. On the way down a bit moves ``127 - centre`` taps, which is
its centre inverted. The return goes by the seven bit planes of that
count, from the highest. For each plane the RAM is read once to build
the mask of the bits that have it set, and those bits then step down
by the plane's weight, so no centre is held in registers.

A pass takes one read per tap. The read is issued about four clocks
after it is asked for, its eight words return after the read latency
of 7 clocks and one more through the sequencer's input register, the
walk takes 32 clocks and the step one more, so a tap costs 53 clocks
and the sweep about 6,790 clocks. Refresh keeps running and delays up
to eight taps by up to 15 clocks each. The summary takes 34 clocks.
The return takes 127 steps of two clocks and six walks of 34 clocks,
about 460 clocks. Calibration takes about 58 us from the end of
initialisation to ``ready``, and at most 60 us (7,500 clocks). The
top-level calibration runs check that bound (Subblock-Merge
Coprocessor: Verification, section 11.3); top-cal-high measured
57.684 us at 89829e6.

6 Clock crossings
=================

Each channel crosses between the core and sdram domains at the points
listed below.

=========================  ===========  =============================================
Crossing                   Direction    Method
=========================  ===========  =============================================
Read bursts                core, sdram  async FIFO, 16 entries
Block descriptors          core, sdram  async FIFO, 8 entries
Block completions          sdram, core  async FIFO, 8 entries
Read data                  sdram, core  async FIFO, 64 beats
Write buffer               core, sdram  dual-clock RAM, read only after the
                                        descriptor has crossed
Channel ready              sdram, core  two-flop synchronizer, level
Capture to sdram           capture,     fixed phase, section 5.4
                           sdram
Write data to capture      sdram,       fixed phase, section 5.4
                           capture
Calibration status         sdram, core  handshake (``sbm_bus_sync``), 32 bits
Calibration bit index      core, sdram  handshake (``sbm_bus_sync``), 5 bits
Calibration bit result     sdram, core  handshake (``sbm_bus_sync``), 32 bits
DELAYF controls            sdram, pad   registers on the sdram clock, changed
                                        only while no read data is in flight
=========================  ===========  =============================================

The calibration words cross as whole values, so the register bus never
sees a word that is partly old. The status word is sent again after
every handshake, which takes up to 12 clocks, and a bit result follows
a change of the index within 40 core clocks. The DELAYF controls are not
synchronous to the capture clock. ``LOADN`` and ``DIRECTION`` settle
several clocks before a ``MOVE``, each ``MOVE`` pulse lasts one sdram
clock, and the next read after a step leaves the controller at least
six clocks later.

Every core-side port of the channel is registered where it enters the
channel and again where it leaves the store manager, so the crossings
start and end on registers beside the pins. The store manager holds at
most 16 read bursts outstanding per channel, which is the depth of the
read data FIFO, so that FIFO never refuses a word. Read data is pushed
to the store manager against 8 beat credits, which it returns one per
beat. An sdram reset empties the FIFOs, so both kinds of credit are
returned while the channel reports not ready. The port latencies are
listed in section 13.4 of the interface document (Subblock-Merge
Coprocessor: Interfaces).

The controller, the pin registers and the core side each take a local
copy of their domain reset (``sbm_reset_local``), asserted with it and
released one clock later. The domain reset nets then end at three
registers per channel instead of spanning the die.

7 Verification
==============

The checks below were run with Icarus Verilog against the device model
with its timing and legality checks (``make mem-test``).

==========================  =====================================================
Testbench                   What it checks
==========================  =====================================================
``tb_sdram_channel``        power-up, writes to every bank, reads in all 24 bank
                            orders, streaming efficiency, no write chosen
                            while a read accepted more than 64 ns earlier
                            waits, blocks held behind 200 reads, mixed load
                            with reads on half the bus over 5 refresh
                            intervals, data against a shadow, zero device
                            errors, the FPGA and the device never driving
                            DQ together; each run calibrates before its
                            traffic, at capture phases 135, 270 and 387
                            with board delays and at 414 with the middle
                            round trip of 5.1 ns
``tb_store_manager``        blocks to the devices and back through fills and
                            collocated runs, row clamping, watermark and
                            generation rules (rows out of order, below the
                            watermark, of another picture, lost, refused),
                            credits and their restart, a fill waiting for its
                            commit, a fill waiting for rows not yet sent while
                            collocated runs keep the channels reading (the
                            blocks of those rows must still be written), a
                            fill racing a rewrite, flush, and the
                            sdram and core resets alone in mid-traffic with an
                            access in the first clock after each, the core
                            reset landing while a read is pending in channel
                            A; no read beat without a burst outstanding, no
                            beat buffer overflow and at most 16 bursts
                            outstanding per channel
==========================  =====================================================

``make mem-timing`` places the channel alone at 166 MHz, a third
above 125 MHz, and ``make mem-store-timing`` places the store manager
alone at 140 MHz, a third above the 105 MHz core clock. Both use the
static placer, and nextpnr fails either target when a clock misses it.
The store manager is mapped without wide LUTs (``-nowidelut``), as the
whole design is, so its logic depth is the one that the whole design
sees.
The channel build keeps its reset copies apart, as the whole-design
synthesis does.
The channel target holds its core side to 166 MHz as well, above the
140 MHz that the core clock needs. The pin registers stay in the
fabric in the channel build, because nextpnr packs I/O registers only
next to placed pins. ``make mem-pins`` places channel A on its pins
from the project constraints instead, with 56 I/O cells holding every
pin register and the forwarded clock, and checks the sdram clock at
125 MHz. Its clocks enter on spare pins rather than from the PLL.
``make mem-top-pack`` packs the top level with the stand-in core of the
link checks and the project constraints, and requires all 112 SDRAM
I/O cells of both channels.

The results of these placements (nextpnr-ecp5, LFE5U-85F, speed 8) are
listed below. ``make mem-top-pack`` still packs all 112 SDRAM I/O
cells.

=============================  ===========  =====================================
Placement                      Target       Maximum frequency
=============================  ===========  =====================================
Channel alone, seed 1          166 MHz      168.0 MHz (sdram), 197.0 MHz (core)
Channel alone, seed 2          166 MHz      178.1 MHz (sdram), 195.7 MHz (core)
Store manager alone, seed 1    140 MHz      144.8 MHz
Store manager alone, seed 2    140 MHz      147.0 MHz
Channel A on its pins          125 MHz      172.1 MHz (sdram), 162.2 MHz (core)
=============================  ===========  =====================================

Before calibration, synthesis gave about 660 LUTs, 1160 registers and
6 block RAMs per channel (4 for the write buffer) and about 2090 LUTs,
1400 registers and 64 distributed RAM cells for the store manager. The
calibrated channel's figures are in section 7.2.

The channel build still maps with wide LUTs, which the whole-design
synthesis does not. Built without them, the channel reaches 186.5 and
192.6 MHz (sdram) on seeds 1 and 2.



7.1 Calibration rules
---------------------

The rules below hold at the ports and pins of each channel, and the
tests of calibration check against them.

* ``ready`` is low from reset until calibration passes. It rises at most
  60 us after the MODE REGISTER SET of the initialisation, and no port
  takes a transfer before it rises.
* Between the MODE REGISTER SET and ``ready`` the device sees exactly one
  WRITE and 128 READs, all to bank 3, row 8191, column 0, besides
  refresh and the ACTIVE and PRECHARGE commands that they need. The
  WRITE carries the pattern of section 5.7 and comes first.
* When ``ready`` rises, each DELAYF stands at the centre that the
  results of bit ``i`` report, ``(first + last) div 2``.
* A calibration fails when a bit has no passing tap or a run is shorter
  than ``CAL_MIN_TAPS`` (10). ``ready`` then stays low, the status shows
  done and failed, and the core reports it once with a FLUSH of reason 6
  (Subblock-Merge Coprocessor: Interfaces, section 8.3).
* Every sdram reset starts a new calibration, whatever the result of the
  last one.

With the device model at a board round trip ``R`` and the build's
capture phase of 414 degrees, bit windows start at tap 0 for every ``R``
above 2.5 ns and end near tap ``(7.8 - R) / 0.025``. Calibration passes
up to about 7.5 ns and fails from 7.6 ns, as derived in section 5.6.
These figures hold under Icarus Verilog and Verilator alike. The
DELAYF model of ``tests/sim/ecp5_io_prims.v`` gives every input change
its own delayed process, so a change that another follows within the
delay is kept in both simulators (Subblock-Merge Coprocessor:
Verification, section 11.1).

7.2 Calibration runs
--------------------

The runs below were made on the calibrated channel at 247e146 and
fb2d647 (which changes the parser's declaration order only), the
placements of the channel on seed 2 and of the store manager at
a085c32, and the stand-in top level on the tree of fb2d647 with the
crossing rules of ``flow/signoff/sbm.cdc`` for the DELAYF controls.
Their results are listed below.

==============================  ===========================  ============================================
Run                             Command                      Result
==============================  ===========================  ============================================
Channel benches                 ``make mem-test``            all four pass; windows of taps 0 to 63
                                                             (phase 135), 0 to 103 (270, 2.0 ns), 0 to
                                                             107 (387, 4.5 ns; 414, 5.1 ns); ``ready``
                                                             21.5 to 22.2 us after the MODE REGISTER SET
Channel alone, seeds 1 and 2    ``make mem-timing``          187.1 and 174.6 MHz (sdram), 181.0 and
                                                             196.9 MHz (core) at a 166 MHz target
Store manager alone, seed 1     ``make mem-store-timing``    167.5 MHz at a 140 MHz target
Whole-design synthesis          ``make synth``               per channel 1955 LUTs, 2339 registers,
                                                             6 block RAMs and 32 DELAYF
Packing                         ``make pack``                112 SDRAM I/O cells, 64 of them with their
                                                             DELAYF, 84 % of the LUTs
Stand-in top level, routed      ``make mem-signoff-trial``   setup, hold and crossings pass; 192 DQ
                                                             register endpoints on the capture clocks;
                                                             read hop 0.551 ns setup slack
Channel bench, device model     bench at 414 degrees with    7.5 ns passes with a 12-tap window, 7.6 ns
round trip 7.5 and 7.6 ns       the model's round trip set   fails with 8 taps (done and failed, ``ready``
                                by hand                      low)
Top level, round trip 9.0 ns    ``ra_basic`` with the        one FLUSH of reason 6 at 132.6 us, all 8
                                testbench's round trip set   CTUs answered with every candidate flagged
                                by hand                      as rows not stored; the case fails its
                                                             comparison, as it must
==============================  ===========================  ============================================

The bench's own board delay (``BOARD_IN_NS``) is a continuous
assignment, which swallows words shorter than the delay. Round trips
above 5.3 ns must therefore be set in the device model, whose delay
keeps every word.

The first build of the sequencer reached 159.8 MHz alone, because the
32-way select of a bit's run fed the summary in one clock. The select
was then split over two clocks and shared with the read-back, until the
run RAM of section 7.3 took its place. In the
first crossing check of the routed stand-in top level, the DELAYF
controls were taken as fixed-phase hops into the DQ cells and failed
by 2.646 ns. They are now an exception, because they change only while
no read data is in flight. The failure path was run only in the two
runs by hand above, and the BLOCK_DROPPED count and the calibration
registers were not read in them.

In the first whole-design place and route with the run RAM (4b78f7e),
the sequencer missed the sdram clock on every grade-8 seed but one, by
up to 1.330 ns. The run's read, its update and the write back sat in
one clock behind the address select, and the step, walk-count carry and
tap compare fed the 32 move registers beside the DQ pins through up to
12 cells. A bit's run is now written back a clock after its registered
read, and the moves are decided from registered walk-end and last-tap
flags into a local register, which the move registers copy a clock
later. The moves thus reach the DELAYF two clocks after the last walk
clock, still long before the next read returns. In the stand-in
sign-off trial the sdram clock went from 128.5 to 148.4 MHz, with no
calibration path left within 150 MHz.

The next whole-design run (ea440da) still missed on all four grade-8 seeds
by up to 2.251 ns. Synthesis had shared the last-tap compare
between the sequence and the move logic, and the placer put that LUT
46 rows from the sequence, halfway to the move registers. The sequence
now takes its walk end and last tap from the same registered flags, and
a simulation check reports a flag that differs from its compare. The
read words enter the sequencer through registers of their own, because
the word count's decision behind the channel's packing reached -0.184
ns, and the packed low word has no reset, whose fan-out from the reset
copy missed by 0.295 ns on seed 3.

Round M (dbb718d) still missed on seed 4 by 2.345 ns. Synthesis again
shared the term of walk end and last tap between the sequence and the
32 move registers, and the placer pulled that LUT toward the DQ pins.
Each move decision is now one register beside the sequence (cbde9f8),
so the move registers see only those two flags and the plane mask, and
a simulation check reports a plane mask that changes under a move. The
stand-in trial reaches 150.9 MHz on the sdram clock with it.

Round N (89829e6) added that change and took the reset off the write
word and the move registers, which follow reset registers within a
clock. It met every clock on grade-8 seeds 2 and 4, and release 1.0 is
made from it. Seeds 1 and 3 still missed, by 0.438 and 0.065 ns on one
endpoint each, and the two grade-7 seeds that routed by 1.726 and
0.089 ns. Every one of those paths started at the channel's pending
slot and passed the accept (``cal_load``). On two of them synthesis had
merged the accept with the registered read-valid flag in a LUT beside
the DQ pins, on the way to the 32 per-bit flags, which the accept
cleared. The flags are now cleared when the delays load (ec72196): each
walk already shifts all 32 out, and a simulation check reports flags
that are not clear at a tap's read. The other paths end at sequencer
registers enabled by the accept.

Round O (5d54d36) placed that change. The accept still missed on
grade-8 seed 3 (0.682 ns into sequencer registers it enables), and on
grade-7 seed 1 the release of the one sdram reset register into both
channels' reset copies missed by 0.798 ns. The sequencer now registers
the accept (``accept_q``) and acts on it a clock later. The request
therefore stays high for one clock after its accept; in that clock the
channel's pending slot is full, since it loaded on the accept and a
CAS needs it full, so no second burst can be accepted. A simulation
check reports two accepts on consecutive clocks, and it trips when the
accept is planted without the pending-slot term (``mem-plant``). Each
channel also takes its own reset synchronizer (Clock and Reset Plan,
section 2).

8 Run record: pin registers in the whole design
===============================================

``make pack`` of the whole design stopped in the I/O packing of
nextpnr-ecp5, although channel A alone packed on the same pins
(``make mem-pins``). The log line is given below.

.. code-block:: text

   ERROR: Failed to pack flipflop 'sdram_a_cs_n_TRELLIS_FF_Q' with 'syn_useioff' set into IOLOGIC.

The pin was not the cause. CS# of channel A is at A14, the A pad of the
top-bank pair at column 78 (tiles PIOT0 and PICT0, an SIOLOGIC site),
which ``make mem-pins`` packs as well. Its register had an asynchronous
reset, no enable and one clock. nextpnr packs a ``syn_useioff``
register into an I/O cell only when its output drives one pad and
nothing else. Both channels share the sdram clock and reset, and CS#
is high in reset and low from the first clock on, so synthesis merged
the CS# registers of the two channels (and the staging registers before
them) into one register driving ``sdram_a_cs_n`` and ``sdram_b_cs_n``.
The other 55 cells of channel B had been packed before the error.

Every output pin register is now a separate ``sdram_pin_ff`` instance
that synthesis keeps in the hierarchy, as DQM already was, so no
register drives two pads. CKE, whose register held a constant and was
removed by synthesis before, is tied high. No pin moved and the
constraints are unchanged. The results before and after are listed
below.

=====================  =====================================  ==================================
Build                  Before                                 After
=====================  =====================================  ==================================
``make mem-top-pack``  fails at ``sdram_a_cs_n``              112 SDRAM I/O cells
``make pack``          fails at ``sdram_a_cs_n`` with 2 + 55  56 + 56 SDRAM I/O cells, IOLOGIC
                       SDRAM cells packed                     53 of 224, SIOLOGIC 70 of 141
``make mem-pins``      169.5 MHz sdram, 116.1 MHz core        160.2 MHz sdram, 124.0 MHz core
=====================  =====================================  ==================================

Only packing of the whole design was run. Its placement and timing
with these registers were not. In the whole-design netlist the staging
register of CS# is still one register for both channels, so it feeds
pin registers on the top and on the right side of the die. That
affects the whole-design timing, not the packing.

9 Run record: store manager and channel boundaries
==================================================

The whole design at 105 MHz on the core clock failed most deeply
between the store manager and the channels. The read request was
chosen in the store manager from its tracker RAM, through the fill
decision and the line adder, and written into each channel's read
queue beside its pins in the same clock. The parser's block stream met
the store manager's buffer choice and watermark checks in one clock,
and the sdram reset reached channel B's controller and pin registers
over 8.1 ns. The worst groups of that run are listed below.

.. code-block:: text

      16   -6.464  core.u_store_manager -> sdram_a.read_queue
     283   -4.180  core.u_parser -> core.u_store_manager
     108   -1.954  core.u_store_manager -> core.u_store_manager
   endpoint clk_sdram   -0.782  clocks.rst_sdram_TRELLIS_FF_Q -> sdram_b.wseq_addr ...

Every signal between the store manager and a channel now leaves a
register and enters one (interface section 13.4), the read credits
live in the store manager, and read data is pushed against beat
credits. The parser's stream enters a two-entry slice with a
registered ready. Inside the store manager, the fill request is
clamped and checked in separate clocks, the tracker and block queue
heads are held in registers, the free buffer is chosen a clock ahead,
slot checks are made per slot instead of after a slot mux, the line
base is a table instead of a product, and credit events are registered
before they are counted. Each channel takes local reset copies, drives
its DQ enable from registers only, and gives write beats a register
beside the buffer RAM.

The out-of-context results before and after are listed below.

=============================  ===========  ===============  ===============
Placement                      Target       Before           After
=============================  ===========  ===============  ===============
Store manager alone, seed 1    140 MHz      113.5 MHz [1]_   149.0 MHz
Store manager alone, seed 2    140 MHz      not run          147.6 MHz
Channel alone, seed 1 (sdram)  166 MHz      167.6 MHz [2]_   168.0 MHz
Channel alone, seed 2 (sdram)  166 MHz      167.7 MHz [2]_   178.1 MHz
Channel A on its pins (sdram)  125 MHz      160.2 MHz        172.1 MHz
Channel A on its pins (core)   105 MHz      124.0 MHz        162.2 MHz
=============================  ===========  ===============  ===============

.. [1] at a 105 MHz target, heap placer
.. [2] at a 165 MHz target, heap placer

The added port latency costs little rate. ``make top-rate`` gives
8,126 CTUs/s with the worst CTU at 208.1 us, against 8,138 CTUs/s and
208.1 us before, and all 25 cases of ``make top-test`` pass. The whole
design was not placed again with these changes, so the boundary slacks
above are not yet confirmed on the routed design. Built without wide
LUTs, as the whole design is, the store manager misses 140 MHz on seeds
2 and 3 (section 7), which remains open.


10 Run record: store manager paths in the whole design
======================================================

The whole design with the registered boundaries, routed on seed 1 and
judged at 118 MHz to leave margin over 105 MHz, still failed in three
groups that start or end in the store manager. The setup report of
that run lists them as below.

.. code-block:: text

      34   -0.675  core.u_store_manager -> core.u_store_manager
       9   -0.373  sdram_a.sync_ready -> core.u_store_manager
       1   -0.018  core.u_store_manager -> core.u_costing

The internal paths started at the head entry of the reference block
slice and crossed seven LUT levels into the slot state and the buffer
generations. The take of a sub-header decoded the slice count, and the
sub-header's 16-bit POC compare against every slot and the generation
mux sat in the same clock. Channel A's ready entered a store manager
register that synthesis shared between the three ready ports, and that
register was placed near the channel while it fed the merge and the
burst counters through eleven more cells.

The readies now take a second register in the store manager, and
``sdram_up`` is a register, so the issue and merge logic start from
registers among them. The extra clock falls under the sdram reset rule
of the interface document (section 13.4). The slice's valid is a
register, and whether the head entry starts a picture in each slot is
registered from the entry that becomes the head, so the take of a
sub-header reads one register per slot. A sub-header that enters an
empty slice waits one more clock for this. A simulation check reports
any sub-header taken on a stale decision, and a copy that skips the
wait trips it 94 times in ``tb_store_manager``.

The out-of-context results are listed below, with the store manager
mapped without wide LUTs before and after.

====================================  ===========  =============  =============
Placement                             Target       Before         After
====================================  ===========  =============  =============
Store manager alone, seed 1           140 MHz      142.3 MHz      144.8 MHz
Store manager alone, seed 2           140 MHz      139.0 MHz      147.0 MHz
Store manager alone, seed 3           140 MHz      129.8 MHz      151.3 MHz
====================================  ===========  =============  =============

All 25 cases of ``make top-test`` pass with no store manager check
firing, and ``make top-rate`` gives 8,167 CTUs/s with the worst CTU at
205.7 us, so the extra clocks cost no rate. The out-of-context limit is
now the collocated commit check, where the request's slot selects a
watermark ahead of the compare. The whole design was not placed again
with these changes, so the three groups above are not yet confirmed
closed. The endpoint into the costing unit launches from a generation
register and spends its six LUT levels in the window cache's fill
check, so it is left to that unit.
