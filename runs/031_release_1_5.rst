===========================================================
Run 031: release 1.5, ring answer held through a core reset
===========================================================

1. Setup
========

Release 1.5 mends the ring node's answer to an access that meets a core
reset and runs the four-state reset check among the own checks of
``make signoff``.
The slice's RTL and every layout setting are release 1.4's.
The top was laid out again from synthesis with the changed RTL, as a
new run and not as an ECO on release 1.4's database, so no ECO script
or patch belongs to this release.

A fresh clone was built from its committed files on a machine with no
earlier results: the slice from release 1.4's unchanged inputs, and the
top from commit d28d5b2, whose RTL change is the only one that reaches
a layout.
``make signoff SIGNOFF_RECORD=--record`` then ran the whole sign-off of
both levels at commit c4915aa and the own checks at commit 486c8fb,
which lists the misses that remain, found first from a separate
extraction of the same layouts, and changes no layout or sign-off input.
Both levels also passed ``signoff run --release``, and ``signoff lock``
passes.

The changes since release 1.4 are listed in the table below.

.. table:: Changes since release 1.4

   ===================  =========================================================
   Item                 Change
   ===================  =========================================================
   Configuration        The core's ring read data and error flag have no reset,
   registers            so they keep the completed access's answer until the
                        core's next access (RTL freeze record, d28d5b2)
   Testbench            The resets run answers a ring access cut by a core reset
                        of the minimum length in each of 32 core cycles, for four
                        kinds of access, and checks the answer flit
   Own checks           The four-state reset check runs first among them
   Documents            Interface 2.2, 2.3, 3.1, 5.4, 6.2, 7.1 to 7.3 and 9, plan
                        9.1 and the targets table: rules that were left open and
                        the condition of the lookup-rate target
   ===================  =========================================================

2. Ring access and core reset
=============================

A ring access that met a core reset 2.5 to 12 ns after the node took
its flit was answered cmd 2 with data 0, and a write of the read-only
STATUS was answered cmd 2 with its write data.
The configuration registers cleared their read data and error flag on
the first core_clk edge that saw the reset, while the node's two-stage
synchronizer still showed the acknowledge for up to two ring_clk edges.
The node then took error 0 and data 0 for the answer.

The two registers now have no reset.
They are loaded only by an access and keep its answer until the next
one, which after a core reset comes at least eight core_clk cycles after
the acknowledge fell: the reset lasts four cycles, the reset tree and
the request synchronizer add four more.
The node has taken its answer by then, within about one ring_clk cycle
(5 ns) of the acknowledge's fall.
The request, address and write data of the other direction already had
no reset, so a ring reset cannot change them under a core access.

The resets run checks the answer flit of a read of REGION (after writing
0x2B), a read of STATUS, a read of 0x0405 (no register) and a write of
STATUS, with a core reset of 5 ns falling in each of the 32 core cycles
after the node takes the flit.
On release 1.4's RTL it failed 32 times, at offsets 1 to 8 (2.0 to
11.5 ns) for every kind of access; on the mended RTL it passes in the
simulator and in the sign-off's bench, at both seeds.

.. code-block:: text

   release 1.4 RTL, +test=resets, seed 1:
   CHECK FAILED: read of 0401, core reset 2.53 ns after its flit (offset 1), answered cmd 2 data 00000000, expected an error flit or cmd 2 data 0000002b
   CHECK FAILED: read of 0401, core reset 3.79 ns after its flit (offset 2), answered cmd 2 data 00000000, expected an error flit or cmd 2 data 0000002b
   release 1.5 RTL, +test=resets, seed 1:
   NOTE core reset across read of 0401: 2 error flits, 30 answers, 24 resets before the answer, 8 after
   NOTE core reset across read of 0400: 2 error flits, 30 answers, 24 resets before the answer, 8 after
   NOTE core reset across read of 0405: 32 error flits, 0 answers, 24 resets before the answer, 8 after
   NOTE core reset across write of 0400: 32 error flits, 0 answers, 24 resets before the answer, 8 after
   BENCH PASS

