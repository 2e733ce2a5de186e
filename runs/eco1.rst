ECO 1
=====

ECO 1 lets a busy slice pass ring writes that are addressed to later slices
on a chain (specification, section ECO 1). It is a metal-only change of the
released slices, release 1.0 (``row``) and release 1.1 (``quad``), on spare
cells that stand in both layouts. This record gives the runs that decided
the change list and the figures of the changed slices. Every run is at 4
threads.

Spare reach
-----------

No rule places a spare group beside ``u_ring``, so the reach was measured on
both released final layouts before the change list was written
(``make eco1-spare-distance``, ``scripts/spare_distance.tcl``). The distances
are Manhattan, in um, from the centre of ``u_ring``'s 21 header registers
(``ring_data`` and the ``packet_*`` fields) and from the engine write decode
gate ``_22003_`` to the centre of each group that holds every cell of the
decode free.

========  ========  ==========  ===============  ==================  ===========
Layout    Group     Registers   Nearest          Farthest            Gate
                    (centre)    register         register
========  ========  ==========  ===============  ==================  ===========
row       g01       14.6        13.8             115.8               17.0
row       g02       58.8        26.9             91.2                88.0
quad      g03       15.0        14.5             21.8                18.3
quad      g02       39.7        38.9             46.5                43.0
========  ========  ==========  ===============  ==================  ===========

All 17 groups of the row and all 24 of the quad hold the six cells free. In
the row, five of the eight ``ring_data`` bits stand by the ring pins at
x = 49.5 um while the decode and the other header registers stand at the
west edge near y = 94 um, which is why the farthest register is 115.8 um from
``g01``. The decode's inputs are taken from the nets that already reach the
decode gate, so no new wire runs to those registers. ``g01`` and ``g03``
were chosen, each under 20 um from the gate that takes the result.

Change list
-----------

The release netlist decodes the target (``broadcast`` low, ``hop`` 0) in the
five-input AND ``_22001_`` on the buffered, inverted register outputs, and
the engine write decode ``_22003_`` is a two-input OR of that and command
bit 0. The change list (``eco/changes_row.tcl``, ``eco/changes_quad.tcl``,
both sourcing ``eco/ring_decode.tcl``) finds both gates by query from the
header registers and moves ``_22003_``'s input A to the new net
``eco1_not_own_engine``:

=================  =======================================================
Spare              Function
=================  =======================================================
``nand2``          ``hop[1] | hop[0]`` from the inverted bits
``inv1``           its complement
``inv2``           ``hop[2]``
``mux`` (AO22)     ``hop[2] ^ (hop[1] | hop[0])``, hop 1 to 4 while
                   ``hop[3]`` is low
``nor2``           ``broadcast``, both inputs on the inverted bit
``aoi21``          ``!((!hop[3] & range) | broadcast)``
=================  =======================================================

Both layouts keep the gate names of one synthesis, so the queries found
``_22001_`` and ``_22003_`` in each, on the buffered nets ``net4805`` to
``net781`` (row) and ``net1227`` to ``net1231`` (quad). The sign-off
``equiv`` check proved the changed netlist equal to the patched synthesis,
and ``rtl`` to the patched RTL, in both runs below.

Release comparison
------------------

``eco/check_release.sh`` compares the SHA-256 of each rebuilt final DEF with
``eco/released.txt`` before the release's final database is copied. On the
build of this record all four DEF files equalled the released hashes. With a
line added at the top of a copy of the row slice's DEF, it printed::

   release check: FAIL, build/eco1/fault_try/bpc_slice/final.def differs from the release (b441d73d..., released 1b8ec645...)
   release check: FAIL, the row layouts are not the released ones, so no ECO may start on them

and exited 1. The ECO sign-off configurations plant the same change as the
fault ``changed_release_def``.

The ECO stage
-------------

``flow/bpc_slice/eco_final.tcl`` loads a copy of the release's final
database, after the closing repairs and fill, and runs the change list in
``metal`` mode. Each run took about a minute for the change and the route.

