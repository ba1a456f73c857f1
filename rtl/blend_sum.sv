module blend_sum (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               enable,
  input  logic [17:0]        start,
  input  logic signed [18:0] term,
  output logic [19:0]        pix_slice
);

  logic        stage_clk;
  logic [17:0] pixel;

  clock_gate u_gate (
    .clk      (clk),
    .enable   (enable),
    .scan_en  (scan_en),
    .gated_clk(stage_clk)
  );

  // e12 pixel port register
  // The blend lies between yh and lo, so the sum stays within 0 to 2^18 - 1 and its
  // low 18 bits are exact. The top two pixel bits are therefore always 0.
  always_ff @(posedge stage_clk) begin
    pixel <= 18'({1'b0, start} + term);
  end

  assign pix_slice = {2'b00, pixel};

endmodule
