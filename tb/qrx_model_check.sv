`timescale 1ns/1ps

module qrx_model_check;
  import qrx_model_pkg::*;

  bit [171:0] decode_cases[0:1023];
  bit [251:0] range_cases[0:8191];
  qrx_model model;
  int errors = 0;
  int checked = 0;

  task automatic expect_equal(string what, bit [255:0] actual, bit [255:0] expected);
    checked++;
    if (actual !== expected) begin
      errors++;
      $display("MODEL FAIL %s: expected %h, got %h", what, expected, actual);
    end
  endtask

  function automatic bit [67:0] frame(bit [9:0] slot, bit [39:0] offset, bit [15:0] length, bit fin);
    return {fin, length, offset, slot, 1'b1};
  endfunction

  function automatic bit [255:0] packet(bit [9:0] conn, bit [61:0] number, bit [15:0] tag, bit eliciting,
                                        bit [67:0] frame_a, bit [67:0] frame_b);
    return {24'd0, frame_b, frame_a, 7'd0, eliciting, tag, number, conn};
  endfunction

  task automatic check_decodes();
    bit [171:0] line;
    bit [127:0] word;
    bit [47:0] request;
    for (int i = 0; i < 1024; i++) begin
      line = decode_cases[i];
      if (line[171:168] != 4'ha)
        break;
      word = {1'b1, line[164], 64'd0, line[161:100]};
      request = {4'd0, line[97:96], line[95:64], 10'd0};
      expect_equal($sformatf("decode case %0d", i), {192'd0, qrx_model::decode_word(word, request)},
                   {194'd0, line[61:0]});
    end
  endtask

  task automatic check_ranges();
    bit [251:0] line;
    int conn;
    conn = 0;
    for (int i = 0; i < 8192; i++) begin
      line = range_cases[i];
      if (line[251:248] == 4'ha) begin
        conn = (conn + 1) % 1024;
        model.command(CONN_INIT, 10'(conn), 40'd1000);
      end
      else if (line[251:248] != 4'hb)
        break;
      model.commit(packet(10'(conn), line[241:180], 16'(i), line[244], '0, '0));
      expect_equal($sformatf("range case %0d result", i), {254'd0, model.verdict[27:26]}, {252'd0, line[179:176]});
      expect_equal($sformatf("range case %0d events", i), model.event_count, line[245] ? 2 : 0);
      expect_equal($sformatf("range case %0d window", i), model.rx[conn][125:0], {line[111:48], line[173:112]});
      expect_equal($sformatf("range case %0d ranges", i), model.ac[conn][123:80], line[43:0]);
    end
  endtask

  // frames and credit
  task automatic check_frames();
    model.clear();
    model.command(CONN_INIT, 10'd5, 40'd1500);
    model.command(STREAM_OPEN, 10'd8, 40'd100000);
    model.command(STREAM_OPEN, 10'd12, 40'd100000);

    model.commit(packet(10'd5, 62'd1000, 16'd1, 1'b1, '0, '0));
    model.commit(packet(10'd5, 62'd900, 16'd2, 1'b1, frame(10'd8, 40'd0, 16'd1000, 1'b0), frame(10'd12, 40'd0, 16'd800, 1'b0)));
    expect_equal("stale split", model.verdict, {28'd0, SKIPPED, SKIPPED, TOO_OLD, 10'd5, 16'd2});
    expect_equal("stale split slot", model.st[12][39:0], 0);

    model.commit(packet(10'd5, 62'd1001, 16'd3, 1'b1, frame(10'd8, 40'd0, 16'd1000, 1'b0), frame(10'd12, 40'd0, 16'd800, 1'b0)));
    expect_equal("credit split", model.verdict, {28'd0, CONN_CREDIT, OK, ACCEPTED, 10'd5, 16'd3});
    expect_equal("credit split total", model.ac[5][79:40], 1000);
    expect_equal("credit split slot", model.st[12][39:0], 0);

    // same slot, B against A
    model.commit(packet(10'd5, 62'd1002, 16'd4, 1'b0, frame(10'd8, 40'd900, 16'd200, 1'b1), frame(10'd8, 40'd1000, 16'd200, 1'b0)));
    expect_equal("same slot", model.verdict, {28'd0, FINAL_SIZE, OK, ACCEPTED, 10'd5, 16'd4});
    expect_equal("same slot final", {model.st[8][120], model.st[8][79:40]}, {1'b1, 40'd1100});
    expect_equal("same slot total", model.ac[5][79:40], 1100);

    model.commit(packet(10'd5, 62'd1003, 16'd5, 1'b0, frame(10'd12, 40'd0, 16'd10, 1'b1), frame(10'd12, 40'd0, 16'd20, 1'b0)));
    expect_equal("fin then beyond", model.verdict, {28'd0, FINAL_SIZE, OK, ACCEPTED, 10'd5, 16'd5});
    model.commit(packet(10'd5, 62'd1004, 16'd6, 1'b0, frame(10'd12, 40'd0, 16'd10, 1'b1), frame(10'd13, 40'd0, 16'd20, 1'b0)));
    expect_equal("repeat fin, closed slot", model.verdict, {28'd0, NOT_OPEN, OK, ACCEPTED, 10'd5, 16'd6});
    model.commit(packet(10'd5, 62'd1005, 16'd7, 1'b0, frame(10'd8, 40'd99999, 16'd2, 1'b0), frame(10'd12, 40'd0, 16'd9, 1'b1)));
    expect_equal("beyond final, short fin", model.verdict, {28'd0, FINAL_SIZE, FINAL_SIZE, ACCEPTED, 10'd5, 16'd7});

    // connection credit modulo 2^40
    model.command(CONN_INIT, 10'd6, 40'h7f_0000_0000);
    model.command(STREAM_OPEN, 10'd20, 40'hff_ffff_ffff);
    model.command(STREAM_OPEN, 10'd21, 40'hff_ffff_ffff);
    model.command(STREAM_OPEN, 10'd22, 40'd100);
    model.commit(packet(10'd6, 62'd7, 16'd8, 1'b1, frame(10'd20, 40'h7f_0000_0000, 16'd0, 1'b0),
                        frame(10'd22, 40'd90, 16'd11, 1'b0)));
    expect_equal("large jump", model.verdict, {28'd0, STREAM_CREDIT, OK, ACCEPTED, 10'd6, 16'd8});
    model.command(CONN_GRANT, 10'd6, 40'hfe_0000_0000);
    model.commit(packet(10'd6, 62'd8, 16'd9, 1'b1, frame(10'd21, 40'h7f_0000_0000, 16'd0, 1'b0), '0));
    expect_equal("second jump", model.verdict, {28'd0, ABSENT, OK, ACCEPTED, 10'd6, 16'd9});
    model.command(CONN_GRANT, 10'd6, 40'h7d_0000_0000);
    expect_equal("grant ahead past 2^40", model.ac[6][39:0], 40'h7d_0000_0000);
    model.commit(packet(10'd6, 62'd9, 16'd10, 1'b1, frame(10'd20, 40'hfe_0000_0000, 16'd0, 1'b0),
                        frame(10'd21, 40'h7f_0000_0000, 16'd1, 1'b0)));
    expect_equal("total past 2^40", model.verdict, {28'd0, CONN_CREDIT, OK, ACCEPTED, 10'd6, 16'd10});
    expect_equal("total wraps", model.ac[6][79:40], 40'h7d_0000_0000);
    model.command(CONN_GRANT, 10'd6, 40'h7c_0000_0000);
    model.command(CONN_GRANT, 10'd6, 40'hfd_0000_0000);
    expect_equal("grant behind or 2^39 ahead", model.ac[6][39:0], 40'h7d_0000_0000);
    model.command(CONN_GRANT, 10'd6, 40'hfc_ffff_ffff);
    expect_equal("grant 2^39 - 1 ahead", model.ac[6][39:0], 40'hfc_ffff_ffff);

    // commands
    model.command(STREAM_GRANT, 10'd8, 40'd50);
    expect_equal("stream grant keeps larger", model.st[8][119:80], 100000);
    model.command(STREAM_GRANT, 10'd8, 40'd200000);
    expect_equal("stream grant", model.st[8][119:80], 200000);
    model.command(READ_ST, 10'd8, 40'd0);
    expect_equal("read st", model.result, model.st[8]);
    model.command(4'd7, 10'd8, 40'd0);
    expect_equal("undefined opcode", model.result, model.st[8]);
    model.command(CONN_CLOSE, 10'd5, 40'd0);
    model.commit(packet(10'd5, 62'd2000, 16'd12, 1'b1, frame(10'd8, 40'd0, 16'd1, 1'b0), '0));
    expect_equal("closed", model.verdict, {28'd0, ABSENT, SKIPPED, UNINIT, 10'd5, 16'd12});
    expect_equal("closed events", model.event_count, 0);
    expect_equal("uninit decode", model.decode({4'd0, 2'd0, 32'h0000_0012, 10'd5}), {2'b01, 62'h12});
  endtask

  initial begin
    model = new();
    $readmemh("tests/cases/decode.hex", decode_cases);
    $readmemh("tests/cases/ranges.hex", range_cases);
    check_decodes();
    check_ranges();
    check_frames();
    $display("model cases checked %0d", checked);
    if (errors == 0)
      $display("MODEL PASS");
    else
      $display("MODEL FAIL %0d", errors);
    $finish;
  end

endmodule
