Interface of ifr_engine
=======================

This is what the engine shows at its ports and registers. Function and timing
inside the block are in the specification (doc/spec.rst). Every port except
the AXI4-Lite ports and aresetn is in the clk domain and is sampled or driven
at the rising edge of clk. A transfer on a valid/ready pair takes place at an
edge where both are high. Once valid is high, the sender holds the transfer
unchanged until it is taken.

Parameter
---------

.. list-table::
   :header-rows: 1

   * - name
     - range
     - this build
     - effect
   * - NUM_CLASSES
     - 2 to 6
     - 6
     - recency classes, record buffers, save-area size and read-buffer rings

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - clk
     - in
     - 1
     - core clock, 1.0 GHz (1.1 GHz in the fast grade)
   * - rst_n
     - in
     - 1
     - clk-domain reset, active low, asynchronous, at least 4 clk cycles
   * - aclk
     - in
     - 1
     - AXI4-Lite clock, 500 MHz (550 MHz in the fast grade), rising edges
       aligned with clk
   * - aresetn
     - in
     - 1
     - AXI4-Lite reset, active low, asynchronous, at least 4 aclk cycles
   * - scan_en
     - in
     - 1
     - scan shift enable, 0 in functional use
   * - test_mode
     - in
     - 1
     - opens every clock gate, 0 in functional use
   * - scan_in
     - in
     - 8
     - scan chain inputs (chain 7 on aclk)
   * - scan_out
     - out
     - 8
     - scan chain outputs, meaningful only in shift mode

Tag walks
---------

Lane 0 (walk_l2_*) takes the L2 tag walk and lane 1 (walk_l1i_*) the L1I tag
walk. Both lanes have the same ports.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - walk_l2_valid, walk_l1i_valid
     - in
     - 1
     - a transfer is offered
   * - walk_l2_ready, walk_l1i_ready
     - out
     - 1
     - the engine takes the transfer
   * - walk_l2_line_valid, walk_l1i_line_valid
     - in
     - 1
     - the transfer carries a line
   * - walk_l2_last, walk_l1i_last
     - in
     - 1
     - the transfer ends the walk of this lane
   * - walk_l2_addr, walk_l1i_addr
     - in
     - 46
     - line address (physical bits 51:6)
   * - walk_l2_age, walk_l1i_age
     - in
     - 3
     - the L2's age of the line, 0 most recent

Rules:

- Ready is low except during a save, before the lane's end-of-walk transfer.
  Ready may fall while valid is high; the transfer then waits.
- A transfer with line_valid low and last high ends a walk that has no more
  lines, and may be the lane's only transfer. A transfer with line_valid low
  and last low is taken and has no effect.
- A transfer with line_valid high sets the line's L2 bit (lane 0) or L1I bit
  (lane 1) in its region's entry, and lowers the entry's stamp to the line's
  age when that is smaller. It is in the table within 6 cycles of being taken.
- Lines on one lane, on both lanes in one cycle, or on both lanes in any
  order, may fall in one region, one set or the same line. The result is the
  union of the lines, with the smallest age, whatever their order.
- Each lane's ready depends on how many read slots of the table are free
  (doc/spec.rst, Walk-to-table bound). Both lanes are ready together or one
  at a time. The order in which the table sees lines of different regions on
  two lanes is free.
- A set that receives a fifth region evicts its least recent entry (largest
  stamp, lowest way on a tie). The evicted lines are not saved and are
  counted in CNT_EVICTIONS.

Memory link
-----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - mem_req_valid
     - out
     - 1
     - a request beat is offered
   * - mem_req_ready
     - in
     - 1
     - the memory side takes it
   * - mem_req_write
     - out
     - 1
     - 1 for a write beat, 0 for a read request
   * - mem_req_last
     - out
     - 1
     - last beat of the request (the second of a write, the only one of a read)
   * - mem_req_addr
     - out
     - 46
     - line address of the 64-byte record, the same on both beats of a write
   * - mem_req_data
     - out
     - 256
     - record bits 255:0 on the first write beat, 511:256 on the second,
       zero on a read
   * - mem_rsp_valid
     - in
     - 1
     - a response beat is offered
   * - mem_rsp_ready
     - out
     - 1
     - the engine takes it
   * - mem_rsp_write
     - in
     - 1
     - 1 for a write acknowledgement, 0 for read data
   * - mem_rsp_last
     - in
     - 1
     - last beat of a response (the second data beat, or the acknowledgement)
   * - mem_rsp_data
     - in
     - 256
     - read data, in the order of mem_req_data

