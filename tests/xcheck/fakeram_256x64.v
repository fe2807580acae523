// Four-state SRAM model

module fakeram_256x64 (
    output reg  [63:0] rd_out,
    input  wire [7:0]  addr_in,
    input  wire        we_in,
    input  wire [63:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    // Words and the output start unknown and stay so until written and read
    reg [63:0] memory [0:255];

    integer word;

    // Spoil what an unknown control can reach
    task spoil;
        begin
            if (^addr_in === 1'bx) begin
                for (word = 0; word < 256; word = word + 1) begin
                    memory[word] <= 64'bx;
                end
            end else begin
                memory[addr_in] <= 64'bx;
            end
        end
    endtask

    always @(posedge clk) begin
        if (ce_in === 1'b1) begin
            if (we_in === 1'b1 && ^addr_in !== 1'bx) begin
                memory[addr_in] <= wd_in;
            end else if (we_in !== 1'b0) begin
                spoil;
            end
            rd_out <= (^addr_in === 1'bx) ? 64'bx : memory[addr_in];
        end else if (ce_in !== 1'b0) begin
            if (we_in !== 1'b0) begin
                spoil;
            end
            rd_out <= 64'bx;
        end
    end

endmodule
