Mistle-EGE specification
========================

Mistle-EGE gathers compressed embedding rows from one HBM stack and hands them
to the compute array as 64-element INT8 tiles. An index names a table and a
row. The shared logic at the west end of the strip resolves each index to the
address of its row's directory entry and sends it to one of eight identical
gather slices. The slice looks the entry up in its directory cache, reads the
compressed row on its own AXI4 read port, checks and unpacks it, and sends the
tile east on its own tile link. The accelerator carries four of these
subsystems, one per stack.

We build it in ASAP7 in two levels. The slice ``ege_slice`` is hardened once
and placed eight times, ``u_slice_0`` to ``u_slice_7`` from west to east, with
no parameter override. Nothing inside it may therefore depend on its position.
The top ``ege_top`` holds the shared logic, the bus stations and the repeaters.
What is seen at the ports and registers is given in the interface
specification, and the routing of every bus that crosses a slice in the bus
plan.

.. list-table:: Targets
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Target
   * - Core clock ``clk``
     - 888 ps (1.125 GHz) at the slow corner (SS, 0.63 V, 100 C)
   * - Ring clock ``ring_clk``
     - 5 ns, asynchronous to ``clk``
   * - Clock uncertainty
     - 27 ps for setup and 8 ps for hold, in both modes
   * - Modes
     - ``func``, and ``shift`` with both clocks at 10 ns and ``scan_en`` high
   * - Throughput
     - 2,000 rows per 1,000 cycles on directory hits (``FIGURE rows_per_kcycle``)
   * - Slice
     - twice as tall as wide, 46% starting utilization, M1 to M6 with every
       third M6 track left to the top
   * - Top
     - M1 to M7 for signals, M8 and M9 for power, channels of at most 12 um
   * - Cells
     - slice about 24,000 (ceiling 48,000), top about 16,000 of shared logic
       (ceiling 32,000), all estimates
   * - SLVT share
     - at most 35% of the cells at each level
   * - Static IR drop
     - 3% per rail, of which 1.0% in the slice and 2.0% in the top

The sizing parameter ``OUTSTANDING``, the number of row fetches in flight per
slice, is 16 (``ege_pkg``). The accepted range is 16 to 32, and the reasons
for 16 are given under Sizes and margins.


Data flow
---------

It is easiest to follow one index through the design.

#. The index port registers a 128-bit beat that carries up to two indices.
#. Steering gives index n, counting valid lanes from reset, to slice n mod 8,
   and takes the beat only when every slice it needs holds a credit.
#. In the same cycle each index reads its table (directory base, row base,
   row count, enable). The next two stages form the directory entry address,
   directory base plus four times the row, and a bad flag for a disabled table
   or a row at or beyond the row count.
#. The request travels east on the request bus, one register per slice, until
   its hop count is zero. The slice puts it in its eight-entry request FIFO and
   returns the credit when the lookup takes it.
#. The lookup reads the directory entries of rows r and r+1 from the directory
   cache, filling the line from memory on a miss, and forms the row's address
   and length.
#. The fetch unit checks the length, reserves a slot and staging space for the
   row and sends one read burst. The read data lands in the staging buffer.
#. The decompressor reads the row from staging, checks its CRC and unpacks its
   four blocks into four tile beats.
#. The tile leaves on the slice's tile link, through the top's stations to the
   east edge.

On directory hits every slice handles one row every 4 cycles. The compute
array gets the stream back in index order by reading the eight tile links in
turn.


Slice
-----

Lookup
~~~~~~

The directory cache is two-way with 32 sets of 64-byte lines, 16 directory
entries a line. A line is tagged by its directory address. The 64 tags, their
valid bits and one replacement bit per set are flops, and the lines are held
in the two 256x64 SRAMs (``fakeram_256x64``). Bank 0 holds the even 64-bit
words of every line and bank 1 the odd words. The entries of rows r and r+1
are then either in one word or in two words of different banks, and one cycle
reads both.

=============  =====================
Field          Bits of ``dir_addr``
=============  =====================
tag            [39:11]
set            [10:6]
64-bit word w  [5:3]
entry half     [2]
=============  =====================

The SRAM address is {way, set, w[2:1]} and the bank is w[0]. When
``dir_addr[2]`` is 0 both entries sit in word w. When it is 1, entry r is the
upper half of word w and entry r+1 the lower half of word w+1. For w = 7
(``dir_addr[5:2]`` = 15) that next word is the first word of the next line,
and the row straddles two lines.

A lookup passes these registers:

======================  ======================================================
Register                Work done before it
======================  ======================================================
request                 taken from the request FIFO
tag compare             both ways of the set, and the fill entries in flight
                        on the set
decision                hit, join of a fill in flight, or a new fill
lookup queue            eight entries in request order
SRAM read               the head's way and word pair in one or both banks
SRAM output             \-
offset                  entries r and r+1 selected, bits 7:0 of the add and
                        the subtract
row                     bits 39:8 of the row address (row base plus
                        offset[r]) and 31:8 of the length (offset[r+1] minus
                        offset[r], modulo 2^32)
======================  ======================================================

A lookup spends one cycle in compare and one in decision, so the lookup starts
one request every 2 cycles. On hits this gives 2.10 to 2.15 cycles per row in
the lookup's unit testbench, twice the rate that the slice needs. On a hit the
fetch unit takes the row 8 clock edges after the lookup took the request. The
add and the subtract are split at bit 8 so that the entry select is followed by
a short carry chain only, which costs one cycle of latency and no rate.

A miss takes one of four fill entries and reads the line as one 64-byte burst.
Beat j carries words 2j and 2j+1 and writes one word into each bank. The
victim's valid bit is cleared and the new tag written when the fill is
allocated, and the valid bit is set with the last beat when no beat had an
error. A later lookup of the same line finds the tag with a fill pending on
its way and joins that fill. The missing
lookup is decided once. It waits in the lookup queue with its way and fill
entry and is released when that fill ends, without a second tag compare. The
queue reads the SRAM in request order, and a hit behind a waiting miss waits
too. Both SRAMs are single-port. A fill beat writes both banks in its cycle and
stalls the queue head only if the head needs to read in that cycle.

