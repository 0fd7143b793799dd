===========================
Ormara-MC integration notes
===========================

1. Hand-off
===========

Ormara-MC is delivered as one hardened block, ormara_mc, that contains
eight copies of the hardened slice ormara_slice.
The views in the table below are built by ``make handoff`` from a clean
checkout.

.. table:: Hand-off views

   =====================  ==================================================
   View                   Content
   =====================  ==================================================
   GDS                    ormara_mc with the slice cells merged, and
                          ormara_slice alone
   LEF                    Abstracts of ormara_mc and ormara_slice
   Liberty                ormara_mc and ormara_slice at the slow, typical
                          and fast corners, each written in its own session
   Netlist                Final Verilog of both levels
   SPEF                   Extracted parasitics of both levels, from the one
                          set of extraction rules that serves every corner
   SDC                    func and scan_shift modes of both levels, written
                          out flat as the timer reads them behind the tree
   =====================  ==================================================

All of them are collected in ``build/handoff``.

Every figure that rests on the SRAM macros' abstract views (timing of
the SRAM pins, SRAM power and therefore IR drop) is an estimate.
The kit's SRAM Liberty has one typical view, which is derated by 10%
at every corner.

2. Clocks
=========

core_clk must enter at the block's south edge within 5 um of the
southwest corner.
The block's own tree brings every register and SRAM clock pin of both
levels into one window, planned as 470 to 560 ps after the core_clk pin
at the slow corner, with at most 595 ps of insertion delay and 100 ps
of skew.
The measured window is 474.2 to 536.9 ps at the slow corner and 315.3
to 366.5 ps at the fast corner (run 022), and the Liberty views of
ormara_mc give the insertion delay as clock tree path arcs.
The clock owner must balance the DRAM controller's tree against these
figures.

ring_clk is asynchronous to core_clk.
Every crossing between the two is made by two-stage synchronizers in
the ring node, so the two clocks need no phase relation.

3. Pins
=======

Signal pins stay at or below M7, and the supply pins are on M9.
The pins of each interface stand on one edge, as listed in the table
below (final LEF of run 021).

.. table:: Pins by edge

   ==================  =====  =====  ================  ==============================
   Interface           Edge   Pins   Layers            Neighbour
   ==================  =====  =====  ================  ==============================
   Request port        North  98     M3, M5, M7        FTL cores
   Response port       North  66     M3, M5, M7        FTL cores
   AXI4 manager        East   394    M4, M6            DRAM controller
   Register ring       West   100    M4, M6            Ring, ring_clk
   core_clk, reset     South  2      M5, M7            Clock and reset owner,
                                                       within 5 um of the southwest
                                                       corner
   Scan and test       South  40     M3, M5, M7        Test controller
   VDD, VSS            Top    2      M9 (61 shapes     Bumps, 16 um pads
                                     each)
   ==================  =====  =====  ================  ==============================

4. Interface timing
===================

Port budgets count from the mean clock arrival at the block's port
registers at each corner, not from the core_clk pin.
The FTL cluster and the DRAM controller must therefore time their side
against a clock whose arrival equals the block's insertion delay at
that corner.
The outside time allowed to each interface is given in the table below.

.. table:: Outside time by interface

   ==========  ==============  =========================================
   Interface   Outside time    Neighbour
   ==========  ==============  =========================================
   Request     680 ps          FTL cores (input and output)
   Response    625 ps          FTL cores (input and output)
   AXI4        560 ps          DRAM controller (input and output)
   Ring        2.0 ns          Register ring, ring_clk
   ==========  ==============  =========================================

5. AXI4 subordinate
===================

Only the signals listed in the interface specification are present.
The subordinate must tie the absent ones as single-beat 16-byte INCR
transfers with every byte strobe set and WLAST high.
It must accept the write address and write data of one write-back in
either order, return responses in any order among IDs, and be reset by
core_rst_n together with the block.

6. Resets
=========

core_rst_n and ring_rst_n are asserted asynchronously and may be driven
from any source.
Their minimum lengths and effects are given in the interface
specification.
After core_rst_n is released the block takes about 260 cycles to clear
its arrays, and req_ready stays low until then.

7. Power
========

The block takes VDD and VSS from bumps on a 50 um checkerboard starting
at (25, 25) um, each feeding the M9 straps under its 16 um pad.
M8 and M9 carry power only, and signals stay at or below M7.
The slices use M1 to M6, with their supply pins on M6.

The block draws 159.55 mW on the power-virus workload at the typical
corner (run 022), 152.5 mW of it in the eight slices, whose SRAMs draw
13.1 mW of each slice's 19.07 mW.
The static drop at that power is given in the table below.
Every figure rests on the SRAMs' abstract power and is an estimate.

.. table:: Static drop on the workload

   =================================  =========  =========  ========
   Basis                              VDD        VSS        Run
   =================================  =========  =========  ========
   Slice alone, fed at its M6 pins    0.385%     0.374%     022
   Top, each slice fed at one point   1.368%     1.421%     022
   Sum of both, 1.25x, worst slice    2.192%     2.244%     022
   Flat block, slices in context      0.768%     0.812%     022
   =================================  =========  =========  ========

The budget is 3% of 0.7 V at 1.25 times the workload's power, shared
as 0.8% inside each slice and 1.6% at the top.

8. Test
=======

The block has 19 scan chains.
Chains 0 to 15 run through the slices (slice s holds chains 2s and
2s+1), chains 16 and 17 through the top's core_clk registers, and chain
18 through the ring_clk registers.
In scan shift both clocks run at 100 MHz, scan_en and test_mode are
held high, and the clock gates are transparent.
test_mode also bypasses the reset synchronizers from the pins and holds
every SRAM disabled.
