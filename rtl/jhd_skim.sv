// =============================================================================
// jhd_skim.sv    Symbol skim of two images and checkpoint writer
// =============================================================================

module jhd_skim (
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
  input  logic [15:0]  lay_mcus,
  input  logic [15:0]  lay_restart,
  input  logic [7:0]   lay_interval,
  input  logic         lay_error,
  input  logic [19:0]  lay_start_pos,

  // Ring state
  input  logic [31:0]  ring_wr_word,
  input  logic [1:0]   ring_end_valid,
  input  logic [39:0]  ring_end_pos,
  output logic [1:0]   ring_discard,
  input  logic [1:0]   img_close,

  // Bank read ports 0 and 1
  output logic [1:0]   rd_req_valid,
  output logic [1:0]   rd_req_ring,
  output logic [31:0]  rd_req_word,
  input  logic [1:0]   rd_req_ready,
  input  logic [1:0]   rd_rsp_valid,
  input  logic [255:0] rd_rsp_data,

  // Holders
  output logic [1:0]   skim_hold_valid,
  output logic [31:0]  skim_hold_word,

  // Checkpoints
  output logic         ckpt_valid,
  output logic         ckpt_ring,
  output logic [63:0]  ckpt_entry,
  input  logic         ckpt_ready
);

  typedef enum logic [2:0] {
    IDLE,
    OPEN,
    RUN,
    MARKER,
    TAIL,
    DONE
  } context_state_t;

  // ===========================================================================
  // Layout per ring
  // ===========================================================================

  logic [3:0]  layout_blocks   [2];
  logic [19:0] layout_comp     [2];
  logic [7:0]  layout_tables   [2];
  logic [15:0] layout_restart  [2];
  logic [7:0]  layout_interval [2];

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (lay_valid && lay_ring == 1'(r)) begin
        layout_blocks[r]   <= lay_blocks;
        layout_comp[r]     <= lay_comp;
        layout_tables[r]   <= lay_tables;
        layout_restart[r]  <= lay_restart;
        layout_interval[r] <= lay_interval;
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
  // Context registers
  // ===========================================================================

  context_state_t state [2];
  logic [7:0]     bit_pointer     [2];
  logic [1:0]     table_select    [2];
  logic [5:0]     position        [2];
  logic [3:0]     block           [2];
  logic [15:0]    mcu_left        [2];
  logic [7:0]     sub_left        [2];
  logic [15:0]    restart_left    [2];
  logic [2:0]     marker          [2];
  logic [10:0]    predictor       [2][4];
  logic [15:0]    hold_word       [2];
  logic [1:0]     checkpoint_next;
  logic [1:0]     entry_valid;
  logic [63:0]    entry_data      [2];

  // Block and table lookups
  logic [3:0] next_block   [2];
  logic [1:0] block_comp   [2];
  logic [1:0] next_comp    [2];
  logic [1:0] ac_select    [2];
  logic [1:0] dc_select    [2];
  logic [1:0] first_select [2];
  logic [1:0] last_block;
  logic [1:0] last_mcu;
  logic [1:0] restart_due;
  logic [1:0] checkpoint_due;
  logic [1:0] tail_needed;
  logic [1:0] hold_follow;
  logic [15:0] hold_next [2];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      last_block[r]     = block[r] == layout_blocks[r] - 4'd1;
      next_block[r]     = last_block[r] ? 4'd0 : block[r] + 4'd1;
      block_comp[r]     = layout_comp[r][2*block[r] +: 2];
      next_comp[r]      = layout_comp[r][2*next_block[r] +: 2];
      ac_select[r]      = {1'b1, layout_tables[r][2*block_comp[r]]};
      dc_select[r]      = {1'b0, layout_tables[r][2*next_comp[r] + 1]};
      first_select[r]   = {1'b0, layout_tables[r][2*layout_comp[r][1:0] + 1]};
      last_mcu[r]       = mcu_left[r] == 16'd1;
      restart_due[r]    = layout_restart[r] != 16'd0 && restart_left[r] == 16'd1;
      checkpoint_due[r] = sub_left[r] == 8'd1;
      tail_needed[r]    = mcu_left[r] > {8'd0, sub_left[r]};
    end
  end

  // ===========================================================================
  // Bit sources
  // ===========================================================================

  logic [1:0]  source_load;
  logic [1:0]  source_switch;
  logic [1:0]  source_resume;
  logic [26:0] window           [2];
  logic [1:0]  window_ready;
  logic [4:0]  write_byte       [2];
  logic [19:0] pointer_position [2];
  logic [19:0] restart_position [2];
  logic [1:0]  limit_valid;
  logic [1:0]  limit_marker;
  logic [2:0]  limit_number     [2];
  logic [4:0]  limit_byte       [2];
  logic [1:0]  stream_valid;

  for (genvar r = 0; r < 2; r++) begin : g_source
    logic [15:0] stream_word;
    logic        spare_valid;
    logic [15:0] spare_word;

    jhd_bit_source u_source (
      .clk              (clk),
      .reset            (reset),
      .rd_req_valid     (rd_req_valid[r]),
      .rd_req_ring      (rd_req_ring[r]),
      .rd_req_word      (rd_req_word[16*r +: 16]),
      .rd_req_ready     (rd_req_ready[r]),
      .rd_rsp_valid     (rd_rsp_valid[r]),
      .rd_rsp_data      (rd_rsp_data[128*r +: 128]),
      .ring_wr_word     (ring_wr_word),
      .ring_end_valid   (ring_end_valid),
      .ring_end_pos     (ring_end_pos),
      .load_valid       (source_load[r]),
      .load_ring        (1'(r)),
      .load_pos         (lay_start_pos),
      .load_stuff       (1'b0),
      .switch_stream    (source_switch[r]),
      .resume           (source_resume[r]),
      .bit_pointer      (bit_pointer[r]),
      .window           (window[r]),
      .window_ready     (window_ready[r]),
      .write_byte       (write_byte[r]),
      .pointer_position (pointer_position[r]),
      .restart_position (restart_position[r]),
      .limit_valid      (limit_valid[r]),
      .limit_marker     (limit_marker[r]),
      .limit_number     (limit_number[r]),
      .limit_byte       (limit_byte[r]),
      .current_valid    (stream_valid[r]),
      .current_word     (stream_word),
      .next_valid       (spare_valid),
      .next_word        (spare_word)
    );

    logic unused_source;
    assign unused_source = ^{stream_word, spare_valid, spare_word};
  end

  // Clean bits ahead of the pointer
  logic [4:0] used_bytes [2];
  logic [7:0] used_bits  [2];
  logic [1:0] no_bits;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      used_bytes[r] = write_byte[r] - bit_pointer[r][7:3];
      used_bits[r]  = {used_bytes[r], 3'b000} - {5'd0, bit_pointer[r][2:0]};
      no_bits[r]    = used_bytes[r] == 5'd0;
    end
  end

  // ===========================================================================
  // Stage A: length, index and table address
  // ===========================================================================

  // A probe looks up a symbol while the window is short. A symbol that fits
  // in the clean bits then issues without a full window. One that does not
  // fit ends past them, so no checkpoint can start before the restart
  // position until more clean bytes arrive.
  logic [1:0]  probe_fits;
  logic [1:0]  probe_short;
  logic [4:0]  probe_byte [2];
  logic [1:0]  probe_waiting;

  logic        phase;
  logic [26:0] a_window;
  logic [2:0]  a_table;
  logic        a_found;
  logic [4:0]  a_length;
  logic [7:0]  a_index;
  logic        a_request;
  logic        a_issue;
  logic        a_probe_request;
  logic        a_probe;
  logic [7:0]  a_room;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  assign a_window = phase ? window[1] : window[0];
  assign a_table  = {phase, table_select[phase]};

  jhd_symbol_decoder u_decoder (
    .window (a_window[26:11]),
    .code   (tables[264*a_table +: 264]),
    .found  (a_found),
    .length (a_length),
    .index  (a_index)
  );

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      probe_waiting[r] = probe_short[r] && probe_byte[r] == write_byte[r];
    end
  end

  assign a_request       = state[phase] == RUN && (window_ready[phase] || probe_fits[phase]) &&
                           !(checkpoint_next[phase] && entry_valid[phase]);
  assign a_issue         = a_request && !tbl_sym_valid;
  assign a_probe_request = state[phase] == RUN && !window_ready[phase] && !probe_fits[phase] &&
                           !probe_waiting[phase] && !no_bits[phase] &&
                           !(checkpoint_next[phase] && entry_valid[phase]);
  assign a_probe         = a_probe_request && !tbl_sym_valid;
  assign macro_ce        = a_request || a_probe_request || tbl_sym_valid;
  assign macro_addr = tbl_sym_valid ? tbl_sym_addr : {a_table, a_index[7:3]};
  assign a_room     = {limit_byte[phase], 3'b000} - bit_pointer[phase];

  // A to B registers
  logic        ab_valid;
  logic        ab_probe;
  logic [7:0]  ab_bits;
  logic [4:0]  ab_write;
  logic        ab_context;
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
    ab_context <= phase;
    ab_bits    <= used_bits[phase];
    ab_write   <= write_byte[phase];
    ab_found   <= a_found;
    ab_low     <= a_index[2:0];
    ab_pointer <= bit_pointer[phase] + {3'd0, a_length};
    ab_limit   <= limit_valid[phase];
    ab_room    <= {1'b0, a_room} - {4'd0, a_length};
    ab_window  <= a_window;
    ab_length  <= a_length;
    ab_dc      <= !table_select[phase][1];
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
  logic        b_mcu_end;

  assign b_symbol = macro_rdata[8*ab_low +: 8];

  jhd_coefficient_step u_step (
    .symbol        (b_symbol),
    .dc            (ab_dc),
    .position      (position[ab_context]),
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
  assign b_mcu_end    = b_block_end && last_block[ab_context];

  // Probe result
  logic b_fits;

  assign b_fits = ab_found && {3'd0, ab_length} + {4'd0, b_size} <= ab_bits;

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (reset || state[r] != RUN || (a_issue && phase == 1'(r))) begin
        probe_fits[r]  <= 1'b0;
        probe_short[r] <= 1'b0;
      end else if (ab_probe && ab_context == 1'(r)) begin
        probe_fits[r]  <= b_fits;
        probe_short[r] <= !b_fits;
        probe_byte[r]  <= ab_write;
      end
    end
  end

  // B to C registers
  logic        bc_valid;
  logic        bc_context;
  logic [1:0]  bc_comp;
  logic [3:0]  bc_size;
  logic [10:0] bc_bits;

  always_ff @(posedge clk) begin
    if (reset) begin
      bc_valid <= 1'b0;
    end else begin
      bc_valid <= ab_valid && ab_dc && !b_error;
    end
  end

  always_ff @(posedge clk) begin
    bc_context <= ab_context;
    bc_comp    <= block_comp[ab_context];
    bc_size    <= b_size;
    bc_bits    <= b_bits;
  end

  // ===========================================================================
  // Stage C: DC predictor
  // ===========================================================================

  logic [11:0] c_difference;

  jhd_value_extend u_extend (
    .bits  (bc_bits),
    .size  (bc_size),
    .value (c_difference)
  );

  // ===========================================================================
  // Checkpoint entries
  // ===========================================================================

  // A checkpoint starts at the pointer, or at the restart position while no
  // clean byte is left. It is taken in the context's turn once the entry
  // register is free, so it never waits for a full window.
  logic [1:0]  take_checkpoint;
  logic [1:0]  take_tail;
  logic [19:0] checkpoint_position [2];
  logic        output_select;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      take_checkpoint[r]     = state[r] == RUN && phase == 1'(r) && checkpoint_next[r] &&
                               !entry_valid[r];
      take_tail[r]           = state[r] == TAIL && !entry_valid[r];
      checkpoint_position[r] = no_bits[r] ? restart_position[r] : pointer_position[r];
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (reset) begin
        entry_valid[r] <= 1'b0;
      end else if (take_checkpoint[r] || take_tail[r]) begin
        entry_valid[r] <= 1'b1;
      end else if (ckpt_valid && ckpt_ready && output_select == 1'(r)) begin
        entry_valid[r] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (take_tail[r]) begin
        entry_data[r] <= {2'b01, 62'd0};
      end else if (take_checkpoint[r]) begin
        entry_data[r] <= {checkpoint_position[r][14], 1'b0,
                          predictor[r][3], predictor[r][2], predictor[r][1],
                          predictor[r][0], 1'b0, bit_pointer[r][2:0],
                          checkpoint_position[r][13:0]};
      end
    end
  end

  // The presented entry changes only once it has gone or was never valid
  always_ff @(posedge clk) begin
    if (reset) begin
      output_select <= 1'b0;
    end else if (!entry_valid[output_select] || ckpt_ready) begin
      if (entry_valid[!output_select]) begin
        output_select <= !output_select;
      end
    end
  end

  assign ckpt_valid = entry_valid[output_select];
  assign ckpt_ring  = output_select;
  assign ckpt_entry = entry_data[output_select];

  // ===========================================================================
  // Context control
  // ===========================================================================

  logic [1:0] open;
  logic [4:0] aligned_byte [2];
  logic [1:0] marker_ok;
  logic [1:0] marker_bad;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      open[r]         = lay_valid && lay_ring == 1'(r) && state[r] == IDLE;
      source_load[r]  = open[r] && !lay_error;
      source_switch[r] = state[r] == OPEN ||
                         ((state[r] == IDLE || state[r] == TAIL || state[r] == DONE) &&
                          stream_valid[r]);
      aligned_byte[r] = bit_pointer[r][7:3] + {4'd0, bit_pointer[r][2:0] != 3'd0};
      marker_ok[r]    = state[r] == MARKER && limit_valid[r] && limit_marker[r] &&
                        limit_number[r] == marker[r] && limit_byte[r] == aligned_byte[r];
      marker_bad[r]   = state[r] == MARKER && !marker_ok[r] &&
                        (limit_valid[r] || write_byte[r] != aligned_byte[r]);
      source_resume[r] = marker_ok[r];
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      logic stage_b;
      stage_b = ab_valid && ab_context == 1'(r);
      if (reset) begin
        state[r] <= IDLE;
      end else if (img_close[r]) begin
        state[r] <= IDLE;
      end else begin
        case (state[r])
          IDLE: begin
            if (open[r]) begin
              state[r] <= lay_error ? TAIL : OPEN;
            end
          end
          OPEN: begin
            state[r] <= RUN;
          end
          RUN: begin
            if (stage_b) begin
              if (b_error) begin
                state[r] <= tail_needed[r] ? TAIL : DONE;
              end else if (b_mcu_end) begin
                if (last_mcu[r]) begin
                  state[r] <= DONE;
                end else if (restart_due[r]) begin
                  state[r] <= MARKER;
                end
              end
            end
          end
          MARKER: begin
            if (marker_ok[r]) begin
              state[r] <= RUN;
            end else if (marker_bad[r]) begin
              state[r] <= tail_needed[r] ? TAIL : DONE;
            end
          end
          TAIL: begin
            if (!entry_valid[r]) begin
              state[r] <= DONE;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Decode state
  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      logic stage_b;
      stage_b = ab_valid && ab_context == 1'(r);
      if (reset) begin
        bit_pointer[r]  <= 8'd0;
        position[r]     <= 6'd0;
        block[r]        <= 4'd0;
        mcu_left[r]     <= 16'd0;
        sub_left[r]     <= 8'd0;
        restart_left[r] <= 16'd0;
        marker[r]       <= 3'd0;
      end else if (open[r]) begin
        bit_pointer[r]  <= 8'd0;
        position[r]     <= 6'd0;
        block[r]        <= 4'd0;
        mcu_left[r]     <= lay_mcus;
        sub_left[r]     <= 8'd0;
        restart_left[r] <= lay_restart;
        marker[r]       <= 3'd0;
        hold_word[r]    <= lay_start_pos[19:4];
      end else if (state[r] == OPEN) begin
        table_select[r] <= first_select[r];
      end else if (stage_b) begin
        bit_pointer[r] <= b_pointer;
        if (b_block_end) begin
          position[r]     <= 6'd0;
          block[r]        <= next_block[r];
          table_select[r] <= dc_select[r];
        end else begin
          position[r]     <= b_next_position;
          table_select[r] <= ac_select[r];
        end
        if (b_mcu_end && !b_error) begin
          mcu_left[r] <= mcu_left[r] - 16'd1;
          sub_left[r] <= sub_left[r] - 8'd1;
          if (layout_restart[r] != 16'd0) begin
            restart_left[r] <= restart_left[r] - 16'd1;
          end
        end
      end else if (marker_ok[r]) begin
        bit_pointer[r]  <= {aligned_byte[r], 3'b000};
        restart_left[r] <= layout_restart[r];
        marker[r]       <= marker[r] + 3'd1;
      end
      if (take_checkpoint[r] && !reset) begin
        sub_left[r] <= layout_interval[r];
      end
      if (take_checkpoint[r]) begin
        hold_word[r] <= checkpoint_position[r][19:4];
      end else if (hold_follow[r]) begin
        hold_word[r] <= hold_next[r];
      end
    end
  end

  // Checkpoint due with the next symbol
  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (reset) begin
        checkpoint_next[r] <= 1'b0;
      end else if (open[r]) begin
        checkpoint_next[r] <= 1'b1;
      end else if (ab_valid && ab_context == 1'(r) && b_mcu_end && !b_error) begin
        checkpoint_next[r] <= checkpoint_due[r];
      end else if (marker_ok[r]) begin
        checkpoint_next[r] <= sub_left[r] == 8'd0;
      end else if (take_checkpoint[r]) begin
        checkpoint_next[r] <= 1'b0;
      end
    end
  end

  // DC predictors
  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      for (int c = 0; c < 4; c++) begin
        if (open[r] || marker_ok[r]) begin
          predictor[r][c] <= 11'd0;
        end else if (bc_valid && bc_context == 1'(r) && bc_comp == 2'(c)) begin
          predictor[r][c] <= predictor[r][c] + c_difference[10:0];
        end
      end
    end
  end

  // ===========================================================================
  // Holders and discard
  // ===========================================================================

  // The holder is the checkpoint's start word until the index has taken the
  // entry. It then follows the earliest word where the next checkpoint can
  // start, and stops once that checkpoint is due. That word is the symbol's
  // in its stage B, and the restart position's while the next symbol ends
  // past the clean bits or no clean bit is left, or while a marker is
  // sought. The restart position moves through fill bytes, so the ring
  // refills behind a fill run of any length. The holder never moves back.
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      logic        stage_b;
      logic        stalled;
      logic [15:0] ahead;
      stage_b      = ab_valid && ab_context == 1'(r);
      stalled      = state[r] == MARKER ||
                     (state[r] == RUN && (probe_waiting[r] || no_bits[r]));
      hold_next[r] = stalled ? restart_position[r][19:4] : pointer_position[r][19:4];
      ahead        = hold_next[r] - hold_word[r];
      hold_follow[r] = (stalled || (state[r] == RUN && stage_b)) &&
                       (state[r] == MARKER || !checkpoint_next[r]) && !entry_valid[r] &&
                       ahead != 16'd0 && !ahead[15];
    end
  end

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      skim_hold_valid[r] = state[r] == OPEN || state[r] == RUN || state[r] == MARKER ||
                           (entry_valid[r] && !entry_data[r][62]);
      skim_hold_word[16*r +: 16] = hold_word[r];
      ring_discard[r] = state[r] == TAIL || state[r] == DONE;
    end
  end

  // Holder check
  // A holder past a checkpoint's start word lets the writer overwrite the
  // start of its subsegment before a lane has read it.
  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int r = 0; r < 2; r++) begin
        if (take_checkpoint[r]) begin
          assert (16'(checkpoint_position[r][19:4] - hold_word[r]) < 16'h8000)
            else $error("skim holder past the start word of a checkpoint on ring %0d", r);
        end
      end
    end
  end

  logic unused_step;
  assign unused_step = ^{b_coefficient, b_write, c_difference[11]};

endmodule