Directory cache rules
~~~~~~~~~~~~~~~~~~~~~

These rules decide every case where lookups, fills and invalidates meet in one
slice.

* A way is held from a lookup's decision until its SRAM read, and a fill's own
  lookup holds the fill's way until the fill ends. A miss takes a way that no
  lookup holds. If both are free it takes an invalid way first (way 0 before
  way 1), else the set's less recently used way. A hit and a new fill make
  their way the more recently used, and a join changes nothing. If no way is
  free, no fill entry is free or the lookup queue is full, the lookup is
  compared again in the next cycle and everything behind it waits.
* A hit and a fill in one set proceed together, the hit on the other way.
* A lookup that finds its line's fill in flight at its decision joins that
  fill and sends no second one, also when the decision falls in the cycle of
  the fill's last beat. If the fill ended between its compare and its
  decision, the lookup is compared again. At most one fill of a line is in
  flight in a slice.
* A fill that returns an error on any beat is not installed. Every lookup that
  joined it leaves in its turn with the fill error set (address and length 0)
  and gives a poisoned tile. The waiting lookups are not retried, and a later
  lookup of the line misses and reads it again.
* A straddling row is looked up twice, once for each line, and each part may
  hit, join or miss on its own. The second line is the next line address (set
  plus one, and tag plus one after set 31). The row fails if either line's
  fill fails.
* A request marked bad skips the tag compare, the fill and the replacement
  update. It only keeps its place, so that its poisoned tile leaves in turn.
* An invalidate stops new lookups from the cycle of its request. The valid
  bits are cleared in the first cycle in which the tag stage and the lookup
  queue are empty, which also means that no fill is in flight. A request taken
  in or after the cycle of the invalidate sees the cleared cache. Rows already
  past their SRAM read are not waited for, and the replacement bits are not
  cleared. The lookup's invalidate pending flag is set from the cycle after
  the request until the cycle after the clear, and a second invalidate while it
  is set merges with the first.
* A core reset clears every tag, valid bit, fill entry and queue entry on one
  edge. Fills in flight are abandoned, which relies on the AXI interconnect
  being reset with the core.

These rules are model-checked in Murphi, and ``make model`` runs the models
outside CI. ``formal/murphi/dir_messages.m`` models the messages between
lookups, fill entries, memory and the invalidate, and treats a message that a
state does not expect as an error. ``formal/murphi/lookup_pipeline.m`` models
the lookup pipeline cycle by cycle with its tag, fill and queue tables. Both
check ownership of each way, the data that each lookup returns, request order
and deadlock, and variants without the way rule and without the wake-up of a
joining lookup must fail. The cycle model follows the RTL register by
register: the two-cycle tag stage, pinned ways in the lookup queue, head-only
SRAM reads and the fill-beat stall. It runs as two cuts, one set with bad
requests and invalidates (972,792 states) and two sets with a straddling row
(792,737 states), because one model with both did not finish in five minutes.
A third variant without the hold of new lookups during an invalidate must fail
too. What each model leaves out is listed in "Directory cache
models", section "What the models leave out".

Fetch
~~~~~

The length stage holds each row descriptor in three registers. The first
flags a row whose length is below 16 or above 72 bytes (an unsigned 32-bit
compare, which also catches an empty or negative length), a request marked bad
and a lookup whose directory fill failed, and counts the row's beats. The
second decides whether the row crosses a 4 KiB boundary and sizes both bursts,
and the third offers the plan for allocation. A flagged row sends no read,
reserves no staging beats and enters the row queue with a beat count of 0, so
it keeps its place in order.

Every other row takes the lowest free of the ``OUTSTANDING`` slots and reserves
its staging beats in the same cycle, before its read is sent, so that the slice
can accept every read beat and never lowers ``axi_rready`` after reset. At most
one row is allocated every 2 cycles. A row of length L that starts at byte s of
a 16-byte beat needs ceil((s + L)/16) beats, at most six. It is read as one
INCR burst of 16-byte beats with the slot number as its ID. A row that crosses
a 4 KiB boundary is split into two bursts with the same ID, which the memory
returns in order. A two-entry address queue with a registered ready feeds the
AR port and takes line fills (IDs 32 to 35) ahead of rows, so a fill may go
between the two bursts of a split row.

R beats are registered at the pins. A beat with ID 32 to 35 goes to the lookup.
A beat for a busy slot is written to staging at that slot's next beat, and the
slot frees when its beat count is reached, whatever ``rlast`` says. A beat with
any other ID (16 to 31 and 36 to 63) or for a free slot is dropped.

Staging
~~~~~~~

The two 128x64 1R1W register files (``fakeregfile_128x64``) stand side by side
as one store of 128 beats of 128 bits. It is used as a ring, allocated in
request order and freed in order. Each beat has a written flag and an error
flag. A beat is freed in the cycle after the decompressor reads it, not when
the tile leaves.

Decompressor
~~~~~~~~~~~~

Rows are taken from the row queue (16 entries) in request order into a
two-entry row buffer. The unit reads one staging beat a cycle, one cycle ahead
of use, and keeps a window of four beats (512 bits) aligned to the row's start.
It reads the header first. Since the header gives all four block widths, the
four block offsets (4 + 2(w0 + ... + w(b-1)) bytes) are known before the first
block, and the bit pointer then advances by 16w bits a cycle as one block a
cycle is unpacked into a 128-bit tile beat. The window must be four beats wide.
With two beats a row with widths (7,7,7,7) loses a cycle at the row boundary,
and with three beats some 50-byte rows still do.

