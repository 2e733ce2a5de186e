ECO stage on both levels
========================

The closing repair on the extracted routes runs in a stage of its own between
detailed routing and fill, which also applies ECO change lists in ``metal`` or
``all`` mode (the specification, section ECO stage). Detailed routing keeps the
route and the rerouting of faults, and fill reads the ECO stage's database.

The tests below start from the release layouts of both levels. They were
copied from the build of main at commit 560ac8c, whose final DEF files are
identical by hash to those of the release runs of 6db008e and 0a34e13. Each
change ran in a copy made by ``make eco-copy`` (``build/eco_test``, and
``build/eco_retest`` and its siblings for the retests), and every layout run
used 4 threads. The earlier tests at the end ran on the layout of commit dc25df7,
which has the same final DEF hashes (run record Sign-off from a clean
checkout).

Release flow with no change list
--------------------------------

In the release build the stage ran in ``all`` mode with no change list. Its
logs (``build/bpc_engine/logs/eco.log`` and ``build/bpc_slice/logs/eco.log``)
read, with setup at SS and hold at FF:

.. code-block:: text

   bpc_engine
   eco: no change list, all mode
   eco: func  ss setup    124.4 ps, hold     33.3 ps
   eco: func  ff setup    237.8 ps, hold      9.0 ps
   eco: shift ss setup   2776.6 ps, hold     33.3 ps
   eco: shift ff setup   3392.1 ps, hold      9.0 ps

   bpc_slice
   eco: no change list, all mode
   eco: func  ss setup    211.3 ps, hold     42.8 ps
   eco: func  ff setup    380.0 ps, hold     11.5 ps
   eco: shift ss setup   3896.2 ps, hold     42.8 ps
   eco: shift ff setup   4920.5 ps, hold     11.5 ps

The comparison of the stage with the former repair at the end of detailed
routing was made on the layouts before the spare cells and was not repeated.

Metal-only change on the engine
-------------------------------

``tests/cases/eco_engine_metal.tcl`` inverts ``out_last`` through the spare
inverter of group 9 (``spare_g09_inv1``), about 25 um from the port buffer
``output1194``, which drives ``out_last`` from ``net1194``. It ran inside
``build/eco_test`` with ``make engine-final ENGINE_ECO_MODE=metal
ENGINE_ECO_CHANGES=tests/cases/eco_engine_metal.tcl THREADS=4``.

The synthesis stamps of the copied build were written before the dispatch
assertions entered the RTL (commit 9467467), so make ran synthesis of the
engine again. The netlist came out identical byte for byte, so no layout stage
before the ECO stage ran again. The ECO stage, fill, the final stage and the
GDS merge ran, and the stage's lines equal those of the first test on the
layout of dc25df7:

.. code-block:: text

   eco: change list tests/cases/eco_engine_metal.tcl, metal mode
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
``_15998_``, ``spare_g09_inv1`` and ``output1194``.

Whole sign-off run of the engine ECO
------------------------------------

The ECO configuration was then run whole on the copy's layout, with the
release layout in ``build/`` as the start of the ``frozen`` check (``signoff
run signoff/bpc_engine_eco.toml -j 4 --out
build/signoff/bpc_engine_eco_whole``). It took 24 minutes and ended as
follows:

.. code-block:: text

   SIGNOFF FAIL bpc_engine_eco (not signed off): 23 passed; failed: gatesim, equiv, rtl, power, ir, record; not applicable: lock, antenna, rebuilt, levels, faults

