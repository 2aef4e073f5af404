`timescale 1ns/1ps

module tcl_tile_tb;

  localparam int CYCLES = 4000;
  localparam int FIRST_RESET_CYCLES = 6;
  localparam int RESET_CHANCE = 120;
  localparam int MAX_RESET_CYCLES = 6;

  // design ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic [2:0]   tile_index = '0;
  logic         clu_in_valid = 1'b0;
  logic         clu_in_pass = 1'b0;
  logic         clu_in_set = 1'b0;
  logic [4:0]   clu_in_group = '0;
  logic [3:0]   clu_in_column_valid = '0;
  logic [191:0] clu_in_data = '0;
  logic         clu_out_valid;
  logic         clu_out_pass;
  logic         clu_out_set;
  logic [4:0]   clu_out_group;
  logic [3:0]   clu_out_column_valid;
  logic [191:0] clu_out_data;
  logic [47:0]  sum_in_weight = '0;
  logic [111:0] sum_in_time = '0;
  logic [47:0]  sum_out_weight;
  logic [111:0] sum_out_time;
  logic         hit_in_valid = 1'b0;
  logic [255:0] hit_in_data = '0;
  logic         hit_out_valid;
  logic [255:0] hit_out_data;
  logic         load_valid = 1'b0;
  logic         load_config = 1'b0;
  logic         load_set = 1'b0;
  logic [2:0]   load_tile = '0;
  logic [2:0]   load_index = '0;
  logic [63:0]  load_data0 = '0;
  logic [63:0]  load_data1 = '0;
  logic         res_read = 1'b0;
  logic         res_set = 1'b0;
  logic [2:0]   res_pair = '0;
  logic [47:0]  res_data;
  logic         scan_en = 1'b0;
  logic [1:0]   scan_in = '0;
  logic [1:0]   scan_out;

  tcl_tile dut (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .tile_index           (tile_index),
    .clu_in_valid         (clu_in_valid),
    .clu_in_pass          (clu_in_pass),
    .clu_in_set           (clu_in_set),
    .clu_in_group         (clu_in_group),
    .clu_in_column_valid  (clu_in_column_valid),
    .clu_in_data          (clu_in_data),
    .clu_out_valid        (clu_out_valid),
    .clu_out_pass         (clu_out_pass),
    .clu_out_set          (clu_out_set),
    .clu_out_group        (clu_out_group),
    .clu_out_column_valid (clu_out_column_valid),
    .clu_out_data         (clu_out_data),
    .sum_in_weight        (sum_in_weight),
    .sum_in_time          (sum_in_time),
    .sum_out_weight       (sum_out_weight),
    .sum_out_time         (sum_out_time),
    .hit_in_valid         (hit_in_valid),
    .hit_in_data          (hit_in_data),
    .hit_out_valid        (hit_out_valid),
    .hit_out_data         (hit_out_data),
    .load_valid           (load_valid),
    .load_config          (load_config),
    .load_set             (load_set),
    .load_tile            (load_tile),
    .load_index           (load_index),
    .load_data0           (load_data0),
    .load_data1           (load_data1),
    .res_read             (res_read),
    .res_set              (res_set),
    .res_pair             (res_pair),
    .res_data             (res_data),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  real period_ns;
  int seed;
  bit finished;

  task automatic fail(input string message);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s at %0.3f ns", message, $realtime);
      $finish;
    end
  endtask

  initial begin
    $assertoff;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    if (period_ns <= 0.0) begin
      fail($sformatf("core clock period %0.3f ns is not positive", period_ns));
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    tile_index = 3'(seed);

    /* verilator lint_off ZERODLY */
    fork
      forever #(period_ns / 2.0) core_clk = ~core_clk;
    join_none
    /* verilator lint_on ZERODLY */

    repeat (2) @(posedge core_clk);
    $asserton;
  end

  // stimulus
  // no load reaches the tile, so a pass-1 group adds to the sums only through
  // a column that holds a cluster. pass-1 groups therefore come with every
  // column empty, and the tile must add 0 in every cycle.
  int cycle;
  int reset_left = FIRST_RESET_CYCLES;

  always @(posedge core_clk) begin
    logic pass;

    cycle++;
    if (reset_left == 0 && $urandom_range(RESET_CHANCE - 1, 0) == 0) begin
      reset_left = $urandom_range(MAX_RESET_CYCLES, 1);
    end
    core_rst_n <= reset_left == 0;
    if (reset_left > 0) begin
      reset_left--;
    end

    pass = 1'($urandom_range(1, 0));
    clu_in_valid <= 1'($urandom_range(1, 0));
    clu_in_pass <= pass;
    clu_in_set <= 1'($urandom_range(1, 0));
    clu_in_group <= 5'($urandom);
    clu_in_column_valid <= pass ? 4'($urandom) : 4'd0;
    for (int k = 0; k < 6; k++) begin
      clu_in_data[32*k +: 32] <= $urandom;
    end
    for (int k = 0; k < 8; k++) begin
      hit_in_data[32*k +: 32] <= $urandom;
    end
    hit_in_valid <= 1'($urandom_range(1, 0));
    sum_in_weight <= {$urandom, 16'($urandom)};
    sum_in_time <= {$urandom, $urandom, $urandom, 16'($urandom)};
    res_read <= 1'($urandom_range(1, 0));
    res_set <= 1'($urandom_range(1, 0));
    res_pair <= 3'($urandom);
  end

  // what the tile took at the last edge
  logic         took_reset;
  int           reset_edges;
  logic         took_clu_valid;
  logic         took_clu_pass;
  logic         took_clu_set;
  logic [4:0]   took_clu_group;
  logic [3:0]   took_clu_column_valid;
  logic [191:0] took_clu_data;
  logic         took_hit_valid;
  logic [255:0] took_hit_data;
  logic [47:0]  took_sum_weight;
  logic [111:0] took_sum_time;

  always @(posedge core_clk) begin
    took_reset <= !core_rst_n;
    if (!core_rst_n) begin
      reset_edges <= reset_edges + 1;
    end
    took_clu_valid <= clu_in_valid;
    took_clu_pass <= clu_in_pass;
    took_clu_set <= clu_in_set;
    took_clu_group <= clu_in_group;
    took_clu_column_valid <= clu_in_column_valid;
    took_clu_data <= clu_in_data;
    took_hit_valid <= hit_in_valid;
    took_hit_data <= hit_in_data;
    took_sum_weight <= sum_in_weight;
    took_sum_time <= sum_in_time;
  end

  initial begin
    reset_edges = 0;
  end

  // checks, half a cycle after each edge
  // the column sums are known to be 0 once reset has acted on two edges
  always @(negedge core_clk) begin
    if (!finished && reset_edges >= 1) begin
      if (clu_out_valid !== (took_clu_valid && !took_reset)
          || clu_out_pass !== took_clu_pass || clu_out_set !== took_clu_set
          || clu_out_group !== took_clu_group || clu_out_column_valid !== took_clu_column_valid
          || clu_out_data !== took_clu_data) begin
        fail($sformatf("clu_out valid %b group %0d differs from clu_in valid %b group %0d one cycle earlier, reset %b",
                       clu_out_valid, clu_out_group, took_clu_valid, took_clu_group, took_reset));
      end
      if (hit_out_valid !== (took_hit_valid && !took_reset) || hit_out_data !== took_hit_data) begin
        fail($sformatf("hit_out valid %b differs from hit_in valid %b one cycle earlier, reset %b",
                       hit_out_valid, took_hit_valid, took_reset));
      end
    end
    if (!finished && reset_edges >= 2) begin
      if (sum_out_weight !== took_sum_weight || sum_out_time !== took_sum_time) begin
        fail($sformatf("sum_out weight %012h time %028h differs from sum_in weight %012h time %028h one cycle earlier, reset %b",
                       sum_out_weight, sum_out_time, took_sum_weight, took_sum_time, took_reset));
      end
    end
    if (!finished && cycle >= CYCLES) begin
      if (reset_edges < FIRST_RESET_CYCLES + 10) begin
        fail($sformatf("only %0d reset edges in %0d cycles", reset_edges, cycle));
      end
      finished = 1'b1;
      $display("tile %0d, %0d cycles, %0d of them in reset", tile_index, cycle, reset_edges);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
