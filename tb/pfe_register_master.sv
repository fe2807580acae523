// Register port master

module pfe_register_master (
    input  logic        rclk,
    input  logic        rrst_n,
    output logic        reg_req,
    output logic        reg_we,
    output logic [15:0] reg_addr,
    output logic [31:0] reg_wdata,
    input  logic        reg_ack,
    input  logic [31:0] reg_rdata
);

    import pfe_tb_pkg::*;

    int     timeout = 200;
    bit     armed = 1'b0;
    longint cycle = 0;
    longint accesses = 0;
    event   raised;

    logic   ack_before = 1'b0;
    logic   req_before = 1'b0;
    int     edges_in_reset = 0;

    always @(posedge rclk)
        if (!rrst_n)
            edges_in_reset++;
        else
            edges_in_reset = 0;

    initial begin
        reg_req = 1'b0;
        reg_we = 1'b0;
        reg_addr = '0;
        reg_wdata = '0;
    end

    // Check the acknowledge. rrst_n takes effect on the third rclk edge after it falls, so
    // reg_ack may still be launched on that edge and on no later one.
    always @(negedge rclk) begin
        cycle++;
        if (armed && edges_in_reset > 3 && reg_ack)
            bench_fail($sformatf("reg_ack launched on rclk edge %0d after rrst_n fell", edges_in_reset));
        if (armed && rrst_n && edges_in_reset == 0 && !ack_before && reg_ack && !req_before)
            bench_fail("reg_ack rose without a request");
        ack_before = reg_ack;
        req_before = reg_req;
    end

    // One four-phase access; completed is 0 when rrst_n abandoned it
    task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] rdata, output bit completed);
        int waited;
        completed = 1'b0;
        rdata = '0;

        // Wait for the previous acknowledge to fall
        waited = 0;
        do begin
            @(negedge rclk);
            if (++waited > timeout)
                bench_fail($sformatf("reg_ack stuck high before an access to %04h", address));
        end while (reg_ack || !rrst_n);

        // Raise the request
        reg_req <= 1'b1;
        reg_we <= write;
        reg_addr <= address;
        reg_wdata <= data;
        accesses++;
        ->raised;

        // Wait for the acknowledge
        waited = 0;
        do begin
            @(negedge rclk);
            if (!rrst_n) begin
                reg_req <= 1'b0;
                return;
            end
            if (++waited > timeout)
                bench_fail($sformatf("no reg_ack for the %s of %04h after %0d rclk cycles",
                                     write ? "write" : "read", address, timeout));
        end while (!reg_ack);
        rdata = reg_rdata;
        reg_req <= 1'b0;

        // Read data holds until the acknowledge falls
        waited = 0;
        do begin
            @(negedge rclk);
            if (!rrst_n)
                break;
            if (reg_ack && !write && reg_rdata !== rdata)
                bench_fail($sformatf("reg_rdata of %04h changed from %08h to %08h while reg_ack was high",
                                     address, rdata, reg_rdata));
            if (++waited > timeout)
                bench_fail($sformatf("reg_ack of %04h did not fall", address));
        end while (reg_ack);
        completed = 1'b1;
    endtask

    task automatic write(input logic [15:0] address, input logic [31:0] data);
        logic [31:0] unused;
        bit completed;
        access(1'b1, address, data, unused, completed);
        if (!completed)
            bench_fail($sformatf("write of %04h abandoned", address));
    endtask

    task automatic read(input logic [15:0] address, output logic [31:0] data);
        bit completed;
        access(1'b0, address, 32'h0, data, completed);
        if (!completed)
            bench_fail($sformatf("read of %04h abandoned", address));
    endtask

endmodule
