Scafell-BB floorplan
====================

Scafell-BB is built in two levels. The partition ``bb_band`` is placed and
routed once and placed four times in the top ``scafell_bb`` as a hardened
block. The top holds its own logic and three 512x64 memories in a column
between the partitions. Both levels use the IHP SG13G2 core rows (site
0.48 x 3.78 um) and the slow corner (1.08 V, 125 C) for timing. Tool
versions and the commands behind each step are described in
``tools/README.rst``.

Partition
---------

Outline
~~~~~~~

The partition is 1,384 x 1,022 um, which is the footprint that the top
reserves for each copy. The core is inset by 16 sites and two rows, so it
spans 7.68 to 1,376.16 um in x and 7.56 to 1,013.04 um in y (1,368.48 x
1,005.48 um, 266 rows). The size is derived under Budgets. No supply ring is
drawn, because the supplies leave the partition as TopMetal1 pins and the
top joins them from TopMetal2.

.. list-table:: Partition macros
   :header-rows: 1

   * - macro
     - cell
     - size (um)
     - lower left (um)
     - orientation
   * - low buffer half
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - 10, 10
     - MX
   * - high buffer half
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - 10, 875.03
     - R0
   * - code memory
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 416.64 x 191.34
     - 753.06, 10
     - MX

The SRAM pins lie on the bottom edge of each macro. The two macros on the
south edge are mirrored (MX) and the one on the north edge is not, so all
pins face the core. The macros are found by their cell name, and the two
buffer halves are told apart by the ``_lo`` and ``_hi`` in their instance
names. Every macro has a 20 um halo, and the rows inside it are cut. The
channel between the low buffer half and the code memory is 40 um wide, which
is two halos. The 206 um strip east of the code memory holds the dump
register and the port flops.

The engine reads the buffer every cycle, so its correlator settles between
the two buffer halves at the west. The front end writes one word every 64
sample clocks and is left where the placer puts it, just north of the code
memory at about x = 815 um. The shadow, dump and settings registers lie
within 250 um of the east edge.

Pins
~~~~

Every port is on the east edge, which faces the top's central column in all
four orientations. The pins are on Metal3 at a pitch of 1.26 um (three
tracks), in groups 12.6 um apart, in the order below from south to north.
The run ends 56 um below the north edge, so the dump group ends nearest the
middle of the top, where the sequencer and the dump memories are.

.. list-table:: Partition pin groups, south to north
   :header-rows: 1

   * - group
     - ports
     - pins
   * - clocks and resets
     - ``clk_core``, ``clk_smp``, ``rst_core_n``, ``rst_smp_n``, ``hresetn``
     - 5
   * - scan
     - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 10
   * - ADC and frame
     - ``adc_data``, ``frame_mark``, ``frame_half``
     - 18
   * - front-end settings
     - ``fe_cfg_*``
     - 46
   * - code
     - ``code_family``, ``code_length``, ``code_req`` to ``code_rdata``
     - 91
   * - region, pass, context and write-back
     - ``region_en``, ``pass_*``, ``ctx_*``, ``ctxw_*``
     - 139
   * - dump
     - ``dump_valid``, ``dump_ready``, ``dump_data``
     - 258

The 567 pins take 714 um and the six gaps 76 um, so the pins run from
y = 177.66 um to y = 966.42 um.

Power grid
~~~~~~~~~~

.. list-table:: Partition power grid
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - Metal1
     - rails on the cell rows
     - 0.44
     - 3.78
   * - Metal5
     - straps over each SRAM, across its Metal4 supply pins
     - 2.2
     - 20
   * - TopMetal1
     - straps over the whole partition, also the supply pins
     - 2.2
     - 75.6

The SRAM pins ``VDD!`` and ``VDDARRAY!`` are joined to ``VDD`` and ``VSS!``
to ``VSS``. The stock grid does not reach them, so a macro grid on each SRAM
puts vias from Metal4 to Metal5 and from Metal5 to TopMetal1. Signals are
routed on Metal2 to Metal5, and Metal1 carries only cell pins and rails.

Top
---

Outline
~~~~~~~

The die is 4,328 x 2,164 um, a 2:1 rectangle. The core is inset as in the
partition and spans 7.68 to 4,320 um in x and 7.56 to 2,154.6 um in y. Each
partition copy is placed with its east edge towards the column.

