module bb_event_tx #(
  parameter int WIDTH = 4,
  parameter int GUARD = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             peer_rst_n,
  input  logic [WIDTH-1:0] event_valid,
  output logic [WIDTH-1:0] toggle
);

  logic                     peer_up;
  logic [WIDTH-1:0]         pending;
  logic [WIDTH-1:0]         flip;
  logic [$clog2(GUARD)-1:0] guard_count;
  logic                     guard_idle;

  bb_sync #(.STAGES(2)) u_peer_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(peer_rst_n),
    .q(peer_up)
  );

  // the lanes share one guard, so after a flip of any lane every lane waits GUARD cycles
  // and an event that meets a waiting one of its lane is merged with it
  assign guard_idle = (guard_count == '0);
  assign flip = (pending | event_valid) & {WIDTH{guard_idle}};

  // events are dropped while the receiver is in reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle <= '0;
      pending <= '0;
      guard_count <= '0;
    end else if (!peer_up) begin
      toggle <= '0;
      pending <= '0;
      guard_count <= '0;
    end else begin
      toggle <= toggle ^ flip;
      pending <= (pending | event_valid) & ~flip;
      if (|flip) begin
        guard_count <= $bits(guard_count)'(GUARD - 1);
      end else if (!guard_idle) begin
        guard_count <= guard_count - 1'b1;
      end
    end
  end

endmodule
