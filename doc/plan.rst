Scafell-BB specification
========================

Scafell-BB is the baseband of a four-band GNSS receiver. Four identical band
partitions (``bb_band``) each turn one ADC stream into 2-bit complex samples,
store them in a ping-pong frame buffer and correlate each frame against many
channels in turn. The top (``scafell_bb``) holds the pass sequencer, the
channel contexts, the correlation dumps and an AHB-Lite slave. The channel
and multi-pass correlator structure follows "СБИС на базе ядра NMC3 для
программного приемника навигационных сигналов", sections IV and V. The
block is built in IHP SG13G2. Ports, registers and the rules where requests
meet are in the interface document (interface.rst).

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned cells
   * - partition
     - ``bb_band``
     - ``u_band0`` (L1/E1/B1C), ``u_band1`` (G1), ``u_band2`` (L2), ``u_band3`` (L5/E5a)
     - 16,000
   * - top
     - ``scafell_bb``
     - one
     - 14,000 of its own

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - period
     - setup / hold uncertainty
     - modes
     - sinks
   * - ``clk_core``
     - 117.6 MHz
     - 8.503 ns
     - 0.256 / 0.050 ns
     - func
     - sequencer, top memories, pass engines, code memories, buffer read ports
   * - ``clk_smp``
     - 40.92 MHz
     - 24.437 ns
     - 0.734 / 0.050 ns
     - func
     - ADC capture, frame timer, front ends, buffer write ports
   * - ``hclk``
     - 50 MHz
     - 20.000 ns
     - 0.600 / 0.050 ns
     - func
     - AHB slave, registers, interrupt
   * - ``test_clk``
     - 25 MHz
     - 40.000 ns
     - 1.200 / 0.050 ns
     - shift
     - every register

The three functional clocks are asynchronous to each other. In mode
``func`` ``scan_mode`` and ``scan_en`` are 0. In mode ``shift`` both are 1,
and a clock mux at the top (``bb_clock_mux``, one for each functional clock,
beside its source pin) replaces every functional clock by ``test_clk``. A
partition therefore sees ``test_clk`` on both of its clock ports in shift
mode.

Function
--------

Frames
~~~~~~

A frame is 2,048 complex samples at 10.23 MS/s (four ADC samples each), that
is 8,192 ``clk_smp`` cycles or 200.2 us, and 23,543 ``clk_core`` cycles
(8,192 x 117.6 / 40.92, rounded down). The frame timer counts ADC samples.
The ADC sample taken by the port register at the third rising edge of
``clk_smp`` after ``rst_smp_n`` rises (the first edge at which the sample
domain is out of reset) is raw sample 0 of frame 0. Raw sample r of frame f
is the one taken 8,192 f + r edges later. Frame f is written into buffer half
f mod 2. The frame number is 16 bits and wraps.

At the start of each frame the timer issues ``frame_mark`` with
``frame_half`` (the half about to be written) to all partitions in the same
cycle. A front end aligns its accumulate-by-4 phase, packer and write
address to the mark, and writes nothing until the first mark after its own
reset, so all four buffers hold the same sample positions whatever the order
in which their reset synchronizers released. At every mark from frame 1 on,
the timer also toggles a frame event towards the core and bus domains, with
held data ``{number, half}`` of the frame just completed.

Front end
~~~~~~~~~

Each front end runs on ``clk_smp`` and is defined on raw samples.

1. Input: ``d`` = ``adc_data[4s+3:4s]`` with s = ``input_select``, offset
   binary 0 to 15. Its value is ``v = 2 d - 15`` (odd levels, -15 to +15).
2. Sign calibration: a 15-stage PRBS, ``x^15 + x^14 + 1``, is set to all ones
   at the first frame mark after reset and steps once every raw sample after
   that. Its state bits are ``p[14:0]``. Each step computes
   ``fb = p[14] ^ p[13]`` and shifts ``p = {p[13:0], fb}``. The sample uses
   ``p[14]`` before the step. With ``calibrate`` set, ``v`` is negated where
   that bit is 1.
3. Carrier NCO: a 32-bit phase ``phi`` is 0 at the first frame mark after
   reset and grows by ``FE_FREQ`` after every raw sample, modulo 2^32. The
   sample uses ``phi`` before the step. Its index is ``k = phi[31:28]``.
4. Mixing: ``i = v cos_tab[k]``, ``q = -v sin_tab[k]``, with the tables below.
5. Accumulate by 4: sample n of the frame (0 to 2,047) sums the products of
   raw samples 4n to 4n + 3.
6. Normalize: for each of I and Q the sum ``a`` becomes a sign bit ``s = (a <
   0)`` and a magnitude bit ``m = (|a| >= threshold)``. Its value is ``(s ?
   -1 : +1) x (m ? 3 : 1)``.
7. Packing: sample n goes into word ``n / 16`` at position ``j = n mod 16``,
   bits ``4j + 3`` to ``4j``: ``{q.s, q.m, i.s, i.m}`` from high to low.

