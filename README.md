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
| `flow/equiv/equiv_seq.sh FILE MODULE COMMIT` | Sequential equivalence of a module against its text at an earlier commit (Yosys equiv passes); `EQUIV_FILES`, `EQUIV_DEFINES` and `EQUIV_SEQ` add shared submodule files, defines and look-back clocks |
| `make top-rx`, `make link-train-plant` | The trained receiver's bit-level runs outside CI (phase wander, range end, drift, phase steps, late PLL lock), and the trainer testbench on seven planted faults |
| `make model-block-sads-test` | The model's per-8x8 results (`--block-sads`) on four cases against a checker written from the documents, and the checker on planted faults |
| `make mem-signoff-trial` | The top level with the stand-in core, routed with every SDRAM pin register and DELAYF in its I/O cell, through the setup, hold and crossing checks of the routed design (about 3 minutes, outside CI) |
| `make model` | Murphi runs of both protocol models (outside CI) |
| `make release` | Every full-size result from committed files: full-size cases, place and route on four seeds, bitstream, hold and crossing sign-off, coverage and full-length rates |

`build/` may be a link to a cache folder; nothing under it is committed.

## Status

The figures below come from the commit named with each, and `runs/`
holds the records. The place-and-route figures come from round H of
the fifth full-size run (`runs/pnr_full_fifth.md`), at ecddf04, the
last commit that changes the RTL, the constraints or the synthesis and
place-and-route scripts. Later commits change documents, tests and the
order of the release's sign-off checks. `make release` at 8229e0f, run
on an empty build folder, gave back every figure of round H on both
grades (`runs/release_rebuild.md`). CI (`.ci/run`) passed on clean
clones of 76af8db in 27 minutes and of 8d93848 (the sign-off order,
the store plant and this record) in 29 minutes.

The table below gives each target of the requirements and its state.
Figures name the run that made them; "open" means not met or not yet
shown.

| Target | State | Figure and source |
|---|---|---|
| Candidate derivation bit-exact to the model | met at unit level | `make derive-test` in the CI run of e45cf6c: every candidate record and subblock task of 27 runs equal to the model |
| Top-level testbench against the model (short frames, stalls, errors, resets, drifting clocks) | met in simulation | `make top-test` in the CI run of e45cf6c: all 25 cases pass, one of them at bit level through the I/O primitive models |
| 8,100 CTUs/s at 1080p, worst-case load | met in simulation (grade 8, 7 lanes), 13.9 % margin | `make top-rate` at a987a30: 9,226 CTUs/s over 270 CTUs with each picture's reference rows streamed between its CTU headers, all 86,400 candidates and 5,010,980 tasks equal to the model (Verification, section 8.2) |
| 250 us CTU latency | met in simulation | every top-level case within 250 us; `make top-rate` at a987a30: worst 206.1 us |
| Lane efficiency 90.3 % (7 lanes at 105 MHz) | met | `make top-rate` at a987a30: 96.1 % while a CTU is costing, 93.2 % over the whole run; `make core-test` in the CI run of e45cf6c: 100.0 % bi, 90.6 % uni (steady) |
| Every clock met on the grade-8 device (core 105 MHz, sdram 125 MHz) | met on all four seeds | round H at ecddf04: seed 4 (committed) core 115.71 MHz, sdram 157.06 MHz; seeds 1 to 3 core 115.47 to 128.14 MHz, sdram 172.74 to 175.59 MHz; rx, tx, capture and reference clocks met on all; seed 4 packed by `make bit` (round G at f2d1541 met on all four seeds too) |
| Hold on every clock, crossings bounded | met on the committed seed and others | round H: hold passes on all four grade-8 seeds (worst 0.311 ns) and on grade-7 seed 4 (0.228 ns); the crossing check passes on grade-8 seeds 4 and 1 (worst bus skew 0.908 and 1.173 ns) and grade-7 seed 4 (0.971 ns) |
| Every port with pin and I/O standard | met | `make lpf-check` |
| 90 % RTL line coverage | met | `make top-coverage` at ecddf04: 96.4 % of 5,240 lines over the 25 cases (Verification, section 8.4) |
| No unknown control output after reset (Icarus) | met | `make top-icarus` at ecddf04 |
| Gate-level smoke case | met | `make top-gate` at ecddf04: ra_basic at bit level on the synthesized netlist, all 16 messages equal the model's |
| Murphi models of the slot protocol and window fill | met | `make model` (`runs/murphi.md`) |
| Grade-7 image (8 lanes at 95 MHz, sdram 125 MHz) | met on three seeds of four, the committed one included | round H at ecddf04: seed 4 (committed) core 95.75 MHz, sdram 137.29 MHz, packed by `make bit GRADE=7 LANES=8 SEED=4`; seeds 1 and 2 core 111.92 and 107.37 MHz, sdram 125.36 and 153.99 MHz; seed 3 misses the core clock by 0.198 ns (known issue 1) |
| Per-8x8 SAD results | specified and modelled, RTL not built | Specification, sections 2.4 and 8.7; Interfaces, section 4.1; `make model-block-sads-test`; review rows P1 to P7 (known issue 8) |

