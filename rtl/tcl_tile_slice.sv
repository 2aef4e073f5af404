module tcl_tile_slice
  import tcl_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  scan_en,

  // load
  input  logic [1:0]                            load_write,
  input  logic [TIME_BITS-1:0]                  load_time,
  input  logic [ANGLE_BITS-1:0]                 load_phi,
  input  logic [ANGLE_BITS-1:0]                 load_eta,
  input  logic [WINDOW_BITS-1:0]                load_window,
  input  logic [WEIGHT_BITS-1:0]                load_weight,
  input  logic [PRODUCT_BITS-1:0]               load_product,
  input  logic [1:0]                            track_valid,
  input  logic [1:0][WINDOW_BITS-1:0]           eta_window,
  input  logic [1:0][WINDOW_BITS-1:0]           phi_window,

  // compare
  input  logic [2:0]                            compare_set,
  input  logic                                  compare_sum,
  input  logic                                  compare_near,
  input  logic [COLUMNS-1:0]                    column_valid,
  input  logic [COLUMNS-1:0][TIME_BITS-1:0]     cluster_time,
  input  logic [COLUMNS-1:0][ANGLE_BITS-1:0]    cluster_phi,
  input  logic [COLUMNS-1:0][ANGLE_BITS-1:0]    cluster_eta,

  // pass 1
  output logic [COLUMNS-1:0][WEIGHT_BITS-1:0]   sum_weight,
  output logic [COLUMNS-1:0][PRODUCT_BITS-1:0]  sum_product,

  // pass 2
  input  logic                                  nearest_enable,
  input  logic                                  update_valid,
  input  logic                                  update_set,
  input  logic                                  update_clear,
  input  logic [GROUP_BITS-1:0]                 update_group,
  input  logic [COLUMNS-1:0][TIME_BITS-1:0]     update_time,

  // results
  output logic [1:0]                            result_matched,
  output logic [1:0][CLUSTER_INDEX_BITS-1:0]    result_cluster,
  output logic [1:0][TIME_BITS-1:0]             result_time
);

  // track registers
  logic [1:0][TIME_BITS-1:0]    stored_time;
  logic [1:0][ANGLE_BITS-1:0]   stored_phi;
  logic [1:0][ANGLE_BITS-1:0]   stored_eta;
  logic [1:0][WINDOW_BITS-1:0]  stored_window;
  logic [1:0][WEIGHT_BITS-1:0]  stored_weight;
  logic [1:0][PRODUCT_BITS-1:0] stored_product;

  for (genvar set = 0; set < 2; set++) begin : g_track
    logic                    load_clk;
    logic [TIME_BITS-1:0]    track_time;
    logic [ANGLE_BITS-1:0]   track_phi;
    logic [ANGLE_BITS-1:0]   track_eta;
    logic [WINDOW_BITS-1:0]  track_window;
    logic [WEIGHT_BITS-1:0]  track_weight;
    logic [PRODUCT_BITS-1:0] track_product;

    tcl_clock_gate u_load_gate (
      .clk       (clk),
      .enable    (load_write[set]),
      .scan_en   (scan_en),
      .gated_clk (load_clk)
    );

    always_ff @(posedge load_clk) begin
      track_time <= load_time;
      track_phi <= load_phi;
      track_eta <= load_eta;
      track_window <= load_window;
      track_weight <= load_weight;
      track_product <= load_product;
    end

    assign stored_time[set] = track_time;
    assign stored_phi[set] = track_phi;
    assign stored_eta[set] = track_eta;
    assign stored_window[set] = track_window;
    assign stored_weight[set] = track_weight;
    assign stored_product[set] = track_product;
  end

  // window tests, cycle T+1
  logic [COLUMNS-1:0]                  compatible;
  logic [COLUMNS-1:0]                  qualified;
  logic [COLUMNS-1:0][WINDOW_BITS-1:0] offset_next;
  logic [COLUMNS-1:0]                  negative_next;

  // copy 0 selects the track time, copy 1 phi and eta, and copy 2 the
  // windows, which are needed later in the cycle, and the masks
  for (genvar column = 0; column < COLUMNS; column++) begin : g_test
    tcl_tile_pair_test u_test (
      .cluster_time  (cluster_time[column]),
      .cluster_phi   (cluster_phi[column]),
      .cluster_eta   (cluster_eta[column]),
      .track_time    (stored_time[compare_set[0]]),
      .track_phi     (stored_phi[compare_set[1]]),
      .track_eta     (stored_eta[compare_set[1]]),
      .time_window   (stored_window[compare_set[2]]),
      .phi_window    (phi_window[compare_set[2]]),
      .eta_window    (eta_window[compare_set[2]]),
      .compatible    (compatible[column]),
      .time_offset   (offset_next[column]),
      .time_negative (negative_next[column])
    );
  end

  assign qualified = compatible & column_valid & {COLUMNS{track_valid[compare_set[2]]}};

  // pass-1 masks, one per set
  logic [1:0][COLUMNS-1:0] sum_mask;

  always_ff @(posedge clk) begin
    sum_mask[0] <= qualified & {COLUMNS{compare_sum & !compare_set[2]}};
    sum_mask[1] <= qualified & {COLUMNS{compare_sum & compare_set[2]}};
  end

  // pass-2 distances
  logic [COLUMNS-1:0]                  found;
  logic [COLUMNS-1:0][WINDOW_BITS-1:0] offset;
  logic [COLUMNS-1:0]                  negative;
  logic                                near_clk;

  tcl_clock_gate u_near_gate (
    .clk       (clk),
    .enable    (compare_near),
    .scan_en   (scan_en),
    .gated_clk (near_clk)
  );

  always_ff @(posedge near_clk) begin
    found <= qualified;
    offset <= offset_next;
    negative <= negative_next;
  end

  // pass-1 terms, cycle T+2
  for (genvar column = 0; column < COLUMNS; column++) begin : g_term
    assign sum_weight[column] = (stored_weight[0] & {WEIGHT_BITS{sum_mask[0][column]}}) | (stored_weight[1] & {WEIGHT_BITS{sum_mask[1][column]}});
    assign sum_product[column] = (stored_product[0] & {PRODUCT_BITS{sum_mask[0][column]}}) | (stored_product[1] & {PRODUCT_BITS{sum_mask[1][column]}});
  end

  // nearest column, cycle T+2
  logic [COLUMNS-1:0][WINDOW_BITS-1:0] distance;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_distance
    assign distance[column] = offset[column] + WINDOW_BITS'(negative[column]);
  end

  logic [1:0]                  pair_found;
  logic [1:0]                  pair_upper;
  logic [1:0][WINDOW_BITS-1:0] pair_distance;

  // a tie keeps the lower column
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    assign pair_found[pair] = found[2*pair] | found[2*pair+1];
    assign pair_upper[pair] = found[2*pair+1] & (!found[2*pair] | (distance[2*pair+1] < distance[2*pair]));
    assign pair_distance[pair] = pair_upper[pair] ? distance[2*pair+1] : distance[2*pair];
  end

  logic                   take_high;
  logic                   best_found;
  logic [1:0]             best_column;
  logic [WINDOW_BITS-1:0] best_distance;
  logic                   best_clk;

  assign take_high = pair_found[1] & (!pair_found[0] | (pair_distance[1] < pair_distance[0]));

  tcl_clock_gate u_best_gate (
    .clk       (clk),
    .enable    (nearest_enable),
    .scan_en   (scan_en),
    .gated_clk (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_found <= |pair_found;
    best_column <= {take_high, pair_upper[take_high]};
    best_distance <= pair_distance[take_high];
  end

  // running best, cycle T+3
  logic [1:0][WINDOW_BITS-1:0] running_distance;
  logic                        improves;

  // a tie keeps the earlier group
  assign improves = best_found & (!result_matched[update_set] | (best_distance < running_distance[update_set]));

  // a write without a match happens only for group 0. it leaves the fields
  // stale, and readout masks them with the match bit.
  for (genvar set = 0; set < 2; set++) begin : g_result
    logic                          result_write;
    logic                          result_clk;
    logic                          matched;
    logic [CLUSTER_INDEX_BITS-1:0] cluster;
    logic [TIME_BITS-1:0]          time_value;
    logic [WINDOW_BITS-1:0]        nearest;

    assign result_write = update_valid & (update_set == 1'(set)) & (update_clear | improves);

    tcl_clock_gate u_result_gate (
      .clk       (clk),
      .enable    (result_write),
      .scan_en   (scan_en),
      .gated_clk (result_clk)
    );

    always_ff @(posedge result_clk) begin
      matched <= best_found;
      cluster <= {update_group, best_column};
      time_value <= update_time[best_column];
      nearest <= best_distance;
    end

    assign running_distance[set] = nearest;
    assign result_matched[set] = matched;
    assign result_cluster[set] = cluster;
    assign result_time[set] = time_value;
  end

endmodule
