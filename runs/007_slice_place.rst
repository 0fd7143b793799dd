==================================================
Run 007 to 009: slice outline for the 2:1 top die
==================================================

1. Outline
==========

The top's die is a 2:1 rectangle over two rows of four slices of width w
and height h, with 10 um channels c, 8 um north and south margins m, a
20 um west strip and a 40 um east strip.
Its width and height then give

.. code-block:: text

   4 w + 3 c + west + east = 2 (2 h + 2 m + spine)
   spine = 2 (w - h) + 29

so a 45 um spine needs w = h + 8 um.
The slice core keeps the same offset inside its 1.08 um margin.
With the standard-cell area A of the netlist entering placement (scan
flops counted at their scan size) and the SRAM footprints M, 54% starting
utilization gives

.. code-block:: text

   h_c (h_c + 8) = M + A / 0.54
   A = 4178.9 um2, M = 7110.2 um2  ->  h_c = 117.99 um (rounded up to a row)

The outline is therefore 128.15 by 120.15 um (core 125.99 by 117.99 um)
in place of the fixed 116 um width of run 005.
The floorplan check reads 53.88% starting utilization and 75.94% with the
SRAMs.

2. Setup
========

All three runs placed the slice netlist of commit 2eaa1bf (22,288 cells,
6,424 scan flops) through global placement on 8 threads.
Run 007 used the slice SDC of commit 05064bd, and runs 008 and 009 the
SDC of commit 0bde0c2, which gives the fill and write-response inputs 70%
of the period outside the slice.

The macro row is 5 x 16.72 = 83.6 um wide and the core 125.99 um, which
leaves 42.39 um for channels.
The outer channel serves D0 alone and keeps 10.08 um.
The two shared channels each face two SRAMs, with twice the pins, mouth
nets and hold buffers, and take 16.15 um each.
Three equal channels of 14.13 um, tried once with the memory-input
budget of run 008 on the unlegalized trial route, gave 28 overflowing
GCells against 25 for this split.

The trial route of run 007 routed the placement as global placement left
it.
From run 008 on the placement review legalizes a copy first, because
about 110 cells of every run still lay over macros after global placement,
where the router counted wires that legalization then moves.
For the slice this is the harder reading, since legalization packs those
cells at the channel edges.

3. Cause
========

With the kit's orientation every SRAM has its read data in the lowest
37 um of its pin edge.
The read merge of the four ways then stands at the foot of the channels
and crosses the SRAMs on M6, the only horizontal layer over them.
The legalized trial route of run 008 reported 76 of its 106 overflowing
GCells on M6 over the foot of D1 and D2:

.. code-block:: text

   M6     240359   116971   48.67%   1 / 0 /  76
   Total 1272282   587385   46.17%   3 / 2 / 106
   [INFO GRT-9011] Tightest area (101.5, 11.4) (103.7, 13.7) um: 114% of what
   detailed routing can fill; 5.4% of the die is above 100%.

Of the nets with pins on both sides of an SRAM below the row top, 525
cross D1 and 408 the tag SRAM.
Over D1 they are mostly the tag read data bound for the migration
engine's line-address register at the foot of the outer channel, and D0's
read data bound for the way merge in the second channel.

4. Fix
======

Run 009 flips the row vertically: D0, the tag SRAM and D3 stand in MX and
D1 and D2 in R180, which keeps every pin edge facing its channel and puts
the read data at the top of the channel.
A soft blockage over the top 10 um of each channel and the first 4 um of
the band keeps cells out of the mouths, so the merge of the ways moves
into the band, where wires between channels have M2, M4 and M6.
The flip alone, with the mouth blockage only above the row, cut the nets
crossing D1 from 525 to 370 and those crossing the tag SRAM from 408 to
248.

Global placement moves by 1 to 3% of the period and by tens of overflowing
GCells from one seed to the next, so the candidate floorplans were each
placed with seeds 1 to 3 before one was chosen.
The committed flow keeps the default seed 1.
The table below gives the legalized trial-route overflow of each draw.

.. table:: Overflowing GCells by floorplan and seed

   ============================================  ======  ======  ======
   Floorplan                                     Seed 1  Seed 2  Seed 3
   ============================================  ======  ======  ======
   R0 and MY, channels 10/16/16 (run 008)        106     61      43
   Flipped, mouth blockage above the row         78      28      67
   Flipped, channels 10/14/18                    45      56      65
   Flipped, channel tops blocked (run 009)       43      12      31
   ============================================  ======  ======  ======

5. Results
==========

The figures are given in the table below.
Setup is at the slow corner and hold at the fast corner, with ideal
clocks and placement parasitics.

.. table:: Slice after global placement

   ==========================  ========  ========  ========
   Figure                      Run 007   Run 008   Run 009
   ==========================  ========  ========  ========
   Setup WNS (ps)              +66.7     +82.0     +67.1
   TNS (ps)                    0         0         0
   Hold WNS (ps)               -0.3      +0.2      -6.5
   Trial-route overflow        5         106       43
   Trial route legalized       no        yes       yes
   Cell area (um2)             4484.4    4478.8    4447.2
   ==========================  ========  ========  ========

The trial route of run 009 reported the lines below.

.. code-block:: text

   M3    284896   158351   55.58%   0 / 1 /  8
   M6    240359   109417   45.52%   1 / 0 /  8
   Total 1272178  574115   45.13%   5 / 2 / 43
   [INFO GRT-9011] Tightest area (45.6, 53.6) (47.9, 55.9) um: 112% of what
   detailed routing can fill; 4.5% of the die is above 100%.

The worst setup path runs from the remap register through 13 cells into
the scheduler's request_room flag.
The two SRAM paths of the plan meet with margin, as the table below shows.

.. table:: SRAM paths in run 009

   ==========================================  ==========
   Path                                        Slack (ps)
   ==========================================  ==========
   Colour-table read to tag SRAM address       +321.8
   Tag SRAM read to the compare register       +197.0
   Compare register to D0 address              +176.8
   ==========================================  ==========

The worst hold paths end on D0's address from the compare register
(-6.5 ps with ideal clocks, against the SRAM's 50 ps), which is left to
hold repair after the clock tree.
The floorplan check passed all five items, the flow check was clean and
the placed netlist was proved equal to the RTL.

.. image:: img/009_slice_place.png

.. image:: img/009_slice_place_rudy.png

6. Not met and not run
======================

The trial route of run 009 still overflows in 43 GCells, by one or two
tracks each, at the mouth of the middle channel and along D2's pin edge,
so the target of no overflow is not met.
The remaining demand is the 128-bit write data and the read data of four
ways that the RTL sends to SRAMs in three channels, and the M3 tracks of
the channels that carry them to the band.
Run 015 takes this placement through the clock tree and global route,
and a detailed route of it finished with no violation.
