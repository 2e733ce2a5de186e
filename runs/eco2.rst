ECO 2
=====

ECO 2 makes an engine's ring node set its ``ERROR`` bit for a register write
of fewer than 3 bytes that ``u_ring`` has marked refused (specification,
section ECO 2). It is a metal-only change of the engines of release 1.2 in
both floorplans, on one spare cell, under the slice top of release 1.2. This
record gives the runs that decided the change and the figures of the changed
levels. Every run is at 4 threads, on a build made from scratch this session:
the rebuilt release final DEF files and ECO 1's changed slices equal the
released hashes at both floorplans.

Cause
-----

In ``bpc_eng_ring_node.sv`` the header-time error leaves refused register
writes out, so that a refused write of 1 to ``ERROR`` can still clear the bit
at byte 2, and the too-short check at the end of a packet takes only packets
that the node accepts (``packet_taken``). A refused register write that ends
before byte 2 meets neither check. The RTL patch (``eco/eco2_node.patch``)
takes the too-short check on ``packet_target``. ``u_ring`` sets ``ERROR`` at
the header of every refused packet of which it is the target, so it has no
such gap.

The reference model had the same rule, and ``eco/eco2_model.patch`` mends it
the same way. The new case ``eco2_short_write``, written by the patched model,
sends a one-byte write to the held slice, then ten one- and two-byte writes
to each engine and as a broadcast while the slice streams, and a refused
broadcast write of 1 to ``ERROR`` that must clear every bit (ECO 2 ring
case, beside the test cases). It is a run of the engine's bench, because the
slice's design description already holds twelve runs, the most that the
sign-off command allows. The first slice sign-off run, with the run in both
descriptions, failed its ``design`` check on that count
(``fail bench/runs: 13 runs (at most 12)``) and was stopped.

================================================  ============================================
Design                                            ``+test=eco2_short_write``
================================================  ============================================
ECO 1's patched copy (release 1.2 RTL)            BENCH FAIL, 16 errors: the target engines'
                                                  ``ERROR`` read 0 after each refused write
ECO 1's and ECO 2's patches                       BENCH PASS, and every other bench run,
                                                  the chain bench at RTL and the four-state
                                                  reset check pass
================================================  ============================================

The first failures read::

   ERROR cycle 20615: check 1, after ring packet 1 with header 01: engine 0 ERROR reads 00, model 01
   ERROR cycle 21495: check 2, after ring packet 2 with header 02: engine 1 ERROR reads 00, model 01

The idle control and the clear control passed in both. The mended model
writes the 20 earlier cases byte for byte as before.

Change on a spare
-----------------

The patched RTL, synthesized again by the release's script, gives 14,971
cells against the release's 15,360: the one changed term moved the whole
netlist, so a new synthesis and layout would not keep the released
engine. The change was therefore made on the released netlist. There the
ring node's end-of-packet errors come from one gate tree, identical in both
floorplans' engines:

* ``_26115_`` (``OR4x1``) gives NOT (packet end AND taken) from
  ``_07076_`` (``byte_valid``), ``_14972_`` (``byte_count`` = 0), ``_15633_``
  (``refused``) and ``_04702_`` (NOT ``target``);
* ``_26114_`` (``INVx1``) gives ``_15641_``, NOT (table write ending inside a
  word);
* ``_26116_`` (``AO331x1``) joins them with command 3 and byte count 3.

Moving ``_26115_``'s input C to a tie-low net turns its output into NOT
(packet end AND target), and a spare ``NAND2xp5`` of ``_15640_`` and the
inverted ``packet_refused`` keeps the partial-word error for accepted packets
alone. The change was first made by hand on the synthesized netlist and
proved against both RTL versions with the project's equivalence script:

=======================================  =============================================
Reference                                Result
=======================================  =============================================
patched RTL                              EQUIVALENT (exit 0)
released RTL                             not equivalent; the differing point is
                                         ``u_ring_node.error_set``, at ``_26124_``
=======================================  =============================================

The change list ``eco/engine_short_write.tcl`` makes it by query, and the
engine's ECO stage (``flow/bpc_engine/eco_final.tcl``) ran it on the release
engines' final databases. The row's log reads:

.. code-block:: text

   eco: func  ss setup    124.4 ps, hold     33.3 ps      (release)
   eco: func  ff setup    237.8 ps, hold      9.0 ps
   eco: ECO 2 packet-taken gate _26115_ (OR4x1_ASAP7_75t_R) pin C on _15633_, end gate _26116_,
        table inverter _26114_ on _15640_
   eco: ECO 2 takes spare_g11_nand2, 11.3 um from the end gate, and the tie net spare_g11_tie_lo
   eco: moved _26116_/B1 from _15641_ to eco2_table_partial_n
   eco: moved _26116_/A1 from _15641_ to eco2_table_partial_n
   eco: tied _26114_ to spare_g11_tie_lo and left its output open
   eco: moved _26115_/C from _15633_ to spare_g11_tie_lo
   eco: removed net _15641_, which has no pin left
   eco: routing 5 touched nets: spare_g11_tie_lo _15640_ _04701_ eco2_table_partial_n _15633_
   eco: route clean, no antenna violation, 153357 cells as before
   eco: func  ss setup    124.4 ps, hold     33.3 ps      (changed)
   eco: func  ff setup    241.9 ps, hold      9.0 ps

The quad found the same gates and took ``spare_g10_nand2``, 13.7 um away,
with the same five nets rerouted. Its setup and hold in both modes at SS and
FF moved by at most 0.1 ps. The changed engines' abstracts equal the
releases' byte for byte.

Slice under the changed engine
------------------------------

The slice top is release 1.2's, copied after its DEF was found equal to the
released hash. The first configuration started its ``[frozen]`` table from
that same DEF, and the sign-off command refused it:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 15 s
           error run: frozen.start is the final layout itself

The table now starts from the release's own slice, before ECO 1, which
passed (``--only frozen``), and the identity with release 1.2 rests on the
hash comparison, with a planted change of release 1.2's slice DEF as the
configuration's fault.

Timing views
------------

``make eco2-view-compare`` compares the changed engine's views with the
release engine's and the slice's with release 1.2's. The first comparison
gave +8.0 ps (row, ``out_data[33]``) and +13.8 ps (quad, ``out_data[15]``) on
one FF clock-to-output table. The view writer had chosen another load point
for that table (23.04 fF in place of 11.52 fF in the quad), and
``scripts/view_compare.py`` compared tables by position. It now reads the
second table at the first one's index points by linear interpolation, and it
fails on a view whose table lacks its template or does not fit it (both seen
on edited copies of the quad's view). Read again, ECO 1's figures are the same:
+5.9 ps at ``s_axis_tdata[1]`` in the row and at most 0.25 ps in the quad.

=========  ================================  ================================
Corner     Engine, largest change            Slice, largest change
=========  ================================  ================================
row SS     0.14 ps, 441 of 1,316 tables      0.06 ps, 100 of 2,596 tables
row FF     0.13 ps, 494 tables               0.09 ps, 106 tables
quad SS    0.18 ps, 667 tables               0.06 ps, 136 tables
quad FF    0.12 ps, 662 tables               0.04 ps, 133 tables
=========  ================================  ================================

Sign-off runs with ``--record``
-------------------------------

Each level ran alone, on commit 8f76b3f's configurations (the engine runs on
the same files before that commit), and wrote its rows of
``runs/signoff.csv``.

.. code-block:: text

   bpc_engine-eco2 (row), 29 minutes
   figures: bench_block_cycles=516 synth_cells=14963 die_area_um2=10636 core_area_um2=10413 cell_area_um2=3109.3
     wire_length_um=1.2828e+05 power_mw=50.603 period_ns=1.25 setup_slack_ns=0.1324 hold_slack_ns=0.008892
   SIGNOFF PASS bpc_engine-eco2: 30 passed; not applicable: antenna, rebuilt, levels, record

   bpc_slice-eco2 (row), 57 minutes
   figures: bench_block_cycles=516 synth_cells=16786 die_area_um2=88250 core_area_um2=86894 cell_area_um2=4624.8
     wire_length_um=3.0899e+05 power_mw=219.34 period_ns=1.25 setup_slack_ns=0.21602 hold_slack_ns=0.011235
   SIGNOFF PASS bpc_slice-eco2: 31 passed; not applicable: antenna, rebuilt, record

   bpc_engine-eco2-quad, 25 minutes
   figures: bench_block_cycles=516 synth_cells=14963 die_area_um2=10636 core_area_um2=10406 cell_area_um2=3117.2
     wire_length_um=1.2801e+05 power_mw=50.606 period_ns=1.25 setup_slack_ns=0.1835 hold_slack_ns=0.009589
   SIGNOFF PASS bpc_engine-eco2-quad: 30 passed; not applicable: antenna, rebuilt, levels, record

   bpc_slice-eco2-quad, 51 minutes
   figures: bench_block_cycles=516 synth_cells=16786 die_area_um2=69818 core_area_um2=68612 cell_area_um2=5523.6
     wire_length_um=4.8737e+05 power_mw=219.75 period_ns=1.25 setup_slack_ns=0.043484 hold_slack_ns=0.00719
   SIGNOFF PASS bpc_slice-eco2-quad: 31 passed; not applicable: antenna, rebuilt, record

