// OCC pulse simulation

`timescale 1ns/1fs

module occ_tb;

    localparam realtime LCLK_PERIOD = 1.28;
    localparam realtime PCLK_PERIOD = 0.853333;
    localparam realtime TCLK_PERIOD = 10.0;
    localparam realtime TCLK_RESTART = 20.0;
    localparam realtime CAPTURE_LOW = 20.0;
    localparam realtime MIN_FRACTION = 0.45;
    localparam int SHIFT_PULSES = 6;
    localparam int CAPTURES = 12;

    localparam int FUNC = 0;
    localparam int SHIFT = 1;
    localparam int CAPTURE = 2;
    localparam int SETTLE = 3;

    logic lclk = 1'b0;
    logic pclk = 1'b0;
    logic tclk = 1'b0;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic test_capture_sel = 1'b0;
    logic lclk_out;
    logic pclk_out;

    int phase = SETTLE;
    int errors = 0;

`ifdef NETLIST
    // Cuts of the routed netlist, driven at the block pins
    lclk_occ_cut u_lclk_occ (
        .lclk             (lclk),
        .tclk             (tclk),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .test_capture_sel (test_capture_sel),
        .lclk_core        (lclk_out)
    );

    pclk_occ_cut u_pclk_occ (
        .pclk             (pclk),
        .tclk             (tclk),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .test_capture_sel (test_capture_sel),
        .pclk_core        (pclk_out)
    );

    wire lclk_shift_select = u_lclk_occ.\u_lclk_occ.shift_select ;
    wire pclk_shift_select = u_pclk_occ.\u_pclk_occ.shift_select ;
