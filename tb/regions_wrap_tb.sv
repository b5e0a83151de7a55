`timescale 1ns/1ps

module regions_wrap_tb;

  localparam int SLOT = 8;
  localparam int SETTLE_SLOTS = 9;        // a region is counted by F + 63, so a read after this sees it
  localparam int RESET_EDGES = 8;
  localparam int GRID_EDGE = 40;          // first beat of the region that sets the slot grid
  localparam int CONTROL_FROM = 16;
  localparam int CROSSING_REGIONS = 8;    // regions driven across each boundary, half below and half above
  localparam int MODE_NONE = 0;
  localparam int MODE_MASK = 1;
  localparam logic [15:0] ADDR_REGIONS = 16'h0005;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         trk_valid = 1'b0;
  logic         trk_first = 1'b0;
  logic [7:0]   trk_region = '0;
  logic [127:0] trk_data = '0;
  logic         clu_valid = 1'b0;
  logic         clu_first = 1'b0;
  logic [7:0]   clu_region = '0;
  logic [91:0]  clu_data = '0;
  logic [136:0] ft_in = '0;
  logic [136:0] ft_out;
  logic [3:0]   cand_valid;
  logic [7:0]   cand_region;
  logic         cand_last;
  logic [223:0] cand_data;
  logic         ctl_req;
  logic         ctl_we;
  logic [15:0]  ctl_addr;
  logic [31:0]  ctl_wdata;
  logic         ctl_ack;
  logic [31:0]  ctl_rdata;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  bolster_pfl dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .trk_valid   (trk_valid),
    .trk_first   (trk_first),
    .trk_region  (trk_region),
    .trk_data    (trk_data),
    .clu_valid   (clu_valid),
    .clu_first   (clu_first),
    .clu_region  (clu_region),
    .clu_data    (clu_data),
    .ft_in       (ft_in),
    .ft_out      (ft_out),
    .cand_valid  (cand_valid),
    .cand_region (cand_region),
    .cand_last   (cand_last),
    .cand_data   (cand_data),
    .ctl_req     (ctl_req),
    .ctl_we      (ctl_we),
    .ctl_addr    (ctl_addr),
    .ctl_wdata   (ctl_wdata),
    .ctl_ack     (ctl_ack),
    .ctl_rdata   (ctl_rdata),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  real period_ns = 1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  int edge_no = 0;

  always @(posedge clk)
    edge_no <= edge_no + 1;

  // CONTROL HUB AND MONITOR
  logic        hub_start = 1'b0;
  logic        hub_write = 1'b0;
  logic [15:0] hub_address = '0;
  logic [31:0] hub_write_data = '0;
  logic        hub_done;
  logic [31:0] hub_read_data;
  logic        hub_arming;

  control_hub hub (
    .start        (hub_start),
    .setup_cycles (1),
    .arming       (hub_arming),
    .write        (hub_write),
    .address      (hub_address),
    .write_data   (hub_write_data),
    .done         (hub_done),
    .read_data    (hub_read_data),
    .ctl_req      (ctl_req),
    .ctl_we       (ctl_we),
    .ctl_addr     (ctl_addr),
    .ctl_wdata    (ctl_wdata),
    .ctl_ack      (ctl_ack),
    .ctl_rdata    (ctl_rdata)
  );

  logic        monitor_enable = 1'b0;
  logic [99:0] expect_before = '0;
  logic [99:0] expect_after = '0;
  int          control_errors;
  int          control_accesses;
  logic        control_idle;
  logic        control_held;
  logic [31:0] id_value;
  int          request_edge;

  control_monitor monitor (
    .clk           (clk),
    .enable        (monitor_enable),
    .rst_n         (rst_n),
    .ctl_req       (ctl_req),
    .ctl_we        (ctl_we),
    .ctl_addr      (ctl_addr),
    .ctl_ack       (ctl_ack),
    .ctl_rdata     (ctl_rdata),
    .expect_before (expect_before),
    .expect_after  (expect_after),
    .errors        (control_errors),
    .accesses      (control_accesses),
    .idle          (control_idle),
    .held_last     (control_held),
    .id_value      (id_value),
    .request_edge  (request_edge)
  );

  // FINDINGS
  int failures = 0;

  function automatic void finding(string text);
    failures++;
    $error("%s", text);
  endfunction

  // OUTPUT BEATS
  // Every region carries null records alone, so each of its 8 beats has no valid lane.
  int last_beats = 0;

  always @(negedge clk)
    if (edge_no > RESET_EDGES + 4) begin
      if (cand_valid !== 4'b0000 || cand_data !== '0)
        finding($sformatf("candidate lane valid after edge %0d: cand_valid %b", edge_no, cand_valid));
      if (cand_last === 1'b1)
        last_beats++;
    end

  // STIMULUS
  int grid_start = -1;
  int regions_driven = 0;
  logic [7:0] tag = 8'h5c;

  task automatic null_region();
    if (grid_start < 0)
      grid_start = edge_no + 1;
    for (int beat = 0; beat < SLOT; beat++) begin
      if (beat > 0)
        @(negedge clk);
      trk_valid = 1'b1;
      trk_first = beat == 0;
      trk_region = tag;
      trk_data = {2{1'b0, 63'(beat * 977 + regions_driven)}};
      clu_valid = 1'b1;
      clu_first = beat == 0;
      clu_region = tag;
      clu_data = {2{1'b0, 45'(beat * 613 + regions_driven)}};
    end
    @(negedge clk);
    trk_valid = 1'b0;
    trk_first = 1'b0;
    clu_valid = 1'b0;
    clu_first = 1'b0;
    tag++;
    regions_driven++;
  endtask

  task automatic to_slot_start();
    @(negedge clk);
    while ((edge_no + 1 - grid_start) % SLOT != 0)
      @(negedge clk);
  endtask

  task automatic settle();
    repeat (SETTLE_SLOTS * SLOT) @(negedge clk);
  endtask

  // REGISTER READS
  task automatic read_regions(input logic [31:0] expected);
    expect_before = {4'(MODE_MASK), expected, 32'hffffffff, 32'h0};
    expect_after = expect_before;
    hub_write = 1'b0;
    hub_address = ADDR_REGIONS;
    hub_write_data = '0;
    hub_start = 1'b1;
    wait (hub_done === 1'b1);
    hub_start = 1'b0;
    wait (hub_done === 1'b0);
    if (hub_read_data !== expected)
      finding($sformatf("REGIONS reads 0x%08h after %0d regions, expected 0x%08h", hub_read_data, regions_driven,
                        expected));
    else
      $display("edge %0d: REGIONS = 0x%08h after %0d regions", edge_no, hub_read_data, regions_driven);
  endtask

  // CROSSINGS
  // The counter is set just below the boundary by a hierarchical deposit into config_regs.regions, because
  // counting 2^29 regions at 8 cycles each would take far too long. The deposit is made on a falling edge
  // once every region driven so far has been counted, so no count lands on the same edge.
  logic [31:0] expected_count = 32'h0;

  task automatic count_across(input logic [31:0] start, input string boundary);
    @(negedge clk);
    dut.config_regs.regions = start;
    expected_count = start;
    $display("edge %0d: deposit config_regs.regions = 0x%08h by hierarchical assignment, %0d regions below %s",
             edge_no, start, CROSSING_REGIONS / 2, boundary);
    read_regions(expected_count);
    for (int i = 0; i < CROSSING_REGIONS; i++) begin
      to_slot_start();
      null_region();
      expected_count++;
      settle();
      read_regions(expected_count);
    end
  endtask

  // VERDICT
  task automatic finish_run();
    repeat (4) @(negedge clk);
    if (control_errors > 0)
      finding($sformatf("%0d control port mismatches", control_errors));
    if (last_beats != regions_driven)
      finding($sformatf("%0d regions left the block, %0d driven", last_beats, regions_driven));
    if (failures == 0) begin
      $display("REGIONS WRAP PASS: %0d regions, %0d reads, counter deposited below bit 29 and below the wrap",
               regions_driven, control_accesses);
      $display("BENCH PASS");
    end else begin
      $display("REGIONS WRAP FAIL: %0d findings after %0d regions", failures, regions_driven);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // WATCHDOG
  always @(negedge clk)
    if (edge_no > 20000) begin
      finding($sformatf("no verdict by edge %0d", edge_no));
      finish_run();
    end

  // RUN
  initial begin
    repeat (RESET_EDGES) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    while (edge_no < CONTROL_FROM)
      @(negedge clk);
    monitor_enable = 1'b1;
    read_regions(32'h0);

    while (edge_no < GRID_EDGE - 1)
      @(negedge clk);
    null_region();
    settle();
    read_regions(32'h1);

    count_across(32'h1fff_fffc, "bit 29");
    count_across(32'hffff_fffc, "the wrap");
    finish_run();
  end

endmodule