``levels`` is not applicable to the engine, which holds no hardened block.
Against the release engines, setup moved from +133.2 to +132.4 ps in the row
and from +183.7 to +183.5 ps in the quad, and hold did not move. The slice's
figures equal release 1.2's in every column. The ``frozen`` check found 0
cells added, removed, resized or moved in each engine, ``goals`` passed the
four zero-cell targets and the die area, and ``faults`` caught the planted
change of each release DEF.

Project checks
--------------

On the row, on the extraction of the two runs above, every project check
passed with release 1.2's figures: flat timing in both modes (func SS setup
+129.1 ps, FF hold +8.9 ps, no ring path within 10 ps), the engine budgets in
context (least margins 109.1 ps of setup and 2.0 ps of hold) and the raised
link input minimum that they must fail, insertion 456.3 ps and skew 43.9 ps,
the IR split (VDD 2.62%, VSS 2.24% in all), the compare and hash-chain steps
of the changed engine (124.4 and 549.1 ps), the SLVT share, the slice's
floorplan with ECO 1's six spares in use, the changed engine's floorplan on
its final database with ``spare_g11_nand2`` in use and 175 spares free (it
printed FAIL when ``spare_g10_nand2`` was named in its place), the scan shift
through the 4 chains of the changed engine and the 20 of the slice, and the
four-state reset check of the patched copy.

On the quad the same checks passed (func SS setup +53.5 ps, FF hold +0.9 ps at
``ring_in_data[7]`` with the same five ring paths within 10 ps, budgets
12.5 ps and 34.1 ps, insertion 494.7 ps and skew 63.7 ps, IR 2.08% and
2.25%, steps 187.5 and 474.0 ps, the engine's floorplan with
``spare_g10_nand2`` in use, the scan shift of both levels). Two of these
figures moved from release 1.2's, which were measured again on its
extraction for the comparison (``signoff run --only parasitics`` of the
quad release engine and of ``bpc_slice-eco1-quad``, then the flat checks):

=====================================  ===========  ===========
Figure                                 Release 1.2  ECO 2
=====================================  ===========  ===========
flat setup, ``m_axis_tready`` to       +49.5 ps     +53.5 ps
``u_output.queue_count[2]``, func SS
engine budget margin,                  16.9 ps      12.5 ps
``u_engine1/scan_out[1]``, func SS
=====================================  ===========  ===========

Neither path changed. Timed alone in both flat designs, the first path's data
takes 454.1 ps in each, and only the launch clock latency of the input delay
moved, from 454.4 to 450.3 ps. The second path arrives at 1169.2 and 1169.3
ps, and its required time moved through the capture latency (385.9 to
390.0 ps) and the reconvergence credit (45.1 to 36.6 ps). The slice's
constraints count port delays from the clock's mean arrival, which the
constraint helper gives by a reference pin after the clock tree, and the
sub-picosecond changes of the engine's clock nets (0.2 fF on
``clknet_leaf_0__05338_``) made it take another reference register. The
engine-level context report shows the change of reference in the quad's
``u_engine1`` (``u_packer.accumulator[62]`` before,
``u_match.u_link_rx.g_entry[12].stored[62]`` after, both at 421.8 ps).

Release run of the row
----------------------

``make signoff THREADS=4`` on a clean checkout of commit 41f0854, with an
empty build folder, ran the 22 release steps, the 19 steps of ECO 1 and the
20 steps of ECO 2 with ``--release`` and passed all 61 in 3 hours 56 minutes
(14:51 to 18:47). The rebuilt release final DEF files and ECO 1's changed
slice equalled the released hashes, and the changed engine's final DEF was
that of the run with ``--record`` (01bb4fce...a3fb).

