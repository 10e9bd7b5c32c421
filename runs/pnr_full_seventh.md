# Seventh full-size place and route, grades 8 and 7

## Cause and fix

The sixth run (`pnr_full_sixth.md`) left grade 8 open on channel A's
calibration sequencer. Round M (dbb718d) missed the sdram clock on
every routed seed, inside the sequencer and from the channel's reset
copy to registers at the DQ pins. Two changes went into round N, each
taken from round M's routed netlists:

- cbde9f8: each DELAYF move decision is one register beside the
  sequence, so the 32 move registers at the pins see only two flags
  and the plane mask (round M seed 4, -2.345 ns).
- 89829e6: the write word (`dq_out_q`) and the move registers
  (`delay_move`) have no reset. Both follow a reset register within a
  clock, and the reset copy had fanned out along the DQ pins (round M
  seeds 1 and 3, -0.229 and -0.252 ns).

In the stand-in sign-off trial (`make mem-signoff-trial`) 89829e6
reached 143.3 MHz on the sdram clock.

Every run used nextpnr-ecp5 with `--placer static --router router1
--threads 2` against `constr/sbm.lpf` and the floorplan. The grade-7
runs use their folder's copy of the LPF with the core clock at 95 MHz.
Figures are those of `flow/signoff/setup.py`.

## Round N (89829e6)

The grade-8 runs are those of the release rebuild (`release_1_0.md`),
which started from an empty build folder; the grade-7 runs ran beside
them in another checkout of the same commit.

| Grade, seed | core | sdram | Placement (SA), routing | Result |
|---|---|---|---|---|
| 8, 1 | 116.66 MHz | 118.51 MHz | 586 s, 2,197 s | sdram missed by 0.438 ns (1 endpoint) |
| 8, 2 | 119.60 MHz | 135.76 MHz | 525 s, 1,284 s | every clock met |
| 8, 3 | 110.04 MHz | 123.99 MHz | 640 s, 2,041 s | sdram missed by 0.065 ns (1 endpoint) |
| 8, 4 | 115.17 MHz | 137.87 MHz | 541 s, 1,477 s | every clock met; hold and crossings pass |
| 7, 1 | none | none | stopped after 80 min | still in strict legalisation |
| 7, 2 | 103.89 MHz | 123.62 MHz | 818 s, 3,258 s | sdram missed by 0.089 ns (2 endpoints) |
| 7, 3 | none | none | failed | no legal placement |
| 7, 4 | 94.34 MHz | 102.82 MHz | 652 s, 2,667 s | core missed by 0.074 ns, sdram by 1.726 ns (1 endpoint each) |

Grade 8 is closed on seeds 4 and 2, with hold on all four seeds and
crossings on seeds 4 and 2. Grade 7 routed for the first time since the
receiver and the calibration were merged (71,946 TRELLIS_COMB, 86 %):
seeds 2 and 4 finished routing in 54 and 44 minutes. Every clock other
than those in the table met on every routed seed.

All five sdram misses are one path family: from a register of the
channel's pending slot, through the calibration's accept
(`cal_load = cal_request && !pend_valid`), into the sequencer. On
grade-8 seed 1 and grade-7 seed 4 the accept's term was merged into a
LUT beside the DQ pins that also takes the registered read-valid flag,
and went on to the 32 per-bit flags, which the accept cleared:

```
worst clk_sdram sdram_a -> sdram_a.calibrate: -0.438 ns, 6 cells
    sdram_a.traffic_LUT4_B_D_TRELLIS_FF_Q               X105/Y36  (pending slot)
    sdram_a.calibrate.done_..._LUT4_C                    X87/Y36
    sdram_a.word_valid_TRELLIS_FF_DI_Q_LUT4_C_B_LUT4_C   X64/Y5    (beside the DQ pins)
    sdram_a.calibrate.bit_flags_..._LUT4_B               X64/Y28
    sdram_a.calibrate.bit_flags_..._LUT4_Z_22            X65/Y55
    sdram_a.calibrate.bit_flags_..._TRELLIS_FF_Q         X65/Y55
```

On grade-8 seed 3 and grade-7 seed 2 the path is four cells long, the
accept LUT and one more, into the enable of a sequencer register. The
grade-7 core miss is in window cache 0's fill: the start row's select,
then a 12-bit subtraction on a carry chain (`{row, 7'd0} - 32`), into
the first request row.

```
worst clk_core core.u_costing -> core.u_costing: -0.074 ns, 8 cells
    core.u_costing.cache[0].u_cache.fill.ahead_row_TRELLIS_FF_Q_2
    core.u_costing.cache[0].u_cache.fill.start_row_LUT4_Z_3
    ...req_unclamped_..._CCU2C_...   (four carry cells)
    core.u_costing.cache[0].u_cache.fill.req_picture_row_TRELLIS_FF_Q_2
```

## Fixes for the next round

- ec72196: the per-bit flags are cleared when the delays load, not on
  the accept; each walk already shifts all 32 out. A simulation check
  reports flags not clear at a tap's read, and a new mem-plant row (a
  walk that rotates the flags) trips it.
- 5d54d36: the fill target's first row comes from a 16-entry table of
  the start row, so no carry chain follows the select. Proven
  equivalent to the earlier text by `flow/equiv/equiv_seq.sh`.

In the stand-in trial 5d54d36 reached 165.15 MHz on the sdram clock,
and the trial's hold and crossing checks passed.

## Round O (5d54d36)

| Grade, seed | core | sdram | Result |
|---|---|---|---|
| 8, 1 | 125.27 MHz | 138.08 MHz | every clock met |
| 8, 2 | 100.35 MHz | 121.46 MHz | core missed by 0.441 ns (3 endpoints), sdram by 0.233 ns (13) |
| 8, 3 | 117.12 MHz | 115.18 MHz | sdram missed by 0.682 ns (8 endpoints) |
| 8, 4 | 117.00 MHz | 141.64 MHz | every clock met |
| 7, 1 | 90.95 MHz | 113.66 MHz | core missed by 0.469 ns (2), sdram by 0.798 ns (4); SA placement 731 s, routing 3,148 s |
| 7, 2 | none | none | no legal placement |
| 7, 3 | none | none | no legal placement |
| 7, 4 | none | none | stopped in strict legalisation when the session's runs ended |

Grade 8 met every clock on seeds 4 and 1, with the sdram clock at
141.64 and 138.08 MHz. Hold and crossings were not run on round O, so
release 1.0 stays at 89829e6. The misses left:

- Grade-8 seed 3: the accept path into sequencer registers enabled by
  it (4 cells, -0.682 ns), the path that ec72196 did not change.
- Grade-8 seed 2: the channel's reset copy to registers at the pins
  and in the sequencer (-0.233 ns), and window cache 0's fill from the
  start row into the request row register (-0.441 ns, 9 cells). Synthesis
  still puts a carry chain there, for the `req_unclamped + 1` of the
  same register's other input, so the table of 5d54d36 did not remove
  it.
- Grade-7 seed 1: the clocks unit's reset into the channels' reset
  copies (-0.798 ns) and the parser's flush event into the scheduler
  (-0.469 ns).

Next steps, not yet taken: register the accept inside the sequencer
(tried at unit level only: mem-cal-test, mem-test, top-cal-high within
the 60 us bound and the stand-in trial pass, and a simulation check of
a second accept in the next clock trips on a planted fault), and give
the fill's request row its first value from registers loaded a clock
before the select.

The picture is grade-7 seed 4 of round N, the first grade-7 placement
of this design that finished routing, in the colours of the earlier
records.

![placement](pnr_full_seventh.png)
