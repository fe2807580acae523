// Reset synchronizer

module reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst
);

    // Sample the pin as data, because ASAP7 scan flops have no
    // asynchronous reset. Assertion is therefore synchronous too.
    logic [2:0] stages;

    always_ff @(posedge clk) begin
        stages <= {stages[1:0], rst_n};
    end

    // Hold the reset off in test mode so that scan controls every flop
    assign rst = ~stages[2] & ~test_mode;

endmodule
