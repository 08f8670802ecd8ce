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
(758.88, 559.44) um in the partition's own coordinates in the routed
partition of run 026.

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
the best balance for the tree at hand. The design's own bound is 50 ps at
each corner, and ``clk_core`` skew at most 0.25 ns, against the
specification's 0.6 ns. ``make check-clocks`` fails either.

``clk_smp`` runs from its west pin through the west and south channels to
``u_mux_smp`` beside ``u_mux_core``, and ``hclk`` enters at the north edge
through ``u_mux_hclk``. Both get trees of their own from the tree builder.

Release 1.2's leaves and the spare flip-flops
---------------------------------------------

The 43 registers that release 1.2 added for the series-done events are
synthesized with the rest of the top and hang on the trees that the tree
builder makes. The seven leaf drivers of release 1.2's ECO
(``eco_clock_leaf_0`` to ``eco_clock_leaf_6``) are no longer present, and
their figures remain in *Run 019: release 1.2*.

Each partition contains 18 spare clusters with 36 spare flip-flops, of
which 28 are on ``clk_core`` behind the regional gate and 8 on ``clk_smp``.
The top contains 30 clusters with 60 spare flip-flops, all on ``clk_smp``.
The top's spares are kept off the other two clocks. On the clock of the
nearest register, 40 of them sat on ``clk_core`` far from any ``clk_core``
register and took that tree beyond the design's 0.25 ns and 50 ps, and on
``hclk`` their spread cost enough hold buffers to take the top over its
cell area and power goals (*Run 020: release 1.3*, sections "Trial
layouts" and "Cause of the two misses"). In run 026 the ``clk_smp`` tree
reaches the top's spares at 3.235 to 3.425 ns at the slow corner, and they
are the earliest and the latest of its 1,481 sinks. The partitions'
``clk_smp`` sinks lie at 3.250 to 3.381 ns. Neither figure has a bound
against the partitions, and the port budgets of ``clk_smp`` count from its
mean arrival (see the integration notes, section "Constraints").

Measured arrivals
-----------------

Every figure below comes from ``make check-clocks`` on the routed layouts
of run 026 (release 1.5), with sign-off's parasitics of each corner and
the functional constraints. An arrival is the late arrival of the rising
edge with the constraints' derates (5% on cells and nets). Sinks are
register clock pins and SRAM clock pins (``A_CLK`` and ``B_CLK``), so the 15
SRAM clock pins on ``clk_core`` and the 8 on ``clk_smp`` are included. The
spare flip-flops are included as well. The slow corner is 1.08 V and 125 C,
the fast corner 1.32 V and -40 C. Spreads and differences are taken before
the arrivals are rounded, so they can differ by 1 ps from the rounded
figures.

.. list-table:: clk_core at the partition ports and regional gates, run 026
   :header-rows: 1

   * - partition
     - place
     - port, slow (ns)
     - gate, slow (ns)
     - port, fast (ns)
     - gate, fast (ns)
   * - ``u_band0``
     - southwest
     - 1.746
     - 2.086
     - 0.716
     - 0.882
   * - ``u_band1``
     - northwest
     - 1.744
     - 2.083
     - 0.712
     - 0.877
   * - ``u_band2``
     - southeast
     - 1.727
     - 2.066
     - 0.707
     - 0.873
   * - ``u_band3``
     - northeast
     - 1.738
     - 2.077
     - 0.712
     - 0.878
   * - spread
     - 
     - 19 ps
     - 20 ps
     - 9 ps
     - 9 ps

The trunk must deliver ``clk_core`` to the four ports within 150 ps of each
other at either corner. It does so with 19 ps at the slow corner and 9 ps
at the fast one. Every regional gate sees the clock 0.339 to 0.340 ns after
its port at the slow corner and 0.166 ns after it at the fast one.

.. list-table:: Insertion and skew of each domain, run 026
   :header-rows: 1

   * - clock
     - sinks
     - corner
     - insertion (ns)
     - insertion target (ns)
     - skew (ns)
     - skew target (ns)
   * - ``clk_core``
     - 15,791
     - slow
     - 3.300
     - 5.1
     - 0.222
     - 0.6, 0.25 by design
   * - ``clk_core``
     - 15,791
     - fast
     - 1.368
     - 5.1
     - 0.107
     - 0.6, 0.25 by design
   * - ``clk_smp``
     - 1,481
     - slow
     - 3.425
     - 4.6
     - 0.190
     - 0.6
   * - ``clk_smp``
     - 1,481
     - fast
     - 1.542
     - 4.6
     - 0.208
     - 0.6
   * - ``hclk``
     - 1,043
     - slow
     - 1.140
     - 2.7
     - 0.041
     - 0.6
   * - ``hclk``
     - 1,043
     - fast
     - 0.533
     - 2.7
     - 0.022
     - 0.6

Insertion is the latest sink arrival, counted from the clock pin of the
top, and skew is the latest less the earliest. Every figure meets its
target. At the slow corner the top's spare flip-flops are both the
earliest and the latest ``clk_smp`` sinks, so they set its skew. At the
fast corner the earliest ``clk_smp`` sink is a spare flip-flop of the top
and the latest a register of ``u_band1``.

.. list-table:: Sink arrivals by part, flat from the top pins, run 026
   :header-rows: 1

   * - part
     - ``clk_core`` sinks
     - ``clk_core``, slow (ns)
     - ``clk_core``, fast (ns)
     - ``clk_smp`` sinks
     - ``clk_smp``, slow (ns)
     - ``clk_smp``, fast (ns)
   * - top
     - 3,043
     - 3.078 to 3.300
     - 1.261 to 1.347
     - 185
     - 3.235 to 3.425
     - 1.334 to 1.441
   * - ``u_band0``
     - 3,187
     - 3.114 to 3.240
     - 1.307 to 1.368
     - 324
     - 3.250 to 3.295
     - 1.477 to 1.515
   * - ``u_band1``
     - 3,187
     - 3.111 to 3.237
     - 1.302 to 1.363
     - 324
     - 3.336 to 3.381
     - 1.504 to 1.542
   * - ``u_band2``
     - 3,187
     - 3.094 to 3.220
     - 1.298 to 1.358
     - 324
     - 3.289 to 3.335
     - 1.475 to 1.513
   * - ``u_band3``
     - 3,187
     - 3.105 to 3.231
     - 1.302 to 1.363
     - 324
     - 3.312 to 3.358
     - 1.478 to 1.516

The middle of the top's own ``clk_core`` sinks lies 22 ps after the middle
of the partitions' at the slow corner (3.189 against 3.167 ns) and 29 ps
before it at the fast corner (1.304 against 1.333 ns), within the design's
50 ps. The top's 185 ``clk_smp`` sinks are its 125 registers and the 60
spare flip-flops, and all 1,043 ``hclk`` sinks are in the top. The
partition timed alone from its own ports gives a ``clk_core`` insertion of
1.555 ns with 0.126 ns of skew over 3,187 sinks, and a ``clk_smp``
insertion of 1.004 ns with 0.046 ns over 324 sinks, at the slow corner. At
the fast corner these are 0.677 ns with 0.061 ns and 0.524 ns with
0.038 ns.

Release 1.4
~~~~~~~~~~~

The metal-only change was release 1.4's, made on release 1.3's routed top,
and the release table names the commit at which it runs (README,
"Releases").
Release 1.5 is built from source at both levels, and its trees are those
measured above.

Scan clock
----------

With ``scan_mode`` at 1 the clock muxes ``u_mux_core``, ``u_mux_smp`` and
``u_mux_hclk`` pass ``test_clk`` into the trees of the three functional
clocks, so the test clock reaches every register through the tree of its
own domain. The figures below are late arrivals of ``test_clk`` in shift
mode on the layouts of run 026, from ``make report-shift-clocks``, which
finds the tree of each sink by tracing its clock pin back through buffers,
inverters and latch gates to a partition clock port or a top clock mux.

.. list-table:: test_clk in shift mode by part and tree, run 026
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
     - 3,043
     - 2.844 to 3.066
     - 0.222
     - 1.172 to 1.258
     - 0.086
   * - top
     - ``clk_smp``
     - 185
     - 2.896 to 3.087
     - 0.191
     - 1.205 to 1.312
     - 0.107
   * - top
     - ``hclk``
     - 1,043
     - 2.827 to 2.868
     - 0.041
     - 1.115 to 1.137
     - 0.022
   * - each partition
     - ``clk_core``
     - 3,187
     - 2.861 to 3.007
     - 0.126
     - 1.208 to 1.279
     - 0.061
   * - each partition
     - ``clk_smp``
     - 324
     - 2.912 to 3.044
     - 0.046
     - 1.345 to 1.413
     - 0.038
   * - a partition, both trees
     - 
     - 3,511
     - 
     - 0.126 to 0.166
     - 
     - 0.168 to 0.200
   * - all
     - all
     - 18,315
     - 2.827 to 3.087
     - 0.259
     - 1.115 to 1.413
     - 0.298

The rows of each partition give the earliest and latest sink of the four
partitions and the skew within one. Each tree keeps its functional skew in
shift mode. The spread over all sinks (0.259 ns slow, 0.298 ns fast) is
the offset between the trees. The top's ``hclk`` tree starts first at both
corners. The top's ``clk_smp`` tree, whose first and last sinks are its
spare flip-flops, ends last at the slow corner, and the partitions'
``clk_smp`` trees end last at the fast one. Inside a partition the
``clk_smp`` sinks start 0.031 to 0.120 ns after the ``clk_core`` sinks,
which lie behind the regional gate, at the slow corner.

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
shift-mode setup +18.202 ns). Hold is covered by timing every shift-mode
path at both corners, in sign-off and flat.

