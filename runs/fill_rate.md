<!-- ================================================================
     fill_rate.md : window fill rate, merge of beat pairs
     ================================================================ -->

# Window Fill Rate: Beat Pairs into the Caches

## 1 Cause

From idle, the first CTU of a B picture caching both lists needs 1,152
strip rows, which Specification 8.2 puts at F3 = 76.3 us from 8 clocks a
burst and 98 % bus use. At d13a036 idle_start was granted its first CTU
89.3 to 89.5 us after its PICTURE_START on grade 8 and 98.5 to 98.9 us
on grade 7. The store manager sat at its limit of 14 bursts per channel
for much of the fill, but the limit was not the cause.

The store manager merged one 64-bit beat a core clock. Both channels
return 1000 MB/s, which is 1.19 beats a clock at 105 MHz and 1.32 at
95 MHz, so the fill rate followed the core clock. The store manager
testbench, with a queue of 672 fills and the channels and limit
unchanged, gave the figures below.

| Core clock | Bus use |
|---|---|
| 95 MHz  | 75.6 % |
| 105 MHz | 83.5 % |
| 200 MHz | 98.0 % |

## 2 Fix

A fill now leaves the store manager as four beat pairs, beat k of
channel A with beat k + 4 of channel B, on a 143-bit `fill_rsp`, and
each window cache keeps beats 0 to 3 and 4 to 7 of a strip row in two
memories per byte lane, so it writes a pair in one clock (6e942f9).

A cheaper variant kept one memory per lane, delayed beat k + 4 by four
clocks in the cache and held the next fill of a list for four clocks.
It reached 97.8 % in the store manager testbench with the lists
alternating, but at the top level 987 of the 1,152 fills of idle_start
followed a fill of the same list, and the grant came 84.5 us after the
PICTURE_START. It was dropped.

## 3 Results

The figures below are the first CTU grant after each PICTURE_START of
idle_start (two pictures), traced by a local copy of the top-level
testbench with the grant and PICTURE_START lines added, and the store
manager testbench's rate check (fills of both lists back to back).

| Run | d13a036 | 6e942f9 |
|---|---|---|
| idle_start, grade 8 | 89.53, 89.31 us | 76.53, 76.29 us |
| idle_start, grade 7 | 98.85, 98.53 us | 76.65, 76.37 us |
| store manager rate check (105 MHz) | 82.6 %, fails | 96.8 %, passes |

After the merge of the fill_rate case and its F3 and F2 check, the
committed check gave the figures below at b5ebfc7 (`make top-test`
for grade 8, `make top-fill-g7`). The check fails on both grades.

```
grade 8  first CTU grant 76.3 us after the PICTURE_START at 712.3 us (F3 76.3 us)
grade 8  CTU 07 (2, 1) granted 63.4 us after the RESULT of CTU 05, 51.5 us after its fill could start (F2 50.9 us)
grade 7  first CTU grant 76.4 us after the PICTURE_START at 712.3 us (F3 76.3 us)
grade 7  CTU 07 (2, 1) granted 65.0 us after the RESULT of CTU 05, 51.6 us after its fill could start (F2 50.9 us)
```

The other mid-row grants of fill_rate came 36.4 to 46.1 us after their
fills could start.

At 6e942f9 the store manager still holds a fill at its burst limit in
30 % of the clocks of the grade-8 fill, and the caches wait for a free
half in 70 %, while the buses are busy: 1,152 bursts of 64 ns take
96.3 % of the 76.5 us. F3 as derived leaves no time for the start of
the fill and the drain of its last rows, so the first picture of each
run is 0.2 to 0.4 us above it.

Out of context, one window cache packs into 8,902 TRELLIS_COMB,
7,078 TRELLIS_FF and 192 TRELLIS_RAMW against 7,929, 6,889 and 96
before, with no block RAM. The store manager meets 186.60 MHz against
140 MHz (173.40 MHz before) with 3,647 TRELLIS_COMB and 1,731
TRELLIS_FF (3,530 and 1,669).

## 4 Open and not checked

F3 on grade 7 (76.4 us) and F2 for CTU (2, 1) of fill_rate on both
grades (51.5 and 51.6 us) stay above the specification. The cause of
the F2 excess was not traced. Candidates are the bank conflicts when
the request order changes list, which were not counted, and the burst
limit of 14 per channel, which was not raised. The whole design was not
synthesized or placed with the change, so the device figures above are
per unit.
