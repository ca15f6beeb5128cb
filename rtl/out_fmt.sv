// ============================================================================
// out_fmt.sv : frame records and read responses on cand
// ============================================================================

module out_fmt (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // Frame record
  input  logic         record_ready,
  input  logic [2:0]   record_count,
  input  logic [15:0]  record_number,
  input  logic [127:0] record_candidates,
  output logic         record_done,

  // Read response
  input  logic         response_valid,
  input  logic [3:0]   response_space,
  input  logic [15:0]  response_address,
  input  logic [63:0]  response_data,
  output logic         response_taken,

  // Candidates, east
  output logic         cand_valid,
  output logic         cand_first,
  output logic         cand_last,
  output logic [63:0]  cand_data
);

  typedef enum logic [1:0] {
    IDLE,
    RECORD_1,
    RECORD_2,
    RESPONSE_1
  } state_t;

  state_t      state;
  logic        record_start;
  logic        emit;
  logic [63:0] word;
  logic        data_clk;

  // Records go first, and a response waits for the record to finish
  assign record_start   = (state == IDLE) & record_ready;
  assign response_taken = (state == IDLE) & ~record_ready & response_valid;
  assign record_done    = state == RECORD_2;
  assign emit           = record_start | response_taken | (state != IDLE);

  always_comb begin
    case (state)
      RECORD_1:   word = record_candidates[63:0];
      RECORD_2:   word = record_candidates[127:64];
      RESPONSE_1: word = response_data;
      default:    word = record_start ? {4'd1, 1'b0, record_count, 40'd0, record_number} :
                                        {4'd2, response_space, 40'd0, response_address};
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
      cand_first <= record_start | response_taken;
      cand_last  <= (state == RECORD_2) | (state == RESPONSE_1);
      case (state)
        RECORD_1:   state <= RECORD_2;
        RECORD_2:   state <= IDLE;
        RESPONSE_1: state <= IDLE;
        default: begin
          if (record_start) begin
            state <= RECORD_1;
          end else if (response_taken) begin
            state <= RESPONSE_1;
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

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_data <= 64'd0;
    end else begin
      cand_data <= word;
    end
  end

endmodule
