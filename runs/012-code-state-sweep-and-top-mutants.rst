Run 012: code state commits against the write-back, and the top's mutant survivors
===================================================================================

A ``CODE_STATE_HI`` write commits the staged generator state and the
written fraction to the context table as one write of word 1 [43:0]. When
the sequencer grants it while the channel is in flight, the same grant sets
the slot's code state flag, and the write-back skips its second beat (the
code state) for a flagged slot. Until now the ``writeback`` run swept only
``CARR_PHASE`` and ``CARR_FREQ`` against the write-back.

Code state sweep
----------------

The ``writeback`` run now ends with three more frames of band 0 (64
generator channels, 136 core cycles a pass). Each channel gets one commit a
frame: the ``CODE_STATE_LO`` write, the ``CODE_STATE_HI`` write, and a read
of both fields, which must return the committed state. In two frames the
commits are aimed across the channel's own turnaround, from 8 core cycles
before the grant of the first write-back beat to 13.8 cycles after it, in
steps of 0.34 cycles, and the second frame is offset by half a step. The
turnaround holds the two write-back beats (cycles 0 and 3), the start of
the next pass (7) and the fetch of the channel after next (9 and 10). In the
third frame the commits are aimed across the channel's own fetch, one pass
earlier. A transfer starts on an ``hclk`` edge and reaches the core through
the bridge's three-stage synchronizer, so the cycle at which it lands
follows the phase of ``hclk`` to ``clk_core``, which moves by 16.4 ns from
one pass to the next. The aim, measured once on the testbench, only centres
the sweep.

After the series every dump and context must match the reference model in
one of two orders. Either the pass ran from the committed state (commit
before the fetch) and wrote back its advanced state, or it ran from the old
state and the committed state stayed in the table. Commits aimed at the
write-back must all take the second order, and the frame aimed at the fetch
must show each order at least four times. The channel's next pass runs from
the committed state, and its dumps and context are checked in the frame
that follows.

The testbench reads no signal inside the design, so the landing cycle is
counted by a wrapper (``tests/cases/commit_offset_tb.sv``) that instantiates
the testbench, as the activity wrapper does. It counts the core cycle at
which each commit reaches the table arbiter, from the grant of the first
write-back beat or of the fetch of the same channel. A commit that arrives
in the cycle of a write-back beat or of a fetch row is granted one cycle
later, because the table has one port::

  code state sweep frame 4: 64 commits from -8.00 to 13.66 cycles about the write-back, 0 before the fetch, 64 after
  code state sweep frame 5: 64 commits from -7.83 to 13.83 cycles about the write-back, 0 before the fetch, 64 after
  code state sweep frame 6: 62 commits from -8.00 to 12.97 cycles about the fetch, 26 before the fetch, 36 after
  BENCH PASS
  COMMIT offset  -1:  4 at the write-back ( 4 granted),  5 at the fetch
  COMMIT offset   0:  6 at the write-back ( 0 granted),  5 at the fetch
  COMMIT offset   1:  4 at the write-back (10 granted),  3 at the fetch
  COMMIT offset   2:  6 at the write-back ( 6 granted),  3 at the fetch
  COMMIT offset   3:  4 at the write-back ( 0 granted),  2 at the fetch
  COMMIT offset   4:  7 at the write-back (11 granted),  3 at the fetch
  COMMIT 254 commits, 69 elsewhere, 0 offsets of -4 to 10 missed

Every offset from -8 to 13 was hit at least twice at the write-back, and
every offset from -8 to 11 at the fetch.

The design passes, and the RTL is unchanged. To see the new frames fail,
three faults were put by hand into a copy of the sequencer and the
testbench was run against each. The runs stop at 20 mismatches. The
earlier ``writeback`` and ``code`` runs pass with every one of them.

.. list-table::
   :header-rows: 1

   * - fault in the copy
     - new ``writeback`` run
   * - the second write-back beat ignores the code state flag
     - fails in frame 4 from channel 0 on, where every commit granted
       before the second beat reads back as the advanced state
   * - a commit granted while the channel's write-back is half written is
       acknowledged and not written
     - fails in frames 4 and 5 at channels 26 to 33 (commits between the
       two beats), read-back and context
   * - a slot whose write-back is half written takes no new flag
     - fails as the previous one, the second beat overwriting the commit

Top mutant survivors
--------------------

The top's draw left four survivors before this run::

  PASS  mutants      2 of 2 items passed, 707 s
          note: survivor 25 (all): rtl/bb_sram_1p_512x64.sv:11: u_seq.ctx_mem_write stuck at 1 at pin A_WEN of u_ctx_table.u_macro
          note: survivor 27 (all): rtl/bb_sequencer.sv:962: '!ring_empty[b]' stuck at 0, in the logic of u_seq.region_en
          note: survivor 91 (control): rtl/bb_pass_engine.sv:220: u_band0.u_engine.u_shadow.word1[63] stuck at 1 in 'load && shadow_word1[bb_pkg::CTX_SOURCE_BIT]', in the logic of u_band0.u_engine.bus_go
          note: survivor 111 (control): rtl/bb_ahb_bridge.sv:166: u_bridge.start inverted as the condition of 'if (start) begin', in the logic of u_bridge.bus_wdata