No scan path crosses from one tree to another: every scan input is fed
from a flop of its own tree or from a ``scan_in`` pin, and each partition
chain runs from a top ``scan_in`` pin to a top ``scan_out`` pin. No lockup
latch is needed. The paths that see the offset between the trees are
functional paths between domains and the tester's port paths, which the
library's flops time in shift mode as in capture.

.. list-table:: Worst shift-mode hold slack by kind of path, fast corner, run 026, flat
   :header-rows: 1

   * - paths
     - endpoints
     - worst (ns)
   * - data, ``hresetn`` to a partition's ``clk_smp`` tree
     - 4
     - +0.007
   * - data within a partition's ``clk_smp`` tree
     - 1,417
     - +0.029
   * - data within a partition's ``clk_core`` tree
     - 12,208
     - +0.052
   * - data, ``hclk`` tree to ``clk_core`` tree at the top
     - 76
     - +0.052
   * - data within the top's ``clk_core`` tree
     - 2,563
     - +0.057
   * - scan shift within a partition's ``clk_core`` tree
     - 12,724
     - +0.105
   * - scan shift within the top's ``clk_core`` tree
     - 3,038
     - +0.113
   * - scan shift within the top's ``clk_smp`` tree
     - 184
     - +0.128
   * - data, the top's ``hclk`` tree to a partition's ``clk_smp`` tree
     - 95
     - +0.140
   * - scan shift within the top's ``hclk`` tree
     - 1,042
     - +0.159

