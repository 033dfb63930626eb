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

  // The script turns these two into flops of the solver's own step, so
  // first_step is high in the initial state only.
  reg first_step = 1'b1;
  reg clk_phase = 1'b1;

  always @(posedge clk) begin
    first_step <= 1'b0;
    clk_phase <= !clk_phase;
  end

  // Both copies start in reset from the same power-up state. clk starts
  // high, so that each latch of a clock gate shows the state it holds.
  always @* begin
    if (first_step) begin
      assume (clk && !rst_n && !reg_rst_n);
      assume (`COMMON_STATE(golden) == `COMMON_STATE(mutant));
      assume (`READ_STATE(golden) == `READ_STATE(mutant));
    end
  end

  // Trace searches only: the core reset is not asserted again, and clk
  // toggles at every step, without the clock relation only during the sweep.
  always @* begin
    if (QUICK) begin
      if (golden_sweep_active || CLOCK_RELATION)
        assume (clk == clk_phase);
      if (!first_step)
        assume (rst_n);
    end
  end

  // clock relation
  // The clock domain counts its own edges since it last saw a rise of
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

  // The probe must fail. Its trace shows a core read acknowledged with a
  // nonzero word, far deeper than a cover search reaches in time.
  always @* begin
    if (READ_PROBE)
      assert (!(golden_reg_ack && core_read_acknowledged && (golden_reg_rdata != 32'd0)));
  end

  always @*
    cover (golden.core.host_engine.read_register != mutant.core.host_engine.read_register);

endmodule
