// =============================================================================
// jhd_bank_array.sv    Data banks, read crossbar and ring release
// =============================================================================

module jhd_bank_array #(
  parameter int LANES = 4
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  // Ring writer
  input  logic                      bank_wr_valid,
  input  logic                      bank_wr_ring,
  input  logic [15:0]               bank_wr_word,
  input  logic [127:0]              bank_wr_data,
  output logic                      bank_wr_ready,

  // Read ports: 0 and 1 skim, 2 + n lane n
  input  logic [LANES+1:0]          rd_req_valid,
  input  logic [LANES+1:0]          rd_req_ring,
  input  logic [16*LANES+31:0]      rd_req_word,
  output logic [LANES+1:0]          rd_req_ready,
  output logic [LANES+1:0]          rd_rsp_valid,
  output logic [128*LANES+255:0]    rd_rsp_data,

  // Holders
  input  logic [1:0]                skim_hold_valid,
  input  logic [31:0]               skim_hold_word,
  input  logic [1:0]                disp_hold_valid,
  input  logic [31:0]               disp_hold_word,
  input  logic [2*LANES-1:0]        lane_hold_valid,
  input  logic [2*LANES-1:0]        lane_hold_ring,
  input  logic [32*LANES-1:0]       lane_hold_word,

  // Ring and image state
  input  logic [31:0]               ring_wr_word,
  input  logic [1:0]                ring_end_valid,
  input  logic [1:0]                ring_discard,
  input  logic [1:0]                disp_done,
  input  logic [2*LANES-1:0]        lane_busy_ring,
  input  logic                      lay_valid,
  input  logic                      lay_ring,
  input  logic [19:0]               lay_start_pos,
  output logic [31:0]               rel_word,
  output logic [1:0]                img_close
);

  localparam int PORTS  = 2 + LANES;
  localparam int WRITER = PORTS;
  localparam int REQS   = PORTS + 1;
  localparam int BANKS  = 8;
  localparam int HOLDS  = 2 * LANES;

  // ===========================================================================
  // Read request queues
  // ===========================================================================

  // Two entries a port keep the registered ready at full rate. Only the ring
  // and the low ten word bits select a bank row.
  logic [PORTS-1:0]  port_ready;
  logic [PORTS-1:0]  port_pop;
  logic [1:0]        port_count [PORTS];
  logic [PORTS-1:0]  port_write_slot;
  logic [PORTS-1:0]  port_read_slot;
  logic [10:0]       port_entry [PORTS][2];
  logic [PORTS-1:0]  head_valid;
  logic [10:0]       head_entry [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_port_queue
    logic       push;
    logic [1:0] count_next;

    assign push       = rd_req_valid[p] && port_ready[p];
    assign count_next = port_count[p] + {1'b0, push} - {1'b0, port_pop[p]};

    always_ff @(posedge clk) begin
      if (reset) begin
        port_count[p]      <= 2'd0;
        port_write_slot[p] <= 1'b0;
        port_read_slot[p]  <= 1'b0;
        port_ready[p]      <= 1'b0;
      end else begin
        port_count[p] <= count_next;
        port_ready[p] <= count_next != 2'd2;
        if (push) begin
          port_write_slot[p] <= !port_write_slot[p];
        end
        if (port_pop[p]) begin
          port_read_slot[p] <= !port_read_slot[p];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (push) begin
        port_entry[p][port_write_slot[p]] <= {rd_req_ring[p], rd_req_word[16*p +: 10]};
      end
    end

    assign head_valid[p] = port_count[p] != 2'd0;
    assign head_entry[p] = port_entry[p][port_read_slot[p]];
  end

  assign rd_req_ready = port_ready;

  // ===========================================================================
  // Write queue
  // ===========================================================================

  logic         writer_ready;
  logic         writer_pop;
  logic [1:0]   writer_count;
  logic         writer_write_slot;
  logic         writer_read_slot;
  logic [10:0]  writer_entry [2];
  logic [127:0] writer_data [2];
  logic [1:0]   writer_slot_valid;
  logic         writer_push;
  logic [1:0]   writer_count_next;

  assign writer_push       = bank_wr_valid && writer_ready;
  assign writer_count_next = writer_count + {1'b0, writer_push} - {1'b0, writer_pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      writer_count      <= 2'd0;
      writer_write_slot <= 1'b0;
      writer_read_slot  <= 1'b0;
      writer_ready      <= 1'b0;
    end else begin
      writer_count <= writer_count_next;
      writer_ready <= writer_count_next != 2'd2;
      if (writer_push) begin
        writer_write_slot <= !writer_write_slot;
      end
      if (writer_pop) begin
        writer_read_slot <= !writer_read_slot;
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_writer_slot
    logic         slot_clk;
    logic [10:0]  entry;
    logic [127:0] data;

    jhd_clock_gate u_gate (
      .clk         (clk),
      .enable      (writer_push && writer_write_slot == 1'(s)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry <= {bank_wr_ring, bank_wr_word[9:0]};
      data  <= bank_wr_data;
    end

    assign writer_entry[s] = entry;
    assign writer_data[s]  = data;

    assign writer_slot_valid[s] = writer_count == 2'd2
                                  || (writer_count == 2'd1 && writer_read_slot == 1'(s));
  end

  assign bank_wr_ready = writer_ready;

  // ===========================================================================
  // Bank arbiters
  // ===========================================================================

  // A read of a word that waits in the write queue is held back until the
  // write has been granted. A reader sees a word only after its write was
  // accepted here, so this keeps every read behind the write it depends on.
  logic [PORTS-1:0] read_blocked;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      read_blocked[p] = 1'b0;
      for (int s = 0; s < 2; s++) begin
        if (writer_slot_valid[s] && writer_entry[s] == head_entry[p]) begin
          read_blocked[p] = 1'b1;
        end
      end
    end
  end

  logic [REQS-1:0] request    [BANKS];
  logic [REQS-1:0] grant      [BANKS];
  logic [REQS-1:0] rr_mask    [BANKS];
  logic [BANKS-1:0] bank_writer_grant;

  logic [BANKS-1:0] access_ce;
  logic [BANKS-1:0] access_we;
  logic [7:0]       access_addr [BANKS];
  logic [2:0]       access_tag  [BANKS];
  logic [127:0]     write_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_arbiter
    logic [REQS-1:0] upper;
    logic [REQS-1:0] pick;
    logic [7:0]      grant_addr;
    logic [2:0]      grant_tag;

    always_comb begin
      for (int p = 0; p < PORTS; p++) begin
        request[b][p] = head_valid[p] && head_entry[p][2:0] == 3'(b) && !read_blocked[p];
      end
      request[b][WRITER] = writer_slot_valid[writer_read_slot]
                           && writer_entry[writer_read_slot][2:0] == 3'(b);
    end

    // Round robin: lowest request at or above the mask, else lowest overall
    assign upper    = request[b] & rr_mask[b];
    assign pick     = (upper != '0) ? upper : request[b];
    assign grant[b] = pick & (~pick + 1'b1);

    always_comb begin
      grant_addr = 8'd0;
      grant_tag  = 3'd0;
      for (int p = 0; p < PORTS; p++) begin
        if (grant[b][p]) begin
          grant_addr = {head_entry[p][10], head_entry[p][9:3]};
          grant_tag  = 3'(p);
        end
      end
      if (grant[b][WRITER]) begin
        grant_addr = {writer_entry[writer_read_slot][10], writer_entry[writer_read_slot][9:3]};
      end
    end

    assign bank_writer_grant[b] = grant[b][WRITER];

    always_ff @(posedge clk) begin
      if (reset) begin
        rr_mask[b]   <= '1;
        access_ce[b] <= 1'b0;
      end else begin
        if (request[b] != '0) begin
          rr_mask[b] <= ~((grant[b] - 1'b1) | grant[b]);
        end
        access_ce[b] <= request[b] != '0;
      end
    end

    always_ff @(posedge clk) begin
      access_we[b]   <= grant[b][WRITER];
      access_addr[b] <= grant_addr;
      access_tag[b]  <= grant_tag;
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_pop[p] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        port_pop[p] = port_pop[p] | grant[b][p];
      end
    end
  end

  assign writer_pop = bank_writer_grant != '0;

  // Shared write data, one write a cycle at most
  logic write_data_clk;

  jhd_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (writer_pop),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data <= writer_data[writer_read_slot];
  end

  // ===========================================================================
  // Banks and bank-side read registers
  // ===========================================================================

  logic [BANKS-1:0] read_issued;
  logic [BANKS-1:0] read_returned;
  logic [2:0]       issued_tag   [BANKS];
  logic [2:0]       returned_tag [BANKS];
  logic [127:0]     bank_rdata   [BANKS];
  logic [127:0]     bank_data    [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic         bank_data_clk;
    logic [127:0] data;

    jhd_sram_256x128 u_sram (
      .clk         (clk),
      .test_enable (scan_en),
      .ce          (access_ce[b]),
      .we          (access_we[b]),
      .addr        (access_addr[b]),
      .wdata       (write_data),
      .rdata       (bank_rdata[b])
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        read_issued[b]   <= 1'b0;
        read_returned[b] <= 1'b0;
      end else begin
        read_issued[b]   <= access_ce[b] && !access_we[b];
        read_returned[b] <= read_issued[b];
      end
    end

    always_ff @(posedge clk) begin
      issued_tag[b]   <= access_tag[b];
      returned_tag[b] <= issued_tag[b];
    end

    jhd_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (read_issued[b]),
      .test_enable (scan_en),
      .gated_clk   (bank_data_clk)
    );

    always_ff @(posedge bank_data_clk) begin
      data <= bank_rdata[b];
    end

    assign bank_data[b] = data;
  end

  // ===========================================================================
  // Read crossbar and reader-side registers
  // ===========================================================================

  // Every port has at most one grant a cycle and the path is of fixed length,
  // so at most one bank returns to a port in a cycle and responses keep the
  // order of the requests.
  for (genvar p = 0; p < PORTS; p++) begin : g_response
    logic [BANKS-1:0] select;
    logic [127:0]     selected;
    logic             response_clk;
    logic             response_valid;
    logic [127:0]     response_data;

    always_comb begin
      selected = '0;
      for (int b = 0; b < BANKS; b++) begin
        select[b] = read_returned[b] && returned_tag[b] == 3'(p);
        selected  = selected | (bank_data[b] & {128{select[b]}});
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        response_valid <= 1'b0;
      end else begin
        response_valid <= select != '0;
      end
    end

    jhd_clock_gate u_response_gate (
      .clk         (clk),
      .enable      (select != '0),
      .test_enable (scan_en),
      .gated_clk   (response_clk)
    );

    always_ff @(posedge response_clk) begin
      response_data <= selected;
    end

    assign rd_rsp_valid[p]              = response_valid;
    assign rd_rsp_data[128*p +: 128]    = response_data;
  end

  // ===========================================================================
  // Holder and state inputs
  // ===========================================================================

  logic [1:0]        skim_valid_q;
  logic [15:0]       skim_word_q [2];
  logic [1:0]        disp_valid_q;
  logic [15:0]       disp_word_q [2];
  logic [HOLDS-1:0]  lane_valid_q;
  logic [HOLDS-1:0]  lane_ring_q;
  logic [15:0]       lane_word_q [HOLDS];
  logic [15:0]       written_q   [2];
  logic [1:0]        end_valid_q;
  logic [1:0]        discard_q;
  logic [1:0]        done_q;
  logic [HOLDS-1:0]  busy_q;
  logic              lay_valid_q;
  logic              lay_ring_q;
  logic [15:0]       lay_word_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      skim_valid_q <= '0;
      disp_valid_q <= '0;
      lane_valid_q <= '0;
      end_valid_q  <= '0;
      discard_q    <= '0;
      done_q       <= '0;
      busy_q       <= '0;
      lay_valid_q  <= 1'b0;
      for (int r = 0; r < 2; r++) begin
        written_q[r] <= 16'd0;
      end
    end else begin
      skim_valid_q <= skim_hold_valid;
      disp_valid_q <= disp_hold_valid;
      lane_valid_q <= lane_hold_valid;
      end_valid_q  <= ring_end_valid;
      discard_q    <= ring_discard;
      done_q       <= disp_done;
      busy_q       <= lane_busy_ring;
      lay_valid_q  <= lay_valid;
      for (int r = 0; r < 2; r++) begin
        written_q[r] <= ring_wr_word[16*r +: 16];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      skim_word_q[r] <= skim_hold_word[16*r +: 16];
      disp_word_q[r] <= disp_hold_word[16*r +: 16];
    end
    for (int h = 0; h < HOLDS; h++) begin
      lane_word_q[h] <= lane_hold_word[16*h +: 16];
    end
    lane_ring_q <= lane_hold_ring;
    lay_ring_q  <= lay_ring;
    lay_word_q  <= lay_start_pos[19:4];
  end

  // ===========================================================================
  // Image close
  // ===========================================================================

  logic [1:0] close_now;
  logic [1:0] close_block;
  logic [1:0] close_pulse;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      logic lane_busy;
      lane_busy = 1'b0;
      for (int n = 0; n < LANES; n++) begin
        lane_busy = lane_busy | busy_q[2*n + r];
      end
      close_now[r] = end_valid_q[r] && discard_q[r] && done_q[r] && !lane_busy
                     && !close_block[r];
    end
  end

  // The end flag falls two cycles after the pulse, so a second pulse is held
  // off until it has fallen.
  always_ff @(posedge clk) begin
    if (reset) begin
      close_block <= '0;
      close_pulse <= '0;
    end else begin
      close_pulse <= close_now;
      for (int r = 0; r < 2; r++) begin
        if (close_now[r]) begin
          close_block[r] <= 1'b1;
        end else if (!end_valid_q[r]) begin
          close_block[r] <= 1'b0;
        end
      end
    end
  end

  assign img_close = close_pulse;

  // ===========================================================================
  // Release pointers
  // ===========================================================================

  // The image start is held from the layout until the skim reports a holder
  // at or past it, so data written before the skim starts is never released.
  logic [1:0]  start_valid;
  logic [15:0] start_word [2];
  logic [15:0] release_word [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      start_valid <= '0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        if (lay_valid_q && lay_ring_q == 1'(r)) begin
          start_valid[r] <= 1'b1;
        end else if (close_now[r] || discard_q[r]
                     || (skim_valid_q[r] && skim_word_q[r] - start_word[r] < 16'h8000)) begin
          start_valid[r] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lay_valid_q) begin
      start_word[lay_ring_q] <= lay_word_q;
    end
  end

  // The pointer steps one word a cycle up to the nearest holder, or up to
  // the written words when no holder is left, and jumps at image close.
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int r = 0; r < 2; r++) begin
        release_word[r] <= 16'd0;
      end
    end else begin
      for (int r = 0; r < 2; r++) begin
        logic held;
        held = (start_valid[r] && start_word[r] == release_word[r])
               || (skim_valid_q[r] && skim_word_q[r] == release_word[r])
               || (disp_valid_q[r] && disp_word_q[r] == release_word[r]);
        for (int h = 0; h < HOLDS; h++) begin
          held = held || (lane_valid_q[h] && lane_ring_q[h] == 1'(r)
                          && lane_word_q[h] == release_word[r]);
        end
        if (close_now[r]) begin
          release_word[r] <= written_q[r];
        end else if (!held && release_word[r] != written_q[r]) begin
          release_word[r] <= release_word[r] + 16'd1;
        end
      end
    end
  end

  assign rel_word = {release_word[1], release_word[0]};

  // Holder check
  // A holder that reports a word the pointer has already passed has lost its
  // data to the writer: the hand-over between skim, index and lanes left a gap.
  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int r = 0; r < 2; r++) begin
        if (disp_valid_q[r] && !close_now[r] && !close_pulse[r]) begin
          assert (16'(disp_word_q[r] - release_word[r]) < 16'h8000)
            else $error("dispatch holder below the release pointer of ring %0d", r);
        end
        for (int h = 0; h < HOLDS; h++) begin
          if (lane_valid_q[h] && lane_ring_q[h] == 1'(r) && !close_now[r] && !close_pulse[r]) begin
            assert (16'(lane_word_q[h] - release_word[r]) < 16'h8000)
              else $error("lane holder %0d below the release pointer of ring %0d", h, r);
          end
        end
      end
    end
  end

  // ===========================================================================
  // Unused input bits
  // ===========================================================================

  // Rows use the low ten word bits only, and the image start is word aligned.
  logic unused;
  always_comb begin
    unused = ^bank_wr_word[15:10] ^ ^lay_start_pos[3:0];
    for (int p = 0; p < PORTS; p++) begin
      unused = unused ^ ^rd_req_word[16*p + 10 +: 6];
    end
  end

endmodule
