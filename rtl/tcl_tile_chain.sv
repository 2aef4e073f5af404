module tcl_tile_chain
  import tcl_pkg::*;
(
  input  logic                                      clk,
  input  logic [COLUMNS-1:0][SUM_WEIGHT_BITS-1:0]   local_weight,
  input  logic [COLUMNS-1:0][SUM_TIME_BITS-1:0]     local_time,
  input  logic [COLUMNS-1:0][SUM_WEIGHT_BITS-1:0]   sum_in_weight,
  input  logic [COLUMNS-1:0][SUM_TIME_BITS-1:0]     sum_in_time,
  output logic [COLUMNS-1:0][SUM_WEIGHT_BITS-1:0]   sum_out_weight,
  output logic [COLUMNS-1:0][SUM_TIME_BITS-1:0]     sum_out_time
);

  always_ff @(posedge clk) begin
    for (int column = 0; column < COLUMNS; column++) begin
      sum_out_weight[column] <= sum_in_weight[column] + local_weight[column];
      sum_out_time[column] <= sum_in_time[column] + local_time[column];
    end
  end

endmodule
