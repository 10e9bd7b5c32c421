<!-- ================================================================
     ooc_window.md : window cache and lane, out-of-context timing
     ================================================================ -->

# Window Cache and Lane: Out-of-Context Timing

## 1 Method

One window cache (`LANES=7`, `LIST=0`) and one lane (`LANE=3`) were
synthesized with Yosys 0.69 `synth_ecp5` and placed and routed alone with
nextpnr-ecp5 0.11 (`--85k --package CABGA554 --speed 8 --out-of-context
--freq 140`). The 140 MHz target is a third above the 105 MHz core clock,
because the full device gives that much back in routing. Each netlist was
placed with the static placer on seeds 1 to 3 and with the heap placer on
seed 1, four runs side by side. `make window-ooc` repeats the final runs
and fails unless the committed seed (static, 1) and one other meet
140 MHz. Intermediate runs used the same scripts on earlier sources.

Cell counts are the `Device utilisation` lines that nextpnr prints after
packing. Runs marked packed in section 5 stopped there
(`--pack-only`) and were not placed. LUT-equivalents per module count
LUT4 + 2 x CCU2C + 2 x TRELLIS_DPR16X4 from a Yosys `stat` of the module
synthesized alone.

## 2 Final results

The final runs are listed below. Every run meets 140 MHz.

| Unit  | static 1   | static 2   | static 3   | heap 1     |
|-------|-----------:|-----------:|-----------:|-----------:|
| cache | 155.59 MHz | 168.12 MHz | 161.24 MHz | 159.39 MHz |
| lane  | 153.94 MHz | 156.57 MHz | 160.13 MHz | 156.86 MHz |

The worst cache path (static 1) runs from the fill's reference slot
through the watermark pick and compare into the registered request test,
and is mostly routing:

```
Info:   clk-to-q  0.40  0.40 Source fill.fill_slot_TRELLIS_FF_Q.Q
Info:      setup  0.00  6.43 Source fill.req_ok_TRELLIS_FF_Q.M
Info: 2.40 ns logic, 4.03 ns routing
Info: Max frequency for clock 'clk': 155.59 MHz (PASS at 140.00 MHz)
```

The worst lane path (static 1) is the patch origin adder of the task
intake into the window test:

```
Info:   clk-to-q  0.40  0.40 Source intake_task_TRELLIS_FF_Q_27.Q
Info:      setup  0.00  6.50 Source job_inside_TRELLIS_FF_Q_1.M
Info: 2.83 ns logic, 3.66 ns routing
Info: Max frequency for clock 'clk': 153.94 MHz (PASS at 140.00 MHz)
```

## 3 Utilization

The placed utilization of each unit is given below. The requirements
table budgets 5,000 LUTs and 72 RAMs for the two caches together, and
3,000 LUTs, 1 RAM and 11 multipliers for each lane. The whole design
placed at 78,627 of 83,640 TRELLIS_COMB (94 %) with two caches of 10,589
each, which leaves no room to route and close 105 MHz, so each cache
must come down to 5,000.

| Unit  | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD | MULT18X18D |
|-------|-------------:|-----------:|-------------:|-------:|-----------:|
| cache |        8,034 |      6,238 |           96 |     36 |          0 |
| lane  |        1,975 |      1,860 |           12 |      0 |          9 |

The cache fell from 10,589 to 8,034 TRELLIS_COMB, 24 % less, and misses
the 5,000 target by 3,034. Two such caches would bring the whole design
to about 73,500 TRELLIS_COMB (88 %), an estimate that was not placed. The modules, each synthesized alone, compare
as follows.

| Module (one instance)  | LUT4 before | LUT4 after | LUT-equivalents before | after |
|------------------------|------------:|-----------:|-----------------------:|------:|
| sbm_window_fill        |       3,102 |      2,659 |                  3,760 | 3,235 |
| sbm_window_rotate      |       1,762 |      1,570 |                  1,762 | 1,570 |
| sbm_window_addr        |       1,043 |        298 |                  1,127 |   350 |

