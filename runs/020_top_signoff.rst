==============================================
Run 020: sign-off of both levels, SIGNOFF PASS
==============================================

1. Setup
========

The top's M9 straps were moved onto the bump columns (run 019's fix),
and the top ran again from its floorplan to GDS (``make final-top``)
with every other setting unchanged.
The slice's whole sign-off ran first on its final layout of run 016
with the testbench's new directed cases, then the top's with 12 cores
and ``--record``, which wrote the top's figures to
``runs/signoff.csv``.
The slice's run took 15 minutes and the top's 36, 35 of them in the
DRC deck, which ran on 379 of the die's 1,891 windows.
Before the whole run, the drop check alone on the new layout had read
VDD 1.37% and VSS 1.42%.

2. Results
==========

Both levels give SIGNOFF PASS.

.. code-block:: text

   SIGNOFF PASS ormara_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   PASS  slack        42 of 42 items passed, 142 s
   PASS  clocks       16 of 16 items passed, 423 s
   PASS  ir           2 of 2 items passed, 1108 s
           note: static, with ideal supplies: VDD at the 720 points of power.sources; VSS at the 720 points of power.sources
   PASS  mutants      2 of 2 items passed, 1391 s
   PASS  drc          3 of 3 items passed, 2114 s
           note: the deck ran on 379 of the die's 1891 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS ormara_mc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The main figures of both levels are given in the table below.

.. table:: Sign-off figures, run 020

   ==============================  ==============  ==============
   Figure                          Slice           Top
   ==============================  ==============  ==============
   Setup slack, worst (ps)         +93.6           +113.7
   Hold slack, worst (ps)          +9.9            +12.3
   Power (mW)                      19.14           158.85
   Static drop, VDD / VSS          0.294 / 0.292%  1.37 / 1.42%
   Line / branch coverage          99.2 / 98.5%    99.2 / 98.5%
   Mutants caught, all / control   96.7 / 90%      100 / 100%
   Placed cells                    32,637          36,541
   ==============================  ==============  ==============

The top's power counts each slice with its own run's 19.14 mW.

3. Own checks
=============

The project's own checks ran on both levels' sign-off results, with
the results in the table below (``make own-checks``).

.. table:: Own checks on run 020

   ==============  =============================================  =======
   Check           Figure                                         Verdict
   ==============  =============================================  =======
   Clock window    slow 451.4 to 516.2 ps, skew 64.8 ps           PASS
                   fast 306.3 to 358.5 ps, skew 52.2 ps
                   (58,750 sinks, both modes alike)
   Flat timing     func: setup +83.0 ps (slow), hold +9.9 ps      PASS
                   (fast); scan_shift: setup +160.7 ps, hold
                   +9.9 ps
   Scan shift      19 chains, 58,837 flops, no wrong bit, every   PASS
                   scan_in reaching scan inputs alone
   SLVT share      2.45% of 297,637 cells                         PASS
   IR sum          2.146% at u_slice7 VSS at 1.25 times the       PASS
                   power (slice 0.292% + top 1.425%)
   ==============  =============================================  =======

Flat hold (+9.9 ps, inside the slices' response queues) equals the
slice's own figure, so the slice loses no hold margin in the top's
context.
The worst flat setup path (+83.0 ps) also lies inside the slices,
between the fill and flush buffer's entry state registers, 10.6 ps under
the slice's own +93.6 ps; the cause of that difference was not
analysed.

.. image:: img/020_top_final.png
   :width: 600
   :alt: The routed top of run 020

4. IR maps
==========

The maps below show the static drop of each rail at both levels on the
workload, from the sign-off's drop checks (``make ir-maps``).
Each pixel takes the worst drop of the cell pins under it, from blue at
no drop through green and yellow to red at the map's worst point.
In the top's maps each slice is the one point at its centre that the
top's analysis feeds it at, and the slice's own drop comes on top of it.
The drops rest on the abstract SRAM power and are estimates.

.. table:: Worst drop of each map, run 020

   =======  ======================  ======================
   Level    VDD                     VSS
   =======  ======================  ======================
   Slice    2.06 mV (0.294%)        2.04 mV (0.292%)
   Top      9.59 mV (1.370%)        9.97 mV (1.425%)
   =======  ======================  ======================

.. image:: img/020_ormara_slice_ir_VDD.png
   :width: 240
   :alt: Slice VDD drop

.. image:: img/020_ormara_slice_ir_VSS.png
   :width: 240
   :alt: Slice VSS drop

.. image:: img/020_ormara_mc_ir_VDD.png
   :width: 600
   :alt: Top VDD drop

.. image:: img/020_ormara_mc_ir_VSS.png
   :width: 600
   :alt: Top VSS drop

5. Not checked
==============

- The DRC deck ran on a fifth of the top's windows and on 36 of the
  slice's 169; other draws were not run.
- The IR figures rest on the abstract SRAM power and are estimates.
- Global routing still leaves GCell edges one or two tracks over their
  adjusted capacity, all with free tracks: 53 in the slice (in its third
  SRAM channel, where D2 and D3 face each other) and 16 in the top (at
  the spine's centre). A trial that held the slice's two shared channels
  to 50% cell density stopped in legalization, since that blockage
  covers the rows' fixed taps and end caps (DPL-0033), and was not
  pursued; detailed routing is clean at both levels.
