// ----------------------------------------------------------------------------
// dmap_llr.sv    LLR scaling, rounding, saturation and output register
// ----------------------------------------------------------------------------

module dmap_llr
    import dmap_tables_pkg::*;
#(
    parameter int PROFILE = 0
) (
    input  logic        clk,
    input  logic        clear,
    input  logic        scan_en,
    input  logic        ml_valid,
    input  logic [13:0] ml_best0 [5],
    input  logic [13:0] ml_best1 [5],
    input  logic        ml_frame_start,
    input  logic        ml_modulation,
    input  logic        ml_flag,
    input  logic [7:0]  shadow_llr_scale,
    output logic        m_axis_tvalid,
    output logic [31:0] m_axis_tdata,
    output logic        commit_done
);

    // ------------------------------------------------------------------------
    // Stage plan
    // ------------------------------------------------------------------------

    // Cut k follows step k: 0 magnitude, 1 product, 2 output register.
    localparam logic [2:0] CUT    = (PROFILE == 0) ? 3'b111 : 3'b110;
    localparam int         STAGES = (PROFILE == 0) ? 3 : 2;

    function automatic int stage_of(input int cut);
        stage_of = 0;
        for (int k = 0; k < cut; k++)
            stage_of += int'(CUT[k]);
    endfunction

    localparam int MAGNITUDE_STAGE = stage_of(0);
    localparam int PRODUCT_STAGE   = stage_of(1);

    // ------------------------------------------------------------------------
    // Control and clock gates
    // ------------------------------------------------------------------------

    logic              magnitude_valid;
    logic              magnitude_flag;
    logic              magnitude_modulation;
    logic              magnitude_frame_start;
    logic              product_valid;
    logic              product_flag;
    logic              product_modulation;
    logic              product_frame_start;
    logic [STAGES-2:0] gclk;

    dmap_clock_gate #(.LOAD(CUT[0] ? 77 : 92)) u_first_gate (
        .clk(clk), .enable(ml_valid), .test_enable(scan_en), .gclk(gclk[0])
    );

    if (STAGES > 2) begin : g_second_gate
        dmap_clock_gate #(.LOAD(92)) u_gate (
            .clk(clk), .enable(magnitude_valid), .test_enable(scan_en), .gclk(gclk[1])
        );
    end

    dmap_pipe #(.WIDTH(2), .ENABLE(CUT[0]), .CLEARED(1'b1)) u_magnitude_control (
        .clk(clk), .clear(clear), .d({ml_valid, ml_flag}), .q({magnitude_valid, magnitude_flag})
    );

    dmap_pipe #(.WIDTH(2), .ENABLE(CUT[0])) u_magnitude_side (
        .clk(gclk[MAGNITUDE_STAGE]), .clear(clear),
        .d({ml_modulation, ml_frame_start}), .q({magnitude_modulation, magnitude_frame_start})
    );

    dmap_pipe #(.WIDTH(2), .ENABLE(CUT[1]), .CLEARED(1'b1)) u_product_control (
        .clk(clk), .clear(clear), .d({magnitude_valid, magnitude_flag}), .q({product_valid, product_flag})
    );

    dmap_pipe #(.WIDTH(2), .ENABLE(CUT[1])) u_product_side (
        .clk(gclk[PRODUCT_STAGE]), .clear(clear),
        .d({magnitude_modulation, magnitude_frame_start}), .q({product_modulation, product_frame_start})
    );

    // ------------------------------------------------------------------------
    // Active scale
    // ------------------------------------------------------------------------

    // Loaded as the flagged symbol enters the multiply. Where the multiply
    // sits in the first stage the symbol is already in it at that edge and
    // takes the shadow scale directly. The flag alone selects it because the
    // stage register ignores the product while ml_valid is low.
    logic [7:0] active_scale;
    logic [7:0] scale;

    always_ff @(posedge clk) begin
        if (clear)
            active_scale <= DEFAULT_LLR_SCALE;
        else if (ml_valid && ml_flag)
            active_scale <= shadow_llr_scale;
    end

    if (CUT[0]) begin : g_registered_scale
        assign scale = active_scale;
    end else begin : g_bypassed_scale
        assign scale = ml_flag ? shadow_llr_scale : active_scale;
    end

    // ------------------------------------------------------------------------
    // Datapath
    // ------------------------------------------------------------------------

    logic [5:0] llr [5];

    for (genvar k = 0; k < 5; k++) begin : g_llr
        logic [14:0] difference;
        logic [14:0] reverse;
        logic [13:0] magnitude;
        logic        negative;
        logic [14:0] magnitude_q;
        logic [21:0] product;
        logic [17:0] product_q;
        logic [15:0] rounded;
        logic [4:0]  limited;

        // difference and its negation side by side
        assign difference = {ml_best0[k][13], ml_best0[k]} - {ml_best1[k][13], ml_best1[k]};
        assign reverse    = {ml_best1[k][13], ml_best1[k]} - {ml_best0[k][13], ml_best0[k]};
        assign negative   = difference[14];
        assign magnitude  = negative ? reverse[13:0] : difference[13:0];

        dmap_pipe #(.WIDTH(15), .ENABLE(CUT[0])) u_magnitude (
            .clk(gclk[MAGNITUDE_STAGE]), .clear(clear), .d({negative, magnitude}), .q(magnitude_q)
        );

        assign product = magnitude_q[13:0] * scale;

        // the five lowest product bits cannot change the rounded value
        dmap_pipe #(.WIDTH(18), .ENABLE(CUT[1])) u_product (
            .clk(gclk[PRODUCT_STAGE]), .clear(clear), .d({magnitude_q[14], product[21:5]}), .q(product_q)
        );

        // half away from zero on the magnitude, then limit and sign
        assign rounded = 16'(({1'b0, product_q[16:0]} + 18'd1) >> 1);
        assign limited = (rounded > 16'd31) ? 5'd31 : rounded[4:0];
        assign llr[k]  = product_q[17] ? -{1'b0, limited} : {1'b0, limited};
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (clear) begin
            m_axis_tvalid <= 1'b0;
            commit_done   <= 1'b0;
            m_axis_tdata  <= '0;
        end else begin
            m_axis_tvalid <= product_valid;
            commit_done   <= product_valid & product_flag;
            if (product_valid)
                m_axis_tdata <= {product_modulation, product_frame_start, llr[4], llr[3], llr[2], llr[1], llr[0]};
        end
    end

endmodule