The CRC is checked 16 bytes a cycle as the row streams through. We run the
Ethernet CRC over the whole row including its stored CRC, so a good row leaves
the register at the residue 0xDEBB20E3. This is the residue that "Byte-wide
CRC-32 generator" checks for (its ``residue`` constant and the ``Gen_CRC_OK``
process). Bytes of the first and last beat that lie outside the row enter as
zeros. A row starting at byte s begins from a start value that is all ones run
backwards over s zero bytes, so the register holds all ones just as the row's
first byte enters. The p zero bytes after the row's end are absorbed by
comparing with the residue run forwards over p zero bytes. Both are 16-entry
constant tables computed from the serial LFSR. The beat update of 32 state bits
and 128 data bits is an XOR matrix in which each output bit is the XOR of the
inputs whose unit vector sets it after 128 serial steps, as "Parallel CRC
update generator" derives it (the part that passes the data vector through the
CRC polynomial).

The verdict is known only after the row's last beat, when three tile beats
have already left, so the poison flag travels with the last beat. We schedule
block 3 after the row's CRC update, so the last beat never waits for the
verdict.

=======================================================  ==================
Case                                                     Cycles
=======================================================  ==================
rows of 64 bytes or less on 16-byte boundaries, any      4 per row
widths, back to back
last staging read of a row to its ``tile_last``, at      5
full rate
single 64-byte aligned row, row queue handshake to the   7
first tile beat
same row, to ``tile_last``                               10
=======================================================  ==================

Tile output
~~~~~~~~~~~

A tile is four beats on the tile link, one block a beat, with the scale on
every beat and ``tile_last`` on the fourth. ``tile_poison`` is valid with
``tile_last`` only. It is set for an AXI error on the row or on its directory
line, a CRC mismatch, a length outside 16 to 72 bytes or different from
8 + 2(w0 + w1 + w2 + w3), a row at or beyond the table's row count, and a
disabled table. A poisoned tile is still sent, one per index, and the order
never breaks.


Top
---

Index port
~~~~~~~~~~

The index port registers ``idx_data`` every cycle. A beat that was offered
while ``idx_ready`` was high and that steering cannot take at once moves into
a two-entry queue. ``idx_ready`` comes from a flop and counts the beat that may
already be in the port register, so a stream without stalls passes at one
beat a cycle. It does not look at the credits. After a core reset it is high
from the third rising ``clk`` edge, and up to two beats are then taken and wait
in the port until the first credits come back.

The head of the stream is the oldest queue entry, or the port register when
the queue is empty. Its two table fields also have a register of their own
(``head_table_q``), loaded with the fields of the next cycle's head. Without a
take the head stays, or becomes ``idx_data`` if there was none. With a take it
becomes the second queue entry, the beat in the port register when one entry
was queued and a beat arrived, or else ``idx_data``. ``head_take`` comes late
from the credit check and ``idx_data`` late from the port, so both enter only
at the last gate in front of the register. The
register holds the same value as the head's fields in every cycle and is
cleared with them in reset, so nothing changes at the ports, and the
resolution pipeline keeps its length.

The register takes the head select off the table read, which runs the table
fields into more than 1,800 mux selects. That path had no margin in run
``top_r10`` (-24.8 ps at the slow corner after the routed ECO), with about 210
ps of its 840 ps in the head select and the buffers in front of it. In the
flow's synthesis, timed at the slow corner with ideal clocks and no wires, the
path's logic falls from 505 ps to 350 ps.

Steering and credits
~~~~~~~~~~~~~~~~~~~~

Index n goes to slice n mod 8, with n counted over valid lanes from reset and
lane 0 first. At full rate every slice then receives one request every 4
cycles. The top keeps one counter of eight credits per slice, one for each
entry of the slice's request FIFO. A beat is taken only when the target slice
of each of its valid lanes holds a credit, and then both lanes are steered in
the same cycle. A beat with no valid lane is taken and has no effect. The
counters start at zero after a core reset and the index count restarts at 0.
Each slice returns its eight credits once it is out of reset, so no request
reaches a slice in reset.

Tables and resolve
~~~~~~~~~~~~~~~~~~

Sixteen tables each hold a 40-bit directory base, a 40-bit row base, a 32-bit
row count and an enable bit in the core domain (``u_tables``). Each table field
loads through its own write enable and is cleared by a core reset. An
index reads its table in the cycle in which it is steered, so a ring write,
which lands in one ``clk`` cycle, is seen by every index steered after that
cycle. The next two stages form ``dir_addr`` = directory base + 4 x row (40
bits) and the bad flag (table disabled, or row at or beyond the row count) in
two halves, low half first, so that no stage holds more than a 20-bit add or a
16-bit compare. The second stage drives the request bus into slice 0.

Request broadcast
~~~~~~~~~~~~~~~~~

The request bus runs through the slices from west to east with one register
stage in each slice. Each of its two lanes carries a request with a 3-bit hop
count, set by the top to the target slice number. A slice takes the lane whose
hop count is zero, clears its valid bit on the way out and passes the other
lane on with the count lowered by one. Because the two requests of one beat go
to different slices, a slice never sees two lanes with a zero count. The credit
returns, the register ring and the scan chains run through the slices in the
same way.

Stations
~~~~~~~~

The read ports, the AR ports and the tile links are registered in the top at
the edge ports, and once more in the middle of the strip for the four slices
farther from their edge. The R stages are plain registers, because R has no
backpressure inside the strip, and an R stage passes a beat only if its
``axi_rready`` was high when the beat was offered. The AR and tile stages hold
two entries and register their ready. The bus plan gives each stage's timing.

==============================  ===========  ================================
Instances                       Area         Stage
==============================  ===========  ================================
``u_r_west_0`` to ``_7``        west block   R register, every slice
``u_ar_west_0`` to ``_7``       west block   AR two-entry stage, every slice
``u_r_mid_4`` to ``_7``         channel 3|4  second R register, slices 4 to 7
``u_ar_mid_4`` to ``_7``        channel 3|4  second AR stage, slices 4 to 7
``u_tile_mid_0`` to ``_3``      channel 4|5  second tile stage, slices 0 to 3
``u_tile_east_0`` to ``_7``     east block   tile stage, every slice
==============================  ===========  ================================

