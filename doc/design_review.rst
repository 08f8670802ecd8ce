Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each row gives the failing case, its severity, the change made to
the specification, and the test or run that covers it. Rows DR-1 to DR-9
come from the first review of the plan and rows DR-10 to DR-15 from a second
one. Test names are the testbench runs listed in the test plan
(plan.rst, "Verification").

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
