Run 019: release 1.2
====================

Release 1.2 was built in three steps. ``make signoff`` on a clean checkout
of commit ``afb8ee2``, with an empty build folder, rebuilt release 1.1 (both
levels, the same DEF byte for byte as run 017's), built the ECO and ran the
sign-off of the partition and then of release 1.1's top and of the ECO side
by side. The partition and release 1.1's top passed, with the same figures
as in run 017. The ECO's sign-off failed one check::

  FAIL  electrical   13 of 19 items passed, 387 s
          fail fanout/func/slow_1p08V_125C: 6 pins over; worst _15090_/X 10 (at most 8), _15092_/X 9 (at most 8)

The ECO stage had stopped repairing once no slew or load fault and no hold
miss was left, and fanout was not among its tests (commit ``7a5ddcb`` adds
it). The ECO of ``7a5ddcb``, run on a copy of the same build, passed 28
checks of its sign-off, electrical among them, before a read of its layout
found the top without decap: the stage had removed the release's 11,626
decap cells with the fill (run 018). Commit ``65b920e`` keeps them, and its
ECO was run on a copy of the same build (``make eco-views``, the ECO's
whole sign-off with ``--record``, ``make checks-eco``). Between
``afb8ee2`` and ``65b920e`` only the ECO stage's script changed, so
``make signoff`` at ``65b920e`` gives the same partition and release 1.1
top as this run's build and the same steps in one run.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - release 1.1 from a clean checkout, both levels and the hand-off
       package (``make views``, ``afb8ee2``)
     - 18.8 min
     - DEF of both levels as run 017's, byte for byte
   * - ``signoff run signoff/bb_band.toml``
     - 35 min (DRC deck 35 min)
     - ``SIGNOFF PASS bb_band: 29 passed``
   * - ``signoff run signoff/scafell_bb.toml``, beside the ECO's
     - 67 min (DRC deck 66 min)
     - ``SIGNOFF PASS scafell_bb: 30 passed``
   * - the ECO from release 1.1's routed database (``make eco-views``,
       ``65b920e``)
     - 7.2 min (430 s)
     - 323 cells added, 27 removed, none moved or resized
   * - ``signoff run signoff/scafell_bb_eco.toml``
     - 62 min (3,715 s; DRC deck 62 min)
     - ``SIGNOFF PASS scafell_bb_eco: 31 passed``
   * - ``make checks-eco``
     - 15 min (925 s), started once the sign-off had written its parasitics
     - every check passes, the series-done sweep in all 62 runs

The ECO's 7.2 minutes split into the patch applied to a copy of the RTL,
model and testbench and the patched top synthesized (43 s), the patch of
the netlist and its proof (177 s, three rounds of the equivalence check),
the stage on the routed database (122 s), the flow's final report and
stream (32 s) and the hand-off views and package (56 s). The same steps
for release 1.1 from a clean checkout, both levels to the hand-off, took
18.8 minutes.

Verdicts
--------

The partition, in the run from ``afb8ee2``::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        36 of 36 items passed, 283 s
  PASS  gatesim      20 of 20 items passed, 764 s
  PASS  lvs          11 of 11 items passed, 874 s
  PASS  mutants      2 of 2 items passed, 1009 s
  PASS  drc          3 of 3 items passed, 2116 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS bb_band: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Release 1.1's top, in the same run, with the figures of run 017
(``runs/signoff.csv`` unchanged)::

  PASS  slack        42 of 42 items passed, 524 s
  PASS  lvs          11 of 11 items passed, 1898 s
  PASS  drc          3 of 3 items passed, 3986 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS scafell_bb: 30 passed; not applicable: frozen, rebuilt, faults, record

The ECO of ``65b920e``::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 178 s
  PASS  crossings    17 of 17 items passed, 206 s
  PASS  bench        18 of 18 items passed, 208 s
          note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
  PASS  electrical   19 of 19 items passed, 308 s
  PASS  slack        42 of 42 items passed, 319 s
  PASS  rtl          6 of 6 items passed, 329 s
  PASS  frozen       7 of 7 items passed, 339 s
          note: placement: frozen.except allows 27 changes
          note: clock_tree: frozen.except allows 50 changes
  PASS  gatesim      24 of 24 items passed, 849 s
  PASS  power        5 of 5 items passed, 1032 s
  PASS  ir           2 of 2 items passed, 1531 s
  PASS  lvs          11 of 11 items passed, 1824 s
  PASS  mutants      2 of 2 items passed, 1893 s
  PASS  drc          3 of 3 items passed, 3707 s
  PASS  goals        9 of 9 items passed, 0 s
  SIGNOFF PASS scafell_bb_eco: 31 passed; not applicable: rebuilt, faults, record

