# Fourth full-size place and route, grade 8, seven lanes

## What was run

The third run (`pnr_full_third.md`, commit 2172d59) reached 95.68 MHz
on the core clock on its best seed, with the remaining paths inside
the parser, the lanes, the cache fill, the scheduler and the derivation
engines. Each of those units was then reworked alone and placed out of
context at 160 MHz, so that the whole die, which had stretched such
paths by 40 to 60 %, still leaves 105 MHz:

- Parser: one-hot link state, the last luma frame flagged a clock
  ahead, head kinds in registers of their own, each decision taken from
  at most five registers, the skid count tested by its high bit.
- Lane: issue, take, window test, end of run and result pop registered
  a clock ahead, and the multiplier inputs registered once more beside
  the DSP row.
- Window fill: decisions registered a clock ahead, no fill started
  while the prefetch valid is low, entry registers per cache.
- Store manager: shorter decision paths, no carry or compare chain on
  the slot marks, port registers for the luma watermarks and
  generations.
- Scheduler and collector: the CU choice and task_ready registered,
  lanes picked without the 14-bit priority chain, the collector given an
  output stage that the outbound ready only enables.
- Derivation engines: job-record RAM outputs, inherited and
  constructed points and shift amounts registered, CTU-row boundary
  offsets applied from the registered test.
- Crossing FIFO: the full flag registered from the next write pointer.

Out of context at 160 MHz (`--out-of-context`, two seeds each) the
units reached the figures below.

| Unit | Seed A | Seed B |
|---|---|---|
| Parser | 181.1 MHz | 173.2 MHz |
| Lane | 184.1 MHz | 183.5 MHz |
| Window cache | 202.3 MHz | 185.0 MHz |
| Store manager | 173.1 MHz | 175.8 MHz |
| Scheduler | 171.9 MHz | 176.3 MHz |
| Collector | 168.2 MHz | 168.4 MHz |
| Derivation engine | 162.8 MHz | 165.9 MHz |

Each netlist below was placed and routed whole with nextpnr-ecp5 0.11
(`--placer static --router router1 --threads 2`) against
`constr/sbm.lpf` and the floorplan `constr/sbm.floorplan`, four seeds
side by side with `make pnr-seeds`.

## Rounds

- Round A, bd36a72: the merged unit rework.
- Round B, ace2df9 with the channel-B DQ box of 718bcb9 in the
  floorplan. Round A's seed 2 had met the core clock but placed
  channel B's DQ-side registers 55 columns from its pins, and capture
  clock B reached only 84.03 MHz; the floorplan now holds them in the
  lower-right corner beside those pins, as channel A's are held along
  the top edge.
- Round C, 9c6899e: the fill's block stage given its own kept copies of
  three control registers (a Yosys equivalence check against the
  previous fill proves all 3,650 points).
- Round D, 223f7d0: the crossing FIFO's full flag compared from
  registers, because on round C seed 4 its new carry path had cost the
  sdram clock; the CTU store's row-half compare made two bits wide.
- Round E, 5fdffe4: the fixes that the reports of round D named, listed
  below.
- Round F, 4c8fb41: logic-driven synchronous resets mapped into the data
  logic instead of LSR, and the fill's drain-end flag kept in a register
  (b17d3a2), from the reports of round E. Later commits change documents
  only.

The run folders of rounds A to C were on a build machine that has
since been replaced, so their figures below are those read from their
reports at the time, and the excerpts further down come from rounds D to F.

