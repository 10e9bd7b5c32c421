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
| `flow/equiv/equiv_seq.sh FILE MODULE COMMIT` | Sequential equivalence of a module against its text at an earlier commit (Yosys equiv passes) |
| `make model` | Murphi runs of both protocol models (outside CI) |
| `make release` | Every full-size result from committed files: full-size cases, place and route on four seeds, bitstream, hold and crossing sign-off, coverage and full-length rates |

`build/` may be a link to a cache folder; nothing under it is committed.

## Status

The figures below come from the commit named with each, and `runs/`
holds the records. The place-and-route figures come from 4c8fb41, the
last commit that changes the RTL or the synthesis flow (the fourth
full-size run, `runs/pnr_full_fourth.md`); later commits change
documents and the committed seed only. The simulation figures come
from b17d3a2, whose RTL is that of 4c8fb41, or from the earlier commit
named with them. CI (`.ci/run`) passed on a clean clone of 04dc1c5, whose RTL and flow
are those of 4c8fb41, in 32 minutes with three place-and-route runs
beside it on the machine.

The table below gives each target of the requirements and its state.
Figures name the run that made them; "open" means not met or not yet
shown.

| Target | State | Figure and source |
|---|---|---|
| Candidate derivation bit-exact to the model | met at unit level | `make derive-test` at 04dc1c5 (the CI run): every candidate record and subblock task of 27 runs equal to the model |
| Top-level testbench against the model (short frames, stalls, errors, resets, drifting clocks) | met in simulation | `make top-test` at 04dc1c5 (the CI run): all 25 cases pass, one of them at bit level through the I/O primitive models |
| 8,100 CTUs/s at 1080p, worst-case load | met in simulation (grade 8, 7 lanes), 0.7 % margin | `make top-rate` at b17d3a2: 8,158 CTUs/s over 270 CTUs, all 86,400 candidates and 5,010,980 tasks equal to the model |
| 250 us CTU latency | met in simulation | every top-level case within 250 us; `make top-rate` at b17d3a2: worst 206.2 us |
| Lane efficiency 90.3 % (7 lanes at 105 MHz) | met on the core efficiency bench | `make core-test` at 04dc1c5 (the CI run): 100.0 % bi, 90.6 % uni (steady); 82.4 % on the 1080p full-length run, whose CTU rate is still met |
| Every clock met on the grade-8 device (core 105 MHz, sdram 125 MHz) | met on seeds 4 and 2 of four | seed 4 (committed) at 4c8fb41 routed: core 120.19 MHz, sdram 138.03 MHz; seed 2: core 110.80 MHz, sdram 127.36 MHz; rx, tx, capture and reference clocks met on both; seed 4 packed into a bitstream by `make bit`; seeds 1 and 3 miss by 0.10 ns (sdram) and 0.18 ns (core) on one endpoint each (`runs/pnr_full_fourth.md`) |
| Hold on every clock, crossings bounded | met on the committed seed and one other | `make signoff-hold-seeds` at 4c8fb41: hold passes on all four seeds (worst 0.317 ns, seed 4); `make signoff-cdc` on seeds 4 and 2: worst bus skew 0.770 and 0.890 ns, fixed-phase slacks of at least 1.381 ns |
| Every port with pin and I/O standard | met | `make lpf-check` |
| 90 % RTL line coverage | met | `make top-coverage` at b17d3a2: 96.4 % of 5,195 lines over the 25 cases (Verification, section 8.4) |
| No unknown control output after reset (Icarus) | met | `make top-icarus` at b17d3a2 |
| Gate-level smoke case | met | `make top-gate` at 4c8fb41: ra_basic at bit level on the synthesized netlist, all 16 messages equal the model's |
| Murphi models of the slot protocol and window fill | met | `make model` (`runs/murphi.md`) |
| Grade-7 image (8 lanes at 95 MHz, sdram 125 MHz) | open for the sdram clock | seed 1 at 4c8fb41 routed: core 97.19 MHz, sdram 118.51 MHz (missed by 0.438 ns on 11 endpoints), hold and crossings pass; seed 2: core 92.92 MHz, sdram 102.91 MHz (`runs/pnr_full_fourth.md`, known issue 8) |
| Per-8x8 SAD results | not started | |

