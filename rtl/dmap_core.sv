// ----------------------------------------------------------------------------
// dmap_core.sv    Demapper core shared by both levels
// ----------------------------------------------------------------------------

module dmap_core #(
    parameter int PROFILE = 0,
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

    // ------------------------------------------------------------------------
    // Sizes
    // ------------------------------------------------------------------------

    localparam int         UNIT_STAGES    = PROFILE == 0 ? 12 : 8;
    localparam int         PAIRS          = (N_UNITS + 1) / 2;
    localparam logic [2:0] FOLD16         = 3'((16 + N_UNITS - 1) / N_UNITS);
    localparam logic [2:0] FOLD32         = 3'((32 + N_UNITS - 1) / N_UNITS);
    localparam int         BROADCAST_BITS = 12 + 3 * (25 + 25 + 13);

    // Flops of one metric unit in each of its stages. They follow the cuts in
    // dmap_metric_unit and only choose the drive of the stage gates.
    localparam int         UNIT_LOAD_ASAP7 [12] = '{81, 81, 105, 45, 46, 46, 46, 46, 46, 32, 25, 20};
    localparam int         UNIT_LOAD_IHP   [8]  = '{81, 105, 46, 46, 46, 46, 25, 20};

    function automatic int unit_load(input int stage);
        if (PROFILE == 0)
            return UNIT_LOAD_ASAP7[stage];
        else
            return UNIT_LOAD_IHP[stage];
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic core_rst_n;
    logic apb_rst_n;
    logic core_ready_pclk;
    logic clear;
    logic pclk_clear;

    dmap_reset_sync u_core_reset (
        .clk       (clk),
        .arst_n    (rst_n),
        .ready     (1'b1),
        .test_mode (test_mode),
        .rst_n     (core_rst_n)
    );

    dmap_reset_sync u_apb_reset (
        .clk       (pclk),
        .arst_n    (presetn),
        .ready     (1'b1),
        .test_mode (test_mode),
        .rst_n     (apb_rst_n)
    );

    // The APB side captures a core reset however short, and sees its release
    // only after the core's own clear has ended.
    dmap_reset_sync u_core_ready (
        .clk       (pclk),
        .arst_n    (rst_n & presetn),
        .ready     (core_rst_n),
        .test_mode (test_mode),
        .rst_n     (core_ready_pclk)
    );

    assign clear      = ~core_rst_n;
    assign pclk_clear = ~apb_rst_n;

    assign scan_out = '0;

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    logic        cfg_access;
    logic        cfg_write;
    logic [11:0] cfg_address;
    logic [31:0] cfg_wdata;
    logic [31:0] cfg_rdata;
    logic        cfg_error;

    logic        commit_armed;
    logic        commit_taken;
    logic        commit_done;
    logic        overrun;

    logic [11:0] shadow_noise_scale;
    logic [7:0]  shadow_llr_scale;
    logic [11:0] shadow_radius16 [2];
    logic [11:0] shadow_radius32 [3];
    logic [11:0] shadow_offset16 [2];
    logic [11:0] shadow_offset32 [3];
    logic [3:0]  shadow_label16  [16];
    logic [4:0]  shadow_label32  [32];

    dmap_apb u_apb (
        .pclk            (pclk),
        .pclk_clear      (pclk_clear),
        .core_ready_pclk (core_ready_pclk),
        .psel            (psel),
        .penable         (penable),
        .pwrite          (pwrite),
        .paddr           (paddr),
        .pwdata          (pwdata),
        .prdata          (prdata),
        .pready          (pready),
        .pslverr         (pslverr),
        .clk             (clk),
        .clear           (clear),
        .cfg_rdata       (cfg_rdata),
        .cfg_error       (cfg_error),
        .cfg_access      (cfg_access),
        .cfg_write       (cfg_write),
        .cfg_address     (cfg_address),
        .cfg_wdata       (cfg_wdata)
    );

    dmap_config u_config (
        .clk                (clk),
        .clear              (clear),
        .cfg_access         (cfg_access),
        .cfg_write          (cfg_write),
        .cfg_address        (cfg_address),
        .cfg_wdata          (cfg_wdata),
        .cfg_rdata          (cfg_rdata),
        .cfg_error          (cfg_error),
        .commit_taken       (commit_taken),
        .commit_done        (commit_done),
        .overrun            (overrun),
        .commit_armed       (commit_armed),
        .shadow_noise_scale (shadow_noise_scale),
        .shadow_llr_scale   (shadow_llr_scale),
        .shadow_radius16    (shadow_radius16),
        .shadow_radius32    (shadow_radius32),
        .shadow_offset16    (shadow_offset16),
        .shadow_offset32    (shadow_offset32),
        .shadow_label16     (shadow_label16),
        .shadow_label32     (shadow_label32)
    );

    // ------------------------------------------------------------------------
    // Front end
    // ------------------------------------------------------------------------

    logic        sym_valid;
    logic [47:0] sym_data;
    logic        sym_flag;

    logic        fe_valid;
    logic [12:0] fe_magnitude;
    logic [11:0] fe_phase;
    logic [11:0] fe_kappa;
    logic        fe_frame_start;
    logic        fe_modulation;
    logic        fe_flag;

    logic        rt_valid;
    logic [11:0] rt_phase;
    logic [24:0] rt_b [3];
    logic [24:0] rt_c [3];
    logic [12:0] rt_e [3];
    logic        rt_frame_start;
    logic        rt_modulation;
    logic        rt_flag;

    dmap_input #(
        .PROFILE (PROFILE)
    ) u_input (
        .clk           (clk),
        .clear         (clear),
        .scan_en       (scan_en),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tdata  (s_axis_tdata),
        .commit_armed  (commit_armed),
        .fold16        (FOLD16),
        .fold32        (FOLD32),
        .sym_valid     (sym_valid),
        .sym_data      (sym_data),
        .sym_flag      (sym_flag),
        .commit_taken  (commit_taken),
        .overrun       (overrun)
    );

    dmap_cordic #(
        .PROFILE (PROFILE)
    ) u_cordic (
        .clk            (clk),
        .clear          (clear),
        .scan_en        (scan_en),
        .sym_valid      (sym_valid),
        .sym_data       (sym_data),
        .sym_flag       (sym_flag),
        .fe_valid       (fe_valid),
        .fe_magnitude   (fe_magnitude),
        .fe_phase       (fe_phase),
        .fe_kappa       (fe_kappa),
        .fe_frame_start (fe_frame_start),
        .fe_modulation  (fe_modulation),
        .fe_flag        (fe_flag)
    );

    dmap_ring_terms #(
        .PROFILE (PROFILE)
    ) u_ring_terms (
        .clk                (clk),
        .clear              (clear),
        .scan_en            (scan_en),
        .fe_valid           (fe_valid),
        .fe_magnitude       (fe_magnitude),
        .fe_phase           (fe_phase),
        .fe_kappa           (fe_kappa),
        .fe_frame_start     (fe_frame_start),
        .fe_modulation      (fe_modulation),
        .fe_flag            (fe_flag),
        .shadow_noise_scale (shadow_noise_scale),
        .shadow_radius16    (shadow_radius16),
        .shadow_radius32    (shadow_radius32),
        .rt_valid           (rt_valid),
        .rt_phase           (rt_phase),
        .rt_b               (rt_b),
        .rt_c               (rt_c),
        .rt_e               (rt_e),
        .rt_frame_start     (rt_frame_start),
        .rt_modulation      (rt_modulation),
        .rt_flag            (rt_flag)
    );

    // ------------------------------------------------------------------------
    // Metric array
    // ------------------------------------------------------------------------

    logic        swap;
    logic [13:0] unit_metric [N_UNITS];
    logic [4:0]  unit_label  [N_UNITS];
    logic        unit_member [N_UNITS];

    logic        slot_valid;
    logic        slot_first;
    logic        slot_last;
    logic        slot_modulation;
    logic        slot_frame_start;
    logic        slot_flag;

    // every unit loads its new point slice with the flagged symbol
    assign swap = rt_valid & rt_flag;

    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair

        localparam int FIRST = 2 * pair;
        localparam int COUNT = FIRST + 1 < N_UNITS ? 2 : 1;

        logic                   broadcast_clk;
        logic [11:0]            issue_phase;
        logic [24:0]            issue_b [3];
        logic [24:0]            issue_c [3];
        logic [12:0]            issue_e [3];

        logic                   issue_valid;
        logic [1:0]             issue_fold;
        logic [1:0]             issue_last_fold;
        logic                   issue_modulation;

        logic [UNIT_STAGES-1:0] stage_clk;
        logic [UNIT_STAGES-1:0] stage_enable;
        logic [UNIT_STAGES-2:0] stage_valid;

        // broadcast register
        dmap_clock_gate #(
            .LOAD (BROADCAST_BITS)
        ) u_broadcast_gate (
            .clk         (clk),
            .enable      (rt_valid),
            .test_enable (scan_en),
            .gclk        (broadcast_clk)
        );

        always_ff @(posedge broadcast_clk) begin
            issue_phase <= rt_phase;
            issue_b     <= rt_b;
            issue_c     <= rt_c;
            issue_e     <= rt_e;
        end

        // fold counter
        always_ff @(posedge clk) begin
            if (clear) begin
                issue_valid      <= 1'b0;
                issue_fold       <= 2'd0;
                issue_last_fold  <= 2'd0;
                issue_modulation <= 1'b0;
            end else if (rt_valid) begin
                issue_valid      <= 1'b1;
                issue_fold       <= 2'd0;
                issue_last_fold  <= rt_modulation ? 2'(FOLD32 - 3'd1) : 2'(FOLD16 - 3'd1);
                issue_modulation <= rt_modulation;
            end else if (issue_fold == issue_last_fold) begin
                issue_valid <= 1'b0;
            end else begin
                issue_fold <= issue_fold + 2'd1;
            end
        end

        // valid pipeline and stage gates
        assign stage_enable = {stage_valid, issue_valid};

        always_ff @(posedge clk) begin
            if (clear)
                stage_valid <= '0;
            else
                stage_valid <= stage_enable[UNIT_STAGES-2:0];
        end

        for (genvar stage = 0; stage < UNIT_STAGES; stage++) begin : g_stage
            localparam int LOAD = COUNT * unit_load(stage);

            dmap_clock_gate #(
                .LOAD (LOAD)
            ) u_gate (
                .clk         (clk),
                .enable      (stage_enable[stage]),
                .test_enable (scan_en),
                .gclk        (stage_clk[stage])
            );
        end

        for (genvar member = 0; member < COUNT; member++) begin : g_unit
            dmap_metric_unit #(
                .PROFILE (PROFILE),
                .N_UNITS (N_UNITS),
                .UNIT    (FIRST + member)
            ) u_unit (
                .clk              (clk),
                .clear            (clear),
                .stage_clk        (stage_clk),
                .issue_valid      (issue_valid),
                .issue_fold       (issue_fold),
                .issue_modulation (issue_modulation),
                .issue_phase      (issue_phase),
                .issue_b          (issue_b),
                .issue_c          (issue_c),
                .issue_e          (issue_e),
                .swap             (swap),
                .shadow_offset16  (shadow_offset16),
                .shadow_offset32  (shadow_offset32),
                .shadow_label16   (shadow_label16),
                .shadow_label32   (shadow_label32),
                .unit_metric      (unit_metric[FIRST + member]),
                .unit_label       (unit_label[FIRST + member]),
                .unit_member      (unit_member[FIRST + member])
            );
        end

        // slot control for the max-log tree, kept by the first pair only
        if (pair == 0) begin : g_slot
            logic                   issue_frame_start;
            logic                   issue_flag;
            logic                   last_valid;
            logic [UNIT_STAGES-1:0] stage_first;
            logic [UNIT_STAGES-1:0] stage_last;
            logic [UNIT_STAGES-1:0] stage_modulation;
            logic [UNIT_STAGES-1:0] stage_frame_start;
            logic [UNIT_STAGES-1:0] stage_flag;

            always_ff @(posedge clk) begin
                if (clear) begin
                    issue_frame_start <= 1'b0;
                    issue_flag        <= 1'b0;
                end else if (rt_valid) begin
                    issue_frame_start <= rt_frame_start;
                    issue_flag        <= rt_flag;
                end
            end

            always_ff @(posedge clk) begin
                if (clear) begin
                    last_valid        <= 1'b0;
                    stage_first       <= '0;
                    stage_last        <= '0;
                    stage_modulation  <= '0;
                    stage_frame_start <= '0;
                    stage_flag        <= '0;
                end else begin
                    last_valid        <= stage_valid[UNIT_STAGES-2];
                    stage_first       <= {stage_first[UNIT_STAGES-2:0], issue_fold == 2'd0};
                    stage_last        <= {stage_last[UNIT_STAGES-2:0], issue_fold == issue_last_fold};
                    stage_modulation  <= {stage_modulation[UNIT_STAGES-2:0], issue_modulation};
                    stage_frame_start <= {stage_frame_start[UNIT_STAGES-2:0], issue_frame_start};
                    stage_flag        <= {stage_flag[UNIT_STAGES-2:0], issue_flag};
                end
            end

            assign slot_valid       = last_valid;
            assign slot_first       = stage_first[UNIT_STAGES-1];
            assign slot_last        = stage_last[UNIT_STAGES-1];
            assign slot_modulation  = stage_modulation[UNIT_STAGES-1];
            assign slot_frame_start = stage_frame_start[UNIT_STAGES-1];
            assign slot_flag        = stage_flag[UNIT_STAGES-1];
        end
    end

    // ------------------------------------------------------------------------
    // Back end
    // ------------------------------------------------------------------------

    logic        ml_valid;
    logic [13:0] ml_best0 [5];
    logic [13:0] ml_best1 [5];
    logic        ml_frame_start;
    logic        ml_modulation;
    logic        ml_flag;

    dmap_maxlog #(
        .PROFILE (PROFILE),
        .N_UNITS (N_UNITS)
    ) u_maxlog (
        .clk              (clk),
        .clear            (clear),
        .scan_en          (scan_en),
        .slot_valid       (slot_valid),
        .slot_first       (slot_first),
        .slot_last        (slot_last),
        .slot_modulation  (slot_modulation),
        .slot_frame_start (slot_frame_start),
        .slot_flag        (slot_flag),
        .unit_metric      (unit_metric),
        .unit_label       (unit_label),
        .unit_member      (unit_member),
        .ml_valid         (ml_valid),
        .ml_best0         (ml_best0),
        .ml_best1         (ml_best1),
        .ml_frame_start   (ml_frame_start),
        .ml_modulation    (ml_modulation),
        .ml_flag          (ml_flag)
    );

    dmap_llr #(
        .PROFILE (PROFILE)
    ) u_llr (
        .clk              (clk),
        .clear            (clear),
        .scan_en          (scan_en),
        .ml_valid         (ml_valid),
        .ml_best0         (ml_best0),
        .ml_best1         (ml_best1),
        .ml_frame_start   (ml_frame_start),
        .ml_modulation    (ml_modulation),
        .ml_flag          (ml_flag),
        .shadow_llr_scale (shadow_llr_scale),
        .m_axis_tvalid    (m_axis_tvalid),
        .m_axis_tdata     (m_axis_tdata),
        .commit_done      (commit_done)
    );

endmodule
