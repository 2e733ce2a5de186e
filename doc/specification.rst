Turbot-BPC slice specification
==============================

Turbot-BPC is a lossless compressor for floating-point data, built as one slice
of a memory-tiering accelerator that carries 16 of them. The slice
(``bpc_slice``) takes FP32 or BF16 values on a 128-bit AXI4-Stream, splits
every block of 256 lanes into four byte planes and compresses each plane in a
plane engine (``bpc_engine``) of its own. It then sends one frame for each
block on a second 128-bit AXI4-Stream. A register ring on its own clock loads
the code tables and the configuration.

The slice is built in ASAP7 at 800 MHz as two levels. The engine is hardened
once and placed four times (``u_engine0`` to ``u_engine3``). The top holds the
input, staging, dispatch, collection and output logic and the first ring node.

============  =========  ==========================  ===========================  ===========
Level         Instances  Standard cells, planned     Standard cells, synthesized  SRAM macros
============  =========  ==========================  ===========================  ===========
engine        4          22,000 each                 14,943 each                  8 each
top           1          15,000                      16,985                       2
slice                    103,000                     76,757                       34
============  =========  ==========================  ===========================  ===========

The planned counts were estimates made before the first synthesis. At
``COMPARE_BYTES`` = 16, the widest compare allowed, the engine synthesizes to
14,943 cells, so its estimate is corrected to that figure and no logic is added
to reach the old one (Trial synthesis and the compare width). The figures that
rest on the SRAMs' typical-only timing views are estimates.

RTL freeze
----------

The RTL was first frozen at commit f5d6894 with a compare width of 8. Opening
the width to its whole range of 4 to 16 reopened it, because the wider compare
moves the engine outline (Design review, R8, revisited). The RTL is frozen
again at the commit that adds this paragraph, which the README names together
with the sign-off run made on it. These changes came between the two freezes.

=========  ==========================================  =====================================
Commit     Change                                      Reason
=========  ==========================================  =====================================
2ab0d78    compare width 4 to 16, set to 16; the       R8, revisited; the bound failed at
           bench's stream-end bound scaled with the    width 4 for an 8-block stream
           stream's blocks
e5b89b5    engine core widened to 1,638 sites          placed engine at 56.0% against the
                                                       54% target
feae7c8    link fence on the port registers only,      35,991 routed top cells against
           scan order by clock net, delay cells for    16,985 synthesized (Slice top cells
           hold repair                                 by cause)
=========  ==========================================  =====================================

The outlines below are fixed from the placed areas at width 16.

========  ==================  ===================  ============
Level     Outline             Die area             Core area
========  ==================  ===================  ============
engine    89.532 x 118.8 um   10,636 um2           10,413 um2
slice     420.12 x 210.06 um  88,250 um2           86,894 um2
========  ==================  ===================  ============

A change to the RTL after the freeze is an ECO, made as a patch with its own
sign-off configuration, so that the frozen design can still be rebuilt
(section ECO 1 describes the first). Any other change after the freeze needs a
reason from a report, a review or a failing test.

What you see at the ports and registers, including the frame format and the
exact compression rule, is given in the interface specification (Turbot-BPC
interface). This document gives the structure behind it and the budgets that
the implementation must meet.

Data flow
---------

A block is 64 input beats, which is 256 FP32 values or 512 BF16 values. The
input unit collects 8 beats (32 lanes) at a time, transposes them and writes
four 256-bit plane words, one for each byte significance, into the staging
SRAM. The staging SRAM holds eight block slots of 32 words (4 planes of 8
words). When ``s_axis_tlast`` ends a stream inside a block, the input unit
fills the rest of the block with zero bytes, so every engine receives whole
256-byte blocks.

The dispatch unit reads plane p of a block and sends it to engine p as 32 beats
of 64 bits. Each engine codes its plane and returns a descriptor beat and the
payload words. The collection unit gathers each engine's beats into 256-bit
words in the output SRAM, where each engine owns a ring region of 64 words.
When the four payloads of the oldest block are complete, the output unit sends
the header beat and the four payloads on ``m_axis``.

Inside the engine, the match side searches block n+1 while the coding side
packs block n out of the other half of the ping-pong token buffer.

Throughput
----------

The locked goal is 256 FP32 values (1,024 bytes) every 540 core cycles, which
is 1.52 GB/s of input for one slice at 800 MHz. A BF16 block carries 512
values in the same 1,024 bytes.

An engine spends at most two cycles on each plane byte. The cycle budget of a
block is therefore built up as follows.

=========================================================  ======
Step                                                       Cycles
=========================================================  ======
match search, 256 positions at 2 cycles                    512
insertion of the previous block's last three positions     6
block start, table choice and descriptor                   22
block budget                                               540
=========================================================  ======

The match side must take at most 540 cycles from a block's first token to the
next block's first token for a block of 256 literals, with its input FIFO
never empty. The packer reads the code-table SRAM only on odd cycles, so it
codes at most one literal every two cycles, which is again 512 cycles for a
block of literals. The match side and the packer work on different blocks, so
each must fit the 540 cycles separately.

The other stages have far more room. The input takes 64 cycles for a block.
The staging SRAM sees 32 writes and 32 reads for each block. The longest frame
is a header and four raw payloads of 32 words, which is 65 beats on
``m_axis``.

The staging and output buffers absorb about eight blocks, so the rate is
measured only after they have filled. The testbench reports
``FIGURE block_cycles N``, the mean number of core cycles between the starts of
consecutive frames on ``m_axis`` over 16 FP32 blocks that follow a 16-block
warm-up, with ``m_axis_tready`` held high. It takes the worst of three data
mixes: stored raw, coded with literals only, and match-heavy. The goal
``bench_block_cycles`` is at most 540.

Frame latency
-------------

A frame leaves once all four engines have coded their planes, so its latency
depends on the data, on the blocks that follow it in the stream and on the
cycle in which it arrives. For one reference case the design's latency is
fixed here, so that a change in it is seen at the ports. The case is the test
stream ``table_enable``, one FP32 stream of 10 blocks (640 beats,
``s_axis_tlast`` on the last), whose plane bytes the reference model's
generator draws from a seeded random sequence (``model/gen_cases.py``, seed 9).
Plane p of block b holds content kind (b + p) mod 5 of this list: bytes 0x60
to 0x7F with no 4-byte sequence repeated, bytes near zero, copies of earlier
bytes with literal runs of 6 to 12, bytes 0x38 to 0x47 and 0xB8 to 0xC7 with no
4-byte sequence repeated, and uniform random bytes. The stream is sent at
full rate with ``m_axis_tready`` held high and ``TABLE_ENABLE`` at its reset
value of 0, so that every plane is stored raw. The figures hold for this
stream as a whole. Block 0 alone, or other data, moves them by up to 6 cycles.

=====================================================  ===================================================
Start                                                  First beat of block 0's frame
=====================================================  ===================================================
into an idle slice, after the table clear is over      613 cycles after the block's last beat when that
                                                       beat is taken at an odd edge after ``rst_n``
                                                       rises, 612 when at an even edge
from the first cycle after a core reset in which       edge 732 after ``rst_n`` rises (the block is in
``s_axis_tready`` is high                              by edge 70)
=====================================================  ===================================================

After a core reset the engines hold ``in_ready`` low for the 128 cycles in
which they clear their tables (interface specification, section Clocks and
resets), so the second figure also counts from the end of that clear. Both are
the RTL's own figures, not bounds from the requirements. The testbench run
``reset_latency`` takes the idle slice's block 0 in at edge 469 and fails when
either figure differs by a cycle.

Engine
------

The engine is split into a match side (``bpc_eng_match``) and a coding side.
The two halves meet at a token interface, on which the match side issues at
most one 16-bit token a cycle and every raw word of the block, and the coding
side accepts everything without back-pressure. The match side starts a block
only when the coding side has a free token buffer.

