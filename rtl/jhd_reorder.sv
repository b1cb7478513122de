// =============================================================================
// jhd_reorder.sv    Reorder buffer, egress arbiter and output stage
// =============================================================================

module jhd_reorder #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 reset_first,
  input  logic                 scan_en,

  // Dispatch order
  input  logic                 ord_valid,
  input  logic                 ord_ring,
  input  logic [2:0]           ord_lane,

  // Lane block ports
  input  logic [LANES-1:0]     blk_valid,
  output logic [LANES-1:0]     blk_ready,
  input  logic [LANES-1:0]     blk_half,
  input  logic [512*LANES-1:0] blk_data,
  input  logic [4*LANES-1:0]   blk_user,
  input  logic [LANES-1:0]     blk_image_last,
  input  logic [LANES-1:0]     blk_sub_last,

  // Egress stream
  output logic [255:0]         m_axis_tdata,
  output logic [3:0]           m_axis_tuser,
  output logic                 m_axis_tlast,
  output logic                 m_axis_tvalid,
  input  logic                 m_axis_tready
);

  // Each lane owns SLOTS consecutive block slots as its own queue. The order
  // queues hold every subsegment from its dispatch until its last block is
  // picked, at most SLOTS + 4 a lane (queue, block registers, current and
  // waiting), which ORDER_DEPTH covers for 3 to 6 lanes.
  localparam int SLOTS       = 32 / LANES;
  localparam int ORDER_DEPTH = 64;

  // ===========================================================================
  // Dispatch order queues
  // ===========================================================================

  logic [2:0] order_lane  [2][ORDER_DEPTH];
  logic [6:0] order_write [2];
  logic [6:0] order_read  [2];
  logic [1:0] order_ready;
  logic [2:0] order_head  [2];
  logic [1:0] order_pop;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      order_ready[r] = order_write[r] != order_read[r];
      order_head[r]  = order_lane[r][order_read[r][5:0]];
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (reset) begin
        order_write[r] <= '0;
        order_read[r]  <= '0;
      end else begin
        if (ord_valid && ord_ring == 1'(r)) begin
          order_write[r] <= order_write[r] + 7'd1;
        end
        if (order_pop[r]) begin
          order_read[r] <= order_read[r] + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (ord_valid && ord_ring == 1'(r)) begin
        order_lane[r][order_write[r][5:0]] <= ord_lane;
      end
    end
  end

  // ===========================================================================
  // Lane queue state
  // ===========================================================================

  logic [3:0] queue_alloc    [LANES];
  logic [3:0] queue_complete [LANES];
  logic [3:0] queue_write    [LANES];
  logic [3:0] queue_read     [LANES];
  logic [3:0] block_user     [32];
  logic       block_last     [32];
  logic       block_sub_last [32];

  function automatic logic [4:0] slot_of(input int lane, input logic [3:0] position);
    return 5'(lane * SLOTS) + {1'b0, position};
  endfunction

  function automatic logic [3:0] next_position(input logic [3:0] position);
    return position == 4'(SLOTS - 1) ? 4'd0 : position + 4'd1;
  endfunction

  // ===========================================================================
  // Lane write arbitration
  // ===========================================================================

  // The grant is chosen a cycle ahead from the lanes' valids, which hold
  // until accepted, so the select of the write data comes from a register.
  logic             grant_valid;
  logic [2:0]       grant_lane;
  logic [7:0]       request;
  logic [LANES-1:0] lane_space;
  logic [7:0]       half_padded;
  logic             accept;
  logic             accept_half;
  logic             write_free;
  logic             write_now;
  logic             read_now;
  logic [2:0]       grant_next;
  logic             grant_found;
  logic             grant_keep;
  logic [5:0]       staged_addr_next;

  logic             staged_valid;
  logic [5:0]       staged_addr;
  logic [2:0]       staged_lane;
  logic             staged_half;
  logic [511:0]     staged_data;
  logic             staged_clk;

  assign write_now  = staged_valid && !read_now;
  assign write_free = !staged_valid || write_now;

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      lane_space[n] = queue_alloc[n] != 4'(SLOTS);
      blk_ready[n]  = grant_valid && grant_lane == 3'(n) && write_free &&
                      (blk_half[n] || lane_space[n]);
    end
  end

  assign accept      = |(blk_valid & blk_ready);
  assign half_padded = 8'(blk_half);
  assign accept_half = half_padded[grant_lane];

  // Round-robin among lanes that can proceed, from the lane after the last
  // grant. The lane just accepted comes last, because its next half may not
  // be ready yet. A grant is kept only while its lane can still proceed.
  always_comb begin
    request = '0;
    for (int n = 0; n < LANES; n++) begin
      request[n] = blk_valid[n] && (blk_half[n] || lane_space[n]);
    end
    grant_keep  = grant_valid && request[grant_lane] && !accept;
    grant_found = 1'b0;
    grant_next  = '0;
    for (int k = 1; k <= LANES; k++) begin
      logic [3:0] index;
      index = {1'b0, grant_lane} + 4'(k);
      if (index >= 4'(LANES)) begin
        index = index - 4'(LANES);
      end
      if (!grant_found && request[index[2:0]] &&
          !(accept && index[2:0] == grant_lane)) begin
        grant_found = 1'b1;
        grant_next  = index[2:0];
      end
    end
    if (!grant_found && accept && request[grant_lane]) begin
      grant_found = 1'b1;
      grant_next  = grant_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_valid <= 1'b0;
      grant_lane  <= '0;
    end else if (!grant_keep) begin
      grant_valid <= grant_found;
      if (grant_found) begin
        grant_lane <= grant_next;
      end
    end
  end

  // Half register in front of both macros
  always_ff @(posedge clk) begin
    if (reset) begin
      staged_valid <= 1'b0;
    end else if (accept) begin
      staged_valid <= 1'b1;
    end else if (write_now) begin
      staged_valid <= 1'b0;
    end
  end

  always_comb begin
    staged_addr_next = '0;
    for (int n = 0; n < LANES; n++) begin
      if (grant_lane == 3'(n)) begin
        staged_addr_next = {slot_of(n, queue_write[n]), accept_half};
      end
    end
  end

  jhd_clock_gate u_staged_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged_lane <= grant_lane;
    staged_half <= accept_half;
    staged_addr <= staged_addr_next;
    staged_data <= blk_data[512*grant_lane +: 512];
  end

  // Block tags are written with the second half
  always_ff @(posedge clk) begin
    for (int n = 0; n < LANES; n++) begin
      if (accept && grant_lane == 3'(n) && accept_half) begin
        block_user[slot_of(n, queue_write[n])]     <= blk_user[4*n +: 4];
        block_last[slot_of(n, queue_write[n])]     <= blk_image_last[n];
        block_sub_last[slot_of(n, queue_write[n])] <= blk_sub_last[n];
      end
    end
  end

  // ===========================================================================
  // Egress pick
  // ===========================================================================

  // Each ring is served from the lane holding its oldest dispatched
  // subsegment, once that lane's next complete block belongs to the ring.
  logic       pick_valid;
  logic [2:0] pick_lane;
  logic [4:0] pick_slot;
  logic [3:0] pick_user;
  logic       pick_last;
  logic [1:0] ring_ok;
  logic       ring_last;
  logic       pick_ring;
  logic       pick_take;
  logic [3:0] head_user     [LANES];
  logic       head_last     [LANES];
  logic       head_sub_last [LANES];
  logic [4:0] head_slot     [LANES];
  logic [7:0] lane_ready;
  logic [7:0] lane_ring;
  logic [2:0] take_lane;

  always_comb begin
    lane_ready = '0;
    lane_ring  = '0;
    for (int n = 0; n < LANES; n++) begin
      head_slot[n]     = slot_of(n, queue_read[n]);
      head_user[n]     = block_user[head_slot[n]];
      head_last[n]     = block_last[head_slot[n]];
      head_sub_last[n] = block_sub_last[head_slot[n]];
      lane_ready[n]    = queue_complete[n] != 4'd0;
      lane_ring[n]     = head_user[n][0];
    end
    for (int r = 0; r < 2; r++) begin
      ring_ok[r] = order_ready[r] && lane_ready[order_head[r]] &&
                   lane_ring[order_head[r]] == 1'(r);
    end
    if (ring_ok[0] && ring_ok[1]) begin
      pick_ring = !ring_last;
    end else begin
      pick_ring = ring_ok[1];
    end
    pick_take = !pick_valid && (ring_ok[0] || ring_ok[1]);
    take_lane = order_head[pick_ring];
    for (int r = 0; r < 2; r++) begin
      order_pop[r] = 1'b0;
    end
    for (int n = 0; n < LANES; n++) begin
      if (pick_take && take_lane == 3'(n) && head_sub_last[n]) begin
        order_pop[pick_ring] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_last <= 1'b0;
    end else if (pick_take) begin
      ring_last <= pick_ring;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < LANES; n++) begin
      if (pick_take && take_lane == 3'(n)) begin
        pick_lane <= take_lane;
        pick_slot <= head_slot[n];
        pick_user <= head_user[n];
        pick_last <= head_last[n];
      end
    end
  end

  // ===========================================================================
  // Egress reads
  // ===========================================================================

  // Read A takes beats 0 and 2 of the picked block, read B beats 1 and 3.
  // Both wait for their store entries to be empty, so a read never depends
  // on m_axis_tready in the same cycle.
  logic         read_a;
  logic         read_b;
  logic         current_valid;
  logic [2:0]   current_lane;
  logic [4:0]   current_slot;
  logic [3:0]   current_user;
  logic         current_last;
  logic         arrive_valid;
  logic         arrive_half;
  logic [3:0]   arrive_user;
  logic         arrive_last;
  logic [3:0]   store_valid;
  logic [255:0] low_rdata;
  logic [255:0] high_rdata;

  assign read_b   = current_valid && !store_valid[1] && !store_valid[3];
  assign read_a   = pick_valid && !current_valid && !store_valid[0] && !store_valid[2];
  assign read_now = read_a || read_b;

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid    <= 1'b0;
      current_valid <= 1'b0;
      arrive_valid  <= 1'b0;
    end else begin
      if (pick_take) begin
        pick_valid <= 1'b1;
      end else if (read_a) begin
        pick_valid <= 1'b0;
      end
      if (read_a) begin
        current_valid <= 1'b1;
      end else if (read_b) begin
        current_valid <= 1'b0;
      end
      arrive_valid <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    if (read_a) begin
      current_lane <= pick_lane;
      current_slot <= pick_slot;
      current_user <= pick_user;
      current_last <= pick_last;
    end
    if (read_now) begin
      arrive_half <= read_b;
      arrive_user <= read_b ? current_user : pick_user;
      arrive_last <= read_b && current_last;
    end
  end

  // ===========================================================================
  // Queue counters
  // ===========================================================================

  always_ff @(posedge clk) begin
    for (int n = 0; n < LANES; n++) begin
      logic alloc_up;
      logic alloc_down;
      logic complete_up;
      logic complete_down;
      alloc_up      = accept && grant_lane == 3'(n) && !accept_half;
      alloc_down    = read_b && current_lane == 3'(n);
      complete_up   = write_now && staged_half && staged_lane == 3'(n);
      complete_down = pick_take && take_lane == 3'(n);
      if (reset) begin
        queue_alloc[n]    <= '0;
        queue_complete[n] <= '0;
        queue_write[n]    <= '0;
        queue_read[n]     <= '0;
      end else begin
        if (alloc_up && !alloc_down) begin
          queue_alloc[n] <= queue_alloc[n] + 4'd1;
        end else if (alloc_down && !alloc_up) begin
          queue_alloc[n] <= queue_alloc[n] - 4'd1;
        end
        if (complete_up && !complete_down) begin
          queue_complete[n] <= queue_complete[n] + 4'd1;
        end else if (complete_down && !complete_up) begin
          queue_complete[n] <= queue_complete[n] - 4'd1;
        end
        if (accept && grant_lane == 3'(n) && accept_half) begin
          queue_write[n] <= next_position(queue_write[n]);
        end
        if (complete_down) begin
          queue_read[n] <= next_position(queue_read[n]);
        end
      end
    end
  end

  // ===========================================================================
  // Reorder macros
  // ===========================================================================

  logic [5:0] macro_addr;

  always_comb begin
    if (read_b) begin
      macro_addr = {current_slot, 1'b1};
    end else if (read_a) begin
      macro_addr = {pick_slot, 1'b0};
    end else begin
      macro_addr = staged_addr;
    end
  end

  jhd_sram_64x256 u_low (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (read_now || staged_valid),
    .we          (write_now),
    .addr        (macro_addr),
    .wdata       (staged_data[255:0]),
    .rdata       (low_rdata)
  );

  jhd_sram_64x256 u_high (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (read_now || staged_valid),
    .we          (write_now),
    .addr        (macro_addr),
    .wdata       (staged_data[511:256]),
    .rdata       (high_rdata)
  );

  // ===========================================================================
  // Beat store
  // ===========================================================================

  logic [255:0] store_beat [4];
  logic [3:0]   store_user [2];
  logic         store_last;
  logic [1:0]   store_clk;

  for (genvar h = 0; h < 2; h++) begin : g_store
    jhd_clock_gate u_gate (
      .clk         (clk),
      .enable      (arrive_valid && arrive_half == 1'(h)),
      .test_enable (scan_en),
      .gated_clk   (store_clk[h])
    );

    logic [255:0] low_beat;
    logic [255:0] high_beat;

    always_ff @(posedge store_clk[h]) begin
      low_beat  <= low_rdata;
      high_beat <= high_rdata;
    end

    assign store_beat[h]     = low_beat;
    assign store_beat[h + 2] = high_beat;
  end

  always_ff @(posedge clk) begin
    if (arrive_valid) begin
      store_user[arrive_half] <= arrive_user;
    end
    if (arrive_valid && arrive_half) begin
      store_last <= arrive_last;
    end
  end

  // ===========================================================================
  // Output stage
  // ===========================================================================

  // Beats leave in order 0 to 3. Beat 0 or 1 goes straight from the macro
  // into the output register when nothing older waits in the store.
  logic [1:0] beat_next;
  logic       from_store;
  logic       from_macro;
  logic       output_load;
  logic       output_reset;

  assign from_store   = store_valid[beat_next];
  assign from_macro   = arrive_valid && !beat_next[1] && arrive_half == beat_next[0];
  assign output_load  = (!m_axis_tvalid || m_axis_tready) && (from_store || from_macro);
  assign output_reset = reset || reset_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_next   <= '0;
      store_valid <= '0;
    end else begin
      if (output_load) begin
        beat_next <= beat_next + 2'd1;
      end
      for (int k = 0; k < 4; k++) begin
        if (arrive_valid && arrive_half == k[0]) begin
          store_valid[k] <= !(output_load && from_macro && beat_next == 2'(k));
        end else if (output_load && from_store && beat_next == 2'(k)) begin
          store_valid[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_reset) begin
      m_axis_tvalid <= 1'b0;
    end else if (output_load) begin
      m_axis_tvalid <= 1'b1;
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  // Sideband is reset with tvalid so that no control output is unknown
  always_ff @(posedge clk) begin
    if (output_reset) begin
      m_axis_tuser <= 4'd0;
      m_axis_tlast <= 1'b0;
    end else if (output_load) begin
      if (from_store) begin
        m_axis_tuser <= store_user[beat_next[0]];
        m_axis_tlast <= beat_next == 2'd3 && store_last;
      end else begin
        m_axis_tuser <= arrive_user;
        m_axis_tlast <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      if (from_store) begin
        m_axis_tdata <= store_beat[beat_next];
      end else begin
        m_axis_tdata <= low_rdata;
      end
    end
  end

endmodule