Its goals are the frozen die areas and the turnaround of the top's limits,
and the ECO's own: ``cells_added`` 323 (at most 400), cell area added
5,040 um2 net of the 27 removed cells (at most 6,000; 5,334 um2 added
before that), ``cell_area_um2`` 451,261 (at most 452,200),
``cells_moved`` 0, ``nets_rerouted`` 860 (at most 2,000) and
``power_mw`` 173.64 (at most 175.985). The draw of mutants put three in
the new logic and the bench caught all three; the four survivors are
release 1.1's (run 012). ``make checks-eco``::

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
  check-series-sweep PASS

``signoff lock`` passes (``LOCK PASS``). CI from a fresh clone with an
empty ``HOME`` passed at ``7a5ddcb`` in 906 s, with the ECO
configuration's lock, design and bench checks.

The ECO
-------

.. list-table:: Cells added by class, the top of release 1.2 against release 1.1
   :header-rows: 1

   * - class
     - cells
     - area um2
   * - registers (``sg13g2_sdfrbpq_1``, scan flops)
     - 43
     - 2,731
   * - logic copied from the new netlist
     - 207
     - 1,989
   * - leaf drivers of the new registers
     - 7
     - 134
   * - driver clones and isolation buffers
     - 49
     - 354
   * - repair buffers (fanout)
     - 14
     - 104
   * - hold buffers
     - 3
     - 22
   * - added
     - 323
     - 5,334
   * - removed (old logic of the changed endpoints)
     - 27
     - 293
   * - change of the top's cell area
     - +296
     - +5,040 (446,221 to 451,261 um2, ``make cell-classes``)

.. list-table:: The top, release 1.1 (run 017) and release 1.2 (run 019)
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - cells removed, resized, moved; nets rerouted (sign-off ``frozen``)
     - 
     - 27, 0, 0; 860
   * - setup, slow corner (sign-off)
     - +0.933 ns
     - +0.816 ns (``u_seq.dump_ptr[6]`` to ``u_seq.fetch_turn[0]``)
   * - hold, fast corner, both modes (sign-off)
     - +0.039 ns
     - +0.048 ns
   * - flat, both modes and corners, setup / hold
     - +0.932 / +0.041 ns
     - +0.816 / +0.050 ns
   * - regional gate enables, setup / hold
     - +3.789 / +0.779 ns
     - +3.758 / +0.780 ns
   * - clk_core insertion / skew, slow
     - 3.451 / 0.204 ns
     - 3.462 / 0.214 ns
   * - clk_core skew, fast
     - 0.128 ns
     - 0.128 ns
   * - hclk insertion / skew, slow (fast skew)
     - 1.129 / 0.053 ns
     - 1.160 / 0.083 ns (0.041 ns)
   * - the top's middle against the partitions', slow / fast
     - +38 / -37 ps
     - +43 / -33 ps
   * - trunk match at the partition ports, slow / fast
     - 11 / 7 ps
     - 11 / 7 ps
   * - ``test_clk`` spread in shift mode, slow
     - 0.832 ns
     - 0.843 ns
   * - full-load power (sign-off)
     - 173.40 mW
     - 173.64 mW
   * - idle standard-cell power, share of full load
     - 19.49 of 165.00 mW, 11.8%
     - 19.61 of 165.12 mW, 11.9%, 18,046 registers annotated
   * - static IR drop, top, worst rail (sign-off)
     - 0.105%
     - 0.105%
   * - top scan chains 16 to 19 (``make check-scan-scafell_bb``)
     - 1,490, 1,491, 125, 1,017
     - 1,490, 1,508, 125, 1,043
   * - hold and repair buffers at the top
     - 813 and 5,160
     - 816 and 5,174

The new ``hclk`` registers hang on four new leaves of the ``hclk`` tree,
whose skew rises from 0.053 to 0.083 ns, far inside 0.6 ns. The top's
worst setup slack falls from +0.933 to +0.816 ns. The worst path is an old
one whose source register, ``u_seq.dump_ptr[6]``, also drives new logic,
whose loads sit behind a clone and an isolation buffer (run 018).

Not checked or weak
-------------------

* Release 1.2 was not built in one ``make signoff`` of a single commit, as
  above.
* The kit's density rules are not run, as in release 1.1.
* The bench runs take 44 s against the design's 40 s (run 018).
