===========================
Ormara-MC plan review table
===========================

1. Findings
===========

The plan was reviewed before design work by readers who had only the
requirements and the plan, and a second reading of the plan followed.
Each finding below was worked through against the plan as a concrete
case.
The table gives the failing case, its severity, the fix that the plan
and the specification now carry, and the test or run that covers it.
Bench runs are named by their ``+test`` plusarg, models by their file.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A buffer match on the line address alone lets function G take F's
       fill of the same line address in the same slice, and a cleared
       colour-table entry (base 0, size 0) aliases a function with no
       range onto another's set 0.
     - serious
     - Buffer entries carry the function and match
       ``{function, line address}``. Each colour-table range has a valid
       bit, and a request with no valid range is answered with an error
       and no access. A resize above size 8 or past set 256 is refused.
     - basic (two functions on one line address in one slice,
       unconfigured and released functions, out-of-range resize)
   * - R2
     - Two misses to one empty set both pick way 0, so the second
       install overwrites the first after an update. A fifth miss with
       all four ways held, or a miss with no free entry, has no stall.
     - serious
     - Victims exclude every way that an entry holds. A lookup issues
       only with a free entry reserved. A miss with all ways held is
       refused and replayed in order.
     - hazards (back-to-back misses, five misses to one set,
       buffer-full burst after reset); pipeline model
   * - R3
     - A fill allocated before a resize installs into the old set after
       the walk has passed it, so the line is lost to lookups and later
       leaks to the set's next owner. A release's misses had nowhere to
       fill.
     - serious
     - The engine waits for every entry of F allocated up to its table
       write. During a release F's misses answer with an error and
       allocate nothing.
     - hazards (miss in flight across a resize and a release); message
       and pipeline models
   * - R4
     - A fill with an RRESP error was installed as data, and a
       write-back error was lost.
     - serious
     - Error fills are not installed and answer with error. Clean and
       invalidate answer after B with its status. Other write-back
       errors are recorded in WBERR, and a release reports them.
     - errors
   * - R5
     - req_ready and the AXI4 outputs came from flops with synchronous
       reset, so they stayed active after core_rst_n fell, and a ring
       write right after release could be erased by the clear.
     - serious
     - The ports are gated by the asynchronously asserted reset and by
       clear-done from all slices. The ring node answers core accesses
       with an error until clear-done arrives.
     - resets; ring; four-state run (make xcheck)
   * - O1
     - An install written from the row copied at its miss undoes a later
       update's dirty bit or a neighbouring install.
     - serious
     - Every tag write is a read-modify-write of the current row under
       the set lock, in its own read and write slots.
     - hazards (update in a set with a fill outstanding, two fills to
       one set); pipeline model
   * - O2
     - Set lock and buffer match checked before issue miss the entries
       allocated by the two operations just ahead, so consecutive LPNs
       of one line lose updates or install twice.
     - serious
     - Every hazard check is made at compare, with squash and replay
       from the input queue in order.
     - hazards (four consecutive LPNs of one line); pipeline model
   * - O3
     - An update that takes its data from a victim or move entry writes
       a way about to be overwritten, so the update reaches neither the
       cache nor DRAM.
     - serious
     - Any operation that matches a live entry is refused until the
       entry retires.
     - hazards (update of a dirty victim during its write-back, update
       of a line being moved)
   * - O4
     - As R3, reached from a resize to a larger range.
     - serious
     - As R3.
     - As R3
   * - O5
     - A lookup that waited on a fill was answered before the miss it
       waited for, and lookups outranking installs could starve an
       install.
     - serious
     - The install answers its own request first. Installs outrank
       lookups and wait at most four slots.
     - same-line order check in every run; hotline
   * - B1
     - A 23 um spine cannot carry eight write-back buses, the fill
       broadcast, requests and responses (about 1,340 wires against
       1,010 tracks).
     - serious
     - West and east logic strips widen the spine to about 45 um.
       Write-backs and fill requests run in registered merge chains.
     - top placement and trial route, runs 010 to 014; global route
       of the routed top in run 018 (16 GCell edges over the adjusted
       capacity, all with free tracks, densest at the spine's centre on
       its congestion map) and detailed route with no violation
   * - B2
     - Top registers at the slice-pin depth clock about 200 ps before
       slice registers, against the 100 ps skew limit.
     - serious
     - One arrival window for every sink of both levels (470 to 560 ps
       at the slow corner).
     - flat insertion-delay and skew script at each corner and mode
       (make clock-window) on the routed design of run 020: 451.4 to
       516.2 ps at the slow corner (skew 64.8 ps), 306.3 to 358.5 ps at
       the fast one (skew 52.2 ps)
   * - B3
     - Four queue entries just cover a four-cycle credit loop, so a
       spine repeater stops one slice from taking one lookup per cycle.
     - serious
     - Eight entries and eight credits, a credit returned when compare
       accepts.
     - hazards (single-slice hit stream)
   * - B4
     - The placer and sign-off count macros in utilization, so the
       planned slice reads about 81%, not 54%.
     - moderate
     - Starting utilization is defined as standard-cell area over the
       core less the macros. The macro-inclusive figure is reported
       beside it.
     - floorplan check in CI (53.88% in run 009)
   * - B5
     - The kit's SRAM Liberty charges 1.345 pJ a clock edge for both
       sizes, so the 64x28 counts about 2.3 mW against 0.4 mW.
     - moderate
     - Run-time copies of the SRAM views with timing unchanged and power
       set to the estimates.
     - SRAM view script and its own check, seen to fail on the kit's
       views; the power and drop checks of run 020 on these views (slice
       19.14 mW, 0.294% drop; top 1.42% drop, IR sum 2.146% at 1.25
       times the power)

