// =============================================================================
// jhd_bit_source.sv    Word fetch, byte unstuffing and bit window
// =============================================================================

module jhd_bit_source (
  input  logic         clk,
  input  logic         reset,

  // Bank read port
  output logic         rd_req_valid,
  output logic         rd_req_ring,
  output logic [15:0]  rd_req_word,
  input  logic         rd_req_ready,
  input  logic         rd_rsp_valid,
  input  logic [127:0] rd_rsp_data,

  // Ring state
  input  logic [31:0]  ring_wr_word,
  input  logic [1:0]   ring_end_valid,
  input  logic [39:0]  ring_end_pos,

  // Stream control
  input  logic         load_valid,
  input  logic         load_ring,
  input  logic [19:0]  load_pos,
  input  logic         load_stuff,
  input  logic         switch_stream,
  input  logic         resume,

  // Bit window
  input  logic [7:0]   bit_pointer,
  output logic [26:0]  window,
  output logic         window_ready,
  output logic [4:0]   write_byte,
  output logic [19:0]  pointer_position,
  output logic [19:0]  restart_position,

  // Limit: restart marker, foreign marker or end of data
  output logic         limit_valid,
  output logic         limit_marker,
  output logic [2:0]   limit_number,
  output logic [4:0]   limit_byte,

  // Holders
  output logic         current_valid,
  output logic [15:0]  current_word,
  output logic         next_valid,
  output logic [15:0]  next_word
);

  // ===========================================================================
  // Fetchers
  // ===========================================================================

  // Two fetchers of two word slots each: the current stream and the next
  // one, whose first words are fetched while the current one decodes.
  logic         current;
  logic [1:0]   fetch_active;
  logic [1:0]   fetch_ring;
  logic [15:0]  fetch_word    [2];
  logic [19:0]  fetch_start   [2];
  logic [1:0]   fetch_pending [2];
  logic [1:0]   fetch_stale   [2];
  logic [1:0]   fetch_count   [2];
  logic [1:0]   fetch_read;
  logic [1:0]   fetch_write;
  logic [127:0] slot_data     [4];

  logic         next;
  logic [1:0]   eligible;
  logic         choose;
  logic         request_load;
  logic         request_fetcher;
  logic         pop;
  logic [19:0]  load_start;

  assign next       = !current;
  assign load_start = load_pos + {19'd0, load_stuff};

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      logic [15:0] distance;
      distance    = ring_wr_word[16*fetch_ring[f] +: 16] - fetch_word[f];
      eligible[f] = fetch_active[f] &&
                    ({1'b0, fetch_pending[f]} + {1'b0, fetch_count[f]} < 3'd2) &&
                    distance != 16'd0 && !distance[15];
    end
    choose = eligible[current] ? current : next;
  end

  // Request register
  assign request_load = (!rd_req_valid || rd_req_ready) && eligible != 2'b00;

  always_ff @(posedge clk) begin
    if (reset) begin
      rd_req_valid <= 1'b0;
    end else if (!rd_req_valid || rd_req_ready) begin
      rd_req_valid <= eligible != 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      rd_req_ring     <= fetch_ring[choose];
      rd_req_word     <= fetch_word[choose];
      request_fetcher <= choose;
    end
  end

  // Outstanding request tags
  logic [3:0] tag;
  logic [1:0] tag_read;
  logic [1:0] tag_write;
  logic       tag_head;

  assign tag_head = tag[tag_read];

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_read  <= 2'd0;
      tag_write <= 2'd0;
    end else begin
      if (rd_req_valid && rd_req_ready) begin
        tag_write <= tag_write + 2'd1;
      end
      if (rd_rsp_valid) begin
        tag_read <= tag_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rd_req_valid && rd_req_ready) begin
      tag[tag_write] <= request_fetcher;
    end
  end

  // Fetcher state
  always_ff @(posedge clk) begin
    for (int f = 0; f < 2; f++) begin
      logic       issue;
      logic       response;
      logic       drop;
      logic       fill;
      logic       take;
      logic       retire;
      logic [1:0] pending_next;
      issue        = request_load && choose == 1'(f);
      response     = rd_rsp_valid && tag_head == 1'(f);
      drop         = response && fetch_stale[f] != 2'd0;
      fill         = response && fetch_stale[f] == 2'd0;
      take         = pop && current == 1'(f);
      retire       = switch_stream && current == 1'(f);
      pending_next = fetch_pending[f] + {1'b0, issue} - {1'b0, response};
      if (reset) begin
        fetch_active[f]  <= 1'b0;
        fetch_pending[f] <= 2'd0;
        fetch_stale[f]   <= 2'd0;
        fetch_count[f]   <= 2'd0;
        fetch_read[f]    <= 1'b0;
        fetch_write[f]   <= 1'b0;
      end else begin
        fetch_pending[f] <= pending_next;
        if (retire) begin
          fetch_active[f] <= 1'b0;
          fetch_stale[f]  <= pending_next;
          fetch_count[f]  <= 2'd0;
          fetch_read[f]   <= 1'b0;
          fetch_write[f]  <= 1'b0;
        end else begin
          if (load_valid && next == 1'(f)) begin
            fetch_active[f] <= 1'b1;
          end
          fetch_stale[f] <= fetch_stale[f] - {1'b0, drop};
          fetch_count[f] <= fetch_count[f] + {1'b0, fill} - {1'b0, take};
          if (fill) begin
            fetch_write[f] <= !fetch_write[f];
          end
          if (take) begin
            fetch_read[f] <= !fetch_read[f];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < 2; f++) begin
      if (reset) begin
        fetch_word[f] <= 16'd0;
      end else if (load_valid && next == 1'(f)) begin
        fetch_ring[f]  <= load_ring;
        fetch_word[f]  <= load_start[19:4];
        fetch_start[f] <= load_start;
      end else if (request_load && choose == 1'(f)) begin
        fetch_word[f] <= fetch_word[f] + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rd_rsp_valid && fetch_stale[tag_head] == 2'd0) begin
      slot_data[{tag_head, fetch_write[tag_head]}] <= rd_rsp_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      current <= 1'b0;
    end else if (switch_stream && fetch_active[next]) begin
      current <= next;
    end
  end

  // Holders: oldest word not yet returned by the bank array
  assign current_valid = fetch_active[current];
  assign current_word  = fetch_word[current] -
                         {14'd0, fetch_pending[current] - fetch_stale[current]};
  assign next_valid    = fetch_active[next];
  assign next_word     = fetch_word[next] -
                         {14'd0, fetch_pending[next] - fetch_stale[next]};

  // ===========================================================================
  // Unstuffing
  // ===========================================================================

  logic [15:0]  head_word;
  logic [3:0]   read_byte;
  logic         after_mark;
  logic [4:0]   clean_write;
  logic [7:0]   clean_data [16];
  logic [19:0]  clean_pos  [16];
  logic [19:0]  segment_start;
  logic [19:0]  read_position;

  logic         end_valid;
  logic [19:0]  end_pos;
  logic         end_here;
  logic         at_end;
  logic [4:0]   used;
  logic         room;
  logic         have_word;
  logic [127:0] head_data;
  logic         parse;
  logic         fill_ones;
  logic         end_hit;

  assign end_valid = ring_end_valid[fetch_ring[current]];
  assign end_pos   = ring_end_pos[20*fetch_ring[current] +: 20];
  assign end_here  = end_valid && end_pos[19:4] == head_word;
  assign at_end    = end_here && read_byte >= end_pos[3:0];
  assign used      = clean_write - bit_pointer[7:3];
  assign room      = used <= 5'd12;
  assign have_word = fetch_count[current] != 2'd0;
  assign head_data = slot_data[{current, fetch_read[current]}];
  assign parse     = fetch_active[current] && !limit_valid && room && !at_end && have_word;
  assign fill_ones = fetch_active[current] && limit_valid && room;
  assign end_hit   = fetch_active[current] && !limit_valid && at_end;

  // One aligned group of four bytes a cycle
  logic [1:0]  group;
  logic [7:0]  raw       [4];
  logic [3:0]  take_byte;
  logic [3:0]  emit;
  logic [7:0]  emit_data [4];
  logic [19:0] emit_pos  [4];
  logic [2:0]  emit_count;
  logic        stop;
  logic        stop_marker;
  logic [2:0]  stop_number;
  logic [4:0]  read_next;
  logic        mark_next;
  logic [19:0] start_next;

  assign group = read_byte[3:2];

  always_comb begin
    logic       mark;
    logic       halted;
    logic [4:0] last;
    logic [19:0] byte_pos;
    mark        = after_mark;
    halted      = 1'b0;
    last        = {1'b0, read_byte};
    start_next  = segment_start;
    emit_count  = 3'd0;
    stop        = 1'b0;
    stop_marker = 1'b0;
    stop_number = 3'd0;
    for (int i = 0; i < 4; i++) begin
      raw[i]       = head_data[8*(4*group + i) +: 8];
      emit[i]      = 1'b0;
      emit_data[i] = 8'hff;
      emit_pos[i]  = start_next;
      byte_pos     = {head_word, group, 2'(i)};
      take_byte[i] = 2'(i) >= read_byte[1:0] && !halted &&
                     !(end_here && {group, 2'(i)} >= end_pos[3:0]);
      if (take_byte[i]) begin
        last = {1'b0, group, 2'(i)} + 5'd1;
        if (!mark) begin
          if (raw[i] == 8'hff) begin
            mark = 1'b1;
          end else begin
            emit[i]      = 1'b1;
            emit_data[i] = raw[i];
          end
        end else if (raw[i] == 8'h00) begin
          mark    = 1'b0;
          emit[i] = 1'b1;
        end else if (raw[i] != 8'hff) begin
          mark        = 1'b0;
          halted      = 1'b1;
          stop        = 1'b1;
          stop_marker = raw[i][7:3] == 5'b11010;
          stop_number = raw[i][2:0];
        end else begin
          start_next  = byte_pos;
        end
        if (emit[i]) begin
          start_next = byte_pos + 20'd1;
        end
      end
      emit_count = emit_count + {2'd0, emit[i]};
    end
    read_next = last;
    mark_next = mark;
  end

  // Clean byte writes
  logic [3:0] emit_slot [4];

  always_comb begin
    logic [3:0] offset;
    offset = 4'd0;
    for (int i = 0; i < 4; i++) begin
      emit_slot[i] = clean_write[3:0] + offset;
      offset       = offset + {3'd0, emit[i]};
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 16; s++) begin
      for (int i = 0; i < 4; i++) begin
        if (parse && emit[i] && emit_slot[i] == 4'(s)) begin
          clean_data[s] <= emit_data[i];
          clean_pos[s]  <= emit_pos[i];
        end
      end
      if (fill_ones && (4'(s) - clean_write[3:0]) < 4'd4) begin
        clean_data[s] <= 8'hff;
        clean_pos[s]  <= segment_start;
      end
    end
  end

  // Parse state
  always_ff @(posedge clk) begin
    if (reset) begin
      clean_write <= 5'd0;
      limit_valid <= 1'b0;
      after_mark  <= 1'b0;
    end else if (switch_stream) begin
      clean_write <= 5'd0;
      limit_valid <= 1'b0;
      after_mark  <= 1'b0;
    end else if (resume) begin
      clean_write <= limit_byte;
      limit_valid <= 1'b0;
    end else if (end_hit) begin
      limit_valid <= 1'b1;
      after_mark  <= 1'b0;
    end else if (parse) begin
      clean_write <= clean_write + {2'd0, emit_count};
      after_mark  <= mark_next;
      if (stop) begin
        limit_valid <= 1'b1;
      end
    end else if (fill_ones) begin
      clean_write <= clean_write + 5'd4;
    end
  end

  assign pop = parse && read_next == 5'd16;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_word <= 16'd0;
      read_byte <= 4'd0;
    end else if (switch_stream) begin
      head_word     <= fetch_start[next][19:4];
      read_byte     <= fetch_start[next][3:0];
      segment_start <= fetch_start[next];
    end else if (resume) begin
      segment_start <= read_position;
    end else if (end_hit) begin
      limit_byte   <= clean_write;
      limit_marker <= 1'b0;
      limit_number <= 3'd0;
    end else if (parse) begin
      read_byte     <= read_next[3:0];
      segment_start <= start_next;
      if (pop) begin
        head_word <= head_word + 16'd1;
      end
      if (stop) begin
        limit_byte   <= clean_write + {2'd0, emit_count};
        limit_marker <= stop_marker;
        limit_number <= stop_number;
      end
    end
  end

  // ===========================================================================
  // Bit window
  // ===========================================================================

  logic [39:0] span;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      span[39 - 8*i -: 8] = clean_data[bit_pointer[6:3] + 4'(i)];
    end
    window = 27'((span << bit_pointer[2:0]) >> 13);
  end

  assign window_ready     = {used, 3'b000} >= 8'd27 + {5'd0, bit_pointer[2:0]};
  assign write_byte       = clean_write;

  // A clean byte's position is its own byte, or the 0xFF before it for a
  // stuffed 0xFF, so a fill byte is never counted as part of a data byte.
  // Parsing from the restart position with no 0xFF pending gives the clean
  // bytes still to come, and it moves through fill bytes as they are read.
  assign read_position    = {head_word, read_byte};
  assign pointer_position = clean_pos[bit_pointer[6:3]];
  assign restart_position = segment_start;

endmodule
