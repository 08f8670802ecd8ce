module bb_toggle_tx #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             peer_rst_n,
  input  logic             event_valid,
  input  logic [WIDTH-1:0] event_data,
  output logic             toggle,
  output logic [WIDTH-1:0] held_data
);

  logic peer_up;

  bb_sync #(.STAGES(2)) u_peer_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(peer_rst_n),
    .q(peer_up)
  );

  // events are dropped while the receiver is in reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle <= 1'b0;
    end else if (!peer_up) begin
      toggle <= 1'b0;
    end else if (event_valid) begin
      toggle <= ~toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (event_valid && peer_up) begin
      held_data <= event_data;
    end
  end

endmodule
