module hdr_stitch #(
  parameter int LANES = 8,
  parameter int SCAN_CHAINS = 22
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   col_valid,
  input  logic [24*LANES-1:0]    col_data,
  output logic                   col_ready,
  output logic                   pix_valid,
  output logic [20*LANES-1:0]    pix_data,
  input  logic                   pix_ready,
  input  logic                   hsel,
  input  logic [16:0]            haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic                   hready,
  input  logic [31:0]            hwdata,
  output logic [31:0]            hrdata,
  output logic                   hreadyout,
  output logic                   hresp,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic core_reset_synced;
  logic core_reset;
  logic col_ready_reset;
  logic fabric_reset;

  logic fabric_in_reset;
  logic core_reset_seen;
  logic core_in_reset;
  logic fabric_reset_echo;
  logic core_busy;

  logic table_req;
  logic table_live;
  logic [3:0] request_lane;
  logic [7:0] request_word;
  logic [1:0] request_part;
  logic request_write;
  logic [127:0] request_wdata;
  logic table_ack;
  logic response_error;
  logic [31:0] response_data;

  logic apply_req;
  logic apply_pending;
  logic apply_taken;
  logic apply_ack;

  logic adapt_en;
  logic [11:0] bp1;
  logic [11:0] bp2;
  logic [11:0] bp3;
  logic [13:0] base0;
  logic [13:0] base1;
  logic [13:0] base2;
  logic [13:0] base3;
  logic [13:0] t_lo;
  logic [3:0] ovl_k;
  logic [7:0] step;

  logic apply;
  logic [LANES-1:0] table_request;
  logic table_write;
  logic [7:0] table_word;
  logic [1:0] table_part;
  logic [127:0] table_wdata;
  logic [LANES-1:0] table_done;
  logic [LANES-1:0] table_error;
  logic [32*LANES-1:0] table_rdata;
  logic [LANES-1:0] lane_busy;
  logic [LANES-1:0] lane_pix_valid;

  // resets
  reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_n(rst_n),
    .test_mode(test_mode),
    .reset(core_reset_synced)
  );

  reset_sync u_fabric_reset_sync (
    .clk(hclk),
    .reset_n(hresetn),
    .test_mode(test_mode),
    .reset(fabric_reset)
  );

  always_ff @(posedge clk) begin
    core_reset <= core_reset_synced;
  end

  // col_ready leaves reset on the same edge as the lanes' ready copies
  (* keep *)
  always_ff @(posedge clk) begin
    col_ready_reset <= core_reset;
  end

  always_ff @(posedge clk) begin
    if (col_ready_reset)
      col_ready <= 1'b0;
    else
      col_ready <= pix_ready;
  end

  // fabric side
  ahb_slave #(
    .LANES(LANES)
  ) u_ahb_slave (
    .hclk(hclk),
    .fabric_reset(fabric_reset),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hready(hready),
    .hwdata(hwdata),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .core_in_reset(core_in_reset),
    .fabric_reset_echo(fabric_reset_echo),
    .core_busy(core_busy),
    .fabric_in_reset(fabric_in_reset),
    .core_reset_seen(core_reset_seen),
    .table_req(table_req),
    .table_live(table_live),
    .request_lane(request_lane),
    .request_word(request_word),
    .request_part(request_part),
    .request_write(request_write),
    .request_wdata(request_wdata),
    .table_ack(table_ack),
    .response_error(response_error),
    .response_data(response_data),
    .apply_req(apply_req),
    .apply_pending(apply_pending),
    .apply_taken(apply_taken),
    .apply_ack(apply_ack),
    .adapt_en(adapt_en),
    .bp1(bp1),
    .bp2(bp2),
    .bp3(bp3),
    .base0(base0),
    .base1(base1),
    .base2(base2),
    .base3(base3),
    .t_lo(t_lo),
    .ovl_k(ovl_k),
    .step(step)
  );

  // core side
  core_ctrl #(
    .LANES(LANES)
  ) u_core_ctrl (
    .clk(clk),
    .core_reset(core_reset),
    .fabric_in_reset(fabric_in_reset),
    .core_reset_seen(core_reset_seen),
    .core_in_reset(core_in_reset),
    .fabric_reset_echo(fabric_reset_echo),
    .core_busy(core_busy),
    .table_req(table_req),
    .table_live(table_live),
    .request_lane(request_lane),
    .request_word(request_word),
    .request_part(request_part),
    .request_write(request_write),
    .request_wdata(request_wdata),
    .table_ack(table_ack),
    .response_error(response_error),
    .response_data(response_data),
    .apply_req(apply_req),
    .apply_live(apply_pending),
    .apply_taken(apply_taken),
    .apply_ack(apply_ack),
    .apply(apply),
    .table_request(table_request),
    .table_write(table_write),
    .table_word(table_word),
    .table_part(table_part),
    .table_wdata(table_wdata),
    .table_done(table_done),
    .table_error(table_error),
    .table_rdata(table_rdata),
    .lane_busy(lane_busy)
  );

  // lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    lane #(
      .LANE(l)
    ) u_lane (
      .clk(clk),
      .core_reset(core_reset),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .col_valid(col_valid),
      .col_slice(col_data[24*l +: 24]),
      .pix_ready(pix_ready),
      .pix_slice(pix_data[20*l +: 20]),
      .pix_valid(lane_pix_valid[l]),
      .apply(apply),
      .bp1(bp1),
      .bp2(bp2),
      .bp3(bp3),
      .base0(base0),
      .base1(base1),
      .base2(base2),
      .base3(base3),
      .t_lo(t_lo),
      .ovl_k(ovl_k),
      .step(step),
      .adapt_en(adapt_en),
      .table_request(table_request[l]),
      .table_write(table_write),
      .table_word(table_word),
      .table_part(table_part),
      .table_wdata(table_wdata),
      .table_done(table_done[l]),
      .table_error(table_error[l]),
      .table_rdata(table_rdata[32*l +: 32]),
      .busy(lane_busy[l])
    );
  end

  assign pix_valid = lane_pix_valid[0];

  // the flow stitches the chains and drives these
  assign scan_out = '0;

endmodule