The west block also holds ``u_index_port``, ``u_steer``, ``u_resolve``,
``u_tables`` and ``u_ring_master``. Each station area has its own core reset
synchronizer (``u_core_reset`` in the west block, ``u_ch34_reset``,
``u_ch45_reset`` and ``u_east_reset``), so that no synchronous reset net runs
the length of the strip. The areas may leave reset a cycle apart, which is
harmless because nothing reaches a station before the first credits have come
back. ``u_ring_reset`` synchronizes ``ring_rst_n``.

Register ring
~~~~~~~~~~~~~

There are nine ring nodes, the master ``u_ring_master`` in the top (hop 0)
and one in each slice. Every node registers every word once, so a word leaves
the top 9 ring cycles after it entered. Frames with an opcode other than read
or write pass every node unchanged. The master holds the table registers, and a
slice node has one command register (invalidate).

A ring write reaches the core domain through a four-phase handshake while its
address and data are held stable in the ring domain. The core applies it 2.7
to 3.5 ns after the ring edge that takes the data word. The node stays busy
until the acknowledge has come back and dropped, and a write that arrives while
it is busy is dropped and sets the node's overrun flag. Writes to one node must
therefore be at least 7 ring cycles apart, header to header. In simulation of
the ring node at 24 phases of ``clk`` against ``ring_clk``, 37 ps apart, writes
7 cycles apart both landed at every phase, and writes 6 apart dropped the
second and set overrun. The top-level testbench measures the spacing again in
``+test=ring``.

The held address and data have no reset, and a ring reset clears only the
request. A write caught by a ring reset therefore lands whole or not at all.


Sizes and margins
-----------------

Throughput
~~~~~~~~~~

A 64-byte row on a 16-byte boundary is four R beats, four decompressor cycles
and four tile beats. Each slice needs exactly 4 cycles a row, and any bubble at
a row boundary loses rate. Eight slices at one row per 4 cycles give 2 rows a
cycle, which is 2,000 rows per 1,000 cycles or 2.25 billion rows per second at
1.125 GHz. The index port matches this with two indices a cycle. The lookup and
the fetch allocation each take at most one row every 2 cycles, which leaves
room for straddling rows and stalls. A longer row, or one that does
not start on a 16-byte boundary, needs a fifth beat and runs slower, and a
directory miss costs the R beats of its fill.

Outstanding fetches and staging cover
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We define the read latency L as the cycles from the AR handshake to the first
R beat of that burst, both at the slice's pins. A slot is held from its
allocation to the row's last read beat, which for a 64-byte row is L plus 8
cycles inside the slice. A staging beat is held from its reservation to the
cycle after the decompressor reads it, which for a 64-byte row is L plus 10
cycles. At one row of four beats every 4 cycles, full rate holds while

* the slots last: 4 x ``OUTSTANDING`` >= L + 8, and
* the staging beats last: 128 >= L + 10.

At ``OUTSTANDING`` = 16 the slots bind, and full rate holds up to L = 56 cycles
at the slice's pins. At the top's AXI port the AR and R stations add 2 cycles
for slices 0 to 3 and 4 for slices 4 to 7, which gives 54 and 52 cycles of read
latency at the port. At 32 the staging beats would bind instead, at L = 118
(116 and 114 at the port). The testbench run ``+test=latency`` streams 64-byte
rows at a fixed read latency and finds the largest latency that keeps full
rate, with a point inside and a point outside the bound.

Credits
~~~~~~~

The credit loop of slice 7 is the longest. A request passes the top's output
register and the stages of slices 0 to 6 (8 stages), is written into slice 7's
FIFO and popped (1 cycle), and its credit passes the credit registers of slices
7 to 0 (8 stages) and the top's counter (1 cycle), about 18 cycles in all. At
one request per 4 cycles the top needs at least ceil(18/4) = 5 credits per
slice to keep sending. Four credits would give at most 4/18 of a request a cycle
against the 1/4 needed, and since the slices take indices in turn the whole
stream would drop to about 1,780 rows per 1,000 cycles. Eight credits cover 32
cycles, which leaves 14 cycles for the lookup's own stalls (a fill beat taking
the SRAM, a straddling row) before the index stream notices. The FIFO has one
entry per credit, so it can never overflow.

Request bus width
~~~~~~~~~~~~~~~~~

Each lane carries valid (1 bit), hop (3), bad (1), ``dir_addr`` (40) and the
table's row base (40), 85 bits, and the two lanes make 170 bits. The top sends
the resolved addresses rather than the table number, so that the tables exist
once and a ring write changes them in one place. Two lanes are needed because
two indices of one beat go to two slices in the same cycle.

Latencies
~~~~~~~~~

The read port reaches slices 0 to 3 through one station register and slices 4
to 7 through two. The tile links of slices 0 to 3 pass two station registers to
the east edge and those of slices 4 to 7 one. West port to slice therefore
takes 1 or 2 cycles, slice to east port 2 or 1, and the sum is 3 for every
slice, within the 4 cycles allowed each way. The bus plan gives these per slice
with the request, credit and ring stages, and the latencies measured in
simulation. The latency from an index to its tile on a directory hit will come
from the top-level testbench.

Cells and area
~~~~~~~~~~~~~~

The slice estimate was 24,000 cells. The first synthesis in the flow at
``OUTSTANDING`` = 32 gave 38,837 cells, far above it, so we set
``OUTSTANDING`` to 16, the accepted value nearest the estimate. The flow's
synthesis at 16 gives:

===========================================================  ==========
Unit                                                         Cells
===========================================================  ==========
lookup (tags 5,900, row stage 2,614, queue 1,755, fill 884)  12,446
decompressor (window 4,650, CRC 2,597)                       13,516
fetch                                                        2,860
request FIFO                                                 1,609
row queue                                                    940
staging                                                      2,097
request tap, credit return, ring node, reset and lanes       2,982
total                                                        36,450
===========================================================  ==========