.. list-table:: Engine ECO, whole sign-off run
   :header-rows: 1

   * - Check
     - Result
     - Report line or figure
   * - ``frozen``
     - PASS
     - ``base_layers``: 0 changes, with 0 cells added, removed, resized or
       moved and 3 nets rerouted
   * - ``equiv``
     - FAIL
     - 1 of 76 outputs differ from the synthesised netlist: out_last
   * - ``rtl``
     - FAIL
     - 1 of 76 outputs differ from the RTL: out_last
   * - ``gatesim``
     - FAIL
     - 9 of 18 items passed. Every test passes on the synthesized netlist and
       fails on the final one, from all four starts
   * - ``power``, ``ir``
     - ERROR
     - the workload test=workload fails on the final netlist
   * - ``record``
     - ERROR
     - runs/signoff.csv has no row for bpc_engine_eco
   * - ``slack``
     - PASS
     - setup +133.2 ps (``func``, SS), hold +8.9 ps (``func``, FF),
       ``out_last`` output setup +147.3 ps (``func``, SS)
   * - ``electrical``, ``routing``
     - PASS
     - 0 router violations, 0 opens and shorts, 128,286 um of wire
   * - ``drc``, ``lvs``
     - PASS
     - 0 violations. 15,384 markers in 11 rules that stock blocks break are
       not judged, on 36 of the die's 130 windows
   * - ``design``, ``bench``, ``coverage``, ``mutants``, ``size``,
       ``structure``, ``crossings``, ``placement``, ``macros``, ``grid``,
       ``corners``, ``parasitics``, ``clocks``, ``sdc``, ``constrained``,
       ``exceptions``, ``goals``
     - PASS
     - coverage 97.3% of lines and 97.0% of branches, mutants 96.7%,
       utilization 55.1%, skew 18.7 ps
   * - ``lock``, ``antenna``, ``rebuilt``, ``levels``, ``faults``
     - N/A
     - no locked files in this checkout, no antenna rules in the kit, and no
       rebuilt view, hardened block or planted fault listed

Both equivalence checks prove all 4826 registers, 4813 clocks and resets and
1093 macro inputs, and fail on ``out_last`` alone. The ``rtl`` check's
``points.txt`` holds ``differs outputs out_last`` and five lines ``only in the
RTL`` for ``u_match.slot_first[7]`` to ``u_match.slot_first[3]``, which the
check notes as RTL registers without a partner and does not fail on. The
release run's ``rtl`` check holds the same five notes. The inserter reads a
slot's first-word flag only at positions 253 to 255 of a block, where the next
word always falls in slot 0, so synthesis removed the flags of slots 3 to 7.
The flags of slots 1 and 2 are unread too but stay in the netlist, and why was
not examined.

Every gate-level test on the final netlist stops at frame 0 of its first case
with a frame of 5 beats, for example:

.. code-block:: text

   ERROR cycle 18979: case workload_raw frame 0: 5 beats, model has 65

A frame of a header and four single-beat payloads fits an ``out_last`` that
marks the first beat of each payload. The ``power`` and ``ir`` checks take
their activity from the workload test on the final netlist, so they cannot run
on a functional change. The ``record`` check needs a row of a ``--record`` run,
and none was made.

Metal-only change on the slice
------------------------------

``tests/cases/eco_slice_metal.tcl`` inverts ``m_axis_tlast`` through the spare
inverter of group 17 (``spare_g17_inv1``). A query of the routed release
database for the free spare inverter nearest each top output's port buffer gave
it, 26.6 um from ``output3097``, which drives ``m_axis_tlast`` from
``net5953``. On the release layout that port has 317.1 ps of output setup
slack at SS.

The slice's stages read the engine's layout and views from the same copy, so
the engine's copy was moved to ``build/eco_engine`` and a fresh ``make
eco-copy`` wrote both release levels to ``build/eco_test``. Inside it, ``make
slice-final SLICE_ECO_MODE=metal
SLICE_ECO_CHANGES=tests/cases/eco_slice_metal.tcl THREADS=4`` ran synthesis of
both levels again, for the reason given for the engine, and both netlists
came out identical byte for byte. After that only the slice's ECO stage, fill,
final stage and GDS merge ran.

.. code-block:: text

   eco: change list tests/cases/eco_slice_metal.tcl, metal mode
   eco: connected spare_g17_inv1/A to net5953
   eco: made net eco_m_axis_tlast_inverted
   eco: connected spare_g17_inv1/Y to eco_m_axis_tlast_inverted
   eco: moved output3097/A from net5953 to eco_m_axis_tlast_inverted
   eco: routing 3 touched nets: spare_g17_tie_lo net5953 eco_m_axis_tlast_inverted
   eco: route clean, no antenna violation, 30875 cells as before
   eco: func  ss setup    211.3 ps, hold     42.8 ps
   eco: func  ff setup    380.0 ps, hold     11.5 ps
   eco: shift ss setup   3896.2 ps, hold     42.8 ps
   eco: shift ff setup   4920.5 ps, hold     11.5 ps

