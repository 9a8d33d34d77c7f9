// ----------------------------------------------------------------------------
// dmap_tb.sv    Self-checking testbench of both demapper levels
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module dmap_tb;

    // ========================================================================
    // Level
    // ========================================================================

`ifdef DMAP_IHP
    localparam real CLK_NS    = 5.464;
    localparam real PCLK_NS   = 20.0;
    localparam int  LATENCY16 = 22;
    localparam int  LATENCY32 = 24;
`else
    localparam real CLK_NS    = 0.8888;
    localparam real PCLK_NS   = 10.0;
    localparam int  LATENCY16 = 30;
    localparam int  LATENCY32 = 32;
`endif

`ifdef DMAP_UNITS
    localparam int UNITS = `DMAP_UNITS;
`else
    localparam int UNITS = 8;
`endif

    localparam int FOLD16 = (16 + UNITS - 1) / UNITS;
    localparam int FOLD32 = (32 + UNITS - 1) / UNITS;

    localparam longint NEVER   = 64'sh3FFF_FFFF_FFFF_FFFF;
    localparam real    FOREVER = 1.0e15;

    // ========================================================================
    // Reset timing
    // ========================================================================

    localparam int CORE_RESET_MIN = 5;    // rst_n, pclk cycles
    localparam int APB_RESET_MIN  = 2;    // presetn, pclk cycles
    localparam int CLEAR_EDGE     = 3;    // edge after a reset falls on which its clear takes hold
    localparam int RELEASE_EDGES  = 4;    // edges after a reset rises until its clear ends
    localparam int FIRST_SLOT     = 5;    // pclk edge after both clears that samples the first normal setup

    // ========================================================================
    // Cases and registers
    // ========================================================================

    localparam int SYMBOLS       = 1024;
    localparam int WRITES        = 60;
    localparam int SETS          = 5;
    localparam int SET_DEFAULT   = 0;
    localparam int SET_ALTERNATE = 1;
    localparam int SET_HALF      = 2;
    localparam int SET_SATURATE  = 3;
    localparam int SET_EMPTY     = 4;
    localparam int SET_UNKNOWN   = -1;

    localparam logic [11:0] REG_ID          = 12'h000;
    localparam logic [11:0] REG_CTRL        = 12'h004;
    localparam logic [11:0] REG_STATUS      = 12'h008;
    localparam logic [11:0] REG_OVERRUNS    = 12'h00C;
    localparam logic [11:0] REG_NOISE_SCALE = 12'h010;
    localparam logic [11:0] REG_LLR_SCALE   = 12'h014;
    localparam logic [31:0] ID_VALUE        = 32'h444D_4150;

    string set_name [SETS] = '{"default", "alternate", "half", "saturate", "empty"};

    // ========================================================================
    // Design
    // ========================================================================

    logic        clk           = 1'b0;
    logic        rst_n         = 1'b1;
    logic        s_axis_tvalid = 1'b0;
    logic [47:0] s_axis_tdata  = '0;
    logic        m_axis_tvalid;
    logic [31:0] m_axis_tdata;
    logic        pclk          = 1'b0;
    logic        presetn       = 1'b1;
    logic        psel          = 1'b0;
    logic        penable       = 1'b0;
    logic        pwrite        = 1'b0;
    logic [11:0] paddr         = '0;
    logic [31:0] pwdata        = '0;
    logic [31:0] prdata;
    logic        pready;
    logic        pslverr;
    logic [7:0]  scan_out;

`ifdef DMAP_IHP
    dmap_ihp dut (
`else
    dmap_asap7 dut (
`endif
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
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    // ========================================================================
    // Clocks
    // ========================================================================

    function automatic real clock_period();
        real period = CLK_NS;
        void'($value$plusargs("period_ns=%f", period));
        return period;
    endfunction

    // +pclk_ns runs pclk at another period than the level's own
    function automatic real apb_period();
        real period = PCLK_NS;
        void'($value$plusargs("pclk_ns=%f", period));
        return period;
    endfunction

    real    pclk_ns       = PCLK_NS;
    longint pclk_start_ps = longint'(PCLK_NS * 370.0);
    longint pclk_half_ps  = longint'(PCLK_NS * 500.0);
    longint pclk_rise_ps  = longint'(PCLK_NS * 870.0);    // first rising edge

    longint clk_period_ps = 1000;
    longint clk_low_ps    = 500;

    // The two halves are whole picoseconds, so the period is exact to 1 ps.
    initial begin : clock_core
        clk_period_ps = longint'(clock_period() * 1000.0);
        clk_low_ps    = clk_period_ps - clk_period_ps / 2;
        forever begin
            #(real'(clk_low_ps) / 1000.0) clk = 1'b1;
            #(real'(clk_period_ps - clk_low_ps) / 1000.0) clk = 1'b0;
        end
    end

    // pclk starts off the clk grid to keep most edges apart
    initial begin : clock_apb
        pclk_ns       = apb_period();
        pclk_start_ps = longint'(pclk_ns * 370.0);
        pclk_half_ps  = longint'(pclk_ns * 500.0);
        pclk_rise_ps  = pclk_start_ps + pclk_half_ps;
        #(real'(pclk_start_ps) / 1000.0);
        forever #(real'(pclk_half_ps) / 1000.0) pclk = ~pclk;
    end

    // An asynchronous reset is never asserted on an edge of either clock,
    // where the outcome would depend on the order of events in one time step.
    // The time is copied to a real before the cast, because in a cast one of
    // the simulators reads $realtime as whole nanoseconds.
    task automatic clear_of_edges();
        for (int attempt = 0; attempt < 8; attempt++) begin
            real    now    = $realtime;
            longint now_ps = longint'(now * 1000.0);
            longint core   = now_ps % clk_period_ps;
            longint apb    = (now_ps - pclk_start_ps) % pclk_half_ps;
            if (core > 20 && core < clk_period_ps - 20 && (core - clk_low_ps > 20 || clk_low_ps - core > 20)
                && apb > 20 && apb < pclk_half_ps - 20)
                return;
            #0.031;
        end
    endtask

    // ========================================================================
    // Failures
    // ========================================================================

    int errors     = 0;
    bit keep_going = 1'b0;
    bit verbose    = 1'b0;

    // The simulator may stop at the first $error, so the verdict goes first
    function automatic void fail(string what);
        errors++;
        $display("MISMATCH at %0.3f ns: %s", $realtime, what);
        if (!keep_going) begin
            $display("BENCH FAIL");
            $error("%s", what);
            $finish;
        end
    endfunction

    function automatic void check_word(string what, logic [31:0] got, logic [31:0] expected);
        if (got !== expected)
            fail($sformatf("%s: expected %08h, got %08h", what, expected, got));
    endfunction

    // ========================================================================
    // Case data
    // ========================================================================

    logic [47:0] symbols  [SYMBOLS];
    logic [31:0] expected [SETS * SYMBOLS];
    logic [43:0] writes   [SETS * WRITES];
    int          index16  [$];
    int          index32  [$];

    task automatic load_cases();
        string folder = "tests/cases";
        void'($value$plusargs("cases=%s", folder));
        $readmemh({folder, "/symbols.hex"}, symbols);
        for (int set = 0; set < SETS; set++) begin
            $readmemh({folder, "/expect_", set_name[set], ".hex"}, expected,
                      set * SYMBOLS, set * SYMBOLS + SYMBOLS - 1);
            $readmemh({folder, "/tables_", set_name[set], ".hex"}, writes,
                      set * WRITES, set * WRITES + WRITES - 1);
        end
        for (int index = 0; index < SYMBOLS; index++) begin
            if ($isunknown(symbols[index])) fail($sformatf("symbol %0d did not load", index));
            if (symbols[index][47]) index32.push_back(index);
            else                    index16.push_back(index);
        end
        for (int set = 0; set < SETS; set++)
            if (writes[set * WRITES][43:32] !== REG_NOISE_SCALE)
                fail($sformatf("tables of set %s did not load", set_name[set]));
    endtask

    function automatic logic [47:0] symbol_word(int index, bit frame);
        logic [47:0] word = symbols[index];
        word[46] = frame;
        return word;
    endfunction

    // The frame-start bit only passes through, so any symbol can carry it
    function automatic logic [31:0] expected_word(int set, int index, bit frame);
        logic [31:0] word = expected[set * SYMBOLS + index];
        word[30] = frame;
        return word;
    endfunction

    function automatic int fold(bit modulation);
        return modulation ? FOLD32 : FOLD16;
    endfunction

    function automatic int latency(bit modulation);
        return modulation ? LATENCY32 : LATENCY16;
    endfunction

    function automatic string modulation_name(bit modulation);
        return modulation ? "32APSK" : "16APSK";
    endfunction

    // ========================================================================
    // Edges and reset state
    // ========================================================================

    longint cycle             = 0;        // clk rising edges so far
    real    clk_rise_time     = 0.0;
    longint pclk_rises        = 0;
    real    pclk_rise_time    = 0.0;
    longint pclk_rise_cycle   = 0;
    int     preset_edges      = 0;        // pclk rising edges since presetn rose
    int     preset_fall_edges = -1;       // pclk rising edges since presetn last fell
    int     core_edges        = 0;        // pclk rising edges since the core left reset
    real    core_release_time = FOREVER;
    longint core_release_edge = NEVER;    // clk edge on which the core leaves reset
    longint core_ready_cycle  = NEVER;    // first edge whose symbol can be accepted
    longint core_clear_edge   = NEVER;    // clk edge on which the core's clear takes hold
    int     core_resets       = 0;
    bit     monitor_on        = 1'b0;

    always @(posedge clk) begin
        cycle         = cycle + 1;
        clk_rise_time = $realtime;
        if (cycle == core_release_edge) core_release_time = $realtime;
        if (cycle == core_clear_edge) flush_outstanding();
    end

    always @(posedge pclk) begin
        pclk_rises      = pclk_rises + 1;
        pclk_rise_time  = $realtime;
        pclk_rise_cycle = cycle;
        if (presetn && preset_edges < 1000) preset_edges++;
        if (preset_fall_edges >= 0 && preset_fall_edges < 1000) preset_fall_edges++;
        if (rst_n && $realtime > core_release_time && core_edges < 1000) core_edges++;
    end

    // ========================================================================
    // Register model
    // ========================================================================

    logic [31:0] shadow_model [1024];
    logic [31:0] reset_model  [1024];
    logic [11:0] table_address [WRITES];
    int          shadow_set = SET_DEFAULT;

    function automatic logic [31:0] table_mask(logic [11:0] address);
        if (address[1:0] != 2'b00)                     return '0;
        if (address == REG_NOISE_SCALE)                return 32'hFFF;
        if (address == REG_LLR_SCALE)                  return 32'hFF;
        if (address >= 12'h040 && address <= 12'h04C) return 32'hFFF;
        if (address >= 12'h050 && address <= 12'h058) return 32'hFFF;
        if (address >= 12'h060 && address <= 12'h068) return 32'hFFF;
        if (address >= 12'h100 && address <= 12'h13C) return 32'hF;
        if (address >= 12'h180 && address <= 12'h1FC) return 32'h1F;
        return '0;
    endfunction

    function automatic bit mapped(logic [11:0] address);
        return address[1:0] == 2'b00 && (address <= REG_OVERRUNS || table_mask(address) != 0);
    endfunction

    function automatic int set_of_shadow();
        for (int set = 0; set < SETS; set++) begin
            bit same = 1'b1;
            for (int k = 0; k < WRITES; k++)
                if (shadow_model[table_address[k] >> 2] !== writes[set * WRITES + k][31:0]) same = 1'b0;
            if (same) return set;
        end
        return SET_UNKNOWN;
    endfunction

    function automatic void set_shadow(logic [11:0] address, logic [31:0] value);
        shadow_model[address >> 2] = value & table_mask(address);
        shadow_set = set_of_shadow();
    endfunction

    task automatic init_register_model();
        for (int word = 0; word < 1024; word++) reset_model[word] = '0;
        for (int k = 0; k < WRITES; k++) begin
            table_address[k] = writes[SET_DEFAULT * WRITES + k][43:32];
            reset_model[table_address[k] >> 2] = writes[SET_DEFAULT * WRITES + k][31:0];
        end
        shadow_model = reset_model;
        shadow_set   = SET_DEFAULT;
    endtask

    // ========================================================================
    // Commit model
    // ========================================================================

    typedef enum int {C_IDLE, C_WINDOW, C_ARMED, C_FLAGGED} commit_phase_t;

    commit_phase_t commit_phase       = C_IDLE;
    int            active_set         = SET_DEFAULT;
    int            commit_old         = SET_DEFAULT;
    int            commit_new         = SET_DEFAULT;
    bit            commit_answered    = 1'b0;
    bit            window_frame       = 1'b0;     // a frame start went in while the COMMIT was in flight
    bit            window_switched    = 1'b0;
    longint        window_setup_cycle = 0;
    bit            flag_seen          = 1'b0;
    real           flag_time          = FOREVER;  // clk edge that loaded the flagged word
    int            commits            = 0;

    function automatic bit pending_now();
        return commit_phase == C_ARMED || commit_phase == C_FLAGGED
            || (commit_phase == C_WINDOW && commit_answered);
    endfunction

    function automatic void flag_out();
        flag_seen = 1'b1;
        flag_time = clk_rise_time;
        if (commit_phase != C_IDLE) begin
            active_set   = commit_new;
            commit_phase = C_IDLE;
        end
    endfunction

    // ========================================================================
    // Scoreboard
    // ========================================================================

    typedef struct {
        int     index;
        bit     frame;
        bit     modulation;
        longint load;          // edge that loaded the port register
        int     set;
        bit     window;        // may be the symbol that takes a COMMIT in flight
        bit     must;          // first frame start after the COMMIT was answered
        int     old_set;
        int     new_set;
        bit     flagged;
        int     burst;
    } entry_t;

    entry_t      outstanding [$];
    logic [31:0] held_word       = '0;
    int          words           = 0;
    int          worst_latency [2] = '{0, 0};
    real         worst_spacing [2] = '{0.0, 0.0};
    bit          figures         = 1'b0;
    int          burst_current   = 0;
    int          burst_count     = 0;
    bit          burst_modulation;
    longint      burst_first;
    longint      burst_last;

    function automatic void close_burst();
        real spacing;
        if (burst_current != 0 && burst_count > 1) begin
            spacing = real'(burst_last - burst_first) / real'(burst_count - 1);
            if (spacing > worst_spacing[burst_modulation]) worst_spacing[burst_modulation] = spacing;
        end
        burst_current = 0;
        burst_count   = 0;
    endfunction

    function automatic void push_symbol(int index, bit frame, longint load, int burst);
        entry_t entry;
        entry.index      = index;
        entry.frame      = frame;
        entry.modulation = symbols[index][47];
        entry.load       = load;
        entry.set        = active_set;
        entry.window     = 1'b0;
        entry.must       = 1'b0;
        entry.old_set    = commit_old;
        entry.new_set    = commit_new;
        entry.flagged    = 1'b0;
        entry.burst      = burst;
        case (commit_phase)
            C_ARMED:
                if (frame) begin
                    entry.set     = commit_new;
                    entry.flagged = 1'b1;
                    active_set    = commit_new;
                    commit_phase  = C_FLAGGED;
                end
            C_WINDOW: begin
                entry.window = 1'b1;
                if (frame && commit_answered) begin
                    entry.must   = 1'b1;
                    active_set   = commit_new;
                    commit_phase = C_FLAGGED;
                end else if (frame) begin
                    window_frame = 1'b1;
                end
            end
            default: ;
        endcase
        outstanding.push_back(entry);
    endfunction

    // Words due before the clear took hold must have left by then
    function automatic void flush_outstanding();
        foreach (outstanding[k])
            if (outstanding[k].load + latency(outstanding[k].modulation) < cycle)
                fail($sformatf("word of symbol %0d loaded on edge %0d missing when the clear took hold on edge %0d",
                               outstanding[k].index, outstanding[k].load, cycle));
        outstanding.delete();
        held_word = '0;
        close_burst();
        monitor_on = 1'b1;
    endfunction

    function automatic void take_word(logic [31:0] word);
        entry_t      entry;
        int          delay;
        logic [31:0] old_word;
        logic [31:0] new_word;
        string       name;
        words++;
        if (outstanding.size() == 0) begin
            fail($sformatf("word %08h loaded on edge %0d with no symbol outstanding", word, cycle));
            held_word = word;
            return;
        end
        entry = outstanding.pop_front();
        name  = $sformatf("word of symbol %0d (%s, loaded on edge %0d)", entry.index,
                          modulation_name(entry.modulation), entry.load);
        held_word = word;

        // latency
        delay = int'(cycle - entry.load);
        if (delay != latency(entry.modulation))
            fail($sformatf("latency of %s: expected %0d, got %0d", name, latency(entry.modulation), delay));
        if (delay > worst_latency[entry.modulation]) worst_latency[entry.modulation] = delay;

        // data
        if (entry.window && (entry.old_set == SET_UNKNOWN || entry.new_set == SET_UNKNOWN)) begin
            if (entry.must && !window_switched) begin
                window_switched = 1'b1;
                flag_out();
            end
        end else if (entry.window) begin
            old_word = expected_word(entry.old_set, entry.index, entry.frame);
            new_word = expected_word(entry.new_set, entry.index, entry.frame);
            if (window_switched) begin
                check_word({name, " after the commit"}, word, new_word);
            end else if (entry.frame && word === new_word && (word !== old_word || entry.must)) begin
                if (entry.load <= window_setup_cycle)
                    fail($sformatf("%s took the commit before the COMMIT write was sampled", name));
                window_switched = 1'b1;
                flag_out();
            end else if (entry.must) begin
                fail($sformatf("%s is the first frame start after the COMMIT answer: expected %08h (%s), got %08h",
                               name, new_word, set_name[entry.new_set], word));
            end else begin
                check_word({name, " before the commit"}, word, old_word);
            end
        end else begin
            if (entry.set != SET_UNKNOWN)
                check_word($sformatf("%s under set %s", name, set_name[entry.set]), word,
                           expected_word(entry.set, entry.index, entry.frame));
            if (entry.flagged) flag_out();
        end

        // spacing within a burst of one modulation
        if (entry.burst != burst_current) begin
            close_burst();
            if (entry.burst != 0) begin
                burst_current    = entry.burst;
                burst_modulation = entry.modulation;
                burst_first      = cycle;
                burst_last       = cycle;
                burst_count      = 1;
            end
        end else if (entry.burst != 0) begin
            burst_last = cycle;
            burst_count++;
        end
    endfunction

    // Words are judged between edges, so the load edge is the last one seen
    always @(negedge clk) begin
        if (monitor_on) begin
            if ($isunknown(m_axis_tvalid))
                fail($sformatf("m_axis_tvalid is %b", m_axis_tvalid));
            else if (m_axis_tvalid)
                take_word(m_axis_tdata);
            else if (m_axis_tdata !== held_word)
                fail($sformatf("m_axis_tdata moved while m_axis_tvalid was low: held %08h, got %08h",
                               held_word, m_axis_tdata));
        end
    end

    // ========================================================================
    // Symbol driver
    // ========================================================================

    longint next_ok     = 0;       // earliest edge that accepts a symbol
    longint drive_load  = -1;
    int     drops       = 0;
    bit     overrun     = 1'b0;
    longint last_drop   = -1000;
    longint drop_edges [$];
    int     sent        = 0;
    bit     accepted    = 1'b0;

    always @(negedge clk) begin
        if (drive_load != cycle + 1) begin
            s_axis_tvalid = 1'b0;
            s_axis_tdata  = {$urandom, $urandom};
        end
    end

    function automatic void put(int index, bit frame, int burst);
        logic [47:0] word = symbol_word(index, frame);
        longint      load = cycle + 1;
        drive_load    = load;
        s_axis_tvalid = 1'b1;
        s_axis_tdata  = word;
        accepted      = 1'b0;
        sent++;
        if (!rst_n || load < core_ready_cycle) return;
        if (load < next_ok) begin
            if (drops < 65535) drops++;
            overrun   = 1'b1;
            last_drop = load;
            drop_edges.push_back(load);
            return;
        end
        next_ok  = load + fold(word[47]);
        accepted = 1'b1;
        push_symbol(index, frame, load, burst);
    endfunction

    task automatic send_at(longint load, int index, bit frame, int burst = 0);
        do @(negedge clk); while (cycle + 1 < load);
        if (cycle + 1 != load) fail($sformatf("bench drove symbol %0d late, on edge %0d for %0d", index, cycle + 1, load));
        put(index, frame, burst);
    endtask

    task automatic send(int index, bit frame, int extra = 0, int burst = 0);
        longint target = next_ok + extra;
        do @(negedge clk); while (cycle + 1 < target);
        put(index, frame, burst);
    endtask

    task automatic idle(int cycles);
        repeat (cycles) @(negedge clk);
    endtask

    // A symbol whose word differs between the two sets exposes a wrong swap
    function automatic int pick_index(int modulation, bit frame);
        int index = 0;
        for (int attempt = 0; attempt < 40; attempt++) begin
            if (modulation == 0)      index = index16[$urandom_range(index16.size() - 1, 0)];
            else if (modulation == 1) index = index32[$urandom_range(index32.size() - 1, 0)];
            else                      index = $urandom_range(SYMBOLS - 1, 0);
            if (commit_phase == C_IDLE || commit_old == SET_UNKNOWN || commit_new == SET_UNKNOWN
                || commit_old == commit_new
                || expected_word(commit_old, index, frame) !== expected_word(commit_new, index, frame))
                return index;
        end
        return index;
    endfunction

    // ========================================================================
    // Background traffic
    // ========================================================================

    typedef enum int {FRAMES_NONE, FRAMES_FILE, FRAMES_RANDOM, FRAMES_ALL, FRAMES_NEXT} frames_t;

    bit      traffic_on         = 1'b0;
    bit      traffic_running    = 1'b0;
    frames_t traffic_frames     = FRAMES_NONE;
    int      traffic_slack      = 0;      // idle cycles added, up to
    int      traffic_early      = 0;      // percent of symbols sent too early

    // The frame bit and the symbol are chosen on the edge that drives them,
    // so a change of traffic_frames holds from the next symbol on. A frame
    // start chosen before a COMMIT and sent after its write would otherwise
    // take the commit unseen while the table sets are unknown.
    task automatic traffic();
        traffic_running = 1'b1;
        while (traffic_on) begin
            bit frame;
            int index;
            int extra;
            extra = $urandom_range(traffic_slack, 0);
            if (traffic_early > 0 && $urandom_range(99, 0) < traffic_early) extra = -1;
            do @(negedge clk); while (cycle + 1 < next_ok + extra);
            case (traffic_frames)
                FRAMES_RANDOM: frame = $urandom_range(9, 0) == 0;
                FRAMES_ALL:    frame = 1'b1;
                FRAMES_NEXT:   frame = 1'b1;
                default:       frame = 1'b0;
            endcase
            index = pick_index(-1, frame);
            if (traffic_frames == FRAMES_FILE) frame = symbols[index][46];
            put(index, frame, 0);
            if (traffic_frames == FRAMES_NEXT && frame && accepted) traffic_frames = FRAMES_NONE;
        end
        traffic_running = 1'b0;
    endtask

    task automatic start_traffic(frames_t frames, int slack, int early);
        traffic_frames = frames;
        traffic_slack  = slack;
        traffic_early  = early;
        if (!traffic_running) begin
            traffic_on = 1'b1;
            fork traffic(); join_none
            wait (traffic_running);
        end
    endtask

    task automatic stop_traffic();
        traffic_on = 1'b0;
        wait (!traffic_running);
    endtask

    task automatic drain();
        int waited = 0;
        while (outstanding.size() != 0 && waited < LATENCY32 + 8) begin
            @(negedge clk);
            waited++;
        end
        if (outstanding.size() != 0)
            fail($sformatf("%0d words missing, first of symbol %0d loaded on edge %0d",
                           outstanding.size(), outstanding[0].index, outstanding[0].load));
        idle(4);
    endtask

    // ========================================================================
    // APB master
    // ========================================================================

    typedef struct {
        bit          answered;
        bit          error;
        logic [31:0] data;
        real         setup_time;     // pclk edge that sampled the setup phase
        real         ready_time;     // pclk edge after which PREADY was seen
        longint      setup_cycle;
        int          wait_cycles;
        bit          apb_slot;       // setup at or after the first answered slot after presetn
        bit          core_slot;      // and after the core's clear
        int          slot;           // pclk edges since the later reset release, at the setup
        int          core_resets;
    } apb_t;

    apb_t last_apb;
    bit apb_active  = 1'b0;
    bit apb_abort   = 1'b0;
    bit apb_commit  = 1'b0;
    int transfers   = 0;
    int wait_min    = 1000;
    int wait_max    = 0;

    always @(negedge pclk) begin
        if (!apb_active) begin
            psel    = 1'b0;
            penable = 1'b0;
            pwrite  = 1'($urandom);
            paddr   = 12'($urandom);
            pwdata  = $urandom;
        end
    end

    // PREADY stays low from the edge on which a presetn clear takes hold until the clear ends
    always @(negedge pclk) begin
        if (preset_fall_edges >= CLEAR_EDGE && preset_edges <= RELEASE_EDGES && pready !== 1'b0)
            fail($sformatf("PREADY is %b %0d pclk edges after presetn fell", pready, preset_fall_edges));
    end

    // Drives the setup phase at the next pclk falling edge, or at once when
    // now is set and the caller stands on a falling edge
    task automatic apb(bit write, logic [11:0] address, logic [31:0] data, output apb_t result,
                       input bit now = 1'b0);
        int     resets = core_resets;
        longint setup_edge;
        result.answered    = 1'b0;
        result.error       = 1'b0;
        result.data        = '0;
        result.setup_time  = FOREVER;
        result.ready_time  = FOREVER;
        result.setup_cycle = NEVER;
        result.wait_cycles = 0;
        result.apb_slot    = 1'b0;
        result.core_slot   = 1'b0;
        result.slot        = 0;
        apb_active = 1'b1;
        apb_abort  = 1'b0;
        if (!now) @(negedge pclk);
        if (presetn && !apb_abort) begin
            psel    = 1'b1;
            penable = 1'b0;
            pwrite  = write;
            paddr   = address;
            pwdata  = write ? data : $urandom;
            @(negedge pclk);
            setup_edge         = pclk_rises;
            result.setup_time  = pclk_rise_time;
            result.setup_cycle = pclk_rise_cycle;
            result.apb_slot    = preset_edges >= FIRST_SLOT;
            result.core_slot   = core_edges >= FIRST_SLOT;
            result.slot        = preset_edges < core_edges ? preset_edges : core_edges;
            if (apb_commit) window_setup_cycle = pclk_rise_cycle;
            if (!apb_abort) penable = 1'b1;
            while (!apb_abort) begin
                @(negedge pclk);
                if (apb_abort) break;
                if (pready === 1'b1) begin
                    result.answered    = 1'b1;
                    result.error       = pslverr;
                    result.data        = prdata;
                    result.ready_time  = pclk_rise_time;
                    result.wait_cycles = int'(pclk_rises - setup_edge);
                    if ($isunknown(pslverr) || (!write && !pslverr && $isunknown(prdata)))
                        fail($sformatf("unknown response at %03h: PSLVERR %b PRDATA %08h", address, pslverr, prdata));
                    @(posedge pclk);
                    break;
                end
                if (pclk_rises - setup_edge > 16 && cycle - result.setup_cycle > 16) begin
                    fail($sformatf("no PREADY within 16 cycles of both clocks of the %s at %03h",
                                   write ? "write" : "read", address));
                    psel    = 1'b0;
                    penable = 1'b0;
                    break;
                end
            end
        end
        result.core_resets = core_resets - resets;
        last_apb = result;
        transfers++;
        apb_active = 1'b0;
    endtask

    // Only transfers that met no reset tell the handshake time. With pclk
    // faster than clk a handshake can wait for the acknowledge of the previous
    // transfer to fall, so it takes up to two round trips of 3 edges of each clock.
    function automatic void note_wait(apb_t result, bit write, logic [11:0] address);
        real limit_ns = 6.0 * clock_period() + 6.0 * pclk_ns;
        if (!result.answered || result.core_resets != 0 || !result.apb_slot || !result.core_slot) return;
        if (pclk_ns != PCLK_NS && (result.wait_cycles < 3 || result.ready_time - result.setup_time > limit_ns))
            fail($sformatf("PREADY of the %s at %03h rose %0d pclk edges (%0.3f ns) after the setup phase, outside 3 edges to %0.3f ns",
                           write ? "write" : "read", address, result.wait_cycles,
                           result.ready_time - result.setup_time, limit_ns));
        if (pclk_ns == PCLK_NS && (result.wait_cycles < 3 || result.wait_cycles > 8))
            fail($sformatf("PREADY of the %s at %03h rose %0d pclk edges after the setup phase, outside 3 to 8",
                           write ? "write" : "read", address, result.wait_cycles));
        if (result.wait_cycles < wait_min) wait_min = result.wait_cycles;
        if (result.wait_cycles > wait_max) wait_max = result.wait_cycles;
    endfunction

    // ========================================================================
    // Register access against the model
    // ========================================================================

    function automatic bit drops_quiet();
        return cycle - last_drop > 16 && last_drop < cycle;
    endfunction

    task automatic expect_answer(apb_t result, bit write, logic [11:0] address, bit error);
        string what = $sformatf("%s at %03h", write ? "write" : "read", address);
        if (!result.answered)
            fail($sformatf("%s was not answered", what));
        else if (result.error !== error)
            fail($sformatf("%s: expected PSLVERR %0d, got %0d", what, error, result.error));
    endtask

    task automatic reg_read(logic [11:0] address, output logic [31:0] data, input bit now = 1'b0);
        apb_t        result;
        bit          pending_before = pending_now();
        bit          pending_after;
        logic [31:0] expected_data;
        logic [31:0] care = '1;
        apb(1'b0, address, '0, result, now);
        note_wait(result, 1'b0, address);
        data          = result.data;
        pending_after = pending_now();
        expect_answer(result, 1'b0, address, !mapped(address));
        if (!result.answered || result.error) return;
        case (address)
            REG_ID:       expected_data = ID_VALUE;
            REG_CTRL:     expected_data = '0;
            REG_STATUS: begin
                expected_data = {30'd0, overrun, pending_after};
                if (pending_before != pending_after) care[0] = 1'b0;
                if (!drops_quiet()) care[1] = 1'b0;
            end
            REG_OVERRUNS: begin
                expected_data = 32'(drops);
                if (!drops_quiet()) care = '0;
            end
            default:      expected_data = shadow_model[address >> 2];
        endcase
        if ((data & care) !== (expected_data & care))
            fail($sformatf("read at %03h: expected %08h, got %08h (compared bits %08h)",
                           address, expected_data, data, care));
    endtask

    task automatic reg_write(logic [11:0] address, logic [31:0] data);
        apb_t result;
        bit   pending_before = pending_now();
        bit   pending_after;
        bit   refused;
        bit   either = 1'b0;
        apb(1'b1, address, data, result);
        note_wait(result, 1'b1, address);
        pending_after = pending_now();
        if (!mapped(address) || address == REG_ID || address == REG_OVERRUNS) begin
            refused = 1'b1;
        end else if (address == REG_CTRL) begin
            refused = data[0] && pending_before;
            either  = data[0] && pending_before != pending_after;
        end else if (address == REG_STATUS) begin
            refused = 1'b0;
        end else begin
            refused = pending_before;
            either  = pending_before != pending_after;
        end
        if (either) begin
            if (!result.answered) fail($sformatf("write at %03h was not answered", address));
            refused = result.error;
        end else begin
            expect_answer(result, 1'b1, address, refused);
        end
        if (!result.answered || result.error) return;
        if (address == REG_STATUS && data[1]) begin
            drops   = 0;
            overrun = 1'b0;
        end
        if (table_mask(address) != 0) set_shadow(address, data);
    endtask

    task automatic read_expect(logic [11:0] address, bit now = 1'b0);
        logic [31:0] data;
        reg_read(address, data, now);
    endtask

    // Writes only the registers that differ from the model
    task automatic load_set(int set, bit all = 1'b0);
        for (int k = 0; k < WRITES; k++) begin
            logic [43:0] write = writes[set * WRITES + k];
            if (all || shadow_model[write[43:32] >> 2] !== write[31:0]) reg_write(write[43:32], write[31:0]);
        end
        if (shadow_set != set) fail($sformatf("shadow tables are not set %s after loading it", set_name[set]));
    endtask

    task automatic read_all_tables();
        for (int k = 0; k < WRITES; k++) read_expect(table_address[k]);
    endtask

    // Arms a commit; a frame start in flight meanwhile may or may not take it
    task automatic commit(output apb_t result, input bit now = 1'b0);
        if (pending_now()) fail("bench issued a COMMIT while one is pending");
        commit_old         = active_set;
        commit_new         = shadow_set;
        commit_answered    = 1'b0;
        window_frame       = 1'b0;
        window_switched    = 1'b0;
        window_setup_cycle = cycle;
        flag_seen          = 1'b0;
        flag_time          = FOREVER;
        commit_phase       = C_WINDOW;
        commits++;
        apb_commit = 1'b1;
        apb(1'b1, REG_CTRL, 32'h1, result, now);
        apb_commit = 1'b0;
        note_wait(result, 1'b1, REG_CTRL);
        expect_answer(result, 1'b1, REG_CTRL, 1'b0);
        if (commit_phase == C_WINDOW) begin
            if (result.answered && !result.error) begin
                commit_answered = 1'b1;
                if (!window_frame) commit_phase = C_ARMED;
            end else begin
                commit_phase = C_IDLE;
            end
        end
    endtask

    task automatic commit_and_wait();
        apb_t result;
        commit(result);
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    task automatic core_reset_assert();
        rst_n             = 1'b0;
        core_resets++;
        core_clear_edge   = cycle + CLEAR_EDGE;
        next_ok           = 0;
        core_ready_cycle  = NEVER;
        core_release_edge = NEVER;
        core_release_time = FOREVER;
        core_edges        = 0;
        drops             = 0;
        overrun           = 1'b0;
        last_drop         = cycle - 1000;
        drop_edges.delete();
        commit_phase      = C_IDLE;
        active_set        = SET_DEFAULT;
        shadow_model      = reset_model;
        shadow_set        = SET_DEFAULT;
    endtask

    // Between clk edges: the clear ends on the fourth, the fifth takes a symbol
    function automatic void core_reset_release();
        rst_n             = 1'b1;
        core_release_edge = cycle + RELEASE_EDGES;
        core_ready_cycle  = cycle + RELEASE_EDGES + 1;
    endfunction

    // Holds rst_n from now for at least the given number of pclk periods and
    // rising edges, and releases it clear of the edges
    task automatic core_reset_pulse(int length);
        real    deadline = $realtime + real'(length) * pclk_ns;
        longint first    = pclk_rises;
        core_reset_assert();
        #(deadline - $realtime);
        while (pclk_rises - first < length) @(posedge pclk);
        clear_of_edges();
        core_reset_release();
    endtask

    task automatic core_reset(int length = CORE_RESET_MIN);
        clear_of_edges();
        core_reset_pulse(length);
    endtask

    // The master is reset too, so its address and data move at once
    task automatic apb_reset_assert();
        presetn           = 1'b0;
        preset_edges      = 0;
        preset_fall_edges = 0;
        psel              = 1'b0;
        penable           = 1'b0;
        pwrite            = 1'($urandom);
        paddr             = 12'($urandom);
        pwdata            = $urandom;
        if (apb_active) apb_abort = 1'b1;
    endtask

    // +presetn_clk=N also holds presetn for N clk cycles. A transfer cut by
    // presetn needs that when pclk is faster than clk.
    int presetn_clk_cycles = 0;

    // Holds presetn from now and releases it at a pclk falling edge
    task automatic apb_reset_pulse(int length);
        real    deadline  = $realtime + real'(length) * pclk_ns;
        longint first     = pclk_rises;
        longint first_clk = cycle;
        apb_reset_assert();
        if ($realtime + presetn_clk_cycles * clock_period() > deadline)
            deadline = $realtime + presetn_clk_cycles * clock_period();
        do @(negedge pclk);
        while ($realtime < deadline || pclk_rises - first < length || cycle - first_clk < presetn_clk_cycles);
        presetn = 1'b1;
    endtask

    task automatic apb_reset(int length = APB_RESET_MIN);
        clear_of_edges();
        apb_reset_pulse(length);
    endtask

    // Returns at the pclk falling edge that drives a setup phase sampled on
    // the given rising edge after the later of the two clears
    task automatic wait_apb_slot(int edge_number);
        do @(negedge pclk);
        while (!(preset_edges >= edge_number - 1 && core_release_time < $realtime
                 && core_edges >= edge_number - 1));
    endtask

    task automatic check_slot(apb_t result, int edge_number);
        if (result.slot != edge_number)
            fail($sformatf("bench sampled the setup phase on pclk edge %0d after reset, meant %0d",
                           result.slot, edge_number));
    endtask

    // Time of the given pclk rising edge after a moment, counting from 1
    function automatic real pclk_rise_after(real moment, int edge_number);
        longint moment_ps = longint'(moment * 1000.0);
        longint period_ps = 2 * pclk_half_ps;
        longint passed    = moment_ps < pclk_rise_ps ? -1 : (moment_ps - pclk_rise_ps) / period_ps;
        return real'(pclk_rise_ps + (passed + edge_number) * period_ps) / 1000.0;
    endfunction

    // The slave sees the core in reset from the third pclk edge after rst_n
    // falls. The RTL has no setup time, so a fall just before an edge is
    // taken on that edge and the later edge that a setup time allows is
    // never granted. A transfer whose PREADY rose on that edge or later
    // ends with PSLVERR.
    function automatic void check_cut_answer(apb_t result, real asserted);
        real seen = pclk_rise_after(asserted, CLEAR_EDGE);
        if (result.answered && !result.error && result.ready_time > seen - 0.0005)
            fail($sformatf("transfer answered without PSLVERR on the pclk edge %0.3f ns after rst_n fell, at or after the edge %0.3f ns after it",
                           result.ready_time - asserted, seen - asserted));
    endfunction

    task automatic start_up();
        #(0.2);
        fork
            core_reset(CORE_RESET_MIN + 1);
            apb_reset(APB_RESET_MIN + 1);
        join
        wait_apb_slot(FIRST_SLOT);
    endtask

    // ========================================================================
    // Test: workload
    // ========================================================================

    task automatic test_workload();
        int burst = 0;
        int taken16 = 0;
        int taken32 = 0;
        bit modulation;
        start_up();

        // file order, mixed
        for (int index = 0; index < SYMBOLS; index++) send(index, symbols[index][46]);

        // homogeneous bursts at the full rate
        modulation = 1'($urandom);
        while (taken16 < index16.size() || taken32 < index32.size()) begin
            int length = $urandom_range(24, 4);
            if (modulation == 0 && taken16 >= index16.size()) modulation = 1;
            if (modulation == 1 && taken32 >= index32.size()) modulation = 0;
            burst++;
            for (int k = 0; k < length; k++) begin
                int index;
                if (modulation == 0 && taken16 < index16.size()) index = index16[taken16++];
                else if (modulation == 1 && taken32 < index32.size()) index = index32[taken32++];
                else break;
                send(index, symbols[index][46], 0, burst);
            end
            modulation = !modulation;
        end
        drain();
        close_burst();

        // no drop at the full rate
        read_expect(REG_STATUS);
        read_expect(REG_OVERRUNS);

        figures = 1'b1;
        if (worst_spacing[0] != real'(FOLD16) || worst_spacing[1] != real'(FOLD32))
            fail($sformatf("cycles per symbol %0.2f and %0.2f, expected %0d and %0d",
                           worst_spacing[0], worst_spacing[1], FOLD16, FOLD32));
    endtask

    // ========================================================================
    // Test: spacing and overrun
    // ========================================================================

    task automatic test_spacing();
        apb_t        result;
        apb_t        answer;
        int          count;
        int          later;
        start_up();

        // every gap after each modulation; a dropped symbol never restarts the count
        for (int first = 0; first < 2; first++)
            for (int second = 0; second < 2; second++)
                for (int gap = 1; gap <= fold(1'(first)) + 1; gap++) begin
                    longint load;
                    send(pick_index(first, 0), 1'b0, 2);
                    load = next_ok - fold(1'(first));
                    send_at(load + gap, pick_index(second, 0), 1'b0);
                    if (gap < fold(1'(first)))
                        send_at(load + fold(1'(first)), pick_index($urandom_range(1, 0), 0), 1'b0);
                end

        // valid in every cycle
        for (int k = 0; k < 96; k++) begin
            @(negedge clk);
            put(pick_index(-1, 0), 1'($urandom), 0);
        end
        drain();
        idle(20);
        read_expect(REG_STATUS);
        read_expect(REG_OVERRUNS);
        if (drops == 0) fail("bench made no drop");

        // writing 0 keeps the flag, writing 1 clears flag and count
        reg_write(REG_STATUS, 32'h0);
        read_expect(REG_STATUS);
        reg_write(REG_STATUS, 32'hFFFF_FFFD);
        read_expect(REG_STATUS);
        read_expect(REG_OVERRUNS);
        reg_write(REG_STATUS, 32'h2);
        read_expect(REG_STATUS);
        read_expect(REG_OVERRUNS);

        // a clear that meets drops keeps the drops on and after its edge
        drop_edges.delete();
        fork
            apb(1'b1, REG_STATUS, 32'h2, result);
            begin
                while (!apb_active) @(negedge clk);
                while (apb_active) begin
                    @(negedge clk);
                    put(pick_index(1, 0), 1'b0, 0);
                end
                repeat (8) begin
                    @(negedge clk);
                    put(pick_index(1, 0), 1'b0, 0);
                end
            end
        join
        expect_answer(result, 1'b1, REG_STATUS, 1'b0);
        drain();
        idle(20);
        apb(1'b0, REG_OVERRUNS, '0, answer);
        expect_answer(answer, 1'b0, REG_OVERRUNS, 1'b0);
        count = int'(answer.data);
        later = 0;
        foreach (drop_edges[k]) if (drop_edges[k] >= result.setup_cycle) later++;
        if (count < 1 || count > later)
            fail($sformatf("OVERRUN_COUNT after a clear among drops: expected 1 to %0d, got %0d", later, count));
        drops   = count;
        overrun = count != 0;
        read_expect(REG_STATUS);
        reg_write(REG_STATUS, 32'h2);

        // a dropped frame start leaves an armed commit to the next accepted one
        load_set(SET_ALTERNATE);
        commit(result);
        read_expect(REG_STATUS);
        for (int round = 0; round < 2; round++) begin
            longint load;
            send(pick_index(round, 0), 1'b0, 3);
            load = next_ok - fold(1'(round));
            send_at(load + 1, pick_index(-1, 1), 1'b1);
            send_at(load + fold(1'(round)), pick_index(-1, 0), 1'b0);
        end
        if (commit_phase != C_ARMED) fail("bench lost the armed commit");
        read_expect(REG_STATUS);
        send(pick_index(-1, 1), 1'b1);
        for (int k = 0; k < 40; k++) send(pick_index(-1, 0), 1'($urandom_range(3, 0) == 0));
        drain();
        read_expect(REG_STATUS);

        // frame starts in every cycle while armed: the first accepted one takes it
        load_set(SET_DEFAULT);
        commit(result);
        for (int k = 0; k < 24; k++) begin
            @(negedge clk);
            put(pick_index(-1, 1), 1'b1, 0);
        end
        drain();
        idle(20);
        read_expect(REG_STATUS);
        read_expect(REG_OVERRUNS);
        reg_write(REG_STATUS, 32'h2);

        // the count saturates
        while (drops < 65535) begin
            @(negedge clk);
            put(pick_index(1, 0), 1'b0, 0);
        end
        repeat (12) begin
            @(negedge clk);
            put(pick_index(1, 0), 1'b0, 0);
        end
        drain();
        idle(20);
        read_expect(REG_OVERRUNS);
        read_expect(REG_STATUS);
    endtask

    // ========================================================================
    // Test: table writes and COMMIT during traffic
    // ========================================================================

    // Retries a shadow write after the COMMIT answer until it is taken
    task automatic retry_write(logic [11:0] address, logic [31:0] value, output int refusals);
        apb_t result;
        refusals = 0;
        do begin
            apb(1'b1, address, value, result);
            if (!result.answered) begin
                fail($sformatf("retried write at %03h was not answered", address));
                break;
            end
            if (result.error) begin
                refusals++;
                if (flag_seen && result.setup_time >= flag_time)
                    fail($sformatf("write at %03h refused though sampled %0.3f ns after COMMIT_PENDING cleared",
                                   address, result.setup_time - flag_time));
            end else if (!flag_seen || result.ready_time <= flag_time) begin
                fail($sformatf("write at %03h taken while COMMIT_PENDING was still set", address));
            end
        end while (result.error && refusals < 100);
        if (!result.error) set_shadow(address, value);
    endtask

    task automatic test_commit();
        int order [8] = '{SET_ALTERNATE, SET_HALF, SET_SATURATE, SET_EMPTY,
                          SET_DEFAULT, SET_ALTERNATE, SET_EMPTY, SET_DEFAULT};
        int total_refusals = 0;
        start_up();
        start_traffic(FRAMES_NONE, 2, 0);

        for (int step = 0; step < 8; step++) begin
            apb_t        result;
            int          refusals;
            logic [11:0] address;
            logic [31:0] value;
            bit          race = step % 2 == 1;

            // shadow writes under traffic touch no active table
            load_set(order[step], step == 0);

            // flag taken at once among frame starts, or after a spell of traffic
            traffic_frames = race ? FRAMES_ALL : FRAMES_NONE;
            commit(result);
            address = table_address[$urandom_range(WRITES - 1, 0)];
            value   = ~shadow_model[address >> 2] & table_mask(address);
            if (race) begin
                traffic_frames = FRAMES_NEXT;
                retry_write(address, value, refusals);
            end else begin
                if (step == 2) begin
                    // a second COMMIT and shadow writes are refused while pending
                    reg_write(REG_CTRL, 32'h1);
                    reg_write(REG_LLR_SCALE, 32'h5A);
                    read_expect(REG_STATUS);
                    read_expect(REG_CTRL);
                    read_expect(table_address[$urandom_range(WRITES - 1, 0)]);
                end
                fork
                    retry_write(address, value, refusals);
                    begin
                        idle($urandom_range(160, 0));
                        traffic_frames = FRAMES_NEXT;
                    end
                join
            end
            total_refusals += refusals;
            read_expect(address);
            read_expect(REG_STATUS);
            reg_write(address, writes[order[step] * WRITES + k_of(address)][31:0]);
            if (shadow_set != order[step]) fail("bench left the shadow tables off the set");
        end
        stop_traffic();
        drain();
        read_expect(REG_STATUS);
        read_expect(REG_OVERRUNS);
        $display("commit: %0d commits, %0d refused retries", commits, total_refusals);
        if (total_refusals == 0) fail("no retried write met a pending commit");
    endtask

    function automatic int k_of(logic [11:0] address);
        for (int k = 0; k < WRITES; k++) if (table_address[k] == address) return k;
        return 0;
    endfunction

    // ========================================================================
    // Test: rst_n alone
    // ========================================================================

    // Sends symbols so that the first accepted one is loaded on the fifth edge
    task automatic first_symbols_after_core_reset();
        send_at(core_ready_cycle - 1, pick_index(1, 0), 1'b0);
        send_at(core_ready_cycle, pick_index($urandom_range(1, 0), 0), 1'b0);
        for (int k = 0; k < 6; k++) send(pick_index(-1, 0), 1'b0);
    endtask

    task automatic test_reset_core();
        start_up();
        for (int trial = 0; trial < 8; trial++) begin
            apb_t        result;
            logic [11:0] address = table_address[$urandom_range(WRITES - 1, 0)];
            logic [31:0] value;
            bit          read_id = trial % 4 == 3;
            int          hold;
            int          shortest;
            logic [31:0] data;
            real         asserted;

            // state to be cleared: drops, shadow writes, an armed commit
            start_traffic(FRAMES_NONE, 1, 15);
            reg_write(address, ~shadow_model[address >> 2]);
            if (trial % 2 == 1) commit_and_wait();
            value = ~shadow_model[address >> 2];
            idle($urandom_range(30, 0));

            // rst_n in mid-transfer and mid-traffic, held past the transfer
            shortest = int'($ceil(real'(CORE_RESET_MIN) * pclk_ns / clock_period())) + 1;
            hold     = $urandom_range(int'(12.0 * pclk_ns / clock_period()), shortest);
            fork
                apb(!read_id, read_id ? REG_ID : address, value, result);
                begin
                    @(negedge pclk);
                    idle($urandom_range(int'(6.0 * pclk_ns / clock_period()), 0));
                    clear_of_edges();
                    asserted = $realtime;
                    core_reset_assert();
                    idle(hold);
                    traffic_on = 1'b0;
                    wait (!apb_active && !traffic_running);
                    @(negedge clk);
                    core_reset_release();
                end
            join
            if (!result.answered) fail("transfer met by rst_n was not answered");
            check_cut_answer(result, asserted);
            if (read_id && result.answered && !result.error)
                check_word("ID read met by rst_n", result.data, ID_VALUE);

            // a symbol on the fourth edge is lost, the one on the fifth is taken;
            // a transfer sampled on the fourth pclk edge after the clear is
            // refused, the one on the fifth is answered
            fork
                first_symbols_after_core_reset();
                if (trial % 3 == 0) begin
                    wait_apb_slot(FIRST_SLOT - 1);
                    apb(1'b0, address, '0, result, 1'b1);
                    check_slot(result, FIRST_SLOT - 1);
                    if (!result.answered || !result.error)
                        fail($sformatf("read of %03h sampled on pclk edge %0d after the core's clear: expected PSLVERR 1, got answered %0d PSLVERR %0d",
                                       address, FIRST_SLOT - 1, result.answered, result.error));
                end else begin
                    wait_apb_slot(FIRST_SLOT);
                    reg_read(address, data, 1'b1);
                    check_slot(last_apb, FIRST_SLOT);
                end
            join
            read_expect(REG_STATUS);
            read_expect(REG_OVERRUNS);
            read_expect(REG_ID);
            if (trial == 0 || trial == 5) begin
                read_all_tables();
                read_expect(REG_CTRL);
            end

            // the shadow tables are the reset ones: a commit swaps in the defaults
            start_traffic(FRAMES_NONE, 1, 0);
            reg_write(address, reset_model[address >> 2]);
            commit_and_wait();
            traffic_frames = FRAMES_NEXT;
            idle(LATENCY32 + 40);
            read_expect(REG_STATUS);
        end
        stop_traffic();
        drain();
    endtask

    // ========================================================================
    // Test: presetn alone
    // ========================================================================

    // A transfer with presetn asserted in the given pclk cycle of it, at a
    // random point within that cycle
    task automatic apb_cut(bit write, logic [11:0] address, logic [31:0] data, int offset,
                           output apb_t result);
        fork
            apb(write, address, data, result);
            begin
                @(negedge pclk);
                repeat (offset) @(negedge pclk);
                #(pclk_ns * ($urandom_range(80, 20) / 100.0));
                apb_reset($urandom_range(APB_RESET_MIN + 2, APB_RESET_MIN));
            end
        join
    endtask

    // Reads back a register after a write to it was cut, which lands whole or
    // not at all, and takes what it finds as the new shadow value
    task automatic read_cut_write(logic [11:0] address, logic [31:0] old_value,
                                  logic [31:0] new_value, int offset);
        apb_t        result;
        logic [31:0] data;
        apb(1'b0, address, '0, result, 1'b1);
        check_slot(result, FIRST_SLOT);
        expect_answer(result, 1'b0, address, 1'b0);
        data = result.data;
        if (data !== old_value && data !== new_value)
            fail($sformatf("write at %03h cut by presetn in pclk cycle %0d left %08h, neither %08h nor %08h",
                           address, offset, data, old_value, new_value));
        set_shadow(address, data);
    endtask

    task automatic test_reset_apb();
        start_up();
        start_traffic(FRAMES_NONE, 1, 10);
        for (int trial = 0; trial < 12; trial++) begin
            apb_t        result;
            int          kind = trial % 3;      // write, read, COMMIT
            logic [11:0] address = table_address[$urandom_range(WRITES - 1, 0)];
            logic [31:0] old_value = shadow_model[address >> 2];
            logic [31:0] new_value = ~old_value & table_mask(address);
            int          offset = trial / 3;

            if (kind == 2) begin
                load_set(trial % 2 == 0 ? SET_ALTERNATE : SET_HALF);
                traffic_frames = FRAMES_NONE;
            end

            // presetn in each pclk cycle of a transfer
            apb_cut(kind != 1, kind == 0 ? address : (kind == 1 ? REG_ID : REG_CTRL),
                    kind == 0 ? new_value : 32'h1, offset, result);
            if (kind == 0 && result.answered && !result.error) set_shadow(address, new_value);

            // the first transfer sampled on the fifth edge is answered
            wait_apb_slot(FIRST_SLOT);
            if (kind == 0) begin
                read_cut_write(address, old_value, new_value, offset);
            end else if (kind == 1) begin
                read_expect(REG_ID, 1'b1);
                check_slot(last_apb, FIRST_SLOT);
            end else begin
                // the COMMIT landed whole or not at all
                apb(1'b0, REG_STATUS, '0, result, 1'b1);
                check_slot(result, FIRST_SLOT);
                expect_answer(result, 1'b0, REG_STATUS, 1'b0);
                if (result.data[0]) begin
                    commit_old      = active_set;
                    commit_new      = shadow_set;
                    commit_phase    = C_ARMED;
                    commit_answered = 1'b1;
                    flag_seen       = 1'b0;
                end
                if (!pending_now()) commit_and_wait();
                traffic_frames = FRAMES_NEXT;
                idle(LATENCY32 + 40);
                read_expect(REG_STATUS);
            end

            // the core kept its drops and tables
            traffic_early = 0;
            idle(20);
            read_expect(REG_STATUS);
            read_expect(REG_OVERRUNS);
            traffic_early = 10;
        end
        stop_traffic();
        drain();
        read_all_tables();
    endtask

    // ========================================================================
    // Test: minimum resets from random states
    // ========================================================================

    typedef enum int {RESET_CORE, RESET_APB, RESET_BOTH} reset_kind_t;

    // Random traffic with drops, shadow writes and commits
    task automatic random_state(logic [11:0] address);
        int writes_made = $urandom_range(3, 1);
        start_traffic($urandom_range(1, 0) ? FRAMES_RANDOM : FRAMES_NONE, $urandom_range(2, 0),
                      $urandom_range(30, 0));
        for (int k = 0; k < writes_made; k++) begin
            logic [11:0] target = table_address[$urandom_range(WRITES - 1, 0)];
            if (commit_phase == C_FLAGGED) wait (commit_phase != C_FLAGGED);
            reg_write(target, $urandom);
        end
        if (commit_phase == C_FLAGGED) wait (commit_phase != C_FLAGGED);
        if (commit_phase == C_IDLE && $urandom_range(2, 0) == 0) begin
            frames_t frames = traffic_frames;
            traffic_frames = FRAMES_NONE;
            commit_and_wait();
            traffic_frames = frames;
        end
        if (commit_phase == C_FLAGGED) wait (commit_phase != C_FLAGGED);
        if (!pending_now()) begin
            logic [31:0] value = $urandom & table_mask(address);
            if (value == reset_model[address >> 2]) value = ~value & table_mask(address);
            reg_write(address, value);
        end
        traffic_frames = FRAMES_NONE;
        traffic_early  = 0;
        idle($urandom_range(20, 0));
    endtask

    task automatic reset_trial(reset_kind_t kind, bit write, int offset);
        apb_t        result;
        logic [11:0] address = table_address[$urandom_range(WRITES - 1, 0)];
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] data;
        real         asserted;
        bit          exact;

        random_state(address);
        if (verbose) $display("%0.3f ns: %s reset, %s of %03h, offset %0d", $realtime,
                              kind == RESET_CORE ? "core" : kind == RESET_APB ? "APB" : "both",
                              write ? "write" : "read", address, offset);
        old_value = shadow_model[address >> 2];
        new_value = ~old_value & table_mask(address);
        if (new_value == reset_model[address >> 2]) new_value = new_value ^ 32'h1;

        fork
            apb(write, write ? address : REG_ID, new_value, result);
            begin
                @(negedge pclk);
                if (kind == RESET_CORE) begin
                    idle(offset);
                    #(clock_period() * ($urandom_range(80, 20) / 100.0));
                end else begin
                    repeat (offset) @(negedge pclk);
                    #(pclk_ns * ($urandom_range(80, 20) / 100.0));
                end
                clear_of_edges();
                asserted = $realtime;
                case (kind)
                    RESET_CORE: core_reset(CORE_RESET_MIN);
                    RESET_APB:  apb_reset(APB_RESET_MIN);
                    default: fork
                        core_reset(CORE_RESET_MIN);
                        apb_reset(APB_RESET_MIN);
                    join
                endcase
            end
        join

        // answers
        if (kind == RESET_CORE && !result.answered)
            fail($sformatf("transfer met by rst_n %0.3f ns after its setup was not answered",
                           asserted - result.setup_time));
        if (kind == RESET_CORE) check_cut_answer(result, asserted);
        if (!write && result.answered && !result.error)
            check_word("ID read met by a reset", result.data, ID_VALUE);
        if (write && kind == RESET_APB && result.answered && !result.error && old_value != new_value)
            set_shadow(address, new_value);

        // first slot after both resets, unless the cut transfer outlasted it
        exact = !(core_release_time < $realtime && preset_edges >= FIRST_SLOT - 1 && core_edges >= FIRST_SLOT - 1);
        wait_apb_slot(FIRST_SLOT);
        if (write) begin
            if (kind == RESET_APB) begin
                apb(1'b0, address, '0, result, 1'b1);
                if (exact) check_slot(result, FIRST_SLOT);
                expect_answer(result, 1'b0, address, 1'b0);
                data = result.data;
                if (data !== old_value && data !== new_value)
                    fail($sformatf("write at %03h cut by presetn left %08h, neither %08h nor %08h",
                                   address, data, old_value, new_value));
                set_shadow(address, data);
            end else begin
                read_expect(address, 1'b1);
                if (exact) check_slot(last_apb, FIRST_SLOT);
            end
        end else begin
            read_expect(REG_ID, 1'b1);
            if (exact) check_slot(last_apb, FIRST_SLOT);
            read_expect(address);
        end

        // a reset core answers with its reset tables, flags and counts
        start_traffic(FRAMES_NONE, 1, 0);
        idle(20);
        read_expect(REG_STATUS);
        read_expect(REG_OVERRUNS);
        if (kind != RESET_APB && $urandom_range(2, 0) == 0) begin
            commit_and_wait();
            traffic_frames = FRAMES_NEXT;
            wait (commit_phase == C_IDLE);
        end
    endtask

    task automatic test_reset_min();
        int seed = 1;
        int write_clk = 0;
        int write_pclk = 0;
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        start_up();

        // length of a plain transfer, in both clocks
        for (int k = 0; k < 4; k++) begin
            apb_t   result;
            longint first = cycle;
            longint first_p = pclk_rises;
            apb(k % 2, REG_NOISE_SCALE, reset_model[REG_NOISE_SCALE >> 2], result);
            if (int'(cycle - first) > write_clk) write_clk = int'(cycle - first);
            if (int'(pclk_rises - first_p) > write_pclk) write_pclk = int'(pclk_rises - first_p);
        end

        for (int kind = 0; kind < 3; kind++)
            for (int write = 0; write < 2; write++) begin
                int span = kind == RESET_CORE ? write_clk : write_pclk;
                for (int offset = 0; offset <= span; offset++)
                    reset_trial(reset_kind_t'(kind), 1'(write), offset);
            end
        stop_traffic();
        drain();
        $display("reset_min: seed %0d, transfers of %0d clk and %0d pclk cycles", seed, write_clk, write_pclk);
    endtask

    // ========================================================================
    // Tests: rst_n against a transfer in flight
    // ========================================================================

    int cut_trials  = 0;
    int cut_refused = 0;
    int cut_taken   = 0;
    int cut_dropped = 0;
    int cut_late    = 0;      // first slot after the resets passed during the read of ID

    // Longest of a few plain transfers, in pclk edges from the setup phase to PREADY
    task automatic longest_wait(bit write, output int longest);
        longest = 0;
        for (int k = 0; k < 12; k++) begin
            idle($urandom_range(12, 0));
            if (write) reg_write(REG_NOISE_SCALE, shadow_model[REG_NOISE_SCALE >> 2]);
            else       read_expect(REG_NOISE_SCALE);
            if (last_apb.wait_cycles > longest) longest = last_apb.wait_cycles;
        end
    endtask

    // On a rising edge the order of events in the time step would decide the
    // outcome, so a fall there is moved 2 ps away from the pclk edge it is
    // placed against, or later
    function automatic bit on_rising_edge(longint moment_ps);
        return (moment_ps - clk_low_ps) % clk_period_ps == 0
            || (moment_ps - pclk_rise_ps) % (2 * pclk_half_ps) == 0;
    endfunction

    // A percentage into the given clk cycle after the setup edge, or
    // picoseconds from the given pclk edge after it
    function automatic longint fall_moment(longint setup_ps, bit on_pclk, int step, int amount);
        longint moment;
        longint rise;
        if (on_pclk) begin
            moment = setup_ps + step * 2 * pclk_half_ps + amount;
        end else begin
            rise   = setup_ps + (clk_period_ps - (setup_ps - clk_low_ps) % clk_period_ps) % clk_period_ps;
            moment = rise + step * clk_period_ps + clk_period_ps * amount / 100;
        end
        while (on_rising_edge(moment)) moment += (on_pclk && amount < 0) ? -2 : 2;
        return moment;
    endfunction

    // Starts a transfer at the next pclk falling edge and meets it with rst_n,
    // alone or with presetn, each at its minimum length. With probe set, a
    // read of ID follows while rst_n is low. Returns at the falling edge that
    // drives the first setup phase answered after the resets.
    task automatic cut_transfer(bit write, logic [11:0] address, logic [31:0] value, bit both,
                                bit probe, bit on_pclk, int step, int amount,
                                output apb_t result, output real asserted, output bit exact);
        apb_t   during;
        bit     fallen = 1'b0;
        bit     probed = 1'b0;
        real    start;
        longint setup_ps;
        longint fall_ps;

        @(negedge pclk);
        start    = $realtime;
        setup_ps = longint'(pclk_rise_after(start, 1) * 1000.0);
        fall_ps  = fall_moment(setup_ps, on_pclk, step, amount);
        if (verbose) begin
            string resets = both ? "rst_n and presetn" : "rst_n";
            $display("%0.3f ns: %s of %03h, %s fall %0d ps after the setup edge%s", $realtime,
                     write ? "write" : "read", address, resets, fall_ps - setup_ps, probe ? ", ID read follows" : "");
        end
        fork
            begin
                apb(write, address, value, result, 1'b1);
                if (probe) begin
                    wait (fallen);
                    if (!rst_n) begin
                        apb(1'b0, REG_ID, '0, during);
                        probed = 1'b1;
                    end
                end
            end
            begin
                #(real'(fall_ps) / 1000.0 - start);
                asserted = $realtime;
                fallen   = 1'b1;
                if (both) begin
                    fork
                        core_reset_pulse(CORE_RESET_MIN);
                        apb_reset_pulse(APB_RESET_MIN);
                    join
                end else begin
                    core_reset_pulse(CORE_RESET_MIN);
                end
            end
        join
        if (longint'(asserted * 1000.0) != fall_ps)
            fail($sformatf("bench placed the reset at %0.3f ns, meant %0.3f ns", asserted, real'(fall_ps) / 1000.0));

        // answers
        cut_trials++;
        if (!result.answered) begin
            cut_dropped++;
            if (!both)
                fail($sformatf("%s of %03h met by rst_n %0.3f ns after its setup edge was not answered",
                               write ? "write" : "read", address, asserted - result.setup_time));
        end else if (result.error) begin
            cut_refused++;
        end else begin
            cut_taken++;
        end
        check_cut_answer(result, asserted);
        if (probed) begin
            expect_answer(during, 1'b0, REG_ID, 1'b1);
            check_cut_answer(during, asserted);
        end

        exact = !(core_release_time < $realtime && preset_edges >= FIRST_SLOT - 1 && core_edges >= FIRST_SLOT - 1);
        if (!exact && !probed)
            fail($sformatf("bench missed the first slot after the resets, with the transfer answered at %0.3f ns",
                           result.ready_time));
        if (!exact) cut_late++;
        wait_apb_slot(FIRST_SLOT);
    endtask

    // A table write or COMMIT on its way to the core, rst_n alone
    task automatic request_trial(bit commit_write, bit on_pclk, int step, int amount);
        apb_t        result;
        real         asserted;
        bit          exact;
        logic [11:0] address = commit_write ? REG_LLR_SCALE : table_address[$urandom_range(WRITES - 1, 0)];
        logic [31:0] changed = ~reset_model[address >> 2] & table_mask(address);

        // a COMMIT that survived would swap in a scale that every word shows
        if (commit_write) reg_write(address, changed);
        cut_transfer(1'b1, commit_write ? REG_CTRL : address, commit_write ? 32'h1 : changed, 1'b0, 1'b0,
                     on_pclk, step, amount, result, asserted, exact);

        // the clear returned the register, and no commit is pending
        read_expect(address, 1'b1);
        if (exact) check_slot(last_apb, FIRST_SLOT);
        read_expect(REG_STATUS);

        // a pending commit would refuse this write and pass it to a frame start
        if (commit_write) reg_write(address, changed);
        send(pick_index(-1, 1), 1'b1);
        send(pick_index(-1, 0), 1'b0);
        send(pick_index(-1, 1), 1'b1);
        drain();
        if (commit_write) reg_write(address, reset_model[address >> 2]);
    endtask

    task automatic test_reset_request();
        int seed = 1;
        int longest;
        int steps;
        int near [4] = '{-50, -1, 1, 50};
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        start_up();
        longest_wait(1'b1, longest);

        // each clk cycle from the setup edge until a pclk cycle after the
        // longest transfer ended, three phases in each, then either side of
        // each pclk edge
        steps = int'($ceil(real'(longest + 2) * pclk_ns / clock_period()));
        for (int commit_write = 0; commit_write < 2; commit_write++) begin
            for (int step = 0; step <= steps; step++)
                for (int band = 0; band < 3; band++)
                    request_trial(1'(commit_write), 1'b0, step, $urandom_range(band * 30 + 35, band * 30 + 5));
            for (int step = 0; step <= longest + 2; step++)
                foreach (near[k])
                    if (step > 0 || near[k] > 0) request_trial(1'(commit_write), 1'b1, step, near[k]);
        end
        $display("reset_request: seed %0d, PREADY within %0d pclk edges, %0d trials: %0d refused, %0d answered normally",
                 seed, longest, cut_trials, cut_refused, cut_taken);
    endtask

    // A waiting write or read, rst_n alone or with presetn. The read of ID
    // during rst_n can take the first slot after it, so only some trials
    // make it.
    task automatic wait_trial(bit write, bit both, bit probe, int step, int amount);
        apb_t        result;
        real         asserted;
        bit          exact;
        logic [11:0] address = table_address[$urandom_range(WRITES - 1, 0)];
        logic [31:0] changed = ~reset_model[address >> 2] & table_mask(address);

        // the read has a written value to return
        if (!write) reg_write(address, changed);
        cut_transfer(write, address, changed, both, probe && !both, 1'b1, step, amount, result, asserted, exact);
        if (!write && result.answered && !result.error
            && result.data !== changed && result.data !== reset_model[address >> 2])
            fail($sformatf("read of %03h met by rst_n returned %08h, neither %08h nor the reset value %08h",
                           address, result.data, changed, reset_model[address >> 2]));

        // the slave is idle, and answers the first slot after the resets
        if (write) begin
            read_expect(address, 1'b1);
            if (exact) check_slot(last_apb, FIRST_SLOT);
        end else begin
            read_expect(REG_ID, 1'b1);
            if (exact) check_slot(last_apb, FIRST_SLOT);
            read_expect(address);
        end
        read_expect(REG_STATUS);
    endtask

    task automatic test_reset_wait();
        int seed = 1;
        int longest [2];
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        start_up();
        longest_wait(1'b0, longest[0]);
        longest_wait(1'b1, longest[1]);

        // within 50 ps either side of each pclk edge from the setup edge until
        // a pclk cycle after the longest transfer ended
        for (int both = 0; both < 2; both++)
            for (int write = 0; write < 2; write++)
                for (int step = 0; step <= longest[write] + 2; step++) begin
                    int near [6] = '{-50, -25, -1, 1, 25, 50};
                    near[1] = -int'($urandom_range(49, 2));
                    near[4] = $urandom_range(49, 2);
                    foreach (near[k])
                        if (step > 0 || near[k] > 0) wait_trial(1'(write), 1'(both), 1'(k % 2), step, near[k]);
                end
        $display("reset_wait: seed %0d, PREADY within %0d (read) and %0d (write) pclk edges, %0d trials: %0d refused, %0d answered normally, %0d abandoned, %0d first slots passed",
                 seed, longest[0], longest[1], cut_trials, cut_refused, cut_taken, cut_dropped, cut_late);
    endtask

    // ========================================================================
    // Test: extreme inputs and every table set
    // ========================================================================

    task automatic test_extreme();
        int order [SETS] = '{SET_DEFAULT, SET_EMPTY, SET_HALF, SET_SATURATE, SET_ALTERNATE};
        start_up();
        foreach (order[step]) begin
            int set = order[step];
            if (set != SET_DEFAULT) begin
                load_set(set);
                commit_and_wait();
            end
            for (int index = 0; index < SYMBOLS; index++)
                send(index, index == 0 && commit_phase == C_ARMED ? 1'b1 : 1'b0);
            if (active_set != set) fail($sformatf("bench did not reach set %s", set_name[set]));
        end
        drain();
        read_expect(REG_STATUS);
        read_expect(REG_OVERRUNS);
    endtask

    // ========================================================================
    // Test: register map
    // ========================================================================

    // Reset values, then every held bit of every table register both ways;
    // unheld bits read 0
    task automatic walk_register_map();
        read_expect(REG_ID);
        read_expect(REG_CTRL);
        read_expect(REG_STATUS);
        read_expect(REG_OVERRUNS);
        read_all_tables();
        for (int k = 0; k < WRITES; k++) begin
            logic [11:0] address = table_address[k];
            reg_write(address, ~reset_model[address >> 2]);
            read_expect(address);
            reg_write(address, reset_model[address >> 2] | ~table_mask(address));
            read_expect(address);
        end
    endtask

    task automatic test_registers();
        logic [11:0] unmapped [] = '{12'h018, 12'h01C, 12'h020, 12'h03C, 12'h05C, 12'h06C, 12'h070,
                                     12'h0FC, 12'h140, 12'h17C, 12'h200, 12'h210, 12'h244, 12'h410,
                                     12'h800, 12'h810, 12'h904, 12'hFFC};
        logic [11:0] misaligned [] = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h00A, 12'h011, 12'h016,
                                       12'h043, 12'h101, 12'h182, 12'h1FF};
        start_up();

        walk_register_map();

        // read-only, unmapped and misaligned accesses are refused and change nothing
        load_set(SET_ALTERNATE);
        reg_write(REG_ID, 32'h0);
        reg_write(REG_OVERRUNS, 32'hFFFF);
        read_expect(REG_ID);
        read_expect(REG_OVERRUNS);
        foreach (unmapped[k]) begin
            reg_write(unmapped[k], $urandom);
            read_expect(unmapped[k]);
        end
        foreach (misaligned[k]) begin
            reg_write(misaligned[k], $urandom | 32'h1);
            read_expect(misaligned[k]);
        end
        read_expect(REG_STATUS);
        read_all_tables();

        // CTRL: 0 arms nothing, 1 arms; it reads 0
        reg_write(REG_CTRL, 32'hFFFF_FFFE);
        read_expect(REG_STATUS);
        commit_and_wait();
        read_expect(REG_CTRL);
        read_expect(REG_STATUS);
        reg_write(REG_CTRL, 32'h1);
        reg_write(REG_STATUS, 32'h3);
        read_expect(REG_STATUS);
        foreach (table_address[k])
            if (k % 7 == 0) reg_write(table_address[k], ~shadow_model[table_address[k] >> 2]);
        reg_write(REG_NOISE_SCALE, 32'h123);
        reg_write(REG_LLR_SCALE, 32'h45);
        read_all_tables();
        send(pick_index(-1, 1), 1'b1);
        for (int k = 0; k < 20; k++) send(pick_index(-1, 0), 1'b0);
        drain();
        read_expect(REG_STATUS);
        read_expect(REG_CTRL);

        // STATUS: OVERRUN is write-one-to-clear with the count
        for (int k = 0; k < 12; k++) begin
            @(negedge clk);
            put(pick_index(1, 0), 1'b0, 0);
        end
        drain();
        idle(20);
        read_expect(REG_STATUS);
        read_expect(REG_OVERRUNS);
        reg_write(REG_STATUS, 32'h1);
        read_expect(REG_STATUS);
        reg_write(REG_STATUS, 32'h2);
        read_expect(REG_STATUS);
        read_expect(REG_OVERRUNS);
        read_expect(REG_ID);
    endtask

    // ========================================================================
    // Test: APB with pclk faster than clk
    // ========================================================================

    // A write cut by presetn in the given pclk cycle, then the first transfer
    // of the third edge: a read that finds the old or the new value, or a
    // COMMIT that must be answered without error
    task automatic cut_write(int offset, bit then_commit);
        apb_t        result;
        logic [11:0] address   = table_address[$urandom_range(WRITES - 1, 0)];
        logic [31:0] old_value = shadow_model[address >> 2];
        logic [31:0] new_value = then_commit ? old_value : ~old_value & table_mask(address);

        // a back-to-back write ahead, so the cut one may wait for its acknowledge
        if ($urandom_range(1, 0)) reg_write(address, old_value);
        apb_cut(1'b1, address, new_value, offset, result);
        if (result.answered && result.error)
            fail($sformatf("write at %03h cut by presetn answered with PSLVERR", address));

        wait_apb_slot(FIRST_SLOT);
        if (verbose) $display("%0.3f ns: write of %03h cut in pclk cycle %0d", $realtime, address, offset);
        if (then_commit) begin
            commit(result, 1'b1);
            check_slot(result, FIRST_SLOT);
            read_expect(REG_STATUS);
            read_expect(address);
            traffic_frames = FRAMES_NEXT;
            wait (commit_phase == C_IDLE);
            read_expect(REG_STATUS);
        end else begin
            read_cut_write(address, old_value, new_value, offset);
        end
    endtask

    task automatic test_apb_fast();
        int span = 0;
        if (!$value$plusargs("presetn_clk=%d", presetn_clk_cycles)) presetn_clk_cycles = 3;
        start_up();
        start_traffic(FRAMES_NONE, 1, 0);

        // register map, back to back
        walk_register_map();
        reg_write(REG_ID, 32'h0);
        reg_write(12'h018, $urandom);
        reg_write(12'h043, $urandom);
        read_expect(12'h200);
        read_expect(REG_ID);
        reg_write(REG_STATUS, 32'h2);
        read_expect(REG_STATUS);
        read_expect(REG_OVERRUNS);

        // a commit under traffic refuses shadow writes until its word leaves
        load_set(SET_ALTERNATE);
        for (int step = 0; step < 2; step++) begin
            apb_t        result;
            int          refusals;
            logic [11:0] address = table_address[$urandom_range(WRITES - 1, 0)];
            commit(result);
            reg_write(REG_CTRL, 32'h1);
            read_expect(REG_STATUS);
            traffic_frames = FRAMES_NEXT;
            retry_write(address, ~shadow_model[address >> 2] & table_mask(address), refusals);
            read_expect(address);
            load_set(step == 0 ? SET_DEFAULT : SET_ALTERNATE);
        end
        stop_traffic();
        drain();
        read_all_tables();

        // length of a back-to-back write in pclk cycles
        for (int k = 0; k < 4; k++) begin
            longint first = pclk_rises;
            reg_write(REG_NOISE_SCALE, shadow_model[REG_NOISE_SCALE >> 2]);
            if (int'(pclk_rises - first) > span) span = int'(pclk_rises - first);
        end

        // presetn in every pclk cycle of a write
        start_traffic(FRAMES_NONE, 1, 0);
        for (int offset = 0; offset <= span + 1; offset++) begin
            cut_write(offset, 1'b0);
            cut_write(offset, 1'b1);
        end
        stop_traffic();
        drain();
        read_all_tables();

        // rst_n, presetn and both in each cycle of a transfer
        for (int kind = 0; kind < 3; kind++)
            for (int write = 0; write < 2; write++)
                for (int offset = 0; offset <= (kind == RESET_CORE ? span / 3 + 2 : span + 1); offset++)
                    reset_trial(reset_kind_t'(kind), 1'(write), offset);
        stop_traffic();
        drain();
        read_all_tables();
        $display("apb_fast: pclk %0.3f ns, writes of up to %0d pclk cycles", pclk_ns, span);
    endtask



    // ========================================================================
    // Run
    // ========================================================================

    string test_name = "workload";

    // The longest run, reset_request on dmap_asap7, takes about 190,000 clk cycles
    initial begin : watchdog
        int cycles;
        cycles = 400000;
        void'($value$plusargs("watchdog_cycles=%d", cycles));
        #(real'(cycles) * clock_period());
        fail($sformatf("watchdog: test %s still running after %0d clk cycles", test_name, cycles));
        $display("BENCH FAIL");
        $finish;
    end

    initial begin : run
        keep_going = $test$plusargs("keep_going");
        verbose    = $test$plusargs("verbose");
        void'($value$plusargs("test=%s", test_name));
        $timeformat(-9, 3, " ns", 12);
        void'($value$plusargs("presetn_clk=%d", presetn_clk_cycles));
        load_cases();
        init_register_model();
        case (test_name)
            "workload":      test_workload();
            "spacing":       test_spacing();
            "commit":        test_commit();
            "reset_core":    test_reset_core();
            "reset_apb":     test_reset_apb();
            "reset_min":     test_reset_min();
            "reset_request": test_reset_request();
            "reset_wait":    test_reset_wait();
            "extreme":       test_extreme();
            "registers":     test_registers();
            "apb_fast":      test_apb_fast();
            default:         fail($sformatf("unknown test %s", test_name));
        endcase
        stop_traffic();
        drain();
        $display("%s: %0d symbols sent, %0d words checked, %0d APB transfers, PREADY after %0d to %0d pclk edges",
                 test_name, sent, words, transfers, wait_min, wait_max);
        if (figures) begin
            $display("FIGURE cycles_per_symbol_16apsk %0.2f", worst_spacing[0]);
            $display("FIGURE cycles_per_symbol_32apsk %0.2f", worst_spacing[1]);
            $display("FIGURE latency_cycles_16apsk %0d", worst_latency[0]);
            $display("FIGURE latency_cycles_32apsk %0d", worst_latency[1]);
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
            $error("%0d mismatches", errors);
        end
        $finish;
    end

endmodule
