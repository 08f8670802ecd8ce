module scafell_bb_tb;

  import bb_model_pkg::*;
  import bb_tb_pkg::*;

  localparam int RING = 4 * SMP_PER_FRAME;
  localparam int MAX_CANDIDATES = 3;
  localparam realtime SETTLE_BEFORE = 600.0;
  localparam realtime SETTLE_AFTER = 100.0;

  real core_period = 8.503;
  real smp_period = 24.437;
  real bus_period = 20.0;

  logic        clk_core = 1'b0;
  logic        clk_smp = 1'b0;
  logic        hclk = 1'b0;
  logic        test_clk = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_smp_n = 1'b1;
  logic        hresetn = 1'b1;
  logic [15:0] adc_data = '0;
  logic        scan_mode = 1'b0;
  bit          clocks_stopped = 0;
  bit          bus_on_test_clk = 0;
  logic        bus_clock;

  logic        hsel;
  logic [15:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic [19:0] scan_out;

  string test_name;
  int    failures = 0;
  int    taps = 8;

  // resets assert with an edge, so that their asynchronous clears act from any start state
  initial begin
    #0.5;
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    hresetn = 1'b0;

    // pulse the core reset once more, so that its synchronized copy falls even where the
    // synchronizer started at 0; the engines behind the closed regional gates see no clock
    // edge during reset and are cleared only by that fall
    #110;
    @(posedge clk_core);
    #(0.5 * core_period);
    rst_core_n = 1'b1;
    repeat (2)
      @(posedge clk_core);
    #(0.25 * core_period);
    rst_core_n = 1'b0;
  end

  // every reset pin is held low for at least 100 ns
  realtime reset_fall [3] = '{0.0, 0.0, 0.0};

  always @(negedge rst_core_n)
    reset_fall[0] = $realtime;

  always @(negedge rst_smp_n)
    reset_fall[1] = $realtime;

  always @(negedge hresetn)
    reset_fall[2] = $realtime;

  always @(posedge rst_core_n)
    if ($realtime - reset_fall[0] < 100.0)
      fail($sformatf("bench: rst_core_n low for only %0.1f ns", $realtime - reset_fall[0]));

  always @(posedge rst_smp_n)
    if ($realtime - reset_fall[1] < 100.0)
      fail($sformatf("bench: rst_smp_n low for only %0.1f ns", $realtime - reset_fall[1]));

  always @(posedge hresetn)
    if ($realtime - reset_fall[2] < 100.0)
      fail($sformatf("bench: hresetn low for only %0.1f ns", $realtime - reset_fall[2]));

  // clocks
  initial begin
    real period;

    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    #1.3;
    while (!clocks_stopped || clk_core)
      #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #4.1;
    while (!clocks_stopped || clk_smp)
      #(smp_period / 2.0) clk_smp = ~clk_smp;
  end

  initial begin
    #7.7;
    while (!clocks_stopped || hclk)
      #(bus_period / 2.0) hclk = ~hclk;
  end

  // Test clock runs only in the scan run. Left running beside scan_mode = 0 it would
  // wake every clock mux and slow the other runs by more than half.
  initial begin
    #2.9;
    if ($test$plusargs("test=scan_clock"))
      forever #20.0 test_clk = ~test_clk;
  end

  scafell_bb dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_smp    (clk_smp),
    .rst_smp_n  (rst_smp_n),
    .adc_data   (adc_data),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .irq        (irq),
    .test_clk   (test_clk),
    .scan_mode  (scan_mode),
    .scan_en    (1'b0),
    .scan_in    (20'd0),
    .scan_out   (scan_out)
  );

  // single slave, so the bus ready is the slave's own
  assign hready = (hreadyout === 1'b0) ? 1'b0 : 1'b1;

  assign bus_clock = bus_on_test_clk ? test_clk : hclk;

  bb_tb_ahb_master bus (
    .hclk      (bus_clock),
    .hresetn   (bus_on_test_clk || hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp)
  );

  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL %s (at %0t ns)", message, $realtime);
    if (failures >= 20) begin
      $display("BENCH FAIL too many mismatches");
      $finish;
    end
  endfunction

  // adc stimulus

  bb_tb_signal signal = new();

  always @(posedge clk_smp) begin
    #3;
    adc_data <= signal.next_sample();
  end

  // sample domain bookkeeping

  logic [15:0] raw_log [RING];
  int          smp_edges = 0;
  int          raw_count = 0;
  int          gframe = -1;
  realtime     mark_time [int];
  int          frame_number [int];
  realtime     smp_rise_time = 0;
  int          smp_resets = 0;

  // front-end models and settings
  bb_fe_model   fe_base [BANDS];
  fe_settings_t staged [BANDS];
  fe_settings_t update_log [BANDS][$];
  realtime      update_time [BANDS][$];
  int           applied_index [BANDS];

  int           cand_count [BANDS][4];
  int           cand_index [BANDS][4][MAX_CANDIDATES];
  half_words_t  cand_words [BANDS][4][MAX_CANDIDATES];
  bb_fe_model   cand_state [BANDS][4][MAX_CANDIDATES];
  int           cand_choice [BANDS][4];
  int           slot_frame [BANDS][4];

  initial begin
    for (int band = 0; band < BANDS; band++) begin
      fe_base[band] = new();
      applied_index[band] = -1;
      staged[band] = '{freq: '0, select: '0, calibrate: 1'b0, threshold: '0};
      for (int slot = 0; slot < 4; slot++) begin
        cand_count[band][slot] = 0;
        cand_choice[band][slot] = -1;
        slot_frame[band][slot] = -1;
      end
    end
  end

  function automatic void resolve(input int band, input int frame, input int choice);
    int slot;

    slot = frame % 4;
    cand_choice[band][slot] = choice;
    fe_base[band] = cand_state[band][slot][choice];
    applied_index[band] = cand_index[band][slot][choice];
  endfunction

  // Runs the front-end model of one band over a finished frame, once for each
  // settings update that may or may not have landed before its mark.
  function automatic void process_frame(input int frame);
    int      slot;
    int      number;
    realtime start;

    slot = frame % 4;
    number = frame_number[frame];
    start = mark_time[frame];
    for (int band = 0; band < BANDS; band++) begin
      int first;
      int last;
      int previous;

      previous = (frame + 3) % 4;
      if (number > 0 && slot_frame[band][previous] == frame - 1 && cand_choice[band][previous] < 0) begin
        fail($sformatf("bench: settings of band %0d in frame %0d were never resolved", band, frame - 1));
        resolve(band, frame - 1, 0);
      end
      first = applied_index[band];
      last = applied_index[band];
      for (int index = applied_index[band] + 1; index < update_log[band].size(); index++) begin
        if (update_time[band][index] < start - SETTLE_BEFORE)
          first = index;
        if (update_time[band][index] < start + SETTLE_AFTER)
          last = index;
      end
      if (last - first + 1 > MAX_CANDIDATES)
        first = last - MAX_CANDIDATES + 1;
      slot_frame[band][slot] = frame;
      cand_count[band][slot] = last - first + 1;
      cand_choice[band][slot] = -1;
      for (int candidate = 0; candidate < last - first + 1; candidate++) begin
        bb_fe_model base;
        bb_fe_model model;
        half_words_t words;
        int index;

        index = first + candidate;
        base = fe_base[band];
        model = new base;
        if (index != applied_index[band]) begin
          fe_settings_t settings;

          settings = update_log[band][index];
          model.set_settings(settings.freq, settings.select, settings.calibrate, settings.threshold);
        end
        for (int word = 0; word < 128; word++)
          words[word] = '0;
        for (int raw = 0; raw < SMP_PER_FRAME; raw++) begin
          logic [7:0]  addr;
          logic [63:0] word;

          if (model.step(raw_log[(number * SMP_PER_FRAME + raw) % RING], raw == 0, number[0], addr, word))
            words[addr[6:0]] = word;
        end
        cand_words[band][slot][candidate] = words;
        cand_state[band][slot][candidate] = model;
        cand_index[band][slot][candidate] = index;
      end
      if (cand_count[band][slot] == 1)
        resolve(band, frame, 0);
    end
  endfunction

  always @(posedge clk_smp) begin
    logic [15:0] captured;

    captured = adc_data;
    if (rst_smp_n !== 1'b1) begin
      smp_edges = 0;
    end else begin
      smp_edges++;

      // raw sample 0 of frame 0 is taken at the third edge after the release
      if (smp_edges >= 3) begin
        raw_log[raw_count % RING] = captured;
        if (raw_count % SMP_PER_FRAME == 0) begin
          gframe++;
          mark_time[gframe] = $realtime;
          frame_number[gframe] = raw_count / SMP_PER_FRAME;
          if (frame_number[gframe] > 0)
            process_frame(gframe - 1);
        end
        raw_count++;
      end
    end
  end

  always @(negedge rst_smp_n) begin
    raw_count = 0;
    smp_resets++;
    for (int band = 0; band < BANDS; band++) begin
      fe_base[band] = new();
      update_log[band].delete();
      update_time[band].delete();
      applied_index[band] = -1;
    end
  end

  always @(posedge rst_smp_n)
    smp_rise_time = $realtime;

  function automatic realtime next_mark_time();
    if (gframe < 0)
      return 0;
    return mark_time[gframe] + SMP_PER_FRAME * smp_period;
  endfunction

  function automatic bit near_mark(input realtime lead, input realtime trail);
    if (gframe < 0)
      return 0;
    return $realtime > next_mark_time() - lead || $realtime < mark_time[gframe] + trail;
  endfunction

  task automatic wait_frame(input int frame);
    wait (gframe >= frame);
  endtask

  task automatic wait_until(input realtime moment);
    if (moment > $realtime)
      #(moment - $realtime);
  endtask

  // bus tasks

  int bridge_accesses = 0;

  // Single accesses go through one process, so the master's task is elaborated once.
  int          request_count = 0;
  int          answer_count = 0;
  bit          request_lock = 0;
  logic [15:0] request_addr;
  logic        request_write;
  logic [2:0]  request_size;
  logic [31:0] request_wdata;
  logic [31:0] answer_rdata;
  logic        answer_error;
  int          answer_waits;

  initial forever begin
    wait (request_count != answer_count);
    if (request_addr == ADDR_STATUS && !request_write && request_size == 3'd2) begin
      read_status_words(answer_rdata, answer_error, answer_waits);
    end else begin
      bus.access(request_addr, request_write, request_size, request_wdata, answer_rdata, answer_error, answer_waits);
    end
    if (request_addr >= 16'h1000 && !answer_error && answer_waits > 0)
      bridge_accesses++;
    if (request_addr == ADDR_IRQ_STATUS && !request_write && !answer_error)
      irq_status_reads++;
    answer_count++;
  end

  task automatic bus_access_sized(input logic [15:0] addr, input logic write, input logic [2:0] size,
                                  input logic [31:0] wdata, output logic [31:0] rdata, output logic error,
                                  output int waits);
    while (request_lock)
      @(posedge hclk);
    request_lock = 1;
    request_addr = addr;
    request_write = write;
    request_size = size;
    request_wdata = wdata;
    request_count++;
    wait (answer_count == request_count);
    rdata = answer_rdata;
    error = answer_error;
    waits = answer_waits;
    request_lock = 0;
  endtask

  task automatic bus_access(input logic [15:0] addr, input logic write, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, output int waits);
    bus_access_sized(addr, write, 3'd2, wdata, rdata, error, waits);
  endtask

  task automatic bus_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic        error;
    int          waits;

    bus_access(addr, 1'b1, data, rdata, error, waits);
    if (error)
      fail($sformatf("write of %08h to %04h answered ERROR", data, addr));
  endtask

  task automatic bus_read(input logic [15:0] addr, output logic [31:0] data);
    logic error;
    int   waits;

    bus_access(addr, 1'b0, '0, data, error, waits);
    if (error)
      fail($sformatf("read of %04h answered ERROR", addr));
    if ($isunknown(data))
      fail($sformatf("read of %04h returned %08h", addr, data));
  endtask

  task automatic bus_check(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;

    bus_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s: %04h read %08h, expected %08h", what, addr, data, expected));
  endtask

  // block_addr and friends must be filled by the caller, which holds the lock
  task automatic bus_block(input int count);
    bus.run_block(count);
    for (int index = 0; index < count; index++) begin
      if (bus.block_addr[index] >= 16'h1000 && !bus.block_error[index] && bus.block_waits[index] > 0)
        bridge_accesses++;
      if (bus.block_addr[index] == ADDR_IRQ_STATUS && !bus.block_write[index] && !bus.block_error[index])
        irq_status_reads++;
      if (bus.block_error[index])
        fail($sformatf("access to %04h answered ERROR", bus.block_addr[index]));
    end
  endtask

  // IRQ_STATUS

  logic [31:0] last_irq_status = '0;
  int          irq_status_reads = 0;
  int          irq_follow_checks = 0;

  // Every STATUS read is a block of STATUS, IRQ_STATUS, IRQ_ENABLE and STATUS again in
  // consecutive cycles. No write falls between them and bits only rise, so IRQ_STATUS
  // must lie between the model's values of the two STATUS reads.
  task automatic read_status_words(output logic [31:0] status, output logic error, output int waits);
    logic [31:0] words [4];

    bus.acquire();
    bus.block_addr[0] = ADDR_STATUS;
    bus.block_addr[1] = ADDR_IRQ_STATUS;
    bus.block_addr[2] = ADDR_IRQ_ENABLE;
    bus.block_addr[3] = ADDR_STATUS;
    error = 1'b0;
    for (int index = 0; index < 4; index++)
      bus.block_write[index] = 1'b0;
    bus.run_block(4);
    waits = bus.block_waits[0];
    for (int index = 0; index < 4; index++) begin
      words[index] = bus.block_rdata[index];
      error |= bus.block_error[index];
    end
    bus.release_bus();

    status = words[0];
    last_irq_status = words[1];
    if (error)
      return;
    irq_status_reads++;
    if ($isunknown({words[0], words[1], words[2], words[3]}))
      fail($sformatf("STATUS, IRQ_STATUS and IRQ_ENABLE read %08h %08h %08h %08h", words[0], words[1], words[2],
                     words[3]));
    else if ((irq_status_value(words[0], words[2]) & ~words[1]) != 0
             || (words[1] & ~irq_status_value(words[3], words[2])) != 0)
      fail($sformatf("IRQ_STATUS reads %08h between STATUS %08h and %08h, IRQ_ENABLE %08h", words[1], words[0],
                     words[3], words[2]));
  endtask

  // irq is registered from the terms that IRQ_STATUS reads, so in the cycle after a read's
  // data phase it must equal the OR of the value read
  bit   irq_status_phase = 0;
  bit   irq_follow_armed = 0;
  logic irq_follow_value;

  always @(negedge bus_clock) begin
    if (!bus_on_test_clk && hresetn !== 1'b1) begin
      irq_status_phase = 0;
      irq_follow_armed = 0;
    end else begin
      if (irq_follow_armed) begin
        irq_follow_checks++;
        if (irq !== irq_follow_value)
          fail($sformatf("irq %b in the cycle after an IRQ_STATUS read of %b", irq, irq_follow_value));
      end
      irq_follow_armed = 0;
      if (irq_status_phase && hreadyout === 1'b1) begin
        irq_status_phase = 0;
        if (hresp === 1'b0) begin
          irq_follow_value = |hrdata;
          irq_follow_armed = 1;
        end
      end
      if (hsel === 1'b1 && htrans[1] === 1'b1 && hreadyout === 1'b1 && hwrite === 1'b0 && haddr === ADDR_IRQ_STATUS
          && hsize === 3'd2)
        irq_status_phase = 1;
    end
  end

  // done events seen through STATUS reads
  bb_done_model done_model;
  int           done_count [BANDS];
  bit           done_checks = 1;

  // mirrors of the design's state

  logic [127:0] ctx_m [CHANNELS];
  logic [127:0] ctx_before [CHANNELS];
  logic [255:0] dump_m [CHANNELS];
  bit           dump_known [CHANNELS];
  logic [255:0] dump_cand [MAX_CANDIDATES][CHANNELS];
  code_image_t  code_m [BANDS];
  logic [7:0]   base_m [BANDS];
  int           count_m [BANDS];
  bit           family_m [BANDS];
  logic [13:0]  length_m [BANDS];
  bit           enable_m = 0;
  int           series_frame [BANDS];
  int           max_interval = 0;

  initial begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      ctx_m[channel] = '0;
      dump_m[channel] = '0;
      dump_known[channel] = 0;
    end
    for (int band = 0; band < BANDS; band++) begin
      for (int word = 0; word < CODE_WORDS; word++)
        code_m[band][word] = '0;
      base_m[band] = '0;
      count_m[band] = 0;
      family_m[band] = 0;
      length_m[band] = '0;
      series_frame[band] = -1;
    end
  end

  task automatic write_contexts_body(input int first, input int count);
    int done;

    done = 0;
    while (done < count) begin
      int fill;

      fill = 0;
      bus.acquire();
      while (fill + 5 <= 60 && done < count) begin
        int channel;

        channel = (first + done) % CHANNELS;
        for (int field = 0; field < 5; field++) begin
          int offset;

          offset = (field == 0) ? 'h00 : (field == 1) ? 'h04 : (field == 2) ? 'h10 : (field == 3) ? 'h08 : 'h0C;
          bus.block_addr[fill] = addr_context(channel, offset);
          bus.block_write[fill] = 1'b1;
          bus.block_wdata[fill] = context_field(ctx_m[channel], offset);
          fill++;
        end
        done++;
      end
      bus_block(fill);
      bus.release_bus();
    end
  endtask

  task automatic write_code_words_body(input int band, input int first, input int count);
    int done;

    done = 0;
    while (done < count) begin
      int fill;

      fill = 0;
      bus.acquire();
      while (fill < 64 && done < count) begin
        bus.block_addr[fill] = addr_code(band, first + done);
        bus.block_write[fill] = 1'b1;
        bus.block_wdata[fill] = code_m[band][first + done];
        fill++;
        done++;
      end
      bus_block(fill);
      bus.release_bus();
    end
  endtask

  task automatic read_dumps(input int channels [$], output logic [255:0] dumps [$]);
    dumps.delete();
    for (int start = 0; start < channels.size(); start += 8) begin
      int fill;

      fill = 0;
      bus.acquire();
      for (int index = start; index < channels.size() && index < start + 8; index++)
        for (int tap = 0; tap < 8; tap++) begin
          bus.block_addr[fill] = addr_dump(channels[index], tap);
          bus.block_write[fill] = 1'b0;
          bus.block_wdata[fill] = '0;
          fill++;
        end
      bus_block(fill);
      for (int index = 0; index < fill / 8; index++) begin
        logic [255:0] dump;

        for (int tap = 0; tap < 8; tap++)
          dump[32 * tap +: 32] = bus.block_rdata[8 * index + tap];
        dumps.push_back(dump);
      end
      bus.release_bus();
    end
  endtask

  task automatic read_contexts(input int channels [$], output logic [127:0] contexts [$]);
    contexts.delete();
    for (int start = 0; start < channels.size(); start += 12) begin
      int fill;

      fill = 0;
      bus.acquire();
      for (int index = start; index < channels.size() && index < start + 12; index++)
        for (int field = 0; field < 5; field++) begin
          bus.block_addr[fill] = addr_context(channels[index], 4 * field);
          bus.block_write[fill] = 1'b0;
          bus.block_wdata[fill] = '0;
          fill++;
        end
      bus_block(fill);
      for (int index = 0; index < fill / 5; index++) begin
        logic [127:0] fields;
        logic [31:0]  cfg;

        fields[31:0] = bus.block_rdata[5 * index];
        fields[63:32] = bus.block_rdata[5 * index + 1];
        fields[91:64] = bus.block_rdata[5 * index + 2][27:0];
        fields[107:92] = bus.block_rdata[5 * index + 3][15:0];
        cfg = bus.block_rdata[5 * index + 4];
        fields[124:108] = cfg[16:0];
        fields[126:125] = cfg[21:20];
        fields[127] = cfg[24];
        if (bus.block_rdata[5 * index + 2][31:28] != 0 || bus.block_rdata[5 * index + 3][31:16] != 0
            || (cfg & 32'hFECE_0000) != 0)
          fail($sformatf("context of channel %0d: reserved bits set", channels[index]));
        contexts.push_back(fields);
      end
      bus.release_bus();
    end
  endtask

  task automatic check_contexts_body(input int channels [$], input string what);
    logic [127:0] contexts [$];

    read_contexts(channels, contexts);
    foreach (channels[index])
      if (contexts[index] !== ctx_m[channels[index]])
        fail($sformatf("%s: context of channel %0d is %032h, expected %032h", what, channels[index],
                       contexts[index], ctx_m[channels[index]]));
  endtask

  // prediction of one series

  function automatic void predict_series(input int frame, input int band, input int first, input int count);
    int slot;

    slot = frame % 4;
    series_frame[band] = frame;
    for (int index = 0; index < count; index++) begin
      int           channel;
      logic [31:0]  phase_out;
      logic [43:0]  code_out;

      channel = (first + index) % CHANNELS;
      ctx_before[channel] = ctx_m[channel];
      for (int candidate = 0; candidate < cand_count[band][slot]; candidate++) begin
        logic [255:0] dump;

        run_pass(ctx_m[channel], cand_words[band][slot][candidate], family_m[band], length_m[band],
                 code_m[band], taps, dump, phase_out, code_out);
        dump_cand[candidate][channel] = dump;
      end
      ctx_m[channel][31:0] = phase_out;
      ctx_m[channel][107:64] = code_out;
    end
  endfunction

  function automatic void predict_frame_body(input int frame);
    if (!enable_m)
      return;
    for (int band = 0; band < BANDS; band++)
      if (count_m[band] > 0)
        predict_series(frame, band, base_m[band], count_m[band]);
  endfunction

  function automatic int dump_difference(input logic [255:0] got, input logic [255:0] expected);
    for (int tap = 0; tap < 8; tap++)
      if (got[32 * tap +: 32] !== expected[32 * tap +: 32])
        return tap;
    return -1;
  endfunction

  // Checks the dumps of a band's channels and settles which settings the frame had.
  task automatic check_band_dumps_body(input int band, input int channels [$], input string what);
    logic [255:0] dumps [$];
    int           slot;
    int           choice;

    if (channels.size() == 0)
      return;
    slot = series_frame[band] % 4;
    read_dumps(channels, dumps);
    choice = -1;
    for (int candidate = 0; candidate < cand_count[band][slot] && choice < 0; candidate++) begin
      bit same;

      same = 1;
      foreach (channels[index])
        if (dumps[index] !== dump_cand[candidate][channels[index]])
          same = 0;
      if (same)
        choice = candidate;
    end
    if (choice < 0) begin
      int reported;

      reported = 0;
      choice = (cand_choice[band][slot] >= 0) ? cand_choice[band][slot] : 0;
      foreach (channels[index]) begin
        int tap;
        int channel;

        channel = channels[index];
        tap = dump_difference(dumps[index], dump_cand[choice][channel]);
        if (tap >= 0 && reported < 4) begin
          fail($sformatf("%s: band %0d channel %0d tap %0d dump %08h, expected %08h (frame %0d)", what, band,
                         channel, tap, dumps[index][32 * tap +: 32], dump_cand[choice][channel][32 * tap +: 32],
                         frame_number[series_frame[band]]));
          reported++;
        end
      end
    end else if (cand_choice[band][slot] >= 0 && cand_choice[band][slot] != choice) begin
      fail($sformatf("%s: band %0d dumps match settings %0d, not the settled %0d", what, band, choice,
                     cand_choice[band][slot]));
    end else if (cand_choice[band][slot] < 0) begin
      resolve(band, series_frame[band], choice);
      if (cand_count[band][slot] > 1)
        $display("band %0d frame %0d: settings update %0d was in force", band,
                 frame_number[series_frame[band]], cand_index[band][slot][choice]);
    end
    foreach (channels[index]) begin
      dump_m[channels[index]] = dump_cand[choice][channels[index]];
      dump_known[channels[index]] = 1;
    end
  endtask

  function automatic void range_channels(input int band, output int channels [$]);
    channels.delete();
    for (int index = 0; index < count_m[band]; index++)
      channels.push_back((int'(base_m[band]) + index) % CHANNELS);
  endfunction

  // start-up and configuration

  task automatic release_at(input int which, input real fraction);
    case (which)
      0: begin
        @(posedge clk_core);
        #(fraction * core_period);
        rst_core_n = 1'b1;
      end
      1: begin
        @(posedge clk_smp);
        #(fraction * smp_period);
        rst_smp_n = 1'b1;
      end
      default: begin
        @(posedge hclk);
        #(fraction * bus_period);
        hresetn = 1'b1;
      end
    endcase
  endtask

  task automatic start_up();
    logic [31:0] id;

    #250;
    release_at(2, 0.35);
    release_at(0, 0.45);
    release_at(1, 0.4);
    repeat (4)
      @(posedge hclk);
    bus.check_enable = 1;
    bus_read(ADDR_ID, id);
    if (id[31:8] !== ID_MARK)
      fail($sformatf("ID reads %08h", id));
    taps = int'(id[3:0]);
    if (taps < 6 || taps > 8)
      fail($sformatf("ID gives %0d taps", taps));
    if (id !== id_value(taps))
      fail($sformatf("ID reads %08h, expected revision %0d", id, ID_REVISION));
    done_model = new(core_period, bus_period);
  endtask

  task automatic set_band(input int band, input int first, input int count, input bit family, input int length);
    base_m[band] = 8'(first);
    count_m[band] = count;
    family_m[band] = family;
    length_m[band] = 14'(length);
    bus_write(addr_band_range(band), {7'd0, 9'(count), 8'd0, 8'(first)});
    bus_write(addr_band_code(band), {15'd0, family, 2'd0, 14'(length)});
  endtask

  task automatic set_enable(input bit enable);
    enable_m = enable;
    bus_write(ADDR_CTRL, {31'd0, enable});
  endtask

  // An update is kept away from marks unless asked otherwise, so that the frame it
  // lands in is known.
  task automatic fe_update_body(input int mask, input bit guard);
    logic [31:0] pending;
    int          polls;

    bus.acquire();
    for (int band = 0; band < BANDS; band++) begin
      bus.block_addr[2 * band] = addr_fe_freq(band);
      bus.block_write[2 * band] = mask[band];
      bus.block_wdata[2 * band] = staged[band].freq;
      bus.block_addr[2 * band + 1] = addr_fe_ctrl(band);
      bus.block_write[2 * band + 1] = mask[band];
      bus.block_wdata[2 * band + 1] = fe_ctrl_word(staged[band]);
    end
    bus_block(8);
    bus.release_bus();
    if (guard)
      while (near_mark(1200.0, 300.0))
        @(posedge hclk);
    bus_write(ADDR_FE_UPDATE, 32'(mask));
    for (int band = 0; band < BANDS; band++)
      if (mask[band]) begin
        update_log[band].push_back(staged[band]);
        update_time[band].push_back(bus.last_done_time);
      end
    polls = 0;
    do begin
      bus_read(ADDR_FE_UPDATE, pending);
      polls++;
    end while (pending[3:0] != 0 && polls < 20);
    if (pending[3:0] != 0)
      fail($sformatf("FE_UPDATE still pending (%01h)", pending[3:0]));
  endtask

  function automatic fe_settings_t settings_for(input int band, input int variant);
    fe_settings_t settings;

    // odd and even variants differ in bit 16, which moves the NCO 1/8 turn over a frame
    settings.freq = 32'h0A00_0000 + 32'h0137_0000 * band + 32'h0001_1000 * variant;
    settings.select = 2'(band);
    settings.calibrate = (band + variant) % 2;
    settings.threshold = 9'(24 + 13 * band + 7 * variant);
    return settings;
  endfunction

  // channel contexts for the stimulus: a mix of generator and memory codes
  function automatic logic [127:0] channel_context(input int channel, input int band, input bit memory,
                                                   input int spacing, input int rate_variant);
    logic [31:0] phase;
    logic [31:0] freq;
    logic [27:0] state;
    logic [16:0] rate;
    logic [31:0] hash;

    hash = mix32(32'h5EED_0000 + channel);
    phase = hash;
    freq = 32'h0010_0000 + (hash & 32'h00FF_FFF0) - 32'h0080_0000;
    if (memory) begin
      state = {14'd0, 14'(int'(hash[27:16]) % int'(length_m[band] == 0 ? 16384 : length_m[band]))};
    end else if (family_m[band]) begin
      state = {19'd0, hash[8:0] | 9'h001};
    end else begin
      state = {8'd0, hash[19:10] | 10'h001, 10'h3FF};
    end
    case (rate_variant)
      0: rate = 17'(6554 + (hash[23:16] % 16));
      1: rate = 17'(3277 + (hash[23:16] % 16));
      2: rate = 17'(65536 + (hash[23:16] % 64));
      default: rate = 17'(bb_pkg::CODE_RATE_MAX);
    endcase
    return make_context(phase, freq, state, hash[31:16], rate, 2'(spacing), memory);
  endfunction

  task automatic fill_code_memory(input int band, input int words);
    for (int word = 0; word < words; word++)
      code_m[band][word] = code_image_word(band, word);
    write_code_words(band, 0, words);
  endtask

  task automatic check_stats(input int band, input int passes, output int interval);
    logic [31:0] progress;
    logic [31:0] stats;

    bus_read(addr_band_progress(band), progress);
    bus_read(addr_band_stats(band), stats);
    interval = int'(stats[23:16]);
    if (progress[8])
      fail($sformatf("band %0d still active after its series", band));
    if (passes >= 0 && int'(stats[8:0]) != passes)
      fail($sformatf("band %0d BAND_STATS passes %0d, expected %0d", band, stats[8:0], passes));
    if (passes > 1 && (interval > PASS_LIMIT || interval < 128))
      fail($sformatf("band %0d pass interval %0d", band, interval));
    if (passes > 1 && interval > max_interval)
      max_interval = interval;
  endtask

  function automatic realtime series_time(input int count);
    return (count * PASS_LIMIT + 400) * core_period + 1000.0;
  endfunction

  // Waits for frame event "frame + 1", predicts the series and checks every dump at a
  // fixed time after the mark.
  task automatic check_frame_body(input int frame, input int context_stride);
    int         longest;
    int         channels [$];
    int         start_counts [BANDS];
    int         low [BANDS];
    int         high [BANDS];
    logic [3:0] fresh;
    realtime    cleared;
    realtime    earliest;

    wait_frame(frame + 1);
    predict_frame_body(frame);

    // A series' event comes a pass after its mark at the soonest, so only a clear that
    // lands before that can demand it.
    if (done_checks) begin
      take_done(fresh, cleared);
      start_counts = done_count;
      earliest = mark_time[frame + 1] + DONE_SPACING_CYCLES * core_period + done_model.latency_low;
      for (int band = 0; band < BANDS; band++) begin
        high[band] = 1;
        low[band] = (enable_m && count_m[band] > 0 && cleared < earliest) ? 1 : 0;
      end
    end
    longest = 0;
    for (int band = 0; band < BANDS; band++)
      if (enable_m && count_m[band] > longest)
        longest = count_m[band];
    wait_until(mark_time[frame + 1] + series_time(longest));
    for (int band = 0; band < BANDS; band++) begin
      int interval;

      if (!enable_m || count_m[band] == 0)
        continue;
      check_stats(band, count_m[band], interval);
      range_channels(band, channels);
      check_band_dumps_body(band, channels, "dump");
    end
    if (done_checks) begin
      take_done(fresh, cleared);
      check_done_counts(start_counts, low, high, $sformatf("series of frame %0d", frame_number[frame]));
    end
    if (context_stride > 0) begin
      channels.delete();
      for (int band = 0; band < BANDS; band++)
        if (enable_m)
          for (int index = frame % context_stride; index < count_m[band]; index += context_stride)
            channels.push_back((int'(base_m[band]) + index) % CHANNELS);
      check_contexts_body(channels, "context");
    end

    // one event a series, and the next series cannot end before a pass after the next mark
    if (done_checks && $realtime < mark_time[frame + 1] + SMP_PER_FRAME * smp_period + DONE_SPACING_CYCLES * core_period) begin
      start_counts = done_count;
      low = '{0, 0, 0, 0};
      high = '{0, 0, 0, 0};
      take_done(fresh, cleared);
      check_done_counts(start_counts, low, high, $sformatf("after the series of frame %0d", frame_number[frame]));
    end
  endtask

  // Channels of a cut series: the ones that ran form a prefix of the range.
  // With lost_last set, the last pass that wrote back may have lost its dump.
  task automatic check_prefix_body(input int band, input int first, input int count, input int passes_low,
                              input int passes_high, input bit lost_last, input string what);
    int           channels [$];
    logic [127:0] contexts [$];
    int           ran;
    int           ran_dumps [$];

    for (int index = 0; index < count; index++)
      channels.push_back((first + index) % CHANNELS);
    read_contexts(channels, contexts);
    ran = 0;
    foreach (channels[index]) begin
      int channel;

      channel = channels[index];
      if (contexts[index] === ctx_m[channel] && ran == index) begin
        ran++;
      end else if (contexts[index] === ctx_before[channel]) begin
        ctx_m[channel] = ctx_before[channel];
      end else begin
        fail($sformatf("%s: channel %0d context %032h is neither %032h nor %032h", what, channel,
                       contexts[index], ctx_before[channel], ctx_m[channel]));
        ctx_m[channel] = contexts[index];
      end
    end
    if (ran < passes_low || ran > passes_high)
      fail($sformatf("%s: %0d channels of band %0d advanced, expected %0d to %0d", what, ran, band, passes_low,
                     passes_high));
    $display("%s: band %0d ran %0d of %0d channels", what, band, ran, count);
    for (int index = 0; index < ran; index++)
      if (!lost_last || index < ran - 1)
        ran_dumps.push_back(channels[index]);
    if (lost_last && ran > 0)
      dump_known[channels[ran - 1]] = 0;
    check_band_dumps_body(band, ran_dumps, what);
  endtask

  // irq and STATUS

  task automatic clear_status();
    bus_write(ADDR_STATUS, 32'h0000_00F1);
  endtask

  // done events and irq

  bit           irq_done_only = 0;
  realtime      status_zero_start = -1.0;
  realtime      irq_rises [$];

  // irq is registered on hclk, so a rise carries the time of its edge
  always @(posedge irq)
    irq_rises.push_back($realtime);

  function automatic logic [3:0] note_status(input logic [31:0] status, input realtime start);
    logic [3:0] fresh;
    realtime    apart;
    realtime    rise;
    int         rises;

    if ((status & ~STATUS_BITS) != 0)
      fail($sformatf("STATUS reads %08h, reserved bits set", status));
    fresh = done_model.read(status[11:8], start, $realtime);

    // with only done bits enabled, a single rise of irq dates a single new event
    if (irq_done_only && status_zero_start >= 0 && $countones(fresh) == 1) begin
      rises = 0;
      rise = 0;
      foreach (irq_rises[index])
        if (irq_rises[index] > status_zero_start) begin
          rises++;
          rise = irq_rises[index];
        end
      if (rises == 1)
        for (int band = 0; band < BANDS; band++)
          if (fresh[band])
            done_model.arrived(band, rise - 2.0 * bus_period, rise);
    end
    status_zero_start = (status[11:8] == 0) ? start : -1.0;

    for (int band = 0; band < BANDS; band++)
      if (fresh[band]) begin
        done_count[band]++;
        if (done_model.spacing_broken(band, apart))
          fail($sformatf("done events of band %0d at most %0.1f ns apart", band, apart));
      end
    return fresh;
  endfunction

  task automatic read_status(output logic [31:0] status);
    realtime start;

    start = $realtime;
    bus_read(ADDR_STATUS, status);
    void'(note_status(status, start));
  endtask

  // compares all but the done bits, which the done model judges
  task automatic check_status(input logic [31:0] expected, input string what);
    logic [31:0] status;

    read_status(status);
    if ((status & ~32'h0000_0F00) !== expected)
      fail($sformatf("%s: STATUS reads %08h, expected %08h besides the done bits", what, status, expected));
  endtask

  task automatic clear_done(input logic [3:0] bands);
    realtime start;

    start = $realtime;
    bus_write(ADDR_STATUS, {20'd0, bands, 8'd0});
    done_model.cleared(bands, start);
  endtask

  // reads STATUS and clears the done bits it saw
  task automatic take_done(output logic [3:0] fresh, output realtime finish);
    logic [31:0] status;
    realtime     start;

    start = $realtime;
    bus_read(ADDR_STATUS, status);
    fresh = note_status(status, start);
    if (status[11:8] != 0)
      clear_done(status[11:8]);
    finish = $realtime;
  endtask

  function automatic void check_done_counts(input int start_counts [BANDS], input int low [BANDS], input int high [BANDS],
                                            input string what);
    for (int band = 0; band < BANDS; band++) begin
      int events;

      events = done_count[band] - start_counts[band];
      if (events < low[band] || events > high[band])
        fail($sformatf("%s: %0d done events of band %0d, expected %0d to %0d", what, events, band, low[band],
                       high[band]));
    end
  endfunction

  task automatic check_frame_register(input int frame, input string what);
    logic [31:0] value;

    bus_read(ADDR_FRAME, value);
    if (value !== {1'b1, 14'd0, 1'(frame_number[frame]), 16'(frame_number[frame])})
      fail($sformatf("%s: FRAME reads %08h for frame %0d", what, value, frame_number[frame]));
  endtask

  // Heavy checks run in one process, so that each is elaborated once.
  localparam int OP_CHECK_FRAME = 1;
  localparam int OP_CHECK_PREFIX = 2;
  localparam int OP_WRITE_CONTEXTS = 3;
  localparam int OP_WRITE_CODE = 4;
  localparam int OP_FE_UPDATE = 5;
  localparam int OP_CHECK_CONTEXTS = 6;
  localparam int OP_CHECK_DUMPS = 7;
  localparam int OP_PREDICT = 8;
  localparam int OP_CONTEXTS = 9;

  int    service_op = 0;
  int    service_arg [6];
  int    service_list [$];
  string service_text;

  task automatic service(input int op, input int arg0, input int arg1, input int arg2, input int arg3,
                         input int arg4);
    wait (service_op == 0);
    service_arg[0] = arg0;
    service_arg[1] = arg1;
    service_arg[2] = arg2;
    service_arg[3] = arg3;
    service_arg[4] = arg4;
    service_op = op;
    wait (service_op == 0);
  endtask

  initial forever begin
    wait (service_op != 0);
    case (service_op)
      OP_CHECK_FRAME: check_frame_body(service_arg[0], service_arg[1]);
      OP_CHECK_PREFIX: check_prefix_body(service_arg[0], service_arg[1], service_arg[2], service_arg[3],
                                         service_arg[4], service_arg[5][0], service_text);
      OP_WRITE_CONTEXTS: write_contexts_body(service_arg[0], service_arg[1]);
      OP_WRITE_CODE: write_code_words_body(service_arg[0], service_arg[1], service_arg[2]);
      OP_FE_UPDATE: fe_update_body(service_arg[0], service_arg[1][0]);
      OP_CHECK_CONTEXTS: check_contexts_body(service_list, service_text);
      OP_PREDICT: predict_frame_body(service_arg[0]);
      OP_CONTEXTS: contexts_for_band_body(service_arg[0], service_arg[1], service_arg[2], service_arg[3],
                                          service_arg[4]);
      default: check_band_dumps_body(service_arg[0], service_list, service_text);
    endcase
    service_op = 0;
  end

  task automatic predict_frame(input int frame);
    service(OP_PREDICT, frame, 0, 0, 0, 0);
  endtask

  task automatic contexts_for_band(input int band, input int first, input int count, input int memory_every,
                                   input int variant);
    service(OP_CONTEXTS, band, first, count, memory_every, variant);
  endtask

  task automatic check_frame(input int frame, input int context_stride);
    service(OP_CHECK_FRAME, frame, context_stride, 0, 0, 0);
  endtask

  task automatic check_prefix(input int band, input int first, input int count, input int passes_low,
                              input int passes_high, input bit lost_last, input string what);
    wait (service_op == 0);
    service_arg[5] = int'(lost_last);
    service_text = what;
    service(OP_CHECK_PREFIX, band, first, count, passes_low, passes_high);
  endtask

  task automatic write_contexts(input int first, input int count);
    service(OP_WRITE_CONTEXTS, first, count, 0, 0, 0);
  endtask

  task automatic write_code_words(input int band, input int first, input int count);
    service(OP_WRITE_CODE, band, first, count, 0, 0);
  endtask

  task automatic fe_update(input int mask, input bit guard);
    service(OP_FE_UPDATE, mask, int'(guard), 0, 0, 0);
  endtask

  task automatic check_contexts(input int channels [$], input string what);
    wait (service_op == 0);
    service_list = channels;
    service_text = what;
    service(OP_CHECK_CONTEXTS, 0, 0, 0, 0, 0);
  endtask

  task automatic check_band_dumps(input int band, input int channels [$], input string what);
    wait (service_op == 0);
    service_list = channels;
    service_text = what;
    service(OP_CHECK_DUMPS, band, 0, 0, 0, 0);
  endtask

  // shared set-up

  bit irq_watch = 0;

  always @(posedge hclk)
    if (irq_watch && hresetn === 1'b1 && irq !== 1'b0)
      fail("irq raised with no enabled event");

  // Sets the enable well clear of a mark, so the series that follows is known.
  task automatic enable_series(output int first_frame);
    while (gframe < 0 || near_mark(3000.0, 2000.0))
      @(posedge hclk);
    set_enable(1'b1);
    first_frame = gframe;
  endtask

  task automatic stage_settings(input int variant);
    for (int band = 0; band < BANDS; band++)
      staged[band] = settings_for(band, variant);
  endtask

  task automatic contexts_for_band_body(input int band, input int first, input int count, input int memory_every,
                                   input int variant);
    for (int index = 0; index < count; index++) begin
      int channel;
      bit memory;

      channel = (first + index) % CHANNELS;
      memory = (memory_every > 0) && (index % memory_every == memory_every - 1);
      ctx_m[channel] = channel_context(channel, band, memory, (index / 2) % 4, variant);
    end
  endtask

  task automatic read_progress(input int band, output logic [31:0] progress);
    bus_read(addr_band_progress(band), progress);
  endtask

  // the sustained workload

  task automatic test_workload();
    int      first;
    longint  busy_start;
    longint  cycles_start;
    int      occupancy;
    realtime full_start;
    realtime full_end;
    realtime idle_start;
    realtime idle_end;
    int      channels [$];

    start_up();
    stage_settings(0);
    fe_update(4'hF, 1'b1);
    set_band(0, 0, 64, 1'b0, 2046);
    set_band(1, 64, 64, 1'b1, 1024);
    set_band(2, 128, 64, 1'b0, 2046);
    set_band(3, 192, 64, 1'b0, 10230);
    fill_code_memory(0, 64);
    fill_code_memory(1, 32);
    fill_code_memory(2, 64);
    fill_code_memory(3, 320);
    contexts_for_band(0, 0, 64, 4, 0);
    contexts_for_band(1, 64, 64, 4, 1);
    contexts_for_band(2, 128, 64, 3, 0);
    contexts_for_band(3, 192, 64, 2, 2);

    // Sample 1 of these channels lies 0x800 above an index boundary, which only an
    // exact word base phase keeps on the right side.
    for (int band = 0; band < BANDS; band++) begin
      ctx_m[64 * band + 5][31:0] = 32'h0000_1000;
      ctx_m[64 * band + 5][63:32] = 32'h0FFF_F800;
    end
    write_contexts(0, 256);
    enable_series(first);
    occupancy = 0;
    full_start = 0;
    full_end = 0;

    for (int frame = first; frame < first + 3; frame++) begin
      logic [31:0] progress;

      wait_frame(frame + 1);
      busy_start = bus.busy_cycles;
      cycles_start = bus.all_cycles;

      // all four bands busy
      wait_until(mark_time[frame + 1] + 3000.0);
      for (int band = 0; band < BANDS; band++) begin
        read_progress(band, progress);
        if (!progress[8])
          fail($sformatf("band %0d not active at the start of its series", band));
      end
      if (frame == first + 1)
        full_start = $realtime;
      wait_until(mark_time[frame + 1] + 0.8 * 64 * 128 * core_period);
      if (frame == first + 1)
        full_end = $realtime;
      for (int band = 0; band < BANDS; band++) begin
        read_progress(band, progress);
        if (!progress[8] || progress[31:16] !== 16'(frame_number[frame]))
          fail($sformatf("band %0d progress %08h late in its series", band, progress));
      end

      check_frame(frame, 16);
      if (frame == first + 1) begin
        wait_frame(frame + 2);
        occupancy = int'((bus.busy_cycles - busy_start) * 100 / (bus.all_cycles - cycles_start));
      end
    end

    // idle sequencer, front ends still running
    set_enable(1'b0);
    for (int band = 0; band < BANDS; band++) begin
      logic [31:0] progress;

      read_progress(band, progress);
      if (progress[8])
        fail($sformatf("band %0d active after the last series", band));
    end
    idle_start = $realtime;
    #25000;
    idle_end = $realtime;
    channels.delete();
    for (int channel = 0; channel < CHANNELS; channel++)
      channels.push_back(channel);
    check_contexts(channels, "final context");

    $display("FIGURE passes_per_frame %0d", CORE_PER_FRAME / max_interval);
    $display("FIGURE turnaround_cycles %0d", max_interval - 128);
    $display("FIGURE bus_occupancy_pct %0d", occupancy);
    $display("FIGURE full_start_ns %0d", longint'(full_start));
    $display("FIGURE full_end_ns %0d", longint'(full_end));
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    $display("FIGURE idle_end_ns %0d", longint'(idle_end));
    if (CORE_PER_FRAME / max_interval < 160)
      fail($sformatf("only %0d passes a frame", CORE_PER_FRAME / max_interval));
    if (max_interval - 128 > 12)
      fail($sformatf("turnaround of %0d cycles", max_interval - 128));
  endtask

  // more channels than a frame holds

  task automatic test_overload();
    int          first;
    logic [31:0] status;
    logic [31:0] stats;
    int          passes;
    logic [31:0] rdata;
    logic        error;
    int          waits;
    int          longest_wait;
    int          cut;
    int          done_before [BANDS];
    int          done_low [BANDS];
    int          done_high [BANDS];
    logic [3:0]  fresh;
    realtime     cleared;

    start_up();
    stage_settings(1);
    fe_update(4'hF, 1'b1);
    set_band(0, 0, 200, 1'b0, 2046);
    contexts_for_band(0, 0, 200, 0, 0);
    write_contexts(0, 200);
    clear_status();
    enable_series(first);

    wait_frame(first + 1);
    predict_frame(first);

    // the next mark must cut this series and start none
    wait_until(mark_time[first + 1] + 20000.0);
    bus_write(addr_band_range(0), {7'd0, 9'd0, 8'd0, 8'd0});

    // LFSR passes leave the code memory free, so no access waits for a turnaround
    longest_wait = 0;
    for (int index = 0; index < 8; index++) begin
      int word;

      word = 37 * index + 11;
      wait_until(mark_time[first + 1] + 30000.0 + 7300.0 * index);
      code_m[0][word] = mix32(32'hF00D_0000 + word);
      bus_access(addr_code(0, word), 1'b1, code_m[0][word], rdata, error, waits);
      if (error)
        fail($sformatf("code memory 0 word %0d write answered ERROR", word));
      if (waits > longest_wait)
        longest_wait = waits;
      bus_access(addr_code(0, word), 1'b0, '0, rdata, error, waits);
      if (error || rdata !== code_m[0][word])
        fail($sformatf("code memory 0 word %0d reads %08h after its write", word, rdata));
      if (waits > longest_wait)
        longest_wait = waits;
    end
    $display("code memory access during LFSR passes: longest wait %0d hclk cycles", longest_wait);
    if (longest_wait > 20)
      fail($sformatf("code memory access waited %0d hclk cycles during LFSR passes", longest_wait));

    wait_until(mark_time[first + 1] + 195000.0);
    read_status(status);
    if (status[7:4] !== 4'd0 || status[11:8] !== 4'd0)
      fail($sformatf("overrun or done event before the cut, STATUS %08h", status));
    done_before = done_count;

    wait_frame(first + 2);
    wait_until(mark_time[first + 2] + 3000.0);
    read_status(status);
    if (status[7:4] !== 4'b0001 || !status[0])
      fail($sformatf("STATUS %08h after the cut, expected overrun of band 0 and a frame", status));
    if (irq !== 1'b0)
      fail("irq high with IRQ_ENABLE clear");
    bus_write(ADDR_IRQ_ENABLE, 32'h0000_0010);
    repeat (3)
      @(posedge hclk);
    if (irq !== 1'b1)
      fail("irq low with the overrun of band 0 enabled");
    check_status(32'h0000_0011, "STATUS with the overrun of band 0 enabled");
    bus_write(ADDR_STATUS, 32'h0000_0010);
    repeat (3)
      @(posedge hclk);
    if (irq !== 1'b0)
      fail("irq still high after the overrun was cleared");
    bus_write(ADDR_IRQ_ENABLE, 32'h0000_0001);
    repeat (3)
      @(posedge hclk);
    if (irq !== 1'b1)
      fail("irq low with the frame event enabled");
    bus_write(ADDR_STATUS, 32'h0000_0001);
    repeat (3)
      @(posedge hclk);
    if (irq !== 1'b0)
      fail("irq still high after the frame bit was cleared");
    check_status(32'h0, "STATUS after clearing");
    check_frame_register(first + 1, "frame after the cut");

    bus_read(addr_band_stats(0), stats);
    passes = int'(stats[8:0]);
    $display("overload: BAND_STATS %08h", stats);
    if (passes < 160 || passes >= 200)
      fail($sformatf("overload: %0d passes in a frame", passes));
    count_m[0] = 0;
    check_prefix(0, 0, 200, passes, passes + 1, 1'b0, "overload");

    // the cut series ends with one event, and no band starts another
    take_done(fresh, cleared);
    done_low = '{1, 0, 0, 0};
    done_high = '{1, 0, 0, 0};
    check_done_counts(done_before, done_low, done_high, "cut of band 0");
    done_before = done_count;

    // Bands 1 to 3 are overloaded in turn, each for one frame. The next band's range
    // goes in with the cut of the previous one.
    while (near_mark(3000.0, 2000.0))
      @(posedge hclk);
    clear_status();
    bus_write(ADDR_IRQ_ENABLE, 32'h0000_0FF1);
    bus_write(addr_band_range(1), {7'd0, 9'd200, 8'd0, 8'd0});
    take_done(fresh, cleared);
    done_before = done_count;
    cut = gframe + 2;
    for (int band = 1; band < BANDS; band++) begin
      wait_frame(cut - 1);
      wait_until(mark_time[cut - 1] + 20000.0);
      bus_write(addr_band_range(band), {7'd0, 9'd0, 8'd0, 8'd0});
      // the last band takes the whole table
      if (band + 1 < BANDS)
        bus_write(addr_band_range(band + 1), {7'd0, (band + 1 < BANDS - 1) ? 9'd200 : 9'd256, 8'd0, 8'd0});

      wait_frame(cut);
      wait_until(mark_time[cut] + 3000.0);
      read_status(status);
      if ((status & ~32'h0000_0F00) !== 32'((1 << (band + 4)) | 1))
        fail($sformatf("STATUS %08h after the cut of band %0d", status, band));
      clear_status();
      bus_read(addr_band_stats(band), stats);
      $display("overload: band %0d BAND_STATS %08h", band, stats);
      if (stats[8:0] < 160 || stats[8:0] >= 200 || stats[23:16] > PASS_LIMIT || stats[31:24] != 0
          || stats[15:9] != 0)
        fail($sformatf("overload: band %0d BAND_STATS %08h", band, stats));
      cut++;
    end

    // each cut series raises one event, after its passes in flight
    wait_until(mark_time[cut - 1] + 6000.0);
    take_done(fresh, cleared);
    done_low = '{0, 1, 1, 1};
    done_high = '{0, 1, 1, 1};
    check_done_counts(done_before, done_low, done_high, "cuts of bands 1 to 3");
  endtask

  // series of one and of 64 channels, read at a fixed time

  task automatic test_series_ends();
    int first;
    int wrap_channel [BANDS];

    start_up();
    stage_settings(2);
    fe_update(4'hF, 1'b1);
    set_band(0, 72, 1, 1'b0, 1023);
    set_band(1, 8, 64, 1'b1, 1023);
    set_band(2, 80, 1, 1'b0, 1023);
    set_band(3, 200, 64, 1'b0, 1023);
    for (int band = 0; band < BANDS; band++)
      fill_code_memory(band, 64);
    contexts_for_band(0, 72, 1, 0, 0);
    contexts_for_band(1, 8, 64, 3, 1);
    contexts_for_band(2, 80, 1, 0, 0);
    contexts_for_band(3, 200, 64, 2, 0);
    wrap_channel = '{72, 8, 80, 200};

    // The first channel of each band runs a memory code from chip 0x180 at about one
    // chip a sample. It starts 20 chips before the code end and wraps twice a frame.
    foreach (wrap_channel[band]) begin
      ctx_m[wrap_channel[band]] = channel_context(wrap_channel[band], band, 1'b1, band, 2);
      ctx_m[wrap_channel[band]][91:64] = {14'h0180, 14'd1003};
    end
    write_contexts(200, 129);
    write_contexts(80, 1);
    enable_series(first);
    for (int frame = first; frame < first + 3; frame++)
      check_frame(frame, 4);
  endtask

  // bus writes of the carrier against the write-back

  task automatic test_writeback();
    int first;
    int interval;
    int outcome_count [3];

    start_up();
    stage_settings(3);
    fe_update(4'hF, 1'b1);
    set_band(0, 0, 64, 1'b0, 2046);
    contexts_for_band(0, 0, 64, 0, 0);
    write_contexts(0, 64);
    enable_series(first);
    check_frame(first, 1);
    interval = (max_interval > 0) ? max_interval : 136;
    outcome_count = '{0, 0, 0};

    for (int sweep = 0; sweep < 3; sweep++) begin
      int           frame;
      real          pass_ns;
      logic [31:0]  phase_written [64];
      logic [31:0]  freq_written [64];
      int           channels [$];
      logic [255:0] dumps [$];
      logic [127:0] contexts [$];

      frame = first + 1 + sweep;
      pass_ns = interval * core_period;
      wait_frame(frame + 1);

      // one write pair per channel, swept over four pass intervals around its turn
      for (int channel = 0; channel < 64; channel++) begin
        realtime moment;

        moment = mark_time[frame + 1] + channel * pass_ns - 1.5 * pass_ns
                 + (channel * 4.0 * pass_ns) / 64.0 + sweep * bus_period;
        phase_written[channel] = mix32(32'hA000 + 64 * sweep + channel);
        freq_written[channel] = 32'h0040_0000 + (mix32(32'hB000 + 64 * sweep + channel) & 32'h003F_FFFF);
        wait_until(moment);
        bus.acquire();
        bus.block_addr[0] = addr_context(channel, 'h00);
        bus.block_write[0] = 1'b1;
        bus.block_wdata[0] = phase_written[channel];
        bus.block_addr[1] = addr_context(channel, 'h04);
        bus.block_write[1] = 1'b1;
        bus.block_wdata[1] = freq_written[channel];
        bus_block(2);
        bus.release_bus();
      end
      wait_until(mark_time[frame + 1] + series_time(64));
      check_stats(0, 64, interval);

      channels.delete();
      for (int channel = 0; channel < 64; channel++)
        channels.push_back(channel);
      read_dumps(channels, dumps);
      read_contexts(channels, contexts);

      // before the fetch, between the two writes, or in flight and after
      for (int channel = 0; channel < 64; channel++) begin
        logic [127:0] outcome_context [3];
        logic [255:0] outcome_dump [3];
        int           matched;

        for (int outcome = 0; outcome < 3; outcome++) begin
          logic [127:0] fetched;
          logic [31:0]  phase_out;
          logic [43:0]  code_out;

          fetched = ctx_m[channel];
          if (outcome <= 1)
            fetched[31:0] = phase_written[channel];
          if (outcome == 0)
            fetched[63:32] = freq_written[channel];
          run_pass(fetched, cand_words[0][frame % 4][0], family_m[0], length_m[0], code_m[0], taps,
                   outcome_dump[outcome], phase_out, code_out);
          outcome_context[outcome] = fetched;
          outcome_context[outcome][63:32] = freq_written[channel];
          outcome_context[outcome][31:0] = (outcome <= 1) ? phase_out : phase_written[channel];
          outcome_context[outcome][107:64] = code_out;
        end
        matched = -1;
        for (int outcome = 0; outcome < 3 && matched < 0; outcome++)
          if (contexts[channel] === outcome_context[outcome] && dumps[channel] === outcome_dump[outcome])
            matched = outcome;
        if (matched < 0) begin
          fail($sformatf("write-back sweep %0d channel %0d: context %032h dump tap0 %08h fit no order of writes",
                         sweep, channel, contexts[channel], dumps[channel][31:0]));
          ctx_m[channel] = contexts[channel];
        end else begin
          outcome_count[matched]++;
          ctx_m[channel] = outcome_context[matched];
          dump_m[channel] = outcome_dump[matched];
        end
      end
    end
    $display("write-back: %0d writes before the fetch, %0d split, %0d in flight or after", outcome_count[0],
             outcome_count[1], outcome_count[2]);
    if (outcome_count[0] < 10 || outcome_count[2] < 10)
      fail("write-back sweep did not cover both sides of the fetch");

    // code state commits across the channel's write-back twice, then across its fetch
    sweep_code_state(first + 4, interval, 1'b0, 0.0);
    sweep_code_state(first + 5, interval, 1'b0, 0.5 * COMMIT_STEP);
    sweep_code_state(first + 6, interval, 1'b1, 0.0);
    check_frame(first + 7, 1);
  endtask

  // Code state commits swept in core cycles across one turnaround of band 0. The write-back of
  // channel c starts WRITEBACK_LEAD after the mark plus c pass intervals, the fetch two channels on
  // follows it by FETCH_DELAY cycles, and a CODE_STATE_HI write reaches the table arbiter about
  // COMMIT_LATENCY after the bus starts it. These were measured on this bench and only centre the
  // sweep, which spans the whole turnaround with a few cycles to spare on each side.
  localparam realtime WRITEBACK_LEAD = 1338.0;
  localparam realtime COMMIT_LATENCY = 122.0;
  localparam real     FETCH_DELAY = 9.0;
  localparam real     COMMIT_FIRST = -8.0;
  localparam real     COMMIT_SPAN = 22.0;
  localparam real     COMMIT_STEP = COMMIT_SPAN / 64.0;

  task automatic sweep_code_state(input int frame, input int interval, input bit at_fetch, input real shift);
    realtime      pass_ns;
    bit           touched [64];
    logic [43:0]  committed [64];
    int           channels [$];
    logic [255:0] dumps [$];
    logic [127:0] contexts [$];
    int           outcome_count [2];

    pass_ns = interval * core_period;
    outcome_count = '{0, 0};
    wait_frame(frame + 1);

    // a staged state and its commit, then a read-back of both fields
    for (int channel = 0; channel < 64; channel++) begin
      int          turn;
      real         offset;
      realtime     moment;
      logic [31:0] hash;

      // a channel is fetched in the turnaround that writes back the channel two before it
      touched[channel] = 0;
      turn = at_fetch ? channel - 2 : channel;
      if (turn < 0)
        continue;
      touched[channel] = 1;
      hash = mix32(32'hC0DE_0000 + 64 * frame + channel);
      committed[channel] = {hash[31:16], 8'd0, hash[19:10] | 10'h001, hash[9:0] | 10'h001};
      offset = COMMIT_FIRST + turn * COMMIT_STEP + shift + (at_fetch ? FETCH_DELAY : 0.0);
      moment = mark_time[frame + 1] + WRITEBACK_LEAD + turn * pass_ns + offset * core_period - COMMIT_LATENCY;
      wait_until(moment);
      bus.acquire();
      bus.block_addr[0] = addr_context(channel, 'h08);
      bus.block_write[0] = 1'b1;
      bus.block_wdata[0] = {4'd0, committed[channel][27:0]};
      bus.block_addr[1] = addr_context(channel, 'h0C);
      bus.block_write[1] = 1'b1;
      bus.block_wdata[1] = {16'd0, committed[channel][43:28]};
      bus.block_addr[2] = addr_context(channel, 'h08);
      bus.block_write[2] = 1'b0;
      bus.block_wdata[2] = '0;
      bus.block_addr[3] = addr_context(channel, 'h0C);
      bus.block_write[3] = 1'b0;
      bus.block_wdata[3] = '0;
      bus_block(4);
      if (bus.block_rdata[2] !== {4'd0, committed[channel][27:0]} || bus.block_rdata[3] !== {16'd0, committed[channel][43:28]})
        fail($sformatf("code state sweep frame %0d channel %0d: read back %08h %08h after committing %011h",
                       frame_number[frame], channel, bus.block_rdata[2], bus.block_rdata[3], committed[channel]));
      bus.release_bus();
    end
    wait_until(mark_time[frame + 1] + series_time(64));
    check_stats(0, 64, interval);

    for (int channel = 0; channel < 64; channel++)
      channels.push_back(channel);
    read_dumps(channels, dumps);
    read_contexts(channels, contexts);

    // the pass ran either from the committed state (commit before the fetch) or from the old
    // one, and then the commit must have survived the write-back
    for (int channel = 0; channel < 64; channel++) begin
      logic [127:0] outcome_context [2];
      logic [255:0] outcome_dump [2];
      int           matched;

      for (int outcome = 0; outcome < 2; outcome++) begin
        logic [127:0] fetched;
        logic [31:0]  phase_out;
        logic [43:0]  code_out;

        fetched = ctx_m[channel];
        if (touched[channel] && outcome == 0)
          fetched[107:64] = committed[channel];
        run_pass(fetched, cand_words[0][frame % 4][0], family_m[0], length_m[0], code_m[0], taps,
                 outcome_dump[outcome], phase_out, code_out);
        outcome_context[outcome] = fetched;
        outcome_context[outcome][31:0] = phase_out;
        outcome_context[outcome][107:64] = (touched[channel] && outcome == 1) ? committed[channel] : code_out;
        if (!touched[channel])
          break;
      end
      matched = -1;
      for (int outcome = 0; outcome < (touched[channel] ? 2 : 1) && matched < 0; outcome++)
        if (contexts[channel] === outcome_context[outcome] && dumps[channel] === outcome_dump[outcome])
          matched = outcome;
      if (matched < 0) begin
        fail($sformatf("code state sweep frame %0d channel %0d: context %032h dump tap0 %08h, committed %011h",
                       frame_number[frame], channel, contexts[channel], dumps[channel][31:0], committed[channel]));
        ctx_m[channel] = contexts[channel];
      end else begin
        if (touched[channel])
          outcome_count[matched]++;
        ctx_m[channel] = outcome_context[matched];
        dump_m[channel] = outcome_dump[matched];
      end
    end
    $display("code state sweep frame %0d: %0d commits from %0.2f to %0.2f cycles about the %0s, %0d before the fetch, %0d after",
             frame_number[frame], at_fetch ? 62 : 64, COMMIT_FIRST + shift,
             COMMIT_FIRST + shift + (at_fetch ? 61 : 63) * COMMIT_STEP,
             at_fetch ? "fetch" : "write-back", outcome_count[0], outcome_count[1]);

    // the fetch comes a whole pass before the write-back
    if (!at_fetch && outcome_count[0] != 0)
      fail("code state sweep: commits aimed at the write-back landed before the fetch");
    if (at_fetch && (outcome_count[0] < 4 || outcome_count[1] < 4))
      fail("code state sweep did not cover both sides of the fetch");
  endtask

  // code continuity at every spacing, a spacing change and 17 chips a word

  task automatic test_code();
    int first;
    int channels [$];

    start_up();
    stage_settings(4);
    fe_update(4'hF, 1'b1);
    set_band(0, 0, 10, 1'b0, 2046);
    set_band(1, 32, 10, 1'b1, 2046);
    set_band(2, 64, 10, 1'b0, 2046);
    set_band(3, 96, 12, 1'b0, 10230);
    for (int band = 0; band < BANDS; band++)
      fill_code_memory(band, (band == 3) ? 320 : 64);
    for (int band = 0; band < BANDS; band++)
      for (int index = 0; index < count_m[band]; index++) begin
        int channel;
        bit memory;
        int spacing;
        int variant;

        channel = 32 * band + index;
        memory = (index >= 4 && index < 8) || index == 9 || index == 10;
        spacing = (index < 8) ? index % 4 : 3;
        variant = (band == 1) ? 1 : 0;
        if (band == 3 && index >= 10)
          variant = 3;
        else if (band == 3 && memory)
          variant = 2;

        // m-sequence at about one chip a sample and at 17 chips a word
        if (band == 1 && (index == 2 || index == 3))
          variant = index;
        ctx_m[channel] = channel_context(channel, band, memory, spacing, variant);
      end
    for (int band = 0; band < BANDS; band++)
      write_contexts(32 * band, count_m[band]);
    enable_series(first);
    check_frame(first, 1);
    check_frame(first + 1, 1);

    // spacing 8 to 1 between frames
    while (near_mark(3000.0, 2000.0))
      @(posedge hclk);
    for (int band = 0; band < BANDS; band++)
      for (int index = 8; index < 10; index++) begin
        int channel;

        channel = 32 * band + index;
        ctx_m[channel][126:125] = 2'd0;
        bus_write(addr_context(channel, 'h10), code_cfg_word(ctx_m[channel]));
      end
    check_frame(first + 2, 1);
    check_frame(first + 3, 1);
  endtask

  // core resets cut one-pass series at swept times

  localparam int SWEEP_BASE = 120;
  localparam int SWEEP_CUTS = 12;

  // The sequencer takes the frame event at the first clk_core edge more than 58.4 ns after the
  // mark. Counted in edges from there, band b writes its write-back beats at edges 151 + 8b and
  // 154 + 8b and its dump rows at 166 + 8b and 167 + 8b, so each band is cut before, between and
  // after them. The core reset falls 4 ns after the edge listed.
  localparam realtime SWEEP_EVENT = 58.4;
  localparam int      SWEEP_EDGES [SWEEP_CUTS] = '{145, 149, 152, 160, 164, 166, 168, 174, 176, 182, 190, 195};

  function automatic logic [127:0] sweep_context(input int channel, input int band);
    logic [127:0] fields;
    logic [31:0]  hash;

    // odd frequency and a rate of 30,000 to 60,000, so that a pass moves both field groups
    hash = mix32(32'h5E1E_0000 + channel);
    fields = channel_context(channel, band, 1'b0, band, 0);
    fields[32] = 1'b1;
    fields[124:108] = 17'(30000 + hash % 30000);
    return fields;
  endfunction

  function automatic string group_state(input logic [127:0] got, input logic [127:0] fetched,
                                        input logic [127:0] advanced, input int low, input int high);
    logic [127:0] mask;

    mask = '0;
    for (int index = low; index <= high; index++)
      mask[index] = 1'b1;
    if ((got & mask) === (advanced & mask))
      return "advanced";
    if ((got & mask) === (fetched & mask))
      return "as fetched";
    return "neither";
  endfunction

  // one letter a tap: n from the cut pass, p from the pass before, = both, x neither
  function automatic string tap_sources(input logic [255:0] got, input logic [255:0] fresh,
                                        input logic [255:0] previous);
    string letters;

    letters = "";
    for (int tap = 0; tap < 8; tap++) begin
      bit is_new;
      bit is_old;

      is_new = got[32 * tap +: 32] === fresh[32 * tap +: 32];
      is_old = got[32 * tap +: 32] === previous[32 * tap +: 32];
      letters = {letters, is_new && is_old ? "=" : is_new ? "n" : is_old ? "p" : "x"};
    end
    return letters;
  endfunction

  task automatic sweep_core_resets();
    int           channels [$];
    int           frame;
    int           outcomes [BANDS][3];
    int           written_only;
    logic [127:0] contexts [$];
    logic [255:0] dumps [$];

    while (near_mark(3000.0, 2000.0))
      @(posedge hclk);
    for (int band = 0; band < BANDS; band++) begin
      set_band(band, SWEEP_BASE + band, 1, band == 1, 2046);
      ctx_m[SWEEP_BASE + band] = sweep_context(SWEEP_BASE + band, band);
      channels.push_back(SWEEP_BASE + band);
      outcomes[band] = '{0, 0, 0};
    end
    write_contexts(SWEEP_BASE, BANDS);

    // two whole series first, so that a cut dump can be told from the one before it
    frame = gframe;
    check_frame(frame, 1);
    check_frame(frame + 1, 1);
    frame += 2;

    for (int cut = 0; cut < SWEEP_CUTS; cut++, frame++) begin
      string what;

      wait_frame(frame + 1);
      predict_frame(frame);
      wait_until(mark_time[frame + 1] + SWEEP_EVENT);
      repeat (SWEEP_EDGES[cut] + 1)
        @(posedge clk_core);
      #4.0;
      rst_core_n = 1'b0;
      what = $sformatf("core reset %0.1f cycles after the mark", ($realtime - mark_time[frame + 1]) / core_period);
      #120;
      rst_core_n = 1'b1;
      repeat (20)
        @(posedge hclk);
      read_contexts(channels, contexts);
      read_dumps(channels, dumps);

      // whole context and whole dump, and no dump without its write-back
      for (int band = 0; band < BANDS; band++) begin
        int   channel;
        bit   fetched;
        bit   advanced;
        bit   fresh_dump;
        bit   old_dump;

        channel = channels[band];
        fetched = contexts[band] === ctx_before[channel];
        advanced = contexts[band] === ctx_m[channel];
        fresh_dump = dumps[band] === dump_cand[0][channel];
        old_dump = dumps[band] === dump_m[channel];
        if (!fetched && !advanced)
          fail($sformatf("%s: channel %0d context torn, carrier phase %s, code state %s", what, channel,
                         group_state(contexts[band], ctx_before[channel], ctx_m[channel], 0, 31),
                         group_state(contexts[band], ctx_before[channel], ctx_m[channel], 64, 107)));
        if (!fresh_dump && !old_dump)
          fail($sformatf("%s: channel %0d dump taps 0 to 7 come from %s (n cut pass, p pass before)", what,
                         channel, tap_sources(dumps[band], dump_cand[0][channel], dump_m[channel])));
        else if (fresh_dump && !old_dump && fetched)
          fail($sformatf("%s: channel %0d dump written, context not advanced", what, channel));
        if (fetched && old_dump)
          outcomes[band][0]++;
        else if (advanced && old_dump)
          outcomes[band][1]++;
        else if (advanced && fresh_dump)
          outcomes[band][2]++;
        ctx_m[channel] = contexts[band];
        dump_m[channel] = dumps[band];
      end

      for (int band = 0; band < BANDS; band++)
        set_band(band, SWEEP_BASE + band, 1, band == 1, 2046);
      set_enable(1'b1);
    end

    written_only = 0;
    for (int band = 0; band < BANDS; band++) begin
      $display("core reset sweep: band %0d cut %0d times before its write-back, %0d between write-back and dump, %0d after its dump",
               band, outcomes[band][0], outcomes[band][1], outcomes[band][2]);
      if (outcomes[band][0] == 0 || outcomes[band][2] == 0)
        fail($sformatf("core reset sweep did not cut band %0d on both sides of its pass", band));
      written_only += outcomes[band][1];
    end
    if (written_only == 0)
      fail("core reset sweep never fell between a write-back and its dump");
  endtask

  // core reset in mid-traffic, during a frame written into half 1

  task automatic test_reset_core();
    int          first;
    logic [31:0] rdata;
    logic        error;
    int          waits;
    realtime     release_time;
    realtime     okay_time;
    int          errors_after;
    bit          okay_seen;

    start_up();
    stage_settings(5);
    fe_update(4'hF, 1'b1);

    // band 3 runs memory codes at 17 chips a word, which read its code memory in about every
    // other cycle of a pass, so the reset also finds a code memory enabled
    for (int band = 0; band < BANDS; band++) begin
      set_band(band, 16 * band, 16, band == 1, 2046);
      contexts_for_band(band, 16 * band, 16, (band == 3) ? 1 : 0, (band == 3) ? 3 : (band == 1));
    end
    fill_code_memory(3, 64);
    write_contexts(0, 64);
    bus_write(ADDR_IRQ_ENABLE, 32'h0000_00F0);
    irq_watch = 1;
    enable_series(first);
    if (frame_number[first] % 2 != 0)
      fail("bench: series expected to start on an even frame");

    wait_frame(first + 1);
    predict_frame(first);

    // the frame event reaches STATUS some cycles after the mark
    wait_until(mark_time[first + 1] + 1000.0);
    clear_status();
    wait_until(mark_time[first + 1] + 8000.0);
    if (bridge_accesses % 2 == 1)
      bus_read(ADDR_CTRL, rdata);

    // a core access waiting when the reset arrives
    fork
      begin
        bus_access(addr_dump(200, 0), 1'b0, '0, rdata, error, waits);
        if (!error)
          fail("core access waiting at the core reset did not end with ERROR");
      end
      begin
        wait (bus.data_active);
        repeat (2)
          @(posedge hclk);
        @(posedge clk_core);
        #4.0;
        rst_core_n = 1'b0;
      end
    join

    // core resources answer ERROR in reset, hclk registers do not
    bus_access(ADDR_CTRL, 1'b0, '0, rdata, error, waits);
    if (!error)
      fail("CTRL answered OKAY while the core was in reset");
    bus_check(ADDR_IRQ_ENABLE, 32'h0000_00F0, "IRQ_ENABLE during the core reset");
    check_status(32'h0, "STATUS during the core reset");
    #200;
    release_at(0, 0.45);
    release_time = $realtime;

    // the first access follows the release at once
    okay_seen = 0;
    errors_after = 0;
    okay_time = 0;
    for (int attempt = 0; attempt < 40; attempt++) begin
      bus_access(ADDR_CTRL, 1'b0, '0, rdata, error, waits);
      if (!error && !okay_seen) begin
        okay_seen = 1;
        okay_time = $realtime;
        if (rdata !== 32'h0)
          fail($sformatf("CTRL reads %08h after the core reset", rdata));
      end else if (error && okay_seen) begin
        errors_after++;
      end
    end
    if (!okay_seen || okay_time - release_time > 3.0 * core_period + 28 * bus_period)
      fail($sformatf("core resources answered ERROR until %0t ns, released at %0t ns", okay_time, release_time));
    if (errors_after != 0)
      fail("ERROR answered after the core had left reset");
    for (int band = 0; band < BANDS; band++) begin
      bus_check(addr_band_range(band), 32'h0, "BAND_RANGE after the core reset");
      bus_check(addr_band_code(band), 32'h0, "BAND_CODE after the core reset");
    end
    bus_check(ADDR_STATUS, 32'h0, "STATUS after the core reset");
    for (int band = 0; band < BANDS; band++)
      set_band(band, 16 * band, 16, band == 1, 2046);
    set_enable(1'b1);

    // the lost series: a prefix ran, the pass in progress wrote nothing back
    for (int band = 0; band < BANDS; band++)
      check_prefix(band, 16 * band, 16, 1, 16, 1'b1, "core reset");
    bus_check(ADDR_STATUS, 32'h0, "STATUS before the next frame");

    // the next frame lies in half 1
    check_frame(first + 1, 1);
    bus_read(ADDR_STATUS, rdata);
    if (rdata !== 32'h1)
      fail($sformatf("STATUS %08h after the frame following the core reset", rdata));
    check_frame_register(first + 1, "frame after the core reset");
    check_frame(first + 2, 1);
    sweep_core_resets();
  endtask

  // sample reset in mid-traffic, then releases at swept phases with one stream in every band

  task automatic check_bands_equal(input string what);
    for (int band = 1; band < BANDS; band++)
      for (int index = 0; index < 16; index++)
        if (ctx_before[16 * band + index] === ctx_before[index] && dump_m[16 * band + index] !== dump_m[index])
          fail($sformatf("%s: band %0d channel %0d dump differs from band 0", what, band, index));
  endtask

  task automatic same_settings(input int variant);
    for (int band = 0; band < BANDS; band++) begin
      staged[band] = settings_for(0, variant);
      staged[band].select = 2'd1;
    end
  endtask

  task automatic test_reset_smp();
    int          first;
    int          epoch;
    logic [31:0] rdata;
    real         phases [4];
    int          done_before [BANDS];
    int          done_one [BANDS];
    logic [3:0]  fresh;
    realtime     cleared;

    start_up();
    same_settings(0);
    fe_update(4'hF, 1'b1);
    for (int band = 0; band < BANDS; band++) begin
      set_band(band, 16 * band, 16, 1'b0, 2046);
      for (int index = 0; index < 16; index++)
        ctx_m[16 * band + index] = channel_context(index, 0, 1'b0, index % 4, 0);
    end
    write_contexts(0, 64);
    bus_write(ADDR_IRQ_ENABLE, 32'h0000_00F0);
    irq_watch = 1;
    enable_series(first);

    wait_frame(first + 1);
    predict_frame(first);

    // the frame event reaches STATUS some cycles after the mark
    wait_until(mark_time[first + 1] + 1000.0);
    clear_status();
    wait_until(mark_time[first + 1] + 8000.0);
    take_done(fresh, cleared);
    done_before = done_count;
    @(posedge clk_smp);
    #(0.5 * smp_period);
    rst_smp_n = 1'b0;
    check_status(32'h0, "STATUS during the sample reset");
    #200;
    release_at(1, 0.4);

    // first access once the release takes effect
    same_settings(2);
    for (int band = 0; band < BANDS; band++) begin
      bus_write(addr_fe_freq(band), staged[band].freq);
      bus_write(addr_fe_ctrl(band), fe_ctrl_word(staged[band]));
    end
    wait (smp_edges >= 3);
    epoch = gframe;
    bus_write(ADDR_FE_UPDATE, 32'hF);
    for (int band = 0; band < BANDS; band++) begin
      update_log[band].push_back(staged[band]);
      update_time[band].push_back(bus.last_done_time);
    end

    wait_until(mark_time[first + 1] + series_time(16));
    for (int band = 0; band < BANDS; band++)
      check_prefix(band, 16 * band, 16, 1, 16, 1'b0, "sample reset");
    check_status(32'h0, "STATUS after the sample reset");
    done_one = '{1, 1, 1, 1};
    take_done(fresh, cleared);
    check_done_counts(done_before, done_one, done_one, "series ended by the sample reset");
    bus_check(ADDR_FE_UPDATE, 32'h0, "FE_UPDATE after the sample reset");

    phases = '{0.4, 0.03, 0.52, 0.97};
    for (int round = 0; round < 4; round++) begin
      if (round > 0) begin
        @(posedge clk_smp);
        #(0.5 * smp_period);
        rst_smp_n = 1'b0;
        #150;
        release_at(1, phases[round]);
        wait (smp_edges >= 3);
        epoch = gframe;
        same_settings(2 + round);
        fe_update(4'hF, 1'b1);
      end
      if (frame_number[epoch] != 0)
        fail("bench: epoch does not start at frame 0");
      check_frame(epoch, 0);
      check_frame_register(epoch, "first frame after the sample reset");
      check_bands_equal($sformatf("release at phase %0.2f", phases[round]));
      bus_check(ADDR_STATUS, 32'h1, "STATUS after the first frame");
      clear_status();
    end
    update_in_sample_reset(1);
  endtask

  // FE_UPDATE refused while the sample domain is in reset, then served once the bus side sees it out
  task automatic update_in_sample_reset(input int band);
    logic [31:0] rdata;
    logic        error;
    int          waits;
    int          epoch;
    int          polls;

    @(posedge clk_smp);
    #(0.5 * smp_period);
    rst_smp_n = 1'b0;
    #340;

    // a staging write still goes in, the request answers ERROR and leaves nothing pending
    staged[band].freq = settings_for(band, 11).freq;
    bus_write(addr_fe_freq(band), staged[band].freq);
    bus_access(ADDR_FE_UPDATE, 1'b1, 32'(1 << band), rdata, error, waits);
    if (!error)
      fail($sformatf("FE_UPDATE write of band %0d answered OKAY during the sample reset", band));
    bus_check(ADDR_FE_UPDATE, 32'h0, "FE_UPDATE after a request refused during the sample reset");
    bus_check(addr_fe_freq(band), staged[band].freq, "FE_FREQ written during the sample reset");
    release_at(1, 0.4);

    // the bus side sees the release two or three clk_smp edges and two hclk edges on
    wait (smp_edges >= 3);
    epoch = gframe;
    repeat (2)
      @(posedge hclk);
    bus_check(ADDR_FE_UPDATE, 32'h0, "FE_UPDATE after the sample reset, before a new request");
    bus_access(ADDR_FE_UPDATE, 1'b1, 32'(1 << band), rdata, error, waits);
    if (error)
      fail($sformatf("FE_UPDATE write of band %0d answered ERROR once the sample reset had ended", band));
    update_log[band].push_back(staged[band]);
    update_time[band].push_back(bus.last_done_time);
    bus_read(ADDR_FE_UPDATE, rdata);
    if (rdata[3:0] !== 4'(1 << band))
      fail($sformatf("FE_UPDATE reads %01h after the request of band %0d that followed the sample reset", rdata[3:0],
                     band));
    polls = 0;
    do begin
      bus_read(ADDR_FE_UPDATE, rdata);
      polls++;
    end while (rdata[3:0] != 0 && polls < 20);
    if (rdata[3:0] != 0)
      fail($sformatf("FE_UPDATE still pending (%01h) after the sample reset", rdata[3:0]));

    // the update applies from the second frame
    check_frame(epoch, 0);
    check_frame(epoch + 1, 0);
  endtask

  // bus reset in mid-traffic

  task automatic test_reset_bus();
    int          first;
    logic [31:0] rdata;
    logic        error;
    int          waits;
    int          retries;
    int          channels [$];
    int          done_before [BANDS];
    int          done_one [BANDS];
    logic [3:0]  fresh;
    realtime     cleared;

    start_up();
    stage_settings(6);
    fe_update(4'hF, 1'b1);
    for (int band = 0; band < BANDS; band++) begin
      set_band(band, 16 * band, 16, band == 1, 2046);
      contexts_for_band(band, 16 * band, 16, (band == 3) ? 1 : 0, band == 1);
    end
    fill_code_memory(3, 64);
    ctx_m[200] = channel_context(200, 0, 1'b0, 0, 0);
    write_contexts(0, 64);
    write_contexts(200, 1);
    bus_write(ADDR_IRQ_ENABLE, 32'h0000_0001);

    // the reset must follow a frame in half 1, so that FRAME.half has a 1 to lose
    while (gframe < 0 || frame_number[gframe] % 2 == 0 || near_mark(3000.0, 2000.0))
      @(posedge hclk);
    enable_series(first);

    wait_frame(first + 1);
    predict_frame(first);
    wait_until(mark_time[first + 1] + 6000.0);
    if (irq !== 1'b1)
      fail("irq low with a frame completed and enabled");
    bus_check(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS with a frame completed and enabled");
    if (bridge_accesses % 2 == 0)
      bus_read(ADDR_CTRL, rdata);

    // Band 3 runs memory passes, so a code memory read returns just after a turnaround
    // and the write behind it waits most of a pass, well past the bus reset.
    bus_check(addr_code(3, 10), code_m[3][10], "code memory before the bus reset");
    code_m[3][70] = 32'h1357_9BDF;
    fork
      begin
        bus_access(addr_code(3, 70), 1'b1, code_m[3][70], rdata, error, waits);
      end
      begin
        wait (bus.data_active);
        repeat (2)
          @(posedge hclk);
        #4.3;
        hresetn = 1'b0;
        done_model.cleared(4'hF, $realtime);
        #5;
        if (irq !== 1'b0)
          fail("irq did not fall with the bus reset");
      end
    join
    for (int band = 0; band < BANDS; band++)
      staged[band] = '{freq: '0, select: '0, calibrate: 1'b0, threshold: '0};
    #200;
    release_at(2, 0.35);

    // hclk registers answer in the first cycle after the synchronizer releases
    @(posedge hclk);
    bus_check(ADDR_FRAME, 32'h0, "FRAME after the bus reset");

    // the next core write may launch while the one cut off still waits in the core
    code_m[3][72] = 32'h2468_ACE0;
    retries = 0;
    do begin
      bus_access(addr_code(3, 72), 1'b1, code_m[3][72], rdata, error, waits);
      retries++;
    end while (error && retries < 16);
    if (error)
      fail("code memory write after the bus reset answered ERROR");

    bus_check(ADDR_STATUS, 32'h0, "STATUS after the bus reset");
    done_before = done_count;
    bus_check(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the bus reset");
    bus_check(ADDR_FE_UPDATE, 32'h0, "FE_UPDATE after the bus reset");
    for (int band = 0; band < BANDS; band++) begin
      bus_check(addr_fe_freq(band), 32'h0, "FE_FREQ after the bus reset");
      bus_check(addr_fe_ctrl(band), 32'h0, "FE_CTRL after the bus reset");
    end

    // context write after the bus reset
    retries = 0;
    do begin
      bus_access(addr_context(200, 'h04), 1'b1, 32'h2468_ACE0, rdata, error, waits);
      retries++;
    end while (error && retries < 4);
    if (error)
      fail("core write after the bus reset answered ERROR");
    ctx_m[200][63:32] = 32'h2468_ACE0;
    channels.push_back(200);
    check_contexts(channels, "context written after the bus reset");

    // the sequencer ran on through the bus reset
    wait_until(mark_time[first + 1] + series_time(16));
    take_done(fresh, cleared);
    done_one = '{1, 1, 1, 1};
    check_done_counts(done_before, done_one, done_one, "series across the bus reset");
    for (int band = 0; band < BANDS; band++) begin
      int interval;

      check_stats(band, 16, interval);
      range_channels(band, channels);
      check_band_dumps(band, channels, "series across the bus reset");
    end
    bus_check(addr_code(3, 70), code_m[3][70], "code memory write cut off by the bus reset");
    bus_check(addr_code(3, 72), code_m[3][72], "code memory write after the bus reset");
    bus_check(ADDR_FRAME, 32'h0, "FRAME before the next frame");
    bus_write(ADDR_IRQ_ENABLE, 32'h0000_00F0);
    irq_watch = 1;
    check_frame(first + 1, 1);
    check_frame_register(first + 1, "frame after the bus reset");
    check_frame(first + 2, 1);

    // IRQ_STATUS as the first access after a second bus reset
    irq_watch = 0;
    bus_write(ADDR_IRQ_ENABLE, 32'h0000_0F01);
    read_status(rdata);
    if (last_irq_status[0] !== 1'b1)
      fail($sformatf("bench: IRQ_STATUS %08h before the second bus reset, expected the frame bit", last_irq_status));
    hresetn = 1'b0;
    done_model.cleared(4'hF, $realtime);
    #200;
    release_at(2, 0.35);
    @(posedge hclk);
    bus_check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS in the first access after the bus reset");
    bus_check(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the second bus reset");
    update_after_bus_reset(2);
  endtask

  // FE_UPDATE as the first access after a bus reset, which launches the staging reset values
  task automatic update_after_bus_reset(input int band);
    logic [31:0] pending;
    int          frame;
    int          polls;

    while (near_mark(3000.0, 2000.0))
      @(posedge hclk);
    frame = gframe;
    hresetn = 1'b0;
    done_model.cleared(4'hF, $realtime);
    #200;
    release_at(2, 0.35);
    @(posedge hclk);
    for (int index = 0; index < BANDS; index++)
      staged[index] = '{freq: '0, select: '0, calibrate: 1'b0, threshold: '0};

    // write at the third hclk edge after the pin rises, read at the fourth
    bus.acquire();
    bus.block_addr[0] = ADDR_FE_UPDATE;
    bus.block_write[0] = 1'b1;
    bus.block_wdata[0] = 32'(1 << band);
    bus.block_addr[1] = ADDR_FE_UPDATE;
    bus.block_write[1] = 1'b0;
    bus.block_wdata[1] = '0;
    bus_block(2);
    pending = bus.block_rdata[1];
    bus.release_bus();
    update_log[band].push_back(staged[band]);
    update_time[band].push_back(bus.last_done_time);
    if (pending[3:0] !== 4'(1 << band))
      fail($sformatf("FE_UPDATE reads %01h after an update of band %0d in the first cycle after the bus reset",
                     pending[3:0], band));
    polls = 0;
    do begin
      bus_read(ADDR_FE_UPDATE, pending);
      polls++;
    end while (pending[3:0] != 0 && polls < 20);
    if (pending[3:0] != 0)
      fail($sformatf("FE_UPDATE still pending (%01h) after the bus reset", pending[3:0]));

    // the band runs on its old settings to the next mark, then on the reset values
    check_frame(frame, 1);
    check_frame(frame + 1, 1);
  endtask

  // settings rewritten every few microseconds, across marks

  bit settings_running = 0;
  int settings_variant = 10;

  task automatic settings_writer();
    real offsets [6];
    int  near_mark;

    offsets = '{-500.0, -330.0, -180.0, -60.0, 20.0, 90.0};
    near_mark = 0;
    while (settings_running) begin
      realtime moment;
      realtime mark;

      mark = next_mark_time();
      if (mark - $realtime < 5000.0 && mark - $realtime > 800.0) begin
        moment = mark + offsets[near_mark % 6];
        near_mark++;
      end else begin
        moment = $realtime + 2000.0 + 450.0 * (settings_variant % 5);
        if (moment > mark - 1500.0 && moment < mark + 800.0)
          moment = mark + 1000.0;
      end
      stage_settings(settings_variant);
      for (int band = 0; band < BANDS; band++)
        staged[band].select = 2'(band);
      bus.acquire();
      for (int band = 0; band < BANDS; band++) begin
        bus.block_addr[2 * band] = addr_fe_freq(band);
        bus.block_write[2 * band] = 1'b1;
        bus.block_wdata[2 * band] = staged[band].freq;
        bus.block_addr[2 * band + 1] = addr_fe_ctrl(band);
        bus.block_write[2 * band + 1] = 1'b1;
        bus.block_wdata[2 * band + 1] = fe_ctrl_word(staged[band]);
      end
      bus_block(8);
      bus.release_bus();
      wait_until(moment - bus_period);
      bus_write(ADDR_FE_UPDATE, 32'hF);
      for (int band = 0; band < BANDS; band++) begin
        update_log[band].push_back(staged[band]);
        update_time[band].push_back(bus.last_done_time);
      end
      settings_variant++;
    end
  endtask

  task automatic test_settings();
    int first;

    start_up();
    stage_settings(7);
    fe_update(4'hF, 1'b1);
    for (int band = 0; band < BANDS; band++) begin
      set_band(band, 8 * band, 8, band == 1, 2046);
      contexts_for_band(band, 8 * band, 8, 0, band == 1);
    end
    write_contexts(0, 32);
    enable_series(first);
    settings_running = 1;
    fork
      settings_writer();
    join_none
    for (int frame = first; frame < first + 4; frame++)
      check_frame(frame, 0);
    settings_running = 0;
    $display("settings: %0d updates written", settings_variant - 10);
  endtask

  // IRQ_STATUS around a frame event and around writes

  localparam int IRQ_STREAM = 80;
  localparam int IRQ_CASES = 14;

  task automatic irq_status_cases();
    logic [15:0] addr [IRQ_CASES];
    logic        write [IRQ_CASES];
    logic [31:0] wdata [IRQ_CASES];
    logic [31:0] expected [IRQ_CASES];
    logic [31:0] mask [IRQ_CASES];
    logic [31:0] value;
    logic [31:0] reads [IRQ_STREAM];
    int          first_set;

    bus_write(ADDR_IRQ_ENABLE, 32'h0000_0001);
    wait_until(next_mark_time() - 400.0);
    clear_status();

    // IRQ_STATUS and STATUS in turn, every cycle, while the frame event sets its bit
    bus.acquire();
    for (int index = 0; index < IRQ_STREAM; index++) begin
      bus.block_addr[index] = (index % 2 == 0) ? ADDR_IRQ_STATUS : ADDR_STATUS;
      bus.block_write[index] = 1'b0;
    end
    bus_block(IRQ_STREAM);
    for (int index = 0; index < IRQ_STREAM; index++)
      reads[index] = bus.block_rdata[index];
    bus.release_bus();
    first_set = -1;
    for (int index = 0; index < IRQ_STREAM; index += 2) begin
      value = reads[index];
      if (value[0] && first_set < 0)
        first_set = index;
      if (index > 0 && ((irq_status_value(reads[index - 1], 32'h1) & ~value) != 0 || (reads[index - 2] & ~value) != 0))
        fail($sformatf("IRQ_STATUS read %0d is %08h after STATUS %08h", index, value, reads[index - 1]));
      if (index + 1 < IRQ_STREAM && (value & ~irq_status_value(reads[index + 1], 32'h1)) != 0)
        fail($sformatf("IRQ_STATUS read %0d is %08h before STATUS %08h", index, value, reads[index + 1]));
    end
    if (first_set <= 0)
      fail($sformatf("bench: the frame event fell outside the IRQ_STATUS reads (first set %0d)", first_set));

    // A read whose data phase is the address phase of a write returns the value from
    // before that write. 0x0014 takes writes and changes nothing, and a write of ones
    // there must not clear STATUS as it would at 0x0004.
    addr = '{ADDR_IRQ_STATUS, ADDR_IRQ_STATUS, ADDR_IRQ_STATUS, ADDR_STATUS, ADDR_IRQ_ENABLE, ADDR_IRQ_STATUS,
              ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE, ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE, ADDR_IRQ_STATUS, ADDR_STATUS,
              ADDR_IRQ_STATUS, ADDR_STATUS};
    write = '{1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0};
    wdata = '{32'h0, 32'hFFFF_FFFF, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h1, 32'h0, 32'h1, 32'h0,
              32'h0};
    expected = '{32'h1, 32'h0, 32'h1, 32'h1, 32'h1, 32'h0, 32'h1, 32'h0, 32'h0, 32'h0, 32'h1, 32'h0, 32'h0, 32'h0};
    mask = '{32'hFFFF_FFFF, 32'h0, 32'hFFFF_FFFF, 32'h0000_00F1, 32'hFFFF_FFFF, 32'h0, 32'hFFFF_FFFF, 32'h0,
             32'hFFFF_FFFF, 32'h0, 32'hFFFF_FFFF, 32'h0, 32'hFFFF_FFFF, 32'h0000_00F1};
    bus.acquire();
    for (int index = 0; index < IRQ_CASES; index++) begin
      bus.block_addr[index] = addr[index];
      bus.block_write[index] = write[index];
      bus.block_wdata[index] = wdata[index];
    end
    bus_block(IRQ_CASES);
    for (int index = 0; index < IRQ_CASES; index++) begin
      if (!write[index] && (bus.block_rdata[index] & mask[index]) !== expected[index])
        fail($sformatf("access %0d of the IRQ_STATUS cases: %04h reads %08h, expected %08h", index, addr[index],
                       bus.block_rdata[index], expected[index]));
      if (addr[index] == ADDR_IRQ_STATUS && bus.block_waits[index] != 0)
        fail($sformatf("%s of IRQ_STATUS took %0d wait states", write[index] ? "write" : "read",
                       bus.block_waits[index]));
    end
    bus.release_bus();
    bus_write(ADDR_IRQ_ENABLE, 32'h0);
  endtask

  // code memory access during passes, bus errors

  task automatic try_error(input logic [15:0] addr, input logic write, input logic [2:0] size);
    logic [31:0] rdata;
    logic        error;
    int          waits;

    bus_access_sized(addr, write, size, 32'hFFFF_FFFF, rdata, error, waits);
    if (!error)
      fail($sformatf("%s of %04h with hsize %0d answered OKAY", write ? "write" : "read", addr, size));
  endtask

  task automatic test_access();
    int          first;
    logic [31:0] rdata;
    logic        error;
    int          waits;
    int          longest_wait;
    int          wait_bound;
    int          channels [$];
    logic [15:0] unmapped [16];

    start_up();
    stage_settings(8);
    fe_update(4'hF, 1'b1);
    set_band(0, 64, 16, 1'b0, 2046);
    set_band(2, 0, 64, 1'b0, 1024);
    fill_code_memory(0, 64);
    for (int word = 100; word < 132; word++)
      code_m[2][word] = code_image_word(2, word);
    write_code_words(2, 100, 32);
    contexts_for_band(0, 64, 16, 1, 0);
    contexts_for_band(2, 0, 64, 0, 0);
    write_contexts(0, 80);
    enable_series(first);
    irq_status_cases();

    wait_frame(first + 1);
    predict_frame(first);
    wait_until(mark_time[first + 1] + 3000.0);

    // code memory reads and writes while both bands run passes
    wait_bound = int'((PASS_LIMIT * core_period) / bus_period) + 16;
    longest_wait = 0;
    for (int index = 0; index < 16; index++) begin
      int band;
      int word;

      band = (index % 2 == 0) ? 2 : 0;
      word = (band == 2) ? 100 + index : 300 + index;
      bus_access(addr_code(band, word), 1'b0, '0, rdata, error, waits);
      if (error || (band == 2 && rdata !== code_m[2][word]))
        fail($sformatf("code memory %0d word %0d read %08h during a pass", band, word, rdata));
      if (waits > longest_wait)
        longest_wait = waits;
      code_m[band][word] = mix32(32'hC0DE_0000 + 32 * band + word);
      bus_access(addr_code(band, word), 1'b1, code_m[band][word], rdata, error, waits);
      if (error)
        fail($sformatf("code memory %0d word %0d write answered ERROR", band, word));
      if (waits > longest_wait)
        longest_wait = waits;
      bus_access(addr_code(band, word), 1'b0, '0, rdata, error, waits);
      if (error || rdata !== code_m[band][word])
        fail($sformatf("code memory %0d word %0d reads %08h after its write", band, word, rdata));
    end
    $display("code memory access during passes: longest wait %0d hclk cycles, bound %0d", longest_wait,
             wait_bound);
    if (longest_wait > wait_bound)
      fail($sformatf("code memory access waited %0d hclk cycles", longest_wait));
    wait_until(mark_time[first + 1] + series_time(64));
    for (int band = 0; band < BANDS; band += 2) begin
      int interval;

      check_stats(band, count_m[band], interval);
      range_channels(band, channels);
      check_band_dumps(band, channels, "dump with code memory traffic");
    end

    // a field is served from the context buffer only when it holds that channel
    bus_check(addr_context(64, 'h00), context_field(ctx_m[64], 'h00), "context read at offset 0");
    bus_check(addr_dump(65, 0), dump_m[65][31:0], "dump read between context reads");
    bus_check(addr_context(65, 'h04), context_field(ctx_m[65], 'h04), "context read after another channel");
    bus_check(addr_context(65, 'h08), context_field(ctx_m[65], 'h08), "context read after another channel");

    // band 2 channels move to the words written during the passes
    for (int channel = 0; channel < 8; channel++) begin
      ctx_m[channel][127] = 1'b1;
      ctx_m[channel][91:64] = {14'd3200, 14'(mix32(channel) % 1024)};
    end
    write_contexts(0, 8);

    // wrong size, misalignment and holes in the map
    try_error(ADDR_ID, 1'b0, 3'd0);
    try_error(ADDR_ID, 1'b0, 3'd1);
    try_error(ADDR_IRQ_ENABLE, 1'b1, 3'd0);
    try_error(ADDR_CTRL, 1'b1, 3'd1);
    try_error(addr_context(5, 'h04), 1'b1, 3'd0);
    try_error(addr_code(0, 3), 1'b0, 3'd1);
    try_error(16'h0009, 1'b1, 3'd2);
    try_error(16'h1002, 1'b1, 3'd2);
    try_error(16'h4001, 1'b0, 3'd2);
    try_error(16'h8002, 1'b1, 3'd2);
    try_error(ADDR_IRQ_STATUS, 1'b1, 3'd1);
    unmapped = '{16'h003C, 16'h0018, 16'h001C, 16'h0028, 16'h002C, 16'h0060, 16'h0FFC, 16'h1004,
                 16'h1008, 16'h100C, 16'h1050, 16'h1FFC, 16'h6000, 16'h7FFC, 16'hA000, 16'hFFFC};
    foreach (unmapped[index]) begin
      try_error(unmapped[index], 1'b0, 3'd2);
      try_error(unmapped[index], 1'b1, 3'd2);
    end
    bus_check(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after refused writes");

    // reads over the whole hclk window
    for (int word = 0; word < 32; word++) begin
      bus_access(16'(4 * word), 1'b0, '0, rdata, error, waits);
      if (error === hclk_word_mapped(word) || (!error && waits != 0))
        fail($sformatf("read of %04h answered %s after %0d wait states", 4 * word, error ? "ERROR" : "OKAY", waits));
    end
    bus_check(ADDR_CTRL, 32'h1, "CTRL after refused writes");
    bus_check(addr_code(0, 3), code_m[0][3], "code word after a refused write");

    // read-only and reserved places take writes and keep their value
    bus_write(ADDR_ID, 32'h0);
    bus_read(ADDR_ID, rdata);
    if (rdata !== id_value(taps))
      fail("ID changed by a write");
    bus_write(addr_dump(64, 1), 32'hDEAD_BEEF);
    bus_write(addr_context(70, 'h18), 32'hFFFF_FFFF);
    bus_check(addr_context(70, 'h18), 32'h0, "reserved context offset");
    bus_check(addr_context(70, 'h14), 32'h0, "reserved context offset");
    channels.delete();
    channels.push_back(64);
    check_band_dumps(0, channels, "dump after a write to the dump window");
    channels.delete();
    channels.push_back(70);
    check_contexts(channels, "context next to a reserved offset");

    check_frame(first + 1, 1);
    check_frame(first + 2, 4);
  endtask

  // series-done events

  bit          poll_running = 0;
  bit          poll_busy = 0;
  int          watch [BANDS][$];
  int          seen_band [$];
  logic [31:0] seen_stats [$];
  int          seen_first [$];
  int          seen_channel [$];
  logic [31:0] seen_dump [$];

  // Reads STATUS back to back. At each new event it clears the bit, then reads the band's
  // BAND_STATS and tap 0 of its watched channels at once.
  task automatic poll_done();
    poll_busy = 1;
    while (poll_running) begin
      logic [31:0] status;
      logic [3:0]  fresh;
      realtime     start;

      start = $realtime;
      bus_read(ADDR_STATUS, status);
      fresh = note_status(status, start);
      if (status[11:8] != 0)
        clear_done(status[11:8]);
      for (int band = 0; band < BANDS; band++)
        if (fresh[band]) begin
          bus.acquire();
          bus.block_addr[0] = addr_band_stats(band);
          bus.block_write[0] = 1'b0;
          for (int index = 0; index < watch[band].size(); index++) begin
            bus.block_addr[index + 1] = addr_dump(watch[band][index], 0);
            bus.block_write[index + 1] = 1'b0;
          end
          bus_block(watch[band].size() + 1);
          seen_band.push_back(band);
          seen_stats.push_back(bus.block_rdata[0]);
          seen_first.push_back(seen_channel.size());
          for (int index = 0; index < watch[band].size(); index++) begin
            seen_channel.push_back(watch[band][index]);
            seen_dump.push_back(bus.block_rdata[index + 1]);
          end
          bus.release_bus();
        end
    end
    poll_busy = 0;
  endtask

  task automatic start_polling();
    poll_running = 1;
    fork
      poll_done();
    join_none
    wait (poll_busy);
  endtask

  task automatic stop_polling();
    poll_running = 0;
    wait (!poll_busy);
  endtask

  function automatic int first_seen(input int band, input int from);
    for (int index = from; index < seen_band.size(); index++)
      if (seen_band[index] == band)
        return index;
    return -1;
  endfunction

  localparam int CUT_WINDOW = 5;
  localparam int SHORT_COUNT = 3;
  localparam int LAST_BASE [BANDS] = '{240, 242, 244, 246};

  // Band 0 runs more channels than a frame holds and is cut. A new series of every band
  // starts at the cut, and a sample reset follows the mark by the point's offset.
  task automatic cut_and_sample_reset(input int frame, input int count, input real offset, inout realtime cluster,
                                      output int completed);
    logic [31:0]  progress;
    logic [31:0]  stats;
    int           passes;
    logic [127:0] contexts [$];
    logic [127:0] heads [$];
    logic [127:0] head_before [$];
    int           window [$];
    int           head [$];
    int           start_counts [BANDS];
    int           low [BANDS];
    int           high [BANDS];
    int           seen_from;
    int           cut_event;
    int           ran;
    int           ran_new [BANDS];
    logic [3:0]   fresh;
    realtime      cleared;
    logic [31:0]  status;
    int           rises;
    realtime      block_start;

    wait_frame(frame + 1);

    // Bands 1 to 3 end early in the frame. At the first point clearing writes in every
    // cycle across their events leave each one high for a cycle, and the second rise dates
    // the cluster. At the next point a bus reset is aimed into it.
    if (cluster == 0) begin
      rises = irq_rises.size();
      bus.acquire();
      for (int index = 0; index < 200; index++) begin
        bus.block_addr[index] = ADDR_STATUS;
        bus.block_write[index] = 1'b1;
        bus.block_wdata[index] = 32'h0000_0F00;
      end
      wait_until(mark_time[frame + 1] + 2000.0);
      block_start = $realtime;
      bus_block(200);
      bus.release_bus();
      done_model.cleared(4'hF, block_start);
      rises = irq_rises.size() - rises;
      if (rises < 1 || rises > BANDS - 1)
        fail($sformatf("%0d rises of irq under clearing writes, expected 1 to 3", rises));
      cluster = irq_rises[irq_rises.size() - rises + ((rises > 1) ? 1 : 0)] - mark_time[frame + 1];
      $display("clearing writes in every cycle: irq rose %0d times, from %0.1f ns after the mark", rises, cluster);
    end else begin
      start_counts = done_count;
      wait_until(mark_time[frame + 1] + cluster - 100.0);
      hresetn = 1'b0;
      done_model.cleared(4'hF, $realtime);
      #200;
      release_at(2, 0.35);
      @(posedge hclk);
      read_status(status);
      if ((status & ~32'h0000_0F00) !== 32'h0)
        fail($sformatf("STATUS %08h in the first cycle after the bus reset", status));
      bus_write(ADDR_IRQ_ENABLE, 32'h0000_0F00);
      wait_until(mark_time[frame + 1] + cluster + 3000.0);
      read_status(status);
      low = '{0, 0, 0, 0};
      high = '{0, 1, 1, 1};
      check_done_counts(start_counts, low, high, "events in flight at the bus reset");
    end
    wait_until(mark_time[frame + 1] + SMP_PER_FRAME * smp_period - 6000.0);

    // the first two channels of every band, then the channels about to run at the cut
    for (int band = 0; band < BANDS; band++)
      for (int index = 0; index < 2; index++)
        head.push_back(int'(base_m[band]) + index);
    read_contexts(head, head_before);
    wait_until(mark_time[frame + 1] + SMP_PER_FRAME * smp_period - 2500.0);
    read_progress(0, progress);
    for (int index = 0; index < CUT_WINDOW; index++)
      if (int'(progress[7:0]) + 1 + index < count)
        window.push_back(int'(progress[7:0]) + 1 + index);
    if (window.size() == 0) begin
      fail($sformatf("bench: band 0 at channel %0d, too near the end of its %0d", progress[7:0], count));
      return;
    end
    read_contexts(window, contexts);
    foreach (window[index])
      ctx_m[window[index]] = contexts[index];
    predict_series(frame, 0, window[0], window.size());

    // latest first, so that an early event finds them unwritten
    watch[0].delete();
    for (int index = window.size() - 1; index >= 0; index--)
      watch[0].push_back(window[index]);
    for (int band = 1; band < BANDS; band++)
      watch[band].delete();
    seen_from = seen_band.size();
    take_done(fresh, cleared);
    start_counts = done_count;
    start_polling();

    wait_frame(frame + 2);
    wait_until(mark_time[frame + 2] + offset);
    rst_smp_n = 1'b0;
    #150;
    release_at(1, 0.4);
    @(posedge hclk);
    bus_check(ADDR_FE_UPDATE, 32'h0, "FE_UPDATE in the first cycle after the sample reset");

    // passes in flight at the cut and at the reset are long done
    wait_until(mark_time[frame + 2] + 9000.0);
    stop_polling();
    take_done(fresh, cleared);

    // the cut series ran a prefix of the window, the rest kept its context
    read_contexts(window, contexts);
    ran = 0;
    foreach (window[index]) begin
      int channel;

      channel = window[index];
      if (contexts[index] === ctx_m[channel] && ran == index) begin
        ran++;
      end else if (contexts[index] !== ctx_before[channel]) begin
        fail($sformatf("cut at %0.1f ns: channel %0d context %032h fits neither side", offset, channel, contexts[index]));
      end
    end
    passes = window[0] + ran;
    if (ran == 0 || (ran == window.size() && window[window.size() - 1] < count - 1))
      fail($sformatf("cut at %0.1f ns: %0d of %0d watched channels ran", offset, ran, window.size()));

    // a new series that fetched before the reset advanced its first channel
    read_contexts(head, heads);
    for (int band = 0; band < BANDS; band++) begin
      ran_new[band] = 0;
      for (int index = 0; index < 2; index++)
        if (heads[2 * band + index] !== head_before[2 * band + index])
          ran_new[band] = index + 1;
      low[band] = series_events(SERIES_SAMPLE_RESET, ran_new[band]);
      high[band] = low[band];
    end
    low[0] += series_events(SERIES_CUT, passes);
    high[0] = low[0];
    $display("cut at %0.1f ns after the mark: band 0 cut after %0d passes, new series ran %0d %0d %0d %0d", offset,
             passes, ran_new[0], ran_new[1], ran_new[2], ran_new[3]);
    check_done_counts(start_counts, low, high, $sformatf("sample reset %0.1f ns after the mark", offset));

    // at the cut series' event its dumps were written and its figures loaded
    cut_event = first_seen(0, seen_from);
    if (cut_event >= 0) begin
      series_stats(SERIES_CUT, count, passes, 0, low[0], high[0]);
      if (int'(seen_stats[cut_event][8:0]) < low[0] || int'(seen_stats[cut_event][8:0]) > high[0])
        fail($sformatf("cut at %0.1f ns: BAND_STATS %08h at the event, %0d channels ran", offset,
                       seen_stats[cut_event], passes));
      for (int index = seen_first[cut_event]; index < seen_channel.size() && index < seen_first[cut_event] + window.size();
           index++) begin
        int channel;

        channel = seen_channel[index];
        if (channel < passes && seen_dump[index] !== dump_cand[0][channel][31:0])
          fail($sformatf("cut at %0.1f ns: dump of channel %0d read at the event is %08h, expected %08h", offset,
                         channel, seen_dump[index], dump_cand[0][channel][31:0]));
      end
    end

    // a series without a dump leaves the figures of the one before
    for (int band = 0; band < BANDS; band++) begin
      int expected;
      int previous;
      int highest;

      bus_read(addr_band_stats(band), stats);
      if (band == 0)
        previous = (cut_event >= 0) ? int'(seen_stats[cut_event][8:0]) : -1;
      else
        previous = SHORT_COUNT;
      series_stats(SERIES_SAMPLE_RESET, 2, ran_new[band], previous, expected, highest);
      if (expected >= 0 && int'(stats[8:0]) != expected)
        fail($sformatf("sample reset %0.1f ns after the mark: band %0d BAND_STATS %08h, expected %0d passes", offset,
                       band, stats, expected));
    end
    foreach (window[index])
      if (window[index] >= passes)
        ctx_m[window[index]] = ctx_before[window[index]];
    completed = (cut_event >= 0) ? int'(seen_stats[cut_event][8:0]) : count;
  endtask

  task automatic test_series_done();
    int          first;
    int          frame;
    int          passes;
    logic [31:0] status;
    logic [31:0] rdata;
    logic        error;
    int          waits;
    int          start_counts [BANDS];
    int          one [BANDS];
    int          none [BANDS];
    int          maybe [BANDS];
    int          rises;
    realtime     release_time;
    bit          okay_seen;
    real         offset_cut;
    real         offset_end;
    realtime     cluster;

    start_up();

    // registers at reset and the new fields
    bus_check(ADDR_STATUS, 32'h0, "STATUS after reset");
    bus_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    bus_check(ADDR_IRQ_ENABLE, IRQ_ENABLE_BITS, "IRQ_ENABLE with every bit written");
    bus_write(ADDR_STATUS, 32'hFFFF_FFFF);
    bus_check(ADDR_STATUS, 32'h0, "STATUS after a write of ones");
    bus_write(ADDR_IRQ_ENABLE, 32'h0000_0F00);
    bus_check(ADDR_IRQ_ENABLE, 32'h0000_0F00, "IRQ_ENABLE with the done bits");
    irq_done_only = 1;
    one = '{1, 1, 1, 1};
    none = '{0, 0, 0, 0};
    maybe = '{0, 0, 0, 0};

    stage_settings(9);
    fe_update(4'hF, 1'b1);
    set_band(0, 0, 200, 1'b0, 1023);
    contexts_for_band(0, 0, 200, 0, 0);
    for (int band = 1; band < BANDS; band++) begin
      set_band(band, 200 + 8 * band, SHORT_COUNT, 1'b0, 1023);
      contexts_for_band(band, 200 + 8 * band, SHORT_COUNT, 0, 0);
    end
    for (int band = 0; band < BANDS; band++)
      contexts_for_band(band, LAST_BASE[band], 1, 0, 0);
    write_contexts(0, 256);
    enable_series(first);

    // Previous series cut with two passes in flight, then one of as many passes as the cut
    // left complete, which ends near its mark. The first reset comes late enough for some
    // bands to fetch.
    if (!$value$plusargs("cut_reset=%f", offset_cut))
      offset_cut = 9.0;
    if (!$value$plusargs("end_reset=%f", offset_end))
      offset_end = 3.0;
    cluster = 0;
    cut_and_sample_reset(first, 200, offset_cut * core_period, cluster, passes);
    set_band(0, 0, passes, 1'b0, 1023);
    wait (smp_edges >= 3);
    cut_and_sample_reset(gframe, passes, offset_end * core_period, cluster, passes);

    // four bands with one channel each end within a crossing time
    for (int band = 0; band < BANDS; band++)
      set_band(band, LAST_BASE[band], 1, 1'b0, 1023);
    wait (smp_edges >= 3);
    frame = gframe + 1;
    wait_frame(frame);
    start_counts = done_count;
    rises = irq_rises.size();
    do
      read_status(status);
    while (status[11:8] != 4'hF && $realtime < mark_time[frame] + series_time(1));
    check_done_counts(start_counts, one, one, "four series of one channel");
    cluster = (irq_rises.size() > rises) ? irq_rises[rises] - mark_time[frame] : 0;

    // irq follows each enabled bit
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      logic expected;

      if (!IRQ_ENABLE_BITS[bit_index])
        continue;
      read_status(status);
      expected = irq_level(status, 32'(1) << bit_index);
      bus_write(ADDR_IRQ_ENABLE, 32'(1) << bit_index);
      repeat (3)
        @(posedge hclk);
      if (irq !== expected)
        fail($sformatf("irq %b with IRQ_ENABLE bit %0d and STATUS %08h", irq, bit_index, status));
    end
    bus_write(ADDR_IRQ_ENABLE, 32'h0000_0F00);
    for (int band = 0; band < BANDS; band++) begin
      clear_done(4'(1 << band));
      repeat (3)
        @(posedge hclk);
      if (irq !== (band < BANDS - 1))
        fail($sformatf("irq %b with the done bits of bands %0d to 3 set", irq, band + 1));
    end
    check_status(status & ~32'h0000_0F00, "STATUS after the done bits were cleared");
    $display("four series of one channel: irq rose %0.1f ns after the mark", cluster);

    // A core reset with no event in flight. A band with an odd count of events left its
    // toggle high, and the reset must not show as an event.
    $display("core reset with done toggles %0d %0d %0d %0d", done_count[0] % 2, done_count[1] % 2,
             done_count[2] % 2, done_count[3] % 2);
    bus_write(ADDR_IRQ_ENABLE, 32'h0000_0F01);
    irq_done_only = 0;
    start_counts = done_count;
    rst_core_n = 1'b0;
    read_status(status);
    if (!status[0])
      fail($sformatf("bench: STATUS %08h during the core reset, expected the frame bit", status));
    if (last_irq_status !== irq_status_value(status, 32'h0000_0F01))
      fail($sformatf("IRQ_STATUS %08h during the core reset, STATUS %08h", last_irq_status, status));
    #200;
    release_at(0, 0.45);
    #3000;
    read_status(status);
    check_done_counts(start_counts, none, none, "core reset between series");
    for (int band = 0; band < BANDS; band++)
      set_band(band, LAST_BASE[band], 1, 1'b0, 1023);
    set_enable(1'b1);

    // a core reset aimed into the same cluster of events, one frame on
    frame++;
    wait_frame(frame);
    start_counts = done_count;
    wait_until(mark_time[frame] + cluster + 10.0);
    rst_core_n = 1'b0;
    #200;
    release_at(0, 0.45);
    release_time = $realtime;
    read_status(status);
    okay_seen = 0;
    for (int attempt = 0; attempt < 40 && !okay_seen; attempt++) begin
      bus_access(ADDR_CTRL, 1'b0, '0, rdata, error, waits);
      okay_seen = !error;
    end
    if (!okay_seen || $realtime - release_time > 3.0 * core_period + 34 * bus_period)
      fail("core resources answered ERROR too long after the core reset");
    wait_until(mark_time[frame] + cluster + 3000.0);
    read_status(status);
    check_done_counts(start_counts, maybe, one, "events in flight at the core reset");

    // series lost with the core reset raise nothing afterwards
    start_counts = done_count;
    clear_done(4'hF);
    #10000;
    read_status(status);
    check_done_counts(start_counts, none, none, "after the core reset");
  endtask

  // bus registers on test_clk in scan mode

  task automatic test_scan_clock();
    logic [31:0] id;

    // Without a reset the slave may start waiting for a core answer that never comes,
    // so the block is reset in mode func first.
    start_up();

    // functional clocks stop low, so the muxes see no edge when scan_mode rises
    clocks_stopped = 1;
    #50;
    @(negedge test_clk);
    scan_mode = 1'b1;
    bus_on_test_clk = 1;
    repeat (4)
      @(posedge test_clk);

    bus_read(ADDR_ID, id);
    if (id[31:8] !== ID_MARK || id[7:4] !== ID_REVISION || id[3:0] < 6 || id[3:0] > 8)
      fail($sformatf("ID reads %08h in scan mode", id));
    bus_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    bus_check(ADDR_IRQ_ENABLE, IRQ_ENABLE_BITS, "IRQ_ENABLE in scan mode");
    bus_write(ADDR_IRQ_ENABLE, 32'h0000_0020);
    bus_check(ADDR_IRQ_ENABLE, 32'h0000_0020, "IRQ_ENABLE in scan mode");
    for (int band = 0; band < BANDS; band++) begin
      bus_write(addr_fe_freq(band), mix32(32'h5CA0 + band));
      bus_write(addr_fe_ctrl(band), 32'hFFFF_FFFF);
    end
    for (int band = 0; band < BANDS; band++) begin
      bus_check(addr_fe_freq(band), mix32(32'h5CA0 + band), "FE_FREQ in scan mode");
      bus_check(addr_fe_ctrl(band), 32'h0000_1FF7, "FE_CTRL in scan mode");
    end

    // scan_mode holds every reset inactive
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    hresetn = 1'b0;
    repeat (8)
      @(posedge test_clk);
    bus_check(ADDR_IRQ_ENABLE, 32'h0000_0020, "IRQ_ENABLE with the reset pins low in scan mode");
    bus_check(addr_fe_freq(2), mix32(32'h5CA2), "FE_FREQ with the reset pins low in scan mode");
  endtask

  // watchdog
  initial begin
    realtime limit;

    limit = 4_000_000.0;
    #(limit);
    $display("BENCH FAIL watchdog at %0t ns in %s", $realtime, test_name);
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("test %s, clk_core period %0.3f ns", test_name, core_period);
    case (test_name)
      "workload": test_workload();
      "overload": test_overload();
      "series_ends": test_series_ends();
      "writeback": test_writeback();
      "code": test_code();
      "reset_core": test_reset_core();
      "reset_smp": test_reset_smp();
      "reset_bus": test_reset_bus();
      "settings": test_settings();
      "access": test_access();
      "scan_clock": test_scan_clock();
      "series_done": test_series_done();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (2)
      @(negedge bus_clock);
    if (irq_follow_checks != irq_status_reads)
      fail($sformatf("irq compared after %0d of %0d IRQ_STATUS reads", irq_follow_checks, irq_status_reads));
    if (bus.protocol_errors != 0)
      fail($sformatf("%0d bus protocol errors", bus.protocol_errors));
    if (edge_faults != 0)
      fail($sformatf("%0d changes of memory controls or gate enables away from their clock edges", edge_faults));
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches", failures);
    $finish;
  end

endmodule

// Memory controls and regional gate enables change only at rising edges of their own clock,
// also across a reset, watched at the macro and partition pins. Sign-off builds the bench
// without these binds, since it refuses a bench that reaches into the design.
`ifndef VERILATOR

module bb_tb_edge_check #(
  parameter int    WIDTH = 1,
  parameter string PINS = ""
) (
  input logic             clk,
  input logic [WIDTH-1:0] watched
);

  realtime          last_rise = -1.0;
  logic [WIDTH-1:0] previous;

  always @(posedge clk)
    last_rise = $realtime;

  always @(watched) begin
    if (!$isunknown(previous) && last_rise >= 0 && $realtime - last_rise > bb_tb_pkg::EDGE_WINDOW)
      bb_tb_pkg::edge_fault($sformatf("%m"), PINS, $sformatf("%b", previous), $sformatf("%b", watched),
                            $realtime - last_rise);
    previous = watched;
  end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist bb_tb_edge_check #(.WIDTH(3), .PINS("A_MEN, A_WEN, A_REN")) u_edge_check (
  .clk(A_CLK),
  .watched({A_MEN, A_WEN, A_REN})
);

bind RM_IHPSG13_1P_512x32_c2_bm_bist bb_tb_edge_check #(.WIDTH(3), .PINS("A_MEN, A_WEN, A_REN")) u_edge_check (
  .clk(A_CLK),
  .watched({A_MEN, A_WEN, A_REN})
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist bb_tb_edge_check #(.WIDTH(10), .PINS("A_MEN, A_WEN, A_ADDR")) u_edge_check (
  .clk(A_CLK),
  .watched({A_MEN, A_WEN, A_ADDR})
);

bind bb_band bb_tb_edge_check #(.WIDTH(1), .PINS("region_en")) u_edge_check (
  .clk(clk_core),
  .watched(region_en)
);

`endif
