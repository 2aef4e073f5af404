module tcl_tile_column_sum
  import tcl_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic [TILE_TRACKS-1:0][WEIGHT_BITS-1:0]   weight,
  input  logic [TILE_TRACKS-1:0][PRODUCT_BITS-1:0]  product,
  output logic [SUM_WEIGHT_BITS-1:0]                weight_sum,
  output logic [SUM_WEIGHT_BITS-1:0]                weight_carry,
  output logic [SUM_TIME_BITS-1:0]                  time_sum,
  output logic [SUM_TIME_BITS-1:0]                  time_carry
);

  // the trees run at the width of the chain sums, because the chain adds the
  // pair without first resolving it. sum and carry then agree with the total
  // modulo that width, as the chain add itself does.
  logic [TILE_TRACKS-1:0][SUM_WEIGHT_BITS-1:0] weight_term;
  logic [TILE_TRACKS-1:0][SUM_TIME_BITS-1:0]   time_term;

  for (genvar track = 0; track < TILE_TRACKS; track++) begin : g_term
    assign weight_term[track] = SUM_WEIGHT_BITS'(weight[track]);
    assign time_term[track] = SUM_TIME_BITS'(product[track]);
  end

  // carry-save reduction, cycle T+2
  logic [SUM_WEIGHT_BITS-1:0] weight_sum_next;
  logic [SUM_WEIGHT_BITS-1:0] weight_carry_next;
  logic [SUM_TIME_BITS-1:0]   time_sum_next;
  logic [SUM_TIME_BITS-1:0]   time_carry_next;

  tcl_tile_carry_save #(
    .WIDTH (SUM_WEIGHT_BITS)
  ) u_weight_tree (
    .operand (weight_term),
    .sum     (weight_sum_next),
    .carry   (weight_carry_next)
  );

  tcl_tile_carry_save #(
    .WIDTH (SUM_TIME_BITS)
  ) u_time_tree (
    .operand (time_term),
    .sum     (time_sum_next),
    .carry   (time_carry_next)
  );

  // reset clears the pair here rather than in the chain, which keeps the
  // sum_in path to sum_out free of other logic. a group that entered three
  // cycles before reset can still reach sum_out in the first reset cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_sum <= '0;
      weight_carry <= '0;
      time_sum <= '0;
      time_carry <= '0;
    end else begin
      weight_sum <= weight_sum_next;
      weight_carry <= weight_carry_next;
      time_sum <= time_sum_next;
      time_carry <= time_carry_next;
    end
  end

endmodule
