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
the budgets and limits for the specification, and rows P1 to P7 from
the review of the per-8x8 change. Each row names the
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
|      | 105 us at every CTU end while 6 to 23 KB of  |          | 2 KB block committed or dropped. The     | tests/cases/bad_frame_ref. A         |
|      | reference luma arrives. The 8 KB buffer      |          | credits bound the buffer, so writes may  | top-level case with references at    |
|      | overflows and a slot becomes valid with      |          | again wait for fills (see F1).           | the full spare link rate during      |
|      | wrong samples.                               |          |                                          | worst costing does not exist yet.    |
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
|      | need 99.6 % and 99.8 % lane efficiency,      |          | Grade 8 runs 7 lanes at 105 MHz (90.3    | lane). The full-width and            |
|      | which no scheduler reaches, and the TDM      |          | %), grade 7 runs 8 at 95 MHz (87.3 %, up | full-length runs on both grades do   |
|      | frame had no slot for an eighth lane.        |          | to 93.1 % when fills stall lanes).       | not exist yet.                       |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| C1   | A link clock stops. The rx PLL runs from the | High     | None in the first release, which keeps   | tests/cases/clock_loss and realign   |
|      | forwarded word clock, so recovery waits for  |          | this receiver. The case stays open with  | cover recovery with an instant lock. |
|      | relock, up to 15 ms against the 1 ms realign |          | its arithmetic (specification, section   | The lock time itself is not          |
|      | limit.                                       |          | 9.2). The word-clock pin can also be     | simulated.                           |
|      |                                              |          | read as data, for a receiver whose PLL   |                                      |
|      |                                              |          | runs from the reference clock.           |                                      |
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
| C4   | A picture starts from idle and two worst     | High     | The CTU grant waits until the windows of | tests/cases/idle_start, make         |
|      | CTUs follow back to back. The first waits F3 |          | the next CTU are resident or cannot be   | core-scheduler-test (no grant before |
|      | = 76.3 us for its three strips after it      |          | filled, so no CTU waits for fills after  | the windows are ready, gating        |
|      | arrives, and the second's results leave 76.3 |          | it arrives. Bound 231.8 us. The spare    | scenario). The top-level latency     |
|      | + 2 x 123.5 - 59.8 + 14.8 = 278 us after its |          | sixth strip keeps row and picture        | check does not exist yet.            |
|      | last word.                                   |          | changes at two strips (see F2).          |                                      |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| F1   | 1080p60 with worst CTUs (64 CUs, five affine | High     | Block writes wait while any fill or      | make mem-test: a channel check fails |
|      | blocks each, L = 61.9 us). The host sends    |          | collocated read waits (specification,    | when a write is chosen while an      |
|      | its 8.5 reference rows per CTU while it      |          | section 8.2). The one write after every  | accepted read waits, and a store     |
|      | waits for the grant, so three block buffers  |          | three fills is dropped from the SDRAM    | manager case queues a fill for rows  |
|      | are in use and one write follows every three |          | channel.                                 | not yet sent while collocated runs   |
|      | fills. F2 grows to 75.8 us, F2 + L to        |          |                                          | keep both channels reading. The      |
|      | 137.6 us, and the CTU period to (F2 + L + S) |          |                                          | full-length run with references in   |
|      | / 2 = 130.5 us, or 7,660 CTUs a second.      |          |                                          | the grant wait does not exist yet.   |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| F2   | 1080p60 at the lane efficiency of section    | Medium   | The cache fetches ahead, in raster       | make window-cache-test: fill time of |
|      | 8.1. The cache fills only the strips of its  |          | order, the first strip of the next       | row and picture changes with and     |
|      | named target, so the first CTU of each row   |          | target into the strip buffer left spare  | without the look-ahead.              |
|      | and picture waits for three strips. F3 + L = |          | by a three-strip window (specification,  |                                      |
|      | 139.7 us costs 16.2 us nine times per        |          | section 8.2).                            |                                      |
|      | picture, and the rate falls to 59.5 pictures |          |                                          |                                      |
|      | a second.                                    |          |                                          |                                      |
+------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| F3   | A link clock stops for 200 us and the rx PLL | High     | After training the host reads LINK_STATE | make top-rx: clock_loss at bit level |
|      | locks 1.5 ms after it returns, within its    |          | and trains again when no REG_DATA        | in the SBM_RX_FWD_PLL build, the rx  |
|      | 15 ms maximum. The host trains for 1 ms, as  |          | arrives within 100 us (specification,    | PLL's lock held off 1.5 ms after     |
|      | the generated cases do, then sends frames.   |          | section 4.4).                            | each start, the host retrying as     |
|      | The receiver never sees 16 training words    |          |                                          | specified. All 19 messages equal     |
|      | after lock, so the link stays down with no   |          |                                          | the model's. Without the retry the   |
|      | way back short of reconfiguration.           |          |                                          | link never came up (stopped at       |
|      |                                              |          |                                          | 20 ms).                              |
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

2 Open items
============

C1 is open in the first release, because the realignment after a lost
link clock waits for a PLL lock whose data-sheet maximum is 15 ms. F1
and F2 change the SDRAM arbitration and the cache look-ahead, and have
no test yet. F3 changes the host's training procedure, and its test
runs in make top-rx. A row
whose last column says that a test does not exist yet is a miss until
that test runs.
