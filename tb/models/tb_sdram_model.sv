// SDRAM model driver bench
`timescale 1ns / 1ps

module tb_sdram_model;

    real         period = 10.0;
    logic        clk = 0;
    logic        cke = 0;
    logic        cs_n = 1;
    logic        ras_n = 1;
    logic        cas_n = 1;
    logic        we_n = 1;
    logic [1:0]  ba = 0;
    logic [12:0] a = 0;
    logic [1:0]  dqm = 2'b11;
    logic [15:0] dq_drive = '0;
    bit          dq_enable = 0;
    wire  [15:0] dq;
    int          mismatches = 0;
    int          compared = 0;
    string       scenario;

    assign dq = dq_enable ? dq_drive : 16'hzzzz;

    always #(period / 2.0) clk = ~clk;

    sdram_model u_sdram (
        .clk   (clk),
        .cke   (cke),
        .cs_n  (cs_n),
        .ras_n (ras_n),
        .cas_n (cas_n),
        .we_n  (we_n),
        .ba    (ba),
        .a     (a),
        .dqm   (dqm),
        .dq    (dq)
    );

    localparam logic [2:0] ACTIVE = 3'b011, READ = 3'b101, WRITE = 3'b100,
                           PRECHARGE = 3'b010, REFRESH = 3'b001, MODE = 3'b000;

    // Set up a command at the falling edge, held until the next command or NOP
    task automatic command(input logic [2:0] code, input logic [1:0] bank = 0, input logic [12:0] address = 0);
        @(negedge clk);
        {ras_n, cas_n, we_n} = code;
        cs_n = 0;
        ba = bank;
        a = address;
    endtask

    task automatic nop(input int cycles);
        repeat (cycles) begin
            @(negedge clk);
            {cs_n, ras_n, cas_n, we_n} = 4'b1111;
        end
    endtask

    // Run the power-up sequence and set the mode register
    task automatic power_up(input int latency, input int length_code);
        cke = 1;
        #(100000.0);
        command(PRECHARGE, 0, 13'h400);
        nop(1);
        command(REFRESH);
        nop(6);
        command(REFRESH);
        nop(6);
        command(MODE, 0, {6'b0, 3'(latency), 1'b0, 3'(length_code)});
        nop(1);
    endtask

    // Write a burst with data first driven in the command cycle
    task automatic write_burst(input logic [1:0] bank, input logic [8:0] column, input int beats,
                               input logic [15:0] seed, input logic [1:0] mask = 2'b00);
        @(negedge clk);
        {cs_n, ras_n, cas_n, we_n} = {1'b0, WRITE};
        ba = bank;
        a = {4'b0, column};
        for (int beat = 0; beat < beats; beat++) begin
            dq_drive = seed + 16'(beat * 16'h0101);
            dq_enable = 1;
            dqm = mask;
            @(negedge clk);
            {cs_n, ras_n, cas_n, we_n} = 4'b1111;
        end
        dq_enable = 0;
        dqm = 2'b11;
    endtask

    // Read a burst and compare each beat at the CAS latency
    task automatic read_burst(input logic [1:0] bank, input logic [8:0] column, input int beats,
                              input int latency, input logic [15:0] seed);
        logic [15:0] expected;
        @(negedge clk);
        {cs_n, ras_n, cas_n, we_n} = {1'b0, READ};
        ba = bank;
        a = {4'b0, column};
        dqm = 2'b00;
        @(negedge clk);
        {cs_n, ras_n, cas_n, we_n} = 4'b1111;
        repeat (latency - 1) @(negedge clk);
        for (int beat = 0; beat < beats; beat++) begin
            @(posedge clk);
            expected = seed + 16'(beat * 16'h0101);
            compared++;
            if (dq !== expected) begin
                mismatches++;
                $display("tb: read bank %0d column %0d beat %0d gave %h, expected %h", bank, column, beat, dq, expected);
            end
        end
        @(negedge clk);
        dqm = 2'b11;
    endtask

    // Refresh at the nominal interval while waiting
    task automatic refresh_for(input real duration);
        real finish_time;
        finish_time = $realtime + duration;
        while ($realtime < finish_time) begin
            command(REFRESH);
            nop(1);
            #(7800.0 - 2.0 * period);
        end
    endtask

    // Legal traffic in both CAS latencies
    task automatic legal();
        power_up(2, 3);
        command(ACTIVE, 0, 13'd100);
        nop(1);
        write_burst(0, 9'd8, 8, 16'h1000);
        command(ACTIVE, 1, 13'd8191);
        nop(1);
        write_burst(1, 9'd504, 8, 16'h2000);
        nop(1);
        read_burst(0, 9'd8, 8, 2, 16'h1000);
        read_burst(1, 9'd504, 8, 2, 16'h2000);
        nop(2);
        command(PRECHARGE, 0, 13'h400);
        nop(2);
        refresh_for(20000.0);

        // Burst of 4, interleaved, CAS latency 3
        command(MODE, 0, 13'b000_0_00_011_1_010);
        nop(1);
        command(ACTIVE, 2, 13'd5);
        nop(1);
        write_burst(2, 9'd2, 4, 16'h3000);
        nop(1);
        read_burst(2, 9'd2, 4, 3, 16'h3000);
        nop(2);
        command(PRECHARGE, 2, 13'h000);
        nop(2);
        command(ACTIVE, 2, 13'd6);
        nop(5);
        command(PRECHARGE, 0, 13'h400);
        nop(2);
        refresh_for(80000.0);
    endtask

    initial begin
        if (!$value$plusargs("scenario=%s", scenario)) scenario = "legal";
        $display("tb: scenario %s", scenario);
            if (scenario == "legal") legal();

            // READ one cycle after ACTIVE
            else if (scenario == "trcd") begin
                power_up(2, 0);
                command(ACTIVE, 0, 13'd1);
                command(READ, 0, 13'd0);
                nop(6);
            end

            // ACTIVE one cycle after PRECHARGE
            else if (scenario == "trp") begin
                power_up(2, 0);
                command(ACTIVE, 0, 13'd1);
                nop(5);
                command(PRECHARGE, 0, 13'd0);
                command(ACTIVE, 0, 13'd2);
                nop(4);
            end

            // PRECHARGE too soon after ACTIVE
            else if (scenario == "tras") begin
                power_up(2, 0);
                command(ACTIVE, 3, 13'd1);
                nop(1);
                command(PRECHARGE, 3, 13'd0);
                nop(4);
            end

            // PRECHARGE right after the write data
            else if (scenario == "twr") begin
                power_up(2, 0);
                command(ACTIVE, 0, 13'd1);
                nop(5);
                command(WRITE, 0, 13'd0);
                dq_drive = 16'h5555;
                dq_enable = 1;
                dqm = 2'b00;
                command(PRECHARGE, 0, 13'd0);
                dq_enable = 0;
                dqm = 2'b11;
                nop(4);
            end

            // Refresh stopped after the power-up sequence
            else if (scenario == "refresh") begin
                power_up(2, 0);
                refresh_for(30000.0);
                nop(8000);
            end

            // CAS latency 2 on a 133 MHz clock
            else if (scenario == "cas") begin
                power_up(2, 0);
                period = 7.5;
                nop(10);
            end

            // Read data of CAS latency 3 still on the bus under the write data
            else if (scenario == "contention") begin
                power_up(3, 0);
                command(ACTIVE, 0, 13'd1);
                nop(2);
                write_burst(0, 9'd0, 1, 16'h1234);
                @(negedge clk);
                {cs_n, ras_n, cas_n, we_n} = {1'b0, READ};
                dqm = 2'b00;
                @(negedge clk);
                {cs_n, ras_n, cas_n, we_n} = 4'b1111;
                nop(1);
                write_burst(0, 9'd1, 1, 16'h4321);
                nop(4);
            end

            // ACTIVE before the power-up sequence
            else if (scenario == "powerup") begin
                cke = 1;
                #(100000.0);
                command(ACTIVE, 0, 13'd1);
                nop(4);
            end

            // READ to a bank that was never opened
            else if (scenario == "state") begin
                power_up(2, 0);
                command(READ, 1, 13'd0);
                nop(4);
            end

            else $display("tb: unknown scenario %s", scenario);

        $display("tb: %0d beats compared, %0d mismatches, %0d refreshes, %0d model errors",
                 compared, mismatches, u_sdram.refreshes, u_sdram.errors);
        $finish;
    end

endmodule
