.. ------------------------------------------------------------------
.. protocol_models.rst : Murphi models of the slot and fill protocols
.. ------------------------------------------------------------------

================================================
Subblock-Merge Coprocessor: Protocol Models
================================================

1 Design
========

Two Murphi models check the reference store's coherence with the
window caches before the store manager and cache RTL are trusted. The
slot model (``formal/murphi/slot_protocol.m``) works at message level
and covers generations, watermarks, user counts, rewrites and flushes.
The fill model (``formal/murphi/window_fill.m``) works clock by clock
and covers one list's strip buffers, fill requests, the crossing FIFO,
the generation check on return and the time-division read slots.

Both models are run by rumur at the smallest sizes at which requests
collide. Idle records are undefined so that equal states compare equal.
``make model`` builds and runs both, then plants nine protocol faults
and requires each one to be reported (section 6).

2 Reference-slot model
======================

2.1 Contents
------------

The model contains the host, the slot table of the store manager, the
write buffer, the SDRAM contents and the fill path of one list. Every
row of SDRAM holds the number of the picture last written to it, and
every strip row holds the number of the picture it was filled from, so
the checks can compare pictures directly. The sizes are listed below.

=====================  =====  ===================================================
Size                   Value  Meaning
=====================  =====  ===================================================
``SLOTS``              2      reference slots
``ROWS``               3      picture rows, a window needs two adjacent rows
``CTUS``               2      CTU slots, as granted by the CTU credits
``STRIPS``             2      strip buffers
``PICTURES``           2      pictures the host starts in one run
``FLUSHES``            1      link flushes in one run
``WRITE_DEPTH``        2      reference rows waiting for SDRAM
``FILL_DEPTH``         2      fill requests, and fill responses, in flight
=====================  =====  ===================================================

The events of the model are given below. Each event is one atomic step,
and any enabled event can follow any other.

===================================  ==================================================
Event                                Effect
===================================  ==================================================
First block of a new picture         generation advances, POC named, received
                                     watermark 1, committed watermark 0
First block lost on the link         host moves to the new picture, FPGA sees nothing
Next row of the picture              received watermark advances if the row is next
                                     and the slot is not stopped
Row lost on the link                 slot's watermark stops
CTU header                           rows judged against the received watermark,
                                     CTU waits for its window or is flagged
Link flush                           every generation advances, watermarks cleared,
                                     every CTU dropped, pointers reset
Write buffer commits a row           SDRAM row written, committed watermark advances
                                     for an in-order row of the current generation
CTU shares or takes a strip          strip with the CTU's tag reused, or a free strip
                                     retagged
Store manager issues a fill          held until the committed watermark covers the
                                     strip, refused at once when its generation is
                                     stale
SDRAM reads a fill                   data read, generation compared on the way back
Cache writes a fill response         row written when current, strip failed otherwise
Result                               CTU at the result pointer, costed or flagged
===================================  ==================================================

2.2 Checks
----------

The properties are listed below. A rumur ``cover`` that is never reached
is an error as well, so a run that skips a case fails.

=========================================  ==============================================
Property                                   Kind
=========================================  ==============================================
Strip holds only its tag's picture         invariant, ownership
Committed rows hold the slot's picture     invariant, data
Committed rows were received               invariant, order
Slot user count equals its waiting CTUs    invariant
Costed read of another picture             assertion at the result, data
Results out of order                       assertion at the result, order
Every CTU returns a result                 liveness, from every state
No state without a successor               rumur deadlock check
=========================================  ==============================================

The covers require a rewrite while in use, a block after a lost first
block, a flush with CTUs waiting, a shared strip, a stale fill response,
a costed result and a result flagged by a failed strip.

2.3 Left out
------------

The model has one list and one kind of row. Motion grid rows use the
same watermark rules through the collocated loader and are not
modelled separately. Parameter banks, the 8-bit generation wrap and the
link's own delay are left out, because a message is received in link
order as it is sent. With three pictures the run did not finish within
five minutes (more than 50 million states), so a run holds two
pictures. A rewrite of one slot while the other slot holds a picture is
therefore not explored.

3 Window-fill model
===================

3.1 Contents
------------

