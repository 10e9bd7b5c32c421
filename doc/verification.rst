.. ------------------------------------------------------------------
.. verification.rst : top-level testbench, test plan and results
.. ------------------------------------------------------------------

==============================================
Subblock-Merge Coprocessor: Verification
==============================================

1 Design
========

The top-level testbench (``tests/top/tb_top.v``) places ``sbm_top``
between a host model and two SDRAM device models
(``tests/sim/sdram_model.v``), runs a case of ``tests/cases/`` and
writes a trace. A script (``tests/top/compare.py``) then checks the
trace against the case's ``expect.txt`` and ``cands.txt`` from the
reference model. The testbench itself decides nothing about the
design's outputs beyond framing, CRCs and sequence numbers, so every
verdict on results is taken against the model.

Most cases run on the word-link build (``SBM_WORD_LINK``), in which the
host hands 56-bit words to the deframer and reads outbound words before
the serializer. One case also runs at bit level through the behavioural
PLL, IDDR71B and ODDR71B models of ``tests/sim/ecp5_io_prims.v``, with
the host driving the forwarded clock and eight pairs at 560 Mb/s and
recovering the two outbound pairs from the outbound clock. Verilator 5
is used with ``--timing``. Both SDRAM channels run at the build's
capture phase of 414 degrees and calibrate their DQ input delays at
start-up and after each sdram reset, in the RTL and the netlist runs
alike. The SDRAM models add the board's round trip to the read data,
5.1 ns at the middle of the assumed ranges (Subblock-Merge Coprocessor: SDRAM
Channels, section 5.1).

The parts of the testbench are listed below.

=====================  ===========================================================
Part                   Function
=====================  ===========================================================
Clocks                 25 MHz reference, host word clock with drift, clock stops
Host driver            plays ``words.txt``, keeps to the grants, applies W and X
                       lines, sends idle words whenever it waits
SDRAM models           one per channel, check device timing, count errors
Outbound monitor       decodes idle words and frames, checks CRC-8, CRC-32 and
                       sequence numbers, takes the grants, writes messages
Derivation monitor     records CTU events, candidate records and subblock tasks
                       of both engines from the core hierarchy
Lane monitor           counts busy lane-clocks for the lane efficiency
Clock counter          counts core and sdram clock edges from 50 us to the end
Unknown-value monitor  Icarus only, checks control outputs of each domain after
                       its reset, counts clocks checked after the channels are
                       ready
=====================  ===========================================================

2 Host model
============

2.1 Clocks
----------

The reference clock runs at exactly 25 MHz. In the word-link build and
the forwarded-clock build (``SBM_RX_FWD_PLL``) the host word clock is
80 MHz moved by a triangle of plus and minus 300 ppm with a period of
700 us, so the ratio between the two domains changes all through a run.
The bit-level host of the default build runs from the reference's
oscillator instead (section 10.1).
Edges are placed on an absolute time grid in real arithmetic, so the
1 ps time step adds jitter but no frequency error. Host words change on
the falling edge of the word clock, half a period from the edge that
samples them, because a change on the sampling edge races the clock
through the top level's clock assignments in the word-link build.

2.2 Words and grants
--------------------

The driver reads ``words.txt`` line by line. A line of 14 hex digits is
a word, ``W us`` waits with idle words, and ``X`` lines act as shown in
the table below. Any other line is an unparsed line and fails the run.

======================  ======================================================
Line                    Action
======================  ======================================================
``X crc``, ``X lose``   none, the framer has applied them (marks only)
``X clockstop us``      the host word clock stops for ``us``
``X reset domain``      the reset synchronizer input of that domain is held
                        for 2 us while the host keeps sending
======================  ======================================================

A CTU_HEADER frame is held until its CTU index is below the CTU grant,
and a REF_BLOCK frame until its block index is below the reference-block
grant, both modulo 256 as in the specification. While a frame is held
the host sends idle words. Each repeats the last idle word of the
stream when no frame has been sent since, and is otherwise built from
the sequence number and counts of the last header. A hold longer than
2 ms is an error.

After its own training the host takes the grants as 0 and 8, and it
accepts new grants only from outbound words that start 2 us after the
training ended. This keeps it from reading a grant from before the
restart.

The latency of a CTU is taken from the host's last word of its eighth
CTU_LUMA frame, as the deframer samples it, to the outbound CRC word of
its RESULT. The end of the run waits for the expected number of
messages, at most 2 ms after the last line, and 30 us more for any
extra message. A run longer than 20 ms of simulated time is stopped.

2.3 Domain resets
-----------------

A reset line forces the asynchronous input of the domain's reset
synchronizer for 2 us, so the release is synchronous to the domain's
own clock as it is after a PLL relock. The host sends a word on every
word clock through every reset, so an inbound word meets the first
clock after each release.

Two checks watch the core-side ports of the crossings. No port may
transfer while the core is in reset, and none may transfer once the far
domain (rx, tx or sdram) has been in reset for four core clocks, which
leaves time for its reset to reach the crossing. After each reset line
the testbench also records the core clocks from the release to the
first transfer on that domain's port. The figures of the reset cases
are given in the table below.

======  ===========================  ======================================
Domain  Port                         Core clocks from release to transfer
======  ===========================  ======================================
rx      receive FIFO, read           3,864
core    receive FIFO, read           3,864
tx      transmit FIFO, write         5
sdram   channel A, request or block  2,126
======  ===========================  ======================================

No transfer falls in the first clock, because the crossing FIFOs are
emptied by the reset and refill only from new traffic (section 6).

2.4 Options
-----------

The testbench takes the plusargs below. The runner sets the first
three.

=======================  ==========  ================================================
Plusarg                  Default     Meaning
=======================  ==========  ================================================
``+words=``              words.txt   framed stream of the case
``+trace=``              trace.txt   trace to write
``+messages=``           0           expected outbound messages
``+train_cap=``          unlimited   longest training run played, in words
``+drift_ppm=``          300         amplitude of the host clock drift
``+drift_period_us=``    700         period of the drift triangle
``+limit_us=``           20000       simulated time at which the run is stopped
``+drain_us=``           30          wait for extra messages at the end
``+x_plant``             off         drive cand_ready unknown for 100 ns, 1 us after
                                     both SDRAM channels are ready
``+port_plant``          off         show a receive FIFO transfer inside the first
                                     core reset
``+cal_check``           off         calibration checks and register reads (section 11)
``+cal_fail=``           0           channels expected to fail calibration, 1 A, 2 B
``+cal_reset_access``    off         hold a read at both channel ports after an sdram
                                     reset until ready
=======================  ==========  ================================================

3 Comparison
============

The rules of the comparison are given below. A run passes only when
every rule holds.

==========================  ==========================================================
Item                        Rule
==========================  ==========================================================
Run end                     END line present with reason ``done``, no time-out,
                            limit, crash or testbench error line
Trace                       every line parses
SDRAM models                both report zero errors
Ports in reset              no core-side crossing transfer in reset (section 2.3)
Outbound words              every word after the first outbound training is an
                            idle word, a training word or part of a frame, and a
                            frame is cut by training only within 10 us of a tx or
                            sdram reset line
Messages                    RESULTs in CTU order, REG_DATA and FLUSH each in their
                            own order, beat for beat, none missing, none extra
Candidates                  for each CTU that completes with status 0 or 3 and is
                            not answered with status 4, every candidate record of
                            every CU in index order, field by field, and each
                            candidate's subblock tasks as a set
FLUSH counts                the dropped count of every FLUSH equals the number of
                            RESULTs of status 4 since the FLUSH before it, and no
                            RESULT of status 4 comes after the last FLUSH
Latency                     every RESULT whose CTU's last input word was sent
                            ends at most 250 us after that word
Rate (full-length runs)     good RESULTs at least 8,100 a second from the first to
                            the last, and a LANES line present
Clocks (full-length runs)   core and sdram clocks from the CLOCKS line within 0.1 %
                            of the grade's own (105 or 95 MHz, and 125 MHz)
Fill times (``fill_rate``)  the first CTU grant after each PICTURE_START comes at
                            most F3 after the last word of the PICTURE_START, and
                            the grant of CTU n + 2, where it lies in the middle of
                            its row two columns after CTU n, at most F2 after the
                            later of the RESULT of CTU n and the grant of CTU n + 1
==========================  ==========================================================

F3 (83.2 us) and F2 (56.7 us) are the fill times of section 8.2 of the
specification, which grade 7 sets for both grades. Each is held once, in
``compare.py``. A case turns the fill check on with a
``# compare --fill-rate`` line in its host.txt, which the runner hands
to the comparison. Grants and RESULTs are timed
where the host decodes them, so the outbound path counts against the
limits. The fill of CTU n + 2 cannot start before CTU n frees its slot
or before the fill of CTU n + 1 ends, which is why the later of the two
is taken. A run with the check on fails when it has no PICTURE_START or
no CTU in the middle of a row to measure, and the comparison prints
every figure that it measured.

The model starts after power-up, while the power-up reset of the core
sends a FLUSH of reason 3 with count 1. The comparison requires that
FLUSH as the first message and removes it. Until the first core reset
of a case it then adds one to the FLUSH counts of the expected FLUSH
messages and of a read of FLUSH_COUNT, and expects reason 3 where the
model reads FLUSH_REASON as 0.

The FLUSH counts are checked on the messages as the host received them,
before the power-up FLUSH and the FLUSHes of reason 5 are taken out,
because each of them names the CTUs that it flushed (none at power-up).
The rule follows Interfaces, sections 4 and 11.5.
Calibration-failure runs use their own checker (section 11), which
does not apply the rule.

A case turns on the race tolerance with a ``# compare --flush-race``
line. A RESULT of status 0 or 3 whose candidates all carry a flag (a
CTU with nothing to cost) and that expect.txt places directly before a
FLUSH of reason 2 is then also accepted as a RESULT of status 4 with
the same CTU beat and no CU, when that FLUSH names exactly one more CTU
dropped than the model's. The CTU's candidates are then left out. All
other messages are compared as usual, and the FLUSH count rule applies
to either outcome. The model answers such a CTU (Interfaces, section
11.2), so a CTU that the model flushes is never accepted as answered,
because expect.txt holds no CU to compare it with. A run with the
option fails when expect.txt has no racing RESULT.

The trace has one event a line, each starting with the time in ns.
Its lines are listed below.

==============================================  =================================
Line                                            Event
==============================================  =================================
``M type beats``                                outbound message, at its CRC word
``L ctu``                                       last input word of a CTU message
``H serial ctu status slot``                    CTU header event of the parser
``K serial ctu status``                         CTU complete event
``D slot ctu``                                  CTU dropped event
``G grant``                                     CTU grant taken by the host, when
                                                it changes
``P``                                           last word of a PICTURE_START, as
                                                the deframer samples it
``C serial cu idx type dir ref0 ref1 flags n``  candidate record
``S serial cu idx x y mv0 mv1 dir``             subblock task
``FIRST domain clocks``                         first transfer after a reset line
``LANES busy span lanes``                       lane occupancy at the end
``CLOCKS core sdram span``                      clock edges counted over span ns
``REFS words held``                             REF_BLOCK words, those sent while
                                                the next CTU was not yet granted
``SDRAM name errors``                           error count of a device model
``END reason``                                  end of the run
``ERROR``, ``UNPARSED``, ``JUNK``, ``CUT``      failures found by the testbench
==============================================  =================================

Candidates are tied to CTUs through the parser's CTU events. A header
event that takes a slot starts a new CTU, and candidate and task
records carry the slot. Candidates of CTUs that never complete, such
as a CTU dropped or flushed while open, are counted and not compared.
So are those of a CTU flushed while it is costed, which completes with
status 0 and is answered with status 4. The first RESULT of its index
after its complete event is taken as its own.
A task's vector for a list that the task does not use is taken as zero,
as in ``cands.txt``.

4 Runs and targets
==================

The make targets are listed below. Builds go to ``build/top`` and are
keyed on the content of their sources and options.

