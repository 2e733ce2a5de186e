Trial synthesis and the compare width
=====================================

Run on commit a0ddadc, engine on its own, SS corner, LVT and RVT cells, the
functional constraints. ``COMPARE_BYTES`` was set in a copy of ``bpc_pkg``
for each run and nothing else changed. The slack is synthesis's own estimate
of the layout, with wires, tree and port buffers counted.

================  ======  =========  =====  ==========  ===============
``COMPARE_BYTES``  Cells   Registers  Logic  Area (um2)  Estimated slack
================  ======  =========  =====  ==========  ===============
4                 13,347  4,675      8,594  4,828       +6 ps
5                 13,581  4,692      8,811  4,855       +15 ps
6                 13,757  4,707      8,972  4,876       +3 ps
7                 13,916  4,723      9,115  4,900       +15 ps
8                 14,310  4,741      9,491  4,932       +3 ps
================  ======  =========  =====  ==========  ===============

The width moves the engine by less than 1,000 cells across the accepted
range, far less than the planned 8,000 cells of headroom. The width of 8
comes nearest the 22,000-cell estimate, so it stays. The estimate is corrected
to about 14,300 cells for the engine (57,200 for four), and no logic is added
to reach the old figure. The top synthesizes to 16,985 cells with the engines
as black boxes, against its 15,000-cell estimate; most of the difference is
flops (8,193), in the two plane buffers, the gather registers and the frame
queue.

The width does not change the token stream. The match side was simulated at
every width from 4 to 8 against the reference model with no difference, and
the cycles per block rose only on match-heavy data (265 mean at 8, 314 at 4),
well inside the 540-cycle budget.

Not checked here: placement at widths other than 8.
