=========================================
Run 010 to 014: top on the 2:1 plan die
=========================================

1. Setup
========

The top netlist of commit 2eaa1bf (16,095 cells) ran through global
placement on 8 threads, with the eight slices as blocks from the abstract
of the placed slice of run 009.
With the slice outline of 128.15 by 120.15 um, the plan's strips of 20
and 40 um, 10 um channels and 8 um margins give a die of 602.6 by
301.3 um and a spine of 45.0 um, in place of the 653.6 by 326.8 um die
and 53.2 and 106.4 um strips of run 006.
Run 010 used a draft of the top SDC of commit db247fd, which constrains
the resets and test pins, and runs 011 to 014 the SDC of commit 0bde0c2.
From run 011 on the trial route runs on a legalized copy of the
placement, since about 110 repair buffers of every run still lay over
slices after global placement, where no horizontal layer exists.

2. Causes and fixes
===================

In run 010 the 164 request and response pins were spread over 50 um of
the north edge around the centre channel of the north row.
Slices leave only M7 to cross them, so the wires from the pins above
slice 6 came down on M7 beside the channel, where the power straps leave
one to six tracks in a GCell:

.. code-block:: text

   M7     2934813    71791    2.45%   0 / 1 / 41
   Total 10387536  1036323    9.98%   3 / 2 / 59

Run 011 places those pins within the channel's own 9 um, on M3, M5 and
M7, so that their wires run down the channel.
On the trial route of run 010 this read 93 overflowing GCells, most of
them on M7 beside the foot of the channel, where repair buffers still lay
over the slices; on the legalized copy it reads 18.
Two further changes were tried there and dropped.
A soft blockage over the whole channel crowded the 164 port buffers at
its head beside the pins (193 overflowing GCells), and dropping the port
buffers as well still left 180 and put the gated AXI4 valids 30 ps short.

The legalized trial route of run 011 then overflowed only in the spine
centre, where the steering and landing buffers stood at 46% density in
a 40 um stretch while most of the spine held under 10%.
Run 012 lowers the placement density from 0.5 to 0.3.
Run 013 adds a soft blockage 10 um deep and 30 um wide where the host
wires leave the channel and turn along the spine, so that the turn keeps
its horizontal tracks.
Run 014 writes the slice abstract at all three corners, so that the top
times hold on the slice's fast view instead of its slow one.

Global placement moves by tens of picoseconds and several overflowing
GCells from one seed to the next, so density and blockage were each
judged on seeds 1 to 3, as the table below shows.
The committed flow keeps seed 1.

.. table:: Legalized trial-route overflow and setup WNS by seed

   ====================================  =============  =============  =============
   Floorplan                             Seed 1         Seed 2         Seed 3
   ====================================  =============  =============  =============
   Density 0.5 (run 011)                 18, +91.0      11, +120.4     14, +90.3
   Density 0.3                           10, +126.2     5, +67.9       2, +35.6
   Density 0.3, run 009 abstract         8, -46.0       12, -19.1      7, +62.6
   Density 0.3 and turn blockage         3, -11.1       2, +12.5       8, +63.8
   ====================================  =============  =============  =============

The first two rows used the abstract of an earlier slice placement, and
the last two that of run 009.

3. Results
==========

The figures are given in the table below, setup at the slow corner and
hold at the fast corner, with ideal clocks and placement parasitics.

.. table:: Top after global placement

   ======================  ========  ========  ========  ========  ========
   Figure                  Run 010   Run 011   Run 012   Run 013   Run 014
   ======================  ========  ========  ========  ========  ========
   Setup WNS (ps)          +108.4    +91.0     -46.0     -11.1     +102.1
   TNS (ps)                0         0         -1400.1   -11.1     0
   Hold WNS (ps)           +7.4      +9.8      +7.2      +10.8     +10.5
   Trial-route overflow    59        18        8         3         1
   Trial route legalized   no        yes       yes       yes       yes
   Cell area (um2)         4091.0    4087.7    4090.1    4090.4    4086.9
   ======================  ========  ========  ========  ========  ========

The flow check was clean in every run, and the floorplan check of the top
passed all five items on run 014.
The trial route of run 014 reported the lines below.

.. code-block:: text

   M4     1518733   324249   21.35%   1 / 0 / 1
   Total 10383901  1068879   10.29%   1 / 0 / 1
   [INFO GRT-9011] Tightest area (242.8, 172.1) (245.1, 174.4) um: 100% of
   what detailed routing can fill; 0.0% of the die is above 100%.

The early sign-off of run 014, on its placed DEF with the slice views of
the placed slice at all three corners, passed lock, placement (taps),
constrained, exceptions and sdc.

4. Worst paths
==============

The worst setup paths of runs 012 to 014 are listed in the table below,
with their logic depth in cells other than buffers.

.. table:: Worst top paths

   ===============================  ==========================  ===========  =====  ===========================
   Start                            End                         Slack (ps)   Depth  Cause
   ===============================  ==========================  ===========  =====  ===========================
   core_rst_n                       u_axi_manager.wberr_line    -46.0 (012)  10     reset through the test-mode
                                                                +304.4 (014)        bypass and port_enable
   u_axi_manager.u_read_chain       the same register           -11.1 (013)  7      AO32x1 driving 29 fF with a
   .stage_ready[1]                                                                  461 ps slew
   u_reset_tree.clear_done          axi_arvalid                 +102.1 (014) 2      one flag for the north and
                                                                                    east port gates
   ===============================  ==========================  ===========  =====  ===========================

The first path starts at the southwest pin, reaches the reset synchronizer
in the spine after about 460 ps of wire and then passes the bypass mux,
the port_enable gate, the ring-access refusal of config_regs and the
clear-on-read of the write-back error register before it ends on the
capture enable of wberr_line.
It exists only with test_mode high, where the SDC bounds it to one core
period.
Its slack swings with the placement, so it needs an RTL change rather
than a floorplan one: config_regs should refuse ring accesses on the
registered reset and clear-done state instead of port_enable, which
carries the asynchronous reset for the pins, so that the path starts at
a register.

The second path is a weak cell that global placement leaves unsized and
the repair after placement takes up.
The third meets with 102 ps and needs no change.

.. image:: img/014_top_place_rudy.png

The spine centre of run 014 is shown below with the host channel and the
blockage at its turn.

.. image:: img/014_top_place_centre.png

5. Not met and not run
======================

One GCell of run 014 still overflows by one track on M4 in the spine
below slice 6, so the target of no overflow is not quite met.
All timing rests on ideal clocks and on the slice's placement abstract,
whose views have ideal clocks and placement wires.
Clock tree, routing and the bump model for IR drop were not run at the
top.
