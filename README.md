# Subblock-merge coprocessor image for the LFE5U-85F

This repository holds the FPGA image of a VVC subblock-merge coprocessor
for a Lattice LFE5U-85F in CABGA554, grade 8 first and grade 7 from the
same source and pins. The host sends 128x128 CTUs and up to 64 CU jobs
per CTU over 8 LVDS pairs. For every CU the coprocessor derives the
subblock merge list as ITU-T H.266 clause 8.5.5 does (SbTMVP, inherited
and constructed affine), costs each candidate by bilinear interpolation
and SAD against reference pictures held in two SDR SDRAM channels, and
returns the SADs over 2 LVDS pairs. The target is 1080p60, or 8,100 CTUs
a second, with each CTU's results back within 250 us of its last input
word.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of the design, one folder per area (link, mem, cache, lane, derive, core, top, common) |
| `constr/` | Pin, I/O standard and clock constraints (LPF) |
| `model/` | C++ bit-exact reference model and its command-line front end `sbm_model` |
| `tests/gen/` | Stimulus generator `sbm_gen` |
| `tests/cases/` | Generated test cases (host stream, expected results and candidates) |
| `tests/model/`, `tests/unit/`, `tests/top/` | Model unit tests, unit testbenches, top-level testbench |
| `tests/sim/` | Behavioural SDRAM device and I/O primitive models |
| `tests/faults/` | Fault table and planter run by CI |
| `formal/murphi/` | Murphi models of the slot protocol and the window-fill pipeline |
| `flow/` | Synthesis, place-and-route, reporting and sign-off scripts |
| `doc/` | Specification, interfaces, pins, SDRAM, protocol models, clocking, design review |
| `runs/` | Records of the runs that decided something |

## Building and testing

The flow uses the tools of the machine image: Yosys with `synth_ecp5`,
nextpnr-ecp5, ecppack, Verilator 5, Icarus Verilog and g++. `make model`
also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | The CI test command (`.ci/run` calls it): lint, every model and unit test, the top-level testbench on the committed cases, whole-design synthesis, packing for the device, and the planted faults |
| `make test` | Model tests, unit testbenches and the top-level testbench only |
| `make synth`, `make pack`, `make pnr`, `make bit` | Flow stages for `GRADE=8 LANES=7 SEED=4` by default; each stage runs once per distinct input content under `build/flow/`, and a place-and-route run that misses a clock keeps its folder for sign-off |
| `make pnr-seeds LANES=8 GRADE=7` | The grade-7 build on four seeds; its run folder's copy of the LPF sets the core clock to 95 MHz, and sign-off takes that copy (`SIGNOFF_LPF=build/flow/pnr-g7-l8-sN/sbm.lpf`) |
| `python3 flow/wire_demand.py build/flow/pnr-g8-l7-s4/routed.json --png MAP.png` | Wire-demand estimate of a placed or routed netlist: peak and percentiles of the map, the net groups in its hottest tiles, the longest nets, and a picture of the map (Floorplan, section 3) |
| `flow/equiv/equiv_seq.sh FILE MODULE COMMIT` | Sequential equivalence of a module against its text at an earlier commit (Yosys equiv passes); `EQUIV_FILES`, `EQUIV_DEFINES` and `EQUIV_SEQ` add shared submodule files, defines and look-back clocks |
| `make top-rx`, `make link-train-plant` | The trained receiver's bit-level runs outside CI (phase wander, range end, drift, phase steps, late PLL lock), and the trainer testbench on seven planted faults |
| `make top-cal-short`, `make top-cal` | The SDRAM read-capture calibration at the top level: four runs in CI (grade-7 worst round trip, a round trip outside the range, an sdram reset in traffic, channel A at 0.65 ns with random data outside the eye) and fourteen at a release (Verification, section 11) |
| `make top-fill-g7` | The fill_rate case on the grade-7 build, in `make test` and CI; `top-test` runs it on grade 8 (Verification, sections 3 and 5) |
| `make model-block-sads-test` | The model's per-8x8 results (`--block-sads`) on four cases against a checker written from the documents, and the checker on planted faults |
| `make mem-signoff-trial` | The top level with the stand-in core, routed with every SDRAM pin register and DELAYF in its I/O cell, through the setup, hold and crossing checks of the routed design (about 3 minutes, outside CI) |
| `make model` | Murphi runs of both protocol models (outside CI) |
| `make signoff-setup-seeds`, `make signoff-hold-seeds` | nextpnr's clock verdict with the setup and crossing checks, or the hold check, on every seed of `SEEDS`, passing when the committed seed and one other pass (Clock and Reset Plan, section 5.5) |
| `make release` | Every full-size result from committed files: full-size cases, place and route on four seeds, the committed seed's bitstream, setup, hold and crossing checks on every seed, coverage and full-length rates. Its exit status follows the seed rule, and a seed that misses is reported but fails the release only when it is the committed seed or no other seed passes every check |

