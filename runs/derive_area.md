<!-- ================================================================
     derive_area.md : derivation engine area, out-of-context runs
     ================================================================ -->

# Derivation Engine Area

## 1 Method

One derivation engine with its collocated scaling pipeline
(`sbm_derive_engine`, `sbm_col_scale`, and `sbm_ram_sdp` for the SbTMVP
table) was synthesized with Yosys 0.69 `synth_ecp5` and placed and
routed alone with nextpnr-ecp5 0.11 (`--85k --package CABGA554 --speed 8
--out-of-context --freq 140`), as `make derive-synth derive-pnr` does.
The target is 5,000 TRELLIS_COMB per engine, read from the `Device
utilisation` lines that nextpnr prints after packing, at 140 MHz on the
committed seed (1) and on one other. Each step below passed
`make derive-test` before it was placed. Intermediate steps were placed
on seeds 1 and 2 only, and the before and final netlists on seeds 1 to 4.
The runs of sections 2 to 4 used nextpnr's default placer. Those of
section 5 use `--placer static`, which `make derive-pnr` now passes.

## 2 Results

The runs are listed below. LUT4, CCU2C and TRELLIS_FF are from the Yosys
`stat` of the same netlist, and the last four columns give the maximum
frequency in MHz per seed.

| Step                                 | TRELLIS_COMB | LUT4  | CCU2C | TRELLIS_FF | DP16KD | MULT18X18D | Seed 1      | Seed 2      | Seed 3      | Seed 4      |
|--------------------------------------|-------------:|------:|------:|-----------:|-------:|-----------:|------------:|------------:|------------:|------------:|
| Before                               | 13,922       | 9,148 | 1,781 | 7,293      | 2      | 8          | 141.72      | 127.24 fail | 139.14 fail | 141.84      |
| List and tasks overlapped, flags     | not placed   | 9,381 | 1,807 | 7,539      | 5      | 8          |             |             |             |             |
| Affine setup one list at a time      | 12,638       | 8,340 | 1,569 | 7,074      | 5      | 8          | 138.29 fail | 144.22      |             |             |
| Constructed one list at a time       | 11,131       | 7,007 | 1,494 | 6,678      | 5      | 8          | 145.33      | 146.20      |             |             |
| Range tests on the high bits         | 10,078       | 6,496 | 1,288 | 6,802      | 5      | 8          | 155.23      | 142.25      |             |             |
| One scaling pipeline for both lists  | 9,601        | 6,163 | 1,226 | 6,502      | 4      | 5          | 137.72 fail | 142.78      |             |             |
| Constructed sums on 19 bits          | 9,616        | 6,178 | 1,226 | 6,502      | 4      | 5          | 151.95      | 133.58 fail | 133.71 fail | 130.50 fail |
| Control-point write strobes          | 9,791        | 6,353 | 1,226 | 6,507      | 4      | 5          | 147.91      | 144.38      | 145.05      | 143.58      |
| Inherited points on one accumulator  | 9,246        | 6,112 | 1,090 | 6,312      | 4      | 5          | 138.18 fail | 142.33      | 147.71      | 154.87      |
| Scaler products registered alone     | 9,300        | 6,166 | 1,090 | 6,327      | 4      | 5          | 142.45      | 143.95      | 140.13      | 148.37      |

The report lines of the last run on seed 1 are below.

```
Info: 	              DP16KD:       4/    208     1%
Info: 	          MULT18X18D:       5/    156     3%
Info: 	          TRELLIS_FF:    6327/  83640     7%
Info: 	        TRELLIS_COMB:    9300/  83640    11%
Info: 	        TRELLIS_RAMW:      84/  10455     0%
Info: Max frequency for clock 'clk': 142.45 MHz (PASS at 140.00 MHz)
```

## 3 Cause and fix

Most of the engine's logic sat in datapaths that were built once per
list although only the per-task vector steps need both lists on one
clock. The affine setup of clause 8.5.5.9 (gradients, box sides,
fallback and start vector) is now one datapath that runs for list 0 and
then list 1, which costs 8 more clocks for a bi-predicted candidate.
The constructed candidates are built the same way, and each list's
control points are placed in order in the register that the inherited
candidates use, so the six-way control-point multiplexer of the list
write is gone. The part-select writes of that register with a variable
list index were replaced by two fixed halves, because Yosys built a
216-bit shifter for them.

The clip and range tests (a value against plus or minus 2^17, and the
POC distance and scale factor limits of the scaler) were written as
compares against constants, which Yosys builds as carry chains. They now
test the bits above the range, which removed about 200 CCU2C. The
gradient terms of the fallback start vector are 64 times the control
point differences whatever the CU width, so two variable shifts became
fixed ones.

An inherited candidate kept six accumulators, each with its own
rounding and clipping stage. It now forms its three control points in
turn on one accumulator pair, from six products (0 and 2, 1 and 2, 0 and
3) instead of four, which costs 2 clocks per list and saved about 500
LUT-equivalents.

The two scaling pipelines of the collocated vectors (one per list) are
now one. Each entry is held for two clocks and scaled for list 0 and
then list 1, so the SbTMVP scan takes two clocks per 8x8 block. This
removed 3 multipliers and a block RAM as well as about 460
LUT-equivalents. The scan is hidden behind the emission of the previous
CU, and the scans of all CUs of a CTU take at most 512 clocks.

