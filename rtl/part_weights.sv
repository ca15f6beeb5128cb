// ============================================================================
// part_weights.sv : shadow weights and their load from the template memory
// ============================================================================

module part_weights
  import trg_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  // Pass start, from the column register
  input  logic                   col_valid,
  input  logic                   col_pass_first,
  input  logic [1:0]             col_pass,

  // Configuration access
  input  logic                   access,
  input  logic                   access_write,
  input  logic [5:0]             access_addr,
  input  logic [63:0]            access_wdata,

  // Template memory port
  output logic                   mem_enable,
  output logic                   mem_write,
  output logic [5:0]             mem_addr,
  output logic [63:0]            mem_wdata,
  input  logic [44:0]            mem_rdata,

  // Lanes
  output logic                   swap,
  output logic [LANES-1:0][44:0] shadow
);

  localparam int LANE_BITS = $clog2(LANES);

  logic                 load_busy;
  logic [5:0]           load_addr;
  logic [LANE_BITS-1:0] load_lane;
  logic [1:0]           next_pass;
  logic                 issue;

  logic                 read_valid [2];
  logic [LANE_BITS-1:0] read_lane  [2];

  // Pass start
  assign swap      = col_valid & col_pass_first;
  assign next_pass = (col_pass == 2'(PASSES - 1)) ? 2'd0 : col_pass + 2'd1;

  // Load sequence
  assign issue = load_busy & ~access;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_busy <= 1'b1;
      load_addr <= '0;
      load_lane <= '0;
    end else if (access) begin
      load_busy <= 1'b1;
      load_addr <= '0;
      load_lane <= '0;
    end else if (swap) begin
      load_busy <= 1'b1;
      load_addr <= 6'(next_pass * LANES);
      load_lane <= '0;
    end else if (load_busy) begin
      load_addr <= load_addr + 6'd1;
      load_lane <= load_lane + 1'b1;
      if (load_lane == LANE_BITS'(LANES - 1)) begin
        load_busy <= 1'b0;
      end
    end
  end

  // Memory port, configuration first
  assign mem_enable = access | issue;
  assign mem_write  = access & access_write;
  assign mem_addr   = access ? access_addr : load_addr;
  assign mem_wdata  = access_wdata;

  // Read tags, two cycles to the data register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid[0] <= 1'b0;
      read_valid[1] <= 1'b0;
      read_lane[0]  <= '0;
      read_lane[1]  <= '0;
    end else begin
      read_valid[0] <= issue;
      read_valid[1] <= read_valid[0];
      read_lane[0]  <= load_lane;
      read_lane[1]  <= read_lane[0];
    end
  end

  // Shadow registers
  for (genvar l = 0; l < LANES; l++) begin : g_shadow
    logic        shadow_clk;
    logic [44:0] shadow_word;

    clk_gate u_shadow_gate (
      .clk       (clk),
      .enable    (read_valid[1] && read_lane[1] == LANE_BITS'(l)),
      .test_mode (test_mode),
      .gated_clk (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      shadow_word <= mem_rdata;
    end

    assign shadow[l] = shadow_word;
  end

endmodule
