module lane #(
  // verilator lint_off UNUSEDPARAM
  parameter int LANE = 0
  // verilator lint_on UNUSEDPARAM
) (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         test_mode,

  input  logic         col_valid,
  input  logic [23:0]  col_slice,
  input  logic         pix_ready,
  output logic [19:0]  pix_slice,
  output logic         pix_valid,

  input  logic         apply,
  input  logic [11:0]  bp1,
  input  logic [11:0]  bp2,
  input  logic [11:0]  bp3,
  input  logic [13:0]  base0,
  input  logic [13:0]  base1,
  input  logic [13:0]  base2,
  input  logic [13:0]  base3,
  input  logic [13:0]  t_lo,
  input  logic [3:0]   ovl_k,
  input  logic [7:0]   step,
  input  logic         adapt_en,

  input  logic         table_request,
  input  logic         table_write,
  input  logic [7:0]   table_word,
  input  logic [1:0]   table_part,
  input  logic [127:0] table_wdata,
  output logic         table_done,
  output logic         table_error,
  output logic [31:0]  table_rdata,

  output logic         busy
);

  logic        reset;
  logic        ready;
  logic        run;
  logic        apply_q;
  logic [11:0] valid;
  logic [12:0] stage_enable;

  // reset and ready copies, one set for each lane
  // keep sits on the process, where synthesis reads it for the register. On the
  // variable alone it does not stop equal registers of two lanes being merged.
  (* keep *)
  always_ff @(posedge clk) begin
    reset <= core_reset;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
    end else begin
      ready <= pix_ready;
    end
  end

  assign run = ready;

  // parameter copies, taken one edge after apply
  logic [11:0] bp1_copy;
  logic [11:0] bp2_copy;
  logic [11:0] bp3_copy;
  logic [13:0] base0_copy;
  logic [13:0] base1_copy;
  logic [13:0] base2_copy;
  logic [13:0] base3_copy;
  logic [13:0] t_lo_copy;
  logic [3:0]  ovl_k_copy;
  logic [7:0]  step_copy;
  logic        adapt_en_copy;
  logic        parameter_clk;

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      apply_q <= 1'b0;
    end else begin
      apply_q <= apply;
    end
  end

  clock_gate u_parameter_gate (
    .clk      (clk),
    .enable   (apply_q || reset),
    .scan_en  (scan_en),
    .gated_clk(parameter_clk)
  );

  (* keep *)
  always_ff @(posedge parameter_clk) begin
    if (reset) begin
      bp1_copy <= '0;
      bp2_copy <= '0;
      bp3_copy <= '0;
      base0_copy <= '0;
      base1_copy <= '0;
      base2_copy <= '0;
      base3_copy <= '0;
      t_lo_copy <= '0;
      ovl_k_copy <= '0;
      step_copy <= '0;
      adapt_en_copy <= 1'b0;
    end else begin
      bp1_copy <= bp1;
      bp2_copy <= bp2;
      bp3_copy <= bp3;
      base0_copy <= base0;
      base1_copy <= base1;
      base2_copy <= base2;
      base3_copy <= base3;
      t_lo_copy <= t_lo;
      ovl_k_copy <= ovl_k;
      step_copy <= step;
      adapt_en_copy <= adapt_en;
    end
  end

  // stage valid bits e0 to e11, held while frozen
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else if (run) begin
      valid <= {valid[10:0], col_valid};
    end
  end

  // e12 valid, low while frozen so that no pixel is presented twice
  always_ff @(posedge clk) begin
    if (reset) begin
      pix_valid <= 1'b0;
    end else begin
      pix_valid <= run && valid[11];
    end
  end

  // a stage is clocked when the stage before it holds a beat, and reset opens every gate
  assign stage_enable = ({13{run}} & {valid, col_valid}) | {13{reset}};

  // sequencer and macro
  logic         row_active;
  logic [1:0]   beat_low;
  logic         writeback_open;
  logic         writeback_pending;
  logic         even_held;
  logic [127:0] writeback_word;
  logic [7:0]   writeback_address;
  logic         writeback_grant;
  logic         writeback_taken;
  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wdata;
  logic [127:0] ram_rdata;
  logic [127:0] even_word;
  logic [127:0] odd_word;

  assign busy = row_active || valid != 12'd0 || pix_valid || writeback_pending || even_held;

  lane_sequencer u_sequencer (
    .clk              (clk),
    .reset            (reset),
    .run              (run),
    .scan_en          (scan_en),
    .col_valid        (col_valid),
    .busy             (busy),
    .beat_low         (beat_low),
    .row_active       (row_active),
    .writeback_open   (writeback_open),
    .writeback_word   (writeback_word),
    .writeback_address(writeback_address),
    .writeback_grant  (writeback_grant),
    .writeback_taken  (writeback_taken),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_word       (table_word),
    .table_part       (table_part),
    .table_wdata      (table_wdata),
    .table_done       (table_done),
    .table_error      (table_error),
    .table_rdata      (table_rdata),
    .ram_ce           (ram_ce),
    .ram_we           (ram_we),
    .ram_addr         (ram_addr),
    .ram_wdata        (ram_wdata),
    .ram_rdata        (ram_rdata),
    .even_word        (even_word),
    .odd_word         (odd_word)
  );

  coef_ram u_ram (
    .clk      (clk),
    .test_mode(test_mode),
    .ce_in    (ram_ce),
    .we_in    (ram_we),
    .addr_in  (ram_addr),
    .wd_in    (ram_wdata),
    .rd_out   (ram_rdata)
  );

  // e0 to e2
  logic [11:0] high_code;
  logic [11:0] low_code;
  logic        word_select;
  logic        odd_column;

  lane_input u_input (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (stage_enable[2:0]),
    .col_slice  (col_slice),
    .beat       (beat_low),
    .high_code  (high_code),
    .low_code   (low_code),
    .word_select(word_select),
    .odd_column (odd_column)
  );

  // e3 offset
  logic [11:0] xh;
  logic [11:0] xl;
  logic [63:0] offset_entry;
  logic        offset_odd;

  lane_offset u_offset (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (stage_enable[3]),
    .high_code  (high_code),
    .low_code   (low_code),
    .word_select(word_select),
    .odd_column (odd_column),
    .even_word  (even_word),
    .odd_word   (odd_word),
    .xh         (xh),
    .xl         (xl),
    .entry      (offset_entry),
    .odd        (offset_odd)
  );

  // e4 segment
  logic [1:0][11:0] segment_d;
  logic [1:0][7:0]  segment_slope;
  logic [1:0][13:0] segment_base;
  logic [63:0]      segment_entry;
  logic             segment_odd;

  curve_segment u_segment (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (stage_enable[4]),
    .xh      (xh),
    .xl      (xl),
    .entry_in(offset_entry),
    .odd_in  (offset_odd),
    .bp1     (bp1_copy),
    .bp2     (bp2_copy),
    .bp3     (bp3_copy),
    .base0   (base0_copy),
    .base1   (base1_copy),
    .base2   (base2_copy),
    .base3   (base3_copy),
    .d       (segment_d),
    .slope   (segment_slope),
    .base    (segment_base),
    .entry   (segment_entry),
    .odd     (segment_odd)
  );

  // e5 and e6 curve
  logic [13:0] curve_yh;
  logic [13:0] curve_yl;
  logic [63:0] curve_entry;
  logic        curve_odd;

  curve_multiply u_curve (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (stage_enable[6:5]),
    .d       (segment_d),
    .slope   (segment_slope),
    .base    (segment_base),
    .entry_in(segment_entry),
    .odd_in  (segment_odd),
    .yh      (curve_yh),
    .yl      (curve_yl),
    .entry   (curve_entry),
    .odd     (curve_odd)
  );

  // e7 and e8 stitch
  logic [17:0] stitch_lo;
  logic [13:0] stitch_yh;
  logic [63:0] stitch_entry;
  logic        stitch_odd;

  stitch_multiply u_stitch (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (stage_enable[8:7]),
    .yh_in   (curve_yh),
    .yl      (curve_yl),
    .entry_in(curve_entry),
    .odd_in  (curve_odd),
    .lo      (stitch_lo),
    .yh      (stitch_yh),
    .entry   (stitch_entry),
    .odd     (stitch_odd)
  );

  // e9 blend setup and ratio estimator
  logic [17:0]        setup_start;
  logic [12:0]        setup_weight;
  logic signed [18:0] setup_diff;
  logic [63:0]        setup_entry;
  logic               setup_adapted;
  logic               setup_odd;

  blend_setup u_setup (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (stage_enable[9]),
    .yh      (stitch_yh),
    .lo      (stitch_lo),
    .entry_in(stitch_entry),
    .odd_in  (stitch_odd),
    .t_lo    (t_lo_copy),
    .ovl_k   (ovl_k_copy),
    .step    (step_copy),
    .adapt_en(adapt_en_copy),
    .start   (setup_start),
    .weight  (setup_weight),
    .diff    (setup_diff),
    .entry   (setup_entry),
    .adapted (setup_adapted),
    .odd     (setup_odd)
  );

  // write-back of the entries leaving e9
  lane_writeback u_writeback (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .leave    (run && valid[9]),
    .entry    (setup_entry),
    .adapted  (setup_adapted),
    .odd      (setup_odd),
    .taken    (writeback_taken),
    .grant    (writeback_grant),
    .open     (writeback_open),
    .pending  (writeback_pending),
    .even_held(even_held),
    .word     (writeback_word),
    .address  (writeback_address)
  );

  // e10 and e11 blend
  logic [17:0]        blend_start;
  logic signed [18:0] blend_term;

  blend_multiply u_blend (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (stage_enable[11:10]),
    .start_in(setup_start),
    .weight  (setup_weight),
    .diff    (setup_diff),
    .start   (blend_start),
    .term    (blend_term)
  );

  // e12 sum and pixel port register
  blend_sum u_sum (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (stage_enable[12]),
    .start    (blend_start),
    .term     (blend_term),
    .pix_slice(pix_slice)
  );

endmodule
