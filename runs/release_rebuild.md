# Release rebuild on an empty build folder

## Run

`make -k -j6 release` ran at 8229e0f on a machine whose build folder
started empty, beside `make pnr-seeds LANES=8 GRADE=7 SEEDS="4 1"`.
The RTL, constraints and flow scripts are those of ecddf04, from which
round H of the fifth full-size run (`pnr_full_fifth.md`) was made, so
every figure should come back unchanged. Everything was rebuilt from
committed files: the model, the full-size cases, synthesis of both
grades, six place-and-route runs, the bitstream, the coverage, Icarus,
netlist and full-length runs.

## Results

Every figure that was compared equals round H's. The table below lists
them.

| Result | This run | Round H |
|---|---|---|
| grade 8, seed 1 core / sdram | 128.14 / 172.74 MHz | 128.14 / 172.74 MHz |
| grade 8, seed 2 | 115.47 / 175.59 MHz | 115.47 / 175.59 MHz |
| grade 8, seed 3 | 128.01 / 173.22 MHz | 128.01 / 173.22 MHz |
| grade 8, seed 4 (committed) | 115.71 / 157.06 MHz | 115.71 / 157.06 MHz |
| grade 7, seed 1 | 111.92 / 125.36 MHz | 111.92 / 125.36 MHz |
| grade 7, seed 4 (committed) | 95.75 / 137.29 MHz | 95.75 / 137.29 MHz |
| grade-8 hold, worst of four seeds | 0.311 ns, all pass | 0.311 ns, all pass |
| grade-8 seed 4 crossings, worst bus skew | 0.908 ns, pass | 0.908 ns, pass |
| grade-7 seed 4 hold / bus skew | 0.228 / 0.971 ns, pass | 0.228 / 0.971 ns, pass |
| grade-8 resources | 66,659 COMB, 61,070 FF, 150 DP16KD | the same |
| `make top-rate` | 9,226 CTUs/s, worst 206.1 us, 96.1 % | the same (at a987a30) |
| `make top-coverage` | 96.4 % of RTL lines | the same |

`make top-icarus` and `make top-gate` pass, and `make bit` packed
grade-8 seed 4 and `make bit GRADE=7 LANES=8 SEED=4` grade-7 seed 4.
The grade-8 placement picture is byte-equal to `pnr_full_fifth.png`.
The picture of this record is grade-7 seed 4, in the colours of the
earlier records: caches red, lanes orange, derivation green, scheduler,
collector and CTU store blue, store manager and SDRAM channels purple,
link cyan.

![placement](release_rebuild.png)

Excerpt of the grade-8 seed-4 setup report:

```
clock               period endpoints worst slack       fmax  failing
clk_core             9.524    110263    0.882 ns 115.71 MHz        0
clk_sdram            8.000      3924    1.633 ns 157.06 MHz        0
clk_sdram_cap_a      8.000        64    2.257 ns 174.13 MHz        0
verdict: PASS
```

## What failed and the fix

The release target failed once. Under `make -j`, the four sign-off
targets ran at the start, before any routed folder existed, and each
failed on its missing routed netlist (`ERROR: ... routed.json missing`,
verdict FAIL), while the place-and-route runs, the bitstream and the
simulations went on to pass. The sign-off checks now run from one
target that waits for every seed (`signoff-release`), and a seed that
misses a clock no longer stops the checks of the others. That target
was then run alone and passed on all four grade-8 seeds.

## Not checked

- Grade-7 seeds 2 and 3 were not rerun.
- The whole `make release` was not run a second time after the
  sign-off change, and its timing under `make -j` was therefore not
  measured again.
- The placement pictures and reports of the other seeds were compared
  by their figures only, not byte by byte.
