// Reset synchronizer

module reset_sync #(
    parameter int STAGES = 2
) (
    input  logic clk,
    input  logic rst_async,
    output logic rst
);
    /* verilator lint_off PINCONNECTEMPTY */
    reset_sync_next #(
        .STAGES (STAGES)
    ) u_chain (
        .clk       (clk),
        .rst_async (rst_async),
        .rst       (rst),
        .rst_next  ()
    );
    /* verilator lint_on PINCONNECTEMPTY */
endmodule

// Reset synchronizer that also gives the stage before its output
// A register loaded from rst_next in the same clock releases in the same
// cycle as rst, and asserts at the next edge after it.
module reset_sync_next #(
    parameter int STAGES = 2
) (
    input  logic clk,
    input  logic rst_async,
    output logic rst,
    output logic rst_next
);
    // Assert at once, release after STAGES clock edges
    (* keep, async_reg = "true" *) logic [STAGES-1:0] reset_chain = '1;

    always_ff @(posedge clk or posedge rst_async) begin
        if (rst_async)
            reset_chain <= '1;
        else
            reset_chain <= {reset_chain[STAGES-2:0], 1'b0};
    end

    assign rst      = reset_chain[STAGES-1];
    assign rst_next = reset_chain[STAGES-2];
endmodule
