`timescale 1ns/1ps

module scan_shift_tb;
  parameter int CHAINS = 22;
  parameter int LANES = 8;
  parameter int MARGIN = 96;
  parameter int MAX_CYCLES = 4096;

  localparam real PERIOD = 10.0;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  hdr_stitch dut (
    .clk(clk),
    .rst_n(1'b1),
    .hclk(hclk),
    .hresetn(1'b1),
    .col_valid(1'b0),
    .col_data({24*LANES{1'b0}}),
    .col_ready(),
    .pix_valid(),
    .pix_data(),
    .pix_ready(1'b1),
    .hsel(1'b0),
    .haddr(17'd0),
    .htrans(2'd0),
    .hwrite(1'b0),
    .hsize(3'd2),
    .hready(1'b1),
    .hwdata(32'd0),
    .hrdata(),
    .hreadyout(),
    .hresp(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  int inverted [CHAINS];
  bit on_hclk [CHAINS];
  bit listed [CHAINS];
  bit stream [CHAINS][MAX_CYCLES];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int failures = 0;
  string path;
  int seed = 1;
  int bits = 0;
  int failing = 0;

  task automatic read_table(input string path);
    int file;
    int chain;
    int chain_length;
    int chain_inverted;
    string clock_name;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open chain table %s", path);
      $finish;
    end
    while ($fscanf(file, "%d %s %d %d", chain, clock_name, chain_length, chain_inverted) == 4) begin
      if (chain < 0 || chain >= CHAINS || listed[chain]) begin
        $display("FAIL chain table: chain %0d out of range or listed twice", chain);
        failures++;
        continue;
      end
      listed[chain] = 1'b1;
      length[chain] = chain_length;
      inverted[chain] = chain_inverted;
      on_hclk[chain] = clock_name == "hclk";
      if (clock_name != "clk" && clock_name != "hclk") begin
        $display("FAIL chain %0d: unknown clock %s", chain, clock_name);
        failures++;
      end
    end
    $fclose(file);
    for (int c = 0; c < CHAINS; c++) begin
      if (!listed[c]) begin
        $display("FAIL chain %0d is not in the chain table", c);
        failures++;
      end
    end
  endtask

  // only the domain under test is clocked, so a chain that strays into the
  // other domain stops shifting and fails
  task automatic shift(input bit fabric);
    int cycles = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (listed[c] && on_hclk[c] == fabric && length[c] + MARGIN > cycles) begin
        cycles = length[c] + MARGIN;
      end
    end
    if (cycles > MAX_CYCLES) begin
      $display("FAIL a chain of %0d flops is longer than the testbench holds", cycles - MARGIN);
      failures++;
      return;
    end
    for (int k = 0; k < cycles; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (on_hclk[c] == fabric) begin
          scan_in[c] = stream[c][k];
        end
      end
      #(PERIOD / 2);
      if (fabric) begin
        hclk = 1'b1;
      end else begin
        clk = 1'b1;
      end
      #1;
      for (int c = 0; c < CHAINS; c++) begin
        if (listed[c] && on_hclk[c] == fabric && k >= length[c] - 1 && k < length[c] - 1 + MARGIN) begin
          checked[c]++;
          if (scan_out[c] !== (stream[c][k - length[c] + 1] ^ inverted[c][0])) begin
            if (mismatches[c] == 0) begin
              $display("FAIL chain %0d: bit %0d out as %b after %0d cycles, expected %b",
                       c, k - length[c] + 1, scan_out[c], length[c], stream[c][k - length[c] + 1] ^ inverted[c][0]);
            end
            mismatches[c]++;
          end
        end
      end
      #(PERIOD / 2 - 1);
      clk = 1'b0;
      hclk = 1'b0;
    end
  endtask

  initial begin
    if (!$value$plusargs("chains=%s", path)) begin
      $display("FAIL no +chains=FILE");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    read_table(path);
    void'($urandom(seed));
    for (int c = 0; c < CHAINS; c++) begin
      for (int k = 0; k < MAX_CYCLES; k++) begin
        stream[c][k] = $urandom;
      end
    end

    shift(1'b0);
    shift(1'b1);

    for (int c = 0; c < CHAINS; c++) begin
      if (!listed[c]) begin
        continue;
      end
      $display("chain %0d %s length %0d inverted %0d: %0d bits checked, %0d wrong",
               c, on_hclk[c] ? "hclk" : "clk", length[c], inverted[c], checked[c], mismatches[c]);
      bits += checked[c];
      if (mismatches[c] > 0 || checked[c] != MARGIN) begin
        failing++;
      end
    end
    $display("FIGURE scan_bits_checked %0d", bits);
    $display("FIGURE scan_chains_failing %0d", failing);
    if (failures > 0 || failing > 0) begin
      $display("scan shift: FAIL");
    end else begin
      $display("scan shift: PASS");
    end
    $finish;
  end
endmodule