## Known issues

The list below gives every missed target, failing check and part not
yet built, with its reason.

1. **Grade 7 has thin margins.** In round H, seeds 4, 1 and 2 meet
   every clock, seed 4 (committed) with 0.082 ns of core slack and seed
   1 with 0.023 ns of sdram slack; seed 3 misses the core clock by
   0.198 ns on the scheduler's lane choice (target register through
   the single-lane test, 8 cells). Hold and crossings were checked on
   seed 4 only. The static placer's result varies by seed on both
   grades (grade-8 core 115.47 to 128.14 MHz on one netlist), and the
   eight-lane image fills 82 % of the LUTs (`runs/pnr_full_fifth.md`).
2. **Placement regions.** The floorplan (`constr/sbm.floorplan`) holds
   only the DQ-side registers of both SDRAM channels beside their pins,
   because nextpnr does not time the fixed-phase hops and placed them
   across the die. Regions for the control units (five boxes in the
   third run, four looser ones in the fourth) did not legalise in 20
   minutes and were dropped.
3. **Realignment after a lost link clock** waits for the receive PLL to
   lock again, and the ECP5 data sheet gives a maximum lock time of
   15 ms against the 1 ms limit of the requirements. The receiver keeps
   its PLL on the forwarded word clock in this release, and the pin plan
   keeps that clock pin usable as a data input for a receiver whose PLL
   runs from the reference clock (Design Review, row C1). The host's
   rule of training again when no register answer follows training
   (row F3) is not modelled in any test.
4. **Interface timing rests on assumed figures.** The SDRAM read
   capture is calibrated per DQ bit at start-up, and the grade-7 slow
   part leaves a window of 13 taps against the 10 required (SDRAM
   Channels, section 5.6). The LVDS receive margin is 113 ps
   (Specification, section 7.2), and the IDDR71B bit order is taken from
   a public board measurement, not from a Lattice document. The PLL
   limits are those of the Project Trellis calculator, because the data
   sheet's table was not read here.
5. **Weaknesses found by reasoning and not covered by a test.** A
   reference block accepted into the store manager's input slice but
   held there (a sub-header waiting for a free buffer) is processed
   after a later flush. The cache fill's bank span lags the other bank
   fields by one clock, which is safe only while two bank loads are at
   least two clocks apart. Several signals still meet logic across a
   unit boundary by design (Interfaces, section 16). The lanes' holding
   registers and the SDRAM write-beat enable rest on rules of reachable
   state (a target lane is never full, no WRITE issues at words 0, 2 or
   4 of a burst) that simulation checks in the RTL test on every run but
   that no proof covers. The same holds for the SDRAM channels' delayed
   bank update, which rests on one pending burst per command and on the
   registered issue flags matching their definitions (four simulation
   checks, each seen to fail on a planted fault).
6. **Resource estimates exceeded.** The design uses 66,651 TRELLIS_COMB
   (79 %) and 61,068 TRELLIS_FF (73 %) on grade 8 at f2d1541, and 68,807
   (82 %) and 63,850 (76 %) on grade 7, against the requirement's
   estimate of 48,900 LUTs; the CTU store uses 40 block RAMs against 16
   (the job records were not in the estimate), and the store manager
   maps to 2,155 LUT4 and 346 CCU2C alone (synth_ecp5 -nowidelut at
   5fdffe4) against an estimate of 1,500 LUTs (Specification, section
   8.6). Round G's netlist has 1,151 more flip-flops than round F's,
   most of them from mapping the five control units apart (not traced
   register by register).
7. **Derivation reference.** The model and its hand-worked tests come
   from one reading of ITU-T H.266 clause 8.5.5, cross-checked against
   a public decoder's behaviour. No conformance bitstream was run.
8. **Per-8x8 SAD results: RTL not built.** The change is specified
   (Specification, sections 2.4 and 8.7; Interfaces, section 4.1),
   reviewed (Design Review, rows P1 to P7), and modelled behind
   `sbm_model run ... --block-sads`, whose output a checker written
   from the documents verifies on four cases. The review showed that the
   scheduler spreads the four tasks of an 8x8 block over several lanes,
   so the derivation must first emit tasks in 8x8 groups and the
   scheduler keep a group on one lane. A group is to travel as one
   record of four tasks, estimated by count at about 5,000 flip-flops
   and 3,000 LUTs (Specification, section 8.7). The lane, collector and
   transmitter changes follow, and both grades must then be closed
   again.

9. **Trained receiver, one listed miss at bit level.** In
   rx_clock_return the frame cut by the stopped clock is counted as a
   bad frame, which the model does not count. The receiver's own checks
   pass (Verification, section 10.5). rx_range_end, listed until
   734a88e, now passes at word and bit level. Its CTUs waited the
   host's 2 ms hold for their grants because training before the first
   CTU header since power-up restarted the scheduler's prefetch target
   in bank 0, which was never loaded, while the host sent its picture
   again in bank 1. A host 300 ppm off frequency is caught
   as a CRC burst, not as a drift alarm. The host retry rule of review
   row F3 is now run in `make top-rx` on the forwarded-clock build.
