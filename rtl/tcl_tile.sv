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
  // keep stops synthesis from merging these with the compare copies below,
  // which have the same inputs. the clu_out registers then drive only the
  // east pins and can be placed at the edge.
  (* keep *)
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      clu_out_valid <= 1'b0;
      hit_out_valid <= 1'b0;
    end else begin
      clu_out_valid <= clu_in_valid;
      hit_out_valid <= hit_in_valid;
    end
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    clu_out_pass <= clu_in_pass;
    clu_out_set <= clu_in_set;
    clu_out_group <= clu_in_group;
    clu_out_column_valid <= clu_in_column_valid;
    clu_out_data <= clu_in_data;
    hit_out_data <= hit_in_data;
  end

  // compare copy of the stream, cycle T+1
  logic                               stream_valid;
  logic                               stream_clk;
  logic                               stream_pass;
  logic                               stream_set;
  logic [GROUP_BITS-1:0]              stream_group;
  logic [COLUMNS-1:0]                 stream_column_valid;
  logic [COLUMNS-1:0][TIME_BITS-1:0]  stream_time;
  logic [COLUMNS-1:0][ANGLE_BITS-1:0] stream_phi;
  logic [COLUMNS-1:0][ANGLE_BITS-1:0] stream_eta;

  (* keep *)
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stream_valid <= 1'b0;
    end else begin
      stream_valid <= clu_in_valid;
    end
  end

  tcl_clock_gate u_stream_gate (
    .clk       (core_clk),
    .enable    (clu_in_valid),
    .scan_en   (scan_en),
    .gated_clk (stream_clk)
  );

  (* keep *)
  always_ff @(posedge stream_clk) begin
    stream_pass <= clu_in_pass;
    stream_set <= clu_in_set;
    stream_group <= clu_in_group;
    stream_column_valid <= clu_in_column_valid;
    for (int column = 0; column < COLUMNS; column++) begin
      stream_time[column] <= clu_in_data[RECORD_BITS*column+32 +: TIME_BITS];
      stream_phi[column] <= clu_in_data[RECORD_BITS*column+20 +: ANGLE_BITS];
      stream_eta[column] <= clu_in_data[RECORD_BITS*column+8 +: ANGLE_BITS];
    end
  end

  // set select, three registers per slice
  // keep holds the copies apart, so that each drives only a share of the set
  // multiplexers of its own slice
  logic [TILE_TRACKS-1:0][2:0] slice_set;

  for (genvar track = 0; track < TILE_TRACKS; track++) begin : g_set
    for (genvar copy = 0; copy < 3; copy++) begin : g_copy
      (* keep *)
      always_ff @(posedge stream_clk) begin
        slice_set[track][copy] <= clu_in_set;
      end
    end
  end

  // group control, cycles T+1 to T+3
  logic compare_sum;
  logic compare_near;
  logic candidate_valid;
  logic best_valid;

  assign compare_sum = stream_valid & !stream_pass;
  assign compare_near = stream_valid & stream_pass;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      candidate_valid <= 1'b0;
      best_valid <= 1'b0;
    end else begin
      candidate_valid <= compare_near;
      best_valid <= candidate_valid;
    end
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

  // a set is written only while no group reads it. a group reads the track
  // registers one and two cycles after it is on clu_in.
  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      for (int set = 0; set < 2; set++) begin
        if (|track_write[set]) begin
          assert (!(clu_in_valid && clu_in_set == 1'(set)));
          assert (!(stream_valid && stream_set == 1'(set)));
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
    .enable    (compare_near),
    .scan_en   (scan_en),
    .gated_clk (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    candidate_set <= stream_set;
    candidate_group <= stream_group;
    candidate_time <= stream_time;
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
  logic [TILE_TRACKS-1:0][COLUMNS-1:0][WEIGHT_BITS-1:0]  slice_weight;
  logic [TILE_TRACKS-1:0][COLUMNS-1:0][PRODUCT_BITS-1:0] slice_product;
  logic [TILE_TRACKS-1:0][1:0]                           result_matched;
  logic [TILE_TRACKS-1:0][1:0][CLUSTER_INDEX_BITS-1:0]   result_cluster;
  logic [TILE_TRACKS-1:0][1:0][TIME_BITS-1:0]            result_time;

  for (genvar track = 0; track < TILE_TRACKS; track++) begin : g_slice
    tcl_tile_slice u_slice (
      .clk            (core_clk),
      .scan_en        (scan_en),
      .load_write     ({track_write[1][track], track_write[0][track]}),
      .load_time      (track_time[track]),
      .load_phi       (track_phi[track]),
      .load_eta       (track_eta[track]),
      .load_window    (track_window[track]),
      .load_weight    (track_weight[track]),
      .load_product   (track_product[track]),
      .track_valid    ({track_valid[1][track], track_valid[0][track]}),
      .eta_window     (eta_window),
      .phi_window     (phi_window),
      .compare_set    (slice_set[track]),
      .compare_sum    (compare_sum),
      .compare_near   (compare_near),
      .column_valid   (stream_column_valid),
      .cluster_time   (stream_time),
      .cluster_phi    (stream_phi),
      .cluster_eta    (stream_eta),
      .sum_weight     (slice_weight[track]),
      .sum_product    (slice_product[track]),
      .nearest_enable (candidate_valid),
      .update_valid   (best_valid),
      .update_set     (best_set),
      .update_clear   (best_group == '0),
      .update_group   (best_group),
      .update_time    (best_time),
      .result_matched (result_matched[track]),
      .result_cluster (result_cluster[track]),
      .result_time    (result_time[track])
    );
  end

  // column sums and chain
  logic [COLUMNS-1:0][SUM_WEIGHT_BITS-1:0] local_weight_sum;
  logic [COLUMNS-1:0][SUM_WEIGHT_BITS-1:0] local_weight_carry;
  logic [COLUMNS-1:0][SUM_TIME_BITS-1:0]   local_time_sum;
  logic [COLUMNS-1:0][SUM_TIME_BITS-1:0]   local_time_carry;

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
      .weight_sum   (local_weight_sum[column]),
      .weight_carry (local_weight_carry[column]),
      .time_sum     (local_time_sum[column]),
      .time_carry   (local_time_carry[column])
    );
  end

  tcl_tile_chain u_chain (
    .clk                (core_clk),
    .local_weight_sum   (local_weight_sum),
    .local_weight_carry (local_weight_carry),
    .local_time_sum     (local_time_sum),
    .local_time_carry   (local_time_carry),
    .sum_in_weight      (sum_in_weight),
    .sum_in_time        (sum_in_time),
    .sum_out_weight     (sum_out_weight),
    .sum_out_time       (sum_out_time)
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
