==================================
Ormara-MC protocol model notes
==================================

1. Scope
========

The slice keeps a line's current copy in one place while lookups,
updates, fills, write-backs and migration moves meet on it.
Two Murphi models check the ordering rules that do this before the
scheduler, buffer and migration RTL is written.
The message model checks the messages between the pipeline, the fill
and flush buffer, memory and the migration sequencer.
The pipeline model checks the slice pipeline cycle by cycle with its tag
rows, set locks, buffer entries, input queue and colour table.
Their sizes, run times and omissions are described with their sources.

Both models check the four properties below in every reachable state.

.. table:: Checked properties

   ==========  ===========================================================
   Property    Check
   ==========  ===========================================================
   Ownership   A line has at most one valid tag in the slice, and no fill
               is outstanding for a line that is cached.
   Data        Every response and every valid cached copy holds the last
               answered update of its line, every write-back carries it,
               and a line that is not cached has it in DRAM or in a
               write-back in flight. A copy may differ only while its
               set lock is held or its line write is in the data stage.
   Order       Requests to one line are answered in port order.
   Progress    From every state, a state with an empty input queue, free
               entries and no migration in progress can be reached.
   ==========  ===========================================================

A line of a function also must never stay in a set outside that
function's current or previous range.

2. Rules
========

2.1 Victims of a miss (rule A)
------------------------------

A miss takes the set lock at compare and, in a write slot of its own
before the lock is released, writes the row back with the victim's tag
invalidated.
This applies to clean and dirty victims alike.
A clean victim has no buffer entry whose address could hold later
requests, so without this rule an update to it hits the victim way while
the fill is outstanding and is overwritten when the fill installs.

2.2 Wait list of a migration (rule B)
-------------------------------------

The engine's wait list is the set of entries live at the start of the
cycle in which F's colour-table write passes compare.
The table is written in the remap stage, and an operation of F that
issued one slot earlier allocates its entry at compare in that same
cycle.
A list taken when the table is written misses that entry, and its fill
then installs into an old set that the walk has already passed.

2.3 Moves (rule C)
------------------

A move read issues only while two entries are free beyond those promised
to operations in flight, and the move takes both at compare.
One holds the moved line and the other is kept for a victim in the new
set.
The move read invalidates the old copy in its own write slot under the
set lock, and the moved line's address match holds every request to it
until the install's row write passes compare.
Where the install evicts a dirty victim, the victim's line is read into
the second entry and written back from it, and that entry's address
match holds until the write response.
Where the victim is clean or a way is free, the second entry is released
at the install.
Without the second entry the victim can only leave through the moved
line's own register, and the moved line is lost.
The interface and register map also requires a third free entry before
a move issues, so that lookups can still allocate.
The models have two entries and leave that condition out.

2.4 Decisions taken in the models
---------------------------------

The models needed the following decisions.
The RTL follows each of them except the first, where it keeps the
victim in an entry of its own.

1. A miss uses one buffer entry for its fill and for its dirty victim's
   write-back.
   The entry has one line register, so the fill request is issued only
   after memory has taken the write-back data.
   The entry retires once the fill has installed and the write response
   has arrived, and its two address matches hold until then.
   The RTL instead gives the dirty victim a second entry, with its own
   AXI4 ID, so the fill request need not wait for the write-back.
   Both entries keep their address matches until they retire, which
   gives the same ordering at the cost of one entry, and the models
   do not check that form.
2. A squash returns every younger operation in flight to its source:
   queued requests to the input queue, installs and moves to their
   buffer entry or engine, row writes to their set lock and the table
   write to the sequencer port.
   Each is issued again by the slot priority.
   A row write is never refused at compare.
3. A set lock is released when its row write passes compare.
   The line write of that operation follows in the data stage one cycle
   later, which a younger operation reaches one cycle later again.
4. The scheduler treats F as migrating from the cycle in which F's
   colour-table write issues, and until the write that clears the
   previous range issues.
   Every lookup of F issued after the table write therefore has two
   halves, in consecutive slots.
5. A dual lookup that hits in the new set is accepted at the new half's
   compare, and its old half is dropped.
   Otherwise the lookup is accepted or refused at the old half's
   compare, and a miss in both allocates into the new set.