================  =======  ===================================================
Target            In CI    Content
================  =======  ===================================================
top-compare-test  yes      the comparison on fabricated traces, ten that must
                           pass and 36 spoiled ones that must fail, among them
                           a row of five CTUs whose grants come within F3 and
                           F2 or beyond one of them and a CTU that races a
                           FLUSH, and the runner's known-miss rules on 12
                           outcomes
top-test          yes      every case folder of ``tests/cases/`` on the word
                           link except the ``rx_`` cases, and at bit level
                           ra_basic, rx_clock_return and rx_narrow_eye, and
                           ra_basic with ``SBM_RX_FWD_PLL`` and 300 ppm of
                           drift (section 10)
top-rx            no       the other bit-level runs of section 10.2
top-icarus        no       ra_basic in Icarus with the SDRAM power-up wait
                           cut to 5 us, no unknown control output after reset,
                           every domain checked after the channels are ready,
                           messages against the model (section 8.4)
top-coverage      no       every case with line coverage, and ra_basic at bit
                           level, RTL lines against 90 %
top-gate          no       ra_basic at bit level on the synthesized netlist
top-rate          no       the 1080p worst_case from the model's full-size cases
                           on grade 8 (7 lanes at 105 MHz), lane efficiency, CTU
                           rate against 8,100 a second, worst latency, clocks
top-rate-bi       no       as top-rate with the bi-predicted worst_case_bi
top-rate-g7       no       as top-rate on grade 7 (8 lanes at 95 MHz)
top-rate-g7-bi    no       worst_case_bi on grade 7
top-fill-g7       yes      fill_rate on grade 7 (8 lanes at 95 MHz), in a run
                           folder of its own
top-cal-short     yes      four calibration runs of section 11.2
top-cal           no       every calibration run of section 11.2
================  =======  ===================================================

``top-fill-g7`` adds a testbench build of about 1 minute on two cores
and a run of about 1 minute to CI. fill_rate takes about 1 minute in
``top-test`` as well.

The runner (``tests/top/run_cases.py``) frames each case with
``sbm_model frame``, runs four cases at a time, compares, and prints
one line per case and a closing line ``N passed, N failed``. A case
folder without ``host.txt``, ``expect.txt`` or ``cands.txt`` counts as
failed, and so does a run whose simulator log holds an error line of
the RTL's own simulation checks (a line that starts with the unit's name
in capitals and ``ERROR:``, such as ``SDRAM CHANNEL ERROR:``). The known misses are read from ``tests/top/known_misses.txt``.
A listed miss is reported as a miss and counted as failed without
failing the target. A failure that is not listed fails the target, and
so does a listed case that passes or is not run.

A full ``top-test`` takes about 8 minutes on 4 cores, of which the two
testbench builds take about 1 minute.

5 Test plan
===========

Every case is checked by all rules of section 3. The table below gives
what each case adds and its state. The cases themselves are described
with the model's cases.

======================  ========================================================  =====
Case                    Purpose at the top level                                  State
======================  ========================================================  =====
ld_basic                low-delay B and P pictures, reference rows and grids,     pass
                        costing against the previous picture
ra_basic                random access, both collocated rules, SbTMVP and affine   pass
ra_basic (bit level)    as ra_basic through the serializers and PLL models        pass
worst_case              64 CUs and five costed candidates per CTU, latency bound  pass
clock_loss              lost word clock, watchdog FLUSH, realign, recovery        pass
crc_burst               eight bad frames, FLUSH of reason 2, recovery             pass
bad_frame_ctu           bad CTU_LUMA and CTU_HEADER frames, drops and grants      pass
bad_frame_ref           bad reference row, stopped watermark, flags               pass
lost_picture_start      lost PICTURE_START, resend after 300 us without grant     pass
lost_last_frame         lost last CTU_LUMA frame, drop by counts                  pass
slot_rewrite_in_use     rewrite of a slot inside a CTU message                    pass
missing_ref_rows        rows sent late, rows-not-stored flags                     pass
picture_change_queued   picture start with the previous picture's CTU open        pass
idle_start              long idle gap, then CTUs as fast as the grants allow      pass
realign                 training inside a CTU message                             pass
reset_rx                rx reset alone in a CTU message                           pass
reset_core              core reset alone, FLUSH of reason 3, counters cleared     pass
reset_tx                tx reset alone, FLUSH of reason 4                         pass
reset_sdram             sdram reset alone, slots lost, devices initialised again  pass
cx_fill_before_commit   fill issued before its rows are committed                 pass
cx_flush_result_order   flush after an odd number of results                      pass
cx_lost_first_block     lost first block of a rewrite                             pass
cx_retag_in_flight      strip buffer retagged with fills in flight                pass
cx_rewrite_during_fill  rewrite of a slot while its window is filled              pass
cx_stale_fill_waits     stale fill waiting for a watermark that never comes       pass
fill_rate               first grant from idle within F3, mid-row grants within    pass
                        F2, on grade 8 here and on grade 7 in ``top-fill-g7``
======================  ========================================================  =====

Every case of the table but fill_rate passes at commit 99fa995, and
fill_rate passes on both grades from 8ecfcb2 on. With
the cases of section 9, all 29 runs of ``make top-test JOBS=2 TOP_JOBS=2`` pass at
511b141 and again at b365a7e. Since the host model trains for the
minimum run of 1,152 words, the first CTU of every case arrives before
the SDRAM channels are ready. cx_flush_result_order was a listed miss
for that reason until the store manager fix described in section 6. At
f9b69b4, which holds that fix and the calibrated SDRAM channels, all 30
runs of ``make top-test JOBS=2 TOP_JOBS=2`` pass (the 28 cases at word
level, and ra_basic at bit level with each receiver).

``tests/top/known_misses.txt`` lists none of these cases. It lists the
bit-level run of rx_clock_return (section 10.5).

fill_rate matches the model in every other rule. It failed its fill
check on the RTL of d13a036, and with fills merged as beat pairs
(6e942f9) it still failed against the fill times then in the
specification (76.3 and 50.9 us), which left out the start, the strip
changes and the tail of a fill and the collocated runs of the CTU
before. With those parts in F2 and F3 it passes at 8ecfcb2 on both
grades, run alone as ``top-test`` and ``top-fill-g7`` run it. The fill
times measured at both commits are listed below.

=====================================  =========  =========  =========  =========
Figure                                 d13a036    d13a036    8ecfcb2    8ecfcb2
                                       grade 8    grade 7    grade 8    grade 7
=====================================  =========  =========  =========  =========
first grant after the PICTURE_START    89.2 us    98.6 us    76.3 us    76.4 us
CTU (2, 0) and (3, 0), row 0           45.0 us    51.2 us    36.5 us    36.6 us
CTU (2, 1), row 1                      60.0 us    66.3 us    51.3 us    51.6 us
CTU (3, 1), row 1                      54.1 us    61.0 us    46.4 us    46.1 us
=====================================  =========  =========  =========  =========

Only CTU (2, 1) shows a whole fill. The other mid-row fills started when
the RESULT that freed their slot began to leave, so the check, which
starts them at the end of that RESULT at the host, sees only part of
them.

The trials of ``top-compare-test`` fabricate the slow grants 3 us
beyond the comparison's own F3 and F2.

The plan also holds the unit and calibration checks below, which cover
rules that no case of the table reaches.

======================  =====================  =======================================  =========================
Check                   Target                 Rule                                     State at d13a036
======================  =====================  =======================================  =========================
``tb_pulse_reset``      ``link-test``, check   one destination pulse per source pulse,  fails, one extra pulse
                        ``sync``               none after a reset of either side alone  after each lone reset, at
                                               with no pulse in flight, at 200 to 25,   every ratio (10 errors)
                                               25 to 200, 105 to 125, 125 to 105 and
                                               80 to 95 MHz
Fast parts in           ``mem-cal-test``       calibration passes at 0.65 and 1.9 ns    fails at 0.65 and 1.9 ns
``tb_sdram_cal``                               and fails at 7.61 ns, with random data   (section 11.4)
                                               outside the eye
``ra_basic@fastest_a``  ``top-cal-fastest-a``  both channels pass with channel A at     fails, FLUSH of reason 6
                        (CI)                   0.65 ns and random data outside the eye  at 165.5 us
``ra_basic@trip1.9``    ``top-cal-fast``       both channels pass at 1.9 ns             fails, as above
``ra_basic@slowest``    ``top-cal-slowest``    both channels fail at 7.61 ns            pass
======================  =====================  =======================================  =========================

None of these failures is a listed miss.

6 Known misses
==============

No word-link case of ``top-test`` is a known miss. The bit-level run
of rx_clock_return is a listed miss (section 10.5). The bit-level run
of rx_range_end was listed until the scheduler fix of 734a88e, and the
calibration run ``ra_basic@outside_a`` until the store manager fix of
fcddf8d and the testbench hold of fcf9a94 (section 11.6). Both pass now.
The last word-link miss, cx_flush_result_order, came from the store
manager. With the minimum training run the first CTU arrives
47 us after power-up, before the SDRAM channels end their 100 us
power-up wait. The store manager started its collocated run while the
channels were not ready, answered the run's beats with zeros, and still
issued the run's bursts when the channels came up at 111 us. Their beats
were merged into the answer of the next request, so every later fill and
run carried the data of the one before it. After the later CRC-burst
flush, CTU 0 then returned an SbTMVP candidate where the model has a
zero candidate. The case failed with a 90 us wait at power-up and passed
with 150 us or 1,000 us.

A run is now held until both channels are ready, and a run cut by a fall
of the channels issues no further burst (Interfaces, section 13.3). The
store manager reports a read beat that waits while no request heads its
merge. Its testbench sends a run before the channels are ready, and it
resets the sdram domain while runs are issued. Each half of the fix is a
planted fault of the store manager testbench. The first two failing
runs used the RTL of 3c1e696, the third the fix without its cut, and the
passing runs the fixed RTL. They are listed below.

==============================================  ===========================  =========(the testbench has no board delay), the refused PICTURE_START after
training, rows-not-stored flags and rewrites not passed to the
derivation engines, a window granted as failed and never refilled, the
FLUSH count of dropped CTUs, training inside a running link without a
new LINK_UP, the SDRAM model's refresh check across an sdram reset,
two window cache faults (a strip of the picture before held as in use,
and a fill held by a stopped watermark after its target moved on), and
the scheduler's prefetch target after a flush between pictures
(section 9.5).

The weaknesses below were found by reasoning and are not covered by
any check.

- For the core and tx resets the first transfer after release is not
  forced into the first clock (section 2.3). For the sdram reset a
  request is held at the channel ports from the first clock after the
  release (section 11.3).
- The host applies the rule of training again when no REG_DATA follows
  its training within 100 us only with ``+host_retry``, which the
  late-lock run of section 10.2 alone uses. Every case waits 30 us at
  power-up before its first training run, which covers the PLL lock of
  the models.
- An idle word that the host builds during a hold after a lost frame
  carries the sequence number of the lost frame, so the gap is seen at
  the next header instead of at the idle word.
- Only ra_basic runs at bit level, and the reference clock has no
  drift of its own.
- Four-state checking covers one case (ra_basic) with the SDRAM
  power-up wait cut to 625 sdram clocks. The 12,600-clock wait of the
  build and the resets in traffic are not run in Icarus.
- The power-up rule of section 3 follows the RTL's reading of the
  specification, that the power-up reset is a core reset and is
  counted. The model does not state it.

7 Failure demonstrations
========================

Each check was seen to fail on a bad input. The runs are listed below.

=========================  =============================================  =====================
Check                      Bad input                                      Result
=========================  =============================================  =====================
comparison, messages       one SAD bit of a RESULT changed in expect.txt  FAIL, 1 message
comparison, candidates     a candidate type changed                       FAIL, 1 candidates
comparison, tasks          one task removed                               FAIL, 1 tasks
comparison, latency        a RESULT moved 300 us late                     FAIL, 1 latency
comparison, run end        END removed, END by time-out                   FAIL, 1 run
comparison, trace          an unparsed line                               FAIL, 1 trace
comparison, outputs        one message extra, one message missing         FAIL, extra / missing
comparison, SDRAM          SDRAM error count 1                            FAIL, 1 sdram
comparison, testbench      an ERROR line                                  FAIL, 1 testbench
comparison, power-up       no power-up FLUSH                              FAIL, 1 power-up
comparison, FLUSH counts   a FLUSH naming 1 dropped with no RESULT of     FAIL, 1 flush count
                           status 4 before it, a RESULT of status 4 with
                           no FLUSH after it, a reason-5 FLUSH naming 1
