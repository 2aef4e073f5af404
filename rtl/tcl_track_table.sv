module tcl_track_table (
  input  logic         clk,
  input  logic [1:0]   write_valid,
  input  logic [1:0]   write_buffer,
  input  logic [13:0]  write_address,
  input  logic [127:0] write_data,
  input  logic [1:0]   read_valid,
  input  logic [1:0]   read_buffer,
  input  logic [13:0]  read_address,
  output logic [127:0] read_data
);

  logic [63:0] macro_data [4];
  logic [1:0]  data_buffer;

  for (genvar index = 0; index < 4; index++) begin : g_macro
    localparam int BUFFER = index / 2;
    localparam int BANK = index % 2;

    logic write;
    logic read;

    assign write = write_valid[BANK] && write_buffer[BANK] == 1'(BUFFER);
    assign read = read_valid[BANK] && read_buffer[BANK] == 1'(BUFFER);

    tcl_sram_sp u_sram (
      .clk        (clk),
      .enable     (write | read),
      .write      (write),
      .address    (write ? write_address[7*BANK +: 7] : read_address[7*BANK +: 7]),
      .write_data (write_data[64*BANK +: 64]),
      .read_data  (macro_data[index])
    );

    always_ff @(posedge clk) begin
      if (write) begin
        assert (!read);
      end
    end
  end

  always_ff @(posedge clk) begin
    data_buffer <= read_buffer;
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign read_data[64*bank +: 64] = data_buffer[bank] ? macro_data[2 + bank] : macro_data[bank];
  end

endmodule
