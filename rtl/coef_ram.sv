module coef_ram (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  // scan patterns must never reach the table
  logic strobe;

  assign strobe = ce_in & ~test_mode;

  fakeram_256x128 u_macro (
    .clk    (clk),
    .ce_in  (strobe),
    .we_in  (we_in),
    .addr_in(addr_in),
    .wd_in  (wd_in),
    .rd_out (rd_out)
  );

endmodule
