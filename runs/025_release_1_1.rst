==============================================================
Run 025: release 1.1
==============================================================

1. Setup
========

Release 1.1 signs off release 1.0's layouts again with power read over
the virus window, on a workload run that streams fills and write-backs
at their bounds, and with the bench cases and proofs that answer the
surviving mutants.
The RTL, the constraints and the layout scripts did not change.

A clean checkout was made at commit 21cea80, where ``make final-slice
final-top`` rebuilt both levels from synthesis to GDS on 8 threads in
about 5 minutes.
Both GDS files have the same content as release 1.0's, time stamps
aside (scripts/gds_same.py).
The checkout was then brought to commit 940dd76, which changes the
testbench, the workload, the proofs and documents only, where ``make
signoff SIGNOFF_RECORD=--record`` found the layouts up to date, ran the
whole sign-off of both levels and passed the own checks.
Both levels then passed ``signoff run --release``.
The whole runs took 12 minutes (slice) and 30 minutes (top) on 12
cores, and the own checks 37 minutes.

The changes since release 1.0 are listed in the table below.

.. table:: Changes since release 1.0

   ===========================  =========================================================
   Item                         Change
   ===========================  =========================================================
   Power basis                  Both sign-off configurations read power over the virus
                                window (workload_window_start_ns to _end_ns), run 024
   Virus stimulus               Dirty warm-up, only missing requests until the window
                                closes, lower half moved up first, DRAM model at 4 to 12
                                cycles in the window (plan, section 9.1)
   Mutants                      Two hazards cases catch slice mutant 95 and the top's
                                control mutant 95; slice mutant 11 proved equivalent
   DRC draws                    Two more top draws (seeds 6 and 7)
   Build                        make deps; each own check tests its tools and modules first
   ===========================  =========================================================

2. Sign-off figures
===================

The figures of both levels are given in the table below, against
release 1.0.

.. table:: Sign-off figures, releases 1.0 and 1.1

   ==============================  ==============  ==============  ==============  ==============
   Figure                          Slice 1.0       Slice 1.1       Top 1.0         Top 1.1
   ==============================  ==============  ==============  ==============  ==============
   Verdict                         PASS            PASS            PASS            PASS
   Verdict with --release          PASS            PASS            PASS            PASS
   Setup slack, slow (ps)          +89.3           +89.3           +37.9           +37.9
   Hold slack, fast (ps)           +13.3           +13.3           +12.2           +12.2
   Power basis                     whole run       window          whole run       window
   Power (mW)                      19.04           20.64           159.36          177.68
   Static drop, VDD                0.148%          0.147%          1.050%          1.141%
   Static drop, VSS                0.158%          0.160%          1.048%          1.139%
   R / W beats per kcycle          359.5 / 70.0    998.2 / 993.0   359.5 / 70.0    998.2 / 993.0
   Requests per kcycle             1000            999             1000            999
   Line / branch coverage          99.5 / 98.5%    99.5 / 98.5%    99.2 / 98.5%    99.2 / 98.5%
   Mutants caught, all             29 of 30        29 of 30        30 of 30        30 of 30
   Mutants caught, control         17 of 20        18 of 20        19 of 20        20 of 20
   DRC markers, judged             0               0               0               0
   ==============================  ==============  ==============  ==============  ==============

The power of each group is given in the table below, over the window.
The top's macro group is the eight slices at the slice's own power.

.. table:: Power by group over the window, release 1.1 (mW)

   ==============  ========  ========
   Group           Slice     Top
   ==============  ========  ========
   Clock           1.546     2.178
   Sequential      2.637     2.808
   Combinational   3.273     7.584
   Macro           13.182    165.108
   Total           20.638    177.678
   Leakage         0.816     0.067
   ==============  ========  ========

.. code-block:: text

   SIGNOFF PASS ormara_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ormara_mc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   (--release) SIGNOFF PASS ormara_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   (--release) SIGNOFF PASS ormara_mc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   note: activity is counted from 11498 to 16498 ns of the run's 53161.9
   note: each ormara_slice counts with the 20.64 mW of its own run
   drop/VDD : 1.141 % (at most 1.6), 7.99 mV at u_slice3 (498.567, 66.677)
   drop/VSS : 1.1394 % (at most 1.6), 7.98 mV at u_slice7 (498.567, 235.007)
   survivor 11 (all): ... 'issue_q.kind == KIND_TABLE', in the logic of u_migration_engine.table_busy
   survivor 97 (control): rtl/slice/tag_pipeline.sv:226: u_tag_pipeline.lock_ok stuck at 1
   survivor 98 (control): rtl/slice/migration_engine.sv:70: 'state == ENGINE_MOVES' stuck at 1

The slice's survivors 11 and 98 are proved equivalent at the slice's
ports by the project's proofs (``make -f tests/mutant_proofs.mk
mutant-proofs``, testbench notes section 8), which the sign-off's own
short proof does not settle.
lock_ok stuck at 1 is not caught, and the property that makes it
harmless is proved only in functional mode with the slice's input queue
never overrun (``make -f tests/lock_record_proof.mk lock-record-proof``,
140 s, testbench notes section 8).

