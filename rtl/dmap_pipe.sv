// ----------------------------------------------------------------------------
// dmap_pipe.sv    Optional pipeline register
// ----------------------------------------------------------------------------

module dmap_pipe #(
    parameter int          WIDTH   = 1,
    parameter bit          ENABLE  = 1'b1,
    parameter bit          CLEARED = 1'b0,
    parameter logic [WIDTH-1:0] CLEAR_VALUE = '0
) (
    input  logic             clk,
    input  logic             clear,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    if (!ENABLE) begin : g_wire
        assign q = d;
    end else if (CLEARED) begin : g_cleared
        always_ff @(posedge clk) begin
            if (clear)
                q <= CLEAR_VALUE;
            else
                q <= d;
        end
    end else begin : g_plain
        always_ff @(posedge clk) begin
            q <= d;
        end
    end

endmodule
