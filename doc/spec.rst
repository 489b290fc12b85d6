Instruction-footprint save/restore engine
=========================================

The engine records which code lines a core holds when a thread is descheduled,
writes that footprint to memory as packed records, and replays it as line
prefetches when the thread resumes. Each core has one engine. It is one flat
block in ASAP7, clocked at 1.0 GHz, with ten single-port SRAM macros. Two
revisions are built from one netlist: A0 on the base outline, and B0 with a
strip of 5% of the width removed from the west edge.

Port and register details are in the interface specification
(doc/interface.rst). Chip-level rules are in the integration notes
(doc/integration.rst).

This specification describes release 1.1. It differs from release 1.0 in one
respect: the engine compares every response beat that it takes with its own
count and reports mismatches in two new registers (Link response check), and
the ID register gives version 1. Release 1.0 counted the beats in the same way
and checked the flags by simulation assertions only. Everything else, the
handling of every beat included, is the same in both releases. Release 1.2
adds a fast grade at 1.1 GHz with release 1.1's function, registers and pins
(Fast grade). Release 1.3 changes the fast grade only: a response beat that no
count expects is counted as before and then discarded, so that the engine
needs no rst_n after it, and the ID register gives version 2 (Link response
check, Surplus beats in release 1.3). The standard grade keeps release 1.1's
function.

Normal operation
----------------

Save
~~~~

A save command opens both walk lanes. Lane 0 carries lines from the L2 tag
walk and lane 1 lines from the L1I tag walk, each with the L2's 3-bit age
(0 is the most recently used). Each lane ends with an end-of-walk transfer,
which may carry a line or none. A lane that finds no line sends only the
end-of-walk transfer.

Every line is folded into the region table, which holds 1,024 entries in 256
sets of four ways. An entry holds the region number, a recency stamp and a
128-bit presence map. An L2 line sets map bit 2i and an L1I line sets bit 2i+1,
where i is the line's index within its 4 KB region. The stamp is the smallest
age of all lines merged into the entry.

When both lanes have ended and no update is pending or in flight, the
unloader reads each set in turn, sorts its valid entries into classes by
stamp, and clears the set. The packer collects entries into one 512-bit
record per class, three entries to a record. Full records go to the write
buffer and out over the memory link. After the last set, each class's partial
record is written, then the descriptor. The save completes when the memory
side has acknowledged every write, the descriptor's included.

Resume
~~~~~~

A resume command names a save area. The engine requests the descriptor and,
right behind it, the first records of every class. Responses return in request
order, so the descriptor arrives first, and a record beyond its class's count
is dropped on arrival. Further records are requested in the order in which
they are expanded, hottest class first. The expander takes each record's
entries in order and turns every set map bit into a prefetch, two per cycle,
toward the L1I when the line's L1I bit is set and toward the L2 otherwise.
The pacer limits the prefetch rate to a token budget. The resume completes
when every record within its counts has been expanded and the last prefetch,
if there is one, has been granted.

Data formats
------------

.. list-table::
   :header-rows: 1

   * - item
     - bits
     - layout
   * - line address
     - 46
     - physical address bits 51:6
   * - region number
     - 40
     - line address bits 45:6 (physical bits 51:12)
   * - line index
     - 6
     - line address bits 5:0
   * - set index
     - 8
     - region number bits 7:0
   * - tag
     - 32
     - region number bits 39:8
   * - tag word (tag macro)
     - 64
     - [31:0] tag, [34:32] stamp, [35] valid, [63:36] zero
   * - map word (map macro)
     - 128
     - bit 2i L2 presence of line i, bit 2i+1 L1I presence
   * - entry
     - 168
     - [39:0] region number, [167:40] map
   * - record
     - 512
     - [2:0] class, [4:3] entry count (1 to 3), [7:5] zero, entry k at
       [8+168k +: 168], unused entries zero
   * - descriptor
     - 512
     - [2:0] = 7, [7:3] zero, record count of class c at [16+16c +: 16],
       other bits zero

A record crosses the link as two 256-bit beats, bits 255:0 first.

Save area
~~~~~~~~~

The save area starts at the 64-byte line address given with the command.
Record addresses are in 64-byte units.

.. list-table::
   :header-rows: 1

   * - content
     - line address
   * - descriptor
     - base
   * - record k of class c
     - base + 1 + 342c + k

The stride of 342 records holds the largest possible stream (1,024 entries in
one class need 342 records), so every stream's address is known before the
descriptor is read. A save area spans 1 + 342 x NUM_CLASSES lines.

Recency classes
---------------

NUM_CLASSES (2 to 6, 6 in this build) sets the number of classes. Class 0 is
the hottest. The CLASS_BOUND register holds a 3-bit bound for each class. An
entry goes to the lowest class c whose bound is at least the entry's stamp, and
to the last class when no bound is. The reset bounds spread the eight stamp
values evenly: class c holds stamps up to 8(c+1)/NUM_CLASSES - 1.

Region table
------------

Macros and schedule
~~~~~~~~~~~~~~~~~~~

Each way has one 256x64 tag macro and one 256x128 map macro, both single-port.
An update reads all eight macros at its set, compares the four tags, merges
the new lines into the hit way's map, or into an empty map for a miss, and
writes the tag and map of that one way.

The table runs a four-cycle schedule from a phase counter that starts at 0
after reset. Phases 0 and 1 are read slots, and phases 2 and 3 are write slots.
An update read in phase 0 compares in phase 1 and writes in phase 2. One read
in phase 1 compares in phase 2 and writes in phase 3. Every update therefore
reads in cycle R, compares in R+1 and writes in R+2, and its write takes
effect at the clock edge that ends cycle R+2. Two updates complete every four
cycles, which is one region update every two cycles.

Compare stage
~~~~~~~~~~~~~

In the compare cycle the four tag words are checked against the update's tag.
A valid way with an equal tag is a hit. On a miss the victim is the lowest
invalid way, or, in a full set, the way with the largest stamp (the least
recent), the lowest such way on a tie. The victim's previous entry is lost and
counted as an eviction. The hit or victim way, the way's map (for a hit) and
the old stamp are registered for the write cycle.

Same-set bypass
~~~~~~~~~~~~~~~

An update read in phase 1 reads its set before the update of phase 0 has
written. When both are in one set, the later update's compare takes the
earlier update's written tag word (tag, valid and stamp, with the ages of
lines merged in its write cycle) in place of the macro's output for that way.
That way is valid and never hits, and the later update may evict the entry
that the earlier one has just written, which counts as an eviction. Later updates read after the write and need no
bypass. Two updates in flight never hold one region, because a line of a
region that is being updated merges into that update (below).

Merging
~~~~~~~

Lines of one region merge before the write:

- A line whose region equals a pending update's merges into that update.
- A line whose region equals an update in flight merges into it up to and
  including its write cycle. The write data is the registered map ORed with the
  bits of every line that merges in that cycle.
- Both lanes of one cycle with the same region make one update.

A line whose region has already been written starts a new update, which then
hits the entry. A new entry's stamp is the smallest age of its lines, and a
hit lowers the stored stamp to the smallest of the old stamp and the new
lines' ages.

Walk-to-table bound and intake ready
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A line accepted at the clock edge that starts cycle a is in the intake
register during cycle a. A new region starts a pending update at the edge
that ends cycle a, and can be read from cycle a+1 on. Its write takes effect
at the edge ending cycle R+2, so the 6-cycle bound (written by the edge that
ends cycle a+5, at most six edges after the accepting one) holds when the
read cycle R lies in a+1 to a+3.

The window a+1 to a+3 holds two read slots when cycle a+1 is in phase 0 or 3,
and one otherwise:

.. list-table:: Read slots for a line in the intake register in cycle a
   :header-rows: 1

   * - phase of a
     - phases of a+1, a+2, a+3
     - read slots in window
     - new regions accepted at once
   * - 3
     - 0, 1, 2
     - a+1, a+2
     - 2
   * - 0
     - 1, 2, 3
     - a+1
     - 1
   * - 1
     - 2, 3, 0
     - a+3
     - 1
   * - 2
     - 3, 0, 1
     - a+2, a+3
     - 2

