.. ------------------------------------------------------------------
.. clocking.rst : clock and reset plan, clock-domain crossings
.. ------------------------------------------------------------------

================================================
Subblock-Merge Coprocessor: Clock and Reset Plan
================================================

1 Clocks
========

The image runs on nine clocks, taken from the four PLLs and the board
oscillator. They are listed below with the net that carries them, their
source, their frequency on each grade and the logic they clock. The
25 MHz oscillator is an assumed figure. The PLL dividers are given in
the pin and clock plan (Subblock-Merge Coprocessor: Pins, Clocks and
Resets, section 3).

========  ===================  ==============================  =======  =======  ==========================================
Clock     Net                  Source                          Grade 8  Grade 7  Users
========  ===================  ==============================  =======  =======  ==========================================
ref       ``ref_clk``          board oscillator, pin A12       25 MHz   25 MHz   PLL inputs, gearing start-up of both links
core      ``clk_core``         core PLL (upper left), CLKOP    105 MHz  95 MHz   parser, register file, store manager,
                                                                                 window caches, derivation engines, lanes,
                                                                                 scheduler, collector
sdram     ``clk_sdram``        sdram PLL (lower right), CLKOP  125 MHz  125 MHz  both SDRAM controllers, command, address
                                                                                 and DQM pin registers, device clocks
cap_a     ``clk_sdram_cap_a``  sdram PLL, CLKOS                125 MHz  125 MHz  DQ input, output and enable registers of
                                                                                 channel A
cap_b     ``clk_sdram_cap_b``  sdram PLL, CLKOS2               125 MHz  125 MHz  DQ registers of channel B
eclk_rx   ``eclk_rx``          rx PLL (lower left) from ref,   280 MHz  280 MHz  IDDR71B of the nine inbound lanes (eight
                               CLKOP, through ECLKSYNCB                          data pairs and the word clock)
rx        ``clk_rx``           CLKDIVF 3.5 of eclk_rx          80 MHz   80 MHz   delay training and tracking (DELAYF
                                                                                 controls), word alignment, deframing,
                                                                                 CRC, write half of the receive FIFO
eclk_tx   ``eclk_tx``          tx PLL (upper right), CLKOP,    280 MHz  280 MHz  ODDR71B of the two outbound pairs and the
                               through ECLKSYNCB                                 forwarded clock
tx        ``clk_tx``           CLKDIVF 3.5 of eclk_tx          80 MHz   80 MHz   framer, read half of the transmit FIFO,
                                                                                 grant copy
========  ===================  ==============================  =======  =======  ==========================================

1.1 Related clocks
------------------

Only clocks of one PLL keep a fixed phase. The capture clocks trail the
sdram clock by ``CAPTURE_PHASE mod 360`` of their channel, set in
eighths of the 1.6 ns VCO period (200 ps, 9 degrees). The build's
phase of 414 degrees gives 54 degrees, or 1.2 ns. Paths between sdram
and a capture clock are timed against that phase (section 4). The DQ
input delays that calibration sets lie between the pads and the
capture registers, outside these paths.

The edge clocks and their divided word clocks meet only inside the
IDDR71B and ODDR71B cells, whose gearboxes are aligned by the start-up
sequence of section 2.2. The rx clocks come from the reference and keep
running when the link stops, and the link is mesochronous to them: the
board takes the host's link clock from the same oscillator (pin and
clock plan, section 2.3), and the receiver's delays follow the phase.
In the ``SBM_RX_FWD_PLL`` build the rx PLL runs from the forwarded word
clock (CLKI_DIV 2, CLKFB_DIV 7) and its edge clock is CLKOS, moved by
``RX_SAMPLE_STEPS``. Every other pair of clocks is asynchronous and
is crossed only through the synchronizers of section 3.

2 Resets
========

