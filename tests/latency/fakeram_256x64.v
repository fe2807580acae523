// Whole-word SRAM model

module fakeram_256x64 (
    output reg  [63:0] rd_out,
    input  wire [7:0]  addr_in,
    input  wire        we_in,
    input  wire [63:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    reg [63:0] memory [0:255];

    // Start from an empty table, so that a word never loaded reads as a miss
    integer word;

    initial begin
        for (word = 0; word < 256; word = word + 1) begin
            memory[word] = 64'd0;
        end
        rd_out = 64'd0;
    end

    // Write the whole word and read the old one, as the macro does
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                memory[addr_in] <= wd_in;
            end
            rd_out <= memory[addr_in];
        end
    end

endmodule