6. A lookup holds one entry reservation from its issue until its last
   half passes compare.
   A reservation counted for the new half alone ends when that half
   passes compare and lets a move take the entry that the old half
   needs, which the pipeline model showed.
7. A victim is an invalid way that no entry holds, else any way that no
   entry holds.
   A miss or move install whose set has no such way is refused and
   replayed.
8. Error responses (a miss of F during its release, or a request of a
   function with no range) pass through the data and respond stages like
   hits, so they keep port order with earlier hits to the line.
9. The engine reports done only after every move has installed and
   every victim and release write-back has its write response.

3. Results
==========

Every run with all rules in place reports no error, and every run with
one rule taken out reports the error listed in the table below.

.. table:: Counterexample runs

   =======  ========================  ====================================================
   Rule     Runs                      First failed check
   =======  ========================  ====================================================
   A        message, pipeline (four   A line that is not cached is current in memory or in
            requests)                 flight
   B        pipeline                  Lines of the function stay inside its ranges
   C        message, pipeline         Every cached copy holds the last answered update
   =======  ========================  ====================================================

Rule B cannot fail in the message model, because a colour-table write
and a miss are single steps there.

4. Testbench cases
==================

Each counterexample is written below as a slice-level testbench case.
Lines V, W and X belong to one function F and map to one set of one
slice.
The DRAM model holds back a fill or write response where a step says
so.
To reach the cases with the full buffer depth, the testbench first
occupies all but the stated number of entries with misses of other sets
whose fills are held back.

4.1 Update of a clean victim (rule A)
-------------------------------------

The sequence is given in the table below.

.. table:: Case A

   ====  =======================================================  =========================================
   Step  Stimulus                                                 Expected
   ====  =======================================================  =========================================
   1     Lookup V, then lookup W, fills returned                  Both miss and fill the set
   2     Lookup X, fill held back                                 X picks V as its victim
   3     Update V with a new entry, issued in the slot after X    Outcome miss, V filled again into W's
                                                                  way, the only way that no entry holds
   4     Release X's fill                                         X answered with outcome miss
   5     Lookup V                                                 The entry written in step 3
   ====  =======================================================  =========================================

Without rule A, step 3 hits V's way and step 5 returns the entry from
before the update.

4.2 Miss one slot before a table write (rule B)
-----------------------------------------------

The sequence is given in the table below.
It is shown with a release, and a resize of F meets the same window.

.. table:: Case B

   ====  =======================================================  =========================================
   Step  Stimulus                                                 Expected
   ====  =======================================================  =========================================
   1     Lookup V, fill returned                                  V cached in F's set
   2     Lookup X, fill held back, with F's colour-table write    X allocates its entry at compare in the
         (release) driven so that it issues in the next slot      cycle of the table write's remap
   3     Migration start                                          The engine waits for X's entry
   4     Release X's fill                                         X answered with outcome miss
   5     Let the release finish                                   Release done without error
   6     Give function G the old set, then lookup by G of X's     Outcome miss
         line address
   ====  =======================================================  =========================================

Without rule B, the walk passes the set before step 4, and X's tag stays
valid in a set that F no longer owns, so step 6 hits F's line.

4.3 Move into a full set with a dirty victim (rule C)
-----------------------------------------------------

The sequence is given in the table below.
The old range of F is set 0 and the new range is set 1, both of size
one set.

.. table:: Case C

   ====  =======================================================  =========================================
   Step  Stimulus                                                 Expected
   ====  =======================================================  =========================================
   0     Hold all but two buffer entries with held-back fills     Two entries free
   1     Lookup V, fill returned                                  V cached in set 0
   2     Resize F to set 1                                        Table written, migration started
   3     Update W                                                 Misses both sets, fills set 1, dirty
   4     Lookup X, fill held back                                 Misses both sets, holds the other way of
                                                                  set 1
   5     Let the engine move V                                    The move does not issue while X's fill
                                                                  holds an entry
   6     Release X's fill, then the fills held in step 0          X installs, then V's move installs,
                                                                  evicting W or X, and a dirty W is written
                                                                  back first
   7     Lookup V, lookup W                                       V hits in set 1 with its entry, W
                                                                  returns the entry written in step 3
   ====  =======================================================  =========================================

Without rule C, the move reads V with one entry in step 5, evicts W as
its victim through its own register, and step 7 returns W's line data
for V.
