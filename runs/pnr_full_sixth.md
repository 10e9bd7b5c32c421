# Sixth full-size place and route, grades 8 and 7

## Cause and fix

Round H (`pnr_full_fifth.md`) closed both grades before the trained
link receiver and the calibrated SDRAM read capture were merged. The
receiver added nine DELAYF and IDDR71B lanes and a trainer, and each
SDRAM channel a calibration sequencer with its per-bit state in
registers. Round I placed that design (RTL of f9b69b4, flow of
4f29e8d). Grade 8 grew from 66,659 to 72,294 TRELLIS_COMB (86 %) and
grade 7 to 74,481 (89 %). The channel grew from 657 to 1,959 LUT4 and
the trainer took about 1,250 LUT4, 189 CCU2C and 868 flip-flops.

- Grade 7 found no legal placement. The static placer failed on seed 4
  ("Unable to find legal placement for all cells, design is probably
  at utilisation limit"), the HeAP placer failed on the same seed after
  10,001 attempts at one flip-flop, and seed 1 was still legalising
  when the run was stopped.
- Grade 8 placed, but router1 still had 59,000 to 69,000 overused arcs
  on seeds 1, 2 and 4 after 636,000 to 688,000 iterations when the runs
  were stopped, with its batch times rising.

The calibration then kept its per-bit runs in a 32-word distributed
RAM walked one bit per clock (channel 1,950 to 1,074 LUT4 alone), and
the trainer kept one common tap count and its eye figures in
distributed RAM (1,551 to 1,002 LUT4). Round J placed that design
(4b78f7e): 69,763 TRELLIS_COMB (83 %) on grade 8 and 71,950 (86 %) on
grade 7.

Round J's grade-8 runs routed, but three of four missed the sdram clock
in the calibration sequencer, which the earlier out-of-context runs had
not shown. Its cells were split between channel A's pins on the top
edge and the middle of the die. The fixes below went in one by one,
each found in the routed netlist of the round before and tried in the
stand-in sign-off trial (`make mem-signoff-trial`) where it could be.

| Round | Commit | Change |
|---|---|---|
| J | 4b78f7e | slimmer calibration and trainer |
| K | 99fdf75 | the scheduler's restart fix; the 32 move registers fed from a local register; stopped during placement when the next fixes came |
| L | ea440da | the failed-store burst gate; a bit's run written back a clock after its registered read; the moves decided from registered walk-end and last-tap flags |
| M | dbb718d | the sequence takes walk end and last tap from the same flags, so synthesis shares no compare with the move logic; read words registered into the sequencer; no reset on the packed low word |
| next | cbde9f8 | each move decision one register beside the sequence; not placed |

Every run used nextpnr-ecp5 with `--placer static --router router1
--threads 2` against `constr/sbm.lpf` and the floorplan, unless a row
says otherwise. The grade-7 runs use their folder's copy of the LPF
with the core clock at 95 MHz. Figures are those of
`flow/signoff/setup.py`, which applies the documented exceptions.

## Round J (4b78f7e)

| Grade, seed | core | sdram | Placement, routing | Result |
|---|---|---|---|---|
| 8, 1 | 116.63 MHz | 125.13 MHz | 757 s, 2,308 s | every clock met (sdram slack 0.008 ns) |
| 8, 2 | 133.67 MHz | 107.18 MHz | 669 s, 3,570 s | sdram missed by 1.330 ns (33 endpoints) |
| 8, 3 | 125.22 MHz | 111.09 MHz | 620 s, 1,817 s | sdram missed by 1.002 ns (32 endpoints) |
| 8, 4 | 126.44 MHz | 113.78 MHz | 631 s, 3,781 s | sdram missed by 0.789 ns (25 endpoints) |
| 7, 1 | none | none | stopped after 45 min | still in strict legalisation |
| 7, 2 | none | none | stopped after 45 min | still in strict legalisation |
| 7, 3 | none | none | failed | no legal placement |
| 7, 4 | none | none | 862 s, stopped at 3,935 s | 60,552 overused arcs left when stopped |

Every failing endpoint lay in channel A's or B's calibration sequencer.
Seed 3, for example:

```
worst clk_sdram sdram_a.calibrate -> sdram_a.calibrate: -1.002 ns, 11 cells
    sdram_a.calibrate.walk_TRELLIS_FF_Q_3
    sdram_a.calibrate.done_..._CCU2C_S1_CIN_CCU2C_COUT_CIN_CCU2C_COUT$CCU2_COMB0
    ...
    sdram_a.calibrate.delay_move_TRELLIS_FF_Q_1
```

Seed 4 missed on the walk's read, update and write back of the run RAM
(`run_address` through `runs.0.3$DPRAM_COMB2` to `runs.0.2$RAMW_SLICE`,
9 cells), and seed 2 on the read of the register bus's bit index into
the same RAM.

Grade 7 was tried further on round J's netlist:

| Attempt | Result |
|---|---|
| HeAP placer, seeds 1 and 2 | "Unable to find legal placement" at the start of the analytic placer |
| HeAP, seed 1, no floorplan | passed that point, then failed the same way |
| HeAP, seed 1, `--placer-heap-beta` 0.95 and 0.98 | failed the same way |
| static placer, seed 1, no floorplan | still in strict legalisation after 45 min, stopped |
| synthesis without `-nowidelut` (RTL of 99fdf75) | 72,197 TRELLIS_COMB against 71,950, no gain, not placed |

## Round L (ea440da)

Grade 8 uses 69,793 TRELLIS_COMB (83 %) and 63,016 TRELLIS_FF (75 %),
grade 7 71,961 (86 %) and 65,799 (78 %).

| Grade, seed | core | sdram | Placement, routing | Result |
|---|---|---|---|---|
| 8, 1 | 119.29 MHz | 102.87 MHz | 699 s, 2,354 s | sdram missed by 1.721 ns (2 endpoints) |
| 8, 2 | 123.26 MHz | 99.85 MHz | 584 s, 1,439 s | sdram missed by 2.015 ns (2 endpoints) |
| 8, 3 | 121.29 MHz | 97.55 MHz | 559 s, 2,801 s | sdram missed by 2.251 ns (22 endpoints) |
| 8, 4 | 117.32 MHz | 111.17 MHz | 711 s, 5,729 s | sdram missed by 0.995 ns (1 endpoint) |
| 7, 1 | none | none | 827 s, stopped at 1,659 s | 135,519 overused arcs left when stopped |
| 7, 4 | none | none | 707 s, stopped at 1,818 s | 67,344 overused arcs left when stopped |
| 7, 2 | placement only | | 818 s | legal placement (`--no-route`) |

On every failing seed the worst path ran from the sequence's state
through a LUT of the last-tap compare that synthesis shared with the
move logic. On seed 2 the placer put that LUT at X58/Y26, 46 rows from
the sequence at X85/Y73:

```
worst clk_sdram sdram_a.calibrate -> sdram_a.calibrate: -2.015 ns, 7 cells
    sdram_a.calibrate.fetch_valid_..._TRELLIS_FF_CE_1_Q_TRELLIS_FF_Q_1   X86/Y72
    sdram_a.calibrate.tap_end_LUT4_D_Z_LUT4_Z_D_LUT4_Z                 X85/Y73
    sdram_a.calibrate.tap_end_LUT4_D_Z_LUT4_Z                          X58/Y26
    sdram_a.calibrate.done_..._LUT4_Z_5                                X85/Y74
    sdram_a.calibrate.fetch_valid_..._TRELLIS_FF_CE_Q_TRELLIS_FF_Q     X85/Y74
```

Seed 1 also missed by 0.184 ns from the channel's packing into the
sequencer's word count, and seed 3 by 0.295 ns from the channel's reset
copy to the 32 bits of the packed low word. The core, rx and tx clocks
met on every grade-8 seed of rounds J and L (core 116.6 to 133.7 MHz).
Grade 7 placed legally on all three seeds of round L, which round J's
netlist had not.

## Round M (dbb718d)

Grade 8 uses 69,795 TRELLIS_COMB (83 %) and 63,082 TRELLIS_FF (75 %).
Seeds 4 and 1 were also routed with router2 beside router1, and both
router2 runs were stopped when their overuse grew from iteration to
iteration (18,399 to 22,434 wires on seed 4 by iteration 17).

| Grade, seed | core | sdram | Placement, routing | Result |
|---|---|---|---|---|
| 8, 1 | 115.15 MHz | 106.25 MHz | 551 s, 3,344 s | sdram missed by 1.412 ns (11 endpoints) |
| 8, 2 | none | none | 3,117 s of routing when stopped | 31,548 overused arcs left |
| 8, 3 | 133.33 MHz | 120.58 MHz | 574 s, 3,331 s | sdram missed by 0.293 ns (6 endpoints) |
| 8, 4 (committed) | 130.17 MHz | 96.67 MHz | 625 s, 1,958 s | sdram missed by 2.345 ns (3 endpoints) |
| 7, 4 | none | none | stopped | still in strict legalisation after 35 minutes |

Seed 4 missed through a LUT that synthesis again shared between the
sequence and the move registers, now the term of walk end and last
tap, which the placer pulled toward the DQ pins:

```
clock               period endpoints worst slack       fmax  failing
clk_core             9.524    111405    1.842 ns 130.17 MHz        0
clk_rx              12.500      4145    3.664 ns 113.17 MHz        0
clk_sdram            8.000      5630   -2.345 ns  96.67 MHz        3
clk_sdram_cap_a      8.000        96    1.933 ns 164.83 MHz        0
clk_sdram_cap_b      8.000        96    1.823 ns 161.89 MHz        0
clk_tx              12.500      1482    4.598 ns 126.55 MHz        0

worst clk_sdram sdram_a.calibrate -> sdram_a.calibrate: -2.345 ns, 7 cells
    sdram_a.calibrate.fetch_valid_..._TRELLIS_FF_CE_1
    sdram_a.calibrate.tap_end_LUT4_C_Z_LUT4_Z_D_LUT4_Z_1
    sdram_a.calibrate.tap_end_LUT4_C_Z_LUT4_Z
    sdram_a.calibrate.done_TRELLIS_FF_Q_CE_LUT4_Z_C_LUT4_C_Z_LUT4_Z_2
    sdram_a.calibrate.fetch_valid_..._TRELLIS_FF_CE_Q_TRELLIS_FF_Q
worst clk_sdram sdram_a -> sdram_a.calibrate: -0.644 ns, 6 cells
```

cbde9f8 makes each move decision a register of its own beside the
sequence, so the 32 move registers see only two flags and the plane
mask. In the stand-in sign-off trial it reaches 150.9 MHz on the sdram
clock. It is the next round and was not placed. Holding the sequencer
in a placement region beside channel A's pins is the fallback.

Seeds 1 and 3 also missed from the channel's reset copy, now to its
output registers at the DQ pins (`dq_out_q`, -0.229 ns on seed 1) and
into the sequencer (-0.252 ns on seed 3), both over two cells, because
the channel's cells spread from its pins on the top edge toward the
store manager. A reset copy beside the pins, or a placement region for
the sequencer and the channel's reset copy, belongs in the next round.

`ecppack` packed seed 4's configuration, although the seed misses the
sdram clock. The picture `pnr_full_sixth.png` is grade-8 seed 4 of
round M.

## Not checked

- No seed of rounds L or M met every clock, so hold and the crossing
  check were not run on them and no bitstream was made by `make bit`.
- The grade-7 runs of rounds L and M were stopped before routing ended,
  so no grade-7 clock was measured on the current design.
- Round K (99fdf75) was stopped during placement when the fixes of
  round L were ready.
- `make release` was not run on an empty build folder for this design.
