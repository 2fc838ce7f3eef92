Mistle-EGE interface specification
==================================

The top ``ege_top`` takes indices on the west edge, reads compressed rows on
eight AXI4 read ports on the west edge and sends one tile per index on eight
tile links on the east edge. Its tables are written through a register ring on
``ring_clk`` that enters on the west edge and leaves on the east edge. Slice i
uses bits [i*W +: W] of every per-slice vector, where W is the width of one
slice's signal. Everything here is what a testbench sees at these ports, and
the internal slice ports are given for the slice's own checks.


Top ports
---------

The budget is the part of the cycle used outside the top, counted from the
mean clock arrival at its port registers. It is the maximum input or output
delay, and the minimum is 0 in every case. Every port is driven by a
``BUFx4_ASAP7_75t_R`` and loaded with 5 fF.

==================  =====  ===  ====  ============  ==========================
Port                Width  Dir  Edge  Clock         Budget
==================  =====  ===  ====  ============  ==========================
``clk``             1      in   west  \-            \-
``ring_clk``        1      in   west  \-            \-
``rst_n``           1      in   west  asynchronous  \-
``ring_rst_n``      1      in   west  asynchronous  \-
``idx_valid``       1      in   west  clk           480 ps
``idx_ready``       1      out  west  clk           480 ps
``idx_data``        128    in   west  clk           480 ps
``axi_arvalid``     8      out  west  clk           360 ps
``axi_arready``     8      in   west  clk           360 ps
``axi_arid``        48     out  west  clk           360 ps
``axi_araddr``      320    out  west  clk           360 ps
``axi_arlen``       64     out  west  clk           360 ps
``axi_arsize``      24     out  west  clk           constant 3'b100
``axi_arburst``     16     out  west  clk           constant 2'b01
``axi_rvalid``      8      in   west  clk           360 ps
``axi_rready``      8      out  west  clk           360 ps
``axi_rid``         48     in   west  clk           360 ps
``axi_rdata``       1024   in   west  clk           360 ps
``axi_rresp``       16     in   west  clk           360 ps
``axi_rlast``       8      in   west  clk           360 ps
``tile_valid``      8      out  east  clk           400 ps
``tile_ready``      8      in   east  clk           400 ps
``tile_data``       1024   out  east  clk           400 ps
``tile_scale``      128    out  east  clk           400 ps
``tile_poison``     8      out  east  clk           400 ps
``tile_last``       8      out  east  clk           400 ps
``ring_in_valid``   1      in   west  ring_clk      2.5 ns
``ring_in_data``    32     in   west  ring_clk      2.5 ns
``ring_out_valid``  1      out  east  ring_clk      2.5 ns
``ring_out_data``   32     out  east  ring_clk      2.5 ns
``scan_en``         1      in   west  clk           half the period
``scan_in``         8      in   west  see below     half the period
``scan_out``        8      out  west  see below     half the period
==================  =====  ===  ====  ============  ==========================

Scan chains 0 to 6 are on ``clk`` and chain 7 on ``ring_clk``. In ``shift``
mode both clocks run at 10 ns, and half the period is 5 ns.


Slice ports
-----------

The slice ``ege_slice`` has no parameters. Inputs are on the west edge and
outputs on the east edge, except for the west-bound signals listed with their
edge. The budgets are the slice's own. A neighbour path (request bus and
credits) is registered on both sides of a channel, and the two budgets together
cover the cycle, the channel wire and 30 ps of skew. A station path leaves the
top 360 ps for the hop to its station. A lane has no register, and its two
budgets leave it 101 ps from pin to pin after the uncertainty.

=======================  ==========  ===  ====  ========  ===================
Port                     Width       Dir  Edge  Clock     Budget
=======================  ==========  ===  ====  ========  ===================
``clk``                  1           in   west  \-        \-
``ring_clk``             1           in   west  \-        \-
``rst_n``                1           in   west  async     888 ps to the
                                                          synchronizer
``ring_rst_n``           1           in   west  async     5 ns to the
                                                          synchronizer
