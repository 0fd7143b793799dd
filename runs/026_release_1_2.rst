==============================================================
Run 026: release 1.2, area and power recovery of the top
==============================================================

1. Setup
========

Release 1.2 lays the top out again with fewer repair cells and signs
both levels off.
The RTL, the constraints, the testbench, the bench run list and the
power window are release 1.1's, and the slice is rebuilt unchanged.

The trials of section 2 ran from release 1.1's synthesized netlist and
routed slice, each judged at global routing, and trial B was taken
through detailed routing.
A clean checkout was then made at commit c5c321a, where ``make signoff
SIGNOFF_RECORD=--record`` built both levels from synthesis to GDS on 8
threads in about 7 minutes, ran the whole sign-off of both levels and
passed the own checks.
The slice's GDS has the same content as release 1.1's, and the top's
the same as trial B's (scripts/gds_same.py).
The whole runs took 15 minutes (slice) and 35 minutes (top) on 12
cores.
Both levels then passed ``signoff run --release``, and ``signoff lock``
passes with release 1.1's testbench.

The changes since release 1.1 are listed in the table below.

.. table:: Changes since release 1.1

   =========================  =========================================================
   Item                       Change
   =========================  =========================================================
   Top's repair settings      No crosstalk cures (router setting, kept in the database
                              from the floorplan on)
   Top's global placement     Weights nets by timing, adds no repair cells
   Scan restitch              A chain that ends in two or more synchronizer first
                              stages no longer loops (the last plain flop moves to the
                              end, as before wherever one first stage ended it)
   Counts                     Buffer census of the top (``make buffer-census``) and
                              the top's count by unit (``make synth-top-units``)
   Documents                  Clock reference of the port budgets corrected to the
                              register nearest the mean (integration notes, section 4)
   =========================  =========================================================

The scan restitch loop was met in the first run of trial A, whose clock
tree stage ran for ten minutes after chain 17 without finishing the
ring clock's chain, which holds the synchronizers.
The only step there that can run on is the old first-stage step, which
swaps two trailing first stages back and forth.
The fix leaves the slice's chains as they were, so the slice's layout is
unchanged.

2. Causes and trials
====================

Release 1.1's top held 32,890 placed instances.
Its logs show where the repair cells came from.
Design repair on the global routes put 9,028 buffers on 8,459 nets,
and its log counts 8,424 of them as nets into or over the slices that
it buffers for faster edges.
These are the router's crosstalk cures: every net that enters a slice
or runs over one is buffered against neighbours that might switch with
it.
The sign-off judges no crosstalk and no limit asks for these edges, so
the cures are turned off for the top (Ormara-MC tool flow, section 2.2).

With the cures off (trial A) design repair on the global routes added
14 buffers, but timing-driven global placement put 6,591 repeaters
(5,344 inverters in pairs and 1,247 buffers) on long nets ahead of any
limit.
Trial B lets global placement weight nets by timing without adding
cells, so that design repair after placement buffers only the nets
that break a limit (1,594 nets, 3,064 buffers).
Setup repair behind the clock tree then started from -388 ps on the
write chain's stage_ready registers and added 2,252 cells, most of them
inverter pairs.

Three further trials on B judged the placement density and the
routability target against the overflow at the spine's centre.
Neither helped: at a density of 0.45 the router's overflow total at
the centre rose to 958, and a density of 0.25 and a routability target
of 0.85 left totals of 39 and 32 against B's 37, at a lower slack.
B was kept.

The trials are given in the table below, counted as the sign-off counts
placed instances (the slices and physical cells aside).

.. table:: Top trials at global routing

   =====  ==========================  =========  =========  ===========
   Trial  Change                      Instances  Setup      Overflow
                                                 (ps)       (total)
   =====  ==========================  =========  =========  ===========
   1.1    release 1.1 (run 025)       not kept   +35.5      12
   A      no crosstalk cures          24,878     +47.7      35
   B      A, placement adds no cells  22,693     +107.9     37
   C      B, density 0.45             22,418     +118.9     958
   D      B, routability target 0.85  not kept   +51.6      32
   E      B, density 0.25             not kept   +74.6      39
   =====  ==========================  =========  =========  ===========

