module tcl_tile_load
  import tcl_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         scan_en,
  input  logic [2:0]                                   tile_index,

  input  logic                                         load_valid,
  input  logic                                         load_config,
  input  logic                                         load_set,
  input  logic [2:0]                                   load_tile,
  input  logic [2:0]                                   load_index,
  input  logic [63:0]                                  load_data0,
  input  logic [63:0]                                  load_data1,

  output logic [1:0][TILE_TRACKS-1:0]                  track_write,
  output logic [TILE_TRACKS-1:0][TIME_BITS-1:0]        track_time,
  output logic [TILE_TRACKS-1:0][ANGLE_BITS-1:0]       track_phi,
  output logic [TILE_TRACKS-1:0][ANGLE_BITS-1:0]       track_eta,
  output logic [TILE_TRACKS-1:0][WINDOW_BITS-1:0]      track_window,
  output logic [TILE_TRACKS-1:0][WEIGHT_BITS-1:0]      track_weight,
  output logic [TILE_TRACKS-1:0][PRODUCT_BITS-1:0]     track_product,

  output logic [1:0][TILE_TRACKS-1:0]                  track_valid,
  output logic [1:0][WINDOW_BITS-1:0]                  eta_window,
  output logic [1:0][WINDOW_BITS-1:0]                  phi_window
);

  // word pair capture
  logic             capture;
  logic             capture_clk;
  logic [1:0][63:0] load_word;

  assign capture = load_valid & (load_config | (load_tile == tile_index));
  assign load_word[0] = load_data0;
  assign load_word[1] = load_data1;

  tcl_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  logic                        word_valid;
  logic                        word_config;
  logic                        word_set;
  logic [2:0]                  word_index;
  logic [1:0][RECORD_BITS-1:0] word_record;
  logic [1:0][RECORD_BITS-1:0] word_high;
  logic [1:0][2*CLASSES-1:0]   record_entry;
  logic [1:0][2*CLASSES-1:0]   high_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= capture;
    end
  end

  always_ff @(posedge capture_clk) begin
    word_config <= load_config;
    word_set <= load_set;
    word_index <= load_index;
  end

  // unpack and class decode
  // records R1 and R2 straddle two words. their low part comes from the upper
  // bits of the previous pair, the last one this tile captured, because the
  // six pairs of a track load arrive in order.
  for (genvar word = 0; word < 2; word++) begin : g_unpack
    logic [RECORD_BITS-1:0] record_next;
    logic [RECORD_BITS-1:0] record;
    logic [RECORD_BITS-1:0] high;
    logic [2*CLASSES-1:0]   record_decode;
    logic [2*CLASSES-1:0]   high_decode;

    always_comb begin
      if (load_config || load_index == 3'd0 || load_index == 3'd3) begin
        record_next = load_word[word][47:0];
      end else if (load_index == 3'd1 || load_index == 3'd4) begin
        record_next = {load_word[word][31:0], high[47:32]};
      end else begin
        record_next = {load_word[word][15:0], high[47:16]};
      end
    end

    always_ff @(posedge capture_clk) begin
      record <= record_next;
      high <= load_word[word][63:16];
      record_decode <= (2*CLASSES)'(1) << {load_set, record_next[7:4]};
      high_decode <= (2*CLASSES)'(1) << {load_set, load_word[word][23:20]};
    end

    assign word_record[word] = record;
    assign word_high[word] = high;
    assign record_entry[word] = record_decode;
    assign high_entry[word] = high_decode;
  end

  always_ff @(posedge clk) begin
    if (rst_n && capture && !load_config && load_index != 3'd0 && load_index != 3'd3) begin
      assert (!word_config && word_set == load_set && word_index + 3'd1 == load_index);
    end
  end

  // configuration registers
  logic                                  track_stage;
  logic                                  config_stage;
  logic [1:0][63:0]                      config_word;
  logic [TILE_TRACKS-1:0]                count_valid;
  logic [2*CLASSES-1:0][WINDOW_BITS-1:0] entry_window;
  logic [2*CLASSES-1:0][WEIGHT_BITS-1:0] entry_weight;

  assign track_stage = word_valid & !word_config;
  assign config_stage = word_valid & word_config;

  for (genvar word = 0; word < 2; word++) begin : g_word
    assign config_word[word] = {word_high[word][47:32], word_record[word]};
  end

  for (genvar track = 0; track < TILE_TRACKS; track++) begin : g_count
    assign count_valid[track] = {1'b0, tile_index, 4'(track)} < config_word[1][7:0];
  end

  for (genvar set = 0; set < 2; set++) begin : g_set
    logic [3:0]                  pair_clk;
    logic [WINDOW_BITS-1:0]      eta_limit;
    logic [WINDOW_BITS-1:0]      phi_limit;
    logic [3:0][WINDOW_BITS-1:0] first_windows;
    logic [7:0][WINDOW_BITS-1:0] middle_windows;
    logic [3:0][WINDOW_BITS-1:0] last_windows;
    logic [7:0][WEIGHT_BITS-1:0] low_weights;
    logic [7:0][WEIGHT_BITS-1:0] high_weights;
    logic [TILE_TRACKS-1:0]      valid;

    for (genvar pair = 0; pair < 4; pair++) begin : g_pair
      tcl_clock_gate u_config_gate (
        .clk       (clk),
        .enable    (config_stage & (word_set == 1'(set)) & (word_index == 3'(pair))),
        .scan_en   (scan_en),
        .gated_clk (pair_clk[pair])
      );
    end

    always_ff @(posedge pair_clk[0]) begin
      eta_limit <= config_word[0][11:0];
      phi_limit <= config_word[0][27:16];
      for (int k = 0; k < 4; k++) begin
        first_windows[k] <= config_word[1][16*k +: WINDOW_BITS];
      end
    end

    always_ff @(posedge pair_clk[1]) begin
      for (int k = 0; k < 4; k++) begin
        middle_windows[k] <= config_word[0][16*k +: WINDOW_BITS];
        middle_windows[k+4] <= config_word[1][16*k +: WINDOW_BITS];
      end
    end

    always_ff @(posedge pair_clk[2]) begin
      for (int k = 0; k < 4; k++) begin
        last_windows[k] <= config_word[0][16*k +: WINDOW_BITS];
      end
      for (int k = 0; k < 8; k++) begin
        low_weights[k] <= config_word[1][8*k +: WEIGHT_BITS];
      end
    end

    always_ff @(posedge pair_clk[3]) begin
      for (int k = 0; k < 8; k++) begin
        high_weights[k] <= config_word[0][8*k +: WEIGHT_BITS];
      end
      valid <= count_valid;
    end

    assign entry_window[CLASSES*set +: CLASSES] = {last_windows, middle_windows, first_windows};
    assign entry_weight[CLASSES*set +: CLASSES] = {high_weights, low_weights};
    assign eta_window[set] = eta_limit;
    assign phi_window[set] = phi_limit;
    assign track_valid[set] = valid;
  end

  // class look-up and weight x time
  // set and class are decoded one-hot in the unpack stage, which has slack,
  // to leave only an AND-OR look-up in front of the multiply
  logic [1:0][WINDOW_BITS-1:0]  record_window;
  logic [1:0][WEIGHT_BITS-1:0]  record_weight;
  logic [1:0][PRODUCT_BITS-1:0] record_product;
  logic [1:0][WINDOW_BITS-1:0]  high_window;
  logic [1:0][WEIGHT_BITS-1:0]  high_weight;
  logic [1:0][PRODUCT_BITS-1:0] high_product;

  for (genvar word = 0; word < 2; word++) begin : g_derive
    logic [WINDOW_BITS-1:0] record_window_sum;
    logic [WEIGHT_BITS-1:0] record_weight_sum;
    logic [WINDOW_BITS-1:0] high_window_sum;
    logic [WEIGHT_BITS-1:0] high_weight_sum;

    always_comb begin
      record_window_sum = '0;
      record_weight_sum = '0;
      high_window_sum = '0;
      high_weight_sum = '0;
      for (int entry = 0; entry < 2*CLASSES; entry++) begin
        record_window_sum |= entry_window[entry] & {WINDOW_BITS{record_entry[word][entry]}};
        record_weight_sum |= entry_weight[entry] & {WEIGHT_BITS{record_entry[word][entry]}};
        high_window_sum |= entry_window[entry] & {WINDOW_BITS{high_entry[word][entry]}};
        high_weight_sum |= entry_weight[entry] & {WEIGHT_BITS{high_entry[word][entry]}};
      end
    end

    assign record_window[word] = record_window_sum;
    assign record_weight[word] = record_weight_sum;
    assign record_product[word] = record_weight_sum * word_record[word][47:32];
    assign high_window[word] = high_window_sum;
    assign high_weight[word] = high_weight_sum;
    assign high_product[word] = high_weight_sum * word_high[word][47:32];
  end

  // track writes
  // track 4r+l is record r of lane l. lanes 0 and 2 ride pairs 0 to 2, lanes 1
  // and 3 pairs 3 to 5, and records 2 and 3 both complete in the third pair.
  for (genvar track = 0; track < TILE_TRACKS; track++) begin : g_track
    localparam int LANE = track % TRACK_LANES;
    localparam int ROW = track / TRACK_LANES;
    localparam int WORD = LANE / 2;
    localparam int PAIR = 3 * (LANE % 2) + (ROW < 2 ? ROW : 2);

    for (genvar set = 0; set < 2; set++) begin : g_set
      assign track_write[set][track] = track_stage & (word_set == 1'(set)) & (word_index == 3'(PAIR));
    end

    if (ROW < 3) begin : g_record
      assign track_time[track] = word_record[WORD][47:32];
      assign track_phi[track] = word_record[WORD][31:20];
      assign track_eta[track] = word_record[WORD][19:8];
      assign track_window[track] = record_window[WORD];
      assign track_weight[track] = record_weight[WORD];
      assign track_product[track] = record_product[WORD];
    end else begin : g_high
      assign track_time[track] = word_high[WORD][47:32];
      assign track_phi[track] = word_high[WORD][31:20];
      assign track_eta[track] = word_high[WORD][19:8];
      assign track_window[track] = high_window[WORD];
      assign track_weight[track] = high_weight[WORD];
      assign track_product[track] = high_product[WORD];
    end
  end

endmodule
