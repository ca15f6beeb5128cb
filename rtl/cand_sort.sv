// ============================================================================
// cand_sort.sv : four best centers above threshold
// ============================================================================

module cand_sort
  import trg_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic [15:0]           threshold,
  input  logic                  threshold_load,

  // Merged results of the last pass, in center order
  input  logic                  result_valid,
  input  logic [7:0]            result_index,
  input  logic [SCORE_BITS-1:0] result_score,
  input  logic [TNUM_BITS-1:0]  result_tnum,
  input  logic                  result_end,

  // Finished list
  output logic                  record_ready,
  output logic [2:0]            record_count,
  output logic [127:0]          record_candidates,
  output logic [8:0]            record_above,
  input  logic                  record_done
);

  localparam int KEEP = 4;

  typedef struct packed {
    logic [7:0]            index;
    logic [TNUM_BITS-1:0]  tnum;
    logic [SCORE_BITS-1:0] score;
  } result_t;

  typedef struct packed {
    logic                  present;
    result_t               result;
  } candidate_t;

  candidate_t       kept [KEEP];

  // Input stage
  result_t          incoming;
  logic             incoming_valid;
  logic             incoming_end;
  logic             input_clk;

  // Compare stage
  logic [KEEP-1:0]  beats_kept;
  logic             beats_pending;
  logic [KEEP-1:0]  beats;
  logic             compare_clk;

  // Insert stage
  result_t          pending;
  logic [KEEP-1:0]  pending_beats;
  logic             pending_enter;
  logic             pending_end;
  logic             pending_above;
  logic             list_clk;

  // ==========================================================================
  // Input
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      incoming_valid <= 1'b0;
      incoming_end   <= 1'b0;
    end else begin
      incoming_valid <= result_valid;
      incoming_end   <= result_valid & result_end;
    end
  end

  clk_gate u_input_gate (
    .clk       (clk),
    .enable    (result_valid),
    .test_mode (test_mode),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    incoming <= '{
      index:   result_index,
      tnum:    result_tnum,
      score:   result_score
    };
  end

  // ==========================================================================
  // Compare
  // ==========================================================================

  // An empty place holds the threshold as its score, so a center enters
  // when it beats the last place and no compare with the threshold is
  // needed. A new center ranks ahead of a kept one only with a strictly
  // higher score, because centers arrive in index order.
  always_comb begin
    for (int k = 0; k < KEEP; k++) begin
      beats_kept[k] = incoming.score > kept[k].result.score;
    end
  end

  assign beats_pending = incoming.score > pending.score;

  // The center ahead is inserted in this cycle, so each place is judged
  // against the entry that will hold it after that insert
  always_comb begin
    beats = beats_kept;
    if (pending_enter) begin
      if (pending_beats[0]) begin
        beats[0] = beats_pending;
      end
      for (int k = 1; k < KEEP; k++) begin
        if (pending_beats[k - 1]) begin
          beats[k] = beats_kept[k - 1];
        end else if (pending_beats[k]) begin
          beats[k] = beats_pending;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_enter <= 1'b0;
      pending_end   <= 1'b0;
    end else begin
      pending_enter <= incoming_valid & beats[KEEP-1];
      pending_end   <= incoming_end;
    end
  end

  clk_gate u_compare_gate (
    .clk       (clk),
    .enable    (incoming_valid),
    .test_mode (test_mode),
    .gated_clk (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    pending       <= incoming;
    pending_beats <= beats;
  end

  // ==========================================================================
  // Insert
  // ==========================================================================

  clk_gate u_list_gate (
    .clk       (clk),
    .enable    (pending_enter | record_done | threshold_load),
    .test_mode (test_mode),
    .gated_clk (list_clk)
  );

  always_ff @(posedge list_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < KEEP; k++) begin
        kept[k] <= '0;
      end
    end else if (record_done | threshold_load) begin
      // A new threshold is written only while the list is empty
      for (int k = 0; k < KEEP; k++) begin
        kept[k] <= '{present: 1'b0, result: '{index: 8'd0, tnum: '0, score: threshold}};
      end
    end else begin
      if (pending_beats[0]) begin
        kept[0] <= '{present: 1'b1, result: pending};
      end
      for (int k = 1; k < KEEP; k++) begin
        if (pending_beats[k - 1]) begin
          kept[k] <= kept[k - 1];
        end else if (pending_beats[k]) begin
          kept[k] <= '{present: 1'b1, result: pending};
        end
      end
    end
  end

  // Centers above threshold
  // THRESHOLD is written only while the engine is idle, so the count and
  // the list judge every center of a frame against the same value. The
  // compare and the count take a cycle each, which keeps them off the
  // sort's own paths.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_above <= 1'b0;
      record_above  <= 9'd0;
    end else begin
      pending_above <= incoming_valid && incoming.score > threshold;
      if (record_done) begin
        record_above <= 9'd0;
      end else if (pending_above) begin
        record_above <= record_above + 9'd1;
      end
    end
  end

  // Record handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_ready <= 1'b0;
    end else if (pending_end) begin
      record_ready <= 1'b1;
    end else if (record_done) begin
      record_ready <= 1'b0;
    end
  end

  always_comb begin
    record_count = 3'd0;
    for (int k = 0; k < KEEP; k++) begin
      record_count = record_count + 3'(kept[k].present);
      record_candidates[32 * k +: 32] = kept[k].present ? kept[k] : 32'd0;
    end
  end

endmodule