========================  ===================  ===================
Figure                    row                  quad
========================  ===================  ===================
nets rerouted             14                   14
route                     clean, 0 antenna     clean, 0 antenna
func SS setup, hold       +211.3, +42.8 ps     +43.8, +43.3 ps
func FF setup, hold       +380.0, +11.5 ps     +318.2, +8.7 ps
slew, capacitance,        0                    0
fanout violations
========================  ===================  ===================

Ring paths within 10 ps of zero, before and after the change:

=====================  ===============================  ================================
Timing                 row                              quad
=====================  ===============================  ================================
stage, release         none                             ``ring_in_data[7]`` hold 8.8 ps (FF)
stage, changed         none                             ``ring_in_data[7]`` hold 8.7 ps (FF)
flat, release          none                             five hold paths at FF:
                                                        ``ring_in_data[7]`` 0.9,
                                                        ``scan_in[19]`` 4.1,
                                                        ``ring_in_valid`` 6.8,
                                                        ``ring_in_data[6]`` 8.4,
                                                        ``ring_in_data[0]`` 9.0 ps
flat, changed          none                             the same five, with the same slacks
=====================  ===============================  ================================

No hold fell below zero, so no delay cell was needed.

The first stage run on the quad listed the ring paths with one search over
every path within 10 ps. Under the quad's budget guard that search ran for
over seven minutes of processor time and was stopped. The search now starts
from and ends at ``ring_clk`` alone. The list function was first seen to
print paths with a 60 ps window on the row (12 ``u_ring`` hold paths from
14.9 ps).

Sign-off with the record
------------------------

Both ECO sign-off configurations ran whole with ``--record`` and wrote their
rows of ``runs/signoff.csv``. The row run was made on the working tree of
commit 677b8ca before it was committed, with the first form of the sign-off
configuration, which had neither the goals of the change nor the planted DEF
change, and before the bench patch, so it judged no fault and ten bench runs.
The quad run was made on commit 5f9208a with the bench patch of commit
325d45a, then uncommitted, in the working tree. The change list, the stage
and the layouts were the same in both.

.. code-block:: text

   figures: bench_block_cycles=516 synth_cells=16786 die_area_um2=88250 core_area_um2=86894 cell_area_um2=4624.8
     wire_length_um=3.0899e+05 power_mw=219.34 period_ns=1.25 setup_slack_ns=0.21602 hold_slack_ns=0.011235
   SIGNOFF PASS bpc_slice-eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

.. code-block:: text

   figures: bench_block_cycles=516 synth_cells=16786 die_area_um2=69818 core_area_um2=68612 cell_area_um2=5523.6
     wire_length_um=4.8737e+05 power_mw=219.75 period_ns=1.25 setup_slack_ns=0.043484 hold_slack_ns=0.00719
   SIGNOFF PASS bpc_slice-eco1-quad: 31 passed; not applicable: antenna, rebuilt, record

The quad run judged the goals of the change (7 of 7) and caught the planted
change of the release DEF (``faults``, 1 of 1).

The ``frozen`` check found 0 cells added, removed, resized or moved and 14
nets rerouted in each.

Release run of the row
----------------------

``make signoff THREADS=4`` on a clean checkout of commit 41b81b9, with an
empty build folder, ran the 22 release steps and the 19 steps of ECO 1 with
``--release`` and passed all 41 in 2 hours 55 minutes. The release final DEF
files equalled the released hashes, and the changed slice's final DEF was
that of the run with ``--record`` (cbe021d6...2c5c).

.. code-block:: text

   figures: bench_block_cycles=516 synth_cells=16786 die_area_um2=88250 core_area_um2=86894 cell_area_um2=4624.8
     wire_length_um=3.0899e+05 power_mw=219.34 period_ns=1.25 setup_slack_ns=0.21602 hold_slack_ns=0.011235
   SIGNOFF PASS bpc_slice-eco1: 32 passed; not applicable: antenna, rebuilt

   eco1-signoff       PASS      0:55:25  SIGNOFF PASS
   eco1-netlist-bench PASS      0:03:52
   eco1-handoff       PASS      0:00:03
   sign-off: PASS, all 41 steps passed

Release run of the quad
-----------------------

