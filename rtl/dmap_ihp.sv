// ----------------------------------------------------------------------------
// dmap_ihp.sv    IHP SG13G2 level of the demapper
// ----------------------------------------------------------------------------

module dmap_ihp #(
    parameter int N_UNITS = 8
) (
    input  logic        clk,
    input  logic        rst_n,

    // symbol stream
    input  logic        s_axis_tvalid,
    input  logic [47:0] s_axis_tdata,
    output logic        m_axis_tvalid,
    output logic [31:0] m_axis_tdata,

    // APB
    input  logic        pclk,
    input  logic        presetn,
    input  logic        psel,
    input  logic        penable,
    input  logic        pwrite,
    input  logic [11:0] paddr,
    input  logic [31:0] pwdata,
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,

    // test
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    dmap_core #(
        .PROFILE (1),
        .N_UNITS (N_UNITS)
    ) u_core (
        .clk           (clk),
        .rst_n         (rst_n),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tdata  (s_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tdata  (m_axis_tdata),
        .pclk          (pclk),
        .presetn       (presetn),
        .psel          (psel),
        .penable       (penable),
        .pwrite        (pwrite),
        .paddr         (paddr),
        .pwdata        (pwdata),
        .prdata        (prdata),
        .pready        (pready),
        .pslverr       (pslverr),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

endmodule
