// Core settings and counters

module core_regs #(
    parameter logic [19:0] BASE = 20'h00200,
    parameter logic [5:0]  CLOSE_DELAY_DEFAULT = 6'd44,
    parameter logic [5:0]  CLOSE_DELAY_MAX = 6'd52,
    parameter logic [31:0] CORE_CONFIG = 32'h00000283
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        step_first,
    input  logic        resync,

    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [19:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    output logic [5:0]  close_delay,
    output logic [5:0]  close_setting,
    output logic [7:0]  link_window,
    output logic [13:0] split_limit,
    output logic [7:0]  pair_window,
    output logic [3:0]  pos_shift,

    input  logic [4:0]  duplicate_inc,
    input  logic [7:0]  overrun_inc,
    input  logic [7:0]  expired_inc,
    input  logic [1:0]  queue_full_inc,
    input  logic [1:0]  late_dropped_inc,
    input  logic [7:0]  unpaired_inc,
    input  logic        cluster_inc,
    input  logic        split_inc
);

    logic [5:0]  delay_setting;
    logic [7:0]  window_setting;
    logic [13:0] limit_setting;
    logic [7:0]  pair_setting;
    logic [3:0]  shift_setting;

    logic [31:0] duplicates;
    logic [31:0] overruns;
    logic [31:0] queue_full;
    logic [31:0] unpaired;
    logic [31:0] clusters;
    logic [31:0] splits;
    logic [31:0] late_dropped;
    logic [31:0] expired;

    logic        selected;
    logic [7:0]  offset;

    assign offset   = reg_addr[7:0];
    assign selected = reg_req && (reg_addr[19:8] == BASE[19:8]);

    // Take host writes
    always_ff @(posedge clk) begin
        if (rst) begin
            delay_setting  <= CLOSE_DELAY_DEFAULT;
            window_setting <= 8'd86;
            limit_setting  <= 14'd1366;
            pair_setting   <= 8'd90;
            shift_setting  <= 4'd7;
        end else if (selected && reg_we && !reg_ack) begin
            case (offset)
                8'h00: if (reg_wdata[5:0] >= 6'd16 && reg_wdata[5:0] <= CLOSE_DELAY_MAX)
                           delay_setting <= reg_wdata[5:0];
                8'h01: window_setting <= reg_wdata[7:0];
                8'h02: limit_setting  <= reg_wdata[13:0];
                8'h03: pair_setting   <= reg_wdata[7:0];
                8'h04: shift_setting  <= reg_wdata[3:0];
                default: ;
            endcase
        end
    end

    // Answer host reads
    logic [31:0] setting_word;
    logic [31:0] counter_word;
    logic [2:0]  index;

    assign index = offset[2:0];

    always_comb begin
        case (index)
            3'd0:    setting_word = {26'd0, delay_setting};
            3'd1:    setting_word = {24'd0, window_setting};
            3'd2:    setting_word = {18'd0, limit_setting};
            3'd3:    setting_word = {24'd0, pair_setting};
            3'd4:    setting_word = {28'd0, shift_setting};
            3'd5:    setting_word = CORE_CONFIG;
            default: setting_word = 32'd0;
        endcase
        case (index)
            3'd0:    counter_word = duplicates;
            3'd1:    counter_word = overruns;
            3'd2:    counter_word = queue_full;
            3'd3:    counter_word = unpaired;
            3'd4:    counter_word = clusters;
            3'd5:    counter_word = splits;
            3'd6:    counter_word = late_dropped;
            3'd7:    counter_word = expired;
            default: counter_word = 32'd0;
        endcase
    end

    always_ff @(posedge clk) begin
        reg_ack   <= selected && !reg_ack && !rst;
        reg_rdata <= 32'd0;
        if (selected && !reg_ack && !rst && !reg_we) begin
            if (offset[7:3] == 5'h00)
                reg_rdata <= setting_word;
            else if (offset[7:3] == 5'h02)
                reg_rdata <= counter_word;
        end
    end

    assign close_setting = delay_setting;

    // Hand the settings over
    // The close delay changes only at a resync; the others at each step boundary.
    always_ff @(posedge clk) begin
        if (rst) begin
            close_delay <= CLOSE_DELAY_DEFAULT;
            link_window <= 8'd86;
            split_limit <= 14'd1366;
            pair_window <= 8'd90;
            pos_shift   <= 4'd7;
        end else begin
            if (resync && step_first)
                close_delay <= delay_setting;
            if (!step_first) begin
                link_window <= window_setting;
                split_limit <= limit_setting;
                pair_window <= pair_setting;
                pos_shift   <= shift_setting;
            end
        end
    end

    // Count events
    always_ff @(posedge clk) begin
        if (rst) begin
            duplicates <= 32'd0;
            overruns   <= 32'd0;
            queue_full <= 32'd0;
            unpaired   <= 32'd0;
            clusters   <= 32'd0;
            splits     <= 32'd0;
            late_dropped <= 32'd0;
            expired    <= 32'd0;
        end else begin
            duplicates <= duplicates + {27'd0, duplicate_inc};
            overruns   <= overruns + {24'd0, overrun_inc};
            queue_full <= queue_full + {30'd0, queue_full_inc};
            late_dropped <= late_dropped + {30'd0, late_dropped_inc};
            expired    <= expired + {24'd0, expired_inc};
            unpaired   <= unpaired + {24'd0, unpaired_inc};
            clusters   <= clusters + {31'd0, cluster_inc};
            splits     <= splits + {31'd0, split_inc};
        end
    end

    logic unused;
    assign unused = ^reg_wdata[31:14];
endmodule
