// ----------------------------------------------------------------------------
// dmap_kappa.sv    Concentration lookup beside the CORDIC
// ----------------------------------------------------------------------------

module dmap_kappa
    import dmap_tables_pkg::*;
#(
    parameter  int PROFILE = 0,
    localparam int STAGES  = (PROFILE == 0) ? 6 : 5
) (
    input  logic              clk,
    input  logic              scan_en,
    input  logic [STAGES-1:0] stage_load,
    input  logic [9:0]        variance,
    output logic [11:0]       kappa
);

    logic [9:0] held [STAGES];

    assign held[0] = variance;

    // ------------------------------------------------------------------------
    // Variance delay
    // ------------------------------------------------------------------------

    for (genvar stage = 0; stage < STAGES - 1; stage++) begin : g_delay
        logic stage_clock;

        dmap_clock_gate #(
            .LOAD (10)
        ) u_gate (
            .clk         (clk),
            .enable      (stage_load[stage]),
            .test_enable (scan_en),
            .gclk        (stage_clock)
        );

        dmap_pipe #(
            .WIDTH (10)
        ) u_variance (
            .clk   (stage_clock),
            .clear (1'b0),
            .d     (held[stage]),
            .q     (held[stage+1])
        );
    end

    // ------------------------------------------------------------------------
    // Lookup in the last stage
    // ------------------------------------------------------------------------

    logic lookup_clock;

    dmap_clock_gate #(
        .LOAD (12)
    ) u_lookup_gate (
        .clk         (clk),
        .enable      (stage_load[STAGES-1]),
        .test_enable (scan_en),
        .gclk        (lookup_clock)
    );

    always_ff @(posedge lookup_clock) begin
        kappa <= kappa_lookup(held[STAGES-1]);
    end

endmodule
