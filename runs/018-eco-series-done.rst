Run 018: the series-done ECO
============================

Release 1.2 adds the series-done event (interface document, section "Series
ends") as a functional ECO of release 1.1's routed top. The partitions do
not change. This run covers the layouts built on the way, from commit
``39f9b54`` to ``65b920e``; the release itself is run 019. Flow figures come
from the ECO stage's report (``eco.txt``) and its extraction with the open
extractor; sign-off figures come from ``signoff run
signoff/scafell_bb_eco.toml`` on the layout named.

The change
----------

The patch in ``eco/`` adds 43 registers to the top: four ``series_done``
pulses in the sequencer, the four done toggles, their pending bits, a
shared 3-bit guard and a peer-reset synchronizer on the core side
(``u_done_tx``), three synchronizer stages a band, the edge detectors and a
peer-reset synchronizer on the bus side (``u_done_rx``), and
``STATUS[11:8]`` and ``IRQ_ENABLE[11:8]`` in ``u_regs``. Synthesized with
release 1.1's settings, the patched top has 17,556 cells and 4,166
registers, against 17,526 and 4,123.

Release 1.1's testbench on the patched RTL fails only where it reads the
new fields (``ID`` revision 1, done bits in ``STATUS`` and ``IRQ_ENABLE``);
with those bits masked, its logs are the same line for line in all 11 runs.
The release 1.2 testbench adds the run ``series_done`` and checks in the
existing runs, and passes all 12 runs in both simulators. Each new check was
seen to fail on a broken copy of the RTL:

.. list-table::
   :header-rows: 1

   * - fault planted in a copy of the RTL
     - caught by
   * - event raised at the cut, not after the last dump
     - ``series_done``: a dump read at the event is not yet written
   * - an event at every dump of a cut series
     - ``series_done``: two events for band 0
   * - event and ``BAND_STATS`` load for a series without a dump
     - ``series_done``: event counts, ``BAND_STATS`` read as 0
   * - ``ID`` revision 0
     - all 12 runs
   * - clearing write wins over an event in the same cycle
     - ``series_done``: no rise of ``irq`` under clearing writes
   * - ``irq`` blind to the done bits
     - ``series_done``: ``irq`` by enable bit
   * - ``IRQ_ENABLE[11:8]`` not stored
     - ``scan_clock``, ``series_done``
   * - bus-side end not flushed at the core reset
     - ``series_done``: an event after a core reset between series
   * - band 3 never raises its event
     - 7 runs (``series_ends`` and others)
   * - each event sent again 30 ``hclk`` cycles later
     - the assertion on the spacing of a band's events

Removing the guard alone is not caught: with every event of a band one pass
or more after the last, the guard never holds a flip back. It is caught
only together with the loss of the rule for a series ended before its first
fetch.

The patch of the netlist
------------------------

The ECO's netlist work (``scripts/eco_patch.py``) compares the routed top's
netlist with the patched top as synthesized. Three versions were tried:

.. list-table::
   :header-rows: 1

   * - version
     - changed endpoints
     - cells added before layout
     - outcome
   * - random simulation of both netlists from the same register states,
       each changed endpoint's cone copied with reuse of equal old nets
     - 92
     - 296 (253 logic, 43 registers)
     - sign-off's equivalence fails: 72 registers (``series_done``,
       ``stats_passes``, ``stats_interval``) differ
   * - the same, proved by ABC's ``cec`` on both netlists cut at their
       registers, each counterexample fed back into the simulation
     - 92, 156, 160 in three rounds, then equal
     - 439 (396 logic)
     - proved; 499 cells added after layout, over the 400 of the budget
   * - before any copy, single old nets replaced where the new logic of one
       net restores a group of changed endpoints; proved as before
     - 154, equal after three rounds
     - 250 (207 logic, 1,982 um2)
     - proved; sign-off's equivalence passes

The endpoints that random patterns missed change only when three 9-bit
counters are zero at once (a series that a sample-domain reset ends before
its first fetch). The substitutions of the last version are the four
``BAND_STATS`` load enables (1 or 2 cells each, 13 to 17 endpoints each)
and the read data of ``hrdata[4]`` and ``hrdata[8..11]`` (5 to 9 cells each,
where the whole read multiplexer of those bits had taken about 83). Only
``irq`` still takes a copy of its cone. The self-test in
``tests/cases/eco/check.sh`` refuses a wrong edit list, catches a change
that random simulation misses (an AND of 40 register bits) and shows the
substitution on a register bank whose load enable changed.

Layout
------

The stage (``flow/scripts/eco_scafell_bb.tcl``) applies the patch to a copy
of release 1.1's routed database with every start cell locked. Six faults
were found on the way:

* Names created without escaped brackets (``u_seq.series_done[2]...``)
  reached the DEF as bus bits, and sign-off's extraction left the 135 nets
  on the new registers without parasitics::

    fail slow_1p08V_125C: 135 of 25632 loaded nets have no or partial parasitics (unrouted or open?): _05600_, eco_114_Y, ...

  The stage now escapes every name that it creates.