`else
    // Instances as in the top
    occ u_lclk_occ (
        .func_clk     (lclk),
        .tclk         (tclk),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .capture_this (~test_capture_sel),
        .clk_out      (lclk_out)
    );

    occ u_pclk_occ (
        .func_clk     (pclk),
        .tclk         (tclk),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .capture_this (test_capture_sel),
        .clk_out      (pclk_out)
    );

    wire lclk_shift_select = u_lclk_occ.shift_select;
    wire pclk_shift_select = u_pclk_occ.shift_select;
`endif

    // Free-running functional clocks with unrelated phases
    initial begin
        #0.31;
        forever #(LCLK_PERIOD / 2) lclk = ~lclk;
    end

    initial begin
        #0.17;
        forever #(PCLK_PERIOD / 2) pclk = ~pclk;
    end

    // Report a failed check
    task automatic fail(input string message);
        errors++;
        $display("ERROR at %0.3f ns: %s", $realtime, message);
    endtask

    // Pulse counts and widths of each output
    int lclk_pulses;
    int pclk_pulses;
    realtime lclk_rise = -1;
    realtime lclk_fall = -1;
    realtime pclk_rise = -1;
    realtime pclk_fall = -1;

    function automatic realtime width_limit(input realtime func_period);
        return MIN_FRACTION * ((phase == SHIFT) ? TCLK_PERIOD : func_period);
    endfunction

    // Launch delay and switch time
    realtime scan_en_fall;
    realtime scan_en_rise;
    realtime launch_min_periods = 1.0e9;
    realtime switch_max = 0;

    task automatic note_launch(input realtime period);
        realtime delay;
        delay = ($realtime - scan_en_fall) / period;
        if (delay < launch_min_periods)
            launch_min_periods = delay;
        if (delay < 4.0)
            fail($sformatf("launch pulse %0.2f periods after scan_en fell", delay));
    endtask

    always @(posedge lclk_shift_select or posedge pclk_shift_select) begin
        if (phase == CAPTURE && $realtime - scan_en_rise > switch_max)
            switch_max = $realtime - scan_en_rise;
    end

    always @(posedge lclk_out) begin
        if (phase == CAPTURE && lclk_pulses == 0)
            note_launch(LCLK_PERIOD);
        lclk_pulses++;
        if (phase != SETTLE && lclk_fall >= 0 && $realtime - lclk_fall < width_limit(LCLK_PERIOD))
            fail($sformatf("lclk OCC low phase of %0.3f ns", $realtime - lclk_fall));
        lclk_rise = $realtime;
    end

    always @(negedge lclk_out) begin
        if (phase != SETTLE && lclk_rise >= 0 && $realtime - lclk_rise < width_limit(LCLK_PERIOD))
            fail($sformatf("lclk OCC pulse of %0.3f ns", $realtime - lclk_rise));
        lclk_fall = $realtime;
    end

    always @(posedge pclk_out) begin
        if (phase == CAPTURE && pclk_pulses == 0)
            note_launch(PCLK_PERIOD);
        pclk_pulses++;
        if (phase != SETTLE && pclk_fall >= 0 && $realtime - pclk_fall < width_limit(PCLK_PERIOD))
            fail($sformatf("pclk OCC low phase of %0.3f ns", $realtime - pclk_fall));
        pclk_rise = $realtime;
    end

    always @(negedge pclk_out) begin
        if (phase != SETTLE && pclk_rise >= 0 && $realtime - pclk_rise < width_limit(PCLK_PERIOD))
            fail($sformatf("pclk OCC pulse of %0.3f ns", $realtime - pclk_rise));
        pclk_fall = $realtime;
    end

    // Functional mode passes each clock unchanged
    always @(lclk) begin
        #0.001;
        if (phase == FUNC && lclk_out !== lclk)
            fail("lclk OCC output differs from lclk in functional mode");
    end

    always @(pclk) begin
        #0.001;
        if (phase == FUNC && pclk_out !== pclk)
            fail("pclk OCC output differs from pclk in functional mode");
    end

    // Shift mode passes every tclk edge to both outputs
    always @(tclk) begin
        #0.001;
        if (phase == SHIFT && (lclk_out !== tclk || pclk_out !== tclk))
            fail($sformatf("tclk edge lost in shift (tclk %b, lclk OCC %b, pclk OCC %b)",
                           tclk, lclk_out, pclk_out));
    end

    // Shift pulses with the tester timing
    task automatic shift_pulses();
        repeat (SHIFT_PULSES) begin
            tclk = 1'b1;
            #(TCLK_PERIOD / 2);
            tclk = 1'b0;
            #(TCLK_PERIOD / 2);
        end
    endtask

    // Check one functional interval
    task automatic check_functional(input string label);
        int lclk_expected;
        int pclk_expected;
        phase = SETTLE;
        #10;
        lclk_pulses = 0;
        pclk_pulses = 0;
        phase = FUNC;
        #64;
        phase = SETTLE;
        lclk_expected = 50;
        pclk_expected = 75;
        $display("%s: lclk OCC %0d pulses, pclk OCC %0d pulses in 64 ns", label, lclk_pulses, pclk_pulses);
        if (lclk_pulses != lclk_expected || pclk_pulses != pclk_expected)
            fail($sformatf("%s: expected %0d and %0d pulses", label, lclk_expected, pclk_expected));
    endtask

    initial begin
        int expected_lclk;
        int expected_pclk;

        $display("OCC simulation: lclk %0.6f ns, pclk %0.6f ns, tclk %0.1f ns",
                 LCLK_PERIOD, PCLK_PERIOD, TCLK_PERIOD);

        // Check functional mode
        check_functional("functional");

        // Enter test mode in shift
        test_mode = 1'b1;
        scan_en = 1'b1;
        #TCLK_RESTART;

        for (int capture = 0; capture < CAPTURES; capture++) begin
            test_capture_sel = capture[0];

            // Shift, starting at the tester limit after scan enable rose
            phase = SHIFT;
            shift_pulses();

            // Drop scan enable while tclk is low, at a phase that moves each round
            #(0.29 * capture);
            phase = CAPTURE;
            lclk_pulses = 0;
            pclk_pulses = 0;
            scan_en = 1'b0;
            scan_en_fall = $realtime;
            #CAPTURE_LOW;

            // Raise scan enable and hold tclk low for the tester limit
            scan_en = 1'b1;
            scan_en_rise = $realtime;
            #TCLK_RESTART;
            expected_lclk = test_capture_sel ? 0 : 2;
            expected_pclk = test_capture_sel ? 2 : 0;
            $display("capture %0d on %s: lclk OCC %0d pulses, pclk OCC %0d pulses",
                     capture, test_capture_sel ? "pclk" : "lclk", lclk_pulses, pclk_pulses);
            if (lclk_pulses != expected_lclk || pclk_pulses != expected_pclk)
                fail($sformatf("capture %0d: expected %0d lclk and %0d pclk pulses",
                               capture, expected_lclk, expected_pclk));
        end

        // Shift once more, then leave test mode
        phase = SHIFT;
        shift_pulses();
        phase = SETTLE;
        scan_en = 1'b0;
        test_mode = 1'b0;
        check_functional("functional after test");

        // Report the margins
        $display("launch at least %0.2f functional periods after scan_en fell", launch_min_periods);
        $display("switch to tclk at most %0.3f ns after scan_en rose", switch_max);
        if (switch_max >= TCLK_RESTART)
            fail("switch to tclk slower than the tester allows");

        if (errors == 0)
            $display("OCC PASS");
        else
            $display("OCC FAIL: %0d errors", errors);
        $finish;
    end

endmodule
