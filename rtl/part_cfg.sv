// ============================================================================
// part_cfg.sv : configuration spine slave of the template memory
// ============================================================================

module part_cfg (
  input  logic        clk,
  input  logic        rst_n,

  // Spine
  input  logic        cfg_sel,
  input  logic        cfg_write,
  input  logic [5:0]  cfg_addr,
  input  logic [63:0] cfg_wdata,
  output logic [63:0] cfg_rdata,
  output logic        cfg_rvalid,

  // Access to the memory port
  output logic        access,
  output logic        access_write,
  output logic [5:0]  access_addr,
  output logic [63:0] access_wdata,
  input  logic [63:0] mem_rdata
);

  logic read_pending [2];

  // Request register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access       <= 1'b0;
      access_write <= 1'b0;
      access_addr  <= '0;
      access_wdata <= '0;
    end else begin
      access       <= cfg_sel;
      access_write <= cfg_write;
      access_addr  <= cfg_addr;
      access_wdata <= cfg_wdata;
    end
  end

  // Read response, cfg_rvalid four cycles after cfg_sel
  // Read data is zero outside the cfg_rvalid cycle, so the spine can OR the partitions' buses.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending[0] <= 1'b0;
      read_pending[1] <= 1'b0;
      cfg_rvalid      <= 1'b0;
      cfg_rdata       <= '0;
    end else begin
      read_pending[0] <= access & ~access_write;
      read_pending[1] <= read_pending[0];
      cfg_rvalid      <= read_pending[1];
      cfg_rdata       <= read_pending[1] ? mem_rdata : '0;
    end
  end

endmodule
