# Tenth full-size place and route: the window caches' banks in two rows

## Why

The ninth run (`pnr_full_ninth.md`) kept the reset synchronizers apart
and held each window cache's block RAM in rows of its own (round T), but
no seed finished routing, two seeds stalled at their first arcs, and
the placer's core-clock estimates stayed at 73 to 91 MHz against
105 MHz. This run looked at where round T's placements ask the most of
the routing, changed the floorplan there, and routed every grade-8 seed
of the new floorplan to the end with the flow itself.

## Netlist

Synthesis of af86fb1 (grade 8, 7 lanes) gave a netlist equal byte for
byte to round T's (0c15928): the same MD5 sum, 144 of 144 reset
synchronizer flip-flops. So every run below, flow run or experiment,
places that one netlist: 68,403 TRELLIS_COMB (81 %), 61,329 TRELLIS_FF
(73 %), 848 TRELLIS_RAMW and 150 DP16KD.

## Wire demand of round T's placements

`flow/wire_demand.py` (added in e1b5db0) spreads each net's
half-perimeter length over its bounding box and averages the map over
5 x 5 tiles. On round T's seed-4 placement the peak is 178.2 at X38/Y21,
on block RAM row 22, where list 0's 36 banks spanned 85 columns; the net
groups that add the most to the hottest 2 % of tiles are that cache's
fill (5,827), bank read data `dout_a` and `dout_b` (4,021 and 3,705),
write data `wr_data` (2,944) and bank addresses `addr_a` and `addr_b`
(2,425 and 2,407). A cache reads all 36 banks on both ports every clock
and sends the 576 bits to its rotators, and writes 288 bits of fill
data to all of them, so with the banks in one row that traffic runs
along a band a few rows high.

| Placement (seed 4 unless named) | Total half-perimeter | 99th percentile | Peak | Leading net group in the hot tiles |
|---|---|---|---|---|
| round S (c0b5adf, no bank boxes) | 711,930 | 124.4 | 159.5 at X66/Y23 | cache `dout_a` |
| round T (banks in one row each) | 692,715 | 134.5 | 178.2 at X38/Y21 | cache fill |
| round T, seed 2 | 697,215 | 137.2 | 159.7 at X29/Y21 | cache `dout_a` |
| round T, seed 1 | 683,868 | 129.3 | 159.8 at X42/Y20 | cache `dout_a` |
| two rows each, list 1 on the right half | 668,888 | 118.0 | 152.2 at X95/Y46 | cache fill |
| two rows each, both on the left half (committed, e1b5db0) | 641,121 | 109.2 | 136.7 at X68/Y22 | CTU store `luma_slot.column` (1,533) |

## Fix

e1b5db0 holds list 0's banks in block RAM rows 22 and 46 and list 1's
in rows 70 and 82, both within columns 2 to 60 (Floorplan, section 3).

## The first-arc stall

Seeds 1 and 3 of round T, like seeds 3 and 4 of round S, stalled at the
start of routing with almost every arc ripping up another. A `--debug`
route of round T's seed-1 placement (`--no-route --write`, then
`--no-pack --no-place`) spent 3,318 of its first 3,414 arcs in seven
minutes on net `core.rst_link`, the parser's and register file's reset
copy: 2,833 sinks (2,242 of them the parser's asynchronously reset
flip-flops, spread over X11 to X120), driven from X9/Y85, where the
register sat in one slice with the link receiver FIFO's reset chain.
Its four arcs to the LSR0 to LSR3 inputs of tile X118/Y43 were routed again
and again. A debug route of the new floorplan's seed-2 placement, which
stalled for its first 600 s, showed the same pattern on `rst_core`
(driven from X31/Y92): 2,738 of 2,815 arcs were its three arcs to the
LSR inputs of tile X105/Y2, the transmit FIFO's reset chain. The
remaining 77 were `sdram_a.rst_pins`, driven from X114/Y77 to the top
edge. So router1 stalls where a reset net crosses the die to several
LSR inputs of one far tile; the registers that drive these nets are
placed with other cells of their control set, not near their sinks.
Seed 2 recovered after about 600 s and seed 4 after about 700 s; round
T's seeds 1 and 3 did not recover in 1,230 and 1,397 s. The design was
not changed for this.

## Round U: results

