// Llanes-DRU top-level testbench
`timescale 1ns/1ps

module dru_tb;

  localparam int  LINE_BUDGET  = 5144;
  localparam int  LIVE_REGIONS = 512;
  localparam int  FIFO_DEPTH   = 8;
  localparam int  IDLE_LIMIT   = 50000;
  localparam int  DRAIN_CYCLES = 2000;
  localparam int  RESET_CYCLES = 16;
  localparam int  CHECK_FROM   = 6;
  localparam real FAB_HALF_NS  = 0.625;
  localparam real FAB_PHASE_NS = 0.37;
  localparam real PULSE_NS     = 8.0;
  localparam int  FILL_CYCLES  = 16;
  localparam int  EXTRA_CYCLES = 3;
  localparam int  EXTRA_BEATS  = 3;
  localparam int  ALIGN_LIMIT  = 2000;
  localparam int  SETTLE_CYCLES = 16;
  localparam int  GATE_SETTLE  = 4;
  localparam int  RIGHT_IDLE   = 32;
  localparam int  REGION       = 0;
  localparam int  MERGE        = 1;
  localparam int  TRAILER      = 2;
  localparam int  RECORDS_PER_BEAT = 4;
  localparam int  FULL_WIDTH   = 3840;
  localparam int  LANE_PARSE   = 0;
  localparam int  LANE_BEAT1   = 1;
  localparam int  LANE_DISCARD = 2;
  localparam int  LANE_FRAME   = 3;
  localparam int  LANE_FRAME_DISCARD = 4;

  // DUT ports
  logic         clk_pix = 1'b0;
  logic         clk_fab = 1'b0;
  logic         rst_pix_cycles_n = 1'b0;
  logic         rst_pix_pulse_n = 1'b1;
  logic         rst_fab_cycles_n = 1'b0;
  logic         rst_fab_pulse_n = 1'b1;
  wire          rst_pix_n = rst_pix_cycles_n & rst_pix_pulse_n;
  wire          rst_fab_n = rst_fab_cycles_n & rst_fab_pulse_n;
  logic [63:0]  s_left_tdata = '0;
  logic         s_left_tvalid = 1'b0;
  logic         s_left_tlast = 1'b0;
  logic         s_left_tuser = 1'b0;
  wire          s_left_tready;
  logic [15:0]  s_right_tdata = '0;
  logic         s_right_tvalid = 1'b0;
  logic         s_right_tlast = 1'b0;
  wire          s_right_tready;
  wire  [31:0]  m_pix_tdata;
  wire          m_pix_tvalid;
  logic         m_pix_tready = 1'b0;
  wire          m_pix_tlast;
  wire          m_pix_tuser;
  wire  [127:0] m_desc_tdata;
  wire          m_desc_tvalid;
  logic         m_desc_tready = 1'b0;
  wire          m_desc_tlast;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  dru dut (
    .clk_pix        (clk_pix),
    .clk_fab        (clk_fab),
    .rst_pix_n      (rst_pix_n),
    .rst_fab_n      (rst_fab_n),
    .s_left_tdata   (s_left_tdata),
    .s_left_tvalid  (s_left_tvalid),
    .s_left_tready  (s_left_tready),
    .s_left_tlast   (s_left_tlast),
    .s_left_tuser   (s_left_tuser),
    .s_right_tdata  (s_right_tdata),
    .s_right_tvalid (s_right_tvalid),
    .s_right_tready (s_right_tready),
    .s_right_tlast  (s_right_tlast),
    .m_pix_tdata    (m_pix_tdata),
    .m_pix_tvalid   (m_pix_tvalid),
    .m_pix_tready   (m_pix_tready),
    .m_pix_tlast    (m_pix_tlast),
    .m_pix_tuser    (m_pix_tuser),
    .m_desc_tdata   (m_desc_tdata),
    .m_desc_tvalid  (m_desc_tvalid),
    .m_desc_tready  (m_desc_tready),
    .m_desc_tlast   (m_desc_tlast),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run options
  real   period_ns = 1.0;
  int    seed = 1;
  bit    stall = 1'b0;
  int    desc_block = 0;
  int    desc_every = 1;
  int    desc_every_list[$];
  string reset_mode = "none";
  int    skew = 1;
  int    skew_list[$];
  int    phase_ps = 3;
  string cases_dir = "tests/cases";
  string case_list[$];
  string case_name = "";
  bit    clean_run = 1'b1;
  bit    failed = 1'b0;

  // case vectors
  logic [63:0]  left_data[$];
  bit           left_user[$];
  bit           left_last[$];
  int           left_gate_trailers[$];
  int           left_gate_right[$];
  bit           left_gate_idle[$];
  int           left_header_of[$];
  int           left_line_frame[$];
  int           left_line_index[$];
  logic [15:0]  right_data[$];
  bit           right_last[$];
  int           right_gate_left[$];
  int           right_gate_trailers[$];
  int           right_first[$];
  int           right_end[$];
  bit           right_cut[$];
  longint       left_take_cycle[$];
  logic [31:0]  pix_data[$];
  bit           pix_user[$];
  bit           pix_last[$];
  int           pix_frame[$];
  int           pix_row[$];
  int           pix_col[$];
  int           pix_frame_end[$];
  logic [128:0] exp_all[$];
  int           exp_all_frame[$];
  int           exp_region[$];
  int           exp_merge[$];
  int           exp_trailer[$];
  int           frame_ends[$];
  int           region_need_merges[$];
  string        meta[string];
  int           frame_bound[$];

  // frames found by the header parse of left.txt
  int           frame_count = 0;
  int           frame_w[$];
  int           frame_h[$];
  int           frame_s[$];
  int           frame_number[$];
  int           frame_hdr0[$];
  int           frame_hdr1[$];
  int           frame_last[$];
  int           frame_next[$];
  bit           frame_cut[$];

  // frames that the left side counts while the parser runs: the discarded line end that closes
  // each count, the tag of its frame number and the frame whose header follows it
  int           count_left[$];
  logic [5:0]   count_tag[$];
  int           count_frame[$];

  // pauses of both sources that a case plans
  int           pause_left_at[$];
  int           pause_right_at[$];
  int           pause_cycles[$];
  int           pause_next = 0;
  int           pause_count = 0;

  // pixel resets that the case plans, and the frames that end ahead of each
  int           reset_left_at[$];
  int           reset_right_at[$];
  int           reset_frames[$];
  int           reset_next = 0;

  // case limits from meta.txt
  int           max_line_slot = 0;
  int           uncovered_allowed = 0;
  int           fifo_depth = FIFO_DEPTH;
  longint       case_limit = 0;

  // sources and sinks
  longint       pix_cycle = 0;
  longint       fab_cycle = 0;
  longint       case_start = 0;
  longint       last_activity = 0;
  longint       right_take_last = 0;
  bit           case_running = 1'b0;
  bit           case_done = 1'b0;
  bit           checks_on = 1'b0;
  int           pix_rst_left = RESET_CYCLES;
  int           fab_rst_left = RESET_CYCLES;
  bit           pix_rst_q = 1'b0;
  bit           fab_rst_q = 1'b0;
  int           left_acc = 0;
  bit           left_pend = 1'b0;
  int           right_acc = 0;
  bit           right_pend = 1'b0;
  int           pix_ptr = 0;
  int           pix_gen = 0;
  int           desc_ptr[3] = '{0, 0, 0};
  int           desc_gen = 0;
  int           drain = 0;
  longint       desc_idle = 0;

  // protocol monitors
  bit           left_hold_q = 1'b0;
  logic [65:0]  left_beat_q = '0;
  bit           right_hold_q = 1'b0;
  logic [16:0]  right_beat_q = '0;
  bit           pix_hold_q = 1'b0;
  logic [33:0]  pix_beat_q = '0;
  bit           desc_hold_q = 1'b0;
  logic [128:0] desc_beat_q = '0;

  // mid-traffic resets
  int           mid_state = 0;
  int           mid_count = 0;
  int           mid_frame = 0;
  int           mid_line = 0;
  bit           mid_done = 1'b0;
  int           fab_state = 0;
  int           fab_count = 0;
  bit           fab_trigger = 1'b0;
  bit           desc_hold_pix = 1'b0;
  bit           desc_hold_fab = 1'b0;
  bit           pix_restart_req = 1'b0;
  bit           desc_restart_req = 1'b0;
  bit           gap_req = 1'b0;
  longint       release_cycle = 0;
  bit           first_take_pending = 1'b0;
  bit           first_desc_pending = 1'b0;
  longint       fab_release_cycle = 0;
  longint       extra_from = 0;
  int           extra_count = 0;
  logic [128:0] extra_beats[$];
  bit           extra_watch = 1'b0;
  bit           restart_due = 1'b0;
  bit           desc_offer_q = 1'b0;
  bit           running_skip_req = 1'b0;
  bit           free_order = 1'b0;
  int           left_stop = 0;
  int           right_stop = 0;
  int           align_cycles = 0;
  int           patch_trailer = -1;
  int           patch_errors = 0;
  int           cross_state = 0;
  int           cross_count = 0;
  int           cross_trigger = 0;
  real          cross_phase_ns = 0.0;
  bit           desc_hold_fill = 1'b0;
  bit           held_expect = 1'b0;
  logic [128:0] held_beat = '0;
  bit           gap_active = 1'b0;
  bit           gap_open[3] = '{0, 0, 0};
  int           gap_skipped = 0;
  bit           stale_valid = 1'b0;
  logic [128:0] stale_beat = '0;
  int           desc_block_left = 0;
  int           desc_wait = 0;

  // throughput
  longint       header_cycle[$];
  longint       trailer_cycle[$];
  int           regions_late[$];
  longint       line_start_cycle = 0;
  int           line_cycles_max = 0;
  int           worst_line_slot = 0;
  longint       row_first[int];
  longint       row_last[int];
  string        slot_fault = "";
  int           slot_fault_cycles = 0;

  // stall patterns
  bit [31:0]    rng[4];
  int           stall_level[4] = '{0, 0, 0, 0};
  int           stall_span[4] = '{0, 0, 0, 0};
  int           level_go[5] = '{256, 224, 128, 48, 8};

  // consumer records per frame
  int           cons_pix_key[$];
  bit [33:0]    cons_pix_word[$];
  int           cons_desc_key[$];
  logic [127:0] cons_desc_word[$];
  bit           cons_pix_done[int];
  bit           cons_desc_done[int];
  bit           cons_skip[int];
  int           cons_trailer_records[int];
  bit           record_previous_valid = 1'b0;
  int           record_previous_key = 0;
  int           record_previous_index = 0;
  logic [127:0] record_previous = '0;
  int           cons_frames = 0;
  int           cons_skipped = 0;
  int           cons_pixels = 0;
  int           uncovered = 0;
  int           event_label[$];
  int           event_bound[$];
  bit           event_region[$];
  int           event_next_label[$];
  int           event_next_row[$];
  int           event_final[$];
  logic [127:0] event_data[$];
  int           event_link[$];
  int           path[$];
  int           keys[$];
  bit [33:0]    pixels[$];
  logic [127:0] records[$];
  int           label_first[LIVE_REGIONS];
  bit           row_label_seen[int];

  // Split a comma-separated plusarg into its items
  function automatic void split_commas(string text, ref string items[$]);
    int start;
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        if (i > start) items.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  // Report a failure and stop
  function automatic void fail(string msg);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s", msg);
      $error("%s", msg);
      $finish;
    end
  endfunction

  function automatic string hex129(logic [128:0] beat);
    return $sformatf("%0d %032h", beat[128], beat[127:0]);
  endfunction

  function automatic int meta_int(string key, int fallback);
    int value;
    if (!meta.exists(key)) return fallback;
    if ($sscanf(meta[key], "%d", value) != 1) begin
      fail($sformatf("meta.txt of %s: %s is not a number", case_name, key));
      return fallback;
    end
    return value;
  endfunction

  // Expected beats of one kind, as positions in desc.txt
  function automatic int exp_count(int kind);
    case (kind)
      REGION: return exp_region.size();
      MERGE: return exp_merge.size();
      default: return exp_trailer.size();
    endcase
  endfunction

  function automatic int exp_position(int kind, int i);
    case (kind)
      REGION: return exp_region[i];
      MERGE: return exp_merge[i];
      default: return exp_trailer[i];
    endcase
  endfunction

  function automatic logic [128:0] exp_get(int kind, int i);
    return exp_all[exp_position(kind, i)];
  endfunction

  function automatic int exp_frame(int kind, int i);
    return exp_all_frame[exp_position(kind, i)];
  endfunction

  // merge-record beats

  function automatic int record_count(logic [127:0] beat);
    return int'(beat[94:92]);
  endfunction

  function automatic int record_row(logic [127:0] beat);
    return int'(beat[91:80]);
  endfunction

  function automatic int record_merged(logic [127:0] beat, int slot);
    return int'(beat[20 * slot +: 10]);
  endfunction

  function automatic int record_kept(logic [127:0] beat, int slot);
    return int'(beat[20 * slot + 10 +: 10]);
  endfunction

  // Name the first fault of a record beat by itself, or return an empty string
  function automatic string record_fault(logic [127:0] beat);
    logic [79:0] unused;
    int count;
    count = record_count(beat);
    if (count < 1 || count > RECORDS_PER_BEAT) return $sformatf("record count %0d is outside 1 to 4", count);
    unused = beat[79:0] >> (20 * count);
    if (unused != '0) return $sformatf("slots %0d to 3 are not zero", count);
    if (beat[95] || beat[125:112] != '0) return "bit 95 or bits 125:112 are not zero";
    for (int slot = 0; slot < count; slot++) begin
      if (record_merged(beat, slot) <= record_kept(beat, slot))
        return $sformatf("record %0d merges label %0d into %0d, which is not smaller", slot,
                         record_merged(beat, slot), record_kept(beat, slot));
    end
    return "";
  endfunction

  // Name the first fault of a record beat against its frame and the frame's previous record beat
  function automatic string record_order_fault(logic [127:0] beat, int f, bit has_previous,
                                               logic [127:0] previous);
    if (int'(beat[111:96]) != frame_number[f])
      return $sformatf("frame number %04h, the frame is %04h", beat[111:96], frame_number[f]);
    if (record_row(beat) >= frame_h[f])
      return $sformatf("row %0d lies outside the %0d rows of the frame", record_row(beat), frame_h[f]);
    if (!has_previous) return "";
    if (record_row(beat) < record_row(previous))
      return $sformatf("row %0d follows a beat of row %0d", record_row(beat), record_row(previous));
    if (record_row(beat) == record_row(previous) && record_count(previous) < RECORDS_PER_BEAT)
      return $sformatf("a beat of %0d records is not the last of row %0d", record_count(previous),
                       record_row(beat));
    return "";
  endfunction

  // Index after the last beat of a kind in frame f
  function automatic int frame_end(int kind, int f);
    return frame_ends[3 * f + kind];
  endfunction

  // Draw the next number of a stream's xorshift generator
  function automatic bit [31:0] rand_next(int stream);
    bit [31:0] x;
    x = rng[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    rng[stream] = x;
    return x;
  endfunction

  // Decide whether a stream moves this cycle, at a rate that changes in random spans
  function automatic bit stall_go(int stream);
    if (!stall) return 1'b1;
    if (stall_span[stream] == 0) begin
      stall_level[stream] = int'(rand_next(stream) % 5);
      stall_span[stream] = 16 + int'(rand_next(stream) % 400);
    end
    stall_span[stream]--;
    return int'(rand_next(stream) & 255) < level_go[stall_level[stream]];
  endfunction

  // vector files

  function automatic void read_left(string path);
    int fd;
    int n;
    int user;
    int last;
    logic [63:0] data;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      return;
    end
    forever begin
      n = $fscanf(fd, "%d %d %h", user, last, data);
      if (n != 3) break;
      if (user > 1 || last > 1 || user < 0 || last < 0) break;
      left_data.push_back(data);
      left_user.push_back(user[0]);
      left_last.push_back(last[0]);
    end
    if (n == 3 || !$feof(fd)) fail($sformatf("%s: unreadable line after beat %0d", path, left_data.size()));
    $fclose(fd);
  endfunction

  function automatic void read_right(string path);
    int fd;
    int n;
    int last;
    logic [15:0] data;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      return;
    end
    forever begin
      n = $fscanf(fd, "%d %h", last, data);
      if (n != 2) break;
      if (last > 1 || last < 0) break;
      right_data.push_back(data);
      right_last.push_back(last[0]);
    end
    if (n == 2 || !$feof(fd)) fail($sformatf("%s: unreadable line after beat %0d", path, right_data.size()));
    $fclose(fd);
  endfunction

  function automatic void read_pix(string path);
    int fd;
    int n;
    int user;
    int last;
    logic [31:0] data;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      return;
    end
    forever begin
      n = $fscanf(fd, "%d %d %h", user, last, data);
      if (n != 3) break;
      if (user > 1 || last > 1 || user < 0 || last < 0) break;
      pix_data.push_back(data);
      pix_user.push_back(user[0]);
      pix_last.push_back(last[0]);
    end
    if (n == 3 || !$feof(fd)) fail($sformatf("%s: unreadable line after beat %0d", path, pix_data.size()));
    $fclose(fd);
  endfunction

  function automatic void read_desc(string path);
    int fd;
    int n;
    int last;
    int kind;
    int frame;
    int count;
    logic [127:0] data;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      return;
    end
    frame = 0;
    count = 0;
    forever begin
      n = $fscanf(fd, "%d %h", last, data);
      if (n != 2) break;
      if (last > 1 || last < 0) break;
      kind = int'(data[127:126]);
      if (kind == 3 || (last == 1) != (kind == TRAILER)) begin
        fail($sformatf("%s: beat %0d has kind %0d with tlast %0d", path, count, kind, last));
        return;
      end
      case (kind)
        REGION: exp_region.push_back(exp_all.size());
        MERGE: exp_merge.push_back(exp_all.size());
        default: exp_trailer.push_back(exp_all.size());
      endcase
      exp_all.push_back({last[0], data});
      exp_all_frame.push_back(frame);
      if (kind == TRAILER) begin
        frame_ends.push_back(exp_region.size());
        frame_ends.push_back(exp_merge.size());
        frame_ends.push_back(exp_trailer.size());
        frame++;
      end
      count++;
    end
    if (n == 2 || !$feof(fd)) fail($sformatf("%s: unreadable line after beat %0d", path, count));
    if (exp_count(REGION) > (frame > 0 ? frame_end(REGION, frame - 1) : 0) ||
        exp_count(MERGE) > (frame > 0 ? frame_end(MERGE, frame - 1) : 0))
      fail($sformatf("%s: beats after the last frame trailer", path));
    $fclose(fd);
  endfunction

  function automatic void read_meta(string path);
    int fd;
    string key;
    string value;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      return;
    end
    while ($fscanf(fd, "%s %s", key, value) == 2) begin
      meta[key] = value;
      if (key == "frame_cycles_bound") frame_bound.push_back(value.atoi());
    end
    if (!$feof(fd)) fail($sformatf("%s: unreadable line", path));
    $fclose(fd);
  endfunction

  // A right beat that waits for a left beat is offered a few cycles after that beat was taken, so that
  // the left skid buffer has passed it on to the parser
  function automatic bit left_gate_open(int gate);
    if (left_acc < gate) return 1'b0;
    return gate == 0 || pix_cycle >= left_take_cycle[gate - 1] + longint'(GATE_SETTLE);
  endfunction

  // Hold both sources at a planned pause until it has lasted its cycles
  function automatic void step_pause();
    if (pause_next >= pause_left_at.size()) return;
    if (left_acc < pause_left_at[pause_next] || right_acc < pause_right_at[pause_next] || left_pend || right_pend) return;
    if (pause_count == 0)
      $display("[%0d] sources paused at left beat %0d and right beat %0d for %0d cycles, %0d trailers out", pix_cycle,
               left_acc, right_acc, pause_cycles[pause_next], desc_ptr[TRAILER]);
    pause_count++;
    if (pause_count >= pause_cycles[pause_next]) begin
      $display("[%0d] sources go on after the pause, %0d trailers out", pix_cycle, desc_ptr[TRAILER]);
      pause_count = 0;
      pause_next++;
    end
  endfunction

  function automatic bit left_paused();
    return pause_next < pause_left_at.size() && left_acc >= pause_left_at[pause_next];
  endfunction

  function automatic bit right_paused();
    return pause_next < pause_right_at.size() && right_acc >= pause_right_at[pause_next];
  endfunction

  // case planning

  // Read the pixel resets that a case plans, each as the left and right beats sent ahead of it
  function automatic void read_resets();
    int left_at;
    int right_at;
    for (int k = 0; meta.exists($sformatf("reset_left_%0d", k)); k++) begin
      left_at = meta_int($sformatf("reset_left_%0d", k), 0);
      right_at = meta_int($sformatf("reset_right_%0d", k), -1);
      if (left_at > left_data.size() || right_at < 0 || right_at > right_data.size() ||
          (k > 0 && (left_at < reset_left_at[k - 1] || right_at < reset_right_at[k - 1])))
        fail($sformatf("meta.txt of %s: pixel reset %0d lies outside the beats or before the one ahead of it", case_name,
                       k));
      reset_left_at.push_back(left_at);
      reset_right_at.push_back(right_at);
    end
    if (reset_left_at.size() > 0 && reset_mode != "pix_running")
      fail($sformatf("case %s plans pixel resets and runs only with +reset=pix_running", case_name));
    for (int k = 0; meta.exists($sformatf("pause_left_%0d", k)); k++) begin
      pause_left_at.push_back(meta_int($sformatf("pause_left_%0d", k), 0));
      pause_right_at.push_back(meta_int($sformatf("pause_right_%0d", k), 0));
      pause_cycles.push_back(meta_int($sformatf("pause_cycles_%0d", k), 0));
    end
  endfunction

  // Follow the left lane through left.txt: the frames that the header rules open, the beats that
  // each frame takes, and its lines
  function automatic void parse_headers();
    int state;
    int reset;
    int i;
    int w;
    int h;
    int row;
    int col;
    int hdr0;
    int cut_lines;
    bit short_header;
    bit number_known;
    bit count_open;
    bit line_end;
    logic [5:0] number_last;
    logic [63:0] beat0;
    state = LANE_PARSE;
    short_header = 1'b0;
    number_known = 1'b0;
    count_open = 1'b0;
    cut_lines = 0;
    number_last = '0;
    reset = 0;
    row = 0;
    col = 0;
    w = 0;
    h = 0;
    hdr0 = 0;
    beat0 = '0;
    for (int k = 0; k < left_data.size(); k++) begin
      left_header_of.push_back(-1);
      left_line_frame.push_back(-1);
      left_line_index.push_back(-1);
      left_gate_trailers.push_back(0);
      left_gate_right.push_back(0);
      left_gate_idle.push_back(1'b0);
      left_take_cycle.push_back(0);
    end
    i = 0;
    while (i < left_data.size()) begin
      // a planned pixel reset drops the open frame and any discard
      if (reset < reset_left_at.size() && i == reset_left_at[reset]) begin
        if (state == LANE_FRAME || state == LANE_FRAME_DISCARD) begin
          left_header_of[frame_hdr0[$]] = -1;
          for (int k = frame_hdr0[$]; k < i; k++) left_line_frame[k] = -1;
          void'(frame_w.pop_back());
          void'(frame_h.pop_back());
          void'(frame_s.pop_back());
          void'(frame_number.pop_back());
          void'(frame_hdr0.pop_back());
          void'(frame_hdr1.pop_back());
        end
        // the reset forgets the frames counted since the last header taken
        while (count_frame.size() > 0 && count_frame[$] >= frame_w.size()) begin
          void'(count_left.pop_back());
          void'(count_tag.pop_back());
          void'(count_frame.pop_back());
        end
        reset_frames.push_back(frame_w.size());
        state = LANE_PARSE;
        short_header = 1'b0;
        number_known = 1'b0;
        count_open = 1'b0;
        cut_lines = 0;
        reset++;
        continue;
      end
      // Count the frames that the left side discards while its lane is closed: every tuser beat that the parser
      // takes opens a count, and the next discarded line end (a pixel beat with tlast, not a beat 1 without tuser)
      // closes it as the frame after the last number known. The first lines after a header that ends an open
      // frame are that frame's. Before any header is accepted after a reset no number is known.
      line_end = !left_user[i] && left_last[i] && (state == LANE_PARSE || state == LANE_DISCARD);
      if (line_end && cut_lines > 0) begin
        cut_lines--;
      end else if (line_end && count_open) begin
        count_open = 1'b0;
        if (number_known) begin
          number_last = number_last + 6'd1;
          count_left.push_back(i);
          count_tag.push_back(number_last);
          count_frame.push_back(frame_w.size());
        end
      end
      if (left_user[i] && (state == LANE_PARSE || state == LANE_BEAT1)) count_open = 1'b1;
      case (state)
        LANE_PARSE: begin
          // take a tuser beat with tlast right after header beat 0 with tlast as that header's beat 1
          if (left_user[i] && !left_last[i]) begin
            beat0 = left_data[i];
            hdr0 = i;
            state = LANE_BEAT1;
            short_header = 1'b0;
          end else if (left_user[i] && !short_header) begin
            short_header = 1'b1;
          end else begin
            short_header = 1'b0;
          end
          i++;
        end
        LANE_BEAT1: begin
          w = int'(beat0[11:0]);
          h = int'(beat0[23:12]);
          state = LANE_PARSE;
          if (left_user[i] && !left_last[i]) begin
            state = LANE_DISCARD;
          end else if (left_user[i] && w % 2 == 0 && w >= 16 && w <= 3840 && h >= 2 && h <= 2160) begin
            number_known = 1'b1;
            number_last = beat0[29:24];
            count_open = 1'b0;
            cut_lines = 0;
            left_header_of[hdr0] = frame_w.size();
            frame_w.push_back(w);
            frame_h.push_back(h);
            frame_s.push_back(int'(left_data[i][22:0]));
            frame_number.push_back(int'(beat0[39:24]));
            frame_hdr0.push_back(hdr0);
            frame_hdr1.push_back(i);
            row = 0;
            col = 0;
            state = LANE_FRAME;
          end
          i++;
        end
        LANE_DISCARD: begin
          // a header beat ends the discard and is left for the parser
          if (left_user[i]) begin
            state = LANE_PARSE;
          end else begin
            if (left_last[i]) state = LANE_PARSE;
            i++;
          end
        end
        LANE_FRAME_DISCARD: begin
          if (left_user[i]) begin
            cut_lines = h - row;
            frame_last.push_back(i - 1);
            frame_next.push_back(i);
            frame_cut.push_back(1'b1);
            state = LANE_PARSE;
          end else begin
            if (left_last[i]) state = LANE_FRAME;
            i++;
          end
        end
        default: begin
          // a header beat inside the frame ends it and is left for the parser, and the frame's lines from this
          // row on may still come
          if (left_user[i]) begin
            cut_lines = h - row;
            frame_last.push_back(i - 1);
            frame_next.push_back(i);
            frame_cut.push_back(1'b1);
            state = LANE_PARSE;
          end else begin
            if (col == 0) begin
              left_line_frame[i] = frame_w.size() - 1;
              left_line_index[i] = row;
            end
            col++;
            if (col == w || left_last[i]) begin
              row++;
              col = 0;
              if (row == h) begin
                frame_last.push_back(i);
                frame_next.push_back(i + 1);
                frame_cut.push_back(1'b0);
                state = left_last[i] ? LANE_PARSE : LANE_DISCARD;
              end else if (!left_last[i]) begin
                state = LANE_FRAME_DISCARD;
              end
            end
            i++;
          end
        end
      endcase
    end
    while (reset < reset_left_at.size()) begin
      reset_frames.push_back(frame_w.size());
      reset++;
    end
    frame_count = frame_w.size();
    if (frame_last.size() != frame_count)
      fail($sformatf("left.txt of %s ends inside frame %0d", case_name, frame_count - 1));
  endfunction

  // Give every source beat the events it waits for, so that the outcome never depends on timing
  function automatic void plan_sources();
    int r;
    int lines;
    int strays;
    int next;
    int gate;
    int early_gate;
    int first;
    int reset;
    int distance;
    int reject;
    int reject_end;
    int owner;
    int offer;
    int held;
    int found;
    int reach;
    int owned_end[$];
    logic [5:0] tag_step;
    bit early;
    bit after_early;
    bit kept_plain;
    bit lost;
    bit cut;
    bit fast;
    bit holding;
    for (int f = 0; f < frame_count; f++) begin
      next = (f + 1 < frame_count) ? frame_hdr0[f + 1] : left_data.size();
      for (int i = frame_next[f] + (frame_cut[f] ? 1 : 0); i < next; i++) left_gate_trailers[i] = f + 1;
    end
    for (int j = 0; j < right_data.size(); j++) begin
      right_gate_left.push_back(0);
      right_gate_trailers.push_back(0);
    end
    r = 0;
    reset = 0;
    reject = 0;
    early = 1'b0;
    kept_plain = 1'b0;
    for (int f = 0; f < frame_count; f++) begin
      // the right beats sent ahead of a planned reset wait for the frames before it
      while (reset < reset_left_at.size() && reset_frames[reset] <= f) begin
        if (r > reset_right_at[reset]) begin
          fail($sformatf("right.txt of %s: frame %0d takes right beats past pixel reset %0d", case_name, f - 1, reset));
          return;
        end
        for (; r < reset_right_at[reset]; r++) right_gate_trailers[r] = f;
        early = 1'b0;
        kept_plain = 1'b0;
        reset++;
      end
      strays = meta_int($sformatf("right_strays_%0d", f), 0);
      cut = f > 0 && frame_cut[f - 1] && frame_next[f - 1] == frame_hdr0[f];
      if ((early || cut) && strays > 0) begin
        fail($sformatf("%s of %s starts frame %0d inside frame %0d, which leaves no room for stray beats",
                       early ? "right.txt" : "left.txt", case_name, f, f - 1));
        return;
      end
      for (int s = 0; s < strays; s++) begin
        if (r >= right_data.size()) begin
          fail($sformatf("right.txt of %s ends in the stray beats before frame %0d", case_name, f));
          return;
        end
        if (right_data[r][9]) begin
          fail($sformatf("right.txt of %s: stray beat %0d before frame %0d has the start-of-frame bit", case_name, r, f));
          return;
        end
        right_gate_trailers[r] = f;
        r++;
      end
      // A header that ends the previous frame's left view cannot wait for that frame's right beats
      left_gate_right[frame_hdr0[f]] = cut ? 0 : r;

      // Offer a fast frame's start while the parser runs, once the left beat before its header has been taken,
      // and hold the header until the start has been taken
      fast = meta_int($sformatf("right_fast_%0d", f), 0) != 0;
      if (fast && (early || cut || kept_plain || frame_hdr0[f] == 0)) begin
        fail($sformatf("meta.txt of %s: frame %0d cannot take a fast right start", case_name, f));
        return;
      end

      // Offer the beat that ends the previous frame, or shows it lost, while that frame is open
      first = r;
      after_early = early;
      early_gate = early ? frame_hdr1[f - 1] + 1 : frame_hdr1[f] + 1;
      gate = (early && !kept_plain) ? early_gate : frame_hdr1[f] + 1;

      // drop a kept beat without the start-of-frame bit while the parser runs
      if (kept_plain) begin
        right_gate_left[r] = early_gate;
        r++;
      end

      // Offer the right view of a counted frame once the line end that closes the count has been sent. The parser
      // drops a start-of-frame beat while it runs after a count that the start is 0 to 32 frames before. A count waits
      // for the beats that the ones before it drop, and the frame's header for all of them. A start that no count
      // drops is held at the head for the frame's header, which must not wait for it.
      reject_end = reject;
      while (reject_end < count_frame.size() && count_frame[reject_end] == f) reject_end++;
      owned_end.delete();
      for (int e = reject; e < reject_end; e++) owned_end.push_back(r);
      owner = reject;
      offer = reject;
      held = -1;
      while (owner < reject_end) begin
        if (r >= right_data.size()) begin
          fail($sformatf("right.txt of %s ends before the start of frame %0d", case_name, f));
          return;
        end
        if (right_data[r][9]) begin
          found = -1;
          if (right_data[r][15:10] != 6'(frame_number[f])) begin
            for (int e = owner; e < reject_end && found < 0; e++) begin
              tag_step = right_data[r][15:10] - count_tag[e];
              if (tag_step == 0 || tag_step[5]) found = e;
            end
            if (found < 0) held = r;
          end
          if (found < 0) break;
          offer = found;
          owner = found;
        end
        right_gate_left[r] = (after_early && r == first) ? early_gate : count_left[offer] + 1;
        if (right_gate_trailers[r] < f) right_gate_trailers[r] = f;
        r++;
        owned_end[owner - reject] = r;
      end
      reach = first;
      for (int e = reject; e < reject_end; e++) begin
        if (e > reject && left_gate_right[count_left[e]] < reach) left_gate_right[count_left[e]] = reach;
        if (owned_end[e - reject] > reach) reach = owned_end[e - reject];
      end
      if (!cut && left_gate_right[frame_hdr0[f]] < reach) left_gate_right[frame_hdr0[f]] = reach;
      reject = reject_end;

      // discard up to the frame's start, or up to a later frame's beat that shows it lost
      lost = 1'b0;
      kept_plain = 1'b0;
      holding = 1'b0;
      forever begin
        if (r >= right_data.size()) begin
          fail($sformatf("right.txt of %s ends before the start of frame %0d", case_name, f));
          return;
        end
        if (right_data[r][9]) holding = r == held;
        tag_step = right_data[r][15:10] - 6'(frame_number[f]);
        distance = int'(tag_step);
        if (distance == 0 && right_data[r][9]) break;
        if (distance > 0 && distance < 32) begin
          lost = 1'b1;
          kept_plain = !right_data[r][9];
          break;
        end
        right_gate_left[r] = (after_early && r == first) ? early_gate : holding ? count_left[offer] + 1 :
                             fast ? frame_hdr0[f] : gate;
        if (holding && right_gate_trailers[r] < f) right_gate_trailers[r] = f;
        r++;
      end
      right_first.push_back(lost ? -1 : r);

      // Behind a held start a fast start cannot reach the head before the header, so the header waits only until
      // the right input has taken the held start and then taken nothing for RIGHT_IDLE cycles
      if (fast && !lost && held < 0 && left_gate_right[frame_hdr0[f]] <= r) left_gate_right[frame_hdr0[f]] = r + 1;
      if (fast && !lost && held >= 0) begin
        if (left_gate_right[frame_hdr0[f]] <= held) left_gate_right[frame_hdr0[f]] = held + 1;
        left_gate_idle[frame_hdr0[f]] = 1'b1;
      end
      early = lost;
      lines = 0;
      while (!lost && lines < frame_h[f]) begin
        if (r >= right_data.size()) begin
          fail($sformatf("right.txt of %s ends inside frame %0d", case_name, f));
          return;
        end
        if (right_data[r][9] && r > right_first[f]) begin
          early = 1'b1;
          break;
        end
        right_gate_left[r] = (after_early && r == first) ? early_gate :
                             (fast && r == right_first[f]) ? frame_hdr0[f] : gate;
        if (right_last[r]) lines++;
        r++;
      end
      right_end.push_back(r);
      right_cut.push_back(early);
    end
    if (early) begin
      fail($sformatf("right.txt of %s starts a frame after the last one", case_name));
      return;
    end
    for (int j = r; j < right_data.size(); j++) right_gate_trailers[j] = frame_count;
  endfunction

  // Place every expected output pixel in its frame, row and column
  function automatic void index_pixels();
    int f;
    int row;
    int col;
    f = -1;
    row = 0;
    col = 0;
    for (int i = 0; i < pix_data.size(); i++) begin
      if (pix_user[i]) begin
        if (f >= 0) pix_frame_end.push_back(i);
        f++;
        row = 0;
        col = 0;
      end
      if (f < 0 || f >= frame_count) begin
        fail($sformatf("pix.txt of %s: beat %0d lies outside the %0d frames of left.txt", case_name, i, frame_count));
        return;
      end
      pix_frame.push_back(f);
      pix_row.push_back(row);
      pix_col.push_back(col);
      col++;
      if (pix_last[i] != (col == frame_w[f])) begin
        fail($sformatf("pix.txt of %s: tlast of beat %0d does not close a row of %0d pixels", case_name, i,
                       frame_w[f]));
        return;
      end
      if (pix_last[i]) begin
        col = 0;
        row++;
      end
    end
    if (f >= 0) pix_frame_end.push_back(pix_data.size());
    if (pix_frame_end.size() != frame_count) begin
      fail($sformatf("pix.txt of %s has %0d frames, left.txt opens %0d", case_name, pix_frame_end.size(), frame_count));
      return;
    end
    for (int k = 0; k < frame_count; k++) begin
      if (pix_frame_end[k] - (k > 0 ? pix_frame_end[k - 1] : 0) != frame_w[k] * frame_h[k])
        fail($sformatf("pix.txt of %s: frame %0d is not %0d x %0d pixels", case_name, k, frame_w[k], frame_h[k]));
    end
  endfunction

  // Check the trailers against the headers and find the merges each descriptor waits for
  function automatic void index_descriptors();
    int f;
    int scan;
    int m;
    int records;
    string fault;
    logic [128:0] t;
    logic [128:0] previous;
    if (exp_count(TRAILER) != frame_count) begin
      fail($sformatf("desc.txt of %s has %0d trailers, left.txt opens %0d frames", case_name,
                     exp_count(TRAILER), frame_count));
      return;
    end
    for (int k = 0; k < frame_count; k++) begin
      t = exp_get(TRAILER, k);
      if (int'(t[66:55]) != frame_h[k] || int'(t[78:67]) != frame_w[k] || int'(t[15:0]) != frame_number[k])
        fail($sformatf("desc.txt of %s: trailer %0d does not match header %0d of left.txt", case_name, k, k));
    end

    // hold the expected record beats to the packing rules as well
    for (int k = 0; k < frame_count; k++) begin
      records = 0;
      for (m = (k > 0) ? frame_end(MERGE, k - 1) : 0; m < frame_end(MERGE, k); m++) begin
        t = exp_get(MERGE, m);
        fault = record_fault(t[127:0]);
        if (fault == "") fault = record_order_fault(t[127:0], k, m > ((k > 0) ? frame_end(MERGE, k - 1) : 0),
                                                    previous[127:0]);
        if (fault != "") begin
          fail($sformatf("desc.txt of %s: record beat %0d of frame %0d: %s", case_name, m, k, fault));
          return;
        end
        records += record_count(t[127:0]);
        previous = t;
      end
      t = exp_get(TRAILER, k);
      if (int'(t[124:102]) != records)
        fail($sformatf("desc.txt of %s: trailer %0d counts %0d merge records, its beats hold %0d", case_name, k,
                       int'(t[124:102]), records));
    end
    for (int d = 0; d < exp_count(REGION); d++) begin
      f = exp_frame(REGION, d);
      t = exp_get(REGION, d);
      scan = int'(t[80:69]) + 1;
      if (scan > frame_h[f] - 1) scan = frame_h[f] - 1;
      m = (f > 0) ? frame_end(MERGE, f - 1) : 0;
      while (m < frame_end(MERGE, f)) begin
        t = exp_get(MERGE, m);
        if (record_row(t[127:0]) >= scan) break;
        m++;
      end
      region_need_merges.push_back(m);
    end
  endfunction

  function automatic void check_meta();
    if (meta.exists("frames") && meta_int("frames", 0) != frame_count)
      fail($sformatf("meta.txt of %s gives %0d frames, left.txt opens %0d", case_name, meta_int("frames", 0),
                     frame_count));
    if (meta.exists("live_regions") && meta_int("live_regions", 0) != LIVE_REGIONS)
      fail($sformatf("case %s needs LIVE_REGIONS = %0d, the bench runs the default %0d", case_name,
                     meta_int("live_regions", 0), LIVE_REGIONS));
    if (meta.exists("pix_beats") && meta_int("pix_beats", 0) != pix_data.size())
      fail($sformatf("meta.txt of %s gives %0d pixel beats, pix.txt has %0d", case_name, meta_int("pix_beats", 0),
                     pix_data.size()));
    if (meta.exists("desc_beats") && meta_int("desc_beats", 0) != exp_all.size())
      fail($sformatf("meta.txt of %s gives %0d descriptor beats, desc.txt has %0d", case_name,
                     meta_int("desc_beats", 0), exp_all.size()));
    if (frame_bound.size() != 0 && frame_bound.size() != frame_count)
      fail($sformatf("meta.txt of %s gives %0d frame_cycles_bound lines for %0d frames", case_name, frame_bound.size(),
                     frame_count));
    max_line_slot = meta_int("max_line_slot", 0);
    uncovered_allowed = meta_int("uncovered_pixels", 0);
    fifo_depth = meta_int("desc_fifo_depth", FIFO_DEPTH);
  endfunction

  function automatic void clear_case();
    left_data.delete();
    left_user.delete();
    left_last.delete();
    left_gate_trailers.delete();
    left_gate_right.delete();
    left_gate_idle.delete();
    left_header_of.delete();
    left_line_frame.delete();
    left_line_index.delete();
    row_first.delete();
    row_last.delete();
    slot_fault = "";
    slot_fault_cycles = 0;
    right_data.delete();
    right_last.delete();
    right_gate_left.delete();
    right_gate_trailers.delete();
    right_first.delete();
    right_end.delete();
    right_cut.delete();
    left_take_cycle.delete();
    count_left.delete();
    count_tag.delete();
    count_frame.delete();
    pause_left_at.delete();
    pause_right_at.delete();
    pause_cycles.delete();
    pix_data.delete();
    pix_user.delete();
    pix_last.delete();
    pix_frame.delete();
    pix_row.delete();
    pix_col.delete();
    pix_frame_end.delete();
    exp_all_frame.delete();
    exp_region.delete();
    exp_merge.delete();
    exp_trailer.delete();
    frame_ends.delete();
    exp_all.delete();
    region_need_merges.delete();
    meta.delete();
    frame_bound.delete();
    frame_w.delete();
    frame_h.delete();
    frame_s.delete();
    frame_number.delete();
    frame_hdr0.delete();
    frame_hdr1.delete();
    frame_last.delete();
    frame_next.delete();
    frame_cut.delete();
    reset_left_at.delete();
    reset_right_at.delete();
    reset_frames.delete();
    header_cycle.delete();
    trailer_cycle.delete();
    regions_late.delete();
    cons_pix_key.delete();
    cons_pix_word.delete();
    cons_desc_key.delete();
    cons_desc_word.delete();
    cons_pix_done.delete();
    cons_desc_done.delete();
    cons_skip.delete();
    cons_trailer_records.delete();
    record_previous_valid = 1'b0;
  endfunction

  task automatic load_case(string name);
    string dir;
    longint work;
    dir = {cases_dir, "/", name};
    clear_case();
    read_left({dir, "/left.txt"});
    read_right({dir, "/right.txt"});
    read_pix({dir, "/pix.txt"});
    read_desc({dir, "/desc.txt"});
    read_meta({dir, "/meta.txt"});
    read_resets();
    if (failed) return;
    parse_headers();
    check_meta();
    plan_sources();
    index_pixels();
    index_descriptors();
    for (int f = 0; f < frame_count; f++) begin
      header_cycle.push_back(0);
      trailer_cycle.push_back(0);
      regions_late.push_back(0);
    end
    work = 20000 + 2 * (left_data.size() + right_data.size());
    for (int f = 0; f < frame_count; f++) work += longint'(frame_h[f] + 2) * longint'(frame_w[f] + 1400);
    case_limit = work * (stall ? 5 : 1) * (reset_mode == "none" ? 1 : 2) + 2 * desc_block +
                 2 * longint'(desc_every - 1) * longint'(exp_all.size());
    $display("case %s: %0d frames, %0d left and %0d right beats, %0d pixels, %0d regions, %0d merges, limit %0d cycles",
             name, frame_count, left_data.size(), right_data.size(), pix_data.size(),
             exp_count(REGION), exp_count(MERGE), case_limit);
  endtask

  // consumer, which maps each labeled pixel to its region through the merge records

  function automatic int find_event(int label, int row);
    int e;
    e = label_first[label];
    while (e >= 0) begin
      if (event_bound[e] >= row) return e;
      e = event_link[e];
    end
    return -1;
  endfunction

  function automatic int resolve_event(int first);
    int e;
    int result;
    e = first;
    path.delete();
    while (e >= 0 && !event_region[e] && event_final[e] == -2 && path.size() < 4096) begin
      path.push_back(e);
      e = find_event(event_next_label[e], event_next_row[e]);
    end
    if (e < 0 || path.size() >= 4096) result = -1;
    else if (event_region[e]) result = e;
    else result = event_final[e];
    foreach (path[i]) event_final[path[i]] = result;
    return result;
  endfunction

  function automatic void add_event(int label, int bound, bit region, int next_label, int next_row, logic [127:0] data);
    int e;
    int at;
    e = event_label.size();
    event_label.push_back(label);
    event_bound.push_back(bound);
    event_region.push_back(region);
    event_next_label.push_back(next_label);
    event_next_row.push_back(next_row);
    event_final.push_back(-2);
    event_data.push_back(data);
    event_link.push_back(-1);
    if (label_first[label] < 0 || event_bound[label_first[label]] > bound) begin
      event_link[e] = label_first[label];
      label_first[label] = e;
    end else begin
      at = label_first[label];
      while (event_link[at] >= 0 && event_bound[event_link[at]] <= bound) at = event_link[at];
      event_link[e] = event_link[at];
      event_link[at] = e;
    end
  endfunction

  function automatic void consume_frame(int key, int f);
    logic [127:0] d;
    bit border;
    int e;
    int region;
    int row;
    int col;
    int label;
    int missed;
    int record_total;
    int record_beats;
    records.delete();
    pixels.delete();
    event_label.delete();
    event_bound.delete();
    event_region.delete();
    event_next_label.delete();
    event_next_row.delete();
    event_final.delete();
    event_data.delete();
    event_link.delete();
    for (int l = 0; l < LIVE_REGIONS; l++) label_first[l] = -1;
    foreach (cons_desc_key[i]) if (cons_desc_key[i] == key) records.push_back(cons_desc_word[i]);
    foreach (cons_pix_key[i]) if (cons_pix_key[i] == key) pixels.push_back(cons_pix_word[i]);
    row_label_seen.delete();
    foreach (pixels[i]) row_label_seen[int'(pixels[i][33:22]) * LIVE_REGIONS + int'(pixels[i][9:0])] = 1'b1;

    // follow each beat's records from slot 0 up, and find the kept label among the pixels of the row
    record_total = 0;
    record_beats = 0;
    foreach (records[i]) begin
      d = records[i];
      if (d[127:126] == 2'b01) begin
        for (int slot = 0; slot < record_count(d); slot++) begin
          add_event(record_merged(d, slot), record_row(d), 1'b0, record_kept(d, slot), record_row(d), d);
          if (!row_label_seen.exists(record_row(d) * LIVE_REGIONS + record_kept(d, slot)))
            fail($sformatf("frame %0d: record %0d of a beat of row %0d keeps label %0d, which no pixel of the row carries",
                           f, slot, record_row(d), record_kept(d, slot)));
        end
        record_total += record_count(d);
        record_beats++;
      end else begin
        add_event(int'(d[9:0]), int'(d[80:69]), 1'b1, 0, 0, d);
        border = int'(d[44:33]) == 0 || int'(d[56:45]) == frame_w[f] - 1 || int'(d[68:57]) == 0 ||
                 int'(d[80:69]) == frame_h[f] - 1;
        if (d[116] != (int'(d[32:10]) < frame_s[f] && !border))
          fail($sformatf("frame %0d: region of label %0d with %0d pixels in x %0d..%0d y %0d..%0d has speckle %0d, S is %0d, frame %0d x %0d",
                         f, d[9:0], d[32:10], d[44:33], d[56:45], d[68:57], d[80:69], d[116], frame_s[f],
                         frame_w[f], frame_h[f]));
      end
    end
    if (cons_trailer_records.exists(key) && cons_trailer_records[key] != record_total)
      fail($sformatf("frame %0d: the trailer counts %0d merge records, the record beats held %0d", f,
                     cons_trailer_records[key], record_total));
    missed = 0;
    foreach (pixels[i]) begin
      row = int'(pixels[i][33:22]);
      col = int'(pixels[i][21:10]);
      label = int'(pixels[i][9:0]);
      e = find_event(label, row);
      region = (e < 0) ? -1 : resolve_event(e);
      if (region < 0) begin
        if (missed < 4)
          $display("note: frame %0d pixel (%0d, %0d) label %0d maps to no region descriptor", f, col, row, label);
        missed++;
      end else begin
        d = event_data[region];
        if (col < int'(d[44:33]) || col > int'(d[56:45]) || row < int'(d[68:57]) || row > int'(d[80:69])) begin
          if (missed < 4)
            $display("note: frame %0d pixel (%0d, %0d) label %0d lies outside x %0d..%0d y %0d..%0d of region %0d",
                     f, col, row, label, d[44:33], d[56:45], d[68:57], d[80:69], d[9:0]);
          missed++;
        end
      end
    end
    if (key / 65536 == pix_gen) begin
      cons_frames++;
      cons_pixels += pixels.size();
      uncovered += missed;
    end
    $display("frame %0d consumer: %0d labeled pixels, %0d merge records in %0d beats, %0d regions, %0d not covered by their region",
             f, pixels.size(), record_total, record_beats, records.size() - record_beats, missed);
  endfunction

  function automatic void drop_consumer_key(int key);
    keys.delete();
    pixels.delete();
    records.delete();
    foreach (cons_pix_key[i]) begin
      if (cons_pix_key[i] != key) begin
        keys.push_back(cons_pix_key[i]);
        pixels.push_back(cons_pix_word[i]);
      end
    end
    cons_pix_key = keys;
    cons_pix_word = pixels;
    keys.delete();
    foreach (cons_desc_key[i]) begin
      if (cons_desc_key[i] != key) begin
        keys.push_back(cons_desc_key[i]);
        records.push_back(cons_desc_word[i]);
      end
    end
    cons_desc_key = keys;
    cons_desc_word = records;
  endfunction

  function automatic void try_consume(int key, int f);
    if (!cons_pix_done.exists(key) || !cons_desc_done.exists(key)) return;
    if (!cons_skip.exists(key)) consume_frame(key, f);
    else if (key / 65536 == pix_gen) cons_skipped++;
    drop_consumer_key(key);
    cons_pix_done.delete(key);
    cons_desc_done.delete(key);
    cons_trailer_records.delete(key);
  endfunction

  // pixel domain

  function automatic void on_left_take(int i);
    int f;
    int line;
    int slot;
    int step;
    if (first_take_pending) begin
      $display("[%0d] s_left took its first beat %0d cycles after the pixel reset release", pix_cycle,
               pix_cycle - release_cycle);
      first_take_pending = 1'b0;
    end
    if (left_header_of[i] >= 0) begin
      f = left_header_of[i];
      header_cycle[f] = pix_cycle;
      $display("[%0d] frame %0d: header taken, %0d x %0d", pix_cycle, f, frame_w[f], frame_h[f]);
    end
    if (left_line_index[i] >= 0) begin
      f = left_line_frame[i];
      line = left_line_index[i];
      if (line > 0) begin
        slot = int'(pix_cycle - line_start_cycle);
        if (slot > worst_line_slot) worst_line_slot = slot;
        if (clean_run && max_line_slot > 0 && slot > max_line_slot)
          note_slot_fault(slot, $sformatf("frame %0d: line slot before line %0d is %0d cycles, max_line_slot is %0d", f,
                                          line, slot, max_line_slot));
      end
      line_start_cycle = pix_cycle;
      step = (frame_h[f] >= 8) ? frame_h[f] / 4 : 1;
      if (line > 0 && line % step == 0) $display("[%0d] frame %0d: line %0d of %0d", pix_cycle, f, line, frame_h[f]);
      if ((reset_mode == "pix" || reset_mode == "fab" || reset_mode == "pix_running") && !mid_done && mid_state == 0 &&
          f == mid_frame && line == mid_line) begin
        mid_state = 1;
        mid_count = int'(rand_next(0) % frame_w[f]);
      end
    end
  endfunction

  function automatic void on_pix_beat();
    int f;
    int key;
    logic [33:0] got;
    logic [33:0] want;
    if (!case_running) begin
      fail("m_pix beat outside a case");
      return;
    end
    if (pix_ptr >= pix_data.size()) begin
      fail($sformatf("m_pix beat %0d beyond the %0d expected: %0d %0d %08h", pix_ptr, pix_data.size(),
                     m_pix_tuser, m_pix_tlast, m_pix_tdata));
      return;
    end
    got = {m_pix_tuser, m_pix_tlast, m_pix_tdata};
    want = {pix_user[pix_ptr], pix_last[pix_ptr], pix_data[pix_ptr]};
    f = pix_frame[pix_ptr];
    if (got !== want) begin
      fail($sformatf("m_pix beat %0d (frame %0d row %0d x %0d): got tuser %0d tlast %0d %08h, expected %0d %0d %08h",
                     pix_ptr, f, pix_row[pix_ptr], pix_col[pix_ptr], got[33], got[32], got[31:0],
                     want[33], want[32], want[31:0]));
      return;
    end
    key = pix_gen * 65536 + f;
    if (pix_col[pix_ptr] == 0) row_first[f * 4096 + pix_row[pix_ptr]] = pix_cycle;
    if (pix_last[pix_ptr]) row_last[f * 4096 + pix_row[pix_ptr]] = pix_cycle;
    if (m_pix_tdata[12] && !m_pix_tdata[15]) begin
      cons_pix_key.push_back(key);
      cons_pix_word.push_back({pix_row[pix_ptr][11:0], pix_col[pix_ptr][11:0], m_pix_tdata[25:16]});
    end
    pix_ptr++;
    if (pix_ptr == pix_frame_end[f]) begin
      $display("[%0d] frame %0d: last pixel out, %0d cycles after its header", pix_cycle, f,
               pix_cycle - header_cycle[f]);
      if (clean_run && frame_bound.size() > f && pix_cycle - header_cycle[f] > frame_bound[f])
        fail($sformatf("frame %0d took %0d cycles from header to last pixel, frame_cycles_bound is %0d", f,
                       pix_cycle - header_cycle[f], frame_bound[f]));
      cons_pix_done[key] = 1'b1;
      try_consume(key, f);
    end
  endfunction

  function automatic void pix_checks();
    if (!checks_on) return;
    if ($isunknown({s_left_tready, s_right_tready, m_pix_tvalid, m_pix_tlast, m_pix_tuser}))
      fail("X on a pixel-side control output");
    if (!pix_rst_q) begin
      if (s_left_tready || s_right_tready) fail("s_left_tready or s_right_tready high during the pixel reset");
      if (m_pix_tvalid) fail("m_pix_tvalid high during the pixel reset");
    end
    if (rst_pix_n && pix_rst_q) begin
      if (pix_hold_q && (!m_pix_tvalid || {m_pix_tuser, m_pix_tlast, m_pix_tdata} !== pix_beat_q))
        fail("m_pix beat withdrawn or changed before it was accepted");
      if (left_hold_q && (!s_left_tvalid || {s_left_tuser, s_left_tlast, s_left_tdata} !== left_beat_q))
        fail("s_left source withdrew or changed a beat");
      if (right_hold_q && (!s_right_tvalid || {s_right_tlast, s_right_tdata} !== right_beat_q))
        fail("s_right source withdrew or changed a beat");
    end
    pix_hold_q = m_pix_tvalid && !m_pix_tready;
    pix_beat_q = {m_pix_tuser, m_pix_tlast, m_pix_tdata};
    left_hold_q = s_left_tvalid && !s_left_tready;
    left_beat_q = {s_left_tuser, s_left_tlast, s_left_tdata};
    right_hold_q = s_right_tvalid && !s_right_tready;
    right_beat_q = {s_right_tlast, s_right_tdata};
  endfunction

  // Name the cases in which issue must never be held while both sinks are ready
  function automatic bit record_hold_banned(string name);
    return name == "wide_checkerboard" || name == "merge_stretch";
  endfunction

  function automatic bit pixel_side_done();
    return left_acc == left_data.size() && right_acc == right_data.size() && pix_ptr == pix_data.size();
  endfunction

  function automatic bit desc_side_done();
    return !restart_due && desc_ptr[REGION] == exp_count(REGION) && desc_ptr[MERGE] == exp_count(MERGE) &&
           desc_ptr[TRAILER] == exp_count(TRAILER);
  endfunction

  // Count the cycles from the first to the last m_pix beat of an output row, W and every cycle issue was held
  function automatic int row_span(int f, int row);
    if (!row_first.exists(f * 4096 + row) || !row_last.exists(f * 4096 + row)) return 0;
    return int'(row_last[f * 4096 + row] - row_first[f * 4096 + row]) + 1;
  endfunction

  // Keep the worst breach of max_line_slot, which fails the case once its figures are printed
  function automatic void note_slot_fault(int cycles, string msg);
    if (cycles <= slot_fault_cycles) return;
    slot_fault_cycles = cycles;
    slot_fault = msg;
  endfunction

  // Count the cycles from the first m_pix beat of an output row to that of the next, which a frame's last row lacks
  function automatic int row_slot(int f, int row);
    if (row < 0 || !row_first.exists(f * 4096 + row) || !row_first.exists(f * 4096 + row + 1)) return 0;
    return int'(row_first[f * 4096 + row + 1] - row_first[f * 4096 + row]);
  endfunction

  // Print the frame's longest row span and longest line slot, the latest row on a tie
  function automatic int report_line_time(int f);
    int span_row;
    int slot_row;
    int held;
    int full_frames;
    string suffix;
    span_row = 0;
    slot_row = -1;
    held = 0;
    for (int row = 0; row < frame_h[f]; row++) begin
      held += row_span(f, row) - frame_w[f];
      if (row_span(f, row) >= row_span(f, span_row)) span_row = row;
      if (row + 1 < frame_h[f] && (slot_row < 0 || row_slot(f, row) >= row_slot(f, slot_row))) slot_row = row;
      if (max_line_slot > 0 && (row_span(f, row) > max_line_slot || row_slot(f, row) > max_line_slot))
        note_slot_fault(row_span(f, row) > row_slot(f, row) ? row_span(f, row) : row_slot(f, row),
                        $sformatf("frame %0d: output row %0d leaves in %0d cycles, line slot %0d (0 on the last row), max_line_slot is %0d",
                                  f, row, row_span(f, row), row_slot(f, row), max_line_slot));
    end
    $display("frame %0d line time: row %0d leaves in %0d cycles, row %0d has the longest line slot, %0d cycles, issue held %0d cycles in all rows",
             f, span_row, row_span(f, span_row), slot_row, row_slot(f, slot_row), held);

    // name the figures after the case, and after the frame too when the case has several at full width
    if (frame_w[f] == FULL_WIDTH && case_name != "workload") begin
      full_frames = 0;
      suffix = "";
      for (int k = 0; k < frame_count; k++) if (frame_w[k] == FULL_WIDTH) full_frames++;
      if (full_frames > 1) suffix = $sformatf("_%0d", f);
      $display("FIGURE row_cycles_%s%s %0d", case_name, suffix, row_span(f, span_row));
      $display("FIGURE line_slot_%s%s %0d", case_name, suffix, row_slot(f, slot_row));
    end
    return held;
  endfunction

  // Close a case: consumer totals and throughput
  function automatic void finish_case();
    longint span;
    int per_line;
    int held;
    string hold_fault;
    if (reset_mode != "none" && !mid_done) begin
      fail($sformatf("case %s ended before the mid-traffic reset (frame %0d line %0d)", case_name, mid_frame,
                     mid_line));
      return;
    end
    if (cons_frames + cons_skipped != frame_count) begin
      fail($sformatf("case %s: the consumer checked %0d and skipped %0d of %0d frames", case_name, cons_frames,
                     cons_skipped, frame_count));
      return;
    end
    if (cons_skipped > 0 ? uncovered > uncovered_allowed : uncovered != uncovered_allowed) begin
      fail($sformatf("case %s: %0d labeled pixels not covered by their region, meta.txt gives %0d", case_name,
                     uncovered, uncovered_allowed));
      return;
    end
    if (clean_run) begin
      for (int f = 0; f < frame_count; f++) begin
        span = (f + 1 < frame_count) ? header_cycle[f + 1] - header_cycle[f] : trailer_cycle[f] + 1 - header_cycle[f];
        per_line = int'((span + frame_h[f] - 1) / frame_h[f]);
        if (per_line > line_cycles_max) line_cycles_max = per_line;
        held = report_line_time(f);
        if (held > 0 && record_hold_banned(case_name) && hold_fault == "")
          hold_fault = $sformatf("case %s frame %0d: issue held for %0d cycles while its rows were decided, with both sinks ready",
                                 case_name, f, held);
      end
    end
    $display("[%0d] case %s done: %0d frames, %0d pixels, consumer checked %0d frames and %0d labeled pixels",
             pix_cycle, case_name, frame_count, pix_data.size(), cons_frames, cons_pixels);
    $display("worst line slot %0d cycles", worst_line_slot);
    if (gap_active) $display("the fabric reset lost %0d descriptor beats", gap_skipped);
    if (slot_fault != "") begin
      fail(slot_fault);
      return;
    end
    if (hold_fault != "") begin
      fail(hold_fault);
      return;
    end
    case_done = 1'b1;
  endfunction

  // Stop both sources at the end of a line, with the right source one beat short of it
  function automatic void plan_alignment();
    int f;
    f = mid_frame;
    left_stop = frame_hdr1[f] + 1 + (mid_line + 1) * frame_w[f];
    right_stop = right_first[f] + (mid_line + 1) * frame_w[f] - 1;
    if (f + 1 >= frame_count || mid_line + 1 >= frame_h[f] || right_first[f] < 0 || right_first[f + 1] < 0 ||
        !left_last[left_stop - 1] || !right_last[right_stop] || right_stop + 1 > right_end[f] ||
        meta_int($sformatf("right_strays_%0d", f + 1), 0) > 0) begin
      fail($sformatf("case %s does not suit +reset=pix_running: it needs whole lines and right views in frame %0d and a frame after it without stray beats",
                     case_name, f));
      return;
    end
    for (int i = frame_hdr1[f] + 1; i < frame_hdr0[f + 1]; i++) begin
      if (left_user[i]) begin
        fail($sformatf("case %s does not suit +reset=pix_running: left beat %0d after the header of frame %0d has tuser",
                       case_name, i, f));
        return;
      end
    end
    align_cycles = 0;
    $display("[%0d] frame %0d: sources stop at the end of line %0d, the right source one beat short", pix_cycle, f,
             mid_line);
  endfunction

  // Put the right source skew beats behind the left one, going back over beats it had sent when skew exceeds one.
  // It may go back to the frame's start-of-frame beat or beyond, into the previous frame.
  function automatic void start_running_reset();
    int f;
    string where;
    f = mid_frame;
    right_acc = right_acc - (skew - 1);
    if (right_acc < 0) begin
      fail($sformatf("+skew=%0d reaches back beyond the first right beat of case %s", skew, case_name));
      return;
    end
    running_skip_req = 1'b1;
    desc_restart_req = 1'b1;
    where = "";
    if (right_acc <= right_first[f]) where = ", at or before the frame's start-of-frame beat";
    $display("[%0d] rst_pix_n asserted with the sources running: frame %0d, left at beat %0d, right at beat %0d (%0d behind)%s",
             pix_cycle, f, left_acc, right_acc, skew, where);
  endfunction

  // Expect the abandoned frame's remaining beats as errors of the next frame
  function automatic void plan_running_trailer();
    int f;
    int left_rest;
    int right_rest;
    logic [128:0] t;
    f = mid_frame;
    left_rest = frame_hdr0[f + 1] - left_acc;
    right_rest = right_first[f + 1] - right_acc;
    t = exp_get(TRAILER, f + 1);
    patch_trailer = f + 1;
    patch_errors = int'(t[31:16]) + left_rest + right_rest;
    if (patch_errors > 65535) patch_errors = 65535;
    $display("[%0d] rst_pix_n released, the sources go on: trailer of frame %0d must count %0d errors (%0d of the case, %0d left and %0d right beats ahead of its header and start-of-frame beat)",
             pix_cycle, f + 1, patch_errors, int'(t[31:16]), left_rest, right_rest);
  endfunction

  // Check that every frame ahead of the next planned reset has left both outputs whole
  function automatic bit planned_frames_out();
    int k;
    k = reset_frames[reset_next];
    if (k == 0) return pix_ptr == 0 && desc_ptr[TRAILER] == 0 && desc_ptr[REGION] == 0 && desc_ptr[MERGE] == 0;
    return pix_ptr == pix_frame_end[k - 1] && desc_ptr[TRAILER] == k && desc_ptr[REGION] == frame_end(REGION, k - 1) &&
           desc_ptr[MERGE] == frame_end(MERGE, k - 1) && !restart_due;
  endfunction

  // Drive sources, ready and the pixel reset between clk_pix edges
  always @(negedge clk_pix) begin
    bit hold;
    bit source_ok;
    case (mid_state)
      1: begin
        if (reset_mode == "pix_running") begin
          plan_alignment();
          mid_state = 6;
        end else if (mid_count > 0) begin
          mid_count--;
        end else if (reset_mode == "pix") begin
          desc_hold_pix = 1'b1;
          mid_count = 40;
          mid_state = 2;
        end else begin
          fab_trigger = 1'b1;
          mid_state = 5;
        end
      end
      2: begin
        mid_count--;
        if (mid_count == 0) begin
          $display("[%0d] rst_pix_n asserted: frame %0d, %0d pixels out, %0d descriptor beats in", pix_cycle, mid_frame,
                   pix_ptr, desc_ptr[REGION] + desc_ptr[MERGE] + desc_ptr[TRAILER]);
          pix_restart_req = 1'b1;
          desc_restart_req = 1'b1;
          left_acc = 0;
          right_acc = 0;
          mid_count = 24;
          mid_state = 3;
        end
      end
      3: begin
        mid_count--;
        if (mid_count == 0) begin
          release_cycle = pix_cycle;
          first_take_pending = 1'b1;
          if (reset_mode == "pix_running" && reset_left_at.size() > 0) begin
            reset_next++;
            free_order = 1'b1;
            $display("[%0d] rst_pix_n released, the sources go on from left beat %0d and right beat %0d", pix_cycle,
                     left_acc, right_acc);
            if (reset_next < reset_left_at.size()) begin
              align_cycles = 0;
              mid_count = 0;
              mid_state = 7;
            end else begin
              mid_done = 1'b1;
              mid_state = 5;
            end
          end else if (reset_mode == "pix_running") begin
            plan_running_trailer();
            free_order = 1'b1;
            mid_done = 1'b1;
            mid_state = 5;
          end else begin
            mid_count = 40;
            mid_state = 4;
            $display("[%0d] rst_pix_n released, the case starts again", pix_cycle);
          end
        end
      end
      4: begin
        mid_count--;
        if (mid_count == 0) begin
          desc_hold_pix = 1'b0;
          mid_done = 1'b1;
          mid_state = 5;
        end
      end
      6: begin
        align_cycles++;
        if (left_acc == left_stop && right_acc == right_stop && !left_pend && !right_pend) begin
          start_running_reset();
          mid_count = 24;
          mid_state = 3;
        end else if (align_cycles > ALIGN_LIMIT) begin
          fail($sformatf("sources did not reach left beat %0d and right beat %0d in %0d cycles (at %0d and %0d)", left_stop,
                         right_stop, ALIGN_LIMIT, left_acc, right_acc));
        end
      end
      7: begin
        // reset once the sources stand at the planned beats and the frames ahead of them have left
        if (planned_frames_out()) begin
          align_cycles++;
          if (left_acc == reset_left_at[reset_next] && right_acc == reset_right_at[reset_next] && !left_pend &&
              !right_pend) begin
            mid_count++;
            if (mid_count == SETTLE_CYCLES) begin
              $display("[%0d] rst_pix_n asserted as planned: left at beat %0d, right at beat %0d, %0d frames out", pix_cycle,
                       left_acc, right_acc, reset_frames[reset_next]);
              desc_restart_req = 1'b1;
              mid_count = 24;
              mid_state = 3;
            end
          end else if (align_cycles > ALIGN_LIMIT) begin
            fail($sformatf("sources did not reach left beat %0d and right beat %0d of pixel reset %0d in %0d cycles (at %0d and %0d)",
                           reset_left_at[reset_next], reset_right_at[reset_next], reset_next, ALIGN_LIMIT, left_acc,
                           right_acc));
          end
        end
      end
      default: ;
    endcase
    hold = pix_rst_left > 0;
    if (hold) pix_rst_left--;
    rst_pix_cycles_n = !(hold || mid_state == 3);
    if (!rst_pix_n) begin
      left_pend = 1'b0;
      right_pend = 1'b0;
    end

    // left and right sources
    source_ok = case_running && rst_pix_n && pix_rst_q;
    if (source_ok) step_pause();
    if (!left_pend) begin
      if (source_ok && left_acc < left_data.size() && desc_ptr[TRAILER] >= left_gate_trailers[left_acc] &&
          (free_order || (right_acc >= left_gate_right[left_acc] &&
                          (!left_gate_idle[left_acc] || pix_cycle >= right_take_last + longint'(RIGHT_IDLE)))) &&
          !left_paused() &&
          !(mid_state == 6 && left_acc >= left_stop) &&
          !(mid_state == 7 && left_acc >= reset_left_at[reset_next]) && stall_go(0)) begin
        s_left_tdata = left_data[left_acc];
        s_left_tuser = left_user[left_acc];
        s_left_tlast = left_last[left_acc];
        s_left_tvalid = 1'b1;
        left_pend = 1'b1;
      end else begin
        s_left_tvalid = 1'b0;
      end
    end
    if (!right_pend) begin
      if (source_ok && right_acc < right_data.size() && (free_order || left_gate_open(right_gate_left[right_acc])) &&
          desc_ptr[TRAILER] >= right_gate_trailers[right_acc] && !right_paused() &&
          !(mid_state == 6 && right_acc >= right_stop) &&
          !(mid_state == 7 && right_acc >= reset_right_at[reset_next]) && stall_go(1)) begin
        s_right_tdata = right_data[right_acc];
        s_right_tlast = right_last[right_acc];
        s_right_tvalid = 1'b1;
        right_pend = 1'b1;
      end else begin
        s_right_tvalid = 1'b0;
      end
    end
    m_pix_tready = stall_go(2);
  end

  // Leave out the rest of the abandoned frame's pixels, after every pixel of the frames before it
  function automatic void skip_running_pixels();
    int f;
    int key;
    f = mid_frame;
    if (f > 0 && pix_ptr < pix_frame_end[f - 1]) begin
      fail($sformatf("frame %0d had not left m_pix whole at the pixel reset (%0d of %0d pixels)", f - 1, pix_ptr,
                     pix_frame_end[f - 1]));
      return;
    end
    $display("[%0d] frame %0d abandoned after %0d of its pixels", pix_cycle, f,
             pix_ptr - (f > 0 ? pix_frame_end[f - 1] : 0));
    pix_ptr = pix_frame_end[f];
    key = pix_gen * 65536 + f;
    cons_skip[key] = 1'b1;
    cons_pix_done[key] = 1'b1;
    try_consume(key, f);
  endfunction

  // Sample clk_pix transfers
  always @(posedge clk_pix) begin
    pix_cycle++;
    if (pix_cycle == CHECK_FROM) checks_on = 1'b1;
    pix_checks();
    if (s_left_tvalid && s_left_tready) begin
      left_pend = 1'b0;
      on_left_take(left_acc);
      left_take_cycle[left_acc] = pix_cycle;
      left_acc++;
      last_activity = pix_cycle;
    end
    if (s_right_tvalid && s_right_tready) begin
      right_pend = 1'b0;
      right_acc++;
      right_take_last = pix_cycle;
      last_activity = pix_cycle;
    end
    if (checks_on && m_pix_tvalid && m_pix_tready) begin
      on_pix_beat();
      last_activity = pix_cycle;
    end
    if (pix_restart_req) begin
      pix_restart_req = 1'b0;
      pix_ptr = 0;
      pix_gen++;
      uncovered = 0;
      cons_frames = 0;
      cons_skipped = 0;
      cons_pixels = 0;
    end
    if (running_skip_req) begin
      running_skip_req = 1'b0;
      skip_running_pixels();
    end
    pix_rst_q = rst_pix_n;
    if (case_running && !case_done) begin
      if (pix_cycle - case_start > case_limit)
        fail($sformatf("watchdog: case %s not done after %0d cycles (%0d of %0d pixels out, left %0d/%0d, right %0d/%0d)",
                       case_name, case_limit, pix_ptr, pix_data.size(), left_acc, left_data.size(), right_acc,
                       right_data.size()));
      if (pix_cycle - last_activity > IDLE_LIMIT)
        fail($sformatf("no transfer on any port for %0d cycles (%0d of %0d pixels out, descriptors %0d/%0d/%0d)",
                       IDLE_LIMIT, pix_ptr, pix_data.size(), desc_ptr[REGION], desc_ptr[MERGE], desc_ptr[TRAILER]));
      if (pixel_side_done() && desc_side_done()) begin
        drain++;
        if (drain == DRAIN_CYCLES) finish_case();
      end else begin
        drain = 0;
      end
    end
  end

  // fabric domain

  // Count lost beats and take the frames they belong to off the consumer
  function automatic void skip_beats(int kind, int upto);
    for (int i = desc_ptr[kind]; i < upto; i++) begin
      cons_skip[desc_gen * 65536 + exp_frame(kind, i)] = 1'b1;
      gap_skipped++;
      if (kind == TRAILER) begin
        cons_desc_done[desc_gen * 65536 + i] = 1'b1;
        try_consume(desc_gen * 65536 + i, i);
      end
    end
    if (upto > desc_ptr[kind]) desc_ptr[kind] = upto;
    if (gap_skipped > fifo_depth + 2)
      fail($sformatf("the fabric reset lost %0d descriptor beats, more than the FIFO depth %0d plus two", gap_skipped,
                     fifo_depth));
  endfunction

  // Go on after a pixel reset: from the first beat of the case, or past the abandoned frame when the sources run on
  function automatic void desc_restart();
    int f;
    int key;
    if (reset_left_at.size() > 0) return;
    if (reset_mode != "pix_running") begin
      desc_ptr = '{0, 0, 0};
      desc_gen++;
      return;
    end
    f = mid_frame;
    if (desc_ptr[TRAILER] < f) begin
      fail($sformatf("the trailer of frame %0d had not left m_desc at the pixel reset", f - 1));
      return;
    end
    for (int k = 0; k < 2; k++) if (desc_ptr[k] < frame_end(k, f)) desc_ptr[k] = frame_end(k, f);
    desc_ptr[TRAILER] = f + 1;
    key = desc_gen * 65536 + f;
    cons_skip[key] = 1'b1;
    cons_desc_done[key] = 1'b1;
    try_consume(key, f);
  endfunction

  // Expected beat, with the error count that the abandoned frame's beats add to the next trailer
  function automatic logic [128:0] exp_beat(int kind, int i);
    logic [128:0] beat;
    beat = exp_get(kind, i);
    if (kind == TRAILER && i == patch_trailer) beat[31:16] = patch_errors[15:0];
    return beat;
  endfunction

  // Count the merge records of frame f+1 on rows that have left m_pix whole, which the labeler has made
  function automatic int records_made_ahead(int f);
    int last;
    int rows;
    int count;
    logic [128:0] t;
    if (f + 1 >= frame_count || pix_ptr == 0) return 0;
    last = pix_ptr - 1;
    if (pix_frame[last] <= f) return 0;
    if (pix_frame[last] > f + 1) rows = frame_h[f + 1];
    else rows = pix_last[last] ? pix_row[last] + 1 : pix_row[last];
    count = 0;
    for (int m = frame_end(MERGE, f); m < frame_end(MERGE, f + 1); m++) begin
      t = exp_get(MERGE, m);
      if (record_row(t[127:0]) < rows) count += record_count(t[127:0]);
    end
    return count;
  endfunction

  // Hold a record beat to the frame and to the previous record beat taken, when no beat was lost between them
  function automatic bit check_record_order(logic [128:0] beat, int idx);
    int f;
    string fault;
    f = exp_frame(MERGE, idx);
    fault = record_order_fault(beat[127:0], f, record_previous_valid && record_previous_key == desc_gen * 65536 + f &&
                               record_previous_index == idx - 1, record_previous);
    if (fault != "") fail($sformatf("m_desc record beat %0d of frame %0d: %s", idx, f, fault));
    return fault == "";
  endfunction

  function automatic void take_desc(logic [128:0] beat);
    int kind;
    int idx;
    int f;
    int found;
    int key;
    kind = int'(beat[127:126]);
    if (kind == 3) begin
      fail($sformatf("m_desc beat of kind 11: %s", hex129(beat)));
      return;
    end
    if (beat[128] != (kind == TRAILER)) begin
      fail($sformatf("m_desc_tlast %0d on a beat of kind %0d", beat[128], kind));
      return;
    end
    if (kind == MERGE && record_fault(beat[127:0]) != "") begin
      fail($sformatf("m_desc record beat %s: %s", hex129(beat), record_fault(beat[127:0])));
      return;
    end
    idx = desc_ptr[kind];
    if (gap_open[kind]) begin
      found = -1;
      for (int j = idx; j < exp_count(kind) && j - idx + gap_skipped <= fifo_depth + 2; j++) begin
        if (exp_beat(kind, j) === beat) begin
          found = j;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("after the fabric reset, m_desc beat %s of kind %0d is not the expected one after a gap",
                       hex129(beat), kind));
        return;
      end
      skip_beats(kind, found);
      gap_open[kind] = 1'b0;
      idx = found;
      if (kind == MERGE && !check_record_order(beat, idx)) return;
    end else begin
      if (idx >= exp_count(kind)) begin
        fail($sformatf("m_desc beat of kind %0d beyond the %0d expected: %s", kind, exp_count(kind), hex129(beat)));
        return;
      end
      if (kind == MERGE && !check_record_order(beat, idx)) return;
      if (exp_beat(kind, idx) !== beat) begin
        fail($sformatf("m_desc beat %0d of kind %0d (frame %0d): got %s, expected %s", idx, kind, exp_frame(kind, idx),
                       hex129(beat), hex129(exp_beat(kind, idx))));
        return;
      end
    end
    f = exp_frame(kind, idx);
    key = desc_gen * 65536 + f;
    if (kind != TRAILER) begin
      if (f > desc_ptr[TRAILER]) begin
        if (gap_open[TRAILER]) begin
          skip_beats(TRAILER, f);
          gap_open[TRAILER] = 1'b0;
        end else begin
          fail($sformatf("m_desc beat of kind %0d of frame %0d before the trailer of frame %0d", kind, f,
                         desc_ptr[TRAILER]));
          return;
        end
      end
      for (int k = 0; k < 2; k++) begin
        if (f > 0 && desc_ptr[k] < frame_end(k, f - 1)) begin
          if (gap_open[k]) skip_beats(k, frame_end(k, f - 1));
          else fail($sformatf("frame %0d: beats of kind %0d of the previous frame are missing", f, k));
        end
      end
      if (kind == REGION && desc_ptr[MERGE] < region_need_merges[idx]) begin
        if (gap_open[MERGE]) begin
          skip_beats(MERGE, region_need_merges[idx]);
        end else begin
          fail($sformatf("frame %0d: region of label %0d (last row %0d) left before merge record %0d of an earlier row",
                         f, beat[9:0], beat[80:69], desc_ptr[MERGE]));
          return;
        end
      end
      if (kind == MERGE) begin
        record_previous_valid = 1'b1;
        record_previous_key = key;
        record_previous_index = idx;
        record_previous = beat[127:0];
      end
      if (kind == REGION && reset_mode == "none" && f + 1 < frame_count && header_cycle[f + 1] != 0)
        regions_late[f]++;
      cons_desc_key.push_back(key);
      cons_desc_word.push_back(beat[127:0]);
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (desc_ptr[k] < frame_end(k, f)) begin
          if (gap_open[k]) begin
            skip_beats(k, frame_end(k, f));
            gap_open[k] = 1'b0;
          end else begin
            fail($sformatf("trailer of frame %0d before beat %0d of kind %0d of its frame", f, desc_ptr[k], k));
            return;
          end
        end
      end
      // a frame that the next frame's beat ends cannot close before that beat
      if (reset_mode != "pix" && reset_mode != "pix_fifo" && !(reset_mode == "pix_running" && skew > 1)) begin
        if (frame_cut[f] && left_acc <= frame_next[f]) begin
          fail($sformatf("trailer of frame %0d before left beat %0d, which ends its left view, was taken", f,
                         frame_next[f]));
          return;
        end
        if (right_cut[f] && right_acc <= right_end[f]) begin
          fail($sformatf("trailer of frame %0d before right beat %0d, which ends its right view, was taken", f,
                         right_end[f]));
          return;
        end
      end
      trailer_cycle[f] = pix_cycle;
      cons_trailer_records[key] = int'(beat[124:102]);
      $display("[%0d] frame %0d: trailer, %0d errors, %0d overflow pixels, %0d regions, %0d merges", pix_cycle, f,
               beat[31:16], beat[54:32], beat[101:79], beat[124:102]);
      found = records_made_ahead(f);
      if (found > 0) $display("[%0d] frame %0d: %0d merge records made before this trailer left", pix_cycle, f + 1, found);
      if (regions_late[f] > 0)
        $display("[%0d] frame %0d: %0d of %0d region descriptors left after the header of frame %0d was taken", pix_cycle,
                 f, regions_late[f], frame_end(REGION, f) - (f > 0 ? frame_end(REGION, f - 1) : 0), f + 1);
      cons_desc_done[key] = 1'b1;
      try_consume(key, f);
    end
    desc_ptr[kind] = idx + 1;
  endfunction

  function automatic void on_desc_beat();
    logic [128:0] beat;
    logic [128:0] offered;
    beat = {m_desc_tlast, m_desc_tdata};
    if (!case_running) begin
      fail($sformatf("m_desc beat outside a case: %s", hex129(beat)));
      return;
    end
    desc_idle = 0;
    if (first_desc_pending) begin
      $display("[%0d] m_desc gave its first beat %0d fabric cycles after the fabric reset release", pix_cycle,
               fab_cycle - fab_release_cycle);
      first_desc_pending = 1'b0;
    end
    if (held_expect) begin
      held_expect = 1'b0;
      if (beat !== held_beat) begin
        fail($sformatf("m_desc beat offered at the pixel reset was not held: got %s, offered %s", hex129(beat),
                       hex129(held_beat)));
        return;
      end
      take_desc(beat);
      return;
    end
    if (extra_beats.size() > 0) begin
      offered = extra_beats.pop_front();
      if (beat !== offered) begin
        fail($sformatf("m_desc beat offered after the pixel reset was not held: got %s, offered %s", hex129(beat),
                       hex129(offered)));
        return;
      end
      take_desc(beat);
      if (!failed)
        $display("[%0d] the beat offered after the pixel reset was the next expected beat of kind %0d", pix_cycle,
                 int'(beat[127:126]));
      return;
    end
    if (stale_valid && beat === stale_beat) begin
      fail($sformatf("m_desc beat offered at the fabric reset came again: %s", hex129(beat)));
      return;
    end
    take_desc(beat);
  endfunction

  function automatic void desc_checks();
    if (!checks_on) return;
    if ($isunknown({m_desc_tvalid, m_desc_tlast})) fail("X on a fabric-side control output");
    if (!fab_rst_q && m_desc_tvalid) fail("m_desc_tvalid high during the fabric reset");
    if (rst_fab_n && fab_rst_q && desc_hold_q && (!m_desc_tvalid || {m_desc_tlast, m_desc_tdata} !== desc_beat_q))
      fail("m_desc beat withdrawn or changed before it was accepted");
    desc_hold_q = m_desc_tvalid && !m_desc_tready;
    desc_beat_q = {m_desc_tlast, m_desc_tdata};
  endfunction

  // Pulse rst_pix_n for the minimum time, phase_ns after a clk_fab edge, and start the case again
  task automatic pulse_pix(real phase_ns);
    @(posedge clk_fab);
    #(phase_ns);
    $display("[%0d] rst_pix_n asserted %0d ps after a clk_fab edge for %0.1f ns, %0d descriptor beats in", pix_cycle,
             $rtoi(phase_ns * 1000.0 + 0.5), PULSE_NS, desc_ptr[REGION] + desc_ptr[MERGE] + desc_ptr[TRAILER]);
    pix_restart_req = 1'b1;
    desc_restart_req = 1'b1;
    left_acc = 0;
    right_acc = 0;
    left_pend = 1'b0;
    right_pend = 1'b0;
    s_left_tvalid = 1'b0;
    s_right_tvalid = 1'b0;
    rst_pix_pulse_n = 1'b0;
    #(PULSE_NS);
    rst_pix_pulse_n = 1'b1;
    release_cycle = pix_cycle;
    first_take_pending = 1'b1;
    mid_done = 1'b1;
    $display("[%0d] rst_pix_n released, the case starts again", pix_cycle);
  endtask

  // Pulse rst_fab_n for the minimum time, phase_ns after a clk_pix edge
  task automatic pulse_fab(real phase_ns);
    @(posedge clk_pix);
    #(phase_ns);
    $display("[%0d] rst_fab_n asserted %0d ps after a clk_pix edge for %0.1f ns, %0d descriptor beats in", pix_cycle,
             $rtoi(phase_ns * 1000.0 + 0.5), PULSE_NS, desc_ptr[REGION] + desc_ptr[MERGE] + desc_ptr[TRAILER]);
    gap_req = 1'b1;
    rst_fab_pulse_n = 1'b0;
    #(PULSE_NS);
    rst_fab_pulse_n = 1'b1;
    fab_release_cycle = fab_cycle;
    first_desc_pending = 1'b1;
    mid_done = 1'b1;
    $display("[%0d] rst_fab_n released", pix_cycle);
  endtask

  // Drive m_desc_tready and the fabric reset between clk_fab edges
  always @(negedge clk_fab) begin
    bit hold;
    case (cross_state)
      1: begin
        if (reset_mode == "pix_fifo") begin
          desc_hold_fill = 1'b1;
          cross_count = FILL_CYCLES;
          cross_state = 2;
        end else begin
          fork
            pulse_fab(cross_phase_ns);
          join_none
          cross_state = 4;
        end
      end
      2: begin
        cross_count--;
        if (cross_count == 0) begin
          desc_hold_fill = 1'b0;
          cross_count = 2;
          cross_state = 3;
        end
      end
      3: begin
        cross_count--;
        if (cross_count == 0) begin
          fork
            pulse_pix(cross_phase_ns);
          join_none
          cross_state = 4;
        end
      end
      default: ;
    endcase
    case (fab_state)
      0: begin
        if (fab_trigger) begin
          desc_hold_fab = 1'b1;
          fab_count = 30;
          fab_state = 1;
        end
      end
      1: begin
        fab_count--;
        if (fab_count == 0) begin
          $display("[%0d] rst_fab_n asserted: %0d pixels out, %0d descriptor beats in", pix_cycle, pix_ptr,
                   desc_ptr[REGION] + desc_ptr[MERGE] + desc_ptr[TRAILER]);
          gap_req = 1'b1;
          fab_count = 20;
          fab_state = 2;
        end
      end
      2: begin
        fab_count--;
        if (fab_count == 0) begin
          desc_hold_fab = 1'b0;
          fab_release_cycle = fab_cycle;
          first_desc_pending = 1'b1;
          mid_done = 1'b1;
          fab_state = 3;
          $display("[%0d] rst_fab_n released", pix_cycle);
        end
      end
      default: ;
    endcase
    hold = fab_rst_left > 0;
    if (hold) fab_rst_left--;
    rst_fab_cycles_n = !(hold || fab_state == 2);
    if (case_running && desc_block_left > 0) begin
      desc_block_left--;
      if (desc_block_left == 0) $display("[%0d] m_desc_tready released after %0d fabric cycles", pix_cycle, desc_block);
    end
    if (desc_wait > 0) desc_wait--;
    m_desc_tready = desc_block_left == 0 && desc_wait == 0 && !desc_hold_pix && !desc_hold_fab && !desc_hold_fill &&
                    stall_go(3);
  end

  // Sample clk_fab transfers
  always @(posedge clk_fab) begin
    bit fresh;
    fab_cycle++;
    fresh = m_desc_tvalid && !desc_offer_q;
    desc_offer_q = m_desc_tvalid && !m_desc_tready;
    desc_checks();

    // Collect the beats that the read side loads after the pixel reset
    if (extra_watch && fresh) begin
      extra_count++;
      if (extra_count > EXTRA_BEATS) begin
        fail($sformatf("m_desc offered beat %0d after the pixel reset, %0d fabric cycles after it, more than %0d: %s",
                       extra_count, fab_cycle - extra_from, EXTRA_BEATS, hex129({m_desc_tlast, m_desc_tdata})));
      end else if (fab_cycle - extra_from > EXTRA_CYCLES) begin
        fail($sformatf("m_desc offered a beat %0d fabric cycles after the pixel reset, later than %0d: %s",
                       fab_cycle - extra_from, EXTRA_CYCLES, hex129({m_desc_tlast, m_desc_tdata})));
      end else begin
        extra_beats.push_back({m_desc_tlast, m_desc_tdata});
        $display("[%0d] m_desc offers beat %0d after the pixel reset, %0d fabric cycles after it: %s", pix_cycle,
                 extra_count, fab_cycle - extra_from, hex129({m_desc_tlast, m_desc_tdata}));
      end
    end

    if (checks_on && m_desc_tvalid && m_desc_tready) begin
      on_desc_beat();
      desc_wait = desc_every;
      last_activity = pix_cycle;
    end else begin
      desc_idle++;
    end
    if (desc_restart_req) begin
      desc_restart_req = 1'b0;
      if (m_desc_tvalid && !m_desc_tready) begin
        held_expect = 1'b1;
        held_beat = {m_desc_tlast, m_desc_tdata};
        $display("[%0d] m_desc beat pending at the pixel reset, it must be held", pix_cycle);
      end
      extra_from = fab_cycle;
      extra_count = 0;
      extra_beats.delete();
      extra_watch = 1'b1;
      restart_due = 1'b1;
    end

    // Stop watching once the pin is high again, and restart when the old beats have left
    if (extra_watch && rst_pix_n && fab_cycle - extra_from >= EXTRA_CYCLES) extra_watch = 1'b0;
    if (restart_due && fab_cycle - extra_from >= EXTRA_CYCLES && !held_expect && extra_beats.size() == 0) begin
      restart_due = 1'b0;
      desc_restart();
    end
    if ((reset_mode == "pix_fifo" || reset_mode == "fab_fifo") && case_running && cross_state == 0 && !mid_done &&
        desc_ptr[REGION] > cross_trigger) begin
      cross_state = 1;
      $display("[%0d] region beat %0d accepted, the %s follows", pix_cycle, cross_trigger,
               reset_mode == "pix_fifo" ? "rst_pix_n pulse" : "rst_fab_n pulse");
    end
    if (gap_req) begin
      gap_req = 1'b0;
      gap_active = 1'b1;
      gap_open = '{1, 1, 1};
      gap_skipped = 0;
      stale_valid = m_desc_tvalid && !m_desc_tready;
      stale_beat = {m_desc_tlast, m_desc_tdata};
      if (stale_valid) $display("[%0d] m_desc beat pending at the fabric reset, it must be lost", pix_cycle);
    end
    // Skip what remains when the FIFO lost the last trailer, because nothing can follow it
    if (case_running && gap_active && gap_open[TRAILER] && pixel_side_done() && desc_idle > 5000) begin
      for (int k = 0; k < 3; k++) begin
        skip_beats(k, exp_count(k));
        gap_open[k] = 1'b0;
      end
    end
    fab_rst_q = rst_fab_n;
  end

  // run

  initial begin
    string list;
    string every;
    string skews;
    string parts[$];
    int ci;
    int period;

    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("stall=%d", ci)) ci = 0;
    stall = ci != 0;
    if (!$value$plusargs("reset=%s", reset_mode)) reset_mode = "none";
    if (!$value$plusargs("desc_block=%d", desc_block)) desc_block = 0;
    if (desc_block < 0 || desc_block > IDLE_LIMIT / 2) fail($sformatf("+desc_block=%0d is outside 0 to %0d", desc_block,
                                                                       IDLE_LIMIT / 2));
    if (!$value$plusargs("desc_every=%s", every)) every = "1";
    split_commas(every, parts);
    foreach (parts[i]) begin
      desc_every_list.push_back(parts[i].atoi());
      if (desc_every_list[i] < 1 || desc_every_list[i] > 1000)
        fail($sformatf("+desc_every value %s is outside 1 to 1000", parts[i]));
    end
    if (desc_every_list.size() == 0) fail({"unreadable +desc_every=", every});
    if (!$value$plusargs("cases_dir=%s", cases_dir)) cases_dir = "tests/cases";
    if (!$value$plusargs("case=%s", list)) list = "workload";
    if (reset_mode != "none" && reset_mode != "pix" && reset_mode != "fab" && reset_mode != "pix_running" &&
        reset_mode != "pix_fifo" && reset_mode != "fab_fifo")
      fail({"unknown +reset=", reset_mode});
    if (!$value$plusargs("skew=%s", skews)) skews = "1";
    parts.delete();
    split_commas(skews, parts);
    foreach (parts[i]) begin
      skew_list.push_back(parts[i].atoi());
      if (skew_list[i] < 1 || skew_list[i] > 3840) fail($sformatf("+skew value %s is outside 1 to 3840", parts[i]));
    end
    if (skew_list.size() == 0) fail({"unreadable +skew=", skews});
    if (!$value$plusargs("phase_ps=%d", phase_ps)) phase_ps = 3;
    if (phase_ps < 0 || phase_ps % 5 == 0)
      fail($sformatf("+phase_ps=%0d must be positive and not a multiple of 5 ps, where clock edges fall", phase_ps));
    clean_run = !stall && reset_mode == "none" && desc_block == 0;
    foreach (desc_every_list[i]) if (desc_every_list[i] != 1) clean_run = 1'b0;
    for (int s = 0; s < 4; s++) rng[s] = 32'h9e3779b9 ^ (32'(seed) * 32'h85ebca6b) ^ (32'(s + 1) * 32'hc2b2ae35);
    split_commas(list, case_list);
    $display("dru_tb: cases %s, clk_pix %0.3f ns, clk_fab %0.3f ns, stall %0d, seed %0d, reset %s, desc_block %0d, desc_every %s",
             list, period_ns, 2.0 * FAB_HALF_NS, stall, seed, reset_mode, desc_block, every);
    if (reset_mode == "pix_running") $display("dru_tb: right source %s beats behind at the reset", skews);

    fork
      forever #(period_ns / 2.0) clk_pix = !clk_pix;
      begin
        #(FAB_PHASE_NS);
        forever #(FAB_HALF_NS) clk_fab = !clk_fab;
      end
    join_none

    for (ci = 0; ci < case_list.size(); ci++) begin
      case_name = case_list[ci];
      desc_every = desc_every_list[ci < desc_every_list.size() ? ci : desc_every_list.size() - 1];

      // hold both resets while the case loads
      case_running = 1'b0;
      case_done = 1'b0;
      if (ci > 0) begin
        @(posedge clk_pix);
        pix_rst_left = RESET_CYCLES;
        fab_rst_left = RESET_CYCLES;
        wait (!rst_pix_n && !rst_fab_n);
      end
      load_case(case_name);
      if (failed) break;

      // release the fabric reset apart from the pixel reset in stall runs
      if (stall) begin
        if (rand_next(3) % 2 == 0) fab_rst_left += 60;
        else pix_rst_left += 60;
      end
      left_acc = 0;
      right_acc = 0;
      left_pend = 1'b0;
      right_pend = 1'b0;
      pix_ptr = 0;
      pix_gen++;
      desc_ptr = '{0, 0, 0};
      desc_gen = pix_gen;
      drain = 0;
      desc_idle = 0;
      uncovered = 0;
      cons_frames = 0;
      cons_skipped = 0;
      cons_pixels = 0;
      mid_state = reset_left_at.size() > 0 ? 7 : 0;
      mid_done = 1'b0;
      reset_next = 0;
      pause_next = 0;
      pause_count = 0;
      align_cycles = 0;
      mid_count = 0;
      skew = skew_list[ci < skew_list.size() ? ci : skew_list.size() - 1];
      fab_state = 0;
      fab_trigger = 1'b0;
      gap_active = 1'b0;
      gap_open = '{0, 0, 0};
      stale_valid = 1'b0;
      held_expect = 1'b0;
      extra_beats.delete();
      extra_watch = 1'b0;
      restart_due = 1'b0;
      patch_trailer = -1;
      free_order = 1'b0;
      cross_state = 0;
      desc_hold_fill = 1'b0;
      cross_trigger = exp_count(REGION) / 4;
      period = (reset_mode == "pix_fifo") ? $rtoi(2000.0 * FAB_HALF_NS + 0.5) : $rtoi(1000.0 * period_ns + 0.5);
      cross_phase_ns = real'((phase_ps + ci * period / 5) % period) / 1000.0;
      desc_block_left = desc_block;
      desc_wait = 0;
      worst_line_slot = 0;
      mid_frame = frame_count > 1 ? 1 : 0;
      mid_line = frame_count > 0 ? frame_h[mid_frame] / 2 : 0;
      case_start = pix_cycle;
      last_activity = pix_cycle;
      case_running = 1'b1;
      wait (case_done || failed);
      if (failed) break;
    end
    case_running = 1'b0;
    if (!failed) begin
      if (clean_run && case_list.size() == 1 && case_list[0] == "workload") begin
        $display("FIGURE line_cycles %0d", line_cycles_max);
        if (line_cycles_max > LINE_BUDGET)
          fail($sformatf("line_cycles %0d exceeds the budget of %0d", line_cycles_max, LINE_BUDGET));
      end
      $display("dru_tb: %0d pixel cycles, %0d fabric cycles", pix_cycle, fab_cycle);
    end
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