Rules:

- The memory side returns responses in request order: two data beats for
  each read and one acknowledgement for each write. A response comes at the
  earliest in the cycle after the handshake of its request's last beat.
- A write is acknowledged only once it is visible to every core. The engine
  reports a save complete only after every write of the save, the
  descriptor's last, has been acknowledged.
- The two beats of a write are offered in consecutive cycles when the buffer
  has them, and mem_req_valid is not lowered between them.
- mem_rsp_ready may be low for a read response that the read buffer cannot
  take yet: a record of the class being expanded while the expander is busy,
  or a later record of a class not yet being expanded. Such a hold can last
  for the rest of a class's expansion. mem_rsp_ready is high for
  acknowledgements, for the descriptor and for responses that are dropped,
  except in the cycle after the edge that takes a command that cancels a
  resume, when it can still be low for a held record that has just become one
  to drop.
- The memory side of the link is reset by rst_n, and no response to a request
  made before rst_n arrives after it.
- A cancel acts from the edge after the one that takes the command. A read
  request that is on the link, not yet taken, when a command cancels its
  resume, one loaded at the command's edge included, stays offered unchanged
  and counts as a read to be dropped. The next resume's first request and a
  save's first write follow it.
- Reads and writes are never outstanding together. A save that follows a
  cancelled resume holds its first write until the resume's responses have
  arrived and been dropped.

Pacing feedback
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - pace_fq_level
     - in
     - 6
     - occupancy of the memory side's fill queue, in entries
   * - pace_latency
     - in
     - 10
     - recent return latency, in clk cycles

Both are levels, registered at the port and used a cycle later.

Prefetch port
-------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - pf_l0_valid, pf_l1_valid
     - out
     - 1
     - the lane offers a prefetch
   * - pf_l0_grant, pf_l1_grant
     - in
     - 1
     - the fetch arbiter takes the lane's prefetch at this edge; arrives up to
       650 ps into the cycle (591 ps in the fast grade)
   * - pf_l0_addr, pf_l1_addr
     - out
     - 46
     - line address
   * - pf_l0_l1i, pf_l1_l1i
     - out
     - 1
     - 1 toward the L1I, 0 toward the L2

Rules:

- A prefetch stays on its lane, unchanged, until its grant is seen with valid
  high. A grant with valid low is ignored.
- With grants every cycle, each lane offers a new prefetch every cycle.
- The lanes are independent: one may be granted while the other waits. Lines
  of one entry may go out on either lane, and their order across lanes is
  free. Within a lane, lines go out in expansion order.
- A line is sent toward the L1I when its L1I bit was saved, and toward the L2
  when only its L2 bit was. Each saved line is sent once per resume.
- A cancel acts from the edge after the one that takes the command. It leaves
  a prefetch already offered on its lane, one loaded at the command's edge
  included, until it is granted, and drops every other line of the cancelled
  resume.

Commands
--------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - cmd_valid
     - in
     - 1
     - a command is offered
   * - cmd_ready
     - out
     - 1
     - the engine takes it
   * - cmd_op
     - in
     - 2
     - 0 save, 1 resume, 2 abort, 3 reserved (taken and completed like an
       abort, reported with cmd_done_op = 3)
   * - cmd_addr
     - in
     - 46
     - line address of the save area (save and resume)
   * - cmd_busy
     - out
     - 1
     - a save, resume or cancel is running
   * - cmd_done
     - out
     - 1
     - a command has completed (one cycle)
   * - cmd_done_op
     - out
     - 2
     - the operation that completed
   * - cmd_done_cancelled
     - out
     - 1
     - with cmd_done of a resume: it was ended by a cancel

