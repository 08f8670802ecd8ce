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

Release 1.2's leaves and the spare flip-flops
---------------------------------------------

The 43 registers that release 1.2 added for the series-done events are
synthesized with the rest of the top in release 1.3 and hang on the trees
that the tree builder makes. The seven leaf drivers of the ECO
(``eco_clock_leaf_0`` to ``eco_clock_leaf_6``) are no longer present, and
their figures remain in the record of run 019.

Each partition contains 18 spare clusters with 36 spare flip-flops, of
which 30 are on ``clk_core`` behind the regional gate and 6 on ``clk_smp``.
The top contains 30 clusters with 60 spare flip-flops, all on ``clk_smp``.
When the top's spares were placed on the clock of the nearest register, 40
of them sat on ``clk_core`` in clusters 500 to 670 um from any ``clk_core``
register. The top's ``clk_core`` tree then spread over 0.300 ns at the slow
corner (3.103 to 3.403 ns), and its sinks lay 67 ps early against the
partitions' at the fast corner, beyond the design's 0.25 ns and 50 ps
(*Run 020: release 1.3*, Trial layouts, trial 6). On ``hclk`` (run 020)
``make check-clocks`` passed, but the ``hclk`` tree grew to 2.428 ns of
insertion delay (bound 2.7 ns) and 0.307 ns of skew at the slow corner, and
its spread cost 589 hold buffers, which took the top over its cell area and
power goals. On ``clk_smp`` (run 021, the release 1.3 sign-off run) the
``clk_smp`` tree reaches the spares at 3.006 to 3.296 ns at the slow
corner, the latest and earliest of its 1,473 sinks, and the partitions'
``clk_smp`` sinks move with it, from 2.596 to 2.670 ns in run 020 to 3.007
to 3.186 ns. Neither figure has a bound against the partitions, and the
port budgets of ``clk_smp`` count from its mean arrival (see the
integration notes, section "Constraints"). The tables below are those of
run 021.

Measured arrivals
-----------------

Every figure below comes from ``make check-clocks`` on the routed layouts
of run 021 (release 1.3), with sign-off's parasitics of each corner and
the functional constraints. An arrival is the late arrival of the rising
edge with the constraints' derates (5% on cells and nets). Sinks are
register clock pins and SRAM clock pins (``A_CLK`` and ``B_CLK``), so the 15
SRAM clock pins on ``clk_core`` and the 8 on ``clk_smp`` are included. The
spare flip-flops are included as well. The slow corner is 1.08 V and 125 C,
the fast corner 1.32 V and -40 C.

.. list-table:: clk_core at the partition ports and regional gates, run 021
   :header-rows: 1

   * - partition
     - place
     - port, slow (ns)
     - gate, slow (ns)
     - port, fast (ns)
     - gate, fast (ns)
   * - ``u_band0``
     - southwest
     - 1.798
     - 2.098
     - 0.738
     - 0.877
   * - ``u_band1``
     - northwest
     - 1.796
     - 2.095
     - 0.737
     - 0.876
   * - ``u_band2``
     - southeast
     - 1.774
     - 2.073
     - 0.728
     - 0.867
   * - ``u_band3``
     - northeast
     - 1.773
     - 2.072
     - 0.726
     - 0.866
   * - spread
     - 
     - 25 ps
     - 25 ps
     - 12 ps
     - 12 ps

The trunk must deliver ``clk_core`` to the four ports within 150 ps of each
other at either corner. It does so with 25 ps at the slow corner and 12 ps
at the fast one. Every regional gate sees the clock 0.299 ns after its port
at the slow corner and 0.139 to 0.140 ns after it at the fast one.

.. list-table:: Insertion and skew of each domain, run 021
   :header-rows: 1

   * - clock
     - sinks
     - corner
     - insertion (ns)
     - insertion target (ns)
     - skew (ns)
     - skew target (ns)
   * - ``clk_core``
     - 15,757
     - slow
     - 3.407
     - 5.1
     - 0.247
     - 0.6, 0.25 by design
   * - ``clk_core``
     - 15,757
     - fast
     - 1.421
     - 5.1
     - 0.134
     - 0.6, 0.25 by design
   * - ``clk_smp``
     - 1,473
     - slow
     - 3.296
     - 4.6
     - 0.290
     - 0.6
   * - ``clk_smp``
     - 1,473
     - fast
     - 1.446
     - 4.6
     - 0.181
     - 0.6
   * - ``hclk``
     - 1,043
     - slow
     - 1.597
     - 2.7
     - 0.069
     - 0.6
   * - ``hclk``
     - 1,043
     - fast
     - 0.637
     - 2.7
     - 0.047
     - 0.6