=====================  ============================================================
Unit                   Function
=====================  ============================================================
link receiver          16-entry input FIFO, ``in_ready`` from a register
lookahead              every byte from the history write point to 38 bytes ahead
                       of the match position
hash                   4-byte hash to a 9-bit bucket
head table             reads the bucket's newest position and writes the current one
chain walker           reads the chain at a candidate and takes the entry as the
                       next candidate
matcher                compares up to ``COMPARE_BYTES`` bytes a step against the
                       history, extends matches, picks the longer of two
                       candidates, the nearer on a tie
token writer           tokens and the block's raw bytes into the token buffer
cost                   four accumulators, one for each table, and the usable flags
packer                 codes literals with the chosen table and packs 64-bit words
link transmitter       8-entry output FIFO, outputs from registers
ring node              ring-domain registers and the handshake into the core domain
=====================  ============================================================

``COMPARE_BYTES`` (in ``bpc_pkg``) is the most bytes that one compare step
takes. It is set to 16, and every value from 4 to 16 builds and gives the
same token stream. A step reads the history word that holds its first source
byte s and the word after it, one from each bank, so the two words lie in
different rows when the first is odd. The pair holds the 16 - (s mod 8)
bytes from s on, between 9 and 16. The step compares
n = min(``COMPARE_BYTES``, 16 - (s mod 8), bytes left to the 35-byte limit,
bytes left in the block) lanes, and when all n lanes match, the candidate's
next step starts at s + n. Below a width of 10 the pair always holds every
lane. The bytes at the match position come from the lookahead register, two
words of it up to a width of 9 and three words above.

The width never changes the schedule. Each candidate gets one step in the two
cycles of a position, and a step that still matches advances at least
min(``COMPARE_BYTES``, 9) bytes. A match of L bytes therefore needs at most
floor(L/4) + 1 steps for each candidate, against the 2L cycles of its L
positions. The lookahead depth is set by the 35-byte limit, not by the width.
The trial synthesis counted the engine at every width from 4 to 16, and 16
comes nearest the 22,000-cell estimate.

==================  =======================  =====  ==============================================
Memory              Macro                    Count  Organization
==================  =======================  =====  ==============================================
history banks       ``fakeregfile_64x64``    2      even and odd 8-byte words of the 1 KB window,
                                                    so a word and the next are in different banks
head table          ``fakeregfile_128x64``   1      512 buckets of 16 bits, four to a word
chain banks         ``fakeregfile_128x64``   2      1,024 entries of 16 bits, bank by address bit 7
token buffers       ``fakeregfile_128x64``   2      words 0 to 31 raw bytes, 32 to 95 tokens
code tables         ``fakeram_256x64``       1      word s holds symbol s for tables 0 to 3
==================  =======================  =====  ==============================================

The two history banks hold 1,024 bytes. The maximum match distance is 1,016
bytes because the 8-byte word at the history write point is being replaced,
so a source byte is never taken from it. Each compared byte takes its source by
position, from the history SRAM when it is older than the history write point
and from the lookahead register otherwise. Overlapping copies and match
extension therefore never read a word that has not been written yet.

The code-table SRAM has one port, shared by fixed slots. Even cycles belong to
the cost unit and odd cycles to the packer. A ring write takes the port at
once, which is safe because ring writes are accepted only while the slice is
idle.

Top
---

==============  ===================================================================
Unit            Function
==============  ===================================================================
``u_input``     stream receiver and transposer, two 1,024-bit plane buffers,
                block padding at ``s_axis_tlast``
``u_staging``   staging SRAM and slot allocation, writes take priority over reads
``u_dispatch``  read scheduler, a credit counter and a link transmitter for
                each engine
``u_collect``   four link receivers, each with a 256-bit gather register
``u_output``    output SRAM, a ring region for each engine, header build and
                frame sender
``u_ring``      first ring node, slice configuration, hold and idle status
==============  ===================================================================

Both top memories are ``fakeram7_256x256`` macros behind ``bpc_sram_256x256``.
The staging SRAM holds 8 block slots of 32 words, and the output SRAM holds
four ring regions of 64 words.

The dispatch path from a staging read to the farthest engine's input register
takes 4 cycles. The read address leaves a register at edge 0, the SRAM data is
captured beside the SRAM at edge 2, the output register of the link
transmitter, under the target engine, captures its first beat at edge 3, and
the engine's input register captures that beat at edge 4. The scheduler issues
a read for engine p only when that engine's transmitter has room for the 4
beats of the word, counting the reads in flight. A credit returns when a beat
is accepted at the engine boundary.

Register ring
-------------

The ring is a byte-wide chain of nodes on ``ring_clk``. It runs from
``ring_in`` through ``u_ring``, then ``u_engine0`` to ``u_engine3``, and back
through ``u_ring`` to ``ring_out``. A node finds its address from a hop count
in the packet, so all four engines share one netlist and one abstract. The ring
has no back-pressure, so a node either completes a request or drops it and
sets a sticky error bit. Configuration registers live in the core domain and
reset with it, and each write reaches them through a four-phase handshake.

Code tables and engine configuration may change only while the slice is idle.
Setting ``CONTROL.hold`` stops dispatch after the same block in all four
engines. The slice is idle once the engines and the output buffer are empty.
The staging buffer is not part of idle. Blocks staged during the hold wait
there, and ``s_axis`` keeps accepting beats until the staging buffer is full
and four more beats wait in the input.
This way a host never waits on blocks that cannot leave, and the slice cannot
leave idle in the middle of a table load.

An engine's ring node cannot see whether the slice is idle. ``u_ring``
therefore marks every engine write packet as refused unless the slice is idle
and ``CONTROL.hold`` is 1, and it takes hold as 0 from the moment a write of 0
to ``CONTROL`` passes it. Idle alone is not enough, because the ring's copy
of idle lags the core by up to 4 ring cycles, and with ``CONTROL.hold`` at 0
dispatch resumes as soon as the hold guard below runs out. The engine drops a
refused write and sets its error bit. With ECO 1 only a broadcast or a write
to one of the slice's own engines counts as an engine write (section ECO 1).
Hold stays in force for 32 ring cycles after the last engine write leaves
``u_ring``, so that every accepted write is complete before dispatch resumes.
The packet format, the registers and the procedure are given in the interface
specification, sections Register ring, Hold and idle, and Registers.

Compression rule
----------------

Every position of a stream is inserted into the head and chain tables. The
last three positions of a block, whose hash needs the next block's first
bytes, are inserted at the start of the next block of the same stream. The
last three positions of a stream are never inserted. At each position that
starts a token, the engine tries the newest position with the same hash (c1)
and the entry that the chain holds for c1 (c2). It takes the longer match, the
nearer one on a tie, and sends a match when it is 4 bytes or longer. A match is
4 to 35 bytes long and never crosses the end of a block. A candidate is
checked against the distance range and the bytes seen in the stream, so the
tables are never cleared at a stream start.

For every block the cost unit sums the coded length under each of the four
tables. The engine takes the cheapest usable table, or stores the block raw
when no table is usable or none beats 2,048 bits. A table is usable only when
it is enabled and codes every literal of the block. Only literals are
entropy-coded.

The exact rule, including the hash, the validity of a candidate and the table
choice, is given in the interface specification, sections Compression and
Code tables. The reference model follows it bit for bit.

Clocks, resets and modes
------------------------

========  ==============  ===========================  =============
Clock     Port            Mode ``func``                Mode ``shift``
========  ==============  ===========================  =============
core      ``clk``         1.25 ns                      10 ns
ring      ``ring_clk``    10 ns, asynchronous to clk   10 ns
========  ==============  ===========================  =============

In mode ``shift`` the chip's test controller drives the 100 MHz shift clock
into ``clk``, so there is no clock multiplexer on the core tree. ``scan_en`` is
held low in mode ``func``.