Every domain has its own ``sbm_reset_sync``, asserted asynchronously and
released after three clocks of the domain. The sdram domain has one for
each channel, on the same asynchronous inputs: the channels sit at
opposite edges of the die, and a single release register's route into
both channels' reset copies missed the sdram clock on a grade-7
placement. The two releases may fall one clock apart, which nothing
relies on, because the channels share no sdram-domain logic and each
meets the core only through its own crossings. Synthesis would merge
such equal synchronizers (it did so in the netlist of c0b5adf), so
the flow marks their chain registers keep and fails synthesis when the
netlist holds a different number of chain flip-flops than the design
(``flow/reset_syncs.py``). Configuration loads the
chain asserted, so a domain whose clock has not started stays in reset.
The table below lists what asserts each reset and what a reset of that
domain alone does. The host sees the outcome given in the interface
document (section 11.5).

=======  ================================  ===================================================
Domain   Asserted by                       Reset of this domain alone
=======  ================================  ===================================================
core     reset pin, core PLL out of lock   All CTUs, slots, banks, counts and grants are lost
                                           without RESULTs. A FLUSH of reason 3 is sent and the
                                           parser waits for training.
sdram    reset pin, sdram PLL out of lock  All slots are lost, reads in flight are answered as
                                           not current and refresh stops, so the devices are
                                           initialised again. The reference-block grant
                                           advances for each block lost. No FLUSH is sent.
rx       reset pin, rx gearing not         The receiver and its FIFO half restart and the
         started (rx PLL out of lock),     delays are trained again. The open CTU message is
         realign request from the parser   dropped (status 1) at training, slots and banks are
                                           kept, and the parser drops words until the first
                                           header after training. The receiver's status
                                           registers keep their values, because their reset
                                           is the core reset.
tx       reset pin, tx gearing not         Outbound frames in progress are lost. The core
         started (tx PLL out of lock)      flushes the CTUs in flight (status 4), drops all
                                           slots and sends a FLUSH of reason 4 after training.
ref      reset pin                         Both gearing sequences restart, which holds rx and
                                           tx in reset until their edge clocks run again.
=======  ================================  ===================================================

2.1 Crossing FIFOs in reset
---------------------------

Each ``sbm_async_fifo`` synchronizes the OR of both sides' resets into
each side, so a reset of either domain empties the FIFO. A half moves
traffic only once a two-flop synchronizer shows it the other half out
of reset. No stale entry is read after a reset, and no port accepts a
transfer while the logic behind it is in reset.

2.2 Gearing start-up
--------------------

The gearing of each link starts on the reference clock once its PLL
lock has passed a two-flop synchronizer. The edge clock is stopped at
its ECLKSYNCB, CLKDIVF and the gearbox cells leave reset 8 reference
clocks (320 ns) later, and the edge clock restarts after 8 more. The
sequence ends 24 reference clocks after lock, and the rx or tx reset is
then released after three clocks of its own domain. Every gearbox of a
side therefore starts on the same edge-clock phase.

3 Clock-domain crossings
========================

A crossing is a net path from a register on one clock to a register on
another, through any number of LUTs. The crossing check finds every such
path in the routed netlist and accepts it only if it matches one of the
synchronizer forms below, or an exception of section 4. Any other path
between clocks fails the check.

==================  ==================================  ===================================================
Form                Module                              Accepted when
==================  ==================================  ===================================================
two-flop            ``sbm_sync``                        one launch register feeds the first flop, and that
                                                        flop drives only the second one
gray pointer        ``sbm_sync`` in ``sbm_async_fifo``  as two-flop for every bit, launched from a
                                                        pointer register of the same FIFO, and the bit
                                                        skew is below the bound of section 3.2
held value          ``sbm_bus_sync``                    the held register feeds a destination register
                                                        of ``sbm_bus_sync``, and the bit skew is below
                                                        the bound
toggle pulse        ``sbm_pulse_sync``                  as two-flop, launched from the source's toggle
                                                        register
FIFO storage        ``sbm_ram_sdp`` in a FIFO           the RAM is read only behind a gray pointer of the
                                                        same FIFO
reset release       ``sbm_reset_sync``                  the path ends on the asynchronous reset of a flop
                                                        whose data is a constant or the previous flop on
                                                        the same reset
fixed phase         sdram PLL outputs                   setup and hold are met at the PLL phase
==================  ==================================  ===================================================

