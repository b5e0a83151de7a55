`timescale 1ns/1ps

module bolster_pfl_tb;

  // RUN SETTINGS
  localparam int WORDS = 16384;
  localparam int KIND_END = 0;
  localparam int KIND_BEATS = 1;
  localparam int KIND_RESET = 2;
  localparam int KIND_CONTROL = 3;
  localparam int END_EDGE = 32'h00ffffff;
  localparam int MODE_NONE = 0;
  localparam int MODE_MASK = 1;
  localparam int CHECK_FROM = 5;           // rst_n is low from power-up, so j = 1 and the block is in reset at 5
  localparam int CONTROL_FROM = 12;        // any handshake left by the power-up state has ended by then
  localparam int FT_SLOTS = 4096;
  localparam int HUB_EDGES = 9000;
  localparam int MAX_REPORTS = 40;
  localparam logic [31:0] ID_VALUE = 32'h50460302;

  real   period_ns;
  string test_name;
  int    seed;
  string case_name;
  string then_name;

  // PORTS
  logic         clk;
  logic         rst_n;
  logic         trk_valid;
  logic         trk_first;
  logic [7:0]   trk_region;
  logic [127:0] trk_data;
  logic         clu_valid;
  logic         clu_first;
  logic [7:0]   clu_region;
  logic [91:0]  clu_data;
  logic [136:0] ft_in;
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
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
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

  // CONTROL PORT: THE CASE DRIVER ON THE CORE CLOCK, OR THE HUB ON ITS OWN
  logic         driver_req;
  logic         driver_we;
  logic [15:0]  driver_addr;
  logic [31:0]  driver_wdata;
  logic         driver_busy;
  int           driver_hold;
  logic         hub_owns;
  logic         hub_req;
  logic         hub_we;
  logic [15:0]  hub_addr;
  logic [31:0]  hub_wdata;
  logic         hub_start;
  logic         hub_write;
  logic [15:0]  hub_address;
  logic [31:0]  hub_write_data;
  logic         hub_done;
  logic [31:0]  hub_read_data;
  int           hub_setup;
  logic         hub_arming;
  localparam real HUB_PERIOD_NS = 2.7;
  localparam int  HUB_SETUP = 4;

  assign ctl_req   = hub_owns ? hub_req : driver_req;
  assign ctl_we    = hub_owns ? hub_we : driver_we;
  assign ctl_addr  = hub_owns ? hub_addr : driver_addr;
  assign ctl_wdata = hub_owns ? hub_wdata : driver_wdata;

  control_hub #(.PERIOD_NS(HUB_PERIOD_NS)) hub (
    .start        (hub_start),
    .setup_cycles (hub_setup),
    .arming       (hub_arming),
    .write      (hub_write),
    .address    (hub_address),
    .write_data (hub_write_data),
    .done       (hub_done),
    .read_data  (hub_read_data),
    .ctl_req    (hub_req),
    .ctl_we     (hub_we),
    .ctl_addr   (hub_addr),
    .ctl_wdata  (hub_wdata),
    .ctl_ack    (ctl_ack),
    .ctl_rdata  (ctl_rdata)
  );

  logic         monitor_enable;
  logic [99:0]  expect_before;
  logic [99:0]  expect_after;
  int           control_errors;
  int           control_accesses;
  logic         control_idle;
  logic         control_held;
  logic [31:0]  id_value;
  int           monitor_request_edge;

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
    .request_edge  (monitor_request_edge)
  );

  // CASE FILES
  logic [287:0] stimulus [WORDS];
  logic [287:0] expected [WORDS];
  int           stimulus_next;
  int           expected_next;
  int           end_edge;
  int           file_requests;

  function automatic int edge_of(logic [287:0] word);
    return int'(word[287:264]);
  endfunction

  // The cases lie beside the bench's own folder, so that a patched copy of the sources reads its own cases.
  function automatic string case_path(string name, string side);
    string path = `__FILE__;
    int    cut = 0;
    int    slashes = 0;
    for (int i = path.len() - 1; i >= 0 && slashes < 2; i--)
      if (path[i] == "/") begin
        slashes++;
        cut = i;
      end
    return $sformatf("%stests/cases/%s_%s.hex", slashes == 2 ? path.substr(0, cut) : "", name, side);
  endfunction

  // A case named by +then follows the first one after a reset of 7 edges, as at power-up, with its edges
  // moved on by the first case's end edge.
  function automatic void load_cases();
    string names [$];
    int    in_from = 0;
    int    out_from = 0;
    int    offset = 0;
    names.push_back(case_name);
    if (then_name != "")
      names.push_back(then_name);
    end_edge = -1;
    file_requests = 0;
    foreach (names[k]) begin
      int previous = offset;
      int part_end = -1;
      if (k > 0) begin
        stimulus[in_from] = {24'(offset + 1), 4'(KIND_RESET), 260'h0};
        in_from++;
      end
      // A word of ones is no record, so it stays where a file is missing.
      stimulus[in_from] = '1;
      $readmemh(case_path(names[k], "in"), stimulus, in_from);
      $readmemh(case_path(names[k], "out"), expected, out_from);
      for (int i = in_from; i < WORDS && part_end < 0; i++) begin
        stimulus[i][287:264] = 24'(edge_of(stimulus[i]) + offset);
        if (edge_of(stimulus[i]) < previous || int'(stimulus[i][263:260]) > KIND_CONTROL)
          break;
        previous = edge_of(stimulus[i]);
        if (int'(stimulus[i][263:260]) == KIND_CONTROL)
          file_requests++;
        if (int'(stimulus[i][263:260]) == KIND_END) begin
          part_end = previous;
          in_from = i;
        end
      end
      previous = offset;
      for (int i = out_from; i < WORDS; i++) begin
        if (edge_of(expected[i]) == END_EDGE) begin
          out_from = i;
          break;
        end
        expected[i][287:264] = 24'(edge_of(expected[i]) + offset);
        if (edge_of(expected[i]) <= previous || i == WORDS - 1) begin
          part_end = -1;
          break;
        end
        previous = edge_of(expected[i]);
      end
      if (part_end < 0) begin
        $display("ERROR the case files of %s are missing or out of order", names[k]);
        $display("BENCH FAIL no case files");
        $finish;
      end
      offset = part_end;
    end
    end_edge = offset;
  endfunction

  // ERRORS
  int errors;
  int reports;

  function automatic void fail(string text);
    errors++;
    if (reports < MAX_REPORTS)
      $display("ERROR %s", text);
    reports++;
  endfunction

  // RANDOM WORDS FOR IDLE INPUTS AND THE FEEDTHROUGH
  logic [63:0] random_state;

  function automatic logic [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic logic [135:0] random136();
    logic [63:0] top = random64();
    return {top[7:0], random64(), random64()};
  endfunction

  // EDGE BOOKKEEPING
  int           edge_no;
  logic         rst_sampled;
  logic [136:0] ft_sampled;

  always @(posedge clk) begin
    edge_no <= edge_no + 1;
    rst_sampled <= rst_n;
    ft_sampled <= ft_in;
  end

  int   reset_low;
  int   reset_high;
  int   previous_exit;
  logic rst_last;

  function automatic bit in_reset(int n);
    if (n < CHECK_FROM || n < previous_exit)
      return 1;
    return reset_low >= 0 && n >= reset_low + 4 && (reset_high < 0 || n < reset_high + 4);
  endfunction

  function automatic void track_reset(int n);
    if (!rst_sampled && rst_last) begin
      previous_exit = reset_low >= 0 && reset_high >= 0 ? reset_high + 4 : previous_exit;
      reset_low = n;
      reset_high = -1;
    end else if (rst_sampled && !rst_last) begin
      reset_high = n;
    end
    rst_last = rst_sampled;
  endfunction

  // CANDIDATES
  int beats_checked;
  int last_edges [$];
  int last_sources [$];

  function automatic string lane_text(logic [223:0] got, logic [223:0] want);
    string text = "";
    for (int lane = 0; lane < 2; lane++) begin
      if (got[64 * lane +: 64] !== want[64 * lane +: 64])
        text = {text, $sformatf(" charged%0d %016h/%016h", lane, got[64 * lane +: 64], want[64 * lane +: 64])};
      if (got[128 + 48 * lane +: 48] !== want[128 + 48 * lane +: 48])
        text = {text, $sformatf(" neutral%0d %012h/%012h", lane, got[128 + 48 * lane +: 48],
                                want[128 + 48 * lane +: 48])};
    end
    return text;
  endfunction

  function automatic void check_candidates(int n);
    logic [287:0] word;
    logic [3:0]   valid = '0;
    logic [7:0]   region = '0;
    logic         last = 1'b0;
    logic [223:0] data = '0;
    while (expected_next < WORDS - 1 && edge_of(expected[expected_next]) < n) begin
      fail($sformatf("expected beat at edge %0d skipped", edge_of(expected[expected_next])));
      expected_next++;
    end
    if (edge_of(expected[expected_next]) == n) begin
      word = expected[expected_next];
      expected_next++;
      valid = word[239:236];
      region = word[235:228];
      last = word[227];
      data = word[223:0];
      beats_checked++;
      if (last)
        last_sources.push_back(int'(word[263:240]));
    end
    if (cand_last === 1'b1)
      last_edges.push_back(n);
    if ({cand_valid, cand_region, cand_last, cand_data} !== {valid, region, last, data})
      fail($sformatf("candidate mismatch at edge %0d: valid %b/%b region %02h/%02h last %b/%b (got/expected)%s",
                     n, cand_valid, valid, cand_region, region, cand_last, last, lane_text(cand_data, data)));
  endfunction

  // FEEDTHROUGH
  logic         ft_history_valid [4];
  logic [135:0] ft_history_data [4];
  logic         ft_history_reset [4];
  logic         ft_left;
  logic [135:0] ft_left_data;
  int           ft_sent_edge [FT_SLOTS];
  int           ft_sequence;
  int           ft_run;
  logic         ft_burst;
  int           ft_beats;
  int           ft_latency_min;
  int           ft_latency_max;

  function automatic void check_feedthrough(int n);
    int slot = n % 4;
    int from = (n + 2) % 4;
    logic expect_valid;
    ft_history_valid[slot] = ft_sampled[136] === 1'b1;
    ft_history_data[slot] = ft_sampled[135:0];
    ft_history_reset[slot] = in_reset(n);
    if (n < CHECK_FROM + 2)
      return;
    expect_valid = ft_history_valid[from] && !ft_history_reset[from] && !ft_history_reset[(n + 3) % 4]
                   && !ft_history_reset[slot];
    if (expect_valid) begin
      if (ft_out !== {1'b1, ft_history_data[from]})
        fail($sformatf("feedthrough mismatch at edge %0d: %035h, expected %035h", n, ft_out,
                       {1'b1, ft_history_data[from]}));
      ft_left = 1'b1;
      ft_left_data = ft_history_data[from];
    end else if (ft_out[136] !== 1'b0) begin
      fail($sformatf("feedthrough valid at edge %0d with no beat due", n));
    end else if (ft_left && ft_out[135:0] !== ft_left_data) begin
      fail($sformatf("feedthrough data at edge %0d changed while invalid: %034h, held %034h", n, ft_out[135:0],
                     ft_left_data));
    end
    if (ft_out[136] === 1'b1) begin
      int latency = n + 1 - ft_sent_edge[ft_out[11:0]];
      ft_beats++;
      if (latency < ft_latency_min) ft_latency_min = latency;
      if (latency > ft_latency_max) ft_latency_max = latency;
    end
  endfunction

  function automatic void drive_feedthrough(int next);
    logic        valid;
    logic [63:0] pick = random64();
    logic [63:0] payload = random64();
    if (ft_run == 0) begin
      ft_burst = !ft_burst;
      if (test_name == "feedthrough")
        ft_run = ft_burst ? 1 + int'(pick[7:0]) % 12 : 1 + int'(pick[7:0]) % (pick[8] ? 3 : 25);
      else
        ft_run = 1 + int'(pick[7:0]) % 6;
    end
    ft_run--;
    case (test_name)
      "feedthrough": valid = ft_burst;
      "workload":    valid = pick[17:16] != 2'b00;
      default:       valid = ft_burst && pick[16];
    endcase
    if (valid) begin
      ft_sequence++;
      ft_in = {1'b1, pick[63:56], random64(), payload[63:24], ft_sequence[23:0]};
      ft_sent_edge[ft_sequence % FT_SLOTS] = next;
    end else begin
      ft_in = {1'b0, random136()};
    end
  endfunction

  // STIMULUS
  function automatic void apply(logic [287:0] word);
    logic [259:0] p = word[259:0];
    case (int'(word[263:260]))
      KIND_BEATS: begin
        trk_valid = p[239];
        trk_first = p[238];
        trk_region = p[237:230];
        trk_data = p[229:102];
        clu_valid = p[101];
        clu_first = p[100];
        clu_region = p[99:92];
        clu_data = p[91:0];
      end
      KIND_RESET: rst_n = p[0];
      KIND_CONTROL: begin
        if (driver_busy || hub_owns || ctl_ack !== 1'b0)
          fail($sformatf("control port still busy for the request at edge %0d", edge_of(word)));
        else begin
          driver_we = p[148];
          driver_addr = p[147:132];
          driver_wdata = p[131:100];
          expect_before = p[99:0];
          expect_after = p[99:0];
          driver_hold = int'(p[31:24]);
          driver_req = 1'b1;
          driver_busy = 1'b1;
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void drive(int next);
    logic [63:0] noise = random64();
    trk_valid = 1'b0;
    trk_first = 1'b0;
    trk_region = noise[7:0];
    trk_data = {random64(), random64()};
    clu_valid = 1'b0;
    clu_first = 1'b0;
    clu_region = noise[15:8];
    clu_data = {noise[63:36], random64()};

    if (driver_busy) begin
      if (driver_req && ctl_ack === 1'b1) begin
        if (driver_hold == 0)
          driver_req = 1'b0;
        else
          driver_hold--;
      end else if (!driver_req && ctl_ack === 1'b0) begin
        driver_busy = 1'b0;
      end
    end

    while (stimulus_next < WORDS && edge_of(stimulus[stimulus_next]) <= next
           && int'(stimulus[stimulus_next][263:260]) != KIND_END) begin
      if (edge_of(stimulus[stimulus_next]) < next)
        fail($sformatf("stimulus record for edge %0d missed", edge_of(stimulus[stimulus_next])));
      else
        apply(stimulus[stimulus_next]);
      stimulus_next++;
    end

    drive_feedthrough(next);
  endfunction

  // VERDICT
  function automatic void finish_run();
    int    count = last_edges.size();
    int    latency_max = 0;
    string run_label = then_name == "" ? case_name : {case_name, " and ", then_name};
    if (edge_of(expected[expected_next]) != END_EDGE)
      fail($sformatf("expected beats from edge %0d on never checked", edge_of(expected[expected_next])));
    if (test_name == "workload") begin
      for (int i = 0; i < count && i < last_sources.size(); i++)
        if (last_edges[i] + 1 - last_sources[i] > latency_max)
          latency_max = last_edges[i] + 1 - last_sources[i];
      if (count < 2 || count != last_sources.size())
        fail($sformatf("%0d regions left the block, %0d expected", count, last_sources.size()));
      else if ((last_edges[count - 1] - last_edges[0]) % (count - 1) == 0)
        $display("FIGURE region_interval_cycles %0d", (last_edges[count - 1] - last_edges[0]) / (count - 1));
      else
        $display("FIGURE region_interval_cycles %.3f", real'(last_edges[count - 1] - last_edges[0]) / (count - 1));
      $display("FIGURE link_columns %0d", id_value[7:0]);
      $display("FIGURE region_latency_cycles %0d", latency_max);
      $display("FIGURE feedthrough_cycles %0d", ft_latency_max);
    end
    if (ft_beats > 0 && ft_latency_min != ft_latency_max)
      fail($sformatf("feedthrough latency varies from %0d to %0d", ft_latency_min, ft_latency_max));
    if (test_name != "control" && control_accesses != file_requests)
      fail($sformatf("%0d of %0d control requests completed", control_accesses, file_requests));
    $display("run %s: %0d edges, %0d candidate beats, %0d regions, %0d control accesses, %0d feedthrough beats",
             run_label, edge_no, beats_checked, count, control_accesses, ft_beats);
    if (errors + control_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors + control_errors);
    $finish;
  endfunction

  // MAIN LOOP: OUTPUTS AFTER EDGE n ARE CHECKED, INPUTS FOR EDGE n + 1 ARE DRIVEN
  bit running;
  bit file_done;
  int watchdog_edge;

  always @(negedge clk) begin
    int n;
    if (running) begin
      n = edge_no;
      track_reset(n);
      if (n >= CHECK_FROM)
        check_candidates(n);
      check_feedthrough(n);
      monitor_enable = n + 1 >= CONTROL_FROM;
      if (n >= end_edge && !file_done) begin
        file_done = 1'b1;
        if (driver_busy)
          fail("a control request of the case was never completed");
        if (test_name != "control")
          finish_run();
      end
      if (n > watchdog_edge) begin
        fail($sformatf("watchdog: no verdict by edge %0d", n));
        finish_run();
      end
      drive(n + 1);
    end
  end

  // HUB PHASE OF THE CONTROL RUN
  logic [31:0] shadow [8];

  function automatic void reset_shadow();
    shadow[0] = ID_VALUE;
    shadow[1] = 32'h400;
    shadow[2] = 32'h10;
    shadow[3] = 32'h2;
    shadow[4] = 32'h0;
    shadow[5] = 32'h0;
    shadow[6] = 32'h0;
    shadow[7] = 32'h1;
  endfunction

  function automatic logic [31:0] shadow_value(logic [15:0] address);
    return address < 8 ? shadow[address[2:0]] : 32'h0;
  endfunction

  function automatic void shadow_write(logic [15:0] address, logic [31:0] data);
    case (address)
      16'h0001: shadow[1] = data & 32'h001fffff;
      16'h0002: shadow[2] = data & 32'h0000ffff;
      16'h0003: shadow[3] = shadow[3] & ~(data & 32'h3);
      16'h0006: shadow[6] = data & 32'h0000ffff;
      16'h0007: shadow[7] = data & 32'h00000001;
      default: ;
    endcase
  endfunction

  task automatic hub_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            input logic [31:0] old_value, input logic [31:0] reset_value, input int setup = 1);
    if (write) begin
      expect_before = {4'(MODE_NONE), 96'h0};
      expect_after = {4'(MODE_NONE), 96'h0};
    end else begin
      expect_before = {4'(MODE_MASK), old_value, 32'hffffffff, 32'h0};
      expect_after = {4'(MODE_MASK), reset_value, 32'hffffffff, 32'h0};
    end
    hub_write = write;
    hub_address = address;
    hub_write_data = data;
    hub_setup = setup;
    hub_start = 1'b1;
    wait (hub_done === 1'b1);
    hub_start = 1'b0;
    wait (hub_done === 1'b0);
  endtask

  task automatic hub_read(input logic [15:0] address);
    hub_access(1'b0, address, 32'h0, shadow_value(address), shadow_value(address));
  endtask

  task automatic hub_write_register(input logic [15:0] address, input logic [31:0] data);
    hub_access(1'b1, address, data, 32'h0, 32'h0);
    shadow_write(address, data);
  endtask

  task automatic pulse_reset(input int low_edges);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (low_edges) @(negedge clk);
    rst_n = 1'b1;
    repeat (6) @(negedge clk);
    reset_shadow();
  endtask

  // rst_n is first sampled low at edge s + offset, where s first samples the hub's request. For a negative
  // offset, s is worked out from the hub's set-up time before the request rises.
  int trial_request_edge;

  task automatic reset_around_request(input int offset);
    int  low_edge;
    real request_time;
    if (offset < 0) begin
      wait (hub_arming === 1'b1);
      request_time = $realtime + HUB_SETUP * HUB_PERIOD_NS;
      trial_request_edge = int'($floor(request_time / period_ns + 0.5)) + 1;
      low_edge = trial_request_edge + offset;
      while (edge_no < low_edge - 1)
        @(negedge clk);
      rst_n = 1'b0;
    end else begin
      @(posedge hub_req);
      trial_request_edge = -1;
      if (offset > 0) begin
        @(posedge clk);
        repeat (offset) @(negedge clk);
      end
      rst_n = 1'b0;
    end
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (6) @(negedge clk);
  endtask

  task automatic hub_phase();
    logic [15:0] unmapped [6] = '{16'h0046, 16'h0017, 16'h0010, 16'h0201, 16'h8001, 16'hffff};
    wait (driver_busy == 1'b0 && control_idle === 1'b1);
    hub_owns = 1'b1;
    pulse_reset(6);

    // every register and some empty addresses, through the hub
    for (int a = 0; a < 8; a++)
      hub_read(16'(a));
    foreach (unmapped[i])
      hub_read(unmapped[i]);
    for (int pass = 0; pass < 2; pass++) begin
      for (int a = 0; a < 8; a++)
        hub_write_register(16'(a), pass == 0 ? 32'hffffffff : 32'h5a5a5a5a ^ 32'(a));
      for (int a = 0; a < 8; a++)
        hub_read(16'(a));
    end
    foreach (unmapped[i])
      hub_write_register(unmapped[i], 32'h3c3c0000 ^ 32'(i));
    hub_read(16'h0001);
    hub_read(16'h0002);
    hub_read(16'h0006);
    hub_read(16'h0007);

    // NEUTRAL_EN cleared here comes back with the first reset trial
    hub_write_register(16'h0007, 32'hfffffffe);
    hub_read(16'h0007);

    // rst_n asserted at every core cycle around a read and a write, from before the request is sampled to
    // after the acknowledge has fallen
    hub_write_register(16'h0003, 32'h3);
    for (int kind = 0; kind < 2; kind++)
      for (int offset = -6; offset <= 14; offset++) begin
        logic [31:0] written = 32'h20000 + 32'(offset + 32 * kind);
        fork
          begin
            if (kind == 0)
              hub_access(1'b0, 16'h0003, 32'h0, shadow[3], 32'h2, HUB_SETUP);
            else
              hub_access(1'b1, 16'h0001, written, 32'h0, 32'h0, HUB_SETUP);
          end
          begin
            reset_around_request(offset);
          end
        join
        if (trial_request_edge < 0)
          trial_request_edge = reset_low - offset;
        if (monitor_request_edge != trial_request_edge || reset_low - monitor_request_edge != offset)
          fail($sformatf("reset trial %0d: request sampled at %0d and rst_n at %0d, not as planned", offset,
                         monitor_request_edge, reset_low));
        reset_shadow();
        if (kind == 1 && control_held)
          shadow[1] = written;
        if (kind == 1)
          hub_read(16'h0001);
        hub_read(16'h0003);
        hub_write_register(16'h0003, 32'h3);
      end
    hub_read(16'h0007);
    repeat (20) @(negedge clk);
  endtask

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("then=%s", then_name))
      then_name = "";
    case_name = test_name == "mixed" ? $sformatf("mixed_%0d", seed) : test_name;

    clk = 1'b0;
    rst_n = 1'b0;
    edge_no = 0;
    rst_sampled = 1'b0;
    rst_last = 1'b1;
    reset_low = -1;
    reset_high = -1;
    previous_exit = 0;
    errors = 0;
    reports = 0;
    beats_checked = 0;
    stimulus_next = 0;
    expected_next = 0;
    file_done = 1'b0;
    running = 1'b0;
    random_state = 64'h9e3779b97f4a7c15 ^ 64'(seed) * 64'h2545f4914f6cdd1d ^ 64'(test_name.len());
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    trk_valid = 1'b0;
    trk_first = 1'b0;
    trk_region = '0;
    trk_data = '0;
    clu_valid = 1'b0;
    clu_first = 1'b0;
    clu_region = '0;
    clu_data = '0;
    ft_in = '0;
    ft_left = 1'b0;
    ft_left_data = '0;
    ft_sequence = 0;
    ft_run = 0;
    ft_burst = 1'b0;
    ft_beats = 0;
    ft_latency_min = 1 << 30;
    ft_latency_max = 0;
    for (int i = 0; i < 4; i++) begin
      ft_history_valid[i] = 1'b0;
      ft_history_data[i] = '0;
      ft_history_reset[i] = 1'b1;
    end
    for (int i = 0; i < FT_SLOTS; i++)
      ft_sent_edge[i] = 0;
    driver_req = 1'b0;
    driver_we = 1'b0;
    driver_addr = '0;
    driver_wdata = '0;
    driver_busy = 1'b0;
    driver_hold = 0;
    hub_owns = 1'b0;
    hub_start = 1'b0;
    hub_write = 1'b0;
    hub_address = '0;
    hub_write_data = '0;
    hub_setup = 1;
    monitor_enable = 1'b0;
    expect_before = '0;
    expect_after = '0;
    reset_shadow();

    load_cases();
    watchdog_edge = end_edge + (test_name == "control" ? HUB_EDGES : 200);
    running = 1'b1;

    // The clock starts only once every variable is set, because a run from a random start begins with any value.
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none
    if (test_name == "control") begin
      wait (file_done);
      hub_phase();
      finish_run();
    end
  end


endmodule