Pending updates are read oldest first. Ready for the lines that will be in
the intake register in cycle a is computed in cycle a-1 as the number of free
read slots in the window of cycle a, after the slots that older pending updates
will still need:

   free(a) = slots(a) - waiting(a)

where waiting(a) counts the updates that will still be waiting for a read at
the end of cycle a: those pending at the start of cycle a-1, plus the new
regions of the lines in the intake register in cycle a-1, less the reads in
cycles a-1 and a. Both lanes are ready when free(a) is at least 2. When it is
1, one lane is ready, lane 0 and lane 1 taking turns. When it is 0 or less,
neither is. Ready therefore never assumes that a line will merge, and every
accepted line meets the bound.

Three new regions in two cycles (O in the intake register in cycle a-1, P and
Q in cycle a) work out as follows. O's window is a to a+2 and P's and Q's is
a+1 to a+3.

.. list-table::
   :header-rows: 1

   * - phase of a
     - O read in
     - slots left for P and Q
     - lanes ready in cycle a-1
   * - 0
     - a
     - a+1
     - 1
   * - 1
     - a
     - a+3
     - 1
   * - 2
     - a+2
     - a+3
     - 1
   * - 3
     - a+1
     - a+2
     - 1

In every phase only one of P and Q is accepted, and the other waits one or
more cycles. The testbench drives this case at every phase, and an assertion
in the table checks the bound on every accepted line.

When only one slot is free, the lane whose turn it is is ready. The turn
passes to the other lane in every such cycle while both lanes are open, and a
lane that has ended gives its turn away. The pending queue holds two updates,
because the three cycles in which a waiting update must be read hold at most
two read slots. When both lanes bring new regions in one cycle, lane 0's
update is the older. When both lanes bring the same new region, lane 1's line
joins the update that lane 0's starts.

Because ready never assumes a merge, the walks are taken at two lines per
cycle in the phases whose window holds two slots and one line per cycle in the
others, 1.5 lines per cycle on average, while lines merge. Lines of different
regions are taken at two new regions every four cycles, the table's rate.

Table clear
~~~~~~~~~~~

The macros are not reset and power up with random contents. After rst_n
ends, the control writes a zero tag word into every set of all four tag
macros, one set per cycle in ascending order, 256 cycles in all. Map macros are not cleared,
because a new entry writes its whole map. cmd_ready stays low until the
clear has finished. A reset in the middle of a save therefore leaves no entry
of the old footprint.

Unload and packing
------------------

The unloader runs once per save, after both lanes have ended and the table has
drained. It visits sets 0 to 255 in order, and the ways of a set in order 0 to
3. In each cycle it either reads all eight macros at the set or writes zero
tag words to it. The set is read again for each valid entry, which is
classified by CLASS_BOUND and handed to the packer in the cycle after its
read. The zero words are written in the cycle of the set's last handover, or
in the cycle after the read for a set without entries. A set therefore takes
the larger of 2 and n+1 cycles for n valid entries when the packer is ready,
and a full table 1,280 cycles. unload_done pulses in the cycle after the last
entry is taken.

The packer holds one record buffer in flops for each class, each behind its
own clock gate. The buffer is a shift register of three 168-bit entries with a
2-bit count, and the header's class field is the class's own index, so a
record takes 504 flops and a constant. An entry shifts into its class's
buffer. A third entry completes the record, which is copied into the write
buffer as two rows. An entry waits only while its own class's record is
complete and not yet copied out. At the end of the scan every class whose
buffer holds one or two entries is padded with zero entries and written with
its entry count, lowest class first, and then the descriptor is written with
the record count of every class, partial records included. A class without
entries has no records and a count of zero. On the link each class's full
records go in index order, and the order between full records of different
classes is free. The partial records follow, lowest class first, then the
descriptor.

Write buffer
~~~~~~~~~~~~

The write buffer is a 64x256 single-port macro used as a FIFO of 32 records.
The packer writes rows and the link side reads them, one access per cycle.
When both want the port in one cycle, the side that lost the last such cycle
wins, so the two take turns row by row however far apart these cycles lie.
The link side wins the first such cycle after rst_n. The packer waits when
the buffer is full. The link side reads a record as two rows and
holds the first until the second has been read, so the two beats of a write
go out back to back.

Memory link
-----------

The link has a request channel and a response channel, each with valid and
ready, and 256-bit data. A write request is two beats with the same address,
mem_req_last on the second. A read request is one beat with mem_req_last set.
For each read the memory side returns two data beats (mem_rsp_last on the
second), and for each write one acknowledgement beat (mem_rsp_write set),
sent when the write is visible to every core. All responses return in request
order.

On a save, record k of class c goes to line base + 1 + 342c + k, the
descriptor to base. The engine keeps a count of writes without an
acknowledgement, and the save completes when it reaches zero after the
descriptor's write. The save's cmd_done is high at the fourth edge after the
edge that takes the descriptor's acknowledgement, because both link
handshakes are registered. Beats are counted by the engine, and mem_rsp_last
and mem_rsp_write are compared with that count (Link response check).

On a resume the engine first requests the descriptor, then records 0 to S-1
of every class in class order, where S = floor(32 / NUM_CLASSES). These make
up the first round, and every first-round read is issued or skipped before
any later read. Until the descriptor's first beat arrives, the engine goes
on with records S, S+1 and so on of class 0 while fewer than 50 reads are
outstanding, as many as the response link returns in a round trip of 100
cycles. Once the descriptor has arrived it requests the remaining records S
and up of every class whose count exceeds S, class by class in expansion
order, starting in class 0 after its last early request, while fewer than 64
reads are outstanding in all. It moves to the next class
as soon as every record of the current one has been requested, without
waiting for the expander, so a class switch costs no round trip.

mem_rsp_ready is a flop, decided from the identity of the next beat. It is
always high for acknowledgements, for the descriptor and for responses that
are dropped, except in the cycle after the edge that takes a command that
cancels a resume, when it can still be low for a held record that has just
become one to drop. It is low for a record that the read buffer cannot take
yet: a later record of the class being expanded while the expander is busy, a
later record of a class that is not yet being expanded, or any kept record
that finds the buffer's two-beat input queue full. Records requested beyond a
class's count (in the first round and among class 0's early requests, before
the descriptor is known) are dropped on arrival. Once the descriptor's first
beat is in, no request goes beyond a count: a first-round request beyond one
is skipped, and class 0's early requests stop. Descriptor counts above 342 are
held to 342. The limit of 64 outstanding reads holds for every read, dropped ones
included.

Holding records back cannot deadlock. A first-round record always finds
room in its ring, so only a later record of some class k is held. Every
response ahead of it has been taken, because responses come in request order
and later rounds are requested class by class. Class 0's early requests are
the start of its later round and follow the whole first round, so a kept one
is a record of the first class expanded, behind nothing but the descriptor
and the first round, and a dropped one is never held. Those include every record of
the classes before k, so the expander finishes them, reaches k and drains
k's ring, and the held record then passes. Assertions check that a ring write
always finds room and that a later record of a class not yet being expanded
is held only while that class is waiting.

Link response check
~~~~~~~~~~~~~~~~~~~

The engine decides what a response beat is from its own count, never from
the beat's flags, and the count stays authoritative. In release 1.1 it also
compares each beat that it takes (mem_rsp_valid and mem_rsp_ready high at an
edge) with what the count expects:

.. list-table::
   :header-rows: 1

   * - the beat is taken as
     - when
     - expected mem_rsp_write
     - expected mem_rsp_last
     - and
   * - a dropped read beat
     - the drop count, which includes this beat, is not zero
     - 0
     - 1 if the drop count is odd (a record's second beat), else 0
     - none
   * - a read beat
     - no beat is to be dropped, and the cursor is active: from a resume
       command until the next save command, resume command or cancel (an
       abort taken while idle does not end it)
     - 0
     - 1 on the second beat of the record at the cursor, else 0
     - the read beats outstanding, counted from the cycle in which each read
       is loaded into the request register, are not zero
   * - an acknowledgement
     - every other beat
     - 1
     - 1
     - writes_out + rec_out_q - ack_seen is not zero: the writes whose last
       beat was taken at an earlier edge, less the acknowledgements taken
       before this beat

A beat that differs in any of these is a mismatch. A mismatch taken at edge
n is registered at edge n, and at edge n + 1 it sets the sticky flag
LINK_ERROR.error and adds one to LINK_ERROR_COUNT, which saturates at 65,535
(doc/interface.rst, Registers). A register read performed at edge n + 2 or
later returns the new values. The beat is handled as in release 1.0:

- A read beat with mem_rsp_write set, or with mem_rsp_last in the wrong
  place, is kept or dropped as the count says, so its data is expanded as
  that record's beat.
- A read beat with no read outstanding (after the last record of a resume,
  or before the descriptor's request) is counted as a read. The read count
  wraps to 255, above the limit of outstanding reads, so no later resume
  issues a request and no later save writes, and a later command drops 255
  beats. Only rst_n recovers the engine.
- A dropped beat with a wrong flag is dropped.
- An acknowledgement with a wrong flag is counted as an acknowledgement, so
  read data that arrives during a save counts as one.
- An acknowledgement with no write outstanding wraps the write count. The
  next save's writes bring it back through zero one acknowledgement early,
  so that save, and every later one until rst_n, reports completion before
  its descriptor has been acknowledged. Each of those saves' last
  acknowledgement is then taken with no write outstanding and counts a
  mismatch.

Beats whose flags are right but whose number is wrong are found only by the
count. An extra acknowledgement while writes are outstanding looks like the
oldest write's, so the save can complete early, and the surplus is counted
when the last real acknowledgement finds the count at zero. An extra read
record during a resume shifts every later record by one, and shows when the
count runs out. A lost read record or a lost acknowledgement is never
counted: the resume or save then waits, and only a command time-out in
software finds it. Detection can therefore come after the damaged command
has completed, and a mismatch can also come with no command in progress.
The software rules are in the integration notes (Link errors).

A beat that is taken in the cycle of a command (save, resume, or an abort
that cancels a resume) is judged by the count before the command, as the
last beat of the old resume. The flag and the counter are cleared by the
engine's internal reset, and so is a mismatch that has been registered but
not yet counted. rst_n enters through a two-flop synchronizer, so
mem_rsp_ready stays high for two or three edges after the rst_n port falls,
and a beat taken then is still judged. mem_rsp_ready is low during the
internal reset and rises at the third edge after the rst_n port rises. From
then on, during the table clear too, the engine takes any beat. The memory
side sends nothing after rst_n for a request made before it, so such a beat
is an acknowledgement with no write outstanding, and a mismatch. A write of
1 to the flag that is performed at edge n + 1 leaves it set, since the
mismatch wins.

This part of the resets was the same in release 1.0, whose specification said
that the link took nothing during the table clear. The response port took
beats then as it does now.

Surplus beats in release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 (ID version 2, fast grade) discards a surplus beat, which is a
beat that no count expects. Two changes to the table above make this so:

- A beat is taken as a read beat only while a read beat is outstanding. A
  beat taken with no beat to drop and no read beat outstanding is taken as an
  acknowledgement, whatever the cursor's state.
- An acknowledgement taken with no write outstanding (writes_out + rec_out_q
  - ack_seen is zero) is not registered, so it never reaches the write count.

A surplus beat is still a mismatch. It sets LINK_ERROR.error and adds one to
LINK_ERROR_COUNT at the next edge, as every mismatch does. It then changes no
count and no record state, is not queued or expanded, and gives no prefetch
and no counter pulse. The count is per beat, so a whole surplus record after
a finished resume counts two, where release 1.1 counted one. Later saves and
resumes work without rst_n.

.. list-table::
   :header-rows: 1

   * - a surplus beat taken
     - outcome in release 1.3
   * - after the last record of a resume (read beat or a whole record)
     - discarded, one mismatch a beat
   * - after a resume command and before the descriptor's request has been
       loaded into the request register
     - discarded, one mismatch, and the descriptor's first beat is still the
       first read beat
   * - with no write outstanding, outside a save or after its last
       acknowledgement
     - discarded, one mismatch, and the write count keeps its value
   * - in the cycle of a save, resume or abort
     - judged by the counts before the command and discarded. The command
       takes effect as if no beat had come
   * - during the internal reset, or after it with nothing outstanding
     - not taken during the reset (mem_rsp_ready is low). Afterwards it is
       an acknowledgement with no write outstanding: discarded, one mismatch
   * - while dropped beats of a cancelled resume are still counted
     - taken as a dropped beat, as in release 1.1, because the drop count
       expects it
   * - at the edge after the one at which a count reached zero
     - discarded, one mismatch. The beat that brought the count to zero was
       the last one expected

Damage within a command is not repaired, and is the same as in release 1.1.
An extra beat while reads are outstanding shifts every later record by one,
and the resume's last real record then arrives as surplus (two mismatches). An
extra acknowledgement while writes are outstanding acknowledges the oldest
write, so the save can complete early, and the last real acknowledgement is
then surplus. A read beat taken during a save while writes are outstanding is
still counted as an acknowledgement. A lost beat is never counted, and the
command waits until software times it out.

Read buffer
~~~~~~~~~~~

The read buffer is a 64x256 single-port macro split into NUM_CLASSES rings
of S records, one per class. It feeds the expander through an output queue of
two beats, from the hottest class that still has records to expand. The
choice is made beat by beat:

- A beat of the class being expanded goes straight to the output queue,
  without being written, when that class's ring is empty, a queue place is
  sure to be free and no ring read lands in that cycle.
- Otherwise a first-round beat is written to its class's ring, which always
  has room for it.
- A later beat (record S and up of its class) is never written. It waits on
  the link until its class is being expanded and it can pass.

Writing and reading a record takes the single port four cycles, more than the
three cycles that the expander spends on a record of three two-line entries,
so only the first round, whose records must wait for the hotter classes, goes
through the macro. Reads for the expander take the port first. A passed beat
moves both ring pointers, so order is kept. resume_fed rises in the cycle
after the expander takes the last beat of the resume.

Expander and prefetch port
--------------------------

The expander holds the record being expanded and the next one staged, and
keeps two entries open: the current one and the next, which may be the first
entry of the staged record. In each cycle it takes up to two lines, lowest
line index first, from the current entry, and takes the second from the next
entry when the current one has only one line left. An entry count below three
ends a record early, and an entry with an empty map is skipped. Lines cross
entry and record boundaries without an idle cycle. With the pipeline empty,
the first line of a record is loaded onto the port at the fourth edge after
the edge that takes the record's last beat on the link. The class field of a
record is not used.

The prefetch port has two lanes, each with an output register and a queue of
two staged requests. A lane's request stays on the port until its grant is
seen. The grant arrives late in the cycle, so each lane's next request is
already in a register, and the grant only selects what each register loads.
A lane is free while it holds fewer than three requests, a value taken from
the lane's registers alone, so the grant never reaches the expander. A line
pushed into a lane takes the first free place, which is the output register
itself when that is empty or is being granted with nothing staged. With two
lines the first goes to lane 0 and the second to lane 1. A single line goes to
lane 0 when it is free, else to lane 1. Requests on the two lanes are
independent: one lane may be granted while the other waits, and the order of
lines across lanes is free.

Pacer
-----

The pacer holds a token count T in sixteenths of a token. Every cycle

   T' = min(T - 16s + r, 16 x burst)

where s is the number of lines issued and r is the configured rate shifted
right by the number of trims in force. The lines allowed in a cycle are
min(2, floor(T/16)) of the registered count. The count resets to zero and
refills in every cycle, idle or not, so a resume normally starts with a full
bucket, and a cancel does not clear it. The rate is halved while the
fill-queue level reported on pace_fq_level is above its threshold, and halved
again while the return latency on pace_latency is above its threshold. Both
inputs are registered at the port, and so is the compare, so a change of level
acts on the refill from the second cycle after it is sampled. With pacing
enabled, a rate or burst of zero stops a resume until pacing is disabled or
the resume is cancelled. Both inputs count whole
controller cycles, which are core cycles. With pacing disabled, the expander
is not limited.

Commands
--------

.. list-table::
   :header-rows: 1

   * - state
     - save
     - resume
     - abort
   * - idle
     - starts
     - starts
     - completes at once
   * - saving
     - not accepted
     - not accepted
     - not accepted
   * - resuming
     - cancels, then starts
     - cancels, then starts
     - cancels

cmd_ready is low during the table clear and during a save. A cancel acts
from the edge after the one that takes the command: at that edge the prefetch
lanes and the request register still load as if no command had come. From
the next edge it stops new reads and prefetches, leaves every request on the
prefetch port there until it is granted, drops the staged ones, and drops
every response of the cancelled resume as it arrives. A read loaded at the
command's edge belongs to the cancelled resume, so it is counted and its
response is dropped. A save that follows a cancel opens the walk lanes at
once, and its first write waits until the cancelled resume's responses have
all arrived. A resume that follows a cancel issues its first request at once,
unless 64 reads are still outstanding, and the responses of the cancelled one
are told apart by count. A save, a resume and a cancel each turn every
outstanding read into one to be dropped. A read counts as outstanding from
the cycle in which it is loaded into the request register, so a read still
waiting on the link at the cancel is among them, and the next request follows
it. A cancel and a resume_start also empty every ring of the read buffer,
both beat queues and the expander. cmd_done pulses when a command completes,
with its operation and whether it ended a resume by cancelling it.

Restore time
------------

With the pacer disabled and a memory latency of L cycles, a footprint of
records r, each with n(r) lines, is restored within about

   T = L + 4 + ceil(sum over r of max(n(r)/2, 2)) + G + 30

cycles of the command. The 4 covers the descriptor's and first record's beats,
G the gaps in the supply of records (below), and the 30 the register stages
from the link to the prefetch port. The lines of a record count half a cycle
each, since lines are paired across entries and records. Each record costs
the larger of its lines' time on the two lanes and its two link beats,
because later records are not buffered ahead of the expander; the expander
and the read buffer's output queue hold only two or three records. The terms
come from the following points:

- The descriptor and the first records of every class are requested together,
  so no class, empty or not, waits for a second round trip. The first round of
  each empty class hotter than the first class with records still takes the
  link ahead of it, which adds 2S cycles to G for each such class.
- The expander pairs lines across entries and records, so an entry with an odd
  number of lines leaves no lane idle.
- Each record is two beats on the link. A class of one-line regions supplies
  three lines per record, so its records, not its lines, set its time.
- Up to 64 records are in flight for the class being expanded, which covers a
  round trip of 100 cycles at two beats per record. Class 0's later records are requested before the
  descriptor has arrived, but they return behind the colder classes' first
  round, so a class 0 of small records can still run out for about
  2S(NUM_CLASSES - 1) cycles with one-line entries and 2S(NUM_CLASSES - 1) - S
  with two-line ones (50 and 45 at six classes). When class 0 holds S records
  or fewer, the next class's second round is requested only after the
  descriptor, and that class can wait up to L - 2S or L - 3S cycles.
- Colder records of the first round wait in their rings, so the hottest class
  is expanded first, and later records pass from the link to the expander
  without using the buffer's port.

For the workload of 16,384 lines in 1,024 regions at L = 100 every record
holds at least four lines and class 0's first records hold enough lines to
cover the rest of the first round, so G is zero, which gives about 8,330 cycles, within the required 8,400.
A footprint of 780 one-line regions in class 0 and 244 regions of 52 or 64 lines in class 1 (16,384
lines) needs 520 cycles or more for class 0 and 7,802 for class 1, about
8,460 cycles in all. The 8,400 bound is therefore held for the
workload and for footprints in which every record holds at least four lines
and G stays small, not for every distribution. A class that mixes many one-line records with
large ones also exceeds it: 600 one-line regions and 256 large ones in class 0
(16,384 lines) take about 8,450 cycles.

Resets
------

Both resets are asynchronous and active low at their ports and enter their
domains through two-flop synchronizers. All other flops reset synchronously.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does
   * - rst_n
     - 4 clk cycles
     - resets every clk-domain register, the configuration and counters
       included, and the memory side of the link. The engine then clears the
       tag macros (256 cycles) before cmd_ready rises. Walk and command
       ports accept nothing during reset and the clear, and the link sends
       no request then. The response port takes beats from the third edge
       after the rst_n port rises (Link response check), in release 1.0
       too. The AXI4-Lite slave can still take an access at the first aclk
       edge after the clk domain's reset has taken effect, and takes none
       after it until the reset ends (interface specification, AXI4-Lite).
   * - aresetn
     - 4 aclk cycles
     - resets the AXI4-Lite slave. An access already passed to the clk domain
       completes there and its response is dropped. The clk domain is not
       otherwise affected.

The synchronizers have no asynchronous reset, because every flop becomes a
scan flop. A reset therefore takes effect at the second or third clock edge
after the port is asserted, and the ports may still take transfers until
then. The minimum lengths cover those edges and leave at least one cycle of
reset in every register. A port accepts its first transfer in the first cycle
after its reset has ended, except that cmd_ready rises only after the table
clear, 256 cycles and a few cycles of pipeline later.

An access that the AXI4-Lite slave has already passed to the clk domain when
rst_n arrives still gets its response. It is performed either before the
reset takes effect or after it, so its read data is undefined and a written
register then holds either its reset value or the written one. After aresetn
alone, an access that the clk domain has already taken completes there and
its response is dropped, and a write whose address or data had been taken but
not yet passed on is dropped.

Clocks and test
---------------

clk is 1.0 GHz. aclk is 500 MHz, divided from clk in the chip, with rising
edges that coincide with clk's at the ports, so paths between the two are
timed as synchronous. The fast grade runs them at 1.1 GHz and 550 MHz (Fast
grade). The AXI4-Lite request crosses to the clk domain as a
request and acknowledge pair held in registers. Full scan replaces every flop
after synthesis, with eight chains: chains 0 to 6 hold clk-domain flops and
chain 7 the aclk-domain flops. test_mode opens every clock gate.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ifr_intake
     - walk port registers and lane ready
   * - ifr_coalesce
     - merge of lines into pending updates, read-slot accounting
   * - ifr_table
     - update pipeline, bypass, clear and unload access to the macros
   * - ifr_table_way
     - one way's tag and map macros, tag compare and map merge
   * - ifr_unload
     - set scan, classification and clearing
   * - ifr_pack
     - record buffers, partial records and the descriptor
   * - ifr_wbuf, ifr_rbuf
     - write buffer FIFO, read buffer rings and pass-through
   * - ifr_mem_if
     - link requests, addresses, acknowledgements and response routing
   * - ifr_expand
     - records to line prefetches
   * - ifr_pf_port
     - prefetch port registers and late-grant select
   * - ifr_pacer
     - token budget and trims
   * - ifr_ctrl
     - command port and sequencing
   * - ifr_axil, ifr_csr
     - AXI4-Lite slave (aclk) and registers and counters (clk)
   * - ifr_sram_256x64, ifr_sram_256x128, ifr_sram_64x256,
       ifr_clock_gate, ifr_sync
     - wrappers for macros, clock gates and synchronizers

Unit boundaries
~~~~~~~~~~~~~~~

All signals are in the clk domain unless stated. A pulse lasts one cycle.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - walk_open
     - ctrl
     - intake
     - lanes may accept transfers (a save is running)
   * - save_start
     - ctrl
     - intake, pack, mem_if
     - a save begins (pulse); clears walk_done and the record counts
   * - walk_done
     - intake
     - ctrl
     - both lanes have taken their end-of-walk transfer (level, cleared by
       save_start)
   * - table_idle
     - coalesce
     - ctrl
     - no update pending or in flight, and no line in the intake register
   * - clear_start, clear_busy
     - ctrl, table
     - table, ctrl
     - start of the 256-cycle tag clear, and its progress
   * - unload_start, unload_done
     - ctrl, unload
     - unload, ctrl
     - start of the scan (pulse), and its end once the last entry is
       accepted by the packer (pulse)
   * - ent_valid, ent_ready, ent_class[2:0], ent_region[39:0],
       ent_map[127:0]
     - unload
     - pack
     - entry stream
   * - save_base[45:0]
     - ctrl
     - mem_if
     - the save area of the running save
   * - flush_start
     - ctrl
     - pack
     - write partial records and the descriptor (pulse)
   * - save_done
     - mem_if
     - ctrl
     - the descriptor's write is acknowledged and nothing is outstanding
       (pulse)
   * - resume_start, resume_base[45:0]
     - ctrl
     - mem_if (both), rbuf (resume_start)
     - a resume begins (pulse), and its save area
   * - cancel
     - ctrl
     - mem_if, rbuf, expand, pf_port
     - the running resume is cancelled (pulse)
   * - rd_idle
     - mem_if
     - ctrl
     - no read response outstanding, none to be dropped
   * - rec_valid, rec_ready, rec_last, rec_data[255:0]
     - rbuf
     - expand
     - record beats in expansion order
   * - resume_fed
     - mem_if
     - ctrl
     - every record of the resume has been passed to the expander (level)
   * - expand_idle
     - expand
     - ctrl
     - no record or line held in the expander
   * - pf_idle
     - pf_port
     - ctrl
     - no request staged or on the port
   * - lines_q[1:0] and the other count pulses
     - units
     - csr
     - counter increments

The test inputs (test_mode to every clock gate) and the configuration fields
of the registers (doc/interface.rst) are further inputs. Inside each group of
units the signals are local: the intake and coalescer exchange the lines in
the intake register and the free-slot counts; the coalescer drives the
table's read, compare and write stages; the unloader reaches the macros
through the table's scan port; the packer, write buffer and link interface
pass rows and beats; the link interface tells the read buffer which class is
being expanded; and the expander, pacer and prefetch port exchange the lines
wanted, the lines allowed and the lanes free. The control passes saving,
resuming and clearing levels and the LAST_* counts to the registers, and the
AXI4-Lite slave and the registers share the request and acknowledge pair.

Floorplan
---------

The floorplan follows the data flow from north to south and west to east.

- The west strip of width W/20 holds standard cells only, and no pin but the
  west edge's.
- The AXI4-Lite slave, the registers, counters and reset synchronizers lie
  next to the west edge.
- The table has four way columns, each a tag macro above its map macro, 126
  um tall. The columns are mirrored in pairs so that every macro's pin edge
  faces a spine of logic: way 0 (MY), spine A, way 1 (R0), way 2 (MY), spine B,
  way 3 (R0). Each spine holds its two ways' compare and merge logic. Only the
  hit and victim selects and the unloader's selected map cross between spines.
- The intake band runs above the columns, under the walk\_ pins.
- The write and read buffers sit at the north edge under the mem\_ pins, with
  the unloader and packer below the write buffer, and the expander, pacer and
  prefetch port registers under the buffers toward the east edge, beside the
  pf\_ pins. The mem_req\_ pins lie above the link channel west of the write
  buffer, and the mem_rsp\_ and pace\_ pins above the channel east of the read
  buffer, on every M5 track there.
- cmd\_, clk, rst_n and the test pins are on the south edge, east of the strip.

Sizes
~~~~~

The macros take 11,539 um2 (four 16.72 x 42.0, four 16.72 x 84.0 and two
33.25 x 46.8). The width W is a multiple of 8.64 um, so that the strip W/20 is
a whole number of 0.054 um sites and 0.048 um M5 tracks, and the height W/1.6
falls on the row grid. Utilization counts standard cells, taps and macros
over the core. A0 is sized to at most 50% at RTL freeze on the placed, scan-inserted
netlist, and held to 53.2% (0.95 x 56%) after the tree and repair, so that
B0, with 95% of A0's core, stays at or below 56%. The first outline was
259.2 x 162.0 um, on which the six-class netlist placed at 40.2%. At 233.28
um it placed at 51.0%, so the width is rounded up to 241.92 um: A0 is
241.92 x 151.2 um with a strip of 12.096 um and places at 47.7%, and B0 is
229.824 x 151.2 um, 1.52:1, and places at 50.2%.

The outline set at RTL freeze is a limit from then on: the die of A0 is at
most 36,579 um2 (241.92 x 151.2 um) and that of B0 at most 34,750 um2
(229.824 x 151.2 um), and sign-off judges both as goals on the die area.

The planned size is 31,000 cells at NUM_CLASSES = 6, the value that the
class-count sweep gives (30,707 logic cells after synthesis). The locked
limits set the size to twice the plan, 62,000 cells, and sign-off's size
check passes a netlist of up to 1.5 times that setting (93,000 cells), so
62,000 is the setting and not the largest size that passes. The first plan,
48,000 cells, came before the sweep and is no longer a target.

The way columns stand flush on the south core edge, with each tag macro
2.16 um above its map macro, and the buffers flush with the north core edge.
The vertical strap pitch equals the strip width, so that every strap of B0
lies at A0's chip x.

Power
~~~~~

M1 and M2 rails, M5 straps over the macros' M4 supply pins, M6 straps across
the whole core and over the macros, sparse M5 straps over standard cells, M7
straps and an M8 and M9 mesh. The block's supply pins are the M9 straps.
Signals use M1 to M7. A 126 um macro column fed on M5 only at its ends would
drop about 27%, so the M6 straps over the columns are required. Static drop
is at most 3% on each rail.

Fast grade
----------

The fast grade is this block for the CPU's faster bin, which pairs the core
with DDR5-8800. clk stays a quarter of the I/O clock, now 1.1 GHz, so the
pacer still counts whole controller cycles. Function, registers and pins are
release 1.1's, and each revision keeps its outline, so that the chip can place
either grade in the same slot. Both revisions have it, as the levels
ifr_a0_fast and ifr_b0_fast, built from one netlist.

The netlist is release 1.1's RTL synthesized again for 0.909 ns, with timing
patches (eco/fast*.patch) applied after eco/eco1.patch in name order. A timing
patch changes no function and is made for a path that a report names. It
keeps the update's read, compare and write cycles (Macros and schedule) and
the coalescer's bound assertions as released. A fix that needs another cycle
in the update changes the architecture and is reviewed before it is made.
make fast-src writes the patched copy of the sources and the fast design
file, which differs from the released one only in its clock periods, so that
the testbench and the power check run at the fast periods.

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
   * - clk
     - 0.909 ns (1.1 GHz)
     - 10 ns (100 MHz)
   * - aclk
     - 1.818 ns (550 MHz), clk divided by two in the chip, synchronous
     - 10 ns (100 MHz)

The uncertainty stays 30 ps for setup and 8 ps for hold, because jitter and
the tree's allowance do not shrink with the period. Setup is timed at SS
(0.63 V, 100 C), and hold at FF and SS, with 5% OCV. Paths between clk and
aclk are timed across the 0.909 ns edge pair with the 20 ps of port skew
added, as at 1.0 GHz (integration notes, Clocks).

Port budgets
~~~~~~~~~~~~

The budgets below are the fast grade's integration requirement. The front end
is closed at 1.1 GHz as a whole and each neighbour keeps its share of the
cycle, so every budget is the 1.0 GHz budget scaled with the period. Budgets
count from the mean clock arrival at the block's registers, and registers on
port paths are clocked within 30 ps of that mean, as in release 1.0.

.. list-table:: Port budgets in func, input and output alike
   :header-rows: 1

   * - ports
     - edge
     - fast grade (ps)
     - 1.0 GHz grade (ps)
   * - walk\_
     - north
     - 364
     - 400
   * - mem_req\_, mem_rsp\_, pace\_
     - north
     - 409
     - 450
   * - pf\_
     - east
     - 591
     - 650
   * - cmd\_
     - south
     - 455
     - 500
   * - scan_in, scan_out (chain 7 against aclk)
     - south
     - 455
     - 500
   * - s_axi\_
     - west
     - 818 of aclk's 1,818
     - 900 of 2,000

In shift every port keeps 3.0 ns in and out of the 10 ns period.

The grant (pf_l0_grant, pf_l1_grant) therefore arrives 591 ps into the cycle,
and it still selects the next request in the same cycle, because a registered
grant would halve the issue rate and double the restore time. That leaves
about 210 ps from the grant pin to the register's D input: 909 ps less the
591 ps outside, 30 ps of uncertainty, about 30 ps of setup and about 48 ps for
the capture clock against the mean arrival. The raw grant reaches a single
select level, through a buffer of its own on each lane, and the rest of the
select is prepared from flops. Hold is repaired on the branches that miss it,
not on the segment that all loads share. The run record also gives the grant
paths with the grant at the released 650 ps, which tells the chip how far the
block is from a fetch arbiter that does not speed up.

Footprint and pins
~~~~~~~~~~~~~~~~~~

Each fast level keeps the outline and die-area goal of its released revision
(A0 241.92 x 151.2 um, B0 229.824 x 151.2 um), and every pin keeps its
released coordinates, layer, edge and order. The pin check compares each
fast level with its release 1.0 level, and fast A0 with fast B0 as for
release 1.0. Macro places and the floorplan may differ from release 1.0 where
a path or congestion report gives the reason.

Floorplan
~~~~~~~~~

The fast grade keeps release 1.0's floorplan: macro places, pins, grid,
halos and the bands at the spines' feet. The paths of the fast grade gave no
reason to move a macro. After placement-stage repair the placed slack at SS
was +28.9 ps on A0 and +34.9 ps on B0, with no global-route overflow, and
the congestion estimate at placement peaked at 56% of the tracks (run r09).
The units sit where their macros and pins pull them:

- AXI4-Lite, the configuration registers and the counters sit at the west
  edge and north of way 0's tag macro, beside the s_axi\_ pins. The write
  strobes cross from aclk to the counters, and that path missed by 71 ps at
  placement in the first fast layout, before repair.
- The intake and the coalescer sit in the band north of the columns, under
  the walk\_ pins, and the table slices and the unloader in spine B between
  ways 2 and 3. The macro to compare-register paths end there, with 47 to
  80 ps of slack on A0.
- The packing buffers fill the area below the write buffer, and the memory
  interface sits along the north edge around both buffer macros, under the
  mem\_ pins.
- The read buffer's logic, the expander and the prefetch port sit in the
  east channel that the read buffer's pins face, with the port registers at
  the pf\_ pins on the east edge. The grant paths end there.
- The south-east quarter holds almost no logic, because no unit has pins or
  macros there. Only cmd\_ and test pins lie on that part of the south edge,
  and the controller that takes the commands sits in the middle of the core,
  between the table and the buffers, where most of its signals go. The spare
  sets cover that quarter only where it holds logic.

Throughput
~~~~~~~~~~

Throughput is counted in cycles and does not change. A 16,384-line footprint
restores in at most 8,400 cycles from the resume command, 7.64 us at 1.1 GHz,
with the pacer disabled and a memory latency of 100 cycles. A walk line is
written into the table within 6 cycles of being taken (Walk-to-table bound
and intake ready). A planted fault that delays the table write by one cycle
(tests/faults/table_write_late.patch) must fail the locked testbench in both
fast configurations.

Spare cells
~~~~~~~~~~~

The base layers of the fast grade carry spare cells for metal-only fixes.
They make up about 1% of the logic cells: gates of the kinds that the release
1.1 patch used, and scan flops. They are spread over the whole core, so that
no logic cell is far from a set, and are placed after global placement. Every
input is tied, so a fix connects them by metal and vias alone. The floorplan
check counts them and measures their spread.

A set holds 13 RVT cells (two INVx1, NAND2x1, NOR2x1, NOR3x1, AND2x2, OR2x2,
AO21x1, OA21x2, AO22x1, AO32x1, BUFx2 and one SDFHx1) and its tie cells. The
core is divided into squares of 30.24 um, and every square that holds logic at
placement gets a set beside that logic, so no logic cell should lie further
than the square's diagonal, 42.8 um, from a set. The spare gates are
dont_touch, so that repair neither sizes nor removes them. The spare flops are
not, because the clock tree builder stops on a dont_touch flop, and they stay
off the scan chains and the clock tree with CLK, SE, SI and D tied.

.. list-table:: Spare cells (run r09, final layouts)
   :header-rows: 1

   * - revision
     - sets
     - cells
     - share of logic cells
     - farthest logic cell from a set
   * - A0
     - 34
     - 442
     - 1.15% (1.29% when placed)
     - 28.1 um
   * - B0
     - 38
     - 494
     - 1.28% (1.45% when placed)
     - 23.9 um

Sizes and power
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - fast grade
     - 1.0 GHz grade
   * - size setting of the locked limits
     - 62,000 cells, passed by the size check up to 93,000
     - the same
   * - final utilization
     - A0 at most 53.2%, B0 at most 56%, spare cells included
     - the same, without spare cells
   * - SLVT
     - at most 35% of cells
     - the same
   * - macro power at full rate
     - 2.75 mW per 256x64 macro, 4.4 mW per 256x128 or 64x256 macro
     - 2.5 and 4 mW
   * - static IR drop
     - at most 3% per rail
     - the same

A0 is held to 0.95 x 56%, as in release 1.0, because the one netlist goes
into B0's core, which is 95% of A0's. The floorplan check measures both on
the final layouts. The first synthesis for 0.909 ns gave 31,996 cells (8,657
registers), against 30,707 cells for release 1.0's first synthesis. The macro
powers are the requirement's, scaled with the clock. The fast grade is
expected to use more SLVT than release 1.0, and the Vt mix and the power at
SS are reported for each level.

Compact derivative S0
---------------------

The CPU's next derivative gives the engine a smaller slot. Release 1.4 lays
release 1.3's synthesized netlist out unchanged in an outline about 24%
smaller, as the level ifr_s0. That netlist is the fast grade's sources with
eco/eco2.patch, 31,752 cells, clocked at 0.909 ns (clk) and 1.818 ns (aclk).
S0 is one revision without a west strip, because the derivative has no
predictor strip. Function, registers, ID.version 2, ports and clocks are release 1.3's,
and the bench of release 1.3 runs on S0 as it does on the release 1.3 levels.

The locked limits are the fast grade's, with a goal of at most 28,000 um2 on
the die area. All of the fast grade's targets apply to S0:

- setup at SS, and hold at FF and SS, with 30 ps and 8 ps of uncertainty and
  5% OCV
- the fast port budgets, with port registers within 30 ps of the mean clock
  arrival
- clock slew
- SLVT at most 35% of cells
- signals on M1 to M7
- static IR drop at most 3% per rail with the fast macro powers
- the restore bound of 8,400 cycles

Outline
~~~~~~~

The outline is a rectangle 1.6:1 wide. We write W = 0.432k um and
H = 0.27k um. W is then a whole number of sites (0.054 um) and M5 tracks
(0.048 um), H a whole number of rows (0.27 um), and the ratio is 1.6:1 for
any k. k = 489 gives 211.248 x 132.03 um, 27,891.1 um2, and is the largest k
within the goal, since k = 490 gives 28,005 um2.

The flow's core rule keeps 0.108 um on each side, starts with a row at the
bottom, and puts the core top on the 2.16 um grid where rows and M4 tracks
meet. At k = 489 the core is 211.032 x 131.49 um (x from 0.108 to 211.14 um,
y from 0.27 to 131.76 um), 27,748.6 um2.

A smaller outline is taken only if its placement-stage estimates stay within
what fast A0 met at the same stage. A stacked way column (tag macro 42 um and
map macro 84 um tall) needs a core top of at least 128.45 um, and k = 481 is
the smallest k that gives one (207.792 x 129.87 um, 26,986 um2, core top at
129.6 um). A trial of the stacked arrangement at k = 481 (make s0-place-s0
S0_SCALE=481) fell outside fast A0's estimates on every figure but the peak
pin density:

.. list-table:: Placement-stage estimates of the k = 481 trial (run r14)
   :header-rows: 1

   * - estimate at placement
     - S0 at k = 481, stacked
     - fast A0
   * - wire density, peak
     - 61.6%
     - 56.8%
   * - pin density, peak
     - 29.8 pins/um2
     - 31.1 pins/um2
   * - pin density, mean
     - 8.60 pins/um2
     - 5.56 pins/um2
   * - global-route overflow
     - one track on M4, two on M6
     - none
   * - grant path slack at SS
     - +101.3 ps
     - +103.0 ps
   * - table read and merge slack at SS
     - +113.9 ps
     - +117.7 ps

The smaller outline is therefore not taken, and k = 489 stands. S0 at
k = 489 is itself above fast A0 on the peak wire density (65.2%) and the mean
pin density (8.16 pins/um2), as any outline this much smaller must be, and it
routes with no overflow. The row
arrangement (below) fits only at k = 489 in any case, because a buffer above
a map macro needs 130.8 um of core height.

Floorplan
~~~~~~~~~

The chosen arrangement, called stacked, keeps the base's way columns and
spines and moves the buffers east of the table. From west to east the core
holds:

- a west band of 15.66 um for the AXI4-Lite slave, the configuration
  registers and counters, and the reset synchronizers
- the four way columns, mirrored in pairs about two spines of 16.2 um as in
  the base, with a gap of 1.08 um between ways 1 and 2
- a link channel of 25.92 um (x from 116.08 to 142.02 um), facing the write
  buffer's pins
- one column holding both buffers
- an east channel of 35.87 um for the read buffer's logic, the expander and
  the prefetch port

.. list-table:: Macro places of the stacked arrangement (lower left corner)
   :header-rows: 1

   * - macro
     - orientation
     - x (um)
     - y (um)
   * - way 0 tag and map
     - MY
     - 15.66
     - tag 89.76, map 0.288
   * - way 1 tag and map
     - R0
     - 48.6
     - tag 89.76, map 0.288
   * - way 2 tag and map
     - MY
     - 66.42
     - tag 89.76, map 0.288
   * - way 3 tag and map
     - R0
     - 99.36
     - tag 89.76, map 0.288
   * - write buffer
     - R0
     - 142.02
     - 84.96
   * - read buffer
     - MY
     - 142.02
     - 36.0

The map macros stand flush with the south core edge and the tag macros flush
with the north core edge (y 89.76 to 131.76 um), which leaves 5.47 um between
the tag and the map of each way. With the columns flush south, a tag macro
would end 3.3 um below the north edge, and the rows there would be too narrow
for taps. The floorplan check requires a macro edge to be flush with a core
edge or at least 14 um from it.

The write buffer stands flush north with its pins facing west towards the
link channel. The read buffer stands under it with its pins facing east
towards the east channel. Every macro pin edge thus faces the logic that
reads it. The data flow is the base's. Walk and link pins are on the north
edge, pf\_ on the east edge beside the expander, AXI4-Lite on the west edge,
and the commands, clock, resets and test pins on the south edge. Soft
cell-free bands lie at the foot of each spine as in the base.

The other arrangement, called row, lines the macros up along the south edge.
From west to east the row holds map 0, a channel, tag 0 and tag 1 back to
back, a channel, maps 1 and 2, a channel, tags 2 and 3, a channel, and map 3.
The channels are 18.468 um wide, the end maps stand flush with the west and
east core edges, and both buffers stand MY and flush north above the tag
pairs. It was also taken through placement, and make builds it with
S0_ARRANGEMENT=row in build/s0_row.

.. list-table:: Placement-stage comparison of the arrangements (run r14)
   :header-rows: 1

   * - estimate at placement
     - stacked
     - row
   * - global-route wire
     - 411 mm
     - 448 mm
   * - M4 usage
     - 23.8%
     - 31.3%
   * - M6 usage
     - 24.5%
     - 31.9%
   * - global-route overflow
     - none
     - two tracks each on M2, M4 and M6
   * - wire density, peak
     - 65.2%
     - 57.0%
   * - farthest logic cell from a spare set
     - 21.7 um
     - 45.8 um, over the 36.7 um bound
   * - worst placed slack at SS
     - +31.0 ps
     - +41.3 ps

We chose the stacked arrangement. It needs less wire and less of M4 and M6,
has no global-route overflow, and keeps the base's spine structure. The row
arrangement left three of its four way channels almost empty and crowded the
logic into the band above the row, which put a logic cell 45.8 um from the
nearest spare set, and it confines all 75 south pins to the channels. It was
ahead on the worst placed slack and on the peak wire density, and the run
record lists its path groups.

Utilization
~~~~~~~~~~~

The floorplan check reports utilization as standard cells, taps, spare cells
and macros over the core. S0 is at 62.5% placed and 64.0% final (run r14).
The base's rules of 50%, 53.2% and 56% belong to the base outline and do not
apply to S0.

Pins
~~~~

Every port keeps its fast-grade edge and its place in that edge's order, so
that the chip wires the derivative as it wires the base. North and south pins are
on M5, east and west pins on M4. The flow reads each edge's order from the
fast A0 floorplan and places each group over the span of the logic it feeds,
on every other track and clear of the M5 straps. No north pin stands over a
macro that is flush with the north edge, because the macro grid's M5 straps
reach the edge there. A span below therefore gives the first and last pin of
a group, not a run of pins without gaps.

.. list-table:: Pin spans (run r14)
   :header-rows: 1

   * - pins
     - edge
     - span (um)
     - over
   * - walk\_
     - north
     - 33.0 to 92.5
     - spines A and B
   * - mem_req\_
     - north
     - 92.6 to 141.5
     - spine B and the link channel
   * - mem_rsp\_, pace\_
     - north
     - 175.8 to 210.1
     - the east channel
   * - pf\_
     - east
     - 50.2 to 59.5
     - beside the read buffer
   * - s_axi\_, aclk, aresetn
     - west
     - 1.1 to 130.9
     - the whole west edge
   * - cmd\_
     - south
     - 117.5 to 175.3
     - the link channel and the buffer column
   * - clk, rst_n, scan_en, test_mode
     - south
     - 90.9 to 91.1
     - spine B
   * - scan_in, scan_out
     - south
     - one pair for each chain
     - that chain's share of the core

make s0-pin-check compares each edge's order with the final layout of
ifr_a0_fast. make s0-pin-check-planted shows the check failing on a copy of
the S0 layout with walk_l1i_addr[0] and walk_l1i_addr[1] swapped.

Power grid and spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid keeps the base's layers. M1 and M2 carry the rails, M5 and M7 the
straps, and M6 straps run across the whole core, the macros included. M8 and
M9 form the mesh, and the block's supply pins are on M9. Signals use M1 to M7.
The vertical M5, M7 and M9 straps are pitched at 10.368 um (192 sites, 216 M5
tracks) instead of the base's 12.096 um, because about the same power flows
through a core a quarter smaller.

The spare sets are the fast grade's, 13 cells of the same kinds (Fast grade,
Spare cells). Their squares are 25.92 um, 12 steps of the grid where rows and
M4 tracks meet, instead of 30.24 um. This keeps a margin on the 1% share in a
core that is half macro. The farthest logic cell is bound by the square's
diagonal, 36.7 um, where the fast grade's rule allows 42.8 um.

.. list-table:: Spare cells of S0 (run r14)
   :header-rows: 1

   * - layout
     - sets
     - cells
     - share of logic cells
     - farthest logic cell from a set
   * - placed
     - 47
     - 611
     - 1.79%
     - 21.7 um
   * - final
     - 47
     - 611
     - 1.58% of 38,674
     - 24.9 um

Checks
~~~~~~

The project's checks run on S0 as on the fast levels:

.. list-table::
   :header-rows: 1

   * - check
     - make target
   * - floorplan check with spares and utilization, placed layout
     - s0-fp-check-s0
   * - floorplan check with spares and utilization, final layout
     - s0-fp-check-final-s0
   * - pin order against fast A0
     - s0-pin-check
   * - pin order on a copy with two pins swapped, which must fail
     - s0-pin-check-planted
   * - clock report
     - s0-clock-report-s0
   * - scan shift simulation through all chains
     - s0-scan-shift-s0
   * - Vt mix
     - s0-vt-mix
   * - grant report
     - s0-grant-report-s0
   * - equivalence of the stitched netlist with release 1.3's RTL
     - s0-equiv
   * - DRC draws
     - drc-draws-s0

The four-state check simulates the RTL, which S0 shares with release 1.3.
The release 1.3 run of that check (eco2-xcheck) therefore stands for S0.
Sign-off runs with make signoff-s0, and its figures are in run r14. The
release run of all nine levels (run r15) gave the same figures.

Power-recovered stepping LP
---------------------------

A 128-core chip carries 128 engines, so the fast grade's 76.5 mW (A0) and
76.2 mW (B0) on the workload weigh on the chip's budget. The stepping LP
(release 1.5) draws at most 75% of that in the same slots: 57.3 mW on A0 and
57.2 mW on B0, on the same measurement as every earlier release (the bench's
workload run at the default corner, with no power window). Function,
registers, ID.version 2, ports and clocks are release 1.3's. Both revisions
have it, as the levels ifr_a0_lp and ifr_b0_lp, from one netlist in the fast
grade's outlines, and every pin lies where ifr_a0_fast and ifr_b0_fast have
it, so the chip changes nothing.

The netlist is release 1.3's sources (eco/eco1.patch, eco/fast1.patch,
eco/eco2.patch) with eco/lp1.patch on top, synthesized by the fast grade's
script for 0.909 ns. The patch changes clocking only. make lp-src writes the
patched copy and its design file, which differs from release 1.3's only in
its files, so the locked bench of release 1.3 runs on it unchanged.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Of release 1.3's 76.5 mW on A0, the limits add 37.4 mW of full-rate macro
power whatever the engine does. The macros' views charge 1.345 pJ on every
clock edge whether the macro is selected or not, which is 29.6 mW for the
ten macros on a free-running clock. The logic takes 8.1 mW, of which 4.6 mW
is flops, mostly their clock pins, and 2.7 mW the clock tree. On the
workload each tag and map macro is selected on 34% to 36% of the cycles, the
write buffer on 4.6% and the read buffer on 0.4%. Six 256-bit registers of
the memory interface and the read buffer take 2.0 mW together and are
clocked on every cycle, although they load on few. The breakdown is in run
r16.

