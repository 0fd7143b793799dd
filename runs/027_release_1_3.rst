==============================================================
Run 027: release 1.3, crosstalk at both levels and flat
==============================================================

1. Setup
========

Release 1.3 adds the project's crosstalk check, answers it in both
layouts and signs both levels off again.
The RTL, the testbench, the bench run list and the power window are
release 1.2's.
The trials of sections 2 and 3 ran in a working clone from the same
synthesized netlists and were judged at global routing or, for
crosstalk, with the check on the sign-off's extraction of each trial
(``signoff run --only parasitics``).

A clean checkout was made at commit 7be0328, where ``make signoff
SIGNOFF_RECORD=--record`` built both levels from synthesis to GDS in
about 7 minutes, gave SIGNOFF PASS at both levels and passed the first
four own checks (scan shift, SLVT share, clock window, flat timing).
The crosstalk check then failed on the ten scene sides of section 2, as
it must with no miss listed.
The misses were listed with their causes (commit 2c09d6c, which changes
no layout input), and the remaining own checks ran in the same checkout:
IR sum, the in-context drop and the crosstalk check, which passed.
Both levels passed ``signoff run --release``, and ``signoff lock``
passes with release 1.1's testbench.

The changes since release 1.2 are listed in the table below.

.. table:: Changes since release 1.2

   =========================  =========================================================
   Item                       Change
   =========================  =========================================================
   Crosstalk check            ``make xtalk-timing`` in the own checks: each level and
                              the flat block in four views of the couplings, judged
                              with switching windows (own checks, section 9)
   Routed repair              Both levels extracted again with the sign-off's engine
                              and repaired for setup under the crosstalk bound (the
                              top by sizing only); the slice repairs hold under the
                              bound off its ports
   Port buffers               Kept as they are while hold cells are inserted
   Host port wires            164 request and response ports at double spacing
   Spine's centre             Soft blockage of 40 by 30 um east of the host channel
   Top's routed hold margin   10 ps to 8 ps
   Plan                       Top's planned size replaced by the count by unit
   =========================  =========================================================

2. Crosstalk
============

The check reads the sign-off's extraction, which keeps every coupling
of 0.1 fF or more, and times each scene in four views: couplings once
(nominal), once with the port budgets fixed at the reference register's
nominal arrival (converted), twice on late and never on early paths
(bound), and the bound only where the aggressor's switching window
meets the victim's (window).
The views and their rules are given in Ormara-MC own checks, section 9.

The worst slack of each view on release 1.2's layouts and on release
1.3's is given in the table below (slow corner for setup, fast for
hold, func mode; scan_shift is no worse in any scene).
Nominal is the converted view, which keeps the nominal slack apart from
the reference pin's clock reconvergence credit at outputs.

.. table:: Worst slack by view, func (ps)

   =========  =====  ========  ========  ========  ========  ========  ========
   Scene      Check  Nominal             Bound               Window
                     1.2       1.3       1.2       1.3       1.2       1.3
   =========  =====  ========  ========  ========  ========  ========  ========
   Slice      setup  +86.6     +115.2    -121.6    -13.9     -112.5    -4.2
   Slice      hold   +13.3     +12.9     -25.2     -21.6     -20.2     -17.3
   Top        setup  +68.7     +65.4     -31.2     -3.5      -8.1      +4.0
   Top        hold   +12.6     +12.3     -37.4     -33.7     -23.9     -21.9
   Flat       setup  +42.6     +49.3     -121.6    -128.7    -120.9    -107.7
   Flat       hold   +12.1     +11.4     -42.4     -21.3     -30.0     -16.7
   =========  =====  ========  ========  ========  ========  ========  ========

Three causes held most of release 1.2's misses.
Clock nets carry 40% to 68% of their capacitance as couplings, since
every wire that crosses the spine couples to the trunk above or below
it, and without windows the bound charged all of it to every capture
clock.
The slice's worst path ran through the fill buffer's line write
enables, 96-bit broadcasts through chains of small buffers.
At the top, one input buffer of the request port had been sized into a
hold cell (HB2xp67) by hold repair, and drove 125 um of the host
channel beside a hundred wires that switch in the same cycle, while an
INVx1 at a response register drove the other way down the channel.