comparison, race           with ``--flush-race``, the racing CTU          FAIL, 1 flush count,
                           answered with its FLUSH naming 1, or flushed   1 message
                           with it naming 0
comparison, rate           rate bound above the run's rate                FAIL, 1 rate
comparison, rate           a rate run without its LANES line              FAIL, 1 rate
comparison, clocks         core clock checked against the other grade's,  FAIL, 1 clocks
                           and no CLOCKS line
runner, known misses       unlisted failure, listed miss that passes,     target fails
                           listed miss not run
whole run, comparison      planted RTL fault (section 8.3)                FAIL, new failures
whole run, FLUSH counts    flush_result_race at b1349f1 (section 9.6)     FAIL, 4 flush count,
                                                                          4 message
whole run, ports in reset  ``+port_plant`` in reset_core, a receive FIFO  FAIL, 3 testbench
                           transfer inside the core reset
whole run, CTU rate        1080p worst_case (section 8.2)                 FAIL, rate
whole run, clocks          the trace of top-rate-g7 compared against a    FAIL, 1 clocks
                           105 MHz core (section 8.2)
whole run, RTL checks      the SDRAM write-beat enable set at word 5      FAIL, 8 messages,
                           instead of 4, in a copy of the repository      231 tasks and 4,080
                                                                          RTL check lines
unknown-value monitor      ``+x_plant`` drives cand_ready unknown for     FAIL, 11 errors
                           100 ns, 1 us after the channels are ready
four-state run, coverage   ``+limit_us=340``, which ends before the       FAIL, no RESULT
                           first RESULT
four-state run, coverage   ``+limit_us=60``, which ends before the        FAIL, channels never
                           channels are ready                             ready
=========================  =============================================  =====================

The comparison and runner rows are the trials of ``top-compare-test``,
which runs in CI. The others were run by hand as described.

8 Results
=========

8.1 top-test
------------

``make test``, which runs ``top-compare-test`` and ``top-test``, was run
at 223f7d0. All 25 runs pass against the model and no case is a listed
miss; they pass again in the CI runs of the later commits that the
README names. The table below gives the messages of each run, the RESULTs among
them, and the worst CTU latency.

======================  ========  =======  ========
Case                    Messages  RESULTs  Latency
======================  ========  =======  ========
ld_basic                26        18       122.4 us
ra_basic                16        8        136.3 us
ra_basic (bit level)    16        8        139.0 us
worst_case              12        4        203.2 us
clock_loss              19        10       97.5 us
crc_burst               19        10       97.6 us
bad_frame_ctu           16        8        83.5 us
bad_frame_ref           32        24       83.6 us
lost_picture_start      16        8        83.5 us
lost_last_frame         16        8        83.5 us
slot_rewrite_in_use     16        8        83.5 us
missing_ref_rows        32        24       83.6 us
picture_change_queued   16        8        83.5 us
idle_start              12        4        83.5 us
realign                 18        10       83.5 us
reset_rx                18        10       83.5 us
reset_core              18        9        83.5 us
reset_tx                19        10       97.0 us
reset_sdram             16        8        83.5 us
cx_fill_before_commit   10        2        204.6 us
cx_flush_result_order   14        5        52.5 us
cx_lost_first_block     12        4        27.8 us
cx_retag_in_flight      16        8        39.5 us
cx_rewrite_during_fill  10        2        35.9 us
cx_stale_fill_waits     10        2        4.8 us
======================  ========  =======  ========

Every run saw the power-up FLUSH, and no run had an unparsed line, an
outbound framing error or a crossing transfer in reset. Before the
testbench's capture phase was set (section 1), SADs differed in every
case and no case passed; the planted fault of section 8.3 dates from
then.

8.2 Full-length runs
--------------------

The full-length targets run two costed 1080p pictures (270 CTUs) from
the model's full-size cases on the word-link build of each grade. In
worst_case both pictures are P pictures with one reference, and every
whole CTU has 64 CUs over four times its area, each with five costed
candidates. worst_case_bi is random access. POC 4 refers to POC 0 in
both lists, POC 2 refers to POC 0 in list 0 and to POC 4 in list 1,
every CU is bi-predicted, and 64 CUs of 512 samples cover twice the CTU
area. Every whole CTU of either case therefore has the worst load of
327,680 interpolated samples. The 15 CTUs of the bottom row of a
picture are cut to 56 rows. The first costed picture streams its own
reference rows in the gaps before its CTU headers, as an encoder sends
its reconstruction, and the second is no reference and sends none.

The testbench splits every idle lane-clock of the span into one cause,
and the comparison reports the lane efficiency while a CTU is costing
(causes: job in flight, task waiting, derivation, CTU tail). It also
reports the CTU rate of the inner rows of each picture, the rows
between its first and its last, which hold only whole CTUs away from
picture changes. The targets fail unless the core and sdram clocks
counted by the testbench are those of the grade.

The four targets were last run on the RTL of 8bc938e (lanes given
first to the engine serving the older CTU), four at a time beside
place-and-route runs, after one ``make model-full-cases``. Their
figures are given below. The inner-row rates are those of the first and
the second costed picture.

=========================  ============  ============  ============  ==============  ===================
Figure                     top-rate      top-rate-bi   top-rate-g7   top-rate-g7-bi  Required
=========================  ============  ============  ============  ==============  ===================
Grade, lanes               8, 7          8, 7          7, 8          7, 8
Prediction                 uni           bi            uni           bi
Core clock, measured       105.000 MHz   105.000 MHz   95.000 MHz    95.000 MHz      grade 8 105 MHz,
                                                                                     grade 7 95 MHz
SDRAM clock, measured      125.000 MHz   125.000 MHz   125.000 MHz   125.000 MHz     125 MHz
CTU rate (CTUs/s)          9,239         9,152         8,461         9,300           at least 8,100
Inner rows (CTUs/s)        8,844, 8,920  8,916, 8,922  8,002, 8,194  9,084, 9,084    reported only
Worst CTU latency          205.3 us      192.4 us      226.6 us      185.2 us        at most 250 us
Lane efficiency, costing   96.1 %        97.6 %        84.7 %        96.1 %          grade 8 90.3 %,
                                                                                     grade 7 87.3 %
Lane efficiency, span      93.3 %        94.3 %        82.6 %        92.7 %          reported only
Messages differing         0 of 278      0 of 278      0 of 278      0 of 278        none
Candidates compared        86,400        86,400        86,400        86,400          none may differ
Tasks compared             5,010,980     2,555,800     5,010,980     2,555,800       none may differ
=========================  ============  ============  ============  ==============  ===================

Each run took 1,548 to 1,684 s of wall time on the loaded machine. At
c0b5adf, before the change of the task dispatch, the same runs gave
9,237, 9,104, 8,462 and 9,253 CTUs/s with worst latencies of 206.2,
193.7, 226.6 and 186.9 us. At 99fdf75, before the beat-pair fills, they
gave 9,227, 8,844, 8,450 and 8,730 CTUs/s.

The lane efficiencies required are those of section 8.1 of the
specification. The idle lane-clocks of each run are split by cause in
the table below. No run had an idle lane-clock for a collocated load,
a window refetch or a REF_BLOCK.

===================  ==========  ===========  ===========  ==============
Cause                top-rate    top-rate-bi  top-rate-g7  top-rate-g7-bi
===================  ==========  ===========  ===========  ==============
job in flight        465,098     203,134      2,425,832    246,506
task waiting         131,706     87,046       914,765      153,655
derivation           181,567     180,512      243,163      351,781
CTU tail             36,568      39,725       44,216       77,538
message arriving     594,685     621,285      557,648      728,240
RESULT pending       4,095       22,876       4,680        11,416
grant wait           25,074      84,581       24,464       49,704
other                182         903          200          400
===================  ==========  ===========  ===========  ==============

Every target passes. Grade 7 with uni-prediction has the least margin.
Its lanes reach 84.7 % while costing, below the 87.3 % that 8 lanes at
95 MHz need for a worst CTU in every period, and its inner rows run at
8,002 CTUs/s in the picture that streams reference rows and 8,194 in
the other. The 1080p rate of 8,461 CTUs/s is met because a bottom-row
CTU costs about a quarter of a whole one. A sustained stream of whole
worst CTUs, which the 2.65 Gsamples/s of the requirements describes,
falls 1.2 % short on grade 7 while reference rows stream.

The cause is the task supply. A uni-predicted task is one 4x4 patch and
keeps its lane busy for one TDM frame of 4 clocks, so 8 lanes take 2
tasks a clock, which is the peak of the two derivation engines. A
diagnostic run of top-rate-g7 at c287076, with probes in a copy of the
testbench, counted both engines sending a task in 70.3 % of the clocks
of the span, one in 23.2 % and neither in 6.4 %, or 1.64 tasks a clock.
A full scheduler held an engine back in under 0.1 % of the clocks, so
the lanes took every task as it came, and the supply of 82 % of what
they can take sets the span efficiency of 82.5 %. A task that reaches
its lane after the frame's decision clock waits for the next frame, so
that frame passes without a patch. Of the 2,527,621 job-in-flight
lane-clocks, 2,357,496 fall while the lane holds a job not yet issued
and 170,125 while only patches are in flight. The window fill writes of
list 0 (195,840, or 725 a CTU) must take a lane's slot on grade 7,
because all eight slots of a frame belong to lanes, and they stalled
47,837 frames, about 191,000 lane-clocks. On grade 8 the 7 lanes need
1.75 tasks a clock, and a full scheduler held the two engines back in
4.6 and 8.7 % of the clocks. A bi-predicted task takes two frames, so 8
lanes need one task a clock and grade 7 reaches 94.8 %.

The core's costing bench (``tests/unit/core/tb_efficiency.cpp``), whose
engine models send one task a clock each with 9 clocks between
candidates, gives the same picture. Built with 8 lanes as
``core-efficiency8-test`` builds it, at 36954bd, and run uni-predicted
(``+dir=1``), it reached 79.4 % in the steady state against its 87.3 %
target and failed. Bi-predicted it reached 100.0 %. ``make core-test``
runs the uni-predicted load with 7 lanes only, so no make target holds
this failure.

The host sent 96.5 to 99.2 % of the 635,992 reference words of each run
while the next CTU was not yet granted (the REFS line), so the
reference rows of the first costed picture travel in the grant wait.
The second costed picture sends no rows in any run.

The core clock follows GRADE. ``sbm_top`` sets CORE_MHZ to 105 on grade
8 and 95 on grade 7, and the core PLL of ``sbm_clocks`` divides the
25 MHz reference by 5, multiplies it by CORE_MHZ / 5 in the feedback
and divides the VCO by 6 (570 MHz and 95 MHz on grade 7). The SDRAM PLL
gives 125 MHz on both grades. The PLL model takes its VCO period from
the measured input period and these dividers, and the runner hands
LANES and GRADE to the testbench, which passes them to ``sbm_top``. The
trace of top-rate-g7 starts with ``RUN lanes 8 grade 7`` and counted
3,537,522 core and 4,654,634 sdram edges in 37,237,073 ns (95.000 and
125.000 MHz). Compared against a 105 MHz core it fails (section 7).

Each run took 5.5 to 6 minutes of one core, after a testbench build of
about a minute and 25 s for the full-size cases. The four targets ran
again from a clean clone of 50b0cd3 on an empty build folder, as one
``make -j4 TOP_JOBS=1`` of all four, in 517 s with the model, the
full-size cases and four testbench builds, and every figure of the
table came back unchanged. The first run of
top-rate, at 873873d, failed with 6,642 CTUs/s and a worst latency of
263.8 us (section 7). Up to 2f93bec the generator sent the reference
rows of a picture after its last CTU, and the lanes stood idle for the
4 ms of that upload (8,158 CTUs/s on grade 8).