The two rotators alone take 3,140 LUT4. Each moves 36 samples to a 5 x 5
patch every clock, which takes 30 row and 25 column selections of one
sample in six, 8 bits wide. A column selection costs four LUT4 per bit
and the row rotation 3.2. The fill's block select adds 288 four-way
multiplexers, or 576 LUT4. That leaves under 1,300 TRELLIS_COMB for the
fill control, both address pipelines and the slot capture, which take
about 4,300 now. The target therefore needs a change of the window
architecture, such as fewer or narrower ports per cache, rather than
further trimming.

## 4 Causes and fixes

### 4.1 Timing closure

The first cache netlist had 17,628 LUT4 and 26 MULT18X18D. Part-selects
indexed by `8 * (6 * sel + bx)` and slot-indexed picks became shifters
with multipliers, and the divisions by six became dividers. Explicit
multiplexers, one-hot rotator selects that are ANDed and ORed, and table
lookups for every division by six brought it to 7,730 LUT4 with no
multipliers.

That netlist reached 108.8 and 111.7 MHz. The path ran from the target
registers through the divide-by-six chain of the ring position. The
cache latency was raised from 12 to 16 clocks (four frames, so the lane's
current-block request still lines up), and the address pipeline was
split: clamp compare and clamp select in separate clocks, division by
table, a plain register copy of the bank addresses and write data at the
EBRs, and a fabric register after the EBR output register (`OUTREG`).
Block writes are now decided one stage before the address multiplexer,
so the select comes from a register. This gave 118.3 and 128.0 MHz.

The remaining paths were all in the fill control: the strip-row table
into the write enables of the collection buffer, the target decode into
the strip compare, the half-full test into a wide clock enable, the
buffer read into the block select, and the strip choice into the fill
registers. Each got one register stage. The request test is registered
too, so a strip row is requested at most every second clock, which is
still four times the rate at which beats can return.

The lane first failed at 137.4 MHz on the column SAD and the run sum in
one clock, and then at 136.7 MHz on a combinational MULT18X18D (3.07 ns)
followed by its adder:

```
Info:   clk-to-q  0.40  0.40 Source h1_ctx_TRELLIS_FF_Q.Q
Info:      logic  3.07  5.26 Source h2_h_TRELLIS_FF_Q_11_DI_MULT18X18D_P3.P6
Info:      setup  0.00  7.31 Source h2_h_TRELLIS_FF_Q_22.DI
```

The products are now registered apart from their sums, and the column
sum apart from the run sum.

### 4.2 LUT reduction

The address pipeline divided the 9-bit ring column by six with one table,
which Yosys maps to 793 LUT4 alone. The division is now split at bit 6:
a table of the low six bits (15 LUT4), a six-entry table of the strip and
a 6-bit add. The window row is split the same way. A bank's address is
the row part of its bank row and the column part of its bank column, so
each port builds six of each instead of 36 addresses with their
write-address multiplexers. The bank write enables are cleared through
the flip-flops' synchronous reset instead of a gate per bank. The
address pipeline fell from 1,043 to 298 LUT4.

The fill buffer kept even and odd beats apart and swapped them on the
block read, 768 two-input multiplexers, before a four-way shift. Every
byte of a beat now has its own 16 x 8 memory and read address, so a block
that straddles two beats reads both at once and only the shift is left.
TRELLIS_DPR16X4 fell from 200 to 96.

Window rows above and below the picture are now fetched as copies of the
edge row, so the rotator's row stage is a pure rotation and needs no
clamp. It is built as a rotation by three (one LUT4 per bit) followed by
a rotation by 0 to 2 (two LUT4 and a PFUMX), 16 LUT4 per bank column and
bit against 20, proved equal to its model by `make window-equiv`. The
cost is fill traffic. The unit test asks for 7,752 strip rows instead of
6,504, and a 1080p picture needs 8.5 % more window rows (1,728 instead
of 1,592 for each strip over its nine CTU rows), about 34 MB/s on top of
the architecture's 398 MB/s of window fills.

Strip tags were read into four 19-bit six-way multiplexers and then
compared. Each ring position now compares its own tag, and the column is
tested relative to the window's first strip.

The look-ahead and the ring offset cost about 600 LUT4 in the fill (run
c10 against c9), for the parameters of both banks, the next target and
its tag test.

### 4.3 Look-ahead and picture changes