Setup is the slow corner's slack after the repair on the global routes,
and overflow the router's total over the adjusted capacity (34 edges
for B, 11 for release 1.1).
Release 1.1's database at global routing and the instance counts of D
and E were not kept.

.. image:: img/026_top_centre.png
   :width: 600
   :alt: The spine's centre of trial B at global routing

The picture shows B's cells at the spine's centre (x 180 to 440 um,
y 110 to 190 um) at global routing, drawn by the flow's picture script
with VIEW_AREA set to that window.
The response collector's landing buffers fill the spine on both sides
of the north row's centre channel, through which the host bus enters.

B routed with no violation, and hold repair on the extracted wires
added 894 hold cells to reach 10 ps (844 in release 1.1), which took
routed setup from +127.8 to +76.2 ps.
The route stage's setup margin of 40 ps was never reached, so no setup
repair ran after routing.

3. Census
=========

The placed instances by origin are given in the table below, for
release 1.1 and 1.2 (``make buffer-census`` on each final netlist).

.. table:: Top's placed instances by origin

   ============================  ===========  ===========
   Origin                        Release 1.1  Release 1.2
   ============================  ===========  ===========
   Synthesis                     16,274       16,362
   Cones rebuilt by repair       187          48
   Clock tree                    603          595
   Port buffers                  648          686
   Hold cells                    1,378        1,363
   Design repair buffers         9,972        2,289
   Timing repair buffers         3,828        71
   Timing repair inverters       0            2,173
   Total                         32,890       23,587
   ============================  ===========  ===========

The buffers and hold cells of each release are given by net class in
the two tables below.
The class is that of the net that a buffer serves, found by walking
through buffers and hold cells to the original driver and loads, with
the precedence clock, scan, reset, ports, ring and configuration,
spine, internal.
Spine takes the slice pins and the merge chains.
Inverters end the walk, so timing repair's inverter pairs are not
classed.

.. table:: Buffers and hold cells by net class, release 1.1

   ==========  =====  =====  =====  =====  ===========  =====  ========  ======
   Origin      Clock  Scan   Reset  Ports  Ring/config  Spine  Internal  Total
   ==========  =====  =====  =====  =====  ===========  =====  ========  ======
   load_slew   0      1,079  86     606    583          6,772  793       9,919
   max_length  0      2      1      0      4            0      0         7
   wire        0      0      0      0      0            46     0         46
   rebuffer    0      619    64     53     289          2,462  341       3,828
   hold        0      278    0      650    22           301    127       1,378
   input       0      10     1      296    0            0      0         307
   output      0      14     2      325    0            0      0         341
   clock tree  603    0      0      0      0            0      0         603
   Total       603    2,002  154    1,930  898          9,581  1,261     16,429
   ==========  =====  =====  =====  =====  ===========  =====  ========  ======

.. table:: Buffers and hold cells by net class, release 1.2

   ==========  =====  =====  =====  =====  ===========  =====  ========  ======
   Origin      Clock  Scan   Reset  Ports  Ring/config  Spine  Internal  Total
   ==========  =====  =====  =====  =====  ===========  =====  ========  ======
   load_slew   0      320    36     16     170          1,595  152       2,289
   rebuffer    0      5      1      2      2            35     26        71
   hold        0      258    0      471    39           439    156       1,363
   input       0      18     1      298    0            0      0         317
   output      0      19     2      348    0            0      0         369
   clock tree  595    0      0      0      0            0      0         595
   Total       595    620    40     1,135  211          2,069  334       5,004
   ==========  =====  =====  =====  =====  ===========  =====  ========  ======

