// ----------------------------------------------------------------------------
// dmap_cordic.sv    Vectoring CORDIC with phase derotation
// ----------------------------------------------------------------------------

module dmap_cordic
    import dmap_tables_pkg::*;
#(
    parameter int PROFILE = 0
) (
    input  logic        clk,
    input  logic        clear,
    input  logic        scan_en,
    input  logic        sym_valid,
    input  logic [47:0] sym_data,
    input  logic        sym_flag,
    output logic        fe_valid,
    output logic [12:0] fe_magnitude,
    output logic [11:0] fe_phase,
    output logic [11:0] fe_kappa,
    output logic        fe_frame_start,
    output logic        fe_modulation,
    output logic        fe_flag
);

    // ------------------------------------------------------------------------
    // Stage plan
    // ------------------------------------------------------------------------

    localparam int STEPS  = 12;
    localparam int STAGES = (PROFILE == 0) ? 6 : 5;

    // bit k: register after step k, bit 11 being the output register
    localparam logic [STEPS-1:0] CUT = (PROFILE == 0) ? 12'b1010_1010_1010 : 12'b1001_0010_1010;

    // X stays below 2^15 and y narrows as the vector converges. Each width holds
    // the largest value after that step over every I and Q (checked exhaustively
    // against the model).
    localparam int Y_BITS [STEPS-1] = '{14, 14, 13, 12, 12, 11, 10, 9, 8, 7, 6};

    function automatic int stage_of(input int step);
        stage_of = 0;
        for (int j = 0; j < step; j++)
            stage_of += int'(CUT[j]);
    endfunction

    logic        [14:0] x_in     [1:STEPS-1];
    logic signed [16:0] y_in     [1:STEPS-1];
    logic        [15:0] z_in     [1:STEPS-1];
    logic        [14:0] x_out    [STEPS];
    logic signed [16:0] y_out    [STEPS-1];
    logic        [15:0] z_out    [STEPS];
    logic               valid_in [STEPS];
    logic               flag_in  [STEPS];
    logic        [1:0]  tag_in   [STEPS];
    logic [STAGES-1:0]  stage_load;

    assign valid_in[0] = sym_valid;
    assign flag_in[0]  = sym_valid && sym_flag;
    assign tag_in[0]   = sym_data[47:46];

    // ------------------------------------------------------------------------
    // Pre-rotation and step 0
    // ------------------------------------------------------------------------

    // The four candidates of step 0 come straight from I and Q, which saves
    // the negation of the left half-plane ahead of the first add.
    logic signed [11:0] sample_i;
    logic signed [11:0] sample_q;
    logic signed [13:0] sum;
    logic signed [13:0] difference;
    logic signed [13:0] sum_negated;
    logic signed [13:0] difference_negated;
    logic signed [13:0] x_first;
    logic signed [13:0] y_first;
    logic               left;
    logic               toward_first;
    logic        [11:0] theta_negated;
    logic        [15:0] z_start;

    assign sample_i           = sym_data[11:0];
    assign sample_q           = sym_data[23:12];
    assign sum                = 14'(sample_i) + 14'(sample_q);
    assign difference         = 14'(sample_i) - 14'(sample_q);
    assign sum_negated        = -14'(sample_i) - 14'(sample_q);
    assign difference_negated = 14'(sample_q) - 14'(sample_i);

    assign left         = sample_i[11];
    assign toward_first = left ? (sample_q[11] || sample_q == 12'sd0) : !sample_q[11];

    always_comb begin
        case ({left, toward_first})
            2'b01:   x_first = sum;
            2'b00:   x_first = difference;
            2'b11:   x_first = sum_negated;
            default: x_first = difference_negated;
        endcase
    end

    always_comb begin
        case ({left, toward_first})
            2'b01:   y_first = difference_negated;
            2'b00:   y_first = sum;
            2'b11:   y_first = difference;
            default: y_first = sum_negated;
        endcase
    end

    assign x_out[0] = 15'(x_first) << 2;
    assign y_out[0] = 17'(y_first) <<< 2;

    // The start angle also carries the derotation by theta and half an LSB of
    // the phase, so the rounded phase is the top 12 bits of the final angle.
    assign theta_negated = -sym_data[35:24];
    assign z_start       = {theta_negated[11] ^ left, theta_negated[10:0], 4'b1000};
    assign z_out[0]      = toward_first ? z_start + ATAN[0] : z_start - ATAN[0];

    // ------------------------------------------------------------------------
    // Steps 1 to 11
    // ------------------------------------------------------------------------

    for (genvar k = 1; k < STEPS; k++) begin : g_step
        logic               toward;
        logic signed [14:0] y_shifted;

        assign toward    = !y_in[k][16];
        assign y_shifted = 15'(y_in[k] >>> k);
        assign x_out[k]  = toward ? x_in[k] + y_shifted : x_in[k] - y_shifted;
        assign z_out[k]  = toward ? z_in[k] + ATAN[k] : z_in[k] - ATAN[k];

        // y after the last step is not needed
        if (k < STEPS - 1) begin : g_y
            localparam int WIDTH = Y_BITS[k];

            logic        [WIDTH-1:0] x_shifted;
            logic signed [WIDTH-1:0] y_next;

            assign x_shifted = WIDTH'(x_in[k] >> k);
            assign y_next    = toward ? WIDTH'(y_in[k]) - x_shifted : WIDTH'(y_in[k]) + x_shifted;
            assign y_out[k]  = 17'(y_next);
        end
    end

    // ------------------------------------------------------------------------
    // Stage registers between steps
    // ------------------------------------------------------------------------

    assign stage_load[0] = valid_in[0];

    for (genvar k = 0; k < STEPS - 1; k++) begin : g_boundary
        localparam int WIDTH = 15 + Y_BITS[k] + 16 + 2;

        logic [WIDTH-1:0] step_d;
        logic [WIDTH-1:0] step_q;

        assign step_d = {x_out[k], y_out[k][Y_BITS[k]-1:0], z_out[k], tag_in[k]};

        if (CUT[k]) begin : g_register
            logic stage_clock;

            dmap_clock_gate #(
                .LOAD (WIDTH)
            ) u_gate (
                .clk         (clk),
                .enable      (valid_in[k]),
                .test_enable (scan_en),
                .gclk        (stage_clock)
            );

            dmap_pipe #(
                .WIDTH (WIDTH)
            ) u_data (
                .clk   (stage_clock),
                .clear (1'b0),
                .d     (step_d),
                .q     (step_q)
            );

            dmap_pipe #(
                .WIDTH   (2),
                .CLEARED (1'b1)
            ) u_control (
                .clk   (clk),
                .clear (clear),
                .d     ({valid_in[k], flag_in[k]}),
                .q     ({valid_in[k+1], flag_in[k+1]})
            );

            assign stage_load[stage_of(k)+1] = valid_in[k+1];
        end else begin : g_through
            assign step_q        = step_d;
            assign valid_in[k+1] = valid_in[k];
            assign flag_in[k+1]  = flag_in[k];
        end

        assign x_in[k+1]   = step_q[WIDTH-1 -: 15];
        assign y_in[k+1]   = 17'(signed'(step_q[WIDTH-16 -: Y_BITS[k]]));
        assign z_in[k+1]   = step_q[17 -: 16];
        assign tag_in[k+1] = step_q[1:0];
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    logic output_clock;

    dmap_clock_gate #(
        .LOAD (27)
    ) u_output_gate (
        .clk         (clk),
        .enable      (valid_in[STEPS-1]),
        .test_enable (scan_en),
        .gclk        (output_clock)
    );

    always_ff @(posedge output_clock) begin
        fe_magnitude   <= x_out[STEPS-1][14:2];
        fe_phase       <= z_out[STEPS-1][15:4];
        fe_modulation  <= tag_in[STEPS-1][1];
        fe_frame_start <= tag_in[STEPS-1][0];
    end

    always_ff @(posedge clk) begin
        if (clear) begin
            fe_valid <= 1'b0;
            fe_flag  <= 1'b0;
        end else begin
            fe_valid <= valid_in[STEPS-1];
            fe_flag  <= flag_in[STEPS-1];
        end
    end

    // ------------------------------------------------------------------------
    // Concentration
    // ------------------------------------------------------------------------

    dmap_kappa #(
        .PROFILE (PROFILE)
    ) u_kappa (
        .clk        (clk),
        .scan_en    (scan_en),
        .stage_load (stage_load),
        .variance   (sym_data[45:36]),
        .kappa      (fe_kappa)
    );

endmodule
