==============================================
Run 004 and 005: colour-table macro placement
==============================================

1. Setup
========

Both runs placed the slice netlist of commit c7f8a26 (22,343 cells,
6,423 scan flops) through global placement, on 8 threads, with the
review of run 001.
The slice had grown again, so the outline was derived anew at
116.00 by 132.84 um, which holds 53.80% starting utilization.

2. Cause
========

The trial route of run 004 reported its tightest area on top of the
colour-table macro, which then stood on D1 in the middle of the band:

.. code-block:: text

   [INFO GRT-9011] Tightest area (31.9, 87.8) (34.2, 90.1) um: 160% of what
   detailed routing can fill; 1.7% of the die is above 100%.

The band between the SRAM row and the pin edge carries the slice's
east-west wiring on M2, M4 and M6.
The macro blocks M1 to M4, so every wire that crosses it has to climb to
M6, which the power straps already thin out.

3. Fix
======

Run 005 moved the macro to the west end of the band, against the core
edge and halfway up the band, with its pins facing east.
It stays clear of the outer channel's mouth and sits beside the
configuration pins that write it.
The figures before and after are given in the table below.

.. table:: Colour-table macro position

   ==============================  ==========  ==========
   Figure                          Run 004     Run 005
   ==============================  ==========  ==========
   Setup, slow (ps)                56.9        67.7
   Hold, fast, ideal clocks (ps)   -2.0        -4.3
   Trial route overflow            4           2
   Tightest area                   160%        140%
   ==============================  ==========  ==========

The tightest area of run 005 lies over D0 at (25.1, 71.8) um and holds
1.6% of the die, from wires that cross the SRAM row on M6.
The colour-table read still reaches the tag SRAM address through the set
add with 280.4 ps to spare in run 005.
Run 004 was not measured on that path.

4. Paths
========

The worst setup path is still the remap register into the set lock
table, 67.7 ps at the slow corner.
The worst hold paths end on the data SRAM addresses from the compare
register, -4.3 ps with ideal clocks, against the 50 ps that the SRAM
asks.
They are left to hold repair after the clock tree, and the channels keep
room for those buffers.

.. image:: img/005_slice_place.png

.. image:: img/005_slice_place_rudy.png

5. Not run
==========

Clock tree, detailed placement and routing were not run.
The outline follows the netlist until RTL freeze, so the floorplan check
fails whenever the netlist moves by more than one point of utilization.
