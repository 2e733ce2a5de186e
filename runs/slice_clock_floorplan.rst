Slice clock gates, SRAM faces and routed repair
===============================================

The slice's earlier run stopped in detailed routing at 14 M4 spacing
violations, and its flat clock estimate at global route missed both targets:
704 ps of insertion and 136 ps of skew. Three causes were found in the
database, and each fix went into the next run.

Clock gates. The latest top registers sat behind clock gates, 90 to 145 ps
after the gate's clock pin. The wrapper instantiates ICGx1, whose output edge
reached 201 ps into a single leaf buffer on the global route estimate, and the
tree builder does not resize gates. Each gate is now sized by the registers it
drives before the tree is built (54 ICGx4 and 49 ICGx3).

.. code-block:: text

   clkbuf_leaf_26_clk/Y (BUFx12f)                       1617.2
   u_collect.u_rx1.u_payload_fifo.g_entry[4].u_gate.u_icg/GCLK (ICGx1)
                               13.0 fF  201.2 ps slew   1711.4
   clkbuf_leaf_0__09076_/Y (BUFx8)                      1771.7

SRAM faces. Both 256x256 SRAMs had their pin edges towards the die edges, so
the input logic and the output logic were packed into 8 to 20 um columns
beside the stream ports, and every staging read and output write ran round the
SRAM. The staging SRAM is now mirrored with its pins facing east and the
output SRAM faces west, as the specification has them. The stream ports cross
the SRAMs on M5 to M7, above their M1 to M4 obstructions.

Scan enable nets. Sign-off found 159 pins over the 320 ps slew limit, all on
the scan enable tree. The slew repair leaves the nets of a port under case
analysis with all their loads, and the functional constraints hold ``scan_en``
at 0. The slice's repairs now take those nets in too (``tools/layout_hooks.tcl``),
and the detailed route stage repairs on the extracted routes in both modes.

.. list-table:: Slice at global route, flow estimates, SS setup and FF hold
   :header-rows: 1

   * - Run
     - Over capacity
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Insertion (ps)
     - Skew (ps)
   * - earlier run
     - 7.8% of the die
     - +58.2
     - -1.5
     - 704
     - 136
   * - clock gates sized
     - 7.8% of the die
     - -105.1
     - +10.5
     - 494
     - 92
   * - SRAM pins facing the strip
     - 2.7% of the die
     - +142.6
     - +10.0
     - 505
     - 69

Insertion and skew are those of ``make clock-report FLAT_STAGE=global_route``,
flat over both levels with the engine's sign-off extraction. With the gates
sized and the old floorplan, the setup repair at global route was taken back
because it cost hold slack, which left the output SRAM's write data 105 ps late.

Routed slice
------------

With the routed repair in both modes the slice routes to zero violations. The
whole sign-off run on commit b0c12cb and the flat checks on its extraction gave
these figures.

.. list-table:: Slice after routing
   :header-rows: 1

   * - Figure
     - Result
   * - top-level setup and hold, sign-off
     - +97.3 ps, +8.5 ps
   * - flat setup, func SS
     - +98.6 ps, from ``m_axis_tready`` to ``u_output.queue_reserved[2]``
   * - flat hold, FF, func and shift
     - +8.1 ps, inside ``u_engine2``
   * - insertion and skew, flat, SS
     - 482.2 ps and 57.4 ps
   * - static drop, engine plus top
     - VDD 2.39%, VSS 2.03%
   * - power, workload, TT
     - 218.8 mW
   * - cells
     - 35,991 at the top, 27,140 of them placed before the tree

.. code-block:: text

   clock tree: engine flops      18240     432.4     460.2    27.8       -
   clock tree: top flops          8122     424.8     482.2    57.4       -
   clock tree: insertion 482.2 ps (at most 600), at u_collect.u_rx1.descriptor[11]$_DFFE_PP_/CLK
   ir split: VDD     0.441%   1.944%     1.944%   2.385%  inside u_engine1

The top grows from 16,985 synthesized cells to 35,991, mostly by the buffers
that the slew repair at global route puts on the long staging and output buses
and on nets routed over the engines and SRAMs, and by hold buffers at the SRAM
inputs. That run's ``levels`` and ``faults`` items failed for reasons outside
the layout, as ``signoff/pending`` records. The sign-off DRC judged 190 of the
die's 946 windows.