Macro clock gates
~~~~~~~~~~~~~~~~~

Each of the ten macros takes its clock through its own integrated clock gate
(ICGx1) in its wrapper. The gate's enable is the macro's select (ce), so a
macro is clocked on exactly the edges that select it and no access is lost.
The select comes from flops through a few levels of logic, and the gates'
checks at SS keep at least 142 ps of slack on the final layouts (run r16).
An assertion at each gate (a_select_clocked) checks in every bench run that
a select opens the gate on the same edge.
test_mode opens every gate, as it opens the existing ones, so scan shift and
capture see free-running macro clocks.

A gated macro keeps rd_out from its last read, as the macro model does with
the select low. The design reads rd_out only in the cycle after a read, so
nothing reads the held data.

Register clock gates
~~~~~~~~~~~~~~~~~~~~

Register gates go on the wide registers that the power breakdown shows
clocked on cycles that do not load them. Each enable comes from flops, and
every cycle that loads the register implies it. No enable contains a
prefetch grant or the intake's address compares, whose late arrival would
fail the gate's check.

.. list-table:: Register clock gates of eco/lp1.patch
   :header-rows: 1

   * - gate
     - registers
     - enable
   * - u_mem_if.u_stage_gate
     - stage_data (256), stage_beat
     - landing, the load itself
   * - u_mem_if.u_fill_gate
     - fill_data (256), fill_class, fill_last
     - queue1_valid or reading
   * - u_mem_if.u_queue1_gate
     - queue1_data (256), queue1_class, queue1_last
     - reading
   * - u_rbuf.u_spare_gate
     - spare_data (256), spare_last
     - landing or fill_valid

