module tcl_tile
  import tcl_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [2:0]   tile_index,

  input  logic         clu_in_valid,
  input  logic         clu_in_pass,
  input  logic         clu_in_set,
  input  logic [4:0]   clu_in_group,
  input  logic [3:0]   clu_in_column_valid,
  input  logic [191:0] clu_in_data,
  output logic         clu_out_valid,
  output logic         clu_out_pass,
  output logic         clu_out_set,
  output logic [4:0]   clu_out_group,
  output logic [3:0]   clu_out_column_valid,
  output logic [191:0] clu_out_data,

  input  logic [47:0]  sum_in_weight,
  input  logic [111:0] sum_in_time,
  output logic [47:0]  sum_out_weight,
  output logic [111:0] sum_out_time,

  input  logic         hit_in_valid,
  input  logic [255:0] hit_in_data,
  output logic         hit_out_valid,
  output logic [255:0] hit_out_data,

  input  logic         load_valid,
  input  logic         load_config,
  input  logic         load_set,
  input  logic [2:0]   load_tile,
  input  logic [2:0]   load_index,
  input  logic [63:0]  load_data0,
  input  logic [63:0]  load_data1,

  input  logic         res_read,
  input  logic         res_set,
  input  logic [2:0]   res_pair,
  output logic [47:0]  res_data,

  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  // through registers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      clu_out_valid <= 1'b0;
      hit_out_valid <= 1'b0;
    end else begin
      clu_out_valid <= clu_in_valid;
      hit_out_valid <= hit_in_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    clu_out_pass <= clu_in_pass;
    clu_out_set <= clu_in_set;
    clu_out_group <= clu_in_group;
    clu_out_column_valid <= clu_in_column_valid;
    clu_out_data <= clu_in_data;
    hit_out_data <= hit_in_data;
  end

  // load port
  logic [1:0][TILE_TRACKS-1:0]                 track_write;
  logic [TILE_TRACKS-1:0][TIME_BITS-1:0]       track_time;
  logic [TILE_TRACKS-1:0][ANGLE_BITS-1:0]      track_phi;
  logic [TILE_TRACKS-1:0][ANGLE_BITS-1:0]      track_eta;
  logic [TILE_TRACKS-1:0][WINDOW_BITS-1:0]     track_window;
  logic [TILE_TRACKS-1:0][WEIGHT_BITS-1:0]     track_weight;
  logic [TILE_TRACKS-1:0][PRODUCT_BITS-1:0]    track_product;
  logic [1:0][TILE_TRACKS-1:0]                 track_valid;
  logic [1:0][WINDOW_BITS-1:0]                 eta_window;
  logic [1:0][WINDOW_BITS-1:0]                 phi_window;

  tcl_tile_load u_load (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .tile_index    (tile_index),
    .load_valid    (load_valid),
    .load_config   (load_config),
    .load_set      (load_set),
    .load_tile     (load_tile),
    .load_index    (load_index),
    .load_data0    (load_data0),
    .load_data1    (load_data1),
    .track_write   (track_write),
    .track_time    (track_time),
    .track_phi     (track_phi),
    .track_eta     (track_eta),
    .track_window  (track_window),
    .track_weight  (track_weight),
    .track_product (track_product),
    .track_valid   (track_valid),
    .eta_window    (eta_window),
    .phi_window    (phi_window)
  );

  // cluster fields
  logic [COLUMNS-1:0][TIME_BITS-1:0]  cluster_time;
  logic [COLUMNS-1:0][ANGLE_BITS-1:0] cluster_phi;
  logic [COLUMNS-1:0][ANGLE_BITS-1:0] cluster_eta;
  logic [COLUMNS-1:0][TIME_BITS-1:0]  forward_time;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_field
    assign cluster_time[column] = clu_in_data[RECORD_BITS*column+32 +: TIME_BITS];
    assign cluster_phi[column] = clu_in_data[RECORD_BITS*column+20 +: ANGLE_BITS];
    assign cluster_eta[column] = clu_in_data[RECORD_BITS*column+8 +: ANGLE_BITS];
    assign forward_time[column] = clu_out_data[RECORD_BITS*column+32 +: TIME_BITS];
  end

  // group control, cycles T+1 to T+3
  // kept apart from clu_out, whose registers drive the east pins
  logic       distance_enable;
  logic [1:0] sum_select;
  logic       candidate_enable;
  logic       candidate_valid;
  logic       best_valid;

  assign distance_enable = clu_in_valid & clu_in_pass;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sum_select <= 2'b00;
      candidate_enable <= 1'b0;
      candidate_valid <= 1'b0;
      best_valid <= 1'b0;
    end else begin
      sum_select[0] <= clu_in_valid & !clu_in_pass & !clu_in_set;
      sum_select[1] <= clu_in_valid & !clu_in_pass & clu_in_set;
      candidate_enable <= distance_enable;
      candidate_valid <= candidate_enable;
      best_valid <= candidate_valid;
    end
  end

  // a set is loaded only while no group can read it
  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      for (int set = 0; set < 2; set++) begin
        if (|track_write[set]) begin
          assert (!(clu_in_valid && clu_in_set == 1'(set)));
          assert (!sum_select[set]);
        end
      end
    end
  end

  // pass-2 group fields
  logic                              candidate_clk;
  logic                              candidate_set;
  logic [GROUP_BITS-1:0]             candidate_group;
  logic [COLUMNS-1:0][TIME_BITS-1:0] candidate_time;
  logic                              best_clk;
  logic                              best_set;
  logic [GROUP_BITS-1:0]             best_group;
  logic [COLUMNS-1:0][TIME_BITS-1:0] best_time;

  tcl_clock_gate u_candidate_gate (
    .clk       (core_clk),
    .enable    (candidate_enable),
    .scan_en   (scan_en),
    .gated_clk (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    candidate_set <= clu_out_set;
    candidate_group <= clu_out_group;
    candidate_time <= forward_time;
  end

  tcl_clock_gate u_best_gate (
    .clk       (core_clk),
    .enable    (candidate_valid),
    .scan_en   (scan_en),
    .gated_clk (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_set <= candidate_set;
    best_group <= candidate_group;
    best_time <= candidate_time;
  end

  // track slices
  logic [WINDOW_BITS-1:0]                          compare_eta_window;
  logic [WINDOW_BITS-1:0]                          compare_phi_window;
  logic [TILE_TRACKS-1:0][COLUMNS-1:0][WEIGHT_BITS-1:0]  slice_weight;
  logic [TILE_TRACKS-1:0][COLUMNS-1:0][PRODUCT_BITS-1:0] slice_product;
  logic [TILE_TRACKS-1:0][1:0]                           result_matched;
  logic [TILE_TRACKS-1:0][1:0][CLUSTER_INDEX_BITS-1:0]   result_cluster;
  logic [TILE_TRACKS-1:0][1:0][TIME_BITS-1:0]            result_time;

  assign compare_eta_window = eta_window[clu_in_set];
  assign compare_phi_window = phi_window[clu_in_set];

  for (genvar track = 0; track < TILE_TRACKS; track++) begin : g_slice
    tcl_tile_slice u_slice (
      .clk              (core_clk),
      .scan_en          (scan_en),
      .load_write       ({track_write[1][track], track_write[0][track]}),
      .load_time        (track_time[track]),
      .load_phi         (track_phi[track]),
      .load_eta         (track_eta[track]),
      .load_window      (track_window[track]),
      .load_weight      (track_weight[track]),
      .load_product     (track_product[track]),
      .track_valid      ({track_valid[1][track], track_valid[0][track]}),
      .compare_set      (clu_in_set),
      .distance_enable  (distance_enable),
      .column_valid     (clu_in_column_valid),
      .cluster_time     (cluster_time),
      .cluster_phi      (cluster_phi),
      .cluster_eta      (cluster_eta),
      .eta_window       (compare_eta_window),
      .phi_window       (compare_phi_window),
      .sum_select       (sum_select),
      .sum_weight       (slice_weight[track]),
      .sum_product      (slice_product[track]),
      .candidate_enable (candidate_enable),
      .best_enable      (candidate_valid),
      .update_valid     (best_valid),
      .update_set       (best_set),
      .update_clear     (best_group == '0),
      .update_group     (best_group),
      .update_time      (best_time),
      .result_matched   (result_matched[track]),
      .result_cluster   (result_cluster[track]),
      .result_time      (result_time[track])
    );
  end

  // column sums and chain
  logic [COLUMNS-1:0][SUM_WEIGHT_BITS-1:0] local_weight;
  logic [COLUMNS-1:0][SUM_TIME_BITS-1:0]   local_time;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    logic [TILE_TRACKS-1:0][WEIGHT_BITS-1:0]  column_weight;
    logic [TILE_TRACKS-1:0][PRODUCT_BITS-1:0] column_product;

    for (genvar track = 0; track < TILE_TRACKS; track++) begin : g_track
      assign column_weight[track] = slice_weight[track][column];
      assign column_product[track] = slice_product[track][column];
    end

    tcl_tile_column_sum u_sum (
      .clk          (core_clk),
      .rst_n        (core_rst_n),
      .weight       (column_weight),
      .product      (column_product),
      .local_weight (local_weight[column]),
      .local_time   (local_time[column])
    );
  end

  tcl_tile_chain u_chain (
    .clk            (core_clk),
    .local_weight   (local_weight),
    .local_time     (local_time),
    .sum_in_weight  (sum_in_weight),
    .sum_in_time    (sum_in_time),
    .sum_out_weight (sum_out_weight),
    .sum_out_time   (sum_out_time)
  );

  // result readout
  logic [2*TILE_TRACKS-1:0][RECORD_BITS/2-1:0] result_entry;
  logic [1:0][RECORD_BITS/2-1:0]               read_word;
  logic                                        read_clk;

  for (genvar set = 0; set < 2; set++) begin : g_entry
    for (genvar track = 0; track < TILE_TRACKS; track++) begin : g_track
      assign result_entry[TILE_TRACKS*set+track] = {result_matched[track][set], result_cluster[track][set], result_time[track][set]};
    end
  end

  // an unmatched track reads 0 because its fields may be stale
  for (genvar half = 0; half < 2; half++) begin : g_read
    logic [RECORD_BITS/2-1:0] entry;

    assign entry = result_entry[{res_set, res_pair, 1'(half)}];
    assign read_word[half] = entry & {(RECORD_BITS/2){entry[RECORD_BITS/2-1]}};
  end

  tcl_clock_gate u_read_gate (
    .clk       (core_clk),
    .enable    (res_read),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    res_data <= read_word;
  end

  // chains are stitched after synthesis
  assign scan_out = '0;

endmodule
