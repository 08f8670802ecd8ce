Clock trunk plan
================

``clk_core`` enters at the southwest corner and passes the test clock mux
``u_mux_core`` beside its pin. The trunk then runs to a branch point at the
centre of the die, from which four mirrored branches of equal length reach
the four partitions' ``clk_core`` ports, which lie on their inner edges next
to the die's horizontal centre line. Each partition's regional clock gate
(``u_region_gate``) sits 20 um inside its ``clk_core`` pin and feeds a tree
bounded to 0.15 ns of skew. ``clk_smp`` runs from its west pin along the
west channel, and ``hclk`` has a local tree at the north end of the column.
The trunk buffers are placed by ``flow/scripts/clock_trunk_scafell_bb.tcl``,
and the tree builder adds the rest.

Measured arrivals
-----------------

The figures are those of ``make check-clocks`` at the slow corner, from the
late rising arrival with the SDC's derates. Sinks are register clock pins
and SRAM clock pins, across all partitions and the top. They were taken on
the routed layouts of run 007 (2:1 die, commit ``bf1844c``).

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - measured
     - state
   * - ``clk_core`` insertion, pin to sink
     - 5.1 ns
     - 3.475 ns
     - met
   * - ``clk_smp`` insertion
     - 4.6 ns
     - 3.012 ns
     - met
   * - ``hclk`` insertion
     - 2.7 ns
     - 1.222 ns
     - met
   * - ``clk_core`` skew, all partitions and the top
     - 0.6 ns
     - 0.803 ns over 15,620 sinks
     - missed
   * - ``clk_smp`` skew
     - 0.6 ns
     - 0.118 ns
     - met
   * - ``hclk`` skew
     - 0.6 ns
     - 0.036 ns
     - met
   * - ``clk_core`` arrival at the four partition ports
     - matched within 150 ps
     - 1.767 to 1.822 ns (55 ps)
     - met
   * - arrival at the four regional gates
     - 
     - 2.084 to 2.140 ns
     - 
   * - partition's own ``clk_core`` insertion and skew
     - 
     - 1.717 ns, 0.153 ns (3,159 sinks)
     - 
   * - partition's own ``clk_smp`` insertion and skew
     - 
     - 1.119 ns, 0.089 ns (316 sinks)
     - 

The ``clk_core`` skew is missed because the top's own sinks are clocked
early: the earliest is ``u_seq.dump_rdata[95]``, while the latest sinks sit
behind the regional gates at 3.475 ns. The top's tree must be balanced to
the partitions' sinks (about 1.7 ns behind their ports), as the review
asked (DR-9); the top's tree builder does not see the partitions' own
latency. On the earlier layout of run 006 the skew was 0.647 ns.

Idle power
----------

With the sequencer idle and all four regional gates closed, front ends
running, the standard cells draw 19.97 mW against 184.17 mW at full load
(10.8%, target at most 18%), at the typical corner with typical parasitics,
over the testbench's idle (25 us) and full-load (52 us) windows of the
``workload`` run (``make check-idle-power``, run 006 layouts; not repeated
on run 007).
