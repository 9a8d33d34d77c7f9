// ----------------------------------------------------------------------------
// dmap_maxlog.sv    Masked maxima over the units and the fold
// ----------------------------------------------------------------------------

module dmap_maxlog #(
    parameter int PROFILE = 0,
    parameter int N_UNITS = 8
) (
    input  logic        clk,
    input  logic        clear,
    input  logic        scan_en,
    input  logic        slot_valid,
    input  logic        slot_first,
    input  logic        slot_last,
    input  logic        slot_modulation,
    input  logic        slot_frame_start,
    input  logic        slot_flag,
    input  logic [13:0] unit_metric [N_UNITS],
    input  logic [4:0]  unit_label [N_UNITS],
    input  logic        unit_member [N_UNITS],
    output logic        ml_valid,
    output logic [13:0] ml_best0 [5],
    output logic [13:0] ml_best1 [5],
    output logic        ml_frame_start,
    output logic        ml_modulation,
    output logic        ml_flag
);

    // ------------------------------------------------------------------------
    // Stage plan
    // ------------------------------------------------------------------------

    localparam int          STAGES     = (PROFILE == 0) ? 3 : 2;
    localparam int          MAXIMA     = 10;
    localparam logic [13:0] METRIC_MIN = 14'h2000;

    // Past the first level three values merge in one node. Eleven units then
    // take the same three levels as eight.
    function automatic int level_count(input int level);
        level_count = N_UNITS;
        for (int step = 0; step < level; step++)
            level_count = (step > 0 && level_count == 3) ? 1 : (level_count + 1) / 2;
    endfunction

    function automatic int level_total();
        level_total = 0;
        while (level_count(level_total) > 1)
            level_total++;
    endfunction

    localparam int LEVELS = level_total();

    // ASAP7 registers after the second and the last level, IHP after the
    // second. The accumulator is the last stage of both.
    function automatic bit cut_after(input int level);
        if (PROFILE == 0)
            return level == 2 || level == LEVELS;
        return level == 2;
    endfunction

    function automatic int stage_of(input int level);
        stage_of = 0;
        for (int earlier = 1; earlier < level; earlier++)
            stage_of += int'(cut_after(earlier));
    endfunction

    function automatic int stage_load(input int stage);
        stage_load = 2 + 14 * MAXIMA;
        for (int level = 1; level <= LEVELS; level++) begin
            if (cut_after(level) && stage_of(level) == stage)
                stage_load = 2 + 14 * MAXIMA * level_count(level);
        end
    endfunction

    function automatic logic [13:0] larger(input logic [13:0] a, input logic [13:0] b);
        return (signed'(a) >= signed'(b)) ? a : b;
    endfunction

    function automatic logic [13:0] largest(input logic [13:0] a, input logic [13:0] b, input logic [13:0] c);
        logic a_over_b;
        logic a_over_c;
        logic b_over_c;

        a_over_b = signed'(a) >= signed'(b);
        a_over_c = signed'(a) >= signed'(c);
        b_over_c = signed'(b) >= signed'(c);
        if (a_over_b && a_over_c)
            return a;
        if (!a_over_b && b_over_c)
            return b;
        return c;
    endfunction

    // ------------------------------------------------------------------------
    // Control and clock gates
    // ------------------------------------------------------------------------

    logic              stage_valid [STAGES];
    logic              stage_first [STAGES];
    logic              stage_last [STAGES];
    logic              stage_flag [STAGES];
    logic              stage_modulation [STAGES];
    logic              stage_frame_start [STAGES];
    logic [STAGES-1:0] gclk;

    assign stage_valid[0]       = slot_valid;
    assign stage_first[0]       = slot_first;
    assign stage_last[0]        = slot_last;
    assign stage_flag[0]        = slot_flag;
    assign stage_modulation[0]  = slot_modulation;
    assign stage_frame_start[0] = slot_frame_start;

    for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
        dmap_clock_gate #(.LOAD(stage_load(stage))) u_gate (
            .clk(clk), .enable(stage_valid[stage]), .test_enable(scan_en), .gclk(gclk[stage])
        );

        if (stage > 0) begin : g_control
            logic valid;
            logic first;
            logic last;
            logic flag;
            logic modulation;
            logic frame_start;

            always_ff @(posedge clk) begin
                if (clear) begin
                    valid <= 1'b0;
                    first <= 1'b0;
                    last  <= 1'b0;
                    flag  <= 1'b0;
                end else begin
                    valid <= stage_valid[stage - 1];
                    first <= stage_first[stage - 1];
                    last  <= stage_last[stage - 1];
                    flag  <= stage_flag[stage - 1];
                end
            end

            always_ff @(posedge gclk[stage - 1]) begin
                modulation  <= stage_modulation[stage - 1];
                frame_start <= stage_frame_start[stage - 1];
            end

            assign stage_valid[stage]       = valid;
            assign stage_first[stage]       = first;
            assign stage_last[stage]        = last;
            assign stage_flag[stage]        = flag;
            assign stage_modulation[stage]  = modulation;
            assign stage_frame_start[stage] = frame_start;
        end
    end

    // ------------------------------------------------------------------------
    // Membership
    // ------------------------------------------------------------------------

    // maximum q = 2k + v takes the slots whose LLR-k label bit equals v
    logic [MAXIMA-1:0] member [N_UNITS];

    for (genvar unit = 0; unit < N_UNITS; unit++) begin : g_member
        for (genvar k = 0; k < 5; k++) begin : g_bit
            logic used;
            logic bit_value;

            if (k < 4) begin : g_both
                assign used      = unit_member[unit];
                assign bit_value = slot_modulation ? unit_label[unit][4-k] : unit_label[unit][3-k];
            end else begin : g_wide
                assign used      = unit_member[unit] & slot_modulation;
                assign bit_value = unit_label[unit][0];
            end

            assign member[unit][2*k]   = used & !bit_value;
            assign member[unit][2*k+1] = used & bit_value;
        end
    end

    // ------------------------------------------------------------------------
    // Tree
    // ------------------------------------------------------------------------

    for (genvar level = 1; level <= LEVELS; level++) begin : g_level
        localparam int COUNT  = level_count(level);
        localparam int INPUTS = level_count(level - 1);

        logic [13:0] value_d [MAXIMA][COUNT];
        logic [13:0] value_q [MAXIMA][COUNT];

        for (genvar node = 0; node < COUNT; node++) begin : g_node
            localparam int A = 2 * node;
            localparam int B = 2 * node + 1;

            if (level == 1 && B < INPUTS) begin : g_pair
                // one compare per pair of units, shared by all maxima
                logic a_wins;

                assign a_wins = signed'(unit_metric[A]) >= signed'(unit_metric[B]);

                for (genvar maximum = 0; maximum < MAXIMA; maximum++) begin : g_max
                    assign value_d[maximum][node] =
                        (member[A][maximum] && (a_wins || !member[B][maximum])) ? unit_metric[A] :
                        member[B][maximum]                                      ? unit_metric[B] : METRIC_MIN;
                end
            end else if (level == 1) begin : g_single
                for (genvar maximum = 0; maximum < MAXIMA; maximum++) begin : g_max
                    assign value_d[maximum][node] = member[A][maximum] ? unit_metric[A] : METRIC_MIN;
                end
            end else if (INPUTS == 3 && COUNT == 1) begin : g_three
                for (genvar maximum = 0; maximum < MAXIMA; maximum++) begin : g_max
                    assign value_d[maximum][node] = largest(g_level[level-1].value_q[maximum][0],
                                                            g_level[level-1].value_q[maximum][1],
                                                            g_level[level-1].value_q[maximum][2]);
                end
            end else if (B < INPUTS) begin : g_two
                for (genvar maximum = 0; maximum < MAXIMA; maximum++) begin : g_max
                    assign value_d[maximum][node] =
                        larger(g_level[level-1].value_q[maximum][A], g_level[level-1].value_q[maximum][B]);
                end
            end else begin : g_one
                for (genvar maximum = 0; maximum < MAXIMA; maximum++) begin : g_max
                    assign value_d[maximum][node] = g_level[level-1].value_q[maximum][A];
                end
            end

            for (genvar maximum = 0; maximum < MAXIMA; maximum++) begin : g_cut
                dmap_pipe #(.WIDTH(14), .ENABLE(cut_after(level))) u_cut (
                    .clk(gclk[stage_of(level)]), .clear(clear),
                    .d(value_d[maximum][node]), .q(value_q[maximum][node])
                );
            end
        end
    end

    // ------------------------------------------------------------------------
    // Fold accumulator
    // ------------------------------------------------------------------------

    localparam int LAST = STAGES - 1;

    logic [13:0] best [MAXIMA];

    for (genvar maximum = 0; maximum < MAXIMA; maximum++) begin : g_fold
        logic [13:0] value;

        always_ff @(posedge gclk[LAST]) begin
            if (stage_first[LAST])
                value <= g_level[LEVELS].value_q[maximum][0];
            else
                value <= larger(value, g_level[LEVELS].value_q[maximum][0]);
        end

        assign best[maximum] = value;
    end

    for (genvar k = 0; k < 5; k++) begin : g_best
        assign ml_best0[k] = best[2*k];
        assign ml_best1[k] = best[2*k+1];
    end

    always_ff @(posedge clk) begin
        if (clear) begin
            ml_valid <= 1'b0;
            ml_flag  <= 1'b0;
        end else begin
            ml_valid <= stage_valid[LAST] & stage_last[LAST];
            ml_flag  <= stage_valid[LAST] & stage_last[LAST] & stage_flag[LAST];
        end
    end

    always_ff @(posedge gclk[LAST]) begin
        ml_modulation  <= stage_modulation[LAST];
        ml_frame_start <= stage_frame_start[LAST];
    end

endmodule
