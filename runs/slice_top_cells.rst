Slice top cells by cause
========================

Synthesis gives the slice top 16,979 standard cells (16,985 with the four
engines and two SRAMs), and the routed layout of commit 875ebc9 holds 35,991.
The added cells were counted in each stage database of that layout by the
prefix that the repairs give their instances, and each repeater was followed
up to the register or port that drives its net and down to the pins it serves.
Taps and end caps (5,672, from the floorplan) and fill (868,197, from the fill
stage) are not logic and are left out of every count below. The scan swap
replaces flops one for one and adds no cells.

.. list-table:: Top cells after each stage, layout of commit 875ebc9
   :header-rows: 1

   * - Cause
     - Global place
     - Clock tree
     - Global route
     - Detailed route
   * - synthesized cells
     - 16,974
     - 16,922
     - 16,922
     - 16,922
   * - slew, load and length repair
     - 689
     - 719
     - 11,194
     - 11,259
   * - setup repair and timing-driven placement
     - 3,440
     - 3,249
     - 3,249
     - 3,249
   * - hold buffers
     - 0
     - 1,820
     - 3,700
     - 3,700
   * - clock tree
     - 0
     - 496
     - 496
     - 496
   * - port buffers, ``scan_en`` included
     - 324
     - 324
     - 324
     - 324
   * - tie cells
     - 41
     - 41
     - 41
     - 41
   * - total
     - 21,468
     - 23,571
     - 35,926
     - 35,991

The clock tree stage removed 656 of the placement's buffers and rebuilt 42
cones of logic, which is why the synthesized count falls. Most of the growth
comes from the repair after global routing:

.. code-block:: text

   [INFO RSZ-0037] Found 1550 long wires.
   [INFO RSZ-0038] Inserted 10475 buffers in 9065 nets.
   [INFO RSZ-0032] Inserted 1698 hold buffers.
   [INFO GRT-0018] Total wirelength: 637126 um

.. list-table:: Repeaters by the nets they serve, layout of commit 875ebc9
   :header-rows: 1

   * - Nets
     - Slew, load, length
     - Setup
     - Hold
     - Total
   * - scan chain hops (flop to the next ``SI``)
     - 2,837
     - 43
     - 2,159
     - 5,039
   * - ``u_staging.data`` to the four transmitters
     - 2,723
     - 674
     - 0
     - 3,397
   * - ``u_collect.u_rx*.g_gather`` to the output SRAM
     - 1,761
     - 334
     - 0
     - 2,095
   * - SRAM write data and address from logic
     - 350
     - 459
     - 755
     - 1,564
   * - input unit and ``s_axis`` ports
     - 354
     - 219
     - 389
     - 962
   * - engine outputs
     - 218
     - 87
     - 358
     - 663
   * - ``scan_en``
     - 190
     - 349
     - 9
     - 548
   * - other logic
     - 2,827
     - 1,040
     - 30
     - 3,897
   * - total
     - 11,260
     - 3,205
     - 3,700
     - 18,165

A repeater that serves both functional loads and a scan hop is counted under
its functional nets. The setup column leaves out the 44 rebuilt gates.

Causes
------

Long word buses. The link fence put every register of each transmitter and
receiver under its engine. The 256-bit staging read register therefore fanned
out to four 256-bit held words spread over 300 um of strip, and the four
256-bit gather registers sent 1,024 wires to the write-data multiplexer at the
output SRAM. These two buses took 5,492 repeaters and most of the 2.8% of the
die that global routing found over capacity. Only the registers on each
engine's link ports now stand under it (``in_data``, ``in_valid``,
``in_first``, ``in_last``, their clock gate and ``out_ready``, 69 cells for
each engine). The held words settle near the staging SRAM and the gathers next
to the output SRAM, so both buses cross the strip as 64-bit beats. The engine
beats now travel up to 250 um to their gathers, with 193.7 ps of setup slack
for ``u_engine0`` on the global route estimate (876.6 ps before), and the
transmitter beats to the engines keep 530 ps or more.

Scan order. The chains are stitched by location in three bands of equal flop
count, and each half band is sorted by height alone, so consecutive flops jump
across it. The hops span 126 mm from flop to flop, against 637 mm of global
route wire for the whole top, and 6,802 of the 8,189 hops join flops on
different clock nets (another clock gate or another leaf). Every one of the
2,159 scan hold buffers sits on such a hop, and none on a hop within one clock
net. The shared scan script now keeps the flops of each clock net together, with
the groups on a serpentine over 20 um columns and the flops of a group on a
serpentine over 3 um columns. It was first tried in a copy of the flow
(results below) and serves both levels.

Crosstalk repair. The router's slew repair also sharpens edges against
crosstalk on nets of the design that it takes to lie among hardened blocks,
and cuts long nets for the same reason. No sign-off limit asks for this, since
sign-off times slew, capacitance and fanout against the Liberty and SDC limits
only. On the clock tree database of commit 875ebc9 the same repair after
global routing inserted 346 buffers with that part turned off, against 10,475
with it. The repair is kept, because no other step of the flow or of sign-off guards
the design against noise, and with the fence and the new scan order it adds
about 3,500 buffers rather than 10,475. Note that only 2,156 nets have global routes over an engine or
SRAM, most of them nets to the block's own pins and the stream buses that
cross the SRAMs on M6 by design, so routes over the blocks are not the cause
of this repair.

