`timescale 1ns/1ps

module four_state_sim;

  parameter int WATCHDOG = 4000;

  logic         clk;
  logic         rst_n;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  wire          s_axis_tready;
  wire  [127:0] m_axis_tdata;
  wire          m_axis_tvalid;
  wire          m_axis_tlast;
  logic         m_axis_tready;

  logic         watching;
  int           cycle;
  int           unknown_cycles;
  int           low_misses;
  int           beats;
  int           groups;
  int           failed;
  string        first_unknown;
  string        first_low_miss;

  four_state_dut dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

  // 800 MHz
  initial begin
    clk = 1'b0;
    forever #0.625 clk = ~clk;
  end

  // control outputs, sampled between edges
  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (watching && (^{s_axis_tready, m_axis_tvalid, m_axis_tlast} === 1'bx)) begin
      if (unknown_cycles == 0) begin
        $sformat(first_unknown, "cycle %0d: s_axis_tready %b, m_axis_tvalid %b, m_axis_tlast %b", cycle, s_axis_tready, m_axis_tvalid, m_axis_tlast);
      end
      unknown_cycles <= unknown_cycles + 1;
    end
  end

  always @(posedge clk) begin
    if (watching && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      beats <= beats + 1;
      if (m_axis_tlast === 1'b1) begin
        groups <= groups + 1;
      end
    end
  end

  task automatic expect_ports_low(input string when);
    if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
      if (low_misses == 0) begin
        $sformat(first_low_miss, "%s: s_axis_tready %b, m_axis_tvalid %b", when, s_axis_tready, m_axis_tvalid);
      end
      low_misses++;
    end
  endtask

  // Reset of the minimum length, rst_n low at two rising edges, with every other input unknown. The port
  // registers must be low from the second edge until the third edge after release.
  task automatic short_reset;
    watching = 1'b0;
    s_axis_tdata = 'x;
    s_axis_tvalid = 1'bx;
    s_axis_tlast = 1'bx;
    m_axis_tready = 1'bx;
    rst_n = 1'b0;
    @(negedge clk);
    @(negedge clk);
    expect_ports_low("second reset edge");
    rst_n = 1'b1;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = {8{16'h5a3c}};
    m_axis_tready = 1'b1;
    @(negedge clk);
    expect_ports_low("first edge after release");
    @(negedge clk);
    expect_ports_low("second edge after release");
    watching = 1'b1;
  endtask

  task automatic send(input logic [127:0] data, input logic last);
    s_axis_tdata = data;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    @(posedge clk);
    while (s_axis_tready !== 1'b1 && cycle < WATCHDOG) begin
      @(posedge clk);
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  // configuration packet for a 2 x 2 frame: multipliers and reciprocals of 1.0, no chroma-from-luma, no smoothing
  task automatic configure;
    send({4'd1, 12'd0, 16'd1, 16'd1, 16'd0, 16'd0, 16'd16384, 16'd16384, 16'd16384}, 1'b0);
    send({4'd2, 61'd0, 5'd0, 16'd16384, 5'd0, 16'd16384, 5'd0, 16'd16384}, 1'b0);
  endtask

  function automatic logic [127:0] position(input int value);
    return {4'd4, 65'd0, 2'd0, 9'd0, 16'(value + 2), 16'(value + 1), 16'(value)};
  endfunction

  initial begin
    watching = 1'b0;
    cycle = 0;
    unknown_cycles = 0;
    low_misses = 0;
    beats = 0;
    groups = 0;

    // unknown start
    rst_n = 1'bx;
    s_axis_tdata = 'x;
    s_axis_tvalid = 1'bx;
    s_axis_tlast = 1'bx;
    m_axis_tready = 1'bx;
    repeat (4) @(negedge clk);

    // reset from the unknown state, then idle
    short_reset();
    repeat (40) @(negedge clk);

    // one small group
    configure();
    for (int index = 0; index < 4; index++) begin
      send(position(16 * index), index == 3);
    end
    while (groups == 0 && cycle < WATCHDOG) begin
      @(negedge clk);
    end

    // reset in the middle of the next group, with the output refused
    configure();
    send(position(100), 1'b0);
    m_axis_tready = 1'b0;
    send(position(116), 1'b0);
    short_reset();
    repeat (100) @(negedge clk);

    if (low_misses == 0) begin
      $display("PASS reset_ports: s_axis_tready and m_axis_tvalid low from the second reset edge to the third edge after release");
    end else begin
      $display("FAIL reset_ports: %0d misses, first at the %s", low_misses, first_low_miss);
    end
    if (unknown_cycles == 0) begin
      $display("PASS known_outputs: s_axis_tready, m_axis_tvalid and m_axis_tlast known in every cycle after both resets");
    end else begin
      $display("FAIL known_outputs: unknown in %0d cycles, first at %s", unknown_cycles, first_unknown);
    end
    $display("NOTE %0d beats and %0d groups left the output in %0d cycles", beats, groups, cycle);
    failed = int'(low_misses != 0) + int'(unknown_cycles != 0);
    $display("%0d passed, %0d failed", 2 - failed, failed);
    $finish;
  end

endmodule
