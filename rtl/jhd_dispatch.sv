// =============================================================================
// jhd_dispatch.sv    Checkpoint index and subsegment dispatch
// =============================================================================

module jhd_dispatch #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // Layout broadcast and image close
  input  logic                 lay_valid,
  input  logic                 lay_ring,
  input  logic [15:0]          lay_mcus,
  input  logic [15:0]          lay_restart,
  input  logic [7:0]           lay_interval,
  input  logic                 lay_error,
  input  logic [1:0]           img_close,
  input  logic [31:0]          ring_wr_word,

  // Checkpoint port
  input  logic                 ckpt_valid,
  input  logic                 ckpt_ring,
  input  logic [63:0]          ckpt_entry,
  output logic                 ckpt_ready,

  // Subsegment descriptors
  output logic [LANES-1:0]     sub_valid,
  input  logic [LANES-1:0]     sub_ready,
  output logic                 sub_ring,
  output logic [19:0]          sub_pos,
  output logic [2:0]           sub_bit,
  output logic                 sub_stuff,
  output logic [43:0]          sub_dc,
  output logic [15:0]          sub_mcus,
  output logic [15:0]          sub_restart_left,
  output logic [2:0]           sub_marker,
  output logic                 sub_error,
  output logic                 sub_last,
  output logic                 sub_first_block,
  input  logic [2*LANES-1:0]   lane_busy_ring,

  // Holders and image state
  output logic [1:0]           disp_hold_valid,
  output logic [31:0]          disp_hold_word,
  output logic [1:0]           disp_done,

  // Dispatch order
  output logic                 ord_valid,
  output logic                 ord_ring,
  output logic [2:0]           ord_lane
);

  // ===========================================================================
  // Position rebuild
  // ===========================================================================

  // A checkpoint's start word is held until a lane has read it, so the ring
  // is written at most 16 KB past the checkpoint. The 15 stored bits and
  // the written words give the full 20-bit position, whatever the length
  // of the subsegments.
  function automatic logic [19:0] rebuild_pos(input logic [15:0] written,
                                              input logic [14:0] low);
    logic [19:0] reference;
    logic [4:0]  high;
    reference = {written, 4'd0};
    high      = reference[19:15] - {4'd0, low > reference[14:0]};
    return {high, low};
  endfunction

  // ===========================================================================
  // Image parameters
  // ===========================================================================

  logic [1:0]  image_open;
  logic [1:0]  image_error;
  logic [15:0] image_restart  [2];
  logic [7:0]  image_interval [2];

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (reset || img_close[r]) begin
        image_open[r] <= 1'b0;
      end else if (lay_valid && lay_ring == 1'(r)) begin
        image_open[r] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (lay_valid && lay_ring == 1'(r)) begin
        image_error[r]    <= lay_error;
        image_restart[r]  <= lay_restart;
        image_interval[r] <= lay_interval;
      end
    end
  end

  // ===========================================================================
  // Checkpoint write
  // ===========================================================================

  logic [8:0]  write_pointer [2];
  logic [8:0]  read_pointer  [2];
  logic [1:0]  index_full;
  logic        ckpt_take;
  logic        ckpt_error;
  logic [19:0] ckpt_pos;

  logic        write_valid;
  logic        write_ring;
  logic [7:0]  write_addr;
  logic [63:0] write_data;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      index_full[r] = write_pointer[r][8] != read_pointer[r][8] &&
                      write_pointer[r][7:0] == read_pointer[r][7:0];
    end
  end

  assign ckpt_ready = !index_full[ckpt_ring];
  assign ckpt_take  = ckpt_valid && ckpt_ready;
  assign ckpt_error = ckpt_entry[62];
  assign ckpt_pos   = rebuild_pos(ring_wr_word[16*ckpt_ring +: 16],
                                  {ckpt_entry[63], ckpt_entry[13:0]});

  // Entry register in front of the index macros
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= ckpt_take;
    end
  end

  logic write_clk;

  jhd_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (ckpt_take),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_ring <= ckpt_ring;
    write_addr <= write_pointer[ckpt_ring][7:0];
    write_data <= ckpt_entry;
  end

  // Write pointers and write-side positions
  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (reset) begin
        write_pointer[r] <= '0;
      end else if (ckpt_take && ckpt_ring == 1'(r)) begin
        write_pointer[r] <= write_pointer[r] + 9'd1;
      end
    end
  end

  // ===========================================================================
  // Index macros and head entries
  // ===========================================================================

  logic [1:0]  read_issue;
  logic [1:0]  read_pending;
  logic [1:0]  head_valid;
  logic [63:0] head_entry  [2];
  logic [63:0] index_rdata [2];
  logic [1:0]  head_take;

  for (genvar r = 0; r < 2; r++) begin : g_index
    logic index_write;

    assign index_write   = write_valid && write_ring == 1'(r);
    assign read_issue[r] = image_open[r] && !head_valid[r] && !read_pending[r] &&
                           write_pointer[r] != read_pointer[r] && !index_write;

    jhd_sram_256x64 u_index (
      .clk         (clk),
      .test_enable (scan_en),
      .ce          (index_write || read_issue[r]),
      .we          (index_write),
      .addr        (index_write ? write_addr : read_pointer[r][7:0]),
      .wdata       (write_data),
      .rdata       (index_rdata[r])
    );

    logic        head_clk;
    logic [63:0] head_data;

    jhd_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (read_pending[r]),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head_data <= index_rdata[r];
    end

    assign head_entry[r] = head_data;
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (reset) begin
        read_pointer[r] <= '0;
        read_pending[r] <= 1'b0;
        head_valid[r]   <= 1'b0;
      end else if (img_close[r]) begin
        read_pointer[r] <= write_pointer[r];
        read_pending[r] <= 1'b0;
        head_valid[r]   <= 1'b0;
      end else begin
        if (read_issue[r]) begin
          read_pointer[r] <= read_pointer[r] + 9'd1;
        end
        read_pending[r] <= read_issue[r];
        if (read_pending[r]) begin
          head_valid[r] <= 1'b1;
        end else if (head_take[r]) begin
          head_valid[r] <= 1'b0;
        end
      end
    end
  end

  // ===========================================================================
  // MCU schedule
  // ===========================================================================

  // The schedule gives the MCU count and restart position of the next
  // subsegment of each ring. After a dispatch it walks the restart count
  // forward, one restart interval a cycle at most.
  logic [15:0] schedule_remaining [2];
  logic [15:0] schedule_step      [2];
  logic [15:0] schedule_left      [2];
  logic [2:0]  schedule_marker    [2];
  logic [1:0]  schedule_ready;
  logic [1:0]  entry_error;
  logic [15:0] entry_mcus         [2];
  logic [1:0]  entry_last;
  logic [19:0] entry_pos          [2];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      schedule_ready[r] = image_open[r] && schedule_remaining[r] != 16'd0 &&
                       schedule_step[r] == 16'd0;
      entry_error[r] = head_entry[r][62] || image_error[r];
      entry_last[r]  = entry_error[r] ||
                       schedule_remaining[r] <= {8'd0, image_interval[r]};
      entry_mcus[r]  = entry_last[r] ? schedule_remaining[r]
                                     : {8'd0, image_interval[r]};
      entry_pos[r]   = rebuild_pos(ring_wr_word[16*r +: 16],
                                   {head_entry[r][63], head_entry[r][13:0]});
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      logic [15:0] advance;
      logic [15:0] left_after;
      advance    = schedule_step[r] < schedule_left[r] ? schedule_step[r] : schedule_left[r];
      left_after = schedule_left[r] - advance;
      if (reset || img_close[r]) begin
        schedule_remaining[r] <= '0;
        schedule_step[r]      <= '0;
        schedule_left[r]      <= '0;
        schedule_marker[r]    <= '0;
      end else if (lay_valid && lay_ring == 1'(r)) begin
        schedule_remaining[r] <= lay_mcus;
        schedule_step[r]      <= '0;
        schedule_left[r]      <= lay_restart;
        schedule_marker[r]    <= '0;
      end else if (head_take[r]) begin
        schedule_remaining[r] <= schedule_remaining[r] - entry_mcus[r];
        if (image_restart[r] != 16'd0 && !entry_error[r]) begin
          schedule_step[r] <= entry_mcus[r];
        end
      end else if (schedule_step[r] != 16'd0) begin
        schedule_step[r] <= schedule_step[r] - advance;
        if (left_after == 16'd0) begin
          schedule_left[r]   <= image_restart[r];
          schedule_marker[r] <= schedule_marker[r] + 3'd1;
        end else begin
          schedule_left[r] <= left_after;
        end
      end
    end
  end

  // ===========================================================================
  // Ring and lane choice
  // ===========================================================================

  logic             descriptor_valid;
  logic             descriptor_ring;
  logic [2:0]       descriptor_lane;
  logic             descriptor_hold;
  logic             descriptor_transfer;
  logic             descriptor_free;
  logic [1:0]       ring_ok;
  logic             ring_last;
  logic             form_ring;
  logic             form;
  logic [7:0]       lane_free;
  logic [7:0]       lane_idle;
  logic [2:0]       lane_last;
  logic [2:0]       lane_pick;
  logic             lane_found;

  assign descriptor_transfer = |(sub_valid & sub_ready);
  assign descriptor_free     = !descriptor_valid || descriptor_transfer;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      ring_ok[r] = schedule_ready[r] && head_valid[r];
    end
    if (ring_ok[0] && ring_ok[1]) begin
      form_ring = !ring_last;
    end else begin
      form_ring = ring_ok[1];
    end
  end

  // Idle lanes first, then any lane with a free waiting slot, each in
  // round-robin order from the lane after the last one given work.
  always_comb begin
    lane_free = '0;
    lane_idle = '0;
    for (int n = 0; n < LANES; n++) begin
      lane_free[n] = sub_ready[n] && !(descriptor_valid && descriptor_lane == 3'(n));
      lane_idle[n] = lane_free[n] && lane_busy_ring[2*n +: 2] == 2'b00;
    end
    lane_found = 1'b0;
    lane_pick  = '0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int k = 1; k <= LANES; k++) begin
        logic [3:0] index;
        index = {1'b0, lane_last} + 4'(k);
        if (index >= 4'(LANES)) begin
          index = index - 4'(LANES);
        end
        if (!lane_found && (pass == 0 ? lane_idle[index[2:0]] : lane_free[index[2:0]])) begin
          lane_found = 1'b1;
          lane_pick  = index[2:0];
        end
      end
    end
  end

  assign form = (ring_ok[0] || ring_ok[1]) && lane_found && descriptor_free;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      head_take[r] = form && form_ring == 1'(r);
    end
  end

  // ===========================================================================
  // Descriptor register
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      descriptor_valid <= 1'b0;
      sub_valid        <= '0;
      ring_last        <= 1'b0;
      lane_last        <= 3'(LANES - 1);
    end else begin
      if (form) begin
        descriptor_valid <= 1'b1;
        sub_valid        <= LANES'(1) << lane_pick;
        ring_last        <= form_ring;
        lane_last        <= lane_pick;
      end else if (descriptor_transfer) begin
        descriptor_valid <= 1'b0;
        sub_valid        <= '0;
      end
    end
  end

  logic descriptor_clk;

  jhd_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (form),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    descriptor_ring  <= form_ring;
    descriptor_lane  <= lane_pick;
    descriptor_hold  <= !entry_error[form_ring];
    sub_ring         <= form_ring;
    sub_pos          <= entry_pos[form_ring];
    sub_bit          <= head_entry[form_ring][16:14];
    sub_stuff        <= head_entry[form_ring][17];
    sub_dc           <= head_entry[form_ring][61:18];
    sub_mcus         <= entry_mcus[form_ring];
    sub_restart_left <= image_restart[form_ring] == 16'd0 ? 16'd0
                                                          : schedule_left[form_ring];
    sub_marker       <= schedule_marker[form_ring];
    sub_error        <= entry_error[form_ring];
    sub_last         <= entry_last[form_ring];
  end

  assign sub_first_block = 1'b0;

  // ===========================================================================
  // Transfer pipeline and dispatch order
  // ===========================================================================

  // A dispatched start word stays held for two cycles after the transfer, so
  // that the lane's own holder is in place before this one lets it go.
  logic        transfer_valid [2];
  logic        transfer_ring  [2];
  logic        transfer_hold  [2];
  logic [15:0] transfer_word  [2];
  logic        transfer_last;
  logic [2:0]  transfer_lane;

  always_ff @(posedge clk) begin
    if (reset) begin
      transfer_valid[0] <= 1'b0;
      transfer_valid[1] <= 1'b0;
    end else begin
      transfer_valid[0] <= descriptor_transfer;
      transfer_valid[1] <= transfer_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    transfer_ring[0] <= descriptor_ring;
    transfer_hold[0] <= descriptor_hold;
    transfer_word[0] <= sub_pos[19:4];
    transfer_last    <= sub_last;
    transfer_lane    <= descriptor_lane;
    transfer_ring[1] <= transfer_ring[0];
    transfer_hold[1] <= transfer_hold[0];
    transfer_word[1] <= transfer_word[0];
  end

  assign ord_valid = transfer_valid[0];
  assign ord_ring  = transfer_ring[0];
  assign ord_lane  = transfer_lane;

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (reset || img_close[r]) begin
        disp_done[r] <= 1'b0;
      end else if (transfer_valid[0] && transfer_ring[0] == 1'(r) && transfer_last) begin
        disp_done[r] <= 1'b1;
      end
    end
  end

  // ===========================================================================
  // Holders
  // ===========================================================================

  // The holder reports the oldest start word still owned here: the two
  // transfer stages, the descriptor, the head entry, then entries in the
  // macro, whose words are never older than the one already reported.
  logic        hold_valid [2];
  logic [15:0] hold_word  [2];

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (reset || img_close[r]) begin
        hold_valid[r] <= 1'b0;
      end else if (transfer_valid[1] && transfer_ring[1] == 1'(r) && transfer_hold[1]) begin
        hold_valid[r] <= 1'b1;
        hold_word[r]  <= transfer_word[1];
      end else if (transfer_valid[0] && transfer_ring[0] == 1'(r) && transfer_hold[0]) begin
        hold_valid[r] <= 1'b1;
        hold_word[r]  <= transfer_word[0];
      end else if (descriptor_valid && descriptor_ring == 1'(r) && descriptor_hold) begin
        hold_valid[r] <= 1'b1;
        hold_word[r]  <= sub_pos[19:4];
      end else if (head_valid[r] && !entry_error[r]) begin
        hold_valid[r] <= 1'b1;
        hold_word[r]  <= entry_pos[r][19:4];
      end else if (write_pointer[r] != read_pointer[r] || read_pending[r]) begin
        hold_valid[r] <= hold_valid[r];
      end else if (ckpt_take && ckpt_ring == 1'(r) && !ckpt_error) begin
        hold_valid[r] <= 1'b1;
        hold_word[r]  <= ckpt_pos[19:4];
      end else begin
        hold_valid[r] <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      disp_hold_valid[r]         = hold_valid[r];
      disp_hold_word[16*r +: 16] = hold_word[r];
    end
  end

  // A new checkpoint is held by its word alone
  logic unused;
  assign unused = ^ckpt_pos[3:0];

endmodule