`build/` may be a link to a cache folder; nothing under it is committed.

## Status

**Release 1.0 is commit 89829e6, grade 8.** `make release` rebuilt it
from an empty build folder in a clean checkout (`runs/release_1_0.md`):
every clock met on the committed seed (4) and on seed 2, hold on all
four seeds, crossings on seeds 4 and 2, the bitstream packed, and every
release simulation passed. The grade-7 image is not part of release 1.0
(known issue 2). A release run of bd602e1 did not make a new release,
because seed 4 missed the sdram clock by 0.084 ns
(`runs/release_run_bd602e1.md`).

The RTL of c0b5adf mends two CTU grant hangs (a lost first header after
a training, and both banks loaded before the first CTU), a refetch that
waited for ever on a window named for the other, free slot, the FLUSH
count of a CTU flushed while it is costed, a calibration that took a
chance pass below the read window as its run, and a pulse synchronizer
that made a pulse when one side alone was reset. It also merges window
fills as beat pairs. Each mend has a case that failed before it and
passes now (Verification, sections 9.6 and 11). The release run of
c0b5adf passed every simulation target, but none of its eight seeds
finished routing before the session's runs had to end, so it was not
signed off and made no bitstream (`runs/release_run_c0b5adf.md`, known
issue 1).

The ninth full-size run (`runs/pnr_full_ninth.md`) found two causes of
the stalls, and the flow, not the RTL, addresses both: since 0c15928
synthesis keeps every reset synchronizer apart and checks the count (one
merged register had driven both gearing starts across the die and both
SDRAM channels' resets), and the floorplan holds each window cache's
block RAM in rows of its own, so that the two caches are no longer
stacked in one area.

**The current RTL (8bc938e) routes on every grade-8 seed, but its
committed seed misses the sdram clock, so it is not signed off**
(eleventh run, `runs/pnr_full_eleventh.md`). 8bc938e gives a single
free lane to the derivation engine serving the older CTU, which mends
the 264.8 us CTU latency found at af86fb1 (latency_ctu_behind now
answers its CTUs within 199.4 us), and takes the FLUSH count from the
collector, so that it equals the RESULTs of status 4 before the FLUSH
(flush_result_race, `runs/dispatch_and_flush_count.md`). With the flow
and floorplan of the tenth run unchanged, `make pnr-seeds` routed all
four seeds in 5,068 to 8,961 s. Seeds 2 and 3 meet every clock, hold
and the crossing checks (seed 2: 129.20 MHz core, 149.39 MHz sdram),
and `make bit` packed seed 3. The committed seed 4 meets core (122.67
MHz), hold and crossings but misses the sdram clock by 0.366 ns on 12
endpoints, all reached from channel A's control reset copy, which was
placed across the die from its sinks (known issue 1). Seed 1 misses the
core clock by 0.235 ns on the collector's round-robin, as in the tenth
run. `make signoff-setup-seeds` therefore fails the seed rule
("committed seed 4 fails, other seeds passing: 2 3"), and `make
signoff-hold-seeds` passes it on all four seeds.

The last layout that passed the seed rule is the tenth run
(`runs/pnr_full_tenth.md`): the netlist synthesized from af86fb1, whose
RTL is that of c0b5adf, with the floorplan of e1b5db0. There seeds 4, 2
and 3 met every clock, hold and the crossing checks, seed 4 reached
119.20 MHz core and 137.34 MHz sdram, and `make bit` packed it. That
RTL still has the latency and FLUSH-count faults that 8bc938e mends.
`make release`, which rebuilds everything from an empty build folder
and runs the release simulations, has not been run on either, so no
new release is declared.

Every simulation figure in the table below that names 8bc938e or a
later commit was made on the mended RTL, and `.ci/run` passed on a
clean clone of 30653ea in 2,192 s beside the place-and-route runs.

Since 89829e6 the figures below come from the commit named with each,
and `runs/` holds the records. The RTL changes are, in order:

| Commit | Change | Placed in |
|---|---|---|
| ec72196, 5d54d36 | calibration flags cleared at load; fill's first row from a table | round O |
| b3c4dc4, 3d727ec, 2b60529, 44e916b | registered calibration accept; fill's unclamped row loaded in the fill's first clock; a reset synchronizer per SDRAM channel; a flush copy for the scheduler | round P |
| 636b879, f266124 | four-to-one LUT4 and PFUMX cell in the lane and the fill; carry chain rewrite after synthesis | round Q, release run of bd602e1 |
| f5736ef | lane delay lines in distributed RAM | round R, grade 7 only |
| 6caee18, 0758ec1, 7d2cda8, d2f863f, 853ea94, 1be26ac, 6cf6ebf, 6e942f9 | grants that follow the host's headers and pictures; FLUSH count of occupied slots; calibration search past short runs; pulse synchronizer without reset; collector take without reset; per-side FIFO reset synchronizers; done-queue push a clock ahead; beat-pair fills | release run of c0b5adf, placed but not routed |
| 0c15928, 6335f05 (flow, not RTL) | reset synchronizers kept apart by synthesis; each window cache's block RAM in rows of its own | ninth run, round T: placed, routing unfinished |
| e1b5db0 (flow, not RTL) | each window cache's block RAM in two rows on the left half | tenth run, round U: all four grade-8 seeds routed, seeds 4, 2 and 3 pass every check |
| 8bc938e | a single free lane goes to the engine serving the older CTU, no lane affinity; FLUSH count from the collector; a header meeting a flush in the event stages gets a RESULT of status 4 | eleventh run, round V: all four grade-8 seeds routed, seeds 2 and 3 pass every check, committed seed 4 misses sdram by 0.366 ns |

Round P (44e916b) met every clock on all four grade-8 seeds, with hold
and crossings passing on seeds 4 and 2 (`runs/pnr_full_eighth.md`), the
best grade-8 result so far, but it was not rebuilt as a release. The
area changes after it took the grade-7 image from 86 % to 81 % of the
logic cells and its flip-flops from 79 % to 76 %, and in round R
(f5736ef) all four grade-7 seeds found a legal placement, which no
round had done since the receiver and the calibration were added.

The table below gives each target of the requirements and its state.
Figures name the run that made them. "Open" means not met or not yet
shown.

| Target | State | Figure and source |
|---|---|---|
| Candidate derivation bit-exact to the model | met at unit level | `make derive-test` in CI at d85604d: every candidate record and subblock task of 27 runs equal to the model |
| Top-level testbench against the model (short frames, stalls, errors, resets, drifting clocks) | met in simulation, one listed miss | `.ci/run` on a clean clone of 30653ea: `make top-test` 41 of 42 runs pass, the bit-level run of rx_clock_return is a listed miss (known issue 9), and fill_rate passes on both grades (`top-test`, `top-fill-g7`); release run of c0b5adf: all 14 calibration runs (`make top-cal`) and all 6 receiver runs (`make top-rx`) as intended |
| 8,100 CTUs/s at 1080p, worst-case load | met in simulation on both grades, uni- and bi-predicted | `make top-rate`, `top-rate-bi`, `top-rate-g7` and `top-rate-g7-bi` on the RTL of 8bc938e: grade 8 9,239 (uni) and 9,152 (bi) CTUs/s, grade 7 8,461 and 9,300, worst latency 205.3, 192.4, 226.6 and 185.2 us, every candidate and task equal to the model (Verification, section 8.2); grade 7 uni-predicted has inner rows at 8,002 and 8,194 CTUs/s (known issue 10); release run of c0b5adf: 9,237, 9,104, 8,462 and 9,253 |
| 250 us CTU latency | met in simulation on every case of the project | latency_ctu_behind (three CTUs of 327,680 interpolated samples, the input that was answered in 264.8 us at af86fb1) at 6ded595: 130.4, 199.4 and 154.4 us (Verification, section 9.7); every other top-level case within 250 us; full-length runs on the RTL of 8bc938e: worst 205.3, 192.4, 226.6 and 185.2 us |
| Lane efficiency 90.3 % (7 lanes at 105 MHz) | met on grade 8 | 96.1 % (uni) and 97.6 % (bi) while a CTU is costing, full-length runs on the RTL of 8bc938e (grade 7 bi 96.1 %); grade 7 uni-predicted reaches 84.7 % against 87.3 % (known issue 10) |
| Every clock met on the grade-8 device (core 105 MHz, sdram 125 MHz) | open for the current RTL: the committed seed misses the sdram clock (eleventh run); met at release 1.0 and for the RTL before 8bc938e (tenth run) | eleventh run, round V (RTL of 8bc938e, floorplan of e1b5db0): seed 4 (committed) core 122.67 MHz, sdram 119.53 MHz, -0.366 ns on 12 endpoints from channel A's control reset copy; seed 2 129.20 and 149.39 MHz; seed 3 119.52 and 139.37 MHz; seed 1 misses the core clock by 0.235 ns on 7 endpoints (102.47 MHz); `make signoff-setup-seeds SEEDS="1 2 3 4"`: "committed seed 4 fails, other seeds passing: 2 3" (known issue 1); tenth run (netlist of af86fb1): seed 4 119.20 and 137.34 MHz, seeds 2 and 3 met, seed 1 short by 0.313 ns, seed rule passed; release 1.0 (89829e6): seed 4 core 115.17 MHz, sdram 137.87 MHz, seed 2 119.60 and 135.76 MHz |
| Hold on every clock, crossings bounded | met on grade 8 on all four seeds of the current RTL (eleventh run), and at release 1.0 | eleventh run: hold on all four seeds (worst 0.304 ns, seed 4), crossings on all four (worst bus skew 2.239 ns, seed 1); `make signoff-hold-seeds`: committed seed 4 and seeds 1 to 3 pass; release 1.0: hold on all four seeds (worst 0.263 ns, seed 4), crossings on seeds 4 and 2 |
| Bitstream packs | met on grade 8 at release 1.0; for the current RTL on seed 3 only | eleventh run: `make -o synth -o pnr bit SEED=3` packed seed 3, and the committed seed 4 was not packed because it misses the sdram clock; tenth run: `make bit` packed seed 4; release 1.0: `make bit` packed seed 4 |
| Grade-7 image (8 lanes at 95 MHz, sdram 125 MHz) | open | tenth run: seed 4 with the floorplan of e1b5db0 had 92,241 arcs left after 7,477 s of routing and was stopped; c0b5adf and round T (6335f05): all four seeds placed, none routed; round R (f5736ef): seed 2 routed with the core clock met (95.06 MHz) and the sdram clock 0.190 ns short on 3 endpoints; round N (89829e6): seed 2 with the core met (103.89 MHz) and the sdram clock 0.089 ns short (known issue 2) |
| Realignment after a lost link clock within 1 ms | met in simulation (default build) | rx_clock_return at bit level: first accepted frame 53.2 us after the clock returns, with no PLL lock on the path (Specification, section 9.2); the forwarded-clock build option keeps the 15 ms PLL relock (known issue 4) |
| SDRAM read capture calibrated on the board's round trip | met in simulation | `make top-cal`, all 14 runs as intended in the release run of c0b5adf: round trips 0.65 (with random data outside the eye), 1.9, 3.7, 5.1 and 7.0 ns pass, 7.61, 7.7 and 10.5 ns fail calibration and are reported with a FLUSH of reason 6; an sdram reset in traffic recalibrates before the first access; calibration ends 57.684 us after the MODE REGISTER SET at 7.0 ns, checked against 60 us (Verification, section 11) |
| Every port with pin and I/O standard | met | `make lpf-check` |
| 90 % RTL line coverage | met | `make top-coverage`, release run of c0b5adf: 95.7 % of 6,036 lines over 37 runs, the bit-level run of ra_basic included (Verification, section 8.4) |
| No unknown control output after reset (Icarus) | met | `make top-icarus`, release run of c0b5adf: ra_basic with the SDRAM power-up wait cut to 625 sdram clocks, through calibration, ready at 73.0 us, block writes, fills, costing and all 8 RESULTs (the first at 337.8 us), every message equal to the model's, with 142,009 core, 169,059 sdram, 108,197 rx and 108,198 tx clocks checked after ready (Verification, section 8.4) |
| Gate-level smoke case | met | `make top-gate`, release run of c0b5adf: ra_basic at bit level on that commit's synthesized netlist, all 16 messages equal the model's |
| Murphi models of the slot protocol and window fill | met | `make model` (`runs/murphi.md`) |
| Per-8x8 SAD results | specified, modelled and its internal records fixed, RTL not built | Specification, sections 2.4 and 8.7; Interfaces, sections 4.1 and 6.5 to 7.11; `make model-block-sads-test`; review rows P1 to P7 (known issue 8) |

## Known issues

The list below gives every missed target, failing check and part not
yet built, with its reason.

1. **Grade 8: the current RTL is not signed off, and routing is slow
   and fragile.** In the eleventh run (`runs/pnr_full_eleventh.md`) the
   RTL of 8bc938e with the floorplan of e1b5db0 routed on all four
   seeds in 5,068 to 8,961 s. Seeds 2 and 3 pass every clock, hold and
   crossing check. The committed seed 4 misses the sdram clock by
   0.366 ns on 12 endpoints, all LSR inputs reached without logic from
   channel A's control reset copy `sdram_a.reset_control.rst`, which was
   placed at X108/Y88 while its 668 sinks lie around X103/Y20 and 74 of
   them left of X40 (7.68 ns of routing). Seed 1 misses the core clock
   by 0.235 ns on the collector's round-robin (the lane-result ready
   terms through five LUTs into the clock enable of its mask), as it did
   by 0.313 ns in the tenth run. So the seed rule fails on setup. No
   second layout with that reset copy held near its sinks was run. In
   the tenth run (`runs/pnr_full_tenth.md`) the netlist of af86fb1, the
   RTL before 8bc938e, routed on all four seeds with seeds 4, 2 and 3
   passing every check. Seed 3 of that run met the core clock by
   0.025 ns, on a path from derivation engine 0's reset copy, placed 67
   columns from the engine, through the engine's state LUT into a clock
   enable (also the worst core path of its seed 2). `make
   release` was not run on either, because routing alone takes 80
   to 150 minutes a seed. router1 stalls at its first arcs where a reset
   net crosses the die to several LSR inputs of one far tile:
   `core.rst_link` (2,833 sinks, driven from X9/Y85, where its register
   sat with the link receiver FIFO's reset chain) on round T's seed 1,
   and `rst_core` to the transmit FIFO's reset chain on round U's seed
   2, which recovered after about 600 s. Round T's seeds 1 and 3 and
   round S's seeds 3 and 4 never recovered. The design was not changed
   for this. Registered reset copies placed with their units, or fewer
   asynchronously reset flip-flops in the parser, would shorten those
   nets. router2 did not converge on either floorplan.
   Release 1.0 (89829e6) meets every clock on seeds 4
   and 2, and seeds 1 and 3 miss
   the sdram clock by 0.438 and 0.065 ns in the calibration's accept.
   Round P (44e916b) registered the accept and met every clock on all
   four seeds, with hold and crossings passing on seeds 4 and 2, but was
   not rebuilt as a release. The release run of bd602e1 missed on seed 4
   (sdram, -0.084 ns) and seed 2 (core, -0.091 ns) and made no release
   (`runs/release_run_bd602e1.md`). The release run of c0b5adf and the
   ninth run (`runs/pnr_full_ninth.md`) routed no seed; the ninth run
   found the merged reset synchronizers (fixed in 0c15928) and the
   stacked window caches (6335f05, then e1b5db0). The netlists of round
   P and bd602e1 did not keep the reset synchronizers either, so they
   were probably merged there too; they were not checked.
2. **Grade 7 not closed on the current design.** With the trained
   receiver and the calibration the eight-lane image filled 86 % of the
   logic cells and 79 % of the flip-flops (89829e6). Rounds N and O
   routed two seeds and one; the rest found no legal placement or were
   stopped in legalisation. Round P (44e916b) found none on any seed.
   Round Q (f266124) cut the logic cells to 81 % (carry chain rewrite
   and a four-to-one mux cell) and still found none, with either placer
   and without the floorplan, so the flip-flops were the limit. Round R
   (f5736ef) moved the lanes' delay lines into distributed RAM (75.8 %
   of the flip-flops), and all four seeds legalised. Seed 2 routed with
   the core clock met at 95.06 MHz and the sdram clock 0.190 ns short on
   3 endpoints, from channel A's reset copy into the calibration's move
   mask, which can lose its reset as the move registers did. Seed 4
   routed with the core clock met (104.14 MHz) and the sdram clock
   1.946 ns short on 52 endpoints (a queue reset through a LUT into a
   reset synchronizer, the sequencer's step into the per-bit flags, and
   the same move-mask path). Seeds 1 and 3 were still routing when the
   session's runs ended (`runs/pnr_full_eighth.md`). Grade 8 was not
   placed at f5736ef.
   At c0b5adf, with 84 % of the logic cells and 76 % of the
   flip-flops, all four grade-7 seeds placed legally, and none finished
   routing in 103 to 113 minutes (52,617 to 182,248 arcs left,
   `runs/release_run_c0b5adf.md`).
   In round T (0c15928 with the floorplan of 6335f05) all four grade-7
   seeds placed again, with core-clock estimates of 58 to 72 MHz against
   95 MHz, and none had finished routing when the session's runs ended
   (120,332 to 188,519 arcs left after 3,400 to 4,300 s of routing, `runs/pnr_full_ninth.md`).
   With the floorplan of e1b5db0, seed 4 had 143,642 arcs left after
   3,600 s of routing (round T: 170,898 after 3,389 s) and 92,241 after
   7,477 s, when it was stopped
   (`runs/pnr_full_tenth.md`); seeds 1 to 3 were not run.