``scan_en``              1           in   west  clk       half the period
``scan_in``              8           in   west  see top   half the period
``scan_out``             8           out  east  see top   half the period
``req_in_valid``         2           in   west  clk       400 ps
``req_in_hop``           6           in   west  clk       400 ps
``req_in_bad``           2           in   west  clk       400 ps
``req_in_dir_addr``      80          in   west  clk       400 ps
``req_in_row_base``      80          in   west  clk       400 ps
``req_out_*``            as req_in   out  east  clk       520 ps
``crd_in``               7           in   east  clk       400 ps
``crd_out``              8           out  west  clk       520 ps
``axi_arvalid``          1           out  west  clk       360 ps
``axi_arready``          1           in   west  clk       360 ps
``axi_arid``             6           out  west  clk       360 ps
``axi_araddr``           40          out  west  clk       360 ps
``axi_arlen``            8           out  west  clk       360 ps
``axi_rvalid``           1           in   west  clk       360 ps
``axi_rready``           1           out  west  clk       360 ps
``axi_rid``              6           in   west  clk       360 ps
``axi_rdata``            128         in   west  clk       360 ps
``axi_rresp``            2           in   west  clk       360 ps
``axi_rlast``            1           in   west  clk       360 ps
``tile_valid``           1           out  east  clk       360 ps
``tile_ready``           1           in   east  clk       360 ps
``tile_data``            128         out  east  clk       360 ps
``tile_scale``           16          out  east  clk       360 ps
``tile_poison``          1           out  east  clk       360 ps
``tile_last``            1           out  east  clk       360 ps
``ring_in_valid``        1           in   west  ring_clk  2.5 ns
``ring_in_data``         32          in   west  ring_clk  2.5 ns
``ring_out_valid``       1           out  east  ring_clk  2.6 ns
``ring_out_data``        32          out  east  ring_clk  2.6 ns
``thru_e_in``            506         in   west  clk       380 ps
``thru_e_out``           506         out  east  clk       380 ps
``thru_w_in``            56          in   east  clk       380 ps
``thru_w_out``           56          out  west  clk       380 ps
=======================  ==========  ===  ====  ========  ===================

``thru_e_out[i]`` follows ``thru_e_in[i]`` and ``thru_w_out[i]`` follows
``thru_w_in[i]`` through buffers only, and the two pins of a lane sit at the
same height on opposite edges. The lane counts are ``LANES_E`` and
``LANES_W`` of ``ege_pkg``. ``axi_arsize`` and ``axi_arburst`` are driven at
the top's west port and are not slice ports. ``crd_out`` is registered
{``crd_in``, credit}. Bit k of slice 0's ``crd_out`` therefore carries a credit
from slice k, and slice 7's ``crd_in`` is tied to 0 in the top.


Index stream
------------

``idx_data`` holds two 64-bit lanes, lane l in bits [64l+63:64l]:

==========  =====================
Lane bits   Field
==========  =====================
[31:0]      row
[35:32]     table
[36]        lane valid
[63:37]     reserved, ignored
==========  =====================

A beat is transferred when ``idx_valid`` and ``idx_ready`` are both high, and
``idx_data`` must stay stable while ``idx_valid`` is high and ``idx_ready``
low. ``idx_valid`` may fall again before ``idx_ready`` is high, and the beat
is then not taken. A beat may carry zero, one or two valid lanes, and a beat
with none is taken and has no effect. Indices are numbered over valid lanes
from reset, lane 0 first, and index n goes to slice n mod 8. For example, table
3 row 5 in lane 0 is ``idx_data[63:0]`` = ``64'h0000_0013_0000_0005``.

A beat is taken whole. Both of its indices are steered in the same cycle, and
only when the slices of all its valid lanes hold a credit.

``idx_ready`` is registered and does not look at the credits. It is high from
the third rising ``clk`` edge after ``rst_n`` rises, and the top takes up to two
beats before the first credits come back. Those beats wait in the index port
and are steered once the credits arrive. Later ``idx_ready`` can be low for a
beat whose target slices hold credits, so a testbench must not predict it
cycle by cycle. Because the slices take indices in turn, a stalled tile link
stops the whole index stream once its slice's request FIFO is full. After a
stall, 2,000 rows per 1,000 cycles holds again once the stalled slice's backlog
has drained, which needs a pause in the input.


Tables
------

The tables sit in the ring master node (hop 0). The register address is
{2'b00, table[3:0], field[1:0]}, which puts field f of table t at 4t + f:

=======  ===================  ==========================================
Field    Address              Contents
=======  ===================  ==========================================
0        4t                   directory base [31:0]
1        4t + 1               row base [31:0]
2        4t + 2               row count
3        4t + 3               [31] enable, [15:8] row base [39:32],
                              [7:0] directory base [39:32]
\-       0x40 to 0xFF         none, a write has no effect
=======  ===================  ==========================================

Unused bits of field 3 are ignored. Every field is 0 after a core reset, so
every table is disabled. Only a core reset clears the tables, and a ring reset
leaves them as they are. The tables are write-only, and a read of the master
node returns its status. The directory base must be a multiple of 4, because
bits [1:0] of the entry address are not used.


Directory and row format
------------------------

The directory of a table is an array of 32-bit little-endian byte offsets from
the table's row base. Entry r sits at ``dir_addr`` = directory base + 4r (40
bits). Row r occupies bytes [row base + offset[r], row base + offset[r+1]),
and its length is L = offset[r+1] - offset[r], modulo 2^32. Every address wraps
modulo 2^40.

