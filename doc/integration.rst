Integration notes
=================

Scafell-BB is delivered as one hard block, ``scafell_bb``, of
4,328 x 2,164 um. It contains its own clock trees, its supply grid up to
TopMetal2 and the four ``bb_band`` partitions. These notes list what the
chip around it must provide and what the chip's own checks must cover. All
measured figures are from the routed layouts of run 026, the sign-off run
of release 1.5's layout, with sign-off's parasitics, unless another run is
named. Release 1.5 builds both levels from source with release 1.4's
function.

Clocks
------

.. list-table:: Clock pins, run 026
   :header-rows: 1

   * - pin
     - place (um)
     - layer
     - frequency
     - mean register arrival, slow / fast (ns)
     - insertion, slow / fast (ns)
   * - ``clk_core``
     - south edge, x = 64.8
     - Metal2
     - 117.6 MHz (8.503 ns)
     - 3.040 / 1.248
     - 3.300 / 1.368
   * - ``clk_smp``
     - west edge, y = 62.6
     - Metal3
     - 40.92 MHz (24.437 ns)
     - 3.178 / 1.343
     - 3.425 / 1.542
   * - ``hclk``
     - north edge, x = 1,491.4
     - Metal2
     - 50 MHz (20 ns)
     - 1.062 / 0.497
     - 1.140 / 0.533
   * - ``test_clk``
     - south edge, x = 1,500.0
     - Metal2
     - 25 MHz (40 ns), scan only
     - 2.790 / 1.143
     - 3.084 / 1.412

The mean register arrival is the mean over the clock's registers of the
arrival midway between early and late, without the SRAM clock pins and
clock gates. The constraints count every port budget from a register at
that arrival, so it is the delay that the chip must give the clock of the
logic on the other side of a port. The ADC's launch clock must therefore
reach the ADC 3.178 ns (slow) and 1.343 ns (fast) after ``clk_smp`` reaches
this block's pin, and the bus master's clock 1.062 ns and 0.497 ns after
``hclk``. The budgets themselves (``adc_data`` valid 1.0 to 11.0 ns after
``clk_smp``, AHB inputs 9 ns and outputs 10 ns of ``hclk``) are given in
"Scafell-BB interface", section "Top ports". No functional data port is
timed on ``clk_core``, so ``clk_core`` needs no balance with the chip. The
``test_clk`` figures are those of shift mode and are the reference of the
tester's timing (see Test below).

Every port is timed with an ``sg13g2_buf_4`` driving it and a 10 fF load
on it. The constraints allow a setup uncertainty of 0.256 ns on
``clk_core``, 0.734 ns on ``clk_smp``, 0.600 ns on ``hclk`` and 1.2 ns on
``test_clk``, and 0.05 ns of hold on each, and the clock jitter that the
chip delivers must stay within these.

Inside the block, ``clk_core`` runs on a hand-placed trunk from its pin to
the four partition ports. The trunk reaches the four ports within 19 ps of
each other at the slow corner and 9 ps at the fast one, against the
150 ps allowed. Every domain meets its insertion target (5.1, 4.6 and
2.7 ns) and the skew limit of 0.6 ns at both corners. The figures of each
partition are given in "Clock trunk plan", section "Measured arrivals".

Resets
------

``rst_core_n``, ``rst_smp_n`` and ``hresetn`` are active low, and none needs
a timing relation to any clock. ``rst_core_n`` and ``rst_smp_n`` are sampled
by a two-stage synchronizer in their own domain on assertion as well as on
release, so their domain enters and leaves reset just after the 2nd edge of
its clock after the pin changes (the 3rd where the first stage goes
metastable). ``hresetn`` is asserted asynchronously and released through a
two-stage synchronizer. Each reset must be held low for at least 100 ns
with the three functional clocks running, so that its own domain enters
reset and every other domain sees it through its own synchronizers. The
resets may be asserted in any order and alone.

