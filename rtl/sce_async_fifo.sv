// ---------------------------------------------------------------------
// sce_async_fifo.sv  Gray-pointer clock-crossing FIFO
// ---------------------------------------------------------------------
module sce_async_fifo #(
  parameter int WIDTH         = 8,
  parameter int DEPTH         = 8,
  parameter int SELECT_COPIES = 1
) (
  input  logic                   scan_en,

  input  logic                   wr_clk,
  input  logic                   wr_reset,
  input  logic                   wr_push,
  input  logic [WIDTH-1:0]       wr_data,
  output logic                   wr_full,
  output logic [$clog2(DEPTH):0] wr_count,

  input  logic                   rd_clk,
  input  logic                   rd_reset,
  input  logic                   rd_pop,
  output logic [WIDTH-1:0]       rd_data,
  output logic                   rd_empty
);

  localparam int ADDR       = $clog2(DEPTH);
  localparam int COPY_SHARE = (WIDTH + SELECT_COPIES - 1) / SELECT_COPIES;

  // write side
  logic [ADDR:0]    wr_bin;
  logic [ADDR:0]    wr_bin_next;
  logic [ADDR:0]    wr_bin_step;
  logic [ADDR:0]    wr_gray;
  logic [ADDR:0]    wr_gray_next;
  logic [ADDR:0]    wr_gray_step;
  logic [DEPTH-1:0] wr_hot;
  logic [ADDR:0]    rd_gray_seen;
  logic [ADDR:0]    rd_bin_seen;
  logic             full_if_hold;
  logic             full_if_push;

  // read side
  logic [ADDR:0]    rd_bin;
  logic [ADDR:0]    rd_bin_next;
  logic [ADDR:0]    rd_bin_step;
  logic [ADDR:0]    rd_gray;
  logic [ADDR:0]    rd_gray_next;
  logic [ADDR:0]    rd_gray_step;
  logic [DEPTH-1:0] rd_hot;
  logic [DEPTH-1:0] rd_hot_next;
  logic [DEPTH-1:0] rd_select [SELECT_COPIES];
  logic [ADDR:0]    wr_gray_seen;
  logic             empty_if_hold;
  logic             empty_if_pop;
  logic             empty_next;
  logic [DEPTH-1:0] select_if_hold;
  logic [DEPTH-1:0] select_if_pop;

  // ===================================================================
  // Write side
  // ===================================================================

  // Both outcomes are formed from registers, so the late push (and the
  // late pop below) only selects between them.
  assign wr_bin_next  = wr_bin + {{ADDR{1'b0}}, wr_push};
  assign wr_gray_next = wr_bin_next ^ (wr_bin_next >> 1);
  assign wr_bin_step  = wr_bin + 1'b1;
  assign wr_gray_step = wr_bin_step ^ (wr_bin_step >> 1);
  assign full_if_hold = wr_gray == {~rd_gray_seen[ADDR:ADDR-1], rd_gray_seen[ADDR-2:0]};
  assign full_if_push = wr_gray_step == {~rd_gray_seen[ADDR:ADDR-1], rd_gray_seen[ADDR-2:0]};

  always_ff @(posedge wr_clk) begin
    if (wr_reset) begin
      wr_bin  <= '0;
      wr_gray <= '0;
      wr_hot  <= {{(DEPTH-1){1'b0}}, 1'b1};
      wr_full <= 1'b0;
    end else begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_gray_next;
      if (wr_push) begin
        wr_hot <= {wr_hot[DEPTH-2:0], wr_hot[DEPTH-1]};
      end
      wr_full <= wr_push ? full_if_push : full_if_hold;
    end
  end

  sce_sync #(.WIDTH(ADDR + 1)) u_rd_gray_sync (
    .clk   (wr_clk),
    .reset (wr_reset),
    .d     (rd_gray),
    .q     (rd_gray_seen)
  );

  // occupancy as seen from the write side, never below the true count
  always_comb begin
    rd_bin_seen[ADDR] = rd_gray_seen[ADDR];
    for (int i = ADDR - 1; i >= 0; i--) begin
      rd_bin_seen[i] = rd_bin_seen[i+1] ^ rd_gray_seen[i];
    end
  end

  assign wr_count = wr_bin - rd_bin_seen;

  // ===================================================================
  // Storage
  // ===================================================================

  // One clock gate per entry takes the place of a load-enable mux on
  // every bit. Entries hold no reset because the read select never
  // points at an entry that has not been written.
  logic [DEPTH-1:0] entry_clk;
  logic [WIDTH-1:0] entry_word [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] word;

    sce_clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (wr_push & wr_hot[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      word <= wr_data;
    end

    assign entry_word[i] = word;
  end

  // ===================================================================
  // Read side
  // ===================================================================

  sce_sync #(.WIDTH(ADDR + 1)) u_wr_gray_sync (
    .clk   (rd_clk),
    .reset (rd_reset),
    .d     (wr_gray),
    .q     (wr_gray_seen)
  );

  assign rd_bin_next   = rd_bin + {{ADDR{1'b0}}, rd_pop};
  assign rd_gray_next  = rd_bin_next ^ (rd_bin_next >> 1);
  assign rd_bin_step   = rd_bin + 1'b1;
  assign rd_gray_step  = rd_bin_step ^ (rd_bin_step >> 1);
  assign rd_hot_next   = rd_pop ? {rd_hot[DEPTH-2:0], rd_hot[DEPTH-1]} : rd_hot;
  assign empty_if_hold = rd_gray == wr_gray_seen;
  assign empty_if_pop  = rd_gray_step == wr_gray_seen;
  assign empty_next    = rd_pop ? empty_if_pop : empty_if_hold;

  assign select_if_hold = empty_if_hold ? '0 : rd_hot;
  assign select_if_pop  = empty_if_pop ? '0 : {rd_hot[DEPTH-2:0], rd_hot[DEPTH-1]};

  always_ff @(posedge rd_clk) begin
    if (rd_reset) begin
      rd_bin   <= '0;
      rd_gray  <= '0;
      rd_hot   <= {{(DEPTH-1){1'b0}}, 1'b1};
      rd_empty <= 1'b1;
    end else begin
      rd_bin   <= rd_bin_next;
      rd_gray  <= rd_gray_next;
      rd_hot   <= rd_hot_next;
      rd_empty <= empty_next;
    end
  end

  // The select is cleared while empty, so the read data is zero then.
  // Each copy drives its own share of the read mux, which keeps a deep
  // fanout tree off the egress port paths.
  for (genvar k = 0; k < SELECT_COPIES; k++) begin : g_select
    always_ff @(posedge rd_clk) begin
      if (rd_reset) begin
        rd_select[k] <= '0;
      end else begin
        rd_select[k] <= rd_pop ? select_if_pop : select_if_hold;
      end
    end
  end

  // read mux
  always_comb begin
    rd_data = '0;
    for (int b = 0; b < WIDTH; b++) begin
      for (int i = 0; i < DEPTH; i++) begin
        rd_data[b] = rd_data[b] | (entry_word[i][b] & rd_select[b / COPY_SHARE][i]);
      end
    end
  end

endmodule
