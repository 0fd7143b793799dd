====================
Ormara-MC own checks
====================

1. Scope
========

The sign-off command judges each level alone.
Eight short scripts of the project measure what it leaves out: the scan
shift through every chain, the SLVT share over all levels, the core
clock window and the setup and hold slack across the hierarchy, the
static drop of the slice and the top added together, the static drop of
the flat block with every slice in context, the delay that crosstalk
can add at each level and flat, and the glitch that it can put on a
held net.
A short four-state simulation of the RTL (tb/xcheck_tb.sv) runs with
them and fails if any control output is unknown after reset.
Each script prints one line with its figure and PASS, OPEN or FAIL, and
exits with 0 on PASS and OPEN.
OPEN means that every miss is listed with its figure and cause (sections
9.4 and 10.3), and stands in the project's open items.
A missing file, an unread line or section, a crash or a time-out is a
FAIL.
Each check first tests the tools and Python modules of its later steps
(scripts/require.sh, and ir_context.py itself), so that a missing one
stops it at once and not after its solves or simulations.
``make deps`` installs the system packages and Python modules.

The scripts are listed in the table below.

.. table:: Own checks

   ==============  ================================  =====================  ==============================
   Check           Scripts                           Figure                 Pass rule
   ==============  ================================  =====================  ==============================
   Four-state      tb/xcheck_tb.sv                   unknown control        No control output unknown
   reset                                             outputs                after either reset
   Scan shift      scripts/scan_shift/               wrong bits per chain   No bit lost, changed or unknown
   SLVT share      scripts/vt_share.py               slvt_pct               At most 32% of cells
   Clock window    scripts/clock_window.tcl          insertion, skew (ps)   At most 595 ps and 100 ps
   Flat timing     scripts/flat_timing.tcl           setup, hold (ps)       No negative slack
   IR sum          scripts/ir_sum.py                 ir_sum_pct             At most 3% of the supply
   In-context      scripts/ir_context.py             flat drop at 1.25x     At most 3% of the supply, and
   drop                                                                     each level alone within 1% of
                                                                            its sign-off
   Crosstalk       scripts/xtalk_*.py, .tcl, .sh     setup, hold (ps),      No negative slack (open while
                                                     window bound           listed misses remain)
   Glitch          scripts/noise_margins.py,         peak against the       No clock, reset, SRAM control
                   xtalk_slews.tcl, xtalk_glitch.py  receiver's margin      or clock-gate enable net over
                                                                            its margin (open while listed
                                                                            victims remain)
   ==============  ================================  =====================  ==============================

The simulator call of the scan shift is kept with the other tool rules
in ``tools/scan.mk``.
The in-context drop analysis is described in the plan, section 7.4.

2. Scan shift
=============

2.1 Chains
----------

``trace_chains.py`` reads the stitched gate netlists and walks back from
every ``scan_out`` bit through buffers, inverters and scan flops (SI to
QN) to the ``scan_in`` bit that feeds it.
A slice instance at the top is entered at its ``scan_out`` pin and left
at the ``scan_in`` pin that the walk reaches inside the slice's own
netlist, so top chains 0 to 15 are traced through the slices.
Every SDFH flop inverts from SI to QN, so the parity of a chain is its
count of flops and inverters, modulo 2.

It then walks forward from every ``scan_in`` bit of the driven level,
through buffers, inverters and slice instances, and fails if the bit
reaches anything but scan inputs (SI) of scan flops.
With the backward walk from ``scan_out``, this is the proof behind the
multicycle paths on the scan ports outside shift mode: ``scan_in`` has
no path but to SI pins, which only ``scan_en`` selects, and ``scan_out``
is driven only from its chain's last register.

Each level is compared with the chain file that the re-order behind its
clock tree wrote (``scan_chains_cts.txt``).
Every listed chain must start at its listed ``scan_in``, and have the
listed length, parity and flops in the listed order, and no scan flop of
the level may be left off a chain.

2.2 Shift
---------