The model contains one list's cache at clock level, with the strip
buffers and their tags, the fill request register, the store manager
and SDRAM, the crossing FIFO, the write collector and the time-division
slots. Lane 0
is modelled in full and reads one row of each strip of its CTU's
window. The other lanes are reduced to one input per clock that says
whether the owners of that clock's slots have a patch due. The sizes
are listed below.

=====================  =====  ===================================================
Size                   Value  Meaning
=====================  =====  ===================================================
``LANES``              8      lanes, the grade-7 build, so no slot is free
``PHASES``, ``PORTS``  4, 2   time-division frame, eight slots
``BUFFERS``            3      strip buffers, two windows of two strips share one
``STRIP_ROWS``         2      rows per strip, one write each
``COLUMNS``            6      strip columns, counted modulo 6
``REWRITES``           1      generation steps in one run
``CREDITS``            2      strip rows requested and not yet written
``RETURN_DEPTH``       2      crossing FIFO entries
=====================  =====  ===================================================

The real cache has six strips and windows of four, advancing two strips
per CTU. Three strips and windows of two, advancing one, keep the same
overlap, because the window after next reuses the strips of the CTU
being costed.

Each clock runs the units in the order below. The inputs of a clock are
whether the store manager moves a fill, whether the other lanes have a
patch due and which row lane 0 reads.

=====  ======================  =========================================================
Step   Unit                    Action
=====  ======================  =========================================================
1      Write collector         writes its row in a fill slot, or in a lane's slot when
                               that lane has no patch due, or after four clocks of
                               waiting in the first lane slot, that lane stalling
2      Lane 0                  in phase 0, unless stalled, reads a row of its CTU
3      Crossing FIFO           moves one response into the empty write collector
4      Store manager, SDRAM    answers the request, generation still current or not
5      Cache prefetch          retags a free buffer or requests one strip row
6      Window state            ready, failed, costing start of the oldest CTU
7      Scheduler               retires the oldest CTU when every lane is done
=====  ======================  =========================================================

CTU headers, the slot rewrite and the other lanes finishing a CTU are
inputs between clocks.

3.2 Checks
----------

The properties are listed below.

=========================================  ==============================================
Property                                   Kind
=========================================  ==============================================
Lane reads a row not written for its tag   assertion at the read
Lane reads another picture's row           assertion at the read
Fill overwrites a strip in use             assertion at the write, for every CTU whose
                                           window is ready or being costed
Strip rows hold their tag's data           invariant, ownership
Credits bound the rows in flight           invariant
A fill waits at most one frame             invariant
Lane stalled two frames running            assertion at the stall
Every CTU leaves the queue                 liveness
Every fill request is written              liveness
=========================================  ==============================================

The covers require a fill in a busy lane's slot, a stall of lane 0, a
read of the second CTU, a strip fetched again for a new generation and
a window failed on a stale strip.

3.3 Left out
------------

The model leaves out the second list, the watermark wait (checked in
the slot model), the beats of a strip row, the 6x6 write blocks, the
two-stage broadcast of read data and the rotator. The rate at which
fills are written is not checked. A strip row is one write in the
model, while a real row needs about two 6x6 writes. Lane 0 reads two
rows per CTU, so patterns that need longer runs of reads are not
explored.

With seven lanes slot 7 is free in every frame. A run of that build
reported no error, but the covers for a borrowed slot and a stalled
lane were not reached, as expected, so ``make model`` runs eight lanes.

4 Decisions
===========

The interface leaves the rules below open. The models use them, and the
RTL must follow them.

1. The store manager keeps two watermarks per slot. The received
   watermark (``slot_wm_luma``) counts rows received whole and in
   order, and it judges *rows not stored* at the CTU_HEADER as section
   8.1 states. The committed watermark counts rows written to SDRAM. A
   fill request is held until the committed watermark covers the
   strip's last row, because a row can be received and still wait in
   the write buffer.
2. A fill request whose generation is already stale is answered at once
   as not current, and never waits for a watermark, because the
   watermark of the new picture may never reach the strip.
3. The *generation still current* bit of ``fill_rsp`` is set after the
   SDRAM read, not when the request is accepted, so that a rewrite
   committed between the two is seen.
