Clock trunk plan
================

``clk_core`` enters at its pin on the south edge (x = 65 um) and runs about
1.38 mm east along the south channel to the test clock mux ``u_mux_core``,
which stands at the southwest corner of the column (x = 1,444 um,
y = 11 um). From the mux the trunk is built by
``flow/scripts/clock_trunk_scafell_bb.tcl`` before the tree builder runs,
and its cells are ``dont_touch``.

.. list-table:: Trunk cells, in order from the mux
   :header-rows: 1

   * - cells
     - cell type
     - place (um)
     - drives
   * - ``clk_core_trunk_0_buffer``, ``clk_core_trunk_1_buffer``
     - ``sg13g2_buf_8``
     - west strip, y = 19 and 541
     - the branch point
   * - ``clk_core_centre_buffer``
     - ``sg13g2_buf_16``
     - 2,158, 1,081
     - both edge buffers and the top's tap
   * - ``clk_core_west_buffer``, ``clk_core_east_buffer``
     - ``sg13g2_buf_8``
     - column edges, y = 1,081
     - two branches each
   * - ``clk_core_u_band<n>_middle_buffer``
     - ``sg13g2_buf_8``
     - column edge, y = 650 or 1,516
     - the end buffer of its branch
   * - ``clk_core_u_band<n>_buffer``
     - ``sg13g2_buf_8``
     - column edge, level with the partition port
     - the partition's ``clk_core`` port
   * - ``clk_core_top_delay_0_buffer`` to ``_4_buffer``
     - ``sg13g2_buf_2``
     - beside the branch point
     - ``clk_core_top_buffer``, then the top's own tree

The partition ports lie on the inner edges of the partitions, 217.7 um from
the south edge of the die for ``u_band0`` and ``u_band2`` and 217.7 um from
the north edge for ``u_band1`` and ``u_band3``. The four branches are
mirror images of each other, about 720 um across to the column edge and
865 um along it to the port, so their delays match without tuning.

Inside each partition the port feeds the partition's own ``clk_core`` tree,
which the tree builder bounds to 150 ps of skew. The regional clock gate
``u_region_gate`` (``sg13g2_slgcp_1``) hangs on a leaf of that tree and
drives the gated tree of the engine. Global placement puts the gate beside
the port, but the tree builder moves it to (789, 544) um in the partition's
own coordinates, where it stays in the routed partition.

The top's own ``clk_core`` registers and memories hang on a tap beside the
branch point. The tree builder sees the partitions' clock pins as plain
sinks and not their latency of about 1.5 ns from the port to the registers
behind the regional gate, so five ``sg13g2_buf_2`` delay the tap and bring
the top's sinks level with the partitions' (``CORE_TOP_DELAY_STAGES`` in
the top's flow settings). Without them the top's sinks came 0.53 ns early
and the domain's skew was 0.709 ns, against 0.226 ns with them (flat
figures on the flow's own parasitics, run 009).

``clk_smp`` runs from its west pin through the west and south channels to
``u_mux_smp`` beside ``u_mux_core``, and ``hclk`` enters at the north edge
through ``u_mux_hclk``. Both get trees of their own from the tree builder.

Measured arrivals
-----------------

Every figure below comes from ``make check-clocks`` on the routed layouts
of run 009, with sign-off's parasitics of each corner and the functional
constraints. An arrival is the late arrival of the rising edge with the
constraints' derates (5% on cells and nets). Sinks are register clock pins
and SRAM clock pins (``A_CLK`` and ``B_CLK``), so the 15 SRAM clock pins on
``clk_core`` and the 8 on ``clk_smp`` are included. The slow corner is
1.08 V and 125 C, the fast corner 1.32 V and -40 C.

.. list-table:: clk_core at the partition ports and regional gates, run 009
   :header-rows: 1

   * - partition
     - place
     - port, slow (ns)
     - gate, slow (ns)
     - port, fast (ns)
     - gate, fast (ns)
   * - ``u_band0``
     - southwest
     - 1.771
     - 2.089
     - 0.743
     - 0.889
   * - ``u_band1``
     - northwest
     - 1.760
     - 2.077
     - 0.738
     - 0.884
   * - ``u_band2``
     - southeast
     - 1.756
     - 2.073
     - 0.731
     - 0.877
   * - ``u_band3``
     - northeast
     - 1.754
     - 2.071
     - 0.731
     - 0.876
   * - spread
     - 
     - 17 ps
     - 18 ps
     - 12 ps
     - 13 ps

The trunk must deliver ``clk_core`` to the four ports within 150 ps of each
other at either corner. It does so with 17 ps at the slow corner and 12 ps
at the fast one. Every regional gate sees the clock 0.317 to 0.318 ns after
its port at the slow corner and 0.146 ns after it at the fast one.

.. list-table:: Insertion and skew of each domain, run 009
   :header-rows: 1

   * - clock
     - sinks
     - corner
     - earliest (ns)
     - insertion (ns)
     - insertion target (ns)
     - skew (ns)
     - skew target (ns)
   * - ``clk_core``
     - 15,620
     - slow
     - 3.247
     - 3.430
     - 5.1
     - 0.183
     - 0.6
   * - ``clk_core``
     - 15,620
     - fast
     - 1.310
     - 1.433
     - 5.1
     - 0.123
     - 0.6
   * - ``clk_smp``
     - 1,389
     - slow
     - 2.699
     - 2.823
     - 4.6
     - 0.123
     - 0.6
   * - ``clk_smp``
     - 1,389
     - fast
     - 1.207
     - 1.257
     - 4.6
     - 0.050
     - 0.6
   * - ``hclk``
     - 1,017
     - slow
     - 1.175
     - 1.213
     - 2.7
     - 0.038
     - 0.6
   * - ``hclk``
     - 1,017
     - fast
     - 0.506
     - 0.531
     - 2.7
     - 0.026
     - 0.6

Insertion is the latest sink arrival, counted from the clock pin of the
top, and skew is the latest less the earliest. Every figure meets its
target. At the slow corner both ends of the ``clk_core`` spread lie in the
top's own tree (earliest ``u_seq.dump_rdata[95]``, latest
``u_seq.landing_data[175]``), and at the fast corner the latest sink is
behind the regional gate of ``u_band0``.

