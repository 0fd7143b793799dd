===========================================================
Run 022: whole sign-off of both levels on run 021's layouts
===========================================================

1. Setup
========

The sign-off command ran its whole set of checks on the slice and the
top as laid out in run 021 (layout from commit 07e3570), with the
figures recorded (``--record``) and with the testbench of commit
0ef3ccb: the power-virus workload whose engines walk for the whole
window, and the directed case with four lock records at once.
The slice ran on 4 cores in 31 minutes, and the top on 9 cores in 37
minutes.

A first top run, started before the slice's run had written its
results, failed the levels check (no run of the slice had judged its
GDS) and counted the slices' power as 0 (7.01 mW in all), since it
reads each slice's power from the slice's own run.
It was run again once the slice's run had ended.

2. Sign-off figures
===================

The figures of both runs are given in the table below, with run 020
for comparison.

.. table:: Sign-off figures, runs 020 and 022

   ==============================  ==============  ==============  ==============  ==============
   Figure                          Slice 020       Slice 022       Top 020         Top 022
   ==============================  ==============  ==============  ==============  ==============
   Verdict                         PASS            PASS            PASS            PASS
   Setup slack, slow (ps)          +93.6           +84.6           +113.7          +128.7
   Hold slack, fast (ps)           +9.9            +13.8           +12.3           +11.7
   Power, workload (mW)            19.14           19.07           158.85          159.55
   Static drop, VDD / VSS          0.294 / 0.292%  0.385 / 0.374%  1.37 / 1.42%    1.37 / 1.42%
   Line / branch coverage          99.2 / 98.5%    99.5 / 98.5%    99.2 / 98.5%    99.2 / 98.5%
   Mutants caught, all / control   96.7 / 90%      96.7 / 85%      100 / 100%      100 / 95%
   Standard-cell area (um2)        5,077.5         4,661.6         5,353.5         5,072.4
   Die area (um2)                  15,397          15,397          181,563         181,563
   DRC markers, judged             0               0               0               0
   ==============================  ==============  ==============  ==============  ==============

Both die areas lie within the outline goals of the limits (15,400 and
181,600 um2).
The slice's setup is set by the fill data port (mem_fill_data[27] to
fill_data[27]), 9 ps under run 020 and still above the 20 ps that the
slice keeps for the flat reading (Ormara-MC flat setup of the slices,
section 6).
The top's setup is set by the request port (req_data[49] to a skid
register), and its hold by a scan step between two request-port
registers.
The slice's drop rose with the busier workload, its SRAMs drawing
13.09 mW of its 19.07 mW.
The worst point lies at (46.4, 41.9) um, in the channel between the
way 1 and tag SRAMs.

The top's drop is the same as in run 020: its worst points are still
the feed points of u_slice7, which the top's analysis draws each
slice's 19.07 mW from.
The static drop with every slice opened up under the top's grid is
given in the plan, section 7.4 (run 020).

.. code-block:: text

   SIGNOFF PASS ormara_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ormara_mc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   drop/VSS : 1.4214 % (at most 1.6), 9.95 mV at u_slice7 (498.567, 235.007)
   die_area_um2 : 1.8156e+05 (at most 1.816e+05)
   die_area_um2 : 15397 (at most 15400)

3. Workload
===========

The workload run is the power virus of the requirements: all eight
slices migrating at once, their engines' moves in every slot that dual
lookups leave free, and AXI4 fills and write-backs streaming.
The bench prints what the ports show, and the probe run
(``make workload-activity``) what they do not, over the same 4,000-cycle
window.
The figures before and after the stimulus change are given in the table
below (seed 1).

