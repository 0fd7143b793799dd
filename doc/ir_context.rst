===================================
Ormara-MC static drop in context
===================================

7.4 Static drop in context
==========================

The in-context analysis solves the static drop of the whole block as one
resistive grid.
Each of the eight slices is opened up at its place under the top's M7,
M8 and M9 straps, so that its current reaches the top's grid through the
V6 vias on its own M6 straps and reaches each cell and SRAM through its
own M1 to M6 grid.
The top is fed at its bumps.
Every instance draws the power given for it by the sign-off power
report of its level, and the block draws 158.9 mW, as in the top's
sign-off.

The sign-off analyses of the two levels cannot show this.
The top's analysis feeds each slice abstract at one point near its
centre, so its worst drops (7.5 to 10 mV in run 020) sit at those
points, and the slice's analysis holds its M6 straps at the supply.
The sum of the two, which the budget of Section 7.2 is written against,
is therefore an upper bound.

7.4.1 Model
-----------

The model is assembled from the final layouts and the sign-off outputs
of both levels, as listed in the table below.

.. table:: Contents of the model

   ====================  =================================================  ===========================================
   Item                  Source                                             Treatment
   ====================  =================================================  ===========================================
   Grid shapes           Special nets of both levels' final DEF             Slice copies placed and mirrored as at the
                                                                            top, slice pin shapes dropped as duplicates
                                                                            of its M6 straps
   Metal resistance      Kit's resistance per um at minimum width           Converted to ohms per square, with M7's
                                                                            0.401 ohm for M8 and M9
   Via resistance        Kit's resistance per cut                           V9 takes V8's 6.3 ohm
   Sources               Bump feed points of the top's sign-off             720 ideal points per net, 1.6 um squares
                         configuration                                      on M9
   Cell current          Instance power of each level's sign-off report     Each slice copy draws its own run's power
   SRAM current          Same report (abstract SRAM power, Section 7.3)     Enters near each macro's centre, as the
                                                                            solver places a macro's load
   ====================  =================================================  ===========================================

The analysis is static and linear, so every drop at 1.25 times the
workload's power is 1.25 times the drop given here.
Dynamic drop, decoupling capacitance, the resistance of the bumps and
the package, the SRAMs' internal grid and any difference of activity
between the slices are not modelled.
The solver is OpenROAD's static grid solver, the same as at sign-off,
so the calibration below checks how the model is assembled, not the
solver.

To split the drop by level, the flat block is solved twice more, once
with every top M7 strap held at the supply and once with every M9 strap
held at the supply.
With the slice's own solution, this divides the drop at each instance
into four parts, as listed in the table below.

.. table:: Parts of the drop

   ============  ==================================================================
   Part          Drop between
   ============  ==================================================================
   Inside        The slice's M6 straps and the cell (zero for a top cell)
   To M7         The slice's M6 straps, or a top cell, and the top's M7 straps
   To M9         The M7 straps and the M9 straps, through M7, M8 and their vias
   Bumps         The M9 straps and the bump feed points, along M9
   ============  ==================================================================

7.4.2 Calibration
-----------------

Each level is also solved alone, with the sources of its own sign-off.
The slice is fed over its 22 M6 pin shapes of each net, and the top over
the bumps, with each slice as one instance that draws its run's power.
Each worst drop must lie within 1% of the sign-off's, or the analysis
fails.
The results for run 020 are listed in the table below.

.. table:: Calibration against sign-off, run 020

   =====  ====  ===========  ==============  ==========
   Level  Net   Sign-off     This analysis   Difference
   =====  ====  ===========  ==============  ==========
   Slice  VDD   2.057 mV     2.057 mV        0.00%
   Slice  VSS   2.045 mV     2.045 mV        0.00%
   Top    VDD   9.591 mV     9.586 mV        -0.05%
   Top    VSS   9.973 mV     9.968 mV        -0.05%
   =====  ====  ===========  ==============  ==========

A slice power report raised by 20% fails the comparison at both levels
(19.9% to 20.0% over).

7.4.3 Worst drop of each slice
------------------------------

