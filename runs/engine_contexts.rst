Engine budgets in context
=========================

The engine is signed off once against the port budgets of its own
constraints, and the slice places that netlist four times. This run measured
how much of each budget the top actually takes in each of the four places,
from the reference that the engine's constraints use, so that an engine that
meets its own sign-off is known to work in every copy. Flat timing of the
slice passes in every mode, but it only shows that today's engine fits today's
top. It cannot show that the top stays inside its share.

Inputs and command
------------------

The check ran on the netlists and extractions of the release sign-off run, the
``make signoff`` run on commit 8f190c2 (Sign-off from a clean checkout), with
the scripts of commit 7abe3f7:

.. code-block:: sh

   make check-context FLAT_SIGNOFF_DIR=build/signoff THREADS=4

It took about 20 s for the four sessions (``func`` and ``shift``, each at SS and
FF) and ended with::

   context: func SS over budget in 4 of 32 groups: u_engine0 link outputs, u_engine1 link outputs, u_engine2 link outputs, u_engine3 link outputs
   context: func FF within budget in all 32 groups
   context: shift SS within budget in all 32 groups
   context: shift FF within budget in all 32 groups
   context: FAIL, over budget or not measured in func-SS

Each copy's mean register clock arrival is taken over its 4,632 core-clock
registers and 181 ring-clock registers. The register that the engine's own
sign-off took as its reference pin (``u_match.u_link_rx.g_entry[0].stored[36]``
at SS, ``u_link_tx.out_data[9]`` at FF, in ``func``) arrives within 0.1 ps of
that mean in every copy, so the figures below stand on the same reference as
the engine's closure.

=========  ==========  ==========  ==========  ==========
Copy       Mean, SS    Clock pin   Mean, FF    Clock pin
=========  ==========  ==========  ==========  ==========
u_engine0  401.2 ps    238.5 ps    245.7 ps    148.2 ps
u_engine1  396.1 ps    234.0 ps    241.1 ps    143.9 ps
u_engine2  396.6 ps    234.8 ps    242.0 ps    145.0 ps
u_engine3  404.8 ps    241.3 ps    248.6 ps    150.4 ps
spread                 7.3 ps                  6.5 ps
=========  ==========  ==========  ==========  ==========

The ring clock pins spread over 2.8 ps at SS and 2.6 ps at FF.

The link outputs at SS
----------------------

Every other group has room. The link outputs of every copy are over their
625 ps in ``func``, as the top's side (period + mean - 40 ps - required time
at the engine's output driver) shows.

=========  ===================  =========  ===============================
Copy       Worst                Over 625   Other ports over
=========  ===================  =========  ===============================
u_engine0  761.1 ps, out_data   34 of 67   ``in_ready`` 730.3,
           bit 53                          ``out_valid`` 706.6
u_engine1  729.0 ps, out_valid  3 of 67    ``in_ready`` 665.4,
                                           ``out_last`` 633.0
u_engine2  698.7 ps, in_ready   2 of 67    ``out_valid`` 631.3
u_engine3  750.1 ps, out_valid  2 of 67    ``in_ready`` 689.2
=========  ===================  =========  ===============================

The paths show three causes, all on the top's side.

