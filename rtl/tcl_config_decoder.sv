module tcl_config_decoder (
  input  logic         clk,
  input  logic         rst_n,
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

  // staging copy of W0 to W5
  logic [WEIGHT_BASE+39:0] staging;

  always_ff @(posedge clk) begin
    if (word_valid && word_index == 3'd0) begin
      staging[23:0] <= windows[23:0];
    end
    for (int w = 1; w <= 4; w++) begin
      if (word_valid && word_index == 3'(w)) begin
        staging[WINDOW_BASE + 48*(w-1) +: 48] <= windows;
      end
    end
    if (word_valid && word_index == 3'd5) begin
      staging[WEIGHT_BASE +: 40] <= weights;
    end
  end

  // committed and bound copies
  logic [CONFIG_BITS-1:0] committed;
  logic [CONFIG_BITS-1:0] bound [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed <= '0;
    end else if (word_valid && word_index == 3'd6) begin
      committed <= {weights, staging};
    end
  end

  // every sector is bound at its lane-0 header before its copy is read, so
  // only the committed copy needs the reset
  always_ff @(posedge clk) begin
    if (bind_enable) begin
      bound[bind_buffer] <= committed;
    end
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
