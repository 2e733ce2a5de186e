Runs
====

Each row is a run that decided something. Slack is the flow's own figure at
the stage reached: setup at SS and hold at FF, with 5% derates and 40 ps of
setup uncertainty, on global route estimates or on the flow's extraction after
detailed routing. Sign-off extracts again and has not been run on these
layouts. Area is the design area that the flow reports, macros included.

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
