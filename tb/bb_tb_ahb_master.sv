module bb_tb_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam int BLOCK = 200;
  localparam int WAIT_LIMIT = 4000;

  typedef struct {
    logic [15:0] addr;
    logic        write;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic        error;
    int          waits;
  } transfer_t;

  transfer_t queued [$];
  transfer_t finished [$];

  // block transfers
  logic [15:0] block_addr [BLOCK];
  logic        block_write [BLOCK];
  logic [31:0] block_wdata [BLOCK];
  logic [31:0] block_rdata [BLOCK];
  logic        block_error [BLOCK];
  int          block_waits [BLOCK];

  bit      locked = 0;
  bit      address_active = 0;
  bit      data_active = 0;
  bit      check_enable = 0;
  longint  busy_cycles = 0;
  longint  all_cycles = 0;
  int      protocol_errors = 0;
  int      aborted = 0;
  int      queued_count = 0;
  int      finished_count = 0;
  realtime last_done_time = 0;

  logic        ready_sampled;
  logic        resp_sampled;
  logic [31:0] rdata_sampled;
  logic        ready_previous = 1'b1;
  logic        resp_previous = 1'b0;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  // Outputs are sampled mid-cycle, so the value seen at the next rising edge is used
  // without a race against the slave's own flops.
  always @(negedge hclk) begin
    ready_sampled = hreadyout;
    resp_sampled = hresp;
    rdata_sampled = hrdata;
    if (check_enable && hresetn) begin
      if ($isunknown({hreadyout, hresp})) begin
        protocol_errors++;
        $error("BENCH FAIL bus: hreadyout or hresp unknown");
      end else if (!data_active && (!hreadyout || hresp)) begin
        protocol_errors++;
        $error("BENCH FAIL bus: hreadyout %0b hresp %0b with no transfer in its data phase", hreadyout, hresp);
      end else if (resp_previous && !ready_previous && !(hresp && hreadyout)) begin
        protocol_errors++;
        $error("BENCH FAIL bus: ERROR response not completed in its second cycle");
      end else if (hresp && hreadyout && !(resp_previous && !ready_previous)) begin
        protocol_errors++;
        $error("BENCH FAIL bus: ERROR response without its first cycle");
      end
    end
    ready_previous = hreadyout;
    resp_previous = hresp;
  end

  always @(posedge hclk) begin
    all_cycles++;
    if (address_active || data_active)
      busy_cycles++;
  end

  task automatic acquire();
    while (locked)
      @(posedge hclk);
    locked = 1;
  endtask

  task automatic release_bus();
    locked = 0;
  endtask

  task automatic drive_address(input transfer_t transfer);
    hsel = 1'b1;
    haddr = transfer.addr;
    htrans = 2'b10;
    hwrite = transfer.write;
    hsize = transfer.size;
    address_active = 1;
  endtask

  task automatic drive_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    address_active = 0;
  endtask

  // runs the queue, pipelining each address phase under the previous data phase
  task automatic run_queue();
    transfer_t address_transfer;
    transfer_t data_transfer;
    int stalled;

    data_active = 0;
    stalled = 0;
    @(posedge hclk);
    #1;
    if (queued.size() == 0)
      return;
    address_transfer = queued.pop_front();
    queued_count--;
    drive_address(address_transfer);
    while (address_active || data_active) begin
      @(posedge hclk);

      // a bus reset ends the transfers in flight, which report an error
      if (!hresetn) begin
        if (data_active) begin
          data_transfer.error = 1'b1;
          data_transfer.rdata = 'x;
          finished.push_back(data_transfer);
          finished_count++;
        end
        if (address_active) begin
          address_transfer.error = 1'b1;
          address_transfer.rdata = 'x;
          finished.push_back(address_transfer);
          finished_count++;
        end
        while (queued.size() != 0) begin
          address_transfer = queued.pop_front();
          queued_count--;
          address_transfer.error = 1'b1;
          finished.push_back(address_transfer);
          finished_count++;
        end
        aborted++;
        data_active = 0;
        #1;
        drive_idle();
        break;
      end

      if (ready_sampled === 1'b1) begin
        stalled = 0;
        if (data_active) begin
          data_transfer.rdata = rdata_sampled;
          data_transfer.error = resp_sampled;
          finished.push_back(data_transfer);
          finished_count++;
          last_done_time = $realtime;
          data_active = 0;
        end
        if (address_active) begin
          data_transfer = address_transfer;
          data_transfer.waits = 0;
          data_active = 1;
        end
        #1;
        if (data_active)
          hwdata = data_transfer.write ? data_transfer.wdata : 32'h0;
        if (queued.size() != 0) begin
          address_transfer = queued.pop_front();
          queued_count--;
          drive_address(address_transfer);
        end else begin
          drive_idle();
        end
      end else begin
        if (data_active)
          data_transfer.waits++;
        stalled++;
        if (stalled > WAIT_LIMIT) begin
          $error("BENCH FAIL bus: hreadyout low for %0d cycles at %04h", stalled, data_transfer.addr);
          $finish;
        end
      end
    end
  endtask

  // one process runs every transfer
  always begin
    wait (queued_count > 0);
    run_queue();
  end

  task automatic access(input logic [15:0] addr, input logic write, input logic [2:0] size,
                        input logic [31:0] wdata, output logic [31:0] rdata, output logic error,
                        output int waits);
    transfer_t transfer;
    int        target;

    acquire();
    transfer.addr = addr;
    transfer.write = write;
    transfer.size = size;
    transfer.wdata = wdata;
    transfer.rdata = '0;
    transfer.error = 1'b0;
    transfer.waits = 0;
    target = finished_count + 1;
    queued.push_back(transfer);
    queued_count++;
    wait (finished_count >= target);
    transfer = finished.pop_front();
    rdata = transfer.rdata;
    error = transfer.error;
    waits = transfer.waits;
    release_bus();
  endtask

  // block_addr, block_write and block_wdata hold the transfers; the caller holds the lock
  task automatic run_block(input int count);
    transfer_t transfer;
    int        target;

    target = finished_count + count;
    for (int index = 0; index < count; index++) begin
      transfer.addr = block_addr[index];
      transfer.write = block_write[index];
      transfer.size = 3'd2;
      transfer.wdata = block_wdata[index];
      transfer.rdata = '0;
      transfer.error = 1'b0;
      transfer.waits = 0;
      queued.push_back(transfer);
      queued_count++;
    end
    wait (finished_count >= target);
    for (int index = 0; index < count; index++) begin
      transfer = finished.pop_front();
      block_rdata[index] = transfer.rdata;
      block_error[index] = transfer.error;
      block_waits[index] = transfer.waits;
    end
  endtask

endmodule
