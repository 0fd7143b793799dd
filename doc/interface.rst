=====================================
Ormara-MC interface and register map
=====================================

1. Overview
===========

Ormara-MC is the map cache of the controller's flash translation layer.
It caches lines of four 32-bit physical page entries for 64 SR-IOV
functions in eight slices.
A request names a function and a logical page number (LPN), and the
response returns the entry of that page.
Lines are filled from DRAM and written back to DRAM over a 128-bit AXI4
manager port.
Configuration and status registers are reached over a register ring.

This document defines what is seen at the top-level ports and at the
ports of the slice partition.
It is the reference for the testbench and the reference model.

2. Clocks and resets
====================

2.1 Clocks
----------

The block has two clocks, listed in the table below.

.. table:: Clocks

   ==========  ==========  ==============================================
   Port        Frequency   Domain
   ==========  ==========  ==============================================
   core_clk    800 MHz     Request, response, AXI4, slices, registers
   ring_clk    200 MHz     Register ring, asynchronous to core_clk
   ==========  ==========  ==============================================

In scan shift both clocks run at 100 MHz.

2.2 Resets
----------

Both resets are active low, asserted asynchronously and released
synchronously inside the block, as listed in the table below.

.. table:: Resets

   ============  ==========  ===========================  ==================
   Port          Domain      Minimum assertion            Clears
   ============  ==========  ===========================  ==================
   core_rst_n    core_clk    4 core_clk cycles (5 ns)     All core state
   ring_rst_n    ring_clk    4 ring_clk cycles (20 ns)    The ring node only
   ============  ==========  ===========================  ==================

The minimum length of core_rst_n covers the two stages of its reset
synchronizer and the two-stage reset tree to the slices, so every slice
sees its synchronous reset for at least one clock edge.
The minimum length of ring_rst_n covers the two stages of the ring reset
synchronizer and the two-stage synchronizer of the core acknowledge
(section 7.2), so the ring node never starts a new access against a
stale acknowledge.
Both resets can be asserted in any order and at any time, together or
alone.

Effect of core_rst_n.
Within one core_clk period (1.25 ns) of the assertion, measured at the
block's pins, req_ready, resp_valid, axi_awvalid, axi_wvalid,
axi_arvalid, axi_bready and axi_rready are low, whether or not the clock
runs.
They stay low until every slice has cleared its tag array and color
table after the release, which takes 260 core_clk cycles (section 2.3).
Every cached line is lost, dirty lines included, and no write-back is
issued.
Requests accepted before the reset get no response.
AXI transactions in flight are abandoned.
The DRAM controller is reset by the same reset and must drop them too.
All configuration registers return to their reset values, and every
function has no range.
A ring access that reaches the core domain during the reset or before
the clear has finished is answered with an error flit, and it has no
effect.
This holds also for an access made while core_clk is stopped in reset,
whose error flit may then wait until the clock runs again and the reset
is released.

Effect of ring_rst_n alone.
The ring node returns to idle and drives no flits.
A ring access in progress is abandoned with no response flit, and its
register write may or may not take effect.
Flits on the first two ring_clk edges after ring_rst_n rises are dropped
while the reset synchronizer releases, and the first flit served is the
one on the third edge.
Core state and traffic at the request, response and AXI4 ports are not
affected.

2.3 Clear after reset
---------------------

After core_rst_n is released, the reset reaches every slice on the same
clock edge.
Each slice then writes all 256 tag rows and all 64 color-table entries
with zeros in 256 cycles, and raises init_done.
The top collects init_done from the eight slices into one clear-done
flag.
req_ready, axi_bready and axi_rready first rise together, on the edge
that sets clear-done, at most 270 core_clk cycles after core_rst_n
rises.

3. Request and response ports
=============================

3.1 Signals
-----------

The request and response ports are valid/ready interfaces on core_clk.
A transfer takes place on a rising edge of core_clk where valid and
ready are both high.
The signals are listed in the table below.

.. table:: Request and response port signals

   =============  =====  =========  ========================================
   Port           Width  Direction  Function
   =============  =====  =========  ========================================
   req_valid      1      in         Request valid
   req_ready      1      out        Request accepted when high with valid
   req_data       96     in         Request (section 3.2)
   resp_valid     1      out        Response valid
   resp_ready     1      in         Response accepted when high with valid
   resp_data      64     out        Response (section 3.3)
   =============  =====  =========  ========================================

