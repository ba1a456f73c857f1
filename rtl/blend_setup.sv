module blend_setup (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               enable,
  input  logic [13:0]        yh,
  input  logic [17:0]        lo,
  input  logic [63:0]        entry_in,
  input  logic               odd_in,
  input  logic [13:0]        t_lo,
  input  logic [3:0]         ovl_k,
  input  logic [7:0]         step,
  input  logic               adapt_en,
  output logic [17:0]        start,
  output logic [12:0]        weight,
  output logic signed [18:0] diff,
  output logic [63:0]        entry,
  output logic               adapted,
  output logic               odd
);

  logic        stage_clk;
  logic [14:0] from_t_lo;
  logic [13:0] width_mask;
  logic        below;
  logic        past;
  logic        overlap;
  logic [12:0] scaled_w;
  logic [18:0] lo_less_yh;
  logic [13:0] ratio;
  logic [14:0] ratio_down;
  logic [14:0] ratio_up;
  logic [13:0] ratio_lower;
  logic [13:0] ratio_higher;
  logic [13:0] stepped_ratio;
  logic [13:0] new_ratio;

  clock_gate u_gate (
    .clk      (clk),
    .enable   (enable),
    .scan_en  (scan_en),
    .gated_clk(stage_clk)
  );

  // region: below t_lo, past t_lo + 2^k, or in the overlap
  assign from_t_lo = {1'b0, yh} - {1'b0, t_lo};
  assign width_mask = 14'h3fff << ovl_k;
  assign below = from_t_lo[14];
  assign past = !below && (from_t_lo[13:0] & width_mask) != 14'd0;
  assign overlap = !below && !past;

  // w is scaled to a 13-bit fraction of 2^k, so that the blend always shifts by 13
  assign scaled_w = from_t_lo[12:0] << (5'd13 - {1'b0, ovl_k});

  // sign error of lo against yh
  assign lo_less_yh = {1'b0, lo} - {5'd0, yh};

  // ratio stepped toward lo = yh, clamped to q4.10
  assign ratio = entry_in[63:50];
  assign ratio_down = {1'b0, ratio} - {7'd0, step};
  assign ratio_up = {1'b0, ratio} + {7'd0, step};

  assign ratio_lower = ratio_down[14] ? 14'd0 : ratio_down[13:0];
  assign ratio_higher = ratio_up[14] ? 14'h3fff : ratio_up[13:0];
  assign stepped_ratio = lo_less_yh[18] ? ratio_higher : lo_less_yh != 19'd0 ? ratio_lower : ratio;
  assign new_ratio = adapt_en && overlap ? stepped_ratio : ratio;

  // outside the overlap the weight is 0, so the blend term is 0
  always_ff @(posedge stage_clk) begin
    start <= past ? lo : {4'd0, yh};
    weight <= overlap ? scaled_w : 13'd0;
    diff <= lo_less_yh;
    entry <= {new_ratio, entry_in[49:0]};
    adapted <= adapt_en && overlap;
    odd <= odd_in;
  end

endmodule
