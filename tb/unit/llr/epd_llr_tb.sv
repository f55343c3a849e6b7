// ---------------------------------------------------------------------------
// epd_llr_tb.sv  Unit testbench of the LLR unit
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module epd_llr_tb;

  import epd_pkg::*;

  localparam int VECTOR_LINES = 20000;
  localparam real PERIOD_NS   = 0.943;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  string test_name;
  string vector_file;
  int    seed;
  int    subcarrier_total;
  int    ready_percent;
  int    offer_percent;
  int    notify_percent;
  int    reset_count;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "cases";
    if (!$value$plusargs("vectors=%s", vector_file)) vector_file = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("subcarriers=%d", subcarrier_total)) subcarrier_total = 400;
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 70;
    if (!$value$plusargs("offer=%d", offer_percent)) offer_percent = 50;
    if (!$value$plusargs("notify=%d", notify_percent)) notify_percent = 60;
    if (!$value$plusargs("resets=%d", reset_count)) reset_count = 0;
    void'($urandom(seed));
  end

  // ---------------------------------------------------------------------------
  // Clock and reset
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reset;
  logic scan_en = 1'b0;
  longint cycle = 0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  epd_sync u_reset_sync (
    .clk (clk),
    .d   (~rst_n),
    .q   (reset)
  );

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic        reserve_offer;
  logic        reserve_valid;
  logic        reserve_ready;
  logic        reserve_spare;
  logic [2:0]  reserve_slot;
  logic [15:0] reserve_tag;
  logic [15:0] reserve_modulation;
  logic        slot_done_valid;
  logic [2:0]  slot_done_slot;
  logic        cl_valid;
  logic        cl_ready;
  logic [2:0]  cl_slot;
  logic [2:0]  cl_layer;
  logic        cav_re;
  logic [5:0]  cav_raddr;
  logic [63:0] cav_mean_rdata;
  logic [63:0] cav_var_rdata;
  logic        llrs_ce;
  logic        llrs_we;
  logic [7:0]  llrs_addr;
  logic [63:0] llrs_wdata;
  logic [63:0] llrs_rdata;
  logic        llr_tvalid;
  logic        llr_tready;
  logic [63:0] llr_tdata;
  logic        llr_tlast;
  logic [15:0] llr_tuser;

  assign reserve_valid = reserve_offer & reserve_ready;

  epd_llr dut (.*);

  // ---------------------------------------------------------------------------
  // Stores
  // ---------------------------------------------------------------------------

  // Read data is a fresh pattern in every cycle without a read, so that a
  // word used a cycle late shows up as a mismatch.
  logic [63:0] cavity_mean [64];
  logic [63:0] cavity_var [64];
  logic [63:0] llr_store [256];

  always @(posedge clk) begin
    if (cav_re) begin
      cav_mean_rdata <= cavity_mean[cav_raddr];
      cav_var_rdata  <= cavity_var[cav_raddr];
    end else begin
      cav_mean_rdata <= {$urandom, $urandom};
      cav_var_rdata  <= {$urandom, $urandom};
    end
    if (llrs_ce) begin
      llrs_rdata <= llr_store[llrs_addr];
      if (llrs_we) begin
        llr_store[llrs_addr] <= llrs_wdata;
      end
    end else begin
      llrs_rdata <= {$urandom, $urandom};
    end
  end

  // ---------------------------------------------------------------------------
  // Reference LLRs over every level
  // ---------------------------------------------------------------------------

  function automatic int level_value(input int constellation, input int k);
    case (constellation)
      0:       return k == 0 ? -5793 : 5793;
      1:       case (k) 0: return -7772; 1: return -2591; 2: return 2591; default: return 7772; endcase
      default: case (k)
                 0: return -8848; 1: return -6320; 2: return -3792; 3: return -1264;
                 4: return 1264;  5: return 3792;  6: return 6320;  default: return 8848;
               endcase
    endcase
  endfunction

  function automatic bit level_bit(input int constellation, input int k, input int p);
    string bits [8];
    case (constellation)
      0:       bits = '{"1", "0", "", "", "", "", "", ""};
      1:       bits = '{"11", "10", "00", "01", "", "", "", ""};
      default: bits = '{"111", "110", "100", "101", "001", "000", "010", "011"};
    endcase
    return bits[k][p] == "1";
  endfunction

  // rnd(diff g, 19) before the limit at +-127
  function automatic longint reference_round(input int t_re, input int t_im, input int g, input int code,
                                             input int position);
    int constellation;
    int count;
    int t;
    int p;
    longint distance [8];
    longint one;
    longint zero;
    longint value;
    constellation = code >= 2 ? 2 : code;
    count = 2 << constellation;
    p = position / 2;
    t = (position % 2 == 0) ? t_re : t_im;
    if (p > constellation) return 0;
    for (int k = 0; k < count; k++) begin
      value = longint'(t - level_value(constellation, k));
      value = (value * value + 4096) >>> 13;
      distance[k] = value > 4194303 ? 4194303 : value;
    end
    one  = 1 << 30;
    zero = 1 << 30;
    for (int k = 0; k < count; k++) begin
      if (level_bit(constellation, k, p)) begin
        if (distance[k] < one) one = distance[k];
      end else begin
        if (distance[k] < zero) zero = distance[k];
      end
    end
    return ((one - zero) * longint'(g) + (64'sd1 <<< 18)) >>> 19;
  endfunction

  function automatic int reference_llr(input int t_re, input int t_im, input int g, input int code, input int position);
    longint value;
    value = reference_round(t_re, t_im, g, code, position);
    if (value > 127) value = 127;
    if (value < -127) value = -127;
    return int'(value);
  endfunction

  // Clip marker, the limit acting on at least one of the six fields
  function automatic int reference_clip(input int t_re, input int t_im, input int g, input int code);
    longint value;
    for (int position = 0; position < 6; position++) begin
      value = reference_round(t_re, t_im, g, code, position);
      if (value > 127 || value < -127) return 1;
    end
    return 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Layer sources
  // ---------------------------------------------------------------------------

  logic [119:0] vectors [VECTOR_LINES];
  int           vector_count;
  int           vector_next;
  int           sweep_next;
  int           errors;

  initial begin
    vector_count = 0;
    for (int line = 0; line < VECTOR_LINES; line++) vectors[line] = '1;
    if (vector_file != "") begin
      $readmemh(vector_file, vectors);
      while (vector_count < VECTOR_LINES && vectors[vector_count][115:114] == 2'b00) vector_count++;
      $display("read %0d vectors from %s", vector_count, vector_file);
      if (vector_count < 8) begin
        $display("BENCH FAIL: too few vectors in %s", vector_file);
        $finish;
      end
    end
  end

  function automatic int signed18(input logic [17:0] value);
    return int'($signed(value));
  endfunction

  function automatic int random_t();
    int choice;
    choice = $urandom_range(99);
    if (choice < 10) return $urandom_range(1) == 1 ? 131071 : -131072;
    if (choice < 60) return int'($urandom_range(40000)) - 20000;
    return signed18(18'($urandom));
  endfunction

  function automatic int random_g();
    int width;
    if ($urandom_range(9) == 0) begin
      case ($urandom_range(3))
        0:       return 1 << 18;
        1:       return 3 << 17;
        2:       return 511;
        default: return 512;
      endcase
    end
    width = $urandom_range(24, 1);
    return int'($urandom & ((32'd1 << width) - 1));
  endfunction

  // One layer: t, g, modulation code and the expected LLR codes
  typedef struct {
    int t_re;
    int t_im;
    int g;
    int code;
    int flag;
    int clip;
    int llr [6];
  } layer_case_t;

  function automatic layer_case_t next_layer(input int code);
    layer_case_t result;
    logic [119:0] line;
    int file_llr;
    result.flag = $urandom_range(7) == 0;
    result.code = code;
    line = '0;
    if (test_name == "sweep") begin
      result.t_re = signed18(18'(sweep_next));
      result.t_im = signed18(18'(sweep_next * 7919 + 12345));
      result.g    = random_g();
      sweep_next++;
    end else if (vector_count > 0) begin
      line = vectors[vector_next % vector_count];
      vector_next++;
      result.t_im = signed18(line[113:96]);
      result.t_re = signed18(line[93:76]);
      result.g    = int'(line[75:52]);
      if (int'(line[49:48]) != code) begin
        $display("ERROR: vector %0d has modulation %0d, offered %0d", vector_next - 1, line[49:48], code);
        errors++;
      end
    end else begin
      result.t_re = random_t();
      result.t_im = random_t();
      result.g    = random_g();
    end
    for (int position = 0; position < 6; position++) begin
      result.llr[position] = reference_llr(result.t_re, result.t_im, result.g, result.code, position);
    end
    result.clip = reference_clip(result.t_re, result.t_im, result.g, result.code);

    // Vectors of the model are the expectation, checked against the reference
    if (test_name != "sweep" && vector_count > 0) begin
      for (int position = 0; position < 6; position++) begin
        file_llr = int'($signed(line[8*position +: 8]));
        if (file_llr != result.llr[position]) begin
          $display("ERROR: vector %0d llr%0d is %0d in the file, %0d by the reference", vector_next - 1,
                   position, file_llr, result.llr[position]);
          errors++;
        end
        result.llr[position] = file_llr;
      end
      if (int'(line[116]) != result.clip) begin
        $display("ERROR: vector %0d clip is %0d in the file, %0d by the reference", vector_next - 1, line[116],
                 result.clip);
        errors++;
      end
      result.clip = int'(line[116]);
    end
    return result;
  endfunction

  // Modulation code of the layer that the next reservation takes
  function automatic int next_code(input int layer);
    if (test_name == "sweep") return ((sweep_next + layer) >> 18) & 3;
    if (vector_count > 0) return int'(vectors[(vector_next + layer) % vector_count][49:48]);
    return $urandom_range(3);
  endfunction

  // ---------------------------------------------------------------------------
  // Scheduler and cavity model
  // ---------------------------------------------------------------------------

  logic [7:0]   slot_busy;
  int           slot_notified [8];
  layer_case_t  slot_layer [8][8];
  logic [80:0]  expected [$];
  int           pending_slot [$];
  int           pending_layer [$];
  longint       pending_time [$];
  int           reserved;
  int           delivered;
  int           slots_done;
  int           store_full_seen;
  bit           hold_ready;
  bit           in_reset;
  bit           started;
  bit           after_reset;

  function automatic logic [63:0] beat_word(input layer_case_t layer_case, input int layer);
    logic [63:0] word;
    word = '0;
    for (int position = 0; position < 6; position++) word[8*position +: 8] = 8'(layer_case.llr[position]);
    word[50:48] = 3'(layer);
    word[52:51] = 2'(layer_case.code);
    word[53]    = 1'(layer_case.flag);
    word[54]    = 1'(layer_case.clip);
    return word;
  endfunction

  function automatic int free_slot();
    int start;
    start = $urandom_range(7);
    for (int offset = 0; offset < 8; offset++) begin
      if (!slot_busy[(start + offset) % 8]) return (start + offset) % 8;
    end
    return -1;
  endfunction

  task automatic flush_model();
    expected.delete();
    pending_slot.delete();
    pending_layer.delete();
    pending_time.delete();
    slot_busy = '0;
    for (int slot = 0; slot < 8; slot++) slot_notified[slot] = 0;
  endtask

  initial begin
    reserve_offer      = 1'b0;
    reserve_slot       = '0;
    reserve_tag        = '0;
    reserve_modulation = '0;
    cl_valid           = 1'b0;
    cl_slot            = '0;
    cl_layer           = '0;
    llr_tready         = 1'b0;
    slot_busy          = '0;
    reserved           = 0;
    delivered          = 0;
    slots_done         = 0;
    store_full_seen    = 0;
    hold_ready         = 1'b1;
    after_reset        = 1'b1;
    errors             = 0;
    vector_next        = 0;
    sweep_next         = 0;
    in_reset           = 1'b1;
    started            = 1'b0;
    for (int slot = 0; slot < 8; slot++) slot_notified[slot] = 0;
  end

  // Reservations. An offer is held until it transfers, and the first cycle
  // after a reset always carries one.

  always @(posedge clk) begin
    int slot;
    layer_case_t layer_case;
    int modulation;
    longint time_ready;
    bit offer_pending;

    if (reset || !started) begin
      if (reset) started = 1'b1;
      if (!in_reset) begin
        $display("cycle %0d: reset, %0d beats in flight dropped", cycle, expected.size());
      end
      in_reset    = 1'b1;
      after_reset = 1'b1;
      flush_model();
      reserve_offer <= 1'b0;
      cl_valid      <= 1'b0;
    end else begin
      in_reset = 1'b0;
      offer_pending = reserve_offer;

      if (reserve_valid) begin
        offer_pending = 1'b0;
        slot = reserve_slot;
        if (slot_busy[slot]) begin
          $display("ERROR: cycle %0d: slot %0d reserved twice", cycle, slot);
          errors++;
        end
        slot_busy[slot]     = 1'b1;
        slot_notified[slot] = 0;
        for (int layer = 0; layer < 8; layer++) begin
          layer_case = next_layer(int'(reserve_modulation[2*layer +: 2]));
          slot_layer[slot][layer] = layer_case;
          expected.push_back({reserve_tag, layer == 7, beat_word(layer_case, layer)});
        end
        time_ready = cycle + ((test_name == "sweep" || after_reset) ? 0 : longint'($urandom_range(40)));
        for (int layer = 0; layer < 8; layer++) begin
          pending_slot.push_back(slot);
          pending_layer.push_back(layer);
          pending_time.push_back(time_ready + longint'(layer * $urandom_range(test_name == "sweep" ? 0 : 6)));
        end
        reserved++;
      end

      if (!offer_pending) begin
        slot = free_slot();
        if (reserved < subcarrier_total && slot >= 0 && (after_reset || $urandom_range(99) < offer_percent)) begin
          modulation = 0;
          for (int layer = 0; layer < 8; layer++) modulation |= next_code(layer) << (2 * layer);
          reserve_slot       <= 3'(slot);
          reserve_tag        <= 16'($urandom_range(65535));
          reserve_modulation <= 16'(modulation);
          offer_pending = 1'b1;
        end
      end
      reserve_offer <= offer_pending;
      if (reserve_valid) after_reset = 1'b0;
    end
  end

  // Cavity writes and notifications
  always @(posedge clk) begin
    int pick;
    int slot;
    int layer;
    layer_case_t layer_case;

    if (!reset && started) begin
      if (cl_valid && cl_ready) begin
        slot_notified[cl_slot]++;
      end
      if (!(cl_valid && !cl_ready)) begin
        pick = -1;
        for (int index = 0; index < pending_slot.size() && index < 6; index++) begin
          if (pending_time[index] <= cycle && pick < 0) pick = index;
          if (pending_time[index] <= cycle && $urandom_range(3) == 0) pick = index;
        end
        if (pick >= 0 && (pending_time[pick] == cycle - 1 || $urandom_range(99) < notify_percent)) begin
          slot  = pending_slot[pick];
          layer = pending_layer[pick];
          pending_slot.delete(pick);
          pending_layer.delete(pick);
          pending_time.delete(pick);
          layer_case = slot_layer[slot][layer];
          cavity_mean[8*slot + layer] <= {28'($urandom), 18'(layer_case.t_im), 18'(layer_case.t_re)};
          cavity_var[8*slot + layer]  <= {19'($urandom), 1'(layer_case.flag), 20'($urandom), 24'(layer_case.g)};
          cl_valid <= 1'b1;
          cl_slot  <= 3'(slot);
          cl_layer <= 3'(layer);
        end else begin
          cl_valid <= 1'b0;
        end
      end
    end
  end

  // Slot completions
  always @(posedge clk) begin
    if (!reset && started && slot_done_valid) begin
      if (!slot_busy[slot_done_slot] || slot_notified[slot_done_slot] != 8) begin
        $display("ERROR: cycle %0d: slot %0d done after %0d layers", cycle, slot_done_slot,
                 slot_notified[slot_done_slot]);
        errors++;
      end
      slot_busy[slot_done_slot] = 1'b0;
      slots_done++;
    end
  end

  // ---------------------------------------------------------------------------
  // Stream sink and checks
  // ---------------------------------------------------------------------------

  logic        last_valid;
  logic        last_ready;
  logic [80:0] last_beat;
  int          hold_cycles;
  int          full_cycles;
  int          clipped_beats;

  initial begin
    last_valid    = 1'b0;
    last_ready    = 1'b0;
    hold_cycles   = 0;
    full_cycles   = 0;
    clipped_beats = 0;
  end

  always @(posedge clk) begin
    logic [80:0] beat;
    logic [80:0] want;

    beat = {llr_tuser, llr_tlast, llr_tdata};

    // Handshake rules
    if (reset) begin
      if (llr_tvalid) begin
        $display("ERROR: cycle %0d: llr_tvalid high in reset", cycle);
        errors++;
      end
      if (reserve_ready || cl_ready) begin
        $display("ERROR: cycle %0d: a ready is high in reset", cycle);
        errors++;
      end
    end else if (started && last_valid && !last_ready && !in_reset) begin
      if (!llr_tvalid || beat != last_beat) begin
        $display("ERROR: cycle %0d: beat withdrawn or changed before its transfer", cycle);
        errors++;
      end
    end
    last_valid = llr_tvalid;
    last_ready = llr_tready;
    last_beat  = beat;

    // Transfers
    if (started && !reset && llr_tvalid && llr_tready) begin
      if (expected.size() == 0) begin
        $display("ERROR: cycle %0d: unexpected beat %h", cycle, beat);
        errors++;
      end else begin
        want = expected.pop_front();
        if (want[54]) clipped_beats++;
        if (beat != want) begin
          $display("ERROR: cycle %0d: beat %0d is tag %h last %b data %h, expected tag %h last %b data %h",
                   cycle, delivered, beat[80:65], beat[64], beat[63:0], want[80:65], want[64], want[63:0]);
          errors++;
        end
      end
      delivered++;
    end

    // Internal rules of the unit
    if (started && !reset) begin
      if (reserve_valid && dut.reserved_count[5]) begin
        $display("ERROR: cycle %0d: reservation with the store full", cycle);
        errors++;
      end
      if (dut.read_returning && dut.skid_valid) begin
        $display("ERROR: cycle %0d: skid buffer overflow", cycle);
        errors++;
      end
    end

    // Store full
    if (!reset && !reserve_ready) store_full_seen++;

    // Ready pattern. The full test holds llr_tready low until the store has
    // been full for 300 cycles, or for 8000 cycles at the end of the traffic,
    // then drains at random.
    if (test_name == "full") begin
      if (hold_ready) begin
        hold_cycles++;
        if (!reserve_ready && !reset) full_cycles++;
        if (full_cycles >= 300 || hold_cycles >= 8000) begin
          hold_ready  = 1'b0;
          hold_cycles = 0;
          full_cycles = 0;
        end
      end else begin
        hold_cycles++;
        if (hold_cycles >= 3000) begin
          hold_ready  = 1'b1;
          hold_cycles = 0;
        end
      end
      llr_tready <= !hold_ready && $urandom_range(99) < ready_percent;
    end else begin
      llr_tready <= $urandom_range(99) < ready_percent;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  longint start_cycle;
  longint last_progress;
  int     resets_done;
  int     progress_count;

  initial begin
    resets_done    = 0;
    progress_count = 0;
    if (test_name == "sweep") begin
      subcarrier_total = 4 * (1 << 18) / 8;
      ready_percent    = 100;
      offer_percent    = 100;
      notify_percent   = 100;
    end
    if (test_name == "full") begin
      offer_percent  = 100;
      notify_percent = 100;
    end

    // Reset at the minimum length
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    while (reset) @(posedge clk);
    start_cycle   = cycle;
    last_progress = cycle;

    fork
      begin
        while (reset_count > resets_done) begin
          repeat ($urandom_range(3000, 200)) @(posedge clk);
          rst_n <= 1'b0;
          repeat (8 + $urandom_range(3)) @(posedge clk);
          rst_n <= 1'b1;
          resets_done++;
        end
        forever @(posedge clk);
      end
      begin
        forever begin
          @(posedge clk);
          if (reserved >= subcarrier_total && expected.size() == 0 && !reset && resets_done >= reset_count) break;
          if (delivered + slots_done != progress_count) begin
            progress_count = delivered + slots_done;
            last_progress  = cycle;
          end
          if (cycle - last_progress > 50000) begin
            $display("ERROR: watchdog, %0d beats outstanding, %0d reserved", expected.size(), reserved);
            errors++;
            break;
          end
        end
      end
    join_any
    disable fork;

    repeat (20) @(posedge clk);
    $display("%0d subcarriers reserved, %0d beats delivered, %0d slot completions, %0d cycles with the store full",
             reserved, delivered, slots_done, store_full_seen);
    $display("%0d beats with the clip marker", clipped_beats);
    $display("%0d cycles, %0.2f cycles per beat", cycle - start_cycle,
             real'(cycle - start_cycle) / real'(delivered > 0 ? delivered : 1));
    if (test_name == "full" && store_full_seen == 0) begin
      $display("ERROR: the store never filled");
      errors++;
    end
    if (resets_done < reset_count) begin
      $display("ERROR: %0d of %0d resets applied", resets_done, reset_count);
      errors++;
    end
    if (errors == 0 && delivered > 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
