// ---------------------------------------------------------------------------
// epd_front_tb.sv  Ingress and scheduler bench against slot and job order
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module epd_front_tb;

  import epd_pkg::*;

  localparam int MAX_CYCLES   = 400000;
  localparam int IDLE_CLOSE   = 1024;
  localparam int IDLE_MARGIN  = 8;
  localparam int SETTLE       = 4;

  // ---------------------------------------------------------------------------
  // Clock, reset and watchdog
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic scan_en = 1'b0;
  int   cycle = 0;
  int   errors = 0;
  bit   verbose = 1'b0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= MAX_CYCLES - 1) begin
      $display("ERROR watchdog at cycle %0d", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Without strict_issue, a cycle with no job offered is accepted while the
  // next iteration 3 waits for an LLR store entry.
  bit strict_issue = 1'b0;

  initial begin
    verbose      = $test$plusargs("verbose");
    strict_issue = $test$plusargs("strict_issue");
  end

  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors > 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic         gram_tvalid = 1'b0;
  logic         gram_tready;
  logic [127:0] gram_tdata = '0;
  logic         gram_tlast = 1'b0;
  logic         gram_tuser = 1'b0;
  logic         cfg_valid = 1'b0;
  logic [15:0]  cfg_modulation = 16'h0;
  logic [7:0]   cfg_beta = 8'd64;

  logic         gram_we;
  logic         gram_wparity;
  logic [7:0]   gram_waddr;
  logic [63:0]  gram_wdata;
  logic         mf_we;
  logic         mf_wready = 1'b1;
  logic [6:0]   mf_waddr;
  logic [63:0]  mf_wdata;

  logic [7:0]   slot_free;
  logic         sc_valid;
  logic [2:0]   sc_slot;
  logic [15:0]  sc_tag;
  logic [31:0]  sc_n0;
  logic [15:0]  sc_modulation;
  logic [7:0]   sc_beta;

  logic         job_valid;
  logic         job_ready = 1'b0;
  logic         job_parity;
  logic [2:0]   job_slot;
  logic [1:0]   job_iter;
  logic [31:0]  job_n0;
  logic [15:0]  job_modulation;
  logic [7:0]   job_beta;
  logic         prior_done_valid = 1'b0;
  logic [2:0]   prior_done_slot = 3'd0;
  logic         prior_done_half = 1'b0;
  logic         reserve_valid;
  logic         reserve_ready = 1'b1;
  logic         reserve_spare = 1'b1;
  logic [2:0]   reserve_slot;
  logic [15:0]  reserve_tag;
  logic [15:0]  reserve_modulation;
  logic         slot_done_valid = 1'b0;
  logic [2:0]   slot_done_slot = 3'd0;

  epd_ingress u_ingress (.*);
  epd_scheduler u_scheduler (.*);

  // ---------------------------------------------------------------------------
  // Messages
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [15:0] tag;
    logic [31:0] n0;
    logic        first;
    logic        last;
    logic [31:0] gram [36];
    logic [63:0] y [8];
  } message_t;

  // Entry (row, column) of the full matrix as the Gram bank holds it
  function automatic logic [31:0] full_entry(input message_t m, input int row, input int column);
    int          i;
    int          k;
    int          index;
    logic [31:0] entry;
    logic [15:0] imaginary;
    i = (row <= column) ? row : column;
    k = (row <= column) ? column : row;
    index = 0;
    for (int r = 0; r < i; r++) begin
      index += 8 - r;
    end
    index += k - i;
    entry = m.gram[index];
    if (row == column) begin
      imaginary = 16'd0;
    end else if (row < column) begin
      imaginary = entry[31:16];
    end else if (entry[31:16] == 16'h8000) begin
      imaginary = 16'h7fff;
    end else begin
      imaginary = -entry[31:16];
    end
    return {imaginary, entry[15:0]};
  endfunction

  function automatic logic [31:0] floored(input logic [31:0] n0);
    return (n0 < 32'd2048) ? 32'd2048 : n0;
  endfunction

  function automatic message_t random_message(input int number);
    message_t m;
    m.tag   = 16'(number * 7 + 3);
    m.first = 1'b0;
    m.last  = 1'b0;
    case ($urandom_range(0, 3))
      0:       m.n0 = $urandom_range(0, 2047);
      default: m.n0 = $urandom;
    endcase
    for (int e = 0; e < 36; e++) begin
      m.gram[e] = $urandom;
      if ($urandom_range(0, 9) == 0) begin
        m.gram[e][31:16] = 16'h8000;
      end
    end
    for (int l = 0; l < 8; l++) begin
      m.y[l] = {$urandom, $urandom};
    end
    return m;
  endfunction

  function automatic logic [127:0] message_beat(input message_t m, input int index);
    logic [127:0] data;
    data = {$urandom, $urandom, $urandom, $urandom};
    if (index == 0) begin
      data[15:0]  = m.tag;
      data[16]    = m.last;
      data[17]    = m.first;
      data[63:32] = m.n0;
    end else if (index <= 9) begin
      for (int e = 0; e < 4; e++) begin
        data[32 * e +: 32] = m.gram[4 * (index - 1) + e];
      end
    end else begin
      data[63:0]   = m.y[2 * (index - 10)];
      data[127:64] = m.y[2 * (index - 10) + 1];
    end
    return data;
  endfunction

  // ---------------------------------------------------------------------------
  // Configuration source
  // ---------------------------------------------------------------------------

  bit cfg_wander = 1'b0;

  task automatic change_cfg();
    cfg_modulation = 16'($urandom);
    cfg_beta       = 8'($urandom);
  endtask

  // A new configuration arrives every 5 to 200 cycles while wander is on.
  initial begin
    forever begin
      repeat ($urandom_range(5, 200)) @(negedge clk);
      if (cfg_wander) begin
        change_cfg();
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Gram stream driver
  // ---------------------------------------------------------------------------

  localparam int GOOD          = 0;
  localparam int EARLY_LAST    = 1;
  localparam int MISSING_LAST  = 2;
  localparam int CUT_BY_HEADER = 3;

  int messages_sent = 0;
  int beat_gap_percent = 0;
  int stall_beat = -1;
  int stall_cycles = 0;

  // The beat stays valid after its transfer until the next beat or a pause.
  task automatic send_beat(input logic [127:0] data, input logic last, input logic user);
    gram_tvalid = 1'b1;
    gram_tdata  = data;
    gram_tlast  = last;
    gram_tuser  = user;
    while (!gram_tready) begin
      @(negedge clk);
    end
    @(negedge clk);
  endtask

  task automatic pause(input int cycles);
    gram_tvalid = 1'b0;
    gram_tlast  = 1'b0;
    gram_tuser  = 1'b0;
    repeat (cycles) @(negedge clk);
  endtask

  task automatic send_stray(input int count);
    for (int n = 0; n < count; n++) begin
      send_beat({$urandom, $urandom, $urandom, $urandom}, 1'($urandom_range(0, 1)), 1'b0);
    end
  endtask

  task automatic send_message(input int kind, input logic first, input logic last, input int cut_beat);
    message_t m;
    m = random_message(messages_sent);
    m.first = first;
    m.last  = last;
    messages_sent++;
    if (verbose) begin
      $display("%0d: message %0d kind %0d first %0d last %0d cut %0d", cycle, messages_sent - 1,
               kind, first, last, cut_beat);
    end
    for (int index = 0; index < 14; index++) begin
      if (index > 0 && $urandom_range(0, 99) < beat_gap_percent) begin
        pause($urandom_range(1, 6));
      end
      if (index == stall_beat) begin
        pause(stall_cycles);
        change_cfg();
      end
      if (kind == EARLY_LAST && index == cut_beat) begin
        send_beat(message_beat(m, index), 1'b1, index == 0);
        break;
      end
      if (kind == CUT_BY_HEADER && index == cut_beat) begin
        break;
      end
      send_beat(message_beat(m, index), (index == 13) && (kind != MISSING_LAST), index == 0);
    end
  endtask

  // Directed messages each see a new configuration, so that every frame
  // boundary shows in the sampled configuration.
  task automatic directed(input int kind, input logic first, input logic last, input int cut_beat);
    pause(40);
    change_cfg();
    send_message(kind, first, last, cut_beat);
  endtask

  // ---------------------------------------------------------------------------
  // Reference state
  // ---------------------------------------------------------------------------

  localparam int ACCEPT      = 0;
  localparam int CLOSE       = 1;
  localparam int MAYBE_CLOSE = 2;

  typedef struct {
    int       kind;
    message_t message;
    int       beat10_at;
    int       beat13_at;
  } token_t;

  typedef struct {
    message_t    message;
    logic [31:0] n0;
    logic [15:0] modulation;
    logic [7:0]  beta;
    int          event_at;
    int          iterations;
    int          prior_count [2];
    int          prior_at [2];
  } subcarrier_t;

  // Port parser
  token_t      tokens [$];
  message_t    parse_message;
  int          expected_beat = -1;
  int          parse_beat10_at = 0;
  int          last_beat_at = -1;
  int          port_accepted = 0;
  int          port_dropped = 0;

  // Frames as the subcarrier events resolve them
  logic        frame_open = 1'b0;
  logic        frame_maybe_closed = 1'b0;
  int          frame_count = 0;
  logic [23:0] frame_config = '0;
  int          frames_started = 0;
  int          ambiguous_closes = 0;

  // Slots and subcarriers
  subcarrier_t subcarriers [$];
  int          sc_count = 0;
  int          last_sc_at = -1000;
  logic        held [8];
  int          held_since [8];
  int          owner [8];
  int          issued [1:3];
  int          total_subcarriers = 0;
  int          total_jobs = 0;

  // Store contents
  logic [63:0] gram_memory [2][256];
  logic [63:0] mf_memory [128];

  // History for the configuration sampling window
  logic [23:0] config_history [MAX_CYCLES];
  bit          mf_ready_history [MAX_CYCLES];

  // ---------------------------------------------------------------------------
  // Array, damping and LLR unit
  // ---------------------------------------------------------------------------

  typedef struct {
    int         due;
    logic [2:0] slot;
    logic       half;
  } prior_event_t;

  typedef struct {
    logic [2:0] slot;
    int         done_due;
    int         done_at;
    int         drain_due;
  } llr_entry_t;

  prior_event_t prior_events [$];
  llr_entry_t   llr_entries [$];
  int           llr_reserved = 0;
  int           llr_stall_until = 0;
  int           last_drain = 0;
  int           lane_busy_until [LANES];
  int           lane_min = 184;
  int           lane_max = 260;
  bit           mf_read_at [MAX_CYCLES + 256];

  int           offer_start = 0;
  logic         offer_live = 1'b0;
  logic [4:0]   offer_key = '0;
  int           reserve_high_since = 0;

  // Statistics
  int           ready_low_on_held = 0;
  int           priority_choices = 0;
  int           reserve_blocked = 0;
  int           waits_for_order = 0;
  int           idle_behind_reservation = 0;

  // ---------------------------------------------------------------------------
  // Reference functions
  // ---------------------------------------------------------------------------

  task automatic clear_reference();
    tokens.delete();
    subcarriers.delete();
    prior_events.delete();
    llr_entries.delete();
    expected_beat      = -1;
    last_beat_at       = -1;
    port_accepted      = 0;
    frame_open         = 1'b0;
    frame_maybe_closed = 1'b0;
    frame_count        = 0;
    sc_count           = 0;
    llr_reserved       = 0;
    offer_live         = 1'b0;
    for (int s = 0; s < 8; s++) begin
      held[s]       = 1'b0;
      held_since[s] = 0;
      owner[s]      = -1;
    end
    for (int k = 1; k <= 3; k++) begin
      issued[k] = 0;
    end
    for (int l = 0; l < LANES; l++) begin
      lane_busy_until[l] = 0;
    end
  endtask

  function automatic int slot_of_write(input int address, input int words);
    return address / words;
  endfunction

  // A write goes to the slot of a message at the port that has no subcarrier event yet.
  task automatic check_write_slot(input string store, input int slot);
    logic allowed;
    allowed = 1'b0;
    for (int n = sc_count; n <= port_accepted && n < sc_count + 8; n++) begin
      if (n % 8 == slot) begin
        allowed = 1'b1;
      end
    end
    if (!allowed) begin
      fail($sformatf("%s write to slot %0d, expected slot %0d in turn", store, slot, sc_count % 8));
    end
    if (held[slot]) begin
      fail($sformatf("%s write to slot %0d, which holds subcarrier %0d", store, slot, owner[slot]));
    end
  endtask

  task automatic check_slot_words(input int slot, input message_t m, input string when);
    int parity;
    parity = slot % 2;
    for (int w = 0; w < 32; w++) begin
      logic [63:0] expected;
      expected = {full_entry(m, w / 4, 2 * (w % 4) + 1), full_entry(m, w / 4, 2 * (w % 4))};
      if (gram_memory[parity][32 * slot + w] !== expected) begin
        fail($sformatf("%s: bank %0d word %0d = %h, expected %h (tag %h)", when, parity, 32 * slot + w,
                       gram_memory[parity][32 * slot + w], expected, m.tag));
        return;
      end
    end
    for (int l = 0; l < 8; l++) begin
      if (mf_memory[64 * parity + 8 * slot + l] !== m.y[l]) begin
        fail($sformatf("%s: matched-filter word %0d = %h, expected %h (tag %h)", when,
                       64 * parity + 8 * slot + l, mf_memory[64 * parity + 8 * slot + l], m.y[l], m.tag));
        return;
      end
    end
  endtask

  // The frame's first subcarrier samples the configuration between the second
  // edge after its beat 13 and the third plus one edge for each cycle in which
  // a matched-filter write could have waited.
  function automatic logic sampled_in_window(input token_t t, input int seen_at, input logic [23:0] value);
    int stop;
    stop = t.beat13_at + 3;
    for (int at = t.beat10_at + 1; at <= stop && at <= seen_at; at++) begin
      if (!mf_ready_history[at]) begin
        stop++;
      end
    end
    if (stop > seen_at) begin
      stop = seen_at;
    end
    for (int at = t.beat13_at + 2; at <= stop; at++) begin
      if (config_history[at] == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic parse_beat(input int at);
    if (last_beat_at >= 0 && expected_beat < 0) begin
      token_t t;
      if (at - last_beat_at > IDLE_CLOSE + IDLE_MARGIN) begin
        t.kind = CLOSE;
        tokens.push_back(t);
      end else if (at - last_beat_at > IDLE_CLOSE - IDLE_MARGIN) begin
        t.kind = MAYBE_CLOSE;
        tokens.push_back(t);
      end
    end
    last_beat_at = at;

    if (gram_tuser) begin
      if (expected_beat >= 0) begin
        drop_message("header inside a message");
      end
      parse_message.tag   = gram_tdata[15:0];
      parse_message.last  = gram_tdata[16];
      parse_message.first = gram_tdata[17];
      parse_message.n0    = gram_tdata[63:32];
      expected_beat = 1;
      if (gram_tlast) begin
        drop_message("last on beat 0");
      end
    end else if (expected_beat >= 1) begin
      if (gram_tlast != (expected_beat == 13)) begin
        drop_message("misplaced last");
      end else begin
        if (expected_beat <= 9) begin
          for (int e = 0; e < 4; e++) begin
            parse_message.gram[4 * (expected_beat - 1) + e] = gram_tdata[32 * e +: 32];
          end
        end else begin
          if (expected_beat == 10) begin
            parse_beat10_at = at;
          end
          parse_message.y[2 * (expected_beat - 10)]     = gram_tdata[63:0];
          parse_message.y[2 * (expected_beat - 10) + 1] = gram_tdata[127:64];
        end
        if (expected_beat == 13) begin
          token_t t;
          t.kind      = ACCEPT;
          t.message   = parse_message;
          t.beat10_at = parse_beat10_at;
          t.beat13_at = at;
          tokens.push_back(t);
          port_accepted++;
          expected_beat = -1;
        end else begin
          expected_beat++;
        end
      end
    end
  endtask

  task automatic drop_message(input string why);
    token_t t;
    if (verbose) begin
      $display("%0d: reference drops tag %h (%s)", cycle, parse_message.tag, why);
    end
    t.kind = CLOSE;
    tokens.push_back(t);
    port_dropped++;
    expected_beat = -1;
  endtask

  // ---------------------------------------------------------------------------
  // Subcarrier events
  // ---------------------------------------------------------------------------

  task automatic take_subcarrier(input int at);
    token_t      t;
    subcarrier_t sc;
    logic [23:0] seen;
    logic        found;
    found = 1'b0;
    while (tokens.size() > 0 && !found) begin
      t = tokens.pop_front();
      if (t.kind == CLOSE) begin
        frame_open = 1'b0;
      end else if (t.kind == MAYBE_CLOSE) begin
        frame_maybe_closed = frame_open;
      end else begin
        found = 1'b1;
      end
    end
    if (!found) begin
      fail($sformatf("subcarrier event slot %0d tag %h without an accepted message", sc_slot, sc_tag));
      return;
    end

    if (sc_slot != 3'(sc_count % 8)) begin
      fail($sformatf("subcarrier %0d in slot %0d, expected slot %0d", sc_count, sc_slot, sc_count % 8));
    end
    if (held[sc_slot]) begin
      fail($sformatf("subcarrier %0d takes slot %0d, which holds subcarrier %0d", sc_count, sc_slot, owner[sc_slot]));
    end
    if (sc_tag != t.message.tag || sc_n0 != floored(t.message.n0)) begin
      fail($sformatf("subcarrier tag %h n0 %h, expected tag %h n0 %h", sc_tag, sc_n0, t.message.tag,
                     floored(t.message.n0)));
    end

    // Frame and configuration
    seen = {sc_modulation, sc_beta};
    if (t.message.first) begin
      frame_open = 1'b0;
    end
    if (frame_open && frame_maybe_closed) begin
      ambiguous_closes++;
      if (seen != frame_config) begin
        frame_open = 1'b0;
      end
    end
    frame_maybe_closed = 1'b0;
    if (!frame_open) begin
      if (!sampled_in_window(t, at, seen)) begin
        fail($sformatf("first subcarrier of a frame (tag %h) carries configuration %h, not one present at its acceptance (beat 13 at %0d)",
                       sc_tag, seen, t.beat13_at));
      end
      frame_open   = 1'b1;
      frame_count  = 0;
      frame_config = seen;
      frames_started++;
    end else if (seen != frame_config) begin
      fail($sformatf("subcarrier tag %h carries configuration %h, its frame's is %h", sc_tag, seen, frame_config));
    end
    frame_count++;
    if (t.message.last || frame_count == 8) begin
      frame_open = 1'b0;
    end

    check_slot_words(int'(sc_slot), t.message, "subcarrier event");

    sc.message     = t.message;
    sc.n0          = floored(t.message.n0);
    sc.modulation  = sc_modulation;
    sc.beta        = sc_beta;
    sc.event_at    = at;
    sc.iterations  = 0;
    sc.prior_count = '{0, 0};
    sc.prior_at    = '{0, 0};
    subcarriers.push_back(sc);
    held[sc_slot]       = 1'b1;
    held_since[sc_slot] = at;
    owner[sc_slot]      = sc_count;
    sc_count++;
    total_subcarriers++;
    last_sc_at = at;
    if (verbose) begin
      $display("%0d: subcarrier %0d slot %0d tag %h config %h frame %0d count %0d", at, sc_count - 1,
               sc_slot, sc_tag, seen, frames_started, frame_count);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Jobs
  // ---------------------------------------------------------------------------

  // Edge from which a job of the iteration's next subcarrier has its inputs
  function automatic int ready_since(input int iteration);
    int n;
    int since;
    n = issued[iteration];
    if (n >= subcarriers.size()) begin
      return MAX_CYCLES;
    end
    if (subcarriers[n].iterations != iteration - 1) begin
      return MAX_CYCLES;
    end
    if (iteration == 1) begin
      return subcarriers[n].event_at + 1;
    end
    if (subcarriers[n].prior_count[iteration - 2] != 8) begin
      return MAX_CYCLES;
    end
    since = subcarriers[n].prior_at[iteration - 2] + 1;
    if (iteration == 3) begin
      if (!reserve_ready) begin
        return MAX_CYCLES;
      end
      if (reserve_high_since > since) begin
        since = reserve_high_since;
      end
    end
    return since;
  endfunction

  task automatic take_job(input int at);
    int           n;
    int           k;
    int           lane;
    prior_event_t p;
    llr_entry_t   entry;

    k = int'(job_iter);
    if (k < 1 || k > 3) begin
      fail($sformatf("job with iteration %0d", k));
      return;
    end
    if (!held[job_slot]) begin
      fail($sformatf("job it%0d for slot %0d, which holds no subcarrier", k, job_slot));
      return;
    end
    n = owner[job_slot];
    if (verbose) begin
      $display("%0d: job slot %0d it%0d subcarrier %0d", at, job_slot, k, n);
    end

    // Order and inputs
    if (n != issued[k]) begin
      fail($sformatf("job it%0d for subcarrier %0d in slot %0d, expected subcarrier %0d in arrival order",
                     k, n, job_slot, issued[k]));
    end
    if (subcarriers[n].iterations != k - 1) begin
      fail($sformatf("job it%0d for subcarrier %0d after iteration %0d", k, n, subcarriers[n].iterations));
    end
    if (k >= 2 && subcarriers[n].prior_count[k - 2] != 8) begin
      fail($sformatf("job it%0d for slot %0d after %0d prior words of half %0d", k, job_slot,
                     subcarriers[n].prior_count[k - 2], k - 2));
    end
    if (k == 3 && !reserve_ready) begin
      fail($sformatf("iteration-3 job for slot %0d while reserve_ready is low", job_slot));
    end

    // Oldest iteration first
    for (int higher = k + 1; higher <= 3; higher++) begin
      if (ready_since(higher) <= offer_start - SETTLE) begin
        fail($sformatf("job it%0d for slot %0d offered at %0d while it%0d of subcarrier %0d was ready from %0d",
                       k, job_slot, offer_start, higher, issued[higher], ready_since(higher)));
      end
    end
    for (int lower = 1; lower < k; lower++) begin
      if (ready_since(lower) <= at) begin
        priority_choices++;
      end
    end

    // Fields
    if (job_parity != job_slot[0] || job_n0 != subcarriers[n].n0
        || job_modulation != subcarriers[n].modulation || job_beta != subcarriers[n].beta) begin
      fail($sformatf("job slot %0d parity %0d n0 %h modulation %h beta %h, expected parity %0d n0 %h modulation %h beta %h",
                     job_slot, job_parity, job_n0, job_modulation, job_beta, job_slot[0], subcarriers[n].n0,
                     subcarriers[n].modulation, subcarriers[n].beta));
    end
    if (k == 3) begin
      if (!reserve_valid || reserve_slot != job_slot || reserve_tag != subcarriers[n].message.tag
          || reserve_modulation != subcarriers[n].modulation) begin
        fail($sformatf("reservation valid %0d slot %0d tag %h modulation %h for slot %0d tag %h modulation %h",
                       reserve_valid, reserve_slot, reserve_tag, reserve_modulation, job_slot,
                       subcarriers[n].message.tag, subcarriers[n].modulation));
      end
    end
    check_slot_words(int'(job_slot), subcarriers[n].message, $sformatf("job it%0d", k));

    subcarriers[n].iterations = k;
    issued[k]++;
    total_jobs++;

    // Array lane and its matched-filter reads
    lane = 0;
    for (int l = 1; l < LANES; l++) begin
      if (lane_busy_until[l] < lane_busy_until[lane]) begin
        lane = l;
      end
    end
    lane_busy_until[lane] = at + $urandom_range(lane_min, lane_max);
    for (int r = 0; r < 8; r++) begin
      mf_read_at[at + $urandom_range(5, 120)] = 1'b1;
    end

    // Damping writes the priors of iterations 1 and 2, and iteration 3 ends in the LLR store.
    if (k < 3) begin
      for (int l = 0; l < 8; l++) begin
        p.due  = at + $urandom_range(30, 400);
        p.slot = job_slot;
        p.half = 1'(k - 1);
        prior_events.push_back(p);
      end
    end else begin
      llr_reserved++;
      entry.slot      = job_slot;
      entry.done_due  = at + $urandom_range(40, 400);
      entry.done_at   = -1;
      entry.drain_due = 0;
      llr_entries.push_back(entry);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Monitor and stand-ins
  // ---------------------------------------------------------------------------

  initial begin
    clear_reference();
  end

  always @(posedge clk) begin
    int at;
    int idle_ready;
    at = cycle;
    if (reset) begin
      clear_reference();
      job_ready        <= 1'b0;
      prior_done_valid <= 1'b0;
      slot_done_valid  <= 1'b0;
      reserve_ready    <= 1'b1;
      reserve_spare    <= 1'b1;
      mf_wready        <= 1'b1;
    end else begin
      config_history[at]   = {cfg_modulation, cfg_beta};
      mf_ready_history[at] = mf_wready;
      if (!reserve_ready) begin
        reserve_high_since = MAX_CYCLES;
      end else if (reserve_high_since == MAX_CYCLES) begin
        reserve_high_since = at;
      end

      // Store writes
      if (gram_we) begin
        if (gram_wparity != 1'(slot_of_write(int'(gram_waddr), 32) % 2)) begin
          fail($sformatf("Gram write to address %0d of bank %0d, not its slot's parity", gram_waddr, gram_wparity));
        end
        check_write_slot("Gram", slot_of_write(int'(gram_waddr), 32));
        gram_memory[gram_wparity][gram_waddr] = gram_wdata;
      end
      if (mf_we && mf_wready) begin
        if (mf_waddr[6] != mf_waddr[3]) begin
          fail($sformatf("matched-filter write to address %0d, not in its slot's half", mf_waddr));
        end
        check_write_slot("matched-filter", slot_of_write(int'(mf_waddr[5:0]), 8));
        mf_memory[mf_waddr] = mf_wdata;
      end

      // Gram port
      if (cfg_valid && sc_count == port_accepted && at - last_sc_at >= SETTLE
          && held[sc_count % 8] && at - held_since[sc_count % 8] >= SETTLE) begin
        if (gram_tvalid && gram_tready) begin
          fail($sformatf("beat taken while slot %0d, the next one, holds subcarrier %0d", sc_count % 8,
                         owner[sc_count % 8]));
        end
        if (gram_tvalid && !gram_tready) begin
          ready_low_on_held++;
        end
      end
      if (gram_tvalid && gram_tready) begin
        parse_beat(at);
      end

      // Ingress to scheduler
      if (sc_valid) begin
        take_subcarrier(at);
      end
      for (int s = 0; s < 8; s++) begin
        if (held[s] && at - held_since[s] >= 2 && slot_free[s]) begin
          fail($sformatf("slot_free[%0d] high while the slot holds subcarrier %0d", s, owner[s]));
        end
      end

      // Scheduler to array
      if (job_valid) begin
        if (!offer_live || offer_key != {job_slot, job_iter}) begin
          offer_start = at;
        end
        offer_live = 1'b1;
        offer_key  = {job_slot, job_iter};
        if (job_iter == 2'd3 && !reserve_ready) begin
          fail($sformatf("iteration-3 job for slot %0d offered while reserve_ready is low", job_slot));
        end
      end else begin
        offer_live = 1'b0;
        idle_ready = 0;
        for (int k = 1; k <= 3; k++) begin
          if (idle_ready == 0 && ready_since(k) <= at - SETTLE) begin
            idle_ready = k;
          end
        end
        if (idle_ready != 0) begin
          if (!strict_issue && !reserve_ready && issued[3] < subcarriers.size()
              && subcarriers[issued[3]].iterations == 2 && subcarriers[issued[3]].prior_count[1] == 8) begin
            idle_behind_reservation++;
          end else begin
            fail($sformatf("no job offered while it%0d of subcarrier %0d is ready from %0d", idle_ready,
                           issued[idle_ready], ready_since(idle_ready)));
          end
        end
      end
      if (job_valid && job_ready) begin
        take_job(at);
        offer_live = 1'b0;
      end else if (reserve_valid) begin
        fail("reservation without an iteration-3 job");
      end
      if (!reserve_ready && ready_since(3) == MAX_CYCLES && issued[3] < subcarriers.size()
          && subcarriers[issued[3]].iterations == 2 && subcarriers[issued[3]].prior_count[1] == 8) begin
        reserve_blocked++;
      end
      if (issued[2] < subcarriers.size() && subcarriers[issued[2]].prior_count[0] < 8) begin
        for (int n = issued[2] + 1; n < subcarriers.size(); n++) begin
          if (subcarriers[n].prior_count[0] == 8) begin
            waits_for_order++;
            break;
          end
        end
      end

      // Damping
      if (prior_done_valid) begin
        int n;
        n = owner[prior_done_slot];
        if (n < 0 || !held[prior_done_slot]) begin
          fail($sformatf("bench sent a prior word for empty slot %0d", prior_done_slot));
        end else begin
          subcarriers[n].prior_count[prior_done_half]++;
          if (subcarriers[n].prior_count[prior_done_half] == 8) begin
            subcarriers[n].prior_at[prior_done_half] = at;
          end
        end
      end

      // LLR unit
      if (slot_done_valid) begin
        int n;
        n = owner[slot_done_slot];
        if (n < 0 || !held[slot_done_slot] || subcarriers[n].iterations != 3) begin
          fail($sformatf("bench freed slot %0d before its iteration 3", slot_done_slot));
        end
        held[slot_done_slot] = 1'b0;
        foreach (llr_entries[i]) begin
          if (llr_entries[i].slot == slot_done_slot && llr_entries[i].done_at < 0) begin
            llr_entries[i].done_at   = at;
            llr_entries[i].drain_due = at + $urandom_range(8, 40);
            break;
          end
        end
      end
      if (llr_entries.size() > 0 && llr_entries[0].done_at >= 0 && llr_entries[0].drain_due <= at
          && at >= llr_stall_until && at >= last_drain + 8) begin
        void'(llr_entries.pop_front());
        llr_reserved--;
        last_drain = at;
      end

      // Stand-in outputs for the next edge
      begin
        int best;
        int free_lanes;
        best = -1;
        foreach (prior_events[i]) begin
          if (prior_events[i].due <= at + 1 && (best < 0 || prior_events[i].due < prior_events[best].due)) begin
            best = i;
          end
        end
        if (best >= 0) begin
          prior_done_valid <= 1'b1;
          prior_done_slot  <= prior_events[best].slot;
          prior_done_half  <= prior_events[best].half;
          prior_events.delete(best);
        end else begin
          prior_done_valid <= 1'b0;
        end

        best = -1;
        foreach (llr_entries[i]) begin
          if (llr_entries[i].done_at < 0 && llr_entries[i].done_due <= at + 1
              && (best < 0 || llr_entries[i].done_due < llr_entries[best].done_due)) begin
            best = i;
          end
        end
        if (best >= 0) begin
          slot_done_valid <= 1'b1;
          slot_done_slot  <= llr_entries[best].slot;
          llr_entries[best].done_due = MAX_CYCLES;
        end else begin
          slot_done_valid <= 1'b0;
        end

        free_lanes = 0;
        for (int l = 0; l < LANES; l++) begin
          if (lane_busy_until[l] <= at + 1) begin
            free_lanes++;
          end
        end
        job_ready     <= free_lanes > 0 && $urandom_range(0, 3) != 0;
        reserve_ready <= llr_reserved < 32;
        reserve_spare <= llr_reserved < 31;
        mf_wready     <= !mf_read_at[at + 1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Interface checks
  // ---------------------------------------------------------------------------

  always @(negedge clk) begin
    if (reset && gram_tready) begin
      fail("gram_tready high in reset");
    end
    if (!reset && !cfg_valid && gram_tready) begin
      fail("gram_tready high before the first configuration");
    end
  end

  // ---------------------------------------------------------------------------
  // Scenario
  // ---------------------------------------------------------------------------

  task automatic drain(input int limit);
    while ((issued[3] < sc_count || llr_entries.size() > 0 || port_accepted > sc_count) && cycle < limit) begin
      @(negedge clk);
    end
    repeat (200) @(negedge clk);
    if (issued[1] != sc_count || issued[2] != sc_count || issued[3] != sc_count) begin
      fail($sformatf("jobs issued %0d/%0d/%0d for %0d subcarriers", issued[1], issued[2], issued[3], sc_count));
    end
    if (port_accepted != sc_count) begin
      fail($sformatf("%0d messages accepted at the port, %0d subcarrier events", port_accepted, sc_count));
    end
    for (int s = 0; s < 8; s++) begin
      if (held[s]) begin
        fail($sformatf("slot %0d still held after the drain", s));
      end
    end
  endtask

  initial begin
    int kind;
    int gap;

    repeat (10) @(negedge clk);
    reset = 1'b0;

    // No transfer before the configuration
    gram_tvalid = 1'b1;
    gram_tdata  = '0;
    gram_tuser  = 1'b0;
    repeat (100) @(negedge clk);
    gram_tvalid = 1'b0;
    cfg_valid   = 1'b1;
    repeat (10) @(negedge clk);

    // Stray beats before the first header
    send_stray(2);
    pause(5);

    // A frame of eight, then the ninth in a frame closed by last-of-burst
    for (int n = 0; n < 8; n++) begin
      directed(GOOD, 1'b0, 1'b0, 0);
    end
    directed(GOOD, 1'b0, 1'b0, 0);
    directed(GOOD, 1'b0, 1'b0, 0);
    directed(GOOD, 1'b0, 1'b1, 0);

    // First-of-burst closes the open frame before its subcarrier
    directed(GOOD, 1'b0, 1'b0, 0);
    directed(GOOD, 1'b1, 1'b0, 0);
    directed(GOOD, 1'b0, 1'b0, 0);
    directed(GOOD, 1'b1, 1'b0, 0);
    directed(GOOD, 1'b1, 1'b1, 0);
    directed(GOOD, 1'b1, 1'b0, 0);

    // Each dropped message closes the open frame
    directed(EARLY_LAST, 1'b0, 1'b0, 5);
    directed(GOOD, 1'b0, 1'b0, 0);
    directed(GOOD, 1'b0, 1'b0, 0);
    directed(MISSING_LAST, 1'b0, 1'b0, 0);
    directed(GOOD, 1'b0, 1'b0, 0);
    directed(EARLY_LAST, 1'b0, 1'b0, 0);
    directed(GOOD, 1'b0, 1'b0, 0);
    directed(CUT_BY_HEADER, 1'b0, 1'b0, 7);
    directed(GOOD, 1'b0, 1'b0, 0);
    directed(CUT_BY_HEADER, 1'b0, 1'b0, 1);
    directed(GOOD, 1'b0, 1'b0, 0);
    directed(CUT_BY_HEADER, 1'b0, 1'b0, 13);
    directed(GOOD, 1'b0, 1'b0, 0);
    directed(EARLY_LAST, 1'b0, 1'b0, 12);
    directed(GOOD, 1'b0, 1'b1, 0);
    directed(EARLY_LAST, 1'b0, 1'b0, 3);
    directed(GOOD, 1'b0, 1'b0, 0);

    // Stray beats between subcarriers drop no message
    directed(GOOD, 1'b0, 1'b0, 0);
    pause(10);
    send_stray(3);
    directed(GOOD, 1'b0, 1'b1, 0);

    // Idle gaps below and above the time-out
    directed(GOOD, 1'b0, 1'b0, 0);
    pause(900);
    directed(GOOD, 1'b0, 1'b0, 0);
    pause(1100);
    directed(GOOD, 1'b0, 1'b0, 0);
    directed(GOOD, 1'b0, 1'b1, 0);

    // A configuration that arrives during a frame's first message is the frame's
    stall_beat   = 7;
    stall_cycles = 1;
    directed(GOOD, 1'b1, 1'b0, 0);
    stall_beat   = -1;
    directed(GOOD, 1'b0, 1'b1, 0);

    // A message held past the time-out stays in its frame
    directed(GOOD, 1'b0, 1'b0, 0);
    stall_beat   = 7;
    stall_cycles = 1500;
    directed(GOOD, 1'b0, 1'b0, 0);
    stall_beat   = -1;
    directed(GOOD, 1'b0, 1'b1, 0);
    pause(1);
    drain(cycle + 20000);

    // Random traffic, with the LLR store held full at first
    cfg_wander       = 1'b1;
    beat_gap_percent = 5;
    llr_stall_until  = cycle + 20000;
    for (int n = 0; n < 200; n++) begin
      if (n % 50 == 0) begin
        lane_min = (n % 100 == 0) ? 20 : 184;
        lane_max = (n % 100 == 0) ? 80 : 260;
      end
      kind = $urandom_range(0, 29);
      if (kind == 0) begin
        send_message(EARLY_LAST, 1'b0, 1'b0, $urandom_range(0, 12));
      end else if (kind == 1) begin
        send_message(MISSING_LAST, 1'b0, 1'b0, 0);
      end else if (kind == 2) begin
        send_message(CUT_BY_HEADER, 1'b0, 1'b0, $urandom_range(1, 13));
      end else if (kind == 3) begin
        send_stray($urandom_range(1, 3));
      end else begin
        send_message(GOOD, 1'($urandom_range(0, 9) == 0), 1'($urandom_range(0, 9) == 0), 0);
      end
      gap = $urandom_range(0, 99);
      if (gap < 3) begin
        pause($urandom_range(IDLE_CLOSE + 2 * IDLE_MARGIN, 1500));
      end else if (gap < 6) begin
        pause($urandom_range(200, IDLE_CLOSE - 2 * IDLE_MARGIN));
      end else if (gap < 30) begin
        pause($urandom_range(1, 30));
      end
    end
    send_message(GOOD, 1'b0, 1'b0, 0);

    // Back-to-back messages with gram_tvalid held high
    beat_gap_percent = 0;
    lane_min = 184;
    lane_max = 260;
    for (int n = 0; n < 40; n++) begin
      send_message(GOOD, 1'($urandom_range(0, 7) == 0), 1'($urandom_range(0, 7) == 0), 0);
    end
    pause(1);
    drain(MAX_CYCLES - 60000);

    // Reset in mid-traffic
    fork
      send_message(GOOD, 1'b0, 1'b0, 0);
    join_none
    repeat (20) @(negedge clk);
    reset = 1'b1;
    @(negedge clk);
    if (gram_tready) begin
      fail("gram_tready high in the first cycle of reset");
    end
    repeat (5) @(negedge clk);
    disable fork;
    pause(1);
    repeat (30) @(negedge clk);
    reset = 1'b0;

    // Traffic after the reset starts again from slot 0
    for (int n = 0; n < 12; n++) begin
      send_message(GOOD, 1'b0, 1'($urandom_range(0, 3) == 0), 0);
    end
    pause(1);
    drain(MAX_CYCLES - 5000);

    $display("cycles %0d, messages %0d, subcarriers %0d, dropped %0d, frames %0d, jobs %0d", cycle, messages_sent,
             total_subcarriers, port_dropped, frames_started, total_jobs);
    $display("ready low on a held slot %0d, later iteration chosen over a ready earlier one %0d, iteration 3 held by reservations %0d, iteration 2 held by arrival order %0d, ambiguous time-outs %0d",
             ready_low_on_held, priority_choices, reserve_blocked, waits_for_order, ambiguous_closes);
    $display("cycles with no job offered while iteration 3 waits for an LLR entry and another job is ready %0d",
             idle_behind_reservation);
    if (ready_low_on_held == 0) begin
      fail("the LLR stall never reached gram_tready");
    end
    if (priority_choices == 0) begin
      fail("no job was chosen over a ready job of an earlier iteration");
    end
    if (reserve_blocked == 0) begin
      fail("reserve_ready never held back a ready iteration 3");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