The worst slacks are those of the release, because ``m_axis_tlast`` is on no
worst path. The new ``signoff/bpc_slice_eco.toml`` follows the engine's ECO
configuration. It has the slice's limits, modes, port budgets, macros,
crossings, inserted scan and supply bumps, takes the engine's views from the
copy, and leaves out the committed views and planted faults of the release
configuration. ``signoff validate`` accepted it. Its ``frozen`` and
equivalence checks ran first (``--only frozen,equiv --out
build/signoff/bpc_slice_eco_equiv``):

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 66 s
           fail outputs: 1 of 140 outputs differ from the synthesised netlist: m_axis_tlast
   PASS  frozen       1 of 1 items passed, 90 s

The ``frozen`` item ``base_layers`` reads 0 changes, with 0 cells added,
removed, resized or moved and 3 nets rerouted. The equivalence check proves
all 8208 registers, 8193 clocks and resets and 878 macro inputs, and its
``points.txt`` holds one line, ``differs outputs m_axis_tlast``.

Timing, electrical limits and routing were then judged with ``--only
slack,electrical,routing`` on the copy (``build/signoff/bpc_slice_eco_timing``)
and, for comparison, on the release layout with ``-D copy=.``
(``build/signoff/bpc_slice_release_timing``). All three checks pass on both.
The engine is timed by its Liberty views, not flat.

.. list-table:: Slice sign-off figures, release against the metal change
   :header-rows: 1

   * - Figure
     - Release
     - Metal change
   * - setup WNS, every mode and corner (ps)
     - +215.4
     - +215.4
   * - hold WNS, every mode and corner (ps)
     - +11.2
     - +11.2
   * - ``m_axis_tlast`` output setup at SS, ``func`` (ps)
     - +317.1
     - +280.5
   * - ``m_axis_tlast`` output hold at FF, ``func`` (ps)
     - +100.0
     - +116.5
   * - wire length (um)
     - 308,925
     - 308,973
   * - router violations
     - 0
     - 0

Whole sign-off run of the slice ECO
-----------------------------------

The slice ECO configuration was run whole on the copy that holds the metal
change of ``tests/cases/eco_slice_metal.tcl``, with the release layout in
``build/`` as the start of the ``frozen`` check (``signoff run
signoff/bpc_slice_eco.toml -j 4 --out build/signoff/bpc_slice_eco_whole``).
The engine in that copy is the release engine, whose final DEF and GDS are
identical by hash to those in ``build/``. The run took 44 minutes and ended as
follows:

.. code-block:: text

   SIGNOFF FAIL bpc_slice_eco (not signed off): 23 passed; failed: gatesim, equiv, rtl, power, ir, levels, record; not applicable: lock, antenna, rebuilt, faults

.. list-table:: Slice ECO, whole sign-off run
   :header-rows: 1

   * - Check
     - Result
     - Report line or figure
   * - ``frozen``
     - PASS
     - ``base_layers``: 0 changes, with 0 cells added, removed, resized or
       moved and 3 nets rerouted
   * - ``equiv``
     - FAIL
     - 1 of 140 outputs differ from the synthesised netlist: m_axis_tlast
   * - ``rtl``
     - FAIL
     - 1 of 140 outputs differ from the RTL: m_axis_tlast
   * - ``gatesim``
     - FAIL
     - 10 of 20 items passed. All ten tests pass on the synthesized netlist
       and fail on the final one, from all four starts
   * - ``power``, ``ir``
     - ERROR
     - the workload test=workload fails on the final netlist
   * - ``levels``
     - FAIL
     - ``bpc_engine``: no run of its own has judged this GDS
   * - ``record``
     - ERROR
     - runs/signoff.csv has no row for bpc_slice_eco
   * - ``drc``
     - PASS
     - 0 violations, 0 wires, vias or pins of the database missing from the
       GDS, 0 cells that differ. 213,466 markers in 14 rules that stock
       blocks break are not judged, on 190 of the die's 946 windows
   * - ``lvs``
     - PASS
     - 7 of 7 items: 0 shorts, 0 of 26,009 nets open, 0 of 328 ports without
       their label, 0 n-wells without a tap. The kit has no LVS deck, so the
       metal was traced to the cells' pins and the engine to its own pins
   * - ``slack``
     - PASS
     - setup +215.4 ps (``func``, SS), hold +11.2 ps (``func``, FF)
   * - ``electrical``, ``routing``
     - PASS
     - 0 pins over a limit, 0 router violations, 0 opens and shorts,
       308,973 um of wire
   * - ``bench``, ``coverage``, ``mutants``
     - PASS
     - 14 of 14 RTL items, 97.4% of lines and 96.7% of branches, mutants 90%
       (27 of 30) and control mutants 95% (19 of 20)
   * - ``design``, ``size``, ``structure``, ``crossings``, ``placement``,
       ``macros``, ``grid``, ``corners``, ``parasitics``, ``clocks``,
       ``sdc``, ``constrained``, ``exceptions``, ``goals``
     - PASS
     -
   * - ``lock``, ``antenna``, ``rebuilt``, ``faults``
     - N/A
     - no locked files in this checkout, no antenna rules in the kit, and no
       rebuilt view or planted fault listed

