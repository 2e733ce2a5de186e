Sign-off from a clean checkout
==============================

After release 1.0: commit 7b86668
---------------------------------

``make signoff THREADS=4`` was run on a fresh clone of commit 7b86668, with
``build/`` pointing at an empty folder and the default flags, ``--release``.
The commit adds the ECO regression (``make eco-tests``) as a step before the
package, writes the summary after every step, and has the hand-off manifest
list the steps before the package. The RTL, testbench, constraints, layout
stages and sign-off configurations are those of the release commit 0a34e13.

The run started at 13:30 UTC on 2026-12-23 and took 78 minutes. All 22 steps
passed:

.. code-block:: text

   engine-signoff     PASS      0:21:09  SIGNOFF PASS
   slice-signoff      PASS      0:44:31  SIGNOFF PASS
   ...
   reset-x            PASS      0:00:01
   eco-tests          PASS      0:06:58
   handoff            PASS      0:00:02

   sign-off: PASS, all 22 steps passed

Both levels signed off, the engine with 30 checks passed and 4 not
applicable, the slice with 31 passed and 3 not applicable. The ``lock``
check was not applicable at both levels, because the clone stood where the
locked limits are not beside it. In the release run it passed. ``signoff
lock`` in the main checkout passed on the same day, with the same limits
files. Every other check passed as in the release run, ``record`` among them.

The final DEF files equal those of the release run by hash at both levels,
and so do all 21 hand-off files other than the two GDS files. The GDS files
differ in the write times that GDS records. ``scripts/gds_compare.py``,
which compares two GDS files by cells, shapes and instances with the layout
database's own comparison, read both levels' GDS files as the same as the
release run's (157 cells in the engine's, 206 in the slice's). It reads the
engine GDS of the metal resize test (run record ECO stage on both levels,
Metal resize onto a spare) as different from the release's, and stops with
exit status 2 on a file that is no GDS. Every figure is therefore that of the release run.

The ECO step ran all 20 lists of ``tests/cases/eco_expect.txt`` on a copy of
both levels, each as expected. The manifest (SHA-256 of ``MANIFEST.txt``
328403fb3dbdc00bc4b972c0a01d0192fc9c14337c1e317877d8400988ef946d) now reads,
before its file list:

.. code-block:: text

   commit       7b866685564ed70e2e96349ce342be250e21752d
   tree         clean
   sign-off run Sign-off on commit 7b86668, 2026-12-23 13:30, 4 threads, sign-off flags: --release
   run state    sign-off: in progress, 21 steps done, 0 failed, 0 open, 0 not run
   steps        21 steps in the summary, 21 passed

followed by the two levels' verdicts and the 21 step rows.

Release 1.0
-----------

``make signoff THREADS=4`` was run on a fresh clone of commit 0a34e13, with
``build/`` pointing at an empty folder and the default sign-off flags,
``--release``. It built both levels from synthesis to GDS, ran the whole
sign-off of each level with the release bars, then the project's own checks
and the hand-off package. The layouts it built are those of the whole runs
that recorded ``runs/signoff.csv`` on commit dc25df7 (the same final DEF
hashes at both levels), so the ``record`` check compared every figure and
passed, and the ``rebuilt`` check found the committed views equal to the new
ones.

The run started at 08:24 UTC and took 78 minutes on 4 threads, most of it in
the two sign-off runs (24 minutes for the engine, 48 for the slice). Every
step passed.

The first release run, on commit 6db008e, took 99 minutes and passed every
step with the same verdicts and the same final DEF at both levels. Commit
0a34e13 adds the bench run ``reset_latency`` (specification, section Frame
latency), which catches slice mutant 29, and the summary's header line that
the hand-off manifest now names. Every figure below is the same in both runs,
except the slice's share of caught mutants, 90.0% against 86.7%.

======================  ==============================  ==============================
Figure                  Engine                          Slice
======================  ==============================  ==============================
verdict                 SIGNOFF PASS, 31 checks         SIGNOFF PASS, 32 checks
setup slack, SS         +133.2 ps                       +215.4 ps (flat +129.1 ps)
hold slack, FF          +8.9 ps                         +11.2 ps (flat +8.9 ps)
die                     89.532 x 118.8 um, 10,636 um2   420.12 x 210.06 um, 88,250 um2
function cells          17,369                          24,925 top, 94,401 in all
spare cells             176                             272 top, 976 in all
wire length             128.2 mm                        308.9 mm top
power, workload, TT     50.6 mW                         219.3 mW
static IR drop, VDD     0.44%                           2.18% top, 2.62% in all
======================  ==============================  ==============================

The flat clock tree reads 456.3 ps of insertion and 43.9 ps of skew, the
compare step closes with 124.4 ps to spare and the hash-chain step with
549.1 ps, the SLVT share is 0.7% of the function cells, the placed engine
fills 54.1% of its core, the channels are 11.988 um, every engine copy keeps
within its budgets (least margins 109.1 ps of setup and 2.0 ps of hold), the
raised link input minimum fails the context check as it must, and every scan
chain shifts (20 in the slice netlist and 4 in the engine netlist, with 122
and 22 spare flops among the shifted ones). The summary that the run printed
is in the run record Sign-off reports.

Against the second RTL freeze's run (commit 8f190c2), the engine's setup
slack fell from +175.6 to +133.2 ps, because its link outputs now have
360 ps inside the engine where they had 625 ps, and its hold slack from
+12.4 to +8.9 ps, with the spare flops on the scan paths. The die areas are
unchanged.

Second RTL freeze
-----------------

The same command on a fresh clone of commit 8f190c2 took 87 minutes and
passed every step, with SIGNOFF PASS for the engine (29 checks) and the
slice (31 checks), +175.6 ps and +12.4 ps at the engine, +187.6 ps and
+11.1 ps at the slice. Those figures are superseded by the release run above.

Classes found at width 16
-------------------------

The whole runs and the project checks on the design at width 16 found four
classes of fault before this run. Each was fixed at its cause.

============================  ==========================================  ==========================================
Class                         First seen                                  Fix
============================  ==========================================  ==========================================
bench, stream-end bound       width sweep at 4: 7 of 8 frames of an       bound of one budget for each block of the
                              8-block stream in 2,160 cycles              stream and three more (Trial synthesis
                                                                          and the compare width)
sign-off ``record``           engine at width 16: cell area, core and     figures recorded again from whole runs on
                              die area, setup slack and synthesized       the frozen design, both SIGNOFF PASS
                              cells off the width-8 figures               (Engine at the 16-byte compare)
floorplan check, engine       routed engine: 91.8% with fill counted,     the utilization target is judged on the
                              56.1% at detailed routing with the repair   placed database, from which the outline
                              cells                                       is derived
top cell count                35,991 routed top cells against 16,985      link fence on the port registers only,
                              synthesized                                 scan order by clock net, delay cells for
                                                                          hold repair (Slice top cells by cause)
============================  ==========================================  ==========================================

Not checked
-----------

The sign-off DRC ran on a sample of windows of each die, as it does on every
run, and the kit has no antenna rules. The SRAMs have typical-only timing
views, so every figure through them is an estimate. The proofs in
``tests/formal`` are not part of ``make signoff`` and were run on their own.
