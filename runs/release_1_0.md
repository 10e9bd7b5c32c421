# Release 1.0: grade-8 image at 89829e6, rebuilt on an empty build folder

## Run

`make -j4 -k release` ran from 07:41 to 08:53 UTC on 2026-12-23 (72
minutes) in a clean checkout of 89829e6 whose build folder started
empty, beside the grade-7 runs of round N (`pnr_full_seventh.md`) and
unit tests of later commits. Everything was rebuilt from committed
files: the model and its full-size cases, grade-8 synthesis, place and
route on seeds 1 to 4, the bitstream of the committed seed (4), setup,
hold and crossing sign-off, and the Icarus, coverage, netlist,
calibration, receiver and full-length runs.

89829e6 is round N of the seventh full-size run. Its RTL differs from
round M's (dbb718d) by the registered move decisions of the SDRAM
calibration (cbde9f8) and by two resets removed at channel A's DQ pins
(the write word and the DELAYF move registers).

## Results

| Check | Result |
|---|---|
| setup, grade 8, seed 4 (committed) | every clock met: core 115.17 MHz (0.841 ns), sdram 137.87 MHz (0.747 ns), rx 113.60, tx 127.88, capture A 168.49 and B 167.81 MHz |
| setup, grade 8, seed 2 | every clock met: core 119.60 MHz, sdram 135.76 MHz (0.634 ns) |
| setup, grade 8, seeds 1 and 3 | sdram missed by 0.438 and 0.065 ns, one endpoint each, in channel A's calibration sequencer (core 116.66 and 110.04 MHz met) |
| hold, all four seeds | pass; worst 0.263, 0.311, 0.317 and 0.359 ns on seeds 4, 2, 3 and 1 |
| crossings, seed 4 | pass, worst bus skew 1.395 ns of 9.524 ns (link_tx.sync_grants) |
| crossings, seed 2 (run by hand on the same folder) | pass, worst bus skew 1.238 ns (link_rx.sync_status) |
| bitstream | `make bit` packed seed 4 (1,817,150 bytes, SHA-256 d38b2694cb3cb954...) |
| resources, seed 4 | 69,814 TRELLIS_COMB (83 %), 63,086 TRELLIS_FF (75 %), 150 DP16KD, 73 MULT18X18D |
| `make top-rate` (grade 8, uni) | 9,226 CTUs/s, worst latency 206.2 us, lane efficiency 96.1 % while costing |
| `make top-rate-bi` | 8,841 CTUs/s, worst 185.4 us, 95.8 % |
| `make top-rate-g7` (8 lanes at 95 MHz, uni) | 8,449 CTUs/s, worst 226.7 us, 84.7 %; inner rows 8,002 and 8,194 CTUs/s |
| `make top-rate-g7-bi` | 8,727 CTUs/s, worst 173.1 us, 94.9 % |
| full-length comparison | every run: 86,400 candidates and every task equal to the model |
| `make top-cal` | all 11 runs pass |
| `make top-rx` | all 6 runs pass |
| `make top-icarus`, `make top-gate` | pass (ra_basic on the netlist in 726 s) |
| `make top-coverage` | 95.9 % of RTL lines from 28 runs (see below) |

`make release` exited with status 2, because `pnr-seeds` fails when any
seed misses a clock. The release rule, every clock and hold on the
committed seed and on at least one other with all four reported, is
met by seeds 4 and 2. The grade-7 image is not part of this release: it
is open (README, known issue 2), and its runs are in
`pnr_full_seventh.md`.

The picture is grade-8 seed 4, in the colours of the earlier records:
caches red, lanes orange, derivation green, scheduler, collector and
CTU store blue, store manager and SDRAM channels purple, link cyan.

![placement](release_1_0.png)

Excerpt of the seed-4 setup report:

```
clock               period endpoints worst slack       fmax  failing
clk_core             9.524    111405    0.841 ns 115.17 MHz        0
clk_rx              12.500      4145    3.697 ns 113.60 MHz        0
clk_sdram            8.000      5510    0.747 ns 137.87 MHz        0
clk_sdram_cap_a      8.000        96    2.065 ns 168.49 MHz        0
clk_sdram_cap_b      8.000        96    2.041 ns 167.81 MHz        0
clk_tx              12.500      1482    4.680 ns 127.88 MHz        0
verdict: PASS
```

and of seed 1's, which missed:

```
failing endpoints of clk_sdram, by launch and capture unit
   count    worst  launch -> capture
       1   -0.438  sdram_a -> sdram_a.calibrate
```

## What failed

- Seeds 1 and 3 missed the sdram clock on one endpoint each: from the
  channel's pending-slot register through the calibration's accept
  logic, a LUT placed beside the DQ pins, to the per-bit flags (seed 1)
  or to a register enabled by the accept (seed 3). The fixes are in
  `pnr_full_seventh.md`.
- `make top-coverage` counted the 28 word-link runs only. Its
  bit-level run of ra_basic called an undefined make variable, and the
  error was ignored, as it had been since the trained receiver was
  merged. The target was mended at 60be36b and fails now when the
  bit-level run leaves no coverage; run there on the same RTL it gave
  95.9 % of 5,957 lines over 29 runs.

## Not checked

- The run was not repeated, so the figures were not compared with a
  second rebuild.
- The configurations of seeds 1 to 3 were not packed.
- The crossing check of seed 2 was run by hand with the same script and
  rules, not by the release target, which checks the committed seed.