.. table:: Workload figures over the window

   ==========================================  ==================  ==================
   Figure                                      Run 020             Run 022
   ==========================================  ==================  ==================
   Lookups per 1,000 cycles                    1,000               1,000
   Dual lookups per 1,000 cycles               942                 1,000
   AXI4 read beats per 1,000 cycles            143.2               359.5
   AXI4 write beats per 1,000 cycles           16.2                70.0
   Tag / data / colour-table reads per cycle   0.538 / 0.044 /     0.629 / 0.039 /
   (each SRAM)                                 0.455               0.514
   Engine moves per 1,000 cycles (slices)      139.0 to 147.3      198.3 to 213.0
   Engine walking cycles of 4,000 (slices)     3,050 to 3,411      4,000 in each
   Run length (cycles)                         9,565               33,821
   ==========================================  ==================  ==================

The probe figures of the last three rows come from the probe run in the
testbench's own simulator (testbench notes, section 7); in the project's
simulator the same run gives 201.0 to 221.0 moves and 4,000 walking
cycles in every slice.
The power check reads its activity over the whole workload run, not the
window.

4. Mutants
==========

Of the three slice mutants left in run 020, the early lock release of
record 3 is now caught by a directed case that holds all four lock
records of slice 0 at once, and the engine request outside its move
state is proved equivalent at the slice's ports (an induction over the
register correspondence of a miter of both RTL copies, 528 s,
``make -f tests/mutant_proofs.mk mutant-proofs``).
lock_ok stuck at 1 stays undecided after 2,055 s and is listed as a
miss.
The sign-off still counts the proved mutant as a survivor, since the
proof is the project's own.
Two further slice survivors appear with the new RTL of the buffer's
flags and the draw: the table-busy compare (mutant 11) and the in-flight
view index compare (mutant 95); neither is analysed.
The top catches 30 of 30 and 19 of 20 control mutants; its survivor
(install_done stuck at 1 in the in-flight flag of slice 0's buffer) is
also in the logic changed after the freeze, and is not analysed.

5. Own checks
=============

The project's own checks ran on both levels' sign-off results
(``make own-checks``), with the results in the table below.

.. table:: Own checks on run 022

   ==============  =============================================  =======
   Check           Figure                                         Verdict
   ==============  =============================================  =======
   Clock window    slow 474.2 to 536.9 ps, skew 62.7 ps           PASS
                   fast 315.3 to 366.5 ps, skew 51.2 ps
                   (58,750 sinks, both modes alike)
   Flat timing     func: setup +79.5 ps (slow), hold +12.2 ps     PASS
                   (fast); scan_shift: setup +143.2 ps, hold
                   +12.2 ps
   Scan shift      19 chains, 58,837 flops, no wrong bit, every   PASS
                   scan_in reaching scan inputs alone
   SLVT share      2.91% of 246,531 cells                         PASS
   IR sum          2.244% at u_slice7 VSS at 1.25 times the       PASS
                   power (slice 0.374% + top 1.421%)
   ==============  =============================================  =======

Hold at the fast corner stays above the flow's 10 ps margin at each
level and flat, in both modes: +13.8 ps in the slice, +11.7 ps in the
top and +12.2 ps flat.
Flat setup (+79.5 ps) lies 5.1 ps under the slice's own figure, within
the 20 ps that the slice keeps for the flat reading.

6. IR maps
==========

The maps below show the static drop of each rail at both levels on the
workload, from the sign-off's drop checks (``make ir-maps``), from blue
at no drop to red at the map's worst point (slice 2.70 mV on VDD and
2.62 mV on VSS, top 9.57 and 9.95 mV).
In the top's maps each slice is the one point that the top's analysis
feeds it at.
The drops rest on the abstract SRAM power and are estimates.

.. image:: img/022_slice_VDD.png
   :width: 240
   :alt: Slice VDD drop, run 022

.. image:: img/022_slice_VSS.png
   :width: 240
   :alt: Slice VSS drop, run 022

.. image:: img/022_mc_VDD.png
   :width: 600
   :alt: Top VDD drop, run 022

.. image:: img/022_mc_VSS.png
   :width: 600
   :alt: Top VSS drop, run 022

