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

  // new bytes of 2^39 or more fail whatever the connection credit leaves
  task automatic check_new_bytes();
    bit [39:0] half;
    half = HALF40;
    model.clear();
    model.command(CONN_INIT, 10'd12, 40'd1000);
    model.command(STREAM_OPEN, 10'd34, 40'hff_ffff_ffff);
    model.command(STREAM_OPEN, 10'd35, 40'hff_ffff_ffff);
    model.command(STREAM_OPEN, 10'd38, 40'hff_ffff_ffff);
    model.command(STREAM_OPEN, 10'd43, 40'hff_ffff_ffff);
    model.command(STREAM_OPEN, 10'd44, 40'hff_ffff_ffff);

    model.commit(packet(10'd12, 62'd1, 16'd1, 1'b1, frame(10'd34, half + 40'd1000, 16'd1, 1'b0), '0));
    expect_equal("2^39 + 1001 new bytes", model.verdict, {28'd0, ABSENT, CONN_CREDIT, ACCEPTED, 10'd12, 16'd1});
    expect_equal("2^39 + 1001 new bytes total", model.ac[12][79:40], 0);
    expect_equal("2^39 + 1001 new bytes slot", model.st[34][39:0], 0);

    // frame B alone
    model.commit(packet(10'd12, 62'd2, 16'd2, 1'b0, '0, frame(10'd35, half + 40'd1000, 16'd1, 1'b0)));
    expect_equal("b alone, 2^39 + 1001", model.verdict, {28'd0, CONN_CREDIT, ABSENT, ACCEPTED, 10'd12, 16'd2});
    model.commit(packet(10'd12, 62'd3, 16'd3, 1'b0, '0, frame(10'd35, half - 40'd10, 16'd10, 1'b0)));
    expect_equal("b alone, 2^39", model.verdict, {28'd0, CONN_CREDIT, ABSENT, ACCEPTED, 10'd12, 16'd3});

    // frame B after A on another slot, then on the same slot
    model.commit(packet(10'd12, 62'd4, 16'd4, 1'b0, frame(10'd38, 40'd0, 16'd600, 1'b0),
                        frame(10'd35, half + 40'd400, 16'd1, 1'b0)));
    expect_equal("b after a, 2^39 + 401", model.verdict, {28'd0, CONN_CREDIT, OK, ACCEPTED, 10'd12, 16'd4});
    expect_equal("b after a total", model.ac[12][79:40], 600);
    model.commit(packet(10'd12, 62'd5, 16'd5, 1'b0, frame(10'd34, 40'd0, 16'd300, 1'b0),
                        frame(10'd34, half + 40'd400, 16'd1, 1'b0)));
    expect_equal("b over a, 2^39 + 101", model.verdict, {28'd0, CONN_CREDIT, OK, ACCEPTED, 10'd12, 16'd5});
    expect_equal("b over a slot", model.st[34][39:0], 300);
    expect_equal("b over a total", model.ac[12][79:40], 900);

    // with the credit spent, 2^39 + 1 new bytes
    model.commit(packet(10'd12, 62'd6, 16'd6, 1'b0, '0, frame(10'd35, 40'd0, 16'd100, 1'b0)));
    expect_equal("credit spent", model.verdict, {28'd0, OK, ABSENT, ACCEPTED, 10'd12, 16'd6});
    model.commit(packet(10'd12, 62'd7, 16'd7, 1'b0, frame(10'd38, half + 40'd600, 16'd1, 1'b0), '0));
    expect_equal("2^39 + 1 on no credit", model.verdict, {28'd0, ABSENT, CONN_CREDIT, ACCEPTED, 10'd12, 16'd7});

    // frame A fails on the slot, so B is checked against the slot as it was
    model.commit(packet(10'd12, 62'd8, 16'd8, 1'b0, frame(10'd43, 40'hff_ffff_fffb, 16'd10, 1'b0),
                        frame(10'd43, 40'hff_ffff_ff9c, 16'd10, 1'b0)));
    expect_equal("a over credit, b below", model.verdict, {28'd0, CONN_CREDIT, STREAM_CREDIT, ACCEPTED, 10'd12, 16'd8});
    model.commit(packet(10'd12, 62'd9, 16'd9, 1'b0, frame(10'd44, half + 40'd10, 16'd1, 1'b0),
                        frame(10'd44, half + 40'd11, 16'd10, 1'b0)));
    expect_equal("a too large, b just above", model.verdict, {28'd0, CONN_CREDIT, CONN_CREDIT, ACCEPTED, 10'd12, 16'd9});
    expect_equal("a too large, b just above slot", model.st[44][39:0], 0);

    // outstanding credit of 2^39 - 1, the most that the host may leave
    model.command(CONN_INIT, 10'd16, half - 40'd1);
    model.command(STREAM_OPEN, 10'd40, 40'hff_ffff_ffff);
    model.command(STREAM_OPEN, 10'd41, 40'hff_ffff_ffff);
    model.command(STREAM_OPEN, 10'd42, 40'hff_ffff_ffff);
    model.commit(packet(10'd16, 62'd1, 16'd10, 1'b0, frame(10'd40, half - 40'd2, 16'd1, 1'b0), '0));
    expect_equal("2^39 - 1 new bytes", model.verdict, {28'd0, ABSENT, OK, ACCEPTED, 10'd16, 16'd10});
    model.command(CONN_GRANT, 10'd16, 40'hff_ffff_fffe);
    model.commit(packet(10'd16, 62'd2, 16'd11, 1'b0, frame(10'd40, 40'd0, 16'd100, 1'b0),
                        frame(10'd40, 40'hff_ffff_fffd, 16'd1, 1'b0)));
    expect_equal("old bytes, then 2^39 - 1", model.verdict, {28'd0, OK, OK, ACCEPTED, 10'd16, 16'd11});
    expect_equal("total 2^40 - 2", model.ac[16][79:40], 40'hff_ffff_fffe);
    model.command(CONN_GRANT, 10'd16, 40'h7f_ffff_fffd);
    model.commit(packet(10'd16, 62'd3, 16'd12, 1'b0, frame(10'd41, 40'd0, 16'd100, 1'b0),
                        frame(10'd41, half - 40'd2, 16'd1, 1'b0)));
    expect_equal("b counted from a", model.verdict, {28'd0, OK, OK, ACCEPTED, 10'd16, 16'd12});
    expect_equal("b counted from a total", model.ac[16][79:40], 40'h7f_ffff_fffd);
    model.command(CONN_GRANT, 10'd16, 40'hff_ffff_fffc);
    model.commit(packet(10'd16, 62'd4, 16'd13, 1'b0, frame(10'd42, 40'd0, 16'd1, 1'b0),
                        frame(10'd42, half, 16'd1, 1'b0)));
    expect_equal("b 2^39 over a", model.verdict, {28'd0, CONN_CREDIT, OK, ACCEPTED, 10'd16, 16'd13});
    model.commit(packet(10'd16, 62'd5, 16'd14, 1'b0, '0, frame(10'd42, half + 40'd1, 16'd0, 1'b0)));
    expect_equal("b alone, 2^39 on 2^39 - 2", model.verdict, {28'd0, CONN_CREDIT, ABSENT, ACCEPTED, 10'd16, 16'd14});
  endtask

  // a second CONN_INIT or STREAM_OPEN leaves its context as it is
  task automatic check_sent_again();
    bit [127:0] receive;
    bit [127:0] credit_word;
    bit [127:0] stream;
    model.clear();
    model.command(CONN_INIT, 10'd40, 40'd1000);
    model.command(STREAM_OPEN, 10'd44, 40'd100000);
    model.commit(packet(10'd40, 62'd5179, 16'd1, 1'b1, frame(10'd44, 40'd0, 16'd300, 1'b1), '0));
    receive = model.rx[40];
    credit_word = model.ac[40];
    stream = model.st[44];
    model.command(CONN_INIT, 10'd40, 40'd1000);
    model.command(STREAM_OPEN, 10'd44, 40'd100000);
    expect_equal("init again rx", model.rx[40], receive);
    expect_equal("init again ac", model.ac[40], credit_word);
    expect_equal("open again st", model.st[44], stream);
    model.commit(packet(10'd40, 62'd5179, 16'd2, 1'b0, frame(10'd44, 40'd300, 16'd1, 1'b0), '0));
    expect_equal("init again duplicate", model.verdict, {28'd0, ABSENT, SKIPPED, DUPLICATE, 10'd40, 16'd2});
    model.commit(packet(10'd40, 62'd5180, 16'd3, 1'b0, frame(10'd44, 40'd300, 16'd1, 1'b0), '0));
    expect_equal("open again final size", model.verdict, {28'd0, ABSENT, FINAL_SIZE, ACCEPTED, 10'd40, 16'd3});

    // closed first, then fresh
    model.command(CONN_CLOSE, 10'd40, 40'd0);
    model.command(STREAM_CLOSE, 10'd44, 40'd0);
    model.command(CONN_INIT, 10'd40, 40'd2000);
    model.command(STREAM_OPEN, 10'd44, 40'd5000);
    expect_equal("init after close", model.rx[40], {1'b1, 127'd0});
    expect_equal("init after close ac", model.ac[40], {88'd0, 40'd2000});
    expect_equal("open after close", model.st[44], {6'd0, 1'b1, 1'b0, 40'd5000, 80'd0});
  endtask

  initial begin
    model = new();
    $readmemh("tests/cases/decode.hex", decode_cases);
    $readmemh("tests/cases/ranges.hex", range_cases);
    check_decodes();
    check_ranges();
    check_frames();
    check_new_bytes();
    check_sent_again();
    $display("model cases checked %0d", checked);
    if (errors == 0)
      $display("MODEL PASS");
    else
      $display("MODEL FAIL %0d", errors);
    $finish;
  end

endmodule
