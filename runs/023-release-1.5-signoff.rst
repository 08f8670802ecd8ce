Run 023: release 1.5, both levels from source with the reset mends
==================================================================

Release 1.5 builds both levels from source with release 1.4's function and
mends five faults of reset handling that releases 1.3 and 1.4 share. This
run is one ``make signoff`` of a clean checkout of ``8767992`` with an
empty build folder. The partition signed off (``SIGNOFF PASS bb_band: 29
passed``). The top passed 29 checks and failed its own goals of cell area
and power (``SIGNOFF FAIL scafell_bb``), and ``make checks`` passed, so the
run exits 2. This record gives the faults and their
mends, the runs that led to the layout commit, the run itself, the figures
against run 022 and what is weak or open.

The faults
----------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - mend
   * - ``rst_core_n`` between the two write-back beats left the carrier
       phase advanced and the code state as fetched
     - the sequencer wrote the beats as two table writes some cycles apart,
       and the reset cleared its table command and the partition's
       ``ctxw_valid`` asynchronously
     - beat 0 is held in the sequencer; row 1 is written at beat 1's grant
       and row 0 in the next cycle, with no other band's write-back granted
       in between
   * - ``rst_core_n`` between the two row writes of a dump left taps 0 to
       3 of the new pass and 4 to 7 of the one before
     - ``dump_writing``, ``dump_band``, ``landing_channel`` and the dump
       memory's enable and write strobe were cleared asynchronously
     - these flip-flops, the table command and the write-back's second row
       have no reset; the reset clears every request at a clock edge, so
       they fall idle at the next edge after a started two-row write has
       issued its second row
   * - the core and sample resets cleared memory enables, write strobes,
       buffer write ports and ``region_en`` at any moment of the period
     - ``bb_reset_sync`` asserted its output as soon as the pin fell
     - ``SYNC_ASSERT``: ``rst_core_n`` and ``rst_smp_n`` are sampled by the
       two stages on assertion as well as release, in the top and in each
       partition; ``hresetn`` keeps its asynchronous assertion
   * - an ``FE_UPDATE`` write in the first cycle after ``hresetn`` answered
       OKAY and was dropped
     - the ``hclk`` view of the sample reset was cleared by the bus reset and
       read 0 for two cycles after it, which flushed the request
     - that view is a two-stage synchronizer with no reset of its own
   * - an ``FE_UPDATE`` write while the sample domain was in reset answered
       OKAY and was dropped
     - the flush answered OKAY
     - the bus slave answers the two-cycle ERROR while that view shows the
       sample domain in reset

A pass cut between its write-back and its dump keeps its advanced context
and the channel's previous dump. The interface document now says so, in
place of "write nothing back".

The tests
---------

Each fault has a case in the testbench's reset runs, seen to fail on the
sources before the mends (``f7fee25``, release 1.4's function in the
sources) and to pass after them:

.. list-table::
   :header-rows: 1

   * - fault
     - case
     - message on ``f7fee25``
   * - write-back
     - ``reset_core``: four one-pass LFSR series (channels 120 to 123), then
       twelve 120 ns core resets falling 4 ns after the ``clk_core`` edge
       145 to 195 edges after the sequencer takes the frame event (152 to
       203 cycles after the mark); each context read 20 ``hclk`` cycles
       after the release
     - ``core reset 159.6 cycles after the mark: channel 120 context torn,
       carrier phase advanced, code state as fetched``, one a band
   * - dump
     - the same resets; the eight dump words of each channel
     - ``core reset 173.4 cycles after the mark: channel 120 dump taps 0 to
       7 come from nnnnpp==``, one a band
   * - edges
     - a monitor bound to the memory macros and the partitions: every
       change of ``A_MEN``, ``A_WEN``, ``A_REN`` or a buffer's write address,
       or of ``region_en``, within 1 ns of its clock's rising edge; the
       resets fall mid-cycle
     - ``u_band0.u_edge_check: region_en went from 1 to 0 4.00 ns after a
       rising edge of the clock``, and 45 such changes in ``reset_core``,
       40 in ``reset_smp``
   * - update after ``hresetn``
     - ``reset_bus``: a 200 ns bus reset, ``FE_UPDATE`` written in the first
       address phase after it and read in the next
     - ``FE_UPDATE reads 0 after an update of band 2 in the first cycle
       after the bus reset``, then band 2's dumps off the model
   * - update in a sample reset
     - ``reset_smp``: ``FE_FREQ[1]`` and ``FE_UPDATE`` written 340 ns into a
       sample reset, and an update after the release
     - ``FE_UPDATE write of band 1 answered OKAY during the sample reset``

