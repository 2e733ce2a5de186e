ECO stage on both levels
========================

The closing repair on the extracted routes used to run at the end of detailed
routing. It now runs in a stage of its own between detailed routing and fill,
which also applies ECO change lists in ``metal`` or ``all`` mode (the
specification, section ECO stage). Detailed routing keeps the route and the
rerouting of faults, and fill reads the ECO stage's database.

Release flow with no change list
--------------------------------

The stage in ``all`` mode with no change list must give the database that
detailed routing gave before. Both levels were rebuilt from the same routed
inputs as the last release build, before the spare cells were merged
(``make engine-fill``, ``make engine-final``, then ``make slice-fill
ENGINE_VIEW_STAGE=final``, 4 threads). The engine's ECO database equals the
former routed database line for line, so its final DEF and views were unchanged
and the slice's floorplan was not rerun. The slice's repair began 0.004 ps
away, because its session now starts from a saved database, and it made
11 resizes and 21 hold buffers in ``func`` where the former run made 10 and 22,
with the same slack at the end.

.. list-table:: Flow figures before the spare cells, extracted in the flow's session, setup at SS and hold at FF
   :header-rows: 1

   * - Level
     - Routed, before repair (ps)
     - Former detailed route stage (ps)
     - ECO stage (ps)
   * - engine
     - +163.1 / +10.5
     - +168.9 / +13.0
     - +168.9 / +13.0
   * - slice
     - +180.7 / +11.2
     - +180.7 / +11.2
     - +180.7 / +11.2

After the spare cells were merged, ``make engine-final``, ``make engine-views
ENGINE_VIEW_STAGE=final`` and ``make slice-fill ENGINE_VIEW_STAGE=final`` rebuilt
both levels through the stage. The engine's repair found nothing to mend.

.. list-table:: Flow figures with the spare cells, setup at SS and hold at FF
   :header-rows: 1

   * - Level
     - Routed, before repair (ps)
     - ECO stage (ps)
   * - engine
     - +142.0 / +11.0
     - +142.0 / +11.0
   * - slice
     - +135.5 / +2.6
     - +134.3 / +11.8

``scripts/signoff_all.sh`` builds the engine with ``make engine-final``, which
now passes through the stage, as the logs of these builds show
(``layout: flow/bpc_engine/eco.tcl``).

Metal-only change on the engine
-------------------------------

``tests/cases/eco_engine_metal.tcl`` inverts ``out_last`` through the spare
inverter of group 9, about 30 um from the port buffer. It ran in a copy of the
project and its builds (``make eco-copy``, then ``make engine-final
ENGINE_ECO_MODE=metal ENGINE_ECO_CHANGES=tests/cases/eco_engine_metal.tcl``
inside ``build/eco_test``), on the engine with spares, commit 08e7d0e.

.. code-block:: text

   eco: connected spare_g09_inv1/A to net1206
   eco: made net eco_out_last_inverted
   eco: connected spare_g09_inv1/Y to eco_out_last_inverted
   eco: moved output1206/A from net1206 to eco_out_last_inverted
   eco: routing 3 touched nets: spare_g09_tie_lo net1206 eco_out_last_inverted
   eco: route clean, no antenna violation, 19222 cells as before
   eco: func  ss setup    142.0 ps, hold     35.9 ps
   eco: func  ff setup    359.5 ps, hold     11.0 ps
   eco: shift ss setup   2766.2 ps, hold     35.9 ps
   eco: shift ff setup   3369.8 ps, hold     11.0 ps

The ECO sign-off configuration was then run on the copy's layout, with the
release layout in ``build/`` as the start of the ``frozen`` check
(``signoff run signoff/bpc_engine_eco.toml --only frozen,equiv --out
build/signoff/bpc_engine_eco``).

.. code-block:: text

   PASS  frozen       1 of 1 items passed, 32 s
   FAIL  equiv        5 of 6 items passed, 40 s
           fail outputs: 1 of 76 outputs differ from the synthesised netlist: out_last

The ``frozen`` item ``base_layers`` reads 0 changes, with 0 cells added,
removed, resized or moved and 3 nets rerouted. The equivalence check's
``points.txt`` holds one line, ``differs outputs out_last``. On the release
layout (``-D copy=.``) the same check passes all 6 items, so it fails on the
changed logic and only there.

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
     - +155.9
     - +155.9
   * - hold WNS, every mode and corner (ps)
     - +10.8
     - +10.8
   * - ``out_last`` setup at SS, ``func`` (ps)
     - +381.3
     - +330.6
   * - ``out_last`` hold at FF, ``func`` (ps)
     - +67.0
     - +89.0
   * - wire length (um)
     - 129,458
     - 129,496
   * - router violations
     - 0
     - 0

A metal change that needs hold repair
-------------------------------------

``tests/cases/eco_engine_hold.tcl`` moves the head table's read enable onto the
output of the inserter's stage-1 register, past its gate and hold buffer. The
memories need 50 ps of hold, and the stage stopped in the same copy:

.. code-block:: text

   eco: moved u_match.u_inserter.u_head_table.u_table.u_macro/ren_in from net1605 to _04775_
   eco: net net1605 has no load left
   eco: route clean, no antenna violation, 19222 cells as before
   eco: func  ff setup    359.5 ps, hold     -3.6 ps
   eco: STOP (metal mode): func ff hold -3.6 ps, shift ff hold -3.6 ps, and only a repair in the base layers would mend that
   make: *** [flow/flow.mk:115: build/bpc_engine/eco.odb] Error 1

.. code-block:: text

     105.0  105.0   clock network delay (propagated)
      60.9  165.9 v u_match.u_inserter.stage1_valid$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
       4.8  170.7 v u_match.u_inserter.u_head_table.u_table.u_macro/ren_in (fakeregfile_128x64)
      50.0  174.4   library hold time
      -3.6   slack (VIOLATED)

An earlier version of the list drove the pin through the spare buffer
``spare_g02_buf2`` 3 um from the register. The stage then met hold everywhere
(10.8 ps at worst, at FF), so the buffer's delay was enough there.

The stage's own guards were each seen to stop it in the copy, on change lists
kept outside the project:

.. code-block:: text

   eco: STOP (metal mode): eco_resize _15587_ INVx2_ASAP7_75t_R: metal mode changes no master, name a free spare of the size instead
   eco: STOP (metal mode): net out_last has 2 drivers
   eco: STOP (metal mode): eco_resize _15587_: spare spare_g09_buf2 (BUFx2_ASAP7_75t_R) has another function than INVx1_ASAP7_75t_R

A metal resize onto a spare (``eco_resize _15587_ spare_g09_inv2``, 18.6 um
away) routed clean and met timing. An ``all``-mode list with a resize and a new
buffer was run once on a copy of the engine before the spares were merged. Its
cells moved at most 0.4 um in legalization, and the stage met timing after the
repair (+168.9 ps, +13.0 ps).

Not run
-------

No whole sign-off run was made of ``signoff/bpc_engine_eco.toml``, and its
``rtl`` check, which must fail on a functional change, was not run. The
router's DRT-1231 stop, for which the stage routes the named nets again, did
not occur, so that path is untested. No metal change was made to the slice,
which has no ECO sign-off configuration.
