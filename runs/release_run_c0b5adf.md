# Release run of c0b5adf: simulations pass, routing not finished

## Run

`make -k -j6 release` started at 14:04 UTC on 2026-12-24 in a clean
checkout of c0b5adf whose build folder started empty. c0b5adf holds the
RTL repairs since the release run of bd602e1: CTU grants that follow
the host's headers and pictures, free slots that release their windows,
the FLUSH count taken from the occupied slots, a calibration search that
discards runs shorter than the minimum, the mended pulse synchronizer,
and window fills merged as beat pairs. The later commits change tests,
documents and run records only. The grade-7 seeds (`make pnr-seeds
GRADE=7 LANES=8`) ran beside it from a second clean checkout of the same
commit, and CI and unit plant runs shared the machine for part of the
time.

Synthesis took 44 minutes of the loaded machine for each grade, and the
simulated-annealing refinement of the placer took 1,414 to 1,951 s on
grade 8 and 1,529 to 2,077 s on grade 7, against 551 to 625 s for round
M's netlist on a quieter machine.

## Simulation results

The simulation targets of the release gave the results below. The
full-length figures are also in Verification, section 8.2.

| Check | Result |
|---|---|
| `make top-rate` (grade 8, uni) | 9,237 CTUs/s, worst latency 206.2 us, lane efficiency 96.1 % while costing |
| `make top-rate-bi` | 9,104 CTUs/s, worst 193.7 us, 97.0 % |
| `make top-rate-g7` (8 lanes at 95 MHz, uni) | 8,462 CTUs/s, worst 226.6 us, 84.7 %; inner rows 8,002 and 8,194 CTUs/s |
| `make top-rate-g7-bi` | 9,253 CTUs/s, worst 186.9 us, 95.6 % |
| full-length comparison | every run: 86,400 candidates and every task equal to the model |
| `make top-cal` | all 14 runs as intended: 10 calibrate and compare equal, and 4 (outside, far, slowest, outside_a) fail calibration and report it as they must |
| `make top-rx` | all 6 runs pass |
| `make top-icarus` | pass in 2,832 s: first RESULT at 337.8 us, all 16 messages equal, 142,009 core, 169,059 sdram, 108,197 rx and 108,198 tx clocks checked after ready |
| `make top-gate` | pass, ra_basic on the netlist of c0b5adf in 1,862 s |
| `make top-coverage` | 95.7 % of 6,036 RTL lines over 37 runs |

`top-coverage` printed fill_rate@coverage as a failure not listed and
the word-level fill_rate miss as not run. Its verdict is the coverage
figure, so the target passed. The runner now takes a word-level miss for
its coverage-build run too (0009c7b).

## Layout

All eight seeds found a legal placement, grade 7 among them at 84 %
of the logic cells. The packed design is given below.

| Grade | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| 8, 7 lanes | 68,410 (81 %) | 61,220 (73 %) | 848 | 150 (72 %) | 73 |
| 7, 8 lanes | 70,497 (84 %) | 63,693 (76 %) | 871 | 150 (72 %) | 82 |

No seed finished routing before the session's runs had to end. The
router's last progress lines, read at 17:32 UTC, are listed below with
the placer's estimate of the core and sdram clocks. The estimates come
before routing and are not a timing result.

| Grade, seed | Placer estimate, core and sdram | Routing time | Arcs left of about 323,700 |
|---|---|---|---|
| 8, 1 | 72.96, 78.68 MHz | 6,873 s | 37,319 |
| 8, 2 | 71.06, 73.25 MHz | 7,258 s | 69,258 |
| 8, 3 | 76.44, 73.56 MHz | stopped at 2,273 s | 323,736 |
| 8, 4 (committed) | 82.30, 82.30 MHz | 7,051 s | 73,133 |
| 7, 1 | 63.65, 59.13 MHz | 6,738 s | 118,951 |
| 7, 2 | 73.20, 67.88 MHz | 6,801 s | 62,214 |
| 7, 3 | 74.36, 72.08 MHz | 6,185 s | 52,617 |
| 7, 4 | 67.67, 78.47 MHz | 6,303 s | 182,248 |

Seed 3 of grade 8 made no progress. Every batch of 1,000 arcs ripped
up nearly as many, each batch took up to 352 s, and the count of arcs
left stayed at 323,736 for 2,273 s, so it was stopped at 16:13 to free
the run for sign-off of the others:

```
Info:    IterCnt |  w/ripup   wo/ripup |  w/r  wo/r |      arcs| batch(sec) total(sec)|
Info:      10000 |     9822        177 |  989    11 |    323736|     317.60    1920.93|
Info:      11000 |    10815        184 |  993     7 |    323736|     352.07    2273.01|
```

The other seeds slowed in the same way as their count fell, with
single batches of 190 to 600 s (grade 8 seed 1 at 83,404 arcs, grade 7
seed 4 throughout). The release run of bd602e1 routed its seeds in up
to 5,733 s beside other routing runs, and release 1.0 routed its four
seeds within its 72-minute run. This suggests that the netlist of
c0b5adf is harder to route, although CI and the release simulations
shared the machine for the first two hours of routing. The cause was
not traced. The beat-pair fills, which
doubled the window caches' distributed RAM and widened the fill bus to
143 bits, are the largest change in the netlist. A window cache placed
alone still reaches 188.50 to 193.35 MHz and a lane 173.70 to
186.12 MHz on seeds 1 to 3 (`make window-ooc` on the RTL of c0b5adf,
against 140 MHz), so neither unit is slow on its own.

The picture is grade-8 seed 4, from a placement-only rerun of the same
netlist and seed (`--no-route`), which gave the same placer estimates.
Its colours are those of the earlier records: caches red, lanes orange,
derivation green, scheduler, collector and CTU store blue, store
manager and SDRAM channels purple, link cyan. Most of the window caches
fill the upper left, but part of them sits at the right edge beside the
store manager, so some cache logic lies across the die from the rest.
Whether that is where the router is congested was not checked.

![placement](release_run_c0b5adf.png)

## What failed

- No seed of either grade routed, so the release rule (every clock
  and hold on the committed seed and one other) was not met and
  `make release` did not reach its sign-off and bitstream steps.
- fill_rate is a listed miss (README, known issue 13).

## Not checked

- No seed of either grade routed, so setup, hold and crossings were
  not checked on the routed design and no bitstream was packed.
- The placer's timing figures are estimates before routing and are
  given only to show how far each seed was from its clocks.