The resets run now takes about 78,000 core cycles instead of 23,600.
The four-state reset check passes on the released RTL, and was seen to
fail once on a copy whose ring output valid had no reset.

3. The top's layout
===================

The changed RTL gave the top's synthesis 16,445 cells against 16,315 for
release 1.4's RTL on the same tool version (16,307 recorded in run 030).
The difference is spread over the whole netlist, where the mapper chose
other gates (OA332x1 +256, OA222x2 -187, NAND2x1 +71, AO32x1 -111), and
not in the 33 changed registers.
Every later stage ran with release 1.4's settings, so the layout differs
from release 1.4's only as far as that netlist moved it.

The top holds 25,123 placed instances against release 1.4's 25,642; the
table below gives the cells by cause, from ``make buffer-census`` on the
final netlist.

.. table:: The top's cells by cause, releases 1.4 and 1.5

   ===============================  =======  =======  ======
   Cause                            1.4      1.5      Change
   ===============================  =======  =======  ======
   Hold cells, scan steps           492      552      +60
   Hold cells, ports                715      817      +102
   Hold cells, spine                1,366    1,058    -308
   Hold cells, other classes        240      187      -53
   Timing repair cells              2,829    2,454    -375
   Repeaters on held nets           40       41       +1
   Clock tree                       731      666      -65
   Design repair and port buffers   2,929    2,984    +55
   Synthesized cells                16,300   16,364   +64
   ===============================  =======  =======  ======

The global route leaves 8 GCell edges one track over capacity, all with
free tracks, at the host channel on the spine (x 274 um, y 133 to
153 um, and x 286 to 288 um, y 173 um), where release 1.4 left 2; the
router gave up the double spacing of 672 nets (656 in release 1.4).
Detailed routing ends with no violation.

4. Sign-off figures
===================

.. image:: img/031_top_final.png
   :width: 600
   :alt: The routed top of release 1.5

The picture shows the routed top's signal wires, drawn by the flow's
picture script from the final DEF.

The figures of both levels are given in the table below, against
release 1.4.

.. table:: Sign-off figures, releases 1.4 and 1.5

   ==============================  ==============  ==============  ==============  ==============
   Figure                          Slice 1.4       Slice 1.5       Top 1.4         Top 1.5
   ==============================  ==============  ==============  ==============  ==============
   Verdict                         PASS            PASS            PASS            PASS
   Verdict with --release          PASS            PASS            PASS            PASS
   Placed instances                28,075          28,075          25,642          25,123
   Synthesized cells               22,152          22,152          16,307          16,437
   Cell area (um2)                 4,758.6         4,758.6         4,588.0         4,572.8
   Setup slack, slow (ps)          +56.1           +56.1           +51.0           +51.0
   Hold slack, fast (ps)           +12.9           +12.9           +9.9            +10.5
   Power, virus window (mW)        20.80           20.80           178.71          178.39
   Static drop, VDD                0.145%          0.145%          1.150%          1.151%
   Static drop, VSS                0.166%          0.166%          1.148%          1.146%
   Global-route overflow (edges)   87              87              2               8
   DRC markers, judged             0               0               0               0
   ==============================  ==============  ==============  ==============  ==============

The slice, built again from release 1.4's inputs, gives release 1.4's
figures in every row.
The top keeps 51.0 ps of setup, more than the 40 ps that the port
budgets' clock reference needs.
Its power by group over the window is given in the table below; each
group holds its cells' leakage.

.. table:: Top's power by group over the window (mW)

   ==============  ===========  ===========  =======
   Group           Release 1.4  Release 1.5  Change
   ==============  ===========  ===========  =======
   Clock           2.488        2.325        -0.163
   Sequential      3.198        3.200        +0.002
   Combinational   6.644        6.491        -0.153
   Top's own       12.330       12.016       -0.314
   Slices          166.375      166.375      0
   Block           178.705      178.391      -0.314
   ==============  ===========  ===========  =======

