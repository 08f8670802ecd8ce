Run 011: decap cells before detailed routing
============================================

Until this run neither level had decap cells, because the floorplan held
that they break the kit's Metal1 spacing rule M1.b (0.18 um). The partition
was first built with decap cells in the fill step to find the faulting
shapes. Both levels then got decap cells before detailed routing.

Decap in the fill step
----------------------

The partition was built again from the netlist of run 009 with
``sg13g2_decap_8`` and ``sg13g2_decap_4`` added to ``FILL_CELLS``, so that
the fill step after detailed routing places them. With the fill cells
listed first, the fill step used decap cells only in gaps of seven sites,
which no fill cell fits better (947 ``sg13g2_decap_8``). The fill step was
then run again on the same routed layout with ``sg13g2_decap_8
sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1``, which put 41,796
``sg13g2_decap_8`` and 4,034 ``sg13g2_decap_4`` into the gaps. The kit's
Metal1 rules (``run_drc.py --table=metal1``, deep mode) passed on both
streams::

  KLayout DRC run for tables 'metal1' completed in 121.27 seconds
  ✅ --- KLayout DRC Check Passed: No DRC violations detected in the layout. --- ✅

A flat space check of the merged Metal1 at 0.18 um on the second stream,
which is what M1.b tests, found no marker either.

The fault was therefore not reproduced, and the cause given in the
floorplan does not hold for this flow. The router draws no Metal1 wires,
since Metal2 is its lowest layer. Its only Metal1 are the landing pads of
the vias on cell pins (0.21 x 0.29 um), and all 100,400 of them in the
partition stay at least 0.13 um inside their cell. The decap cells keep
their own Metal1 0.13 um inside their edges, apart from the rails. The
nearest pair in the filled partition was 0.26 um apart, at 31 places, for
example the ``Via1_YY`` at (194.165, 609.84) um on the east pin of
``_33813_`` (``sg13g2_xor2_1``) beside a ``sg13g2_decap_4``. With the decap
cells placed before routing the nearest pair is again 0.26 um, at the same
pad.

Decap before detailed routing
-----------------------------

Both levels now place decap cells in the hook before detailed routing
(``PRE_DETAIL_ROUTE_TCL``), with OpenROAD commands and odb only. The amount
is ten times the capacitance of the clock nets, estimated from the global
routes. These switch in full every cycle, and if the decap alone delivered
one edge's charge the supply would dip by a tenth. ``sg13g2_decap_8`` holds
35.5 fF and ``sg13g2_decap_4`` 17.9 fF, both from an ngspice run of the
cells' transistor netlists with the kit's typical models at 1.2 V and
27 C. The amount is shared over bins of 42 sites by five rows in
proportion to the dynamic power of the cells in each bin at the flow's
default activities, busiest bin first, and a bin without room passes the
rest on to its neighbours. ``FILL_CELLS`` keeps the four fill cells.

OpenROAD's ``insert_decap``, guided by ``analyze_power_grid``, was tried on
the routed partition of run 009 first, with the same target. The static
drop it works from is below 1% everywhere (9.8 mV at most), and only 20%
of its cells landed in the densest quarter of 40 um bins, where an even
spread would put 25%.

.. list-table::
   :header-rows: 1

   * - placement of the decap cells
     - ``bb_band``
     - ``scafell_bb``
   * - clock nets, capacitance
     - 735, 28.9 pF
     - 1,210, 38.7 pF
   * - decap cells within 10 um of a clock tree cell
     - 31% (fill cells 15%)
     - 40% (fill cells 7%)
   * - decap cells within 20 um of a clock tree cell
     - 86% (fill cells 47%)
     - 86% (fill cells 21%)
   * - partition decap cells within 20 um of a pass engine register
     - 94% (fill cells 53%)
     - 

The first top layout stopped in the hook, because four decap cells began at
a placement blockage edge that is not on the site grid::

  [WARNING DPL-0006] Site aligned check failed (4).
  [ERROR DPL-0033] detailed placement checks failed during check placement.

