// ---------------------------------------------------------------------
// top_parser.sv  Ingress packet parser
// ---------------------------------------------------------------------
module top_parser (
  input  logic         clk,
  input  logic         reset,

  input  logic         fifo_empty,
  input  logic [31:0]  fifo_header,
  input  logic         fifo_last,
  output logic         fifo_pop,

  input  logic         beat_free,
  output logic         beat_load,
  output logic [7:0]   beat_lane,
  output logic [1:0]   beat_kind,
  output logic [7:0]   beat_row,
  output logic         beat_last,
  output logic         beat_data_load,

  output logic         cfg_capture,
  output logic         cfg_wait,
  output logic [7:0]   cfg_lane,
  input  logic         cfg_sent
);

  // ===================================================================
  // Encodings
  // ===================================================================

  localparam logic [1:0] PACKET_FILL   = 2'd0;
  localparam logic [1:0] PACKET_DESC   = 2'd1;
  localparam logic [1:0] PACKET_CONFIG = 2'd2;

  localparam logic [1:0] BEAT_FILL       = 2'd0;
  localparam logic [1:0] BEAT_DESC       = 2'd1;
  localparam logic [1:0] BEAT_DESC_ERROR = 2'd2;
  localparam logic [1:0] BEAT_NOTICE     = 2'd3;

  typedef enum logic [2:0] {
    HEADER,
    FILL,
    DESC,
    DROP,
    CONFIG,
    NOTICE
  } state_t;

  state_t       state;
  state_t       state_next;
  logic [7:0]   lane;
  logic [15:0]  remaining;
  logic [15:0]  remaining_next;
  logic [7:0]   row;
  logic [7:0]   row_next;
  logic         drop_after;
  logic         drop_after_next;
  logic         lane_load;

  // ===================================================================
  // Header fields
  // ===================================================================

  logic [1:0]   header_kind;
  logic [7:0]   header_lane;
  logic [7:0]   header_row;
  logic [15:0]  header_count;
  logic [16:0]  fill_end;
  logic         count_zero;
  logic         fill_bad;

  // bits 3:2 and 7 are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]  header;
  /* verilator lint_on UNUSEDSIGNAL */

  assign header       = fifo_header;
  assign header_kind  = header[1:0];
  assign header_lane  = 8'd1 << header[6:4];
  assign header_row   = header[15:8];
  assign header_count = header[31:16];

  assign fill_end   = {1'b0, header_count} + {9'd0, header_row};
  assign count_zero = header_count == 16'd0;
  assign fill_bad   = count_zero | (fill_end > 17'd256);

  // ===================================================================
  // Payload state
  // ===================================================================

  logic         fill_final;
  logic         desc_final;
  logic [3:0]   desc_mask;

  assign fill_final = remaining == 16'd1;
  assign desc_final = remaining <= 16'd4;

  always_comb begin
    case (remaining[1:0])
      2'd1:    desc_mask = 4'b0001;
      2'd2:    desc_mask = 4'b0011;
      2'd3:    desc_mask = 4'b0111;
      default: desc_mask = 4'b1111;
    endcase
    if (!desc_final) begin
      desc_mask = 4'b1111;
    end
  end

  // ===================================================================
  // Next state
  // ===================================================================

  always_comb begin
    state_next      = state;
    remaining_next  = remaining;
    row_next        = row;
    drop_after_next = drop_after;
    lane_load       = 1'b0;
    fifo_pop        = 1'b0;
    beat_load       = 1'b0;
    beat_lane       = lane;
    beat_kind       = BEAT_NOTICE;
    beat_row        = 8'd0;
    beat_last       = 1'b1;
    beat_data_load  = 1'b0;
    cfg_capture     = 1'b0;

    case (state)
      HEADER: begin
        if (!fifo_empty && beat_free) begin
          fifo_pop  = 1'b1;
          lane_load = 1'b1;
          beat_lane = header_lane;
          case (header_kind)
            PACKET_FILL: begin
              if (fill_bad || fifo_last) begin
                beat_load  = 1'b1;
                state_next = fifo_last ? HEADER : DROP;
              end else begin
                remaining_next = header_count;
                row_next       = header_row;
                state_next     = FILL;
              end
            end
            PACKET_DESC: begin
              if (count_zero || fifo_last) begin
                beat_load  = 1'b1;
                beat_kind  = (count_zero && fifo_last) ? BEAT_DESC : BEAT_DESC_ERROR;
                state_next = fifo_last ? HEADER : DROP;
              end else begin
                remaining_next = header_count;
                state_next     = DESC;
              end
            end
            PACKET_CONFIG: begin
              cfg_capture     = 1'b1;
              drop_after_next = !fifo_last;
              state_next      = CONFIG;
            end
            default: begin
              beat_load  = 1'b1;
              state_next = fifo_last ? HEADER : DROP;
            end
          endcase
        end
      end

      FILL: begin
        beat_kind = BEAT_FILL;
        beat_row  = row;
        beat_last = fifo_last | fill_final;
        if (!fifo_empty && beat_free) begin
          fifo_pop       = 1'b1;
          beat_load      = 1'b1;
          beat_data_load = 1'b1;
          remaining_next = remaining - 16'd1;
          row_next       = row + 8'd1;
          if (fifo_last && fill_final) begin
            state_next = HEADER;
          end else if (fifo_last || fill_final) begin
            drop_after_next = !fifo_last;
            state_next      = NOTICE;
          end
        end
      end

      // A descriptors beat that ends the count without tlast, or
      // carries tlast before the count, closes the column with error.
      DESC: begin
        beat_kind = (fifo_last ^ desc_final) ? BEAT_DESC_ERROR : BEAT_DESC;
        beat_row  = {4'd0, desc_mask};
        beat_last = fifo_last | desc_final;
        if (!fifo_empty && beat_free) begin
          fifo_pop       = 1'b1;
          beat_load      = 1'b1;
          beat_data_load = 1'b1;
          remaining_next = remaining - 16'd4;
          if (fifo_last) begin
            state_next = HEADER;
          end else if (desc_final) begin
            state_next = DROP;
          end
        end
      end

      DROP: begin
        if (!fifo_empty) begin
          fifo_pop = 1'b1;
          if (fifo_last) begin
            state_next = HEADER;
          end
        end
      end

      CONFIG: begin
        if (cfg_sent) begin
          state_next = drop_after ? NOTICE : HEADER;
        end
      end

      NOTICE: begin
        if (beat_free) begin
          beat_load  = 1'b1;
          state_next = drop_after ? DROP : HEADER;
        end
      end

      default: begin
        state_next = HEADER;
      end
    endcase
  end

  assign cfg_wait = state == CONFIG;
  assign cfg_lane = lane;

  // ===================================================================
  // Registers
  // ===================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      state      <= HEADER;
      lane       <= 8'd0;
      remaining  <= 16'd0;
      row        <= 8'd0;
      drop_after <= 1'b0;
    end else begin
      state      <= state_next;
      remaining  <= remaining_next;
      row        <= row_next;
      drop_after <= drop_after_next;
      if (lane_load) begin
        lane <= header_lane;
      end
    end
  end

endmodule