.. list-table:: Top macros
   :header-rows: 1

   * - instance
     - lower left (um)
     - orientation
     - place
   * - ``u_band0``
     - 40, 40
     - R0
     - southwest
   * - ``u_band1``
     - 40, 1,102
     - MX
     - northwest
   * - ``u_band2``
     - 2,904, 40
     - MY
     - southeast
   * - ``u_band3``
     - 2,904, 1,102
     - R180
     - northeast
   * - ``u_ctx_table``
     - 1,772.10, 1,197
     - R0
     - column, above the sequencer
   * - ``u_dump_lo``
     - 1,772.10, 777
     - MX
     - column, below the sequencer
   * - ``u_dump_hi``
     - 1,772.10, 457
     - MX
     - column, below ``u_dump_lo``

The central column runs from x = 1,464 to 2,864 um and holds all top logic.
The partitions leave 40 um channels to the column, to each other (y = 1,062
to 1,102 um) and to the die edge. Hard placement blockages cover everything
outside x = 1,444 to 2,884 um, so no cell lands in the channels. The
partition places follow from the size of the partition master, and the
memories are placed by their height above or below the middle channel. The
three memories (784.48 x 191.34 um each) are centred in the column, with
about 308 um of logic and wiring on each side. The context table faces down
and the dump pair faces up, so the sequencer sits in the 189 um between
``u_dump_lo`` and ``u_ctx_table`` (y = 988 to 1,177 um, inside the halos)
and in the side strips. ``u_dump_hi`` stands 128.66 um below ``u_dump_lo``,
which leaves 88.66 um of rows between the two halos for the drivers and
registers at its pins. The AHB slave, bridge and registers use the column
north of y = 1,408 um. The frame timer, ADC capture, clock muxes, reset
synchronizers and scan logic use the column south of y = 437 um.

The column is 1,400 um wide because the partition pins, which run along
790 um of each inner edge, and the logic south of the dump pair need more
than 1,800 wires past the memory stack. With an 820 um column only the
58 um strips beside the memories carried them, and global routing could not
finish (``runs/005-top-column-width.rst``). From each partition edge to the
memories there are now 348 um, about 720 tracks on each of Metal2 and
Metal4.

Pins
~~~~

.. list-table:: Top pins
   :header-rows: 1

   * - ports
     - edge
     - span (um)
     - layer
   * - ``clk_core``, ``rst_core_n``
     - south, west end
     - x = 60 to 80
     - Metal2
   * - ``clk_smp``, ``rst_smp_n``, ``adc_data``
     - west, south half
     - y = 60 to 160
     - Metal3
   * - ``hclk``, ``hresetn``, AHB ports, ``irq``
     - north
     - x = 1,484 to 2,844
     - Metal2
   * - ``test_clk``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - x = 1,484 to 2,844
     - Metal2

The core and sample clock pins are far from the column, so their wires run
along the south and west channels for about 1.4 mm.

Power grid
~~~~~~~~~~

Signals are routed on Metal2 to TopMetal1. TopMetal2 carries the supplies
over the whole die in 5 um straps at a pitch of 75.6 um, and its straps are
the supply pins. TopMetal1 straps (2.2 um, pitch 75.6 um) feed the column,
and the SRAMs have the same Metal5 macro grid as in the partition. Each
partition is joined by a macro grid that holds only vias from TopMetal2 down
to its TopMetal1 supply pins.

Until the partition is routed the top reads an abstract of the placed
partition, a LEF and one Liberty view for each corner. Each view is written
in a session that has only that corner loaded, with the port driving cells
removed, so that the fast view keeps its own clock-to-output. The routed top
reads views written from the routed partition with its extracted parasitics
(``build/bb_band/views``). These are written from the functional
constraints with ``scan_en`` released, so that each scan port is timed on
the clock of its own chain. The flow constraints put ``test_clk`` on both
clock ports, and views written from them tied ``scan_in[3]`` to ``clk_core``
and gave ``clk_core`` a minimum period of 10.36 ns.

Clocking
--------