3. **Placement regions.** The floorplan (`constr/sbm.floorplan`) holds
   the DQ-side registers of both SDRAM channels beside their pins,
   because nextpnr does not time the fixed-phase hops and placed them
   across the die, and since e1b5db0 the block RAM of each window cache
   in two block RAM rows on the left half of the die (list 0 in rows 22
   and 46, list 1 in rows 70 and 82). The routed result rests on these
   boxes: with one row of banks each (6335f05) no seed finished routing,
   and with list 1 on the right half router1 left 130,367 arcs after
   1,800 s against 138,706 with one row and 137,629 with the committed
   form, which then went ahead (`runs/pnr_full_tenth.md`). Boxes over
   each cache's whole logic (about 15,000 cells) did not finish strict
   legalisation in 30 to 49 minutes (`runs/pnr_full_ninth.md`). Regions
   for the control units (five boxes in the third run, four looser ones
   in the fourth) did not legalise in 20 minutes and were dropped. The
   HeAP placer found no legal placement on round Q's grade-7 netlist,
   and none on grade 8 with the floorplan of 6335f05 and
   `--placer-heap-beta 0.7`. Reset copies are not held near their
   units, and the placer puts some of them across the die (known issue
   1). The calibration sequencer of channel A is not held near its pins
   and was placed on two sides of the die in round L.
