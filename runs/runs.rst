Runs
====

One row a run that decided something. Slacks are in ns at the slow corner
(hold at the fast corner), from the flow's own timing report at the stage
reached; cell area excludes macros. A dash means the stage does not give
the figure.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cells
     - record
   * - 001
     - bb_band
     - synthesis, TAPS 8
     - 
     - 
     - 
     - 
     - 
     - 27,596
     - 001-cell-count.rst
   * - 001
     - bb_band
     - synthesis, TAPS 6
     - 
     - 
     - 
     - 
     - 
     - 24,445
     - 001-cell-count.rst
   * - 001
     - scafell_bb
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 17,639
     - 001-cell-count.rst
   * - 002
     - bb_band
     - global placement
     - +1.207
     - 0.000
     - 
     - 
     - 
     - 24,445
     - 002-first-placement.rst
   * - 002
     - scafell_bb
     - global placement
     - -2.804
     - 
     - 
     - 
     - 
     - 17,639
     - 002-first-placement.rst
   * - 003
     - scafell_bb
     - global placement
     - +0.267
     - 0.000
     - 
     - 
     - 
     - 
     - 002-first-placement.rst
   * - 003
     - scafell_bb
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - 003-bench-and-checks.rst
   * - 004, 2026-12-20
     - bb_band
     - routed, GDS; sign-off FAIL (bench, record, port buffer)
     - +1.171
     - 0.000
     - +0.001 (sign-off)
     - 0
     - 0
     - 29,374 (455,888 um2)
     - 004-partition-route.rst
   * - 004, 2026-12-20
     - bb_band
     - routed, GDS; sign-off FAIL (bench, record)
     - +1.094
     - 0.000
     - +0.041 (sign-off)
     - 0
     - 0
     - 29,480 (457,648 um2)
     - 004-partition-route.rst
   * - 005, 2026-12-20
     - scafell_bb
     - global route failed, 3,700 um die
     - +0.847 (tree)
     - 0.000
     - +0.100 (tree)
     - 108,019
     - 
     - 
     - 005-top-column-width.rst
   * - 005, 2026-12-20
     - scafell_bb
     - routed, GDS, 4,280 um die
     - +0.263
     - 0.000
     - -0.139
     - 161
     - 0
     - 
     - 005-top-column-width.rst
   * - 006, 2026-12-20
     - scafell_bb
     - routed, GDS; partial sign-off FAIL (slew, shift hold)
     - +1.008
     - 0.000
     - +0.181
     - 1,745
     - 0
     - 29,246 (487,419 um2)
     - 006-top-hold-and-memory-load.rst
   * - 007, 2026-12-20
     - bb_band
     - routed, GDS, 1,384 x 1,022 um at 52.98%; sign-off FAIL (gatesim)
     - +1.105 (sign-off)
     - 0.000
     - +0.005 (sign-off)
     - 0
     - 0
     - 29,398 (456,782 um2)
     - 007-outline-and-route-repair.rst
   * - 007, 2026-12-20
     - scafell_bb
     - routed, GDS, 4,328 x 2,164 um; sign-off FAIL (structure, crossings, gatesim, lvs), drc unfinished
     - +0.798 (sign-off)
     - 0.000
     - +0.003 (sign-off)
     - 58
     - 0
     - 30,048 (497,714 um2)
     - 007-outline-and-route-repair.rst
   * - 008, 2026-12-20
     - both
     - gate-level runs from random starts, after the testbench change
     - 
     - 
     - 
     - 
     - 
     - 
     - 008-gatesim-start-state.rst
   * - 009, 2026-12-20
     - bb_band
     - routed, GDS; sign-off PASS
     - +1.105 (sign-off)
     - 0.000
     - +0.005 (sign-off)
     - 0
     - 0
     - 29,398 (456,782 um2)
     - 009-clock-balance-and-whole-runs.rst
   * - 009, 2026-12-20
     - scafell_bb
     - routed, GDS, top clock tap delayed; sign-off PASS
     - +0.966 (sign-off)
     - 0.000
     - +0.156 (sign-off)
     - 38
     - 0
     - 29,889 (494,040 um2)
     - 009-clock-balance-and-whole-runs.rst
   * - 010, 2026-12-20
     - both
     - routed, GDS, layer RC fitted to sign-off; slack, electrical and clocks of sign-off pass
     - +1.153 / +1.029 (sign-off)
     - 0.000
     - +0.025 / +0.070 (sign-off)
     - 
     - 
     - 29,230 (455,950 um2) / 25,181 (444,806 um2)
     - 010-extraction-correlation.rst
   * - 011, 2026-12-20
     - both
     - routed, GDS, decap before detailed routing; partition DRC and LVS clean
     - +1.110 / +0.981 (sign-off)
     - 0.000
     - +0.005 / +0.149 (sign-off)
     - 
     - 0
     - 
     - 011-decap.rst
   * - 012, 2026-12-20
     - scafell_bb
     - RTL simulation, code-state commit sweep, mutant draws
     - 
     - 
     - 
     - 
     - 
     - 
     - 012-code-state-sweep-and-top-mutants.rst
   * - 013, 2026-12-20
     - both
     - flat checks on the layouts of run 009: gate enable, thin hold, idle annotation
     - 
     - 
     - 
     - 
     - 
     - 
     - 013-gate-enable-margins-idle-power.rst
   * - 014, 2026-12-20
     - both
     - hand-off constraints and package read back on the layouts of run 009
     - 
     - 
     - 
     - 
     - 
     - 
     - 014-handoff-constraints.rst
   * - 015, 2026-12-20
     - both
     - release 1.0 from a clean checkout of ``a4bbe83``, ``make signoff``; sign-off PASS at both levels, ``make checks`` pass
     - +1.149 / +1.020 (sign-off)
     - 0.000
     - +0.024 / +0.030 (sign-off)
     - 0 / 97
     - 0
     - 29,230 (455,950 um2) / 26,581 (462,282 um2)
     - 015-release.rst
   * - 016, 2026-12-21
     - both
     - routed, GDS: clock tap derived in the flow, tie cells shared, synthesis for area, route repair on sign-off's extractor
     - +1.190 / +0.947 (sign-off, ``--only``)
     - 0.000
     - +0.036 / +0.075 (sign-off, ``--only``)
     - 
     - 0
     - 28,252 (449,280 um2) / 25,090 (446,146 um2)
     - 016-clock-tap-and-area.rst
   * - 017, 2026-12-21
     - both
     - release 1.1 from a clean checkout of ``76dd418``, ``make signoff``; sign-off PASS at both levels with the area and power goals, ``make checks`` pass
     - +1.190 / +0.933 (sign-off)
     - 0.000
     - +0.036 / +0.039 (sign-off)
     - 
     - 0
     - 28,252 (449,280 um2) / 25,094 (446,221 um2)
     - 017-release-1.1.rst
   * - 018, 2026-12-21
     - scafell_bb
     - release 1.2's ECO on release 1.1's routed top: patch proved, budget, clock leaves, old paths kept, fanout, decap
     - +0.541 (sign-off, ``5136baf``)
     - 0.000
     - +0.045 (sign-off, ``5136baf``)
     - 
     - 0
     - 25,354 (451,000 um2), 287 cells added (``6e5bcc5``)
     - 018-eco-series-done.rst
   * - 019, 2026-12-21
     - both
     - release 1.2: release 1.1 from a clean checkout of ``afb8ee2`` (partition and top signed off again), the ECO of ``65b920e`` and its sign-off, ``make checks-eco``
     - +1.190 / +0.816 (sign-off)
     - 0.000
     - +0.036 / +0.048 (sign-off)
     - 
     - 0
     - 28,252 (449,280 um2) / 25,390 (451,261 um2), 323 cells added
     - 019-release-1.2.rst
   * - 020, 2026-12-21
     - both
     - release 1.3 layout from a clean checkout of ``4920a80``, ``make signoff``: both levels from source with spare clusters, the revision pairs and tie reach; sign-off PASS of the partition, FAIL of the top on its cell area (467,732 um2) and power (176.30 mW) goals, every other check and ``make checks`` pass (trials 1 to 8 around it)
     - +1.180 / +0.963 (sign-off)
     - 0.000
     - +0.041 / +0.052 (sign-off)
     - 
     - 0
     - 28,515 (454,482 um2) / 26,250 (467,732 um2), spares 4,768 / 7,947 um2
     - 020-release-1.3.rst
   * - 021, 2026-12-21
     - both
     - release 1.3 from a clean checkout of ``f531e65`` (layout of ``164915f``, the top's spare flip-flops on ``clk_smp``), ``make signoff``: sign-off PASS at both levels with the cell area (454,482 / 456,449 um2) and power (175.74 mW) goals, ``make checks`` pass
     - +1.180 / +0.958 (sign-off)
     - 0.000
     - +0.041 / +0.077 (sign-off)
     - 
     - 0
     - 28,515 (454,482 um2) / 25,635 (456,449 um2), spares 4,768 / 7,947 um2
     - 021-release-1.3-signoff.rst
   * - 022, 2026-12-21
     - both
     - release 1.4, a metal-only change of release 1.3's routed top (``IRQ_STATUS``, ``ID`` revision 3) from 49 spares, and release 1.3 again, from a clean checkout of ``7455838``: sign-off PASS of the partition, release 1.3's top and release 1.4 (no cell added, removed, moved or resized, 114 nets rerouted, Metal1 to Metal4 and Via1 to Via3 changed), ``make checks`` and ``make checks-metal`` pass; the top-level ``make`` was stopped midway (rc 2) while the make below it ran every step to its end
     - +1.180 / +0.958 (sign-off)
     - 0.000
     - +0.041 / +0.077 (sign-off)
     - 
     - 0
     - 28,515 (454,482 um2) / 25,635 (456,449 um2), 49 spares used at the top
     - 022-release-1.4-signoff.rst
   * - 023
     - bb_band
     - sign-off, ``SIGNOFF PASS``
     - +1.152
     - 0
     - +0.029
     - 0
     - 0
     - 24,458
     - 023-release-1.5-signoff.rst
   * - 023
     - scafell_bb
     - sign-off, goals of cell area and power missed
     - +0.830
     - 0
     - +0.064
     - 0
     - 0
     - 25,983
     - 023-release-1.5-signoff.rst
   * - 024
     - both
     - run 023's layout again from a clean checkout of ``99d9c4f``, both goals of the top on the pending list: ``SIGNOFF PASS bb_band``, ``SIGNOFF OPEN scafell_bb`` (cell area 464,325 um2, power 176.43 mW), ``make checks`` pass; trial layouts of the top around it
     - +1.152 / +0.830 (sign-off)
     - 0
     - +0.029 / +0.064 (sign-off)
     - 0
     - 0
     - 28,923 (455,188 um2) / 25,983 (464,325 um2)
     - 024-release-1.5-goals.rst
   * - 025
     - both
     - release 1.5 with the clock trees aimed at 120 ps, a clean checkout of ``e43d707``: ``SIGNOFF PASS bb_band``, ``SIGNOFF OPEN scafell_bb`` on its cell area goal (464,408 um2; power 175.37 mW met), ``make checks`` pass
     - +1.152 / +0.999 (sign-off)
     - 0
     - +0.029 / +0.037 (sign-off)
     - 0
     - 0
     - 28,923 (455,188 um2) / 26,275 (464,408 um2)
     - 024-release-1.5-goals.rst
   * - 026
     - both
     - release 1.5 without blanket diodes at the top's partition outputs, a clean checkout of ``e5d08fb``: ``SIGNOFF PASS bb_band``, ``SIGNOFF PASS scafell_bb`` (cell area 454,063 um2, power 175.35 mW), ``make checks`` pass
     - +1.152 / +0.744 (sign-off)
     - 0
     - +0.029 / +0.052 (sign-off)
     - 0
     - 0
     - 28,923 (455,188 um2) / 24,653 (454,063 um2)
     - 026-release-1.5-antennas.rst
