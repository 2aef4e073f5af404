module tcl_unpacker
  import tcl_pkg::*;
(
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         rx_rst_n,

  input  logic [7:0]   fifo_valid,
  input  logic [7:0]   fifo_start,
  input  logic [511:0] fifo_data,
  output logic [7:0]   fifo_pop,

  output logic [1:0]   track_write_valid,
  output logic [1:0]   track_write_buffer,
  output logic [13:0]  track_write_address,
  output logic [127:0] track_write_data,

  output logic [3:0]   cluster_write_valid,
  output logic [27:0]  cluster_write_address,
  output logic [255:0] cluster_write_data,
  input  logic [3:0]   cluster_write_ready,

  output logic         config_word_valid,
  output logic [2:0]   config_word_index,
  output logic [63:0]  config_word_data,
  output logic         config_bind,
  output logic         config_bind_buffer,

  output logic         sector_load,
  output logic         sector_accept,
  output logic         sector_drop,
  output logic [1:0]   sector_index,
  output logic [7:0]   sector_track_count,
  output logic [7:0]   sector_cluster_count,
  output logic [13:0]  sector_number_low,
  input  logic [1:0]   buffer_busy,
  input  logic [3:0]   slot_busy,

  output logic [7:0]   lost_sectors
);

  localparam logic [1:0] SYNC = 2'd0;
  localparam logic [1:0] HEADER = 2'd1;
  localparam logic [1:0] DATA = 2'd2;
  localparam logic [1:0] DONE = 2'd3;

  logic [1:0]  sector_count;
  logic        barrier;
  logic [7:0]  lane_done;
  logic [7:0]  lane_broken;
  logic [7:0]  lane_started;
  logic [7:0]  lane_waiting;
  logic [7:0]  lane_take;
  logic [7:0]  sector_take;
  logic [15:0] header_number [LANES];
  logic        pending_valid;
  logic [15:0] pending_number;
  logic        pending_old;
  logic [7:0]  number_valid;
  logic [7:0]  discard;
  logic [7:0]  word_request;
  logic [7:0]  word_grant;
  logic [4:0]  word_index [LANES];
  logic [15:0] sector_number [LANES];
  logic [7:0]  record_count [LANES];

  // lane parsers
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam logic CONFIG_LANE = lane == 0;
    localparam logic [7:0] PLACE = 8'(lane % TRACK_LANES);

    logic [1:0]  state;
    logic [1:0]  state_next;
    logic        broken;
    logic        broken_next;
    logic        stale;
    logic        stale_next;
    logic        dropped;
    logic        dropped_next;
    logic        owed;
    logic        config_packet;
    logic        parked;
    logic        held;
    logic [5:0]  remaining;
    logic        pop;
    logic        take;

    logic        head_header;
    logic        head_word;
    logic        wrong_start;
    logic [3:0]  head_type;
    logic [7:0]  head_count;
    logic        header_config;
    logic        header_known;
    logic        storage_free;
    logic [6:0]  lane_records;
    logic [5:0]  lane_words;
    logic        lane_empty;

    assign head_header = fifo_valid[lane] & fifo_start[lane];
    assign head_word = fifo_valid[lane] & !fifo_start[lane];
    assign head_type = fifo_data[64*lane + 60 +: 4];
    assign head_count = fifo_data[64*lane +: 8];
    assign header_config = CONFIG_LANE && head_type == TYPE_CONFIG;
    assign header_known = head_type == TYPE_SECTOR || header_config;
    assign header_number[lane] = fifo_data[64*lane + 44 +: 16];
    assign wrong_start = head_header && !header_known;

    // a start word after a wrong header waits for the barrier of the sector
    // that the other lanes have begun, when it is a CONFIG header, or a SECTOR
    // header under another number and they began that sector long enough ago
    // for the word to be the header of a later one. a SECTOR header within the
    // sender's skew of theirs is this lane's own packet of that sector. in the
    // barrier's cycle that sector ends, so the word opens the next one
    assign owed = pending_valid && !barrier
                  && (header_config || (pending_old && header_number[lane] != pending_number));

    // a lane can take the next header in the cycle of sector_drop, before the scheduler frees
    // the buffer, so a buffer whose sector is being dropped counts as free
    if (lane < TRACK_LANES) begin : g_buffer
      assign storage_free = !buffer_busy[sector_count[0]] || sector_drop;
    end else begin : g_slot
      assign storage_free = !slot_busy[sector_count];
    end

    // records and payload words of this lane
    assign lane_records = 7'(({1'b0, head_count} + 9'(3 - PLACE)) >> 2);
    assign lane_words = 6'(lane_records - (lane_records >> 2));
    assign lane_empty = head_count <= PLACE;

    // a barrier taken while lane 0 runs a CONFIG packet decides the parked sector
    always_comb begin
      state_next = state;
      broken_next = broken && !(parked && barrier);
      dropped_next = dropped && !(parked && barrier);
      pop = 1'b0;
      take = 1'b0;
      case (state)
        // a start word of the wrong type opens a broken packet, which runs on
        // to the next start word
        SYNC: begin
          pop = head_word;
          if (wrong_start) begin
            pop = 1'b1;
            broken_next = 1'b1;
          end else if (head_header && broken && owed) begin
            state_next = DONE;
          end else if (head_header) begin
            broken_next = 1'b0;
            state_next = HEADER;
          end
        end
        // at the full rate packets follow without a gap, so the header
        // need not be a start word
        HEADER: begin
          if (fifo_valid[lane] && !header_known) begin
            pop = 1'b1;
            broken_next = 1'b1;
            state_next = SYNC;
          end else if (fifo_valid[lane]) begin
            pop = 1'b1;
            take = 1'b1;
            state_next = lane_empty && !header_config ? DONE : DATA;
            // the lanes have no ready, so a sector whose buffer or slot is still in use is
            // dropped whole: its words are read and discarded, and the barrier counts it lost
            if (!header_config) begin
              dropped_next = !storage_free;
            end
          end
        end
        DATA: begin
          if (head_header) begin
            broken_next = broken_next | !config_packet;
            state_next = config_packet && !held ? HEADER : DONE;
          end else if (head_word && (config_packet || broken || dropped || word_grant[lane])) begin
            pop = 1'b1;
            if (remaining == 6'd1) begin
              state_next = config_packet && !held ? HEADER : DONE;
            end
          end
        end
        // lane 0 may take a CONFIG packet while it waits, but no SECTOR header
        DONE: begin
          if (barrier || discard[lane]) begin
            broken_next = 1'b0;
            dropped_next = 1'b0;
            state_next = HEADER;
          end else if (fifo_valid[lane] && header_config) begin
            pop = 1'b1;
            take = 1'b1;
            state_next = DATA;
          end
        end
      endcase

      // a lane that discards on over a barrier has had its broken packet's
      // sector decided, and starts no sector until its next start word
      stale_next = state_next == SYNC && broken_next && !(state == SYNC && wrong_start)
                   && (stale || (state == SYNC && barrier));
    end

    always_ff @(posedge clk) begin
      if (!core_rst_n || !rx_rst_n) begin
        state <= SYNC;
        broken <= 1'b0;
        stale <= 1'b0;
        dropped <= 1'b0;
      end else begin
        state <= state_next;
        broken <= broken_next;
        stale <= stale_next;
        dropped <= dropped_next;
      end
    end

    always_ff @(posedge clk) begin
      if (take) begin
        remaining <= header_config ? 6'(CONFIG_WORDS) : lane_words;
        word_index[lane] <= '0;
      end else if (pop && state == DATA) begin
        remaining <= remaining - 6'd1;
        word_index[lane] <= word_index[lane] + 5'd1;
      end
    end

    // sector fields, which a CONFIG header leaves alone
    always_ff @(posedge clk) begin
      if (take && !header_config) begin
        sector_number[lane] <= header_number[lane];
        record_count[lane] <= head_count;
      end
    end

    assign fifo_pop[lane] = pop;
    assign word_request[lane] = state == DATA && head_word && !config_packet && !broken && !dropped;
    // a lane that discards past a barrier is done for a sector that the
    // others have begun only once its own start word of that sector, within
    // the sender's skew, can no longer come
    assign lane_done[lane] = state == DONE || parked || (state == SYNC && broken && (!stale || pending_old));
    assign lane_broken[lane] = broken || dropped;
    assign lane_started[lane] = (state == DATA && !config_packet) || state == DONE || parked || dropped
                                || (broken && !stale);
    assign lane_waiting[lane] = state == DONE;
    assign lane_take[lane] = take;
    assign sector_take[lane] = take && !header_config;

    // a packet that the next start word is about to break has no number. a
    // packet dropped for want of storage keeps its number for the alignment
    assign number_valid[lane] = !broken && (lane_done[lane] || (state == DATA && !config_packet && !head_header));
    assign held = parked && !barrier;

    // configuration words and binding ride lane 0
    if (CONFIG_LANE) begin : g_config
      always_ff @(posedge clk) begin
        if (take) begin
          config_packet <= header_config;
        end
      end

      // CONFIG packet taken at the barrier
      always_ff @(posedge clk) begin
        if (!core_rst_n || !rx_rst_n) begin
          parked <= 1'b0;
        end else begin
          parked <= state_next == DATA && (state == DONE || parked) && !barrier;
        end
      end

      always_ff @(posedge clk) begin
        if (!core_rst_n) begin
          config_word_valid <= 1'b0;
          config_bind <= 1'b0;
        end else begin
          config_word_valid <= pop && state == DATA && config_packet;
          config_bind <= take && !header_config && storage_free;
        end
      end

      always_ff @(posedge clk) begin
        config_word_index <= word_index[lane][2:0];
        config_word_data <= fifo_data[64*lane +: 64];
        config_bind_buffer <= sector_count[0];
      end
    end else begin : g_sector_only
      assign config_packet = 1'b0;
      assign parked = 1'b0;
    end
  end

  // track banks, one write a cycle, alternating when both lanes have a word
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [1:0] request;
    logic       turn;
    logic       second;
    logic [5:0] row;

    assign request = word_request[2*bank +: 2];
    assign word_grant[2*bank] = request[0] && (!request[1] || !turn);
    assign word_grant[2*bank + 1] = request[1] && (!request[0] || turn);
    assign second = word_grant[2*bank + 1];

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        turn <= 1'b0;
        track_write_valid[bank] <= 1'b0;
      end else begin
        turn <= turn ^ (&request);
        track_write_valid[bank] <= |request;
      end
    end

    always_ff @(posedge clk) begin
      track_write_buffer[bank] <= sector_count[0];
      row <= {second, second ? word_index[2*bank + 1] : word_index[2*bank]};
      track_write_data[64*bank +: 64] <= second ? fifo_data[128*bank + 64 +: 64] : fifo_data[128*bank +: 64];
    end

    assign track_write_address[7*bank +: 7] = {1'b0, row};
  end

  // cluster columns, the word is held until the table grants the port
  for (genvar column = 0; column < 4; column++) begin : g_column
    localparam int LANE = TRACK_LANES + column;

    assign word_grant[LANE] = word_request[LANE] && (!cluster_write_valid[column] || cluster_write_ready[column]);

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        cluster_write_valid[column] <= 1'b0;
      end else begin
        cluster_write_valid[column] <= word_grant[LANE] || (cluster_write_valid[column] && !cluster_write_ready[column]);
      end
    end

    always_ff @(posedge clk) begin
      if (word_grant[LANE]) begin
        cluster_write_address[7*column +: 7] <= {sector_count, word_index[LANE]};
        cluster_write_data[64*column +: 64] <= fifo_data[64*LANE +: 64];
      end
    end
  end

  // sector barrier
  logic [TRACK_LANES-1:1] track_count_match;
  logic [TRACK_LANES-1:1] cluster_count_match;
  logic [LANES-1:1]       number_match;
  logic                   load_ready;
  logic                   load_sent;
  logic                   accept;

  for (genvar place = 1; place < TRACK_LANES; place++) begin : g_count_match
    assign track_count_match[place] = record_count[place] == record_count[0];
    assign cluster_count_match[place] = record_count[TRACK_LANES + place] == record_count[TRACK_LANES];
  end

  for (genvar lane = 1; lane < LANES; lane++) begin : g_number_match
    assign number_match[lane] = sector_number[lane] == sector_number[0];
  end

  // lane alignment after a reset. a lane can sync one sector later than the
  // rest, so until the lanes first agree on a sector number, a done lane whose
  // next word is in drops its packet while the numbers differ, and for
  // SETTLE_CYCLES after another lane has dropped one while some lane still
  // reads. a lane a sector ahead gets its next word only a sector later, when
  // the others have caught up, so these drops take the packets of the lanes
  // behind, and of a lane whose number is wrong, whose next packet would
  // otherwise fill its FIFO while it waits. once every lane is done, the
  // barrier waits for a lane's next word as long as the sender's skew of two
  // rx_clk cycles and the crossing can delay it, then decides the sector
  localparam int SETTLE_CYCLES = 8;

  logic                   aligning;
  logic                   numbers_differ;
  logic [7:0]             drop_ready;
  logic                   realigning;
  logic [3:0]             settle;
  logic [3:0]             window;
  logic                   track_discard;

  assign numbers_differ = number_valid[0] && (|(number_valid[LANES-1:1] & ~number_match));
  assign drop_ready = lane_waiting & fifo_valid & number_valid
                      & {LANES{numbers_differ || (window != '0 && !(&lane_done))}};
  assign realigning = aligning && ((numbers_differ && settle != 4'(SETTLE_CYCLES)) || (|drop_ready) || (|discard));
  assign track_discard = |(discard[TRACK_LANES-1:0] & lane_waiting[TRACK_LANES-1:0]);

  // the flags act a cycle later, so none is set from numbers that a header taken now replaces
  always_ff @(posedge clk) begin
    if (!core_rst_n || !rx_rst_n) begin
      aligning <= 1'b1;
      discard <= '0;
      settle <= '0;
      window <= '0;
    end else begin
      aligning <= aligning && !(barrier && (&number_valid) && (&number_match));
      discard <= {LANES{aligning && !(|lane_take)}} & drop_ready;
      if (!(aligning && numbers_differ && (&lane_done))) begin
        settle <= '0;
      end else if (settle != 4'(SETTLE_CYCLES)) begin
        settle <= settle + 4'd1;
      end
      if (!aligning) begin
        window <= '0;
      end else if (|discard) begin
        window <= 4'(SETTLE_CYCLES);
      end else if (window != '0) begin
        window <= window - 4'd1;
      end
    end
  end

  // number of the sector that the lanes have begun since the last barrier
  logic [15:0] first_number;

  always_comb begin
    first_number = header_number[0];
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (sector_take[lane]) begin
        first_number = header_number[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n || !rx_rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= (pending_valid || (|sector_take)) && !barrier;
    end
  end

  always_ff @(posedge clk) begin
    if (!pending_valid) begin
      pending_number <= first_number;
    end
  end

  // core cycles since the first header of that sector, against the sender's
  // skew of two rx_clk cycles (5.12 ns) and the crossing, well short of the
  // 64 ns that the next sector's headers come later at the earliest
  localparam int OWED_CYCLES = 16;

  logic [4:0] pending_age;

  always_ff @(posedge clk) begin
    if (!pending_valid) begin
      pending_age <= '0;
    end else if (pending_age != 5'(OWED_CYCLES)) begin
      pending_age <= pending_age + 5'd1;
    end
  end

  assign pending_old = pending_age == 5'(OWED_CYCLES);

  // the tracks can be loaded once the track lanes agree, ahead of the cluster lanes
  assign load_ready = rx_rst_n && (&lane_done[TRACK_LANES-1:0]) && !(|lane_broken[TRACK_LANES-1:0])
                      && (&number_match[TRACK_LANES-1:1]) && (&track_count_match)
                      && record_count[0] <= 8'(MAX_RECORDS);

  // the last cluster word must be written by the end of the barrier cycle, and
  // the barrier waits for sector_load, so that an accept always follows it
  assign barrier = rx_rst_n && (&lane_done) && !(|(cluster_write_valid & ~cluster_write_ready))
                   && (load_sent || !load_ready) && !realigning;
  assign accept = !(|lane_broken) && (&number_match) && (&track_count_match) && (&cluster_count_match)
                  && record_count[0] <= 8'(MAX_RECORDS) && record_count[TRACK_LANES] <= 8'(MAX_RECORDS);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sector_count <= '0;
      load_sent <= 1'b0;
      sector_load <= 1'b0;
      sector_accept <= 1'b0;
      sector_drop <= 1'b0;
      lost_sectors <= '0;
    end else begin
      sector_count <= sector_count + 2'(barrier && accept);
      load_sent <= (load_sent || load_ready) && !barrier && !track_discard && rx_rst_n;
      sector_load <= load_ready && !load_sent && !track_discard;
      sector_accept <= barrier && accept;
      sector_drop <= load_sent && (!rx_rst_n || (barrier && !accept) || track_discard);
      lost_sectors <= lost_sectors + 8'((barrier && !accept) || (!rx_rst_n && (|lane_started)));
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst_n && barrier && accept) begin
      assert (load_sent);
    end
  end

  always_ff @(posedge clk) begin
    sector_index <= sector_count;
  end

  // the lane registers hold from sector_load through the accept cycle, because
  // the next SECTOR header is taken in that cycle at the earliest
  assign sector_track_count = record_count[0];
  assign sector_cluster_count = record_count[TRACK_LANES];
  assign sector_number_low = sector_number[0][13:0];

endmodule