| Netlist | Seed | core (105 MHz) | sdram (125 MHz) | Result |
|---|---|---|---|---|
| A, bd36a72 | 1 | none | none | stopped: router overuse did not fall |
| A, bd36a72 | 2 | 106.18 MHz | met, figure not kept | capture B 84.03 MHz, missed |
| A, bd36a72 | 3 | none | none | stopped: router stalled |
| A, bd36a72 | 4 | 106.85 MHz | met, figure not kept | every clock met |
| B, ace2df9 | 1 | 107.31 MHz | 139.37 MHz | every clock met |
| B, ace2df9 | 2 | 99.12 MHz | not kept | core missed |
| B, ace2df9 | 3 | 75.23 MHz | not kept | core missed |
| B, ace2df9 | 4 | 107.35 MHz | 148.90 MHz | every clock met |
| C, 9c6899e | 1 | none | none | stopped: router overuse rose |
| C, 9c6899e | 2 | 105.43 MHz | 122.37 MHz | sdram missed |
| C, 9c6899e | 3 | 122.70 MHz | 131.18 MHz | every clock met |
| C, 9c6899e | 4 | 108.41 MHz | 118.47 MHz | sdram missed (crossing FIFO full flag) |
| D, 223f7d0 | 1 | 103.58 MHz | 151.54 MHz | core missed by 0.13 ns (3 endpoints) |
| D, 223f7d0 | 2 | 91.26 MHz | 149.63 MHz | core missed by 1.43 ns (3 endpoints) |
| D, 223f7d0 | 3 | 91.46 MHz | 150.44 MHz | core missed by 1.41 ns (2 endpoints) |
| D, 223f7d0 | 4 | 124.12 MHz | 114.25 MHz | sdram missed by 0.75 ns (45 endpoints) |
| E, 5fdffe4 | 1 | none | none | stopped: strict legalisation not finished after 70 minutes |
| E, 5fdffe4 | 2 | 112.12 MHz | 148.70 MHz | every clock met |
| E, 5fdffe4 | 3 | 103.03 MHz | 142.05 MHz | core missed by 0.18 ns (1 endpoint) |
| E, 5fdffe4 | 4 | 87.15 MHz | 141.12 MHz | core missed by 1.95 ns (11 endpoints) |
| F, 4c8fb41 | 1 | 111.99 MHz | 123.46 MHz | sdram missed by 0.10 ns (1 endpoint) |
| F, 4c8fb41 | 2 | 110.80 MHz | 127.36 MHz | every clock met |
| F, 4c8fb41 | 3 | 103.05 MHz | 147.34 MHz | core missed by 0.18 ns (1 endpoint) |
| F, 4c8fb41 | 4 | 120.19 MHz | 138.03 MHz | every clock met |

Round B's seeds 1 and 4 and round C's seed 3 passed the hold and
crossing checks and packed into bitstreams with ecppack.

## Round D: what failed and why

Every seed of round D missed one clock, each on a path of two to nine
cells that the placer had spread across the die. The setup report
(`flow/signoff/setup.py`, paths listed by unit) gave these worst paths:

```
seed 3  clk_core  -1.410 ns  9 cells  u_scheduler.used[0] -> ... -> u_scheduler.ev2_pops
seed 1  clk_core  -0.130 ns  4 cells  u_scheduler.col_wait[0] -> LUT -> LUT -> col_wait[0]/LSR
seed 2  clk_core  -1.434 ns  5 cells  u_collector.spare_full -> adv -> ... -> result_sent/LSR
seed 4  clk_sdram -0.753 ns  4 cells  sdram_a.wseq_word -> ... -> wseq_beat/CE (45 endpoints)
```

In each, routing took 8 to 10 ns of the path. On seed 2, for example,
nextpnr's critical path report reads:

```
Info:    routing  3.44  3.84 Net core.u_costing.u_collector.spare_full (47,18) -> (112,27)
Info:    routing  5.94  10.67 Net core.u_costing.u_collector.result_sent_TRELLIS_FF_Q_1_LSR (112,27) -> (39,92)
Info: 1.22 ns logic, 9.74 ns routing
```

The collector's state register, its pulse logic and the pulse's own
register sat at three corners of the die, because the register's
consumer, the scheduler, is far from the collector. On seed 1 the
collocated loader's ready, from the derivation block, pulled col_wait's
next-state logic 70 columns from the register; on seed 4 the write
beat enable of channel A reached 64 registers spread along its DQ pins
from the sequencer 108 columns away.

A second setup report at 112 MHz (core) listed what came next: the
scheduler's drop decision into the lanes' holding enables (seed 1,
-0.38 ns at 112 MHz), the cache fill's drain loop (seed 2, -1.04 ns at
112 MHz, which is -0.44 ns at 105 MHz), the scheduler's lane reset into
hold_aff and the lane's second-job test (seed 2, -0.68 and -0.57 ns at
112 MHz), and the parser's CTU look-ahead (seed 2, -0.52 ns at
112 MHz, 11 cells).

