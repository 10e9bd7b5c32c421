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
| `make synth`, `make pack`, `make pnr`, `make bit` | Flow stages for `GRADE=8 LANES=7 SEED=3` by default; each stage runs once per distinct input content under `build/flow/` |
| `make model` | Murphi runs of both protocol models (outside CI) |
| `make release` | Every full-size result from committed files: full-size cases, place and route on four seeds, bitstream, hold and crossing sign-off, coverage and full-length rates |

`build/` may be a link to a cache folder; nothing under it is committed.

## Status

The figures below come from the commit named with each, and `runs/`
holds the records. The place-and-route figures come from 2172d59. The
latest code commit, 743be15, changes only the order of three wire
declarations in the scheduler, which Icarus needs; a Yosys equivalence
check of the scheduler between the two commits passes (5,666 of 5,666
points proven), although the synthesized netlist differs by 51 LUTs
because the mapping depends on that order. Later commits change
documents and the committed seed only. CI (`.ci/run`) passed on clean
clones of 2172d59 (20 minutes) and 743be15 (21 minutes).

The table below gives each target of the requirements and its state.
Figures name the run that made them; "open" means not met or not yet
shown.

| Target | State | Figure and source |
|---|---|---|
| Candidate derivation bit-exact to the model | met at unit level | `make derive-test`: every candidate record and subblock task of 27 runs equal to the model |
| Top-level testbench against the model (short frames, stalls, errors, resets, drifting clocks) | met in simulation | `make top-test`: all 25 cases pass at 2172d59 (the CI run), one of them at bit level through the I/O primitive models |
| 8,100 CTUs/s at 1080p, worst-case load | met in simulation (grade 8, 7 lanes), 0.9 % margin | `make top-rate` at 2172d59: 8,173 CTUs/s over 270 CTUs, all 86,400 candidates and 5,010,980 tasks equal to the model |
| 250 us CTU latency | met in simulation | every top-level case within 250 us; `make top-rate` at 2172d59: worst 206.7 us |
| Lane efficiency 90.3 % (7 lanes at 105 MHz) | met on the core efficiency bench | `make core-test` at 2172d59: 100.0 % bi, 90.5 % uni (steady); 82.6 % on the 1080p full-length run, whose CTU rate is still met |
| Every clock met on the grade-8 device (core 105 MHz, sdram 125 MHz) | open for the core clock | seed 3 at 2172d59 routed: core 95.68 MHz, sdram 146.93 MHz, rx, tx, capture and ref clocks met; seeds 1, 2 and 4: core 85.81, 84.58 and 73.71 MHz (`runs/pnr_full_third.md`) |
| Hold on every clock, crossings bounded | met on the routed design | `flow/signoff/hold.py` and `cdc.py` pass on seeds 1 to 4 at 2172d59 (worst hold slack 0.304 ns, 0.359 ns on seed 3), run by hand because the make targets need a passing place-and-route stage |
| Every port with pin and I/O standard | met | `make lpf-check` |
| 90 % RTL line coverage | met | `make top-coverage` at 2172d59: 95.8 % over the 25 cases (`doc/verification.rst` section 8.4) |
| No unknown control output after reset (Icarus) | met | `make top-icarus` at 743be15 (it failed to elaborate at 2172d59) |
| Murphi models of the slot protocol and window fill | met | `make model` (`runs/murphi.md`) |
| Grade-7 image | not started | |
| Per-8x8 SAD results | not started | |

## Known issues

The list below gives every missed target, failing check and part not
yet built, with its reason.

1. **The core clock misses 105 MHz on the whole device.** Three
   attempts have missed it: the area rework of the second run (62.55
   MHz at 38ebfbe), registers on every unit boundary with a reset copy
   per unit (85.60 MHz at ba53af4), and shorter paths inside the
   scheduler, lanes, caches, parser and store manager (95.68 MHz at
   2172d59, seed 3, 29 endpoints failing by up to 0.93 ns,
   `runs/pnr_full_third.md`). Every unit meets 140 MHz alone. The
   remaining paths are control decisions of 7 to 11 cells (the parser's
   drop and busy decisions, the lane's intake move, the cache fill's
   target test) that the whole die stretches by 40 to 60 %, and the
   static placer's result varies by seed from 73.71 to 95.68 MHz on one
   netlist. The sdram clock is met on every seed (128.12 to
   149.59 MHz). The flow records a place-and-route stage only when it
   passes, so `make bit` and the `signoff-*` targets find no run and
   start placement again; the sign-off scripts and ecppack were run by
   hand on the seed directories, and seed 3's routed configuration
   packs into a bitstream without error.
2. **Placement regions.** Regions for five control units did not
   legalise in 20 minutes and were dropped. Only channel A's DQ-side
   registers are held in a strip by their pins, because nextpnr does not
   time the fixed-phase hops and placed them across the die.
3. **Realignment after a lost link clock** waits for the receive PLL to
   lock again, and the ECP5 data sheet gives a maximum lock time of
   15 ms against the 1 ms limit of the requirements. The receiver keeps
   its PLL on the forwarded word clock in this release, and the pin plan
   keeps that clock pin usable as a data input for a receiver whose PLL
   runs from the reference clock (`doc/design_review.rst`, row C1). The
   host's rule of training again when no register answer follows
   training (row F3) is not modelled in any test.
4. **Interface timing rests on assumed figures.** The SDRAM read
   capture margin is 0.35 to 0.55 ns (`doc/sdram.rst`), the LVDS
   receive margin 113 ps (`doc/spec.rst` section 7.2), and the IDDR71B
   bit order is taken from a public board measurement, not from a
   Lattice document. The capture phases must be set on the board. The
   PLL limits are those of the Project Trellis calculator, because the
   data sheet's table was not read here.
5. **Weaknesses of the boundary registers, found by reasoning and not
   covered by a test.** A reference block accepted into the store
   manager's input slice but held there (a sub-header waiting for a free
   buffer) is processed after a later flush. A read request sent in the
   two clocks after a channel's ready falls is lost and counted as part
   of the SDRAM reset. The cache fill's bank span lags the other bank
   fields by one clock, which is safe only while two bank loads are at
   least two clocks apart. A fill that starts in the clock the prefetch
   valid falls runs on for the window still named. Removing the
   scheduler's prefetch-target change detection is not caught by its
   unit testbench. Several signals still meet logic across a boundary
   by design (`doc/interface.rst` section 16).
6. **Resource estimates exceeded.** The CTU store uses 40 block RAMs
   against 16 (the job records were not in the estimate), and the store
   manager about 2,800 LUTs against 1,500. The design uses 80 % of the
   LUT sites.
7. **Derivation reference.** The model and its hand-worked tests come
   from one reading of ITU-T H.266 clause 8.5.5, cross-checked against
   a public decoder's behaviour. No conformance bitstream was run.
8. **Not rerun since the timing rework:** the gate-level smoke case
   (`make top-gate`, passed at 38ebfbe).
9. **Not built yet:** the grade-7 image (eight lanes at 95 MHz) and the
   per-8x8 SAD results.