``scan_shift_tb.sv`` drives the level's netlist at 100 MHz with
``scan_en`` and ``test_mode`` high and every other input low, and drives
core_clk and ring_clk alike.
It shifts a random pattern (seed ``SCAN_SEED``) for twice the longest
chain, and compares each chain's ``scan_out`` with the bit that entered
one chain length earlier, inverted where the parity is odd.
Every compared bit has passed every flop of its chain, and an unknown
bit counts as wrong.

The cells are the kit's behavioural models of RVT cells, with run-time
copies renamed to LVT and SLVT.
The copies give every flop 10 ps from clock to output, so that a shifted
bit cannot race the clock through a clock tree of zero delay.
The SRAMs are the models in ``tb/models``, and ``test_mode`` holds them
disabled.
A chain that cannot be traced is still simulated, with the length and
parity of the chain file, so that its lost bits are shown too, but the
check fails.

2.3 Running
-----------

``make scan-shift-slice`` and ``make scan-shift-top`` run the check in
``build/checks/scan_shift``.
The inputs are the variables in the table below, which point at the
placed netlists until the routed ones take their place.

.. table:: Scan shift inputs

   ======================  ====================================================
   Variable                Default
   ======================  ====================================================
   ``SCAN_SLICE_NETLIST``  ``build/ormara_slice/flow/placed.v``
   ``SCAN_SLICE_CHAINS``   ``build/ormara_slice/flow/results/.../scan_chains.txt``
   ``SCAN_TOP_NETLIST``    ``build/ormara_mc/flow/placed.v``
   ``SCAN_TOP_CHAINS``     ``build/ormara_mc/flow/results/.../scan_chains.txt``
   ``SCAN_SEED``           1
   ======================  ====================================================

The top's run reads both netlists.
It prints one line for each chain with its length, parity, bits checked
and bits wrong, then ``SCAN SHIFT PASS`` or ``SCAN SHIFT FAIL``.

3. SLVT share
=============

``vt_share.py`` counts the kit cells of each level by the flavour suffix
of their names (``_SL``, ``_L``, ``_R``), from a netlist (``.v``) or a
DEF (``.def``) of each level.
The top's instances of another level given are expanded, so that each
slice counts eight times.
Tap, filler and decap cells are counted apart and left out of the share,
as are the SRAM macros named by ``--macro``.
Any other master that is neither a kit cell nor a level given stops the
check.

.. code-block:: text

   python3 scripts/vt_share.py --top ormara_mc \
     --macro fakeram_256x128 --macro fakeram7_64x28 TOP.def SLICE.def

It prints the counts of each level and ``slvt_pct``, which must be at
most the specification's 32%.

4. Flat timing and clock window
===============================

4.1 Flat read
-------------

``flat_read.tcl`` reads the top's and the slice's final netlists and
links the top, so that the slices are timed through their own cells and
not through their timing views.
The top's parasitics are read for the top and the slice's for each of
the eight slice instances (``read_spef -path``).
The constraints are the top's SDC of the mode.
The SRAMs have a typical view only, and the slice's SDC derates them by
10%, so the flat read applies the same derate.
Clocks are propagated.
A driver of a loaded net without parasitics stops the read, except a
tie cell, since a parasitics file of another netlist would otherwise
leave nets unannotated without an error.

One session holds one corner (slow or fast) and one mode (func or
scan_shift).
``flat_scenes.sh`` runs the four sessions, one after another, and passes
only when each session exits with 0 and prints its own PASS line.
Its inputs are given in the table below.

.. table:: Flat read inputs

   ===========================  =======================================================
   Variable                     Content
   ===========================  =======================================================
   ``FLAT_TOP_NETLIST``         Final netlist of the top (sign-off ``layout/final.v``)
   ``FLAT_SLICE_NETLIST``       Final netlist of the slice
   ``FLAT_TOP_SPEF_SLOW``       The top's parasitics at the slow corner
                                (sign-off ``parasitics/SS.spef``), and ``_FAST`` (FF)
   ``FLAT_SLICE_SPEF_SLOW``     The slice's, likewise, and ``_FAST``
   ``FLAT_SRAM_LIBS``           The SRAM timing views used by the flow
   ``FLOW_HOME``                The flow's folder, for the kit's Liberty files
   ``FLAT_IDEAL_CLOCKS``        1 to read without a tree or parasitics
   ===========================  =======================================================