The runs use the word link, the RTL and SDRAM models without board
delay. They were not run at bit level, on the netlist or with a host
clock drift other than the default, and the second costed picture of
each case writes no reference.

8.3 Planted RTL fault
---------------------

The wrong-reference test of the derivation engine was inverted for list
0 (``!=`` to ``==`` in the candidate append of
``sbm_derive_engine.v``) in a copy of the repository, and ra_basic was
run on the copy with and without the fault. The results are listed
below.

=========  ====================  ==========================================
Copy       Failures              First candidate failure
=========  ====================  ==========================================
as landed  944 cand, 1,060 task  CTU 02 CU 00 candidate 0, type 4 for 0
fault      2,067 cand, 2,082     CTU 00 CU 00 candidate 0, flags 1 for 0
           task                  and ntask 0 for 80
=========  ====================  ==========================================

The fault turns every list-0 candidate of CTU 00 and 01, which matched
the model before, into a failure, and the RESULTs carry the flag.

8.4 Other targets
-----------------

``top-icarus`` runs ra_basic in Icarus on the word link, with training
cut to 1,200 words, the calibration checks on (``+cal_check``) and the
SDRAM power-up wait cut from 12,600 to 625 sdram clocks in both
channels and both device models (``TB_SDRAM_INIT_WAIT``). The device
models count their own 5 us from time 0, so a channel that cut its
wait short would still be caught. The run fails on an unknown control
output, any testbench or RTL check error, an SDRAM model error,
channels that never turn ready, a domain with no clock checked after
they are ready, no block write, fill, collocated read or costed task,
no RESULT, or a trace that differs from the model's.

It passes at c0b5adf in 2,832 s beside place-and-route runs (1,038 s
at f6d56e3 on a quieter machine). Both channels calibrate and turn
ready at 72.97 us, 57.684 us after their MODE REGISTER SET. The run
then completes 816 block writes, 6,144 window fills, 64 collocated
reads and 53,428 costed tasks, gives its first RESULT at 337.8 us
(350.8 us at f6d56e3) and ends at 1,425.5 us with all 16 messages,
2,200 candidates and every task equal to the model's (worst latency
136.1 us). No control output was unknown. The clocks checked in each
domain are given below.

======  ==============  =================
Domain  Clocks checked  After ready
======  ==============  =================
core    148,617         142,009
sdram   176,926         169,059
rx      113,975         108,197
tx      113,145         108,198
======  ==============  =================

Each of the three runs of section 7 failed as listed at f6d56e3. With
``+x_plant`` the monitor reported cand_ready at 73.98 us.

``top-coverage`` measured 95.7 % of 6,036 RTL lines over 37 runs (36
word-link cases and the bit-level run of ra_basic) at c0b5adf, against
the target of 90 %. fill_rate failed its fill-time check in the
coverage build as it then did in ``top-test`` (section 6), and its lines
are counted. The figure at 60be36b (RTL of 89829e6) was 95.9 % of 5,957
lines over 29 runs. The target fails when the bit-level run leaves no
coverage, and did so with the runs taken out. The table below lists the
files under 90 % at c0b5adf. The constant functions of
``sbm_link_crc.vh`` run only at elaboration, so their lines count as
never reached.

=========================  =====  ===  ======
File                       Lines  Hit  Cover
=========================  =====  ===  ======
rtl/link/sbm_link_crc.vh   42     0    0.0 %
rtl/common/sbm_skid.v      20     17   85.0 %
rtl/link/sbm_rx_deframe.v  159    137  86.2 %
rtl/core/sbm_costing.v     24     21   87.5 %
=========================  =====  ===  ======

Coverage is Verilator's line coverage only. Branch, toggle and
expression coverage were not measured.

``top-gate`` runs ra_basic at bit level on the netlist of the
whole-design synthesis of ``flow.mk`` (grade 8, 7 lanes), written out
as Verilog. The library's DP16KD has ports and parameters but no
behaviour, so ``tests/top/gate_cells.v`` models DP16KD, with its
contents loaded from INITVAL; it was checked against synthesized RAMs
and ROMs in the 9, 18 and 36-bit modes, and the OUTREG and
READBEFOREWRITE modes were not checked on their own. The Verilator
model of the netlist is built at -O0. ra_basic passes on the netlist:
all 16 messages, 8 of them RESULTs, equal the model's at c0b5adf
(1,862 s), and the worst CTU latency is 139.0 us (136.5 us at
ea440da). The derivation trace is not compared on the netlist, which
has no core hierarchy. Before the SDRAM models had the
board's round trip, the netlist's default capture phase sampled outside
the read window and 8 RESULTs differed.

9 Recovery and credit cases
===========================

The cases below cover the store manager's handling of a flush that
meets a held reference block, the reference-block credits at the full
spare link rate (review row R5), the latency of worst CTUs after an
idle start (review row C4), the prefetch after a flush between two
pictures, the CTU grant, the refetch and the FLUSH count of section
9.6, and the latency of CTUs that share the lanes (section 9.7). Like
the other cases they are generated by
``sbm_gen`` and run by ``top-test`` on the word link, so they are part
of CI. Before flush_result_race and latency_ctu_behind they added
about 90 s of simulation, or about 45 s of wall time on two cores, and
those two add about 50 s and 40 s.

9.1 Cases
---------

The cases and their results are listed below. Each was run with
``python3 tests/top/run_cases.py --model build/model/sbm_model --jobs 2
--only NAME`` at the commit given, and again by ``make test`` at
0fd5f13.

======================  ==========  =========================================  ========================
Case                    Size        Sequence                                   Result
======================  ==========  =========================================  ========================
flush_held_block        256x128     SDRAM reset, 8 blocks, CRC burst, short    pass at 2f30358 (RTL of
                                    training, a first block that waits for a   b373743), the flush at
                                    buffer, 200 us clock stop, rewrite, POC 2  1,518.4 us meets the
                                                                               held sub-header
ref_full_rate           512x128     POC 1 written while its four worst CTUs    pass at 8df4fa2
                                    cost, blocks filling each CTU period
idle_start_worst        256x128     350 us idle, then two worst CTUs back to   pass at 8df4fa2
                                    back, for POC 1 and POC 2
flush_between_pictures  512x128     CRC burst after picture 1, short           listed miss at 0fd5f13,
                                    training, rewrite, picture 2 in the        pass at 511b141
                                    other bank
======================  ==========  =========================================  ========================

flush_held_block carries ``# plusarg +held_cuts=1`` in its host.txt.
The runner passes such lines to the testbench, which then fails the run
unless a flush finds a sub-header in the store manager's input slice
with no free block buffer. The first version of the case stopped the
clock right after the block's CRC word, so the block never left the
receive pipeline and that check failed the run. The case now sends 64
idle words before the stop.

9.2 Held reference blocks
-------------------------

Since 8f0d569 the input slice cuts a sub-header that a flush finds
waiting, so flush_held_block passed on the design as it stood. One
clock remained open. A sub-header taken in the clock that the flush
acts opened its block after the flush had closed the open one, and the
parser sends no later beat of that block, so its buffer stayed busy
until the next sub-header replaced the open block. From then on seven
buffers served eight credits. Commit 354156e closes that block at once
and returns its credit.

The close adds one term to a buffer's busy flag and to the credit
events. Placed alone with ``make mem-store-timing`` (static placer,
140 MHz, seed 1), the store manager reaches 174.92 MHz with 3,514
TRELLIS_COMB and 1,667 TRELLIS_FF at 852f30e, against 173.31 MHz,
3,537 and 1,667 at b373743. One seed was run on each.

A simulation check in the store manager now reports a busy block buffer
that is neither open, being judged nor sent. The store testbench holds
a sub-header for a buffer and flushes once while it waits and once in
the clock a commit lets it be taken. The failures seen on planted
faults are listed below.

==============================================  ===========================  ===============================
Bad input                                       Run                          Result
==============================================  ===========================  ===============================
slice cut flag never set (the slice before      flush_held_block             FAIL, 50,531 RTL check lines,
8f0d569), copy of the tree                                                   first at 2,729.0 us, while the
                                                                             comparison itself passes
flush at the take not closing the block         mem-store-test (plant.sh)    FAIL, block open after the
(the RTL before 354156e)                                                     flush, then time-out
cut flag not set while the slice is idle        mem-store-test (plant.sh)    FAIL, time-out
==============================================  ===========================  ===============================

9.3 Reference blocks at the full spare rate
-------------------------------------------

In ref_full_rate the host sends each CTU message of POC 1 and then
reference blocks of POC 1 until one CTU period (9,877 words) has passed
since the CTU header. The 136 blocks therefore take all the link time
that the CTU messages leave. POC 2 is costed from POC 1. The figures
below come from the run at 8df4fa2.

=========================================  ===============================
Figure                                     Value
=========================================  ===============================
messages, RESULTs                          16, 8, all equal to the model's
candidates, tasks compared                 2,560, 163,840
candidates of POC 2 flagged                0
BAD_FRAMES, SEQ_GAPS, BLOCK_DROPPED        0, 0, 0
blocks held by the host for a credit       12, 10.0 us in all
worst CTU latency                          171.8 us
=========================================  ===============================

The testbench checks every block that reaches the store manager,
dropped blocks included, against the grant in force there, and fails
the run on a block beyond the credits. With ``+credit_plant`` the host
ignores the reference-block grant. On ref_full_rate the check then
reports 14 blocks beyond the credits, and every message still equals
the model's. The store manager holds such a block in its input slice
until a buffer frees, so no data is lost, but nothing is reported to
the host and the inbound link stalls meanwhile.

9.4 Latency from an idle start
------------------------------

Before this section, the comparison already checked the 250 us bound on
every RESULT that had a last-input-word line in the trace. idle_start
covers the idle start with light CTUs (worst 83.5 us) and worst_case
covers worst CTUs without an idle gap. A RESULT without that line was
skipped. A RESULT of status 0 or 3 reports a CTU message that arrived
whole, so the comparison now fails it when its latency cannot be
measured, and ``top-compare-test`` has a trial that removes every such
line (8 latency failures).

idle_start_worst starts each costed picture after 350 us of idle words
and waits, and sends its two worst CTUs (64 CUs, five costed candidates
each) as fast as the grants allow. The first CTU's header waits about
54 us for its grant while its windows are filled. The latencies of the
run at 8df4fa2 are listed below.

=======  ===========  ======================  ========
Picture  CTU          Last input word         Latency
=======  ===========  ======================  ========
POC 1    (0, 0)       1,515.9 us              138.4 us
POC 1    (1, 0)       1,564.2 us              203.2 us
POC 2    (0, 0)       2,081.9 us              138.3 us
POC 2    (1, 0)       2,126.1 us              206.5 us
=======  ===========  ======================  ========

9.5 Flush between pictures
--------------------------

flush_between_pictures failed before 511b141. After a flush, and again
at ``count_restart``, the scheduler restarted its prefetch pointer in the
bank of the last CTU header, as for a host that sends the interrupted
picture again, and granted CTUs of that picture before any PICTURE_START
arrived. A load of the other bank only marked that bank fresh, because a
running pointer was moved only by a load of its own bank. At the header
the scheduler refetched a window only when its grant had failed, and
never compared the header with the target granted to its slot. CTUs 0
and 1 of the new picture had failed grants and were refetched, but CTUs
2 and 3 were granted on resident windows of the old picture's reference
slot. The lanes read those windows with the old target's ring base and
returned wrong SADs with no flag (9,862 for 1,808 on the first candidate
of CTU 2).

Commit 511b141 makes every grant record its target for the slot. A good
header whose slot holds no record, or another one, is refetched like a
failed grant, and the record is dropped when its bank is loaded or a
reference slot that its windows read is rewritten. The restart after a
flush is kept as a guess until the next header. A load of the other
bank during the guess moves the target there, and any load then skips
the CTUs already granted on the guess (Interfaces, section 16.2). In
this case the first two headers are refetched and the pointer continues
at CTU (2, 0) of the new picture. The window cache is unchanged.

A simulation check in ``sbm_costing`` now compares the window held for
the slot of every lane request with the header of the CTU in that slot,
and the scheduler testbench checks each task against the window last
named for its slot and answered by the caches, after a flush between
pictures like this case. The runs on bad inputs are listed below. The
two scheduler plants are part of ``core-plant``.