Both the equivalence and the ``rtl`` check prove all 8208 registers, 8193
clocks and resets and 878 macro inputs, and each ``points.txt`` holds one
line, ``differs outputs m_axis_tlast``. Every gate-level test on the final
netlist stops at frame 0 of its first case with a frame of one beat, for
example:

.. code-block:: text

   ERROR cycle 19020: case workload_raw frame 0: 1 beats, model has 65
   ERROR cycle 19020: frame 0 plane 0: frame too short for the descriptors

The header beat of a frame carries ``m_axis_tlast`` low, so the inverted
signal ends every frame after its first beat. The ``power`` and ``ir`` checks
take their activity from the workload test on the final netlist and cannot run
on a functional change. All five failures of the equivalence, ``rtl``,
gate-level, power and IR checks therefore lie on ``m_axis_tlast`` alone.

The other two failures do not come from the change. The ``record`` check needs
a row of a ``--record`` run, and none was made. The ``levels`` check looks for
a passing run of the engine's own configuration on the engine GDS that the
slice takes. That GDS is the release engine's, but this build folder holds no
run of ``signoff/bpc_engine.toml``, only the engine ECO run on the changed
engine, so the check found none.

The run was made again in the build of ``make signoff`` on a clean clone of
commit 7b86668, whose ``build/signoff/bpc_engine`` holds that run's passing
engine sign-off. ``make eco-copy ECO_COPY=build/eco_slice`` and, inside the
copy, ``make slice-final SLICE_ECO_MODE=metal
SLICE_ECO_CHANGES=tests/cases/eco_slice_metal.tcl THREADS=4`` made the same
change with the same ``eco:`` lines. ``signoff run
signoff/bpc_slice_eco.toml -D copy=build/eco_slice -j 4 --out
build/signoff/bpc_slice_eco_whole`` then took 46 minutes, from 15:15 UTC on
2026-12-23:

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL bpc_slice_eco (not signed off): 24 passed; failed: gatesim, equiv, rtl, power, ir, record; not applicable: lock, antenna, rebuilt, faults

``levels`` now passes, and every other check ends as in the first run:
``frozen``, ``drc`` and ``lvs`` pass, and the five failures on
``m_axis_tlast`` and ``record``'s missing row remain. The same check run alone
(``--only levels``) from the build of main failed, because that build's
engine sign-off run predates the dispatch assertions and the check names the
RTL files changed since.

Retests of the stage on the release layout
------------------------------------------

The hold test, the guards, the metal resize onto a spare and the ``all``-mode
list were run again on the release engine. Each ran in a fresh ``make eco-copy
ECO_COPY=build/eco_retest``, except the resize (``build/eco_retest_resize``)
and the ``all``-mode list (``build/eco_retest_all``), which have copies of
their own. In every copy make ran synthesis of the engine again, for the
reason given above, and the netlist came out identical byte for byte, so the
ECO stage was the first layout stage to run. The stops were made with ``make
engine-eco``, the resize and the ``all``-mode list with ``make engine-final``.
After each stop the copy's routed database and final DEF were unchanged by
hash.

Hold test
~~~~~~~~~

``tests/cases/eco_engine_hold.tcl`` in ``metal`` mode stopped the stage with
the same lines and the same path as on the layout of dc25df7:

