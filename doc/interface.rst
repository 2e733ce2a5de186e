Turbot-BPC interface
====================

Turbot-BPC is one slice of a memory-tiering accelerator. It takes FP32 or
BF16 values on a 128-bit AXI4-Stream, splits every 1 KB block into four byte
planes, compresses each plane in its own engine and sends one frame for each
block on a second 128-bit AXI4-Stream. A register ring on its own clock loads
the code tables and the configuration.

This document gives everything that you can see at the ports and registers of
the slice (``bpc_slice``) and of the plane engine (``bpc_engine``). It is the
reference for the testbench and the reference model. Release 1.0 (row
floorplan), release 1.1 (quad floorplan), release 1.2, which carries ECO 1
in both floorplans, and release 1.3, which adds ECO 2 to the engines of
release 1.2, behave alike except where section Register ring names a release
or ECO 2.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Mode ``func``
     - Mode ``shift``
   * - core
     - ``clk``
     - 1.25 ns (800 MHz)
     - 10 ns, scan shift clock
   * - ring
     - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns

Every flop has a synchronous reset or none. ``rst_n`` resets the core domain
and ``ring_rst_n`` the ring domain. Both are active low and must stay low for
at least 4 cycles of their own clock. The slice brings each through a two-flop
synchronizer in its own domain and drives the engines' reset ports from one
register after it. An engine registers each reset port once more before use.
The slice's own logic takes its reset straight from the synchronizer and
leaves it three registers after the synchronizer. Counting rising edges of the
domain's clock after the reset port changes:

.. list-table::
   :header-rows: 1

   * - Logic
     - First edge that resets it
     - Last edge that resets it
   * - slice (``u_input`` to ``u_output``, ``u_ring``)
     - 3rd after the fall
     - 5th after the rise
   * - engines (all four alike)
     - 5th after the fall
     - 4th after the rise

Every engine therefore leaves reset in the same cycle as the others and one
cycle before the slice's own logic, and the engines' ring nodes leave ring
reset one cycle before ``u_ring``. The slice's ports of a domain
(``s_axis_tready``, ``m_axis_tvalid`` and ``m_axis_tlast`` for the core,
``ring_out_valid`` for the ring) are low from the 3rd edge after the fall
until the 6th edge after the rise, and no transfer is accepted while they are.
A transfer offered in the cycles before the 3rd edge after the fall may be
lost. Inside the slice, ``in_ready`` and ``out_ready`` stay low while the logic
behind them is in reset.

At power-up, keep ``rst_n`` low until ``ring_rst_n`` has been low for at least
6 ``ring_clk`` cycles, with ``ring_clk`` running. Until the ring reset reaches
them, the ring nodes run from their power-up state and can hand a random write
to a core domain that has already left reset (a ``TABLE_ENABLE`` value, a
code-table word or ``CONTROL.hold`` set), which the ring reset does not undo.

Core reset alone
   Empties the input buffers, the staging and output buffers and every engine
   pipeline, and ends the stream in progress, so the next beat starts a new
   stream (its ``tuser`` gives the format, and its block is block 0), and returns every configuration register (``CONTROL`` and
   ``TABLE_ENABLE``) to its reset value. The next frame on ``m_axis`` belongs
   to the first block that arrives after the reset. The engines clear their
   head and chain tables in the 128 cycles after the reset, with ``in_ready``
   low. The code tables and every ring-domain register (``ERROR``) keep their
   contents.

Ring reset alone
   Returns every ring node to idle, drops the packets on the ring and ends
   the hold guard. Sticky error bits clear. The core domain keeps its
   configuration, and ``u_ring`` takes its view of ``CONTROL.hold`` from the
   core again, so you need not rewrite it. A register or table write that was
   already handed to the core domain completes. After its reset, a node
   ignores its ring input until it has seen the valid low for one cycle, so a
   packet that is already arriving when the reset ends, or that starts in the
   first cycle after it, is dropped whole.

