Run 015: release 1.0
====================

Release 1.0 was built and signed off in one ``make signoff`` from a clean
checkout of commit ``a4bbe83``, with an empty build folder. The run
synthesized both levels, laid them out to GDS, built the hand-off package,
ran the whole sign-off of the partition and then of the top (each with
``--record -j 8``) and then ``make checks``. The layouts are the same,
byte for byte in their DEF, as those of an earlier build of the same
commit, on which the checks were first tried.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - synthesis, layout of both levels, hand-off package (``make views``)
     - 7 min
     - both levels routed with no router violation
   * - ``signoff run signoff/bb_band.toml``
     - 29 min (DRC deck 29 min, running beside the rest)
     - ``SIGNOFF PASS bb_band: 29 passed``
   * - ``signoff run signoff/scafell_bb.toml``
     - 58 min (DRC deck 57 min)
     - ``SIGNOFF PASS scafell_bb: 30 passed``
   * - ``make checks``
     - 5 min
     - every check passes
   * - whole run
     - 98.5 min (5,912 s)
     - ``make signoff`` exit 0

Verdicts
--------

The partition::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        36 of 36 items passed, 344 s
  PASS  gatesim      20 of 20 items passed, 589 s
  PASS  lvs          11 of 11 items passed, 694 s
  PASS  ir           2 of 2 items passed, 740 s
  PASS  mutants      2 of 2 items passed, 925 s
  PASS  drc          3 of 3 items passed, 1737 s
          note: density was not checked
  PASS  goals        1 of 1 items passed, 0 s
  figures: ... synth_cells=24442 die_area_um2=1.4144e+06 ... setup_slack_ns=1.1489 hold_slack_ns=0.024384 ...
  SIGNOFF PASS bb_band: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        42 of 42 items passed, 192 s
          note: timed by the project's Liberty views as given, not flat: bb_band
  PASS  gatesim      22 of 22 items passed, 858 s
  PASS  power        5 of 5 items passed, 1018 s
  PASS  ir           2 of 2 items passed, 1360 s
  PASS  lvs          11 of 11 items passed, 1570 s
          note: black boxes, not checked inside: bb_band (passed in .../signoff/bb_band/report.json)
  PASS  mutants      2 of 2 items passed, 1632 s
  PASS  drc          3 of 3 items passed, 3411 s
          note: density was not checked
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  figures: ... synth_cells=17694 die_area_um2=9.3658e+06 ... power_mw=175.98 period_ns=8.503 setup_slack_ns=1.0197 hold_slack_ns=0.029658 ...
  SIGNOFF PASS scafell_bb: 30 passed; not applicable: frozen, rebuilt, faults, record

The checks, in the order that ``make checks`` runs them::

  check-scan-bb_band PASS
  check-scan-scafell_bb PASS
  COMMIT 254 commits, 79 elsewhere, 0 offsets of -4 to 10 missed
  check-commit-offsets PASS
  check-xprop PASS
  check-clocks PASS
  check-flat PASS
  check-gate-enable PASS
  check-area PASS
  check-idle-power PASS
  check-handoff PASS
  check-handoff-ports PASS
  make signoff exit 0 after 5912 s

The hand-off constraints read back in a fresh timer session, beside
sign-off's figures (ns)::

  level       mode   corner     setup  sign-off     hold  sign-off  tolerance
  bb_band     func   slow      +1.149    +1.149   +0.180    +0.180     3.0 ps
  bb_band     func   fast      +3.202    +3.202   +0.032    +0.032     3.1 ps
  bb_band     shift  fast     +21.880   +21.881   +0.025    +0.024     3.1 ps
  scafell_bb  func   slow      +1.020    +1.020   +0.174    +0.174    23.5 ps
  scafell_bb  func   fast      +3.729    +3.729   +0.038    +0.030    10.0 ps
  scafell_bb  shift  slow     +17.372   +17.258   +0.174    +0.174   119.2 ps
  scafell_bb  shift  fast     +20.917   +20.883   +0.067    +0.067    37.8 ps

