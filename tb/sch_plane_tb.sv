// ---------------------------------------------------------------------------
// sch_plane_tb.sv  Self-checking top-level testbench of sch_plane
// ---------------------------------------------------------------------------

module sch_plane_tb;

  // ---------------------------------------------------------------------------
  // Register map and constants
  // ---------------------------------------------------------------------------

  localparam logic [11:0] ID_ADDRESS     = 12'h000;
  localparam logic [11:0] CONFIG_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] IN_CELLS       = 12'h100;
  localparam logic [11:0] DROP_CELLS     = 12'h140;
  localparam logic [11:0] OUT_CELLS      = 12'h180;

  localparam logic [31:0] ID_VALUE     = 32'h5C4E_0001;
  localparam logic [31:0] CONFIG_RESET = 32'h0000_1808;
  localparam logic [31:0] CONFIG_MASK  = 32'h0000_3F0F;

  localparam int OFF       = 0;
  localparam int BERNOULLI = 1;
  localparam int ON_OFF    = 2;
  localparam int SATURATE  = 3;

  localparam int NORMAL = 0;
  localparam int SHORT  = 1;
  localparam int LONG   = 2;

  localparam int ALWAYS = 0;
  localparam int RANDOM = 1;

  localparam int CELL_CYCLES       = 16;
  localparam int SERVICE_BOUND     = 64 * CELL_CYCLES;
  localparam int STALL_PROGRESS    = 6000;
  localparam int MOST_ERRORS       = 40;
  localparam int DIRECTED_TAG      = 16'h8000;
  localparam int COUNTER_WAITS     = 16;
  localparam int COUNTER_WAITS_NEW = 19;
  localparam int IN_RESET_WAITS    = 3;

  // configuration the model's vectors were generated with
  localparam logic [31:0] MODEL_CONFIG = 32'h0000_1808;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  real  period_ns = 1.25;
  logic core_clk = 0;
  logic hclk = 0;
  logic core_rst_n = 0;
  logic hresetn = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
  end

  always #(period_ns / 2.0) core_clk = ~core_clk;

  // hclk edges never meet core_clk edges with this offset
  initial begin
    #1.1;
    forever #2.0 hclk = ~hclk;
  end

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic [15:0]  ing_valid;
  logic [15:0]  ing_ready;
  logic [511:0] ing_data;
  logic [15:0]  ing_last;
  logic [15:0]  crd_valid;
  logic [63:0]  crd_voq;
  logic [15:0]  egr_valid;
  logic [15:0]  egr_ready;
  logic [511:0] egr_data;
  logic [15:0]  egr_last;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic         hready;
  logic [31:0]  hwdata;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  sch_plane dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ing_valid  (ing_valid),
    .ing_ready  (ing_ready),
    .ing_data   (ing_data),
    .ing_last   (ing_last),
    .crd_valid  (crd_valid),
    .crd_voq    (crd_voq),
    .egr_valid  (egr_valid),
    .egr_ready  (egr_ready),
    .egr_data   (egr_data),
    .egr_last   (egr_last),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hready     (hready),
    .hwdata     (hwdata),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Link partners and checkers
  // ---------------------------------------------------------------------------

  logic [15:0] sent_valid;
  logic [32:0] sent_info [16];
  int          offered;
  int          source_errors;
  logic [15:0] got_valid;
  logic [31:0] got_info [16];
  int          sink_errors;
  int          outstanding;
  int          accepted [16];
  int          dropped [16];
  int          delivered [16];
  int          scoreboard_errors;
  int          ahb_errors;

  cell_source u_source (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .ing_ready  (ing_ready),
    .ing_valid  (ing_valid),
    .ing_data   (ing_data),
    .ing_last   (ing_last),
    .crd_valid  (crd_valid),
    .crd_voq    (crd_voq),
    .sent_valid (sent_valid),
    .sent_info  (sent_info),
    .offered    (offered),
    .errors     (source_errors)
  );

  cell_sink u_sink (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .egr_valid  (egr_valid),
    .egr_data   (egr_data),
    .egr_last   (egr_last),
    .egr_ready  (egr_ready),
    .got_valid  (got_valid),
    .got_info   (got_info),
    .errors     (sink_errors)
  );

  scoreboard u_scoreboard (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .sent_valid  (sent_valid),
    .sent_info   (sent_info),
    .got_valid   (got_valid),
    .got_info    (got_info),
    .outstanding (outstanding),
    .accepted    (accepted),
    .dropped     (dropped),
    .delivered   (delivered),
    .errors      (scoreboard_errors)
  );

  ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hready    (hready),
    .hwdata    (hwdata),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .errors    (ahb_errors)
  );

  // ---------------------------------------------------------------------------
  // Errors
  // ---------------------------------------------------------------------------

  int    own_errors = 0;
  string test = "workload";

  function automatic int error_total();
    return own_errors + source_errors + sink_errors + scoreboard_errors + ahb_errors;
  endfunction

  task automatic fail(input string text);
    $display("ERROR: %0d ns %s: %s", $time, test, text);
    own_errors++;
  endtask

  task automatic finish_run();
    if (error_total() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_total());
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Monitors
  // ---------------------------------------------------------------------------

  int   cycle = 0;
  bit   in_reset_before = 0;
  bit   ready_must_hold = 0;
  int   last_delivery = 0;
  int   delivered_total = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;

    // no transfer or credit while the core is in reset, judged from the
    // fourth edge because a gate-level start needs edges to clear its state
    if (!core_rst_n && in_reset_before && cycle >= 4) begin
      if (ing_ready != '0)
        fail($sformatf("ing_ready %04h during core reset", ing_ready));
      if (crd_valid != '0)
        fail($sformatf("crd_valid %04h during core reset", crd_valid));
    end
    in_reset_before <= !core_rst_n;

    if (ready_must_hold && ing_ready != '1)
      fail($sformatf("ing_ready fell to %04h while the core ran", ing_ready));

    // progress while cells are owed
    if (got_valid != '0 || outstanding == 0)
      last_delivery <= cycle;
    else if (cycle - last_delivery > STALL_PROGRESS && u_sink.stalls_done()) begin
      fail($sformatf("no cell delivered for %0d cycles with %0d cells owed", STALL_PROGRESS, outstanding));
      u_scoreboard.report_outstanding();
      finish_run();
    end
    delivered_total <= delivered_total + $countones(got_valid);

    if (error_total() > MOST_ERRORS) begin
      $display("too many errors, stopping");
      finish_run();
    end
  end

  function automatic int count_of(input int kind, input int port);
    return (kind == 0) ? accepted[port] : (kind == 1) ? dropped[port] : delivered[port];
  endfunction

  // ---------------------------------------------------------------------------
  // Common steps
  // ---------------------------------------------------------------------------

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_ready(input int limit);
    int waited = 0;
    while (ing_ready != '1) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("ing_ready %04h not all high %0d cycles after reset", ing_ready, limit));
        finish_run();
      end
    end
  endtask

  task automatic power_up(input int ahb_extra_cycles);
    core_rst_n = 0;
    hresetn = 0;
    wait_cycles(24);
    @(negedge core_clk);
    core_rst_n = 1;
    if (ahb_extra_cycles != 0) begin
      // the core waits for its configuration while the AHB side is held
      repeat (ahb_extra_cycles) begin
        @(posedge core_clk);
        if (ing_ready != '0)
          fail($sformatf("ing_ready %04h while hresetn is held", ing_ready));
      end
    end
    @(negedge hclk);
    hresetn = 1;
    wait_ready(400);
  endtask

  task automatic stop_traffic();
    u_source.set_all_traffic(OFF, 0, 16'hffff);
  endtask

  task automatic drain(input int limit);
    int waited = 0;
    stop_traffic();
    u_sink.set_all_ready(ALWAYS, 1000);
    u_sink.hold_low = '0;
    while (!(u_source.idle() && outstanding == 0 && u_sink.stalls_done())) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic did not drain in %0d cycles", limit));
        u_scoreboard.report_outstanding();
        break;
      end
    end
    waited = 0;
    while (u_source.credits_missing() != 0 && waited < 400) begin
      @(posedge core_clk);
      waited++;
    end
    u_source.report_credits();
    wait_cycles(40);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    u_ahb.read(address, value);
    if (value !== expected)
      fail($sformatf("%s reads %08h, expected %08h", name, value, expected));
  endtask

  task automatic read_counter(input logic [11:0] address, input int most_waits, output logic [31:0] value);
    bit error;
    bit aborted;
    int waits;
    u_ahb.single(0, address, '0, 3'd2, 0, value, error, waits, aborted);
    if (error || aborted)
      fail($sformatf("counter read at %03h: error %0d, cut %0d", address, error, aborted));
    if (waits == 0 || waits > most_waits)
      fail($sformatf("counter read at %03h took %0d wait states, expected 1 to %0d", address, waits, most_waits));
  endtask

  // After traffic has drained every counter equals the scoreboard's count.
  task automatic check_counters();
    string names [3] = '{"IN_CELLS", "DROP_CELLS", "OUT_CELLS"};
    logic [31:0] value;
    for (int p = 0; p < 16; p++) begin
      for (int kind = 0; kind < 3; kind++) begin
        logic [11:0] address = ((kind == 0) ? IN_CELLS : (kind == 1) ? DROP_CELLS : OUT_CELLS) + 12'(4 * p);
        read_counter(address, COUNTER_WAITS, value);
        if (value != 32'(count_of(kind, p)))
          fail($sformatf("%s[%0d] reads %0d, scoreboard counts %0d", names[kind], p, value, count_of(kind, p)));
      end
    end
  endtask

  // Under traffic a counter lies between the scoreboard's counts at the start
  // and at the end of the read. The block counts a cell a few cycles after
  // the bench does, so two cells of slack are allowed below.
  task automatic check_counter_range(input int kind, input int port, input int most_waits = COUNTER_WAITS);
    logic [11:0] address = ((kind == 0) ? IN_CELLS : (kind == 1) ? DROP_CELLS : OUT_CELLS) + 12'(4 * port);
    logic [31:0] value;
    int low = count_of(kind, port);
    int high;
    read_counter(address, most_waits, value);
    high = count_of(kind, port);
    if (int'(value) > high || int'(value) + 2 < low)
      fail($sformatf("counter at %03h reads %0d, scoreboard between %0d and %0d", address, value, low, high));
  endtask

  task automatic wait_config_done(input int limit);
    logic [31:0] status;
    int polls = 0;
    do begin
      u_ahb.read(STATUS_ADDRESS, status);
      polls++;
      if (polls > limit) begin
        fail($sformatf("STATUS %08h: configuration transfer still pending", status));
        break;
      end
    end while (status[1] || !status[2]);
  endtask

  // ---------------------------------------------------------------------------
  // Throughput window
  // ---------------------------------------------------------------------------

  task automatic measure(input string figure, input int warm_cycles, input int window_cycles);
    int offered_start;
    int delivered_start;
    int offered_cells;
    int delivered_cells;
    real percent;
    wait_cycles(warm_cycles);
    offered_start = offered;
    delivered_start = delivered_total;
    $display("FIGURE window_start_ns %0d", $time);
    wait_cycles(window_cycles);
    $display("FIGURE window_end_ns %0d", $time);
    offered_cells = offered - offered_start;
    delivered_cells = delivered_total - delivered_start;
    percent = offered_cells == 0 ? 0.0 : 100.0 * delivered_cells / offered_cells;
    $display("window of %0d cycles: %0d cells offered, %0d delivered", window_cycles, offered_cells, delivered_cells);
    $display("FIGURE %s %.2f", figure, percent);
    if (offered_cells == 0)
      fail("no cell offered in the window");
  endtask

  // ---------------------------------------------------------------------------
  // workload and burst
  // ---------------------------------------------------------------------------

  task automatic run_workload();
    power_up(0);
    u_source.set_all_traffic(BERNOULLI, 900, 16'hffff);
    measure("uniform_delivered_pct", 2000, 16000);
    drain(8000);
    check_counters();
  endtask

  task automatic run_burst();
    power_up(0);
    u_source.burst_mean = 32;
    u_source.set_all_traffic(ON_OFF, 800, 16'hffff);
    measure("burst_delivered_pct", 3200, 24000);
    drain(20000);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // latency
  // ---------------------------------------------------------------------------

  bit latency_armed = 0;
  int latency_input = 0;
  int latency_output = 0;
  int latency_in_edge = -1;
  int latency_out_edge = -1;

  always @(posedge core_clk) begin
    if (latency_armed && core_rst_n) begin
      if (ing_valid[latency_input] && ing_ready[latency_input] && ing_last[latency_input])
        latency_in_edge <= cycle;
      if (egr_valid[latency_output] && latency_out_edge < 0)
        latency_out_edge <= cycle - 1;
    end
  end

  task automatic run_latency();
    int worst = 0;
    bit [15:0] phases_seen = '0;
    power_up(0);
    wait_cycles(64);
    for (int round = 0; round < 2; round++) begin
      for (int offset = 0; offset < 16; offset++) begin
        int base;
        int latency;
        int tag = DIRECTED_TAG + 16 * round + offset;
        latency_input = (offset + 5 * round) % 16;
        latency_output = (3 * offset + 7 + round) % 16;
        latency_in_edge = -1;
        latency_out_edge = -1;
        wait_cycles(48);
        base = (cycle / CELL_CYCLES + 2) * CELL_CYCLES;
        latency_armed = 1;
        u_source.push(latency_input, latency_output, 0, 1, tag, base + offset, NORMAL, 16);
        while (latency_out_edge < 0 && cycle < base + 400)
          @(posedge core_clk);
        latency_armed = 0;
        if (latency_out_edge < 0 || latency_in_edge < 0) begin
          fail($sformatf("cell %04h from input %0d to output %0d did not arrive", tag, latency_input, latency_output));
          continue;
        end
        latency = latency_out_edge - latency_in_edge;
        phases_seen[latency_in_edge % 16] = 1;
        $display("latency: input %2d output %2d last beat at edge %0d (mod 16 = %2d): %0d cycles", latency_input,
                 latency_output, latency_in_edge, latency_in_edge % 16, latency);
        if (latency > worst)
          worst = latency;
        wait_cycles(40);
      end
    end
    if (phases_seen != '1)
      fail($sformatf("last beats covered only the phases %04h", phases_seen));
    $display("FIGURE latency_max_cycles %0d", worst);
    drain(2000);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // model
  // ---------------------------------------------------------------------------

  localparam int MODEL_CELLS = 4096;

  string       scenarios [$];
  logic [63:0] model_in [MODEL_CELLS];
  logic [31:0] model_out [MODEL_CELLS];
  logic [19:0] model_got [16][$];
  bit          model_record = 0;

  always @(posedge core_clk) begin
    if (model_record)
      for (int j = 0; j < 16; j++)
        if (got_valid[j])
          model_got[j].push_back({got_info[j][3:0], got_info[j][19:4]});
  end

  task automatic core_reset_pulse(input int cycles);
    @(negedge core_clk);
    core_rst_n = 0;
    wait_cycles(cycles);
    @(negedge core_clk);
    core_rst_n = 1;
  endtask

  task automatic run_scenario(input string name);
    int cells_in = 0;
    int cells_out = 0;
    int start_edge;
    logic [19:0] expected [16][$];
    int mismatches = 0;

    for (int k = 0; k < MODEL_CELLS; k++) begin
      model_in[k] = 64'h0bad_0bad_0bad_0bad;
      model_out[k] = 32'h0bad_0bad;
    end
    $readmemh({"tests/cases/", name, "_in.hex"}, model_in);
    $readmemh({"tests/cases/", name, "_out.hex"}, model_out);
    while (cells_in < MODEL_CELLS && model_in[cells_in] != '1)
      cells_in++;
    while (cells_out < MODEL_CELLS && model_out[cells_out] != '1)
      cells_out++;
    if (cells_in == MODEL_CELLS || cells_out == MODEL_CELLS || model_in[0] == 64'h0bad_0bad_0bad_0bad) begin
      fail($sformatf("scenario %s: vectors missing or not terminated", name));
      return;
    end

    // fresh core state for each scenario
    core_reset_pulse(20);
    wait_ready(400);
    for (int j = 0; j < 16; j++)
      model_got[j].delete();
    model_record = 1;
    start_edge = cycle + 1;
    for (int k = 0; k < cells_in; k++) begin
      logic [63:0] word = model_in[k];
      u_source.push(int'(word[47:44]), int'(word[43:40]), int'(word[39:28]), 1, int'(word[27:12]),
                    start_edge + CELL_CYCLES * int'(word[63:48]), NORMAL, 16);
    end
    drain(20000);
    model_record = 0;

    for (int k = 0; k < cells_out; k++)
      expected[model_out[k][31:28]].push_back(model_out[k][27:8]);
    for (int j = 0; j < 16; j++) begin
      int length = expected[j].size() > model_got[j].size() ? expected[j].size() : model_got[j].size();
      for (int k = 0; k < length; k++) begin
        logic [19:0] want = k < expected[j].size() ? expected[j][k] : 20'hxxxxx;
        logic [19:0] seen = k < model_got[j].size() ? model_got[j][k] : 20'hxxxxx;
        if (k >= expected[j].size() || k >= model_got[j].size() || want != seen) begin
          fail($sformatf("scenario %s output %0d cell %0d: delivered %s, expected %s", name, j, k,
                         k < model_got[j].size() ? $sformatf("input %0d tag %04h", seen[19:16], seen[15:0]) : "nothing",
                         k < expected[j].size() ? $sformatf("input %0d tag %04h", want[19:16], want[15:0]) : "nothing"));
          mismatches++;
          break;
        end
      end
    end
    $display("scenario %s: %0d cells in, %0d expected out, %0d outputs differ", name, cells_in, cells_out, mismatches);
    check_counters();
  endtask

  task automatic run_model();
    power_up(0);
    u_ahb.write(CONFIG_ADDRESS, MODEL_CONFIG);
    wait_config_done(50);
    u_source.strict_order = 1;
    foreach (scenarios[k])
      run_scenario(scenarios[k]);
  endtask

  // ---------------------------------------------------------------------------
  // backpressure
  // ---------------------------------------------------------------------------

  task automatic run_backpressure();
    power_up(0);
    u_source.set_gaps(30, 1);
    u_source.set_all_traffic(BERNOULLI, 650, 16'hffff);

    // random ready everywhere
    u_sink.set_all_ready(RANDOM, 700);
    wait_cycles(4000);

    // long stalls in mid-cell on four outputs, the rest random
    u_sink.set_all_ready(RANDOM, 900);
    u_sink.stall_mid_cell(1, 300);
    u_sink.stall_mid_cell(4, 450);
    u_sink.stall_mid_cell(9, 600);
    u_sink.stall_mid_cell(14, 800);
    wait_cycles(1600);

    // second round with the other outputs at full speed
    u_sink.set_all_ready(ALWAYS, 1000);
    u_sink.stall_mid_cell(0, 500);
    u_sink.stall_mid_cell(7, 350);
    u_sink.stall_mid_cell(12, 700);
    wait_cycles(1600);

    u_sink.set_all_ready(RANDOM, 500);
    wait_cycles(1500);
    drain(12000);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // hotspot
  // ---------------------------------------------------------------------------

  localparam int HOT_OUTPUT = 6;

  bit hot_measure = 0;
  int hot_last [16];
  int hot_worst [16];
  int hot_cells [16];

  always @(posedge core_clk) begin
    if (hot_measure && got_valid[HOT_OUTPUT]) begin
      int source;
      source = int'(got_info[HOT_OUTPUT][3:0]);
      if (cycle - hot_last[source] > hot_worst[source])
        hot_worst[source] = cycle - hot_last[source];
      hot_last[source] = cycle;
      hot_cells[source]++;
    end
  end

  task automatic run_hotspot();
    int worst = 0;
    int total = 0;
    power_up(0);
    u_source.set_all_traffic(SATURATE, 0, 16'(1 << HOT_OUTPUT));
    wait_cycles(100 * CELL_CYCLES);
    for (int i = 0; i < 16; i++) begin
      hot_last[i] = cycle;
      hot_worst[i] = 0;
      hot_cells[i] = 0;
    end
    hot_measure = 1;
    wait_cycles(400 * CELL_CYCLES);
    hot_measure = 0;
    for (int i = 0; i < 16; i++) begin
      if (cycle - hot_last[i] > hot_worst[i])
        hot_worst[i] = cycle - hot_last[i];
      $display("hotspot: input %2d served %3d cells, longest interval %0d cycles", i, hot_cells[i], hot_worst[i]);
      if (hot_worst[i] > SERVICE_BOUND)
        fail($sformatf("input %0d waited %0d cycles for service at output %0d, bound %0d", i, hot_worst[i], HOT_OUTPUT,
                       SERVICE_BOUND));
      if (hot_worst[i] > worst)
        worst = hot_worst[i];
      total += hot_cells[i];
    end
    $display("hotspot: output %0d carried %0d cells in 400 cell times", HOT_OUTPUT, total);
    $display("FIGURE hotspot_service_max_cycles %0d", worst);
    drain(6000);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // core_reset
  // ---------------------------------------------------------------------------

  int release_edge = 0;
  int ready_edge = -1;
  int tag_next = DIRECTED_TAG;

  always @(posedge core_clk) begin
    if (ready_edge < 0 && core_rst_n && ing_ready != '0)
      ready_edge <= cycle;
  end

  task automatic core_reset_in_traffic(input int reset_cycles, input int stall_outputs, input logic [31:0] config_value);
    logic [31:0] value;
    logic [15:0] ready_before;
    bit error;
    bit aborted;
    int waits;
    int polls;
    bit unloaded_seen;
    int cut_before = u_sink.cut_off;
    int aborted_before = u_source.aborted;
    int flushed_before = u_scoreboard.flushed;

    // fill some VOQs and cut egress cells in mid-cell
    for (int j = 0; j < 16; j++)
      if (stall_outputs[j]) begin
        u_sink.stall_mid_cell(j, 100000);
        for (int k = 0; k < 8; k++) begin
          u_source.push(3, j, 0, 0, tag_next++, 0, NORMAL, 16);
          u_source.push(10, j, 0, 0, tag_next++, 0, NORMAL, 16);
        end
      end
    wait_cycles(400);
    for (int j = 0; j < 16; j++)
      if (stall_outputs[j] && (u_source.credits(3, j) != 0 || u_source.credits(10, j) != 0))
        fail($sformatf("VOQs (3,%0d) and (10,%0d) hold %0d and %0d credits, expected full before the reset", j, j,
                       u_source.credits(3, j), u_source.credits(10, j)));

    @(negedge core_clk);
    core_rst_n = 0;
    wait_cycles(reset_cycles);
    if (reset_cycles > 20) begin
      // STATUS shows the reset, counters read 0 at once, and a CONFIG write
      // completes at once and reaches the core after release
      u_ahb.single(0, STATUS_ADDRESS, '0, 3'd2, 0, value, error, waits, aborted);
      if (error || aborted || !value[0] || value[2])
        fail($sformatf("STATUS %08h during core reset, expected in reset and not loaded", value));
      u_ahb.single(0, OUT_CELLS + 12'h004, '0, 3'd2, 0, value, error, waits, aborted);
      if (error || aborted || value != 0 || waits > IN_RESET_WAITS)
        fail($sformatf("OUT_CELLS[1] read during core reset: %08h error %0d, %0d wait states", value, error, waits));
      u_ahb.single(1, CONFIG_ADDRESS, config_value, 3'd2, 0, value, error, waits, aborted);
      if (error || aborted || waits != 0)
        fail($sformatf("CONFIG write during core reset: error %0d, %0d wait states", error, waits));
      wait_cycles(8);
    end
    for (int j = 0; j < 16; j++) begin
      u_sink.stall_request[j] = 0;
      u_sink.stall_left[j] = 0;
    end
    ready_edge = -1;

    // release, with a header beat waiting and an AHB access in the first cycle
    @(negedge core_clk);
    core_rst_n = 1;
    release_edge = cycle;
    ready_before = ing_ready;
    if (ing_valid == '0)
      fail("no ingress beat offered in the first cycle after release");
    u_ahb.single(0, IN_CELLS, '0, 3'd2, 1, value, error, waits, aborted);
    if (error || aborted || value != 0 || waits > COUNTER_WAITS)
      fail($sformatf("IN_CELLS[0] read in the first cycle after core reset: %08h error %0d, %0d wait states", value, error,
                     waits));
    // STATUS against ing_ready: no ready while STATUS shows the reset, and
    // ready once STATUS shows the reloaded configuration
    polls = 0;
    unloaded_seen = reset_cycles > 20;
    do begin
      ready_before = ing_ready;
      u_ahb.single(0, STATUS_ADDRESS, '0, 3'd2, 0, value, error, waits, aborted);
      if (value[0] && ready_before != '0)
        fail($sformatf("ing_ready %04h while STATUS %08h still shows the core in reset", ready_before, value));
      if (!value[2])
        unloaded_seen = 1;
      else if (unloaded_seen && !value[0] && !value[1] && ing_ready != '1)
        fail($sformatf("STATUS %08h shows the configuration loaded but ing_ready is %04h", value, ing_ready));
      polls++;
    end while (!(value[2] && !value[1] && !value[0]) && polls < 100);
    wait_ready(400);
    if (ready_edge - release_edge < 6)
      fail($sformatf("ing_ready rose %0d cycles after core reset, before a configuration could be reloaded",
                     ready_edge - release_edge));
    $display("core reset: ing_ready rose %0d cycles after release; cut %0d egress and %0d ingress cells, lost %0d queued",
             ready_edge - release_edge, u_sink.cut_off - cut_before, u_source.aborted - aborted_before,
             u_scoreboard.flushed - flushed_before);
    if (u_sink.cut_off == cut_before)
      fail("the reset cut no egress cell, so the downstream drop was not exercised");
    if (u_source.aborted == aborted_before)
      fail("the reset cut no ingress cell, so the upstream restart was not exercised");

    // counters start again from zero
    check_counter_range(2, 1);
    check_counter_range(0, 3);
  endtask

  // The read returns 0 or the counter from before the reset, and the next
  // read sees the cleared counter.
  task automatic core_reset_during_read(input int port, input int offset_ps);
    logic [31:0] value;
    bit error;
    bit aborted;
    int waits;
    int high;
    fork
      u_ahb.single(0, OUT_CELLS + 12'(4 * port), '0, 3'd2, 0, value, error, waits, aborted);
      begin
        #(offset_ps / 1000.0);
        // the scoreboard counts a cell one edge after its last beat
        high = delivered[port] + 1;
        core_rst_n = 0;
      end
    join
    if (error || aborted || waits > COUNTER_WAITS || int'(value) > high)
      fail($sformatf("OUT_CELLS[%0d] read across a core reset: %0d (at most %0d), error %0d, cut %0d, %0d wait states", port,
                     value, high, error, aborted, waits));
    wait_cycles(20);
    @(negedge core_clk);
    core_rst_n = 1;
    wait_ready(400);
    check_counter_range(2, port);
  endtask

  // With test_mode at 1 and scan_en at 0 the reset synchronisers pass
  // core_rst_n straight through, so the core is in reset from the first edge.
  // The AHB bus stays idle while its domain runs on core_clk.
  task automatic test_mode_reset();
    wait_cycles(20);
    test_mode = 1;
    wait_cycles(8);
    if (ing_ready != '1)
      fail($sformatf("ing_ready %04h in test mode before the reset", ing_ready));
    @(negedge core_clk);
    core_rst_n = 0;
    repeat (12) begin
      @(posedge core_clk);
      #0.1;
      if (ing_ready != '0 || crd_valid != '0 || egr_valid != '0)
        fail($sformatf("ing_ready %04h, crd_valid %04h, egr_valid %04h while core_rst_n is low in test mode", ing_ready,
                       crd_valid, egr_valid));
    end
    @(negedge core_clk);
    core_rst_n = 1;
    wait_cycles(60);
    test_mode = 0;
    wait_ready(400);
    expect_register(CONFIG_ADDRESS, 32'h0000_1c02, "CONFIG after a test-mode core reset");
  endtask

  task automatic run_core_reset();
    power_up(0);
    u_ahb.write(CONFIG_ADDRESS, 32'h0000_1803);
    wait_config_done(50);
    u_source.set_all_traffic(BERNOULLI, 750, 16'hffff);
    wait_cycles(1500);
    core_reset_in_traffic(40, 16'h0804, 32'h0000_1c02);
    expect_register(CONFIG_ADDRESS, 32'h0000_1c02, "CONFIG written during core reset");
    wait_cycles(1500);
    core_reset_in_traffic(3, 16'h2100, 32'h0);
    wait_cycles(1500);

    // core resets that land inside counter reads
    for (int k = 0; k < 6; k++) begin
      core_reset_during_read((3 * k + 1) % 16, 2000 + 2300 * k);
      wait_cycles(300);
    end
    drain(10000);
    check_counters();
    expect_register(CONFIG_ADDRESS, 32'h0000_1c02, "CONFIG after core resets");
    test_mode_reset();
  endtask

  // ---------------------------------------------------------------------------
  // ahb_reset
  // ---------------------------------------------------------------------------

  // An hresetn pulse lands offset_ps after the transfer starts. The next
  // access is driven so that the first hclk edge after release takes it, and
  // the slave may hold it until its reset synchroniser lets go.
  task automatic ahb_reset_during(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                  input int offset_ps);
    logic [31:0] value;
    bit error;
    bit aborted;
    int waits;
    fork
      u_ahb.single(write, address, wdata, 3'd2, 0, value, error, waits, aborted);
      begin
        #(offset_ps / 1000.0);
        hresetn = 0;
      end
    join
    repeat (3) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1;
    u_ahb.single(0, ID_ADDRESS, '0, 3'd2, 1, value, error, waits, aborted);
    if (error || aborted || value != ID_VALUE || waits > 3)
      fail($sformatf("ID read in the first cycle after hresetn: %08h error %0d, %0d wait states", value, error, waits));
    expect_register(CONFIG_ADDRESS, CONFIG_RESET, "CONFIG after hresetn");
  endtask

  task automatic run_ahb_reset();
    logic [31:0] value;
    power_up(80);
    ready_must_hold = 1;
    u_source.set_all_traffic(BERNOULLI, 600, 16'hffff);
    wait_cycles(800);

    // configuration handshakes cut at several offsets
    for (int k = 0; k < 8; k++) begin
      ahb_reset_during(1, CONFIG_ADDRESS, 32'h0000_0a00 | 32'(k + 1), 3000 + 2700 * k);
      wait_cycles(200);
      wait_config_done(50);
      u_ahb.read(STATUS_ADDRESS, value);
      if (value[0] || !value[2])
        fail($sformatf("STATUS %08h after hresetn: the core should keep its configuration", value));
    end

    // a configuration written afterwards still arrives
    u_ahb.write(CONFIG_ADDRESS, 32'h0000_2002);
    wait_config_done(50);
    expect_register(CONFIG_ADDRESS, 32'h0000_2002, "CONFIG rewritten after hresetn");

    // counter reads cut at several offsets
    for (int k = 0; k < 8; k++) begin
      int port = (5 * k + 3) % 16;
      ahb_reset_during(0, OUT_CELLS + 12'(4 * port), '0, 2500 + 3100 * k);
      check_counter_range(2, port, COUNTER_WAITS_NEW);
      check_counter_range(0, port);
      wait_cycles(100);
    end

    ready_must_hold = 0;
    drain(8000);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // ahb
  // ---------------------------------------------------------------------------

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [2:0] size, input string what);
    logic [31:0] value;
    bit error;
    bit aborted;
    int waits;
    u_ahb.single(write, address, 32'hffff_ffff, size, 0, value, error, waits, aborted);
    if (!error)
      fail($sformatf("%s at %03h (hsize %0d) was answered OKAY, expected ERROR", what, address, size));
  endtask

  // The core reset is released on a falling hclk edge and a read of
  // IN_CELLS[port] is taken at the rising edge edges + 1 after it, which
  // returns 0. A later read of the same counter returns its value at that
  // read, with the cells that entered since the release.
  task automatic counter_read_at_core_release(input int port, input int edges);
    logic [11:0] address = IN_CELLS + 12'(4 * port);
    logic [31:0] value;
    bit error;
    bit aborted;
    int waits;

    // core reset, released on a falling hclk edge
    @(negedge core_clk);
    core_rst_n = 0;
    wait_cycles(16);
    @(negedge hclk);
    core_rst_n = 1;

    // read near the release, then the bus idles
    repeat (edges) @(negedge hclk);
    u_ahb.single(0, address, '0, 3'd2, 1, value, error, waits, aborted);
    if (error || aborted || value != 0 || waits > COUNTER_WAITS)
      fail($sformatf("IN_CELLS[%0d] read at hclk edge %0d after core reset: %08h error %0d, cut %0d, %0d wait states", port,
                     edges + 1, value, error, aborted, waits));

    // cells through the port, then the same counter again
    wait_ready(400);
    for (int k = 0; k < 3; k++)
      u_source.push(port, (port + 5 * k + 1) % 16, 0, 0, tag_next++, 0, NORMAL, 16);
    drain(2000);
    read_counter(address, COUNTER_WAITS, value);
    if (value != 32'(accepted[port]) || accepted[port] != 3)
      fail($sformatf("IN_CELLS[%0d] reads %0d after a read at hclk edge %0d of a core release, scoreboard counts %0d",
                     port, value, edges + 1, accepted[port]));
  endtask

  task automatic run_ahb();
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] status;
    bit error;
    bit aborted;
    int waits;
    power_up(0);

    // reset values
    expect_register(ID_ADDRESS, ID_VALUE, "ID");
    expect_register(CONFIG_ADDRESS, CONFIG_RESET, "CONFIG");
    wait_config_done(50);
    u_ahb.read(STATUS_ADDRESS, status);
    if (status[2:0] != 3'b100)
      fail($sformatf("STATUS %08h after power-up, expected loaded and idle", status));

    // CONFIG write: no wait state, read back through its field mask
    u_ahb.single(1, CONFIG_ADDRESS, 32'hffff_ffff, 3'd2, 0, value, error, waits, aborted);
    if (error || waits != 0)
      fail($sformatf("CONFIG write took %0d wait states, error %0d", waits, error));
    expect_register(CONFIG_ADDRESS, CONFIG_MASK, "CONFIG after writing all ones");
    wait_config_done(50);

    // write then pending STATUS then read, back to back
    u_ahb.set_request(0, 1, CONFIG_ADDRESS, 32'h0000_1a05);
    u_ahb.set_request(1, 0, STATUS_ADDRESS, '0);
    u_ahb.set_request(2, 0, CONFIG_ADDRESS, '0);
    u_ahb.run(3, 0, aborted);
    if (u_ahb.result_error[0] || u_ahb.result_waits[0] != 0)
      fail($sformatf("pipelined CONFIG write: error %0d, %0d wait states", u_ahb.result_error[0], u_ahb.result_waits[0]));
    if (!u_ahb.result_data[1][1])
      fail($sformatf("STATUS %08h right after a CONFIG write shows no transfer pending", u_ahb.result_data[1]));
    if (u_ahb.result_data[2] != 32'h0000_1a05)
      fail($sformatf("CONFIG read right after its write returns %08h, expected 00001a05", u_ahb.result_data[2]));
    wait_config_done(50);

    // a second write while the first is pending waits
    u_ahb.set_request(0, 1, CONFIG_ADDRESS, 32'h0000_0c02);
    u_ahb.set_request(1, 1, CONFIG_ADDRESS, 32'h0000_2001);
    u_ahb.set_request(2, 0, CONFIG_ADDRESS, '0);
    u_ahb.run(3, 0, aborted);
    if (u_ahb.result_waits[0] != 0 || u_ahb.result_waits[1] == 0)
      fail($sformatf("back-to-back CONFIG writes: %0d and %0d wait states, expected none and some", u_ahb.result_waits[0],
                     u_ahb.result_waits[1]));
    if (u_ahb.result_error[1] || u_ahb.result_data[2] != 32'h0000_2001)
      fail($sformatf("CONFIG after back-to-back writes reads %08h", u_ahb.result_data[2]));
    wait_config_done(50);

    // error responses change nothing
    u_ahb.read(CONFIG_ADDRESS, previous);
    expect_error(0, CONFIG_ADDRESS, 3'd0, "byte read");
    expect_error(0, CONFIG_ADDRESS, 3'd1, "halfword read");
    expect_error(0, ID_ADDRESS, 3'd3, "doubleword read");
    expect_error(1, CONFIG_ADDRESS, 3'd0, "byte write");
    expect_error(1, CONFIG_ADDRESS, 3'd1, "halfword write");
    expect_error(1, CONFIG_ADDRESS, 3'd3, "doubleword write");
    expect_error(0, 12'h001, 3'd2, "unaligned read");
    expect_error(0, 12'h006, 3'd2, "unaligned read");
    expect_error(1, 12'h005, 3'd2, "unaligned write");
    expect_error(1, 12'h107, 3'd2, "unaligned write");
    expect_error(0, 12'h00c, 3'd2, "unmapped read");
    expect_error(0, 12'h0fc, 3'd2, "unmapped read");
    expect_error(0, 12'h1c0, 3'd2, "unmapped read");
    expect_error(0, 12'h800, 3'd2, "unmapped read");
    expect_error(0, 12'hffc, 3'd2, "unmapped read");
    expect_error(1, 12'h010, 3'd2, "unmapped write");
    expect_error(1, 12'h1fc, 3'd2, "unmapped write");
    expect_error(1, ID_ADDRESS, 3'd2, "read-only write");
    expect_error(1, STATUS_ADDRESS, 3'd2, "read-only write");
    expect_error(1, IN_CELLS, 3'd2, "read-only write");
    expect_error(1, DROP_CELLS + 12'h014, 3'd2, "read-only write");
    expect_error(1, OUT_CELLS + 12'h03c, 3'd2, "read-only write");
    u_ahb.read(STATUS_ADDRESS, status);
    if (status[1])
      fail($sformatf("STATUS %08h: a refused CONFIG write started a transfer", status));
    expect_register(CONFIG_ADDRESS, previous, "CONFIG after refused writes");
    expect_register(ID_ADDRESS, ID_VALUE, "ID after refused writes");

    // an error followed at once by a good transfer
    u_ahb.set_request(0, 1, 12'h00c, 32'h1234_5678);
    u_ahb.set_request(1, 0, ID_ADDRESS, '0);
    u_ahb.set_request(2, 1, ID_ADDRESS, 32'h0);
    u_ahb.set_request(3, 0, CONFIG_ADDRESS, '0);
    u_ahb.run(4, 0, aborted);
    if (!u_ahb.result_error[0] || !u_ahb.result_shape_ok[0])
      fail("pipelined unmapped write was not answered with a two-cycle ERROR");
    if (u_ahb.result_error[1] || u_ahb.result_data[1] != ID_VALUE)
      fail($sformatf("ID read after an ERROR returns %08h error %0d", u_ahb.result_data[1], u_ahb.result_error[1]));
    if (!u_ahb.result_error[2] || !u_ahb.result_shape_ok[2])
      fail("pipelined ID write was not answered with a two-cycle ERROR");
    if (u_ahb.result_error[3] || u_ahb.result_data[3] != previous)
      fail($sformatf("CONFIG read after an ERROR returns %08h", u_ahb.result_data[3]));

    // IDLE and BUSY transfers, and a transfer that is not selected
    u_ahb.set_request(0, 1, CONFIG_ADDRESS, 32'h0000_0707, 3'd2, 2'b00);
    u_ahb.set_request(1, 1, CONFIG_ADDRESS, 32'h0000_0707, 3'd2, 2'b01);
    u_ahb.set_request(2, 1, CONFIG_ADDRESS, 32'h0000_0707, 3'd2, 2'b10, 0, 0);
    u_ahb.set_request(3, 0, CONFIG_ADDRESS, '0);
    u_ahb.run(4, 0, aborted);
    if (u_ahb.result_data[3] != previous)
      fail($sformatf("CONFIG reads %08h after IDLE, BUSY and unselected writes", u_ahb.result_data[3]));
    u_ahb.read(STATUS_ADDRESS, status);
    if (status[1])
      fail($sformatf("STATUS %08h: an IDLE, BUSY or unselected write started a transfer", status));

    // another slave stretches its data phase while this slave's address waits
    u_ahb.set_request(0, 0, 12'h040, '0, 3'd2, 2'b10, 0, 3);
    u_ahb.set_request(1, 1, CONFIG_ADDRESS, 32'h0000_1104);
    u_ahb.set_request(2, 1, 12'h300, '0, 3'd2, 2'b10, 0, 4);
    u_ahb.set_request(3, 0, ID_ADDRESS, '0);
    u_ahb.set_request(4, 0, CONFIG_ADDRESS, '0);
    u_ahb.run(5, 0, aborted);
    if (u_ahb.result_error[1] || u_ahb.result_error[3] || u_ahb.result_data[3] != ID_VALUE ||
        u_ahb.result_data[4] != 32'h0000_1104)
      fail($sformatf("transfers behind another slave's wait states: ID %08h, CONFIG %08h", u_ahb.result_data[3],
                     u_ahb.result_data[4]));
    wait_config_done(50);

    // counters under traffic: wait states, and values inside the scoreboard's range
    u_source.set_all_traffic(BERNOULLI, 500, 16'hffff);
    wait_cycles(800);
    for (int k = 0; k < 12; k++)
      check_counter_range(k % 3, (7 * k + 2) % 16);

    // a write queued behind a counter read takes effect after it
    u_ahb.set_request(0, 0, OUT_CELLS + 12'h008, '0);
    u_ahb.set_request(1, 1, CONFIG_ADDRESS, 32'h0000_2003);
    u_ahb.set_request(2, 0, CONFIG_ADDRESS, '0);
    u_ahb.run(3, 0, aborted);
    if (u_ahb.result_error[0] || u_ahb.result_waits[0] == 0 || u_ahb.result_error[1] || u_ahb.result_waits[1] != 0 ||
        u_ahb.result_data[2] != 32'h0000_2003)
      fail($sformatf("counter read then CONFIG write: waits %0d/%0d, CONFIG %08h", u_ahb.result_waits[0],
                     u_ahb.result_waits[1], u_ahb.result_data[2]));
    wait_cycles(2000);
    drain(8000);
    check_counters();

    // counter reads back to back with other transfers, traffic stopped
    u_ahb.set_request(0, 0, OUT_CELLS + 12'h008, '0);
    u_ahb.set_request(1, 0, IN_CELLS + 12'h00c, '0);
    u_ahb.set_request(2, 0, CONFIG_ADDRESS, '0);
    u_ahb.set_request(3, 1, CONFIG_ADDRESS, 32'h0000_1808);
    u_ahb.set_request(4, 0, OUT_CELLS + 12'h03c, '0);
    u_ahb.set_request(5, 0, DROP_CELLS + 12'h010, '0);
    u_ahb.set_request(6, 0, 12'h1c4, '0);
    u_ahb.set_request(7, 0, IN_CELLS, '0);
    u_ahb.run(8, 0, aborted);
    if (u_ahb.result_data[0] != 32'(delivered[2]) || u_ahb.result_data[1] != 32'(accepted[3]) ||
        u_ahb.result_data[2] != 32'h0000_2003 || u_ahb.result_data[4] != 32'(delivered[15]) ||
        u_ahb.result_data[5] != 32'(dropped[4]) || u_ahb.result_data[7] != 32'(accepted[0]))
      fail($sformatf("back-to-back reads: OUT2 %0d/%0d IN3 %0d/%0d CONFIG %08h OUT15 %0d/%0d DROP4 %0d IN0 %0d/%0d",
                     u_ahb.result_data[0], delivered[2], u_ahb.result_data[1], accepted[3], u_ahb.result_data[2],
                     u_ahb.result_data[4], delivered[15], u_ahb.result_data[5], u_ahb.result_data[7], accepted[0]));
    for (int k = 0; k < 8; k++)
      if (u_ahb.result_error[k] != (k == 6))
        fail($sformatf("back-to-back transfer %0d answered with error %0d", k, u_ahb.result_error[k]));
    for (int k = 0; k < 8; k++) begin
      bit counter = k == 0 || k == 1 || k == 4 || k == 5 || k == 7;
      if (counter && (u_ahb.result_waits[k] == 0 || u_ahb.result_waits[k] > COUNTER_WAITS))
        fail($sformatf("back-to-back counter read %0d took %0d wait states", k, u_ahb.result_waits[k]));
    end
    wait_config_done(50);

    // counter reads at each hclk edge around a core reset release. The
    // core-in-reset status crosses a synchroniser, so one of these reads is
    // answered at once in the last cycle that shows the reset.
    for (int edges = 0; edges < 6; edges++)
      counter_read_at_core_release((5 * edges + 6) % 16, edges);
    expect_register(CONFIG_ADDRESS, 32'h0000_1808, "CONFIG after core resets");
  endtask

  // ---------------------------------------------------------------------------
  // violations
  // ---------------------------------------------------------------------------

  task automatic wait_full(input int input_port, input int output_port, input int limit);
    int waited = 0;
    while ((u_source.credits(input_port, output_port) != 0) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("VOQ (%0d,%0d) never filled: %0d credits left", input_port, output_port,
                     u_source.credits(input_port, output_port)));
  endtask

  task automatic run_violations();
    int tag = DIRECTED_TAG;
    int expected_drops [16];
    power_up(0);
    for (int i = 0; i < 16; i++)
      expected_drops[i] = 0;
    u_source.set_gaps(0, 1);

    // background traffic away from the outputs under test
    u_source.set_all_traffic(BERNOULLI, 300, 16'b1111_1101_1111_0111);
    u_source.set_traffic(1, OFF, 0, 16'h0);
    u_source.set_traffic(2, OFF, 0, 16'h0);
    u_source.set_traffic(7, OFF, 0, 16'h0);

    // output 3 held by two stalled transfers of input 7, so input 1's VOQ
    // to output 3 cannot move; a fifth cell right behind four must be dropped
    u_sink.hold_low[3] = 1;
    for (int k = 0; k < 2; k++)
      u_source.push(7, 3, 0, 0, tag++, 0, NORMAL, 16);
    wait_cycles(300);
    for (int k = 0; k < 6; k++)
      u_source.push(1, 3, 0, 0, tag++, 0, NORMAL, 16);
    u_source.push_overrun(1, 3, tag++, 0);
    expected_drops[1]++;
    wait_cycles(300);

    // input 2's own head cell is stalled in transfer to output 9; once
    // no credit has come back for a while the VOQ is full
    u_sink.hold_low[9] = 1;
    for (int k = 0; k < 10; k++)
      u_source.push(2, 9, 0, 0, tag++, 0, NORMAL, 16);
    wait_full(2, 9, 3000);
    u_source.push_overrun(2, 9, tag++, 1);
    expected_drops[2]++;
    wait_cycles(400);
    if (u_source.overruns[2].size() != 0)
      fail("the overrun cell of input 2 was never sent");
    u_sink.hold_low[3] = 0;
    u_sink.hold_low[9] = 0;
    wait_cycles(600);

    // framing: short cells and long cells, each followed by good cells
    for (int k = 0; k < 6; k++) begin
      int input_port = (k == 0) ? 1 : (k == 1) ? 2 : (k == 2) ? 7 : (k == 3) ? 1 : (k == 4) ? 2 : 7;
      int output_port = (5 * k + 1) % 16;
      int length = (k == 0) ? 1 : (k == 1) ? 8 : (k == 2) ? 15 : (k == 3) ? 1 : (k == 4) ? 5 : 2;
      u_source.push(input_port, output_port, 0, 0, tag++, 0, k < 3 ? SHORT : LONG, length);
      expected_drops[input_port]++;
      u_source.push(input_port, output_port, 0, 0, tag++, 0, NORMAL, 16);
      u_source.push(input_port, (output_port + 3) % 16, 0, 0, tag++, 0, NORMAL, 16);
      wait_cycles(120);
    end

    // a short cell into a VOQ that then takes four good cells
    u_source.push(7, 12, 0, 0, tag++, 0, SHORT, 11);
    expected_drops[7]++;
    for (int k = 0; k < 4; k++)
      u_source.push(7, 12, 0, 0, tag++, 0, NORMAL, 16);
    wait_cycles(300);

    // one framing error on every VOQ, each followed by a good cell
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) begin
        bit long_cell = (i + j) % 4 == 3;
        u_source.push(i, j, 0, 0, tag++, 0, long_cell ? LONG : SHORT, long_cell ? 1 + (i + j) % 5 : 1 + (3 * i + j) % 15);
        expected_drops[i]++;
        u_source.push(i, j, 0, 0, tag++, 0, NORMAL, 16);
      end
    end
    wait_cycles(600);

    drain(8000);
    for (int i = 0; i < 16; i++)
      if (dropped[i] != expected_drops[i])
        fail($sformatf("bench sent %0d bad cells on input %0d, expected %0d", dropped[i], i, expected_drops[i]));
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // framing_credits
  // ---------------------------------------------------------------------------

  // Runs of one-beat cells return one framing credit per cycle while slot
  // frees of a stalled VOQ of the same input fall inside the run. The
  // upstream must end with all four credits of every VOQ, none lost and none
  // in excess (interface specification 4.2 and 4.3).

  localparam int FRAMING_INPUT  = 5;
  localparam int FRAMING_OUTPUT = 11;
  localparam int FRAMING_CELLS  = 74;
  localparam int FRAMING_DELAY  = 4;
  localparam int SETTLE_CYCLES  = 400;

  // per input: the VOQ whose slot credits are watched, the one-beat cells
  // taken and the cycles of the watched slot credits
  bit framing_watch = 0;
  int framing_slot [16];
  bit framing_header [16];
  int framing_beats [16];
  int framing_first [16];
  int framing_last [16];
  int framing_slot_credits [16][$];

  always @(posedge core_clk) begin
    if (framing_watch && core_rst_n) begin
      for (int i = 0; i < 16; i++) begin
        if (ing_valid[i] && ing_ready[i]) begin
          if (framing_header[i] && ing_last[i]) begin
            if (framing_first[i] < 0)
              framing_first[i] = cycle;
            framing_last[i] = cycle;
            framing_beats[i]++;
          end
          framing_header[i] = ing_last[i];
        end
        if (crd_valid[i] && int'(crd_voq[4 * i +: 4]) == framing_slot[i])
          framing_slot_credits[i].push_back(cycle);
      end
    end
  end

  // Every input is idle at a header when the watch starts.
  task automatic watch_framing();
    for (int i = 0; i < 16; i++) begin
      framing_header[i] = 1;
      framing_beats[i] = 0;
      framing_first[i] = -1;
      framing_last[i] = -1;
      framing_slot_credits[i].delete();
    end
    framing_watch = 1;
  endtask

  function automatic int input_credits(input int input_port);
    int total = 0;
    for (int j = 0; j < 16; j++)
      total += u_source.credits(input_port, j);
    return total;
  endfunction

  // slot credits of the watched VOQ that came back while the run was under way
  function automatic int slot_credits_in_run(input int input_port);
    int count = 0;
    foreach (framing_slot_credits[input_port][k])
      if (framing_slot_credits[input_port][k] >= framing_first[input_port] &&
          framing_slot_credits[input_port][k] <= framing_last[input_port])
        count++;
    return count;
  endfunction

  // Four good cells to the watched VOQ of each chosen input fill it behind a
  // held egress. The head cell can be read whole into the egress buffers
  // while egr_ready is 0, so one slot may come back before the release.
  // egr_ready rises on a fixed cell phase, so the slot frees that follow keep
  // their distance from the release in every use.
  task automatic fill_and_release(input logic [15:0] inputs, inout int tag, output int release_edge);
    int waited = 0;
    for (int i = 0; i < 16; i++) begin
      if (inputs[i]) begin
        u_sink.hold_low[framing_slot[i]] = 1;
        for (int k = 0; k < 4; k++)
          u_source.push(i, framing_slot[i], 0, 0, tag++, 0, NORMAL, 16);
      end
    end
    while (!u_source.idle() && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 2000)
      fail("the good cells were not all sent behind the held egress");
    wait_cycles(100);
    for (int i = 0; i < 16; i++)
      if (inputs[i] && u_source.credits(i, framing_slot[i]) > 1)
        fail($sformatf("VOQ (%0d,%0d) holds %0d credits behind a held egress, expected it full", i, framing_slot[i],
                       u_source.credits(i, framing_slot[i])));
    while (cycle % CELL_CYCLES != 0)
      @(posedge core_clk);
    @(negedge core_clk);
    for (int i = 0; i < 16; i++)
      if (inputs[i])
        u_sink.hold_low[framing_slot[i]] = 0;
    release_edge = cycle;
  endtask

  // Bounded wait until traffic has left and every input holds the credits expected.
  task automatic settle_credits(input int expected [16], input int limit);
    int waited = 0;
    bit settled = 0;
    while (!(u_source.idle() && outstanding == 0) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("traffic did not drain in %0d cycles", limit));
      u_scoreboard.report_outstanding();
    end
    waited = 0;
    while (!settled && waited < SETTLE_CYCLES) begin
      @(posedge core_clk);
      waited++;
      settled = 1;
      for (int i = 0; i < 16; i++)
        if (input_credits(i) != expected[i])
          settled = 0;
    end
    wait_cycles(40);
  endtask

  // Main scenario. Input p sends four good cells to output a while
  // egr_ready[a] is 0. A few cycles after egr_ready[a] rises, input p sends
  // one-beat cells to the fifteen other outputs in turn, one every cycle,
  // across the slot frees of VOQ (p, a). Returns the distances from the
  // release to the slot credits that followed it.
  task automatic framing_across_slot_frees(inout int tag, ref int free_offsets [$]);
    int input_port = FRAMING_INPUT;
    int slot_output = FRAMING_OUTPUT;
    int expected [16];
    int release_edge;
    int start;
    int missing;

    for (int i = 0; i < 16; i++) begin
      framing_slot[i] = -1;
      expected[i] = 64;
    end
    framing_slot[input_port] = slot_output;
    watch_framing();
    fill_and_release(16'(1 << input_port), tag, release_edge);
    start = u_source.cycle + FRAMING_DELAY;
    for (int k = 0; k < FRAMING_CELLS; k++)
      u_source.push(input_port, (slot_output + 1 + k % 15) % 16, 0, 0, tag++, start, SHORT, 1);
    settle_credits(expected, 2000);
    framing_watch = 0;

    free_offsets.delete();
    foreach (framing_slot_credits[input_port][k])
      if (framing_slot_credits[input_port][k] >= release_edge)
        free_offsets.push_back(framing_slot_credits[input_port][k] - release_edge);
    $display("framing_credits: %0d one-beat cells at input %0d in cycles %0d to %0d, egr_ready[%0d] up at %0d",
             framing_beats[input_port], input_port, framing_first[input_port], framing_last[input_port], slot_output,
             release_edge);
    begin
      string cycles = "";
      foreach (framing_slot_credits[input_port][k])
        cycles = {cycles, $sformatf(" %0d", framing_slot_credits[input_port][k])};
      $display("framing_credits: slot credits of VOQ (%0d,%0d) in cycles%s, %0d of them inside the run", input_port,
               slot_output, cycles, slot_credits_in_run(input_port));
    end

    // the scenario itself: an unbroken run across the slot frees
    if (framing_beats[input_port] != FRAMING_CELLS ||
        framing_last[input_port] - framing_first[input_port] != FRAMING_CELLS - 1)
      fail($sformatf("run of %0d one-beat cells at input %0d took %0d beats in %0d cycles, expected one per cycle",
                     FRAMING_CELLS, input_port, framing_beats[input_port],
                     framing_last[input_port] - framing_first[input_port] + 1));
    if (framing_slot_credits[input_port].size() != 4)
      fail($sformatf("VOQ (%0d,%0d) returned %0d slot credits for its four cells", input_port, slot_output,
                     framing_slot_credits[input_port].size()));
    if (slot_credits_in_run(input_port) < 2)
      fail($sformatf("only %0d slot credits of VOQ (%0d,%0d) came back inside the run", slot_credits_in_run(input_port),
                     input_port, slot_output));

    // every credit back: four per VOQ, none beyond
    missing = 64 - input_credits(input_port);
    for (int j = 0; j < 16; j++)
      if (u_source.credits(input_port, j) != 4)
        fail($sformatf("VOQ (%0d,%0d) holds %0d credits after traffic stopped, expected 4", input_port, j,
                       u_source.credits(input_port, j)));
    if (missing != 0)
      fail($sformatf("input %0d holds %0d of its 64 credits after traffic stopped, %0d missing", input_port,
                     64 - missing, missing));
  endtask

  // Variants, all inputs at once: input q runs 9 to 24 one-beat cells to the
  // single VOQ (q, b), placed to end at the last slot free of VOQ (q, c), so
  // that short runs cross one slot free and long runs two.
  task automatic framing_single_voq(inout int tag, input int free_offsets [$], ref int sent [16]);
    int expected [16];
    int cells [16];
    int run_output [16];
    int release_edge;
    int last_free;

    for (int i = 0; i < 16; i++) begin
      framing_slot[i] = (i + 9) % 16;
      run_output[i] = (i + 3) % 16;
      cells[i] = 9 + (7 * i) % 16;
      expected[i] = input_credits(i);
    end
    last_free = free_offsets.size() == 0 ? 2 * CELL_CYCLES : free_offsets[free_offsets.size() - 1];
    watch_framing();
    fill_and_release('1, tag, release_edge);
    for (int i = 0; i < 16; i++) begin
      int start = u_source.cycle + last_free - cells[i];
      if (start < u_source.cycle)
        start = u_source.cycle;
      for (int k = 0; k < cells[i]; k++)
        u_source.push(i, run_output[i], 0, 0, tag++, start, SHORT, 1);
      sent[i] += cells[i];
    end
    settle_credits(expected, 2000);
    framing_watch = 0;

    for (int i = 0; i < 16; i++) begin
      int lost = expected[i] - input_credits(i);
      $display("framing_credits: %0d one-beat cells to VOQ (%0d,%0d) in cycles %0d to %0d, %0d slot credits inside",
               framing_beats[i], i, run_output[i], framing_first[i], framing_last[i], slot_credits_in_run(i));
      if (framing_beats[i] != cells[i])
        fail($sformatf("input %0d took %0d of its %0d one-beat cells", i, framing_beats[i], cells[i]));
      if (framing_slot_credits[i].size() != 4)
        fail($sformatf("VOQ (%0d,%0d) returned %0d slot credits for its four cells", i, framing_slot[i],
                       framing_slot_credits[i].size()));
      if (slot_credits_in_run(i) < 1)
        fail($sformatf("run of %0d one-beat cells to VOQ (%0d,%0d) crossed no slot free of VOQ (%0d,%0d)", cells[i], i,
                       run_output[i], i, framing_slot[i]));
      if (lost != 0)
        fail($sformatf("run of %0d one-beat cells to VOQ (%0d,%0d) across slot frees of VOQ (%0d,%0d): missing %0d, %s",
                       cells[i], i, run_output[i], i, framing_slot[i], lost,
                       $sformatf("VOQ (%0d,%0d) holds %0d credits", i, run_output[i], u_source.credits(i, run_output[i]))));
    end
  endtask

  task automatic run_framing_credits();
    int tag = DIRECTED_TAG;
    int free_offsets [$];
    int sent [16];
    logic [31:0] value;
    power_up(0);
    for (int i = 0; i < 16; i++)
      sent[i] = 0;

    framing_across_slot_frees(tag, free_offsets);
    sent[FRAMING_INPUT] += FRAMING_CELLS;
    framing_single_voq(tag, free_offsets, sent);

    // each one-beat cell counts once as a drop
    for (int i = 0; i < 16; i++) begin
      read_counter(DROP_CELLS + 12'(4 * i), COUNTER_WAITS, value);
      if (value != 32'(sent[i]) || dropped[i] != sent[i])
        fail($sformatf("DROP_CELLS[%0d] reads %0d, scoreboard counts %0d, bench sent %0d one-beat cells", i, value,
                       dropped[i], sent[i]));
    end
    drain(4000);
  endtask

  // ---------------------------------------------------------------------------
  // Test selection
  // ---------------------------------------------------------------------------

  initial begin
    int limit_us = 200;
    void'($value$plusargs("test=%s", test));
    scenarios = '{"uniform", "stale_owner", "bid_overflow", "starvation", "starvation_ring", "grading"};
    case (test)
      "workload", "burst": limit_us = 80;
      default: limit_us = 60;
    endcase
    fork
      begin
        #(limit_us * 1us);
        fail($sformatf("watchdog: no verdict after %0d us", limit_us));
        finish_run();
      end
    join_none

    $display("test %s, core_clk %.3f ns", test, period_ns);
    case (test)
      "workload":        run_workload();
      "burst":           run_burst();
      "latency":         run_latency();
      "model":           run_model();
      "backpressure":    run_backpressure();
      "hotspot":         run_hotspot();
      "core_reset":      run_core_reset();
      "ahb_reset":       run_ahb_reset();
      "ahb":             run_ahb();
      "violations":      run_violations();
      "framing_credits": run_framing_credits();
      default:           fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
