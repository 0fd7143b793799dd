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
                          and fast corners, each written in a timer run of its own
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
The measured window is 482.3 to 536.9 ps at the slow corner and 322.9
to 373.2 ps at the fast corner (run 031), and the Liberty views of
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
below (final LEF of run 023).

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
   VDD, VSS            Top    2      M9 (120 and 121   Bumps, 16 um pads
                                     shapes)
   ==================  =====  =====  ================  ==============================

4. Interface timing
===================

Port budgets count from the mean clock arrival at the block's
registers at each corner, not from the core_clk pin, with the register
nearest that mean as the reference.
The FTL cluster and the DRAM controller must therefore time their side
against a clock whose arrival equals the block's insertion delay at
that corner.
That reference is given for each corner in the table below, measured
from the clock pin as the top's sign-off reads it (run 031, the late
clock arrival at the reference register, as the crosstalk check's
nominal view reads it; the typical corner was not read).
The top's sign-off takes the mean over its own registers and the
slices' timing views; read flat, with every slice register counted, the
reference lies 10.0 ps later at the slow corner and 13.9 ps at the fast
corner (run 031; 11.3 ps at the fast corner on the early arrival, which
hold budgets count from).

.. table:: Clock reference of the port budgets

   =========  =========  ==========  =========  ==============================
   Clock      Slow       Typical     Fast       Ports timed against it
   =========  =========  ==========  =========  ==============================
   core_clk   502.4 ps   not read    338.7 ps   Request, response, AXI4, test
   ring_clk   49.6 ps    not read    30.2 ps    Register ring
   =========  =========  ==========  =========  ==============================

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

core_rst_n and ring_rst_n are active low, asserted asynchronously and
released synchronously inside the block, and may be driven from any
source, in any order and at any time.
Their minimum lengths are given in the table below.

.. table:: Reset lengths

   ===========  ==========================  ====================================
   Reset        Minimum assertion           After the release
   ===========  ==========================  ====================================
   core_rst_n   4 core_clk cycles (5 ns)    req_ready low for 260 core_clk
                                            cycles while the arrays are cleared
   ring_rst_n   4 ring_clk cycles (20 ns)   Clears the ring node only
   ===========  ==========================  ====================================

Within one core_clk period of the assertion of core_rst_n, every valid
and ready output of the request, response and AXI4 ports is low, and
it stays low until the arrays are cleared.
Both resets are timed by a maximum delay of one period of their clock
from the pin, with no port budget.

7. Power
========

The block takes VDD and VSS from 72 bumps, 36 of each net, on a 50 um
checkerboard of 12 columns (x = 25 to 575 um) and 6 rows (y = 25 to
275 um), as listed in the table below.
Each 16 um pad lies over three M9 straps of its own net, which are
1.5 um wide and 5 um apart for each net, and the supply pins of the
LEF are these straps.
M8 and M9 carry power only, and signals stay at or below M7.
The slices use M1 to M6, with their supply pins on M6.

.. table:: Bump map

   ===================  ===================================  ===================================
   Rows (y)             VDD at x                             VSS at x
   ===================  ===================================  ===================================
   25, 125, 225 um      25, 125, 225, 325, 425, 525 um       75, 175, 275, 375, 475, 575 um
   75, 175, 275 um      75, 175, 275, 375, 475, 575 um       25, 125, 225, 325, 425, 525 um
   ===================  ===================================  ===================================


The block draws 178.39 mW over the power-virus window at the typical
corner (run 031), 166.4 mW of it in the eight slices, whose SRAMs draw
13.18 mW of each slice's 20.80 mW, and 12.02 mW in the top's own logic.
Every power and drop figure since release 1.1 is read over the workload
run's virus window, the 4,000 cycles from workload_window_start_ns to
workload_window_end_ns, in which all eight slices migrate while fills
and write-backs stream at their bounds.
Release 1.0's figures were read over the whole workload run, in which
the block drew 159.36 mW (run 023).
The static drop is given in the table below, on each basis that was
analysed.
Every figure rests on the SRAMs' abstract power and is an estimate.

.. table:: Static drop over the virus window, run 031

   ===================================  =========  =========  ========================
   Basis                                VDD        VSS        Analysis
   ===================================  =========  =========  ========================
   Slice alone, fed at its M6 pins      0.145%     0.166%     Slice sign-off
   Top, each slice drawn at one point   1.151%     1.146%     Top sign-off
   Sum of both, 1.25x, worst slice      1.620%     1.640%     IR sum
   Flat block, slices in context        0.428%     0.449%     In-context analysis
   Same at 1.25x                        0.536%     0.561%     In-context analysis
   ===================================  =========  =========  ========================

The drop of every basis over the whole run and over the window, on
release 1.0's stimulus and on the present one, is tabled in the run 025
record, section 4.

The in-context analysis solves the whole block as one grid fed at the
bumps, with every cell and SRAM at its place, and is described in the
plan, section 7.4.

The budget is 3% of 0.7 V at 1.25 times the workload's power, shared
as 0.8% inside each slice and 1.6% at the top.

8. Test
=======

The test pins are listed in the table below.
They stand on the south edge with core_clk and the resets.

.. table:: Test pins

   ===========  =====  ===  ==================================================
   Pin          Width  Dir  Use
   ===========  =====  ===  ==================================================
   test_mode    1      in   High in every test mode, low in functional mode
   scan_en      1      in   High to shift, low to capture
   scan_in      19     in   Chain inputs
   scan_out     19     out  Chain outputs
   ===========  =====  ===  ==================================================

