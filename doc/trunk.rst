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

The top's own ``clk_core`` registers and memories hang on a tap beside the
branch point. The tree builder sees the partitions' clock pins as plain
sinks and not their internal latency (about 1.5 ns from the port to the
registers behind the regional gate), so five ``sg13g2_buf_2`` delay the
tap and bring the top's sinks level with the partitions'
(``CORE_TOP_DELAY_STAGES`` in the top's flow settings). Without them the
top's sinks came 0.53 ns early and the domain's skew was 0.709 ns.

Measured arrivals
-----------------

The figures are those of ``make check-clocks`` at the slow corner, from the
late rising arrival with the SDC's derates, on sign-off's parasitics of the
routed layouts of run 009. Sinks are register clock pins and SRAM clock
pins, across all partitions and the top.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - measured
     - state
   * - ``clk_core`` insertion, pin to sink
     - 5.1 ns
     - 3.430 ns
     - met
   * - ``clk_smp`` insertion
     - 4.6 ns
     - 2.823 ns
     - met
   * - ``hclk`` insertion
     - 2.7 ns
     - 1.213 ns
     - met
   * - ``clk_core`` skew, all partitions and the top
     - 0.6 ns
     - 0.183 ns over 15,620 sinks
     - met
   * - ``clk_smp`` skew
     - 0.6 ns
     - 0.123 ns over 1,389 sinks
     - met
   * - ``hclk`` skew
     - 0.6 ns
     - 0.038 ns over 1,017 sinks
     - met
   * - ``clk_core`` arrival at the four partition ports
     - matched within 150 ps
     - 1.754 to 1.771 ns (17 ps)
     - met
   * - arrival at the four regional gates
     - 
     - 2.071 to 2.089 ns
     - 
   * - partition's own ``clk_core`` insertion and skew
     - 
     - 1.717 ns, 0.153 ns (3,159 sinks)
     - 
   * - partition's own ``clk_smp`` insertion and skew
     - 
     - 1.119 ns, 0.089 ns (316 sinks)
     - 

Before the tap was delayed (run 007) the ``clk_core`` skew was 0.803 ns,
with the earliest sink at the top (``u_seq.dump_rdata[95]``) and the
latest behind the regional gates.

Idle power
----------

With the sequencer idle and all four regional gates closed, front ends
running, the standard cells draw 19.89 mW against 181.69 mW at full load (10.9%, target at
most 18%), at the typical corner with typical parasitics, over the
testbench's idle (25 us) and full-load (52 us) windows of the ``workload``
run (``make check-idle-power``, run 009 layouts). Of the idle figure,
5.27 mW is clock power.