Every flop has a synchronous reset or none, because the scan flops have no
asynchronous reset. ``rst_n`` and ``ring_rst_n`` are active low and must stay
low for at least 4 cycles of their own clock. The top brings each through a
two-flop synchronizer (``bpc_reset_sync``) in its own domain and drives the
four engines from one register after it. The engines register the reset once
more. The top's own logic enters reset straight from the synchronizer, so its
ports close three cycles after the reset port falls, and leaves it three
registers after the synchronizer. All four engines therefore leave reset in
the same cycle, one cycle before the top's own logic, and the engines' ring
nodes leave ring reset one cycle before ``u_ring``.

A core reset alone empties the buffers and every engine pipeline and returns
``CONTROL`` and ``TABLE_ENABLE`` to their reset values. The code tables and the
ring registers are kept. A ring reset alone returns the ring nodes to idle and
keeps the core's configuration. The complete behavior, including the cycles in
which a transfer can be lost, is in the interface specification, section
Clocks and resets.

Signals between the domains cross only through ``bpc_sync`` (single bits and
quasi-static values) or through a four-phase handshake whose data is held
still until the synchronized request arrives.

Scan and clock gating
---------------------

Every flop is on a scan chain of its own clock domain, so no chain crosses
clocks. The slice has 20 chains.

==========  ==============  ============  =================================
Chains      Where           Clock         Flops (estimate)
==========  ==============  ============  =================================
4e to 4e+2  engine e        ``clk``       1,544 each
4e+3        engine e        ``ring_clk``  181, the ring node
16 to 18    top             ``clk``       2,708, 2,708 and 2,706
19          top             ``ring_clk``  71, ``u_ring``
==========  ==============  ============  =================================

The engine has 4,813 flops, more than the 2,800 that the first area estimate
gave, because the candidate queue and the link FIFOs are registers. Each swap
to a scan flop costs 0.0729 um2 (SDFHx1 at 0.3645 um2 against 0.2916 um2), or
351 um2 in the engine. The chains are swapped and stitched in the layout flow
by location, and ``scan_out`` is tied to 0 in the RTL. The flow removes that
tie and its buffer when it hands ``scan_out`` to the last flop of the chain.

Register banks that are loaded together go through ``bpc_clock_gate``, with
the test enable tied to ``scan_en``. The enable of every gate includes its
domain's reset (``enable = load | !rst_n``), so a gated register still takes
its synchronous reset. While ``scan_en`` is high, every SRAM chip enable and
write enable is forced off inside its wrapper.

Floorplan
---------

The slice outline is a 2:1 rectangle of 420.12 by 210.06 um, fixed at the
RTL freeze from the engine area.

The four engines stand in a row along the north edge, all in R0, with plain
12 um channels between them. The top logic fills a strip 90 um high along the
south edge. The staging SRAM stands at the strip's west end beside the input
pins, and the output SRAM at its east end beside the output pins. The
registers on each engine's link ports (the transmitter's output register and
its clock gate, and the receiver's ready) sit in the strip directly under it.
The rest of each transmitter and receiver is placed freely, so the 256-bit
held words stay near the staging SRAM and the gathers near the output SRAM,
and only 64-bit beats cross the strip (Slice top cells by cause).
The clock enters at the southwest corner, where the chip's clock spine ends.

======================  ===========================================================
Side                    Ports
======================  ===========================================================
west                    ``s_axis_*``
east                    ``m_axis_*``
south, west corner      ``clk``, ``rst_n``
south, beside clk       ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
south                   ``scan_en``, ``scan_in``, ``scan_out``
======================  ===========================================================

The sizes follow from the engine outline and the top SRAM.

=================================  =======================================  ==========
Dimension                          Derivation                               Result
=================================  =======================================  ==========
engine core height                 east column 109.2 + two gaps of 1.08     117.72 um
                                   + 2.0 halo + 4.36 for the ring ports     (436 rows)
engine height                      core + two margins of 0.54               118.8 um
engine width                       1,638 sites of 0.054 + two margins       89.532 um
engine row                         4 x 89.532 + 3 x 11.988                  394.1 um
slice width                        7,740 sites of 0.054 + two margins       420.12 um
top strip height                   256x256 SRAM 84.0 + 3.0 halo each side   90 um
slice height                       118.8 + 90, rounded up                   210 um
=================================  =======================================  ==========

The engine width comes from the area. The core is 88.452 by 117.72 um, or
10,413 um2. The 8 macros take 2,575 um2 (five 128x64 at 280.9, two 64x64 at
234.1 and one 256x64 at 702.2). The placed cells at width 16, with scan flops,
take 2,973 um2 and the taps 81 um2, so cells, taps and macros fill 54.1% of
the core. The outline is fixed from the placed area after scan and taps,
because the netlist area alone reads about 3 points low. The slice is wider
than the engine row needs, by 12 um at each end, because the 2:1 outline of
the plan is kept, and its height is set by the engine and the strip.

Each engine is split along the pin sides. The match unit takes the west half,
next to the link inputs, and the packer the east half, next to the link
outputs. Every macro has its pins on M4 along one vertical edge, which faces
west in R0.

===================  =======================================  ===========
Macros               Place                                    Orientation
===================  =======================================  ===========
head table           west edge, top of the column             MY
history banks 0, 1   west edge, below the head table          MY
chain banks 0, 1     north edge, facing each other across     MY, R0
                     the chain walker
token buffers 0, 1   east edge, top and bottom of the column  R0
code tables          east edge, between the token buffers     R0
===================  =======================================  ===========

The rows between the head table and chain bank 0 are kept at least 14 um long,
because shorter rows get no tap cell. The ring ports sit on the west and east
edges at the same height, below the east column, so that neighboring engines
join with straight wires across the channel.

Neither 256x256 SRAM is rotated, because its pins are on M4 along one vertical
edge. The staging SRAM is mirrored (MY) so that its pins face east toward
``u_input`` and ``u_dispatch``, and the ``s_axis`` wires cross it on M5 to M7.
The output SRAM stays in R0 with its pins facing west toward ``u_collect`` and
``u_output``.

Engines route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power only.

Spare cells
~~~~~~~~~~~

Each level carries spare cells in its base layers, so that a metal-only ECO
(section ECO stage) can change logic. They are added after global placement,
before the scan chains are stitched, and are counted apart from the function's
cells in every cell figure of this document and the README.

=================  ===========  ===========  =============================================
Level              Groups       Spare cells  Share of the level's cells
=================  ===========  ===========  =============================================
engine (each)      11           176          1.0% of 17,369 function cells
slice top          17           272          1.1% of 24,925 function cells
=================  ===========  ===========  =============================================

Every group has the same mix of RVT cells: ``NAND2xp5``, ``NOR2xp33``,
``AOI21xp5``, ``OAI21xp5``, ``INVx1``, ``INVx2``, buffers of three sizes
(``BUFx2``, ``BUFx4``, ``BUFx6f``), two delay cells (``HB1xp67``,
``HB2xp67``), an ``AO22x1`` and two scan flops (``SDFHx1``), with two
``TIELOx1`` cells that tie the group's inputs at most 16 pins each. The kit
has no 2:1 mux cell, so the ``AO22x1`` with the group's ``INVx1`` on its
select forms one. The buffers and delay cells are there for metal-only hold
and slew fixes, because such a change can only use what is already placed.

The positions follow a rule evaluated on the placed database, not fixed
coordinates. Every cell is legalized in a trial, and the legal positions give
the candidate sites: squares of the placed logic on rows, at least three cells
deep and two microns clear of every macro halo. A greedy cover then picks sites
until every register of the named units lies within 25 um of one (engine: the
matcher, the inserter and the packer; slice: dispatch, collect and output). The
remaining groups go to the largest logic areas that are still uncovered. The
check allows 30 um, so that legalization and later repair may move a cell
and keep the rule. In the engine 6 groups cover the named units and 5 cover
the rest of the logic.

