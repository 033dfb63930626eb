// Counters bound into the frozen RTL and testbench, one for each register
// word on the free clock. The load enable of each word is the condition under
// which the RTL assigns it, a synchronous reset included. A word that the RTL
// assigns on every cycle is bound with its enable tied high and HAS_ENABLE 0.
// The enables follow rtl/ as frozen at release 1.1, so a change of the RTL
// needs them read again.
`timescale 1ns/1ps

module load_share_count #(
  parameter string WORD = "",
  parameter int    BITS = 1,
  parameter bit    HAS_ENABLE = 1
) (
  input            clock,
  input            enable,
  input [BITS-1:0] value
);
  longint unsigned cycles = 0, loads = 0, changes = 0;
  logic [BITS-1:0] last;
  bit              seen = 0;

  always @(posedge clock) begin
    cycles++;
    if (enable) loads++;
    if (seen && value != last) changes++;
    last = value;
    seen = 1;
  end

  final $display("LOADSHARE\t%m\t%s\t%0d\t%0d\t%0d\t%0d\t%0d", WORD, BITS, HAS_ENABLE, cycles, loads, changes);
endmodule

// fifo control, and each tail word on a push at its pointer
bind qrx_fifo load_share_count #("head_valid", 1, 1) ls_head_valid (clk, !rst_n || head_from_push || head_from_tail || pop, head_valid);
bind qrx_fifo load_share_count #("read_pointer", $bits(read_pointer), 1) ls_read_pointer (clk, !rst_n || tail_pop, read_pointer);
bind qrx_fifo load_share_count #("write_pointer", $bits(write_pointer), 1) ls_write_pointer (clk, !rst_n || tail_push, write_pointer);
bind qrx_fifo load_share_count #("tail_count", $bits(tail_count), 0) ls_tail_count (clk, 1'b1, tail_count);
bind qrx_fifo load_share_count #("total", $bits(total), 0) ls_total (clk, 1'b1, total);
bind qrx_fifo load_share_count #("full", 1, 0) ls_full (clk, 1'b1, full);
bind qrx_fifo load_share_tail #(WIDTH, TAIL_DEPTH, POINTER_WIDTH) ls_tail (clk, tail_push, write_pointer, tail);

module load_share_tail #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1,
  parameter int POINTER_WIDTH = 1
) (
  input                     clock,
  input                     tail_push,
  input [POINTER_WIDTH-1:0] write_pointer,
  input [WIDTH-1:0]         tail [0:DEPTH-1]
);
  for (genvar word = 0; word < DEPTH; word++) begin : entry
    load_share_count #($sformatf("tail[%0d]", word), WIDTH, 1) count (
      clock, tail_push && (write_pointer == word[POINTER_WIDTH-1:0]), tail[word]);
  end
endmodule

// commit queue pointers and count
bind qrx_commit_queue load_share_count #("write_index", $bits(write_index), 1) ls_write_index (clk, !rst_n || push, write_index);
bind qrx_commit_queue load_share_count #("read_index", $bits(read_index), 1) ls_read_index (clk, !rst_n || pop, read_index);
bind qrx_commit_queue load_share_count #("occupancy", $bits(occupancy), 0) ls_occupancy (clk, 1'b1, occupancy);
bind qrx_commit_queue load_share_count #("ready", 1, 0) ls_ready (clk, 1'b1, ready);

// decode valid flags and credit
bind qrx_decode load_share_count #("head_valid", 1, 0) ls_head_valid (clk, 1'b1, head_valid);
bind qrx_decode load_share_count #("second_valid", 1, 0) ls_second_valid (clk, 1'b1, second_valid);
bind qrx_decode load_share_count #("outstanding", $bits(outstanding), 0) ls_outstanding (clk, 1'b1, outstanding);
bind qrx_decode load_share_count #("ready", 1, 0) ls_ready (clk, 1'b1, ready);
bind qrx_decode load_share_count #("address_valid", 1, 0) ls_address_valid (clk, 1'b1, address_valid);
bind qrx_decode load_share_count #("sample_valid", 1, 0) ls_sample_valid (clk, 1'b1, sample_valid);
bind qrx_decode load_share_count #("word_valid", 1, 0) ls_word_valid (clk, 1'b1, word_valid);
bind qrx_decode load_share_count #("bounds_valid", 1, 0) ls_bounds_valid (clk, 1'b1, bounds_valid);

// issue state with an enable
bind qrx_issue load_share_count #("decode_first", 1, 1) ls_decode_first (clk, !rst_n || decode_grant || (issue_rx && decode_clash), decode_first);
bind qrx_issue load_share_count #("host_seen", 1, 1) ls_host_seen (clk, !rst_n || host_op_ready || !host_op_valid || !host_seen, host_seen);
bind qrx_issue load_share_count #("host_barrier", $bits(host_barrier), 1) ls_host_barrier (clk,
  !rst_n || (!(host_op_ready || !host_op_valid) && (!host_seen || (queue_pop && (host_barrier != 0)))), host_barrier);
// issue stages, selects and credits
bind qrx_issue load_share_count #("ad_valid", $bits(ad_valid), 0) ls_ad_valid (clk, 1'b1, ad_valid);
bind qrx_issue load_share_count #("ad_host", $bits(ad_host), 0) ls_ad_host (clk, 1'b1, ad_host);
bind qrx_issue load_share_count #("ad_code", $bits(ad_code), 0) ls_ad_code (clk, 1'b1, ad_code);
bind qrx_issue load_share_count #("ad_split_second", $bits(ad_split_second), 0) ls_ad_split_second (clk, 1'b1, ad_split_second);
bind qrx_issue load_share_count #("ad_same_slot", $bits(ad_same_slot), 0) ls_ad_same_slot (clk, 1'b1, ad_same_slot);
bind qrx_issue load_share_count #("ad_holds_event", $bits(ad_holds_event), 0) ls_ad_holds_event (clk, 1'b1, ad_holds_event);
bind qrx_issue load_share_count #("ad_push_verdict", $bits(ad_push_verdict), 0) ls_ad_push_verdict (clk, 1'b1, ad_push_verdict);
bind qrx_issue load_share_count #("ad_has_rx", $bits(ad_has_rx), 0) ls_ad_has_rx (clk, 1'b1, ad_has_rx);
bind qrx_issue load_share_count #("ad_has_ac", $bits(ad_has_ac), 0) ls_ad_has_ac (clk, 1'b1, ad_has_ac);
bind qrx_issue load_share_count #("ad_has_sta", $bits(ad_has_sta), 0) ls_ad_has_sta (clk, 1'b1, ad_has_sta);
bind qrx_issue load_share_count #("ad_has_stb", $bits(ad_has_stb), 0) ls_ad_has_stb (clk, 1'b1, ad_has_stb);
bind qrx_issue load_share_count #("ad_conn", $bits(ad_conn), 0) ls_ad_conn (clk, 1'b1, ad_conn);
bind qrx_issue load_share_count #("ad_sta_slot", $bits(ad_sta_slot), 0) ls_ad_sta_slot (clk, 1'b1, ad_sta_slot);
bind qrx_issue load_share_count #("ad_stb_slot", $bits(ad_stb_slot), 0) ls_ad_stb_slot (clk, 1'b1, ad_stb_slot);
bind qrx_issue load_share_count #("rd_valid", $bits(rd_valid), 0) ls_rd_valid (clk, 1'b1, rd_valid);
bind qrx_issue load_share_count #("rd_host", $bits(rd_host), 0) ls_rd_host (clk, 1'b1, rd_host);
bind qrx_issue load_share_count #("rd_code", $bits(rd_code), 0) ls_rd_code (clk, 1'b1, rd_code);
bind qrx_issue load_share_count #("rd_split_second", $bits(rd_split_second), 0) ls_rd_split_second (clk, 1'b1, rd_split_second);
bind qrx_issue load_share_count #("rd_same_slot", $bits(rd_same_slot), 0) ls_rd_same_slot (clk, 1'b1, rd_same_slot);
bind qrx_issue load_share_count #("rd_holds_event", $bits(rd_holds_event), 0) ls_rd_holds_event (clk, 1'b1, rd_holds_event);
bind qrx_issue load_share_count #("rd_push_verdict", $bits(rd_push_verdict), 0) ls_rd_push_verdict (clk, 1'b1, rd_push_verdict);
bind qrx_issue load_share_count #("rd_has_rx", $bits(rd_has_rx), 0) ls_rd_has_rx (clk, 1'b1, rd_has_rx);
bind qrx_issue load_share_count #("rd_has_ac", $bits(rd_has_ac), 0) ls_rd_has_ac (clk, 1'b1, rd_has_ac);
bind qrx_issue load_share_count #("rd_has_sta", $bits(rd_has_sta), 0) ls_rd_has_sta (clk, 1'b1, rd_has_sta);
bind qrx_issue load_share_count #("rd_has_stb", $bits(rd_has_stb), 0) ls_rd_has_stb (clk, 1'b1, rd_has_stb);
bind qrx_issue load_share_count #("rd_conn", $bits(rd_conn), 0) ls_rd_conn (clk, 1'b1, rd_conn);
bind qrx_issue load_share_count #("rd_sta_slot", $bits(rd_sta_slot), 0) ls_rd_sta_slot (clk, 1'b1, rd_sta_slot);
bind qrx_issue load_share_count #("rd_stb_slot", $bits(rd_stb_slot), 0) ls_rd_stb_slot (clk, 1'b1, rd_stb_slot);
bind qrx_issue load_share_count #("md_valid", $bits(md_valid), 0) ls_md_valid (clk, 1'b1, md_valid);
bind qrx_issue load_share_count #("md_host", $bits(md_host), 0) ls_md_host (clk, 1'b1, md_host);
bind qrx_issue load_share_count #("md_code", $bits(md_code), 0) ls_md_code (clk, 1'b1, md_code);
bind qrx_issue load_share_count #("md_split_second", $bits(md_split_second), 0) ls_md_split_second (clk, 1'b1, md_split_second);
bind qrx_issue load_share_count #("md_same_slot", $bits(md_same_slot), 0) ls_md_same_slot (clk, 1'b1, md_same_slot);
bind qrx_issue load_share_count #("md_holds_event", $bits(md_holds_event), 0) ls_md_holds_event (clk, 1'b1, md_holds_event);
bind qrx_issue load_share_count #("md_push_verdict", $bits(md_push_verdict), 0) ls_md_push_verdict (clk, 1'b1, md_push_verdict);
bind qrx_issue load_share_count #("md_has_rx", $bits(md_has_rx), 0) ls_md_has_rx (clk, 1'b1, md_has_rx);
bind qrx_issue load_share_count #("md_has_ac", $bits(md_has_ac), 0) ls_md_has_ac (clk, 1'b1, md_has_ac);
bind qrx_issue load_share_count #("md_has_sta", $bits(md_has_sta), 0) ls_md_has_sta (clk, 1'b1, md_has_sta);
bind qrx_issue load_share_count #("md_has_stb", $bits(md_has_stb), 0) ls_md_has_stb (clk, 1'b1, md_has_stb);
bind qrx_issue load_share_count #("md_conn", $bits(md_conn), 0) ls_md_conn (clk, 1'b1, md_conn);
bind qrx_issue load_share_count #("md_sta_slot", $bits(md_sta_slot), 0) ls_md_sta_slot (clk, 1'b1, md_sta_slot);
bind qrx_issue load_share_count #("md_stb_slot", $bits(md_stb_slot), 0) ls_md_stb_slot (clk, 1'b1, md_stb_slot);
bind qrx_issue load_share_count #("fd_valid", $bits(fd_valid), 0) ls_fd_valid (clk, 1'b1, fd_valid);
bind qrx_issue load_share_count #("fd_host", $bits(fd_host), 0) ls_fd_host (clk, 1'b1, fd_host);
bind qrx_issue load_share_count #("fd_code", $bits(fd_code), 0) ls_fd_code (clk, 1'b1, fd_code);
bind qrx_issue load_share_count #("fd_holds_event", $bits(fd_holds_event), 0) ls_fd_holds_event (clk, 1'b1, fd_holds_event);
bind qrx_issue load_share_count #("fd_push_verdict", $bits(fd_push_verdict), 0) ls_fd_push_verdict (clk, 1'b1, fd_push_verdict);
bind qrx_issue load_share_count #("fd_has_rx", $bits(fd_has_rx), 0) ls_fd_has_rx (clk, 1'b1, fd_has_rx);
bind qrx_issue load_share_count #("fd_has_ac", $bits(fd_has_ac), 0) ls_fd_has_ac (clk, 1'b1, fd_has_ac);
bind qrx_issue load_share_count #("fd_has_sta", $bits(fd_has_sta), 0) ls_fd_has_sta (clk, 1'b1, fd_has_sta);
bind qrx_issue load_share_count #("fd_has_stb", $bits(fd_has_stb), 0) ls_fd_has_stb (clk, 1'b1, fd_has_stb);
bind qrx_issue load_share_count #("fd_conn", $bits(fd_conn), 0) ls_fd_conn (clk, 1'b1, fd_conn);
bind qrx_issue load_share_count #("fd_sta_slot", $bits(fd_sta_slot), 0) ls_fd_sta_slot (clk, 1'b1, fd_sta_slot);
bind qrx_issue load_share_count #("fd_stb_slot", $bits(fd_stb_slot), 0) ls_fd_stb_slot (clk, 1'b1, fd_stb_slot);
bind qrx_issue load_share_count #("fd_ranges_two_ahead", $bits(fd_ranges_two_ahead), 0) ls_fd_ranges_two_ahead (clk, 1'b1, fd_ranges_two_ahead);
bind qrx_issue load_share_count #("fd_ranges_one_ahead", $bits(fd_ranges_one_ahead), 0) ls_fd_ranges_one_ahead (clk, 1'b1, fd_ranges_one_ahead);
bind qrx_issue load_share_count #("wr_valid", $bits(wr_valid), 0) ls_wr_valid (clk, 1'b1, wr_valid);
bind qrx_issue load_share_count #("wr_host", $bits(wr_host), 0) ls_wr_host (clk, 1'b1, wr_host);
bind qrx_issue load_share_count #("wr_code", $bits(wr_code), 0) ls_wr_code (clk, 1'b1, wr_code);
bind qrx_issue load_share_count #("wr_holds_event", $bits(wr_holds_event), 0) ls_wr_holds_event (clk, 1'b1, wr_holds_event);
bind qrx_issue load_share_count #("wr_has_rx", $bits(wr_has_rx), 0) ls_wr_has_rx (clk, 1'b1, wr_has_rx);
bind qrx_issue load_share_count #("wr_has_ac", $bits(wr_has_ac), 0) ls_wr_has_ac (clk, 1'b1, wr_has_ac);
bind qrx_issue load_share_count #("wr_has_sta", $bits(wr_has_sta), 0) ls_wr_has_sta (clk, 1'b1, wr_has_sta);
bind qrx_issue load_share_count #("wr_has_stb", $bits(wr_has_stb), 0) ls_wr_has_stb (clk, 1'b1, wr_has_stb);
bind qrx_issue load_share_count #("wr_conn", $bits(wr_conn), 0) ls_wr_conn (clk, 1'b1, wr_conn);
bind qrx_issue load_share_count #("wr_sta_slot", $bits(wr_sta_slot), 0) ls_wr_sta_slot (clk, 1'b1, wr_sta_slot);
bind qrx_issue load_share_count #("wr_stb_slot", $bits(wr_stb_slot), 0) ls_wr_stb_slot (clk, 1'b1, wr_stb_slot);
bind qrx_issue load_share_count #("wr_ranges_one_ahead", $bits(wr_ranges_one_ahead), 0) ls_wr_ranges_one_ahead (clk, 1'b1, wr_ranges_one_ahead);
bind qrx_issue load_share_count #("wb_valid", $bits(wb_valid), 0) ls_wb_valid (clk, 1'b1, wb_valid);
bind qrx_issue load_share_count #("wb_host", $bits(wb_host), 0) ls_wb_host (clk, 1'b1, wb_host);
bind qrx_issue load_share_count #("wb_code", $bits(wb_code), 0) ls_wb_code (clk, 1'b1, wb_code);
bind qrx_issue load_share_count #("wb_holds_event", $bits(wb_holds_event), 0) ls_wb_holds_event (clk, 1'b1, wb_holds_event);
bind qrx_issue load_share_count #("rx_select", $bits(rx_select), 0) ls_rx_select (clk, 1'b1, rx_select);
bind qrx_issue load_share_count #("ac_select", $bits(ac_select), 0) ls_ac_select (clk, 1'b1, ac_select);
bind qrx_issue load_share_count #("sta_select", $bits(sta_select), 0) ls_sta_select (clk, 1'b1, sta_select);
bind qrx_issue load_share_count #("stb_select", $bits(stb_select), 0) ls_stb_select (clk, 1'b1, stb_select);
bind qrx_issue load_share_count #("second_pending", $bits(second_pending), 0) ls_second_pending (clk, 1'b1, second_pending);
bind qrx_issue load_share_count #("verdict_credit", $bits(verdict_credit), 0) ls_verdict_credit (clk, 1'b1, verdict_credit);
bind qrx_issue load_share_count #("event_credit", $bits(event_credit), 0) ls_event_credit (clk, 1'b1, event_credit);

// verdict output and pop flags
bind qrx_verdict load_share_count #("verdict_popped", 1, 0) ls_verdict_popped (clk, 1'b1, verdict_popped);
bind qrx_verdict load_share_count #("pair_popped", 1, 0) ls_pair_popped (clk, 1'b1, pair_popped);
bind qrx_verdict load_share_count #("out_valid", 1, 1) ls_out_valid (clk, !rst_n || load_window || load_range || trn_ack_ready, out_valid);
bind qrx_verdict load_share_count #("out_range", 1, 1) ls_out_range (clk, !rst_n || load_window || load_range, out_range);

// ack fold sweep flag
bind qrx_ack_fold load_share_count #("sweeping", 1, 0) ls_sweeping (clk, 1'b1, sweeping);

// host engine sweep and command state
bind qrx_host_engine load_share_count #("sweeping", 1, 1) ls_sweeping (clk, !rst_n || (sweeping && (sweep_count == 8'hff)), sweeping);
bind qrx_host_engine load_share_count #("ready", 1, 1) ls_ready (clk, !rst_n || (sweeping && (sweep_count == 8'hff)), ready);
bind qrx_host_engine load_share_count #("sweep_count", 8, 1) ls_sweep_count (clk, !rst_n || sweeping, sweep_count);
bind qrx_host_engine load_share_count #("state", 3, 1) ls_state (clk,
  !rst_n || ((state == IDLE) && first_sight) || (state == DECODE) || ((state == ISSUE) && host_op_ready) ||
  ((state == WAIT) && host_op_done) || ((state > WAIT) && !level), state);
bind qrx_host_engine load_share_count #("dropped", 1, 1) ls_dropped (clk, !rst_n || (state <= WAIT), dropped);
bind qrx_host_engine load_share_count #("acknowledge", 1, 1) ls_acknowledge (clk,
  !rst_n || ((state == DECODE) && !start_op && !dropped_now) || ((state == WAIT) && host_op_done && !dropped_now) ||
  ((state > WAIT) && !level), acknowledge);
bind qrx_host_engine load_share_count #("op_valid", 1, 1) ls_op_valid (clk,
  !rst_n || ((state == DECODE) && start_op) || ((state == ISSUE) && host_op_ready), op_valid);

// synchronizers, each on its own clock
bind qrx_sync load_share_count #("first", WIDTH, 0) ls_first (clk, 1'b1, first);
bind qrx_sync load_share_count #("second", WIDTH, 0) ls_second (clk, 1'b1, second);

// reset synchronizers
bind qrx_reset_sync load_share_count #("first", 1, 0) ls_first (clk, 1'b1, first);
bind qrx_reset_sync load_share_count #("second", 1, 0) ls_second (clk, 1'b1, second);

// host port, on reg_clk
bind qrx_host_port load_share_count #("request", 1, 0) ls_request (reg_clk, 1'b1, request);
bind qrx_host_port load_share_count #("sample_we", 1, 1) ls_sample_we (reg_clk, rst_n && (state == IDLE), sample_we);
bind qrx_host_port load_share_count #("sample_addr", 14, 1) ls_sample_addr (reg_clk, rst_n && (state == IDLE), sample_addr);
bind qrx_host_port load_share_count #("sample_wdata", 32, 1) ls_sample_wdata (reg_clk, rst_n && (state == IDLE), sample_wdata);
bind qrx_host_port load_share_count #("core_reset", 1, 1) ls_core_reset (reg_clk, !rst_n || !ready || clear_core_reset, core_reset);
bind qrx_host_port load_share_count #("state", 2, 1) ls_state (reg_clk,
  !rst_n || ((state == IDLE) && start) || ((state == LAUNCH) && !core_ack) || ((state == CORE) && core_ack) ||
  ((state == DONE) && !request), state);
bind qrx_host_port load_share_count #("level", 1, 1) ls_level (reg_clk,
  !rst_n || ((state == LAUNCH) && !core_ack) || ((state == CORE) && core_ack), level);
bind qrx_host_port load_share_count #("acknowledge", 1, 1) ls_acknowledge (reg_clk,
  !rst_n || ((state == IDLE) && start && local_hit) || ((state == CORE) && core_ack) || ((state == DONE) && !request), acknowledge);
bind qrx_host_port load_share_count #("rdata", 32, 1) ls_rdata (reg_clk,
  (start && local_hit && !sample_we) || ((state == CORE) && core_ack && !sample_we), rdata);

// bank registers at the macros
bind qrx_bank load_share_count #("rx_enable_q", 1, 0) ls_rx_enable_q (clk, 1'b1, rx_enable_q);
bind qrx_bank load_share_count #("rx_write_q", 1, 0) ls_rx_write_q (clk, 1'b1, rx_write_q);
bind qrx_bank load_share_count #("rx_address_q", 8, 0) ls_rx_address_q (clk, 1'b1, rx_address_q);
bind qrx_bank load_share_count #("ac_enable_q", 1, 0) ls_ac_enable_q (clk, 1'b1, ac_enable_q);
bind qrx_bank load_share_count #("ac_write_q", 1, 0) ls_ac_write_q (clk, 1'b1, ac_write_q);
bind qrx_bank load_share_count #("ac_address_q", 8, 0) ls_ac_address_q (clk, 1'b1, ac_address_q);
bind qrx_bank load_share_count #("st_enable_q", 1, 0) ls_st_enable_q (clk, 1'b1, st_enable_q);
bind qrx_bank load_share_count #("st_write_q", 1, 0) ls_st_write_q (clk, 1'b1, st_write_q);
bind qrx_bank load_share_count #("st_address_q", 8, 0) ls_st_address_q (clk, 1'b1, st_address_q);
bind qrx_bank load_share_count #("st_select_a_q", 1, 0) ls_st_select_a_q (clk, 1'b1, st_select_a_q);
bind qrx_bank load_share_count #("st_select_b_q", 1, 0) ls_st_select_b_q (clk, 1'b1, st_select_b_q);