.. list-table:: 4-bit sine and cosine tables, index k = 0 to 15
   :header-rows: 1

   * - table
     - values
   * - ``cos_tab``
     - 7, 6, 4, 1, -1, -4, -6, -7, -7, -6, -4, -1, 1, 4, 6, 7
   * - ``sin_tab``
     - 1, 4, 6, 7, 7, 6, 4, 1, -1, -4, -6, -7, -7, -6, -4, -1

The tables are ``round(7 cos(2 pi (k + 0.5) / 16))`` and the same for sine.
New settings apply from raw sample 0 of the frame after the update was
acknowledged; the NCO phase and PRBS run on without a jump. The NCO step
after the old frame's last raw sample still uses the old ``FE_FREQ``. A
frame writes words 0 to 127 at most. A mark that arrives inside a word
drops that word's partial sums, and if no mark follows a frame, writing
stops until the next one, so a half that may be under read is never
written.

Sample buffer
~~~~~~~~~~~~~

Two two-port 256x32 macros side by side form 256 words of 64 bits. Address
bit 7 is the half and bits 6 to 0 the word; the low macro holds samples 0 to
7 of a word and the high macro samples 8 to 15. Port A writes on ``clk_smp``,
one word every 64 cycles. Port B reads one word a cycle on ``clk_core``. A
half is read only after the frame in it is complete and is written again
only from the next-but-one mark, so the two ports never meet on one word.

Pass
~~~~

A pass correlates the context of one channel with one buffer half. Word w
(0 to 127) of the half holds frame samples 16 w to 16 w + 15; a sample's
two bits decode to ``(s ? -1 : +1) x (m ? 3 : 1)`` for I and Q.

*Carrier wipe-off.* With carrier phase ``P`` and frequency ``F`` from the
context, frame sample u (0 to 2,047) has phase ``P + u F`` modulo 2^32 and
index ``k`` = its bits 31 to 28. With ``c = cos_tab[k]`` and ``s =
sin_tab[k]``: ``I' = I c + Q s`` and ``Q' = Q c - I s``. Both lie within
+-42.

*Code replica.* The code NCO has a base chip, held as the generator state,
and a 16-bit fraction ``f`` in units of 2^-16 chip. The code rate ``R`` is 17
bits in units of 2^-16 chip a sample, at most 69,632 (17/16 chip a sample),
enough for a code at one chip a sample with Doppler. A pass runs the NCO
over 132 words: four priming words (frame samples -64 to -1) and the 128
words of the frame. In each word, sample j (0 to 15) takes the chip at
offset ``floor((f + j R) / 2^16)`` from the base (0 to 16). After the word
the base moves on by ``floor((f + 16 R) / 2^16)`` chips (0 to 17) and ``f``
becomes ``(f + 16 R) mod 2^16``. A chip value b gives the replica ``1 - 2 b``.

The chip at the base, and the step to the next chip, depend on the source:

.. list-table::
   :header-rows: 1

   * - source
     - family
     - generator state
     - chip at the base
     - one chip step
   * - 0 (LFSR)
     - 0, Gold pair
     - ``g1`` = [9:0], ``g2`` = [19:10]
     - ``g1[9] ^ g2[9]``
     - ``g1 = {g1[8:0], g1[2] ^ g1[9]}``,
       ``g2 = {g2[8:0], g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]}``
   * - 0 (LFSR)
     - 1, m-sequence
     - ``g`` = [8:0]
     - ``g[6]``
     - ``g = {g[7:0], g[4] ^ g[8]}``
   * - 1 (memory)
     - 
     - offset ``o`` = [13:0], start ``a`` = [27:14]
     - code memory bit ``(a + o) mod 16384``
     - ``o = (o + 1) mod L``

The family and the memory code length ``L`` (68 to 16,384) are the band's
settings (``BAND_CODE``). Firmware must load a memory offset below ``L`` and
a code rate of at most 69,632; the result is undefined otherwise. State bits that the source does not use are kept
as they are. The Gold pair has the polynomials of the GPS C/A code (period
1,023) and the m-sequence that of the GLONASS ranging code (period 511).
Codes whose definition truncates or resets the registers (L2C, L5, E5a,
E1) are loaded into the code memory.

*Taps.* Let ``r(u)`` be the replica of frame sample u (u from -64). With
spacing code 0 to 3 (spacing ``sp`` = 1, 2, 4 or 8 samples), tap t (0 to
``TAPS`` - 1) correlates sample u with ``r(u - t sp)``. Tap 0 is the
earliest replica; the priming words supply the 56 samples that tap 7 needs
at spacing 8.

*Correlation and dump.* For each tap, ``SI = sum of I'(u) r(u - t sp)`` and
``SQ = sum of Q'(u) r(u - t sp)`` over the 2,048 samples. The sums fit in 18
bits (2,048 x 42 = 86,016). Each is saturated to 16 bits (-32,768 to
32,767) in the dump. Taps at or above ``TAPS`` dump 0.

*Context advance.* The pass writes back carrier phase ``P + 2048 F`` (mod
2^32) and the code NCO state (base and fraction) at the start of frame word
124, four words before the frame end. That is the state from which the next
frame's pass starts priming, so the code position is continuous from frame
to frame whatever the spacing, and a change of spacing moves nothing.
Frequency, rate, spacing and source are never written back.