.. list-table:: Resets
   :header-rows: 1

   * - pin
     - place (um)
     - layer
     - domain
     - effect when asserted alone
   * - ``rst_core_n``
     - south edge, x = 74.9
     - Metal2
     - ``clk_core``
     - Sequencer, core registers and pass engines return to reset, and
       passes in progress are lost. Each write-back and dump is written
       whole or not at all. The memories keep their contents. Core
       resources answer ERROR on the bus until about ten ``hclk`` cycles
       after the pin rises.
   * - ``rst_smp_n``
     - west edge, y = 68.5
     - Metal3
     - ``clk_smp``
     - Front ends, frame timer and ADC capture return to reset, and the
       applied front-end settings go back to their reset values. The first
       frame after the release is half 0, frame number 0. ``FE_UPDATE``
       writes answer ERROR on the bus while the sample domain is in reset
       and for a few ``hclk`` cycles after.
   * - ``hresetn``
     - north edge, x = 1,505.8
     - Metal2
     - ``hclk``
     - The AHB slave and the ``hclk`` registers return to reset and ``irq``
       falls. The first access is served from the third ``hclk`` edge after
       the pin rises, and core resources answer ERROR for about ten ``hclk``
       cycles after that. Passes and front ends keep running.

The full behaviour of each reset, with the exact ``hclk`` edges from which
core resources are served, is given in "Scafell-BB interface", section
"Resets". ``scan_mode`` at 1 holds all three resets inactive.

Test
----

The block has full scan with muxed scan flops in 20 chains, four in each
partition and four in the top, and no chain crosses a functional clock
domain. In scan mode every clock mux selects ``test_clk``, so every chain
shifts on ``test_clk`` at 25 MHz. The longest chain has 1,520 flops, so a
full load takes 1,520 cycles (60.8 us). The spare flip-flops are in the
chains of their clocks.

.. list-table:: Scan chains, lengths from the routed netlists (run 026)
   :header-rows: 1

   * - ports
     - part
     - functional clock
     - flops each
   * - ``scan_in[4p]`` to ``scan_in[4p+2]``
     - partition p (``u_band<p>``)
     - ``clk_core``
     - 1,061, 1,061 and 1,062
   * - ``scan_in[4p+3]``
     - partition p (``u_band<p>``)
     - ``clk_smp``
     - 322
   * - ``scan_in[16]``, ``scan_in[17]``
     - top
     - ``clk_core``
     - 1,520 and 1,520
   * - ``scan_in[18]``
     - top
     - ``clk_smp``
     - 185
   * - ``scan_in[19]``
     - top
     - ``hclk``
     - 1,043

Each chain ends on the ``scan_out`` bit of the same number. The lengths
were traced in the netlists and confirmed by a shift simulation of every
chain (``make check-scan-scafell_bb``, run 026). Each partition's chains
hold its 36 spare flip-flops (28 on ``clk_core``, 8 on ``clk_smp``), and
the top's ``clk_smp`` chain its 60.

.. list-table:: Scan states
   :header-rows: 1

   * - state
     - ``scan_mode``
     - ``scan_en``
     - clock of every register
   * - functional
     - 0
     - 0
     - its functional clock
   * - shift
     - 1
     - 1
     - ``test_clk``
   * - capture
     - 1
     - 0
     - ``test_clk``

``scan_mode`` is static. The clock muxes are plain ``sg13g2_mux2_2`` cells,
so ``scan_mode`` must change only while both the functional clocks and
``test_clk`` are stopped. In shift mode the tester drives every input
(``scan_in``, the resets, ``adc_data`` and the AHB inputs) and samples every
output on ``test_clk``, with 16 ns of the 40 ns period for the outside on
either side, counted from the mean ``test_clk`` arrival in the table of
clock pins. Sign-off times the functional and shift modes, and capture is
timed only by the layout flow's own constraints, in which ``test_clk``
reaches every register. In functional use ``scan_mode`` and ``scan_en``
must be tied to 0, ``scan_in`` may be tied to 0, ``scan_out`` may be left
open and ``test_clk`` may be tied off.

