module bb_event_rx #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             peer_rst_n,
  input  logic [WIDTH-1:0] toggle,
  output logic [WIDTH-1:0] event_valid
);

  logic             peer_up;
  logic [WIDTH-1:0] toggle_sync;
  logic [WIDTH-1:0] toggle_seen;

  bb_sync #(.STAGES(2)) u_peer_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(peer_rst_n),
    .q(peer_up)
  );

  for (genvar i = 0; i < WIDTH; i++) begin : g_lane
    bb_sync #(.STAGES(3)) u_toggle_sync (
      .clk(clk),
      .rst_n(rst_n),
      .d(toggle[i]),
      .q(toggle_sync[i])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= '0;
    end else if (!peer_up) begin
      toggle_seen <= '0;
    end else begin
      toggle_seen <= toggle_sync;
    end
  end

  // left unregistered, as the status bit that takes it is a flop
  assign event_valid = {WIDTH{peer_up}} & (toggle_sync ^ toggle_seen);

endmodule