The first window of a CTU row has three new strips, where every other
window has two. The last window of a row leaves one strip buffer spare,
and the cache now fills it with the first strip of the next target. The
testbench names CTUs in raster order across two pictures. Each CTU
releases its slot 6,000 clocks after the next one is named, and the
clocks from naming to `win_ready` are measured. Seed 1 with seven lanes
gave the figures below, the last column from a build with
`LOOKAHEAD=0`.

| Picture | Fill clocks                 | With look-ahead | Without |
|---------|-----------------------------|----------------:|--------:|
| 832x480 | slowest ordinary CTU        |           4,671 |   4,628 |
| 832x480 | slowest row change          |           4,583 |   6,828 |
| 832x480 | picture change              |           4,544 |   6,856 |
| 720x408 | slowest ordinary CTU        |           4,635 |   4,613 |
| 720x408 | slowest row change          |           4,544 |   6,854 |
| 720x408 | picture change              |           4,496 |   6,775 |

At 832x480 a picture has 4 x 13 = 52 strips, not a multiple of six, and
the first window of the next picture used ring positions of the last
window of the one before. It waited for that slot to be released. Each
picture now gets a ring offset that continues the ring, and the planted
fault `no_ring_offset` shows the wait again: 8,266 clocks against the
5,126 allowed.

Strips were counted as `W / 64` rounded down, so a picture whose width
is not a multiple of 64 lost its last partial strip. The count is now
rounded up and reads clamp at the true width, and the 720x408 case
covers it.

## 5 Before and after

The runs that decided something are listed below in order. A dash marks
a run that was not made.

| Run | Change                                    | LUT4   | static 1 | static 2 | static 3 | heap 1 |
|-----|-------------------------------------------|-------:|---------:|---------:|---------:|-------:|
| c0  | cache as first written, latency 12        | 17,628 | -        | -        | -        | -      |
| c1  | muxes, one-hot rotator, no multipliers    |  7,730 | 111.72   | 108.77   | -        | -      |
| c2  | latency 16, tables, bank copy stages      |  9,043 | 128.04   | 118.25   | -        | -      |
| c3  | arrivals and request test registered      |  8,989 | 137.48   | 149.86   | -        | -      |
| c4  | target decode registered                  |  8,784 | 155.35   | 138.73   | 155.21   | 146.13 |
| c5  | half-full test registered                 |  8,886 | 138.60   | 140.23   | 144.11   | 149.14 |
| c6  | buffer read and strip choice registered   |  8,859 | 147.04   | 157.53   | 152.70   | 152.65 |
| c7  | c6 with registers renamed                 |  9,000 | 154.44   | 151.15   | 147.56   | 150.01 |
| c8  | rotator built from cells                  |  8,765 | 154.54   | 148.08   | 159.67   | 152.04 |
| l0  | lane as first written                     |  1,108 | 137.38   | 140.15   | -        | 144.28 |
| l1  | column SAD registered                     |  1,091 | 143.23   | 136.74   | -        | 146.35 |
| l2  | products registered apart from sums       |  1,101 | 159.62   | 150.15   | 158.91   | 156.23 |
| l3  | l2 with registers renamed                 |  1,101 | 152.60   | 161.58   | 156.57   | 158.45 |
| l4  | ports held in reset (final)               |  1,099 | 153.94   | 156.57   | 160.13   | 156.86 |

Figures are MHz at a 140 MHz target. Runs c7 and l3 differ from c6 and
l2 only in register names, and l4 from l3 only in the reset gating of
four outputs, which moves the placement by a few MHz either way.

In run c8 each 6:1 multiplexer bit of the rotators is built from four
LUT4, two PFUMX and one L6MUX21, because ABC mapped the same function to
about 40 % more LUT4 when the rotator was synthesized alone. In the whole
cache the gain was smaller, 235 LUT4 (245 TRELLIS_COMB). `make
window-equiv` proves the cell netlist equal to the behavioural model that
simulation uses.

The cache of run c6 was also synthesized with `-nowidelut`. It placed at
150.33 and 144.11 MHz on static seeds 1 and 2 with 10,653 TRELLIS_COMB,
against 147.04 and 157.53 MHz and 10,663 without the option, so the
option was not adopted.