Most of the remaining design repair buffers drive the merge chains'
stage registers and the slices' response buses, 140 um hops along the
spine, and scan_en (217).
The 2,173 inverters stand in 841 repeater trees behind the clock tree's
setup repair, 288 of them on the slices' response buses into the
landing buffers.
The hold cells are mostly HB2 (1,226 of 1,519 with those under the
input buffers' names), where release 1.1 had 1,061.
Hold cells on the spine rose from 301 to 439, where the unbuffered
nets are faster, and those on the ports fell from 650 to 471.

The worst setup path of the top is again a request port path,
req_data[47] to u_request_steer.u_port.main_data[97], now at +68.0 ps
with one HB2 (67.5 ps) where release 1.1's worst path carried an HB3
and an HB2.

4. Synthesized count
====================

The top's netlist holds 16,408 cells against the plan's 14,000, with
7,449 registers, 137 clock gates and 2,520 inverters.
By unit (``make synth-top-units``) the write merge chain holds 6,202,
the response collector 3,466, the migration sequencer 2,107 and the
read merge chain 1,697.
The registers are fixed by the RTL (7,449 bits, 70% of the area),
among them the merge stages' second entries (856 bits), added after the
plan's estimate was made.
1,429 inverters stand at QN outputs, since every scan flop of the kit
drives QN only and registers keep their RTL polarity.
Trials of the synthesis settings save at most 787 cells (15,621, with
the gate-simulation arms, the register policy and the kept registers
all off) and leave 3 to 12 ps of synthesis slack.
These settings serve the equivalence check, the RTL comparison and the
gate simulations from an unknown start, so they stay, and the RTL stays
frozen.
The tables are in Ormara-MC top-level count by unit.

5. Sign-off figures
===================

The figures of both levels are given in the table below, against
release 1.1.

.. table:: Sign-off figures, releases 1.1 and 1.2

   ==============================  ==============  ==============  ==============  ==============
   Figure                          Slice 1.1       Slice 1.2       Top 1.1         Top 1.2
   ==============================  ==============  ==============  ==============  ==============
   Verdict                         PASS            PASS            PASS            PASS
   Verdict with --release          PASS            PASS            PASS            PASS
   Placed instances                26,501          26,501          32,890          23,587
   Cell area (um2)                 4,613.6         4,613.6         5,102.5         4,466.7
   Setup slack, slow (ps)          +89.3           +89.3           +37.9           +68.0
   Hold slack, fast (ps)           +13.3           +13.3           +12.2           +12.6
   Power, virus window (mW)        20.64           20.64           177.68          176.82
   Static drop, VDD                0.147%          0.147%          1.141%          1.141%
   Static drop, VSS                0.160%          0.160%          1.139%          1.139%
   Clock reference, slow           -               -               458.9 ps        466.5 ps
   Mutants caught, all / control   29 / 18         29 / 18         30 / 20         30 / 20
   DRC markers, judged             0               0               0               0
   ==============================  ==============  ==============  ==============  ==============

The power of the top by group over the window is given in the table
below.
The eight slices stay at 165.108 mW.

.. table:: Top's power by group over the window (mW)

   ==============  ===========  ===========  =======
   Group           Release 1.1  Release 1.2  Change
   ==============  ===========  ===========  =======
   Clock           2.178        2.294        +0.116
   Sequential      2.808        3.232        +0.424
   Combinational   7.584        6.187        -1.397
   Leakage         0.067        0.049        -0.018
   Top's own       12.570       11.712       -0.858
   Macro           165.108      165.108      0
   Block           177.678      176.820      -0.858
   ==============  ===========  ===========  =======

The top's own logic draws 0.86 mW (6.8%) less, and the block as much.
The sequential group grows because the registers now drive their long
nets themselves.
The scan flops' switching power rose from 0.23 to 0.64 mW while their
internal power stayed at 2.53 mW, and the buffers and hold cells fell
from 8.73 to 5.26 mW.
The clock group grows by the tree's buffers (2.09 to 2.21 mW, internal
power), which were built again on the new placement.
Leakage is 0.05 mW at the typical corner and was not recovered further.

.. code-block:: text

   SIGNOFF PASS ormara_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ormara_mc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   (--release) SIGNOFF PASS ormara_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   (--release) SIGNOFF PASS ormara_mc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   setup/func/SS | 0.068026 ns (at least 0), req_data[47] to u_request_steer.u_port.main_data[97]$_DFF_P_/D
   hold/func/FF  | 0.012594 ns (at least 0), u_ring_node.response_data[2]$_DFFE_PP_/QN to u_ring_node.access_address[3]$_DFFE_PP_/SI
   port_skew/func/SS/core_clk | 0.012852 ns (at most 0.0625), ... mean 0.4665; 0 of 726 port registers over
   placed_cells 23587, cell_area_um2 4466.7, power_mw 176.82, router_violations 0, drc_violations 0

