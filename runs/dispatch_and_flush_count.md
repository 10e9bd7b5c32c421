<!-- ================================================================
     dispatch_and_flush_count.md : lane dispatch and FLUSH count mends
     ================================================================ -->

# Lane Dispatch by CTU Age and the FLUSH Count from the Collector

## 1 Latency of a CTU behind an older one

At af86fb1 a B picture of 384x128 with three CTUs of two 128x128 CUs
(five bi-predicted zero candidates each, 327,680 interpolated samples a
CTU) answered CTU (1, 0) 264.8 us after its last input word. Each
derivation engine took the lanes it had filled last (`hold_aff`), so a
split of about six lanes to one stayed where it started, and the elder
flag, which settles a clash over a single free lane, followed the
engines' CU takes. Once both engines held CUs of the next CTU it could
name the engine of the younger CTU, and the last CU of the older one
ran on one or two lanes.

Since 8bc938e the elder is the engine whose head task belongs to the
older slot, and the CU-take rule decides only when both or neither do.
The affinity is gone, so either engine may take any free lane.
Removing the affinity alone does not help, because the CU-take rule
then hands the younger CTU's engine every single free lane.

latency_ctu_behind holds that input, with CTU (0, 0) held until both
grants are in (Verification, section 9.7).

| CTU | b1349f1 | 6ded595 |
|---|---|---|
| (0, 0) | 187.6 us | 130.4 us |
| (1, 0) | 260.6 us (fail) | 199.4 us |
| (2, 0) | 147.4 us | 154.4 us |

tb_efficiency gives the same lane efficiency before and after: 7
lanes 100.0 % bi-predicted and 90.6 % uni-predicted while costing (92.1
% whole run), 8 lanes uni-predicted 79.4 % and 79.3 %. The unit
out-of-context runs of the scheduler reach 176.6 to 186.2 MHz and the
collector 166.8 to 169.4 MHz on seeds 1 to 3 (`make core-ooc`, 140 MHz
required). The full-length rate runs and the layout of this RTL are
recorded in the README and in the eleventh run.

## 2 FLUSH count of a CTU whose RESULT has begun

The parser counted the slots that the scheduler showed live, and a slot
stayed live while the collector assembled its RESULT and for 4 clocks
after. The collector takes a CTU's status when it begins the RESULT,
from a registered copy of the order queue. A flush in between gave a
RESULT of status 0 and a FLUSH that counted the CTU as dropped. A
CTU_HEADER still in the scheduler's event stages at a flush was
discarded there while the parser counted its slot, so that CTU could
get no RESULT.

Since 8bc938e the collector counts the RESULTs of status 4 that it
begins and writes the count into the FLUSH as it passes it, so the
count and the status come from one decision. The parser sends the
field as 0. A header that meets a flush in the event stages queues its
CTU flushed and without a slot, and a parser message now waits 6
clocks in idle (3 before), so that CTU's RESULT still precedes the
FLUSH.

flush_result_race sweeps one bad frame (bad-frame run limit 1) across
the RESULT of a CTU with nothing to cost, in 21 steps of 100 ns from
4.2 us after its last word.

| Steps | b1349f1 | 6ded595 |
|---|---|---|
| 0 to 10 | status 4, FLUSH names 1 | status 4, FLUSH names 1 |
| 11 to 14 | status 0 with 4 CUs, FLUSH names 1 (fail) | status 0 with 4 CUs, FLUSH names 0 |
| 15 to 20 | status 0 with 4 CUs, FLUSH names 0 | status 0 with 4 CUs, FLUSH names 0 |

The comparison now checks on every case that each FLUSH names as many
CTUs as RESULTs of status 4 came since the FLUSH before it. The full
top-test at b1349f1 gave the same verdicts under that rule as before.

## 3 Not checked

No proof covers the lane rule, and latency_ctu_behind guards one
input, whose latencies move with the host's timing: at b1349f1, 20
timing variants of the held form gave 236.3 to 291.0 us for CTU (1, 0),
11 of the 19 misses by 0.3 us or less, and 18 variants sent on the
grant gave 227.1 to 264.6 us with 5 misses. The header-at-a-flush path
is covered by the scheduler and collector testbenches only, not by a
top-level case.
