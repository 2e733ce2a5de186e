Engine scan outputs, port buffers and shift-mode hold
=====================================================

The first whole sign-off run of the engine failed structure, gate-level
simulation, power, IR, slack and electrical. Each failure traced back to the
flow rather than the RTL.

The RTL ties ``scan_out`` to 0, and synthesis drives each bit through a buffer
from one shared tie cell. Stitching moved the port to the last flop of its
chain, but the buffer kept driving the port's old net, which keeps the port's
name in a written netlist. The final netlist therefore had two drivers on every
``scan_out`` bit, and every gate-level run failed from its first ring packet.
Stitching now removes the buffers and tie cells behind the old net.

The flow buffered no ports, so seven ports met logic directly. Every port now
gets a buffer after stitching. ``buffer_ports`` passes over ``scan_en``,
because the functional constraints hold it at 0, so that input gets its buffer
from ``insert_buffer``.

Hold was repaired in ``func`` only, where ``scan_en`` is a constant. The scan
enable reached two link FIFO flops 42.9 ps too early in ``shift``. The clock
tree, global route and detailed route stages now repair hold again with the
``shift`` constraints, then return to ``func``.

The detailed route stage extracted the routes, but the extraction never
reached the timer, so its hold repair and its reports ran on placement
estimates, and so did the engine's timing views. The stage now repairs on the
extracted routes with the router's own routed repair (``tools/layout_hooks.tcl``),
in ``func`` and then in ``shift``, and the views are timed on the extraction.

``in_last`` is read by no logic, because blocks are always 32 beats and the
link receiver counts them. It is listed as an unread input with that reason.

.. list-table:: Engine sign-off, before and after
   :header-rows: 1

   * - Check
     - First whole run
     - After the fixes
   * - structure
     - fails (two drivers on ``scan_out``)
     - passes
   * - gatesim
     - fails every run
     - passes
   * - slack
     - shift hold -42.9 ps
     - passes (setup +230.2 ps, hold +7.4 ps)
   * - electrical
     - 7 ports without buffers
     - passes
   * - power, IR
     - no activity
     - pass (50.4 mW)

The figures after the fixes come from the engine's whole sign-off run recorded
in commit d429764, which passed every check but ``record``, the one that the
run itself writes. The routed repair found nothing to do on this layout: on
its own extraction the flow read setup +221.4 ps and hold +8.0 ps in ``func``,
and hold +8.0 ps in ``shift``, and the DEF is the same as before the repair
was added.
