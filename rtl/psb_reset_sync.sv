// ----------------------------------------------------------------------------
// psb_reset_sync.sv : reset synchroniser, assertion and release
// ----------------------------------------------------------------------------

module psb_reset_sync #(
    parameter int STAGES = 3
) (
    input  logic clk,
    input  logic rst_n_async,
    output logic rst
);

    // Both edges of the raw reset pass the chain, because no ASAP7 scan flop
    // has an asynchronous reset. The clock must run during reset for at
    // least STAGES cycles.
    logic [STAGES-1:0] chain;

    always_ff @(posedge clk) begin
        chain <= {chain[STAGES-2:0], rst_n_async};
    end

    assign rst = ~chain[STAGES-1];

endmodule