The four-phase handshake that carries a write from a ring node into the core
domain returns to idle on either side's reset. A write that a core reset cuts
short sets the node's ``ERROR`` bit, and a table word may or may not have been
written. The ring side sees a core reset through a synchronizer, so for up to
8 ``ring_clk`` cycles after ``rst_n`` rises, a write to ``CONTROL`` or to an
engine can still be dropped with ``ERROR``. Wait that long before you write.

Slice ports
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - south, at the southwest corner
     - core clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - south
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - south
     - ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - south
     - ring reset, active low
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ``ring_clk``
     - south
     - ring input
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ``ring_clk``
     - south
     - ring output
   * - ``s_axis_tdata``
     - in
     - 128
     - ``clk``
     - west
     - input stream data
   * - ``s_axis_tvalid``, ``s_axis_tlast``
     - in
     - 1, 1
     - ``clk``
     - west
     - input stream control
   * - ``s_axis_tuser``
     - in
     - 1
     - ``clk``
     - west
     - format on the first beat of a stream: 0 FP32, 1 BF16
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - west
     - input stream ready
   * - ``m_axis_tdata``
     - out
     - 128
     - ``clk``
     - east
     - output stream data
   * - ``m_axis_tvalid``, ``m_axis_tlast``
     - out
     - 1, 1
     - ``clk``
     - east
     - output stream control, ``tlast`` on the last beat of a frame
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - east
     - output stream ready
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - see below
     - south
     - scan chains

Scan chains 4e to 4e+3 run through engine e (e = 0 to 3), chains 16 to 18
through the slice's own core-domain flops and chain 19 through its ring-domain
flops. In each engine, chains 0 to 2 are on ``clk`` and chain 3 on
``ring_clk``. ``scan_en`` is held low in mode ``func``. While it is high, every
SRAM chip enable and write enable is forced off and every clock gate is open.

Input stream
------------

Each beat of ``s_axis_tdata`` carries four 32-bit lanes, lane 0 in bits 31:0.
An FP32 beat holds four values, one to a lane. A BF16 beat holds eight values,
two to a lane, the lower-numbered value in bits 15:0 of the lane. The
transposition treats every lane as one 32-bit word, so the format changes only
the value count.

A stream is the run of beats up to and including the beat with
``s_axis_tlast``. Its format is ``s_axis_tuser[0]`` on its first beat, and
``tuser`` is ignored on the other beats. A block is 64 beats (256 FP32 values
or 512 BF16 values). When a stream ends inside a block, the rest of the block
is filled with zero bytes, the frame header records the number of valid
values, and the next stream starts a new block. The fill bytes are plane
bytes like any other: they take positions, enter the history and the tables,
and count among the bytes of the stream.

Byte plane p of a block (p = 0 to 3) is byte p of each of its 256 lanes, in
lane order: plane byte k is byte p of lane k mod 4 of beat k div 4. Plane 0
holds the least significant bytes.

``s_axis_tready`` can fall at any time, and falls once the staging buffer has
no free slot and four more beats wait in the input.

Output stream and frame format
------------------------------

Each block gives exactly one frame, in the order in which the blocks arrived.
A frame is one header beat followed by the four plane payloads in plane order.
Each payload is a whole number of 64-bit words, and is padded with one zero
word when that number is odd, so that every payload starts on a beat. The low
64 bits of a beat carry the earlier word. ``m_axis_tlast`` marks the last beat
of the frame. ``m_axis_tvalid`` can fall inside a frame, and the testbench
must accept that.

.. list-table:: Frame header
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - ``value_count``
     - valid values in the block, 4 to 256 in steps of 4 (FP32) or 8 to 512
       in steps of 8 (BF16)
   * - 10
     - ``format``
     - 0 FP32, 1 BF16
   * - 11
     - ``first``
     - the block is the first of its stream
   * - 12
     - ``last``
     - the block is the last of its stream
   * - 15:13
     - reserved
     - 0
   * - 31:16
     - ``block_index``
     - index of the block in its stream, from 0, modulo 65,536
   * - 63:32
     - reserved
     - 0
   * - 16p+79:16p+64
     - plane p descriptor
     - bits 11:0 payload length in bits, bits 14:12 mode, bit 15 is 0

