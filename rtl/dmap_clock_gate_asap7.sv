// ----------------------------------------------------------------------------
// dmap_clock_gate_asap7.sv    Clock gate, ASAP7 integrated cell
// ----------------------------------------------------------------------------

module dmap_clock_gate #(
    parameter int LOAD = 16
) (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gclk
);

    // drive strength by bank size
    if (LOAD <= 16) begin : g_x1
        ICGx1_ASAP7_75t_R u_icg (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gclk));
    end else if (LOAD <= 32) begin : g_x2
        ICGx2_ASAP7_75t_R u_icg (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gclk));
    end else if (LOAD <= 48) begin : g_x3
        ICGx3_ASAP7_75t_R u_icg (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gclk));
    end else if (LOAD <= 64) begin : g_x4
        ICGx4_ASAP7_75t_R u_icg (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gclk));
    end else begin : g_x5
        ICGx5_ASAP7_75t_R u_icg (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gclk));
    end

endmodule
