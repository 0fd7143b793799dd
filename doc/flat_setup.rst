==================================
Ormara-MC flat setup of the slices
==================================

1. Summary
==========

In run 020 the flat timing check read the worst setup slack inside the
slices as +83.0 ps at the slow corner in func mode, while the slice's
own sign-off read +93.6 ps.
The 10.6 ps gap is not caused by the slice's context in the top.
Read by the same timer, the worst paths have the same setup slack alone
and in the top, and no endpoint within 20 ps of the worst reads lower in
the top.
The gap comes from the timers.
The flat check runs in the router's timer, which times the inputs of a
gate that share one net as switching together and adds the delay that
this costs.
The sign-off timer (OpenSTA) uses the single-input tables alone.
The slice's own sign-off therefore reads up to 18.5 ps more setup slack
than the flat check on some endpoints, and the slice must keep that
margin (section 6).

All figures are from the final netlists and parasitics of run 020, at
the slow corner (SS) in func mode unless noted.
The sign-off figures come from the sign-off's timer run again on the
same inputs, which reproduces the +93.6 ps of the sign-off record.

2. Path pair
============

The two paths compared are the slice's worst path in its own sign-off
and the worst flat path inside a slice.
Both start and end at registers inside the slice, and the flat worst is
the same path in all eight slice instances.
The table below gives each path's slack in both readings.

.. table:: Worst paths in each reading

   ===================================  ===================================  ==========  ==========
   Startpoint                           Endpoint                             Sign-off    Flat
   ===================================  ===================================  ==========  ==========
   ``u_buffer.state[2][1]``             ``u_lock_table.tentative[3]``        +93.59 ps   +93.22 ps
   ``u_buffer.state[2][3]``             ``u_buffer.state[3][1]``             +96.86 ps   +83.05 ps
   ===================================  ===================================  ==========  ==========

The second path is not among the slice's worst paths in its own
sign-off, where its endpoint reads +93.60 ps through another
startpoint (``u_buffer.state[11][3]``).
At the endpoint ``u_buffer.state[3][1]`` the two readings differ by
10.55 ps, which is the gap of run 020.

3. Context
==========

3.1 Clock
---------

In the top the slice's clock root is fed by the top's trunk and H-tree,
which add about 290 ps to every clock arrival inside a slice.
This shared part is derated late on the launch side and early on the
capture side, and the common path credit (CRPR) gives the difference
back in full.
The table below compares the flat worst path alone and in the top, both
read by the router's timer.

.. table:: Flat worst path alone and in the top, router's timer

   ==================================  =========  =========  =========
   Figure                              Alone      Flat       Change
   ==================================  =========  =========  =========
   Launch clock at register            200.60 ps  492.62 ps  +292.02
   Launch clock inside slice           184.73 ps  184.90 ps  +0.17
   Capture clock at register           168.95 ps  424.79 ps  +255.84
   Capture clock inside slice          155.54 ps  155.70 ps  +0.16
   Common path credit                  13.00 ps   49.17 ps   +36.17
   Clock uncertainty                   -38.00 ps  -38.00 ps  0.00
   Library setup time                  -15.69 ps  -15.69 ps  0.00
   Data path, clock pin to D           1094.61    1094.61    0.00
   Slack                               +83.05 ps  +83.05 ps  0.00
   ==================================  =========  =========  =========

The clock inside the slice is 0.17 ps slower in the top on both sides,
because the H-tree drives the root buffer with a different slew than
the driving cell of the slice's constraints, and the two cancel.

3.2 Boundary
------------

The flat worst path does not cross the slice boundary.
In the top no slice port comes within 100 ps of the worst slack, and
the lowest port slack is +199.0 ps (``mem_fill_data[124]`` of
``u_slice0``).
Alone the lowest is +103.2 ps (``mem_wb_ready``), so the slice's port
budgets are the more pessimistic reading there.

The boundary conditions of the slice's constraints differ from the top
in three ways, none of which reaches the worst paths:

* The input driving cell (BUFx4) gives 13 to 99 ps of slew at the first
  loads, where the top's wires give 16 to 118 ps (test pins left out).
* The 10 fF output load gives 80 to 239 ps of slew at the output
  drivers, where the top's loads give 13 to 105 ps.
* The configuration inputs and ``req_data`` arrive up to 744 ps and
  763 ps after the mean clock at the slice's registers, against the
  450 ps of the port budget.
  Their paths inside the slice are short, so their slack in the top
  is still +234 ps or more.

3.3 Endpoints
-------------

Over the eight instances, 2,981 endpoints read more than 0.5 ps lower
in the top than alone, by 7.9 ps at most, and the lowest of them reads
+130.6 ps in the top.
Most are reached from the slice's ports.
A few internal paths also move by some picoseconds, in either
direction.
For example, ``u_buffer.state[2][1]`` to ``u_buffer.g_entry[1].info[42]``
reads +97.95 ps alone and +102.40 ps in ``u_slice0``, all of it at one
gate (``_32394_``, AO221x2) with the same input slew and load.
The router's timer charges simultaneous switching (section 4) by the
arrival windows of a gate's other inputs, which can differ between the
two readings.
That gate was not traced further.

3.4 Parasitics and derates
--------------------------

Each slice instance takes the slice's own parasitics file, and every
loaded net is annotated.
The timer warns that it sums the slice's entries on 40 nets.
On each of them the top joins two slice inputs (bits of
``cfg_ct_function`` and ``cfg_mig_function``) into one net, and the sum
is correct, since both segments load that net.
The derates are the same in both readings: 0.95 and 1.05 on cells and
wires, and 0.90 and 1.10 on the SRAMs.

4. Timers
=========

The slice alone was read by both timers with the same netlist,
parasitics and constraints.
The sign-off timer reads +93.6 ps, and the router's timer reads
+83.05 ps, which is the flat figure.
With its simultaneous switching turned off, the router's timer reads
+93.5 ps alone and +93.49 ps for the slices in the top.

On the flat worst path 12.71 ps of the 13.81 ps comes from three
stages, which are listed in the table below.

.. table:: Stages of the flat worst path that differ between the timers

   ==================  ===================  ========  ========  =======
   Instance            Cell and arc         Sign-off  Router    Change
   ==================  ===================  ========  ========  =======
   ``_32232_``         AO332x1, A2 to Y     62.60 ps  68.80 ps  +6.20
   ``_32233_``         OA332x1, A3 to Y     56.12 ps  56.78 ps  +0.66
   ``_37822_``         AO33x2, A1 to Y      65.30 ps  71.15 ps  +5.85
   ==================  ===================  ========  ========  =======

In ``_32232_`` the pins A2 and A3 are tied to the same net, and in
``_37822_`` the pins A1 and B1 are.
The router's timer treats these inputs as switching together and adds
5.9 ps to the arc of ``_32232_`` and 5.6 ps to that of ``_37822_``
before derate, and the slower edge costs 0.66 ps in the next stage.
The single-input tables assume that the other inputs of the stack are
already settled, so they do not cover this case.
In the slice's netlist 5,817 of 32,643 instances have one net on two or
more inputs, mostly the AO and OA cells with three-input terms.

Over all 13,572 register endpoints of the slice, the router's timer
reads up to 18.54 ps less slack than the sign-off timer at the slow
corner and up to 9.25 ps less at the fast corner.
At the slow corner 159 endpoints lose more than 10 ps.

5. Other findings
=================

With the simultaneous switching turned off, the flat worst setup path
is ``req_data[59]`` into ``u_request_steer.u_port.main_data[97]`` at
+92.6 ps, a path of the top alone.
The top's own sign-off reads it at +113.7 ps.
In the flat read the top's port budgets count from the mean clock
arrival over every register, the slices' included, and the reference
register lies in ``u_slice1`` at 490.3 ps.
In the top's own sign-off they count from the top's registers alone,
with the reference at 469.4 ps, so the top's input ports lose 21 ps in
the flat read.
This was not analysed further.