Power
-----

``VDD`` and ``VSS`` are pins on TopMetal2, in straps 5 um wide at a pitch
of 75.6 um that run across the whole width of the block and reach its west
and east edges, with two 2.5 um straps along the south edge. ``VDD`` has 86
pin shapes and ``VSS`` 88. The supply is 1.2 V, timed from 1.08 V to 1.32
V. At full load (the ``workload`` run, typical corner) sign-off puts the
block at 175.35 mW, about 146 mA a rail (run 026), within the release's
goal of 175.985 mW.

.. list-table:: Static IR drop at full load, run 026
   :header-rows: 1

   * - level
     - fed at
     - ``VDD``
     - ``VSS``
     - limit
   * - partition
     - its TopMetal1 pins
     - 0.092% (1.11 mV)
     - 0.066% (0.79 mV)
     - 2%
   * - top
     - its TopMetal2 pins
     - 0.085% (1.02 mV)
     - 0.132% (1.59 mV)
     - 1%

The drops of the two levels add, so a cell in a partition sees at most
0.18% (2.13 mV) on ``VDD`` and 0.20% (2.38 mV) on ``VSS`` below the block's
pins. The block is allowed 3% a rail below its pins and uses 0.20% of it.
The decap cells (see Fill and density below) are not part of this static
figure. The rest of each rail's budget, from
the chip's supply pads to these pins, is left to the chip's grid, which
must be checked at the chip level with the block's full-load current.

Fill and density
----------------

The block is delivered without metal fill. It contains filler cells
(``sg13g2_fill_1`` to ``sg13g2_fill_8``) and decap cells
(``sg13g2_decap_4`` and ``sg13g2_decap_8``), and the kit's density rules
were not run at either level. Each partition holds about 303 pF of decap
(10,059 cells) and the top's column about 407 pF (13,133 cells). The flow
inserts the decap cells at both levels before detailed routing and the
filler cells after it, as described in "Scafell-BB floorplan",
section "Routing". The chip's fill and its density check must therefore
cover the block's area as well. The block's LEF blocks every layer over its
whole area, so the fill must be added to the merged GDS, with the block's
layout in place.

Antenna protection
------------------

Every net inside the block passes the antenna check of sign-off at both
levels. Each partition has an ``sg13g2_antennanp`` diode beside the first
gate behind each input and beside the driver of each output (567 diodes,
``flow/scripts/edge_antennas.tcl``). The top is routed with the LEF of the
routed partition, which gives each partition pin its gate, diffusion and
connected metal areas, and the router's antenna repair after global and
after detailed routing protects the nets that cross a partition edge where
the rule would break (37 diodes at the top, run 026). The block's own pins
have no diode.
Its LEF gives the gate area of every input pin (all but the unread
``htrans[0]``), the diffusion area of every output pin and the metal areas
already connected to each pin, so the chip's antenna check must count its
wires into the block with these values and protect the block's inputs
where the rule would break.

Pins and keep-outs
------------------

.. list-table:: Pin sides
   :header-rows: 1

   * - ports
     - edge
     - span (um)
     - layer
   * - ``clk_core``, ``rst_core_n``
     - south, west end
     - x = 64.8 to 74.9
     - Metal2
   * - ``clk_smp``, ``rst_smp_n``, ``adc_data[15:0]``
     - west, south end
     - y = 62.6 to 157.1
     - Metal3
   * - ``hclk``, ``hresetn``, AHB inputs and outputs, ``irq``
     - north, over the column
     - x = 1,491.4 to 2,836.8
     - Metal2
   * - ``test_clk``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south, under the column
     - x = 1,500.0 to 2,828.2
     - Metal2
   * - ``VDD``, ``VSS``
     - west and east, across the block
     - every 75.6 um in y
     - TopMetal2

