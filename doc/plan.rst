=======================================
Ormara-MC design plan and specification
=======================================

1. Design
=========

Ormara-MC is the set-partitioned map cache of an NVMe SSD controller.
It keeps lines of four 32-bit physical page entries for the 64 SR-IOV
functions of the controller, in eight identical slices under one top
level, and is built in ASAP7 for 800 MHz at the slow corner.
The top registers requests from the FTL cores, hashes each logical page
to a slice, collects the responses, runs the migration sequencer and the
register-ring node, and moves line fills and dirty write-backs to the
DRAM controller over a 128-bit AXI4 manager.
The ports, fields, registers and ordering rules are specified in the
Ormara-MC interface and register map.

The design has two levels, listed in the table below.

.. table:: Levels

   ============  ============  ======  =====================  ===================================
   Level         Top module    Copies  Instances (planned)    Macros
   ============  ============  ======  =====================  ===================================
   Slice         ormara_slice  8       26,000                 1 fakeram7_64x28, 5 fakeram_256x128
   Top           ormara_mc     1       16,400 own, 224,000    48, all inside the slices
   ============  ============  ======  =====================  ===================================

The slice is a hardened partition.
The top places its eight copies as macros and times them by their
Liberty views.

The top was first estimated at 14,000 instances of its own.
Synthesis of the complete RTL gives 16,408 cells, and the count by unit
in the table below replaces that estimate.
The RTL fixes 7,449 registers, among them the 856 bits of the merge
stages' second entries, which were added after the estimate, and behind
every register that drives a true value stands an inverter at its QN
pin (1,429 in all), because the kit's scan flip-flop has no Q output.
Layout adds scan, the clock tree, port buffers, repair buffers and hold
cells.
Release 1.2's area recovery aimed at 24,000 placed instances for the
routed top, a target and not a limit of the specification, and release
1.4 allows 26,000 for the cells that its glitch and crosstalk fixes
need (25,123 in release 1.5, counted by cause in the run 031 record).

.. table:: Top size by unit, synthesis

   ===============================  ======  =========
   Unit                             Cells   Registers
   ===============================  ======  =========
   merge_chain, write               6,202   2,732
   response_collect                 3,466   2,089
   migration_sequencer              2,107   985
   merge_chain, read                1,697   684
   axi_manager                      906     357
   request_steer with skid buffer   1,069   345
   ring_node                        510     137
   config_regs                      199     46
   round_robin_arbiter (9)          186     57
   reset_tree and top glue          66      17
   Total                            16,408  7,449
   ===============================  ======  =========

2. Slice
========

2.1 Units
---------

The slice contains the units in the table below.

.. table:: Slice units

   ====================  ==================================================
   Module                Function
   ====================  ==================================================
   slice_input_queue     8 entries, each kept until its compare accepts it
   slice_scheduler       Issue slots, priorities, squash and replay
   color_remap           64x28 colour table, set adds of both ranges
   tag_pipeline          256x128 tag array, four-way compare, set locks
   map_data              Four 256x128 data arrays, one per way
   fill_flush_buffer     Fills, victim write-backs and moves
   migration_engine      Walk of a resized function's previous range
   slice_response_queue  Responses toward the top, four credits
   ====================  ==================================================

2.2 Issue slots and stages
--------------------------

Every slice operation takes one issue slot and then the same fixed
stages, so that each single-port SRAM is accessed at a fixed stage
offset and never twice in one cycle.
The operations are a lookup half, a tag-row write, a line write, a move
read, a colour-table write and the clear writes after reset.
The stages are issue (colour-table read), remap (set adds and tag read),
compare (four-way compare, way select and every hazard check), data
(data read or write of one way) and respond (entry select into the
response queue).
A hit answers at the top port 9 cycles after acceptance, as the
interface specification tabulates.

The tag and data SRAMs have no write mask.
Every tag write is a read-modify-write of the current four-way row and
every entry write rewrites the whole 128-bit line.
An operation that writes reads the row and line in its own slot, takes
the set lock at compare, and writes in a later slot of its own.

2.3 Hazards
-----------

All hazard checks are made at compare, where the set and every buffer
entry are known.
An operation is refused there if its set is locked, if its
``{function, line address}`` matches a live buffer entry, if it misses
and all four ways of its set are held by buffer entries, or if no
buffer entry or response-queue place is free for it.
A refused operation is squashed together with every younger operation
of its slice in flight, and all are issued again in order from the
input queue.

Slot priority is line and row writes of operations in progress first,
then fill installs, then lookups, then move reads.
Moves take every slot that is left, and an install waits at most four
slots.

2.4 Misses and victims
----------------------

A miss picks an invalid way first, else a pseudo-random way, and never a
way that a buffer entry holds.
It allocates a fill and flush buffer entry and takes the set lock.
In a write slot before it releases the lock, it invalidates the victim's
tag in the row.
A clean victim is then no longer found by any later request, so an
update to it misses and fills the line again instead of writing a way
that the fill will overwrite.
A dirty victim's line is read into a second buffer entry of its own in
the miss's data slot and written back under that entry's AXI4 ID, and
its address match holds every later request to it until the write
response arrives.
A miss with a dirty victim therefore holds two entries until its
write-back retires.
When the fill returns, the install reads the row, writes tag and line,
and answers the entry's own request before any request that waited on
the entry's match.

2.5 Migration
-------------

A resize of function F writes F's colour-table entry in every slice
with the old range as previous range and the new range as current
range, and starts the eight migration engines.
The colour-table write is itself a slice operation.
When it passes compare, every older operation has either allocated its
buffer entry or been refused, and the engine records the entries of F
that are live at that moment.
The engine waits until each of them has retired, so no fill of F that
read the old range can install after the walk has passed its set.

The engine then walks the previous range set by set.
For each valid line of F whose new set differs, a move reads the line
into a buffer entry, installs it in the new set, and invalidates the old
copy.
Before its read, a move reserves two buffer entries, one for its line
and one for the victim it may need in the new set.
A move issues only when both are free, so moves alone can never hold
every entry while each waits for another.
Both address matches stay live until the old copy is invalidated and the
victim's write response has arrived.

