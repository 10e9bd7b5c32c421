<!-- ================================================================
     ooc_scheduler.md : scheduler alone, before and after the flush fix
     ================================================================ -->

# Scheduler: Out-of-Context Timing Around the Flush Fix

## 1 Cause and fix

flush_between_pictures returned wrong SADs with no flag for CTUs 2 and
3 of the picture sent after a flush. The scheduler restarted its
prefetch target in the bank of the last CTU header, a later load of the
other bank did not move a running target, and a header was refetched
only when its grant had failed. Commit 511b141 records the target of
every grant per slot, refetches a good header that differs from it, and
moves the target to the other bank on a load before the first header
after the flush (Verification, section 9.5). The new logic sits in the
prefetch and event registers, and the lane choice of the dispatch, which
holds the grade-7 critical path, is not touched.

## 2 Method

The scheduler (`LANES=7`) with `sbm_skid.v` was synthesized alone with
Yosys `synth_ecp5` and placed and routed with `flow/ooc/ooc_pnr.sh`
(nextpnr-ecp5 `--85k --package CABGA554 --speed 8 --out-of-context
--freq 140`, static placer) on seeds 1 and 2, at 2109857 (before) and
at b365a7e (after). The sources were copied to the run folder first, so
each netlist comes from one commit.

## 3 Results

The table below gives the figures of the four runs.

| Commit  | Seed | Fmax       | TRELLIS_COMB | TRELLIS_FF | Worst path                        |
|---------|-----:|-----------:|-------------:|-----------:|-----------------------------------|
| 2109857 | 1    | 178.76 MHz | 3,062        | 2,901      | `evd_need_motion` to `ev2_ctx`    |
| 2109857 | 2    | 187.09 MHz | 3,062        | 2,901      | `evd_need_luma` to `ev2_ctx`      |
| b365a7e | 1    | 193.27 MHz | 3,174        | 2,936      | `pf_height` to `pf_last_y`        |
| b365a7e | 2    | 182.98 MHz | 3,174        | 2,936      | `evd_need_motion` to `ev2_ctx`    |

The worst paths of both commits are existing ones, the stored-rows
compare of the event pipeline and the registered end test of the
pointer:

```
before, seed 1
Info: 2.28 ns logic, 3.31 ns routing
Info: Max frequency for clock 'clk': 178.76 MHz (PASS at 140.00 MHz)
after, seed 1
Info: 1.85 ns logic, 3.32 ns routing
Info: Max frequency for clock 'clk': 193.27 MHz (PASS at 140.00 MHz)
```

The fix adds 112 TRELLIS_COMB and 35 TRELLIS_FF. The change in Fmax
between the commits is within the spread of the seeds.

## 4 Not checked

The full device was not placed, so the grade-7 lane-choice path was not
measured after the change. Only two seeds of the static placer were run
on each commit.
