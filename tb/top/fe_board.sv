// FE board model

module fe_board #(
  parameter int BOARD = 0
) (
  output logic       fe_clk,
  output logic [3:0] fe_lane
);
  timeunit 1ps;
  timeprecision 1ps;

  import tb_top_pkg::*;

  localparam real UNIT_INTERVAL = 25000.0 / 12.0;
  localparam real WANDER_PS = 1000.0;
  localparam byte K28_1 = 8'h3C;
  localparam byte K28_5 = 8'hBC;

  // 5b/6b code abcdei for running disparity -1
  function automatic logic [5:0] code6(input logic [4:0] x);
    case (x)
      5'd0:  return 6'b100111;
      5'd1:  return 6'b011101;
      5'd2:  return 6'b101101;
      5'd3:  return 6'b110001;
      5'd4:  return 6'b110101;
      5'd5:  return 6'b101001;
      5'd6:  return 6'b011001;
      5'd7:  return 6'b111000;
      5'd8:  return 6'b111001;
      5'd9:  return 6'b100101;
      5'd10: return 6'b010101;
      5'd11: return 6'b110100;
      5'd12: return 6'b001101;
      5'd13: return 6'b101100;
      5'd14: return 6'b011100;
      5'd15: return 6'b010111;
      5'd16: return 6'b011011;
      5'd17: return 6'b100011;
      5'd18: return 6'b010011;
      5'd19: return 6'b110010;
      5'd20: return 6'b001011;
      5'd21: return 6'b101010;
      5'd22: return 6'b011010;
      5'd23: return 6'b111010;
      5'd24: return 6'b110011;
      5'd25: return 6'b100110;
      5'd26: return 6'b010110;
      5'd27: return 6'b110110;
      5'd28: return 6'b001110;
      5'd29: return 6'b101110;
      5'd30: return 6'b011110;
      default: return 6'b101011;
    endcase
  endfunction

  // 3b/4b code fghj for running disparity -1
  function automatic logic [3:0] code4(input logic [2:0] y, input bit k, input bit alternate);
    case (y)
      3'd0: return 4'b1011;
      3'd1: return k ? 4'b0110 : 4'b1001;
      3'd2: return k ? 4'b1010 : 4'b0101;
      3'd3: return 4'b1100;
      3'd4: return 4'b1101;
      3'd5: return k ? 4'b0101 : 4'b1010;
      3'd6: return k ? 4'b1001 : 4'b0110;
      default: return (k || alternate) ? 4'b0111 : 4'b1110;
    endcase
  endfunction

  function automatic bit balanced6(input logic [5:0] code);
    return $countones(code) == 3;
  endfunction

  // Encode one character, returns {new disparity (1 = positive), abcdei fghj}
  function automatic logic [10:0] encode(input logic [7:0] value, input bit k, input bit positive);
    logic [4:0] x;
    logic [2:0] y;
    logic [5:0] six;
    logic [3:0] four;
    bit         alternate;
    x = value[4:0];
    y = value[7:5];
    six = k ? 6'b001111 : code6(x);
    if (positive && (!balanced6(six) || x == 5'd7))
      six = ~six;
    if (!balanced6(six))
      positive = !positive;
    alternate = positive ? (x == 5'd11 || x == 5'd13 || x == 5'd14)
                         : (x == 5'd17 || x == 5'd18 || x == 5'd20);
    four = code4(y, k, alternate);
    if (positive && (k || $countones(four) != 2 || y == 3'd3))
      four = ~four;
    if ($countones(four) != 2)
      positive = !positive;
    return {positive, six, four};
  endfunction

  // Board timing figures from the case seed
  real skew[4];
  real start_offset;
  real wander_period;
  real wander_phase;
  bit  timing_ready;

  initial begin
    int unsigned h;
    timing_ready = 0;
    wait (ready);
    h = mix(seed, BOARD);
    start_offset = (h % 2000) * 1.0;
    h = mix(h, 1);
    wander_period = 3.0e6 + (h % 3000) * 1.0e3;
    h = mix(h, 2);
    wander_phase = (h % 1000) / 1000.0;

    // Give each lane its own 200 ps band between -300 and +380 ps
    h = mix(h, 3);
    for (int l = 0; l < 4; l++) begin
      int unsigned band;
      band = (l + h % 4) % 4;
      if (h / 4 % 2 == 1)
        band = 3 - band;
      skew[l] = -300.0 + 200.0 * band + (mix(h, 10 + l) % 80);
    end
    $display("FE board %0d: lane skew %0.0f %0.0f %0.0f %0.0f ps, wander +-%0.0f ps over %0.2f us",
             BOARD, skew[0], skew[1], skew[2], skew[3], WANDER_PS, wander_period / 1.0e6);
    timing_ready = 1;
  end

  // Time of bit n at the FE, with the board wander
  function automatic real bit_time(input longint n);
    real t;
    real x;
    t = n * UNIT_INTERVAL;
    x = t / wander_period + wander_phase;
    x = x - $floor(x);
    return 2000.0 + start_offset + t + WANDER_PS * (4.0 * ((x < 0.5) ? x : 1.0 - x) - 1.0);
  endfunction

  // Wait until an absolute time in ps
  task automatic wait_until(input real target);
    longint delay;
    delay = longint'(target) - longint'($time);
    if (delay > 0)
      #(delay);
  endtask

  // Next stop or start of this board's clock from entry k on
  function automatic int next_clock_change(input int k);
    while (k < n_fe_clock && fe_clock_board[k] != BOARD)
      k++;
    return k;
  endfunction

  // Forwarded clock, edges at the bit centres
  // A stop holds the clock low from the first rising edge due at or after
  // its crossing. The clock starts again at the first rising edge due at or
  // after the start crossing, in the phase that it would have had, so the
  // receiver misses the bits in between while the lanes run on.
  initial begin
    longint n;
    longint stopped_at;
    int     change;
    real    due;
    fe_clk = 1'b0;
    wait (timing_ready);
    n = 0;
    change = next_clock_change(0);
    forever begin
      due = bit_time(n) + UNIT_INTERVAL / 2.0;
      if (change < n_fe_clock && n % 2 == 0 && due >= fe_clock_xing[change] * 1.0 * CROSSING_PS) begin
        if (!fe_clock_run[change]) begin
          $display("[%0d] FE board %0d: forwarded clock stops", crossing, BOARD);
          change = next_clock_change(change + 1);
          if (change < n_fe_clock && !fe_clock_run[change])
            check(0, $sformatf("FE board %0d: a second stop of the forwarded clock at %0d while it is stopped", BOARD,
                               fe_clock_xing[change]));

          // Stay stopped when no start follows
          while (change >= n_fe_clock)
            #(longint'(1_000_000_000));
          stopped_at = n;
          while (bit_time(n) + UNIT_INTERVAL / 2.0 < fe_clock_xing[change] * 1.0 * CROSSING_PS)
            n += 2;
          wait_until(bit_time(n) + UNIT_INTERVAL / 2.0);
          $display("[%0d] FE board %0d: forwarded clock starts, %0d unit intervals after its stop", crossing, BOARD,
                   n - stopped_at);
        end
        change = next_clock_change(change + 1);
        due = bit_time(n) + UNIT_INTERVAL / 2.0;
      end
      wait_until(due);
      fe_clk = (n % 2 == 0);
      n++;
    end
  end

  // Lanes
  for (genvar l = 0; l < 4; l++) begin : g_lane
    localparam int LANE = 4 * BOARD + l;

    int          next_send;
    int          next_error;
    int          words_since_comma;
    int          bytes_left;
    int          flips_left;
    logic [31:0] word;
    bit          positive;
    logic [9:0]  character;
    logic        lane_bit;
    longint      load_time;
    bit          send_waiting;
    real         send_due;
    bit          error_waiting;
    real         error_due;

    assign fe_lane[l] = lane_bit;

    // Find the next word or marker and the next error of this lane, and keep their times
    // The case lists every lane in one queue, so a lane looks ahead once per entry
    // instead of reading the queue for every character.
    function automatic void find_send();
      while (next_send < n_send && send_lane[next_send] != LANE)
        next_send++;
      send_waiting = next_send < n_send;
      if (send_waiting)
        send_due = send_xing[next_send] * 1.0 * CROSSING_PS;
    endfunction

    function automatic void find_error();
      while (next_error < n_error && error_lane[next_error] != LANE)
        next_error++;
      error_waiting = next_error < n_error;
      if (error_waiting)
        error_due = error_xing[next_error] * 1.0 * CROSSING_PS;
    endfunction

    // Choose the next character at time t
    task automatic next_character(input real t);
      logic [7:0]  value;
      bit          k;
      logic [10:0] coded;
      if (error_waiting && t >= error_due) begin
        flips_left = flips_left + (error_burst[next_error] ? 32 : 1);
        next_error++;
        find_error();
      end

      k = 0;
      if (bytes_left > 0) begin
        bytes_left--;
        value = word[8*bytes_left +: 8];
      end else if (send_waiting && t >= send_due) begin
        if (send_mark[next_send]) begin
          value = K28_1;
          k = 1;
          next_send++;
          find_send();
        end else if (words_since_comma >= 16) begin
          value = K28_5;
          k = 1;
          words_since_comma = 0;
        end else begin
          word = send_word[next_send];
          bytes_left = 3;
          value = word[31:24];
          words_since_comma++;
          next_send++;
          find_send();
        end
      end else begin
        value = K28_5;
        k = 1;
        words_since_comma = 0;
      end

      coded = encode(value, k, positive);
      positive = coded[10];
      character = coded[9:0];

      // Invert bit a on the line, the transmitter disparity is unaffected
      if (flips_left > 0) begin
        character[9] = !character[9];
        flips_left--;
      end
    endtask

    // Wake only for a bit that changes the line. A character is chosen at the
    // time its predecessor's last bit goes out, and load_time keeps that time,
    // because the loop has run ahead of it when that bit repeats the one before.
    initial begin
      longint n;
      logic   value;
      lane_bit = 1'b0;
      next_send = 0;
      next_error = 0;
      words_since_comma = 0;
      bytes_left = 0;
      flips_left = 0;
      positive = 0;
      wait (timing_ready);
      find_send();
      find_error();
      n = 0;
      forever begin
        if (n % 10 == 0) begin
          load_time = (n == 0) ? longint'($time) : longint'(bit_time(n - 1) + skew[l]);
          next_character(bit_time(n));
        end
        value = character[9 - int'(n % 10)];
        if (value !== lane_bit) begin
          wait_until(bit_time(n) + skew[l]);
          lane_bit = value;
        end
        n++;
      end
    end
  end
endmodule
