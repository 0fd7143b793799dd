=====================================
Run 006: top floorplan and placement
=====================================

1. Setup
========

The top netlist of commit c7f8a26 (15,972 cells, 7,441 registers) ran
through global placement on 8 threads, with the eight slices as blocks
from the abstract of run 005.
That abstract was taken after the slice's global placement, so its timing
view has ideal clocks and placement wires.

The slice now measures 116.00 by 132.84 um against the plan's 116 by
108 um.
With the plan's 20 um and 40 um side strips the 2:1 die leaves no spine,
since 2 h + 2 m already exceeds half of the die width.
The strips were therefore widened in the plan's 1:2 share until the
spine reached 45 um, which gives the figures in the table below.

.. table:: Top outline

   ====================  ===========  ===========
   Figure                Plan         Run 006
   ====================  ===========  ===========
   Slice (um)            116 x 108    116.00 x 132.84
   Die (um)              554 x 277    653.6 x 326.8
   West, east strip      20, 40       53.2, 106.4
   Channels              10           10
   Spine                 45           45.12
   ====================  ===========  ===========

2. Results
==========

Placement legality of the slices and fixed cells was clean, and the
trial route reported the lines below.

.. code-block:: text

   M7      3437916   101406    2.95%   0 / 2 / 171
   Total  15011399  1117211    7.44%   3 / 3 / 238
   [INFO GRT-9011] Tightest area (283.9, 315.8) (286.1, 318.1) um: 148% of
   what detailed routing can fill; 0.1% of the die is above 100%.

The tightest area lies under the request and response pins, which the
north edge holds within 50 um above the centre channel of the north row.

The worst setup paths at the slow corner are listed in the table below.

.. table:: Worst top paths after global placement

   =================================  ===============  ===========  ========================
   Start                              End              Slack (ps)   Cause
   =================================  ===============  ===========  ========================
   u_slice2 (scan_out[0] of slice 2)  scan_out[4]      -159.5       scan path at the core
                                                                    period
   core_rst_n                         axi_wvalid       -29.5        reset gating across the
                                                                    die
   core_rst_n                         req_ready        -27.4        reset gating
   =================================  ===============  ===========  ========================

3. Diagnosis
============

The scan outputs of the slices run from the spine to the test pins at
the southwest corner, up to about 300 um, and the implementation SDC
times them at the core period with 40% of it outside.
In scan shift they have 10 ns.
The path needs the SDC to time the chain ports in the shift mode alone,
or a repeater register per slice, and no floorplan change helps it.

The port gating of the asynchronous reset takes core_rst_n from the
southwest corner to the AXI4 pins on the east edge, about 650 um, within
1250 ps less the 560 ps output budget.
The gate sits in the RTL, so closing this path needs either a
synchronized copy of the reset near the east strip or a budget for the
reset's assertion that the specification states.

The flow check fails on the top, because the top SDC gives scan_en,
test_mode, core_rst_n and ring_rst_n no input delay:

.. code-block:: text

   Warning: There are 4 input ports missing set_input_delay.
   Warning: There are 7598 unconstrained endpoints.

The CI runs the flow check on the slice alone, so this does not stop it.

.. image:: img/006_top_place_rudy.png

4. Not run
==========

The floorplan check covers the slice only.
Clock tree, routing and the bump model for IR drop were not run at the
top.
The top's figures rest on the slice's early abstract.
