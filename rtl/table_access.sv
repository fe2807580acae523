// Table write and probe port

module table_access (
    input  logic        pclk,
    input  logic        table_request,
    input  logic [3:0]  table_bank,
    input  logic [15:0] return_hit,
    input  logic [15:0] return_table,
    output logic [15:0] table_load,
    output logic        table_done,
    output logic        probe_bit
);

    logic request_seen;

    // Start an access on the first cycle of a request only, because the request is still high
    // in the cycle after table_done. A new request must follow a cycle with the request low.
    always_ff @(posedge pclk) begin
        request_seen <= table_request;
    end

    always_comb begin
        for (int bank = 0; bank < 16; bank++) begin
            table_load[bank] = table_request && !request_seen && (table_bank == 4'(bank));
        end
    end

    // Complete when the access leaves its bank
    always_ff @(posedge pclk) begin
        table_done <= |return_table;
        probe_bit <= |(return_table & return_hit);
    end

endmodule
