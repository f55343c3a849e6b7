// ---------------------------------------------------------------------------
// benxi_epd_tb.sv  Self-checking top-level testbench of the slice
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module benxi_epd_tb;

  parameter int LANES = epd_pkg::LANES;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam int SETS          = 4;
  localparam int WORKLOAD      = 0;
  localparam int RANDOM        = 1;
  localparam int NUMERIC       = 2;
  localparam int CONFIDENT     = 3;
  localparam int GRAM_DEPTH    = 4096;
  localparam int LLR_DEPTH     = 4096;
  localparam int BURST_DEPTH   = 256;
  localparam int MESSAGE_BEATS = 14;
  localparam int PACKET_BEATS  = 8;
  localparam int FRAME_SLOTS   = 8;
  localparam int MAX_MESSAGES  = GRAM_DEPTH / MESSAGE_BEATS;

  localparam logic [23:0] DEFAULT_CONFIG = {8'd64, 16'h0000};

  localparam real RING_PERIOD_NS     = 8.0;
  localparam real RING_DRIVE_NS      = 1.0;
  localparam real SETTLE_NS          = 40.0 * RING_PERIOD_NS;
  localparam real NEVER_NS           = 1.0e12;
  localparam int  MIN_CLK_RESET      = 32;
  localparam int  MIN_RING_RESET     = 8;
  localparam int  IDLE_CLOSE_CYCLES  = 1024;
  localparam int  IDLE_MARGIN        = 16;
  localparam int  SAMPLE_WINDOW      = 64;
  localparam int  TRANSFER_CYCLES    = 96;
  localparam int  TRANSFER_RING      = 12;
  localparam int  BACKPRESSURE_HOLD  = 100000;
  localparam int  STORE_ENTRIES      = 32;
  localparam int  FILL_STALL         = 4096;
  localparam int  REFILL_STALL       = 512;
  localparam int  STALL_LIMIT        = 150000;
  localparam int  DRAIN_LIMIT        = 60000;
  localparam int  WATCHDOG_CYCLES    = 1500000;
  localparam int  PRINT_LIMIT        = 12;
  localparam int  ITERATIONS         = 3;

  // Longest lane period, block specification section 4.3 (Lanes and throughput)
  localparam real LANE_PERIOD_MAX    = 258.0;

  // Required rate, one subcarrier every 200 cycles at four lanes
  localparam real LANE_CYCLES_MAX    = 800.0;

  // Burst size sweep. The window is a whole number of rounds of the lanes
  // over the eight slots, since acceptance comes in uneven groups that repeat
  // with that round.
  localparam int  SWEEP_WARM_UP      = 16;
  localparam int  SWEEP_WINDOW       = LANES * FRAME_SLOTS;
  localparam int  SWEEP_MESSAGES     = SWEEP_WARM_UP + SWEEP_WINDOW;

  // LLR ready patterns
  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_RUNS   = 3;
  localparam int READY_COUNT  = 4;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic         clk            = 1'b0;
  logic         rst_n          = 1'b0;
  logic         ring_clk       = 1'b0;
  logic         ring_rst_n     = 1'b0;
  logic         gram_tvalid    = 1'b0;
  logic         gram_tready;
  logic [127:0] gram_tdata     = '0;
  logic         gram_tlast     = 1'b0;
  logic         gram_tuser     = 1'b0;
  logic         llr_tvalid;
  logic         llr_tready     = 1'b0;
  logic [63:0]  llr_tdata;
  logic         llr_tlast;
  logic [15:0]  llr_tuser;
  logic         ring_in_valid  = 1'b0;
  logic         ring_in_first  = 1'b0;
  logic [15:0]  ring_in_data   = '0;
  logic         ring_out_valid;
  logic         ring_out_first;
  logic [15:0]  ring_out_data;
  logic         scan_en        = 1'b0;
  logic [8:0]   scan_in        = '0;
  logic [8:0]   scan_out;

  benxi_epd dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .gram_tvalid    (gram_tvalid),
    .gram_tready    (gram_tready),
    .gram_tdata     (gram_tdata),
    .gram_tlast     (gram_tlast),
    .gram_tuser     (gram_tuser),
    .llr_tvalid     (llr_tvalid),
    .llr_tready     (llr_tready),
    .llr_tdata      (llr_tdata),
    .llr_tlast      (llr_tlast),
    .llr_tuser      (llr_tuser),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Checkers
  // ---------------------------------------------------------------------------

  int ring_errors;
  int ring_words;
  int stream_errors;
  int reset_cycles;

  epd_tb_ring_check u_ring_check (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .errors         (ring_errors),
    .words          (ring_words)
  );

  epd_tb_stream_check u_stream_check (
    .clk          (clk),
    .rst_n        (rst_n),
    .gram_tready  (gram_tready),
    .llr_tvalid   (llr_tvalid),
    .llr_tready   (llr_tready),
    .llr_tdata    (llr_tdata),
    .llr_tlast    (llr_tlast),
    .llr_tuser    (llr_tuser),
    .errors       (stream_errors),
    .reset_cycles (reset_cycles)
  );

  // ---------------------------------------------------------------------------
  // Run options
  // ---------------------------------------------------------------------------

  string       test_name     = "workload";
  string       vector_root   = "tests/cases/vectors";
  string       set_name [SETS] = '{"workload", "random", "numeric", "confident"};
  string       set_folder [SETS] = '{"", "", "", ""};
  int unsigned seed          = 1;
  real         period_ns     = 0.943;
  bit          options_read  = 1'b0;

  function automatic void read_options();
    string text;
    if (options_read) return;
    options_read = 1'b1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("vectors=%s", text)) vector_root = text;
    // A set may be taken from another folder, such as a corrupted copy.
    if ($value$plusargs("set_workload=%s", text)) set_folder[WORKLOAD] = text;
    if ($value$plusargs("set_random=%s", text)) set_folder[RANDOM] = text;
    if ($value$plusargs("set_numeric=%s", text)) set_folder[NUMERIC] = text;
    if ($value$plusargs("set_confident=%s", text)) set_folder[CONFIDENT] = text;
  endfunction

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------

  // The bench keeps its own generator, so that a run draws the same stimulus
  // on the RTL and on a netlist, whatever the simulator does to $urandom.
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) return 0;
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic int draw_gap(int percent, int longest);
    if (longest <= 0 || !chance(percent)) return 0;
    return 1 + random_below(longest);
  endfunction

  function automatic void seed_random();
    logic [31:0] mixed;
    mixed = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    for (int i = 0; i < test_name.len(); i++) begin
      mixed = (mixed ^ 32'(test_name[i])) * 32'h0100_0193;
    end
    random_state = (mixed == 0) ? 32'h2545_F491 : mixed;
    void'(random32());
  endfunction

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------

  int errors            = 0;
  int bench_faults      = 0;
  int beats_checked     = 0;
  int clipped_checked   = 0;
  int packets_checked   = 0;
  int packets_cut       = 0;
  int packets_lost      = 0;
  int messages_accepted = 0;
  int messages_dropped  = 0;
  int messages_cut      = 0;
  int beats_ignored     = 0;
  int clk_resets        = 0;
  int ring_resets       = 0;
  int frames_started    = 0;
  int configs_taken     = 0;

  bit finished = 1'b0;

  function automatic void fail(string text);
    if (finished) return;
    errors++;
    if (errors <= PRINT_LIMIT) begin
      $display("ERROR %0.3f ns: %s", $realtime, text);
    end else if (errors == PRINT_LIMIT + 1) begin
      $display("ERROR %0.3f ns: later errors are counted, not printed", $realtime);
    end
  endfunction

  // A fault of the bench's own sequencing: the expected values would not
  // hold, so the run fails rather than judge the design on them.
  function automatic void bench_fault(string text);
    bench_faults++;
    fail({"bench sequencing: ", text});
  endfunction

  function automatic void finish_run();
    int total;
    if (finished) return;
    total = errors + ring_errors + stream_errors;
    $display("SUMMARY test %s seed %0d: %0d packets checked (%0d beats, %0d with the clip marker), %0d cut and %0d lost at resets",
             test_name, seed, packets_checked, beats_checked, clipped_checked, packets_cut, packets_lost);
    $display("SUMMARY %0d messages accepted, %0d dropped by framing, %0d cut by resets, %0d beats ignored",
             messages_accepted, messages_dropped, messages_cut, beats_ignored);
    $display("SUMMARY %0d frames, %0d configurations taken, %0d clk resets, %0d ring resets, %0d ring words forwarded",
             frames_started, configs_taken, clk_resets, ring_resets, ring_words);
    if (total == 0 && packets_checked == 0) begin
      $display("ERROR %0.3f ns: no LLR packet was checked", $realtime);
      total = 1;
    end
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", total);
    end
    finished = 1'b1;
    $finish;
  endfunction

  // ---------------------------------------------------------------------------
  // Vector sets
  // ---------------------------------------------------------------------------

  logic [129:0] gram_mem  [SETS * GRAM_DEPTH];
  logic [80:0]  llr_mem   [SETS * LLR_DEPTH];
  logic [31:0]  burst_mem [SETS * BURST_DEPTH];
  logic [63:0]  count_mem [1];

  bit set_loaded     [SETS];
  int set_messages   [SETS];
  int set_bursts     [SETS];
  int burst_start    [SETS][BURST_DEPTH];
  int burst_size     [SETS][BURST_DEPTH];
  int message_burst  [SETS][MAX_MESSAGES];
  int message_packet [SETS][MAX_MESSAGES];

  function automatic void vector_fault(int s, string text);
    $display("ERROR %0.3f ns: vector set %s: %s", $realtime, (set_folder[s] != "") ? set_folder[s] : set_name[s], text);
    errors++;
    finish_run();
  endfunction

  function automatic void load_set(int s);
    string       folder;
    int          gram_lines;
    int          llr_lines;
    int          total;
    int          packet_of_tag [int];
    logic [129:0] beat;
    logic [80:0]  line;
    logic [15:0]  tag;

    if (set_loaded[s]) return;
    folder = (set_folder[s] != "") ? set_folder[s] : {vector_root, "/", set_name[s]};

    count_mem[0] = '1;
    $readmemh({folder, "/count.hex"}, count_mem);
    gram_lines = int'(count_mem[0][63:32]);
    llr_lines  = int'(count_mem[0][31:0]);
    if (count_mem[0] == '1 || gram_lines <= 0 || gram_lines % MESSAGE_BEATS != 0 || gram_lines > GRAM_DEPTH
        || llr_lines != gram_lines / MESSAGE_BEATS * PACKET_BEATS) begin
      vector_fault(s, $sformatf("count.hex gives %0d Gram and %0d LLR beats", gram_lines, llr_lines));
      return;
    end
    set_messages[s] = gram_lines / MESSAGE_BEATS;

    for (int i = 0; i < GRAM_DEPTH; i++) gram_mem[s * GRAM_DEPTH + i] = '1;
    for (int i = 0; i < LLR_DEPTH; i++) llr_mem[s * LLR_DEPTH + i] = '1;
    for (int i = 0; i < BURST_DEPTH; i++) burst_mem[s * BURST_DEPTH + i] = '0;
    $readmemh({folder, "/gram.hex"}, gram_mem, s * GRAM_DEPTH);
    $readmemh({folder, "/llr.hex"}, llr_mem, s * LLR_DEPTH);
    $readmemh({folder, "/bursts.hex"}, burst_mem, s * BURST_DEPTH);
    if (gram_mem[s * GRAM_DEPTH + gram_lines - 1] == '1 || (gram_lines < GRAM_DEPTH && gram_mem[s * GRAM_DEPTH + gram_lines] != '1)) begin
      vector_fault(s, "gram.hex does not hold the number of beats that count.hex gives");
      return;
    end
    if (llr_mem[s * LLR_DEPTH + llr_lines - 1] == '1 || (llr_lines < LLR_DEPTH && llr_mem[s * LLR_DEPTH + llr_lines] != '1)) begin
      vector_fault(s, "llr.hex does not hold the number of beats that count.hex gives");
      return;
    end

    // Bursts
    total = 0;
    set_bursts[s] = 0;
    while (total < set_messages[s]) begin
      int size;
      if (set_bursts[s] >= BURST_DEPTH) begin
        vector_fault(s, "too many bursts");
        return;
      end
      size = int'(burst_mem[s * BURST_DEPTH + set_bursts[s]][31:24]);
      if (size == 0 || total + size > set_messages[s]) begin
        vector_fault(s, $sformatf("burst %0d of %0d subcarriers does not fit the %0d messages", set_bursts[s], size, set_messages[s]));
        return;
      end
      burst_start[s][set_bursts[s]] = total;
      burst_size[s][set_bursts[s]]  = size;
      for (int m = total; m < total + size; m++) message_burst[s][m] = set_bursts[s];
      total += size;
      set_bursts[s]++;
    end

    // Expected packets by tag
    for (int p = 0; p < llr_lines / PACKET_BEATS; p++) begin
      tag = llr_mem[s * LLR_DEPTH + p * PACKET_BEATS][79:64];
      for (int layer = 0; layer < PACKET_BEATS; layer++) begin
        line = llr_mem[s * LLR_DEPTH + p * PACKET_BEATS + layer];
        if (line[79:64] != tag || int'(line[50:48]) != layer || line[80] != (layer == PACKET_BEATS - 1)) begin
          vector_fault(s, $sformatf("LLR packet %0d is not eight beats of tag %04h, layers 0 to 7", p, tag));
          return;
        end
      end
      if (packet_of_tag.exists(int'(tag))) begin
        vector_fault(s, $sformatf("tag %04h has two packets", tag));
        return;
      end
      packet_of_tag[int'(tag)] = p * PACKET_BEATS;
    end

    // Messages
    for (int m = 0; m < set_messages[s]; m++) begin
      for (int b = 0; b < MESSAGE_BEATS; b++) begin
        beat = gram_mem[s * GRAM_DEPTH + m * MESSAGE_BEATS + b];
        if (beat[129] != (b == 0) || beat[128] != (b == MESSAGE_BEATS - 1)) begin
          vector_fault(s, $sformatf("message %0d beat %0d has tuser %0d and tlast %0d", m, b, beat[129], beat[128]));
          return;
        end
      end
      tag = gram_mem[s * GRAM_DEPTH + m * MESSAGE_BEATS][15:0];
      if (!packet_of_tag.exists(int'(tag))) begin
        vector_fault(s, $sformatf("message %0d has tag %04h and no LLR packet", m, tag));
        return;
      end
      message_packet[s][m] = packet_of_tag[int'(tag)];
      packet_of_tag.delete(int'(tag));
    end
    set_loaded[s] = 1'b1;
    $display("NOTE vector set %s: %0d subcarriers in %0d bursts", folder, set_messages[s], set_bursts[s]);
  endfunction

  function automatic logic [23:0] burst_config(int s, int k);
    return burst_mem[s * BURST_DEPTH + k][23:0];
  endfunction

  function automatic logic [23:0] message_config(int s, int m);
    return burst_config(s, message_burst[s][m]);
  endfunction

  // Message i of burst k, counted round the burst for replays
  function automatic int burst_message(int s, int k, int i);
    return burst_start[s][k] + i % burst_size[s][k];
  endfunction

  // The first burst whose configuration is neither of two others
  function automatic int pick_burst(int s, logic [23:0] avoid, logic [23:0] avoid_too);
    for (int k = 0; k < set_bursts[s]; k++) begin
      if (burst_config(s, k) != avoid && burst_config(s, k) != avoid_too) return k;
    end
    vector_fault(s, $sformatf("no burst with a configuration other than %06h and %06h", avoid, avoid_too));
    return 0;
  endfunction

  function automatic bit has_qam64(logic [23:0] config_value);
    for (int layer = 0; layer < 8; layer++) begin
      if (config_value[2 * layer + 1]) return 1'b1;
    end
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Tags
  // ---------------------------------------------------------------------------

  // Every message the bench sends gets a tag of its own, so that a replayed
  // subcarrier is told apart and every packet is matched to one message.
  int tags_issued = 0;
  int tag_set     [int];
  int tag_message [int];

  function automatic logic [15:0] new_tag(int s, int m);
    logic [15:0] tag;
    if (tags_issued >= 65536) bench_fault("more than 65,536 tags");
    tag = 16'(tags_issued * 40503 + 11351);
    tags_issued++;
    tag_set[int'(tag)]     = s;
    tag_message[int'(tag)] = m;
    return tag;
  endfunction

  function automatic string describe_tag(logic [15:0] tag);
    if (!tag_set.exists(int'(tag))) return $sformatf("tag %04h (never sent)", tag);
    return $sformatf("tag %04h (%s subcarrier %0d)", tag, set_name[tag_set[int'(tag)]], tag_message[int'(tag)]);
  endfunction

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------

  // config_now is what the ring registers hold, config_before what the clk
  // side may still hold until config_settle_ns.
  logic [23:0] config_now        = DEFAULT_CONFIG;
  logic [23:0] config_before     = DEFAULT_CONFIG;
  real         config_settle_ns  = NEVER_NS;
  real         config_change_ns  = 0.0;
  bit          config_clean      = 1'b1;
  bit          ring_in_reset     = 1'b1;

  // Frame tracking of the ingress rules
  bit          frame_open        = 1'b0;
  int          frame_count       = 0;
  logic [23:0] frame_config      = DEFAULT_CONFIG;
  logic [23:0] frame_other       = DEFAULT_CONFIG;
  real         frame_deadline_ns = 0.0;
  bit          frame_join_unsure = 1'b0;

  typedef struct {
    logic [15:0] tag;
    int          set;
    int          message;
    bit          optional;
    longint      accepted;
  } entry_t;

  // Expected packets in acceptance order
  entry_t expected_q [$];
  int     must_count      = 0;
  bit     packet_active   = 1'b0;
  entry_t packet;
  int     packet_layer    = 0;
  bit     packet_cut_ok   = 1'b0;

  // clk side sampling
  bit          checks_on        = 1'b0;
  int          clk_low_samples  = 0;
  int          clk_high_samples = 1000;
  int          message_position = -1;
  logic [15:0] message_tag      = '0;
  bit          message_first    = 1'b0;
  bit          message_last     = 1'b0;
  real         message_start_ns = 0.0;
  longint      last_gram_cycle  = 0;
  longint      stall_run        = 0;
  longint      longest_stall    = 0;
  int          llr_beats_seen   = 0;
  int          last_llr_layer   = -1;
  longint      accept_cycle_q [$];
  real         accept_ns_q [$];

  // Ring frame parsing
  int          ring_low_samples  = 0;
  int          ring_high_samples = 1000;
  int          ring_state        = 0;
  bit          ring_taking       = 1'b0;
  bit          ring_unsure       = 1'b0;
  logic [15:0] ring_modulation   = '0;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  real    clk_high_ns;
  real    clk_low_ns;
  real    clk_drive_ns;
  real    clk_aligned_ns  = -1.0;
  real    ring_aligned_ns = -1.0;
  longint cycle           = 0;

  initial begin
    read_options();
    clk_high_ns  = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns   = period_ns - clk_high_ns;
    clk_drive_ns = clk_high_ns / 4.0;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // The ring clock starts at a phase drawn from the seed.
  initial begin
    logic [31:0] mixed;
    read_options();
    mixed = (seed + 32'd7) * 32'h2C1B_3C6D;
    #(0.5 + real'(mixed % 7000) / 1000.0);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // The bench drives just after a rising edge and samples at the falling
  // edge, so no input changes in the same step as the edge that takes it.
  task automatic clk_step();
    @(posedge clk);
    #(clk_drive_ns);
    clk_aligned_ns = $realtime;
  endtask

  task automatic clk_steps(int count);
    repeat (count) clk_step();
  endtask

  task automatic clk_align();
    if ($realtime != clk_aligned_ns) clk_step();
  endtask

  task automatic ring_step();
    @(posedge ring_clk);
    #(RING_DRIVE_NS);
    ring_aligned_ns = $realtime;
  endtask

  task automatic ring_steps(int count);
    repeat (count) ring_step();
  endtask

  task automatic ring_align();
    if ($realtime != ring_aligned_ns) ring_step();
  endtask

  // ---------------------------------------------------------------------------
  // Configuration as the clk side must hold it
  // ---------------------------------------------------------------------------

  function automatic void config_change(logic [23:0] value, real at_ns, bit in_reset);
    if (at_ns < frame_deadline_ns && value != frame_config) begin
      bench_fault($sformatf("configuration %06h arrives while the frame started at %0.1f ns may still sample",
                            value, frame_deadline_ns - SAMPLE_WINDOW * period_ns));
    end
    config_clean = at_ns >= config_settle_ns;
    if (config_clean) config_before = config_now;
    config_now       = value;
    config_change_ns = at_ns;
    config_settle_ns = in_reset ? NEVER_NS : at_ns + SETTLE_NS;
  endfunction

  function automatic void frame_close();
    frame_open        = 1'b0;
    frame_join_unsure = 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  int driver_message = 0;
  int driver_beat    = -1;
  int ready_mode     = READY_LOW;
  int ready_percent  = 100;
  int ready_beats    = 0;

  task automatic gram_idle();
    gram_tvalid = 1'b0;
    gram_tuser  = random32() > 32'h8000_0000;
    gram_tlast  = random32() > 32'h8000_0000;
    gram_tdata  = {random32(), random32(), random32(), random32()};
  endtask

  // One beat, held until it transfers, after gap idle cycles
  task automatic gram_offer(logic [129:0] beat, int position, int gap);
    bit taken;
    int waited;
    clk_align();
    if (gap > 0) begin
      gram_idle();
      clk_steps(gap);
    end
    gram_tuser  = beat[129];
    gram_tlast  = beat[128];
    gram_tdata  = beat[127:0];
    gram_tvalid = 1'b1;
    driver_beat = position;
    waited      = 0;
    do begin
      @(negedge clk);
      taken = gram_tready;
      clk_step();
      waited++;
      if (waited > STALL_LIMIT) begin
        fail($sformatf("the Gram stream stalled for %0d cycles", STALL_LIMIT));
        finish_run();
      end
    end while (!taken);

    // A following beat raises tvalid again in this same step, so a burst
    // keeps the stream busy on every cycle.
    gram_tvalid = 1'b0;
  endtask

  task automatic send_tagged(int s, int m, logic [15:0] tag, bit first, bit last, int gap_percent, int gap_longest);
    logic [129:0] beat;
    driver_beat = -1;
    driver_message++;
    for (int b = 0; b < MESSAGE_BEATS; b++) begin
      beat = gram_mem[s * GRAM_DEPTH + m * MESSAGE_BEATS + b];
      if (b == 0) begin
        beat[15:0] = tag;
        beat[16]   = last;
        beat[17]   = first;
      end
      gram_offer(beat, b, draw_gap(gap_percent, gap_longest));
    end
  endtask

  task automatic send_message(int s, int m, bit first, bit last, int gap_percent, int gap_longest);
    send_tagged(s, m, new_tag(s, m), first, last, gap_percent, gap_longest);
  endtask

  // Messages of burst k, starting at its message number from, with
  // first-of-burst on the first and last-of-burst on the last where asked
  task automatic send_run(int s, int k, int from, int count, bit first, bit last, int gap_percent, int gap_longest);
    for (int i = 0; i < count; i++) begin
      send_message(s, burst_message(s, k, from + i), first && i == 0, last && i == count - 1, gap_percent, gap_longest);
    end
  endtask

  // A message shaped wrongly: count beats, tuser on beat 0 only, tlast on
  // beat last_at, random data past beat 13
  task automatic send_shaped(int s, int m, int count, int last_at, int gap_percent, int gap_longest);
    logic [129:0] beat;
    logic [15:0]  tag;
    tag = new_tag(s, m);
    driver_beat = -1;
    driver_message++;
    for (int b = 0; b < count; b++) begin
      if (b < MESSAGE_BEATS) begin
        beat = gram_mem[s * GRAM_DEPTH + m * MESSAGE_BEATS + b];
      end else begin
        beat = {2'b00, random32(), random32(), random32(), random32()};
      end
      if (b == 0) beat[15:0] = tag;
      beat[129] = (b == 0);
      beat[128] = (b == last_at);
      gram_offer(beat, b, draw_gap(gap_percent, gap_longest));
    end
  endtask

  task automatic send_garbage(int count);
    for (int b = 0; b < count; b++) begin
      gram_offer({1'b0, 1'(random32() >> 31), random32(), random32(), random32(), random32()}, -1, 0);
    end
  endtask

  // LLR ready patterns
  initial begin
    int run_left;
    bit run_high;
    run_left = 0;
    run_high = 1'b1;
    forever begin
      clk_step();
      if (!checks_on) begin
        llr_tready = 1'b0;
      end else begin
        case (ready_mode)
          READY_HIGH:   llr_tready = 1'b1;
          READY_LOW:    llr_tready = 1'b0;
          READY_RANDOM: llr_tready = chance(ready_percent);
          READY_COUNT:  llr_tready = ready_beats > 0;
          default: begin
            if (run_left == 0) begin
              run_high = chance(ready_percent);
              run_left = 1 + random_below(48);
            end
            run_left--;
            llr_tready = run_high;
          end
        endcase
      end
    end
  end

  task automatic ready_pattern(int mode, int percent);
    ready_mode    = mode;
    ready_percent = percent;
  endtask

  task automatic random_ready();
    case (random_below(5))
      0: ready_pattern(READY_HIGH, 100);
      1: ready_pattern(READY_RANDOM, 90);
      2: ready_pattern(READY_RANDOM, 40);
      3: ready_pattern(READY_RUNS, 70);
      default: ready_pattern(READY_RUNS, 20);
    endcase
  endtask

  // A ring word lasts one ring cycle, since the ring has no flow control.
  task automatic ring_quiet();
    ring_in_valid = 1'b0;
    ring_in_first = random32() > 32'h8000_0000;
    ring_in_data  = 16'(random32());
  endtask

  task automatic ring_word(bit first, logic [15:0] data, int gap);
    ring_align();
    if (gap > 0) begin
      ring_quiet();
      ring_steps(gap);
    end
    ring_in_valid = 1'b1;
    ring_in_first = first;
    ring_in_data  = data;
    ring_step();
    ring_quiet();
  endtask

  // A write waits until no frame can still be sampling the configuration.
  task automatic wait_frame_sampled();
    while ($realtime < frame_deadline_ns) clk_step();
  endtask

  task automatic ring_frame(logic [7:0] hop, logic [23:0] config_value, int gap_longest);
    if (hop == 8'd0) wait_frame_sampled();
    ring_word(1'b1, {8'(random32()), hop}, draw_gap(50, gap_longest));
    ring_word(1'b0, config_value[15:0], draw_gap(50, gap_longest));
    ring_word(1'b0, {8'(random32()), config_value[23:16]}, draw_gap(50, gap_longest));
  endtask

  task automatic ring_write(logic [23:0] config_value);
    ring_frame(8'd0, config_value, 3);
  endtask

  task automatic wait_config_settled();
    int waited;
    waited = 0;
    while ($realtime < config_settle_ns) begin
      ring_step();
      waited++;
      if (waited > 100000) begin
        bench_fault("the configuration never settles");
        finish_run();
      end
    end
  endtask

  task automatic configure(logic [23:0] config_value);
    ring_write(config_value);
    wait_config_settled();
  endtask

  // A frame for another slice, or part of one, or a stray word
  task automatic ring_noise();
    logic [23:0] other;
    other = 24'(random32());
    case (random_below(4))
      0: ring_steps(1 + random_below(12));
      1: ring_frame(8'(1 + random_below(255)), other, 4);
      2: ring_word(1'b0, 16'(random32()), random_below(4));
      default: begin
        ring_word(1'b1, {8'(random32()), 8'(1 + random_below(255))}, random_below(4));
        ring_word(1'b0, other[15:0], random_below(4));
      end
    endcase
  endtask

  task automatic clk_reset(int cycles);
    clk_align();
    rst_n = 1'b0;
    clk_steps(cycles);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(int cycles);
    wait_frame_sampled();
    ring_align();
    ring_rst_n = 1'b0;
    ring_quiet();
    ring_steps(cycles);
    ring_rst_n = 1'b1;
  endtask

  // Both resets are low from time zero.
  task automatic start_run(int clk_cycles, int ring_cycles);
    fork
      begin
        clk_steps(clk_cycles);
        rst_n = 1'b1;
      end
      begin
        ring_steps(ring_cycles);
        ring_rst_n = 1'b1;
      end
    join
    wait_config_settled();
  endtask

  task automatic wait_idle(int cycles);
    gram_idle();
    clk_align();
    while (cycle - last_gram_cycle < longint'(cycles)) clk_step();
  endtask

  task automatic wait_accepted(int count);
    while (messages_accepted < count) clk_step();
  endtask

  task automatic drain();
    int waited;
    gram_idle();
    waited = 0;
    while (must_count > 0 || packet_active) begin
      clk_step();
      waited++;
      if (waited > DRAIN_LIMIT) begin
        if (expected_q.size() > 0) begin
          fail($sformatf("%0d subcarriers did not come out within %0d cycles, the first %s accepted at cycle %0d",
                         expected_q.size(), DRAIN_LIMIT, describe_tag(expected_q[0].tag), expected_q[0].accepted));
        end else begin
          fail($sformatf("the packet of %s stopped after layer %0d", describe_tag(packet.tag), packet_layer));
        end
        expected_q.delete();
        must_count    = 0;
        packet_active = 1'b0;
      end
    end
    clk_steps(32);
  endtask

  // ---------------------------------------------------------------------------
  // clk side monitor
  // ---------------------------------------------------------------------------

  function automatic void clk_reset_fell();
    clk_resets++;
    foreach (expected_q[i]) begin
      if (!expected_q[i].optional) begin
        expected_q[i].optional = 1'b1;
        must_count--;
      end
    end
    packet_cut_ok = 1'b1;
  endfunction

  // Nothing that was in flight may leave once the reset has acted.
  function automatic void clk_reset_acted();
    checks_on = 1'b1;
    packets_lost += expected_q.size();
    expected_q.delete();
    if (packet_active) packets_cut++;
    packet_active = 1'b0;
    if (message_position >= 0) messages_cut++;
    message_position = -1;
    frame_close();
  endfunction

  // After its reset the clk side fetches the registers afresh, so the old
  // value can only come back while an older transfer is still under way.
  function automatic void clk_reset_rose();
    if (!ring_in_reset && config_clean && config_change_ns <= $realtime && config_settle_ns > $realtime) begin
      config_settle_ns = $realtime;
    end
  endfunction

  function automatic void message_dropped();
    messages_dropped++;
    message_position = -1;
    frame_close();
  endfunction

  function automatic void message_accepted();
    entry_t      entry;
    int          s;
    int          m;
    logic [23:0] wanted;

    if (!tag_set.exists(int'(message_tag))) begin
      bench_fault($sformatf("a message with tag %04h that the bench never sent was accepted", message_tag));
      return;
    end
    s      = tag_set[int'(message_tag)];
    m      = tag_message[int'(message_tag)];
    wanted = message_config(s, m);

    if (!frame_open) begin
      frames_started++;
      frame_open        = 1'b1;
      frame_count       = 0;
      frame_other       = frame_join_unsure ? frame_config : (message_start_ns >= config_settle_ns ? config_now : config_before);
      frame_config      = config_now;
      frame_deadline_ns = $realtime + SAMPLE_WINDOW * period_ns;
    end
    if (wanted != frame_config || wanted != frame_other) begin
      bench_fault($sformatf("%s needs configuration %06h, but its frame may take %06h or %06h",
                            describe_tag(message_tag), wanted, frame_config, frame_other));
    end
    frame_count++;
    if (frame_count == FRAME_SLOTS || message_last) frame_close();

    entry.tag      = message_tag;
    entry.set      = s;
    entry.message  = m;
    entry.optional = clk_low_samples > 0;
    entry.accepted = cycle;
    expected_q.push_back(entry);
    if (!entry.optional) begin
      must_count++;
      messages_accepted++;
      accept_cycle_q.push_back(cycle);
      accept_ns_q.push_back($realtime);
    end
  endfunction

  // The ingress framing rules, applied to the beats that transfer
  function automatic void gram_accepted();
    longint gap;
    gap = cycle - last_gram_cycle;
    last_gram_cycle = cycle;
    if (frame_open && gap >= IDLE_CLOSE_CYCLES + IDLE_MARGIN) begin
      frame_close();
    end else if (frame_open && gap >= IDLE_CLOSE_CYCLES - IDLE_MARGIN) begin
      frame_close();
      frame_join_unsure = 1'b1;
    end

    if (gram_tuser) begin
      if (message_position > 0) message_dropped();
      message_position = 1;
      message_tag      = gram_tdata[15:0];
      message_last     = gram_tdata[16];
      message_first    = gram_tdata[17];
      message_start_ns = $realtime;
      if (message_first && frame_open) frame_close();
      if (gram_tlast) message_dropped();
    end else if (message_position < 0) begin
      beats_ignored++;
    end else if (message_position == MESSAGE_BEATS - 1) begin
      if (gram_tlast) begin
        message_position = -1;
        message_accepted();
      end else begin
        message_dropped();
      end
    end else if (gram_tlast) begin
      message_dropped();
    end else begin
      message_position++;
    end
  endfunction

  function automatic void check_beat(logic [80:0] beat, int layer);
    logic [80:0] expected;
    expected = llr_mem[packet.set * LLR_DEPTH + message_packet[packet.set][packet.message] + layer];
    expected[79:64] = packet.tag;
    beats_checked++;
    if (expected[54]) clipped_checked++;
    if (beat != expected) begin
      fail($sformatf("LLR mismatch, %s layer %0d: got tlast %0d tdata %016h, expected tlast %0d tdata %016h",
                     describe_tag(packet.tag), layer, beat[80], beat[63:0], expected[80], expected[63:0]));
    end
  endfunction

  function automatic void start_packet(logic [80:0] beat);
    logic [15:0] tag;
    int          position;
    entry_t      skipped;
    tag      = beat[79:64];
    position = -1;
    foreach (expected_q[i]) begin
      if (position < 0 && expected_q[i].tag == tag) position = i;
    end
    if (position < 0) begin
      fail($sformatf("LLR packet of %s, which is not awaited", describe_tag(tag)));
      return;
    end
    for (int i = 0; i < position; i++) begin
      skipped = expected_q.pop_front();
      if (skipped.optional) begin
        packets_lost++;
      end else begin
        must_count--;
        fail($sformatf("%s, accepted at cycle %0d, did not come out before %s",
                       describe_tag(skipped.tag), skipped.accepted, describe_tag(tag)));
      end
    end
    packet = expected_q.pop_front();
    if (!packet.optional) must_count--;
    packet_active = 1'b1;
    packet_layer  = 0;
    packet_cut_ok = packet.optional;
    check_beat(beat, 0);
  endfunction

  function automatic void llr_accepted();
    logic [80:0] beat;
    int          layer;
    beat  = {llr_tlast, llr_tuser, llr_tdata};
    layer = int'(llr_tdata[50:48]);
    llr_beats_seen++;
    last_llr_layer = layer;
    if (packet_active) begin
      if (layer == packet_layer + 1 && llr_tuser == packet.tag) begin
        check_beat(beat, layer);
        packet_layer = layer;
        if (layer == PACKET_BEATS - 1) begin
          packet_active = 1'b0;
          packets_checked++;
        end
        return;
      end
      packet_active = 1'b0;
      if (layer == 0 && packet_cut_ok) begin
        packets_cut++;
      end else begin
        fail($sformatf("LLR beat of %s layer %0d follows layer %0d of %s",
                       describe_tag(llr_tuser), layer, packet_layer, describe_tag(packet.tag)));
        if (layer != 0) return;
      end
    end
    if (layer != 0) begin
      fail($sformatf("LLR packet of %s starts at layer %0d", describe_tag(llr_tuser), layer));
      return;
    end
    start_packet(beat);
  endfunction

  always @(negedge clk) begin
    if (!rst_n) begin
      clk_low_samples++;
      clk_high_samples = 0;
      if (clk_low_samples == 1) clk_reset_fell();
      if (clk_low_samples == 3) clk_reset_acted();
    end else begin
      if (clk_low_samples > 0) clk_reset_rose();
      clk_low_samples = 0;
      if (clk_high_samples < 1000) clk_high_samples++;
    end

    if (checks_on) begin
      if (gram_tvalid && gram_tready) gram_accepted();
      if (llr_tvalid && llr_tready) llr_accepted();
      if (llr_tvalid && llr_tready && ready_beats > 0) ready_beats--;
      if (gram_tvalid && !gram_tready && rst_n) begin
        stall_run++;
        if (stall_run > longest_stall) longest_stall = stall_run;
      end else begin
        stall_run = 0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ring side monitor
  // ---------------------------------------------------------------------------

  // The ring frame rules, applied to the words that the slice takes
  function automatic void ring_parse();
    bit unsure;
    if (!ring_rst_n && ring_low_samples >= 3) return;
    unsure = !ring_rst_n || ring_high_samples <= 3;
    if (ring_in_first) begin
      ring_state  = 1;
      ring_taking = ring_in_data[7:0] == 8'd0;
      ring_unsure = unsure;
    end else if (unsure) begin
      // A word beside a reset ends no frame for certain.
      if (ring_state != 0) ring_unsure = 1'b1;
    end else if (ring_state == 1) begin
      ring_modulation = ring_in_data;
      ring_state      = 2;
    end else if (ring_state == 2) begin
      ring_state = 0;
      if (ring_taking && ring_unsure) begin
        bench_fault("a ring frame for this slice began beside a ring reset");
      end else if (ring_taking) begin
        configs_taken++;
        config_change({ring_in_data[7:0], ring_modulation}, $realtime + RING_PERIOD_NS / 2.0, 1'b0);
      end
    end
  endfunction

  always @(negedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_low_samples++;
      ring_high_samples = 0;
      if (ring_low_samples == 1) begin
        ring_resets++;
        ring_in_reset = 1'b1;
        ring_state    = 0;
        config_change(DEFAULT_CONFIG, $realtime, 1'b1);
      end
    end else begin
      if (ring_low_samples > 0) begin
        ring_in_reset    = 1'b0;
        ring_state       = 0;
        config_settle_ns = $realtime + SETTLE_NS;
      end
      ring_low_samples = 0;
      if (ring_high_samples < 1000) ring_high_samples++;
    end
    if (ring_in_valid) ring_parse();
  end

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  // Full frames at the full input rate. A burst's last frame is filled up
  // with replays of its own subcarriers.
  task automatic test_workload();
    int  count;
    int  from;
    int  to;
    real interval;
    real interval_limit;

    load_set(WORKLOAD);
    start_run(16, 10);
    ready_pattern(READY_HIGH, 100);
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < set_bursts[WORKLOAD]; k++) begin
        if (burst_config(WORKLOAD, k) != config_now || (round == 0 && k == 0)) begin
          configure(burst_config(WORKLOAD, k));
        end
        count = (burst_size[WORKLOAD][k] + FRAME_SLOTS - 1) / FRAME_SLOTS * FRAME_SLOTS;
        send_run(WORKLOAD, k, 0, count, 1'b1, 1'b1, 0, 0);
      end
    end
    drain();

    // The first two frames go straight into empty banks, so the interval is
    // taken from the third frame to the last whole one.
    count = accept_cycle_q.size();
    from  = 2 * FRAME_SLOTS;
    to    = (count - 1) / FRAME_SLOTS * FRAME_SLOTS;
    if (to - from < 2 * FRAME_SLOTS) begin
      fail($sformatf("only %0d subcarriers were accepted, too few to measure the interval", count));
    end else begin
      interval = real'(accept_cycle_q[to] - accept_cycle_q[from]) / real'(to - from);
      $display("FIGURE subcarrier_interval_cycles %0.2f", interval);
      $display("FIGURE lanes %0d", LANES);
      $display("FIGURE workload_from_ns %0.1f", accept_ns_q[from]);
      $display("FIGURE workload_to_ns %0.1f", accept_ns_q[to]);
      $display("NOTE interval %0.2f cycles over subcarriers %0d to %0d, %0.1f lane-cycles per subcarrier",
               interval, from, to, interval * LANES);

      // A subcarrier is three jobs and the lanes take jobs in turn, so the
      // limit is the lane period at three lanes and scales as 3/LANES.
      interval_limit = LANE_PERIOD_MAX * real'(ITERATIONS) / real'(LANES);
      $display("NOTE interval limit %0.2f cycles at %0d lanes", interval_limit, LANES);
      if (interval > interval_limit) begin
        fail($sformatf("subcarrier interval %0.2f cycles exceeds the limit of %0.2f at %0d lanes",
                       interval, interval_limit, LANES));
      end
    end
  endtask

  // One burst with random gaps. The next burst's configuration is written
  // while this one is in flight.
  task automatic random_burst(int s, int k, bit has_next, logic [23:0] next_config);
    int n;
    int last_frame;
    int gap_percent;
    int gap_longest;
    bit early;
    bit streamed;
    bit written;
    bit trigger;

    n           = burst_size[s][k];
    last_frame  = (n - 1) / FRAME_SLOTS * FRAME_SLOTS;
    gap_percent = random_below(60);
    gap_longest = chance(20) ? 400 : 12;
    random_ready();
    early    = ready_mode == READY_HIGH || ready_percent >= 70;
    streamed = 1'b0;
    written  = !has_next;
    trigger  = 1'b0;
    fork
      begin
        for (int i = 0; i < n; i++) begin
          send_message(s, burst_start[s][k] + i, i == 0, i == n - 1, gap_percent, gap_longest);
          if (i == last_frame && early) trigger = 1'b1;
        end
        gram_idle();
        streamed = 1'b1;
      end
      begin
        while (!(streamed && written)) begin
          if (!written && (trigger || streamed)) begin
            ring_write(next_config);
            written = 1'b1;
          end else begin
            ring_noise();
          end
        end
      end
    join
    if (has_next) wait_config_settled();
  endtask

  task automatic test_random();
    int order [$];
    int shuffled [$];
    int pick;
    int swap;

    load_set(RANDOM);
    start_run(16, 10);
    for (int k = 0; k < set_bursts[RANDOM]; k++) begin
      order.push_back(k);
      shuffled.push_back(k);
    end
    for (int i = shuffled.size() - 1; i > 0; i--) begin
      pick           = random_below(i + 1);
      swap           = shuffled[i];
      shuffled[i]    = shuffled[pick];
      shuffled[pick] = swap;
    end
    order = {order, shuffled};

    configure(burst_config(RANDOM, order[0]));
    for (int i = 0; i < order.size(); i++) begin
      if (i + 1 < order.size()) begin
        random_burst(RANDOM, order[i], 1'b1, burst_config(RANDOM, order[i + 1]));
      end else begin
        random_burst(RANDOM, order[i], 1'b0, '0);
      end
    end
    ready_pattern(READY_RANDOM, 60);
    drain();
  endtask

  task automatic test_bursts();
    int a;
    int b;
    int c;
    int d;
    int e;

    load_set(RANDOM);
    start_run(16, 10);
    ready_pattern(READY_RANDOM, 80);
    a = 0;
    b = pick_burst(RANDOM, burst_config(RANDOM, a), burst_config(RANDOM, a));
    c = pick_burst(RANDOM, burst_config(RANDOM, b), burst_config(RANDOM, b));
    d = pick_burst(RANDOM, burst_config(RANDOM, c), burst_config(RANDOM, c));
    e = pick_burst(RANDOM, burst_config(RANDOM, d), burst_config(RANDOM, d));

    // Partial and back-to-back frames of one configuration
    configure(burst_config(RANDOM, a));
    send_run(RANDOM, a, 0, 3, 1'b1, 1'b1, 0, 0);
    send_run(RANDOM, a, 3, 8, 1'b1, 1'b1, 0, 0);
    send_run(RANDOM, a, 11, 9, 1'b1, 1'b1, 10, 3);
    send_run(RANDOM, a, 20, 7, 1'b1, 1'b0, 0, 0);
    send_run(RANDOM, a, 27, 1, 1'b0, 1'b1, 0, 0);
    for (int i = 0; i < 3; i++) send_run(RANDOM, a, 28 + i, 1, 1'b1, i == 2, 0, 0);

    // Last-of-burst closes a frame, and the next burst takes a new configuration
    configure(burst_config(RANDOM, b));
    send_run(RANDOM, b, 0, 5, 1'b1, 1'b0, 0, 0);

    // First-of-burst closes the open frame
    configure(burst_config(RANDOM, c));
    send_run(RANDOM, c, 0, 3, 1'b1, 1'b1, 0, 0);

    // An idle frame closes after 1,024 cycles
    configure(burst_config(RANDOM, d));
    send_run(RANDOM, d, 0, 4, 1'b1, 1'b0, 0, 0);
    ring_write(burst_config(RANDOM, e));
    wait_idle(IDLE_CLOSE_CYCLES + 4 * IDLE_MARGIN);
    wait_config_settled();
    send_run(RANDOM, e, 0, 2, 1'b0, 1'b1, 0, 0);

    // Bursts back to back, and an idle close with no change of configuration
    send_run(RANDOM, e, 2, 3, 1'b1, 1'b1, 0, 0);
    send_run(RANDOM, e, 5, 3, 1'b1, 1'b1, 0, 0);
    send_run(RANDOM, e, 8, 3, 1'b1, 1'b0, 0, 0);
    wait_idle(IDLE_CLOSE_CYCLES + 4 * IDLE_MARGIN);
    send_run(RANDOM, e, 11, 9, 1'b0, 1'b1, 0, 0);

    // A burst that ends on the eighth subcarrier of a frame
    send_run(RANDOM, e, 20, 8, 1'b1, 1'b1, 0, 0);
    drain();

    // Unpadded bursts of every size at the full rate
    burst_size_sweep(e);
    drain();
  endtask

  // Bursts of one size after another, from 1 to 8 subcarriers, with no idle
  // cycle on the Gram stream and no ring write. The interval of a size is
  // taken over whole bursts, from the last subcarrier of the first burst that
  // ends at or after the warm-up to the last subcarrier of the size.
  task automatic burst_size_sweep(int k);
    int  bursts;
    int  base;
    int  from;
    int  to;
    int  slowest_size;
    real interval;
    real slowest;
    real interval_limit;
    real period_limit;

    ready_pattern(READY_HIGH, 100);
    interval_limit = LANE_CYCLES_MAX / real'(LANES);
    period_limit   = LANE_PERIOD_MAX * real'(ITERATIONS) / real'(LANES);
    slowest        = 0.0;
    slowest_size   = 0;
    for (int size = 1; size <= FRAME_SLOTS; size++) begin
      bursts = (SWEEP_MESSAGES + size - 1) / size;
      base   = accept_cycle_q.size();
      for (int burst = 0; burst < bursts; burst++) begin
        send_run(RANDOM, k, burst * size, size, 1'b1, 1'b1, 0, 0);
      end

      if (accept_cycle_q.size() != base + bursts * size) begin
        fail($sformatf("bursts of %0d: %0d of %0d subcarriers were accepted",
                       size, accept_cycle_q.size() - base, bursts * size));
        continue;
      end
      from     = base + SWEEP_WARM_UP - 1;
      to       = from + SWEEP_WINDOW;
      interval = real'(accept_cycle_q[to] - accept_cycle_q[from]) / real'(to - from);
      $display("NOTE bursts of %0d: interval %0.2f cycles over subcarriers %0d to %0d of %0d",
               size, interval, from - base, to - base, bursts * size);
      if (interval > slowest) begin
        slowest      = interval;
        slowest_size = size;
      end
      if (interval > interval_limit) begin
        fail($sformatf("bursts of %0d: subcarrier interval %0.2f cycles exceeds the limit of %0.2f at %0d lanes",
                       size, interval, interval_limit, LANES));
      end else if (interval > period_limit) begin
        fail($sformatf("bursts of %0d: subcarrier interval %0.2f cycles exceeds the longest lane period, %0.2f at %0d lanes",
                       size, interval, period_limit, LANES));
      end
    end

    $display("FIGURE subcarrier_interval_cycles %0.2f", slowest);
    $display("NOTE slowest burst size %0d, %0.1f lane-cycles per subcarrier, limit %0.2f cycles at %0d lanes",
             slowest_size, slowest * LANES, interval_limit, LANES);
  endtask

  task automatic test_backpressure();
    logic [23:0] held;
    bit          streamed;

    load_set(WORKLOAD);
    start_run(16, 10);
    held = burst_config(WORKLOAD, 0);
    configure(held);
    ready_pattern(READY_LOW, 0);
    streamed = 1'b0;
    fork
      begin
        for (int round = 0; round < 5; round++) begin
          for (int k = 0; k < set_bursts[WORKLOAD]; k++) begin
            if (burst_config(WORKLOAD, k) == held) begin
              send_run(WORKLOAD, k, 0, burst_size[WORKLOAD][k], 1'b1, 1'b1, 0, 0);
            end
          end
        end
        gram_idle();
        streamed = 1'b1;
      end
      begin
        clk_steps(BACKPRESSURE_HOLD);
        if (streamed) fail("the Gram stream took every message while llr_tready was held low");
        if (longest_stall < BACKPRESSURE_HOLD / 2) begin
          fail($sformatf("gram_tready was low for at most %0d cycles under backpressure", longest_stall));
        end
        $display("NOTE gram_tready low for %0d cycles under %0d cycles of backpressure, %0d subcarriers taken",
                 longest_stall, BACKPRESSURE_HOLD, messages_accepted);
        ready_pattern(READY_RANDOM, 70);
      end
    join
    drain();
    fill_store_round(held);
  endtask

  // Lets exactly one packet out while llr_tready is otherwise held low
  task automatic release_packet();
    int waited;
    ready_beats = PACKET_BEATS;
    ready_pattern(READY_COUNT, 100);
    waited = 0;
    while (ready_beats > 0) begin
      clk_step();
      waited++;
      if (waited > DRAIN_LIMIT) begin
        fail($sformatf("no packet left the full store within %0d cycles", DRAIN_LIMIT));
        finish_run();
      end
    end
    ready_pattern(READY_LOW, 0);
  endtask

  // The store is taken as full once the Gram stream has stalled for a
  // number of cycles in a row, counted from the last packet that left.
  task automatic wait_store_full(int cycles);
    longint from;
    from = cycle;
    while (stall_run < cycles || cycle - from < cycles) begin
      clk_step();
      if (cycle - from > STALL_LIMIT) begin
        fail($sformatf("gram_tready did not stay low for %0d cycles under backpressure", cycles));
        finish_run();
      end
    end
    if (expected_q.size() < STORE_ENTRIES) begin
      fail($sformatf("gram_tready stayed low with %0d subcarriers in the slice, fewer than the %0d store entries",
                     expected_q.size(), STORE_ENTRIES));
    end
  endtask

  // The store takes its entries in turn from entry 0 after a reset. Once it
  // is full, each packet let out frees the oldest entry and the next message
  // takes it, so the full store then stands at the next entry. Holding the
  // store full after each of 32 packets puts it at every entry once. While
  // the store fills, the Gram stream also stalls on the banks, so the first
  // wait is long. A later wait of 512 cycles is twice the subcarrier interval
  // at three lanes, time for the next message to take the freed entry.
  task automatic fill_store_round(logic [23:0] held);
    bit    swept;
    int    entry;
    string entries;

    ready_pattern(READY_LOW, 0);
    swept   = 1'b0;
    entries = "";
    fork
      begin
        while (!swept) begin
          for (int k = 0; k < set_bursts[WORKLOAD] && !swept; k++) begin
            if (burst_config(WORKLOAD, k) != held) continue;
            for (int i = 0; i < burst_size[WORKLOAD][k] && !swept; i++) begin
              send_message(WORKLOAD, burst_start[WORKLOAD][k] + i, i == 0, i == burst_size[WORKLOAD][k] - 1, 0, 0);
            end
          end
        end
        gram_idle();
      end
      begin
        for (int step = 0; step < STORE_ENTRIES; step++) begin
          if (step > 0) release_packet();
          wait_store_full(step == 0 ? FILL_STALL : REFILL_STALL);
          entry   = packets_checked % STORE_ENTRIES;
          entries = {entries, $sformatf(" %0d", entry)};
        end
        $display("NOTE store held full at entries%s, %0d subcarriers taken", entries, messages_accepted);
        swept = 1'b1;
        ready_pattern(READY_RANDOM, 70);
      end
    join
    drain();
  endtask

  task automatic test_framing();
    int k;
    int m;
    int next;

    load_set(RANDOM);
    start_run(16, 10);
    ready_pattern(READY_RANDOM, 85);
    k = 0;
    configure(burst_config(RANDOM, k));
    next = 0;

    // Beats before the first marked one
    send_garbage(5);
    send_run(RANDOM, k, next++, 1, 1'b0, 1'b0, 0, 0);

    // tlast early, at every beat from 0 to 12
    for (int at = 0; at < MESSAGE_BEATS - 1; at++) begin
      send_shaped(RANDOM, burst_message(RANDOM, k, next++), at + 1, at, 5, 2);
      send_run(RANDOM, k, next++, 1, 1'b0, 1'b0, 5, 2);
    end

    // tuser inside a message, at every beat from 1 to 13
    for (int at = 1; at < MESSAGE_BEATS; at++) begin
      send_shaped(RANDOM, burst_message(RANDOM, k, next++), at, -1, 5, 2);
      send_run(RANDOM, k, next++, 1, 1'b0, 1'b0, 5, 2);
    end

    // tlast missing, and tlast late
    send_shaped(RANDOM, burst_message(RANDOM, k, next++), MESSAGE_BEATS, -1, 0, 0);
    send_run(RANDOM, k, next++, 1, 1'b0, 1'b0, 0, 0);
    send_shaped(RANDOM, burst_message(RANDOM, k, next++), MESSAGE_BEATS + 1, MESSAGE_BEATS, 0, 0);
    send_run(RANDOM, k, next++, 1, 1'b0, 1'b0, 0, 0);
    send_shaped(RANDOM, burst_message(RANDOM, k, next++), MESSAGE_BEATS + 3, MESSAGE_BEATS + 2, 0, 0);
    send_garbage(3);
    send_run(RANDOM, k, next++, 1, 1'b0, 1'b0, 0, 0);

    // The upstream block restarts a message with the same tag
    for (int at = 3; at < MESSAGE_BEATS; at += 5) begin
      logic [15:0] tag;
      m   = burst_message(RANDOM, k, next++);
      tag = new_tag(RANDOM, m);
      driver_message++;
      for (int b = 0; b < at; b++) begin
        logic [129:0] beat;
        beat = gram_mem[RANDOM * GRAM_DEPTH + m * MESSAGE_BEATS + b];
        if (b == 0) beat[17:0] = {2'b00, tag};
        gram_offer(beat, b, 0);
      end
      send_tagged(RANDOM, m, tag, 1'b0, 1'b0, 0, 0);
    end

    // Good messages back to back after the faults
    send_run(RANDOM, k, next, 6, 1'b0, 1'b1, 0, 0);
    drain();
  endtask

  task automatic reset_in_message(int s, int k, int position, int trigger_layer);
    bit stop;
    int start;
    int at_reset;
    int seen;

    stop  = 1'b0;
    start = driver_message;
    seen  = llr_beats_seen;
    fork
      begin
        int  i;
        bit  last;
        i = 0;
        do begin
          last = stop;
          send_message(s, burst_message(s, k, i), 1'b0, last, 0, 0);
          i++;
        end while (!last);
        gram_idle();
      end
      begin
        if (trigger_layer < 0) begin
          wait (driver_message == start + 10 && driver_beat == position);
        end else begin
          wait (llr_beats_seen > seen && last_llr_layer == trigger_layer);
        end
        at_reset = driver_message;
        clk_reset(MIN_CLK_RESET);
        wait (driver_message >= at_reset + 3);
        stop = 1'b1;
      end
    join
    drain();
  endtask

  task automatic test_reset_clk();
    int k;
    load_set(RANDOM);
    start_run(16, 10);
    ready_pattern(READY_HIGH, 100);
    k = 0;
    for (int i = 0; i < set_bursts[RANDOM]; i++) begin
      if (!has_qam64(burst_config(RANDOM, k)) && has_qam64(burst_config(RANDOM, i))) k = i;
    end
    configure(burst_config(RANDOM, k));
    for (int position = 0; position < MESSAGE_BEATS; position++) reset_in_message(RANDOM, k, position, -1);
    for (int layer = 0; layer < PACKET_BEATS; layer++) reset_in_message(RANDOM, k, 0, layer);
    drain();
  endtask

  task automatic test_reset_ring();
    int          x;
    int          y;
    int          accepted;
    logic [23:0] held;

    load_set(RANDOM);
    load_set(CONFIDENT);
    start_run(16, 10);
    ready_pattern(READY_RANDOM, 80);
    x = pick_burst(RANDOM, DEFAULT_CONFIG, DEFAULT_CONFIG);
    y = pick_burst(RANDOM, DEFAULT_CONFIG, burst_config(RANDOM, x));

    // A ring reset cuts a frame for this slice while Gram traffic flows
    configure(burst_config(RANDOM, x));
    accepted = messages_accepted;
    held     = burst_config(RANDOM, y);
    fork
      send_run(RANDOM, x, 0, 16, 1'b1, 1'b1, 0, 0);
      begin
        wait_accepted(accepted + FRAME_SLOTS + 1);
        wait_frame_sampled();
        ring_word(1'b1, {8'(random32()), 8'd0}, 0);
        ring_word(1'b0, held[15:0], 0);
        ring_reset(MIN_RING_RESET);
        ring_word(1'b0, {8'(random32()), held[23:16]}, 0);
        ring_word(1'b0, 16'(random32()), 1);
      end
    join
    wait_config_settled();
    send_run(CONFIDENT, 0, 0, 4, 1'b1, 1'b1, 0, 0);

    // Frames after the cut one are taken
    configure(burst_config(RANDOM, y));
    send_run(RANDOM, y, 0, 3, 1'b1, 1'b1, 0, 0);

    // A ring reset with the ring idle, in mid-traffic
    accepted = messages_accepted;
    fork
      send_run(RANDOM, y, 3, 8, 1'b1, 1'b1, 0, 0);
      begin
        wait_accepted(accepted + 1);
        wait_frame_sampled();
        ring_reset(MIN_RING_RESET + 5);
      end
    join
    wait_config_settled();
    send_run(CONFIDENT, 1, 0, 3, 1'b1, 1'b1, 0, 0);

    // A ring reset during a frame for another slice
    configure(burst_config(RANDOM, x));
    send_run(RANDOM, x, 5, 2, 1'b1, 1'b1, 0, 0);
    wait_frame_sampled();
    ring_word(1'b1, {8'(random32()), 8'd3}, 0);
    ring_word(1'b0, held[15:0], 0);
    ring_reset(MIN_RING_RESET);
    ring_word(1'b0, {8'(random32()), held[23:16]}, 0);
    wait_config_settled();
    send_run(CONFIDENT, 0, 4, 3, 1'b1, 1'b1, 0, 0);
    configure(burst_config(RANDOM, y));
    send_run(RANDOM, y, 0, 2, 1'b1, 1'b1, 0, 0);
    drain();
  endtask

  task automatic test_reset_both();
    int          a;
    int          b;
    logic [23:0] value;

    load_set(RANDOM);
    load_set(CONFIDENT);
    start_run(MIN_CLK_RESET, MIN_RING_RESET);
    ready_pattern(READY_HIGH, 100);
    a = pick_burst(RANDOM, DEFAULT_CONFIG, DEFAULT_CONFIG);
    b = pick_burst(RANDOM, DEFAULT_CONFIG, burst_config(RANDOM, a));

    // Both resets at their minimum from the start, then each alone
    send_run(CONFIDENT, 0, 0, 2, 1'b1, 1'b1, 0, 0);
    configure(burst_config(RANDOM, a));
    send_run(RANDOM, a, 0, 2, 1'b1, 1'b1, 0, 0);
    ring_reset(MIN_RING_RESET);
    wait_config_settled();
    send_run(CONFIDENT, 0, 2, 2, 1'b1, 1'b1, 0, 0);
    configure(burst_config(RANDOM, a));
    send_run(RANDOM, a, 2, 2, 1'b1, 1'b1, 0, 0);
    drain();
    clk_reset(MIN_CLK_RESET);
    send_run(RANDOM, a, 4, 2, 1'b1, 1'b1, 0, 0);
    drain();

    // Both together, the clk reset at several offsets into the ring reset
    for (int offset = 0; offset < 80; offset += 19) begin
      configure(burst_config(RANDOM, b));
      send_run(RANDOM, b, offset / 19, 1, 1'b1, 1'b1, 0, 0);
      drain();
      fork
        ring_reset(MIN_RING_RESET);
        begin
          clk_steps(offset);
          clk_reset(MIN_CLK_RESET);
        end
      join
      wait_config_settled();
      send_run(CONFIDENT, 1, offset / 19, 1, 1'b1, 1'b1, 0, 0);
      drain();
    end

    // A clk reset at every cycle of the configuration transfer, and idle.
    // The transfer takes about six ring cycles, some 51 clk cycles.
    for (int step = 0; step <= TRANSFER_CYCLES; step++) begin
      value = (step % 2 == 0) ? burst_config(RANDOM, a) : burst_config(RANDOM, b);
      ring_write(value);
      clk_align();
      clk_steps(step < TRANSFER_CYCLES ? step : 10 * TRANSFER_CYCLES);
      clk_reset(MIN_CLK_RESET);
      send_run(RANDOM, (step % 2 == 0) ? a : b, step, 1, 1'b1, 1'b1, 0, 0);
      drain();
    end

    // A ring reset at every ring cycle of the configuration transfer
    for (int step = 0; step < TRANSFER_RING; step++) begin
      value = (step % 2 == 0) ? burst_config(RANDOM, a) : burst_config(RANDOM, b);
      ring_write(value);
      ring_steps(step);
      ring_reset(MIN_RING_RESET);
      wait_config_settled();
      send_run(CONFIDENT, 0, step, 1, 1'b1, 1'b1, 0, 0);
    end

    // Both resets together in the transfer
    for (int step = 0; step < 4; step++) begin
      drain();
      ring_write(burst_config(RANDOM, a));
      ring_steps(step * 2);
      fork
        ring_reset(MIN_RING_RESET);
        begin
          clk_align();
          clk_steps(random_below(40));
          clk_reset(MIN_CLK_RESET);
        end
      join
      wait_config_settled();
      send_run(CONFIDENT, 1, step, 1, 1'b1, 1'b1, 0, 0);
    end
    drain();
  endtask

  task automatic test_numeric();
    int sets [2];
    sets = '{NUMERIC, CONFIDENT};
    load_set(NUMERIC);
    load_set(CONFIDENT);
    start_run(16, 10);
    ready_pattern(READY_RANDOM, 90);
    foreach (sets[j]) begin
      for (int k = 0; k < set_bursts[sets[j]]; k++) begin
        if (burst_config(sets[j], k) != config_now || (j == 0 && k == 0)) configure(burst_config(sets[j], k));
        send_run(sets[j], k, 0, burst_size[sets[j]][k], 1'b1, 1'b1, 10, 3);
      end
    end
    drain();
  endtask

  task automatic test_ring();
    int          x;
    int          y;
    logic [23:0] first_value;
    logic [23:0] second_value;

    load_set(RANDOM);
    start_run(16, 10);
    ready_pattern(READY_HIGH, 100);
    x = pick_burst(RANDOM, DEFAULT_CONFIG, DEFAULT_CONFIG);
    y = pick_burst(RANDOM, DEFAULT_CONFIG, burst_config(RANDOM, x));
    first_value  = burst_config(RANDOM, x);
    second_value = burst_config(RANDOM, y);

    // Words with no frame, then frames for other slices around one for this slice
    for (int i = 0; i < 6; i++) ring_word(1'b0, 16'(random32()), random_below(3));
    ring_frame(8'd1, second_value, 2);
    ring_frame(8'd255, second_value, 0);
    ring_write(first_value);
    ring_frame(8'd2, second_value, 2);
    ring_frame(8'd128, second_value, 0);
    wait_config_settled();
    send_run(RANDOM, x, 0, 3, 1'b1, 1'b1, 0, 0);

    // A frame for this slice cut by a frame for another slice
    wait_frame_sampled();
    ring_word(1'b1, 16'h5A00, 0);
    ring_word(1'b0, second_value[15:0], 0);
    ring_frame(8'd5, second_value, 0);
    ring_word(1'b0, {8'hA5, second_value[23:16]}, 0);
    wait_config_settled();
    send_run(RANDOM, x, 3, 2, 1'b1, 1'b1, 0, 0);

    // A frame for this slice cut by another for this slice
    wait_frame_sampled();
    ring_word(1'b1, 16'h0000, 0);
    ring_word(1'b0, first_value[15:0], 0);
    ring_write(second_value);
    wait_config_settled();
    send_run(RANDOM, y, 0, 2, 1'b1, 1'b1, 0, 0);

    // Words after a complete frame are ignored
    ring_write(first_value);
    ring_word(1'b0, second_value[15:0], 0);
    ring_word(1'b0, {8'h00, second_value[23:16]}, 0);
    wait_config_settled();
    send_run(RANDOM, x, 5, 2, 1'b1, 1'b1, 0, 0);

    // A second frame for this slice while the first one's configuration is
    // still crossing; the later one must arrive.
    for (int gap = 0; gap < 8; gap++) begin
      ring_frame(8'd0, (gap % 2 == 0) ? first_value : second_value, 0);
      ring_steps(gap);
      ring_frame(8'd0, (gap % 2 == 0) ? second_value : first_value, 0);
      wait_config_settled();
      if (gap % 2 == 0) send_run(RANDOM, y, gap, 1, 1'b1, 1'b1, 0, 0);
      else send_run(RANDOM, x, gap, 1, 1'b1, 1'b1, 0, 0);
    end

    // Long gaps inside a frame
    ring_frame(8'd0, second_value, 60);
    wait_config_settled();
    send_run(RANDOM, y, 2, 2, 1'b1, 1'b1, 0, 0);

    // Dense frames for other slices, words on every ring cycle
    for (int i = 0; i < 40; i++) ring_frame(8'(1 + random_below(255)), 24'(random32()), 0);
    for (int i = 0; i < 40; i++) ring_word(random32() > 32'hC000_0000, 16'(random32() | 32'h1), 0);
    wait_config_settled();
    send_run(RANDOM, y, 4, 2, 1'b1, 1'b1, 0, 0);

    // Frames for this slice while Gram traffic flows
    fork
      send_run(RANDOM, y, 6, 6, 1'b1, 1'b1, 0, 0);
      begin
        for (int i = 0; i < 30; i++) ring_noise();
      end
    join
    configure(first_value);
    send_run(RANDOM, x, 0, 3, 1'b1, 1'b1, 0, 0);
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------

  initial begin
    read_options();
    seed_random();
    gram_idle();
    ring_quiet();
    $display("NOTE test %s, seed %0d, clk period %0.3f ns, LANES %0d", test_name, seed, period_ns, LANES);
    case (test_name)
      "workload":     test_workload();
      "random":       test_random();
      "bursts":       test_bursts();
      "backpressure": test_backpressure();
      "framing":      test_framing();
      "reset_clk":    test_reset_clk();
      "reset_ring":   test_reset_ring();
      "reset_both":   test_reset_both();
      "numeric":      test_numeric();
      "ring":         test_ring();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    read_options();
    #(WATCHDOG_CYCLES * period_ns);
    fail($sformatf("watchdog: the run did not end within %0d cycles", WATCHDOG_CYCLES));
    finish_run();
  end

endmodule