4. A reference block whose POC differs from the POC named by the slot's
   last first block starts a rewrite. The generation advances, and both
   watermarks fall to zero and stay there until the next first block.
   This covers a lost first block.
5. A rewrite of a slot after a CTU's last input word and before its
   RESULT breaks the host rule, and the SADs of that CTU are not
   specified (Specification, section 2.2). Each list of the CTU that
   reads the slot is then either costed against the old picture, when
   its window was resident before the rewrite, or flagged *rows not
   stored*. The outcome depends on timing, so a testbench accepts both,
   and never a SAD from the new picture's rows. A rewrite between the
   CTU_HEADER and the last input word always flags the list
   (Specification, sections 2.2 and 9.1). The slot model has no last
   input word, so it checks only that no costed read comes from the new
   picture, whenever the rewrite falls.
6. A strip buffer is retagged only when no queued CTU's window names its
   tag and no fill of it is outstanding, because ``fill_rsp`` names the
   buffer and not the tag.
7. A window is ready only when every row of it is written to the RAM,
   not when the last response arrives.
8. The cache requests a strip row only while the rows requested and not
   yet written are fewer than the rows its write collector can hold,
   because ``fill_rsp`` has no ready.
9. A waiting fill counts its wait from the clock after it enters the
   write collector and borrows a lane slot after four clocks. Fills
   written back to back therefore borrow successive phases, and no lane
   stalls in two frames running.
10. Results leave in CTU order, and a flush resets both the CTU slot
    allocation pointer and the result pointer.

5 Results
=========

The runs below used rumur v2025.02.02 with four threads, and the C was
compiled by GCC 12.4 with ``-O2 -mcx16``.

======================  ============  ============  ======  ===============
Model                   States        Rules fired   Time    Result
======================  ============  ============  ======  ===============
Slot protocol           7,903,470     29,956,001    125 s   no error
Window fill, 8 lanes    394,788       3,441,354     36 s    no error
Window fill, 7 lanes    327,720       2,858,904     7 s     2 covers missed
======================  ============  ============  ======  ===============

The first run of the slot model failed. A first block lost on the link
let the next row of the new picture count as row 1 of the old one, so
the committed watermark covered a row of another picture. Decision 4
was added, and the run passed.

6 Planted faults
================

``make model`` plants each fault below in a copy of a model and fails
unless the named property is reported.

========================  =============  ===================================  ====================================
Fault                     Model          Change                               Reported
========================  =============  ===================================  ====================================
fill_before_commit        slot           fills wait for the received          strip holds only its tag's picture
                                         watermark
slot_no_return_check      slot           response always current              strip holds only its tag's picture
stale_fill_waits          slot           stale fill waits for the watermark   deadlock
lost_first_block          slot           no POC check on a block              committed rows hold the slot's
                                                                              picture
flush_result_order        slot           flush leaves the result pointer      results out of order
window_no_return_check    window         response always current              strip rows hold their tag's data
retag_in_flight           window         retag with fills outstanding         strip rows hold their tag's data
ready_before_write        window         window ready on request              fill overwrites a strip in use
no_borrow                 window         fill never takes a lane's slot       a fill waits at most one frame
========================  =============  ===================================  ====================================

7 Test cases
============

Each counterexample is described as a host-visible sequence in
``tests/cases/cx_NAME/scenario.txt``, to be turned into a top-level case.
They are listed below.

=========================  ======================  ========================================
Case                       Origin                  Sequence
=========================  ======================  ========================================
cx_lost_first_block        slot model, found       first block of a rewrite lost while a
                                                   CTU of the old picture waits
cx_fill_before_commit      fill_before_commit      reference rows just before the CTU
                                                   that needs them, writes held back by
                                                   fills
cx_rewrite_during_fill     slot_no_return_check    rewrite of a slot whose CTU is being
                                                   filled
cx_stale_fill_waits        stale_fill_waits        rewrite of a slot in use, with the new
                                                   picture's rows lost
cx_retag_in_flight         retag_in_flight         window fails with fills in flight, and
                                                   the next CTUs reuse its strip
cx_flush_result_order      flush_result_order      flush after an odd number of results
=========================  ======================  ========================================