The combinational spares have their inputs on the group's tie nets and their
outputs open, and they are ``dont_touch``, so that repair neither uses nor
removes them. Each spare flop takes its clock from the clock net that most of
the function's flops within 30 um use (``clk`` in every engine group), joins
the clock tree at the nearest leaf when the tree is built, and is stitched into
that clock's scan chain with only its D tied. The flops are not ``dont_touch``,
because the tree builder would then leave them unclocked.

The floorplan check (``make check-floorplan``, ``make
check-floorplan-slice``) reads the placed database and fails when a group's
count or mix differs, when a register of a named unit is more than 30 um from
every group, when a spare input is not on its group's tie net, when a
combinational output is connected, or when a spare flop is unclocked, off
``scan_en`` or on no chain. The scan-shift check counts the spare flops in
the traced chain lengths, and the SLVT share counts the spare cells apart.

The sign-off structure check finds nothing on the spares (no unread input, no
constant output and no undriven net), so the sign-off configurations list
none of them. An ``[[allow]]`` entry that matches no finding fails that
check, and the floorplan check above is the list of spares with their reason.

.. image:: images/bpc_engine_spares.png
   :width: 360

The engine with its 11 spare groups marked, from ``make spare-images`` on the
release run's layout (Release 1.0 in the README).

.. image:: images/bpc_slice_spares.png
   :width: 600

The slice with its 17 spare groups marked, from the same run. The groups
follow the top's logic under the engine row and beside the two SRAMs.

Quad floorplan
--------------

The quad floorplan is a second outline of the same RTL, constraints and
testbench, built with ``FLOORPLAN=quad`` beside the release 1.0 floorplan
(``row``, the default). The row floorplan's top strip is as high as a
256x256 SRAM while the top's cells fill about 15% of it, and the quad
recovers that area. Its slice is 373.68 by 186.84 um (69,818 um2), 21% below
the row's 88,250 um2, against a goal of at most 70,000 um2.

The engines stand in two rows of two on either side of a top strip, the north
row in R0 and the south row in R180, so that every engine's link, clock, reset
and scan pins face the strip. ``u_engine0`` to ``u_engine3`` stand north-west,
north-east, south-east and south-west, so that each ring hop crosses the
channel between the engine columns or the strip's east end. A side column runs
along each short edge: the west one holds the staging SRAM (MY, pins east) and
the input logic, the east one the output SRAM (R0, pins west) and the output
logic. Both SRAMs stand across the strip.

===================================  =========================================  ===========
Dimension                            Derivation                                 Result
===================================  =========================================  ===========
engine core                          284 rows by 2,513 sites                    135.702 by
                                                                                76.68 um
engine outline                       core + two margins of 0.54                 136.782 by
                                                                                77.76 um
engine area                          within the die area goal of 10,637 um2     10,636.2 um2
strip                                108 rows, set from the global route's      29.16 um
                                     congestion (runs, Quad floorplan)
channel between the engine columns   as in row, no rows                         11.97 um
side columns                         2:1 gives the strip + 13.824               42.984 um
slice core                           684 rows by 6,880 sites                    371.52 by
                                                                                184.68 um
slice outline                        core + two margins of 1.08                 373.68 by
                                                                                186.84 um
===================================  =========================================  ===========

With a strip of s, the core is 2 x 77.76 + s high and 2 x 136.782 + 11.988 +
2c wide, so the 2:1 outline gives columns of c = s + 13.824 um. A strip of n
rows takes 576 + n rows and 5,800 + 10n sites. The plan's estimate of a
135 by 78 um engine holds. Its columns of about 40 um and a strip of 24 to
30 um are tied together by the 2:1 outline, and the largest strip whose
outline stays within 70,000 um2 is 108 rows.

The engine keeps the row engine's core area in a wide, low outline. Its
memories stand along the north edge and the two short edges with their pin
edges facing logic, and its pins keep the row engine's order.

===================  ==================================================  ===========
Macros               Place                                               Orientation
===================  ==================================================  ===========
head table           west edge, over history bank 0                      MY
history bank 0       west edge, below the head table                     MY
history bank 1       north edge, pins facing the west column             R0
chain banks 0, 1     north edge, facing each other across the walker     MY, R0
code table           north edge, pins facing the east column             MY
token buffers 1, 0   east edge, top and bottom of the column             R0
===================  ==================================================  ===========

Two pin edges that face each other share a band of logic 22 um wide, and two
edges without pins stand 4 um apart. Every memory's y is a whole number of M4
pitches (0.048 um), which centres its pins on M4 tracks. The row engine's
chain banks stand 0.036 um off the tracks, and its detailed routing stage ends
with violations at their pin edges, while the quad engine's ends clean.

In the strip, each engine's transmitter and receiver registers are fenced in a
band 10 um deep against its own pins, the transmitter over the half of the
engine that holds the link inputs and the receiver over the other half. The
quad fences more of each than the row. The transmitter's held word is fenced
with it, so the staging read data crosses the strip as one 256-bit bus to the
four transmitters, and the receiver's payload state and payload queue are
fenced with its ``out_ready``. The gathered words stay beside the output SRAM.
Left free, the held words and the payload state went to the SRAMs in the
columns, and the east engines' ``in_ready`` and the south-west engine's
``out_valid`` then reached their registers 30 to 79 ps over the 850 ps
budget. The register that drives the four engines' ``rst_n`` is fenced at
the centre of the strip.

The engines' port budgets hold from the engine's mean register clock, while
the flat paths through its ports keep the part of the budget that the engine
itself does not use as slack, so the top's repair cannot see a path that
misses its budget in context. The quad's layout stages therefore read the
slice's constraints with a guard: from the clock tree on, each link port of
each engine gets a maximum delay, and each link output a minimum delay, that
hold the top's share of the budget to the budget less 10 ps (setup) or plus
5 ps (hold), computed from the engine's timing view in the session. On the
last layout the maximum delays lay between 816 and 1,046 ps, below the
1,250 ps period, and the minimum delays between 24 and 36 ps, above the
hold check's 0, so the guard only tightened the checks. The sign-off, the
hand-off constraints and the timing views use the slice's constraints alone,
and the context check judges the budgets on the finished layout. The engines'
scan ports are left out of the guard, and their pins stand at the mouth of
the channel between the engine columns instead (table below).

The gaps between the SRAMs and the engines hold rows, for the buffers of the
SRAM pins that face them, while the channel between the engine columns holds
none. Left without rows, the gaps made the repair on the routed slice string
up to 16 buffers on one write data net above the output SRAM.

======================  =================================================================
Side                    Ports
======================  =================================================================
west, above the         ``s_axis_*``, six tracks apart
staging SRAM
east, below the         ``m_axis_*``, six tracks apart
output SRAM
south, west corner      ``clk``, ``rst_n``
south, beside clk       ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
south, at the channel   the engines' scan ports, ``scan_in[15:0]`` and ``scan_out[15:0]``,
                        within 14 um of the channel's middle
south                   ``scan_en``, ``scan_in[19:16]``, ``scan_out[19:16]``
======================  =================================================================

The clock enters at the southwest corner. The tree builder takes it north in
the west column and east along the strip, and the four engine clock pins stand
in the middle of the engines' strip edges, about 75 um each side of the
strip's centre. The insertion and skew budgets are those of the row floorplan.

The quad draws the row's power from 21% less area through the same 50 um bump
pitch, so its top grid has denser straps: M7 on a 4.32 um pitch (5.4 in row),
and M8 and M9 on 5.4 um (10 in row), where VDD and VSS alternate 2.7 um
apart, which leaves the 1.0 um that wide straps need between them. The split of
the 3% drop, 0.5% in the engine and 2.5% at the top, stays. The top takes 24
spare groups (384 cells) in place of 17, because its flops spread along the
strip and both columns, and the groups are placed to reach each register
group's centre as well as each flop.

