`timescale 1ns/1ps

module hdr_stitch_tb;

  localparam int LANES = 8;
  localparam int SCAN_CHAINS = 16;
  localparam int BEATS = 512;
  localparam int WORDS = 256;
  localparam int COL_BITS = 24 * LANES;
  localparam int PIX_BITS = 20 * LANES;
  localparam int LATENCY = 13;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam int HOLD_CYCLES = 8;
  localparam int TIMEOUT_CYCLES = 512;
  localparam int ERROR_LIMIT = 10;
  localparam int CASE_BEATS = 8 * BEATS;
  localparam int SLOTS = 1 << 15;
  localparam real HCLK_PERIOD = 4.0;
  localparam real WATCHDOG_NS = 500_000.0;

  // register map
  localparam logic [16:0] CTRL = 17'h00;
  localparam logic [16:0] BP1 = 17'h04;
  localparam logic [16:0] BP2 = 17'h08;
  localparam logic [16:0] T_LO = 17'h20;
  localparam logic [16:0] OVL_K = 17'h24;
  localparam logic [16:0] STEP = 17'h28;
  localparam logic [16:0] APPLY = 17'h2C;
  localparam logic [16:0] STATUS = 17'h30;
  localparam logic [16:0] LANES_REG = 17'h34;
  localparam logic [16:0] TABLE = 17'h1_0000;
  localparam int PARAM_REGS = 11;

  localparam int PENDING = 0;
  localparam int IN_RESET = 2;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;

  localparam int EXPECT_ANY = 0;
  localparam int EXPECT_OKAY = 1;
  localparam int EXPECT_ERROR = 2;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  typedef struct packed {
    logic adapt_en;
    logic [11:0] bp1;
    logic [11:0] bp2;
    logic [11:0] bp3;
    logic [13:0] base0;
    logic [13:0] base1;
    logic [13:0] base2;
    logic [13:0] base3;
    logic [13:0] t_lo;
    logic [3:0] k;
    logic [7:0] step;
  } params_t;

  typedef struct {
    logic [16:0] addr;
    logic write;
    logic [2:0] size;
    logic [1:0] trans;
    logic [31:0] wdata;
    int id;
    int expect_resp;
    bit check;
    bit held;
  } transfer_t;

  typedef struct {
    logic [PIX_BITS-1:0] pixels;
    logic [PIX_BITS-1:0] alternative;
    logic [LANES-1:0] alt_lanes;
    int beat;
    longint serial;
    longint accept_cycle;
    longint accept_unfrozen;
    int case_index;
  } expect_t;

  typedef struct {
    logic [COL_BITS-1:0] data;
    int case_index;
  } beat_t;

  typedef struct {
    int lane;
    int word;
    logic [127:0] value;
    longint landing;
  } change_t;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic col_valid = 1'b0;
  logic [COL_BITS-1:0] col_data = '0;
  wire col_ready;
  wire pix_valid;
  wire [PIX_BITS-1:0] pix_data;
  logic pix_ready = 1'b0;
  logic hsel = 1'b0;
  logic [16:0] haddr = '0;
  logic [1:0] htrans = IDLE;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  wire hready;
  logic [31:0] hwdata = '0;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  hdr_stitch dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .col_valid(col_valid),
    .col_data(col_data),
    .col_ready(col_ready),
    .pix_valid(pix_valid),
    .pix_data(pix_data),
    .pix_ready(pix_ready),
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test_name = "workload";
  int seed = 1;
  bit seeded = 1'b0;
  real clk_period = 0.889;
  real hclk_offset = 1.3;
  int errors = 0;
  bit finished = 1'b0;
  bit started = 1'b0;
  longint cycle = 0;
  realtime hold_until = 0;
  realtime fabric_rise_time = 0;
  realtime core_fall_time = 0;

  // pseudo-random numbers, independent of $urandom
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic logic [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  // reporting
  function automatic void note(input string text);
    if (!finished)
      $display("%10.3f ns  %s", $realtime, text);
  endfunction

  function automatic void stop_run();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void report_error(input string text);
    if (finished)
      return;
    errors++;
    $display("%10.3f ns  ERROR %s", $realtime, text);
    if (errors >= ERROR_LIMIT) begin
      $display("%10.3f ns  stopping after %0d errors", $realtime, errors);
      stop_run();
    end
  endfunction

  function automatic string pick(input bit condition, input string yes, input string no);
    return condition ? yes : no;
  endfunction

  function automatic void figure(input string name, input longint value);
    if (!finished)
      $display("FIGURE %s %0d", name, value);
  endfunction

  // reference: column function and adaptation
  function automatic longint saturate(input longint value, input int bits);
    longint top;
    top = (longint'(1) << bits) - 1;
    if (value < 0)
      return 0;
    if (value > top)
      return top;
    return value;
  endfunction

  function automatic longint curve(input longint x, input logic [63:0] entry, input params_t p);
    int s;
    longint breakpoint;
    longint base;
    longint slope;
    if (x >= longint'(p.bp3))
      s = 3;
    else if (x >= longint'(p.bp2))
      s = 2;
    else if (x >= longint'(p.bp1))
      s = 1;
    else
      s = 0;
    case (s)
      0: begin breakpoint = 0; base = longint'(p.base0); end
      1: begin breakpoint = longint'(p.bp1); base = longint'(p.base1); end
      2: begin breakpoint = longint'(p.bp2); base = longint'(p.base2); end
      default: begin breakpoint = longint'(p.bp3); base = longint'(p.base3); end
    endcase
    slope = 128 + longint'($signed(entry[18 + 8 * s +: 8]));
    return saturate(base + (((x - breakpoint) * slope + 64) >>> 7), 14);
  endfunction

  function automatic void column(input logic [11:0] h, input logic [11:0] g, input logic [63:0] entry,
                                 input params_t p, output logic [19:0] pixel, output logic [63:0] adapted,
                                 output bit overlap);
    longint xh;
    longint xl;
    longint yh;
    longint yl;
    longint ratio;
    longint lo;
    longint t_lo;
    longint top;
    longint w;
    longint diff;
    longint rounding;
    longint result;
    xh = longint'(h) - longint'(entry[8:0]);
    xl = longint'(g) - longint'(entry[17:9]);
    if (xh < 0)
      xh = 0;
    if (xl < 0)
      xl = 0;
    yh = curve(xh, entry, p);
    yl = curve(xl, entry, p);
    ratio = longint'(entry[63:50]);
    lo = saturate((yl * ratio + 512) >>> 10, 18);
    t_lo = longint'(p.t_lo);
    top = t_lo + (longint'(1) << p.k);
    adapted = entry;
    overlap = 1'b0;
    if (yh < t_lo) begin
      result = yh;
    end else if (yh >= top) begin
      result = lo;
    end else begin
      overlap = 1'b1;
      w = yh - t_lo;
      diff = lo - yh;
      rounding = (p.k == 0) ? 0 : (longint'(1) << (p.k - 1));
      result = saturate(yh + ((w * diff + rounding) >>> p.k), 20);
      if (p.adapt_en) begin
        if (lo > yh)
          ratio = saturate(ratio - longint'(p.step), 14);
        else if (lo < yh)
          ratio = saturate(ratio + longint'(p.step), 14);
        adapted[63:50] = ratio[13:0];
      end
    end
    pixel = result[19:0];
  endfunction

  // parameter registers
  function automatic logic [31:0] register_mask(input int index);
    case (index)
      0: return 32'h1;
      1, 2, 3: return 32'hFFF;
      9: return 32'hF;
      10: return 32'hFF;
      default: return 32'h3FFF;
    endcase
  endfunction

  function automatic logic [31:0] param_field(input params_t p, input int index);
    case (index)
      0: return 32'(p.adapt_en);
      1: return 32'(p.bp1);
      2: return 32'(p.bp2);
      3: return 32'(p.bp3);
      4: return 32'(p.base0);
      5: return 32'(p.base1);
      6: return 32'(p.base2);
      7: return 32'(p.base3);
      8: return 32'(p.t_lo);
      9: return 32'(p.k);
      default: return 32'(p.step);
    endcase
  endfunction

  logic [31:0] staged [PARAM_REGS];
  logic [31:0] staging [3];

  function automatic params_t staged_params();
    params_t p;
    p.adapt_en = staged[0][0];
    p.bp1 = staged[1][11:0];
    p.bp2 = staged[2][11:0];
    p.bp3 = staged[3][11:0];
    p.base0 = staged[4][13:0];
    p.base1 = staged[5][13:0];
    p.base2 = staged[6][13:0];
    p.base3 = staged[7][13:0];
    p.t_lo = staged[8][13:0];
    p.k = staged[9][3:0];
    p.step = staged[10][7:0];
    return p;
  endfunction

  function automatic void fabric_model_reset();
    for (int i = 0; i < PARAM_REGS; i++)
      staged[i] = '0;
    for (int i = 0; i < 3; i++)
      staging[i] = '0;
  endfunction

  function automatic logic [16:0] table_address(input int lane, input int word, input int part);
    return TABLE + 17'(lane * 'h1000) + 17'(word * 'h10) + 17'(part * 4);
  endfunction

  // OVL_K checks its data before answering, so its writes take one more cycle, except an ERROR that needs no data.
  // An APPLY waits until the core has taken the request: OKAY after 4 wait states at the rated clocks, or ERROR,
  // at once when refused or after waiting when the fabric side sees a core reset first.
  function automatic bit register_waits_ok(input logic [16:0] addr, input bit write, input bit error, input int waits);
    if (write && addr == OVL_K)
      return error ? (waits == 1 || waits == 2) : waits == 1;
    if (write && addr == APPLY)
      return error ? waits >= 1 : waits == 4;
    return waits == ((write && !error) ? 0 : 1);
  endfunction

  // responses that follow from the address map alone, with no apply pending and the datapath idle
  function automatic int static_expect(input logic [16:0] addr, input bit write, input logic [2:0] size,
                                       input logic [31:0] wdata);
    if (size != 3'd2 || addr[1:0] != 2'b00)
      return EXPECT_ERROR;
    if (addr[16])
      return (int'(addr[15:12]) >= LANES) ? EXPECT_ERROR : EXPECT_OKAY;
    if (addr > LANES_REG)
      return EXPECT_ERROR;
    if (write && (addr == STATUS || addr == LANES_REG))
      return EXPECT_ERROR;
    if (write && addr == OVL_K && wdata[3:0] >= 4'd14)
      return EXPECT_ERROR;
    return EXPECT_OKAY;
  endfunction

  // table model
  logic [127:0] shadow [LANES][WORDS];
  logic [127:0] prior [LANES][WORDS];
  logic [127:0] ambiguous_old [LANES][WORDS];
  bit ambiguous [LANES][WORDS];
  int ambiguous_lane [$];
  int ambiguous_word [$];
  change_t changes [$];
  params_t core_params = '0;

  function automatic void mark_ambiguous(input int lane, input int word, input logic [127:0] other);
    if (other == shadow[lane][word])
      return;
    if (ambiguous[lane][word] && ambiguous_old[lane][word] != other)
      report_error($sformatf("bench: lane %0d word %0d has a third candidate", lane, word));
    if (!ambiguous[lane][word]) begin
      ambiguous_lane.push_back(lane);
      ambiguous_word.push_back(word);
    end
    ambiguous[lane][word] = 1'b1;
    ambiguous_old[lane][word] = other;
  endfunction

  function automatic void settle_word(input int lane, input int word, input logic [127:0] value);
    shadow[lane][word] = value;
    ambiguous[lane][word] = 1'b0;
    for (int i = changes.size() - 1; i >= 0; i--)
      if (changes[i].lane == lane && changes[i].word == word)
        changes.delete(i);
  endfunction

  // column and pixel buses
  beat_t beat_queue [$];
  beat_t current_beat;
  bit drop_current = 1'b0;
  int flushed_words [$];
  expect_t expected [$];
  int bubble_percent = 0;
  bit col_hold = 1'b0;
  int ready_mode = READY_HIGH;
  int stall_percent = 0;
  int stall_max = 4;
  int stall_left = 0;
  int row_beat = 0;
  longint accept_serial = 0;
  longint taken_serial = -1;
  longint unfrozen = 0;
  bit ready_1 = 1'b0;
  bit ready_2 = 1'b0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_was_low = 1'b0;
  realtime row_start_time = 0;
  longint beats_accepted = 0;
  longint pixels_taken = 0;
  longint pixels_dropped = 0;
  longint max_latency = 0;
  longint max_row_cycles = 0;
  longint row_first_cycle = 0;
  int stall_edges = 0;

  // case files
  logic [31:0] case_params [PARAM_REGS];
  logic [31:0] case_rows [1];
  logic [127:0] case_table_init [LANES * WORDS];
  logic [127:0] case_table_final [LANES * WORDS];
  logic [COL_BITS-1:0] case_columns [CASE_BEATS];
  logic [PIX_BITS-1:0] case_pixels [CASE_BEATS];
  int case_row_count = 0;
  string case_name = "";

  // alternative outcome of one word (table write racing a row) or of the whole set (apply racing a row)
  bit alt_active = 1'b0;
  int alt_lane = 0;
  logic [127:0] alt_word = '0;
  bit alt_params_active = 1'b0;
  params_t alt_params = '0;
  int alt_vote = 0;

  function automatic void accept_beat(input beat_t b);
    expect_t e;
    int n;
    logic [11:0] h;
    logic [11:0] g;
    logic [127:0] word;
    logic [127:0] next;
    logic [63:0] entry;
    logic [63:0] adapted;
    logic [19:0] pixel;
    bit overlap;
    n = row_beat / 2;
    e.beat = row_beat;
    e.serial = accept_serial;
    e.accept_cycle = cycle;
    e.accept_unfrozen = unfrozen;
    e.case_index = b.case_index;
    e.alt_lanes = '0;
    e.alternative = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      h = b.data[24 * lane +: 12];
      g = b.data[24 * lane + 12 +: 12];
      word = shadow[lane][n];
      if (row_beat % 2 == 0)
        prior[lane][n] = word;
      entry = (row_beat % 2 == 1) ? word[127:64] : word[63:0];
      column(h, g, entry, core_params, pixel, adapted, overlap);
      e.pixels[20 * lane +: 20] = pixel;
      if (core_params.adapt_en && overlap) begin
        next = word;
        if (row_beat % 2 == 1)
          next[127:64] = adapted;
        else
          next[63:0] = adapted;
        if (next != word) begin
          changes.push_back('{lane, n, word, accept_serial + ((row_beat % 2 == 1) ? 0 : 1)});
          shadow[lane][n] = next;
        end
      end
      if (alt_params_active) begin
        column(h, g, entry, alt_params, pixel, adapted, overlap);
        e.alternative[20 * lane +: 20] = pixel;
        e.alt_lanes[lane] = 1'b1;
      end
      if (alt_active && lane == alt_lane && n == 0) begin
        entry = (row_beat % 2 == 1) ? alt_word[127:64] : alt_word[63:0];
        column(h, g, entry, core_params, pixel, adapted, overlap);
        e.alternative[20 * lane +: 20] = pixel;
        e.alt_lanes[lane] = 1'b1;
        if (core_params.adapt_en && overlap) begin
          if (row_beat % 2 == 1)
            alt_word[127:64] = adapted;
          else
            alt_word[63:0] = adapted;
        end
      end
    end
    if (row_beat == 0)
      row_start_time = $realtime;
    expected.push_back(e);
    accept_serial++;
    beats_accepted++;
    row_beat = (row_beat + 1) % BEATS;
  endfunction

  function automatic void take_pixel(input logic [PIX_BITS-1:0] data, input longint unfrozen_before);
    expect_t e;
    logic [19:0] got;
    logic [19:0] want;
    logic [19:0] other;
    if (expected.size() == 0) begin
      report_error($sformatf("pixel beat %0h with no column beat in flight", data));
      return;
    end
    e = expected.pop_front();
    taken_serial = e.serial;
    pixels_taken++;
    for (int lane = 0; lane < LANES; lane++) begin
      got = data[20 * lane +: 20];
      want = e.pixels[20 * lane +: 20];
      other = e.alternative[20 * lane +: 20];
      if (e.alt_lanes[lane]) begin
        if (got == want && got == other)
          ;
        else if (got == want)
          alt_vote |= 1;
        else if (got == other)
          alt_vote |= 2;
        else
          report_error($sformatf("beat %0d lane %0d: pixel %05h, expected %05h with the old word or %05h with the new",
                                 e.beat, lane, got, want, other));
      end else if (got != want) begin
        report_error($sformatf("beat %0d lane %0d: pixel %05h, expected %05h (serial %0d)",
                               e.beat, lane, got, want, e.serial));
      end
    end
    if (e.case_index >= 0 && data != case_pixels[e.case_index])
      report_error($sformatf("beat %0d: pixels %h differ from case %s line %0d %h",
                             e.beat, data, case_name, e.case_index, case_pixels[e.case_index]));
    if (unfrozen_before - e.accept_unfrozen != LATENCY - 1)
      report_error($sformatf("beat %0d taken after %0d running cycles, expected %0d (accepted at cycle %0d)",
                             e.beat, unfrozen_before - e.accept_unfrozen + 1, LATENCY, e.accept_cycle));
    if (cycle - e.accept_cycle > max_latency)
      max_latency = cycle - e.accept_cycle;
    if (e.beat == 0)
      row_first_cycle = cycle;
    if (e.beat == BEATS - 1 && cycle - row_first_cycle + 1 > max_row_cycles)
      max_row_cycles = cycle - row_first_cycle + 1;
    while (changes.size() > 0 && changes[0].landing < taken_serial - 4 * BEATS)
      void'(changes.pop_front());
  endfunction

  // beats whose write-back may or may not have landed become ambiguous
  function automatic void core_reset_released();
    int n;
    flushed_words.delete();
    foreach (expected[i])
      flushed_words.push_back(expected[i].beat / 2);
    if (row_beat % 2 == 1) begin
      n = row_beat / 2;
      flushed_words.push_back(n);
      for (int lane = 0; lane < LANES; lane++)
        settle_word(lane, n, prior[lane][n]);
    end
    foreach (expected[i]) begin
      if (expected[i].beat % 2 == 1) begin
        n = expected[i].beat / 2;
        for (int lane = 0; lane < LANES; lane++)
          mark_ambiguous(lane, n, prior[lane][n]);
      end
    end
    pixels_dropped += expected.size();
    expected.delete();
    row_beat = 0;
    core_params = '0;
    alt_active = 1'b0;
    alt_params_active = 1'b0;
  endfunction

  always @(posedge clk) begin : core_side
    longint unfrozen_before;
    bit accepted;
    cycle++;
    unfrozen_before = unfrozen;

    // core reset tracking
    if (!rst_n) begin
      if (!core_was_low)
        core_fall_time = $realtime;
      core_low_edges++;
      core_high_edges = 0;
      core_was_low = 1'b1;
    end else begin
      core_high_edges++;
      core_low_edges = 0;
    end
    if (core_low_edges == 6)
      started = 1'b1;

    // pixel handshake
    if (started && pix_valid)
      take_pixel(pix_data, unfrozen_before);

    // column handshake
    if (ready_1)
      unfrozen++;
    accepted = started && col_valid && col_ready;
    if (accepted)
      accept_beat(current_beat);

    // stall and reset rules
    if (started) begin
      for (int lane = 0; lane < LANES; lane++)
        if (pix_data[20 * lane + 18 +: 2] != 2'b00)
          report_error($sformatf("lane %0d: pix_data top bits %b, always 0", lane, pix_data[20 * lane + 18 +: 2]));
      if (pix_valid && !ready_2)
        report_error("pixel beat on the second edge after pix_ready was sampled low");
      if (col_ready && !ready_1)
        report_error("col_ready high on the edge after pix_ready was sampled low");
      if (core_high_edges >= 7 && col_ready != ready_1)
        report_error("col_ready does not follow pix_ready by one cycle");
      if (core_low_edges >= 6 && (col_ready || pix_valid))
        report_error("col_ready or pix_valid high while the core is in reset");
      if (!ready_1)
        stall_edges++;
    end

    // readout restarts its row with the block
    if (rst_n && core_was_low) begin
      core_was_low = 1'b0;
      if (fabric_rise_time > core_fall_time || !hresetn)
        hold_until = $realtime + HOLD_CYCLES * HCLK_PERIOD;
      if (started)
        core_reset_released();
    end

    ready_2 = ready_1;
    ready_1 = pix_ready;

    // next beat
    if (col_valid && !accepted && !drop_current) begin
      col_valid <= 1'b1;
    end else if (!col_hold && beat_queue.size() > 0 && !chance(bubble_percent)) begin
      current_beat = beat_queue.pop_front();
      col_valid <= 1'b1;
      col_data <= current_beat.data;
    end else begin
      col_valid <= 1'b0;
      col_data <= {COL_BITS / 32 {random32()}};
    end
    drop_current = 1'b0;

    // isp ready
    case (ready_mode)
      READY_HIGH: pix_ready <= 1'b1;
      READY_LOW: pix_ready <= 1'b0;
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          pix_ready <= 1'b0;
        end else if (chance(stall_percent)) begin
          stall_left = random_range(0, stall_max - 1);
          pix_ready <= 1'b0;
        end else begin
          pix_ready <= 1'b1;
        end
      end
    endcase
  end

  // ahb-lite master
  transfer_t ahb_queue [$];
  transfer_t address_phase;
  transfer_t data_phase;
  bit address_busy = 1'b0;
  bit data_busy = 1'b0;
  bit data_noise = 1'b0;
  logic data_selected = 1'b0;
  int data_waits = 0;
  bit ahb_hold = 1'b0;
  bit bus_noise = 1'b0;
  int next_id = 0;
  longint ahb_progress = 0;
  int done_state [SLOTS];
  bit done_error [SLOTS];
  logic [31:0] done_data [SLOTS];
  int done_waits [SLOTS];
  longint issue_taken [SLOTS];
  realtime address_time [SLOTS];
  realtime end_time [SLOTS];
  bit model_writes [SLOTS];
  int hreset_low_edges = 0;
  bit error_first = 1'b0;

  assign hready = data_selected ? hreadyout : 1'b1;

  function automatic int ahb_post(input logic [16:0] addr, input bit write, input logic [31:0] wdata,
                                  input int expect_resp, input logic [2:0] size = 3'd2,
                                  input logic [1:0] trans = NONSEQ, input bit check = 1'b1,
                                  input bit model = 1'b1);
    transfer_t t;
    int slot;
    t.addr = addr;
    t.write = write;
    t.size = size;
    t.trans = trans;
    t.wdata = wdata;
    t.id = next_id;
    t.expect_resp = expect_resp;
    t.check = check;
    t.held = 1'b0;
    next_id++;
    slot = t.id % SLOTS;
    done_state[slot] = 0;
    done_error[slot] = 1'b0;
    done_data[slot] = '0;
    issue_taken[slot] = taken_serial;
    address_time[slot] = 0;
    end_time[slot] = 0;
    model_writes[slot] = model;
    ahb_queue.push_back(t);
    return t.id;
  endfunction

  function automatic bit table_part_matches(input int lane, input int word, input int part, input logic [31:0] data,
                                            input longint since);
    if (shadow[lane][word][32 * part +: 32] == data)
      return 1'b1;
    if (ambiguous[lane][word] && ambiguous_old[lane][word][32 * part +: 32] == data)
      return 1'b1;
    foreach (changes[i])
      if (changes[i].lane == lane && changes[i].word == word && changes[i].landing > since
          && changes[i].value[32 * part +: 32] == data)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void ahb_complete(input transfer_t t, input bit error, input logic [31:0] rdata, input int waits);
    int slot;
    int lane;
    int word;
    int part;
    int index;
    logic [31:0] want;
    slot = t.id % SLOTS;
    done_state[slot] = 1;
    done_error[slot] = error;
    done_data[slot] = rdata;
    done_waits[slot] = waits;
    end_time[slot] = $realtime;
    ahb_progress++;
    if (t.trans != NONSEQ) begin
      if (error || waits != 0)
        report_error($sformatf("%s transfer at %05h: %0d wait states, %s, expected a zero-wait OKAY",
                               pick(t.trans == BUSY, "BUSY", "IDLE"), t.addr, waits, pick(error, "ERROR", "OKAY")));
      return;
    end
    if (t.expect_resp == EXPECT_OKAY && error)
      report_error($sformatf("%s %05h (size %0d, data %08h): ERROR, expected OKAY",
                             pick(t.write, "write", "read"), t.addr, t.size, t.wdata));
    if (t.expect_resp == EXPECT_ERROR && !error)
      report_error($sformatf("%s %05h (size %0d, data %08h): OKAY, expected ERROR",
                             pick(t.write, "write", "read"), t.addr, t.size, t.wdata));
    if (error && waits < 1)
      report_error($sformatf("ERROR at %05h without its first cycle", t.addr));
    if (t.held || address_time[slot] < hold_until)
      ;
    else if (!t.addr[16] && !register_waits_ok(t.addr, t.write, error, waits))
      report_error($sformatf("register %s at %05h answered %s after %0d wait states", pick(t.write, "write", "read"),
                             t.addr, pick(error, "ERROR", "OKAY"), waits));
    else if (t.addr[16] && t.write && t.addr[3:2] != 2'd3 && !error && waits != 0)
      report_error($sformatf("staging write at %05h took %0d wait states, expected 0", t.addr, waits));
    if (error)
      return;
    lane = int'(t.addr[15:12]);
    word = int'(t.addr[11:4]);
    part = int'(t.addr[3:2]);
    index = int'(t.addr[7:2]);
    if (t.write) begin
      if (!model_writes[slot])
        return;
      if (!t.addr[16] && t.addr <= STEP)
        staged[index] = t.wdata & register_mask(index);
      else if (t.addr[16] && part < 3)
        staging[part] = t.wdata;
      else if (t.addr[16] && lane < LANES)
        settle_word(lane, word, {t.wdata, staging[2], staging[1], staging[0]});
      return;
    end
    if (!t.check)
      return;
    if (t.addr[16]) begin
      if (lane < LANES && !table_part_matches(lane, word, part, rdata, issue_taken[slot]))
        report_error($sformatf("table read lane %0d word %0d part %0d: %08h, expected %08h",
                               lane, word, part, rdata, shadow[lane][word][32 * part +: 32]));
    end else if (t.addr == STATUS) begin
      if (rdata[31:3] != 0)
        report_error($sformatf("STATUS reads %08h, reserved bits set", rdata));
    end else begin
      if (t.addr <= STEP)
        want = staged[index];
      else if (t.addr == LANES_REG)
        want = 32'(LANES);
      else
        want = '0;
      if (rdata != want)
        report_error($sformatf("register %02h reads %08h, expected %08h", t.addr, rdata, want));
    end
  endfunction

  function automatic void ahb_drop_all();
    if (data_busy)
      done_state[data_phase.id % SLOTS] = 2;
    if (address_busy)
      done_state[address_phase.id % SLOTS] = 2;
    foreach (ahb_queue[i])
      done_state[ahb_queue[i].id % SLOTS] = 2;
    ahb_queue.delete();
    data_busy = 1'b0;
    data_noise = 1'b0;
    address_busy = 1'b0;
  endfunction

  always @(posedge hclk) begin : bus
    if (!hresetn) begin
      ahb_drop_all();
      data_selected <= 1'b0;
      hsel <= 1'b0;
      htrans <= IDLE;
    end else if (hready) begin
      if (data_busy)
        ahb_complete(data_phase, hresp, hrdata, data_waits);
      else if (data_noise && (hresp || data_waits != 0))
        report_error("IDLE or BUSY transfer did not get a zero-wait OKAY");
      data_busy = address_busy;
      data_noise = !address_busy && hsel;
      data_phase = address_phase;
      data_waits = 0;
      data_selected <= hsel;
      if (address_busy) begin
        address_time[address_phase.id % SLOTS] = $realtime;
        hwdata <= address_phase.write ? address_phase.wdata : random32();
      end else begin
        hwdata <= random32();
      end
      address_busy = 1'b0;
      if (!ahb_hold && ahb_queue.size() > 0) begin
        address_phase = ahb_queue.pop_front();
        address_busy = 1'b1;
        hsel <= 1'b1;
        haddr <= address_phase.addr;
        htrans <= address_phase.trans;
        hwrite <= address_phase.write;
        hsize <= address_phase.size;
      end else begin
        hsel <= bus_noise && chance(30);
        haddr <= 17'(random32());
        htrans <= chance(50) ? IDLE : BUSY;
        hwrite <= random32() % 2 == 1;
        hsize <= 3'(random32());
      end
    end else begin
      data_waits++;
    end
  end

  // ahb-lite response rules
  always @(posedge hclk) begin : bus_rules

    // the slave may hold a transfer until the core side has returned the fabric reset
    if (hresetn && hreset_low_edges > 0) begin
      fabric_rise_time = $realtime;
      hold_until = $realtime + HOLD_CYCLES * HCLK_PERIOD;
    end
    if (!hresetn)
      hreset_low_edges++;
    else
      hreset_low_edges = 0;
    if (hreset_low_edges >= 4 && (!hreadyout || hresp || hrdata != 0))
      report_error($sformatf("fabric in reset: hreadyout %b hresp %b hrdata %08h", hreadyout, hresp, hrdata));
    if (hresetn && data_selected) begin
      if (error_first && !(hresp && hreadyout))
        report_error("ERROR response not completed on its second cycle");
      if (hresp && hreadyout && !error_first)
        report_error("ERROR response with hreadyout high on its first cycle");
      error_first = hresp && !hreadyout;
    end else begin
      error_first = 1'b0;
    end
  end

  // bench tasks
  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic after_clk();
    @(posedge clk);
    #0.05;
  endtask

  task automatic after_hclk();
    @(posedge hclk);
    #0.05;
  endtask

  task automatic ahb_wait(input int id);
    longint progress;
    int quiet;
    progress = ahb_progress;
    quiet = 0;
    while (done_state[id % SLOTS] == 0 && !finished) begin
      @(posedge hclk);
      if (ahb_progress != progress) begin
        progress = ahb_progress;
        quiet = 0;
      end else begin
        quiet++;
      end
      if (quiet > 2000) begin
        report_error($sformatf("AHB transfer %0d got no response in %0d hclk cycles", id, quiet));
        ahb_drop_all();
        return;
      end
    end
  endtask

  task automatic ahb_write(input logic [16:0] addr, input logic [31:0] data, input int expect_resp = EXPECT_OKAY);
    ahb_wait(ahb_post(addr, 1'b1, data, expect_resp));
  endtask

  task automatic ahb_read(input logic [16:0] addr, output logic [31:0] data, output bit error,
                          input int expect_resp = EXPECT_OKAY, input bit check = 1'b1);
    int id;
    id = ahb_post(addr, 1'b0, '0, expect_resp, 3'd2, NONSEQ, check);
    ahb_wait(id);
    data = done_data[id % SLOTS];
    error = done_error[id % SLOTS] || done_state[id % SLOTS] != 1;
  endtask

  task automatic read_status(output logic [31:0] status);
    bit error;
    ahb_read(STATUS, status, error);
  endtask

  task automatic check_status(input logic [31:0] want, input string where);
    logic [31:0] status;
    read_status(status);
    if (status != want)
      report_error($sformatf("%s: STATUS %03b, expected %03b", where, status[2:0], want[2:0]));
  endtask

  task automatic wait_status(input int position, input bit value, input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    read_status(status);
    while (status[position] != value && !finished) begin
      polls++;
      if (polls > 400) begin
        report_error($sformatf("STATUS bit %0d stayed %b: %s", position, !value, what));
        return;
      end
      read_status(status);
    end
  endtask

  task automatic write_word(input int lane, input int word, input logic [127:0] value,
                            input int expect_resp = EXPECT_OKAY);
    for (int part = 0; part < 3; part++)
      void'(ahb_post(table_address(lane, word, part), 1'b1, value[32 * part +: 32], EXPECT_OKAY));
    ahb_wait(ahb_post(table_address(lane, word, 3), 1'b1, value[127:96], expect_resp));
  endtask

  task automatic read_word(input int lane, input int word, output logic [127:0] value, output bit error,
                           input bit check = 1'b0, input int expect_resp = EXPECT_OKAY);
    int ids [4];
    for (int part = 0; part < 4; part++)
      ids[part] = ahb_post(table_address(lane, word, part), 1'b0, '0, expect_resp, 3'd2, NONSEQ, check);
    ahb_wait(ids[3]);
    error = 1'b0;
    for (int part = 0; part < 4; part++) begin
      value[32 * part +: 32] = done_data[ids[part] % SLOTS];
      error |= done_error[ids[part] % SLOTS] || done_state[ids[part] % SLOTS] != 1;
    end
  endtask

  task automatic write_params(input params_t p, input int expect_resp = EXPECT_OKAY);
    for (int i = 0; i < PARAM_REGS; i++)
      void'(ahb_post(17'(4 * i), 1'b1, param_field(p, i), expect_resp));
    ahb_wait(next_id - 1);
  endtask

  task automatic apply_params(input params_t p);
    write_params(p);
    ahb_write(APPLY, random32());
    wait_status(PENDING, 1'b0, "apply in blanking never completed");
    core_params = staged_params();
  endtask

  task automatic load_table(input logic [127:0] image [LANES * WORDS]);
    realtime start;
    start = $realtime;
    for (int lane = 0; lane < LANES; lane++)
      for (int word = 0; word < WORDS; word++)
        for (int part = 0; part < 4; part++)
          void'(ahb_post(table_address(lane, word, part), 1'b1, image[lane * WORDS + word][32 * part +: 32],
                         EXPECT_OKAY));
    ahb_wait(next_id - 1);
    note($sformatf("table loaded in %0.0f ns", $realtime - start));
  endtask

  task automatic read_back(input int stride, input string where);
    int first;
    int count;
    first = errors;
    count = 0;
    for (int lane = 0; lane < LANES; lane++)
      for (int word = lane % stride; word < WORDS; word += stride) begin
        for (int part = 0; part < 4; part++)
          void'(ahb_post(table_address(lane, word, part), 1'b0, '0, EXPECT_OKAY));
        count++;
      end
    ahb_wait(next_id - 1);
    note($sformatf("%s: %0d words read back, %0d mismatches", where, count, errors - first));
  endtask

  // every ambiguous word is read whole and must be one of its two candidates
  task automatic resolve_words(input string where);
    logic [127:0] value;
    bit error;
    int lane;
    int word;
    int count;
    count = 0;
    while (ambiguous_lane.size() > 0) begin
      lane = ambiguous_lane.pop_front();
      word = ambiguous_word.pop_front();
      if (!ambiguous[lane][word])
        continue;
      read_word(lane, word, value, error);
      count++;
      if (error)
        report_error($sformatf("%s: read of lane %0d word %0d refused", where, lane, word));
      else if (value == shadow[lane][word] || value == ambiguous_old[lane][word])
        settle_word(lane, word, value);
      else
        report_error($sformatf("%s: lane %0d word %0d reads %h, expected %h or %h", where, lane, word, value,
                               shadow[lane][word], ambiguous_old[lane][word]));
      ambiguous[lane][word] = 1'b0;
    end
    if (count > 0)
      note($sformatf("%s: %0d words settled", where, count));
  endtask

  task automatic wait_traffic(input string where);
    int guard;
    guard = 0;
    while ((beat_queue.size() > 0 || expected.size() > 0 || col_valid) && !finished) begin
      @(posedge clk);
      guard++;
      if (guard > 20 * BEATS + 40 * (beat_queue.size() + expected.size())) begin
        report_error($sformatf("%s: traffic stuck with %0d beats queued and %0d in flight", where,
                               beat_queue.size(), expected.size()));
        beat_queue.delete();
        return;
      end
    end
    clk_cycles(4);
  endtask

  task automatic wait_beats(input longint count);
    wait_total(beats_accepted + count);
  endtask

  task automatic wait_total(input longint target);
    while (beats_accepted < target && !finished) begin
      @(posedge clk);
      if (beat_queue.size() == 0 && !col_valid && beats_accepted < target) begin
        report_error($sformatf("bench: waiting for beat %0d, but only %0d were queued", target, beats_accepted));
        return;
      end
    end
  endtask

  // stimulus
  function automatic logic [63:0] random_entry();
    logic [63:0] entry;
    int trim;
    entry[8:0] = chance(20) ? (chance(50) ? 9'd0 : 9'd511) : 9'(random_range(0, 511));
    entry[17:9] = chance(20) ? (chance(50) ? 9'd0 : 9'd511) : 9'(random_range(0, 511));
    for (int s = 0; s < 4; s++) begin
      trim = chance(70) ? random_range(-24, 24) : random_range(-128, 127);
      entry[18 + 8 * s +: 8] = 8'(trim);
    end
    entry[63:50] = chance(50) ? 14'(random_range(12000, 16383)) : 14'(random_range(0, 16383));
    return entry;
  endfunction

  logic [127:0] table_image [LANES * WORDS];

  function automatic void random_table();
    for (int i = 0; i < LANES * WORDS; i++)
      table_image[i] = {random_entry(), random_entry()};
  endfunction

  function automatic params_t random_params();
    params_t p;
    p.adapt_en = 1'b1;
    p.bp1 = 12'(random_range(600, 1300));
    p.bp2 = 12'(int'(p.bp1) + random_range(500, 1200));
    p.bp3 = 12'(int'(p.bp2) + random_range(500, 1000));
    p.base0 = 14'(random_range(0, 200));
    p.base1 = 14'(int'(p.bp1) + random_range(-100, 300));
    p.base2 = 14'(int'(p.bp2) + random_range(-100, 500));
    p.base3 = 14'(int'(p.bp3) + random_range(-100, 700));
    p.t_lo = 14'(random_range(800, 2600));
    p.k = 4'(random_range(8, 12));
    p.step = 8'(random_range(1, 80));
    return p;
  endfunction

  // every base is at least t_lo and the steepest curve stays below t_lo + W, so every column adapts
  function automatic params_t overlap_params();
    params_t p;
    p.adapt_en = 1'b1;
    p.bp1 = 12'd1024;
    p.bp2 = 12'd2048;
    p.bp3 = 12'd3072;
    p.base0 = 14'd100;
    p.base1 = 14'd1600;
    p.base2 = 14'd3100;
    p.base3 = 14'd4600;
    p.t_lo = 14'd100;
    p.k = 4'd13;
    p.step = 8'(random_range(20, 200));
    return p;
  endfunction

  // columns of lanes outside the mask stay below t_lo and never adapt
  function automatic logic [COL_BITS-1:0] random_beat(input logic [LANES-1:0] lane_mask = '1);
    logic [COL_BITS-1:0] data;
    int h;
    int g;
    for (int lane = 0; lane < LANES; lane++) begin
      h = chance(5) ? (chance(50) ? 0 : 4095) : random_range(0, 4095);
      g = chance(40) ? random_range(0, 4095) : (h / 16 + random_range(0, 400));
      if (g > 4095)
        g = 4095;
      if (!lane_mask[lane]) begin
        h = 0;
        g = 0;
      end
      data[24 * lane +: 24] = {12'(g), 12'(h)};
    end
    return data;
  endfunction

  function automatic void push_random_rows(input int rows, input logic [LANES-1:0] lane_mask = '1);
    for (int i = 0; i < rows * BEATS; i++)
      beat_queue.push_back('{random_beat(lane_mask), -1});
  endfunction

  // case files
  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    string files [6];
    folder = {"tests/cases/", name, "/"};
    files = '{"params.hex", "rows.hex", "table_init.hex", "table_final.hex", "columns.hex", "pixels.hex"};
    foreach (files[i])
      if (!file_exists({folder, files[i]})) begin
        report_error($sformatf("case file %s%s is missing", folder, files[i]));
        stop_run();
        return;
      end
    case_name = name;
    $readmemh({folder, "params.hex"}, case_params);
    $readmemh({folder, "rows.hex"}, case_rows);
    $readmemh({folder, "table_init.hex"}, case_table_init);
    $readmemh({folder, "table_final.hex"}, case_table_final);
    case_row_count = int'(case_rows[0]);
    if (case_row_count < 1 || case_row_count * BEATS > CASE_BEATS) begin
      report_error($sformatf("case %s has %0d rows", name, case_row_count));
      stop_run();
      return;
    end
    $readmemh({folder, "columns.hex"}, case_columns, 0, case_row_count * BEATS - 1);
    $readmemh({folder, "pixels.hex"}, case_pixels, 0, case_row_count * BEATS - 1);
    note($sformatf("case %s: %0d rows", name, case_row_count));
  endtask

  function automatic params_t case_params_value();
    params_t p;
    p.adapt_en = case_params[0][0];
    p.bp1 = case_params[1][11:0];
    p.bp2 = case_params[2][11:0];
    p.bp3 = case_params[3][11:0];
    p.base0 = case_params[4][13:0];
    p.base1 = case_params[5][13:0];
    p.base2 = case_params[6][13:0];
    p.base3 = case_params[7][13:0];
    p.t_lo = case_params[8][13:0];
    p.k = case_params[9][3:0];
    p.step = case_params[10][7:0];
    return p;
  endfunction

  function automatic void push_case_rows();
    for (int i = 0; i < case_row_count * BEATS; i++)
      beat_queue.push_back('{case_columns[i], i});
  endfunction

  function automatic void compare_case_table();
    int mismatches;
    mismatches = 0;
    for (int lane = 0; lane < LANES; lane++)
      for (int word = 0; word < WORDS; word++)
        if (shadow[lane][word] != case_table_final[lane * WORDS + word]) begin
          mismatches++;
          if (mismatches <= 3)
            report_error($sformatf("reference table lane %0d word %0d is %h, case %s has %h", lane, word,
                                   shadow[lane][word], case_name, case_table_final[lane * WORDS + word]));
        end
    note($sformatf("case %s: reference table after the rows %s the model's", case_name,
                   pick(mismatches == 0, "matches", "differs from")));
  endfunction

  task automatic run_case(input string name, input string where);
    load_case(name);
    load_table(case_table_init);
    apply_params(case_params_value());
    push_case_rows();
    wait_traffic(where);
    compare_case_table();
  endtask

  // resets
  task automatic core_reset(input int length = CORE_RESET_CYCLES);
    @(posedge clk);
    #0.05;
    rst_n = 1'b0;
    flush_columns();
    clk_cycles(length);
    #0.05;
    rst_n = 1'b1;
  endtask

  // the master is reset by the same pin, so the bus goes idle at once
  function automatic void fabric_assert();
    hresetn = 1'b0;
    hsel = 1'b0;
    htrans = IDLE;
    data_selected = 1'b0;
    ahb_drop_all();
    fabric_model_reset();
  endfunction

  task automatic fabric_reset(input int length = FABRIC_RESET_CYCLES);
    after_hclk();
    fabric_assert();
    hclk_cycles(length);
    #0.05;
    hresetn = 1'b1;
  endtask

  task automatic wait_core_clear(input string where);
    hclk_cycles(4);
    wait_status(IN_RESET, 1'b0, {where, ": core_in_reset never cleared"});
  endtask

  // the readout restarts its row together with the block
  function automatic void flush_columns();
    beat_queue.delete();
    drop_current = 1'b1;
  endfunction

  task automatic startup();
    fabric_model_reset();
    for (int lane = 0; lane < LANES; lane++)
      for (int word = 0; word < WORDS; word++)
        ambiguous[lane][word] = 1'b0;
    fork
      begin
        clk_cycles(CORE_RESET_CYCLES);
        #0.05;
        rst_n = 1'b1;
      end
      begin
        hclk_cycles(FABRIC_RESET_CYCLES);
        #0.05;
        hresetn = 1'b1;
      end
    join
    wait_core_clear("startup");
    check_lanes();
    check_status(0, "after reset");
  endtask

  task automatic check_lanes();
    logic [31:0] value;
    bit error;
    ahb_read(LANES_REG, value, error, EXPECT_OKAY, 1'b0);
    if (error || value != 32'(LANES)) begin
      report_error($sformatf("LANES register reads %0d, the bench is built for %0d", value, LANES));
      stop_run();
    end
  endtask

  task automatic check_registers(input string where);
    int first;
    first = errors;
    for (int i = 0; i <= 13; i++)
      if (17'(4 * i) != STATUS)
        void'(ahb_post(17'(4 * i), 1'b0, '0, EXPECT_OKAY));
    ahb_wait(next_id - 1);
    if (errors == first)
      note($sformatf("%s: registers read back as expected", where));
  endtask

  // table reads beside the traffic, each checked against the words the table held meanwhile
  task automatic read_during_traffic(input int max_gap);
    while ((beat_queue.size() > 0 || expected.size() > 0) && !finished) begin
      ahb_wait(ahb_post(table_address(random_range(0, LANES - 1), random_range(0, WORDS - 1), random_range(0, 3)),
                        1'b0, '0, EXPECT_OKAY));
      clk_cycles(random_range(0, max_gap));
    end
  endtask

  task automatic restart_rows(input params_t p, input int rows, input string where);
    resolve_words(where);
    apply_params(p);
    push_random_rows(rows);
    wait_traffic(where);
  endtask

  // tests

  task automatic test_workload();
    realtime traffic_start;
    realtime traffic_end;
    load_case("workload");
    load_table(case_table_init);
    apply_params(case_params_value());
    max_latency = 0;
    max_row_cycles = 0;
    traffic_start = $realtime;
    push_case_rows();
    wait_traffic("workload");
    traffic_end = $realtime;
    compare_case_table();
    note($sformatf("workload: %0d beats, %0d stall edges, rows take %0d cycles, latency %0d cycles",
                   beats_accepted, stall_edges, max_row_cycles, max_latency));
    figure("row_cycles", max_row_cycles);
    figure("latency_cycles", max_latency);
    figure("traffic_start_ns", longint'(traffic_start));
    figure("traffic_end_ns", longint'(traffic_end));
    read_back(8, "workload");
  endtask

  task automatic test_stalls();
    random_table();
    load_table(table_image);
    apply_params(random_params());
    ready_mode = READY_RANDOM;
    stall_percent = 15;
    stall_max = 6;
    push_random_rows(3);
    read_during_traffic(30);
    wait_traffic("stalls");
    ready_mode = READY_HIGH;
    note($sformatf("stalls: %0d beats, %0d stall edges", beats_accepted, stall_edges));
    read_back(8, "stalls");
  endtask

  task automatic test_bubbles();
    random_table();
    load_table(table_image);
    apply_params(random_params());
    bubble_percent = 30;
    push_random_rows(3);
    read_during_traffic(10);
    wait_traffic("bubbles");
    bubble_percent = 0;
    note($sformatf("bubbles: %0d beats in %0d cycles", beats_accepted, cycle));
    read_back(8, "bubbles");
  endtask

  task automatic table_errors();
    logic [16:0] unmapped [7];
    logic [31:0] value;
    logic [127:0] word;
    logic [127:0] staged_word;
    bit error;
    int first;
    first = errors;

    // sizes and alignment
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        void'(ahb_post(BP1, 1'b1, 32'h123, EXPECT_ERROR, 3'(size)));
        void'(ahb_post(BP1, 1'b0, '0, EXPECT_ERROR, 3'(size)));
        void'(ahb_post(table_address(2, 7, 3), 1'b1, 32'hDEAD_BEEF, EXPECT_ERROR, 3'(size)));
        ahb_wait(ahb_post(table_address(2, 7, 1), 1'b0, '0, EXPECT_ERROR, 3'(size)));
      end
    for (int offset = 1; offset < 4; offset++) begin
      void'(ahb_post(BP2 + 17'(offset), 1'b1, 32'h77, EXPECT_ERROR));
      void'(ahb_post(BP2 + 17'(offset), 1'b0, '0, EXPECT_ERROR));
      void'(ahb_post(table_address(1, 3, 3) + 17'(offset), 1'b1, 32'h1234, EXPECT_ERROR));
      ahb_wait(ahb_post(table_address(1, 3, 0) + 17'(offset), 1'b0, '0, EXPECT_ERROR));
    end
    ahb_read(BP1, value, error);
    ahb_read(BP2, value, error);
    read_word(2, 7, word, error, 1'b1);
    read_word(1, 3, word, error, 1'b1);

    // unmapped registers and lanes
    unmapped = '{17'h38, 17'h3C, 17'h80, 17'hFC, 17'h100, 17'h4000, 17'hFFFC};
    foreach (unmapped[i]) begin
      void'(ahb_post(unmapped[i], 1'b1, 32'hFFFF_FFFF, EXPECT_ERROR));
      ahb_wait(ahb_post(unmapped[i], 1'b0, '0, EXPECT_ERROR));
    end
    for (int lane = LANES; lane < 16; lane++) begin
      void'(ahb_post(table_address(lane, lane, 0), 1'b1, 32'hBAD0_0000, EXPECT_ERROR));
      void'(ahb_post(table_address(lane, 0, 3), 1'b1, 32'hBAD0_0003, EXPECT_ERROR));
      ahb_wait(ahb_post(table_address(lane, 255, 2), 1'b0, '0, EXPECT_ERROR));
    end
    check_registers("after refused transfers");

    // read-only registers and the overlap width
    ahb_write(STATUS, 32'h7, EXPECT_ERROR);
    ahb_write(LANES_REG, 32'h3, EXPECT_ERROR);
    ahb_write(OVL_K, 32'd5);
    ahb_write(OVL_K, 32'd14, EXPECT_ERROR);
    ahb_write(OVL_K, 32'd15, EXPECT_ERROR);
    ahb_write(OVL_K, 32'h1E, EXPECT_ERROR);
    ahb_read(OVL_K, value, error);
    ahb_write(OVL_K, 32'd13);
    ahb_write(OVL_K, 32'h30);
    ahb_read(OVL_K, value, error);
    ahb_read(APPLY, value, error);
    check_lanes();

    // reserved bits, and a read straight after a write
    for (int i = 0; i < PARAM_REGS; i++) begin
      void'(ahb_post(17'(4 * i), 1'b1, 32'hFFFF_FFF0 | 32'(i), EXPECT_OKAY));
      void'(ahb_post(17'(4 * i), 1'b0, '0, EXPECT_OKAY));
    end
    ahb_wait(next_id - 1);
    check_registers("reserved bits");
    check_status(0, "register tests");

    // staging takes parts 0 to 2 whatever lane and word they name
    staged_word = random128();
    void'(ahb_post(table_address(0, 200, 0), 1'b1, staged_word[31:0], EXPECT_OKAY));
    void'(ahb_post(table_address(5, 17, 1), 1'b1, staged_word[63:32], EXPECT_OKAY));
    void'(ahb_post(table_address(7, 255, 2), 1'b1, staged_word[95:64], EXPECT_OKAY));
    ahb_wait(next_id - 1);
    read_word(0, 200, word, error, 1'b1);
    read_word(5, 17, word, error, 1'b1);
    read_word(7, 255, word, error, 1'b1);
    ahb_write(table_address(3, 99, 3), staged_word[127:96]);
    read_word(3, 99, word, error, 1'b1);
    if (word != staged_word)
      report_error($sformatf("commit after staging from three other addresses wrote %h, expected %h", word,
                             staged_word));
    ahb_write(table_address(4, 98, 3), 32'hC0DE_0004);
    read_word(4, 98, word, error, 1'b1);
    if (word[95:0] != staged_word[95:0])
      report_error("a second commit did not reuse the staged parts");
    void'(ahb_post(table_address(6, 1, 2), 1'b1, 32'h2222_2222, EXPECT_OKAY));
    void'(ahb_post(table_address(6, 1, 0), 1'b1, 32'h0000_0000, EXPECT_OKAY));
    void'(ahb_post(table_address(6, 1, 1), 1'b1, 32'h1111_1111, EXPECT_OKAY));
    ahb_wait(ahb_post(table_address(6, 1, 3), 1'b1, 32'h3333_3333, EXPECT_OKAY));
    read_word(6, 1, word, error, 1'b1);
    ahb_write(table_address(LANES, 1, 0), 32'hFFFF_FFFF, EXPECT_ERROR);
    ahb_write(table_address(6, 2, 3), 32'h4444_4444);
    read_word(6, 2, word, error, 1'b1);
    note($sformatf("table: address map, sizes and staging, %0d errors", errors - first));
  endtask

  // random transfers whose response follows from the address map
  task automatic table_fuzz(input int count);
    logic [16:0] addr;
    logic [2:0] size;
    logic [31:0] data;
    bit write;
    int first;
    first = errors;
    for (int i = 0; i < count; i++) begin
      case (random_range(0, 3))
        0: addr = 17'(4 * random_range(0, 13));
        1: addr = 17'(random_range(0, 'h1FFFF));
        default: addr = table_address(random_range(0, LANES), random_range(0, WORDS - 1), random_range(0, 3));
      endcase
      if (chance(10))
        addr = addr | 17'(random_range(1, 3));
      if (addr == APPLY)
        addr = CTRL;
      size = chance(8) ? 3'(random_range(0, 7)) : 3'd2;
      write = chance(50);
      data = chance(20) ? 32'(random_range(0, 15)) : random32();
      if (chance(10))
        void'(ahb_post(addr, write, data, EXPECT_ANY, size, chance(50) ? IDLE : BUSY));
      void'(ahb_post(addr, write, data, static_expect(addr, write, size, data), size));
    end
    ahb_wait(next_id - 1);
    note($sformatf("table: %0d random transfers, %0d errors", count, errors - first));
  endtask

  task automatic test_table();
    logic [127:0] value;
    check_registers("reset values");

    // a full load and read-back while the isp holds pix_ready low
    ready_mode = READY_LOW;
    clk_cycles(4);
    random_table();
    load_table(table_image);
    read_back(4, "table load with pix_ready low");
    table_errors();
    bus_noise = 1'b1;
    table_fuzz(300);
    bus_noise = 1'b0;
    apply_params(random_params());

    // reads in readout gaps and during stalls, and a commit refused mid-row
    ready_mode = READY_RANDOM;
    stall_percent = 10;
    stall_max = 8;
    bubble_percent = 25;
    bus_noise = 1'b1;
    push_random_rows(2);
    fork
      read_during_traffic(6);
      begin
        wait_beats(300);
        value = random128();
        write_word(3, 40, value, EXPECT_ERROR);
        note("table: commit mid-row refused");
      end
    join
    wait_traffic("table traffic");
    bus_noise = 1'b0;
    bubble_percent = 0;
    ready_mode = READY_HIGH;
    read_back(4, "table after traffic");
  endtask

  task automatic test_apply();
    params_t set_a;
    params_t set_b;
    params_t set_c;
    logic [31:0] status;
    logic [31:0] value;
    longint first_beat;
    bit error;
    random_table();
    load_table(table_image);
    set_a = random_params();
    set_b = random_params();
    set_c = overlap_params();
    apply_params(set_a);
    check_status(0, "after an apply in blanking");

    // rows back to back: new values staged in the first stay out of all of them
    first_beat = beats_accepted;
    push_random_rows(4);
    wait_total(first_beat + 100);
    read_status(status);
    if (status[2:0] != 3'b010)
      report_error($sformatf("mid-row STATUS %03b, expected busy only", status[2:0]));
    write_params(set_b);
    ahb_write(APPLY, 32'h1);
    read_status(status);
    if (!status[PENDING])
      report_error("apply_pending low straight after APPLY during a row");
    for (int i = 0; i < PARAM_REGS; i++) begin
      ahb_write(17'(4 * i), ~param_field(set_b, i) & register_mask(i) & ((i == 9) ? 32'h7 : 32'hFFFF), EXPECT_ERROR);
      ahb_read(17'(4 * i), value, error);
    end
    ahb_write(APPLY, 32'h1, EXPECT_ERROR);
    note("apply: parameter writes and APPLY refused while pending");
    if (beats_accepted > first_beat + 3 * BEATS)
      report_error("bench: the rows ended before the pending checks were done");
    wait_total(first_beat + 3 * BEATS + 100);
    read_status(status);
    if (!status[PENDING])
      report_error("apply carried out between back-to-back rows");
    wait_traffic("apply rows");
    wait_status(PENDING, 1'b0, "apply never carried out after the rows");
    core_params = set_b;
    push_random_rows(1);
    wait_traffic("row with the new set");
    note("apply: carried out after the rows, and the next row used the new set");

    // apply during a stall
    push_random_rows(1);
    wait_beats(200);
    ready_mode = READY_LOW;
    clk_cycles(20);
    write_params(set_c);
    ahb_write(APPLY, 32'h0);
    clk_cycles(200);
    read_status(status);
    if (status[2:0] != 3'b011)
      report_error($sformatf("STATUS %03b during a stall with an apply pending, expected 011", status[2:0]));
    ready_mode = READY_HIGH;
    wait_traffic("stalled row");
    wait_status(PENDING, 1'b0, "apply never carried out after the stall");
    core_params = set_c;
    check_status(0, "after the apply");

    // staged but not applied
    write_params(set_a);
    push_random_rows(1);
    wait_traffic("row with the third set");
    note("apply: staged values stayed out of the row");
    apply_race(set_a, set_b);
    read_back(16, "apply");
  endtask

  // an apply racing the first beat of a row: the row takes one set whole
  task automatic apply_race(input params_t set_a, input params_t set_b);
    params_t next;
    int id;
    int offset;
    int lowest;
    int highest;
    int old_count;
    int new_count;
    set_a.adapt_en = 1'b0;
    set_b.adapt_en = 1'b0;
    apply_params(set_a);
    old_count = 0;
    new_count = 0;
    lowest = 1000;
    highest = -1000;
    for (int delay = -4; delay <= 30; delay++) begin
      next = (delay % 2 == 0) ? set_b : set_a;
      write_params(next);
      ahb_hold = 1'b1;
      col_hold = 1'b1;
      id = ahb_post(APPLY, 1'b1, 32'h0, EXPECT_OKAY);
      alt_params_active = 1'b1;
      alt_params = next;
      alt_vote = 0;
      push_random_rows(1);
      if (delay < 0) begin
        after_clk();
        col_hold = 1'b0;
        clk_cycles(-delay);
        after_hclk();
        ahb_hold = 1'b0;
      end else begin
        after_hclk();
        ahb_hold = 1'b0;
        clk_cycles(delay);
        after_clk();
        col_hold = 1'b0;
      end
      ahb_wait(id);
      wait_traffic("row racing an apply");
      wait_status(PENDING, 1'b0, "apply racing a row never carried out");
      alt_params_active = 1'b0;
      offset = int'((row_start_time - address_time[id % SLOTS]) / clk_period);
      if (offset < lowest)
        lowest = offset;
      if (offset > highest)
        highest = offset;
      if (alt_vote == 3)
        report_error($sformatf("row starting %0d cycles after APPLY mixed the old and new sets", offset));
      if (alt_vote == 1)
        old_count++;
      if (alt_vote == 2)
        new_count++;
      core_params = next;
    end
    note($sformatf("apply: beat 0 from %0d to %0d cycles after APPLY, %0d rows with the old set, %0d with the new",
                   lowest, highest, old_count, new_count));
    if (old_count == 0 || new_count == 0)
      report_error("apply sweep did not reach both outcomes");
  endtask

  // a commit racing the first beat of a row, swept over the cycles around it
  task automatic test_commit();
    logic [127:0] value;
    bit error;
    int id;
    int lane;
    int span;
    int offset;
    int okay_count;
    int error_count;
    int lowest;
    int highest;
    realtime latency;
    random_table();
    load_table(table_image);
    apply_params(overlap_params());

    // the commit's own latency sets the width of the sweep
    value = random128();
    write_word(0, 0, value);
    id = next_id - 1;
    latency = end_time[id % SLOTS] - address_time[id % SLOTS];
    span = int'(latency / clk_period) + 6;
    note($sformatf("commit: %0.1f ns from address phase to response, sweep over %0d cycles", latency, span + 7));

    okay_count = 0;
    error_count = 0;
    lowest = 1000;
    highest = -1000;
    for (int delay = -6; delay <= span; delay++) begin
      lane = (delay + 6) % LANES;
      value = random128();
      for (int part = 0; part < 3; part++)
        void'(ahb_post(table_address(lane, 0, part), 1'b1, value[32 * part +: 32], EXPECT_OKAY));
      ahb_wait(next_id - 1);
      ahb_hold = 1'b1;
      col_hold = 1'b1;
      id = ahb_post(table_address(lane, 0, 3), 1'b1, value[127:96], EXPECT_ANY, 3'd2, NONSEQ, 1'b1, 1'b0);
      alt_active = 1'b1;
      alt_lane = lane;
      alt_word = value;
      alt_vote = 0;
      push_random_rows(1);
      if (delay < 0) begin
        after_clk();
        col_hold = 1'b0;
        clk_cycles(-delay);
        after_hclk();
        ahb_hold = 1'b0;
      end else begin
        after_hclk();
        ahb_hold = 1'b0;
        clk_cycles(delay);
        after_clk();
        col_hold = 1'b0;
      end
      ahb_wait(id);
      wait_traffic("commit row");
      offset = int'((row_start_time - address_time[id % SLOTS]) / clk_period);
      if (offset < lowest)
        lowest = offset;
      if (offset > highest)
        highest = offset;
      if (done_error[id % SLOTS]) begin
        error_count++;
        if (alt_vote & 2)
          report_error($sformatf("commit %0d cycles before beat 0 answered ERROR, but the row used the new word",
                                 offset));
      end else begin
        okay_count++;
        if (alt_vote & 1)
          report_error($sformatf("commit %0d cycles before beat 0 answered OKAY, but the row used the old word",
                                 offset));
        settle_word(lane, 0, alt_word);
      end
      alt_active = 1'b0;
      read_word(lane, 0, value, error, 1'b1);
    end
    note($sformatf("commit: beat 0 from %0d to %0d cycles after the address phase, %0d OKAY, %0d ERROR",
                   lowest, highest, okay_count, error_count));
    if (okay_count == 0 || error_count == 0)
      report_error("commit sweep did not reach both outcomes");
    read_back(16, "commit");
  endtask

  // back-to-back rows that adapt every word leave no free cycle
  task automatic test_adapt_busy();
    params_t quiet;
    logic [127:0] value;
    realtime read_latency;
    realtime bound;
    realtime taken;
    int id;
    bit error;
    load_case("adapt_all");
    load_table(case_table_init);
    apply_params(case_params_value());

    id = ahb_post(table_address(1, 9, 1), 1'b0, '0, EXPECT_OKAY);
    ahb_wait(id);
    read_latency = end_time[id % SLOTS] - address_time[id % SLOTS];
    bound = (TIMEOUT_CYCLES + 8) * clk_period + read_latency + 2 * HCLK_PERIOD;

    push_case_rows();
    wait_beats(60);
    id = ahb_post(table_address(2, 77, 3), 1'b0, '0, EXPECT_ERROR);
    ahb_wait(id);
    taken = end_time[id % SLOTS] - address_time[id % SLOTS];
    note($sformatf("adapt_busy: mid-frame read refused after %0.1f ns, bound %0.1f ns", taken, bound));
    if (taken > bound)
      report_error($sformatf("mid-frame read took %0.1f ns, over the bound of %0.1f ns", taken, bound));
    if (taken < TIMEOUT_CYCLES * clk_period)
      report_error($sformatf("mid-frame read refused after %0.1f ns, before 512 core cycles", taken));

    value = random128();
    for (int part = 0; part < 3; part++)
      void'(ahb_post(table_address(5, 200, part), 1'b1, value[32 * part +: 32], EXPECT_OKAY));
    id = ahb_post(table_address(5, 200, 3), 1'b1, value[127:96], EXPECT_ERROR);
    ahb_wait(id);
    taken = end_time[id % SLOTS] - address_time[id % SLOTS];
    note($sformatf("adapt_busy: mid-frame commit refused after %0.1f ns", taken));
    if (taken > bound)
      report_error($sformatf("mid-frame commit took %0.1f ns, over the bound of %0.1f ns", taken, bound));

    // issued late in the frame, served after it
    wait_beats(100);
    ahb_wait(ahb_post(table_address(6, 3, 1), 1'b0, '0, EXPECT_OKAY));
    wait_traffic("adapt_busy");
    compare_case_table();
    read_word(2, 77, value, error, 1'b1);
    read_word(5, 200, value, error, 1'b1);

    // without adaptation, or below the overlap, the datapath writes nothing and a read finds a free cycle
    quiet = case_params_value();
    quiet.adapt_en = 1'b0;
    quiet_frame_read(quiet, '1, read_latency, "adaptation off");
    quiet_frame_read(random_params(), '0, read_latency, "columns below the overlap");
    read_back(8, "adapt_busy");
  endtask

  task automatic quiet_frame_read(input params_t p, input logic [LANES-1:0] lane_mask, input realtime read_latency,
                                  input string what);
    realtime taken;
    realtime longest;
    int id;
    apply_params(p);
    push_random_rows(3, lane_mask);
    wait_beats(300);
    longest = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      id = ahb_post(table_address(lane, random_range(0, WORDS - 1), random_range(0, 3)), 1'b0, '0, EXPECT_OKAY);
      ahb_wait(id);
      taken = end_time[id % SLOTS] - address_time[id % SLOTS];
      if (taken > longest)
        longest = taken;
      if (taken > read_latency + 3 * HCLK_PERIOD)
        report_error($sformatf("mid-frame read of lane %0d with %s took %0.1f ns, a read in blanking %0.1f ns", lane,
                               what, taken, read_latency));
    end
    note($sformatf("adapt_busy: mid-frame reads of every lane with %s answered within %0.1f ns", what, longest));
    if (beat_queue.size() == 0)
      report_error("bench: the frame ended before the reads");
    wait_traffic(what);
  endtask

  // one table access, with a reset asserted a given number of core cycles after its address phase
  task automatic reset_during_access(input bit core, input bit write, input int delay, input int lane,
                                     input int word);
    logic [127:0] value;
    bit error;
    int id;
    value = random128();
    if (write) begin
      for (int part = 0; part < 3; part++)
        void'(ahb_post(table_address(lane, word, part), 1'b1, value[32 * part +: 32], EXPECT_OKAY));
      ahb_wait(next_id - 1);
      id = ahb_post(table_address(lane, word, 3), 1'b1, value[127:96], EXPECT_ANY, 3'd2, NONSEQ, 1'b1, 1'b0);
    end else begin
      id = ahb_post(table_address(lane, word, random_range(0, 3)), 1'b0, '0, EXPECT_ANY);
    end
    while (address_time[id % SLOTS] == 0 && !finished)
      @(posedge clk);
    if (core) begin
      clk_cycles(delay);
      #0.05;
      rst_n = 1'b0;
      clk_cycles(CORE_RESET_CYCLES);
      #0.05;
      rst_n = 1'b1;
      ahb_wait(id);
    end else begin
      #(delay * clk_period + 0.05);
      fabric_assert();
      hclk_cycles(FABRIC_RESET_CYCLES);
      #0.05;
      hresetn = 1'b1;
    end

    // a commit cut by the reset lands whole or not at all
    if (write) begin
      if (done_state[id % SLOTS] == 1 && !done_error[id % SLOTS])
        settle_word(lane, word, value);
      else
        mark_ambiguous(lane, word, value);
    end
    if (core)
      wait_core_clear("reset during a table access");
    else
      hclk_cycles(2);

    // the next accesses see the right words
    resolve_words("after the reset");
    read_word(lane, (word + 1 + random_range(0, 100)) % WORDS, value, error, 1'b1);
    read_word(lane, word, value, error, 1'b1);
  endtask

  task automatic sweep_access(input bit core, input string where);
    int id;
    realtime latency;
    int span;
    int first;
    id = ahb_post(table_address(0, 5, 2), 1'b0, '0, EXPECT_OKAY);
    ahb_wait(id);
    latency = end_time[id % SLOTS] - address_time[id % SLOTS];
    span = int'(latency / clk_period) + 3;
    first = errors;
    for (int write = 0; write < 2; write++)
      for (int delay = 0; delay <= span; delay++)
        reset_during_access(core, write == 1, delay, delay % LANES, random_range(0, WORDS - 1));
    note($sformatf("%s: reset in each of %0d cycles of a table read and of a table write, %0d errors",
                   where, span + 1, errors - first));
  endtask

  task automatic test_reset_core();
    params_t p;
    logic [127:0] value;
    logic [31:0] status;
    bit error;
    int id;
    int apply_id;
    int lane;
    int count;
    int normal_edges;
    int test_edges;
    random_table();
    load_table(table_image);
    p = random_params();
    apply_params(p);
    sweep_access(1'b1, "core reset");

    // mid-row, with stalls and gaps: the next beats start a new row
    apply_params(p);
    for (int trial = 0; trial < 3; trial++) begin
      ready_mode = READY_RANDOM;
      stall_percent = 10;
      bubble_percent = 10;
      push_random_rows(1);
      wait_beats(random_range(20, 480));
      core_reset();
      ready_mode = READY_HIGH;
      bubble_percent = 0;
      wait_core_clear("mid-row reset");
      restart_rows(p, 1, "after a mid-row reset");
    end
    note($sformatf("core reset: mid-row resets done, %0d beats dropped", pixels_dropped));

    // in a stall: no pixel and no write-back from before the reset may follow it
    for (int trial = 0; trial < 2; trial++) begin
      push_random_rows(1);
      wait_beats(random_range(40, 400));
      ready_mode = READY_LOW;
      clk_cycles(random_range(2, 20));
      core_reset();
      wait_core_clear("reset in a stall");
      count = 0;
      foreach (flushed_words[i])
        for (lane = 0; lane < LANES; lane++) begin
          value = random128();
          write_word(lane, flushed_words[i], value);
          count++;
        end
      ready_mode = READY_HIGH;
      clk_cycles(60);
      foreach (flushed_words[i])
        for (lane = 0; lane < LANES; lane++)
          read_word(lane, flushed_words[i], value, error, 1'b1);
      note($sformatf("core reset: reset in a stall, %0d words rewritten and read back", count));
      restart_rows(p, 1, "after a reset in a stall");
    end

    // around the write-backs of one adapting lane
    for (int delay = 0; delay < 24; delay++) begin
      lane = delay % LANES;
      apply_params(p);
      push_random_rows(1, LANES'(1) << lane);
      wait_beats(2 * random_range(8, 200));
      clk_cycles(delay);
      core_reset();
      wait_core_clear("reset around a write-back");
      resolve_words("reset around a write-back");
      read_word(lane, 0, value, error, 1'b1);
    end
    restart_rows(p, 1, "after write-back resets");
    note("core reset: resets around write-backs done");

    // an apply in progress is dropped, and the core's set returns to zero
    push_random_rows(1);
    wait_beats(100);
    write_params(overlap_params());
    ahb_write(APPLY, 32'h1);
    core_reset();
    wait_core_clear("reset with an apply pending");
    check_status(0, "after a reset that dropped an apply");
    resolve_words("reset with an apply pending");
    push_random_rows(1);
    wait_traffic("row with the parameters at zero");
    note("core reset: apply dropped, the next row ran with the parameters at zero");

    // a beat waiting as the reset ends is taken as beat 0, from a row that left no word in doubt
    p.adapt_en = 1'b0;
    apply_params(p);
    p.adapt_en = 1'b1;
    push_random_rows(1);
    wait_beats(50);
    @(posedge clk);
    #0.05;
    rst_n = 1'b0;
    flush_columns();
    clk_cycles(8);
    push_random_rows(1);
    clk_cycles(CORE_RESET_CYCLES - 8);
    #0.05;
    rst_n = 1'b1;
    wait_traffic("row waiting at the end of the reset");
    wait_core_clear("row waiting at the end of the reset");
    resolve_words("row waiting at the end of the reset");

    // a table read and an APPLY on the first hclk edges after the reset ends
    for (int delay = 0; delay < 8; delay++) begin
      core_reset();
      hclk_cycles(delay);
      if (delay % 2 == 0) begin
        apply_id = ahb_post(APPLY, 1'b1, 32'h0, EXPECT_ANY);
        id = ahb_post(table_address(delay, 30 + delay, delay % 4), 1'b0, '0, EXPECT_ANY);
      end else begin
        id = ahb_post(table_address(delay, 30 + delay, delay % 4), 1'b0, '0, EXPECT_ANY);
        apply_id = ahb_post(APPLY, 1'b1, 32'h0, EXPECT_ANY);
      end
      ahb_wait(next_id - 1);
      note($sformatf("core reset: %0d hclk cycles after the reset, table read %s, APPLY %s", delay,
                     pick(done_error[id % SLOTS], "ERROR", "OKAY"), pick(done_error[apply_id % SLOTS], "ERROR", "OKAY")));
      wait_core_clear("first access after the reset");
      if (!done_error[apply_id % SLOTS]) begin
        wait_status(PENDING, 1'b0, "apply after the reset");
        core_params = staged_params();
      end
      resolve_words("first access after the reset");
      push_random_rows(1);
      wait_traffic("row after the first access");
      read_word(delay, 30 + delay, value, error, 1'b1);
    end

    // a long reset refuses table accesses and APPLY
    @(posedge clk);
    #0.05;
    rst_n = 1'b0;
    clk_cycles(60);
    read_status(status);
    if (!status[IN_RESET])
      report_error("core_in_reset low during a core reset");
    ahb_wait(ahb_post(table_address(1, 1, 1), 1'b0, '0, EXPECT_ERROR));
    ahb_write(APPLY, 32'h0, EXPECT_ERROR);
    for (int part = 0; part < 3; part++)
      ahb_write(table_address(part, 2, part), 32'hBAD0_0000 | 32'(part), EXPECT_ERROR);
    ahb_write(table_address(4, 44, 3), 32'hBAD0_0003, EXPECT_ERROR);
    @(posedge clk);
    #0.05;
    rst_n = 1'b1;
    wait_core_clear("long reset");
    ahb_write(table_address(4, 45, 3), 32'h600D_0003);
    read_word(4, 45, value, error, 1'b1);
    restart_rows(p, 1, "after a long reset");

    // test mode takes the reset pin past its synchroniser, so it reaches col_ready sooner
    edges_to_reset(1'b0, normal_edges);
    wait_core_clear("reset before test mode");
    edges_to_reset(1'b1, test_edges);
    note($sformatf("core reset: col_ready falls %0d edges after rst_n, %0d in test mode", normal_edges, test_edges));
    if (test_edges >= normal_edges)
      report_error("test_mode does not bypass the core reset synchroniser");
    core_reset();
    wait_core_clear("after test mode");
    restart_rows(p, 1, "after test mode");
    read_back(16, "core reset");
    reset_apply();
  endtask

  // An APPLY whose address phase falls anywhere from just before a minimum-length core reset to past the time
  // when the fabric side has seen the reset end: an OKAY must be followed by the new set in the next row, and an
  // ERROR by the set at zero. The fall is placed 1 to 9 clk edges after an hclk edge, which puts it at nine
  // phases of hclk, and the address phase on each of the 2nd to 9th hclk edges after that edge.
  task automatic reset_apply();
    params_t set_a;
    params_t set_b;
    int apply_id;
    int okay;
    int refused;
    realtime fall;
    realtime address;
    realtime error_from;
    realtime error_to;
    okay = 0;
    refused = 0;
    error_from = 1.0e9;
    error_to = -1.0e9;
    for (int edge_delay = 0; edge_delay < 8; edge_delay++) begin
      for (int clk_delay = 0; clk_delay < 9; clk_delay++) begin
        set_a = random_params();
        set_b = random_params();
        apply_params(set_a);
        write_params(set_b);
        check_status(0, "before the reset");
        after_hclk();
        fork
          begin
            clk_cycles(clk_delay + 1);
            #0.05;
            rst_n = 1'b0;
            fall = $realtime;
            flush_columns();
            clk_cycles(CORE_RESET_CYCLES);
            #0.05;
            rst_n = 1'b1;
          end
          begin
            hclk_cycles(edge_delay);
            #0.05;
            apply_id = ahb_post(APPLY, 1'b1, random32(), EXPECT_ANY);
          end
        join
        ahb_wait(apply_id);
        address = address_time[apply_id % SLOTS];
        wait_core_clear("APPLY around a core reset");
        if (done_error[apply_id % SLOTS]) begin
          refused++;
          if (address - fall < error_from)
            error_from = address - fall;
          if (address - fall > error_to)
            error_to = address - fall;
        end else begin
          okay++;
          wait_status(PENDING, 1'b0, "APPLY answered OKAY around a core reset was never carried out");
          core_params = staged_params();
        end
        check_status(0, "after an APPLY around a core reset");
        push_random_rows(1);
        wait_traffic($sformatf("row after an APPLY %0.3f ns after the fall of rst_n (%s)", address - fall,
                               pick(done_error[apply_id % SLOTS], "ERROR", "OKAY")));
      end
    end
    note($sformatf("reset apply: %0d APPLY answered OKAY and carried out, %0d answered ERROR, with address phases %0.3f to %0.3f ns after the fall",
                   okay, refused, error_from, error_to));
    if (okay == 0 || refused == 0)
      report_error("reset apply: the sweep did not reach both outcomes");
    read_back(16, "reset apply");
  endtask

  // edges from rst_n falling to col_ready low, with pix_ready high and the datapath idle
  task automatic edges_to_reset(input bit mode, output int edges);
    after_clk();
    test_mode = mode;
    clk_cycles(4);
    #0.05;
    rst_n = 1'b0;
    edges = 0;
    while (edges < CORE_RESET_CYCLES) begin
      @(posedge clk);
      edges++;
      if (!col_ready)
        break;
    end
    clk_cycles(CORE_RESET_CYCLES - edges);
    #0.05;
    rst_n = 1'b1;
    clk_cycles(8);
    #0.05;
    test_mode = 1'b0;
  endtask

  // an address phase presented on the first hclk edge after hresetn rises
  task automatic first_access_after_fabric_reset(input transfer_t t, input real fraction);
    after_hclk();
    fabric_assert();
    hclk_cycles(FABRIC_RESET_CYCLES);
    #(fraction * HCLK_PERIOD);
    hresetn = 1'b1;
    address_phase = t;
    address_busy = 1'b1;
    hsel = 1'b1;
    haddr = t.addr;
    htrans = NONSEQ;
    hwrite = t.write;
    hsize = t.size;
    ahb_wait(t.id);
    if (done_state[t.id % SLOTS] != 1)
      report_error($sformatf("transfer to %05h on the first edge after the fabric reset was lost", t.addr));
  endtask

  task automatic held_waits(input bit mode, output int waits);
    transfer_t t;
    after_hclk();
    test_mode = mode;
    t = make_transfer(BP2, 1'b1, 32'(random_range(1, 4095)));
    first_access_after_fabric_reset(t, 0.5);
    after_hclk();
    test_mode = 1'b0;
    waits = done_waits[t.id % SLOTS];
  endtask

  function automatic transfer_t make_transfer(input logic [16:0] addr, input bit write, input logic [31:0] data);
    transfer_t t;
    t.addr = addr;
    t.write = write;
    t.size = 3'd2;
    t.trans = NONSEQ;
    t.wdata = data;
    t.id = next_id;
    t.expect_resp = EXPECT_OKAY;
    t.check = 1'b1;
    t.held = 1'b1;
    done_state[next_id % SLOTS] = 0;
    done_error[next_id % SLOTS] = 1'b0;
    issue_taken[next_id % SLOTS] = taken_serial;
    address_time[next_id % SLOTS] = 0;
    model_writes[next_id % SLOTS] = 1'b1;
    next_id++;
    return t;
  endfunction

  task automatic test_reset_fabric();
    params_t p;
    int normal_waits;
    int test_waits;
    logic [127:0] value;
    logic [31:0] data;
    bit error;
    int first;
    int word;
    random_table();
    load_table(table_image);
    p = random_params();
    apply_params(p);
    sweep_access(1'b0, "fabric reset");
    check_registers("after fabric resets");

    // the first transfer after the reset is held and served
    first = errors;
    for (int trial = 0; trial < 8; trial++) begin
      word = 3 * trial + 1;
      first_access_after_fabric_reset(make_transfer(BP1, 1'b1, 32'(random_range(1, 4095))), 0.1 * (trial + 1));
      ahb_read(BP1, data, error);
      first_access_after_fabric_reset(make_transfer(LANES_REG, 1'b0, '0), 0.9 - 0.1 * trial);
      first_access_after_fabric_reset(make_transfer(table_address(trial, word, trial % 4), 1'b0, '0),
                                      0.05 + 0.1 * trial);
      value = random128();
      first_access_after_fabric_reset(make_transfer(table_address(trial, word, 0), 1'b1, value[31:0]), 0.5);
      void'(ahb_post(table_address(trial, word, 1), 1'b1, value[63:32], EXPECT_OKAY));
      void'(ahb_post(table_address(trial, word, 2), 1'b1, value[95:64], EXPECT_OKAY));
      ahb_write(table_address(trial, word, 3), value[127:96]);
      read_word(trial, word, value, error, 1'b1);
      first_access_after_fabric_reset(make_transfer(table_address(trial, word + 1, 3), 1'b1, 32'h5EED_0000), 0.3);
      read_word(trial, word + 1, value, error, 1'b1);
    end
    note($sformatf("fabric reset: transfers on the first edge after the reset, %0d errors", errors - first));

    // test mode takes hresetn past its synchroniser, so the slave leaves reset sooner
    held_waits(1'b0, normal_waits);
    held_waits(1'b1, test_waits);
    note($sformatf("fabric reset: first transfer held for %0d cycles, %0d in test mode", normal_waits, test_waits));
    if (test_waits >= normal_waits)
      report_error("test_mode does not bypass the fabric reset synchroniser");

    // staging returns to zero
    value = random128();
    for (int part = 0; part < 3; part++)
      void'(ahb_post(table_address(2, 9, part), 1'b1, value[32 * part +: 32], EXPECT_OKAY));
    ahb_wait(next_id - 1);
    fabric_reset();
    hclk_cycles(2);
    ahb_write(table_address(2, 9, 3), 32'hABCD_0123);
    read_word(2, 9, value, error, 1'b1);
    if (value[95:0] != 0)
      report_error("staging register not cleared by the fabric reset");

    // the datapath runs on through fabric resets
    ready_mode = READY_RANDOM;
    stall_percent = 10;
    push_random_rows(2);
    fork
      read_during_traffic(20);
      begin
        for (int trial = 0; trial < 4; trial++) begin
          wait_beats(random_range(100, 200));
          #(random_range(1, 3999) * 0.001);
          fabric_assert();
          hclk_cycles(FABRIC_RESET_CYCLES);
          #0.05;
          hresetn = 1'b1;
        end
      end
    join
    wait_traffic("rows through fabric resets");
    ready_mode = READY_HIGH;
    check_registers("after traffic");
    check_status(0, "after traffic");
    read_back(16, "fabric reset");
  endtask

  // both resets from a random state, in random order and phase
  task automatic test_reset_both();
    params_t p;
    logic [127:0] candidate;
    logic [31:0] status;
    bit error;
    int kind;
    int lane;
    int word;
    int id;
    int core_delay;
    int fabric_delay;
    int core_length;
    int fabric_length;
    random_table();
    load_table(table_image);
    for (int trial = 0; trial < 6; trial++) begin
      p = (trial % 2 == 0) ? random_params() : overlap_params();
      apply_params(p);
      ready_mode = READY_RANDOM;
      stall_percent = random_range(0, 20);
      bubble_percent = random_range(0, 20);
      push_random_rows(1);
      wait_beats(random_range(10, 500));
      lane = random_range(0, LANES - 1);
      word = random_range(0, WORDS - 1);
      kind = random_range(0, 3);
      candidate = {random32(), staging[2], staging[1], staging[0]};
      case (kind)
        0: id = ahb_post(table_address(lane, word, 1), 1'b0, '0, EXPECT_ANY);
        1: id = ahb_post(table_address(lane, word, 3), 1'b1, candidate[127:96], EXPECT_ANY, 3'd2, NONSEQ, 1'b1, 1'b0);
        2: id = ahb_post(APPLY, 1'b1, 32'h0, EXPECT_ANY);
        default: id = ahb_post(T_LO, 1'b1, random32(), EXPECT_ANY);
      endcase
      core_delay = random_range(0, 40);
      fabric_delay = random_range(0, 40);
      core_length = random_range(CORE_RESET_CYCLES, CORE_RESET_CYCLES + 8);
      fabric_length = random_range(FABRIC_RESET_CYCLES, FABRIC_RESET_CYCLES + 3);
      fork
        begin
          #(core_delay * 0.731 + 0.01);
          core_reset(core_length);
        end
        begin
          #(fabric_delay * 0.731 + 0.02);
          fabric_assert();
          hclk_cycles(fabric_length);
          #(random_range(1, 3900) * 0.001);
          hresetn = 1'b1;
        end
      join
      ready_mode = READY_HIGH;
      bubble_percent = 0;
      if (kind == 1) begin
        if (done_state[id % SLOTS] == 1 && !done_error[id % SLOTS])
          settle_word(lane, word, candidate);
        else
          mark_ambiguous(lane, word, candidate);
      end
      wait_core_clear("both resets");
      check_status(0, "after both resets");
      check_registers("after both resets");
      resolve_words("after both resets");
      p = random_params();
      apply_params(p);
      push_random_rows(1);
      wait_traffic("row after both resets");
    end
    read_back(16, "both resets");
  endtask

  // an odd number of table requests ending in a write, then one reset alone
  task automatic test_reset_replay();
    logic [127:0] value;
    logic [127:0] written;
    logic [31:0] data;
    bit error;
    int lane;
    int word;
    random_table();
    load_table(table_image);
    for (int trial = 0; trial < 6; trial++) begin
      apply_params(overlap_params());
      lane = random_range(0, LANES - 1);
      word = random_range(0, WORDS - 1);
      for (int i = 0; i < 2 * (trial % 3); i++)
        ahb_read(table_address(random_range(0, LANES - 1), random_range(0, WORDS - 1), random_range(0, 3)), data,
                 error);
      written = random128();
      write_word(lane, word, written);

      // adaptation moves the word on, so a repeated write would show
      push_random_rows(1);
      wait_traffic("replay row");
      if (shadow[lane][word] == written)
        note("replay: the row left the word unchanged");
      if (trial % 2 == 0) begin
        core_reset();
        wait_core_clear("replay");
      end else begin
        fabric_reset();
        hclk_cycles(4);
      end
      clk_cycles(100);
      read_word(lane, word, value, error, 1'b1);
      if (value == written && value != shadow[lane][word])
        report_error($sformatf("the write to lane %0d word %0d was repeated after the %s reset", lane, word,
                               pick(trial % 2 == 0, "core", "fabric")));
      read_word((lane + 1) % LANES, word, value, error, 1'b1);
    end
    note("replay: no write repeated after a reset");
    read_back(16, "replay");
  endtask

  task automatic test_corners();
    ready_mode = READY_RANDOM;
    stall_percent = 5;
    bubble_percent = 5;
    run_case("corners", "corners");
    run_case("corners_k0", "corners_k0");
    ready_mode = READY_HIGH;
    bubble_percent = 0;
    read_back(16, "corners");
  endtask

  // run
  initial begin : main
    real clk_high;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seeded = $value$plusargs("seed=%d", seed);
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.889;
    random_state = random_state ^ (64'(seed) * 64'hA076_1D64_78BD_642F);
    if (random_state == 0)
      random_state = 64'h1;
    hclk_offset = seeded ? random_range(1, 3999) * 0.001 : 1.3;
    clk_high = $rtoi(clk_period * 500.0 + 0.5) / 1000.0;
    note($sformatf("test %s, seed %0d, clk %0.3f ns, hclk %0.3f ns, hclk phase %0.3f ns", test_name, seed,
                   clk_period, HCLK_PERIOD, hclk_offset));

    fork
      forever begin
        #(clk_period - clk_high);
        clk = 1'b1;
        #(clk_high);
        clk = 1'b0;
      end
      begin
        #(hclk_offset);
        forever begin
          hclk = 1'b1;
          #(HCLK_PERIOD / 2.0);
          hclk = 1'b0;
          #(HCLK_PERIOD / 2.0);
        end
      end
      begin
        #(WATCHDOG_NS);
        report_error($sformatf("watchdog: run still going at %0.0f ns", WATCHDOG_NS));
        stop_run();
      end
    join_none

    startup();
    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "bubbles": test_bubbles();
      "table": test_table();
      "apply": test_apply();
      "commit": test_commit();
      "adapt_busy": test_adapt_busy();
      "reset_core": test_reset_core();
      "reset_fabric": test_reset_fabric();
      "reset_both": test_reset_both();
      "reset_replay": test_reset_replay();
      "corners": test_corners();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    clk_cycles(20);
    if (expected.size() != 0 || beat_queue.size() != 0)
      report_error($sformatf("%0d beats still queued and %0d in flight at the end", beat_queue.size(),
                             expected.size()));
    note($sformatf("%s: %0d beats, %0d pixels checked, %0d dropped by resets, %0d errors", test_name,
                   beats_accepted, pixels_taken, pixels_dropped, errors));
    stop_run();
  end

endmodule