Insertion is the latest sink arrival, counted from the clock pin of the
top, and skew is the latest less the earliest. Every figure meets its
target. The ``clk_smp`` insertion at the slow corner rose from 2.746 ns in
release 1.2 (run 019) to 3.296 ns, and its skew from 0.113 to 0.290 ns,
because of the top's spare flip-flops, which are both the latest and the
earliest ``clk_smp`` sinks at that corner. ``hclk`` is back to release 1.2's
registers (1.160 ns and 0.083 ns in run 019).

.. list-table:: Sink arrivals by part, flat from the top pins, run 021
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
     - 3.190 to 3.407
     - 1.287 to 1.383
     - 185
     - 3.006 to 3.296
     - 1.264 to 1.390
   * - ``u_band0``
     - 3,189
     - 3.186 to 3.352
     - 1.339 to 1.421
     - 322
     - 3.084 to 3.137
     - 1.379 to 1.411
   * - ``u_band1``
     - 3,189
     - 3.183 to 3.349
     - 1.338 to 1.419
     - 322
     - 3.133 to 3.186
     - 1.414 to 1.446
   * - ``u_band2``
     - 3,189
     - 3.162 to 3.328
     - 1.329 to 1.411
     - 322
     - 3.007 to 3.060
     - 1.319 to 1.351
   * - ``u_band3``
     - 3,189
     - 3.161 to 3.327
     - 1.328 to 1.409
     - 322
     - 3.035 to 3.088
     - 1.357 to 1.388

The middle of the top's own ``clk_core`` sinks lies 42 ps after the middle
of the partitions' at the slow corner (3.299 against 3.256 ns) and 39 ps
before it at the fast corner (1.335 against 1.374 ns), within the design's
50 ps. The top's 185 ``clk_smp`` sinks are its 125 registers and the 60
spare flip-flops, and all 1,043 ``hclk`` sinks are in the top. The
partition timed alone from its
own ports gives a ``clk_core`` insertion of 1.601 ns with 0.166 ns of skew
over 3,189 sinks, and a ``clk_smp`` insertion of 1.059 ns with 0.053 ns over
322 sinks, at the slow corner. At the fast corner these are 0.703 ns with
0.081 ns and 0.500 ns with 0.032 ns (run 021, the same as in run 020).

Release 1.4
~~~~~~~~~~~

Release 1.4 changes only signal wires of Metal1 to Metal4 on release 1.3's
top, and no clock net, clock cell or sink, so its trees are release 1.3's.
``make check-clocks`` on its layout (run 022) gives the ``clk_core``
figures above unchanged at both corners: 3.407 ns of insertion, 0.247 ns of
skew (0.134 ns fast), the top's sinks +42 ps and -39 ps from the
partitions', and 25 ps and 12 ps over the partition ports. The new wires
beside the ``hclk`` and ``clk_smp`` trees add a little load to them:

.. list-table:: Clock figures that moved in release 1.4, run 022
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - ``hclk`` insertion, slow / fast
     - 1.597 / 0.637 ns
     - 1.599 / 0.638 ns
   * - ``hclk`` skew, slow / fast
     - 0.069 / 0.047 ns
     - 0.069 / 0.048 ns
   * - ``hclk`` mean register arrival, slow / fast
     - 1.494 / 0.593 ns
     - 1.497 / 0.594 ns
   * - ``clk_smp`` skew, fast
     - 0.181 ns
     - 0.182 ns
   * - ``test_clk`` in shift mode, slow: insertion and skew
     - 3.275 and 0.612 ns
     - 3.277 and 0.614 ns

The hand-off constraints of release 1.4 take its own mean arrivals as the
reference of the port delays, so its ``hclk`` port budgets move by 3 ps at
the slow corner and 1 ps at the fast one.

