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
| `make top-cal-short`, `make top-cal` | The SDRAM read-capture calibration at the top level: three runs in CI (grade-7 worst round trip, a round trip outside the range, an sdram reset in traffic) and eleven at a release (Verification, section 11) |
| `make model-block-sads-test` | The model's per-8x8 results (`--block-sads`) on four cases against a checker written from the documents, and the checker on planted faults |
| `make mem-signoff-trial` | The top level with the stand-in core, routed with every SDRAM pin register and DELAYF in its I/O cell, through the setup, hold and crossing checks of the routed design (about 3 minutes, outside CI) |
| `make model` | Murphi runs of both protocol models (outside CI) |
| `make release` | Every full-size result from committed files: full-size cases, place and route on four seeds, bitstream, hold and crossing sign-off, coverage and full-length rates |

`build/` may be a link to a cache folder; nothing under it is committed.

## Status

The figures below come from the commit named with each, and `runs/`
holds the records. The place-and-route figures come from rounds J, L
and M of the sixth full-size run (`runs/pnr_full_sixth.md`); round M
placed dbb718d. The last RTL change, cbde9f8, registers the SDRAM
calibration's move decisions against round M's miss and has not been
placed in the whole design, and a2c2a8e after it changes only a
simulation check. The simulation figures come from cbde9f8,
dbb718d, ea440da or 99fdf75 as named. The RTL changes between them
touch only the SDRAM calibration sequencer's registers, the packed read
word's reset and a failed store's read bursts. `make ci` passed on a
clean clone of d85604d with six jobs in 29 minutes, beside
place-and-route runs; at cbde9f8 `make mem-test`, `mem-cal-test` and
`top-cal-short` pass, and at dbb718d `mem-plant`, `top-test`, `top-cal` and
`top-icarus`. `make release` on an empty build folder was last run at
8229e0f, on round H's design, and has not been run on this one.

The table below gives each target of the requirements and its state.
Figures name the run that made them. "Open" means not met or not yet
shown.

| Target | State | Figure and source |
|---|---|---|
| Candidate derivation bit-exact to the model | met at unit level | `make derive-test` in CI at d85604d: every candidate record and subblock task of 27 runs equal to the model |
| Top-level testbench against the model (short frames, stalls, errors, resets, drifting clocks) | met in simulation, one listed miss | `make top-test` in CI at d85604d: 31 of 32 runs pass, and the bit-level run of rx_clock_return is a listed miss (known issue 9); `make top-cal` at ea440da and dbb718d: all 11 calibration runs pass |
| 8,100 CTUs/s at 1080p, worst-case load | met in simulation on both grades, uni- and bi-predicted | at 99fdf75: grade 8 9,227 (uni) and 8,844 (bi) CTUs/s, grade 7 8,450 and 8,730, every candidate and task equal to the model (Verification, section 8.2); grade 7 uni-predicted has inner rows at 8,002 CTUs/s (known issue 10) |
| 250 us CTU latency | met in simulation | every top-level case within 250 us; full-length runs at 99fdf75: worst 206.2, 186.2, 226.7 and 173.5 us |
| Lane efficiency 90.3 % (7 lanes at 105 MHz) | met on grade 8 | 96.1 % (uni) and 95.8 % (bi) while a CTU is costing at 99fdf75; grade 7 uni-predicted reaches 84.7 % against 87.3 % (known issue 10) |
| Every clock met on the grade-8 device (core 105 MHz, sdram 125 MHz) | open | core met on every routed seed of rounds J, L and M (115.2 to 133.7 MHz), rx, tx and capture clocks met on all; the sdram clock misses in channel A's calibration sequencer on every seed of rounds L and M, by up to 2.345 ns (known issue 1); round J at 4b78f7e met every clock on seed 1 (sdram 125.13 MHz) |
| Hold on every clock, crossings bounded | open | not run on the current design, which has no seed that meets setup; round H at ecddf04 passed hold on all four grade-8 seeds and crossings on seeds 4 and 1 |
| Bitstream packs | packs, timing not met | `make pack` in CI; `ecppack` packed the configuration of grade-8 seed 4 of round M at dbb718d, which misses the sdram clock |
| Grade-7 image (8 lanes at 95 MHz, sdram 125 MHz) | open | no grade-7 clock measured on the current design (known issue 2); round H at ecddf04, before the trained receiver and calibration, met every clock on three seeds of four |
| Realignment after a lost link clock within 1 ms | met in simulation (default build) | rx_clock_return at bit level: first accepted frame 53.2 us after the clock returns, with no PLL lock on the path (Specification, section 9.2); the forwarded-clock build option keeps the 15 ms PLL relock (known issue 4) |
| SDRAM read capture calibrated on the board's round trip | met in simulation | `make top-cal`: round trips 3.7, 5.1 and 7.0 ns pass, 7.7 and 10.5 ns fail calibration and are reported with a FLUSH of reason 6; an sdram reset in traffic recalibrates before the first access (Verification, section 11) |
| Every port with pin and I/O standard | met | `make lpf-check` |
| 90 % RTL line coverage | met | `make top-coverage` at 60be36b (RTL of 89829e6): 95.9 % of 5,957 lines over 29 runs, the bit-level run of ra_basic included again (Verification, section 8.4) |
| No unknown control output after reset (Icarus) | met | `make top-icarus` at ea440da and dbb718d |
| Gate-level smoke case | met | `make top-gate` at ea440da: ra_basic at bit level on the synthesized netlist, all messages equal the model's |
| Murphi models of the slot protocol and window fill | met | `make model` (`runs/murphi.md`) |
| Per-8x8 SAD results | specified and modelled, RTL not built | Specification, sections 2.4 and 8.7; Interfaces, section 4.1; `make model-block-sads-test`; review rows P1 to P7 (known issue 8) |

