=============================================
Run 019: first whole sign-off of the top
=============================================

1. Setup
========

The whole sign-off ran on the routed top of run 018 (``make final-top``)
with 10 cores, the slice read from its views of run 016 and its GDS.
The bumps were given as power sources for the first time: on the 50 um
checkerboard, each bump fed the M9 straps of its net whose centre lines
run under its 16 um pad, at three points along each strap.
The run took 39 minutes, of which the DRC deck took most; it ran on 379
of the die's 1,891 windows.

2. Results
==========

Every timing, logic, function and layout check passed, with setup
+114.2 ps and hold +12.3 ps over both modes and corners.
The run failed on the drop of VSS and on the missing record row.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 130 s
   PASS  clocks       16 of 16 items passed, 381 s
   PASS  power        4 of 4 items passed, 711 s
           note: each ormara_slice counts with the 19.14 mW of its own run
   FAIL  ir           1 of 2 items passed, 1092 s
           fail drop/VSS: 1.8406 % (at most 1.6), 12.9 mV at u_slice3 (498.567, 66.293)
           note: static, with ideal supplies: VDD at the 216 points of power.sources; VSS at the 108 points of power.sources
   PASS  drc          3 of 3 items passed, 2338 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ormara_mc: run once with --record, and commit it
   SIGNOFF FAIL ormara_mc (not signed off): 28 passed; failed: ir, record; not applicable: frozen, antenna, rebuilt, faults

VDD dropped 1.415% at u_slice7.
The M9 straps stood 3.3 and 8.3 um past each bump column, modulo 10 um,
so a VDD pad covered two VDD straps and a VSS pad one VSS strap, whose
second strap fell 0.3 um outside the pad.
VSS therefore had half the feed points and the larger drop.
The same run's results gave the own checks below.

.. table:: Own checks on run 019

   ==============  ========================================  ==========
   Check           Figure                                    Verdict
   ==============  ========================================  ==========
   Clock window    slow 451.4 to 516.2 ps, skew 64.8 ps       PASS
                   fast 306.3 to 358.6 ps, skew 52.2 ps
   Flat timing     setup +83.0 ps, hold +9.9 ps (func)        PASS
   Scan shift      19 chains, 58,837 flops, no wrong bit      PASS
   SLVT share      2.45% of 297,637 cells                     PASS
   IR sum          2.666% at u_slice3 VSS, 1.25 times power   PASS
   ==============  ========================================  ==========

3. Fix
======

The M9 straps now stand 2.5 and 7.5 um from every bump column, so each
pad covers two straps of its own net, and each strap is fed over the
pad's whole length as ten points 1.6 um apart, which is what the pad's
contact to the strap is.
The next run (run 020) checks the change.