The fixes are those of the table in section 1.
The layout tool's extraction books 25.9 pF of the slice's capacitance
as couplings where the sign-off's engine books 39.7 pF, at about the
same total, so the routed repair reads the sign-off engine's extraction
to size for the same couplings that the check charges.

The misses that remain are listed in ``tests/xtalk_misses.tsv`` with
their figures and given in the table below.

.. table:: Misses under the window bound, release 1.3

   =====  =====  =========  =========  ================================================
   Scene  Check  Worst      Endpoints  Cause
   =====  =====  =========  =========  ================================================
   Slice  setup  -4.2 ps    1          compare_q to a data SRAM's wd_in, not sized away
   Slice  hold   -17.3 ps   78         Input ports into the input queue, against an
                                       external arrival held at the nominal reference
   Top    hold   -21.9 ps   35 + 119   Ports as the slice's (axi_bresp, req_data), and
                                       scan steps between leaves (QN to SI, -16.3 ps),
                                       not repaired under the bound at the top
   Flat   setup  -107.7 ps  287        The request broadcast into the slices' input
                                       queues: about 900 ps of the cycle at the top
                                       against the slice's 36% input budget
   Flat   hold   -16.7 ps   139 + 32   The top's scan steps, and ports (-10.1 ps)
   =====  =====  =========  =========  ================================================

Double spacing on the request broadcast's 964 nets as well was tried:
the top's global route then had no overflow, but it held 25,429 placed
instances against 24,000 and routed hold fell to 2.5 ps, so it was not
kept.
A 70% input budget for the request broadcast in the slice, as the fills
have, made the slice size its pin buffers, but the slice pins' hold
then asked the top for 1,300 more hold cells, and it was taken back.

The worst slack by net class, read at each victim's driver, is given in
the table below for both releases.
A clock net's slack is that of the paths its edge clocks, and a dash
marks a class without nets or without a timed path at its drivers.
At the top the host ports' mean coupling share fell from 39% to 31%
with the double spacing.

.. table:: Worst slack under the window bound by class, func (ps)

   =================  ===============  ===============  ===============  ===============
   Class              Slice setup      Slice hold       Top setup        Top hold
                      1.2 / 1.3        1.2 / 1.3        1.2 / 1.3        1.2 / 1.3
   =================  ===============  ===============  ===============  ===============
   Clock              -112.5 / -4.2    -18.6 / +5.9     -7.6 / +4.0      -5.4 / -16.3
   Reset              +559.7 / +538.0  +15.1 / +26.3    +536.9 / +522.4  - / -
   SRAM control       +15.2 / +40.0    -18.6 / +12.8    - / -            - / -
   Clock-gate enable  +33.0 / +208.7   +21.7 / +23.4    +91.7 / +35.7    +24.2 / +8.7
   Scan               +825.0 / +769.9  -10.3 / +8.4     +712.9 / +697.1  +2.7 / -11.0
   Ports              -7.7 / +59.8     -20.2 / -17.3    -8.1 / +14.2     -23.9 / -21.9
   Ring and config    - / -            - / -            +89.4 / +4.3     +3.5 / +4.6
   Spine              - / -            - / -            +44.1 / +21.0    +10.0 / +13.6
   Internal           -112.5 / -4.2    -20.2 / -17.3    -8.1 / +4.0      -23.9 / -21.9
   =================  ===============  ===============  ===============  ===============

The check's report by net class (``build/checks/xtalk/report.txt``)
opens as follows for the top, setup at the slow corner.
Each victim's slack is read at its driver, and share is its coupling
over its coupling and ground capacitance; a starred aggressor's window
meets the victim's.