Sequencer
~~~~~~~~~

Firmware gives each band a range of channels (``BAND_RANGE``: base and
count). When a frame event reaches the core domain with ``CTRL.enable`` set,
the sequencer starts, in every band with a non-empty range, a series of
passes over the half named by the event, channel base first. It keeps no
count of halves of its own.

* It asserts the band's ``region_en``, which opens the partition's regional
  clock gate from the next cycle, and keeps it until the band has no pass
  pending and its last write-back and dump have been accepted, and no code
  memory access waits.
* It fetches each context (two table reads) and delivers it into the
  partition's shadow register, so the next context is ready while the
  current pass runs.
* A fetch of a channel waits until any earlier write-back of that channel
  is written.
* Write-backs are written through the table's bit mask: word 0 [31:0] and
  word 1 [43:0] only. For every channel in flight (in a shadow or in a pass,
  eight at most) it keeps two flags, carrier phase and code state, set by a
  bus write of that group and cleared at the fetch. The write-back leaves a
  flagged group alone. Beat 0 (the carrier phase) is held in the sequencer.
  Row 1 is written at beat 1's grant and row 0 in the next cycle, and row 0
  is skipped if the phase flag is set at beat 1's grant. While one band's
  beat 0 is held, no other band's write-back is granted.
* Each dump is caught in the band's 256-bit landing register and written as
  two rows of the dump memory in consecutive cycles.
* The commands of the table and the dump memory, and the flip-flops that
  carry a pending second row, have no reset, so a write-back or dump whose
  first row is issued issues its second across a core reset. Each is thus
  written whole or not at all.
* From release 1.2, the band's done event is sent when the last dump of a
  series is taken, or at the cut for a cut series with no pass in flight.
  A series that wrote no dump sends none. The ways a series ends are given
  in the interface document, section "Series ends".
* A pass counts as started once its context fetch is granted. At a frame
  event, channels of the previous series not yet fetched are dropped and
  the band's overrun event is sent. A running pass completes,
  since the writer reaches word k of its half only (k + 1) x 64 sample clocks
  after the mark, well after the reader has passed it.
* Context table and dump memory are shared by the four bands and the bus by
  fixed priority: write-back and dump writes, then fetches, then the bus. A
  bus dump fetch takes its two rows in consecutive cycles.

Bus bridge
~~~~~~~~~~

Core resources are reached through ``bb_ahb_bridge``: the ``hclk`` side holds
address, data and direction, toggles a request into ``clk_core`` and waits
for an acknowledge toggle, and the core side answers with held read data.
The dump and context read buffers (256 and 128 bits) are core-side held
data. A code memory access also asserts that partition's ``region_en``.

Pass engine pipeline
--------------------

The partition parameter ``TAPS`` (planned 8, accepted 6 to 8) sets the code
taps, so a partition computes 16 x ``TAPS`` complex correlations a cycle.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - 0
     - buffer and code memory addresses
   * - 1
     - SRAM read data registered at the macro pins, with no logic ahead;
       beside it, the carrier phases of 16 samples (base plus j F from
       multiples prepared at the load)
   * - 2
     - 4-bit sine and cosine, wipe-off; the top two index bits turn the
       sample by quarter turns, so only four table rows are used
   * - 3
     - replica of 16 samples x ``TAPS`` taps from the code history, signs
       applied, first two adder levels
   * - 4
     - rest of the adder trees, 16 inputs to one, for each tap and I and Q
   * - 5
     - 18-bit accumulators; the first word loads instead of adding; a
       last-word flag carried down the pipeline ends the pass
   * - dump
     - one tap a cycle: sum, saturation to 16 bits and the 256-bit
       holding register; ``dump_valid`` rises 15 cycles after the last read

Each tap keeps two accumulators: the sum of all wiped-off samples and the
sum of those whose replica chip is 1. The correlation is the first minus
twice the second, formed at the dump. Each loop is one 18-bit adder and a
load multiplexer, with saturation outside it. The code generator runs ahead
of stage 3 by the depth of the sample path. It keeps a history of the last
16 + 56 sample replicas, from which the taps are taken, and for memory codes
a 144-chip window filled one 32-chip word a cycle.

Turnaround and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~

The turnaround is the time from the last buffer read of a pass to the first
read of the next. The next context loads from the shadow in the cycle of
the last read, the code NCO and generator are set up and primed over the
following cycles, and the first read is issued 9 cycles after the last one,
which gives the interval of 136 cycles (8 idle read cycles). The limit is 12
idle cycles. The load cycle is also the slot in which a waiting bus access
to the code memory is served; LFSR passes leave the code memory free, so
there the access is served at once.

.. list-table::
   :header-rows: 1

   * - figure
     - planned
     - required
   * - pass interval
     - 136 cycles
     - at most 140
   * - passes a frame for each band
     - 173 (23,543 / 136)
     - at least 160
   * - context table use with four bands busy
     - 5 cycles a pass a band (4 accesses and the cycle that takes
       write-back beat 0), 15%
     - 
   * - dump memory use with four bands busy
     - 2 row writes a pass a band, 6%
     - 

