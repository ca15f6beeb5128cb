// ============================================================================
// out_fmt.sv : frame records and read responses on cand
// ============================================================================

module out_fmt (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // Frame record, with the frame number in the cycle after the grant
  input  logic         record_ready,
  input  logic [2:0]   record_count,
  input  logic [127:0] record_candidates,
  input  logic [8:0]   record_above,
  input  logic [15:0]  record_number,
  output logic         record_grant,
  output logic         record_done,

  // Read response, two words in the two cycles after the grant
  input  logic         response_valid,
  input  logic [63:0]  response_word,
  output logic         response_grant,

  // Candidates, east
  output logic         cand_valid,
  output logic         cand_first,
  output logic         cand_last,
  output logic [63:0]  cand_data
);

  typedef enum logic [2:0] {
    IDLE,
    RECORD_GRANT,
    RECORD_0,
    RECORD_1,
    RECORD_2,
    RESPONSE_GRANT,
    RESPONSE_0,
    RESPONSE_1
  } state_t;

  state_t      state;
  logic        record_start;
  logic        response_start;
  logic        emit;
  logic [63:0] word;
  logic        data_clk;

  // Records go first, and a response waits for the record to finish
  assign record_start   = (state == IDLE) & record_ready;
  assign response_start = (state == IDLE) & ~record_ready & response_valid;
  assign record_grant   = state == RECORD_GRANT;
  assign response_grant = state == RESPONSE_GRANT;
  assign record_done    = state == RECORD_2;
  assign emit           = (state != IDLE) & (state != RECORD_GRANT) & (state != RESPONSE_GRANT);

  always_comb begin
    case (state)
      RECORD_0: word = {4'd1, 1'b0, record_count, 31'd0, record_above, 16'd0};
      RECORD_1: word = record_candidates[63:0];
      RECORD_2: word = record_candidates[127:64];
      default:  word = 64'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      cand_valid <= 1'b0;
      cand_first <= 1'b0;
      cand_last  <= 1'b0;
    end else begin
      cand_valid <= emit;
      cand_first <= (state == RECORD_0) | (state == RESPONSE_0);
      cand_last  <= (state == RECORD_2) | (state == RESPONSE_1);
      case (state)
        RECORD_GRANT:   state <= RECORD_0;
        RECORD_0:       state <= RECORD_1;
        RECORD_1:       state <= RECORD_2;
        RECORD_2:       state <= IDLE;
        RESPONSE_GRANT: state <= RESPONSE_0;
        RESPONSE_0:     state <= RESPONSE_1;
        RESPONSE_1:     state <= IDLE;
        default: begin
          if (record_start) begin
            state <= RECORD_GRANT;
          end else if (response_start) begin
            state <= RESPONSE_GRANT;
          end
        end
      endcase
    end
  end

  clk_gate u_data_gate (
    .clk       (clk),
    .enable    (emit),
    .test_mode (test_mode),
    .gated_clk (data_clk)
  );

  // The input region drives the frame number and the response words only in
  // the cycles after a grant and zero otherwise. They are merged with an OR,
  // so no select from this side reaches back across the die.
  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_data <= 64'd0;
    end else begin
      cand_data <= word | response_word | {48'd0, record_number};
    end
  end

endmodule
