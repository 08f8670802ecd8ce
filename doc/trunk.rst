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
   * - ``clk_core_top_delay_0_buffer`` to ``_7_buffer``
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
the port, but the tree builder moves it towards the engine's registers, to
(961, 401) um in the partition's own coordinates in the routed partition of
run 015.

The top's own ``clk_core`` registers and memories hang on a tap beside the
branch point. The tree builder sees the partitions' clock pins as plain
sinks and not their latency of about 1.5 ns from the port to the registers
behind the regional gate, so eight ``sg13g2_buf_2`` delay the tap
(``CORE_TOP_DELAY_STAGES`` in the top's flow settings). Without them the
top's sinks came 0.53 ns before the partitions' (run 009). The number was
raised from five to eight when the wire values were fitted to sign-off's
extraction (run 010), which made the top's tree 0.31 ns faster. On the
final layouts with decap the eight stages overshoot: the top's sinks come
up to 0.28 ns after the partitions' at the slow corner. The skew of
0.456 ns still meets the 0.6 ns target, but the late capture clock of the
top's memories costs hold buffers on the paths from the partitions
(run 015). Six stages would centre the top's sinks on the partitions'.

``clk_smp`` runs from its west pin through the west and south channels to
``u_mux_smp`` beside ``u_mux_core``, and ``hclk`` enters at the north edge
through ``u_mux_hclk``. Both get trees of their own from the tree builder.

Measured arrivals
-----------------

Every figure below comes from ``make check-clocks`` on the routed layouts
of run 015 (the release run), with sign-off's parasitics of each corner and
the functional constraints. An arrival is the late arrival of the rising
edge with the constraints' derates (5% on cells and nets). Sinks are
register clock pins and SRAM clock pins (``A_CLK`` and ``B_CLK``), so the 15
SRAM clock pins on ``clk_core`` and the 8 on ``clk_smp`` are included. The
slow corner is 1.08 V and 125 C, the fast corner 1.32 V and -40 C.

.. list-table:: clk_core at the partition ports and regional gates, run 015
   :header-rows: 1

   * - partition
     - place
     - port, slow (ns)
     - gate, slow (ns)
     - port, fast (ns)
     - gate, fast (ns)
   * - ``u_band0``
     - southwest
     - 1.832
     - 2.035
     - 0.768
     - 0.861
   * - ``u_band1``
     - northwest
     - 1.833
     - 2.036
     - 0.769
     - 0.861
   * - ``u_band2``
     - southeast
     - 1.788
     - 1.991
     - 0.755
     - 0.847
   * - ``u_band3``
     - northeast
     - 1.794
     - 1.997
     - 0.759
     - 0.851
   * - spread
     - 
     - 45 ps
     - 45 ps
     - 14 ps
     - 14 ps

The trunk must deliver ``clk_core`` to the four ports within 150 ps of each
other at either corner. It does so with 45 ps at the slow corner and 14 ps
at the fast one. The east branches arrive about 40 ps before the west ones
at the slow corner. Every regional gate sees the clock 0.203 to 0.204 ns
after its port at the slow corner and 0.092 ns after it at the fast one.

.. list-table:: Insertion and skew of each domain, run 015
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
     - 3.246
     - 3.702
     - 5.1
     - 0.456
     - 0.6
   * - ``clk_core``
     - 15,620
     - fast
     - 1.379
     - 1.543
     - 5.1
     - 0.164
     - 0.6
   * - ``clk_smp``
     - 1,389
     - slow
     - 2.637
     - 2.815
     - 4.6
     - 0.178
     - 0.6
   * - ``clk_smp``
     - 1,389
     - fast
     - 1.174
     - 1.248
     - 4.6
     - 0.074
     - 0.6
   * - ``hclk``
     - 1,017
     - slow
     - 1.095
     - 1.161
     - 2.7
     - 0.066
     - 0.6
   * - ``hclk``
     - 1,017
     - fast
     - 0.505
     - 0.543
     - 2.7
     - 0.038
     - 0.6

Insertion is the latest sink arrival, counted from the clock pin of the
top, and skew is the latest less the earliest. Every figure meets its
target. At the slow corner the earliest ``clk_core`` sink lies in
``u_band2`` (``u_engine.u_accumulator.total_q[15]``) and the latest in the
top's own tree (``u_seq.dump_mem_wdata[56]``).

.. list-table:: Sink arrivals by part, flat from the top pins, run 015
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
     - 3.561 to 3.702
     - 1.455 to 1.543
     - 125
     - 2.741 to 2.815
     - 1.174 to 1.205
   * - ``u_band0``
     - 3,159
     - 3.290 to 3.422
     - 1.393 to 1.451
     - 316
     - 2.704 to 2.767
     - 1.225 to 1.248
   * - ``u_band1``
     - 3,159
     - 3.291 to 3.422
     - 1.393 to 1.452
     - 316
     - 2.637 to 2.700
     - 1.200 to 1.223
   * - ``u_band2``
     - 3,159
     - 3.246 to 3.378
     - 1.379 to 1.438
     - 316
     - 2.650 to 2.714
     - 1.220 to 1.243
   * - ``u_band3``
     - 3,159
     - 3.252 to 3.384
     - 1.383 to 1.442
     - 316
     - 2.655 to 2.719
     - 1.222 to 1.245

All ``hclk`` sinks are in the top. The partition timed alone from its own
ports gives a ``clk_core`` insertion of 1.657 ns with 0.131 ns of skew over
3,159 sinks, and a ``clk_smp`` insertion of 1.093 ns with 0.064 ns over 316
sinks, at the slow corner. At the fast corner these are 0.710 ns with
0.059 ns and 0.518 ns with 0.024 ns (run 015).

Gate-enable checks
------------------

Each partition's regional gate is enabled by ``u_seq.region_en[n]``, a
register on the top's delayed ``clk_core`` tap, and the gate must open on
the cycle after the grant. The check is timed flat across both levels by
``make check-gate-enable`` at both corners and in both modes. The launch
arrival is the clock at the register and the capture arrival the clock at
the gate, both of the setup check (hold uses the late capture arrival).
The enable is launched about 1.8 ns after the gate's clock at the slow
corner, which the setup check pays and the hold check gains.

.. list-table:: Regional gate enable timing, run 015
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
     - func
     - 3.661
     - 1.841
     - +3.920
     - +3.478
   * - ``u_band0``
     - fast
     - func
     - 1.524
     - 0.779
     - +6.644
     - +1.260
   * - ``u_band0``
     - slow
     - shift
     - 3.420
     - 1.624
     - +34.473
     - +3.478
   * - ``u_band0``
     - fast
     - shift
     - 1.432
     - 0.696
     - +37.197
     - +1.260
   * - ``u_band1``
     - slow
     - func
     - 3.652
     - 1.842
     - +4.953
     - +2.651
   * - ``u_band1``
     - fast
     - func
     - 1.530
     - 0.779
     - +6.995
     - +0.978
   * - ``u_band1``
     - slow
     - shift
     - 3.412
     - 1.624
     - +35.506
     - +2.651
   * - ``u_band1``
     - fast
     - shift
     - 1.439
     - 0.696
     - +37.548
     - +0.978
   * - ``u_band2``
     - slow
     - func
     - 3.645
     - 1.802
     - +2.649
     - +4.653
   * - ``u_band2``
     - fast
     - func
     - 1.523
     - 0.766
     - +6.211
     - +1.664
   * - ``u_band2``
     - slow
     - shift
     - 3.404
     - 1.584
     - +33.202
     - +4.653
   * - ``u_band2``
     - fast
     - shift
     - 1.431
     - 0.684
     - +36.764
     - +1.664
   * - ``u_band3``
     - slow
     - func
     - 3.648
     - 1.807
     - +4.276
     - +3.207
   * - ``u_band3``
     - fast
     - func
     - 1.530
     - 0.770
     - +6.764
     - +1.171
   * - ``u_band3``
     - slow
     - shift
     - 3.408
     - 1.589
     - +34.830
     - +3.207
   * - ``u_band3``
     - fast
     - shift
     - 1.439
     - 0.688
     - +37.317
     - +1.171

The worst setup slack is +2.649 ns (``u_band2``, slow, functional) and the
worst hold slack +0.978 ns (``u_band1``, fast). In shift mode ``test_clk``
enters the same trees at the clock muxes, so hold equals that of the
functional mode.

Idle power
----------

With the sequencer idle (``CTRL.enable`` cleared after the last series) and
the front ends still running, the standard cells draw 19.56 mW against
171.52 mW at full load, which is 11.4% against a limit of 18%
(``make check-idle-power``, run 015). Of the idle figure, 5.14 mW is clock
power.

.. list-table:: Idle power measurement, run 015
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
     - 18,003 of 18,003 in both windows: 16,467 on their output net and
       1,536 on their register name, 90 of them with inverted duty
   * - full load, sequential, combinational and clock
     - 80.48, 63.34 and 27.70 mW
   * - idle, sequential, combinational and clock
     - 11.68, 2.74 and 5.14 mW

A register is matched on its register name where a buffer added in layout
has renamed its output net, and a register that resets to 1 and is kept
inverted by synthesis takes the inverted duty. No register is left without
a simulated signal, so the figure needs no bound. The gated trees get the
toggle rate that the duty of each regional gate's enable allows in the
window. The SRAMs are left out of both figures.