The block has 19 scan chains of 58,837 flip-flops in all (run 023).
Chains 0 to 15 run through the slices (slice s holds chains 2s and
2s+1), chains 16 and 17 through the top's core_clk registers, and chain
18 through the ring_clk registers.
No chain mixes clocks.
The kit's scan flip-flop has only an inverted output, so each stage of
a chain inverts the bit that it passes on.
In scan shift both clocks run at 100 MHz, scan_en and test_mode are
held high, and the clock gates are transparent.
test_mode also bypasses the reset synchronizers from the pins and holds
every SRAM disabled.

9. Crosstalk
============

The block's own crosstalk check bounds the delay that couplings can add
(Ormara-MC own checks, section 9).
It reads the sign-off's extraction, which keeps couplings of 0.1 fF and
more, charges a coupling twice on late paths and not at all on early
ones where the aggressor's switching window meets the victim's, and
holds each port budget at the reference register's nominal arrival, as
a neighbour sees it.
The worst slack under that bound is given in the table below (run 031,
func; slow corner for setup, fast for hold).

.. table:: Slack under the crosstalk bound

   ===========  ==========  ==========
   Scene        Setup       Hold
   ===========  ==========  ==========
   Slice alone  +7.7 ps     +3.3 ps
   Top alone    +8.7 ps     +6.2 ps
   Flat block   +1.3 ps     -2.3 ps
   ===========  ==========  ==========

The fixes by class are these.
Both levels repair setup and hold under the bound after routing, with
the port budgets held at the reference's nominal arrival, and repair
hold once more after the new cells are routed.
The 164 host port wires and the request broadcast from the spine's
centre into the slices run at double spacing, and the broadcast's and
the host outputs' buffers and inverters have six times unit drive or
more.
While the top is laid out it keeps 150 ps of setup at every slice input
for the slices' own input paths under crosstalk, and 10 ps of hold at
its core clock outputs for the flat reading's later reference.
Read flat, hold misses on three AXI4 write data outputs (axi_wdata[46],
[35] and [27]), whose budgets start 11.3 ps later flat at the fast
corner, beyond the 10 ps output margin.
A neighbour that times the AXI4 outputs against the later flat
reference should allow 3 ps of hold on them.
Couplings between the block and the chip's wires above it, and between
the top's wires and the slices' inside the block, were not analysed, nor
were couplings under 0.1 fF, which the extraction grounds.

The glitch check gives the peak that couplings can put on a held net
against the noise margins of the cells that it drives (own checks,
section 10), with margins and holding resistances from the kit's
transistor netlists in the circuit simulator, each victim's extracted
network solved exactly, and every aggressor switching at its fastest
slew, peaks added.
Its results are given in the table below (run 031; ratio of peak to
margin, worst over both corners and modes).

.. table:: Glitch against the noise margin

   ==================  ============  ============  ============
   Class               Slice alone   Top alone     Flat block
   ==================  ============  ============  ============
   Clock               0.92          0.67          0.92
   Reset               0.10          0.80          0.80
   SRAM control        0.60          no net        0.60
   Clock-gate enable   0.90          0.85          0.90
   ==================  ============  ============  ============

No clock, reset, SRAM control or clock-gate enable net exceeds its
margin.
The top's worst clock-gate enables are those of the AXI4 manager's
error-line clock gates 3 and 2 (0.85), an OR3x1 and an OR3x2 through
1.2 and 2.6 kohm of wire.
In the slice every far clock-gate enable, test enable and SRAM enable
is fed through repeaters at most 27 um apart, the last beside the pin;
at the top every long branch of the reset tree's outputs and of the test
pins' trees has a repeater halfway.
An integrator's wires over the block add couplings that the check does
not hold; the block's inputs are assumed held by the BUFx4 driving
cell of the constraints, and its outputs are judged against the
smallest margin of any cell.
Glitch width, supply noise and couplings under 0.1 fF are not analysed.

10. Open items
==============

The items below are open at release 1.5 (run 031).
Each has a row in the project's open items, and the crosstalk and
glitch checks print OPEN while their listed misses remain.

- The crosstalk miss of section 9, listed in tests/xtalk_misses.tsv.
- Global routing leaves 87 GCell edges of the slice and 8 of the top
  over their adjusted capacity, all with free tracks, and detailed
  routing ends with no
  violation at either level. The slice's lie in its third SRAM channel,
  the top's at the host channel on the spine.
- The port budgets count from the mean clock arrival of every
  register. The top's sign-off reads it as in section 4, while read
  flat, with every slice register counted, it lies 10.0 ps later at the
  slow corner and 13.9 ps at the fast corner (run 031). The top's routed
  repair keeps 40 ps of setup and 10 ps of output hold for the
  difference, and flat timing passes with 42.1 ps, but a neighbour that
  times against the later reference sees the block's input paths that
  much shorter and its outputs' hold that much harder.
- Every SRAM figure rests on the kit's abstract and typical-only SRAM
  views: SRAM pin timing, SRAM power and therefore every drop figure
  are estimates.
- The drop inside the SRAMs and at their M4 stripes, and dynamic drop,
  are not analysed.
- DRC ran on sampled windows of the release 1.5 layouts: 55.6% of the
  slice's with four further draws and 37.7% of the top's with two
  (run 031).
- Three slice mutants (one of the 30 drawn from all logic, two of the
  20 control mutants) survive the testbench, and none of the top's.
  Two of them, the table-busy compare and the engine request outside
  its move state, are proved equivalent at the slice's ports. The
  third, lock_ok stuck at 1, is proved harmless only in functional
  mode and with the slice's input queue never overrun.