4. **Forwarded-clock build option.** The default receiver runs its PLL
   from the reference and realigns within 53.2 us of a lost clock's
   return. The build option `SBM_RX_FWD_PLL` for a board with an
   independent host clock keeps its PLL on the forwarded word clock,
   whose relock can take 15 ms (ECP5 data sheet) against the 1 ms limit
   of the requirements (Design Review, row C1). The default build
   needs the board to drive the FPGA reference and the host's link
   clock from one oscillator, which the board owner has not confirmed
   (Pins, Clocks and Resets, section 2.3). The `SBM_RX_FWD_PLL` image
   is not synthesized, placed, routed or signed off by the flow, because
   the synthesis reads the RTL without the define. It is only linted and
   simulated, so a board that cannot meet the one-oscillator
   requirement has no timed image.
5. **Interface timing rests on assumed figures.** The DELAYF tap of
   25 ps and its MOVE sense are assumed in the receiver, the
   calibration and their models. The grade-7 slow part leaves an SDRAM
   read window of 13 taps against the 10 required (SDRAM Channels,
   section 5.6). The IDDR71B bit order is taken from a public board
   measurement, not from a Lattice document, and the PLL limits are
   those of the Project Trellis calculator, because the data sheet's
   table was not read here.
6. **Weaknesses found by reasoning and not covered by a test.** Several
   signals still meet logic across a unit boundary by design
   (Interfaces, section 16). The lanes' holding registers and the SDRAM
   write-beat enable rest on rules of reachable state that simulation
   checks on every run but that no proof covers, as does the SDRAM
   channels' delayed bank update (four simulation checks, each seen to
   fail on a planted fault). Reference blocks taken before a failed
   calibration stay in the store manager's queue until an sdram reset,
   and a fill of a row never committed in a failed store waits for a
   commit that never comes (Verification, section 11.7). Found by
   reading the RTL and not simulated: the window of slot 0 may be
   released early while a grant for slot 1 is promised (no clash was
   found in the scheduler testbench). The task dispatch gives a single
   free lane to the engine serving the older CTU, but when two or more
   lanes are free the other engine still takes one, so a younger CTU
   can slow an older one while lanes are scarce. The latency bound of
   Specification, section 8.3 assumes that it does not. No proof covers
   this, and latency_ctu_behind guards one input only, whose latencies
   move with the host's timing (Verification, section 9.7). The unit
   testbench does not reach the tie of that rule, when both engines or
   neither serve the older CTU. A header that meets a flush in the
   scheduler's event stages reaches the collector's order input up to 4
   clocks after the FLUSH reaches the collector, which holds a parser
   message for 6 clocks, so 2 clocks are left. The collector testbench
   passes with the header up to 6 clocks behind the FLUSH and fails at
   7. The
   top-level testbench's host takes grants 2 us after a training run
   rather than from the REG_DATA of its LINK_STATE read (Interfaces,
   section 5).
