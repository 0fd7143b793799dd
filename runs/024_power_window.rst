==============================================================
Run 024: power and drop over the virus window
==============================================================

1. Setup
========

Release 1.0 read power, and so every drop figure, over the whole
workload run of 42,277 ns, since neither sign-off configuration set a
power window.
The virus window that the bench prints (workload_window_start_ns to
workload_window_end_ns) is 5,000 ns of it, and reset, warm-up, the
later resizes and the drain diluted the load.
Both configurations now name those two figures as the power check's
from_ns and to_ns (commit d5eb444).

This run applied the window to release 1.0's layouts (commit 83fa23e)
and release 1.0's workload stimulus, with the sign-off command's power
and ir checks alone (``--only power,ir``), the slice first.
The top counts each slice at the power of the slice's own whole run.
With only those two checks run for the slice, a first top run counted
the slices at zero and read 6.59 mW, so the top was run again from a
scratch copy of its configuration that gives each slice the slice's
window power (power.macro_mw, 21.2821 mW).
The in-context analysis and the IR sum then ran on both window runs.
The power check's notes confirm the window at both levels:

.. code-block:: text

   note: activity is counted from 11386 to 16386 ns of the run's 42276.9

2. Power by group
=================

The power of one slice (u_slice0's activity, as the sign-off counts it)
is given in the table below, at the typical corner.
Leakage is part of each group and is also given alone.

.. table:: Slice power in mW, release 1.0 stimulus

   ==============  ==========  ===========
   Group           Whole run   Window
   ==============  ==========  ===========
   Clock           1.553       2.144
   Sequential      2.261       3.170
   Combinational   2.127       2.809
   Macro (SRAMs)   13.094      13.159
   Total           19.036      21.282
   Leakage         0.816       0.815
   ==============  ==========  ===========

The top's figures are given in the table below.
Its macro group is the eight slices, each at its own run's power.

.. table:: Top power in mW, release 1.0 stimulus

   ==============  ==========  ===========
   Group           Whole run   Window
   ==============  ==========  ===========
   Clock           1.693       1.654
   Sequential      1.430       1.356
   Combinational   3.948       3.581
   Macro (slices)  152.291     170.257
   Total           159.362     176.848
   Leakage         0.070       0.070
   ==============  ==========  ===========

The slices draw 12% more over the window than over the whole run, and
the top's own logic 7% less, since the warm-up and drain keep the AXI4
paths busier than the window does.

3. Static drop
==============

The drop of each basis is given in the table below, in percent of
0.7 V at the workload's power and at 1.25 times it.
The level figures are the sign-off's, the IR sum is make ir-sum, and the
flat block is make ir-context with the whole run's analysis (run 023)
as its before.

.. table:: Static drop, release 1.0 layouts and stimulus

   ================================  ==============  ==============  ==============  ==============
   Basis                             Whole, 1x       Window, 1x      Whole, 1.25x    Window, 1.25x
   ================================  ==============  ==============  ==============  ==============
   Slice alone, VDD / VSS            0.148 / 0.158   0.164 / 0.162   0.184 / 0.197   0.204 / 0.203
   Top, slices at one point          1.050 / 1.048   1.173 / 1.171   1.312 / 1.309   1.465 / 1.463
   IR sum, worst slice and rail      1.206           1.337           1.507           1.671
                                     u_slice7 VSS    u_slice3 VDD    u_slice7 VSS    u_slice3 VDD
   Flat block in context, VDD        0.417           0.464           0.521           0.580
   Flat block in context, VSS        0.431           0.470           0.539           0.587
   ================================  ==============  ==============  ==============  ==============

The worst point of the flat block stays where it was, at the 64x28
SRAM of u_slice5 on VSS (3.02 mV whole, 3.29 mV window).
Every hot spot of the run 023 analysis rises by 0.07 to 0.41 mV, except
one 10 um tile at the top's south edge (74, 1 um), which rises from 1.70
to 2.94 mV on VDD.
Every figure stays within its limit: 0.8% in the slice, 1.6% at the
top, and 3% at 1.25 times for the sum and the flat block.

.. image:: img/024_context_flat_VSS_window.png
   :width: 600
   :alt: VSS drop of the flat block over the virus window

4. The new virus stimulus on the same layouts
=============================================

The workload run was then changed to stream fills and write-backs at
their bounds (plan, section 9.1), and the power check was run again on
the same layouts with the window, at commit 19e78c0 (``--only power``;
the top again with the slice's window power given by power.macro_mw).
The figures are given in the table below.

.. table:: Window power in mW, release 1.0 against the new stimulus

   ================================  ===========  ===========
   Figure                            Release 1.0  New
   ================================  ===========  ===========
   Slice clock                       2.144        1.546
   Slice sequential                  3.170        2.637
   Slice combinational               2.809        3.273
   Slice total                       21.282       20.638
   Top's own logic                   6.591        12.570
   Block total                       176.848      177.674
   ================================  ===========  ===========

Each slice draws 0.64 mW less with the new stimulus, mainly in its
clock, because fewer of its issue slots carry moves and walks and the
pipeline's gated registers switch less.
The top's own logic draws nearly twice as much, with both AXI4 data
channels busy in almost every cycle, so the block as a whole draws
slightly more.
The new stimulus is kept, and release 1.1 is signed off on it.

5. Not checked here
===================

The other sign-off checks were not run on these folders, and no layout
changed.
The top's runs here took the slice's power from a scratch configuration
(power.macro_mw), which the project's configuration does not carry:
in a whole run the top reads it from the slice's whole run.