A plane's mode is 0 to 3 for a block coded with that code table, and 4 for a
block stored raw. A raw payload is the 256 plane bytes in order, byte k in bits
8(k mod 8)+7 to 8(k mod 8) of word k div 8, and its length field is 2,048. A
coded payload is a bit stream, written from bit 0 of word 0 upwards, of
``length`` bits, with zero bits up to the end of its last word. It holds
ceil(length / 64) words.

Coded payload
-------------

A coded payload is a sequence of tokens that together give exactly 256 bytes.
Each token starts with one flag bit.

.. list-table::
   :header-rows: 1

   * - Token
     - Bits, in stream order
     - Length
   * - literal
     - 0, then the low ``n`` bits of the symbol's code, bit 0 first
     - 1 + ``n``
   * - match
     - 1, then ``length - 4`` in 5 bits, then ``distance`` in 10 bits, each
       bit 0 first
     - 16

``n`` is the code length from the chosen table. A match copies ``length``
bytes (4 to 35) from ``distance`` bytes back (1 to 1,016) in the same stream,
one byte at a time, so the copy may overlap the bytes it writes. A match can
reach back into earlier blocks of the same stream. A decoder must therefore
decode the blocks of a stream in order, and keeps the last 1,016 bytes of each
plane.

Code tables
-----------

Each engine has four code tables of 256 entries, held in one SRAM word for
each symbol. Bits 16t+15 to 16t of word s are symbol s's entry in table t.

.. list-table:: Table entry
   :header-rows: 1

   * - Bits
     - Field
   * - 15:12
     - code length ``n``
   * - 11:0
     - code, in its low ``n`` bits

A length from 1 to 12 is a codable symbol. A length of 0 or 13 to 15 marks a
symbol that the table cannot code. The slice does not check that a table is a
prefix code: the host loads tables that are.

For every block, the engine computes the cost of coding it with each table,
cost(t) = the sum over literals of (1 + n) plus 16 for each match. A table is
usable when its bit in ``TABLE_ENABLE`` is set and every literal of the block
has a codable length in it. The engine picks the usable table with the least
cost, the lowest table number on a tie. If no table is usable, or the least
cost is 2,048 bits or more, the block is stored raw.

Compression
-----------

The tokens of a block are fully defined by the plane bytes of its stream, the
history of the engine's head and chain tables and the rule below, so the
reference model gives the same payload bit for bit.

Positions are 16-bit offsets from the start of the stream. Every position p of
a stream is inserted into the tables in order, except its last three. To
insert p, with h = hash(p):

1. ``c1(p)`` is ``head[h]``.
2. ``chain[p mod 1024]`` is set to ``c1(p)``.
3. ``head[h]`` is set to p.

hash(p) reads the four bytes at p to p+3 as the 32-bit little-endian word x
and folds it to nine bits, (x xor x >> 9 xor x >> 18 xor x >> 27) and 511. The
last three positions of a block are inserted at the start of the next block of
the same stream, ahead of that block's own positions. The last three positions
of a stream are never inserted. After a core reset every head and chain entry
is 0.

A candidate c for position p is valid when the distance d = (p - c) mod 65,536
is at least 1, at most 1,016 and at most the number of bytes of the stream
before p. Its match length is the number of bytes, from p on, that equal the
bytes d positions earlier, at most 35 and at most the bytes left in the block.

The block is coded from its first byte. At a position p that starts a token,
with at least four bytes left in the block:

1. If ``c1(p)`` is not valid, the token is a literal.
2. Otherwise, c2 is the entry ``chain[c1(p) mod 1024]`` as it stands right
   after p is inserted, before any later position is inserted. The best candidate is c1(p), or c2 if c2 is valid and has a longer
   match, or an equal match at a smaller distance.
3. If the best match length is 4 or more, the token is a match of that length
   and distance, and the next token starts that many bytes later. Otherwise
   the token is a literal.

A token that starts in the last three bytes of a block is a literal. A match
that starts earlier can still cover them.

