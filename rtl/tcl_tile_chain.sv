module tcl_tile_chain
  import tcl_pkg::*;
(
  input  logic                                      clk,
  input  logic [COLUMNS-1:0][SUM_WEIGHT_BITS-1:0]   local_weight_sum,
  input  logic [COLUMNS-1:0][SUM_WEIGHT_BITS-1:0]   local_weight_carry,
  input  logic [COLUMNS-1:0][SUM_TIME_BITS-1:0]     local_time_sum,
  input  logic [COLUMNS-1:0][SUM_TIME_BITS-1:0]     local_time_carry,
  input  logic [COLUMNS-1:0][SUM_WEIGHT_BITS-1:0]   sum_in_weight,
  input  logic [COLUMNS-1:0][SUM_TIME_BITS-1:0]     sum_in_time,
  output logic [COLUMNS-1:0][SUM_WEIGHT_BITS-1:0]   sum_out_weight,
  output logic [COLUMNS-1:0][SUM_TIME_BITS-1:0]     sum_out_time
);

  // 3:2 compressor, the carry out of the top bit is dropped
  function automatic logic [1:0][SUM_TIME_BITS-1:0] compress(input logic [2:0][SUM_TIME_BITS-1:0] value);
    logic [1:0][SUM_TIME_BITS-1:0] result;
    result[0] = value[0] ^ value[1] ^ value[2];
    result[1] = ((value[0] & value[1]) | (value[0] & value[2]) | (value[1] & value[2])) << 1;
    return result;
  endfunction

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    logic [1:0][SUM_TIME_BITS-1:0] weight_pair;
    logic [1:0][SUM_TIME_BITS-1:0] time_pair;

    assign weight_pair = compress({SUM_TIME_BITS'(local_weight_carry[column]), SUM_TIME_BITS'(local_weight_sum[column]), SUM_TIME_BITS'(sum_in_weight[column])});
    assign time_pair = compress({local_time_carry[column], local_time_sum[column], sum_in_time[column]});

    // chain add
    always_ff @(posedge clk) begin
      sum_out_weight[column] <= weight_pair[0][SUM_WEIGHT_BITS-1:0] + weight_pair[1][SUM_WEIGHT_BITS-1:0];
      sum_out_time[column] <= time_pair[0] + time_pair[1];
    end
  end

endmodule
