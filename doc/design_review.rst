Turbot-BPC design review
========================

The design review of the plan reported the faults R1 to R15 below, each with
a failing case. Cases C1 to C3 came from a second reading of the plan. When the
compare width was opened again to its whole range of 4 to 16 bytes, the
changed plan was reviewed in the same way, which gave R8, revisited and R16
to R19. The plan's additions for release 1.0 (spare cells, the ECO stage,
the engine budgets in context, the dispatch latency and the hand-off) were
reviewed against the requirements and the plan alone, which gave R20 to R23.
The quad floorplan, a derivative of release 1.0, was reviewed in the same way,
which gave R24 to R26. The plan of ECO 1, a metal-only change of both
released slices, was reviewed in the same way, which gave R27 to R31.
R32 is a fault of the engine's ring node found in release 1.2, which ECO 2,
a metal-only change of both released engines, mends.
The plan was fixed for every row, and the specification and the interface
specification describe the fixed design.

The last column gives the result of the covering test or run on the current
design. Bench runs are the slice testbench's (``scripts/run_bench.sh``), and
sign-off results are those of the whole runs named in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 17 10

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - R1
     - A ring without back-pressure cannot make a table write wait. Under a
       continuous stream an engine is never idle, so a 256-word load during
       traffic leaves one word written. The code-table SRAM also has no write
       mask for a 16-bit entry.
     - serious
     - Tables and configuration are written only while the slice is idle,
       after ``CONTROL.hold``. A write that arrives otherwise is dropped and
       sets ``ERROR``. A table write carries a whole 64-bit word.
     - ``+test=tables``
     - passed
   * - R2
     - A ring register written with 0x5A behind a clock gate that opens only
       on a write sees no edge during its reset, so it keeps 0x5A, and it is
       X after power-up.
     - serious
     - Every clock-gate enable includes its domain's reset.
     - four-state reset simulation, ``+test=ring_reset``
     - passed
   * - R3
     - A 5-beat FP32 stream never fills a block, so no frame is sent, and the
       next BF16 stream would share its block.
     - serious
     - ``s_axis_tlast`` fills the block with zeros, the header records the
       value count, and the next stream starts a new block.
     - ``+test=short`` with case ``short``
     - passed
   * - R4
     - After a core reset the configuration reloads from the ring domain in
       about 24 cycles, but block 0 can reach an engine after 14 and is coded
       with the defaults.
     - serious
     - Configuration registers are in the core domain and reset with it, so
       nothing is reloaded.
     - ``+test=core_reset``, case ``after_reset``
     - passed
   * - R5
     - A one-cycle reset pulse that ends while the raw reset is still crossing
       to ``u_engine3`` resets the top but not that engine. A ring node
       released one cycle before its neighbour misreads the next packet.
     - serious
     - Resets last at least 4 cycles, the top synchronizes both and drives the
       engines from one register, engines leave reset first, and a ring node
       ignores input until ``ring_in_valid`` is low.
     - ``+test=core_reset``, ``+test=ring_reset`` with the minimum pulse
     - passed
   * - R6
     - A match at position 87 with distance 17 extends into bytes 78 to 85,
       whose history word is written in the same cycle, so it compares bytes
       from 1,024 positions back and gives a frame that decodes wrongly.
     - serious
     - Each compared byte takes its source by position, from the history SRAM
       only when it is older than the history write point.
     - ``+test=directed`` with case ``directed_r6``
     - passed
   * - R7
     - The rate was averaged over accepted blocks of random data. Staging
       takes 8 blocks at input speed, so an engine 2.1 times too slow still
       averaged 535 cycles, and the coded path was never timed.
     - serious
     - ``block_cycles`` is the mean time between frame starts on ``m_axis``
       over 16 blocks after a 16-block warm-up, worst of raw, literal-only and
       match-heavy data.
     - ``+test=workload``, and one run with a slowed engine that must fail
     - passed, 516 cycles
   * - R8
     - At ``COMPARE_BYTES`` = 16 a candidate at 8w + 3 needs words w to w+2,
       and w and w+2 share a bank, so each candidate takes two reads and a
       block about 1,024 cycles.
     - serious
     - First fixed by accepting only 4 to 8. That narrowed the requirements'
       range, and the row R8, revisited replaces the fix.
     - see R8, revisited
     - superseded
   * - R8, revisited
     - The cap at 8 narrowed the accepted width range of 4 to 16 and left the
       engine at 14,302 cells against its 22,000-cell estimate.
     - serious
     - A step reads the word that holds its first source byte and the next
       word, one from each bank, and compares the lanes that the pair holds,
       9 to 16 above a width of 9. Extension goes on from where the step
       ended. Every width from 4 to 16 builds, and 16 is set.
     - every bench run at every width from 4 to 16 with the same expected
       frames (``scripts/width_sweep.sh bench``), the cell count at every
       width, and a placed engine at width 16 whose compare and hash-chain
       steps close in one cycle
     - passed at every width, 14,943 cells at 16, and at SS in the routed
       engine the compare step +124.4 ps and the hash-chain step +549.1 ps
   * - R9
     - 92 by 111 um at 54% leaves 2,940 um2 for cells, but scan flops add
       204 um2 and taps about 73 um2, so the engine reads 56.7% once placed.
     - minor
     - The outline is derived from the placed area after scan and taps.
     - floorplan check script on the placed engine
     - passed, 54.1% with the spare cells
   * - R10
     - The east column of 33.6 + 33.6 + 42.0 = 109.2 um leaves 1.8 um in a
       111 um engine, so halos do not fit.
     - minor
     - The engine is 118.8 um high.
     - engine floorplan with its macro check
     - passed
   * - R11
     - ``s_axis_tready`` was given the 560 ps input delay, but it is an output.
     - minor
     - Both ``tready`` ports take 620 ps, the stricter value under either
       reading, and the locked limits hold it.
     - port budgets in the slice sign-off timing
     - passed
   * - R12
     - M6 and M8 are both horizontal, so a top M8 strap joins an engine's M6
       pin only where it lies over it.
     - minor
     - The top adds M7 straps that cross every engine's M6 pins.
     - slice grid check and the top's IR run
     - passed
   * - R13
     - At about 1.6 W/mm2 over the engine row, one feed point for each bump
       gives 2.6 to 2.9% at the top against its 2.5% share.
     - minor
     - Bumps are on a 50 um pitch for each rail, and each feeds the grid as a
       16 um pad-wide group of points on the M9 straps.
     - the top's IR run
     - passed
   * - R14
     - Positions 253 to 255 of every block were never inserted, although the
       requirements insert every position.
     - minor
     - They are inserted at the start of the next block of the same stream.
     - ``+test=directed`` with case ``directed_r14``
     - passed
   * - R15
     - A 4-bit length allows 0 and 13 to 15. A length-0 entry costs a literal
       1 bit, wins the table choice and loses the byte.
     - minor
     - Lengths run from 1 to 12, and a block with a literal that a table
       cannot code never chooses that table.
     - ``+test=directed`` with case ``directed_r15``
     - passed
   * - R16
     - At width 4 a 4-byte match needs a second step for each candidate to
       find the mismatch, so the reason given for the schedule (a match of 9
       bytes or more leaves the cycles) was wrong, although the claim holds.
     - minor
     - The specification states the bound: at most floor(L/4) + 1 steps for
       each candidate against the 2L cycles of a match of L bytes.
     - ``+test=workload`` at width 4 and at width 16, match-heavy mix within
       540 cycles
     - passed, 320.7 cycles at width 4 and 261.8 at 16
   * - R17
     - At width 16 a step whose source starts at byte 7 of a word compares
       9 bytes, not 16. Read as one row, "the even and odd word that hold s"
       gives only 1 byte at s = 15.
     - minor
     - The step reads the word that holds s and the next word, in different
       rows when the first is odd, and the memory and unit tables say so.
     - ``+test=directed`` at width 16 with case ``directed_r6``, which holds
       12 matches longer than 9 bytes whose source starts at byte 7 of an
       odd word (``scripts/odd_word_matches.py``)
     - passed
   * - R18
     - The plan named the source-select rule by a review number that it did
       not define.
     - minor
     - The specification states the rule in words (Engine).
     - none, a wording fix
     - done
   * - R19
     - Every width gives the same tokens and cycles, so cells added by a wider
       compare change nothing at the ports.
     - minor
     - No change. The requirements name the compare width as the parameter
       that moves size and accept 4 to 16, so the trial synthesis sets it
       nearest the estimate and no other logic is added. The wider compare
       shortens extension, which is its function.
     - trial synthesis record at every width
     - done, 16 is set
   * - R20
     - An assertion that every word's first beat is in the engine's input
       register at the fourth edge after its read fires in the workload
       run, because an engine takes a beat about every 16 cycles and its
       16-beat FIFO fills during the first block, and again on a read cleared
       by a core reset in mid-traffic.
     - serious
     - The bench asserts the stages: the word in its transmitter at edge 3,
       a beat offered with ``in_ready`` high in the input register at the
       next edge, edge 4 only from an empty transmitter with ``in_ready``
       high, all off during either reset (Verification and sign-off).
     - the dispatch checks in every RTL bench run, and the fault
       ``dispatch_extra_stage`` (Dispatch latency asserted)
     - passed in all nine runs; the planted extra stage fails every run, and each other assertion was seen to fail once
   * - R21
     - The context check measured the top's side from the engine's mean
       register clock arrival without tying it to the reference of the
       engine's SDC, so a context could pass while up to one internal
       insertion delay later than the engine was closed to.
     - serious
     - Every figure is measured from the reference pin that the engine's SDC
       names, in that copy, in the same extraction and corner, and a hold
       figure below the minimum of 0 is a miss even where flat hold passes.
       The check found the link outputs' top share at 699 to 761 ps against
       625 ps in every copy, so the engine's link outputs now leave the top
       850 ps and the engine 360 ps, and the engine is closed to that budget
       (Timing budgets).
     - ``make check-context`` in ``make signoff``, and its step
       ``context-fault``, which raises the link inputs' hold minimum to
       40 ps in a copy of the engine's SDC (Engine budgets in context)
     - passed, least margin 109.1 ps (setup) and 2.0 ps (hold); the raised minimum fails it in every ``make signoff``
   * - R22
     - An ECO stage that always repairs after routing adds hold buffers to
       the base layers after a metal-only change, which fails the ``frozen``
       check, and a rewired flop 3 um from its new driver sits within a few
       picoseconds of hold at FF.
     - serious
     - In ``metal`` mode the stage only times, stops on any violation, and
       takes a resize or an insertion only onto a spare. The spare mix holds
       buffers of three sizes and two delay cells (ECO stage, Spare cells).
     - metal-mode change list on a copy with the ``frozen`` and equivalence
       checks, and a hold-breaking change list that must stop the stage
       (ECO stage on both levels); ``make eco-tests``, a step of ``make
       signoff``, runs both with 18 other lists against their expected
       outcomes (ECO stage on both levels, Regression of the stage)
     - metal change routed clean and met timing, ``frozen`` passed with no cell changed, equivalence failed at ``out_last`` alone; the hold change stopped the stage at -10.4 ps; all 20 lists as expected in ``make signoff`` on 7b86668
   * - R23
     - Spare flops with every input tied and outputs open have no clock and
       lie on no chain, which breaks full scan.
     - serious
     - Spare flops are clocked from the nearest leaf of their domain's tree
       and stitched into that domain's chain with only D tied. Only the
       combinational spares keep inputs tied and outputs open (Spare cells).
     - the scan shift through every chain of both routed netlists, with the
       spare flops counted in the traced lengths, and the floorplan check's
       spare items
     - passed, 22 spare flops in the engine's chains and 122 in the slice's
   * - R24
     - A plain 12 um channel between the engine rows, with every top register
       in the side columns, must carry 600 to 700 wires at its west mouth
       against 187 M6 and 250 M4 tracks, and a wire spilled to M4 over 266 um
       of plain channel has 272 ps of RC and no repeater.
     - high
     - The space between the engine rows is a top strip, 108 rows (29.16 um)
       from the global route's congestion, that holds each engine's link
       registers fenced against its pins and the top's pipelines and
       repeaters. The plain channel is only the one between the engine
       columns, and the south row is R180 with the ring going round the four
       engines (Quad floorplan).
     - global route of the quad slice at four strip heights with its
       congestion map (runs, Quad floorplan), and the quad floorplan check of
       the channel and strip
     - global route without overflow; detailed routing clean; channel
       11.97 um and strip 29.16 um pass; every engine budget met in context
       (least margins 16.9 ps setup, 34.0 ps hold); the centre of one
       register group, ``u_output.header_data``, is 42.6 um from the
       nearest spare group and waived in the floorplan check, each of its
       flops within reach (whole run with ``--record`` on commit 284c373)
   * - R25
     - The quad draws the row's power from about 22% less area through the
       same 50 um bump pitch, so the top's drop would reach about 2.9% of its
       2.5% share.
     - medium
     - Denser M7 to M9 straps in the quad's top grid (M7 on 4.32 um, M8 and
       M9 on 5.4 um), and the drop estimated on the placed quad before
       routing (``make ir-estimate``).
     - the estimate before routing, then the IR split of the quad's whole
       sign-off runs
     - estimate 0.35% (VDD) and 0.93% (VSS) at global route; the split of
       the whole run with ``--record`` on commit 284c373 passed: top 1.66%
       (VDD) and 1.85% (VSS), engine 0.42% and 0.41%
   * - R26
     - The draft's engine of 127 by 84 um is 10,668 um2, above the locked
       engine die area goal of 10,637 um2, and 84 um is not a whole number of
       rows.
     - low
     - The quad engine is 284 rows by 2,513 sites, 136.782 by 77.76 um
       (10,636.2 um2), and the slice is derived from it.
     - the goals check of the quad engine's whole sign-off run
     - passed, die area 10,636 um2, SIGNOFF PASS for ``bpc_engine-quad``
   * - R27
     - The draft ran the change list in ``metal`` mode on the routed slice.
       The release flow's closing repairs come after that stage, so a metal
       change there would lack their buffers and resizes and stop on the
       hold misses that they fixed.
     - high
     - The change list runs on a copy of the release's final database, after
       the closing repairs and fill, and ``[frozen]`` keeps every release
       cell with the same master, place and orientation, fill included
       (specification, ECO 1).
     - the ECO sign-off's ``frozen`` check against the release's final DEF
     - passed on both floorplans: 0 cells added, removed, resized or moved,
       14 nets rerouted (whole runs with ``--record``)
   * - R28
     - Nothing tied the rebuilt release to what was released, so a flow step
       that did not repeat would let the change be judged against a moved
       copy.
     - medium
     - ``make`` compares the SHA-256 of each rebuilt release final DEF, both
       levels, with ``eco/released.txt`` and stops on a difference before
       the change list runs.
     - the comparison in ``make signoff``, and the fault
       ``changed_release_def`` of the ECO sign-off
     - passed on both floorplans' rebuilt DEF files; failed on a changed
       copy of the row slice's DEF, as it must; the fault was caught in the
       quad's ECO sign-off run
   * - R29
     - The changed netlist was proved equal only to a second synthesis of
       the patched RTL, which nothing proved equal to the RTL.
     - medium
     - The changed netlist is compared with the patched RTL (``rtl``) and
       with the patched copy synthesized by the release's script
       (``equiv``), and equivalence checking proves that synthesis equal to
       the patched RTL.
     - the ECO sign-off's ``equiv`` and ``rtl`` checks, and
       ``make eco1-equiv``
     - passed on both floorplans; the proof passed from both resets, after
       a first attempt without them ended undecided (run record ECO 1)
   * - R30
     - A write to a later slice does not pass whatever the slice's state: a
       ring reset of slice 1 after the header and three data bytes of a
       table write to slice 2's engine 1 ends the packet.
     - low
     - The rule covers busy, idle and core reset, and a write cut by an
       upstream ring reset arrives short. Its target takes the whole words
       before the cut, drops the cut word and sets its error bit.
     - the chain bench's ``ring_reset`` run, with that cut and a cut after
       one word and three bytes, and a write in the first cycle after each
       reset
     - passed at RTL and on the changed row netlist; failed on the released
       RTL
   * - R31
     - No rule places a spare group beside ``u_ring``, so the spares that
       the decode needs may be far off.
     - low
     - The reach was measured on both released layouts before the change
       list was written, and the nearest groups with every cell were taken.
     - ``make eco1-spare-distance``, and the ECO stage's and sign-off's
       slew and capacitance checks
     - row ``spare_g01`` 17.0 um and quad ``spare_g03`` 18.3 um from the
       decode gate; no slew or capacitance violation, no buffer needed
   * - R32
     - A register write that ``u_ring`` marks refused (the slice is busy)
       and that ends before its byte 2, such as a write to engine 0 cut by
       an upstream ring reset after its header, sets no ``ERROR`` bit in its
       target, because the node's too-short check takes only packets that it
       accepts. The host's check of ``ERROR`` after a load misses it.
     - medium
     - ECO 2 takes the too-short check on every packet for the node, refused
       or not, in both floorplans' engines (specification, ECO 2).
     - the bench's ``eco2_short_write`` run: one- and two-byte refused writes
       to each engine and as a broadcast, with ``ERROR`` read back; the ECO
       sign-off's ``equiv`` and ``rtl`` checks
     - passed on the patched RTL, in both changed engines' whole runs
       with ``--record`` and in both release runs of release 1.3 (bench,
       gate-level runs, ``equiv``, ``rtl``); failed on release 1.2's RTL with
       16 errors, as it must
   * - C1
     - With idle defined as staging empty, a host that sets hold while blocks
       wait in staging never sees idle and waits forever. A slice that did go
       idle kept accepting input, filled staging and left idle again during
       the table load.
     - serious
     - Staging is left out of idle. Idle means that dispatch has stopped
       after the same block in all four engines and that the engines and the
       output buffer are empty. Staged blocks wait until hold is cleared.
     - ``+test=tables`` with blocks queued in staging during the load
     - passed
   * - C2
     - The output stream budget of 590 ps appeared to leave about 12 ps once
       the 550 ps clock insertion delay was taken from it.
     - minor
     - No change. Port budgets count from the mean clock arrival at the port
       registers, as the sign-off timing does, so the insertion delay is not
       subtracted.
     - flat timing run of the routed slice (``make flat-timing``)
     - passed, flat setup +129.1 ps
   * - C3
     - An engine ring node cannot tell whether the slice is idle, so it would
       accept a table write that the hold procedure forbids.
     - serious
     - ``u_ring`` marks every engine write packet as refused unless the slice
       is idle, and keeps hold in force for 32 ring cycles after the last
       engine write.
     - ``+test=tables``, a load during traffic refused with ``ERROR``
     - passed