7. **Resource estimates exceeded.** After packing, the design uses
   68,410 TRELLIS_COMB (81 %), 61,220 TRELLIS_FF (73 %), 848
   TRELLIS_RAMW and 150 DP16KD on grade 8 at c0b5adf, and 70,497
   (84 %) and 63,693 (76 %) on grade 7, against the requirement's
   estimate of 48,900 LUTs. The beat-pair fills added about 1,950
   TRELLIS_COMB in the window caches. The CTU
   store uses 40 block RAMs against 16 (the job records were not in the
   estimate), and the store manager maps to 2,155 LUT4 and 346 CCU2C
   alone (synth_ecp5 -nowidelut at 5fdffe4) against an estimate of
   1,500 LUTs (Specification, section 8.6). Round G's netlist had 1,151
   more flip-flops than round F's, most of them from mapping the five
   control units apart (not traced register by register).
8. **Per-8x8 SAD results: RTL not built.** The change is specified
   (Specification, sections 2.4 and 8.7; Interfaces, section 4.1),
   reviewed (Design Review, rows P1 to P7), and modelled behind
   `sbm_model run ... --block-sads`, whose output a checker written
   from the documents verifies on four cases. Its internal records and
   unit ports are fixed in Interfaces, sections 6.5 to 7.11, with five
   open points and the choice taken for each. The derivation must emit
   tasks in 8x8 groups and the scheduler keep a group on one lane,
   estimated at about 5,000 flip-flops and 3,000 LUTs (Specification,
   section 8.7). That would take grade 7 from 76 % to about 82 % of the
   flip-flops, where round Q found no legal placement (issue 2).