`make -o synth pnr SEED=N` (grade 8, seeds 1 to 4, static placer,
router1, `--threads 2`) ran from 04:08 UTC (seeds 4 and 2) and 04:47
(seeds 1 and 3) on 2026-12-25 with the floorplan of e1b5db0 in the
working tree, beside up to eleven other nextpnr runs, two syntheses and
a clean-clone CI. The clock figures are those of `flow/signoff/setup.py`
(`make signoff-setup SEED=N`), hold of `make signoff-hold` and crossings
of `make signoff-cdc`, each on the stage folder the flow wrote.

| Seed | Routing time | core (105 MHz) | sdram (125 MHz) | rx, tx (80 MHz) | Hold, worst | Crossings, worst bus skew | Result |
|---|---|---|---|---|---|---|---|
| 1 | 6,227 s | 101.66 MHz, -0.313 ns on 4 endpoints | 156.40 MHz, 1.606 ns | 110.68, 125.77 MHz | 0.311 ns | 1.191 of 8.000 ns, `sdram_b.sync_cal_bit` | core clock missed |
| 2 | 5,076 s | 117.92 MHz, slack 1.044 ns | 146.07 MHz, 1.154 ns | 109.03, 128.53 MHz | 0.317 ns | 1.917 of 8.000 ns, `sdram_b.block_queue` | every check passes |
| 3 | 4,810 s | 105.27 MHz, 0.025 ns | 140.27 MHz, 0.871 ns | 108.66, 127.86 MHz | 0.304 ns | 1.331 of 8.000 ns, `sdram_a.sync_cal_bit` | every check passes |
| 4 (committed) | 7,291 s | 119.20 MHz, 1.135 ns | 137.34 MHz, 0.719 ns | 111.79, 105.04 MHz | 0.317 ns | 1.467 of 9.524 ns, `link_rx.sync_status` | every check passes; `make bit` packed it |

The seed rule, run afterwards on the same folders with
`make signoff-setup-seeds SEEDS="1 2 3 4"` and `make signoff-hold-seeds
SEEDS="1 2 3 4"`, passes both:

```
seed         pnr     setup       cdc  result
1           FAIL      FAIL      PASS    FAIL
2           PASS      PASS      PASS    PASS
3           PASS      PASS      PASS    PASS
4           PASS      PASS      PASS    PASS  committed
committed seed 4 passes, other seeds passing: 2 3
verdict: PASS
```

Packing and placement took 31 and 37 minutes on seeds 2 and 4
(annealing refinement 1,109 to 1,531 s on the four seeds). The placer's estimates before routing were again far below
the routed figures (core 86.30, 73.89, 72.33 and 66.03 MHz on seeds 4,
2, 1 and 3), so they are not a guide to the routed result.

Seed 1 misses the core clock on four endpoints of the collector's
round-robin: its lane-result skids' ready terms, through five LUTs, into
the clock enable of `rr_mask`, with the skids at X10 to X31 and one LUT
of the chain at X86 (8.54 of the 9.84 ns in routing):

```
Info:    routing  2.54  6.41 Net core.u_costing.u_collector.lres_more_LUT4_Z_D[3] (31,9) -> (86,11)
Info:      logic  0.18  6.59 Source core.u_costing.u_collector.lres_more_LUT4_Z.F
Info:    routing  3.25  9.84 Net core.u_costing.u_collector.lres_more (86,11) -> (17,14)
Info:      setup  0.00  9.84 Source core.u_costing.u_collector.rr_mask_TRELLIS_FF_Q_5.CE
```

The worst core path is the same on seeds 2 and 3: derivation engine
0's reset copy, placed at (103,45) and (107,41), into the engine's
state LUT at (53,7) and (40,6) and on to a clock enable of `a1_hit` at
(89,60) and (91,56), with 7.91 and 8.92 ns of its 8.48 and 9.50 ns in
routing:

```
Info:   clk-to-q  0.40  0.40 Source core.u_derive.reset_engine_0.rst_TRELLIS_FF_Q.Q
Info:    routing  4.51  4.91 Net core.u_derive.rst_engine_0 (107,41) -> (40,6)
Info:      logic  0.18  5.09 Source core.u_derive.u_engine_0.state_LUT4_C.F
Info:    routing  4.41  9.50 Net core.u_derive.u_engine_0.state_LUT4_C_Z (40,6) -> (91,56)
Info:      setup  0.00  9.50 Source core.u_derive.u_engine_0.a1_hit_TRELLIS_FF_Q_1.CE
```

Seed 4's placement, in the colours of the earlier records (caches red,
lanes orange, derivation green, scheduler, collector and CTU store
blue, store manager and SDRAM channels purple, link cyan), has list 0's
cache centred at X40/Y54 and list 1's at X46/Y78 (9 in 10 of their cells
within X12 to X80 and X19 to X86), with the lanes above them (centre
X35/Y34) and the derivation on the right:

![placement](pnr_full_tenth.png)

## Experiments beside it

These ran the same netlist outside the flow, with the flow's nextpnr
command and output paths of their own (`--write`, and a pre-route
script that lists each net's tiles for the wire-demand estimate). Arcs
left to route, router1 (about 323,700 arcs at the start):

| Run, seed 4 unless named | at 1,800 s | at 3,000 s | at 4,800 s | End |
|---|---|---|---|---|
| banks in one row each (round T floorplan) | 138,706 | 102,124 | | 91,125 at 3,528 s, stopped |
| two rows each, list 1 on the right half | 130,367 | 87,077 | | 60,561 at 4,284 s, stopped |
| the same as a flow run | 132,359 | | | 87,021 at 2,931 s, stopped |
| the same, seed 2, as a flow run | 125,130 | | | 100,895 at 2,569 s, stopped |
| two rows each on the left half (committed) | 137,629 | 84,033 | 36,690 | routed at 7,705 s: core 119.20 MHz, sdram 137.34 MHz |
| the same, flow run (round U seed 4) | 155,537 | 84,316 | 30,319 | routed at 7,291 s, the same clock figures |
| committed floorplan, beat-pair fills taken out (6e942f9 reverted) | 118,747 | 69,064 | 28,100 | routed at 7,392 s: core 128.98 MHz, sdram 149.86 MHz (nextpnr's figures) |
| committed floorplan, lane delay lines back in flip-flops (f5736ef reverted) | 118,726 | 80,301 | 42,019 | 29,716 at 6,607 s, stopped |

The two flow runs of the right-half form were stopped once the
left-half seeds had pulled ahead, so that form was not routed to the end.

- router1 does not repeat itself on one placement: the experiment and
  the flow run of seed 4 had the same placement (checksum 0x28bc02f0)
  and left 292,035 and 323,673 arcs after 600 s, yet both finished with
  the same clock figures.
- router2 (`--no-pack --no-place` on a placed netlist whose settings
  name router2; the settings stored in a placed netlist override the
  command line) did not converge. On round T's seed-2 placement its
  overused wires fell from 47,794 at iteration 3 to 23,075 at
  iteration 8 and rose again to 28,816 at iteration 14; on the committed
  floorplan's seed-4 placement they fell to 17,120 at iteration 11 and
  rose to 20,532 at iteration 15. Both were stopped.
- The HeAP placer with `--placer-heap-beta 0.7` and round T's floorplan
  gave up: "Unable to find legal placement for cell
  'core.u_costing.cache[1].u_cache.g_bank[32].bank.we_a_TRELLIS_FF_Q'".
- With the committed floorplan, taking out the beat-pair fills left
  about a fifth fewer arcs than the full netlist at 1,800 and 3,000 s,
  but routed in about the same time (7,392 s), with nextpnr's core
  figure at 128.98 MHz against 119.20; putting the lanes' delay lines
  back in flip-flops left a seventh fewer at 1,800 s and more than
  either full-netlist run by 4,800 s. Neither change is needed to route
  once the banks sit in two rows, so both stay: the beat-pair fills
  carry the fill rate (known issue 13 of the README) and the delay
  lines grade 7's flip-flop count.
- Grade 7 (round T's grade-7 netlist of 0c15928 through `make -o synth
  pnr`, committed floorplan, seed 4, core clock 95 MHz): router1 left 281,129 arcs
  after 300 s, 143,642 after 3,600 s (round T's seed 4: 170,898 after
  3,389 s) and 92,241 after 7,477 s, falling by a few hundred in its
  last 300 s, when it was stopped.

## Not checked

- `make release` was not run at this commit: the full-size cases, the
  release simulations, coverage and the full-length rates were last run
  in the release run of c0b5adf, whose RTL is the RTL here, and the
  place-and-route results above come from `make pnr` stage folders of a
  build folder that also holds earlier runs, not from an empty one.
- The bitstream of seed 4 (and of seed 2) was packed by `make bit` and
  not loaded on a device.
- Grade 7 was routed on seed 4 only, and not to the end.
- The first-arc stall was traced on two placements (round T's seed 1
  and round U's seed 2); which reset nets set it off on round T's seed 3
  was not traced, and no change to the design or the flow was made for
  it.
- Why the same placement routed by router1 twice gave different counts
  of arcs left along the way was not looked into.
