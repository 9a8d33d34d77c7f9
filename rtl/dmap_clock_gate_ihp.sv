// ----------------------------------------------------------------------------
// dmap_clock_gate_ihp.sv    Clock gate, IHP SG13G2 integrated cell
// ----------------------------------------------------------------------------

module dmap_clock_gate #(
    parameter int LOAD = 16
) (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gclk
);

    // one size only; the tree builder buffers below it
    sg13g2_slgcp_1 u_icg (.CLK(clk), .GATE(enable), .SCE(test_enable), .GCLK(gclk));

endmodule
