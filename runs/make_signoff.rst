Sign-off from a clean checkout
==============================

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