The SRAM wrappers are counted with their units. ``OUTSTANDING`` moves only the
slot table and the row queue, and the decompressor and the lookup hold three
quarters of the cells. The count also moves by about half with the synthesis
settings. A flat Yosys and ABC synthesis gives 26,388 cells at 32 and 24,890 at
16. Every figure is within the ceiling of 48,000. At the floorplan the slice
takes 5,630 um² of standard and tap cells after the scan swap, and 1,966 um²
of SRAM.

The top's estimate was 16,000 cells of shared logic. A flat Yosys and ABC
synthesis of the top with the slices as black boxes gave about 25,800 cells,
of which 9,432 were flops and 112 clock gates, and about 15,800 belonged to the
stations. The clock gates have since given way to load enables. The flow's
synthesis of the top (buffers aside) went from 33,989 cells with the gates to
37,563 with the enables. Most of the rise is in the table registers (3,840 to
10,067 cells with buffers), where each bit now has two gates in front of its
flop. One repeater per top M6 wire in every channel that it crosses,
outside its own station channel, adds about 4,400 cells with the lane
assignment of the bus plan. That makes about 30,200 against the ceiling of
32,000 and leaves about 1,800 for the clock tree, hold buffers, port buffers
and repair. The routed top of record, run ``top_r22`` (commit
``4a006ba``), has 7,216 repeaters. That is
more than estimated, because every crossing also has a repeater in the
area at each of its ends, so that its wire over the slice runs between two
fixed repeaters on its track.


Floorplan
---------

Slice outline
~~~~~~~~~~~~~

The slice is twice as tall as wide, and its height is a multiple of 8.64 um,
the least common multiple of the 0.27 um row height and three M6 tracks (0.192
um), so that the reserved tracks line up with the top's M6 grid in every
placement. One step of 8.64 um in height moves the utilization by about 4
points, as the table below shows.

At ``OUTSTANDING`` = 16 the synthesized slice takes 5,630 um² of standard and
tap cells after the scan swap. With the SRAMs (2 x 16.72 x 42.0 plus 2 x 8.36
x 33.6, 1,966 um²) the 1:2 outline nearest 46% is 90.72 um by 181.44 um (21 x
8.64 um), and the flow uses it. Run ``slice_p2`` measured 46.1% on it at the
floorplan. The next larger outline, on which the slice was first drawn at
``OUTSTANDING`` = 32, is shown for comparison.

=======================  ==================  ==================
Figure                   90.72 x 181.44 um   95.04 x 190.08 um
=======================  ==================  ==================
starting utilization     46.1%               42.1%
rows in the core         671                 703
M6 tracks                2,835               2,970
reserved M6 tracks       945                 990
lane tracks              945                 990
band between SRAM rows   105.84 um           114.48 um
=======================  ==================  ==================

The reserved tracks and lanes of the bus plan are derived at 181.44 um.

SRAM placement
~~~~~~~~~~~~~~

Every SRAM has its pins on one long vertical edge, on M4 (the west edge in R0),
and blocks M1 to M4 over its whole area. Rotating a macro would put its M4 pins
on a horizontal edge, which the horizontal M4 cannot leave. The macros are
therefore placed unrotated or mirrored (R0, MY, MX, R180). The two 256x64 banks
stand in the north corners and the two 128x64 halves in the south corners. The
west macro of each pair is mirrored (MY), and all four pin edges face the
middle of the slice. Each macro has a 2 um halo. The band between the macro
rows is the height less 42.0 and 33.6 um and holds the datapath and the
functional pins. The lookup sits west near the request and AXI pins, the
decompressor east near the tile pins.

The core starts one row (0.27 um) above the die. The power grid generator
drops the vias of a rail that lies on the die edge (PDN-0195), and in run
``slice_r1`` that cut the first row's VSS off. The staging halves still sit on
the die edge, below the core, where ``place_macro`` refuses them, so the flow
places the SRAMs in the database directly.

Reserved tracks, lanes and straps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

M6 runs east-west at a 0.064 um pitch, its first track 0.016 um above the slice
origin. Every third track counted from the origin (0, 3, 6, and so on) belongs
to the top, and the slice leaves them empty, supply wires included. The flow
removes them from the slice's M6 track grid and blocks them. Of the two tracks
that remain in each triplet, the first carries a feedthrough lane where there
is one and the second the slice's own M6 wires and straps. Lanes also cross
over the SRAMs, which leave M6 free.

The slice carries its power on M5 straps and on M6 straps of the minimum width,
0.032 um, laid on its own tracks, and those M6 straps are its supply pins. A
wider strap is not possible there. Two reserved wires are 0.192 um apart on
centre, which leaves 0.160 um between them, and any M6 wire wider than 0.032
um needs 0.072 um of spacing to its neighbours. Even the smallest wider width
would therefore take the reserved tracks on both sides (the PDK's next M6 width
is 0.160 um). A minimum-width strap keeps the normal 0.032 um spacing.

Slice abstract
~~~~~~~~~~~~~~

The top sees the slice through a LEF abstract with the pins as placed. M1 to
M5 are obstructed over the whole slice. On M6 the lane track and the strap
track of every triplet each get one minimum-width (0.032 um) obstruction, so
the reserved track between them keeps the minimum spacing of 0.032 um and
stays open to the top. One rectangle over both tracks would be a wide shape,
which needs 0.072 um of spacing and would close the reserved track as well.

The global router closes every M6 track under a macro's M6 obstruction,
whatever the obstruction's shape. Trial global routes of the top with five
different obstruction shapes all gave 830,550 of overflow, against 0 with no
M6 obstruction at all. The top is therefore routed globally over a twin
master, ``ege_slice_grt``, which has no M6 obstructions, and M6 keeps 40% of
its capacity (an adjustment of 0.60), about the reserved third over the
slices. The slices go back to ``ege_slice`` before detailed routing, and the
detailed router sees the real abstract.

Strip
~~~~~

