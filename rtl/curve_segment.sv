module curve_segment (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [11:0]      xh,
  input  logic [11:0]      xl,
  input  logic [63:0]      entry_in,
  input  logic             odd_in,
  input  logic [11:0]      bp1,
  input  logic [11:0]      bp2,
  input  logic [11:0]      bp3,
  input  logic [13:0]      base0,
  input  logic [13:0]      base1,
  input  logic [13:0]      base2,
  input  logic [13:0]      base3,
  output logic [1:0][11:0] d,
  output logic [1:0][7:0]  slope,
  output logic [1:0][13:0] base,
  output logic [63:0]      entry,
  output logic             odd
);

  logic             stage_clk;
  logic [1:0][11:0] x;

  clock_gate u_gate (
    .clk      (clk),
    .enable   (enable),
    .scan_en  (scan_en),
    .gated_clk(stage_clk)
  );

  // code 0 is the high-gain code, code 1 the low-gain code
  assign x = {xl, xh};

  for (genvar i = 0; i < 2; i++) begin : g_code
    logic [12:0]      from_bp1;
    logic [12:0]      from_bp2;
    logic [12:0]      from_bp3;
    logic [1:0]       segment;
    logic [3:0][11:0] distance;
    logic [3:0][13:0] bases;
    logic [7:0]       trim;

    // the borrow of each difference is the breakpoint comparison
    assign from_bp1 = {1'b0, x[i]} - {1'b0, bp1};
    assign from_bp2 = {1'b0, x[i]} - {1'b0, bp2};
    assign from_bp3 = {1'b0, x[i]} - {1'b0, bp3};

    assign segment = !from_bp3[12] ? 2'd3 : !from_bp2[12] ? 2'd2 : !from_bp1[12] ? 2'd1 : 2'd0;

    assign distance = {from_bp3[11:0], from_bp2[11:0], from_bp1[11:0], x[i]};
    assign bases = {base3, base2, base1, base0};
    assign trim = entry_in[18 + 8*segment +: 8];

    // 128 + trim, from signed q0.7 to an unsigned slope of 0 to 255
    always_ff @(posedge stage_clk) begin
      d[i] <= distance[segment];
      base[i] <= bases[segment];
      slope[i] <= {~trim[7], trim[6:0]};
    end
  end

  always_ff @(posedge stage_clk) begin
    entry <= entry_in;
    odd <= odd_in;
  end

endmodule