A row holds a 4-byte header, four blocks of sixteen packed values and a CRC:

================  =================================================
Bytes             Contents
================  =================================================
0, 1              BF16 scale, byte 0 | byte 1 << 8
2                 [2:0] w0 - 1, [6:4] w1 - 1, bits 3 and 7 ignored
3                 [2:0] w2 - 1, [6:4] w3 - 1, bits 3 and 7 ignored
4 to L-5          blocks 0 to 3, block b 2w\ :sub:`b` bytes long
L-4 to L-1        CRC-32, little-endian
================  =================================================

Block b starts at byte 4 + 2(w\ :sub:`0` + ... + w\ :sub:`b-1`). Value i of a
block of width w occupies block bits [iw + w - 1 : iw], where block bit k is
bit k mod 8 of the block's byte k div 8. A value is a two's complement w-bit
number and is sign-extended to INT8 (a 1-bit block holds 0 and -1). The CRC is
the Ethernet CRC-32 (reflected polynomial 0xEDB88320, initial value and final
XOR 0xFFFFFFFF) over bytes 0 to L-5. A correct row has L = 8 + 2(w\ :sub:`0` +
w\ :sub:`1` + w\ :sub:`2` + w\ :sub:`3`), which is even and between 16 and 72.

Example
~~~~~~~

Take a row with widths (7,7,7,7) and scale 1.0 (BF16 0x3F80). It is
8 + 2 x 28 = 64 bytes long. Its blocks are bytes 4 to 17, 18 to 31, 32 to 45
and 46 to 59, and its CRC is bytes 60 to 63. The values are:

=====  =================================================================
Block  Values 0 to 15
=====  =================================================================
0      -8, -7, -6, ... , 7 (i - 8)
1      -64, -56, -48, ... , 56 (8i - 64)
2      63, 55, 47, ... , -57 (63 - 8i)
3      63, -64, 63, -64, ... (alternating)
=====  =================================================================

Bytes 0 and 1 are 0x80 and 0x3F. Bytes 2 and 3 are both 0x66, since each width
minus one is 6. Block 0 starts at byte 4. Value 0 is -8, 7-bit 1111000, in bits
0 to 6, and bit 7 is bit 0 of value 1 (-7, 1111001), so byte 4 is 0xF8. Byte 5
holds bits 1 to 6 of value 1 (111100) and bits 0 and 1 of value 2 (-6, 1111010),
which gives 0xBC. The whole row, byte 0 first in each line:

========  ===============================================
Bytes     Contents
========  ===============================================
0 to 15   80 3f 66 66 f8 bc 7e cf ef fb ff 80 80 60 40 28
16 to 31  18 0e 40 24 14 0b 46 c3 f1 00 04 04 03 42 c1 70
32 to 47  bf db eb f4 b9 3c 0e ff fb fb fc bd 3e 8f 3f e0
48 to 63  0f f8 03 fe 80 3f e0 0f f8 03 fe 80 67 52 1e fb
========  ===============================================

