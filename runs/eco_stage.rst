ECO stage on both levels
========================

The closing repair on the extracted routes runs in a stage of its own between
detailed routing and fill, which also applies ECO change lists in ``metal`` or
``all`` mode (the specification, section ECO stage). Detailed routing keeps the
route and the rerouting of faults, and fill reads the ECO stage's database.

The tests below ran on the release 1.0 candidate layout of the engine at commit
dc25df7 of main, which has the spare cells, the 850 ps link output budget and
held port buffers. The routed engine was copied from the release build, and
every run used 4 threads.

Release flow with no change list
--------------------------------

In the release build the stage ran in ``all`` mode with no change list. Its log
(``build/bpc_engine/logs/eco.log``) reads, with setup at SS and hold at FF:

.. code-block:: text

   eco: no change list, all mode
   eco: func  ss setup    124.4 ps, hold     33.3 ps
   eco: func  ff setup    237.8 ps, hold      9.0 ps
   eco: shift ss setup   2776.6 ps, hold     33.3 ps
   eco: shift ff setup   3392.1 ps, hold      9.0 ps

The comparison of the stage with the former repair at the end of detailed
routing was made on the layouts before the spare cells and was not repeated.

Metal-only change on the engine
-------------------------------

``tests/cases/eco_engine_metal.tcl`` inverts ``out_last`` through the spare
inverter of group 9, about 25 um from the port buffer. The rebuilt engine drives
``out_last`` from ``output1194`` on ``net1194``, so the list was changed to
name them. The test ran in a copy of the project and its builds (``make
eco-copy``, then ``make engine-final ENGINE_ECO_MODE=metal
ENGINE_ECO_CHANGES=tests/cases/eco_engine_metal.tcl`` inside
``build/eco_test``). The build folder held no slice build, so the copy got an
empty slice folder.

.. code-block:: text

   eco: connected spare_g09_inv1/A to net1194
   eco: made net eco_out_last_inverted
   eco: connected spare_g09_inv1/Y to eco_out_last_inverted
   eco: moved output1194/A from net1194 to eco_out_last_inverted
   eco: routing 3 touched nets: spare_g09_tie_lo net1194 eco_out_last_inverted
   eco: route clean, no antenna violation, 19308 cells as before
   eco: func  ss setup    117.6 ps, hold     33.3 ps
   eco: func  ff setup    241.9 ps, hold      9.0 ps
   eco: shift ss setup   2778.0 ps, hold     33.3 ps
   eco: shift ff setup   3392.5 ps, hold      9.0 ps

In the flow's timing the worst setup path at SS is now ``out_last``, through
``_15998_``, ``spare_g09_inv1`` and ``output1194``. The ECO sign-off
configuration was then run on the copy's layout, with the release layout in
``build/`` as the start of the ``frozen`` check (``signoff run
signoff/bpc_engine_eco.toml --only frozen,equiv --out
build/signoff/bpc_engine_eco``).

.. code-block:: text

   PASS  frozen       1 of 1 items passed, 57 s
   FAIL  equiv        5 of 6 items passed, 75 s
           fail outputs: 1 of 76 outputs differ from the synthesised netlist: out_last

The ``frozen`` item ``base_layers`` reads 0 changes, with 0 cells added,
removed, resized or moved and 3 nets rerouted. The equivalence check proves all
4826 registers, 4813 clocks and resets and 1093 macro inputs, and its
``points.txt`` holds one line, ``differs outputs out_last``. On the release
layout (``-D copy=.``, ``build/signoff/bpc_engine_release_equiv``) the
equivalence check passes all 6 items, so it fails on the changed logic and only
there. The ``frozen`` check of that run stops with an error, because its start
is then the final layout itself.

Timing, routing and placement were judged on both layouts with ``--only
slack,electrical,routing,placement`` (``build/signoff/bpc_engine_eco_timing``,
and ``build/signoff/bpc_engine_release_timing`` with ``-D copy=.``). All four
checks pass on both.

.. list-table:: Engine sign-off figures, release against the metal change
   :header-rows: 1

   * - Figure
     - Release
     - Metal change
   * - setup WNS, every mode and corner (ps)
     - +133.2
     - +133.2
   * - hold WNS, every mode and corner (ps)
     - +8.9
     - +8.9
   * - ``out_last`` setup at SS, ``func`` (ps)
     - +218.1
     - +147.3
   * - ``out_last`` hold at FF, ``func`` (ps)
     - +48.8
     - +75.4
   * - wire length (um)
     - 128,239
     - 128,286
   * - router violations
     - 0
     - 0

A metal change that needs hold repair
-------------------------------------

The former ``tests/cases/eco_engine_hold.tcl`` moved the head table's read
enable straight onto the output of the inserter's stage-1 register
(``_04775_``). On this layout that path met hold at FF by 1.6 ps, and the stage
ran through to the final layout, so the test no longer proved the stop. The
memory clocks arrive about 22 ps after the register clocks near them, and the
register's clock-to-output delay and the new wire cover that. The list now
moves read address bit 5 of the history's even memory onto the output of the
matcher's ``s2_next_source[9]`` register, past its logic and hold buffer. The
memories need 50 ps of hold, and the stage stopped in a fresh copy:

.. code-block:: text

   eco: moved u_match.u_history.u_even.u_macro/raddr_in[5] from net1716 to _03638_
   eco: net net1716 has no load left
   eco: route clean, no antenna violation, 19308 cells as before
   eco: func  ff setup    237.8 ps, hold    -10.4 ps
   eco: STOP (metal mode): func ff hold -10.4 ps, shift ff hold -10.4 ps, and only a repair in the base layers would mend that
   make: *** [flow/flow.mk:115: build/bpc_engine/eco.odb] Error 1

.. code-block:: text

    98.8   98.8   clock network delay (propagated)
    64.7  163.5 v u_match.u_matcher.s2_next_source[9]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     8.9  172.3 v u_match.u_history.u_even.u_macro/raddr_in[5] (fakeregfile_64x64)
   126.5  126.5   clock network delay (propagated)
    50.0  182.8   library hold time
   -10.4   slack (VIOLATED)

The metal test was run again in the same copy after the stop, and its ``eco:``
lines matched the first run's.

Not run
-------

No whole sign-off run was made of ``signoff/bpc_engine_eco.toml``, and its
``rtl`` check, which must fail on a functional change, was not run. The
router's DRT-1231 stop, for which the stage routes the named nets again, did
not occur, so that path is untested. The stage's guards, the metal resize onto
a spare and the ``all``-mode list were last run on the layout of commit 08e7d0e
and were not repeated on this one. No metal change was made to the slice, which
has no ECO sign-off configuration.