=========================================  ======================  =============================
Bad input                                  Run                     Result
=========================================  ======================  =============================
scheduler of 2109857                       flush_between_pictures  FAIL, 8,752 RTL check lines,
                                                                   first at 2,347.0 us
scheduler of 2109857                       core-scheduler-test     FAIL, 10 errors, CTU 0 on the
                                                                   bank-0 window and grants 2 to
                                                                   7 in the old picture
header compare taken out of the refetch    core-scheduler-test     FAIL, 4 errors on CTU 0
move to the other bank taken out           core-scheduler-test     FAIL, 6 grant errors
=========================================  ======================  =============================

Since the grants follow the host's headers and pictures, a header
resynchronizes the pointer, so the move to the other bank only saves
the refetch of the first windows, and the "flush between pictures"
scenario no longer failed with that move taken out (``core-plant`` gave
it as its one miss). The scenario "flush between pictures, quick picture
start" loads the other bank two clocks after the flush, before the
guessed window is resident. With the move taken out it fails with one
error, grant 0 naming CTU (0, 0) of bank 0 where bank 1 was loaded; with
the move in place it passes.

At 511b141 the case passes with 17 messages and 8 RESULTs equal to the
model's, 565 candidates and 22,860 tasks compared and a worst latency
of 122.4 us. ``make core-test`` gives the lane efficiencies of before
(100.0 % bi and 90.6 % uni steady on 7 lanes). The 1280x128 form of the
case was not run again, because ``sbm_gen`` refuses that width for this
scenario (its own check on the flags of POC 2 fails), and no other
top-level case restarts after a flush into another bank.

9.6 Grants, refetches and flush counts
--------------------------------------

The eight cases below follow the rules of Specification 2.3, 4.6 and
9.1 and Interfaces 8.2, 8.3, 11.5 and 14.3. After a training the CTU grant
must follow the pictures that the host sends, including after a first
CTU message that is dropped before its header is taken and after two
PICTURE_STARTs ahead of the first CTU. A CTU that arrives on a grant made
for another position must be answered within 250 us. A FLUSH must count
every CTU that it answers with status 4, including one still being
costed, and no CTU that is answered otherwise.
None of the cases is a listed miss, so ``top-test`` fails until the
design passes them. Their results on the RTL of d13a036 are listed
below, each from ``python3 tests/top/run_cases.py --model
build/model/sbm_model --jobs 3 --only NAME``.

======================  =======  ========================================  ===================================
Case                    Size     Sequence                                  Result at d13a036
======================  =======  ========================================  ===================================
grant_lost_header       128x64   LINK_STATE read after the power-up        FAIL, grant withheld for 2 ms at
                                 training, picture 2 in bank 0 whose only  CTU 1 (testbench error), every
                                 CTU header is lost 400 us after its       message equal to the model's once
                                 PICTURE_START, then picture 3 in bank 1   the host sent it without a grant
grant_bad_header        128x64   as grant_lost_header with a bad CRC-32    FAIL, as grant_lost_header
                                 on the header
grant_both_banks        256x64   PICTURE_STARTs of banks 0 and 1 back to   FAIL, no RESULT, grants withheld
                                 back after the power-up training, the     for 2 ms at CTUs 1, 2 and 3, run
                                 pictures caching slots 0 and 1, then      ended by time-out at 8.7 ms
                                 both CTUs of each picture
refetch_far_column      1920x8   B picture, CTU (0, 0) and its RESULT,     FAIL, no RESULT for CTU (9, 0), run
                                 then CTU (9, 0) as message 1              ended by time-out at 2.9 ms
refetch_next_picture    512x64   CTU (0, 0) of B picture 2, then the       FAIL, no RESULT for the second CTU,
                                 PICTURE_START of picture 3 in the other   run ended by time-out at 2.8 ms
                                 bank and its CTU (0, 0)
flush_costing           256x64   400 us wait, CTU (0, 0), then eight bad   FAIL, RESULT of status 4 as
                                 frames after its last word                expected, FLUSH naming 0 dropped
                                                                           for 1
flush_costing_open      256x64   as flush_costing with the header and      FAIL, FLUSH naming 1 dropped for 2
                                 CU_JOBS of CTU (1, 0) before the burst
flush_result_race       128x64   BAD_RUN_LIMIT 1, CTU (0, 0) of a P        PASS at 6ded595, every FLUSH
                                 picture whose reference was never         naming as many CTUs as the RESULTs
                                 stored, one bad REG_READ frame, training  of status 4 before it
                                 and the CTU again, 21 times
======================  =======  ========================================  ===================================

In the grant cases the host waits 400 us after the PICTURE_START, so
that grant 1 has come before the lost or bad header. In the flush cases
the same wait gives both CTU credits before CTU (0, 0), so no frame is
held between its last word and the burst, as the model's rule for a CTU
flushed while it is costed requires (Interfaces, section 11.2). CTU
(0, 0) has 20,480 interpolated samples, which keep it costing for at
least 6.1 us, and the burst ends 0.2 us (0.55 us with the open message)
after its last word in link time.

flush_result_race sweeps one bad frame across the RESULT of a CTU that
has nothing to cost. The picture's reference slot is named in its
PICTURE_START and never written, so every candidate of the CTU's four
CUs is flagged as rows not stored, and its RESULT ends about 7 us after
its last word. With a bad-frame run limit of 1 the bad REG_READ frame
flushes at once. Its start moves by 8 idle words (100 ns) a step, from
4.2 us after the CTU's last word (step 0) to 6.2 us (step 20), and
after each training the CTU is sent again without a PICTURE_START. The
case asks for the race tolerance of section 3, so in each step the CTU
may be flushed and counted or answered and not counted, and the count
rule of section 3 decides. It runs on the word link in about 50 s. At
6ded595 steps 0 to 10 give a RESULT of status 4 and a FLUSH naming 1
dropped, and steps 11 to 20 a RESULT of status 0 with its four CUs and
a FLUSH naming 0.

9.7 CTU latency with shared lanes
---------------------------------

latency_ctu_behind checks the 250 us bound on CTUs of 327,680
interpolated samples, the most that the bound covers (Specification,
section 4.6). A B picture of 384x128 refers to POC 0 in both lists,
with SbTMVP and affine off, so every CU has five bi-predicted zero
candidates. Each of its three CTUs has two CUs of 128x128. CTU (0, 0)
is held until both CTU grants are in, CTU (1, 0) follows it at once,
and CTU (2, 0) is sent on its grant, so CTU (1, 0) waits behind CTU
(0, 0) and CTU (2, 0) arrives while it is costed. The SDRAM read round
trips are 5.58 ns on channel A and 5.07 ns on channel B. The case is
not a listed miss.

The run at 6ded595, from ``python3 tests/top/run_cases.py --model
build/model/sbm_model --only latency_ctu_behind``, gave the latencies
below, with every message, candidate and task equal to the model's. It
takes about 40 s for 1.2 ms of simulated time.

=========  ================  ===========  ========
CTU        Last input word   RESULT end   Latency
=========  ================  ===========  ========
(0, 0)     692.6 us          823.0 us     130.4 us
(1, 0)     722.7 us          922.2 us     199.4 us
(2, 0)     878.2 us          1,032.6 us   154.4 us
=========  ================  ===========  ========

The lanes split between the derivation engines by the phase of their
tasks against the lane frames, so a latency depends on the host's
timing. The case fails without the task dispatch's rule that the engine
serving the older CTU takes a single free lane (Interfaces, section
16.4), but how far it fails moves with that timing, so it is a guard on
this input and not a proof of the bound.

9.8 Open items
--------------

The items below were not checked by any test.

- A block beyond the credits is held without a report to the host. A
  design-side report needs a counter in the register map and in the
  system model.
- The reference-block grant returns to 8 at training while buffers may
  still hold blocks, for example while the SDRAM channels initialise
  after an sdram reset. A host within its credits can then fill the
  receive FIFO behind a waiting sub-header. No run has shown a frame
  lost this way.
- An rx reset while the parser passes a REF_BLOCK frame empties the
  receive FIFO without a flush, so the store manager's open block never
  ends. The buffer check above would report it, and the slot's
  watermark would stop at that row.
- A host that sends, after a flush, an exact repeat of the other bank's
  PICTURE_START is not seen to load that bank. The target then stays on
  the guess until the first header of that picture, which is refetched
  and waits for its fills, and the grants follow the host from there. A
  bank loaded again with the same picture number and POC but other
  reference slots is not seen as a load either.
- The window fill's ring offset needs the two parameter banks never to
  load in the same clock. The cache now reports such a load in
  simulation. With the testbench's quick loads planted into one clock,
  ``window-cache-test`` fails on that line while its own fill-time
  checks still pass.

10 Trained link receiver
========================

10.1 Host lines
---------------

In the default build the bit-level host runs from the oscillator that
also drives the 25 MHz reference, as the board requirement for the
trained receiver demands. Its bit grid is 16 words every 5 reference
periods, so the host word clock is exactly 80 MHz. Each of the nine
inbound lines (data pairs 0 to 7 and the clock lane) leaves that grid
with its own delay, the sum of the terms below.

====================  ==========================================================
Term                  Form
====================  ==========================================================
Base                  4 ns, so that no delay becomes negative
Phase                 ``+phase_ps``, common to every line, moved by
                      ``+return_phase_ps`` at each return of a stopped clock
Wander                common to every line, a ramp to a peak or a triangle
                      between plus and minus the peak, at a given rate
Skew                  per line, ``+skew_ps`` before the first clock stop and
                      ``+return_skew_ps`` after it
Jitter                per edge on the chosen lines, early or late by the whole
                      figure with the sign drawn from a seeded generator, so
                      the eye closes by twice the figure
====================  ==========================================================

A frequency offset (``+offset_ppm``) stretches the grid itself. Wander,
offset and the end of the jitter count from the end of the host's first
training run, so that the phases a case sets hold when the receiver
first trains. A stopped clock holds the clock lane low and the data
pairs still, while the grid runs on. Every line walks the grid in its
own process and never uses a delayed nonblocking assignment, because
Verilator evaluates the right side of one when it matures. The same
fault made the DELAYF model lose edges at taps above one bit time (71)
until its edges in flight were queued by hand. ``link-test`` checks the
model with random bits at taps 0 to 127 in Icarus and Verilator, and
the model before the change failed it with 118 of 400 bits wrong at tap
100.

The drifting-clock cases of the default build move the link's phase,
not its frequency. The trained receiver runs from the reference, and
its drift alarm takes a net 8 taps in a window of 8,192 words (about
2 ppm) as a board that breaks the one-oscillator requirement. A host at
300 ppm would make every case a link-error case, whereas the board
requirement leaves only the slow phase wander of temperature and
supply. Wander within the tracked rate is therefore the default build's
drifting clock, and a frequency offset has its own case (rx_drift). The
forwarded-clock build (``SBM_RX_FWD_PLL``) keeps the drifting host of
section 2.1, because its PLL follows the host clock.

The new plusargs are listed below. Phases, skews and jitter are in ps,
rates in ps/us and times in us.

=========================  ==========  ==============================================
Plusarg                    Default     Meaning
=========================  ==========  ==============================================
``+phase_ps=``             0           common phase of the nine lines
``+offset_ppm=``           0           host clock frequency offset
``+wander=``               none        ``ramp`` or ``triangle``
``+wander_ps=``            0           peak, negative for a falling ramp
``+wander_rate=``          0           rate of the ramp or triangle
``+wander_start_us=``      0           start of the wander
``+skew_ps=``              zeros       nine skews, data pairs 0 to 7 then the
                                       clock lane
``+return_phase_ps=``      0           phase step at each return of the clock
``+return_skew_ps=``       as before   skews after the first return
``+jitter_ps=``            0           per-edge jitter
``+jitter_lines=``         0           lines with jitter, hex mask (bit 8 the clock)
``+jitter_until_us=``      no end      end of the jitter
``+jitter_seed=``          1           seed of the jitter signs
``+return_bound_us=``      none        bound on the first frame after a return
``+expect_failed_pairs=``  none        pairs that a sweep must fail on, hex mask
``+host_retry``            off         the host retry rule of the specification,
                                       section 4.4
