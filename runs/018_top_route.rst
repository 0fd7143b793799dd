==========================================================
Run 018: top clock tree, routing and GDS on the routed slice
==========================================================

1. Setup
========

The top ran from its floorplan to GDS on the views of the routed slice
of run 016: its LEF, and timing views at the slow, typical and fast
corners, each written in a session of its own from the slice's final
database and SPEF, with constraints read without the input driving
cell.
The same session wrote the clock insertion inside the slice at each
corner (slow: 164.9 to 205.9 ps, mean 185.6 ps, over 6,430 register and
SRAM clock pins).
The flow ran as make stages (``make final-top``) on 8 threads in
``build/ormara_mc/routed``; the placement on the placed slice's abstract
stays in ``build/ormara_mc/flow`` for CI.

The stage times are given in the table below.

.. table:: Stage times

   ==================================================  ==========
   Stage                                               Wall time
   ==================================================  ==========
   Floorplan, macros, taps and grid                    6 s
   Placement, resizing and legalization                16 s
   Clock tree, balancing and repair                    21 s
   Global route with repair                            11 s
   Detailed route, hold repair and second route        15 s
   Fill, final report and GDS merge                    25 s
   ==================================================  ==========

2. Clock tree
=============

The trunk and H-tree are built by script before the tree builder runs.
Seven buffers (BUFx16f, SLVT) about 73 um apart run from the clock pin
up the west strip and along the spine to the centre at (291.3, 150.7)
um, and three levels of the H-tree reach the eight slice pins, each
four buffers and 230 um of wire from the centre.
A tap at the centre takes the top's 652 directly clocked sinks, 137 of
them clock gates.

In the first try the builder got the tap's net and every net behind a
gate in one call.
It built the tap's tree first and the gated trees after it, each 60 to
90 ps deep behind its gate, so the top's registers spread from 376.8
to 512.4 ps.
Given the tap's net alone, it left the gated nets without trees (slews
up to 876 ps).
The gated nets are now built first, in a call of their own, and the
tap's tree after them, so that the builder counts the time behind each
gate.
The top's registers then spread over 24.5 ps, and one buffer ahead of
the tap centred them on the slices' window.

.. code-block:: text

   before   slices 462.9 to 504.5 ps, top 439.8 to 464.3 ps, all 439.8 to 504.5 ps (spread 64.8)
   buffer 0 ahead of the top: shift 31.7 ps to 5.8 ps
   after    slices 462.0 to 503.6 ps, top 464.7 to 489.2 ps, all 462.0 to 503.6 ps (spread 41.6)

These figures use placement estimates at the slow corner with clock
wires at M5's resistance.

3. Routing
==========

Global route left 25 GCell edges over their adjusted capacity, all with
free tracks, and 16 after the repair of the global-route stage.
The tightest spot lies at the north slices' pin edge near the centre
channel, at (248.5, 172.1) um.
Detailed route ended with no violation, and hold was repaired again on
the extracted wires (1,249 buffers).
The congestion map below shows the spine's centre as the densest
region; the slices read as full because their LEF blocks M1 to M6.

.. code-block:: text

   [INFO GRT-9038] Overflow: 25 tracks on 25 gcell edges, 0 edges short of tracks.
   Total         10383599       1092060           10.52%             3 /  0 / 25
   [INFO GRT-9010] 16 gcell edges exceed the adjusted capacity by 16 tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.

.. image:: img/018_top_route_rudy.png
   :width: 600
   :alt: Estimated routing demand of the top

The flow's figures at each stage are compared in the table below.

.. table:: Top timing by stage

   ==============================  ============  ============  ============
   Figure                          Clock tree    Global route  Final
   ==============================  ============  ============  ============
   Setup WNS, slow (ps)            +4.1          +91.0         +114.5
   TNS, slow (ps)                  0             0             0
   Hold WNS, fast (ps)             +10.0         +9.9          +12.8
   Hold buffers inserted           1,253         3,795         1,249
   ==============================  ============  ============  ============

The clock-tree stage's worst setup path runs from core_rst_n through the
test-mode bypass and the port gating into the AXI write-response valid
register, behind six wire repeaters from the southwest corner; the
global-route repair resized its cells to +59 ps.

4. Layout
=========

The final layout holds 47,695 instances before fill (12,395 taps and
the eight slices among them), and 188,962 fill cells.

.. image:: img/018_top_route.png
   :width: 600
   :alt: The routed top

The picture shows the top's signal wires: the spine between the two
rows of slices, the host bus entering through the north row's centre
channel, the AXI4 ports on the east edge, the ring on the west edge, and the clock,
reset and scan pins at the southwest corner.

5. Open
=======

- The 3,795 hold buffers at global route come mostly from scan paths and
  from the clock derates on the long paths below the tap, which the
  common-path credit does not remove; they were not analysed further.
- The trunk and H-tree nets carry a double-width rule, but the router
  wrote 1,216 um of them as taper near pins.