Partition interface
-------------------

All partition ports are on the partition's inner edge, grouped by
interface. Core-domain ports are timed on ``clk_core``; the partition
registers every input and output of the pass interface.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``, ``clk_smp``
     - in
     - 1
     - 
     - clocks from the top's muxes
   * - ``rst_core_n``, ``rst_smp_n``, ``hresetn``
     - in
     - 1
     - async
     - raw reset pins, synchronized inside
   * - ``adc_data``
     - in
     - 16
     - clk_smp
     - the four streams from the top's capture pipeline
   * - ``frame_mark``, ``frame_half``
     - in
     - 1
     - clk_smp
     - frame start pulse and the half to be written. The ``adc_data``
       sample taken at the edge that takes ``frame_mark`` is raw sample 0
       of the frame.
   * - ``fe_cfg_freq``, ``fe_cfg_select``, ``fe_cfg_calibrate``, ``fe_cfg_threshold``
     - in
     - 32, 2, 1, 9
     - hclk, held
     - settings held by the top while an update is outstanding
   * - ``fe_cfg_req``
     - in
     - 1
     - hclk
     - update request toggle
   * - ``fe_cfg_ack``
     - out
     - 1
     - clk_smp
     - acknowledge toggle
   * - ``code_family``, ``code_length``
     - in
     - 1, 14
     - clk_core, static during a series
     - band code settings
   * - ``region_en``
     - in
     - 1
     - clk_core
     - regional clock gate enable
   * - ``pass_half``
     - in
     - 1
     - clk_core
     - half for the pass that starts from the shadow; stable while the
       shadow is full
   * - ``pass_start``, ``pass_done``
     - out
     - 1
     - clk_core
     - one-cycle pulses: shadow taken and first read issued; last read
       issued
   * - ``pass_busy``
     - out
     - 1
     - clk_core
     - a context in the shadow or the engine, a write-back or dump not yet
       accepted, or a code memory access from its acceptance until
       ``code_req`` falls
   * - ``ctx_valid``, ``ctx_beat``, ``ctx_data[63:0]``
     - in
     - 
     - clk_core
     - context word ``ctx_beat`` into the shadow, taken when ``ctx_ready``
   * - ``ctx_ready``
     - out
     - 1
     - clk_core
     - shadow can take a beat
   * - ``ctxw_valid``, ``ctxw_beat``, ``ctxw_data[63:0]``
     - out
     - 
     - clk_core
     - write-back beat 0 (word 0 [31:0]) then beat 1 (word 1 [43:0]), held
       until ``ctxw_ready``
   * - ``ctxw_ready``
     - in
     - 1
     - clk_core
     - 
   * - ``dump_valid``, ``dump_data[255:0]``
     - out
     - 
     - clk_core
     - dump of the last pass, tap t at bits 32 t + 31 to 32 t, held until
       ``dump_ready``
   * - ``dump_ready``
     - in
     - 1
     - clk_core
     - 
   * - ``code_req``, ``code_write``, ``code_addr[8:0]``, ``code_wdata[31:0]``
     - in
     - 
     - clk_core
     - firmware access, ``code_req`` held until ``code_ack``, then low for
       at least one cycle before the next request
   * - ``code_ack``, ``code_rdata[31:0]``
     - out
     - 
     - clk_core
     - one-cycle acknowledge, read data valid with it
   * - ``scan_mode``, ``scan_en``, ``scan_in[3:0]``
     - in
     - 
     - 
     - scan
   * - ``scan_out[3:0]``
     - out
     - 4
     - test_clk
     - chain outputs, low until stitching

Write-backs and dumps leave in pass order. The shadow takes beat 0 then beat
1. The sequencer must accept a dump within 100 cycles, so that the holding
register is free before the next pass's last word; the partition asserts
this.

Reference model
---------------

The reference model (``model/bb_model_pkg.sv``, package ``bb_model_pkg``) is
a bit-accurate, untimed description of the front end and the pass, written
from this document alone. The testbench uses it as its scoreboard. It uses
no DPI and no file access and runs in Verilator and in the simulator.

.. list-table::
   :header-rows: 1

   * - item
     - models
   * - ``bb_fe_model``
     - one band's front end on raw samples: ``step`` takes one sample with
       ``frame_mark`` and ``frame_half`` and returns each completed word with
       its buffer address; ``set_settings`` applies at the next mark;
       ``reset`` is the state after ``rst_smp_n``
   * - ``run_pass``
     - one pass from the 128-bit context, the 128 words of a half,
       ``BAND_CODE``, the band's code memory and ``TAPS``; returns the dump
       and the carrier phase and code state that the pass writes back
   * - ``lfsr_chip``, ``lfsr_step``, ``lfsr_state_for_prn``
     - the code generator one chip at a time, and the GPS C/A start state
       of PRN 1 to 32

The model carries no timing. Mark generation, the settings crossing, the
sample buffer, the pass engine pipeline, the sequencer's order and flags,
write-back masking, the dump memory layout, overrun and the bus are left to
the testbench, which checks them against the model's values.