9. **Trained receiver, one listed miss at bit level.** In
   rx_clock_return the frame cut by the stopped clock is counted as a
   bad frame (BAD_FRAMES 1), which the model does not count. The
   receiver's own checks pass (Verification, section 10.5). A host
   300 ppm off frequency is caught as a CRC burst, not as a drift
   alarm. rx_range_end, listed until 734a88e, passes at word and bit
   level since the scheduler's restart fix.
10. **Grade-7 uni-predicted lane efficiency.** With 8 lanes at 95 MHz
    the lanes reach 84.7 % while costing, against the 87.3 % that a
    worst CTU in every period needs, because the two derivation engines
    supply about 1.64 of the 2 tasks a clock that 8 lanes take. The
    1080p rate of 8,450 CTUs/s is met because a bottom-row CTU costs
    about a quarter of a whole one, but the inner rows of the picture
    that streams reference rows run at 8,002 CTUs/s (Verification,
    section 8.2; review row R7).
11. **Derivation reference.** The model and its hand-worked tests come
    from one reading of ITU-T H.266 clause 8.5.5, cross-checked against
    a public decoder's behaviour. No conformance bitstream was run.
12. **CI time.** `.ci/run` on a clean clone of d13a036 passed in
    1,182 s (19.7 minutes) with an empty HOME, against the aim of 20
    minutes, while no other runs were using the machine. On a clean
    clone of 2a92c77 it passed in 3,152 s beside seven place-and-route
    runs, on a clean clone of 2c6534c in 3,056 s beside ten, on one of
    af86fb1 in 2,891 s beside four and three syntheses, and on one of
    e1b5db0 in 2,728 s beside up to seven, so those figures are not
    comparable. With nothing else running, a clean clone of 98c7e38
    passed in 2,442 s (40.7 minutes), twice the aim. Since d13a036
    CI gained seven top-level cases, the grade-7 fill run and the
    calibration cases; how much of the rise each adds was not measured.