Every functional clock enters at its pin and passes a ``bb_clock_mux`` that
selects ``test_clk`` when ``scan_mode`` is 1. The partitions receive the
muxed ``clk_core`` and ``clk_smp`` and raw resets. Inside each partition
``u_region_gate`` (a scan-enabled ``sg13g2_slgcp_1``) gates ``clk_core`` for
the engine, with ``scan_en`` on its SCE pin. Synthesis may add more latch
gates of the same cell where they save area and power, and found none worth
adding at the top.

Clock trees
~~~~~~~~~~~

The clock trees are built after placement. Liberty limits the fanout to 8,
which also binds the trees, so leaf clusters hold at most 8 sinks. The tree
builder is given a sink cluster size of 8, a distance of 160 um between
buffers (at least 40 rows) and a skew bound of 150 ps. Without the bound it
spends skew on data paths, which the port budgets do not allow for.

The top's trees aim at a slew of 120 ps at their registers, where sign-off
allows 150 ps at the typical corner. At the libraries' own aim of 84 ps the
``clk_core`` tree's leaves came out as ``sg13g2_inv_8``, whose input
capacitance doubled the charge that the levels above them switch, and the
top missed its power goal. The partitions' trees keep the libraries' aim.

In the partition ``u_region_gate`` is placed beside the ``clk_core`` pin
after global placement, so that the gated tree starts at the port and every
engine register hangs on one balanced tree behind the gate. Only the two
stages of ``u_rst_core`` are clocked ahead of the gate. ``clk_smp`` has its
own tree.

.. list-table:: Partition clock trees, slow corner, no derate
   :header-rows: 1

   * - clock
     - buffers
     - latency (ns)
     - skew of the tree (ps)
   * - ``clk_core``, gated and free
     - 622
     - 1.42 to 1.56
     - 137
   * - ``clk_smp``
     - 108
     - 0.93 to 1.01
     - 78

At the top, ``clk_core`` runs on a trunk that is placed by script before the
tree builder runs. The mux ``u_mux_core`` stands at the southwest corner of
the column, where the pin wire from x = 65 um arrives along the south
channel. Two ``sg13g2_buf_8`` carry the clock up the west edge of the column
to a ``sg13g2_buf_16`` at the branch point, midway between the four
partition clock pins (x = 2,164 um, y = 1,081 um). From there four matched
branches run to the partitions. The branch point drives one
``sg13g2_buf_8`` at each column edge, level with it, and each of these
drives two branches along the edge, with one ``sg13g2_buf_8`` halfway to
the partition pin and one beside the pin, 21 um inside the column. The
branches are mirror images of each other, so their delays match without
tuning. The trunk cells are ``dont_touch``, so
that repair neither sizes nor removes them.

A fifth buffer beside the branch point drives ``clk_core_top``, on which
the tree builder makes the tree of the top's own ``clk_core`` registers and
memories. A chain of buffers between the branch point and that buffer
delays the tap by the partitions' own latency behind their ports, less the
top's tree. Its length, its stage sizes and the size of the fifth buffer
are derived in the flow from the routed partition views, at the tree and
again on the extracted wires after routing (``doc/trunk.rst``). ``clk_smp`` (from the west pin through
``u_mux_smp``) and ``hclk`` (from the north pin through ``u_mux_hclk``, at
the north end of the column) get trees of their own from their mux outputs.
The tree builder is told exactly these three nets, so it leaves the trunk as
it is.

The top's spare flip-flops hang on the ``clk_smp`` tree. Their clusters
stand up to 670 um from the nearest ``clk_core`` register, and on
``clk_core`` they stretched the top's tree to 0.300 ns of skew and put its
sinks 67 ps early against the partitions' at the fast corner (run 020,
trial 6). On ``hclk`` (run 020) the tree reached 2.43 ns of insertion delay
(bound 2.7 ns) and 0.31 ns of skew at the slow corner, and the larger skew
cost 589 hold buffers, which took the top over its cell area and power
goals. On ``clk_smp``, whose tree at the top is small, the tree reaches
3.296 ns of insertion delay (bound 4.6 ns) with 0.290 ns of skew (bound
0.6 ns) at the slow corner, ``clk_core`` keeps 0.247 ns of skew and its
window (+42 and -39 ps), and the top has 456,449 um2 of cells (run 021).