.. code-block:: text

   top: victims by class, setup at the slow corner in func (slack in ps, nominal -> window)
   class                       nets  share    max  worst nom  worst win
   clock                        825    28%    61%      133.7        4.0
       core_clk                                     share   0%     133.7 ->      4.0
       clk_balance_0_out                            share  38%     133.7 ->      4.0  _17264_=0.005*;ne
       clk_balance_1_out                            share   4%     133.7 ->      4.0  net41053=0.003;cl
   reset                          6    40%    74%      565.9      522.4
       core_rst_n                                   share  50%     565.9 ->    522.4  scan_in[5]=1.529*
       net214                                       share  74%     565.9 ->    522.4  _07362_=0.196*;_0
       ring_rst_n                                   share  24%    4831.1 ->   4830.1  ring_out_data[26]
   sram control                   0
   clock-gate enable            183    39%    92%      157.7       35.7
       _10670_                                      share  26%     178.3 ->     35.7  _00839_=0.010*;_1
       _10617_                                      share  54%     191.8 ->     45.9  _10616_=0.014*

The glitch half of the analysis, the peak noise on quiet clock, reset,
SRAM control and clock-gate enable nets against their receivers' noise
margins, was started (DC sweeps of the kit's cell netlists in the
circuit simulator) but not finished, and is not part of this release.

3. Spine's centre
=================

Release 1.2's top left 34 GCell edges over adjusted capacity east of
the host channel at the spine's middle, where the landing buffers stand
beside the H-tree's centre and the clock tap.
Their registers and the buffer chains of the response buses took the
horizontal tracks that the host wires and the buses need to pass.
The attempts are given in the table below, each judged at global
routing.

.. table:: Attempts at the spine's centre

   =====================================================  ===========  ==========================
   Change                                                 Overflow     Result
   =====================================================  ===========  ==========================
   Release 1.2 (run 026)                                  37 (34)      at x 300 to 336 um
   Each landing buffer in a region over its own slice     24,915       the entries' read
                                                                       multiplexers stayed at
                                                                       the arbiter
   Soft blockage 20 by 24 um east of the channel          40           crowd moved east
   Landing buffers padded by 4 sites                      49           crowd moved to the mouth
   Release 1.3's slice views, no blockage                 93
   Soft blockage 40 by 30 um                              39
   Soft blockage 40 by 45 um                              49
   40 by 30 um and the host wires at double spacing       8, then 2    on earlier slices
   The same and the request broadcast spaced              0            25,429 instances
   Release 1.3                                            23 (22)      at x 270 to 280 um
   =====================================================  ===========  ==========================

Overflow is the router's total over adjusted capacity, with edges in
parentheses where they differ.
The crowd moves with every cure, and the release keeps 22 edges west of
the channel, one track over at 75% of capacity, with free tracks;
detailed routing is clean.

.. image:: img/027_top_centre.png
   :width: 600
   :alt: The spine's centre at global routing

The picture shows release 1.3's cells at the spine's centre (x 180 to
440 um, y 110 to 190 um) at global routing, drawn by the flow's picture
script with VIEW_AREA set to that window.
The soft blockage east of the host channel stays empty, and the cells
that stood there now fill the channel's west side, where the remaining
edges lie.

4. Sign-off figures
===================

The figures of both levels are given in the table below, against
release 1.2.

.. table:: Sign-off figures, releases 1.2 and 1.3

   ==============================  ==============  ==============  ==============  ==============
   Figure                          Slice 1.2       Slice 1.3       Top 1.2         Top 1.3
   ==============================  ==============  ==============  ==============  ==============
   Verdict                         PASS            PASS            PASS            PASS
   Verdict with --release          PASS            PASS            PASS            PASS
   Placed instances                26,501          28,053          23,587          23,980
   Hold cells                      935             2,233           1,363           1,551
   Cell area (um2)                 4,613.6         4,733.6         4,466.7         4,514.2
   Setup slack, slow (ps)          +89.3           +115.6          +68.0           +66.0
   Hold slack, fast (ps)           +13.3           +12.9           +12.6           +12.5
   Power, virus window (mW)        20.64           20.78           176.82          178.19
   Static drop, VDD                0.147%          0.143%          1.141%          1.149%
   Static drop, VSS                0.160%          0.160%          1.139%          1.146%
   Global-route overflow (edges)   64              87              34              22
   DRC markers, judged             0               0               0               0
   ==============================  ==============  ==============  ==============  ==============

