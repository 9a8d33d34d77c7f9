// ----------------------------------------------------------------------------
// dmap_apb.sv    APB slave with handshake into the core clock
// ----------------------------------------------------------------------------

module dmap_apb (
    // APB side, pclk
    input  logic        pclk,
    input  logic        pclk_clear,
    input  logic        core_ready_pclk,
    input  logic        psel,
    input  logic        penable,
    input  logic        pwrite,
    input  logic [11:0] paddr,
    input  logic [31:0] pwdata,
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,

    // core side, clk
    input  logic        clk,
    input  logic        clear,
    input  logic [31:0] cfg_rdata,
    input  logic        cfg_error,
    output logic        cfg_access,
    output logic        cfg_write,
    output logic [11:0] cfg_address,
    output logic [31:0] cfg_wdata
);

    typedef enum logic [2:0] {
        IDLE,
        WAIT,
        REQUEST,
        REFUSE,
        RESPOND
    } state_t;

    state_t      state;
    logic [1:0]  age;
    logic        setup;
    logic        request;
    logic        request_clk;
    logic        armed;
    logic        acknowledge;
    logic        acknowledge_pclk;
    logic        hold_write;
    logic [11:0] hold_address;
    logic [31:0] hold_wdata;
    logic [31:0] read_data;
    logic        read_error;

    // ------------------------------------------------------------------------
    // APB side
    // ------------------------------------------------------------------------

    assign setup = psel & ~penable;

    // Address, data and direction have no reset, so a presetn that cuts a
    // transfer cannot change them while the core may still be reading them.
    always_ff @(posedge pclk) begin
        if (!pclk_clear && state == IDLE && setup) begin
            hold_write   <= pwrite;
            hold_address <= paddr;
            hold_wdata   <= pwdata;
        end
    end

    // The clear drops a request without waiting for its acknowledge. The
    // minimum presetn length lets the core side return to idle before the next
    // request, as long as clk is not slower than pclk.
    always_ff @(posedge pclk) begin
        if (pclk_clear) begin
            state   <= IDLE;
            request <= 1'b0;
            pready  <= 1'b0;
            pslverr <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (setup) begin
                        if (!core_ready_pclk) begin
                            state <= REFUSE;
                        end else if (acknowledge_pclk) begin
                            state <= WAIT;
                        end else begin
                            state   <= REQUEST;
                            request <= 1'b1;
                        end
                    end
                end

                WAIT: begin
                    if (!core_ready_pclk) begin
                        state <= REFUSE;
                    end else if (!acknowledge_pclk) begin
                        state   <= REQUEST;
                        request <= 1'b1;
                    end
                end

                // A core reset ends the transfer with an error whether or not
                // the core saw it, since the reset undoes whatever it did.
                REQUEST: begin
                    if (!core_ready_pclk) begin
                        state   <= REFUSE;
                        request <= 1'b0;
                    end else if (acknowledge_pclk) begin
                        state   <= RESPOND;
                        request <= 1'b0;
                        pready  <= 1'b1;
                        pslverr <= read_error;
                    end
                end

                // A refusal waits for the earliest PREADY of a handshake.
                REFUSE: begin
                    if (age[1]) begin
                        state   <= RESPOND;
                        pready  <= 1'b1;
                        pslverr <= 1'b1;
                    end
                end

                default: begin
                    state   <= IDLE;
                    pready  <= 1'b0;
                    pslverr <= 1'b0;
                end
            endcase
        end
    end

    // cycles since the setup phase, saturating
    always_ff @(posedge pclk) begin
        if (pclk_clear || (state == IDLE && setup))
            age <= 2'd0;
        else if (age != 2'd3)
            age <= age + 2'd1;
    end

    // read data
    always_ff @(posedge pclk) begin
        if (!pclk_clear && state == REQUEST && core_ready_pclk && acknowledge_pclk)
            prdata <= read_data;
    end

    dmap_sync u_acknowledge_sync (
        .clk (pclk),
        .d   (acknowledge),
        .q   (acknowledge_pclk)
    );

    // ------------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------------

    dmap_sync u_request_sync (
        .clk (clk),
        .d   (request),
        .q   (request_clk)
    );

    // A request left high across a core reset is not taken, because the core
    // waits until it has seen the request low once.
    always_ff @(posedge clk) begin
        if (clear) begin
            armed       <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            armed       <= armed | ~request_clk;
            acknowledge <= request_clk & (acknowledge | armed);
        end
    end

    assign cfg_access  = request_clk & armed & ~acknowledge;
    assign cfg_write   = hold_write;
    assign cfg_address = hold_address;
    assign cfg_wdata   = hold_wdata;

    // Read data and error have no reset, so a core reset after the access
    // cannot turn them into a clean 0.
    always_ff @(posedge clk) begin
        if (cfg_access) begin
            read_data  <= cfg_rdata;
            read_error <= cfg_error;
        end
    end

endmodule
