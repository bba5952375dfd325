// Host link shared definitions

package host_pkg;
    // Ethernet FCS, least significant bit first
    function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
        logic [31:0] next;
        next = crc;
        for (int i = 0; i < 8; i++)
            next = (next[0] ^ data[i]) ? (next >> 1) ^ 32'hEDB88320 : next >> 1;
        return next;
    endfunction

    // Register remainder after a frame and its own FCS
    localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

    // Register request status
    localparam logic [7:0] STATUS_DONE      = 8'h00;
    localparam logic [7:0] STATUS_BUS_ERROR = 8'h01;
    localparam logic [7:0] STATUS_TIMEOUT   = 8'h02;
    localparam logic [7:0] STATUS_RESET     = 8'h03;
    localparam logic [7:0] STATUS_MALFORMED = 8'h04;
    localparam logic [7:0] STATUS_BUSY      = 8'h05;
endpackage
