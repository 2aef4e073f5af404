module tcl_cluster_table (
  input  logic         clk,
  input  logic [3:0]   rx_valid,
  input  logic [27:0]  rx_address,
  input  logic [255:0] rx_data,
  output logic [3:0]   rx_ready,
  input  logic [3:0]   writeback_valid,
  input  logic [3:0]   writeback_urgent,
  input  logic [27:0]  writeback_address,
  input  logic [255:0] writeback_mask,
  input  logic [255:0] writeback_data,
  output logic [3:0]   writeback_ready,
  input  logic [3:0]   read_valid,
  input  logic [27:0]  read_address,
  output logic [255:0] read_data
);

  for (genvar column = 0; column < 4; column++) begin : g_column
    logic writeback_wins;

    // write port arbiter
    assign writeback_wins = writeback_valid[column] & (writeback_urgent[column] | !rx_valid[column]);
    assign writeback_ready[column] = writeback_wins;
    assign rx_ready[column] = rx_valid[column] & !writeback_wins;

    tcl_sram_1r1w u_sram (
      .clk           (clk),
      .read_enable   (read_valid[column]),
      .read_address  (read_address[7*column +: 7]),
      .read_data     (read_data[64*column +: 64]),
      .write_enable  (rx_valid[column] | writeback_valid[column]),
      .write_address (writeback_wins ? writeback_address[7*column +: 7] : rx_address[7*column +: 7]),
      .write_mask    (writeback_wins ? writeback_mask[64*column +: 64] : '1),
      .write_data    (writeback_wins ? writeback_data[64*column +: 64] : rx_data[64*column +: 64])
    );
  end

endmodule
