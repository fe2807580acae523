// Candidate builder

module candidate_builder (
    input  logic        pclk,
    input  logic        prst,
    input  logic        retire_valid,
    input  logic [15:0] retire_hits,
    input  logic [47:0] retire_meta,
    output logic        retire_ready,
    input  logic [9:0]  queue_used,
    output logic        build_valid,
    output logic [63:0] build_word
);

    // Form a candidate for a beat with a hit or a closing candidate
    logic retiring;
    logic form;

    assign retiring = retire_valid & retire_ready;
    assign form     = retiring & (|retire_hits | retire_meta[42] | retire_meta[43]);

    always_ff @(posedge pclk) begin
        if (prst) begin
            build_valid <= 1'b0;
        end else begin
            build_valid <= form;
        end
    end

    always_ff @(posedge pclk) begin
        build_word <= {retire_meta[23:0], retire_meta[39:24], retire_hits, retire_meta[47:40]};
    end

    // Stop retiring while the words already on their way could fill the
    // queue. A candidate formed now is queued two edges later, and the word
    // in the builder one edge later, before any read is counted.
    always_ff @(posedge pclk) begin
        if (prst) begin
            retire_ready <= 1'b0;
        end else begin
            retire_ready <= queue_used + 10'(build_valid) + 10'(form) < 10'd512;
        end
    end

endmodule