``sbm_pulse_sync`` turns each single-clock source pulse into a toggle,
and the destination gives one pulse of one clock for every change of
the toggle that it sees, so each source pulse gives one destination
pulse. Source pulses must be at least three destination clocks apart.
Closer pulses can be lost in pairs, because two changes that fall
between two samples of the destination cancel out. Both resets are
active high. The toggle, its synchronizer and the last level seen carry
no reset and start equal at configuration, so a reset of either side
alone never makes a destination pulse. A source reset ignores pulses
while it lasts. A destination reset holds the output low, and a pulse
that arrives during it is lost. No crossing of the image uses
this form. It is placed in the sign-off bench of section 5.4 and in the
synchronizer unit testbench.

3.1 Crossing list
-----------------

The crossings of the image are listed below. Bits counts the capture
flops of a group, and the skew is the routed bound of section 3.2, the
larger of the two SDRAM channels where both have one. Every FIFO sends
its write pointer in gray code, and a packet FIFO steps its published
pointer one entry a clock towards the commit point, so a frame commit
never moves more than one bit. Pointer widths follow the depths: 1024
words receive, 512 transmit, and 16, 8, 8 and 64 entries for the read,
block, completion and response queues of each channel.

==============================  =====  =====  =============  ====  =========
Crossing                        From   To     Form           Bits  Skew (ns)
==============================  =====  =====  =============  ====  =========
Receive FIFO write pointer      rx     core   gray pointer   11    0.368
Receive FIFO read pointer       core   rx     gray pointer   11    0.609
Receive FIFO storage            rx     core   FIFO storage
Transmit FIFO write pointer     core   tx     gray pointer   10    0.341
Transmit FIFO read pointer      tx     core   gray pointer   10    0.489
Transmit FIFO storage           core   tx     FIFO storage
Grants                          core   tx     held value     16    0.497
Grant request                   core   tx     two-flop       1
Grant acknowledge               tx     core   two-flop       1
Word clock heartbeat            rx     core   two-flop       1
Receiver status                 rx     core   held value     133
Receiver status request         rx     core   two-flop       1
Receiver status acknowledge     core   rx     two-flop       1
Core reset into receiver        core   rx     reset release  3
status
tx reset seen                   tx     core   two-flop       1
Realign                         core   rx     reset release  3
Read queue write pointer        core   sdram  gray pointer   5     0.345
Read queue read pointer         sdram  core   gray pointer   5     0.510
Block queue write pointer       core   sdram  gray pointer   4     0.577
Block queue read pointer        sdram  core   gray pointer   4     0.540
Completion queue write pointer  sdram  core   gray pointer   4     0.505
Completion queue read pointer   core   sdram  gray pointer   4     0.546
Response queue write pointer    sdram  core   gray pointer   7     0.530
Response queue read pointer     core   sdram  gray pointer   7     0.674
Queue storage                   core   sdram  FIFO storage
Queue storage                   sdram  core   FIFO storage
Write buffer                    core   sdram  exception
Core running                    core   sdram  two-flop       1
Channel ready                   sdram  core   two-flop       1
Read data                       cap    sdram  fixed phase    32
Write data                      sdram  cap    fixed phase    32
DQ output enables               sdram  cap    fixed phase    32
sdram reset into DQ registers   sdram  cap    exception
Calibration status              sdram  core   held value     25
Calibration bit result          sdram  core   held value     22
Calibration bit index           core   sdram  held value     5
Calibration handshakes          both   both   two-flop       1
DELAYF controls                 sdram  cap    exception
FIFO resets, each side          any    any    reset release
Gearing ready                   ref    rx     reset release  3
Gearing ready                   ref    tx     reset release  3
Gearing stop and reset          ref    edge   exception
==============================  =====  =====  =============  ====  =========

The table leaves the calibration rows' skews open. In the tenth
full-size run (``runs/pnr_full_tenth.md``), over its four grade-8 seeds
and both channels, the worst bus skews are 1.250 ns for the status, 1.331 ns for
the bit result and 0.666 ns for the bit index, each of 8 ns. In the
routed stand-in top level of ``make mem-signoff-trial`` their worst bus
skew is 1.187 ns of 8 ns.

The store manager's ``wbuf_over_quarter`` output reaches both channels'
ports, but no channel register reads it (SDRAM Channels, section 4), so
it is not a crossing.

