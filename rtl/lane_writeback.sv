module lane_writeback (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         leave,
  input  logic [63:0]  entry,
  input  logic         adapted,
  input  logic         odd,
  input  logic         taken,
  input  logic         grant,
  output logic         open,
  output logic         pending,
  output logic         even_held,
  output logic [127:0] word,
  output logic [7:0]   address
);

  logic        even_leave;
  logic        odd_leave;
  logic        new_writeback;
  logic        even_clk;
  logic        word_clk;
  logic [63:0] even_entry;
  logic        even_adapted;
  logic [7:0]  word_count;
  logic        fresh;
  logic        cleared;

  assign even_leave = leave && !odd;
  assign odd_leave = leave && odd;
  assign new_writeback = odd_leave && (adapted || even_adapted);

  clock_gate u_even_gate (
    .clk      (clk),
    .enable   (even_leave || reset),
    .scan_en  (scan_en),
    .gated_clk(even_clk)
  );

  clock_gate u_word_gate (
    .clk      (clk),
    .enable   (new_writeback || reset),
    .scan_en  (scan_en),
    .gated_clk(word_clk)
  );

  // even entry held for its odd column
  always_ff @(posedge even_clk) begin
    even_entry <= entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      even_held <= 1'b0;
      even_adapted <= 1'b0;
    end else if (even_leave) begin
      even_held <= 1'b1;
      even_adapted <= adapted;
    end else if (odd_leave) begin
      even_held <= 1'b0;
    end
  end

  // word address, one count for each odd column
  always_ff @(posedge clk) begin
    if (reset) begin
      word_count <= 8'd0;
    end else if (odd_leave) begin
      word_count <= word_count + 8'd1;
    end
  end

  // write-back word
  always_ff @(posedge word_clk) begin
    word <= {entry, even_entry};
    address <= word_count;
  end

  // taken marks the edge on which the arbiter loaded the held write-back into the macro
  // inputs. A write-back made ready on that same edge is a new one and stays pending.
  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
      fresh <= 1'b0;
    end else begin
      pending <= new_writeback || (pending && !cleared);
      fresh <= new_writeback;
    end
  end

  assign cleared = taken && !fresh;
  assign open = pending && !cleared;

  // one pending register is enough only if the held write-back leaves first
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(new_writeback && open && !grant));
    end
  end

endmodule