Verification
------------

The top-level testbench (``tb/scafell_bb_tb.sv``) drives only the top's
ports and checks every dump and written-back context against the reference
model, exactly. Each run has a watchdog and ends with ``BENCH PASS``. The
partitions are tested where they stand. Internal rules that the ports
cannot show (the fall of ``region_en``, write-backs never overtaken by a
fetch, dumps taken within 100 cycles) are assertions in the RTL. A monitor
bound to the memory macros and the partitions fails a run in which a
memory enable, write strobe, buffer write address or ``region_en`` changes
more than 1 ns after its clock's rising edge; sign-off's build of the
testbench leaves it out (``make check-reset-edges``).

.. list-table::
   :header-rows: 1

   * - run
     - checks
   * - ``workload``
     - 64 channels in each band, all four bands back to back, every dump of
       every channel read each frame; prints ``passes_per_frame``,
       ``turnaround_cycles``, ``bus_occupancy_pct`` and the full-load and
       idle power windows
   * - ``overload``
     - 200 channels in band 0, then in each other band in turn: at least
       160 passes, overrun status and interrupt, the channels that ran form
       a prefix with correct results; code memory accesses during an LFSR
       series served within 20 ``hclk`` cycles
   * - ``series_ends``
     - counts 1 and 64 (one range wrapping past channel 255): every dump is
       in the dump memory at a fixed time after the frame event; memory
       codes of 1,023 chips that wrap during each pass
   * - ``writeback``
     - ``CARR_PHASE`` and ``CARR_FREQ`` written at swept offsets across each
       channel's fetch and write-back; then the code state committed by
       ``CODE_STATE_HI`` at every core cycle from 8 before to 13 after the
       write-back's first beat, and across the fetch; the result matches one
       order of the writes, a commit at the write-back always survives it,
       and the next pass uses the stored value
   * - ``code``
     - LFSR and memory codes at spacings 1, 2, 4 and 8 over four frames, a
       change of spacing from 8 to 1, 17 chips a word on a 10,230-chip
       memory code, and the nine-stage sequence at one chip a sample and at
       17 chips a word
   * - ``reset_core``
     - core reset alone during a series on half 1 with the toggles at 1,
       falling 4 ns after a ``clk_core`` edge; then twelve 120 ns core resets
       falling 152 to 203 cycles after a mark, across every band's
       write-back beats and dump rows of one-pass series: each context is
       as fetched or wholly advanced, and the eight dump words of a channel
       come from one pass
   * - ``reset_smp``
     - sample reset alone mid-series, falling mid-period, then releases at
       three phases of ``clk_smp`` with one stream into all bands, whose
       dumps must agree; ``FE_FREQ`` and ``FE_UPDATE`` written 340 ns into a
       sample reset (OKAY, then ERROR) and an update once the bus side sees
       the release
   * - ``reset_bus``
     - bus reset alone during a waiting code memory write, which still lands
       with its data; ``FRAME`` reads 0 after the reset; first access at the
       third ``hclk`` edge; an ``FE_UPDATE`` write in the first address phase
       after a third bus reset is launched and applies at the next mark
   * - ``settings``
     - front-end settings rewritten every 2 to 4 us across frame marks;
       each frame matches exactly one written setting
   * - ``access``
     - code memory reads and writes during passes with the wait bound,
       ERROR for wrong sizes, misaligned and unmapped addresses, writes to
       read-only places, the read buffers' channel tags
   * - ``scan_clock``
     - scan mode with the functional clocks stopped: the bus runs on
       ``test_clk``, registers read back, and resets are held inactive

Resets and crossings
--------------------

Each domain has its own reset pin (``rst_core_n``, ``rst_smp_n``,
``hresetn``) and a ``bb_reset_sync`` in every level and domain that uses
it. The core and sample resets pass through its two stages on assertion as
well as on release, so those domains enter and leave reset just after a
clock edge, and no memory enable, write strobe, sample buffer write address
or regional gate enable moves inside the setup and hold window of a macro
or of the gate's latch. Their clocks must run while the reset is low.
``hresetn`` is asserted asynchronously and released through the two
stages. ``scan_mode`` holds every reset inactive. A reset pulse must last
at least 100 ns. A reset clears only flip-flops of its own domain, and held
data of a crossing is never reset, so nothing that another domain samples
changes while that domain is out of reset. Each side of a crossing learns
of the other side's reset through a two-stage synchronizer of that side's
internal reset, and flushes: it ends the transfer in progress, returns its
toggle to 0 and ignores the other side until it has left reset. Toggles
are seen through three stages, one more than the reset, so the reset is
always seen first. Both ends thus restart from toggle 0.

