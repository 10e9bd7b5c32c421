.. ------------------------------------------------------------------
.. pins.rst : pin and bank plan, clocks and resets
.. ------------------------------------------------------------------

===================================================
Subblock-Merge Coprocessor: Pins, Clocks and Resets
===================================================

1 Bank plan
===========

The device is the LFE5U-85F in the CABGA554 package, which has 259 user
pins. The pins were planned from the package and bank data of the
Trellis database (``iodb.json``), and ``constr/sbm.lpf`` places every
top-level port. The banks are used as listed below.

====  ============  =====  =====  ===============================================
Bank  Side          Pins   VCCIO  Use
====  ============  =====  =====  ===============================================
0     Top           32     3.3 V  SDRAM channel A (30), reference clock, reset
1     Top           40     3.3 V  SDRAM channel A (27), 13 spare
2     Right, upper  32     2.5 V  Outbound LVDS: 2 data pairs and the word clock
3     Right, lower  48     3.3 V  SDRAM channel B (43), 5 spare
4     Bottom        14     3.3 V  SDRAM channel B (14)
6     Left, lower   48     2.5 V  Inbound LVDS: 8 data pairs and the word clock
7     Left, upper   32     2.5 V  Unused
8     Bottom        13     --     Configuration only
====  ============  =====  =====  ===============================================

The requirement places SDRAM on the top and bottom banks. A 32-bit SDR
channel needs 57 pins (32 data, 4 masks, 13 address, 2 bank address,
chip select, RAS, CAS, WE, CKE and clock), so the two channels need 114.
The top banks offer 32 + 40 = 72 user pins and the bottom offers 14
outside the configuration bank, 86 in all, which is 28 short. Channel A
takes the top banks with the reference clock and the reset, which leaves
72 - 2 - 57 = 13 pins spare in bank 1. Channel B takes all 14 pins of
bank 4 and 43 of the 48 pins of bank 3, which is the only departure from
the requirement. Bank 3 is set to 3.3 V for it, and the outbound LVDS
stays in bank 2.

The design uses 128 pins: 114 for SDRAM, 9 inbound and 3 outbound LVDS
ports (24 package pins with the complement pins), the reference clock
and the reset.

2 Link pins
===========

The inbound link is placed in bank 6 as shown below. Each LVDS port is
the true pin of its pair, and the complement pin next to it is left to
the differential buffer. Inputs use the on-die 100 ohm termination.

=================  =====  ===  =====  ======================================
Port               Pin    PIO  Row    Notes
=================  =====  ===  =====  ======================================
rx_clk_p           W2     C    92     Word clock, read as lane 8; lower-left
                                      PLL input (LLC_GPLL0T_IN)
rx_data_p[0]       V3     A    92
rx_data_p[1]       V1     A    89
rx_data_p[2]       U1     C    89
rx_data_p[3]       P2     A    86
rx_data_p[4]       T2     C    86
rx_data_p[5]       T3     A    83
rx_data_p[6]       R3     C    83
rx_data_p[7]       W4     A    80
=================  =====  ===  =====  ======================================

The outbound link is placed in bank 2 as shown below. ODDR71B and the
true LVDS output driver both need the A pin of an A/B pair.

=================  =====  ===  =====
Port               Pin    PIO  Row
=================  =====  ===  =====
tx_clk_p           F25    A    20
tx_data_p[0]       D23    A    14
tx_data_p[1]       D25    A    17
=================  =====  ===  =====

2.1 Receive clock source
------------------------

The receive PLL (lower left) is fed from the reference clock (A12,
PCLKT0_0), which is a primary clock input and reaches the PLL over the
primary clock network as it reaches the other three. The word-clock
pair (W2/W3) is a C/D pair of bank 6, on which IDDR71B is available, so
it is read through its own DELAYF and IDDR71B as a ninth lane. Every
inbound pin feeds exactly one DELAYF, and nextpnr-ecp5 accepts an
IDDR71B only where its D input has no other load. No pin moved for this.

In the ``SBM_RX_FWD_PLL`` build the same pin feeds the receive PLL
instead, and the data pairs enter their IDDR71B without a delay.

2.2 SDRAM pins
--------------

The SDRAM pins are placed as listed below. Byte lanes are not kept
together, because the channels run single data rate at 125 MHz and
capture on a per-channel PLL phase.

