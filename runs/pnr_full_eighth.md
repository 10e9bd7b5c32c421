# Eighth full-size place and route, grades 8 and 7

## Cause and fix

Round O (`pnr_full_seventh.md`) left four paths, one of them on each of
the seeds that routed, and grade 7 routed one seed of four. Four RTL
changes went into round P (44e916b):

- b3c4dc4: the calibration sequencer registers the controller's accept
  (grade 8, seed 3, -0.682 ns).
- 3d727ec: the window fill's unclamped request row loads from the fill
  row register in the fill's first clock, so the start row's select is
  no longer in front of its +1 carry chain (grade 8, seed 2, -0.441 ns).
- 2b60529: each SDRAM channel has its own reset synchronizer (grade 7,
  seed 1, -0.798 ns into both channels' reset copies).
- 44e916b: the parser makes the flush pulse again in a register of its
  own for the scheduler (grade 7, seed 1, -0.469 ns).

Grade 8 then met every clock on all four seeds. Grade 7 found no legal
placement. Its image filled 86 % of the logic cells and 79 % of the
flip-flops, and nextpnr's strict legaliser gave up after its iteration
limit:

```
Info: Strict legalising 86677 cells...
ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.
```

Three area changes followed. The packer puts a feed-in CCU2C before
every carry chain whose carry input has a net and a pass-out CCU2C
after every chain whose last carry output has one, and synth_ecp5
gives every chain both: the 1,061 chains of the grade-7 netlist cost
4,344 logic cells beyond their own. f266124 disconnects unread carry
outputs and makes a constant carry input in the chain's own first half
(`flow/carry_chains.py`, proved by SAT in `make flow-carry-test`), and
636b879 builds the lane's column selects and the fill's block shift
from two LUT4 and a PFUMX a bit. Round Q (f266124) packs grade 7 into
81 % of the logic cells, but the flip-flops stayed at 79 %, and three
seeds again found no legal placement. The same netlist failed with the
HeAP placer and, on two static seeds, without the floorplan, so the
regions are not the cause. Round G's image (f2d1541) had placed at 82 %
of the logic cells and 76 % of the flip-flops. f5736ef therefore moves
each lane's current samples and result key into distributed RAM, 310
flip-flops a lane (round R).

Every run used nextpnr-ecp5 with `--placer static --router router1
--threads 2` against `constr/sbm.lpf` and the floorplan. The grade-7
runs use their folder's copy of the LPF with the core clock at 95 MHz.
Figures are those of `flow/signoff/setup.py`.

## Round P (44e916b)

| Grade, seed | core | sdram | Result |
|---|---|---|---|
| 8, 1 | 112.98 MHz | 125.02 MHz | every clock met |
| 8, 2 | 132.84 MHz | 137.87 MHz | every clock met; hold and crossings pass |
| 8, 3 | 122.52 MHz | 150.40 MHz | every clock met |
| 8, 4 | 125.52 MHz | 157.53 MHz | every clock met; hold and crossings pass |
| 7, 1 | none | none | no legal placement |
| 7, 2 | none | none | stopped after 80 minutes in strict legalisation |
| 7, 3 | none | none | stopped after 80 minutes in strict legalisation |
| 7, 4 | none | none | no legal placement |

Utilization of grade 8: 69,791 TRELLIS_COMB and 63,089 flip-flops.
Hold passed on seeds 4 and 2 (worst 0.311 ns, seed 2, a block RAM
write enable), and the crossings on both (worst bus skew 1.187 ns,
seed 4). Seed 1 met the sdram clock by 0.001 ns.

## Round Q (f266124)

| Grade, seed | core | sdram | Result |
|---|---|---|---|
| 8, 1 | 126.28 MHz | 136.86 MHz | every clock met (SA placement 731 s, routing 1,732 s) |
| 8, 2 to 4 | | | stopped while routing; the release run of bd602e1 placed the same netlist (`release_1_1.md`) |
| 7, 1 | none | none | no legal placement |
| 7, 2 | none | none | no legal placement |
| 7, 3 | none | none | no legal placement |
| 7, 4 | none | none | still in strict legalisation when stopped |

Packed utilization: grade 8 65,772 TRELLIS_COMB and 63,089 flip-flops,
grade 7 67,643 (80.9 %) and 65,872 (78.8 %). The synthesis log gives
the carry pass's counts on grade 7:

```
carry_chains: 6181 CCU2C in 1049 chains, 853 unread carry outputs dropped, 500 constant carry inputs made in the chain
```

Diagnosis runs on the grade-7 netlist, outside the flow's stages:

| Placer | Floorplan | Seed | Result |
|---|---|---|---|
| HeAP | yes | 1 | no legal placement |
| HeAP | no | 1 | no legal placement |
| static | no | 3 | no legal placement |
| static | no | 1 | stopped in strict legalisation |

`make top-gate` passed on round Q's grade-8 netlist (ra_basic on the
netlist) once the rewritten chain heads' open sum outputs were written
as open ports (a74d926).