6. Own checks
=============

The own checks ran on both levels' sign-off results, as listed in the
table below.

.. table:: Own checks, releases 1.1 and 1.2

   ==================================  ======================  ======================  ==========
   Check                               Release 1.1             Release 1.2             Limit
   ==================================  ======================  ======================  ==========
   Flat insertion delay, slow          532.5 ps                550.3 ps                595 ps
   Flat skew, slow / fast              55.5 / 50.0 ps          66.1 / 59.7 ps          100 ps
   Flat setup, slow func               +18.0 ps                +42.6 ps                met
   Flat hold, fast                     +12.2 ps                +12.6 ps                met
   Scan shift                          19 chains, 58,837       19 chains, 58,837       no lost bit
   SLVT share                          2.96%                   2.48%                   32%
   IR sum at 1.25x, worst slice        1.625% (u_slice7 VSS)   1.623% (u_slice7 VSS)   3%
   Flat block at 1.25x, VDD            0.537%                  0.536%                  3%
   Flat block at 1.25x, VSS            0.567%                  0.567%                  3%
   ==================================  ======================  ======================  ==========

The flat block's worst drop is 3.17 mV on VSS at the feed point of
u_slice6's 64x28 SRAM (3.18 mV at u_slice5's in release 1.1) and 3.00 mV
on VDD at u_slice4's clock root buffer, both set by the slices' currents
as before.
The top's own worst point, 2.96 mV on VSS, lies at the north edge of
the spine's centre (295.2, 173.3 um), where the landing buffers stand.
Both levels alone agree with their sign-off within 0.06% in the
analysis's calibration.

.. image:: img/026_context_flat_VSS.png
   :width: 600
   :alt: VSS drop of the flat block over the virus window

The maps of both rails of the flat block (in-context analysis) and of
the top alone (``make ir-maps``) are kept beside this record
(img/026_context_flat_VDD.png, img/026_context_flat_VSS.png,
img/026_mc_VDD.png, img/026_mc_VSS.png); the slice's are release 1.1's.

The flat setup reading lies 25.4 ps under the top's own (+42.6 against
+68.0 ps) on the request port, where the port budgets' clock reference
is read later flat.
The routed repair keeps its 40 ps setup margin for that difference,
which this run did not reach.
The flat window moved 18 ps later, with the top's earliest register at
484.2 ps against 477.0 ps, and its skew grew by 10.6 ps at the slow
corner, within the limit.

.. image:: img/026_top_final.png
   :width: 600
   :alt: The routed top of release 1.2

7. DRC coverage
===============

The top's layout is new, so release 1.1's further draws of the drc
check no longer apply to it.
The whole run and six further draws (seeds 2 to 7, ``make drc-draws``
at 4 threads each) covered 1,098 of the top's 1,891 windows (58.1%,
release 1.1 55.6%), with no marker in a judged rule.
The slice's GDS is unchanged, so its whole run and release 1.1's four
draws cover 94 of its 169 windows (55.6%) as before.

.. code-block:: text

   build/drc_draws/ormara_mc_seed7              pass windows  379  new   79  markers 0 (stock rules 395434)
   covered 1098 of 1891 windows (58.1%)
   covered 94 of 169 windows (55.6%)

8. Not done
===========

- The top's global routing leaves 34 GCell edges one or two tracks
  over their adjusted capacity, all horizontal, at the spine's centre
  (x 247 to 336 um, y 140 to 170 um), against 11 in release 1.1.
  There the response collector's landing buffers (754 of its registers
  in 45 by 25 um east of the centre channel), the H-tree's centre with
  the top's clock tap and 81 leaf buffers, and the eight response buses
  meet.
  Detailed routing ends with no violation.
- No crosstalk analysis exists for the top's nets into and over the
  slices, which the router's cures had covered; the sign-off does not
  judge crosstalk.
- The synthesis settings' trials were counted only, and none was run
  through equivalence or simulation.
- The DRC deck ran on 58.1% of the top's windows and 55.6% of the
  slice's, not on all.
- The routed setup margin of 40 ps stays above the 25.6 ps that the
  flat reading needs; it cost no cell here, since routed setup never
  came under it.
