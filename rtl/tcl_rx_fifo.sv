module tcl_rx_fifo #(
  parameter int DEPTH = 8
) (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        lane_valid,
  input  logic [63:0] lane_data,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        read_valid,
  output logic        read_start,
  output logic [63:0] read_data,
  input  logic        read_pop,
  input  logic        scan_en
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  logic [64:0] storage [DEPTH];

  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_binary_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_next;
  logic [POINTER_BITS-1:0] write_gray_synced;

  // write side
  logic                    previous_valid;
  logic                    write_start;
  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_binary_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_gray_next;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic                    full;
  logic                    write_enable;

  // previous_valid also samples during reset, so the first word taken after a
  // release is a start word exactly when the lane was idle in the cycle before
  always_ff @(posedge rx_clk) begin
    previous_valid <= lane_valid;
  end

  assign write_start = lane_valid & !previous_valid;
  assign full = write_gray == {~read_gray_synced[POINTER_BITS-1 -: 2], read_gray_synced[POINTER_BITS-3:0]};
  assign write_enable = rx_rst_n & lane_valid & !full;
  assign write_binary_next = write_binary + POINTER_BITS'(write_enable);
  assign write_gray_next = write_binary_next ^ (write_binary_next >> 1);

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_gray_next;
    end
  end

  // one clock gate an entry, since the library has no enable flip-flop
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_write;
    logic        entry_clk;
    logic [64:0] entry_word;

    assign entry_write = write_enable && write_binary[ADDRESS_BITS-1:0] == ADDRESS_BITS'(entry);

    tcl_clock_gate u_gate (
      .clk       (rx_clk),
      .enable    (entry_write),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= {write_start, lane_data};
    end

    assign storage[entry] = entry_word;
  end

  always_ff @(posedge rx_clk) begin
    if (rx_rst_n) begin
      assert (!(lane_valid && full));
    end
  end

  tcl_sync #(
    .WIDTH (POINTER_BITS)
  ) u_read_sync (
    .clk      (rx_clk),
    .async_in (read_gray),
    .sync_out (read_gray_synced)
  );

  // read side
  tcl_sync #(
    .WIDTH (POINTER_BITS)
  ) u_write_sync (
    .clk      (core_clk),
    .async_in (write_gray),
    .sync_out (write_gray_synced)
  );

  // the synchronized write pointer may still be stale in the first cycles of
  // a reset, so the reset masks read_valid directly
  assign read_valid = core_rst_n & (read_gray != write_gray_synced);

  // the core side reads the rx_clk storage directly, which is safe because an
  // entry is stable once the write pointer covering it has been synchronized
  assign read_start = storage[read_binary[ADDRESS_BITS-1:0]][64];
  assign read_data = storage[read_binary[ADDRESS_BITS-1:0]][63:0];
  assign read_binary_next = read_binary + POINTER_BITS'(read_pop);
  assign read_gray_next = read_binary_next ^ (read_binary_next >> 1);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_gray_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      assert (!(read_pop && !read_valid));
    end
  end

endmodule
