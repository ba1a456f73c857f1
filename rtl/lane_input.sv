module lane_input (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [2:0]  enable,
  input  logic [23:0] col_slice,
  input  logic [1:0]  beat,
  output logic [11:0] high_code,
  output logic [11:0] low_code,
  output logic        word_select,
  output logic        odd_column
);

  logic [2:0]  stage_clk;
  logic [25:0] port_column;
  logic [25:0] read_column;
  logic [25:0] capture_column;

  for (genvar i = 0; i < 3; i++) begin : g_gate
    clock_gate u_gate (
      .clk      (clk),
      .enable   (enable[i]),
      .scan_en  (scan_en),
      .gated_clk(stage_clk[i])
    );
  end

  // e0 port register
  always_ff @(posedge stage_clk[0]) begin
    port_column <= {beat, col_slice};
  end

  // e1 read
  always_ff @(posedge stage_clk[1]) begin
    read_column <= port_column;
  end

  // e2 capture
  always_ff @(posedge stage_clk[2]) begin
    capture_column <= read_column;
  end

  assign high_code = capture_column[11:0];
  assign low_code = capture_column[23:12];
  assign odd_column = capture_column[24];
  assign word_select = capture_column[25];

endmodule
