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

The table below lists the routed runs. Seed 1 at 3976a26 has the same
RTL as the merge of round 1.

| Netlist | Seed | Router | core (105 MHz) | sdram (125 MHz) | Failing core endpoints |
|---|---|---|---|---|---|
| 38ebfbe (second run) | 1 | router1 | 62.55 MHz | 113.87 MHz | 2,947 |
| e593770, reset copies only | 1 | router2 | 49.90 MHz | 93.86 MHz | 10,689 |
| round 1 without the costing block | 1 | router2 | 53.25 MHz | 133.85 MHz | 8,521 |
| 3976a26, round 1 | 1 | router1 | 85.60 MHz | 138.03 MHz | 72 |
| 3976a26, round 1 | 2 | router1 | 80.24 MHz | 133.55 MHz | 737 |

The utilization of 3976a26 after packing is listed below. The boundary
registers added about 7,500 flip-flops.

| Resource | 38ebfbe | 3976a26 |
|---|---|---|
| TRELLIS_COMB | 63,348 (75 %) | 67,500 (80 %) |
| TRELLIS_FF | 46,433 | 53,948 |
| DP16KD | 150 | 150 |
| MULT18X18D | 75 | 73 |

![placement](pnr_full_third.png)

The colours are those of the earlier records: caches red, lanes orange,
derivation green, scheduler, collector and CTU store blue, store manager
and SDRAM channels purple, link cyan.

## Cause of the remaining misses

At 3976a26 the worst path of seed 1 is inside the scheduler, from the
slot-use flags through the promise decision into the clock enables of
`promise_slot` (13 cells, -2.16 ns at 105 MHz):

```
failing endpoints of clk_core, by launch and capture unit
   count    worst  launch -> capture
      71   -2.158  core.u_costing -> core.u_costing
       1   -0.067  core.u_parser -> core.u_parser
```

Seed 2 of the same netlist fails in the lane's task intake (the phase
decode, issue and intake move, 7 cells, -2.94 ns), the parser's sequence
compare (-2.11 ns) and the synchronized ready of channel A into the
store manager's issue logic (-0.68 ns). The same classes appear on
every seed, in a different order, because the static placer's result
varies widely with the seed: the placer's own estimate ranged from 54 to
71 MHz on seeds 1 to 3 of one netlist.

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

On seed 1 at 3976a26 the hold check passes on every clock (worst
0.359 ns). The crossing check fails on channel A's fixed-phase hops,
which nextpnr does not time:

```
cap_a    sdram    phase       32     -0.769  2.164  sdram_a.dq_word <- sdram_a.dq_pad[2].pad$IOL
sdram    cap_a    phase       32     -0.355  5.640  sdram_a.write_half.dq_out_half <- sdram_a.dq_out_q
sdram    cap_a    phase       32     -1.072  6.297  sdram_a.write_half.enable[].half.q <- sdram_a.dq_hiz_s
```

Channel A's 32 DQ pins spread over 66 columns of the top edge, and the
placer put `dq_word` anywhere between x 2 and 92 and y 4 and 89. The
floorplan `constr/sbm.floorplan` now holds channel A's DQ-side registers
in a strip beside those pins (`FLOORPLAN=constr/sbm.floorplan`).