These are the ten kinds of path with the least hold slack. The scan shift
within the top's ``clk_smp`` tree runs through the top's spare flip-flops
and keeps +0.128 ns. ``make report-shift-clocks`` times on the open timer
and ``make check-flat`` on the router's, which finds no shift-mode path
below +0.009 ns.

.. list-table:: Worst shift-mode hold slack, run 026
   :header-rows: 1

   * - timing
     - slow (ns)
     - fast (ns)
   * - flat, ``make check-flat``
     - +0.168
     - +0.009
   * - ``bb_band`` sign-off
     - +0.168
     - +0.029
   * - ``scafell_bb`` sign-off
     - +0.184
     - +0.052

Gate-enable checks
------------------

Each partition's regional gate is enabled by ``u_seq.region_en[n]``, a
register on the top's delayed ``clk_core`` tap, and the gate must open on
the cycle after the grant. The check is timed flat across both levels by
``make check-gate-enable`` at both corners and in both modes. The launch
arrival is the clock at the register and the capture arrival the clock at
the gate, both of the setup check (hold uses the late capture arrival).
The enable is launched 1.29 to 1.40 ns after the gate's clock at the slow
corner, which the setup check pays and the hold check gains.

.. list-table:: Regional gate enable timing, run 026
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
     - 3.180
     - 1.888
     - +4.556
     - +2.910
   * - ``u_band0``
     - slow
     - shift
     - 2.944
     - 1.674
     - +35.109
     - +2.910
   * - ``u_band0``
     - fast
     - func
     - 1.318
     - 0.798
     - +6.894
     - +1.027
   * - ``u_band0``
     - fast
     - shift
     - 1.228
     - 0.717
     - +37.447
     - +1.027
   * - ``u_band1``
     - slow
     - func
     - 3.282
     - 1.885
     - +5.412
     - +2.233
   * - ``u_band1``
     - slow
     - shift
     - 3.045
     - 1.671
     - +35.964
     - +2.233
   * - ``u_band1``
     - fast
     - func
     - 1.338
     - 0.794
     - +7.200
     - +0.785
   * - ``u_band1``
     - fast
     - shift
     - 1.248
     - 0.713
     - +37.753
     - +0.785
   * - ``u_band2``
     - slow
     - func
     - 3.185
     - 1.869
     - +3.184
     - +4.148
   * - ``u_band2``
     - slow
     - shift
     - 2.949
     - 1.656
     - +33.738
     - +4.148
   * - ``u_band2``
     - fast
     - func
     - 1.325
     - 0.790
     - +6.462
     - +1.423
   * - ``u_band2``
     - fast
     - shift
     - 1.235
     - 0.708
     - +37.015
     - +1.423
   * - ``u_band3``
     - slow
     - func
     - 3.184
     - 1.879
     - +4.933
     - +2.624
   * - ``u_band3``
     - slow
     - shift
     - 2.948
     - 1.666
     - +35.487
     - +2.624
   * - ``u_band3``
     - fast
     - func
     - 1.324
     - 0.794
     - +7.003
     - +0.951
   * - ``u_band3``
     - fast
     - shift
     - 1.234
     - 0.713
     - +37.556
     - +0.951

