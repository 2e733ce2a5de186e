Spare cells in both levels
==========================

Both levels carry spare groups from release 1.0 on (specification, Floorplan,
section Spare cells). The groups are added after global placement, before the
scan chains are stitched, at sites chosen on the placed database so that every
register group of the named units has a group within reach. The figures below
are from the run that recorded ``runs/signoff.csv`` (``make signoff
SIGNOFF_FLAGS=--record`` on commit dc25df7), whose layouts the release run
rebuilt.

Count and mix
-------------

==========  ======  ===========  =================  ==================
Level       Groups  Spare cells  Function cells     Spare share
==========  ======  ===========  =================  ==================
engine      11      176          17,369             1.0%
slice top   17      272          24,925             1.1%
all levels  -       976          94,401             1.0%
==========  ======  ===========  =================  ==================

Each group holds 14 cells of the mix and two ``TIELOx1``. The flow writes
the count of each level to ``build/<level>/spares.txt`` at the final stage:

.. code-block:: text

   spares: 17369 function cells and 176 spare cells in 11 groups at final
   spares: 24925 function cells and 272 spare cells in 17 groups at final

Positions
---------

The global placement logs give the cover. Sites are chosen within 25 um, and
the check allows 30 um.

.. code-block:: text

   spares: 1253 flops of u_match.u_matcher.*, u_match.u_inserter.*, u_packer.*, 326 candidate sites
   spares: 6 groups cover the named units, 5 more the logic, 1% of the cells out of reach
   spares: 4939 flops of u_dispatch.*, u_collect.*, u_output.*, 614 candidate sites
   spares: 13 groups cover the named units, 4 more the logic, 4% of the cells out of reach

The floorplan checks read the placed engine and the routed slice:

.. code-block:: text

   check: utilization 54.1% of a 88.5 x 117.7 um core, 0.19% of it in spare cells
   check: 11 spare groups, 176 spare cells, flops 22 on clk
   check: 124 register groups (1253 flops) of u_match.u_matcher.*, u_match.u_inserter.*, u_packer.*,
          farthest group 22.8 um (u_packer.code_table), farthest flop 24.4 um, reach 30 um
   check: utilization 60.9% of a 418.0 x 207.9 um core, 0.03% of it in spare cells
   check: 17 spare groups, 272 spare cells, flops 34 on clk
   check: 211 register groups (4939 flops) of u_dispatch.*, u_collect.*, u_output.*,
          farthest group 23.7 um (u_collect.u_rx1.u_payload_fifo.g_entry\[5\].stored), farthest flop 25.4 um, reach 30 um

The pictures in the specification (``make spare-images``) mark every group.
In the slice, group 1 stands at the west edge above the staging SRAM and
group 17 at the east end of the engine row, next to the dispatch and output
registers that lie there.

Scan, timing and the SLVT share
-------------------------------

Every spare flop is on ``clk`` and in a chain. The scan shift of the routed
netlists traced them among the shifted flops and passed:

.. code-block:: text

   trace: bpc_engine chain 0: 1552 flops (1542 function, 10 spare), 1552 inversions
   scan shift passed for bpc_engine, 22 spare flops among the shifted ones
   scan shift passed for bpc_slice, 122 spare flops among the shifted ones

The slice count holds the 88 spare flops of the four engines and the 34 of the
top. The spare flops lie on the shortest hold paths of the scan chains. The
flat timing's worst hold at FF, 8.9 ps, is the shift path from
``u_engine0/spare_g05_flop2`` to the next flop of its chain.

The SLVT share counts the spare cells apart:

.. code-block:: text

   slvt: PASS all levels: 635 of 94401 function cells SLVT (0.7%, limit 28%), 5092 LVT, 88674 RVT, and 976 spare cells

With the spares, held port buffers and the 850 ps link output budget, the
engine's sign-off reads +133.2 ps of setup and +8.9 ps of hold, against
+175.6 ps and +12.4 ps before. The engine's die stays at 10,636.4 um2 and its
placed utilization rose from 53.8% to 54.1%.

Faults and what is not checked
------------------------------

The engine's sign-off configuration plants ``spares_in_one_corner``, which
moves every group into one corner of the placed engine, and the floorplan
check must report registers out of reach. It was caught in the recording run.
The sign-off structure check finds nothing on the spares, so no
``[[allow]]`` entry names them. Only the engine's spares were used in an ECO
(ECO stage on both levels); no slice spare has been connected.