6. Margin
=========

The slice's context needs no change, because its own constraints
predict the flat worst figure exactly when both are read by the same
timer.
No constraint or timing view can make the sign-off timer add the
simultaneous switching, since that timer does not model it.

The flat check passes only when the slice's own sign-off setup slack
stays above the largest simultaneous switching cost of its endpoints.
For the netlist of run 020 this is 18.5 ps at the slow corner and
9.3 ps at the fast corner.
The slice must therefore keep at least 20 ps of setup slack in its own
sign-off at the slow corner, and 10 ps at the fast corner.
The figure must be measured again after any new synthesis, because it
follows the number of gates with one net on two inputs.
Remapping those gates to cells with fewer inputs would remove the cost
from both readings.

7. Running
==========

The analysis uses the scripts in the table below.

.. table:: Analysis scripts

   =============================  ==========================================================
   Script                         Use
   =============================  ==========================================================
   ``setup_gap_slice.tcl``        The slice alone, read as the sign-off reads it
   ``setup_gap_flat.tcl``         The top and slices flat, through the flat read of the
                                  own checks
   ``setup_gap_report.tcl``       Paths, endpoint slacks and port tables of both
   ``setup_gap_compare.py``       Comparison of paths stage by stage, endpoints and ports
   =============================  ==========================================================

The Tcl scripts take the inputs of the flat read (section 4.1 of the
Ormara-MC own checks) and the variables in the table below.

.. table:: Analysis inputs

   ======================  ===========================================================
   Variable                Content
   ======================  ===========================================================
   ``GAP_CORNER``          ``slow`` or ``fast``, for the slice alone
   ``GAP_MODE``            ``func`` or ``scan_shift``, for the slice alone
   ``GAP_SLICE_NETLIST``   Final netlist of the slice
   ``GAP_SLICE_ODB``       A database of the slice, read in place of the netlist
   ``GAP_SLICE_SPEF``      The slice's parasitics at the corner
   ``GAP_SLICE_SDC``       Other slice constraints, in place of the mode's own
   ``GAP_SRAM_LIBS``       The SRAM timing views
   ``GAP_PATHS``           Register pairs inside the slice, one pair to a line
   ``GAP_INSTANCE``        Slice instance of the flat path report (``u_slice2``)
   ``GAP_TIMER_TCL``       A file of timer settings, sourced before the reports
   ``GAP_REPORT_DIR``      Output folder
   ======================  ===========================================================

.. code-block:: text

   TIMER -no_init -exit scripts/setup_gap_slice.tcl
   TIMER -no_init -exit scripts/setup_gap_flat.tcl
   python3 scripts/setup_gap_compare.py paths --alone A.rpt --flat F.rpt \
     --from 'u_buffer.state[2][3]$_SDFFE_PP0P_' --to 'u_buffer.state[3][1]$_SDFFE_PP0P_'
   python3 scripts/setup_gap_compare.py endpoints --alone A.tsv --flat F_u_slice*.tsv
   python3 scripts/setup_gap_compare.py boundary --alone A.tsv --flat F_u_slice*.tsv

The comparison stops with exit code 1 on an unread report line, a path
that is missing or cut short, paths with different stages, fewer than
99% of the endpoints matched, or port tables that differ.

8. Limits
=========

* The flat read of the own checks stops under OpenSTA, because a name
  that its annotation check lists is found neither as a pin nor as a
  port, and a property of the empty object is then asked for.
  The top and slices were therefore read flat by the router's timer
  only.
  The sign-off timer's flat figure is inferred from the slice alone.
* Only the slow corner in func mode was compared flat.
  The fast corner and scan shift were compared for the slice alone.
* Hold was not compared.
* Whether the simultaneous switching cost matches the cells' real
  behaviour was not checked with a circuit simulator.
