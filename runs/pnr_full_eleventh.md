# Eleventh full-size place and route: the mended dispatch and FLUSH count

## Why

8bc938e changed the scheduler's task dispatch (lanes go first to the
engine serving the older CTU, no lane affinity), moved the FLUSH count
into the collector and queues a header that meets a flush in the
scheduler's event stages (`dispatch_and_flush_count.md`). These change
the placed design, so the grade-8 layout of the tenth run
(`pnr_full_tenth.md`, netlist of af86fb1) no longer stands for the RTL.
This run lays out the mended RTL once, with the flow and floorplan of
the tenth run unchanged (e1b5db0).

## Netlist

`make synth` (grade 8, 7 lanes) on the RTL of 8bc938e, started at 19:05
UTC on 2026-12-25 beside unit and top-level simulations. After packing:
68,291 TRELLIS_COMB (81 %), 61,328 TRELLIS_FF (73 %), 848 TRELLIS_RAMW
and 150 DP16KD, against 68,403 and 61,329 for the netlist of the tenth
run. The out-of-context runs of the two changed units (`make core-ooc`,
140 MHz required) gave 176.6 to 186.2 MHz for the scheduler and 166.8 to
169.4 MHz for the collector on seeds 1 to 3.

## Results

`make pnr-seeds SEEDS="1 2 3 4"` (static placer, router1, `--threads 2`
each) ran from 19:27 UTC, beside two clean-clone CI runs, the four
full-length rate runs and top-level simulations. The clock figures are
those of `make signoff-setup SEED=N`, hold of `make signoff-hold` and
crossings of `make signoff-cdc`, on the stage folders that the flow
wrote.

| Seed | Annealing, routing | core (105 MHz) | sdram (125 MHz) | rx, tx (80 MHz) | Hold, worst | Crossings, worst bus skew | Result |
|---|---|---|---|---|---|---|---|
| 1 | 1,215 s, 8,006 s | 102.47 MHz, -0.235 ns on 7 endpoints | 154.56 MHz, 1.530 ns | 114.14, 114.77 MHz | 0.317 ns | 2.239 of 9.524 ns, `link_rx.fifo` | core clock missed |
| 2 | 935 s, 8,961 s | 129.20 MHz, 1.784 ns | 149.39 MHz, 1.306 ns | 108.96, 129.80 MHz | 0.317 ns | 1.461 of 8.000 ns, `sdram_a.sync_cal_status` | every check passes |
| 3 | 1,165 s, 5,068 s | 119.52 MHz, 1.157 ns | 139.37 MHz, 0.825 ns | 113.93, 113.03 MHz | 0.359 ns | 1.340 of 8.000 ns, `sdram_b.sync_cal_bit` | every check passes; `make bit` packed it |
| 4 (committed) | 950 s, 7,746 s | 122.67 MHz, 1.372 ns | 119.53 MHz, -0.366 ns on 12 endpoints | 109.76, 116.75 MHz | 0.304 ns | 1.293 of 8.000 ns, `sdram_a.sync_cal_status` | sdram clock missed |

The seed rule fails on setup, because the committed seed misses, and
passes on hold:

```
committed seed 4 fails, other seeds passing: 2 3
verdict: FAIL
```

```
committed seed 4 passes, other seeds passing: 1 2 3
verdict: PASS
```

`make bit` was not run on seed 4, whose sdram clock is missed.
`make -o synth -o pnr bit SEED=3` packed seed 3. No release was rebuilt.

## Seed 4: a reset copy across the die

All 12 failing sdram endpoints of seed 4 are reached from one register,
channel A's control reset copy `sdram_a.reset_control.rst`, through no
logic, into LSR inputs:

```
Info:   clk-to-q  0.40  0.40 Source sdram_a.reset_control.rst_TRELLIS_FF_Q.Q
Info:    routing  7.68  8.08 Net sdram_a.rst_control (108,88) -> (10,14)
Info:      setup  0.29  8.37 Source sdram_a.hiz_next_..._TRELLIS_FF_Q_1.LSR
```

The net has 668 sinks spread over X5 to X124 and Y2 to Y84 (median
X103/Y20), and its driver was placed at X108/Y88, below all of them.
74 sinks lie left of X40, around Y20. This is the pattern of README
known issues 1 and 3: reset copies are not held near their units and
channel A's control is not held near its pins. The tenth run's seed 4
met the sdram clock at 137.34 MHz with the same floorplan.

## Seed 1: the collector's round-robin again

Seed 1 misses the core clock on 7 endpoints of the collector's
`rr_mask`, whose clock enable comes from the lane-result skids' ready
terms through five LUTs, the path on which seed 1 of the tenth run
missed by 0.313 ns. The changed units are not on it.

## Placement

Seed 4's placement, in the colours of the earlier records (caches red,
lanes orange, derivation green, scheduler, collector and CTU store
blue, store manager and SDRAM channels purple, link cyan):

![placement](pnr_full_eleventh.png)

## Not done

No second layout was run with the channel-A reset copy held near its
sinks, because a full placement and routing takes about 2.5 hours. The
placer's core-clock estimates (69.26, 93.14, 81.05 and 80.69 MHz on
seeds 1 to 4) were again far below the routed figures. Grade 7 was not
placed. `make release` was not run.
