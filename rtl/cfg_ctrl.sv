// ============================================================================
// cfg_ctrl.sv : registers, table access and configuration spine
// ============================================================================

module cfg_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // Request from the packet receiver
  input  logic         request_valid,
  input  logic         request_write,
  input  logic [3:0]   request_space,
  input  logic [15:0]  request_address,
  input  logic [63:0]  request_data,
  output logic         config_idle,

  // Registers
  input  logic [15:0]  errors,
  output logic [15:0]  threshold,
  output logic         threshold_load,
  output logic [3:0]   scale,

  // Correction table
  output logic         table_select,
  output logic         table_write,
  output logic [7:0]   table_address,
  output logic [31:0]  table_write_data,
  input  logic [31:0]  table_read_data,

  // Spine, south
  output logic [3:0]   cfg_sel,
  output logic         cfg_write,
  output logic [5:0]   cfg_addr,
  output logic [63:0]  cfg_wdata,
  input  logic [255:0] cfg_rdata,
  input  logic [3:0]   cfg_rvalid,
  output logic         template_access,

  // Read response, sent as two words after the output side's grant
  output logic         response_valid,
  output logic [63:0]  response_word,
  input  logic         response_grant
);

  typedef enum logic [2:0] {
    IDLE,
    TABLE_READ,
    TABLE_DATA,
    PART_READ,
    RESPONSE_HEADER,
    RESPONSE_DATA
  } state_t;

  localparam logic [3:0] SPACE_REGISTERS = 4'd0;
  localparam logic [3:0] SPACE_TABLE     = 4'd1;

  state_t      state;
  logic        register_access;
  logic        template_request;
  logic [3:0]  part_select;
  logic [63:0] register_data;
  logic [63:0] part_data;
  logic        part_valid;
  logic        response_load;
  logic [63:0] response_next;
  logic [3:0]  response_space;
  logic [15:0] response_address;
  logic [63:0] response_data;
  logic [63:0] response_header;
  logic        spine_clk;
  logic        read_clk;

  // Request decode
  assign register_access  = request_valid & (request_space == SPACE_REGISTERS);
  assign table_select     = request_valid & (request_space == SPACE_TABLE);
  assign template_request = request_valid & (request_space[3:1] != 3'd0);

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      part_select[p] = template_request & (request_space == 4'(p + 2));
    end
  end

  assign table_write      = request_write;
  assign table_address    = request_address[7:0];
  assign table_write_data = request_data[31:0];

  // ==========================================================================
  // Registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= 16'd0;
      scale     <= 4'd0;
    end else if (register_access & request_write) begin
      if (request_address[1:0] == 2'd0) begin
        threshold <= request_data[15:0];
      end
      if (request_address[1:0] == 2'd1) begin
        scale <= request_data[3:0];
      end
    end
  end

  // First cycle of a new threshold
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_load <= 1'b0;
    end else begin
      threshold_load <= register_access & request_write & (request_address[1:0] == 2'd0);
    end
  end

  always_comb begin
    case (request_address[1:0])
      2'd0:    register_data = {48'd0, threshold};
      2'd1:    register_data = {60'd0, scale};
      2'd2:    register_data = {48'd0, errors};
      default: register_data = 64'd0;
    endcase
  end

  // ==========================================================================
  // Spine
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_sel   <= 4'd0;
      cfg_write <= 1'b0;
      cfg_addr  <= 6'd0;
    end else begin
      cfg_sel <= part_select;
      if (template_request) begin
        cfg_write <= request_write;
        cfg_addr  <= request_address[5:0];
      end
    end
  end

  clk_gate u_spine_gate (
    .clk       (clk),
    .enable    (template_request & request_write),
    .test_mode (test_mode),
    .gated_clk (spine_clk)
  );

  always_ff @(posedge spine_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_wdata <= 64'd0;
    end else begin
      cfg_wdata <= request_data;
    end
  end

  assign template_access = cfg_sel != 4'd0;

  // Read data register. A partition drives zero outside its read valid
  // cycle, so the four buses are combined with an OR and need no select.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= cfg_rvalid != 4'd0;
    end
  end

  clk_gate u_read_gate (
    .clk       (clk),
    .enable    (cfg_rvalid != 4'd0),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    part_data <= cfg_rdata[63:0] | cfg_rdata[127:64] | cfg_rdata[191:128] | cfg_rdata[255:192];
  end

  // ==========================================================================
  // Read sequence
  // ==========================================================================

  // The table data register holds the entry two cycles after the access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        TABLE_READ:      state <= TABLE_DATA;
        TABLE_DATA:      state <= IDLE;
        PART_READ:       state <= part_valid ? IDLE : PART_READ;
        RESPONSE_HEADER: state <= RESPONSE_DATA;
        RESPONSE_DATA:   state <= IDLE;
        default: begin
          if (table_select & ~request_write) begin
            state <= TABLE_READ;
          end else if (template_request & ~request_write) begin
            state <= PART_READ;
          end else if (response_grant) begin
            state <= RESPONSE_HEADER;
          end
        end
      endcase
    end
  end

  always_comb begin
    response_load = 1'b0;
    response_next = register_data;
    if (register_access & ~request_write) begin
      response_load = 1'b1;
    end
    if (state == TABLE_DATA) begin
      response_load = 1'b1;
      response_next = {32'd0, table_read_data};
    end
    if ((state == PART_READ) & part_valid) begin
      response_load = 1'b1;
      response_next = part_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid   <= 1'b0;
      response_space   <= 4'd0;
      response_address <= 16'd0;
    end else begin
      if (response_load) begin
        response_valid <= 1'b1;
      end else if (state == RESPONSE_DATA) begin
        response_valid <= 1'b0;
      end
      if (request_valid) begin
        response_space   <= request_space;
        response_address <= request_address;
      end
    end
  end

  // The response is held with an enable rather than a clock gate. The hold
  // path keeps these registers beside their load logic in the input region,
  // at the input end of the scan chains, instead of out along the spine.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_data <= 64'd0;
    end else if (response_load) begin
      response_data <= response_next;
    end
  end

  // Words of the granted response, zero in every other cycle
  assign response_header = {4'd2, response_space, 40'd0, response_address};
  assign response_word   = ({64{state == RESPONSE_HEADER}} & response_header) |
                           ({64{state == RESPONSE_DATA}} & response_data);

  assign config_idle = (state == IDLE) & ~response_valid;

endmodule
