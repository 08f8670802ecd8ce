`timescale 1ns/1ps

module commit_offset_tb;
  localparam int LOW = -8;
  localparam int HIGH = 14;

  scafell_bb_tb bench ();

  longint cycle = 0;
  longint writeback_cycle [256][$];
  longint fetch_cycle [256][$];
  longint arrival_cycle [$];
  int     arrival_channel [$];
  longint grant_cycle [$];
  int     writeback_hits [LOW:HIGH];
  int     writeback_grants [LOW:HIGH];
  int     fetch_hits [LOW:HIGH];

  // table events of band 0 and the code state commits, counted in core cycles
  always @(posedge bench.dut.u_seq.clk) begin
    cycle++;
    if (bench.dut.u_seq.grant_writeback && bench.dut.u_seq.writeback_pick == 2'd0 && !bench.dut.u_seq.writeback_pick_beat)
      writeback_cycle[bench.dut.u_seq.writeback_pick_channel].push_back(cycle);
    if (bench.dut.u_seq.grant_fetch && bench.dut.u_seq.fetch_ready_band == 2'd0)
      fetch_cycle[bench.dut.u_seq.fetch_ready_channel].push_back(cycle);
    if (bench.dut.u_seq.bus_req && bench.dut.u_seq.bus_write && bench.dut.u_seq.bus_addr[15:13] == 3'b001
        && bench.dut.u_seq.bus_addr[4:2] == 3'd3) begin
      arrival_cycle.push_back(cycle + 1);
      arrival_channel.push_back(int'(bench.dut.u_seq.bus_addr[12:5]));
    end
    if (bench.dut.u_seq.bus_sets_state)
      grant_cycle.push_back(cycle);
  end

  function automatic longint nearest(input longint moment, input longint events [$]);
    longint best;

    best = moment + 1000000;
    foreach (events[index])
      if ((events[index] - moment) * (events[index] - moment) < (best - moment) * (best - moment))
        best = events[index];
    return best;
  endfunction

  // offset 0 is the grant of the write-back's first beat, or of the fetch
  final begin
    int missing;
    int far;

    for (int offset = LOW; offset <= HIGH; offset++) begin
      writeback_hits[offset] = 0;
      writeback_grants[offset] = 0;
      fetch_hits[offset] = 0;
    end
    far = 0;
    foreach (arrival_cycle[index]) begin
      int     channel;
      longint writeback;
      longint fetch;
      longint arrival;

      channel = arrival_channel[index];
      arrival = arrival_cycle[index];
      writeback = nearest(arrival, writeback_cycle[channel]);
      fetch = nearest(arrival, fetch_cycle[channel]);
      if (arrival - writeback >= LOW && arrival - writeback <= HIGH) begin
        writeback_hits[arrival - writeback]++;
        if (index < grant_cycle.size() && grant_cycle[index] - writeback >= LOW && grant_cycle[index] - writeback <= HIGH)
          writeback_grants[grant_cycle[index] - writeback]++;
      end else if (arrival - fetch >= LOW && arrival - fetch <= HIGH) begin
        fetch_hits[arrival - fetch]++;
      end else begin
        far++;
      end
    end

    missing = 0;
    for (int offset = LOW; offset <= HIGH; offset++) begin
      $display("COMMIT offset %3d: %2d at the write-back (%2d granted), %2d at the fetch", offset,
               writeback_hits[offset], writeback_grants[offset], fetch_hits[offset]);
      if (offset >= -4 && offset <= 10 && (writeback_hits[offset] == 0 || fetch_hits[offset] == 0))
        missing++;
    end
    $display("COMMIT %0d commits, %0d elsewhere, %0d offsets of -4 to 10 missed", arrival_cycle.size(), far, missing);
    if (missing != 0)
      $error("code state commits missed %0d offsets of the turnaround", missing);
  end
endmodule