While F migrates, a lookup of F checks the new set and then the old set
in two slots.
A release walks the previous range in the same way, writes back every
dirty line and drops every line of F.

3. Top
======

3.1 Units
---------

The top contains the units in the table below.

.. table:: Top units

   ===================  ===================================================
   Module               Function
   ===================  ===================================================
   request_steer        Port skid buffer, slice hash, credits, broadcast
   response_collect     Landing buffers, eight-way arbiter, port register
   axi_manager          Fill-request and write-back chains, R and B routing
   migration_sequencer  Range table, resize and release
   ring_node            Ring flits and the handshake to the core domain
   config_regs          Core-domain registers
   reset_tree           Reset synchronizers and the tree to the slices
   ===================  ===================================================

SRAMs, clock gates and synchronizers stand behind the wrappers
sram_256x128, sram_64x28, clock_gate, synchronizer and reset_sync.

3.2 Spine
---------

The spine between the two slice rows carries the request broadcast
(96 bits), the fill broadcast (128 bits), the eight response buses, and
the fill-request and write-back chains.
The fill-request and write-back chains run east toward the AXI4 strip
through one registered merge a slice column.
Each slice's response runs on its own bus to the spine centre into a
four-entry landing buffer, and an eight-way round-robin arbiter loads
the response port register.
A merge chain for responses, one stage a column, would add up to two
cycles to a hit and leave the 12-cycle bound one cycle short once the
reserved registers are used (section 6.3).

4. Clocks, resets and modes
===========================

4.1 Clocks and modes
--------------------

The clocks and modes are listed in the table below.
The names are the SDC names and the port names.

.. table:: Clocks by mode

   ==========  =========  ============  =================================
   Clock       func       scan_shift    Relation
   ==========  =========  ============  =================================
   core_clk    1.25 ns    10 ns         Uncertainty 8 ps hold, 38 ps setup
   ring_clk    5.0 ns     10 ns         Asynchronous to core_clk
   ==========  =========  ============  =================================