An enable that is not the load itself is proved to hold on every load in
every state (make lp-gate-proof), with every register of the unit cut free,
and an assertion in the RTL checks the same in every bench run. The two
other wide registers of the breakdown, mem_req_data and rec_data, load on
nearly every cycle in which the link or the read buffer is idle, so no
exact gate with a flop enable would save anything there. The prefetch port's
grant-steered registers stay ungated (review row LP-3).

Clock tree
~~~~~~~~~~

Each macro's gate comes off the tree with its macro before the tree is
built. After it, the gate is hung on the tree net from which the macro still
sees the registers' mean arrival less the 20 ps lead at SS, with the
macro's BUFx12f kept after the gate, because the gate cells cannot drive the
25 fF clock pin at the slew limit. The gate and the buffer stand together,
beside the tree net or beside the macro, whichever comes closer to the aim
with a sharp edge. The flow switches this on from the stepping's settings
(flow/lp.tcl), so no earlier level changes.

Layout
~~~~~~

The LP levels keep the fast grade's floorplan, grid, spare cells and repair,
with three changes, each switched on by the stepping's settings after a
report showed the need:

- A0's spine foot band is 6.48 um tall instead of 2.16 um, after global
  routing of the first LP layout left one track over on four gcells at the
  south end of the spine between ways 2 and 3.
