// ---------------------------------------------------------------------------
// epd_scheduler.sv  Slot scoreboard and job issue
// ---------------------------------------------------------------------------

module epd_scheduler
  import epd_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  output logic [7:0]  slot_free,
  input  logic        sc_valid,
  input  logic [2:0]  sc_slot,
  input  logic [15:0] sc_tag,
  input  logic [31:0] sc_n0,
  input  logic [15:0] sc_modulation,
  input  logic [7:0]  sc_beta,

  output logic        job_valid,
  input  logic        job_ready,
  output logic        job_parity,
  output logic [2:0]  job_slot,
  output logic [1:0]  job_iter,
  output logic [31:0] job_n0,
  output logic [15:0] job_modulation,
  output logic [7:0]  job_beta,

  input  logic        prior_done_valid,
  input  logic [2:0]  prior_done_slot,
  input  logic        prior_done_half,

  output logic        reserve_valid,
  input  logic        reserve_ready,
  input  logic        reserve_spare,
  output logic [2:0]  reserve_slot,
  output logic [15:0] reserve_tag,
  output logic [15:0] reserve_modulation,

  input  logic        slot_done_valid,
  input  logic [2:0]  slot_done_slot
);

  // ---------------------------------------------------------------------------
  // Slot state
  // ---------------------------------------------------------------------------

  logic [7:0]           slot_busy;
  logic [2:0][7:0]      slot_waiting;
  logic [7:0][1:0][3:0] prior_count;
  logic [15:0]          slot_tag [8];
  logic [31:0]          slot_n0 [8];
  logic [15:0]          slot_modulation [8];
  logic [7:0]           slot_beta [8];

  assign slot_free = ~slot_busy;

  // ---------------------------------------------------------------------------
  // Issue decision
  // ---------------------------------------------------------------------------

  // The ingress fills the slots in turn, so one pointer for each iteration
  // walking the slots in the same turn keeps every iteration in the order of
  // arrival. Iteration 3 then reserves the LLR store in that order too.
  logic [2:0][2:0]      issue_pointer;
  logic [2:0]           candidate_ready;
  logic                 issue;
  logic [1:0]           issue_iter;
  logic [2:0]           issue_slot;
  logic                 output_free;
  logic                 job_transfer;
  logic                 job_offer;

  assign output_free  = !job_offer || job_transfer;
  assign job_transfer = job_valid && job_ready;

  assign candidate_ready[0] = slot_waiting[0][issue_pointer[0]];
  assign candidate_ready[1] = slot_waiting[1][issue_pointer[1]] && prior_count[issue_pointer[1]][0] == 4'd8;
  // In the cycle of a reservation an iteration-3 job is taken only if an
  // entry stays free after it, so that it never waits in the job register
  // and holds back iterations 1 and 2.
  assign candidate_ready[2] = slot_waiting[2][issue_pointer[2]] && prior_count[issue_pointer[2]][1] == 4'd8
                              && (reserve_valid ? reserve_spare : reserve_ready);

  // The oldest work goes first, so that slots are freed early.
  always_comb begin
    if (candidate_ready[2]) begin
      issue_iter = 2'd3;
      issue_slot = issue_pointer[2];
    end else if (candidate_ready[1]) begin
      issue_iter = 2'd2;
      issue_slot = issue_pointer[1];
    end else begin
      issue_iter = 2'd1;
      issue_slot = issue_pointer[0];
    end
  end

  assign issue = output_free && (candidate_ready != 3'd0);

  always_ff @(posedge clk) begin
    for (int iteration = 0; iteration < 3; iteration++) begin
      if (reset) begin
        issue_pointer[iteration] <= 3'd0;
      end else if (issue && issue_iter == 2'(iteration + 1)) begin
        issue_pointer[iteration] <= issue_pointer[iteration] + 3'd1;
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

  // The Gram bank and the matched-filter half of a slot follow its parity.
  always_ff @(posedge clk) begin
    if (issue) begin
      job_parity     <= issue_slot[0];
      job_slot       <= issue_slot;
      job_iter       <= issue_iter;
      job_n0         <= slot_n0[issue_slot];
      job_modulation <= slot_modulation[issue_slot];
      job_beta       <= slot_beta[issue_slot];
      reserve_tag    <= slot_tag[issue_slot];
    end
  end

  // ---------------------------------------------------------------------------
  // Slot words
  // ---------------------------------------------------------------------------

  logic [7:0] slot_clk;

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    epd_clock_gate u_gate_slot (
      .clk         (clk),
      .enable      (sc_valid && sc_slot == 3'(slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[slot])
    );

    logic [15:0] tag;
    logic [31:0] n0;
    logic [15:0] modulation;
    logic [7:0]  beta;

    always_ff @(posedge slot_clk[slot]) begin
      tag        <= sc_tag;
      n0         <= sc_n0;
      modulation <= sc_modulation;
      beta       <= sc_beta;
    end

    assign slot_tag[slot]        = tag;
    assign slot_n0[slot]         = n0;
    assign slot_modulation[slot] = modulation;
    assign slot_beta[slot]       = beta;
  end

  // ---------------------------------------------------------------------------
  // Slot scoreboard
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 8; slot++) begin
      if (reset) begin
        slot_busy[slot]       <= 1'b0;
        slot_waiting[0][slot] <= 1'b0;
        slot_waiting[1][slot] <= 1'b0;
        slot_waiting[2][slot] <= 1'b0;
        prior_count[slot][0]  <= 4'd0;
        prior_count[slot][1]  <= 4'd0;
      end else begin
        if (sc_valid && sc_slot == 3'(slot)) begin
          slot_busy[slot] <= 1'b1;
        end else if (slot_done_valid && slot_done_slot == 3'(slot)) begin
          slot_busy[slot] <= 1'b0;
        end

        if (sc_valid && sc_slot == 3'(slot)) begin
          slot_waiting[0][slot] <= 1'b1;
        end else if (issue && issue_iter == 2'd1 && issue_slot == 3'(slot)) begin
          slot_waiting[0][slot] <= 1'b0;
        end

        for (int iteration = 1; iteration < 3; iteration++) begin
          if (issue && issue_iter == 2'(iteration) && issue_slot == 3'(slot)) begin
            slot_waiting[iteration][slot] <= 1'b1;
          end else if (issue && issue_iter == 2'(iteration + 1) && issue_slot == 3'(slot)) begin
            slot_waiting[iteration][slot] <= 1'b0;
          end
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

  // The ingress writes only a free slot
  assert property (@(posedge clk) disable iff (reset)
    !(sc_valid) || (!slot_busy[sc_slot]));

  // Every job reads a slot that holds a subcarrier
  assert property (@(posedge clk) disable iff (reset)
    !(issue) || (slot_busy[issue_slot]));

  // Iterations 2 and 3 read the eight priors of the previous iteration
  assert property (@(posedge clk) disable iff (reset)
    !(job_transfer && job_iter == 2'd2) || (prior_count[job_slot][0] == 4'd8));

  assert property (@(posedge clk) disable iff (reset)
    !(job_transfer && job_iter == 2'd3) || (prior_count[job_slot][1] == 4'd8));

  // Iteration 3 holds an LLR store entry, and an offered one never waits for it
  assert property (@(posedge clk) disable iff (reset)
    !(job_transfer && job_iter == 2'd3) || (reserve_ready));

  assert property (@(posedge clk) disable iff (reset)
    !(job_offer && job_iter == 2'd3) || (reserve_ready));

  // A slot waits for one iteration at a time
  for (genvar slot = 0; slot < 8; slot++) begin : g_waiting_property
    assert property (@(posedge clk) disable iff (reset)
      !(slot_waiting[0][slot] && slot_waiting[1][slot]) && !(slot_waiting[0][slot] && slot_waiting[2][slot])
      && !(slot_waiting[1][slot] && slot_waiting[2][slot]));
  end

  // At most eight prior words per slot and half
  assert property (@(posedge clk) disable iff (reset)
    !(prior_done_valid) || (prior_count[prior_done_slot][prior_done_half] != 4'd8));

  // A slot is freed only after its iteration 3 has issued
  assert property (@(posedge clk) disable iff (reset)
    !(slot_done_valid) || (slot_busy[slot_done_slot] && !slot_waiting[0][slot_done_slot]
     && !slot_waiting[1][slot_done_slot] && !slot_waiting[2][slot_done_slot]));

endmodule
