Turbot-BPC integration notes
============================

The Turbot-BPC slice (``bpc_slice``) is a hard macro of about 420 by 210 um in
ASAP7. It contains four placed copies of the plane engine and the top logic,
and it takes one core clock at 800 MHz and one ring clock at 100 MHz. You
place 16 slices in the accelerator. Each slice needs a core clock and reset, a
ring clock and reset, its two streams, a place on the register ring and its
scan chains.

The port list, the frame format and the register map are given in the
interface specification (Turbot-BPC interface). These notes cover what you
need around them to integrate the slice.

Hand-off views
--------------

The Makefile builds every view from a clean checkout with ``make slice-views``
(the engine's with ``make engine-views``), into ``build/bpc_slice`` and
``build/bpc_engine``.

=========  ==============================================  ==========================
View       Content                                         File
=========  ==============================================  ==========================
GDS        slice layout with the four engines merged in    ``final.gds``
LEF        slice abstract, pins and blockages              ``bpc_slice.lef``
Liberty    slice timing at SS, TT and FF                   ``bpc_slice_ss.lib`` and
                                                           the others
netlist    routed Verilog netlist with scan stitched       ``final.v``
SPEF       extracted parasitics of the slice's top level   ``bpc_slice.spef``
SDC        slice constraints for modes func and shift      ``bpc_slice_func.sdc``,
                                                           ``bpc_slice_shift.sdc``
=========  ==============================================  ==========================

The engines stay blocks in the slice's netlist and SPEF, so a flat analysis
reads the engine's ``final.v`` and ``bpc_engine.spef`` for each of the four
copies. The SRAMs have typical views only, so every timing figure that includes
them is an estimate. The README gives the signed-off status of each level.

Clocks and resets
-----------------

==============  ==========================  =========================================
Port            Place                       Requirement
==============  ==========================  =========================================
``clk``         south edge, southwest       1.25 ns in func, 10 ns shift clock in
                corner                      shift
``ring_clk``    south edge, beside clk      10 ns, asynchronous to ``clk``
``rst_n``       south edge                  low for at least 4 ``clk`` cycles
``ring_rst_n``  south edge                  low for at least 4 ``ring_clk`` cycles
==============  ==========================  =========================================

The clock pin is at the southwest corner, where the chip's clock spine ends.
The slice's tree takes at most 600 ps from the ``clk`` pin to every flop and
macro clock pin, with at most 100 ps of skew across both levels. You balance
your own tree against the insertion delay given in the slice's timing view.
In mode ``shift`` your test controller drives the 100 MHz shift clock into
``clk``, so the slice has no clock multiplexer.

Both resets are active low and may be asserted and released at any time,
because the slice synchronizes each in its own domain. While either reset is
in force, no port of its domain accepts a transfer. The cycles in which a
transfer can still be lost are given in the interface specification, section
Clocks and resets. You can reset either domain alone. A core reset keeps the
code tables but sets ``TABLE_ENABLE`` to 0, so you must enable the tables
again before blocks are coded.

Port timing
-----------

The slice is timed against these external delays, measured from the mean
clock arrival at the slice's port registers. You must meet them outside the
slice at the slow corner (SS, 0.63 V, 100 C).

=====================================  =========  ==============  ============
Ports                                  Direction  External delay  Inside slice
=====================================  =========  ==============  ============
``s_axis_tdata``, ``tvalid``,          in         560 ps          650 ps
``tlast``, ``tuser``
``s_axis_tready``                      out        620 ps          590 ps
``m_axis_tdata``, ``tvalid``,          out        620 ps          590 ps
``tlast``
``m_axis_tready``                      in         620 ps          590 ps
``ring_in_valid``, ``ring_in_data``    in         4.0 ns          5.96 ns
``ring_out_valid``, ``ring_out_data``  out        4.0 ns          5.96 ns
=====================================  =========  ==============  ============

Every port is driven from a register or drives only a register. The hold
uncertainty is 10 ps and hold is checked at the fast corner as well. The
``s_axis`` ports are on the west edge, the ``m_axis`` ports on the east edge,
and the ring ports on the south edge beside the clock.

Loading the code tables
-----------------------

The ring has no back-pressure, so a node either completes a request or drops
it and sets its sticky ``ERROR`` bit. Tables and engine configuration may
change only while the slice is idle, and ``u_ring`` marks any engine write as
refused while it is not. To load the tables, follow these steps.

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
#. Write 0 to ``CONTROL``. Hold stays in force for 16 ``ring_clk`` cycles
   after the last engine write, and dispatch then resumes.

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
as it leaves ``ring_out``, 6 ``ring_clk`` cycles after it entered.

The slice does not check that a table is a prefix code. You must load tables in
which every code can be told apart when its bits are read from bit 0 on.

Power
-----

The slice's supply pins are its M9 straps, VDD and VSS, over the whole
outline. M8 and M9 carry power only, and M7 joins the top grid to every
engine's M6 straps. The bumps of each rail must lie on a 50 um pitch, and each
bump feeds the slice as a 16 um pad-wide group of points on the M9 straps.

The static IR drop inside the slice is at most 3% of 0.63 V per rail, 0.5% in
the engines and 2.5% at the top. Your own drop above the bumps comes on top of
it. The macro power estimates are 65.6 mW for the 34 SRAMs of one slice. The
power of the standard cells follows from the workload run's activity and is
not yet known.

Scan
----

The slice has 20 scan chains. Chains 4e to 4e+3 run through engine e (e = 0 to
3), chains 16 to 18 through the top's core flops and chain 19 through its
ring flops. Chains 3, 7, 11, 15 and 19 shift on ``ring_clk`` and all others
on ``clk``, so no chain crosses clocks.

========================  ====================================================
Signal                    Use
========================  ====================================================
``scan_en``               high while shifting, low in mode func
``scan_in[19:0]``         chain inputs, south edge
``scan_out[19:0]``        chain outputs, south edge, from the last flop of each chain
========================  ====================================================

While ``scan_en`` is high, every SRAM chip enable and write enable is forced
off and every clock gate is open. Shift at 100 MHz on both clocks. In mode
``shift`` the scan ports are timed with 4.0 ns of external delay. The longest
chains are the top's, with 2,708 flops, so a load takes about 27.1 us. The
engine's core chains hold 1,544 flops each.
