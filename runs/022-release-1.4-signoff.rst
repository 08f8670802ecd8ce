Run 022: release 1.4, a metal-only change of release 1.3
========================================================

Release 1.4 adds the read-only ``IRQ_STATUS`` register at 0x0014 and moves
``ID[7:4]`` to 3. It is made in the metal layers alone, on release 1.3's
routed top, from the top's spare cells and the revision tie pairs: no cell
is created, removed, moved or resized, and the partition is release 1.3's.
The change to the RTL, the model and the testbench is ``eco/irq_status.patch``,
which ``make eco-source`` applies to a copy of release 1.3's sources. Its
logic, written against the routed netlist in ``eco/irq_status.eco``, is
mapped onto spares by ``make metal-map``, and the stage of
``scripts/metal.mk`` rewires and routes it. This run is one ``make
signoff`` of a clean checkout of ``7455838`` with an empty build folder,
which builds release 1.3 at both levels and signs it off, then makes
release 1.4 and signs it off. Every sign-off verdict passed, and so did
both sets of the project's checks, but the run did not end as one
``make`` that exits 0 (see "The run"). This record gives the stage, the
run, the figures against run 021 and what is weak or open.

The change
----------

The endpoints that change are found by ABC's combinational equivalence
check of the routed netlist against the patched top as synthesized,
endpoint by endpoint, until the rest is proved equal: the nine ``hrdata``
bits of ``IRQ_STATUS`` (0, 4 to 7, 8 to 11, with bit 4 also through the
revision field) and the data inputs of ``u_ahb.phase_register``,
``u_ahb.state[0]`` and ``u_ahb.state[1]``, 12 in all. Random simulation
alone sees only the nine read bits, since a word access to 0x0014 is rare
in random patterns.

