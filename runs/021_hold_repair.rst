==========================================================
Run 021: hold repair at its causes, both levels to GDS
==========================================================

1. Setup
========

Both levels ran again from synthesis to GDS (``make final-slice
slice-views final-top``, 8 threads), with the buffer's flag arrays held
at the buffer depth (RTL freeze table, commit 1c4632e) and three changes
to hold repair.
The outlines and every other setting are those of run 020.

- Behind each level's clock tree the scan chains are re-ordered leaf by
  leaf (``flow/scan_restitch.tcl``). Each chain keeps its flops and
  ports, and from each leaf goes on to the nearest one, where each ps by
  which the next leaf is clocked later counts as 3 um.
- The tree stage repairs only hold misses on its estimated wires (margin
  0), global routing only misses beyond 30 ps, and the routed design,
  extracted, the full 10 ps.
- Hold repair inserts only the kit's hold cells HB2 to HB4
  (``flow/hold_cells.tcl``).

2. Cause and fix
================

In run 020 about 61,000 of the 297,637 routed cells were hold buffers.
A census of the shift paths behind the slice's tree, before any repair,
shows where they came from.
Of 6,424 shift paths, 1,342 ran between flops on one clock leaf and
none of those was under the 10 ps margin, while 2,726 of the 5,082 that
crossed between leaves were.
The chains had been stitched by place alone, across leaves at almost
every step.

.. code-block:: text

   census as stitched: SI same-leaf 1342 (<10ps 0, <0 0), SI cross-leaf 5082 (<10ps 2726, <0 405), other 7148 (<10ps 739, <0 604)
   scan restitch: 448 steps between leaves on 450 leaves
   census restitched: SI same-leaf 5974 (<10ps 0, <0 0), SI cross-leaf 450 (<10ps 192, <0 12), other 7148 (<10ps 725, <0 603)

The second cause was hold bought twice.
The tree stage repaired to 10 ps on estimated clock wires, global
routing again on its own estimate, which places the clock 28 ps late
(run 015), and routing a third time on the extracted wires.
Buffers placed on the estimates covered paths that the extracted design
did not need, and the extracted repair still found misses elsewhere.
Now only the extracted design is repaired to the margin.

The third cause was chains of small buffers.
Repair took the smallest buffer that helped and added more behind it:
in the top 1,054 hold buffers drove another, in chains of up to four
HB1 cells.
At the fast corner three HB1 cells give 35 ps and one HB4 34 ps with 58%
of their area.

The hold buffers by stage are compared in the table below.

.. table:: Hold buffers by stage

   ==========  ====  ===========  ============  =========  ======
   Level       Run   Clock tree   Global route  Routing    Total
   ==========  ====  ===========  ============  =========  ======
   Slice       020   3,701        1,906         1,250      6,857
   Slice       021   542          0             534        1,076
   Top         020   1,253        3,795         1,249      6,297
   Top         021   515          0             946        1,461
   ==========  ====  ===========  ============  =========  ======

The routed hold buffers by what feeds them and what they drive are
given in the table below (``scripts/hold_census.py`` on the final
netlists).
A buffer is counted by the first cell ahead of it that is not a buffer,
and by the first load behind it that is not a hold buffer.

.. table:: Hold buffers by class

   ==============================  =========  =========  =========  =========
   Class                           Slice 020  Slice 021  Top 020    Top 021
   ==============================  =========  =========  =========  =========
   Fed by an input port            674        410        3,042      1,060
   Fed by a register               5,608      470        2,918      260
   Fed by other logic              575        196        337        141
   Driving a scan input            4,315      349        2,482      251
   Driving another hold buffer     1,860      174        2,377      503
   Driving a register data input   286        358        1,377      673
   Hold buffer area (um2)          506.8      80.9       472.7      110.7
   ==============================  =========  =========  =========  =========

No hold buffer in the top drives a slice pin or is fed by one, so the
derates on the clock paths below the trunk's split need no repair
between the top's registers and the slices.
What remains are the input ports, whose minimum delay of 0 counts from
the mean clock arrival while their registers are clocked later or carry
the 5% late derate on their clock, and the steps of a chain between
leaves.

3. Results
==========

The flow's figures of both levels are compared with run 020 in the
table below.
Setup and hold are the flow's own readings on the extracted wires after
the repair, and the overflow is the global route's count of GCell edges
over their adjusted capacity (GRT-9010, all with free tracks).

.. table:: Flow figures, runs 020 and 021

   ==============================  ==========  ==========  ==========  ==========
   Figure                          Slice 020   Slice 021   Top 020     Top 021
   ==============================  ==========  ==========  ==========  ==========
   Routed cells                    32,643      26,770      36,549      32,427
   Standard-cell area (um2)        5,077.5     4,661.6     5,353.5     5,072.4
   Setup, slow (ps)                +69.9       +77.2       +114.5      +124.8
   Hold, fast (ps)                 +10.5       +13.9       +12.8       +12.4
   Global-route overflow (edges)   53          55          12          53
   Detailed-route violations       0           0           0           0
   ==============================  ==========  ==========  ==========  ==========

The whole design now holds 246,531 routed cells without SRAMs and slice
instances (SLVT check of run 022), against 297,637 in run 020.

The global route's overflow did not fall.
In the slice it moved from the third SRAM channel to the mouth of the
second (x = 30 to 50 um, y = 80 to 100 um), and in the top it lies at
the north side of the spine east of the H-tree's centre (x = 310 to
350 um, y = 150 to 170 um), one or two tracks over on each edge.
Detailed routing clears both.
A review of the slice's channels (``flow/ormara_slice/channel_review.tcl``)
found that the third channel runs out of vertical tracks (M3 and M5 at
92 to 99.5% of capacity from y = 20 um to its mouth) and that logic of
the fill and flush buffer, placed in the channel, takes about three
quarters of them.
Neither a wider channel, nor another order of the SRAMs, nor a cap of
75% on the channel's cell density lowered the count over three
placement seeds: the cap cleared the channel but pushed the cells into
the band above, and the total rose about threefold.
Legalization takes a partial blockage as a hard one: a 50% cap left
the channel with no cells (1,674 before) and stopped the global route,
so the caps were set for global placement alone.
Earlier commit messages of this run quote the incremental router's
count of 5 and 1 as the slice's overflow, which is not this figure.
The slice's estimated routing demand below shows the second and third
channels and the band above the SRAMs as the densest regions.

.. image:: img/021_slice_rudy.png
   :width: 400
   :alt: Estimated routing demand of the slice, run 021

.. image:: img/021_slice_final.png
   :width: 400
   :alt: The routed slice of run 021

.. image:: img/021_top_final.png
   :width: 600
   :alt: The routed top of run 021