The runs of the LUT reduction are listed below. LUT4 is from synthesis,
TRELLIS_COMB from packing.

| Run | Change                                            | LUT4  | COMB   | static 1 | static 2 | static 3 | heap 1 |
|-----|---------------------------------------------------|------:|-------:|---------:|---------:|---------:|-------:|
| c8  | cell-built rotator, before the reduction          | 8,765 | 10,589 | 154.54   | 148.08   | 159.67   | 152.04 |
| c9  | split divisions, shared addresses, byte memories  | 7,308 |  8,586 | packed   | -        | -        | -      |
| c10 | look-ahead and ring offset                        | 7,921 |  9,233 | packed   | -        | -        | -      |
| c11 | c10 with the beat-row decode split                | 7,797 |  9,109 | 149.41   | 153.70   | 146.95   | 151.33 |
| c12 | edge rows stored, cell-built row rotation         | 7,218 |  8,424 | packed   | -        | -        | -      |
| c13 | tag compare per ring position                     | 6,829 |  8,105 | packed   | -        | -        | -      |
| c14 | strip count rounded up, row clamp in the cache    | 6,787 |  8,105 | 161.50   | 156.79   | 161.71   | 161.37 |
| c15 | c14 with registers renamed                        | 6,787 |  8,105 | 145.69   | 162.52   | 158.03   | 151.56 |
| c16 | write enables on the synchronous reset            | 6,682 |  8,000 | 160.23   | 155.88   | 153.73   | 137.67 |
| c17 | requests stopped a clock after a lost generation  | 6,716 |  8,034 | 155.59   | 168.12   | 161.24   | 159.39 |

Run c15 differs from c14 only in register names, which moved the
committed seed from 161.50 to 145.69 MHz. Run c16 failed on the heap
placer, from the fill's reference slot through the generation test into
the clock enables of the request registers:

```
Info:   clk-to-q  0.40  0.40 Source fill.fill_slot_TRELLIS_FF_Q.Q
Info:      setup  0.00  7.26 Source fill.req_bank_row_TRELLIS_FF_Q_1.CE
Info: 1.73 ns logic, 5.54 ns routing
ERROR: Max frequency for clock 'clk': 137.67 MHz (FAIL at 140.00 MHz)
```

The generation test now stops requests one clock later (c17, final). A
request made in that clock carries the old generation, so its beats come
back stale and the strip is fetched again, as before.

## 5a After the timing rework

`make window-ooc` was run again at 5fdffe4, after the cache fill and
the lane were reworked for the whole device (decisions registered a
clock ahead, fills only while the prefetch is valid, the lane's
multiplier inputs registered beside the DSP row). Every placement meets
140 MHz:

| Unit | TRELLIS_COMB | TRELLIS_FF | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|
| cache (`LANES=7`) | 8,088 | 6,888 | 212.31 MHz | 211.95 MHz | 196.62 MHz |
| lane (`LANE=3`) | 1,860 | 2,640 | 184.13 MHz | 183.49 MHz | 183.25 MHz |

The cache now maps to 54 TRELLIS_COMB more than in the final run of
section 5.

## 6 Failed or unchecked

- The cache misses the 5,000 TRELLIS_COMB target with 8,034 (section 3).
  Two caches and seven lanes come to about 30,000 LUTs, where the
  architecture's estimate has 26,000.
- These are out-of-context figures. The whole device is placed in the
  full-size runs (`pnr_full_first.md` to `pnr_full_fourth.md`).
- Only `LANES=7` for the cache and `LANE=3` for the lane were placed.
  Other lane counts were simulated but not placed.
- Hold timing and the unit ports were not checked: out of context the
  ports are unconstrained, and `win_stall` leaves the cache through logic
  into each lane's slot decision.
- The fill times of section 4.3 come from the testbench's store model,
  whose responses have random gaps. The look-ahead and the extra edge rows
  were not measured against the SDRAM controllers or at the top level.
- The netlist with an inferred EBR (`SBM_BANK_INFER`) was not placed, so
  the gain of `OUTREG` alone is not measured.
- The cell-built multiplexers are proved equal to their models, but the
  cache testbench simulates only the models, and the DP16KD instance is
  not simulated at all.