Each signal pin is 0.2 um wide along the edge and reaches 0.72 um into the
block. The positions are pin centres, set by
``flow/scripts/pins_scafell_bb.tcl``. The block's LEF is an obstruction
over its whole area on every layer from Metal1 to TopMetal2, so the chip
can neither route nor place over it. Inside, cells stand only in the
central column (x = 1,444 to 2,884 um). The partitions keep 40 um from the
block edge and from each other, and the SRAMs have 20 um halos
(``flow/scripts/macros_scafell_bb.tcl``).

Spare cells and the revision field
----------------------------------

Both levels carry spare cells for a later change in the metal layers
alone, and the ``ID`` register's revision field is built so that such a
change can set it. A metal-only change may rewire spare cells, their tie
nets and the revision bit nets, and may not add, remove, move or resize a
cell. A change that needs more than the spares offer is a change of the
base layers, made like release 1.2's functional ECO (``make eco`` at the
commit that the release table names), which creates and legalizes cells.

Spare clusters
~~~~~~~~~~~~~~

Each cluster holds the cells in the table, named
``spare_<cluster>_<cell>_<index>`` (for example ``spare_07_nand2_1_1``), and
its own ties, ``spare_<cluster>_tielo_<index>`` and
``spare_<cluster>_tiehi_0``, whose nets are ``spare_<cluster>_low_<index>``
and ``spare_<cluster>_high_0``. In the block's netlists the partition's
spares are ``u_band<p>.spare_...``, four copies of the partition's set.

.. list-table:: Contents of a cluster
   :header-rows: 1

   * - cell
     - count
     - inputs and outputs as built
   * - ``sg13g2_inv_2``
     - 2
     - input on the cluster's ``tielo``, output open
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - inputs on the cluster's ``tielo``, output open
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``,
       ``sg13g2_xor2_1``, ``sg13g2_buf_4``
     - 1 each
     - inputs on the cluster's ``tielo``, output open
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - ``D`` on the cluster's ``tielo``, ``RESET_B`` on its ``tiehi``,
       ``CLK`` on a leaf of a clock tree of the region that the cluster
       stands in (in the partition the clock of the nearest register, at
       the top ``clk_smp``), ``SCE`` on ``scan_en``'s tree, ``SCD`` and ``Q`` in a scan
       chain of that clock
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 3 and 1
     - the cluster's own inputs only, at most 8 loads each

.. list-table:: Spares of each level (run 026)
   :header-rows: 1

   * - level
     - clusters
     - spare cells and area
     - spare flip-flops by clock
     - farthest functional cell from a cluster centre
   * - ``bb_band``, in each partition
     - 18
     - 306 cells, 4,768 um2
     - 28 on ``clk_core`` (behind the regional gate), 8 on ``clk_smp``
     - 233.0 um (bound 250 um)
   * - ``scafell_bb``, the top's column
     - 30
     - 510 cells, 7,947 um2
     - 60 on ``clk_smp``
     - 292.5 um (bound 300 um)

The block holds 102 clusters in all (4 x 18 + 30). ``make check-spares``
lists them with their contents, ties and chains, and fails on a missing or
resized spare, a spare tie with a functional load or a spare input on a
functional tie, a spare flip-flop outside a chain, and a distance, area or
utilization bound that is missed. The combinational spares, the spare ties
and their nets are ``dont_touch`` in the layout database, and so are the
spare flip-flops from the repair after the clock tree on (the tree builder
stops on a ``dont_touch`` register, so they are free of it while the tree
is built).

The spare flip-flops are part of the scan chains, so the chain lengths in
"Test" include them, and a fix that uses one keeps its ``SCD`` and ``Q``
in the chain: the new function takes ``D``, ``RESET_B`` and, if it needs
one, another clock leaf; ``Q`` may drive new loads besides the chain. A
spare ``sg13g2_buf_4`` can drive a new leaf for a spare flip-flop whose
clock must change.

