module curve_multiply (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [1:0]       enable,
  input  logic [1:0][11:0] d,
  input  logic [1:0][7:0]  slope,
  input  logic [1:0][13:0] base,
  input  logic [63:0]      entry_in,
  input  logic             odd_in,
  output logic [13:0]      yh,
  output logic [13:0]      yl,
  output logic [63:0]      entry,
  output logic             odd
);

  logic [1:0]       stage_clk;
  logic [1:0][15:0] low_product;
  logic [1:0][15:0] high_product;
  logic [1:0][13:0] product_base;
  logic [63:0]      product_entry;
  logic             product_odd;
  logic [1:0][21:0] sum;
  logic [1:0][13:0] y;

  for (genvar i = 0; i < 2; i++) begin : g_gate
    clock_gate u_gate (
      .clk      (clk),
      .enable   (enable[i]),
      .scan_en  (scan_en),
      .gated_clk(stage_clk[i])
    );
  end

  // e5 partial products of d * slope, one for each slope nibble
  for (genvar i = 0; i < 2; i++) begin : g_product
    always_ff @(posedge stage_clk[0]) begin
      low_product[i] <= d[i] * slope[i][3:0];
      high_product[i] <= d[i] * slope[i][7:4];
      product_base[i] <= base[i];
    end
  end

  always_ff @(posedge stage_clk[0]) begin
    product_entry <= entry_in;
    product_odd <= odd_in;
  end

  // e6 sum, round, shift by 7, add base, saturate to 14 bits
  // base is added as base * 128 ahead of the shift, which is exact
  for (genvar i = 0; i < 2; i++) begin : g_sum
    assign sum[i] = {6'd0, low_product[i]}
                  + {2'd0, high_product[i], 4'd0}
                  + {1'b0, product_base[i], 7'd64};

    always_ff @(posedge stage_clk[1]) begin
      y[i] <= sum[i][21] ? 14'h3fff : sum[i][20:7];
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    entry <= product_entry;
    odd <= product_odd;
  end

  assign yh = y[0];
  assign yl = y[1];

endmodule
