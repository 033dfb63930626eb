`timescale 1ns/1ps

module qrx_tb;
  import qrx_model_pkg::*;

  // clocks and resets
  real period_ns = 0.943;
  real clk_high_ns = 0.471;
  real clk_low_ns = 0.472;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  // crypto engine links
  logic cry_dec_req_valid = 1'b0;
  wire cry_dec_req_ready;
  logic [47:0] cry_dec_req_data = '0;
  wire cry_dec_rsp_valid;
  logic cry_dec_rsp_ready = 1'b0;
  wire [63:0] cry_dec_rsp_data;
  logic cry_cmt_valid = 1'b0;
  wire cry_cmt_ready;
  logic [255:0] cry_cmt_data = '0;

  // transport engine links
  wire trn_vrd_valid;
  logic trn_vrd_ready = 1'b0;
  wire [63:0] trn_vrd_data;
  wire trn_ack_valid;
  logic trn_ack_ready = 1'b0;
  wire [95:0] trn_ack_data;

  // register port
  logic reg_req = 1'b0;
  wire reg_ack;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire [31:0] reg_rdata;

  // test ports
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  wire [16:0] scan_out;

  qrx dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .cry_dec_req_valid(cry_dec_req_valid),
    .cry_dec_req_ready(cry_dec_req_ready),
    .cry_dec_req_data(cry_dec_req_data),
    .cry_dec_rsp_valid(cry_dec_rsp_valid),
    .cry_dec_rsp_ready(cry_dec_rsp_ready),
    .cry_dec_rsp_data(cry_dec_rsp_data),
    .cry_cmt_valid(cry_cmt_valid),
    .cry_cmt_ready(cry_cmt_ready),
    .cry_cmt_data(cry_cmt_data),
    .trn_vrd_valid(trn_vrd_valid),
    .trn_vrd_ready(trn_vrd_ready),
    .trn_vrd_data(trn_vrd_data),
    .trn_ack_valid(trn_ack_valid),
    .trn_ack_ready(trn_ack_ready),
    .trn_ack_data(trn_ack_data),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // core reset sweep, counted in clk edges after rst_n rises
  localparam int PORTS_CLOSED_EDGES = 258;
  localparam int PORTS_OPEN_EDGES = 260;

  // an acknowledge already crossing may still arrive this long after a core reset
  localparam real ACK_GRACE_NS = 40.0;

  string test = "workload";
  bit trace = 1'b0;
  int seed = 1;
  int errors = 0;
  int cycle = 0;
  int reg_cycle = 0;
  qrx_model model;
  bit [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  // random numbers
  function automatic bit [63:0] random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random64() % 64'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s (cycle %0d, %0.3f ns)", message, cycle, $realtime);
    if (errors >= 10) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // clocks
  initial begin
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = $rtoi(period_ns * 500.0 + 0.5);
    clk_high_ns = real'(high_ps) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  // the register clock has its own phase
  initial begin
    #3.217;
    forever begin
      #5.0;
      reg_clk = 1'b1;
      #5.0;
      reg_clk = 1'b0;
    end
  end

  function automatic bit [67:0] frame(int slot, bit [39:0] offset, int length, bit fin);
    return {fin, 16'(length), offset, 10'(slot), 1'b1};
  endfunction

  bit [15:0] next_tag = 16'd0;

  function automatic bit [255:0] packet(int conn, bit [61:0] number, bit eliciting, bit [67:0] frame_a, bit [67:0] frame_b);
    next_tag = next_tag + 16'd1;
    return {24'd0, frame_b, frame_a, 7'd0, eliciting, next_tag, number, 10'(conn)};
  endfunction

  function automatic bit [47:0] decode_request(int conn, bit [61:0] number, int length);
    bit [31:0] truncated;
    truncated = 32'(number) & (length == 3 ? 32'hffff_ffff : ((32'd1 << (8 * (length + 1))) - 32'd1));
    return {4'd0, 2'(length), truncated, 10'(conn)};
  endfunction

  // link drivers, offering at the falling edge
  bit [47:0] decode_queue[$];
  bit [255:0] commit_queue[$];
  bit decode_taken = 1'b0;
  bit commit_taken = 1'b0;
  int decode_offer_percent = 100;
  int commit_offer_percent = 100;

  // output readies: 0 decode response, 1 verdict, 2 event
  int ready_percent[3] = '{100, 100, 100};
  int ready_burst[3] = '{1, 1, 1};
  int ready_hold[3] = '{0, 0, 0};
  bit ready_level[3] = '{1'b0, 1'b0, 1'b0};

  always @(negedge clk) begin
    if (decode_taken) begin
      decode_taken = 1'b0;
      void'(decode_queue.pop_front());
      cry_dec_req_valid = 1'b0;
    end
    if (!cry_dec_req_valid && decode_queue.size() > 0 && chance(decode_offer_percent)) begin
      cry_dec_req_valid = 1'b1;
      cry_dec_req_data = decode_queue[0];
    end

    if (commit_taken) begin
      commit_taken = 1'b0;
      void'(commit_queue.pop_front());
      cry_cmt_valid = 1'b0;
    end
    if (!cry_cmt_valid && commit_queue.size() > 0 && chance(commit_offer_percent)) begin
      cry_cmt_valid = 1'b1;
      cry_cmt_data = commit_queue[0];
    end

    for (int link = 0; link < 3; link++) begin
      if (ready_hold[link] == 0) begin
        ready_level[link] = chance(ready_percent[link]);
        ready_hold[link] = ready_burst[link] > 1 ? random_below(ready_burst[link]) + 1 : 1;
      end
      ready_hold[link]--;
    end
    cry_dec_rsp_ready = ready_level[0];
    trn_vrd_ready = ready_level[1];
    trn_ack_ready = ready_level[2];
  end

  task automatic set_readies(int percent, int burst);
    for (int link = 0; link < 3; link++) begin
      ready_percent[link] = percent;
      ready_burst[link] = burst;
      ready_hold[link] = 0;
    end
  endtask

  task automatic set_ready(int link, int percent, int burst);
    ready_percent[link] = percent;
    ready_burst[link] = burst;
    ready_hold[link] = 0;
  endtask

  // scoreboard
  int commit_count = 0;
  int verdict_seq = 0;
  int verdict_total = 0;
  int event_total = 0;
  int response_total = 0;
  int request_total = 0;

  // one world for each place that an open or unresolved command may have taken among the commits
  class qrx_world;
    qrx_model model;
    bit [63:0] verdicts[$];
    bit [95:0] events[$];
    bit [127:0] event_rx[$];
    bit [127:0] event_ac[$];
    bit [127:0] result_word;
    bit result_known;
    bit pending;
    int split;

    // receive words of the window's commits on the command's connection, for the decode history
    int fix_commit[$];
    bit [127:0] fix_before[$];
    bit [127:0] fix_after[$];

    // numbers accepted since an init or close of fresh_conn in this world
    bit fresh;
    int fresh_conn;
    longint fresh_numbers[$];

    function new(qrx_model state);
      model = state;
      result_word = '0;
      result_known = 1'b0;
      pending = 1'b0;
      split = -1;
      fresh = 1'b0;
      fresh_conn = 0;
    endfunction

    function qrx_world copy();
      qrx_model state;
      qrx_world twin;
      state = new();
      state.rx = model.rx;
      state.ac = model.ac;
      state.st = model.st;
      state.result = model.result;
      twin = new(state);
      twin.verdicts = verdicts;
      twin.events = events;
      twin.event_rx = event_rx;
      twin.event_ac = event_ac;
      twin.result_word = result_word;
      twin.result_known = result_known;
      twin.pending = pending;
      twin.split = split;
      twin.fix_commit = fix_commit;
      twin.fix_before = fix_before;
      twin.fix_after = fix_after;
      twin.fresh = fresh;
      twin.fresh_conn = fresh_conn;
      twin.fresh_numbers = fresh_numbers;
      return twin;
    endfunction
  endclass

  qrx_world worlds[$];
  localparam int WORLD_LIMIT = 256;
  bit touched_conn[int];
  bit touched_slot[int];
  int fix_conn = -1;

  // the command between the reg_clk edge that samples its request and its acknowledge.
  // the core sees a request only two reg_clk periods after that edge, so commits up to then come first.
  localparam real REQUEST_SEEN_NS = 20.0;
  bit window_open = 1'b0;
  bit [3:0] window_opcode = '0;
  int window_index = 0;
  bit [39:0] window_argument = '0;
  int window_kind = 0;
  string window_name = "";
  realtime window_request_time = 0;
  realtime window_times[$];
  int window_queued = 0;
  string queued_before[int];
  int windows_crossed = 0;
  int window_commits_most = 0;
  int worlds_most = 1;
  int settle_reads = 0;

  // connection commands that change the RX word, for the decodes that cross them
  int rx_log_conn[$];
  realtime rx_log_request[$];
  realtime rx_log_ack[$];
  bit [127:0] rx_log_before[$];
  bit [127:0] rx_log_after[$];
  int decode_cross_before = 0;
  int crossed_opcode[16] = '{default: 0};
  int windows_queue_full = 0;
  int response_log_conn[$];
  realtime response_log_time[$];
  int decode_cross_after = 0;
  int decode_cross_either = 0;

  // commit history, indexed by commit number, for decode windows
  bit [9:0] history_conn[$];
  int history_slot_a[$];
  int history_slot_b[$];
  bit [127:0] history_before[$];
  bit [127:0] history_after[$];

  // decodes in flight
  bit [47:0] pending_request[$];
  int pending_low[$];
  int pending_cycle[$];
  realtime pending_time[$];
  bit pending_seen[$];
  bit [63:0] last_response = '0;
  bit measure_decode = 1'b0;
  int decode_latency_worst = 0;
  int decode_latency_last = 0;

  // decode acceptance, judged only while no commit or command can hold an RX macro
  localparam int DECODES_IN_FLIGHT = 4;
  localparam int DECODE_CYCLES = 6;
  localparam int QUIET_CYCLES = 32;
  int busy_cycle = 0;
  int quiet_checks = 0;
  bit watch_burst = 1'b0;
  int burst_cycles[$];

  // packet numbers accepted on each connection since it was initialized
  bit accepted_numbers[0:1023][longint];
  bit check_ack_numbers = 1'b1;

  int result_counts[4] = '{0, 0, 0, 0};
  int status_counts[8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int ack_pairs_checked = 0;

  // throughput window
  int window_first = -1;
  int window_last = -1;
  int window_first_cycle = 0;
  int window_last_cycle = 0;

  // core reset state
  bit checking = 1'b0;
  bit core_window = 1'b0;
  bit ports_open = 1'b0;
  int release_edges = -1;
  int open_cycle = 0;
  int closed_edges = PORTS_CLOSED_EDGES;
  int last_open_edge = 0;
  int decode_open_edge = -1;
  int commit_open_edge = -1;
  int decode_open_cycle = 0;
  int commit_open_cycle = 0;
  int first_commit_cycle = -1;
  int first_request_cycle = -1;
  realtime core_reset_time = 0;
  realtime ports_open_time = 0;
  int core_resets = 0;

  // previous output samples for the hold checks
  bit previous_rsp_valid = 1'b0;
  bit previous_rsp_ready = 1'b0;
  bit [63:0] previous_rsp_data = '0;
  bit previous_vrd_valid = 1'b0;
  bit previous_vrd_ready = 1'b0;
  bit [63:0] previous_vrd_data = '0;
  bit previous_ack_valid = 1'b0;
  bit previous_ack_ready = 1'b0;
  bit [95:0] previous_ack_data = '0;
  bit previous_window_event = 1'b0;
  bit [95:0] last_window_event = '0;

  always @(negedge rst_n) begin
    core_window = 1'b1;
    ports_open = 1'b0;
    release_edges = -1;
    checking = 1'b1;
    core_reset_time = $realtime;
    core_resets++;
    reset_worlds();
    pending_request.delete();
    pending_low.delete();
    pending_cycle.delete();
    pending_time.delete();
    pending_seen.delete();
    verdict_seq = commit_count;
    for (int conn = 0; conn < 1024; conn++)
      accepted_numbers[conn].delete();
    previous_rsp_valid = 1'b0;
    previous_vrd_valid = 1'b0;
    previous_ack_valid = 1'b0;
    previous_window_event = 1'b0;
    host_reset_core();
  end

  always @(posedge rst_n) begin
    release_edges = 0;
    closed_edges = test_mode ? PORTS_CLOSED_EDGES - 2 : PORTS_CLOSED_EDGES;
    decode_open_edge = -1;
    commit_open_edge = -1;
    first_commit_cycle = -1;
    first_request_cycle = -1;
  end

  function automatic void check_ports();
    // scan_out low in functional mode
    if (test_mode === 1'b0 && scan_out !== 17'd0)
      fail($sformatf("scan_out %h with test_mode low", scan_out));

    // each input port opens in the first cycle after the sweep
    if (rst_n && release_edges >= 0) begin
      release_edges++;
      if (cry_dec_req_ready === 1'b1 && decode_open_edge < 0) begin
        decode_open_edge = release_edges;
        decode_open_cycle = cycle;
      end
      if (cry_cmt_ready === 1'b1 && commit_open_edge < 0) begin
        commit_open_edge = release_edges;
        commit_open_cycle = cycle;
      end
      if (decode_open_edge >= 0 && commit_open_edge >= 0) begin
        $display("core ports open %0d and %0d edges after the reset", decode_open_edge, commit_open_edge);
        if (decode_open_edge <= closed_edges || commit_open_edge <= closed_edges)
          fail("core ports open before the reset sweep can have ended");
        if (decode_open_edge != commit_open_edge)
          fail("decode request and commit ports open in different cycles");
        ports_open = 1'b1;
        core_window = 1'b0;
        last_open_edge = commit_open_edge;
        open_cycle = commit_open_cycle;
        ports_open_time = $realtime;
        release_edges = -1;
      end
      else if (release_edges >= closed_edges + PORTS_OPEN_EDGES - PORTS_CLOSED_EDGES) begin
        fail($sformatf("ports still closed %0d edges after the core reset (request ready %b, commit ready %b)",
                       release_edges, cry_dec_req_ready, cry_cmt_ready));
        ports_open = 1'b1;
        core_window = 1'b0;
        open_cycle = cycle;
        ports_open_time = $realtime;
        release_edges = -1;
      end
    end

    if (core_window) begin
      if ((cry_dec_req_ready !== 1'b0 && decode_open_edge < 0) || (cry_cmt_ready !== 1'b0 && commit_open_edge < 0))
        fail($sformatf("input ready during the core reset (request %b, commit %b)", cry_dec_req_ready, cry_cmt_ready));
      if (cry_dec_rsp_valid !== 1'b0 || trn_vrd_valid !== 1'b0 || trn_ack_valid !== 1'b0)
        fail($sformatf("output valid during the core reset (response %b, verdict %b, event %b)",
                       cry_dec_rsp_valid, trn_vrd_valid, trn_ack_valid));
    end

    // a sender holds valid and data until the transfer
    if (previous_rsp_valid && !previous_rsp_ready && (cry_dec_rsp_valid !== 1'b1 || cry_dec_rsp_data !== previous_rsp_data))
      fail($sformatf("decode response withdrawn or changed before its transfer: %h then %b %h",
                     previous_rsp_data, cry_dec_rsp_valid, cry_dec_rsp_data));
    if (previous_vrd_valid && !previous_vrd_ready && (trn_vrd_valid !== 1'b1 || trn_vrd_data !== previous_vrd_data))
      fail($sformatf("verdict withdrawn or changed before its transfer: %h then %b %h",
                     previous_vrd_data, trn_vrd_valid, trn_vrd_data));
    if (previous_ack_valid && !previous_ack_ready && (trn_ack_valid !== 1'b1 || trn_ack_data !== previous_ack_data))
      fail($sformatf("event withdrawn or changed before its transfer: %h then %b %h",
                     previous_ack_data, trn_ack_valid, trn_ack_data));
    if (cry_dec_rsp_valid === 1'bx || trn_vrd_valid === 1'bx || trn_ack_valid === 1'bx)
      fail("unknown valid");
  endfunction

  function automatic void take_response(int commits_before);
    bit [47:0] request;
    bit [63:0] expected;
    bit [9:0] conn;
    bit first;
    bit matched;
    string seen;
    int low;
    int crossed;
    realtime request_time;

    response_total++;
    if (pending_request.size() == 0) begin
      fail($sformatf("decode response %h with no request", cry_dec_rsp_data));
      return;
    end
    last_response = cry_dec_rsp_data;
    request = pending_request.pop_front();
    low = pending_low.pop_front();
    void'(pending_cycle.pop_front());
    request_time = pending_time.pop_front();
    void'(pending_seen.pop_front());
    conn = request[9:0];

    // any receive state between the last commit with its verdict out and the response
    first = 1'b1;
    matched = 1'b0;
    seen = "";
    for (int number = low; number < commits_before; number++) begin
      if (history_conn[number] == conn) begin
        if (first) begin
          expected = qrx_model::decode_word(history_before[number], request);
          matched |= expected == cry_dec_rsp_data;
          seen = {seen, $sformatf(" %h", expected)};
          first = 1'b0;
        end
        expected = qrx_model::decode_word(history_after[number], request);
        matched |= expected == cry_dec_rsp_data;
        seen = {seen, $sformatf(" %h", expected)};
      end
    end

    // a command on the connection is seen or not, unless the response left before its request could be seen
    // or the request came after its acknowledge
    crossed = 0;
    foreach (rx_log_conn[n]) begin
      if (rx_log_conn[n] != int'(conn))
        continue;
      if (rx_log_request[n] < $realtime && rx_log_ack[n] > request_time) begin
        if (crossed == 0) begin
          expected = qrx_model::decode_word(rx_log_before[n], request);
          matched |= expected == cry_dec_rsp_data;
          seen = {seen, $sformatf(" %h", expected)};
        end
        expected = qrx_model::decode_word(rx_log_after[n], request);
        matched |= expected == cry_dec_rsp_data;
        seen = {seen, $sformatf(" %h", expected)};
        crossed++;
      end
      else if (request_time >= rx_log_ack[n] && request_time < rx_log_ack[n] + 200.0)
        decode_cross_after++;
    end
    response_log_conn.push_back(int'(conn));
    response_log_time.push_back($realtime);
    if (response_log_conn.size() > 32) begin
      void'(response_log_conn.pop_front());
      void'(response_log_time.pop_front());
    end
    decode_cross_either += int'(crossed > 0);
    if (crossed > 0 && !first)
      fail($sformatf("decode on connection %0d crossed a commit and a command at once", conn));
    if (first && crossed == 0) begin
      expected = qrx_model::decode_word(model.rx[conn], request);
      matched = expected == cry_dec_rsp_data;
      seen = $sformatf(" %h", expected);
    end
    if (!matched)
      fail($sformatf("decode response for request %h: got %h, expected one of%s", request, cry_dec_rsp_data, seen));
  endfunction

  // a decode is in flight from the transfer of its request to the transfer of its response
  function automatic void check_decode_ready();
    bit quiet;
    if (!rst_n || !reg_rst_n || !ports_open || cry_cmt_valid || most_outstanding() > 0 || host_active || reg_req ||
        reg_ack !== 1'b0)
      busy_cycle = cycle;
    quiet = cycle - busy_cycle > QUIET_CYCLES;
    quiet_checks += int'(quiet);
    if (cry_dec_req_ready === 1'b1 && pending_request.size() >= DECODES_IN_FLIGHT)
      fail($sformatf("decode request ready with %0d decodes in flight", pending_request.size()));
    else if (quiet && cry_dec_req_ready !== 1'b1 && pending_request.size() < DECODES_IN_FLIGHT)
      fail($sformatf("decode request ready low with %0d decodes in flight and the RX macros free",
                     pending_request.size()));
  endfunction

  // decode bounds under commit load, with the response link ready
  localparam int DECODE_RESPONSE_BOUND = 12;
  localparam int DECODE_READY_LOW_BOUND = 5;
  bit watch_bounds = 1'b0;
  int bound_cycles = 0;
  int bound_response_worst = 0;
  int bound_low_run = 0;
  int bound_low_worst = 0;
  int bound_late_cycle = -1;

  function automatic void check_decode_bounds();
    bound_cycles++;
    if (cry_dec_rsp_ready !== 1'b1)
      fail("decode response link not ready while the decode bounds are judged");
    if (cry_dec_req_ready !== 1'b1) begin
      bound_low_run++;
      if (bound_low_run > bound_low_worst)
        bound_low_worst = bound_low_run;
      if (bound_low_run == DECODE_READY_LOW_BOUND + 1)
        fail($sformatf("decode request ready low for more than %0d cycles under commit load (%0d decodes in flight)",
                       DECODE_READY_LOW_BOUND, pending_request.size()));
    end
    else
      bound_low_run = 0;
    if (pending_request.size() > 0 && !pending_seen[0] && cycle - pending_cycle[0] >= DECODE_RESPONSE_BOUND &&
        bound_late_cycle != pending_cycle[0]) begin
      bound_late_cycle = pending_cycle[0];
      fail($sformatf("decode response not valid %0d cycles after its request under commit load (request %h)",
                     DECODE_RESPONSE_BOUND, pending_request[0]));
    end
  endfunction

  function automatic void take_request(int verdicts_before);
    request_total++;
    if (watch_burst)
      burst_cycles.push_back(cycle);
    if (first_request_cycle < 0)
      first_request_cycle = cycle;
    pending_request.push_back(cry_dec_req_data);
    pending_low.push_back(verdicts_before);
    pending_cycle.push_back(cycle);
    pending_time.push_back($realtime);
    pending_seen.push_back(1'b0);
    decode_taken = 1'b1;
  endfunction

  function automatic void take_commit();
    bit [9:0] conn;
    bit [255:0] data;
    bit accepted;
    int count;
    qrx_world twin;

    data = cry_cmt_data;
    conn = data[9:0];
    if (first_commit_cycle < 0)
      first_commit_cycle = cycle;

    // a world that still waits for the open command splits at each commit on its context
    if (window_open && $realtime > window_request_time && on_context(data)) begin
      count = worlds.size();
      for (int w = 0; w < count; w++) begin
        if (worlds[w].pending) begin
          twin = worlds[w].copy();
          world_command(twin, window_opcode, window_index, window_argument);
          twin.pending = 1'b0;
          twin.split = window_times.size();
          worlds.push_back(twin);
        end
      end
      window_times.push_back($realtime);
      if (worlds.size() > worlds_most)
        worlds_most = worlds.size();
    end
    if (window_open || worlds.size() > 1)
      touch(data);

    history_conn.push_back(conn);
    history_slot_a.push_back(data[96] ? int'(data[106:97]) : -1);
    history_slot_b.push_back(data[164] ? int'(data[174:165]) : -1);
    history_before.push_back(model.rx[conn]);
    accepted = 1'b0;
    foreach (worlds[w]) begin
      world_commit(worlds[w], data, commit_count);
      accepted |= worlds[w].model.verdict[27:26] == ACCEPTED;
    end
    history_after.push_back(model.rx[conn]);
    if (trace)
      $display("%0d commit %h verdict %h (%0d worlds)", cycle, data, model.verdict, worlds.size());
    commit_count++;
    commit_taken = 1'b1;
    result_counts[model.verdict[27:26]]++;
    status_counts[model.verdict[31:28]]++;
    status_counts[model.verdict[35:32]]++;
    if (accepted)
      accepted_numbers[conn][longint'(data[71:10])] = 1'b1;
    if (model.event_count == 2 && check_ack_numbers)
      check_acknowledged(conn, model.rx[conn], model.ac[conn]);
    if (worlds.size() > 16)
      merge_worlds();
    if (worlds.size() > WORLD_LIMIT)
      fail($sformatf("%0d outcomes of %s held open", worlds.size(), window_name));
  endfunction

  function automatic void world_commit(qrx_world world, bit [255:0] data, int number);
    bit [9:0] conn;
    bit [127:0] old_rx;
    conn = data[9:0];
    old_rx = world.model.rx[conn];
    world.model.commit(data);
    world.verdicts.push_back(world.model.verdict);
    if (world.model.event_count == 2) begin
      world.events.push_back(world.model.window_event);
      world.events.push_back(world.model.range_event);
      world.event_rx.push_back(world.model.rx[conn]);
      world.event_ac.push_back(world.model.ac[conn]);
    end
    if (world.fresh && int'(conn) == world.fresh_conn && world.model.verdict[27:26] == ACCEPTED)
      world.fresh_numbers.push_back(longint'(data[71:10]));
    if (int'(conn) == fix_conn) begin
      world.fix_commit.push_back(number);
      world.fix_before.push_back(old_rx);
      world.fix_after.push_back(world.model.rx[conn]);
    end
  endfunction

  function automatic void world_command(qrx_world world, bit [3:0] opcode, int index, bit [39:0] argument);
    bit cleared;
    cleared = opcode == CONN_CLOSE || (opcode == CONN_INIT && !world.model.rx[index][127]);
    world.model.command(opcode, 10'(index), argument);
    if (opcode == READ_RX || opcode == READ_AC || opcode == READ_ST) begin
      world.result_word = world.model.result;
      world.result_known = 1'b1;
    end
    if (cleared) begin
      world.fresh = 1'b1;
      world.fresh_conn = index;
      world.fresh_numbers.delete();
    end
  endfunction

  function automatic int least_outstanding();
    int least;
    least = worlds[0].verdicts.size() + worlds[0].events.size();
    foreach (worlds[w])
      if (worlds[w].verdicts.size() + worlds[w].events.size() < least)
        least = worlds[w].verdicts.size() + worlds[w].events.size();
    return least;
  endfunction

  function automatic int most_outstanding();
    int most;
    most = 0;
    foreach (worlds[w])
      if (worlds[w].verdicts.size() + worlds[w].events.size() > most)
        most = worlds[w].verdicts.size() + worlds[w].events.size();
    return most;
  endfunction

  // the worlds left are those that the outputs allow
  function automatic void keep_worlds(qrx_world kept[$]);
    qrx_world world;
    worlds = kept;
    model = worlds[0].model;
    if (worlds.size() > 1 || window_open)
      return;

    // one outcome left, so the history and the accepted numbers follow it
    world = worlds[0];
    foreach (world.fix_commit[n]) begin
      history_before[world.fix_commit[n]] = world.fix_before[n];
      history_after[world.fix_commit[n]] = world.fix_after[n];
    end
    if (world.fresh) begin
      accepted_numbers[world.fresh_conn].delete();
      foreach (world.fresh_numbers[n])
        accepted_numbers[world.fresh_conn][world.fresh_numbers[n]] = 1'b1;
    end
    world.fix_commit.delete();
    world.fix_before.delete();
    world.fix_after.delete();
    world.fresh = 1'b0;
    world.fresh_numbers.delete();
    world.split = -1;
    touched_conn.delete();
    touched_slot.delete();
    fix_conn = -1;
  endfunction

  function automatic void touch(bit [255:0] data);
    touched_conn[int'(data[9:0])] = 1'b1;
    if (data[96])
      touched_slot[int'(data[106:97])] = 1'b1;
    if (data[164])
      touched_slot[int'(data[174:165])] = 1'b1;
  endfunction

  // worlds only differ in what was touched since they split
  function automatic bit same_world(qrx_world a, qrx_world b);
    if (a.verdicts.size() != b.verdicts.size() || a.events.size() != b.events.size() || a.result_known != b.result_known)
      return 1'b0;
    if (a.result_known && a.result_word != b.result_word)
      return 1'b0;
    foreach (a.verdicts[n])
      if (a.verdicts[n] != b.verdicts[n])
        return 1'b0;
    foreach (a.events[n])
      if (a.events[n] != b.events[n])
        return 1'b0;
    foreach (touched_conn[i])
      if (a.model.rx[i] != b.model.rx[i] || a.model.ac[i] != b.model.ac[i])
        return 1'b0;
    foreach (touched_slot[i])
      if (a.model.st[i] != b.model.st[i])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void merge_worlds();
    qrx_world kept[$];
    bit twin;
    foreach (worlds[w]) begin
      twin = 1'b0;
      foreach (kept[k])
        twin |= same_world(worlds[w], kept[k]);
      if (!twin)
        kept.push_back(worlds[w]);
    end
    if (kept.size() < worlds.size())
      keep_worlds(kept);
  endfunction

  // a core reset leaves one state, cleared
  function automatic void reset_worlds();
    qrx_world kept[$];
    kept.push_back(worlds[0]);
    window_open = 1'b0;
    keep_worlds(kept);
    model.clear();
    worlds[0].verdicts.delete();
    worlds[0].events.delete();
    worlds[0].event_rx.delete();
    worlds[0].event_ac.delete();
    worlds[0].result_known = 1'b0;
    worlds[0].pending = 1'b0;
    queued_before.delete();
    rx_log_conn.delete();
    rx_log_request.delete();
    rx_log_ack.delete();
    rx_log_before.delete();
    rx_log_after.delete();
  endfunction

  // directed packets by tag, named in the message when their verdict differs
  string packet_label[int];
  bit [63:0] label_verdict[int];
  bit [9:0] label_outcome[int];
  int directed_tags[$];
  bit [63:0] last_verdict = '0;

  function automatic void take_verdict();
    bit [63:0] expected;
    qrx_world kept[$];
    string seen;
    int number;
    int tag;
    verdict_total++;
    if (verdict_total == window_first)
      window_first_cycle = cycle;
    if (verdict_total == window_last)
      window_last_cycle = cycle;
    number = verdict_seq;
    verdict_seq++;
    if (trace)
      $display("%0d verdict %h", cycle, trn_vrd_data);
    seen = "";
    tag = -1;
    foreach (worlds[w]) begin
      if (worlds[w].verdicts.size() == 0)
        continue;
      expected = worlds[w].verdicts.pop_front();
      seen = {seen, $sformatf(" %h", expected)};
      tag = int'(expected[15:0]);
      if (trn_vrd_data === expected)
        kept.push_back(worlds[w]);
    end
    if (seen == "")
      fail($sformatf("verdict %h with no commit", trn_vrd_data));
    else if (kept.size() == 0) begin
      if (queued_before.exists(number))
        fail($sformatf("verdict of a commit queued before %s on its context: got %h, expected%s", queued_before[number],
                       trn_vrd_data, seen));
      else if (packet_label.exists(tag))
        fail($sformatf("verdict of %s: got %h, expected%s", packet_label[tag], trn_vrd_data, seen));
      else
        fail($sformatf("verdict: got %h, expected%s", trn_vrd_data, seen));
    end
    else if (kept.size() < worlds.size())
      keep_worlds(kept);
    if (queued_before.exists(number))
      queued_before.delete(number);
    if (packet_label.exists(tag))
      label_verdict[tag] = trn_vrd_data;
    last_verdict = trn_vrd_data;
  endfunction

  // rebuild the ACK state from the pair and hold it against the model and the packets accepted
  function automatic void check_pair(bit [95:0] window, bit [95:0] ranges, bit [127:0] rx_word, bit [127:0] ac_word);
    longint event_top[$];
    longint event_bottom[$];
    longint model_top[$];
    longint model_bottom[$];
    bit [9:0] conn;
    bit [63:0] bitmap;

    conn = window[9:0];
    bitmap = {ranges[49:10], window[94:72], 1'b1};
    ack_runs(window[71:10], bitmap, ranges[93:50], event_top, event_bottom);
    ack_runs(rx_word[61:0], rx_word[125:62], ac_word[123:80], model_top, model_bottom);
    if (event_top != model_top || event_bottom != model_bottom)
      fail($sformatf("ACK state of connection %0d rebuilt from the events differs from the model", conn));
    ack_pairs_checked++;
  endfunction

  // a range never covers a number that was not received
  function automatic void check_acknowledged(bit [9:0] conn, bit [127:0] rx_word, bit [127:0] ac_word);
    longint run_top[$];
    longint run_bottom[$];
    ack_runs(rx_word[61:0], rx_word[125:62], ac_word[123:80], run_top, run_bottom);
    foreach (run_top[r]) begin
      for (longint number = run_bottom[r]; number <= run_top[r]; number++) begin
        if (!accepted_numbers[conn].exists(number)) begin
          fail($sformatf("connection %0d acknowledges packet %0d, which was never accepted", conn, number));
          return;
        end
      end
    end
  endfunction

  function automatic void take_event();
    bit [95:0] expected;
    bit [127:0] rx_word;
    bit [127:0] ac_word;
    bit [127:0] pair_rx;
    bit [127:0] pair_ac;
    qrx_world kept[$];
    string seen;
    event_total++;
    seen = "";
    foreach (worlds[w]) begin
      if (worlds[w].events.size() == 0)
        continue;
      expected = worlds[w].events.pop_front();
      seen = {seen, $sformatf(" %h", expected)};
      if (expected[95]) begin
        rx_word = worlds[w].event_rx.pop_front();
        ac_word = worlds[w].event_ac.pop_front();
      end
      if (trn_ack_data === expected) begin
        if (kept.size() == 0) begin
          pair_rx = rx_word;
          pair_ac = ac_word;
        end
        kept.push_back(worlds[w]);
      end
    end
    if (seen == "") begin
      fail($sformatf("event %h with no commit", trn_ack_data));
      return;
    end
    if (kept.size() == 0) begin
      fail($sformatf("event: got %h, expected%s", trn_ack_data, seen));
      previous_window_event = 1'b0;
      return;
    end
    if (kept.size() < worlds.size())
      keep_worlds(kept);
    if (!trn_ack_data[95]) begin
      previous_window_event = 1'b1;
      last_window_event = trn_ack_data;
    end
    else begin
      if (previous_window_event)
        check_pair(last_window_event, trn_ack_data, pair_rx, pair_ac);
      previous_window_event = 1'b0;
    end
  endfunction

  always @(posedge clk) begin
    int commits_before;
    int verdicts_before;
    cycle++;
    commits_before = commit_count;
    verdicts_before = verdict_seq;
    if (checking)
      check_ports();

    if (cry_dec_rsp_valid === 1'b1 && pending_request.size() > 0 && !pending_seen[0]) begin
      pending_seen[0] = 1'b1;
      decode_latency_last = cycle - pending_cycle[0];
      if (measure_decode && decode_latency_last > decode_latency_worst)
        decode_latency_worst = decode_latency_last;
      if (watch_bounds && decode_latency_last > bound_response_worst)
        bound_response_worst = decode_latency_last;
    end

    if (checking)
      check_decode_ready();
    if (watch_bounds)
      check_decode_bounds();

    if (cry_dec_rsp_valid === 1'b1 && cry_dec_rsp_ready)
      take_response(commits_before);
    if (cry_dec_req_valid && cry_dec_req_ready === 1'b1)
      take_request(verdicts_before);
    if (cry_cmt_valid && cry_cmt_ready === 1'b1)
      take_commit();
    if (trn_vrd_valid === 1'b1 && trn_vrd_ready)
      take_verdict();
    if (trn_ack_valid === 1'b1 && trn_ack_ready)
      take_event();

    previous_rsp_valid = cry_dec_rsp_valid === 1'b1;
    previous_rsp_ready = cry_dec_rsp_ready;
    previous_rsp_data = cry_dec_rsp_data;
    previous_vrd_valid = trn_vrd_valid === 1'b1;
    previous_vrd_ready = trn_vrd_ready;
    previous_vrd_data = trn_vrd_data;
    previous_ack_valid = trn_ack_valid === 1'b1;
    previous_ack_ready = trn_ack_ready;
    previous_ack_data = trn_ack_data;
  end

  // register port
  bit [31:0] arguments[4] = '{0, 0, 0, 0};
  bit argument_known[4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  bit arguments_cleared = 1'b0;
  bit results_cleared = 1'b0;

  // status expectations
  bit status_core_reset = 1'b1;
  realtime status_change_time = 0;
  realtime reg_reset_time = 0;

  // the access in progress
  bit host_active = 1'b0;
  bit host_abort = 1'b0;
  bit host_write = 1'b0;
  bit [15:0] host_address = '0;
  bit host_acknowledged = 1'b0;
  bit host_core_reset = 1'b0;
  bit host_window_taken = 1'b0;
  realtime host_raise_time = 0;
  realtime host_ack_time = 0;
  int reg_low_edges = 0;
  bit previous_reg_req = 1'b0;
  bit previous_reg_ack = 1'b0;
  bit [31:0] previous_reg_rdata = '0;

  function automatic bit core_address(bit [15:0] address);
    return address[15:2] != 14'd0 && address[15:2] != 14'd1;
  endfunction

  function automatic void host_reset_core();
    status_core_reset = 1'b1;
    status_change_time = $realtime;
    if (arguments_cleared) begin
      for (int n = 0; n < 4; n++)
        arguments[n] = 0;
    end
    else begin
      for (int n = 0; n < 4; n++)
        argument_known[n] = 1'b0;
    end
    worlds[0].result_known = 1'b0;
    if (host_active)
      host_core_reset = 1'b1;
  endfunction

  always @(negedge reg_rst_n) begin
    reg_req = 1'b0;
    host_abort = 1'b1;
    if (window_open)
      abort_window();
    reg_reset_time = $realtime;
    status_core_reset = 1'b1;
    status_change_time = $realtime;
  end

  always @(posedge reg_clk) begin
    reg_cycle++;
    if (!reg_rst_n) begin
      if (reg_low_edges >= 1 && reg_ack !== 1'b0)
        fail("reg_ack high during the register-port reset");
      reg_low_edges++;
    end
    else begin
      reg_low_edges = 0;
      if (reg_req && host_active && host_write && !host_abort && !host_window_taken && host_address[15:2] == 14'h8) begin
        host_window_taken = 1'b1;
        open_window();
      end
      if (checking && reg_ack === 1'b1 && !previous_reg_ack) begin
        if (!previous_reg_req || !host_active)
          fail("reg_ack rose with no request");
        else if (host_acknowledged)
          fail("reg_ack rose twice for one request");
        else if (core_address(host_address) && core_window && $realtime > core_reset_time + ACK_GRACE_NS)
          fail($sformatf("core command at %h acknowledged inside the core reset", host_address));
        host_acknowledged = 1'b1;
        host_ack_time = $realtime;
      end
      if (checking && reg_ack === 1'b0 && previous_reg_ack && previous_reg_req && $realtime > reg_reset_time + 30.0)
        fail("reg_ack fell while reg_req was high");
      if (checking && reg_ack === 1'b1 && previous_reg_ack && !host_write && reg_rdata !== previous_reg_rdata)
        fail($sformatf("reg_rdata changed while reg_ack was high: %h then %h", previous_reg_rdata, reg_rdata));
      if (reg_ack === 1'bx)
        fail("reg_ack unknown");
    end
    previous_reg_req = reg_req;
    previous_reg_ack = reg_ack === 1'b1;
    previous_reg_rdata = reg_rdata;
  end

  // acknowledge of the open command
  always @(posedge reg_ack) begin
    if (window_open && host_active && !host_abort)
      close_window();
  end

  function automatic int command_kind(bit [3:0] opcode);
    case (opcode)
      CONN_INIT, CONN_GRANT, CONN_CLOSE, READ_RX, READ_AC: return 1;
      STREAM_OPEN, STREAM_GRANT, STREAM_CLOSE, READ_ST: return 2;
      default: return 0;
    endcase
  endfunction

  function automatic bit on_context(bit [255:0] data);
    if (window_kind == 1)
      return int'(data[9:0]) == window_index;
    if (window_kind == 2)
      return (data[96] && int'(data[106:97]) == window_index) || (data[164] && int'(data[174:165]) == window_index);
    return 1'b0;
  endfunction

  function automatic bit history_on_context(int number);
    if (window_kind == 1)
      return int'(history_conn[number]) == window_index;
    if (window_kind == 2)
      return history_slot_a[number] == window_index || history_slot_b[number] == window_index;
    return 1'b0;
  endfunction

  // called at the reg_clk edge that samples the request
  function automatic void open_window();
    window_opcode = reg_wdata[3:0];
    window_index = int'(reg_wdata[25:16]);
    window_argument = {arguments[1][7:0], arguments[0]};
    window_kind = command_kind(window_opcode);
    window_name = $sformatf("command %0d on %0d", window_opcode, window_index);
    window_open = 1'b1;
    window_request_time = $realtime + REQUEST_SEEN_NS;
    window_times.delete();
    foreach (worlds[w]) begin
      worlds[w].pending = 1'b1;
      worlds[w].split = -1;
    end
    if (window_kind == 1)
      touched_conn[window_index] = 1'b1;
    if (window_kind == 2)
      touched_slot[window_index] = 1'b1;
    if (window_opcode == CONN_INIT || window_opcode == CONN_CLOSE) begin
      fix_conn = window_index;
      rx_log_conn.push_back(window_index);
      rx_log_request.push_back($realtime);
      rx_log_ack.push_back(1.0e18);
      rx_log_before.push_back(model.rx[window_index]);
      if (window_opcode == CONN_CLOSE)
        rx_log_after.push_back(128'd0);
      else
        rx_log_after.push_back(model.rx[window_index][127] ? model.rx[window_index] : {1'b1, 127'd0});
      if (rx_log_conn.size() > 64) begin
        void'(rx_log_conn.pop_front());
        void'(rx_log_request.pop_front());
        void'(rx_log_ack.pop_front());
        void'(rx_log_before.pop_front());
        void'(rx_log_after.pop_front());
      end
    end
    window_queued = 0;
    for (int number = verdict_seq; number < commit_count; number++) begin
      if (history_on_context(number)) begin
        queued_before[number] = window_name;
        window_queued++;
      end
    end
    if (window_queued > 0 && cry_cmt_valid && cry_cmt_ready !== 1'b1)
      windows_queue_full++;

    // decodes on the connection that left up to here read it as it was
    foreach (response_log_conn[n])
      if (window_kind == 1 && response_log_conn[n] == window_index && response_log_time[n] > $realtime - 200.0)
        decode_cross_before++;
    if (trace)
      $display("%0.3f ns %s requested, %0d commits without verdict", $realtime, window_name, commit_count - verdict_seq);
  endfunction

  // the command has completed, so every later commit comes after it
  function automatic void close_window();
    qrx_world kept[$];
    int before_ack;
    before_ack = 0;
    foreach (window_times[n])
      if (window_times[n] < $realtime)
        before_ack++;
    foreach (worlds[w]) begin
      if (worlds[w].pending) begin
        world_command(worlds[w], window_opcode, window_index, window_argument);
        worlds[w].pending = 1'b0;
        worlds[w].split = window_times.size();
      end
      if (worlds[w].split <= before_ack)
        kept.push_back(worlds[w]);
    end
    if (rx_log_conn.size() > 0 && rx_log_ack[$] > 1.0e17)
      rx_log_ack[$] = $realtime;
    if (window_times.size() > 0 || window_queued > 0) begin
      windows_crossed++;
      crossed_opcode[window_opcode]++;
    end
    if (window_times.size() > window_commits_most)
      window_commits_most = window_times.size();
    if (worlds.size() > worlds_most)
      worlds_most = worlds.size();
    if (trace)
      $display("%0.3f ns %s acknowledged, %0d commits on its context in between, %0d outcomes", $realtime, window_name,
               window_times.size(), worlds.size());
    window_open = 1'b0;
    keep_worlds(kept);
    merge_worlds();
  endfunction

  // a command cut off by the register-port reset may or may not have been carried out
  function automatic void abort_window();
    foreach (worlds[w])
      worlds[w].pending = 1'b0;
    if (rx_log_conn.size() > 0 && rx_log_ack[$] > 1.0e17)
      rx_log_ack[$] = $realtime;
    window_open = 1'b0;
    keep_worlds(worlds);
  endfunction

  // one four-phase access; done is 0 when a register-port reset cut it off
  task automatic register_access(bit write, bit [15:0] address, bit [31:0] data, output bit [31:0] read_data,
                                 output bit done);
    int waited;
    done = 1'b0;
    read_data = '0;
    while (!reg_rst_n || reg_ack === 1'b1)
      @(negedge reg_clk);
    host_abort = 1'b0;
    host_acknowledged = 1'b0;
    host_window_taken = 1'b0;
    host_core_reset = 1'b0;
    host_active = 1'b1;
    host_write = write;
    host_address = address;
    reg_addr = address;
    reg_we = write;
    reg_wdata = data;
    reg_req = 1'b1;
    host_raise_time = $realtime;

    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (host_abort)
        break;
      if (reg_ack === 1'b1) begin
        read_data = reg_rdata;
        done = 1'b1;
        if (trace)
          $display("%0.1f ns %s of %h raised at %0.1f ns acknowledged with %h", $realtime, write ? "write" : "read", address,
                   host_raise_time, reg_rdata);
        break;
      end
      waited++;
      if (waited == 3000) begin
        fail($sformatf("no reg_ack for %s of %h", write ? "write" : "read", address));
        break;
      end
    end

    // the port copied the request when it first saw it
    reg_req = 1'b0;
    reg_addr = 16'(random64());
    reg_wdata = 32'(random64());
    reg_we = random64() % 2 == 0;
    waited = 0;
    while (done && !host_abort && reg_ack === 1'b1) begin
      @(negedge reg_clk);
      waited++;
      if (waited == 20) begin
        fail($sformatf("reg_ack still high %0d cycles after reg_req fell", waited));
        break;
      end
    end
    host_active = 1'b0;
  endtask

  // value that a read may return, with the status bits allowed to lag their causes
  function automatic bit read_matches(bit [15:0] address, bit [31:0] value, output string expected);
    bit [13:0] word;
    bit ready_now;
    bit ready_settled;
    bit status_settled;
    int index;
    word = address[15:2];
    expected = "";
    case (word)
      14'h0: begin
        expected = $sformatf("%h", ID_VALUE);
        return value == ID_VALUE;
      end
      14'h1: begin
        ready_now = !core_window;
        ready_settled = host_raise_time > (core_window ? core_reset_time : ports_open_time) + ACK_GRACE_NS;
        status_settled = host_raise_time > status_change_time + ACK_GRACE_NS && !core_window &&
                         host_raise_time > ports_open_time + ACK_GRACE_NS;
        expected = $sformatf("ready %b, core_reset %b", ready_now, status_core_reset);
        if (value[31:2] != 0)
          return 1'b0;
        if (ready_settled && value[0] != ready_now)
          return 1'b0;
        if (status_settled && value[1] != status_core_reset)
          return 1'b0;
        return 1'b1;
      end
      14'h4, 14'h5, 14'h6, 14'h7: begin
        index = int'(word - 14'h4);
        if (!argument_known[index]) begin
          expected = "any";
          return 1'b1;
        end
        expected = $sformatf("%h", arguments[index]);
        return value == arguments[index];
      end
      14'hc, 14'hd, 14'he, 14'hf: begin
        index = int'(word - 14'hc);
        return result_matches(index, value, expected);
      end
      default: begin
        expected = "0";
        return value == 0;
      end
    endcase
  endfunction

  // each world keeps the result words of its own outcome
  function automatic bit result_matches(int index, bit [31:0] value, output string expected);
    qrx_world kept[$];
    expected = "";
    foreach (worlds[w]) begin
      if (!worlds[w].result_known) begin
        expected = {expected, " any"};
        kept.push_back(worlds[w]);
      end
      else begin
        expected = {expected, $sformatf(" %h", worlds[w].result_word[32 * index +: 32])};
        if (value == worlds[w].result_word[32 * index +: 32])
          kept.push_back(worlds[w]);
      end
    end
    if (kept.size() == 0)
      return 1'b0;
    if (kept.size() < worlds.size())
      keep_worlds(kept);
    return 1'b1;
  endfunction

  // a command known to have run with no commit crossing it
  function automatic void apply_command(bit [3:0] opcode, int index, bit [39:0] argument);
    if (trace)
      $display("%0d command %0d on %0d argument %h applied", cycle, opcode, index, argument);
    foreach (worlds[w])
      world_command(worlds[w], opcode, index, argument);
    keep_worlds(worlds);
  endfunction

  // what an acknowledged access means to the model and the register expectations
  function automatic bit finish_access(bit write, bit [15:0] address, bit [31:0] data, bit [31:0] value, bit check);
    bit [13:0] word;
    string expected;
    word = address[15:2];
    if (!write) begin
      if (check && !read_matches(address, value, expected))
        fail($sformatf("read of %h: got %h, expected %s", address, value, expected));
      return 1'b1;
    end
    if (word >= 14'h4 && word <= 14'h7 && !host_core_reset) begin
      arguments[word - 14'h4] = data;
      argument_known[word - 14'h4] = 1'b1;
    end
    if (word == 14'h1 && data[1]) begin
      if (!core_window && host_raise_time > status_change_time + ACK_GRACE_NS &&
          host_raise_time > ports_open_time + ACK_GRACE_NS)
        status_core_reset = 1'b0;
      status_change_time = $realtime;
    end
    if (word == 14'h8) begin
      // a command that a core reset overtook may or may not have run
      if (host_core_reset)
        return 1'b0;
      if (window_open || !host_window_taken)
        fail($sformatf("command %h acknowledged outside its window", data));
    end
    return 1'b1;
  endfunction

  // host jobs are lists of accesses that the host process carries out one at a time
  bit job_write[$];
  bit [15:0] job_address[$];
  bit [31:0] job_data[$];
  bit job_check[$];
  bit job_lock = 1'b0;
  bit job_running = 1'b0;
  bit job_done = 1'b0;
  bit [31:0] job_value = '0;

  initial begin
    bit write;
    bit [15:0] address;
    bit [31:0] data;
    bit [31:0] value;
    bit check;
    bit done;
    forever begin
      @(negedge reg_clk);
      if (job_running) begin
        job_done = 1'b1;
        while (job_address.size() > 0) begin
          write = job_write.pop_front();
          address = job_address.pop_front();
          data = job_data.pop_front();
          check = job_check.pop_front();
          register_access(write, address, data, value, done);
          if (done)
            done = finish_access(write, address, data, value, check);
          if (!write)
            job_value = value;
          if (!done) begin
            job_done = 1'b0;
            break;
          end
        end
        job_write.delete();
        job_address.delete();
        job_data.delete();
        job_check.delete();
        job_running = 1'b0;
      end
    end
  end

  task automatic acquire_host();
    while (job_lock)
      @(negedge clk);
    job_lock = 1'b1;
  endtask

  task automatic run_job(output bit done, output bit [31:0] value);
    job_running = 1'b1;
    while (job_running)
      @(negedge clk);
    done = job_done;
    value = job_value;
    job_lock = 1'b0;
  endtask

  function automatic void add_access(bit write, bit [15:0] address, bit [31:0] data, bit check);
    job_write.push_back(write);
    job_address.push_back(address);
    job_data.push_back(data);
    job_check.push_back(check);
  endfunction

  function automatic void add_command(bit [3:0] opcode, int index, bit [39:0] argument);
    if (!argument_known[0] || arguments[0] != argument[31:0])
      add_access(1'b1, ADDR_ARG0, argument[31:0], 1'b1);
    if (!argument_known[1] || arguments[1][7:0] != argument[39:32])
      add_access(1'b1, ADDR_ARG0 + 16'd4, {24'(random64()), argument[39:32]}, 1'b1);
    add_access(1'b1, ADDR_COMMAND, {6'd0, 10'(index), 12'd0, opcode}, 1'b1);
  endfunction

  task automatic reg_read(bit [15:0] address, output bit [31:0] value);
    bit done;
    acquire_host();
    add_access(1'b0, address, '0, 1'b1);
    run_job(done, value);
  endtask

  // a read whose value the caller judges
  task automatic reg_read_raw(bit [15:0] address, output bit [31:0] value, output bit done);
    acquire_host();
    add_access(1'b0, address, '0, 1'b0);
    run_job(done, value);
  endtask

  task automatic reg_write(bit [15:0] address, bit [31:0] value);
    bit done;
    bit [31:0] ignored;
    acquire_host();
    add_access(1'b1, address, value, 1'b1);
    run_job(done, ignored);
  endtask

  // a command, applied to the model when acknowledged; done is 0 when its effect is unknown
  task automatic host_command(bit [3:0] opcode, int index, bit [39:0] argument, output bit done);
    bit [31:0] ignored;
    acquire_host();
    add_command(opcode, index, argument);
    run_job(done, ignored);
  endtask

  task automatic command(bit [3:0] opcode, int index, bit [39:0] argument);
    bit done;
    host_command(opcode, index, argument, done);
    if (!done)
      fail($sformatf("command %0d on %0d not completed", opcode, index));
  endtask

  // read a context word back through the results
  task automatic read_context(bit [3:0] opcode, int index);
    bit done;
    bit [31:0] ignored;
    acquire_host();
    add_command(opcode, index, 40'd0);
    for (int n = 0; n < 4; n++)
      add_access(1'b0, ADDR_RESULT0 + 16'(4 * n), '0, 1'b1);
    run_job(done, ignored);
    if (!done)
      fail($sformatf("read of context %0d not completed", index));
  endtask

  // traffic
  bit [61:0] sent_largest[1024];
  bit sent_any[1024];
  bit [39:0] sent_highest[1024];
  bit conn_locked[1024];
  bit slot_locked[1024];
  int traffic_conns[$];
  int traffic_slots[$];
  bit traffic_stop = 1'b0;
  int traffic_threads = 0;
  int crossing_conn = -1;
  int crossing_slot = -1;
  int crossings = 0;
  bit traffic_done = 1'b0;
  int queue_limit = 4;

  // profile weights
  int split_percent = 10;
  int same_slot_percent = 5;
  int replay_percent = 8;
  int old_percent = 4;
  int jump_percent = 6;
  int decode_percent = 70;
  int closed_slot_percent = 3;
  int two_frame_percent = 30;

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic push_commit(bit [255:0] data);
    while (commit_queue.size() >= queue_limit)
      @(negedge clk);
    if (!traffic_stop)
      commit_queue.push_back(data);
  endtask

  // a packet with the outcome that the specification gives for it, which check_directed holds apart from the model
  task automatic push_directed(string label, bit [255:0] data, bit [1:0] result, bit [3:0] status_a, bit [3:0] status_b);
    int tag;
    tag = int'(data[87:72]);
    packet_label[tag] = label;
    label_outcome[tag] = {status_b, status_a, result};
    label_verdict.delete(tag);
    directed_tags.push_back(tag);
    push_commit(data);
  endtask

  function automatic void check_directed();
    int tag;
    foreach (directed_tags[n]) begin
      tag = directed_tags[n];
      if (!label_verdict.exists(tag))
        fail($sformatf("no verdict of %s", packet_label[tag]));
      else if (label_verdict[tag][35:26] != label_outcome[tag])
        fail($sformatf("outcome of %s: result %0d with frame status %0d and %0d, expected %0d with %0d and %0d",
                       packet_label[tag], label_verdict[tag][27:26], label_verdict[tag][31:28], label_verdict[tag][35:32],
                       label_outcome[tag][1:0], label_outcome[tag][5:2], label_outcome[tag][9:6]));
    end
    directed_tags.delete();
  endfunction

  task automatic push_decode(bit [47:0] request);
    while (decode_queue.size() >= queue_limit)
      @(negedge clk);
    if (!traffic_stop)
      decode_queue.push_back(request);
  endtask

  function automatic int pick(ref int items[$], ref bit locked[1024]);
    int choice;
    for (int attempt = 0; attempt < 8; attempt++) begin
      choice = items[random_below(items.size())];
      if (!locked[choice])
        return choice;
    end
    return -1;
  endfunction

  // offsets around what the slot has received, some near or past its credit
  function automatic bit [67:0] random_frame(int slot);
    bit [39:0] highest;
    bit [39:0] credit;
    bit [39:0] offset;
    int length;
    highest = model.st[slot][39:0];
    credit = model.st[slot][119:80];
    length = random_below(10) == 0 ? random_below(65536) : random_below(1500);
    case (random_below(20))
      0: offset = highest > 2000 ? highest - 40'(random_below(2000)) : 40'd0;
      1: offset = highest + 40'(random_below(3000));
      2: offset = credit > 40'(length) ? credit - 40'(length) + 40'(random_below(3)) - 40'd1 : credit;
      3: offset = highest + 40'(random64() % (random_below(4) == 0 ? 64'h40_0000_0000 : 64'h100_0000));
      default: offset = highest;
    endcase
    return frame(slot, offset, length, random_below(120) == 0);
  endfunction

  task automatic random_packet();
    int conn;
    int slot_a;
    int slot_b;
    bit [61:0] number;
    bit [67:0] frame_a;
    bit [67:0] frame_b;
    int draw;

    // pick and push with no time between, so a context locked meanwhile is never named
    while (commit_queue.size() >= queue_limit || decode_queue.size() >= queue_limit)
      @(negedge clk);
    conn = pick(traffic_conns, conn_locked);
    if (conn < 0 || traffic_stop)
      return;

    // packet number
    draw = random_below(100);
    if (!sent_any[conn])
      number = random_below(4) == 0 ? 62'(random64()) : 62'(random_below(1000));
    else if (draw < replay_percent)
      number = sent_largest[conn] - 62'(random_below(3));
    else if (draw < replay_percent + old_percent)
      number = sent_largest[conn] - 62'(60 + random_below(80));
    else if (draw < replay_percent + old_percent + jump_percent)
      number = sent_largest[conn] + 62'(random_below(4) == 0 ? 64'd1 << (random_below(30) + 1) : 64'(60 + random_below(10)));
    else if (draw < replay_percent + old_percent + jump_percent + 10)
      number = sent_largest[conn] - 62'(random_below(64));
    else
      number = sent_largest[conn] + 62'(1 + random_below(random_below(4) == 0 ? 4 : 1));
    if (number >= 62'h3fff_ffff_ffff_f000)
      number = 62'(random_below(1000));
    if (!sent_any[conn] || number > sent_largest[conn])
      sent_largest[conn] = number;
    sent_any[conn] = 1'b1;

    // frames
    frame_a = '0;
    frame_b = '0;
    if (random_below(100) < 85) begin
      slot_a = random_below(100) < closed_slot_percent ? 1000 + random_below(24) : pick(traffic_slots, slot_locked);
      if (slot_a >= 0)
        frame_a = random_frame(slot_a);
      if (slot_a >= 0 && random_below(100) < two_frame_percent) begin
        draw = random_below(100);
        if (draw < same_slot_percent * 3)
          slot_b = slot_a;
        else if (draw < same_slot_percent * 3 + split_percent * 3) begin
          slot_b = pick(traffic_slots, slot_locked);
          for (int attempt = 0; attempt < 8 && slot_b >= 0 && (slot_b % 4 != slot_a % 4 || slot_b == slot_a); attempt++)
            slot_b = pick(traffic_slots, slot_locked);
          if (slot_b >= 0 && (slot_b % 4 != slot_a % 4 || slot_b == slot_a))
            slot_b = -1;
        end
        else
          slot_b = pick(traffic_slots, slot_locked);
        if (slot_b >= 0)
          frame_b = random_frame(slot_b);
      end
    end

    // a grant in flight meets only commits whose outcome it cannot change
    if (conn == crossing_conn) begin
      frame_a = '0;
      frame_b = '0;
    end
    if (frame_a[0] && int'(frame_a[10:1]) == crossing_slot)
      frame_a = credit_frame(crossing_slot);
    if (frame_b[0] && int'(frame_b[10:1]) == crossing_slot)
      frame_b = credit_frame(crossing_slot);

    if (random_below(100) < decode_percent)
      decode_queue.push_back(decode_request(conn, number, random_below(4)));
    commit_queue.push_back(packet(conn, number, random_below(100) < 80, frame_a, frame_b));
  endtask

  // a frame that ends within the slot's present credit
  function automatic bit [67:0] credit_frame(int slot);
    bit [39:0] credit;
    bit [39:0] offset;
    bit [39:0] room;
    credit = model.st[slot][119:80];
    offset = credit > 40'd1000 ? credit - 40'd1000 + 40'(random_below(500)) : 40'd0;
    room = credit - offset;
    return frame(slot, offset, random_below(room > 40'd1500 ? 1501 : int'(room) + 1), 1'b0);
  endfunction

  function automatic bit crossing_busy(bit slot, int index);
    foreach (commit_queue[n]) begin
      if (!slot && int'(commit_queue[n][9:0]) == index && (commit_queue[n][96] || commit_queue[n][164]))
        return 1'b1;
      if (slot && commit_queue[n][96] && int'(commit_queue[n][106:97]) == index)
        return 1'b1;
      if (slot && commit_queue[n][164] && int'(commit_queue[n][174:165]) == index)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // a grant that commits on its own context may meet in any order
  task automatic crossing_grant(bit slot, int index, bit [39:0] argument);
    if (slot)
      crossing_slot = index;
    else
      crossing_conn = index;
    while (crossing_busy(slot, index))
      @(negedge clk);
    command(slot ? STREAM_GRANT : CONN_GRANT, index, argument);
    crossing_slot = -1;
    crossing_conn = -1;
    crossings++;
  endtask

  task automatic random_traffic(int packets);
    traffic_threads++;
    for (int n = 0; n < packets && !traffic_stop; n++)
      random_packet();
    traffic_threads--;
  endtask

  // a context is busy while an offered item or a decode in flight names it
  function automatic bit context_busy(bit slot, int index);
    foreach (commit_queue[n]) begin
      if (!slot && int'(commit_queue[n][9:0]) == index)
        return 1'b1;
      if (slot && commit_queue[n][96] && int'(commit_queue[n][106:97]) == index)
        return 1'b1;
      if (slot && commit_queue[n][164] && int'(commit_queue[n][174:165]) == index)
        return 1'b1;
    end
    if (!slot) begin
      foreach (decode_queue[n])
        if (int'(decode_queue[n][9:0]) == index)
          return 1'b1;
      foreach (pending_request[n])
        if (int'(pending_request[n][9:0]) == index)
          return 1'b1;
    end
    return 1'b0;
  endfunction

  // commands on a context that no commit in flight can reach, so their place in commit order is free
  task automatic locked_command(bit [3:0] opcode, int index, bit [39:0] argument);
    bit slot;
    bit again;
    slot = opcode >= STREAM_OPEN && opcode != READ_RX && opcode != READ_AC;
    if (slot)
      slot_locked[index] = 1'b1;
    else
      conn_locked[index] = 1'b1;
    while (context_busy(slot, index))
      @(negedge clk);

    // a context in use is closed first, or now and then given the command again, which leaves it as it is
    again = (opcode == CONN_INIT && model.rx[index][127]) || (opcode == STREAM_OPEN && model.st[index][121]);
    if (again && random_below(4) != 0) begin
      command(slot ? STREAM_CLOSE : CONN_CLOSE, index, 40'd0);
      again = 1'b0;
    end
    if (opcode == READ_RX || opcode == READ_AC || opcode == READ_ST)
      read_context(opcode, index);
    else
      command(opcode, index, argument);
    if (!again && (opcode == CONN_INIT || opcode == CONN_CLOSE))
      sent_any[index] = 1'b0;
    if (!again && (opcode == STREAM_OPEN || opcode == STREAM_CLOSE))
      sent_highest[index] = 40'd0;
    if (slot)
      slot_locked[index] = 1'b0;
    else
      conn_locked[index] = 1'b0;
  endtask

  task automatic random_host(int commands);
    int index;
    traffic_threads++;
    for (int n = 0; n < commands && !traffic_stop; n++) begin
      wait_cycles(20 + random_below(200));
      case (random_below(11))
        0, 9: begin
          index = traffic_conns[random_below(traffic_conns.size())];
          if (random_below(2) == 0)
            crossing_grant(1'b0, index, model.ac[index][39:0] + 40'(random_below(1 << 20)));
          else
            locked_command(CONN_GRANT, index, model.ac[index][39:0] + 40'(random_below(1 << 20)));
        end
        1: begin
          index = traffic_conns[random_below(traffic_conns.size())];
          locked_command(CONN_INIT, index, 40'(random_below(1 << 24)));
        end
        2: begin
          index = traffic_conns[random_below(traffic_conns.size())];
          locked_command(CONN_CLOSE, index, 40'd0);
        end
        3, 10: begin
          index = traffic_slots[random_below(traffic_slots.size())];
          if (random_below(2) == 0)
            crossing_grant(1'b1, index, model.st[index][119:80] + 40'(random_below(1 << 16)));
          else
            locked_command(STREAM_GRANT, index, model.st[index][119:80] + 40'(random_below(1 << 16)));
        end
        4: begin
          index = traffic_slots[random_below(traffic_slots.size())];
          locked_command(STREAM_OPEN, index, 40'(random_below(1 << 22)));
        end
        5: begin
          index = traffic_slots[random_below(traffic_slots.size())];
          locked_command(STREAM_CLOSE, index, 40'd0);
        end
        6: locked_command(READ_RX, traffic_conns[random_below(traffic_conns.size())], 40'd0);
        7: locked_command(READ_AC, traffic_conns[random_below(traffic_conns.size())], 40'd0);
        default: locked_command(READ_ST, traffic_slots[random_below(traffic_slots.size())], 40'd0);
      endcase
    end
    traffic_threads--;
  endtask

  task automatic random_readies(int cycles);
    int elapsed;
    traffic_threads++;
    elapsed = 0;
    while (elapsed < cycles && !traffic_stop) begin
      for (int link = 0; link < 3; link++) begin
        case (random_below(4))
          0: set_ready(link, 100, 1);
          1: set_ready(link, 50, 1);
          2: set_ready(link, 30, 40);
          default: set_ready(link, 80, 8);
        endcase
      end
      wait_cycles(300);
      elapsed += 300;
    end
    traffic_threads--;
  endtask

  // a fresh context, closed first if it is in use
  task automatic init_conn(int index, bit [39:0] limit);
    if (model.rx[index][127])
      command(CONN_CLOSE, index, 40'd0);
    command(CONN_INIT, index, limit);
  endtask

  task automatic open_slot(int index, bit [39:0] credit);
    if (model.st[index][121])
      command(STREAM_CLOSE, index, 40'd0);
    command(STREAM_OPEN, index, credit);
  endtask

  task automatic setup_contexts(int conns, int slots, bit [39:0] conn_limit, bit [39:0] slot_credit);
    traffic_conns.delete();
    traffic_slots.delete();
    for (int n = 0; n < conns; n++) begin
      init_conn(n, conn_limit);
      traffic_conns.push_back(n);
      sent_any[n] = 1'b0;
    end
    for (int n = 0; n < slots; n++) begin
      open_slot(n, slot_credit);
      traffic_slots.push_back(n);
      sent_highest[n] = 40'd0;
    end
    // an uninitialized connection and a closed slot take part too
    traffic_conns.push_back(1000);
  endtask

  // run control
  task automatic wait_ports_open();
    int waited;
    waited = 0;
    while (!ports_open) begin
      @(negedge clk);
      waited++;
      if (waited > 2000) begin
        fail("core ports never opened");
        return;
      end
    end
  endtask

  task automatic core_reset(real low_ns);
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
  endtask

  task automatic reg_reset(real low_ns);
    reg_rst_n = 1'b0;
    #(low_ns);
    reg_rst_n = 1'b1;
  endtask

  task automatic start_up();
    bit [31:0] value;
    #0.2;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #25.0;
    reg_rst_n = 1'b1;
    #7.3;
    rst_n = 1'b1;
    wait_ports_open();
    reg_read(ADDR_ID, value);
    // the core may still be settling its ready bit into the register-port domain
    #(ACK_GRACE_NS);
    reg_read(ADDR_STATUS, value);
    if (value[1:0] != 2'b11)
      fail($sformatf("status after start-up %h, expected ready and core_reset", value));
    reg_write(ADDR_STATUS, 32'h2);
    reg_read(ADDR_STATUS, value);
    if (value[1:0] != 2'b01)
      fail($sformatf("status after clearing core_reset %h", value));
  endtask

  task automatic drain(int limit);
    int waited;
    set_readies(100, 1);
    waited = 0;
    while (commit_queue.size() > 0 || decode_queue.size() > 0 || least_outstanding() > 0 ||
           pending_request.size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("not drained: %0d commits and %0d decodes offered, %0d verdicts, %0d events, %0d responses outstanding",
                       commit_queue.size(), decode_queue.size(), worlds[0].verdicts.size(), worlds[0].events.size(),
                       pending_request.size()));
        commit_queue.delete();
        decode_queue.delete();
        return;
      end
    end
    wait_cycles(20);
  endtask

  function automatic bit words_differ(int kind, int index);
    foreach (worlds[w]) begin
      if (kind == 0 && worlds[w].model.rx[index] != worlds[0].model.rx[index])
        return 1'b1;
      if (kind == 1 && worlds[w].model.ac[index] != worlds[0].model.ac[index])
        return 1'b1;
      if (kind == 2 && worlds[w].model.st[index] != worlds[0].model.st[index])
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // after a drain the outputs rule out every world that still expects one, and reads settle the rest
  task automatic settle_worlds();
    qrx_world kept[$];
    int conns[$];
    int slots[$];
    drain(5000);
    wait_cycles(40);
    if (worlds.size() > 1) begin
      foreach (worlds[w])
        if (worlds[w].verdicts.size() == 0 && worlds[w].events.size() == 0)
          kept.push_back(worlds[w]);
      if (kept.size() > 0)
        keep_worlds(kept);
      merge_worlds();
    end
    if (worlds.size() > 1) begin
      foreach (touched_conn[i])
        conns.push_back(i);
      foreach (touched_slot[i])
        slots.push_back(i);
      foreach (conns[n]) begin
        if (worlds.size() > 1 && words_differ(0, conns[n])) begin
          read_context(READ_RX, conns[n]);
          settle_reads++;
        end
        if (worlds.size() > 1 && words_differ(1, conns[n])) begin
          read_context(READ_AC, conns[n]);
          settle_reads++;
        end
      end
      foreach (slots[n]) begin
        if (worlds.size() > 1 && words_differ(2, slots[n])) begin
          read_context(READ_ST, slots[n]);
          settle_reads++;
        end
      end
      merge_worlds();
    end

    // what is left differs only in the receive words between commits, which no decode has read
    if (worlds.size() > 1) begin
      kept.delete();
      kept.push_back(worlds[0]);
      keep_worlds(kept);
    end
  endtask

  task automatic finish_run();
    drain(20000);
    if (worlds.size() > 1)
      settle_worlds();
    $display("simulated %0.0f ns", $realtime);
    $display("commits %0d, verdicts %0d, events %0d, decodes %0d, responses %0d, ACK pairs rebuilt %0d",
             commit_count, verdict_total, event_total, request_total, response_total, ack_pairs_checked);
    if (crossings > 0)
      $display("grants crossed with commits %0d", crossings);
    if (windows_crossed > 0) begin
      $display("commands with commits on their context queued or in the window %0d (%0d with the commit queue full), at most %0d commits in one window and %0d outcomes held, %0d words read back to settle",
               windows_crossed, windows_queue_full, window_commits_most, worlds_most, settle_reads);
      $display("by opcode: init %0d, close %0d, read rx %0d, read ac %0d, grant %0d, open %0d, stream close %0d, read st %0d, stream grant %0d",
               crossed_opcode[CONN_INIT], crossed_opcode[CONN_CLOSE], crossed_opcode[READ_RX], crossed_opcode[READ_AC],
               crossed_opcode[CONN_GRANT], crossed_opcode[STREAM_OPEN], crossed_opcode[STREAM_CLOSE], crossed_opcode[READ_ST],
               crossed_opcode[STREAM_GRANT]);
    end
    if (decode_cross_either + decode_cross_before + decode_cross_after > 0)
      $display("decodes against a command on their connection: %0d either order, %0d held to before, %0d held to after",
               decode_cross_either, decode_cross_before, decode_cross_after);
    $display("decode request ready judged against the decodes in flight in %0d cycles with the RX macros free", quiet_checks);
    $display("results accepted %0d, duplicate %0d, too old %0d, uninit %0d", result_counts[0], result_counts[1],
             result_counts[2], result_counts[3]);
    $display("frames ok %0d, not open %0d, final size %0d, stream credit %0d, connection credit %0d, skipped %0d",
             status_counts[1], status_counts[2], status_counts[3], status_counts[4], status_counts[5], status_counts[6]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  initial begin
    real watchdog_ns;
    qrx_world first_world;
    model = new();
    first_world = new(model);
    worlds.push_back(first_world);
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    random_state = random_state ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d);
    for (int n = 0; n < 1024; n++) begin
      sent_largest[n] = '0;
      sent_any[n] = 1'b0;
      sent_highest[n] = '0;
      conn_locked[n] = 1'b0;
      slot_locked[n] = 1'b0;
    end
    watchdog_ns = 150000.0;
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
        $finish;
      end
    join_none

    $display("test %s seed %0d period %0.3f ns", test, seed, period_ns);
    case (test)
      "workload": run_workload();
      "decode": run_decode();
      "split": run_split();
      "replay": run_replay();
      "credit": run_credit();
      "ranges": run_ranges();
      "corereset": run_core_reset();
      "regreset": run_reg_reset();
      "backpressure": run_backpressure();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end


  // workload
  task automatic run_workload();
    int packets;
    int conn;
    int slot;
    bit [61:0] number;
    bit [67:0] frame_a;
    bit [67:0] frame_b;
    real rate;
    int length;

    start_up();
    for (int n = 0; n < 16; n++)
      command(CONN_INIT, n, 40'h7f_ffff_ffff);
    for (int n = 0; n < 16; n++)
      command(STREAM_OPEN, n, 40'h80_0000_0000);
    set_readies(100, 1);
    check_ack_numbers = 1'b0;

    // one packet per bank in turn, each with a decode and a commit
    packets = 6000;
    window_first = 1000;
    window_last = packets - 500;
    for (int n = 0; n < packets; n++) begin
      conn = n % 4 + 4 * random_below(4);
      number = sent_any[conn] ? sent_largest[conn] + 62'(random_below(10) == 0 ? 2 : 1) : 62'd1;
      sent_largest[conn] = number;
      sent_any[conn] = 1'b1;
      slot = (conn + 1) % 16;
      length = 64 + random_below(1400);
      frame_a = frame(slot, sent_highest[slot], length, 1'b0);
      sent_highest[slot] += 40'(length);
      frame_b = '0;
      if (random_below(5) == 0) begin
        slot = (conn + 2) % 16;
        frame_b = frame(slot, sent_highest[slot], 100, 1'b0);
        sent_highest[slot] += 40'd100;
      end
      push_decode(decode_request(conn, number, 1));
      push_commit(packet(conn, number, random_below(5) != 0, frame_a, frame_b));
    end
    drain(5000);
    rate = real'(window_last - window_first) * 1000.0 / (real'(window_last_cycle - window_first_cycle) * period_ns);
    $display("verdicts %0d to %0d in %0d cycles", window_first, window_last, window_last_cycle - window_first_cycle);
    $display("FIGURE throughput_mpps %0.1f", rate);
    if (window_last_cycle - window_first_cycle > 3 * (window_last - window_first))
      fail("sustained rate below one packet every three cycles");
  endtask

  // uncontended decodes against the vectors, then decodes racing commits
  bit [171:0] decode_cases[0:1023];

  task automatic decode_one(int conn, bit [171:0] line, bit uninit);
    int responses_before;
    int waited;
    bit [63:0] expected;
    responses_before = response_total;
    push_decode({4'd0, line[97:96], line[95:64], 10'(conn)});
    waited = 0;
    while (response_total == responses_before && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    expected = {1'b0, uninit, line[61:0]};
    if (response_total == responses_before)
      fail($sformatf("no decode response on connection %0d", conn));
    else if (last_response != expected)
      fail($sformatf("decode of %h on connection %0d: got %h, expected %h", line, conn, last_response, expected));
    if (decode_latency_last != 6)
      fail($sformatf("uncontended decode took %0d cycles", decode_latency_last));
  endtask

  task automatic run_decode();
    int count;
    int order[$];
    int lane;
    int conn;
    int key;
    bit [61:0] current[4];
    bit started[4];
    bit [171:0] line;

    start_up();
    $readmemh("tests/cases/decode.hex", decode_cases);
    count = 0;
    while (count < 1024 && decode_cases[count][171:168] == 4'ha) begin
      line = decode_cases[count];
      if (qrx_model::decode_word({1'b1, line[164], 64'd0, line[161:100]}, {4'd0, line[97:96], line[95:64], 10'd0}) !=
          {2'b00, line[61:0]})
        fail($sformatf("model disagrees with decode case %0d", count));
      count++;
    end
    if (count < 100)
      fail($sformatf("only %0d decode cases read", count));

    for (int n = 1; n <= 5; n++)
      command(CONN_INIT, n, 40'd1000);
    set_readies(100, 1);

    // received connections by rising largest number, one lane per bank
    for (int n = 0; n < count; n++) begin
      if (decode_cases[n][164]) begin
        key = 0;
        while (key < order.size() && decode_cases[order[key]][161:100] <= decode_cases[n][161:100])
          key++;
        order.insert(key, n);
      end
    end
    for (int n = 0; n < 4; n++)
      started[n] = 1'b0;
    measure_decode = 1'b1;
    foreach (order[rank]) begin
      line = decode_cases[order[rank]];
      lane = rank % 4;
      conn = lane + 1;
      if (!started[lane] || line[161:100] > current[lane]) begin
        push_commit(packet(conn, line[161:100], 1'b1, '0, '0));
        drain(500);
        current[lane] = line[161:100];
        started[lane] = 1'b1;
      end
      decode_one(conn, line, 1'b0);
    end
    for (int n = 0; n < count; n++) begin
      if (!decode_cases[n][164]) begin
        decode_one(5, decode_cases[n], 1'b0);
        decode_one(1000, decode_cases[n], 1'b1);
      end
    end
    measure_decode = 1'b0;
    $display("FIGURE decode_cycles %0d", decode_latency_worst);

    // decodes while commits on the same connections are in flight
    for (int n = 6; n < 10; n++)
      command(CONN_INIT, n, 40'd1000);
    traffic_conns.delete();
    for (int n = 6; n < 10; n++)
      traffic_conns.push_back(n);
    traffic_slots.delete();
    traffic_slots.push_back(1001);
    decode_percent = 100;
    traffic_for(1200);
    drain(3000);
    decode_command_crossing(48);
    decode_under_load(3000);
    decode_burst();
  endtask

  // decodes around a command on their own connection, with no commit in flight on it
  task automatic decode_command_crossing(int rounds);
    int conn;
    bit [61:0] largest;
    for (int n = 0; n < 8; n++)
      command(CONN_INIT, 50 + n, 40'd1000);
    for (int round = 0; round < rounds; round++) begin
      conn = 50 + round % 8;

      // a connection that has received, so that either command changes what a decode gives
      if (!model.rx[conn][127])
        command(CONN_INIT, conn, 40'd1000);
      if (!model.rx[conn][126]) begin
        push_commit(packet(conn, 62'(100000 + random_below(1 << 20)), 1'b1, '0, '0));
        drain(1000);
      end
      largest = model.rx[conn][61:0];

      // an init changes the word only on a closed connection, so its close comes before the decodes or among them.
      // the close is given the init's argument, which it ignores, so that no ARG0 write delays the commands.
      if (round % 3 == 1)
        command(CONN_CLOSE, conn, 40'd1000);
      fork
        begin
          wait_cycles(random_below(60));
          if (round % 3 != 1)
            command(CONN_CLOSE, conn, 40'd1000);
          if (round % 3 != 0)
            command(CONN_INIT, conn, 40'd1000);
        end
        for (int n = 0; n < 32; n++) begin
          push_decode(decode_request(conn, largest + 62'(random_below(300)) - 62'd100, random_below(2)));
          wait_cycles(random_below(8));
        end
      join
      drain(1000);
    end
  endtask

  // decodes back to back on one bank while commits and RX commands load its RX macro
  task automatic decode_under_load(int cycles);
    int conns[$];
    int hosts[$];
    int slots[$];
    int conn;
    int slot;
    int length;
    int done;
    bit stop;
    int decodes_before;
    int commits_before;
    for (int n = 0; n < 4; n++) begin
      conns.push_back(402 + 4 * n);
      hosts.push_back(418 + 4 * n);
      slots.push_back(402 + 4 * n);
      command(CONN_INIT, conns[n], 40'h40_0000_0000);
      command(STREAM_OPEN, slots[n], 40'h40_0000_0000);
      sent_any[conns[n]] = 1'b0;
      sent_highest[slots[n]] = 40'd0;
    end
    drain(1000);
    set_readies(100, 1);
    wait_cycles(2);
    decodes_before = request_total;
    commits_before = commit_count;
    watch_bounds = 1'b1;
    stop = 1'b0;
    done = 0;
    fork
      // one commit offered every three cycles
      begin
        for (int n = 0; n < cycles / 3; n++) begin
          wait_cycles(3);
          if (commit_queue.size() > 1)
            continue;
          conn = conns[random_below(4)];
          slot = slots[random_below(4)];
          length = 1 + random_below(1400);
          sent_largest[conn] = sent_any[conn] ? sent_largest[conn] + 62'(1 + random_below(2)) : 62'd1;
          sent_any[conn] = 1'b1;
          commit_queue.push_back(packet(conn, sent_largest[conn], random_below(100) < 80,
                                        frame(slot, sent_highest[slot], length, 1'b0), '0));
          sent_highest[slot] += 40'(length);
        end
        stop = 1'b1;
        done++;
      end
      // decodes back to back
      begin
        while (!stop) begin
          if (decode_queue.size() < 2) begin
            conn = conns[random_below(4)];
            decode_queue.push_back(decode_request(conn, sent_largest[conn] + 62'(random_below(3)), random_below(4)));
          end
          @(negedge clk);
        end
        done++;
      end
      // commands on the RX macro of the same bank
      begin
        while (!stop) begin
          conn = hosts[random_below(4)];
          case (random_below(3))
            0: read_context(READ_RX, conn);
            1: command(CONN_INIT, conn, 40'd1000);
            default: command(CONN_CLOSE, conn, 40'd0);
          endcase
        end
        done++;
      end
      // commits queue up behind a held verdict link, then a held event link
      begin
        wait_cycles(cycles / 4);
        set_ready(1, 0, 1);
        wait_cycles(250);
        set_ready(1, 100, 1);
        wait_cycles(cycles / 4);
        set_ready(2, 0, 1);
        wait_cycles(250);
        set_ready(2, 100, 1);
        done++;
      end
    join_none
    while (done < 4)
      @(negedge clk);
    drain(2000);
    watch_bounds = 1'b0;
    $display("decode under commit load on bank 2: %0d cycles, %0d decodes, %0d commits, largest response time %0d cycles (bound %0d), longest ready-low stretch %0d cycles (bound %0d)",
             bound_cycles, request_total - decodes_before, commit_count - commits_before, bound_response_worst,
             DECODE_RESPONSE_BOUND, bound_low_worst, DECODE_READY_LOW_BOUND);
  endtask

  // requests offered back to back with the response link ready, four taken in every DECODE_CYCLES + 1
  task automatic decode_burst();
    int run;
    int runs;
    int run_start;
    drain(2000);
    wait_cycles(2 * QUIET_CYCLES);
    burst_cycles.delete();
    watch_burst = 1'b1;
    for (int n = 0; n < 40; n++)
      decode_queue.push_back(decode_request(1 + n % 4, 62'(1000 + 3 * n), n % 4));
    drain(1000);
    watch_burst = 1'b0;

    // runs of consecutive transfers
    run = 1;
    runs = 0;
    run_start = burst_cycles.size() > 0 ? burst_cycles[0] : 0;
    for (int n = 1; n <= burst_cycles.size(); n++) begin
      if (n < burst_cycles.size() && burst_cycles[n] == burst_cycles[n - 1] + 1) begin
        run++;
        continue;
      end
      runs++;
      if (run != DECODES_IN_FLIGHT)
        fail($sformatf("decode burst: run of %0d requests from cycle %0d, expected %0d", run, run_start,
                       DECODES_IN_FLIGHT));
      if (n < burst_cycles.size() && burst_cycles[n] != run_start + DECODE_CYCLES + 1)
        fail($sformatf("decode burst: run from cycle %0d followed by a request at cycle %0d", run_start, burst_cycles[n]));
      if (n < burst_cycles.size())
        run_start = burst_cycles[n];
      run = 1;
    end
    $display("decode burst: %0d requests in %0d runs over %0d cycles", burst_cycles.size(), runs,
             burst_cycles.size() > 0 ? burst_cycles[$] - burst_cycles[0] + 1 : 0);
    if (burst_cycles.size() != 40)
      fail($sformatf("decode burst: %0d of 40 requests taken", burst_cycles.size()));
  endtask

  // frames of one packet on two slots of one bank
  task automatic run_split();
    start_up();
    command(CONN_INIT, 5, 40'd1500);
    command(STREAM_OPEN, 8, 40'd100000);
    command(STREAM_OPEN, 12, 40'd100000);
    command(STREAM_OPEN, 16, 40'd100000);
    command(STREAM_OPEN, 9, 40'd100000);
    command(STREAM_OPEN, 13, 40'd100000);
    set_readies(100, 1);

    // a stale packet must leave both slots alone
    push_commit(packet(5, 62'd1000, 1'b1, '0, '0));
    push_commit(packet(5, 62'd900, 1'b1, frame(8, 0, 1000, 1'b0), frame(12, 0, 800, 1'b0)));

    // connection credit spent by frame A and frame B together
    push_commit(packet(5, 62'd1001, 1'b1, frame(8, 0, 1000, 1'b0), frame(12, 0, 800, 1'b0)));
    push_commit(packet(5, 62'd1001, 1'b1, frame(8, 0, 1000, 1'b0), frame(12, 0, 800, 1'b0)));
    drain(2000);
    read_context(READ_AC, 5);
    read_context(READ_ST, 8);
    read_context(READ_ST, 12);

    // exactly at the limit, then one byte over it
    push_commit(packet(5, 62'd1002, 1'b0, frame(8, 1000, 300, 1'b0), frame(12, 0, 200, 1'b0)));
    push_commit(packet(5, 62'd1003, 1'b0, frame(16, 0, 0, 1'b1), frame(12, 200, 1, 1'b0)));
    drain(2000);
    command(CONN_GRANT, 5, 40'd10000);

    // frame A fails and frame B passes, slots in the connection's own bank, one slot twice
    push_commit(packet(5, 62'd1004, 1'b1, frame(20, 0, 10, 1'b0), frame(16, 0, 0, 1'b1)));
    push_commit(packet(5, 62'd1005, 1'b1, frame(9, 0, 100, 1'b0), frame(13, 0, 100, 1'b1)));
    push_commit(packet(5, 62'd1006, 1'b1, frame(9, 50, 100, 1'b1), frame(9, 100, 100, 1'b0)));
    push_commit(packet(5, 62'd1007, 1'b1, frame(13, 0, 100, 1'b1), frame(13, 0, 50, 1'b0)));
    push_commit(packet(5, 62'd1008, 1'b0, frame(8, 1300, 100, 1'b0), frame(8, 1350, 100, 1'b0)));
    push_commit(packet(1000, 62'd1, 1'b1, frame(8, 0, 100, 1'b0), frame(12, 0, 100, 1'b0)));
    drain(2000);
    read_context(READ_AC, 5);
    read_context(READ_ST, 8);
    read_context(READ_ST, 9);

    // split commits back to back on connections of one bank
    command(CONN_INIT, 1, 40'd3000);
    command(CONN_INIT, 9, 40'd3000);
    for (int n = 0; n < 24; n++) begin
      push_commit(packet(n % 2 == 0 ? 1 : 9, 62'(2000 + n / 2 - (n % 5 == 4 ? 3 : 0)), n % 3 != 0,
                         frame(8, 40'(1400 + 50 * n), 120, 1'b0), frame(12, 40'(201 + 40 * n), 90, 1'b0)));
    end
    drain(2000);
    read_context(READ_AC, 1);
    read_context(READ_AC, 9);
    read_context(READ_ST, 12);

    // random traffic rich in split commits
    setup_contexts(16, 16, 40'd400000, 40'd2000000);
    split_percent = 30;
    same_slot_percent = 3;
    two_frame_percent = 80;
    traffic_for(1500);
  endtask

  // register map
  task automatic register_map();
    bit [31:0] value;
    bit [15:0] unused[$];

    reg_read(ADDR_ID, value);
    reg_write(ADDR_ID, 32'hffff_ffff);
    reg_read(ADDR_ID, value);
    for (int n = 0; n < 4; n++)
      reg_write(ADDR_ARG0 + 16'(4 * n), 32'h1234_5670 + 32'(n) * 32'h1111_1111);
    for (int n = 0; n < 4; n++)
      reg_read(ADDR_ARG0 + 16'(4 * n) + 16'(n), value);
    reg_write(ADDR_ARG0 + 16'd7, 32'h0bad_cafe);
    reg_read(ADDR_ARG0 + 16'd4, value);
    reg_read(ADDR_COMMAND, value);
    unused = '{16'h0008, 16'h000c, 16'h0024, 16'h0028, 16'h002c, 16'h0040, 16'h0100, 16'h1010, 16'h8020, 16'h4030,
               16'hfffc};
    foreach (unused[n]) begin
      reg_write(unused[n], 32'(random64()));
      reg_read(unused[n], value);
    end
    for (int n = 0; n < 4; n++)
      reg_read(ADDR_ARG0 + 16'(4 * n), value);
  endtask

  // every command, credit grants, connection credit past 2^40 bytes, and frames with 2^39 new bytes or more
  task automatic run_credit();
    bit [31:0] value;

    start_up();
    set_readies(100, 1);

    // every command
    command(CONN_INIT, 40, 40'h12_3456_789a);
    command(STREAM_OPEN, 41, 40'h00_0001_0000);
    read_context(READ_RX, 40);
    read_context(READ_AC, 40);
    read_context(READ_ST, 41);

    // a write to an alias of COMMAND does nothing
    reg_write(ADDR_ARG0, 32'd0);
    reg_write(16'h8020, {6'd0, 10'd40, 12'd0, CONN_CLOSE});
    reg_write(16'h0024, {6'd0, 10'd40, 12'd0, CONN_CLOSE});
    read_context(READ_RX, 40);

    push_commit(packet(40, 62'd77, 1'b1, frame(41, 0, 500, 1'b0), '0));
    push_commit(packet(40, 62'd80, 1'b0, frame(41, 500, 500, 1'b1), '0));
    drain(1000);
    command(CONN_GRANT, 40, 40'h12_3456_7899);
    command(CONN_GRANT, 40, 40'h12_3456_789a);
    command(CONN_GRANT, 40, 40'h12_3456_789a + 40'h80_0000_0000);
    command(CONN_GRANT, 40, 40'h12_3456_789a + 40'h7f_ffff_ffff);
    command(STREAM_GRANT, 41, 40'h00_0000_ffff);
    command(STREAM_GRANT, 41, 40'h00_0002_0000);
    read_context(READ_AC, 40);
    read_context(READ_ST, 41);
    for (int opcode = 0; opcode < 16; opcode++) begin
      if (opcode == 0 || opcode == 7 || opcode >= 11) begin
        command(4'(opcode), 40, 40'd0);
        command(4'(opcode), 41, 40'd0);
      end
    end
    for (int n = 0; n < 4; n++)
      reg_read(ADDR_RESULT0 + 16'(4 * n), value);
    read_context(READ_RX, 40);
    read_context(READ_AC, 40);
    read_context(READ_ST, 41);
    command(STREAM_CLOSE, 41, 40'd0);
    command(CONN_CLOSE, 40, 40'd0);
    push_commit(packet(40, 62'd81, 1'b1, frame(41, 1000, 5, 1'b0), '0));
    drain(1000);
    command(STREAM_OPEN, 41, 40'd10);
    command(CONN_INIT, 40, 40'd10);
    push_commit(packet(40, 62'd82, 1'b1, frame(41, 0, 11, 1'b0), frame(41, 0, 10, 1'b0)));
    drain(1000);
    read_context(READ_RX, 40);
    read_context(READ_ST, 41);

    // connection credit past 2^40 bytes
    command(CONN_INIT, 6, 40'h7f_0000_0000);
    command(STREAM_OPEN, 20, 40'hff_ffff_ffff);
    command(STREAM_OPEN, 21, 40'hff_ffff_ffff);
    command(STREAM_OPEN, 22, 40'd100);
    push_commit(packet(6, 62'd7, 1'b1, frame(20, 40'h7f_0000_0000, 0, 1'b0), frame(22, 40'd90, 11, 1'b0)));
    drain(1000);
    command(CONN_GRANT, 6, 40'hfe_0000_0000);
    push_commit(packet(6, 62'd8, 1'b1, frame(21, 40'h7f_0000_0000, 0, 1'b0), '0));
    drain(1000);
    command(CONN_GRANT, 6, 40'h7d_0000_0000);
    push_commit(packet(6, 62'd9, 1'b1, frame(20, 40'hfe_0000_0000, 0, 1'b0), frame(21, 40'h7f_0000_0000, 1, 1'b0)));
    drain(1000);
    read_context(READ_AC, 6);
    command(CONN_GRANT, 6, 40'h7c_0000_0000);
    command(CONN_GRANT, 6, 40'hfd_0000_0000);
    command(CONN_GRANT, 6, 40'hfc_ffff_ffff);
    push_commit(packet(6, 62'd10, 1'b1, frame(21, 40'h7f_0000_0000, 65535, 1'b0), '0));
    push_commit(packet(6, 62'd11, 1'b1, frame(20, 40'hff_ffff_0000, 65535, 1'b0), frame(22, 40'd0, 100, 1'b1)));
    drain(1000);
    read_context(READ_AC, 6);
    read_context(READ_ST, 20);

    // slot 41 is opened again below, and an open slot keeps its credit
    command(STREAM_CLOSE, 41, 40'd0);
    new_bytes();
  endtask

  // order-dependent commands crossed with commits queued on their context
  int cross_conns[$];
  int cross_slots[$];

  function automatic bit [255:0] cross_packet(int conn, int slot);
    bit [61:0] number;
    bit [67:0] frame_a;
    bit [67:0] frame_b;
    int draw;
    draw = random_below(100);
    if (!sent_any[conn])
      number = 62'(1000 + random_below(1000));
    else if (draw < 55)
      number = sent_largest[conn] + 62'(1 + random_below(3));
    else if (draw < 70)
      number = sent_largest[conn] - 62'(random_below(3));
    else if (draw < 82)
      number = sent_largest[conn] - 62'(3 + random_below(60));
    else if (draw < 88)
      number = sent_largest[conn] - 62'(64 + random_below(40));
    else
      number = sent_largest[conn] + 62'(64 + random_below(200));
    if (!sent_any[conn] || number > sent_largest[conn])
      sent_largest[conn] = number;
    sent_any[conn] = 1'b1;
    frame_a = '0;
    frame_b = '0;
    if (random_below(100) < 85)
      frame_a = random_frame(slot);
    if (random_below(100) < 30)
      frame_b = random_frame(cross_slots[random_below(cross_slots.size())]);
    return packet(conn, number, random_below(100) < 70, frame_a, frame_b);
  endfunction

  // a commit on the command's context, or now and then on another
  function automatic bit [255:0] context_packet(bit slot, int index);
    int conn;
    if (random_below(100) < 25)
      return cross_packet(cross_conns[random_below(cross_conns.size())], cross_slots[random_below(cross_slots.size())]);
    if (slot)
      return cross_packet(cross_conns[random_below(cross_conns.size())], index);
    return cross_packet(index, cross_slots[random_below(cross_slots.size())]);
  endfunction

  task automatic cross_commands(int rounds, int first);
    bit [3:0] opcodes[9] = '{CONN_INIT, CONN_CLOSE, READ_RX, READ_AC, CONN_GRANT, STREAM_OPEN, STREAM_CLOSE, READ_ST,
                             STREAM_GRANT};
    bit [3:0] opcode;
    bit slot;
    int index;
    int hold;
    int fill;
    int more;
    bit [39:0] argument;

    cross_conns.delete();
    cross_slots.delete();
    for (int n = 0; n < 8; n++) begin
      cross_conns.push_back(first + n);
      cross_slots.push_back(first + n);
      command(CONN_INIT, first + n, 40'(20000 + random_below(40000)));
      command(STREAM_OPEN, first + n, 40'(5000 + random_below(60000)));
      sent_any[first + n] = 1'b0;
    end

    for (int round = 0; round < rounds; round++) begin
      opcode = opcodes[round % 9];
      slot = command_kind(opcode) == 2;
      index = slot ? cross_slots[random_below(8)] : cross_conns[random_below(8)];

      // closed first, so that the init or open changes its context
      if (opcode == CONN_INIT && model.rx[index][127]) begin
        command(CONN_CLOSE, index, 40'd0);
        sent_any[index] = 1'b0;
      end
      if (opcode == STREAM_OPEN && model.st[index][121])
        command(STREAM_CLOSE, index, 40'd0);
      case (opcode)
        CONN_INIT: argument = 40'(5000 + random_below(60000));
        CONN_GRANT: argument = model.ac[index][39:0] + 40'(random_below(4000)) - 40'd500;
        STREAM_OPEN: argument = 40'(2000 + random_below(60000));
        STREAM_GRANT: argument = model.st[index][119:80] + 40'(random_below(4000)) - 40'd500;
        default: argument = 40'd0;
      endcase

      // the commit queue fills behind the held output links
      hold = random_below(5);
      if (hold == 1 || hold >= 3)
        set_ready(1, 0, 1);
      if (hold >= 2)
        set_ready(2, 0, 1);
      if (hold == 4)
        set_ready(0, 0, 1);
      fill = hold > 0 ? 12 + random_below(20) : random_below(12);
      for (int n = 0; n < fill; n++)
        commit_queue.push_back(context_packet(slot, index));
      wait_cycles(random_below(80));

      more = random_below(14);
      fork
        begin
          if (opcode == READ_RX || opcode == READ_AC || opcode == READ_ST)
            read_context(opcode, index);
          else
            command(opcode, index, argument);
        end
        begin
          for (int n = 0; n < more; n++) begin
            wait_cycles(random_below(30));
            commit_queue.push_back(context_packet(slot, index));
          end
        end
        begin
          wait_cycles(10 + random_below(300));
          set_readies(100, 1);
        end
      join
      if (opcode == CONN_INIT || opcode == CONN_CLOSE)
        sent_any[index] = 1'b0;
      settle_worlds();
    end
  endtask

  // the message model's trace: a close meets commits of its connection queued behind a full event FIFO
  task automatic queued_close();
    int capacity;
    int mark;
    int waited;
    int errors_before;
    bit [61:0] number;

    command(CONN_INIT, 3, 40'd100000);
    number = 62'd1;
    set_readies(100, 1);

    // ack-eliciting commits that give their verdicts with the event link held low
    set_ready(2, 0, 1);
    capacity = 0;
    forever begin
      mark = verdict_total;
      commit_queue.push_back(packet(3, number, 1'b1, '0, '0));
      number++;
      waited = 0;
      while (verdict_total == mark && waited < 60) begin
        @(negedge clk);
        waited++;
      end
      if (verdict_total == mark)
        break;
      capacity++;
      if (capacity > 200) begin
        fail("event link held low, and the verdicts never stop");
        break;
      end
    end
    drain(2000);
    $display("queued close: %0d ack-eliciting commits pass with the event link held low", capacity);

    // from one more than pass down to two fewer commits of connection 3 ahead of C0
    for (int variant = 0; variant < 4; variant++) begin
      errors_before = errors;
      command(CONN_INIT, 1, 40'd100000);
      open_slot(1, 40'd100000);
      set_ready(2, 0, 1);
      for (int n = 0; n < capacity + 1 - variant; n++) begin
        commit_queue.push_back(packet(3, number, 1'b1, '0, '0));
        number++;
      end
      wait_cycles(60);
      mark = commit_count;
      commit_queue.push_back(packet(1, 62'd10, 1'b1, frame(1, 0, 100, 1'b0), '0));
      wait_cycles(20);
      commit_queue.push_back(packet(1, 62'd11, 1'b1, frame(1, 100, 100, 1'b0), '0));
      commit_queue.push_back(packet(1, 62'd12, 1'b1, frame(1, 200, 100, 1'b0), '0));
      waited = 0;
      while (commit_count < mark + 3 && waited < 400) begin
        @(negedge clk);
        waited++;
      end
      if (commit_count < mark + 3)
        fail("queued close: commits on connection 1 not taken");
      wait_cycles(5);
      fork
        command(CONN_CLOSE, 1, 40'd0);
        begin
          while (!(reg_req && host_address == ADDR_COMMAND))
            #0.1;
          wait_cycles(50);
          set_ready(2, 100, 1);
        end
      join
      drain(2000);
      $display("queued close with %0d commits of connection 3 ahead: %0s", capacity + 1 - variant,
               errors == errors_before ? "commits queued before the close applied first" : "failed");
    end
  endtask

  // a credit grant lands between a commit and its replay
  task automatic run_replay();
    int conn;
    bit [255:0] first;
    bit [255:0] replay;

    start_up();
    set_readies(100, 1);
    command(STREAM_OPEN, 200, 40'h10_0000);
    for (int step = 0; step < 16; step++) begin
      conn = 100 + step;
      command(CONN_INIT, conn, 40'd100000);
      first = packet(conn, 62'd10, 1'b1, frame(200, 40'(step * 10), 10, 1'b0), '0);
      replay = packet(conn, 62'd10, 1'b1, frame(200, 40'(step * 10), 10, 1'b0), '0);
      fork
        command(CONN_GRANT, conn, 40'd200000 + 40'(step));
        begin
          while (!(reg_req && host_address == ADDR_COMMAND))
            #0.1;
          #(0.7 * step);
          commit_queue.push_back(first);
          repeat (step % 7)
            @(negedge clk);
          commit_queue.push_back(replay);
        end
      join
      drain(1000);
      read_context(READ_AC, conn);
    end


    // the same with a stream grant on the slot of the commit's frame
    for (int step = 0; step < 16; step++) begin
      conn = 200 + step;
      command(CONN_INIT, conn, 40'd100000);
      first = packet(conn, 62'd20, 1'b1, frame(200, 40'(1000 + step * 10), 10, 1'b0), '0);
      replay = packet(conn, 62'd20, 1'b1, frame(200, 40'(1000 + step * 10), 10, 1'b0), '0);
      fork
        command(STREAM_GRANT, 200, 40'h10_0000 + 40'(step));
        begin
          while (!(reg_req && host_address == ADDR_COMMAND))
            #0.1;
          #(0.7 * step);
          commit_queue.push_back(first);
          repeat (step % 5)
            @(negedge clk);
          commit_queue.push_back(replay);
        end
      join
      drain(1000);
      read_context(READ_ST, 200);
    end

    // grants crossing a stream of commits on two connections and two slots
    traffic_conns.delete();
    traffic_slots.delete();
    command(CONN_INIT, 5, 40'd400000);
    command(CONN_INIT, 9, 40'd400000);
    command(STREAM_OPEN, 8, 40'd200000);
    command(STREAM_OPEN, 12, 40'd200000);
    traffic_conns.push_back(5);
    traffic_conns.push_back(9);
    traffic_slots.push_back(8);
    traffic_slots.push_back(12);
    replay_percent = 20;
    fork
      random_traffic(100000);
    join_none
    for (int n = 0; n < 40; n++) begin
      if (n % 2 == 0)
        crossing_grant(1'b0, n % 4 == 0 ? 5 : 9, model.ac[n % 4 == 0 ? 5 : 9][39:0] + 40'(random_below(1 << 16)));
      else
        crossing_grant(1'b1, n % 4 == 1 ? 8 : 12, model.st[n % 4 == 1 ? 8 : 12][119:80] + 40'(random_below(1 << 17)));
    end
    traffic_stop = 1'b1;
    while (traffic_threads > 0)
      @(negedge clk);
    traffic_stop = 1'b0;

    // commands whose place among the commits matters
    drain(3000);
    queued_close();
    cross_commands(36, 300);
  endtask

  // ACK ranges against the vectors
  bit [251:0] range_cases[0:8191];

  task automatic run_ranges();
    qrx_model reference;
    bit [251:0] line;
    int conn;
    int sequences;
    bit [255:0] data;

    start_up();
    set_readies(100, 1);
    $readmemh("tests/cases/ranges.hex", range_cases);
    reference = new();
    conn = 0;
    sequences = 0;
    for (int n = 0; n < 8192; n++) begin
      line = range_cases[n];
      if (line[251:248] != 4'ha && line[251:248] != 4'hb)
        break;
      if (line[251:248] == 4'ha) begin
        // the state that the sequence ends in is read back for the first few
        if (sequences > 0 && sequences <= 6) begin
          drain(3000);
          read_context(READ_AC, conn);
        end
        sequences++;
        conn = 64 + 5 * sequences;
        drain(3000);
        command(CONN_INIT, conn, 40'd1000);
        reference.command(CONN_INIT, 10'(conn), 40'd1000);
      end
      data = packet(conn, line[241:180], line[244], '0, '0);
      reference.commit(data);
      if (reference.verdict[27:26] != line[177:176] || reference.event_count != (line[245] ? 2 : 0) ||
          reference.rx[conn][125:0] != {line[111:48], line[173:112]} || reference.ac[conn][123:80] != line[43:0])
        fail($sformatf("model disagrees with range case %0d", n));
      push_commit(data);
    end
    if (sequences < 20)
      fail($sformatf("only %0d range sequences read", sequences));
    drain(5000);
    read_context(READ_RX, conn);
  endtask

  // offered items that were not yet on the link are dropped by the crypto engine
  function automatic void flush_offers();
    while (commit_queue.size() > (cry_cmt_valid ? 1 : 0))
      void'(commit_queue.pop_back());
    while (decode_queue.size() > (cry_dec_req_valid ? 1 : 0))
      void'(decode_queue.pop_back());
  endfunction

  task automatic stop_traffic();
    traffic_stop = 1'b1;
    flush_offers();
    while (traffic_threads > 0)
      @(negedge clk);
    flush_offers();
  endtask

  // random traffic with random readies, stopping the other threads when the packets are sent
  task automatic traffic_for(int packets);
    traffic_done = 1'b0;
    fork
      begin
        random_traffic(packets);
        traffic_done = 1'b1;
      end
      random_readies(1000000);
    join_none
    while (!traffic_done)
      @(negedge clk);
    traffic_stop = 1'b1;
    while (traffic_threads > 0)
      @(negedge clk);
    traffic_stop = 1'b0;
  endtask

  // core reset at an offered commit, at each phase of a register read, and in mid-traffic
  task automatic run_core_reset();
    bit [31:0] value;
    bit [31:0] pattern;
    bit done;
    bit [255:0] held;
    bit [47:0] held_request;
    int count_before;
    int edges;
    bit [15:0] address;
    bit kept;
    realtime reset_at;

    start_up();
    command(CONN_INIT, 1, 40'd100000);
    command(STREAM_OPEN, 1, 40'd100000);
    set_readies(100, 1);
    push_commit(packet(1, 62'd5, 1'b1, frame(1, 0, 100, 1'b0), '0));
    drain(1000);

    // outputs waiting at the transport engine when the reset comes
    set_readies(0, 1);
    push_decode(decode_request(1, 62'd6, 0));
    push_commit(packet(1, 62'd6, 1'b1, '0, '0));
    wait_cycles(30);
    if (!(trn_vrd_valid && trn_ack_valid && cry_dec_rsp_valid))
      fail("outputs not waiting before the reset");

    // a commit and a decode offered at the edge after the reset
    @(negedge clk);
    held = packet(1, 62'd7, 1'b1, frame(1, 100, 10, 1'b0), '0);
    held_request = decode_request(1, 62'd7, 0);
    commit_queue.push_back(held);
    cry_cmt_data = held;
    cry_cmt_valid = 1'b1;
    decode_queue.push_back(held_request);
    cry_dec_req_data = held_request;
    cry_dec_req_valid = 1'b1;
    count_before = commit_count;
    #(clk_low_ns - 0.3);
    rst_n = 1'b0;
    wait_cycles(2);
    if (commit_count != count_before || !cry_cmt_valid)
      fail("commit taken at the edge of the reset");
    #10.0;
    rst_n = 1'b1;
    set_readies(100, 1);
    wait_ports_open();
    wait_cycles(2);
    if (first_commit_cycle != commit_open_cycle || first_request_cycle != decode_open_cycle)
      fail($sformatf("held commit and decode taken at cycles %0d and %0d, ports open at %0d and %0d", first_commit_cycle,
                     first_request_cycle, commit_open_cycle, decode_open_cycle));
    drain(1000);

    // a reset just after a commit was taken drops it
    command(CONN_INIT, 1, 40'd100000);
    set_ready(1, 0, 1);
    count_before = commit_count;
    push_commit(packet(1, 62'd8, 1'b1, '0, '0));
    while (commit_count == count_before)
      @(negedge clk);
    core_reset(3.0);
    set_readies(100, 1);
    wait_ports_open();
    drain(1000);

    // whether the argument and result registers survive a core reset
    reg_write(ADDR_ARG0 + 16'd8, 32'h5a5a_0001);
    command(CONN_INIT, 1, 40'd100000);
    push_commit(packet(1, 62'h5a5a_0002, 1'b1, '0, '0));
    drain(1000);
    command(READ_RX, 1, 40'd0);
    core_reset(5.0);
    wait_ports_open();
    reg_read_raw(ADDR_ARG0 + 16'd8, value, done);
    arguments_cleared = value == 0;
    if (value != 32'h5a5a_0001 && value != 0)
      fail($sformatf("argument register read %h after a core reset", value));
    reg_read_raw(ADDR_RESULT0, value, done);
    results_cleared = value == 0;
    if (value != 32'h5a5a_0002 && value != 0)
      fail($sformatf("result register read %h after a core reset", value));
    $display("argument registers %0s and result registers %0s by a core reset", arguments_cleared ? "cleared" : "kept",
             results_cleared ? "cleared" : "kept");

    // a core reset at each phase of a register read, of a register that the core keeps and of one that it may clear
    for (int phase = 0; phase < 32; phase++) begin
      pattern = 32'hc0de_0000 + 32'(phase);
      address = phase % 2 == 0 ? ADDR_ARG0 + 16'd8 : ADDR_RESULT0;
      if (phase % 2 == 0)
        reg_write(address, pattern);
      else begin
        command(CONN_INIT, 1, 40'd100000);
        push_commit(packet(1, 62'(pattern), 1'b1, '0, '0));
        drain(1000);
        command(READ_RX, 1, 40'd0);
      end
      fork
        reg_read_raw(address, value, done);
        begin
          while (!(reg_req && host_address == address))
            #0.1;
          #(0.5 + 3.1 * (phase / 2));
          reset_at = $realtime;
          core_reset(4.0);
        end
      join
      kept = phase % 2 == 0 ? !arguments_cleared : !results_cleared;
      if (!done)
        fail("register read lost in a core reset");
      else if (host_ack_time < reset_at + ACK_GRACE_NS) begin
        if (value != pattern)
          fail($sformatf("read of %h completed before the reset returned %h, expected %h", address, value, pattern));
      end
      else if (value != (kept ? pattern : 32'd0))
        fail($sformatf("read of %h carried out after the reset returned %h", address, value));
      wait_ports_open();
    end
    argument_known[2] = 1'b0;

    // in mid-traffic, with a register read waiting through the sweep
    for (int round = 0; round < 2; round++) begin
      setup_contexts(12, 12, 40'd1000000, 40'd4000000);
      fork
        random_traffic(100000);
        random_readies(100000);
      join_none
      wait_cycles(1200 + 400 * round);
      #(0.29 + 0.2 * round);
      rst_n = 1'b0;
      stop_traffic();
      #(6.6);
      rst_n = 1'b1;
      wait_cycles(20);

      // the register-port domain answers while the core sweeps
      reg_read(ADDR_ID, value);
      if (host_ack_time - host_raise_time > 60.0)
        fail($sformatf("ID read during the sweep took %0.0f ns", host_ack_time - host_raise_time));
      reg_read_raw(ADDR_STATUS, value, done);
      if (value != 32'h2)
        fail($sformatf("status during the sweep %h, expected core_reset alone", value));
      reg_read_raw(ADDR_ARG0, value, done);
      if (!done || host_ack_time < ports_open_time)
        fail("register read during the sweep not carried out after it");
      else if (argument_known[0] && value != arguments[0])
        fail($sformatf("register read after the sweep returned %h", value));
      #(ACK_GRACE_NS);
      reg_read(ADDR_STATUS, value);
      if (value[1:0] != 2'b11)
        fail($sformatf("status after the core reset %h", value));
      reg_write(ADDR_STATUS, 32'h2);
      drain(2000);
      traffic_stop = 1'b0;
    end
    setup_contexts(12, 12, 40'd1000000, 40'd4000000);
    traffic_for(600);

    // with test_mode the synchronizer passes the pin straight through, two edges sooner
    drain(2000);
    edges = last_open_edge;
    test_mode = 1'b1;
    core_reset(5.0);
    wait_ports_open();
    test_mode = 1'b0;
    if (last_open_edge != edges - 2)
      fail($sformatf("with test_mode the ports open %0d edges after the reset, without it %0d", last_open_edge, edges));
    command(CONN_INIT, 3, 40'd100);
    push_commit(packet(3, 62'd1, 1'b1, '0, '0));
    push_commit(packet(1, 62'd1, 1'b1, '0, '0));
  endtask

  // register-port reset in mid-grant, while a command waits for event credit, in mid-traffic, and after the core
  // has carried out a CONN_INIT or STREAM_OPEN
  task automatic run_reg_reset();
    bit [31:0] value;
    bit done;
    int conn;
    int edges;
    bit [39:0] limit;
    realtime raised;

    start_up();
    register_map();
    setup_contexts(8, 8, 40'd1000000, 40'd4000000);
    fork
      random_traffic(100000);
      random_readies(100000);
    join_none

    // the grant is cut off at each phase and sent again
    for (int phase = 0; phase < 12; phase++) begin
      $display("grant cut off at phase %0d", phase);
      conn = 20 + phase;
      command(CONN_INIT, conn, 40'd5000);
      limit = 40'd70000 + 40'(phase);
      fork
        host_command(CONN_GRANT, conn, limit, done);
        begin
          while (!(reg_req && host_address == ADDR_COMMAND))
            #0.1;
          #(1.0 + 5.3 * phase);
          reg_reset(12.0);
        end
      join

      // an access at the first edge after the release
      @(negedge reg_clk);
      raised = $realtime;
      reg_read(ADDR_ID, value);
      edges = $rtoi((host_ack_time - raised) / 10.0 + 0.5);
      if (edges > 6)
        fail($sformatf("ID read after the register-port reset took %0d cycles", edges));
      #(ACK_GRACE_NS);
      reg_read(ADDR_STATUS, value);
      if (value[1] != 1'b1)
        fail($sformatf("status after the register-port reset %h", value));
      reg_write(ADDR_STATUS, 32'h2);
      command(CONN_GRANT, conn, limit);
      read_context(READ_AC, conn);
    end
    stop_traffic();
    drain(3000);
    traffic_stop = 1'b0;

    // a command held back by event credit is cut off, and the next one must get its own acknowledge
    $display("command held back by event credit");
    init_conn(30, 40'd1000);
    init_conn(31, 40'd777);
    command(STREAM_OPEN, 41, 40'd500);
    reg_write(ADDR_ARG0 + 16'd8, 32'hbeef_0002);
    // the next command comes while the old one waits, or after it has finished
    for (int round = 0; round < 4; round++) begin
      set_ready(2, 0, 1);
      for (int n = 0; n < 40; n++)
        commit_queue.push_back(packet(30, 62'(100 * round + n + 1), 1'b1, '0, '0));
      wait_cycles(300);
      fork
        host_command(round < 2 ? READ_AC : READ_RX, 31, 40'd0, done);
      join_none
      while (!(reg_req && host_address == ADDR_COMMAND))
        #0.1;
      #150.0;
      if (host_acknowledged)
        $display("command was not held back by event credit");
      reg_reset(12.0);
      while (job_lock)
        @(negedge clk);
      if (round >= 2) begin
        set_ready(2, 100, 1);
        drain(3000);
        #200.0;
      end
      fork
        begin
          if (round % 2 == 0) begin
            reg_write(ADDR_ARG0 + 16'd12, 32'hbeef_0010 + 32'(round));
            reg_read(ADDR_ARG0 + 16'd12, value);
          end
          else
            command(STREAM_GRANT, 41, 40'd9000 + 40'(round));
        end
        begin
          #200.0;
          set_ready(2, 100, 1);
        end
      join

      // the command that was cut off still ran
      drain(3000);
      apply_command(round < 2 ? READ_AC : READ_RX, 31, 40'd0);
      for (int n = 0; n < 4; n++)
        reg_read(ADDR_RESULT0 + 16'(4 * n), value);
      if (round % 2 == 1)
        read_context(READ_ST, 41);
    end

    // in mid-traffic with no command open, then core commands at once
    $display("register-port reset in mid-traffic");
    fork
      random_traffic(100000);
      random_readies(100000);
    join_none
    wait_cycles(500);
    #3.3;
    reg_reset(7.0);
    reg_read(ADDR_ARG0 + 16'd8, value);
    reg_read(ADDR_STATUS, value);
    wait_cycles(800);
    stop_traffic();
    traffic_stop = 1'b0;

    // init and open sent again, from one outcome
    drain(3000);
    if (worlds.size() > 1)
      settle_worlds();
    set_readies(100, 1);
    resend_init();
    resend_open();
  endtask

  // long backpressure on each output link, then random readies everywhere
  task automatic run_backpressure();
    start_up();
    setup_contexts(16, 16, 40'd2000000, 40'd8000000);
    fork
      random_traffic(100000);
      random_host(6);
    join_none
    for (int link = 0; link < 3; link++) begin
      set_ready(link, 0, 1);
      wait_cycles(600);
      set_readies(100, 1);
      wait_cycles(200);
    end
    set_readies(0, 1);
    wait_cycles(400);
    set_readies(100, 1);
    wait_cycles(200);
    set_readies(50, 1);
    wait_cycles(1000);
    set_readies(30, 40);
    wait_cycles(1500);
    set_readies(90, 200);
    wait_cycles(1500);
    fork
      random_readies(2000);
    join_none
    wait_cycles(2000);
    stop_traffic();
    traffic_stop = 1'b0;

    // order-dependent commands with the commit queue filled behind held readies
    drain(3000);
    cross_commands(90, 320);
  endtask

  // random mixed traffic against the model
  task automatic run_random();
    int conns;
    int spacing;
    conns = 16 + 8 * (seed % 2);

    // the third seed keeps every context in bank 0
    spacing = seed == 3 ? 4 : 1;
    start_up();
    traffic_conns.delete();
    traffic_slots.delete();
    // half the contexts have little credit and half almost all that the counters allow
    for (int n = 0; n < conns; n++) begin
      command(CONN_INIT, spacing * n, n % 2 == 0 ? 40'(random_below(200000)) : 40'h7f_0000_0000 + 40'(random64() % 64'h1_0000_0000));
      traffic_conns.push_back(spacing * n);
    end
    for (int n = 0; n < conns; n++) begin
      command(STREAM_OPEN, spacing * n, n % 2 == 0 ? 40'(random_below(1 << 22)) : 40'(random64()) | 40'h80_0000_0000);
      traffic_slots.push_back(spacing * n);
    end
    traffic_conns.push_back(1000);
    replay_percent = 6 + 4 * (seed % 3);
    jump_percent = 4 + 3 * (seed % 2);
    split_percent = 10 + 5 * (seed % 3);
    fork
      random_host(60);
    join_none
    traffic_for(12000);
  endtask

  // frames with 2^39 new bytes or more, which fail whatever the modulo of the connection credit gives
  localparam bit [39:0] TOP_CREDIT = 40'hff_ffff_ffff;
  int wrapped_frames = 0;

  // a frame that would pass if the room left modulo 2^40 were the only check
  function automatic void count_wrapped(bit [67:0] frame_data, int conn);
    bit [127:0] word;
    longint stop;
    longint fresh;
    bit [39:0] room;
    if (!frame_data[0])
      return;
    word = model.st[frame_data[10:1]];
    stop = longint'(frame_data[50:11]) + longint'(frame_data[66:51]);
    fresh = stop - longint'(word[39:0]);
    room = model.ac[conn][39:0] - model.ac[conn][79:40] - 40'(fresh);
    if (word[121] && !word[120] && stop <= longint'(word[119:80]) && fresh >= longint'(HALF40) && room < HALF40)
      wrapped_frames++;
  endfunction

  // ends near the top of the offsets, near 2^39 new bytes, near the credit left and near it plus 2^39, or among old bytes
  function automatic bit [67:0] top_frame(int conn, int slot);
    longint highest;
    longint room;
    longint stop;
    longint offset;
    int length;
    highest = longint'(model.st[slot][39:0]);
    room = longint'(40'(model.ac[conn][39:0] - model.ac[conn][79:40]));
    length = random_below(4) == 0 ? 0 : random_below(2000);
    case (random_below(6))
      0: stop = longint'(TOP_CREDIT) - longint'(random_below(4096)) + 2;
      1: stop = highest + longint'(HALF40) + longint'(random_below(7)) - 3;
      2: stop = highest + room + longint'(random_below(7)) - 3;
      3: stop = highest + longint'(HALF40) + room + longint'(random_below(7)) - 3;
      4: stop = highest + longint'(random64() % 64'(room + 1));
      default: stop = highest - longint'(random_below(3000));
    endcase
    offset = stop - longint'(length);
    if (offset < 0)
      offset = 0;
    if (offset > longint'(TOP_CREDIT))
      offset = longint'(TOP_CREDIT);
    return frame(slot, 40'(offset), length, 1'b0);
  endfunction

  task automatic new_bytes();
    bit [39:0] half;
    int conn;
    int slot_a;
    int slot_b;
    int conns[$];
    int slots[$];
    bit [61:0] number[int];
    bit [67:0] frame_a;
    bit [67:0] frame_b;
    half = HALF40;

    set_readies(100, 1);

    // 2^39 + 1001 new bytes against a connection credit of 1000
    reg_write(ADDR_ARG0, 32'd1000);
    reg_write(ADDR_ARG0 + 16'd4, 32'd0);
    command(CONN_INIT, 12, 40'd1000);
    reg_write(ADDR_ARG0, 32'hffff_ffff);
    reg_write(ADDR_ARG0 + 16'd4, 32'h0000_00ff);
    command(STREAM_OPEN, 34, TOP_CREDIT);
    push_directed("2^39 + 1001 new bytes on slot 34 against a credit of 1000",
                  packet(12, 62'd1, 1'b1, frame(34, half + 40'd1000, 1, 1'b0), '0), ACCEPTED, CONN_CREDIT, ABSENT);
    drain(1000);
    check_directed();
    read_context(READ_AC, 12);
    read_context(READ_ST, 34);

    // frame B alone, after A on another slot and after A on its own slot
    command(STREAM_OPEN, 35, TOP_CREDIT);
    command(STREAM_OPEN, 38, TOP_CREDIT);
    command(STREAM_OPEN, 43, TOP_CREDIT);
    command(STREAM_OPEN, 44, TOP_CREDIT);
    push_directed("frame B alone with 2^39 + 1001 new bytes on a credit of 1000",
                  packet(12, 62'd2, 1'b0, '0, frame(35, half + 40'd1000, 1, 1'b0)), ACCEPTED, ABSENT, CONN_CREDIT);
    push_directed("frame B alone with 2^39 new bytes on a credit of 1000",
                  packet(12, 62'd3, 1'b0, '0, frame(35, half - 40'd10, 10, 1'b0)), ACCEPTED, ABSENT, CONN_CREDIT);
    push_directed("frame B alone with 2^39 - 1 new bytes on a credit of 1000",
                  packet(12, 62'd4, 1'b0, '0, frame(35, half - 40'd11, 10, 1'b0)), ACCEPTED, ABSENT, CONN_CREDIT);
    push_directed("frame B with 2^39 + 401 new bytes after 600 of A on slot 38",
                  packet(12, 62'd5, 1'b1, frame(38, 40'd0, 600, 1'b0), frame(35, half + 40'd400, 1, 1'b0)),
                  ACCEPTED, OK, CONN_CREDIT);
    push_directed("frame B with 2^39 + 400 new bytes, the credit left and 2^39, after an empty A",
                  packet(12, 62'd6, 1'b0, frame(38, 40'd600, 0, 1'b0), frame(35, half + 40'd399, 1, 1'b0)),
                  ACCEPTED, OK, CONN_CREDIT);
    push_directed("frame B with 2^39 + 101 new bytes over 300 of A on slot 34",
                  packet(12, 62'd7, 1'b0, frame(34, 40'd0, 300, 1'b0), frame(34, half + 40'd400, 1, 1'b0)),
                  ACCEPTED, OK, CONN_CREDIT);
    push_directed("frame B spending the last 100 of the credit",
                  packet(12, 62'd8, 1'b0, '0, frame(35, 40'd0, 100, 1'b0)), ACCEPTED, ABSENT, OK);
    push_directed("2^39 + 1 new bytes with no credit left",
                  packet(12, 62'd9, 1'b0, frame(38, half + 40'd600, 1, 1'b0), '0), ACCEPTED, CONN_CREDIT, ABSENT);
    push_directed("frame B with 2^40 - 90 new bytes below frame A over the stream credit",
                  packet(12, 62'd10, 1'b0, frame(43, 40'hff_ffff_fffb, 10, 1'b0), frame(43, 40'hff_ffff_ff9c, 10, 1'b0)),
                  ACCEPTED, STREAM_CREDIT, CONN_CREDIT);
    push_directed("frame B with 2^39 + 21 new bytes just above a frame A that failed",
                  packet(12, 62'd11, 1'b0, frame(44, half + 40'd10, 1, 1'b0), frame(44, half + 40'd11, 10, 1'b0)),
                  ACCEPTED, CONN_CREDIT, CONN_CREDIT);
    drain(1000);
    check_directed();
    read_context(READ_AC, 12);
    read_context(READ_ST, 34);
    read_context(READ_ST, 35);
    read_context(READ_ST, 44);

    // outstanding credit of 2^39 - 1, the most that the host may leave
    command(CONN_INIT, 16, half - 40'd1);
    command(STREAM_OPEN, 40, TOP_CREDIT);
    command(STREAM_OPEN, 41, TOP_CREDIT);
    command(STREAM_OPEN, 42, TOP_CREDIT);
    push_directed("2^39 - 1 new bytes on a credit of 2^39 - 1",
                  packet(16, 62'd1, 1'b1, frame(40, half - 40'd2, 1, 1'b0), '0), ACCEPTED, OK, ABSENT);
    drain(1000);
    command(CONN_GRANT, 16, 40'hff_ffff_fffe);
    push_directed("frame B with 2^39 - 1 new bytes after old bytes of A on slot 40",
                  packet(16, 62'd2, 1'b1, frame(40, 40'd0, 100, 1'b0), frame(40, 40'hff_ffff_fffd, 1, 1'b0)),
                  ACCEPTED, OK, OK);
    drain(1000);
    command(CONN_GRANT, 16, 40'h7f_ffff_fffd);
    push_directed("frame B with 2^39 - 101 new bytes over 100 of A on slot 41",
                  packet(16, 62'd3, 1'b1, frame(41, 40'd0, 100, 1'b0), frame(41, half - 40'd2, 1, 1'b0)),
                  ACCEPTED, OK, OK);
    drain(1000);
    command(CONN_GRANT, 16, 40'hff_ffff_fffc);
    push_directed("frame B with 2^39 new bytes over 1 of A on slot 42",
                  packet(16, 62'd4, 1'b1, frame(42, 40'd0, 1, 1'b0), frame(42, half, 1, 1'b0)), ACCEPTED, OK, CONN_CREDIT);
    push_directed("frame B alone with 2^39 new bytes on a credit of 2^39 - 2",
                  packet(16, 62'd5, 1'b1, '0, frame(42, half + 40'd1, 0, 1'b0)), ACCEPTED, ABSENT, CONN_CREDIT);
    drain(1000);
    check_directed();
    read_context(READ_AC, 16);
    read_context(READ_ST, 40);
    read_context(READ_ST, 41);
    read_context(READ_ST, 42);

    // random frames near the top of the offsets, each drawn once the one before has been applied
    for (int n = 0; n < 4; n++) begin
      conns.push_back(100 + n);
      command(CONN_INIT, 100 + n, 40'(random64()) & (half - 40'd1));
      number[100 + n] = 62'd1;
    end
    for (int n = 0; n < 8; n++) begin
      slots.push_back(100 + n);
      command(STREAM_OPEN, 100 + n, TOP_CREDIT);
    end
    for (int n = 0; n < 800; n++) begin
      if (n % 25 == 24) begin
        drain(1000);
        conn = conns[random_below(4)];
        command(CONN_GRANT, conn, model.ac[conn][79:40] + (40'(random64()) & (half - 40'd1)));
      end
      while (commit_queue.size() > 0)
        @(negedge clk);
      conn = conns[random_below(4)];
      slot_a = slots[random_below(8)];
      frame_a = top_frame(conn, slot_a);
      frame_b = '0;
      count_wrapped(frame_a, conn);
      if (random_below(100) < 40) begin
        slot_b = random_below(100) < 40 ? slot_a : slots[random_below(8)];
        frame_b = top_frame(conn, slot_b);
      end
      else if (random_below(100) < 20) begin
        frame_b = frame_a;
        frame_a = '0;
      end
      push_commit(packet(conn, number[conn], random_below(2) == 0, frame_a, frame_b));
      number[conn] += 62'(1 + random_below(2));
    end
    drain(2000);
    foreach (conns[n])
      read_context(READ_AC, conns[n]);
    $display("random frames with 2^39 new bytes or more that the room modulo 2^40 alone lets through: %0d", wrapped_frames);
    if (wrapped_frames < 20)
      fail($sformatf("only %0d random frames with 2^39 new bytes or more within the room modulo 2^40", wrapped_frames));
  endtask

  // a CONN_INIT or STREAM_OPEN cut off by the register-port reset after the core has carried it out, then sent again
  bit [15:0] stream_tags[$];
  bit stream_stop = 1'b0;
  bit stream_running = 1'b0;

  // one commit every three cycles, each with ten bytes on the slot when one is given
  task automatic commit_stream(int conn, bit [61:0] first, int slot);
    bit [255:0] data;
    stream_tags.delete();
    stream_running = 1'b1;
    for (int n = 0; !stream_stop; n++) begin
      data = packet(conn, first + 62'(n), 1'b1, slot >= 0 ? frame(slot, 40'(10 * n), 10, 1'b0) : '0, '0);
      stream_tags.push_back(data[87:72]);
      commit_queue.push_back(data);
      wait_cycles(3);
    end
    stream_running = 1'b0;
  endtask

  task automatic stop_stream();
    stream_stop = 1'b1;
    while (stream_running)
      @(negedge clk);
    stream_stop = 1'b0;
  endtask

  task automatic send_command(bit [3:0] opcode, int index, bit [39:0] argument, output bit done);
    bit [31:0] ignored;
    acquire_host();
    add_access(1'b1, ADDR_ARG0, argument[31:0], 1'b1);
    add_access(1'b1, ADDR_ARG0 + 16'd4, {24'd0, argument[39:32]}, 1'b1);
    add_access(1'b1, ADDR_COMMAND, {6'd0, 10'(index), 12'd0, opcode}, 1'b1);
    run_job(done, ignored);
  endtask

  // the first verdict of the stream that shows the command carried out brings the reset, before reg_ack rises
  task automatic cut_off(int conn, bit frame_ok, output int position);
    int seen;
    int waited;
    realtime raised;
    bit [63:0] verdict;
    position = -1;
    seen = verdict_total;
    waited = 0;
    while (!(reg_req && host_address == ADDR_COMMAND))
      @(negedge clk);
    raised = $realtime;
    while (position < 0 && waited < 5000) begin
      @(negedge clk);
      waited++;
      if (verdict_total == seen)
        continue;
      seen = verdict_total;
      verdict = last_verdict;
      if (int'(verdict[25:16]) == conn && (frame_ok ? verdict[31:28] == OK : verdict[27:26] == ACCEPTED)) begin
        foreach (stream_tags[n])
          if (stream_tags[n] == verdict[15:0])
            position = n;
      end
    end
    if (position < 0) begin
      fail($sformatf("no verdict of the stream on connection %0d shows the command carried out", conn));
      return;
    end
    if (host_acknowledged || reg_ack === 1'b1) begin
      fail($sformatf("command on connection %0d acknowledged before the register-port reset", conn));
      return;
    end
    $display("command raised at %0.1f ns, carried out by commit %0d of the stream, register-port reset at %0.1f ns",
             raised, position, $realtime);
    reg_reset(20.0);
  endtask

  task automatic resend_init();
    bit done;
    int position;
    bit [61:0] number;
    bit [61:0] next;

    command(CONN_CLOSE, 40, 40'd0);
    command(STREAM_OPEN, 44, 40'd100000);
    fork
      commit_stream(40, 62'd5000, -1);
    join_none
    wait_cycles(30);
    fork
      send_command(CONN_INIT, 40, 40'd1000, done);
    join_none
    cut_off(40, 1'b0, position);
    while (job_lock)
      @(negedge clk);
    if (host_acknowledged)
      fail("first CONN_INIT of 40 acknowledged through the register-port reset");

    // 300 bytes of credit spent between the two copies
    stop_stream();
    number = 62'd5000 + 62'(position);
    next = 62'd5000 + 62'(stream_tags.size());
    push_directed("300 bytes on connection 40 between the two copies of CONN_INIT",
                  packet(40, next, 1'b1, frame(44, 40'd0, 300, 1'b0), '0), ACCEPTED, OK, ABSENT);
    drain(2000);

    send_command(CONN_INIT, 40, 40'd1000, done);
    if (!done)
      fail("second CONN_INIT of 40 not completed");
    push_directed($sformatf("a replay on connection 40 after CONN_INIT was sent again (packet %0d)", number),
                  packet(40, number, 1'b0, '0, '0), DUPLICATE, ABSENT, ABSENT);
    push_directed("800 bytes on connection 40 with 300 of its 1000 spent before CONN_INIT was sent again",
                  packet(40, next + 62'd1, 1'b1, frame(44, 40'd300, 800, 1'b0), '0), ACCEPTED, CONN_CREDIT, ABSENT);
    drain(1000);
    check_directed();
    read_context(READ_AC, 40);
    read_context(READ_RX, 40);
  endtask

  task automatic resend_open();
    bit done;
    int position;
    bit [61:0] next;
    bit [39:0] final_size;

    command(CONN_INIT, 41, 40'd1000000);
    command(STREAM_CLOSE, 52, 40'd0);
    fork
      commit_stream(41, 62'd100, 52);
    join_none
    wait_cycles(30);
    fork
      send_command(STREAM_OPEN, 52, 40'd100000, done);
    join_none
    cut_off(41, 1'b1, position);
    while (job_lock)
      @(negedge clk);
    if (host_acknowledged)
      fail("first STREAM_OPEN of 52 acknowledged through the register-port reset");

    // a FIN between the two copies
    stop_stream();
    next = 62'd100 + 62'(stream_tags.size());
    final_size = 40'(10 * stream_tags.size() + 10);
    push_directed("a FIN on slot 52 between the two copies of STREAM_OPEN",
                  packet(41, next, 1'b1, frame(52, final_size - 40'd10, 10, 1'b1), '0), ACCEPTED, OK, ABSENT);
    drain(2000);

    send_command(STREAM_OPEN, 52, 40'd100000, done);
    if (!done)
      fail("second STREAM_OPEN of 52 not completed");
    push_directed("a frame past the final size of slot 52 after STREAM_OPEN was sent again",
                  packet(41, next + 62'd1, 1'b1, frame(52, final_size, 10, 1'b0), '0), ACCEPTED, FINAL_SIZE, ABSENT);
    drain(1000);
    check_directed();
    read_context(READ_ST, 52);
  endtask
endmodule