Engine ports
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - south
     - core clock and reset, reset synchronous to ``clk``
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1, 1
     - south
     - ring clock and reset, reset synchronous to ``ring_clk``
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - south
     - scan: chains 0 to 2 on ``clk``, chain 3 on ``ring_clk``
   * - ``in_valid``, ``in_data``, ``in_first``, ``in_last``
     - in
     - 1, 64, 1, 1
     - south, west half
     - plane bytes, eight to a beat, byte 0 in bits 7:0
   * - ``in_ready``
     - out
     - 1
     - south, west half
     - driven from a register
   * - ``out_valid``, ``out_data``, ``out_last``
     - out
     - 1, 64, 1
     - south, east half
     - payload beats, driven from registers
   * - ``out_ready``
     - in
     - 1
     - south, east half
     - payload ready
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - west
     - ring input
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - east, level with the inputs
     - ring output

A block enters as 32 beats. ``in_first`` is high on the first beat of a block
that starts a stream and ``in_last`` on the last beat of every block. A beat
moves when ``in_valid`` and ``in_ready`` are both high, and likewise on the
output side. ``in_ready`` and ``out_valid`` are driven from registers, and
``in_valid`` and ``out_ready`` drive only registers.

For each block the engine returns one payload: a descriptor beat, then the
payload words. The descriptor holds the plane descriptor of the frame header
in bits 15:0 and zeros above. ``out_last`` marks the last payload word. A
payload is 2 to 33 beats long.

Register ring
-------------

The ring is a byte-wide chain of nodes: ``ring_in`` feeds ``u_ring``, then
``u_engine0`` to ``u_engine3``, then ``u_ring`` again and ``ring_out``. Each
node registers its input and its output, so it delays the ring by two
``ring_clk`` cycles, and the return pass through ``u_ring`` by one. A byte
appears on ``ring_out`` 11 cycles after it enters. There is no back-pressure.

A packet is the run of bytes during which ``ring_in_valid`` is high, and two
packets are separated by at least one cycle with it low. The host should leave
at least 8 cycles between packets. A node completes the handshake of each
write into the core domain within 8 ``ring_clk`` cycles, so a table write
packet can carry any number of words back to back.

.. list-table:: Packet
   :header-rows: 1

   * - Byte
     - Bits
     - Field
   * - 0
     - 3:0
     - ``hop``: 0 for ``u_ring``, e+1 for engine e
   * - 0
     - 4
     - ``broadcast``: every engine is a target, ``hop`` is ignored
   * - 0
     - 5
     - ``refused``: set by ``u_ring``, 0 from the host
   * - 0
     - 7:6
     - command: 0 register write, 1 register read, 2 table write, 3 reserved
   * - 1
     -
     - register address, or first symbol of a table write
   * - 2 on
     -
     - data

Each node passes the packet on. A packet that is not a broadcast is taken by
the node that sees ``hop`` 0. Every node on the first pass, the target
included, decrements ``hop`` modulo 16, so a packet leaves its target with
``hop`` 15 and no later node takes it. The return pass through ``u_ring``
leaves ``hop`` alone, so a packet sent with ``hop`` n comes back with
``hop`` n + 11 modulo 16. A broadcast packet keeps its ``hop``. A target node
takes the packet as follows.

Register write
   Byte 2 is written to the register. Bytes after it are ignored.
Register read
   The node puts the register's value in byte 2. Bytes after it pass
   unchanged.
Table write
   Bytes 2 onwards are whole 64-bit words, least significant byte first. The
   first word goes to the symbol in byte 1 and each following word to the next
   symbol, wrapping from 255 to 0.

A node drops a request and sets its sticky ``ERROR`` bit when the packet is
too short (any request of fewer than 3 bytes), when a table write targets
``u_ring``, when a table write
ends inside a word (that word is dropped), when a write names a register that
does not exist or is read-only, when a write to a core-domain register or a
code table arrives while the node's previous write is still crossing into the
core domain or while its core domain is in reset, and when the packet is marked
``refused``. A read of a register that does not exist returns 0. A command 3
packet passes with only its ``hop`` changed and sets the target's ``ERROR``
bit.

