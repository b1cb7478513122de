// =============================================================================
// jhd_lane.sv    Decode lane: coefficients from one subsegment
// =============================================================================

module jhd_lane (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // Table and layout broadcast
  input  logic         tbl_code_valid,
  input  logic [2:0]   tbl_code_sel,
  input  logic [263:0] tbl_code,
  input  logic         tbl_sym_valid,
  input  logic [7:0]   tbl_sym_addr,
  input  logic [63:0]  tbl_sym_data,
  input  logic         lay_valid,
  input  logic         lay_ring,
  input  logic [3:0]   lay_blocks,
  input  logic [19:0]  lay_comp,
  input  logic [7:0]   lay_tables,
  input  logic [15:0]  lay_restart,

  // Ring state
  input  logic [31:0]  ring_wr_word,
  input  logic [1:0]   ring_end_valid,
  input  logic [39:0]  ring_end_pos,

  // Subsegment descriptor
  input  logic         sub_valid,
  output logic         sub_ready,
  input  logic         sub_ring,
  input  logic [19:0]  sub_pos,
  input  logic [2:0]   sub_bit,
  input  logic         sub_stuff,
  input  logic [43:0]  sub_dc,
  input  logic [15:0]  sub_mcus,
  input  logic [15:0]  sub_restart_left,
  input  logic [2:0]   sub_marker,
  input  logic         sub_error,
  input  logic         sub_last,
  input  logic         sub_first_block,

  // Bank read port
  output logic         rd_req_valid,
  output logic         rd_req_ring,
  output logic [15:0]  rd_req_word,
  input  logic         rd_req_ready,
  input  logic         rd_rsp_valid,
  input  logic [127:0] rd_rsp_data,

  // Holders and busy
  output logic [1:0]   lane_hold_valid,
  output logic [1:0]   lane_hold_ring,
  output logic [31:0]  lane_hold_word,
  output logic [1:0]   lane_busy_ring,

  // Block port
  output logic         blk_valid,
  input  logic         blk_ready,
  output logic         blk_half,
  output logic [511:0] blk_data,
  output logic [3:0]   blk_user,
  output logic         blk_image_last,
  output logic         blk_sub_last
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    MARKER,
    ERROR_BLOCKS
  } lane_state_t;

  // Natural index of each zig-zag position, position 63 first
  localparam logic [383:0] NATURAL = {
    6'd63, 6'd62, 6'd55, 6'd47, 6'd54, 6'd61, 6'd60, 6'd53,
    6'd46, 6'd39, 6'd31, 6'd38, 6'd45, 6'd52, 6'd59, 6'd58,
    6'd51, 6'd44, 6'd37, 6'd30, 6'd23, 6'd15, 6'd22, 6'd29,
    6'd36, 6'd43, 6'd50, 6'd57, 6'd56, 6'd49, 6'd42, 6'd35,
    6'd28, 6'd21, 6'd14, 6'd7,  6'd6,  6'd13, 6'd20, 6'd27,
    6'd34, 6'd41, 6'd48, 6'd40, 6'd33, 6'd26, 6'd19, 6'd12,
    6'd5,  6'd4,  6'd11, 6'd18, 6'd25, 6'd32, 6'd24, 6'd17,
    6'd10, 6'd3,  6'd2,  6'd9,  6'd16, 6'd8,  6'd1,  6'd0
  };

  // ===========================================================================
  // Layout per ring
  // ===========================================================================

  logic [3:0]  layout_blocks  [2];
  logic [19:0] layout_comp    [2];
  logic [7:0]  layout_tables  [2];
  logic [15:0] layout_restart [2];

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (lay_valid && lay_ring == 1'(r)) begin
        layout_blocks[r]  <= lay_blocks;
        layout_comp[r]    <= lay_comp;
        layout_tables[r]  <= lay_tables;
        layout_restart[r] <= lay_restart;
      end
    end
  end

  // ===========================================================================
  // Code registers and table macro
  // ===========================================================================

  logic [2111:0] tables;

  jhd_code_registers u_code (
    .clk            (clk),
    .scan_en        (scan_en),
    .tbl_code_valid (tbl_code_valid),
    .tbl_code_sel   (tbl_code_sel),
    .tbl_code       (tbl_code),
    .tables         (tables)
  );

  logic        macro_ce;
  logic [7:0]  macro_addr;
  logic [63:0] macro_rdata;

  jhd_sram_256x64 u_table (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (macro_ce),
    .we          (tbl_sym_valid),
    .addr        (macro_addr),
    .wdata       (tbl_sym_data),
    .rdata       (macro_rdata)
  );

  // ===========================================================================
  // Waiting descriptor
  // ===========================================================================

  logic        wait_valid;
  logic        wait_ring;
  logic [2:0]  wait_bit;
  logic [43:0] wait_dc;
  logic [15:0] wait_mcus;
  logic [15:0] wait_restart_left;
  logic [2:0]  wait_marker;
  logic        wait_error;
  logic        wait_last;
  logic        accept;
  logic        promote;

  assign sub_ready = !wait_valid;
  assign accept    = sub_valid && !wait_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      wait_valid <= 1'b0;
    end else if (accept) begin
      wait_valid <= 1'b1;
    end else if (promote) begin
      wait_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      wait_ring         <= sub_ring;
      wait_bit          <= sub_bit;
      wait_dc           <= sub_dc;
      wait_mcus         <= sub_mcus;
      wait_restart_left <= sub_restart_left;
      wait_marker       <= sub_marker;
      wait_error        <= sub_error;
      wait_last         <= sub_last;
    end
  end

  // ===========================================================================
  // Current subsegment
  // ===========================================================================

  lane_state_t state;
  logic        ring;
  logic        image_last;
  logic [7:0]  bit_pointer;
  logic [1:0]  table_select;
  logic [5:0]  position;
  logic [3:0]  block;
  logic [15:0] mcu_left;
  logic [15:0] restart_left;
  logic        restart_on;
  logic [2:0]  marker;
  logic [10:0] predictor [4];

  logic [3:0]  next_block;
  logic [1:0]  block_comp;
  logic [1:0]  next_comp;
  logic [1:0]  ac_select;
  logic [1:0]  dc_select;
  logic [1:0]  first_select;
  logic        last_block;
  logic        last_mcu;
  logic        restart_due;

  always_comb begin
    last_block   = block == layout_blocks[ring] - 4'd1;
    next_block   = last_block ? 4'd0 : block + 4'd1;
    block_comp   = layout_comp[ring][2*block +: 2];
    next_comp    = layout_comp[ring][2*next_block +: 2];
    ac_select    = {1'b1, layout_tables[ring][2*block_comp]};
    dc_select    = {1'b0, layout_tables[ring][2*next_comp + 1]};
    first_select = {1'b0, layout_tables[wait_ring][2*layout_comp[wait_ring][1:0] + 1]};
    last_mcu     = mcu_left == 16'd1;
    restart_due  = restart_on && restart_left == 16'd1;
  end

  // ===========================================================================
  // Bit source
  // ===========================================================================

  logic        source_switch;
  logic        source_resume;
  logic [26:0] window;
  logic        window_ready;
  logic [4:0]  write_byte;
  logic [19:0] pointer_position;
  logic [19:0] restart_position;
  logic        limit_valid;
  logic        limit_marker;
  logic [2:0]  limit_number;
  logic [4:0]  limit_byte;
  logic        stream_valid;
  logic [15:0] stream_word;
  logic        spare_valid;
  logic [15:0] spare_word;

  jhd_bit_source u_source (
    .clk              (clk),
    .reset            (reset),
    .rd_req_valid     (rd_req_valid),
    .rd_req_ring      (rd_req_ring),
    .rd_req_word      (rd_req_word),
    .rd_req_ready     (rd_req_ready),
    .rd_rsp_valid     (rd_rsp_valid),
    .rd_rsp_data      (rd_rsp_data),
    .ring_wr_word     (ring_wr_word),
    .ring_end_valid   (ring_end_valid),
    .ring_end_pos     (ring_end_pos),
    .load_valid       (accept && !sub_error),
    .load_ring        (sub_ring),
    .load_pos         (sub_pos),
    .load_stuff       (sub_stuff),
    .switch_stream    (source_switch),
    .resume           (source_resume),
    .bit_pointer      (bit_pointer),
    .window           (window),
    .window_ready     (window_ready),
    .write_byte       (write_byte),
    .pointer_position (pointer_position),
    .restart_position (restart_position),
    .limit_valid      (limit_valid),
    .limit_marker     (limit_marker),
    .limit_number     (limit_number),
    .limit_byte       (limit_byte),
    .current_valid    (stream_valid),
    .current_word     (stream_word),
    .next_valid       (spare_valid),
    .next_word        (spare_word)
  );

  assign promote       = state == IDLE && wait_valid;
  assign source_switch = state == IDLE && ((wait_valid && !wait_error) || stream_valid);

  // ===========================================================================
  // Block registers: state
  // ===========================================================================

  logic [1:0] full;
  logic [1:0] block_error;
  logic [1:0] block_ring;
  logic [1:0] block_sub_last;
  logic [1:0] block_image_last;
  logic [1:0] block_comp_of [2];
  logic       fill;
  logic       drain;
  logic       half;
  logic       fill_ok;

  assign fill_ok = !full[fill];

  // ===========================================================================
  // Stage A: length, index and table address
  // ===========================================================================

  logic [2:0]  a_table;
  logic        a_found;
  logic [4:0]  a_length;
  logic [7:0]  a_index;
  logic        a_request;
  logic        a_issue;
  logic        a_probe_request;
  logic        a_probe;
  logic [7:0]  a_room;
  logic        ab_valid;
  logic        ab_probe;

  // A probe looks up a symbol while the window is short, and a symbol that
  // fits in the clean bits then issues without a full window. A lane can
  // then finish a subsegment that ends in front of a long fill run while
  // the next one waits for the ring to refill.
  logic [4:0]  used_bytes;
  logic [7:0]  used_bits;
  logic        probe_fits;
  logic        probe_short;
  logic [4:0]  probe_byte;
  logic        probe_waiting;

  assign used_bytes    = write_byte - bit_pointer[7:3];
  assign used_bits     = {used_bytes, 3'b000} - {5'd0, bit_pointer[2:0]};
  assign probe_waiting = probe_short && probe_byte == write_byte;

  assign a_table = {ring, table_select};

  jhd_symbol_decoder u_decoder (
    .window (window[26:11]),
    .code   (tables[264*a_table +: 264]),
    .found  (a_found),
    .length (a_length),
    .index  (a_index)
  );

  assign a_request       = state == RUN && (window_ready || probe_fits) && !ab_valid && fill_ok;
  assign a_issue         = a_request && !tbl_sym_valid;
  assign a_probe_request = state == RUN && !window_ready && !probe_fits && !probe_waiting &&
                           used_bytes != 5'd0 && !ab_valid && !ab_probe;
  assign a_probe         = a_probe_request && !tbl_sym_valid;
  assign macro_ce        = a_request || a_probe_request || tbl_sym_valid;
  assign macro_addr = tbl_sym_valid ? tbl_sym_addr : {a_table, a_index[7:3]};
  assign a_room     = {limit_byte, 3'b000} - bit_pointer;

  // A to B registers
  logic [7:0]  ab_bits;
  logic [4:0]  ab_write;
  logic        ab_found;
  logic [2:0]  ab_low;
  logic [7:0]  ab_pointer;
  logic        ab_limit;
  logic [8:0]  ab_room;
  logic [26:0] ab_window;
  logic [4:0]  ab_length;
  logic        ab_dc;

  always_ff @(posedge clk) begin
    if (reset) begin
      ab_valid <= 1'b0;
      ab_probe <= 1'b0;
    end else begin
      ab_valid <= a_issue;
      ab_probe <= a_probe;
    end
  end

  always_ff @(posedge clk) begin
    ab_bits    <= used_bits;
    ab_write   <= write_byte;
    ab_found   <= a_found;
    ab_low     <= a_index[2:0];
    ab_pointer <= bit_pointer + {3'd0, a_length};
    ab_limit   <= limit_valid;
    ab_room    <= {1'b0, a_room} - {4'd0, a_length};
    ab_window  <= window;
    ab_length  <= a_length;
    ab_dc      <= !table_select[1];
  end

  // ===========================================================================
  // Stage B: run, size, pointer and next table
  // ===========================================================================

  logic [7:0]  b_symbol;
  logic [3:0]  b_size;
  logic        b_block_end;
  logic [5:0]  b_next_position;
  logic [5:0]  b_coefficient;
  logic        b_write;
  logic        b_step_error;
  logic        b_past_limit;
  logic        b_error;
  logic [7:0]  b_pointer;
  logic [10:0] b_bits;
  logic        b_close;
  logic        b_mcu_end;
  logic        b_sub_end;

  assign b_symbol = macro_rdata[8*ab_low +: 8];

  jhd_coefficient_step u_step (
    .symbol        (b_symbol),
    .dc            (ab_dc),
    .position      (position),
    .size          (b_size),
    .block_end     (b_block_end),
    .next_position (b_next_position),
    .coefficient   (b_coefficient),
    .write         (b_write),
    .error         (b_step_error)
  );

  assign b_pointer    = ab_pointer + {4'd0, b_size};
  assign b_past_limit = ab_limit && $signed(ab_room) < $signed({5'd0, b_size});
  assign b_error      = !ab_found || b_step_error || b_past_limit;
  assign b_bits       = 11'((ab_window << ab_length) >> 16);

  // A block closes at its end or at an error, and the counters step on
  assign b_close      = b_block_end || b_error;
  assign b_mcu_end    = b_close && last_block;
  assign b_sub_end    = b_mcu_end && last_mcu;

  // Probe result
  logic b_fits;

  assign b_fits = ab_found && {3'd0, ab_length} + {4'd0, b_size} <= ab_bits;

  always_ff @(posedge clk) begin
    if (reset || state != RUN || a_issue) begin
      probe_fits  <= 1'b0;
      probe_short <= 1'b0;
    end else if (ab_probe) begin
      probe_fits  <= b_fits;
      probe_short <= !b_fits;
      probe_byte  <= ab_write;
    end
  end

  // B to C registers
  logic        bc_valid;
  logic        bc_write;
  logic        bc_close;
  logic        bc_error;
  logic        bc_dc;
  logic        bc_fill;
  logic        bc_ring;
  logic        bc_sub_last;
  logic        bc_image_last;
  logic [1:0]  bc_comp;
  logic [3:0]  bc_size;
  logic [10:0] bc_bits;
  logic [5:0]  bc_coefficient;

  always_ff @(posedge clk) begin
    if (reset) begin
      bc_valid <= 1'b0;
    end else begin
      bc_valid <= ab_valid;
    end
  end

  always_ff @(posedge clk) begin
    bc_write       <= b_write && !b_error;
    bc_close       <= b_close;
    bc_error       <= b_error;
    bc_dc          <= ab_dc;
    bc_fill        <= fill;
    bc_ring        <= ring;
    bc_sub_last    <= b_sub_end;
    bc_image_last  <= b_sub_end && image_last;
    bc_comp        <= block_comp;
    bc_size        <= b_size;
    bc_bits        <= b_bits;
    bc_coefficient <= b_coefficient;
  end

  // ===========================================================================
  // Stage C: coefficient value
  // ===========================================================================

  logic [11:0] c_value;
  logic [10:0] c_predictor;
  logic [15:0] c_coefficient;
  logic [5:0]  c_natural;

  jhd_value_extend u_extend (
    .bits  (bc_bits),
    .size  (bc_size),
    .value (c_value)
  );

  assign c_predictor   = predictor[bc_comp] + c_value[10:0];
  assign c_coefficient = bc_dc ? {{5{c_predictor[10]}}, c_predictor}
                               : {{4{c_value[11]}}, c_value};
  assign c_natural     = NATURAL[6*bc_coefficient +: 6];

  // ===========================================================================
  // Marker check
  // ===========================================================================

  logic [4:0] aligned_byte;
  logic       marker_ok;
  logic       marker_bad;

  assign aligned_byte  = bit_pointer[7:3] + {4'd0, bit_pointer[2:0] != 3'd0};
  assign marker_ok     = state == MARKER && limit_valid && limit_marker &&
                         limit_number == marker && limit_byte == aligned_byte;
  assign marker_bad    = state == MARKER && !marker_ok &&
                         (limit_valid || write_byte != aligned_byte);
  assign source_resume = marker_ok;

  // ===========================================================================
  // Control
  // ===========================================================================

  logic error_block;

  assign error_block = state == ERROR_BLOCKS && fill_ok;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (promote) begin
            state <= wait_error ? ERROR_BLOCKS : RUN;
          end
        end
        RUN: begin
          if (ab_valid) begin
            if (b_sub_end) begin
              state <= IDLE;
            end else if (b_error) begin
              state <= ERROR_BLOCKS;
            end else if (b_mcu_end && restart_due) begin
              state <= MARKER;
            end
          end
        end
        MARKER: begin
          if (marker_ok) begin
            state <= RUN;
          end else if (marker_bad) begin
            state <= ERROR_BLOCKS;
          end
        end
        default: begin
          if (error_block && last_block && last_mcu) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Decode state
  always_ff @(posedge clk) begin
    if (reset) begin
      bit_pointer  <= 8'd0;
      position     <= 6'd0;
      block        <= 4'd0;
      mcu_left     <= 16'd0;
      restart_left <= 16'd0;
      restart_on   <= 1'b0;
      marker       <= 3'd0;
    end else if (promote) begin
      ring         <= wait_ring;
      image_last   <= wait_last;
      bit_pointer  <= {5'd0, wait_bit};
      table_select <= first_select;
      position     <= 6'd0;
      block        <= 4'd0;
      mcu_left     <= wait_mcus;
      restart_left <= wait_restart_left;
      restart_on   <= wait_restart_left != 16'd0;
      marker       <= wait_marker;
    end else if (ab_valid) begin
      bit_pointer <= b_pointer;
      if (b_close) begin
        position     <= 6'd0;
        block        <= next_block;
        table_select <= dc_select;
      end else begin
        position     <= b_next_position;
        table_select <= ac_select;
      end
      if (b_mcu_end) begin
        mcu_left <= mcu_left - 16'd1;
        if (restart_on) begin
          restart_left <= restart_left - 16'd1;
        end
      end
    end else if (marker_ok) begin
      bit_pointer  <= {aligned_byte, 3'b000};
      restart_left <= layout_restart[ring];
      marker       <= marker + 3'd1;
    end else if (error_block) begin
      block <= next_block;
      if (last_block) begin
        mcu_left <= mcu_left - 16'd1;
      end
    end
  end

  // DC predictors
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (promote) begin
        predictor[c] <= wait_dc[11*c +: 11];
      end else if (marker_ok) begin
        predictor[c] <= 11'd0;
      end else if (bc_valid && bc_write && bc_dc && bc_comp == 2'(c)) begin
        predictor[c] <= c_predictor;
      end
    end
  end

  // ===========================================================================
  // Block registers
  // ===========================================================================

  logic        c_close;
  logic [15:0] coefficient [2][64];
  logic [63:0] written     [2];
  logic        drained;

  assign c_close = bc_valid && bc_close;
  assign drained = blk_valid && blk_ready && half;

  for (genvar b = 0; b < 2; b++) begin : g_block
    for (genvar i = 0; i < 64; i++) begin : g_coefficient
      logic        gated_clk;
      logic [15:0] value;

      jhd_clock_gate u_gate (
        .clk         (clk),
        .enable      (bc_valid && bc_write && bc_fill == b && c_natural == i),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        value <= c_coefficient;
      end

      assign coefficient[b][i] = value;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (reset || (drained && drain == 1'(b))) begin
        written[b] <= 64'd0;
      end else if (bc_valid && bc_write && bc_fill == 1'(b)) begin
        written[b][c_natural] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (reset || (drained && drain == 1'(b))) begin
        full[b] <= 1'b0;
      end else if ((c_close && bc_fill == 1'(b)) || (error_block && fill == 1'(b))) begin
        full[b] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (c_close && bc_fill == 1'(b)) begin
        block_error[b]      <= bc_error;
        block_ring[b]       <= bc_ring;
        block_sub_last[b]   <= bc_sub_last;
        block_image_last[b] <= bc_image_last;
        block_comp_of[b]    <= bc_comp;
      end else if (error_block && fill == 1'(b)) begin
        block_error[b]      <= 1'b1;
        block_ring[b]       <= ring;
        block_sub_last[b]   <= last_block && last_mcu;
        block_image_last[b] <= last_block && last_mcu && image_last;
        block_comp_of[b]    <= block_comp;
      end
    end
  end

  // Fill and drain order
  always_ff @(posedge clk) begin
    if (reset) begin
      fill  <= 1'b0;
      drain <= 1'b0;
      half  <= 1'b0;
    end else begin
      if ((ab_valid && b_close) || error_block) begin
        fill <= !fill;
      end
      if (blk_valid && blk_ready) begin
        half <= !half;
        if (half) begin
          drain <= !drain;
        end
      end
    end
  end

  // ===========================================================================
  // Block port
  // ===========================================================================

  // Half h carries beats h and h + 2
  always_comb begin
    for (int part = 0; part < 2; part++) begin
      for (int i = 0; i < 16; i++) begin
        logic [5:0] index;
        index = {1'(part), half, 4'(i)};
        blk_data[256*part + 16*i +: 16] =
          (written[drain][index] && !block_error[drain]) ? coefficient[drain][index] : 16'd0;
      end
    end
  end

  assign blk_valid      = full[drain];
  assign blk_half       = half;
  assign blk_user       = {block_error[drain], block_comp_of[drain], block_ring[drain]};
  assign blk_image_last = block_image_last[drain];
  assign blk_sub_last   = block_sub_last[drain];

  // ===========================================================================
  // Holders and busy
  // ===========================================================================

  assign lane_hold_valid = {spare_valid, stream_valid};
  assign lane_hold_ring  = {wait_ring, ring};
  assign lane_hold_word  = {spare_word, stream_word};

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      lane_busy_ring[r] = (state != IDLE && ring == 1'(r)) ||
                          (bc_valid && bc_ring == 1'(r)) ||
                          (wait_valid && wait_ring == 1'(r)) ||
                          (full[0] && block_ring[0] == 1'(r)) ||
                          (full[1] && block_ring[1] == 1'(r));
    end
  end

  logic unused;
  assign unused = ^{sub_first_block, pointer_position, restart_position};

endmodule