## Known issues

The list below gives every missed target, failing check and part not
yet built, with its reason.

1. **Two seeds of four miss by one endpoint each.** Seeds 4 and 2 of
   4c8fb41 meet every clock; seed 1 misses the sdram clock by 0.10 ns
   (channel A's read-word push into its response queue, 9 cells) and
   seed 3 the core clock by 0.18 ns (the parser's CTU look-ahead into
   its bank-busy test, 10 cells). Six rounds of fixes, each from the
   routed setup report, went from the third run's best core clock of
   95.68 MHz to two meeting seeds; the last round moved logic-driven
   synchronous resets off LSR, where most of the earlier failing paths
   ended (`runs/pnr_full_fourth.md`). The static placer still varies by
   seed (103.05 to 120.19 MHz on the core clock of one netlist).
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
   capture margin is 0.35 to 0.55 ns (SDRAM Channels), the LVDS receive
   margin 113 ps (Specification, section 7.2), and the IDDR71B bit order
   is taken from a public board measurement, not from a Lattice
   document. The capture phases must be set on the board. The PLL
   limits are those of the Project Trellis calculator, because the data
   sheet's table was not read here.
5. **Weaknesses found by reasoning and not covered by a test.** A
   reference block accepted into the store manager's input slice but
   held there (a sub-header waiting for a free buffer) is processed
   after a later flush. The cache fill's bank span lags the other bank
   fields by one clock, which is safe only while two bank loads are at
   least two clocks apart. Several signals still meet logic across a
   unit boundary by design (Interfaces, section 16). The store
   testbench's check that no request is sent more than three clocks
   after a channel's ready falls has not been seen to fail on a planted
   fault. The lanes' holding registers and the SDRAM write-beat enable
   rest on rules of reachable state (a target lane is never full, no
   WRITE issues at words 0, 2 or 4 of a burst) that simulation checks
   in the RTL test on every run but that no proof covers.
6. **Resource estimates exceeded.** The design uses 66,356 TRELLIS_COMB
   (79 %) and 59,917 TRELLIS_FF (72 %) at 4c8fb41, against the
   requirement's estimate of 48,900 LUTs; the CTU store uses 40 block
   RAMs against 16 (the job records were not in the estimate), and the
   store manager maps to 2,155 LUT4 and 346 CCU2C alone (synth_ecp5
   -nowidelut at 5fdffe4) against an estimate of 1,500 LUTs
   (Specification, section 8.6).
7. **Derivation reference.** The model and its hand-worked tests come
   from one reading of ITU-T H.266 clause 8.5.5, cross-checked against
   a public decoder's behaviour. No conformance bitstream was run.
8. **The grade-7 image misses the sdram clock.** Five placements of
   the eight-lane build at 223f7d0 failed to legalise (static placer
   stopped after 50 and 58 minutes, heap placer unable to place a
   flip-flop with a logic-driven reset). With those resets off LSR, seed
   1 of 4c8fb41 (68,475 TRELLIS_COMB, 82 %) places and routes: the core
   clock reaches 97.19 MHz against 95 MHz, and the sdram clock 118.51 MHz
   against 125 MHz, missed by 0.438 ns on 11 endpoints in both SDRAM
   channels' command choice (8 LUT levels) and read-word push. These are
   logic-depth paths that grade 8 meets with 0.148 and 0.755 ns of sdram
   slack on its meeting seeds; pipelining the command choice is the next
   step. Seed 2 misses both clocks (core 92.92 MHz, sdram 102.91 MHz);
   seeds 3 and 4 were stopped while still routing after an hour
   (`runs/pnr_full_fourth.md`).
9. **Lane efficiency on the full-length run** is 82.4 % against the
   90.3 % that the lane budget assumes (Verification, section 8.2),
   while the core efficiency bench reaches 90.6 % and the CTU rate is
   met with 0.7 % of margin. What makes up the difference was not
   analysed.
10. **Not built yet:** the per-8x8 SAD results.
