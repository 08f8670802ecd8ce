Run 017: release 1.1
====================

Release 1.1 was built and signed off in one ``make signoff`` from a clean
checkout of commit ``76dd418``, with an empty build folder. The run
synthesized both levels, laid them out to GDS, built the hand-off package,
ran the whole sign-off of the partition and then of the top (each with
``--record -j 8``) and then ``make checks``. The DEF of both levels is the
same, byte for byte, as that of an earlier build of the same commit on
which the layout work of run 016 ended.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - synthesis, layout of both levels, hand-off package (``make views``)
     - 14 min
     - both levels routed with no router violation
   * - ``signoff run signoff/bb_band.toml``
     - 25 min (DRC deck 25 min, beside the rest)
     - ``SIGNOFF PASS bb_band: 29 passed``
   * - ``signoff run signoff/scafell_bb.toml``
     - 49 min (DRC deck 49 min)
     - ``SIGNOFF PASS scafell_bb: 30 passed``
   * - ``make checks``
     - 11 min
     - every check passes
   * - whole run
     - 99.7 min (5,981 s)
     - ``make signoff`` exit 0

Verdicts
--------

The partition::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        36 of 36 items passed, 212 s
  PASS  power        4 of 4 items passed, 586 s
  PASS  gatesim      20 of 20 items passed, 635 s
  PASS  ir           2 of 2 items passed, 675 s
  PASS  lvs          11 of 11 items passed, 706 s
  PASS  mutants      2 of 2 items passed, 889 s
  PASS  drc          3 of 3 items passed, 1474 s
          note: density was not checked
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS bb_band: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        42 of 42 items passed, 315 s
          note: timed by the project's Liberty views as given, not flat: bb_band
  PASS  gatesim      22 of 22 items passed, 598 s
  PASS  power        5 of 5 items passed, 718 s
          note: each bb_band counts with the 36.73 mW of its own run
  PASS  ir           2 of 2 items passed, 1066 s
  PASS  lvs          11 of 11 items passed, 1305 s
  PASS  mutants      2 of 2 items passed, 1488 s
  PASS  drc          3 of 3 items passed, 2921 s
          note: density was not checked
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS scafell_bb: 30 passed; not applicable: frozen, rebuilt, faults, record

The goals are the frozen die areas and the turnaround of the limits, and
the design's own cell area (at most 450,000 um2 at each level) and the
top's full-load power (no more than 175.985 mW). ``make checks``::

  check-scan-bb_band PASS
  check-scan-scafell_bb PASS
  check-commit-offsets PASS
  check-xprop PASS
  check-clocks PASS
  check-flat PASS
  check-gate-enable PASS
  check-area PASS
  check-idle-power PASS
  check-handoff PASS
  check-handoff-ports PASS

``report-shift-clocks`` wrote its figures (``doc/trunk.rst``, Scan clock).
The top's clock tap came out as 5 stages of ``sg13g2_buf_4`` and a
``sg13g2_buf_16`` at ``clk_core_top``, after three rounds of the repair
after routing::

  clock tap at the tree: 5 stages (0 sg13g2_buf_1, 1 sg13g2_buf_2, 4 sg13g2_buf_4, 0 sg13g2_dlygate4sd3_1) and sg13g2_buf_16, top sinks against the partitions' middle: slow +0.044 ns, fast -0.046 ns
  clock tap at routing, as routed: ... slow +0.016 ns, fast -0.046 ns
  clock tap at routing, foreseen: 5 stages (0 sg13g2_buf_1, 0 sg13g2_buf_2, 5 sg13g2_buf_4, 0 sg13g2_dlygate4sd3_1) and sg13g2_buf_16, ... slow +0.041 ns, fast -0.035 ns
  route repair: slew faults 22 to 0, load faults 0 to 0
  route repair: worst hold slack -0.224 to 0.031 ns
  clock tap at routing, extracted: ... slow +0.034 ns, fast -0.039 ns


Before and after
----------------