Overlapping the list of the next CU with the tasks of the current one
added about 300 LUT-equivalents: a second list bank, the CU values held
by the emitter, and three block RAMs for the SbTMVP table. The table
lets the SbTMVP tasks read their 8x8 results instead of repeating the
collocated lookups, so the scaling pipeline serves only the derivation
side.

Several steps missed 140 MHz on some seeds, each on a path from a
control register into a wide register. The inherited neighbour's
bottom-edge sum was registered a clock ahead of the CTU-row boundary
compare (138.29 MHz on seed 1 before). The affine start vector's base
and gradient terms are summed a clock earlier (132.50 and 131.10 MHz on
seeds 1 and 2 before). The constructed corner sums are formed on 19
bits. Last, the write enables of the 216-bit control-point register
are decoded a clock ahead into strobes, because list-full and the
sequencer state reached its clock enables through four levels of logic
(130.50 to 133.71 MHz on seeds 2 to 4 before). The strobes cost about
175 LUT4. The scaler's products now go straight into registers and the
+2^17 case is chosen a stage later, because the multiplier blocks are
used without their own registers and the path through one, with its
routing, took 7.2 ns (138.18 MHz on seed 1 before). Seed 3 passes with
0.13 MHz to spare.

## 4 Open

The target of 5,000 TRELLIS_COMB is not met: the engine stands at
9,300, 33 % below where it started. Both engines together use about
18,600 of the device's 83,640, against 27,800 before. The remaining logic was not broken down further than a
count of cells by the names that ABC gives them and a count of coarse
cells by source line. These point at the 64-bit record registers and
their neighbour multiplexers, the affine setup, the constructed sums and
the per-task vector steps of both lists. Sharing one neighbour multiplexer between the three
constructed corners and the inherited pick was tried and added 205 LUT4,
so it was left out. None of the wide shifts has been moved to a
MULT18X18D block, because the operands (19 to 26 bits) do not fit one.

## 5 Port registers and margin

The routed whole design showed 553 failing endpoints from the CTU
store's job-record RAM into the engines' record registers (worst
-1.41 ns at 105 MHz) and 3 from the core reset into engine 0's task
issue (-0.12 ns). The RAM has no output register, and `jr_data` went
through the store's multiplexer straight into about 1,200 record
flip-flops per engine. The engine now registers `jr_data` on entry
and writes the records a clock later, which uses the spare clock of
the fetch. Every other port of the block was cut as well: the CU
request, candidate and task streams pass through two-entry slices
with flop valid and ready, the loader takes a grid request and the
store manager's responses into registers, and each engine and the
loader take their own copy of the block's reset.

The engine alone was placed again with the static placer, which the
whole-design flow uses (`--placer static` added to `make derive-pnr`,
seeds 1 to 4, `make derive-synth derive-pnr`). Before the change it
passed 140 MHz on every seed by 2 to 5 %. Three paths were restaged.
The scaler's POC distance was chosen by a multiplexer in front of the
multiplier, and is now chosen a stage earlier. The constructed sums
fed one register through a multiplexer of three steps, and each step
now has its own register with its operands chosen a clock ahead. The
affine setup decoded its step counter into the clock enables of about
400 flip-flops, and now runs as a free pipeline whose last step alone
is enabled, by a strobe decoded a clock ahead. The clock counts of
the list and of the emitter are unchanged.

The table below gives the runs of this section, with cells from
nextpnr's `Device utilisation` and the maximum frequency in MHz.

| Step                        | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|-----------------------------|-------------:|-----------:|-------:|-----------:|-------:|-------:|-------:|-------:|
| Before, static placer       | 9,300        | 6,327      | 4      | 5          | 143.04 | 144.55 | 147.32 | 143.39 |
| Port registers, restaged    | 9,706        | 7,062      | 4      | 5          | 155.06 | 165.10 | 155.30 | 161.97 |
| Slice loads on an enable    | 9,669        | 7,062      | 4      | 5          | 156.25 | 172.86 | 156.74 | 168.44 |

The last row is the committed netlist. `make derive-ports`, which
checks the port rule on the mapped block, failed at first on
`cand_ready` and `task_ready`, which reached the slices' data
registers through three LUT levels. The slice now loads its output
register on an enable, and the engine was placed again. The report
lines of its run on seed 1 are below. The worst path of seed 1 runs
from a register through a MULT18X18D into a register, and that of
seed 3 from the constructed candidates' corner choice into an operand
register.

```
Info: 	          TRELLIS_FF:    7062/  83640     8%
Info: 	        TRELLIS_COMB:    9669/  83640    11%
Info: Max frequency for clock 'clk': 156.25 MHz (PASS at 140.00 MHz)
```

The port registers and the restaged paths cost 369 TRELLIS_COMB and
735 TRELLIS_FF per engine. On the second row's netlist, `make
derive-pnr DERIVE_FREQ=160 DERIVE_PNR_SEEDS="1 3"` failed as it must
(155.06 and 155.30 MHz). Only the engine is placed out of context. The
loader and the block's top level were not placed alone. A whole-design
run of seed 1 (`make synth pnr`) on this RTL was stopped after 18
minutes of routing with 218,728 arcs still to route, so the block's
boundary has not yet been seen in a routed whole design.
