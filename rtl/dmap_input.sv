// ----------------------------------------------------------------------------
// dmap_input.sv    Input port register and symbol acceptance
// ----------------------------------------------------------------------------

module dmap_input #(
    parameter int PROFILE = 0
) (
    input  logic        clk,
    input  logic        clear,
    input  logic        scan_en,
    input  logic        s_axis_tvalid,
    input  logic [47:0] s_axis_tdata,
    input  logic        commit_armed,
    input  logic [2:0]  fold16,
    input  logic [2:0]  fold32,
    output logic        sym_valid,
    output logic [47:0] sym_data,
    output logic        sym_flag,
    output logic        commit_taken,
    output logic        overrun
);

    logic       port_clock;
    logic       port_valid;
    logic [2:0] spacing;
    logic [2:0] spacing_next;
    logic [2:0] fold;

    // ------------------------------------------------------------------------
    // Port register
    // ------------------------------------------------------------------------

    dmap_clock_gate #(
        .LOAD (48)
    ) u_port_gate (
        .clk         (clk),
        .enable      (s_axis_tvalid),
        .test_enable (scan_en),
        .gclk        (port_clock)
    );

    always_ff @(posedge port_clock) begin
        sym_data <= s_axis_tdata;
    end

    always_ff @(posedge clk) begin
        if (clear)
            port_valid <= 1'b0;
        else
            port_valid <= s_axis_tvalid;
    end

    // ------------------------------------------------------------------------
    // Acceptance
    // ------------------------------------------------------------------------

    assign sym_valid    = port_valid && spacing == 3'd0;
    assign overrun      = port_valid && spacing != 3'd0;
    assign sym_flag     = sym_valid && sym_data[46] && commit_armed;
    assign commit_taken = sym_flag;

    // ------------------------------------------------------------------------
    // Spacing count
    // ------------------------------------------------------------------------

    // cycles still to drop after an accepted symbol
    assign fold = sym_data[47] ? fold32 : fold16;

    always_comb begin
        if (sym_valid)
            spacing_next = fold - 3'd1;
        else if (spacing != 3'd0)
            spacing_next = spacing - 3'd1;
        else
            spacing_next = 3'd0;
    end

    always_ff @(posedge clk) begin
        if (clear)
            spacing <= 3'd0;
        else
            spacing <= spacing_next;
    end

endmodule
