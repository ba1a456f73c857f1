module lane_offset (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic [11:0]  high_code,
  input  logic [11:0]  low_code,
  input  logic         word_select,
  input  logic         odd_column,
  input  logic [127:0] even_word,
  input  logic [127:0] odd_word,
  output logic [11:0]  xh,
  output logic [11:0]  xl,
  output logic [63:0]  entry,
  output logic         odd
);

  logic         stage_clk;
  logic [127:0] word;
  logic [63:0]  column_entry;
  logic [12:0]  high_less_offset;
  logic [12:0]  low_less_offset;

  clock_gate u_gate (
    .clk      (clk),
    .enable   (enable),
    .scan_en  (scan_en),
    .gated_clk(stage_clk)
  );

  // entry of this column
  assign word = word_select ? odd_word : even_word;
  assign column_entry = odd_column ? word[127:64] : word[63:0];

  // offsets, floored at zero
  assign high_less_offset = {1'b0, high_code} - {4'b0, column_entry[8:0]};
  assign low_less_offset = {1'b0, low_code} - {4'b0, column_entry[17:9]};

  always_ff @(posedge stage_clk) begin
    xh <= high_less_offset[12] ? 12'd0 : high_less_offset[11:0];
    xl <= low_less_offset[12] ? 12'd0 : low_less_offset[11:0];
    entry <= column_entry;
    odd <= odd_column;
  end

endmodule
