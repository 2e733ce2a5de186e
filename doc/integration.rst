Turbot-BPC integration notes
============================

The Turbot-BPC slice (``bpc_slice``) is a hard macro of 420.12 by 210.06 um
in ASAP7. It contains four placed copies of the plane engine
(``u_engine0`` to ``u_engine3``) along its north edge and the top logic in a
strip along its south edge, with the staging SRAM at the west end of the strip
and the output SRAM at its east end. It takes one core clock at 800 MHz and
one ring clock at 100 MHz. You place 16 slices in the accelerator. Each slice
needs a core clock and reset, a ring clock and reset, its two streams, a
place on a register ring, its scan chains and its supply.

The port list, the frame format and the register map are given in the
interface specification (Turbot-BPC interface). These notes cover what you
need around them to integrate the slice. Every figure below comes from the
release 1.0 run (``make signoff`` on a clean checkout of commit 0a34e13), in
which both levels gave SIGNOFF PASS with the release bars, unless its text
names another run. Some figures were read on the run that recorded the
sign-off figures (commit dc25df7), whose final layouts the release run
rebuilt with the same DEF hashes. The SRAMs have typical-only timing
views and estimated power, so every figure through an SRAM and every power
figure is an estimate. Release 1.2 (section Release 1.2) changes only the
ring decode of the slice, and release 1.3 (section Release 1.3) only the
ring node of the engine; the figures below hold for their slices as well,
with the differences that those sections give.

Placing the slices
------------------

Place every slice in R0. The clock pin is then at the southwest corner, where
the chip's clock spine ends, the input stream faces west, the output stream
east, and the ring, reset, scan and clock pins lie on the south edge. The
slice was signed off in this orientation, and its power analysis assumes the
bump pattern of the section Power below, which a mirrored slice would not
meet.

=====================  ===============  ========  ============================
Pins                   Edge             Layer     Place (um from the origin)
=====================  ===============  ========  ============================
``s_axis_*``           west             M4        y = 2.172 to 82.812
``m_axis_*``           east             M4        y = 2.172 to 64.572
``clk``                south            M5        x = 1.980
``rst_n``              south            M5        x = 2.508
``ring_*``             south            M5        x = 4.572 to 13.692
``scan_*``             south            M5        x = 14.172 to 405.372
=====================  ===============  ========  ============================

The pins stand at least 0.48 um (ten M4 or M5 tracks) apart. The position of
every pin is in the pin assignment (``bpc_slice_pins.csv``).

Nothing of yours may route over the slice. Its signals use M1 to M7, its
supply straps M8 and M9, and its abstract blocks every layer from M1 to M9
over the whole outline, so your wires reach the pins through the channels
between slices. Keep your standard cells 2 um from the outline, as the slice
keeps its own from its SRAMs, and leave rows in a channel at least 14 um long
or block them, because shorter rows beside a macro get no tap cells.

A slice pitch that is a multiple of 50 um in both directions keeps every slice
at the same offset from the bump grid, so the drop figures below hold for all
16. A pitch of 450 by 250 um leaves channels of 29.88 um between columns and
39.94 um between rows. A 29.88 um channel has 622 M5 tracks, which is room
for the 263 stream wires of the two slices beside it at every other track.
Four rows of four slices at that pitch take 1,770.12 by 960.06 um.

Placing quad slices
-------------------

The quad floorplan (``FLOORPLAN=quad``) is a second layout of the same slice,
373.68 by 186.84 um, with the engines in two rows of two around a top strip
and an SRAM in a column at each short edge. Its ports, clocks, modes and
function are those of the row slice. It was signed off as release 1.1 at
commit 8a14cd2 (README, section Release 1.1), whose final layouts the
figures in this section come from. Place every quad slice in R0, for the
same reasons as the row slice.

=====================  ===============  ========  ============================
Pins                   Edge             Layer     Place (um from the origin)
=====================  ===============  ========  ============================
``s_axis_*``           west             M4        y = 137.532 to 175.260
``m_axis_*``           east             M4        y = 11.964 to 49.404
``clk``                south            M5        x = 1.980
``rst_n``              south            M5        x = 2.508
``ring_*``             south            M5        x = 8.508 to 13.980
``scan_*``             south            M5        x = 14.268 to 342.300
=====================  ===============  ========  ============================

