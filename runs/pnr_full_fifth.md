# Fifth full-size place and route, grades 8 and 7

## Cause and fix

After the fourth run (`pnr_full_fourth.md`, round F at 4c8fb41) two of
four grade-8 seeds missed by one endpoint each (channel A's read-word
push, the parser's CTU look-ahead), and the grade-7 build missed its
sdram clock by 0.438 ns on eight LUT levels of the SDRAM command
choice. Round G made the following changes.

- SDRAM channel: the bank state and spacing counters take each command
  a clock later, from registered command flags, and no command issues
  in that clock; the command choice reads registered pending-bank flags
  only. The read-word flags and the response queue's push are set a
  clock ahead into registers. Four simulation checks cover the rules
  this rests on (07b3a84, 4a85e1b).
- Parser: the CTU and reference counts computed in one block whose
  header fields enter at the last multiplexer, 3 LUT levels from the
  head select instead of 6, proven equivalent (90fa49e).
- Collector: the round-robin lane choice decided per lane in parallel,
  proven equivalent at seven and eight lanes (7cbdb1a).
- Synthesis: the five control units (both SDRAM channels, parser,
  collector, scheduler, store manager) mapped as modules of their own
  (bea41ee, deff525). ABC9 maps a module against its own longest path
  and relaxes every shorter one up to it, so inside the flat design the
  units' decision logic had been mapped up to nine LUT levels deep
  behind the derivation engines' arithmetic. A trial synthesis of the
  kept units gave these LUT depths into their flip-flops, against the
  flat netlist of 4c8fb41:

| Unit | Deepest, flat (4c8fb41) | Deepest, kept apart |
|---|---|---|
| SDRAM channel A | 9 | 6 |
| Parser | 9 | 7 |
| Collector | 11 | 9 |
| Scheduler | 9 | 6 |

Against round F the netlist has 1,151 more flip-flops and 295 more
TRELLIS_COMB. The new SDRAM flags account for about ten flip-flops, and the
rest came with the kept hierarchy, across whose boundaries synthesis no
longer merges equal registers (not traced register by register).

Each netlist was placed and routed whole with nextpnr-ecp5
(`--placer static --router router1 --threads 2`) against
`constr/sbm.lpf` and the floorplan, four grade-8 and three grade-7
seeds side by side. The grade-7 runs use their folder's copy of the LPF
with the core clock at 95 MHz.

## Round G results (f2d1541)

The RTL and flow of f2d1541 are those of deff525. Grade 8 uses 66,651
TRELLIS_COMB (79 %), 61,068 TRELLIS_FF (73 %), 150 DP16KD and 73
MULT18X18D; grade 7 uses 68,807 (82 %), 63,850 (76 %), 150 and 82.

| Grade, seed | core | sdram | Router1 | Result |
|---|---|---|---|---|
| 8, 1 | 123.30 MHz | 174.49 MHz | 1,837 s | every clock met |
| 8, 2 | 124.52 MHz | 165.13 MHz | 2,429 s | every clock met |
| 8, 3 | 127.49 MHz | 165.18 MHz | 1,068 s | every clock met |
| 8, 4 (committed) | 110.00 MHz | 171.06 MHz | 1,651 s | every clock met |
| 7, 1 | 101.93 MHz | 147.12 MHz | 2,493 s | every clock met |
| 7, 2 | 99.62 MHz | 116.90 MHz | 2,072 s | sdram missed by 0.554 ns (1 endpoint) |
| 7, 3 | none | none | over 3,600 s | stopped while routing, 24,000 wires overused |

The grade-8 figures against round F are as follows.

| Seed | core, F | core, G | sdram, F | sdram, G |
|---|---|---|---|---|
| 1 | 111.99 MHz | 123.30 MHz | 123.46 MHz (missed) | 174.49 MHz |
| 2 | 110.80 MHz | 124.52 MHz | 127.36 MHz | 165.13 MHz |
| 3 | 103.05 MHz (missed) | 127.49 MHz | 147.34 MHz | 165.18 MHz |
| 4 | 120.19 MHz | 110.00 MHz | 138.03 MHz | 171.06 MHz |

The routed setup report of seed 4 (`flow/signoff/setup.py`):

```
clock               period endpoints worst slack       fmax  failing
clk_core             9.524    110263    0.433 ns 110.00 MHz        0
clk_rx              12.500      1845    4.771 ns 129.38 MHz        0
clk_sdram            8.000      3922    2.154 ns 171.06 MHz        0
clk_sdram_cap_a      8.000        64    2.359 ns 177.27 MHz        0
clk_sdram_cap_b      8.000        64    1.993 ns 166.47 MHz        0
clk_tx              12.500      1482    4.321 ns 122.26 MHz        0
verdict: PASS
```

Hold passes on all four grade-8 seeds (worst 0.311 ns on seed 3, 0.317
on seed 1, 0.359 on seeds 2 and 4). The crossing check passes on seeds
4 and 3 (worst bus skew 0.908 and 1.607 ns of 8 ns), and `make bit
SEED=4` packs seed 4. On grade-7 seed 1, hold (worst 0.363 ns) and the
crossing check (worst bus skew 1.564 ns) pass with the run's LPF, and
ecppack packs its configuration; these three were run on the folder by
hand, because the tree had moved on to round H.

Grade-7 seed 2 fails on one path of three cells, a reset release:

```
worst clk_sdram sdram_b.reset_control -> sdram_b.done_queue: -0.554 ns, 3 cells
    sdram_b.reset_control.rst_TRELLIS_FF_Q
    sdram_b.block_queue.rd_reset.arst_LUT4_Z
    sdram_b.done_queue.wr_reset.chain_TRELLIS_FF_Q
```

The controller's reset copy reaches every controller register of the
channel and also fed the sdram side of the four crossing queues, whose
reset synchronizers sat away from it. Round H gives the queues a reset
copy of their own (293a8a7). A second report at 135 MHz (sdram) and
102 MHz (core) on the same seed listed only one more path within 8 %:
channel B's bank lookup (pend_bank into the pending burst's hit flag,
6 LUTs, 0.22 ns of slack at 125 MHz), and a lane's multiplier output
(0.49 ns of slack at 95 MHz).