Scan clock
----------

With ``scan_mode`` at 1 the clock muxes ``u_mux_core``, ``u_mux_smp`` and
``u_mux_hclk`` pass ``test_clk`` into the trees of the three functional
clocks, so the test clock reaches every register through the tree of its
own domain. The figures below are late arrivals of ``test_clk`` in shift
mode on the layouts of run 021, from ``make report-shift-clocks``, which
finds the tree of each sink by tracing its clock pin back through buffers,
inverters and latch gates to a partition clock port or a top clock mux.

.. list-table:: test_clk in shift mode by part and tree, run 021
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
     - 2.955 to 3.172
     - 0.217
     - 1.197 to 1.293
     - 0.095
   * - top
     - ``clk_smp``
     - 185
     - 2.666 to 2.956
     - 0.289
     - 1.134 to 1.260
     - 0.125
   * - top
     - ``hclk``
     - 1,043
     - 3.206 to 3.276
     - 0.069
     - 1.183 to 1.230
     - 0.047
   * - each partition
     - ``clk_core``
     - 3,189
     - 2.926 to 3.118
     - 0.167
     - 1.238 to 1.331
     - 0.081
   * - each partition
     - ``clk_smp``
     - 322
     - 2.668 to 2.846
     - 0.053
     - 1.190 to 1.316
     - 0.032
   * - a partition, both trees
     - 
     - 3,511
     - 
     - 0.322 to 0.426
     - 
     - 0.081 to 0.131
   * - all
     - all
     - 18,273
     - 2.666 to 3.276
     - 0.609
     - 1.134 to 1.331
     - 0.196

Each tree keeps its functional skew in shift mode. The spread over all
sinks (0.609 ns slow, 0.196 ns fast) is the offset between the trees: the
top's ``clk_smp`` tree with its spare flip-flops starts first and the
``hclk`` tree comes last. Inside a partition the ``clk_core`` sinks, behind
the regional gate, start 0.16 to 0.26 ns after the ``clk_smp`` sinks at the
slow corner. In run 020, with the spare flip-flops on ``hclk``, the spread
was 1.858 ns at the slow corner.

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
shift-mode setup +17.403 ns). Hold is covered by timing every shift-mode
path at both corners, in sign-off and flat.

No scan path crosses from one tree to another: every scan input is fed
from a flop of its own tree or from a ``scan_in`` pin, and each partition
chain runs from a top ``scan_in`` pin to a top ``scan_out`` pin. No lockup
latch is needed. The paths that see the offset between the trees are
functional paths between domains and the tester's port paths, which the
library's flops time in shift mode as in capture.

.. list-table:: Worst shift-mode hold slack by kind of path, fast corner, run 021, flat
   :header-rows: 1

   * - paths
     - endpoints
     - worst (ns)
   * - data within a partition's ``clk_smp`` tree
     - 1,446
     - +0.043
   * - data, ``hresetn`` to a partition's ``clk_smp`` tree
     - 4
     - +0.067
   * - data within the top's ``clk_core`` tree
     - 2,432
     - +0.077
   * - data within a partition's ``clk_core`` tree
     - 12,207
     - +0.083
   * - data, ``clk_smp`` tree to ``clk_core`` tree at the top
     - 18
     - +0.094
   * - scan shift within a partition's ``clk_core`` tree
     - 12,732
     - +0.105
   * - data, ``hclk`` tree to ``clk_core`` tree at the top
     - 76
     - +0.106
   * - scan shift within the top's ``clk_core`` tree
     - 2,996
     - +0.113
   * - scan shift within the top's ``clk_smp`` tree
     - 184
     - +0.127
   * - data within the top's ``clk_smp`` tree
     - 106
     - +0.129

These are the ten kinds of path with the least hold slack. The top's spare
flip-flops are the first ``clk_smp`` sinks, and the scan shift within the
top's ``clk_smp`` tree, which runs through them, keeps +0.127 ns.

.. list-table:: Worst shift-mode hold slack, run 021
   :header-rows: 1

   * - timing
     - slow (ns)
     - fast (ns)
   * - flat, ``make check-flat``
     - +0.161
     - +0.043

