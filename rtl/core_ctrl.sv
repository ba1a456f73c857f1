module core_ctrl #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                core_reset,

  // reset levels and their echoes
  input  logic                fabric_in_reset,
  input  logic                core_reset_seen,
  output logic                core_in_reset,
  output logic                fabric_reset_echo,
  output logic                core_busy,

  // table channel from the fabric side
  input  logic                table_req,
  input  logic                table_live,
  input  logic [3:0]          request_lane,
  input  logic [7:0]          request_word,
  input  logic [1:0]          request_part,
  input  logic                request_write,
  input  logic [127:0]        request_wdata,
  output logic                table_ack,
  output logic                response_error,
  output logic [31:0]         response_data,

  // apply channel from the fabric side
  input  logic                apply_req,
  input  logic                apply_live,
  output logic                apply_taken,
  output logic                apply_ack,

  // lanes
  output logic                apply,
  output logic [LANES-1:0]    table_request,
  output logic                table_write,
  output logic [7:0]          table_word,
  output logic [1:0]          table_part,
  output logic [127:0]        table_wdata,
  input  logic [LANES-1:0]    table_done,
  input  logic [LANES-1:0]    table_error,
  input  logic [32*LANES-1:0] table_rdata,
  input  logic [LANES-1:0]    lane_busy
);

  typedef enum logic [1:0] {
    DISPATCH_IDLE,
    DISPATCH_ARMED,
    DISPATCH_WAIT
  } dispatch_t;

  logic reset_copy;
  logic fabric_reset_seen;
  logic fabric_reset_late;
  logic core_echo_seen;
  logic table_req_seen;
  logic apply_req_seen;
  logic clear;
  logic hold;

  dispatch_t dispatch;
  logic armed_live;
  logic orphan;
  logic [LANES-1:0] lane_select;
  logic [LANES-1:0] request_select;
  logic table_pending;
  logic dispatch_start;
  logic lane_done;
  logic lane_error;
  logic [31:0] lane_rdata;
  logic table_finish;

  logic apply_armed;
  logic apply_pending;
  logic apply_fire;

  // reset copy, as deep as the lanes' own
  (* keep *)
  always_ff @(posedge clk) begin
    reset_copy <= core_reset;
  end

  // synchronisers
  sync_2ff u_sync_fabric_reset (
    .clk(clk),
    .d(fabric_in_reset),
    .q(fabric_reset_seen)
  );

  sync_2ff u_sync_core_echo (
    .clk(clk),
    .d(core_reset_seen),
    .q(core_echo_seen)
  );

  sync_2ff u_sync_table_req (
    .clk(clk),
    .d(table_req),
    .q(table_req_seen)
  );

  sync_2ff u_sync_apply_req (
    .clk(clk),
    .d(apply_req),
    .q(apply_req_seen)
  );

  // The echo leaves two edges late, so that an apply pulse already on its way has
  // reached the lanes before the fabric side clears the parameter set.
  always_ff @(posedge clk) begin
    fabric_reset_late <= fabric_reset_seen;
    fabric_reset_echo <= fabric_reset_late;
  end

  // core in reset, stretched until the fabric side has returned it
  always_ff @(posedge clk) begin
    if (reset_copy)
      core_in_reset <= 1'b1;
    else if (core_echo_seen)
      core_in_reset <= 1'b0;
  end

  // The acknowledge toggles are cleared only once the fabric side is known to be
  // held, so that it never takes a cleared toggle for an answer.
  assign clear = fabric_reset_seen | core_echo_seen;
  assign hold = clear | reset_copy | core_in_reset;

  // datapath busy
  always_ff @(posedge clk) begin
    if (reset_copy)
      core_busy <= 1'b0;
    else
      core_busy <= |lane_busy;
  end

  // table dispatch
  assign table_pending = table_req_seen ^ table_ack;
  assign dispatch_start = (dispatch == DISPATCH_ARMED) & armed_live & ~hold;
  assign lane_done = |(table_done & lane_select);

  always_comb begin
    for (int l = 0; l < LANES; l++)
      request_select[l] = int'(request_lane) == l;
  end

  always_comb begin
    lane_error = 1'b0;
    lane_rdata = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_error = lane_error | (table_error[l] & lane_select[l]);
      lane_rdata = lane_rdata | (table_rdata[32*l +: 32] & {32{lane_select[l]}});
    end
  end

  assign table_finish = (dispatch == DISPATCH_WAIT) & lane_done & ~orphan & ~hold;

  always_ff @(posedge clk) begin
    if (reset_copy) begin
      dispatch <= DISPATCH_IDLE;
      orphan <= 1'b0;
    end
    else begin
      case (dispatch)
        DISPATCH_IDLE:
          if (table_pending & ~hold)
            dispatch <= DISPATCH_ARMED;
        DISPATCH_ARMED:
          if (dispatch_start) begin
            dispatch <= DISPATCH_WAIT;
            orphan <= 1'b0;
          end
          else
            dispatch <= DISPATCH_IDLE;
        default: begin
          if (hold)
            orphan <= 1'b1;
          if (lane_done)
            dispatch <= DISPATCH_IDLE;
        end
      endcase
    end
  end

  // a request is taken only while the fabric side still marks it live
  always_ff @(posedge clk) begin
    if ((dispatch == DISPATCH_IDLE) & table_pending & ~hold)
      armed_live <= table_live;
  end

  // request fields, held to the lanes until the next request
  always_ff @(posedge clk) begin
    if (dispatch_start) begin
      lane_select <= request_select;
      table_write <= request_write;
      table_word <= request_word;
      table_part <= request_part;
      table_wdata <= request_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_copy)
      table_request <= '0;
    else if (dispatch_start)
      table_request <= request_select;
    else
      table_request <= '0;
  end

  // response
  always_ff @(posedge clk) begin
    if (table_finish) begin
      response_error <= lane_error;
      response_data <= lane_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (clear)
      table_ack <= 1'b0;
    else if (table_finish)
      table_ack <= ~table_ack;
  end

  // apply
  // The taken toggle follows the request toggle while the core is not held, so the fabric side
  // answers an APPLY only once a core out of reset has the request.
  always_ff @(posedge clk) begin
    if (clear)
      apply_taken <= 1'b0;
    else if (~hold)
      apply_taken <= apply_req_seen;
  end

  assign apply_pending = apply_req_seen ^ apply_ack;
  assign apply_fire = apply_armed & ~core_busy & ~hold;

  always_ff @(posedge clk) begin
    if (hold)
      apply_armed <= 1'b0;
    else if (apply_armed) begin
      if (~core_busy)
        apply_armed <= 1'b0;
    end
    else if (apply_pending)
      apply_armed <= apply_live;
  end

  always_ff @(posedge clk) begin
    if (reset_copy)
      apply <= 1'b0;
    else
      apply <= apply_fire;
  end

  always_ff @(posedge clk) begin
    if (clear)
      apply_ack <= 1'b0;
    else if (apply_fire)
      apply_ack <= ~apply_ack;
  end

endmodule
