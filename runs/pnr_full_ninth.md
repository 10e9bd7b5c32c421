# Ninth full-size place and route: routing of the mended RTL

## Why

No seed of the release run of c0b5adf finished routing in about two
hours (`release_run_c0b5adf.md`), and the placer's estimates of the core
clock were 71 to 82 MHz against about 115 MHz for release 1.0. That run
shared the machine with CI and simulations, so the first step was to
route the same netlist again on a quiet machine.

## Round S: c0b5adf on a quiet machine

`make synth` and `make pnr-seeds` (grade 8, seeds 1 to 4, static placer,
router1) ran from 19:17 UTC on 2026-12-24 with nothing else on the
machine but the diagnosis runs below. Synthesis took 40 minutes.
nextpnr repeats a seed exactly, and every seed gave the same placer
estimates as in the release run (core 72.96, 71.06, 76.44 and 82.30 MHz
on seeds 1 to 4). Routing behaved as before:

| Seed | Arcs left after about 1 h 50 min of routing | Notes |
|---|---|---|
| 1 | 42,829 at 6,474 s | batches of up to 358 s |
| 2 | 69,413 at 6,985 s | |
| 3 | 323,736 at 1,951 s, stopped | no progress from its first batch, as in the release run |
| 4 | 72,336 at 6,766 s | no progress for its first 3,000 iterations |

So the load on the machine was not the cause.

## Diagnosis

### The first arcs of seeds 3 and 4

A copy of seed 4's placement (`--no-route --write`) was routed again
with `--debug` for four minutes. Of the 1,957 arcs that router1 routed
in that time, 1,672 were arcs 10 to 13 of the net
`clocks.rx_start.rst`, routed again and again, each ripping up a wire
of another, and most of the rest were arcs of `sdram_a.rst_pins`:

```
Routing arc 12 on net clocks.rx_start.rst (20 arcs total):
  source ... X10/Y50/Q0_SLICE
  sink ..... X117/Y39/LSR0_SLICE
    ripup wire X118/Y47/V06N0303
```

That net is the reset of the rx gearing start at the left edge, and its
sinks include the tx gearing start at the right edge (X114 to X117). The
two gearing starts have their own `sbm_reset_sync` instances with the
same clock and asynchronous input, and synthesis had merged them. The
`(* keep *)` on the chain register is a wire attribute, which does not
stop the register merge. The netlist of c0b5adf held 59 of the design's 144 chain flip-flops
(each kept module counted once per instance): channel B's SDRAM reset synchronizer (added in
2b60529 so that one release register would not feed both channels at
opposite edges) was merged into channel A's, and the crossing FIFOs of
the SDRAM channels and the link shared their synchronizers as well.
Whether round P's netlist, in which 2b60529 was placed, was merged the
same way was not checked.

### Congestion

Seed 4's placement was routed with router2 and `--router2-heatmap`.
Its overused wires fell from 52,751 at iteration 3 to 29,729 at
iteration 8 and then stayed near 30,000 (30,575 at iteration 9), as
router2 had done on round M. The congestion map of iteration 9 has one
hot area, about X25 to X70 and Y8 to Y45 (upper left), and the nets
with the most overuse are the window caches' own:

| Overuse | Nets | Net group |
|---|---|---|
| 2,801 | 643 | fill `pick_span` (collection buffer read) |
| 2,390 | 628 | `win_data` (cache ports to the lanes) |
| 1,805 | 128 | fill `buf_data` (collection buffer write) |
| 1,677 | 419 | `rot1.row_data` |
| 1,235 | 30 | `rot1.row_selc` |
| 1,210 / 1,203 | 131 / 132 | `addr_a`, `addr_b` |
| 1,148 / 1,069 | 363 / 401 | `dout_a`, `dout_b` |

In the placement, both caches' fill buffers, block shifts and rotators
lie in that area (2,187 fill cells and 1,493 rot1 cells in X30 to X70,
Y12 to Y27, from both caches), while their 72 block RAMs are spread over
rows 22, 46 and 70 from X4 to X116. The fill logic of cache 0 spans the
whole die (its control part sits beside the parser and scheduler at the
right edge). In the picture of the release run of bd602e1, which routed, the
caches' cells (one colour for both) formed two areas, one in the upper
left and one in the lower right.

## Fixes

- Synthesis keeps every reset synchronizer (0c15928), and
  `flow/reset_syncs.py` fails synthesis when the netlist's count of chain flip-flops differs
from the design's: 144 of 144 on the new grade-8 and
  grade-7 netlists, 59 of 144 on c0b5adf's.
- The floorplan holds each cache's block RAM in rows of its own
  (list 0 in row 22, list 1 in rows 70 and 82), so that the rest of each
  cache follows its banks and the two caches no longer share one area.