=========  ===========================================================
Channel    Pins
=========  ===========================================================
A, bank 0  dq[29:0] from A2 to D11 in pad order, skipping A12 and A13
A, bank 1  dq[31:30], dqm[3:0], clk, cke, cs_n, ras_n, cas_n, we_n,
           ba[1:0], a[12:0], from E13 to A18
B, bank 4  dq[13:0], AA22 to AA26
B, bank 3  dq[31:14], dqm[3:0], a[12:0], ba[1:0], clk, cke, cs_n, ras_n,
           cas_n, we_n, from W26 to H26; H24, J24, H25, W25 and W24 are
           spare, the last two being the lower-right PLL input pair
=========  ===========================================================

2.3 Board requirement: one oscillator
-------------------------------------

The default receiver is mesochronous. The board must drive the FPGA's
25 MHz reference (``ref_clk``) and the host's 80 MHz link clock from one
oscillator, so that both have the same frequency and only their phase
wanders with temperature and supply. The figures below bind the board.
They are a requirement of this design on the board and need the board
owner's confirmation, which has not been given.

=========================================  ===========================================
Figure                                     Value
=========================================  ===========================================
frequency offset, host link clock to ref   0 (one oscillator)
phase wander of the inbound link against   below 2 taps (50 ps) per drift window
the reference                              of 8,192 words (102.4 us)
total phase wander after training          below 27 taps (675 ps) either way
drift alarm                                8 taps (200 ps) or more of net
                                           movement in one window, about 2 ppm
=========================================  ===========================================

Wander between 2 and 8 taps a window is tracked and not reported. A
steady frequency offset shows as a drift alarm (RX_STATUS[2]) and a
link error with FLUSH reason 5 within one window of the link coming up,
so a board that breaks the rule is found at bring-up. A board with an
independent host clock needs the ``SBM_RX_FWD_PLL`` build. The receiver
counts taps, and the figures in picoseconds rest on the assumed 25 ps
tap (Specification, section 7.2).

3 Clocks
========

All four PLLs are used. The 25 MHz board oscillator is an assumed
figure. The PLL settings are listed below. The VCO must stay between
400 and 800 MHz.

=========  ===========  =========  ========  =========  ====  =====  ===========
Clock      PLL          Input      CLKI_DIV  CLKFB_DIV  DIV   VCO    Output
=========  ===========  =========  ========  =========  ====  =====  ===========
core       Upper left   25 MHz     5         21 (19)    6     630    105 (95) MHz
sdram      Lower right  25 MHz     1         5          5     625    125 MHz
eclk_rx    Lower left   25 MHz     5         56         2     560    280 MHz
eclk_tx    Upper right  25 MHz     5         56         2     560    280 MHz
=========  ===========  =========  ========  =========  ====  =====  ===========

The grade-7 core values are in parentheses (``CORE_MHZ`` of ``sbm_top``).
Each edge clock passes an ECLKSYNCB and a CLKDIVF dividing by 3.5 to
give the 80 MHz word clocks ``clk_rx`` and ``clk_tx``.

The receive edge clock is CLKOP, as on the transmit side, and the
receiver finds its sample points with its delays. In the
``SBM_RX_FWD_PLL`` build the receive PLL takes the 80 MHz word clock
with CLKI_DIV 2 and CLKFB_DIV 7, and the edge clock is CLKOS, shifted
from the feedback output by ``RX_SAMPLE_STEPS`` eighths of the VCO
period (4, half a bit time), so that its edges fall in the middle of
the bits of an edge-aligned link.
The two SDRAM capture clocks are CLKOS and CLKOS2 of the sdram PLL. The
channel's ``CAPTURE_PHASE`` in degrees is set as ``(CAPTURE_PHASE mod
360) / 9`` steps of 200 ps, and the whole periods are left to the
controller's read latency.

The gearing of each side starts in a fixed order on the reference clock
after its PLL locks: the edge clock is stopped, CLKDIVF and the
IDDR71B or ODDR71B cells leave reset 8 clocks (320 ns) after lock, and the
edge clock restarts 8 clocks later. Every gearbox of a side therefore
starts on the same edge-clock phase.

4 Resets
========

Every domain has its own reset synchronizer, and the sdram domain one
for each channel (Clock and Reset Plan, section 2). The reset is
asserted at once and released after three clocks of the domain. Its
sources are listed below.

