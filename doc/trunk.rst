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
   * - ``clk_core_top_delay_<k>_buffer``
     - ``sg13g2_buf_1``, ``_2``, ``_4`` or ``sg13g2_dlygate4sd3_1``
     - beside the branch point
     - the next stage, the last ``clk_core_top_buffer``
   * - ``clk_core_top_buffer``
     - ``sg13g2_buf_4``, ``_8`` or ``_16``
     - beside the branch point
     - the top's own tree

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
branch point, whose tree the tree builder makes. The partitions' sinks lie
about 1.5 ns behind their ports, which the tree builder does not see, so a
chain of buffers delays the tap. Its length and stage sizes and the size of
``clk_core_top_buffer`` are derived in the flow
(``flow/scripts/clock_tap_scafell_bb.tcl``):

* The routed partition views carry, for each clock port, the window of late
  sink arrivals behind the port at five input slews
  (``bb_band_<corner>.clock``, timed on the partition's own extraction in
  the same session as that corner's Liberty).
* Once the top's tree is built, the partitions' window at the slow and the
  fast corner is each port's arrival plus the window at the port's slew,
  and the top's own window is measured from ``clk_core_top_buffer``.
* The chain grows one stage at a time, and every mix of stage sizes around
  the best length is tried, for each size of ``clk_core_top_buffer``. The
  one whose worse corner lies nearest the partitions' middle stands. The
  estimate takes sign-off's corner scaling of the wire capacitance for this.
* After routing the same figures are taken on sign-off's extraction. If
  either corner is more than 35 ps off, the sizes and the length are set
  again before the last repair.

A changed partition therefore re-centres the top without a new count. A
buffer stage moves the slow corner about 2.4 times as far as the fast one,
the partitions' window 2.33 times and the top's own tree 2.46 times, so the
two corners cannot both be brought to the middle. The mix of sizes finds
the best balance for the tree at hand, which lay within 25 to 74 ps either
way on the layouts of run 016. The design's own bound is 50 ps at each
corner, and ``clk_core`` skew at most 0.25 ns, against the specification's
0.6 ns. ``make check-clocks`` fails either.

``clk_smp`` runs from its west pin through the west and south channels to
``u_mux_smp`` beside ``u_mux_core``, and ``hclk`` enters at the north edge
through ``u_mux_hclk``. Both get trees of their own from the tree builder.

Leaves of release 1.2
---------------------

Release 1.2 adds 43 registers to the top's routed layout of release 1.1
for the series-done events. They hang on seven leaf drivers of their own
(``eco_clock_leaf_0`` to ``eco_clock_leaf_6``), three on the top's
``clk_core`` tree (17 registers) and four on the ``hclk`` tree (26
registers), so no leaf driver of release 1.1 takes a new sink. Each new
driver is of the family of the existing leaves on its tree (buffers on
``clk_core``, inverters on ``hclk``), drives at most 8 registers and hangs
on a tree net one level up that had fewer than 8 sinks. Its size is the one
of its family that brings the mean arrival of its registers at the slow
corner closest to that of the registers on the other leaves of the same
net. The trunk, the delayed tap and the leaves of release 1.1 are not
changed.

.. list-table:: Leaf drivers added in release 1.2, from the layout step of run 019, slow corner
   :header-rows: 1

   * - driver
     - tree net
     - cell
     - registers
     - other registers on the net (ns)
     - its registers against them (ps)
   * - ``eco_clock_leaf_3``
     - ``clknet_11_28__f_clk_core_top``
     - ``sg13g2_buf_8``
     - 7
     - 3.385
     - -29
   * - ``eco_clock_leaf_4``
     - ``clknet_11_28__f_clk_core_top``
     - ``sg13g2_buf_8``
     - 6
     - 3.391
     - -28
   * - ``eco_clock_leaf_6``
     - ``clknet_11_21__f_clk_core_top``
     - ``sg13g2_buf_4``
     - 4
     - 3.437
     - +9
   * - ``eco_clock_leaf_0``
     - ``clknet_8_8__f_hclk_mux``
     - ``sg13g2_inv_8``
     - 6
     - 1.133
     - +15
   * - ``eco_clock_leaf_1``
     - ``clknet_8_12__f_hclk_mux``
     - ``sg13g2_inv_8``
     - 6
     - 1.107
     - +8
   * - ``eco_clock_leaf_2``
     - ``clknet_8_11__f_hclk_mux``
     - ``sg13g2_inv_8``
     - 6
     - 1.098
     - +4
   * - ``eco_clock_leaf_5``
     - ``clknet_8_7__f_hclk_mux``
     - ``sg13g2_inv_8``
     - 8
     - 1.112
     - +10

Measured arrivals
-----------------

Every figure below comes from ``make check-clocks`` on the routed layouts
of run 019 (release 1.2), with sign-off's parasitics of each corner and
the functional constraints. An arrival is the late arrival of the rising
edge with the constraints' derates (5% on cells and nets). Sinks are
register clock pins and SRAM clock pins (``A_CLK`` and ``B_CLK``), so the 15
SRAM clock pins on ``clk_core`` and the 8 on ``clk_smp`` are included. The
slow corner is 1.08 V and 125 C, the fast corner 1.32 V and -40 C.

.. list-table:: clk_core at the partition ports and regional gates, run 019
   :header-rows: 1

   * - partition
     - place
     - port, slow (ns)
     - gate, slow (ns)
     - port, fast (ns)
     - gate, fast (ns)
   * - ``u_band0``
     - southwest
     - 1.783
     - 2.132
     - 0.751
     - 0.934
   * - ``u_band1``
     - northwest
     - 1.791
     - 2.139
     - 0.755
     - 0.937
   * - ``u_band2``
     - southeast
     - 1.782
     - 2.130
     - 0.750
     - 0.932
   * - ``u_band3``
     - northeast
     - 1.794
     - 2.142
     - 0.757
     - 0.939
   * - spread
     - 
     - 11 ps
     - 11 ps
     - 7 ps
     - 7 ps

The trunk must deliver ``clk_core`` to the four ports within 150 ps of each
other at either corner. It does so with 11 ps at the slow corner and 7 ps
at the fast one. Every regional gate sees the clock 0.348 to 0.349 ns after
its port at the slow corner and 0.182 to 0.183 ns after it at the fast one.

.. list-table:: Insertion and skew of each domain, run 019
   :header-rows: 1

   * - clock
     - sinks
     - corner
     - insertion (ns)
     - insertion target (ns)
     - skew (ns)
     - skew target (ns)
   * - ``clk_core``
     - 15,637
     - slow
     - 3.462
     - 5.1
     - 0.214
     - 0.6, 0.25 by design
   * - ``clk_core``
     - 15,637
     - fast
     - 1.465
     - 5.1
     - 0.128
     - 0.6, 0.25 by design
   * - ``clk_smp``
     - 1,389
     - slow
     - 2.746
     - 4.6
     - 0.113
     - 0.6
   * - ``clk_smp``
     - 1,389
     - fast
     - 1.222
     - 4.6
     - 0.108
     - 0.6
   * - ``hclk``
     - 1,043
     - slow
     - 1.160
     - 2.7
     - 0.083
     - 0.6
   * - ``hclk``
     - 1,043
     - fast
     - 0.530
     - 2.7
     - 0.041
     - 0.6

Insertion is the latest sink arrival, counted from the clock pin of the
top, and skew is the latest less the earliest. Every figure meets its
target. At the slow corner the registers added in release 1.2 change the
``clk_core`` skew from 0.204 to 0.214 ns and the ``hclk`` skew from 0.053
to 0.083 ns against release 1.1 (run 017).

.. list-table:: Sink arrivals by part, flat from the top pins, run 019
   :header-rows: 1

   * - part
     - ``clk_core`` sinks
     - ``clk_core``, slow (ns)
     - ``clk_core``, fast (ns)
     - ``clk_smp`` sinks
     - ``clk_smp``, slow (ns)
     - ``clk_smp``, fast (ns)
   * - top
     - 3,001
     - 3.251 to 3.462
     - 1.337 to 1.456
     - 125
     - 2.701 to 2.746
     - 1.113 to 1.173
   * - ``u_band0``
     - 3,159
     - 3.249 to 3.370
     - 1.396 to 1.461
     - 316
     - 2.678 to 2.727
     - 1.190 to 1.222
   * - ``u_band1``
     - 3,159
     - 3.256 to 3.377
     - 1.399 to 1.463
     - 316
     - 2.678 to 2.728
     - 1.185 to 1.217
   * - ``u_band2``
     - 3,159
     - 3.248 to 3.369
     - 1.393 to 1.458
     - 316
     - 2.635 to 2.684
     - 1.163 to 1.195
   * - ``u_band3``
     - 3,159
     - 3.259 to 3.380
     - 1.400 to 1.465
     - 316
     - 2.633 to 2.683
     - 1.163 to 1.195

The middle of the top's own ``clk_core`` sinks lies 43 ps after the middle
of the partitions' at the slow corner (3.356 against 3.314 ns) and 33 ps
before it at the fast corner (1.397 against 1.429 ns), within the design's
50 ps. In release 1.1 (run 017) the top's own sinks lay at 3.251 to
3.451 ns at the slow corner, with their middle 38 ps after the partitions'.
All ``hclk`` sinks are in the top. The partition timed alone from its own
ports gives a ``clk_core`` insertion of 1.651 ns with 0.121 ns of skew over
3,159 sinks, and a ``clk_smp`` insertion of 1.051 ns with 0.050 ns over 316
sinks, at the slow corner. At the fast corner these are 0.735 ns with
0.065 ns and 0.495 ns with 0.031 ns (run 019, as in run 017).

Scan clock
----------

With ``scan_mode`` at 1 the clock muxes ``u_mux_core``, ``u_mux_smp`` and
``u_mux_hclk`` pass ``test_clk`` into the trees of the three functional
clocks, so the test clock reaches every register through the tree of its
own domain. The figures below are late arrivals of ``test_clk`` in shift
mode on the layouts of run 019, from ``make report-shift-clocks``, which
finds the tree of each sink by tracing its clock pin back through buffers,
inverters and latch gates to a partition clock port or a top clock mux.

.. list-table:: test_clk in shift mode by part and tree, run 019
   :header-rows: 1

   * - part
     - tree
     - sinks
     - slow (ns)
     - skew, slow (ns)
     - fast (ns)
     - skew, fast (ns)
   * - top
     - ``clk_core``
     - 3,001
     - 3.017 to 3.226
     - 0.209
     - 1.247 to 1.367
     - 0.119
   * - top
     - ``clk_smp``
     - 125
     - 2.452 to 2.497
     - 0.045
     - 1.018 to 1.078
     - 0.060
   * - top
     - ``hclk``
     - 1,043
     - 2.832 to 2.916
     - 0.083
     - 1.100 to 1.141
     - 0.041
   * - each partition
     - ``clk_core``
     - 3,159
     - 3.013 to 3.145
     - 0.121
     - 1.304 to 1.375
     - 0.065
   * - each partition
     - ``clk_smp``
     - 316
     - 2.385 to 2.480
     - 0.050
     - 1.068 to 1.126
     - 0.032
   * - a partition, both trees
     - 
     - 3,475
     - 
     - 0.707 to 0.761
     - 
     - 0.276 to 0.307
   * - all
     - all
     - 18,069
     - 2.385 to 3.226
     - 0.841
     - 1.018 to 1.375
     - 0.357

Each tree keeps its functional skew in shift mode. The spread over all
sinks (0.841 ns slow, 0.357 ns fast) is the offset between the trees.
Inside a partition the ``clk_core``
sinks, behind the regional gate, come about 0.6 ns after the ``clk_smp``
sinks at the slow corner.

The design reads the 0.6 ns skew target per functional clock domain. The
requirements ask for "0.6 ns within each domain, across all partitions"
(*Scafell-BB partition hand-off*, Targets), and the test clock is no domain
with a tree of its own: it is "used in scan shift only" at 25 MHz, with all
three clocks replaced by it (same document, Clocks). The architecture plan
balances the top's ``clk_core`` and ``clk_smp`` sinks to the partitions'
(*Scafell-BB architecture plan*, Clocks, timing and power) and keeps every
scan chain inside one functional domain (Test). ``make check-clocks``
therefore holds each functional tree to 0.6 ns and reports ``test_clk``
without a target. At 25 MHz the offset costs nothing in setup (flat
shift-mode setup +17.160 ns). Hold is covered by timing every shift-mode
path at both corners, in sign-off and flat.

No scan path crosses from one tree to another: every scan input is fed
from a flop of its own tree or from a ``scan_in`` pin, and each partition
chain runs from a top ``scan_in`` pin to a top ``scan_out`` pin. No lockup
latch is needed. The paths that see the offset between the trees are
functional paths between domains and the tester's port paths, which the
library's flops time in shift mode as in capture.

.. list-table:: Worst shift-mode hold slack by kind of path, fast corner, run 019, flat
   :header-rows: 1

   * - paths
     - endpoints
     - worst (ns)
   * - data, ``hclk`` tree to ``clk_core`` tree at the top
     - 76
     - +0.048
   * - data within a partition's ``clk_smp`` tree
     - 1,504
     - +0.050
   * - data within a partition's ``clk_core`` tree
     - 12,207
     - +0.061
   * - data within the top's ``clk_core`` tree
     - 2,593
     - +0.076
   * - scan shift within the top's ``clk_core`` tree
     - 2,996
     - +0.097
   * - data, ``clk_smp`` tree to ``clk_core`` tree at the top
     - 18
     - +0.108
   * - scan shift within a partition's ``clk_core`` tree
     - 12,612
     - +0.123
   * - data, partition ``clk_core`` to the top's ``clk_core``
     - 598
     - +0.256

.. list-table:: Worst shift-mode hold slack, run 019
   :header-rows: 1

   * - timing
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - ``bb_band`` sign-off
     - +0.180
     - +0.123
     - +0.050
   * - ``scafell_bb`` sign-off
     - +0.191
     - +0.118
     - +0.048
   * - flat, ``make check-flat``
     - +0.180
     - 
     - +0.050

Gate-enable checks
------------------

Each partition's regional gate is enabled by ``u_seq.region_en[n]``, a
register on the top's delayed ``clk_core`` tap, and the gate must open on
the cycle after the grant. The check is timed flat across both levels by
``make check-gate-enable`` at both corners and in both modes. The launch
arrival is the clock at the register and the capture arrival the clock at
the gate, both of the setup check (hold uses the late capture arrival).
The enable is launched about 1.5 ns after the gate's clock at the slow
corner, which the setup check pays and the hold check gains.

.. list-table:: Regional gate enable timing, run 019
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
     - 3.448
     - 1.929
     - +3.758
     - +3.776
   * - ``u_band0``
     - slow
     - shift
     - 3.211
     - 1.714
     - +34.311
     - +3.776
   * - ``u_band0``
     - fast
     - func
     - 1.449
     - 0.845
     - +6.643
     - +1.295
   * - ``u_band0``
     - fast
     - shift
     - 1.358
     - 0.763
     - +37.196
     - +1.295
   * - ``u_band1``
     - slow
     - func
     - 3.412
     - 1.935
     - +5.488
     - +2.183
   * - ``u_band1``
     - slow
     - shift
     - 3.175
     - 1.720
     - +36.040
     - +2.183
   * - ``u_band1``
     - fast
     - func
     - 1.436
     - 0.848
     - +7.210
     - +0.780
   * - ``u_band1``
     - fast
     - shift
     - 1.346
     - 0.766
     - +37.763
     - +0.780
   * - ``u_band2``
     - slow
     - func
     - 3.350
     - 1.927
     - +4.472
     - +3.131
   * - ``u_band2``
     - slow
     - shift
     - 3.112
     - 1.712
     - +35.025
     - +3.131
   * - ``u_band2``
     - fast
     - func
     - 1.396
     - 0.843
     - +6.783
     - +1.169
   * - ``u_band2``
     - fast
     - shift
     - 1.305
     - 0.761
     - +37.336
     - +1.169
   * - ``u_band3``
     - slow
     - func
     - 3.423
     - 1.938
     - +4.833
     - +2.724
   * - ``u_band3``
     - slow
     - shift
     - 3.186
     - 1.722
     - +35.386
     - +2.724
   * - ``u_band3``
     - fast
     - func
     - 1.440
     - 0.849
     - +6.977
     - +0.973
   * - ``u_band3``
     - fast
     - shift
     - 1.349
     - 0.767
     - +37.530
     - +0.973

The worst setup slack is +3.758 ns (``u_band0``, slow, functional) and the
worst hold slack +0.780 ns (``u_band1``, fast). In shift mode ``test_clk``
enters the same trees at the clock muxes, so hold equals that of the
functional mode.

Idle power
----------

With the sequencer idle (``CTRL.enable`` cleared after the last series) and
the front ends still running, the standard cells draw 19.61 mW against
165.12 mW at full load, which is 11.9% against a limit of 18% (``make
check-idle-power``, run 019). Of the idle figure, 5.22 mW is clock power.

.. list-table:: Idle power measurement, run 019
   :header-rows: 1

   * - item
     - value
   * - activity
     - ``workload`` run of the testbench on the RTL, mapped by name onto the
       registers of the routed netlists
   * - full-load window
     - 52.003 us from 604.718 us, all four bands running passes back to back
   * - idle window
     - 25.000 us from 976.458 us
   * - corner
     - typical, 1.20 V and 25 C
   * - parasitics
     - sign-off's typical extraction of both levels
   * - registers annotated
     - 18,046 of 18,046 in both windows: 16,510 on their output net and
       1,536 on their register name, 90 of them with inverted duty
   * - full load, sequential, combinational and clock
     - 79.85, 59.45 and 25.82 mW
   * - idle, sequential, combinational and clock
     - 11.68, 2.70 and 5.22 mW

A register is matched on its register name where a buffer added in layout
has renamed its output net, and a register that resets to 1 and is kept
inverted by synthesis takes the inverted duty. No register is left without
a simulated signal, so the figure needs no bound. The gated trees get the
toggle rate that the duty of each regional gate's enable allows in the
window. The SRAMs are left out of both figures.