Rules:

- cmd_ready is low during rst_n, during the table clear that follows it, and
  during a save (until its cmd_done). It is high when idle and during a
  resume.
- A save, resume or abort taken during a resume cancels it. The cancelled
  resume completes first, with cmd_done, cmd_done_op = resume and
  cmd_done_cancelled = 1, in the cycle in which the new command starts. An
  abort then completes in the next cycle.
- An abort taken while idle completes in the next cycle, so cmd_done is high
  at the edge after the one that took it.
- After a cancel, cmd_busy and STATUS.busy stay high until the cancelled
  resume's responses have all been dropped and the prefetches that it left on
  the port have been granted. cmd_ready is high during that time, except while
  a save runs.
- A save completes after its last write acknowledgement, the descriptor's:
  its cmd_done is high at the fourth edge after the edge that takes that
  acknowledgement. A resume completes once every record within its counts has
  arrived and been expanded and its last prefetch, if there is one, has been
  granted. Records whose maps are empty give no prefetch. For a save area
  whose counts are all zero it completes once the descriptor is in and nothing
  is held.
- cmd_done pulses at most once per cycle. Two completions never fall in one
  cycle: the second follows in the next.

AXI4-Lite
---------

The slave is an AXI4-Lite slave on aclk with 8-bit byte addresses and 32-bit
data. It handles one access at a time. When a write (address and data both
taken) and a read address are waiting in the same cycle, the write is done
first, so that the read returns the new value. Address bits 1:0 are ignored.
Write strobes select the bytes written. An address outside the map (0x50 upward, and
0x18 and 0x1C in release 1.0) returns SLVERR, reads zero and writes nothing. A write
to a read-only register returns OKAY and changes nothing. An access that the
slave has passed to the clk domain when rst_n arrives still gets its response,
with undefined read data, and the register then holds either its reset value
or the written one. At the first aclk edge after the clk domain's reset has
taken effect the slave can still take what is offered on its address and
write data channels. Those accesses are held in the slave, performed after
the reset and answered. After that edge the slave takes no address until the
reset ends.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
   * - s_axi_awvalid, s_axi_awready
     - in, out
     - 1
   * - s_axi_awaddr
     - in
     - 8
   * - s_axi_wvalid, s_axi_wready
     - in, out
     - 1
   * - s_axi_wdata
     - in
     - 32
   * - s_axi_wstrb
     - in
     - 4
   * - s_axi_bvalid, s_axi_bready
     - out, in
     - 1
   * - s_axi_bresp
     - out
     - 2
   * - s_axi_arvalid, s_axi_arready
     - in, out
     - 1
   * - s_axi_araddr
     - in
     - 8
   * - s_axi_rvalid, s_axi_rready
     - out, in
     - 1
   * - s_axi_rdata
     - out
     - 32
   * - s_axi_rresp
     - out
     - 2

