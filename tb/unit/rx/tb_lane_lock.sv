// Lane lock on the fourth comma

`timescale 1ns / 1ps

module tb_lane_lock;
    import tb_8b10b_pkg::*;

    logic        clk = 1'b0;
    logic        rst = 1'b1;
    logic [3:0]  rx_bits = 4'b0;
    logic        fifo_valid;
    logic [32:0] fifo_data;
    logic        locked;
    logic        training;
    logic [6:0]  tap;

    int passed = 0;
    int failed = 0;

    always #4.1667 clk = ~clk;

    /* verilator lint_off PINCONNECTEMPTY */
    lane_rx #(
        .MEASURE_CHARS (32),
        .HUNT_CHARS    (64)
    ) u_lane (
        .clk             (clk),
        .rst             (rst),
        .rx_bits         (rx_bits),
        .delay_loadn     (),
        .delay_move      (),
        .delay_direction (),
        .realign         (1'b0),
        .manual_enable   (1'b1),
        .manual_tap      (7'd64),
        .fifo_valid      (fifo_valid),
        .fifo_data       (fifo_data),
        .locked          (locked),
        .training        (training),
        .tap             (tap),
        .count_invalid   (),
        .count_framing   (),
        .count_word      (),
        .count_loss      (),
        .count_marker    ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Bit stream, bit a of each character first, four bits a cycle
    logic       stream [$];
    logic       rd = 1'b0;

    task automatic put(input logic [7:0] value, input logic k);
        logic [10:0] coded;
        coded = encode(value, k, rd);
        rd = coded[10];
        for (int b = 9; b >= 0; b--)
            stream.push_back(coded[b]);
    endtask

    task automatic put_word(input logic [31:0] word);
        for (int b = 3; b >= 0; b--)
            put(word[8*b +: 8], 1'b0);
    endtask

    // Send the head of a data character whose tail matches the head of the next
    // comma, so the old boundary still reads a valid character and only the
    // comma shows that the boundary moved
    task automatic slip(input int bits, output bit found);
        logic [10:0] comma;
        logic [10:0] coded;
        comma = encode(K28_5, 1'b1, rd);
        found = 1'b0;
        for (int value = 0; value < 256 && !found; value++) begin
            coded = encode(8'(value), 1'b0, rd);
            if (10'(coded[9:0] << bits) == 10'((comma[9:0] >> bits) << bits)) begin
                found = 1'b1;
                for (int b = 9; b > 9 - bits; b--)
                    stream.push_back(coded[b]);
            end
        end
    endtask

    // Fill gaps with D0.0, which keeps the running disparity
    logic       idle [$];

    always @(posedge clk) begin
        logic [3:0]  bits;
        logic [10:0] coded;
        for (int i = 0; i < 4; i++) begin
            if (idle.size() == 0 && stream.size() == 0) begin
                coded = encode(8'h00, 1'b0, rd);
                for (int b = 9; b >= 0; b--)
                    idle.push_back(coded[b]);
            end
            if (idle.size() > 0)
                bits[i] = idle.pop_front();
            else
                bits[i] = stream.pop_front();
        end
        rx_bits <= bits;
    end

    // Words that reach the FIFO
    logic [31:0] seen [$];
    always @(posedge clk)
        if (fifo_valid && !fifo_data[32])
            seen.push_back(fifo_data[31:0]);

    function automatic bit was_seen(input logic [31:0] word);
        foreach (seen[i])
            if (seen[i] == word)
                return 1'b1;
        return 1'b0;
    endfunction

    task automatic check(input bit ok, input string what);
        if (ok) begin
            passed++;
            $display("PASS %s", what);
        end else begin
            failed++;
            $display("FAIL %s", what);
        end
    endtask

    task automatic wait_sent();
        while (stream.size() > 0)
            @(posedge clk);
        repeat (40) @(posedge clk);
    endtask

    // Send commas, then a word and data after it, and wait until all is sent
    task automatic send_after_commas(input int commas, input logic [31:0] word);
        for (int i = 0; i < commas; i++)
            put(K28_5, 1'b1);
        put_word(word);
        for (int i = 0; i < 20; i++)
            put(8'h4A, 1'b0);
        wait_sent();
    endtask

    // Reset the lane and let it hunt on data without commas
    task automatic restart();
        @(negedge clk);
        rst = 1'b1;
        repeat (4) @(negedge clk);
        rst = 1'b0;
        for (int i = 0; i < 100; i++)
            put(8'h4A, 1'b0);
        wait_sent();
        check(!locked, "no lock after a reset on data without commas");
    endtask

    bit found;

    initial begin
        // start with data only, so the lane hunts
        for (int i = 0; i < 100; i++)
            put(8'h4A, 1'b0);
        repeat (10) @(posedge clk);
        rst = 1'b0;
        wait_sent();
        check(!locked, "no lock on data without commas");

        // three commas and a word: not yet locked
        send_after_commas(3, 32'h11223344);
        check(!locked, "no lock after three commas");
        check(!was_seen(32'h11223344), "word after the third comma not delivered");

        // the fourth comma locks, and the next word is delivered
        send_after_commas(1, 32'h55667788);
        check(locked, "lock on the fourth comma");
        check(was_seen(32'h55667788), "word after the fourth comma delivered");

        // an invalid character between commas starts the count again
        restart();
        for (int i = 0; i < 2; i++)
            put(K28_5, 1'b1);
        put(8'h1C, 1'b1);
        send_after_commas(2, 32'h99AABBCC);
        check(!locked, "no lock on two commas after an invalid character");
        check(!was_seen(32'h99AABBCC), "word after an invalid character and two commas not delivered");
        send_after_commas(2, 32'hDDEEFF01);
        check(locked, "lock on the fourth comma after an invalid character");
        check(was_seen(32'hDDEEFF01), "word after the fourth comma since an invalid character delivered");

        // a comma on another boundary starts the count again
        // A slip of six bits puts the ends of the two old-boundary characters
        // around the comma four bits before and after its end, so the first is
        // decoded as data before the comma is found and the move drops the
        // second, whatever the phase of the four-bit groups.
        restart();
        for (int i = 0; i < 2; i++)
            put(K28_5, 1'b1);
        slip(6, found);
        check(found, "a data character fits the slip");
        send_after_commas(3, 32'h10203040);
        check(!locked, "no lock on three commas after a slip");
        check(!was_seen(32'h10203040), "word after a slip and three commas not delivered");
        send_after_commas(1, 32'h50607080);
        check(locked, "lock on the fourth comma after a slip");
        check(was_seen(32'h50607080), "word after the fourth comma since a slip delivered");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end
endmodule
