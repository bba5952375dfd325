// Host link unit testbench
`timescale 1ns / 1ps

module tb_host_link;
    typedef byte unsigned bytes_t[$];

    localparam logic [47:0] BOARD_MAC = 48'h0252_5043_0001;
    localparam logic [31:0] BOARD_IP  = 32'hC0A80132;
    localparam logic [15:0] BOARD_PORT = 16'h5250;
    localparam logic [47:0] HOST_MAC  = 48'h0011_2233_4455;
    localparam logic [31:0] HOST_IP   = 32'hC0A80101;
    localparam logic [15:0] HOST_PORT = 16'd40000;

    // Addresses of one end of a link
    typedef struct packed {
        logic [47:0] mac;
        logic [31:0] ip;
        logic [15:0] port;
    } station_t;

    localparam station_t BOARD = '{BOARD_MAC, BOARD_IP, BOARD_PORT};
    localparam station_t HOST = '{HOST_MAC, HOST_IP, HOST_PORT};
    localparam station_t SECOND_HOST = '{48'h0011_2233_4466, 32'hC0A80102, 16'd40001};

    int passed = 0;
    int failed = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL: %s", what);
        end
    endtask

    // Clocks
    logic clk_eth = 1'b0;
    logic clk_eth90 = 1'b0;
    logic rgmii_rxc = 1'b0;
    logic clk_core = 1'b0;
    logic clk_sdram = 1'b0;
    bit   core_clock_stopped = 1'b0;

    always #4 clk_eth = !clk_eth;
    always @(clk_eth) clk_eth90 <= #2 clk_eth;
    always #4.0004 rgmii_rxc = !rgmii_rxc;
    always #6.25 if (!core_clock_stopped) clk_core = !clk_core;
    always #5 clk_sdram = !clk_sdram;

    // Device under test
    logic        eth_reset_request = 1'b1;
    logic        rst_eth;
    logic        eth_rx_reset_request = 1'b1;
    logic        board_reset = 1'b1;
    logic [3:0]  rgmii_rxd = 4'h0;
    logic        rgmii_rx_ctl = 1'b0;
    wire         rgmii_txc;
    wire  [3:0]  rgmii_txd;
    wire         rgmii_tx_ctl;
    wire         mdc;
    wire         mdio;
    wire         phy_rst_n;
    logic        rst_core_bus = 1'b1;
    logic        rst_core_data = 1'b1;
    logic [3:0]  rx_reset_next = 4'h0;
    logic [3:0]  rx_in_reset = 4'h0;
    logic        out_read_reset = 1'b0;
    wire         reg_req;
    wire         reg_we;
    wire  [19:0] reg_addr;
    wire  [19:0] reg_addr_next;
    wire  [31:0] reg_wdata;
    logic        reg_ack = 1'b0;
    logic [31:0] reg_rdata = '0;
    wire  [31:0] bus_timeouts;
    logic        rst_sdram = 1'b1;
    wire         spy_reg_req;
    wire         spy_reg_we;
    wire  [7:0]  spy_reg_addr;
    wire  [31:0] spy_reg_wdata;
    logic        spy_reg_ack = 1'b0;
    logic [31:0] spy_reg_rdata = '0;
    logic        spy_in_reset = 1'b0;
    wire         spy_read_req;
    wire  [22:0] spy_read_addr;
    wire  [8:0]  spy_read_count;
    logic        spy_read_ack = 1'b0;
    logic        spy_read_busy = 1'b0;
    logic        spy_word_valid = 1'b0;
    logic [31:0] spy_word = '0;
    wire         spy_word_ready;

    pullup (mdio);

    reset_sync u_rst_eth (
        .clk       (clk_eth),
        .rst_async (eth_reset_request),
        .rst       (rst_eth)
    );

    host_link dut (.*);

    // FCS and checksums of the testbench's own
    function automatic logic [31:0] fcs(input bytes_t data);
        logic [31:0] crc = 32'hFFFFFFFF;
        foreach (data[i]) begin
            for (int b = 0; b < 8; b++) begin
                if (crc[0] ^ data[i][b])
                    crc = {1'b0, crc[31:1]} ^ 32'hEDB88320;
                else
                    crc = {1'b0, crc[31:1]};
            end
        end
        return ~crc;
    endfunction

    function automatic logic [15:0] checksum(input bytes_t data, input int first, input int count);
        logic [31:0] sum = 0;
        for (int i = 0; i < count; i += 2)
            sum += {data[first + i], (i + 1 < count) ? data[first + i + 1] : 8'h00};
        while (sum[31:16] != 0)
            sum = sum[15:0] + sum[31:16];
        return ~sum[15:0];
    endfunction

    function automatic void put16(ref bytes_t data, input logic [15:0] value);
        data.push_back(value[15:8]);
        data.push_back(value[7:0]);
    endfunction

    function automatic void put32(ref bytes_t data, input logic [31:0] value);
        put16(data, value[31:16]);
        put16(data, value[15:0]);
    endfunction

    function automatic void put48(ref bytes_t data, input logic [47:0] value);
        put16(data, value[47:32]);
        put32(data, value[31:0]);
    endfunction

    function automatic logic [31:0] get32(input bytes_t data, input int k);
        return {data[k], data[k + 1], data[k + 2], data[k + 3]};
    endfunction

    function automatic logic [15:0] get16(input bytes_t data, input int k);
        return {data[k], data[k + 1]};
    endfunction

    function automatic logic [47:0] get48(input bytes_t data, input int k);
        return {get16(data, k), get32(data, k + 2)};
    endfunction

    // Frame builders
    function automatic bytes_t ipv4_frame(input logic [7:0] protocol, input bytes_t payload,
                                          input logic [31:0] destination = BOARD_IP);
        bytes_t frame;
        logic [15:0] sum;
        put48(frame, BOARD_MAC);
        put48(frame, HOST_MAC);
        put16(frame, 16'h0800);
        put16(frame, 16'h4500);
        put16(frame, 16'(20 + payload.size()));
        put16(frame, 16'h1234);
        put16(frame, 16'h4000);
        frame.push_back(8'd64);
        frame.push_back(protocol);
        put16(frame, 16'h0000);
        put32(frame, HOST_IP);
        put32(frame, destination);
        sum = checksum(frame, 14, 20);
        frame[24] = sum[15:8];
        frame[25] = sum[7:0];
        foreach (payload[i])
            frame.push_back(payload[i]);
        return frame;
    endfunction

    function automatic bytes_t udp_frame(input bytes_t payload, input logic [15:0] port = BOARD_PORT,
                                         input int udp_length = -1);
        bytes_t udp;
        put16(udp, HOST_PORT);
        put16(udp, port);
        put16(udp, udp_length < 0 ? 16'(8 + payload.size()) : 16'(udp_length));
        put16(udp, 16'h0000);
        foreach (payload[i])
            udp.push_back(payload[i]);
        return ipv4_frame(8'd17, udp);
    endfunction

    function automatic bytes_t request_frame(input logic [7:0] command, input logic [7:0] flags,
                                             input logic [15:0] sequence_number, input logic [31:0] address,
                                             input logic [31:0] data, input logic [15:0] port = BOARD_PORT);
        bytes_t payload;
        payload.push_back(command);
        payload.push_back(flags);
        put16(payload, sequence_number);
        put32(payload, address);
        put32(payload, data);
        return udp_frame(payload, port);
    endfunction

    function automatic bytes_t echo_frame(input logic [15:0] identifier, input logic [15:0] sequence_number,
                                          input int data_length);
        bytes_t payload;
        logic [15:0] sum;
        put16(payload, 16'h0800);
        put16(payload, 16'h0000);
        put16(payload, identifier);
        put16(payload, sequence_number);
        for (int i = 0; i < data_length; i++)
            payload.push_back(8'(i * 13 + sequence_number));
        sum = checksum(payload, 0, payload.size());
        payload[2] = sum[15:8];
        payload[3] = sum[7:0];
        return ipv4_frame(8'd1, payload);
    endfunction

    // Put other board and host addresses into a UDP frame
    function automatic bytes_t readdress(input bytes_t frame, input station_t board, input station_t host);
        logic [15:0] sum;
        for (int i = 0; i < 6; i++) begin
            frame[i] = board.mac[47 - 8 * i -: 8];
            frame[6 + i] = host.mac[47 - 8 * i -: 8];
        end
        for (int i = 0; i < 4; i++) begin
            frame[26 + i] = host.ip[31 - 8 * i -: 8];
            frame[30 + i] = board.ip[31 - 8 * i -: 8];
        end
        frame[34] = host.port[15:8];
        frame[35] = host.port[7:0];
        frame[36] = board.port[15:8];
        frame[37] = board.port[7:0];
        frame[24] = 8'h00;
        frame[25] = 8'h00;
        sum = checksum(frame, 14, 20);
        frame[24] = sum[15:8];
        frame[25] = sum[7:0];
        return frame;
    endfunction

    function automatic bytes_t arp_frame(input logic [31:0] target);
        bytes_t frame;
        put48(frame, 48'hFFFF_FFFF_FFFF);
        put48(frame, HOST_MAC);
        put16(frame, 16'h0806);
        put32(frame, 32'h0001_0800);
        put32(frame, 32'h0604_0001);
        put48(frame, HOST_MAC);
        put32(frame, HOST_IP);
        put48(frame, 48'h0);
        put32(frame, target);
        return frame;
    endfunction

    // Give an IPv4 frame another total length and a header checksum to match
    function automatic bytes_t with_ip_length(input bytes_t frame, input logic [15:0] ip_length);
        logic [15:0] sum;
        frame[16] = ip_length[15:8];
        frame[17] = ip_length[7:0];
        frame[24] = 8'h00;
        frame[25] = 8'h00;
        sum = checksum(frame, 14, 20);
        frame[24] = sum[15:8];
        frame[25] = sum[7:0];
        return frame;
    endfunction

    // Compare an echo reply with its request
    function automatic bit echo_matches(input bytes_t reply_frame, input bytes_t request);
        if (reply_frame.size() != request.size())
            return 0;
        if (get48(reply_frame, 0) != HOST_MAC || get48(reply_frame, 6) != BOARD_MAC || get16(reply_frame, 12) != 16'h0800)
            return 0;
        if (checksum(reply_frame, 14, 20) != 0 || get32(reply_frame, 26) != BOARD_IP || get32(reply_frame, 30) != HOST_IP)
            return 0;
        if (reply_frame[34] != 8'h00 || checksum(reply_frame, 34, reply_frame.size() - 34) != 0)
            return 0;
        for (int i = 38; i < request.size(); i++)
            if (reply_frame[i] != request[i])
                return 0;
        return 1;
    endfunction

    // RGMII receive driver, data centred between the RXC edges
    logic [3:0] drive_rise_data = '0;
    logic [3:0] drive_fall_data = '0;
    logic       drive_rise_ctl = 1'b0;
    logic       drive_fall_ctl = 1'b0;

    always @(negedge rgmii_rxc) begin
        #2;
        rgmii_rxd    = drive_rise_data;
        rgmii_rx_ctl = drive_rise_ctl;
    end

    always @(posedge rgmii_rxc) begin
        #2;
        rgmii_rxd    = drive_fall_data;
        rgmii_rx_ctl = drive_fall_ctl;
    end

    // Drive bytes with RX_DV low and RX_ER high, as a PHY signals false carrier or carrier extension
    task automatic drive_carrier_error(input int bytes, input logic [7:0] data);
        for (int i = 0; i < bytes; i++) begin
            @(negedge rgmii_rxc);
            drive_rise_data <= data[3:0];
            drive_fall_data <= data[7:4];
            drive_rise_ctl  <= 1'b0;
            drive_fall_ctl  <= 1'b1;
        end
    endtask

    task automatic drive_idle(input int bytes);
        for (int i = 0; i < bytes; i++) begin
            @(negedge rgmii_rxc);
            drive_rise_ctl <= 1'b0;
            drive_fall_ctl <= 1'b0;
        end
    endtask

    task automatic send_raw(input bytes_t frame, input bit bad_fcs = 0, input int error_at = -1,
                            input int error_length = 1, input int lead_errors = 0, input int trail_errors = 0,
                            input int preamble_length = 7, input int wrong_at = -1,
                            input logic [7:0] wrong_byte = 8'h00);
        bytes_t wire_bytes;
        logic [31:0] crc;
        crc = fcs(frame);
        if (bad_fcs)
            crc = crc ^ 32'h1;
        for (int i = 0; i < preamble_length; i++)
            wire_bytes.push_back(8'h55);
        wire_bytes.push_back(8'hD5);
        foreach (frame[i])
            wire_bytes.push_back(frame[i]);
        for (int i = 0; i < 4; i++)
            wire_bytes.push_back(crc[8 * i +: 8]);

        // Replace one byte on the wire, counted from the first preamble byte
        if (wrong_at >= 0)
            wire_bytes[wrong_at] = wrong_byte;
        drive_carrier_error(lead_errors, 8'h0E);
        foreach (wire_bytes[i]) begin
            @(negedge rgmii_rxc);
            drive_rise_data <= wire_bytes[i][3:0];
            drive_fall_data <= wire_bytes[i][7:4];
            drive_rise_ctl  <= 1'b1;
            drive_fall_ctl  <= (i >= error_at && i < error_at + error_length) ? 1'b0 : 1'b1;
        end
        drive_carrier_error(trail_errors, 8'h0F);
        @(negedge rgmii_rxc);
        drive_rise_ctl <= 1'b0;
        drive_fall_ctl <= 1'b0;
        repeat (12) @(posedge rgmii_rxc);
    endtask

    task automatic send_frame(input bytes_t frame, input bit bad_fcs = 0, input logic [7:0] pad = 8'h00);
        while (frame.size() < 60)
            frame.push_back(pad);
        send_raw(frame, bad_fcs);
    endtask

    // RGMII transmit monitor on the forwarded clock
    bytes_t     replies[$];
    bytes_t     current;
    logic [3:0] low_nibble;
    bit         low_valid;
    bit         in_frame = 0;
    int         gap = 100;
    int         short_gaps = 0;

    always @(posedge rgmii_txc) begin
        low_nibble = rgmii_txd;
        low_valid  = rgmii_tx_ctl;
    end

    always @(negedge rgmii_txc) begin
        if (low_valid && rgmii_tx_ctl) begin
            if (!in_frame && gap < 12)
                short_gaps++;
            in_frame = 1;
            gap = 0;
            current.push_back({rgmii_txd, low_nibble});
        end else begin
            if (in_frame)
                replies.push_back(current);
            current = {};
            in_frame = 0;
            gap++;
        end
    end

    // Take the next reply, check its preamble and FCS and strip both
    task automatic receive(output bytes_t frame, output bit ok, input int limit = 40000);
        bytes_t raw;
        bytes_t body;
        logic [31:0] crc;
        int waited = 0;
        ok = 0;
        frame = {};
        while (replies.size() == 0 && waited < limit) begin
            @(posedge clk_eth);
            waited++;
        end
        if (replies.size() == 0)
            return;
        raw = replies.pop_front();
        if ($test$plusargs("verbose")) begin
            $write("reply of %0d bytes:", raw.size());
            foreach (raw[i])
                $write(" %02h", raw[i]);
            $write("\n");
        end
        if (raw.size() < 72)
            return;
        for (int i = 0; i < 7; i++)
            if (raw[i] != 8'h55)
                return;
        if (raw[7] != 8'hD5)
            return;
        body = raw[8:raw.size() - 5];
        crc = fcs(body);
        if ({raw[raw.size() - 1], raw[raw.size() - 2], raw[raw.size() - 3], raw[raw.size() - 4]} != crc)
            return;
        frame = body;
        ok = 1;
    endtask

    task automatic expect_silence(input int cycles, input string what);
        repeat (cycles) @(posedge clk_eth);
        check(replies.size() == 0, what);
        replies = {};
    endtask

    // One register request and its reply
    typedef struct {
        bit          ok;
        logic [7:0]  command;
        logic [7:0]  status;
        logic [15:0] sequence_number;
        logic [31:0] address;
        logic [31:0] data;
        logic [15:0] ip_length;
        logic [31:0] words[$];
    } reply_t;

    int sequence_counter = 1;

    // Take the next reply and decode it as a register reply
    task automatic take_reply(output reply_t reply, input int limit = 40000, input station_t board = BOARD,
                              input station_t host = HOST);
        bytes_t frame;
        bit ok;
        receive(frame, ok, limit);
        reply.ok = 0;
        reply.words = {};
        if (!ok)
            return;
        reply.ok = frame.size() >= 54 && get48(frame, 0) == host.mac && get48(frame, 6) == board.mac &&
                   get16(frame, 12) == 16'h0800 && checksum(frame, 14, 20) == 16'h0000 &&
                   frame[23] == 8'd17 && get32(frame, 26) == board.ip && get32(frame, 30) == host.ip &&
                   get16(frame, 34) == board.port && get16(frame, 36) == host.port &&
                   get16(frame, 38) == get16(frame, 16) - 16'd20 &&
                   get16(frame, 2 + 14) + 14 <= frame.size();
        reply.ip_length = get16(frame, 16);
        reply.command = frame[42];
        reply.status = frame[43];
        reply.sequence_number = get16(frame, 44);
        reply.address = get32(frame, 46);
        reply.data = get32(frame, 50);
        for (int k = 54; k + 3 < 14 + get16(frame, 16); k += 4)
            reply.words.push_back(get32(frame, k));
    endtask

    task automatic request(input logic [7:0] command, input logic [31:0] address, input logic [31:0] data,
                           output reply_t reply, input logic [7:0] flags = 0, input int limit = 40000,
                           input station_t board = BOARD, input station_t host = HOST);
        logic [15:0] sequence_number;
        sequence_number = 16'(sequence_counter++);
        send_frame(readdress(request_frame(command, flags, sequence_number, address, data), board, host));
        take_reply(reply, limit, board, host);
        if (!reply.ok) begin
            $display("request %02h %08h: no reply or bad reply frame", command, address);
            return;
        end
        if (reply.sequence_number != sequence_number || reply.command != (command | 8'h80) || reply.address != address)
            reply.ok = 0;
    endtask

    // Frame counters RX_FRAMES to TX_FRAMES in one burst read
    typedef struct {
        bit          ok;
        logic [31:0] frames;
        logic [31:0] bad;
        logic [31:0] dropped;
        logic [31:0] ignored;
        logic [31:0] sent;
    } counters_t;

    task automatic read_counters(output counters_t counters);
        reply_t reply;
        request(8'h03, 32'h306, 32'd5, reply);
        counters.ok = reply.ok && reply.status == 0 && reply.words.size() == 5;
        counters.frames = counters.ok ? reply.words[0] : 0;
        counters.bad = counters.ok ? reply.words[1] : 0;
        counters.dropped = counters.ok ? reply.words[2] : 0;
        counters.ignored = counters.ok ? reply.words[3] : 0;
        counters.sent = counters.ok ? reply.words[4] : 0;
    endtask

    task automatic read_register(input logic [31:0] address, output logic [31:0] value);
        reply_t reply;
        request(8'h01, address, 0, reply);
        value = (reply.ok && reply.status == 0) ? reply.data : 32'hBAD0BAD0;
    endtask

    // clk_core register slave: scratch words at 0x000 to 0x0FE, data path words at 0x200 to 0x2FF
    // The data path words return to their first values while rst_core_data is
    // high, and those at 0x2F0 to 0x2FF acknowledge SLOW_ACK cycles late.
    // Every address from 0x180 to 0x18F reads the clk_core cycle count, so
    // that one burst can read a single counter several times.
    localparam int SLOW_ACK = 16;
    logic [31:0] core_memory [0:511];
    int          core_accesses = 0;
    int          core_cycle = 0;
    int          last_reset_cycle = -10;
    int          last_issue_cycle = 0;
    logic        last_reg_req = 0;
    int          slow_wait = 0;

    initial
        for (int i = 0; i < 512; i++)
            core_memory[i] = 32'h1000_0000 + i;

    // Lane registers of board 1 at 0x02000 answer outside its rx reset
    int          last_rx_reset_cycle = -10;
    logic        lane_slave;

    assign lane_slave = reg_addr[19:8] == 12'h020 && !rx_in_reset[1] && !rst_core_data;

    // Last stage of the board's receiver reset synchronizer
    always @(posedge clk_core)
        rx_in_reset <= rx_reset_next;

    always @(posedge clk_core) begin
        core_cycle++;
        if (rst_core_data)
            last_reset_cycle <= core_cycle;
        if (rx_in_reset[1])
            last_rx_reset_cycle <= core_cycle;
        if (reg_req && !last_reg_req)
            last_issue_cycle <= core_cycle;
        last_reg_req <= reg_req;
        reg_ack <= 1'b0;
        reg_rdata <= '0;
        slow_wait <= (reg_req && !reg_ack && reg_addr[19:4] == 16'h002F && !rst_core_data) ? slow_wait + 1 : 0;
        if (rst_core_data)
            for (int i = 256; i < 512; i++)
                core_memory[i] <= 32'h1000_0000 + i;
        if (reg_req && !reg_ack && lane_slave) begin
            reg_ack <= 1'b1;
            core_accesses++;
            if (!reg_we)
                reg_rdata <= 32'h0200_0000 + reg_addr;
        end else if (reg_req && !reg_ack && reg_addr[19:4] == 16'h0018) begin
            reg_ack <= 1'b1;
            core_accesses++;
            if (!reg_we)
                reg_rdata <= core_cycle;
        end else if (reg_req && !reg_ack && reg_addr != 20'h000FF &&
            (reg_addr[19:8] == 12'h000 || (reg_addr[19:8] == 12'h002 && !rst_core_data &&
                                            (reg_addr[7:4] != 4'hF || slow_wait == SLOW_ACK)))) begin
            reg_ack <= 1'b1;
            core_accesses++;
            if (reg_we)
                core_memory[{reg_addr[9], reg_addr[7:0]}] <= reg_wdata;
            else
                reg_rdata <= core_memory[{reg_addr[9], reg_addr[7:0]}];
        end
    end

    // Address copy of one board, loaded as the top level loads its own
    logic [19:0] reg_addr_board;
    int          address_compared = 0;
    int          address_errors = 0;

    always @(posedge clk_core)
        reg_addr_board <= reg_addr_next;

    always @(negedge clk_core) begin
        if (reg_addr_board !== reg_addr) begin
            address_errors++;
            if (address_errors <= 5)
                $display("FAIL: address copy %05h differs from reg_addr %05h at %0t", reg_addr_board, reg_addr,
                         $time);
        end
        if (^reg_addr !== 1'bx)
            address_compared++;
    end

    // Bus requests must hold until their acknowledge or the time-out
    int bus_violations = 0;
    int bus_held = 0;
    int bus_request_length = 0;
    bit bus_acked = 0;

    always @(posedge clk_core) begin
        if (last_reg_req && !reg_req && !bus_acked && bus_held < 64)
            bus_violations++;
        if (!reg_req && bus_held != 0)
            bus_request_length = bus_held;
        if (!reg_req)
            bus_acked = 0;
        else if (reg_ack)
            bus_acked = 1;
        bus_held = reg_req ? bus_held + 1 : 0;
    end

    // Spy register slave in clk_sdram
    logic [31:0] spy_memory [0:7];

    initial
        for (int i = 0; i < 8; i++)
            spy_memory[i] = 32'h5900_0000 + i;

    always @(posedge clk_sdram) begin
        spy_reg_ack <= 1'b0;
        spy_reg_rdata <= '0;
        if (spy_reg_req && !spy_reg_ack && !spy_in_reset && spy_reg_addr < 8) begin
            spy_reg_ack <= 1'b1;
            if (spy_reg_we)
                spy_memory[spy_reg_addr[2:0]] <= spy_reg_wdata;
            else
                spy_reg_rdata <= spy_memory[spy_reg_addr[2:0]];
        end
    end

    // Spy read model in clk_eth, words in first-word-fall-through order with gaps
    // Like the spy block, it acknowledges a read while words of the previous
    // one may still be on their way, and a spy path reset discards them.
    bit          spy_capture_running = 0;
    bit          spy_ack_held = 0;
    int          spy_words_to_stop = 1000;
    logic [31:0] spy_queue[$];

    always @(posedge clk_eth) begin
        spy_read_ack <= 1'b0;
        spy_read_busy <= 1'b0;
        if (spy_word_valid && spy_word_ready)
            spy_word_valid <= 1'b0;
        if (spy_in_reset)
            spy_queue.delete();
        if (spy_read_req && !spy_read_ack && !spy_ack_held && ($urandom % 4) == 0) begin
            spy_read_ack <= 1'b1;
            spy_read_busy <= spy_capture_running;
            if (!spy_capture_running)
                for (int k = 0; k < spy_read_count; k++)
                    spy_queue.push_back(32'hA500_0000 + spy_read_addr + k);
        end else if (spy_queue.size() > 0 && !spy_word_valid && spy_words_to_stop > 0 && ($urandom % 3) != 0) begin
            spy_word_valid <= 1'b1;
            spy_word <= spy_queue.pop_front();
            spy_words_to_stop--;
        end
    end

    // Spy read requests raised
    int spy_read_requests = 0;
    bit spy_read_req_was = 0;

    always @(posedge clk_eth) begin
        if (spy_read_req && !spy_read_req_was)
            spy_read_requests++;
        spy_read_req_was = spy_read_req;
    end

    // Spy read compared with the model's words
    // A release_after above 0 lets the owed words of a cut read go that many
    // clk_eth cycles after the request starts.
    task automatic check_spy_read(input logic [31:0] address, input int count, input string what,
                                  input int release_after = 0);
        reply_t reply;
        bit ok;
        if (release_after > 0)
            fork
                begin
                    repeat (release_after) @(posedge clk_eth);
                    spy_words_to_stop = 1000;
                end
            join_none
        request(8'h04, address, count, reply);
        ok = reply.ok && reply.status == 0 && reply.words.size() == count;
        foreach (reply.words[i])
            if (reply.words[i] != 32'hA500_0000 + address + i)
                ok = 0;
        check(ok, $sformatf("%s (status %0d, %0d words, first %08h)", what, reply.status, reply.words.size(),
                            reply.words.size() > 0 ? reply.words[0] : 0));
    endtask

    // Register write with its IPv4 total length replaced, in a frame of frame_length bytes before the FCS
    // A refused write must leave no reply and its word unchanged.
    task automatic check_ip_length(input int frame_length, input logic [15:0] ip_length, input logic [7:0] address,
                                   input bit answered);
        bytes_t frame;
        reply_t reply;
        logic [15:0] sequence_number;
        logic [31:0] data;
        sequence_number = 16'(sequence_counter++);
        data = {16'(frame_length), ip_length};
        frame = request_frame(8'h02, 0, sequence_number, {24'd0, address}, data);
        while (frame.size() < frame_length)
            frame.push_back(8'hA5);
        send_raw(with_ip_length(frame, ip_length));
        if (answered) begin
            take_reply(reply);
            check(reply.ok && reply.status == 0 && reply.command == 8'h82 && reply.sequence_number == sequence_number &&
                  reply.address == {24'd0, address} && reply.data == data && reply.ip_length == 16'd40 &&
                  reply.words.size() == 0 && core_memory[address] == data,
                  $sformatf("write with IPv4 total length %04h in a %0d-byte frame is done and answered (reply %0d, status %0d, data %08h, reply IPv4 length %0d, word %02h %08h)",
                            ip_length, frame_length + 4, reply.ok, reply.status, reply.data, reply.ip_length, address,
                            core_memory[address]));
        end else begin
            repeat (3000) @(posedge clk_eth);
            check(replies.size() == 0 && core_memory[address] == 32'h1000_0000 + address,
                  $sformatf("write with IPv4 total length %04h in a %0d-byte frame is refused with no reply and no write (%0d replies, word %02h %08h)",
                            ip_length, frame_length + 4, replies.size(), address, core_memory[address]));
            replies = {};
        end
    endtask

    // MDIO PHY model at address 1, clause 22 frames
    // The read data is driven phy_output_delay after the rising MDC edge,
    // 300 ns being the slowest output that clause 22 allows.
    localparam logic [4:0] PHY_ADDRESS = 5'd1;

    logic [15:0] phy_registers [0:31];
    int          phy_output_delay = 300;
    int          phy_ones = 0;
    int          phy_bit = 0;
    logic [12:0] phy_header = '0;
    logic [17:0] phy_tail = '0;
    bit          phy_reading = 0;
    bit          phy_answers = 0;
    logic [4:0]  phy_last_address = '0;
    logic [4:0]  phy_last_register = '0;
    int          phy_reads = 0;
    int          phy_writes = 0;
    int          phy_errors = 0;
    logic        phy_drive = 1'b0;
    logic        phy_value = 1'b1;

    // Hold the clk_core data path in reset for 200 cycles
    task automatic pulse_data_reset();
        @(negedge clk_core);
        rst_core_data = 1;
        repeat (200) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_data = 0;
    endtask

    // Hold the data path in reset behind a WAIT read, so that the frames sent next wait for it
    task automatic hold_behind_wait_read(output logic [15:0] sequence_number);
        rst_core_data = 1;
        sequence_number = 16'(sequence_counter++);
        send_frame(request_frame(8'h01, 8'h01, sequence_number, 32'h00201, 0));
    endtask

    // Release the reset and take the reply to the WAIT read ahead of the waiting frames
    task automatic release_wait_read(input logic [15:0] sequence_number, input string what);
        reply_t reply;
        @(negedge clk_core);
        rst_core_data = 0;
        take_reply(reply);
        check(reply.ok && reply.sequence_number == sequence_number && reply.status == 0,
              $sformatf("WAIT read ahead of %s answered first (%0d, sequence %0d)", what, reply.ok,
                        reply.sequence_number));
    endtask

    initial begin
        for (int i = 0; i < 32; i++)
            phy_registers[i] = 16'h0000;
        phy_registers[2] = 16'h0141;
        phy_registers[3] = 16'hC0A5;
        phy_registers[4] = 16'h01E1;
    end

    assign mdio = phy_drive ? phy_value : 1'bz;

    always @(posedge mdc) begin
        logic sample;
        logic next_drive;
        logic next_value;
        sample = mdio;
        next_drive = 1'b0;
        next_value = 1'b1;

        // Count the preamble, a zero after at least 32 ones is the first start bit
        if (phy_bit == 0) begin
            if (sample) begin
                phy_ones++;
            end else begin
                if (phy_ones >= 32)
                    phy_bit = 1;
                else
                    phy_errors++;
                phy_ones = 0;
            end
        end else begin
            phy_bit++;

            // Take start, opcode, PHY address and register
            if (phy_bit <= 14)
                phy_header = {phy_header[11:0], sample};
            if (phy_bit == 14) begin
                phy_last_address = phy_header[9:5];
                phy_last_register = phy_header[4:0];
                phy_reading = phy_header[11:10] == 2'b10;
                phy_answers = phy_header[9:5] == PHY_ADDRESS;
                if (phy_header[12] != 1'b1 || (phy_header[11:10] != 2'b10 && phy_header[11:10] != 2'b01)) begin
                    phy_errors++;
                    phy_bit = 0;
                end
            end else if (phy_bit > 14 && phy_reading) begin
                // Answer a read: turnaround zero, then 16 bits, most significant first
                if (phy_bit == 15 && dut.mdio_enable)
                    phy_errors++;
                if (phy_bit <= 31) begin
                    next_drive = phy_answers;
                    next_value = phy_bit == 15 ? 1'b0 : phy_registers[phy_last_register][31 - phy_bit];
                end else begin
                    phy_reads++;
                    phy_bit = 0;
                end
            end else if (phy_bit > 14) begin
                // Take a write: turnaround 10, then the data
                phy_tail = {phy_tail[16:0], sample};
                if (phy_bit == 32) begin
                    if (phy_tail[17:16] != 2'b10)
                        phy_errors++;
                    else if (phy_answers)
                        phy_registers[phy_last_register] = phy_tail[15:0];
                    phy_writes++;
                    phy_bit = 0;
                end
            end
        end

        #(phy_output_delay);
        phy_drive = next_drive;
        phy_value = next_value;
    end

    // MDC period and the master's MDIO changes against the rising MDC edge
    realtime mdc_rise_time = 0;
    realtime master_change_time = 0;
    bit      master_changed = 0;
    realtime mdc_period_min = 1e9;
    realtime mdc_period_max = 0;
    realtime mdc_high_min = 1e9;
    realtime mdc_high_max = 0;
    realtime mdio_setup_min = 1e9;
    realtime mdio_setup_max = 0;
    int      mdio_contention = 0;

    always @(mdio)
        if (dut.mdio_enable && !phy_drive) begin
            master_change_time = $realtime;
            master_changed = 1;
        end

    always @(posedge mdc) begin
        if (mdc_rise_time > 0 && $realtime - mdc_rise_time < 1000) begin
            if ($realtime - mdc_rise_time < mdc_period_min)
                mdc_period_min = $realtime - mdc_rise_time;
            if ($realtime - mdc_rise_time > mdc_period_max)
                mdc_period_max = $realtime - mdc_rise_time;
        end
        if (master_changed) begin
            if ($realtime - master_change_time < mdio_setup_min)
                mdio_setup_min = $realtime - master_change_time;
            if ($realtime - master_change_time > mdio_setup_max)
                mdio_setup_max = $realtime - master_change_time;
        end
        master_changed = 0;
        mdc_rise_time = $realtime;
    end

    always @(negedge mdc) begin
        if ($realtime - mdc_rise_time < mdc_high_min)
            mdc_high_min = $realtime - mdc_rise_time;
        if ($realtime - mdc_rise_time > mdc_high_max)
            mdc_high_max = $realtime - mdc_rise_time;
    end

    always @(posedge clk_eth)
        if (phy_drive && dut.mdio_enable)
            mdio_contention++;

    // PHY reset pulses and the length of the last one
    int phy_reset_pulses = 0;
    int phy_reset_length = 0;
    int phy_reset_low = 0;

    always @(posedge clk_eth) begin
        if (!phy_rst_n) begin
            if (phy_reset_low == 0)
                phy_reset_pulses++;
            phy_reset_low++;
        end else if (phy_reset_low != 0) begin
            phy_reset_length = phy_reset_low;
            phy_reset_low = 0;
        end
    end

    // Cycles from the last PHY_RESET write to the last release of phy_rst_n
    int   phy_write_age = 0;
    int   phy_release_age = -1;
    logic phy_rst_n_was = 1'b1;

    always @(posedge clk_eth) begin
        if (phy_rst_n === 1'b1 && phy_rst_n_was === 1'b0)
            phy_release_age = phy_write_age;
        phy_rst_n_was = phy_rst_n;
        phy_write_age++;
        if (dut.local_write && dut.u_registers.select[5])
            phy_write_age = 0;
    end

    // Cycles of rgmii_rxc from the end of the receive reset request to the end of the reset
    int rx_reset_cycles = 0;
    int rx_reset_length = 0;

    always @(posedge rgmii_rxc) begin
        rx_reset_cycles = eth_rx_reset_request ? 0 : rx_reset_cycles + 1;
        if (dut.eth_rx_rst)
            rx_reset_length = rx_reset_cycles + 1;
    end

    // Host registers at the last clk_core acknowledge and at the start of the last reply
    logic [11:0][31:0] host_words_at_ack;
    logic [11:0][31:0] host_words_at_reply;
    bit                reply_started = 0;

    always @(posedge clk_core)
        if (reg_ack)
            host_words_at_ack = dut.u_registers.words;

    always @(posedge clk_eth) begin
        if (rgmii_tx_ctl && !reply_started)
            host_words_at_reply = dut.u_registers.words;
        reply_started = rgmii_tx_ctl;
    end

    // Cycles from the end of a request to the start of its reply
    int  eth_cycle = 0;
    int  request_end = 0;
    int  reply_latency = 0;
    bit  tx_was_on = 0;

    always @(posedge clk_eth) begin
        eth_cycle++;
        if (rgmii_rx_ctl)
            request_end = eth_cycle;
        if (rgmii_tx_ctl && !tx_was_on)
            reply_latency = eth_cycle - request_end;
        tx_was_on = rgmii_tx_ctl;
    end

    // Trace of the receive side
    always @(posedge clk_eth)
        if ($test$plusargs("verbose") && (dut.count_good || dut.count_bad || dut.count_ignored_mac || dut.count_dropped))
            $display("%t mac_rx good %0d bad %0d ignored %0d dropped %0d", $time, dut.count_good, dut.count_bad,
                     dut.count_ignored_mac, dut.count_dropped);

    always @(posedge clk_eth)
        if ($test$plusargs("entries") && dut.entry_valid && dut.entry_pop)
            $display("%t entry %03h state %0d length %0d crc %08h err %0d", $time, dut.entry, dut.u_mac_rx.state,
                     dut.u_mac_rx.length, dut.u_mac_rx.crc, dut.u_mac_rx.error_seen);

    // Poll PHY_MDIO until the frame has ended
    task automatic wait_mdio(output logic [31:0] value);
        int polls = 0;
        do begin
            read_register(32'h304, value);
            polls++;
        end while (value[31] && polls < 100);
    endtask

    function automatic bit near(input realtime measured, input realtime expected);
        return measured > expected - 0.5 && measured < expected + 0.5;
    endfunction

    // Tests
    initial begin
        bytes_t frame;
        bytes_t reply_frame;
        bytes_t payload;
        bytes_t echoes[5];
        bit ok;
        reply_t reply;
        counters_t counters_before;
        counters_t counters_after;
        logic [31:0] value;
        logic [31:0] frames_before;
        logic [31:0] requests_before;
        int preamble_lengths[3] = '{0, 1, 12};
        logic [15:0] wait_sequence;
        logic [15:0] small_sequence;
        int start_cycle;
        int accesses;
        int spy_requests_before;
        int pulses;
        int waited;
        logic [31:0] timeouts_before;
        logic [15:0] sequences[6];
        int held_unacked;
        int waiting_bytes;
        int end_cycle;
        logic [11:0][31:0] host_words_at_start;

        $display("tb_host_link: reset");
        repeat (20) @(posedge clk_eth);
        check(phy_rst_n === 1'b0, "phy_rst_n low while the board reset is asserted");
        board_reset = 0;
        eth_reset_request = 0;
        eth_rx_reset_request = 0;
        rst_core_bus = 0;
        rst_core_data = 0;
        rst_sdram = 0;
        repeat (100) @(posedge clk_eth);
        check(phy_rst_n === 1'b1, "phy_rst_n released after the board reset");

        $display("tb_host_link: FCS reference value");
        payload = {};
        for (int i = 0; i < 9; i++)
            payload.push_back(8'h31 + i);
        check(~fcs(payload) == ~32'hCBF43926, "testbench CRC gives 0xCBF43926 for 123456789");

        $display("tb_host_link: ARP request");
        frame = arp_frame(BOARD_IP);
        send_frame(frame);
        receive(reply_frame, ok);
        check(ok, "ARP reply received with a good FCS");
        if (ok) begin
            check(reply_frame.size() == 60, $sformatf("ARP reply padded to 60 bytes (%0d)", reply_frame.size()));
            check(get48(reply_frame, 0) == HOST_MAC && get48(reply_frame, 6) == BOARD_MAC &&
                  get16(reply_frame, 12) == 16'h0806, "ARP reply Ethernet header");
            check(get32(reply_frame, 14) == 32'h0001_0800 && get32(reply_frame, 18) == 32'h0604_0002,
                  "ARP reply operation 2");
            check(get48(reply_frame, 22) == BOARD_MAC && get32(reply_frame, 28) == BOARD_IP &&
                  get48(reply_frame, 32) == HOST_MAC && get32(reply_frame, 38) == HOST_IP,
                  "ARP reply addresses");
        end

        $display("tb_host_link: ARP request for another address");
        frame[41] = 8'h33;
        send_frame(frame);
        expect_silence(3000, "no reply to an ARP request for another address");

        $display("tb_host_link: ping");
        payload = {};
        put16(payload, 16'h0800);
        put16(payload, 16'h0000);
        put16(payload, 16'h1357);
        put16(payload, 16'h0009);
        for (int i = 0; i < 100; i++)
            payload.push_back(8'(i * 7 + 3));
        begin
            logic [15:0] sum;
            sum = checksum(payload, 0, payload.size());
            payload[2] = sum[15:8];
            payload[3] = sum[7:0];
        end
        send_frame(ipv4_frame(8'd1, payload));
        receive(reply_frame, ok);
        check(ok, "echo reply received with a good FCS");
        if (ok) begin
            check(reply_frame.size() == 14 + 20 + payload.size(), $sformatf("echo reply length %0d", reply_frame.size()));
            check(get48(reply_frame, 0) == HOST_MAC && get48(reply_frame, 6) == BOARD_MAC, "echo reply MAC addresses");
            check(checksum(reply_frame, 14, 20) == 0, "echo reply IPv4 header checksum");
            check(get32(reply_frame, 26) == BOARD_IP && get32(reply_frame, 30) == HOST_IP && reply_frame[23] == 1,
                  "echo reply IP addresses");
            check(reply_frame[34] == 0 && checksum(reply_frame, 34, payload.size()) == 0, "echo reply type and ICMP checksum");
            ok = 1;
            for (int i = 4; i < payload.size(); i++)
                if (reply_frame[34 + i] != payload[i])
                    ok = 0;
            check(ok, "echo reply carries identifier, sequence and data");
        end

        $display("tb_host_link: bad FCS and receive error");
        send_frame(request_frame(8'h01, 0, 16'h7777, 32'h6, 0), 1);
        expect_silence(3000, "no reply to a frame with a bad FCS");
        frame = request_frame(8'h01, 0, 16'h7778, 32'h6, 0);
        while (frame.size() < 60)
            frame.push_back(0);
        send_raw(frame, 0, 20);
        expect_silence(3000, "no reply to a frame with a receive error");
        read_register(32'h307, value);
        check(value == 2, $sformatf("RX_BAD_FCS counts 2 (%0d)", value));

        $display("tb_host_link: frames not for the board");
        frame = request_frame(8'h01, 0, 16'h7779, 32'h6, 0, 16'd999);
        send_frame(frame);
        expect_silence(3000, "no reply to another UDP port");
        frame[0] = 8'h04;
        send_frame(frame);
        expect_silence(3000, "no reply to another MAC address");
        read_register(32'h309, value);
        check(value == 3, $sformatf("RX_IGNORED counts 3 (%0d)", value));

        $display("tb_host_link: register write and read");
        request(8'h02, 32'h00006, 32'hCAFEF00D, reply);
        check(reply.ok && reply.status == 0 && reply.data == 32'hCAFEF00D, "write reply status 0 with the write data");
        check(core_memory[6] == 32'hCAFEF00D, "write reached the clk_core bus");
        request(8'h01, 32'h00006, 32'h0, reply);
        check(reply.ok && reply.status == 0 && reply.data == 32'hCAFEF00D, $sformatf("read back %08h", reply.data));
        $display("tb_host_link: clk_core read answered %0d clk_eth cycles after the request", reply_latency);
        check(reply.words.size() == 0, "single read carries no words");

        $display("tb_host_link: burst read");
        request(8'h03, 32'h00200, 32'd40, reply);
        check(reply.ok && reply.status == 0 && reply.data == 40 && reply.words.size() == 40, "burst of 40 words");
        ok = 1;
        foreach (reply.words[i])
            if (reply.words[i] != 32'h1000_0100 + i)
                ok = 0;
        check(ok, "burst words in address order");
        request(8'h03, 32'h000FC, 32'd8, reply);
        check(reply.ok && reply.status == 2 && reply.data == 3 && reply.words.size() == 3,
              $sformatf("burst stops at the first time-out with 3 good words (status %0d, count %0d)", reply.status, reply.data));

        $display("tb_host_link: burst read of one counter");
        small_sequence = 16'(sequence_counter++);
        send_frame(request_frame(8'h03, 0, small_sequence, 32'h180, 32'd16));
        start_cycle = core_cycle;
        take_reply(reply);
        end_cycle = core_cycle;
        check(reply.ok && reply.sequence_number == small_sequence && reply.status == 0 && reply.words.size() == 16,
              $sformatf("burst of 16 words of one counter (reply %0d, status %0d, %0d words)", reply.ok, reply.status,
                        reply.words.size()));
        ok = reply.words.size() == 16;
        foreach (reply.words[i])
            if (reply.words[i] < start_cycle || reply.words[i] > end_cycle)
                ok = 0;
        check(ok, $sformatf("every word of the counter lies between its counts at the start and the end of the burst (%0d to %0d, first %0d, last %0d)",
                            start_cycle, end_cycle, reply.words.size() > 0 ? reply.words[0] : 0,
                            reply.words.size() > 0 ? reply.words[reply.words.size() - 1] : 0));

        // Each word comes from its own access in a later cycle, so the count rises from word to word
        ok = reply.words.size() == 16;
        foreach (reply.words[i])
            if (i > 0 && reply.words[i] <= reply.words[i - 1])
                ok = 0;
        check(ok, $sformatf("successive words of one counter in one burst rise (steps of %0d to %0d cycles)",
                            reply.words.size() > 1 ? reply.words[1] - reply.words[0] : 0,
                            reply.words.size() > 1 ? reply.words[reply.words.size() - 1] - reply.words[reply.words.size() - 2] : 0));

        $display("tb_host_link: burst read over host counters that count");
        small_sequence = 16'(sequence_counter++);
        send_frame(request_frame(8'h03, 0, small_sequence, 32'h2F0, 32'd28));
        host_words_at_start = dut.u_registers.words;

        // Keep frames arriving until the reply starts
        // The 16 slow words ahead of the host page leave time for the
        // receiver to count frames before the counters are read.
        frame = request_frame(8'h01, 0, 16'h7300, 32'h6, 0);
        frame[0] = 8'h04;
        while (replies.size() == 0 && !in_frame) begin
            send_frame(frame);
            send_frame(frame, 1);
        end
        take_reply(reply);
        check(reply.ok && reply.sequence_number == small_sequence && reply.status == 0 && reply.words.size() == 28,
              $sformatf("burst of 28 words from 0x2F0 into the host page (reply %0d, status %0d, %0d words)", reply.ok,
                        reply.status, reply.words.size()));
        check(host_words_at_ack[6] > host_words_at_start[6] && host_words_at_ack[7] > host_words_at_start[7] &&
              host_words_at_ack[9] > host_words_at_start[9],
              $sformatf("RX_FRAMES, RX_BAD_FCS and RX_IGNORED count during the burst before the host page is read (%0d, %0d and %0d frames)",
                        host_words_at_ack[6] - host_words_at_start[6], host_words_at_ack[7] - host_words_at_start[7],
                        host_words_at_ack[9] - host_words_at_start[9]));

        // Compare each counter word with its counts at the last core acknowledge and at the reply
        for (int k = 6; k < 12; k++) begin
            value = reply.words.size() == 28 ? reply.words[16 + k] : 32'hBAD0BAD0;
            check(value >= host_words_at_ack[k] && value <= host_words_at_reply[k],
                  $sformatf("host counter at 0x%03h read in the burst lies between its counts at the last core acknowledge and at the reply (%0d, %0d to %0d)",
                            12'h300 + k, value, host_words_at_ack[k], host_words_at_reply[k]));
        end

        $display("tb_host_link: status 0x01");
        request(8'h01, 32'h00500, 0, reply);
        check(reply.ok && reply.status == 1, "address in no block answers 0x01");
        request(8'h01, 32'h00100000, 0, reply);
        check(reply.ok && reply.status == 1, "address with bits above 19 answers 0x01");

        $display("tb_host_link: status 0x02");
        request(8'h01, 32'h000FF, 0, reply);
        check(reply.ok && reply.status == 2 && reply.data == 32'hDEADBEEF, "unacknowledged read answers 0x02");
        check(bus_timeouts == 2, $sformatf("BUS_TIMEOUTS counts 2 (%0d)", bus_timeouts));

        $display("tb_host_link: status 0x03 and WAIT");
        rst_core_data = 1;
        request(8'h01, 32'h00201, 0, reply);
        check(reply.ok && reply.status == 3, "read in a domain in reset answers 0x03");
        fork
            begin
                repeat (3000) @(posedge clk_core);
                @(negedge clk_core);
                rst_core_data = 0;
            end
        join_none
        request(8'h01, 32'h00201, 0, reply, 8'h01);
        check(reply.ok && reply.status == 0 && reply.data == 32'h1000_0101, "WAIT read answers after the reset");
        check(last_issue_cycle == last_reset_cycle + 1,
              $sformatf("WAIT access issued in the first cycle after the reset (%0d, %0d)", last_issue_cycle, last_reset_cycle));
        rst_core_data = 1;
        request(8'h01, 32'h00201, 0, reply, 8'h01, 200000);
        check(reply.ok && reply.status == 3, "WAIT gives up with 0x03 when the reset outlasts it");
        rst_core_data = 0;
        repeat (10) @(posedge clk_core);
        rx_reset_next[2] = 1;
        request(8'h01, 32'h03010, 0, reply);
        check(reply.ok && reply.status == 3, "lane registers of a board in rx reset answer 0x03");
        rx_reset_next[2] = 0;
        rx_reset_next[1] = 1;
        fork
            begin
                repeat (2000) @(posedge clk_core);
                @(negedge clk_core);
                rx_reset_next[1] = 0;
            end
        join_none
        request(8'h01, 32'h02012, 0, reply, 8'h01);
        check(reply.ok && reply.status == 0 && reply.data == 32'h0200_2012, "WAIT read of a lane answers after its rx reset");
        check(last_issue_cycle == last_rx_reset_cycle + 1,
              $sformatf("WAIT lane access issued in the first cycle after the rx reset (%0d, %0d)", last_issue_cycle,
                        last_rx_reset_cycle));

        $display("tb_host_link: stopped clk_core");
        core_clock_stopped = 1;
        request(8'h01, 32'h00006, 0, reply);
        check(reply.ok && reply.status == 2, "stopped clk_core answers 0x02");
        core_clock_stopped = 0;
        request(8'h01, 32'h00006, 0, reply);
        check(reply.ok && reply.status == 0 && reply.data == 32'hCAFEF00D, "access after clk_core restarts");

        $display("tb_host_link: requests behind an abandoned one");
        timeouts_before = bus_timeouts;
        core_clock_stopped = 1;
        request(8'h02, 32'h00030, 32'h0AB0_0030, reply);
        check(reply.ok && reply.status == 2, "write to a stopped clk_core abandoned with 0x02");

        // Give up twice more while the abandoned write is still in flight
        request(8'h02, 32'h00031, 32'h0AB0_0031, reply);
        $display("tb_host_link: write behind the abandoned one answered %0d clk_eth cycles after the request",
                 reply_latency);
        check(reply.ok && reply.status == 2 && reply.data == 32'h0AB0_0031 && reply_latency >= 2048 &&
              reply_latency < 2048 + 200,
              $sformatf("write behind the abandoned one answers 0x02 after 2,048 cycles (status %0d, %0d cycles)",
                        reply.status, reply_latency));
        request(8'h01, 32'h00032, 0, reply);
        check(reply.ok && reply.status == 2 && reply.data == 32'hDEADBEEF && reply_latency >= 2048 &&
              reply_latency < 2048 + 200,
              $sformatf("read behind the abandoned one answers 0x02 with 0xDEADBEEF (status %0d, %08h, %0d cycles)",
                        reply.status, reply.data, reply_latency));

        // Restart clk_core while a read waits behind the abandoned write
        accesses = core_accesses;
        fork
            begin
                fork
                    wait (dut.u_core_bridge.holding);
                    repeat (3000) @(posedge clk_eth);
                join_any
                disable fork;
                repeat (500) @(posedge clk_eth);
                core_clock_stopped = 0;
            end
        join_none
        request(8'h01, 32'h00006, 0, reply);
        $display("tb_host_link: read behind the abandoned write answered %0d clk_eth cycles after the request",
                 reply_latency);
        check(reply.ok && reply.status == 0 && reply.data == 32'hCAFEF00D && reply_latency < 2048,
              $sformatf("read behind the abandoned write done once clk_core returns (status %0d, %08h, %0d cycles)",
                        reply.status, reply.data, reply_latency));
        check(core_memory[48] == 32'h0AB0_0030 && core_accesses == accesses + 2,
              $sformatf("abandoned write performed when clk_core returns (%08h, %0d accesses)", core_memory[48],
                        core_accesses - accesses));
        check(core_memory[49] == 32'h1000_0031 && bus_timeouts == timeouts_before,
              $sformatf("write given up behind it never performed (%08h), BUS_TIMEOUTS unchanged (%0d)",
                        core_memory[49], bus_timeouts - timeouts_before));

        $display("tb_host_link: spy registers");
        request(8'h02, 32'h00402, 32'h1234, reply);
        check(reply.ok && reply.status == 0 && spy_memory[2] == 32'h1234, "spy register write");
        request(8'h01, 32'h00401, 0, reply);
        check(reply.ok && reply.status == 0 && reply.data == 32'h5900_0001, "spy register read");
        spy_in_reset = 1;
        request(8'h01, 32'h00401, 0, reply);
        check(reply.ok && reply.status == 3, "spy register in reset answers 0x03");
        spy_in_reset = 0;

        $display("tb_host_link: spy read");
        request(8'h04, 32'h1000, 32'd64, reply);
        check(reply.ok && reply.status == 0 && reply.data == 64 && reply.words.size() == 64, "spy read of 64 words");
        ok = 1;
        foreach (reply.words[i])
            if (reply.words[i] != 32'hA500_1000 + i)
                ok = 0;
        check(ok, "spy words in order");
        spy_capture_running = 1;
        request(8'h04, 32'h0, 32'd4, reply);
        check(reply.ok && reply.status == 5 && reply.data == 0 && reply.words.size() == 0, "spy read during a capture answers 0x05");
        spy_capture_running = 0;
        spy_words_to_stop = 5;
        request(8'h04, 32'h0, 32'd8, reply);
        check(reply.ok && reply.status == 2 && reply.data == 5 && reply.words.size() == 5,
              $sformatf("missing spy word answers 0x02 after 5 words (status %0d, count %0d)", reply.status, reply.data));

        $display("tb_host_link: late spy words");
        check_spy_read(32'h2000, 4, "late words of the cut read stay out of the next read", 400);
        spy_ack_held = 1;
        request(8'h04, 32'h3000, 32'd2, reply);
        check(reply.ok && reply.status == 2 && reply.words.size() == 0, "unacknowledged spy read answers 0x02");
        spy_ack_held = 0;
        check_spy_read(32'h4000, 3, "words of a read acknowledged late stay out of the next read");
        spy_words_to_stop = 3;
        request(8'h04, 32'h0, 32'd8, reply);
        check(reply.ok && reply.status == 2 && reply.data == 3, "spy read cut after 3 words");
        spy_in_reset = 1;
        repeat (10) @(posedge clk_eth);
        spy_words_to_stop = 1000;
        request(8'h04, 32'h0, 32'd8, reply);
        check(reply.ok && reply.status == 3, "spy read with the spy path in reset answers 0x03");
        spy_in_reset = 0;
        request(8'h04, 32'h5000, 32'd2, reply);
        check(reply.ok && reply.status == 0 && reply.words.size() == 2 && reply.words[0] == 32'hA500_5000,
              "spy read after a spy path reset owes no words of the cut read");

        $display("tb_host_link: spy words that never drain");
        spy_words_to_stop = 2;
        request(8'h04, 32'h6000, 32'd8, reply);
        check(reply.ok && reply.status == 2 && reply.data == 2 && reply.words.size() == 2,
              $sformatf("spy read cut after 2 words (status %0d, count %0d)", reply.status, reply.data));
        spy_requests_before = spy_read_requests;
        request(8'h04, 32'h7000, 32'd4, reply);
        $display("tb_host_link: spy read behind 6 owed words answered %0d clk_eth cycles after the request",
                 reply_latency);
        check(reply.ok && reply.status == 2 && reply.data == 0 && reply.words.size() == 0 && reply_latency >= 2048 &&
              reply_latency < 2048 + 200,
              $sformatf("spy read behind owed words answers 0x02 with no words after 2,048 cycles (status %0d, %0d words, %0d cycles)",
                        reply.status, reply.words.size(), reply_latency));
        check(spy_read_requests == spy_requests_before, "no spy read requested while words are owed");

        // Let the owed words arrive during the next read
        check_spy_read(32'h8000, 3, "owed words stay out of the read after the refused one", 200);

        $display("tb_host_link: malformed requests");
        accesses = core_accesses;
        spy_requests_before = spy_read_requests;
        request(8'h03, 32'h0, 32'd0, reply);
        check(reply.ok && reply.status == 4, "burst of 0 words answers 0x04");
        request(8'h03, 32'h0, 32'd257, reply);
        check(reply.ok && reply.status == 4, "burst of 257 words answers 0x04");
        request(8'h03, 32'h200, 32'h0001_0001, reply);
        check(reply.ok && reply.status == 4 && reply.words.size() == 0,
              $sformatf("burst count 0x00010001 answers 0x04 with no words (status %0d, %0d words)", reply.status,
                        reply.words.size()));
        check(reply.ok && reply.data == 0,
              $sformatf("malformed burst reply gives 0 as the number of words that follow (%08h)", reply.data));
        request(8'h04, 32'h7FFFFF, 32'd2, reply);
        check(reply.ok && reply.status == 4, "spy read past the memory end answers 0x04");
        request(8'h09, 32'h0, 32'd0, reply);
        check(reply.ok && reply.status == 4, "unknown command answers 0x04");

        // Send unknown commands next to the defined ones
        request(8'h00, 32'h6, 32'd0, reply);
        check(reply.ok && reply.status == 4, $sformatf("command 0x00 answers 0x04 (status %0d)", reply.status));
        request(8'h05, 32'h6, 32'd1, reply);
        check(reply.ok && reply.status == 4, $sformatf("command 0x05 answers 0x04 (status %0d)", reply.status));
        request(8'h82, 32'h7, 32'h0BAD_0082, reply);
        check(reply.ok && reply.status == 4, $sformatf("command 0x82 answers 0x04 (status %0d)", reply.status));
        request(8'hFF, 32'h6, 32'd1, reply);
        check(reply.ok && reply.status == 4, $sformatf("command 0xFF answers 0x04 (status %0d)", reply.status));

        // Send payloads shorter than 12 bytes
        payload = {};
        send_frame(udp_frame(payload));
        take_reply(reply);
        check(reply.ok && reply.status == 4 && reply.words.size() == 0,
              $sformatf("empty payload answers 0x04 (reply %0d, status %0d)", reply.ok, reply.status));
        payload = '{8'h01, 8'h00, 8'h51, 8'h01, 8'h00, 8'h00, 8'h00, 8'h06};
        send_frame(udp_frame(payload));
        take_reply(reply);
        check(reply.ok && reply.status == 4 && reply.command == 8'h81 && reply.sequence_number == 16'h5101 &&
              reply.address == 32'h6, $sformatf("read with an 8-byte payload answers 0x04 (reply %0d, status %0d)",
                                                reply.ok, reply.status));
        payload = '{8'h02, 8'h00, 8'h51, 8'h02, 8'h00, 8'h00, 8'h00, 8'h07, 8'hDE, 8'hAD, 8'hBE};
        send_frame(udp_frame(payload));
        take_reply(reply);
        check(reply.ok && reply.status == 4 && reply.command == 8'h82 && reply.sequence_number == 16'h5102 &&
              reply.address == 32'h7, $sformatf("write with an 11-byte payload answers 0x04 (reply %0d, status %0d)",
                                                reply.ok, reply.status));

        // Pad short payloads with 0xA5, which must not reach the reply
        payload = '{8'h01, 8'h00, 8'h51, 8'h03};
        send_frame(udp_frame(payload), 0, 8'hA5);
        take_reply(reply);
        check(reply.ok && reply.status == 4 && reply.command == 8'h81 && reply.sequence_number == 16'h5103 &&
              reply.address == 32'h0,
              $sformatf("read with a 4-byte payload and padding answers 0x04 with address 0 (status %0d, command %02h, sequence %04h, address %08h)",
                        reply.status, reply.command, reply.sequence_number, reply.address));
        payload = {};
        send_frame(udp_frame(payload), 0, 8'hA5);
        take_reply(reply);
        check(reply.ok && reply.status == 4 && reply.command == 8'h80 && reply.sequence_number == 16'h0 &&
              reply.address == 32'h0,
              $sformatf("empty payload and padding answers 0x04 with command 80, sequence and address 0 (command %02h, sequence %04h, address %08h)",
                        reply.command, reply.sequence_number, reply.address));
        payload = '{8'h02, 8'h00, 8'h51, 8'h05, 8'h00, 8'h00, 8'h00, 8'h08, 8'hDE, 8'hAD, 8'hBE};
        send_frame(udp_frame(payload), 0, 8'hA5);
        take_reply(reply);
        check(reply.ok && reply.status == 4 && reply.address == 32'h8 && reply.data == 32'h0 &&
              core_memory[8] == 32'h1000_0008,
              $sformatf("write with an 11-byte payload and padding answers 0x04 with data 0 and writes nothing (status %0d, data %08h, word 8 %08h)",
                        reply.status, reply.data, core_memory[8]));
        check(core_accesses == accesses && core_memory[7] == 32'h1000_0007,
              $sformatf("no bus access for a malformed request (%0d accesses, word 7 %08h)", core_accesses - accesses,
                        core_memory[7]));

        $display("tb_host_link: UDP length against the IPv4 total length");
        read_counters(counters_before);
        read_register(32'h30B, requests_before);
        accesses = core_accesses;

        // Send full requests whose UDP length runs past the IPv4 packet
        payload = '{8'h02, 8'h00, 8'h52, 8'h01, 8'h00, 8'h00, 8'h00, 8'h0D, 8'h60, 8'h0D, 8'h52, 8'h01};
        send_frame(udp_frame(payload, BOARD_PORT, 16'hFFFF), 0, 8'hA5);
        take_reply(reply);
        check(reply.ok && reply.status == 0 && reply.command == 8'h82 && reply.sequence_number == 16'h5201 &&
              reply.address == 32'hD && reply.data == 32'h600D_5201 && core_memory[13] == 32'h600D_5201,
              $sformatf("write with UDP length 0xFFFF in a 40-byte IPv4 packet is done and answered (reply %0d, status %0d, data %08h, word 13 %08h)",
                        reply.ok, reply.status, reply.data, core_memory[13]));
        payload = '{8'h01, 8'h00, 8'h52, 8'h02, 8'h00, 8'h00, 8'h00, 8'h0D, 8'h00, 8'h00, 8'h00, 8'h00};
        send_frame(udp_frame(payload, BOARD_PORT, 21), 0, 8'hA5);
        take_reply(reply);
        check(reply.ok && reply.status == 0 && reply.command == 8'h81 && reply.sequence_number == 16'h5202 &&
              reply.data == 32'h600D_5201,
              $sformatf("read with UDP length 21 in a 40-byte IPv4 packet is done and answered (reply %0d, status %0d, data %08h)",
                        reply.ok, reply.status, reply.data));

        // Send full requests whose UDP length is below the UDP header
        payload = '{8'h02, 8'h00, 8'h52, 8'h03, 8'h00, 8'h00, 8'h00, 8'h0E, 8'h60, 8'h0D, 8'h52, 8'h03};
        send_frame(udp_frame(payload, BOARD_PORT, 7), 0, 8'hA5);
        take_reply(reply);
        check(reply.ok && reply.status == 4 && reply.command == 8'h80 && reply.sequence_number == 16'h0 &&
              reply.address == 32'h0 && reply.data == 32'h0 && reply.words.size() == 0,
              $sformatf("write with UDP length 7 answers 0x04 with command 80 and 0 in every field (status %0d, command %02h, sequence %04h, address %08h, data %08h)",
                        reply.status, reply.command, reply.sequence_number, reply.address, reply.data));
        payload[3] = 8'h04;
        send_frame(udp_frame(payload, BOARD_PORT, 0), 0, 8'hA5);
        take_reply(reply);
        check(reply.ok && reply.status == 4 && reply.command == 8'h80 && reply.sequence_number == 16'h0 &&
              reply.address == 32'h0 && reply.data == 32'h0 && reply.words.size() == 0,
              $sformatf("write with UDP length 0 answers 0x04 with command 80 and 0 in every field (status %0d, command %02h, sequence %04h, address %08h, data %08h)",
                        reply.status, reply.command, reply.sequence_number, reply.address, reply.data));
        check(core_accesses == accesses + 2 && core_memory[14] == 32'h1000_000E,
              $sformatf("only the two requests with a long UDP length reach the bus (%0d accesses, word 14 %08h)",
                        core_accesses - accesses, core_memory[14]));
        read_register(32'h30B, value);
        read_counters(counters_after);
        check(value - requests_before == 5 && counters_before.ok && counters_after.ok &&
              counters_after.ignored == counters_before.ignored && counters_after.bad == counters_before.bad,
              $sformatf("REQUESTS counts the 4 requests and the read of REQUESTS, RX_IGNORED none (requests %0d, ignored %0d)",
                        value - requests_before, counters_after.ignored - counters_before.ignored));

        $display("tb_host_link: IPv4 total length near 0xFFFF");
        read_counters(counters_before);
        read_register(32'h30B, requests_before);
        accesses = core_accesses;

        // Send writes at both edges of the length check, in frames of 64 and 1522 bytes
        // The handler adds 18 to the total length in 16 bits, so 0xFFEE to 0xFFFF wrap
        // to 0 to 17 and pass in a frame of any length.
        check_ip_length(60, 16'd46, 8'h10, 1);
        check_ip_length(60, 16'd47, 8'h11, 0);
        check_ip_length(60, 16'hFFED, 8'h12, 0);
        check_ip_length(60, 16'hFFEE, 8'h13, 1);
        check_ip_length(60, 16'hFFFF, 8'h14, 1);
        check_ip_length(1518, 16'd1504, 8'h15, 1);
        check_ip_length(1518, 16'd1505, 8'h16, 0);
        check_ip_length(1518, 16'hFFED, 8'h17, 0);
        check_ip_length(1518, 16'hFFEE, 8'h18, 1);
        check_ip_length(1518, 16'hFFFF, 8'h19, 1);

        // Cut the payload of a wrapped packet with the UDP length
        payload = '{8'h02, 8'h00, 8'h53, 8'h01, 8'h00, 8'h00, 8'h00, 8'h1A, 8'h60, 8'h0D, 8'h53, 8'h01};
        send_frame(with_ip_length(udp_frame(payload, BOARD_PORT, 19), 16'hFFFF), 0, 8'hA5);
        take_reply(reply);
        check(reply.ok && reply.status == 4 && reply.command == 8'h82 && reply.sequence_number == 16'h5301 &&
              reply.address == 32'h1A && reply.data == 32'h0 && reply.words.size() == 0 &&
              core_memory[26] == 32'h1000_001A,
              $sformatf("write with UDP length 19 and IPv4 total length FFFF answers 0x04 with data 0 and writes nothing (status %0d, command %02h, address %08h, data %08h, word 1A %08h)",
                        reply.status, reply.command, reply.address, reply.data, core_memory[26]));

        // Send an echo request with a wrapped total length
        send_frame(with_ip_length(echo_frame(16'h0FFE, 16'd1, 32), 16'hFFEE));
        expect_silence(3000, "no reply to an echo request with IPv4 total length FFEE");

        check(core_accesses == accesses + 6,
              $sformatf("only the 6 writes that pass the length check reach the bus (%0d accesses)",
                        core_accesses - accesses));
        read_register(32'h30B, value);
        read_counters(counters_after);
        check(value - requests_before == 8 && counters_before.ok && counters_after.ok &&
              counters_after.ignored - counters_before.ignored == 5 && counters_after.bad == counters_before.bad &&
              counters_after.dropped == counters_before.dropped,
              $sformatf("REQUESTS counts the 7 answered requests and the read of REQUESTS, RX_IGNORED the 4 refused writes and the echo (requests %0d, ignored %0d, bad %0d, dropped %0d)",
                        value - requests_before, counters_after.ignored - counters_before.ignored,
                        counters_after.bad - counters_before.bad, counters_after.dropped - counters_before.dropped));

        $display("tb_host_link: IPv4 total length below 28");
        read_counters(counters_before);
        read_register(32'h30B, requests_before);
        accesses = core_accesses;

        // Send writes whose IPv4 packet ends inside the IPv4 or the UDP header
        check_ip_length(60, 16'd19, 8'h1B, 0);
        check_ip_length(60, 16'd20, 8'h1C, 0);
        check_ip_length(60, 16'd27, 8'h1D, 0);
        request(8'h02, 32'h1E, 32'h600D_001E, reply);
        check(reply.ok && reply.status == 0 && reply.data == 32'h600D_001E && core_memory[30] == 32'h600D_001E,
              $sformatf("write after the short IPv4 packets done and answered (reply %0d, status %0d, word 1E %08h)",
                        reply.ok, reply.status, core_memory[30]));

        // Send a write whose IPv4 packet ends with the UDP header
        small_sequence = 16'(sequence_counter++);
        send_frame(with_ip_length(request_frame(8'h02, 0, small_sequence, 32'h1F, 32'h600D_001F), 16'd28), 0, 8'hA5);
        take_reply(reply);
        check(reply.ok && reply.status == 4 && reply.command == 8'h80 && reply.sequence_number == 16'h0 &&
              reply.address == 32'h0 && reply.data == 32'h0 && core_memory[31] == 32'h1000_001F,
              $sformatf("write with IPv4 total length 28 answers 0x04 as an empty payload and writes nothing (reply %0d, status %0d, command %02h, sequence %04h, word 1F %08h)",
                        reply.ok, reply.status, reply.command, reply.sequence_number, core_memory[31]));
        check(core_accesses == accesses + 1,
              $sformatf("only the write after the short IPv4 packets reaches the bus (%0d accesses)",
                        core_accesses - accesses));
        read_register(32'h30B, value);
        read_counters(counters_after);
        check(value - requests_before == 3 && counters_before.ok && counters_after.ok &&
              counters_after.ignored - counters_before.ignored == 3 && counters_after.bad == counters_before.bad &&
              counters_after.dropped == counters_before.dropped && counters_after.frames - counters_before.frames == 8,
              $sformatf("RX_IGNORED counts the 3 writes with IPv4 total length 19, 20 and 27, REQUESTS the 2 writes after them and the read of REQUESTS (ignored %0d, requests %0d, bad %0d, dropped %0d, frames %0d of 8)",
                        counters_after.ignored - counters_before.ignored, value - requests_before,
                        counters_after.bad - counters_before.bad, counters_after.dropped - counters_before.dropped,
                        counters_after.frames - counters_before.frames));

        $display("tb_host_link: data field of unknown commands");
        accesses = core_accesses;
        request(8'h09, 32'h6, 32'h5EED_0009, reply);
        check(reply.ok && reply.status == 4 && reply.data == 32'h5EED_0009 && reply.words.size() == 0,
              $sformatf("command 0x09 answers 0x04 with its own data field (status %0d, data %08h, %0d words)",
                        reply.status, reply.data, reply.words.size()));
        request(8'h00, 32'h6, 32'hC0DE_0000, reply);
        check(reply.ok && reply.status == 4 && reply.data == 32'hC0DE_0000 && reply.words.size() == 0,
              $sformatf("command 0x00 answers 0x04 with its own data field (status %0d, data %08h, %0d words)",
                        reply.status, reply.data, reply.words.size()));
        request(8'h83, 32'h200, 32'd4, reply);
        check(reply.ok && reply.status == 4 && reply.data == 32'd4 && reply.words.size() == 0,
              $sformatf("command 0x83 answers 0x04 with its count and no words (status %0d, data %08h, %0d words)",
                        reply.status, reply.data, reply.words.size()));
        request(8'hFF, 32'h6, 32'hFFFF_FFFF, reply);
        check(reply.ok && reply.status == 4 && reply.data == 32'hFFFF_FFFF && reply.words.size() == 0,
              $sformatf("command 0xFF answers 0x04 with its own data field (status %0d, data %08h, %0d words)",
                        reply.status, reply.data, reply.words.size()));
        check(core_accesses == accesses, $sformatf("no bus access for an unknown command (%0d accesses)",
                                                   core_accesses - accesses));

        $display("tb_host_link: spy read past the end of the memory");
        request(8'h04, 32'h0, 32'd0, reply);
        check(reply.ok && reply.status == 4, "spy read of 0 words answers 0x04");
        request(8'h04, 32'h0, 32'd257, reply);
        check(reply.ok && reply.status == 4, "spy read of 257 words answers 0x04");
        request(8'h04, 32'h0, 32'h0001_0001, reply);
        check(reply.ok && reply.status == 4, $sformatf("spy read count 0x00010001 answers 0x04 (status %0d)", reply.status));
        request(8'h04, 32'h7FFF01, 32'd256, reply);
        check(reply.ok && reply.status == 4 && reply.words.size() == 0,
              $sformatf("spy read of 256 words from 0x7FFF01 answers 0x04 with no words (status %0d)", reply.status));
        check(reply.ok && reply.data == 0,
              $sformatf("malformed spy read reply gives 0 as the number of words that follow (%08h)", reply.data));
        request(8'h04, 32'h800000, 32'd1, reply);
        check(reply.ok && reply.status == 4, $sformatf("spy read at 0x800000 answers 0x04 (status %0d)", reply.status));
        request(8'h04, 32'h8000_0000, 32'd1, reply);
        check(reply.ok && reply.status == 4, $sformatf("spy read at 0x80000000 answers 0x04 (status %0d)", reply.status));
        check(spy_read_requests == spy_requests_before,
              $sformatf("no spy read raised for a malformed spy read (%0d raised)", spy_read_requests - spy_requests_before));
        request(8'h04, 32'h7FFFFF, 32'd1, reply);
        check(reply.ok && reply.status == 0 && reply.data == 1 && reply.words.size() == 1 && reply.words[0] == 32'hA57F_FFFF,
              $sformatf("spy read of the last word (status %0d, %0d words)", reply.status, reply.words.size()));
        request(8'h04, 32'h7FFF00, 32'd256, reply, 0, 60000);
        ok = reply.ok && reply.status == 0 && reply.data == 256 && reply.words.size() == 256;
        foreach (reply.words[i])
            if (reply.words[i] != 32'hA57F_FF00 + i)
                ok = 0;
        check(ok, $sformatf("spy read of 256 words up to the end of the memory (status %0d, %0d words)", reply.status,
                            reply.words.size()));
        request(8'h03, 32'h200, 32'd256, reply, 0, 60000);
        ok = reply.ok && reply.status == 0 && reply.data == 256 && reply.words.size() == 256;
        foreach (reply.words[i])
            if (reply.words[i] != 32'h1000_0100 + i)
                ok = 0;
        check(ok, $sformatf("burst of 256 words (status %0d, %0d words)", reply.status, reply.words.size()));

        $display("tb_host_link: host registers");
        read_register(32'h301, value);
        check(value == 32'h50430001, "MAC_LOW reset value");
        read_register(32'h302, value);
        check(value == BOARD_IP, "IP_ADDRESS reset value");
        request(8'h01, 32'h3F0, 0, reply);
        check(reply.ok && reply.status == 2, "unused host register answers 0x02");
        read_register(32'h306, frames_before);
        $display("tb_host_link: host register read answered %0d clk_eth cycles after the request", reply_latency);
        read_register(32'h306, value);
        check(value == frames_before + 1, "RX_FRAMES counts each request");
        read_register(32'h30A, value);
        check(value >= 30, $sformatf("TX_FRAMES counts replies (%0d)", value));
        check(short_gaps == 0, "every reply follows at least 12 idle bytes");

        $display("tb_host_link: MDIO");
        request(8'h02, 32'h304, {1'b1, 5'd1, 5'd4, 5'd0, 16'h0DE1}, reply);
        check(reply.ok && reply.status == 0, "PHY_MDIO write accepted");
        read_register(32'h304, value);
        check(value[31] == 1 && value[16] == 0, $sformatf("PHY_MDIO busy while the frame runs (%08h)", value));
        request(8'h02, 32'h304, {1'b0, 5'd1, 5'd2, 5'd0, 16'h0}, reply);
        read_register(32'h304, value);
        check(value[16] == 1, "PHY_MDIO write during a frame is refused");
        wait_mdio(value);
        check(value[31] == 0 && value[16] == 1, $sformatf("PHY_MDIO[16] stays set after the frame (%08h)", value));
        check(phy_writes == 1 && phy_reads == 0 && phy_last_address == 1 && phy_last_register == 4 &&
              phy_registers[4] == 16'h0DE1,
              $sformatf("MDIO write reaches register %0d of PHY %0d with %04h (%0d writes, %0d reads)", phy_last_register,
                        phy_last_address, phy_registers[4], phy_writes, phy_reads));

        // Read back the written register, then two others at both PHY output delays
        request(8'h02, 32'h304, {1'b0, 5'd1, 5'd4, 5'd0, 16'h0}, reply);
        wait_mdio(value);
        check(phy_reads == 1 && value[31] == 0 && value[15:0] == 16'h0DE1 && value[16] == 0,
              $sformatf("MDIO read of register 4 gives %04h, PHY_MDIO[16] cleared (%08h)", value[15:0], value));
        request(8'h02, 32'h304, {1'b0, 5'd1, 5'd2, 5'd0, 16'h0}, reply);
        wait_mdio(value);
        check(phy_reads == 2 && phy_last_register == 2 && value[15:0] == 16'h0141,
              $sformatf("MDIO read of register 2 with a 300 ns PHY output delay gives %04h", value[15:0]));
        phy_output_delay = 5;
        request(8'h02, 32'h304, {1'b0, 5'd1, 5'd3, 5'd0, 16'h0}, reply);
        wait_mdio(value);
        check(phy_reads == 3 && phy_last_register == 3 && value[15:0] == 16'hC0A5,
              $sformatf("MDIO read of register 3 with a 5 ns PHY output delay gives %04h", value[15:0]));
        phy_output_delay = 300;
        check(phy_errors == 0 && mdio_contention == 0,
              $sformatf("MDIO frames well formed, line released for the turnaround (%0d errors, %0d cycles driven by both)",
                        phy_errors, mdio_contention));
        check(near(mdc_period_min, 400) && near(mdc_period_max, 400) && near(mdc_high_min, 200) && near(mdc_high_max, 200),
              $sformatf("MDC period %0.1f to %0.1f ns, high %0.1f to %0.1f ns", mdc_period_min, mdc_period_max,
                        mdc_high_min, mdc_high_max));
        check(near(mdio_setup_min, 200) && near(mdio_setup_max, 200),
              $sformatf("master changes MDIO %0.1f to %0.1f ns before the rising MDC edge", mdio_setup_min,
                        mdio_setup_max));

        $display("tb_host_link: PHY reset");
        pulses = phy_reset_pulses;
        request(8'h02, 32'h305, 32'd2, reply);
        check(reply.ok && reply.status == 0 && phy_rst_n === 1'b0, "PHY_RESET write of 2 takes phy_rst_n low");
        read_register(32'h305, value);
        check(value >= 1 && value <= 2, $sformatf("PHY_RESET reads the count still to run (%0d)", value));
        waited = 0;
        while (phy_rst_n !== 1'b1 && waited < 5000) begin
            @(posedge clk_eth);
            waited++;
        end
        repeat (2) @(posedge clk_eth);
        check(phy_rst_n === 1'b1 && phy_reset_pulses == pulses + 1 && phy_reset_length == 2048,
              $sformatf("PHY_RESET of 2 holds phy_rst_n low for %0d cycles in %0d pulses", phy_reset_length,
                        phy_reset_pulses - pulses));
        read_register(32'h305, value);
        check(value == 0, $sformatf("PHY_RESET reads 0 once the count has run (%0d)", value));
        request(8'h02, 32'h305, 32'd0, reply);
        repeat (3000) @(posedge clk_eth);
        check(phy_rst_n === 1'b1 && phy_reset_pulses == pulses + 1, "PHY_RESET of 0 leaves phy_rst_n high");

        $display("tb_host_link: receive errors");
        read_counters(counters_before);
        accesses = core_accesses;
        frame = request_frame(8'h02, 0, 16'h7101, 32'h00008, 32'h600D_0001);
        while (frame.size() < 60)
            frame.push_back(0);
        send_raw(frame, 0, 8);
        expect_silence(3000, "no reply to a receive error in the first destination byte");
        send_raw(frame, 0, 8 + 50);
        expect_silence(3000, "no reply to a receive error in the write data");
        send_raw(frame, 0, 8 + frame.size() + 3);
        expect_silence(3000, "no reply to a receive error in the last FCS byte");
        send_raw(frame, 1, 20, 10);
        expect_silence(3000, "no reply to a frame with ten error bytes and a bad FCS");

        // Follow a receive error directly with a good request
        send_raw(frame, 0, 40);
        request(8'h01, 32'h00008, 0, reply);
        check(reply.ok && reply.status == 0 && reply.data == 32'h1000_0008,
              $sformatf("request right after a receive error is answered with the old word (%0d, %08h)", reply.ok,
                        reply.data));
        check(core_accesses == accesses + 1 && core_memory[8] == 32'h1000_0008,
              $sformatf("no write from a frame with a receive error (%0d accesses)", core_accesses - accesses));
        read_counters(counters_after);
        check(counters_before.ok && counters_after.ok && counters_after.bad - counters_before.bad == 5,
              $sformatf("RX_BAD_FCS counts each of 5 frames with a receive error once (%0d)",
                        counters_after.bad - counters_before.bad));
        check(counters_after.dropped == counters_before.dropped && counters_after.ignored == counters_before.ignored,
              "receive errors leave RX_DROPPED and RX_IGNORED unchanged");

        $display("tb_host_link: receive errors in the preamble");
        read_counters(counters_before);
        accesses = core_accesses;
        frame = request_frame(8'h02, 0, 16'h7102, 32'h0000A, 32'h600D_000A);
        while (frame.size() < 60)
            frame.push_back(0);

        // Mark the first and a middle preamble byte, the last one and the delimiter
        send_raw(frame, 0, 0);
        send_raw(frame, 0, 3);
        send_raw(frame, 0, 6);
        send_raw(frame, 0, 7);
        repeat (3000) @(posedge clk_eth);
        check(replies.size() == 0 && core_accesses == accesses && core_memory[10] == 32'h1000_000A,
              $sformatf("frames with a receive error in the preamble or delimiter are dropped (%0d replies, %0d accesses)",
                        replies.size(), core_accesses - accesses));
        replies = {};
        read_counters(counters_after);
        check(counters_before.ok && counters_after.ok && counters_after.bad - counters_before.bad == 4 &&
              counters_after.frames - counters_before.frames == 1,
              $sformatf("RX_BAD_FCS counts each of 4 frames with a receive error in the preamble once, RX_FRAMES none (bad %0d, frames %0d)",
                        counters_after.bad - counters_before.bad, counters_after.frames - counters_before.frames - 1));

        $display("tb_host_link: preamble bytes other than 0x55");
        read_counters(counters_before);
        accesses = core_accesses;
        frame = request_frame(8'h02, 0, 16'h7103, 32'h0000C, 32'h600D_000C);
        while (frame.size() < 60)
            frame.push_back(0);

        // Replace the first, a middle and the last preamble byte
        send_raw(frame, 0, -1, 1, 0, 0, 7, 0, 8'h54);
        send_raw(frame, 0, -1, 1, 0, 0, 7, 3, 8'hAA);
        send_raw(frame, 0, -1, 1, 0, 0, 7, 6, 8'h5D);
        repeat (3000) @(posedge clk_eth);
        check(replies.size() == 0 && core_accesses == accesses && core_memory[12] == 32'h1000_000C,
              $sformatf("frames with a wrong preamble byte are dropped (%0d replies, %0d accesses)", replies.size(),
                        core_accesses - accesses));
        replies = {};
        read_counters(counters_after);
        check(counters_before.ok && counters_after.ok && counters_after.bad - counters_before.bad == 3 &&
              counters_after.frames - counters_before.frames == 1 && counters_after.ignored == counters_before.ignored &&
              counters_after.dropped == counters_before.dropped,
              $sformatf("RX_BAD_FCS counts each of 3 frames with a wrong preamble byte once, RX_FRAMES none (bad %0d, frames %0d, ignored %0d)",
                        counters_after.bad - counters_before.bad, counters_after.frames - counters_before.frames - 1,
                        counters_after.ignored - counters_before.ignored));

        // Replace the delimiter with a preamble byte and with 0xD4
        counters_before = counters_after;
        send_raw(frame, 0, -1, 1, 0, 0, 7, 7, 8'h55);
        send_raw(frame, 0, -1, 1, 0, 0, 7, 7, 8'hD4);
        repeat (3000) @(posedge clk_eth);
        check(replies.size() == 0 && core_accesses == accesses && core_memory[12] == 32'h1000_000C,
              $sformatf("frames without their delimiter are dropped (%0d replies, %0d accesses)", replies.size(),
                        core_accesses - accesses));
        replies = {};
        read_counters(counters_after);
        check(counters_before.ok && counters_after.ok && counters_after.bad - counters_before.bad == 2 &&
              counters_after.frames - counters_before.frames == 1 && counters_after.ignored == counters_before.ignored,
              $sformatf("RX_BAD_FCS counts each of 2 frames without their delimiter once, RX_FRAMES none (bad %0d, frames %0d)",
                        counters_after.bad - counters_before.bad, counters_after.frames - counters_before.frames - 1));

        // Put the delimiter in place of the fourth preamble byte
        counters_before = counters_after;
        send_raw(frame, 0, -1, 1, 0, 0, 7, 3, 8'hD5);
        repeat (3000) @(posedge clk_eth);
        check(replies.size() == 0 && core_accesses == accesses && core_memory[12] == 32'h1000_000C,
              $sformatf("frame with an early delimiter is dropped (%0d replies, %0d accesses)", replies.size(),
                        core_accesses - accesses));
        replies = {};
        read_counters(counters_after);
        check(counters_before.ok && counters_after.ok && counters_after.bad - counters_before.bad == 1 &&
              counters_after.frames - counters_before.frames == 1 && counters_after.ignored == counters_before.ignored,
              $sformatf("RX_BAD_FCS counts the frame with an early delimiter once, RX_FRAMES not (bad %0d, frames %0d)",
                        counters_after.bad - counters_before.bad, counters_after.frames - counters_before.frames - 1));

        // Send reads after preambles of 0, 1 and 12 bytes
        foreach (preamble_lengths[i]) begin
            small_sequence = 16'(sequence_counter++);
            frame = request_frame(8'h01, 0, small_sequence, 32'h00005, 0);
            while (frame.size() < 60)
                frame.push_back(0);
            send_raw(frame, 0, -1, 1, 0, 0, preamble_lengths[i]);
            take_reply(reply);
            check(reply.ok && reply.status == 0 && reply.sequence_number == small_sequence &&
                  reply.data == 32'h1000_0005,
                  $sformatf("read after a preamble of %0d bytes is answered (%0d, status %0d, data %08h)",
                            preamble_lengths[i], reply.ok, reply.status, reply.data));
        end

        $display("tb_host_link: receive errors outside a frame");
        read_counters(counters_before);
        drive_carrier_error(40, 8'h0E);
        drive_idle(12);

        // Put false carrier right before the preamble and carrier extension right after the FCS
        small_sequence = 16'(sequence_counter++);
        frame = request_frame(8'h02, 0, small_sequence, 32'h0000B, 32'h600D_000B);
        while (frame.size() < 60)
            frame.push_back(0);
        send_raw(frame, 0, -1, 1, 8, 8);
        take_reply(reply);
        check(reply.ok && reply.status == 0 && reply.sequence_number == small_sequence &&
              core_memory[11] == 32'h600D_000B,
              $sformatf("write between false carrier and carrier extension is done and answered (%0d, status %0d, word 11 %08h)",
                        reply.ok, reply.status, core_memory[11]));
        read_counters(counters_after);
        check(counters_before.ok && counters_after.ok && counters_after.bad == counters_before.bad &&
              counters_after.frames - counters_before.frames == 2,
              $sformatf("receive errors outside a frame count nowhere (bad %0d, frames %0d of 2)",
                        counters_after.bad - counters_before.bad, counters_after.frames - counters_before.frames));

        $display("tb_host_link: frames longer than 1522 bytes");
        read_counters(counters_before);
        accesses = core_accesses;
        frame = {};
        put48(frame, BOARD_MAC);
        put48(frame, HOST_MAC);
        put16(frame, 16'h88B5);
        while (frame.size() < 1518)
            frame.push_back(8'(frame.size()));
        send_raw(frame);
        expect_silence(3000, "no reply to a 1522-byte frame of another EtherType");
        read_counters(counters_after);
        check(counters_before.ok && counters_after.ok && counters_after.ignored == counters_before.ignored + 1 &&
              counters_after.bad == counters_before.bad,
              $sformatf("1522-byte frame accepted and counted in RX_IGNORED (ignored %0d, bad %0d)",
                        counters_after.ignored - counters_before.ignored, counters_after.bad - counters_before.bad));
        counters_before = counters_after;
        frame.push_back(8'h5A);
        send_raw(frame);
        expect_silence(3000, "no reply to a 1523-byte frame");

        // Pad register writes to 1523, 2000 and 5000 bytes with their FCS
        frame = request_frame(8'h02, 0, 16'h7201, 32'h00009, 32'h600D_1523);
        while (frame.size() < 1519)
            frame.push_back(8'hA5);
        send_raw(frame);
        expect_silence(3000, "no reply to a register write of 1523 bytes");
        frame = request_frame(8'h02, 0, 16'h7202, 32'h00009, 32'h600D_2000);
        while (frame.size() < 1996)
            frame.push_back(8'hA5);
        send_raw(frame);
        expect_silence(3000, "no reply to a register write of 2000 bytes");
        frame = request_frame(8'h02, 0, 16'h7203, 32'h00009, 32'h600D_5000);
        while (frame.size() < 4996)
            frame.push_back(8'hA5);
        send_raw(frame);
        expect_silence(3000, "no reply to a register write of 5000 bytes");
        read_counters(counters_after);
        check(counters_after.ok && counters_after.bad - counters_before.bad == 4 &&
              counters_after.dropped == counters_before.dropped && counters_after.ignored == counters_before.ignored,
              $sformatf("RX_BAD_FCS counts the 4 frames longer than 1522 bytes (bad %0d, dropped %0d, ignored %0d)",
                        counters_after.bad - counters_before.bad, counters_after.dropped - counters_before.dropped,
                        counters_after.ignored - counters_before.ignored));
        check(core_accesses == accesses && core_memory[9] == 32'h1000_0009,
              $sformatf("no write from a frame longer than 1522 bytes (%0d accesses, word 9 %08h)",
                        core_accesses - accesses, core_memory[9]));
        frame = echo_frame(16'h0150, 16'd1, 1472);
        send_frame(frame);
        receive(reply_frame, ok);
        check(ok && echo_matches(reply_frame, frame), "1500-byte echo answered after the long frames");

        $display("tb_host_link: receive buffer full");
        read_counters(counters_before);
        for (int i = 0; i < 5; i++)
            echoes[i] = echo_frame(16'h0B00, 16'(i + 1), 1472);

        // Hold the first frame with a WAIT read while the others arrive
        hold_behind_wait_read(wait_sequence);
        send_frame(echoes[0]);
        send_frame(echoes[1]);
        send_frame(echoes[2]);
        small_sequence = 16'(sequence_counter++);
        send_frame(request_frame(8'h01, 0, small_sequence, 32'h00302, 0));
        send_frame(echoes[3]);
        repeat (200) @(posedge clk_eth);
        check(replies.size() == 0, "nothing answered while the first frame waits");
        @(negedge clk_core);
        rst_core_data = 0;

        // Take the replies in arrival order
        take_reply(reply);
        check(reply.ok && reply.sequence_number == wait_sequence && reply.status == 0 && reply.data == 32'h1000_0101,
              $sformatf("waiting request answered first (%0d, sequence %0d, status %0d)", reply.ok,
                        reply.sequence_number, reply.status));
        receive(reply_frame, ok);
        check(ok && echo_matches(reply_frame, echoes[0]), "first echo answered second");
        receive(reply_frame, ok);
        check(ok && echo_matches(reply_frame, echoes[1]), "second echo answered third");
        take_reply(reply);
        check(reply.ok && reply.sequence_number == small_sequence && reply.status == 0 && reply.data == BOARD_IP,
              $sformatf("request that fitted behind the dropped echo answered next (%0d, sequence %0d)", reply.ok,
                        reply.sequence_number));
        expect_silence(5000, "no reply to the two echoes that did not fit");
        read_counters(counters_after);
        check(counters_before.ok && counters_after.ok && counters_after.dropped - counters_before.dropped == 2 &&
              counters_after.bad == counters_before.bad && counters_after.ignored == counters_before.ignored,
              $sformatf("RX_DROPPED counts the 2 frames that did not fit (dropped %0d, bad %0d, ignored %0d)",
                        counters_after.dropped - counters_before.dropped, counters_after.bad - counters_before.bad,
                        counters_after.ignored - counters_before.ignored));
        check(counters_before.ok && counters_after.ok && counters_after.frames - counters_before.frames == 7,
              $sformatf("RX_FRAMES counts the 2 dropped frames with the 4 that fitted and the read (%0d of 7)",
                        counters_after.frames - counters_before.frames));
        send_frame(echoes[4]);
        receive(reply_frame, ok);
        check(ok && echo_matches(reply_frame, echoes[4]), "echo answered once the buffer has drained");

        // Every frame counted so far has been answered, ignored or dropped
        read_counters(counters_after);
        check(counters_after.ok &&
              counters_after.frames == counters_after.sent + counters_after.ignored + counters_after.dropped + 1,
              $sformatf("RX_FRAMES %0d is TX_FRAMES %0d + RX_IGNORED %0d + RX_DROPPED %0d + the read itself",
                        counters_after.frames, counters_after.sent, counters_after.ignored, counters_after.dropped));

        $display("tb_host_link: receive path reset in mid-frame");
        fork
            send_frame(request_frame(8'h01, 0, 16'h4444, 32'h6, 0));
            begin
                repeat (30) @(posedge rgmii_rxc);
                eth_rx_reset_request = 1;
                repeat (5) @(posedge rgmii_rxc);
                eth_rx_reset_request = 0;
            end
        join
        expect_silence(3000, "no reply to a frame cut by the receive reset");
        request(8'h01, 32'h00006, 0, reply);
        check(reply.ok && reply.status == 0, "request after the receive reset");

        $display("tb_host_link: request in the first cycle after the receive reset");
        eth_rx_reset_request = 1;
        repeat (20) @(posedge rgmii_rxc);
        eth_rx_reset_request = 0;
        @(negedge dut.eth_rx_rst);
        request(8'h01, 32'h00006, 0, reply);
        $display("tb_host_link: receive path left its reset %0d rgmii_rxc cycles after the request", rx_reset_length);
        check(rx_reset_length <= 12, $sformatf("receive path leaves its reset %0d rgmii_rxc cycles after the request",
                                               rx_reset_length));
        check(reply.ok && reply.status == 0, "request whose preamble starts in the first cycle after the receive reset");

        $display("tb_host_link: two requests in one frame");
        read_register(32'h30B, requests_before);
        accesses = core_accesses;
        small_sequence = 16'(sequence_counter);
        sequence_counter += 2;
        payload = {};
        for (int k = 0; k < 2; k++) begin
            payload.push_back(8'h02);
            payload.push_back(8'h00);
            put16(payload, small_sequence + 16'(k));
            put32(payload, 32'h40 + k);
            put32(payload, 32'h600D_0040 + k);
        end
        send_frame(udp_frame(payload));
        take_reply(reply);
        check(reply.ok && reply.status == 0 && reply.command == 8'h82 && reply.sequence_number == small_sequence &&
              reply.address == 32'h40 && reply.data == 32'h600D_0040 && reply.ip_length == 16'd40,
              $sformatf("frame with two writes answered for the first alone (reply %0d, status %0d, sequence %04h, address %08h, IPv4 length %0d)",
                        reply.ok, reply.status, reply.sequence_number, reply.address, reply.ip_length));
        expect_silence(3000, "no reply to the second write of the frame");
        check(core_accesses == accesses + 1 && core_memory[64] == 32'h600D_0040 && core_memory[65] == 32'h1000_0041,
              $sformatf("only the first write of the frame performed (%0d accesses, words 40 %08h and 41 %08h)",
                        core_accesses - accesses, core_memory[64], core_memory[65]));
        read_register(32'h30B, value);
        check(value - requests_before == 2,
              $sformatf("REQUESTS counts the frame with two writes once (%0d with the read of REQUESTS)",
                        value - requests_before));

        $display("tb_host_link: two hosts on one register");
        begin
            localparam station_t    SENDERS[6] = '{HOST, SECOND_HOST, HOST, SECOND_HOST, SECOND_HOST, HOST};
            localparam logic [7:0]  COMMANDS[6] = '{8'h02, 8'h02, 8'h01, 8'h02, 8'h01, 8'h01};
            localparam logic [31:0] WRITE_DATA[6] = '{32'hA000_0042, 32'hB000_0042, 0, 32'hB100_0042, 0, 0};
            localparam logic [31:0] EXPECTED[6] = '{32'hA000_0042, 32'hB000_0042, 32'hB000_0042, 32'hB100_0042,
                                                    32'hB100_0042, 32'hB100_0042};

            // Queue the requests behind a WAIT read so that they meet in the receive buffer
            hold_behind_wait_read(wait_sequence);
            foreach (SENDERS[k]) begin
                sequences[k] = 16'(sequence_counter++);
                send_frame(readdress(request_frame(COMMANDS[k], 0, sequences[k], 32'h42, WRITE_DATA[k]), BOARD,
                                     SENDERS[k]));
            end
            repeat (200) @(posedge clk_eth);
            check(replies.size() == 0, "requests of both hosts wait behind the WAIT read");
            release_wait_read(wait_sequence, "the two hosts");

            // Each reply must go to its own sender, and each read return the last write before it
            foreach (SENDERS[k]) begin
                take_reply(reply, 40000, BOARD, SENDERS[k]);
                check(reply.ok && reply.sequence_number == sequences[k] && reply.status == 0 &&
                      reply.data == EXPECTED[k],
                      $sformatf("request %0d of host %0d answered to its sender in arrival order with %08h (reply %0d, sequence %0d of %0d, status %0d, data %08h)",
                                k, SENDERS[k] == HOST ? 1 : 2, EXPECTED[k],
                                reply.ok, reply.sequence_number, sequences[k], reply.status, reply.data));
            end
            check(core_memory[66] == 32'hB100_0042,
                  $sformatf("last write of the two hosts stays in the register (%08h)", core_memory[66]));
        end

        $display("tb_host_link: address writes with frames waiting");
        begin
            localparam logic [31:0] NEW_IP = 32'hC0A80133;
            localparam logic [15:0] NEW_PORT = 16'h5251;
            localparam station_t IP_MOVED = '{BOARD_MAC, NEW_IP, BOARD_PORT};
            localparam station_t MOVED = '{BOARD_MAC, NEW_IP, NEW_PORT};

            read_counters(counters_before);

            // Queue the address writes and the frames behind them
            hold_behind_wait_read(wait_sequence);
            for (int k = 0; k < 6; k++)
                sequences[k] = 16'(sequence_counter++);
            send_frame(request_frame(8'h02, 0, sequences[0], 32'h302, NEW_IP));
            send_frame(request_frame(8'h01, 0, sequences[1], 32'h6, 0));
            send_frame(arp_frame(BOARD_IP));
            send_frame(readdress(request_frame(8'h01, 0, sequences[2], 32'h6, 0), IP_MOVED, HOST));
            send_frame(arp_frame(NEW_IP));
            send_frame(readdress(request_frame(8'h02, 0, sequences[3], 32'h303, NEW_PORT), IP_MOVED, HOST));
            send_frame(readdress(request_frame(8'h01, 0, sequences[4], 32'h6, 0), IP_MOVED, HOST));
            send_frame(readdress(request_frame(8'h01, 0, sequences[5], 32'h302, 0), MOVED, HOST));
            repeat (200) @(posedge clk_eth);
            check(replies.size() == 0, "frames wait behind the WAIT read ahead of the address writes");
            release_wait_read(wait_sequence, "the address writes");

            // Take the replies, the frames for the old addresses going unanswered
            take_reply(reply);
            check(reply.ok && reply.sequence_number == sequences[0] && reply.status == 0,
                  $sformatf("IP_ADDRESS write answered from the old IP address (%0d, sequence %0d)", reply.ok,
                            reply.sequence_number));
            take_reply(reply, 40000, IP_MOVED);
            check(reply.ok && reply.sequence_number == sequences[2] && reply.status == 0 &&
                  reply.data == core_memory[6],
                  $sformatf("waiting read for the new IP address answered from it, the read and ARP request for the old one not (%0d, sequence %0d)",
                            reply.ok, reply.sequence_number));
            receive(reply_frame, ok);
            check(ok && reply_frame.size() == 60 && get32(reply_frame, 18) == 32'h0604_0002 &&
                  get48(reply_frame, 22) == BOARD_MAC && get32(reply_frame, 28) == NEW_IP &&
                  get48(reply_frame, 32) == HOST_MAC,
                  $sformatf("waiting ARP request for the new IP address answered with it (%0d, %0d bytes, %08h)", ok,
                            reply_frame.size(), ok ? get32(reply_frame, 28) : 0));
            take_reply(reply, 40000, IP_MOVED);
            check(reply.ok && reply.sequence_number == sequences[3] && reply.status == 0,
                  $sformatf("UDP_PORT write answered from the old UDP port (%0d, sequence %0d)", reply.ok,
                            reply.sequence_number));
            take_reply(reply, 40000, MOVED);
            check(reply.ok && reply.sequence_number == sequences[5] && reply.status == 0 && reply.data == NEW_IP,
                  $sformatf("waiting read for the new UDP port answered from it, the read for the old port not (%0d, sequence %0d, data %08h)",
                            reply.ok, reply.sequence_number, reply.data));
            expect_silence(3000, "no other reply to the frames behind the address writes");

            // Put the addresses back
            request(8'h02, 32'h303, BOARD_PORT, reply, 0, 40000, MOVED);
            check(reply.ok && reply.status == 0, "UDP_PORT written back, answered from the port it replaces");
            request(8'h02, 32'h302, BOARD_IP, reply, 0, 40000, IP_MOVED);
            check(reply.ok && reply.status == 0, "IP_ADDRESS written back, answered from the address it replaces");
            read_counters(counters_after);
            check(counters_before.ok && counters_after.ok && counters_after.ignored - counters_before.ignored == 3 &&
                  counters_after.dropped == counters_before.dropped && counters_after.bad == counters_before.bad &&
                  counters_after.frames - counters_before.frames == 12,
                  $sformatf("RX_IGNORED counts the 3 waiting frames for the old addresses (ignored %0d, dropped %0d, bad %0d, frames %0d of 12)",
                            counters_after.ignored - counters_before.ignored,
                            counters_after.dropped - counters_before.dropped, counters_after.bad - counters_before.bad,
                            counters_after.frames - counters_before.frames));
        end

        $display("tb_host_link: MAC address between its two writes");
        begin
            localparam station_t MIXED = '{48'h0253_5043_0001, BOARD_IP, BOARD_PORT};
            localparam station_t MAC_MOVED = '{48'h0253_5043_0002, BOARD_IP, BOARD_PORT};
            localparam station_t HALF_BACK = '{48'h0252_5043_0002, BOARD_IP, BOARD_PORT};

            request(8'h02, 32'h300, 32'h0253, reply);
            check(reply.ok && reply.status == 0, "MAC_HIGH write answered from the old MAC address");
            small_sequence = 16'(sequence_counter++);
            send_frame(request_frame(8'h01, 0, small_sequence, 32'h300, 0));
            expect_silence(3000, "no reply to the old MAC address between the MAC writes");
            request(8'h01, 32'h300, 0, reply, 0, 40000, MIXED);
            check(reply.ok && reply.status == 0 && reply.data == 32'h0253,
                  $sformatf("new MAC_HIGH and old MAC_LOW answered between the writes (%0d, %08h)", reply.ok, reply.data));
            request(8'h02, 32'h301, 32'h5043_0002, reply, 0, 40000, MIXED);
            check(reply.ok && reply.status == 0, "MAC_LOW write answered from the mixed MAC address");
            request(8'h01, 32'h301, 0, reply, 0, 40000, MAC_MOVED);
            check(reply.ok && reply.status == 0 && reply.data == 32'h5043_0002,
                  $sformatf("new MAC address answered after both writes (%0d, %08h)", reply.ok, reply.data));
            request(8'h02, 32'h300, 32'h0252, reply, 0, 40000, MAC_MOVED);
            request(8'h02, 32'h301, 32'h5043_0001, reply, 0, 40000, HALF_BACK);
            check(reply.ok && reply.status == 0, "MAC address written back");
        end

        $display("tb_host_link: MAC address writes with frames waiting");
        begin
            localparam station_t HIGH_MOVED = '{48'h0253_5043_0001, BOARD_IP, BOARD_PORT};
            localparam station_t LOW_MOVED = '{48'h0252_5043_0002, BOARD_IP, BOARD_PORT};
            localparam station_t    MOVED[2] = '{HIGH_MOVED, LOW_MOVED};
            localparam logic [31:0] ADDRESSES[2] = '{32'h300, 32'h301};
            localparam logic [31:0] NEW_WORDS[2] = '{32'h0253, 32'h5043_0002};
            localparam logic [31:0] OLD_WORDS[2] = '{32'h0252, 32'h5043_0001};
            string name;

            for (int k = 0; k < 2; k++) begin
                name = k == 0 ? "MAC_HIGH" : "MAC_LOW";
                read_counters(counters_before);

                // Queue the MAC write, a read sent to the old address and a write sent to the new one
                hold_behind_wait_read(wait_sequence);
                for (int j = 0; j < 3; j++)
                    sequences[j] = 16'(sequence_counter++);
                send_frame(request_frame(8'h02, 0, sequences[0], ADDRESSES[k], NEW_WORDS[k]));
                send_frame(request_frame(8'h01, 0, sequences[1], ADDRESSES[k], 0));
                send_frame(readdress(request_frame(8'h02, 0, sequences[2], 32'h50 + k, 32'h600D_0050 + k), MOVED[k],
                                     HOST));
                repeat (200) @(posedge clk_eth);
                check(replies.size() == 0, $sformatf("frames wait behind the WAIT read ahead of the %s write", name));
                release_wait_read(wait_sequence, $sformatf("the %s write", name));

                // Take the replies, the frame for the new address going unanswered
                take_reply(reply);
                check(reply.ok && reply.sequence_number == sequences[0] && reply.status == 0 &&
                      reply.data == NEW_WORDS[k],
                      $sformatf("waiting %s write answered from the old MAC address (%0d, sequence %0d, status %0d)",
                                name, reply.ok, reply.sequence_number, reply.status));
                take_reply(reply, 40000, MOVED[k]);
                check(reply.ok && reply.sequence_number == sequences[1] && reply.status == 0 &&
                      reply.data == NEW_WORDS[k],
                      $sformatf("read sent to the old MAC address behind the %s write served and answered from the new one (%0d, sequence %0d, data %08h)",
                                name, reply.ok, reply.sequence_number, reply.data));
                expect_silence(3000, $sformatf("no reply to the write sent to the new MAC address behind the %s write",
                                               name));
                check(core_memory[80 + k] == 32'h1000_0050 + k,
                      $sformatf("write sent to the new MAC address behind the %s write never performed (%08h)", name,
                                core_memory[80 + k]));

                // Put the MAC address back and count the frames
                request(8'h02, ADDRESSES[k], OLD_WORDS[k], reply, 0, 40000, MOVED[k]);
                check(reply.ok && reply.status == 0, $sformatf("%s written back", name));
                read_counters(counters_after);
                check(counters_before.ok && counters_after.ok && counters_after.ignored - counters_before.ignored == 1 &&
                      counters_after.dropped == counters_before.dropped && counters_after.bad == counters_before.bad &&
                      counters_after.frames - counters_before.frames == 6,
                      $sformatf("RX_IGNORED counts the frame sent to the new MAC address behind the %s write (ignored %0d, dropped %0d, bad %0d, frames %0d of 6)",
                                name, counters_after.ignored - counters_before.ignored,
                                counters_after.dropped - counters_before.dropped,
                                counters_after.bad - counters_before.bad, counters_after.frames - counters_before.frames));
            end
        end

        $display("tb_host_link: PHY_RESET written while a count runs");
        pulses = phy_reset_pulses;
        request(8'h02, 32'h305, 32'd8, reply);
        repeat (3000) @(posedge clk_eth);
        request(8'h02, 32'h305, 32'd2, reply);
        check(reply.ok && reply.status == 0 && phy_rst_n === 1'b0, "PHY_RESET write of 2 during a count of 8 answered");
        read_register(32'h305, value);
        check(value == 2, $sformatf("PHY_RESET reads 2 after the write of 2 during the count (%0d)", value));
        waited = 0;
        while (phy_rst_n !== 1'b1 && waited < 12000) begin
            @(posedge clk_eth);
            waited++;
        end
        repeat (2) @(posedge clk_eth);
        check(phy_rst_n === 1'b1 && phy_reset_pulses == pulses + 1 && phy_release_age == 2048,
              $sformatf("count restarts from 2, phy_rst_n low until %0d cycles after the write, in %0d pulses",
                        phy_release_age, phy_reset_pulses - pulses));
        pulses = phy_reset_pulses;
        request(8'h02, 32'h305, 32'd8, reply);
        repeat (1000) @(posedge clk_eth);
        request(8'h02, 32'h305, 32'd0, reply);
        repeat (2) @(posedge clk_eth);
        check(reply.ok && reply.status == 0 && phy_rst_n === 1'b1 && phy_release_age == 0 &&
              phy_reset_pulses == pulses + 1,
              $sformatf("PHY_RESET write of 0 during a count releases phy_rst_n %0d cycles after the write (%0d pulses)",
                        phy_release_age, phy_reset_pulses - pulses));
        read_register(32'h305, value);
        repeat (9000) @(posedge clk_eth);
        check(value == 0 && phy_rst_n === 1'b1 && phy_reset_pulses == pulses + 1,
              $sformatf("PHY_RESET reads %0d after the write of 0 and phy_rst_n stays high", value));

        $display("tb_host_link: WAIT write to a domain in reset");
        rst_core_data = 1;
        request(8'h02, 32'h00206, 32'h5AFE_0206, reply);
        check(reply.ok && reply.status == 3 && core_memory[262] == 32'h1000_0106,
              $sformatf("write without WAIT in a domain in reset answers 0x03 and writes nothing (status %0d, word %08h)",
                        reply.status, core_memory[262]));
        fork
            begin
                repeat (3000) @(posedge clk_core);
                @(negedge clk_core);
                rst_core_data = 0;
            end
        join_none
        request(8'h02, 32'h00205, 32'h5AFE_0205, reply, 8'h01);
        check(reply.ok && reply.status == 0 && reply.data == 32'h5AFE_0205 && core_memory[261] == 32'h5AFE_0205,
              $sformatf("WAIT write performed after the reset and kept (status %0d, word %08h)", reply.status,
                        core_memory[261]));
        check(last_issue_cycle == last_reset_cycle + 1,
              $sformatf("WAIT write issued in the first cycle after the reset (%0d, %0d)", last_issue_cycle,
                        last_reset_cycle));

        $display("tb_host_link: domain reset during a bus access");
        timeouts_before = bus_timeouts;
        request(8'h01, 32'h000FF, 0, reply);
        held_unacked = bus_request_length;
        $display("tb_host_link: unacknowledged access held reg_req for %0d clk_core cycles", held_unacked);

        // Start the reset in the cycle after the slave acknowledges
        fork
            begin
                wait (reg_ack && reg_addr == 20'h002F3);
                pulse_data_reset();
            end
        join_none
        request(8'h01, 32'h002F3, 0, reply);
        check(reply.ok && reply.status == 0 && reply.data == 32'h1000_01F3,
              $sformatf("read acknowledged before the domain reset answered normally (status %0d, data %08h)",
                        reply.status, reply.data));
        wait (!rst_core_data);

        // Start the reset while the slave holds back its acknowledge
        fork
            begin
                wait (reg_req && reg_addr == 20'h002F4);
                repeat (4) @(posedge clk_core);
                pulse_data_reset();
            end
        join_none
        request(8'h01, 32'h002F4, 0, reply);
        check(reply.ok && reply.status == 2 && reply.data == 32'hDEADBEEF && bus_request_length == held_unacked,
              $sformatf("read cut by the domain reset answers 0x02 after the bus time-out (status %0d, data %08h, held %0d cycles)",
                        reply.status, reply.data, bus_request_length));
        check(bus_timeouts == timeouts_before + 2,
              $sformatf("BUS_TIMEOUTS counts the read cut by the domain reset (%0d of 2)", bus_timeouts - timeouts_before));
        wait (!rst_core_data);
        repeat (10) @(posedge clk_core);

        $display("tb_host_link: frames waiting at a clk_eth reset");
        begin
            localparam station_t PORT_MOVED = '{BOARD_MAC, BOARD_IP, 16'h5251};

            request(8'h02, 32'h303, 32'h5251, reply);
            check(reply.ok && reply.status == 0, "UDP_PORT set to 21073 before the clk_eth reset");

            // Hold a WAIT read and queue a write, an echo and a read behind it
            // The write goes to the port of the reset value, which it would
            // match if it outlived the reset.
            rst_core_data = 1;
            send_frame(readdress(request_frame(8'h01, 8'h01, 16'(sequence_counter++), 32'h00201, 0), PORT_MOVED, HOST));
            send_frame(request_frame(8'h02, 0, 16'(sequence_counter++), 32'h44, 32'h600D_0044));
            send_frame(echo_frame(16'h0E7E, 16'd1, 64));
            send_frame(readdress(request_frame(8'h01, 0, 16'(sequence_counter++), 32'h6, 0), PORT_MOVED, HOST));
            repeat (200) @(posedge clk_eth);
            waiting_bytes = 13'(dut.frame_end - dut.frame_free);
            check(replies.size() == 0 && waiting_bytes > 0,
                  $sformatf("frames wait in the receive buffer before the clk_eth reset (%0d bytes)", waiting_bytes));
            eth_reset_request = 1;
            repeat (10) @(posedge clk_eth);
            eth_reset_request = 0;
            repeat (50) @(posedge clk_eth);
            @(negedge clk_core);
            rst_core_data = 0;
            expect_silence(5000, "no reply to the frames waiting at the clk_eth reset");
            read_counters(counters_after);
            check(counters_after.ok && counters_after.frames == 1 && counters_after.bad == 0 &&
                  counters_after.dropped == 0 && counters_after.ignored == 0 && counters_after.sent == 0,
                  $sformatf("frames waiting at the clk_eth reset counted nowhere, counters read on UDP port 21072 (%0d, frames %0d, bad %0d, dropped %0d, ignored %0d, sent %0d)",
                            counters_after.ok, counters_after.frames, counters_after.bad, counters_after.dropped,
                            counters_after.ignored, counters_after.sent));
            check(core_memory[68] == 32'h1000_0044,
                  $sformatf("write waiting at the clk_eth reset never performed (%08h)", core_memory[68]));
        end

        $display("tb_host_link: clk_eth reset");
        request(8'h02, 32'h305, 32'd8, reply);
        check(reply.ok && reply.status == 0 && phy_rst_n === 1'b0, "PHY_RESET of 8 runs before the clk_eth reset");
        pulses = phy_reset_pulses;
        eth_reset_request = 1;
        repeat (10) @(posedge clk_eth);
        eth_reset_request = 0;
        repeat (50) @(posedge clk_eth);
        check(phy_rst_n === 1'b1, "clk_eth reset ends the PHY_RESET count and releases phy_rst_n");
        read_register(32'h306, value);
        check(value == 1, $sformatf("RX_FRAMES restarts after the clk_eth reset (%0d)", value));
        request(8'h01, 32'h00006, 0, reply);
        check(reply.ok && reply.status == 0 && reply.data == 32'hCAFEF00D, "request after the clk_eth reset");
        read_register(32'h305, value);
        repeat (9000) @(posedge clk_eth);
        check(value == 0 && phy_rst_n === 1'b1 && phy_reset_pulses == pulses,
              $sformatf("PHY_RESET reads %0d after the clk_eth reset and phy_rst_n stays high", value));

        check(bus_violations == 0, "register bus request held until acknowledge or time-out");
        check(address_compared > 0 && address_errors == 0,
              $sformatf("address copy from reg_addr_next: %0d clk_core cycles compared, %0d differ",
                        address_compared, address_errors));
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #(($test$plusargs("short")) ? 1ms : 50ms);
        $display("tb_host_link: time limit reached");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end
endmodule
