.. ------------------------------------------------------------------
.. floorplan.rst : unit placement on the die, both grades
.. ------------------------------------------------------------------

======================================
Subblock-Merge Coprocessor: Floorplan
======================================

1 Die and fixed sites
=====================

The LFE5U-85F in CABGA554 has a grid of 126 by 95 tiles. The pins fix
where the design meets the die: SDRAM channel A along the top edge
(banks 0 and 1), channel B in the lower-right corner (banks 3 and 4),
the inbound link on the lower left (bank 6) and the outbound link on
the upper right (bank 2) (Pins, Clocks and Resets, section 1). The four
PLLs are fixed as well, one in each corner, as listed below.

========  =======================  ==================================
PLL       Clocks                   Fed from
========  =======================  ==================================
PLL_UL0   core                     reference
PLL_LR0   sdram, capture A and B   reference
PLL_LL0   rx edge and word clocks  reference (forwarded word clock in
                                   the ``SBM_RX_FWD_PLL`` build)
PLL_UR0   tx edge and word clocks  reference
========  =======================  ==================================

Everything else is placed by nextpnr-ecp5's static placer, with the one
set of placement regions of section 3.

2 Where the units land
======================

The tables below give each unit's logic cells (TRELLIS_COMB, with the
write ports of distributed RAM), flip-flops and block RAMs, the tile
box that holds 90 % of its logic cells (5th to 95th percentile on each
axis, x from the left edge, y from the top) and the centre of its logic
cells. They were written by ``flow/unit_map.py --rst``, which also fails
a run where more than 2 % of the logic matches no unit.

The grade-8 table comes from the routed netlist of the committed seed
(4) of round M at dbb718d, which misses the sdram clock in channel A's
calibration sequencer (README, known issue 1).

===================  ======  ======  ====  =======  =====  ======
Unit                 Logic   FF      BRAM  x box    y box  Centre
===================  ======  ======  ====  =======  =====  ======
CTU store            788     1,618   40    40-89    30-76  69,67
SDRAM channel A      1,555   1,549   6     48-124   2-84   101,39
SDRAM channel B      1,468   1,549   6     79-124   69-93  110,86
clocks and resets    47      34      0     41-121   45-69  79,50
collector            1,856   1,777   4     58-111   21-36  92,27
collocated loader    331     282     8     95-119   44-78  109,57
core glue            626     495     0     68-79    80-91  73,86
costing glue         265     256     0     94-123   33-66  111,56
derivation engine 0  9,915   7,447   4     36-113   2-75   80,16
derivation engine 1  9,880   7,453   4     44-95    25-76  68,47
lane 0               1,888   2,593   0     15-63    13-81  40,48
lane 1               1,882   2,590   0     3-62     3-56   29,30
lane 2               1,884   2,603   0     16-60    3-86   36,50
lane 3               1,889   2,588   0     5-67     3-61   35,38
lane 4               1,882   2,597   0     8-83     14-81  45,46
lane 5               1,874   2,589   0     2-85     13-61  37,37
lane 6               1,990   2,593   0     20-86    13-87  46,54
link receiver        3,914   1,764   4     5-65     79-93  37,88
link transmitter     1,612   624     2     113-124  3-20   118,11
other                0       0       0     -        -      -
parser               1,812   2,238   0     61-108   62-87  79,74
register file        105     109     0     65-78    83-90  71,86
scheduler            3,263   2,936   0     11-103   7-91   72,44
store manager        3,568   1,669   0     102-123  38-85  114,63
window cache 0       8,014   6,379   36    3-117    49-89  41,69
window cache 1       8,066   6,750   36    3-105    23-68  38,42
total                70,374  63,082  150
===================  ======  ======  ====  =======  =====  ======

No grade-7 run of the current design finished routing (README, known
issue 2). The grade-7 table comes from a placement without routing
(``--no-route``) of seed 2 at ea440da, whose RTL differs from the
current one only inside the SDRAM channels' calibration.