* The new registers' leaf drivers, of their tree's leaf size and placed at
  their registers' middle, drove registers spread over up to 170 um, and
  the new ``clk_core`` registers came 24 ps after the latest old sink. The
  top's middle then stood +50 ps from the partitions', on the bound of
  ``make check-clocks``. Each register now moves half way to its group's
  middle, and each leaf takes the size of its family whose registers' mean
  arrival comes closest to that of the other registers on its tree net.
  The new leaves end 28 ps early to 15 ps late against those, and the top's
  middle is +42 ps slow and -33 ps fast (release 1.1: +38 and -37 ps).
* A tree net joined at its root added the new loads to one buffer of the
  reset tree, so inputs are now joined at the buffer of their tree nearest
  to the new cell that has fewer than 8 loads.
* The repair after routing buffered old nets that the new loads had taken
  past the fanout limit of 8, and on ``_20631_`` the buffer took three of
  the old loads, 0.26 ns on the top's worst path (``u_seq.dump_ptr[6]`` to
  ``u_seq.fetch_turn``), which fell from +0.933 ns in release 1.1 to
  +0.541 ns at sign-off. Such a net now keeps its loads, and the new ones
  move to a clone of its driver (10 clones). An old driver on a path within
  1.5 ns of the clock, read from release 1.1's hand-off extraction, whose new
  loads lie over 30 um away, or any old driver whose new loads lie over
  100 um away, sees them through one buffer beside it (39 buffers). The old
  paths are then at +0.863 ns or more at the stage's extraction, and the
  worst path is a new one into ``u_seq.series_done[3]`` at +0.652 ns.
* The stage stopped repairing once no slew or load fault and no hold miss
  was left, so six old drivers stayed over the fanout limit, which sign-off
  failed (``_15090_/X`` 10, ``_15092_/X`` 9). Fanout faults now count too.
* ``remove_fillers`` took out the release's 11,626 decap cells (361 pF)
  with the fill, and the stage put back fill alone. No sign-off check saw
  them go: the frozen placement check does not count fill and decap, and
  static IR drop does not depend on decap. The stage now removes only the
  fill cells, and keeps every start cell locked until the database is
  written, since the decap cells moved by a site in the repair's
  legalization when they were not. With the decap in place the new cells
  find fewer free sites near their loads (23 moved over 12 rows, the
  farthest 116 um), and setup came out better, +0.816 ns.

.. list-table::
   :header-rows: 1

   * - layout (commit)
     - cells added
     - setup / hold (ns, stage's extraction)
     - top's middle against the partitions', slow / fast
   * - cones copied, names escaped (``5136baf``)
     - 286
     - +0.544 / +0.031
     - +50 / -30 ps
   * - leaves matched (``6e5bcc5``)
     - 287
     - +0.544 / +0.031
     - +42 / -33 ps
   * - clones and isolation buffers (``671b5d5``)
     - 306
     - +0.652 / +0.026
     - 
   * - fanout faults repaired too (``7a5ddcb``)
     - 325
     - +0.652 / +0.032
     - 
   * - the release's decap kept (``65b920e``, run 019)
     - 323
     - +0.816 / +0.030
     - see run 019

The new registers join the chain of their clock ahead of the nearest old
register of the same clock: chain 17 (``clk_core``) grows from 1,491 to
1,508 and chain 19 (``hclk``) from 1,017 to 1,043; chains 16 and 18 keep
1,490 and 125. The order is written to ``eco_chains.txt``.

Sign-off of the layout of ``6e5bcc5``
-------------------------------------

A whole run of ``signoff/scafell_bb_eco.toml`` on that layout passed lock,
design, bench, coverage, mutants, size, structure, crossings, equivalence,
RTL, frozen, placement, macros, grid, routing, antenna, parasitics,
corners, slack, clocks, electrical, constraints, exceptions, gatesim, power
and IR drop. Its LVS ended in an error, because that build held no passing
run of the partition::

  ERROR lvs          11 of 12 items passed, 1846 s
          error inside/bb_band: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

``make signoff`` therefore runs the partition's sign-off first and the two
tops after it. The DRC decks had not ended after 100 minutes beside other
runs, and the run was stopped. The draw of mutants held three in the new
logic (``u_done_tx.pending[0]`` inverted, ``u_done_rx.event_valid[2]``
inverted, the ``IRQ_ENABLE`` write condition stuck at 1), and the bench
caught all three. The four survivors are those of release 1.1's top (run
012).

Not checked or weak
-------------------

* The bench runs took 44 s against the design's 40 s, which sign-off notes
  as slowing gatesim and mutants. About 3.8 s is the new run; the rest is a
  slowdown of 10 to 20% of the old runs under the new checks, whose cause
  was not found.
* The guard of the done toggles cannot be seen at the ports, as above.
* The spacing of a band's events is asserted from ``STATUS`` reads, since
  sign-off's bench may not reach inside the design.
* ``series_done`` runs each case of a sample-domain reset after a frame
  mark at one offset; ``make check-series-sweep`` runs both at 0 to 30 core
  cycles.
