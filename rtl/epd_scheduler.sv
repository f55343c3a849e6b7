// ---------------------------------------------------------------------------
// epd_scheduler.sv  Frame bookkeeping, job issue and slot scoreboard
// ---------------------------------------------------------------------------

module epd_scheduler
  import epd_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  output logic [1:0]  bank_free,
  input  logic        sc_valid,
  input  logic        sc_parity,
  input  logic [2:0]  sc_slot,
  input  logic [15:0] sc_tag,
  input  logic [31:0] sc_n0,
  input  logic        frame_start_valid,
  input  logic        frame_start_parity,
  input  logic [15:0] frame_start_modulation,
  input  logic [7:0]  frame_start_beta,
  input  logic        frame_close_valid,
  input  logic        frame_close_parity,
  input  logic [3:0]  frame_close_count,

  output logic        job_valid,
  input  logic        job_ready,
  output logic        job_parity,
  output logic [2:0]  job_slot,
  output logic [1:0]  job_iter,
  output logic [31:0] job_n0,
  output logic [15:0] job_modulation,
  output logic [7:0]  job_beta,
  input  logic        load_done_valid,
  input  logic        load_done_parity,

  input  logic        prior_done_valid,
  input  logic [2:0]  prior_done_slot,
  input  logic        prior_done_half,

  output logic        reserve_valid,
  input  logic        reserve_ready,
  output logic [2:0]  reserve_slot,
  output logic [15:0] reserve_tag,
  output logic [15:0] reserve_modulation,

  input  logic        slot_done_valid,
  input  logic [2:0]  slot_done_slot
);

  // ---------------------------------------------------------------------------
  // Frames by parity
  // ---------------------------------------------------------------------------

  logic [1:0]           frame_active;
  logic [1:0]           frame_issued;
  logic [1:0]           frame_closed;
  logic [3:0]           frame_count [2];
  logic [15:0]          frame_modulation [2];
  logic [7:0]           frame_beta [2];
  logic [4:0]           pending_loads [2];
  logic [1:0][7:0]      subcarrier_ready;
  logic [15:0]          slot_tag [2][8];
  logic [31:0]          slot_n0 [2][8];

  // Issue pointer
  logic                 issue_parity;
  logic [1:0]           issue_iter;
  logic [2:0]           issue_slot;

  // Slot scoreboard
  logic [7:0]           slot_occupied;
  logic [7:0][1:0][3:0] prior_count;

  logic                 issue;
  logic                 candidate_ready;
  logic                 last_slot;
  logic                 output_free;
  logic                 job_transfer;
  logic                 job_offer;

  assign bank_free    = ~frame_active;
  assign output_free  = !job_offer || job_transfer;
  assign job_transfer = job_valid && job_ready;

  // ---------------------------------------------------------------------------
  // Issue decision
  // ---------------------------------------------------------------------------

  // The array reads a bank only after the ingress has closed its frame.
  always_comb begin
    case (issue_iter)
      2'd1:    candidate_ready = frame_closed[issue_parity] && subcarrier_ready[issue_parity][issue_slot]
                              && !slot_occupied[issue_slot];
      2'd2:    candidate_ready = prior_count[issue_slot][0] == 4'd8;
      default: candidate_ready = prior_count[issue_slot][1] == 4'd8 && reserve_ready;
    endcase
  end

  assign last_slot = {1'b0, issue_slot} + 4'd1 == frame_count[issue_parity];
  assign issue     = output_free && candidate_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_parity <= 1'b0;
      issue_iter   <= 2'd1;
      issue_slot   <= 3'd0;
    end else if (issue) begin
      if (!last_slot) begin
        issue_slot <= issue_slot + 3'd1;
      end else if (issue_iter != 2'd3) begin
        issue_iter <= issue_iter + 2'd1;
        issue_slot <= 3'd0;
      end else begin
        issue_parity <= ~issue_parity;
        issue_iter   <= 2'd1;
        issue_slot   <= 3'd0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Job output
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      job_offer <= 1'b0;
    end else if (issue) begin
      job_offer <= 1'b1;
    end else if (job_transfer) begin
      job_offer <= 1'b0;
    end
  end

  // The reservation is taken when an iteration-3 job transfers, and only
  // this block reserves, so reserve_ready cannot fall while such a job waits.
  assign job_valid          = job_offer && (job_iter != 2'd3 || reserve_ready);
  assign reserve_valid      = job_transfer && (job_iter == 2'd3);
  assign reserve_slot       = job_slot;
  assign reserve_modulation = job_modulation;

  always_ff @(posedge clk) begin
    if (issue) begin
      job_parity     <= issue_parity;
      job_slot       <= issue_slot;
      job_iter       <= issue_iter;
      job_n0         <= slot_n0[issue_parity][issue_slot];
      job_modulation <= frame_modulation[issue_parity];
      job_beta       <= frame_beta[issue_parity];
      reserve_tag    <= slot_tag[issue_parity][issue_slot];
    end
  end

  // ---------------------------------------------------------------------------
  // Frame state
  // ---------------------------------------------------------------------------

  logic frame_leave;

  assign frame_leave = issue && last_slot && (issue_iter == 2'd3);

  always_ff @(posedge clk) begin
    for (int parity = 0; parity < 2; parity++) begin
      if (reset) begin
        frame_active[parity]     <= 1'b0;
        frame_issued[parity]     <= 1'b0;
        frame_closed[parity]     <= 1'b0;
        pending_loads[parity]    <= 5'd0;
        subcarrier_ready[parity] <= 8'd0;
      end else begin
        if (frame_start_valid && frame_start_parity == 1'(parity)) begin
          frame_active[parity] <= 1'b1;
        end else if (frame_issued[parity] && pending_loads[parity] == 5'd0) begin
          frame_active[parity] <= 1'b0;
        end

        if (frame_leave && issue_parity == 1'(parity)) begin
          frame_issued[parity] <= 1'b1;
        end else if (frame_issued[parity] && pending_loads[parity] == 5'd0) begin
          frame_issued[parity] <= 1'b0;
        end

        if (frame_leave && issue_parity == 1'(parity)) begin
          frame_closed[parity] <= 1'b0;
        end else if (frame_close_valid && frame_close_parity == 1'(parity)) begin
          frame_closed[parity] <= 1'b1;
        end

        if (frame_leave && issue_parity == 1'(parity)) begin
          subcarrier_ready[parity] <= 8'd0;
        end else if (sc_valid && sc_parity == 1'(parity)) begin
          subcarrier_ready[parity][sc_slot] <= 1'b1;
        end

        if (issue && issue_parity == 1'(parity) && !(load_done_valid && load_done_parity == 1'(parity))) begin
          pending_loads[parity] <= pending_loads[parity] + 5'd1;
        end else if (!(issue && issue_parity == 1'(parity)) && load_done_valid && load_done_parity == 1'(parity)) begin
          pending_loads[parity] <= pending_loads[parity] - 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_close_valid) begin
      frame_count[frame_close_parity] <= frame_close_count;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame and slot words
  // ---------------------------------------------------------------------------

  logic [1:0]      frame_config_clk;
  logic [1:0][7:0] slot_clk;

  for (genvar parity = 0; parity < 2; parity++) begin : g_parity
    epd_clock_gate u_gate_frame_config (
      .clk         (clk),
      .enable      (frame_start_valid && frame_start_parity == 1'(parity)),
      .test_enable (scan_en),
      .gated_clk   (frame_config_clk[parity])
    );

    logic [15:0] modulation;
    logic [7:0]  beta;

    always_ff @(posedge frame_config_clk[parity]) begin
      modulation <= frame_start_modulation;
      beta       <= frame_start_beta;
    end

    assign frame_modulation[parity] = modulation;
    assign frame_beta[parity]       = beta;

    for (genvar slot = 0; slot < 8; slot++) begin : g_slot
      epd_clock_gate u_gate_slot (
        .clk         (clk),
        .enable      (sc_valid && sc_parity == 1'(parity) && sc_slot == 3'(slot)),
        .test_enable (scan_en),
        .gated_clk   (slot_clk[parity][slot])
      );

      logic [15:0] tag;
      logic [31:0] n0;

      always_ff @(posedge slot_clk[parity][slot]) begin
        tag <= sc_tag;
        n0  <= sc_n0;
      end

      assign slot_tag[parity][slot] = tag;
      assign slot_n0[parity][slot]  = n0;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot scoreboard
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 8; slot++) begin
      if (reset) begin
        slot_occupied[slot]  <= 1'b0;
        prior_count[slot][0] <= 4'd0;
        prior_count[slot][1] <= 4'd0;
      end else begin
        if (issue && issue_iter == 2'd1 && issue_slot == 3'(slot)) begin
          slot_occupied[slot] <= 1'b1;
        end else if (slot_done_valid && slot_done_slot == 3'(slot)) begin
          slot_occupied[slot] <= 1'b0;
        end

        for (int half = 0; half < 2; half++) begin
          if (issue && issue_iter == 2'd1 && issue_slot == 3'(slot)) begin
            prior_count[slot][half] <= 4'd0;
          end else if (prior_done_valid && prior_done_slot == 3'(slot) && prior_done_half == 1'(half)) begin
            prior_count[slot][half] <= prior_count[slot][half] + 4'd1;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Scoreboard properties
  // ---------------------------------------------------------------------------

  // Every job reads complete Gram and matched-filter words
  assert property (@(posedge clk) disable iff (reset)
    !(issue) || (frame_closed[issue_parity] && subcarrier_ready[issue_parity][issue_slot]));

  // The ingress writes no subcarrier into a closed frame
  assert property (@(posedge clk) disable iff (reset)
    !(sc_valid) || (!frame_closed[sc_parity]));

  // Iterations 2 and 3 read the eight priors of the previous iteration
  assert property (@(posedge clk) disable iff (reset)
    !(job_transfer && job_iter == 2'd2) || (prior_count[job_slot][0] == 4'd8));

  assert property (@(posedge clk) disable iff (reset)
    !(job_transfer && job_iter == 2'd3) || (prior_count[job_slot][1] == 4'd8));

  // Iteration 3 holds an LLR store entry
  assert property (@(posedge clk) disable iff (reset)
    !(job_transfer && job_iter == 2'd3) || (reserve_ready));

  // A slot is rewritten only after its previous occupant's LLRs are written
  assert property (@(posedge clk) disable iff (reset)
    !(issue && issue_iter == 2'd1) || (!slot_occupied[issue_slot]));

  // At most eight prior words per slot and half
  assert property (@(posedge clk) disable iff (reset)
    !(prior_done_valid) || (prior_count[prior_done_slot][prior_done_half] != 4'd8));

  // A frame takes only a free bank
  assert property (@(posedge clk) disable iff (reset)
    !(frame_start_valid) || (!frame_active[frame_start_parity]));

endmodule