A first form of the second fix held each whole cache (14,742 and 15,958
cells) in a band of rows (list 0 in Y1 to Y40, list 1 in Y52 to Y93).
None of its eight runs (grades 8 and 7, seeds 1 to 4) finished
nextpnr's final strict legalisation: six were stopped after 30 to 34
minutes in it and grade-8 seeds 1 and 4 after about 49, while the two
control runs started beside them had left that step and were in their
annealing refinement after about 17. The boxes
were then cut to the banks (108 cells each).

## Round T: results

Round T is the grade-8 and grade-7 netlists of 0c15928 (synthesis keeps
the synchronizers; 144 of 144 chain flip-flops on both) with the
floorplan of 6335f05, static placer and router1, run with `make -o synth
pnr SEED=N` from 22:40 UTC. The packed grade-8 design uses 68,403 TRELLIS_COMB
(81 %), 61,329 TRELLIS_FF (73 %), 848 TRELLIS_RAMW and 150 DP16KD
(109 more flip-flops than c0b5adf's netlist), grade 7 70,401 (84 %)
and 63,801 (76 %). Two control runs of the same grade-8 netlist
with the floorplan before 6335f05 (pins only, `FLOORPLAN=` a copy of it,
folders `pnr-g8-l7-sN-pins`) ran beside them. Up to 13 nextpnr runs and,
from 23:53, a clean-clone CI shared the machine's 15
cores. No run had finished routing when the session's runs had to end.

Arcs left to route, with the placer's estimates of the core and sdram
clocks (before routing, not a timing result):

| Run | Core, sdram estimate | Arcs left at 1,800 s of routing | at 3,400 s | Last reading |
|---|---|---|---|---|
| S, c0b5adf, seed 1 | 72.96, 78.68 MHz | 114,928 | 83,404 | 17,813 at 14,077 s |
| S, seed 2 | 71.06, 73.25 MHz | 168,989 | 129,564 | 35,108 at 11,952 s, stopped |
| S, seed 3 | 76.44, 73.56 MHz | 323,736 | (stopped at 2,270 s) | no progress |
| S, seed 4 | 82.30, 82.30 MHz | 208,030 | 142,572 | 56,652 at 11,738 s, stopped |
| reset fix only, seed 1 | 85.34, 89.61 MHz | 158,359 | 107,659 | 33,326 at 7,770 s |
| reset fix only, seed 4 | 81.55, 87.18 MHz | 141,851 | 94,650 | 30,486 at 7,279 s |
| T, seed 1 | 90.61, 83.06 MHz | 323,806 | (stopped at 1,230 s) | no progress |
| T, seed 2 | 73.35, 88.14 MHz | 104,495 | 59,107 | 42,075 at 4,420 s |
| T, seed 3 | 81.87, 88.05 MHz | 324,017 | (stopped at 1,397 s) | no progress |
| T, seed 4 | 84.85, 108.12 MHz | 131,088 | 91,170 | 69,119 at 4,466 s |
| T, grade 7, seed 1 | 58.14, 70.96 MHz | 216,592 | 193,962 at 3,334 s | 188,519 at 3,724 s |
| T, grade 7, seed 2 | 65.67, 78.03 MHz | 181,738 | 137,586 | 120,332 at 4,324 s |
| T, grade 7, seed 3 | 72.08, 78.91 MHz | 199,841 | 185,515 at 3,354 s | 184,924 at 3,661 s |
| T, grade 7, seed 4 | 71.11, 68.33 MHz | 203,528 | 170,898 at 3,389 s | 170,731 at 3,404 s |

At equal routing time the two fixes together left about half the arcs
of round S on seed 2 and two thirds on seed 4. The reset fix alone left
more than round S on seed 1 and fewer on seed 4. That is progress, not closure: at round S's pace the best
seed would still need well over two hours. Seeds 1 and 3 of round T
started as seeds 3 and 4 of round S did, with nearly every one of their
first thousands of arcs ripping up another and the count of arcs left
not falling, so the merged reset was not the only net that sets this
off. Which nets did it in round T was not traced (a `--debug` route of
their placements needs the placed netlist, which was not written).

The placement of round T's seed 4, from a placement-only rerun of the
same netlist, seed and floorplan (same placer estimates), now has list
0's cache centred at Y30 and list 1's at Y64 (centred at Y23 and Y38 before), with the lanes spread across the width between and above
them. Colours as in the earlier records: caches red, lanes orange,
derivation green, scheduler, collector and CTU store blue, store
manager and SDRAM channels purple, link cyan.

![placement](pnr_full_ninth.png)

## Not checked

- No seed of round T routed, so setup, hold, crossings and the seed
  rule were not run and no bitstream was made.
- Whether the first-arc stall of round T's seeds 1 and 3 has a cause in
  the netlist (another net spanning the die) or in router1 alone.
- Whether the lane delay lines in distributed RAM (f5736ef) or the
  beat-pair fills (6e942f9), the two netlist changes since bd602e1 that
  added distributed RAM in the congested area, account for the
  congestion; neither was placed without the other.