## Known issues

The list below gives every missed target, failing check and part not
yet built, with its reason.

1. **Grade 8 not closed on the current design.** The core, rx, tx and
   capture clocks meet on every seed, but the sdram clock misses in
   channel A's calibration sequencer. Three different fixes were placed
   and each missed (`runs/pnr_full_sixth.md`). Round J (4b78f7e) missed
   on three seeds of four, by up to 1.330 ns, in the run RAM's walk and
   the move registers' decision. Round L (ea440da), with the walk's
   write back a clock later and the moves decided from registered
   flags, missed on all four, by up to 2.251 ns, through a last-tap
   compare that synthesis shared between the sequence and the move
   logic. Round M (dbb718d), with the sequence on the same flags,
   missed on all three seeds that finished routing, by up to 2.345 ns,
   inside the sequencer (on seed 4 through the term of walk end and
   last tap, which synthesis shared again), and on two of them also
   from the channel's reset copy to registers at the pins. The cause
   is placement: the 32 move registers sit at channel A's pins along
   the top edge, and the logic that feeds them is pulled away from the
   sequence, which lies 50 to 70 rows below.
   The best figure is round J's seed 1, which met every clock (sdram
   125.13 MHz, 0.008 ns of slack) at 4b78f7e, before the scheduler's
   restart fix and the failed-store gate. cbde9f8 registers each move
   decision beside the sequence (150.9 MHz on the sdram clock in the
   stand-in trial) and is the next round; holding the sequencer in a
   placement region near its pins is the fallback.
2. **Grade 7 not closed on the current design.** With the trained
   receiver and the calibration, the eight-lane image fills 86 % of the
   logic cells (71,961 TRELLIS_COMB and 65,799 flip-flops at ea440da).
   Three attempts missed. At 89 % (f9b69b4) neither placer found a
   legal placement. After the calibration and trainer were slimmed to
   86 % (4b78f7e), three static seeds of four and every HeAP run
   (with and without the floorplan, and at densities 0.95 and 0.98)
   failed legalisation, and the one seed that placed still had 60,552
   overused arcs after 65 minutes of routing. Synthesis with wide LUTs
   gave no smaller netlist. At ea440da every static seed tried placed
   legally, but routing was stopped at 67,344 and 135,519 overused arcs
   when the RTL moved on. The grade-7 run of round M (dbb718d, seed 4) was still in strict
   legalisation after 35 minutes when the session's runs ended. The best figure is round H's
   (ecddf04), before the receiver and calibration: every clock met on
   three seeds of four, core 95.75 MHz on the committed seed. The
   cause is the size of the eight-lane design against the 85k device;
   cutting about 3,000 logic cells (the caches' and derivation engines'
   distributed RAMs into block RAM, 58 of which are free) is the next
   step (`runs/pnr_full_sixth.md`).
3. **Placement regions.** The floorplan (`constr/sbm.floorplan`) holds
   only the DQ-side registers of both SDRAM channels beside their pins,
   because nextpnr does not time the fixed-phase hops and placed them
   across the die. Regions for the control units (five boxes in the
   third run, four looser ones in the fourth) did not legalise in 20
   minutes and were dropped. With the regions, the HeAP placer stops at
   once on grade 7. The calibration sequencer of channel A is not held
   near its pins and was placed on two sides of the die in round L.
4. **Forwarded-clock build option.** The default receiver runs its PLL
   from the reference and realigns within 53.2 us of a lost clock's
   return. The build option `SBM_RX_FWD_PLL` for a board with an
   independent host clock keeps its PLL on the forwarded word clock,
   whose relock can take 15 ms (ECP5 data sheet) against the 1 ms limit
   of the requirements (Design Review, row C1). The default build
   needs the board to drive the FPGA reference and the host's link
   clock from one oscillator, which the board owner has not confirmed
   (Pins, Clocks and Resets, section 2.3).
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
   commit that never comes (Verification, section 11.7).
7. **Resource estimates exceeded.** The design uses 69,793
   TRELLIS_COMB (83 %) and 63,016 TRELLIS_FF (75 %) on grade 8 at
   ea440da, and 71,961 (86 %) and 65,799 (78 %) on grade 7, against
   the requirement's estimate of 48,900 LUTs. The CTU store uses 40
   block RAMs against 16 (the job records were not in the estimate),
   and the store manager maps to 2,155 LUT4 and 346 CCU2C alone
   (synth_ecp5 -nowidelut at 5fdffe4) against an estimate of 1,500
   LUTs (Specification, section 8.6). Round G's netlist had 1,151 more
   flip-flops than round F's, most of them from mapping the five
   control units apart (not traced register by register).
8. **Per-8x8 SAD results: RTL not built.** The change is specified
   (Specification, sections 2.4 and 8.7; Interfaces, section 4.1),
   reviewed (Design Review, rows P1 to P7), and modelled behind
   `sbm_model run ... --block-sads`, whose output a checker written
   from the documents verifies on four cases. The derivation must first
   emit tasks in 8x8 groups and the scheduler keep a group on one lane,
   estimated at about 5,000 flip-flops and 3,000 LUTs (Specification,
   section 8.7), which grade 7 has no room for today (issue 2).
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
12. **CI time.** `make ci` took 29 minutes with six jobs beside
    place-and-route runs, against the aim of 20 minutes. It was not
    timed alone on the current design.
