// Register port bridge

module reg_bridge (
    input  logic        rclk,
    input  logic        rrst,
    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [15:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    input  logic        pclk,
    input  logic        prst,
    output logic        access_valid,
    output logic        access_write,
    output logic [15:0] access_address,
    output logic [31:0] access_wdata,
    input  logic        access_done,
    input  logic [31:0] access_rdata
);

    // rclk side

    logic        request;
    logic        acknowledge;
    logic        acknowledge_sync;
    logic        core_reset;
    logic        core_reset_sync;
    logic        taken;
    logic        taken_sync;
    logic        hold_write;
    logic [15:0] hold_address;
    logic [31:0] hold_wdata;
    logic [31:0] core_rdata;

    // Synchronize the acknowledge and the core reset
    // Neither synchronizer is reset, so that both keep sampling through
    // rrst and no access starts after it until the core is out of reset
    // and has dropped the acknowledge of an abandoned access.
    sync_2ff u_acknowledge_sync (
        .clk (rclk),
        .rst (1'b0),
        .d   (acknowledge),
        .q   (acknowledge_sync)
    );

    sync_2ff u_core_reset_sync (
        .clk (rclk),
        .rst (1'b0),
        .d   (core_reset),
        .q   (core_reset_sync)
    );

    sync_2ff u_taken_sync (
        .clk (rclk),
        .rst (1'b0),
        .d   (taken),
        .q   (taken_sync)
    );

    // Launch a request and finish it on the acknowledge or a core reset
    // A request that the core had not taken when its reset was seen is
    // withdrawn instead, and launched again once the core is out of reset.
    logic launch;
    logic finish;
    logic withdraw;

    assign launch = reg_req & ~request & ~reg_ack & ~acknowledge_sync & ~core_reset_sync;
    assign finish = request & (acknowledge_sync | (core_reset_sync & taken_sync));
    assign withdraw = request & core_reset_sync & ~taken_sync & ~acknowledge_sync;

    always_ff @(posedge rclk) begin
        if (rrst) begin
            request <= 1'b0;
            reg_ack <= 1'b0;
        end else begin
            request <= launch | (request & ~finish & ~withdraw);
            reg_ack <= finish | (reg_ack & reg_req);
        end
    end

    // Load the holding register at launch
    always_ff @(posedge rclk) begin
        if (launch) begin
            hold_write <= reg_we;
            hold_address <= reg_addr;
            hold_wdata <= reg_wdata;
        end
    end

    // Return the core read data, or zero when the core was reset first
    always_ff @(posedge rclk) begin
        if (rrst) begin
            reg_rdata <= '0;
        end else if (finish) begin
            reg_rdata <= acknowledge_sync ? core_rdata : '0;
        end
    end

    // pclk side

    logic request_sync;
    logic armed;
    logic take;

    // Register the core reset before it crosses to rclk
    always_ff @(posedge pclk) begin
        core_reset <= prst;
    end

    // Synchronize the request
    // The synchronizer keeps sampling through prst, so that a request
    // still high from before the reset is not taken as new.
    sync_2ff u_request_sync (
        .clk (pclk),
        .rst (1'b0),
        .d   (request),
        .q   (request_sync)
    );

    // Take a request only once it has been seen low
    // A request that falls while its access is in the core leaves the
    // bridge armed, so that access is performed but not acknowledged.
    assign take = request_sync & armed & ~access_valid & ~acknowledge;

    always_ff @(posedge pclk) begin
        if (prst) begin
            armed <= 1'b0;
            access_valid <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            armed <= ~request_sync | (armed & ~take);
            access_valid <= take | (access_valid & ~access_done);
            acknowledge <= (access_done & ~armed) | (acknowledge & request_sync);
        end
    end

    // Mark a taken request until it falls, through the core reset
    always_ff @(posedge pclk) begin
        taken <= (take | taken) & request_sync;
    end

    // Copy the holding register when the request is taken
    always_ff @(posedge pclk) begin
        if (take) begin
            access_write <= hold_write;
            access_address <= hold_address;
            access_wdata <= hold_wdata;
        end
    end

    // Hold the read data for rclk
    always_ff @(posedge pclk) begin
        if (access_valid && access_done) begin
            core_rdata <= access_rdata;
        end
    end

endmodule