The worst setup slack is +3.184 ns (``u_band2``, slow, functional) and the
worst hold slack +0.785 ns (``u_band1``, fast). In shift mode ``test_clk``
enters the same trees at the clock muxes, so hold equals that of the
functional mode.

Idle power
----------

With the sequencer idle (``CTRL.enable`` cleared after the last series) and
the front ends still running, the standard cells draw 19.85 mW against
166.32 mW at full load, which is 11.9% against a limit of 18% (``make
check-idle-power``, run 026). Of the idle figure, 5.12 mW is clock power.

.. list-table:: Idle power measurement, run 026
   :header-rows: 1

   * - item
     - value
   * - activity
     - ``workload`` run of the testbench on the RTL, mapped by name onto the
       registers of the routed netlists
   * - full-load window
     - 52.003 us from 604.718 us, all four bands running passes back to back
   * - idle window
     - 25.000 us from 976.578 us
   * - corner
     - typical, 1.20 V and 25 C
   * - parasitics
     - sign-off's typical extraction of both levels
   * - registers annotated
     - 18,088 of 18,292 in both windows: 16,552 on their output net and
       1,536 on their register name, 90 of them with inverted duty
   * - without a simulated signal
     - the 204 spare flip-flops, at the mean full-load rate of the annotated
       registers
   * - full load, sequential, combinational and clock
     - 80.54, 59.42 and 26.35 mW
   * - idle, sequential, combinational and clock
     - 12.00, 2.73 and 5.12 mW
   * - idle with the spare flip-flops at zero
     - 19.74 mW, 11.9% of full load

A register is matched on its register name where a buffer added in layout
has renamed its output net, and a register that resets to 1 and is kept
inverted by synthesis takes the inverted duty. The spare flip-flops have no
simulated signal, so the ratio is bounded by a second idle run with them at
zero, which also gives 11.9%. The gated trees get the toggle rate that
the duty of each regional gate's enable allows in the window. The SRAMs are
left out of both figures.
