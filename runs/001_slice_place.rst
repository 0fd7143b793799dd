==============================================
Run 001 to 003: slice through global placement
==============================================

1. Setup
========

The slice ran from its synthesized netlist through floorplan, macro and
pin placement, taps, power grid, scan swap, stitching and global
placement, on 8 threads.
Timing was read at the slow corner for setup and the fast corner for
hold, with ideal clocks and placement parasitics, from the implementation
SDC of the slice.
Overflow is that of a trial global route on M2 to M6 after placement.

The runs are listed in the table below.

.. table:: Runs

   ===  =======================  ======  ===================  ===========================
   Run  RTL                      Cells   Outline (um)         Channel mouths
   ===  =======================  ======  ===================  ===========================
   001  first slice netlist      16,751  116.00 x 116.91      partial blockage, 50%
   002  commit b5b596b           21,654  116.00 x 131.22      partial blockage, 50%
   003  commit b5b596b           21,654  116.00 x 131.22      soft blockage
   ===  =======================  ======  ===================  ===========================

2. Results
==========

The figures of each run are given in the table below.
Slack is positive where met.

.. table:: Figures after global placement

   ===  ==========  ====  ==========  ========  ==========  ===========
   Run  Setup slow  TNS   Hold fast   Overflow  Cell area   Starting
        (ps)        (ps)  (ps)                  (um2)       utilization
   ===  ==========  ====  ==========  ========  ==========  ===========
   001  65.1        0     2.5         119       3440.5      53.89%
   002  66.0        0     6.2         13        4383.2      54.08%
   003  70.3        0     5.2         10        4373.7      54.08%
   ===  ==========  ====  ==========  ========  ==========  ===========

Run 003 placed 6,281 scan flops on two chains of 3,141 and 3,140, and
the floorplan check passed every item.
The trial route of run 003 reported the lines below.

.. code-block:: text

   Total   1248592   524802   42.03%   2 / 2 / 10
   [INFO GRT-9011] Tightest area (17.1, 65.0) (19.4, 67.3) um: 119% of what
   detailed routing can fill; 1.2% of the die is above 100%.

3. Worst paths
==============

The worst setup path of run 003 runs from the remap register to the set
lock table, through 21 cells.

.. code-block:: text

   Startpoint: u_color_remap.remap_q[41]$_DFF_P_
   Endpoint:   u_lock_table.g_record[3].stored_row[89]$_DFF_P_
       19   21.3  176.1  168.7  278.5 ^ rebuffer947/Y (INVx2_ASAP7_75t_L)
        4    8.7  148.7  108.8  923.9 ^ _34666_/Y (OAI21x1_ASAP7_75t_R)
        4    9.8  158.3  140.9 1064.8 ^ _34761_/Y (AO32x1_ASAP7_75t_R)
                             70.3   slack (MET)

The paths at the SRAM pins are listed in the table below.
The two that the plan names as risks, the colour-table read through the
set add into the tag SRAM address and the tag read through the compare,
both meet with margin.

.. table:: SRAM paths in run 003

   ==================================================  ===========
   Path                                                Slack (ps)
   ==================================================  ===========
   Colour-table read to tag SRAM address               317.2
   Way register to data SRAM address                   904.9
   Tag SRAM read to scheduler move_room (26 cells)     84.5
   Buffer state to colour-table SRAM (21 cells)        152.7
   Scheduler issue register to tag SRAM write data     157.2
   ==================================================  ===========

The worst hold path ends on a data SRAM address (5.2 ps), since the kit's
SRAM asks 50 ps of hold.
Hold buffers for the SRAM inputs will go into the channels, which keep
room for them.

4. Diagnosis and fix
====================

The slice grew from 16,751 to 21,654 cells between runs 001 and 002, so
the outline was derived again from the netlist entering placement.
It now stands at 116.00 by 131.22 um against the plan's estimate of
116 by 108 um, and the top's die grows with it.

Run 002 used partial blockages at the three channel mouths.
The legality check of the placement review found the taps and end caps of
the channel rows under them:

.. code-block:: text

   [WARNING DPL-9532] 232 of them are fixed and lie under a placement
   blockage, first PHY_EDGE_ROW_281_1_Right_280.

The flow check stopped on it, as an illegal fixed cell.
Run 003 made the mouth blockages soft, which keeps the global placer out
of them and leaves the rows and their taps legal.
Setup improved by 4.3 ps and the trial route's overflow fell from 13 to 10.

An earlier trial of the power grid showed rails beside the macro row
with no via up (PDN-0257), because the SRAM grid's halo cut the M5 straps
short of the first row above the macros.
The SRAM grid now has no halo, and the rows keep their own 1 um halo.

The tightest routing area lies over D0, where horizontal wires can only
use M6 between the power straps.
It holds 1.2% of the die and needs no change at this stage.

5. Picture
==========

The placement of run 003 is shown below, north up, with the spine edge
at the top.
The soft blockages leave the channel mouths free.

.. image:: img/003_slice_place.png

The estimated routing demand of the same placement is shown below.
The SRAMs read high because they block M1 to M4.

.. image:: img/003_slice_place_rudy.png

6. Checks and what was not run
==============================

Each check of this flow was seen to fail once on a bad input:

- the flow check on run 002 (DPL-9532),
- the floorplan check on a copy of the placed DEF with the tag SRAM
  flipped and scan_in[0] moved to the south edge,
- the equivalence check on a copy of the placed netlist with one AND2
  cell changed to OR2 (NOT-EQUIVALENT, exit 1),
- the SRAM view check on the kit's own views.

The placed netlist of run 003 was proved equal to its RTL, with an x of
the reference free to take any value, because the fill and flush buffer
reads past its 12 entries with a 4-bit index (SV-276).
The early sign-off of run 003 passed lock, placement (taps), exceptions,
constrained and sdc.
It ran in a copy of the checkout, since the checkout held two lists of
open items at the time.

Clock tree, routing and detailed placement were not run, so there is no
DRC count, and all slack here comes from ideal clocks.
