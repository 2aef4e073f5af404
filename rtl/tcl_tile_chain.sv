module tcl_tile_chain
  import tcl_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic [COLUMNS-1:0][SUM_WEIGHT_BITS-1:0]   local_weight,
  input  logic [COLUMNS-1:0][SUM_TIME_BITS-1:0]     local_time,
  input  logic [COLUMNS-1:0][SUM_WEIGHT_BITS-1:0]   sum_in_weight,
  input  logic [COLUMNS-1:0][SUM_TIME_BITS-1:0]     sum_in_time,
  output logic [COLUMNS-1:0][SUM_WEIGHT_BITS-1:0]   sum_out_weight,
  output logic [COLUMNS-1:0][SUM_TIME_BITS-1:0]     sum_out_time
);

  // The local terms are masked with the reset port itself rather than a
  // registered copy, so the tile adds 0 from the first edge of reset. The
  // sum_in operand has nothing in front of the adder because it carries the
  // channel wire.
  logic [COLUMNS-1:0][SUM_WEIGHT_BITS-1:0] weight_term;
  logic [COLUMNS-1:0][SUM_TIME_BITS-1:0]   time_term;

  assign weight_term = local_weight & {(COLUMNS*SUM_WEIGHT_BITS){rst_n}};
  assign time_term = local_time & {(COLUMNS*SUM_TIME_BITS){rst_n}};

  always_ff @(posedge clk) begin
    for (int column = 0; column < COLUMNS; column++) begin
      sum_out_weight[column] <= sum_in_weight[column] + weight_term[column];
      sum_out_time[column] <= sum_in_time[column] + time_term[column];
    end
  end

endmodule