The requester must hold req_data stable while req_valid is high and
req_ready is low.
req_valid may fall before the transfer, and the request is then not
taken.
The block holds resp_data stable while resp_valid is high and
resp_ready is low.
req_ready may depend on the block's state but never on req_valid.
The block accepts one request per cycle while req_ready is high.

3.2 Request fields
------------------

The fields of req_data are given in the table below.

.. table:: Request fields

   ===========  ======  =================================================
   Field        Bits    Meaning
   ===========  ======  =================================================
   op           95:94   0 lookup, 1 update, 2 clean, 3 invalidate
   function     93:88   SR-IOV function, 0 to 63
   tag          87:64   Returned unchanged in the response
   lpn          63:32   Logical page number
   entry        31:0    New entry of an update, ignored otherwise
   ===========  ======  =================================================

The line address is lpn[31:2], 30 bits, and lpn[1:0] selects one of the
line's four entries.
Entry k of a line is held in bits 32k+31 to 32k of the 128-bit line.

3.3 Response fields
-------------------

The fields of resp_data are given in the table below.

.. table:: Response fields

   ===========  ======  =================================================
   Field        Bits    Meaning
   ===========  ======  =================================================
   tag          63:40   The request's tag
   outcome      39:38   0 hit, 1 hit in the previous range, 2 miss,
                        3 error
   flag         37      Error cause, or write-back done (below)
   way          36:35   Way that hit or was filled, else 0
   slice        34:32   Slice that handled the request
   entry        31:0    Entry value (below)
   ===========  ======  =================================================

The outcome and entry of each operation are as follows.

.. table:: Response per operation

   ============  ==================================  ==========================
   Operation     Cached line                         Line not cached
   ============  ==================================  ==========================
   lookup        hit, the entry                      miss, the entry from DRAM
   update        hit, the previous entry             miss, the previous entry
                                                     from DRAM
   clean         hit, the entry                      miss, entry 0
   invalidate    hit, the entry                      miss, entry 0
   ============  ==================================  ==========================

A lookup or update that misses fills the line from DRAM before it
answers, and the outcome miss means that the line has been filled.
The miss invalidates its victim's tag at once, clean or dirty, so a
request to the victim after that point misses too, and a dirty victim's
line is held by its write-back until the write response.
A fill that fails leaves its way invalid.
An update writes its new entry into the cached line and marks the line
dirty, after the fill where it missed.
A clean of a dirty line writes the line back, clears the dirty bit, and
answers after the write response with flag set.
An invalidate writes a dirty line back in the same way, then drops the
line, and answers after the write response with flag set.
A clean or invalidate of a clean line answers at once with flag clear,
and an invalidate drops the line.
A clean or invalidate never fills a line.

Outcome 1 is given where a migrating function's line was found in the
previous range (section 5.3).

For outcome 3 (error), flag gives the cause and entry and way are 0.

.. table:: Error causes

   =====  ================================================================
   flag   Cause
   =====  ================================================================
   0      The function has no range, or its release is in progress and
          the line is not cached
   1      DRAM answered the fill with RRESP other than OKAY, or the
          write-back of a clean or invalidate with BRESP other than OKAY
   =====  ================================================================

An update that fails with an error writes nothing.
A clean or invalidate whose write-back fails keeps the line, and the
line stays dirty.
A clean or invalidate of a dirty line changes the tag only after a good
write response, and requests to the line wait until then.

3.4 Latency
-----------

Latency is counted in core_clk edges from the edge that accepts the
request to the edge that first shows resp_valid high, with resp_ready
held high and no other traffic.
The stages are listed in the table below.

.. table:: Hit pipeline

   =====  ======  ==========  ==============================================
   Edge   Level   Stage       Work before the edge and what it registers
   =====  ======  ==========  ==============================================
   0      top     port        Request into the port skid buffer
   1      top     steer       Slice hash, credit check, spine broadcast
   2      slice   queue       Slice input queue
   3      slice   issue       Scheduler pick, color-table read
   4      slice   remap       Set adds, tag SRAM read
   5      slice   compare     Four-way compare, hazard checks, way register
   6      slice   data        Data SRAM read of the hit way
   7      slice   respond     Entry select, slice response register
   8      top     land        Per-slice response buffer at the spine centre
   9      top     collect     Eight-way arbiter, response port register
   =====  ======  ==========  ==============================================