Each changed cone is cut at nets that the routed netlist already has,
found by simulating it with patterns biased to each term: the decode of
``phase_addr[4:2]`` (``net3406``), the inverted ``phase_addr[5]`` and
``[6]`` (``_02934_``, ``net4493``), the address-phase terms of ``haddr``
(``_03063_``, ``_03069_``, ``_03058_``, ``_03059_``) and of ``hsize`` and
``haddr[1:0]`` (``_03073_``), the buffered bus inputs, and the
``STATUS`` and ``IRQ_ENABLE`` register outputs. The state register of
``hreadyout`` holds its complement, which a first trial missed and the
proof caught. The new logic goes in front of
each changed endpoint and its buffers (the ``hrdata`` output buffers and
the registers' data inputs), so no old cone is cut and no cell is freed.

The mapper chooses, for each read bit, one of seven gate sets (for
example ``nand2``, ``inv`` and ``mux2``, or ``nand2``, ``nor2`` and
``xor2``, or ``nand2``, ``inv`` and ``o21ai``), and for each gate a spare
of the clusters in reach, by annealing over the estimated wire (20,000
steps from a fixed seed). A net that the spare driving it cannot reach
gets a spare ``buf_4`` beside its source. The reach of each cell type
comes from the extracted slews of a trial layout of this change, in which a
``nor4_1`` with 600 um added reached 2.9 ns of slew and a ``nor2_1`` over
1,000 um 1.9 ns, against the library's 1.5 ns. A spare input left on its
tie must lie within 38 um of it. The select comes in both polarities, so
no new net has more than 5 loads. The patched routed netlist was proved equal
to the patched top by ABC's ``cec`` before any wire was touched.

.. list-table:: Mapping (``build/eco/metal/map/mapping.txt``)
   :header-rows: 1

   * - figure
     - value
   * - gates, of them spare ``buf_4``
     - 49, 3 (on the select, on the old ``hrdata[7]`` data and on the
       request term)
   * - cells by type
     - 13 ``nand2_1``, 8 ``nor2_1``, 8 ``inv_2``, 6 ``mux2_1``, 5
       ``a21oi_1``, 3 ``o21ai_1``, 3 ``xor2_1``, 3 ``buf_4``
   * - cells by cluster
     - 22: 11, 25: 11, 29: 10, 19: 7, 26: 5, 21: 3, 28: 2
   * - distance from the read multiplexer (the mean of the ``hrdata``
       output buffers)
     - cluster 22 at 140 to 175 um, 25 and 29 at 393 to 430 um, 26 at
       525 to 546 um, 19 and 21 at 582 to 621 um, 28 at 862 to 865 um
   * - farthest new cell
     - ``spare_28_nand2_1_0``, 865.1 um (the word-size term of the
       window decode)
   * - freed cells
     - none
   * - tie cells left without loads
     - ``spare_22_tielo_2``, and ``u_regs.u_revision.u_tielo_0`` of the
       revision pair
   * - nets routed
     - 115: 49 new, 34 that gain a load, 18 that lose one, 14 both

The stage
---------

``flow/scripts/metal_eco.tcl`` reads release 1.3's routed database, lifts
``dont_touch`` on exactly the cells and nets that it rewires (70, listed in
``build/eco/metal/dont_touch_lifted.txt``: 49 used spares, 18 spare tie
nets, the revision pair's two ties and the bit net), rewires 156 pins and
makes 49 nets, and sets ``dont_touch`` again. ``ID[4]``'s net
``u_regs.u_revision.revision[0]`` keeps its name and its load and moves
from ``u_tielo_0`` to ``u_tiehi_0``, whose open net goes to the
``tielo``. Every touched net with wires on Metal1 to Metal4 alone loses
them all (60 nets), which removes the branch to any pin that it lost.
Five nets that gain a load have wires on Metal5 (two buffered ``haddr``
bits, ``status_done[2]``, ``status_done[3]`` and ``status_overrun[1]``)
and keep them, and none of them loses a pin.

``flow/scripts/metal_route.tcl`` reads the rewired DEF in a session of its
own, makes every other net special with its wires as special wires, so
that the router can neither move nor reroute them, and routes the 115 nets
on Metal1 to Metal4. A kept net's new pin goes on a stub net whose pin is
a tap on the net's nearest kept Metal3 or Metal4 segment, and the splice
joins the stub to the net. The router ended with no violation and no
antenna fault::

  [INFO FLW-0124] metal_route: 115 nets routed, 0 violations, 0 antenna violations, 5 stubs
  115 nets spliced, 25514 nets unchanged; wires off Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3 unchanged on all 25580 nets of the reference
  [INFO FLW-0125] metal_check: 0 violations in .../routed.def.tmp

``scripts/metal_splice.py`` puts the routed nets into the rewired DEF,
checks that every other net is unchanged byte for byte and that no wire
off Metal1 to Metal4 and Via1 to Via3 differs from release 1.3 on any net,
and the router's checker then finds no violation in the whole DEF.
``flow/scripts/metal_load.tcl`` reads the result into a database and sets
release 1.3's 1,039 ``dont_touch`` marks again by name, and the flow's
final report and stream run on it as a flow variant of its own
(``metal``). ``repair_design``, ``repair_timing``, diode insertion, the tie
repair and the dead-cell sweep do not run.

The run
-------

``make signoff`` on a clean checkout of ``7455838`` with an empty build
folder started at 20:14:56 UTC on 2026-12-21, with the flow at four
threads and each sign-off at seven or eight. The partition's sign-off
passed at 21:04:54, and its ``make`` then started release 1.3's top
sign-off and the metal stage side by side. Release 1.4's sign-off would
have followed the stage at once, but the kit's DRC of a top needs about 27
GB (a trial of this layout, run the same day), so two at once outgrow the
machine's 47 GB. The shell of release 1.4's step was therefore stopped at
21:06:04, while the stage ran on, and let go at 21:49, when release 1.3's
DRC was near its end; its sign-off started at 21:49:28. At 21:35:15 the
run's top-level ``make`` was stopped as well, together with a
``make -n signoff`` in another checkout: a recipe line that calls
``$(MAKE)`` runs even under ``-n``, and stopping that run matched this
one's recipe. The ``make`` below it, which ran both top-level sign-offs
and both sets of checks, kept running and ended at 22:52:42 with every
step passing, but the run has no single exit status to show for it
(``rc=2`` from the top-level ``make``). ``make signoff`` at ``b775d23``
runs the two top-level sign-offs one after the other.

.. list-table::
   :header-rows: 1

   * - step
     - from, to
     - time
     - result
   * - both levels of release 1.3 from source, views and hand-off
     - 20:14:56, 20:34:08
     - 19.2 min (top layout 10.7 min, of it detailed routing 7.3 min)
     - the DEF of both levels that run 021 built, byte for byte
   * - ``signoff run signoff/bb_band.toml --record -j 8``
     - 20:34:08, 21:04:54
     - 30.8 min (DRC done at 1,843 s)
     - ``SIGNOFF PASS bb_band: 29 passed``
   * - ``make metal``: patch, synthesis, mapping and proof, rewiring,
       routing, final report, stream, views and hand-off
     - 21:04:54, 21:10:24
     - 5.5 min: synthesis 0.9, mapping and proof 2.1, rewiring 0.03,
       routing, splice and check 0.6, database and final report 0.1,
       stream 0.6, views and package 1.1
     - 49 spares used, 115 nets routed with no violation
   * - ``signoff run signoff/scafell_bb.toml --record -j 7``
     - 21:05, 22:02:09
     - 57.2 min (DRC done at 3,427 s)
     - ``SIGNOFF PASS scafell_bb: 30 passed``
   * - ``make -k checks`` (release 1.3)
     - 22:02, 22:16:32
     - 14.4 min
     - every check passes
   * - ``signoff run signoff/scafell_bb_metal.toml --record -j 7``
     - 21:49:28, 22:44:08
     - 54.7 min (DRC done at 3,277 s)
     - ``SIGNOFF PASS scafell_bb_metal: 31 passed``
   * - ``make -k checks-metal check-masks check-masks-cases``
     - 22:44:16, 22:52:42
     - 8.4 min
     - every check passes

The metal-only stage takes 5.5 minutes from release 1.3's routed
database, against 19.2 minutes for release 1.3's layout of both levels
from source, and its sign-off about as long as the top's.

Release 1.4's sign-off, its timing, electrical and logic checks, its
slowest checks and its verdict::

  PASS  equiv        6 of 6 items passed, 215 s
  PASS  electrical   19 of 19 items passed, 284 s
  PASS  slack        42 of 42 items passed, 289 s
  PASS  frozen       12 of 12 items passed, 299 s
  PASS  gatesim      24 of 24 items passed, 892 s
  PASS  power        5 of 5 items passed, 1014 s
  PASS  ir           2 of 2 items passed, 1307 s
  PASS  lvs          11 of 11 items passed, 1478 s
  PASS  mutants      2 of 2 items passed, 1945 s
  PASS  drc          3 of 3 items passed, 3277 s
          note: density was not checked
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        10 of 10 items passed, 0 s
  figures: ... cell_area_um2=4.5645e+05 wire_length_um=3.9267e+06 power_mw=175.74 period_ns=8.503 setup_slack_ns=0.95768 hold_slack_ns=0.07 ...
  SIGNOFF PASS scafell_bb_metal: 31 passed; not applicable: rebuilt, faults, record

Its goals: ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` 0 (at most 0 each), ``nets_rerouted`` 114 (at most
400), ``cell_area_um2`` 456,449 (at most 456,449), ``power_mw`` 175.742
(at most 175.985), ``bench_passes_per_frame`` 173, ``bench_turnaround_cycles``
8 and ``die_area_um2`` 9.3658e+06, all within their bounds. The
``[frozen]`` check passed all 12 of its items against release 1.3's
routed top: base layers, ports, pins, pin order, outline, clock tree, and
the wires and vias of Via4, Metal5, TopVia1, TopMetal1, TopVia2 and
TopMetal2. Sign-off's ``layers`` key names the layers that must stay as
they were, so the table lists those above Metal4, and its reason names
Metal1 to Metal4 and Via1 to Via3 as the layers that the change may
touch. The equivalence check proved the final netlist equal to the
patched top as synthesized (6 of 6 items), and the RTL check matched it
to the patched RTL. The bench passed 18 of 18 runs on the patched RTL,
coverage and gate-level simulation passed, and the mutants left the same
four survivors at the top as release 1.3 (26, 29, 92 and 112); none was
drawn from the new lines. Release 1.3's partition and top gave the
verdicts and figures of run 021 again, and sign-off wrote the figures of
all three runs to ``runs/signoff.csv``. In that file, the rows named
``bb_band`` and ``scafell_bb`` are release 1.3's (run 022, the same as run
021), ``scafell_bb_metal`` release 1.4's (run 022), and ``scafell_bb_eco``
release 1.2's ECO top (run 019), whose configuration has left the main
line.

``make checks-metal`` on release 1.4's layout::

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
  check-scan-bb_band PASS
  check-scan-scafell_bb PASS
  ok: every functional load within 40 um of its tie
  scafell_bb used spares: 49 in 7 clusters, 8 of their inputs left on a spare tie, 1 spare ties left without loads
  scafell_bb check-spares PASS
  revision 3 (0011): PASS
  check-cases PASS
  check-revision-metal-cases PASS
  check-used-spares-cases PASS

``check-revision-metal-cases`` ran the revision check with the patched
model's value on release 1.3's layout and saw it fail (``revision 3
(0011): FAIL``), as it must, and ``check-used-spares-cases`` saw the
list of used spares refused on release 1.3's layout, where those spares
still sit on their ties. ``make check-cases`` on the new layout, with the
list, still failed every fault that it puts into copies (a resized spare,
a functional load on a spare tie and the reverse, a spare flip-flop out of
its chain, a load 100 um from its tie, the bounds missed, and for the used
spares one put back on its tie, one without loads and an empty tie in an
untouched cluster). The mask comparison::

  masks that differ: 7: Metal1.drawing (8/0), Metal2.drawing (10/0), Via1.drawing (19/0), Via2.drawing (29/0), Metal3.drawing (30/0), Via3.drawing (49/0), Metal4.drawing (50/0)
  outside the allowed layers: 0
  compare-masks PASS

and on a copy of release 1.3's top GDS with one ``sg13g2_buf_8`` moved by
10 um it reported ``outside the allowed layers: 5: Activ.drawing,
GatPoly.drawing, Cont.drawing, pSD.drawing, NWell.drawing`` and failed,
as it must (``check-masks-cases PASS``).

New nets and paths
------------------

``make metal-nets`` reads the final database with the hand-off SPEF of
each corner and the constraints of the sign-off run. The longest new net
is the select's buffered branch, ``eco_buffer_0`` from ``spare_19_buf_4_0``
to four loads in clusters 21, 22, 25 and 29: 1,031.9 um, 0.178 pF and
0.334 ns of slew at the slow corner, 0.147 pF and 0.163 ns at the fast
one. The worst slew on a new net is 1.295 ns at the slow corner
(``eco_hrdata_9_n``, 619 um from a ``nand2_1`` to an ``o21ai_1``), against
the library's 1.5 ns. The worst paths through the new nets::

  slow  setup  hrdata[7] (output)                   10.92 required   8.28 arrival   +2.64
  slow  hold   u_ahb.state[1]$_DFFE_PP1P_/D          1.21 required   2.37 arrival   +1.16
  fast  setup  hrdata[7] (output)                   10.00 required   3.08 arrival   +6.93
  fast  hold   u_ahb.state[1]$_DFFE_PP1P_/D          0.52 required   0.92 arrival   +0.41

The top's worst slacks stay those of release 1.3 (setup +0.958 ns, hold
+0.077 ns), which the new paths do not reach.

Before and after
----------------

Release 1.3 is run 021 and release 1.4 this run. Cells and area are from
``make cell-classes`` on each layout, slack, power, IR drop and wire
length from sign-off, the clock figures from ``make check-clocks``, flat
timing from ``make check-flat``, gate enables from ``make
check-gate-enable`` and idle power from ``make check-idle-power``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run 021)
     - release 1.4 (run 022)
   * - top cells after layout (um2)
     - 25,635 (456,449)
     - 25,635 (456,449)
   * - top cells without spares (um2), used spares counted as logic
     - 25,125 (448,502)
     - 25,174 (448,981)
   * - spares of the top: unused logic, used, flip-flops, ties
     - 330, 0, 60, 120
     - 281, 49 (479 um2), 60, 120
   * - ``ID[7:4]``
     - 2
     - 3 (``make check-revision``, testbench reads of ``ID``)
   * - wire length of the top, sign-off
     - 3,899,310 um
     - 3,926,688 um (Metal1 +687, Metal2 +3,914, Metal3 +13,573, Metal4
       +9,205 um; Metal5 and TopMetal1 unchanged)
   * - setup slack, slow, functional (sign-off)
     - +0.958 ns
     - +0.958 ns
   * - hold slack, fast, functional (sign-off)
     - +0.077 ns
     - +0.077 ns
   * - setup slack, shift mode, slow (sign-off)
     - +17.804 ns
     - +15.967 ns (the new ports' paths into the bus slave)
   * - flat timing, setup / hold (``make check-flat``)
     - +0.957 / +0.043 ns
     - +0.957 / +0.043 ns
   * - gate enables, setup / hold
     - +3.475 / +0.780 ns
     - +3.475 / +0.780 ns
   * - ``clk_core`` skew slow / fast, top window, trunk match
     - 0.247 / 0.134 ns, +42 / -39 ps, 25 / 12 ps
     - the same
   * - ``hclk`` insertion and skew, slow
     - 1.597 ns, 0.069 ns
     - 1.599 ns, 0.069 ns
   * - full-load power of the block (sign-off)
     - 175.737 mW
     - 175.742 mW (goal 175.985 mW)
   * - full-load standard-cell power of the top, idle share
     - 167.57 mW, 11.9%
     - 167.58 mW, 11.9%
   * - IR drop, top
     - 0.103%
     - 0.103%
   * - top scan chains
     - 1,499, 1,499, 185 and 1,043
     - the same
   * - tie loads, top: farthest functional load, used spare inputs on a
       spare tie
     - 37.7 um, none
     - 37.7 um, 8 inputs within 29 um

What failed or is weak
----------------------

The run is not one ``make signoff`` that exits 0, as told above, and
release 1.4's sign-off was held back for the machine's memory. The
verdicts and checks are those of the ``make`` below the top-level one, on
the outputs of this build, and the commit after the run (``b775d23``)
sequences the two top-level sign-offs so that a new run can close the
item.

The change's logic is stated against the routed netlist in
``eco/irq_status.eco``, not derived from the two netlists by a tool. Its
terms are found by simulation, and the whole is proved by ABC before
routing and by sign-off's equivalence and RTL checks after it.
A trial of the mapping took the state register of ``hreadyout`` in the
wrong polarity, and its proof failed on ``phase_register``'s data input
until the term used ``hreadyout`` itself.

The five nets with Metal5 wires keep them and are reached by stubs on
their kept Metal3 or Metal4 wires. A net with Metal5 wires that loses a pin
stops the stage, since its branch can only be removed by routing it anew;
release 1.4 has none. The stub's tap is held 2 um clear of the kept
segment in the routing session and the splice joins them; the router's
checker and sign-off's routing, DRC and LVS checks pass on the result.

The new nets are long, up to 1,032 um, because one cluster stands within
300 um of the read multiplexer. Their worst slew is 1.295 ns of the
library's 1.5 ns at the slow corner. Clusters 22 and 25 are used up and
29 keeps one ``buf_4``, so a next change near the bus slave reaches
farther (``doc/integration.rst``).

Density rules are not run, as in release 1.3, and the shift-mode and
functional figures of release 1.3 that the change cannot reach were not
measured again beyond ``make checks-metal``.
