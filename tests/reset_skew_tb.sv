// Reset synchronizer skew check
`timescale 1ns/1ps

`ifndef EGRESS
`define EGRESS dut
`endif

module reset_skew_tb;

  localparam int RESET_CYCLES = 32;
  localparam int SWEEP = 24;
  localparam logic [15:0] WRITE_ADDRESS = 16'h88D8;
  localparam logic [15:0] READ_ADDRESS = 16'h0008;

  logic clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_axi_n = 1'b0;
  logic host_requests = 1'b0;
  int cycle = 0;
  int failures = 0;
  int handshakes = 0;
  int edges_in_reset = 0;
  int skews = 0;
  string scenario = "power-up";

  // Tie the streams and the report port low
  logic [7:0] scan_in = '0;
  logic [527:0] zero_data = '0;

  wire [7:0] scan_out;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire [1:0] s_axi_bresp;
  wire s_axi_arready;
  wire s_axi_rvalid;
  wire [1:0] s_axi_rresp;
  wire [31:0] s_axi_rdata;
  wire irq;
  wire axi_phase;
  wire rpt_in_ready;
  wire rpt_out_valid;
  wire [9:0] rpt_out_path;
  wire [3:0] rpt_out_rei;
  wire rpt_out_rdi;

  oam_egress dut (
    .clk(clk),
    .rst_core_n(rst_core_n),
    .rst_axi_n(rst_axi_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rx0_valid(1'b0), .rx0_path(7'd0), .rx0_data(zero_data), .tx0_valid(), .tx0_path(), .tx0_data(),
    .rx1_valid(1'b0), .rx1_path(7'd0), .rx1_data(zero_data), .tx1_valid(), .tx1_path(), .tx1_data(),
    .rx2_valid(1'b0), .rx2_path(7'd0), .rx2_data(zero_data), .tx2_valid(), .tx2_path(), .tx2_data(),
    .rx3_valid(1'b0), .rx3_path(7'd0), .rx3_data(zero_data), .tx3_valid(), .tx3_path(), .tx3_data(),
    .rx4_valid(1'b0), .rx4_path(7'd0), .rx4_data(zero_data), .tx4_valid(), .tx4_path(), .tx4_data(),
    .rx5_valid(1'b0), .rx5_path(7'd0), .rx5_data(zero_data), .tx5_valid(), .tx5_path(), .tx5_data(),
    .rx6_valid(1'b0), .rx6_path(7'd0), .rx6_data(zero_data), .tx6_valid(), .tx6_path(), .tx6_data(),
    .rx7_valid(1'b0), .rx7_path(7'd0), .rx7_data(zero_data), .tx7_valid(), .tx7_path(), .tx7_data(),
    .s_axi_awvalid(host_requests), .s_axi_awready(s_axi_awready), .s_axi_awaddr(WRITE_ADDRESS),
    .s_axi_awprot(3'd0),
    .s_axi_wvalid(host_requests), .s_axi_wready(s_axi_wready), .s_axi_wdata(32'h12), .s_axi_wstrb(4'hF),
    .s_axi_bvalid(s_axi_bvalid), .s_axi_bready(1'b1), .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(host_requests), .s_axi_arready(s_axi_arready), .s_axi_araddr(READ_ADDRESS),
    .s_axi_arprot(3'd0),
    .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(1'b1), .s_axi_rdata(s_axi_rdata), .s_axi_rresp(s_axi_rresp),
    .irq(irq),
    .axi_phase(axi_phase),
    .rpt_in_valid(1'b0), .rpt_in_ready(rpt_in_ready), .rpt_in_path(10'd0), .rpt_in_rei(4'd0), .rpt_in_rdi(1'b0),
    .rpt_out_valid(rpt_out_valid), .rpt_out_ready(1'b1), .rpt_out_path(rpt_out_path), .rpt_out_rei(rpt_out_rei),
    .rpt_out_rdi(rpt_out_rdi)
  );

  always #0.5 clk = ~clk;

  // Sample the slave and the logic behind it just ahead of every core edge
  // The logic behind the slave is the register bridge and the top registers, which the core reset reaches, and
  // the slave's AXI flops and the bridge's AXI side, which the AXI reset reaches.
  logic before_clk_axi;
  logic [2:0] before_readies;
  logic [2:0] before_valids;
  logic before_core_reset;
  logic before_axi_reset;

  always @(negedge clk) begin
    #0.4;
    before_clk_axi = `EGRESS.clk_axi;
    before_readies = {s_axi_awready, s_axi_wready, s_axi_arready};
    before_valids = {3{host_requests}};
    before_core_reset = !`EGRESS.u_reg_bridge.rst_n || !`EGRESS.u_pm_tick.rst_n
                        || !`EGRESS.u_alarm_aggregator.rst_n;
    before_axi_reset = !`EGRESS.u_axi_slave.axi_domain_rst_n || !`EGRESS.u_reg_bridge.axi_active;
  end

  // Judge every AXI edge
  function automatic string reset_logic(input bit core);
    string name;
    name = core ? "the bridge or the top registers" : "the slave's AXI flops or the bridge's AXI side";
    return name;
  endfunction

  always @(posedge clk) begin
    #0.1;
    cycle++;
    if (before_clk_axi === 1'b0 && `EGRESS.clk_axi === 1'b1) begin
      if (|(before_readies & before_valids))
        handshakes++;
      if (before_core_reset || before_axi_reset) begin
        edges_in_reset++;
        if (before_readies !== 3'b000) begin
          failures++;
          $display("reset_skew: FAIL %s: awready wready arready %b, handshake %b, at the AXI edge of cycle %0d with %s in reset",
                   scenario, before_readies, |(before_readies & before_valids), cycle,
                   reset_logic(before_core_reset));
        end
      end
    end
  end

  // Name the late stage
  function automatic string late_stage(input bit edge_copy_late);
    string name;
    name = edge_copy_late ? "edge copy" : "two-flop copy";
    return name;
  endfunction

  // Change a reset pin so that one first stage takes the change a cycle after the other
  // The pin changes ahead of a core edge, and the late stage is held at its old value over that edge.
  task skewed_change(input bit axi_pin, input logic value, input bit edge_copy_late);
    @(posedge clk);
    #0.7;
    if (axi_pin)
      rst_axi_n = value;
    else
      rst_core_n = value;
    #0.1;
    case ({axi_pin, edge_copy_late})
      2'b00: force `EGRESS.u_reset_sync.u_core_sync.stage1 = !value;
      2'b01: force `EGRESS.u_reset_sync.u_core_edge_sync.stage1 = !value;
      2'b10: force `EGRESS.u_reset_sync.u_axi_sync.stage1 = !value;
      2'b11: force `EGRESS.u_reset_sync.u_axi_edge_sync.stage1 = !value;
    endcase
    @(posedge clk);
    #0.1;
    if (`EGRESS.u_reset_sync.u_core_sync.stage1 !== `EGRESS.u_reset_sync.u_core_edge_sync.stage1
        || `EGRESS.u_reset_sync.u_axi_sync.stage1 !== `EGRESS.u_reset_sync.u_axi_edge_sync.stage1)
      skews++;
    #0.7;
    case ({axi_pin, edge_copy_late})
      2'b00: release `EGRESS.u_reset_sync.u_core_sync.stage1;
      2'b01: release `EGRESS.u_reset_sync.u_core_edge_sync.stage1;
      2'b10: release `EGRESS.u_reset_sync.u_axi_sync.stage1;
      2'b11: release `EGRESS.u_reset_sync.u_axi_edge_sync.stage1;
    endcase
  endtask

  // Reset one domain with skew at both changes
  task skewed_reset(input bit axi_pin, input bit edge_copy_late);
    skewed_change(axi_pin, 1'b0, edge_copy_late);
    repeat (RESET_CYCLES - 2) @(posedge clk);
    skewed_change(axi_pin, 1'b1, edge_copy_late);
    repeat (40) @(posedge clk);
  endtask

  // Wait for a handshake at an AXI edge
  task wait_for_handshake();
    int start;
    start = cycle;
    do begin
      @(posedge clk);
      #0.2;
    end while (!(before_clk_axi === 1'b0 && `EGRESS.clk_axi === 1'b1 && |(before_readies & before_valids))
               && cycle - start < 200);
    if (cycle - start >= 200) begin
      failures++;
      $display("reset_skew: FAIL %s: no handshake in 200 cycles", scenario);
    end
  endtask

  initial begin
    $display("reset_skew: both resets low for %0d core cycles from power-up", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);
    rst_core_n <= 1'b1;
    rst_axi_n <= 1'b1;
    repeat (40) @(posedge clk);

    // Sweep a skewed core reset over the cycles of a read and a write
    // The host presents a read and a write at every AXI edge, so every edge with a ready output high is a
    // handshake. Each step moves the fall one core cycle later after a handshake, which covers both divider phases.
    host_requests = 1'b1;
    for (int late = 0; late < 2; late++) begin
      for (int offset = 0; offset < SWEEP; offset++) begin
        scenario = $sformatf("core reset, %s late, %0d cycles after a handshake",
                             late_stage(late[0]), offset);
        wait_for_handshake();
        repeat (offset) @(posedge clk);
        skewed_reset(1'b0, late[0]);
      end
      $display("reset_skew: core reset with the %s late, %0d offsets, %0d failures so far",
               late_stage(late[0]), SWEEP, failures);
    end

    // Reset the AXI domain with skew at both divider phases
    // The host is in reset with the AXI domain and holds its valid outputs low, so every ready output is checked.
    host_requests = 1'b0;
    repeat (20) @(posedge clk);
    for (int late = 0; late < 2; late++) begin
      for (int phase = 0; phase < 2; phase++) begin
        scenario = $sformatf("AXI reset, %s late, axi_phase %0d", late_stage(late[0]), phase);
        @(posedge clk);
        #0.2;
        while (axi_phase !== phase[0]) begin
          @(posedge clk);
          #0.2;
        end
        skewed_reset(1'b1, late[0]);
      end
    end
    $display("reset_skew: AXI reset with both copies late at both phases, %0d failures so far", failures);

    if (skews != 4 * SWEEP + 8) begin
      failures++;
      $display("reset_skew: FAIL %0d skewed changes seen, expected %0d", skews, 4 * SWEEP + 8);
    end
    if (handshakes == 0 || edges_in_reset == 0) begin
      failures++;
      $display("reset_skew: FAIL %0d handshakes and %0d AXI edges in reset checked", handshakes, edges_in_reset);
    end
    if (failures != 0) begin
      $display("reset_skew: FAIL %0d failures", failures);
      $fatal(1);
    end
    $display("reset_skew: PASS %0d cycles, %0d handshakes, %0d AXI edges in reset with every ready output low",
             cycle, handshakes, edges_in_reset);
    $finish;
  end

endmodule