``u_ring`` marks a packet ``refused`` when it is an engine write and the slice
is not idle or ``CONTROL.hold`` is 0 (from the moment a write of 0 to it
passes ``u_ring``), which includes the time that its core domain is in reset.
A write (command 0 or 2) is an engine write when its header, as it arrives at
``ring_in``, matches the table below. Only an engine write that ``u_ring``
passes without the mark starts the hold guard (section Hold and idle).

.. list-table::
   :header-rows: 1

   * - Slice
     - Engine write
     - Other writes
   * - release 1.0 or 1.1
     - ``broadcast`` set, or ``hop`` 1 to 15
     - ``hop`` 0, taken by ``u_ring``
   * - with ECO 1 (release 1.2)
     - ``broadcast`` set, or ``hop`` 1 to 4
     - ``hop`` 0, taken by ``u_ring``, and ``hop`` 5 to 15

With ECO 1, a write with ``hop`` 5 to 15 passes ``u_ring`` unmarked and
unchanged apart from the hop arithmetic, whether the slice is busy, idle or in
core reset. No engine of the slice takes it, because its ``hop`` is still 4 or
more after ``u_ring``. Reads are never marked, in any release. The packet
format, the hop arithmetic and every other rule of this section are the same
in all four releases, except one rule of the engines' ring nodes. In
releases 1.0 to 1.2 an engine sets no ``ERROR`` bit for a register write of
fewer than 3 bytes that ``u_ring`` has marked ``refused``, because its
too-short check takes only the packets that it accepts. With ECO 2 (release
1.3) it sets the bit, as the list above gives.

``u_ring``'s own registers can always be written. It decides by the header
alone, so an engine takes a write to its ``ERROR`` register even when it is
marked ``refused``, and you can clear an engine's error bit at any time. A
read that arrives marked ``refused`` is dropped and sets the target's
``ERROR``. A broadcast read returns the value of ``u_engine3``, the last
engine to write byte 2.

Hold and idle
-------------

Code tables and engine configuration may change only while the slice is idle.
To change them, you set ``CONTROL.hold``. Dispatch then finishes the block that
it is sending, so that all four engines stop after the same block, and starts
no new block. The slice is idle when hold is in force, dispatch has stopped,
every dispatched block has left the slice as a frame, and the output buffer is
empty. Blocks that are waiting in the staging buffer stay there, and
``s_axis`` goes on accepting beats until the staging buffer is full and four
more beats wait in the input. Read ``STATUS.idle`` until it is 1, write the
tables and registers, then clear ``CONTROL.hold``.

Hold stays in force for 32 ``ring_clk`` cycles after the last engine write
packet that ``u_ring`` passed unmarked leaves it, even when ``CONTROL.hold``
is cleared sooner, so that
every accepted write is complete in the engines before dispatch resumes. A
frame that follows a table or configuration change is coded entirely with the
new contents.

Registers
---------

.. list-table:: ``u_ring`` (hop 0)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Reset
     - Bits
   * - 0x00
     - ``CONTROL``
     - read, write
     - core
     - 0x00
     - 0 ``hold``
   * - 0x01
     - ``STATUS``
     - read
     - core
     - 0x00
     - 0 ``idle``, 1 hold in force
   * - 0x02
     - ``ERROR``
     - read, write 1 to clear
     - ring
     - 0x00
     - 0 sticky error

.. list-table:: Engine (hop e+1)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Reset
     - Bits
   * - 0x00
     - ``TABLE_ENABLE``
     - read, write
     - core
     - 0x00
     - 3:0, one bit for each code table
   * - 0x02
     - ``ERROR``
     - read, write 1 to clear
     - ring
     - 0x00
     - 0 sticky error

Bits not listed read 0, and writes to them are ignored.

The ring reads core-domain registers through synchronizers. A value read up
to 4 ``ring_clk`` cycles after it changes may be the old one. After a core
reset ``TABLE_ENABLE`` is 0, so every block is stored raw until you enable the
tables again. The code tables themselves are kept.

Slices on one ring
------------------

