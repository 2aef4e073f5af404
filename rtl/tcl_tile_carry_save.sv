module tcl_tile_carry_save #(
  parameter int WIDTH = 8
) (
  input  logic [15:0][WIDTH-1:0] operand,
  output logic [WIDTH-1:0]       sum,
  output logic [WIDTH-1:0]       carry
);

  // 4:2 compressor, carries beyond the width are dropped
  function automatic logic [1:0][WIDTH-1:0] compress(input logic [3:0][WIDTH-1:0] value);
    logic [WIDTH-1:0] partial_sum;
    logic [WIDTH-1:0] partial_carry;
    logic [1:0][WIDTH-1:0] result;
    partial_sum = value[0] ^ value[1] ^ value[2];
    partial_carry = ((value[0] & value[1]) | (value[0] & value[2]) | (value[1] & value[2])) << 1;
    result[0] = partial_sum ^ partial_carry ^ value[3];
    result[1] = ((partial_sum & partial_carry) | (partial_sum & value[3]) | (partial_carry & value[3])) << 1;
    return result;
  endfunction

  logic [7:0][WIDTH-1:0] first_level;
  logic [3:0][WIDTH-1:0] second_level;

  for (genvar k = 0; k < 4; k++) begin : g_first
    assign first_level[2*k +: 2] = compress(operand[4*k +: 4]);
  end

  for (genvar k = 0; k < 2; k++) begin : g_second
    assign second_level[2*k +: 2] = compress(first_level[4*k +: 4]);
  end

  assign {carry, sum} = compress(second_level);

endmodule