The slice's 1,552 added instances are 1,298 hold cells of the repair
under the bound and 309 timing repair cells, less 56 cells of the
synthesized netlist, and cost 0.14 mW a slice.
The top's power by group over the window is given in the table below.

.. table:: Top's power by group over the window (mW)

   ==============  ===========  ===========  =======
   Group           Release 1.2  Release 1.3  Change
   ==============  ===========  ===========  =======
   Clock           2.294        2.380        +0.086
   Sequential      3.232        3.211        -0.021
   Combinational   6.187        6.360        +0.173
   Leakage         0.049        0.051        +0.002
   Top's own       11.712       11.951       +0.239
   Slices          165.108      166.235      +1.127
   Block           176.820      178.186      +1.366
   ==============  ===========  ===========  =======

The top's own logic draws 0.24 mW more, most of it in the combinational
group, where the drivers sized for crosstalk and the 188 more hold
cells switch.
The clock group grows with the tree, which the new placement rebuilt
with 57 more leaf buffers.

.. code-block:: text

   SIGNOFF PASS ormara_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ormara_mc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   (--release) SIGNOFF PASS ormara_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   (--release) SIGNOFF PASS ormara_mc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   placed_cells 23980, cell_area_um2 4514.2, power_mw 178.19, router_violations 0, drc_violations 0

5. Own checks
=============

The own checks are given in the table below.

.. table:: Own checks, releases 1.2 and 1.3

   ==================================  ======================  ======================  ==========
   Check                               Release 1.2             Release 1.3             Limit
   ==================================  ======================  ======================  ==========
   Flat insertion delay, slow          550.3 ps                531.5 ps                595 ps
   Flat skew, slow / fast              66.1 / 59.7 ps          58.1 / 50.3 ps          100 ps
   Flat setup, slow func               +42.6 ps                +49.3 ps                met
   Flat hold, fast                     +12.6 ps                +12.3 ps                met
   Scan shift                          19 chains, 58,837       19 chains, 58,837       no lost bit
   SLVT share                          2.48%                   2.38%                   32%
   IR sum at 1.25x, worst slice        1.623% (u_slice7 VSS)   1.633% (u_slice7 VSS)                   3%
   Flat block at 1.25x, VDD            0.536%                  0.533%                  3%
   Flat block at 1.25x, VSS            0.567%                  0.562%                  3%
   Crosstalk, window bound             none                    10 listed misses        listed
   ==================================  ======================  ======================  ==========

The IR sum rises by 0.010% to 1.633%, with the power of the repair
cells (0.14 mW in each slice and 0.24 mW in the top's own logic), while
the flat block in context drops slightly less than in release 1.2: 3.15
mV on VSS at u_slice5's 64x28 SRAM and 2.99 mV on VDD at u_slice4's
clock root buffer, both set by the slices' currents as before.
The top's own worst points are 2.71 mV on VDD and 2.51 mV on VSS, at
clock buffers in the host channel.
Both levels alone agree with their sign-off within 0.06% in the
analysis's calibration.

.. image:: img/027_context_flat_VSS.png
   :width: 600
   :alt: VSS drop of the flat block over the virus window

The maps of both rails of the flat block (in-context analysis) and of
each level alone (``make ir-maps``) are kept beside this record
(img/027_context_flat_VDD.png, img/027_context_flat_VSS.png,
img/027_mc_VDD.png, img/027_mc_VSS.png, img/027_slice_VDD.png,
img/027_slice_VSS.png).

6. Not done
===========

DRC ran on sampled windows of the new layouts: the whole run and four
further draws (seeds 2 to 5, ``make drc-draws``) covered 94 of the
slice's 169 windows (55.6%), and the whole run and three draws (seeds 2
to 4) 792 of the top's 1,891 (41.9%, against 58.1% of release 1.2's
top with six draws), with no marker in a judged rule.
The crosstalk check does not cover couplings between the top's wires
and a slice's, which neither extraction holds, couplings under 0.1 fF,
or aggressors held constant in a mode.
