.. ------------------------------------------------------------------
.. design_review.rst : failing cases, fixes and their coverage
.. ------------------------------------------------------------------

=========================================
Subblock-Merge Coprocessor: Design Review
=========================================

1 Review table
==============

The plan was reviewed by working concrete cases through it and
recomputing its budgets, and each fault below was shown with its
failing case. Rows R1 to R7 come from the review of the plan, rows C1
to C4 from a second review, rows F1 to F4 from the recomputation of
the budgets and limits for the specification, rows P1 to P7 from
the review of the per-8x8 change, and rows L1 to L5 from the review of
the trained receiver and the SDRAM capture calibration. Each row names the
generated case under ``tests/cases/`` or the make target that covers
it, and says where that test does not exist yet.

+------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| ID   | Failing case                                 | Severity | Fix, or reason for none                  | Covered by                           |
+======+==============================================+==========+==========================================+======================================+
| R1   | After an idle gap the host spends three CTU  | High     | Two CTU slots and two credits, a credit  | tests/cases/idle_start and           |
|      | credits on worst CTUs sent back to back.     |          | returned when a CTU's costing completes. | worst_case at the top level (make    |
|      | Their last words arrive at 42, 84 and        |          | Bound 2S - L + R = 231.8 us              | top-test, every CTU within 250 us),  |
|      | 126 us, each costs 123.5 us, and the third   |          | (specification, section 8.3).            | make core-scheduler-test;            |
|      | CTU's results leave 277 to 329 us after its  |          |                                          | full-length run worst 207.8 us (make |
|      | last word.                                   |          |                                          | top-rate).                           |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| R2   | Random-access B picture (NoBackwardPredFlag  | High     | Entries kept unscaled. SbTMVP scales     | tests/cases/ra_basic (make           |
|      | 0, collocated_from_l0 1) with a bi-predicted |          | with the sbFlag 1 rule, CP4 with the     | model-cases-check), make derive-test |
|      | bottom-right entry. For list 0 SbTMVP takes  |          | sbFlag 0 rule of H.266 clause 8.5.2.12   | (focus rules and mixed, candidate by |
|      | mvL0Col and CP4 takes mvL1Col with another   |          | (specification, section 3.3).            | candidate against the model).        |
|      | distance, so a shared scaled table gives     |          |                                          |                                      |
|      | wrong constructed candidates.                |          |                                          |                                      |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| R3   | PICTURE_START of POC 2 (collocated POC 4)    | High     | Two parameter banks, every CTU slot,     | tests/cases/picture_change_queued,   |
|      | arrives while CTUs 133 and 134 of POC 4      |          | fill and strip tagged with its bank, a   | passing at the top level (make       |
|      | (collocated POC 8) are queued. CTU 134 is    |          | PICTURE_START for a bank in use ignored  | top-test).                           |
|      | scaled with the wrong distances, or the next |          | and counted.                             |                                      |
|      | picture's first CTU waits about 105 us for   |          |                                          |                                      |
|      | fills.                                       |          |                                          |                                      |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| R4   | Low-delay B where picture P+1 references P.  | High     | Per slot a generation, luma and motion   | tests/cases/ld_basic,                |
|      | Fills wait for P's whole slot, about 110 us  |          | watermarks and a snapshot per CTU. Fills | slot_rewrite_in_use and              |
|      | per picture, and the first CTU of P+1 misses |          | start once the watermark covers the      | missing_ref_rows, make               |
|      | 250 us. A slot rewritten while cached, or a  |          | strip. Missing rows or an early rewrite  | mem-store-test (fill racing a        |
|      | CTU ahead of its rows, stalls the lanes with |          | flag the list instead of holding the     | rewrite), the Murphi slot model      |
|      | no flag.                                     |          | CTU.                                     | (formal/murphi/slot_protocol.m, make |
|      |                                              |          |                                          | model).                              |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| R5   | Fills have strict priority and no write      | High     | 16 KB write buffer and a running         | make mem-store-test (credits,        |
|      | credit exists, so writes stop for 49 to      |          | reference-block grant, one credit per    | refused and lost blocks),            |
|      | 105 us at every CTU end while 6 to 23 KB of  |          | 2 KB block committed or dropped. The     | tests/cases/bad_frame_ref, and       |
|      | reference luma arrives. The 8 KB buffer      |          | credits bound the buffer, so writes may  | tests/cases/ref_full_rate at the top |
|      | overflows and a slot becomes valid with      |          | again wait for fills (see F1).           | level (make top-test): POC 1 is sent |
|      | wrong samples.                               |          |                                          | at the full spare link rate during   |
|      |                                              |          |                                          | worst costing with no bad frame or   |
|      |                                              |          |                                          | dropped block, and POC 2 is costed   |
|      |                                              |          |                                          | from it unflagged and equal to the   |
|      |                                              |          |                                          | model. The testbench fails any block |
|      |                                              |          |                                          | beyond the credits (seen to fail     |
|      |                                              |          |                                          | with +credit_plant). The design      |
|      |                                              |          |                                          | holds such a block and does not      |
|      |                                              |          |                                          | report it to the host.               |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| R6   | A realign resets the rx side of the          | High     | Crossing FIFOs reset from both sides and | tests/cases/reset_rx, reset_core,    |
|      | rx-to-core FIFO in mid-traffic (read pointer |          | pass traffic only when both halves run.  | reset_tx and reset_sdram at the top  |
|      | 9, write pointer 0). The core reads 23 stale |          | The parser drops words until the first   | level (make top-test); make          |
|      | words as frames. A tx reset alone loses      |          | header after training. Running counts.   | link-test (tb_async_fifo) and make   |
|      | credits, a core reset alone loses slots      |          | Core and tx resets reported with a       | mem-channel-test access on the first |
|      | without telling the host.                    |          | FLUSH.                                   | clock after each release, which the  |
|      |                                              |          |                                          | top level does not force.            |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| R7   | Six lanes at 111 MHz and seven at 95 MHz     | Medium   | Lane count is a build parameter up to 8. | make window-lane-efficiency (one     |
|      | need 99.6 % and 99.8 % lane efficiency,      |          | Grade 8 runs 7 lanes at 105 MHz (90.3    | lane); make core-test at 7 lanes,    |
|      | which no scheduler reaches, and the TDM      |          | %), grade 7 runs 8 at 95 MHz (87.3 %, up | and at 8 lanes bi-predicted only.    |
|      | frame had no slot for an eighth lane.        |          | to 93.1 % when fills stall lanes).       | Full-length runs on both grades at   |
|      |                                              |          |                                          | 99fdf75 (make top-rate, top-rate-bi, |
|      |                                              |          |                                          | top-rate-g7, top-rate-g7-bi): 96.1,  |
|      |                                              |          |                                          | 95.8, 84.7 and 94.9 % while costing, |
|      |                                              |          |                                          | 8,450 to 9,227 CTUs/s. Grade 7 uni-  |
|      |                                              |          |                                          | predicted misses 87.3 % because the  |
|      |                                              |          |                                          | two derivation engines supply 1.64   |
|      |                                              |          |                                          | of the 2 tasks a clock that 8 lanes  |
|      |                                              |          |                                          | take (Verification, section 8.2), a  |
|      |                                              |          |                                          | listed miss.                         |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| C1   | A link clock stops. The rx PLL runs from the | High     | The default build's receiver runs its    | make top-test: rx_clock_return at    |
|      | forwarded word clock, so recovery waits for  |          | PLL from the reference and trains a      | bit level, first frame 53.2 us after |
|      | relock, up to 15 ms against the 1 ms realign |          | DELAYF per pair, with the word clock     | a 200 us stop against 1 ms (listed   |
|      | limit.                                       |          | read as a ninth lane (rows L1 to L4), so | miss for its bad-frame count only,   |
|      |                                              |          | no PLL lock is on the realignment path,  | see L3). tests/cases/clock_loss and  |
|      |                                              |          | which takes about 46 us (specification,  | realign on the word link. In the     |
|      |                                              |          | section 9.2). The forwarded-clock        | SBM_RX_FWD_PLL build the lock time   |
|      |                                              |          | receiver stays as the SBM_RX_FWD_PLL     | itself is covered by the late-lock   |
|      |                                              |          | build, where the case stays open with    | run of F3.                           |
|      |                                              |          | its arithmetic.                          |                                      |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| C2   | A bad or lost inbound frame that carried the | High     | CTU and block counts in every frame      | tests/cases/bad_frame_ctu,           |
|      | end of a CTU message or a reference block    |          | header and idle word. Grants advance for | bad_frame_ref and lost_last_frame,   |
|      | would lose its credit for good, and the host |          | every dropped CTU message and block, and | make link-test (tb_parser).          |
|      | would stall after 2 or 8 losses.             |          | counts restart at 0 after a flush and    |                                      |
|      |                                              |          | after a core reset.                      |                                      |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| C3   | The PICTURE_START of picture P is lost. Its  | High     | Picture number in PICTURE_START and      | tests/cases/lost_picture_start.      |
|      | CTUs are costed with the parameters of P - 2 |          | CTU_HEADER. A CTU whose number matches   |                                      |
|      | in the same bank and return wrong SADs with  |          | neither loaded bank returns status 2.    |                                      |
|      | status 0.                                    |          |                                          |                                      |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| C4   | A picture starts from idle and two worst     | High     | The CTU grant waits until the windows of | tests/cases/idle_start and           |
|      | CTUs follow back to back. The first waits F3 |          | the next CTU are resident or cannot be   | idle_start_worst at the top level    |
|      | = 83.2 us for its three strips after it      |          | filled, so no CTU waits for fills after  | (make top-test), the latter with two |
|      | arrives, and the second's results leave 83.2 |          | it arrives. Bound 231.8 us. The spare    | worst CTUs back to back after 350 us |
|      | + 2 x 123.5 - 59.8 + 14.8 = 285 us after its |          | sixth strip keeps row and picture        | idle, twice, at 138.4 to 206.5 us;   |
|      | last word.                                   |          | changes at two strips (see F2).          | compare.py checks 250 us on every    |
|      |                                              |          |                                          | RESULT and fails a good RESULT whose |
|      |                                              |          |                                          | latency was not measured; make core- |
|      |                                              |          |                                          | scheduler-test (no grant before the  |
|      |                                              |          |                                          | windows are ready, gating scenario). |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| F1   | 1080p60 with worst CTUs (64 CUs, five affine | High     | Block writes wait while any fill or      | make mem-test: a channel check fails |
|      | blocks each, L = 61.9 us). The host sends    |          | collocated read waits (specification,    | when a write is chosen while an      |
|      | its 8.5 reference rows per CTU while it      |          | section 8.2). The one write after every  | accepted read waits, and a store     |
|      | waits for the grant, so three block buffers  |          | three fills is dropped from the SDRAM    | manager case queues a fill for rows  |
|      | are in use and one write follows every three |          | channel.                                 | not yet sent while collocated runs   |
|      | fills. F2 grows to 81.6 us, F2 + L to        |          |                                          | keep both channels reading. The      |
|      | 143.5 us, and the CTU period to (F2 + L + S) |          |                                          | full-length runs at 99fdf75 (make    |
|      | / 2 = 133.5 us, or 7,490 CTUs a second.      |          |                                          | top-rate, top-rate-bi, top-rate-g7,  |
|      |                                              |          |                                          | top-rate-g7-bi) send the first       |
|      |                                              |          |                                          | costed picture's reference rows, 8.5 |
|      |                                              |          |                                          | a CTU, while the next CTU waits for  |
|      |                                              |          |                                          | its grant (96.5 to 99.2 % of the     |
|      |                                              |          |                                          | reference words), at 8,450 to 9,227  |
|      |                                              |          |                                          | CTUs/s. The second costed picture    |
|      |                                              |          |                                          | sends no rows.                       |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| F2   | 1080p60 at the lane efficiency of section    | Medium   | The cache fetches ahead, in raster       | make window-cache-test: fill time of |
|      | 8.1. The cache fills only the strips of its  |          | order, the first strip of the next       | row and picture changes with and     |
|      | named target, so the first CTU of each row   |          | target into the strip buffer left spare  | without the look-ahead.              |
|      | and picture waits for three strips. F3 + L = |          | by a three-strip window (specification,  |                                      |
|      | 145.1 us costs 21.6 us nine times per        |          | section 8.2).                            |                                      |
|      | picture, and the rate falls to 59.3 pictures |          |                                          |                                      |
|      | a second.                                    |          |                                          |                                      |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| F3   | A link clock stops for 200 us and the rx PLL | High     | After training the host reads LINK_STATE | make top-rx: clock_loss in the       |
|      | locks 1.5 ms after it returns, within its    |          | and trains again when no REG_DATA        | SBM_RX_FWD_PLL build with the PLL    |
|      | 15 ms maximum. The host trains for 1 ms, as  |          | arrives within 100 us (specification,    | model's lock held off 1.5 ms after   |
|      | the generated cases do, then sends frames.   |          | section 4.4).                            | its input starts and the host        |
|      | The receiver never sees 16 training words    |          |                                          | retrying as in the specification,    |
|      | after lock, so the link stays down with no   |          |                                          | section 4.4 (+host_retry): 13        |
|      | way back short of reconfiguration.           |          |                                          | retries after power-up and 13 after  |
|      |                                              |          |                                          | the return, first frame 1,541 us     |
|      |                                              |          |                                          | after the return. Without the retry  |
|      |                                              |          |                                          | the link never comes up and the run  |
|      |                                              |          |                                          | stops at its 20 ms limit. The        |
|      |                                              |          |                                          | default build has no relock.         |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| F4   | Every build. The core and tx PLLs divide the | None     | None: the case is wrong. The 10 MHz      | make link-test (tb_clocks) checks    |
|      | 25 MHz reference by 5, so their phase        |          | phase-detector minimum it assumed is not | the output frequencies. The PLL      |
|      | detectors run at 5 MHz, below an assumed     |          | the limit that the ECP5 PLL calculator   | limits stay marked as assumed in the |
|      | 10 MHz minimum.                              |          | of Project Trellis applies (3.125 MHz),  | specification, section 5.1.          |
|      |                                              |          | and its settings for these frequencies   |                                      |
|      |                                              |          | are the ones used. The data sheet table  |                                      |
|      |                                              |          | was not read here.                       |                                      |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| P1   | The scheduler places single tasks on any     | High     | The emitter sends each candidate's tasks | None yet; the per-8x8 change is not  |
|      | free lane, so the four tasks of an 8x8 block |          | in 2x2 groups, one 8x8 block at a time,  | built. Both efficiency benches (make |
|      | went to two to four lanes for all 51,200     |          | as one record of four tasks, so the      | core-test) must be run again.        |
|      | blocks of a uni-predicted efficiency-bench   |          | scheduler keeps a group on one lane and  |                                      |
|      | CTU. A per-lane block sum is then partial,   |          | the lane closes one record per group     |                                      |
|      | and one record per task would need 1.59      |          | (specification, section 8.7).            |                                      |
|      | collector inputs a clock.                    |          |                                          |                                      |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| P2   | CU jobs overlap: worst_case sends four       | High     | Blocks addressed by CU block base and    | make model-block-sads-test:          |
|      | partitions of 16 CUs, 1,024 blocks a         |          | index within the CU in a 10,240-entry    | worst_case in two frames, and the    |
|      | candidate. Blocks addressed by CTU position  |          | memory, BLOCK_SADS split into frames of  | checker's fragment of 2,359 blocks   |
|      | collide, the message outgrows one 320-beat   |          | whole CUs, and a host rule of four CTU   | in three.                            |
|      | frame (321 beats), and 64 CUs of 128x128     |          | areas (specification, sections 4.6 and   |                                      |
|      | would need 4,161 beats.                      |          | 8.7; interface, section 4.1). A CTU over |                                      |
|      |                                              |          | the rule gets status 5 once the change   |                                      |
|      |                                              |          | is built.                                |                                      |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| P3   | With 1,024 blocks, 2S - L + R against the    | Medium   | L and R taken from one message: largest  | Arithmetic only; the top-level       |
|      | shortest message gives 252.7 us.             |          | for 64 CUs, 239.6 us (specification,     | latency check will cover it once     |
|      |                                              |          | section 8.3).                            | BLOCK_SADS is sent.                  |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| P4   | A CU may sit at a 4-sample position (an 8x16 | Medium   | Block rows and columns are taken         | None yet; no generated case has such |
|      | CU at x = 4 from a ternary split), so its    |          | relative to the CU origin in 4-sample    | a CU.                                |
|      | 8x8 blocks are off the CTU's 8x8 grid.       |          | units, which the candidate record        |                                      |
|      |                                              |          | carries (specification, section 8.7).    |                                      |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| P5   | The slot is released at the end of the       | Medium   | Best index and block count latched in    | None yet; the per-8x8 change is not  |
|      | RESULT, but the collector reads the block    |          | the RESULT pass, the release kept where  | built.                               |
|      | memory for the BLOCK_SADS afterwards; a new  |          | it is, and the slot's first dispatch     |                                      |
|      | CTU in that slot could overwrite it.         |          | held until its BLOCK_SADS is read, with  |                                      |
|      |                                              |          | a simulation check.                      |                                      |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| P6   | The frame length cannot come from CU sizes   | Low      | Block counts computed in the RESULT pass | None yet.                            |
|      | alone, because a CU whose candidates are all |          | (as P5).                                 |                                      |
|      | flagged reports no blocks.                   |          |                                          |                                      |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| P7   | A status-3 RESULT is followed by a           | Low      | Kept for every RESULT that carries CUs,  | None yet.                            |
|      | BLOCK_SADS of empty CUs, up to 76 words, and |          | so the host pairs them without a status  |                                      |
|      | a transmitter reset between the two messages |          | test. A RESULT without its BLOCK_SADS    |                                      |
|      | may leave a RESULT alone.                    |          | before a FLUSH is to be discarded by the |                                      |
|      |                                              |          | host.                                    |                                      |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| L1   | DELAYF steps one tap per MOVE or returns to  | High     | Each pair trains to the eye copy nearest | make top-rx: rx_range_end at bit     |
|      | its build value. A pair at tap 127 must walk |          | tap 64. A delay never wraps in traffic:  | level, a 1,500 ps ramp takes the     |
|      | back about 71 taps in traffic, sampling the  |          | a move that would leave the range raises | clock lane below tap 0; one FLUSH of |
|      | transition region for about 34 words, so the |          | LINK_DOWN cause 3, a FLUSH of reason 5   | reason 5, RX_STATUS range end, no    |
|      | frame in flight fails its CRC and a lost     |          | and a retrain (Interfaces, sections 8.3  | bad frame, all 18 messages equal the |
|      | reference block stalls a slot's watermark.   |          | and 14.1).                               | model's. Passes since 734a88e.       |
|      |                                              |          |                                          | Before that fix of the scheduler,    |
|      |                                              |          |                                          | four CTU grants were held 2 ms each  |
|      |                                              |          |                                          | after the host's recovery, on the    |
|      |                                              |          |                                          | word link too (Verification, section |
|      |                                              |          |                                          | 10.5). make link-test (train): range |
|      |                                              |          |                                          | end in the trainer testbench.        |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| L2   | One sample per bit cannot tell the eye       | High     | The word-clock lane is read as a ninth   | make top-rx: rx_wander at bit level, |
|      | centre from 400 ps off it, so a common drift |          | lane and kept on its edge as the phase   | a 1,000 ps triangle that crosses 80  |
|      | of 500 ps after training reaches the         |          | detector. All nine delays move with it,  | taps of the range over 2.8 ms with   |
|      | transition region with no sign before the    |          | keeping the offsets found at training,   | no CRC error or lost frame           |
|      | first bad frame.                             |          | and the budget carries a term for drift  | (BAD_FRAMES 0, 20 RESULTs equal the  |
|      |                                              |          | between pairs (Specification, section    | model's). make link-test (train).    |
|      |                                              |          | 7.2).                                    | The drift between pairs after        |
|      |                                              |          |                                          | training is in the budget and not    |
|      |                                              |          |                                          | modelled.                            |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| L3   | 128 taps at two words a tap need 256 words.  | High     | A minimum training run of 1,152 words,   | make top-test: rx_clock_return at    |
|      | With 16-word training runs and the host's    |          | derived from the sweep in the            | bit level, clock stopped 200 us and  |
|      | 100 us retry the sweep takes 16 runs, 1.6    |          | specification (section 4.4) and used by  | back with a new phase and new skews; |
|      | ms, or never ends if it restarts each run.   |          | the host model for every run. The        | first accepted frame 53.2 us after   |
|      |                                              |          | realignment after a lost clock has no    | the return against 1 ms (a listed    |
|      |                                              |          | PLL lock on its path (section 9.2).      | miss only for its BAD_FRAMES count:  |
|      |                                              |          |                                          | the frame cut by the stop is counted |
|      |                                              |          |                                          | bad, the model counts none).         |
|      |                                              |          |                                          | rx_phase_steps: eight returns, 34.6  |
|      |                                              |          |                                          | us each.                             |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| L4   | The host model drives the word clock at 80   | High     | The board drives the FPGA reference and  | make top-rx: rx_drift at bit level,  |
|      | MHz +-300 ppm against an exact reference. At |          | the host link clock from one oscillator, | a host 3 ppm off; FLUSH of reason 5  |
|      | 300 ppm the data slip one unit interval      |          | a board requirement that needs the       | at the first whole window (145.5     |
|      | every 6 us, every slip is a CRC burst and no |          | owner's confirmation (Pins, Clocks and   | us), RX_STATUS drift alarm, no bad   |
|      | CTU completes.                               |          | Resets). A net drift of 8 taps in 8,192  | frame. make top-test: ra_basic in    |
|      |                                              |          | words sets the RX_STATUS drift alarm and | the SBM_RX_FWD_PLL build at +-300    |
|      |                                              |          | retrains. The forwarded-clock receiver   | ppm.                                 |
|      |                                              |          | stays as the SBM_RX_FWD_PLL build.       |                                      |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| L5   | DQ output registers share the capture clock, | High     | The capture clock stays at 414 degrees   | make top-cal: ra_basic at three or   |
|      | so a slow part (clock-to-pad 4.5 ns, flight  |          | inside the write range on both grades.   | more board round trips across the    |
|      | 1.0 ns) puts the read centre at about 101    |          | Each channel calibrates a DELAYF per DQ  | budget, the grade-7 worst case       |
|      | degrees, where write setup is 0.9 ns against |          | input after initialization and every     | included, each with the CAL          |
|      | the device's 1.5 ns. Calibration would pass  |          | sdram reset, before any access, and a    | registers checked against the device |
|      | on its pattern and later writes would be     |          | window under 10 taps fails with FLUSH    | model; round trips outside the range |
|      | corrupted unflagged.                         |          | reason 6 and the store left invalid      | fail calibration with FLUSH reason   |
|      |                                              |          | (SDRAM Channels, section 5).             | 6; an sdram reset in traffic         |
|      |                                              |          |                                          | recalibrates before the first        |
|      |                                              |          |                                          | access. make mem-cal-test: per-bit   |
|      |                                              |          |                                          | windows, centres and failures in the |
|      |                                              |          |                                          | channel bench.                       |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+

2 Open items
============

C1 is closed in the default build by the trained receiver and stays
open in the ``SBM_RX_FWD_PLL`` build, whose realignment after a lost
link clock waits for a PLL lock with a data-sheet maximum of 15 ms. R7
is missed by the grade-7 uni-predicted load (84.7 % against 87.3 %).
The bit-level case of L3 is a listed miss for the reason given in its
row, and that of L1 passes since 734a88e. P1 to P7 wait for the
per-8x8 RTL. A row whose last column says that a test does not exist
yet is a miss until that test runs.
