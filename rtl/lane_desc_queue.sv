// ---------------------------------------------------------------------
// lane_desc_queue.sv  Descriptor beats awaiting decode
// ---------------------------------------------------------------------
module lane_desc_queue #(
  parameter int DEPTH = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              push,
  input  logic [511:0]      push_data,
  input  logic [3:0]        push_mask,
  input  logic [15:0]       push_used,
  input  logic [15:0]       push_keep,
  input  logic [3:0]        push_range_error,
  input  logic              push_last,
  input  logic              push_error,

  output logic              full,
  output logic              room_next,

  // Walk head, or the beat being pushed while the walk has no entry
  input  logic              pop,
  output logic              valid,
  output logic [15:0][13:0] span_address,
  output logic [15:0][14:0] span_length,
  output logic [15:0]       span_keep,
  output logic [15:0]       head_keep,
  output logic              column_last,

  // Decode head
  input  logic              decode_pop,
  output logic              decode_valid,
  output logic [15:0][14:0] decode_length,
  output logic [15:0]       decode_keep,
  output logic [3:0]        row_mask,
  output logic [3:0]        row_range_error,
  output logic              decode_last,
  output logic              column_error
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  // Entry layout
  localparam int F_ADDRESS     = 0;
  localparam int F_LENGTH      = 16 * 14;
  localparam int F_KEEP        = F_LENGTH + 16 * 15;
  localparam int F_MASK        = F_KEEP + 16;
  localparam int F_RANGE_ERROR = F_MASK + 4;
  localparam int F_LAST        = F_RANGE_ERROR + 4;
  localparam int F_ERROR       = F_LAST + 1;
  localparam int ENTRY_WIDTH   = F_ERROR + 1;

  // ===================================================================
  // Pointers
  // ===================================================================
  // The span walk and the row decode read the queue with pointers of
  // their own, so that a column end held in the egress stops only the
  // decode. An entry is free once both have passed it. All pointers are
  // one-hot. The walk's head select has one more bit, set while the walk
  // has no entry, which shows the beat being pushed. The pops come late
  // in the cycle, so each update is formed for both outcomes and the pop
  // only chooses. No push arrives while the queue is full.
  logic [DEPTH-1:0]       write_select;
  logic [DEPTH-1:0]       read_select;
  logic [DEPTH:0]         head_select;
  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] count_hold;
  logic [COUNT_WIDTH-1:0] count_pop;
  logic [DEPTH-1:0]       read_select_pop;
  logic [DEPTH:0]         head_hold;
  logic [DEPTH:0]         head_pop;

  logic [DEPTH-1:0]       decode_select;
  logic [COUNT_WIDTH-1:0] decode_count;
  logic [COUNT_WIDTH-1:0] decode_count_hold;
  logic [COUNT_WIDTH-1:0] decode_count_pop;

  assign count_hold      = count + COUNT_WIDTH'(push);
  assign count_pop       = count_hold - 1'b1;
  assign read_select_pop = {read_select[DEPTH-2:0], read_select[DEPTH-1]};
  assign head_hold       = count_hold == '0 ? (DEPTH+1)'(1) << DEPTH : {1'b0, read_select};
  assign head_pop        = count_pop == '0 ? (DEPTH+1)'(1) << DEPTH : {1'b0, read_select_pop};

  assign decode_count_hold = decode_count + COUNT_WIDTH'(push);
  assign decode_count_pop  = decode_count_hold - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select  <= DEPTH'(1);
      head_select  <= (DEPTH+1)'(1) << DEPTH;
      count        <= '0;
      valid        <= 1'b0;
      full         <= 1'b0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= read_select_pop;
        head_select <= head_pop;
        count       <= count_pop;
        valid       <= count_pop != '0;
      end else begin
        head_select <= head_hold;
        count       <= count_hold;
        valid       <= count_hold != '0;
      end
      full <= (!pop && count_hold == COUNT_WIDTH'(DEPTH))
           || (!decode_pop && decode_count_hold == COUNT_WIDTH'(DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_select <= DEPTH'(1);
      decode_count  <= '0;
      decode_valid  <= 1'b0;
    end else if (decode_pop) begin
      decode_select <= {decode_select[DEPTH-2:0], decode_select[DEPTH-1]};
      decode_count  <= decode_count_pop;
      decode_valid  <= decode_count_pop != '0;
    end else begin
      decode_count  <= decode_count_hold;
      decode_valid  <= decode_count_hold != '0;
    end
  end

  // Room for a push in the next cycle, whatever pops in this one
  assign room_next = count_hold < COUNT_WIDTH'(DEPTH) && decode_count_hold < COUNT_WIDTH'(DEPTH);

  // ===================================================================
  // Entry storage
  // ===================================================================
  // Address bits above the buffer size are dropped, and so is the top
  // length bit, because a kept span lies inside the buffer.
  logic [ENTRY_WIDTH-1:0] push_entry;

  always_comb begin
    push_entry = '0;
    for (int span = 0; span < 16; span++) begin
      push_entry[F_ADDRESS + 14*span +: 14] = push_data[32*span +: 14];
      push_entry[F_LENGTH + 15*span +: 15]  = push_data[32*span + 16 +: 15];
    end
    push_entry[F_KEEP +: 16]       = push_keep;
    push_entry[F_MASK +: 4]        = push_mask;
    push_entry[F_RANGE_ERROR +: 4] = push_range_error;
    push_entry[F_LAST]             = push_last;
    push_entry[F_ERROR]            = push_error;
  end

  logic [DEPTH-1:0][ENTRY_WIDTH-1:0] entry;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic                   entry_clock;
    logic [ENTRY_WIDTH-1:0] stored;

    sce_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_select[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= push_entry;
    end

    assign entry[index] = stored;
  end

  // ===================================================================
  // Head
  // ===================================================================
  // The walk may start on a beat in the cycle it is pushed. Its keep bits
  // are then the used bits, since the span check is too late for the walk
  // and the walk skips a beat with a span outside the buffer. The stored
  // head's own keep bits go out apart for the walk's done test.
  logic [ENTRY_WIDTH-1:0] bypass_entry;
  logic [ENTRY_WIDTH-1:0] head;

  always_comb begin
    bypass_entry               = push_entry;
    bypass_entry[F_KEEP +: 16] = push_used;
    head                       = {ENTRY_WIDTH{head_select[DEPTH]}} & bypass_entry;
    head_keep                  = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head      = head | ({ENTRY_WIDTH{head_select[index]}} & entry[index]);
      head_keep = head_keep | ({16{read_select[index]}} & entry[index][F_KEEP +: 16]);
    end
  end

  always_comb begin
    for (int span = 0; span < 16; span++) begin
      span_address[span] = head[F_ADDRESS + 14*span +: 14];
      span_length[span]  = head[F_LENGTH + 15*span +: 15];
    end
  end

  assign span_keep   = head[F_KEEP +: 16];
  assign column_last = head[F_LAST];

  logic [ENTRY_WIDTH-1:0] decode_head;

  always_comb begin
    decode_head = '0;
    for (int index = 0; index < DEPTH; index++) begin
      decode_head = decode_head | ({ENTRY_WIDTH{decode_select[index]}} & entry[index]);
    end
    for (int span = 0; span < 16; span++) begin
      decode_length[span] = decode_head[F_LENGTH + 15*span +: 15];
    end
  end

  assign decode_keep     = decode_head[F_KEEP +: 16];
  assign row_mask        = decode_head[F_MASK +: 4];
  assign row_range_error = decode_head[F_RANGE_ERROR +: 4];
  assign decode_last     = decode_head[F_LAST];
  assign column_error    = decode_head[F_ERROR];

endmodule