.. code-block:: text

   eco: change list tests/cases/eco_engine_hold.tcl, metal mode
   eco: moved u_match.u_history.u_even.u_macro/raddr_in[5] from net1716 to _03638_
   eco: net net1716 has no load left
   eco: routing 2 touched nets: net1716 _03638_
   eco: route clean, no antenna violation, 19308 cells as before
   eco: func  ff setup    237.8 ps, hold    -10.4 ps
   eco: shift ff setup   3392.1 ps, hold    -10.4 ps
   eco: STOP (metal mode): func ff hold -10.4 ps, shift ff hold -10.4 ps, and only a repair in the base layers would mend that

Guards
~~~~~~

Each list ``tests/cases/eco_engine_refuse_*.tcl`` ran in ``metal`` mode and
stopped the stage before anything was saved, and make ended with an error.

.. list-table:: Metal-mode lists that the stage refused
   :header-rows: 1

   * - List
     - Change
     - Stop line
   * - ``master``
     - ``eco_resize _15998_ INVx2_ASAP7_75t_R``
     - ``eco_resize _15998_ INVx2_ASAP7_75t_R: metal mode changes no master,
       name a free spare of the size instead``
   * - ``new_cell``
     - ``eco_insert_buffer net1194 {output1194/A} BUFx2_ASAP7_75t_R``
     - ``eco_insert_buffer net1194: metal mode adds no cell, name a free spare
       buffer instead``
   * - ``not_spare``
     - the same insertion through ``input1116``
     - ``input1116 is not a spare cell (spare_*)``
   * - ``function``
     - ``eco_resize _15998_ spare_g09_buf2``
     - ``eco_resize _15998_: spare spare_g09_buf2 (BUFx2_ASAP7_75t_R) has
       another function than INVx1_ASAP7_75t_R``
   * - ``in_use``
     - the ``out_last`` inversion, then ``eco_resize _15998_
       spare_g09_inv1``
     - ``spare spare_g09_inv1 is in use or not tied, pin A``
   * - ``drivers``
     - ``spare_g09_buf2`` from ``_04812_`` onto ``net1194``
     - ``net net1194 has 2 drivers``
   * - ``flop``
     - a ring register onto ``spare_g09_flop1``
     - ``eco_resize u_ring_node.ring_data[2]$_DFF_P_: only combinational
       cells move onto spares``

Metal resize onto a spare
~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/cases/eco_engine_resize.tcl`` moves ``_15998_``, the inverter in front
of the ``out_last`` port buffer, onto the larger spare inverter of group 9. The
stage, fill, the final stage and the GDS merge ran:

.. code-block:: text

   eco: change list tests/cases/eco_engine_resize.tcl, metal mode
   eco: moved _15998_ (INVx1_ASAP7_75t_R) onto spare spare_g09_inv2 (INVx2_ASAP7_75t_R), 23.0 um away
   eco: routing 3 touched nets: _04812_ spare_g09_tie_lo net1194
   eco: route clean, no antenna violation, 19308 cells as before
   eco: func  ss setup    124.4 ps, hold     33.3 ps
   eco: func  ff setup    241.9 ps, hold      9.0 ps
   eco: shift ss setup   2778.0 ps, hold     33.3 ps
   eco: shift ff setup   3392.5 ps, hold      9.0 ps

The engine ECO configuration then judged the copy with ``--only frozen,equiv
-D copy=build/eco_retest_resize --out build/signoff/bpc_engine_eco_resize``.
Both checks pass. The ``frozen`` item ``base_layers`` reads 0 changes, with 0
cells added, removed, resized or moved and 3 nets rerouted, and the
equivalence check proves all 76 outputs, 4826 registers and 1093 macro inputs
equal to the synthesized netlist.

All-mode list
~~~~~~~~~~~~~

``tests/cases/eco_engine_all.tcl`` gives ``_15998_`` the master
``INVx2_ASAP7_75t_R`` and drives ``output1194`` through a new
``BUFx2_ASAP7_75t_R``. The stage, fill, the final stage and the GDS merge ran:

.. code-block:: text

   eco: change list tests/cases/eco_engine_all.tcl, all mode
   eco: resized _15998_ from INVx1_ASAP7_75t_R to INVx2_ASAP7_75t_R
   eco: buffered 1 loads of net1194 through eco_buffer_1 (BUFx2_ASAP7_75t_R) onto eco_net_1
   eco: routing 3 touched nets: _04812_ net1194 eco_net_1
   eco: func  ss setup    124.4 ps, hold     33.3 ps
   eco: func  ff setup    237.8 ps, hold      9.0 ps
   eco: shift ss setup   2776.7 ps, hold     33.3 ps
   eco: shift ff setup   3392.2 ps, hold      9.0 ps

