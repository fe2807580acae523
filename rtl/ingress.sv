// Beat ingress

module ingress (
    input  logic         lclk,
    input  logic         lrst,
    input  logic         in_valid,
    input  logic         in_sop,
    input  logic         in_eop,
    input  logic [3:0]   in_empty,
    input  logic [23:0]  in_flow,
    input  logic [127:0] in_data,
    input  logic         fifo_full,
    input  logic         fifo_zeroing,
    output logic         fifo_write,
    output logic [159:0] write_entry,
    output logic         drop
);

    // Register the pins
    logic         beat_valid;
    logic         beat_sop;
    logic         beat_eop;
    logic [3:0]   beat_empty;
    logic [23:0]  beat_flow;
    logic [127:0] beat_data;

    always_ff @(posedge lclk) begin
        if (lrst) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= in_valid;
        end
    end

    always_ff @(posedge lclk) begin
        beat_sop   <= in_sop;
        beat_eop   <= in_eop;
        beat_empty <= in_empty;
        beat_flow  <= in_flow;
        beat_data  <= in_data;
    end

    // Gap state
    logic discard;
    logic count_discards;
    logic loss_mark;
    logic truncated_mark;

    logic restart;
    logic wanted;
    logic lost;
    logic start_written;

    assign restart       = lrst | fifo_zeroing;
    assign wanted        = beat_valid & (beat_sop | ~discard);
    assign fifo_write    = wanted & ~fifo_full & ~fifo_zeroing;
    assign lost          = wanted & fifo_full;
    assign start_written = fifo_write & beat_sop;

    // Count the lost beat and the beats discarded after it
    assign drop = lost | (beat_valid & ~wanted & count_discards);

    always_ff @(posedge lclk) begin
        if (restart | lost) begin
            discard <= 1'b1;
        end else if (start_written) begin
            discard <= 1'b0;
        end
    end

    always_ff @(posedge lclk) begin
        if (restart) begin
            count_discards <= 1'b0;
        end else if (lost) begin
            count_discards <= 1'b1;
        end else if (start_written) begin
            count_discards <= 1'b0;
        end
    end

    always_ff @(posedge lclk) begin
        if (restart) begin
            truncated_mark <= 1'b1;
        end else if (start_written) begin
            truncated_mark <= 1'b0;
        end
    end

    // Keep the loss mark through lrst, so that a start after both a loss
    // and a reset carries both marks. Its value before the first start is
    // never seen, because no packet is open at pclk after a joint reset.
    always_ff @(posedge lclk) begin
        if (lost) begin
            loss_mark <= 1'b1;
        end else if (start_written) begin
            loss_mark <= 1'b0;
        end
    end

    // Form the FIFO entry
    assign write_entry = {truncated_mark, loss_mark, beat_eop, beat_sop, beat_empty, beat_flow, beat_data};

endmodule
