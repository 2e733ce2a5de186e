Sign-off reports
================

Short excerpts of the ``make signoff`` run on a clean checkout of commit
8f190c2, the second RTL freeze. The full reports are rebuilt in
``build/signoff/<level>/report.json`` and the step logs in
``build/signoff/logs``.

Summary
-------

.. code-block:: text

   Sign-off on commit 8f190c2, 2026-12-23 00:45, 4 threads

   step               result       time  note
   engine-synthesis   PASS      0:00:03  
   slice-synthesis    PASS      0:00:03  
   engine-layout      PASS      0:01:06  
   engine-views       PASS      0:00:12  
   engine-signoff     PASS      0:25:03  SIGNOFF PASS
   slice-layout       PASS      0:02:04  
   slice-views        PASS      0:00:21  
   slice-signoff      PASS      0:56:52  SIGNOFF PASS
   flat-timing        PASS      0:00:18  
   clock-tree         PASS      0:00:07  
   ir-split           PASS      0:00:07  
   step-paths         PASS      0:00:03  
   slvt-share         PASS      0:00:04  
   floorplan-engine   PASS      0:00:01  
   floorplan-slice    PASS      0:00:05  
   scan-engine        PASS      0:00:05  
   scan-slice         PASS      0:00:09  
   reset-x            PASS      0:00:01  

   sign-off: PASS, all 18 steps passed

Engine
------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 17 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  structure    7 of 7 items passed, 29 s
   PASS  design       14 of 14 items passed, 47 s
   PASS  lvs          7 of 7 items passed, 77 s
   PASS  equiv        6 of 6 items passed, 205 s
   PASS  crossings    7 of 7 items passed, 233 s
   PASS  grid         7 of 7 items passed, 243 s
   PASS  parasitics   3 of 3 items passed, 639 s
   PASS  electrical   13 of 13 items passed, 639 s
   PASS  slack        36 of 36 items passed, 639 s
   PASS  corners      11 of 11 items passed, 639 s
   PASS  routing      5 of 5 items passed, 662 s
   PASS  rtl          6 of 6 items passed, 853 s
   PASS  power        4 of 4 items passed, 926 s
   PASS  bench        13 of 13 items passed, 938 s
   PASS  clocks       16 of 16 items passed, 1016 s
   PASS  exceptions   3 of 3 items passed, 1016 s
   PASS  constrained  19 of 19 items passed, 1016 s
   PASS  sdc          21 of 21 items passed, 1016 s
   PASS  coverage     3 of 3 items passed, 1126 s
   PASS  ir           2 of 2 items passed, 1146 s
   PASS  macros       15 of 15 items passed, 1285 s
   PASS  gatesim      18 of 18 items passed, 1421 s
   PASS  drc          3 of 3 items passed, 1449 s
           note: the deck ran on 36 of the die's 130 windows; --seed draws others
           note: 16340 markers lie in 11 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1498 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   PASS  faults       1 of 1 items passed, 2 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_block_cycles=516 synth_cells=14935 die_area_um2=10636 core_area_um2=10413 cell_area_um2=3073.3 wire_length_um=1.2844e+05 power_mw=50.56 period_ns=1.25 setup_slack_ns=0.1756 hold_slack_ns=0.01243 timed_endpoints=26055 exceptions=5 excepted_endpoints=10126 max_delays_ns=11.25
   SIGNOFF PASS bpc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, goals

Slice
-----

The slice run uses the engine views and GDS that the same run built.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    6 of 6 items passed, 39 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 82 s
   PASS  placement    4 of 4 items passed, 267 s
   PASS  rtl          6 of 6 items passed, 314 s
   PASS  equiv        6 of 6 items passed, 315 s
   PASS  lvs          7 of 7 items passed, 355 s
   PASS  crossings    9 of 9 items passed, 664 s
   PASS  parasitics   3 of 3 items passed, 764 s
   PASS  electrical   13 of 13 items passed, 764 s
   PASS  slack        36 of 36 items passed, 766 s
   PASS  corners      11 of 11 items passed, 766 s
   PASS  grid         7 of 7 items passed, 1139 s
   PASS  exceptions   3 of 3 items passed, 1262 s
   PASS  constrained  19 of 19 items passed, 1262 s
   PASS  clocks       16 of 16 items passed, 1262 s
   PASS  sdc          21 of 21 items passed, 1262 s
   PASS  power        4 of 4 items passed, 1305 s
   PASS  bench        13 of 13 items passed, 1359 s
   PASS  coverage     3 of 3 items passed, 1426 s
   PASS  macros       11 of 11 items passed, 1491 s
   PASS  ir           2 of 2 items passed, 1577 s
   PASS  routing      5 of 5 items passed, 1722 s
   PASS  gatesim      18 of 18 items passed, 1905 s
   PASS  mutants      2 of 2 items passed, 2842 s
   PASS  drc          3 of 3 items passed, 3211 s
           note: the deck ran on 190 of the die's 946 windows; --seed draws others
           note: 215570 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       5 of 5 items passed, 195 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_block_cycles=516 synth_cells=16979 die_area_um2=88250 core_area_um2=86894 cell_area_um2=4692.6 wire_length_um=3.1689e+05 power_mw=219.16 period_ns=1.25 setup_slack_ns=0.18759 hold_slack_ns=0.011103 timed_endpoints=43232 exceptions=9 excepted_endpoints=16644 max_delays_ns=11.25
   SIGNOFF PASS bpc_slice: 31 passed; not applicable: frozen, antenna, rebuilt

