// Frame buffer memory

module frame_ram #(
    parameter int DEPTH_LOG2 = 12
) (
    input  logic                  clk,
    input  logic                  wr_en,
    input  logic [DEPTH_LOG2-1:0] wr_addr,
    input  logic [7:0]            wr_data,
    input  logic [DEPTH_LOG2-1:0] rd_addr,
    output logic [7:0]            rd_data
);
    (* ram_style = "block" *) logic [7:0] memory [0:(1 << DEPTH_LOG2) - 1];

    always_ff @(posedge clk)
        if (wr_en)
            memory[wr_addr] <= wr_data;

    // Read through the output register of the EBR, two cycles in all
    logic [7:0] read_word;

    always_ff @(posedge clk) begin
        read_word <= memory[rd_addr];
        rd_data   <= read_word;
    end
endmodule
