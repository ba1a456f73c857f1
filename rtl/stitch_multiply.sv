module stitch_multiply (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [1:0]  enable,
  input  logic [13:0] yh_in,
  input  logic [13:0] yl,
  input  logic [63:0] entry_in,
  input  logic        odd_in,
  output logic [17:0] lo,
  output logic [13:0] yh,
  output logic [63:0] entry,
  output logic        odd
);

  logic [1:0]       stage_clk;
  logic [13:0]      ratio;
  logic [2:0][17:0] nibble_product;
  logic [15:0]      top_product;
  logic [13:0]      product_yh;
  logic [63:0]      product_entry;
  logic             product_odd;
  logic [27:0]      sum;

  for (genvar i = 0; i < 2; i++) begin : g_gate
    clock_gate u_gate (
      .clk      (clk),
      .enable   (enable[i]),
      .scan_en  (scan_en),
      .gated_clk(stage_clk[i])
    );
  end

  assign ratio = entry_in[63:50];

  // e7 partial products of yl * ratio, one for each ratio nibble
  always_ff @(posedge stage_clk[0]) begin
    for (int i = 0; i < 3; i++) begin
      nibble_product[i] <= yl * ratio[4*i +: 4];
    end
    top_product <= yl * ratio[13:12];
    product_yh <= yh_in;
    product_entry <= entry_in;
    product_odd <= odd_in;
  end

  // e8 sum, round, shift by 10
  // the largest product, 16383 * 16383, stays below 2^28 - 512, so lo needs no saturation
  assign sum = {10'd0, nibble_product[0]}
             + {6'd0, nibble_product[1], 4'd0}
             + {2'd0, nibble_product[2], 8'd0}
             + {top_product, 12'd0}
             + 28'd512;

  always_ff @(posedge stage_clk[1]) begin
    lo <= 18'(sum >> 10);
    yh <= product_yh;
    entry <= product_entry;
    odd <= product_odd;
  end

endmodule