.. list-table:: Top clock latencies after routing, slow corner, no derate
   :header-rows: 1

   * - clock
     - to the partition pins (ns)
     - latest top register (ns)
   * - ``clk_core``
     - 1.48 to 1.52
     - 2.60
   * - ``clk_smp``
     - 1.60 to 1.63
     - 2.74
   * - ``hclk``
     - none
     - 1.10

The four branches reach their partition pins within 50 ps of each other at
the slow corner and 20 ps at the fast one. The trunk must keep them within
150 ps.

In test mode every tree carries ``test_clk``, and the ``hclk`` tree alone
would see it about 1.2 ns before the others, which would need some 4,000
hold cells on the paths between them. The test clock therefore reaches
``u_mux_hclk`` through four ``sg13g2_buf_2`` spread evenly along the west
strip (527 um apart). In test mode the registers on port paths then see the
clock within 0.48 ns of their mean arrival at the slow corner. The chain
does not affect the functional ``hclk``.

Scan
~~~~

After the floorplan, every flip-flop is swapped for its scan twin of the
``sg13g2_sdfrbpq`` and ``sg13g2_sdfrbp`` families and its SCE pin is tied to
``scan_en``. The SCE pin of every latch gate is tied to ``scan_en`` too.
Until the chains are stitched, each SCD pin holds its own flop's output, so
shift mode keeps every register.

The chains are stitched after global placement, once the registers have
places. Each scan flop is sorted by the functional clock port that its
clock traces back to, through buffers, the latch gate and the clock mux
(input ``A0``). Synchronizer stages (``bb_sync`` and ``bb_reset_sync``
instances) lead the first chain of their clock, each synchronizer in stage
order, so that a first stage feeds only its own second stage and no chain
ends on one. The remaining flops follow in stripes of eight rows, run
alternately from east to west and back. Spare flip-flops then join their
clock's order where each lengthens the path the least, since a cluster can
stand far from the registers of its clock. The partition's spare
flip-flops take the clock of the nearest register, and the top's take
``clk_smp`` (see "Clock trees"). Each clock's order is cut into
chains of equal length. Each scan input gets a ``sg13g2_buf_2`` beside its
pin, and the buffer that ties each scan output low in the netlist is moved
to the end of its chain.

.. list-table:: Scan chains (run 021)
   :header-rows: 1

   * - level
     - ports
     - clock
     - flops each
     - spare flops in them
     - leading synchronizer stages
   * - ``bb_band``
     - ``scan_in[2:0]``, ``scan_out[2:0]``
     - ``clk_core``
     - 1,062
     - 30
     - 2
   * - ``bb_band``
     - ``scan_in[3]``, ``scan_out[3]``
     - ``clk_smp``
     - 320
     - 6
     - 7
   * - ``scafell_bb``
     - ``scan_in[17:16]``, ``scan_out[17:16]``
     - ``clk_core``
     - 1,499
     - 0
     - 16
   * - ``scafell_bb``
     - ``scan_in[18]``, ``scan_out[18]``
     - ``clk_smp``
     - 185
     - 60
     - 6
   * - ``scafell_bb``
     - ``scan_in[19]``, ``scan_out[19]``
     - ``hclk``
     - 1,043
     - 0
     - 45

``scan_en`` is buffered by placement repair like any high-fanout net, to at
most 8 loads per buffer.

Routing
-------

Both levels route signals from Metal2 upwards, the partition to Metal5 and
the top to TopMetal1. The tracks are the cell grid pitches of 0.48 um and
0.42 um. Global routing takes off 65% of the Metal2 capacity, 50% of Metal3
and 15% above. These adjustments are set just before global routing, so that
placement does not read them.

The partition puts an ``sg13g2_antennanp`` diode beside the first gate
behind each input and beside the driver of each output before global
routing (567 diodes), since the chip that receives it sees only its LEF.
The top is routed with the LEF written from the routed partition, which
gives every pin its gate, diffusion and connected metal areas, so the nets
that cross a partition edge need no diodes placed ahead of routing: the
antenna repair after global and after detailed routing judges them like
any other net (37 diodes at the top in run 026).