The stream pins stand 0.288 um (six M4 tracks) apart, the others as in the row
slice. The input stream enters above the staging SRAM and the output stream
leaves below the output SRAM, so the two streams of neighbouring slices in a
row of slices meet at different heights.

The quad's M9 supply straps are on a 5.4 um pitch, VSS at x = 2.58 + 5.4k and
VDD at x = 5.28 + 5.4k (k = 0..68), 1.6 um wide, over the whole height. Its
M8 straps have the same pitch and M7 straps a 4.32 um pitch. The bumps keep
the row's 50 um pattern, VDD at (25 + 50i, 25 + 50j) and VSS at
(50 + 50i, 50 + 50j) um from the slice's origin, which gives 28 VDD and 21 VSS
bumps on the quad's outline. Each bump feeds the M9 straps whose centres lie
under its 16 um pad, at five points each. A slice pitch that is a multiple of
50 um in both directions keeps every slice at the same offset from the bumps,
for example 400 by 200 um.

The quad's views are its own: ``views/quad/bpc_slice`` (LEF, Liberty at SS, TT
and FF, the SDC of each mode and the pin assignment) and the engine's views in
``views/quad/bpc_engine``. ``make handoff FLOORPLAN=quad`` packages them with
the quad's GDS, netlist, SPEF and DEF.

Power
-----

The slice's supply pins are its M9 straps, which run over the whole height
of the outline and end at its north and south edges.

=====  ========  ==========  ======  ===========================  ==============
Net    Layer     Direction   Width   Centres (um from origin)     Straps
=====  ========  ==========  ======  ===========================  ==============
VDD    M9        vertical    1.6 um  x = 9.08 + 10k               41 (k = 0..40)
VSS    M9        vertical    1.6 um  x = 4.08 + 10k               42 (k = 0..41)
=====  ========  ==========  ======  ===========================  ==============

Below them the slice has M8 straps of 1.6 um on a 10 um pitch, M7 straps of
0.544 um on a 5.4 um pitch that cross every engine's M6 supply pins, M5 and M6
straps in the top strip, and M1 and M2 rails under the rows. You feed the
slice from bumps above its M9 straps, and your own M9 straps can join them at
the north and south edges when they continue the same x positions.

The static drop limit of 3% of 0.63 V per rail is shared between the levels,
0.5% inside the engines and 2.5% in the top, because the drops add. The
slice's share was measured with ideal sources at its bumps. Each rail's bumps
are on a 50 um pitch, VDD at (25 + 50i, 25 + 50j) um and VSS at
(50 + 50i, 50 + 50j) um from the slice's origin, and each bump feeds the M9
straps under its 16 um pad at five points 4 um apart on each strap. The
slice's 3% assumes the full supply at every bump, so any drop above the bumps,
in the bumps themselves and in the package, must come out of your own budget.

==========================  =======  =======  =======  =====================
Figure                      VDD      VSS      Limit    Source
==========================  =======  =======  =======  =====================
drop inside the engine      0.44%    0.42%    0.5%     ``make ir-split``
drop in the top             2.18%    1.81%    2.5%     ``make ir-split``
total                       2.62%    2.24%    3.0%     ``make ir-split``
==========================  =======  =======  =======  =====================

The worst VDD drop lies inside ``u_engine0`` and the worst VSS drop inside
``u_engine3``. The drops were computed at the power of the bench's workload,
219.3 mW for the slice at TT, of which each engine takes 50.6 mW. These power
figures rest on the estimated SRAM power, so they are estimates. If your bumps
fall elsewhere relative to the slice, run the slice's IR analysis again with
your bump points.

Clocks
------

==============  ==========================  =========================================
Port            Place                       Requirement
==============  ==========================  =========================================
``clk``         south edge, southwest       1.25 ns in func, 10 ns shift clock in
                corner                      shift
``ring_clk``    south edge, beside clk      10 ns, asynchronous to ``clk``
==============  ==========================  =========================================

