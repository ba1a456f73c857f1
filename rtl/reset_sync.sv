module reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic stage1;
  logic stage2;

  // the pin is clocked in as data, so assertion and release both land on an edge
  always_ff @(posedge clk) begin
    stage1 <= reset_n;
    stage2 <= stage1;
  end

  assign reset = test_mode ? ~reset_n : ~stage2;

endmodule