The strip is the west block of the top (49.68 um wide), the eight slices with
11.664 um channels between them, and an east block of the top (24.624 um) for
the tile port stage. Every width is a multiple of 0.432 um, the site and M5
pitch. Slice k starts 49.68 + 102.384k um from the west edge, and the strip
is 881.712 um long and 182.25 um tall. The core starts one row (0.27 um) above
the die's south edge and ends one row below its north edge, so that no supply
rail lies on the die's edge, where the grid generator leaves the rail without
vias. The slices stand at y = 0.384 um, unrotated: two reserved-track pitches,
so that their reserved M6 tracks continue the top's M6 grid.

The west block was first 34.992 um wide, about the 35 um of the floorplan
plan. There it reached 70% utilization after the clock tree and hold repair,
and the 5 um next to the 1,800 west pins 90 to 100%. Nine tenths of the
violations that detailed routing left were in that block, most of them in its
first 9 um (run ``top_r8``). The block is therefore 14.688 um wider. Width
alone did not empty the band beside the pins (run ``top_r9``), because the
hold buffers of the inputs stand there. At the fast corner the west block is
clocked about 110 ps after the mean arrival that the port budgets count from,
so each AXI data input needs that much hold delay. The tree's hold repair
therefore may use the platform's HB delay cells, which took 12,432 BUFx2 down
to 7,113 HB4xp67 and the west block's global-route overflow from 1,942 to 266
(run ``top_r9b``).

The west block holds the shared logic and the west port stations, channel 3|4
the second R and AR stages of slices 4 to 7, channel 4|5 the second tile stage
of slices 0 to 3, and the east block the tile port stage of every slice. The
east stage alone is 2,352 flops, which would fill a 12 um channel past 55%
before its clock tree and repair, so it has a block of its own. The other
channels hold repeaters and clock buffers only.

The top routes signals on M1 to M7 in its own area and in the channels, and
over a slice only on the reserved M6 tracks. M7 over the slices carries power
straps only and is blocked for signals there.


Clocks
------

The registers on both sides of every slice boundary must be clocked within
30 ps of each other, because the request bus, credits, ring and scan run
straight from one slice's registers to the next. The slice's insertion delay
is the same in every placement, so the top's ``clk`` spine is built to give
every slice pin the same delay and to bring the top's own registers level
with the registers inside the slices.

``clk`` enters at mid-height on the west edge. A feed of one BUFx24 in each
area carries it to channel 3|4, in the middle of the strip, and from there two
chains of one BUFx24 an area run to the west and to the east block. One
buffer and about 100 um of wire make a hop, which costs about 52 to 80 ps at
the slow corner with estimated parasitics. A spine run from the pin to the
east end loses a hop at every channel (``top_cts_s`` below), and neighbouring
slices would be a hop apart. Every area is therefore brought to four hops
from channel 3|4 by a pad. An area that the chain reaches after k hops adds
a pad of 4 - k BUFx24s, placed in that area alternately 50 um above and below
mid-height. Each slice's ``clk`` pin hangs on the pad of the area west of it.
For example, slice 0's pin hangs on the chain's last buffer in the west
block, with no pad.

A pad hop up or down a channel is slower than a spine hop, and the pad wires
in channels 3|4 and 4|5 carry about twice the capacitance of the others, so
slices 1, 4 and 5 take one pad hop fewer and a BUFx4 between the pad and
the pin instead. Slice 4's pin thus hangs on three pad hops and a BUFx4
instead of four pad hops.

The top's own ``clk`` sinks of an area hang on a tap buffer (BUFx12) behind a
pad of their own. The stock clock tree builder is given only the taps and
``ring_clk`` (``clock_tree_synthesis
-clk_nets``), so it grows local trees under them and leaves the spine alone.
The slices' own trees are 190 to 253 ps long at the slow corner (the shortest
and longest clock tree path of the routed slice's view), which would leave
the top's registers early. Delay buffers (BUFx4) between the pad and the tap
make up the difference in each area with registers of the top.

==============  =============
Area            Delay buffers
==============  =============
west block      0
channel 3|4     2
channel 4|5     1
east block      2
==============  =============

The builder balances each local tree on placement estimates, and the global
routes then load some branches more. After global routing the leaf buffers of
each area are therefore resized towards the upper quartile of that area's leaf
arrivals (within 2 ps, slew at most 60 ps, two passes). On the routed top,
ahead of the slew ECO, a last trim resizes in place the buffer that drives
the pins of slices 1 to 4 and the taps of the west block and channel 3|4,
each towards a fixed shift (west block -4 ps, channel 3|4 +6 ps, slices 1
and 4 +6 ps, slices 2 and 3 -4 ps, at the slow corner). The trim takes the
buffer of any threshold voltage whose extracted arrival comes closest to the
shift.

The top has no clock gates. The data registers of the AR and tile stages and
the table registers load through an enable, a mux in front of each flop that
holds its value, so every register of the top hangs on its area's tap and
comes out of one local tree. A station's load enable drives up to 146 mux
selects (a tile stage), which synthesis and repair buffer like any other
net. The slices keep their own clock gates.

The top used to gate these registers as well (24 stations with two gates
each, and one gate per table field, 112 in all). A gate hung on its area's tap
like a register, then added its own delay and drove a tree of its own, up to
four levels deep for the 292 registers of a tile station. The gated registers
came 30 to 118 ps after the ungated ones of their area (run ``top_r9b``).
In run ``top_r10`` the top's port registers spread 79.0 ps around their mean
arrival, where 44.4 ps is allowed, and the top's registers beside each slice
boundary arrived at 755 to 995 ps against 712 to 842 ps inside the slices.
Moving the gates ahead on branches of their own brought the banks level, but
a gate clocked ahead of the registers that drive its enable takes that lead
off the enable path, and run ``top_r10`` lost 180 ps there. We therefore
removed the gates at the top rather than tune their trees.

The trial trees below were built on the placed top and timed at the slow
corner with estimated parasitics, before any repair.

==============  ==========================  ===================================  =============
Run             Tree                        ``clk`` arrival                      Setup WNS
==============  ==========================  ===================================  =============
``top_cts_a``   stock builder               the top's registers 405 to 1,310     -1,005 ps
                                            ps, setup skew 653 ps
