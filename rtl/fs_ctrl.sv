// ============================================================================
// fs_ctrl.sv : frame store of seven banks and three slots
// ============================================================================

module fs_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // Corrected pixels
  input  logic         pixel_valid,
  input  logic [4:0]   pixel_row,
  input  logic [3:0]   pixel_pair,
  input  logic [1:0]   pixel_slot,
  input  logic [15:0]  pixel_low,
  input  logic [15:0]  pixel_high,

  // Column reads
  input  logic         read_valid,
  input  logic [1:0]   read_slot,
  input  logic [4:0]   read_column,
  input  logic [3:0]   read_top,
  output logic [111:0] column_pixels,

  // Frame bookkeeping
  input  logic         commit,
  input  logic [1:0]   commit_slot,
  input  logic [15:0]  commit_number,
  input  logic         record_done,
  input  logic         record_grant,
  output logic [15:0]  record_number,
  output logic         engine_idle
);

  localparam int BANKS = 7;

  // Write stage A
  logic         write_valid;
  logic [2:0]   write_bank;
  logic [7:0]   write_address_low;
  logic [7:0]   write_address_high;
  logic [15:0]  write_pixel_low;
  logic [15:0]  write_pixel_high;
  logic         write_clk;

  // Write stage B, at the bank pins
  logic [6:0]   bank_write;
  logic [7:0]   bank_write_address [BANKS];
  logic [15:0]  bank_write_data [BANKS];
  logic         bank_write_clk;

  // Read stage A
  logic         read_valid_a;
  logic [2:0]   rotation_a;
  logic [3:0]   top_a;
  logic [7:0]   column_base;
  logic [7:0]   last_row_base;
  logic         read_clk;

  // Read stage B, at the bank pins
  logic [2:0]   read_offset [BANKS];
  logic [4:0]   read_row [BANKS];
  logic         bank_read;
  logic [7:0]   bank_read_address [BANKS];
  logic [2:0]   rotation_b;
  logic [2:0]   rotation_c;
  logic [2:0]   rotation_d;
  logic [15:0]  bank_read_data [BANKS];
  logic         bank_read_clk;

  // Bookkeeping
  logic [15:0]  slot_number [3];
  logic [1:0]   record_slot;
  logic [2:0]   number_select;
  logic [2:0]   outstanding;
  logic [2:0]   outstanding_next;

  // Slot base word
  function automatic logic [7:0] slot_base(input logic [1:0] slot);
    case (slot)
      2'd1:    return 8'd70;
      2'd2:    return 8'd140;
      default: return 8'd0;
    endcase
  endfunction

  // Small divisions and remainders by seven
  function automatic logic [1:0] divide_by_7(input logic [4:0] value);
    if (value >= 5'd21) begin
      return 2'd3;
    end else if (value >= 5'd14) begin
      return 2'd2;
    end else if (value >= 5'd7) begin
      return 2'd1;
    end
    return 2'd0;
  endfunction

  function automatic logic [2:0] modulo_7(input logic [5:0] value);
    logic [5:0] remainder;
    remainder = value;
    if (remainder >= 6'd35) begin
      remainder = remainder - 6'd35;
    end else if (remainder >= 6'd28) begin
      remainder = remainder - 6'd28;
    end else if (remainder >= 6'd21) begin
      remainder = remainder - 6'd21;
    end else if (remainder >= 6'd14) begin
      remainder = remainder - 6'd14;
    end else if (remainder >= 6'd7) begin
      remainder = remainder - 6'd7;
    end
    return remainder[2:0];
  endfunction

  // ==========================================================================
  // Writes
  // ==========================================================================

  // Pixel (2k, r) goes to bank (2k + r) mod 7 and (2k + 1, r) to the next bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= pixel_valid;
    end
  end

  clk_gate u_write_gate (
    .clk       (clk),
    .enable    (pixel_valid),
    .test_mode (test_mode),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_bank       <= modulo_7({1'b0, pixel_pair, 1'b0} + {1'b0, pixel_row});
    write_pixel_low  <= pixel_low;
    write_pixel_high <= pixel_high;
    if (pixel_row == 5'd21) begin
      write_address_low  <= slot_base(pixel_slot) + 8'd66 + 8'(divide_by_7({pixel_pair, 1'b0}));
      write_address_high <= slot_base(pixel_slot) + 8'd66 + 8'(divide_by_7({pixel_pair, 1'b1}));
    end else begin
      write_address_low  <= slot_base(pixel_slot) + 8'(6 * pixel_pair) + 8'(divide_by_7(pixel_row));
      write_address_high <= slot_base(pixel_slot) + 8'(6 * pixel_pair) + 8'd3 + 8'(divide_by_7(pixel_row));
    end
  end

  // Bank select
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_write <= 7'd0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_write[b] <= write_valid & ((write_bank == 3'(b)) | (write_bank == 3'((b + 6) % 7)));
      end
    end
  end

  clk_gate u_bank_write_gate (
    .clk       (clk),
    .enable    (write_valid),
    .test_mode (test_mode),
    .gated_clk (bank_write_clk)
  );

  always_ff @(posedge bank_write_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (write_bank == 3'(b)) begin
        bank_write_address[b] <= write_address_low;
        bank_write_data[b]    <= write_pixel_low;
      end else begin
        bank_write_address[b] <= write_address_high;
        bank_write_data[b]    <= write_pixel_high;
      end
    end
  end

  // ==========================================================================
  // Reads
  // ==========================================================================

  // Row r0 + j of column q sits in bank (q + r0 + j) mod 7
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_a <= 1'b0;
      bank_read    <= 1'b0;
    end else begin
      read_valid_a <= read_valid;
      bank_read    <= read_valid_a;
    end
  end

  clk_gate u_read_gate (
    .clk       (clk),
    .enable    (read_valid),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rotation_a    <= modulo_7({1'b0, read_column} + {2'd0, read_top});
    top_a         <= read_top;
    column_base   <= slot_base(read_slot) + 8'(3 * read_column);
    last_row_base <= slot_base(read_slot) + 8'd66 + 8'(divide_by_7(read_column));
  end

  clk_gate u_bank_read_gate (
    .clk       (clk),
    .enable    (read_valid_a),
    .test_mode (test_mode),
    .gated_clk (bank_read_clk)
  );

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_offset[b] = modulo_7(6'(b + 7) - {3'd0, rotation_a});
      read_row[b]    = {1'b0, top_a} + {2'd0, read_offset[b]};
    end
  end

  always_ff @(posedge bank_read_clk) begin
    rotation_b <= rotation_a;
    for (int b = 0; b < BANKS; b++) begin
      if (read_row[b] == 5'd21) begin
        bank_read_address[b] <= last_row_base;
      end else begin
        bank_read_address[b] <= column_base + 8'(divide_by_7(read_row[b]));
      end
    end
  end

  // Rotation follows the read through the macro and its data register
  always_ff @(posedge clk) begin
    rotation_c <= rotation_b;
    rotation_d <= rotation_c;
  end

  always_comb begin
    for (int j = 0; j < BANKS; j++) begin
      case (modulo_7(6'(j) + {3'd0, rotation_d}))
        3'd0:    column_pixels[16 * j +: 16] = bank_read_data[0];
        3'd1:    column_pixels[16 * j +: 16] = bank_read_data[1];
        3'd2:    column_pixels[16 * j +: 16] = bank_read_data[2];
        3'd3:    column_pixels[16 * j +: 16] = bank_read_data[3];
        3'd4:    column_pixels[16 * j +: 16] = bank_read_data[4];
        3'd5:    column_pixels[16 * j +: 16] = bank_read_data[5];
        default: column_pixels[16 * j +: 16] = bank_read_data[6];
      endcase
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    mem_bank u_bank (
      .clk           (clk),
      .test_mode     (test_mode),
      .write_enable  (bank_write[b]),
      .write_address (bank_write_address[b]),
      .write_data    (bank_write_data[b]),
      .read_enable   (bank_read),
      .read_address  (bank_read_address[b]),
      .read_data     (bank_read_data[b])
    );
  end

  // ==========================================================================
  // Frame bookkeeping
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (commit) begin
      slot_number[commit_slot] <= commit_number;
    end
  end

  // Records leave in commit order and committed frames take the slots in
  // turn, so the slot of the next record is counted on this side rather than
  // taken from the output region.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_slot <= 2'd0;
    end else if (record_done) begin
      record_slot <= (record_slot == 2'd2) ? 2'd0 : record_slot + 2'd1;
    end
  end

  // The frame number is driven in the cycle after the output side's grant
  // and is zero otherwise, so the output side ORs it into the record header
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      number_select <= 3'd0;
    end else begin
      number_select <= record_grant ? 3'(1 << record_slot) : 3'd0;
    end
  end

  assign record_number = ({16{number_select[0]}} & slot_number[0]) |
                         ({16{number_select[1]}} & slot_number[1]) |
                         ({16{number_select[2]}} & slot_number[2]);

  // Committed frames whose record has not yet left
  assign outstanding_next = outstanding + 3'(commit) - 3'(record_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 3'd0;
      engine_idle <= 1'b1;
    end else begin
      outstanding <= outstanding_next;
      engine_idle <= outstanding_next == 3'd0;
    end
  end

endmodule
