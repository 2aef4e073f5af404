module tcl_divider
  import tcl_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       in_valid,
  input  logic [SUM_TIME_BITS-1:0]   in_sum_time,
  input  logic [SUM_WEIGHT_BITS-1:0] in_sum_weight,
  input  logic [TIME_BITS-1:0]       in_time,

  output logic                       out_valid,
  output logic [TIME_BITS-1:0]       out_quotient
);

  localparam int STEPS = TIME_BITS / 2;
  localparam int REMAINDER_BITS = SUM_WEIGHT_BITS;
  localparam int PARTIAL_BITS = SUM_WEIGHT_BITS + 2;

  // stage valid bits run on the free clock
  logic [STEPS:0] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STEPS-1:0], in_valid};
    end
  end

  assign out_valid = valid[STEPS];

  // lane clock
  logic lane_enable;
  logic lane_clk;

  assign lane_enable = in_valid || (valid[STEPS-1:0] != '0);

  tcl_clock_gate u_gate (
    .clk       (clk),
    .enable    (lane_enable),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  // input stage
  // W = 0 is divided as the received time over 1, which gives the time itself
  logic                       weight_zero;
  logic [SUM_TIME_BITS-1:0]   dividend;
  logic [SUM_WEIGHT_BITS-1:0] divisor;

  assign weight_zero = in_sum_weight == '0;
  assign dividend = weight_zero ? SUM_TIME_BITS'(in_time) : in_sum_time;
  assign divisor = weight_zero ? SUM_WEIGHT_BITS'(1) : in_sum_weight;

  // stage registers
  logic [REMAINDER_BITS-1:0]  remainder [STEPS];
  logic [TIME_BITS-1:0]       shift [STEPS];
  logic [SUM_WEIGHT_BITS-1:0] stage_divisor [STEPS];
  logic [REMAINDER_BITS-1:0]  next_remainder [STEPS];
  logic [TIME_BITS-1:0]       next_shift [STEPS];

  // each radix-4 digit is found in two restoring steps, against 2W and then W, so no 3W multiple is carried
  for (genvar k = 0; k < STEPS; k++) begin : g_step
    logic [PARTIAL_BITS-1:0] partial;
    logic [PARTIAL_BITS:0]   less_double;
    logic                    digit_high;
    logic [PARTIAL_BITS-2:0] upper;
    logic [PARTIAL_BITS-1:0] less_single;
    logic                    digit_low;

    assign partial = {remainder[k], shift[k][TIME_BITS-1 -: 2]};
    assign less_double = {1'b0, partial} - {2'b00, stage_divisor[k], 1'b0};
    assign digit_high = !less_double[PARTIAL_BITS];
    assign upper = digit_high ? less_double[PARTIAL_BITS-2:0] : partial[PARTIAL_BITS-2:0];
    assign less_single = {1'b0, upper} - {2'b00, stage_divisor[k]};
    assign digit_low = !less_single[PARTIAL_BITS-1];
    assign next_remainder[k] = digit_low ? less_single[REMAINDER_BITS-1:0] : upper[REMAINDER_BITS-1:0];
    assign next_shift[k] = {shift[k][TIME_BITS-3:0], digit_high, digit_low};
  end

  always_ff @(posedge lane_clk) begin
    remainder[0] <= dividend[SUM_TIME_BITS-1 -: REMAINDER_BITS];
    shift[0] <= dividend[TIME_BITS-1:0];
    stage_divisor[0] <= divisor;
    for (int k = 1; k < STEPS; k++) begin
      remainder[k] <= next_remainder[k-1];
      shift[k] <= next_shift[k-1];
      stage_divisor[k] <= stage_divisor[k-1];
    end
    out_quotient <= next_shift[STEPS-1];
  end

  // S < W * 65536 keeps every remainder below W
  always_ff @(posedge clk) begin
    if (rst_n && in_valid && !weight_zero) begin
      assert (in_sum_time[SUM_TIME_BITS-1 -: REMAINDER_BITS] < in_sum_weight);
    end
  end

endmodule
