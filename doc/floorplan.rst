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
(4) of release 1.0 (round N, 89829e6), which meets every clock.

===================  ======  ======  ====  =======  =====  ======
Unit                 Logic   FF      BRAM  x box    y box  Centre
===================  ======  ======  ====  =======  =====  ======
CTU store            788     1,618   40    10-57    37-75  30,64
SDRAM channel A      1,467   1,551   6     53-124   2-84   97,25
SDRAM channel B      1,469   1,551   6     72-124   78-93  108,88
clocks and resets    47      34      0     49-120   36-53  83,42
collector            1,856   1,777   4     88-114   21-49  102,37
collocated loader    329     282     8     96-113   62-81  103,70
core glue            559     416     0     63-75    75-90  69,85
costing glue         271     260     0     92-124   35-69  111,60
derivation engine 0  9,924   7,447   4     13-111   2-78   62,16
derivation engine 1  9,882   7,453   4     57-91    12-76  74,41
lane 0               1,890   2,593   0     2-106    14-67  25,40
lane 1               1,882   2,590   0     29-104   16-60  54,33
lane 2               1,886   2,603   0     3-104    25-72  42,51
lane 3               1,886   2,588   0     13-112   9-59   59,33
lane 4               1,880   2,595   0     2-114    7-69   27,30
lane 5               1,871   2,589   0     21-117   19-60  54,37
lane 6               1,992   2,595   0     4-107    20-80  32,53
link receiver        3,915   1,764   4     3-61     78-93  33,85
link transmitter     1,619   620     2     114-124  8-29   119,18
other                0       0       0     -        -      -
parser               1,899   2,238   0     59-106   57-92  74,72
register file        172     188     0     64-72    81-89  68,85
scheduler            3,263   2,936   0     13-112   14-91  77,46
store manager        3,567   1,669   0     82-122   62-87  103,74
window cache 0       8,022   6,379   36    14-114   52-92  52,73
window cache 1       8,057   6,750   36    8-123    31-74  47,46
total                70,393  63,086  150
===================  ======  ======  ====  =======  =====  ======

The grade-7 table comes from the routed netlist of seed 2 of round R
(f5736ef), the first grade-7 placement that routed since round N, and
the first of the image with the lanes' delay lines in distributed RAM. It meets the
core clock at 95.06 MHz and misses the sdram clock by 0.190 ns on 3
endpoints (README, known issue 2). Its lanes have about 310 flip-flops
fewer than round N's.

===================  ======  ======  ====  =======  =====  ======
Unit                 Logic   FF      BRAM  x box    y box  Centre
===================  ======  ======  ====  =======  =====  ======
CTU store            798     1,618   40    46-96    23-50  77,44
SDRAM channel A      1,408   1,552   6     57-124   2-86   94,26
SDRAM channel B      1,407   1,552   6     66-124   69-93  108,84
clocks and resets    41      34      0     75-122   38-88  97,47
collector            1,982   1,872   4     87-118   25-61  107,40
collocated loader    323     282     8     83-103   19-81  92,45
core glue            665     538     0     57-101   73-86  66,79
costing glue         169     177     0     69-112   28-76  94,59
derivation engine 0  9,577   7,447   4     51-113   3-78   79,17
derivation engine 1  9,536   7,453   4     3-75     3-74   26,21
lane 0               1,693   2,283   0     11-101   25-57  64,39
lane 1               1,689   2,277   0     22-102   29-74  59,49
lane 2               1,694   2,283   0     26-112   35-61  76,48
lane 3               1,685   2,277   0     28-114   33-76  62,53
lane 4               1,690   2,295   0     5-108    18-59  57,39
lane 5               1,684   2,281   0     23-115   17-75  62,43
lane 6               1,693   2,285   0     19-116   24-61  72,43
lane 7               1,887   2,281   0     25-120   30-76  72,51
link receiver        3,676   1,764   4     4-60     79-93  36,87
link transmitter     1,609   624     2     117-124  15-47  120,30
other                0       0       0     -        -      -
parser               1,762   2,239   0     65-105   53-89  77,69
register file        90      104     0     57-67    75-85  62,79
scheduler            3,327   3,035   0     18-103   25-91  74,51
store manager        3,452   1,669   0     80-123   47-86  107,63
window cache 0       7,558   6,211   36    4-102    32-88  42,58
window cache 1       7,772   6,960   36    6-114    61-92  46,78
total                68,867  63,393  150
===================  ======  ======  ====  =======  =====  ======

