module lane_sequencer (
  input  logic         clk,
  input  logic         reset,
  input  logic         run,
  input  logic         scan_en,
  input  logic         col_valid,
  input  logic         busy,
  output logic [1:0]   beat_low,
  output logic         row_active,

  input  logic         writeback_open,
  input  logic [127:0] writeback_word,
  input  logic [7:0]   writeback_address,
  output logic         writeback_grant,
  output logic         writeback_taken,

  input  logic         table_request,
  input  logic         table_write,
  input  logic [7:0]   table_word,
  input  logic [1:0]   table_part,
  input  logic [127:0] table_wdata,
  output logic         table_done,
  output logic         table_error,
  output logic [31:0]  table_rdata,

  output logic         ram_ce,
  output logic         ram_we,
  output logic [7:0]   ram_addr,
  output logic [127:0] ram_wdata,
  input  logic [127:0] ram_rdata,
  output logic [127:0] even_word,
  output logic [127:0] odd_word
);

  logic [8:0] beat;
  logic       accept;
  logic       sequencer_read;
  logic       writeback_slot;
  logic       table_pending;
  logic [9:0] table_timer;
  logic       table_open;
  logic       table_slot;
  logic       table_refused;
  logic       spare_ce;
  logic       spare_we;
  logic [7:0] spare_addr;
  logic       wdata_clk;
  logic       read_tag;
  logic       table_taken;
  logic       table_read_tag;
  logic       table_refused_tag;
  logic       word_capture;
  logic       capture_select;
  logic       table_capture;
  logic       even_word_clk;
  logic       odd_word_clk;
  logic       table_read_clk;
  logic       write_finish;
  logic       expire;

  // beat counter, one copy in every lane
  // col_valid arrives late, so the increment is a kept signal of its own: otherwise synthesis
  // takes the accept into the adder as its carry-in, and col_valid ripples through the carry chain
  assign accept = col_valid && run;

  (* keep *)
  logic [8:0] beat_next;
  assign beat_next = beat + 9'd1;

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      beat <= 9'd0;
    end else if (accept) begin
      beat <= beat_next;
    end
  end

  assign beat_low = beat[1:0];
  assign row_active = beat != 9'd0;

  // arbiter: sequencer read, then write-back, then table access
  // col_valid arrives late, so the choice for a cycle without a sequencer read is made
  // from registers alone and the sequencer read is muxed in last
  assign sequencer_read = accept && !beat[0];
  assign writeback_slot = run && writeback_open;
  assign table_slot = table_open && !writeback_slot;
  assign table_refused = table_write && busy;

  // a table write is decided in the cycle of its slot
  assign spare_ce = writeback_slot || (table_slot && !table_refused);
  assign spare_we = writeback_slot || (table_slot && table_write && !busy);
  assign spare_addr = writeback_slot ? writeback_address : table_word;

  assign writeback_grant = writeback_slot && !sequencer_read;

  // macro input registers, with tags for the slot's owner
  // the write-back and table requests clear from these tags one edge later, which keeps
  // the late col_valid off their pending bits
  always_ff @(posedge clk) begin
    if (reset) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      read_tag <= 1'b0;
      writeback_taken <= 1'b0;
      table_taken <= 1'b0;
      table_read_tag <= 1'b0;
      table_refused_tag <= 1'b0;
    end else begin
      ram_ce <= sequencer_read || spare_ce;
      ram_we <= !sequencer_read && spare_we;
      read_tag <= sequencer_read;
      writeback_taken <= !sequencer_read && writeback_slot;
      table_taken <= !sequencer_read && table_slot;
      table_read_tag <= !sequencer_read && table_slot && !table_write;
      table_refused_tag <= !sequencer_read && table_slot && table_refused;
    end
  end

  always_ff @(posedge clk) begin
    ram_addr <= sequencer_read ? beat[8:1] : spare_addr;
  end

  clock_gate u_wdata_gate (
    .clk      (clk),
    .enable   (spare_we || reset),
    .scan_en  (scan_en),
    .gated_clk(wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    ram_wdata <= writeback_slot ? writeback_word : table_wdata;
  end

  // read data is captured on the edge after the macro read, frozen or not, because
  // rd_out is not held
  always_ff @(posedge clk) begin
    if (reset) begin
      word_capture <= 1'b0;
      table_capture <= 1'b0;
    end else begin
      word_capture <= read_tag;
      table_capture <= table_read_tag;
    end
  end

  always_ff @(posedge clk) begin
    capture_select <= ram_addr[0];
  end

  // The word's lsb picks the word register. A column waits in e0 to e2 for its word, and
  // a freeze can hold it there while the next even beat's read lands, so one register
  // would lose the word. With two, the word that shares a register is two even beats
  // later, and the accept of that beat moves the odd column of the waiting word into e3
  // two edges before its own capture.
  clock_gate u_even_word_gate (
    .clk      (clk),
    .enable   ((word_capture && !capture_select) || reset),
    .scan_en  (scan_en),
    .gated_clk(even_word_clk)
  );

  clock_gate u_odd_word_gate (
    .clk      (clk),
    .enable   ((word_capture && capture_select) || reset),
    .scan_en  (scan_en),
    .gated_clk(odd_word_clk)
  );

  always_ff @(posedge even_word_clk) begin
    even_word <= ram_rdata;
  end

  always_ff @(posedge odd_word_clk) begin
    odd_word <= ram_rdata;
  end

  // table request and its time-out
  assign table_open = table_pending && !table_taken && !table_timer[9];
  assign expire = table_pending && !table_taken && table_timer[9];
  assign write_finish = table_taken && !table_read_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      table_pending <= 1'b0;
    end else if (table_request) begin
      table_pending <= 1'b1;
    end else if (table_taken || expire) begin
      table_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (table_request) begin
      table_timer <= 10'd0;
    end else if (table_open) begin
      table_timer <= table_timer + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      table_done <= 1'b0;
      table_error <= 1'b0;
    end else begin
      table_done <= write_finish || table_capture || expire;
      table_error <= (write_finish && table_refused_tag) || expire;
    end
  end

  clock_gate u_table_read_gate (
    .clk      (clk),
    .enable   (table_capture || reset),
    .scan_en  (scan_en),
    .gated_clk(table_read_clk)
  );

  always_ff @(posedge table_read_clk) begin
    table_rdata <= ram_rdata[32*table_part +: 32];
  end

endmodule