The CRC of bytes 0 to 59 is 0xFB1E5267 (Python's ``zlib.crc32``), stored as
67 52 1E FB. Run over all 64 bytes, CRC included, the CRC register ends at
0xDEBB20E3 before its final inversion, as it does for every correct row.

Placed at a 16-byte aligned address, the row arrives as four R beats, byte 0 of
the beat in ``axi_rdata[7:0]``:

====  ==========================================
Beat  ``axi_rdata[127:0]``
====  ==========================================
0     ``2840608080fffbefcf7ebcf866663f80``
1     ``70c14203040400f1c3460b1424400e18``
2     ``e03f8f3ebdfcfbfbff0e3cb9f4ebdbbf``
3     ``fb1e526780fe03f80fe03f80fe03f80f``
====  ==========================================

and leaves as the tile shown below.


Tile link
---------

Each slice has one link: ``tile_valid``, ``tile_ready``, ``tile_data[127:0]``,
``tile_scale[15:0]``, ``tile_poison`` and ``tile_last``. A beat is transferred
when valid and ready are both high, and the outputs stay stable while valid is
high and ready low. A tile is four beats, and beat j carries block j:
``tile_data[8i+7:8i]`` is value i of the block as INT8. ``tile_scale`` carries
the row's scale on every beat and ``tile_last`` marks beat 3. ``tile_poison`` is
valid only with ``tile_last`` and is 0 on beats 0 to 2.

The example row gives:

====  ==========================================  ===============
Beat  ``tile_data[127:0]``                        ``tile_scale``
====  ==========================================  ===============
0     ``0706050403020100fffefdfcfbfaf9f8``        ``3f80``
1     ``3830282018100800f8f0e8e0d8d0c8c0``        ``3f80``
2     ``c7cfd7dfe7eff7ff070f171f272f373f``        ``3f80``
3     ``c03fc03fc03fc03fc03fc03fc03fc03f``        ``3f80``
====  ==========================================  ===============

with ``tile_last`` and ``tile_poison`` = 0 on beat 3.

Every index gives exactly one tile, and each link sends its tiles in index
order. Index n's tile is therefore tile n div 8 on link n mod 8.
``tile_poison`` is set when:

* the table is disabled, or the row is at or beyond the table's row count,
* the directory line's fill returned an error on any beat,
* L is below 16 or above 72 as an unsigned 32-bit number,
* any R beat of the row returned an error,
* the CRC does not match,
* L differs from 8 + 2(w\ :sub:`0` + w\ :sub:`1` + w\ :sub:`2` +
  w\ :sub:`3`).

The first three cases read no row. Their tile has data 0 and scale 0 on every
beat. For the other cases data and scale are not specified.


AXI read ports
--------------

Each slice has one AXI4 read master with 6-bit IDs and 16-byte beats.

============  ===============================  =====================
Field         Row fetch                        Directory line fill
============  ===============================  =====================
ARID          slot, 0 to 15                    32 + fill entry, 32 to 35
ARADDR        row address with [3:0] = 0       line address, [5:0] = 0
ARLEN         beats - 1, 0 to 5                3
ARSIZE        3'b100                           3'b100
ARBURST       INCR                             INCR
============  ===============================  =====================

A row of length L at address a needs ceil((a[3:0] + L)/16) beats. A row whose
beats cross a 4 KiB boundary is read as two bursts with the same ARID, the first
up to the boundary and the second from it. For example, a 64-byte row at
0x0FF8 needs 5 beats and is read as ARADDR 0x0FF0 with ARLEN 0, then ARADDR
0x1000 with ARLEN 3. A port has at most 16 rows and 4 fills outstanding, and a
split row has two bursts outstanding under one ID. IDs 16 to 31 and 36 to 63
are never used. Fills go ahead of rows on the AR port, so a fill may be sent
between the two bursts of a split row.

The memory may return bursts of different IDs in any order and interleave them
beat by beat. Bursts of one ID return in order. ``axi_rready`` is low in reset
and high from then on, and is never lowered, so the memory need never wait. A
beat offered while ``axi_rready`` is low is not taken. A response with
``rresp[1]`` = 1 (SLVERR or DECERR) is an error, and one with ``rresp[1]`` = 0
is good. Every beat of a burst is accepted whatever its response.
``axi_arvalid`` stays high until ``axi_arready``, with ARID, ARADDR and ARLEN
stable.

A row's read ends when its beat count is reached, and a fill ends on its
``rlast``. An R beat with an ID that has no read outstanding is dropped. It
breaks the protocol, as does an ``rlast`` that does not match ARLEN, and the
tiles are then not specified.


Register ring
-------------

The ring carries 32-bit words on ``ring_clk`` with a valid bit and no ready.
``ring_clk`` may be stopped while no frame is on the ring, and index traffic
does not need it. A frame is a header word followed by a data word in the very
next cycle, and frames may follow each other with no idle cycle. A header
without a valid data word in the next cycle applies no write. It still travels
the ring alone, and its target node marks it taken, so the host must always
send the data word in the very next cycle. There are nine nodes: the master
node (hop 0) in the top, then slice k at hop k + 1. Every node registers every
word once, so a word leaves on ``ring_out_*`` 9 cycles after it entered on
``ring_in_*``.

=========  ==============================================================
Bits       Header field
=========  ==============================================================
[31:28]    opcode: 1 write, 2 read, any other passes unchanged
[27:24]    hop
[23]       taken
[22:8]     reserved, forwarded
[7:0]      register address
=========  ==============================================================

A node acts on a read or write header whose hop is 0 and whose taken bit is
clear, and sets taken. Every node forwards a read or write header with its hop
lowered by one, modulo 16. On a read the acting node replaces the data word
with its status. A frame with any other opcode, and its data word, pass every
node unchanged, hop included. A frame comes back with taken set if some node acted, and its
hop has been lowered by 9. For example, a status read of slice 2 is sent as
header ``0x23000000`` and comes back as ``0x2A800000`` with the status in its
data word.

A write loads the node's held address and data and starts a crossing into the
core domain, where it is applied once. This holds for every write, even one
that changes no register. The node is busy until the crossing has finished. A
write that arrives while the node is busy is dropped and sets the node's
overrun flag.

Writes to one node must be at least **7 ring cycles** apart, counted from
header to header at ``ring_in``. A write 6 cycles after the previous one is
dropped and sets overrun. Writes to different nodes and reads need no spacing.
A write is applied in the core domain 2.7 to 3.5 ns after the ``ring_clk`` edge
that takes its data word at the node.

======  ===================  ================================================
Bit     Status               Meaning
======  ===================  ================================================
0       busy                 a write is crossing into the core domain
1       overrun              a write was dropped because the node was busy.
                             Sticky, cleared by a read of the node, which
                             still returns it set
2       invalidate pending   slices only, 0 in the master node. Set from
                             the time busy of the invalidate write drops
                             until the slice's valid bits are clear
31:3    \-                   0
======  ===================  ================================================

The master node holds the tables above. A slice node has one register:

=======  =========  ============================================================
Address  Register   Contents
=======  =========  ============================================================
0x00     command    [0] invalidate: 1 clears the slice's directory cache,
                    0 has no effect
other    \-         a write has no effect
=======  =========  ============================================================

For example, the invalidate for slice 0 is header ``0x11000000`` with data
``0x00000001``, and a write of field 0 of table 3 is header ``0x1000000C``.
After an invalidate write, every status read of that slice shows busy or
invalidate pending until its cache is clear, so the host waits until both read
0.


Reset at the ports
------------------

Both resets are asynchronous and active low. Each is applied for at least its
minimum length, ``rst_n`` for 16 ``clk`` cycles and ``ring_rst_n`` for 4
``ring_clk`` cycles. The outputs below are low from the first rising edge of
their clock after the reset falls and stay low until the logic behind them has
left reset.

====================  ================================  ==========================
Port                  During ``rst_n`` low              During ``ring_rst_n`` low
====================  ================================  ==========================
``idx_ready``         0                                 unaffected
``axi_arvalid``       0                                 unaffected
``axi_rready``        0                                 unaffected
``tile_valid``        0                                 unaffected
``ring_out_valid``    unaffected, frames are forwarded  0
``ring_in_*``         frames taken, writes wait         ignored
====================  ================================  ==========================

After ``rst_n`` rises the logic runs from the third rising ``clk`` edge, or the
fourth if ``rst_n`` rises too close to an edge for it to count. Counted in
rising edges after ``rst_n`` rises:

* ``idx_ready`` is high from the third edge, before any credit has come back.
  An index offered in the first cycle after the reset is held in the index port
  until its slice's credit arrives.
* ``axi_rready`` is high from the fourth edge for slices 0 to 3 and from the
  fifth for slices 4 to 7. The AXI interconnect must have been reset with
  ``rst_n``.
* The top counts the first credit of slice k at the (8 + k)th edge, and the
  slice's other seven credits on the following cycles. No request reaches a
  slice before then.
* The index count restarts at 0, so the first index goes to slice 0.

After ``ring_rst_n`` rises, ring words are taken from the third rising edge of
``ring_clk`` on. Words before that are dropped.

A core reset alone clears the tables, and the host must write them again. A
write that arrives during the core reset keeps its node busy and is applied
when the reset ends. So is a write whose request the core side has not yet
taken when the reset starts. A write that the core side applied just before
the reset is applied again when the reset ends if its request is still raised
then, and is otherwise cleared with the other registers. The table therefore
ends whole, at the written value or at its reset value. A ring reset alone
leaves the tables as they are, and a write caught by it is applied whole or not
at all. The overrun and busy flags are cleared.


Initial credits
~~~~~~~~~~~~~~~

Each slice returns its eight credits by itself once it leaves reset, and they
travel to the top on the credit chain (``crd_out`` of slice k into ``crd_in`` of
slice k - 1). Counted in rising ``clk`` edges after ``rst_n`` rises, the first
credit of slice k takes this path:

=============  =============================================================
Edge           Event
=============  =============================================================
1, 2           the slice's core reset synchronizer releases
3 to 6         the slice's credit return waits four cycles
7              slice k sends its first credit on bit 0 of its ``crd_out``
8 to 7 + k     the credit passes the credit registers of slices k - 1 to 0
8 + k          the top's counter for slice k counts it
=============  =============================================================

The other seven follow one a cycle, and the eighth is counted at edge 15 + k.
Every edge here comes one later if ``rst_n`` rises too close to an edge for it
to count.

=====  ====  ====  ====  ====  ====  ====  ====  ====
Slice  0     1     2     3     4     5     6     7
=====  ====  ====  ====  ====  ====  ====  ====  ====
First  8     9     10    11    12    13    14    15
Last   15    16    17    18    19    20    21    22
=====  ====  ====  ====  ====  ====  ====  ====  ====

The counters are not visible at the ports, but the index stream shows them. A
beat that waits in the index port for credits is steered as if the port had
taken it at the edge that counts the first credit of the highest-numbered slice
it needs, or one edge after the beat ahead of it if that is later. Its tiles
then leave exactly as many cycles after that edge as they would after the same
beat taken by an idle strip that holds credits. A beat with no valid lane needs
no credit and counts as a beat ahead.

For example, we offer beats from the first cycle after the reset. The first
holds one index, for slice 0, and is taken at the 4th edge, the first at which
``idx_ready`` is seen high. It is steered as if taken at the 8th. The second holds indices for slices 1 and 2 and is taken at
the 5th edge. It waits for slice 2's credit and is steered as if taken at the
10th, so slice 1's tile leaves a cycle later than its own credit would allow.
If slice 2's credits came one cycle early, this beat would go at the 9th.

Requests that meet
------------------

Two indices of one directory line in one slice
   The second one joins the first one's fill while that fill is in flight,
   also when it is decided in the cycle of the fill's last beat, and hits once
   the line is installed. One slice never has two fills of one line in flight.
   Two slices have separate caches and may fill the same line at the same
   time.

A fill and a lookup in one set
   A miss never takes a way with a fill in flight or a way held by a lookup
   between its decision and its SRAM read, so a hit always reads the line it
   matched, and the two proceed on different ways. If both ways are held the
   miss waits, and so does every lookup behind it. Of two free ways the miss
   replaces an invalid one (way 0 before way 1), else the less recently used. A
   hit and a new fill make their way the more recently used, and a join changes
   nothing. A fill beat writes the SRAM in its cycle, and a lookup that needed
   to read then reads one cycle later. Tile order and contents do not depend on
   any of this, which shows only in the fill traffic.

A row whose two entries lie in two lines
   The slice looks up both lines, and each may hit or miss on its own. The
   row's tile is poisoned if either line's fill fails.

A ring write and traffic on one table
   A write takes effect in one ``clk`` cycle. An index uses the table values
   present in the cycle in which it is steered, so an index steered in or
   before that cycle uses the old value and one steered after it the new value.
   Requests already sent to a slice keep the values they were resolved with. A
   40-bit base is written in two writes (field 0 or 1, then field 3), and an
   index in between would see half of each. The host must therefore disable the
   table (field 3, enable 0) or stop its indices before rewriting a base.
   Indices of a disabled table give poisoned tiles.

A directory rewritten in place
   Cached lines keep the old offsets until an invalidate. The host stops the
   table's indices or disables the table, rewrites the directory in memory,
   writes the invalidate command to every slice (hops 1 to 8) and reads each
   slice's status until busy and invalidate pending both read 0. A lookup that
   the slice starts before the invalidate reaches its core domain may use the
   old entries, and every index sent after the status reads 0 sees the new
   ones. A second invalidate while one is pending merges with it.

Row data rewritten during traffic
   Rows are not cached. A row that is rewritten while it is being read may
   return old data, new data or a mix, and a mix normally fails the CRC. The
   order is free.

Error responses
   An error on any beat of a row poisons that row's tile and nothing else. An
   error on a directory fill poisons every lookup that joined that fill, the
   line is not installed, and those lookups are not retried. The next lookup
   of the line misses and reads it again. All beats of a burst are still
   accepted.

A row crossing 4 KiB
   The two bursts share one ID, so they return in order and the tile is the
   same as for an unsplit row.