## Round R (f5736ef)

The lanes' delay lines took the grade-7 image to 68,188 TRELLIS_COMB
(81.5 %) and 63,393 flip-flops (75.8 %). All four seeds passed strict
legalisation, which no round had done since the receiver and the
calibration were added (round N legalised two), and went on to routing.

| Grade, seed | core | sdram | Result |
|---|---|---|---|
| 7, 1 | none | none | still routing when the session's runs were stopped (17,910 overused wires after 8,116 s) |
| 7, 2 | 95.06 MHz | 122.10 MHz | core met by 0.006 ns; sdram missed by 0.190 ns (3 endpoints); SA placement 826 s, routing 3,601 s |
| 7, 3 | none | none | still routing when stopped (5,434 overused wires after 8,220 s) |
| 7, 4 | 104.14 MHz | 100.54 MHz | core met; sdram missed by 1.946 ns (52 endpoints); SA placement 600 s, routing 8,347 s |

The grade-8 seeds of round R were stopped while placing and routing, to
leave the machine to the release run and the grade-7 seeds, so grade 8
was not placed at f5736ef.

Excerpt of seed 2's setup report:

```
clk_core            10.526    115527    0.006 ns  95.06 MHz        0
clk_sdram            8.000      5514   -0.190 ns 122.10 MHz        3

failing endpoints of clk_sdram, by launch and capture unit
   count    worst  launch -> capture
       3   -0.190  sdram_a.reset_control -> sdram_a.calibrate

worst clk_sdram sdram_a.reset_control -> sdram_a.calibrate: -0.190 ns, 2 cells
    sdram_a.reset_control.rst_TRELLIS_FF_Q
    sdram_a.calibrate.move_bits_TRELLIS_FF_Q_26
```

Seed 4 missed the sdram clock on three groups of paths:

```
   count    worst  launch -> capture
       1   -1.946  sdram_b.reset_queues -> sdram_b.response_queue
      21   -1.216  sdram_a.calibrate -> sdram_a.calibrate
      29   -0.203  sdram_a.reset_control -> sdram_a.calibrate
       1   -0.108  sdram_b.response_queue -> sdram_b.response_queue
```

The worst runs from channel B's queue reset copy through the LUT that
ORs the two sides' resets of the block queue into the response queue's
reset synchronizer, and the second from the sequencer's step register
into the per-bit flags. Both seeds share the move-mask path.

The miss of seed 2 is channel A's reset copy into the reset of the calibration's
move mask (`move_bits`), which the placer sets beside the DQ pins with
the move registers. The mask follows the move decisions, which are
reset, so it can lose its reset as the move registers did in 89829e6.
That change was not made in this session.

The picture is grade-7 seed 2 of round R, in the colours of the earlier
records: caches red, lanes orange, derivation green, scheduler,
collector and CTU store blue, store manager and SDRAM channels purple,
link cyan.

![placement](pnr_full_eighth.png)