One register group's centre is waived from the reach in the quad's floorplan
check, with its reason printed: ``u_output.header_data``. Its four 15-bit
payload fields are loaded from the four receivers' payload queues, which are
fenced in the strip against their own engines, so each field stands by its
receiver and the 128-bit register's centre falls inside the south-east
engine, where no spare can stand. Every one of its flops keeps the 30 um
reach, and the check fails on a waiver that names no register group. The
header fences tried to keep the register together (run record Quad
floorplan, section Budgets and spare reach) missed two engine hold budgets
or, with the link guard above, crowded the strip's east end and failed the global
route or the repair.

Clock tree
----------

The top's tree is built by the clock tree builder from the ``clk`` port, with
a skew bound of 30 ps, and feeds the four engine clock pins, both SRAMs and the
top's register groups. It balances its own sinks against the engine's internal
insertion delay, which it reads from the engine's timing view. Its trunk nets
get double width and spacing. Each of the top's 103 clock gates is sized by the
registers it drives (ICGx3 up to 32, ICGx4 above) before the tree is built,
because the wrapper's ICGx1 gave edges of 200 ps behind a leaf buffer and put
the top's gated registers 50 ps to 100 ps after the rest.

========================================  =========  =====================
Budget                                    Insertion  Skew
========================================  =========  =====================
top, clock port to engine clock pins      300 ps     20 ps between engines
engine, clock pin to flops and macros     250 ps     40 ps
top sinks against engine sinks                       40 ps
margin                                    50 ps
total                                     600 ps     100 ps
========================================  =========  =====================

The top's own flops must arrive together with the engines' flops, at about
550 ps. With the 40 ps of skew allowed between the two groups they can reach
590 ps, which leaves them only 10 ps under the 600 ps cap. The ring clock has
the same caps and far fewer sinks.

Power grid and IR drop
----------------------

The engine grid has M1 and M2 rails under the rows, M5 and M6 straps on a
4.32 um pitch, and dense M5 straps over every macro's M4 supply bars. Its M6
straps are its supply pins. The top adds M5 and M6 straps in the strip, M7
straps that cross every engine's M6 pins, and M8 and M9 straps over the whole
outline. An M8 strap would join an engine's M6 pin only where it happens to lie
over it, so the M7 layer is required.

The static drop limit of 3% per rail is shared between the levels, because
their drops add.

=======  =======  ==============  =================================
Level    Share    At 0.63 V       Checked by
=======  =======  ==============  =================================
engine   0.5%     3.2 mV          the engine's own IR run
top      2.5%     15.8 mV         the top's IR run with the engines
total    3.0%     18.9 mV
=======  =======  ==============  =================================

Each rail's bumps are on a 50 um pitch, and each bump feeds the top grid as a
16 um pad-wide group of points on the M9 straps. A single point for each bump
overstates the drop under the engine row. The macro power estimates are
2.0 mW for a 128x64, 1.2 mW for a 64x64, 1.5 mW for the 256x64 and 5 mW for a
256x256, so the macros take 13.9 mW in each engine and 65.6 mW in the slice.

Timing budgets
--------------

The period is 1,250 ps with 40 ps of setup uncertainty and 5% derates. The
SRAMs have a typical view only, so their clock-to-output of 218 ps and their
setup of 50 ps are derated by 10%, to 240 ps and 55 ps. Port budgets count from the mean clock arrival at the port
registers, so the clock insertion delay is not subtracted from them.

==============================================  ============================  =========
Path                                            Derivation                    Budget
==============================================  ============================  =========
``s_axis`` inputs to the first register         1,250 - 560 - 40              650 ps
register to ``m_axis`` outputs and              1,250 - 620 - 40              590 ps
``s_axis_tready``
``m_axis_tready`` to the first register         1,250 - 620 - 40              590 ps
slice ring ports                                10,000 - 4,000 - 40           5,960 ps
engine link inputs, inside the engine           1,250 - 625 - 40              585 ps
engine link outputs, inside the engine          1,250 - 850 - 40              360 ps
engine ring ports, inside the engine            10,000 - 6,000 - 40           3,960 ps
head read data to chain address, chain read     1,250 - 40 - 240 - 55 setup   about
data to chain or history address                                              900 ps
staging read to the farthest engine input       4 cycles, about 300 um of
register                                        wire in the last two
==============================================  ============================  =========

Both ``tready`` ports take the 620 ps delay, the stricter value whichever way
the stated delays are read. The engine's link inputs split the cycle evenly
with the top. The link outputs leave the top 850 ps, because in the top
``in_ready`` and ``out_valid`` feed logic ahead of their registers and the
collect receiver gathers each engine's beats beside the output SRAM, up to
290 um from the pins. The engine's outputs come straight from registers and
need under 300 ps. The engine's ring ports keep 4,000 ps
on each side of a hop and leave 2,000 ps for the channel and the ring skew. The
chain step runs macro to macro inside one cycle, so the chain banks face each
other across the chain walker and the history and head macros face the match
unit.

The engine is closed once, to the port budgets in its own constraints, and the
same netlist stands in four places, so each placed copy holds only where the
top keeps its side of every budget. ``make check-context`` measures this on the
flat slice, read from both levels' routed netlists and extractions, in both
modes. For each copy and port group it takes the latest arrival at every engine
input pin and the required time at every engine output pin at SS, and the
earliest arrival and the hold requirement at FF. Each time counts from that
copy's mean register clock arrival in the same extraction and corner, which is
the reference that the engine's constraints take: the mean over the copy's
rising-edge registers of the clock, without SRAMs and clock gates, each
midway between its early and late arrival. The times are read at the engine's
port buffers, which stand at the pins, so the top's wire up to a pin counts in
the top's share.

=============  ===============================================  ====================
Check          Figure                                           Passes when
=============  ===============================================  ====================
setup, input   arrival - mean                                   at most the budget
setup, output  period + mean - setup uncertainty - required     at most the budget
hold, input    earliest arrival - mean                          at least the minimum
hold, output   mean + hold uncertainty - hold requirement       at least the minimum
=============  ===============================================  ====================

The budgets and minimums are read from the engine's constraints for each mode.
A hold figure below its minimum of 0 is a miss even where flat hold passes,
because an engine that later meets only its own minimum would then fail in
that place. The check also gives each copy's reference pin (the register
nearest the mean), the arrival at each engine clock pin and the spread over
the four copies. It writes one table for all modes and corners to
``build/sta/context/budgets.txt``, which goes into the hand-off.

These are the worst figures over the four copies in ``func`` in the release
1.0 layouts (README, Release 1.0). In ``shift`` the hold figures are the same
and every setup figure is within its wider budget.

==================  =====================  ======  ==========
Group               Setup at SS            Budget  Hold at FF
==================  =====================  ======  ==========
link inputs         493.1 ps               625     21.2 ps
link outputs        740.9 ps               850     2.0 ps
ring inputs         695.1 ps               6,000   31.8 ps
ring outputs        1,043.7 ps             6,000   38.7 ps
scan inputs         226.2 ps               625     6.2 ps
scan outputs        467.0 ps               625     90.2 ps
ring scan inputs    4,136.9 ps             6,000   18.0 ps
ring scan outputs   4,357.1 ps             6,000   96.4 ps
==================  =====================  ======  ==========

Against the first split of 625 ps each way, the link outputs missed in all
four copies of the second RTL freeze's layout (699 to 761 ps), because the top
uses ``in_ready`` and ``out_valid`` in logic before its first register and
routes the ``u_engine0`` beats across the strip. The engine's constraints now
leave the top 850 ps of those paths, and the engine was closed again to the
360 ps that remain. The run record Engine budgets in context gives the paths.
The four clock pins arrive within 9.7 ps of each other at SS and 8.4 ps at
FF. ``make signoff`` also raises the link inputs' hold minimum to 40 ps in a
copy of the engine's constraints and requires the check to fail on it
(``scripts/context_fault.sh``).

The SLVT share is held to at most 28% of cells. Synthesis maps to LVT and RVT
only, and repair may add SLVT while a project script counts the share.

ECO stage
---------

