// ---------------------------------------------------------------------
// lane_byte_crossbar.sv  Gathers read bytes into one 16-byte chunk
// ---------------------------------------------------------------------
module lane_byte_crossbar #(
  parameter int BANKS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Read data with its byte lanes
  input  logic [BANKS-1:0][63:0] bank_data,
  input  logic [BANKS-1:0][2:0]  bank_rotate,
  input  logic [BANKS-1:0][15:0] bank_mask,
  input  logic                   data_valid,
  input  logic                   data_marker,
  input  logic [3:0]             data_position,
  input  logic [4:0]             data_bytes,

  // Gathered chunk
  output logic [127:0]           gathered,
  output logic                   gathered_valid,
  output logic                   gathered_marker,
  output logic [15:0]            gathered_cover,
  output logic [15:0]            gathered_below,
  output logic [4:0]             gathered_sum,
  output logic                   following,
  output logic                   following_marker,

  output logic                   busy
);

  localparam int GROUPS = (BANKS + 3) / 4;

  // First stage, one per group of four banks
  // Each bank rotates its word so that byte k lands in lane k mod 8, and
  // the mask picks lane k or k + 8. Lanes without a read are zero, which
  // also hides the unknown output of a macro that was not enabled.
  logic [GROUPS-1:0][127:0] group_bytes;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [127:0] merged;

    always_comb begin
      merged = '0;
      for (int member = 0; member < 4; member++) begin
        if (4 * group + member < BANKS) begin
          logic [63:0] rotated;
          rotated = 64'(({bank_data[4*group+member], bank_data[4*group+member]} << (8 * bank_rotate[4*group+member])) >> 64);
          for (int lane = 0; lane < 16; lane++) begin
            merged[8*lane +: 8] = merged[8*lane +: 8]
                                | ({8{bank_mask[4*group+member][lane]}} & rotated[8*(lane % 8) +: 8]);
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      group_bytes[group] <= merged;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gathered_valid <= 1'b0;
    end else begin
      gathered_valid <= data_valid;
    end
  end

  // Chunk lanes for the packer
  // The lanes that the chunk covers and those ahead of its start are formed
  // here, so that the packer only selects.
  logic [15:0] covered;
  logic [15:0] leading;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      logic [3:0] offset;
      offset        = 4'(lane) - data_position;
      covered[lane] = {1'b0, offset} < data_bytes;
      leading[lane] = 4'(lane) < data_position;
    end
  end

  always_ff @(posedge clk) begin
    gathered_marker <= data_marker;
    gathered_cover  <= covered;
    gathered_below  <= leading;
    gathered_sum    <= {1'b0, data_position} + data_bytes;
  end

  // Second stage
  always_comb begin
    gathered = '0;
    for (int group = 0; group < GROUPS; group++) begin
      gathered = gathered | group_bytes[group];
    end
  end

  assign following        = data_valid;
  assign following_marker = data_marker;
  assign busy      = gathered_valid;

endmodule
