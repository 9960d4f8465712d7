// ---------------------------------------------------------------------
// lane_prefix_sum.sv  Running offset, two offsets a cycle
// ---------------------------------------------------------------------
module lane_prefix_sum (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] column_base,

  // Row pair
  // verilator lint_off UNUSEDSIGNAL
  input  logic        pair_valid,
  input  logic [1:0]  pair_count,
  input  logic [17:0] pair_length_a,
  input  logic [17:0] pair_length_b,
  input  logic [18:0] pair_sum,
  input  logic        pair_column_end,
  input  logic        pair_error,

  // Egress offsets state, now and in the next cycle, and the port taking
  // the offsets word in this cycle
  input  logic [1:0]  egress_state,
  input  logic [1:0]  egress_state_next,
  input  logic        egress_take,
  // verilator lint_on UNUSEDSIGNAL

  output logic        advance,

  // Offsets
  output logic        offsets_valid,
  output logic [1:0]  offsets_count,
  output logic [31:0] offsets_a,
  output logic [31:0] offsets_b,
  output logic        offsets_column_end,
  output logic        offsets_error
);

  logic [31:0] running;
  logic [31:0] running_sum;
  logic        fresh;

  // Hold enable
  // The offsets path advances while the egress holds no offsets word and
  // no column end waits, or in the cycle in which the port takes the one
  // word it holds. The empty state is registered from the egress next
  // state, so the loop sees a flop and the take, which the egress forms
  // from its own registers.
  logic empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty <= 1'b1;
    end else begin
      empty <= egress_state_next == 2'b00;
    end
  end

  assign advance = empty || (egress_state == 2'b01 && egress_take);

  // Running offset
  // The pair sum arrives from the decoder, so the loop is a two-input add.
  assign running_sum = running + 32'(pair_sum);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offsets_valid <= 1'b0;
      fresh         <= 1'b1;
    end else if (advance) begin
      offsets_valid <= pair_valid;
      if (pair_valid) begin
        fresh <= pair_column_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      offsets_count      <= pair_count;
      offsets_column_end <= pair_column_end;
      offsets_error      <= pair_error;
      if (pair_valid) begin
        offsets_a <= running + 32'(pair_length_a);
        offsets_b <= running_sum;
        if (pair_column_end) begin
          running <= column_base;
        end else begin
          running <= running_sum;
        end
      end else if (fresh) begin
        running <= column_base;
      end
    end
  end

endmodule
