module bb_toggle_rx #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             peer_rst_n,
  input  logic             toggle,
  input  logic [WIDTH-1:0] held_data,
  output logic             event_valid,
  output logic [WIDTH-1:0] event_data,
  output logic             peer_in_reset
);

  logic peer_up;
  logic toggle_sync;
  logic toggle_seen;
  logic toggle_changed;

  bb_sync #(.STAGES(2)) u_peer_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(peer_rst_n),
    .q(peer_up)
  );

  bb_sync #(.STAGES(3)) u_toggle_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(toggle),
    .q(toggle_sync)
  );

  assign peer_in_reset = ~peer_up;
  assign toggle_changed = peer_up && (toggle_sync != toggle_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      event_valid <= 1'b0;
    end else if (!peer_up) begin
      toggle_seen <= 1'b0;
      event_valid <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
      event_valid <= toggle_changed;
    end
  end

  // held data is stable from the source toggle on and is taken at the synchronized edge
  always_ff @(posedge clk) begin
    if (toggle_changed) begin
      event_data <= held_data;
    end
  end

endmodule