In mode ``shift`` your test controller drives the 100 MHz shift clock into
``clk``, so the slice has no clock multiplexer. The slice's tree runs from the
``clk`` pin to every flop and macro clock pin of both levels. Its insertion is
capped at 600 ps and its skew at 100 ps. The flat analysis below drives the
pin from a BUFx4, as the slice's constraints do.

====================================================  ==========  ==========
``clk``, mode func, from the ``clk`` pin              SS          FF
====================================================  ==========  ==========
earliest sink (a top flop)                            412.4 ps    252.3 ps
latest sink, the insertion delay (an engine flop)     456.3 ps    280.3 ps
skew over both levels                                 43.9 ps     28.0 ps
engine clock pins, all four                           234.9 to    143.0 to
                                                      244.6 ps    151.3 ps
mean arrival at the 276 port registers                403.7 ps    246.0 ps
====================================================  ==========  ==========

The SS rows are from ``make clock-report`` in the release 1.0 run.
That target runs only at SS, so the FF rows come from its report script,
``scripts/clock_tree_report.tcl``, run in the router's batch mode with
``FLAT_MODE=func``, ``FLAT_CORNER=FF`` and 4 threads on copies of the run's
routed netlists and FF extraction of both levels. The same command at SS on
the same copies gives the SS rows exactly. The mean arrival at the port
registers is the slice sign-off's ``clocks`` check (302.5 ps at TT). The
``ring_clk`` port registers (18 of them) have a mean arrival of 386.8 ps at
SS, 295.1 ps at TT and 242.5 ps at FF.

The slice's port budgets count from that mean arrival, not from the clock
pin. An input delay of 560 ps therefore means that the data must be at the
pin 560 ps after the clock edge reaches the slice's port registers. To use
the budgets as they stand, balance your registers that drive or capture a
slice port so that their clock arrives together with the slice's port
registers, that is 403.7 ps after the edge at the slice's ``clk`` pin at SS
and 246.0 ps at FF. A register of yours that is clocked d ps later than that
loses d ps of its setup budget, and one clocked d ps earlier must add at least
d ps of delay at FF to keep hold. The timing views give the tree as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``clk``, from an
ideal edge at the pin: 349.4 to 404.6 ps at SS and 217.2 to 253.2 ps at FF.

The 16 slices need not be balanced against each other for the streams, which
each go to your own logic. The ring is the exception, as its section below
shows.

Resets
------

==============  ==========================  =========================================
Port            Place                       Requirement
==============  ==========================  =========================================
``rst_n``       south edge, beside clk      low for at least 4 ``clk`` cycles
``ring_rst_n``  south edge                  low for at least 4 ``ring_clk`` cycles
==============  ==========================  =========================================

Both resets are active low and may be asserted and released at any time
after power-up, because the slice synchronizes each in its own domain with two
flops. Each is timed only to its synchronizer, within one period of its own
clock, and has no hold check, so you can drive it from any register. While
either reset is in force, no port of its domain accepts a transfer. The cycles
in which a transfer can still be lost are given in the interface
specification, section Clocks and resets. You can reset either domain alone.
A core reset keeps the code tables but sets ``TABLE_ENABLE`` to 0, so you must
enable the tables again before blocks are coded.

At power-up, keep ``rst_n`` low until ``ring_rst_n`` has been low for at least
6 ``ring_clk`` cycles, with ``ring_clk`` running. Until the ring reset reaches
them, the ring nodes run from their power-up state and can write random values
into the registers and code tables of a core domain that has already left
reset, and the ring reset does not undo such a write.

Port timing
-----------

Every port is driven from a register or drives only a register. The external
delays below are those of ``constraints/bpc_slice.sdc``, measured from the
mean clock arrival at the slice's port registers of the named clock. The
minimum is 0 for every port, so your data must not change before that
arrival, with 10 ps of hold uncertainty that the slice already counts. You
must meet the maximum at SS (0.63 V, 100 C) and the minimum at FF.

