// Self-checking testbench of the coder against the reference model.
`timescale 1ns / 1ps

module kvlc_tb;

  import kvlc_pkg::*;
  import kvlc_model::*;
  import kvlc_stimulus::*;

  // REGISTER MAP

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] GEOMETRY = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] ERRORS = 12'h00C;
  localparam logic [11:0] SLICE_COUNT = 12'h010;
  localparam logic [11:0] PICTURE_COUNT = 12'h014;
  localparam logic [11:0] LANE_COUNT = 12'h018;
  localparam logic [11:0] REVISION = 12'h01C;

`ifndef KVLC_METAL_REVISION
  localparam logic [3:0] METAL = 4'd0;
`else
  localparam logic [3:0] METAL = 4'(`KVLC_METAL_REVISION);
`endif

  localparam int ENABLED = 0;
  localparam int BUSY = 1;
  localparam int CONFIG_PENDING = 2;
  localparam int CORE_RESET = 3;

  localparam int EARLY_FIRST = 0;
  localparam int MISSING_FIRST = 1;
  localparam int COMPONENT = 2;

  // SINK MODES

  localparam int SINK_READY = 0;
  localparam int SINK_HOLD = 1;
  localparam int SINK_RANDOM = 2;

  localparam int FAILURE_LIMIT = 25;

  // PORTS

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic coef_valid = 1'b0;
  logic [63:0] coef_data = '0;
  logic coef_first = 1'b0;
  logic [1:0] coef_comp = 2'd0;
  logic coef_ready;
  logic [LANES-1:0] size_valid;
  logic [16*LANES-1:0] size_bytes;
  logic m_axis_tvalid;
  logic [63:0] m_axis_tdata;
  logic [7:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic [15:0] m_axis_tuser;
  logic m_axis_tready = 1'b1;
  logic pclk = 1'b0;
  logic presetn = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  kalymnos_vlc dut (
    .clk (clk),
    .rst_n (rst_n),
    .coef_valid (coef_valid),
    .coef_data (coef_data),
    .coef_first (coef_first),
    .coef_comp (coef_comp),
    .coef_ready (coef_ready),
    .size_valid (size_valid),
    .size_bytes (size_bytes),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tkeep (m_axis_tkeep),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tuser (m_axis_tuser),
    .m_axis_tready (m_axis_tready),
    .pclk (pclk),
    .presetn (presetn),
    .apb_psel (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode (test_mode),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // OPTIONS AND CLOCKS

  string test_name = "workload";
  int seed = 1;
  real clk_period = 7.2727;
  real pclk_period = 20.0;
  real pclk_offset = 3.117;
  real pclk_stretch = 0.0;   // added once to a low phase to move pclk against clk
  real run_limit_ns = 3.0e6;

  longint cycle = 0;
  longint pclk_falls = 0;
  real pclk_fall_time = -1.0;

  // Loops with heavy bodies take their bounds from variables, because the
  // simulator unrolls a short constant loop at every call site it inlines.
  int align_limit = 40;
  int aligned_slices = 8;
  int longest_positions = 5;
  int unmapped_total = 6;
  int outside_total = 9;
  int revision_phase_sweep = 4;
  int release_orders = 2;
  int core_reset_sweep = 28;
  int apb_reset_sweep = 9;
  int write_offset_first = -3;
  int write_offset_last = 5;
  int presetn_offset_last = 5;
  int write_gap_sweep = 8;
  int reset_phase_sweep = 4;

  // CHECK STATE

  int failures = 0;
  string first_failure = "";
  longint slices_checked = 0;
  bit bench_started = 1'b0;
  bit judging = 1'b0;
  bit apb_judging = 1'b0;
  int core_reset_count = 0;
  int core_release_edges = 100;
  int apb_release_edges = 100;

  // RANDOM

  random_stream content_random;
  random_stream source_random;
  random_stream sink_random;
  random_stream control_random;
  slice_maker maker;
  slice_t work_slice;

  // FAILURES

  function automatic void fail(string message);
    failures++;
    if (failures == 1)
      first_failure = message;
    if (failures <= FAILURE_LIMIT)
      $display("CHECK FAILED %0.3f ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  task automatic finish_run();
    if (failures == 0 && slices_checked == 0)
      fail("no slice was checked");
    $display("slices checked %0d, beats dropped %0d, coef_ready judged in %0d cycles, failures %0d",
             slices_checked, beats_dropped, ready_cycles_judged, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %s", first_failure);
      $fatal(1, "%0d checks failed", failures);
    end
  endtask

  always @(failures)
    if (failures >= FAILURE_LIMIT)
      finish_run();

  // MODEL STATE

  slice_coder coder;
  slice_decoder decoder;
  slice_t decoded_slice;

  typedef struct {
    longint index;
    int lane;
    int size;
    bit picture_end;
    bit steady;
    longint first_cycle;
    longint full_cycle;
    int known;                 // known-answer case, -1 for none
  } slice_record_t;

  slice_record_t stream_slices [$];
  byte unsigned stream_bytes [$];
  slice_record_t lane_slices [LANES][$];

  bit input_enabled = 1'b0;
  bit input_waiting = 1'b1;
  int input_beat = 0;
  slice_t input_slice;
  int input_lane = 0;
  longint input_index = 0;
  longint input_first_cycle = 0;
  int picture_position = 0;
  int core_geometry = 1;
  bit [2:0] error_bits = '0;
  longint beats_dropped = 0;
  longint beats_taken = 0;
  real last_beat_time = 0.0;

  int stream_offset = 0;
  longint slices_sent = 0;
  longint pclk_rises = 0;
  longint sent_rises [longint];      // pclk rises before the last beat of each slice, by slice count
  longint pictures_sent = 0;

  int geometry_register = 1;

  bit steady_slices = 1'b0;
  bit report_log = 1'b0;

  // KNOWN-ANSWER CASES

  localparam int CASE_COUNT = 4;
  localparam int SLICE_BYTES_MAX = 6272;

  string case_names [CASE_COUNT] = '{"all_zero", "dc_steps", "ac_pairs", "whole_beats"};
  string case_folder = "tests/cases";
  byte unsigned case_bytes [CASE_COUNT][$];
  int known_slices [$];        // case of each slice sent, in order

  function automatic string slice_label(const ref slice_record_t record);
    if (record.known >= 0)
      return {"case ", case_names[record.known]};
    return $sformatf("slice %0d", record.index);
  endfunction

  function automatic void compare_known_answer(int known);
    int count;
    count = (coder.bytes.size() < case_bytes[known].size()) ? coder.bytes.size() : case_bytes[known].size();
    for (int i = 0; i < count; i++)
      if (coder.bytes[i] != case_bytes[known][i]) begin
        fail($sformatf("model: case %s byte %0d: model has %02x, the case file %02x", case_names[known], i, coder.bytes[i], case_bytes[known][i]));
        return;
      end
    if (coder.bytes.size() != case_bytes[known].size())
      fail($sformatf("model: case %s codes to %0d bytes, the case file has %0d", case_names[known], coder.bytes.size(), case_bytes[known].size()));
  endfunction

  // INPUT HANDSHAKE MODEL
  // Accepted beats wait in order and the core takes at most one a cycle. The
  // model runs READY_LAG cycles behind the ports, because a bank's release is
  // only known from the size report that follows it.

  localparam int READY_LAG = 12;

  localparam int BEAT_PLAIN = 0;          // taken in its first cycle
  localparam int BEAT_SLICE_START = 1;    // waits for a free bank
  localparam int BEAT_EARLY_FIRST = 2;    // waits for the zero fill, then for a free bank

  typedef struct {
    longint cycle;                        // first cycle in which the core can take it
    int kind;
    int fill;
    longint slice;
  } waiting_beat_t;

  typedef struct {
    bit ready;
    bit judged;
  } ready_sample_t;

  waiting_beat_t waiting_beats [$];
  ready_sample_t ready_samples [longint];   // by cycle
  longint report_cycles [longint];          // by slice index
  int fill_left = 0;
  bit handshake_synced = 1'b0;
  bit enable_moving = 1'b1;                 // the core's enable may change
  longint ready_cycles_judged = 0;

  function automatic void hold_beat(int kind, int fill, longint slice);
    waiting_beat_t beat;
    beat.cycle = cycle;
    beat.kind = kind;
    beat.fill = fill;
    beat.slice = slice;
    waiting_beats.push_back(beat);
  endfunction

  function automatic bit bank_free(longint slice, longint now);
    longint previous;
    previous = slice - 2 * LANES;
    if (previous < 0)
      return 1'b1;
    return report_cycles.exists(previous) && now >= report_cycles[previous] - BANK_FREE_BEFORE_REPORT;
  endfunction

  // Two cycles in a row with coef_ready at 1 mean that nothing waited after
  // the first, which brings the model back in step after an enable change.
  function automatic void model_handshake_cycle(longint now);
    ready_sample_t sample;
    ready_sample_t next;
    bit take;
    bit filling;
    bit predicted;
    int waiting;
    sample = ready_samples[now];
    next = ready_samples[now + 1];
    take = 1'b0;
    filling = 1'b0;
    if (fill_left > 0) begin
      fill_left--;
      filling = (fill_left > 0);
    end else if (waiting_beats.size() > 0 && waiting_beats[0].cycle <= now) begin
      if (waiting_beats[0].kind == BEAT_EARLY_FIRST) begin
        fill_left = waiting_beats[0].fill;
        waiting_beats[0].kind = BEAT_SLICE_START;
        filling = 1'b1;
      end else if (waiting_beats[0].kind == BEAT_SLICE_START) begin
        take = bank_free(waiting_beats[0].slice, now);
      end else begin
        take = 1'b1;
      end
    end
    if (take)
      void'(waiting_beats.pop_front());
    waiting = 0;
    foreach (waiting_beats[i])
      if (waiting_beats[i].cycle <= now)
        waiting++;
    predicted = next_ready(waiting, filling, sample.ready);
    if (handshake_synced && sample.judged && next.judged) begin
      ready_cycles_judged++;
      if (waiting > WAITING_BEATS) begin
        fail($sformatf("cycle %0d: %0d accepted beats wait, more than the core holds", now, waiting));
        handshake_synced = 1'b0;
      end else if (next.ready != predicted) begin
        fail($sformatf("coef_ready is %0d in cycle %0d, expected %0d with %0d beats waiting%s", next.ready, now + 1,
                       predicted, waiting, filling ? " in a zero fill" : ""));
        handshake_synced = 1'b0;
      end
    end
    if (!(sample.judged && next.judged))
      handshake_synced = 1'b0;
    if (sample.ready && next.ready) begin
      while (waiting_beats.size() > 0 && waiting_beats[0].cycle <= now)
        void'(waiting_beats.pop_front());
      fill_left = 0;
      handshake_synced = sample.judged && next.judged;
    end
    ready_samples.delete(now);
  endfunction

  function automatic void watch_handshake();
    ready_sample_t sample;
    sample.ready = ready_seen;
    sample.judged = judging && rst_n && core_release_edges >= 3 && !enable_moving && !test_mode;
    ready_samples[cycle] = sample;
    if (ready_samples.exists(cycle - READY_LAG) && ready_samples.exists(cycle - READY_LAG + 1))
      model_handshake_cycle(cycle - READY_LAG);
  endfunction

  // INPUT MODEL

  function automatic int expected_component(int beat);
    if (beat < 128)
      return 0;
    if (beat < 192)
      return 1;
    return 2;
  endfunction

  function automatic void complete_slice();
    slice_record_t record;
    int geometry;
    byte unsigned expected [$];
    coder.encode(input_slice);
    if (!decoder.decode(coder.bytes, decoded_slice))
      fail($sformatf("model: slice %0d does not decode", input_index));
    else if (decoded_slice != input_slice)
      fail($sformatf("model: slice %0d decodes to other coefficients", input_index));
    record.known = -1;
    expected = coder.bytes;
    if (known_slices.size() > 0) begin
      record.known = known_slices.pop_front();
      expected = case_bytes[record.known];
      compare_known_answer(record.known);
    end
    geometry = (core_geometry == 0) ? 1 : core_geometry;
    record.index = input_index;
    record.lane = input_lane;
    record.size = expected.size();
    record.picture_end = (picture_position == geometry - 1);
    record.steady = steady_slices;
    record.first_cycle = input_first_cycle;
    record.full_cycle = cycle;
    foreach (expected[i])
      stream_bytes.push_back(expected[i]);
    stream_slices.push_back(record);
    lane_slices[input_lane].push_back(record);
    picture_position = record.picture_end ? 0 : picture_position + 1;
    input_lane = (input_lane + 1) % LANES;
    input_index++;
    input_beat = 0;
  endfunction

  function automatic void take_beat(logic [63:0] data, logic first, logic [1:0] comp);
    int fill;
    beats_taken++;
    last_beat_time = $realtime;
    if (!input_enabled || (input_waiting && !first)) begin
      beats_dropped++;
      hold_beat(BEAT_PLAIN, 0, 0);
      return;
    end
    fill = 0;
    if (input_waiting) begin
      input_waiting = 1'b0;
      input_beat = 0;
      picture_position = 0;
    end else if (first && input_beat != 0) begin
      error_bits[EARLY_FIRST] = 1'b1;
      fill = SLICE_BEATS - input_beat;
      complete_slice();
    end else if (!first && input_beat == 0) begin
      error_bits[MISSING_FIRST] = 1'b1;
    end
    if (input_beat != 0)
      hold_beat(BEAT_PLAIN, 0, 0);
    else
      hold_beat((fill > 0) ? BEAT_EARLY_FIRST : BEAT_SLICE_START, fill, input_index);
    if (comp != expected_component(input_beat))
      error_bits[COMPONENT] = 1'b1;
    if (input_beat == 0) begin
      foreach (input_slice[i])
        input_slice[i] = 0;
      input_first_cycle = cycle;
    end
    for (int j = 0; j < 4; j++)
      input_slice[4 * input_beat + j] = data[16 * j +: 16];
    input_beat++;
    if (input_beat == SLICE_BEATS)
      complete_slice();
  endfunction

  function automatic void model_enable();
    if (input_enabled)
      return;
    input_enabled = 1'b1;
    input_waiting = 1'b1;
    input_beat = 0;
    error_bits = '0;
  endfunction

  function automatic void model_disable();
    input_enabled = 1'b0;
    input_waiting = 1'b1;
    input_beat = 0;
  endfunction

  // SOURCE

  typedef struct packed {
    logic [63:0] data;
    logic first;
    logic [1:0] comp;
  } beat_t;

  beat_t source_queue [$];
  beat_t port_beat;
  bit port_filler = 1'b0;
  bit beat_taken = 1'b0;
  bit source_flush = 1'b0;
  bit source_filler = 1'b0;
  int source_gap_percent = 0;
  bit ready_seen = 1'b0;
  longint ready_low_cycles = 0;   // beat offered and refused

  bit early_watch = 1'b0;
  int early_watch_beat = 0;
  int early_watch_cycles = 0;
  int early_ready_low = 0;

  function automatic void push_slice(const ref slice_t slice);
    beat_t beat;
    for (int b = 0; b < SLICE_BEATS; b++) begin
      for (int j = 0; j < 4; j++)
        beat.data[16 * j +: 16] = slice[4 * b + j];
      beat.first = (b == 0);
      beat.comp = 2'(expected_component(b));
      source_queue.push_back(beat);
    end
  endfunction

  function automatic void drive_source();
    if (beat_taken || source_flush) begin
      coef_valid = 1'b0;
      beat_taken = 1'b0;
    end
    if (source_flush) begin
      source_queue.delete();
      source_flush = 1'b0;
    end
    if (coef_valid)
      return;
    if (source_queue.size() > 0) begin
      if (source_random.chance(source_gap_percent))
        return;
      port_beat = source_queue.pop_front();
      port_filler = 1'b0;
    end else if (source_filler && (input_waiting || !input_enabled)) begin
      port_beat.data = {source_random.draw(), source_random.draw()};
      port_beat.first = 1'b0;
      port_beat.comp = 2'(source_random.range(0, 2));
      port_filler = 1'b1;
    end else begin
      return;
    end
    if (port_beat.first && input_enabled && !input_waiting && input_beat != 0) begin
      early_watch = 1'b1;
      early_watch_beat = input_beat;
      early_watch_cycles = 0;
      early_ready_low = 0;
    end
    coef_valid = 1'b1;
    coef_data = port_beat.data;
    coef_first = port_beat.first;
    coef_comp = port_beat.comp;
  endfunction

  function automatic bit source_idle();
    return source_queue.size() == 0 && !(coef_valid && !port_filler);
  endfunction

  // The early coef_first beat is taken before the core can see its flag,
  // because coef_ready comes from a register, so coef_ready is watched for
  // as long as the zero fill lasts at one beat a cycle.
  function automatic void watch_early_fill();
    if (!early_watch)
      return;
    if (!ready_seen)
      early_ready_low++;
    early_watch_cycles++;
    if (early_watch_cycles > SLICE_BEATS - early_watch_beat + 16) begin
      $display("zero fill from beat %0d: coef_ready low in %0d of %0d cycles", early_watch_beat, early_ready_low, early_watch_cycles);
      if (early_ready_low == 0)
        fail($sformatf("coef_ready never fell for the zero fill after coef_first at beat %0d", early_watch_beat));
      early_watch = 1'b0;
    end
  endfunction

  // SINK

  int sink_mode = SINK_READY;
  int sink_drop_percent = 0;
  bit tvalid_seen = 1'b0;
  logic [63:0] tdata_seen;
  logic [7:0] tkeep_seen;
  logic tlast_seen;
  logic [15:0] tuser_seen;
  bit tvalid_before = 1'b0;
  logic [88:0] payload_before;
  bit tready_before = 1'b1;
  int reset_count_before = 0;

  function automatic void drive_sink();
    if (sink_mode == SINK_READY)
      m_axis_tready = 1'b1;
    else if (sink_mode == SINK_HOLD)
      m_axis_tready = 1'b0;
    else
      m_axis_tready = !sink_random.chance(sink_drop_percent);
  endfunction

  function automatic void take_stream_beat();
    slice_record_t record;
    int remaining;
    logic [63:0] data;
    logic [7:0] keep;
    logic last;
    logic [15:0] user;
    if (stream_slices.size() == 0) begin
      fail($sformatf("stream beat %016x (keep %02x last %0d user %0d) with no slice due", tdata_seen, tkeep_seen, tlast_seen, tuser_seen));
      return;
    end
    record = stream_slices[0];
    remaining = record.size - stream_offset;
    last = (remaining <= 8);
    data = '0;
    for (int b = 0; b < 8; b++)
      if (b < remaining)
        data[8 * b +: 8] = stream_bytes[b];
    keep = last ? 8'((1 << remaining) - 1) : 8'hFF;
    user = last ? 16'(record.size) : 16'd0;
    for (int b = 0; b < 8; b++)
      if (tdata_seen[8 * b +: 8] !== data[8 * b +: 8]) begin
        fail($sformatf("%s byte %0d: expected %02x, stream has %02x (lane %0d, beat %0d)", slice_label(record),
                       stream_offset + b, data[8 * b +: 8], tdata_seen[8 * b +: 8], record.lane, stream_offset / 8));
        break;
      end
    if (tkeep_seen !== keep || tlast_seen !== last || tuser_seen !== user)
      fail($sformatf("%s (lane %0d, %0d bytes) beat %0d: expected keep %02x last %0d user %0d, got keep %02x last %0d user %0d",
                     slice_label(record), record.lane, record.size, stream_offset / 8, keep, last, user,
                     tkeep_seen, tlast_seen, tuser_seen));
    for (int b = 0; b < 8 && b < remaining; b++)
      void'(stream_bytes.pop_front());
    if (last) begin
      void'(stream_slices.pop_front());
      stream_offset = 0;
      slices_sent++;
      sent_rises[slices_sent] = pclk_rises;
      slices_checked++;
      if (record.picture_end)
        pictures_sent++;
    end else begin
      stream_offset += 8;
    end
  endfunction

  // SIZE REPORTS

  bit lane_reported [LANES];
  int lane_last_size [LANES];
  bit lane_report_valid [LANES];
  longint lane_report_cycle [LANES];
  bit lane_delay_valid [LANES];
  longint lane_delay_first [LANES];
  longint reports_seen = 0;
  longint first_report_cycle = 0;
  longint last_report_cycle = 0;
  real first_report_time = 0.0;
  longint report_latency_min = 0;
  longint report_latency_max = 0;

  function automatic void take_size_report(int lane, int size);
    slice_record_t record;
    longint since_first;
    longint since_full;
    if (lane_slices[lane].size() == 0) begin
      fail($sformatf("lane %0d reported %0d bytes with no slice of its own pending", lane, size));
      return;
    end
    record = lane_slices[lane].pop_front();
    report_cycles[record.index] = cycle;
    if (size != record.size)
      fail($sformatf("lane %0d reported %0d bytes for slice %0d, model has %0d", lane, size, record.index, record.size));
    since_first = cycle - record.first_cycle;
    since_full = cycle - record.full_cycle;

    // At full rate with the stream ready a lane that never holds its read
    // reports each slice the same number of cycles after its last beat.
    if (record.steady) begin
      if (!lane_delay_valid[lane]) begin
        lane_delay_valid[lane] = 1'b1;
        lane_delay_first[lane] = since_full;
      end
      if (since_full > 1024 + 40)
        fail($sformatf("lane %0d reported slice %0d %0d cycles after its last beat", lane, record.index, since_full));
      else if (since_full > lane_delay_first[lane] + 2)
        fail($sformatf("lane %0d held its read: slice %0d reported %0d cycles after its last beat, the lane's first %0d", lane, record.index, since_full, lane_delay_first[lane]));
      if (lane_report_valid[lane] && cycle - lane_report_cycle[lane] > 1024 + 2 && record.full_cycle + 8 < lane_report_cycle[lane])
        fail($sformatf("lane %0d held its read: reports %0d cycles apart with slice %0d waiting", lane, cycle - lane_report_cycle[lane], record.index));
    end

    if (reports_seen == 0) begin
      first_report_cycle = cycle;
      first_report_time = $realtime;
      report_latency_min = since_first;
      report_latency_max = since_first;
    end
    if (since_first < report_latency_min)
      report_latency_min = since_first;
    if (since_first > report_latency_max)
      report_latency_max = since_first;
    reports_seen++;
    last_report_cycle = cycle;
    lane_report_valid[lane] = 1'b1;
    lane_report_cycle[lane] = cycle;
    if (report_log)
      $display("SIZE lane %0d slice %0d bytes %0d cycle %0d since_first_beat %0d since_last_beat %0d slices_started %0d",
               lane, record.index, size, cycle, since_first, since_full, input_index + (input_beat != 0));
  endfunction

  function automatic void watch_size_reports();
    for (int lane = 0; lane < LANES; lane++) begin
      if (size_valid[lane] === 1'b1) begin
        take_size_report(lane, size_bytes[16 * lane +: 16]);
        lane_reported[lane] = 1'b1;
        lane_last_size[lane] = size_bytes[16 * lane +: 16];
      end else if (lane_reported[lane] && size_bytes[16 * lane +: 16] !== 16'(lane_last_size[lane])) begin
        fail($sformatf("lane %0d size_bytes moved from %0d to %0d between reports", lane, lane_last_size[lane], size_bytes[16 * lane +: 16]));
        lane_last_size[lane] = size_bytes[16 * lane +: 16];
      end
    end
  endfunction

  // CORE OUTPUT CHECKS

  function automatic void check_core_outputs();
    if ($isunknown(coef_ready) || $isunknown(m_axis_tvalid) || $isunknown(size_valid))
      fail($sformatf("unknown control output: coef_ready %b tvalid %b size_valid %b", coef_ready, m_axis_tvalid, size_valid));
    if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser}))
      fail("unknown stream payload while m_axis_tvalid is 1");
    if (!rst_n || core_release_edges < (test_mode ? 1 : 2)) begin
      if (coef_ready !== 1'b0)
        fail($sformatf("coef_ready is 1 with the core in reset (%0d edges after release)", core_release_edges));
      if (m_axis_tvalid !== 1'b0 || size_valid !== '0)
        fail("m_axis_tvalid or size_valid is 1 with the core in reset");
    end
  endfunction

  function automatic void check_stream_hold();
    if (!rst_n || reset_count_before != core_reset_count)
      return;
    if (tvalid_before && !tready_before) begin
      if (!tvalid_seen)
        fail("m_axis_tvalid fell while m_axis_tready was 0");
      else if ({tdata_seen, tkeep_seen, tlast_seen, tuser_seen} !== payload_before)
        fail($sformatf("stream payload moved while m_axis_tready was 0: %023x to %023x", payload_before, {tdata_seen, tkeep_seen, tlast_seen, tuser_seen}));
    end
  endfunction

  // CLK DOMAIN SAMPLING

  always @(negedge clk) begin
    ready_seen = (coef_ready === 1'b1);
    tvalid_seen = (m_axis_tvalid === 1'b1);
    tdata_seen = m_axis_tdata;
    tkeep_seen = m_axis_tkeep;
    tlast_seen = m_axis_tlast;
    tuser_seen = m_axis_tuser;
    if (judging) begin
      check_core_outputs();
      check_stream_hold();
      if (rst_n && core_release_edges >= 2)
        watch_size_reports();
      watch_early_fill();
      watch_handshake();
      if (coef_valid && !ready_seen && rst_n && input_enabled)
        ready_low_cycles++;
    end
    tvalid_before = tvalid_seen;
    payload_before = {tdata_seen, tkeep_seen, tlast_seen, tuser_seen};
    reset_count_before = core_reset_count;
    drive_source();
    drive_sink();
    tready_before = m_axis_tready;
  end

  always @(posedge clk) begin
    cycle++;
    if (rst_n && core_release_edges < 100)
      core_release_edges++;
    if (coef_valid && ready_seen && rst_n) begin
      beat_taken = 1'b1;
      take_beat(port_beat.data, port_beat.first, port_beat.comp);
    end
    if (tvalid_seen && m_axis_tready && rst_n)
      take_stream_beat();
  end

  // A core reset loses everything the core holds, so the model forgets it too.
  always @(negedge rst_n) begin
    core_reset_count++;
    core_release_edges = 0;
    stream_slices.delete();
    stream_bytes.delete();
    stream_offset = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_slices[lane].delete();
      lane_reported[lane] = 1'b0;
      lane_report_valid[lane] = 1'b0;
      lane_delay_valid[lane] = 1'b0;
    end
    input_enabled = 1'b0;
    input_waiting = 1'b1;
    input_beat = 0;
    input_lane = 0;
    input_index = 0;
    picture_position = 0;
    error_bits = '0;
    slices_sent = 0;
    pictures_sent = 0;
    early_watch = 1'b0;
    source_flush = 1'b1;
    waiting_beats.delete();
    ready_samples.delete();
    report_cycles.delete();
    sent_rises.delete();
    fill_left = 0;
    handshake_synced = 1'b0;
    enable_moving = 1'b1;
  end

  always @(posedge rst_n)
    core_release_edges = 0;

  // The APB reset clears the registers, so the enable falls.
  always @(negedge presetn) begin
    apb_release_edges = 0;
    geometry_register = 1;
    enable_moving = 1'b1;
    model_disable();
  end

  always @(posedge presetn)
    apb_release_edges = 0;

  // APB MASTER

  bit apb_no_wait = 1'b0;

  always @(posedge pclk) begin
    pclk_rises++;
    if (presetn && apb_release_edges < 100)
      apb_release_edges++;
  end

  always @(negedge pclk) begin
    #1.0;
    if (apb_judging) begin
      if ($isunknown(apb_pready))
        fail("apb_pready is unknown");
      else if (!presetn || apb_release_edges < 2) begin
        if (apb_pready !== 1'b0)
          fail($sformatf("apb_pready is 1 %0d pclk edges after presetn release", apb_release_edges));
      end else if (apb_pready === 1'b1 && !(apb_psel && apb_penable)) begin
        fail("apb_pready is 1 outside an access phase");
      end else if (apb_psel && apb_penable && apb_pready !== 1'b1 && apb_no_wait) begin
        fail($sformatf("APB access to 0x%03x took a wait state", apb_paddr));
      end
      if (apb_pready === 1'b1 && $isunknown({apb_prdata, apb_pslverr}))
        fail("apb_prdata or apb_pslverr unknown with apb_pready");
    end
  end

  bit request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [31:0] answer_data;
  logic answer_error;
  longint answer_rises;              // pclk rises up to the one that registered the answer
  int apb_requests = 0;
  int apb_answers = 0;

  // One process drives the bus, so an access in a test costs only a request.
  // A request made at a pclk fall starts its setup phase at that fall.
  initial begin
    forever begin
      int waits;
      wait (apb_requests != apb_answers);
      if ($realtime != pclk_fall_time)
        @(negedge pclk);
      apb_no_wait = presetn && apb_release_edges >= 2;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = request_write;
      apb_paddr = request_address;
      apb_pwdata = request_data;
      @(negedge pclk);
      apb_penable = 1'b1;
      waits = 0;
      while (apb_pready !== 1'b1 && waits < 40) begin
        @(negedge pclk);
        waits++;
      end
      if (waits >= 40)
        fail($sformatf("APB access to 0x%03x got no apb_pready in 40 cycles", request_address));
      answer_data = apb_prdata;
      answer_error = apb_pslverr;
      answer_rises = pclk_rises;
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_answers++;
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    request_write = write;
    request_address = address;
    request_data = data;
    apb_requests++;
    wait (apb_answers == apb_requests);
    read_data = answer_data;
    error = answer_error;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    if (address[11:2] == CTRL[11:2])
      enable_moving = 1'b1;
    apb_access(1'b1, address, data, unused, error);
    if (error !== 1'b0)
      fail($sformatf("APB write to 0x%03x answered apb_pslverr %b", address, error));
    if (address[11:2] == GEOMETRY[11:2])
      geometry_register = data[15:0];
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error !== 1'b0)
      fail($sformatf("APB read of 0x%03x answered apb_pslverr %b", address, error));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input string label);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%03x reads %08x, expected %08x (mask %08x)", label, address, data, expected, mask));
  endtask

  // WAITS

  task automatic wait_for_beat(longint slice, int beat);
    wait (input_index == slice && input_beat == beat);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_pclk(int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic wait_source_empty(int limit);
    int waited;
    waited = 0;
    while (!source_idle() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!source_idle())
      fail($sformatf("source stalled: %0d beats still queued after %0d cycles", source_queue.size(), limit));
  endtask

  function automatic bit drained();
    bit empty;
    empty = source_idle() && stream_slices.size() == 0 && input_beat == 0;
    for (int lane = 0; lane < LANES; lane++)
      if (lane_slices[lane].size() != 0)
        empty = 1'b0;
    return empty;
  endfunction

  task automatic wait_drain(int limit);
    int waited;
    waited = 0;
    while (!drained() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!drained()) begin
      string pending;
      pending = "";
      for (int lane = 0; lane < LANES; lane++)
        pending = {pending, $sformatf(" lane%0d:%0d", lane, lane_slices[lane].size())};
      fail($sformatf("not drained after %0d cycles: %0d beats queued, %0d slices unsent (next slice %0d, %0d of its bytes sent), reports pending%s",
                     limit, source_queue.size(), stream_slices.size(),
                     (stream_slices.size() > 0) ? stream_slices[0].index : -1, stream_offset, pending));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(STATUS, status);
  endtask

  task automatic wait_enabled();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (!(status[ENABLED] === 1'b1 && status[CONFIG_PENDING] === 1'b0) && polls < 100);
    if (polls >= 100)
      fail($sformatf("core not enabled with its configuration: STATUS %08x", status));
    core_geometry = geometry_register;
    model_enable();
    enable_moving = 1'b0;
  endtask

  task automatic wait_disabled();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[ENABLED] !== 1'b0 && polls < 100);
    if (polls >= 100)
      fail($sformatf("core still enabled: STATUS %08x", status));
    enable_moving = 1'b0;
  endtask

  task automatic configure(int geometry);
    apb_write(GEOMETRY, geometry);
    apb_write(CTRL, 1);
    wait_enabled();
  endtask

  task automatic disable_core();
    apb_write(CTRL, 0);
    model_disable();
    wait_disabled();
  endtask

  // Counters and errors are copies that lag the core, so they are read only
  // once the core is quiet.
  task automatic check_counters(input string label);
    logic [31:0] slices;
    logic [31:0] pictures;
    logic [31:0] errors;
    wait_pclk(40);
    apb_read(SLICE_COUNT, slices);
    apb_read(PICTURE_COUNT, pictures);
    apb_read(ERRORS, errors);
    if (slices !== 32'(slices_sent) || pictures !== 32'(pictures_sent))
      fail($sformatf("%s: SLICE_COUNT %0d PICTURE_COUNT %0d, model %0d and %0d", label, slices, pictures, slices_sent, pictures_sent));
    if (errors !== 32'(error_bits))
      fail($sformatf("%s: ERRORS %03b, model %03b", label, errors, error_bits));
  endtask

  // SLICE_COUNT read while slices leave. A count may show only from the
  // COUNT_COPY_RISES-th pclk rise after the last beat of its slice.
  bit count_polling = 1'b0;
  bit count_poller_idle = 1'b1;
  longint count_reads_judged = 0;
  longint count_rises_least = 0;

  task automatic poll_slice_count();
    logic [31:0] count;
    longint rises;
    count_poller_idle = 1'b0;
    while (count_polling) begin
      apb_read(SLICE_COUNT, count);
      if (count != 0 && sent_rises.exists(longint'(count))) begin
        rises = answer_rises - sent_rises[longint'(count)];
        if (count_reads_judged == 0 || rises < count_rises_least)
          count_rises_least = rises;
        count_reads_judged++;
        if (rises < COUNT_COPY_RISES)
          fail($sformatf("SLICE_COUNT read %0d at pclk rise %0d after the last beat of that slice, before rise %0d", count, rises, COUNT_COPY_RISES));
      end
    end
    count_poller_idle = 1'b1;
  endtask

  task automatic start_count_polling();
    count_polling = 1'b1;
    fork
      poll_slice_count();
    join_none
  endtask

  task automatic stop_count_polling();
    count_polling = 1'b0;
    wait (count_poller_idle);
    $display("SLICE_COUNT polled: %0d reads of a sent count, the earliest at pclk rise %0d after its slice's last beat",
             count_reads_judged, count_rises_least);
  endtask

  task automatic check_ready_high(int count, input string label);
    int low;
    low = 0;
    repeat (count) begin
      @(negedge clk);
      if (coef_ready !== 1'b1)
        low++;
    end
    if (low != 0)
      fail($sformatf("%s: coef_ready low in %0d of %0d cycles with the core disabled", label, low, count));
  endtask

  // RESETS

  task automatic initial_reset(bit minimum);
    #1.3;
    rst_n = 1'b0;
    presetn = 1'b0;
    judging = 1'b1;
    apb_judging = 1'b1;
    if (minimum) begin
      fork
        begin
          #(4.0 * clk_period);
          rst_n = 1'b1;
        end
        begin
          #(4.0 * pclk_period);
          presetn = 1'b1;
        end
      join
    end else begin
      #100.0;
      rst_n = 1'b1;
      #3.3;
      presetn = 1'b1;
    end
    wait_cycles(4);
  endtask

  task automatic core_reset(real length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(real length);
    presetn = 1'b0;
    #(length);
    presetn = 1'b1;
  endtask

  // SENDING

  task automatic send_video(int count);
    repeat (count) begin
      maker.video(work_slice, 0.3 + 0.01 * content_random.range(0, 80));
      push_slice(work_slice);
    end
  endtask

  task automatic send_near_black(int count);
    repeat (count) begin
      maker.near_black(work_slice);
      push_slice(work_slice);
    end
  endtask

  task automatic send_zero(int count);
    repeat (count) begin
      maker.zero(work_slice);
      push_slice(work_slice);
    end
  endtask

  // KNOWN ANSWERS

  function automatic bit same_bytes(byte unsigned left [$], byte unsigned right [$]);
    if (left.size() != right.size())
      return 1'b0;
    foreach (left[i])
      if (left[i] != right[i])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic check_model();
    byte unsigned expected [$];
    maker.zero(work_slice);
    coder.encode(work_slice);
    expected = '{8'h83, 8'hF8, 8'h03, 8'hF1, 8'h07, 8'h00, 8'hFC, 8'h83, 8'h80, 8'h7E, 8'h00};
    if (!same_bytes(coder.bytes, expected))
      fail("model: all-zero slice does not code to its known bytes");
    work_slice[coefficient_index(7, 63)] = 16'sh8000;
    coder.encode(work_slice);
    expected = '{8'h83, 8'hF8, 8'h03, 8'hEE, 8'h00, 8'h03, 8'hFF, 8'hFE, 8'h0E, 8'h01, 8'hF9, 8'h07, 8'h00, 8'hFC};
    if (!same_bytes(coder.bytes, expected) || coder.read_length[8 + 503] != 49)
      fail("model: a lone -32768 at the last Y scan position does not give its known 49-bit pair");
  endtask

  // WORKLOAD

  task automatic run_workload();
    int slice_count;
    real load_start;
    real load_end;
    real idle_start;
    real rate;
    initial_reset(1'b0);
    configure(8);
    steady_slices = 1'b1;
    report_log = 1'b1;
    slice_count = 48;
    for (int i = 0; i < slice_count; i++) begin
      maker.video(work_slice, 0.5 + 0.01 * content_random.range(0, 70));
      push_slice(work_slice);
    end
    wait_source_empty(slice_count * 300);
    load_end = last_beat_time;
    wait_drain(6000);
    load_start = first_report_time;
    if (reports_seen != slice_count)
      fail($sformatf("%0d size reports for %0d slices", reports_seen, slice_count));
    rate = (reports_seen > 1) ? real'((reports_seen - 1) * SLICE_COEFFICIENTS) / real'(last_report_cycle - first_report_cycle) : 0.0;
    $display("coef_ready refused a beat in %0d cycles; report latency from first beat %0d to %0d cycles", ready_low_cycles, report_latency_min, report_latency_max);
    check_counters("workload");

    // idle window
    wait_cycles(200);
    idle_start = $realtime;
    wait_cycles(2000);
    $display("FIGURE coefficients_per_cycle %0.4f", rate);
    $display("FIGURE lanes %0d", $bits(size_valid));
    $display("FIGURE load_start_ns %0.1f", load_start);
    $display("FIGURE load_end_ns %0.1f", load_end);
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    if (load_end <= load_start)
      fail("load window is empty");
  endtask

  // RANDOM TRAFFIC

  bit traffic_done = 1'b0;

  task automatic sink_phases();
    while (!traffic_done) begin
      int pick;
      pick = sink_random.range(0, 9);
      if (pick < 3) begin
        sink_mode = SINK_READY;
        wait_cycles(sink_random.range(50, 1500));
      end else if (pick < 6) begin
        sink_mode = SINK_RANDOM;
        sink_drop_percent = sink_random.range(5, 60);
        wait_cycles(sink_random.range(200, 2000));
      end else if (pick < 8) begin
        sink_mode = SINK_RANDOM;
        sink_drop_percent = 3;
        wait_cycles(sink_random.range(500, 2000));
      end else begin
        sink_mode = SINK_HOLD;
        wait_cycles(sink_random.range(100, 3000));
      end
    end
    sink_mode = SINK_READY;
  endtask

  task automatic run_random();
    int slice_count;
    initial_reset(1'b0);
    configure(control_random.range(0, 5));
    traffic_done = 1'b0;
    slice_count = 36;
    fork
      sink_phases();
    join_none
    start_count_polling();
    for (int i = 0; i < slice_count; i++) begin
      int pick;
      pick = source_random.range(0, 9);
      source_gap_percent = (pick < 4) ? 0 : ((pick < 6) ? 5 : ((pick < 8) ? 40 : 85));
      maker.any_kind(work_slice);
      push_slice(work_slice);
      while (source_queue.size() > 2 * SLICE_BEATS)
        @(posedge clk);
    end
    wait_source_empty(200000);
    traffic_done = 1'b1;
    wait_drain(60000);
    stop_count_polling();
    check_counters("random");
  endtask

  // STREAM HELD

  // Only a hold longer than the lanes can absorb (two banks and four finished
  // slices each) must make coef_ready fall.
  task automatic hold_stream(int slice_count, int hold_cycles, bit near_black, bit refusal, input string label);
    longint refused;
    longint reports;
    logic [31:0] status;
    refused = ready_low_cycles;
    reports = reports_seen;
    sink_mode = SINK_HOLD;
    if (near_black)
      send_near_black(slice_count);
    else
      send_zero(slice_count);
    wait_cycles(hold_cycles / 2);
    read_status(status);
    if (status[BUSY] !== 1'b1 || status[ENABLED] !== 1'b1)
      fail($sformatf("%s: STATUS %08x with slices held", label, status));
    wait_cycles(hold_cycles / 2);
    if (reports_seen == reports)
      fail($sformatf("%s: no size report while the stream was held", label));
    sink_mode = SINK_READY;
    $display("%s: held %0d cycles, %0d reports during the hold, coef_ready refused %0d beats", label, hold_cycles, reports_seen - reports, ready_low_cycles - refused);
    wait_source_empty(slice_count * 2000);
    wait_drain(20000);
    if (refusal && ready_low_cycles == refused)
      fail($sformatf("%s: coef_ready never fell while the stream was held", label));
  endtask

  task automatic run_hold();
    logic [31:0] status;
    initial_reset(1'b0);
    configure(4);
    hold_stream(48, 20000, 1'b0, 1'b1, "all-zero slices");
    check_counters("all-zero hold");
    hold_stream(40, 5400, 1'b1, 1'b0, "near-black slices");
    hold_stream(40, 5900, 1'b1, 1'b0, "near-black slices, longer hold");
    check_counters("near-black hold");
    read_status(status);
    if (status[BUSY] !== 1'b0)
      fail($sformatf("STATUS %08x after the core drained", status));
  endtask

  // MALFORMED INPUT

  task automatic send_broken_video(real activity, int early_beat, bit missing_first, int wrong_component_beat);
    beat_t beat;
    int count;
    maker.video(work_slice, activity);
    count = (early_beat > 0) ? early_beat : SLICE_BEATS;
    for (int b = 0; b < count; b++) begin
      for (int j = 0; j < 4; j++)
        beat.data[16 * j +: 16] = work_slice[4 * b + j];
      beat.first = (b == 0) && !missing_first;
      beat.comp = 2'(expected_component(b));
      if (b == wrong_component_beat)
        beat.comp = (b % 2 == 0) ? 2'd3 : 2'((expected_component(b) + 1) % 3);
      source_queue.push_back(beat);
    end
  endtask

  task automatic expect_errors(logic [2:0] expected, input string label);
    logic [31:0] errors;
    wait_source_empty(20000);
    wait_pclk(30);
    apb_read(ERRORS, errors);
    if (errors !== {29'd0, expected} || error_bits !== expected)
      fail($sformatf("%s: ERRORS %03b, model %03b, expected %03b", label, errors[2:0], error_bits, expected));
  endtask

  task automatic run_errors();
    initial_reset(1'b0);
    source_filler = 1'b1;
    wait_cycles(20);
    check_ready_high(40, "after reset");
    configure(3);
    wait_cycles(37);
    source_filler = 1'b0;
    send_video(2);
    expect_errors(3'b000, "clean slices after filler beats");

    send_broken_video(0.8, 100, 1'b0, -1);
    send_video(1);
    expect_errors(3'b001, "coef_first at beat 100");
    send_broken_video(0.8, 1, 1'b0, -1);
    send_broken_video(0.8, 255, 1'b0, -1);
    send_video(1);
    expect_errors(3'b001, "coef_first at beats 1 and 255");

    send_broken_video(0.8, 0, 1'b1, -1);
    expect_errors(3'b011, "missing coef_first");
    send_broken_video(0.8, 0, 1'b0, 5);
    send_broken_video(0.8, 0, 1'b0, 130);
    send_broken_video(0.8, 0, 1'b0, 201);
    expect_errors(3'b111, "wrong coef_comp");
    wait_drain(20000);
    check_counters("malformed slices");

    // enable rise clears the errors
    disable_core();
    source_filler = 1'b1;
    check_ready_high(50, "disabled");
    apb_write(CTRL, 1);
    wait_enabled();
    wait_cycles(23);
    source_filler = 1'b0;
    expect_errors(3'b000, "after enable rose");
    send_broken_video(0.5, 0, 1'b0, 77);
    send_video(1);
    expect_errors(3'b100, "wrong coef_comp alone");
    send_broken_video(0.5, 0, 1'b1, -1);
    send_broken_video(0.5, 0, 1'b1, -1);
    expect_errors(3'b110, "two slices without coef_first");
    wait_drain(20000);
    check_counters("after restart");

    // geometry 0 taken as 1
    disable_core();
    apb_write(GEOMETRY, 0);
    apb_write(CTRL, 1);
    wait_enabled();
    send_video(3);
    wait_drain(20000);
    check_counters("geometry 0");

    // core reset clears the errors
    send_broken_video(0.5, 60, 1'b0, -1);
    send_video(1);
    wait_drain(20000);
    check_counters("early end before reset");
    core_reset(4.0 * clk_period);
    wait_enabled();
    check_counters("after core reset");
    send_video(2);
    wait_drain(20000);
    check_counters("after core reset");
  endtask

  // ENABLE AND APB RESET AT BEAT 100

  task automatic run_restart();
    logic [31:0] status;
    initial_reset(1'b0);
    configure(3);

    // enable off, slice continues
    send_video(5);
    wait_for_beat(input_index + 4, 100);
    apb_write(CTRL, 0);
    model_disable();
    wait_disabled();
    wait_drain(20000);
    wait_cycles(1500);
    check_counters("enable fell at beat 100");
    source_filler = 1'b1;
    apb_write(CTRL, 1);
    wait_enabled();
    wait_cycles(17);
    source_filler = 1'b0;
    send_video(3);
    wait_drain(20000);
    check_counters("restart after enable fell");

    // enable off, source stops
    send_video(1);
    wait_for_beat(input_index, 100);
    source_flush = 1'b1;
    wait_pclk(8);
    read_status(status);
    if (status[BUSY] !== 1'b1 || status[ENABLED] !== 1'b1)
      fail($sformatf("STATUS %08x with part of a slice received and nothing else held", status));
    apb_write(CTRL, 0);
    model_disable();
    wait_disabled();
    wait_cycles(1500);
    read_status(status);
    if (status[BUSY] !== 1'b0)
      fail($sformatf("STATUS %08x after the partly received slice was discarded", status));
    apb_write(CTRL, 1);
    wait_enabled();
    send_video(3);
    wait_drain(20000);
    check_counters("restart after a stopped slice");

    // APB reset at beat 100
    send_video(2);
    wait_for_beat(input_index + 1, 100);
    apb_reset(4.0 * pclk_period);
    wait_drain(20000);
    wait_cycles(1500);
    read_status(status);
    if (status[ENABLED] !== 1'b0)
      fail($sformatf("STATUS %08x after the APB reset", status));
    expect_register(CTRL, 0, 32'h1, "CTRL after APB reset");
    expect_register(GEOMETRY, 1, 32'hFFFF, "GEOMETRY after APB reset");
    check_counters("APB reset at beat 100");
    source_filler = 1'b1;
    configure(3);
    wait_cycles(29);
    source_filler = 1'b0;
    send_video(3);
    wait_drain(20000);
    check_counters("restart after APB reset");
  endtask

  // EXTREMES

  // Moves the codes after Y block 7's DC by changing that DC and one Y level
  // until the code of the given lane read starts, or ends, at the given bit of a word.
  function automatic bit align_read(int read, int target, bit at_end);
    shortint base_dc;
    base_dc = work_slice[coefficient_index(7, 0)];
    for (int level = 1; level <= align_limit; level++) begin
      for (int step = 0; step <= align_limit; step++) begin
        int position;
        work_slice[coefficient_index(7, 0)] = shortint'(base_dc + step);
        work_slice[coefficient_index(0, 1)] = shortint'(level);
        coder.encode(work_slice);
        position = coder.read_start[read];
        if (at_end)
          position = position + coder.read_length[read];
        if (position % 64 == target)
          return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The last Cr code is a 9-bit pair: run 0 after a run of 0, level 9 after magnitude 2.
  task automatic send_aligned(bit at_end);
    maker.zero(work_slice);
    for (int block = 0; block < 8; block++)
      work_slice[coefficient_index(block, 0)] = 16'sh8000;
    work_slice[ac_coefficient_index(2, 249)] = 5;
    work_slice[ac_coefficient_index(2, 250)] = 2;
    work_slice[ac_coefficient_index(2, 251)] = 9;
    for (int a = 0; a < 40; a++)
      work_slice[ac_coefficient_index(0, a)] = shortint'(a % 3 + 1);
    if (!align_read(SLICE_COEFFICIENTS - 1, 60, at_end))
      fail("no content puts the last code at bit 60");
    coder.encode(work_slice);
    if (coder.read_length[SLICE_COEFFICIENTS - 1] != 9 || coder.read_length[0] != 28)
      fail($sformatf("aligned slice codes its last read in %0d bits and its first in %0d", coder.read_length[SLICE_COEFFICIENTS - 1], coder.read_length[0]));
    push_slice(work_slice);
  endtask

  // A lone full-scale level at the last Y scan position is the first pair of
  // Y, so it codes in 49 bits, and the Y DC codes before it set its position.
  task automatic send_longest_code(int target);
    int read;
    read = 8 + 503;
    maker.zero(work_slice);
    for (int block = 0; block < 8; block++)
      work_slice[coefficient_index(block, 0)] = shortint'(content_random.range(-300, 300));
    work_slice[coefficient_index(7, 63)] = content_random.chance(50) ? 16'sh8000 : 16'sh7FFF;
    work_slice[ac_coefficient_index(1, 251)] = 16'sh8000;
    work_slice[ac_coefficient_index(2, 0)] = 16'sh7FFF;
    for (int attempt = 0; attempt < 4000; attempt++) begin
      int block;
      coder.encode(work_slice);
      if (coder.read_start[read] % 64 == target)
        break;
      block = content_random.range(1, 7);
      if (content_random.chance(70))
        work_slice[coefficient_index(block, 0)] = shortint'(work_slice[coefficient_index(block - 1, 0)] + content_random.range(-40, 40));
      else
        work_slice[coefficient_index(block, 0)] = shortint'(content_random.range(-5000, 5000));
    end
    coder.encode(work_slice);
    if (coder.read_length[read] != 49 || coder.read_start[read] % 64 != target)
      fail($sformatf("49-bit code not placed at bit %0d", target));
    push_slice(work_slice);
  endtask

  task automatic check_register_map();
    logic [31:0] data;
    logic error;
    logic [11:0] unmapped [6];
    unmapped = '{12'h03C, 12'h020, 12'h040, 12'h100, 12'h818, 12'hFFC};

    // reset values
    expect_register(CTRL, 0, 32'hFFFF_FFFF, "CTRL reset");
    expect_register(GEOMETRY, 1, 32'h0000_FFFF, "GEOMETRY reset");
    wait_pclk(30);
    expect_register(STATUS, 0, 32'hF, "STATUS out of reset");
    expect_register(ERRORS, 0, 32'hFFFF_FFFF, "ERRORS reset");
    expect_register(SLICE_COUNT, 0, 32'hFFFF_FFFF, "SLICE_COUNT reset");
    expect_register(PICTURE_COUNT, 0, 32'hFFFF_FFFF, "PICTURE_COUNT reset");
    expect_register(LANE_COUNT, LANES, 32'hFFFF_FFFF, "LANE_COUNT");

    // unmapped addresses
    for (int i = 0; i < unmapped_total; i++) begin
      apb_access(1'b0, unmapped[i], 32'h0, data, error);
      if (error !== 1'b1 || data !== 32'h0)
        fail($sformatf("read of unmapped 0x%03x: data %08x pslverr %b", unmapped[i], data, error));
      apb_access(1'b1, unmapped[i], 32'hFFFF_FFFF, data, error);
      if (error !== 1'b1)
        fail($sformatf("write to unmapped 0x%03x: pslverr %b", unmapped[i], error));
    end

    // read-only registers ignore writes
    apb_write(STATUS, 32'hFFFF_FFFF);
    apb_write(ERRORS, 32'hFFFF_FFFF);
    apb_write(SLICE_COUNT, 32'hFFFF_FFFF);
    apb_write(PICTURE_COUNT, 32'hFFFF_FFFF);
    apb_write(LANE_COUNT, 32'hFFFF_FFF0);
    wait_pclk(30);
    expect_register(CTRL, 0, 32'h1, "CTRL after stray writes");
    expect_register(GEOMETRY, 1, 32'hFFFF, "GEOMETRY after stray writes");
    expect_register(STATUS, 0, 32'hF, "STATUS after writes");
    expect_register(ERRORS, 0, 32'hFFFF_FFFF, "ERRORS after writes");
    expect_register(SLICE_COUNT, 0, 32'hFFFF_FFFF, "SLICE_COUNT after writes");
    expect_register(PICTURE_COUNT, 0, 32'hFFFF_FFFF, "PICTURE_COUNT after writes");
    expect_register(LANE_COUNT, LANES, 32'hFFFF_FFFF, "LANE_COUNT after writes");

    // address bits 1:0 ignored
    apb_write(GEOMETRY | 12'h3, 32'hA5A5_1234);
    expect_register(GEOMETRY, 32'h1234, 32'hFFFF, "GEOMETRY written through 0x007");
    expect_register(GEOMETRY | 12'h2, 32'h1234, 32'hFFFF, "GEOMETRY read through 0x006");
    expect_register(LANE_COUNT | 12'h1, LANES, 32'hF, "LANE_COUNT read through 0x019");
    apb_write(CTRL, 1);
    expect_register(CTRL, 1, 32'h1, "CTRL set");
    apb_write(CTRL, 0);
    expect_register(CTRL, 0, 32'h1, "CTRL cleared");
  endtask

  task automatic run_extremes();
    int targets [5];
    initial_reset(1'b0);
    check_register_map();
    configure(5);

    // last code at bit 60
    steady_slices = 1'b1;
    for (int i = 0; i < aligned_slices; i++)
      send_aligned(i >= aligned_slices / 2);
    wait_drain(20000);
    steady_slices = 1'b0;

    // longest codes
    targets = '{0, 10, 37, 60, 63};
    for (int i = 0; i < longest_positions; i++)
      send_longest_code(targets[i]);
    send_zero(1);
    maker.dc_extreme(work_slice);
    push_slice(work_slice);
    maker.alternating(work_slice);
    push_slice(work_slice);
    maker.dense_ac(work_slice);
    push_slice(work_slice);
    maker.noise(work_slice, 32767);
    push_slice(work_slice);
    send_zero(1);
    maker.alternating(work_slice);
    push_slice(work_slice);
    maker.sparse(work_slice, 1, 32767);
    push_slice(work_slice);
    wait_drain(60000);
    check_counters("extremes");
  endtask

  // KNOWN ANSWERS FROM FILES

  task automatic load_case(int known);
    string path;
    int file;
    logic [15:0] coefficients [SLICE_COEFFICIENTS];
    logic [8:0] bytes [SLICE_BYTES_MAX];

    // coefficients, the ones a file leaves out are 0
    path = {case_folder, "/", case_names[known], ".coef"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    $fclose(file);
    foreach (coefficients[i])
      coefficients[i] = '0;
    $readmemh(path, coefficients);
    foreach (coefficients[i])
      work_slice[i] = shortint'(coefficients[i]);

    // expected bytes, up to the first entry left at its 9-bit marker
    path = {case_folder, "/", case_names[known], ".bytes"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    $fclose(file);
    foreach (bytes[i])
      bytes[i] = 9'h100;
    $readmemh(path, bytes);
    case_bytes[known].delete();
    for (int i = 0; i < SLICE_BYTES_MAX && bytes[i] != 9'h100; i++)
      case_bytes[known].push_back(bytes[i][7:0]);
    if (case_bytes[known].size() == 0)
      fail($sformatf("no bytes in %s", path));
  endtask

  // Each case passes twice, through two different lanes.
  task automatic run_cases();
    int total;
    initial_reset(1'b0);
    void'($value$plusargs("cases=%s", case_folder));
    configure(1);
    start_count_polling();
    total = 2 * CASE_COUNT;
    for (int i = 0; i < total; i++) begin
      int known;
      known = (i + i / CASE_COUNT) % CASE_COUNT;
      load_case(known);
      known_slices.push_back(known);
      push_slice(work_slice);
    end
    wait_drain(20000);
    stop_count_polling();
    check_counters("cases");
    $display("known-answer cases: %0d slices from %s", total, case_folder);
  endtask

  // REVISION

  task automatic expect_revision(input logic [11:0] address, input string label);
    logic [31:0] data;
    logic error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (data !== {28'd0, METAL} || error !== 1'b0)
      fail($sformatf("%s: REVISION at 0x%03x reads %08x pslverr %b, expected %08x pslverr 0", label, address, data, error, {28'd0, METAL}));
  endtask

  // Each address bit above bit 4 is also set alone on top of REVISION's
  // offset, so a decode that drops one of them answers inside the map.
  task automatic check_revision_map();
    logic [31:0] data;
    logic error;
    logic [11:0] outside [9];
    outside = '{12'h020, 12'h03C, 12'h05C, 12'h09C, 12'h11C, 12'h21C, 12'h41C, 12'h81C, 12'hFFC};

    // value
    expect_revision(REVISION, "REVISION out of reset");
    expect_revision(REVISION | 12'h2, "REVISION read through 0x01E");
    apb_access(1'b0, LANE_COUNT, 32'h0, data, error);
    if (data !== 32'(LANES) || error !== 1'b0)
      fail($sformatf("LANE_COUNT beside REVISION reads %08x pslverr %b", data, error));

    // writes ignored
    apb_access(1'b1, REVISION, 32'hFFFF_FFFF, data, error);
    if (error !== 1'b0)
      fail($sformatf("write of ffffffff to REVISION answered pslverr %b", error));
    expect_revision(REVISION, "REVISION after a write of ffffffff");
    apb_access(1'b1, REVISION | 12'h3, {28'd0, ~METAL}, data, error);
    if (error !== 1'b0)
      fail($sformatf("write of %08x to REVISION through 0x01F answered pslverr %b", {28'd0, ~METAL}, error));
    expect_revision(REVISION, "REVISION after a write of its inverse");
    expect_register(CTRL, 0, 32'hFFFF_FFFF, "CTRL after writes to REVISION");
    expect_register(GEOMETRY, 1, 32'hFFFF, "GEOMETRY after writes to REVISION");

    // beyond the map
    for (int i = 0; i < outside_total; i++) begin
      apb_access(1'b0, outside[i], 32'h0, data, error);
      if (error !== 1'b1 || data !== 32'h0)
        fail($sformatf("read of 0x%03x beyond the map: data %08x pslverr %b", outside[i], data, error));
      apb_access(1'b1, outside[i], 32'hFFFF_FFFF, data, error);
      if (error !== 1'b1)
        fail($sformatf("write to 0x%03x beyond the map: pslverr %b", outside[i], error));
    end
    expect_revision(REVISION, "REVISION after writes beyond the map");
    expect_register(CTRL, 0, 32'hFFFF_FFFF, "CTRL after writes beyond the map");
    expect_register(GEOMETRY, 1, 32'hFFFF, "GEOMETRY after writes beyond the map");
  endtask

  // RESET SEQUENCES

  int sweep_geometry = 2;

  // Two slices show which geometry the core holds: with 2 slices per picture
  // one picture completes, with 3 none does.
  task automatic prove_geometry(input string label);
    wait_enabled();
    send_near_black(2);
    wait_drain(8000);
    check_counters(label);
    expect_register(GEOMETRY, sweep_geometry, 32'hFFFF, label);
  endtask

  function automatic int next_geometry(int geometry);
    return (geometry == 2) ? 3 : 2;
  endfunction

  task automatic move_pclk_phase(int step);
    pclk_stretch = 0.7 + real'((step * 37) % 71) / 10.0;
  endtask

  task automatic run_resets();
    logic [31:0] data;
    logic error;
    initial_reset(1'b1);
    expect_register(LANE_COUNT, LANES, 32'hFFFF_FFFF, "LANE_COUNT after minimum resets");
    expect_revision(REVISION, "REVISION after minimum resets");
    expect_register(GEOMETRY, 1, 32'hFFFF, "GEOMETRY after minimum resets");
    sweep_geometry = 2;
    configure(sweep_geometry);

    // core reset in traffic
    sink_mode = SINK_RANDOM;
    sink_drop_percent = 20;
    send_video(6);
    wait_for_beat(input_index + 3, 70);
    #(0.3 * clk_period);
    rst_n = 1'b0;
    #(4.0 * clk_period);
    source_filler = 1'b1;
    rst_n = 1'b1;
    sink_mode = SINK_READY;
    expect_register(CTRL, 1, 32'h1, "CTRL kept through core reset");
    expect_register(GEOMETRY, sweep_geometry, 32'hFFFF, "GEOMETRY kept through core reset");
    wait_enabled();
    source_filler = 1'b0;
    send_video(3);
    wait_drain(20000);
    check_counters("core reset in traffic");

    // status during core reset
    rst_n = 1'b0;
    wait_pclk(12);
    expect_register(STATUS, 32'h1 << CORE_RESET, 32'hF, "STATUS in core reset");
    expect_register(SLICE_COUNT, 0, 32'hFFFF_FFFF, "SLICE_COUNT in core reset");
    expect_register(ERRORS, 0, 32'hFFFF_FFFF, "ERRORS in core reset");
    expect_revision(REVISION, "REVISION in core reset");
    rst_n = 1'b1;
    prove_geometry("after long core reset");

    // APB reset in traffic
    send_video(5);
    wait_for_beat(input_index + 2, 120);
    source_flush = 1'b1;
    @(posedge pclk);
    #3.1;
    presetn = 1'b0;
    #(4.0 * pclk_period);
    presetn = 1'b1;
    apb_access(1'b0, LANE_COUNT, 32'h0, data, error);
    if (data !== 32'(LANES) || error !== 1'b0)
      fail($sformatf("read in the first cycle after presetn: %08x pslverr %b", data, error));
    wait_drain(20000);
    check_counters("APB reset in traffic");
    configure(sweep_geometry);
    send_video(2);
    wait_drain(20000);
    check_counters("after APB reset");

    // REVISION read right after presetn
    // The release moves through both phases of pclk, and each read is held
    // until the slave leaves reset.
    for (int phase = 0; phase < revision_phase_sweep; phase++) begin
      @(posedge pclk);
      #(1.7 + 4.3 * phase);
      apb_reset(4.0 * pclk_period);
      expect_revision(REVISION, $sformatf("read in the first cycle after presetn, release %0.1f ns after a pclk rise", 1.7 + 4.3 * phase));
    end
    configure(sweep_geometry);

    // write right after presetn
    @(posedge pclk);
    #7.7;
    presetn = 1'b0;
    #(4.0 * pclk_period);
    presetn = 1'b1;
    apb_write(GEOMETRY, 3);
    expect_register(GEOMETRY, 3, 32'hFFFF, "write in the first cycle after presetn");
    sweep_geometry = 3;
    apb_write(CTRL, 1);
    prove_geometry("write after presetn");

    // both resets, either order
    for (int order = 0; order < release_orders; order++) begin
      send_video(4);
      wait_for_beat(input_index + 1, 30 + 90 * order);
      rst_n = 1'b0;
      presetn = 1'b0;
      #(4.0 * pclk_period);
      if (order == 0) begin
        rst_n = 1'b1;
        #(2.5 * pclk_period);
        presetn = 1'b1;
      end else begin
        presetn = 1'b1;
        #(2.5 * pclk_period);
        rst_n = 1'b1;
      end
      expect_register(CTRL, 0, 32'h1, "CTRL after both resets");
      sweep_geometry = next_geometry(sweep_geometry);
      apb_write(GEOMETRY, sweep_geometry);
      apb_write(CTRL, 1);
      prove_geometry($sformatf("both resets, release order %0d", order));
    end

    // core reset across a transfer
    for (int offset = 0; offset < core_reset_sweep; offset++) begin
      move_pclk_phase(offset);
      sweep_geometry = next_geometry(sweep_geometry);
      apb_write(GEOMETRY, sweep_geometry);
      @(posedge clk);
      repeat (offset) @(posedge clk);
      #(0.4 * clk_period);
      core_reset(4.0 * clk_period);
      prove_geometry($sformatf("core reset %0d clk cycles after a GEOMETRY write", offset));
    end

    // APB reset across a transfer
    for (int offset = 0; offset < apb_reset_sweep; offset++) begin
      move_pclk_phase(offset + 5);
      apb_write(GEOMETRY, next_geometry(sweep_geometry));
      repeat (offset) @(posedge pclk);
      #(1.3 + offset * 0.9);
      apb_reset(4.0 * pclk_period);
      wait_disabled();
      apb_write(GEOMETRY, sweep_geometry);
      apb_write(CTRL, 1);
      prove_geometry($sformatf("APB reset %0d pclk cycles after a GEOMETRY write", offset));
    end

    // test mode, rst_n low
    // test_mode is changed only with both resets low, where neither reset
    // source nor clock gate can glitch the core.
    rst_n = 1'b0;
    presetn = 1'b0;
    #(4.0 * pclk_period);
    test_mode = 1'b1;
    presetn = 1'b1;
    wait_pclk(4);
    expect_register(STATUS, 32'h1 << CORE_RESET, 32'hFFFF_FFFF, "STATUS with rst_n low in test mode");
    expect_revision(REVISION, "REVISION with rst_n low in test mode");

    // release straight from the pin
    @(negedge pclk);
    rst_n = 1'b1;
    expect_register(STATUS, 0, 32'h1 << CORE_RESET, "STATUS in the first pclk cycle after rst_n rose in test mode");

    // assertion straight from the pin
    wait_pclk(3);
    @(negedge pclk);
    rst_n = 1'b0;
    expect_register(STATUS, 32'h1 << CORE_RESET, 32'hFFFF_FFFF, "STATUS in the first pclk cycle after rst_n fell in test mode");

    // back to functional mode
    presetn = 1'b0;
    #(4.0 * pclk_period);
    test_mode = 1'b0;
    #(4.0 * pclk_period);
    rst_n = 1'b1;
    presetn = 1'b1;
    sweep_geometry = next_geometry(sweep_geometry);
    configure(sweep_geometry);
    prove_geometry("after test mode");
  endtask

  // COUNTER SNAPSHOTS

  localparam int COUNT_REACH_RISES = 11;        // pclk rise after a slice's last beat by which its count reaches the copies
  localparam int ONE_COUNTER_LAG_RISES = 12;
  localparam int ALTERNATING_LAG_RISES = 22;

  int chain_orders = 3;
  int chain_offset_first = 4;
  int chain_offset_last = 44;
  int chain_start_falls = 14;
  int one_counter_changes = 11;
  int alternating_changes = 22;

  logic [31:0] chain_values [3];
  longint chain_rises [3];
  longint count_lag_least = 1000;
  longint outside_hold_old_latest = -1000;
  longint chain_position_first = 1000;
  longint chain_position_last = -1000;

  // The next slice waits at the stream port with m_axis_tready held at 0 and
  // is let go a chosen number of clk cycles later, so that its count changes
  // at a chosen point of the reads.
  task automatic wait_slice_at_port();
    while (!(tvalid_seen && stream_slices.size() > 0 && report_cycles.exists(stream_slices[0].index)))
      @(posedge clk);
  endtask

  task automatic release_slice(int cycles);
    longint sent_before;
    sent_before = slices_sent;
    repeat (cycles) @(posedge clk);
    sink_mode = SINK_READY;
    wait (slices_sent != sent_before);
    sink_mode = SINK_HOLD;
  endtask

  function automatic void note_count_read(logic [31:0] value, longint rises, input string label);
    longint since;
    if (value == 0)
      return;
    if (longint'(value) > slices_sent) begin
      fail($sformatf("%s: count %0d read with %0d slices sent", label, value, slices_sent));
      return;
    end
    since = rises - sent_rises[longint'(value)];
    if (since < count_lag_least)
      count_lag_least = since;
    if (since < COUNT_COPY_RISES)
      fail($sformatf("%s: count %0d read at pclk rise %0d after the last beat of that slice, before rise %0d", label, value, since, COUNT_COPY_RISES));
  endfunction

  task automatic read_chain(input string order);
    for (int i = 0; i < 3; i++) begin
      apb_read((order[i] == "S") ? SLICE_COUNT : PICTURE_COUNT, chain_values[i]);
      chain_rises[i] = answer_rises;
    end
  endtask

  task automatic counter_chain(input string order, int offset, int step);
    longint count;
    longint since;
    string label;
    string reads;
    move_pclk_phase(step);
    wait_slice_at_port();
    wait_pclk(16);
    count = slices_sent + 1;
    @(negedge pclk);
    fork
      begin
        repeat (chain_start_falls) @(negedge pclk);
        read_chain(order);
      end
      release_slice(offset);
    join
    since = chain_rises[0] - sent_rises[count];
    label = $sformatf("%s, first read at pclk rise %0d after slice %0d left", order, since, count);
    reads = $sformatf("%c %0d, %c %0d, %c %0d", order[0], chain_values[0], order[1], chain_values[1], order[2], chain_values[2]);
    if (since < chain_position_first)
      chain_position_first = since;
    if (since > chain_position_last)
      chain_position_last = since;

    // back to back
    if (chain_rises[1] != chain_rises[0] + 2 || chain_rises[2] != chain_rises[1] + 2)
      fail($sformatf("%s: reads not back to back, at pclk rises %0d %0d %0d", label, chain_rises[0], chain_rises[1], chain_rises[2]));

    // each read
    for (int i = 0; i < 3; i++) begin
      if (longint'(chain_values[i]) != count - 1 && longint'(chain_values[i]) != count)
        fail($sformatf("%s: reads %s, expected %0d or %0d", label, reads, count - 1, count));
      note_count_read(chain_values[i], chain_rises[i], label);
    end

    // first read, outside a hold
    if (longint'(chain_values[0]) != count) begin
      if (since > outside_hold_old_latest)
        outside_hold_old_latest = since;
      if (since >= COUNT_REACH_RISES)
        fail($sformatf("%s: reads %s, the first still without the slice", label, reads));
    end

    // one snapshot
    if (chain_values[1] != chain_values[2])
      fail($sformatf("%s: reads %s, the last two from two snapshots", label, reads));
    else if (order == "SPS" && chain_values[2] != chain_values[0])
      fail($sformatf("%s: reads %s, the third not held from the first", label, reads));
  endtask

  // Back-to-back reads of one counter, or of both in turn, while slices leave
  // one at a time.
  bit loop_running = 1'b0;
  bit loop_idle = 1'b1;
  bit loop_alternating = 1'b0;
  longint loop_reads = 0;
  longint loop_count = 0;
  longint loop_lag_max = 0;

  task automatic count_loop_reader();
    logic [31:0] value;
    logic [31:0] group_value;
    bit group_failed;
    longint previous;
    longint since;
    int bound;
    string label;
    loop_idle = 1'b0;
    loop_reads = 0;
    previous = 0;
    group_value = 0;
    group_failed = 1'b0;
    bound = loop_alternating ? ALTERNATING_LAG_RISES : ONE_COUNTER_LAG_RISES;
    label = loop_alternating ? "alternating counter loop" : "SLICE_COUNT loop";
    while (loop_running) begin
      apb_read((loop_alternating && loop_reads % 2 == 1) ? PICTURE_COUNT : SLICE_COUNT, value);
      if (loop_reads > 0 && answer_rises != previous + 2)
        fail($sformatf("%s: read %0d at pclk rise %0d, the one before at %0d", label, loop_reads, answer_rises, previous));
      previous = answer_rises;
      note_count_read(value, answer_rises, label);
      if (longint'(value) < loop_count)
        fail($sformatf("%s: read %0d returns %0d after %0d", label, loop_reads, value, loop_count));
      while (loop_count < longint'(value) && loop_count < slices_sent) begin
        loop_count++;
        since = answer_rises - sent_rises[loop_count];
        if (since > loop_lag_max)
          loop_lag_max = since;
        if (since > bound)
          fail($sformatf("%s: count %0d first returned at pclk rise %0d after its slice left, later than rise %0d", label, loop_count, since, bound));
      end

      // loads on every fourth read
      if (loop_alternating) begin
        if (loop_reads % 4 == 0) begin
          group_value = value;
          group_failed = 1'b0;
        end else if (value != group_value && !group_failed) begin
          fail($sformatf("%s: read %0d returns %0d, the first read of its four %0d", label, loop_reads, value, group_value));
          group_failed = 1'b1;
        end
      end
      loop_reads++;
    end
    loop_idle = 1'b1;
  endtask

  task automatic count_loop(bit alternating, int changes);
    longint target;
    loop_alternating = alternating;
    loop_count = slices_sent;
    loop_lag_max = 0;
    loop_running = 1'b1;
    wait_pclk(12);
    fork
      count_loop_reader();
    join_none

    // changes swept across the loads of the loop
    for (int change = 0; change < changes; change++) begin
      move_pclk_phase(change + 5);
      wait_slice_at_port();
      wait_pclk(alternating ? 40 : 24);
      target = loop_reads + 4 - loop_reads % 4;
      wait (loop_reads == target);
      release_slice(change);
    end
    wait_pclk(40);
    loop_running = 1'b0;
    wait (loop_idle);
    if (loop_count != slices_sent)
      fail($sformatf("%s loop stopped at count %0d with %0d slices sent", alternating ? "alternating" : "SLICE_COUNT", loop_count, slices_sent));
  endtask

  // COUNTER READS WITH IDLE CYCLES
  // A read of the other counter after idle cycles is still held within the
  // loading read's hold, and an idle cycle after a held read ends the hold,
  // so the next pair starts with a load.
  int idle_gap_count = 3;
  int idle_offset_count = 14;
  logic [31:0] idle_values [4];
  longint idle_rises [4];

  task automatic read_with_gap(input string order, int gap_after, int gap);
    for (int i = 0; i < order.len(); i++) begin
      apb_read((order[i] == "S") ? SLICE_COUNT : PICTURE_COUNT, idle_values[i]);
      idle_rises[i] = answer_rises;
      if (i == gap_after)
        repeat (gap) @(negedge pclk);
    end
  endtask

  task automatic idle_trial(input string order, int gap_after, int gap, int offset, int step);
    longint count;
    int last;
    string label;
    string reads;
    move_pclk_phase(step);
    wait_slice_at_port();
    wait_pclk(16);
    count = slices_sent + 1;
    @(negedge pclk);
    fork
      begin
        repeat (chain_start_falls) @(negedge pclk);
        read_with_gap(order, gap_after, gap);
      end
      release_slice(offset);
    join
    last = order.len() - 1;
    reads = "";
    for (int i = 0; i <= last; i++)
      reads = {reads, $sformatf(" %c %0d", order[i], idle_values[i])};
    label = $sformatf("%s with %0d idle cycles after read %0d, slice %0d released %0d cycles in", order, gap, gap_after + 1, count, offset);
    for (int i = 0; i <= last; i++) begin
      if (idle_rises[i] != idle_rises[0] + 2 * i + ((i > gap_after) ? gap : 0))
        fail($sformatf("%s: read %0d at pclk rise %0d, the first at %0d", label, i + 1, idle_rises[i], idle_rises[0]));
      if (longint'(idle_values[i]) != count - 1 && longint'(idle_values[i]) != count)
        fail($sformatf("%s: reads%s, expected %0d or %0d", label, reads, count - 1, count));
      note_count_read(idle_values[i], idle_rises[i], label);
    end
    if (idle_values[last] != idle_values[last - 1])
      fail($sformatf("%s: reads%s, the last two from two snapshots", label, reads));
  endtask

  task automatic check_idle_pairs();
    int gaps [3];
    gaps = '{1, 3, 5};
    for (int g = 0; g < idle_gap_count; g++)
      for (int o = 0; o < idle_offset_count; o++)
        idle_trial("SP", 0, gaps[g], chain_offset_first + 2 * o, 3 * o + g);
    gaps = '{1, 2, 3};
    for (int g = 0; g < idle_gap_count; g++)
      for (int o = 0; o < idle_offset_count; o++)
        idle_trial("SPSP", 1, gaps[g], chain_offset_first + 3 * o, 5 * o + g);
  endtask

  task automatic check_counter_snapshots();
    string orders [3];
    longint one_counter_max;
    orders = '{"SSP", "PPS", "SPS"};
    sink_mode = SINK_HOLD;
    send_zero(chain_orders * (chain_offset_last - chain_offset_first + 1) + one_counter_changes + alternating_changes
              + idle_gap_count * idle_offset_count * 2);

    // polling loops
    count_loop(1'b0, one_counter_changes);
    one_counter_max = loop_lag_max;
    count_loop(1'b1, alternating_changes);

    // three reads around a count change
    for (int order = 0; order < chain_orders; order++)
      for (int offset = chain_offset_first; offset <= chain_offset_last; offset++)
        counter_chain(orders[order], offset, offset + 17 * order);
    check_idle_pairs();
    $display("counter chains: first read from pclk rise %0d to %0d after the slice left, the latest read outside a hold without it at rise %0d",
             chain_position_first, chain_position_last, outside_hold_old_latest);
    sink_mode = SINK_READY;
    wait_drain(20000);
    check_counters("counter snapshots");
    $display("FIGURE count_lag_least %0d", count_lag_least);
    $display("FIGURE count_outside_hold_old_latest %0d", outside_hold_old_latest);
    $display("FIGURE count_lag_one_counter_max %0d", one_counter_max);
    $display("FIGURE count_lag_alternating_max %0d", loop_lag_max);
  endtask

  // STATUS WHILE A SLICE PASSES

  int busy_phase_sweep = 11;

  bit status_reading = 1'b0;
  bit status_reader_idle = 1'b1;
  longint status_rises [$];
  logic [31:0] status_values [$];
  longint busy_rise_zero_latest = -1000;
  longint busy_rise_one_earliest = 1000;
  longint busy_fall_one_latest = -1000;
  longint busy_fall_zero_earliest = 1000;

  task automatic status_reader();
    logic [31:0] status;
    status_reader_idle = 1'b0;
    status_rises.delete();
    status_values.delete();
    while (status_reading) begin
      read_status(status);
      status_rises.push_back(answer_rises);
      status_values.push_back(status);
    end
    status_reader_idle = 1'b1;
  endtask

  // The lag of the fall counts from the clk edge after the one that takes the
  // slice's last beat on the stream, because BUSY falls one edge later.
  task automatic busy_trial(int phase);
    longint count;
    longint accepted;
    longint left;
    longint since_accept;
    longint since_left;
    logic [3:0] expected;
    move_pclk_phase(phase + 7);
    wait_drain(20000);
    wait_pclk(8);
    @(negedge pclk);
    status_reading = 1'b1;
    fork
      status_reader();
    join_none
    repeat (phase) @(posedge clk);
    count = slices_sent + 1;
    send_video(1);
    wait (input_beat != 0);
    accepted = pclk_rises;
    wait (slices_sent == count);
    @(posedge clk);
    left = pclk_rises;
    wait_pclk(8);
    status_reading = 1'b0;
    wait (status_reader_idle);

    foreach (status_rises[i]) begin
      since_accept = status_rises[i] - accepted;
      since_left = status_rises[i] - left;
      if (i > 0 && status_rises[i] != status_rises[i - 1] + 2)
        fail($sformatf("STATUS reads at pclk rises %0d and %0d, not back to back", status_rises[i - 1], status_rises[i]));
      if (since_accept >= -8 && since_accept <= 8) begin
        if (status_values[i][BUSY] && since_accept < busy_rise_one_earliest)
          busy_rise_one_earliest = since_accept;
        if (!status_values[i][BUSY] && since_accept > busy_rise_zero_latest)
          busy_rise_zero_latest = since_accept;
      end
      if (since_left >= -8 && since_left <= 8) begin
        if (status_values[i][BUSY] && since_left > busy_fall_one_latest)
          busy_fall_one_latest = since_left;
        if (!status_values[i][BUSY] && since_left < busy_fall_zero_earliest)
          busy_fall_zero_earliest = since_left;
      end
      if (since_accept <= 2 || since_left >= 4)
        expected = 4'h1;
      else if (since_accept >= 4 && since_left <= 2)
        expected = 4'h3;
      else
        continue;
      if (status_values[i][3:0] !== expected)
        fail($sformatf("slice %0d through an idle core: STATUS %08x read at pclk rise %0d after beat 0 was taken, %0s, expected %01x",
                       count, status_values[i], since_accept,
                       (since_left < 0) ? $sformatf("%0d rises before the slice left", -since_left) : $sformatf("rise %0d after the slice left", since_left),
                       expected));
    end
  endtask

  task automatic check_busy_window();
    for (int phase = 0; phase < busy_phase_sweep; phase++)
      busy_trial(phase);
    check_counters("slices through an idle core");
    $display("STATUS.BUSY: 0 up to pclk rise %0d and 1 from rise %0d after beat 0, 1 up to rise %0d and 0 from rise %0d after the slice left",
             busy_rise_zero_latest, busy_rise_one_earliest, busy_fall_one_latest, busy_fall_zero_earliest);
  endtask

  // CONFIGURATION CROSSING

  task automatic write_around_core_release(int offset, bit with_apb_reset);
    longint start;
    sweep_geometry = next_geometry(sweep_geometry);
    rst_n = 1'b0;
    if (with_apb_reset) begin
      presetn = 1'b0;
      #(4.0 * pclk_period);
      presetn = 1'b1;
      apb_write(CTRL, 1);
    end
    start = pclk_falls;
    fork
      begin
        wait (pclk_falls == start + 6);
        #(2.9 + 0.6 * offset);
        rst_n = 1'b1;
      end
      begin
        wait (pclk_falls == start + 5 + offset);
        apb_write(GEOMETRY, sweep_geometry);
      end
    join
  endtask

  task automatic run_config();
    initial_reset(1'b0);
    check_revision_map();
    sweep_geometry = 2;
    configure(sweep_geometry);

    // write around core release
    for (int offset = write_offset_first; offset <= write_offset_last; offset++) begin
      move_pclk_phase(offset + 3);
      write_around_core_release(offset, 1'b0);
      prove_geometry($sformatf("GEOMETRY write %0d pclk cycles from core release", offset));
    end

    // APB released before the core
    for (int offset = write_offset_first; offset <= write_offset_last; offset++) begin
      move_pclk_phase(offset + 11);
      write_around_core_release(offset, 1'b1);
      prove_geometry($sformatf("GEOMETRY write %0d pclk cycles from core release after APB release", offset));
    end

    // core released before APB
    for (int offset = 0; offset <= presetn_offset_last; offset++) begin
      move_pclk_phase(offset + 19);
      rst_n = 1'b0;
      presetn = 1'b0;
      #(4.0 * pclk_period);
      rst_n = 1'b1;
      #(1.7 * pclk_period + 0.8 * offset);
      presetn = 1'b1;
      repeat (offset) @(negedge pclk);
      sweep_geometry = next_geometry(sweep_geometry);
      apb_write(GEOMETRY, sweep_geometry);
      apb_write(CTRL, 1);
      prove_geometry($sformatf("GEOMETRY write %0d pclk cycles after presetn, core released first", offset));
    end

    // two writes, last one wins
    for (int gap = 0; gap < write_gap_sweep; gap++) begin
      move_pclk_phase(gap + 3);
      apb_write(CTRL, 0);
      model_disable();
      wait_disabled();
      apb_write(CTRL, 1);
      wait_enabled();
      apb_write(GEOMETRY, 1);
      repeat (gap) @(negedge pclk);
      sweep_geometry = next_geometry(sweep_geometry);
      apb_write(GEOMETRY, sweep_geometry);
      prove_geometry($sformatf("GEOMETRY written twice, %0d pclk cycles between", gap));
    end

    // write just after core reset
    for (int phase = 0; phase < reset_phase_sweep; phase++) begin
      move_pclk_phase(phase * 2);
      sweep_geometry = next_geometry(sweep_geometry);
      @(negedge pclk);
      #(1.1 + 1.9 * phase);
      core_reset(4.0 * clk_period);
      @(negedge pclk);
      @(negedge pclk);
      apb_write(GEOMETRY, sweep_geometry);
      prove_geometry($sformatf("GEOMETRY write two pclk cycles after core reset, phase %0d", phase));
    end

    // one slice a picture
    apb_write(GEOMETRY, 1);
    core_reset(4.0 * clk_period);
    wait_enabled();
    check_busy_window();
    check_counter_snapshots();
  endtask

  // MAIN

  initial begin
    coder = new();
    decoder = new();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 7.2727;
    content_random = new(longint'(seed) * 4 + 1);
    source_random = new(longint'(seed) * 4 + 2);
    sink_random = new(longint'(seed) * 4 + 3);
    control_random = new(longint'(seed) * 4 + 4);
    maker = new(content_random);
    pclk_offset = 3.117 + real'(seed % 7) * 0.913;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_reported[lane] = 1'b0;
      lane_report_valid[lane] = 1'b0;
      lane_delay_valid[lane] = 1'b0;
      lane_last_size[lane] = 0;
      lane_report_cycle[lane] = 0;
    end
    $display("test %s seed %0d clk period %0.4f ns pclk period %0.1f ns", test_name, seed, clk_period, pclk_period);

    fork
      forever begin
        #(clk_period / 2.0);
        clk = ~clk;
      end
      begin
        #(pclk_offset);
        forever begin
          pclk = 1'b1;
          #(pclk_period / 2.0);
          pclk = 1'b0;
          pclk_falls++;
          pclk_fall_time = $realtime;
          #(pclk_period / 2.0 + pclk_stretch);
          pclk_stretch = 0.0;
        end
      end
      begin
        #(run_limit_ns);
        fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, run_limit_ns));
        finish_run();
      end
    join_none

    check_model();
    if (!(test_name inside {"workload", "random", "hold", "errors", "restart", "extremes", "resets", "config", "cases"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    bench_started = 1'b1;
  end

  // TESTS

  // Each test runs in its own process, which keeps the compiled bench small.
  initial begin
    wait (bench_started);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "random") begin
      run_random();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "hold") begin
      run_hold();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "errors") begin
      run_errors();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "restart") begin
      run_restart();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "extremes") begin
      run_extremes();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "resets") begin
      run_resets();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "config") begin
      run_config();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "cases") begin
      run_cases();
      finish_run();
    end
  end

endmodule