The fixed-phase hops were timed in round H at that build's capture
phase of 396 degrees, with every DQ register in its I/O cell. Their
worst slacks over both channels are listed below. The build's phase is
now 414 degrees, which leaves the read hop 0.4 ns less and the write
hops 0.4 ns more.

====================  ============  =========  ==========
Hop                   Capture edge  Setup      Hold
====================  ============  =========  ==========
Read data             rising        0.958 ns   2.193 ns
Write data            falling       1.519 ns   4.645 ns
DQ output enables     falling       1.322 ns   4.467 ns
====================  ============  =========  ==========

Three inputs enter without a launch register and are not in the list:
the reset pin, which every ``sbm_reset_sync`` takes asynchronously, the
PLL lock outputs, which pass a two-flop synchronizer on the reference
clock, and the word-clock pin, which is sampled by its IDDR71B like a
data pair (it feeds only the rx PLL in the ``SBM_RX_FWD_PLL`` build).
The receiver status rows and the core reset into the receiver were
added with the trained receiver, and no routed run has measured their
skew yet.

3.2 Bit skew bound
------------------

A gray pointer moves one bit per write clock and a held value is stable
while the request crosses, so a multi-bit crossing is safe while all its
bits reach their first flops within one period of the faster clock. For
each group the check takes, over the bits, the latest data arrival less
the earliest clock arrival at the first flop, and the earliest data
arrival less the latest clock arrival, both from the launch edge. The
spread between the two must be below the bound listed below.

==============  ==========  ==========
Clocks          Grade 8     Grade 7
==============  ==========  ==========
core and rx     9.524 ns    10.526 ns
core and tx     9.524 ns    10.526 ns
core and sdram  8.000 ns    8.000 ns
==============  ==========  ==========

4 Timing exceptions
===================

The constraints carry no false path or multicycle path, and none is
taken inside one clock. The paths below are exempt from single-clock
timing because they cross clocks, and each is handled as listed.

===================================  ==========================================================
Path                                 Handling
===================================  ==========================================================
Into the first flop of a             Not timed. Multi-bit groups are held to the skew bound of
synchronizer                         section 3.2.
FIFO storage read                    Not timed. A word is used only from a read made at least
                                     two read clocks after its write was published through
                                     the gray pointer.
Write buffer, core to sdram          Not timed. The sdram side reads a block only after its
                                     descriptor has crossed the block queue.
Reset release into a reset           Not timed. The first flop takes a constant, so only its
synchronizer                         own output can go metastable.
sdram reset into the DQ registers    Not timed. Every input of those registers equals its reset
                                     value for several clocks after the release.
Gearing stop and reset from ref      Not timed. CLKDIVF and the gearboxes leave reset while the
                                     edge clock is stopped, and ECLKSYNCB resynchronizes STOP.
sdram to cap_a and cap_b, and back   Timed by the crossing check at the PLL phase, setup at the
                                     next capture edge after launch and hold one period earlier.
===================================  ==========================================================

5 Sign-off checks
=================

The checks read the routed netlist (``routed.json``), the routed
delays (``routed.sdf``) and the clock frequencies of ``sbm.lpf`` from a
place-and-route run. They are run as shown below.

============================  =====================================================
Target                        Check
============================  =====================================================
``make signoff-setup``        setup on every clock of the committed seed, failing
                              endpoints grouped by launch and capture unit
``make signoff-hold``         hold on every clock of the committed seed (``SEED``, 4)
``make signoff-cdc``          crossing list against ``flow/signoff/sbm.cdc``
``make signoff-setup-seeds``  nextpnr's clock verdict, setup and crossings on each
                              seed of ``SEEDS``, under the seed rule (section 5.5)
``make signoff-hold-seeds``   hold on each seed of ``SEEDS``, under the seed rule
``make signoff-test``         the checks on the two-clock bench and its planted
                              faults
``make signoff-seeds-test``   the seed rule on fabricated reports (section 5.5)
============================  =====================================================

5.1 Hold
--------