Project checks
--------------

Flat timing on both sign-off extractions, the clock tree, the IR split, the
step paths, the SLVT share and the floorplan checks, from the same run:

.. code-block:: text

   flat timing: func SS setup worst 191.6 ps, from u_engine3/u_match.u_history.u_even.u_macro/rdata_out[48] to u_engine3/u_match.u_matcher.s2_length[4]$_DFF_P_/D (extracted), total negative 0.0 ps
   flat timing: func SS hold worst 41.8 ps, from u_dispatch.read_address[4]$_DFFE_PP_/QN to u_dispatch.read_tag[1]$_DFFE_PP_/SI (extracted), total negative 0.0 ps
   flat timing: func FF setup worst 371.7 ps, from m_axis_tready to u_output.queue_reserved[2]$_DFF_P_/D (extracted), total negative 0.0 ps
   flat timing: func FF hold worst 11.1 ps, from u_dispatch.read_address[4]$_DFFE_PP_/QN to u_dispatch.read_tag[1]$_DFFE_PP_/SI (extracted), total negative 0.0 ps
   flat timing: shift SS setup worst 3068.5 ps, from scan_en to u_engine0/u_ring_node.ring_valid$_SDFF_PP1_/SE (extracted), total negative 0.0 ps
   flat timing: shift SS hold worst 41.8 ps, from u_dispatch.read_address[4]$_DFFE_PP_/QN to u_dispatch.read_tag[1]$_DFFE_PP_/SI (extracted), total negative 0.0 ps
   flat timing: shift FF setup worst 4499.0 ps, from scan_en to u_engine0/u_ring_node.ring_valid$_SDFF_PP1_/SE (extracted), total negative 0.0 ps
   flat timing: shift FF hold worst 11.1 ps, from u_dispatch.read_address[4]$_DFFE_PP_/QN to u_dispatch.read_tag[1]$_DFFE_PP_/SI (extracted), total negative 0.0 ps
   clock tree: insertion 446.8 ps (at most 600), at u_engine3/u_match.u_cand_queue.g_entry[13].stored[11]$_DFF_P_/CLK
   clock tree: skew 46.3 ps (at most 100), from u_input.info_data[8]$_DFF_P_/CLK to u_engine3/u_match.u_cand_queue.g_entry[13].stored[11]$_DFF_P_/CLK
   ir split: VDD     0.442%   2.176%     2.176%   2.617%  inside u_engine0
   ir split: VSS     0.425%   1.811%     1.811%   2.236%  inside u_engine3
   step: compare 187.1 ps from the read data to u_match.u_matcher.s2_length[4]$_DFF_P_/D
   step: head_to_chain 537.3 ps from the read data to u_match.u_inserter.u_chain.g_bank[1].u_bank.u_macro/wdata_in[24]
   step: chain_read 777.3 ps from the read data to u_match.u_inserter.stage4_chain[13]$_DFF_P_/D
   step: PASS at final, every step closes in one cycle
   slvt: PASS all levels: 874 of 94395 cells SLVT (0.9%, limit 28%), 4811 LVT, 88710 RVT
   check: utilization 53.8% of a 88.5 x 117.7 um core
   check: channel u_engine0 to u_engine1 11.988 um
   check: channel u_engine1 to u_engine2 11.988 um
   check: channel u_engine2 to u_engine3 11.988 um
   scan shift passed for bpc_slice
   scan shift passed for bpc_engine
