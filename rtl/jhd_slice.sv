// =============================================================================
// jhd_slice.sv    Baseline-JPEG Huffman decoder slice, top level
// =============================================================================

module jhd_slice #(
  parameter int LANES = 3
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  // Scan chains are stitched after synthesis, so scan_in has no load here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]    scan_out,
  input  logic [127:0]  s_axis_tdata,
  input  logic [15:0]   s_axis_tkeep,
  input  logic          s_axis_tlast,
  input  logic          s_axis_tvalid,
  output logic          s_axis_tready,
  output logic [1:0]    s_axis_room,
  output logic [255:0]  m_axis_tdata,
  output logic [3:0]    m_axis_tuser,
  output logic          m_axis_tlast,
  output logic          m_axis_tvalid,
  input  logic          m_axis_tready
);

  assign scan_out = 8'd0;

  // ===========================================================================
  // Reset tree
  // ===========================================================================

  logic reset_sync;
  logic reset_first;
  logic reset_ingress;
  logic reset_bank;
  logic reset_skim;
  logic reset_dispatch;
  logic reset_reorder;

  jhd_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .reset_sync (reset_sync)
  );

  // One copy of the last stage per unit, placed with its unit
  always_ff @(posedge clk) begin
    reset_first    <= reset_sync;
    reset_ingress  <= reset_first;
    reset_bank     <= reset_first;
    reset_skim     <= reset_first;
    reset_dispatch <= reset_first;
    reset_reorder  <= reset_first;
  end

  // ===========================================================================
  // Unit connections
  // ===========================================================================

  // Ring writer and ring state
  logic                    bank_wr_valid;
  logic                    bank_wr_ring;
  logic [15:0]             bank_wr_word;
  logic [127:0]            bank_wr_data;
  logic                    bank_wr_ready;
  logic [31:0]             ring_wr_word;
  logic [1:0]              ring_end_valid;
  logic [39:0]             ring_end_pos;
  logic [1:0]              ring_discard;
  logic [31:0]             rel_word;
  logic [1:0]              img_close;

  // Table and layout broadcast
  logic                    tbl_code_valid;
  logic [2:0]              tbl_code_sel;
  logic [263:0]            tbl_code;
  logic                    tbl_sym_valid;
  logic [7:0]              tbl_sym_addr;
  logic [63:0]             tbl_sym_data;
  logic                    lay_valid;
  logic                    lay_ring;
  logic [3:0]              lay_blocks;
  logic [19:0]             lay_comp;
  logic [7:0]              lay_tables;
  logic [15:0]             lay_mcus;
  logic [15:0]             lay_restart;
  logic [7:0]              lay_interval;
  logic                    lay_error;
  logic [19:0]             lay_start_pos;

  // Bank read ports: 0 and 1 skim, 2 + n lane n
  logic [LANES+1:0]        rd_req_valid;
  logic [LANES+1:0]        rd_req_ring;
  logic [16*LANES+31:0]    rd_req_word;
  logic [LANES+1:0]        rd_req_ready;
  logic [LANES+1:0]        rd_rsp_valid;
  logic [128*LANES+255:0]  rd_rsp_data;

  // Holders and busy
  logic [1:0]              skim_hold_valid;
  logic [31:0]             skim_hold_word;
  logic [1:0]              disp_hold_valid;
  logic [31:0]             disp_hold_word;
  logic [1:0]              disp_done;
  logic [2*LANES-1:0]      lane_hold_valid;
  logic [2*LANES-1:0]      lane_hold_ring;
  logic [32*LANES-1:0]     lane_hold_word;
  logic [2*LANES-1:0]      lane_busy_ring;

  // Checkpoints
  logic                    ckpt_valid;
  logic                    ckpt_ring;
  logic [63:0]             ckpt_entry;
  logic                    ckpt_ready;

  // Subsegment descriptors
  logic [LANES-1:0]        sub_valid;
  logic [LANES-1:0]        sub_ready;
  logic                    sub_ring;
  logic [19:0]             sub_pos;
  logic [2:0]              sub_bit;
  logic                    sub_stuff;
  logic [43:0]             sub_dc;
  logic [15:0]             sub_mcus;
  logic [15:0]             sub_restart_left;
  logic [2:0]              sub_marker;
  logic                    sub_error;
  logic                    sub_last;
  logic                    sub_first_block;

  // Dispatch order
  logic                    ord_valid;
  logic                    ord_ring;
  logic [2:0]              ord_lane;

  // Lane blocks
  logic [LANES-1:0]        blk_valid;
  logic [LANES-1:0]        blk_ready;
  logic [LANES-1:0]        blk_half;
  logic [512*LANES-1:0]    blk_data;
  logic [4*LANES-1:0]      blk_user;
  logic [LANES-1:0]        blk_image_last;
  logic [LANES-1:0]        blk_sub_last;

  // ===========================================================================
  // Ingress
  // ===========================================================================

  jhd_ingress u_ingress (
    .clk            (clk),
    .reset          (reset_ingress),
    .reset_first    (reset_first),
    .scan_en        (scan_en),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_room    (s_axis_room),
    .bank_wr_valid  (bank_wr_valid),
    .bank_wr_ring   (bank_wr_ring),
    .bank_wr_word   (bank_wr_word),
    .bank_wr_data   (bank_wr_data),
    .bank_wr_ready  (bank_wr_ready),
    .ring_wr_word   (ring_wr_word),
    .ring_end_valid (ring_end_valid),
    .ring_end_pos   (ring_end_pos),
    .ring_discard   (ring_discard),
    .rel_word       (rel_word),
    .img_close      (img_close),
    .tbl_code_valid (tbl_code_valid),
    .tbl_code_sel   (tbl_code_sel),
    .tbl_code       (tbl_code),
    .tbl_sym_valid  (tbl_sym_valid),
    .tbl_sym_addr   (tbl_sym_addr),
    .tbl_sym_data   (tbl_sym_data),
    .lay_valid      (lay_valid),
    .lay_ring       (lay_ring),
    .lay_blocks     (lay_blocks),
    .lay_comp       (lay_comp),
    .lay_tables     (lay_tables),
    .lay_mcus       (lay_mcus),
    .lay_restart    (lay_restart),
    .lay_interval   (lay_interval),
    .lay_error      (lay_error),
    .lay_start_pos  (lay_start_pos)
  );

  // ===========================================================================
  // Banks and crossbar
  // ===========================================================================

  jhd_bank_array #(
    .LANES (LANES)
  ) u_bank_array (
    .clk             (clk),
    .reset           (reset_bank),
    .scan_en         (scan_en),
    .bank_wr_valid   (bank_wr_valid),
    .bank_wr_ring    (bank_wr_ring),
    .bank_wr_word    (bank_wr_word),
    .bank_wr_data    (bank_wr_data),
    .bank_wr_ready   (bank_wr_ready),
    .rd_req_valid    (rd_req_valid),
    .rd_req_ring     (rd_req_ring),
    .rd_req_word     (rd_req_word),
    .rd_req_ready    (rd_req_ready),
    .rd_rsp_valid    (rd_rsp_valid),
    .rd_rsp_data     (rd_rsp_data),
    .skim_hold_valid (skim_hold_valid),
    .skim_hold_word  (skim_hold_word),
    .disp_hold_valid (disp_hold_valid),
    .disp_hold_word  (disp_hold_word),
    .lane_hold_valid (lane_hold_valid),
    .lane_hold_ring  (lane_hold_ring),
    .lane_hold_word  (lane_hold_word),
    .ring_wr_word    (ring_wr_word),
    .ring_end_valid  (ring_end_valid),
    .ring_discard    (ring_discard),
    .disp_done       (disp_done),
    .lane_busy_ring  (lane_busy_ring),
    .lay_valid       (lay_valid),
    .lay_ring        (lay_ring),
    .lay_start_pos   (lay_start_pos),
    .rel_word        (rel_word),
    .img_close       (img_close)
  );

  // ===========================================================================
  // Skim
  // ===========================================================================

  jhd_skim u_skim (
    .clk             (clk),
    .reset           (reset_skim),
    .scan_en         (scan_en),
    .tbl_code_valid  (tbl_code_valid),
    .tbl_code_sel    (tbl_code_sel),
    .tbl_code        (tbl_code),
    .tbl_sym_valid   (tbl_sym_valid),
    .tbl_sym_addr    (tbl_sym_addr),
    .tbl_sym_data    (tbl_sym_data),
    .lay_valid       (lay_valid),
    .lay_ring        (lay_ring),
    .lay_blocks      (lay_blocks),
    .lay_comp        (lay_comp),
    .lay_tables      (lay_tables),
    .lay_mcus        (lay_mcus),
    .lay_restart     (lay_restart),
    .lay_interval    (lay_interval),
    .lay_error       (lay_error),
    .lay_start_pos   (lay_start_pos),
    .ring_wr_word    (ring_wr_word),
    .ring_end_valid  (ring_end_valid),
    .ring_end_pos    (ring_end_pos),
    .ring_discard    (ring_discard),
    .img_close       (img_close),
    .rd_req_valid    (rd_req_valid[1:0]),
    .rd_req_ring     (rd_req_ring[1:0]),
    .rd_req_word     (rd_req_word[31:0]),
    .rd_req_ready    (rd_req_ready[1:0]),
    .rd_rsp_valid    (rd_rsp_valid[1:0]),
    .rd_rsp_data     (rd_rsp_data[255:0]),
    .skim_hold_valid (skim_hold_valid),
    .skim_hold_word  (skim_hold_word),
    .ckpt_valid      (ckpt_valid),
    .ckpt_ring       (ckpt_ring),
    .ckpt_entry      (ckpt_entry),
    .ckpt_ready      (ckpt_ready)
  );

  // ===========================================================================
  // Index and dispatch
  // ===========================================================================

  jhd_dispatch #(
    .LANES (LANES)
  ) u_dispatch (
    .clk              (clk),
    .reset            (reset_dispatch),
    .scan_en          (scan_en),
    .lay_valid        (lay_valid),
    .lay_ring         (lay_ring),
    .lay_mcus         (lay_mcus),
    .lay_restart      (lay_restart),
    .lay_interval     (lay_interval),
    .lay_error        (lay_error),
    .img_close        (img_close),
    .ring_wr_word     (ring_wr_word),
    .ckpt_valid       (ckpt_valid),
    .ckpt_ring        (ckpt_ring),
    .ckpt_entry       (ckpt_entry),
    .ckpt_ready       (ckpt_ready),
    .sub_valid        (sub_valid),
    .sub_ready        (sub_ready),
    .sub_ring         (sub_ring),
    .sub_pos          (sub_pos),
    .sub_bit          (sub_bit),
    .sub_stuff        (sub_stuff),
    .sub_dc           (sub_dc),
    .sub_mcus         (sub_mcus),
    .sub_restart_left (sub_restart_left),
    .sub_marker       (sub_marker),
    .sub_error        (sub_error),
    .sub_last         (sub_last),
    .sub_first_block  (sub_first_block),
    .lane_busy_ring   (lane_busy_ring),
    .disp_hold_valid  (disp_hold_valid),
    .disp_hold_word   (disp_hold_word),
    .disp_done        (disp_done),
    .ord_valid        (ord_valid),
    .ord_ring         (ord_ring),
    .ord_lane         (ord_lane)
  );

  // ===========================================================================
  // Decode lanes
  // ===========================================================================

  for (genvar n = 0; n < LANES; n++) begin : g_lane
    logic reset_lane;

    always_ff @(posedge clk) begin
      reset_lane <= reset_first;
    end

    jhd_lane u_lane (
      .clk              (clk),
      .reset            (reset_lane),
      .scan_en          (scan_en),
      .tbl_code_valid   (tbl_code_valid),
      .tbl_code_sel     (tbl_code_sel),
      .tbl_code         (tbl_code),
      .tbl_sym_valid    (tbl_sym_valid),
      .tbl_sym_addr     (tbl_sym_addr),
      .tbl_sym_data     (tbl_sym_data),
      .lay_valid        (lay_valid),
      .lay_ring         (lay_ring),
      .lay_blocks       (lay_blocks),
      .lay_comp         (lay_comp),
      .lay_tables       (lay_tables),
      .lay_restart      (lay_restart),
      .ring_wr_word     (ring_wr_word),
      .ring_end_valid   (ring_end_valid),
      .ring_end_pos     (ring_end_pos),
      .sub_valid        (sub_valid[n]),
      .sub_ready        (sub_ready[n]),
      .sub_ring         (sub_ring),
      .sub_pos          (sub_pos),
      .sub_bit          (sub_bit),
      .sub_stuff        (sub_stuff),
      .sub_dc           (sub_dc),
      .sub_mcus         (sub_mcus),
      .sub_restart_left (sub_restart_left),
      .sub_marker       (sub_marker),
      .sub_error        (sub_error),
      .sub_last         (sub_last),
      .sub_first_block  (sub_first_block),
      .rd_req_valid     (rd_req_valid[2+n]),
      .rd_req_ring      (rd_req_ring[2+n]),
      .rd_req_word      (rd_req_word[32+16*n +: 16]),
      .rd_req_ready     (rd_req_ready[2+n]),
      .rd_rsp_valid     (rd_rsp_valid[2+n]),
      .rd_rsp_data      (rd_rsp_data[256+128*n +: 128]),
      .lane_hold_valid  (lane_hold_valid[2*n +: 2]),
      .lane_hold_ring   (lane_hold_ring[2*n +: 2]),
      .lane_hold_word   (lane_hold_word[32*n +: 32]),
      .lane_busy_ring   (lane_busy_ring[2*n +: 2]),
      .blk_valid        (blk_valid[n]),
      .blk_ready        (blk_ready[n]),
      .blk_half         (blk_half[n]),
      .blk_data         (blk_data[512*n +: 512]),
      .blk_user         (blk_user[4*n +: 4]),
      .blk_image_last   (blk_image_last[n]),
      .blk_sub_last     (blk_sub_last[n])
    );
  end

  // ===========================================================================
  // Reorder and egress
  // ===========================================================================

  jhd_reorder #(
    .LANES (LANES)
  ) u_reorder (
    .clk            (clk),
    .reset          (reset_reorder),
    .reset_first    (reset_first),
    .scan_en        (scan_en),
    .ord_valid      (ord_valid),
    .ord_ring       (ord_ring),
    .ord_lane       (ord_lane),
    .blk_valid      (blk_valid),
    .blk_ready      (blk_ready),
    .blk_half       (blk_half),
    .blk_data       (blk_data),
    .blk_user       (blk_user),
    .blk_image_last (blk_image_last),
    .blk_sub_last   (blk_sub_last),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready)
  );

endmodule
