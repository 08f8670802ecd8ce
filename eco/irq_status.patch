diff -ru a/model/bb_model_pkg.sv b/model/bb_model_pkg.sv
--- a/model/bb_model_pkg.sv
+++ b/model/bb_model_pkg.sv
@@ -303,7 +303,7 @@
   // bus registers
 
   localparam logic [23:0] ID_MARK = 24'h5CAF01;
-  localparam logic [3:0]  ID_REVISION = 4'd2;
+  localparam logic [3:0]  ID_REVISION = 4'd3;
   localparam logic [31:0] STATUS_BITS = 32'h0000_0FF1;
   localparam logic [31:0] IRQ_ENABLE_BITS = 32'h0000_0FF1;
 
@@ -311,8 +311,18 @@
     return {ID_MARK, ID_REVISION, 4'(taps)};
   endfunction
 
+  // IRQ_STATUS is read-only, so a write to it answers OKAY and changes nothing
+  function automatic logic [31:0] irq_status_value(input logic [31:0] status, input logic [31:0] enable);
+    return status & enable & IRQ_ENABLE_BITS;
+  endfunction
+
   function automatic logic irq_level(input logic [31:0] status, input logic [31:0] enable);
-    return |(status & enable & IRQ_ENABLE_BITS);
+    return |irq_status_value(status, enable);
+  endfunction
+
+  // words of the hclk window (0x0000 to 0x007C) that answer OKAY
+  function automatic bit hclk_word_mapped(input int word);
+    return word <= 5 || (word >= 8 && word < 24 && word % 4 < 2);
   endfunction
 
   // end of a series
diff -ru a/rtl/bb_ahb_slave.sv b/rtl/bb_ahb_slave.sv
--- a/rtl/bb_ahb_slave.sv
+++ b/rtl/bb_ahb_slave.sv
@@ -80,7 +80,7 @@
   assign word_ok = (hsize == SIZE_WORD) && (haddr[1:0] == 2'b00);
 
   assign hclk_window = (haddr[15:7] == '0) &&
-                       ((haddr[6:2] <= 5'h04) || (haddr[6:4] >= 3'd2 && haddr[6:4] <= 3'd5 && !haddr[3]));
+                       ((haddr[6:2] <= 5'h05) || (haddr[6:4] >= 3'd2 && haddr[6:4] <= 3'd5 && !haddr[3]));
   assign core_register = (haddr[15:8] == 8'h10) &&
                          ((haddr[7:2] == '0) || (haddr[7:4] >= 4'h1 && haddr[7:4] <= 4'h4));
   assign context_window = haddr[15:13] == 3'b001;
diff -ru a/rtl/bb_regs.sv b/rtl/bb_regs.sv
--- a/rtl/bb_regs.sv
+++ b/rtl/bb_regs.sv
@@ -28,9 +28,10 @@
   localparam logic [6:2] ADDR_IRQ_ENABLE = 5'h02;
   localparam logic [6:2] ADDR_FRAME = 5'h03;
   localparam logic [6:2] ADDR_FE_UPDATE = 5'h04;
+  localparam logic [6:2] ADDR_IRQ_STATUS = 5'h05;
 
   localparam logic [23:0] ID_MARK = 24'h5CAF01;
-  localparam logic [3:0] ID_REVISION = 4'd2;
+  localparam logic [3:0] ID_REVISION = 4'd3;
 
   logic        status_frame;
   logic [3:0]  status_overrun;
@@ -230,6 +231,7 @@
       ADDR_IRQ_ENABLE: reg_rdata = {20'd0, enable_done, enable_overrun, 3'd0, enable_frame};
       ADDR_FRAME: reg_rdata = {frame_loaded, 14'd0, frame_half, frame_number};
       ADDR_FE_UPDATE: reg_rdata = {28'd0, update_pending};
+      ADDR_IRQ_STATUS: reg_rdata = {20'd0, status_done & enable_done, status_overrun & enable_overrun, 3'd0, status_frame & enable_frame};
       default: begin
         if (band_slot <= 3'd3 && reg_addr[3:2] == 2'd0) begin
           reg_rdata = fe_freq[band_slot[1:0]];
diff -ru a/tb/bb_tb_pkg.sv b/tb/bb_tb_pkg.sv
--- a/tb/bb_tb_pkg.sv
+++ b/tb/bb_tb_pkg.sv
@@ -6,6 +6,7 @@
   localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h0008;
   localparam logic [15:0] ADDR_FRAME = 16'h000C;
   localparam logic [15:0] ADDR_FE_UPDATE = 16'h0010;
+  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h0014;
 
   // core registers
   localparam logic [15:0] ADDR_CTRL = 16'h1000;
diff -ru a/tb/scafell_bb_tb.sv b/tb/scafell_bb_tb.sv
--- a/tb/scafell_bb_tb.sv
+++ b/tb/scafell_bb_tb.sv
@@ -346,9 +346,15 @@
 
   initial forever begin
     wait (request_count != answer_count);
-    bus.access(request_addr, request_write, request_size, request_wdata, answer_rdata, answer_error, answer_waits);
+    if (request_addr == ADDR_STATUS && !request_write && request_size == 3'd2) begin
+      read_status_words(answer_rdata, answer_error, answer_waits);
+    end else begin
+      bus.access(request_addr, request_write, request_size, request_wdata, answer_rdata, answer_error, answer_waits);
+    end
     if (request_addr >= 16'h1000 && !answer_error && answer_waits > 0)
       bridge_accesses++;
+    if (request_addr == ADDR_IRQ_STATUS && !request_write && !answer_error)
+      irq_status_reads++;
     answer_count++;
   end
 
@@ -410,11 +416,85 @@
     for (int index = 0; index < count; index++) begin
       if (bus.block_addr[index] >= 16'h1000 && !bus.block_error[index] && bus.block_waits[index] > 0)
         bridge_accesses++;
+      if (bus.block_addr[index] == ADDR_IRQ_STATUS && !bus.block_write[index] && !bus.block_error[index])
+        irq_status_reads++;
       if (bus.block_error[index])
         fail($sformatf("access to %04h answered ERROR", bus.block_addr[index]));
     end
   endtask
 
+  // IRQ_STATUS
+
+  logic [31:0] last_irq_status = '0;
+  int          irq_status_reads = 0;
+  int          irq_follow_checks = 0;
+
+  // Every STATUS read is a block of STATUS, IRQ_STATUS, IRQ_ENABLE and STATUS again in
+  // consecutive cycles. No write falls between them and bits only rise, so IRQ_STATUS
+  // must lie between the model's values of the two STATUS reads.
+  task automatic read_status_words(output logic [31:0] status, output logic error, output int waits);
+    logic [31:0] words [4];
+
+    bus.acquire();
+    bus.block_addr[0] = ADDR_STATUS;
+    bus.block_addr[1] = ADDR_IRQ_STATUS;
+    bus.block_addr[2] = ADDR_IRQ_ENABLE;
+    bus.block_addr[3] = ADDR_STATUS;
+    error = 1'b0;
+    for (int index = 0; index < 4; index++)
+      bus.block_write[index] = 1'b0;
+    bus.run_block(4);
+    waits = bus.block_waits[0];
+    for (int index = 0; index < 4; index++) begin
+      words[index] = bus.block_rdata[index];
+      error |= bus.block_error[index];
+    end
+    bus.release_bus();
+
+    status = words[0];
+    last_irq_status = words[1];
+    if (error)
+      return;
+    irq_status_reads++;
+    if ($isunknown({words[0], words[1], words[2], words[3]}))
+      fail($sformatf("STATUS, IRQ_STATUS and IRQ_ENABLE read %08h %08h %08h %08h", words[0], words[1], words[2],
+                     words[3]));
+    else if ((irq_status_value(words[0], words[2]) & ~words[1]) != 0
+             || (words[1] & ~irq_status_value(words[3], words[2])) != 0)
+      fail($sformatf("IRQ_STATUS reads %08h between STATUS %08h and %08h, IRQ_ENABLE %08h", words[1], words[0],
+                     words[3], words[2]));
+  endtask
+
+  // irq is registered from the terms that IRQ_STATUS reads, so in the cycle after a read's
+  // data phase it must equal the OR of the value read
+  bit   irq_status_phase = 0;
+  bit   irq_follow_armed = 0;
+  logic irq_follow_value;
+
+  always @(negedge bus_clock) begin
+    if (!bus_on_test_clk && hresetn !== 1'b1) begin
+      irq_status_phase = 0;
+      irq_follow_armed = 0;
+    end else begin
+      if (irq_follow_armed) begin
+        irq_follow_checks++;
+        if (irq !== irq_follow_value)
+          fail($sformatf("irq %b in the cycle after an IRQ_STATUS read of %b", irq, irq_follow_value));
+      end
+      irq_follow_armed = 0;
+      if (irq_status_phase && hreadyout === 1'b1) begin
+        irq_status_phase = 0;
+        if (hresp === 1'b0) begin
+          irq_follow_value = |hrdata;
+          irq_follow_armed = 1;
+        end
+      end
+      if (hsel === 1'b1 && htrans[1] === 1'b1 && hreadyout === 1'b1 && hwrite === 1'b0 && haddr === ADDR_IRQ_STATUS
+          && hsize === 3'd2)
+        irq_status_phase = 1;
+    end
+  end
+
   // done events seen through STATUS reads
   bb_done_model done_model;
   int           done_count [BANDS];
@@ -1353,6 +1433,7 @@
       @(posedge hclk);
     if (irq !== 1'b1)
       fail("irq low with the overrun of band 0 enabled");
+    check_status(32'h0000_0011, "STATUS with the overrun of band 0 enabled");
     bus_write(ADDR_STATUS, 32'h0000_0010);
     repeat (3)
       @(posedge hclk);
@@ -1391,6 +1472,7 @@
     while (near_mark(3000.0, 2000.0))
       @(posedge hclk);
     clear_status();
+    bus_write(ADDR_IRQ_ENABLE, 32'h0000_0FF1);
     bus_write(addr_band_range(1), {7'd0, 9'd200, 8'd0, 8'd0});
     take_done(fresh, cleared);
     done_before = done_count;
@@ -1802,6 +1884,7 @@
     if (!error)
       fail("CTRL answered OKAY while the core was in reset");
     bus_check(ADDR_IRQ_ENABLE, 32'h0000_00F0, "IRQ_ENABLE during the core reset");
+    check_status(32'h0, "STATUS during the core reset");
     #200;
     release_at(0, 0.45);
     release_time = $realtime;
@@ -1897,6 +1980,7 @@
     take_done(fresh, cleared);
     done_before = done_count;
     rst_smp_n = 1'b0;
+    check_status(32'h0, "STATUS during the sample reset");
     #200;
     release_at(1, 0.4);
 
@@ -1983,6 +2067,7 @@
     wait_until(mark_time[first + 1] + 6000.0);
     if (irq !== 1'b1)
       fail("irq low with a frame completed and enabled");
+    bus_check(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS with a frame completed and enabled");
     if (bridge_accesses % 2 == 0)
       bus_read(ADDR_CTRL, rdata);
 
@@ -2066,6 +2151,20 @@
     check_frame(first + 1, 1);
     check_frame_register(first + 1, "frame after the bus reset");
     check_frame(first + 2, 1);
+
+    // IRQ_STATUS as the first access after a second bus reset
+    irq_watch = 0;
+    bus_write(ADDR_IRQ_ENABLE, 32'h0000_0F01);
+    read_status(rdata);
+    if (last_irq_status[0] !== 1'b1)
+      fail($sformatf("bench: IRQ_STATUS %08h before the second bus reset, expected the frame bit", last_irq_status));
+    hresetn = 1'b0;
+    done_model.cleared(4'hF, $realtime);
+    #200;
+    release_at(2, 0.35);
+    @(posedge hclk);
+    bus_check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS in the first access after the bus reset");
+    bus_check(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the second bus reset");
   endtask
 
   // settings rewritten every few microseconds, across marks
@@ -2138,6 +2237,79 @@
     $display("settings: %0d updates written", settings_variant - 10);
   endtask
 
+  // IRQ_STATUS around a frame event and around writes
+
+  localparam int IRQ_STREAM = 80;
+  localparam int IRQ_CASES = 14;
+
+  task automatic irq_status_cases();
+    logic [15:0] addr [IRQ_CASES];
+    logic        write [IRQ_CASES];
+    logic [31:0] wdata [IRQ_CASES];
+    logic [31:0] expected [IRQ_CASES];
+    logic [31:0] mask [IRQ_CASES];
+    logic [31:0] value;
+    logic [31:0] reads [IRQ_STREAM];
+    int          first_set;
+
+    bus_write(ADDR_IRQ_ENABLE, 32'h0000_0001);
+    wait_until(next_mark_time() - 400.0);
+    clear_status();
+
+    // IRQ_STATUS and STATUS in turn, every cycle, while the frame event sets its bit
+    bus.acquire();
+    for (int index = 0; index < IRQ_STREAM; index++) begin
+      bus.block_addr[index] = (index % 2 == 0) ? ADDR_IRQ_STATUS : ADDR_STATUS;
+      bus.block_write[index] = 1'b0;
+    end
+    bus_block(IRQ_STREAM);
+    for (int index = 0; index < IRQ_STREAM; index++)
+      reads[index] = bus.block_rdata[index];
+    bus.release_bus();
+    first_set = -1;
+    for (int index = 0; index < IRQ_STREAM; index += 2) begin
+      value = reads[index];
+      if (value[0] && first_set < 0)
+        first_set = index;
+      if (index > 0 && ((irq_status_value(reads[index - 1], 32'h1) & ~value) != 0 || (reads[index - 2] & ~value) != 0))
+        fail($sformatf("IRQ_STATUS read %0d is %08h after STATUS %08h", index, value, reads[index - 1]));
+      if (index + 1 < IRQ_STREAM && (value & ~irq_status_value(reads[index + 1], 32'h1)) != 0)
+        fail($sformatf("IRQ_STATUS read %0d is %08h before STATUS %08h", index, value, reads[index + 1]));
+    end
+    if (first_set <= 0)
+      fail($sformatf("bench: the frame event fell outside the IRQ_STATUS reads (first set %0d)", first_set));
+
+    // A read whose data phase is the address phase of a write returns the value from
+    // before that write. 0x0014 takes writes and changes nothing, and a write of ones
+    // there must not clear STATUS as it would at 0x0004.
+    addr = '{ADDR_IRQ_STATUS, ADDR_IRQ_STATUS, ADDR_IRQ_STATUS, ADDR_STATUS, ADDR_IRQ_ENABLE, ADDR_IRQ_STATUS,
+              ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE, ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE, ADDR_IRQ_STATUS, ADDR_STATUS,
+              ADDR_IRQ_STATUS, ADDR_STATUS};
+    write = '{1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0};
+    wdata = '{32'h0, 32'hFFFF_FFFF, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h1, 32'h0, 32'h1, 32'h0,
+              32'h0};
+    expected = '{32'h1, 32'h0, 32'h1, 32'h1, 32'h1, 32'h0, 32'h1, 32'h0, 32'h0, 32'h0, 32'h1, 32'h0, 32'h0, 32'h0};
+    mask = '{32'hFFFF_FFFF, 32'h0, 32'hFFFF_FFFF, 32'h0000_00F1, 32'hFFFF_FFFF, 32'h0, 32'hFFFF_FFFF, 32'h0,
+             32'hFFFF_FFFF, 32'h0, 32'hFFFF_FFFF, 32'h0, 32'hFFFF_FFFF, 32'h0000_00F1};
+    bus.acquire();
+    for (int index = 0; index < IRQ_CASES; index++) begin
+      bus.block_addr[index] = addr[index];
+      bus.block_write[index] = write[index];
+      bus.block_wdata[index] = wdata[index];
+    end
+    bus_block(IRQ_CASES);
+    for (int index = 0; index < IRQ_CASES; index++) begin
+      if (!write[index] && (bus.block_rdata[index] & mask[index]) !== expected[index])
+        fail($sformatf("access %0d of the IRQ_STATUS cases: %04h reads %08h, expected %08h", index, addr[index],
+                       bus.block_rdata[index], expected[index]));
+      if (addr[index] == ADDR_IRQ_STATUS && bus.block_waits[index] != 0)
+        fail($sformatf("%s of IRQ_STATUS took %0d wait states", write[index] ? "write" : "read",
+                       bus.block_waits[index]));
+    end
+    bus.release_bus();
+    bus_write(ADDR_IRQ_ENABLE, 32'h0);
+  endtask
+
   // code memory access during passes, bus errors
 
   task automatic try_error(input logic [15:0] addr, input logic write, input logic [2:0] size);
@@ -2173,6 +2345,7 @@
     contexts_for_band(2, 0, 64, 0, 0);
     write_contexts(0, 80);
     enable_series(first);
+    irq_status_cases();
 
     wait_frame(first + 1);
     predict_frame(first);
@@ -2239,13 +2412,21 @@
     try_error(16'h1002, 1'b1, 3'd2);
     try_error(16'h4001, 1'b0, 3'd2);
     try_error(16'h8002, 1'b1, 3'd2);
-    unmapped = '{16'h0014, 16'h0018, 16'h001C, 16'h0028, 16'h002C, 16'h0060, 16'h0FFC, 16'h1004,
+    try_error(ADDR_IRQ_STATUS, 1'b1, 3'd1);
+    unmapped = '{16'h003C, 16'h0018, 16'h001C, 16'h0028, 16'h002C, 16'h0060, 16'h0FFC, 16'h1004,
                  16'h1008, 16'h100C, 16'h1050, 16'h1FFC, 16'h6000, 16'h7FFC, 16'hA000, 16'hFFFC};
     foreach (unmapped[index]) begin
       try_error(unmapped[index], 1'b0, 3'd2);
       try_error(unmapped[index], 1'b1, 3'd2);
     end
     bus_check(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after refused writes");
+
+    // reads over the whole hclk window
+    for (int word = 0; word < 32; word++) begin
+      bus_access(16'(4 * word), 1'b0, '0, rdata, error, waits);
+      if (error === hclk_word_mapped(word) || (!error && waits != 0))
+        fail($sformatf("read of %04h answered %s after %0d wait states", 4 * word, error ? "ERROR" : "OKAY", waits));
+    end
     bus_check(ADDR_CTRL, 32'h1, "CTRL after refused writes");
     bus_check(addr_code(0, 3), code_m[0][3], "code word after a refused write");
 
@@ -2628,8 +2809,15 @@
     // toggle high, and the reset must not show as an event.
     $display("core reset with done toggles %0d %0d %0d %0d", done_count[0] % 2, done_count[1] % 2,
              done_count[2] % 2, done_count[3] % 2);
+    bus_write(ADDR_IRQ_ENABLE, 32'h0000_0F01);
+    irq_done_only = 0;
     start_counts = done_count;
     rst_core_n = 1'b0;
+    read_status(status);
+    if (!status[0])
+      fail($sformatf("bench: STATUS %08h during the core reset, expected the frame bit", status));
+    if (last_irq_status !== irq_status_value(status, 32'h0000_0F01))
+      fail($sformatf("IRQ_STATUS %08h during the core reset, STATUS %08h", last_irq_status, status));
     #200;
     release_at(0, 0.45);
     #3000;
@@ -2741,6 +2929,10 @@
       "series_done": test_series_done();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+    repeat (2)
+      @(negedge bus_clock);
+    if (irq_follow_checks != irq_status_reads)
+      fail($sformatf("irq compared after %0d of %0d IRQ_STATUS reads", irq_follow_checks, irq_status_reads));
     if (bus.protocol_errors != 0)
       fail($sformatf("%0d bus protocol errors", bus.protocol_errors));
     if (failures == 0)
