// ---------------------------------------------------------------------------
// epd_front_tb.sv  Ingress and scheduler bench against frame and job order
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module epd_front_tb;

  // ---------------------------------------------------------------------------
  // Clock, reset and watchdog
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic scan_en = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > 400000) begin
      $display("BENCH FAIL watchdog at cycle %0d", cycle);
      $finish;
    end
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

  logic [1:0]   bank_free;
  logic         sc_valid;
  logic         sc_parity;
  logic [2:0]   sc_slot;
  logic [15:0]  sc_tag;
  logic [31:0]  sc_n0;
  logic         frame_start_valid;
  logic         frame_start_parity;
  logic [15:0]  frame_start_modulation;
  logic [7:0]   frame_start_beta;
  logic         frame_close_valid;
  logic         frame_close_parity;
  logic [3:0]   frame_close_count;

  logic         job_valid;
  logic         job_ready = 1'b0;
  logic         job_parity;
  logic [2:0]   job_slot;
  logic [1:0]   job_iter;
  logic [31:0]  job_n0;
  logic [15:0]  job_modulation;
  logic [7:0]   job_beta;
  logic         load_done_valid = 1'b0;
  logic         load_done_parity = 1'b0;
  logic         prior_done_valid = 1'b0;
  logic [2:0]   prior_done_slot = 3'd0;
  logic         prior_done_half = 1'b0;
  logic         reserve_valid;
  logic         reserve_ready;
  logic [2:0]   reserve_slot;
  logic [15:0]  reserve_tag;
  logic [15:0]  reserve_modulation;
  logic         slot_done_valid = 1'b0;
  logic [2:0]   slot_done_slot = 3'd0;

  epd_ingress u_ingress (.*);
  epd_scheduler u_scheduler (.*);

  // ---------------------------------------------------------------------------
  // Messages and the framing reference
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [15:0] tag;
    logic [31:0] n0;
    logic [31:0] gram [36];
    logic [63:0] y [8];
  } message_t;

  typedef struct {
    int          count;
    message_t    member [8];
    logic [15:0] modulation;
    logic [7:0]  beta;
  } frame_t;

  frame_t   frames [$];
  frame_t   open_frame;
  int       open_count = 0;
  int       frames_closed = 0;
  int       messages_sent = 0;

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

  function automatic message_t random_message(input int number);
    message_t m;
    m.tag = 16'(number * 7 + 3);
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

  task automatic close_frame();
    if (verbose) begin
      $display("%0d: reference close, count %0d", cycle, open_count);
    end
    if (open_count > 0) begin
      open_frame.count = open_count;
      frames.push_back(open_frame);
      open_count = 0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Gram stream driver
  // ---------------------------------------------------------------------------

  task automatic send_beat(input logic [127:0] data, input logic last, input logic user);
    gram_tvalid = 1'b1;
    gram_tdata  = data;
    gram_tlast  = last;
    gram_tuser  = user;
    while (!gram_tready) begin
      @(negedge clk);
    end
    @(negedge clk);
    gram_tvalid = 1'b0;
  endtask

  function automatic logic [127:0] message_beat(input message_t m, input int index,
                                                 input logic first, input logic last);
    logic [127:0] data;
    data = {$urandom, $urandom, $urandom, $urandom};
    if (index == 0) begin
      data[15:0]  = m.tag;
      data[16]    = last;
      data[17]    = first;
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

  // Kinds of message
  localparam int GOOD          = 0;
  localparam int EARLY_LAST    = 1;
  localparam int MISSING_LAST  = 2;
  localparam int CUT_BY_HEADER = 3;

  task automatic send_message(input int kind, input logic first, input logic last, input int cut_beat);
    message_t m;
    m = random_message(messages_sent);
    messages_sent++;
    if (verbose) begin
      $display("%0d: message %0d kind %0d first %0d last %0d cut %0d", cycle, messages_sent - 1, kind, first, last, cut_beat);
    end

    // A frame's first message waits for the ingress to be idle and takes a new configuration.
    if (kind == GOOD && (open_count == 0 || first)) begin
      repeat (80) @(negedge clk);
      cfg_modulation = 16'($urandom);
      cfg_beta       = 8'($urandom);
      if (first) begin
        close_frame();
      end
    end

    for (int index = 0; index < 14; index++) begin
      if (kind == EARLY_LAST && index == cut_beat) begin
        send_beat(message_beat(m, index, first, last), 1'b1, index == 0);
        break;
      end
      if (kind == CUT_BY_HEADER && index == cut_beat) begin
        break;
      end
      send_beat(message_beat(m, index, first, last), (index == 13) && (kind != MISSING_LAST), index == 0);
    end

    if (kind != GOOD) begin
      close_frame();
    end else begin
      if (open_count == 0) begin
        open_frame.modulation = cfg_modulation;
        open_frame.beta       = cfg_beta;
      end
      if (m.n0 < 32'd2048) begin
        m.n0 = 32'd2048;
      end
      open_frame.member[open_count] = m;
      open_count++;
      if (last || open_count == 8) begin
        close_frame();
      end
    end
  endtask

  // The reference closes ahead of the ingress's time-out at 1,024 idle cycles.
  task automatic idle_gap(input int cycles);
    if (cycles > 1100) begin
      repeat (1000) @(negedge clk);
      close_frame();
      repeat (cycles - 1000) @(negedge clk);
    end else begin
      repeat (cycles) @(negedge clk);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Bank and matched-filter contents
  // ---------------------------------------------------------------------------

  logic [63:0] gram_memory [2][256];
  logic [63:0] mf_memory [128];
  int          bank_loads_left [2] = '{0, 0};
  int          bank_frame [2] = '{0, 0};
  int          bank_loads_done [2] = '{0, 0};

  always @(posedge clk) begin
    if (!reset && gram_we) begin
      gram_memory[gram_wparity][gram_waddr] <= gram_wdata;
      if (bank_loads_left[gram_wparity] > 0) begin
        fail($sformatf("ingress writes bank %0d while jobs read it", gram_wparity));
      end
    end
    if (!reset && mf_we && mf_wready) begin
      mf_memory[mf_waddr] <= mf_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Array, damping and LLR stand-ins
  // ---------------------------------------------------------------------------

  typedef struct {
    int   due;
    logic parity;
    logic [2:0] slot;
    logic half;
  } event_t;

  event_t load_events [$];
  event_t prior_events [$];
  event_t slot_events [$];
  int     llr_drain_times [$];
  int     llr_reserved = 0;
  int     llr_stall_until = 0;

  int     job_frame = 0;
  int     job_iteration = 1;
  int     job_position = 0;
  int     jobs_seen = 0;

  assign reserve_ready = llr_reserved < 32;

  function automatic int earliest(ref event_t queue [$]);
    int best;
    best = -1;
    for (int i = 0; i < queue.size(); i++) begin
      if (queue[i].due <= cycle && (best < 0 || queue[i].due < queue[best].due)) begin
        best = i;
      end
    end
    return best;
  endfunction

  task automatic check_job();
    frame_t   f;
    message_t m;
    if (job_frame < frames.size() && job_position == frames[job_frame].count) begin
      job_position = 0;
      job_iteration++;
      if (job_iteration == 4) begin
        job_iteration = 1;
        job_frame++;
      end
    end
    if (job_frame < frames.size()) begin
      f = frames[job_frame];
    end else begin
      fail($sformatf("job p%0d s%0d it%0d issued for a frame that has not closed (frame %0d of %0d, it%0d position %0d)", job_parity, job_slot, job_iter, job_frame, frames.size(), job_iteration, job_position));
      return;
    end
    m = f.member[job_position];
    if (job_parity != 1'(job_frame % 2) || job_slot != 3'(job_position) || job_iter != 2'(job_iteration)) begin
      fail($sformatf("job p%0d s%0d it%0d, expected p%0d s%0d it%0d", job_parity, job_slot, job_iter,
                     job_frame % 2, job_position, job_iteration));
    end
    if (job_n0 != m.n0 || job_modulation != f.modulation || job_beta != f.beta) begin
      fail($sformatf("job fields n0 %h/%h modulation %h/%h beta %h/%h", job_n0, m.n0,
                     job_modulation, f.modulation, job_beta, f.beta));
    end
    if (job_iter == 2'd3 && reserve_tag != m.tag) begin
      fail($sformatf("reserve tag %h, expected %h", reserve_tag, m.tag));
    end
    if (job_iteration == 1) begin
      for (int w = 0; w < 32; w++) begin
        logic [63:0] expected;
        expected = {full_entry(m, w / 4, 2 * (w % 4) + 1), full_entry(m, w / 4, 2 * (w % 4))};
        if (gram_memory[job_parity][32 * job_slot + w] !== expected) begin
          fail($sformatf("bank %0d word %0d = %h, expected %h", job_parity, 32 * job_slot + w,
                         gram_memory[job_parity][32 * job_slot + w], expected));
        end
      end
      for (int l = 0; l < 8; l++) begin
        if (mf_memory[64 * job_parity + 8 * job_slot + l] !== m.y[l]) begin
          fail($sformatf("matched filter word %0d wrong", 64 * job_parity + 8 * job_slot + l));
        end
      end
      if (job_position == 0) begin
        bank_loads_left[job_parity] = 1;
        bank_frame[job_parity] = job_frame;
      end
    end
    jobs_seen++;
    job_position++;
  endtask

  always @(posedge clk) begin
    event_t e;
    int     i;
    if (reset) begin
      job_ready        <= 1'b0;
      load_done_valid  <= 1'b0;
      prior_done_valid <= 1'b0;
      slot_done_valid  <= 1'b0;
    end else begin
      if (job_valid && job_ready) begin
        check_job();
        e.parity = job_parity;
        e.slot   = job_slot;
        e.half   = job_iter == 2'd2;
        e.due    = cycle + $urandom_range(10, 60);
        load_events.push_back(e);
        if (job_iter != 2'd3) begin
          for (int l = 0; l < 8; l++) begin
            e.due = cycle + $urandom_range(80, 300);
            prior_events.push_back(e);
          end
        end else begin
          e.due = cycle + $urandom_range(100, 400);
          slot_events.push_back(e);
        end
      end
      if (reserve_valid) begin
        if (!(job_valid && job_ready && job_iter == 2'd3)) begin
          fail("reserve without an iteration-3 job");
        end
        llr_reserved++;
        llr_drain_times.push_back(cycle + $urandom_range(400, 700));
      end
      job_ready <= $urandom_range(0, 3) != 0;

      load_done_valid <= 1'b0;
      i = earliest(load_events);
      if (i >= 0) begin
        load_done_valid  <= 1'b1;
        load_done_parity <= load_events[i].parity;
        bank_loads_done[load_events[i].parity]++;
        if (bank_frame[load_events[i].parity] < frames.size()
            && bank_loads_done[load_events[i].parity] == 3 * frames[bank_frame[load_events[i].parity]].count) begin
          bank_loads_left[load_events[i].parity] = 0;
          bank_loads_done[load_events[i].parity] = 0;
        end
        load_events.delete(i);
      end

      prior_done_valid <= 1'b0;
      i = earliest(prior_events);
      if (i >= 0) begin
        prior_done_valid <= 1'b1;
        prior_done_slot  <= prior_events[i].slot;
        prior_done_half  <= prior_events[i].half;
        prior_events.delete(i);
      end

      slot_done_valid <= 1'b0;
      i = earliest(slot_events);
      if (i >= 0) begin
        slot_done_valid <= 1'b1;
        slot_done_slot  <= slot_events[i].slot;
        slot_events.delete(i);
      end

      if (llr_drain_times.size() > 0 && llr_drain_times[0] <= cycle && cycle >= llr_stall_until) begin
        void'(llr_drain_times.pop_front());
        llr_reserved--;
      end

      mf_wready <= $urandom_range(0, 2) != 0;
    end
  end

  // Trace
  bit verbose = 1'b0;

  initial begin
    verbose = $test$plusargs("verbose");
  end

  always @(posedge clk) begin
    if (verbose && !reset) begin
      if (frame_start_valid) begin
        $display("%0d: frame start p%0d", cycle, frame_start_parity);
      end
      if (frame_close_valid) begin
        $display("%0d: frame close p%0d count %0d (reference frames %0d)", cycle, frame_close_parity,
                 frame_close_count, frames.size());
      end
      if (sc_valid) begin
        $display("%0d: subcarrier p%0d s%0d tag %h", cycle, sc_parity, sc_slot, sc_tag);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Interface checks
  // ---------------------------------------------------------------------------

  int ready_seen_low_on_bank = 0;

  always @(negedge clk) begin
    if (reset && gram_tready) begin
      fail("gram_tready high in reset");
    end
    if (!reset && !cfg_valid && gram_tready) begin
      fail("gram_tready high before the first configuration");
    end
    if (!reset && cfg_valid && !gram_tready && bank_free == 2'b00) begin
      ready_seen_low_on_bank++;
    end
  end

  // ---------------------------------------------------------------------------
  // Scenario
  // ---------------------------------------------------------------------------

  initial begin
    int expected_jobs;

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
    send_beat('1, 1'b0, 1'b0);
    send_beat('1, 1'b1, 1'b0);

    // A full frame of eight
    for (int n = 0; n < 8; n++) begin
      send_message(GOOD, 1'b0, 1'b0, 0);
    end

    // Last-of-burst closes a frame of three
    send_message(GOOD, 1'b0, 1'b0, 0);
    send_message(GOOD, 1'b0, 1'b0, 0);
    send_message(GOOD, 1'b0, 1'b1, 0);

    // First-of-burst closes the open frame before the new message
    send_message(GOOD, 1'b1, 1'b0, 0);
    send_message(GOOD, 1'b0, 1'b0, 0);
    send_message(GOOD, 1'b1, 1'b0, 0);
    send_message(GOOD, 1'b0, 1'b0, 0);

    // Framing errors each close the open frame
    send_message(EARLY_LAST, 1'b0, 1'b0, 5);
    send_message(GOOD, 1'b0, 1'b0, 0);
    send_message(MISSING_LAST, 1'b0, 1'b0, 0);
    send_message(EARLY_LAST, 1'b0, 1'b0, 0);
    send_message(GOOD, 1'b0, 1'b0, 0);
    send_message(GOOD, 1'b0, 1'b0, 0);
    send_message(CUT_BY_HEADER, 1'b0, 1'b0, 7);
    send_message(GOOD, 1'b0, 1'b0, 0);
    send_message(CUT_BY_HEADER, 1'b0, 1'b0, 12);
    send_message(GOOD, 1'b0, 1'b0, 0);

    // Idle time-out
    idle_gap(1200);
    send_message(GOOD, 1'b0, 1'b0, 0);
    send_message(GOOD, 1'b0, 1'b0, 0);
    idle_gap(1200);

    // LLR store backpressure, then random traffic
    llr_stall_until = cycle + 20000;
    for (int n = 0; n < 160; n++) begin
      int choice;
      choice = $urandom_range(0, 19);
      if (choice == 0) begin
        send_message(EARLY_LAST, 1'b0, 1'b0, $urandom_range(0, 12));
      end else if (choice == 1) begin
        send_message(CUT_BY_HEADER, 1'b0, 1'b0, $urandom_range(1, 13));
      end else if (choice == 2) begin
        send_message(GOOD, 1'b1, 1'b0, 0);
      end else if (choice == 3) begin
        send_message(GOOD, 1'b0, 1'b1, 0);
      end else begin
        send_message(GOOD, 1'b0, 1'b0, 0);
      end
    end
    send_message(GOOD, 1'b0, 1'b0, 0);
    idle_gap(1200);

    // Drain
    expected_jobs = 0;
    foreach (frames[f]) begin
      expected_jobs += 3 * frames[f].count;
    end
    while (jobs_seen < expected_jobs && cycle < 390000) begin
      @(negedge clk);
    end
    repeat (1000) @(negedge clk);

    // Reset in mid-traffic
    fork
      send_message(GOOD, 1'b0, 1'b0, 0);
    join_none
    repeat (90) @(negedge clk);
    reset = 1'b1;
    @(negedge clk);
    if (gram_tready) begin
      fail("gram_tready high in the first cycle of reset");
    end
    repeat (5) @(negedge clk);
    disable fork;
    gram_tvalid = 1'b0;

    $display("frames %0d, messages %0d, jobs %0d of %0d, bank-full stalls %0d",
             frames.size(), messages_sent, jobs_seen, expected_jobs, ready_seen_low_on_bank);
    if (jobs_seen != expected_jobs) begin
      fail("not every expected job issued");
    end
    if (ready_seen_low_on_bank == 0) begin
      fail("the LLR stall never reached gram_tready");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