=========================  ==========  ==============================================

10.2 Cases
----------

Each case below runs at bit level through the DELAYF, IDDR71B and PLL
models and is checked by every rule of section 3 against the model.
The receiver's registers (RX_STATUS to RX_EYES), which the model reads
as 0, are checked by field rules of the comparison, and a case with a
link error allows a number of receiver-retrain FLUSHes (reason 5),
which the model never sends, and corrects the FLUSH counts and reads
after them. The line settings and rules of every run are kept in the
runner (``BIT_RUNS`` of ``tests/top/run_cases.py``).

=======================  =================================  ==================================================
Run                      Line settings                      Checks beyond section 3
=======================  =================================  ==================================================
ra_basic, crc_burst      phase 890 ps, budget skews,        none
                         triangle of 500 ps at 0.45 ps/us
rx_clock_return          phase 890 ps, budget skews;        first frame after the return within 1 ms;
                         clock stopped 200 us in a CTU      RX_STATUS tracking, clock lost seen, no drift
                         message, back 200 ps earlier       alarm or range end, no failed pair
                         with other skews
rx_wander                phase 565 ps, triangle of          no CRC error or lost frame (model's counters),
                         1,000 ps (40 taps) at 1.4 ps/us    RX_STATUS tracking with no alarm
rx_range_end             phase 890 ps, ramp of 1,500 ps     one FLUSH of reason 5; RX_STATUS range end
                         at 1.46 ps/us from 70 us under     seen and no drift alarm; no bad frame; CTUs
                         a stream of picture starts         after the host's recovery equal to the model
rx_drift                 phase 890 ps, 3 ppm, picture       one or two FLUSHes of reason 5; RX_STATUS
                         starts for 600 us                  drift alarm seen and no range end; no bad
                                                            frame
rx_narrow_eye            phase 890 ps, pair 2 jittered      a sweep fails on pair 2 alone and none passes
                         by 750 ps until 60 us              while the jitter lasts; RX_TRAIN_FAILS at
                                                            least 1; the link then trains
rx_phase_steps           phase 890 ps, each of eight        RX_STATUS tracking with no failed pair after
                         returns 225 ps later               every training
ra_basic (forwarded-     the drifting host of section       none
clock build)             2.1, +-300 ppm
clock_loss (forwarded-   drifting host, rx PLL lock held    none; the host retries as in the specification,
clock build, late lock)  off 1.5 ms after its input         section 4.4 (design review row F3)
                         starts
=======================  =================================  ==================================================

The budget skews are the static skews of the forwarded-clock budget
(host clock to data 200 ps, board 100 ps, Specification, section 7.2),
spread over the pairs between -300 and +300 ps against the clock lane. With the reference-derived sample clock of the
models a phase of 890 ps puts the first rotation change of every lane
33 taps into the delay range and 565 ps puts it at 46, where the
clock-lane edge and the data-pair centres lie equally far from the two
ends. Wander rates stay below 8 taps a window (1.95 ps/us), so that
only the frequency case raises the drift alarm.

The case rx_narrow_eye also needs the trainer's failed-pair field,
which is read by hierarchy (``dut.link_rx.trainer``), because the link
is down whenever a sweep has failed and the field is cleared by the
next sweep that passes.

A stream cannot react to the coprocessor, so each case sends what the
host of the specification would send at the point where the event is
expected. In rx_range_end and rx_drift the host keeps sending
PICTURE_START frames while the phase moves, because they need no grant
and a host that is cut off in the middle of them sends the picture
start again after training. A reference upload there stalled the host
on block grants, which stop at the link error. The time of the range
end follows from the trained positions. At 890 ps the clock lane is
chosen at tap 33, so the ramp takes it below tap 0 after 825 ps, 635 us
after the link came up, and the ramp then holds at a phase at which the
host's training finds whole eyes again.

10.3 Trainer testbench
----------------------

``tests/unit/link/tb_rx_train.v`` (``link-test``, check ``train``, in
Icarus) drives ``sbm_rx_train`` alone. Every lane has an eye map of up
to four rotation boundaries, each with a gap of random words around it,
and a common shift that moves all maps together. A delay model follows
the trainer's MOVE pulses as DELAYF does and returns the lane words
three words later, as the IDDR71B and lane register do. It fails a run
on a MOVE held for two words, a MOVE while LOADN is low, a DIRECTION
change in the word of a MOVE and a move past either end. The expected
choice of each lane is computed in the testbench from the same maps by
the rules of the interface document (section 14.1). The checks and the
fault that each was seen to fail on (``make link-train-plant``, which
plants them in a copy of ``sbm_rx_train.v``) are listed below.

==================  ==============================================  ==============================================
Check               Content                                         Planted fault, checks that failed
==================  ==============================================  ==============================================
choice              nine lanes with whole eyes, cut runs only, a    the nearer choice replaced by the farther:
                    whole eye beside a nearer cut run, an eye of    choice, clock lost
                    exactly 16 taps, a 15-tap eye nearer the
                    middle than a longer one, uneven gaps; every
                    tap equal to the rule's
ends and EYE_MIN    cut runs that cannot be placed (to tap 30,      a run to tap 127 placeable from any first
                    from tap 95), whole eyes of 14 and 15 taps:     tap: ends and EYE_MIN; eyes of 14 taps taken:
                    failed pairs 3, 5 and 7, RX_TRAIN_FAILS 2       choice, ends and EYE_MIN
                    after two sweeps; a clock lane without an
                    edge fails
offsets and window  30 taps of wander each way at 6 taps a          pair 0 left out of the tracking moves:
                    window: every delay keeps its offset from the   offsets and window, range end
                    clock lane, no alarm
drift alarm         10 taps a window: the alarm at the end of the   alarm as soon as the net count reaches 8:
                    first whole window (8,192 words), not when      drift alarm
                    the count reaches 8; RX_DRIFT 9 or 10
range end           6 taps a window until pair 7 reaches tap 127:   the end test removed: range end (move past
                    link error, range-end bit, no move past the     tap 127)
                    end, offsets kept to the end
clock lost          3 flat clock-lane words kept in tracking, 4     lost after 3 words: clock lost
                    give the clock-lost bit and state 0
==================  ==============================================  ==============================================

The run takes 36 s. The DELAYF model has its own check (``delayf``,
section 10.1).

10.4 Results
------------

The runs below were made at 190b8da with ``python3 tests/top/run_cases.py
--jobs 2 --runs-only --runs`` and the ten labels, which are those of
``top-test`` and ``top-rx``, on a shared machine. Wall times are the
simulator's own, without the builds (about 1 minute each for the two
builds of the default and the forwarded-clock testbench).

=======================  ===========  =========  =====  ==================================================
Run                      Result       Simulated  Wall   Figures
=======================  ===========  =========  =====  ==================================================
ra_basic                 pass         1.42 ms    47 s   16 messages, 8 RESULTs
rx_clock_return          listed miss  1.72 ms    55 s   first frame 53.2 us after the return; RX_STATUS
                                                        0x13, clock lane at tap 41, data pairs at 65 to
                                                        89; BAD_FRAMES 1 for 0
rx_narrow_eye            pass         0.65 ms    17 s   first failed sweep at 40.2 us on pair 2 alone,
                                                        RX_TRAIN_FAILS 6, then every pair at tap 69
ra_basic (forwarded      pass         1.42 ms    21 s   16 messages, 8 RESULTs
clock)
crc_burst                pass         1.99 ms    63 s   19 messages, FLUSH of reason 2
rx_wander                pass         2.82 ms    59 s   20 RESULTs, BAD_FRAMES 0, last window -4 taps,
                                                        80 taps of the range crossed
rx_range_end             listed miss  9.84 ms    208 s  FLUSH of reason 5 at 680.0 us, RX_STATUS 0x0b,
                                                        BAD_FRAMES 0, all 18 messages equal; four CTU
                                                        grants held 2 ms each
rx_drift                 pass         0.71 ms    15 s   FLUSH of reason 5 at 145.5 us (first whole
                                                        window), RX_STATUS 0x07, window -12 taps
rx_phase_steps           pass         1.16 ms    24 s   trained after all 8 returns, 34.6 us from each
                                                        return to the first frame, data pairs at 60,
                                                        51, 43, 32, 95, 86, 78 and 68
clock_loss (forwarded    pass         5.11 ms    62 s   13 retries after power-up and 13 after the
clock, late lock)                                       return, first frame 1,541 us after the return
=======================  ===========  =========  =====  ==================================================

The time from a clock return to the first accepted frame is 53.2 us in
rx_clock_return, of which the host's 20 us of idle words and its
training run of 1,152 words (14.4 us) are the largest part, against
the 1 ms of the requirement. In rx_phase_steps the host comes back after
100 us stops, and the fourth and fifth phases leave no whole eye inside
the range, so the cut runs are placed 35 taps from their inner edge
(taps 32 and 95), where the link trains and runs.

``make link-test`` passes the ``delayf`` and ``train`` checks at 190b8da
(36 s for ``train``), and ``make link-train-plant`` caught all seven
faults of section 10.3 there. Without ``+host_retry``
the late-lock run of clock_loss never brought the link up, and the run
stopped at its 20 ms limit with the power-up FLUSH alone, as review row
F3 predicts.

Each check that the runs add was seen to fail on a bad input, as listed
below. The runs were made by hand at 190b8da on the binaries of the
runs above.

==========================  ==========================================  =============================
Check                       Bad input                                   Result
==========================  ==========================================  =============================
first frame after a return  rx_clock_return with a bound of 40 us       FAIL, 1 testbench (53.2 us)
narrow eye                  rx_narrow_eye with no jitter                FAIL, 3 testbench (two states
                                                                        passed, no failed sweep)
register rules              the receiver of the first release, before   FAIL, every rule unread or 0
                            the trained one was merged
receiver-retrain FLUSHes    the comparison's trials (top-compare-test)  FAIL on too few, too many and
                                                                        a wrong FLUSH_REASON
host retry                  the late-lock run without ``+host_retry``   link never up, stopped at
                                                                        20 ms
==========================  ==========================================  =============================

The CI share of these runs is rx_clock_return and rx_narrow_eye (72 s of
simulation) and the two link-test checks (about 50 s), on top of the
bit-level runs that ``top-test`` already had, so CI grows by about 2
minutes of one core. ``make top-test TOP_JOBS=2`` at 190b8da took 7.0
minutes with both testbench builds and passed with the listed misses
cx_flush_result_order and rx_clock_return.

10.5 Findings and open items
----------------------------

The runs found the items below. The first was fixed in the test
models and the third in the scheduler, and the failure of
rx_clock_return stays as a listed miss.

- The DELAYF model lost edges under Verilator at taps above one bit
  time (section 10.1). Every bit-level run before the fix would have
  shown corrupted data at high taps that the hardware does not have.
- In rx_clock_return the frame cut by the clock stop is counted as a bad
  frame (BAD_FRAMES 1), while the model and the forwarded-clock build
  count none. The data pairs hold still during the 4 words before the
  clock lane is seen lost, and the deframer takes those words into the
  open frame.
