Run 026: release 1.5's top without blanket diodes at the partition outputs
==========================================================================

Run 025 signed off release 1.5's partition and every check of its top but
the top's cell area goal, 464,408 um2 against at most 460,200 um2. Of that
area, 8,034 um2 were 1,476 ``sg13g2_antennanp`` diodes. Before global
routing the top placed one beside every top-level gate that a partition
output drives (1,468 of them), because the partition's placed abstract
carries no antenna values. The top is routed with the LEF written from the
routed partition, though, and that LEF gives every pin its gate, diffusion
and connected metal areas (202 inputs with gate and diffusion areas, 365
outputs with diffusion areas). The router's antenna check therefore already
judged these nets, and found 115 faults at global routing with the diodes
in place.

``d41b76c`` drops the blanket diodes, so the antenna repair after global and
after detailed routing places protection only where the rule would break.
The clock trees and the placement are unchanged, since the change takes
effect just before global routing. Without the diodes, the check found 127
faults at global routing. The repair there and during detailed routing
mended them, and the faults that the detailed routes brought, with layer
jumps and 37 diodes in all. The diodes had also loaded the partition output
nets, so the setup repair at global routing now added 39 buffers in place
of 226.

Cells by class
--------------

From ``make cell-classes`` on the top of each run, cells (um2). The
partition is the same DEF in both runs.

.. list-table::
   :header-rows: 1

   * - class
     - run 025
     - run 026
   * - synthesis logic and remapped gates
     - 16,412 (378,300)
     - 16,412 (378,021)
   * - repair buffers
     - 5,218 (39,275)
     - 5,052 (37,166)
   * - hold buffers
     - 975 (11,701)
     - 961 (11,619)
   * - clock trees and trunk
     - 947 (13,237)
     - 947 (13,243)
   * - antenna diodes
     - 1,476 (8,034)
     - 37 (201)
   * - ties, scan and port buffers
     - 737 (5,913)
     - 734 (5,864)
   * - spares
     - 510 (7,947)
     - 510 (7,947)
   * - placed cells
     - 26,275 (464,408)
     - 24,653 (454,063)

Of the top's hold buffers, 620 cells (8,820 um2) drive the inputs of the
three memories in run 026, against 622 (8,834 um2) in run 025.

Antennas beyond sign-off's check
--------------------------------

Sign-off's antenna check sees a partition only by the antenna values of
its LEF, the values that the router's repair used. The merged GDS of each
run was therefore also read with a stricter copy of the kit's antenna
deck, made at run time outside the project, which credits a diode only at
the layers up to which it is already joined to the gate. The deck as
shipped credits it at every layer once any metal joins it. It found no fault in any of its 31 rules on run 025's GDS
(41 minutes) or on run 026's (38 minutes, 3.2 GB). On a small layout of
one ``sg13g2_inv_1`` whose input is joined by a Via1 to a 1 mm Metal2 wire,
it reported the cumulative ratio rule at Metal2 and each layer above, so it
does find such a fault. The stricter reading is not one of the project's
checks, and ``make signoff`` does not run it.

The run
-------

Run 026 was ``make signoff`` of a clean checkout of ``e5d08fb``, with an
empty build folder, from 21:58:50 to 23:40:31 UTC, and ended with exit 0.
The top's DEF is byte for byte that of the trial layout above, and of
the first start's build at ``d41b76c`` (below)::

  SIGNOFF PASS bb_band: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS scafell_bb: 30 passed; not applicable: frozen, rebuilt, faults, record

Every check of ``make checks`` passed. The mutant survivors of the top are
26, 29, 92 and 113, as in run 025.

.. list-table::
   :header-rows: 1

   * - figure
     - run 025
     - run 026
   * - the top's cell area (sign-off, goal at most 460,200 um2)
     - 464,408 um2
     - 454,063 um2
   * - the top without spares (``make cell-classes``)
     - 456,461 um2
     - 446,116 um2
   * - full-load power (sign-off, goal at most 175.985 mW)
     - 175.37 mW
     - 175.35 mW
   * - the top's setup and hold slack (sign-off)
     - +0.999 / +0.037 ns
     - +0.744 / +0.052 ns
   * - flat timing, setup / hold (``make check-flat``)
     - +0.999 / +0.029 ns
     - +0.744 / +0.009 ns
   * - clk_core skew, slow corner (``make check-clocks``)
     - 0.211 ns
     - 0.222 ns
   * - the top's clk_core centre against the partitions'
     - +5 ps slow, -34 ps fast
     - +22 ps slow, -29 ps fast
   * - clock slew at the registers, typical (sign-off)
     - 72.7 ps
     - 65.7 ps
   * - static IR drop, the top's worst rail (sign-off)
     - 0.133%
     - 0.132%
   * - idle share of standard-cell power
     - 11.9%
     - 11.9%

The clock trees have the same cells as in run 025, but two things moved
their arrivals. The ``clk_smp`` sinks arrive about 0.19 ns earlier at the
slow corner (3.235 to 3.425 ns at the top against 3.424 to 3.634 ns). The
1.5 mm wire from the ``clk_smp`` pin to the test clock multiplexer takes
the same route in both layouts, mostly on Metal5, but with other wires
beside it it has 0.176 pF in place of 0.275 pF at the slow corner (the
flow's extraction), so the multiplexer's delay falls from 0.553 to
0.406 ns. The setup repair at global routing also sized the first stage of
the top's ``clk_core`` tap chain from ``sg13g2_buf_2`` to ``sg13g2_buf_4``,
and the middle of the top's ``clk_core`` sinks now lies 22 ps after the
partitions' at the slow corner, against 5 ps.

The top's worst setup path now runs from ``u_seq.fetch_left[18]`` to
``u_seq.fetch_turn[0]`` (+0.744 ns). The worst flat hold slack,
+0.009 ns, is the shift-mode path at the fast corner from ``hresetn`` to
the first stage of ``u_band1``'s bus reset synchronizer, which run 025 gave
as +0.029 ns.

Two earlier starts of this run were stopped. The first ran from a checkout
outside the project's parent folder with ``HOME`` unset: sign-off found no
locked limits to compare, and the kit's layout extractor crashed as it
started (exit -11), so the partition's LVS could not run. With ``HOME``
set, the extractor starts normally. The second still held the pending row
for the top's cell area, which sign-off fails once nothing fails under it,
so the row was removed (``e5d08fb``) and the run started again.

What is weak
------------

The flat shift-mode hold slack of +0.009 ns on ``hresetn`` leaves little
room for a chip that drives the pin earlier than the constraints assume.
The wire from the ``clk_smp`` pin to the multiplexer has no shielding or
extra spacing, so the ``clk_smp`` arrivals move with the wires routed
beside it, by 0.19 ns between runs 025 and 026.
The top's antenna protection across partition edges now depends on the
router's check and on the antenna values in the partition's LEF. The
stricter deck found no fault, but it runs only by hand.
