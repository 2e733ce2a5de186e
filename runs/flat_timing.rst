First flat run of the slice
===========================

The slice is timed as one design: the routed engine netlist is linked under
each of the four engine instances of the slice netlist, each copy reads the
engine's own parasitics under its instance name, and the top reads its own.
Sign-off times each level by itself, with the engine as a Liberty view, so it
sees neither the paths through the engine boundary nor the clock arrival at
the engine's registers. This run is the first one across both levels.

Running the checks
------------------

The targets live in ``scripts/checks.mk``. Each script prints its figures as
it runs and exits non-zero when a target is missed or an input is missing.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - What it judges
   * - ``make flat-parasitics``
     - sign-off's own extraction
     - writes each level's netlist and SPEF into ``build/sta/signoff``
   * - ``make flat-timing``
     - ``flat_timing.tcl``
     - setup and hold slack in ``func`` and ``shift`` at SS and FF
   * - ``make clock-report``
     - ``clock_tree_report.tcl``
     - insertion (600 ps) and skew (100 ps) of ``clk`` at SS
   * - ``make ir-split``
     - ``ir_split.py``
     - each rail's drop, engine and top shares and their sum

You can point the timing targets at the netlists and extraction of whole
sign-off runs with ``FLAT_SIGNOFF_DIR=build/signoff``. Before the slice is
routed, ``FLAT_STAGE=global_route`` (or any later stage) reads that stage of
the slice with parasitics estimated from its global routes, and every figure
is then printed as an estimate. The engine is always read from its finished
layout.

A driver without parasitics fails the run when its net has a load. Dangling
outputs and the nets that the engine netlist drives twice (see below) are
counted and passed.

Inputs of this run
------------------

The run used the scripts of commit ea637e5. The engine came from its routed
layout, extracted by the sign-off command (``--only parasitics``) into its own
folder. The slice was not yet routed, so it was read at ``global_route`` with
estimated parasitics, and every slice figure below is an estimate. The
memories have a typical view only and take the 10% derate of the constraints.

Before trusting the flat figures, the same script was run on the engine
alone (``make flat-timing FLAT_TOP=bpc_engine``). It gave 227.9 ps of setup slack and 26.7 ps of hold slack in ``func``
at SS, the same paths and figures as the sign-off command's timing of the
same extraction (0.227901 ns and 0.026719 ns). On a boundary net the load at
the engine's inner driver (``u_engine0/_14882_``, driving ``out_data[5]``)
rose from 4.51 fF with only the top's parasitics to 5.53 fF with both, so
both halves of every boundary net are read.

Results
-------