2. Second reading
=================

A second reading of the plan, without runs, raised the cases below.
Each was worked into the specification and the test plan.

.. list-table:: Second-reading cases
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A miss picks clean line V as victim. While the fill waits, an
       update to V hits the unlocked set, writes V's way dirty, and is
       lost when the fill installs over that way.
     - serious
     - The miss takes the set lock and invalidates the victim's tag in a
       write slot before it releases the lock. A dirty victim stays
       protected by its write-back match until B.
     - hazards (update of a clean victim with the fill delayed);
       pipeline model, rule A
   * - S2
     - A miss of F issues one slot before F's colour-table write and
       allocates at compare after the write, so the engine does not
       wait for it and the fill installs into a set already walked.
     - serious
     - The engine's wait list is taken when the table write passes
       compare, after every older operation has allocated or been
       refused.
     - hazards (miss one slot before the table write); pipeline model,
       rule B
   * - S3
     - A move into a full set with a dirty victim has nowhere to keep
       the victim, and moves holding every entry can deadlock.
     - serious
     - A move reserves two entries, for its line and a victim, before
       its read, and issues only when both are free.
     - hazards (move into a full set with a dirty victim); pipeline
       model, rule C
   * - S4
     - Response merges one stage a column add two cycles to a hit, so a
       dual lookup with both reserves takes 13 cycles.
     - serious
     - Each slice's response runs on its own bus to the spine centre;
       one landing buffer and the port register follow. A dual lookup
       takes 10 cycles, 12 with both reserves.
     - latency
   * - S5
     - Port budgets counted from the core_clk pin leave a register
       clocked 470 to 560 ps late no time for req_ready.
     - serious
     - Port delays count from the mean clock arrival at the registers
       at each corner, after the tree is built, and the integration
       notes give those arrivals to the neighbouring blocks.
     - sign-off timing (port budgets) at both corners

3. Release 1.1 reading
======================

Release 1.0 was read again as a hand-off, against the requirements'
sign-off basis and its open verification items.
The findings are given in the table below.