.. list-table::
   :header-rows: 1

   * - crossing
     - from, to
     - scheme
   * - bus bridge request and held command
     - hclk, clk_core
     - toggle, held data
   * - bus bridge acknowledge and held read data
     - clk_core, hclk
     - toggle, held data
   * - frame event with ``{number, half}``
     - clk_smp, clk_core and hclk
     - toggle, held data
   * - overrun event with the band mask
     - clk_core, hclk
     - toggle, held data
   * - series-done event (each band, release 1.2)
     - clk_core, hclk
     - toggle
   * - settings update request and held settings (each band)
     - hclk, clk_smp
     - toggle, held data
   * - settings acknowledge (each band)
     - clk_smp, hclk
     - toggle
   * - sample buffer
     - clk_smp, clk_core
     - two-port macro; halves never read and written at once
   * - each domain's internal reset
     - to the other two
     - two-stage synchronizer

The done events of the four bands cross on four one-bit toggles with no
held data. The overrun crossing carries one mask for events that all occur
at one frame mark, whereas done events of different bands occur at
unrelated times and can fall within one crossing time of each other (bands
with equal counts end a few cycles apart), so a shared toggle with a held
mask would lose or merge them. Each toggle is seen through three ``hclk``
stages and an edge detector (about 80 ns), and both of its ends are held at
0 while either domain is in reset, as in every crossing above. The four
toggles share one peer-reset synchronizer on each side to save area. Done
events that arise while the bus side is in reset, or before its end of the
crossing has seen the bus domain leave reset, are dropped.

Two done events of one band are at least 128 ``clk_core`` cycles apart. As
a guard, the core side still flips no toggle for 8 ``clk_core`` cycles
(68 ns, more than three ``hclk`` periods of 60 ns) after any flip, and one
counter serves the four toggles. An event that arrives in that time waits,
and two of one band that meet in the wait set the bit once, so an event of
another band can be delayed by up to 7 cycles. A toggle that flips twice
within one ``hclk`` period can return to its old level before the first
stage samples it, and both events are then lost. A flip held for three
periods is sampled by three ``hclk`` edges, at least two of them clean even
if the first finds the first stage metastable. Sign-off's crossing check takes the four
toggles as synchronizer crossings.

Test
----

Full scan with muxed scan flops. Each partition has four chains (three on
``clk_core``, one on ``clk_smp``) and the top has four (two on ``clk_core``,
one on ``clk_smp``, one on ``hclk``), so no chain crosses a functional clock
domain. No chain ends on a synchronizer's first stage. Every clock gate is a
scan-enabled latch gate (``sg13g2_slgcp_1``) with ``scan_en`` on its test
pin.

Every SRAM, clock gate, clock mux and synchronizer is instantiated behind a
wrapper, and every SRAM has ``A_DLY`` and ``B_DLY`` tied to 1 and its BIST
inputs tied off.

Release 1.2
-----------

Release 1.2 adds the series-done event and the ``ID`` revision field
(interface document, sections "hclk registers", "Series ends" and
"Releases"). It is made as a functional ECO of release 1.1's routed top, and
the partitions, their layouts, views and sign-off do not change. In
release 1.2, release 1.1's RTL, reference model and testbench stayed in the
repository as they were, so that the build still gave release 1.1's routed
top, and the change to them was a patch, which the build applied to a copy.
Release 1.2 rebuilds from its own commit (README, "Releases"). The ECO
works on release 1.1's routed top database:

1. The patched top RTL is synthesized with the release's settings.
2. The endpoints that the patch changes (registers, output ports and macro
   inputs) are found by comparing the endpoints of the old and new
   netlists, and each changed endpoint's cone is copied into the routed
   database with register names kept. The read-back of the new bits and of
   the revision reaches only output-port cones, because ``hrdata`` is
   combinational from the register read multiplexer.
3. New flip-flops are scan flops, stitched into the top's chain of their
   own clock nearest to them, and the chain order is recorded.
4. The new flip-flops get clock leaf buffers of their own, at most 8 sinks
   each, matched to the leaf delay. No existing leaf takes an extra sink,
   because every leaf already drives up to the library's fanout limit of 8.
5. New cells are placed near their loads in the top's column between the
   sequencer and the bus slave, with every other cell locked.
6. The touched nets are routed incrementally, and only slew, capacitance
   and hold are repaired, with every start cell locked. The release's route
   repair is not run, because it would retune the ``clk_core`` tap chain
   (release 1.1 ended at 39 ps fast, over its 35 ps threshold) and unlock
   resized cells.

The ECO has its own sign-off configuration with the top's limits, the
patched RTL and testbench, release 1.1's routed top as its frozen start, and
its own targets. Ports, pins, pin order, outline and placement are kept. A
start cell that the patch replaces is listed with its reason, and the added
flip-flops and their leaf buffers are listed under the clock tree's
exceptions. The time of the ECO stage is recorded beside that of a full
rebuild.

.. list-table::
   :header-rows: 1

   * - figure
     - target
   * - cells added (logic, scan, clock leaf, repair and hold buffers)
     - at most 400, and at most 6,000 um2
   * - cell area of the top
     - at most 452,200 um2 (release 1.1's 446,221 um2 and the change's
       6,000 um2)
   * - start cells moved
     - 0
   * - nets rerouted
     - at most 2,000
   * - release 1.1's targets at the top and flat
     - held

Release 1.3
-----------

