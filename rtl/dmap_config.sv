// ----------------------------------------------------------------------------
// dmap_config.sv    Registers, shadow tables, commit and status
// ----------------------------------------------------------------------------

module dmap_config
    import dmap_tables_pkg::*;
(
    input  logic        clk,
    input  logic        clear,

    // register access
    input  logic        cfg_access,
    input  logic        cfg_write,
    input  logic [11:0] cfg_address,
    input  logic [31:0] cfg_wdata,
    output logic [31:0] cfg_rdata,
    output logic        cfg_error,

    // datapath events
    input  logic        commit_taken,
    input  logic        commit_done,
    input  logic        overrun,

    // commit and shadow tables
    output logic        commit_armed,
    output logic [11:0] shadow_noise_scale,
    output logic [7:0]  shadow_llr_scale,
    output logic [11:0] shadow_radius16 [2],
    output logic [11:0] shadow_radius32 [3],
    output logic [11:0] shadow_offset16 [2],
    output logic [11:0] shadow_offset32 [3],
    output logic [3:0]  shadow_label16  [16],
    output logic [4:0]  shadow_label32  [32]
);

    // ------------------------------------------------------------------------
    // Register map, word addresses
    // ------------------------------------------------------------------------

    localparam logic [31:0] ID_VALUE      = 32'h444D_4150;

    localparam logic [9:0]  WORD_ID       = 10'd0;
    localparam logic [9:0]  WORD_CTRL     = 10'd1;
    localparam logic [9:0]  WORD_STATUS   = 10'd2;
    localparam logic [9:0]  WORD_OVERRUNS = 10'd3;
    localparam logic [9:0]  WORD_NOISE    = 10'd4;
    localparam logic [9:0]  WORD_LLR      = 10'd5;
    localparam logic [9:0]  WORD_RADIUS16 = 10'd16;
    localparam logic [9:0]  WORD_OFFSET16 = 10'd18;
    localparam logic [9:0]  WORD_RADIUS32 = 10'd20;
    localparam logic [9:0]  WORD_OFFSET32 = 10'd24;

    logic        commit_pending;
    logic        overrun_flag;
    logic [15:0] overrun_count;

    logic [9:0]  word;
    logic        aligned;
    logic        mapped;
    logic        read_only;
    logic        shadow;
    logic        select_ctrl;
    logic        select_status;
    logic        select_noise;
    logic        select_llr;
    logic        select_radius16;
    logic        select_offset16;
    logic        select_radius32;
    logic        select_offset32;
    logic        select_label16;
    logic        select_label32;
    logic        write_enable;
    logic        write_commit;
    logic        clear_overrun;

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------

    assign word    = cfg_address[11:2];
    assign aligned = cfg_address[1:0] == 2'd0;

    assign select_ctrl     = word == WORD_CTRL;
    assign select_status   = word == WORD_STATUS;
    assign select_noise    = word == WORD_NOISE;
    assign select_llr      = word == WORD_LLR;
    assign select_radius16 = word[9:1] == WORD_RADIUS16[9:1];
    assign select_offset16 = word[9:1] == WORD_OFFSET16[9:1];
    assign select_radius32 = word[9:2] == WORD_RADIUS32[9:2] && word[1:0] != 2'd3;
    assign select_offset32 = word[9:2] == WORD_OFFSET32[9:2] && word[1:0] != 2'd3;
    assign select_label16  = word[9:4] == 6'd4;
    assign select_label32  = word[9:5] == 5'd3;

    assign read_only = word == WORD_ID || word == WORD_OVERRUNS;
    assign shadow    = select_noise | select_llr | select_radius16 | select_offset16
                     | select_radius32 | select_offset32 | select_label16 | select_label32;
    assign mapped    = shadow | read_only | select_ctrl | select_status;

    // read data
    always_comb begin
        cfg_rdata = '0;
        if (select_label16)
            cfg_rdata[3:0] = shadow_label16[word[3:0]];
        else if (select_label32)
            cfg_rdata[4:0] = shadow_label32[word[4:0]];
        else if (select_radius16)
            cfg_rdata[11:0] = shadow_radius16[word[0]];
        else if (select_offset16)
            cfg_rdata[11:0] = shadow_offset16[word[0]];
        else if (select_radius32)
            cfg_rdata[11:0] = word[1] ? shadow_radius32[2] : shadow_radius32[{1'b0, word[0]}];
        else if (select_offset32)
            cfg_rdata[11:0] = word[1] ? shadow_offset32[2] : shadow_offset32[{1'b0, word[0]}];
        else if (select_noise)
            cfg_rdata[11:0] = shadow_noise_scale;
        else if (select_llr)
            cfg_rdata[7:0] = shadow_llr_scale;
        else if (select_status)
            cfg_rdata[1:0] = {overrun_flag, commit_pending};
        else if (word == WORD_OVERRUNS)
            cfg_rdata[15:0] = overrun_count;
        else if (word == WORD_ID)
            cfg_rdata = ID_VALUE;
    end

    // refusals
    assign cfg_error = !aligned
                     | !mapped
                     | (cfg_write & read_only)
                     | (cfg_write & shadow & commit_pending)
                     | (cfg_write & select_ctrl & cfg_wdata[0] & commit_pending);

    assign write_enable  = cfg_access & cfg_write & ~cfg_error;
    assign write_commit  = write_enable & select_ctrl & cfg_wdata[0];
    assign clear_overrun = write_enable & select_status & cfg_wdata[1];

    // ------------------------------------------------------------------------
    // Commit and status
    // ------------------------------------------------------------------------

    // Neither pulse can meet a COMMIT write, because both need a pending
    // commit and that refuses the write.
    always_ff @(posedge clk) begin
        if (clear) begin
            commit_armed   <= 1'b0;
            commit_pending <= 1'b0;
        end else begin
            if (write_commit)
                commit_armed <= 1'b1;
            else if (commit_taken)
                commit_armed <= 1'b0;

            if (write_commit)
                commit_pending <= 1'b1;
            else if (commit_done)
                commit_pending <= 1'b0;
        end
    end

    // A drop on the edge that clears OVERRUN is kept and counted once.
    always_ff @(posedge clk) begin
        if (clear) begin
            overrun_flag  <= 1'b0;
            overrun_count <= '0;
        end else if (clear_overrun) begin
            overrun_flag  <= overrun;
            overrun_count <= {15'd0, overrun};
        end else if (overrun) begin
            overrun_flag <= 1'b1;
            if (overrun_count != 16'hFFFF)
                overrun_count <= overrun_count + 16'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Shadow tables
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (clear) begin
            shadow_noise_scale <= DEFAULT_NOISE_SCALE;
            shadow_llr_scale   <= DEFAULT_LLR_SCALE;
        end else begin
            if (write_enable && select_noise)
                shadow_noise_scale <= cfg_wdata[11:0];
            if (write_enable && select_llr)
                shadow_llr_scale <= cfg_wdata[7:0];
        end
    end

    always_ff @(posedge clk) begin
        for (int ring = 0; ring < 2; ring++) begin
            if (clear) begin
                shadow_radius16[ring] <= DEFAULT_RADIUS_16[ring];
                shadow_offset16[ring] <= DEFAULT_OFFSET_16[ring];
            end else begin
                if (write_enable && select_radius16 && word[0] == ring[0])
                    shadow_radius16[ring] <= cfg_wdata[11:0];
                if (write_enable && select_offset16 && word[0] == ring[0])
                    shadow_offset16[ring] <= cfg_wdata[11:0];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int ring = 0; ring < 3; ring++) begin
            if (clear) begin
                shadow_radius32[ring] <= DEFAULT_RADIUS_32[ring];
                shadow_offset32[ring] <= DEFAULT_OFFSET_32[ring];
            end else begin
                if (write_enable && select_radius32 && word[1:0] == ring[1:0])
                    shadow_radius32[ring] <= cfg_wdata[11:0];
                if (write_enable && select_offset32 && word[1:0] == ring[1:0])
                    shadow_offset32[ring] <= cfg_wdata[11:0];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int point = 0; point < 16; point++) begin
            if (clear)
                shadow_label16[point] <= DEFAULT_LABEL_16[point][3:0];
            else if (write_enable && select_label16 && word[3:0] == point[3:0])
                shadow_label16[point] <= cfg_wdata[3:0];
        end
    end

    always_ff @(posedge clk) begin
        for (int point = 0; point < 32; point++) begin
            if (clear)
                shadow_label32[point] <= DEFAULT_LABEL_32[point];
            else if (write_enable && select_label32 && word[4:0] == point[4:0])
                shadow_label32[point] <= cfg_wdata[4:0];
        end
    end

endmodule