The shift-mode hold figures of the ``bb_band`` and ``scafell_bb`` sign-off
were not measured in run 021's checks.

Gate-enable checks
------------------

Each partition's regional gate is enabled by ``u_seq.region_en[n]``, a
register on the top's delayed ``clk_core`` tap, and the gate must open on
the cycle after the grant. The check is timed flat across both levels by
``make check-gate-enable`` at both corners and in both modes. The launch
arrival is the clock at the register and the capture arrival the clock at
the gate, both of the setup check (hold uses the late capture arrival).
The enable is launched about 1.4 ns after the gate's clock at the slow
corner, which the setup check pays and the hold check gains.

.. list-table:: Regional gate enable timing, run 021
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
     - 3.329
     - 1.898
     - +4.711
     - +2.812
   * - ``u_band0``
     - slow
     - shift
     - 3.092
     - 1.683
     - +35.264
     - +2.812
   * - ``u_band0``
     - fast
     - func
     - 1.369
     - 0.794
     - +6.934
     - +1.013
   * - ``u_band0``
     - fast
     - shift
     - 1.279
     - 0.712
     - +37.487
     - +1.013
   * - ``u_band1``
     - slow
     - func
     - 3.329
     - 1.895
     - +5.492
     - +2.179
   * - ``u_band1``
     - slow
     - shift
     - 3.091
     - 1.680
     - +36.045
     - +2.179
   * - ``u_band1``
     - fast
     - func
     - 1.369
     - 0.793
     - +7.216
     - +0.780
   * - ``u_band1``
     - fast
     - shift
     - 1.278
     - 0.711
     - +37.769
     - +0.780
   * - ``u_band2``
     - slow
     - func
     - 3.378
     - 1.876
     - +3.475
     - +3.971
   * - ``u_band2``
     - slow
     - shift
     - 3.140
     - 1.661
     - +34.028
     - +3.971
   * - ``u_band2``
     - fast
     - func
     - 1.381
     - 0.785
     - +6.476
     - +1.437
   * - ``u_band2``
     - fast
     - shift
     - 1.291
     - 0.703
     - +37.029
     - +1.437
   * - ``u_band3``
     - slow
     - func
     - 3.351
     - 1.875
     - +3.980
     - +3.516
   * - ``u_band3``
     - slow
     - shift
     - 3.114
     - 1.660
     - +34.533
     - +3.516
   * - ``u_band3``
     - fast
     - func
     - 1.371
     - 0.783
     - +6.738
     - +1.205
   * - ``u_band3``
     - fast
     - shift
     - 1.280
     - 0.701
     - +37.291
     - +1.205

The worst setup slack is +3.475 ns (``u_band2``, slow, functional) and the
worst hold slack +0.780 ns (``u_band1``, fast). In shift mode ``test_clk``
enters the same trees at the clock muxes, so hold equals that of the
functional mode.

Idle power
----------

With the sequencer idle (``CTRL.enable`` cleared after the last series) and
the front ends still running, the standard cells draw 20.00 mW against
167.57 mW at full load, which is 11.9% against a limit of 18% (``make
check-idle-power``, run 021). Of the idle figure, 5.37 mW is clock power.

.. list-table:: Idle power measurement, run 021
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
     - 18,046 of 18,250 in both windows: 16,510 on their output net and
       1,536 on their register name, 90 of them with inverted duty
   * - without a simulated signal
     - the 204 spare flip-flops, at the mean full-load rate of the annotated
       registers
   * - full load, sequential, combinational and clock
     - 80.45, 60.09 and 27.02 mW
   * - idle, sequential, combinational and clock
     - 11.90, 2.73 and 5.37 mW
   * - idle with the spare flip-flops at zero
     - 19.89 mW, 11.9% of full load

A register is matched on its register name where a buffer added in layout
has renamed its output net, and a register that resets to 1 and is kept
inverted by synthesis takes the inverted duty. The spare flip-flops have no
simulated signal, so the ratio is bounded by a second idle run with them at
zero, which gives 12.0% to 12.1%. The gated trees get the toggle rate that
the duty of each regional gate's enable allows in the window. The SRAMs are
left out of both figures.
