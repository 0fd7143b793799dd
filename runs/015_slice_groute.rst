=====================================
Run 015: slice clock tree and routing
=====================================

1. Setup
========

The placement of run 009 went on through repair, detailed placement,
clock tree synthesis and global route on 8 threads, with the slice SDC of
commit 0bde0c2.
After the tree is built the constraints are read again with the tree
marked as built, so that the port budgets count from the mean clock
arrival, and setup and hold are then repaired with a hold margin of
10 ps.
The tree is built with a skew limit of 45 ps, below the plan's 60 ps,
because the builder counts a reserve for routing in that limit.

Insertion delay and skew are read at the slow corner without derates,
from the clock pin to every register and SRAM clock pin (6,430 sinks),
with placement parasitics after the tree and global-route parasitics
after routing.

2. Cause and fix
================

The plan allows the slice's tree at most 250 ps of insertion and 60 ps of
skew.
The builder's own choice of RVT buffers reached 302.7 ps after the tree,
through a root buffer and up to six levels below it.
A tree of LVT buffers came to 233.1 ps after the tree but 265.7 ps at
global route, where the clock wires run longer than estimated.
The committed tree uses SLVT buffers (489 cells, under 2% of the slice's
instances), which reach 242.1 ps at global route.

.. table:: Tree by buffer flavour, slow corner

   ==========================  ==========  ==========  ==========
   Figure                      RVT         LVT         SLVT
   ==========================  ==========  ==========  ==========
   Tree buffers                559         538         489
   Insertion after tree (ps)   302.7       233.1       203.5
   Skew after tree (ps)        29.6        29.0        25.8
   Insertion at route (ps)     not run     265.7       242.1
   Skew at route (ps)          not run     51.2        58.3
   ==========================  ==========  ==========  ==========

The builder reported the tree below.

.. code-block:: text

   [INFO CTS-0901]  Latency 177.4 - 203.4 ps, skew 26.0 ps, largest slew at
   a register 45.3 ps, wire 28702 um
   [WARNING CTS-0912] The tree of core_clk has a skew of 25.8 ps, and routing
   may add 25.8 ps. That passes -max_skew.

At global route the earliest sinks are the response queue's data
registers near the clock pin and the latest are registers of buffer
entry 9.

3. Results
==========

The figures after global route are given in the table below.

.. table:: Slice after global route

   ==============================  =============
   Figure                          Run 015
   ==============================  =============
   Setup WNS, slow (ps)            +54.0
   TNS (ps)                        0
   Hold WNS, fast (ps)             +10.1
   Insertion delay (ps)            242.1
   Skew (ps)                       58.3
   Global-route overflow           61
   Standard-cell area (um2)        5090.8
   Utilization with SRAMs          82%
   ==============================  =============

The global router reported the lines below after its own repairs.

.. code-block:: text

   Total   1271895   590035   46.39%   5 / 2 / 61
   [INFO GRT-9010] 53 gcell edges exceed the adjusted capacity by 54 tracks;
   all have free tracks.

Hold repair inserted 3,701 buffers after the tree and 1,906 after global
route.
Of these 5,607, 3,530 drive a scan input and 1,460 another hold buffer,
so most lie on scan shift paths from one register's QN to the next one's
SI, which the tree's skew makes fast.
That raised the standard-cell area from 4,447 to 5,091 um2.
The worst setup path at global route runs from the buffer state into the
input queue's head pointer (+54.0 ps), and the SRAM address paths from
the compare register follow at +56.9 ps.

.. image:: img/015_slice_groute_rudy.png

4. Detailed route
=================

To see whether the overflow of the global route is real, the flow's
detailed-route stage was run once on this result, outside the make rules.
It finished with no violation, and the wiring check found no fault, as
the lines below show.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 342823 um.
   [INFO DRT-9905] check_wiring: 0 faults.

With parasitics extracted by the platform's rules the figures are those
in the table below, before any repair after routing.

.. table:: Slice after the detailed route, extracted

   ==============================  =============
   Figure                          Value
   ==============================  =============
   Setup WNS, slow (ps)            +128.8
   Hold WNS, fast (ps)             -27.2
   Insertion delay (ps)            145.2
   Skew (ps)                       42.6
   ==============================  =============

The global route's estimate of the clock wires is therefore pessimistic,
and hold is left to a repair after routing.

5. Not met and not run
======================

The global route still exceeds its adjusted capacity at 53 GCell edges
by one or two tracks each, in the places that the trial route of run 009
showed, although the detailed route cleared them.
The skew at global route (58.3 ps) lies within 2 ps of the plan's limit.
Re-stitching the chains after the tree by clock leaf, which would spare
most of the hold buffers, was not tried.
Hold repair after routing and sign-off timing were not run, and the
detailed route is not yet a stage of the make rules.
