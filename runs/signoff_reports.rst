Sign-off reports
================

Short excerpts of the whole sign-off runs, one level at a time. The full
reports are rebuilt in ``build/signoff/<level>/report.json`` by
``signoff run signoff/<level>.toml``.

Engine
------

Whole run on commit 2613394, layout rebuilt bit for bit from commit d429764.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 16 s
   PASS  size         2 of 2 items passed, 25 s
   PASS  structure    7 of 7 items passed, 26 s
   PASS  grid         7 of 7 items passed, 33 s
   PASS  design       14 of 14 items passed, 46 s
   PASS  equiv        6 of 6 items passed, 54 s
   PASS  parasitics   3 of 3 items passed, 74 s
   PASS  electrical   13 of 13 items passed, 74 s
   PASS  slack        36 of 36 items passed, 75 s
   PASS  corners      11 of 11 items passed, 76 s
   PASS  lvs          7 of 7 items passed, 84 s
   PASS  crossings    7 of 7 items passed, 88 s
   PASS  routing      5 of 5 items passed, 295 s
   PASS  constrained  19 of 19 items passed, 527 s
   PASS  exceptions   3 of 3 items passed, 527 s
   PASS  clocks       16 of 16 items passed, 527 s
   PASS  sdc          21 of 21 items passed, 527 s
   PASS  rtl          6 of 6 items passed, 591 s
   PASS  coverage     3 of 3 items passed, 601 s
   PASS  macros       15 of 15 items passed, 618 s
   PASS  power        4 of 4 items passed, 636 s
   PASS  bench        13 of 13 items passed, 682 s
   PASS  ir           2 of 2 items passed, 701 s
   PASS  gatesim      18 of 18 items passed, 702 s
   PASS  drc          3 of 3 items passed, 715 s
           note: the deck ran on 36 of the die's 117 windows; --seed draws others
           note: 18446 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 770 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   PASS  faults       1 of 1 items passed, 3 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_block_cycles=516 synth_cells=14302 die_area_um2=10271 core_area_um2=10050 cell_area_um2=3017.1 wire_length_um=1.2334e+05 power_mw=50.408 period_ns=1.25 setup_slack_ns=0.23023 hold_slack_ns=0.007424 timed_endpoints=25701 exceptions=5 excepted_endpoints=9982 max_delays_ns=11.25
   SIGNOFF PASS bpc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, goals

Slice
-----

Whole run on commit 3ff9618, with the engine views and GDS of the engine run
above.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    6 of 6 items passed, 29 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 71 s
   PASS  crossings    9 of 9 items passed, 76 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  rtl          6 of 6 items passed, 192 s
   PASS  lvs          7 of 7 items passed, 313 s
   PASS  placement    4 of 4 items passed, 334 s
   PASS  bench        13 of 13 items passed, 505 s
   PASS  electrical   13 of 13 items passed, 506 s
   PASS  parasitics   3 of 3 items passed, 507 s
   PASS  slack        36 of 36 items passed, 507 s
   PASS  corners      11 of 11 items passed, 507 s
   PASS  grid         7 of 7 items passed, 554 s
   PASS  coverage     3 of 3 items passed, 557 s
   PASS  macros       11 of 11 items passed, 658 s
   PASS  power        4 of 4 items passed, 662 s
   PASS  gatesim      18 of 18 items passed, 754 s
   PASS  constrained  19 of 19 items passed, 779 s
   PASS  clocks       16 of 16 items passed, 779 s
   PASS  exceptions   3 of 3 items passed, 779 s
   PASS  sdc          21 of 21 items passed, 779 s
   PASS  ir           2 of 2 items passed, 962 s
   PASS  routing      5 of 5 items passed, 1043 s
   PASS  mutants      2 of 2 items passed, 1479 s
   PASS  drc          3 of 3 items passed, 1490 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       5 of 5 items passed, 205 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_block_cycles=516 synth_cells=16979 die_area_um2=88250 core_area_um2=86894 cell_area_um2=5541.4 wire_length_um=6.3156e+05 power_mw=218.77 period_ns=1.25 setup_slack_ns=0.097293 hold_slack_ns=0.008465 timed_endpoints=43232 exceptions=9 excepted_endpoints=16644 max_delays_ns=11.25
   SIGNOFF PASS bpc_slice: 31 passed; not applicable: frozen, antenna, rebuilt

Flat checks on the slice run's extraction (``make flat-checks
FLAT_SIGNOFF_DIR=build/signoff``):

.. code-block:: text

   flat timing: func SS setup worst 98.6 ps, from m_axis_tready to u_output.queue_reserved[2]$_DFF_P_/D (extracted)
   flat timing: func FF hold worst 8.1 ps, from u_engine2/u_packer.word_valid$_DFF_P_/QN to u_engine2/u_match.u_link_rx.g_entry[0].stored[0]$_DFF_P_/SI (extracted)
   flat timing: shift FF hold worst 8.1 ps (same path)
   clock tree: insertion 482.2 ps (at most 600), at u_collect.u_rx1.descriptor[11]$_DFFE_PP_/CLK
   clock tree: skew 57.4 ps (at most 100)
   ir split: VDD     0.441%   1.944%     1.944%   2.385%  inside u_engine1
   ir split: VSS     0.425%   1.601%     1.601%   2.026%  inside u_engine2
