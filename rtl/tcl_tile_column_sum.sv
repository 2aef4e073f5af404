module tcl_tile_column_sum
  import tcl_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic [TILE_TRACKS-1:0][WEIGHT_BITS-1:0]   weight,
  input  logic [TILE_TRACKS-1:0][PRODUCT_BITS-1:0]  product,
  output logic [SUM_WEIGHT_BITS-1:0]                local_weight,
  output logic [SUM_TIME_BITS-1:0]                  local_time
);

  // 16 terms of 31 and of 31 x 65535 need 9 and 25 bits
  localparam int WEIGHT_WIDTH = WEIGHT_BITS + $clog2(TILE_TRACKS);
  localparam int TIME_WIDTH = PRODUCT_BITS + $clog2(TILE_TRACKS);

  logic [TILE_TRACKS-1:0][WEIGHT_WIDTH-1:0] weight_term;
  logic [TILE_TRACKS-1:0][TIME_WIDTH-1:0]   time_term;

  for (genvar track = 0; track < TILE_TRACKS; track++) begin : g_term
    assign weight_term[track] = WEIGHT_WIDTH'(weight[track]);
    assign time_term[track] = TIME_WIDTH'(product[track]);
  end

  // carry-save reduction, cycle T+1
  logic [WEIGHT_WIDTH-1:0] weight_sum_next;
  logic [WEIGHT_WIDTH-1:0] weight_carry_next;
  logic [TIME_WIDTH-1:0]   time_sum_next;
  logic [TIME_WIDTH-1:0]   time_carry_next;

  tcl_tile_carry_save #(
    .WIDTH (WEIGHT_WIDTH)
  ) u_weight_tree (
    .operand (weight_term),
    .sum     (weight_sum_next),
    .carry   (weight_carry_next)
  );

  tcl_tile_carry_save #(
    .WIDTH (TIME_WIDTH)
  ) u_time_tree (
    .operand (time_term),
    .sum     (time_sum_next),
    .carry   (time_carry_next)
  );

  logic [WEIGHT_WIDTH-1:0] weight_sum;
  logic [WEIGHT_WIDTH-1:0] weight_carry;
  logic [TIME_WIDTH-1:0]   time_sum;
  logic [TIME_WIDTH-1:0]   time_carry;

  always_ff @(posedge clk) begin
    weight_sum <= weight_sum_next;
    weight_carry <= weight_carry_next;
    time_sum <= time_sum_next;
    time_carry <= time_carry_next;
  end

  // carry-propagate, cycle T+2
  // the chain adds these terms with nothing in front of its adder, so reset
  // clears them here. a group that entered three cycles before reset can still
  // reach sum_out in the first reset cycle.
  logic [WEIGHT_WIDTH-1:0] weight_total;
  logic [TIME_WIDTH-1:0]   time_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_total <= '0;
      time_total <= '0;
    end else begin
      weight_total <= weight_sum + weight_carry;
      time_total <= time_sum + time_carry;
    end
  end

  assign local_weight = SUM_WEIGHT_BITS'(weight_total);
  assign local_time = SUM_TIME_BITS'(time_total);

endmodule
