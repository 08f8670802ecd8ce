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

The partition is 1,360 x 870 um, which is the footprint that the top
reserves for each copy. The core is inset by 16 sites and two rows, so it
spans 7.68 to 1,352.16 um in x and 7.56 to 861.84 um in y (1,344.48 x
854.28 um, 226 rows). No supply ring is drawn, because the supplies leave the
partition as TopMetal1 pins and the top joins them from TopMetal2.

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
     - 10, 723.03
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
is two halos. The 182 um strip east of the code memory holds the dump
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
tracks), in groups 12.6 um apart, from y = 25.2 um northwards in the order
below. The dump group ends nearest the middle of the top, where the sequencer
and the dump memories are.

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

The 567 pins take 714 um and the six gaps 76 um, so the last pin is at
y = 815 um, 55 um below the north edge.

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

The die is 3,700 x 1,850 um (2:1). The core is inset as in the partition.
Each partition copy is placed with its east edge towards the column.

.. list-table:: Top macros
   :header-rows: 1

   * - instance
     - lower left (um)
     - orientation
     - place
   * - ``u_band0``
     - 40, 35
     - R0
     - southwest
   * - ``u_band1``
     - 40, 945
     - MX
     - northwest
   * - ``u_band2``
     - 2,300, 35
     - MY
     - southeast
   * - ``u_band3``
     - 2,300, 945
     - R180
     - northeast
   * - ``u_ctx_table``
     - 1,458.18, 1,040
     - R0
     - column, above the sequencer
   * - ``u_dump_lo``
     - 1,458.18, 620
     - MX
     - column, below the sequencer
   * - ``u_dump_hi``
     - 1,458.18, 380
     - MX
     - column, below ``u_dump_lo``

The central column runs from x = 1,440 to 2,260 um and holds all top logic.
The partitions leave 40 um channels to the column, to each other (y = 905 to
945 um) and to the die edge. Hard placement blockages cover everything
outside x = 1,420 to 2,280 um, so no cell lands in the channels. The three
memories (784.48 x 191.34 um each) are centred in the column, with 17.76 um
on each side. The context table faces down and the dump pair faces up, so
the sequencer sits in the 189 um between ``u_dump_lo`` and ``u_ctx_table``
(y = 831 to 1,020 um, inside the halos). The AHB slave, bridge and registers
use the column north of y = 1,251 um. The frame timer, ADC capture, clock
muxes, reset synchronizers and scan logic use the column south of
y = 360 um.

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
     - x = 1,460 to 2,240
     - Metal2
   * - ``test_clk``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - x = 1,460 to 2,240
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
removed, so that the fast view keeps its own clock-to-output.

Clocking
--------

Every functional clock enters at its pin and passes a ``bb_clock_mux`` that
selects ``test_clk`` when ``scan_mode`` is 1. The partitions receive the
muxed ``clk_core`` and ``clk_smp`` and raw resets. Inside each partition
``u_region_gate`` (a scan-enabled ``sg13g2_slgcp_1``) gates ``clk_core`` for
the engine, with ``scan_en`` on its SCE pin. Synthesis may add more latch
gates of the same cell where they save area and power, and found none worth
adding at the top.

The clock trees are built after placement. Liberty limits the fanout to 8,
which also binds the trees, so leaf clusters hold at most 8 sinks. Each
partition builds its own trees, and the top balances its trees to the
partition's clock latency from the abstract.

Scan
~~~~

After the floorplan, every flip-flop is swapped for its scan twin of the
``sg13g2_sdfrbpq`` and ``sg13g2_sdfrbp`` families and its SCE pin is tied to
``scan_en``. The SCE pin of every latch gate is tied to ``scan_en`` too.
Until the chains are stitched, each SCD pin holds its own flop's output, so
shift mode keeps every register.

Budgets
-------

Area
~~~~

The free rows of the partition are what is left of the core after the
macros and their halos.

.. list-table:: Partition area
   :header-rows: 1

   * - item
     - area (um2)
   * - core
     - 1,148,568
   * - macros
     - 272,253
   * - free rows after halos
     - 814,254
   * - cells at 53% of the free rows
     - 431,555

The planned 16,000 cells fit in 53% of the free rows, which leaves room for
the scan flops (about 15 um2 more for each flop) and 15 to 20% of growth in
clock tree synthesis and repair. Placement must not exceed 60% of the free
rows at either level.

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
     - 17,639
   * - logic cells without buffers and ties
     - 23,325
     - 16,183
   * - registers
     - 3,470
     - 4,123
   * - placed utilization of the free rows
     - 54.2%
     - 42.8%
   * - worst ``clk_core`` setup slack, global placement
     - +1.207 ns
     - +0.484 ns
   * - worst setup slack of all path groups
     - +1.207 ns
     - -2.804 ns

The partition, at six taps, has 1.5 times the planned cells and fills 54.2%
of its free rows. Its worst path runs from the code memory
``u_engine.u_code_mem`` to ``u_engine.mem_data``. The top's worst
``clk_core`` path runs from ``u_seq.bus_state`` to ``u_seq.dump_mem_wdata``.
Its worst path of all runs from ``u_bridge.dump_buffer`` to ``hrdata``, where
the ``clk_core`` to ``hclk`` crossing limit of 8.503 ns meets the 10 ns output
delay of ``hrdata`` and leaves a required time of -1.497 ns.