The run 030 record gave the top's own power as 12.395 mW, adding the
leakage (0.065 mW) to groups that already hold it; the groups add up to
12.330 mW, and the block's 178.705 mW is their sum with the slices'.
The top's 0.31 mW less follows its 519 fewer cells, most of them in the
clock tree and the timing repair.

.. code-block:: text

   SIGNOFF PASS ormara_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ormara_mc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   (--release) SIGNOFF PASS ormara_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   (--release) SIGNOFF PASS ormara_mc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   ormara_mc: placed_cells 25123, cell_area_um2 4572.8, power_mw 178.391, router_violations 0, drc_violations 0
   ir: drop/VDD 1.1507 % (at most 1.6), 8.05 mV at u_slice3; drop/VSS 1.1463 % (at most 1.6), 8.02 mV at u_slice7

5. Own checks
=============

The own checks of ``make signoff`` are given in the table below.

.. table:: Own checks, releases 1.4 and 1.5

   ==================================  ======================  ======================  ==========
   Check                               Release 1.4             Release 1.5             Limit
   ==================================  ======================  ======================  ==========
   Four-state reset                    not in make signoff     PASS                    no unknown
   Flat insertion delay, slow          537.7 ps                536.9 ps                595 ps
   Flat skew, slow / fast              57.2 / 52.9 ps          54.6 / 50.3 ps          100 ps
   Flat setup, slow func               +40.5 ps                +42.1 ps                met
   Flat hold, fast                     +10.0 ps                +10.4 ps                met
   Scan shift                          19 chains, 58,837       19 chains, 58,837       no lost bit
   SLVT share                          2.96%                   2.95%                   32%
   IR sum at 1.25x, worst slice        1.642% (u_slice7 VSS)   1.640% (u_slice7 VSS)   3%
   Flat block at 1.25x, VDD            0.536%                  0.536%                  3%
   Flat block at 1.25x, VSS            0.568%                  0.561%                  3%
   Crosstalk, window bound             4 listed (OPEN)         2 listed (OPEN)         none
   Glitch, hard classes                2 listed (OPEN)         none over margin        none
   ==================================  ======================  ======================  ==========

The IR sum is 1.640% at u_slice7's VSS (release 1.4: 1.642%), with the
slice's own 0.166% and the top's 1.146% (1.148%).
The flat block in context drops 0.561% on VSS at 1.25x, at u_slice6's
64x28 SRAM (release 1.4: 0.568% at the same SRAM of u_slice5), and
0.536% on VDD at u_slice4's clock root buffer (0.536%), with the
block's 0.31 mW less; both levels alone agree with their sign-off in
the analysis's calibration.

.. image:: img/031_mc_VSS.png
   :width: 600
   :alt: VSS drop of the top over the virus window

The maps of both rails at each level alone (``make ir-maps``) are kept
beside this record (img/031_mc_VDD.png, img/031_mc_VSS.png,
img/031_slice_VDD.png, img/031_slice_VSS.png).
The hand-off views of both levels were rebuilt with ``make handoff``.

.. code-block:: text

   own-checks: xcheck PASS
   own-checks: scan-shift PASS
   own-checks: vt-share PASS
   own-checks: clock-window PASS
   own-checks: flat-timing PASS
   xtalk report: OPEN, 2 listed misses remain (tests/xtalk_misses.tsv)
   own-checks: xtalk-timing OPEN
   glitch: no victim of the hard classes over its margin (1116 s)
   own-checks: glitch PASS
   ir sum: ir_sum_pct 1.640 at u_slice7 VSS against 3: PASS
   own-checks: ir-sum PASS
   ir context: Flat drop at 1.25x: 0.561% on VSS in u_slice6 at u_slice6/u_color_remap.u_table.u_macro, against 3%: PASS
   own-checks: ir-context PASS
   own checks: 8 passed, 1 open, 0 failed

