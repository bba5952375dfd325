// Small variant core

module core_top #(
    parameter int VARIANT = 0
) (
    input  logic       clk,
    input  logic [7:0] hits,
    output logic [7:0] records
);
    logic [11:0] total;

    always_ff @(posedge clk) begin
        if (VARIANT == 0)
            total <= total + {4'd0, hits};
        else
            total <= total - {hits, 4'd0};
        records <= total[11:4];
    end
endmodule