``top_cts_s``   spine run east from the     slice pins 64 to 623 ps, 80 ps a     -503 ps
                pin                         channel
``top_cts_b4``  spine fed to channel 3|4,   slice pins 548 to 568 ps, the top's  -62 ps
                pads and delay buffers      registers 773 to 797 ps
==============  ==========================  ===================================  =============

The flow builds the tree of ``top_cts_b4``. Its worst hold slack was -95 ps
before the repair that follows the tree.

``ring_clk`` gets a plain tree to the ring nodes of the top and of every slice.
Paths between ``clk`` and ``ring_clk`` all end at a two-flop synchronizer or at
a register loaded under a synchronized handshake. They carry a maximum delay of
one core period (0.888 ns) and no hold check.


Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low and asynchronous at the pins. Every level has its own two-flop
synchronizer for each domain (the top has four for the core domain, one per
station area). A synchronizer asserts at once, so every registered output is
low from the first rising edge of its clock after the reset falls. It releases
on the second rising edge after the reset rises, and the third rising edge is
the first at which the logic runs. If the reset rises close to an edge, that
edge may not count, so the levels may leave reset one cycle apart. Functional
flops use the synchronized reset as a synchronous reset, because no ASAP7 scan
flop has an asynchronous reset. A clock gate is held open while its domain is
in reset, so that the flops behind it see clock edges, and opening it takes one
cycle of its latch.

A core reset alone clears every pipeline, credit, tag and valid bit, fill
entry, fetch slot, staging pointer, table register, station and the core side
of each ring handshake. SRAM contents are kept and never used, since the valid
bits are clear. The ring keeps forwarding frames. The ring side keeps a write's
request raised until it has seen the acknowledge, and a write whose request is
raised when the core leaves reset is applied then. A write that the core side
applied just before the reset is applied again when the reset ends if its
request is still raised then, and is otherwise cleared with the other
registers. The table therefore ends whole, at the written value or at its reset
value. The AXI interconnect must be reset with the core domain, because
outstanding reads are abandoned, and a tile cut short by the reset is not
completed.

These are the edges after ``rst_n`` rises, counted as rising ``clk`` edges at
which ``rst_n`` is high:

==================================================  ==========================
Event                                               Edge
==================================================  ==========================
logic of every level leaves reset                   3rd
``idx_ready`` high                                  from the 3rd
slice's ``axi_rready`` high at its pins             from the 3rd
``axi_rready`` high at the top's port               from the 4th (slices 0 to
                                                    3), 5th (slices 4 to 7)
slice k's first credit on slice 0's ``crd_out[k]``  after the (7 + k)th, then
                                                    one a cycle for eight
                                                    cycles
==================================================  ==========================

The top counts a credit in the cycle after it leaves slice 0's ``crd_out``.

A ring reset alone clears only the ring stages, the frame phase, the ring side
of each handshake (request, busy and overrun) and the ring side of the status
synchronizers. The tables keep their values and index traffic goes on. A write
caught in its crossing lands whole or not at all, because its held address and
data do not change. A node takes ring words from the third rising ``ring_clk``
edge after ``ring_rst_n`` rises.

The minimum lengths are:

* ``rst_n`` low for at least 16 ``clk`` cycles (14.2 ns in ``func``). One cycle
  opens the clock gates' latches and one edge clears the core flops. The ring
  side must then see the cleared acknowledge and invalidate flag through its
  two-flop synchronizers, which takes up to two ``ring_clk`` periods (10 ns,
  11.3 core cycles) before the core leaves reset. That is 13.3 cycles, and 16
  leaves a margin of about 2.7.
* ``ring_rst_n`` low for at least 4 ``ring_clk`` cycles (20 ns). One cycle
  opens the gates' latches and one edge clears the ring side. Within the third
  cycle the core side sees the request fall through its synchronizer (at most
  three core cycles, 2.7 ns) and drops its acknowledge. The fourth is margin,
  so that the ring side samples a low acknowledge as soon as it leaves reset.

Both resets together clear everything above. The ports' behaviour in and just
after reset is given in the interface specification.

In the top's constraints the assertion of ``rst_n`` must reach every
synchronizer within 888 ps and that of ``ring_rst_n`` within 5 ns, with clock
latency ignored, and removal is not timed. The input delay of the two reset
ports is set against the clock itself, with no reference pin. With a reference
pin, the 888 ps also had to cover the clock latency of the reference register,
about 780 ps once the tree was built.


Modes and scan
--------------

In ``func`` mode ``scan_en`` is low, ``clk`` runs at 888 ps and ``ring_clk`` at
5 ns. In ``shift`` mode ``scan_en`` is high, both clocks run at 10 ns, every
scan flop takes its scan input and every clock gate is held open. Both resets
are held high during shift. Both modes hold ``scan_en`` constant, so it is
timed in a third mode, ``scan_en``, with the clocks at 10 ns and the port
free. Its input delay of half the period counts from ``clk`` for the core
flops and from ``ring_clk`` for chain 7, and it must meet setup and hold at
every SE pin of the scan flops and clock gates (``make scan-en-timing``).

Scan uses eight chains, with ``scan_in[7:0]`` and ``scan_out[7:0]`` both on
the west edge. Each chain runs east through the eight slices, slice to slice
exactly as the RTL connects them, and then back west through the top's own
flops: the east block, the channel 4|5 and channel 3|4 stations and the west
block. The way back crosses the slices on reserved M6 tracks with repeaters in
the channels, like any other crossing, so each slice carries eight more
crossings. Chains 0 to 6 hold core-domain flops and chain 7 the ring-domain
flops, and no chain mixes clock domains. The flow replaces every functional
flop with a scan flop at the floorplan and stitches the chains after
placement. In the slice's RTL ``scan_in`` is unused and ``scan_out`` is tied
low. The scan ports used to sit on opposite edges, with the top's flops
stitched in between the slices, but then a slice's ``scan_in`` pin was driven
by a top flop that the RTL does not have, and the equivalence checks failed on
22 such pins. Synchronizer flops stay plain flops and off the chains, so that no
chain segment at either level ends on a synchronizer's first stage, whose value
after a capture can still be settling. Reset synchronizer flops have an
asynchronous reset and are not scanned either.