Every register is on a scan chain except the reset synchronizers, and
no chain mixes clocks.
ASAP7's scan flop has no asynchronous reset, so all logic resets
synchronously and only reset_sync holds asynchronous flops.
Clock gates (the kit's ICG cells behind clock_gate) enable per buffer
entry, per pipeline register group and per SRAM input bank, with their
test enable on scan_en.
In test_mode the reset synchronizers are bypassed from the pins and the
SRAMs are held disabled.

4.2 Reset tree
--------------

core_rst_n is asserted asynchronously and released through reset_sync.
It then reaches the eight slices through two register stages of equal
depth, so all slices leave reset on one edge.
After release each slice clears its 256 tag rows and 64 colour-table
entries, and the top gates req_ready and the AXI4 valid and ready
outputs with the asynchronously asserted reset and with a clear-done
flag from all eight slices.
ring_rst_n resets only the ring node.
The interface specification gives each reset's effect and minimum
length.

5. Floorplan
============

5.1 Slice
---------

The slice has every pin on one edge, which faces the spine.
The five 256x128 macros (16.72 by 84 um) stand in one row along the
edge away from the spine.
Their pins lie on one side edge on M4, and they face three logic
channels of about 10 um.
From west to east the row is: the outer channel, D0 (pins west), D1
(pins east), the second channel, the tag SRAM (pins west), D2 (pins
east), the third channel and D3 (pins west).
So D0 faces the outer channel, D1 and the tag SRAM share the second,
and D2 and D3 share the third, which gives a row about
5 x 16.72 + 3 x 10 = 114 um wide.
The band between the macro row and the pin edge holds the input queue,
the scheduler, the colour-table macro, the fill and flush buffer and the
migration engine.

Starting utilization is the standard-cell area of the netlist entering
placement, scan flops included, over the core area less the macro
footprints.
This is the density that the placer and router see.
The slice outline is set for 54% starting utilization from the
netlist entering placement and frozen at RTL freeze.
Its shape follows from the top (section 5.2).
With the planned strips, channels, margins and spine held, a 2:1 die
needs a slice width of w = h + 8 um, and the slice's area at 54% then
gives its size.
The first complete netlist (22,343 instances at buffer depth 12) gave
128.15 by 120.15 um.
The macro row then has about 14 um to spare, which widens the two
shared logic channels.
The sign-off figure utilisation_pct counts the macros as well and reads
about 81% for the same outline.
Both figures are reported.

5.2 Top
-------

The top is a 2:1 rectangle.
Slices 0 to 3 stand in the south row in orientation R0 and slices 4 to 7
in the north row mirrored about the x axis (MX), so that every slice's
pin edge faces the horizontal spine.
With slice width w, slice height h, channel c, side strips west and
east, and north and south margins m, the 2:1 rule fixes the spine
height as

.. code-block:: text

   spine = (west + east + 4 w + 3 c) / 2 - 2 h - 2 m

With slices of about 116 by 108 um, as first estimated, 10 um
channels, 8 um margins, a 20 um west strip and a 40 um east strip, the
die is about 554 by 277 um and the spine about 45 um.
The slices came out larger, and with strips, channels, margins and
spine held at those values the same rule gives

.. code-block:: text

   w = h + 8 um

because 4 w + 3 c + west + east = 2 (2 h + 2 m + spine) reduces to
4 w + 90 = 4 h + 122.
The slice of section 5.1 (128.15 by 120.15 um) then gives a die of
about 602.6 by 301.3 um.
The west strip holds the ring node, the configuration registers and the
migration sequencer, the centre of the spine holds the steering,
collection and reset tree under the request and response pins, and the
east strip holds the AXI4 manager.
No cut across the spine carries much more than 700 wires, against about
2,600 horizontal tracks on M2, M4 and M6.
Top routing crosses slices on M7 only.

The pins are placed as the table below gives.

.. table:: Top pin edges

   ================================  ==========================================
   Interface                         Edge
   ================================  ==========================================
   Request and response              North, centre
   AXI4 manager                      East, spread about the spine
   Ring and ring_clk, ring_rst_n     West, at the spine
   core_clk                          South, within 5 um of the southwest corner
   core_rst_n, test and scan ports   South, west end
   ================================  ==========================================

6. Timing
=========

6.1 Clock tree
--------------

The core clock enters at the southwest corner.
A trunk on M6 and M7 with double-width rules runs up the west strip and
along the spine to the centre of the slice array, and an H-tree feeds
the eight slice clock pins at equal length.
Every sink of both levels, registers and SRAM clock pins alike, must
arrive in one window at the slow corner, planned as 470 to 560 ps after
core_clk.
The slice pins are reached in about 300 ps, and the slice's own tree
has at most 250 ps of insertion delay and at most 60 ps of skew.
The top's own registers therefore sit behind enough tree to land in the
same window, not at the depth of the slice pins, where they would
clock about 200 ps early.
Insertion delay (at most 595 ps) and skew (at most 100 ps) are measured
flat across both levels by the project's own script.

As built, the trunk has seven buffers about 73 um apart over 439 um,
from the clock pin to the array's centre at (291.3, 150.7) um.
The H-tree's first level stands halfway to each half's centre, its
second at the half's centre, and its third on each column of slices,
where one buffer drives the two facing slice pins.
Every slice pin is thus four buffers and 230 um of wire from the
centre.
A tap buffer at the centre feeds the top's own registers.
Their tree is built after the trees behind the top's 137 clock gates,
so that it counts the time behind each gate and balances gated
registers against free ones.
The slices' window is the arrival at their pins plus the routed
slice's own insertion (165 to 206 ps at the slow corner), which is
written beside the slice's timing views.
After the tree, buffers ahead of the tap move the top's window onto the
slices' until the two centres lie within 10 ps.
The table below gives the flat figures of the routed design (run 020).

.. table:: Flat clock arrival, run 020

   ==========  =================  ============  =========
   Corner      Window             Insertion     Skew
   ==========  =================  ============  =========
   Slow        451.4 to 516.2 ps  516.2 ps      64.8 ps
   Fast        306.3 to 358.5 ps  358.5 ps      52.2 ps
   ==========  =================  ============  =========

Both modes give the same figures, since a clock gate delays the clock
alike whatever its enables are.

6.2 Port budgets
----------------

Port budgets count from the mean clock arrival at the registers at each
corner once the tree is built, which is the clock that the FTL cluster
and the DRAM controller see through their own balanced trees.
The budgets are listed in the table below, with at least 500 ps left
for the pin-to-register wire.

.. table:: Port budgets

   ==========  ============  =======================================
   Interface   Outside time  Left inside at 1.25 ns less 38 ps
   ==========  ============  =======================================
   Request     680 ps        532 ps
   Response    625 ps        587 ps
   AXI4        560 ps        652 ps
   Ring        2.0 ns        2.96 ns at 5 ns
   ==========  ============  =======================================

6.3 Latency
-----------

A hit takes 9 cycles from the accepting edge to the response port
register and a dual lookup 10, against the bound of 12.
Two cycles are held in reserve: one register after the colour-table
read, if the set add cannot close, and one repeater stage on the
request broadcast.
With both in use a dual lookup takes 12 cycles.
The eight request credits of each slice cover the credit loop of six
cycles, or eight with the repeater.

6.4 SRAM paths
--------------

Two paths start at an SRAM and must close in one cycle.
The colour-table read (218 ps clock to output) feeds the 8-bit set adds
and the tag SRAM address.
The tag read feeds the four 32-bit compares, the way select and the way
register, which drives the data SRAMs in the next cycle.
Neither chains into the next SRAM within one cycle, and each leaves
about 850 ps for logic and wire at the slow corner.

6.5 Hold repair
---------------

Hold is repaired where the wires that decide it are known.
Behind each level's tree the scan chains are re-ordered leaf by leaf,
so that consecutive flops share a clock net and only the steps between
leaves see skew.
From each leaf a chain goes on to the nearest one, where each ps by
which the next leaf is clocked later counts as 3 um of distance.
The tree stage then repairs only hold misses on the estimated wires,
global routing only misses beyond the 27 ps by which its clock estimate
can err, and the routed, extracted design the full 10 ps margin.
Repair inserts only the kit's hold cells HB2 to HB4, so that one cell
serves where a chain of small buffers would.

Two classes remain, and both follow from the budgets.
Every input port may change at the mean clock arrival (a minimum delay
of 0 in the limits), so a port register that is clocked later than
the mean, or that carries the 5% late derate on a long clock path,
needs delay at its input.
A step between two leaves of a chain needs one hold cell where the
capturing leaf is clocked late enough.
The counts before and after are given in the table below (routed
netlists, runs 020 and 021).

.. table:: Hold buffers by level

   ==========  ==========  ==========  =================================
   Level       Run 020     Run 021     Largest classes in run 021
   ==========  ==========  ==========  =================================
   Slice       6,857       1,076       Input ports 410, chain steps 349
   Top         6,297       1,461       Input ports 1,060, chain steps 251
   Both        61,153      10,069
   ==========  ==========  ==========  =================================

6.6 Repair at the top
---------------------

The top's own logic is spread along a spine of 560 um, and most of its
nets run between registers one slice apart or into slice pins, so
repair decides its cell count.
Repair buffers only the nets that break a slew, capacitance or timing
limit.
Global placement weights nets by timing but adds no cells, and the
router's crosstalk cures, which buffer every net into or over a
hardened block, are off, since the sign-off judges no crosstalk.
With both in place the routed top holds 23,587 placed instances, of
which 2,289 are design repair buffers and 2,244 timing repair cells
(run 026), against 13,747 repair buffers before.

The port budgets count from the register nearest the mean clock
arrival of all registers (Ormara-MC integration notes, section 4).
The top's own sign-off sees each slice through its views, and read
flat, with every slice register counted, that register is clocked
25.6 ps later at the slow corner (run 026; 19.9 ps in run 025), so the
input ports' setup reads as much shorter flat.
The top's routed repair therefore keeps 40 ps of setup, which covers
that difference and the 6 ps by which it changed between the two
layouts, and hold repair stops short of any path under it.
In release 1.3 the difference is 16.0 ps (run 027).
The 40 ps cover only that reading: crosstalk is answered apart, by the
repair under the crosstalk bound of section 6.7 to 0 ps, and the top
alone then keeps +4.0 ps under the window bound and +66.0 ps without
it.

6.7 Crosstalk
-------------

The sign-off judges no crosstalk, so the project bounds it with its own
check on the sign-off's extraction (Ormara-MC own checks, section 9).
A coupling counts twice on a late path and not at all on an early one,
which bounds an aggressor switching against or with its victim without
knowing when it switches.
Without switching windows that bound failed every level on release
1.2's layouts: the slice by 122 ps of setup and 25 ps of hold, the top
by 31 and 37 ps, and the flat block by 122 and 42 ps (run 027).
Clock nets carry 40% to 68% of their capacitance as couplings, the
trunk's double width and spacing notwithstanding, because every wire
that crosses the spine above or below the trunk couples to it.
The check therefore charges the bound only where the aggressor's
switching window meets the victim's, and a clock net as a victim only on
its rising edge, since the trees hold no inverter.
Data windows at this period are wide (half of the top's about 500 ps or
longer in release 1.2), so the windows mostly spare the clock trees.

The layouts answer the bound at its causes, as follows.

* The routed slice and top are extracted again with the sign-off's
  engine, which books 39.7 pF of the slice's capacitance as coupling
  where the layout tool's own extraction books 25.9 pF, and setup is
  repaired under the bound before hold repair, at the top by sizing
  drivers only.
* Hold is repaired under the bound too, with the port budgets held at
  the reference's nominal arrival as the crosstalk check holds them, so
  that ports are repaired where the check judges them.
  Routing the new hold cells moved the worst hold under the bound by up
  to 30 ps at both levels, so hold is repaired once more under the bound
  after they are routed, where it is missed.
  The top leaves the slices' pins to the flat reading, where the bound
  without windows asked for about 1,500 more hold cells.
* Port buffers keep their size during hold repair.
  One input buffer of the request port had been sized into a hold cell
  (HB2xp67), which then drove 125 um of the host channel under the
  bound.
* The 164 host port wires and the request broadcast's 877 nets are
  routed at double spacing, since each switches in the same cycle as
  its neighbours, and the weak buffers and inverters of the broadcast
  and of the host outputs are sized to six times unit drive; stronger
  request input buffers cost hold cells at the port registers and were
  left as they were.
  Timing repair, content with the nominal slack, had left the
  broadcast's INVx2 stages with slews of 300 ps, which took 230 ps a
  stage under the bound.
* The slices' timing views time the slices' own input paths without
  crosstalk, which under the bound took up to 140 ps more in release
  1.3's flat reading.
  While it is laid out, the top therefore keeps 150 ps of setup at every
  slice input, and its routed repair keeps 10 ps of hold at its core
  clock outputs, whose budgets start later in the flat reading.

In release 1.5 the slice and the top each meet the window bound (slice
+7.7 ps setup and +3.3 ps hold, top +8.7 and +6.2 ps), and the flat
block meets it in setup (+1.3 ps); three AXI4 write data outputs miss
hold flat by 2.3 ps, whose budgets start 11.3 ps later flat at the fast
corner, beyond the 10 ps output margin (run 031).

The trunk and the H-tree carry double width and double spacing.
Below them the tree builder gives the upper half of each tree's levels
its default rule, double spacing, at both levels, and the nets at the
registers keep the default width and spacing.
The analysis does not ask for more spacing on the trees, since most of
the trunk's coupling is to wires that cross it, which spacing does not
reach.

Port paths are judged against budgets fixed at the reference's nominal
arrival, so each level alone also pays the crosstalk of its own clock
tree against an outside world that has none, and each level's routed
repair answers that with hold cells at its ports.
The flat block, where both ends of each path share the trunk, is the
design's check of the interface.

The same extraction gives each held net's peak noise against the noise
margins of the cells that it drives (Ormara-MC own checks, section 10).
The margins come from the kit's transistor netlists in the circuit
simulator: at the slow corner an input's first stage turns at 176 to
309 mV on a low net and 184 to 337 mV below the supply on a high one,
and outputs hold with 158 ohm to 23.7 kohm (fast corner: 203 to 367 mV,
225 to 428 mV, 86 ohm to 9.8 kohm).
Each victim's network is solved with every aggressor at its fastest
slew and their peaks added (run 028).
No clock net of either tree reaches its margin: the worst is 0.91 of
it in the slice (a gated tree's first level, 257 mV against 281 mV at the fast
corner) and 0.61 at the top, where the trunk's rule and the tree's
strong drivers keep the peaks low.
In release 1.3 the misses were enables held by small drivers through
long wires whose capacitance is one half to four fifths couplings.
In the slice, 31 clock-gate enables, 26 of them the fill buffer's line,
value and info gates (OR2x2 and similar, 501 ohm to 2.5 kohm of holding
and 1.2 to 3.2 kohm of wire at the fast corner; worst 424 mV against
283 mV, 1.50), and the chip enables of two data SRAMs, driven by AND4x1
cells (2.10 and 1.29).
At the top, the test_mode branch into the core reset synchronizer's
bypass (1.09), and a scan_en branch to the clock gates' test enables in
scan_shift (1.12).
The wire's own resistance holds as much of each peak as the driver's,
and at these time constants the peak follows the coupling share, so a
stronger driver at the far end helps little and spacing alone lowers
only the couplings.

The cure is a short wire into each receiver.
In the slice, every clock-gate enable, test enable and SRAM chip or
write enable whose driver stands further away is fed through a chain of
BUFx6f repeaters at most 27 um apart, the last beside the pin, and its
weak driver is sized to x2 or x4 and kept.
Moving the enable gates themselves instead (run 029) stretched their
inputs and lost 57 ps of setup and 30 edges of global routing.
At the top, every branch longer than 50 um of the reset tree's outputs,
and of the test pins' trees into the reset tree, the clock gates and
the slices, gets a BUFx4 repeater halfway, which halves the wire on
either side.
In release 1.5 no net of these classes reaches its margin at any level
(worst 0.92, a slice clock net, 0.90 for a slice enable and 0.85 for
the top's error-line clock gate enables) (run 031).

7. Power
========

7.1 Grid
--------

Slices use M1 to M6 for signals and power.
Their grid is M1 and M2 rails, M5 straps every 2.7 um for each net, and
M6 straps every 5.4 um that are the slice's supply pins, with M5 straps
over every macro to its M4 supply stripes.
The top routes signals on M1 to M7 and uses M7, M8 and M9 for its grid,
with M8 and M9 for power only.
Its cell grid is the slice's, and M7 straps every 10.8 um cross both
the top's and the slices' M6 straps.
VDD and VSS bumps alternate in a checkerboard on a 50 um grid starting
at (25, 25) um, at every site whose 16 um pad lies inside the die, and
each feeds the M9 straps under its pad.
The M8 and M9 straps are 1.5 um wide and 5 um apart for each net, with
1 um between the two nets, which is as dense as the rules allow for
straps wider than 1 um (2 um at most, 1 um apart).
The M9 straps stand 1.25, 3.75 and 6.25 um from every bump column, so
that each pad covers three straps of its own net over its whole length.

After the tree is built, every clock buffer of BUFx12f size or larger
is padded to one M5 strap pitch, and a buffer that still shares a rail
segment between two strap taps with another, in its own row or in the
row that shares the rail, is moved one pitch along its row.

7.2 IR drop budget
------------------

Static drop scales with current, so 3% at 1.25 times the power-virus
power is 2.4% at the workload's power.
That is shared as 0.8% inside a slice, fed at its pins, and 1.6% at the
top, from the bumps to the slice pins.
The project's scripts add the two for each slice in context, and the
in-context analysis of Section 7.4 solves the flat block as one grid.

The workload's power is read over the virus window of the workload run,
the 4,000 cycles from workload_window_start_ns to
workload_window_end_ns, at both levels, so that reset, warm-up and drain
do not dilute it.
Over the whole run, as in release 1.0, the block drew 159.36 mW against
176.85 mW over the window on the same stimulus (run 024).

7.3 SRAM power
--------------

Each 256x128 SRAM counts 2.5 mW and each 64x28 0.4 mW, the estimates for
an access every cycle.
The kit's SRAM Liberty charges 1.345 pJ on every clock edge for both
sizes (2.15 mW at 800 MHz), 0.13 mW of leakage and 13 fJ for each input
transition.
It overstates the 256x128 slightly and the 64x28 nearly sixfold.
The flow therefore makes run-time copies of both views with the timing
unchanged, the pin energy removed, and the clock-edge energy set so that
leakage and clock power at 800 MHz equal the estimates.
IR figures rest on this abstract SRAM power and are estimates.

7.4 Static drop in context
--------------------------

The in-context analysis solves the static drop of the whole block as one
resistive grid.
Each of the eight slices is opened up at its place under the top's M7,
M8 and M9 straps, so that its current reaches the top's grid through the
V6 vias on its own M6 straps and reaches each cell and SRAM through its
own M1 to M6 grid.
The top is fed at its bumps.
Every instance draws the power given for it by the sign-off power
report of its level, and the block draws 158.9 mW, as in the top's
sign-off.

The sign-off analyses of the two levels cannot show this.
The top's analysis feeds each slice abstract at one point near its
centre, so its worst drops (7.5 to 10 mV in run 020) sit at those
points, and the slice's analysis holds its M6 straps at the supply.
The sum of the two, which the budget of Section 7.2 is written against,
is therefore an upper bound.

7.4.1 Model
~~~~~~~~~~~

The model is assembled from the final layouts and the sign-off outputs
of both levels, as listed in the table below.

.. table:: Contents of the model

   ====================  =================================================  ===========================================
   Item                  Source                                             Treatment
   ====================  =================================================  ===========================================
   Grid shapes           Special nets of both levels' final DEF             Slice copies placed and mirrored as at the
                                                                            top, slice pin shapes dropped as duplicates
                                                                            of its M6 straps
   Metal resistance      Kit's resistance per um at minimum width           Converted to ohms per square, with M7's
                                                                            0.401 ohm for M8 and M9
   Via resistance        Kit's resistance per cut                           V9 takes V8's 6.3 ohm
   Sources               Bump feed points of the top's sign-off             1,080 ideal points per net, squares on M9
                         configuration                                      as wide as the strap under them (1.5 um)
   Cell current          Instance power of each level's sign-off report     Each slice copy draws its own run's power
   SRAM current          Same report (abstract SRAM power, Section 7.3)     Enters near each macro's centre, as the
                                                                            solver places a macro's load
   ====================  =================================================  ===========================================

The analysis is static and linear, so every drop at 1.25 times the
workload's power is 1.25 times the drop given here.
Dynamic drop, decoupling capacitance, the resistance of the bumps and
the package, the SRAMs' internal grid and any difference of activity
between the slices are not modelled.
The solver is OpenROAD's static grid solver, the same as at sign-off,
so the calibration below checks how the model is assembled, not the
solver.

To split the drop by level, the flat block is solved twice more, once
with every top M7 strap held at the supply and once with every M9 strap
held at the supply.
With the slice's own solution, this divides the drop at each instance
into four parts, as listed in the table below.

.. table:: Parts of the drop

   ============  ==================================================================
   Part          Drop between
   ============  ==================================================================
   Inside        The slice's M6 straps and the cell (zero for a top cell)
   To M7         The slice's M6 straps, or a top cell, and the top's M7 straps
   To M9         The M7 straps and the M9 straps, through M7, M8 and their vias
   Bumps         The M9 straps and the bump feed points, along M9
   ============  ==================================================================

7.4.2 Calibration
~~~~~~~~~~~~~~~~~

Each level is also solved alone, with the sources of its own sign-off.
The slice is fed over its 22 M6 pin shapes of each net, and the top over
the bumps, with each slice as one instance that draws its run's power.
Each worst drop must lie within 1% of the sign-off's, or the analysis
fails.
The results for run 020 are listed in the table below.

.. table:: Calibration against sign-off, run 020

   =====  ====  ===========  ==============  ==========
   Level  Net   Sign-off     This analysis   Difference
   =====  ====  ===========  ==============  ==========
   Slice  VDD   2.057 mV     2.057 mV        0.00%
   Slice  VSS   2.045 mV     2.045 mV        0.00%
   Top    VDD   9.591 mV     9.586 mV        -0.05%
   Top    VSS   9.973 mV     9.968 mV        -0.05%
   =====  ====  ===========  ==============  ==========

A slice power report raised by 20% fails the comparison at both levels
(19.9% to 20.0% over).

7.4.3 Worst drop of each slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst drop of each slice in context is listed in the table below,
with the sum of the two sign-off figures for the same slice (the slice's
worst drop added to the top's drop at its feed point).
The limit is 2.4% of 0.7 V at the workload's power, or 3% at 1.25
times.

.. table:: Worst static drop in context, run 020

   ==========  =========  =========  =============  ================  ==============
   Slice       VDD        VSS        Worst at 1x    Worst at 1.25x    Sum at 1.25x
   ==========  =========  =========  =============  ================  ==============
   u_slice0    5.04 mV    5.25 mV    0.749%         0.937%            1.960%
   u_slice1    4.54 mV    4.92 mV    0.702%         0.878%            1.953%
   u_slice2    4.35 mV    4.99 mV    0.712%         0.890%            2.084%
   u_slice3    4.73 mV    5.14 mV    0.735%         0.918%            2.124%
   u_slice4    4.75 mV    4.72 mV    0.679%         0.849%            1.998%
   u_slice5    4.87 mV    5.09 mV    0.727%         0.908%            1.843%
   u_slice6    4.45 mV    5.07 mV    0.725%         0.906%            2.143%
   u_slice7    4.57 mV    5.01 mV    0.716%         0.894%            2.145%
   Top own     3.44 mV    3.75 mV    0.536%         0.670%
   ==========  =========  =========  =============  ================  ==============

The flat block's worst drop is 5.25 mV (0.749%) on VSS in u_slice0, or
0.937% at 1.25 times the power, less than half of the largest sum
(2.145% in u_slice7).
The sum overstates the drop because the top's analysis draws each
slice's 27 mA from one node of its grid, while in context that current
spreads over the slice's 22 M6 straps of each net and the V6 vias on
them.

7.4.4 Hot spots
~~~~~~~~~~~~~~~

The hot spots of both rails are listed in the table below.
A hot spot is a 10 um tile whose worst drop is the worst among its
neighbours.
Places are in top coordinates, and u_slice4 to u_slice7 are mirrored,
so their SRAM row lies at the top of each.
The slices' hot spots repeat in every copy, and the worst copy of each
is given.

.. table:: Hot spots, run 020, at the workload's power

   ====  ================  ========  ==========================================  =======  ========  ======  =====  =====  =====
   Rail  Place (um)        Slice     What stands there                           Drop     Of 0.7 V  Inside  To M7  To M9  Bumps
   ====  ================  ========  ==========================================  =======  ========  ======  =====  =====  =====
   VSS   (66.35, 59.30)    u_slice0  Clock leaf buffer clkbuf_leaf_4__07134_ in  5.25 mV  0.749%    2.04    0.39   0.23   2.57
                                     the channel between the way 1 and tag
                                     SRAMs, 15 clock buffers within 10 um
   VSS   (29.76, 11.24)    u_slice0  Bottom of the west strip beside way 0, 12   5.01 mV  0.716%    2.00    0.25   0.14   2.62
                                     clock buffers within 10 um
   VSS   (129.10, 9.62)    u_slice0  Bottom of the channel between the way 2     5.01 mV  0.716%    1.93    0.31   0.26   2.50
                                     and way 3 SRAMs
   VSS   (294.68, 209.52)  Top       Clock leaf buffers in the centre column     3.75 mV  0.536%    0       1.55   0.16   2.04
                                     between u_slice5 and u_slice6
   VSS   (291.92, 150.66)  Top       Clock root clk_top_tap at the spine's       3.44 mV  0.491%    0       2.07   0.04   1.33
                                     centre, 29 clock buffers within 10 um
   VSS   (10.58, 2.16)     Top       First trunk buffer clk_trunk_0 in the       3.24 mV  0.463%    0       0.64   0      2.60
                                     southwest corner
   VDD   (65.70, 9.89)     u_slice0  Bottom row of the channel between the way   5.04 mV  0.720%    2.06    0.21   0.20   2.56
                                     1 and tag SRAMs, 6 clock leaf buffers
                                     within 10 um
   VDD   (66.40, 241.73)   u_slice4  Middle of the same channel, 15 clock        4.75 mV  0.679%    1.88    0.24   0.25   2.39
                                     buffers within 10 um
   VDD   (29.41, 289.79)   u_slice4  SRAM-row end of the west strip beside way   4.53 mV  0.647%    1.68    0.21   0.20   2.44
                                     0, clock leaf buffer
                                     clkbuf_leaf_43_core_clk
   VDD   (291.17, 233.01)  Top       Logic and clock leaf buffers in the centre  3.44 mV  0.491%    0       1.13   0.12   2.19
                                     column between u_slice5 and u_slice6
   VDD   (344.36, 171.45)  Top       Spine edge below u_slice6, slew buffers     2.96 mV  0.422%    0       1.63   0.10   1.22
                                     and 14 clock buffers within 10 um
   ====  ================  ========  ==========================================  =======  ========  ======  =====  =====  =====

The split columns are in mV.
The channel between the way 1 and tag SRAMs (slice-local x from 44.6 to
60.8 um, y from 1 to 85 um) is the worst place of both rails in every
slice.
Its cells draw 1.32 mW, 22% of the slice's standard-cell power, at
0.98 uW per um2, which is 2.5 times the slice's average, and the
channel has no straps beyond the regular 5.4 um M5 pitch.
The same channel holds the slice's own worst drop at sign-off.
About half of each hot spot's drop lies between the M9 straps and the
bumps, because each bump feeds only the two M9 straps under its pad,
and same-net bumps in a column stand 100 um apart.
The M7 and M8 straps with the V7 and V8 vias add at most 0.36 mV on
VDD and 0.52 mV on VSS.
The V6 vias and the slice's M6 straps add 0.2 to 0.4 mV at the hot
spots, and up to 0.9 mV at the feed point of the 64x28 SRAM.

The candidate places that are not hot spots are listed in the table
below, at their worst instance.

.. table:: Other candidate places, run 020

   ==========================  =========  =======  =======  =======================================
   Group                       Instances  VDD      VSS      Worst instance
   ==========================  =========  =======  =======  =======================================
   Top clock root and trunk    16         2.42 mV  3.44 mV  clk_top_tap
   Top west strip              20,794     2.30 mV  3.24 mV  clk_trunk_0 (VSS)
   Top spine                   136,000    2.96 mV  3.44 mV  load_slew14042 (VDD), clk_top_tap (VSS)
   Slice clock root            112        3.95 mV  4.64 mV  u_slice4/clkbuf_0_core_clk (VDD),
                                                            u_slice0/clkbuf_3_1__f_core_clk (VSS)
   Slice SRAMs, at their feed  48         3.49 mV  4.30 mV  u_color_remap.u_table.u_macro (64x28)
   ==========================  =========  =======  =======  =======================================

The slice's clock root buffers stand above the SRAM row, 0.6 to 1.1 mV
below the channel's drop.
The top's clock root and trunk stay under 3.5 mV, the largest part
being the top's own M1 to M6 rails under clk_top_tap (2.07 mV on VSS)
and the feed from the bumps to the southwest corner, where the nearest
VSS bump stands about 70 um away (2.60 mV at clk_trunk_0).

7.4.5 Maps
~~~~~~~~~~

The analysis draws four maps at the workload's power, of both rails for
the flat block and for the slice copy with the worst drop (u_slice0 in
run 020).
Each pixel (1 um across for the block, 0.54 um for the slice) holds the
worst drop of the pins under it, with the scale in mV and in percent of
0.7 V, and the worst point is marked.
SRAMs are drawn blank, apart from the one point at which each draws its
current.

7.4.6 Running
~~~~~~~~~~~~~

The analysis reads the two sign-off output folders, the slice's
abstract and the top's sign-off configuration, and stops with an error
on a missing file or a line it cannot read.
``make ir-context`` runs it on the whole sign-off runs of both levels
in ``build/signoff``, and run 020 was analysed from copies of its
sign-off folders with the same command.

It needs matplotlib for the maps.
On run 020 the five solutions took 24 s (slice), 3 minutes (top) and 8
to 9 minutes for each flat case, 30 minutes in all.
A flat solution held about 5.5 GB of memory.
With ``--reuse`` a solution whose inputs have not changed is kept, and
``--calibration-only`` solves the two levels alone and stops.
The analysis fails where the flat block's worst drop at 1.25 times the
power exceeds 3% of the supply, and ``IR_BEFORE`` names an earlier
analysis whose levels, groups and hot spots it compares, each hot spot
by the worst drop now in its 10 um tile.

7.4.7 Limitations
~~~~~~~~~~~~~~~~~

- The drops rest on the abstract SRAM power of Section 7.3 and are
  estimates.
- Each SRAM draws its current at one node near its centre, as the
  solver places a macro's load, so the drop along the macro's M4 supply
  stripes and at their V4 vias to the M5 straps is not resolved.
- Every slice copy draws the slice run's power, so differences in
  activity between slices are not shown.
- The bump feed points are ideal, so bump and package resistance are
  left out.
- The calibration compares against the same solver, so it tests the
  assembly of the model, not the solver's accuracy.

7.4.8 Clearing the hot spots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hot spots of run 020 and run 022 had two main causes, which were
cleared in run 023.
Inside the slice, the drop lay in the M1 and M2 rails and their via
stacks up to M5, which were tapped every 5.4 um, so the M5 straps of
both levels now stand every 2.7 um.
From the bumps, each pad fed two 1.6 um M9 straps of its net, 10 um
apart, so the M8 and M9 straps are now 1.5 um wide and 5 um apart for
each net, with three under each pad (Section 7.1).
The large clock buffers are spread along the rails after the tree is
built, so that no two share a rail segment between strap taps.
The worst drops before and after are given in the table below, at the
workload's power, and the run 023 record gives every hot spot.

.. table:: Worst static drop, runs 022 and 023

   ===============================  =================  =================  ==================
   Place                            Run 022            Run 023            Run 023 at 1.25x
   ===============================  =================  =================  ==================
   Slice alone, fed at its pins     2.70 mV (VDD)      1.10 mV (VSS)      0.197%
   Flat block                       5.69 mV (VSS)      3.02 mV (VSS)      0.539%
   Top's own cells in context       3.81 mV (VSS)      2.41 mV (VDD)      0.431%
   Slice clock root                 5.66 mV (VSS)      2.92 mV (VDD)      0.521%
   ===============================  =================  =================  ==================

The flat block's worst point is now the feed point of a 64x28 SRAM,
where the analysis draws the macro's current from one node, and among
cells the slices' clock root buffers.
The feed from the bumps is still the largest part at most places, 1.0
to 1.7 mV.

8. Sizing
=========

The fill and flush buffer depth moves the slice's size most.
It was planned at 8 entries, to be set from 4 to 12 after the first
synthesis so as to come nearest 26,000 instances a slice.
Lookup rate does not depend on it, but miss overlap does.
The first synthesis of the complete slice RTL, at the slow corner with
the SRAMs as black boxes, gave the counts in the table below.

.. table:: Slice size by buffer depth, first synthesis

   =============  ===========  =========
   Buffer depth   Instances    Registers
   =============  ===========  =========
   4              12,696       4,293
   8              17,267       5,286
   12             21,702       6,281
   =============  ===========  =========

Each entry adds about 1,100 instances, most of them its 128-bit line
register and its address compare.
The depth is set to 12, the count nearest 26,000.
The slice stays about 4,300 instances short of the estimate at that
depth, before scan, clock tree and repair buffers are added, and no
logic is added to make up the difference.
SLVT cells stay at or below 32% of the instances.

9. Verification
===============

The self-checking top-level testbench is written from the interface
specification, with its reference model, by an engineer other than the
RTL's author.
Its runs are listed in the testbench's own notes.
The sustained workload run is the power virus.
It has all eight slices migrating at once, moves in every slot that
dual lookups leave free, and AXI4 streaming fills and write-backs, and
it prints the throughput figure ``FIGURE lookups_per_kcycle N``.
The uncontended run prints ``FIGURE hit_latency_cycles N``.
Two Murphi models check the slice protocol before its RTL, as described
in the protocol model notes.

9.1 Power-virus bounds
----------------------

The port accepts one request per cycle, and the slice hash spreads the
requests evenly, so each slice receives 125 per 1,000 cycles.
While their function migrates each takes both lookup halves, which
leaves 750 of the slice's 1,000 issue slots.
A miss adds three slots, for the victim's tag invalidation, the install,
and the install's tag and line write.
A move that takes its line out of its set adds four, for its read, the
old copy's invalidation, the install and the install's write, and a walk
slot serves four moves.
When every request misses, 375 slots remain, enough for 88 moves per
1,000 cycles in each slice.

Each request causes at most one fill, and a fill is one R beat, so the
port's rate bounds the read beats at 1,000 per 1,000 cycles.
The top's write chain passes one write-back per cycle, so the W beats
have the same bound, which the dirty victims of requests and of moves
share.
A fill holds a buffer entry for the DRAM latency and about 15 cycles
more, and its dirty victim holds a second entry until the write
response.
With the DRAM model answering in 4 to 12 cycles, the 12 entries of a
slice cover both only while the write channel keeps up.
Where the dirty victims of requests and moves together need more than
one write-back per cycle, write-backs queue in the buffer and the port
accepts fewer than 980 requests per 1,000 cycles.
A table of dirty lines does this when requests of new lines meet a
migration, since every request's victim and every move's is then
written back.
The sustained lookup target of 980 is therefore set on the workload
run's mix (testbench notes, section 7), in which every request of the
window misses on a new line of the migrating function, 40% of them
updates, the DRAM model answers in 4 to 12 cycles, and resp_ready and
every AXI4 ready are high.
At 8 to 32 cycles with 95% ready, release 1.0's setting, the entries run
out, and a trial run accepted only 927 requests per 1,000 cycles, with
927 fills and 788 write-backs.
That trial and the one with 20% updates below ran on a scratch copy of
the workload run that took the DRAM setting and the mix as plusargs,
which was not kept.

In release 1.0 the stimulus held the AXI4 figures far below their
bounds.
Most requests hit, so only 36% of them filled, and the warm-up left the
table clean, so few victims were dirty.
Its window also walked the lower half of a halved range, whose lines
stay in their sets, so 138 of the 208 move slots of a slice moved
nothing.
The workload run now fills the table with dirty lines, sends only
requests that miss until the window closes, and moves the lower half of
the range into the upper half, which the engines walk first.
The window's figures, their bounds and what holds each figure below its
bound are given in the table below.
Port figures come from the sign-off's bench run, probe figures from the
workload probe at seed 1, and slot and move counts are for one slice.

.. table:: Power-virus figures and bounds

   =====================  ===========  =========  ============  ======================================
   Figure                 Release 1.0  Now        Bound         Limited by
   =====================  ===========  =========  ============  ======================================
   Requests per kcycle    1000         999        1000          Design, one request per port cycle
   Dual lookups per       1000         999.2      1000          Design, the port's rate, as every
   kcycle                                                       request is of the migrating function
   R beats per kcycle     359.5        998.2      1000          Design, one fill per request
   W beats per kcycle     70.0         993.0      1000          Design, one write-back per cycle in
                                                                the top's write chain
   Tag SRAM reads and     0.872        0.877      1             Design, slots left empty while the
   writes per cycle                                             buffer is full
   Tag SRAM reads per     0.629        0.532      0.66          Design, the write slots of misses and
   cycle                                                        moves
   Data SRAM reads per    0.039        0.045      0.25          Design, one way of one slot, read only
   cycle                                                        for a hit, a move or a dirty victim
   Colour-table reads     0.514        0.351      0.47          Design, read only by request, walk and
   per cycle                                                    move slots
   Moves per kcycle       70.6         57.3       88            Design, slots left empty while the
                                                                buffer is full
   Empty slots per        127          123        0             Design, engines waiting for their
   kcycle                                                       results in release 1.0, write-backs
                                                                waiting for the write channel now
   =====================  ===========  =========  ============  ======================================

The tag read bound at this mix is one less the write slots that misses
and moves must take, and the colour-table bound one less the write and
install slots.
The data SRAMs stay far below one access per cycle because a slot reads
only one way.
Sign-off power counts every SRAM at one access per cycle (Section 7.3),
so these access rates do not change its SRAM share.

The port, fill and write-back figures are within 1% of their bounds.
The moves, the tag accesses and the empty slots are not.
The dirty victims of requests and moves hold the write channel at its
bound, so write-backs queue in the buffer, which then holds 8.5 of its
12 entries on average.
About 100 slots per 1,000 cycles stay empty because a request or a move
waits for free entries, and moves, which need three, are held the most.
A mix with fewer dirty victims frees the buffer but lowers the write
beats (936 per 1,000 cycles with 20% updates, 92 empty slots and 82
move slots), so the mix that keeps the write channel full was chosen.
