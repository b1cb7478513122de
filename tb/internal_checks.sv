// =============================================================================
// internal_checks.sv    White-box checks around the slice testbench
// =============================================================================

`timescale 1ns / 1ps

module jhd_internal_tb;

  localparam int LANES  = 3;
  localparam int REQS   = 3 + LANES;
  localparam int BANKS  = 8;
  localparam int QUEUE  = 16;

  jhd_slice_tb bench ();

  wire clk = bench.clk;

  task automatic fail(input string reason);
    $display("BENCH FAIL: internal: %s (edge %0d)", reason, bench.cycle);
    $error("%s", reason);
    $finish;
  endtask

  // ===========================================================================
  // Bank arbitration
  // ===========================================================================

  // Round robin: while one requester waits on a bank, no other requester
  // of that bank is granted twice.
  logic [REQS-1:0] passed [BANKS][REQS];

  always @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      logic [REQS-1:0] request;
      logic [REQS-1:0] grant;

      request = bench.dut.u_bank_array.request[b];
      grant   = bench.dut.u_bank_array.grant[b];

      for (int p = 0; p < REQS; p++) begin
        if (bench.dut.u_bank_array.reset || !request[p] || grant[p]) begin
          passed[b][p] = '0;
        end else begin
          if ((passed[b][p] & grant) != '0) begin
            fail($sformatf("bank %0d granted %b twice while requester %0d waited", b, grant, p));
          end
          passed[b][p] = passed[b][p] | grant;
        end
      end
    end
  end

  // ===========================================================================
  // Checkpoint interval
  // ===========================================================================

  // Follow CONFIG packets at the ingress port and expect each LAYOUT to carry
  // the interval of its ring's last well-formed CONFIG, or 2 since reset.
  logic        in_packet;
  logic [1:0]  packet_kind;
  logic        packet_ring;
  int          packet_count;
  int          packet_beats;
  logic        packet_bad;
  logic [7:0]  packet_value;
  logic [7:0]  interval       [2];
  logic [7:0]  pending        [2][QUEUE];
  int          queued         [2];
  logic        image_open     [2];
  int          image_mcus     [2];
  int          image_interval [2];
  int          image_done     [2];

  function automatic logic [15:0] expected_keep(input int count, input int beat);
    if (16 * beat <= count) begin
      return 16'hffff;
    end else if (16 * (beat - 1) < count) begin
      return 16'((32'd1 << (count % 16)) - 1);
    end
    return 16'h0000;
  endfunction

  task automatic close_packet();
    if (packet_beats != (packet_count + 15) / 16) begin
      packet_bad = 1'b1;
    end
    if (packet_kind == 2'd3 && packet_count == 1 && !packet_bad) begin
      interval[packet_ring] = (packet_value == 8'd0) ? 8'd1 : packet_value;
    end
    in_packet = 1'b0;
  endtask

  always @(posedge clk) begin
    logic [127:0] data;
    logic [15:0]  keep;
    logic         ring;
    int           expected;

    data = bench.s_axis_tdata;
    keep = bench.s_axis_tkeep;

    if (bench.dut.u_ingress.reset) begin
      in_packet  = 1'b0;
      interval   = '{8'd2, 8'd2};
      queued     = '{0, 0};
      image_open = '{1'b0, 1'b0};
    end else if (bench.s_axis_tvalid && bench.s_axis_tready) begin
      if (!in_packet) begin
        in_packet    = 1'b1;
        packet_kind  = data[1:0];
        packet_ring  = data[4];
        packet_count = int'(data[26:16]);
        packet_beats = 0;
        packet_bad   = packet_count > 1024;
        packet_value = 8'd0;
        if (packet_kind == 2'd2) begin
          if (queued[packet_ring] == QUEUE) begin
            fail($sformatf("more than %0d LAYOUTs of ring %0d wait for their broadcast",
                           QUEUE, packet_ring));
          end
          pending[packet_ring][queued[packet_ring]] = interval[packet_ring];
          queued[packet_ring]++;
        end
      end else begin
        packet_beats++;
        if (packet_beats == 1) begin
          packet_value = data[7:0];
        end
        if (keep != expected_keep(packet_count, packet_beats)) begin
          packet_bad = 1'b1;
        end
      end
      if (bench.s_axis_tlast) begin
        close_packet();
      end
    end

    if (!bench.dut.u_ingress.reset && bench.dut.u_ingress.lay_valid) begin
      ring = bench.dut.u_ingress.lay_ring;
      if (queued[ring] == 0) begin
        fail($sformatf("ring %0d opened an image with no LAYOUT taken", ring));
      end else if (bench.dut.u_ingress.lay_interval != pending[ring][0]) begin
        fail($sformatf("ring %0d image opened with checkpoint interval %0d, not %0d",
                       ring, bench.dut.u_ingress.lay_interval, pending[ring][0]));
      end
      image_open[ring]     = !bench.dut.u_ingress.lay_error;
      image_mcus[ring]     = int'(bench.dut.u_ingress.lay_mcus);
      image_interval[ring] = int'(pending[ring][0]);
      image_done[ring]     = 0;
      for (int k = 1; k < QUEUE; k++) begin
        pending[ring][k-1] = pending[ring][k];
      end
      queued[ring]--;
    end

    // Subsegments of a clean image are the interval long, bar the last
    ring = bench.dut.sub_ring;
    if (!bench.dut.u_ingress.reset && (bench.dut.sub_valid & bench.dut.sub_ready) != '0
        && image_open[ring]) begin
      if (bench.dut.sub_error) begin
        image_open[ring] = 1'b0;
      end else begin
        expected = image_mcus[ring] - image_done[ring];
        if (expected > image_interval[ring]) begin
          expected = image_interval[ring];
        end
        if (int'(bench.dut.sub_mcus) != expected) begin
          fail($sformatf("ring %0d subsegment of %0d MCUs after MCU %0d, not %0d",
                         ring, bench.dut.sub_mcus, image_done[ring], expected));
        end
        image_done[ring] += expected;
        if (bench.dut.sub_last != (image_done[ring] == image_mcus[ring])) begin
          fail($sformatf("ring %0d subsegment ending at MCU %0d of %0d has last flag %0d",
                         ring, image_done[ring], image_mcus[ring], bench.dut.sub_last));
        end
      end
    end
  end

  // ===========================================================================
  // Coefficient clock gates
  // ===========================================================================

  // Every gated coefficient clock must rise with clk, never on its falling
  // edge, or a block register is written half a cycle early.
  for (genvar n = 0; n < LANES; n++) begin : g_lane
    for (genvar b = 0; b < 2; b++) begin : g_block
      for (genvar i = 0; i < 64; i++) begin : g_coefficient
        always @(posedge bench.dut.g_lane[n].u_lane.g_block[b].g_coefficient[i].gated_clk) begin
          if (clk !== 1'b1) begin
            fail($sformatf("lane %0d block register %0d coefficient %0d clocked off the rising edge",
                           n, b, i));
          end
        end
      end
    end
  end

  // ===========================================================================
  // Memory clock gates
  // ===========================================================================

  // A memory's clock must rise with clk, and only in a cycle in which its
  // enable was asserted ahead of the edge, or in shift.
  jhd_memory_clock_check u_skim_table (
    .clk         (clk),
    .gated_clk   (bench.dut.u_skim.u_table.gated_clk),
    .enable      (bench.dut.u_skim.u_table.ce),
    .test_enable (bench.dut.u_skim.u_table.test_enable),
    .cycle       (bench.cycle)
  );

  for (genvar n = 0; n < LANES; n++) begin : g_lane_table
    jhd_memory_clock_check u_check (
      .clk         (clk),
      .gated_clk   (bench.dut.g_lane[n].u_lane.u_table.gated_clk),
      .enable      (bench.dut.g_lane[n].u_lane.u_table.ce),
      .test_enable (bench.dut.g_lane[n].u_lane.u_table.test_enable),
      .cycle       (bench.cycle)
    );
  end

  for (genvar r = 0; r < 2; r++) begin : g_index
    jhd_memory_clock_check u_check (
      .clk         (clk),
      .gated_clk   (bench.dut.u_dispatch.g_index[r].u_index.gated_clk),
      .enable      (bench.dut.u_dispatch.g_index[r].u_index.ce),
      .test_enable (bench.dut.u_dispatch.g_index[r].u_index.test_enable),
      .cycle       (bench.cycle)
    );
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    jhd_memory_clock_check u_check (
      .clk         (clk),
      .gated_clk   (bench.dut.u_bank_array.g_bank[b].u_sram.gated_clk),
      .enable      (bench.dut.u_bank_array.g_bank[b].u_sram.ce),
      .test_enable (bench.dut.u_bank_array.g_bank[b].u_sram.test_enable),
      .cycle       (bench.cycle)
    );
  end

  jhd_memory_clock_check u_reorder_low (
    .clk         (clk),
    .gated_clk   (bench.dut.u_reorder.u_low.gated_clk),
    .enable      (bench.dut.u_reorder.u_low.ce),
    .test_enable (bench.dut.u_reorder.u_low.test_enable),
    .cycle       (bench.cycle)
  );

  jhd_memory_clock_check u_reorder_high (
    .clk         (clk),
    .gated_clk   (bench.dut.u_reorder.u_high.gated_clk),
    .enable      (bench.dut.u_reorder.u_high.ce),
    .test_enable (bench.dut.u_reorder.u_high.test_enable),
    .cycle       (bench.cycle)
  );

endmodule

// =============================================================================
// Memory clock check
// =============================================================================

// The enable is read when clk rises, ahead of the registers' updates, so it
// is the value that the gate latched.
module jhd_memory_clock_check (
  input  wire     clk,
  input  wire     gated_clk,
  input  wire     enable,
  input  wire     test_enable,
  input  int      cycle
);

  logic expected;

  always @(posedge clk) begin
    expected = enable || test_enable;
    #0.1;
    if (gated_clk !== expected) begin
      $display("BENCH FAIL: internal: memory clock %m is %b after an edge with enable %b (edge %0d)",
               gated_clk, expected, cycle);
      $error("memory clock");
      $finish;
    end
  end

  always @(posedge gated_clk) begin
    if (clk !== 1'b1) begin
      $display("BENCH FAIL: internal: memory clock %m rose off the rising edge of clk (edge %0d)", cycle);
      $error("memory clock");
      $finish;
    end
  end

endmodule