The two grades place the large units differently. On grade 8,
derivation engine 0 fills the top of the die and engine 1 the middle,
the two window caches lie across the left and lower half, the lanes
spread over the left and middle, and the CTU store sits on the left.
On grade 7 in round R, the two derivation engines take the top of the
die side by side, the lanes the middle band, and the caches the left
and lower half.
On both, the collector, the collocated loader and the store manager
keep to the right, the parser and register file to the lower middle,
the transmitter to its pins in the upper-right corner and the receiver
to its pins in the lower-left corner. The lane and cache boxes overlap
widely, because the static placer spreads their cells to meet its
density target. Each SDRAM channel's box reaches from its pins toward
the store manager. In rounds L and M channel A's calibration sequencer
was placed partly near its pins and partly far below them; round N's
misses on the other seeds are recorded in ``runs/pnr_full_seventh.md``.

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

The same set holds the block RAM of each window cache in two block RAM
rows within columns 2 to 60: list 0's 36 banks in rows 22 and 46, list
1's in rows 70 and 82. The die has block RAM in rows 22, 46, 70 and 82
(52 sites each) and multipliers in rows 10, 34 and 58. A cache reads all
36 banks on both ports every clock (576 bits to its rotators), writes
288 bits of fill data to all of them and sends each bank column and row
its address part, so its logic gathers around its banks, and the size
of that area sets how much of the traffic one band of rows has to carry.

The forms below were placed and routed in the ninth and tenth
full-size runs (``runs/pnr_full_ninth.md``, ``runs/pnr_full_tenth.md``),
and ``flow/wire_demand.py`` gave each placement's wire-demand estimate. Without bank boxes the placer spread
both caches' banks over rows 22, 46 and 70 and stacked both caches'
fill buffers, rotators and lane ports in one area of the upper left,
the only hot spot of router2's congestion map, and no seed routed
(``runs/pnr_full_ninth.md``). With each cache's banks in a row of its
own (list 0 in row 22, list 1 in rows 70 and 82) the caches separated,
but list 0's banks spanned 85 columns and its traffic ran along a band
a few rows high, where the estimate peaked (178.2 on seed 4). In two
rows on the left half the peak is 136.7 and no cache net leads the
hottest tiles; list 1 on the right half instead gave 152.2. With the
committed form all four grade-8 seeds routed, in 80 to 122 minutes, and
three of them met every clock; with one row no seed had finished in up
to 74 minutes of routing, and two had stalled at their first arcs. Each
bank box holds 108 cells; boxes over each cache's whole logic (about
15,000 cells) did not finish strict legalisation in 30 to 49 minutes.

Regions for the control units were tried in the third and fourth
full-size runs (five boxes, then four looser ones) and did not legalise
within 20 minutes, so they were dropped. The static placer keeps most
control units within a third of the die, but it split channel A's
calibration sequencer in round L (section 2). On round Q's grade-7
netlist the HeAP placer ran out of legalisation attempts ("Unable to
find legal placement") with the regions and without them, as did the
static placer without them, so the regions are not what limits grade 7,
and both grades use the static placer.

4 Utilization
=============

The table below gives the device resources of grade-8 seed 4 of
release 1.0 (89829e6) and of grade-7 seed 2 of round R (f5736ef), out
of 83,640 logic cells and flip-flops, 10,455 RAM write ports, 208 block
RAMs, 156 multipliers, 4 PLLs, 365 I/O, 224 IOLOGIC and 141 SIOLOGIC.
Specification, section 8.6, gives the grade-8 figures of round Q.

============  ============  =============  ============  =============
Resource      Grade 8 used  Grade 8 share  Grade 7 used  Grade 7 share
============  ============  =============  ============  =============
TRELLIS_COMB  69,814        83 %           68,188        81 %
TRELLIS_FF    63,086        75 %           63,393        75 %
TRELLIS_RAMW  579           5 %            679           6 %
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
release 1.0 record is grade-8 seed 4 and that of the eighth run's
record grade-7 seed 2 of round R.