.. code-block:: text

   bash scripts/flat_scenes.sh scripts/clock_window.tcl build/checks/flat TIMER
   bash scripts/flat_scenes.sh scripts/flat_timing.tcl build/checks/flat TIMER

TIMER is the timing tool's command with its options (for example a
thread count); the wrapper adds ``-no_init -exit`` and the script.

4.2 Clock window
----------------

The sinks are the clock pins of every rising-edge register and SRAM of
core_clk, at both levels.
Clock gates are not sinks.
For each sink the script takes the latest arrival of the rising edge,
derates included.
The insertion delay is the largest of these arrivals and the skew is the
largest less the smallest.
Both must be within the specification's 595 ps and 100 ps in each of
the four scenes, both levels must have sinks, and every sink must have
an arrival.

4.3 Flat timing
---------------

The script reports the worst setup and hold slack of each scene and
writes the five worst paths of each to
``flat_setup_SCENE.rpt`` and ``flat_hold_SCENE.rpt``.
No slack may be negative.

4.4 Before the clock tree
-------------------------

Before the trees are built neither figure can be met.
With ``FLAT_IDEAL_CLOCKS=1`` the scripts read the placed netlists
without parasitics and with ideal clocks, to show that every file is
read, and print their figures.
These figures mean nothing, and each scene then fails.

5. IR sum
=========

5.1 Inputs
----------

The slice's sign-off run measures its own drop, fed at its pins, and
the top's run measures the drop from the bumps, with each slice as a
macro that draws its own run's power.
The limit holds for their sum at 1.25 times the power of the runs.
``ir_sum.py`` reads the files in the table below.

.. table:: IR sum inputs

   ============================  =========================================================
   File                          Content read
   ============================  =========================================================
   Slice ``report.json``         Check ``ir``, items ``drop/NET``, whose text starts with
                                 the net's worst drop in percent of the supply; figure
                                 ``ir_drop_pct``, which must equal the worst net
   Top ``report.json``           The same, for the top
   Top ``ir/NET.voltage.csv``    Columns Instance, Terminal, Layer, X location, Y
                                 location and Voltage, one row for each supply pin of
                                 each instance; NET is the net name with any character
                                 other than a letter, digit, ``_``, ``.``, ``!`` or
                                 ``-`` made ``_``
   ============================  =========================================================

5.2 Sum
-------

For each rail and each slice instance (``--instances 'u_slice*'``, eight
expected), the drop at the slice's supply pins in the top is the largest
difference between a row's voltage and the rail's nominal value (the
supply for a power net, 0 V for a ground net), in percent of the supply.
The slice's own worst drop on the same rail is added to it, and the sum
is multiplied by 1.25.
The result must be at most 3% of the supply for every slice and rail.
A pin drop larger than the top's own worst figure means that the file or
the supply was misread, and stops the check.

.. code-block:: text

   python3 scripts/ir_sum.py --slice-report build/signoff/ormara_slice/report.json \
     --top-report build/signoff/ormara_mc/report.json --top-ir build/signoff/ormara_mc/ir \
     --instances 'u_slice*' --copies 8 --power VDD --ground VSS --supply 0.7

It prints a row for each slice and rail and ``ir_sum_pct``, the worst
scaled sum.
The drops rest on the abstract SRAM power and are estimates.

6. Counts
=========

Three further scripts count what the sign-off does not total.
None has a pass rule, and each stops with an error on input it cannot
read.

``hold_census.py`` reads a final netlist and counts the hold buffers
that routing repair inserted (instances named ``hold`` and a number).
Each is counted by the first cell ahead of it that is not a buffer or
inverter (an input port, a register, other logic or a block output),
and by the first load behind it that is not a hold buffer.
It also sums the standard-cell area from the cells' LEF sizes, with the
SRAMs, hardened blocks, taps and fill left out.

