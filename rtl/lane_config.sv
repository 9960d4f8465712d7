// ---------------------------------------------------------------------
// lane_config.sv  Lane configuration registers
// ---------------------------------------------------------------------
module lane_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cfg_valid,
  input  logic [3:0]  cfg_addr,
  input  logic [31:0] cfg_data,

  output logic [31:0] column_base
);

  // Port registers
  logic        write_valid;
  logic [3:0]  write_address;
  logic [31:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= cfg_addr;
    write_data    <= cfg_data;
  end

  // COLUMN_BASE
  // CONTROL (address 1) is reserved in this revision, so it holds no flops.
  logic base_enable;
  logic base_clock;

  assign base_enable = !rst_n || (write_valid && write_address == 4'h0);

  sce_clock_gate u_base_gate (
    .clk         (clk),
    .enable      (base_enable),
    .test_enable (scan_en),
    .gated_clk   (base_clock)
  );

  always_ff @(posedge base_clock) begin
    if (!rst_n) begin
      column_base <= 32'd0;
    end else begin
      column_base <= write_data;
    end
  end

endmodule
