// =============================================================================
// jhd_ingress.sv    Ingress parser, ring writer and table builder
// =============================================================================

module jhd_ingress (
  input  logic          clk,
  input  logic          reset,
  input  logic          reset_first,
  input  logic          scan_en,

  // Ingress stream
  input  logic [127:0]  s_axis_tdata,
  input  logic [15:0]   s_axis_tkeep,
  input  logic          s_axis_tlast,
  input  logic          s_axis_tvalid,
  output logic          s_axis_tready,
  output logic [1:0]    s_axis_room,

  // Ring writer
  output logic          bank_wr_valid,
  output logic          bank_wr_ring,
  output logic [15:0]   bank_wr_word,
  output logic [127:0]  bank_wr_data,
  input  logic          bank_wr_ready,
  output logic [31:0]   ring_wr_word,
  output logic [1:0]    ring_end_valid,
  output logic [39:0]   ring_end_pos,
  input  logic [1:0]    ring_discard,
  input  logic [31:0]   rel_word,
  input  logic [1:0]    img_close,

  // Table broadcast
  output logic          tbl_code_valid,
  output logic [2:0]    tbl_code_sel,
  output logic [263:0]  tbl_code,
  output logic          tbl_sym_valid,
  output logic [7:0]    tbl_sym_addr,
  output logic [63:0]   tbl_sym_data,

  // Layout broadcast
  output logic          lay_valid,
  output logic          lay_ring,
  output logic [3:0]    lay_blocks,
  output logic [19:0]   lay_comp,
  output logic [7:0]    lay_tables,
  output logic [15:0]   lay_mcus,
  output logic [15:0]   lay_restart,
  output logic [7:0]    lay_interval,
  output logic          lay_error,
  output logic [19:0]   lay_start_pos
);

  localparam logic [1:0] KIND_DATA   = 2'd0;
  localparam logic [1:0] KIND_TABLE  = 2'd1;
  localparam logic [1:0] KIND_LAYOUT = 2'd2;
  localparam logic [1:0] KIND_CONFIG = 2'd3;

  // Free words that a ring must keep beyond its claims for room to be high
  localparam logic [15:0] ROOM_LIMIT = 16'd959;

  // ===========================================================================
  // Input capture
  // ===========================================================================

  // The pins go straight into these flops. A beat was accepted when the
  // captured valid meets the ready that was driven in the same cycle.
  logic [127:0] capture_data;
  logic [15:0]  capture_keep;
  logic         capture_last;
  logic         capture_valid;
  logic         ready_q;
  logic         ready_seen;
  logic         capture_header;

  always_ff @(posedge clk) begin
    capture_data  <= s_axis_tdata;
    capture_keep  <= s_axis_tkeep;
    capture_last  <= s_axis_tlast;
    capture_valid <= s_axis_tvalid;
  end

  logic capture_take;
  assign capture_take = capture_valid && ready_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_seen     <= 1'b0;
      capture_header <= 1'b1;
    end else begin
      ready_seen <= ready_q;
      if (capture_take) begin
        capture_header <= capture_last;
      end
    end
  end

  // ===========================================================================
  // Header predecode for room
  // ===========================================================================

  logic [1:0]  room_open;
  logic [1:0]  room_final;
  logic [2:0]  layouts_waiting [2];
  logic [15:0] claim_end       [2];
  logic [15:0] rel_q           [2];

  logic        capture_hdr;
  logic [1:0]  capture_kind;
  logic        capture_ring;
  logic        capture_final;
  logic [10:0] capture_count;
  logic        capture_claim;
  logic [6:0]  capture_words;

  assign capture_hdr   = capture_take && capture_header;
  assign capture_kind  = capture_data[1:0];
  assign capture_ring  = capture_data[4];
  assign capture_final = capture_data[5];
  assign capture_count = capture_data[26:16];
  assign capture_words = capture_count[10:4] + {6'd0, capture_count[3:0] != 4'd0};

  // A DATA header claims its words only while its ring has an open image
  // and the header is well formed, since no other packet is ever written.
  assign capture_claim = capture_hdr && capture_kind == KIND_DATA && room_open[capture_ring]
                         && capture_count <= 11'd1024
                         && (capture_final || capture_count[3:0] == 4'd0);

  // ===========================================================================
  // Beat queue
  // ===========================================================================

  localparam int DEPTH = 3;

  logic [145:0] queue_slot [DEPTH];
  logic [1:0]   queue_write;
  logic [1:0]   queue_read;
  logic [1:0]   queue_count;
  logic         queue_pop;
  logic [1:0]   queue_count_next;

  assign queue_count_next = queue_count + {1'b0, capture_take} - {1'b0, queue_pop};

  for (genvar s = 0; s < DEPTH; s++) begin : g_queue_slot
    logic         slot_clk;
    logic [145:0] entry;

    jhd_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture_take && queue_write == 2'(s)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry <= {capture_claim, capture_last, capture_keep, capture_data};
    end

    assign queue_slot[s] = entry;
  end

  // Ready counts the beat that may land on the coming edge and the one on
  // the edge after it, so no captured beat ever finds the queue full.
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= 2'd0;
      queue_read  <= 2'd0;
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count_next;
      if (capture_take) begin
        queue_write <= (queue_write == 2'(DEPTH - 1)) ? 2'd0 : queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= (queue_read == 2'(DEPTH - 1)) ? 2'd0 : queue_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || reset_first) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ({1'b0, queue_count_next} + {2'b00, ready_q}) <= 3'(DEPTH - 1);
    end
  end

  assign s_axis_tready = ready_q;

  logic         head_valid;
  logic [127:0] head_data;
  logic [15:0]  head_keep;
  logic         head_last;
  logic         head_claim;

  assign head_valid = queue_count != 2'd0;
  assign {head_claim, head_last, head_keep, head_data} = queue_slot[queue_read];

  // ===========================================================================
  // Ring state
  // ===========================================================================

  logic [1:0]  image_open;
  logic [1:0]  final_seen;
  logic [1:0]  data_stopped;
  logic [19:0] stop_pos   [2];
  logic [15:0] write_ptr  [2];
  logic [7:0]  interval   [2];
  logic [1:0]  table_error;
  logic [1:0]  discard_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      discard_q <= '0;
      for (int r = 0; r < 2; r++) begin
        rel_q[r] <= 16'd0;
      end
    end else begin
      discard_q <= ring_discard;
      for (int r = 0; r < 2; r++) begin
        rel_q[r] <= rel_word[16*r +: 16];
      end
    end
  end

  // ===========================================================================
  // Packet parser
  // ===========================================================================

  logic        in_packet;
  logic [1:0]  packet_kind;
  logic        packet_ring;
  logic        packet_final;
  logic [10:0] packet_count;
  logic        packet_claim;
  logic        packet_open;
  logic        packet_drop;
  logic        packet_bad;
  logic [10:0] packet_left;
  logic [6:0]  packet_beat;
  logic [15:0] packet_start;
  logic [15:0] packet_word;
  logic [6:0]  packet_words;
  logic [1:0]  table_step;

  logic        space_ok;
  logic        commit_pending;
  logic        config_fire;
  logic        layout_fire;
  logic        build_busy;

  // Header fields
  logic [1:0]  header_kind;
  logic        header_ring;
  logic        header_final;
  logic [10:0] header_count;
  logic [6:0]  header_words;
  logic        header_bad;
  logic        header_open;
  logic        header_wait;

  assign header_kind  = head_data[1:0];
  assign header_ring  = head_data[4];
  assign header_final = head_data[5];
  assign header_count = head_data[26:16];
  assign header_words = header_count[10:4] + {6'd0, header_count[3:0] != 4'd0};
  assign header_open  = image_open[header_ring] && !final_seen[header_ring];

  always_comb begin
    header_bad = head_last && header_count != 11'd0;
    case (header_kind)
      KIND_DATA:   header_bad = header_bad || header_count > 11'd1024
                                || (!header_final && header_count[3:0] != 4'd0);
      KIND_LAYOUT: header_bad = header_bad || header_count != 11'd19;
      KIND_CONFIG: header_bad = header_bad || header_count != 11'd1;
      default:     ;
    endcase
  end

  // Writer and commit availability
  logic writer_free;
  logic commit_apply;
  logic commit_free;

  assign writer_free  = !bank_wr_valid || bank_wr_ready;
  assign commit_apply = commit_pending && writer_free;
  assign commit_free  = !commit_pending || commit_apply;

  // TABLE, LAYOUT and CONFIG wait while their ring has an open image. A
  // header also waits for the previous packet's deferred action.
  assign header_wait = (header_kind != KIND_DATA && image_open[header_ring])
                       || ((header_kind == KIND_TABLE || header_kind == KIND_LAYOUT) && build_busy)
                       || (header_kind == KIND_DATA && head_last && !commit_free)
                       || config_fire || layout_fire;

  // Payload beat checks
  logic [15:0] expected_keep;
  logic        beat_bad;
  logic        beat_write;
  logic        beat_stall;
  logic        table_last_step;

  always_comb begin
    if (packet_left >= 11'd16) begin
      expected_keep = 16'hffff;
    end else begin
      expected_keep = (16'd1 << packet_left[3:0]) - 16'd1;
    end
  end

  assign beat_bad = head_keep != expected_keep || packet_left == 11'd0
                    || head_last != (packet_left <= 11'd16);

  assign beat_write = packet_kind == KIND_DATA && !packet_drop && !packet_bad && !beat_bad;

  assign table_last_step = table_step == (head_last ? 2'd2 : 2'd1);

  assign beat_stall = (beat_write && (!writer_free || !space_ok))
                      || (packet_kind == KIND_DATA && head_last && !commit_free)
                      || (packet_kind == KIND_TABLE && !table_last_step);

  logic header_take;
  logic beat_take;

  assign header_take = head_valid && !in_packet && !header_wait;
  assign beat_take   = head_valid && in_packet && !beat_stall;
  assign queue_pop   = header_take || beat_take;

  // ===========================================================================
  // Packet end
  // ===========================================================================

  // A packet ends on its header when that beat carries tlast, so the end
  // fields come from the header or from the packet registers.
  logic        end_now;
  logic [1:0]  end_kind;
  logic        end_ring;
  logic        end_final;
  logic [10:0] end_count;
  logic        end_claim;
  logic        end_open;
  logic        end_drop;
  logic        end_bad;
  logic [15:0] end_start;
  logic [6:0]  end_words;
  logic        end_written;
  logic [19:0] end_pos;

  assign end_now = queue_pop && head_last;

  always_comb begin
    if (in_packet) begin
      end_kind  = packet_kind;
      end_ring  = packet_ring;
      end_final = packet_final;
      end_count = packet_count;
      end_claim = packet_claim;
      end_open  = packet_open;
      end_drop  = packet_drop;
      end_bad   = packet_bad || beat_bad;
      end_start = packet_start;
      end_words = packet_words;
    end else begin
      end_kind  = header_kind;
      end_ring  = header_ring;
      end_final = header_final;
      end_count = header_count;
      end_claim = head_claim;
      end_open  = header_open;
      end_drop  = !header_open || discard_q[header_ring] || data_stopped[header_ring]
                  || header_bad;
      end_bad   = header_bad;
      end_start = write_ptr[header_ring];
      end_words = header_words;
    end
  end

  assign end_written = end_kind == KIND_DATA && !end_drop && !end_bad;

  always_comb begin
    if (data_stopped[end_ring]) begin
      end_pos = stop_pos[end_ring];
    end else if (end_written) begin
      end_pos = {end_start, 4'd0} + {9'd0, end_count};
    end else begin
      end_pos = {end_start, 4'd0};
    end
  end

  // ===========================================================================
  // Parser registers
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      in_packet    <= 1'b0;
      packet_kind  <= KIND_DATA;
      packet_ring  <= 1'b0;
      packet_final <= 1'b0;
      packet_count <= 11'd0;
      packet_claim <= 1'b0;
      packet_open  <= 1'b0;
      packet_drop  <= 1'b1;
      packet_bad   <= 1'b0;
      packet_left  <= 11'd0;
      packet_beat  <= 7'd0;
      packet_start <= 16'd0;
      packet_word  <= 16'd0;
      packet_words <= 7'd0;
      table_step   <= 2'd0;
    end else if (header_take) begin
      in_packet    <= !head_last;
      packet_kind  <= header_kind;
      packet_ring  <= header_ring;
      packet_final <= header_final;
      packet_count <= header_count;
      packet_claim <= head_claim;
      packet_open  <= header_open;
      packet_drop  <= end_drop;
      packet_bad   <= header_bad;
      packet_left  <= header_count;
      packet_beat  <= 7'd0;
      packet_start <= write_ptr[header_ring];
      packet_word  <= write_ptr[header_ring];
      packet_words <= header_words;
      table_step   <= 2'd0;
    end else if (head_valid && in_packet) begin
      if (beat_take) begin
        in_packet   <= !head_last;
        packet_bad  <= packet_bad || beat_bad;
        packet_left <= (packet_left > 11'd16) ? packet_left - 11'd16 : 11'd0;
        if (packet_beat != 7'h7f) begin
          packet_beat <= packet_beat + 7'd1;
        end
        if (beat_write) begin
          packet_word <= packet_word + 16'd1;
        end
        table_step <= 2'd0;
      end else if (packet_kind == KIND_TABLE) begin
        table_step <= table_step + 2'd1;
      end
    end
  end

  // Space for the next beat, taken from the word before it with one word
  // to spare, so the check is a register and still exact after a write.
  logic [15:0] space_base;
  logic        space_ring;
  logic [15:0] space_used;

  assign space_base = header_take ? write_ptr[header_ring] : packet_word;
  assign space_ring = header_take ? header_ring : packet_ring;
  assign space_used = space_base - rel_q[space_ring];

  always_ff @(posedge clk) begin
    if (reset) begin
      space_ok <= 1'b0;
    end else begin
      space_ok <= space_used < 16'd1023;
    end
  end

  // ===========================================================================
  // Ring writer
  // ===========================================================================

  logic write_now;
  logic write_data_clk;

  assign write_now = beat_take && beat_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_wr_valid <= 1'b0;
    end else if (write_now) begin
      bank_wr_valid <= 1'b1;
    end else if (bank_wr_ready) begin
      bank_wr_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      bank_wr_ring <= packet_ring;
      bank_wr_word <= packet_word;
    end
  end

  jhd_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (write_now),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    bank_wr_data <= head_data;
  end

  // Commit of a finished DATA packet, applied once its last word has left
  // the writer register, so the bank array has accepted every word counted.
  logic        commit_ring;
  logic [15:0] commit_word;
  logic        commit_final;
  logic [19:0] commit_pos;
  logic        end_set;
  logic        end_set_ring;
  logic [19:0] end_set_pos;
  logic        data_end;

  assign data_end = end_now && end_kind == KIND_DATA && end_open;

  always_ff @(posedge clk) begin
    if (reset) begin
      commit_pending <= 1'b0;
      end_set        <= 1'b0;
    end else begin
      if (data_end) begin
        commit_pending <= 1'b1;
      end else if (commit_apply) begin
        commit_pending <= 1'b0;
      end
      end_set <= commit_apply && commit_final;
    end
  end

  always_ff @(posedge clk) begin
    if (data_end) begin
      commit_ring  <= end_ring;
      commit_word  <= end_written ? end_start + {9'd0, end_words} : write_ptr[end_ring];
      commit_final <= end_final;
      commit_pos   <= end_pos;
    end
    if (commit_apply) begin
      end_set_ring <= commit_ring;
      end_set_pos  <= commit_pos;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_wr_word   <= 32'd0;
      ring_end_valid <= 2'b00;
    end else begin
      for (int r = 0; r < 2; r++) begin
        if (commit_apply && commit_ring == 1'(r)) begin
          ring_wr_word[16*r +: 16] <= commit_word;
        end
        if (img_close[r]) begin
          ring_end_valid[r] <= 1'b0;
        end else if (end_set && end_set_ring == 1'(r)) begin
          ring_end_valid[r] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (end_set && end_set_ring == 1'(r)) begin
        ring_end_pos[20*r +: 20] <= end_set_pos;
      end
    end
  end

  // ===========================================================================
  // Per-ring image state
  // ===========================================================================

  logic layout_ring;

  always_ff @(posedge clk) begin
    if (reset) begin
      image_open   <= '0;
      final_seen   <= '0;
      data_stopped <= '0;
      for (int r = 0; r < 2; r++) begin
        write_ptr[r] <= 16'd0;
      end
    end else begin
      for (int r = 0; r < 2; r++) begin
        if (data_end && end_ring == 1'(r)) begin
          if (end_written) begin
            write_ptr[r] <= end_start + {9'd0, end_words};
          end
          if (end_bad) begin
            data_stopped[r] <= 1'b1;
          end
          if (end_final) begin
            final_seen[r] <= 1'b1;
          end
        end
        if (layout_fire && layout_ring == 1'(r)) begin
          image_open[r] <= 1'b1;
        end
        if (img_close[r]) begin
          image_open[r]   <= 1'b0;
          final_seen[r]   <= 1'b0;
          data_stopped[r] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (data_end && end_bad && !data_stopped[end_ring]) begin
      stop_pos[end_ring] <= {end_start, 4'd0};
    end
  end

  // ===========================================================================
  // Room
  // ===========================================================================

  // Claims enter on the edge after capture and the flags on the edge after
  // that, which gives the two-edge update latency at the port.
  // A LAYOUT counts from its capture until it fires, so a ring whose next
  // LAYOUT waits behind the open image stays open through that image's
  // close. At most four wait: three in the beat queue and one about to fire.
  always_ff @(posedge clk) begin
    if (reset) begin
      room_open  <= '0;
      room_final <= '0;
      for (int r = 0; r < 2; r++) begin
        layouts_waiting[r] <= 3'd0;
        claim_end[r]       <= 16'd0;
      end
    end else begin
      for (int r = 0; r < 2; r++) begin
        logic        layout_taken;
        logic        layout_acts;
        logic [15:0] added;
        logic [15:0] removed;
        layout_taken = capture_hdr && capture_kind == KIND_LAYOUT && capture_ring == 1'(r);
        layout_acts  = layout_fire && layout_ring == 1'(r);
        added        = 16'd0;
        removed      = 16'd0;
        if (capture_claim && capture_ring == 1'(r)) begin
          added = {9'd0, capture_words};
        end
        if (end_now && end_kind == KIND_DATA && end_ring == 1'(r)) begin
          if (end_claim && !end_written) begin
            removed = {9'd0, end_words};
          end else if (!end_claim && end_written) begin
            added = added + {9'd0, end_words};
          end
        end
        claim_end[r] <= claim_end[r] + added - removed;

        if (layout_taken && !layout_acts) begin
          layouts_waiting[r] <= layouts_waiting[r] + 3'd1;
        end else if (layout_acts && !layout_taken) begin
          layouts_waiting[r] <= layouts_waiting[r] - 3'd1;
        end

        if (layout_taken || layout_acts) begin
          room_open[r] <= 1'b1;
        end else if (img_close[r] && layouts_waiting[r] == 3'd0) begin
          room_open[r] <= 1'b0;
        end

        if (capture_hdr && capture_kind == KIND_DATA && capture_final
            && capture_ring == 1'(r) && room_open[r]) begin
          room_final[r] <= 1'b1;
        end else if (img_close[r]) begin
          room_final[r] <= 1'b0;
        end
      end
    end
  end

  logic [1:0] room_q;

  always_ff @(posedge clk) begin
    if (reset || reset_first) begin
      room_q <= 2'b00;
    end else begin
      for (int r = 0; r < 2; r++) begin
        room_q[r] <= !room_open[r]
                     || (!room_final[r] && claim_end[r] - rel_q[r] <= ROOM_LIMIT);
      end
    end
  end

  assign s_axis_room = room_q;

  // ===========================================================================
  // CONFIG and LAYOUT capture
  // ===========================================================================

  logic        action_ring;
  logic        action_bad;
  logic        layout_bad;
  logic [7:0]  config_value;
  logic [7:0]  layout_blocks;
  logic [15:0] layout_mcus;

  logic payload_beat;
  assign payload_beat = beat_take;

  always_ff @(posedge clk) begin
    if (reset) begin
      config_fire <= 1'b0;
      layout_fire <= 1'b0;
    end else begin
      config_fire <= end_now && end_kind == KIND_CONFIG;
      layout_fire <= end_now && end_kind == KIND_LAYOUT;
    end
  end

  always_ff @(posedge clk) begin
    if (end_now) begin
      action_ring <= end_ring;
      action_bad  <= end_bad;
    end
  end

  assign layout_ring = action_ring;

  // Fields are cleared at the header, so a short LAYOUT reads zeros. The
  // components of a bad LAYOUT are cleared as it fires, since its error
  // blocks carry component 0.
  always_ff @(posedge clk) begin
    if (header_take && header_kind == KIND_LAYOUT) begin
      layout_blocks <= 8'd0;
      layout_mcus   <= 16'd0;
      lay_comp      <= 20'd0;
      lay_tables    <= 8'd0;
      lay_restart   <= 16'd0;
    end else if (layout_fire && layout_bad) begin
      lay_comp <= 20'd0;
    end else if (payload_beat && packet_kind == KIND_LAYOUT) begin
      if (packet_beat == 7'd0) begin
        layout_blocks     <= head_data[7:0];
        for (int b = 0; b < 10; b++) begin
          lay_comp[2*b +: 2] <= head_data[8*(b + 1) +: 2];
        end
        for (int c = 0; c < 4; c++) begin
          lay_tables[2*c + 1] <= head_data[8*(c + 11) + 4];
          lay_tables[2*c]     <= head_data[8*(c + 11)];
        end
        layout_mcus[7:0]  <= head_data[127:120];
      end else if (packet_beat == 7'd1) begin
        layout_mcus[15:8] <= head_data[7:0];
        lay_restart       <= head_data[23:8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_take && header_kind == KIND_CONFIG) begin
      config_value <= 8'd0;
    end else if (payload_beat && packet_kind == KIND_CONFIG && packet_beat == 7'd0) begin
      config_value <= head_data[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int r = 0; r < 2; r++) begin
        interval[r] <= 8'd2;
      end
    end else if (config_fire && !action_bad) begin
      interval[action_ring] <= (config_value == 8'd0) ? 8'd1 : config_value;
    end
  end

  // Layout broadcast
  logic layout_blocks_ok;
  assign layout_blocks_ok = layout_blocks != 8'd0 && layout_blocks <= 8'd10;
  assign layout_bad       = action_bad || !layout_blocks_ok || layout_mcus == 16'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      lay_valid <= 1'b0;
    end else begin
      lay_valid <= layout_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (layout_fire) begin
      lay_ring      <= action_ring;
      lay_blocks    <= layout_blocks_ok ? layout_blocks[3:0] : 4'd1;
      lay_mcus      <= (layout_mcus == 16'd0) ? 16'd1 : layout_mcus;
      lay_interval  <= interval[action_ring];
      lay_error     <= layout_bad || table_error[action_ring];
      lay_start_pos <= {write_ptr[action_ring], 4'd0};
    end
  end

  // ===========================================================================
  // TABLE capture and symbol writes
  // ===========================================================================

  logic [7:0]   table_class;
  logic [127:0] table_counts;
  logic [55:0]  table_previous;
  logic         table_class_ok;

  assign table_class_ok = table_class[7:5] == 3'd0 && table_class[3:1] == 3'd0;

  // Symbol word j takes payload bytes 17 + 8j onwards, so beat p carries
  // word 2p - 2 in bytes 1 to 8 and ends word 2p - 3 in byte 0.
  logic signed [8:0] symbol_index;
  logic [63:0]       symbol_data;
  logic              symbol_write;
  logic              build_start;

  always_comb begin
    symbol_index = $signed({1'b0, packet_beat, 1'b0}) - 9'sd3 + $signed({7'd0, table_step});
    case (table_step)
      2'd0:    symbol_data = {head_data[7:0], table_previous};
      2'd1:    symbol_data = head_data[71:8];
      default: symbol_data = {8'd0, head_data[127:72]};
    endcase
  end

  assign symbol_write = head_valid && in_packet && packet_kind == KIND_TABLE && table_class_ok
                        && symbol_index >= 9'sd0 && symbol_index < 9'sd32
                        && {3'd0, symbol_index[4:0], 3'd0} + 11'd17 < packet_count
                        && (table_step != 2'd2 || head_last);

  always_ff @(posedge clk) begin
    if (reset) begin
      tbl_sym_valid <= 1'b0;
    end else begin
      tbl_sym_valid <= symbol_write;
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_write) begin
      tbl_sym_addr <= {packet_ring, table_class[4], table_class[0], symbol_index[4:0]};
      tbl_sym_data <= symbol_data;
    end
  end

  always_ff @(posedge clk) begin
    if (header_take && header_kind == KIND_TABLE) begin
      table_class <= 8'hff;
    end else if (payload_beat && packet_kind == KIND_TABLE) begin
      if (packet_beat == 7'd0) begin
        table_class         <= head_data[7:0];
        table_counts[119:0] <= head_data[127:8];
      end else if (packet_beat == 7'd1) begin
        table_counts[127:120] <= head_data[7:0];
      end
      table_previous <= head_data[127:72];
    end else if (build_busy) begin
      table_counts <= {8'd0, table_counts[127:8]};
    end
  end

  assign build_start = end_now && end_kind == KIND_TABLE;

  // ===========================================================================
  // Table builder
  // ===========================================================================

  // One code length a step: limit[L] is the first code plus the count, and
  // it must stay below 2^L, which also rules out the all-ones code.
  logic [4:0]  build_step;
  logic        build_ring;
  logic        build_bad;
  logic [10:0] build_count;
  logic [17:0] build_code;
  logic [11:0] build_total;
  logic        build_overfill;
  logic [7:0]  step_count;
  logic [17:0] step_limit;
  logic        build_done;
  logic        code_clk;
  logic        build_table_bad;

  assign step_count = table_counts[7:0];
  assign step_limit = build_code + {10'd0, step_count};
  assign build_done = build_busy && build_step == 5'd17;

  always_comb begin
    build_overfill = 1'b0;
    for (int l = 1; l <= 16; l++) begin
      if (build_step == 5'(l) && step_limit >= (18'd1 << l)) begin
        build_overfill = 1'b1;
      end
    end
  end

  assign build_table_bad = build_bad || !table_class_ok
                           || build_total > (table_class[4] ? 12'd162 : 12'd12)
                           || {1'b0, build_count} != {1'b0, build_total[10:0]} + 12'd17
                           || build_total[11];

  always_ff @(posedge clk) begin
    if (reset) begin
      build_busy     <= 1'b0;
      build_step     <= 5'd0;
      tbl_code_valid <= 1'b0;
      table_error    <= '0;
    end else begin
      tbl_code_valid <= 1'b0;
      if (build_start) begin
        build_busy <= 1'b1;
        build_step <= 5'd1;
      end else if (build_done) begin
        build_busy <= 1'b0;
        if (build_table_bad) begin
          table_error[build_ring] <= 1'b1;
        end else begin
          tbl_code_valid <= 1'b1;
        end
      end else if (build_busy) begin
        build_step <= build_step + 5'd1;
      end
      if (layout_fire) begin
        table_error[action_ring] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (build_start) begin
      build_ring  <= end_ring;
      build_bad   <= end_bad;
      build_count <= end_count;
      build_code  <= 18'd0;
      build_total <= 12'd0;
    end else if (build_busy && !build_done) begin
      build_bad   <= build_bad || build_overfill;
      build_code  <= {step_limit[16:0], 1'b0};
      build_total <= build_total + {4'd0, step_count};
    end
    if (build_done) begin
      tbl_code_sel <= {build_ring, table_class[4], table_class[0]};
    end
  end

  jhd_clock_gate u_code_gate (
    .clk         (clk),
    .enable      (build_busy && !build_done),
    .test_enable (scan_en),
    .gated_clk   (code_clk)
  );

  always_ff @(posedge code_clk) begin
    for (int l = 1; l <= 16; l++) begin
      if (build_step == 5'(l)) begin
        for (int k = 0; k < l; k++) begin
          tbl_code[l*(l-1)/2 + k] <= step_limit[k];
        end
        tbl_code[136 + 8*(l-1) +: 8] <= build_total[7:0] - build_code[7:0];
      end
    end
  end

endmodule