``buffer_census.py`` (``make buffer-census``) reads the top's final
netlist and counts its placed instances by origin, from the name prefix
that each step gives its cells, and stops on a name that no origin row
matches.
Each buffer and hold cell is then classed by the net that it serves,
found by walking through buffers and hold cells to the first other
driver and to every other load, in the order clock, scan, reset, ports,
ring and configuration, spine, internal.
Cells named by synthesis are placed in a unit by the registers, ports
and slice pins that their cones reach, and the merge chains count as
spine.
Inverters end the walk, so inverter pairs are counted by origin only.
The classes must add up to the buffers counted.

``drc_coverage.py`` reads the output folders of several runs of the drc
check, each drawn with its own ``--seed``, and counts the windows of the
die that the deck ran on.
Two cut windows with the same GDS content, time stamps aside, are one
window.
Each run must hold exactly as many distinct windows as its note says
it ran, and all runs must count the same total.

7. Workload activity
====================

The sign-off's bench may not reach inside the design, so its workload run
prints only what the ports show.
``make workload-activity`` builds the same bench with the probe
``tests/workload_probe.sv`` bound into it and runs the workload once in
the simulator (the rule is kept with the other tool rules in
``tools/activity.mk``).
The probe counts SRAM reads at the macros' enables and each engine's
slots and states over the workload window, and prints them as figures
(testbench notes, section 7).
It fails the run when any slice's engine is out of its walk for a cycle
of the window.

.. code-block:: text

   make workload-activity ACTIVITY_SEED=1

8. Mutant proofs
================

``scripts/prove_mutant.py`` proves a slice mutant equivalent to the design
at the slice's ports, by a miter of the original and the mutated RTL
under shared inputs and shared SRAM read data.
Its conditions are given in the testbench notes (section 8).
It prints one line for each mutant, with the verdict and PASS or FAIL, and
exits with 0 only when every verdict is the expected one.
A control mutant must come out different.

.. code-block:: text

   make -f tests/mutant_proofs.mk mutant-proofs

The sign-off's mutant check gave the counts in the table below, with
the bench of this branch and the draws of release 1.0.
The check replaces only the mutants that its own short proof settles, so
a mutant that the project's proof settles is still counted as a survivor
there.

