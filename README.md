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

STATUS_AND_ISSUES
