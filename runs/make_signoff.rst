Sign-off from a clean checkout
==============================

``make signoff THREADS=4`` was run once on a fresh clone of commit 8f190c2,
the second RTL freeze, with ``build/`` pointing at an empty folder. It built
both levels from synthesis to GDS, ran the whole sign-off of each level and
then the project's own checks. The layouts it built are identical to those of
the whole runs that recorded ``runs/signoff.csv`` (the same DEF hashes), so
the ``record`` check compared every figure and passed.

The run took 87 minutes on 4 threads, most of it in the two sign-off runs
(25 minutes for the engine, 57 for the slice, whose mutants and DRC took half
of that). Every step passed.

======================  ==============================  ==============================
Figure                  Engine                          Slice
======================  ==============================  ==============================
verdict                 SIGNOFF PASS, 29 checks         SIGNOFF PASS, 31 checks
setup slack, SS         +175.6 ps                       +187.6 ps (flat +191.6 ps)
hold slack, FF          +12.4 ps                        +11.1 ps (flat +11.1 ps)
die                     89.532 x 118.8 um, 10,636 um2   420.12 x 210.06 um, 88,250 um2
routed cells            17,038                          26,243 top, 94,395 in all
wire length             128.4 mm                        316.9 mm top
power, workload, TT     50.6 mW                         219.2 mW
static IR drop, VDD     0.44%                           2.18% top, 2.62% in all
======================  ==============================  ==============================

The flat clock tree reads 446.8 ps of insertion and 46.3 ps of skew, the
compare step closes with 187.1 ps to spare and the hash-chain step with
537.3 ps, the SLVT share is 0.9%, the placed engine fills 53.8% of its core,
the channels are 11.988 um, and every scan chain shifts (20 in the slice
netlist and 4 in the engine netlist). The summary that the
run printed is in ``runs/signoff_reports.rst``.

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