``in_ready`` goes into logic at the top, not into a register. In the
transmitter of ``u_dispatch`` it forms the free signal of the output stage,
which selects the next beat for all 64 data bits. The path from
``u_engine0/in_ready`` runs through four buffers, two OR stages and a buffer
tree with fanouts up to 22 to an OA331 in front of
``u_dispatch.u_tx0.in_data[7]``::

   686.4 v u_engine0/output1141/Y (HB1xp67_ASAP7_75t_R)
   ...
  1254.3 v load_slew7138/Y (BUFx5_ASAP7_75t_R)
  1325.1 v _21792_/Y (OA331x1_ASAP7_75t_R)
  1364.8 ^ u_dispatch.u_tx0.in_data[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
         slack 194.5 (MET)

``out_valid`` also goes into logic. In the receiver of ``u_collect`` it forms
the accept term, which drives the beat position, the word counter and the
region count. The path from ``u_engine3/out_valid`` (635.2 ps at the pin) ends
on ``u_collect.u_rx3.region_used[6]`` at 1,329.9 ps, through fourteen cells.

The ``u_engine0`` beats cross the strip. Only the registers on the link ports
are fenced under each engine, and the receiver's gather registers are placed
by the output SRAM at the east end. ``u_collect.u_rx0.g_gather[0].stored[53]``
stands at x = 362.9 um, while the pin of ``u_engine0/out_data[53]`` is at
x = 69.9 um, so the bit runs more than 290 um east through 13 buffers
(602.3 ps at the pin, 1,296.1 ps at the register). ``u_engine1``'s data bits reach 616 ps on the
same route, just inside the budget.

On these paths the top's capture register is also clocked 35 to 44 ps before
the copy's mean (361.0 and 365.9 ps at SS with the early derate, against means
of 404.8 and 401.2 ps), which adds to the top's side.

Proposed fix
------------

The fix was not applied in this run. The engine's outputs all leave registers,
and in context they reach their pins at most 291.8 ps after the copy's mean
(``in_ready``, whose flop drives 8.3 fF through an inverter), against the
585 ps that the engine keeps today. The budget can therefore be moved toward
the top without touching either level's logic:

- In the engine's constraints, give the link outputs (``in_ready``,
  ``out_valid``, ``out_data``, ``out_last``) an output delay of 850 ps in
  ``func``, and keep the period half (5,000 ps) in ``shift`` and 625 ps on the
  link inputs. The engine then keeps 1,250 - 850 - 40 = 360 ps after its
  mean for its output paths.
- Close the engine to that budget again with its whole sign-off, then rebuild
  the slice views and run the slice sign-off and this check.

The figures below are the present ones set against both budgets. They are
arithmetic on this run, not a run of the changed budget.

=========  =====================  ================  ================  ===============
Copy       Top's side, worst      Margin at 625     Margin at 850     Engine's side
=========  =====================  ================  ================  ===============
u_engine0  761.1 ps               -136.1 ps         88.9 ps           285.2 ps
u_engine1  729.0 ps               -104.0 ps         121.0 ps          291.8 ps
u_engine2  698.7 ps               -73.7 ps          151.3 ps          290.3 ps
u_engine3  750.1 ps               -125.1 ps         99.9 ps           291.4 ps
=========  =====================  ================  ================  ===============

The engine's side would then have about 68 ps to spare. The alternative keeps
the even split and changes the top. Each receiver and transmitter takes the
link signals only into registers fenced under its engine (``out_valid``,
``out_last`` and ``out_data`` into one capture register, ``in_ready`` into a
register ahead of the beat select), as every port is meant to run between two
registers. That needs an RTL change to the top after the freeze, with a skid
entry in each loop to keep the rate, so it would go in as an ECO.

Hold at FF
----------

Every hold figure is above its minimum of 0. The smallest is 7.6 ps, at
``u_engine3/scan_in[2]``, which the slice drives straight from its own
``scan_in[14]`` port through one input buffer. That port's minimum delay of 0
counts from the slice's reference register, whose early arrival at FF is
225.5 ps, 23 ps before the copy's mean (248.6 ps), so the buffer (22.1 ps) and
the 12.5 fF of wire to the engine pin (8.5 ps) are the whole margin. The link inputs keep 27.4 ps or more and the ring inputs
29.7 ps or more. Flat hold on the same path has 41.2 ps, because the engine's
own hold buffers follow the pin.

Read at the top's buffer output instead of the engine's port buffer, the same
scan pin would show -1.0 ps. The check reads the engine's side of the boundary
net, because the engine buffers every port at its pin (at most 0.12 fF of
stub in its extraction), so the top's wire counts as the top's.

