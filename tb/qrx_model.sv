`timescale 1ns/1ps

package qrx_model_pkg;

  // packet results
  localparam bit [1:0] ACCEPTED = 2'd0;
  localparam bit [1:0] DUPLICATE = 2'd1;
  localparam bit [1:0] TOO_OLD = 2'd2;
  localparam bit [1:0] UNINIT = 2'd3;

  // frame status
  localparam bit [3:0] ABSENT = 4'd0;
  localparam bit [3:0] OK = 4'd1;
  localparam bit [3:0] NOT_OPEN = 4'd2;
  localparam bit [3:0] FINAL_SIZE = 4'd3;
  localparam bit [3:0] STREAM_CREDIT = 4'd4;
  localparam bit [3:0] CONN_CREDIT = 4'd5;
  localparam bit [3:0] SKIPPED = 4'd6;

  // host opcodes
  localparam bit [3:0] CONN_INIT = 4'd1;
  localparam bit [3:0] CONN_GRANT = 4'd2;
  localparam bit [3:0] CONN_CLOSE = 4'd3;
  localparam bit [3:0] STREAM_OPEN = 4'd4;
  localparam bit [3:0] STREAM_GRANT = 4'd5;
  localparam bit [3:0] STREAM_CLOSE = 4'd6;
  localparam bit [3:0] READ_RX = 4'd8;
  localparam bit [3:0] READ_AC = 4'd9;
  localparam bit [3:0] READ_ST = 4'd10;

  // register addresses
  localparam bit [15:0] ADDR_ID = 16'h0000;
  localparam bit [15:0] ADDR_STATUS = 16'h0004;
  localparam bit [15:0] ADDR_ARG0 = 16'h0010;
  localparam bit [15:0] ADDR_COMMAND = 16'h0020;
  localparam bit [15:0] ADDR_RESULT0 = 16'h0030;
  localparam bit [31:0] ID_VALUE = 32'h5152_0001;

  localparam longint PN_SPACE = 64'sh4000_0000_0000_0000;
  localparam bit [39:0] HALF40 = 40'h80_0000_0000;

  // RFC 9000, section A.3, with signed 64-bit bounds
  function automatic bit [61:0] decode_number(bit received, bit [61:0] largest, bit [1:0] len, bit [31:0] truncated);
    longint expected;
    longint win;
    longint hwin;
    longint mask;
    longint candidate;

    expected = received ? longint'({2'b00, largest}) + 1 : 64'sd0;
    win = 64'sd1 <<< (8 * (int'(len) + 1));
    hwin = win / 2;
    mask = win - 1;
    candidate = (expected & ~mask) | longint'({32'd0, truncated});

    if (candidate <= expected - hwin && candidate < PN_SPACE - win)
      return 62'(candidate + win);
    if (candidate > expected + hwin && candidate >= win)
      return 62'(candidate - win);
    return 62'(candidate);
  endfunction

  // ranges are {count, range 3, range 2, range 1}, each range {length, gap}
  function automatic bit [43:0] fold_ranges(longint old_largest, bit [63:0] old_bitmap, bit [43:0] old_ranges,
                                           longint new_largest);
    longint run_top[$];
    longint run_bottom[$];
    longint distance;
    longint number;
    longint previous;
    longint top;
    longint gap;
    longint length;
    int count;
    bit [43:0] ranges;

    distance = new_largest - old_largest;

    // received numbers leaving the bitmap, from the top down
    for (int i = 0; i < 64; i++) begin
      if (i + distance > 63 && old_bitmap[i]) begin
        number = old_largest - i;
        if (run_bottom.size() > 0 && run_bottom[$] == number + 1)
          run_bottom[$] = number;
        else begin
          run_top.push_back(number);
          run_bottom.push_back(number);
        end
      end
    end

    // old ranges below the old bottom
    previous = old_largest - 63;
    for (int k = 0; k < int'(old_ranges[43:42]) && k < 3; k++) begin
      gap = longint'(old_ranges[14 * k +: 7]);
      length = longint'(old_ranges[14 * k + 7 +: 7]);
      if (length == 0)
        break;
      top = previous - 1 - gap;
      previous = top - length + 1;
      if (run_bottom.size() > 0 && run_bottom[$] == top + 1)
        run_bottom[$] = previous;
      else begin
        run_top.push_back(top);
        run_bottom.push_back(previous);
      end
    end

    // runs relative to the new bottom, with the field limits
    ranges = '0;
    count = 0;
    previous = new_largest - 63;
    foreach (run_top[r]) begin
      if (count == 3)
        break;
      gap = previous - 1 - run_top[r];
      if (gap > 127)
        break;
      length = run_top[r] - run_bottom[r] + 1;
      if (length > 127) begin
        ranges[14 * count +: 14] = {7'd127, 7'(gap)};
        count++;
        break;
      end
      ranges[14 * count +: 14] = {7'(length), 7'(gap)};
      count++;
      previous = run_bottom[r];
    end
    ranges[43:42] = 2'(count);
    return ranges;
  endfunction

  // packet numbers that a connection's ACK state covers, as runs from the top down
  function automatic void ack_runs(bit [61:0] largest, bit [63:0] bitmap, bit [43:0] ranges,
                                   ref longint run_top[$], ref longint run_bottom[$]);
    longint number;
    longint previous;
    longint top;

    run_top.delete();
    run_bottom.delete();
    for (int i = 0; i < 64; i++) begin
      if (bitmap[i]) begin
        number = longint'({2'b00, largest}) - i;
        if (run_bottom.size() > 0 && run_bottom[$] == number + 1)
          run_bottom[$] = number;
        else begin
          run_top.push_back(number);
          run_bottom.push_back(number);
        end
      end
    end
    previous = longint'({2'b00, largest}) - 63;
    for (int k = 0; k < int'(ranges[43:42]) && k < 3; k++) begin
      top = previous - 1 - longint'(ranges[14 * k +: 7]);
      previous = top - longint'(ranges[14 * k + 7 +: 7]) + 1;
      run_top.push_back(top);
      run_bottom.push_back(previous);
    end
  endfunction

  class qrx_model;
    bit [127:0] rx[1024];
    bit [127:0] ac[1024];
    bit [127:0] st[1024];
    bit [127:0] result;

    // outputs of the last commit
    bit [63:0] verdict;
    int event_count;
    bit [95:0] window_event;
    bit [95:0] range_event;

    function new();
      clear();
    endfunction

    // core reset sweep
    function void clear();
      foreach (rx[i]) begin
        rx[i] = '0;
        ac[i] = '0;
        st[i] = '0;
      end
      verdict = '0;
      event_count = 0;
      window_event = '0;
      range_event = '0;
    endfunction

    function bit [63:0] decode(bit [47:0] request);
      bit [127:0] word;
      word = rx[request[9:0]];
      return decode_word(word, request);
    endfunction

    static function bit [63:0] decode_word(bit [127:0] word, bit [47:0] request);
      bit [61:0] number;
      number = decode_number(word[127] & word[126], word[61:0], request[43:42], request[41:10]);
      return {1'b0, ~word[127], number};
    endfunction

    // stream and connection checks of one frame
    function bit [3:0] check_frame(bit [67:0] frame, ref bit [127:0] credit_word);
      bit [9:0] slot;
      bit [40:0] stop;
      bit [39:0] fresh;
      bit [39:0] highest;
      bit [39:0] final_size;
      bit [39:0] credit;
      bit [39:0] limit;
      bit [39:0] total;
      bit [39:0] sum;
      bit [39:0] room;
      bit known;
      bit fin;
      bit [127:0] word;

      if (!frame[0])
        return ABSENT;
      slot = frame[10:1];
      stop = {1'b0, frame[50:11]} + {25'd0, frame[66:51]};
      fin = frame[67];
      word = st[slot];
      highest = word[39:0];
      final_size = word[79:40];
      credit = word[119:80];
      known = word[120];

      if (!word[121])
        return NOT_OPEN;
      if ((known && stop > {1'b0, final_size}) || (fin && known && stop != {1'b0, final_size}) ||
          (fin && !known && stop < {1'b0, highest}))
        return FINAL_SIZE;
      if (stop > {1'b0, credit})
        return STREAM_CREDIT;

      // stop is within the 40-bit credit here
      fresh = stop > {1'b0, highest} ? stop[39:0] - highest : 40'd0;
      limit = credit_word[39:0];
      total = credit_word[79:40];
      sum = total + fresh;
      room = limit - sum;
      if (fresh >= HALF40 || room >= HALF40)
        return CONN_CREDIT;

      if (stop > {1'b0, highest})
        word[39:0] = stop[39:0];
      if (fin) begin
        word[79:40] = stop[39:0];
        word[120] = 1'b1;
      end
      st[slot] = word;
      credit_word[79:40] = sum;
      return OK;
    endfunction

    function void commit(bit [255:0] data);
      bit [9:0] conn;
      bit [61:0] number;
      bit [127:0] receive;
      bit [127:0] credit_word;
      bit [61:0] largest;
      bit [63:0] bitmap;
      bit [43:0] ranges;
      bit [1:0] outcome;
      bit [3:0] status_a;
      bit [3:0] status_b;
      longint distance;
      longint offset;

      conn = data[9:0];
      number = data[71:10];
      receive = rx[conn];
      credit_word = ac[conn];
      largest = receive[61:0];
      bitmap = receive[125:62];
      ranges = credit_word[123:80];
      outcome = ACCEPTED;

      // receive window
      if (!receive[127])
        outcome = UNINIT;
      else if (!receive[126]) begin
        largest = number;
        bitmap = 64'd1;
      end
      else if (number > largest) begin
        distance = longint'({2'b00, number}) - longint'({2'b00, largest});
        ranges = fold_ranges(longint'({2'b00, largest}), bitmap, ranges, longint'({2'b00, number}));
        bitmap = distance >= 64 ? 64'd1 : (bitmap << distance) | 64'd1;
        largest = number;
      end
      else begin
        offset = longint'({2'b00, largest}) - longint'({2'b00, number});
        if (offset >= 64)
          outcome = TOO_OLD;
        else if (bitmap[offset])
          outcome = DUPLICATE;
        else
          bitmap[offset] = 1'b1;
      end

      // frames, B against the state that A leaves
      if (outcome == ACCEPTED) begin
        status_a = check_frame(data[163:96], credit_word);
        status_b = check_frame(data[231:164], credit_word);
      end
      else begin
        status_a = data[96] ? SKIPPED : ABSENT;
        status_b = data[164] ? SKIPPED : ABSENT;
      end

      event_count = 0;
      if (outcome == ACCEPTED) begin
        if (data[88] || ranges != credit_word[123:80])
          event_count = 2;
        receive = {2'b11, bitmap, largest};
        credit_word[123:80] = ranges;
        rx[conn] = receive;
        ac[conn] = credit_word;
      end

      verdict = {28'd0, status_b, status_a, outcome, conn, data[87:72]};
      window_event = {1'b0, bitmap[23:1], largest, conn};
      range_event = {1'b1, 1'b0, ranges, bitmap[63:24], conn};
    endfunction

    function void command(bit [3:0] opcode, bit [9:0] index, bit [39:0] argument);
      bit [39:0] ahead;
      case (opcode)
        CONN_INIT: begin
          if (!rx[index][127]) begin
            rx[index] = {1'b1, 127'd0};
            ac[index] = {88'd0, argument};
          end
        end
        CONN_GRANT: begin
          ahead = argument - ac[index][39:0];
          if (ahead != 0 && ahead < HALF40)
            ac[index][39:0] = argument;
        end
        CONN_CLOSE: begin
          rx[index] = '0;
          ac[index] = '0;
        end
        STREAM_OPEN: begin
          if (!st[index][121])
            st[index] = {6'd0, 1'b1, 1'b0, argument, 80'd0};
        end
        STREAM_GRANT: begin
          if (argument > st[index][119:80])
            st[index][119:80] = argument;
        end
        STREAM_CLOSE: st[index] = '0;
        READ_RX: result = rx[index];
        READ_AC: result = ac[index];
        READ_ST: result = st[index];
        default: ;
      endcase
    endfunction
  endclass

endpackage
