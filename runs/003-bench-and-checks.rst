Run 003: first testbench runs on the RTL, mutants, and the placement check
=========================================================================

Testbench
---------

The ten testbench runs were first built against the complete RTL in
Verilator. Two faults turned up, both in the testbench: it packed the
``CODE_CFG`` source bit at bit 25 instead of 24, so every memory-code
channel was expected to run as a memory code while the design (correctly)
ran it from the LFSRs; and it cleared ``STATUS`` before the frame event had
reached the register. With both fixed, every run passes. Sign-off's bench
check then failed once, because no run toggled ``test_clk``; the testbench
now runs the test clock freely with ``scan_mode`` low.

::

  PASS  bench        16 of 16 items passed, 54 s
  figures: bench_passes_per_frame=173 bench_turnaround_cycles=8 bench_bus_occupancy_pct=46

Coverage and mutants
--------------------

::

  PASS  coverage     3 of 3 items passed, 95 s
  FAIL  mutants      1 of 2 items passed, 736 s
        fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - survivor
     - why the testbench missed it
   * - band 2 overrun stuck at 0
     - only band 0 was overloaded
   * - carrier word base bit 12 stuck at 0
     - random phases almost never fall within 4,096 of an index boundary
   * - context read tag loaded by any fetch
     - no test read a context field after a dump of another channel
   * - memory code wrap start bit 7 inverted (band 3)
     - band 3's memory channel never wrapped
   * - band 1 front-end frequency bit 16 stuck at 1
     - frequencies did not exercise the bit where the dumps see it
   * - test clock into the hclk mux stuck at 1
     - no run used scan mode
   * - context table write enable stuck at 1
     - harmless: the bit mask is 0 on every read
   * - ``region_en`` term ``!ring_empty`` stuck at 0
     - probably redundant with ``pass_busy``

The control-logic draw passed, with three survivors (LFSR passes treated as
memory passes at the code memory port, ``FRAME.half`` loaded without an
event, and the bridge's command registers loaded on every cycle). The miss
stands in the pending list until sharper tests catch the survivors.

Placement check
---------------

The placement check (``flow/scripts/check_floorplan.tcl``) was run on a
copy of the partition with a flipped buffer macro and a wrong top routing
layer in the settings, and failed with two findings and exit code 1. It
also failed on the real partition at eight taps, at 70.5% utilization.

After sharper tests
-------------------

The testbench was extended for each survivor that the specification lets
a port-level test see: every band is overloaded in turn, one channel per
band sits on the carrier index boundaries, memory codes wrap within each
pass, a context field is read after a dump of another channel, frequency
words exercise every bit, ``FRAME`` is read right after a bus reset, and a
new run works the bus on ``test_clk`` in scan mode.

.. list-table::
   :header-rows: 1

   * - draw
     - before
     - after
     - bar
   * - all modules
     - 22 of 30
     - 28 of 30
     - 26
   * - control logic
     - 17 of 20
     - 18 of 20
     - 14

Four survive. The context table's write enable stuck at 1 changes nothing
while the bit mask is 0 on reads. The bridge's command registers loading
on every cycle but the start one hold the same held data. The term
``!ring_empty`` in the fall of ``region_en`` is covered by ``pass_busy``.
The engine's memory-pass flag stuck at 1 at the code memory port delays an
access that arrives in the load cycle by one core cycle, which no
cycle-exact rule of the specification makes visible at the ports.