.. table:: Sign-off mutant counts

   =====  =======  ===========  ===========  ===================================
   Level  Draw     Release 1.0  This bench   Survivors
   =====  =======  ===========  ===========  ===================================
   Slice  All      29 of 30     29 of 30     11, proved equivalent by the
                                             project's proof
   Slice  Control  17 of 20     18 of 20     97 (open), 98 (proved equivalent
                                             by the project's proof)
   Top    All      30 of 30     30 of 30     None
   Top    Control  19 of 20     20 of 20     None
   =====  =======  ===========  ===========  ===================================

Slice mutant 95 and top mutant 95 are caught by the hazards run (testbench
notes, section 3), and the answers to every survivor are kept in the
testbench notes (section 9).

9. Crosstalk delta delay
========================

9.1 Views
---------

The sign-off extracts each level once with its couplings kept: a
coupling of 0.1 fF or more stays a capacitor between the two nets, and
a smaller one is grounded.
The check reads those files and times each level alone (the slice with
its SRAM views, the top with the slice's timing views) and the flat
block (section 4.1), at the slow and the fast corner, in func and in
scan_shift.
Each scene is timed in four views, which differ only in how the
couplings are charged, as the table below gives.

.. table:: Crosstalk views

   ==========  =========================================================  ===============================
   View        Couplings                                                  Use
   ==========  =========================================================  ===============================
   nominal     Once to ground on both sides                               Slack without crosstalk
   converted   As nominal, port budgets on the nominal reference time     Basis of the comparison
   bound       Twice on late paths, not at all on early paths             Bound without switching windows
   window      As bound where the aggressor's switching window meets the  Judged
               victim's, once on both sides where it does not
   ==========  =========================================================  ===============================

Late paths are the data and launch clock paths of setup checks and the
capture clock paths of hold checks, and early paths the others, so the
bound slows a victim whose aggressors switch against it and speeds one
whose aggressors switch with it, each on the side that hurts.
Clock reconvergence pessimism removal is kept, because a common clock
path cannot be early and late in one cycle.

9.2 Port budgets
----------------

The port budgets count from the clock arrival at a reference register
(integration notes, section 4).
A neighbour balances its own tree against that arrival as it is without
crosstalk, so the converted, bound and window views fix each budget at
the reference's nominal arrival and drop the reference pin.
An input's external delay then gains the nominal late or early arrival,
and an output's loses the arrival of the side on which it captures.
A path delay that ignores clock latency and ends at an output reads the
output's external delay as it stands, so it gets the shift back.
The converted view must time every port as the nominal view does or
harder, and a port that it times more kindly (two ring ports in
scan_shift, by a path delay without a ``-to``) has the amount taken off
its slack in the bound and window views.

9.3 Switching windows
---------------------

The bound view gives every pin's early and late arrival and slew for
each edge.
A net's window for one edge runs from the earliest arrival at any of
its pins less the slew there to the latest arrival plus the slew, and
the rising and falling windows are kept apart.
Windows are compared modulo the clock's period, and a net with arrivals
of two clocks, no arrival at all, or a window longer than the period
may switch at any time.
Since the trees hold no inverter (the check counts them), a clock net
is delayed as a victim only on its rising edge, and aggressors that
switch only on its falling edge are charged once.
The bound view's windows contain every window that a smaller charge
gives, so the window view stays a bound.
``xtalk_windows.py`` rewrites each file, and each slice instance's copy
in the flat block, with every coupling grounded at its factor.

9.4 Verdict and report
----------------------

The check passes when the window view meets setup and hold in every
scene.
When each scene and side that misses is listed in
``tests/xtalk_misses.tsv`` with a worst slack that the scene does not
fall below, the check is open.
It then prints OPEN with the number of listed misses that remain and
exits with 0, as the sign-off does on its own open items, and ``make
own-checks`` counts it as open.
The check fails on a miss that is not listed or is worse than its
listed slack, and on a listed scene and side that meets the bound.
A list row must name a scene of the three levels, a side, a negative
slack and a reason, and a row that does not, or that repeats another,
stops the check.
Rows of a level that was not run are noted and not judged.
A missing log, table or slack line, a file that cannot be read, a node
that belongs to no net and a timer run that fails are failures.
``make xtalk-report`` judges the scenes already in the output folder
again, without timing them, for example after the list has changed.

On release 1.3's results each of the ten listed scene sides misses by
its listed slack, and the check ends with the line below.

.. code-block:: text

   xtalk report: OPEN, 10 listed misses remain (tests/xtalk_misses.tsv)

``report.txt`` gives the worst slack of each scene in all four views,
and for each level the victims by class: clock, reset, SRAM control,
clock-gate enable, scan, ports, ring and configuration, spine and
internal, with the first class that a net matches winning.
For each class it gives the number of nets, the mean and largest
coupling share (couplings over couplings and ground), and the worst
victims with their three largest aggressors and the slack at their
drivers, nominal and under the window bound.

9.5 Limits
----------

The check does not cover the following.

* Couplings between the top's wires and a slice's, which neither
  level's extraction holds.
  The top routes over the slices on M7 only, and the slices route up to
  M6.
* Couplings under 0.1 fF, which the extraction grounds and the bound
  therefore charges once.
* A victim's delay change from its aggressors' slew, which a
  capacitance factor of two bounds only for ramps of similar slope.
* Aggressors held constant in a mode, such as scan_en in func, which
  are charged as switching.

10. Glitch
==========

``make glitch`` gives the peak noise that each net's couplings can put on
it while it is held, against the noise margins of the cells that it
drives, at each level alone and flat, at the slow and fast corners, in
func and scan_shift.
It runs in ``make own-checks``, on the same extraction as the crosstalk
check (section 9), with couplings of 0.1 fF and more kept.

10.1 Noise margins and holding resistance
-----------------------------------------

``scripts/noise_margins.py`` measures every kit cell of the two final
netlists, and the constraints' input driving cell, in the circuit
simulator ngspice with the kit's transistor netlists (the schematic
netlists, without layout parasitics) and device models.
The slow corner is the SS models at 0.63 V and 100 C and the fast
corner the FF models at 0.77 V and 0 C; the script stops if the kit's
Liberty files give other conditions.
The Liberty files hold no noise data.

For an input pin, each stage inside the cell that the pin gates (the
transistors joined to its transistors through their channels) is swept
from 0 V to VDD, with the cell's other inputs in every state that lets
the pin set an output (from the cell's Liberty function; every state for
registers and clock gates) and each internal node that gates the stage
held at either rail.
A held state counts on a side only if the cell itself would hold it
there: the sources on the internal nodes must carry under 0.1 uA at that
end of the sweep.
VIL and VIH are the input voltages where the stage's gain is 1.
The pin's low margin (for a rising glitch on a low net) is its smallest
VIL, and its high margin (for a falling glitch on a high net) its
smallest VDD - VIH, over its stages and states.
A first stage has less gain than the whole cell, so these margins are
smaller than the cell's own transfer curve would give.

For an output pin, the stage on the output is set in every state of its
gate nodes and the output forced from one rail to the other.
A state holds the output low if it sinks current at the far rail and,
at 0 V, passes under 1% of that (the off devices' leakage), and high the
other way round.
The holding resistance is the largest ratio of the disturbance to the
current it draws beyond the leakage, between the rail and the largest
margin of any pin at the corner, over every holding state, so that the
weakest state counts.

The curves are transients from all nodes at 0 V: the supply and the held
nodes rise in the first nanosecond, and the swept source ramps over
10 ns (100 ns for outputs), which is static for these cells.
DC analysis gave false operating points with the kit's models (a
buffer's input stage at 8e41 V, a NAND stack at 3e-71 V) and was
dropped.
A capacitance of 0.1 fF on every node keeps the time step from
collapsing on floating stack nodes; a deck that still stops is run with
1 fF, then with gear integration as well.
The sweep charges 1 fF with under 80 nA.
A run that stops at every setting, a node outside the rails, an input
that swings no stage from a side and an output never held at a level
fail the table.
Decks are cached by content, so a second run takes seconds.

The SRAMs have no transistor netlist: their inputs take the smallest
margin of any cell input at the corner, and their outputs the largest
holding resistance of any cell output.
The kit's model cards carry four parameters (version, coremod, capmod
and nseg) that the simulator's model library does not read; it warns and
ignores them.

10.2 Peak at each receiver
--------------------------

``scripts/xtalk_glitch.py`` builds each victim's network from the
extraction: its wire resistors, its grounded capacitors, its couplings
(their far ends driven by the aggressors), and its driver as a
resistance to the held rail.
The receivers' pin capacitance is left out, which can only raise the
peak.
An aggressor that switches over a full ramp of tr (its fastest slew at
the corner, the timer's early slew at its driver from 10% to 90%,
divided by 0.8) injects Cc * VDD / tr at each of its couplings during
the ramp.
The network's response is solved exactly from its modes, and read at
each receiver at 16 times during the ramp and 48 after it.
Each aggressor's peak is taken alone, and a receiver's peak is the sum
of these peaks, which bounds every alignment of the aggressors in time;
no switching window is used.
All aggressors switch the same way: rising on a victim held low and
falling on one held high.

* The driver is held by its holding resistance for that level (section
  10.1).
  An input port is held by the constraints' driving cell, BUFx4 in LVT.
  At the top, a net driven from inside a slice is held by the slice's
  driver plus the slice wire's largest resistance.
* A victim's receivers each have their own margin.
  A net into a slice, at the top alone, takes the smallest margin of the
  cells that it reaches inside; a slice's output, at the slice alone,
  those of the top's cells that it drives in any instance; a chip output
  the smallest margin at the corner.
* Aggressors that the mode holds constant (case analysis, such as
  scan_en in func, and tie cells) are left out.
  A victim that the mode holds at a level is judged only for a glitch
  away from it.
* A net whose coarse bound stays under half its smallest margin is given
  by that bound and not solved: the driver's resistance plus the
  wire's largest resistance from the driving pin, times the sum of all
  coupling currents.
  An RC network's impulse responses are positive and none of its
  transfer resistances exceeds that resistance, so the bound holds.

The flat block joins each top net with the slice nets behind its slice
pins into one network, so that the driver is on one side and receivers
and couplings on both.

10.3 Classes and verdict
------------------------

Nets are classed as in section 9.4.
The reset class holds the nets of the reset tree, the reset ports and
their buffers, the asynchronous set and reset pins, the synchronizers'
data inputs and what reaches the reset synchronizers' test bypass.
The clock, reset, SRAM control (the SRAMs' chip and write enables) and
clock-gate enable classes fail on any peak over the margin at any time,
unless the net is listed in ``tests/glitch_misses.tsv`` with its reason.
A listed net that no scene of the levels run finds over its margin
fails the check too.
With no victim of these classes over its margin the check passes.
When every such victim is listed, the check is open, prints OPEN with
the number of listed victims that remain and exits with 0, and ``make
own-checks`` counts it as open.
An SRAM control or clock-gate enable net is judged at the loads through
which it reaches those pins, directly or through buffers; its other
loads are data.
The data classes (scan, ports, ring and configuration, spine and
internal) are reported by the ratio of peak to margin, since a glitch
there matters only where it reaches a register in its setup and hold
window, which the crosstalk check's timing covers.
``glitch_report.txt`` gives each scene's classes with the number of nets and
of nets over the margin, and the worst victims with ratio, peak, margin,
coupling share and the three largest aggressors with their peaks;
``glitch_LEVEL_SCENE.csv`` gives every victim with its driver, holding
and wire resistance, capacitance, receiver and basis (network or
bound).
A missing table, a line that cannot be read, a receiver without a
margin, a driver without a holding resistance, an aggressor without a
slew and a network with no path to its driver are failures.
The verdict is taken from the analysis itself and not from its tables,
so a changed list is judged by running the analysis again (17 minutes
for the three levels at two processes on release 1.3).
On release 1.3's results it ends with the lines below, and its twelve
tables are those of run 028.

.. code-block:: text

   glitch: no unlisted victim of the hard classes over its margin (1022 s)
   glitch: OPEN, 70 listed victims over their margin remain (tests/glitch_misses.tsv)

10.4 Limits
-----------

The check does not cover the following.

* Couplings between the top's wires and a slice's, and couplings under
  0.1 fF, as in section 9.5.
* Noise on the supply rails, and charge that the receivers' own
  switching injects.
* The glitch's width: a peak is compared with a DC margin, which a
  short glitch must exceed by more to pass a stage, and the clock-gate
  enables and SRAM enables are judged at any time, although the cells
  sample them only at the clock's edge.
* The cells' internal wiring resistance, which the schematic netlists
  leave out of the holding resistance, and the nonlinear driver, which
  the holding resistance replaces by its largest secant.

11. Faults the checks were seen to fail on
==========================================

Each check was run on the faulty inputs in the table below and failed.

.. table:: Fault tests

   ==============  ======================================================  ===============================
   Check           Faulty input                                            Result
   ==============  ======================================================  ===============================
   Scan shift      Placed slice, SI of chain 0 stage 100 left open         Trace fails, 3212 bits unknown
   Scan shift      Placed slice, SE of that flop tied low                  Trace passes, 1587 bits wrong
   Scan shift      Placed slice, stage 100 fed from stage 98               3211 traced against 3212 listed
   Scan shift      Final slice, a NAND2 input tied to ``scan_in[0]``       Trace fails at that input
   SLVT share      Placed slice with every RVT cell renamed SLVT           64.25% against 32%
   Clock window    Placed netlists, no tree, placement estimates as        Insertion and skew over
                   parasitics
   Flat timing     The same                                                Negative setup and hold
   IR sum          ``tests/cases/ir_sum/over_limit`` (made up)             3.125% against 3%
   In-context      Run 022's solutions at 6 times the power                4.875% against 3%
   drop
   In-context      Run 020's slice power report raised by 20%              19.9% to 20.0% over the
   drop                                                                    sign-off figures
   Hold census     A netlist with no instances                             Stops: no instances
   Buffer census   Release 1.1's top with rebuffer790 renamed resize790    Stops: a name that matches no
                                                                           origin row
   Buffer census   The same netlist cut after 2,000,000 bytes              Stops: file ends inside a
                                                                           statement
   DRC coverage    A drc folder with one of its 36 windows removed         Stops: 35 files for 36 windows
   DRC coverage    The same, with another window copied in its place       Stops: 35 distinct for 36
   Workload        The previous workload, whose window lay across          Engines walk 3,050 to 3,411
   activity        staged resizes of 64 and 128 sets                       of 4,000 window cycles
   Mutant proofs   Post-reset clear stepping by two                        Refuted in frame 2
   Mutant proofs   Engine walk request stuck at 0                          Undecided after 29 minutes
   Mutant proofs   Table-busy mutant with a guard on issue kind 6, which   Refuted, guard output in
                   the post-reset clear writes                             frame 1
   Hazards run     Slice mutant 95, in-flight view index compare           Second miss in the last entry
                   inverted                                                not answered in 400 cycles,
                                                                           seeds 1 and 2
   Hazards run     Top mutant 95, install flag of entry 1 of slice 0       Round 7 of the hit stream
                   cleared without an install                              answers in 9 to 12 cycles,
                                                                           seeds 1 and 2
   Lock record     Scratch scheduler that lets a request overtake a        Induction fails; trace from
   proof           pending record write                                    reset breaks lock_ok_held at
                                                                           cycle 266
   Preflight       make own-checks-ready with the system's Python, which   Stops: matplotlib missing
                   had no matplotlib
   Preflight       make scan-shift-slice with the simulator named          Stops: tool missing, before
                   ``nosim``                                               the chain trace
   Preflight       ir_context.py on that Python, and with                  Stops in under a second,
                   ``--openroad nosuchtool``                               before any solve
   Crosstalk       Release 1.2's top alone, no listed miss                 Fails in 5 scene sides, setup
                                                                           -8.1 ps
   Crosstalk       Release 1.3's layouts before the misses were listed     Fails in 10 scene sides
   Crosstalk       The top's bound-view pin table cut after 3,000,000      Stops: a line of 5 fields
                   bytes                                                   where 12 are read
   Crosstalk       The top's parasitics with one coupling's far node       Stops: the node belongs to
                   renamed to an unknown net                               no net
   Crosstalk       Release 1.3's results with an empty list                Fails in 10 scene sides
   Crosstalk       Release 1.3's list and a made-up row for                Fails: the listed side meets
                   top_slow_func setup at -5.0 ps                          the bound at +4.0 ps
   Crosstalk       Release 1.3's list with slice_fast_func hold at         Fails: -17.3 ps is worse than
                   -10.0 ps                                                the listed -10.0 ps
   Crosstalk       Release 1.3's list without its flat setup row           Fails in 1 scene side,
                                                                           -107.7 ps
   Crosstalk       Release 1.3's list with top_fast_func misspelt as       Stops: row 7 names no scene
                   top_fast_fnc
   Crosstalk       A list file that does not exist                         Stops: no such file
   Glitch          Release 1.3's layouts before the misses were listed     Fails: 70 victims over their
                                                                           margin in 814 scene rows
   Glitch          The margin table without SDFHx1 in RVT at the fast      Stops: a receiver without a
                   corner, top alone                                       margin
   Glitch          The top's fast func slew table cut after 300,020 bytes  Stops: line 9406 unread
   Glitch          The top's misses and a made-up entry for                Fails: the listed victim is
                   clk_trunk_6_out                                         within its margin
   Glitch          Release 1.3's slice and top with an empty list          Fails: 35 victims over their
                                                                           margin in 95 scene rows
   Glitch          Release 1.3's slice and top, the list with a made-up    Fails: the listed victim is
                   entry for clknet_0__07147_ (0.91 of its margin)         within its margin
   Own-check       make own-checks on the crosstalk verdict with the       1 passed, 0 open, 1 failed,
   count           made-up top_slow_func row, and on the SLVT share        exit 1
   Noise margins   The top's netlist with BUFx2 in RVT renamed to a cell   Stops: not in the kit netlist
                   that the kit does not hold
   ==============  ======================================================  ===============================
