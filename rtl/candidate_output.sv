// Candidate builder, queue and hand-off

module candidate_output (
    input  logic        pclk,
    input  logic        prst,
    input  logic        retire_valid,
    input  logic [15:0] retire_hits,
    input  logic [47:0] retire_meta,
    output logic        retire_ready,
    input  logic [7:0]  credit_limit,
    input  logic        ho_credit,
    output logic        ho_valid,
    output logic [63:0] ho_data,
    output logic        count_written,
    output logic        count_sent,
    output logic        output_empty
);

    logic        build_valid;
    logic [63:0] build_word;
    logic [9:0]  queue_used;
    logic        queue_idle;
    logic        fetch;
    logic        fetch_allowed;
    logic        stage_valid;
    logic [63:0] stage_word;

    candidate_builder u_candidate_builder (
        .pclk         (pclk),
        .prst         (prst),
        .retire_valid (retire_valid),
        .retire_hits  (retire_hits),
        .retire_meta  (retire_meta),
        .retire_ready (retire_ready),
        .queue_used   (queue_used),
        .build_valid  (build_valid),
        .build_word   (build_word)
    );

    candidate_queue u_candidate_queue (
        .pclk          (pclk),
        .prst          (prst),
        .build_valid   (build_valid),
        .build_word    (build_word),
        .fetch_allowed (fetch_allowed),
        .fetch         (fetch),
        .queue_used    (queue_used),
        .queue_idle    (queue_idle),
        .stage_valid   (stage_valid),
        .stage_word    (stage_word)
    );

    handoff u_handoff (
        .pclk          (pclk),
        .prst          (prst),
        .credit_limit  (credit_limit),
        .ho_credit     (ho_credit),
        .fetch         (fetch),
        .fetch_allowed (fetch_allowed),
        .stage_valid   (stage_valid),
        .stage_word    (stage_word),
        .ho_valid      (ho_valid),
        .ho_data       (ho_data)
    );

    // Counter events and status
    assign count_written = build_valid;
    assign count_sent    = ho_valid;
    assign output_empty  = queue_idle & ~build_valid & ~ho_valid;

endmodule