=====================================  ====  =========  =====  ==============  ============
Ports                                  Dir   Clock      Mode   External delay  Inside slice
=====================================  ====  =========  =====  ==============  ============
``s_axis_tdata``, ``tvalid``,          in    clk        both   560 ps          650 ps
``tlast``, ``tuser``
``s_axis_tready``                      out   clk        both   620 ps          590 ps
``m_axis_tdata``, ``tvalid``,          out   clk        both   620 ps          590 ps
``tlast``
``m_axis_tready``                      in    clk        both   620 ps          590 ps
``ring_in_valid``, ``ring_in_data``    in    ring_clk   both   4.0 ns          5.96 ns
``ring_out_valid``, ``ring_out_data``  out   ring_clk   both   4.0 ns          5.96 ns
``scan_in``, ``scan_out``              both  chain's    func   100 ps          1.11 ns
``scan_in``, ``scan_out``              both  chain's    shift  4.0 ns          5.96 ns
``scan_en``                            in    both       shift  4.0 ns          5.96 ns
=====================================  ====  =========  =====  ==============  ============

In mode func ``scan_en`` is held at 0 and the scan ports are static, so they
take only 100 ps outside the slice. Chains 3, 7, 11, 15 and 19 belong to
``ring_clk`` and the others to ``clk``.

Register ring
-------------

Inside a slice the ring runs from ``ring_in`` through ``u_ring``, the four
engines and ``u_ring`` again to ``ring_out``, so a slice holds five ring
nodes and delays every byte by 11 ``ring_clk`` cycles. The packet format and
the rules of each node are given in the interface specification, section
Register ring. Two of those rules decide how you connect the rings of 16
slices:

* The ``hop`` field has four bits, and every node on a slice's first pass
  decrements it modulo 16. A packet that is not a broadcast is taken by each
  node that sees ``hop`` 0, so on a chain of more than 15 nodes it is taken
  again 16 nodes after its target.
* Each slice's ``u_ring`` marks an engine write as refused while its own
  slice is not idle or its ``CONTROL.hold`` is 0. In releases 1.0 and 1.1 it
  counts every write that it does not take itself as an engine write, because
  it cannot tell a write to its own engines from a write to a later slice, so
  a busy slice refuses writes to every slice behind it. With ECO 1 (release 1.2) it counts only
  broadcasts and writes to its own four engines, and it passes a write to a
  later slice whether it is busy or not.

Give each slice a ring of its own from the host, with its ``ring_out``
returning to the host, so that every packet reaches exactly the nodes of one
slice and a busy slice never blocks another. If you chain slices, a chain may
hold at most three slices (15 nodes). The hop that reaches each node of a
chain is given in the interface specification, section Slices on one ring,
and a broadcast is taken by the engines of every slice on the chain. Section
Loading one slice of a chain below gives the procedure for each release.

The ring ports of two chained slices meet pin to pin. Over every pin and
table entry of the slice's FF timing view, ``ring_out`` changes at the
earliest 311.7 ps after the ``ring_clk`` edge at the sending slice's pin, and
``ring_in`` must hold its data up to 198.3 ps after the edge at the receiving
slice's pin, both with the insertion inside the slice. Chained slices
therefore keep hold while the receiving slice's ``ring_clk`` arrives at most
about 113 ps after the sender's, less the wire between them. Setup has nearly
the whole 10 ns period to spare.

Loading the code tables
-----------------------

The ring has no back-pressure, so a node either completes a request or drops
it and sets its sticky ``ERROR`` bit. Tables and engine configuration may
change only while the slice is idle, and ``u_ring`` marks any engine write as
refused while it is not, or while ``CONTROL.hold`` is 0. To load the tables of
one slice, follow these steps.

#. Write 1 to ``CONTROL`` in ``u_ring``.
#. Read ``STATUS`` until ``idle`` is 1. Dispatch stops after the same block in
   all four engines, and the slice is idle once every dispatched block has
   left as a frame. Blocks in the staging buffer wait there.
#. Send table-write packets with ``broadcast`` set. Each packet names its
   first symbol, and each following 8 bytes (least significant byte first)
   are the word of the next symbol, which holds that symbol's entry in all
   four tables.
#. Write ``TABLE_ENABLE`` in every engine, with one broadcast register write.
#. Read ``ERROR`` in ``u_ring`` and in each engine. A set bit means that a
   write was dropped. Clear it by writing 1 and repeat the load.
#. Write 0 to ``CONTROL``. Hold stays in force for 32 ``ring_clk`` cycles
   after the last engine write packet leaves ``u_ring``, and dispatch then
   resumes.