``make signoff FLOORPLAN=quad THREADS=4`` on a second clean checkout of
commit 41b81b9, with an empty build folder, ran the same 41 steps with
``--release`` and passed all of them in 2 hours 56 minutes (22:23 to 01:19).
The release final DEF files equalled the released hashes, and the changed
slice's final DEF was that of the run with ``--record`` (023ab01d...a356).

.. code-block:: text

   release check: build/quad/bpc_engine/final.def equals the release (b999677e...312c)
   release check: build/quad/bpc_slice/final.def equals the release (7155a57a...f65e)
   release check: PASS, quad

   figures: bench_block_cycles=516 synth_cells=16786 die_area_um2=69818 core_area_um2=68612 cell_area_um2=5523.6
     wire_length_um=4.8737e+05 power_mw=219.75 period_ns=1.25 setup_slack_ns=0.043484 hold_slack_ns=0.00719
   SIGNOFF PASS bpc_slice-eco1-quad: 32 passed; not applicable: antenna, rebuilt

   eco1-signoff       PASS      0:46:22  SIGNOFF PASS
   eco1-netlist-bench PASS      0:03:28
   eco1-handoff       PASS      0:00:04
   sign-off: PASS, all 41 steps passed

The release levels gave SIGNOFF PASS for ``bpc_engine-quad`` (31 passed) and
``bpc_slice-quad`` (32 passed), and every project check passed on the
release and on the changed slice; the flat hold of the changed slice is
again at the five ring paths within 10 ps, the least of them at
``ring_in_data[7]``. The manifests' SHA-256 are 3646d6e8...f979
(``build/quad/handoff/MANIFEST.txt``) and 64db2e9e...ec87
(``build/eco1/quad/handoff/MANIFEST.txt``, which names ECO 1 and release
1.1). With the row's run, release 1.2 is commit 41b81b9.

Timing views of the changed slices
----------------------------------

``make eco1-view-compare`` (``scripts/view_compare.py``) pairs every table of
the changed slice's timing view with the release's, corner by corner, and
prints how many differ and the largest changes, after minus before. It was
run on the views of the two release runs (the views of the runs with
``--record`` gave the same figures). It printed FAIL, as it must, on a
truncated view, a missing file, a view without tables, two corners' views
and a view with one pin renamed.

=======  ==============  ======================================================
Corner   Tables differ   Largest change
=======  ==============  ======================================================
row SS   608 of 2596     ``s_axis_tdata[1]`` setup requirement +5.9 ps
row FF   547 of 2596     ``s_axis_tdata[1]`` setup requirement +2.3 ps
row TT   586 of 2596     ``s_axis_tdata[1]`` setup requirement +3.51 ps
quad SS  983 of 2596     ``ring_out_valid`` clock to output (fall) -0.25 ps
quad FF  765 of 2596     ``ring_out_valid`` clock to output (rise) -0.1 ps
quad TT  923 of 2596     ``ring_out_valid`` clock to output (rise) -0.14 ps
=======  ==============  ======================================================

On the row the next largest are the hold requirement of ``s_axis_tdata[31]``
(-2.8 ps at SS), the minimum period of ``ring_clk`` (+2.2 ps) and the setup
requirement of ``s_axis_tdata[17]`` (+2.05 ps). The row's spare group
``spare_g01`` lies at the slice's west edge, among the input stream's
buffers. ``s_axis_tdata[1]``'s buffer net ``net4194`` runs on M3 at x = 0.73
um from y = 73.4 to 83.0 um, and the 14 rerouted nets lie between x = 0 and
5.5 um from y = 77.7 to 95.4 um. Its wires are the same in both final DEF
files, but its capacitance in sign-off's SS extraction rose from 0.936 to
1.242 fF, coupling to the rerouted nets (``make eco1-net-caps
FLOORPLAN=row NETS=net4194``, ``scripts/spef_compare.py``, on the
extractions of the row's release run). That extraction gives 647 nets of
the row a changed capacitance and 224 of the quad. Of the row's nets that
were not rerouted, ``net4194`` changed the most (+0.306 fF); the largest
change of any net is +2.512 fF, on the rerouted ``net4805``. Timed on the two
final databases at SS with the layout's own extraction (``make
eco1-port-path FLOORPLAN=row PORT='s_axis_tdata[1]'``, and with
``ECO=eco1``, ``scripts/port_path.tcl``), the path from ``s_axis_tdata[1]``
to ``u_input.port_beat[1]`` has 367.9 ps of setup slack in the release and
364.0 ps in the changed slice; its hold slack rose from 107.2 to 110.8 ps.