Used spares and the stock left
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The metal-only change was release 1.4's, made on release 1.3's routed top,
and the release table names the commit at which it runs (README,
"Releases"). Release 1.5 is built from source at both levels and uses no
spare, so every cluster of both levels holds its full set. ``make
check-spares`` finds every spare tie on its own cluster's inputs only and
every cluster's contents complete.

.. list-table:: Spares left, run 026
   :header-rows: 1

   * - cluster
     - used (``spare_<cluster>_...``)
     - combinational spares left
   * - the top's 30
     - none
     - all 11 of each, 330 in all
   * - the 18 of each partition
     - none
     - all 11 of each, 198 in each partition

Revision field
~~~~~~~~~~~~~~

``ID[7:4]`` reads 4 in release 1.5. Each bit comes from its own pair of
tie cells in the top, ``u_regs.u_revision.u_tiehi_<n>`` and
``u_regs.u_revision.u_tielo_<n>`` for bit 4 + n, which stand side by side
in one row near the bus slave's read multiplexer: eight abutting cells from
(2,247.36, 1,814.40) um over 15.36 um, in bit order, ``tiehi`` first. The
bit's net ``u_regs.u_revision.revision[<n>]`` joins the cell of the
release's value (bit 6 on its ``tiehi`` and bits 4, 5 and 7 on their
``tielo``) and has one load, the read multiplexer. The other cell of each
pair is open. No other load shares these cells, and they and the bit nets
are ``dont_touch`` in the layout database.

A metal-only change flips a bit by cutting the bit net's Metal1 or Metal2
connection at the tie's output pin and joining it to the output pin of the
other cell of the pair, which abuts it, on the same layers; no cell
moves. The reference model's ``ID_REVISION`` then gives the new value, and
``make check-revision`` checks the routed top against it: four abutting
pairs, each bit's net on the cell of its value, one load on it and nothing
on the open cell.

Hand-off files
--------------

``make views`` builds the package of both levels into ``build/handoff``,
one folder for the partition (``bb_band``) and one for the top
(``scafell_bb``). Every file is written from the routed layouts of release
1.5, which run 026 built from source at both levels and signed off. Both
levels pass every check of sign-off, and the top meets its cell area and
power goals.
``<level>`` below stands for ``bb_band`` or ``scafell_bb``, and
``<corner>`` for ``slow`` (1.08 V, 125 °C), ``typ`` (1.20 V, 25 °C) or
``fast`` (1.32 V, −40 °C).

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - written from
   * - ``<level>.gds``
     - stream of the routed layout, with filler cells and without metal fill
     - the flow's merged stream of the level
   * - ``<level>.lef``
     - abstract of the level, pins and bloated obstructions
     - the routed database, by the view script of the flow
   * - ``<level>_<corner>.lib``
     - timing model of the level at each corner
     - the routed database, the SPEF of that corner below and the
       functional constraints, with ``scan_en`` released so that every scan port keeps
       its arcs on its own chain's clock
   * - ``<level>.v``
     - routed netlist without the fill cells, which carry no signal pin
     - the routed database
   * - ``<level>_physical.v``
     - routed netlist with every cell and the supply connections
     - the routed database
   * - ``<level>_<corner>.spef``
     - parasitics of the routed wires
     - one extraction of the routed DEF, as sign-off makes it (see below)
   * - ``<level>_func_<corner>.sdc``, ``<level>_shift_<corner>.sdc``
     - constraints of functional mode and of scan shift at each corner
     - the project's mode constraints and the clock arrivals measured on
       the routed database with the SPEF of that corner

The top's netlist holds the four partitions as instances of ``bb_band``.
A flat analysis reads ``bb_band.v`` beside it, and an analysis at the top
reads the partition's timing models.

The GDS files and the netlists of both levels contain the spare clusters,
18 in each partition and 30 in the top, and those of the top also the four
tie pairs of the revision field (see Spare cells and the revision field).

Release 1.4
~~~~~~~~~~~