The virus figures of the window, before and after the stimulus change,
are given in the table below.
The port figures come from the sign-off's bench run, and the SRAM and
engine figures from ``make workload-activity`` at seed 1 (release 1.0's
by the present probe on release 1.0's bench).
Their bounds and what limits each are derived in the plan, section 9.1.

.. table:: Virus window figures, releases 1.0 and 1.1

   =====================================  ============  ============  ==========
   Figure                                 Release 1.0   Release 1.1   Bound
   =====================================  ============  ============  ==========
   Requests per 1,000 cycles              1000          999           1000
   AXI4 R beats per 1,000 cycles          359.5         998.2         1000
   AXI4 W beats per 1,000 cycles          70.0          993.0         1000
   Tag SRAM reads per cycle               0.629         0.532         0.66
   Data SRAM reads per cycle              0.039         0.045         0.25
   Colour-table reads per cycle           0.514         0.351         0.47
   Lines moved per 1,000 cycles, slice    70.6          57.3          88
   Empty issue slots per 1,000 cycles     127           123           0
   =====================================  ============  ============  ==========

3. Own checks
=============

The own checks ran on both levels' sign-off results, as listed in the
table below.
Flat timing, the clock window, the scan shift and the SLVT share read
the same layouts as release 1.0 and gave the same figures.

.. table:: Own checks, releases 1.0 and 1.1

   ==================================  ======================  ======================  ==========
   Check                               Release 1.0             Release 1.1             Limit
   ==================================  ======================  ======================  ==========
   Flat insertion delay, slow          532.5 ps                532.5 ps                595 ps
   Flat skew, slow / fast              55.5 / 50.0 ps          55.5 / 50.0 ps          100 ps
   Flat setup, slow func               +18.0 ps                +18.0 ps                met
   Flat hold, fast                     +12.2 ps                +12.2 ps                met
   Scan shift                          19 chains, 58,837       19 chains, 58,837       no lost bit
   SLVT share                          2.96%                   2.96%                   32%
   IR sum at 1.25x, worst slice        1.507% (u_slice7 VSS)   1.625% (u_slice7 VSS)   3%
   Flat block at 1.25x, VDD            0.521%                  0.537%                  3%
   Flat block at 1.25x, VSS            0.539%                  0.567%                  3%
   ==================================  ======================  ======================  ==========

The flat block's worst drop is 3.18 mV on VSS at the feed point of
u_slice5's 64x28 SRAM, as in release 1.0, and 3.00 mV on VDD at
u_slice4's clock root buffer.
Both levels alone agree with their sign-off within 0.06% in the
analysis's calibration.

.. image:: img/025_context_flat_VSS.png
   :width: 600
   :alt: VSS drop of the flat block over the virus window

The maps of both rails of the flat block (in-context analysis) and of
each level alone (``make ir-maps``) are kept beside this record
(img/025_context_flat_VDD.png, img/025_context_flat_VSS.png,
img/025_mc_VDD.png, img/025_slice_VSS.png).

4. Drop by basis
================

The drop of every basis over release 1.0's whole run, over the window
with release 1.0's stimulus (run 024) and over the window with the new
stimulus is given in the table below, in percent of 0.7 V at 1.25 times
the power.

.. table:: Static drop at 1.25x by power basis

   ================================  ==============  ==============  ==============
   Basis                             1.0, whole run  1.0, window     1.1, window
   ================================  ==============  ==============  ==============
   Block power (mW, at 1x)           159.36          176.85          177.68
   Slice alone, VDD / VSS            0.184 / 0.197   0.204 / 0.203   0.184 / 0.201
   Top, slices at one point          1.312 / 1.309   1.465 / 1.463   1.426 / 1.424
   IR sum, worst                     1.507           1.671           1.625
   Flat block in context, VDD        0.521           0.580           0.537
   Flat block in context, VSS        0.539           0.587           0.567
   ================================  ==============  ==============  ==============

The new stimulus draws 0.64 mW less in each slice and 6 mW more in the
top's own logic than release 1.0's stimulus over the window (run 024,
section 4).
The top's, the sum's and the flat block's drops, which the slices'
currents drive, therefore lie between those of the two earlier bases,
while the block's power is the highest of the three.

5. DRC coverage
===============

The whole runs drew the same windows as release 1.0's, and the six
further top draws and four slice draws ran on release 1.0's GDS, whose
content the rebuilt GDS equals.
``make drc-coverage`` counts 94 of the slice's 169 windows (55.6%) and
1,051 of the top's 1,891 (55.6%), with no marker in a judged rule.

.. code-block:: text

   build/drc_draws/ormara_mc_seed6              pass windows  379  new   87  markers 0 (stock rules 387689)
   build/drc_draws/ormara_mc_seed7              pass windows  379  new   78  markers 0 (stock rules 392210)
   covered 1051 of 1891 windows (55.6%)

6. Not checked
==============

The drop inside the SRAMs and dynamic drop were not analysed, and every
SRAM timing, power and drop figure rests on abstract SRAM views and is
an estimate.
Global routing overflow (slice 64, top 11 GCell edges, free tracks) is
unchanged, since the layouts are.
