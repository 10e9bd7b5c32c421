# Release run of bd602e1: grade 8 missed on the committed seed

## Run

`make -j4 -k release` started at 03:14 UTC on 2026-12-24 in a clean
checkout of bd602e1 whose build folder started empty. bd602e1 holds
the RTL of round Q (f266124): the timing fixes of round P and the area
changes that followed it (`pnr_full_eighth.md`). The grade-7 runs of
round R and, at first, round Q's own grade-8 seeds ran beside it on the
same machine, so its routing took up to 5,733 s against about 1,700 s
on a quieter machine.

## Results

| Check | Result |
|---|---|
| setup, grade 8, seed 4 (committed) | sdram missed by 0.084 ns (3 endpoints), core met at 114.82 MHz |
| setup, grade 8, seed 1 | every clock met: core 126.28 MHz (1.605 ns), sdram 136.86 MHz (0.693 ns) |
| setup, grade 8, seed 2 | core missed by 0.091 ns (3 endpoints), sdram met at 144.30 MHz |
| setup, grade 8, seed 3 | every clock met: core 115.69 MHz (0.880 ns), sdram 135.23 MHz (0.605 ns); routing 8,527 s |
| resources, seed 4 | 65,772 TRELLIS_COMB (79 %), 63,089 TRELLIS_FF (75 %), 150 DP16KD, 73 MULT18X18D |
| `make top-icarus` | pass |
| `make top-cal` | all 11 runs pass |
| `make top-rx` | all 6 runs pass |
| `make top-coverage` | 95.8 % of 5,971 RTL lines from 29 runs |
| `make top-gate` | pass (ra_basic on the netlist with the carry chain rewrite, 1,024 s) |
| `make top-rate` (grade 8, uni) | 9,226 CTUs/s, worst latency 206.2 us, lane efficiency 96.1 % while costing |
| `make top-rate-bi` | 8,841 CTUs/s, worst 185.4 us, 95.8 % |
| `make top-rate-g7` (8 lanes at 95 MHz, uni) | 8,449 CTUs/s, worst 226.7 us, 84.7 %; inner rows 8,002 and 8,194 CTUs/s |
| `make top-rate-g7-bi` | 8,727 CTUs/s, worst 173.1 us, 94.9 % |
| full-length comparison | every run: 86,400 candidates and every task equal to the model |
| hold, all four seeds | pass; worst 0.322, 0.304, 0.317 and 0.263 ns on seeds 1 to 4 |
| crossings, seed 4 | pass, worst bus skew 1.533 ns of 9.524 ns (link_rx.fifo) |
| crossings, seed 1 (run by hand on the same folder) | pass, worst bus skew 1.041 ns (link_tx.sync_grants) |
| bitstream | not made: `make bit` needs the committed seed met |

`make release` exited with status 2 after 185 minutes (03:14 to 06:18). No release was
made: the committed seed missed, although seeds 1 and 3 met every clock
with hold passing on all four. Seed 1 is the same run as round Q's seed 1, and
gave the same figures, because the stage folders are keyed on their
inputs and nextpnr repeats a seed exactly.

The picture is seed 4, in the colours of the earlier records.

![placement](release_run_bd602e1.png)

Excerpts of the setup reports of the two seeds that missed:

```
seed 4
failing endpoints of clk_sdram, by launch and capture unit
   count    worst  launch -> capture
       1   -0.084  sdram_a -> sdram_a.done_queue
       2   -0.003  sdram_a.reset_control -> sdram_a

seed 2
failing endpoints of clk_core, by launch and capture unit
   count    worst  launch -> capture
       3   -0.091  core.u_costing -> core.u_costing
worst clk_core core.u_costing -> core.u_costing: -0.091 ns, 6 cells
    core.u_costing.reset_collector.rst_TRELLIS_FF_Q
    core.u_costing.u_collector.take_cand_LUT4_Z
```

## What failed

- Seed 4, sdram clock: channel A's registered DQ enable decision
  through its pending-slot logic into the done queue's write push (5
  cells, -0.084 ns), and its reset copy into a refresh decision
  register (-0.003 ns).
- Seed 2, core clock: the costing unit's reset copy for the collector
  through the candidate take into the collector's first stage (6 cells,
  -0.091 ns).

None of these paths missed in round P, whose netlist differs only by
the area changes, so the placement moved them. They were not fixed in
this session.
