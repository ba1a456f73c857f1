module ahb_slave #(
  parameter int LANES = 8
) (
  input  logic         hclk,
  input  logic         fabric_reset,

  // ahb-lite
  input  logic         hsel,
  input  logic [16:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic         hready,
  input  logic [31:0]  hwdata,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,

  // reset levels and their echoes
  input  logic         core_in_reset,
  input  logic         fabric_reset_echo,
  input  logic         core_busy,
  output logic         fabric_in_reset,
  output logic         core_reset_seen,

  // table channel
  output logic         table_req,
  output logic         table_live,
  output logic [3:0]   request_lane,
  output logic [7:0]   request_word,
  output logic [1:0]   request_part,
  output logic         request_write,
  output logic [127:0] request_wdata,
  input  logic         table_ack,
  input  logic         response_error,
  input  logic [31:0]  response_data,

  // apply channel
  output logic         apply_req,
  output logic         apply_pending,
  input  logic         apply_taken,
  input  logic         apply_ack,

  // parameter set
  output logic         adapt_en,
  output logic [11:0]  bp1,
  output logic [11:0]  bp2,
  output logic [11:0]  bp3,
  output logic [13:0]  base0,
  output logic [13:0]  base1,
  output logic [13:0]  base2,
  output logic [13:0]  base3,
  output logic [13:0]  t_lo,
  output logic [3:0]   ovl_k,
  output logic [7:0]   step
);

  typedef enum logic [2:0] {
    KIND_ERROR,
    KIND_PARAM,
    KIND_OVL_K,
    KIND_APPLY,
    KIND_READ,
    KIND_STAGE,
    KIND_COMMIT,
    KIND_TABLE_READ
  } kind_t;

  typedef enum logic [1:0] {
    SERVE_IDLE,
    SERVE_WORK,
    SERVE_TABLE,
    SERVE_ERROR
  } serve_t;

  // register word offsets
  localparam logic [5:0] INDEX_CTRL = 6'd0;
  localparam logic [5:0] INDEX_BP1 = 6'd1;
  localparam logic [5:0] INDEX_BP2 = 6'd2;
  localparam logic [5:0] INDEX_BP3 = 6'd3;
  localparam logic [5:0] INDEX_BASE0 = 6'd4;
  localparam logic [5:0] INDEX_BASE1 = 6'd5;
  localparam logic [5:0] INDEX_BASE2 = 6'd6;
  localparam logic [5:0] INDEX_BASE3 = 6'd7;
  localparam logic [5:0] INDEX_T_LO = 6'd8;
  localparam logic [5:0] INDEX_OVL_K = 6'd9;
  localparam logic [5:0] INDEX_STEP = 6'd10;
  localparam logic [5:0] INDEX_APPLY = 6'd11;
  localparam logic [5:0] INDEX_STATUS = 6'd12;
  localparam logic [5:0] INDEX_LANES = 6'd13;

  function automatic kind_t transfer_kind(
    input logic [16:0] addr,
    input logic        write,
    input logic [2:0]  size
  );
    kind_t kind;
    if (size != 3'd2 || addr[1:0] != 2'd0)
      kind = KIND_ERROR;
    else if (addr[16]) begin
      if (int'(addr[15:12]) >= LANES)
        kind = KIND_ERROR;
      else if (!write)
        kind = KIND_TABLE_READ;
      else if (addr[3:2] == 2'd3)
        kind = KIND_COMMIT;
      else
        kind = KIND_STAGE;
    end
    else if (addr[15:8] != 8'd0 || addr[7:2] > INDEX_LANES)
      kind = KIND_ERROR;
    else if (!write)
      kind = KIND_READ;
    else if (addr[7:2] == INDEX_OVL_K)
      kind = KIND_OVL_K;
    else if (addr[7:2] == INDEX_APPLY)
      kind = KIND_APPLY;
    else if (addr[7:2] > INDEX_APPLY)
      kind = KIND_ERROR;
    else
      kind = KIND_PARAM;
    return kind;
  endfunction

  logic fabric_echo_seen;
  logic core_busy_seen;
  logic table_ack_seen;
  logic apply_taken_seen;
  logic apply_ack_seen;
  logic slave_held;
  logic clear;
  logic table_settled;
  logic apply_settled;
  logic taken_settled;
  logic core_down;

  logic phase_valid;
  kind_t phase_kind;
  logic [15:2] phase_addr;
  logic [5:0] phase_index;

  serve_t serve;
  serve_t serve_next;
  logic ready_next;
  logic resp_next;
  kind_t bus_kind;
  kind_t start_kind;
  logic start;
  logic start_refused;
  logic start_quick;
  logic finish;
  logic issue;
  logic table_answer;
  logic apply_issue;
  logic apply_pending_next;
  logic [31:0] register_value;
  logic [95:0] staging;
  logic [31:0] request_high;

  // synchronisers
  sync_2ff u_sync_core_reset (
    .clk(hclk),
    .d(core_in_reset),
    .q(core_reset_seen)
  );

  sync_2ff u_sync_fabric_echo (
    .clk(hclk),
    .d(fabric_reset_echo),
    .q(fabric_echo_seen)
  );

  sync_2ff u_sync_core_busy (
    .clk(hclk),
    .d(core_busy),
    .q(core_busy_seen)
  );

  sync_2ff u_sync_table_ack (
    .clk(hclk),
    .d(table_ack),
    .q(table_ack_seen)
  );

  sync_2ff u_sync_apply_taken (
    .clk(hclk),
    .d(apply_taken),
    .q(apply_taken_seen)
  );

  sync_2ff u_sync_apply_ack (
    .clk(hclk),
    .d(apply_ack),
    .q(apply_ack_seen)
  );

  // fabric in reset, stretched until the core side has returned it
  always_ff @(posedge hclk) begin
    if (fabric_reset)
      fabric_in_reset <= 1'b1;
    else if (fabric_echo_seen)
      fabric_in_reset <= 1'b0;
  end

  // The handshake state and the data that the core side reads are cleared only
  // once the core side is known to be held, so it never reads them while they change.
  assign slave_held = fabric_reset | fabric_in_reset | fabric_echo_seen;
  assign clear = fabric_echo_seen | core_reset_seen;

  // handshake ends clear again after a core reset; the taken pair stands apart only while an
  // APPLY waits for the core, when no other transfer can read core_down
  assign table_settled = table_live | (table_ack_seen == table_req);
  assign apply_settled = apply_pending | (apply_ack_seen == apply_req);
  assign taken_settled = apply_taken_seen == apply_req;
  assign core_down = core_reset_seen | ~table_settled | ~apply_settled | ~taken_settled;

  // address phase, recorded even while the slave is held
  always_ff @(posedge hclk) begin
    if (hready)
      phase_valid <= hsel & htrans[1];
  end

  assign bus_kind = transfer_kind(haddr, hwrite, hsize);

  always_ff @(posedge hclk) begin
    if (hready & hsel & htrans[1]) begin
      phase_kind <= bus_kind;
      phase_addr <= haddr[15:2];
    end
  end

  assign phase_index = phase_addr[7:2];

  // a transfer starts at its address phase, or later if it was recorded while held
  always_comb begin
    if (hready)
      start_kind = bus_kind;
    else
      start_kind = phase_kind;
  end

  always_comb begin
    case (start_kind)
      KIND_ERROR:
        start_refused = 1'b1;
      KIND_PARAM, KIND_OVL_K:
        start_refused = apply_pending_next;
      KIND_APPLY:
        start_refused = apply_pending_next | core_down;
      KIND_STAGE, KIND_COMMIT, KIND_TABLE_READ:
        start_refused = core_down;
      default:
        start_refused = 1'b0;
    endcase
  end

  // An APPLY waits, like a table access, until the core has taken the request, and answers
  // ERROR if the fabric side sees a core reset first: a core in reset takes nothing, and the
  // fabric side learns of the reset only some cycles after it starts.
  assign start_quick = (start_kind == KIND_PARAM) | (start_kind == KIND_STAGE);

  // response
  always_comb begin
    ready_next = 1'b1;
    resp_next = 1'b0;
    serve_next = SERVE_IDLE;
    start = 1'b0;
    if (hready) begin
      if (hsel & htrans[1]) begin
        if (slave_held)
          ready_next = 1'b0;
        else
          start = 1'b1;
      end
    end
    else if (phase_valid) begin
      ready_next = hreadyout;
      resp_next = hresp;
      if (~slave_held) begin
        case (serve)
          SERVE_IDLE:
            start = ~hreadyout;
          SERVE_WORK:
            case (phase_kind)
              KIND_READ:
                ready_next = 1'b1;
              KIND_OVL_K:
                if (hwdata[3:0] >= 4'd14) begin
                  resp_next = 1'b1;
                  serve_next = SERVE_ERROR;
                end
                else
                  ready_next = 1'b1;
              default:
                if (core_down) begin
                  resp_next = 1'b1;
                  serve_next = SERVE_ERROR;
                end
                else
                  serve_next = SERVE_TABLE;
            endcase
          SERVE_TABLE:
            if (core_reset_seen) begin
              resp_next = 1'b1;
              serve_next = SERVE_ERROR;
            end
            else if (phase_kind == KIND_APPLY) begin
              if (apply_taken_seen == apply_req)
                ready_next = 1'b1;
              else
                serve_next = SERVE_TABLE;
            end
            else if (table_ack_seen == table_req) begin
              if (response_error) begin
                resp_next = 1'b1;
                serve_next = SERVE_ERROR;
              end
              else
                ready_next = 1'b1;
            end
            else
              serve_next = SERVE_TABLE;
          default:
            ready_next = 1'b1;
        endcase
      end
    end
    if (start) begin
      if (start_refused) begin
        ready_next = 1'b0;
        resp_next = 1'b1;
        serve_next = SERVE_ERROR;
      end
      else if (start_quick) begin
        ready_next = 1'b1;
        resp_next = 1'b0;
      end
      else begin
        ready_next = 1'b0;
        resp_next = 1'b0;
        serve_next = SERVE_WORK;
      end
    end
  end

  always_ff @(posedge hclk) begin
    hreadyout <= ready_next;
    hresp <= resp_next;
  end

  always_ff @(posedge hclk) begin
    if (slave_held)
      serve <= SERVE_IDLE;
    else
      serve <= serve_next;
  end

  // data phase steps
  assign finish = hready & phase_valid & hreadyout & ~hresp & ~slave_held;
  assign issue = ~hready & phase_valid & ~slave_held & (serve == SERVE_WORK) & ~core_down
               & ((phase_kind == KIND_COMMIT) | (phase_kind == KIND_TABLE_READ));
  assign table_answer = ~hready & phase_valid & ~slave_held & (serve == SERVE_TABLE) & ~core_reset_seen
                      & (phase_kind != KIND_APPLY) & (table_ack_seen == table_req);
  assign apply_issue = ~hready & phase_valid & ~slave_held & (serve == SERVE_WORK) & ~core_down
                     & (phase_kind == KIND_APPLY);

  // read data
  always_comb begin
    register_value = '0;
    case (phase_index)
      INDEX_CTRL:
        register_value[0] = adapt_en;
      INDEX_BP1:
        register_value[11:0] = bp1;
      INDEX_BP2:
        register_value[11:0] = bp2;
      INDEX_BP3:
        register_value[11:0] = bp3;
      INDEX_BASE0:
        register_value[13:0] = base0;
      INDEX_BASE1:
        register_value[13:0] = base1;
      INDEX_BASE2:
        register_value[13:0] = base2;
      INDEX_BASE3:
        register_value[13:0] = base3;
      INDEX_T_LO:
        register_value[13:0] = t_lo;
      INDEX_OVL_K:
        register_value[3:0] = ovl_k;
      INDEX_STEP:
        register_value[7:0] = step;
      INDEX_STATUS:
        register_value[2:0] = {core_down, core_busy_seen, apply_pending};
      INDEX_LANES:
        register_value[7:0] = 8'(LANES);
      default:
        register_value = '0;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (slave_held)
      hrdata <= '0;
    else if (~hready & phase_valid & (serve == SERVE_WORK) & (phase_kind == KIND_READ))
      hrdata <= register_value;
    else if (table_answer)
      hrdata <= response_data;
  end

  // parameter registers and staging
  always_ff @(posedge hclk) begin
    if (fabric_echo_seen) begin
      adapt_en <= 1'b0;
      bp1 <= '0;
      bp2 <= '0;
      bp3 <= '0;
      base0 <= '0;
      base1 <= '0;
      base2 <= '0;
      base3 <= '0;
      t_lo <= '0;
      ovl_k <= '0;
      step <= '0;
      staging <= '0;
    end
    else if (finish) begin
      if ((phase_kind == KIND_PARAM) | (phase_kind == KIND_OVL_K)) begin
        case (phase_index)
          INDEX_CTRL:
            adapt_en <= hwdata[0];
          INDEX_BP1:
            bp1 <= hwdata[11:0];
          INDEX_BP2:
            bp2 <= hwdata[11:0];
          INDEX_BP3:
            bp3 <= hwdata[11:0];
          INDEX_BASE0:
            base0 <= hwdata[13:0];
          INDEX_BASE1:
            base1 <= hwdata[13:0];
          INDEX_BASE2:
            base2 <= hwdata[13:0];
          INDEX_BASE3:
            base3 <= hwdata[13:0];
          INDEX_T_LO:
            t_lo <= hwdata[13:0];
          INDEX_OVL_K:
            ovl_k <= hwdata[3:0];
          INDEX_STEP:
            step <= hwdata[7:0];
          default: ;
        endcase
      end
      if (phase_kind == KIND_STAGE) begin
        case (phase_addr[3:2])
          2'd0:
            staging[31:0] <= hwdata;
          2'd1:
            staging[63:32] <= hwdata;
          default:
            staging[95:64] <= hwdata;
        endcase
      end
    end
  end

  // table request
  always_ff @(posedge hclk) begin
    if (issue) begin
      request_lane <= phase_addr[15:12];
      request_word <= phase_addr[11:4];
      request_part <= phase_addr[3:2];
      request_write <= phase_kind == KIND_COMMIT;
      request_high <= hwdata;
    end
  end

  assign request_wdata = {request_high, staging};

  always_ff @(posedge hclk) begin
    if (clear) begin
      table_req <= 1'b0;
      table_live <= 1'b0;
    end
    else if (issue) begin
      table_req <= ~table_req;
      table_live <= 1'b1;
    end
    else if (table_ack_seen == table_req)
      table_live <= 1'b0;
  end

  // apply request
  always_comb begin
    if (clear)
      apply_pending_next = 1'b0;
    else if (apply_issue)
      apply_pending_next = 1'b1;
    else if (apply_ack_seen == apply_req)
      apply_pending_next = 1'b0;
    else
      apply_pending_next = apply_pending;
  end

  always_ff @(posedge hclk) begin
    apply_pending <= apply_pending_next;
  end

  always_ff @(posedge hclk) begin
    if (clear)
      apply_req <= 1'b0;
    else if (apply_issue)
      apply_req <= ~apply_req;
  end

endmodule