Each level's flow has an ECO stage between detailed routing and fill
(``make engine-eco``, ``make slice-eco``). It reads the routed database, applies
a change list in one of two modes, routes the nets that the list touched, and
times both modes at SS and FF on the extracted routes. Fill and the final
views take the stage's database. The release flow runs it in ``all`` mode with
no change list, where it holds the closing repair on the extracted routes (the
memory inputs' hold and the long scan enable nets). On the same inputs that
repair gives the same database again.

======================  =======  ===================================
Variable                Default  Meaning
======================  =======  ===================================
``ENGINE_ECO_MODE``     all      ``metal`` or ``all``
``ENGINE_ECO_CHANGES``  none     change list of the engine, Tcl
``SLICE_ECO_MODE``      all      ``metal`` or ``all``
``SLICE_ECO_CHANGES``   none     change list of the slice, Tcl
======================  =======  ===================================

The stage's stamp holds the change list's content and the mode, so make reruns
the stage, fill and the final views when either changes. You keep the release
layouts in ``build/`` and run an ECO in a copy of the project and its builds,
which ``make eco-copy`` writes to ``build/eco_test``. It copies the level
folders that are built, names any that is not, and stops with an error when
no level is built. Inside that copy, for example::

    make engine-final ENGINE_ECO_MODE=metal ENGINE_ECO_CHANGES=tests/cases/eco_engine_metal.tcl

A change list calls the procedures below, and names pins as ``INSTANCE/PIN``.
Spares are the instances named ``spare_gNN_KIND`` (``spare_g03_buf4``, for
example). A spare is free while its inputs are on its group's tie nets and its
outputs are open.

=========================================  ==============================================================
Procedure                                  Change
=========================================  ==============================================================
``eco_resize INSTANCE TARGET``             gives the cell the master ``TARGET`` (``all`` mode only), or
                                           moves its function onto the free spare ``TARGET`` of the same
                                           function, where the old cell keeps its place with its inputs
                                           tied and its output open
``eco_insert_buffer NET LOADS TARGET``     drives the pins ``LOADS`` from ``NET`` through a new net
                                           ``eco_net_N`` and a new buffer of the master ``TARGET`` (``all``
                                           mode only) or the free spare buffer or delay cell ``TARGET``
``eco_connect_spare SPARE {PIN NET ...}``  connects pins of a spare to nets, and makes a net that does
                                           not exist. Each pin must be free
``eco_move_pin PIN NET``                   moves a pin onto another net
=========================================  ==============================================================

In ``metal`` mode the stage first repeats the release's closing repair, which
rebuilds the release database, and then applies the change list to it. No cell
moves or changes its master, so a resize or an insertion must name a spare,
and only spares take new function. The old wires of the touched nets are
removed, the nets are routed in an incremental session, antennas are cured
with metal alone, and nothing is repaired. The stage prints ``eco: STOP`` with
the reason and exits with an error, before anything is saved, when:

- a procedure is asked for a new master or a new cell, names a spare that is
  in use, or moves a function onto a cell of another function;
- a touched net is left with no driver or with several;
- the route is left with violations, an antenna violation remains, or the
  cell count has changed;
- a setup or hold slack is negative, or a slew, capacitance or fanout limit
  is broken, in ``func`` or ``shift`` at SS or FF.

The last case is a change that needs a repair, which only the base layers
could give. You then choose other spares, such as a delay cell next to the
endpoint, or make the change in ``all`` mode.

In both modes the stage also stops when a procedure names an instance or a
net that the layout does not hold, or when the router ends with an error.
When the router ends on a pin without an access point, the stage removes the
wires of the nets that its message names, or of every signal net when it
names none, and routes again, and it stops after the third such end.

``make eco-tests`` runs every change list of ``tests/cases/eco_expect.txt``
on a copy of both routed levels in ``build/eco_tests``, the slice's list
first, and compares each with its expected outcome. A pass must end with exit
status 0, the stage's database written and no stop line; a stop must end with
an error, a stop line that contains the expected text, no database written,
and the routed database and final DEF unchanged. A list that the stage did
not apply, a time-out after 30 minutes and a missing list are misses. The
lists cover the functional metal changes of both levels, the metal resize onto
a spare, the ``all``-mode list, the hold stop, ten refused lists, and planted
faults at the router and the antenna count. ``make signoff`` runs it as its
step ``eco-tests``.

In ``all`` mode the change list comes first. New and resized cells are
legalized among the locked cells of the release, the touched nets and those of
moved cells are routed, and the closing repair then runs on the whole design.
The stage prints any violation that the repair leaves and saves its database.

A metal change is signed off with ``signoff/bpc_engine_eco.toml`` for the
engine and ``signoff/bpc_slice_eco.toml`` for the slice. Each includes its
level's locked limits, judges the layout in the copy, and has a ``[frozen]``
table whose start is the release layout in ``build/`` and whose base layers
must be kept, so the ``frozen`` check shows that every cell and filler is that
of the release. Its ``files.synth`` is the release's synthesized netlist, so
the equivalence check fails exactly where the change list changed the logic,
and its ``points.txt`` lists those points. The slice's configuration takes the
engine's layout and views from the same copy. A functional change also fails
the ``rtl`` check at the same points, and the bench on the final netlist, on
which the power and IR checks rest, fails wherever a test sees the change.

ECO 1
-----

ECO 1 lets a busy slice pass ring writes that are addressed to later slices
on a chain, so that one slice of a chain can be loaded while the others run.
Before it, ``u_ring`` took every write with ``broadcast`` set or ``hop`` not 0
as an engine write and refused it while the slice was not idle, so a busy
slice refused every write to the slices behind it. With ECO 1, ``u_ring``
takes a write as an engine write only when it is a broadcast or its ``hop`` is
1 to 4 as it arrives on the first pass. Only such a write is refused while the
slice is not idle or ``CONTROL.hold`` is 0, and only such a write starts the
32-cycle hold guard. The behaviour at the ports, on a chain and under a ring
reset is given in the interface specification (Turbot-BPC interface), sections Register ring and
Slices on one ring. The engine is not changed.

The change came after the RTL freeze, so it is made as an ECO. The released
RTL, testbench, constraints and layout scripts stay as they are, and ``make``
still rebuilds release 1.0 (row) and release 1.1 (quad) from them. The change
to ``bpc_ring.sv`` is a patch in ``eco/``, which ``make eco1-tree`` applies to
a copy of the tree in ``build/eco1/tree``. The target stops when the patch
does not apply cleanly. The patched copy is the design of the ECO, and
release 1.2 is the changed slice of each floorplan with the engine of its
release.

Decode on spare cells
~~~~~~~~~~~~~~~~~~~~~

The release netlist decodes the target of a packet (``broadcast`` low and
``hop`` 0) with one five-input gate on the outputs of the header registers
(``u_ring.ring_data``). The engine write decode is a two-input OR of that
gate's output and command bit 0, so it is low for a write that is not for
``u_ring``. The change list moves the OR's target input to a new net, which is
low for a broadcast and for ``hop`` 1 to 4::

    not_own_engine = NOT((NOT hop[3] AND (hop[2] XOR (hop[1] OR hop[0]))) OR broadcast)

Six spare cells of one group build it from the registers' inverted outputs.

============  =============================================  =====================================
Spare         Function                                       Inputs
============  =============================================  =====================================
``NAND2xp5``  ``hop[1]`` OR ``hop[0]``                       inverted header bits 0 and 1
``INVx1``     NOT (``hop[1]`` OR ``hop[0]``)                 the ``NAND2xp5``
``INVx2``     ``hop[2]``                                     inverted header bit 2
``AO22x1``    ``hop[2]`` XOR (``hop[1]`` OR ``hop[0]``),     the ``INVx2`` with the ``INVx1``, and
              as a 2:1 mux                                   inverted bit 2 with the ``NAND2xp5``
``NOR2xp33``  ``broadcast``, as an inverter                  inverted header bit 4 on both inputs
``AOI21xp5``  ``not_own_engine``                             inverted header bit 3 with the
                                                             ``AO22x1``, and the ``NOR2xp33``
============  =============================================  =====================================

The decode script (``eco/ring_decode.tcl``) finds its cells and nets by query
from the header registers, through any buffers. The target decode is the only gate whose five
inputs are header bits 0 to 4, and the engine write decode is the only
two-input gate on its output whose other input is an inverter of header bit
6. A query that finds no match or more than one stops the stage. One script
therefore serves both layouts, and each floorplan's change list
(``eco/changes_row.tcl``, ``eco/changes_quad.tcl``) only names its group.

No rule places a spare group beside ``u_ring``, whose registers stand by the
ring pins. The distances from the centre of ``u_ring``'s 21 header registers
and from the engine write decode gate to the groups that hold the six cells
were therefore measured on both released final layouts
(``scripts/spare_distance.tcl``, Manhattan distance), and the nearest group
was taken. The change list uses no spare buffer, and the stage's slew and
capacitance checks judge the new nets.

=========  =============  ======================  ======================  ===============
Floorplan  Spare group    From header registers   From engine write gate  Nets rerouted
=========  =============  ======================  ======================  ===============
row        ``spare_g01``  14.6 um                 17.0 um                 14
quad       ``spare_g03``  15.0 um                 18.3 um                 14
=========  =============  ======================  ======================  ===============

No cell is added, removed, resized or moved in either layout.

Layout flow
~~~~~~~~~~~

``make signoff`` builds ECO 1 for its floorplan after the release layouts,
in ``build/eco1/row`` or ``build/eco1/quad``, in these steps:

#. ``make`` compares the SHA-256 of each rebuilt release final DEF, at both
   levels, with the released figures in ``eco/released.txt``, and stops on a
   difference.
#. It copies the release's final database, the one that was signed off,
   after the closing repairs and fill.
#. The slice's ECO 1 stage (``flow/bpc_slice/eco_final.tcl``) reports every
   ring path within 10 ps of zero slack in both modes at SS and FF. It runs
   the change list in ``metal`` mode with the procedures of section ECO
   stage, which reroutes only the touched nets, and times both modes at SS
   and FF. It stops, saving nothing, on any stop condition of that section,
   so it must end without violations. The ring paths within 10 ps of zero
   are then reported again.
#. The stage writes the changed slice's final layout in
   ``build/eco1/<floorplan>/bpc_slice``, from which the GDS and the views
   are built. The engine's build and sign-off run are those of the release.

The release flow's ECO stage lies before fill, and the change does not run
there. It lands on the database that was signed off, so that its base layers
are those that were released, fill included, and no step of the release flow
runs after it. The hash comparison ties that database to the release, so a
rebuild that did not repeat the release stops the flow before the change is
made.

Sign-off of ECO 1
~~~~~~~~~~~~~~~~~

ECO 1 has a sign-off configuration for each floorplan, ``bpc_slice-eco1``
(row) and ``bpc_slice-eco1-quad``, with the slice's locked limits, which are
the same as the release's.

* The ``[frozen]`` table starts from the release's final DEF and keeps its
  base layers, so every release cell, fill included, must keep its master,
  place and orientation, and no other cell may stand in the layout.
* The design is the patched RTL, which the ``rtl`` check compares with the
  changed netlist.
* The synthesized netlist is the patched copy synthesized by the release's
  synthesis script (``make eco1-synth``), which the ``equiv`` check compares
  with the changed netlist. Equivalence checking proves that synthesis equal
  to the patched RTL, with the engine as a black box and both resets held
  for 8 cycles at the start (``make eco1-equiv``).
* Its own targets are no base cell added, removed, resized or moved. A
  planted change of the release's final DEF must make the release
  comparison fail.

``make signoff`` then runs the project's checks on the changed slice with
the release engine: flat timing, the engine budgets in context, insertion and
skew, the IR split, the SLVT share, the floorplan and the scan shift. The
slice's floorplan check takes the six spares of the change list's group as
used, and fails unless each of them is driven off its ties and loaded while
every other spare stays free. The figures of the changed layouts are in the
README (section Release 1.2) and the run record ECO 1.

ECO 2
-----

ECO 2 makes an engine's ring node set its ``ERROR`` bit for a register write
of fewer than 3 bytes that ``u_ring`` has marked ``refused``. In releases 1.0
to 1.2 the node's too-short check takes only the packets that it accepts, and
the error of a refused register write is set at its byte 2, where a write of 1
to ``ERROR`` clears the bit instead. A refused write that ends before byte 2,
such as a write to a busy slice that a ring reset ahead of it on a chain cuts
after its header, therefore sets no bit at all. With ECO 2 the too-short
check takes every packet of which the node is the target, refused or not.
The partial-word check of table writes still takes only accepted packets, and
nothing else changes at the ports. The rule is given in the interface
specification (Turbot-BPC interface), section Register ring. ``u_ring`` has
no such gap, because it sets ``ERROR`` at the header of every refused packet
that it is the target of, and the slice top is not changed.

Like ECO 1, the change is made on the released design. The patches of the
engine's ring node (``bpc_eng_ring_node.sv``), the reference model and the
testbench are in ``eco/``, and ``make eco2-tree`` applies ECO 1's patches and
then ECO 2's to a copy of the tree in ``build/eco2/tree``, which is the design
of the ECO. It is the engine of release 1.2 of each floorplan with the change,
under the slice top of release 1.2.

Too-short check on a spare
~~~~~~~~~~~~~~~~~~~~~~~~~~

The release netlist forms the ring node's two end-of-packet errors in one gate
tree. An ``OR4x1`` gives NOT (packet end AND taken) from NOT ``byte_valid``,
``byte_count`` = 0, ``refused`` and NOT ``target``, an inverter gives NOT
(table write ending inside a word), and an ``AO331x1`` joins both with the
command and byte count, low for either error. The change list takes
``refused`` out of the ``OR4x1`` by moving that input to a tie-low net, so that
the gate gives NOT (packet end AND target), and puts ``refused`` back into the
table term alone on a spare ``NAND2xp5``::

    packet_end_n = OR4(NOT byte_valid, byte_count == 0, 0, NOT target)
    table_n      = NAND2(table write ending inside a word, NOT refused)

The old inverter keeps its place, with its input on the tie net and its output
open. The change list (``eco/engine_short_write.tcl``) finds every cell and net
by query from the registers ``u_ring_node.packet_refused`` and
``u_ring_node.packet_target``: the four-input OR with one input on the target's
inverted output and one on an inverter of the refused register's, the single
load of its output, and the inverter that drives two pins of that load. It
takes the nearest free ``NAND2xp5`` spare to the ``AO331x1``, with the tie net
of its group, and stops when a query finds no match or more than one, so one
list serves both floorplans.

=========  =================  ==============================  =============
Floorplan  Spare              Distance from the ``AO331x1``   Nets rerouted
=========  =================  ==============================  =============
row        ``spare_g11``      11.3 um                         5
quad       ``spare_g10``      13.7 um                         5
=========  =================  ==============================  =============

No cell is added, removed, resized or moved in either engine.

Layout flow
~~~~~~~~~~~

``make signoff`` builds ECO 2 for its floorplan after ECO 1, in
``build/eco2/row`` or ``build/eco2/quad``, in these steps:

#. ``make`` compares the SHA-256 of the rebuilt release's final DEF files with
   ``eco/released.txt`` and copies the release engine's final database, after
   the closing repairs and fill.
#. The engine's ECO 2 stage (``flow/bpc_engine/eco_final.tcl``) times both
   modes at SS and FF, runs the change list in ``metal`` mode with the
   procedures of section ECO stage, which reroutes only the touched nets, and
   times both modes again. It stops, saving nothing, on any stop condition of
   that section.
#. The stage writes the changed engine's final layout in
   ``build/eco2/<floorplan>/bpc_engine``, from which its GDS and views are
   built.
#. ``make`` compares the final DEF files of release 1.2, ECO 1's changed slice
   and the release engine under it, with ``eco/released_1_2.txt``, and copies
   the slice's final layout unchanged. The slice's GDS and views are then built
   again around the changed engine.

The changed engine's abstract equals the release's byte for byte, so the
slice top needs no change. Its timing views move by a fraction of a
picosecond (run record ECO 2).

Sign-off of ECO 2
~~~~~~~~~~~~~~~~~

ECO 2 has two sign-off configurations for each floorplan, with the locked
limits of each level: ``bpc_engine-eco2`` and ``bpc_slice-eco2`` (row), and
``bpc_engine-eco2-quad`` and ``bpc_slice-eco2-quad``.

* The engine's ``[frozen]`` table starts from the release engine's final DEF
  and keeps its base layers. Its targets are no base cell added, removed,
  resized or moved.
* The engine's design is the patched RTL, which the ``rtl`` check compares
  with the changed netlist. The synthesized netlist is the patched engine
  synthesized by the release's synthesis script (``make eco2-synth``), which
  the ``equiv`` check compares with the changed netlist, and equivalence
  checking proves that synthesis equal to the patched RTL
  (``make eco2-equiv``).
* The slice's configuration takes the changed engine's views and sign-off run.
  Its ``[frozen]`` table starts from the release's own slice, before ECO 1,
  because the sign-off command refuses a start that is the final layout
  itself. That the slice top is release 1.2's is held by the hash comparison
  above, and a planted change of release 1.2's slice DEF must make it fail.
* A planted change of the release engine's final DEF must make the release
  comparison fail.

``make signoff`` then runs the project's checks on the changed engine under
the slice of release 1.2: flat timing, the engine budgets in context,
insertion and skew, the IR split, the step paths, the SLVT share, the
floorplan of both levels, the scan shift of both levels and the four-state
reset check of the patched copy. The engine's floorplan check reads its final
database, the only one that its build holds, and fails unless the change's
spare (row ``spare_g11_nand2``, quad ``spare_g10_nand2``) is driven off its
ties and loaded while every other spare stays free. The bench run ``eco2_short_write``, one of the engine's
runs, sends the refused short writes to each engine and as a broadcast
(ECO 2 ring case, beside the test cases). The figures of the changed layouts
are in the README and the run record ECO 2.

Verification and sign-off
-------------------------

The reference model (``model/bpc_model.py``) implements the interface
specification and decodes its own frames. Its generator writes the test
streams, code tables and expected frames into ``tests/cases``, and checks that
every case decodes back to its input. The README beside the cases lists them
with the command that rebuilds them.

The self-checking testbench is written from the interface specification,
independently of the RTL units. It compares every frame with the
model's, decodes every frame against the input values, and runs these tests.

=================  =======================================================
Test               Content
=================  =======================================================
``workload``       the three 32-block mixes, ``block_cycles`` and the
                   activity for the power runs
``formats``        FP32 and BF16 streams of float data
``short``          streams of 1 beat, 5 beats and 1.5 blocks, each followed
                   by a stream of the other format
``backpressure``   ``m_axis_tready`` and ``s_axis_tvalid`` held low at
                   random
``core_reset``     a core reset alone in mid-traffic with the minimum pulse,
                   and a transfer in the first cycle after it
``ring_reset``     a ring reset alone in mid-traffic, and a packet arriving
                   in the first cycle after it
``tables``         a table load refused during traffic, then accepted after
                   hold and idle
``directed``       the distance, deferred-insertion and uncodable-symbol
                   cases, then streams sent one at a time that end where
                   the token buffer's last word is written late
                   (``stream_end``), each of whose frames must leave within
                   four block budgets
``long_stream``    one stream of 272 blocks, with positions past 65,536
``reset_latency``  the raw case ``table_enable`` after a core reset and into
                   an idle slice, each first frame at the cycle that section
                   Frame latency gives
=================  =======================================================

A short four-state simulation checks that no control output is unknown after
reset, and a shift simulation flushes every scan chain.

The dispatch stages are asserted in the RTL, so that every RTL bench run
checks them for all four engines. The four cycles are a property of the
register stages, not a fixed arrival, because an engine takes a beat only
about every 16 cycles and its input FIFO is often full.

=========================  ==========================================================
Module                     Assertion
=========================  ==========================================================
``bpc_dispatch``           a read taken in cycle 0 returns its word and tag from
                           staging in cycle 2
``bpc_dispatch``           a read taken in cycle 0 with no other beat of its engine
                           outstanding offers its first beat in cycle 3
``bpc_dispatch_tx``        a word offered to the transmitter is held, with its
                           index and first flag, at the next edge
``bpc_eng_link_rx``        a beat taken with ``in_ready`` high is in the input FIFO
                           at the next edge
=========================  ==========================================================

Together they place every word read in its transmitter at the third edge
after its read address leaves its register, and a word read into an empty
transmitter in the engine's input register at the fourth edge when
``in_ready`` is high. Each assertion is off while its own core reset is
asserted and for the cycles after it that its past values reach back into.
The ring reset reaches none of these registers. The testbench cannot name
signals inside the design, so the assertions stand in the RTL, where
synthesis ignores them (the netlists are the same with and without them), and
gate-level runs go without them. The fault ``dispatch_extra_stage`` (one more
register between the staging data and the transmitters) fails every bench
run.

Each level has its own sign-off configuration with the modes ``func`` and
``shift``. The engine is tested where it stands, by the slice testbench at
``dut.u_engine0``. The project's own scripts measure what the sign-off command
does not: insertion and skew across both levels, flat timing of the slice with
extracted parasitics, the SLVT share, utilization and channel widths.

Every mutant that the sign-off draw leaves alive is answered below. The draw
with ``COMPARE_BYTES`` at 16 leaves the same survivors, with the same numbers
and changes, as the draw before it. All five are proved equivalent by the
proofs in ``tests/formal`` (``tests/formal/run.sh``, whose planted differences
each fail, all seven run on the release 1.0 RTL). The proof of ``need_high`` assumes that the matcher's word never runs
ahead of the lookahead's fill, and the proof ``match_lead`` proves this on the
unchanged match side. The proof of engine 23 assumes two rules on how the match
side paces its tokens against retired words, and the proof ``retire_pace``
proves both on the unchanged match side. Both proofs of the match side rely on a compare
step of at least 9 bytes, so they hold at widths of 9 to 16 and were not run
below.
The bench could not have killed these five, because none of them changes an
output.

=============  ==============================================  ==========================================
Mutant         Change                                          Answer
=============  ==============================================  ==========================================
slice 2        ``need_high`` of the inserter with bit 1 of     equivalent, proof ``need_high``, whose
               ``insert_seq`` stuck at 0                       assumption ``match_lead`` proves
slice 13       the cost unit copies ``total`` and              equivalent, proof ``candidate``
               ``candidate`` on every length entry
slice 95       the core side of the ring handshake repeats     equivalent, proof ``ring_write``
               the write while acknowledge is set
slice 19       candidate queue entry 5 is not loaded           equivalent, proof ``queue_entry``, since
               during reset                                    the matcher loads no request from entry
                                                               5 before position 5 has written it
engine 23      the test enable of the token buffer's slot 1    equivalent, proof ``slot_gate`` under two
               clock gate stuck at 1                           pacing rules that ``retire_pace`` proves,
                                                               since slot 1 never waits while a newer
                                                               raw word or a new target arrives
=============  ==============================================  ==========================================

Slice mutant 29 (engine 2 accepts link beats while it clears its tables)
survived the draws until the bench run ``reset_latency`` was added. It moves
the first frame after a core reset one cycle earlier, to edge 731, and that
run caught it in the release 1.0 run on commit 0a34e13 (section Frame
latency).

The design review table lists the tests and runs that cover each finding, with
their status, and the README gives the measured figures with the runs that
made them.
