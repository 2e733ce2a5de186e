Runs
====

Each row is a run that decided something. Slack is setup at SS and hold at FF,
with 5% derates and 40 ps of setup uncertainty. For the earlier rows it is the
flow's own figure at the stage reached, and the flow's figures after detailed
routing in those rows were later found to rest on placement estimates, because
the extraction did not reach the timer. The rows that reach a whole sign-off
run give sign-off's figures on its own extraction. Area is the design area
that the flow reports, macros included, or the die where named.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Router violations
     - Area (um2)
   * - ``trial_synthesis``
     - engine
     - synthesis
     - +3 (estimate)
     -
     -
     -
     -
     - 4,932
   * - ``trial_synthesis`` (widths 4 to 16)
     - engine
     - synthesis
     - +2 (estimate, width 16)
     -
     -
     -
     -
     - 5,042
   * - ``engine_memory_clock``
     - engine
     - clock tree
     - +161
     - 0
     - +5.5
     -
     -
     - 5,584
   * - ``engine_memory_pins``
     - engine
     - detailed route
     - +228
     - 0
     - -15.2
     - 0
     - 442, then 0
     - 5,627
   * - ``engine_routed_hold``
     - engine
     - GDS and views
     - +216.6
     - 0
     - +6.8
     - 0
     - 0
     - 5,623
   * - ``engine_scan_ports``
     - engine
     - whole sign-off
     - +230.2
     - 0
     - +7.4
     - 0
     - 0
     - 10,271 (die)
   * - ``slice_clock_floorplan``
     - slice
     - whole sign-off
     - +97.3
     - 0
     - +8.5
     - 0
     - 0
     - 88,250 (die)
   * - ``engine_width16``
     - engine
     - whole sign-off, ``record`` failed
     - +152.0
     - 0
     - +11.7
     - 0
     - 0
     - 10,636 (die)
   * - ``slice_top_cells``
     - slice
     - global route, link fence (experiments to the same stage)
     - +82.1
     - 0
     - +9.5
     - 0.6%
     -
     - not recorded
   * - ``make_signoff``
     - engine
     - whole sign-off from a clean checkout
     - +175.6
     - 0
     - +12.4
     - 0
     - 0
     - 10,636 (die)
   * - ``make_signoff``
     - slice
     - whole sign-off from a clean checkout
     - +187.6
     - 0
     - +11.1
     - 0
     - 0
     - 88,250 (die)
   * - ``engine_contexts``
     - slice (flat)
     - engine budgets in context on the 8f190c2 extraction, then on the
       release layouts
     - link outputs 699 to 761 of 625 ps, then 109.1 of margin
     -
     - 2.0 of margin
     -
     -
     -
   * - ``eco_stage``
     - engine
     - ECO stage, metal change on the release layout, ``frozen`` and
       equivalence
     - +133.2
     - 0
     - +8.9
     - 0
     - 0
     - 10,636 (die)
   * - ``dispatch_latency``
     - slice
     - RTL bench runs with the dispatch assertions, planted faults
     -
     -
     -
     -
     -
     -
   * - ``spare_cells``
     - both
     - whole sign-off with the run record written (commit dc25df7)
     - +133.2 (engine), +215.4 (slice)
     - 0
     - +8.9, +11.2
     - 0
     - 0
     - 10,636 and 88,250 (die)
   * - ``quad_floorplan``
     - engine (quad)
     - whole sign-off with ``--record``
     - +183.7
     - 0
     - +9.6
     - 0
     - 0
     - 10,636 (die)
   * - ``quad_floorplan``
     - slice (quad)
     - ECO stage, flow figures; strip set at global route from four heights
     - +114.9
     - 0
     - +7.4
     - 0 (2.0% above 100% in the first routes)
     - 0
     - 69,818 (die)
   * - ``make_signoff`` (release 1.0)
     - engine
     - whole sign-off with the release bars from a clean checkout
     - +133.2
     - 0
     - +8.9
     - 0
     - 0
     - 10,636 (die)
   * - ``make_signoff`` (release 1.0)
     - slice
     - whole sign-off with the release bars from a clean checkout
     - +215.4
     - 0
     - +11.2
     - 0
     - 0
     - 88,250 (die)
   * - ``eco_stage``
     - engine
     - ECO stage, metal change on the release layout, whole ECO sign-off
       (equivalence, ``rtl`` and gate-level runs fail on the change)
     - +133.2
     - 0
     - +8.9
     - 0
     - 0
     - 10,636 (die)
   * - ``eco_stage``
     - slice
     - ECO stage, metal change on the release layout, whole ECO sign-off
       (equivalence, ``rtl`` and gate-level runs fail on the change, and
       ``levels`` finds no engine run in the build folder)
     - +215.4
     - 0
     - +11.2
     - 0
     - 0
     - 88,250 (die)
   * - ``eco1``
     - slice
     - ECO 1, metal change of the row's released slice, whole ECO sign-off
       with ``--record``
     - +216.0
     - 0
     - +11.2
     - 0
     - 0
     - 88,250 (die)
   * - ``eco1``
     - slice
     - ECO 1 of the quad's released slice, whole ECO sign-off with
       ``--record``
     - +43.5
     - 0
     - +7.2
     - 0
     - 0
     - 69,818 (die)
   * - ``eco2``
     - engine
     - ECO 2, metal change of the row's released engine, whole ECO sign-off
       with ``--record``
     - +132.4
     - 0
     - +8.9
     - 0
     - 0
     - 10,636 (die)
   * - ``eco2``
     - slice
     - release 1.2's row slice around the ECO 2 engine, whole sign-off with
       ``--record``
     - +216.0
     - 0
     - +11.2
     - 0
     - 0
     - 88,250 (die)
   * - ``eco2``
     - engine
     - ECO 2 of the quad's released engine, whole ECO sign-off with
       ``--record``
     - +183.5
     - 0
     - +9.6
     - 0
     - 0
     - 10,636 (die)
   * - ``eco2``
     - slice
     - release 1.2's quad slice around the ECO 2 engine, whole sign-off with
       ``--record``
     - +43.5
     - 0
     - +7.2
     - 0
     - 0
     - 69,818 (die)
   * - ``eco2``
     - engine
     - ECO 2 of the row's released engine, whole ECO sign-off with the
       release bars from a clean checkout of 41f0854
     - +132.4
     - 0
     - +8.9
     - 0
     - 0
     - 10,636 (die)
   * - ``eco2``
     - slice
     - release 1.2's row slice around the ECO 2 engine, whole sign-off with
       the release bars from the same checkout
     - +216.0
     - 0
     - +11.2
     - 0
     - 0
     - 88,250 (die)
   * - ``eco2``
     - engine
     - ECO 2 of the quad's released engine, whole ECO sign-off with the
       release bars from a second clean checkout of 41f0854
     - +183.5
     - 0
     - +9.6
     - 0
     - 0
     - 10,636 (die)
   * - ``eco2``
     - slice
     - release 1.2's quad slice around the ECO 2 engine, whole sign-off with
       the release bars from the same checkout
     - +43.5
     - 0
     - +7.2
     - 0
     - 0
     - 69,818 (die)
