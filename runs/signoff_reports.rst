Sign-off reports
================

Short excerpts of the release 1.0 run, ``make signoff`` on a clean checkout
of commit 0a34e13 with the release bars. The check lines of each level were
taken from the run's logs by ``scripts/report_excerpt.py``. The full reports
are rebuilt in ``build/signoff/<level>/report.json`` and the step logs in
``build/signoff/logs``.

Summary
-------

.. code-block:: text

   Sign-off on commit 0a34e13, 2026-12-23 08:24, 4 threads, sign-off flags: --release

   step               result       time  note
   engine-synthesis   PASS      0:00:03  
   slice-synthesis    PASS      0:00:02  
   engine-layout      PASS      0:01:40  
   engine-views       PASS      0:00:15  
   engine-signoff     PASS      0:24:09  SIGNOFF PASS
   slice-layout       PASS      0:01:53  
   slice-views        PASS      0:00:16  
   slice-signoff      PASS      0:47:53  SIGNOFF PASS
   flat-timing        PASS      0:00:14  
   engine-contexts    PASS      0:00:17  
   context-fault      PASS      0:00:04  
   clock-tree         PASS      0:00:05  
   ir-split           PASS      0:00:06  
   step-paths         PASS      0:00:03  
   slvt-share         PASS      0:00:02  
   floorplan-engine   PASS      0:00:01  
   floorplan-slice    PASS      0:00:04  
   scan-engine        PASS      0:00:03  
   scan-slice         PASS      0:00:06  
   reset-x            PASS      0:00:01  
   handoff            PASS      0:00:03  

   hand-off: build/handoff, files and verdicts in build/handoff/MANIFEST.txt
   sign-off: PASS, all 21 steps passed

Engine
------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 21 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    7 of 7 items passed, 35 s
   PASS  design       14 of 14 items passed, 58 s
   PASS  equiv        6 of 6 items passed, 78 s
   PASS  lvs          7 of 7 items passed, 92 s
   PASS  crossings    7 of 7 items passed, 102 s
   PASS  grid         7 of 7 items passed, 289 s
   PASS  rtl          6 of 6 items passed, 456 s
   PASS  routing      5 of 5 items passed, 490 s
   PASS  parasitics   3 of 3 items passed, 501 s
   PASS  electrical   13 of 13 items passed, 501 s
   PASS  slack        36 of 36 items passed, 502 s
   PASS  corners      11 of 11 items passed, 502 s
   PASS  power        4 of 4 items passed, 969 s
   PASS  coverage     3 of 3 items passed, 1106 s
   PASS  exceptions   3 of 3 items passed, 1120 s
   PASS  constrained  19 of 19 items passed, 1120 s
   PASS  clocks       16 of 16 items passed, 1121 s
   PASS  sdc          21 of 21 items passed, 1121 s
   PASS  bench        14 of 14 items passed, 1151 s
   PASS  macros       15 of 15 items passed, 1161 s
   PASS  ir           2 of 2 items passed, 1190 s
   PASS  gatesim      20 of 20 items passed, 1383 s
   PASS  drc          3 of 3 items passed, 1385 s
           note: the deck ran on 36 of the die's 130 windows; --seed draws others
           note: 15377 markers lie in 11 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1443 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       2 of 2 items passed, 3 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_block_cycles=516 synth_cells=15352 die_area_um2=10636 core_area_um2=10413 cell_area_um2=3109.3 wire_length_um=1.2824e+05 power_mw=50.603 period_ns=1.25 setup_slack_ns=0.13322 hold_slack_ns=0.008892 timed_endpoints=26121 exceptions=5 excepted_endpoints=10170 max_delays_ns=11.25
   SIGNOFF PASS bpc_engine: 31 passed; not applicable: frozen, antenna, levels

Slice
-----

The slice run uses the engine views and GDS that the same run built.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    6 of 6 items passed, 29 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 62 s
   PASS  placement    4 of 4 items passed, 203 s
   PASS  equiv        6 of 6 items passed, 225 s
   PASS  lvs          7 of 7 items passed, 259 s
   PASS  crossings    9 of 9 items passed, 580 s
   PASS  rtl          6 of 6 items passed, 686 s
   PASS  bench        14 of 14 items passed, 729 s
   PASS  coverage     3 of 3 items passed, 734 s
   PASS  grid         7 of 7 items passed, 786 s
   PASS  parasitics   3 of 3 items passed, 869 s
   PASS  electrical   13 of 13 items passed, 869 s
   PASS  slack        36 of 36 items passed, 870 s
   PASS  corners      11 of 11 items passed, 870 s
   PASS  power        4 of 4 items passed, 995 s
   PASS  routing      5 of 5 items passed, 1277 s
   PASS  ir           2 of 2 items passed, 1305 s
   PASS  macros       11 of 11 items passed, 1313 s
   PASS  exceptions   3 of 3 items passed, 1454 s
   PASS  clocks       16 of 16 items passed, 1454 s
   PASS  constrained  19 of 19 items passed, 1454 s
   PASS  sdc          21 of 21 items passed, 1454 s
   PASS  gatesim      20 of 20 items passed, 1650 s
   PASS  mutants      2 of 2 items passed, 2435 s
   PASS  drc          3 of 3 items passed, 2675 s
           note: the deck ran on 190 of the die's 946 windows; --seed draws others
           note: 213467 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       6 of 6 items passed, 193 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_block_cycles=516 synth_cells=16979 die_area_um2=88250 core_area_um2=86894 cell_area_um2=4624.8 wire_length_um=3.0892e+05 power_mw=219.34 period_ns=1.25 setup_slack_ns=0.21541 hold_slack_ns=0.011235 timed_endpoints=43334 exceptions=9 excepted_endpoints=16712 max_delays_ns=11.25
   SIGNOFF PASS bpc_slice: 32 passed; not applicable: frozen, antenna