=========  ==================================================================
Domain     Asserted by
=========  ==================================================================
core       reset pin, core PLL out of lock
sdram      reset pin, sdram PLL out of lock
rx         reset pin, rx gearing not started (PLL out of lock), realign
           request from the parser
tx         reset pin, tx gearing not started (PLL out of lock)
=========  ==================================================================

The reset pin is active low with a pull-up. The synchronizers come out
of configuration asserted, so a domain whose clock has not started is
held in reset. Each crossing FIFO resets both halves when either side's
reset is asserted, and each half moves traffic only once it has seen the
other half out of reset.

5 Clock crossings
=================

The crossings that the link units and the clock module make are listed
below. Every other domain pair is crossed inside the unit that owns it
(section 13 of the interface document for the SDRAM channels).

=====================  ===========  ===========  ==================================
Signal                 From         To           Method
=====================  ===========  ===========  ==================================
Receive FIFO           rx           core         gray-coded FIFO, 2 flops per
                                                 pointer, both-side reset
Transmit FIFO          core         tx           gray-coded FIFO, as above
Grants (16 bits)       core         tx           held value, request and
                                                 acknowledge through 2 flops each
rx_heartbeat           rx           core         level, 2 flops
tx reset seen          tx           core         level, 2 flops, edge detect
realign                core         rx           asynchronous reset assertion,
                                                 released by the rx synchronizer
PLL lock               PLL          ref          level, 2 flops
Gearing stop, reset    ref          edge clocks  ECLKSYNCB STOP and CLKDIVF RST,
                                                 asynchronous by design
Reset pin              pad          every        asynchronous assertion, 3-flop
                                                 release per domain
=====================  ===========  ===========  ==================================

A frame commit moves the write pointer by a whole frame, so the FIFO
publishes it one entry per write clock and a frame can reach the reader
up to one frame length (259 word clocks, 3.2 us) after its END when
frames come back to back. The gray pointers' bit skew must stay below
one period of the faster clock (9.5 ns); the sign-off crossing check
bounds it in the routed delays.

6 Checks
========

``tests/unit/link/check_lpf.py`` is run by ``make test``. It fails on
any of the following:

- an LPF line it does not parse;
- a top-level port bit without exactly one LOCATE and one IO_TYPE, or a
  constraint on a name that is not a port bit;
- a site outside the package, or a site used twice;
- an IO_TYPE whose voltage differs from its bank's VCCIO line;
- an LVDS output off the A pin of a left or right pair, an LVDS input off
  a true pin, or any port on the complement pin of an LVDS pair;
- a missing FREQUENCY for one of the nine clocks. The word-clock pin
  has none, because it is a data input of the default build.

``make link-plant`` moves one LVDS output to LVCMOS33 and deletes one
LOCATE in a copy of the LPF, and the check fails on both.

``make link-pnr`` places and routes the top level with a stand-in for
the core, which folds every input into the outputs so that no pin or
gearing cell is trimmed. It shows that nextpnr accepts the pins, the
bank supplies, the LVDS pairs and the gearing cells. Its clock results
are not the design's, because the stand-in has none of the core logic.
The link clocks are the exception, since their logic is complete there.
The results of seeds 1 to 3 are listed below in MHz.

=====  ======  ======  =====  ===========
Seed   clk_rx  clk_tx  sdram  core (stub)
=====  ======  ======  =====  ===========
1      120.8   164.6   161.1  146.0
2      128.4   162.3   152.2  147.2
3      132.9   150.3   158.2  146.0
=====  ======  ======  =====  ===========

Before the link CRCs were built as balanced XOR trees, ``clk_rx`` reached
72 to 85 MHz across the same seeds, limited by a 14-level CRC-8 chain in
the deframer.

7 Known issues
==============

- nextpnr cannot pack every SDRAM pin register that carries
  ``syn_useioff`` into its I/O cell (first ``dqm``, now ``cs_n``), so
  ``make link-pnr`` builds with ``SDRAM_FABRIC_IO`` and leaves those
  registers in the fabric.
- The LPF constrains the core clock to 105 MHz, the grade-8 figure. A
  grade-7 run must replace that line with 95 MHz in its own copy.
- The one-oscillator board requirement of section 2.3 is not yet
  confirmed by the board owner.
- In the ``SBM_RX_FWD_PLL`` build the receive sampling phase is a fixed
  PLL setting, and skew within a bit is not tracked.
- The ``make link-pnr`` figures of section 6 predate the trained
  receiver and were not run again.
