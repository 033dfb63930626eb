module read_gate_path #(
  parameter MUTANT = 0
) (
  input          clk,
  input          reg_clk,
  input          rst_n,
  input          reg_rst_n,

  input          reg_req,
  output         reg_ack,
  input          reg_we,
  input  [15:0]  reg_addr,
  input  [31:0]  reg_wdata,
  output [31:0]  reg_rdata,

  output         host_op_valid,
  input          host_op_ready,
  output [3:0]   host_op_code,
  output [9:0]   host_op_index,
  output [39:0]  host_op_arg,
  input          host_op_done,
  input  [127:0] host_op_rdata,

  output         sweep_active,
  output [7:0]   sweep_addr,
  output         core_ready,
  output         core_rst_n
);

  wire        reg_rst_sync_n;
  wire        req_level;
  wire        req_we;
  wire [13:0] req_addr;
  wire [31:0] req_wdata;
  wire        core_ack_level;
  wire [31:0] read_data;

  qrx_reset_sync core_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(1'b0),
    .rst_n_out(core_rst_n)
  );

  qrx_reset_sync reg_reset_sync (
    .clk(reg_clk),
    .rst_n_in(reg_rst_n),
    .test_mode(1'b0),
    .rst_n_out(reg_rst_sync_n)
  );

  qrx_host_port host_port (
    .*,
    .rst_n(reg_rst_sync_n)
  );

  generate
    if (MUTANT) begin : core
      qrx_host_engine_mutant host_engine (
        .*,
        .rst_n(core_rst_n),
        .scan_en(1'b0)
      );
    end else begin : core
      qrx_host_engine host_engine (
        .*,
        .rst_n(core_rst_n),
        .scan_en(1'b0)
      );
    end
  endgenerate

endmodule

// every register and latch of one copy but those of the read path
`define COMMON_STATE(copy) { \
  copy.core_reset_sync.first, copy.core_reset_sync.second, \
  copy.reg_reset_sync.first, copy.reg_reset_sync.second, \
  copy.host_port.core_sync.first, copy.host_port.core_sync.second, \
  copy.host_port.request, copy.host_port.sample_we, copy.host_port.sample_addr, \
  copy.host_port.sample_wdata, copy.host_port.core_reset, copy.host_port.state, \
  copy.host_port.level, copy.host_port.acknowledge, \
  copy.core.host_engine.level_sync.first, copy.core.host_engine.level_sync.second, \
  copy.core.host_engine.sweeping, copy.core.host_engine.sweep_count, \
  copy.core.host_engine.ready, copy.core.host_engine.state, \
  copy.core.host_engine.dropped, copy.core.host_engine.acknowledge, \
  copy.core.host_engine.op_valid, copy.core.host_engine.copy_we, \
  copy.core.host_engine.copy_addr, copy.core.host_engine.copy_wdata, \
  copy.core.host_engine.argument[0].value, copy.core.host_engine.argument[1].value, \
  copy.core.host_engine.argument[2].value, copy.core.host_engine.argument[3].value, \
  copy.core.host_engine.results, \
  copy.core.host_engine.copy_gate.latch.enabled, \
  copy.core.host_engine.argument[0].argument_gate.latch.enabled, \
  copy.core.host_engine.argument[1].argument_gate.latch.enabled, \
  copy.core.host_engine.argument[2].argument_gate.latch.enabled, \
  copy.core.host_engine.argument[3].argument_gate.latch.enabled, \
  copy.core.host_engine.results_gate.latch.enabled}

`define READ_STATE(copy) { \
  copy.host_port.rdata, copy.core.host_engine.read_register, \
  copy.core.host_engine.read_gate.latch.enabled}

module formal_read_gate #(
  parameter CLOCK_RELATION = 1,
  parameter READ_PROBE = 0,
  parameter QUICK = 0
) (
  input          clk,
  input          reg_clk,
  input          rst_n,
  input          reg_rst_n,
  input          reg_req,
  input          reg_we,
  input  [15:0]  reg_addr,
  input  [31:0]  reg_wdata,
  input          host_op_ready,
  input          host_op_done,
  input  [127:0] host_op_rdata
);

  wire         golden_reg_ack;
  wire [31:0]  golden_reg_rdata;
  wire         golden_host_op_valid;
  wire [3:0]   golden_host_op_code;
  wire [9:0]   golden_host_op_index;
  wire [39:0]  golden_host_op_arg;
  wire         golden_sweep_active;
  wire [7:0]   golden_sweep_addr;
  wire         golden_core_ready;
  wire         golden_core_rst_n;

  wire         mutant_reg_ack;
  wire [31:0]  mutant_reg_rdata;
  wire         mutant_host_op_valid;
  wire [3:0]   mutant_host_op_code;
  wire [9:0]   mutant_host_op_index;
  wire [39:0]  mutant_host_op_arg;
  wire         mutant_sweep_active;
  wire [7:0]   mutant_sweep_addr;
  wire         mutant_core_ready;
  wire         mutant_core_rst_n;

  read_gate_path #(.MUTANT(0)) golden (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_ack(golden_reg_ack),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(golden_reg_rdata),
    .host_op_valid(golden_host_op_valid),
    .host_op_ready(host_op_ready),
    .host_op_code(golden_host_op_code),
    .host_op_index(golden_host_op_index),
    .host_op_arg(golden_host_op_arg),
    .host_op_done(host_op_done),
    .host_op_rdata(host_op_rdata),
    .sweep_active(golden_sweep_active),
    .sweep_addr(golden_sweep_addr),
    .core_ready(golden_core_ready),
    .core_rst_n(golden_core_rst_n)
  );

  read_gate_path #(.MUTANT(1)) mutant (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_ack(mutant_reg_ack),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(mutant_reg_rdata),
    .host_op_valid(mutant_host_op_valid),
    .host_op_ready(host_op_ready),
    .host_op_code(mutant_host_op_code),
    .host_op_index(mutant_host_op_index),
    .host_op_arg(mutant_host_op_arg),
    .host_op_done(host_op_done),
    .host_op_rdata(host_op_rdata),
    .sweep_active(mutant_sweep_active),
    .sweep_addr(mutant_sweep_addr),
    .core_ready(mutant_core_ready),
    .core_rst_n(mutant_core_rst_n)
  );

  // the script turns these two into flops of the solver's own step, so
  // first_step is high in the initial state only.
  reg first_step = 1'b1;
  reg clk_phase = 1'b1;

  always @(posedge clk) begin
    first_step <= 1'b0;
    clk_phase <= !clk_phase;
  end

  // the proof and the cover start both copies just after the release of
  // the two resets, because the interface defines behaviour from reset only.
  // every register with a reset holds its reset value, each synchronizer
  // holds the reset value of its source, and the data registers without a
  // reset (samples, copies, arguments, results, the golden read register,
  // rdata) hold any value. the mutant read register holds the read value,
  // which it takes at every clk edge. the sweep may stand at any count, as
  // it does while the port stays idle, so that a cover need not wait for it.
  // both resets may be asserted again at any later step. the deep trace
  // search starts in reset from the fixed power-up instead.
  always @* begin
    if (first_step) begin
      assume (clk);
      assume (`COMMON_STATE(golden) == `COMMON_STATE(mutant));
      if (QUICK) begin
        assume (!rst_n && !reg_rst_n);
        assume (`READ_STATE(golden) == `READ_STATE(mutant));
      end else begin
        assume (golden.core_reset_sync.first && golden.core_reset_sync.second);
        assume (golden.reg_reset_sync.first && golden.reg_reset_sync.second);
        assume (golden.host_port.state == 2'd0);
        assume (!golden.host_port.request && !golden.host_port.level && !golden.host_port.acknowledge);
        assume (golden.host_port.core_reset);
        assume (golden.host_port.core_sync.first == 2'd0 && golden.host_port.core_sync.second == 2'd0);
        assume (golden.core.host_engine.state == 3'd0);
        assume (!golden.core.host_engine.dropped && !golden.core.host_engine.acknowledge);
        assume (!golden.core.host_engine.op_valid);
        assume (golden.core.host_engine.sweeping && !golden.core.host_engine.ready);
        assume (!golden.core.host_engine.level_sync.first && !golden.core.host_engine.level_sync.second);
        assume (mutant.core.host_engine.read_gate.latch.enabled);
        assume (mutant.core.host_engine.read_register == mutant.core.host_engine.read_value);
      end
    end
  end

  // for the deep trace search only, the core reset is not asserted again and
  // clk toggles at every step.
  always @* begin
    if (QUICK) begin
      assume (clk == clk_phase);
      if (!first_step)
        assume (rst_n);
    end
  end

  // clock relation
  // the clock domain counts its own edges since it last saw a rise of
  // reg_clk, and a rise is allowed only once it has counted four.
  reg [1:0] reg_rises = 2'd0;
  reg [1:0] rises_seen = 2'd0;
  reg [2:0] clk_edges = 3'd4;

  always @(posedge reg_clk)
    reg_rises <= reg_rises + 2'd1;

  always @(posedge clk) begin
    if (rises_seen != reg_rises) begin
      rises_seen <= reg_rises;
      clk_edges <= 3'd1;
    end else if (clk_edges != 3'd4) begin
      clk_edges <= clk_edges + 3'd1;
    end
  end

  always @* begin
    if (CLOCK_RELATION)
      assume ((reg_rises == rises_seen) || ((reg_rises == rises_seen + 2'd1) && (clk_edges == 3'd4)));
  end

  // reg_rdata is valid while reg_ack is high, if the edge that raised
  // reg_ack loaded it
  wire local_read = golden.host_port.start && golden.host_port.local_hit && !golden.host_port.sample_we;
  wire core_read = (golden.host_port.state == 2'd2) && golden.host_port.core_ack && !golden.host_port.sample_we;

  reg read_acknowledged = 1'b0;
  reg core_read_acknowledged = 1'b0;

  always @(posedge reg_clk) begin
    if (!golden_reg_ack) begin
      read_acknowledged <= local_read || core_read;
      core_read_acknowledged <= core_read;
    end
  end

  // handshake invariants
  // the core acts on the request level one clk edge after its second
  // synchronizer stage takes it, so from the third clk edge after a reg_clk
  // rise it acts on the level that the port drives now, and before that on
  // the level that the port drove before the rise.
  reg level_before = 1'b0;

  always @(posedge reg_clk)
    level_before <= golden.host_port.level;

  wire [2:0] clk_edges_since = (reg_rises != rises_seen) ? 3'd0 : clk_edges;
  wire       port_level = golden.host_port.level;
  wire       core_level = (clk_edges_since >= 3'd3) ? port_level : level_before;

  wire [1:0] port_state = golden.host_port.state;
  wire       port_reset_second = golden.reg_reset_sync.second;
  wire       ack_first = golden.host_port.core_sync.first[1];
  wire       ack_second = golden.host_port.core_sync.second[1];
  wire       level_first = golden.core.host_engine.level_sync.first;
  wire       level_second = golden.core.host_engine.level_sync.second;

  wire [2:0]  engine_state = golden.core.host_engine.state;
  wire        engine_dropped = golden.core.host_engine.dropped;
  wire        engine_ack = golden.core.host_engine.acknowledge;
  wire        copy_we = golden.core.host_engine.copy_we;
  wire        engine_busy = (engine_state == 3'd2) || (engine_state == 3'd3);
  wire        engine_live = (engine_state == 3'd1) || (engine_state == 3'd4) || (engine_busy && !engine_dropped);
  wire        copy_current = (copy_we == golden.host_port.sample_we) &&
                             (golden.core.host_engine.copy_addr == golden.host_port.sample_addr) &&
                             (golden.core.host_engine.copy_wdata == golden.host_port.sample_wdata);
  wire [31:0] read_value = golden.core.host_engine.read_value;
  wire        read_settled = (golden.core.host_engine.read_register == read_value) &&
                             (mutant.core.host_engine.read_register == read_value);

  always @* begin
    if (CLOCK_RELATION && !QUICK && !READ_PROBE) begin
      // clock relation
      assert ((clk_edges >= 3'd1) && (clk_edges <= 3'd4));

      // request level synchronizer
      if (clk_edges_since >= 3'd1)
        assert (level_first == port_level);
      if (clk_edges_since >= 3'd2)
        assert (level_second == port_level);
      if (clk_edges_since <= 3'd1)
        assert (level_second == level_before);
      if (clk_edges_since == 3'd0)
        assert (level_first == level_before);

      // port states
      assert (port_level == (port_state == 2'd2));
      if (port_state == 2'd1)
        assert (!level_before && !ack_first);

      // engine states
      assert (engine_ack == (engine_state == 3'd4));
      if (engine_busy)
        assert (copy_we);
      if (!core_level)
        assert (!engine_live);
      if (engine_live)
        assert (copy_current);
      if ((engine_state == 3'd4) && !copy_we)
        assert (read_settled);

      // an acknowledge on its way to the port belongs to the port's command
      if ((port_state == 2'd2) && (ack_first || ack_second))
        assert (copy_current && (copy_we || read_settled));
    end
  end

  // outputs, and the invariant that the read path alone can differ
  always @* begin
    if (!READ_PROBE) begin
      assert (`COMMON_STATE(golden) == `COMMON_STATE(mutant));
      assert (golden_reg_ack == mutant_reg_ack);
      if (golden_reg_ack && read_acknowledged)
        assert (golden_reg_rdata == mutant_reg_rdata);
      assert (golden_host_op_valid == mutant_host_op_valid);
      assert (golden_host_op_code == mutant_host_op_code);
      assert (golden_host_op_index == mutant_host_op_index);
      assert (golden_host_op_arg == mutant_host_op_arg);
      assert (golden_sweep_active == mutant_sweep_active);
      assert (golden_sweep_addr == mutant_sweep_addr);
      assert (golden_core_ready == mutant_core_ready);
      assert (golden_core_rst_n == mutant_core_rst_n);
    end
  end

  // the probe must fail. its trace shows a core read acknowledged with a
  // nonzero word, far deeper than a cover search reaches in time.
  always @* begin
    if (READ_PROBE)
      assert (!(golden_reg_ack && core_read_acknowledged && (golden_reg_rdata != 32'd0)));
  end

  // reach a core read whose read registers differed while the port waited
  // for it, and each reset in the middle of a command
  reg read_registers_differed = 1'b0;

  always @(posedge clk) begin
    if (port_state == 2'd0)
      read_registers_differed <= 1'b0;
    else if ((port_state == 2'd2) && (golden.core.host_engine.read_register != mutant.core.host_engine.read_register))
      read_registers_differed <= 1'b1;
  end

  always @* begin
    cover (golden_reg_ack && core_read_acknowledged && read_registers_differed && (golden_reg_rdata != 32'd0));
    cover ((port_state == 2'd2) && !golden_core_rst_n && (engine_state == 3'd4));
    cover (!port_reset_second && engine_live && (engine_state == 3'd4));
  end

endmodule