A hit therefore returns 9 cycles after acceptance, and a dual lookup
whose old-set half hits returns in 10.
The bound is 12.
One further register after the color-table read and one request
repeater stage on the spine are allowed by that bound if layout needs
them, which gives 11 and 12.

3.5 Throughput and back-pressure
--------------------------------

The port accepts one request per cycle while no slice is short of
credits.
Each slice has an input queue of 8 entries, and the top keeps 8 credits
for each slice.
A request whose slice has no credit holds the port until a credit
returns, and later requests wait behind it, so requests are accepted in
order.
While resp_ready is low, responses collect in the slices' response
queues, and the slices stop issuing when those queues have no room for
the lookups in flight.

3.6 Address hash
----------------

The slice and the set index are computed from the line address
``la = lpn[31:2]`` as given below.

.. code-block:: text

   slice  = la[2:0] ^ la[5:3] ^ la[8:6] ^ ... ^ la[29:27]
   offset = la[10:3] ^ la[18:11] ^ la[26:19] ^ {5'b0, la[29:27]}
   set    = (base + (offset & (2**size - 1))) mod 256

The slice fold takes all ten 3-bit groups.
The offset leaves out la[2:0], so it is independent of the slice and a
slice's lines spread over its function's whole range.
base and size are the function's range from its color-table entry.

4. Ordering and hazards
=======================

4.1 Rules
---------

The block obeys the rules below, which the testbench checks.

1. Requests of one function to one line are answered in the order in
   which the port accepted them, and each sees the effect of every
   earlier one.
2. Hits of one slice are answered in issue order.
   A miss is answered when its fill installs, so later hits to other
   lines of the same slice can pass it.
   Responses of different slices can pass each other.
   The tag tells them apart.
3. An update is never lost.
   Every later lookup of that entry, and the next write-back of the
   line, carries it.
4. The response to a clean or invalidate of a dirty line comes after
   the write response of its write-back.
5. A line's data in DRAM is only replaced by a write-back that holds
   every update answered before that write-back's request was issued.

4.2 Requests that meet
----------------------

The cases where requests can meet on one address or resource, with the
outcome of each, are given in the table below.

.. table:: Outcome where requests meet

   ===============================================  ===========================================
   Case                                             Outcome
   ===============================================  ===========================================
   Two requests to one line, in either slice order  Answered in port order, the second sees the
                                                    first (rule 1)
   Requests to the same line address of two         Independent lines, each with its own DRAM
   functions                                        address and buffer entry
   Lookup of a line while its fill is outstanding   Held until the fill installs, then a hit
   Update of a line whose victim write-back is      Held until the write response, then a miss
   outstanding                                      that fills the line again
   Update of a clean line chosen as a victim by an  The miss invalidates the victim's tag before
   outstanding miss                                 it releases the set lock, so the update
                                                    misses and fills the line again
   Request to a line being moved by a migration     Held until the old copy is invalidated, then
                                                    served from the new set
   Five misses to one set                           The fifth is held until one of the four
                                                    installs
   Miss with every buffer entry in use              Held until an entry retires
   Two resizes                                      The second is refused with an error flit
   Color-table write while misses of that function  The migration waits for every entry of the
   are outstanding                                  function allocated up to the table write
   Move into a full set with a dirty victim         The move writes the victim back first
   ===============================================  ===========================================

Requests of one function to different lines, and requests of different
functions, may be answered in any order except as rule 2 gives.

5. Functions, ranges and migration
==================================

5.1 Ranges
----------

Each function owns a range of ``2**size`` sets starting at ``base``,
with size from 0 to 8, the same in every slice.
The ranges of different functions never overlap.
A function has a current range and, while it migrates or is released,
a previous range.

5.2 Color-table entry
---------------------

Each slice holds the 64 ranges in its color table.
The entry layout is given in the table below.
Bits 27:26 are written as zero and never read.

.. table:: Color-table entry

   =======  ==============  ==============================================
   Bits     Field           Meaning
   =======  ==============  ==============================================
   25       prev_valid      Previous range is checked by lookups
   24:17    prev_base       First set of the previous range
   16:13    prev_size       log2 of the previous range's set count
   12       cur_valid       Current range is valid
   11:4     cur_base        First set of the current range
   3:0      cur_size        log2 of the current range's set count
   =======  ==============  ==============================================

A request of a function with neither range valid is answered with error
cause 0, with no tag access, no buffer entry and no fill.

5.3 Resize
----------

A resize gives function F a new range.
It is started by a write of the RESIZE register (section 7) and runs as
follows.

1. The sequencer checks the new range.
   It refuses a size above 8, a range with ``base + 2**size`` above 256,
   and a range that overlaps the current or previous range of any other
   function.
   A refused resize is answered with an error flit and changes nothing.
2. It writes F's color-table entry in every slice with the old current
   range as previous range and the new range as current range.
3. It starts the eight migration engines.
   Each waits until every buffer entry of F allocated before its table
   write passed the compare stage has retired.
   It then walks the previous range set by set and moves every valid line
   of F whose new set differs to that set.
4. When all eight engines are done, the sequencer clears the previous
   range in every slice and the resize is complete.

While F migrates, a lookup of F checks the new set first and then the
old set, in two slice cycles.
A hit in the old set answers with outcome 1, and a miss in both fills
into the new set.

A move reads the line into a buffer entry and invalidates the old copy
under the set lock in the same read, then installs the line in the new
set.
The entry's address match holds every request to that line from the
read until the install, so no request sees the line missing.
Before its read, a move reserves a second buffer entry for a victim, and
a move issues only while at least three entries are free, so that
lookups can always still allocate.
Where the new set has no free way, the install evicts a victim as a miss
does, and a dirty victim is written back from the reserved entry.
The engine reports its walk done only when every move has installed and
every victim and release write-back has its write response.
Requests outrank moves, so a function's migration takes as long as the
traffic leaves slots for its moves, and no bound on it is given.
A miss whose victim is dirty holds two buffer entries, one for the fill
and one for the write-back, each with its own AXI4 ID.

5.4 Release
-----------

A release is a resize with no new range.
The color table then holds F's range only as its previous range.
The engines walk it, write back every dirty line of F and drop every
line.
During a release, a request of F that hits is served from the previous
range and answered with outcome 1, and one that misses is answered with
error cause 0 and allocates nothing.
A release ignores the base and size fields of RESIZE.
A release of a function that has no range is accepted and leaves every
range as it was.
Write-back errors met by a release are reported as section 7.3 gives.

Only one resize or release runs at a time.
A RESIZE write while one runs is answered with an error flit.

6. AXI4 manager port
====================

6.1 Signals
-----------

The AXI4 port carries single-beat transfers of one 16-byte line.
Only the signals in the table below are present.

.. table:: AXI4 signals

   ============  =====  ===  ===============================================
   Port          Width  Dir  Function
   ============  =====  ===  ===============================================
   axi_awvalid   1      out  Write address valid
   axi_awready   1      in   Write address ready
   axi_awid      7      out  Write ID
   axi_awaddr    48     out  Write address
   axi_wvalid    1      out  Write data valid
   axi_wready    1      in   Write data ready
   axi_wdata     128    out  Line data
   axi_bvalid    1      in   Write response valid
   axi_bready    1      out  Write response ready
   axi_bid       7      in   Write response ID
   axi_bresp     2      in   Write response
   axi_arvalid   1      out  Read address valid
   axi_arready   1      in   Read address ready
   axi_arid      7      out  Read ID
   axi_araddr    48     out  Read address
   axi_rvalid    1      in   Read data valid
   axi_rready    1      out  Read data ready
   axi_rid       7      in   Read ID
   axi_rdata     128    in   Line data
   axi_rresp     2      in   Read response
   ============  =====  ===  ===============================================

The subordinate must take the absent signals at these values: AxLEN 0,
AxSIZE 4 (16 bytes), AxBURST INCR, WSTRB all ones, WLAST high.
RLAST is not read, since every read is one beat.

6.2 IDs, addresses and ordering
-------------------------------

Every read and write ID is ``{slice[2:0], entry[3:0]}``, where entry is
the fill and flush buffer entry that owns the transfer.
An ID has at most one transfer outstanding, so responses may return in
any order.
The address of a line is ``{region[7:0], function[5:0], la[29:0],
4'b0000}``, where region is the REGION register.

A write-back raises axi_awvalid and axi_wvalid in the same cycle, and
each stays high until its own handshake.
axi_bready and axi_rready are high whenever the block is out of reset
and clear-done is set.

A fill whose RRESP is not OKAY is not installed.
Its way and buffer entry are freed, and its request is answered with
error cause 1.
Requests that waited on its line are issued again, and a lookup or
update among them misses and fills the line.
A write-back that was not asked for by a clean or invalidate (a victim
or release write-back) and gets BRESP other than OKAY is recorded in
the WBERR registers (section 7), and the line is dropped.
The slice that owns the entry reports the failed line's address to the
top on wberr_valid and wberr_addr.

7. Register ring
================

7.1 Flits
---------

The ring is a daisy chain on ring_clk.
Each ring_clk edge takes one flit from ring_in and drives one flit on
ring_out.
The flit signals are given in the table below, and ring_out has the
same fields.

.. table:: Ring flit

   ===============  =====  ==================================================
   Port             Width  Function
   ===============  =====  ==================================================
   ring_in_valid    1      Flit valid
   ring_in_cmd      2      0 read, 1 write, 2 response, 3 error
   ring_in_addr     14     Register address
   ring_in_data     32     Write data, or read data in a response
   ===============  =====  ==================================================

The node forwards every flit that is not addressed to it on ring_out one
ring_clk cycle later, unchanged.
A read or write flit with ``addr[13:8] = 0x04`` is addressed to the
node, which takes it off the ring and does not forward it.
The node then performs the access in the core domain and puts one
response flit on ring_out, with the request's address and cmd 2 and
the read data (the write data for a write), or cmd 3 and data 0 for an
error.

The ring master has at most one access outstanding.
A flit addressed to the node while an access is in progress is answered
with an error flit at once, and the access in progress continues.
An access that arrives after its predecessor's response flit, while the
handshake is still returning to idle, is held and started when the
acknowledge falls.

An access to an address with no register, a write to a read-only
register, a read of RESIZE, and any access that reaches the core domain while core reset
is asserted or clear-done is not yet set, is answered with an error
flit.
The node sees clear-done through a two-stage synchronizer, so an access
up to three ring_clk cycles after req_ready first rises may still be
answered with an error flit.

7.2 Crossing
------------

The node passes each access to the core domain by a four-phase
handshake.
The request, its address and data are held in ring_clk registers while
the request is high.
The core's read data and error flag are held in core_clk registers from
the acknowledge's rise until the core's next access.
No reset clears them, because the node can still see the acknowledge
for two ring_clk edges after a core reset has cleared it, and then
takes them as the answer.
Each side sees the other's handshake line through a two-stage
synchronizer.
At a core_clk of 800 MHz, an access that finds the handshake idle takes
at most 5 ring_clk cycles from the addressed flit to its response flit.
A RESIZE write takes at most 22, because it is answered after the range
check, which reads the 64 rows of the range table.
Each flit that the node forwards or refuses while a response waits for
the output slot delays that response by one ring_clk cycle.

7.3 Register map
----------------

The registers of the core domain are given in the table below.
Addresses are ring addresses, and every register is 32 bits wide.
Bits not listed read as zero.

.. table:: Registers

   ==============  ========  ======  ================================================
   Address         Name      Access  Fields
   ==============  ========  ======  ================================================
   0x0400          STATUS    RO      0 clear_done, 1 resize_busy, 2 resize_error,
                                     3 wb_error
   0x0401          REGION    RW      7:0 region, reset 0
   0x0402          RESIZE    WO      5:0 function, 13:6 base, 17:14 size,
                                     18 release
   0x0403          WBERR_LO  RO      31:0 line address of the first write-back error
   0x0404          WBERR_HI  RO      5:0 its function; a read clears wb_error
   0x0440-0x047F   RANGE     RO      12 valid, 11:4 base, 3:0 size of the current
                                     range of function (address - 0x0440)
   ==============  ========  ======  ================================================

A RESIZE write whose check fails, or that arrives while resize_busy is
set, is answered with an error flit.
An accepted RESIZE write is answered once its range check has passed,
and resize_busy stays set until the resize completes.
resize_error is set when a write-back of the release's walk fails, and
is cleared by the next accepted RESIZE write.
A failed write-back of an older entry of the function, which the engines
wait for, does not set it and is reported as section 6.2 gives.
WBERR_LO and WBERR_HI hold the first write-back error after wb_error was
last cleared, and later errors are not recorded until it is cleared.
They read zero before the first error.
After a read of WBERR_HI they keep the error that they hold until the
next one is recorded.
Where two slices report an error in the same cycle, the one that first
reaches the capture register is kept and the other is not recorded.
REGION applies to a transfer where it leaves the block, one cycle after
the write, so a transfer in flight during a REGION write may carry
either value.

8. Test ports
=============

The test ports are listed in the table below.

.. table:: Test ports

   ===========  =====  ===  ===================================================
   Port         Width  Dir  Function
   ===========  =====  ===  ===================================================
   test_mode    1      in   Bypasses the reset synchronizers and holds every
                            SRAM disabled; 0 in functional mode
   scan_en      1      in   Scan shift enable; also the clock gates' test
                            enable
   scan_in      19     in   Chain inputs
   scan_out     19     out  Chain outputs
   ===========  =====  ===  ===================================================

Chains 0 to 15 are the slices' chains (slice s holds chains 2s and
2s+1), chains 16 and 17 hold the top's core_clk registers, and chain 18
holds the ring_clk registers.
No chain mixes clocks.

9. Slice partition ports
========================

The slice is a hardened partition with every pin on its spine edge.
Its ports are given in the table below.
All of them are synchronous to core_clk.

.. table:: Slice ports

   ==================  =====  ===  =============================================
   Port                Width  Dir  Function
   ==================  =====  ===  =============================================
   core_clk            1      in   Clock
   rst_n               1      in   Synchronous reset from the top's reset tree
   test_mode           1      in   Holds every SRAM disabled
   scan_en             1      in   Scan shift enable
   scan_in             2      in   Chain inputs
   scan_out            2      out  Chain outputs
   init_done           1      out  Tag and color-table clear finished
   req_valid           1      in   Request for this slice
   req_data            96     in   Request, as at the top port
   req_credit          1      out  One input queue entry freed
   resp_valid          1      out  Response valid
   resp_data           61     out  {tag, outcome, flag, way, entry}
   resp_credit         1      in   One top response buffer entry freed
   mem_rd_valid        1      out  Fill request valid
   mem_rd_ready        1      in   Fill request taken
   mem_rd_id           4      out  Buffer entry
   mem_rd_addr         36     out  {function, la}
   mem_fill_valid      1      in   Fill data for this slice
   mem_fill_id         4      in   Buffer entry
   mem_fill_error      1      in   RRESP was not OKAY
   mem_fill_data       128    in   Line data
   mem_wb_valid        1      out  Write-back valid
   mem_wb_ready        1      in   Write-back taken
   mem_wb_id           4      out  Buffer entry
   mem_wb_addr         36     out  {function, la}
   mem_wb_data         128    out  Line data
   mem_bresp_valid     1      in   Write response for this slice
   mem_bresp_id        4      in   Buffer entry
   mem_bresp_error     1      in   BRESP was not OKAY
   cfg_ct_valid        1      in   Color-table write
   cfg_ct_ready        1      out  Color-table write taken
   cfg_ct_function     6      in   Entry to write
   cfg_ct_data         26     in   Entry value (section 5.2)
   cfg_mig_start       1      in   Start migration of cfg_mig_function
   cfg_mig_function    6      in   Migrating function
   cfg_mig_done        1      out  One-cycle pulse when the walk is finished
   cfg_mig_error       1      out  With cfg_mig_done, a write-back failed
   wberr_valid         1      out  A victim, move or release write-back failed
   wberr_addr          36     out  Its {function, la}
   ==================  =====  ===  =============================================

mem_rd_ready and mem_wb_ready are driven from registers and never
depend on the valid, so a slice transfers at most every second cycle on
each.
cfg_ct_valid is held until the slice's own cfg_ct_ready, and
cfg_mig_start is one pulse to all slices, sent after all eight tables
have taken the write.
The top keeps 8 request credits for each slice, and each slice keeps 4
response credits, one for each entry of its landing buffer at the top.
Four entries cover the three-cycle credit loop, so one slice can answer
one lookup hit per cycle.
An update hit takes a second issue slot for its line write, so a slice
answers update hits at most every second cycle.
req_credit and resp_credit are one-cycle pulses, one per freed entry.
mem_fill_valid and mem_bresp_valid have no ready.
The slice keeps room for every fill and write response that it awaits.
resp_data carries the response fields of section 3.3 without the slice
number, which the top adds.