7. Static drop in context
=========================

The in-context analysis of the plan, section 7.4, ran on this run's
sign-off results (``make ir-context``, 28 minutes on 4 threads).
It reproduced both levels' own worst drops within 0.07% (slice 2.698
and 2.619 mV, top 9.569 and 9.945 mV against 9.575 and 9.950 mV), and
gives the worst drops of the flat block in the table below.

.. table:: Worst static drop in context, run 022

   =====  ======================  =========  ===========  ===================================
   Rail   Place (um)              At 1x      At 1.25x     What stands there
   =====  ======================  =========  ===========  ===================================
   VDD    (204.17, 251.45)        5.38 mV    0.961%       u_slice5, channel between the way 1
                                  (0.768%)                and tag SRAMs, 17 clock buffers
   VSS    (203.95, 49.58)         5.69 mV    1.016%       u_slice1, the same channel, 18 clock
                                  (0.812%)                buffers
   =====  ======================  =========  ===========  ===================================

Each slice's worst point lies in that channel, as in run 020, and about
half of each drop lies between the M9 straps and the bumps (2.1 to 2.5
mV).
The top's own worst points are its clock leaf buffers in the centre
column between u_slice5 and u_slice6 (3.41 mV on VDD, 3.81 mV on VSS)
and clk_top_tap (3.37 mV on VSS).
The sum of the two sign-off figures (2.244% at 1.25 times) overstates
the flat block's drop (1.016%) by more than half.

.. image:: img/022_context_flat_VSS.png
   :width: 650
   :alt: VSS drop of the flat block in context, run 022

.. image:: img/022_context_flat_VDD.png
   :width: 650
   :alt: VDD drop of the flat block in context, run 022

.. image:: img/022_context_u_slice1_VSS.png
   :width: 400
   :alt: VSS drop of u_slice1 in context, run 022

.. image:: img/022_context_u_slice1_VDD.png
   :width: 400
   :alt: VDD drop of u_slice1 in context, run 022

8. DRC coverage
===============

The drc check runs the deck on a fifth of each die's 10 um windows (36
of the slice's 169 and 379 of the top's 1,891), and draws others with
``--seed``.
Further draws ran on the same final layouts (``make drc-draws``), each
in a folder of its own, and ``make drc-coverage`` counted the windows
that all draws covered together.
The draw favours windows that hold more wires, so each new draw adds
fewer new windows than the one before.
The results are given in the table below.

.. table:: DRC windows checked, run 022

   ======  =============================  ==========  ===============  ===============
   Level   Draws                          Windows     Covered          Judged markers
   ======  =============================  ==========  ===============  ===============
   Slice   whole run, seeds 2 to 5        169         95 (56.2%)       0
   Top     whole run, seeds 2 to 7        1,891       1,057 (55.9%)    0
   ======  =============================  ==========  ===============  ===============

Each draw added 36, 22, 18, 10 and 9 new windows in the slice, and
379, 158, 144, 108, 106, 87 and 75 in the top.
No draw found a marker in a judged rule.
The markers that every draw found lie in the deck's rules that stock
blocks break too (11 in the slice, 16 in the top), which the check
counts and does not judge: about 22,000 a draw in the slice and 250,000
in the top, most of them V7.M8.AUX.2, V4.M5.AUX.2 and V5.M6.AUX.2 (via
enclosure on the supply grid), V2.M3.AUX.2, LIG.S.4-5 and M1.S.2.

9. Not checked
==============

- The DRC deck ran on 56.2% of the slice's windows and 55.9% of the
  top's, not on all of them.
- Every IR and power figure rests on the abstract SRAM power and is an
  estimate, and the SRAM timing on the typical-only SRAM views.
- The slice mutant lock_ok stuck at 1 is neither caught nor proved
  equivalent, and the slice mutants 11 and 95 and the top's control
  survivor were not analysed.
- The sign-off's release bars (``--release``) were not run.