The fixes for round E, each from a report above:

- Scheduler: the drop's slot and index compares taken a clock ahead
  (6f24ee4, proven equivalent to 223f7d0 by `flow/equiv/equiv_seq.sh`,
  5,797 of 5,797 points); the collocated ready registered on entry and
  read from the second clock after the accept; the holding registers
  loaded in every clock their lane is a target, with enable and select
  from the target registers (de0111c).
- Collector: order_pop and result_sent given a second register, and the
  assembly gap raised from four to five clocks (e01009d).
- SDRAM channels: the write beat enable set a clock ahead into four
  kept registers, with a simulation check against its definition
  (6540665).

The cache fill's drain loop and the parser's look-ahead were not
changed.

## Round E: result

Seed 2 of 5fdffe4 meets every clock. Its routing took 2,891 s of
router1, with the machine also running CI for part of it. From its
setup report:

```
clock               period endpoints worst slack       fmax  failing
clk_core             9.524    112035    0.605 ns 112.12 MHz        0
clk_rx              12.500      1845    4.610 ns 126.74 MHz        0
clk_sdram            8.000      3914    1.275 ns 148.70 MHz        0
clk_sdram_cap_a      8.000        64    2.026 ns 167.39 MHz        0
clk_sdram_cap_b      8.000        64    2.132 ns 170.42 MHz        0
clk_tx              12.500      1482    4.428 ns 123.89 MHz        0
ref_clk             40.000        56   35.067 ns 202.72 MHz        0
```

`make signoff-hold signoff-cdc SEED=2` passes: the worst hold slack is
0.317 ns (core, a cache bank address), and the crossing check's worst
bus skew is 0.790 ns with fixed-phase slacks of at least 1.461 ns:

```
cap_a    sdram    phase       32      3.681  1.828  sdram_a.dq_word <- sdram_a.dq_pad[10].pad$IOL
cap_b    sdram    phase       32      5.505  1.670  sdram_b.dq_word <- sdram_b.dq_pad[10].pad$IOL
sdram    cap_a    phase       32      1.461  3.931  sdram_a.write_half.dq_out_half <- sdram_a.dq_out_q
sdram    cap_b    phase       32      2.294  3.984  sdram_b.write_half.dq_out_half <- sdram_b.dq_out_q
worst bus skew: 0.790 ns of 8.000 ns, sdram_b.read_queue
verdict: PASS
```

`make bit SEED=2` packs it into a 1.78 MB compressed bitstream. After
packing the design uses 65,367 TRELLIS_COMB (78 %), 59,917 TRELLIS_FF
(72 %), 150 DP16KD (72 %) and 73 MULT18X18D (47 %). Seed 1 was stopped
after 70 minutes of strict legalisation.

Seeds 3 and 4 both fail on one path, the collector's pulse register:

```
seed 4  clk_core  -1.950 ns  5 cells  u_collector.spare_full -> adv -> ... -> sent_pulse/LSR
Info:    routing  3.77  4.17 Net core.u_costing.u_collector.spare_full (46,61) -> (96,31)
Info:    routing  5.95  11.19 Net core.u_costing.u_collector.sent_pulse_TRELLIS_FF_Q_LSR (96,31) -> (2,74)
```