.. list-table:: Release 1.1 findings
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Neither sign-off configuration set a power window, so power and
       every drop figure were averaged over the whole workload run
       (42,277 ns), of which the virus window is 5,000 ns. On release
       1.0's layouts the block drew 159.36 mW over the whole run and
       176.85 mW over the window.
     - moderate
     - Both configurations name the window figures that the workload
       run prints as the power check's start and end.
     - The power check's note at both levels ("activity is counted
       from ... to ... ns"); run 024 (whole run against window, by
       group and basis); release 1.1 run
   * - P2
     - The virus window carried 359.5 R beats and 70.0 W beats per
       1,000 cycles against a bound of 1,000 each, and 138 of 208 move
       slots of a slice moved nothing, since most requests hit, the
       warm-up left the table clean and the walk covered lines that
       stay in their sets.
     - moderate
     - The workload run warms up with updates, sends only missing
       requests until the window closes, moves the lower half of the
       range up first, and lets the DRAM model answer in 4 to 12
       cycles in the window. The bounds are derived in the plan,
       section 9.1.
     - workload run (998.2 R and 993.0 W beats, 999 requests per 1,000
       cycles); make workload-activity; run 024, section 4
   * - P3
     - Slice mutant 11, the table-busy compare with bit 1 of the issue
       kind stuck at 0, survived release 1.0 and was not analysed. It
       differs from the design only while the issue register holds
       kind 7, which no slot choice writes.
     - minor
     - Proved equivalent at the slice's ports by induction, with a
       guard output (kind 7 held) that the proof must also keep low, so
       a wrong guard can only fail it. The sign-off's own short proof
       still counts it as a survivor.
     - make -f tests/mutant_proofs.mk mutant-proofs (proof in 265 s; a
       guard on kind 6, which the clear writes, refuted as control)
   * - P4
     - Slice mutant 95, the in-flight view index compare inverted,
       survived. The last buffer entry's in-flight flag is then cleared
       by every other entry's install but not by its own.
     - minor
     - A hazards case holds every other entry's fill and sends two
       misses in a row into the last entry, whose second answer is due
       within 400 cycles.
     - hazards (caught in the sign-off's mutant check)
   * - P5
     - The top's control mutant 95, entry 1's install flag of slice 0
       cleared without an install, survived. An install right after a
       request from input queue slot 1 is then issued twice, which
       shows only in timing.
     - minor
     - A hazards case lets entry 1's fill go one cycle later in each of
       12 rounds of a hit stream, so the install follows every queue
       slot, and no hit may answer more than 2 cycles after the
       fastest of its round.
     - hazards (caught in the sign-off's mutant check)
   * - P6
     - Slice mutant 97, lock_ok stuck at 1, is neither caught nor
       proved. It would let a miss go ahead without a lock record,
       which by the scheduling argument never happens.
     - minor
     - The miter proofs (induction over register correspondence,
       2,055 s; property-directed reachability, 900 s; induction with
       two guards, 1,532 s) ended undecided. The property that makes
       the mutant harmless, lock_ok high wherever the compare reads it,
       is proved by k-induction on the slice with its buffer, data and
       response queue cut free, in functional mode and with the input
       queue never overrun. The sign-off still counts a survivor.
     - make -f tests/lock_record_proof.mk lock-record-proof
       lock-record-control lock-record-reach (testbench notes,
       section 8)
   * - P7
     - A clean-checkout make signoff on a machine without matplotlib
       solved the in-context drop for 37 minutes and then stopped at
       its maps.
     - minor
     - make deps installs the system packages and Python modules that
       make uses, with an empty home folder. Each own check, and make
       signoff before its layouts, tests its tools and modules first.
     - make deps on the system's Python and on a new virtual
       environment; the preflight seen to fail on a Python without
       matplotlib and on a missing simulator

4. Reading of release 1.2
=========================

Release 1.2 (run 026) was read again before release 1.3.
Its findings are given in the table below, and each was fixed in
release 1.3 (run 027).

.. list-table:: Release 1.2 findings
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - The router's crosstalk cures were turned off at the top (in
       release 1.1 they had buffered 8,424 nets into or over the
       slices), and the sign-off judges no crosstalk, so nothing
       bounded it. Read later under the window bound, release 1.2
       missed setup by 112.5 ps in the slice, 8.1 ps at the top and
       120.9 ps flat, and hold by 20.2, 23.9 and 30.0 ps.
     - serious
     - The project's crosstalk check times each level and the flat
       block on the sign-off's extraction, with couplings charged by
       switching-window overlap. Both levels are repaired for setup
       under the bound (the top by sizing only), port buffers keep
       their size in hold repair, and the 164 host port wires run at
       double spacing. The misses left are listed with their causes.
     - make xtalk-timing (own checks, section 9), seen to fail on
       release 1.2's top in 5 scene sides; run 027, section 2
   * - Q2
     - The top's global route left 34 GCell edges (router total 37)
       one or two tracks over adjusted capacity at the spine's centre
       (x 247 to 336 um, y 140 to 170 um), where the landing buffers,
       the H-tree's centre with the clock tap and the eight response
       buses meet.
     - moderate
     - A soft blockage of 40 by 30 um east of the host channel, and
       the host port wires at double spacing. 22 edges stay one track
       over, west of the channel and with free tracks, and are listed
       among the open items.
     - run 027, sections 3 (attempts at global routing) and 4 (22
       edges); detailed route with no violation
   * - Q3
     - The plan gave the top 14,000 instances of its own, while
       synthesis of the frozen RTL gives 16,408 cells. The RTL fixes
       7,449 registers, among them 856 bits of merge-stage second
       entries added after the estimate, and 1,429 inverters stand at
       QN outputs.
     - minor
     - The plan's planned size of the top is its count by unit
       (16,400 own). Trials of the synthesis settings saved at most
       787 cells and were not kept.
     - make synth-top-units; run 026, section 4

5. Reading of release 1.3
=========================

Release 1.3 (run 027), with the glitch check on its layouts (run 028)
and the enable-pull trial (run 029), was read again before release
1.4.
The findings are given in the table below.
The fixes of T1, T2 and T3 are made in release 1.4 (run 030), and those
of T4 and T6 are in place; what remains of T1, T2 and T3, and T5, which
was not done, stand in the project's open items.

.. list-table:: Release 1.3 findings
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Hold under the crosstalk bound misses at the fast corner. The
       top's scan steps between leaves (QN to SI) miss on 119
       endpoints, worst -16.3 ps (-16.7 ps flat), and the port paths
       at each level miss as well: slice -17.3 ps on 78 endpoints, top
       -21.9 ps, flat -10.1 ps. The top left its scan steps unrepaired
       to stay within 24,000 instances, which was a target of release
       1.2's recovery and is not a limit of the specification.
     - serious
     - Both levels repair hold under the bound on their own paths and
       ports, with the port budgets held at the reference's nominal
       arrival as the check holds them, and once more after the new
       cells are routed. The top leaves paths into and out of the
       slices to the flat reading and keeps 10 ps of hold at its
       outputs for it; it holds 25,642 instances against 26,000.
     - make xtalk-timing, hold at the fast corner: slice +3.3 ps, top
       +6.6 ps; flat -7.4 ps on two response outputs and two slice
       outputs, listed (run 030, section 3)
   * - T2
     - Setup under the crosstalk bound misses flat by -107.7 ps on 287
       paths of the request broadcast into the slices' input queues,
       where the top takes about 900 ps of the cycle under the bound
       against the slice's 36% input budget and the slice's pin
       buffers are its smallest inverters. The slice alone misses by
       -4.2 ps on one path, compare_q to a data SRAM's wd_in.
     - serious
     - The top keeps 150 ps of setup at the slice inputs while it is
       laid out, and the broadcast's buffers and inverters, which had
       300 ps slews, get six times unit drive, with double spacing on
       all its nets. The slice's routed repair meets compare_q into
       wd_in under the bound.
     - make xtalk-timing, setup at the slow corner: the broadcast and
       the slice meet it (slice +7.7 ps); the top's host outputs miss
       by 34.6 ps (27.4 ps flat) after the hold patches, listed (run
       030, section 3)
   * - T3
     - 70 listed victims of the classes that always fail are over
       their noise margin, 35 at the slice and the top and the same
       again flat: in each slice 31 clock-gate enables (worst 1.50) and
       the chip enables of two data SRAMs (2.10), and at the top the
       test_mode branch into the reset bypass (1.09) and a scan_en
       branch (1.12). The enable-pull trial (run 029) cured 27 of the
       slice's 31 clock-gate enables, but slice setup fell by 57 ps
       and global-route overflow rose from 87 to 117 edges, and
       neither was traced.
     - serious
     - The setup loss was a hold cell on a shared stem after the tree
       stage rebuilt the fill buffer's fan-out, and the overflow the
       moved gates' input wires in the third SRAM channel. The slice
       feeds each far enable through BUFx6f repeaters at most 27 um
       apart instead, with its weak driver sized up and kept; the top
       puts a repeater halfway along every long branch of its test
       pins and reset tree.
     - make glitch at each level and flat: no victim in the slice,
       one clock-gate enable of the top's AXI4 manager (1.17), listed
       (run 030, section 2)
   * - T4
     - The crosstalk and glitch checks printed PASS with misses still
       listed in their lists, which signoff/pending did not carry, so
       neither the sign-off nor the own checks showed them as open. A
       crosstalk list row whose scene met the bound was not judged. The
       project's own rows in signoff/pending had keys with colons,
       which the sign-off reads as its own NAME:CHECK keys.
     - moderate
     - Both checks print OPEN with the number of listed misses left
       (exit 0), and FAIL on an unlisted miss, a stale or unreadable
       entry, or anything that cannot run. make own-checks ends with a
       count of passed, open and failed checks. signoff/pending keys
       the project's rows without a colon and carries one row for each
       level and side of the crosstalk misses and for each level and
       class of the glitch victims.
     - The verdicts on release 1.3's results: crosstalk OPEN with 10
       listed misses and glitch OPEN with 70 listed victims; FAIL with
       an empty list and with a made-up entry (own checks, section 11)
   * - T5
     - DRC ran on 41.9% of the top's windows on release 1.3's layouts
       (792 of 1,891, the whole run and three draws), against 58.1% on
       release 1.2's with six draws.
     - moderate
     - Further draws of the drc check on release 1.4's top, at least
       the six that release 1.2's top had. A draw of the top takes
       about 36 minutes on 12 cores, and one was run for release 1.4,
       whose top stands at 29.4%; the slice's four draws cover 55.6%.
       Open.
     - make drc-draws and make drc-coverage (run 030, section 7)
   * - T6
     - This table had no rows for the readings of releases 1.2 and 1.3.
     - minor
     - Sections 4 and 5.
     - This section and section 4
