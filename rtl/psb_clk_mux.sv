// ----------------------------------------------------------------------------
// psb_clk_mux.sv : functional or scan clock select
// ----------------------------------------------------------------------------

module psb_clk_mux (
    input  logic clk_func,
    input  logic clk_scan,
    input  logic test_mode,
    output logic clk_out
);

    // Kit cells, not an inferred mux: synthesis adds a consensus term
    // (clk_scan & clk_func) that keeps a timing arc from the unused clock
    // after case analysis on test_mode. test_mode is static in both modes,
    // so the missing term costs nothing.
    logic functional;

    INVx1_ASAP7_75t_L u_select_inv (
        .A (test_mode),
        .Y (functional)
    );

    AO22x1_ASAP7_75t_L u_select (
        .A1 (test_mode),
        .A2 (clk_scan),
        .B1 (functional),
        .B2 (clk_func),
        .Y  (clk_out)
    );

endmodule