Registers
---------

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - RO
     - 0x0001_0N01 (0x0001_0N02 in release 1.3)
     - [7:0] version (2 in release 1.3, 1 in releases 1.1 and 1.2, 0 in
       release 1.0), [11:8] NUM_CLASSES (N), [23:16] 1
   * - 0x04
     - CTRL
     - RW
     - 0
     - [0] pace_enable (0: prefetches are not paced)
   * - 0x08
     - STATUS
     - RO
     - 0
     - [0] busy, [1] saving, [2] resuming, [3] table clear running
   * - 0x0C
     - CLASS_BOUND
     - RW
     - spread
     - 3-bit stamp bound of class c at [3c+2:3c], c < NUM_CLASSES; reset
       8(c+1)/NUM_CLASSES - 1 (0x0003_D8C8 for six classes: 0, 1, 3, 4, 5, 7)
   * - 0x10
     - PACE_RATE
     - RW
     - 0x0000_1020
     - [7:0] rate in sixteenths of a token per cycle, [15:8] burst in tokens
   * - 0x14
     - PACE_TRIM
     - RW
     - 0x0190_0030
     - [5:0] fill-queue threshold, [25:16] latency threshold
   * - 0x18
     - LINK_ERROR
     - RW1C
     - 0
     - [0] error: a response beat has differed from the engine's count
       since the flag was last cleared (release 1.1)
   * - 0x1C
     - LINK_ERROR_COUNT
     - RW
     - 0
     - [15:0] response beats that differed from the engine's count,
       saturating at 0xFFFF (release 1.1)
   * - 0x20
     - CNT_SAVES
     - RW
     - 0
     - save commands taken
   * - 0x24
     - CNT_RESUMES
     - RW
     - 0
     - resume commands taken
   * - 0x28
     - CNT_LINES
     - RW
     - 0
     - walk transfers taken that carry a line
   * - 0x2C
     - CNT_UPDATES
     - RW
     - 0
     - region updates written to the table
   * - 0x30
     - CNT_EVICTIONS
     - RW
     - 0
     - valid entries replaced by another region
   * - 0x34
     - CNT_RECORDS_OUT
     - RW
     - 0
     - records written to memory, descriptors included
   * - 0x38
     - CNT_RECORDS_IN
     - RW
     - 0
     - records received and kept, descriptors included
   * - 0x3C
     - CNT_PREFETCHES
     - RW
     - 0
     - prefetches granted
   * - 0x40
     - CNT_PACE_STALLS
     - RW
     - 0
     - cycles in which a line waited for tokens
   * - 0x44
     - CNT_TRIM_CYCLES
     - RW
     - 0
     - cycles in which a trim was in force during a resume
   * - 0x48
     - LAST_SAVE_CYCLES
     - RO
     - 0
     - cycles from the edge that took the last save command to the edge at
       which its cmd_done is high
   * - 0x4C
     - LAST_RESTORE_CYCLES
     - RO
     - 0
     - cycles from the edge that took the last resume command to the edge at
       which its cmd_done is high

LINK_ERROR and LINK_ERROR_COUNT exist from release 1.1 on. In release 1.0
their offsets are outside the map. A response beat that differs from the
engine's count (specification, Link response check) and is taken at edge n
sets LINK_ERROR.error and adds one to LINK_ERROR_COUNT at edge n + 1. The
count holds at 0xFFFF. A write of 1 to LINK_ERROR.error (with wstrb[0] set)
clears it, unless a mismatch sets it at the same edge, and a write of 0
changes nothing. A write to LINK_ERROR_COUNT loads the written bytes, under
the strobes, plus a mismatch of the same edge, held at 0xFFFF. rst_n clears
both, aresetn neither.

Counters are 32 bits and wrap. A write to a counter loads the written value
plus the increment of the cycle in which the write takes effect, so no event
is lost. The LAST_* registers saturate at 0xFFFF_FFFF. Writes to RO registers
and to reserved bits are ignored, and reserved bits read zero.

A trim is in force when pace_fq_level is above the fill-queue threshold or
pace_latency is above the latency threshold (each halves the rate).
Registers written during a save or resume take effect in the next cycle.
CLASS_BOUND is read by the unloader when it classifies an entry.

Fast grade
----------

The fast grade (levels ifr_a0_fast and ifr_b0_fast) has exactly the ports,
rules and registers above, and its ID register reads as release 1.1's
(version 1). Only the clock periods and the port budgets change: clk is
0.909 ns and aclk 1.818 ns, and each port budget is scaled with the period
(specification, Fast grade). Rules given in cycles keep their counts: the
reset lengths, the table clear, the 6-cycle walk bound and the 8,400-cycle
restore. The pacing fields count clk cycles, which are still whole controller
cycles, so their settings keep their meaning.

Release 1.3 (levels ifr_a0_fast_eco2 and ifr_b0_fast_eco2) is the fast grade
with one change of function: a response beat that no count expects is counted
in LINK_ERROR and LINK_ERROR_COUNT and then discarded (specification, Surplus
beats in release 1.3). Its ID register gives version 2 (0x0001_0N02). Ports,
pins, timing and the other registers are those of release 1.2.
