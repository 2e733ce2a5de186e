Trial synthesis and the compare width
=====================================

The engine was synthesized at every compare width from 4 to 16 on commit
2ab0d78, on its own, at the SS corner, with LVT and RVT cells and the
functional constraints (``scripts/width_sweep.sh synth 4 5 ... 16``). The
script sets ``COMPARE_BYTES`` in a copy of ``bpc_pkg`` and changes nothing
else. The slack is synthesis's own estimate of the layout, with wires, tree
and port buffers counted. The last column is the mean time between frame
starts of the match-heavy workload mix, from the bench at the same width
(``scripts/width_sweep.sh bench``).

=================  ======  =========  ==========  ===============  ===========
``COMPARE_BYTES``  Cells   Registers  Area (um2)  Estimated slack  Match-heavy
=================  ======  =========  ==========  ===============  ===========
4                  13,347  4,675      4,828       +6 ps            320.7
5                  13,581  4,692      4,855       +15 ps           298.2
6                  13,757  4,707      4,876       +3 ps            283.8
7                  13,916  4,723      4,900       +15 ps           274.9
8                  14,310  4,741      4,932       +3 ps            270.8
9                  14,403  4,757      4,953       +0 ps            266.1
10                 14,894  4,763      4,981       +2 ps            265.2
11                 14,516  4,771      4,978       +5 ps            264.7
12                 14,515  4,779      4,988       +4 ps            263.3
13                 14,660  4,787      5,002       +4 ps            262.7
14                 14,743  4,795      5,015       +1 ps            262.4
15                 14,843  4,803      5,029       +8 ps            262.6
16                 14,943  4,813      5,042       +2 ps            261.8
=================  ======  =========  ==========  ===============  ===========

Widths 4 to 8 give the same counts as before the compare was opened to 16,
because the word pair then always holds every lane and the new step length
folds to a constant. The count at 10 sits about 380 cells above those at 9
and 11. Its cause was not looked into, because 10 is not the width that is
set.

The width moves the engine by 1,600 cells across the whole range, far less
than the planned 22,000-cell estimate leaves. The width of 16 comes nearest
it and is set. The estimate is corrected to 14,943 cells for the engine
(59,772 for four), and no logic is added to reach the old figure. The top
synthesizes to 16,985 cells with the engines as black boxes, against its
15,000-cell estimate, and most of the difference is flops (8,193), in the two
plane buffers, the gather registers and the frame queue.

Bench at every width
--------------------

All nine bench runs pass at every width from 4 to 16 against the same
expected frames of ``tests/cases``, so the width does not change the token
stream. ``block_cycles`` is 516 at every width, set by the literal-only mix.
The match-heavy mix is the one that the width moves, from 320.7 cycles at 4
to 261.8 at 16, inside the 540-cycle budget at every width. The directed run
at width 16 includes ``directed_r6``, whose 12 matches longer than 9 bytes
start at byte 7 of an odd history word (``scripts/odd_word_matches.py``), so
the 9-lane step and the extension after it are taken.

The first sweep failed at width 4. The directed run's ``stream_end`` phase
gave a stream four block budgets (2,160 cycles) from its last beat to send all
its frames, and its 8-block stream sent 7 of 8 in that time. Every block of a
stream can still wait in staging at its last beat, so the bound was wrong for
streams longer than one block, and it passed at width 8 only because the
match-heavy blocks of that case take about 270 cycles each. The bound is now
one budget for each block of the stream and three more, which is four budgets
for one block as before. Every width passed with it.

Not checked here: placement at any width other than 16 (see the engine's
placed run at width 16 in the runs table).
