// ----------------------------------------------------------------------------
// dmap_metric_unit.sv    Point metric, one fold slot per cycle
// ----------------------------------------------------------------------------

module dmap_metric_unit
    import dmap_tables_pkg::*;
#(
    parameter int PROFILE = 0,
    parameter int N_UNITS = 8,
    parameter int UNIT    = 0,
    localparam int STAGES = (PROFILE == 0) ? 12 : 8
) (
    input  logic              clk,
    input  logic              clear,
    input  logic [STAGES-1:0] stage_clk,
    input  logic              issue_valid,
    input  logic [1:0]        issue_fold,
    input  logic              issue_modulation,
    input  logic [11:0]       issue_phase,
    input  logic [24:0]       issue_b [3],
    input  logic [24:0]       issue_c [3],
    input  logic [12:0]       issue_e [3],
    input  logic              swap,
    input  logic [11:0]       shadow_offset16 [2],
    input  logic [11:0]       shadow_offset32 [3],
    input  logic [3:0]        shadow_label16 [16],
    input  logic [4:0]        shadow_label32 [32],
    output logic [13:0]       unit_metric,
    output logic [4:0]        unit_label,
    output logic              unit_member
);

    // ------------------------------------------------------------------------
    // Stage plan
    // ------------------------------------------------------------------------

    // Cut k follows step k: 0 select, 1 cosine, 2 partial products,
    // 3 accumulate, 4 to 16 root bits 12 down to 0, 17 correction, 18 output.
    // The stages hold these steps:
    //   ASAP7  0 | 1 | 2 | 3 | bits 12-10 | 9-8 | 7-6 | 5-4 | 3-2 | 1-0 | 17 | 18
    //   IHP    0-1 | 2 | 3 and bits 12-11 | 10-7 | 6-4 | 3-1 | bit 0 and 17 | 18
    localparam int CUTS = 19;

    localparam logic [CUTS-1:0] CUT_ASAP7 = 19'b111_0101_0101_0100_1111;
    localparam logic [CUTS-1:0] CUT_IHP   = 19'b110_1001_0010_0010_0110;
    localparam logic [CUTS-1:0] CUT       = (PROFILE == 0) ? CUT_ASAP7 : CUT_IHP;

    function automatic int stage_of(input int cut);
        stage_of = 0;
        for (int k = 0; k < cut; k++)
            stage_of += int'(CUT[k]);
    endfunction

    // E magnitude, label, member
    localparam int SIDE = 19;

    // ------------------------------------------------------------------------
    // Active slice of the point tables
    // ------------------------------------------------------------------------

    // slot = {modulation, fold}
    function automatic int slot_point(input int slot);
        return UNIT + N_UNITS * (slot % 4);
    endfunction

    function automatic bit slot_member(input int slot);
        return slot_point(slot) < ((slot / 4 == 0) ? 16 : 32);
    endfunction

    function automatic logic [7:0] member_map();
        for (int slot = 0; slot < 8; slot++)
            member_map[slot] = slot_member(slot);
    endfunction

    function automatic int slot_ring(input int slot);
        if (!slot_member(slot))
            return 0;
        if (slot < 4)
            return int'(RING_16[slot_point(slot)]);
        return int'(RING_32[slot_point(slot)]);
    endfunction

    function automatic int slot_step(input int slot);
        if (!slot_member(slot))
            return 0;
        if (slot < 4)
            return int'(STEP_16[slot_point(slot)]);
        return int'(STEP_32[slot_point(slot)]);
    endfunction

    function automatic logic [11:0] default_angle(input int slot);
        if (!slot_member(slot))
            return '0;
        if (slot < 4)
            return DEFAULT_OFFSET_16[slot_ring(slot)] + 12'(slot_step(slot));
        return DEFAULT_OFFSET_32[slot_ring(slot)] + 12'(slot_step(slot));
    endfunction

    // the first slot of this modulation on the same ring, or -1
    function automatic int slot_base(input int slot);
        slot_base = -1;
        for (int other = slot - 1; other >= 4 * (slot / 4); other--) begin
            if (slot_member(other) && slot_member(slot) && slot_ring(other) == slot_ring(slot))
                slot_base = other;
        end
    endfunction

    // lowest bit in which the angle differs from that of its base
    function automatic int slot_split(input int slot);
        int distance;

        distance = (slot_step(slot) - slot_step(slot_base(slot)) + 4096) % 4096;
        slot_split = 0;
        while (slot_split < 11 && distance % (2 << slot_split) == 0)
            slot_split++;
    endfunction

    function automatic logic [7:0][1:0] ring_map();
        for (int slot = 0; slot < 8; slot++)
            ring_map[slot] = 2'(slot_ring(slot));
    endfunction

    localparam logic [7:0]      SLOT_MEMBER = member_map();
    localparam logic [7:0][1:0] SLOT_RING   = ring_map();

    logic [11:0] slot_angle [8];
    logic [4:0]  slot_label [8];

    // Two points of one ring differ by a constant step. The second keeps only
    // the bits above the lowest bit of that step in a register, takes the
    // lower bits from the first and inverts that bit.
    for (genvar slot = 0; slot < 8; slot++) begin : g_slot
        localparam int          POINT         = slot_point(slot);
        localparam int          RING          = slot_ring(slot);
        localparam int          BASE          = slot_base(slot);
        localparam logic [11:0] STEP          = 12'(slot_step(slot));
        localparam logic [11:0] DEFAULT_ANGLE = default_angle(slot);

        if (!SLOT_MEMBER[slot]) begin : g_none
            assign slot_angle[slot] = '0;
            assign slot_label[slot] = '0;
        end else begin : g_point
            logic [11:0] load_angle;

            if (slot < 4) begin : g_point16
                logic [3:0] label;

                always_ff @(posedge clk) begin
                    if (clear)
                        label <= DEFAULT_LABEL_16[POINT][3:0];
                    else if (swap)
                        label <= shadow_label16[POINT];
                end

                assign slot_label[slot] = {1'b0, label};
                assign load_angle       = shadow_offset16[RING] + STEP;
            end else begin : g_point32
                logic [4:0] label;

                always_ff @(posedge clk) begin
                    if (clear)
                        label <= DEFAULT_LABEL_32[POINT];
                    else if (swap)
                        label <= shadow_label32[POINT];
                end

                assign slot_label[slot] = label;
                assign load_angle       = shadow_offset32[RING] + STEP;
            end

            if (BASE < 0) begin : g_angle
                logic [11:0] angle;

                always_ff @(posedge clk) begin
                    if (clear)
                        angle <= DEFAULT_ANGLE;
                    else if (swap)
                        angle <= load_angle;
                end

                assign slot_angle[slot] = angle;
            end else begin : g_shared
                localparam int SPLIT = slot_split(slot);

                logic [11:0] angle;

                assign angle[SPLIT] = ~slot_angle[BASE][SPLIT];

                if (SPLIT > 0) begin : g_low
                    assign angle[SPLIT-1:0] = slot_angle[BASE][SPLIT-1:0];
                end

                if (SPLIT < 11) begin : g_high
                    logic [11:SPLIT+1] high;

                    always_ff @(posedge clk) begin
                        if (clear)
                            high <= DEFAULT_ANGLE[11:SPLIT+1];
                        else if (swap)
                            high <= load_angle[11:SPLIT+1];
                    end

                    assign angle[11:SPLIT+1] = high;
                end

                assign slot_angle[slot] = angle;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Select and phase difference
    // ------------------------------------------------------------------------

    logic [2:0]  slot_index;
    logic [1:0]  ring;
    logic [11:0] point_angle;
    logic [11:0] difference;
    logic [11:0] reverse;
    logic [10:0] cos_index;
    logic        negative;
    logic [24:0] b_select;
    logic [24:0] c_select;
    logic [12:0] e_select;

    assign slot_index  = {issue_modulation, issue_fold};
    assign ring        = SLOT_RING[slot_index];
    assign point_angle = slot_angle[slot_index];

    always_comb begin
        case (ring)
            2'd1:    b_select = issue_b[1];
            2'd2:    b_select = issue_b[2];
            default: b_select = issue_b[0];
        endcase
    end

    always_comb begin
        case (ring)
            2'd1:    c_select = issue_c[1];
            2'd2:    c_select = issue_c[2];
            default: c_select = issue_c[0];
        endcase
    end

    always_comb begin
        case (ring)
            2'd1:    e_select = issue_e[1];
            2'd2:    e_select = issue_e[2];
            default: e_select = issue_e[0];
        endcase
    end

    // reverse gives 1024 - fraction for the odd quadrants without a second subtract
    assign difference = issue_phase - point_angle;
    assign reverse    = point_angle - issue_phase;
    assign negative   = difference[11] ^ difference[10];

    // odd quadrants read 1024 - fraction, which is 1024 itself at fraction 0
    always_comb begin
        if (difference[10])
            cos_index = {issue_phase[9:0] == point_angle[9:0], reverse[9:0]};
        else
            cos_index = {1'b0, difference[9:0]};
    end

    logic [SIDE-1:0] side;
    logic [80:0]     select_d;
    logic [80:0]     select_q;

    assign side     = {e_select, slot_label[slot_index], SLOT_MEMBER[slot_index]};
    assign select_d = {cos_index, negative, b_select, c_select, side};

    dmap_pipe #(.WIDTH(81), .ENABLE(CUT[0])) u_select_cut (
        .clk(stage_clk[stage_of(0)]), .clear(clear), .d(select_d), .q(select_q)
    );

    // ------------------------------------------------------------------------
    // Cosine
    // ------------------------------------------------------------------------

    logic [10:0] cos_magnitude;
    logic [80:0] cosine_d;
    logic [80:0] cosine_q;

    assign cos_magnitude = cos_lookup(select_q[80:70]);
    assign cosine_d      = {cos_magnitude, select_q[69:0]};

    dmap_pipe #(.WIDTH(81), .ENABLE(CUT[1])) u_cosine_cut (
        .clk(stage_clk[stage_of(1)]), .clear(clear), .d(cosine_d), .q(cosine_q)
    );

    // ------------------------------------------------------------------------
    // C times cosine
    // ------------------------------------------------------------------------

    // The magnitude never exceeds 1024, which keeps the upper product in 29 bits.
    logic [10:0]  magnitude;
    logic [24:0]  c_value;
    logic [30:0]  product_low;
    logic [28:0]  product_high;
    logic [104:0] product_d;
    logic [104:0] product_q;

    assign magnitude    = cosine_q[80:70];
    assign c_value      = cosine_q[43:19];
    assign product_low  = c_value * magnitude[5:0];
    assign product_high = c_value * magnitude[10:6];
    assign product_d    = {product_low, product_high, cosine_q[69:44], cosine_q[SIDE-1:0]};

    dmap_pipe #(.WIDTH(105), .ENABLE(CUT[2])) u_product_cut (
        .clk(stage_clk[stage_of(2)]), .clear(clear), .d(product_d), .q(product_q)
    );

    // ------------------------------------------------------------------------
    // B plus product, floored and clamped at zero
    // ------------------------------------------------------------------------

    // A negative cosine adds both partial products inverted. The two ones that
    // complete their negation enter as bit 1 of the B operand, whose low ten
    // bits are otherwise zero.
    logic        product_negative;
    logic [24:0] b_value;
    logic [36:0] total;
    logic [25:0] square;
    logic [44:0] square_d;
    logic [44:0] square_q;

    assign product_negative = product_q[44];
    assign b_value          = product_q[43:19];

    assign total = {2'b00, b_value, 8'b0, product_negative, 1'b0}
                 + ({6'b0, product_q[104:74]} ^ {37{product_negative}})
                 + ({2'b0, product_q[73:45], 6'b0} ^ {37{product_negative}});

    assign square   = total[36] ? '0 : total[35:10];
    assign square_d = {square, product_q[SIDE-1:0]};

    dmap_pipe #(.WIDTH(45), .ENABLE(CUT[3])) u_square_cut (
        .clk(stage_clk[stage_of(3)]), .clear(clear), .d(square_d), .q(square_q)
    );

    // ------------------------------------------------------------------------
    // Restoring square root
    // ------------------------------------------------------------------------

    // After the step that finds root bit k the state holds the remainder, the
    // root bits and the unused radicand bits as 14-k, 13-k and 2k bits.
    logic [26+SIDE:0] root_state [14];

    assign root_state[13] = {1'b0, square_q};

    for (genvar step = 0; step < 13; step++) begin : g_root
        localparam int BIT       = 12 - step;
        localparam int CUT_INDEX = 4 + step;

        logic [26:0] state_in;
        logic [26:0] state_out;
        logic        take;

        assign state_in = root_state[BIT + 1][26+SIDE:SIDE];

        if (BIT == 12) begin : g_first
            assign take      = state_in[25:24] != 2'd0;
            assign state_out = {take ? state_in[25:24] - 2'd1 : state_in[25:24], take, state_in[23:0]};
        end else begin : g_next
            logic [14-BIT:0] remainder;
            logic [13-BIT:0] trial;
            logic [15-BIT:0] reduced;

            assign remainder = {state_in[26:BIT+14], state_in[2*BIT+1:2*BIT]};
            assign trial     = {state_in[BIT+13:2*BIT+2], 2'b01};
            assign reduced   = {1'b0, remainder} - {2'b0, trial};
            assign take      = !reduced[15-BIT];

            if (BIT == 0) begin : g_last
                assign state_out = {take ? reduced[13:0] : remainder[13:0], state_in[13:2], take};
            end else begin : g_middle
                assign state_out = {take ? reduced[13-BIT:0] : remainder[13-BIT:0], state_in[BIT+13:2*BIT+2], take,
                                    state_in[2*BIT-1:0]};
            end
        end

        // the remainder after the last step is not needed
        if (BIT == 0) begin : g_root_cut
            logic [12+SIDE:0] root_q;

            dmap_pipe #(.WIDTH(13 + SIDE), .ENABLE(CUT[CUT_INDEX])) u_cut (
                .clk(stage_clk[stage_of(CUT_INDEX)]), .clear(clear),
                .d({state_out[12:0], root_state[BIT + 1][SIDE-1:0]}), .q(root_q)
            );

            assign root_state[BIT] = {14'b0, root_q};
        end else begin : g_state_cut
            dmap_pipe #(.WIDTH(27 + SIDE), .ENABLE(CUT[CUT_INDEX])) u_cut (
                .clk(stage_clk[stage_of(CUT_INDEX)]), .clear(clear),
                .d({state_out, root_state[BIT + 1][SIDE-1:0]}), .q(root_state[BIT])
            );
        end
    end

    // ------------------------------------------------------------------------
    // Correction and E
    // ------------------------------------------------------------------------

    logic [12:0]  root;
    logic [12:0]  e_value;
    logic [4:0]   correction;
    logic [13:0]  residual;
    logic [24:0]  correction_d;
    logic [24:0]  correction_q;

    assign root    = root_state[0][12+SIDE:SIDE];
    assign e_value = root_state[0][SIDE-1:6];

    assign correction = (root[12:8] == 5'd0) ? fine_lookup(root[7:1]) : coarse_lookup(root[12:7]);
    assign residual   = {1'b0, root} - {1'b0, e_value};

    assign correction_d = {residual, correction, root_state[0][5:0]};

    dmap_pipe #(.WIDTH(25), .ENABLE(CUT[17])) u_correction_cut (
        .clk(stage_clk[stage_of(17)]), .clear(clear), .d(correction_d), .q(correction_q)
    );

    // ------------------------------------------------------------------------
    // Metric and output register
    // ------------------------------------------------------------------------

    logic [14:0] sum;
    logic [13:0] metric;

    assign sum = {correction_q[24], correction_q[24:11]} - {10'b0, correction_q[10:6]};

    always_comb begin
        if (sum[14] != sum[13])
            metric = sum[14] ? 14'h2000 : 14'h1fff;
        else
            metric = sum[13:0];
    end

    dmap_pipe #(.WIDTH(20), .ENABLE(CUT[18])) u_output (
        .clk(stage_clk[stage_of(18)]), .clear(clear),
        .d({metric, correction_q[5:0]}), .q({unit_metric, unit_label, unit_member})
    );

endmodule