Release 1.3 is the block's next base-layer spin. Its function is release
1.2's, now built from source at both levels by the normal flow, with one
change: the ``ID`` revision field reads 2 and is built from tie-cell pairs
that a metal-only change can re-strap. Both levels also get spare-cell
clusters, so that a later fix can be made on the metal layers alone.

RTL change
~~~~~~~~~~

The RTL freeze of release 1.1 stands, with two reasons to change the RTL:

* Release 1.2's signed-off function. Release 1.2's patch of the RTL,
  reference model, testbench and design file is applied to the sources as
  it stands, and the testbench is the patch's output byte for byte; a
  later test change is an addition with its reason. The four done-toggle
  crossings stand in the top's sign-off configuration.
* The revision field (interface document, "Releases").

No other RTL change is made.

Spare cells and the revision field
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both levels carry spare-cell clusters, placed so that every functional
cell lies within 250 um of one in the partition and within 300 um at the
top, and the revision field's bits come from tie-cell pairs at the bus
slave's read multiplexer. The floorplan document (section "Spare cells")
derives the grid, and the integration notes (section "Spare cells and the
revision field") list the spares and say how a metal-only change uses
them and re-straps a revision bit. The partition's spare flip-flops take
the clock of the nearest register and the top's take ``clk_smp``, since on
``clk_core`` they upset the balance against the partitions and on ``hclk``
its wider tree cost hold buffers over the area and power goals.

Functional ECOs
~~~~~~~~~~~~~~~

The functional ECO stage of release 1.2 (``scripts/eco.mk``, the ECO
scripts in ``scripts/`` and ``flow/scripts/eco_scafell_bb.tcl``) serves an
ECO on new base layers. It creates cells and legalizes them, so it cannot
make a metal-only change: a one-gate fix made with it adds a cell and
breaks a frozen table that keeps the base layers. Release 1.4's stage maps
a patch onto spare cells instead. Neither stage is part of the build from
release 1.5 on; both run at the commits that built their releases
(README, "Releases").

Release 1.4
-----------

Release 1.4 adds the read-only ``IRQ_STATUS`` register, which returns
``STATUS & IRQ_ENABLE`` in one read, and moves the ``ID`` revision field to
3 (interface document, sections "hclk registers", "Where requests meet" and
"Releases"). Nothing else in the function changes. The change is confined
to the top, and the partitions with their layouts, views and sign-off stay
those of release 1.3.

Function
~~~~~~~~

``IRQ_STATUS`` is word 5 of the ``hclk`` window (0x0014), which answered
ERROR before. The bus slave decodes it with the other ``hclk`` registers, so
it answers with no wait state, and a write answers OKAY and changes nothing.
Its bits are the AND of the ``STATUS`` and ``IRQ_ENABLE`` flip-flops as they
stand in the read's data phase. ``irq`` is registered from the same terms,
so it follows ``IRQ_STATUS`` by one ``hclk`` cycle. A bus reset clears both
registers, so ``IRQ_STATUS`` reads 0 in the first access after it, and a
core or sample reset leaves it alone.

RTL, reference model and testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change is the patch ``eco/irq_status.patch`` on release 1.3's sources,
which ``make eco-source`` at release 1.4's commit applies to a copy of
``rtl/``, ``model/``, ``tb/`` and the design file in ``build/eco/src``,
with the copy's design file in ``build/eco/design.json``. From release 1.5
on, the sources hold it. Every gate that the RTL part changes must be
built from spare cells, so it is limited to three lines:

.. list-table::
   :header-rows: 1

   * - module
     - change
   * - ``bb_ahb_slave``
     - the ``hclk`` window decode takes words 0 to 5 (``haddr[6:2] <=
       5'h05``) in place of 0 to 4
   * - ``bb_regs``
     - ``ADDR_IRQ_STATUS`` = 5'h05 and its item in the read multiplexer
   * - ``bb_regs``
     - ``ID_REVISION`` = 3

The reference model gains ``irq_status_value``, the read value from
``STATUS`` and ``IRQ_ENABLE`` (``irq_level`` is now its OR), and
``hclk_word_mapped``, the words of the ``hclk`` window that answer OKAY. Its
``ID_REVISION`` is 3. The testbench's ``ID`` reads expect that value, and
the revision check of the 1.4 layout takes it from the patched model.

The testbench reads every ``STATUS`` as a block of ``STATUS``,
``IRQ_STATUS``, ``IRQ_ENABLE`` and ``STATUS`` again in consecutive cycles.
No write falls inside the block and ``STATUS`` bits only rise, so
``IRQ_STATUS`` must lie between the model's values of the two ``STATUS``
reads. A monitor on the ports checks, after every ``IRQ_STATUS`` read, that
``irq`` in the next ``hclk`` cycle is the OR of the value read, and a run
fails if any ``IRQ_STATUS`` read went unchecked. The directed cases are
added to the existing runs, since the bench already has the twelve runs that
sign-off allows.

.. list-table::
   :header-rows: 1

   * - run
     - ``IRQ_STATUS`` cases
   * - ``access``
     - ``IRQ_STATUS`` and ``STATUS`` in turn in every cycle while a frame
       event sets its bit; reads in the cycle of a clearing ``STATUS`` write
       and of ``IRQ_ENABLE`` writes; writes of all ones and of 0 to 0x0014,
       with no wait state, that change neither ``IRQ_STATUS`` nor
       ``STATUS``; every word of the ``hclk`` window read against the
       model's map
   * - ``reset_bus``
     - ``IRQ_STATUS`` read 1 before the bus reset in mid-traffic, then a
       second bus reset with ``IRQ_STATUS`` as the first access after it
   * - ``reset_core``, ``reset_smp``
     - ``STATUS`` and ``IRQ_STATUS`` read while the reset is held
   * - ``series_done``
     - the frame bit enabled through both core resets, so ``IRQ_STATUS``
       is read set during a core reset; done bits enabled while ``STATUS``
       is polled across the sample resets and after the bus reset
   * - ``overload``
     - the overrun bits of all four bands read through ``IRQ_STATUS`` with
       their enables

The ECO's sign-off configuration names the patched design file, so its
bench, coverage and mutants run on the copy, at release 1.4's commit.

Layout
~~~~~~

The change is made in the metal layers of release 1.3's routed top, from
the spare cells and revision tie pairs that release 1.3 placed. Every
cell keeps its master and its place, fill and decap included, and only
wires and vias of Metal1 to Metal4 and Via1 to Via3 change, so a
revision of release 1.3 remakes those seven masks alone. The partition,
the top's clock tree and the scan chains are release 1.3's, and no spare
flip-flop is used.

The logic is written against the routed netlist in ``eco/irq_status.eco``.
Each changed endpoint takes one gate network in front of it and its
buffers: a read bit becomes its old value or the masked status bit when
the select (``phase_register`` with ``phase_addr[6:2]`` at 5) is set, since
the old read data is 0 for that address, and the data inputs of
``phase_register`` and of the two state registers take the accepted word
access to 0x0014. The terms come from nets that the routed netlist already
computes, found by simulation. The mapping chooses a gate set for each
network and a spare cell for each gate by the stock of the clusters in
reach, keeps every net within 8 loads, puts a spare ``buf_4`` on a net
that its spare cannot drive, and keeps an input left on a spare tie within
38 um of it. The patched routed netlist is proved equal to the patched top
as synthesized before any wire changes.

The rewiring lifts ``dont_touch`` on exactly the cells and nets that it
changes and sets it again, and moves ``ID[4]``'s bit net from its
``tielo`` to its ``tiehi``. Each touched net routed on Metal1 to Metal4
alone is cleared and routed anew, so no old branch stays on a pin that
it lost, and a net with wires above Metal4 keeps them and gains only its
new branches. The router works on the touched nets alone, with every
other net held as special wires, and the result is spliced into the
layout, checked net by net against release 1.3 and by the router's
checker. ``repair_design``, ``repair_timing``, diode insertion, the tie
repair and the dead-cell sweep do not run, so hold and slew must be met
by the mapping. Release 1.4 has its own sign-off configuration,
``signoff/scafell_bb_metal.toml``, with the top's locked limits, a
``[frozen]`` table on release 1.3's routed top and goals of no cell added,
removed, moved or resized, release 1.3's cell area, at most 400 rerouted
nets and the full-load power of release 1.0.

Release 1.5
-----------

Release 1.5 builds both levels from source with the function of release 1.4
and mends the handling of the core and sample resets (interface document,
sections "Resets", "hclk registers" and "Releases"). The ``ID`` revision
field reads 4. The spare clusters, the revision tie pairs and the
floorplans of both levels are those of release 1.3.

.. list-table::
   :header-rows: 1

   * - module
     - change
   * - ``bb_reset_sync``
     - ``SYNC_ASSERT``: the pin is sampled by the two stages on assertion as
       well as release; set for ``rst_core_n`` and ``rst_smp_n`` in the top
       and in each partition, so every flip-flop of those domains clears
       just after a clock edge
   * - ``bb_sequencer``
     - a write-back's beat 0 is held and written as row 0 in the cycle after
       beat 1's row 1, and no other band's write-back is granted in between;
       the table command, that second row and the dump memory's command and
       second row have no reset, so a two-row write whose first row was
       issued issues its second row across a reset
   * - ``bb_regs``
     - the ``hclk`` view of the sample reset is a two-stage synchronizer with
       no reset of its own, so a bus reset leaves it alone; ``ID_REVISION``
       = 4
   * - ``bb_ahb_slave``
     - an ``FE_UPDATE`` write answers ERROR while that view shows the sample
       domain in reset
   * - ``bb_sequencer``, ``bb_pass_engine``, ``bb_ahb_bridge``
     - their assertions wait until the core domain's reset has acted, since
       the domain runs from its power-up state for two clock edges

The testbench covers each case in the reset runs (design review rows DR-31
to DR-35). Its check that memory enables, write strobes, buffer write
addresses and ``region_en`` change only at their clock's edges reaches
into the design, which sign-off's build of the bench refuses, so it is
built only by ``make check-reset-edges``, which ``make checks`` and CI run.