The metal-only change was release 1.4's, made on release 1.3's routed top,
and the release table names the commit at which it and its package are
built (README, "Releases").

Release 1.3
~~~~~~~~~~~

The package of release 1.3 was built by ``make views`` from source at both
levels, with the function of release 1.2, at the commit that the release
table names (README, "Releases").

Release 1.2
~~~~~~~~~~~

The package of release 1.2 was built by ``make eco-views`` into
``build/handoff_eco``, with the same folders and file names. The top's
files were written from the ECO's routed layout of the top (run 019). The
partition's files were copied from release 1.1's package, since the
partition's layout was that of release 1.1.

Parasitics
~~~~~~~~~~

The SPEF files are extracted once per level, on the open tool that
sign-off runs, with the kit's OpenRCX pattern rules
(``IHP_rcx_patterns.rules``) and the via resistance of every cut layer
set as sign-off sets it:

.. list-table::
   :header-rows: 1

   * - cut layer
     - resistance
   * - ``Cont``
     - 22 Ω
   * - ``Via1`` to ``Via4``
     - 20 Ω
   * - ``TopVia1``
     - 4 Ω
   * - ``TopVia2``
     - 2.2 Ω

The corners differ only in their capacitance unit (``*C_UNIT``): 1.12 pF at
the slow corner, 1 pF at the typical one and 0.88 pF at the fast one. On
the layouts of run 026 the files of both levels agree with sign-off's own,
line for line apart from the date.

Constraints
~~~~~~~~~~~

Each SDC file stands alone. It holds the clocks, their uncertainty, the
on-chip variation derates, the case analysis of its mode, the port drive
and load, the path exceptions with their reasons as comments, and
``set_propagated_clock`` for the routed trees. The port budgets of the
design count from the mean arrival of their clock at the level's own
registers. In the files they are plain numbers from the clock edge at the
port, so every file is written for one corner. A comment above the first
delay of each clock gives the mean arrival and the number of registers it
was taken over. The timer takes the late arrival for max delays and the
early one for min delays, of inputs and outputs alike, so a max input
delay is the budget plus the late mean arrival, and a min output delay is
the budget less the early one.

.. list-table:: Registers and mean clock arrivals in the constraints, run 026
   :header-rows: 1

   * - level and mode
     - clock
     - registers
     - mean arrival, slow
     - mean arrival, fast
   * - ``bb_band`` func
     - ``clk_core``
     - 3,184
     - 1.422 ns
     - 0.613 ns
   * - ``bb_band`` func
     - ``clk_smp``
     - 322
     - 0.948 ns
     - 0.491 ns
   * - ``bb_band`` shift
     - ``test_clk``
     - 3,506
     - 1.378 ns
     - 0.602 ns
   * - ``scafell_bb`` func
     - ``clk_core``
     - 3,040
     - 3.040 ns
     - 1.248 ns
   * - ``scafell_bb`` func
     - ``clk_smp``
     - 185
     - 3.178 ns
     - 1.343 ns
   * - ``scafell_bb`` func
     - ``hclk``
     - 1,043
     - 1.062 ns
     - 0.497 ns
   * - ``scafell_bb`` shift
     - ``test_clk``
     - 4,268
     - 2.790 ns
     - 1.143 ns

The figures are those of the files of release 1.5. The registers include
the spare flip-flops, 28 on ``clk_core`` and 8 on ``clk_smp`` in the
partition and 60 on ``clk_smp`` in the top. The macros, the clock gates and
the clock dividers are no registers in this sense. Two settings of the
timer are not part of SDC and must be set to read the files as sign-off
does: recovery and removal checks and gated clock checks are both
enabled.

Estimates
~~~~~~~~~

The top's timing models, and every figure of the top at any corner, rest
on the partition's timing models and not on its netlist, so they are
estimates. The partition's models are timed on the SPEF of their own
corner above. The memories are timed with the
kit's models of each corner, whose fast corner is characterized at
−55 °C against −40 °C for the standard cells.
