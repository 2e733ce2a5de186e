Engine at the 16-byte compare
=============================

The compare width was raised from 8 to 16 on commit 2ab0d78, and the engine
outline was widened to 1,638 sites on commit e5b89b5. The engine was built to
GDS and its views from that commit (``make engine-final engine-views``, 4
threads, under two minutes), and a whole sign-off run was made on it.

Outline
-------

At width 16 the engine synthesizes to 14,943 cells, 633 more than at 8, of
which 72 are flops (the match-position bytes grow from 8 to 16). Placed in the
old 85.374 um core, the cells took 2,972 um2 and the utilization was 56.0%, 2
points over the target. The core was widened to 1,638 sites (88.452 um), which
gives 54.1% by the placer's count and 53.8% by the floorplan check. The height
stays 117.72 um, set by the east macro column.

Compare and hash-chain steps
----------------------------

``make step-paths`` reports the worst path from each step's macro read data
at the SS corner, with the flow's own timer.

==================================  ==============  ===========  ================================
Step                                Detailed place  Routed       Endpoint of the worst path
==================================  ==============  ===========  ================================
compare (history read data)         +157.0 ps       +186.8 ps    ``u_matcher.s2_length[4]``
hash chain (head read data)         +546.7 ps       +546.8 ps    chain bank 1 ``wdata_in``
chain read                          +774.0 ps       +767.1 ps    ``u_inserter.stage4_chain[0]``
==================================  ==============  ===========  ================================

The compare step runs from the history banks' read data through the source
byte select, 16 lane compares and the first-mismatch search to the match
length. It closes with 187 ps to spare beside its macros. The worst path from
the head table's read data is the write of the head entry into the chain
bank, so the chain read address that the same data forms has at least the
same slack. With the clock cut to 1,000 ps the report fails on the compare
step at -63.2 ps, as it must.

Sign-off
--------

The whole sign-off run passed 28 checks and failed ``record``, because the
figures that it holds against ``runs/signoff.csv`` were those of width 8::

    fail cell_area_um2: 3212.7, recorded as 3017.1 (within 60.3)
    fail core_area_um2: 10413, recorded as 10050 (within 201)
    fail setup_slack_ns: 0.15199, recorded as 0.23023 (within 0.025)
    fail synth_cells: 14935, recorded as 14302 (within 286)

Sign-off's worst setup slack is +152.0 ps at SS, from ``out_ready`` to the
link transmitter's count, a port path within its budget, and the worst hold
is +11.7 ps at FF. The figures are recorded again once the closure changes of
the slice are in, from the run that signs off the frozen design.

======================  ==============  ==============
Figure                  Width 8         Width 16
======================  ==============  ==============
synthesized cells       14,302          14,943
routed cells            17,141          18,725
die                     86.454 x 118.8  89.532 x 118.8
setup, SS               +230.2 ps       +152.0 ps
hold, FF                +7.4 ps         +11.7 ps
power                   50.4 mW         50.6 mW
static IR drop          0.44%           0.44%
======================  ==============  ==============
