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
the F2 excess is traced in section 5. The whole design was not
synthesized or placed with the change, so the device figures above are
per unit.

## 5 F2 at CTU (2, 1)

The fill of CTU (2, 1) was traced at 0a36fa1 with a local copy of the
top-level testbench. It logged the scheduler's grants, targets and slot
releases, the start and end of every strip fill of both lists, every
fill and collocated request issued by the store manager, and every
SDRAM command at the pins of both channels. The check gave the same
figures as in section 3 (51.5 us on grade 8, 51.6 us on grade 7). The
grade-8 events of the window are listed below, in ns (X slot released,
g grant, T target named, S and F start and end of a strip, Q collocated
run issued).

```
1435934 X 2
1455534 g 023
1455553 T 1 225
1455696 S 0 pos 3 col 5 ahead 0 row 1
1455982 Q
1456649 Q
1481239 F 0
1481296 S 0 pos 4 col 6 ahead 0 row 1
1506925 F 1
1506982 g 225
```

The slot of (2, 1) was released 19.6 us before the grant of (1, 1), so
its fill started at that grant, which is the mid-row case of
Specification 8.2. Each list fetched exactly two strips, 384 strip
rows, so the first CTU of a new row does not add rows here. The
look-ahead strip had been fetched for (0, 1), whose own fill was also
768 strip rows. Row 1 of the 160-row picture clamps 128 of the 192
rows of each strip to the last picture row, and both lists of fill_rate
read one reference slot, so 516 of the 768 bursts read one SDRAM row
and hit the open page.

The time from naming the window to its grant splits as follows on
channel A. Channel B carried 4 collocated bursts against 6, and its
gaps made up the difference.

| Part of the fill | (2, 1) grade 8 | (3, 1) grade 8 | (2, 1) grade 7 |
|---|---|---|---|
| 768 fill bursts of 64 ns | 49.152 us | 49.152 us | 49.152 us |
| collocated runs of (1, 1), 6 bursts | 0.384 us | none | 0.384 us |
| naming to the first READ | 0.343 us | 0.343 us | 0.374 us |
| end of the last burst to the grant | 0.486 us | 0.462 us | 0.541 us |
| refresh, 7 in each fill | 0.760 us | 0.976 us | 0.728 us |
| strip change | 0.272 us | in the refresh | 0.336 us |
| row change in one bank | 0.032 us | none | 0.096 us |
| total | 51.429 us | 50.933 us | 51.611 us |

Within the strips the READs of (2, 1) on grade 8 were 8 clocks apart in
764 of 773 intervals. The others were 7 refreshes (13 to 16 clocks
lost each), the strip change (42 clocks between READs) and one row
change in a bank after a collocated run (12 clocks). No block write
reached the bus in the window. The store manager sat at its limit of
14 bursts on a channel for 24.7 us and the caches waited for a free
half for 36 us, but both waits are back-pressure from a full bus, so
neither the limit nor the halves opened a gap. No strip was pinned,
since the first strip started 143 ns after the window was named.

Every window of two strips takes longer than F2, not only (2, 1). The
internal spans below run from the naming of the window to its grant.

| CTU | Check, grade 8 | Span, grade 8 | Check, grade 7 | Span, grade 7 |
|---|---|---|---|---|
| (1, 0) | not measured | 53.03 us | not measured | 53.06 us |
| (2, 0) | 36.5 us | 51.14 us | 36.5 us | 51.19 us |
| (3, 0) | 36.4 us | 51.16 us | 36.5 us | 51.19 us |
| (0, 1) | not measured | 51.00 us | not measured | 51.22 us |
| (1, 1) | not measured | 50.93 us | not measured | 51.28 us |
| (2, 1) | 51.5 us | 51.43 us | 51.6 us | 51.61 us |
| (3, 1) | 46.0 us | 50.93 us | 46.1 us | 51.34 us |

The check sees the excess at (2, 1) alone because it starts the other
fills at the end of the RESULT at the pins. The slot is released when
the RESULT starts out, 7.8 to 14.9 us earlier, and a grant can reach
the pins late behind a RESULT frame (4.2 us for (3, 1)). At (2, 1) the
start is the grant of (1, 1), and both grants reach the pins 0.12 us
after the scheduler makes them.

The cause is therefore in the derivation of F2 rather than in the
fill of (2, 1). Its 98 % bus use and 1.4 % refresh allow 1.70 us above
the 49.15 us of bursts. Without collocated traffic the fills lose 1.78
to 2.01 us on grade 8 and 2.04 to 2.19 us on grade 7. Refresh is close
to the assumption, 0.62 to 0.78 us where no strip change falls on it
against 0.70 us. Not counted are a fixed 0.34 to 0.39 us from naming to
the first READ, 0.45 to 0.59 us from the last burst to the grant
(return, merge, drain of the last half into the cache, window ready)
and 0.27 to 0.43 us at the strip change, when both lists drain the last
half of a strip together and the bus waits for the next strip's first
requests. A fill that starts at the grant of the CTU before, as the
steady state of Specification 8.2 assumes, also carries that CTU's
collocated runs, which the derivation counts in L but not in F2. That
adds 0.38 us at (2, 1) and 1.54 us at (1, 0), whose fill carries the
eight runs of (0, 0).

One mend was measured and dropped. List 1 held its first request of
every strip for 70 core clocks, so that the lists would not drain
together at a strip change. The strip-change gap went away, but the
offset lists no longer read the same open row. At (2, 1) on grade 8 the
gaps between READs other than refresh grew from 0.30 to 0.72 us, with
10 row changes in one bank where there had been one. The figures are
listed below.

| Run | 0a36fa1 | List 1 delayed 70 clocks |
|---|---|---|
| F3, grade 8 (check) | 76.3 us | 77.0 us |
| F2 at (2, 1), grade 8 (check) | 51.5 us | 51.9 us |
| F2 at (2, 1), grade 8 (span) | 51.43 us | 51.84 us |
| F3, grade 7 (check) | 76.4 us | 77.3 us |
| F2 at (2, 1), grade 7 (check) | 51.6 us | 52.0 us |
| F2 at (2, 1), grade 7 (span) | 51.61 us | 52.03 us |

The RTL and the testbench are unchanged. Not tried are a fill that
starts the next strip while the last half of the previous one drains,
and naming the next window before the grant of the current one, which
would hide the fixed start and end. Neither the specification's F2 nor
the check's start point was changed. Only fill_rate was traced, so a
fill whose two lists read different reference slots, where the lists
interleave rows of one bank, was not measured, and neither was a fill
that shares the bus with block writes. The return of each strip row
and its write into the cache were not logged, so the end of a fill is
given as one figure.