Up to three slices can share one ring, with the ``ring_in`` ports of slice
k + 1 driven from the ``ring_out`` ports of slice k (k = 0 next to the host).
A packet that is not a broadcast leaves a slice with its ``hop`` reduced by 5
modulo 16 (section Register ring), so you address the nodes of slice k with
the hops below.

.. list-table::
   :header-rows: 1

   * - Node
     - Hop
     - Slice 0
     - Slice 1
     - Slice 2
   * - ``u_ring`` of slice k
     - 5k
     - 0
     - 5
     - 10
   * - engine e of slice k
     - 5k + e + 1
     - 1 to 4
     - 6 to 9
     - 11 to 14

A broadcast keeps its ``hop`` and goes to the engines of every slice on the
ring.

With ECO 1, the ``u_ring`` of slice k sees a write to one of its own engines
with ``hop`` 1 to 4 and a write to a later slice with ``hop`` 5 to 14. A
write whose target lies ahead of slice k has been taken already and arrives
with ``hop`` 6 to 15. No slice therefore refuses a write that is not for its
engines, and you can write to one slice while the others are busy. A
broadcast is still refused by any slice that is not idle, and because it
arrives marked, every engine behind that slice drops it and sets its
``ERROR`` bit.

In releases 1.0 and 1.1, every write that is not for a slice's own
``u_ring`` is an engine write there. A slice that is not idle therefore
refuses every write to the slices behind it, writes to their ``CONTROL``
included, and every write that passes an idle slice starts that slice's
hold guard.

In every release, a ring reset of a slice ends each packet on its ring,
including one that is passing to a later slice. Such a packet arrives at its
target short. The target of a table write takes the whole words before the
cut, drops the cut word and sets its ``ERROR`` bit, as for any packet that
ends inside a word. A cut that falls between two words of a table write
leaves the words after it unwritten and sets no ``ERROR`` bit. A register
request cut before its byte 2 is too short and is dropped with ``ERROR``. In
releases 1.0 to 1.2 that holds only where ``u_ring`` has passed it unmarked,
so a register write to a busy slice that is cut before its byte 2 is dropped
without a trace. With ECO 2 (release 1.3) it sets ``ERROR`` in every target
engine.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - a staging write and a staging read in one cycle
     - the write goes first, the read waits a cycle
   * - staging reads for several engines in one cycle
     - one read a cycle, granted round robin from the engine after the one
       granted last, among engines with room for four beats
   * - the input and a staging slot that engines still read
     - the slot is free only once all four engines have read their planes of
       it, and ``s_axis_tready`` falls once no slot is free and four more beats
       wait in the input
   * - a frame read and payload writes on the output SRAM in one cycle
     - the frame read goes first, the four receivers' writes take the cycles
       without a read in round robin
   * - insertion of positions p and p + 1 into one bucket
     - the head read for p + 1 returns p, and the chain read for p sees every
       chain write of earlier positions
   * - the cost unit and the packer on the code-table SRAM
     - fixed slots: even cycles for the cost unit, odd cycles for the packer
   * - a table write and a block in progress
     - cannot meet: engine writes are refused unless the slice is idle and
       ``CONTROL.hold`` is 1
   * - a write to a later slice and a slice ahead of it that is not idle
     - with ECO 1 the write passes. In releases 1.0 and 1.1 it is refused,
       and its target drops it and sets ``ERROR``
   * - a packet passing a slice and a ring reset of that slice
     - the packet arrives short (section Slices on one ring)
   * - two writes at one node, the second inside the first's handshake
     - the second is dropped and sets ``ERROR``, unless it is a write to
       ``ERROR``, which is taken
   * - a register write and a core reset
     - no write lands after the reset. One that the reset cuts short, or that
       arrives during it, sets ``ERROR``, and a table word may or may not have
       been written
   * - a write to ``CONTROL.hold`` and an engine write in flight
     - hold stays in force until 32 ``ring_clk`` cycles after the engine
       write
   * - ``m_axis_tready`` low for a long time
     - the output buffer fills, the engines stop, then dispatch and the
       staging buffer, and ``s_axis_tready`` falls. No data is lost.