Release 1.0 is run 015 on the layouts of ``a4bbe83``; release 1.1 is this
run on the layouts of ``76dd418``. Cells and area are from ``make
cell-classes``, tie cells from ``make tie-loads``, slack from sign-off,
clock figures from ``make check-clocks`` and power from sign-off and
``make check-idle-power``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 015)
     - release 1.1 (run 017)
   * - ``bb_band`` cells after layout (um2)
     - 29,230 (455,950)
     - 28,252 (449,280)
   * - ``scafell_bb`` cells after layout (um2)
     - 26,581 (462,282)
     - 25,094 (446,221)
   * - synthesis logic, partition / top (um2)
     - 406,429 / 370,415
     - 403,152 / 369,120
   * - repair buffers, partition / top (um2)
     - 2,731 (18,443) / 4,867 (35,869)
     - 2,632 (17,975) / 5,160 (38,563)
   * - hold buffers, partition / top (um2)
     - 424 (5,059) / 2,073 (25,971)
     - 471 (5,764) / 813 (10,716)
   * - clock tree, partition / top (um2)
     - 799 (10,395) / 819 (13,294)
     - 753 (9,473) / 871 (12,630)
   * - tie cells, partition / top (um2)
     - 1,097 (7,962) / 962 (6,982)
     - 583 (4,231) / 560 (4,064)
   * - cells at synthesis, partition / top
     - 24,442 / 17,694
     - 24,036 / 17,519
   * - power of the block at full load (sign-off, typical)
     - 175.985 mW
     - 173.401 mW
   * - partition power at full load
     - 37.29 mW
     - 36.73 mW
   * - standard cells, idle / full load (``check-idle-power``)
     - 19.56 / 171.52 mW, 11.4%
     - 19.49 / 165.00 mW, 11.8%
   * - ``clk_core`` insertion, slow / fast
     - 3.702 / 1.543 ns
     - 3.451 / 1.465 ns
   * - ``clk_core`` skew, slow / fast
     - 0.456 / 0.164 ns
     - 0.204 / 0.128 ns
   * - ``clk_smp`` insertion and skew, slow / fast
     - 2.815, 0.178 / 1.248, 0.074 ns
     - 2.746, 0.113 / 1.222, 0.108 ns
   * - ``hclk`` insertion and skew, slow / fast
     - 1.161, 0.066 / 0.543, 0.038 ns
     - 1.129, 0.053 / 0.528, 0.040 ns
   * - top's own ``clk_core`` sinks, slow
     - 3.561 to 3.702 ns
     - 3.251 to 3.451 ns
   * - top's own ``clk_core`` sinks, fast
     - 1.455 to 1.543 ns
     - 1.337 to 1.447 ns
   * - top middle against the partitions' middle, slow / fast
     - +297 / +84 ps
     - +38 / -37 ps
   * - trunk match at the ports, slow / fast
     - 45 / 14 ps
     - 11 / 7 ps
   * - ``test_clk`` spread in shift mode, slow / fast
     - 1.168 / 0.408 ns
     - 0.832 / 0.357 ns
   * - setup, partition / top (sign-off)
     - +1.149 / +1.020 ns
     - +1.190 / +0.933 ns
   * - hold, partition / top (sign-off)
     - +0.024 / +0.030 ns
     - +0.036 / +0.039 ns
   * - flat setup / hold (``check-flat``)
     - +1.019 / +0.031 ns
     - +0.932 / +0.041 ns
   * - flat drivers without parasitics
     - 261
     - 257
   * - gate enable, worst setup / hold
     - +2.649 / +0.978 ns
     - +3.789 / +0.779 ns
   * - static IR drop, partition / top
     - 0.076% / 0.077%
     - 0.076% / 0.105%
   * - partition utilization
     - 52.9%
     - 52.4%


Not checked
-----------

The kit's density rules are not run, since no metal fill is inserted. The
typical corner of the gate-enable check and of the clock figures is not
timed. The top's static IR drop rose from 0.077% to 0.105% (1.25 mV at
``rebuffer9406``, west edge of the column), within its 1% and not looked
into. The top's setup slack fell from +1.020 to +0.933 ns, and the cause was
not looked into. Every figure of this run is from
one build at one seed.