The worst drop of each slice in context is listed in the table below,
with the sum of the two sign-off figures for the same slice (the slice's
worst drop added to the top's drop at its feed point).
The limit is 2.4% of 0.7 V at the workload's power, or 3% at 1.25
times.

.. table:: Worst static drop in context, run 020

   ==========  =========  =========  =============  ================  ==============
   Slice       VDD        VSS        Worst at 1x    Worst at 1.25x    Sum at 1.25x
   ==========  =========  =========  =============  ================  ==============
   u_slice0    5.04 mV    5.25 mV    0.749%         0.937%            1.960%
   u_slice1    4.54 mV    4.92 mV    0.702%         0.878%            1.953%
   u_slice2    4.35 mV    4.99 mV    0.712%         0.890%            2.084%
   u_slice3    4.73 mV    5.14 mV    0.735%         0.918%            2.124%
   u_slice4    4.75 mV    4.72 mV    0.679%         0.849%            1.998%
   u_slice5    4.87 mV    5.09 mV    0.727%         0.908%            1.843%
   u_slice6    4.45 mV    5.07 mV    0.725%         0.906%            2.143%
   u_slice7    4.57 mV    5.01 mV    0.716%         0.894%            2.145%
   Top own     3.44 mV    3.75 mV    0.536%         0.670%
   ==========  =========  =========  =============  ================  ==============

The flat block's worst drop is 5.25 mV (0.749%) on VSS in u_slice0, or
0.937% at 1.25 times the power, less than half of the largest sum
(2.145% in u_slice7).
The sum overstates the drop because the top's analysis draws each
slice's 27 mA from one node of its grid, while in context that current
spreads over the slice's 22 M6 straps of each net and the V6 vias on
them.

7.4.4 Hot spots
---------------

The hot spots of both rails are listed in the table below.
A hot spot is a 10 um tile whose worst drop is the worst among its
neighbours.
Places are in top coordinates, and u_slice4 to u_slice7 are mirrored,
so their SRAM row lies at the top of each.
The slices' hot spots repeat in every copy, and the worst copy of each
is given.

.. table:: Hot spots, run 020, at the workload's power

   ====  ================  ========  ==========================================  =======  ========  ======  =====  =====  =====
   Rail  Place (um)        Slice     What stands there                           Drop     Of 0.7 V  Inside  To M7  To M9  Bumps
   ====  ================  ========  ==========================================  =======  ========  ======  =====  =====  =====
   VSS   (66.35, 59.30)    u_slice0  Clock leaf buffer clkbuf_leaf_4__07134_ in  5.25 mV  0.749%    2.04    0.39   0.23   2.57
                                     the channel between the way 1 and tag
                                     SRAMs, 15 clock buffers within 10 um
   VSS   (29.76, 11.24)    u_slice0  Bottom of the west strip beside way 0, 12   5.01 mV  0.716%    2.00    0.25   0.14   2.62
                                     clock buffers within 10 um
   VSS   (129.10, 9.62)    u_slice0  Bottom of the channel between the way 2     5.01 mV  0.716%    1.93    0.31   0.26   2.50
                                     and way 3 SRAMs
   VSS   (294.68, 209.52)  Top       Clock leaf buffers in the centre column     3.75 mV  0.536%    0       1.55   0.16   2.04
                                     between u_slice5 and u_slice6
   VSS   (291.92, 150.66)  Top       Clock root clk_top_tap at the spine's       3.44 mV  0.491%    0       2.07   0.04   1.33
                                     centre, 29 clock buffers within 10 um
   VSS   (10.58, 2.16)     Top       First trunk buffer clk_trunk_0 in the       3.24 mV  0.463%    0       0.64   0      2.60
                                     southwest corner
   VDD   (65.70, 9.89)     u_slice0  Bottom row of the channel between the way   5.04 mV  0.720%    2.06    0.21   0.20   2.56
                                     1 and tag SRAMs, 6 clock leaf buffers
                                     within 10 um
   VDD   (66.40, 241.73)   u_slice4  Middle of the same channel, 15 clock        4.75 mV  0.679%    1.88    0.24   0.25   2.39
                                     buffers within 10 um
   VDD   (29.41, 289.79)   u_slice4  SRAM-row end of the west strip beside way   4.53 mV  0.647%    1.68    0.21   0.20   2.44
                                     0, clock leaf buffer
                                     clkbuf_leaf_43_core_clk
   VDD   (291.17, 233.01)  Top       Logic and clock leaf buffers in the centre  3.44 mV  0.491%    0       1.13   0.12   2.19
                                     column between u_slice5 and u_slice6
   VDD   (344.36, 171.45)  Top       Spine edge below u_slice6, slew buffers     2.96 mV  0.422%    0       1.63   0.10   1.22
                                     and 14 clock buffers within 10 um
   ====  ================  ========  ==========================================  =======  ========  ======  =====  =====  =====

The split columns are in mV.
The channel between the way 1 and tag SRAMs (slice-local x from 44.6 to
60.8 um, y from 1 to 85 um) is the worst place of both rails in every
slice.
Its cells draw 1.32 mW, 22% of the slice's standard-cell power, at
0.98 uW per um2, which is 2.5 times the slice's average, and the
channel has no straps beyond the regular 5.4 um M5 pitch.
The same channel holds the slice's own worst drop at sign-off.
About half of each hot spot's drop lies between the M9 straps and the
bumps, because each bump feeds only the two M9 straps under its pad,
and same-net bumps in a column stand 100 um apart.
The M7 and M8 straps with the V7 and V8 vias add at most 0.36 mV on
VDD and 0.52 mV on VSS.
The V6 vias and the slice's M6 straps add 0.2 to 0.4 mV at the hot
spots, and up to 0.9 mV at the feed point of the 64x28 SRAM.

The candidate places that are not hot spots are listed in the table
below, at their worst instance.

.. table:: Other candidate places, run 020

   ==========================  =========  =======  =======  =======================================
   Group                       Instances  VDD      VSS      Worst instance
   ==========================  =========  =======  =======  =======================================
   Top clock root and trunk    16         2.42 mV  3.44 mV  clk_top_tap
   Top west strip              20,794     2.30 mV  3.24 mV  clk_trunk_0 (VSS)
   Top spine                   136,000    2.96 mV  3.44 mV  load_slew14042 (VDD), clk_top_tap (VSS)
   Slice clock root            112        3.95 mV  4.64 mV  u_slice4/clkbuf_0_core_clk (VDD),
                                                            u_slice0/clkbuf_3_1__f_core_clk (VSS)
   Slice SRAMs, at their feed  48         3.49 mV  4.30 mV  u_color_remap.u_table.u_macro (64x28)
   ==========================  =========  =======  =======  =======================================

The slice's clock root buffers stand above the SRAM row, 0.6 to 1.1 mV
below the channel's drop.
The top's clock root and trunk stay under 3.5 mV, the largest part
being the top's own M1 to M6 rails under clk_top_tap (2.07 mV on VSS)
and the feed from the bumps to the southwest corner, where the nearest
VSS bump stands about 70 um away (2.60 mV at clk_trunk_0).

7.4.5 Maps
----------

The analysis draws four maps at the workload's power, of both rails for
the flat block and for the slice copy with the worst drop (u_slice0 in
run 020).
Each pixel (1 um across for the block, 0.54 um for the slice) holds the
worst drop of the pins under it, with the scale in mV and in percent of
0.7 V, and the worst point is marked.
SRAMs are drawn blank, apart from the one point at which each draws its
current.

7.4.6 Running
-------------

The analysis reads the two sign-off output folders, the slice's
abstract and the top's sign-off configuration, and stops with an error
on a missing file or a line it cannot read.
The command for run 020 is:

.. code-block:: sh

   python3 scripts/ir_context.py \
     --top-run /var/cache/ormara/run020/ormara_mc \
     --slice-run /var/cache/ormara/run020/ormara_slice \
     --slice-lef /var/cache/ormara/run020/layout/ormara_slice_final/ormara_slice.lef \
     --config signoff/ormara_mc.toml --out build/ir_context/020 --threads 4

It needs matplotlib for the maps.
On run 020 the five solutions took 24 s (slice), 3 minutes (top) and 8
to 9 minutes for each flat case, 30 minutes in all.
A flat solution held about 5.5 GB of memory.
With ``--reuse`` a solution whose inputs have not changed is kept, and
``--calibration-only`` solves the two levels alone and stops.

7.4.7 Limitations
-----------------

- The drops rest on the abstract SRAM power of Section 7.3 and are
  estimates.
- Each SRAM draws its current at one node near its centre, as the
  solver places a macro's load, so the drop along the macro's M4 supply
  stripes and at their V4 vias to the M5 straps is not resolved.
- Every slice copy draws the slice run's power, so differences in
  activity between slices are not shown.
- The bump feed points are ideal, so bump and package resistance are
  left out.
- The calibration compares against the same solver, so it tests the
  assembly of the model, not the solver's accuracy.