The first frame after the load is coded entirely with the new tables. Leave at
least 8 ``ring_clk`` cycles between packets, so that each write has crossed
into the core domain before the next one arrives.

======================================  ======  ========  =======
Packet                                  Byte 0  Byte 1    Data
======================================  ======  ========  =======
write ``CONTROL``                       0x00    0x00      1 byte
read ``STATUS``                         0x40    0x01      1 byte
table write, all engines                0x90    symbol    8 bytes
                                                          a word
write ``TABLE_ENABLE``, all engines     0x10    0x00      1 byte
read ``ERROR`` in engine e              0x4n    0x02      1 byte
======================================  ======  ========  =======

In the last row, n is e + 1. A read returns the value in byte 2 of the packet
as it leaves ``ring_out``, 11 ``ring_clk`` cycles after it entered.

The slice does not check that a table is a prefix code. You must load tables in
which every code can be told apart when its bits are read from bit 0 on.

Loading one slice of a chain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On a chain, you address each node of slice k with the hop that the interface
specification gives in section Slices on one ring. With slices of release 1.2,
you can load slice k while the other slices of the chain keep streaming:

#. Write 1 to ``CONTROL`` in slice k's ``u_ring``.
#. Read its ``STATUS`` until ``idle`` is 1.
#. Send the table writes to each of its four engines in turn, with the
   engine's own ``hop`` and ``broadcast`` clear. A table write to engine 2 of
   slice 1, for example, starts with byte 0x88 (command 2, ``hop`` 8).
#. Write ``TABLE_ENABLE`` in each of its engines, with the same hops.
#. Read ``ERROR`` in its ``u_ring`` and in each of its engines. Clear a set
   bit by writing 1 and repeat the load.
#. Write 0 to its ``CONTROL``.

The other slices pass these packets unmarked and their hold guards do not
start, so their dispatch goes on. Do not use a broadcast for this load. A
broadcast still reaches slice k only when every slice ahead of it is idle, and
it then also writes the engines of those slices.

With slices of release 1.0 or 1.1, a write reaches slice k, its ``CONTROL``
write included, only when every slice ahead of it is idle. Set
``CONTROL.hold`` in the slices from the first on the chain to slice k,
waiting for ``STATUS.idle`` in each before you write to the next, because
that write passes the slices ahead of it. Then load slice k as above, and
clear the holds from slice k back to the first. The slices ahead of slice k
stop for the whole load.

A ring reset of a slice ahead of slice k cuts any packet that is passing it.
The target sets its ``ERROR`` bit unless the cut falls between two words of a
table write, so repeat a table load during which a slice ahead was reset.

Scan
----

The slice has 20 scan chains, and no chain crosses clocks. The lengths below
were traced through the routed netlists by the shift simulation of the
release 1.0 run (``make scan-shift-slice``), which shifted every
chain of both levels and passed. The counts include the spare flops, 10, 6 and
6 on the three ``clk`` chains of each engine and 8, 16 and 10 on chains 16 to
18, so 122 in the slice.

=======================  =================  ============  ==================
Chains                   Through            Clock         Flops
=======================  =================  ============  ==================
4e, 4e+1, 4e+2           engine e (0 to 3)  ``clk``       1,552, 1,552, 1,550
4e+3                     engine e           ``ring_clk``  181 each
16, 17, 18               top                ``clk``       2,719, 2,719, 2,718
19                       top, ``u_ring``    ``ring_clk``  71
=======================  =================  ============  ==================

========================  ====================================================
Signal                    Use
========================  ====================================================
``scan_en``               high while shifting, low in mode func
``scan_in[19:0]``         chain inputs, south edge
``scan_out[19:0]``        chain outputs, south edge, from the last flop of each chain
========================  ====================================================

While ``scan_en`` is high, every SRAM chip enable and write enable is forced
off and every clock gate is open. Shift at 100 MHz on both clocks. The longest
chains have 2,719 flops, so one load takes 27.2 us. The 16 slices have 320
chains between them, which your test controller can join or compress as it
needs.

Hand-off package
----------------