.. list-table:: Flat slack, slice estimated, engine extracted (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
     - Worst hold path
   * - ``func``
     - SS
     - 58.2
     - 26.7
     - inside ``u_engine3`` (scan input of the lookahead)
   * - ``func``
     - FF
     - 298.7
     - -1.5
     - ``u_output.m_axis_tdata[0]`` to the port
   * - ``shift``
     - SS
     - 3,280.3
     - -20.7
     - ``scan_en`` to ``u_output.g_queue[4].stored[23]``
   * - ``shift``
     - FF
     - 4,644.3
     - -17.3
     - ``scan_en`` to ``u_output.g_queue[4].stored[23]``

The worst setup path in ``func`` runs from ``m_axis_tready`` into
``u_output``. The worst path across an engine boundary runs from an engine's
``in_ready`` register to the dispatch clock gate of that engine, with 59.3 ps
of setup slack at SS.

.. list-table:: Clock ``clk``, ``func`` at SS, late arrivals (ps)
   :header-rows: 1

   * - Sinks
     - Count
     - Earliest
     - Latest
   * - engine flops
     - 18,240
     - 613.6
     - 647.2
   * - engine memory clock pins
     - 60
     - 615.1
     - 635.4
   * - top flops
     - 8,122
     - 568.1
     - 703.8
   * - top memory clock pins
     - 2
     - 608.3
     - 623.6
   * - all
     - 26,424
     - 568.1
     - 703.8

.. code-block:: text

   clock tree: u_engine0          4575     623.5     643.7    20.2   436.2
   clock tree: u_engine1          4575     613.6     633.8    20.2   426.1
   clock tree: insertion 703.8 ps (at most 600), at u_dispatch.u_tx2.in_data[54]$_DFF_P_/CLK
   clock tree: skew 135.7 ps (at most 100), from u_input.info_data[10]$_DFF_P_/CLK to u_dispatch.u_tx2.in_data[54]$_DFF_P_/CLK
   clock tree: FAIL

Both clock figures take the late arrival with the 5% late derate, so the skew
holds no spread between early and late derates. The last column of an engine
line is the arrival at its clock pin, the top's share of the insertion.

.. list-table:: Each level alone against the flat slice, ``func`` at SS
   :header-rows: 1

   * - Figure
     - Engine alone
     - Flat slice (estimate)
   * - setup slack
     - 227.9 ps
     - 58.2 ps
   * - hold slack
     - 26.7 ps
     - 26.7 ps
   * - clock insertion
     - 211.9 ps
     - 703.8 ps
   * - clock skew
     - 20.2 ps
     - 135.7 ps

Causes
------

The insertion and skew misses come from the top's tree. It reaches the engine
clock pins at 426 to 441 ps against the 300 ps budget of the clock plan, with
nine buffer levels from the port, and each engine adds 187 to 207 ps. Its
latest sinks sit behind the clock gates of ``u_dispatch``: the gate itself
takes 108 ps on its heavy load and two more buffer levels follow, so these
flops arrive about 200 ps after the leaf that feeds the gate. The tree
builder does not balance gated branches finely. The engine's timing view
gives 151 to 189 ps of internal insertion, against 187 to 207 ps flat, so a
top tree balanced on the view alone comes out about 20 ps early at the
engines.

The fix belongs to the slice's clock tree. The engine pins should hang on a
short trunk branch of their own, as the clock plan has it, so that they are
reached near 300 ps, and the gated branches of ``u_dispatch`` and ``u_input``
should be driven from earlier taps, or their gates copied, so that the top's
flops meet the engines' at about 550 ps. The tree builder's skew limit does
not see the engines' internal delay beyond the view, so the figure must be
checked flat after each change.

The hold misses are top paths that the slice's own sign-off also times. The
layout flow repairs hold with the constraints of ``func`` only, where
``scan_en`` is held at 0, so the ``scan_en`` paths of ``shift`` were never
repaired. The flow should repair in ``shift`` too, or time with ``scan_en``
left free. The output hold at FF is 1.5 ps short before routing and may
change after the repairs of the routed slice.

Failure checks
--------------

Each script was run once on a bad input and failed with a non-zero exit.

.. list-table::
   :header-rows: 1

   * - Input
     - Command
     - Result
   * - period cut to 1,000 ps in a scratch copy of the slice constraints
     - ``make flat-timing FLAT_STAGE=global_route FLAT_MODES=func FLAT_CORNERS=SS FLAT_SETTINGS=FLAT_SDC=build/sta/scratch/bpc_slice.sdc``
     - setup -191.8 ps, ``FAIL``
   * - targets of 1 ps
     - ``make clock-report FLAT_STAGE=global_route FLAT_SETTINGS="CLOCK_MAX_INSERTION=1 CLOCK_MAX_SKEW=1"``
     - both targets missed, ``FAIL``
   * - engine SPEF missing
     - ``make flat-timing FLAT_STAGE=global_route FLAT_MODES=shift FLAT_CORNERS=FF FLAT_SIGNOFF_DIR=build/sta/scratch/no_spef``
     - ``ENGINE_SPEF ... does not exist``
   * - engine SPEF with 1,510 of its 17,510 nets removed
     - ``make flat-timing FLAT_STAGE=global_route FLAT_MODES=func FLAT_CORNERS=SS FLAT_SIGNOFF_DIR=build/sta/scratch/part_spef``
     - 6,040 loaded nets without parasitics, ``FAIL``
   * - no IR result in the sign-off reports
     - ``make ir-split``
     - ``build/signoff/bpc_engine/report.json has no ir check``

What failed or was not run
--------------------------

The routed slice did not exist yet, so no figure here uses the slice's
extracted parasitics, and the flat run must be repeated on it. The IR split
has not been computed. The engine's power check, which the drop of both
levels needs, fails because the workload fails on the engine's final
netlist, as written by the sign-off command from the engine's layout:

.. code-block:: text

   ERROR power  error run: the workload test=workload fails on the final netlist: BENCH FAIL, after:
         ERROR cycle 303: ring packet with header 00 came back as 3 bytes with header 4b

The cause is in the engine's layout database. The four buffers that fed the
scan outputs from a tie cell before scan stitching (``_24362_`` to
``_24365_``) are still placed, each on a net named like its port
(``scan_out[0]`` to ``scan_out[3]``), while the ports themselves are on the
nets of the chains' last flops. In a netlist written from the layout the two
nets get one name, so the tie cell fights the last flop of each chain, and
those flops drive ``ring_out_data[6]``, ``out_data[16]``, ``out_data[37]`` and
a link receiver entry. The buffers and the tie cell should be removed from
the engine after stitching. The flat timing counts these four nets as
multiply driven and times them through their flops.

``ir_split.py`` was run only on a hand-made input in the sign-off format, not
on a real drop. The ring clock's insertion and skew are not judged, and the
clock was reported at SS in ``func`` only.
