// ----------------------------------------------------------------------------
// dmap_ring_terms.sv    Per-ring metric terms and active radii
// ----------------------------------------------------------------------------

module dmap_ring_terms
    import dmap_tables_pkg::*;
#(
    parameter int PROFILE = 0
) (
    input  logic        clk,
    input  logic        clear,
    input  logic        scan_en,
    input  logic        fe_valid,
    input  logic [12:0] fe_magnitude,
    input  logic [11:0] fe_phase,
    input  logic [11:0] fe_kappa,
    input  logic        fe_frame_start,
    input  logic        fe_modulation,
    input  logic        fe_flag,
    input  logic [11:0] shadow_noise_scale,
    input  logic [11:0] shadow_radius16 [2],
    input  logic [11:0] shadow_radius32 [3],
    output logic        rt_valid,
    output logic [11:0] rt_phase,
    output logic [24:0] rt_b [3],
    output logic [24:0] rt_c [3],
    output logic [12:0] rt_e [3],
    output logic        rt_frame_start,
    output logic        rt_modulation,
    output logic        rt_flag
);

    // the 13x24 products take a stage of their own on ASAP7
    localparam bit SPLIT = (PROFILE == 0);

    localparam int GAIN_LOAD    = 3 * 24 + 3 * 12 + 13 + 12 + 12 + 2;
    localparam int PRODUCT_LOAD = 3 * 17 + 3 * 15 + 12 + 12 + 2;
    localparam int CLAMP_LOAD   = 3 * 12 + 3 * 13 + 12 + 24 + 12 + 2;
    localparam int TERM_LOAD    = 3 * 25 + 3 * 24 + 3 * 13 + 12 + 2;

    logic valid_gain;
    logic valid_product;
    logic valid_clamp;
    logic flag_gain;
    logic flag_product;
    logic flag_clamp;

    // ------------------------------------------------------------------------
    // Active tables
    // ------------------------------------------------------------------------

    logic [11:0] noise_active;
    logic [11:0] radius16_active [2];
    logic [11:0] radius32_active [3];
    logic        take;

    assign take = fe_valid && fe_flag;

    always_ff @(posedge clk) begin
        if (clear) begin
            noise_active <= DEFAULT_NOISE_SCALE;
            for (int ring = 0; ring < 2; ring++)
                radius16_active[ring] <= DEFAULT_RADIUS_16[ring];
            for (int ring = 0; ring < 3; ring++)
                radius32_active[ring] <= DEFAULT_RADIUS_32[ring];
        end else if (take) begin
            noise_active <= shadow_noise_scale;
            for (int ring = 0; ring < 2; ring++)
                radius16_active[ring] <= shadow_radius16[ring];
            for (int ring = 0; ring < 3; ring++)
                radius32_active[ring] <= shadow_radius32[ring];
        end
    end

    // ------------------------------------------------------------------------
    // Table read and gain
    // ------------------------------------------------------------------------

    // The flagged symbol reads the shadow tables directly, because they load
    // into the active copies only on the edge that ends this stage.
    logic [11:0] noise;
    logic [11:0] radius16 [2];
    logic [11:0] radius32 [3];
    logic [11:0] radius   [3];
    logic [23:0] gain     [3];

    assign noise       = take ? shadow_noise_scale : noise_active;
    assign radius16[0] = take ? shadow_radius16[0] : radius16_active[0];
    assign radius16[1] = take ? shadow_radius16[1] : radius16_active[1];
    assign radius32[0] = take ? shadow_radius32[0] : radius32_active[0];
    assign radius32[1] = take ? shadow_radius32[1] : radius32_active[1];
    assign radius32[2] = take ? shadow_radius32[2] : radius32_active[2];

    // 16APSK has no third ring
    assign radius[0] = fe_modulation ? radius32[0] : radius16[0];
    assign radius[1] = fe_modulation ? radius32[1] : radius16[1];
    assign radius[2] = fe_modulation ? radius32[2] : 12'd0;

    for (genvar ring = 0; ring < 3; ring++) begin : g_gain
        assign gain[ring] = radius[ring] * noise;
    end

    logic        gain_clock;
    logic [23:0] gain_held      [3];
    logic [11:0] radius_held    [3];
    logic [12:0] magnitude_held;
    logic [11:0] kappa_gain;
    logic [11:0] phase_gain;
    logic [1:0]  tag_gain;

    dmap_clock_gate #(
        .LOAD (GAIN_LOAD)
    ) u_gain_gate (
        .clk         (clk),
        .enable      (fe_valid),
        .test_enable (scan_en),
        .gclk        (gain_clock)
    );

    always_ff @(posedge gain_clock) begin
        gain_held      <= gain;
        radius_held    <= radius;
        magnitude_held <= fe_magnitude;
        kappa_gain     <= fe_kappa;
        phase_gain     <= fe_phase;
        tag_gain       <= {fe_modulation, fe_frame_start};
    end

    always_ff @(posedge clk) begin
        if (clear) begin
            valid_gain <= 1'b0;
            flag_gain  <= 1'b0;
        end else begin
            valid_gain <= fe_valid;
            flag_gain  <= take;
        end
    end

    // ------------------------------------------------------------------------
    // Amplitude and energy products
    // ------------------------------------------------------------------------

    logic [36:0] amplitude_full [3];
    logic [35:0] energy_full    [3];
    logic [16:0] amplitude_wide [3];
    logic [14:0] energy_wide    [3];

    for (genvar ring = 0; ring < 3; ring++) begin : g_product
        assign amplitude_full[ring] = magnitude_held * gain_held[ring];
        assign energy_full[ring]    = gain_held[ring] * radius_held[ring];
        assign amplitude_wide[ring] = amplitude_full[ring][36:20];
        assign energy_wide[ring]    = energy_full[ring][35:21];
    end

    logic [16:0] amplitude_product [3];
    logic [14:0] energy_product    [3];
    logic [11:0] kappa_product;
    logic [11:0] phase_product;
    logic [1:0]  tag_product;

    if (SPLIT) begin : g_product_register
        logic product_clock;

        dmap_clock_gate #(
            .LOAD (PRODUCT_LOAD)
        ) u_gate (
            .clk         (clk),
            .enable      (valid_gain),
            .test_enable (scan_en),
            .gclk        (product_clock)
        );

        always_ff @(posedge product_clock) begin
            amplitude_product <= amplitude_wide;
            energy_product    <= energy_wide;
            kappa_product     <= kappa_gain;
            phase_product     <= phase_gain;
            tag_product       <= tag_gain;
        end

        always_ff @(posedge clk) begin
            if (clear) begin
                valid_product <= 1'b0;
                flag_product  <= 1'b0;
            end else begin
                valid_product <= valid_gain;
                flag_product  <= flag_gain;
            end
        end
    end else begin : g_product_through
        assign amplitude_product = amplitude_wide;
        assign energy_product    = energy_wide;
        assign kappa_product     = kappa_gain;
        assign phase_product     = phase_gain;
        assign tag_product       = tag_gain;
        assign valid_product     = valid_gain;
        assign flag_product      = flag_gain;
    end

    // ------------------------------------------------------------------------
    // Clamps and kappa squared
    // ------------------------------------------------------------------------

    logic [11:0] amplitude [3];
    logic [12:0] energy    [3];
    logic [23:0] kappa_square;

    for (genvar ring = 0; ring < 3; ring++) begin : g_clamp
        assign amplitude[ring] = (|amplitude_product[ring][16:12]) ? 12'hFFF : amplitude_product[ring][11:0];
        assign energy[ring]    = (|energy_product[ring][14:13]) ? 13'h1FFF : energy_product[ring][12:0];
    end

    assign kappa_square = kappa_product * kappa_product;

    logic        clamp_clock;
    logic [11:0] amplitude_held [3];
    logic [12:0] energy_held    [3];
    logic [23:0] kappa_square_held;
    logic [11:0] kappa_clamp;
    logic [11:0] phase_clamp;
    logic [1:0]  tag_clamp;

    dmap_clock_gate #(
        .LOAD (CLAMP_LOAD)
    ) u_clamp_gate (
        .clk         (clk),
        .enable      (valid_product),
        .test_enable (scan_en),
        .gclk        (clamp_clock)
    );

    always_ff @(posedge clamp_clock) begin
        amplitude_held    <= amplitude;
        energy_held       <= energy;
        kappa_square_held <= kappa_square;
        kappa_clamp       <= kappa_product;
        phase_clamp       <= phase_product;
        tag_clamp         <= tag_product;
    end

    always_ff @(posedge clk) begin
        if (clear) begin
            valid_clamp <= 1'b0;
            flag_clamp  <= 1'b0;
        end else begin
            valid_clamp <= valid_product;
            flag_clamp  <= flag_product;
        end
    end

    // ------------------------------------------------------------------------
    // B and C, output register
    // ------------------------------------------------------------------------

    logic [24:0] term_b          [3];
    logic [23:0] kappa_amplitude [3];
    logic [23:0] half_c          [3];

    for (genvar ring = 0; ring < 3; ring++) begin : g_term
        assign term_b[ring]          = kappa_square_held + amplitude_held[ring] * amplitude_held[ring];
        assign kappa_amplitude[ring] = kappa_clamp * amplitude_held[ring];

        // C is even, so its low bit needs no flip-flop
        assign rt_c[ring] = {half_c[ring], 1'b0};
    end

    logic term_clock;

    dmap_clock_gate #(
        .LOAD (TERM_LOAD)
    ) u_term_gate (
        .clk         (clk),
        .enable      (valid_clamp),
        .test_enable (scan_en),
        .gclk        (term_clock)
    );

    always_ff @(posedge term_clock) begin
        rt_b           <= term_b;
        half_c         <= kappa_amplitude;
        rt_e           <= energy_held;
        rt_phase       <= phase_clamp;
        rt_modulation  <= tag_clamp[1];
        rt_frame_start <= tag_clamp[0];
    end

    always_ff @(posedge clk) begin
        if (clear) begin
            rt_valid <= 1'b0;
            rt_flag  <= 1'b0;
        end else begin
            rt_valid <= valid_clamp;
            rt_flag  <= flag_clamp;
        end
    end

endmodule