- In rx_range_end each CTU after the host's recovery waited the host's
  2 ms hold for its grant, at bit level and on the word link alike. The
  stream loads picture 1 into bank 1 and sends none of its CTUs before
  the host trains, after the receiver-retrain FLUSH at bit level and
  with no FLUSH on the word link. Training restarts the scheduler's
  prefetch target in the bank of the last CTU header. With no header
  since power-up that register still held its reset value and named
  bank 0, which was never loaded, so the target stayed off. The
  PICTURE_START sent again after training repeated bank 1 exactly and
  was not a load, so nothing started the target. The grant stayed at 0
  until the host's hold ran out, and after the two CTUs sent on the
  hold the host's count stayed ahead of the grant, so every later CTU
  waited too. A probe added to the scheduler for one word-link run
  before the fix, and not kept, printed the lines below.

  ::

      1334.9 us  count_restart  bank_valid 2'b10  last_bank 0  fresh 00  pf_on 0
      3417.3 us  header CTU 0   ctu_grant 0 (held 2 ms)
      5641.5 us  grant          pf_bank 0 (picture 2)  ctu_grant 0 -> 1

  Since 734a88e the target restarts in the loaded bank when the bank of
  the last header is not loaded (Interfaces, section 16.2). The
  scheduler testbench has a restart before the first header, which
  times out on the RTL before the fix. The results are given below.

  ================  ===============  ==============================
  Run               Before 734a88e   At 734a88e
  ================  ===============  ==============================
  rx_range_end      FAIL, 4 grants   PASS, worst latency 136.0 us
  (word link)       held 2 ms
  rx_range_end      listed miss      PASS, worst latency 136.2 us
  (bit level)
  ================  ===============  ==============================

  At 734a88e ``make top-test TOP_JOBS=4`` passed 31 of its 32 runs, the
  listed miss rx_clock_return@bit being the one failure, and ``make
  top-rx TOP_JOBS=4`` passed all six runs. ``make core-test`` and ``make
  lint`` pass there too. The planted faults and the whole-design
  synthesis were not run for this change.
- A probe of rx_drift at 300 ppm, run by hand and not kept as a case,
  shows that a host far off frequency is caught as a CRC burst (FLUSH of
  reason 2) 6 us after the offset starts, not as a drift alarm. Tracking
  follows at most 1 tap in 16 words (125 ppm), and the alarm needs a
  whole window of 102.4 us. The frames are refused by their CRC, so
  nothing is accepted silently, but RX_STATUS does not name the cause.
- A clean simulated eye spans a whole bit time (71 taps), so with the
  first rule of interface section 14.1 alone, about a fifth of phases
  would leave no whole eye inside 128 taps. The cut-run rule covers
  them, and rx_phase_steps shows it at two of its eight phases.

The following was not checked.

- The RX_STATUS failed-pair field is read by hierarchy only, because
  the link is down while it is set.
- Tap size and MOVE sense are the assumed figures of the DELAYF model,
  so every tap position above rests on 25 ps a tap.
- Wander rates between 6 and 8 taps a window, and a frequency offset
  below the alarm threshold, were not run at the top level. The trainer
  testbench runs 6 and 10 taps a window.
- The default-build cases do not apply the host retry rule, which only
  the late-lock run uses. Their first training follows a fixed wait of
  30 us after power-up.
- Jitter and skew beyond the budget were run only on pair 2 of
  rx_narrow_eye, and the clock lane was never jittered.
- The budget's drift between pairs after training (+-100 ps) and its
  tap size drift (5 %) are not modelled. Skews are static between clock
  returns, and the DELAYF model keeps 25 ps a tap.

11 Read-capture calibration
===========================

11.1 Device model
-----------------

The SDRAM device model adds the board's round trip to its read data
alone, because the forwarded clock, the commands and the write data
take the same kind of output path. The round trip is set per run by the
plusargs below. The per-channel plusarg takes precedence, and without
either the instance's ``BOARD_DELAY_NS`` applies, which ``tb_top`` sets
to 5.1 ns, the middle of the budget (Subblock-Merge Coprocessor: SDRAM
Channels, section 5.1).

===============================  ==============================================
Plusarg                          Round trip of
===============================  ==============================================
``+sdram_round_trip_ns=R``       both channels
``+sdram_a_round_trip_ns=R``     channel A (``+NAME_round_trip_ns`` in general)
``+sdram_b_round_trip_ns=R``     channel B
===============================  ==============================================

A word is valid at the FPGA pin from ``R + 5.4`` ns after the device
edge that launches it to ``R + 10.7`` ns, and the model has no setup,
hold or jitter. Between two words the output is undefined (SDRAM
Channels, sections 5.1 and 5.3). The model drives it unknown by
default, which never matches the pattern in either simulator. With
``+sdram_undefined_random`` (both channels), ``+NAME_undefined_random``
or the task ``set_undefined_random`` it drives a word of a xorshift
sequence seeded from the instance name instead, one word for each
undefined stretch, so that a tap outside the eye passes by chance with a
probability of about 1 in 256 for each bit, as it can on a board. The task ``set_bit_timing`` gives one DQ bit a skew,
which moves its eye, and a blur, which takes that much off each side
of it. With its watch on, the model allows ACTIVE, READ and WRITE only
on the calibration line (bank 3, device row 8191, columns 0 to 7) from
every MODE REGISTER SET, or from a call of ``hold_reserved``, until the
testbench calls ``end_reserved``. Any other access in that time is a
device error. The model counts the reads and writes of the line.

``make sdram-model-test`` checks the delay in Icarus and Verilator. A
second device on the same commands must show every bit of the first
device's bus, taken in the middle of each eye, exactly one round trip
plus the bit's skew later, and every change of a delayed bit must fall
on the opening or closing edge of its eye within 2 ps. This runs at the
default of 10.1 ns, at ``+board_round_trip_ns=6.3``, at
``+sdram_round_trip_ns=3.7`` with the first device set back to none by
its own plusarg, and with skews of 0 to -3.1 ns and a blur of 0.5 ns on
every third bit. A further case checks the calibration-line watch.

The DELAYF model of ``tests/sim/ecp5_io_prims.v`` delayed its input
with an intra-assignment delay, whose right-hand side Verilator reads
only when the delay ends. Every pulse shorter than the delay was lost,
so above 108 taps the 2.7 ns gap between two words of the device
vanished in the top-level runs. Each input change now waits in its own
process. ``make delayf-test`` checks steps, limits and the timing of
pulses of 0.4 to 5.3 ns at 0 to 127 taps in both simulators.

11.2 Top-level runs
-------------------

Every calibration run is a committed case run once more with
``+cal_check`` and a round trip, under a tag of its own (``case@tag``),
and it keeps every check of section 3. The runs are listed below.
``top-cal-short`` is part of ``make test`` and CI, and ``top-cal`` runs
all of them at a release.

=====================  ===========  ===========================  =========  ========
Target                 Case         Round trip                   Expected   In CI
=====================  ===========  ===========================  =========  ========
top-cal-low            ra_basic     3.7 ns, smallest             pass       no
top-cal-mid            ra_basic     5.1 ns, middle               pass       no
top-cal-high           ra_basic     7.0 ns, grade-7 worst case   pass       yes
top-cal-apart          ra_basic     A 3.7 ns, B 7.0 ns           pass       no
top-cal-ld             ld_basic     7.0 ns                       pass       no
top-cal-reset          reset_sdram  7.0 ns, held request         pass       yes
top-cal-reset-low      reset_sdram  3.7 ns, held request         pass       no
top-cal-core           reset_core   7.0 ns                       pass       no
top-cal-outside        ra_basic     7.7 ns, both channels        fails      yes
top-cal-outside-a      ra_basic     A 7.7 ns, B 5.1 ns           fails      no
top-cal-far            ra_basic     10.5 ns, both channels       fails      no
top-cal-fastest-a      ra_basic     A 0.65 ns, B 5.1 ns, random  pass       yes
top-cal-fast           ra_basic     1.9 ns, random               pass       no
top-cal-slowest        ra_basic     7.61 ns, random              fails      no
=====================  ===========  ===========================  =========  ========

The last three runs have the devices drive random data outside the eye
(section 11.1). At 0.65 and 1.9 ns every tap below the window samples
undefined data, so a channel passes only if calibration does not take a
chance pass there as its window, and at 7.61 ns the window in the
device model is about 8 taps, under the minimum, with chance passes above it.
The two runs that must pass stop at 4 ms of simulated time, about three
times what ra_basic needs, because a channel that fails leaves the host
without grants until the 20 ms limit.

In the device model a round trip of 7.7 ns leaves the word open for
the first 4 taps, under the minimum of 10, and at 10.5 ns every tap
sees the word before, so no tap passes. The runs that fail calibration
are judged by ``tests/top/check_cal_fail.py`` in place of the
comparison, with ``+cal_fail`` naming the failing channels.

In those runs the host holds its first training until the FLUSH of
reason 6 has come, and the run fails when none comes within 1 ms. The
case streams train once, at power-up, and follow no FLUSH that the
FPGA sends of its own accord. With the minimum training run of 1,152
words the link is up at 44.7 us, while a calibration that fails at
power-up is reported at 164.6 us, so without the hold the parser would
wait for a training that never comes.

11.3 Checks
-----------

With ``+cal_check`` the testbench adds the checks below to those of
section 3. Its register reads are REG_READ and REG_WRITE frames that
the host sends after the case's stream and its own register reads,
with the stream's sequence number and counts, so the registers are read
over the link and no hierarchy is read for them. Their REG_DATA
answers are taken out of the trace, so the comparison sees the case's
messages alone.

=============================  =============================================================
Check                          Rule
=============================  =============================================================
Calibration line               from each MODE REGISTER SET and each sdram reset until the
                               channel's ``ready`` rises, the device sees only the
                               calibration line, and at the first ``ready`` after power-up
                               or an sdram reset it has seen at least 128 reads and one
                               write of it since
CAL_RUNS                       one run a channel, plus one for each sdram reset, and none
                               counted since the last core reset, which clears it
CAL_INDEX                      reads back the bit written, for all 64
Passed channel                 CAL_A or CAL_B shows done alone, every CAL_BIT has a width of
                               at least 10 taps ending at or below tap 127, a centre of
                               (first + last) div 2 and the value of the channel's other
                               bits, and the status's narrowest width and lowest and
                               highest centre are those of its bits
Window against the model       no tap of a bit's window lies more than one tap inside the
                               model's closed eye at the run's round trip, measured from the
                               device clock and the capture clock of the channel, and a
                               window that does not start at tap 0 or end at tap 127 has a
                               closed tap next to each end, within one tap
Failed channel                 CAL_A or CAL_B shows done and failed, and ``ready`` is low
                               at the end of the run
Calibration time               at a ``ready`` that ends a sweep, at most 60 us have passed
                               since the channel's last MODE REGISTER SET (SDRAM Channels,
                               section 7.1); ``+cal_bound_us=N`` sets another bound
Held request                   with ``+cal_reset_access``, a read of bank 0, row 0 is
                               forced onto both channels' request ports from the first core
                               clock after an sdram reset ends until ``ready`` is seen, and
                               taken off half a clock later, and a port that took it shows
                               it as a device access off the calibration line or as a read
                               beat the store manager never asked for
=============================  =============================================================

