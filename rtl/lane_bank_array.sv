// ---------------------------------------------------------------------
// lane_bank_array.sv  Bank memories with their address registers
// ---------------------------------------------------------------------
module lane_bank_array #(
  parameter int BANKS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Fill writes
  input  logic                   fill_load,
  input  logic [64*BANKS-1:0]    fill_data,
  input  logic                   fill_issue,
  input  logic [7:0]             fill_row,

  // Reads
  input  logic [BANKS-1:0]       read_valid,
  input  logic [BANKS-1:0][7:0]  read_row,
  input  logic [BANKS-1:0][2:0]  read_rotate,
  input  logic [BANKS-1:0][3:0]  read_position,
  input  logic [BANKS-1:0][3:0]  read_count,

  // Chunk tag
  input  logic                   chunk_valid,
  input  logic                   chunk_marker,
  input  logic [3:0]             chunk_position,
  input  logic [4:0]             chunk_bytes,

  // Read data with its byte lanes
  output logic [BANKS-1:0][63:0] bank_data,
  output logic [BANKS-1:0][2:0]  bank_rotate,
  output logic [BANKS-1:0][15:0] bank_mask,
  output logic                   data_valid,
  output logic                   data_marker,
  output logic [3:0]             data_position,
  output logic [4:0]             data_bytes,

  output logic                   busy
);

  // Chunk tag through the address and memory stages
  logic       address_valid;
  logic       address_marker;
  logic [3:0] address_position;
  logic [4:0] address_bytes;
  logic       write_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      data_valid    <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      address_valid <= chunk_valid;
      data_valid    <= address_valid;
      write_pending <= fill_issue;
    end
  end

  always_ff @(posedge clk) begin
    address_marker   <= chunk_marker;
    address_position <= chunk_position;
    address_bytes    <= chunk_bytes;
    data_marker      <= address_marker;
    data_position    <= address_position;
    data_bytes       <= address_bytes;
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    // Address registers beside the macro
    logic        enable;
    logic        write;
    logic [7:0]  address;
    logic        reading;
    logic [2:0]  rotate;
    logic [3:0]  position;
    logic [3:0]  count;
    logic [63:0] write_data;
    logic        write_clock;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enable  <= 1'b0;
        write   <= 1'b0;
        address <= 8'd0;
        reading <= 1'b0;
      end else begin
        enable  <= fill_issue || read_valid[bank];
        write   <= fill_issue;
        address <= fill_issue ? fill_row : read_row[bank];
        reading <= read_valid[bank] && !fill_issue;
      end
    end

    always_ff @(posedge clk) begin
      rotate   <= read_rotate[bank];
      position <= read_position[bank];
      count    <= read_count[bank];
    end

    // Fill data
    sce_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (fill_load),
      .test_enable (scan_en),
      .gated_clk   (write_clock)
    );

    always_ff @(posedge write_clock) begin
      write_data <= fill_data[64*bank +: 64];
    end

    sce_bank_ram u_ram (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (bank_data[bank])
    );

    // Byte lanes of the read, formed while the macro reads
    logic [15:0] mask;

    always_comb begin
      for (int lane = 0; lane < 16; lane++) begin
        logic [3:0] offset;
        offset     = 4'(lane) - position;
        mask[lane] = reading && {1'b0, offset} < {1'b0, count};
      end
    end

    always_ff @(posedge clk) begin
      bank_rotate[bank] <= rotate;
      bank_mask[bank]   <= mask;
    end
  end

  assign busy = address_valid || data_valid || write_pending;

endmodule