The tolerance follows how far sign-off's reference register lies from the
clock's mean arrival (run 014). In shift mode at the top ``test_clk``
spreads over 1.17 ns across its 18,026 sinks at the slow corner, because
the top's sinks come late, so the tolerance there is wide and the setup
figure of the stand-alone file is 0.114 ns better than sign-off's.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 009
     - run 015
   * - partition setup / hold at sign-off
     - +1.105 / +0.005 ns
     - +1.149 / +0.024 ns
   * - top setup / hold at sign-off
     - +0.966 / +0.156 ns
     - +1.020 / +0.030 ns
   * - flat setup / hold (``make check-flat``)
     - +0.965 / +0.023 ns
     - +1.019 / +0.031 ns
   * - regional gate enable, worst setup / hold
     - +3.274 / +0.698 ns (run 013)
     - +2.649 / +0.978 ns
   * - partition cells after layout, cell area
     - 29,398, 456,782 um2
     - 29,230, 455,950 um2
   * - top cells after layout, cell area
     - 29,889, 494,043 um2
     - 26,581, 462,282 um2
   * - top hold buffers
     - 4,192, 45,883 um2
     - 2,073, 25,971 um2
   * - decap cells, partition / top
     - none
     - 9,750 / 12,851
   * - ``clk_core`` insertion and skew, slow corner
     - 3.430 / 0.183 ns
     - 3.702 / 0.456 ns
   * - trunk match at the partition ports, slow / fast
     - 17 / 12 ps
     - 45 / 14 ps
   * - idle power, share of full load
     - 10.9% (16,467 registers annotated)
     - 11.4% (18,003 of 18,003)
   * - static IR drop, partition / top
     - 0.07% / 0.08%
     - 0.076% / 0.077%
   * - die area goals, partition / top
     - not in the limits
     - 1,414,448 / 9,365,792 um2, met

Differences from run 009
------------------------

The flow's wire values now follow sign-off's extraction (run 010), so the
top's hold margin came down from 0.25 to 0.05 ns and its hold buffers
roughly halved. Decap cells are placed before detailed routing at both
levels (run 011). The testbench sweeps the code-state commit across the
turnaround (run 012). The views of both levels are timed on the hand-off
SPEF of their own corner, and the hand-off package holds stand-alone
constraints (run 014).

The top's clock tap is delayed by eight buffers, a number chosen on a
build without decap (run 010). On the final layouts the top's own
``clk_core`` sinks arrive at 3.561 to 3.702 ns and the partitions' at 3.246
to 3.422 ns at the slow corner, so the top now comes late where it came
early in run 009. The skew (0.456 ns) meets its target of 0.6 ns. The
late clock of the top's memories makes their data pins need hold buffers
on the paths from the partitions: 1,001 buffers were added at global
routing, against 198 on the build without decap. Most sit on the partitions'
``dump_data`` nets into the dump memories and on the context table's data
and mask pins. Six stages would centre the top on the partitions; that
layout was not made.

The partition's worst hold at sign-off (+0.024 ns, shift mode, fast
corner) is the output port ``fe_cfg_ack``, whose budget counts from the
mean ``test_clk`` arrival, as in run 013. The top's (+0.030 ns, functional
mode, fast corner) is the input port ``scan_in[3]`` into ``u_band0``, whose
budget counts from the mean ``clk_smp`` arrival. Both are port budgets with
no register on the other side at that level, and flat timing of the whole
block has +0.031 ns at its worst.

Cells by class
--------------

``make cell-classes`` on the layouts of this run, count and area in um2:

.. list-table::
   :header-rows: 1

   * - class
     - ``bb_band``
     - ``scafell_bb``
   * - synthesis logic
     - 23,000 (406,429)
     - 16,211 (370,415)
   * - repair buffers
     - 2,731 (18,443)
     - 4,867 (35,869)
   * - hold buffers
     - 424 (5,059)
     - 2,073 (25,971)
   * - clock tree
     - 799 (10,395)
     - 819 (13,294)
   * - clock trunk
     - 0
     - 26 (461)
   * - antenna diodes
     - 567 (3,086)
     - 1,477 (8,040)
   * - tie cells
     - 1,097 (7,962)
     - 962 (6,982)
   * - scan and port buffers
     - 565 (4,119)
     - 146 (1,250)
   * - remapped gates
     - 47 (457)
     - 0
   * - placed cells
     - 29,230 (455,950)
     - 26,581 (462,282)

Not checked
-----------

The kit's density rules are not run, since no metal fill is inserted. The
top's DRC deck with decap cells ran for the first time in this run. The
typical corner of the gate-enable check is not timed.
