Run 021: release 1.3 signed off
===============================

Release 1.3 builds the block from source at both levels: the function of
release 1.2 (rolled into the sources in ``4369af4``), the revision field in
tie-cell pairs, spare clusters at both levels and a tie for every
functional load within 40 um. Run 020 built it with the top's spare
flip-flops on ``hclk`` and failed the top's cell area and power goals.
Commit ``164915f`` puts them on ``clk_smp`` (run 020, trial 8), and this
run is one ``make signoff`` on a clean checkout of ``f531e65``, whose
changes after ``164915f`` are documents only, with an empty build folder.
It gave ``SIGNOFF PASS`` at both levels with their goals, and ``make
checks`` passed on its outputs in the same run. This record gives the run,
its figures against release 1.2 (run 019) and run 020, and what is weak or
open.

The run
-------

``make signoff`` ran from 15:42:54 to 17:43:56 UTC on 2026-12-21 (2 h
1 min) and exited 0, with the flow at four threads and sign-off at eight.
The DEF of both levels is trial 8's, byte for byte, and the project's
figures of the layouts (cells by class, tie loads, clock arrivals) are
trial 8's as well.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - partition synthesis
     - 1.1 min
     - 24,036 cells
   * - partition layout to GDS, its views for the top
     - 2.6 min
     - 
   * - top synthesis
     - 0.8 min
     - 17,646 cells
   * - top layout to GDS
     - 11.5 min, of which detailed routing 7.1 min and the clock tree
       with its repair 1.8 min
     - 
   * - views, extraction and hand-off package of both levels
     - 0.9 min
     - the SPEF of each level and corner as sign-off's, line for line
       apart from the date
   * - ``signoff run signoff/bb_band.toml --record -j 8``
     - 28.7 min (DRC done at 1,725 s)
     - ``SIGNOFF PASS bb_band: 29 passed``
   * - ``signoff run signoff/scafell_bb.toml --record -j 8``
     - 58.4 min (DRC done at 3,502 s)
     - ``SIGNOFF PASS scafell_bb: 30 passed``
   * - ``make -k checks``
     - 16.9 min
     - every check passes, the spare, revision, tie and bad-input checks
       among them

The layout steps, 16.9 minutes in all against 23.2 in run 020, are read
from the times of the flow's logs and outputs.

The partition's slowest checks and its verdict::

  PASS  lvs          11 of 11 items passed, 632 s
  PASS  power        4 of 4 items passed, 744 s
  PASS  gatesim      20 of 20 items passed, 819 s
  PASS  ir           2 of 2 items passed, 844 s
  PASS  mutants      2 of 2 items passed, 1113 s
  PASS  drc          3 of 3 items passed, 1725 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS bb_band: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top's::

  PASS  power        5 of 5 items passed, 943 s
          note: each bb_band counts with the 37.17 mW of its own run
  PASS  ir           2 of 2 items passed, 1256 s
  PASS  lvs          11 of 11 items passed, 1442 s
  PASS  mutants      2 of 2 items passed, 1640 s
  PASS  drc          3 of 3 items passed, 3502 s
          note: density was not checked
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  figures: ... cell_area_um2=4.5645e+05 ... power_mw=175.74 period_ns=8.503 setup_slack_ns=0.95768 hold_slack_ns=0.076622 ...
  SIGNOFF PASS scafell_bb: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's goals: ``bench_passes_per_frame`` 173 (at least 160),
``bench_turnaround_cycles`` 8 (at most 12), ``die_area_um2`` 9.3658e+06
(at most 9.3658e+06), ``cell_area_um2`` 456,449 (at most 460,200) and
``power_mw`` 175.74 (at most 175.985). The partition's: ``die_area_um2``
1.4144e+06 (at most 1.4145e+06) and ``cell_area_um2`` 454,482 (at most
456,000).

``make checks`` on the same outputs::

  check-scan-bb_band PASS
  check-scan-scafell_bb PASS
  check-commit-offsets PASS
  check-series-sweep PASS
  check-xprop PASS
  check-clocks PASS
  check-flat PASS
  check-gate-enable PASS
  check-area PASS
  check-idle-power PASS
  check-handoff PASS
  check-handoff-ports PASS
  ok: every functional load within 40 um of its tie
  bb_band check-spares PASS
  scafell_bb check-spares PASS
  revision 2 (0010): PASS
  check-cases PASS

``make check-revision-cases`` passed the pairs of ``tests/cases`` and
failed the copy with bit 5 on its ``tielo``, as it must, and ``make
check-cases`` saw every fault that it puts into copies of both routed
levels fail (a resized spare, a functional load on a spare tie, a spare
input on a functional tie, a spare flip-flop out of its chain, a load
100 um from its tie, and the distance, area and utilization bounds
missed). The draw of mutants left the same survivors as in run 020: 13,
14 and 105 in the partition, 26, 29, 92 and 112 at the top. Sign-off
wrote the run's figures to ``runs/signoff.csv``. ``signoff lock`` passes.

