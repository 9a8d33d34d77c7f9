// ----------------------------------------------------------------------------
// kit_clock_gates.sv    Behavioural models of the kits' clock gates
// ----------------------------------------------------------------------------
// Used only for local RTL simulation; the kit cells are instantiated by the RTL.

module dmap_icg_model (
    input  logic clk,
    input  logic enable,
    output logic gclk
);

    logic open;

    always_latch begin
        if (!clk)
            open = enable;
    end

    assign gclk = clk & open;

endmodule

module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
    dmap_icg_model u_model (.clk(CLK), .enable(ENA | SE), .gclk(GCLK));
endmodule

module ICGx2_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
    dmap_icg_model u_model (.clk(CLK), .enable(ENA | SE), .gclk(GCLK));
endmodule

module ICGx3_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
    dmap_icg_model u_model (.clk(CLK), .enable(ENA | SE), .gclk(GCLK));
endmodule

module ICGx4_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
    dmap_icg_model u_model (.clk(CLK), .enable(ENA | SE), .gclk(GCLK));
endmodule

module ICGx5_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
    dmap_icg_model u_model (.clk(CLK), .enable(ENA | SE), .gclk(GCLK));
endmodule

module sg13g2_slgcp_1 (input logic CLK, input logic GATE, input logic SCE, output logic GCLK);
    dmap_icg_model u_model (.clk(CLK), .enable(GATE | SCE), .gclk(GCLK));
endmodule
