Run 009: top clock balance and whole sign-off of both levels
==========================================================

Both levels were rebuilt from an empty build folder to GDS at commit
``eff2579`` (partition 3 minutes, top 6 minutes on 4 threads). The top was
then laid out twice more, once for the clock balance and once for the
tester outputs below; the layouts that commit ``cff34d3`` builds are the
ones signed off here.

Partition
---------

The whole partition run (``signoff run signoff/bb_band.toml --record
-j 8``, 26 minutes) passes every check. The lines below are from its
repeat on the final testbench, after the change described next::

  PASS  gatesim      20 of 20 items passed, 520 s
  PASS  lvs          11 of 11 items passed, 603 s
  PASS  mutants      2 of 2 items passed, 785 s
          note: survivor 13 (all): rtl/bb_clock_gate.sv:8: u_region_gate.test_enable stuck at 1 at pin SCE of u_region_gate.u_cell
          note: survivor 14 (all): rtl/bb_sync.sv:13: u_settings.u_request_sync.stage is never reset
          note: survivor 105 (control): rtl/bb_pass_engine.sv:384: '!ctxw_beat' stuck at 1 in 'ctxw_valid && ctxw_ready && !ctxw_beat', in the logic of u_engine.ctxw_data
  PASS  drc          3 of 3 items passed, 1555 s
  SIGNOFF PASS bb_band: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Setup slack is +1.105 ns and hold slack +0.005 ns, at 24,442 cells from
synthesis and 456,782 um2 of cell area. An earlier attempt on the same
layout failed ``gatesim`` only because the pending list still held the
gate-level row that the testbench change of run 008 had cleared, and was
stopped in its DRC deck.

The mutant draw of the partition left five survivors. Two were in the
nine-stage m-sequence: its feedback term stuck at 1, which corrupts the
chips only from several chips a word on, and the family select of its
seventh chip, which is used only from 7 chips a word on. Band 1's generator
channels all ran at about 0.8 chips a word. Two of them in run ``code`` now run at about one
chip a sample and at 17 chips a word, and both mutants fail that run (with
each mutation applied to a copy of the RTL, 17 and 9 mismatches against the
model).

.. list-table::
   :header-rows: 1

   * - partition mutant draw
     - before
     - after
     - bar
   * - all modules
     - 26 of 30
     - 28 of 30
     - 26
   * - control logic
     - 19 of 20
     - 19 of 20
     - 14

Three survive, and no port-level test within the specification can see
them:

* Regional gate test enable stuck at 1. The gated clock then runs while
  the partition is idle, which moves only registers that are reloaded
  before the next pass, so no output changes; all 11 runs pass with the
  gate forced open and take about twice as long. The loss is idle power. An
  assertion on the gated clock catches it, but reaches inside the design,
  which the sign-off design check does not allow for a bench, so it is not
  in the testbench.
* Settings request synchronizer without reset. Only the sample taken at
  the releasing ``clk_smp`` edge differs from the reset value, and in every
  legal sequence the bus side has dropped its request toggle by then (at
  most 3 ``hclk`` edges, 60 ns, against a reset of at least 124 ns).
* Write-back data loaded again as the last beat is taken. The same edge
  clears ``ctxw_valid``, and the next rise of ``ctxw_valid`` loads the data
  alike in both designs, so the data differs only while it is not valid.

Top clock balance
-----------------

The flat clock figures of the routed layouts showed the top's own
``clk_core`` sinks 0.53 ns before the partitions' on average (slow corner,
top 2.554 to 2.733 ns, partitions 3.066 to 3.263 ns), because the tree
builder sees the partitions' clock pins as plain sinks, not their 1.5 ns of
internal latency. Five ``sg13g2_buf_2`` now delay the top's tap beside the
centre of the trunk (``CORE_TOP_DELAY_STAGES``).

.. list-table::
   :header-rows: 1

   * - figure (flat, slow corner)
     - before
     - after
   * - top ``clk_core`` sinks
     - 2.554 to 2.733 ns
     - 3.105 to 3.285 ns
   * - partition ``clk_core`` sinks
     - 3.066 to 3.263 ns
     - 3.059 to 3.212 ns
   * - ``clk_core`` skew, all sinks
     - 0.709 ns
     - 0.226 ns
   * - spread at the partition ports
     - 52 ps
     - 9 ps

These are on the flow's own parasitics; the figures on sign-off's
parasitics are in the table below.

Tester outputs in flat timing
-----------------------------

The first ``make checks`` on the balanced layout missed flat hold in shift
mode at the fast corner by 24 ps, on one output::

  irq (output)    1.33    1.30   -0.02 (VIOLATED)

The top alone read +0.145 ns on the same path. The tester's reference is
the mean arrival of ``test_clk`` over all sinks, which in flat timing takes
in the partitions' 12,636 registers and lies 0.17 ns after the top's own
(1.275 against 1.104 ns at the fast corner). The repair after detailed
routing now pads every output against an edge 0.2 ns later, as it already
did for the inputs against an earlier one, which touched 532 cells
(464 before). On the flow's parasitics flat shift-mode hold at the fast
corner is then +0.042 ns.

Flat timing counts 256 drivers without parasitics. They are the port A
read data pins of the sample buffers, which are written only and drive no
net, and the unread ``htrans[0]``.

Top
---

The first whole top run on the balanced layout passed every check up to
its DRC deck, ``lvs`` (with ``inside/bb_band`` now judged against the
passing partition run) and ``mutants`` included, and was stopped after
38 minutes of DRC to lay out again with the output repair above. The whole
run on that layout (``signoff run signoff/scafell_bb.toml --record -j 8``,
65 minutes, 56 of them in the DRC deck with the kit's extra rules) passes::

  PASS  ir           2 of 2 items passed, 1338 s
  PASS  lvs          11 of 11 items passed, 1556 s
          note: black boxes, not checked inside: bb_band (passed in .../signoff/bb_band/report.json)
  PASS  mutants      2 of 2 items passed, 1646 s
  PASS  drc          3 of 3 items passed, 3350 s
          note: density was not checked
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS scafell_bb: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 007
     - run 009
   * - top setup slack, sign-off
     - +0.798 ns
     - +0.966 ns
   * - top hold slack, sign-off
     - +0.003 ns
     - +0.156 ns
   * - top placed cells
     - 
     - 29,889 (494,040 um2)
   * - top static IR drop
     - 
     - 0.08% (0.98 mV)
   * - top DRC
     - unfinished
     - clean, main and extra rules
   * - top LVS, levels
     - waiting on the partition
     - pass

The project's own checks (``make -k checks``) on these layouts, with
sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - state
   * - scan flush, both levels
     - every chain
     - pass
   * - four-state X after reset
     - no unknown control output
     - pass
   * - clocks
     - insertion 3.430 / 2.823 / 1.213 ns, skew 0.183 / 0.123 / 0.038 ns,
       ports within 17 ps
     - pass
   * - flat timing, both modes, slow and fast
     - setup +0.965 ns, hold +0.023 ns
     - pass
   * - utilization and channels
     - 53.0%, 40 um
     - pass
   * - idle power
     - 19.89 of 181.69 mW, 10.9%
     - pass

The idle-power figure annotates 16,467 of the 18,003 registers with the
simulated activity. The rest are not matched by name to a signal of the
simulation, and take the timer's default activity. The kit's density rules were not run, since no metal fill is
inserted yet.
