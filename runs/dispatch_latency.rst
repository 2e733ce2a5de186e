Dispatch latency asserted
=========================

The specification fixes the path from a staging read to the farthest engine's
input register at 4 cycles (Engine), and nothing checked it. The stages are
now asserted for all four engines (Verification and sign-off):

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

Where the checks stand
----------------------

The checks were first written in the testbench, bound into the dispatch unit,
the engines' input FIFOs and the reset paths. The sign-off ``design`` check
failed on them (``--only design,bench,gatesim,coverage,mutants`` on the slice,
with the layouts of the release candidate copied into a scratch build):

.. code-block:: text

   FAIL  design       13 of 14 items passed, 48 s
           fail bench/inside: 7 places where the bench reaches inside the design:
           tb/bpc_dispatch_checks.sv:214 bind bpc_eng_link_rx, ...

A testbench may not name signals inside the design, and the RTL may hold
assertions, so the checks moved into the RTL as concurrent assertions on each
module's own signals. Synthesis ignores them: both levels' netlists, from the
RTL with the assertions, are byte for byte those of the release layouts.
Every RTL bench run now checks them, and gate-level runs go without them.

The bench version had also shown that its count report, called from the
bench's finish task, made the simulator's build take over 35 minutes, because
the task is copied into each of its 64 callers. The testbench is unchanged
from the release candidate.

Runs
----

``scripts/run_bench.sh`` on the slice with the assertions passed all nine runs
(build and runs 195 s).

The fault ``tests/faults/dispatch_extra_stage.patch`` puts one more register
between the staging data and the four transmitters, so each word reaches its
transmitter at the fourth edge and its engine at the fifth. In a copy of the
project with the patch applied, all nine runs failed at the first word read
into an empty transmitter:

.. code-block:: text

   [23024000] %Error: bpc_dispatch.sv:290: Assertion failed in
     bpc_slice_tb.dut.u_dispatch.g_stage_check[0]: 'assert' failed.

The slice's sign-off configuration lists the patch as a fault that must fail
``bench``, so every whole sign-off run plants it again. The other three
assertions were each seen to fail once, in copies with one line changed and
not kept as faults:

=====================================  ==================================================
Change in the copy                     First failure, ``+test=workload``
=====================================  ==================================================
staging returns the tag with its       ``bpc_dispatch.sv:270``, the first assertion, at
first flag inverted                    23,023 ns
the transmitter holds word index + 1   ``bpc_dispatch_tx.sv:105`` in ``u_tx0``, at
                                       23,024 ns
the input FIFO stores inverted data    ``bpc_eng_link_rx.sv:70`` in ``u_engine0``, at
                                       23,026 ns
=====================================  ==================================================

Not covered
-----------

The assertions are off while their own core reset is asserted and for the
cycles that their past values reach back into. The ring reset reaches none of
the registers that they watch, so they are not gated on it. The wires between
the dispatch unit's outputs and the engines' inputs are not asserted, because
no module holds both ends, and the second assertion only sees words read into
an empty transmitter. The bench does not count how often each assertion fired;
that the planted fault fails every run shows that the second one fires in
each of them.
