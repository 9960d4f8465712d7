// ---------------------------------------------------------------------
// lane_bank_array.sv  Bank memories with their read lane registers
// ---------------------------------------------------------------------
module lane_bank_array #(
  parameter int BANKS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Fill writes
  input  logic [64*BANKS-1:0]    fill_data,
  input  logic                   fill_beat,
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

  // Chunk tag through the memory stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= chunk_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_marker   <= chunk_marker;
    data_position <= chunk_position;
    data_bytes    <= chunk_bytes;
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    // The macro registers its own inputs, so the chunk decode and the fill
    // from the port register drive its pins. A fill never meets a read,
    // because it waits until the chunk register is empty. Address and
    // write are therefore chosen by the bank's own read, and only the
    // enable waits for the fill to issue.
    sce_bank_ram u_ram (
      .clk        (clk),
      .enable     (fill_issue || read_valid[bank]),
      .write      (fill_beat && !read_valid[bank]),
      .address    (read_valid[bank] ? read_row[bank] : fill_row),
      .write_data (fill_data[64*bank +: 64]),
      .read_data  (bank_data[bank])
    );

    // Byte lanes of the read, formed while the macro reads
    logic       reading;
    logic [3:0] position;
    logic [3:0] count;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reading <= 1'b0;
      end else begin
        reading <= read_valid[bank];
      end
    end

    always_ff @(posedge clk) begin
      bank_rotate[bank] <= read_rotate[bank];
      position          <= read_position[bank];
      count             <= read_count[bank];
    end

    always_comb begin
      for (int lane = 0; lane < 16; lane++) begin
        logic [3:0] offset;
        offset                = 4'(lane) - position;
        bank_mask[bank][lane] = reading && {1'b0, offset} < {1'b0, count};
      end
    end
  end

  assign busy = data_valid;

endmodule