Legalization moved the two cells 0.3 um in all, and the new buffer stands one
row above the port buffer. The route of the touched nets ended with 6
violations on M4 at about (51.4, 89.3) um, some 90 um from the changed cells,
and three rounds of routing the nets at the violations again (57, 49 and 48
nets) left none. The repair then ran in both modes, found nothing to mend and
left the route clean. The database has 19,309 cells, one more than the
release.

Earlier tests on the layout of dc25df7
--------------------------------------

The engine's metal change was first judged with ``--only frozen,equiv`` and
with ``--only slack,electrical,routing,placement``, on the copy and on the
release layout (``-D copy=.``). On the release layout the equivalence check
passes all 6 items, so it fails on the changed logic and only there, and the
``frozen`` check stops with an error, because its start is then the final
layout itself. ``out_last`` had +218.1 ps of setup at SS and +48.8 ps of hold
at FF before the change, and +147.3 ps and +75.4 ps after it.

A metal change that needs hold repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

Regression of the stage
-----------------------

``make eco-tests`` (``scripts/eco_tests.sh``) runs every list of
``tests/cases/eco_expect.txt`` in a fresh copy, ``build/eco_tests``, and
judges each by the stage's exit status, its ``eco:`` lines, whether it wrote
its database, and, for a stop, the hashes of the routed database and final DEF
before and after. It was first run on 2026-12-23 from 13:23 UTC with 4
threads, on the build of main whose final DEF files are those of the release
run of 0a34e13 by hash, with the lists and the script that commit 7b86668
holds:

.. code-block:: text

   bpc_slice  eco_slice_metal                        metal pass    19 s  as expected
   bpc_engine eco_engine_metal                       metal pass    22 s  as expected
   bpc_engine eco_engine_resize                      metal pass    22 s  as expected
   bpc_engine eco_engine_all                         all   pass    22 s  as expected
   bpc_engine eco_engine_hold                        metal stop    22 s  as expected
   bpc_engine eco_engine_refuse_master               metal stop    19 s  as expected
   ...
   bpc_engine eco_engine_fault_antenna               metal stop    20 s  as expected

   eco tests: PASS, all 20 lists as expected; logs in build/eco_tests/build/eco_tests

Every ``eco:`` line of the lists that ran before matched the lines recorded
above. The new lists ended so:

.. code-block:: text

   eco_engine_fault_pin_access
   eco: routing 3 touched nets: _04812_ spare_g09_tie_lo net1194
   eco: DRT-1231, routing 1 nets again
   eco: route clean, no antenna violation, 19308 cells as before
   eco: func  ff setup    241.9 ps, hold      9.0 ps

   eco_engine_fault_pin_access_always
   eco: DRT-1231, routing 1 nets again
   eco: DRT-1231, routing 1 nets again
   eco: DRT-1231, routing 1 nets again
   eco: STOP (metal mode): the router stopped three times on pins without access

   eco_engine_fault_router
   eco: STOP (metal mode): the router failed: planted by the test: the router ended with an error

   eco_engine_fault_route_left
   eco: round 1, routing 77 nets again
   ...
   eco: round 5, routing 77 nets again
   eco: STOP (metal mode): the route is left with violations, see build/bpc_engine/reports/eco_drc.rpt

   eco_engine_fault_antenna
   eco: STOP (metal mode): 2 antenna violations, which only new diodes would cure

   eco_engine_refuse_cell_count
   eco: STOP (metal mode): the cell count went from 19308 to 19309

   eco_engine_refuse_no_instance
   eco: STOP (metal mode): no instance _15998_x

   eco_engine_refuse_no_net
   eco: STOP (metal mode): no net net1194_x

``make signoff`` on a clean clone of commit 7b86668 ran the same script as its
step ``eco-tests`` on the layouts that it had just built, from 14:41 UTC on
2026-12-23, and all 20 lists ended as expected in 6 minutes 58 seconds (run
record Sign-off from a clean checkout, After release 1.0).

The router faults are planted in the change lists, which rename the
metal-mode router procedure or the antenna count and put a stand-in in its
place, so they test the stage's handling of those ends and not the router.
The retry after a pin without access ran the real router on the named net and
gave the resize's timing. The first form of ``eco_engine_refuse_cell_count``
placed its extra inverter on top of a spare, and the stage stopped on the
route's violations instead of the cell count. The list now legalizes the
cell first.