No port-level test within the specification can see any of them:

* Context table write enable stuck at 1 at the macro's ``A_WEN``. Read
  enable still follows the real write signal, and every read drives a bit
  mask of 0, so a read becomes a write-through of the stored word, which
  changes no bit and returns the same data. Writes are unchanged.
* ``!ring_empty`` dropped from ``region_en``. A slot is in the ring from
  the fetch grant to its dump. From the fetch to the pass start
  ``shadow_pending`` holds ``region_en``, and from the shadow load until one
  cycle after the last write-back beat and dump are taken the partition's
  registered ``pass_busy`` holds it, so the term never decides. The proof
  cuts the partition out, which leaves ``pass_busy`` free, so the mutant
  stays undecided.
* Memory-pass flag stuck at 1 at the code memory port of band 0. A bus
  access that arrives in the load cycle of a generator pass waits one core
  cycle more, and nothing else changes. At the port this adds at most one
  ``hclk`` cycle to the wait, depending on the phase of the clocks, while
  the specification bounds the wait and gives no exact count.
* Bridge write data loaded on every cycle but the start one. The held
  command changes only at a launch, which comes only after the previous
  access's acknowledge or after a bus reset. It is loaded on the same
  ``hclk`` edge as the request toggle, which needs three core cycles to
  pass its synchronizer, so the register already holds the new word when
  ``start`` rises. The sequencer uses the word in the cycle after the
  request (registers), at the grant of a context write a few cycles later,
  or takes it into ``code_wdata_q`` at the request (code memory). A bus
  reset lasts 100 ns and the core resources answer ERROR for 10 ``hclk``
  cycles after it, so no new launch reaches a command still in use.

The draw after the change is the same, with the same four survivors::

  PASS  mutants      2 of 2 items passed, 616 s
        all pass 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
        control pass 90 % (at least 70), 18 of 20 caught (4 others proved equivalent)

Bench, coverage and the partition
---------------------------------

All 11 runs pass at both levels, and coverage passes at both. The new
frames reach two places of the sequencer that no run reached before: the
setting of a slot's code state flag (``bus_sets_state``) and a bus context
read that waits for its grant (the read-back behind a half-written
write-back)::

  PASS  bench        17 of 17 items passed, 38 s
  PASS  coverage     3 of 3 items passed, 97 s
        lines 99.12 % (at least 90), 1351 of 1363 covered
        branches 97.955 % (at least 90), 527 of 538 covered

The partition's draw keeps the three survivors of run 009::

  PASS  mutants      2 of 2 items passed, 286 s
        all pass 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
        control pass 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - ``writeback`` run, simulated time
     - 1.12 ms
     - 1.72 ms
   * - ``writeback`` run, wall time
     - 2.7 s
     - 4.5 s
   * - all 11 runs, wall time
     - 19.0 s
     - 22.7 s
   * - top coverage, lines
     - 1349 of 1363
     - 1351 of 1363
   * - top coverage, branches
     - 525 of 538
     - 527 of 538
   * - top draw, all modules
     - 28 of 30
     - 28 of 30
   * - top draw, control logic
     - 18 of 20
     - 18 of 20
   * - partition draw, all modules
     - 28 of 30
     - 28 of 30
   * - partition draw, control logic
     - 19 of 20
     - 19 of 20

The wall times come from two bench runs on an almost idle machine. The
other runs differ by up to 0.6 s between them, so the growth lies between
the 1.8 s of the ``writeback`` run and the 3.7 s of the whole figure.

Not checked: the sweep runs at the nominal clock periods and one set of
clock phases, on band 0 with the ten-stage generators only, so a memory
code's state is not committed in the turnaround. The aim (first write-back
1,338 ns after the mark, fetch 9 cycles after it, 122 ns from the bus start
to the arbiter) must be measured again if the pass timing changes. The
testbench itself only notices a drift that moves the commits across the
fetch, and the offset count comes from the wrapper, which is not part of
sign-off.

The count is a check of its own, ``make check-commit-offsets`` (part of
``make checks``), which runs the wrapper on ``writeback`` and fails when
the bench fails or an offset from -4 to 10 is missed at the write-back or
at the fetch. On the run ``code``, which commits no code state across a
turnaround, it fails as it should::

  COMMIT 42 commits, 42 elsewhere, 15 offsets of -4 to 10 missed
  check-commit-offsets FAIL
