# Third full-size place and route, grade 8, seven lanes

## What was run

The second run (`pnr_full_second.md`, commit 38ebfbe) routed at
62.55 MHz on the core clock. Its routed netlist and SDF were read with
the new setup report (`flow/signoff/setup.py`), which lists every
failing endpoint by launch and capture unit instead of nextpnr's one
path per clock. It found 2,947 core endpoints failing in 19 unit pairs
and 27 sdram endpoints, nearly all on paths that crossed a unit
boundary through logic at both ends.

Two rounds of fixes followed, each placed and routed as the whole design
with nextpnr-ecp5 0.11 (`--placer static --threads 2`, router1 unless
stated) against `constr/sbm.lpf`:

- Round 1 registered both ends of every boundary between units (store
  manager and SDRAM channels, parser and register file, costing block,
  derivation block, outbound stream), gave each unit and sub-unit its own
  copy of the domain reset, and brought the store manager, parser,
  scheduler, collector and derivation engine to 140 MHz out of context.
- Round 2 shortened the paths that the round-1 runs still showed inside
  units, judged at 118 MHz so that the design keeps margin from seed to
  seed: the scheduler's promise logic, the lane's task intake, the cache
  fill test, the parser's sequence and count compares and the store
  manager's row and column arithmetic.

## Result

The table below lists the routed runs. The round-1 netlist was built
from ba53af4, the merge of round 1; later commits up to 3976a26 change
the flow and documents only.

| Netlist | Seed | Router | core (105 MHz) | sdram (125 MHz) | Failing core endpoints |
|---|---|---|---|---|---|
| 38ebfbe (second run) | 1 | router1 | 62.55 MHz | 113.87 MHz | 2,947 |
| e593770, reset copies only | 1 | router2 | 49.90 MHz | 93.86 MHz | 10,689 |
| round 1 without the costing block | 1 | router2 | 53.25 MHz | 133.85 MHz | 8,521 |
| ba53af4, round 1 | 1 | router1 | 85.60 MHz | 138.03 MHz | 72 |
| ba53af4, round 1 | 2 | router1 | 80.24 MHz | 133.55 MHz | 737 |
| ba53af4, round 1, DQ strip | 1 | router1 | 82.31 MHz | 147.56 MHz | 549 |
| 2172d59, round 2 | 1 | router1 | 85.81 MHz | 128.12 MHz | 293 |
| 2172d59, round 2 | 2 | router1 | 84.58 MHz | 146.39 MHz | 137 |
| 2172d59, round 2 | 3 | router1 | 95.68 MHz | 146.93 MHz | 29 |
| 2172d59, round 2 | 4 | router1 | 73.71 MHz | 149.59 MHz | 553 |

The four seeds of 2172d59 ran side by side with `make pnr-seeds`, which
now places with the DQ strip (`FLOORPLAN=constr/sbm.floorplan`). The rx,
tx, capture and reference clocks are met on every run. Seed 3 is now the
committed seed (`SEED ?= 3`). Its routing took 1,640 s of router1.

The utilization after packing is listed below. The boundary registers
added about 8,000 flip-flops.

| Resource | 38ebfbe | ba53af4 | 2172d59 |
|---|---|---|---|
| TRELLIS_COMB | 63,348 (75 %) | 67,500 (80 %) | 66,804 (80 %) |
| TRELLIS_FF | 46,433 | 53,948 | 54,444 |
| DP16KD | 150 | 150 | 150 |
| MULT18X18D | 75 | 73 | 73 |

The picture below is seed 3 of 2172d59.

![placement](pnr_full_third.png)

The colours are those of the earlier records: caches red, lanes orange,
derivation green, scheduler, collector and CTU store blue, store manager
and SDRAM channels purple, link cyan.

## Cause of the remaining misses

After round 1 the worst paths of ba53af4 sat inside units: the
scheduler's promise decision on seed 1 (13 cells, -2.16 ns at 105 MHz),
and on seed 2 the lane's task intake (7 cells, -2.94 ns), the parser's
sequence compare (-2.11 ns) and the synchronized ready of channel A into
the store manager (-0.68 ns). Round 2 removed each of those paths, and
seed 3 of 2172d59 now misses by 0.93 ns in 29 endpoints:

```
clk_core             9.524    108316   -0.927 ns  95.68 MHz       29
   count    worst  launch -> capture
      27   -0.927  core.u_parser -> core.u_parser
       2   -0.193  core.u_costing -> core.u_costing
```

The parser path runs from its slot register through the drop and busy
decisions and a carry chain into a clock enable, 11 cells. The other
seeds fail on the next layer of the same kind, each placed differently:
the lane's intake move from the issue decision (seed 2, -2.30 ns, 7
cells), the cache fill's target test (seed 1, -2.13 ns, 9 cells), the
parser's take decision (seed 4, -4.04 ns, 9 cells), a derivation engine
hit test and the store manager's column arithmetic (-0.51 and
-0.47 ns). Every unit meets 140 MHz alone, so what is left is logic of 7
to 11 cells that the whole die stretches by 40 to 60 %. The static
placer's result also varies widely: its estimate for the four seeds of
2172d59 ranged from 52 to 75 MHz, and the routed figures from 73.71 to
95.68 MHz.

## Routers and regions

router2 on two threads routed the reset-copy netlist in 531 s, against
887 s for router1 on the second run, but on three placements of the
round-1 netlists its overuse rose from about 4,000 to between 11,000
and 17,000 wires by iteration 30, and those runs were stopped. The flow
routes with router1 again.

Placement regions for five control units (store manager, collector,
scheduler, parser and register file, boxes of 20 by 18 to 28 by 25
tiles) did not finish legalisation in 20 minutes on two seeds, and
were dropped.

## Hold and crossings

The hold check passes on every clock of ba53af4 seed 1 and of 2172d59
seeds 1 to 4, with a worst slack of 0.304 ns (seed 4) and 0.359 ns on
the committed seed. On ba53af4 seed 1 the crossing check failed on
channel A's fixed-phase hops, which nextpnr does not time:

```
cap_a    sdram    phase       32     -0.769  2.164  sdram_a.dq_word <- sdram_a.dq_pad[2].pad$IOL
sdram    cap_a    phase       32     -0.355  5.640  sdram_a.write_half.dq_out_half <- sdram_a.dq_out_q
sdram    cap_a    phase       32     -1.072  6.297  sdram_a.write_half.enable[].half.q <- sdram_a.dq_hiz_s
```

Channel A's 32 DQ pins spread over 66 columns of the top edge, and the
placer had put `dq_word` anywhere between x 2 and 92 and y 4 and 89. The
floorplan `constr/sbm.floorplan` holds channel A's DQ-side registers in
a strip beside those pins. With it the crossing check passes on seed 3
of 2172d59:

```
cap_a    sdram    phase       32      5.319  1.646  sdram_a.dq_word <- sdram_a.dq_pad[10].pad$IOL
sdram    cap_a    phase       32      0.991  3.888  sdram_a.write_half.dq_out_half <- sdram_a.dq_out_q
sdram    cap_a    phase       32      1.652  3.952  sdram_a.write_half.enable[].half.q <- sdram_a.dq_hiz_s
verdict: PASS
```

Seeds 1, 2 and 4 of 2172d59 pass the crossing check too.

## Bitstream

The flow's `make bit` takes its input from a passing place-and-route
stage only, so it makes no bitstream from these runs. ecppack packed
seed 3's routed configuration by hand into a 1.75 MB compressed
bitstream without error, which shows the routed design is complete.
It misses the core clock and is not a release image.

## Not checked

No run was made at grade 7, and the gate-level smoke case was not run.
Commit 743be15 reorders three wire declarations in the scheduler so
that Icarus elaborates it. A Yosys equivalence check of the scheduler
between 2172d59 and 743be15 proves all 5,666 points, and fails on a
planted difference, but 743be15 synthesizes to 51 more LUTs, so the
figures above belong to 2172d59's netlist and were not repeated.