The same script with ``tests/cases/eco_expect_planted.txt`` (``make
eco-tests ECO_EXPECT=tests/cases/eco_expect_planted.txt``, in
``build/eco_tests_planted``) failed with exit status 1, as it must:

.. code-block:: text

   bpc_engine eco_engine_resize                      metal stop    24 s  MISSED: the stage passed
   bpc_engine eco_engine_refuse_master               metal pass    20 s  MISSED: exit status 2: eco: STOP (metal mode): eco_resize _15998_ INVx2_ASAP7_75t_R: metal mode changes no master, name a free spare of the size instead
   bpc_engine eco_engine_no_such_list                metal pass     - s  MISSED: no list tests/cases/eco_engine_no_such_list.tcl

   eco tests: FAIL, 3 of 3 lists not as expected; logs in build/eco_tests_planted/build/eco_tests

Violations after the all-mode list's first route
------------------------------------------------

The six violations that the ``all``-mode list's first route left are not the
change's. The engine's detailed routing stage itself ends with violations:
in the release build, its log (``build/bpc_engine/logs/detail_route.log``)
ends with 40 violations after its five rounds of routing the nets at the
violations again (18, 32, 33, 23, 25 and 40 left after each call), prints
``route left with violations`` and saves the routed database with them. Its
report ``build/bpc_engine/reports/route_drc.rpt`` places all 40 on M4 and V4
at the facing edges of the two chain banks of the inserter, between y = 89.3
and 104.0 um: 11 shorts, 11 metal spacings, 11 end-of-line spacings, 3
end-of-line keep-outs and 4 cut spacings. Bank 0 (orientation MY) spans x =
24.952 to 33.312 um and bank 1 (R0) x = 51.336 to 59.696 um, and the
violations lie at x = 33.21 to 33.26 and 51.31 to 51.44 um. Their other
sources are the memory instance's obstruction and its M4 supply bars, which
begin 0.048 um from the pin edge. The nets are the write data that drives one
bit into four columns of both banks (``_06608_`` drives ``wdata_in[11]``,
``[27]``, ``[43]`` and ``[59]`` of each bank, pins 2.304 um apart along the
edge, and ``_06598_`` likewise), a read data bit and a read address bit.

The ECO stage starts from that database. In the release flow with no change
list, its route after the repair ends with 6 violations after 18 rounds, and
three rounds of routing the nets at them again (57, 49 and 48 nets) leave
none. The ``all``-mode list's first route shows the same: 6 violations at
about (51.4, 89.3) um, which is bank 1's pin edge where the detailed routing
report has violations on ``_05102_`` and ``_05105_``, and the same three
rounds of 57, 49 and 48 nets. The final layouts pass the sign-off DRC, and
the slice's detailed routing stage ends clean.

``make route-trial`` reruns the detailed routing stage from its global route
in a scratch copy with other router options, saving nothing. With no option it
gave the stage's counts exactly (18 left after the first call, then 92, 105,
109, 104 and 80 nets routed again with 32, 33, 23, 25 and 40 left). With the
iteration limit at 64 instead of 20, and with vias kept inside the pins on M4
(``-droute_end_iter 64``, ``-via_in_pin_bottom_layer M4
-via_in_pin_top_layer M4``), the counts were the same, because the first call
ends after 7 rounds on violations that the router reports as fixed in place:
"violations at obstructions, pins or supply wires do not move". A setting of
the router's own did no better (``tools/``, Log excerpts). The trials ran on
2026-12-23 with 4 threads on the release build's copy in ``build/eco_tests``.

Why the ECO stage's rounds clear what the detailed routing stage's rounds do
not was not examined further. The cure belongs to the floorplan of the chain
banks, whose pins lie 0.024 um from the memories' M4 supply bars, and would
change the release layout, so none was tried on it.

Not run
-------

The planted router faults stand in for the router's ends, so no real pin
without an access point was met, and the retry that routes every signal net
when the message names none was not run. The ``all``-mode result was judged
by the stage alone, with no sign-off check. No ``--record`` run was made of
either ECO configuration. The slice and engine changes were not combined in one copy, and the
slice was not timed flat with a changed engine.