- One grant select of the LP netlist came out of synthesis as an AND2 into an
  AO21, two levels of logic behind the grant. The flow merges such a pair
  into one AO22 before placement.
- The grant hold repair holds the buffers on shared grant segments as well
  as their nets, and takes out a hold buffer that still drives a shared
  segment before it runs again.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - make target
   * - release 1.3's bench on the LP sources at 0.909 ns
     - lp-bench
   * - macro gate assertion failing on a planted enable
     - lp-gate-assertion-planted
   * - register gate enables proved, and the proof failing on narrowed ones
     - lp-gate-proof, lp-gate-proof-planted
   * - floorplan check with spares and utilization, placed and final
     - lp-fp-check-a0, lp-fp-check-final-a0 (and b0)
   * - every pin against the fast level, A0 against B0, and a moved pin
     - pin-check-a0-lp, pin-check-b0-lp, lp-pin-check, lp-pin-check-planted
   * - clock report, scan shift, grant report
     - lp-clock-report-a0, lp-scan-shift-a0, lp-grant-report-a0 (and b0)
   * - macro clocks and the paths around the macros
     - lp-macro-paths-a0 (and b0)
   * - Vt mix, four-state check
     - lp-vt-mix, lp-vt-mix-final, lp-xcheck
   * - equivalence of the stitched netlist with the LP RTL
     - lp-equiv-a0 (and b0)
   * - idle power
     - idle-power-a0-lp (and b0)
   * - DRC draws
     - drc-draws-a0_lp (and b0)

Sign-off runs with make signoff-a0-lp and signoff-b0-lp, and its figures are
in run r16.
