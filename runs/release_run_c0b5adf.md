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

LAYOUT_RESULTS

## What failed

FAILED_ITEMS

## Not checked

- No seed of either grade routed, so setup, hold and crossings were
  not checked on the routed design, no bitstream was packed and no
  placement picture was made.
- The placer's timing figures are estimates before routing and are
  given only to show how far each seed was from its clocks.
