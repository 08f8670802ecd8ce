Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each row gives the failing case, its severity, the change made to
the specification, and the test or run that covers it. Rows DR-1 to DR-9
come from the first review of the plan, rows DR-10 to DR-15 from a second
one, rows DR-16 to DR-20 from the review of release 1.2's series-done
event and its ECO, rows DR-21 to DR-26 from the review of release 1.3's
spare cells and revision field, and rows DR-27 to DR-30 from the review of
release 1.4's masked interrupt status, made in the metal layers alone. Rows
DR-31 to DR-35 cover the reset handling of release 1.5. Test names are the
testbench runs listed in the specification, section "Verification". Rows
DR-16 to DR-20 name the release 1.2 testbench, which release 1.2's patch
made and which now stands in the sources, and the runs of the ECO: run 018
(the work) and run 019 (the release 1.2 sign-off). Rows DR-21 to DR-26 name
run 021, the release 1.3 sign-off, and run 020, the sign-off run before it,
whose top missed its cell area and power goals. Rows DR-27 to DR-30 name
run 022, the one ``make signoff`` that signs off release 1.3 and release
1.4 together. Rows DR-31 to DR-35 name the testbench of release 1.5 and
run 023, its sign-off.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - serious
     - Sums moved to the dump register only when the next pass's first word
       arrived, so the last pass of a series never dumped, its dump landed a
       frame late, and ``region_en`` never fell.
     - A last-word flag travels with the pipeline and moves the last sums
       to the dump register. ``region_en`` falls within about 20 cycles of
       the last read.
     - ``series_ends`` (counts 1 and 64, dump read at a fixed time);
       sequencer assertion on the fall of ``region_en``
   * - DR-2
     - serious
     - A write-back of the whole context overwrote a bus write to the
       frequency or phase made between the fetch and the write-back.
     - The write-back writes only the advanced fields through the bit mask,
       and skips a field group that the bus wrote while the channel was in
       flight.
     - ``writeback``
   * - DR-3
     - serious
     - One bridge crossing a dump word made firmware too slow to read 2,048
       words a frame, and a read across a dump write mixed two passes.
     - A dump read fetches all 256 bits into a held buffer and serves the
       other seven words with no wait state. Progress registers tell
       firmware where the sequencer is.
     - ``workload`` (every dump read every frame, bus occupancy printed)
   * - DR-4
     - serious
     - The code state saved at the end of a pass made the next pass's
       priming slip the code by 7 x spacing samples a frame.
     - The saved state is the one from which the next frame's priming
       starts.
     - ``code``
   * - DR-5
     - serious
     - Toggles reset from one side only replayed or lost an event when one
       domain alone was reset with its toggle at 1.
     - Both ends of every crossing restart from toggle 0, each side through
       its own reset and a flush on the other side's (see DR-15). Core
       resources answer ERROR while the core is in reset.
     - ``reset_core``, ``reset_smp``, ``reset_bus``
   * - DR-6
     - moderate
     - Five reset synchronizers released ``rst_smp_n`` with 1.5 ns of
       spread, so a partition could run one sample clock out of step.
     - Each front end aligns to the common ``frame_mark`` and writes
       nothing until the first mark after its reset.
     - ``reset_smp`` (swept release phase, one stream into four bands)
   * - DR-7
     - moderate
     - Settings copied at a mark while firmware wrote them gave a mix of old
       and new bits.
     - Staging, held and ``clk_smp`` staging registers with an
       acknowledge; a new update waits while one is outstanding.
     - ``settings``
   * - DR-8
     - moderate
     - A delayed tap on the ADC port registers broke hold on ``adc_data``
       by about 3 ns at slow.
     - No delay chain. Port budgets count from the mean clock arrival at
       the port registers, and the integration notes ask the chip to
       balance its launch clocks to this block's insertion delays.
     - sign-off slack, sdc and clocks checks
   * - DR-9
     - minor
     - Clocking the SRAMs 0.5 ns early would break the 0.6 ns skew target
       and is not needed.
     - No useful skew. Macro clock pins stay in the balanced sink set.
     - the project's skew script
   * - DR-10
     - serious
     - A change of tap spacing between frames moved the code by up to 48
       samples, because the save point and the priming length followed
       the spacing.
     - The state is always saved four words before the frame end and every
       pass primes four words, whatever the spacing.
     - ``code`` (spacing 8 to 1)
   * - DR-11
     - serious
     - The code rate shared a bus word with advanced state, so a
       read-modify-write of the rate left the state a frame old, and a
       fetch between two word writes split a new code state.
     - ``CODE_CFG`` has its own address, written through a mask. A code
       state is committed by the ``CODE_STATE_HI`` write as one 44-bit
       table write with one flag.
     - ``writeback``, ``code``
   * - DR-12
     - serious
     - With positive Doppler a one-chip-a-sample code needs 17 chips in a
       word, and a 16-chip generator slipped one chip every 33 ms.
     - The code rate goes up to 17/16 chip a sample, and the generator
       delivers up to 17 chips a word from both sources.
     - ``code`` (a word of 17 chips on a 10,230-chip memory
       code)
   * - DR-13
     - serious
     - After a core reset alone the sequencer's own half count restarted at
       0, so it could read the half being written, in every later frame.
     - The frame timer sends the half with ``frame_mark`` and with the
       frame event's held data. The sequencer keeps no count.
     - ``reset_core`` (reset while half 1 is written)
   * - DR-14
     - serious
     - A code memory access waited for the end of a series, which can hold
       the bus for a whole frame, or for ever under overload.
     - Every turnaround reserves one code memory cycle for a waiting bus
       access, so the wait is at most one pass interval.
     - ``access`` (code memory access during passes, wait bounded), ``overload``
   * - DR-15
     - serious
     - Clearing both ends of a crossing from either reset changed live
       inputs of the other domain inside its setup window.
     - Each side resets only its own flops. It sees the other side's
       reset through a synchronizer, finishes the access in progress and
       flushes its end. Held data is never reset.
     - ``reset_core``, ``reset_smp``, ``reset_bus``; crossings check
   * - DR-16
     - serious
     - A sample-domain reset two or three core cycles after a frame toggle
       ended the series started at that mark before its first fetch, so it
       ended at once. If the previous series had ended at the same mark,
       the band's toggle flipped twice about 17 ns apart, within one
       ``hclk`` period, and both events could be lost. If the previous
       series was cut with two passes in flight, the new series' event
       reached ``STATUS`` up to 270 cycles before the dumps of those passes
       were written, and ``BAND_STATS`` held zeros.
     - A series ended before its first fetch has written no dump, and it
       raises no event and leaves ``BAND_STATS`` unchanged. A band's events
       are then at least one pass (128 cycles) apart. As a guard, no done
       toggle flips again for 8 core cycles, more than three ``hclk``
       periods, after any flip.
     - ``series_done`` (both cases); ``make check-series-sweep`` (both
       cases with the sample reset 0 to 30 core cycles after the mark);
       the testbench's assertion on the spacing of a band's events
   * - DR-17
     - serious
     - Hanging the new flip-flops on the nearest existing leaf buffer put
       about 20 of them on one or two leaves that already drive 8 sinks, the
       library's fanout limit that binds the clock tree. It also made the
       existing sinks of those leaves later, against a hold slack of only
       +0.039 ns at the top.
     - The new flip-flops get leaf buffers of their own, at most 8 sinks
       each, matched to the leaf delay and listed under the clock tree's
       exceptions. Skew, the top-sink window and hold are measured again.
     - run 019 (electrical, clocks, slack); ``make check-clocks`` on the
       release 1.2 layout; run 018 (leaf sizes and the top-sink window)
   * - DR-18
     - serious
     - Release 1.1 signed off at 446,221 um2 against its goal of
       450,000 um2, which leaves 3,779 um2. Four crossings built like the
       existing ones, with their status and enable bits, need about 48 scan
       flip-flops (3,048 um2 at 63.5 um2 each), and 400 cells at the top's
       mean size come to about 7,100 um2, so a budget in cells alone could
       not meet the goal.
     - The ECO's budget is also set in area: at most 6,000 um2 added, and
       at most 452,200 um2 at the top in the ECO's own configuration.
       Release 1.1 keeps its goal. The four toggles share one peer-reset
       synchronizer on each side.
     - run 019 (goals on cells added and cell area); run 018 and run 019
       (added cells by class)
   * - DR-19
     - serious
     - Copying only the cones of added and changed registers missed the
       bus read path. Because ``hrdata`` is combinational from the register
       read multiplexer and ``ID`` is a constant, the read-back of
       ``STATUS[11:8]``, ``IRQ_ENABLE[11:8]`` and the revision changes only
       output-port cones. Firmware would read revision 0 and no done bits,
       and equivalence would fail on the outputs.
     - The changed endpoints (registers, output ports, macro inputs) are
       found by comparing the endpoints of the old and new netlists, and
       each changed endpoint's cone is copied. Where one old net's new
       logic restores a group of endpoints, only that logic is copied.
     - the patch's proof by combinational equivalence (run 018); run 019
       (equivalence and RTL checks); reads of ``ID``, ``STATUS`` and
       ``IRQ_ENABLE`` in ``series_done``, ``access`` and ``scan_clock``
   * - DR-20
     - moderate
     - The release's route repair retunes the ``clk_core`` tap chain when a
       corner is more than 35 ps off. Release 1.1 ended at 39 ps fast, so on
       the ECO database it would swap the chain's cells at the root of
       every top ``clk_core`` sink. It also unlocks resized cells, which can
       then move.
     - The ECO runs its own repair of slew, capacitance and hold only
       (``repair_design``, ``repair_timing -hold``), with every start cell
       locked, resized ones included, and leaves the tap chain alone.
     - run 019 (frozen placement and clock tree checks, goal of no start
       cell moved)
   * - DR-21
     - serious
     - Release 1.3 reads revision 2. Synthesis keeps no hierarchy and sets
       no ``dont_touch``, so the constants fold into the read multiplexer
       and the open ties go. Had they survived, tie sharing would regroup
       each bit's load with functional loads and move its tie, and the
       sweep after the clock tree would remove the four open ties, so a
       later metal-only change to revision 3 would find no ``tiehi``
       beside bit 4.
     - The revision wrapper is ``dont_touch`` in synthesis, and its eight
       tie cells and four bit nets are ``dont_touch`` from the floorplan on.
     - ``make check-revision`` on the routed tops of runs 020 and 021, and ``make
       check-revision-cases`` (a bit moved to its other cell fails it); the
       reads of ``ID`` in the testbench against the reference model
   * - DR-22
     - moderate
     - The done-toggle crossings were listed only in the ECO's
       configuration, so once the patch is rolled in and that configuration
       dropped, the top's crossings check finds four unlisted crossings.
       CI would still apply the patch, which fails on applied hunks, and
       run the ECO's sign-off.
     - The crossings move into the top's configuration, and the ECO's steps
       leave ``make ci`` and ``make signoff``, in the roll-in's commit.
     - CI on the roll-in's commit; the top's crossings check in runs 020 and
       021
   * - DR-23
     - moderate
     - The functional ECO scripts kept for the next fix create and
       legalize cells, so a one-gate fix on release 1.3 would add a cell
       and fail a frozen table that keeps the base layers. Nothing maps a
       patch onto spare cells.
     - The plan says that these scripts serve an ECO on new base layers
       only. Mapping a patch onto the nearest unused spare of each type,
       with no cell created, is planned with the first metal-only change.
     - release 1.4's frozen base-layer check and its goals of no cell added,
       removed, moved or resized (run 022); closed by release 1.4, whose
       patch was mapped onto 49 spare cells with none created
   * - DR-24
     - moderate
     - The tie target (every load within 40 um after legalization) is
       missed by the flow as it was: tie sharing groups loads within 32 um
       and legalization then moves them, which left 44.7 um in the
       partition and 42.3 um at the top in release 1.1, and the clusters
       take free sites before legalization.
     - After legalization, a load left beyond 40 um gets a tie of its own
       placed beside it. The step runs after global routing, the last
       legalization before detailed routing, takes every load from 38 um
       on, and repeats until none is left, since clearing a site can move a
       neighbour away from its own tie.
     - ``make tie-loads`` on both routed levels of runs 020 and 021; ``make
       check-cases`` (a load moved 100 um from its tie fails it)
   * - DR-25
     - moderate
     - Each cluster's ``tiehi`` drives only the two spare flip-flops' reset
       pins. The repair after the clock tree and the top's repair after
       routing merge ties that are not ``dont_touch`` (the partition lost
       2,731 ties this way in release 1.0), so both pins would move to a
       functional tie and the cluster would lose its ``tiehi``.
     - Every spare tie and its net is ``dont_touch``. The spare flip-flops
       stay free of it while the tree is built, since the tree builder stops
       on a ``dont_touch`` register. The repair after the tree upsized two
       of them that drive long scan hops, and the repairs can pass over a
       cell only by ``dont_touch``, so the spare flip-flops take it from
       that repair on.
     - spares counted by class and the check that no functional tie drives
       a spare and no spare tie a functional load (``make cell-classes``,
       ``make check-spares``), on both routed levels of runs 020 and 021; ``make
       check-cases`` (a functional load on a spare tie, a spare input on a
       functional tie and a resized spare each fail it)
   * - DR-26
     - minor
     - At the top, a rectangular grid meets the 300 um distance only with
       5 x 7 = 35 clusters (9,272 um2), over the 8,000 um2 bound.
     - The clusters stand on a staggered grid, which reaches the free rows
       and not only the cells placed so far, since repair, hold and tree
       cells join after the clusters.
     - the spare distance figure of both routed levels
       (``make check-spares``, run 021: 30 clusters and 287.7 um at the
       top, 18 and 234.4 um in the partition)
   * - DR-27
     - serious
     - A spare input moved from its cluster's ``tielo`` net to a new net,
       with the tie net cut only at the pin on the lowest layer, keeps the
       tie's Metal2 over the Via1 on the pin. The input pin of
       ``sg13g2_nor2_1`` is 0.33 um square with one Metal2 track over it,
       so the new net's via either shorts to the stub, which holds the input
       at 0, or finds no access point. About 70 pins are at risk.
     - A net that loses a load loses its whole branch to that load, on every
       layer, back to where it joins the rest of the net, and counts as
       rerouted. The stage clears every wire of a touched net that lies on
       Metal1 to Metal4 alone and routes it anew. A net with wires above
       Metal4 keeps them and may only gain pins, which a stub reaches from
       a tap on its kept wire; the stage stops on such a net that loses one.
     - LVS and DRC of the release 1.4 top, its equivalence and gate-level
       simulation, and ``nets_rerouted`` within its goal (run 022)
   * - DR-28
     - serious
     - Release 1.3 sets ``dont_touch`` on every combinational spare, spare
       tie and spare tie net, and on the revision ties and bit nets. The
       database refuses to connect or disconnect a ``dont_touch`` cell or
       net, so the first spare input moved, and the move of ``ID[4]`` to
       its ``tiehi``, would stop the stage.
     - The stage lifts ``dont_touch`` on exactly the cells and nets that it
       rewires, lists them, and sets it again when the rewiring is done.
       The database read back from the routed DEF gets every mark of release
       1.3 again by name.
     - the stage run to its end in run 022; the list of lifted marks in the
       run record
   * - DR-29
     - serious
     - Release 1.3's checks fail on the changed layout by construction: the
       spare check finds used spare inputs off their spare ``tielo`` and
       spare outputs with loads, the tie-load check finds a spare ``tielo``
       whose loads all moved, and the revision check reads 2 from the frozen
       model while bit 4 sits on its ``tiehi``.
     - The checks take the change's list of used spares and the patched
       model's revision. A used spare is judged as logic, a spare tie that
       the change left without loads is accepted, the rest of each cluster is
       checked as before, and revision 3 is expected.
     - ``make checks-metal`` on the release 1.4 layout in run 022; the
       revision check seen to fail on release 1.3's layout when it expects 3,
       the used-spares list seen to fail on release 1.3's layout, and every
       bad-input case of the spare and tie checks still failing
   * - DR-30
     - moderate
     - The change needs some 30 gates, but only one or two clusters stand
       within 300 um of the read multiplexer, each with one ``mux2_1``, one
       ``xor2_1`` and one ``o21ai_1``. A mapper that knows only the cell
       types maps the nine bits alike (nine ``mux2_1`` in nine clusters),
       the select then drives nine inputs, over the fanout limit of 8, and a
       rule of a ``buf_4`` on every net over 300 um asks for about 12
       buffers against one a cluster.
     - The logic is mapped against the stock of the clusters in reach. The
       change adds its logic in front of each changed endpoint and cuts no
       old cone, so no old cell is left without loads and the stock is the
       spares alone (the mapping counts freed cells, and found none). Each bit
       takes one of several gate sets (``nand2``, ``inv`` and ``mux2``;
       ``nand2``, ``nor2`` and ``xor2``; ``nand2``, ``inv`` and ``o21ai``;
       and others), every net stays within 8 loads, and the select comes in
       two polarities. A spare ``buf_4`` goes only on a net that the spares
       cannot drive, by a reach for each cell type taken from the extracted
       slews of a trial layout, and slew, capacitance and fanout are then
       judged by sign-off at both corners.
     - sign-off's electrical and timing checks of the release 1.4 top (slew,
       capacitance, fanout, setup and hold of ``hrdata``) in run 022; the
       mapping report by cluster and distance in the run record
   * - DR-31
     - serious
     - ``rst_core_n`` between the two beats of a write-back left the
       context half written: the carrier phase advanced and the code state
       as fetched.
     - The sequencer holds beat 0 and writes row 1 at beat 1's grant and
       row 0 in the next cycle. The table command and the pending row 0
       have no reset, so a write-back whose row 1 is issued issues row 0
       too, and the context is left as fetched or wholly advanced. While
       one band's beat 0 is held, no other band's write-back is granted.
     - ``reset_core`` (twelve 120 ns core resets falling 152 to 203 cycles
       after the mark, across every band's write-back beats, each context
       read whole)
   * - DR-32
     - serious
     - ``rst_core_n`` between the two row writes of a dump left taps 0 to
       3 from the new pass and taps 4 to 7 from the previous one.
     - The dump memory's command and the pending row 1 have no reset, so a
       dump whose row 0 is issued issues row 1 too. A dump still in the
       landing register is dropped whole, and the channel keeps its
       previous dump.
     - ``reset_core`` (the same twelve resets, the eight dump words of each
       channel read from one pass)
   * - DR-33
     - serious
     - The core and sample resets, asserted asynchronously, cleared memory
       enables, write strobes, sample buffer write ports and the regional
       gate enable at any moment, so they could change inside the macro's
       setup and hold window (the slow-corner Liberty of the 512x64 macro
       asks up to 0.97 ns of setup and 0.91 ns of hold on ``A_MEN``) or
       truncate a gated clock pulse.
     - Both resets are sampled by the two stages of their synchronizer on
       assertion as well as on release, in the top and in each partition,
       so every flip-flop of those domains clears just after a clock edge.
       The clocks must run while the reset is low. ``hresetn`` keeps its
       asynchronous assertion.
     - ``make check-reset-edges`` (``reset_core``, ``reset_smp``,
       ``reset_bus`` and ``series_done`` with the testbench's check that
       memory enables, write strobes, buffer write addresses and
       ``region_en`` change only within 1 ns of their clock's rising edge;
       resets fall mid-cycle); the crossings and timing checks of run 023
   * - DR-34
     - moderate
     - An ``FE_UPDATE`` write in the first cycle after ``hresetn`` was
       answered OKAY and dropped, because the bus reset also cleared the
       ``hclk`` view of the sample reset.
     - The ``hclk`` view of the sample reset is cleared by the sample reset
       alone, so a bus reset leaves it as it was and the write is launched.
     - ``reset_bus`` (an ``FE_UPDATE`` write in the first address phase after
       a 200 ns bus reset, its pending bit and the new settings in the
       dumps)
   * - DR-35
     - moderate
     - An ``FE_UPDATE`` write while the sample domain was in reset was
       answered OKAY and dropped, so firmware could not tell that no update
       would follow.
     - The write answers the two-cycle ERROR response and has no effect
       while the bus side sees the sample domain in reset. The interface
       document gives the edges in "Resets".
     - ``reset_smp`` (``FE_FREQ`` and ``FE_UPDATE`` written 340 ns into a
       sample reset, and an update after the release)
