module bb_frame_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        hclk_rst_n,

  // aligned with the capture pipeline's output
  output logic        frame_mark,
  output logic        frame_half,

  // frame events, {half, number} of the frame just completed
  output logic        core_toggle,
  output logic [16:0] core_held,
  output logic        hclk_toggle,
  output logic [16:0] hclk_held
);

  localparam int COUNT_W = 13;

  logic [COUNT_W-1:0] sample_count;
  logic [15:0]        frame_number;
  logic               frame_started;
  logic               frame_seen;
  logic               mark_port;
  logic [1:0]         mark_pipe;
  logic [1:0]         half_pipe;
  logic               event_valid;
  logic [16:0]        event_data;

  // index of the raw sample now in the port register; the first active edge loads 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '1;
    end else begin
      sample_count <= sample_count + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_number <= '1;
      frame_started <= 1'b0;
    end else if (sample_count == '1) begin
      frame_number <= frame_number + 1'b1;
      frame_started <= 1'b1;
    end
  end

  assign mark_port = frame_started && (sample_count == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_seen <= 1'b0;
    end else if (mark_port) begin
      frame_seen <= 1'b1;
    end
  end

  // follow the two capture stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_pipe <= '0;
      half_pipe <= '0;
    end else begin
      mark_pipe <= {mark_pipe[0], mark_port};
      half_pipe <= {half_pipe[0], frame_number[0]};
    end
  end

  assign frame_mark = mark_pipe[1];
  assign frame_half = half_pipe[1];

  // every mark after the first completes a frame
  assign event_valid = mark_port && frame_seen;
  assign event_data = {~frame_number[0], frame_number - 1'b1};

  bb_toggle_tx #(.WIDTH(17)) u_core_event (
    .clk(clk),
    .rst_n(rst_n),
    .peer_rst_n(core_rst_n),
    .event_valid(event_valid),
    .event_data(event_data),
    .toggle(core_toggle),
    .held_data(core_held)
  );

  bb_toggle_tx #(.WIDTH(17)) u_hclk_event (
    .clk(clk),
    .rst_n(rst_n),
    .peer_rst_n(hclk_rst_n),
    .event_valid(event_valid),
    .event_data(event_data),
    .toggle(hclk_toggle),
    .held_data(hclk_held)
  );

endmodule
