// ============================================================================
// in_rx.sv : packet framing, header decode and busy
// ============================================================================

module in_rx
  import trg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Pixel stream
  input  logic        pix_valid,
  input  logic        pix_first,
  input  logic        pix_last,
  input  logic [31:0] pix_data,
  output logic        pix_busy,

  // Engine state
  input  logic        engine_idle,
  input  logic        config_idle,
  input  logic        slot_free,

  // Pixel words
  output logic        word_valid,
  output logic [7:0]  word_index,
  output logic [4:0]  word_row,
  output logic [3:0]  word_pair,
  output logic [1:0]  word_slot,
  output logic [31:0] word_data,

  // Frame commit
  output logic        commit,
  output logic [15:0] frame_number,

  // Configuration request
  output logic        request_valid,
  output logic        request_write,
  output logic [3:0]  request_space,
  output logic [15:0] request_address,
  output logic [63:0] request_data,

  output logic [15:0] errors
);

  typedef enum logic [2:0] {
    IDLE,
    FRAME,
    WAIT_WRITE,
    WRITE_DATA,
    WAIT_READ
  } state_t;

  localparam logic [3:0] KIND_FRAME = 4'd1;
  localparam logic [3:0] KIND_WRITE = 4'd2;
  localparam logic [3:0] KIND_READ  = 4'd3;

  state_t      state;
  state_t      state_next;
  logic        first_pixel;
  logic        data_count;
  logic [1:0]  slots_used;
  logic [1:0]  slots_used_next;
  logic [1:0]  write_slot;
  logic [31:0] previous_data;
  logic        data_clk;

  logic        accept;
  logic        header;
  logic        body;
  logic [3:0]  kind;
  logic        space_ok;
  logic        in_packet;
  logic        last_pixel;
  logic        last_data;
  logic        ready;
  logic        old_abort;
  logic        new_abort;
  logic        body_abort;
  logic        frame_done;
  logic        write_done;
  logic        read_start;
  logic [2:0]  aborts;
  logic [16:0] errors_sum;

  // Word decode
  assign accept     = pix_valid & ~pix_busy;
  assign header     = accept & pix_first;
  assign body       = accept & ~pix_first;
  assign kind       = pix_data[31:28];
  assign space_ok   = pix_data[27:24] <= 4'd5;
  assign in_packet  = (state == FRAME) | (state == WRITE_DATA);
  assign last_pixel = ~first_pixel & (word_index == 8'(FRAME_WORDS - 2));
  assign last_data  = (request_space[3:1] == 3'd0) | data_count;
  assign ready      = engine_idle & config_idle;

  // Aborts and completions
  always_comb begin
    case (kind)
      KIND_FRAME: new_abort = pix_last;
      KIND_WRITE: new_abort = ~space_ok | pix_last;
      KIND_READ:  new_abort = ~space_ok | ~pix_last;
      default:    new_abort = 1'b1;
    endcase
  end

  assign old_abort  = header & in_packet;
  assign frame_done = body & (state == FRAME) & pix_last & last_pixel;
  assign write_done = body & (state == WRITE_DATA) & pix_last & last_data;
  assign read_start = (state == WAIT_READ) & ready;

  always_comb begin
    body_abort = 1'b0;
    if (body & (state == FRAME)) begin
      body_abort = pix_last ^ last_pixel;
    end
    if (body & (state == WRITE_DATA)) begin
      body_abort = pix_last ^ last_data;
    end
  end

  // Next state
  always_comb begin
    state_next = state;
    if (header) begin
      state_next = IDLE;
      if (~new_abort & (kind == KIND_FRAME)) begin
        state_next = FRAME;
      end
      if (~new_abort & (kind == KIND_WRITE)) begin
        state_next = WAIT_WRITE;
      end
      if (~new_abort & (kind == KIND_READ)) begin
        state_next = WAIT_READ;
      end
    end else if (body & (state == FRAME)) begin
      if (pix_last | last_pixel) begin
        state_next = IDLE;
      end
    end else if (body & (state == WRITE_DATA)) begin
      if (pix_last | last_data) begin
        state_next = IDLE;
      end
    end else if ((state == WAIT_WRITE) & ready) begin
      state_next = WRITE_DATA;
    end else if (read_start) begin
      state_next = IDLE;
    end
  end

  // Frame slots
  assign slots_used_next = slots_used + 2'(frame_done) - 2'(slot_free);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      pix_busy   <= 1'b1;
      slots_used <= 2'd0;
      write_slot <= 2'd0;
    end else begin
      state      <= state_next;
      slots_used <= slots_used_next;
      pix_busy   <= (state_next == WAIT_WRITE) | (state_next == WAIT_READ) |
                    ((state_next == IDLE) & (slots_used_next == 2'd3));
      if (frame_done) begin
        write_slot <= (write_slot == 2'd2) ? 2'd0 : write_slot + 2'd1;
      end
    end
  end

  // Header fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_slot       <= 2'd0;
      request_space   <= 4'd0;
      request_address <= 16'd0;
    end else if (header) begin
      word_slot       <= write_slot;
      request_space   <= pix_data[27:24];
      request_address <= pix_data[15:0];
    end
  end

  assign frame_number = request_address;

  // Pixel position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pixel <= 1'b0;
      word_index  <= 8'd0;
      word_row    <= 5'd0;
      word_pair   <= 4'd0;
    end else if (header) begin
      first_pixel <= 1'b1;
    end else if (body & (state == FRAME)) begin
      first_pixel <= 1'b0;
      if (first_pixel) begin
        word_index <= 8'd0;
        word_row   <= 5'd0;
        word_pair  <= 4'd0;
      end else begin
        word_index <= word_index + 8'd1;
        word_row   <= (word_pair == 4'd10) ? word_row + 5'd1 : word_row;
        word_pair  <= (word_pair == 4'd10) ? 4'd0 : word_pair + 4'd1;
      end
    end
  end

  // Write data words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_count <= 1'b0;
    end else if (header) begin
      data_count <= 1'b0;
    end else if (body & (state == WRITE_DATA)) begin
      data_count <= 1'b1;
    end
  end

  clk_gate u_data_gate (
    .clk       (clk),
    .enable    (accept),
    .test_mode (test_mode),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    word_data     <= pix_data;
    previous_data <= word_data;
  end

  assign request_data = (request_space[3:1] == 3'd0) ? {32'd0, word_data} : {word_data, previous_data};

  // Events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid    <= 1'b0;
      commit        <= 1'b0;
      request_valid <= 1'b0;
      request_write <= 1'b0;
    end else begin
      word_valid    <= body & (state == FRAME);
      commit        <= frame_done;
      request_valid <= write_done | read_start;
      request_write <= write_done;
    end
  end

  // Error counter, one cycle behind the aborts. The three abort causes are
  // registered apart and added after the register, which keeps the adder off
  // the path from the pixel pins.
  assign errors_sum = {1'b0, errors} + 17'(aborts[0]) + 17'(aborts[1]) + 17'(aborts[2]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aborts <= 3'd0;
      errors <= 16'd0;
    end else begin
      aborts <= {old_abort, header & new_abort, body_abort};
      errors <= errors_sum[16] ? 16'hffff : errors_sum[15:0];
    end
  end

endmodule
