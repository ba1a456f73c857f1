`timescale 1ns/1ps

module xprop_tb;
  parameter int LANES = 8;
  parameter int SCAN_CHAINS = 22;

  // minimum reset lengths
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam real CORE_PERIOD = 0.889;
  localparam real FABRIC_PERIOD = 4.0;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic col_valid;
  logic [24*LANES-1:0] col_data;
  logic pix_ready;
  logic hsel;
  logic [16:0] haddr;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  wire col_ready;
  wire pix_valid;
  wire hreadyout;
  wire hresp;

  hdr_stitch dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .col_valid(col_valid),
    .col_data(col_data),
    .col_ready(col_ready),
    .pix_valid(pix_valid),
    .pix_data(),
    .pix_ready(pix_ready),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(2'd0),
    .hwrite(hwrite),
    .hsize(hsize),
    .hready(1'b1),
    .hwdata(hwdata),
    .hrdata(),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in({SCAN_CHAINS{1'b0}}),
    .scan_out()
  );

  always #(CORE_PERIOD / 2) clk = ~clk;

  initial begin
    #1.3;
    forever #(FABRIC_PERIOD / 2) hclk = ~hclk;
  end

  // each domain's outputs are checked on every falling edge of its clock, from
  // the edge that ends the minimum length of each of its resets
  bit core_checked = 1'b0;
  bit fabric_checked = 1'b0;
  int core_edges = 0;
  int fabric_edges = 0;
  int core_known = -1;
  int fabric_known = -1;
  int unknown = 0;

  always @(posedge clk) begin
    core_edges++;
  end

  always @(posedge hclk) begin
    fabric_edges++;
  end

  always @(negedge clk) begin
    if (core_known < 0 && (^{col_ready, pix_valid} !== 1'bx)) begin
      core_known = core_edges;
    end
    if (core_checked && (^{col_ready, pix_valid} === 1'bx)) begin
      if (unknown < 10) begin
        $display("FAIL %0.3f ns: col_ready %b pix_valid %b", $realtime, col_ready, pix_valid);
      end
      unknown++;
    end
  end

  always @(negedge hclk) begin
    if (fabric_known < 0 && (^{hreadyout, hresp} !== 1'bx)) begin
      fabric_known = fabric_edges;
    end
    if (fabric_checked && (^{hreadyout, hresp} === 1'bx)) begin
      if (unknown < 10) begin
        $display("FAIL %0.3f ns: hreadyout %b hresp %b", $realtime, hreadyout, hresp);
      end
      unknown++;
    end
  end

  // the readout and the ISP are unknown while the core is in reset, and the AHB
  // master holds only htrans and hready, so the outputs must come from the reset
  task automatic core_reset;
    core_checked = 1'b0;
    rst_n = 1'b0;
    col_valid = 1'bx;
    col_data = 'x;
    pix_ready = 1'bx;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    core_checked = 1'b1;
    #0.1;
    rst_n = 1'b1;
    col_valid = 1'b0;
    col_data = '0;
    pix_ready = 1'b1;
  endtask

  task automatic fabric_reset;
    fabric_checked = 1'b0;
    hresetn = 1'b0;
    hsel = 1'bx;
    haddr = 'x;
    hwrite = 1'bx;
    hsize = 'x;
    hwdata = 'x;
    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
    fabric_checked = 1'b1;
    #0.1;
    hresetn = 1'b1;
    hsel = 1'b0;
    haddr = '0;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  endtask

  initial begin
    fork
      core_reset();
      fabric_reset();
    join
    $display("core outputs known after %0d clk edges, fabric outputs after %0d hclk edges", core_known, fabric_known);
    $display("allowed: %0d clk edges and %0d hclk edges of reset, the minimum lengths", CORE_RESET_CYCLES, FABRIC_RESET_CYCLES);
    repeat (200) @(posedge clk);

    // each reset alone, with the other domain running
    core_reset();
    repeat (200) @(posedge clk);
    fabric_reset();
    repeat (200) @(posedge clk);

    $display("FIGURE xprop_core_known_cycles %0d", core_known);
    $display("FIGURE xprop_fabric_known_cycles %0d", fabric_known);
    $display("FIGURE xprop_unknown_samples %0d", unknown);
    if (unknown > 0 || core_known < 0 || fabric_known < 0) begin
      $display("xprop: FAIL");
    end else begin
      $display("xprop: PASS");
    end
    $finish;
  end
endmodule