.. list-table:: Sink arrivals by part, flat from the top pins, run 009
   :header-rows: 1

   * - part
     - ``clk_core`` sinks
     - ``clk_core``, slow (ns)
     - ``clk_core``, fast (ns)
     - ``clk_smp`` sinks
     - ``clk_smp``, slow (ns)
     - ``clk_smp``, fast (ns)
   * - top
     - 2,984
     - 3.247 to 3.430
     - 1.310 to 1.397
     - 125
     - 2.774 to 2.823
     - 1.207 to 1.225
   * - ``u_band0``
     - 3,159
     - 3.271 to 3.424
     - 1.375 to 1.433
     - 316
     - 2.713 to 2.802
     - 1.210 to 1.250
   * - ``u_band1``
     - 3,159
     - 3.259 to 3.411
     - 1.370 to 1.428
     - 316
     - 2.699 to 2.788
     - 1.210 to 1.249
   * - ``u_band2``
     - 3,159
     - 3.255 to 3.407
     - 1.363 to 1.421
     - 316
     - 2.709 to 2.797
     - 1.208 to 1.248
   * - ``u_band3``
     - 3,159
     - 3.253 to 3.406
     - 1.363 to 1.421
     - 316
     - 2.716 to 2.805
     - 1.217 to 1.257

All ``hclk`` sinks are in the top. The partition timed alone from its own
ports gives a ``clk_core`` insertion of 1.717 ns with 0.153 ns of skew over
3,159 sinks, and a ``clk_smp`` insertion of 1.119 ns with 0.089 ns over 316
sinks, at the slow corner. At the fast corner these are 0.716 ns with
0.058 ns and 0.502 ns with 0.040 ns (run 009).

Gate-enable checks
------------------

.. list-table:: Regional gate enable timing
   :header-rows: 1

   * - partition
     - corner
     - mode
     - launch arrival (ns)
     - capture arrival (ns)
     - setup slack (ns)
     - hold slack (ns)
   * - ``u_band0``
     - slow
     - 
     - 
     - 
     - 
     - 
   * - ``u_band0``
     - fast
     - 
     - 
     - 
     - 
     - 
   * - ``u_band1``
     - slow
     - 
     - 
     - 
     - 
     - 
   * - ``u_band1``
     - fast
     - 
     - 
     - 
     - 
     - 
   * - ``u_band2``
     - slow
     - 
     - 
     - 
     - 
     - 
   * - ``u_band2``
     - fast
     - 
     - 
     - 
     - 
     - 
   * - ``u_band3``
     - slow
     - 
     - 
     - 
     - 
     - 
   * - ``u_band3``
     - fast
     - 
     - 
     - 
     - 
     - 

Idle power
----------

With the sequencer idle (``CTRL.enable`` cleared after the last series) and
the front ends still running, the standard cells draw 19.89 mW against
181.69 mW at full load, which is 10.9% against a limit of 18%
(``make check-idle-power``, run 009). Of the idle figure, 5.27 mW is clock
power.

.. list-table:: Idle power measurement, run 009
   :header-rows: 1

   * - item
     - value
   * - activity
     - ``workload`` run of the testbench on the RTL, mapped by name onto the
       registers of the routed netlists
   * - full-load window
     - 52.003 us from 604.718 us, all four bands running passes back to back
   * - idle window
     - 25.000 us from 976.338 us
   * - corner
     - typical, 1.20 V and 25 C
   * - parasitics
     - sign-off's typical extraction of both levels
   * - registers annotated
     - 16,467 of 18,003 in both windows
   * - full load, sequential, combinational and clock
     - 86.37, 69.40 and 25.92 mW
   * - idle, sequential, combinational and clock
     - 11.71, 2.91 and 5.27 mW

The registers that are not annotated have no signal of the same name in
the simulation and take the timer's default activity. The gated trees get
the toggle rate that the duty of each regional gate's enable allows in the
window. The SRAMs are left out of both figures.