``make handoff`` builds one folder, ``build/handoff``, from the signed layouts
of both levels. It rebuilds nothing. It fails, naming the file, when a view or
a sign-off report is missing, and when the GDS or DEF differs from the one that
the level's sign-off report judged. ``make signoff`` runs it as its last step.

=======================  ====================================================
File (in ``bpc_slice/``  Content
and ``bpc_engine/``)
=======================  ====================================================
``LEVEL.gds``            merged GDS
``LEVEL.lef``            abstract
``LEVEL_ss.lib``,        timing view at SS, TT and FF
``_tt``, ``_ff``
``LEVEL.v``              routed netlist, without fillers
``LEVEL.spef``           extracted parasitics of the routed layout
``LEVEL_func.sdc``,      constraints of each mode as the timer resolves them
``LEVEL_shift.sdc``      on the routed layout
``LEVEL_floorplan.def``  outline, rows, tracks, macros and pins of the final
                         DEF, without cells and wiring
``LEVEL_pins.csv``       pin assignment: port, direction, layer, edge and pin
                         centre in um
``context_budgets.txt``  engine only: the table of ``make check-context``
=======================  ====================================================

Each timing view is written in a session that loads its own corner alone,
from the level's constraints without the ports' driving cells. With several
corners loaded, a fast view can take the slow corner's delays and hide hold
misses at the top. In the committed engine views, ``out_valid`` leaves the
clock pin after 285.2 ps at SS, 206.1 ps at TT and 161.7 ps at FF at the
smallest load of the table.

For the engine, ``bpc_engine_func.sdc`` is its budget, and
``context_budgets.txt`` compares it with each of the four places in the
slice. The link inputs split the cycle evenly. The link outputs leave the top
850 ps, because the top takes ``in_ready`` and ``out_valid`` into logic ahead
of its registers and gathers each engine's beats beside the output SRAM, so
the engine keeps 360 ps after the 40 ps of uncertainty. The margins below are
the least over the four copies in the release 1.0 run, in mode func.

============================  ====  ==============  =============  ================  ===============
Engine link ports             Dir   External delay  Inside engine  Setup margin, SS  Hold margin, FF
============================  ====  ==============  =============  ================  ===============
``in_valid``, ``in_data``,    in    625 ps          585 ps         131.9 ps          21.2 ps
``in_first``, ``in_last``,                                         (``u_engine3``)   (``u_engine1``)
``out_ready``, ``rst_n``
``in_ready``, ``out_valid``,  out   850 ps          360 ps         109.1 ps          2.0 ps
``out_data``, ``out_last``                                         (``u_engine2``)   (``u_engine3``)
============================  ====  ==============  =============  ================  ===============

``in_last`` has no cell inside the engine, so it is not judged. The engines
stay blocks in the slice's netlist and SPEF, so a flat analysis reads the
engine's netlist and SPEF for each of the four copies.

``MANIFEST.txt`` (and the same in ``MANIFEST.json``) tells you which run the
views come from. It lists every file with its size and SHA-256, the commit of
the checkout that built the package and whether its tree was clean, the
header line of the ``make signoff`` summary (commit, start time, threads and
sign-off flags), and each level's sign-off verdict and run date. The package
is built before the summary is complete, so the manifest lists the results of
the steps that came before it, with the summary's last line at that time
(``sign-off: in progress, ...``). The package step's own result and the run's
final line are in ``build/signoff/summary.txt`` alone. The release 1.0
package was built before the manifest listed the steps, so it holds the
header line and the verdicts alone. The sign-off report holds no date, so the date is the
time at which the run wrote its report (for the release 1.0 run, 2026-12-23
08:50 UTC for the engine and 09:40 UTC for the slice, both SIGNOFF PASS, on
commit 0a34e13 with a clean tree).

The small text views, both abstracts, the six timing views, the four SDC files
and both pin assignments, are also committed in ``views/``, and each level's
sign-off fails when they differ from the views of the layout that it judges.

Release 1.2
-----------

Release 1.2 carries ECO 1, which lets a busy slice pass writes to later
slices on its ring (interface specification, section Register ring). It holds
one changed slice for each floorplan, built from the final layouts of release
1.0 (row) and release 1.1 (quad) by a change in the metal layers alone. No
cell is added, removed, resized or moved, so the changed slice keeps the
outline, pins and supply of its release, and you place it as sections Placing
the slices and Placing quad slices describe. The engine is unchanged and keeps
the layout and views of its release.