Power
-----

The slice's grid is M1 and M2 rails, M5 straps and the minimum-width M6 straps
that form its supply pins. The top's grid is M1 and M2 rails and M5 straps at
a 2.7 um pitch in its own area, M6 straps at 5.4 um, M7 straps at 5.4 um over
the slices and in its own area, M8 straps of 2.0 um at 6.12 um, and M9 straps
in pairs every 10 um, fed at bump sites on a 50 um grid with VDD and VSS
alternating (each bump column falls on a pair). Because the drops of the two
levels add, the 3% per rail is split as 1.0% in the slice, measured from its
M6 pins, and 2.0% in the top, measured from the bumps to the slice pins.

The slice's abstract writes each supply strap as pieces of 1.08 um. The IR
solver feeds a macro's current into the middle of each pin shape, and on
whole 90 um straps of minimum width that put 66 mV of drop along the straps
into the top's share, which the slice's own run does not see either. In
pieces the current enters along the strap as it does in the slice. The M5 and
M7 pitches come from the same study: with a 5.4 um M5 pitch the clock pads in
channel 4|5, whose rails run up to 2.7 um to a strap, were the worst nodes.

Each SRAM has a grid of its own, M5 straps at a 2.16 um pitch joined to the
macro's M4 rails, and the M6 straps reach them too. The core's M5 straps stop
at the SRAM halo. In run ``slice_r1`` a staging half was fed through one M5
strap of each net and dropped 2.8%, and it now has four.

The SRAM power is estimated at 4 mW per 256x64 and 3 mW per 128x64, which is
14 mW per slice and 112 mW over the eight slices. In the top's IR run each
slice instance draws the power of the slice's own sign-off run, SRAMs
included, which the ``signoff`` command takes by default for a hardened block.
In the sign-off of ``top_r22``, the top of record (commit ``4a006ba``),
that was 51.5 mW a slice, 412.2 mW of the 459.2 mW that the top's grid
carries.


Sign-off plan
-------------

Both levels go through the ``signoff`` command in ``func`` and ``shift`` mode,
the slice first. Timing of the slice and of the top is first done on each
level's own extraction. Separate extraction misses the coupling between the
top's wires on the reserved M6 tracks and the slice's own M6 wires, lanes and
straps, which lie 0.064 um away on either side. Final timing must therefore
extract the merged layout flat. Until that flat run exists, the slice is
extracted with its reserved tracks filled with wires, and the top with the
slice's M6 shapes present. Flat timing (``make flat-timing``) now extracts
both levels that way, with the slice's M5 shapes in the top as well, and
reads both netlists with those SPEFs, the slice's under every instance, at
the slow and fast corners in both modes (``runs/flat_coupling.rst``). The
merged extraction is not built.

Flat timing holds an input's budget to the mean clock arrival of every
register, the slices' own included, and times the paths through the slices'
lanes on the coupled extractions, so it reads some of the top's paths worse
than the top's own sign-off does. The top's last stage therefore applies the
edits of ``flow/ege_top/flat_eco.txt`` to the routed top after the slew ECO
and the flavor swaps (``make top-eco``): a stronger gate where a station's
ready selects its output register after a hop through the lanes, and a delay
cell after the hold cell of each ``idx_data`` bit whose flat hold at FF is
short. Each edit names its cell and the master it expects, so that on
another layout the stage stops instead of editing the wrong cell.

Because the SRAM Liberty views are typical only, every timing figure through an
SRAM is an estimate and carries a 10% derate. The project's own checks cover
what ``signoff`` does not measure:

==========================================  ================================
Check                                       Command
==========================================  ================================
utilization, outline, SRAM orientation,     ``make check-floorplan``
edges and halos, pin sides and layers,
lanes, routing layers, reserved tracks
free of straps and pins, M6 strap width,
scan flops, channel widths, slices on the
M6 grid, M7 blocked over the slices
starting utilization of the slice           ``make check-util``
SLVT share of each level and overall        ``make check-slvt``
channel widths of the top                   ``make check-channels``
empty reserved M6 tracks on the routed      ``make check-reserved``
slice, supply wires included
IR drop of both levels added per rail       ``make check-ir-sum``
scan shift through every chain of both      ``make scan-flush``
final netlists
flat timing, slow and fast corners, both    ``make flat-timing``
modes
``scan_en`` into every SE pin at the 10 ns  ``make scan-en-timing``
shift period with the port free, both
levels and flat, slow and fast corners
four-state reset simulation (Icarus)        ``make fourstate``
station latency per slice                   ``make latency``
proof of the index port's head table        ``make formal``
register
==========================================  ================================

``make formal`` proves with SymbiYosys (``abc pdr``, unbounded) that in every
cycle after a core reset ``head_table_q`` equals the table fields of the head
whenever the head is valid, assuming that steering takes only a valid head.
The testbench cannot read the register, because a bench may not reach inside
the design, and sees a wrong table only in the addresses and tiles at the ports.

``make physical-checks`` runs the five checks from ``check-util`` to
``check-ir-sum``. Every check has a test target of the same name with
``-test`` added (``make physical-checks-test`` for the five), which runs it on a
failing input and passes only when the check fails as expected. ``make signoff``
builds both levels to GDS with the slice's views, runs the ``signoff`` command
at both levels and then every check in the table, the floorplan check on both
placed levels. CI runs the floorplan check on the slice at global placement,
since it places no top. A level whose database is missing fails the check.
``make signoff`` takes hours and runs outside CI.


Open figures
------------

=============================================  ================================
Figure                                         Source
=============================================  ================================
logic power of both levels                     ``+test=workload`` activity
routed results, flat timing, sign-off runs     flow and ``signoff``
scan chain lengths                             ``make scan-flush`` on the final
                                               netlists
=============================================  ================================