## Round H results (ecddf04)

Round H adds the queues' reset copy (293a8a7) and gives the lane's two
frame loops their own loop variables (ecddf04). Grade 8 uses 66,659
TRELLIS_COMB and 61,070 TRELLIS_FF. Four seeds of each grade ran side
by side.

| Grade, seed | core | sdram | Router1 | Result |
|---|---|---|---|---|
| 8, 1 | 128.14 MHz | 172.74 MHz | 1,477 s | every clock met |
| 8, 2 | 115.47 MHz | 175.59 MHz | 1,656 s | every clock met |
| 8, 3 | 128.01 MHz | 173.22 MHz | 1,184 s | every clock met |
| 8, 4 (committed) | 115.71 MHz | 157.06 MHz | 1,425 s | every clock met |
| 7, 1 | 111.92 MHz | 125.36 MHz | 2,625 s | every clock met (sdram slack 0.023 ns) |
| 7, 2 | 107.37 MHz | 153.99 MHz | 3,358 s | every clock met |
| 7, 3 | 93.25 MHz | 140.37 MHz | 2,694 s | core missed by 0.198 ns (3 endpoints) |
| 7, 4 (committed) | 95.75 MHz | 137.29 MHz | 1,884 s | every clock met (core slack 0.082 ns) |

`make signoff-hold-seeds` passes on all four grade-8 seeds (worst
0.311 ns), the crossing check on seeds 4 and 1 (worst bus skew 0.908
and 1.173 ns, seed 4's fixed-phase slacks at least 1.372 ns), and `make
bit SEED=4` packs seed 4. On grade 7, seed 4 passes hold (worst
0.228 ns) and the crossing check (worst bus skew 0.971 ns) with its
run's LPF, and `make bit GRADE=7 LANES=8 SEED=4` packs it. The picture
`pnr_full_fifth.png` is grade-8 seed 4 of round H.

Grade-7 seed 3 misses on the scheduler's lane choice, eight cells from
its target register through the single-lane test back into the target
registers:

```
worst clk_core core.u_costing -> core.u_costing: -0.198 ns, 8 cells
    core.u_costing.u_scheduler.target1_TRELLIS_FF_Q
    core.u_costing.u_scheduler.target0_LUT4_C
    core.u_costing.u_scheduler.single_LUT4_Z_A_...
    core.u_costing.u_scheduler.target1_TRELLIS_FF_Q_3
```

This path was not changed in round H. Grade 7 thus meets every clock on
three seeds of four, the committed one included, with 0.082 ns of core
slack on that one.

## Not checked

- Grade-7 seed 3 of round G was stopped with 24,000 overused wires
  after 62 minutes of routing, when round H started.
- In round G the crossing check was not run on grade-8 seeds 1 and 2,
  and in round H not on grade-8 seeds 2 and 3 or grade-7 seeds 1 to 3,
  whose hold check was not run either.