=======  =========  =================================  ===================
Release  Floorplan  Slice                              Engine
=======  =========  =================================  ===================
1.0      row        as signed off                      as signed off
1.1      quad       as signed off                      as signed off
1.2      row        release 1.0 slice with ECO 1       that of release 1.0
1.2      quad       release 1.1 slice with ECO 1       that of release 1.1
=======  =========  =================================  ===================

``make signoff FLOORPLAN=row`` (or ``FLOORPLAN=quad``) rebuilds the release
layouts of the floorplan, builds the changed slice from them and writes its
hand-off package to ``build/eco1/row/handoff`` (or
``build/eco1/quad/handoff``). The package holds
the files of section Hand-off package, those of the slice from the changed
layout and those of the engine from its release. Its manifest names ECO 1 and
the release that it changes, with the sign-off run of each level
(``bpc_slice-eco1`` or ``bpc_slice-eco1-quad`` for the slice). Take every
view of a release 1.2 slice from this package and none from the release's,
because its netlist, parasitics and GDS carry the rewired decode.

Release 1.2 was made by ``make signoff`` of each floorplan on a clean
checkout of commit 41b81b9, with ``--release``. In those runs the changed
slices met every target with the figures of their releases, to within 0.6 ps
of slack (README, section Release 1.2). Their timing views differ from the
releases' in small amounts (``make eco1-view-compare``):

* quad: no table moves by more than 0.25 ps;
* row: the setup requirement of ``s_axis_tdata[1]`` rises by up to 5.9 ps
  at SS (2.3 ps at FF), that of ``s_axis_tdata[17]`` by up to 2.05 ps, and
  the minimum period of ``ring_clk`` by up to 2.2 ps, all far inside their
  margins; the hold requirement of ``s_axis_tdata[31]`` falls by up to
  2.8 ps. The row's spare group lies among the input stream's buffers at the
  west edge, and the rerouted decode nets couple to them.

Budget the input stream of a release 1.2 row slice from its own views.

Release 1.3
-----------

Release 1.3 carries ECO 1 and ECO 2. With ECO 2 an engine sets its
``ERROR`` bit for a register write of fewer than 3 bytes that ``u_ring`` has
marked ``refused``, such as a write to a busy slice cut after its header by a
ring reset of a slice ahead of it (interface specification, sections Register
ring and Slices on one ring). After a load, a host that reads every engine's
``ERROR`` bit therefore sees such a write, which release 1.2 dropped without a
trace. The engine of each floorplan is changed in the metal layers alone, on
one spare cell; the slice top is release 1.2's.

=======  =========  =================================  =========================
Release  Floorplan  Slice top                          Engine
=======  =========  =================================  =========================
1.3      row        that of release 1.2 (row)          release 1.0 engine with
                                                       ECO 2
1.3      quad       that of release 1.2 (quad)         release 1.1 engine with
                                                       ECO 2
=======  =========  =================================  =========================

``make signoff FLOORPLAN=row`` (or ``FLOORPLAN=quad``) builds the changed
engine after ECO 1 and writes the package of release 1.3 to
``build/eco2/row/handoff`` (or ``build/eco2/quad/handoff``). The package
holds the files of section Hand-off package: those of the engine from the
changed layout, and those of the slice, whose top is release 1.2's.
Its manifest names ECO 2 and the release that it changes, with the sign-off
run of each level (``bpc_engine-eco2`` and ``bpc_slice-eco2``, with
``-quad`` for the quad). Take the engine's netlist, parasitics and GDS from
this package, because they carry the changed gate.

Release 1.3 was made by ``make signoff`` of each floorplan on a clean
checkout of commit 41f0854, with ``--release`` (README, section Release 1.3,
ECO 2). The changed engines' abstracts equal the releases' byte for byte, so
the slice's placement, pins and supply are those of release 1.2. Their timing
views move by at most 0.18 ps and the slices' by at most 0.09 ps
(``make eco2-view-compare``), so the budgets of section Release 1.2 hold for
release 1.3 as well.