===================  ======  ======  ====  =======  =====  ======
Unit                 Logic   FF      BRAM  x box    y box  Centre
===================  ======  ======  ====  =======  =====  ======
CTU store            798     1,618   40    34-60    26-85  46,71
SDRAM channel A      1,464   1,516   6     36-124   4-84   89,44
SDRAM channel B      1,467   1,516   6     50-124   62-93  105,80
clocks and resets    47      34      0     5-120    44-67  60,53
collector            1,990   1,872   4     95-116   4-49   106,21
collocated loader    327     282     8     90-108   56-83  98,71
core glue            618     495     0     37-98    62-93  47,86
costing glue         175     177     0     83-102   50-67  93,59
derivation engine 0  10,142  7,447   4     53-112   11-84  84,32
derivation engine 1  9,869   7,453   4     54-91    40-92  69,65
lane 0               1,895   2,597   0     4-96     2-80   28,40
lane 1               1,882   2,589   0     34-97    12-62  52,41
lane 2               1,888   2,593   0     5-104    3-67   33,33
lane 3               1,885   2,597   0     35-103   12-56  58,32
lane 4               1,875   2,595   0     3-112    2-74   35,25
lane 5               1,873   2,591   0     32-117   2-59   63,18
lane 6               1,883   2,595   0     3-114    2-72   37,27
lane 7               1,819   2,589   0     38-104   17-62  64,33
link receiver        3,895   1,764   4     3-33     72-93  15,84
link transmitter     1,621   624     2     115-124  5-29   119,17
other                0       0       0     -        -      -
parser               1,797   2,238   0     42-114   64-91  65,78
register file        149     147     0     37-50    86-93  43,89
scheduler            3,401   3,035   0     31-118   4-90   81,39
store manager        3,592   1,669   0     90-122   42-74  110,57
window cache 0       8,031   6,242   36    3-106    4-80   39,33
window cache 1       8,169   6,924   36    5-111    44-86  42,64
total                72,552  65,799  150
===================  ======  ======  ====  =======  =====  ======

The placement follows the data flow on both grades. Derivation engine
0 fills the top middle and right of the die and engine 1 the middle,
with the collocated loader and the store manager on the right. The two
window caches spread over the left half, between the lanes and the
engines, and the lanes take the left. The scheduler sits in the
centre, the collector above it and the parser and CTU store below it.
The transmitter stays at its pins in the upper-right corner and the
receiver beside its pins in the lower-left corner. The lane and cache
boxes overlap widely, because the static placer spreads their cells to
meet its density target. Each SDRAM channel's box reaches from its pins
toward the store manager, and in rounds L and M channel A's calibration
sequencer was placed partly near its pins and partly far below them.

3 Placement regions
===================

One set of regions is used on both grades (``constr/sbm.floorplan``,
applied by ``flow/floorplan.py`` before placement). It holds the
DQ-side registers of each SDRAM channel beside its DQ pins: channel A's
in a strip of 66 columns along the top edge, channel B's in the
lower-right corner. nextpnr does not time the fixed-phase hops between
the sdram clock and the capture clocks, so without the boxes it placed
those registers for their timed side only, and one placement put
channel B's half-cycle output registers 55 columns from their pins.

Regions for the control units were tried in the third and fourth
full-size runs (five boxes, then four looser ones) and did not legalise
within 20 minutes, so they were dropped. The static placer keeps most
control units within a third of the die, but it split channel A's
calibration sequencer in round L (section 2). With the regions in
place, the HeAP placer stops at once on grade 7 ("Unable to find legal
placement"), so both grades use the static placer.

4 Utilization
=============

The table below gives the device resources of grade-8 seed 4 of round M
(dbb718d) and of the grade-7 placement of section 2 (ea440da), out of
83,640 logic cells and flip-flops, 10,455 RAM write ports, 208 block
RAMs, 156 multipliers, 4 PLLs, 365 I/O, 224 IOLOGIC and 141 SIOLOGIC.

============  ============  =============  ============  =============
Resource      Grade 8 used  Grade 8 share  Grade 7 used  Grade 7 share
============  ============  =============  ============  =============
TRELLIS_COMB  69,795        83 %           71,961        86 %
TRELLIS_FF    63,082        75 %           65,799        78 %
TRELLIS_RAMW  579           5 %            591           5 %
DP16KD        150           72 %           150           72 %
MULT18X18D    73            46 %           82            52 %
EHXPLLL       4             100 %          4             100 %
TRELLIS_IO    128           35 %           128           35 %
IOLOGIC       54            24 %           54            24 %
SIOLOGIC      70            49 %           70            49 %
============  ============  =============  ============  =============

The shares are those that nextpnr-ecp5 reports, rounded down.

5 Pictures
==========

Each run record under ``runs/`` carries a picture of one placement in
the colours of ``flow/placement_png.py``: window caches red, lanes
orange, derivation green, scheduler, collector and CTU store blue,
store manager and SDRAM channels purple, link cyan. The picture of the
sixth run's record is grade-8 seed 4 of round M.
