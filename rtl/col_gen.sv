// ============================================================================
// col_gen.sv : column sequencer, pixel scaling and chain start
// ============================================================================

module col_gen
  import trg_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // Frame and template events
  input  logic                  commit,
  input  logic                  template_access,
  input  logic [3:0]            scale,
  output logic                  slot_free,

  // Frame store reads
  output logic                  read_valid,
  output logic [1:0]            read_slot,
  output logic [4:0]            read_column,
  output logic [3:0]            read_top,
  input  logic [111:0]          column_pixels,

  // Column and chain to the first partition
  output logic [COL_BITS-1:0]   col_data,
  output logic                  col_valid,
  output logic                  col_center,
  output logic                  col_pass_first,
  output logic [1:0]            col_pass,
  output logic [SCORE_BITS-1:0] chain_score,
  output logic [TNUM_BITS-1:0]  chain_tnum,
  output logic                  chain_valid,
  output logic                  chain_first,
  output logic                  chain_last,
  output logic                  chain_end,
  output logic [1:0]            chain_slot
);

  localparam int READ_STAGES = 4;

  typedef struct packed {
    logic       valid;
    logic       center;
    logic       pass_first;
    logic [1:0] pass;
    logic       frame_end;
    logic [1:0] slot;
  } marks_t;

  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic       frame_end;
    logic [1:0] slot;
  } chain_marks_t;

  // Sequencer
  logic         running;
  logic [1:0]   pass;
  logic [3:0]   top;
  logic [4:0]   column;
  logic [1:0]   slot;
  logic [1:0]   score_slot;
  logic [1:0]   pending;
  logic [7:0]   load_count;
  logic         frame_ready;
  logic         last_column;
  logic         start;

  // Column stages
  marks_t       marks [READ_STAGES];
  marks_t       marks_now;
  logic         col_frame_end;
  logic [1:0]   col_slot;
  logic         data_clk;
  chain_marks_t chain_now;
  chain_marks_t chain_marks;

  function automatic logic [7:0] scale_pixel(input logic [15:0] pixel, input logic [3:0] shift);
    logic [15:0] shifted;
    shifted = pixel >> ((shift > 4'd8) ? 4'd8 : shift);
    return (shifted[15:8] != 8'd0) ? 8'hff : shifted[7:0];
  endfunction

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  assign frame_ready = (pending != 2'd0) | commit;
  assign last_column = running & (pass == 2'(PASSES - 1)) & (top == 4'd15) & (column == 5'd21);
  assign start       = frame_ready & (load_count == 8'd0) & (~running | last_column);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running    <= 1'b0;
      pass       <= 2'd0;
      top        <= 4'd0;
      column     <= 5'd0;
      slot       <= 2'd0;
      score_slot <= 2'd0;
      pending    <= 2'd0;
      slot_free  <= 1'b0;
    end else begin
      pending   <= pending + 2'(commit) - 2'(start);
      slot_free <= last_column;
      if (start) begin
        running    <= 1'b1;
        pass       <= 2'd0;
        top        <= 4'd0;
        column     <= 5'd0;
        slot       <= score_slot;
        score_slot <= (score_slot == 2'd2) ? 2'd0 : score_slot + 2'd1;
      end else if (last_column) begin
        running <= 1'b0;
      end else if (running) begin
        column <= (column == 5'd21) ? 5'd0 : column + 5'd1;
        if (column == 5'd21) begin
          top <= top + 4'd1;
          if (top == 4'd15) begin
            pass <= pass + 2'd1;
          end
        end
      end
    end
  end

  // Weights are reloaded after every template access and after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_count <= 8'(LOAD_WAIT);
    end else if (template_access) begin
      load_count <= 8'(LOAD_WAIT);
    end else if (load_count != 8'd0) begin
      load_count <= load_count - 8'd1;
    end
  end

  assign read_valid  = running;
  assign read_slot   = slot;
  assign read_column = column;
  assign read_top    = top;

  // ==========================================================================
  // Column
  // ==========================================================================

  // Marks follow the read through the frame store
  assign marks_now = '{
    valid:      running,
    center:     running & (column >= 5'd6),
    pass_first: running & (column == 5'd0) & (top == 4'd0),
    pass:       pass,
    frame_end:  last_column,
    slot:       slot
  };

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < READ_STAGES; i++) begin
        marks[i] <= '0;
      end
    end else begin
      marks[0] <= marks_now;
      for (int i = 1; i < READ_STAGES; i++) begin
        marks[i] <= marks[i - 1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_valid      <= 1'b0;
      col_center     <= 1'b0;
      col_pass_first <= 1'b0;
      col_pass       <= 2'd0;
      col_frame_end  <= 1'b0;
      col_slot       <= 2'd0;
    end else begin
      col_valid      <= marks[READ_STAGES - 1].valid;
      col_center     <= marks[READ_STAGES - 1].center;
      col_pass_first <= marks[READ_STAGES - 1].pass_first;
      col_pass       <= marks[READ_STAGES - 1].pass;
      col_frame_end  <= marks[READ_STAGES - 1].frame_end;
      col_slot       <= marks[READ_STAGES - 1].slot;
    end
  end

  // Scaled pixels
  clk_gate u_data_gate (
    .clk       (clk),
    .enable    (marks[READ_STAGES - 1].valid),
    .test_mode (test_mode),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    for (int j = 0; j < 7; j++) begin
      col_data[8 * j +: 8] <= scale_pixel(column_pixels[16 * j +: 16], scale);
    end
  end

  // ==========================================================================
  // Chain start word
  // ==========================================================================

  // The start word trails its center column by PART_DELAY cycles, so it
  // meets the best lane of that center in every partition
  assign chain_now = '{
    valid:     col_center,
    first:     col_pass == 2'd0,
    last:      col_pass == 2'(PASSES - 1),
    frame_end: col_frame_end,
    slot:      col_slot
  };

  if (PART_DELAY == 0) begin : g_no_delay
    assign chain_marks = chain_now;
  end else begin : g_delay
    chain_marks_t delay_line [PART_DELAY];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int i = 0; i < PART_DELAY; i++) begin
          delay_line[i] <= '0;
        end
      end else begin
        delay_line[0] <= chain_now;
        for (int i = 1; i < PART_DELAY; i++) begin
          delay_line[i] <= delay_line[i - 1];
        end
      end
    end

    assign chain_marks = delay_line[PART_DELAY - 1];
  end

  assign chain_score = '0;
  assign chain_tnum  = '1;
  assign chain_valid = chain_marks.valid;
  assign chain_first = chain_marks.first;
  assign chain_last  = chain_marks.last;
  assign chain_end   = chain_marks.frame_end;
  assign chain_slot  = chain_marks.slot;

endmodule
