==========
RTL freeze
==========

1. Declaration
==============

The RTL is frozen after the first full pass through layout and sign-off
at both levels (runs 016 to 020).
None of those runs called for an RTL change: the slice and the top
passed their logic, function and timing checks on the RTL as it stands,
and the one failure of the pass, the top's VSS drop in run 019, was
mended in the power grid.

The frozen RTL is the content of ``rtl/`` in git tree
``c1a5c7745071087621bfbfc08a2e6e9f2ce1bfea``, last changed in commit
``9b8ed6f``.
The outlines are frozen with it, as given in the table below.

.. table:: Frozen outlines

   =====  ========================  =========================================
   Level  Outline                   Derivation
   =====  ========================  =========================================
   Slice  128.15 x 120.15 um        54% starting utilization (53.88% placed),
                                    w = h + 8 um from the top's 2:1 die
   Top    602.6 x 301.3 um          two rows of four slices, 10 um channels,
                                    8 um margins, 20 and 40 um strips, 45 um
                                    spine
   =====  ========================  =========================================

From the freeze on, the coverage check runs in CI at both levels beside
the bench and mutant checks.

2. Changes after the freeze
===========================

A later RTL change needs a reason from a report, a review or a failing
test, named in its commit and in the table below.

.. table:: RTL changes after the freeze

   =======  ====================================  ===========================
   Commit   Reason                                Change
   =======  ====================================  ===========================
   1c4632e  The sign-off's RTL comparison paired  The buffer's in-flight,
            the buffer's per-entry flags in       waiting and engine flags
            reverse slot order, so the slice      are declared at the buffer
            configuration listed them as moved    depth (12), without padded
            registers and they rested on the      slots; the moved-register
            random runs alone.                    entry is removed.
   d28d5b2  A ring access that met a core reset   The core's ring read data
            was answered cmd 2 with the data      and error flag have no
            that the reset had cleared: the ring  reset and keep the answer
            node still saw the acknowledge for    of the completed access
            up to two ring_clk edges after the    until the core's next
            reset cleared it, and took error 0    access.
            and data 0 as the answer (the resets
            run's answer sweep).
   =======  ====================================  ===========================