Fault
-----

The check was first planted as a fault of the slice's sign-off configuration
(``raised_link_hold_minimum``), which raises the engine's hold minimum on the
link inputs from 0 to 40 ps in a copy of the project and runs the check in
``func`` at FF. Run alone (``signoff run signoff/bpc_slice.toml --only
faults``) the clean copy passed and the planted one failed::

   context: func FF u_engine3 link inputs hold 27.4 ps at u_engine3/in_first, budget 40, margin -12.6, over budget
   context: func FF over budget in 4 of 32 groups: u_engine0 link inputs, u_engine1 link inputs, u_engine2 link inputs, u_engine3 link inputs
   context: FAIL, over budget or not measured in func-FF

In the whole run that recorded ``runs/signoff.csv`` the same fault was an
error, because the copy in which a fault runs holds none of the sign-off
runs' netlists and extractions, and the slice's own extraction is made by the
very run that plants the fault::

   raised_link_hold_minimum: the command fails without the fault:
     flat: FAIL, ENGINE_NETLIST names build/signoff/bpc_engine/layout/final.v, which does not exist

The fault is now a step of ``make signoff`` (``context-fault``, in
``scripts/context_fault.sh``). After both sign-off runs it raises the same
minimum in a copy of the engine's SDC under ``build/sta/fault``, runs the
check on the run's own extraction with that copy, and passes only when the
check fails on the link inputs with every figure measured. The budgets that
the hand-off uses stay in ``build/sta/context``. On the recording run's data::

   context fault: link input hold minimum raised from 0 to 40 ps in build/sta/fault/bpc_engine.sdc
   context: func FF over budget in 4 of 32 groups: u_engine0 link inputs, u_engine1 link inputs, u_engine2 link inputs, u_engine3 link inputs
   context: FAIL, over budget or not measured in func-FF
   context fault: PASS, the check fails on the raised minimum

With a minimum of 1 ps (``CONTEXT_FAULT_MINIMUM=1``), which every context
meets, the step itself failed, as it must::

   context: func FF within budget in all 32 groups
   context fault: FAIL, the check did not fail on the raised minimum (log in build/sta/fault/check.log)

Flat hold still passes with the raised minimum, so the step shows the case
that flat timing cannot. No budget cut on the setup side is planted.

On the release layouts
----------------------

The run that recorded ``runs/signoff.csv`` (``make signoff
SIGNOFF_FLAGS=--record`` on commit dc25df7) has the spare cells and the
engine's link outputs at 850 ps, and the check passed in every mode and
corner::

   context: PASS, every engine copy within its budgets

=================================  ======================  ==============================
Least margin                       Figure                  Pin
=================================  ======================  ==============================
setup at SS, link outputs          109.1 ps                ``u_engine2/in_ready``
setup at SS, link inputs           131.9 ps                ``u_engine3/rst_n``
hold at FF, link outputs           2.0 ps                  ``u_engine3/out_data[53]``
hold at FF, scan inputs            6.2 ps                  ``u_engine1/scan_in[0]``
clock pin spread, ``clk``          9.7 ps SS, 8.4 ps FF
clock pin spread, ``ring_clk``     9.4 ps SS, 9.0 ps FF
=================================  ======================  ==============================

The link outputs' top share is now 694.6 to 740.9 ps of 850 ps at SS. The
hold margin of 2.0 ps is the least in the table, on the path from engine 3's
output register to the collect unit's gather register, which the flat timing
reads as 29.9 ps of hold slack across the boundary.

Not checked
-----------

``in_last`` drives no cell in the engine, so no budget binds it, and the table
lists it as not judged in every copy. The required times come from the timer
with the credit for the clock path shared by launch and capture, as flat timing
gives them, and at SS that credit was 18 to 24 ps on the paths read above. The
check's figures above for the release layouts come from the 850 ps budget.