.. code-block:: text

   figures: bench_block_cycles=516 synth_cells=14963 die_area_um2=10636 core_area_um2=10413 cell_area_um2=3109.3
     wire_length_um=1.2828e+05 power_mw=50.603 period_ns=1.25 setup_slack_ns=0.1324 hold_slack_ns=0.008892
   SIGNOFF PASS bpc_engine-eco2: 31 passed; not applicable: antenna, rebuilt, levels

   figures: bench_block_cycles=516 synth_cells=16786 die_area_um2=88250 core_area_um2=86894 cell_area_um2=4624.8
     wire_length_um=3.0899e+05 power_mw=219.34 period_ns=1.25 setup_slack_ns=0.21602 hold_slack_ns=0.011235
   SIGNOFF PASS bpc_slice-eco2: 32 passed; not applicable: antenna, rebuilt

   eco2-bench         PASS      0:10:11
   eco2-engine-signoff PASS      0:21:46  SIGNOFF PASS
   eco2-slice-signoff PASS      0:43:37  SIGNOFF PASS
   eco2-handoff       PASS      0:00:02
   sign-off: PASS, all 61 steps passed

The release levels gave SIGNOFF PASS for ``bpc_engine`` (31 passed),
``bpc_slice`` (32 passed) and ``bpc_slice-eco1`` (32 passed). Every project
check of ECO 2 gave the figures of the runs with ``--record`` above (flat
func SS setup +129.1 ps and FF hold +8.9 ps, insertion 456.3 ps and skew
43.9 ps, IR 2.62% and 2.24%, steps 124.4, 549.1 and 768.1 ps). The
manifests' SHA-256 are 76f9390f...0857 (``build/handoff/MANIFEST.txt``),
67a2e5c5...4327 (``build/eco1/row/handoff/MANIFEST.txt``) and 301600ab...e489
(``build/eco2/row/handoff/MANIFEST.txt``, which names ECO 2 and the engine of
release 1.2).

Release run of the quad
-----------------------

``make signoff FLOORPLAN=quad THREADS=4`` on a second clean checkout of
commit 41f0854, with an empty build folder, ran the same 61 steps with
``--release`` and passed all of them in 3 hours 41 minutes (19:45 to 23:26,
2026-12-25). The rebuilt release final DEF files (engine b999677e...312c,
slice 7155a57a...f65e) and ECO 1's changed slice (023ab01d...a356) equalled
the released hashes, and the changed engine's final DEF was that of the run
with ``--record`` (31ce3164...8831).

.. code-block:: text

   figures: bench_block_cycles=516 synth_cells=14963 die_area_um2=10636 core_area_um2=10406 cell_area_um2=3117.2
     wire_length_um=1.2801e+05 power_mw=50.606 period_ns=1.25 setup_slack_ns=0.1835 hold_slack_ns=0.009589
   SIGNOFF PASS bpc_engine-eco2-quad: 31 passed; not applicable: antenna, rebuilt, levels

   figures: bench_block_cycles=516 synth_cells=16786 die_area_um2=69818 core_area_um2=68612 cell_area_um2=5523.6
     wire_length_um=4.8737e+05 power_mw=219.75 period_ns=1.25 setup_slack_ns=0.043484 hold_slack_ns=0.00719
   SIGNOFF PASS bpc_slice-eco2-quad: 32 passed; not applicable: antenna, rebuilt

   eco2-bench         PASS      0:10:44
   eco2-engine-signoff PASS      0:23:00  SIGNOFF PASS
   eco2-slice-signoff PASS      0:40:12  SIGNOFF PASS
   eco2-handoff       PASS      0:00:02
   sign-off: PASS, all 61 steps passed

The release levels gave SIGNOFF PASS for ``bpc_engine-quad`` (31 passed),
``bpc_slice-quad`` (32 passed) and ``bpc_slice-eco1-quad`` (32 passed). Every
project check of ECO 2 gave the figures of the runs with ``--record`` above
(flat func SS setup +53.5 ps at ``m_axis_tready`` and FF hold +0.9 ps at
``ring_in_data[7]``, least engine budget margins 12.5 ps and 34.1 ps,
insertion 494.7 ps and skew 63.7 ps, IR 2.08% and 2.25%, steps 187.5 and
474.0 ps). The manifests' SHA-256 are d4f8514c...af55
(``build/quad/handoff/MANIFEST.txt``), ab73c847...5730
(``build/eco1/quad/handoff/MANIFEST.txt``) and 5d8321dc...b05d
(``build/eco2/quad/handoff/MANIFEST.txt``, which names ECO 2 and the engine
of release 1.2). With the row's run above, both floorplans of ECO 2 are
signed off with ``--release`` on commit 41f0854, which is release 1.3.

Not run
-------

* The chain bench was run at RTL only. Its netlist runs take the engines as
  RTL, so they would not exercise the changed engine.
* The reference model's refusal follows an idle flag that its cases set. It
  does not refuse from a write of 0 to ``CONTROL`` on, or during a core reset,
  as the RTL does, and the ECO 2 case avoids those times.