Every path from a register output to a register input of the same clock
is checked, I/O registers included. Its earliest arrival, made of the
launch clock arrival, the clock-to-output delay and the routed net and
cell delays at their minimum, must exceed the latest capture clock
arrival plus the SDF hold requirement at its maximum. The capture edge
is the last one at or before the launch edge, which matters only for
falling-edge flops. A clock is traced from each clock pin back through
global buffers, edge-clock buffers and single-input LUTs to a PLL
output, a CLKDIVF or a pin, and is named by the ``FREQUENCY`` constraint
on that path.

The check fails on a negative slack, a missing or unreadable file, an
SDF construct other than an absolute IOPATH, INTERCONNECT or setup and
hold check, a connection without a routed delay, a clock it cannot
trace or name, and a clocked input that data of its own clock reaches
but that has no hold check in the SDF.

5.2 Setup by unit
-----------------

nextpnr reports one critical path per clock. The setup check walks the
same graph at the maximum delays, in topological order, and compares
every endpoint with the next capture edge less the SDF setup time and
plus the capture clock's earliest arrival. Failing endpoints are
counted by the instance names of their launch and capture registers (the
first two levels, ``core.u_parser`` for example), and the worst path of
each pair is printed, so that one run gives every boundary that needs a
register stage. On the bench its Fmax agrees with nextpnr's to the
hundredth of a MHz, which the self-test checks.

5.3 Model limits
----------------

The checks use nextpnr's own delay model, with the consequences below.

- Global clock routing carries no delay in the SDF, so the skew between
  two flops on one global clock is zero. Skew enters only for clocks on
  fabric routing or edge-clock networks.
- ECLKSYNCB and the edge-clock buffers have no arc in the SDF and are
  taken as zero delay, which the report names.
- nextpnr writes no clock-to-output arc for LUT RAM. The check takes it
  from the Trellis timing database of the run's speed grade (0.706 ns at
  its minimum on grade 8).
- The I/O cell registers carry nextpnr's fixed figures (500 ps clock to
  output, 100 ps setup, no hold), not the Trellis ones.
- Pad-to-register paths are outside both checks. They are budgeted in
  the SDRAM channel and link documents.

5.4 Self-test
-------------

``make signoff-test`` places a bench of two PLL clocks (100 and
125 MHz, and a 90-degree phase of the second) carrying two FIFOs (LUT
and block RAM), a held value, a pulse, a level, a fixed-phase hop and a
falling-edge hop. It then runs the cases below, each of which must end
as listed.

==============  =======  ==================================================
Case            Verdict  Input
==============  =======  ==================================================
hold-clean      PASS     bench as built
cdc-clean       PASS     bench as built
setup-clean     PASS     bench as built
setup-fmax      PASS     Fmax per clock within 0.02 MHz of nextpnr's report
hold-falling    PASS     falling-edge capture held to the falling edge
                         before launch (slack above 3 ns)
hold-late       FAIL     one capture flop clocked through four LUTs
cdc-direct      FAIL     a clk_a register read straight into clk_b logic
hold-gate       FAIL     one flop clocked through an AND gate with a
                         register, a clock the trace must refuse
hold-sdf        FAIL     SDF with an INCREMENT delay block
cdc-skew        FAIL     SDF with one gray-pointer bit 9 ns late
hold-nosdf      FAIL     SDF missing
setup-fast      FAIL     constraints with clk_b at 400 MHz
setup-noclk     FAIL     constraints without the clk_b frequency
hold-noclk      FAIL     constraints without the clk_b frequency
seeds-clean     PASS     seed rule on the clean reports, standing for
                         seeds 2 and 4 (section 5.5)
seeds-fast      FAIL     as seeds-clean with seed 2's setup report from
                         the 400 MHz constraints
==============  =======  ==================================================

5.5 Seed rule
-------------

A release needs every clock and hold met, and the crossings bounded, on
the committed seed and on at least one of the three others, with all
four seeds reported. ``flow/signoff/seeds.py`` decides that rule from
the reports of each seed: nextpnr's own clock verdict (``summary.txt``
of the run, from ``flow/check_pnr.py``), and the setup, hold and
crossing reports of this section. A seed counts only when every one of
its reports passes. It prints a table of every seed and check and fails
unless the committed seed and another seed pass.