Sign-off builds the testbench in Verilator and refuses one that reaches
into the design, so the edge monitor is left out there (``ifndef
VERILATOR``) and runs in ``make check-reset-edges``, on the simulator, in
``make checks`` and in CI. That target failed with the core and sample
resets asserted at once (``SYNC_ASSERT`` ignored in a copy of
``bb_reset_sync``): ``reset_core``, ``reset_smp`` and ``series_done`` failed
on ``region_en`` and the buffers' write ports, and ``reset_bus`` passed.

On the way
----------

Two trial sign-offs of the mended layout, before the layout commit, found
two faults of the mends themselves:

* The partition's ``gatesim`` failed every run at 6 ns, on the sequencer's
  assertions (``bb_sequencer.sv:1084: Assertion failed``, from three random
  starts and from all ones). With the reset sampled on assertion, the core
  domain runs from its power-up values for two clock edges, and the
  assertions, disabled only while ``rst_n`` is low, judged that state. The
  assertions of the core domain now wait until its reset has acted, and
  are left out of synthesis (``e110935``). The same trial passed
  everything else of the partition but ``record``, which a trial without
  ``--record`` cannot pass.
* The top's ``crossings`` found ``u_rst_smp.stage[1]`` (``clk_smp``) to
  ``u_regs.u_smp_sync.stage[1]`` (``hclk``) unlisted. The first mend of the
  update fault cleared the ``hclk`` view of the sample reset with the
  sample reset itself, which reaches the update and response logic at any
  moment of the ``hclk`` period. The view is now a plain two-stage
  synchronizer with no reset (``8767992``), which the listed synchroniser
  entry covers, and a second trial of the top's crossings passed (17 of
  17).

The run
-------

``make signoff`` of a clean checkout of ``8767992`` started at 06:29:51
UTC on 2026-12-22 and ended at 08:31:20 with exit 2.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - both levels from source, views and hand-off
     - top flow report: setup +0.901 ns, hold +0.068 ns
   * - ``signoff run signoff/bb_band.toml --record -j 8``
     - ``SIGNOFF PASS bb_band: 29 passed`` (DRC 1,996 s); mutant survivors
       13, 14 and 105, as before
   * - ``signoff run signoff/scafell_bb.toml --record -j 8``
     - ``SIGNOFF FAIL scafell_bb (not signed off): 29 passed; failed:
       goals`` (DRC 3,414 s)
   * - ``make -k checks``
     - every check passes, ``make check-reset-edges`` included

The top's goals in sign-off's words::

  FAIL  goals        3 of 5 items passed, 0 s
          fail cell_area_um2: 4.6432e+05 (at most 4.602e+05)
          fail power_mw: 176.43 (at most 175.99)

Figures against run 022
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (run 022)
     - release 1.5 (run 023)
   * - top cells at synthesis
     - 17,673
     - 18,037
   * - top cells after layout (um2)
     - 25,635 (456,449)
     - 25,983 (464,320)
   * - partition cell area (um2)
     - 454,482
     - 455,190
   * - setup slack, partition / top (sign-off)
     - +1.180 / +0.958 ns
     - +1.152 / +0.830 ns
   * - hold slack, partition / top (sign-off)
     - +0.041 / +0.077 ns
     - +0.029 / +0.064 ns
   * - flat timing, setup / hold (``make check-flat``)
     - +0.957 / +0.043 ns
     - +0.829 / +0.029 ns
   * - full-load power (sign-off)
     - 175.742 mW
     - 176.43 mW
   * - idle share of standard-cell power
     - 11.9%
     - 12.2%
   * - ``ID[7:4]`` (``make check-revision``)
     - 3
     - 4
   * - top mutant survivors
     - 26, 29, 92, 112
     - 26, 29, 92, 113 (113 is 112 renumbered: ``u_bridge.start`` inverted)

What failed or is weak
----------------------

The top misses its cell area goal by 4,120 um2 and its power goal by 0.45
mW. The growth was not broken down by cause in this run, and no layout
was tried to recover it; the goals are left as they were. CI passed from
a fresh clone with an empty HOME at ``480d469`` in 18.5 minutes.

The edge monitor runs only on the simulator, on RTL. The ``overload`` run
fails on the simulator at the cell models' 10 ps precision (175 channels
advanced against a limit of 174), on the earlier sources as well, and
passes in sign-off. The clock and port figures of ``doc/trunk.rst`` and
``doc/integration.rst`` were not updated from this run.