Project checks
--------------

Flat timing on both sign-off extractions, the clock tree, the IR split, the
step paths, the SLVT share, the engine budgets in context with the planted
budget cut, the floorplan checks and the scan shift, from the same run:

.. code-block:: text

   flat timing: func SS setup worst 129.1 ps, from u_engine0/u_match.u_history.u_even.u_macro/rdata_out[53] to u_engine0/u_match.u_matcher.s2_length[4]$_DFF_P_/D (extracted), total negative 0.0 ps
   flat timing: func SS hold worst 33.7 ps, from u_engine0/u_link_tx.out_data[21]$_DFF_P_/QN to u_engine0/u_link_tx.out_data[15]$_DFF_P_/SI (extracted), total negative 0.0 ps
   flat timing: func FF setup worst 377.7 ps, from m_axis_tready to u_output.queue_reserved[2]$_DFF_P_/D (extracted), total negative 0.0 ps
   flat timing: func FF hold worst 8.9 ps, from u_engine0/spare_g05_flop2/QN to u_engine0/u_match.u_inserter.stage1_seq[2]$_DFF_P_/SI (extracted), total negative 0.0 ps
   flat timing: shift SS setup worst 3242.5 ps, from scan_en to u_engine2/u_ring_node.ring_out_data[2]$_DFF_P_/SE (extracted), total negative 0.0 ps
   flat timing: shift SS hold worst 33.7 ps, from u_engine0/u_link_tx.out_data[21]$_DFF_P_/QN to u_engine0/u_link_tx.out_data[15]$_DFF_P_/SI (extracted), total negative 0.0 ps
   flat timing: shift FF setup worst 4598.0 ps, from scan_en to u_engine2/u_ring_node.ring_out_data[2]$_DFF_P_/SE (extracted), total negative 0.0 ps
   flat timing: shift FF hold worst 8.9 ps, from u_engine0/spare_g05_flop2/QN to u_engine0/u_match.u_inserter.stage1_seq[2]$_DFF_P_/SI (extracted), total negative 0.0 ps
   clock tree: insertion 456.3 ps (at most 600), at u_engine0/u_match.u_matcher.s1_recent_low_data[34]$_DFF_P_/CLK
   clock tree: skew 43.9 ps (at most 100), from u_output.frame_sent$_SDFF_PP0_/CLK to u_engine0/u_match.u_matcher.s1_recent_low_data[34]$_DFF_P_/CLK
   ir split: VDD     0.442%   2.178%     2.178%   2.619%  inside u_engine0
   ir split: VSS     0.425%   1.813%     1.813%   2.238%  inside u_engine3
   step: compare 124.4 ps from the read data to u_match.u_matcher.s2_length[4]$_DFF_P_/D
   step: head_to_chain 549.1 ps from the read data to u_match.u_inserter.u_chain.g_bank[1].u_bank.u_macro/wdata_in[8]
   step: chain_read 768.1 ps from the read data to u_match.u_inserter.stage4_chain[6]$_DFF_P_/D
   step: PASS at final, every step closes in one cycle
   slvt: PASS all levels: 635 of 94401 function cells SLVT (0.7%, limit 28%), 5092 LVT, 88674 RVT, and 976 spare cells
   context: func SS within budget in all 32 groups
   context: func FF within budget in all 32 groups
   context: shift SS within budget in all 32 groups
   context: shift FF within budget in all 32 groups
   context: PASS, every engine copy within its budgets
   context fault: link input hold minimum raised from 0 to 40 ps in build/sta/fault/bpc_engine.sdc
   context: func FF over budget in 4 of 32 groups: u_engine0 link inputs, u_engine1 link inputs, u_engine2 link inputs, u_engine3 link inputs
   context: FAIL, over budget or not measured in func-FF
   context fault: PASS, the check fails on the raised minimum
   check: utilization 54.1% of a 88.5 x 117.7 um core, 0.19% of it in spare cells
   check: 11 spare groups, 176 spare cells, flops 22 on clk
   check: 124 register groups (1253 flops) of u_match.u_matcher.*, u_match.u_inserter.*, u_packer.*, farthest group 22.8 um (u_packer.code_table), farthest flop 24.4 um, reach 30 um
   check: utilization 60.9% of a 418.0 x 207.9 um core, 0.03% of it in spare cells
   check: 17 spare groups, 272 spare cells, flops 34 on clk
   check: 211 register groups (4939 flops) of u_dispatch.*, u_collect.*, u_output.*, farthest group 23.7 um (u_collect.u_rx1.u_payload_fifo.g_entry\[5\].stored), farthest flop 25.4 um, reach 30 um
   check: channel u_engine0 to u_engine1 11.988 um
   check: channel u_engine1 to u_engine2 11.988 um
   check: channel u_engine2 to u_engine3 11.988 um
   scan shift passed for bpc_engine, 22 spare flops among the shifted ones
   scan shift passed for bpc_slice, 122 spare flops among the shifted ones
