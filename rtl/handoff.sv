// Credited hand-off

module handoff (
    input  logic        pclk,
    input  logic        prst,
    input  logic [7:0]  credit_limit,
    input  logic        ho_credit,
    input  logic        fetch,
    output logic        fetch_allowed,
    input  logic        stage_valid,
    input  logic [63:0] stage_word,
    output logic        ho_valid,
    output logic [63:0] ho_data
);

    // Register the credit at the pin
    logic credit_returned;

    always_ff @(posedge pclk) begin
        if (prst) begin
            credit_returned <= 1'b0;
        end else begin
            credit_returned <= ho_credit;
        end
    end

    // Count the words sent and not credited, and the words that are also
    // on their way from the queue. A word takes its credit when it is
    // fetched, so the read stage never waits for the link.
    logic [7:0] uncredited;
    logic [7:0] reserved;
    logic       credit_taken;

    assign credit_taken  = credit_returned & (uncredited != 8'd0);
    assign fetch_allowed = reserved < credit_limit;

    always_ff @(posedge pclk) begin
        if (prst) begin
            uncredited <= '0;
            reserved   <= '0;
        end else begin
            uncredited <= uncredited + 8'(ho_valid) - 8'(credit_taken);
            reserved   <= reserved + 8'(fetch) - 8'(credit_taken);
        end
    end

    // Output register
    always_ff @(posedge pclk) begin
        if (prst) begin
            ho_valid <= 1'b0;
        end else begin
            ho_valid <= stage_valid;
        end
    end

    always_ff @(posedge pclk) begin
        if (stage_valid) begin
            ho_data <= stage_word;
        end
    end

endmodule
