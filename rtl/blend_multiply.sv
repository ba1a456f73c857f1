module blend_multiply (
  input  logic               clk,
  input  logic               scan_en,
  input  logic [1:0]         enable,
  input  logic [17:0]        start_in,
  input  logic [12:0]        weight,
  input  logic signed [18:0] diff,
  output logic [17:0]        start,
  output logic signed [18:0] term
);

  logic [1:0]         stage_clk;
  logic signed [22:0] nibble_product [3];
  logic signed [18:0] top_product;
  logic [17:0]        product_start;
  logic signed [31:0] sum;

  for (genvar i = 0; i < 2; i++) begin : g_gate
    clock_gate u_gate (
      .clk      (clk),
      .enable   (enable[i]),
      .scan_en  (scan_en),
      .gated_clk(stage_clk[i])
    );
  end

  // e10 partial products of weight * diff, one for each weight nibble
  always_ff @(posedge stage_clk[0]) begin
    for (int i = 0; i < 3; i++) begin
      nibble_product[i] <= diff * $signed({1'b0, weight[4*i +: 4]});
    end
    top_product <= weight[12] ? diff : 19'sd0;
    product_start <= start_in;
  end

  // e11 sum, round, shift by 13
  // the weight carries w * 2^(13 - k), so this equals (w * diff + 2^(k - 1)) >> k
  assign sum = 32'(nibble_product[0])
             + (32'(nibble_product[1]) <<< 4)
             + (32'(nibble_product[2]) <<< 8)
             + (32'(top_product) <<< 12)
             + 32'sd4096;

  always_ff @(posedge stage_clk[1]) begin
    term <= 19'(sum >>> 13);
    start <= product_start;
  end

endmodule
