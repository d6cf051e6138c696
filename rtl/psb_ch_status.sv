// ----------------------------------------------------------------------------
// psb_ch_status.sv : top-side registers of the channel status ports
// ----------------------------------------------------------------------------

module psb_ch_status (
    input  logic            clk,
    input  logic            rst,

    input  logic [7:0]      st_ready,
    input  logic [7:0]      st_reset,
    input  logic [7:0][2:0] st_level,
    input  logic [7:0]      st_credit,
    input  logic [7:0]      st_refresh_due,
    input  logic [7:0]      st_need_timing,
    input  logic [7:0]      st_error,
    input  logic [7:0]      st_drop,
    input  logic [7:0]      st_parity_err,

    output logic [7:0]      ready,
    output logic [7:0]      in_reset,
    output logic [7:0][2:0] level,
    output logic [7:0]      credit,
    output logic [7:0]      refresh_due,
    output logic [7:0]      need_timing,
    output logic [7:0]      error,
    output logic [7:0]      drop,
    output logic [7:0]      parity_err
);

    // Until the partitions report, every channel counts as in reset and
    // without its timing set.
    always_ff @(posedge clk) begin
        if (rst) begin
            ready       <= '0;
            in_reset    <= '1;
            level       <= '0;
            credit      <= '0;
            refresh_due <= '0;
            need_timing <= '1;
            error       <= '0;
            drop        <= '0;
            parity_err  <= '0;
        end else begin
            ready       <= st_ready;
            in_reset    <= st_reset;
            level       <= st_level;
            credit      <= st_credit;
            refresh_due <= st_refresh_due;
            need_timing <= st_need_timing;
            error       <= st_error;
            drop        <= st_drop;
            parity_err  <= st_parity_err;
        end
    end

endmodule
