module tcl_config_decoder
  import tcl_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         word_valid,
  input  logic [2:0]   word_index,
  input  logic [63:0]  word_data,
  input  logic         bind_enable,
  input  logic         bind_buffer,
  output logic [895:0] bound_config
);

  // compact layout: W0 in 23:0, W1 to W4 48 bits each from 24, W5 and W6
  // 40 bits each from 216
  localparam int WINDOW_BASE = 24;
  localparam int WEIGHT_BASE = 216;
  localparam int CONFIG_BITS = 296;

  logic [47:0] windows;
  logic [39:0] weights;

  for (genvar k = 0; k < 4; k++) begin : g_window
    assign windows[12*k +: 12] = word_data[16*k +: 12];
  end

  for (genvar k = 0; k < 8; k++) begin : g_weight
    assign weights[5*k +: 5] = word_data[8*k +: 5];
  end

  // staging copy of W0 to W5, one clock gate a word because the library has
  // no enable flip-flop
  logic [23:0] staged_angles;
  logic [47:0] staged_windows [4];
  logic [39:0] staged_weights;
  logic [5:0]  word_clk;

  for (genvar w = 0; w < CONFIG_WORDS - 1; w++) begin : g_staging
    tcl_clock_gate u_gate (
      .clk       (clk),
      .enable    (word_valid && word_index == 3'(w)),
      .scan_en   (scan_en),
      .gated_clk (word_clk[w])
    );
  end

  always_ff @(posedge word_clk[0]) begin
    staged_angles <= windows[23:0];
  end

  for (genvar w = 1; w <= 4; w++) begin : g_staged_window
    logic [47:0] staged;

    always_ff @(posedge word_clk[w]) begin
      staged <= windows;
    end

    assign staged_windows[w-1] = staged;
  end

  always_ff @(posedge word_clk[5]) begin
    staged_weights <= weights;
  end

  // committed copy, its clock also runs in reset
  logic [CONFIG_BITS-1:0] committed;
  logic                   committed_clk;

  tcl_clock_gate u_committed_gate (
    .clk       (clk),
    .enable    ((word_valid && word_index == 3'(CONFIG_WORDS - 1)) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (committed_clk)
  );

  always_ff @(posedge committed_clk) begin
    if (!rst_n) begin
      committed <= '0;
    end else begin
      committed <= {weights, staged_weights, staged_windows[3], staged_windows[2], staged_windows[1],
                    staged_windows[0], staged_angles};
    end
  end

  // every sector is bound at its lane-0 header before its copy is read, so
  // only the committed copy needs the reset
  logic [CONFIG_BITS-1:0] bound [2];

  for (genvar b = 0; b < 2; b++) begin : g_bound
    logic                   bound_clk;
    logic [CONFIG_BITS-1:0] copy;

    tcl_clock_gate u_gate (
      .clk       (clk),
      .enable    (bind_enable && bind_buffer == 1'(b)),
      .scan_en   (scan_en),
      .gated_clk (bound_clk)
    );

    always_ff @(posedge bound_clk) begin
      copy <= committed;
    end

    assign bound[b] = copy;
  end

  always_comb begin
    bound_config = '0;
    for (int b = 0; b < 2; b++) begin
      for (int k = 0; k < 2; k++) begin
        bound_config[448*b + 16*k +: 12] = bound[b][12*k +: 12];
      end
      for (int w = 1; w <= 4; w++) begin
        for (int k = 0; k < 4; k++) begin
          bound_config[448*b + 64*w + 16*k +: 12] = bound[b][WINDOW_BASE + 48*(w-1) + 12*k +: 12];
        end
      end
      for (int w = 5; w <= 6; w++) begin
        for (int k = 0; k < 8; k++) begin
          bound_config[448*b + 64*w + 8*k +: 5] = bound[b][WEIGHT_BASE + 40*(w-5) + 5*k +: 5];
        end
      end
    end
  end

endmodule