A report is counted as failed when it is missing, when it has no single
closing verdict line, and when it passes but holds a FAIL, ERROR or
VIOLATION line, lacks its table, has a clock row that does not parse or
shows a negative slack. Each target removes a seed's report before its
check runs, so a check that crashes leaves no earlier report behind.

``make release`` takes its verdict from ``signoff-release``, which runs
every seed to its end (``pnr-seeds``, whose failure is ignored) and
then the setup, crossing and hold checks of every seed, and applies the
rule to all four checks at once, so that the passing seed other than
the committed one is the same seed for every check. A seed that misses
is reported and does not fail the release on its own. A committed seed
that misses fails the rule, and also ``make bit``.

``make signoff-seeds-test`` (in CI) runs the rule on fabricated report
sets of four seeds, with the committed seed 4. The cases are listed
below.

======================  =======  ===============================================
Case                    Verdict  Reports
======================  =======  ===============================================
committed-and-one       PASS     seeds 4 and 2 pass, 1 fails setup, 3 crossings
every-seed              PASS     all four pass
committed-setup-fails   FAIL     seed 4 fails setup, the others pass
committed-cdc-fails     FAIL     seed 4 fails the crossing check
only-committed          FAIL     only seed 4 passes
checks-split            FAIL     seed 2 passes setup only and seed 3 crossings
                                 only
missing-other           FAIL     seed 2's crossing report missing, 1 and 3 fail
missing-committed       FAIL     seed 4's setup report missing
cut-report              FAIL     seed 2's setup report cut after three lines
empty-report            FAIL     seed 3's crossing report empty
negative-slack-passes   FAIL     a setup report that passes with a negative slack
failing-rows-pass       FAIL     a setup report with failing endpoints that
                                 passes
error-passes            FAIL     a report with an ERROR line that passes
committed-not-run       FAIL     committed seed 5, not among the seeds
======================  =======  ===============================================

With missing reports taken as passing, the test misses two cases, and
with the committed seed left out of the rule it misses three.

``make signoff-setup-seeds`` and ``make signoff-hold-seeds`` were run
with ``SEEDS="1 2 3 4"`` on the four grade-8 seeds of the tenth run
(``runs/pnr_full_tenth.md``). Both passed the rule: seed 4 and seeds 2
and 3 pass setup and crossings, seed 1 misses the core clock by
0.313 ns, and all four pass hold. On the eleventh run
(``runs/pnr_full_eleventh.md``, RTL of 8bc938e) ``signoff-setup-seeds``
failed the rule, because the committed seed 4 misses the sdram clock by
0.366 ns while seeds 2 and 3 pass, and ``signoff-hold-seeds`` passed
on all four seeds. ``signoff-release`` has not been run on a routed
design yet.

6 Known issues
==============

The open points of the plan and its checks are listed below.

- The routed figures of section 3.1 come from the top level placed with
  the stand-in core of the pin-plan build. The whole design at ecddf04
  (round H, seed 4, the committed seed, which meets every clock) passes
  the crossing check with a worst bus skew of 0.908 ns and fixed-phase
  slacks of at least 1.372 ns, and its hold check passes with a worst
  slack of 0.317 ns (``runs/pnr_full_fifth.md``). The table was not
  refilled from that run.
- Channel A's DQ pins spread over 66 columns, so its DQ-side registers
  are held in a placement strip beside them (``constr/sbm.floorplan``),
  and channel B's in a box by its pins in the lower-right corner.
  Without the strip the fixed-phase hops failed by up to 1.07 ns, and
  without the box one placement reached only 84 MHz on capture clock B.
- nextpnr 0.11 reports the fixed-phase hops as cross-domain paths with
  no requirement, so placement does not protect their margins. They are
  checked only after routing, by the crossing check.
- Skew on global clocks is zero in the delay model (section 5.3), so
  the hold margin on those clocks carries no allowance for it.
- The trained receiver's crossings (receiver status, core reset into
  the receiver) and its DELAYF control paths have not been through a
  routed run or the sign-off checks. The DELAYF cells have no timing
  arcs in nextpnr's model that this plan has checked.