Decap cells are placed after global routing and before detailed routing, so
that the router sees their Metal1. The amount is ten times the capacitance
that the clock trees switch every cycle, as estimated from the global
routes. If the decap alone delivered the charge of one clock edge, the
supply would dip by a tenth. The clock nets have 28.9 pF in the partition
and 38.7 pF in the top, which gives targets of 289 pF and 387 pF.
``sg13g2_decap_8`` holds 35.5 fF and ``sg13g2_decap_4`` 17.9 fF (at 1.2 V
and 27 C, from the kit's transistor models). The amount is shared over bins
of 42 sites by five rows in proportion to the dynamic power that the cells
of each bin draw at the flow's default activities. A bin without enough free
sites passes the rest to its neighbours. The clock buffers and the registers
draw most of that power, so 86% of the partition's decap cells lie within 20
um of a clock tree cell, against 47% of the fill cells.

Fill cells (``sg13g2_fill_1`` to ``sg13g2_fill_8``) take the remaining sites
after detailed routing. The fill step is given no decap cells, because it
would put them into every gap, whatever the cells beside it draw (45,830 in
the partition). The kit's rule M1.b (0.18 um between Metal1 shapes) did not
fail on that layout either. The router draws Metal1 only as via pads on cell
pins and keeps them at least 0.13 um inside the cell. The decap cells keep
theirs 0.13 um inside their own edges, so the nearest pair was 0.26 um
apart. The stream is written by KLayout from the final DEF, with the SRAM
layouts and, at the top, the routed partition merged in.

.. list-table:: Routing results, run 015
   :header-rows: 1

   * - figure
     - ``bb_band``
     - ``scafell_bb``
   * - global route overflow at the end
     - 0
     - 97
   * - detailed route violations
     - 0
     - 0
   * - antenna violations
     - 0
     - 0
   * - worst setup slack, the flow's extraction, slow corner
     - +1.136 ns
     - +1.024 ns
   * - worst hold slack, the flow's extraction, both corners
     - +0.071 ns
     - +0.073 ns
   * - cells without fill and decap, and their area
     - 29,230, 455,950 um2
     - 26,581, 462,282 um2
   * - utilization of the core (cells and macros)
     - 52.9%
     - 71.0%
   * - decap cells, their area and capacitance
     - 9,750, 107,476 um2, 293 pF
     - 12,851, 142,811 um2, 390 pF

The top's remaining global overflow lies in the column, at most 99% of
what detailed routing can fill, and detailed routing clears it.

The estimates that the flow repairs on come from wire values fitted to
sign-off's extraction (``flow/scripts/layer_rc.tcl``, run 010). Both
corners take the typical values, because the estimate at global routing
turns to a longer route model as soon as the corners differ, and the
margins cover the corners' 12% of capacitance. The partition repairs hold
with 0.09 ns, since the estimate reads hold at the fast corner up to
0.082 ns over sign-off at the SRAM pins and the partition is not repaired
after routing. The top repairs hold with 0.05 ns and slew with 30%, which
cover 99 of 100 endpoints and pins, and leaves the rest to a repair on the
routed layout.

Long nets still grow in detailed routing, after the last of these repairs,
so the top repairs once more on the extracted wires of the routed layout,
scaled for each corner as sign-off scales its extraction. The design repair
keeps 7% of the slew and load limits in hand, and a hold repair pads to
0.03 ns with the tester's inputs held to an edge 0.2 ns earlier and its
outputs to one 0.2 ns later than the flow constraints give. Sign-off picks
the reference register of the port delays at each corner on its own, and
at the fast corner its ``test_clk`` reference arrives about 0.19 ns before
the one that the flow picks for both corners together. Only new and
resized cells are legalized, the wires of every net on a changed cell are
removed, and those nets are routed again, globally and then in detail.

Budgets
-------

Area
~~~~

The partition utilization is the area of the standard cells and macros over
the core, and it must be 53% after routing. The partition routed on the
earlier 1,360 x 870 um outline had 457,648 um2 of cells (fill excluded) and
272,254 um2 of macros, together 729,902 um2, which needs a core of
1,377,174 um2.

The top places the four copies around a central column of 1,400 um, with
40 um channels between partitions and column and 40 um edges, so a partition
of width W and height H gives a die of (2W + 1,560) x (2H + 120) um. A 2:1
die therefore needs W = 2H - 660. The core is inset by 16 sites (7.68 um) at
the west and two rows (7.56 um) at the south, and ends on the last whole
site and row at least as far inside the east and north edges. The height
whose core comes nearest to the needed area is H = 1,022 um.

.. list-table:: Outline derivation
   :header-rows: 1

   * - item
     - value
   * - cells and macros after routing
     - 729,902 um2
   * - core needed at 53%
     - 1,377,174 um2
   * - partition outline
     - 1,384 x 1,022 um
   * - partition core
     - 1,368.48 x 1,005.48 um (1,375,979 um2, 266 rows)
   * - utilization expected
     - 53.05%
   * - die
     - 4,328 x 2,164 um

The routed partition on this outline has 457,140 um2 of cells, which gives
53.01%. Because the die stays 2:1, each further row of height (3.78 um)
also brings 7.56 um of width and moves the utilization by about 0.5 points.

The free rows of the partition are what is left of the core after the
macros and their halos (1,044,414 um2). The placed cells fill 42.2% of
them. Placement must not exceed 60% of the free rows at either level.

Spare cells
~~~~~~~~~~~

Both levels carry clusters of spare cells for later metal-only changes.
A cluster holds two ``sg13g2_inv_2``, two ``sg13g2_nand2_1``, two
``sg13g2_nor2_1``, one each of ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``,
``sg13g2_mux2_1``, ``sg13g2_xor2_1`` and ``sg13g2_buf_4``, two
``sg13g2_sdfrbpq_1``, and its own ties: the 22 logic inputs and the two
flip-flop data inputs take three ``sg13g2_tielo`` at the library's fanout of
8, and the two reset inputs one ``sg13g2_tiehi``. These 17 cells take
264.9 um2 in two rows, 37.44 um wide and 7.56 um tall together (the
flip-flops and two ties in the lower row, the logic and two ties in the
upper).

``flow/scripts/spares.tcl`` places them after global placement. Each
functional standard cell must lie within 250 um (Manhattan) of a cluster's
centre in the partition and within 300 um at the top. The cells that join
after global placement (port and scan buffers, repair and hold buffers, the
clock tree, the tie-reach step's ties) stand wherever the rows have room,
so the clusters must reach the free rows themselves and not only the cells
that global placement left. The script therefore takes points every 5 um
over the core outside the macros with their halos and the hard blockages
(the top's channels), and the pin of every signal port.

In the coordinates p = x + y and q = x - y a Manhattan radius r is a
square of side 2r, so squares of a grid tile the plane. In x and y their
centres form a staggered grid, with rows one radius apart and sites two
radii apart along a row, shifted by one radius from row to row. The grid's
radius is the bound less a margin, which covers the legalization of the
clusters and the 5 um between points. The margin is 20 um first and falls
to 15, 10 and 5 um while the clusters would pass the area bound.

Each of 144 phases of the grid is scored by its squares that hold points,
and a square whose points no legal place reaches at once counts twice. A
cluster may not stand in a macro's halo, in the partition's port strip of
40 um or beyond the core. The four best phases are completed and the one
with the fewest clusters is kept. In each square the cluster stands in the
middle of the square's points, or on the nearest legal place that still
reaches them all. A point that is then out of reach gets a cluster where
it reaches the most such points. Finally a cluster that no point needs is
removed, and two clusters merge where one place reaches every point that
depended on them.

.. list-table:: Spare grid (run 021)
   :header-rows: 1

   * - figure
     - ``bb_band``
     - ``scafell_bb``
   * - margin and grid radius
     - 20 um, 230 um
     - 15 um, 285 um
   * - clusters (plan: about 22 and 30)
     - 18
     - 30
   * - spare cells and area (bound 6,000 and 8,000 um2)
     - 306 cells, 4,768 um2
     - 510 cells, 7,947 um2
   * - farthest functional cell from a cluster centre, routed (bound 250
       and 300 um)
     - 234.4 um
     - 287.7 um
   * - utilization with spares, routed (bound 53%)
     - 52.82% (52.47% without)
     - not judged

At the top, the 20 um margin needs 32 clusters, over the area bound, so the
grid takes the 15 um margin and 30 clusters over the column of
1,440 x 2,149 um less the three memories and their halos. Without the phase
scoring, up to seven squares of the best phase had their only legal place
inside a memory's halo or past the column's edge, and 31 to 34 clusters
were needed at every margin (run 020, trials 3 to 5).
The partition has fewer clusters than planned, because its four memories
take a large share of the core and the grid needs to reach only the free
rows.

Timing
~~~~~~

At the slow corner ``clk_core`` has 8.503 ns. The setup uncertainty of
0.256 ns (3%) and late derates of 5% on cells and nets come from the
constraints. An SRAM read takes 5.3 to 6.5 ns, so the read data is caught in
a register at the macro pins with no logic before it. The partition's
core-domain ports are registered on both sides and the constraints give the
outside 3.4 ns (40%) of the cycle. The sample inputs have 9.775 ns (40% of
``clk_smp``).

Placement is judged before the clock tree and repair at global placement,
where setup reads about 0.6 ns worse than after the tree. The worst setup
slack after global placement must not be worse than -0.43 ns (5% of
``clk_core``), which the timing repair after clock tree synthesis recovers.

Results
-------

.. list-table:: Synthesis and placement
   :header-rows: 1

   * - figure
     - ``bb_band``
     - ``scafell_bb``
   * - cells after synthesis
     - 24,445
     - 17,676
   * - logic cells without buffers and ties
     - 23,325
     - 16,253
   * - registers
     - 3,470
     - 4,123
   * - placed utilization of the free rows
     - 42.2%
     - 16.7%
   * - worst ``clk_core`` setup slack, global placement
     - +1.207 ns
     - +1.058 ns
   * - worst setup slack of all path groups
     - +1.207 ns
     - +1.058 ns

The partition, at six taps, has 1.5 times the planned cells and fills 42.2%
of its free rows. Its worst path runs from the code memory
``u_engine.u_code_mem`` to ``u_engine.mem_data``. The top's worst
path runs into ``u_seq.ctx_mem_wdata``. Its utilization is low because the
column width is set by the wiring past the memory stack, not by the cells.
The figures of the top are those of the placed flow variant, which reads
the placed partition views.

.. list-table:: Cells by class after routing, release 1.5 (run 026), ``make cell-classes``, cells (um2)
   :header-rows: 1

   * - class
     - ``bb_band``
     - ``scafell_bb``
   * - synthesis logic
     - 22,926 (403,816)
     - 16,357 (377,506)
   * - repair buffers
     - 2,694 (18,556)
     - 5,052 (37,166)
   * - hold buffers
     - 450 (5,392)
     - 961 (11,619)
   * - clock tree
     - 654 (9,683)
     - 926 (12,811)
   * - clock trunk and tap
     - 0
     - 21 (432)
   * - antenna diodes
     - 567 (3,086)
     - 37 (201)
   * - tie cells
     - 594 (4,311)
     - 590 (4,282)
   * - scan and port buffers
     - 565 (4,122)
     - 144 (1,582)
   * - gates rebuilt by the placer's repair
     - 167 (1,452)
     - 55 (515)
   * - spare logic
     - 198 (1,960)
     - 330 (3,266)
   * - spare flip-flops
     - 36 (2,286)
     - 60 (3,810)
   * - spare ties
     - 72 (523)
     - 120 (871)
   * - placed cells
     - 28,923 (455,188)
     - 24,653 (454,063)
   * - placed cells without spares
     - 28,617 (450,419)
     - 24,143 (446,116)

The partition has 455,188 um2 against its goal of 456,000 um2, and
450,419 um2 without its spares, 419 um2 over release 1.2's 450,000 um2;
the registers of release 1.5's reset mends take that. The top has
454,063 um2 against its goal of 460,200 um2, and 446,116 um2 without its
spares against release 1.2's 452,200 um2. Its 37 antenna diodes are those
that the router's repair placed (see "Routing"). Most of the top's hold
buffers, 620 cells of 8,820 um2, are on the inputs of the three memories,
whose hold time at the fast corner is 0.33 to 0.38 ns; the other 341 vary
from one layout to the next with the shape of the clock trees.

Repair buffers are mostly fanout repair against the library's limit of 8
and stay as the design needs them.