6. Crosstalk and glitch
=======================

The worst slack of each scene in the nominal and window views is given
in the table below (slow corner for setup, fast for hold, func mode;
scan_shift is no worse in any scene).

.. table:: Worst slack under the window bound, func (ps)

   =========  =====  ========  ========  ========  ========
   Scene      Check  Nominal   Nominal   Window    Window
                     1.4       1.5       1.4       1.5
   =========  =====  ========  ========  ========  ========
   Slice      setup  +54.4     +54.4     +7.7      +7.7
   Slice      hold   +12.9     +12.9     +3.3      +3.3
   Top        setup  +52.4     +52.1     -34.6     +8.7
   Top        hold   +10.0     +10.4     +6.6      +6.2
   Flat       setup  +40.5     +42.1     -27.4     +1.3
   Flat       hold   +10.0     +10.4     -7.4      -2.3
   =========  =====  ========  ========  ========  ========

The top's host-side setup paths (req_ready, resp_valid and the response
collector), which release 1.4's hold patches had moved, meet the bound
in the new layout, where the routed repair's hold passes put 199 fewer
hold cells, 308 fewer of them on the spine.
No flow setting changed, and the fix at the cause named in release 1.4
(a setup pass under the bound after the last routing patch) was not
made, so a later layout can meet these paths again or not.
Read flat, hold misses by 2.3 ps on the outputs axi_wdata[46], [35] and
[27] of the write chain's last stage, in func and scan_shift: their
budgets start 11.3 ps later flat than at the top alone at the fast
corner (early reference 306.9 against 295.7 ps), beyond the routed
repair's 10 ps output margin, and the top alone meets them.
The miss is listed in tests/xtalk_misses.tsv, and the check ends OPEN.

The glitch check finds no victim of the clock, reset, SRAM control or
clock-gate enable classes over its margin at any level, corner or mode,
and tests/glitch_misses.tsv is empty.
The worst of each class are given in the table below (ratio of peak to
margin, worst over both corners and modes).

.. table:: Glitch against the noise margin, releases 1.4 and 1.5

   ==================  ==========  ==========  ==========  ==========
   Class               Top 1.4     Top 1.5     Flat 1.4    Flat 1.5
   ==================  ==========  ==========  ==========  ==========
   Clock               0.50        0.67        0.92        0.92
   Reset               0.70        0.80        0.70        0.80
   SRAM control        no net      no net      0.60        0.60
   Clock-gate enable   1.17        0.85        1.17        0.90
   ==================  ==========  ==========  ==========  ==========

The error-line clock gate 2 of the AXI4 manager, over its margin in
release 1.4 (an OR3x4 through 2.9 kohm of wire), is now driven by an
OR3x2 through 2.6 kohm and reaches 0.85; its neighbour, gate 3, an
OR3x1 through 1.2 kohm, reaches the same.
Both stand where the placement of the new netlist left them, and the
top still has no enable repeaters, so the margin of these enables is
not held by design.
The top's worst reset net is the branch of the reset tree into
rebuffer35839 (0.80).

7. Not done
===========

DRC ran on sampled windows of the new layouts: the whole run and four
further draws (seeds 2 to 5) covered 94 of the slice's 169 windows
(55.6%), and the whole run and two draws (seeds 2 and 3) 712 of the top's
1,891 (37.7%), all with no marker in a judged rule.
Three more draws (seeds 4 to 6) were stopped unfinished before the
release was submitted.
The slice's 28,075 instances stay 8% over its planned 26,000.
Couplings between the top's wires and the slices', couplings under
0.1 fF, glitch width, supply noise, the drop inside the SRAMs and
dynamic drop are not analysed.
