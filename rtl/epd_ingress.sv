// ---------------------------------------------------------------------------
// epd_ingress.sv  Gram stream parsing, framing and bank writes
// ---------------------------------------------------------------------------

module epd_ingress
  import epd_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         gram_tvalid,
  output logic         gram_tready,
  input  logic [127:0] gram_tdata,
  input  logic         gram_tlast,
  input  logic         gram_tuser,

  input  logic         cfg_valid,
  input  logic [15:0]  cfg_modulation,
  input  logic [7:0]   cfg_beta,

  output logic         gram_we,
  output logic         gram_wparity,
  output logic [7:0]   gram_waddr,
  output logic [63:0]  gram_wdata,

  output logic         mf_we,
  input  logic         mf_wready,
  output logic [6:0]   mf_waddr,
  output logic [63:0]  mf_wdata,

  input  logic [7:0]   slot_free,
  output logic         sc_valid,
  output logic [2:0]   sc_slot,
  output logic [15:0]  sc_tag,
  output logic [31:0]  sc_n0,
  output logic [15:0]  sc_modulation,
  output logic [7:0]   sc_beta
);

  // ---------------------------------------------------------------------------
  // Upper-triangle position of entry (row, column), row <= column
  // ---------------------------------------------------------------------------

  function automatic logic [5:0] upper_index(input logic [2:0] row, input logic [2:0] column);
    logic [5:0] row_start;
    case (row)
      3'd0:    row_start = 6'd0;
      3'd1:    row_start = 6'd8;
      3'd2:    row_start = 6'd15;
      3'd3:    row_start = 6'd21;
      3'd4:    row_start = 6'd26;
      3'd5:    row_start = 6'd30;
      3'd6:    row_start = 6'd33;
      default: row_start = 6'd35;
    endcase
    return row_start + {3'd0, column} - {3'd0, row};
  endfunction

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------

  logic [129:0] skid_entry [2];
  logic         skid_write_pointer;
  logic         skid_read_pointer;
  logic [1:0]   skid_count;
  logic         ready;
  logic         skid_push;
  logic         skid_pop;
  logic [1:0]   skid_count_next;
  logic         head_valid;
  logic [127:0] head_data;
  logic         head_last;
  logic         head_user;
  logic         slot_blocked;

  assign gram_tready = ready & ~reset;
  assign skid_push   = gram_tvalid & gram_tready;

  assign head_valid = skid_count != 2'd0;
  assign head_data  = skid_entry[skid_read_pointer][127:0];
  assign head_last  = skid_entry[skid_read_pointer][128];
  assign head_user  = skid_entry[skid_read_pointer][129];

  always_comb begin
    skid_count_next = skid_count;
    if (skid_push && !skid_pop) begin
      skid_count_next = skid_count + 2'd1;
    end else if (!skid_push && skid_pop) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid_entry[skid_write_pointer] <= {gram_tuser, gram_tlast, gram_tdata};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_write_pointer <= 1'b0;
      skid_read_pointer  <= 1'b0;
      skid_count         <= 2'd0;
      ready              <= 1'b0;
    end else begin
      if (skid_push) begin
        skid_write_pointer <= ~skid_write_pointer;
      end
      if (skid_pop) begin
        skid_read_pointer <= ~skid_read_pointer;
      end
      skid_count <= skid_count_next;
      ready      <= (skid_count_next != 2'd2) & cfg_valid & ~slot_blocked;
    end
  end

  // ---------------------------------------------------------------------------
  // Parser state
  // ---------------------------------------------------------------------------

  logic         in_message;
  logic [3:0]   beat;
  logic         y_second;
  logic         in_message_next;
  logic [3:0]   beat_next;
  logic         y_second_next;
  logic [15:0]  header_tag;
  logic [31:0]  header_n0;
  logic         header_last;
  logic [127:0] gram_beat [9];

  logic [2:0]   next_slot;
  logic [3:0]   frame_count;
  logic [15:0]  frame_modulation;
  logic [7:0]   frame_beta;
  logic         frame_open;
  logic [10:0]  idle_cycles;

  logic         write_active;
  logic         write_finish;
  logic [4:0]   write_word;
  logic [2:0]   write_slot;
  logic [15:0]  write_tag;
  logic [31:0]  write_n0;
  logic         write_close;
  logic         frame_close;
  logic         writer_idle;

  logic         header_first;
  logic [31:0]  header_n0_floored;
  logic         mf_free;

  // Parser decisions
  logic         drop_message;
  logic         close_open_frame;
  logic         accept_header;
  logic         store_gram;
  logic         store_y;
  logic         message_done;
  logic         timeout_close;
  logic         finish_write;

  assign frame_open        = frame_count != 4'd0;
  assign writer_idle       = !write_active && !write_finish;
  assign header_first      = head_data[17];
  assign header_n0_floored = (head_data[63:32] < N0_FLOOR) ? N0_FLOOR : head_data[63:32];
  assign mf_free           = !mf_we || mf_wready;
  assign slot_blocked      = !slot_free[next_slot];

  always_comb begin
    skid_pop         = 1'b0;
    drop_message     = 1'b0;
    close_open_frame = 1'b0;
    accept_header    = 1'b0;
    store_gram       = 1'b0;
    store_y          = 1'b0;
    message_done     = 1'b0;

    if (head_valid) begin
      if (!in_message) begin
        if (!head_user) begin
          skid_pop = 1'b1;
        end else if (writer_idle) begin
          if (head_last) begin
            // A marked beat with tlast is a message of one beat.
            skid_pop         = 1'b1;
            drop_message     = 1'b1;
            close_open_frame = frame_open;
          end else if (frame_open && header_first) begin
            close_open_frame = 1'b1;
          end else if (slot_free[next_slot]) begin
            skid_pop      = 1'b1;
            accept_header = 1'b1;
          end
        end
      end else if (head_user) begin
        // The marked beat starts the next message after this one is dropped.
        drop_message     = 1'b1;
        close_open_frame = frame_open;
      end else if (head_last != (beat == 4'd13)) begin
        skid_pop         = 1'b1;
        drop_message     = 1'b1;
        close_open_frame = frame_open;
      end else if (beat <= 4'd9) begin
        skid_pop   = 1'b1;
        store_gram = 1'b1;
      end else if (mf_free) begin
        store_y      = 1'b1;
        skid_pop     = y_second;
        message_done = y_second && (beat == 4'd13);
      end
    end
  end

  assign timeout_close = !head_valid && !in_message && writer_idle && frame_open && (idle_cycles == 11'(FRAME_IDLE_CYCLES));
  assign finish_write  = write_finish && !gram_we && !mf_we;

  // ---------------------------------------------------------------------------
  // Message fields
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (accept_header) begin
      header_tag  <= head_data[15:0];
      header_last <= head_data[16];
      header_n0   <= header_n0_floored;
    end
  end

  always_comb begin
    in_message_next = in_message;
    beat_next       = beat;
    y_second_next   = y_second;
    if (drop_message || message_done) begin
      in_message_next = 1'b0;
      y_second_next   = 1'b0;
    end else if (accept_header) begin
      in_message_next = 1'b1;
      beat_next       = 4'd1;
      y_second_next   = 1'b0;
    end else if (store_gram) begin
      beat_next = beat + 4'd1;
    end else if (store_y) begin
      y_second_next = ~y_second;
      if (y_second) begin
        beat_next = beat + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_message <= 1'b0;
      beat       <= 4'd0;
      y_second   <= 1'b0;
    end else begin
      in_message <= in_message_next;
      beat       <= beat_next;
      y_second   <= y_second_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Gram beat buffer
  // ---------------------------------------------------------------------------

  // The store decode is too deep for a gate enable, so each word's enable
  // is registered a cycle ahead from the next skid head and parser state.
  logic         skid_read_pointer_next;
  logic         head_last_next;
  logic         head_user_next;
  logic         store_gram_next;
  logic [8:0]   gram_beat_write;
  logic [8:0]   gram_beat_clk;

  assign skid_read_pointer_next = skid_read_pointer ^ skid_pop;

  always_comb begin
    if (skid_push && skid_write_pointer == skid_read_pointer_next) begin
      head_last_next = gram_tlast;
      head_user_next = gram_tuser;
    end else begin
      head_last_next = skid_entry[skid_read_pointer_next][128];
      head_user_next = skid_entry[skid_read_pointer_next][129];
    end
  end

  assign store_gram_next = (skid_count_next != 2'd0) && in_message_next && !head_user_next
                           && (head_last_next == (beat_next == 4'd13)) && (beat_next <= 4'd9);

  always_ff @(posedge clk) begin
    if (reset) begin
      gram_beat_write <= 9'd0;
    end else begin
      for (int word = 0; word < 9; word++) begin
        gram_beat_write[word] <= store_gram_next && (beat_next == 4'(word + 1));
      end
    end
  end

  for (genvar word = 0; word < 9; word++) begin : g_gram_beat
    epd_clock_gate u_gate_gram_beat (
      .clk         (clk),
      .enable      (gram_beat_write[word]),
      .test_enable (scan_en),
      .gated_clk   (gram_beat_clk[word])
    );

    logic [127:0] data;

    always_ff @(posedge gram_beat_clk[word]) begin
      data <= head_data;
    end

    assign gram_beat[word] = data;
  end

  // ---------------------------------------------------------------------------
  // Matched-filter writes
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      mf_we <= 1'b0;
    end else if (store_y) begin
      mf_we <= 1'b1;
    end else if (mf_wready) begin
      mf_we <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (store_y) begin
      mf_waddr <= {next_slot[0], next_slot, beat[1:0] - 2'd2, y_second};
      mf_wdata <= y_second ? head_data[127:64] : head_data[63:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Frames
  // ---------------------------------------------------------------------------

  // Slots are taken in turn across frames, so that a short frame does not
  // hold the lanes back until its slots are free again.
  assign frame_close = close_open_frame || timeout_close || (finish_write && write_close);

  always_ff @(posedge clk) begin
    if (reset) begin
      next_slot   <= 3'd0;
      frame_count <= 4'd0;
    end else begin
      if (message_done) begin
        next_slot <= next_slot + 3'd1;
      end
      if (frame_close) begin
        frame_count <= 4'd0;
      end else if (message_done) begin
        frame_count <= frame_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (message_done && !frame_open) begin
      frame_modulation <= cfg_modulation;
      frame_beta       <= cfg_beta;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      idle_cycles <= 11'd0;
    end else if (skid_push) begin
      idle_cycles <= 11'd0;
    end else if (idle_cycles != 11'(FRAME_IDLE_CYCLES)) begin
      idle_cycles <= idle_cycles + 11'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Hermitian expansion
  // ---------------------------------------------------------------------------

  logic       select_valid;
  logic [4:0] select_word;
  logic [5:0] select_index [2];
  logic [1:0] select_conjugate;
  logic [1:0] select_diagonal;
  logic [2:0] word_row;
  logic [2:0] word_column [2];

  assign word_row       = write_word[4:2];
  assign word_column[0] = {write_word[1:0], 1'b0};
  assign word_column[1] = {write_word[1:0], 1'b1};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_active <= 1'b0;
      write_finish <= 1'b0;
      write_word   <= 5'd0;
      select_valid <= 1'b0;
    end else begin
      select_valid <= write_active;
      if (message_done) begin
        write_active <= 1'b1;
        write_word   <= 5'd0;
      end else if (write_active) begin
        write_word <= write_word + 5'd1;
        if (write_word == 5'd31) begin
          write_active <= 1'b0;
          write_finish <= 1'b1;
        end
      end else if (finish_write) begin
        write_finish <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (message_done) begin
      write_slot   <= next_slot;
      write_tag    <= header_tag;
      write_n0     <= header_n0;
      write_close  <= header_last || (frame_count == 4'd7);
    end
  end

  // Entry select
  always_ff @(posedge clk) begin
    select_word <= write_word;
    for (int half = 0; half < 2; half++) begin
      if (word_column[half] >= word_row) begin
        select_index[half]     <= upper_index(word_row, word_column[half]);
        select_conjugate[half] <= 1'b0;
      end else begin
        select_index[half]     <= upper_index(word_column[half], word_row);
        select_conjugate[half] <= 1'b1;
      end
      select_diagonal[half] <= word_column[half] == word_row;
    end
  end

  // Entry mux and conjugation
  // The imaginary code -32768 has no positive counterpart and is negated to 32767.
  logic [31:0] selected_entry [2];
  logic [15:0] entry_imaginary [2];

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      selected_entry[half] = gram_beat[select_index[half][5:2]][32 * select_index[half][1:0] +: 32];
      if (select_diagonal[half]) begin
        entry_imaginary[half] = 16'd0;
      end else if (!select_conjugate[half]) begin
        entry_imaginary[half] = selected_entry[half][31:16];
      end else if (selected_entry[half][31:16] == 16'h8000) begin
        entry_imaginary[half] = 16'h7fff;
      end else begin
        entry_imaginary[half] = -selected_entry[half][31:16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      gram_we <= 1'b0;
    end else begin
      gram_we <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    gram_wparity <= write_slot[0];
    gram_waddr   <= {write_slot, select_word};
    gram_wdata   <= {entry_imaginary[1], selected_entry[1][15:0], entry_imaginary[0], selected_entry[0][15:0]};
  end

  // ---------------------------------------------------------------------------
  // Scheduler events
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      sc_valid <= 1'b0;
    end else begin
      sc_valid <= finish_write;
    end
  end

  // Subcarrier event fields
  logic subcarrier_clk;

  epd_clock_gate u_gate_subcarrier (
    .clk         (clk),
    .enable      (finish_write),
    .test_enable (scan_en),
    .gated_clk   (subcarrier_clk)
  );

  always_ff @(posedge subcarrier_clk) begin
    sc_slot       <= write_slot;
    sc_tag        <= write_tag;
    sc_n0         <= write_n0;
    sc_modulation <= frame_modulation;
    sc_beta       <= frame_beta;
  end

  // ---------------------------------------------------------------------------
  // Gate properties
  // ---------------------------------------------------------------------------

  // Each beat word's early enable equals its store
  for (genvar word = 0; word < 9; word++) begin : g_gram_beat_property
    assert property (@(posedge clk) disable iff (reset)
      gram_beat_write[word] == (store_gram && (beat == 4'(word + 1))));
  end

endmodule