13. **Window fills on grade 7 rest on free lane slots.** Specification,
    section 8.2 builds F2 and F3 from the bursts and the pipeline stages
    of the RTL (the start, each strip change, the tail, the collocated
    runs of the CTU before and, for F3, the two link paths, which are
    taken from bit-level traces and not derived). Grade 7 sets F2 =
    56.7 us and F3 = 83.2 us (grade 8: 54.7 and 80.2 us), and the
    mid-row margin of F2 + L against S is 4.9 us. fill_rate passes at
    8ecfcb2 on both grades, run alone: the first grant came 76.3 us
    (grade 8) and 76.4 us (grade 7) after the PICTURE_START, and CTU
    (2, 1) 51.3 and 51.6 us after its fill could start. On grade 7
    every cache slot belongs to a lane, so a block that finds no free
    slot is written in a forced bubble, at most one every 12 core
    clocks. A half then takes 1.42 us against the 0.77 us in which its
    list brings the next, so a fill whose lanes left no slot free would
    be bound by the writes, and F2 and F3 hold on grade 7 only while the
    lanes leave about one slot in four free. In fill_rate no block
    waited more than 4 clocks on either grade. B pictures of 88 to 160
    rows were granted up to 80.1 us after their PICTURE_START at the
    pins, under F3 but about 0.4 us above what the fixed parts give
    with idle lanes (79.5 and 79.7 us), and that was not traced. The
    fill check sees a whole F2 only at CTU (2, 1).
