`timescale 1ns/1ps

module rvc_slice_tb;
  import rvc_model_pkg::*;
  import rvc_scoreboard_pkg::*;

  // Pixels are judged this many cycles after their handshake, so that a decay pass
  // seen late by the status polls is already known to the scoreboard.
  localparam longint CHECK_LAG = 128;

  // A spoke word accepted before a decay pass starts may still wait in the write buffer when
  // the pass reaches its word, behind at most 50 words at 4 cycles each and a clear of 1,040
  // cycles. Its order against the decay is then free.
  localparam longint SPOKE_LATENCY = 50 * 4 + 1040 + 64;

  // Worst spoke stalls
  localparam int DECAY_STALL_BOUND = 4;
  localparam int CLEAR_STALL_BOUND = 1040;

  // Minimum reset lengths
  localparam int CORE_RESET_CYCLES = 8;
  localparam int FABRIC_RESET_CYCLES = 4;

  // After core_rst_n rises between two edges the readies rise at the fourth edge, so the first
  // handshake is at the fifth. An AHB access sampled 100 ns after the rise is served.
  localparam int FIRST_HANDSHAKE_EDGE = 5;
  localparam real CORE_VIEW_NS = 100.0;

  // Wait states of an access in the first cycle after hresetn
  localparam int FIRST_ACCESS_WAITS_LOW = 6;
  localparam int FIRST_ACCESS_WAITS_HIGH = 8;

  // Scan converter modes
  localparam int CONVERTER_OFF = 0;
  localparam int CONVERTER_OLD = 1;
  localparam int CONVERTER_NEW = 2;

  localparam int MAX_REPORTS = 20;

  // DROPS_x values read on the way to saturation
  localparam int DROP_CHECKPOINTS [5] = '{8191, 8193, 24577, 65534, 65535};

  // Clocks
  real core_period = 13.333;
  real hclk_period = 20.0;
  real hclk_phase = 0.0;
  logic core_clk = 0;
  logic hclk = 0;

  // Ports
  logic core_rst_n;
  logic spk_a_valid;
  logic [31:0] spk_a_data;
  logic spk_a_ready;
  logic spk_b_valid;
  logic [31:0] spk_b_data;
  logic spk_b_ready;
  logic chart_valid;
  logic [31:0] chart_data;
  logic chart_sol;
  logic chart_sof;
  logic chart_ready;
  logic trail_valid;
  logic [15:0] trail_data;
  logic trail_sof;
  logic trail_ready;
  logic pix_ready;
  logic pix_valid;
  logic [23:0] pix_data;
  logic pix_sol;
  logic pix_sof;
  logic hresetn;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic hready;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  rvc_slice dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .spk_a_valid(spk_a_valid),
    .spk_a_data(spk_a_data),
    .spk_a_ready(spk_a_ready),
    .spk_b_valid(spk_b_valid),
    .spk_b_data(spk_b_data),
    .spk_b_ready(spk_b_ready),
    .chart_valid(chart_valid),
    .chart_data(chart_data),
    .chart_sol(chart_sol),
    .chart_sof(chart_sof),
    .chart_ready(chart_ready),
    .trail_valid(trail_valid),
    .trail_data(trail_data),
    .trail_sof(trail_sof),
    .trail_ready(trail_ready),
    .pix_ready(pix_ready),
    .pix_valid(pix_valid),
    .pix_data(pix_data),
    .pix_sol(pix_sol),
    .pix_sof(pix_sof),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Single slave on the bus
  assign hready = hreadyout;

  // Models
  rvc_register_model registers;
  rvc_stream_model streams;
  rvc_pixel_checker judge;

  // Run state
  string test_name;
  int seed;
  longint cycle;
  int failures;
  logic core_reset_applied;
  int core_reset_epoch;
  int release_ticks;
  longint reset_release_cycle;

  // Clock edge times, to keep asynchronous reset edges off them
  realtime core_edge_time;
  realtime hclk_edge_time;

  // Stream handshakes watched around a reset
  longint watch_cycle;
  logic watch_chart;
  logic window_open;
  int window_spokes [2];

  // Scan converter
  int converter_mode [2];
  exposure_t converter_exposure [2];
  int converter_tags [2][$];
  longint update_write_cycle [2];
  longint frame_start_cycle;
  int late_old_words [2];
  int converter_old_words [2];
  int converter_old_exposed [2];
  int converter_new_words [2];
  logic converter_breaks_rule;

  // Spoke sources
  logic [31:0] spoke_queue [2][$];
  logic spoke_valid_drive [2];
  logic [31:0] spoke_data_drive [2];
  logic spoke_ready_seen [2];
  int spoke_idle_percent [2];
  logic spoke_traffic [2];
  int spoke_requested [2];
  int spoke_bank_mode [2];
  int spoke_bank_choice [2];
  int spoke_drop_percent [2];
  int spoke_row_low [2];
  int spoke_row_high [2];
  int spoke_toggle [2];
  longint spoke_accepted [2];
  longint spoke_first_time [2];
  longint spoke_last_time [2];
  longint spoke_after_release [2];
  longint chart_after_release;
  int ready_low_run [2];
  int ready_low_longest [2];
  logic ready_low_measure;

  // Chart and trail sources
  typedef struct packed {
    logic [31:0] data;
    logic        sol;
    logic        sof;
  } chart_item_t;

  typedef struct packed {
    logic [15:0] data;
    logic        sof;
  } trail_item_t;

  typedef struct packed {
    logic use_chart;
    logic use_trail;
    logic first_of_frame;
    logic start_of_line;
    int   words;
  } line_request_t;

  line_request_t line_requests [$];
  int words_requested;
  chart_item_t chart_source [$];
  trail_item_t trail_source [$];
  logic chart_valid_drive;
  chart_item_t chart_drive;
  logic chart_ready_seen;
  logic trail_valid_drive;
  trail_item_t trail_drive;
  logic trail_ready_seen;
  int chart_idle_percent;
  int trail_idle_percent;
  longint chart_accepted;
  longint trail_accepted;

  // Pixel sink
  typedef struct packed {
    logic [23:0] data;
    logic        sol;
    logic        sof;
    longint      time_handshake;
    longint      serial;
  } pixel_item_t;

  pixel_item_t pixel_pending [$];
  logic pix_ready_drive;
  logic pix_valid_seen;
  logic [23:0] pix_data_seen;
  logic pix_sol_seen;
  logic pix_sof_seen;
  int pix_stall_percent;
  logic pix_hold_low;
  longint pixels_checked;
  longint pixels_seen;
  int last_pixel_line;
  int last_pixel_column;
  logic settle_at_frame;

  // Pixels held across the end of the initial clear
  logic held_counting;
  longint held_stall_cycle;
  longint held_release_serial;
  int held_pixels [2];

  // Workload figures
  logic measure_figures;
  longint line_first_time;
  longint line_last_time;
  int line_pixels;
  longint worst_line_cycles;
  longint worst_first_pixel;
  int measured_lines;

  // Status polls and decay passes
  logic poll_enable;
  logic decay_busy_seen [2];
  longint decay_idle_poll [2];
  longint decay_pass_start [2][$];
  longint decay_pass_end [2][$];
  int decay_passes [2];

  // Bus master
  logic ahb_owned;
  int reset_outcomes [3][3];
  logic hsel_drive;
  logic [11:0] haddr_drive;
  logic [1:0] htrans_drive;
  logic hwrite_drive;
  logic [2:0] hsize_drive;
  logic [31:0] hwdata_drive;

  typedef struct packed {
    logic [1:0]  kind;
    logic        write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] data;
    int          ticket;
  } ahb_request_t;

  typedef struct packed {
    logic [31:0] data;
    logic [1:0]  outcome;
    int          waits;
    longint      time_start;
    longint      time_done;
  } ahb_result_t;

  ahb_request_t ahb_requests [$];
  ahb_result_t ahb_results [int];
  int ahb_next_ticket;
  event ahb_finished;

  localparam logic [1:0] REQUEST_RAW = 2'd0;
  localparam logic [1:0] REQUEST_WRITE = 2'd1;
  localparam logic [1:0] REQUEST_CHECK = 2'd2;

  localparam logic [1:0] AHB_OKAY = 2'd0;
  localparam logic [1:0] AHB_ERROR = 2'd1;
  localparam logic [1:0] AHB_ABORTED = 2'd2;

  assign spk_a_valid = spoke_valid_drive[0];
  assign spk_a_data = spoke_data_drive[0];
  assign spk_b_valid = spoke_valid_drive[1];
  assign spk_b_data = spoke_data_drive[1];
  assign chart_valid = chart_valid_drive;
  assign chart_data = chart_drive.data;
  assign chart_sol = chart_drive.sol;
  assign chart_sof = chart_drive.sof;
  assign trail_valid = trail_valid_drive;
  assign trail_data = trail_drive.data;
  assign trail_sof = trail_drive.sof;
  assign pix_ready = pix_ready_drive;
  assign hsel = hsel_drive;
  assign haddr = haddr_drive;
  assign htrans = htrans_drive;
  assign hwrite = hwrite_drive;
  assign hsize = hsize_drive;
  assign hwdata = hwdata_drive;

  // Clock generation
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 13.333;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // The phase comes from the seed, which the run selection reads at time zero
  initial begin
    #1;
    #(hclk_phase);
    forever begin
      #(hclk_period / 2.0);
      hclk = ~hclk;
    end
  end

  // Reporting

  function automatic void fail(input string text);
    failures++;
    if (failures <= MAX_REPORTS) $display("BENCH FAIL %0.1f ns cycle %0d: %s", $realtime, cycle, text);
  endfunction

  function automatic void note(input string text);
    $display("%0.1f ns cycle %0d: %s", $realtime, cycle, text);
  endfunction

  // Spoke words

  function automatic logic [31:0] random_spoke(input int radar);
    int row;
    int word_column;
    logic [3:0] mask;
    logic [15:0] levels;
    row = spoke_row_low[radar] + int'($urandom_range(spoke_row_high[radar] - spoke_row_low[radar]));
    if (int'($urandom_range(99)) < spoke_drop_percent[radar]) row = 32 + int'($urandom_range(31));
    word_column = int'($urandom_range(63));
    case (spoke_bank_mode[radar])
      1: word_column = (word_column & 60) | spoke_bank_choice[radar];
      2: begin
        word_column = (word_column & 60) | ((spoke_bank_choice[radar] + spoke_toggle[radar]) & 3);
        spoke_toggle[radar] = 1 - spoke_toggle[radar];
      end
      default: ;
    endcase
    mask = 4'($urandom_range(15));
    levels = 16'($urandom);
    return make_spoke(row, word_column, mask, levels);
  endfunction

  // Half of the old-offset words aim at cells that the coming update exposes, and new-offset
  // words leave those cells alone
  function automatic logic [31:0] converter_spoke(input int radar);
    int row;
    int column;
    logic [3:0] exposed;
    logic [3:0] mask;
    logic [15:0] levels;
    logic aimed;
    aimed = (converter_mode[radar] == CONVERTER_OLD) && ($urandom_range(1) == 0);
    for (int attempt = 0; attempt < 400; attempt++) begin
      row = int'($urandom_range(31));
      column = int'($urandom_range(255));
      if (aimed && attempt < 300 && !cell_exposed(converter_exposure[radar], 8'(column), 5'(row))) continue;
      for (int cell_index = 0; cell_index < 4; cell_index++) begin
        exposed[cell_index] = cell_exposed(converter_exposure[radar], 8'((column & 252) + cell_index), 5'(row));
        levels[cell_index * 4 +: 4] = 4'(1 + $urandom_range(14));
      end
      mask = 4'($urandom_range(15)) | (4'b0001 << (column & 3));
      if (converter_mode[radar] == CONVERTER_NEW) mask = mask & ~exposed;
      if (mask == 0) continue;
      return make_spoke(row, column / 4, mask, levels);
    end
    return make_spoke(0, 0, 4'h0, 16'h0);
  endfunction

  function automatic void spoke_handshake(input int radar);
    logic [31:0] data;
    int index;
    data = spoke_data_drive[radar];
    if (spoke_accepted[radar] == 0) spoke_first_time[radar] = cycle;
    if (spoke_after_release[radar] < 0) spoke_after_release[radar] = cycle;
    spoke_last_time[radar] = cycle;
    spoke_accepted[radar]++;
    if (window_open) window_spokes[radar]++;

    // A word that the converter computed with the old offsets must not follow the frame start
    // that applies the new ones
    if (converter_tags[radar].size() > 0) begin
      if (converter_tags[radar].pop_front() == CONVERTER_NEW) begin
        converter_new_words[radar]++;
      end else begin
        converter_old_words[radar]++;
        for (int cell_index = 0; cell_index < 4; cell_index++) begin
          if (data[16 + cell_index] && cell_exposed(converter_exposure[radar], {data[25:20], 2'(cell_index)}, data[30:26])) begin
            converter_old_exposed[radar]++;
            break;
          end
        end
        if (frame_start_cycle > update_write_cycle[radar]) begin
          late_old_words[radar]++;
          if (late_old_words[radar] <= 3) begin
            fail($sformatf("radar %0d: word %08h computed with the old offsets accepted after the frame start at cycle %0d", radar, data, frame_start_cycle));
          end
        end
      end
    end
    if (spoke_dropped(data)) begin
      registers.count_drop(radar);
      return;
    end
    index = (radar * 4 + int'(spoke_bank(data))) * 512 + int'(spoke_address(data));
    judge.words.add_spoke(index, data[19:16], data[15:0], cycle);
  endfunction

  // Pixels

  function automatic void check_pixel(input pixel_item_t item);
    pair_t pair;
    if (streams.pair_queue.size() == 0) begin
      fail($sformatf("pixel %06h at cycle %0d with no chart and trail pair behind it", item.data, item.time_handshake));
      return;
    end
    pair = streams.pair_queue.pop_front();
    pixels_checked++;
    if (item.sol != pair.sol || item.sof != pair.sof) begin
      fail($sformatf("pixel at cycle %0d line %0d column %0d: markers sol %0d sof %0d, expected %0d %0d", item.time_handshake, pair.line, pair.column, item.sol, item.sof, pair.sol, pair.sof));
    end
    if (pair.sof && settle_at_frame) begin
      judge.words.settle(pair.time_taken);
      settle_at_frame = 0;
    end
    if (pair.sof) begin
      judge.start_clear(0, pair.clear_a, pair.time_taken - 4, item.time_handshake);
      judge.start_clear(1, pair.clear_b, pair.time_taken - 4, item.time_handshake);
    end
    if (!judge.check(pair, item.time_handshake, item.data)) begin
      fail({$sformatf("cycle %0d ", item.time_handshake), judge.failure});
      judge.failure = "";
    end
    if (judge.words.failure != "") begin
      fail(judge.words.failure);
      judge.words.failure = "";
    end

    // Pixels after the release of words read before the hold. A pair handshaken in the last
    // cycles before the hold may still wait in the chart skid buffer, unread.
    if (held_counting && item.serial >= held_release_serial) begin
      for (int radar = 0; radar < 2; radar++) begin
        if (judge.run_open[radar] && judge.run_read_time[radar] < held_stall_cycle - 2) held_pixels[radar]++;
      end
    end

    // Figures
    if (measure_figures) begin
      if (pair.sol) begin
        if (line_pixels == LINE_WORDS) begin
          if (line_last_time - line_first_time + 1 > worst_line_cycles) worst_line_cycles = line_last_time - line_first_time + 1;
          measured_lines++;
        end
        line_first_time = item.time_handshake;
        line_pixels = 0;
        if (item.time_handshake - pair.time_chart > worst_first_pixel) worst_first_pixel = item.time_handshake - pair.time_chart;
      end
      line_pixels++;
      line_last_time = item.time_handshake;
    end
  endfunction

  function automatic void check_pixels_until(input longint limit);
    while (pixel_pending.size() > 0 && pixel_pending[0].time_handshake <= limit) begin
      check_pixel(pixel_pending.pop_front());
    end
    if (streams.timing_conflict) begin
      fail({"bench timing: ", streams.conflict_text});
      streams.timing_conflict = 0;
    end
  endfunction

  // One core cycle of every stream, 1 ns after the edge

  function automatic void core_tick();
    logic in_reset;
    logic [31:0] spoke_word;
    pixel_item_t item;
    chart_item_t chart_item;
    trail_item_t trail_item;
    int pairs_before;

    // Handshakes at the edge just passed
    pairs_before = streams.pair_queue.size();
    for (int radar = 0; radar < 2; radar++) begin
      if (spoke_valid_drive[radar] && spoke_ready_seen[radar]) begin
        spoke_handshake(radar);
        spoke_valid_drive[radar] = 0;
      end
    end
    if (chart_valid_drive && chart_ready_seen) begin
      streams.push_chart(chart_drive.data, chart_drive.sol, chart_drive.sof, cycle);
      chart_accepted++;
      if (chart_after_release < 0) chart_after_release = cycle;
      if (cycle == watch_cycle) watch_chart = 1;
      chart_valid_drive = 0;
    end
    if (trail_valid_drive && trail_ready_seen) begin
      streams.push_trail(trail_drive.data, trail_drive.sof, cycle);
      trail_accepted++;
      trail_valid_drive = 0;
    end
    for (int position = pairs_before; position < streams.pair_queue.size(); position++) begin
      if (streams.pair_queue[position].sof) frame_start_cycle = streams.pair_queue[position].time_taken;
    end
    if (pix_ready_drive && pix_valid_seen) begin
      item.data = pix_data_seen;
      item.sol = pix_sol_seen;
      item.sof = pix_sof_seen;
      item.time_handshake = cycle;
      item.serial = pixels_seen;
      pixels_seen++;
      pixel_pending.push_back(item);
      if (streams.pair_queue.size() >= pixel_pending.size()) begin
        last_pixel_line = int'(streams.pair_queue[pixel_pending.size() - 1].line);
        last_pixel_column = int'(streams.pair_queue[pixel_pending.size() - 1].column);
      end
    end

    // Outputs for the cycle that has begun
    spoke_ready_seen[0] = spk_a_ready;
    spoke_ready_seen[1] = spk_b_ready;
    chart_ready_seen = chart_ready;
    trail_ready_seen = trail_ready;
    pix_valid_seen = pix_valid;
    pix_data_seen = pix_data;
    pix_sol_seen = pix_sol;
    pix_sof_seen = pix_sof;

    // No port moves while the core is in reset
    in_reset = (core_rst_n == 0) || (release_ticks > 0);
    if (release_ticks > 0) release_ticks--;
    if (core_reset_applied && in_reset) begin
      if (spk_a_ready || spk_b_ready || chart_ready || trail_ready || pix_valid) begin
        fail($sformatf("core in reset, yet spk_a_ready %0d spk_b_ready %0d chart_ready %0d trail_ready %0d pix_valid %0d",
                       spk_a_ready, spk_b_ready, chart_ready, trail_ready, pix_valid));
      end
    end

    // Spoke ready stretches
    for (int radar = 0; radar < 2; radar++) begin
      if (ready_low_measure && !spoke_ready_seen[radar]) begin
        ready_low_run[radar]++;
        if (ready_low_run[radar] > ready_low_longest[radar]) ready_low_longest[radar] = ready_low_run[radar];
      end else begin
        ready_low_run[radar] = 0;
      end
    end

    // Drive spoke words
    for (int radar = 0; radar < 2; radar++) begin
      if (converter_mode[radar] != CONVERTER_OFF && spoke_queue[radar].size() < 4) begin
        spoke_queue[radar].push_back(converter_spoke(radar));
        converter_tags[radar].push_back(converter_mode[radar]);
      end
      if (spoke_requested[radar] > 0 && spoke_queue[radar].size() < 4) begin
        spoke_word = random_spoke(radar);
        spoke_queue[radar].push_back(spoke_word);
        spoke_requested[radar]--;
      end
      if (spoke_traffic[radar] && spoke_queue[radar].size() < 4) begin
        spoke_word = random_spoke(radar);
        spoke_queue[radar].push_back(spoke_word);
      end
      if (!spoke_valid_drive[radar] && spoke_queue[radar].size() > 0 && int'($urandom_range(99)) >= spoke_idle_percent[radar]) begin
        spoke_data_drive[radar] = spoke_queue[radar].pop_front();
        spoke_valid_drive[radar] = 1;
      end
    end

    // Drive chart and trail words
    expand_lines();
    if (!chart_valid_drive && chart_source.size() > 0 && int'($urandom_range(99)) >= chart_idle_percent) begin
      chart_item = chart_source.pop_front();
      chart_drive = chart_item;
      chart_valid_drive = 1;
    end
    if (!trail_valid_drive && trail_source.size() > 0 && int'($urandom_range(99)) >= trail_idle_percent) begin
      trail_item = trail_source.pop_front();
      trail_drive = trail_item;
      trail_valid_drive = 1;
    end

    // Drive pixel ready
    pix_ready_drive = !pix_hold_low && (int'($urandom_range(99)) >= pix_stall_percent);

    check_pixels_until(cycle - CHECK_LAG);
  endfunction

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    core_edge_time = $realtime;
    #1;
    core_tick();
  end

  always @(posedge hclk) hclk_edge_time = $realtime;

  // AHB-Lite master

  function automatic logic [3:0] byte_enables(input logic [11:0] address, input logic [2:0] size);
    case (size)
      3'd0: return 4'b0001 << address[1:0];
      3'd1: return 4'b0011 << address[1:0];
      default: return 4'b1111;
    endcase
  endfunction

  function automatic logic bad_access(input logic [11:0] address, input logic [2:0] size);
    if (size > 3'd2) return 1;
    if (size == 3'd1 && address[0]) return 1;
    if (size == 3'd2 && address[1:0] != 0) return 1;
    return 0;
  endfunction

  // One transfer, driven from the bus process below. Inputs change and outputs are sampled
  // 1 ns after an hclk edge.
  task automatic ahb_perform(input ahb_request_t request, output ahb_result_t result);
    logic error_seen;
    int waits;
    result.data = 0;
    result.outcome = AHB_ABORTED;
    result.waits = 0;
    result.time_start = cycle;
    result.time_done = cycle;
    if (hresetn && !hreadyout) fail("hreadyout low with no transfer in progress");
    hsel_drive = 1;
    htrans_drive = 2'b10;
    haddr_drive = request.address;
    hwrite_drive = request.write;
    hsize_drive = request.size;
    @(posedge hclk);
    #1;
    hsel_drive = 0;
    htrans_drive = 2'b00;
    hwdata_drive = request.data;
    error_seen = 0;
    waits = 0;
    forever begin
      if (!hresetn) begin
        result.outcome = AHB_ABORTED;
        break;
      end
      if (hreadyout) begin
        result.data = hrdata;
        if (hresp && !error_seen) fail($sformatf("ERROR response at %03h without its first cycle", request.address));
        result.outcome = hresp ? AHB_ERROR : AHB_OKAY;
        @(posedge hclk);
        #1;
        break;
      end
      if (hresp) error_seen = 1;
      else if (error_seen) fail($sformatf("ERROR response at %03h withdrawn before its second cycle", request.address));
      waits++;
      if (waits > 400) begin
        fail($sformatf("AHB access to %03h has no response after 400 wait states", request.address));
        break;
      end
      @(posedge hclk);
      #1;
    end
    result.waits = waits;
    result.time_done = cycle;
  endtask

  // Bus process: serves the queued requests one at a time
  initial begin
    ahb_request_t request;
    ahb_result_t result;
    forever begin
      @(posedge hclk);
      #1;
      if (ahb_owned || ahb_requests.size() == 0) continue;
      ahb_owned = 1;
      request = ahb_requests.pop_front();
      serve_request(request, result);
      ahb_results[request.ticket] = result;
      ahb_owned = 0;
      ->ahb_finished;
    end
  end

  task automatic ahb_call(input logic [1:0] kind, input logic write, input logic [11:0] address, input logic [2:0] size, input logic [31:0] data,
                          output logic [31:0] read_data, output logic [1:0] outcome, output longint time_start, output longint time_done);
    ahb_request_t request;
    ahb_result_t result;
    request.kind = kind;
    request.write = write;
    request.address = address;
    request.size = size;
    request.data = data;
    request.ticket = ahb_next_ticket;
    ahb_next_ticket++;
    ahb_requests.push_back(request);
    while (!ahb_results.exists(request.ticket)) @(ahb_finished);
    result = ahb_results[request.ticket];
    ahb_results.delete(request.ticket);
    read_data = result.data;
    outcome = result.outcome;
    time_start = result.time_start;
    time_done = result.time_done;
  endtask

  // Register model update after an access that the core has taken
  function automatic void model_write(input logic [11:0] address, input logic [2:0] size, input logic [31:0] data, input longint time_start, input longint time_done);
    logic [1:0] posted;
    logic [11:0] word_address;
    word_address = {address[11:2], 2'b00};
    posted = registers.write(address, data, byte_enables(address, size));
    if (word_address >= REG_PALETTE && word_address < REG_PALETTE + 12'h100) begin
      judge.palettes.write(int'(word_address[7:2]), registers.palette[word_address[7:2]], time_start, time_done + 4);
    end
    if (posted[0]) streams.post_scroll(0, registers.scroll[0][18:0], time_done);
    if (posted[1]) streams.post_scroll(1, registers.scroll[1][18:0], time_done);
  endfunction

  function automatic logic frame_setting(input logic [11:0] address);
    logic [11:0] word_address;
    word_address = {address[11:2], 2'b00};
    return word_address == REG_SCROLL_A || word_address == REG_SCROLL_B;
  endfunction

  function automatic logic shadowed(input logic [11:0] address);
    logic [11:0] word_address;
    word_address = {address[11:2], 2'b00};
    return word_address == REG_CTRL || word_address == REG_LAYER_ORDER || word_address == REG_BACKGROUND || word_address == REG_WINDOW_X;
  endfunction

  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [2:0] size, input logic [31:0] data,
                              output logic [31:0] read_data, output logic [1:0] outcome, output longint time_start, output longint time_done);
    ahb_call(REQUEST_RAW, write, address, size, data, read_data, outcome, time_start, time_done);
  endtask

  // Transfer with its response judged and the model updated, run by the bus process
  task automatic serve_request(input ahb_request_t request, output ahb_result_t result);
    int epoch;
    logic [31:0] expected;
    epoch = core_reset_epoch;
    expected = registers.read(request.address);
    if (request.kind == REQUEST_WRITE && shadowed(request.address)) streams.shadow_write_open = 1;
    ahb_perform(request, result);
    if (request.kind == REQUEST_WRITE && shadowed(request.address)) begin
      streams.shadow_write_open = 0;
      streams.shadow_write_done = result.time_done;
    end

    // Display and scroll settings must be in place before the next line or frame starts
    if (request.kind == REQUEST_WRITE && (shadowed(request.address) || frame_setting(request.address))) begin
      wait_cycles(int'(rvc_stream_model::WRITE_MARGIN) + 8);
    end
    if (request.kind == REQUEST_RAW) return;
    if (bad_access(request.address, request.size)) begin
      if (result.outcome != AHB_ERROR) fail($sformatf("access of size %0d to %03h: response %0d, expected ERROR", request.size, request.address, result.outcome));
      return;
    end
    if (result.outcome != AHB_OKAY) begin
      fail($sformatf("%s of %03h: response %0d, expected OKAY", request.write ? "write" : "read", request.address, result.outcome));
      return;
    end
    if (request.kind == REQUEST_WRITE && epoch == core_reset_epoch) begin
      model_write(request.address, request.size, request.data, result.time_start, result.time_done);
    end
    if (request.kind == REQUEST_CHECK && result.data != expected) begin
      fail($sformatf("read of %03h: got %08h, expected %08h", request.address, result.data, expected));
    end
  endtask

  task automatic reg_write_sized(input logic [11:0] address, input logic [2:0] size, input logic [31:0] data);
    logic [31:0] read_data;
    logic [1:0] outcome;
    longint time_start;
    longint time_done;
    ahb_call(REQUEST_WRITE, 1, address, size, data, read_data, outcome, time_start, time_done);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    reg_write_sized(address, 3'd2, data);
  endtask

  task automatic reg_read_raw(input logic [11:0] address, input logic [2:0] size, output logic [31:0] data, output logic [1:0] outcome);
    longint time_start;
    longint time_done;
    ahb_call(REQUEST_RAW, 0, address, size, 32'h0, data, outcome, time_start, time_done);
  endtask

  task automatic reg_check_sized(input logic [11:0] address, input logic [2:0] size);
    logic [31:0] data;
    logic [1:0] outcome;
    longint time_start;
    longint time_done;
    ahb_call(REQUEST_CHECK, 0, address, size, 32'h0, data, outcome, time_start, time_done);
  endtask

  task automatic reg_check(input logic [11:0] address);
    reg_check_sized(address, 3'd2);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] outcome;
    reg_read_raw(address, 3'd2, data, outcome);
    if (outcome != AHB_OKAY) fail($sformatf("read of %03h: response %0d, expected OKAY", address, outcome));
  endtask

  // Status polls, which also place the decay passes in time
  task automatic poll_status();
    logic [31:0] data;
    logic [1:0] outcome;
    longint time_start;
    longint time_done;
    logic busy;
    ahb_transfer(0, REG_STATUS, 3'd2, 32'h0, data, outcome, time_start, time_done);
    if (outcome != AHB_OKAY) return;
    if (data[31:7] != 0) fail($sformatf("STATUS reserved bits set: %08h", data));
    for (int radar = 0; radar < 2; radar++) begin
      busy = data[STATUS_DECAY_A_BUSY + radar];
      if (busy && !decay_busy_seen[radar]) begin
        judge.start_decay(radar, registers.decay[radar][3:0], registers.decay[radar][7:4], decay_idle_poll[radar] - SPOKE_LATENCY);
        decay_pass_start[radar].push_back(time_start);
        decay_passes[radar]++;
      end
      if (!busy && decay_busy_seen[radar]) begin
        judge.end_decay(radar, time_done + 8);
        decay_pass_end[radar].push_back(time_done);
      end
      if (!busy) decay_idle_poll[radar] = time_start;
      decay_busy_seen[radar] = busy;
    end
  endtask

  initial begin
    forever begin
      @(posedge hclk);
      if (poll_enable && hresetn && core_rst_n) poll_status();
    end
  end

  // Common steps

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_hclk(input int count);
    repeat (count) @(posedge hclk);
  endtask

  // Models follow a core reset as soon as it is applied
  task automatic core_reset_begin();
    check_pixels_until(cycle);
    pixel_pending.delete();
    core_rst_n = 0;
    core_reset_applied = 1;

    // The reset takes every port out of its handshake at once
    spoke_ready_seen[0] = 0;
    spoke_ready_seen[1] = 0;
    chart_ready_seen = 0;
    trail_ready_seen = 0;
    pix_valid_seen = 0;
    core_reset_epoch++;
    reset_release_cycle = -1;
    registers.reset();
    streams.reset();
    judge.reset();
    for (int radar = 0; radar < 2; radar++) begin
      decay_busy_seen[radar] = 0;
      decay_idle_poll[radar] = cycle;
    end
    settle_at_frame = 0;
  endtask

  task automatic core_reset_end();
    core_rst_n = 1;
    release_ticks = 2;
    reset_release_cycle = cycle;
    spoke_after_release[0] = -1;
    spoke_after_release[1] = -1;
    chart_after_release = -1;
  endtask

  task automatic core_reset(input int cycles);
    @(posedge core_clk);
    #3;
    core_reset_begin();
    wait_cycles(cycles);
    #3;
    core_reset_end();
  endtask

  function automatic logic near(input real first, input real second);
    return (first - second < 0.3) && (second - first < 0.3);
  endfunction

  // Moves the present time off the clock edges and off the bench's sampling points 1 ns after
  // them, so that an asynchronous reset edge never shares a time step with one
  task automatic step_off_edges();
    real core_phase;
    real bus_phase;
    for (int attempt = 0; attempt < 16; attempt++) begin
      core_phase = $realtime - core_edge_time;
      bus_phase = $realtime - hclk_edge_time;
      if (!near(core_phase, 0.0) && !near(core_phase, 1.0) && !near(core_phase, core_period) &&
          !near(bus_phase, 0.0) && !near(bus_phase, 1.0) && !near(bus_phase, hclk_period)) return;
      #0.4;
    end
  endtask

  // Core reset of the minimum length from now
  task automatic core_reset_now(output realtime release_time);
    core_reset_begin();
    #(CORE_RESET_CYCLES * core_period);
    core_reset_end();
    release_time = $realtime;
  endtask

  // hresetn of the minimum length from now, released 1 ns after an hclk edge
  task automatic fabric_reset_now(output realtime release_time);
    realtime fall;
    fall = $realtime;
    hresetn = 0;
    do begin
      @(posedge hclk);
    end while ($realtime + 1.0 < fall + FABRIC_RESET_CYCLES * hclk_period - 0.001);
    #1;
    hresetn = 1;
    release_time = $realtime;
  endtask

  // Bus taken from the bus process
  task automatic own_bus();
    while (ahb_owned) @(posedge hclk);
    ahb_owned = 1;
  endtask

  // Read on the owned bus, its address sampled at the next hclk edge
  task automatic direct_read(input logic [11:0] address, output ahb_result_t result);
    ahb_request_t request;
    request = '0;
    request.address = address;
    request.size = 3'd2;
    ahb_perform(request, result);
  endtask

  // The first read whose address is sampled at least 100 ns after core_rst_n rose must be served
  task automatic read_after_core_view(input realtime release_time, input string context_text);
    ahb_result_t result;
    realtime sample_time;
    @(posedge hclk);
    #1;
    while ($realtime - 1.0 + hclk_period < release_time + CORE_VIEW_NS - 0.001) begin
      @(posedge hclk);
      #1;
    end
    sample_time = $realtime - 1.0 + hclk_period;
    direct_read(REG_DECAY_PERIOD_A, result);
    if (result.outcome != AHB_OKAY || result.data != registers.read(REG_DECAY_PERIOD_A)) begin
      fail($sformatf("%s: read sampled %0.1f ns after core_rst_n rose: response %0d data %08h, expected OKAY with %08h",
                     context_text, sample_time - release_time, result.outcome, result.data, registers.read(REG_DECAY_PERIOD_A)));
    end
  endtask

  // Access in the first cycle after hresetn
  function automatic void judge_first_access(input ahb_result_t result, input logic [11:0] address, input logic core_may_be_in_reset, input string context_text);
    logic [31:0] expected;
    expected = registers.read(address);
    if (result.outcome == AHB_ERROR && core_may_be_in_reset) return;
    if (result.outcome != AHB_OKAY || result.data != expected) begin
      fail($sformatf("%s: read in the first cycle after hresetn: response %0d data %08h, expected OKAY with %08h", context_text, result.outcome, result.data, expected));
    end else if (!core_may_be_in_reset && (result.waits < FIRST_ACCESS_WAITS_LOW || result.waits > FIRST_ACCESS_WAITS_HIGH)) begin
      fail($sformatf("%s: read in the first cycle after hresetn took %0d wait states, expected %0d to %0d", context_text, result.waits, FIRST_ACCESS_WAITS_LOW, FIRST_ACCESS_WAITS_HIGH));
    end
  endfunction

  // First stream handshakes after a core reset
  function automatic void judge_first_handshakes(input logic chart_expected, input string context_text);
    for (int radar = 0; radar < 2; radar++) begin
      if (spoke_after_release[radar] - reset_release_cycle != FIRST_HANDSHAKE_EDGE) begin
        fail($sformatf("%s: first radar %0d spoke handshake at edge %0d after core_rst_n rose, expected %0d", context_text, radar,
                       spoke_after_release[radar] < 0 ? -1 : spoke_after_release[radar] - reset_release_cycle, FIRST_HANDSHAKE_EDGE));
      end
    end
    if (chart_expected && chart_after_release - reset_release_cycle != FIRST_HANDSHAKE_EDGE) begin
      fail($sformatf("%s: first chart handshake at edge %0d after core_rst_n rose, expected %0d", context_text,
                     chart_after_release < 0 ? -1 : chart_after_release - reset_release_cycle, FIRST_HANDSHAKE_EDGE));
    end
  endfunction

  // Polls STATUS until the initial clear has ended
  task automatic wait_init();
    logic [31:0] data;
    logic [1:0] outcome;
    longint time_start;
    longint time_done;
    int polls;
    polls = 0;
    forever begin
      ahb_transfer(0, REG_STATUS, 3'd2, 32'h0, data, outcome, time_start, time_done);
      if (outcome == AHB_OKAY && data[STATUS_INIT_DONE]) break;
      if (outcome == AHB_OKAY) judge.init_low = time_start;
      polls++;
      if (polls > 400) begin
        fail("STATUS.init_done never rose");
        break;
      end
    end
    judge.init_confirmed = time_done;
  endtask

  function automatic logic colours_close(input logic [31:0] first, input logic [31:0] second);
    int difference;
    for (int channel = 0; channel < 3; channel++) begin
      difference = int'(first[channel * 8 +: 8]) - int'(second[channel * 8 +: 8]);
      if (difference > 8 || difference < -8) return 0;
    end
    return 1;
  endfunction

  // Palettes with semi-transparent entries whose colours differ within each radar by more
  // than 8 in some channel, so that a wrong level always gives a wrong colour
  task automatic program_palettes(input int alpha_low, input int alpha_high);
    logic [31:0] value [64];
    logic close;
    for (int entry = 0; entry < 64; entry++) begin
      do begin
        value[entry] = $urandom;
        close = 0;
        for (int other = entry - entry % 32; other < entry; other++) begin
          if (colours_close(value[entry], value[other])) close = 1;
        end
      end while (close);
      value[entry][31:24] = 8'(alpha_low + int'($urandom_range(alpha_high - alpha_low)));
      reg_write(REG_PALETTE + 12'(entry * 4), value[entry]);
    end
  endtask

  function automatic logic [31:0] random_chart();
    logic [31:0] value;
    value = $urandom;
    case ($urandom_range(3))
      0: value[31:24] = 8'h00;
      1: value[31:24] = 8'hFF;
      default: ;
    endcase
    return value;
  endfunction

  function automatic logic [15:0] random_trail();
    logic [15:0] value;
    value = 16'($urandom);
    value[15:12] = 4'($urandom_range(6));
    if ($urandom_range(15) == 0) value[15:12] = 4'hF;
    return value;
  endfunction

  // Lines of chart and trail words, made into words shortly before they are sent. line_words
  // may differ from 1,024 to misplace markers, and a line may feed one stream alone.
  function automatic void queue_words(input logic use_chart, input logic use_trail, input logic first_of_frame, input int line_words);
    line_request_t request;
    request.use_chart = use_chart;
    request.use_trail = use_trail;
    request.first_of_frame = first_of_frame;
    request.start_of_line = 1;
    request.words = line_words;
    line_requests.push_back(request);
    words_requested += line_words;
  endfunction

  // Words that continue the line, the first of them carrying chart_sof and trail_sof but not
  // chart_sol
  function automatic void queue_frame_start_in_line(input int words);
    line_request_t request;
    request.use_chart = 1;
    request.use_trail = 1;
    request.first_of_frame = 1;
    request.start_of_line = 0;
    request.words = words;
    line_requests.push_back(request);
    words_requested += words;
  endfunction

  function automatic void queue_line(input logic first_of_frame, input int line_words);
    queue_words(1, 1, first_of_frame, line_words);
  endfunction

  function automatic void expand_lines();
    line_request_t request;
    chart_item_t chart_item;
    trail_item_t trail_item;
    while (line_requests.size() > 0 && chart_source.size() < 64 && trail_source.size() < 64) begin
      request = line_requests.pop_front();
      words_requested -= request.words;
      for (int column = 0; column < request.words; column++) begin
        chart_item.data = random_chart();
        chart_item.sol = request.start_of_line && (column == 0);
        chart_item.sof = request.first_of_frame && (column == 0);
        trail_item.data = random_trail();
        trail_item.sof = request.first_of_frame && (column == 0);
        if (request.use_chart) chart_source.push_back(chart_item);
        if (request.use_trail) trail_source.push_back(trail_item);
      end
    end
  endfunction

  function automatic int chart_words_pending();
    return words_requested + chart_source.size();
  endfunction

  function automatic void drop_lines();
    line_requests.delete();
    words_requested = 0;
    chart_source.delete();
    trail_source.delete();
  endfunction

  function automatic void queue_frame(input int lines);
    for (int line = 0; line < lines; line++) queue_line(line == 0, LINE_WORDS);
  endfunction

  // A frame that shows every radar word in a quarter of the time of a full one, with two
  // lines of one word and one of 768 words a row and WINDOW_X at 0. The short lines count in
  // LINE_ERRORS, which the model follows.
  function automatic void queue_fast_frame(input int rows);
    for (int row = 0; row < rows; row++) begin
      queue_line(row == 0, 1);
      queue_line(0, 1);
      queue_line(0, WINDOW_PIXELS);
    end
  endfunction

  task automatic fast_frame(input int rows);
    if (registers.window_x != 0) reg_write(REG_WINDOW_X, 32'h0);
    queue_fast_frame(rows);
  endtask

  // Waits until every queued chart word has come out as a judged pixel
  task automatic wait_display_done();
    int waited;
    waited = 0;
    while (line_requests.size() > 0 || chart_source.size() > 0 || trail_source.size() > 0 || chart_valid_drive || trail_valid_drive) begin
      wait_cycles(64);
    end
    while (streams.pair_queue.size() > pixel_pending.size()) begin
      wait_cycles(16);
      waited += 16;
      if (waited > 20000) begin
        fail($sformatf("%0d pixels missing at the output", streams.pair_queue.size() - pixel_pending.size()));
        streams.pair_queue.delete();
        break;
      end
    end
    wait_cycles(int'(CHECK_LAG) + 4);
  endtask

  // Waits until the spoke sources are empty and the write buffers have drained
  task automatic wait_spokes_done(input int drain_cycles);
    spoke_traffic[0] = 0;
    spoke_traffic[1] = 0;
    while (spoke_requested[0] > 0 || spoke_requested[1] > 0 || spoke_queue[0].size() > 0 || spoke_queue[1].size() > 0 || spoke_valid_drive[0] || spoke_valid_drive[1]) begin
      wait_cycles(8);
    end
    wait_cycles(drain_cycles);
  endtask

  function automatic void queue_spokes(input int radar, input int count);
    spoke_requested[radar] += count;
  endfunction

  function automatic void spoke_defaults();
    for (int radar = 0; radar < 2; radar++) begin
      spoke_idle_percent[radar] = 0;
      spoke_traffic[radar] = 0;
      spoke_bank_mode[radar] = 0;
      spoke_bank_choice[radar] = 0;
      spoke_drop_percent[radar] = 0;
      spoke_row_low[radar] = 0;
      spoke_row_high[radar] = 31;
      spoke_toggle[radar] = 0;
    end
  endfunction

  // Settles the scoreboard and shows one whole frame, which judges every bank word
  task automatic check_all_words();
    if (registers.window_x != 0) reg_write(REG_WINDOW_X, 32'h0);
    settle_at_frame = 1;
    queue_fast_frame(32);
    wait_display_done();
  endtask

  task automatic check_counters();
    reg_check(REG_DROPS_A);
    reg_check(REG_DROPS_B);
    reg_check(REG_LINE_ERRORS);
    reg_check(REG_ALIGN_DROPS);
  endtask

  task automatic start_up();
    core_reset(CORE_RESET_CYCLES + 4);
    wait_init();
  endtask

  // Tests

  task automatic test_workload();
    spoke_defaults();
    start_up();
    program_palettes(48, 220);
    reg_write(REG_BACKGROUND, 32'h0020_4060);

    // Preload both pictures while the display is idle
    queue_spokes(0, 3000);
    queue_spokes(1, 3000);
    wait_spokes_done(200);

    // One frame band with spoke traffic on both radars and every stream ready
    measure_figures = 1;
    spoke_drop_percent[0] = 3;
    spoke_drop_percent[1] = 3;
    spoke_traffic[0] = 1;
    spoke_traffic[1] = 1;
    queue_frame(RADAR_LINES + 4);
    while (chart_words_pending() > 4 * LINE_WORDS) wait_cycles(256);
    wait_spokes_done(300);
    wait_display_done();
    measure_figures = 0;
    if (line_pixels == LINE_WORDS) begin
      if (line_last_time - line_first_time + 1 > worst_line_cycles) worst_line_cycles = line_last_time - line_first_time + 1;
      measured_lines++;
    end
    $display("FIGURE line_cycles %0d", worst_line_cycles);
    $display("FIGURE first_pixel_cycles %0d", worst_first_pixel);
    if (measured_lines < RADAR_LINES + 4) fail($sformatf("only %0d complete lines measured", measured_lines));
    if (worst_line_cycles > LINE_WORDS) fail($sformatf("line_cycles %0d above %0d", worst_line_cycles, LINE_WORDS));
    if (worst_first_pixel > 17) fail($sformatf("first_pixel_cycles %0d above 17", worst_first_pixel));
    check_counters();
  endtask

  task automatic test_spoke();
    longint span;
    spoke_defaults();
    start_up();
    program_palettes(96, 200);

    // Random bursts on both radars
    for (int burst = 0; burst < 6; burst++) begin
      queue_spokes(0, 20 + int'($urandom_range(60)));
      queue_spokes(1, 20 + int'($urandom_range(60)));
      wait_cycles(int'($urandom_range(80)));
    end
    wait_spokes_done(300);

    // Same-bank words move at one every two cycles
    for (int radar = 0; radar < 2; radar++) begin
      spoke_bank_mode[radar] = 1;
      spoke_bank_choice[radar] = radar + 1;
      spoke_accepted[radar] = 0;
      queue_spokes(radar, 200);
    end
    wait_spokes_done(300);
    for (int radar = 0; radar < 2; radar++) begin
      span = spoke_last_time[radar] - spoke_first_time[radar] + 1;
      if (span > 2 * 200 + 8) fail($sformatf("radar %0d: 200 words to one bank took %0d cycles", radar, span));
    end

    // Back-to-back words to one address
    for (int radar = 0; radar < 2; radar++) begin
      for (int word = 0; word < 24; word++) begin
        spoke_queue[radar].push_back(make_spoke(7, 13, 4'($urandom_range(15)), 16'($urandom)));
      end
      for (int word = 0; word < 8; word++) begin
        spoke_queue[radar].push_back(make_spoke(7, 13, 4'hF, {4'(word), 4'(15 - word), 4'(word * 2), 4'(word)}));
        spoke_queue[radar].push_back(make_spoke(7, 17, 4'hF, {4'(word), 4'(15 - word), 4'(word * 2), 4'(word)}));
      end
    end
    wait_spokes_done(300);

    // Alternating banks move at one word a cycle
    for (int radar = 0; radar < 2; radar++) begin
      spoke_bank_mode[radar] = 2;
      spoke_bank_choice[radar] = radar * 2;
      spoke_accepted[radar] = 0;
      queue_spokes(radar, 256);
    end
    wait_spokes_done(300);
    for (int radar = 0; radar < 2; radar++) begin
      span = spoke_last_time[radar] - spoke_first_time[radar] + 1;
      if (span > 256 + 8) fail($sformatf("radar %0d: 256 words alternating between two banks took %0d cycles", radar, span));
    end

    // Rows 32 to 63 are dropped and counted
    spoke_defaults();
    for (int radar = 0; radar < 2; radar++) begin
      spoke_drop_percent[radar] = 30;
      queue_spokes(radar, 120);
    end
    wait_spokes_done(300);
    check_counters();
    reg_write(REG_DROPS_A, 32'h0);
    reg_check(REG_DROPS_A);
    reg_check(REG_DROPS_B);

    // Drop counts up to saturation, one word a cycle
    for (int radar = 0; radar < 2; radar++) spoke_drop_percent[radar] = 100;
    foreach (DROP_CHECKPOINTS[point]) begin
      for (int radar = 0; radar < 2; radar++) queue_spokes(radar, DROP_CHECKPOINTS[point] - registers.drops[radar]);
      wait_spokes_done(64);
      reg_check(REG_DROPS_A);
      reg_check(REG_DROPS_B);
    end
    for (int radar = 0; radar < 2; radar++) queue_spokes(radar, 100);
    wait_spokes_done(64);
    reg_check(REG_DROPS_A);
    reg_check(REG_DROPS_B);

    // Any write clears a saturated count
    reg_write(REG_DROPS_A, 32'h0);
    reg_check(REG_DROPS_A);
    reg_check(REG_DROPS_B);
    reg_write_sized(REG_DROPS_B + 12'd1, 3'd0, 32'h0);
    reg_check(REG_DROPS_B);
    for (int radar = 0; radar < 2; radar++) queue_spokes(radar, 3);
    wait_spokes_done(64);
    check_counters();
    spoke_defaults();

    check_all_words();
  endtask

  task automatic test_decay();
    int period;
    longint loop_start;
    logic [15:0] levels;
    spoke_defaults();
    start_up();
    program_palettes(96, 200);

    // One word of high levels for each address of radar A bank 2, sent while a pass with
    // steps of 1 takes every other slot of that bank. A word that the bank accepts and then
    // loses leaves its cells at zero, where every allowed order gives the level or one less.
    poll_enable = 1;
    wait_hclk(20);
    reg_write(REG_DECAY_PERIOD_A, 32'h0);
    reg_write(REG_DECAY_A, 32'h0000_0111);
    loop_start = cycle;
    while (!decay_busy_seen[0]) begin
      wait_cycles(16);
      if (cycle - loop_start > 2 * 65536) begin
        fail("no decay pass of radar A started");
        break;
      end
    end
    for (int address = 0; address < 512; address++) begin
      for (int cell_index = 0; cell_index < 4; cell_index++) levels[cell_index * 4 +: 4] = 4'(10 + $urandom_range(5));
      spoke_queue[0].push_back(make_spoke(address / 16, (address % 16) * 4 + 2, 4'hF, levels));
    end
    reg_write(REG_DECAY_A, 32'h0000_0011);
    wait_spokes_done(100);
    while (decay_busy_seen[0]) wait_cycles(64);
    wait_cycles(200);
    poll_enable = 0;
    wait_hclk(40);
    check_all_words();
    note($sformatf("radar A: %0d decay passes with bank 2 traffic", decay_passes[0]));
    decay_pass_start[0].delete();
    decay_pass_end[0].delete();
    decay_passes[0] = 0;

    queue_spokes(0, 2500);
    queue_spokes(1, 2500);
    wait_spokes_done(200);

    // Minimum period on both radars with full-rate spoke traffic, radar A into one bank
    poll_enable = 1;
    wait_hclk(20);
    reg_write(REG_DECAY_PERIOD_A, 32'h0);
    reg_write(REG_DECAY_PERIOD_B, 32'd64);
    reg_write(REG_DECAY_A, 32'h0000_0112);
    reg_write(REG_DECAY_B, 32'h0000_0131);
    ready_low_measure = 1;
    spoke_bank_mode[0] = 1;
    spoke_bank_choice[0] = 3;
    spoke_traffic[0] = 1;
    spoke_traffic[1] = 1;
    period = registers.decay_cycles(0);
    loop_start = cycle;
    while (decay_passes[0] < 3 || decay_passes[1] < 3) begin
      wait_cycles(256);
      if (cycle - loop_start > 10 * period) begin
        fail($sformatf("only %0d and %0d decay passes seen", decay_passes[0], decay_passes[1]));
        break;
      end
    end
    ready_low_measure = 0;
    wait_spokes_done(100);
    reg_write(REG_DECAY_A, 32'h0000_0012);
    reg_write(REG_DECAY_B, 32'h0000_0031);
    wait_cycles(100);
    while (decay_busy_seen[0] || decay_busy_seen[1]) wait_cycles(64);
    wait_cycles(200);
    poll_enable = 0;
    wait_hclk(40);

    for (int radar = 0; radar < 2; radar++) begin
      note($sformatf("radar %0d: %0d decay passes, longest spoke ready low %0d cycles", radar, decay_passes[radar], ready_low_longest[radar]));
      if (ready_low_longest[radar] > DECAY_STALL_BOUND) begin
        fail($sformatf("radar %0d: spk_ready low for %0d cycles during decay, bound %0d", radar, ready_low_longest[radar], DECAY_STALL_BOUND));
      end
      foreach (decay_pass_start[radar][pass]) begin
        note($sformatf("radar %0d: decay pass seen from cycle %0d to %0d", radar, decay_pass_start[radar][pass], pass < decay_pass_end[radar].size() ? decay_pass_end[radar][pass] : -1));
      end
      for (int pass = 1; pass < decay_pass_start[radar].size(); pass++) begin
        longint interval;
        interval = decay_pass_start[radar][pass] - decay_pass_start[radar][pass - 1];
        if (interval < period - 64 || interval > period + 64) begin
          fail($sformatf("radar %0d: decay passes %0d cycles apart, period %0d", radar, interval, period));
        end
      end
    end
    check_all_words();
  endtask

  // Spoke words aimed at the words that the display reads next
  function automatic void queue_display_spokes(input int radar, input int count);
    cell_place_t place;
    for (int word = 0; word < count; word++) begin
      place = display_place(streams.line, streams.column + 16 + word * 12, registers.window_x[9:0], streams.scroll[radar].column_offset, streams.scroll[radar].row_offset);
      if (!place.visible) continue;
      spoke_queue[radar].push_back(make_spoke(int'(place.row), int'(place.column[7:2]), 4'hF, 16'($urandom)));
    end
  endfunction

  task automatic scroll_update(input int radar, input logic [18:0] value);
    reg_write(radar == 0 ? REG_SCROLL_A : REG_SCROLL_B, {13'h0, value});
  endtask

  // A frame that starts while the initial clear runs, with the pixels held across its end.
  // Lines 0 to 92 are one word long, so line 93 reads memory row 31 while the clear still
  // runs. The clear reaches that row last, so those words hold what the macros held before
  // the reset, and each of their pixels must show the radar layer transparent, or as level
  // zero where the bench cannot tell whether the read came before init_done.
  task automatic frame_during_initial_clear(input int reset_cycles);
    longint release_cycle;
    core_reset(reset_cycles);
    for (int line = 0; line < 93; line++) queue_line(line == 0, 1);
    queue_line(0, LINE_WORDS);
    queue_line(0, LINE_WORDS);

    // Hold in the radar window of line 93, several hundred cycles before the clear ends, as
    // the last pixel of a word leaves. The word then being read has most of its pixels
    // still to come.
    wait_cycles(400 + int'($urandom_range(300)));
    while (last_pixel_line == 93 && (last_pixel_column - 128) % 12 != 10) wait_cycles(1);
    pix_hold_low = 1;
    held_stall_cycle = cycle;
    wait_init();
    if (judge.init_low < held_stall_cycle) fail("bench timing: no STATUS poll after the pixels were held saw init_done low");

    // Palettes with a distinct colour for each level, then the release
    program_palettes(96, 200);
    wait_cycles(16);
    held_pixels[0] = 0;
    held_pixels[1] = 0;
    held_release_serial = pixels_seen;
    held_counting = 1;
    pix_hold_low = 0;
    release_cycle = cycle;
    wait_display_done();
    held_counting = 0;
    note($sformatf("pixels held from cycle %0d to %0d across init_done, seen low at %0d and high at %0d; %0d and %0d pixels after the release showed words read before it",
                   held_stall_cycle, release_cycle, judge.init_low, judge.init_confirmed, held_pixels[0], held_pixels[1]));
    for (int radar = 0; radar < 2; radar++) begin
      if (held_pixels[radar] == 0) fail($sformatf("radar %0d: no word read before init_done was shown after the release", radar));
    end
  endtask

  task automatic test_scroll();
    spoke_defaults();
    frame_during_initial_clear(CORE_RESET_CYCLES + 4);
    queue_spokes(0, 3000);
    queue_spokes(1, 3000);
    wait_spokes_done(200);

    // Column and row moves with clears
    scroll_update(0, {3'b000, 3'b000, 5'd0, 8'd4});
    scroll_update(1, {3'b000, 3'b000, 5'd1, 8'd0});
    fast_frame(16);
    wait_display_done();

    // Full spoke FIFO at the frame start, every word in bank 1. The move exposes memory
    // columns 4 to 11, so one word in 16 (word column 1) falls on exposed cells.
    scroll_update(0, {3'b000, 3'b000, 5'd0, 8'd12});
    spoke_bank_mode[0] = 1;
    spoke_bank_choice[0] = 1;
    spoke_traffic[0] = 1;
    wait_cycles(200);
    ready_low_longest[0] = 0;
    ready_low_measure = 1;
    fast_frame(16);
    wait_cycles(3000);
    ready_low_measure = 0;
    if (ready_low_longest[0] > CLEAR_STALL_BOUND) fail($sformatf("spk_a_ready low for %0d cycles during a scroll clear, bound %0d", ready_low_longest[0], CLEAR_STALL_BOUND));
    note($sformatf("longest spk_a_ready low during the scroll clear: %0d cycles", ready_low_longest[0]));
    wait_spokes_done(0);
    wait_display_done();
    spoke_defaults();

    // Large move with its clear still running in line 0
    scroll_update(0, {3'b000, 3'b000, 5'd0, 8'd152});
    scroll_update(1, {3'b000, 3'b000, 5'd18, 8'd0});
    queue_spokes(0, 40);
    queue_spokes(1, 40);
    fast_frame(16);

    // Pixels stop while the clear runs, so words read under the mask wait past its end
    wait_cycles(40);
    pix_hold_low = 1;
    wait_cycles(1400);
    pix_hold_low = 0;
    wait_display_done();

    // Direction bits
    scroll_update(0, {3'b001, 3'b000, 5'd0, 8'd139});
    scroll_update(1, {3'b010, 3'b000, 5'd16, 8'd0});
    fast_frame(16);
    wait_display_done();
    queue_spokes(0, 500);
    queue_spokes(1, 500);
    wait_spokes_done(200);

    // Both axes backwards, and clear_all
    scroll_update(0, {3'b011, 3'b000, 5'd20, 8'd200});
    scroll_update(1, {3'b100, 3'b000, 5'd16, 8'd0});
    fast_frame(16);
    wait_display_done();
    queue_spokes(0, 400);
    queue_spokes(1, 400);

    // Echoes in every word of memory row 31, which the display reads during the initial
    // clear after the core reset below
    for (int radar = 0; radar < 2; radar++) begin
      for (int word_column = 0; word_column < 64; word_column++) begin
        spoke_queue[radar].push_back(make_spoke(31, word_column, 4'hF, 16'($urandom) | 16'h1111));
      end
    end
    wait_spokes_done(200);
    scroll_update(1, {3'b000, 3'b000, 5'd16, 8'd8});
    check_all_words();

    // A core reset after partial clears of both radars, with a frame under way during the
    // initial clear. The clear must still reach every cell, and every word must show level
    // zero before any spoke word.
    frame_during_initial_clear(CORE_RESET_CYCLES);
    check_all_words();

    update_during_initial_clear();
  endtask

  // Updates applied at a frame start while the initial clear runs, with both write buffers
  // full of words aimed at the cells that they expose, each spoke word on a bank word of its
  // own. The words accepted before the frame start have waited since the reset. They must be
  // written before the scroll clear, which leaves their cells at level zero, and the later
  // words after it, so that they keep their levels.
  task automatic update_during_initial_clear();
    logic [18:0] update [2];
    logic [15:0] levels;
    longint previous_start;
    longint accepted_start [2];
    longint accepted_before [2];
    int row;
    int word_column;
    spoke_defaults();
    core_reset(CORE_RESET_CYCLES);

    // Radar A memory columns 0 to 7, radar B memory rows 0 to 3
    update[0] = {3'b000, 3'b000, 5'd0, 8'd8};
    update[1] = {3'b000, 3'b000, 5'd4, 8'd0};
    for (int radar = 0; radar < 2; radar++) begin
      accepted_start[radar] = spoke_accepted[radar];
      for (int word = 0; word < 40; word++) begin
        row = (radar == 0) ? word % 32 : word % 4;
        word_column = (radar == 0) ? word / 32 : word / 4;
        for (int cell_index = 0; cell_index < 4; cell_index++) levels[cell_index * 4 +: 4] = 4'(1 + $urandom_range(14));
        spoke_queue[radar].push_back(make_spoke(row, word_column, 4'hF, levels));
      end
    end
    wait_cycles(40);
    scroll_update(0, update[0]);
    scroll_update(1, update[1]);
    wait_cycles(int'(rvc_stream_model::WRITE_MARGIN) + 4);

    // The frame start, with the buffers full since the reset
    previous_start = frame_start_cycle;
    fast_frame(16);
    while (frame_start_cycle == previous_start) wait_cycles(1);
    for (int radar = 0; radar < 2; radar++) begin
      accepted_before[radar] = spoke_accepted[radar] - accepted_start[radar];
      if (accepted_before[radar] == 0) fail($sformatf("bench timing: radar %0d accepted no word before the frame start", radar));
    end
    wait_init();
    if (judge.init_low < frame_start_cycle) fail("bench timing: no STATUS poll after the frame start saw init_done low");
    note($sformatf("update during the initial clear: %0d and %0d words accepted before the frame start", accepted_before[0], accepted_before[1]));

    // Past the masking of the exposed cells, every word judged
    program_palettes(96, 200);
    wait_spokes_done(200);
    wait_display_done();
    while (cycle < frame_start_cycle + rvc_stream_model::CLEAR_BOUND) wait_cycles(64);
    check_all_words();
  endtask

  // An offered word cannot be withdrawn, so only the words not yet offered are dropped
  function automatic void stop_converter(input int radar);
    int unsent;
    converter_mode[radar] = CONVERTER_OFF;
    unsent = spoke_queue[radar].size();
    spoke_queue[radar].delete();
    repeat (unsent) void'(converter_tags[radar].pop_back());
  endfunction

  // After an update every cell that it exposed must be at level zero in each state that the display
  // left open, apart from new echoes, which the converter keeps off those cells. A level there is an
  // old-offset echo, shown at the opposite edge.
  function automatic void check_exposed_clear(input int radar, input exposure_t exposure);
    logic [3:0] cells;
    logic [7:0] value;
    int index;
    int echoes;
    int checked;
    echoes = 0;
    checked = 0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int address = 0; address < 512; address++) begin
        cells = exposed_cells(exposure, 2'(bank), 9'(address));
        if (cells == 0) continue;
        index = (radar * 4 + bank) * 512 + address;
        foreach (judge.words.states[index][position]) begin
          for (int cell_index = 0; cell_index < 4; cell_index++) begin
            if (!cells[cell_index]) continue;
            checked++;
            value = judge.words.states[index][position].word[cell_index * 8 +: 8];
            if (value == 0) continue;
            echoes++;
            if (echoes <= 3) begin
              fail($sformatf("radar %0d: level %02h at memory row %0d column %0d, a cell that the update exposed, so the echo shows at the opposite edge",
                             radar, value, address / 16, word_column(2'(bank), 9'(address), cell_index)));
            end
          end
        end
      end
    end
    note($sformatf("radar %0d: %0d exposed cells checked, %0d with a level", radar, checked, echoes));
  endfunction

  // Scroll updates under the rule for the scan converter and the software. With +break_rule the
  // converter keeps sending old-offset words until STATUS shows the update applied.
  task automatic test_scroll_hold();
    int column_step [2][2];
    int row_step [2][2];
    logic [18:0] update [2];
    logic [7:0] new_column;
    logic [4:0] new_row;
    logic [31:0] data;
    int polls;
    longint applied_cycle;
    column_step = '{'{12, -8}, '{-20, 100}};
    row_step = '{'{0, 3}, '{-5, 7}};
    spoke_defaults();
    start_up();
    program_palettes(96, 200);
    queue_spokes(0, 2000);
    queue_spokes(1, 2000);
    wait_spokes_done(200);

    for (int round = 0; round < 2; round++) begin
      for (int radar = 0; radar < 2; radar++) begin
        new_column = 8'(int'(streams.scroll[radar].column_offset) + column_step[round][radar]);
        new_row = 5'(int'(streams.scroll[radar].row_offset) + row_step[round][radar]);
        update[radar] = {1'b0, row_step[round][radar] < 0, column_step[round][radar] < 0, 3'b000, new_row, new_column};
        converter_exposure[radar] = exposure_of(streams.scroll[radar].column_offset, streams.scroll[radar].row_offset, update[radar]);
        update_write_cycle[radar] = rvc_scoreboard_pkg::FOREVER;
        late_old_words[radar] = 0;
        converter_old_words[radar] = 0;
        converter_old_exposed[radar] = 0;
        converter_new_words[radar] = 0;
        converter_mode[radar] = CONVERTER_OLD;
      end
      wait_cycles(400 + int'($urandom_range(500)));

      // The converter stops offering words, and the software waits until it is idle
      if (!converter_breaks_rule) begin
        stop_converter(0);
        stop_converter(1);
        while (spoke_valid_drive[0] || spoke_valid_drive[1]) wait_cycles(1);
      end
      for (int radar = 0; radar < 2; radar++) begin
        scroll_update(radar, update[radar]);
        update_write_cycle[radar] = cycle;
      end
      fast_frame(8);

      // STATUS.scroll_x_pending falls at the frame start that applies the update
      polls = 0;
      while (converter_mode[0] != CONVERTER_NEW || converter_mode[1] != CONVERTER_NEW) begin
        reg_read(REG_STATUS, data);
        for (int radar = 0; radar < 2; radar++) begin
          if (converter_mode[radar] != CONVERTER_NEW && !data[STATUS_SCROLL_A_PENDING + radar]) begin
            stop_converter(radar);
            converter_mode[radar] = CONVERTER_NEW;
          end
        end
        polls++;
        if (polls > 2000) begin
          fail("STATUS still shows a scroll update pending after 2,000 reads");
          break;
        end
      end
      applied_cycle = frame_start_cycle;

      // New echoes wait for the clear, then the pictures are judged whole
      wait_cycles(1500);
      stop_converter(0);
      stop_converter(1);
      wait_spokes_done(200);
      wait_display_done();
      check_all_words();
      for (int radar = 0; radar < 2; radar++) begin
        note($sformatf("round %0d radar %0d: update %05h written at cycle %0d, frame start at %0d; %0d old-offset words (%0d on exposed cells), %0d after the frame start, %0d new-offset words",
                       round, radar, update[radar], update_write_cycle[radar], applied_cycle, converter_old_words[radar], converter_old_exposed[radar],
                       late_old_words[radar], converter_new_words[radar]));
        if (converter_old_exposed[radar] == 0) fail($sformatf("round %0d radar %0d: no old-offset word reached the exposed cells", round, radar));
        check_exposed_clear(radar, converter_exposure[radar]);
      end
    end
    check_counters();
  endtask

  task automatic test_display();
    spoke_defaults();
    start_up();
    program_palettes(96, 200);

    // Level zero in every word of every bank after the initial clear, before any spoke word.
    // The radar B column offset of 4 starts each line in its bank 1 columns.
    scroll_update(1, {3'b000, 3'b000, 5'd0, 8'd4});
    check_all_words();
    queue_spokes(0, 3000);
    queue_spokes(1, 3000);
    wait_spokes_done(200);

    // Port-0 writes to the words on display, without and then with pixel backpressure, and
    // radar B over radar A
    reg_write(REG_LAYER_ORDER, 32'h6C);
    fast_frame(32);
    for (int round = 0; round < 80; round++) begin
      pix_stall_percent = (round >= 40) ? 40 : 0;
      if (round % 10 == 5) pix_hold_low = 1;
      wait_cycles(int'($urandom_range(30)) + 10);
      pix_hold_low = 0;
      queue_display_spokes(0, 3);
      queue_display_spokes(1, 3);
      wait_cycles(300);
    end
    pix_stall_percent = 0;
    wait_display_done();
    wait_spokes_done(100);

    // Clear, decay and spoke operations back to back on one word. The new radar B column
    // offset of 28 starts each line in its bank 3 columns.
    poll_enable = 1;
    wait_hclk(20);
    reg_write(REG_DECAY_PERIOD_B, 32'h0);
    reg_write(REG_DECAY_B, 32'h0000_0121);
    scroll_update(1, {3'b000, 3'b000, 5'd18, 8'd28});
    while (!decay_busy_seen[1]) wait_cycles(16);
    fast_frame(12);
    spoke_traffic[1] = 1;
    wait_cycles(3000);
    wait_spokes_done(0);
    wait_display_done();
    reg_write(REG_DECAY_B, 32'h0000_0021);
    wait_cycles(100);
    while (decay_busy_seen[1]) wait_cycles(64);
    wait_cycles(200);
    poll_enable = 0;
    wait_hclk(40);
    check_all_words();

    // Frame starts in mid-word, from the reset values
    frame_starts_in_word();
  endtask

  // Radar A half transparent with its level in red, radar B opaque with its level in green,
  // and blue telling live from persistence, so that each pixel shows the levels of both radars
  task automatic program_level_palettes();
    logic [31:0] value;
    for (int radar = 0; radar < 2; radar++) begin
      for (int kind = 0; kind < 2; kind++) begin
        for (int level = 0; level < 16; level++) begin
          if (radar == 0) value = {8'h80, 8'(level * 16 + 8), 8'h00, (kind == 0) ? 8'h00 : 8'hFF};
          else value = {8'hFF, 8'h00, 8'(level * 16 + 8), (kind == 0) ? 8'h40 : 8'h80};
          reg_write(REG_PALETTE + 12'((radar * 32 + kind * 16 + level) * 4), value);
        end
      end
    end
  endtask

  // Full lines 0 to full_lines - 1, then 400 words of the next line with chart_sol on the
  // first. The word at pixel 400 starts the frame without chart_sol, and 299 words follow.
  // Pixel 400 is cell 2 of word column 22 (pixels 392 to 403), so the frame starts in
  // mid-word, and the display must show the word of row 0 from there.
  task automatic frame_start_in_word(input int full_lines, input logic clear_radar_a);
    longint previous_start;
    previous_start = frame_start_cycle;
    queue_frame(full_lines);
    queue_line(0, 400);
    queue_frame_start_in_line(300);

    // clear_all of radar A with its offsets unchanged, applied at the frame start in mid-word,
    // not at line 0
    if (clear_radar_a) begin
      while (frame_start_cycle == previous_start) wait_cycles(16);
      scroll_update(0, 19'h4_0000);
    end
    wait_display_done();
    if (streams.scroll[0].pending || streams.scroll_posts[0].size() > 0) fail("bench timing: the SCROLL_A update missed the frame start in mid-word");
  endtask

  task automatic frame_starts_in_word();
    start_up();
    program_level_palettes();

    // Radar A level by word column, radar B level by memory row
    for (int row = 0; row < 32; row++) begin
      for (int word_column = 0; word_column < 64; word_column++) begin
        spoke_queue[0].push_back(make_spoke(row, word_column, 4'hF, {4{4'(1 + word_column % 15)}}));
        spoke_queue[1].push_back(make_spoke(row, word_column, 4'hF, {4{4'(1 + row % 15)}}));
      end
    end
    wait_spokes_done(200);

    // From display row 3 to row 0 in word column 22, where radar A has one level in both rows
    frame_start_in_word(9, 0);

    // From line 97, which shows no radar, so port 1 has read nothing since line 95
    frame_start_in_word(97, 0);

    // Every cell exposed at the frame start, so the word shows level zero from pixel 400. This
    // case comes last because it empties radar A.
    frame_start_in_word(9, 1);
    check_counters();
  endtask

  task automatic test_regs();
    logic [11:0] address;
    logic [31:0] data;
    logic [1:0] outcome;
    logic [11:0] rw_registers [10];
    rw_registers = '{REG_CTRL, REG_LAYER_ORDER, REG_BACKGROUND, REG_WINDOW_X, REG_SCROLL_A, REG_DECAY_A, REG_DECAY_PERIOD_A,
                     REG_SCROLL_B, REG_DECAY_B, REG_DECAY_PERIOD_B};
    spoke_defaults();
    start_up();

    // Reset values
    for (int offset = 0; offset < 12'h50; offset += 4) begin
      if (12'(offset) != REG_STATUS) reg_check(12'(offset));
    end
    for (int entry = 0; entry < 64; entry += 7) reg_check(REG_PALETTE + 12'(entry * 4));
    reg_read(REG_STATUS, data);
    if (data != 32'h1) fail($sformatf("STATUS after the initial clear: %08h, expected 00000001", data));

    // Words, halfwords and bytes in every register
    foreach (rw_registers[position]) begin
      address = rw_registers[position];
      reg_write(address, $urandom);
      reg_check(address);
      reg_write_sized(address + 12'd2, 3'd1, $urandom);
      reg_check(address);
      reg_write_sized(address, 3'd1, $urandom);
      reg_check_sized(address + 12'd2, 3'd1);
      for (int lane = 0; lane < 4; lane++) begin
        reg_write_sized(address + 12'(lane), 3'd0, $urandom);
        reg_check_sized(address + 12'(lane), 3'd0);
      end
    end

    // Decay off again before any bank holds a level
    reg_write(REG_DECAY_A, 32'h0000_0011);
    reg_write(REG_DECAY_B, 32'h0000_0011);
    reg_write(REG_DECAY_PERIOD_A, 32'h0000_0400);
    reg_write(REG_DECAY_PERIOD_B, 32'h0000_0400);
    forever begin
      reg_read(REG_STATUS, data);
      if (data[STATUS_DECAY_B_BUSY:STATUS_DECAY_A_BUSY] == 0) break;
    end

    // Read-only and unmapped words
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_check(REG_ID);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_read(REG_STATUS, data);
    if (data[31:7] != 0 || data[0] != 1) fail($sformatf("STATUS after a write: %08h", data));
    for (int probe = 0; probe < 8; probe++) begin
      address = 12'h048 + 12'(4 * $urandom_range(237));
      if (probe == 0) address = 12'h018;
      if (probe == 1) address = 12'h01C;
      if (probe == 2) address = 12'h500 + 12'(4 * $urandom_range(191));
      reg_write(address, $urandom);
      reg_check(address);
    end

    // Palettes
    for (int entry = 0; entry < 64; entry++) reg_write(REG_PALETTE + 12'(entry * 4), $urandom);
    for (int entry = 0; entry < 64; entry++) reg_check(REG_PALETTE + 12'(entry * 4));
    reg_write_sized(REG_PALETTE + 12'h013, 3'd0, 32'hAB00_0000);
    reg_write_sized(REG_PALETTE + 12'h0F2, 3'd1, 32'h1234_0000);
    reg_check(REG_PALETTE + 12'h010);
    reg_check(REG_PALETTE + 12'h0F0);
    reg_check_sized(REG_PALETTE + 12'h0F1, 3'd0);

    // Bad sizes and misaligned accesses end with ERROR and change nothing
    reg_write_sized(REG_BACKGROUND, 3'd3, 32'h00FF_FFFF);
    reg_write_sized(REG_BACKGROUND + 12'd1, 3'd1, 32'h00FF_FFFF);
    reg_write_sized(REG_BACKGROUND + 12'd2, 3'd2, 32'h00FF_FFFF);
    reg_write_sized(REG_PALETTE + 12'd3, 3'd1, 32'hFFFF_FFFF);
    reg_write_sized(REG_PALETTE, 3'd4, 32'hFFFF_FFFF);
    reg_check_sized(REG_CTRL + 12'd1, 3'd2);
    reg_check_sized(REG_CTRL + 12'd3, 3'd1);
    reg_check_sized(REG_CTRL, 3'd7);
    reg_check(REG_BACKGROUND);
    reg_check(REG_PALETTE);

    // IDLE and BUSY transfers and hsel low are zero-wait OKAY and do nothing
    while (ahb_owned) @(posedge hclk);
    ahb_owned = 1;
    for (int kind = 0; kind < 3; kind++) begin
      @(posedge hclk);
      #1;
      hsel_drive = (kind != 2);
      htrans_drive = (kind == 1) ? 2'b01 : ((kind == 2) ? 2'b10 : 2'b00);
      haddr_drive = REG_BACKGROUND;
      hwrite_drive = 1;
      hsize_drive = 3'd2;
      @(posedge hclk);
      #1;
      hsel_drive = 0;
      htrans_drive = 2'b00;
      hwdata_drive = 32'h0011_2233;
      if (!hreadyout || hresp) fail($sformatf("transfer kind %0d: hreadyout %0d hresp %0d, expected zero-wait OKAY", kind, hreadyout, hresp));
    end
    ahb_owned = 0;
    reg_check(REG_BACKGROUND);

    // Display settings between lines, palette writes against pixels in flight
    queue_spokes(0, 2000);
    queue_spokes(1, 2000);
    wait_spokes_done(200);
    program_palettes(64, 255);
    for (int step = 0; step < 5; step++) begin
      reg_write(REG_LAYER_ORDER, $urandom);
      reg_write(REG_BACKGROUND, $urandom);
      reg_write(REG_CTRL, (step == 4) ? 32'hF : 32'($urandom_range(15)));
      reg_write(REG_WINDOW_X, 32'($urandom_range(300)));
      for (int line = 0; line < 4; line++) queue_line(line == 0 && step == 0, LINE_WORDS);
      while (chart_words_pending() > LINE_WORDS * 3) wait_cycles(32);
      for (int write = 0; write < 16; write++) reg_write(REG_PALETTE + 12'(4 * $urandom_range(63)), $urandom);
      wait_display_done();
    end
    reg_write(REG_LAYER_ORDER, 32'hE4);
    reg_check(REG_LAYER_ORDER);
    reg_read_raw(REG_ID, 3'd2, data, outcome);
    if (outcome != AHB_OKAY || data != ID_VALUE) fail($sformatf("ID read: response %0d data %08h", outcome, data));
    check_all_words();
  endtask

  task automatic test_errors();
    logic [31:0] data;
    logic [1:0] outcome;
    longint time_start;
    longint time_done;
    spoke_defaults();
    start_up();
    program_palettes(96, 200);
    queue_spokes(0, 1000);
    queue_spokes(1, 1000);
    wait_spokes_done(200);

    // Lines that end early and late, a frame that starts early and one that starts late
    queue_line(1, LINE_WORDS);
    queue_line(0, 1000);
    queue_line(0, LINE_WORDS);
    queue_line(0, 1100);
    queue_line(0, 3);
    queue_line(0, LINE_WORDS);
    for (int line = 0; line < 20; line++) queue_line(0, 16);
    queue_line(1, LINE_WORDS);
    for (int line = 0; line < 134; line++) queue_line(0, (line % 40 == 0) ? LINE_WORDS : 16);
    queue_line(1, 16);
    wait_display_done();
    check_counters();
    reg_write(REG_LINE_ERRORS, 32'h0);
    reg_check(REG_LINE_ERRORS);

    // Trail ahead of the chart, its extra words before trail_sof dropped
    queue_words(0, 1, 0, 5);
    queue_line(1, LINE_WORDS);
    queue_line(0, 64);

    // Chart ahead of the trail, its extra words before chart_sof dropped
    queue_words(1, 0, 0, 7);
    queue_line(1, LINE_WORDS);
    queue_line(0, 64);
    wait_display_done();
    check_counters();
    reg_write(REG_ALIGN_DROPS, 32'h0);
    check_counters();

    // Accesses while the core is in reset end with ERROR
    @(posedge core_clk);
    #3;
    core_reset_begin();
    wait_hclk(8);
    for (int access = 0; access < 4; access++) begin
      reg_read_raw(12'(access * 4), 3'd2, data, outcome);
      if (outcome != AHB_ERROR) fail($sformatf("read during core reset: response %0d, expected ERROR", outcome));
      ahb_transfer(1, REG_BACKGROUND, 3'd2, 32'h00FF_FFFF, data, outcome, time_start, time_done);
      if (outcome != AHB_ERROR) fail($sformatf("write during core reset: response %0d, expected ERROR", outcome));
    end
    core_reset_end();
    wait_init();
    reg_check(REG_BACKGROUND);
    check_counters();
    program_palettes(96, 200);
    queue_spokes(0, 1000);
    queue_spokes(1, 1000);
    wait_spokes_done(200);
    check_all_words();
  endtask

  task automatic test_backpressure();
    spoke_defaults();
    start_up();
    program_palettes(64, 230);
    spoke_idle_percent[0] = 40;
    spoke_idle_percent[1] = 60;
    chart_idle_percent = 20;
    trail_idle_percent = 30;
    pix_stall_percent = 30;
    queue_spokes(0, 800);
    queue_spokes(1, 800);
    scroll_update(0, {3'b000, 3'b000, 5'd3, 8'd9});
    fast_frame(32);
    spoke_traffic[0] = 1;
    spoke_traffic[1] = 1;
    while (chart_words_pending() > 4 * WINDOW_PIXELS) wait_cycles(256);
    wait_spokes_done(0);
    wait_display_done();
    scroll_update(1, {3'b011, 3'b000, 5'd30, 8'd250});
    reg_write(REG_WINDOW_X, 32'd200);
    for (int line = 0; line < 6; line++) queue_line(line == 0, LINE_WORDS);
    wait_display_done();
    spoke_idle_percent[0] = 0;
    spoke_idle_percent[1] = 0;
    chart_idle_percent = 0;
    trail_idle_percent = 0;
    pix_stall_percent = 0;
    check_all_words();
    check_counters();
  endtask

  // Old or new register value after a write that a fabric reset cut short
  task automatic resolve_cut_write(input logic [11:0] address, input logic [31:0] old_value, input logic [31:0] new_value);
    logic [31:0] data;
    reg_read(address, data);
    if (data != old_value && data != new_value) begin
      fail($sformatf("write to %03h cut by hresetn left %08h, neither old %08h nor new %08h", address, data, old_value, new_value));
    end
    if (data == new_value && data != old_value) model_write(address, 3'd2, new_value, cycle, cycle);
  endtask

  // Repeats a read until the core side answers again after its reset
  task automatic wait_core_answers();
    logic [31:0] data;
    logic [1:0] outcome;
    for (int attempt = 0; attempt < 40; attempt++) begin
      reg_read_raw(REG_ID, 3'd2, data, outcome);
      if (outcome == AHB_OKAY) begin
        if (data != ID_VALUE) fail($sformatf("ID read after core reset: %08h", data));
        return;
      end
    end
    fail("no OKAY response within 40 accesses after a core reset");
  endtask

  // A read or write with reset kind 0 (core), 1 (fabric) or 2 (both) asserted in core cycle `step`
  // after the hclk edge that samples its address (step -1: before that edge), each reset at its
  // minimum length. The steps run on until the handshake has returned to idle.
  task automatic access_against_reset(input logic write, input int reset_kind, input int step);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [11:0] address;
    ahb_request_t request;
    ahb_result_t result;
    ahb_result_t first;
    realtime core_release;
    realtime fabric_release;
    string context_text;
    context_text = $sformatf("reset kind %0d in cycle %0d of a %s", reset_kind, step, write ? "write" : "read");
    address = write ? REG_DECAY_PERIOD_B : REG_DECAY_PERIOD_A;

    // The read register is kept off its reset value, so that a read served after a core reset shows
    if (!write) reg_write(REG_DECAY_PERIOD_A, {8'h00, 1'b1, 23'($urandom)});
    old_value = registers.read(address);
    new_value = {8'h00, 1'b1, 23'($urandom)};
    request = '0;
    request.write = write;
    request.address = address;
    request.size = 3'd2;
    request.data = new_value;
    first = '0;
    own_bus();
    @(posedge hclk);
    #1;
    fork
      ahb_perform(request, result);
      begin
        if (step < 0) begin
          #(2.0 + real'($urandom_range(1500)) / 100.0);
        end else begin
          @(posedge hclk);
          repeat (step + 1) @(posedge core_clk);
          #(2.0 + real'($urandom_range(900)) / 100.0);
        end
        step_off_edges();
        fork
          if (reset_kind != 1) core_reset_now(core_release);
          if (reset_kind != 0) begin
            fabric_reset_now(fabric_release);
            direct_read(REG_DECAY_PERIOD_A, first);
          end
        join
      end
    join

    if (result.outcome == AHB_OKAY && !write && result.data != old_value) begin
      fail($sformatf("%s: OKAY with %08h, expected %08h", context_text, result.data, old_value));
    end
    if (reset_kind == 0 && result.outcome == AHB_ABORTED) fail({context_text, ": a core reset alone aborted the transfer"});
    reset_outcomes[reset_kind][result.outcome]++;
    if (reset_kind == 1 && write) begin
      if (result.outcome == AHB_OKAY) model_write(address, 3'd2, new_value, result.time_start, result.time_done);
      else if (result.outcome == AHB_ERROR) fail({context_text, ": a fabric reset alone gave an ERROR response"});
    end
    if (reset_kind != 0) judge_first_access(first, REG_DECAY_PERIOD_A, reset_kind == 2, context_text);
    if (reset_kind != 1) read_after_core_view(core_release, context_text);
    ahb_owned = 0;
    if (reset_kind != 1) wait_core_answers();
    if (reset_kind == 1 && write && result.outcome == AHB_ABORTED) resolve_cut_write(address, old_value, new_value);
    reg_check(REG_DECAY_PERIOD_B);
  endtask

  // Both resets from time zero at their minimum lengths, with spoke and chart words waiting
  task automatic power_up_minimum();
    realtime core_release;
    ahb_result_t first;
    core_reset_applied = 1;
    spoke_traffic[0] = 1;
    spoke_traffic[1] = 1;
    queue_fast_frame(2);
    own_bus();
    fork
      begin
        #(CORE_RESET_CYCLES * core_period);
        core_reset_end();
        core_release = $realtime;
      end
      begin
        do begin
          @(posedge hclk);
        end while ($realtime + 1.0 < FABRIC_RESET_CYCLES * hclk_period - 0.001);
        #1;
        hresetn = 1;
        direct_read(REG_DECAY_PERIOD_A, first);
      end
    join
    judge_first_access(first, REG_DECAY_PERIOD_A, 1, "power-up");
    read_after_core_view(core_release, "power-up");
    ahb_owned = 0;
    judge_first_handshakes(1, "power-up");
    wait_init();
    wait_spokes_done(0);
    wait_display_done();
  endtask

  // One reset of kind 0 (core), 1 (fabric) or 2 (both) at its minimum length, from a random point
  // of traffic on every port with a decay pass of radar B under way or due, then accesses in the
  // first cycles after it
  task automatic reset_round(input int reset_kind);
    realtime core_release;
    realtime fabric_release;
    ahb_request_t request;
    ahb_result_t result;
    ahb_result_t during;
    ahb_result_t first;
    logic [31:0] old_value;
    logic [31:0] new_value;
    string context_text;
    context_text = $sformatf("reset kind %0d from a random state", reset_kind);

    // Random traffic
    for (int radar = 0; radar < 2; radar++) begin
      spoke_traffic[radar] = 1;
      spoke_idle_percent[radar] = int'($urandom_range(50));
    end
    chart_idle_percent = int'($urandom_range(20));
    trail_idle_percent = int'($urandom_range(20));
    pix_stall_percent = int'($urandom_range(30));
    if (chart_words_pending() < 4 * WINDOW_PIXELS) queue_fast_frame(4);
    wait_cycles(300 + int'($urandom_range(2500)));

    // The sources then hold their words through the reset, so that the first handshakes show
    spoke_idle_percent[0] = 0;
    spoke_idle_percent[1] = 0;
    chart_idle_percent = 0;
    trail_idle_percent = 0;
    pix_stall_percent = 0;
    wait_cycles(8);
    own_bus();
    case (reset_kind)
      0: begin
        @(posedge core_clk);
        #(2.0 + real'($urandom_range(900)) / 100.0);
        step_off_edges();
        fork
          core_reset_now(core_release);
          begin
            @(posedge hclk);
            #1;
            direct_read(REG_ID, during);
            if (during.outcome != AHB_ERROR) fail($sformatf("%s: read sampled during the core reset: response %0d, expected ERROR", context_text, during.outcome));
          end
        join
        read_after_core_view(core_release, context_text);
        ahb_owned = 0;
        judge_first_handshakes(1, context_text);
      end
      1: begin
        // A write in progress when hresetn falls, the streams moving throughout
        old_value = registers.read(REG_DECAY_PERIOD_B);
        new_value = {8'h00, 1'b1, 23'($urandom)};
        request = '0;
        request.write = 1;
        request.address = REG_DECAY_PERIOD_B;
        request.size = 3'd2;
        request.data = new_value;
        window_spokes[0] = 0;
        window_spokes[1] = 0;
        @(posedge hclk);
        #1;
        fork
          ahb_perform(request, result);
          begin
            #(2.0 + real'($urandom_range(14000)) / 100.0);
            step_off_edges();
            window_open = 1;
            fabric_reset_now(fabric_release);
            watch_chart = 0;
            watch_cycle = cycle + 1;
            direct_read(REG_DECAY_PERIOD_A, first);
            window_open = 0;
          end
        join
        if (result.outcome == AHB_OKAY) model_write(REG_DECAY_PERIOD_B, 3'd2, new_value, result.time_start, result.time_done);
        else if (result.outcome == AHB_ERROR) fail({context_text, ": a fabric reset alone gave an ERROR response"});
        judge_first_access(first, REG_DECAY_PERIOD_A, 0, context_text);
        ahb_owned = 0;
        if (result.outcome == AHB_ABORTED) resolve_cut_write(REG_DECAY_PERIOD_B, old_value, new_value);
        if (!watch_chart) fail({context_text, ": no chart handshake in the first core cycle after hresetn rose"});
        for (int radar = 0; radar < 2; radar++) begin
          if (window_spokes[radar] == 0) fail($sformatf("%s: no radar %0d spoke handshake while hresetn was low or just after", context_text, radar));
        end
      end
      default: begin
        @(posedge core_clk);
        #(2.0 + real'($urandom_range(900)) / 100.0);
        step_off_edges();
        fork
          core_reset_now(core_release);
          begin
            fabric_reset_now(fabric_release);
            direct_read(REG_DECAY_PERIOD_A, first);
          end
        join
        judge_first_access(first, REG_DECAY_PERIOD_A, 1, context_text);
        read_after_core_view(core_release, context_text);
        ahb_owned = 0;
        judge_first_handshakes(1, context_text);
      end
    endcase

    // A core reset ends the frame and the decay settings
    if (reset_kind != 1) begin
      drop_lines();
      wait_init();
      program_palettes(96, 200);
      reg_write(REG_DECAY_PERIOD_B, 32'h0);
      reg_write(REG_DECAY_B, 32'h0000_0131);
    end
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [1:0] outcome;
    logic [31:0] chosen;
    logic [31:0] ignored;
    longint time_start;
    longint time_done;
    realtime core_release;
    spoke_defaults();
    power_up_minimum();
    program_palettes(96, 200);

    // Core reset alone in mid-traffic, with words waiting on every stream
    spoke_traffic[0] = 1;
    spoke_traffic[1] = 1;
    queue_fast_frame(6);
    wait_cycles(2000 + int'($urandom_range(2000)));

    // The trail source pauses first, so the chart skid buffer holds more words than the trail's
    trail_idle_percent = 100;
    wait_cycles(8);
    core_reset(CORE_RESET_CYCLES);
    core_release = $realtime;
    trail_idle_percent = 0;
    reg_read_raw(REG_ID, 3'd2, data, outcome);
    if (outcome == AHB_OKAY && data != ID_VALUE) fail($sformatf("ID read in the first cycle after core reset: %08h", data));
    own_bus();
    read_after_core_view(core_release, "core reset in mid-traffic");
    ahb_owned = 0;
    judge_first_handshakes(1, "core reset in mid-traffic");
    ready_low_longest[0] = 0;
    ready_low_longest[1] = 0;
    ready_low_measure = 1;
    wait_init();
    wait_cycles(100);
    ready_low_measure = 0;
    for (int radar = 0; radar < 2; radar++) begin
      if (ready_low_longest[radar] > CLEAR_STALL_BOUND) fail($sformatf("radar %0d: spk_ready low for %0d cycles after core reset, bound %0d", radar, ready_low_longest[radar], CLEAR_STALL_BOUND));
    end
    wait_spokes_done(0);
    drop_lines();
    wait_cycles(300);
    program_palettes(96, 200);
    check_all_words();
    check_counters();

    // Fabric reset alone in mid-traffic, core registers and streams carrying on
    reg_write(REG_BACKGROUND, 32'h0012_3456);
    spoke_traffic[0] = 1;
    queue_fast_frame(4);
    wait_cycles(1500);
    chosen = 32'h00AB_CDEF;
    fork
      begin
        ahb_transfer(1, REG_DECAY_PERIOD_A, 3'd2, chosen, ignored, outcome, time_start, time_done);
      end
      begin
        ahb_result_t first;
        realtime fabric_release;
        wait_hclk(2);
        @(posedge hclk);
        #1;
        fork
          fabric_reset_now(fabric_release);
          own_bus();
        join
        direct_read(REG_BACKGROUND, first);
        ahb_owned = 0;
        judge_first_access(first, REG_BACKGROUND, 0, "fabric reset in mid-traffic");
      end
    join
    resolve_cut_write(REG_DECAY_PERIOD_A, 32'h400, chosen);
    wait_spokes_done(0);
    wait_display_done();

    // An access attempted during hresetn does nothing
    while (ahb_owned) @(posedge hclk);
    ahb_owned = 1;
    @(posedge hclk);
    #1;
    hresetn = 0;
    hsel_drive = 1;
    htrans_drive = 2'b10;
    haddr_drive = REG_BACKGROUND;
    hwrite_drive = 1;
    hsize_drive = 3'd2;
    wait_hclk(1);
    #1;
    hwdata_drive = 32'h0;
    wait_hclk(FABRIC_RESET_CYCLES);
    #1;
    hsel_drive = 0;
    htrans_drive = 2'b00;
    hresetn = 1;
    ahb_owned = 0;
    reg_check(REG_BACKGROUND);

    // Accesses during a core reset end with ERROR
    fork
      core_reset(CORE_RESET_CYCLES * 4);
      begin
        wait_hclk(6);
        reg_read_raw(REG_BACKGROUND, 3'd2, data, outcome);
        if (outcome != AHB_ERROR) fail($sformatf("read during core reset: response %0d, expected ERROR", outcome));
      end
    join
    wait_core_answers();

    // Each reset at its minimum length in each core cycle of a read and a write
    for (int reset_kind = 0; reset_kind < 3; reset_kind++) begin
      for (int step = -1; step <= 18; step++) begin
        access_against_reset(0, reset_kind, step);
        access_against_reset(1, reset_kind, step);
      end
      note($sformatf("reset kind %0d against an access: %0d OKAY, %0d ERROR, %0d cut by hresetn", reset_kind,
                     reset_outcomes[reset_kind][0], reset_outcomes[reset_kind][1], reset_outcomes[reset_kind][2]));
    end

    // Each reset alone and both together from random states, the last rounds judged whole
    program_palettes(96, 200);
    poll_enable = 1;
    wait_hclk(20);
    reg_write(REG_DECAY_PERIOD_B, 32'h0);
    reg_write(REG_DECAY_B, 32'h0000_0131);
    for (int round = 0; round < 6; round++) reset_round((round + 1) % 3);
    spoke_defaults();
    wait_spokes_done(0);
    reg_write(REG_DECAY_B, 32'h0000_0031);
    wait_cycles(100);
    while (decay_busy_seen[1]) wait_cycles(64);
    wait_cycles(200);
    poll_enable = 0;
    wait_hclk(40);
    chart_idle_percent = 0;
    trail_idle_percent = 0;
    pix_stall_percent = 0;
    drop_lines();
    wait_cycles(300);
    check_all_words();
    check_counters();
  endtask

  // Run selection, watchdog and verdict

  function automatic void finish_run();
    check_pixels_until(cycle);
    if (judge.words.failure != "") fail(judge.words.failure);
    note($sformatf("%0d pixels judged, %0d and %0d spoke words, %0d chart words", pixels_checked, spoke_accepted[0], spoke_accepted[1], chart_accepted));
    if (pixels_checked == 0 && test_name != "regs") fail("no pixel judged");
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures in run %s", failures, test_name);
    $finish;
  endfunction

  initial begin
    int timeout_us;
    registers = new();
    streams = new(registers);
    judge = new();
    judge.spoke_latency = SPOKE_LATENCY;
    judge.clear_bound = rvc_stream_model::CLEAR_BOUND;
    cycle = 0;
    failures = 0;
    core_reset_applied = 0;
    core_reset_epoch = 0;
    release_ticks = 0;
    pixels_checked = 0;
    pixels_seen = 0;
    last_pixel_line = 0;
    last_pixel_column = 0;
    held_counting = 0;
    held_stall_cycle = 0;
    held_release_serial = 0;
    held_pixels[0] = 0;
    held_pixels[1] = 0;
    settle_at_frame = 0;
    measure_figures = 0;
    line_pixels = 0;
    worst_line_cycles = 0;
    worst_first_pixel = 0;
    measured_lines = 0;
    poll_enable = 0;
    ahb_owned = 0;
    ahb_next_ticket = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int outcome = 0; outcome < 3; outcome++) reset_outcomes[kind][outcome] = 0;
    end
    words_requested = 0;
    ready_low_measure = 0;
    chart_idle_percent = 0;
    trail_idle_percent = 0;
    pix_stall_percent = 0;
    pix_hold_low = 0;
    chart_valid_drive = 0;
    trail_valid_drive = 0;
    chart_drive = '0;
    trail_drive = '0;
    pix_ready_drive = 0;
    chart_accepted = 0;
    trail_accepted = 0;
    chart_after_release = 0;
    reset_release_cycle = 0;
    core_edge_time = 0;
    hclk_edge_time = 0;
    watch_cycle = -1;
    watch_chart = 0;
    window_open = 0;
    frame_start_cycle = -1;
    converter_breaks_rule = $test$plusargs("break_rule");
    for (int radar = 0; radar < 2; radar++) begin
      spoke_valid_drive[radar] = 0;
      spoke_data_drive[radar] = 0;
      spoke_requested[radar] = 0;
      spoke_after_release[radar] = 0;
      spoke_ready_seen[radar] = 0;
      spoke_accepted[radar] = 0;
      ready_low_run[radar] = 0;
      ready_low_longest[radar] = 0;
      decay_busy_seen[radar] = 0;
      decay_idle_poll[radar] = 0;
      decay_passes[radar] = 0;
      window_spokes[radar] = 0;
      converter_mode[radar] = CONVERTER_OFF;
      update_write_cycle[radar] = 0;
      late_old_words[radar] = 0;
      converter_old_words[radar] = 0;
      converter_old_exposed[radar] = 0;
      converter_new_words[radar] = 0;
    end
    spoke_defaults();
    chart_ready_seen = 0;
    trail_ready_seen = 0;
    pix_valid_seen = 0;
    hsel_drive = 0;
    haddr_drive = 0;
    htrans_drive = 0;
    hwrite_drive = 0;
    hsize_drive = 0;
    hwdata_drive = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    core_rst_n = 0;
    hresetn = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    hclk_phase = real'($urandom_range(19));

    // Both resets from time zero. Each test applies the core reset again, and the resets test
    // releases them at their minimum lengths.
    if (test_name != "resets") begin
      #100;
      hresetn = 1;
    end

    timeout_us = (test_name == "resets") ? 4000 : 6000;
    fork
      begin
        #(timeout_us * 1000.0);
        fail($sformatf("watchdog: run %s still going after %0d us", test_name, timeout_us));
        finish_run();
      end
    join_none
    case (test_name)
      "workload": test_workload();
      "spoke": test_spoke();
      "decay": test_decay();
      "scroll": test_scroll();
      "scroll_hold": test_scroll_hold();
      "display": test_display();
      "regs": test_regs();
      "errors": test_errors();
      "backpressure": test_backpressure();
      "resets": test_resets();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