The hook now snaps every gap to the sites of its row. The partition was
laid out again with the snapped hook, and its final DEF came out the same
as the one signed off below.

Sign-off
--------

The partition (``signoff run signoff/bb_band.toml --only drc,lvs``, then
``--only slack,electrical,ir``, on 4 threads)::

  PASS  lvs          11 of 11 items passed, 741 s
  PASS  drc          3 of 3 items passed, 1442 s
          note: density was not checked
  PASS  electrical   19 of 19 items passed, 96 s
  PASS  slack        36 of 36 items passed, 96 s
  PASS  ir           2 of 2 items passed, 365 s

The top (``signoff run signoff/scafell_bb.toml --only
slack,electrical,ir,lvs``) passed all but ``lvs``, whose only error is that
no passing partition run lay in this build folder's ``signoff/bb_band``
(the partition run above was written elsewhere)::

  PASS  electrical   19 of 19 items passed, 170 s
  PASS  slack        42 of 42 items passed, 174 s
  PASS  ir           2 of 2 items passed, 1065 s
  ERROR lvs          11 of 12 items passed, 1273 s
          error inside/bb_band: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

.. list-table::
   :header-rows: 1

   * - figure
     - run 009
     - decap in the fill step
     - run 011
   * - ``bb_band`` decap cells
     - 0
     - 45,830
     - 9,750 (6,745 and 3,005)
   * - ``bb_band`` decap area
     - 0
     - 560,120 um2
     - 107,476 um2
   * - ``bb_band`` decap capacitance
     - 0
     - 1,556 pF
     - 293 pF
   * - ``bb_band`` M1.b markers
     - 0
     - 0
     - 0
   * - ``bb_band`` DRC, main and extra rules
     - clean
     - Metal1 rules only, clean
     - clean
   * - ``bb_band`` LVS
     - pass
     - 
     - pass
   * - ``bb_band`` setup, hold slack, sign-off
     - +1.105, +0.005 ns
     - 
     - +1.110, +0.005 ns
   * - ``bb_band`` static IR drop
     - 0.07% (0.83 mV)
     - 
     - 0.08% (0.99 mV)
   * - ``scafell_bb`` decap cells
     - 0
     - 
     - 12,851 (9,102 and 3,749)
   * - ``scafell_bb`` decap area
     - 0
     - 
     - 142,811 um2
   * - ``scafell_bb`` decap capacitance
     - 0
     - 
     - 390 pF
   * - ``scafell_bb`` setup, hold slack, flow
     - +0.953, +0.183 ns
     - 
     - +1.040, +0.216 ns
   * - ``scafell_bb`` setup, hold slack, sign-off
     - +0.966, +0.156 ns
     - 
     - +0.981, +0.149 ns
   * - ``scafell_bb`` static IR drop
     - 0.08% (0.98 mV)
     - 
     - 0.10% (1.16 mV)
   * - ``scafell_bb`` DRC
     - clean, main and extra rules
     - 
     - not run
   * - ``scafell_bb`` LVS
     - pass
     - 
     - error, partition run not found

Decap cells count neither as placed cells nor in the utilization, which
stays at 52.98% in the partition. The top's repair after detailed routing
touched 93 cells this time, against 532 in run 009::

  [INFO FLW-0080] route repair: 93 cells added, resized or moved, 151 nets routed again
  [INFO FLW-0081] route repair: slew faults 4 to 0, load faults 0 to 0
  [INFO FLW-0082] route repair: worst hold slack -0.083 to 0.071 ns

Unchecked
---------

The top's DRC deck, about an hour, was not run, and its ``lvs`` stays open
until it is run again beside a passing partition run. The partition with
decap in the fill step was checked with the kit's Metal1 rules only, not
with the whole sign-off deck. The sign-off IR check is static, so the
figures above do not show what the decap does for the supply at a clock
edge. The decap values are those of the typical models, not of the slow
corner. ``gatesim``, ``power``, ``routing`` and the project's own checks
were not run on these layouts.
