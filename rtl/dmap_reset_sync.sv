// ----------------------------------------------------------------------------
// dmap_reset_sync.sv    Reset synchronizer with test bypass
// ----------------------------------------------------------------------------

module dmap_reset_sync (
    input  logic clk,
    input  logic arst_n,
    input  logic ready,
    input  logic test_mode,
    output logic rst_n
);

    logic stage1;
    logic stage2;
    logic captured_n;

    // asserted at once, released after two edges
    always_ff @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= ready;
            stage2 <= stage1;
        end
    end

    // the reset port drives the output stage directly in test mode
    assign captured_n = test_mode ? arst_n : stage2;

    // The captured reset is resynchronized before it drives any clear or
    // status. Its asynchronous assertion would otherwise reach the flops
    // behind it on either side of one clock edge, and leave them split.
    dmap_sync u_output_sync (
        .clk (clk),
        .d   (captured_n),
        .q   (rst_n)
    );

endmodule