Hold at the SRAMs and ports. The 256x256 SRAM has a 50 ps hold time, and its
clock pin arrives within the register spread, so a multiplexed write-data bit
launched by an early register misses hold by up to 16 ps at FF. The flow's
list of barred cells also bars the ASAP7 delay cells (``HB1xp67`` to
``HB4xp67``), so the hold repair uses ``BUFx2`` and ``BUFx4``, about two for
each endpoint. The layout stages now free the delay cells for hold repair.
The ``s_axis`` inputs take their hold buffers from the 0 ps
minimum input delay against the mean clock arrival.

Results
-------

Every run below starts from the synthesized netlist of commit 875ebc9 and the
engine views of the same build, and stops at global route. Slacks are the
flow's figures after the repair at global route (setup at SS, hold at SS and
FF). The rows other than the first two are experiments on the same build
with the shared scan script, the router's crosstalk repair or the barred cell
list changed in a copy of the flow. The fence, the scan order and the delay
cells were taken into the flow, and the crosstalk repair was left on.

.. list-table:: Top cells and timing at global route
   :header-rows: 1

   * - Build
     - Top cells
     - Slew, load, length
     - Setup
     - Hold
     - Clock
     - Wire (mm)
     - Over capacity
     - WNS (ps)
     - Hold (ps)
   * - layout of commit 875ebc9
     - 35,926
     - 11,194
     - 3,249
     - 3,700
     - 496
     - 637
     - 2.8%
     - +81.3
     - +10.7
   * - link fence
     - 30,678
     - 5,328
     - 2,522
     - 4,796
     - 694
     - 455
     - 0.6%
     - +82.1
     - +9.5
   * - experiment on 875ebc9, scan order alone
     - 30,426
     - 7,054
     - 3,440
     - 2,078
     - 515
     - 501
     - 0.3%
     - +106.6
     - +9.4
   * - experiment on 875ebc9, crosstalk repair off alone
     - 27,288
     - 1,214
     - 3,215
     - 4,990
     - 673
     - 622
     - 2.7%
     - +154.1
     - +6.1
   * - experiment, fence and scan order
     - 26,092
     - 3,349
     - 2,522
     - 2,198
     - 685
     - 374
     - 0.0%
     - +124.3
     - +9.0
   * - experiment, fence, scan order, crosstalk repair off
     - 22,546
     - 58
     - 2,084
     - 2,438
     - 710
     - 371
     - 0.0%
     - +190.2
     - +8.2
   * - experiment, as above with delay cells for hold
     - 21,174
     - 38
     - 2,104
     - 1,076
     - 692
     - 364
     - 0.0%
     - +204.0
     - +11.7

The fence alone raises the hold count, because the stitched chains follow the
new positions (scan hold buffers 2,159 to 2,867) and the gathers now stand
next to the output SRAM, so its write data arrives sooner. With the scan order
also changed the scan hold buffers fall to 91. The fence adds about 200 clock
buffers behind the 16 gather gates, which now share one crowded area at the
east end. With the fence the repair after global routing reads:

.. code-block:: text

   [INFO RSZ-0038] Inserted 4883 buffers in 4607 nets.
   [INFO GRT-0018] Total wirelength: 455311 um

.. list-table:: Flat clock at global route, SS, engines by their own extraction
   :header-rows: 1

   * - Build
     - Insertion (ps)
     - Skew (ps)
     - Top flops, earliest to latest (ps)
   * - layout of commit 875ebc9
     - 534.2
     - 79.1
     - 457.8 to 534.2
   * - link fence
     - 521.5
     - 75.4
     - 478.4 to 521.5
   * - experiment, all four changes
     - 502.0
     - 65.8
     - 459.9 to 502.0

The fenced layout passes the floorplan check at global route (69 link cells
below each engine, channels and pin sides unchanged), and its SLVT share at
the top falls from 3.7% to 1.7%.

Routed result
-------------

The fence, the scan order and the delay cells went into the flow, with the
crosstalk repair left on, and the slice was routed on the width-16 engine.
The layout is the one that ``make signoff`` built on commit 8f190c2, and its
cells were counted in the same way.

.. list-table:: Top cells after detailed routing
   :header-rows: 1

   * - Cause
     - Commit 875ebc9
     - Commit 8f190c2
   * - synthesized cells
     - 16,922
     - 16,956
   * - slew, load and length repair
     - 11,259
     - 4,443
   * - setup repair
     - 3,249
     - 2,292
   * - hold buffers
     - 3,700
     - 1,699
   * - clock tree
     - 496
     - 488
   * - port buffers, ``scan_en`` included
     - 324
     - 324
   * - tie cells
     - 41
     - 41
   * - total
     - 35,991
     - 26,243

.. list-table:: Slice figures before and after, whole sign-off runs and flat checks
   :header-rows: 1

   * - Figure
     - Commit 875ebc9
     - Commit 8f190c2
   * - top cell area (um2)
     - 5,541
     - 4,693
   * - wire length (mm)
     - 631.6
     - 316.9
   * - setup slack, SS
     - +97.3 ps
     - +187.6 ps
   * - hold slack, FF
     - +8.5 ps
     - +11.1 ps
   * - insertion, flat
     - 482.2 ps
     - 446.8 ps
   * - skew, flat
     - 57.4 ps
     - 46.3 ps

The remaining repair cells of this layout were counted by cause only, not
net by net as for commit 875ebc9.

Not checked
-----------

The experiments stopped at global route, and only the combination that was
taken into the flow was routed and signed off. The insertion and skew above rest on
global-route estimates for the top and on the engine's own extraction, and
are estimates. The scan order and the delay cells also changed the engine,
whose chains were then simulated and which passed its own whole sign-off run. The SRAM write-data hold (577 to 1,214 buffers in the runs above)
remains, and no change to the SRAM clock arrival was tried.