Before and after
----------------

Release 1.2 is run 019 (release 1.1's partition and the ECO's top), run
020 the release 1.3 layout with the top's spare flip-flops on ``hclk``,
and release 1.3 this run. Cells and area are from ``make cell-classes``,
decap from the flow's log, tie loads from ``make tie-loads``, spares from
``make check-spares``, slack, power and IR drop from sign-off, the clock
figures from ``make check-clocks`` and ``make report-shift-clocks``, the
mean arrivals from the hand-off constraints, flat timing and gate enables
from ``make check-flat`` and ``make check-gate-enable``, idle power from
``make check-idle-power`` and the chains from ``make
check-scan-scafell_bb``. The scan hop is the Manhattan length from a
flip-flop's ``Q`` through the buffers of the scan net to the next
``SCD``, summed over the placed cells, as measured for this record on the
routed DEF of both runs.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 019)
     - run 020
     - release 1.3 (run 021)
   * - cells at synthesis, partition / top (sign-off)
     - 24,036 / 17,549
     - 24,036 / 17,646
     - 24,036 / 17,646
   * - partition cells after layout (um2)
     - 28,252 (449,280)
     - 28,515 (454,482)
     - 28,515 (454,482)
   * - top cells after layout (um2)
     - 25,390 (451,261)
     - 26,250 (467,732)
     - 25,635 (456,449)
   * - partition functional: synthesis logic, rebuilt gates, scan and port buffers
     - 23,246 (408,749)
     - 23,254 (408,821)
     - 23,254 (408,821)
   * - partition spares: logic, flip-flops, ties
     - 
     - 306 (4,769): 198 (1,960), 36 (2,286), 72 (523)
     - 306 (4,769): 198 (1,960), 36 (2,286), 72 (523)
   * - partition functional ties
     - 583 (4,231)
     - 598 (4,340)
     - 598 (4,340)
   * - partition clock tree
     - 753 (9,473)
     - 671 (9,772)
     - 671 (9,772)
   * - partition repair: repair and hold buffers, antenna diodes
     - 3,670 (26,825)
     - 3,686 (26,780)
     - 3,686 (26,780)
   * - partition decap
     - 298 pF
     - 10,156 cells, 307 pF (112,437 um2)
     - 10,156 cells, 307 pF (112,437 um2)
   * - top functional: synthesis logic, rebuilt gates, scan and port buffers, the ECO's logic
     - 16,462 (376,506)
     - 16,338 (374,997)
     - 16,309 (375,133)
   * - top spares: logic, flip-flops, ties
     - 
     - 510 (7,947): 330 (3,266), 60 (3,810), 120 (871)
     - 510 (7,947): 330 (3,266), 60 (3,810), 120 (871)
   * - top functional ties, the revision pairs included
     - 560 (4,064)
     - 574 (4,166)
     - 579 (4,202)
   * - top clock tree, trunk and tap (and the ECO's leaves)
     - 901 (13,247)
     - 1,095 (16,928)
     - 1,035 (15,428)
   * - top repair: repair and hold buffers, antenna diodes
     - 7,467 (57,445)
     - 7,733 (63,694)
     - 7,202 (53,738)
   * - top hold buffers
     - 
     - 1,370 (20,278)
     - 778 (9,966)
   * - top decap
     - 11,626 cells, 361 pF
     - 15,040 cells, 469 pF (171,060 um2)
     - 12,148 cells, 376 pF (137,307 um2)
   * - spare clusters, area, farthest functional cell, partition
     - 
     - 18, 4,768 um2, 234.4 um (bound 250 um)
     - 18, 4,768 um2, 234.4 um
   * - spare clusters, area, farthest functional cell, top
     - 
     - 30, 7,947 um2, 286.9 um (bound 300 um)
     - 30, 7,947 um2, 287.7 um
   * - partition utilization, with spares (``make check-area``)
     - 52.4%
     - 52.8% (52.5% without spares)
     - 52.8% (52.5% without spares)
   * - setup, slow corner, partition / top (sign-off)
     - +1.190 / +0.816 ns
     - +1.180 / +0.963 ns
     - +1.180 / +0.958 ns
   * - hold, fast corner, partition / top (sign-off)
     - +0.036 / +0.048 ns
     - +0.041 / +0.052 ns
     - +0.041 / +0.077 ns
   * - flat, both modes and corners, setup / hold
     - +0.816 / +0.050 ns
     - +0.962 / +0.043 ns
     - +0.957 / +0.043 ns
   * - flat drivers without parasitics
     - 257
     - 1,383
     - 1,383
   * - regional gate enables, setup / hold
     - +3.758 / +0.780 ns
     - +3.293 / +0.805 ns
     - +3.475 / +0.780 ns
   * - clk_core insertion / skew, slow
     - 3.462 / 0.214 ns
     - 3.384 / 0.239 ns
     - 3.407 / 0.247 ns
   * - clk_core skew, fast
     - 0.128 ns
     - 0.121 ns
     - 0.134 ns
   * - clk_smp insertion / skew, slow (fast skew)
     - 2.746 / 0.113 ns
     - 2.670 / 0.073 ns (0.106 ns)
     - 3.296 / 0.290 ns (0.181 ns)
   * - hclk insertion / skew, slow (fast skew)
     - 1.160 / 0.083 ns (0.041 ns)
     - 2.428 / 0.307 ns (0.121 ns)
     - 1.597 / 0.069 ns (0.047 ns)
   * - the top's middle against the partitions', slow / fast
     - +43 / -33 ps
     - +29 / -17 ps
     - +42 / -39 ps
   * - trunk match at the partition ports, slow / fast
     - 11 / 7 ps
     - 39 / 22 ps
     - 25 / 12 ps
   * - ``test_clk`` spread over all sinks in shift mode, slow
     - 0.841 ns
     - 1.858 ns
     - 0.609 ns
   * - mean ``clk_smp`` arrival at the top's registers, slow / fast (hand-off constraints)
     - 2.594 / 1.086 ns
     - 2.506 / 1.086 ns
     - 3.017 / 1.283 ns
   * - full-load power (sign-off)
     - 173.64 mW
     - 176.30 mW
     - 175.74 mW
   * - idle standard-cell power, share of full load
     - 19.61 of 165.12 mW, 11.9%
     - 20.32 of 167.88 mW, 12.1%
     - 20.00 of 167.57 mW, 11.9%
   * - static IR drop, partition / top, worst rail (sign-off)
     - 0.076% / 0.105%
     - 0.090% / 0.086%
     - 0.090% / 0.103%
   * - functional tie loads, farthest, partition / top
     - 44.7 / 42.3 um (release 1.1's layouts)
     - 37.6 / 37.7 um
     - 37.6 / 37.7 um
   * - spare loads, farthest from their own tie, partition / top
     - 
     - 44.6 / 36.2 um
     - 44.6 / 46.0 um
   * - top scan chains 16 to 19
     - 1,490, 1,508, 125, 1,043
     - 1,499, 1,499, 125, 1,103
     - 1,499, 1,499, 185, 1,043
   * - partition scan chains 0 to 3
     - 1,052, 1,052, 1,052, 314
     - 1,062, 1,062, 1,062, 320
     - 1,062, 1,062, 1,062, 320
   * - longest scan hop into or out of a top spare flip-flop, through its buffers
     - 
     - 1,064 um
     - 2,586 um

The partition is run 020's, byte for byte. At the top, moving the 60
spare flip-flops from ``hclk`` to ``clk_smp`` took 592 hold buffers
(10,312 um2), 60 clock cells (1,500 um2) and 2,892 decap cells out,
and the cell area from 467,732 to 456,449 um2 (448,502 um2 without
spares, against release 1.2's 451,261). The ``hclk`` tree is back to
release 1.2's size. The ``clk_smp`` tree grows instead: its insertion
delay at the slow corner from 2.670 to 3.296 ns (bound 4.6 ns), its skew
from 0.073 to 0.290 ns (bound 0.6 ns), and the mean arrival that its port
budgets count from by 0.51 ns at the slow corner. ``clk_core`` skew at the
slow corner is 0.247 ns of the design's 0.25 ns, and the top's window
+42 and -39 ps of its 50 ps. Full-load power fell by 0.56 mW to 175.74 mW,
0.25 mW under its goal.

Not checked or weak
-------------------

* The kit's density rules are not run, as in earlier releases.
* The spare flip-flops are ``dont_touch`` from the repair after the clock
  tree on, against the plan's wording that they stay free of it. They are
  free of it while the tree is built, which is the plan's reason (run 020,
  trial 1).
* The top's spare flip-flops are on ``clk_smp`` and not on the clock of
  the nearest register. Their scan hops reach 2,586 um: the top's
  ``clk_smp`` chain leads with its synchronizers at the north of the
  column, and the flop after ``u_frame_timer.u_hclk_event.u_peer_sync``'s
  last stage is a spare flip-flop at the column's southeast corner, 2,584
  um away. The flat shift-mode timing closes the chain (hold of the scan
  shift within the top's ``clk_smp`` tree +0.127 ns at the fast corner).
* ``clk_core`` skew is 0.247 ns of the design's 0.25 ns and the top's
  window 42 and 39 ps of its 50 ps, and power 0.25 mW under its goal, so a
  later change that grows the top's tree or its activity has little room.
* The partition holds 18 clusters where the plan expected about 22. The
  grid needs only to reach the free rows, and every bound is met.
* Legalization spreads a cluster's cells, so a spare input lies up to
  44.6 um (partition) and 46.0 um (top) from its own tie. No bound is set
  on spare loads.
* No metal-only change has been made on this release (review row DR-23).
* Three mutants of the partition and four of the top survive, as in
  earlier releases (runs 009 and 012).
* The times of the layout steps come from the flow's log and output files,
  not from a timer of their own.
