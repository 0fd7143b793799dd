==================================================================
Run 029: trial, enable gates beside their clock gates and SRAMs
==================================================================

1. Setup
========

Run 029 tries the cure of run 028's slice misses at their cause in a
working clone, and is not a release.
The slice was built again from release 1.3's inputs (commit 8f246ec)
with ``export ENABLE_PULL_DISTANCE = 10`` added to
flow/ormara_slice/config.mk.
After the tree, flow/enable_pull.tcl moves every gate that drives a
clock gate's enable or an SRAM's chip or write enable from more than
10 um away, and drives at most one further load, onto the clock gate
(or 2 um west of the SRAM's pin), and the tree stage's legalisation and
repairs then run as before.
Without the variable nothing moves, and the slice's GDS came out the
same as release 1.3's (checked with scripts/gds_same.py on a rebuild of
the same commit).

The trial was judged with the sign-off's parasitics and slack steps
(``signoff run --only parasitics`` and ``--only slack``) and the glitch
check at the slice alone; the top, the flat block, the crosstalk check
and the rest of the sign-off were not run on it.

2. Results
==========

The hook moved 60 gates, every far enable gate that drives at most one
further load.
The results against release 1.3 are given in the table below.

.. table:: Trial against release 1.3, slice alone

   =========================================  ==============  ==============
   Figure                                     Release 1.3     Trial 029
   =========================================  ==============  ==============
   Sign-off setup / hold slack                +115.6 / +12.9  +58.3 / +13.6
                                              ps              ps
   Placed instances                           28,053          27,455
   Global-route overflow (GCell edges)        87              117
   Glitch misses, clock-gate enable           31              4
   Glitch misses, SRAM control                2               2
   Worst clock-gate enable ratio              1.50            1.20
   Clock nets over the margin                 0               0
   =========================================  ==============  ==============

Setup falls by 57 ps.
The worst path now runs from the mem_wb_ready port through the fill
buffer's control fan-out (buffers with 28 and 18 loads) into its
write-back address registers; whether the moved gates' longer inputs
load that fan-out was not traced.
Those inputs are data, which the glitch check only reports.
The six victims that remain are drawn below, from driver (square) to
worst receiver (dot; an SRAM at its lower left corner), by
scripts/glitch_map.py from the trial's tables.

.. image:: img/029_slice_glitch.png
   :width: 560
   :alt: The slice's remaining glitch misses in the trial

* Three branches of the scan_en tree to clock gates' test enables
  (BUFx24 through 1.8 and 2.2 kohm of wire, and a BUFx2), which the hook
  leaves alone since they drive many loads.
* The enable of an info gate, whose AND3x1 now stands beside its clock
  gate but holds with 2.5 kohm (1.14).
* The chip enable of way 2, whose AND4x1 stands beside the SRAM but
  holds with 3.3 kohm (1.23), and the write enable of way 3, an INVx5
  with more loads than the hook moves, through 2.5 kohm of wire (1.14).

3. Conclusion
=============

A short enable wire cures the clock-gate enables as plan section 6.7
expects; what remains needs the weak drivers sized up (AND3x1, AND4x1)
and the scan_en tree's stubs to the clock gates' test enables kept
short.
The hook with those two additions, a top rebuilt on the new slice, and
every check of a release are left to the next release.
On the figures read here the trial keeps the slice's targets (setup
+58.3 ps against the 20 ps that the flat reading needs, hold +13.6 ps);
the crosstalk bound, which the release repairs to, was not read.