The second register of round E moved the path to the first one, which
the placer again put beside the scheduler. Of the six paths that failed
rounds D and E at their targets, four end at a flip-flop's LSR input
driven by logic (col_wait, result_sent, and sent_pulse on two seeds),
and at 112 MHz two more did (the fill's drain_active and the
scheduler's hold_aff), although such flip-flops are under 7 % of the
design (3,949 of 59,902 in the round-D netlist). Synthesis maps a synchronous
reset or set whose condition is logic onto LSR, and the placer leaves
those registers far from the logic that drives LSR.

## Round F: logic-driven resets off LSR

Synthesis maps a synchronous reset onto the flip-flop's LSR input. Where
the reset condition is logic rather than a unit reset copy, each such
condition makes a reset net of its own: the round-D netlist had 379
logic-driven LSR nets reaching 3,949 flip-flops, out of 1,287 control
sets. `flow/srst_select.py` now lists, between Yosys's gate mapping and
its flip-flop mapping, every such flip-flop (and every flip-flop whose
reset waits for its enable, which the ECP5 can only build with logic in
front of LSR), and `dffunmap -srst-only` puts their resets into the data
logic. On the grade-8 netlist it moves 3,792 of 5,570 sync-reset
flip-flops, at a cost of 989 TRELLIS_COMB: 66,356 (79 %) against 65,367,
with 59,917 TRELLIS_FF as before. Logic-driven LSR nets fall to 39 (199
flip-flops) and control sets to 967. These counts were made by
a script run by hand on the netlists and not kept. `make top-gate` passes on the new
netlist (ra_basic, all 16 messages equal to the model's).

All four seeds placed and routed, each in 977 to 1,293 s of router1,
and seeds 2 and 4 meet every clock. Seed 4 is now the committed seed
(`SEED ?= 4`). From its setup report:

```
clock               period endpoints worst slack       fmax  failing
clk_core             9.524    107939    1.204 ns 120.19 MHz        0
clk_rx              12.500      1845    4.491 ns 124.86 MHz        0
clk_sdram            8.000      3914    0.755 ns 138.03 MHz        0
clk_sdram_cap_a      8.000        64    2.107 ns 169.69 MHz        0
clk_sdram_cap_b      8.000        64    2.147 ns 170.85 MHz        0
clk_tx              12.500      1482    4.277 ns 121.61 MHz        0
```

`make signoff-hold-seeds` passes on all four seeds (worst slack 0.317 ns
on seed 4, a cache bank address), and the crossing check passes on
seeds 4 and 2 (worst bus skew 0.770 and 0.890 ns). Seed 4's fixed-phase
hops:

```
cap_a    sdram    phase       32      4.306  1.645  sdram_a.dq_word <- sdram_a.dq_pad[30].pad$IOL
cap_b    sdram    phase       32      5.481  1.607  sdram_b.dq_word <- sdram_b.dq_pad[10].pad$IOL
sdram    cap_a    phase       32      2.131  3.732  sdram_a.write_half.dq_out_half <- sdram_a.dq_out_q
sdram    cap_a    phase       32      1.381  3.802  sdram_a.write_half.enable[].half.q <- sdram_a.dq_hiz_s
worst bus skew: 0.770 ns of 9.524 ns, link_tx.fifo
verdict: PASS
```

`make bit SEED=4` packs seed 4 into a bitstream. The two misses are a
single endpoint each, both on paths of logic depth rather than
distance:

```
seed 3  clk_core  -0.180 ns  10 cells  u_parser.read_side -> h_ctu -> ... -> pp_busy
seed 1  clk_sdram -0.100 ns   9 cells  sdram_a.word_valid -> ... -> response_queue.wr_push
```

The parser's CTU look-ahead was already within 0.6 ns of 112 MHz on a
round-D seed, and the read-word push of the SDRAM channel also limits
grade 7 (below). Neither was changed.

The picture below is seed 4 of 4c8fb41.

![placement](pnr_full_fourth.png)

The colours are those of the earlier records: caches red, lanes orange,
derivation green, scheduler, collector and CTU store blue, store manager
and SDRAM channels purple, link cyan.

## Other attempts

- The heap placer (`--placer heap`) on a round-A netlist gave no better
  estimate than the static placer and took longer; it was not routed.
- Loose regions for four control units (store manager, collector,
  scheduler, parser with register file) did not legalise in 20 minutes
  and were dropped again.

## Grade 7

The grade-7 build (`LANES=8 GRADE=7`, the core clock at 95 MHz in the
run's own copy of the LPF) was synthesized from 223f7d0 and packed into
67,423 TRELLIS_COMB (80 %), 62,685 TRELLIS_FF (74 %), 150 DP16KD and 82
MULT18X18D, against 65,378, 59,902, 150 and 73 for grade 8 with seven
lanes. Five placements of that netlist were tried, and none reached
routing:

| Placer | Floorplan | Result |
|---|---|---|
| static | `constr/sbm.floorplan` (earlier netlist, 82,045 cells) | strict legalisation had not finished after 50 minutes; stopped |
| static | none | strict legalisation of 81,971 cells had not finished after 58 minutes; stopped |
| heap (same arguments otherwise, run by hand) | none | `ERROR: Unable to find legal placement for cell 'core.u_costing.lane[3].u_lane.job_second_TRELLIS_FF_Q' of type 'TRELLIS_FF' after 3146881 attempts` |
| heap, `--placer-heap-cell-placement-timeout 32` | none | `ERROR: Unable to find legal placement for cell 'core.u_costing.u_scheduler.hold_aff_TRELLIS_FF_Q' of type 'TRELLIS_FF' after 786721 attempts` |
| heap, `--placer-heap-cell-placement-timeout 1` (25,175,040 attempts a cell) | none | still in its initial placement after 55 minutes; stopped |

Both flip-flops that the heap placer could not place take a clock
enable and a synchronous reset driven by logic. With the logic-driven
resets moved off LSR (round F), the grade-7 netlist of 4c8fb41 (68,475
TRELLIS_COMB, 82 %; 62,700 TRELLIS_FF, 75 %) placed with the flow's
static placer and floorplan in the same time as grade 8, and seed 1
routed in 1,630 s of router1. It meets the core clock and misses the
sdram clock:

```
clock               period endpoints worst slack       fmax  failing
clk_core            10.526    112794    0.237 ns  97.19 MHz        0
clk_rx              12.500      1845    2.553 ns 100.53 MHz        0
clk_sdram            8.000      3914   -0.438 ns 118.51 MHz       11
clk_sdram_cap_a      8.000        64    2.096 ns 169.38 MHz        0
clk_sdram_cap_b      8.000        64    1.668 ns 157.93 MHz        0
clk_tx              12.500      1482    2.236 ns  97.43 MHz        0

failing endpoints of clk_sdram, by launch and capture unit
   count    worst  launch -> capture
       6   -0.438  sdram_b -> sdram_b
       1   -0.256  sdram_a -> sdram_a.response_queue
       4   -0.213  sdram_a -> sdram_a
```

The worst path is channel B's command choice, ten cells within six
columns and five rows: 2.12 ns of logic and 6.31 ns of routing through
eight LUTs, from a pending-bank register into the command registers. The
others are channel A's read-word push into its response queue (nine
cells). These are paths of logic depth that grade 7's slower LUTs and
routing no longer fit into 8 ns; the sdram clock of grade 8 has 0.148
and 0.755 ns of slack on round F's meeting seeds. The hold check passes on this
placement (worst 0.363 ns) and so does the crossing check (worst bus
skew 0.810 ns), run with the run's own LPF.

Seeds 2 to 4 of the same netlist ran afterwards, beside CI. Seed 2
routed in 3,414 s and misses both clocks, the sdram clock by more:

```
clock               period endpoints worst slack       fmax  failing
clk_core            10.526    112794   -0.236 ns  92.92 MHz        2
clk_sdram            8.000      3914   -1.717 ns 102.91 MHz       55

failing endpoints of clk_sdram, by launch and capture unit
   count    worst  launch -> capture
      16   -1.717  sdram_a -> sdram_a.response_queue
      33   -0.932  sdram_a -> sdram_a
       6   -0.535  sdram_b -> sdram_b
```

Seeds 3 and 4 were still routing after an hour (27,000 and 42,000
overused wires) and were stopped when this record was written. The
grade-7 image is therefore not built.

## Not checked

- Of round E, only seed 2 was signed off for crossings and packed; the
  hold check passed on seeds 2, 3 and 4 (seed 1 has no routed design).
  Of round F, seeds 4 and 2 were signed off for crossings, all four
  for hold, and seed 4 was packed.
- The routed designs were not simulated; the netlist run of
  `make top-gate` uses the synthesized netlist, without routing delays.
- Placement regions for the control units were not tried again after
  the fourth run's loose boxes.
- The capture phases and board figures are the assumed ones of the SDRAM
  and link budgets; nothing here was measured on a board.