The calibration time check was run on top-cal-high at 89829e6: both
channels were ready 57.684 us after their MODE REGISTER SET, and the
run passed. The same run with ``+cal_bound_us=50`` failed with one
error a channel ("channel ready beyond the calibration bound after its
MRS"), which shows the check tripping.

``tests/top/check_cal_fail.py`` checks a run whose calibration failed
against the outcome that the interfaces give for it (Subblock-Merge
Coprocessor: Interfaces, section 8.3). The power-up FLUSH comes first,
and exactly one FLUSH of reason 6 follows it, with a flush count of 2,
before any RESULT. Every RESULT has the model's CTU beat and CU list,
and every candidate of a good CTU carries the rows-not-stored flag and
a SAD of 0. The candidate lists themselves are not compared, because
the collocated grid is missing as well. The case's register reads give
the model's values, except that BLOCK_DROPPED counts every reference
block of the stream, FLUSH_COUNT is two higher and FLUSH_REASON is 6.
No other message type may appear, the run must end with every
message in, and the devices must report no error, so no access left the
calibration line. A case with flushes of its own is refused.

11.4 Unit testbench
-------------------

``tb_sdram_cal`` (``make mem-cal-test``, Icarus) runs one channel at its
own build-time capture phase against the device model with the watch
on, and calibrates it again after every reset. The bench predicts each
bit's open taps from the timing it gave the device, as the top-level
check does, and reads every result through ``cal_index`` once the
status has settled. The round trip of the first scenario centres an
unskewed eye on tap 64. Such round trips lie one period apart, and the
one nearest 5.1 ns is used (3.55 ns at 414 degrees). The scenarios are
listed below.

=========================  ==========================================  ================================
Scenario                   Device timing                               Checks
=========================  ==========================================  ================================
Skewed bits                skews of -0.6 to +0.6 ns over DQ 0 to 31,   every window against the eye,
                           every eye narrowed to 1.7 ns                centres falling with the skew,
                                                                       five DELAYF taps at their
                                                                       centres, summary, a refresh in
                                                                       the sweep, a block written and
                                                                       read back four times
Reset in traffic           as above, with reads in flight at the       calibration line only until
                           reset and a read held at the port from      ready, a new sweep, the held
                           the first core clock after the release      read answered after it
Window under the minimum   DQ 9 open for 8 taps, the others whole      done and failed, DQ 9 measured
                                                                       at 7 to 9 taps and named the
                                                                       narrowest, ready low
No passing tap             DQ 20 skewed by -3.0 ns, so that its word   done and failed, DQ 20 all zero,
                           lies beyond tap 127 and every tap sees      ready low
                           another word
Clean eye                  5.1 ns, no skew                             windows, summary, read back
Fast parts                 0.65 and 1.9 ns, no skew, random data       windows, summary, delays at
                           outside the eye                             their centres, read back
Past the range             7.61 ns, random data outside the eye        done and failed, ready low
=========================  ==========================================  ================================

On the RTL of d13a036 the fast parts fail. At 0.65 ns 10 bits take a
first run of 1 tap somewhere in taps 0 to 68 as their window, against
the eye's taps 74 to 127, and the channel shows done and failed. At
1.9 ns 2 bits do the same against taps 24 to 127. The run past the
range fails calibration as it must.

In every scenario the device may report no error. Its refresh check
(7.8 us) covers refresh during the sweep, which takes about 54 us.

The store manager testbench (``make mem-store-test``) fails one
channel in the same way. Every DQ bit of device A gets a blur of
2.6 ns, which leaves an eye of 0.1 ns, and the sdram domain is reset,
so channel A fails and channel B passes and turns ready. The store
manager's ``cal_failed`` is formed from both status words as the core
forms it. Fills of a lost generation and collocated runs over both
channels' chunks must then be answered in order, with no burst taken
by either port, and twelve blocks must return their credits. The blur
is then removed and, after another sdram reset, a block is stored and
read back.

11.5 Failure demonstrations
---------------------------

Each check was seen to fail on a bad input. The runs are listed below.
The unit faults are planted in copies by ``make mem-plant``
(``tests/unit/mem/plant.sh``), and all 11 were caught at d32900f. At
fcddf8d all 48 plants of the target were caught, among them the store
manager's new one, which sends channel B's bursts while the store has
failed. At 0a36fa1 the target caught 52 of its 53 plants, and the
merge-ready fault no longer applied to the beat-pair merge. Re-aimed at
the pair and single-beat ready lines (2a92c77), it was run alone and
caught by the store manager testbench's time-out. The top-level ones
were run by hand, the RTL and testbench faults in copies of the
repository at 2a546c1.

==============================  ==============================================  ========================================
Check                           Bad input                                       Result
==============================  ==============================================  ========================================
Unit, window against the eye    first passing tap recorded one late             FAIL, window starts inside the eye
Unit, centre                    centre one above ``(first + last) div 2``       FAIL, centre not the middle
Unit, minimum width             minimum taken as 7 instead of 10                FAIL, not shown as failed, ready high
Unit, delays at their centres   centring moves stop one tap low                 FAIL, DQ 0, 7, 13, 22 and 31
Unit, summary                   highest centre kept as the lowest               FAIL, summary differs from the bits
Unit, failed flag               failed never set                                FAIL, not shown as done and failed
Unit, refresh in the sweep      refresh held off while calibrating              FAIL, device refresh error, windows
Unit, sweep before ready        ready with initialisation alone                 FAIL, ready without a calibration sweep
Unit, calibration line          pattern written and read at row 8190            FAIL, device reads off the line
Unit, held read                 port takes requests while not ready             FAIL, held read not answered
Unit, eye prediction            device skews 0.1 ns off the bench's copy        FAIL, windows cover shut taps
Top, eye prediction             tap taken as 30 ps in the testbench             FAIL, 1,024 windows cover shut taps
Top, sweep before ready         ready with initialisation alone                 FAIL, 2 channels ready without a sweep
Top, held request               the testbench's first release left the          FAIL, beats with no burst outstanding
                                request on the port one clock after ready
Top, held request               port takes requests while not ready             FAIL, 42 candidates, 4 messages and
                                                                                store manager error lines
Top, failed channel             ``+cal_fail=1`` on a passing run                FAIL, not shown as done and failed,
                                                                                ready after a failed calibration
Top, failed outcome             a passing trace (ra_basic at 5.1 ns)            FAIL, 4,353 candidates, 1 flush and
                                given to ``check_cal_fail.py``                  2 registers
Top, passed channel             7.7 ns run as a passing case                    FAIL, 64 windows out of range, status,
                                                                                an extra FLUSH, 2,200 candidates
Top, every calibration check    the runs of ``top-cal`` on the RTL before       FAIL, every run, with no sweep, CAL
                                calibration was added (9e0ceeb)                 registers reading 0 and SADs differing
Unit, failed store              the store manager of fcf9a94, which sends       FAIL, 28 bursts taken, 40 lines of
                                bursts while the store has failed, in the       response queue overflow from channel B
                                testbench of fcddf8d
Top, failed store               the same issue in ``ra_basic@outside_a``        FAIL, 64 RTL check lines (burst sent
                                                                                while the store has failed)
==============================  ==============================================  ========================================

The held-request fault of the testbench was its own, found while the
testbench was written. Under Verilator a released force left the
forced value on the net until the next clock, and the port took the
request. The testbench now forces the request low for a clock before
it releases it.

11.6 Results
------------

``make top-cal`` was run at fcddf8d with the known miss removed, two
simulations at a time, in 7 minutes 1 second including the testbench
build on two cores. The table below gives each run's result, the
calibration it read back (the same on all 32 bits of a channel) and
the simulator's wall time. All 11 runs passed again at ea440da and at
dbb718d, where the sequencer's input register moves the FLUSH of the
failed runs to 165.5 us.

=======================  =============  ====================================  =======  ==========
Run                      Round trip     Calibration read back                 Result   Wall time
=======================  =============  ====================================  =======  ==========
ra_basic@trip3.7         3.7 ns         taps 0 to 127, centre 63              pass     46 s
ra_basic@trip5.1         5.1 ns         taps 0 to 107, centre 53              pass     48 s
ra_basic@trip7.0         7.0 ns         taps 0 to 31, centre 15               pass     45 s
ra_basic@apart           A 3.7, B 7.0   A centre 63, B centre 15              pass     57 s
ld_basic@trip7.0         7.0 ns         taps 0 to 31, centre 15               pass     77 s
reset_sdram@trip7.0      7.0 ns         as at 7.0 ns, twice, CAL_RUNS 2       pass     62 s
reset_sdram@trip3.7      3.7 ns         as at 3.7 ns, twice, CAL_RUNS 2       pass     61 s
reset_core@trip7.0       7.0 ns         as at 7.0 ns, CAL_RUNS 0 after the    pass     61 s
                                        core reset
ra_basic@outside         7.7 ns         failed, narrowest 4 taps              pass     32 s
ra_basic@outside_a       A 7.7, B 5.1   A failed, B as at 5.1 ns              pass     33 s
ra_basic@far             10.5 ns        failed, no passing tap                pass     32 s
=======================  =============  ====================================  =======  ==========

Every passing run matched the model in all its messages, candidates and
tasks, and its devices saw only the calibration line from each
initialisation until ready, with 128 reads and one write of it each
time. In reset_sdram@trip7.0 the request held from the first core
clock after the release (850.1 us) was taken off when the channels
turned ready 157.9 us later (16,577 core clocks), and the port never
took it. The three runs whose calibration failed each sent one FLUSH
of reason 6 at 164.6 us, before the host's held training, dropped all
408 reference blocks and flagged all 2,200 candidates.

At 4b78f7e ``ra_basic@outside_a`` was a listed miss and
``ra_basic@outside`` failed as well. Both ran to the 20 ms limit with
``grant withheld for 2 ms`` from block 8 on and no RESULT, because the
FLUSH of reason 6 came after the stream's only training (section
11.2). With the testbench hold of fcf9a94 both passed on that RTL, so
the top-level run no longer showed the listed cause. That cause lay in
the store manager. A failed store answers fills and runs at once, yet
it still sent their bursts to both channels. Channel B had passed and
was ready, so it took them, but the store manager merges beats only
while both channels are up. Channel B's response queue then overflowed,
as 440 check lines showed at 9cc4e7b. In ra_basic every burst of the
failed store belongs to a collocated run on channel A, which is not
ready and takes none, so the case does not reach channel B.

Since fcddf8d a failed store sends no burst at all (Interfaces,
section 13.1). The store manager testbench shows the overflow on the
old RTL (section 11.4), and a new check of the store manager reports
any burst sent while the store has failed, which the old RTL trips 64
times in ``ra_basic@outside_a``. The results are compared below.

=============================  ===================================  ===================================
Run                            Before (4b78f7e)                     After (fcddf8d)
=============================  ===================================  ===================================
``ra_basic@outside_a``         limit at 20 ms, 9 grant errors,      pass, 33 s
                               listed miss
``ra_basic@outside``           limit at 20 ms, 9 grant errors       pass, 32 s
Store manager testbench,       28 bursts taken, 40 response queue   pass
channel A failed               overflow lines (old RTL)
=============================  ===================================  ===================================

``make top-cal-short`` (the 7.0 ns, 7.7 ns and reset runs) took 1
minute 17 seconds at 9cc4e7b with the testbench built, which
``top-test`` shares under a lock. ``make mem-cal-test`` takes 12
seconds, ``sdram-model-test`` 45 seconds and ``delayf-test`` 13
seconds, and they add about 2 minutes to CI in all. ``make mem-test``,
``sdram-model-test`` and ``delayf-test`` pass at d32900f,
``mem-cal-test`` and the 11 calibration plants pass again at 6c1a79d,
and ``make top-test`` passes all 25 runs at 2a546c1 with the testbench
of this section in place and ``+cal_check`` off.

At fcddf8d ``make mem-test`` and ``mem-cal-test`` pass, ``make lint``
is clean and ``make top-test TOP_JOBS=3`` passes 31 runs, with
rx_clock_return@bit as its listed miss. ``make top-icarus`` did not
elaborate at 4b78f7e, because the testbench read ``cal_reading`` ahead
of its declaration. With the declarations moved in 983d001 it passes,
and ``top-cal-short``, ``top-cal-outside-a`` and ``top-cal-far`` pass
again there.

11.7 Not covered
----------------

The items below are not checked by any run.

- The device model has no input setup, hold or jitter, and its eye is
  5.3 ns wide against the 2.5 ns of the budget, so no top-level run
  reaches the budget's own limits. Narrow windows are shown by the
  device model's blur in the unit testbench only.
- Every DQ bit of a top-level run has the same timing, so per-bit
  windows are checked at unit level only.
- A calibration that fails after an sdram reset in traffic, and the
  FLUSH and training that follow it, are not run.
- At power-up too, the host's training after a FLUSH of reason 6 is not
  run, because the host holds its first training until that FLUSH has
  come (section 11.2).
- No top-level run has a failed store that would send a burst toward
  channel B, so the overflow of section 11.6 is shown in the store
  manager testbench only.
- No reference block reaches the store manager before a failed
  calibration at power-up, because the host trains after the FLUSH. By
  reading the RTL, blocks taken before the failure stay in the store
  manager's queue with their buffers busy until an sdram reset, because
  a failed channel never takes them. The grant is not held by them,
  since the host's training after the FLUSH restarts it at 8 and a
  failed store takes sub-headers without a buffer. A trial change that
  drops such blocks at the failure was run once and not kept.
- No run changes the round trip after calibration (the budget's
  +-0.1 ns drift).
- The window of the model is checked from the capture clock's rising
  edge at the channel's clock input, the edge on which the channel's
  DQ input registers sample. Their own clock-to-input delay is zero in
  simulation.
- With every bit failed, CAL_A shows a lowest centre of 127 and a
  highest of 0. The interfaces give the fields as valid only while done
  is set and do not say what they hold after a failure, so it is not
  checked.