The net comparison printed FAIL on a missing file, a file without nets, a
file without its capacitance unit and a named net that is not in the files,
and the path report on a port that does not exist and on no port given.

Project checks on the changed slices
------------------------------------

========================  =======================  =======================  =======================  =======================
Figure                    row release 1.0          row with ECO 1           quad release 1.1         quad with ECO 1
========================  =======================  =======================  =======================  =======================
top setup, hold           +215.4, +11.2 ps         +216.0, +11.2 ps         +43.5, +7.2 ps           +43.5, +7.2 ps
flat setup (func SS)      +129.1 ps                +129.1 ps                +49.5 ps                 +49.5 ps
flat hold (FF)            +8.9 ps                  +8.9 ps                  +0.9 ps                  +0.9 ps
context, least margins    109.1, 2.0 ps            109.1, 2.0 ps            16.9, 34.0 ps            16.9, 34.0 ps
insertion, skew           456.3, 43.9 ps           456.3, 43.9 ps           494.7, 63.8 ps           494.7, 63.8 ps
IR VDD, VSS (total)       2.62%, 2.24%             2.62%, 2.24%             2.08%, 2.25%             2.08%, 2.25%
power                     219.3 mW                 219.3 mW                 219.8 mW                 219.8 mW
DRC                       pass                     pass                     pass                     pass
spare cells used, left    0, 272                   6, 266                   0, 384                   6, 378
========================  =======================  =======================  =======================  =======================

The release columns are those of the README. On both changed slices the
SLVT share (0.7% of both levels in the row, 2.9% in the quad), both
floorplan checks with the six spares in use, and the scan shift through all
20 chains passed, as did the four-state reset check of the patched copy.
``make handoff ECO=eco1`` built the row's package. The ECO figures above come
from ``make flat-timing``, ``check-context``, ``clock-report`` and
``ir-split`` with ``ECO=eco1`` on the extraction of the two runs with
``--record``.

New cases on the released RTL
-----------------------------

Every new case was run once on a copy of the tree with the model and bench
patches but without the RTL patch. Each failed, and each passes on the
patched copy:

=========================  ==================================================================
Run                        First failing line on the released RTL
=========================  ==================================================================
``eco1_pass``              ring packet 0 with header 05: byte 0 came back as 20, model 00
``eco1_guard``             STATUS reads 03 right after hold cleared behind ring packet 0,
                           model 00
chain ``load``             ring packet 0 with header 8c: byte 0 came back as ad, model 8d
chain ``ring_reset``       the same line for packet 0, then packet 2 as 2d, model 0d
chain ``core_reset``       ring packet 0 came back as ad, model 8d; slice 2 node 2 ERROR
                           reads 01
=========================  ==================================================================

The released row netlist gave the same lines in the three chain runs, and
the changed row netlist passed all three. The sign-off bench of the patched
copy passed its 12 runs in 9.3 s of simulation.

Mutants
-------

The draw of the patched RTL (row run) passed both bars and left four
survivors, the slice mutants 2, 13, 19 and 95 of the release draw. The seven
proofs of ``tests/formal``, run in the patched copy, passed, so each is
answered as before. No drawn mutant fell in the new decode. Its upper bound
was moved by hand to 5 and to 3, and ``eco1_pass`` failed on both.

What failed or was not run
--------------------------

- The first proof of the patched synthesis, with neither reset held and the
  reference's x kept free, ended without an answer after its 1,800 s budget.
  It passed with both resets held for 8 cycles and the x of the output
  queue's two unreached pointer values taken as any value.
- A ring reset cut that falls between two words of a table write leaves the
  words after it unwritten and sets no ``ERROR`` bit (interface
  specification, section Slices on one ring).
- The engines were RTL in the chain bench's netlist runs.
