// Pollock-PFE testbench sequences

    // Print the ingress backlog while a long sequence runs
    task automatic report_progress(string what);
        while (u_ingress.backlog() > 0) begin
            #2000.0;
            note($sformatf("%s: %0d beats sampled, %0d queued, %0d words checked", what, beats_sampled,
                           u_ingress.backlog(), board.matched_words));
        end
    endtask

    // Return just after the edge that samples the count-th beat from now
    task automatic wait_sampled(int count);
        int target;
        target = beats_sampled + count;
        do begin
            @(posedge lclk);
            #0.05;
        end while (beats_sampled < target);
    endtask

    task automatic check_register_model(string what);
        expect_register(REG_ID, ID_VALUE, what);
        expect_register(REG_CONTROL, {31'b0, enable_model}, what);
        expect_register(REG_HANDOFF_CREDITS, 32'(credit_limit), what);
        expect_register(REG_TABLE_ADDR, 32'(table_address_model), what);
        expect_register(REG_TABLE_DATA_LO, table_low_model, what);
        expect_register(REG_TABLE_DATA_HI, table_high_model, what);
        expect_register(REG_PROBE, {31'b0, probe_model}, what);
        for (int k = 0; k < 18; k++)
            expect_register(REG_HASH_SEED + 16'(4 * k), seeds[k], what);
    endtask

    // Count the beats that BEATS_DROPPED must and may count around a prst_n rise. Beats were
    // lost during the reset, so the ingress counts every beat up to the next start that it
    // writes. The count crosses to pclk through a synchronizer, so each beat from one lclk
    // cycle before the rise up to the first start must be counted, and one from the cycle
    // before that may be. The core drains the FIFO within 12 lclk cycles of the rise, and the
    // next start ends the discard.
    int drop_limit = 0;
    int drop_floor = 0;

    task automatic count_late_drops(realtime rise);
        int edges;
        bit started;
        edges = 0;
        started = 1'b0;
        drop_limit = 0;
        drop_floor = 0;
        forever begin
            @(posedge lclk);
            if ($realtime > rise)
                edges++;
            if (in_valid && in_sop && edges >= 12)
                break;
            if (in_valid && $realtime > rise - 2.0 * lclk_period)
                drop_limit++;
            if (in_valid && in_sop && $realtime > rise - lclk_period)
                started = 1'b1;
            if (in_valid && !started && $realtime > rise - lclk_period + 0.01)
                drop_floor++;
        end
    endtask

    // Return after the third lclk edge since lrst_n rose, so that a beat queued now is sampled on the fourth
    task automatic wait_third_edge();
        do begin
            @(posedge lclk);
            #0.05;
        end while (!lrst_n || edges_since_release < 3);
    endtask

    // Candidates that a packet gives on a settled table
    function automatic int candidates_of(packet_record p);
        int count;
        count = 0;
        foreach (p.must[j])
            if (p.must[j] != 0)
                count++;
        return count;
    endfunction

    // Sustained random payload at line rate
    task automatic test_workload();
        int beats;
        int first;
        realtime start;
        realtime stop;
        real sum_x;
        real sum_y;
        real sum_xx;
        real sum_xy;
        real points;
        real slope;
        int low_sequence;
        int high_sequence;
        logic [31:0] dropped;
        note("workload: random bank and bit seeds, rows 0 and 255 of every bank");
        set_up(8'hFF, 1'b0, 50);
        u_receiver.delay = 1;
        loss_window = 1'b1;
        collecting = 1'b1;

        // Queue back-to-back packets, one long enough to wrap the byte offset
        beats = push_traffic(1500, 48, 0, 0, 0);
        push_packet(4150, 0, 0);
        beats += 4150;
        beats += push_traffic(900, 48, 0, 0, 0);
        note($sformatf("workload: %0d beats queued at line rate", beats));
        report_progress("workload");
        settle("workload");
        loss_window = 1'b0;
        collecting = 1'b0;

        // Fit launch cycle against beat number over 1,600 periods of 3 pclk cycles
        first = -1;
        foreach (collected_sequence[i])
            if (first < 0 && collected_sequence[i] >= 600)
                first = i;
        if (first < 0)
            bench_fail("workload: no candidate after beat 600");
        start = collected_time[first];
        stop = start + 4800.0 * pclk_period;
        sum_x = 0.0;
        sum_y = 0.0;
        sum_xx = 0.0;
        sum_xy = 0.0;
        points = 0.0;
        low_sequence = collected_sequence[first];
        high_sequence = low_sequence;
        for (int i = first; i < collected_sequence.size() && collected_time[i] < stop - 0.001; i++) begin
            real x;
            real y;
            x = real'(collected_sequence[i] - low_sequence);
            y = (collected_time[i] - start) / pclk_period;
            sum_x += x;
            sum_y += y;
            sum_xx += x * x;
            sum_xy += x * y;
            points += 1.0;
            high_sequence = collected_sequence[i];
        end
        if (high_sequence - low_sequence < 3000)
            bench_fail($sformatf("workload: only %0d beats in the measured window", high_sequence - low_sequence));
        slope = (points * sum_xy - sum_x * sum_y) / (points * sum_xx - sum_x * sum_x);
        note($sformatf("workload: %0d candidates of beats %0d to %0d launched in 4800 pclk cycles",
                       int'(points), low_sequence, high_sequence));

        u_registers.read(REG_BEATS_DROPPED, dropped);
        $display("FIGURE pclk_per_beat %0.3f", slope);
        $display("FIGURE dropped_beats %0d", dropped);
        check_counters("workload");
        if (dropped != 0)
            bench_fail($sformatf("workload: %0d beats lost on random payload", dropped));
    endtask

    // Conflict-free traffic and the pin-to-pin latency bound
    task automatic test_latency();
        int beats;
        note("latency: one bank per offset from the low nibble of byte i, credits free");
        set_up(8'hFF, 1'b1, 50);
        u_receiver.delay = 1;
        check_latency = 1'b1;
        beats = push_traffic(900, 12, 3, 0, 10);
        note($sformatf("latency: %0d beats queued", beats));
        settle("latency");
        check_latency = 1'b0;
        note($sformatf("latency: %0d candidates checked, longest %0d pclk cycles from the sampling edge",
                       latency_checked, latency_worst));
        if (latency_checked < 500)
            bench_fail($sformatf("latency: only %0d candidates measured", latency_checked));
        check_counters("latency");
        one_bank_bursts();
    endtask

    // Each heavy beat is followed by six light ones in other banks, so that the next heavy
    // beat takes the slot behind it and the two wait in the bank alone, in every slot pair.
    task automatic one_bank_burst(int bank);
        logic [23:0] flow;
        packet_record burst;
        collected_sequence.delete();
        collected_time.delete();
        collecting = 1'b1;

        // Queue one packet, two heavy beats and then eight rounds of a heavy and six light beats
        flow = new_flow();
        for (int j = 0; j < 58; j++) begin
            logic [127:0] data;
            int light;
            light = (j < 2) ? 0 : (j - 2) % 7;
            for (int i = 0; i < 16; i++)
                if (light == 0)
                    data[8*i +: 8] = {4'(random.word()), 4'(bank)};
                else
                    data[8*i +: 8] = {4'(j), 4'(bank + light)};
            u_ingress.push(j == 0, j == 57, 4'h0, (j == 0) ? flow : 24'(random.word()), data);
            if (light == 6)
                u_ingress.push_idle(4);
        end
        wait_sampled(1);
        burst = current;
        wait_sampled(5);
        write_table_word(256 * bank + random.between(1, 254), table_data(50), 1'b0);
        settle($sformatf("latency, burst on bank %0d", bank));
        collecting = 1'b0;
        if (burst == null)
            bench_fail("bench error: the one-bank burst was not modelled");

        check_burst_gaps(burst, bank, 8, "burst");
    endtask

    // A bank serves the oldest beat first, so once a beat is waiting in a full window its
    // candidate follows the one before it by at most its own lookups in that bank. A table
    // write to the bank costs one more cycle, and the gap allows two for the output path.
    task automatic check_burst_gaps(packet_record burst, int bank, int least, string what);
        int gap_limit;
        int worst;
        int checked;
        worst = -100;
        checked = 0;
        for (int i = 1; i < collected_sequence.size(); i++) begin
            int beat;
            int gap;
            beat = collected_sequence[i] - burst.sequence_number[0];
            if (beat <= 0 || beat >= burst.beats() || collected_sequence[i - 1] != collected_sequence[i] - 1)
                continue;
            if (collected_time[i - 1] - burst.sampled[beat] < 26.0 * pclk_period)
                continue;
            gap = int'((collected_time[i] - collected_time[i - 1]) / pclk_period);
            gap_limit = burst.lookups[beat] + 3;
            checked++;
            if (gap - gap_limit > worst)
                worst = gap - gap_limit;
            if (gap > gap_limit)
                bench_fail($sformatf("latency: %s beat %0d left %0d pclk cycles after beat %0d, over %0d for its %0d lookups in bank %0d",
                                     burst.name(), beat, gap, beat - 1, gap_limit, burst.lookups[beat], bank));
        end
        note($sformatf("latency: %s on bank %0d, %0d waiting beats checked, largest gap %0d cycles from its limit",
                       what, bank, checked, worst));
        if (checked < least)
            bench_fail($sformatf("latency: only %0d beats of the %s on bank %0d waited in the window", checked, what, bank));
    endtask

    // Write a table word of the bank while heavy beats keep it busy. The bank loses exactly
    // one cycle to the write, so the gap bound of the burst holds across it.
    task automatic write_in_backlog(int bank);
        logic [23:0] flow;
        logic [17:0] address;
        logic [63:0] data;
        int word;
        packet_record burst;
        collected_sequence.delete();
        collected_time.delete();
        collecting = 1'b1;

        // Load the address and low half before the heavy beats arrive
        word = 256 * bank + random.between(1, 254);
        data = table_data(50);
        address = {12'(word), 6'(random.below(64))};
        u_registers.write(REG_TABLE_ADDR, 32'(address));
        table_address_model = address;
        u_registers.write(REG_TABLE_DATA_LO, data[31:0]);
        table_low_model = data[31:0];

        // Queue 20 heavy beats, then write the high half once all have arrived, so that the
        // write lands among beats that already wait in the bank
        flow = new_flow();
        for (int j = 0; j < 20; j++) begin
            logic [127:0] beat_data;
            for (int i = 0; i < 16; i++)
                beat_data[8*i +: 8] = {4'(random.word()), 4'(bank)};
            u_ingress.push(j == 0, j == 19, 4'h0, (j == 0) ? flow : 24'(random.word()), beat_data);
        end
        wait_sampled(1);
        burst = current;
        wait_sampled(19);
        u_registers.write(REG_TABLE_DATA_HI, data[63:32]);
        table_high_model = data[63:32];
        table_word[word] = data;
        table_known[word] = 1'b1;
        settle($sformatf("latency, table write in a backlog on bank %0d", bank));
        collecting = 1'b0;
        if (burst == null)
            bench_fail("bench error: the backlogged burst was not modelled");
        check_burst_gaps(burst, bank, 12, "backlog with a table write");
    endtask

    // Keep the head beat waiting in another bank while the oldest and youngest beats behind it
    // wait in this bank. A round is a heavy beat A in the other bank, a heavy beat B here, five
    // light beats elsewhere, a light beat here that fills the window and one more light beat,
    // so A moves on one slot a round. Row 0 of the bank holds only bit 0 and B's lane 0 misses
    // there, so a lookup taken for the wrong slot or lane shows in a hit mask.
    task automatic head_elsewhere_rounds(int bank);
        int other;
        logic [23:0] flow;
        logic [23:0] previous;
        other = (bank + 8) % 16;
        write_table_word(256 * bank, 64'h1, 1'b0);

        // Queue one packet, a start beat and eight rounds of nine beats
        flow = new_flow();
        previous = '0;
        for (int j = 0; j < 73; j++) begin
            logic [127:0] data;
            int place;
            place = (j == 0) ? 8 : (j - 1) % 9;
            for (int i = 0; i < 16; i++)
                case (place)
                    0:       data[8*i +: 8] = {4'(random.word()), 4'(other)};
                    1:       data[8*i +: 8] = {4'(random.word()), 4'(bank)};
                    7:       data[8*i +: 8] = {4'(j), 4'(bank)};
                    8:       data[8*i +: 8] = {4'(j), 4'(bank + 7)};
                    default: data[8*i +: 8] = {4'(j), 4'(bank + place)};
                endcase

            // Draw B again until its lane 0 misses in row 0 of the bank
            if (place == 1) begin
                logic [17:0] address;
                address = table_address(ngram_at(data, previous, 0), seeds);
                while (address[17:6] != 12'(256 * bank) || address[5:0] == 6'd0) begin
                    for (int i = 0; i < 16; i++)
                        data[8*i +: 8] = {4'(random.word()), 4'(bank)};
                    address = table_address(ngram_at(data, previous, 0), seeds);
                end
            end
            u_ingress.push(j == 0, j == 72, 4'h0, (j == 0) ? flow : 24'(random.word()), data);
            previous = data[127:104];
            if (place == 8)
                u_ingress.push_idle(16);
        end
        settle($sformatf("latency, head beat waiting outside bank %0d", bank));
        note($sformatf("latency: head beat waiting outside bank %0d, 8 rounds settled", bank));
        write_table_word(256 * bank, '1, 1'b0);
    endtask

    // Run a burst on every bank, each with a table write to its bank midway
    task automatic one_bank_bursts();
        note("latency: heavy beats in one bank between light ones, each bank in turn");
        for (int bank = 0; bank < 16; bank++) begin
            write_table_word(256 * bank, '1, 1'b0);
            write_table_word(256 * bank + 255, '1, 1'b0);
        end
        for (int bank = 0; bank < 16; bank++)
            one_bank_burst(bank);
        note("latency: a table write while heavy beats keep its bank busy, each bank in turn");
        for (int bank = 0; bank < 16; bank++)
            write_in_backlog(bank);
        note("latency: head beat waiting in another bank, each bank in turn");
        for (int bank = 0; bank < 16; bank++)
            head_elsewhere_rounds(bank);
        check_counters("latency, one-bank bursts");
    endtask

    // Packet edges, beats out of protocol, STATUS, ENABLE in mid-packet
    task automatic test_edges();
        logic [23:0] flow;
        note("edges: table rows 0 of every bank");
        set_up(8'h00, 1'b0, 50);
        u_receiver.delay = 2;

        // One-beat packets with every empty count
        for (int round = 0; round < 2; round++)
            for (int empty = 0; empty < 16; empty++) begin
                u_ingress.push(1'b1, 1'b1, 4'(empty), new_flow(), random.beat_data());
                u_ingress.push_idle(random.below(3));
            end

        // End beats with every empty count, n-grams across the beat boundary
        for (int empty = 0; empty < 16; empty++) begin
            int beats;
            flow = new_flow();
            beats = random.between(2, 3);
            for (int j = 0; j < beats; j++)
                u_ingress.push(j == 0, j == beats - 1, (j == beats - 1) ? 4'(empty) : 4'(random.word()),
                               (j == 0) ? flow : 24'(random.word()), random.beat_data());
        end
        void'(push_traffic(200, 4, 0, 0, 0));
        void'(push_traffic(200, 10, 0, 40, 20));
        note("edges: packet shapes queued");
        settle("edges, packet shapes");
        check_counters("edges, packet shapes");

        // Beats out of protocol
        u_ingress.push(1'b0, 1'b0, 4'h0, new_flow(), random.beat_data());
        u_ingress.push(1'b0, 1'b1, 4'h3, new_flow(), random.beat_data());
        flow = new_flow();
        u_ingress.push(1'b1, 1'b0, 4'h0, flow, random.beat_data());
        u_ingress.push(1'b0, 1'b0, 4'h0, flow, random.beat_data());
        u_ingress.push(1'b0, 1'b0, 4'h0, flow, random.beat_data());
        push_packet(3, 0, 0);
        u_ingress.push(1'b0, 1'b0, 4'h0, new_flow(), random.beat_data());
        u_ingress.push_idle(2);
        u_ingress.push(1'b0, 1'b1, 4'h0, new_flow(), random.beat_data());
        push_packet(2, 0, 0);
        settle("edges, beats out of protocol");
        check_counters("edges, beats out of protocol");

        // STATUS while a packet is open
        expect_status(32'h3, "edges, enabled and idle");
        flow = new_flow();
        u_ingress.push(1'b1, 1'b0, 4'h0, flow, random.beat_data());
        u_ingress.drain();
        #300.0;
        expect_status(32'h5, "edges, a packet open");
        u_ingress.push(1'b0, 1'b1, 4'h2, 24'(random.word()), random.beat_data());
        settle("edges, packet closed");
        expect_status(32'h3, "edges, packet closed");

        // STATUS bit 0 changes only at a start, and a discarded packet is not open
        note("edges: STATUS around a discarded packet");
        set_enable(1'b0);
        expect_status(32'h3, "edges, disabled after an enabled start");
        flow = new_flow();
        u_ingress.push(1'b1, 1'b0, 4'h0, flow, random.beat_data());
        u_ingress.drain();
        #300.0;
        expect_status(32'h2, "edges, a discarded packet open");
        set_enable(1'b1);
        u_ingress.push(1'b0, 1'b0, 4'h0, 24'(random.word()), random.beat_data());
        u_ingress.drain();
        #300.0;
        expect_status(32'h2, "edges, enabled inside a discarded packet");
        u_ingress.push(1'b0, 1'b1, 4'h5, 24'(random.word()), random.beat_data());
        settle("edges, discarded packet closed");
        expect_status(32'h2, "edges, discarded packet closed");
        push_packet(2, 0, 0);
        settle("edges, start after enabling");
        expect_status(32'h3, "edges, start after enabling");
        check_counters("edges, discarded packet");

        // ENABLE cleared in mid-packet
        push_packet(300, 0, 0);
        wait_sampled(40);
        set_enable(1'b0);
        void'(push_traffic(60, 8, 0, 0, 0));
        note("edges: disabled in mid-packet");
        settle("edges, disabled in mid-packet");
        check_counters("edges, disabled in mid-packet");
        expect_status(32'h2, "edges, disabled");

        // ENABLE set in mid-packet
        push_packet(300, 0, 0);
        wait_sampled(40);
        set_enable(1'b1);
        void'(push_traffic(100, 10, 0, 0, 0));
        note("edges: enabled in mid-packet");
        settle("edges, enabled in mid-packet");
        check_counters("edges, enabled in mid-packet");
        expect_status(32'h3, "edges, enabled again");
    endtask

    // Merged lookups and periodic payload that loses beats
    task automatic test_loss();
        logic [17:0][31:0] values;
        logic [63:0] plan [4096];
        bit planned [4096];
        logic [15:0] pairs [16][2];
        logic [17:0] forced [$];
        int closings_before;
        logic [31:0] dropped;
        logic [31:0] value;
        packet_record cut;
        note("loss: table rows 0 of every bank");
        for (int w = 0; w < 4096; w++) begin
            plan[w] = '0;
            planned[w] = 1'b0;
        end
        values = choose_seeds(8'h00, 1'b0);

        // Find for each bank two byte pairs whose n-grams fall in it at four addresses
        for (int bank = 0; bank < 16; bank++)
            for (int choice = 0; choice < 2; choice++) begin
                logic [17:0] even_address;
                logic [17:0] odd_address;
                bit taken;
                do begin
                    logic [7:0] x;
                    logic [7:0] y;
                    x = 8'(random.word());
                    y = 8'(random.word());
                    pairs[bank][choice] = {y, x};
                    even_address = table_address({x, y, x, y}, values);
                    odd_address = table_address({y, x, y, x}, values);
                    taken = 1'b0;
                    foreach (forced[f])
                        if (forced[f] == even_address || forced[f] == odd_address)
                            taken = 1'b1;
                end while (even_address[17:14] != 4'(bank) || odd_address[17:14] != 4'(bank)
                           || even_address == odd_address || taken);
                forced.push_back(even_address);
                forced.push_back(odd_address);
            end
        note("loss: two period-2 payloads found for every bank");

        write_seeds(values);
        plan_table(8'h00, 50, plan, planned);
        forced.push_back(table_address(32'h0, values));
        forced.push_back(table_address(32'hABAB_ABAB, values));
        foreach (forced[f])
            plan[forced[f][17:6]][forced[f][5:0]] = 1'b1;
        load_table(plan, planned);
        set_enable(1'b1);
        u_receiver.delay = 1;

        // Zero padding and runs of one byte cost one lookup a beat
        push_packet(200, 1, 0);
        push_packet(200, 2, 0);
        void'(push_traffic(400, 20, 5, 0, 0));
        note("loss: merged lookups queued at line rate");
        settle("loss, merged lookups");
        check_counters("loss, merged lookups");

        // Two lookups a beat on one bank lose beats. Each bank in turn fills the window, with
        // the two pairs alternating so that neighbouring slots wait on different addresses.
        loss_window = 1'b1;
        closings_before = board.closings;
        for (int bank = 0; bank < 16; bank++) begin
            period_pair = pairs[bank][0];
            period_other = pairs[bank][1];
            push_packet(100, 6, 0);
        end
        void'(push_traffic(150, 20, 0, 0, 0));
        u_ingress.push_idle(80);
        void'(push_traffic(40, 10, 0, 0, 0));
        note("loss: periodic payload queued at line rate");
        settle("loss, periodic payload");
        loss_window = 1'b0;
        u_registers.read(REG_BEATS_DROPPED, dropped);
        note($sformatf("loss: %0d beats dropped, %0d closing candidates", dropped, board.closings - closings_before));
        if (dropped == 0 || board.closings == closings_before)
            bench_fail("loss: periodic payload lost no beat or gave no closing candidate");
        check_counters("loss, periodic payload");
        expect_status(32'h3, "loss, after the loss");

        // Check that lrst_n alone keeps BEATS_DROPPED
        note($sformatf("loss: lrst_n alone with BEATS_DROPPED at %0d", dropped));
        #0.4;
        lrst_n = 1'b0;
        #(16.0 * lclk_period + 0.05);
        lrst_n = 1'b1;
        repeat (4)
            @(posedge lclk);
        expect_register(REG_BEATS_DROPPED, dropped, "loss, BEATS_DROPPED right after lrst_n alone");
        void'(push_traffic(60, 8, 0, 0, 0));
        settle("loss, traffic after lrst_n alone");
        expect_register(REG_BEATS_DROPPED, dropped, "loss, BEATS_DROPPED after lrst_n alone and traffic");
        check_counters("loss, after lrst_n alone");

        // Lose beats of a long periodic packet, then cut it with lrst_n before its end
        note("loss: FIFO loss and lrst_n in one packet");
        period_pair = pairs[5][0];
        period_other = pairs[5][1];
        loss_window = 1'b1;
        push_packet(800, 6, 0);
        wait_sampled(1);
        cut = current;
        if (cut == null)
            bench_fail("bench error: the periodic packet was not modelled");
        do
            u_registers.read(REG_BEATS_DROPPED, value);
        while (value == dropped && u_ingress.backlog() > 200);
        if (value == dropped)
            bench_fail($sformatf("loss: %s lost no beat in its first 600 beats", cut.name()));
        u_ingress.discard();
        repeat (2)
            @(posedge lclk);
        #0.3;
        lrst_n = 1'b0;
        loss_window = 1'b0;
        note($sformatf("loss: lrst_n asserted after beat %0d of %s, BEATS_DROPPED %0d", cut.beats() - 1, cut.name(), value));
        #(16.0 * lclk_period + 0.05);
        lrst_n = 1'b1;
        repeat (4)
            @(posedge lclk);
        push_packet(3, 0, 0);
        settle("loss, FIFO loss and lrst_n in one packet");
        if (cut.closing_flags !== (FLAG_LOSS | FLAG_TRUNC))
            bench_fail($sformatf("loss: %s lost beats at the FIFO and was then cut by lrst_n, but its closing candidate has flags %02h, expected %02h (loss and truncated)",
                                 cut.name(), cut.closing_flags, FLAG_LOSS | FLAG_TRUNC));
        check_counters("loss, FIFO loss and lrst_n in one packet");
        u_registers.read(REG_BEATS_DROPPED, dropped);

        // Check that prst_n alone clears BEATS_DROPPED and that drops from before it are not counted again
        note($sformatf("loss: prst_n alone with BEATS_DROPPED at %0d", dropped));
        @(posedge pclk);
        #0.3;
        prst_n = 1'b0;
        #(48.0 * pclk_period + 0.05);
        prst_n = 1'b1;
        repeat (4)
            @(posedge rclk);
        expect_register(REG_BEATS_DROPPED, 32'h0, "loss, BEATS_DROPPED right after prst_n alone");
        write_seeds(values);
        set_enable(1'b1);
        void'(push_traffic(60, 8, 0, 0, 0));
        settle("loss, traffic after prst_n alone");
        expect_register(REG_BEATS_DROPPED, 32'h0, "loss, BEATS_DROPPED after prst_n alone and traffic");
        check_counters("loss, after prst_n alone");
    endtask

    // Register kinds, address decode, table writes and probes during traffic
    task automatic test_registers();
        logic [31:0] value;
        logic [15:0] unmapped [$];
        logic [17:0][31:0] values;
        int used [$];
        note("registers: reset values");
        expect_register(REG_ID, ID_VALUE, "ID");
        expect_register(REG_STATUS, 32'h2, "STATUS after reset");
        check_register_model("reset values");
        for (int c = 0; c < COUNTERS; c++)
            expect_register(counter_address(c), 32'h0, $sformatf("%s after reset", counter_name(c)));

        // Read and write registers
        note("registers: read and write");
        value = random.word() & 32'hFFFF_FFFE;
        u_registers.write(REG_CONTROL, value);
        expect_register(REG_CONTROL, 32'h0, "CONTROL written with bit 0 clear");
        value = random.word();
        if (value[7:0] == 0)
            value[0] = 1'b1;
        u_registers.write(REG_HANDOFF_CREDITS, value);
        credit_limit = int'(value[7:0]);
        u_receiver.limit = credit_limit;
        value = random.word();
        u_registers.write(REG_TABLE_ADDR, value);
        table_address_model = value[17:0];
        u_registers.write(REG_TABLE_DATA_LO, random.word());
        u_registers.write(REG_TABLE_DATA_LO, value ^ 32'h5A5A_F00F);
        table_low_model = value ^ 32'h5A5A_F00F;
        for (int k = 0; k < 18; k++)
            values[k] = random.word();
        write_seeds(values);
        check_register_model("read and write");
        u_registers.write(REG_TABLE_DATA_HI, ~value);
        table_high_model = ~value;
        table_word[table_address_model[17:6]] = {table_high_model, table_low_model};
        table_known[table_address_model[17:6]] = 1'b1;
        probe(table_address_model);
        probe({table_address_model[17:6], 6'(random.word())});
        probe({table_address_model[17:6], 6'(random.word())});
        check_register_model("table word written");

        // Low address bits are ignored
        expect_register(REG_ID | 16'h1, ID_VALUE, "ID at offset 1");
        expect_register(REG_ID | 16'h2, ID_VALUE, "ID at offset 2");
        expect_register(REG_ID | 16'h3, ID_VALUE, "ID at offset 3");
        value = random.word();
        u_registers.write(REG_HASH_SEED + 16'd20 + 16'd3, value);
        seeds[5] = value;
        expect_register(REG_HASH_SEED + 16'd20 + 16'd1, value, "HASH_SEED[5] at offset 1");

        // Unmapped addresses read zero and ignore writes
        for (logic [15:0] address = 16'h0068; address < 16'h0080; address += 4)
            unmapped.push_back(address);
        unmapped.push_back(16'h009C);
        unmapped.push_back(16'h00A0);
        unmapped.push_back(16'h00FC);
        for (int b = 8; b < 16; b++) begin
            unmapped.push_back(16'(1 << b) | REG_CONTROL);
            unmapped.push_back(16'(1 << b) | REG_HASH_SEED);
            unmapped.push_back(16'(1 << b) | REG_BEATS);
        end
        unmapped.push_back(16'hFFFC);
        note($sformatf("registers: %0d unmapped addresses", unmapped.size()));
        foreach (unmapped[u]) begin
            u_registers.write(unmapped[u], random.word() | 32'h1);
            expect_register(unmapped[u], 32'h0, $sformatf("unmapped %04h", unmapped[u]));
        end
        check_register_model("after writes to unmapped addresses");
        for (int c = 0; c < COUNTERS; c++)
            expect_register(counter_address(c), 32'h0, $sformatf("%s after unmapped writes", counter_name(c)));

        // Read-only registers ignore writes
        u_registers.write(REG_ID, random.word());
        u_registers.write(REG_STATUS, random.word());
        expect_register(REG_ID, ID_VALUE, "ID after a write");
        expect_status(32'h2, "STATUS after a write");

        // HANDOFF_CREDITS is ignored while enabled
        u_registers.write(REG_CONTROL, 32'h1);
        enable_model = 1'b1;
        u_registers.write(REG_HANDOFF_CREDITS, 32'(credit_limit) ^ 32'h0000_00A5);
        expect_register(REG_HANDOFF_CREDITS, 32'(credit_limit), "HANDOFF_CREDITS written while enabled");
        u_registers.write(REG_CONTROL, 32'h0);
        enable_model = 1'b0;
        write_credits(8);
        expect_register(REG_HANDOFF_CREDITS, 32'h8, "HANDOFF_CREDITS restored");

        // Table writes and probes during traffic
        note("registers: table writes and probes during traffic");
        set_up(8'h3C, 1'b0, 50);
        for (int w = 0; w < 4096; w++)
            if (table_known[w] && w[7:0] != 0 && w[7:0] != 8'h3C)
                table_known[w] = 1'b0;
        for (int w = 0; w < 4096; w++)
            if (table_known[w])
                used.push_back(w);
        u_receiver.delay = 2;
        void'(push_traffic(1400, 16, 0, 10, 20));
        while (u_ingress.backlog() > 100) begin
            int word;
            word = used[random.below(used.size())];
            probe({12'(word), 6'(random.word())});
            word = used[random.below(used.size())];
            write_table_word(word, table_data(50), 1'b1);
        end
        settle("registers, table access during traffic");
        check_counters("registers, table access during traffic");

        // Counters clear on write
        for (int c = 0; c < COUNTERS; c++) begin
            clear_counter(c);
            expect_register(counter_address(c), 32'h0, $sformatf("%s after a write", counter_name(c)));
            check_counters($sformatf("after clearing %s", counter_name(c)));
        end
        check_register_model("after traffic");
        expect_status(32'h3, "registers, idle");
    endtask

    // Credit limits, the bypass, and a full candidate queue
    task automatic test_queue();
        int limits [3] = '{1, 2, 5};
        int base;
        logic [31:0] value;
        logic [31:0] written;
        int matched_before;
        int expected;
        note("queue: table rows 0 of every bank, three quarters of the bits set");
        set_up(8'h00, 1'b0, 75);

        foreach (limits[l]) begin
            int limit;
            limit = limits[l];
            set_enable(1'b0);
            write_credits(limit);
            expect_register(REG_HANDOFF_CREDITS, 32'(limit), "HANDOFF_CREDITS");
            set_enable(1'b1);
            u_registers.write(REG_HANDOFF_CREDITS, 32'(limit + 3));
            expect_register(REG_HANDOFF_CREDITS, 32'(limit), "HANDOFF_CREDITS written while enabled");

            for (int round = 0; round < 2; round++) begin
                // Withhold credits; exactly the limit may leave
                u_receiver.hold = 1'b1;
                base = int'(u_receiver.received);
                push_packet(12, 0, 0);
                u_ingress.drain();
                repeat (300)
                    @(negedge pclk);
                if (int'(u_receiver.received) - base != limit)
                    bench_fail($sformatf("queue: %0d words sent without credits, HANDOFF_CREDITS %0d",
                                         int'(u_receiver.received) - base, limit));
                u_registers.read(REG_STATUS, value);
                if (value[1] !== 1'b0)
                    bench_fail($sformatf("queue: STATUS %08h shows idle with candidates queued", value));
                u_receiver.backlog = candidates_of(board.queue[board.queue.size() - 1]) - limit;
                u_receiver.hold = 1'b0;
                u_receiver.delay = random.between(0, 4);
                u_receiver.stall_percent = 30;
                settle($sformatf("queue, HANDOFF_CREDITS %0d", limit));
                u_receiver.stall_percent = 0;

                // Credits beyond the count are ignored
                u_receiver.spurious = 3;
                repeat (20)
                    @(negedge pclk);
            end

            // Uncredited words do not clear STATUS idle
            u_receiver.hold = 1'b1;
            base = int'(u_receiver.received);
            u_ingress.push(1'b1, 1'b1, 4'h0, new_flow(), random.beat_data());
            u_ingress.drain();
            repeat (100)
                @(negedge pclk);
            expected = candidates_of(board.queue[board.queue.size() - 1]);
            if (int'(u_receiver.received) - base != expected)
                bench_fail($sformatf("queue: %0d words sent for a one-beat packet with %0d candidates, credits withheld",
                                     int'(u_receiver.received) - base, expected));
            expect_status(32'h3, $sformatf("queue, %0d words uncredited", u_receiver.outstanding));
            u_receiver.hold = 1'b0;
            settle($sformatf("queue, idle with HANDOFF_CREDITS %0d", limit));
            note($sformatf("queue: HANDOFF_CREDITS %0d held, longest wait to send %0d cycles", limit, u_receiver.longest_wait));
        end

        // A new candidate right behind one being read
        for (int limit = 1; limit <= 2; limit++) begin
            set_enable(1'b0);
            write_credits(limit);
            set_enable(1'b1);
            for (int delay = 0; delay < 6; delay++) begin
                u_receiver.delay = delay;
                void'(push_traffic(40, 3, 0, 30, 50));
                settle($sformatf("queue, bypass with HANDOFF_CREDITS %0d and credit delay %0d", limit, delay));
            end

            // Return credits at random, so that some come just after a candidate is buffered
            u_receiver.delay = 0;
            u_receiver.stall_percent = 40;
            void'(push_traffic(80, 3, 0, 30, 50));
            settle($sformatf("queue, random credits with HANDOFF_CREDITS %0d", limit));
            u_receiver.stall_percent = 0;
        end
        note("queue: bypass cases done");
        check_counters("queue, credit limits");

        // Starve the link until the queue fills and the FIFO loses beats
        set_enable(1'b0);
        write_credits(4);
        set_enable(1'b1);
        u_receiver.delay = 1;
        clear_counters();
        board.words_before_first_loss = -1;
        matched_before = board.matched_words;
        u_receiver.hold = 1'b1;
        loss_window = 1'b1;
        base = push_traffic(760, 40, 0, 0, 0);
        note($sformatf("queue: %0d beats queued with credits withheld", base));
        u_ingress.drain();
        repeat (400)
            @(negedge pclk);
        u_registers.read(REG_CANDIDATES_WRITTEN, written);
        expect_register(REG_CANDIDATES_SENT, 32'h4, "queue, CANDIDATES_SENT while starved");
        u_registers.read(REG_BEATS_DROPPED, value);
        if (value == 0)
            bench_fail("queue: no beat dropped with the candidate queue full");
        note($sformatf("queue: starved with %0d candidates written and %0d beats dropped", written, value));
        u_registers.read(REG_STALL_CYCLES, value);
        if (value == 0)
            bench_fail("queue: STALL_CYCLES is 0 with the candidate queue full");
        u_registers.read(REG_STATUS, value);
        if (value[1] !== 1'b0)
            bench_fail($sformatf("queue: STATUS %08h shows idle with the queue full", value));
        if (written < 512 + 4 || written > 512 + 4 + 16)
            bench_fail($sformatf("queue: %0d candidates written when full, expected 516 to 532", written));
        u_receiver.backlog = int'(written) - 4;
        u_receiver.hold = 1'b0;

        // Restart the quiet count, which ran through the starved period, so
        // that the next start waits for the queue to drain and the FIFO to
        // have room again
        u_receiver.idle_cycles = 0;
        u_receiver.wait_quiet(400);

        // A start after the loss closes the packet that lost beats
        push_packet(4, 0, 0);
        settle("queue, full");
        loss_window = 1'b0;
        if (board.words_before_first_loss - matched_before < 512 + 4)
            bench_fail($sformatf("queue: first loss after only %0d candidates",
                                 board.words_before_first_loss - matched_before));
        check_counters("queue, full");

        set_enable(1'b0);
        write_credits(8);
        set_enable(1'b1);
        void'(push_traffic(100, 10, 0, 0, 0));
        settle("queue, after the full queue");
        check_counters("queue, after the full queue");
    endtask

    // Read one table bit through PROBE
    task automatic read_table_bit(logic [17:0] address, output bit value);
        logic [31:0] data;
        u_registers.write(REG_TABLE_ADDR, 32'(address));
        table_address_model = address;
        u_registers.write(REG_PROBE, random.word());
        u_registers.read(REG_PROBE, data);
        if (data[31:1] != 0)
            bench_fail($sformatf("PROBE of table bit %05h reads %08h, bits 31:1 must be zero", address, data));
        probe_model = data[0];
        value = data[0];
    endtask

    // Table writes that took effect against prst_n
    int table_writes_taken = 0;

    // Write the complement of table word target with prst_n falling at a set point of the
    // TABLE_DATA_HI access. Bits 3 and 40 of the word differ from bits 17 and 59, so a word
    // that is neither old nor new, zero included, shows in the four bits probed. Row 0 of
    // the word's bank and of bank 0 hold ones at bits 5 and 37, where a write with the
    // registers already reset would land.
    task automatic table_write_against_prst(int target, int rclk_edges, int pclk_edges);
        int          probed [4] = '{3, 17, 40, 59};
        int          guards [2];
        logic [63:0] old_word;
        logic [63:0] new_word;
        logic [31:0] value;
        bit          completed;
        bit [3:0]    seen;
        bit [3:0]    old_bits;
        bit [3:0]    new_bits;
        bit          guard_bit;
        realtime     taken;
        string       where;
        old_word = table_word[target];
        new_word = ~old_word;
        u_registers.write(REG_TABLE_ADDR, {14'b0, 12'(target), 6'(random.word())});
        u_registers.write(REG_TABLE_DATA_LO, new_word[31:0]);

        // Assert prst_n alone during the write
        fork
            u_registers.access(1'b1, REG_TABLE_DATA_HI, new_word[63:32], value, completed);
            begin
                @(u_registers.raised);
                @(posedge rclk);
                taken = $realtime;
                repeat (rclk_edges - 1)
                    @(posedge rclk);
                repeat (pclk_edges)
                    @(posedge pclk);
                #0.2;
                prst_n = 1'b0;
                where = $sformatf("prst_n fell %0.2f ns after the rclk edge that took the request", $realtime - taken);
                #(48.0 * pclk_period + 0.05);
                prst_n = 1'b1;
            end
        join
        if (!completed)
            bench_fail($sformatf("resets: a TABLE_DATA_HI write was not acknowledged; %s", where));

        // Check that the write was not taken again after the reset
        u_registers.read(REG_TABLE_DATA_HI, value);
        if (value !== 32'h0)
            bench_fail($sformatf("resets: TABLE_DATA_HI reads %08h after prst_n, expected 0 from the reset; %s", value, where));

        // Probe the word; it must be the old or the new word
        foreach (probed[b]) begin
            read_table_bit({12'(target), 6'(probed[b])}, seen[b]);
            old_bits[b] = old_word[probed[b]];
            new_bits[b] = new_word[probed[b]];
        end
        if (seen == new_bits) begin
            table_word[target] = new_word;
            table_writes_taken++;
        end else if (seen != old_bits)
            bench_fail($sformatf("resets: table word %03h is torn after its TABLE_DATA_HI write met prst_n: bits 3, 17, 40 and 59 read %b %b %b %b, the old word %016h gives %b %b %b %b and the new word %016h gives %b %b %b %b; %s",
                                 target, seen[0], seen[1], seen[2], seen[3],
                                 old_word, old_bits[0], old_bits[1], old_bits[2], old_bits[3],
                                 new_word, new_bits[0], new_bits[1], new_bits[2], new_bits[3], where));

        // Probe row 0 of the word's bank and of bank 0
        guards[0] = target & 32'hF00;
        guards[1] = 0;
        foreach (guards[g])
            for (int bit_index = 5; bit_index < 64; bit_index += 32) begin
                read_table_bit({12'(guards[g]), 6'(bit_index)}, guard_bit);
                if (guard_bit !== table_word[guards[g]][bit_index])
                    bench_fail($sformatf("resets: table word %03h (row 0 of bank %0d) bit %0d reads %0d, expected %0d, after a TABLE_DATA_HI write to word %03h met prst_n; %s",
                                         guards[g], guards[g] / 256, bit_index, guard_bit,
                                         table_word[guards[g]][bit_index], target, where));
            end
    endtask

    // Each reset alone in mid-traffic, with an access right after it
    task automatic test_resets();
        logic [31:0] value;
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] dropped;
        bit completed;
        int base;
        int fall_base;
        int word;
        logic [63:0] new_word;
        bit saw_old;
        bit saw_new;
        int target;
        note("resets: table rows 0 of every bank");
        set_up(8'h00, 1'b0, 75);
        u_receiver.delay = 1;
        void'(push_traffic(100, 10, 0, 0, 0));
        settle("resets, warm-up");
        u_registers.read(REG_BEATS_DROPPED, dropped);

        // lrst_n alone in mid-packet; starts on edges 1 to 3 after it are lost, edge 4 is taken
        note("resets: lrst_n alone in mid-packet");
        push_packet(80, 0, 0);
        wait_sampled(30);
        start_edges.delete();
        @(negedge lclk);
        #0.2;
        lrst_n = 1'b0;
        u_ingress.discard();
        u_ingress.push_idle(15);
        for (int q = 0; q < 3; q++)
            u_ingress.push(1'b1, 1'b1, 4'h0, new_flow(), random.beat_data());
        push_packet(5, 0, 0);
        fork
            expect_register(REG_CONTROL, 32'h1, "CONTROL during lrst_n");
            begin
                #(16.0 * lclk_period);
                lrst_n = 1'b1;
            end
        join
        settle("resets, after lrst_n");
        if (start_edges.size() < 4 || start_edges[0] != 1 || start_edges[3] != 4)
            bench_fail($sformatf("bench error: starts after lrst_n fell on edges %p, not 1 to 4", start_edges));
        expect_register(REG_BEATS_DROPPED, dropped, "BEATS_DROPPED through lrst_n");
        check_counters("resets, after lrst_n");

        // lrst_n with no packet open gives no closing candidate
        #0.4;
        lrst_n = 1'b0;
        #20.5;
        lrst_n = 1'b1;
        repeat (3)
            @(posedge lclk);
        void'(push_traffic(30, 5, 0, 0, 0));
        settle("resets, lrst_n while idle");
        check_counters("resets, lrst_n while idle");

        // prst_n alone in mid-traffic, outstanding words on the link, credit and access right after
        note("resets: prst_n alone in mid-traffic");
        u_receiver.delay = 40;
        void'(push_traffic(300, 20, 0, 0, 0));
        #150.0;
        @(posedge pclk);
        #0.3;
        prst_n = 1'b0;
        fall_base = beats_sampled;
        #(41.0 - 2.0 * lclk_period);
        base = beats_sampled;
        fork
            count_late_drops($realtime + 2.0 * lclk_period);
        join_none
        u_ingress.discard();
        repeat (8)
            u_ingress.push(1'b0, 1'b0, 4'h0, 24'(random.word()), random.beat_data());
        void'(push_traffic(60, 20, 0, 0, 0));
        #(2.0 * lclk_period);
        u_receiver.credit_after_reset = 1'b1;
        prst_n = 1'b1;
        new_value = random.word();
        u_registers.write(REG_HASH_SEED + 16'd20, new_value);
        seeds[5] = new_value;
        u_receiver.delay = 1;
        settle("resets, after prst_n");

        // Beats lost while prst_n is asserted are not counted, and those discarded after it are
        if (base - fall_base < 20)
            bench_fail($sformatf("bench error: only %0d beats sampled during prst_n, too few to fill the FIFO", base - fall_base));
        board.add(COUNT_DROPPED, drop_floor, drop_limit);
        u_registers.read(REG_BEATS_DROPPED, value);
        note($sformatf("resets: %0d beats sampled during prst_n, BEATS_DROPPED %0d, expected %0d to %0d",
                       base - fall_base, value, drop_floor, drop_limit));
        check_register_model("after prst_n alone");
        expect_status(32'h2, "after prst_n alone");
        check_counters("after prst_n alone");

        // The table survives prst_n
        for (int p = 0; p < 6; p++) begin
            do
                word = random.below(4096);
            while (!table_known[word]);
            probe({12'(word), 6'(random.word())});
        end

        // The link count restarts from zero
        write_seeds(choose_seeds(8'h00, 1'b0));
        set_enable(1'b1);
        u_receiver.hold = 1'b1;
        base = int'(u_receiver.received);
        push_packet(20, 0, 0);
        u_ingress.drain();
        repeat (300)
            @(negedge pclk);
        if (int'(u_receiver.received) - base != 8)
            bench_fail($sformatf("resets: %0d words sent without credits after prst_n, expected 8",
                                 int'(u_receiver.received) - base));
        u_receiver.hold = 1'b0;
        settle("resets, link after prst_n");
        check_counters("resets, link after prst_n");

        // rrst_n alone during an access with traffic running
        note("resets: rrst_n alone during accesses");
        void'(push_traffic(400, 20, 0, 5, 10));
        for (int round = 0; round < 3; round++) begin
            old_value = table_low_model;
            new_value = ~old_value ^ random.word();
            fork
                u_registers.access(1'b1, REG_TABLE_DATA_LO, new_value, value, completed);
                begin
                    @(u_registers.raised);
                    repeat (round + 2)
                        @(posedge rclk);
                    #1.1;
                    rrst_n = 1'b0;
                    #(4.0 * rclk_period);
                    rrst_n = 1'b1;
                end
            join
            u_registers.read(REG_TABLE_DATA_LO, value);
            if (value !== old_value && value !== new_value)
                bench_fail($sformatf("resets: TABLE_DATA_LO reads %08h after an abandoned write of %08h over %08h",
                                     value, new_value, old_value));
            table_low_model = value;
        end
        settle("resets, after rrst_n");
        check_counters("resets, after rrst_n");

        // An abandoned table write lands whole or not at all
        do
            word = random.below(4096);
        while (!table_known[word]);
        new_word = ~table_word[word];
        u_registers.write(REG_TABLE_ADDR, {14'b0, 12'(word), 6'b0});
        table_address_model = {12'(word), 6'b0};
        u_registers.write(REG_TABLE_DATA_LO, new_word[31:0]);
        table_low_model = new_word[31:0];
        fork
            u_registers.access(1'b1, REG_TABLE_DATA_HI, new_word[63:32], value, completed);
            begin
                @(u_registers.raised);
                repeat (3)
                    @(posedge rclk);
                #1.1;
                rrst_n = 1'b0;
                #(4.0 * rclk_period);
                rrst_n = 1'b1;
            end
        join
        u_registers.read(REG_TABLE_DATA_HI, value);
        if (value !== table_high_model && value !== new_word[63:32])
            bench_fail($sformatf("resets: TABLE_DATA_HI reads %08h after an abandoned write", value));
        table_high_model = value;
        saw_old = 1'b0;
        saw_new = 1'b0;
        for (int b = 0; b < 64; b += 9) begin
            u_registers.write(REG_TABLE_ADDR, {14'b0, 12'(word), 6'(b)});
            table_address_model = {12'(word), 6'(b)};
            u_registers.write(REG_PROBE, 32'h0);
            u_registers.read(REG_PROBE, value);
            probe_model = value[0];
            if (value[31:1] != 0)
                bench_fail($sformatf("resets: PROBE reads %08h", value));
            if (value[0] == table_word[word][b])
                saw_old = 1'b1;
            else
                saw_new = 1'b1;
        end
        if (saw_old && saw_new)
            bench_fail($sformatf("resets: table word %03h holds a mix of the old and new word after an abandoned write", word));
        if (saw_new)
            table_word[word] = new_word;
        if (saw_new)
            note("resets: the abandoned table write took effect");
        else
            note("resets: the abandoned table write had no effect");
        check_register_model("after rrst_n");

        // Assert prst_n in each pclk cycle after a TABLE_DATA_HI request is taken, then in each later rclk cycle
        note("resets: prst_n alone across a table write");
        target = 256 * random.between(1, 15) + random.between(1, 255);
        write_table_word(target, (table_data(50) | 64'h0000_0100_0000_0008) & ~64'h0800_0000_0002_0000, 1'b0);
        write_table_word(target & 32'hF00, table_word[target & 32'hF00] | 64'h0000_0020_0000_0020, 1'b0);
        write_table_word(0, table_word[0] | 64'h0000_0020_0000_0020, 1'b0);
        table_writes_taken = 0;
        for (int k = 0; k < 24; k++)
            table_write_against_prst(target, 1, k);
        for (int k = 2; k < 10; k++)
            table_write_against_prst(target, k, 0);
        note($sformatf("resets: table word %03h written whole by %0d of 32 writes against prst_n, untouched by the rest",
                       target, table_writes_taken));
        check_register_model("after prst_n across a table write");
    endtask

    // One access raised after prst_n falls. prst_n falls phase ns after an rclk edge, and the
    // access is raised on the falling edge that follows edges more rising edges, so it is
    // sampled on rising edge edges + 1 after the fall. With a phase above half a period the
    // access sampled on the first edge was raised before prst_n fell.
    task automatic access_against_prst_fall(bit write, realtime length, realtime phase, int edges,
                                            ref string failures [$]);
        logic [15:0] address;
        logic [31:0] data;
        logic [31:0] value;
        logic [31:0] expected;
        bit          completed;
        bit          strict;
        bit          legal;
        realtime     fall;
        realtime     rise;
        realtime     raised;
        realtime     sampled;
        realtime     acknowledged;
        longint      pclk_at_fall;
        longint      pclk_at_sample;
        string       kind;
        string       order;
        string       verdict;
        string       where;
        string       outcome;
        address = write ? REG_TABLE_DATA_LO : REG_ID;
        data = random.word() | 32'h1;

        // Assert prst_n and raise the access
        @(posedge rclk);
        fork
            begin
                #(phase);
                prst_n = 1'b0;
                fall = $realtime;
                pclk_at_fall = pclk_cycles;
                #(length);
                prst_n = 1'b1;
                rise = $realtime;
            end
            begin
                repeat (edges)
                    @(posedge rclk);
                fork
                    u_registers.access(write, address, data, value, completed);
                    begin
                        @(u_registers.raised);
                        raised = $realtime;
                        @(posedge rclk);
                        sampled = $realtime;
                        pclk_at_sample = pclk_cycles;
                        @(posedge reg_ack);
                        acknowledged = $realtime;
                    end
                join
            end
        join
        if (!completed)
            bench_fail("sweep: an access raised against prst_n was not acknowledged");

        // Read the write back once the core has left reset
        if (write) begin
            u_registers.read(REG_TABLE_DATA_LO, value);
            table_low_model = value;
        end

        // An access that reaches the bridge after the third pclk edge of the reset must wait
        // and be performed after it. Earlier ones may also end with zero, the reset value.
        strict = raised > fall && pclk_at_sample - pclk_at_fall >= 3;
        expected = write ? data : ID_VALUE;
        legal = value === expected || (!strict && value === 32'h0);
        if (strict && acknowledged < rise)
            legal = 1'b0;

        // Describe the case with string variables, since a choice between literals pads the shorter one
        kind = "read";
        if (write)
            kind = "write";
        order = "after";
        if (raised < fall)
            order = "before";
        where = $sformatf("%s of %04h raised %0.2f ns %s prst_n fell, sampled on rclk edge %0d after the fall (%0.2f ns, %0d pclk edges), prst_n held %0.2f ns",
                          kind, address, (raised > fall) ? raised - fall : fall - raised, order, edges + 1,
                          sampled - fall, pclk_at_sample - pclk_at_fall, length);
        order = "after";
        if (acknowledged < rise)
            order = "before";
        outcome = $sformatf("reg_ack rose %0.2f ns after the fall, %s prst_n rose; the %s reads %08h, expected %08h",
                            acknowledged - fall, order, kind, value, expected);
        if (!strict)
            outcome = {outcome, " or 0"};
        verdict = "allowed";
        if (!legal)
            verdict = "not allowed";
        note($sformatf("sweep: %s: %s: %s", verdict, where, outcome));
        if (!legal)
            failures.push_back($sformatf("%s: %s", where, outcome));
    endtask

    // Accesses raised in each rclk cycle from prst_n falling to a few cycles after it rises
    task automatic access_after_prst_fall();
        realtime lengths [2];
        realtime phases [2] = '{3.3, 8.5};
        string   failures [$];
        int      cases;
        note("sweep: register accesses raised after prst_n falls");
        lengths[0] = 48.0 * pclk_period + 0.05;
        lengths[1] = 12.0 * rclk_period;
        cases = 0;
        foreach (lengths[l])
            foreach (phases[p])
                for (int write = 1; write >= 0; write--)
                    for (int edges = 0; edges < int'($ceil(lengths[l] / rclk_period)) + 4; edges++) begin
                        access_against_prst_fall(write[0], lengths[l], phases[p], edges, failures);
                        cases++;
                    end
        note($sformatf("sweep: %0d of %0d accesses raised against prst_n ended as the register port allows",
                       cases - failures.size(), cases));
        check_register_model("after accesses raised against prst_n");
        if (failures.size() > 0)
            bench_fail($sformatf("sweep: %0d of %0d accesses raised against prst_n were not performed after the reset; first: %s",
                                 failures.size(), cases, failures[0]));
    endtask

    // TABLE_DATA_HI writes against prst_n by outcome
    int high_writes_before = 0;
    int high_writes_dropped = 0;
    int high_writes_word_zero = 0;

    // One TABLE_DATA_HI write raised on the falling rclk edge after edges rising edges, with
    // prst_n falling phase ns after the second. A write that waits through the reset is
    // performed with TABLE_ADDR and TABLE_DATA_LO at their reset values, so it lands in word 0
    // as {HI, 0}. The target word holds zeros at bits 3 and 40 and ones at bits 17 and 59 and
    // is written with its complement. Word 0 holds the complement of {HI, 0} at those bits, so
    // a torn word, a word of zeros or a write to both words shows in the bits probed. Bit 40
    // is set in every HI of this step and clear in word 1, which catches a write one word off.
    task automatic high_write_against_prst_fall(realtime length, realtime phase, int edges,
                                                ref string failures [$]);
        int          probed [4] = '{3, 17, 40, 59};
        int          target;
        logic [63:0] old_target;
        logic [63:0] new_target;
        logic [63:0] old_zero;
        logic [63:0] new_zero;
        logic [31:0] value;
        logic [31:0] high_after;
        bit          completed;
        bit          strict;
        bit          guard;
        bit [3:0]    target_seen;
        bit [3:0]    zero_seen;
        bit [3:0]    target_old_bits;
        bit [3:0]    target_new_bits;
        bit [3:0]    zero_old_bits;
        bit [3:0]    zero_new_bits;
        int          outcome;
        realtime     fall;
        realtime     rise;
        realtime     raised;
        realtime     acknowledged;
        longint      pclk_at_fall;
        longint      pclk_at_sample;
        string       order;
        string       where;
        string       result;

        // Give word 0 and the target known contents, then load TABLE_ADDR and TABLE_DATA_LO
        target = random.between(2, 4095);
        old_target = (table_data(50) | 64'h0800_0000_0002_0000) & ~64'h0000_0100_0000_0008;
        new_target = ~old_target;
        new_zero = {new_target[63:32], 32'h0};
        old_zero = (table_data(50) | 64'h0800_0000_0002_0008) & ~64'h0000_0100_0000_0000;
        write_table_word(0, old_zero, 1'b0);
        write_table_word(target, old_target, 1'b0);
        u_registers.write(REG_TABLE_DATA_LO, new_target[31:0]);
        table_low_model = new_target[31:0];

        // Assert prst_n and raise the write
        @(posedge rclk);
        fork
            begin
                repeat (2)
                    @(posedge rclk);
                #(phase);
                prst_n = 1'b0;
                fall = $realtime;
                pclk_at_fall = pclk_cycles;
                #(length);
                prst_n = 1'b1;
                rise = $realtime;
            end
            begin
                repeat (edges)
                    @(posedge rclk);
                fork
                    u_registers.access(1'b1, REG_TABLE_DATA_HI, new_target[63:32], value, completed);
                    begin
                        @(u_registers.raised);
                        raised = $realtime;
                        @(posedge rclk);
                        pclk_at_sample = pclk_cycles;
                        @(posedge reg_ack);
                        acknowledged = $realtime;
                    end
                join
            end
        join
        order = "after";
        if (raised < fall)
            order = "before";
        where = $sformatf("TABLE_DATA_HI write to word %03h raised %0.2f ns %s prst_n fell, prst_n held %0.2f ns",
                          target, (raised > fall) ? raised - fall : fall - raised, order, length);
        if (!completed)
            bench_fail($sformatf("sweep: a %s was not acknowledged", where));

        // Read back TABLE_DATA_HI and the probed bits of the target, word 0 and word 1
        u_registers.read(REG_TABLE_DATA_HI, high_after);
        table_high_model = high_after;
        foreach (probed[b]) begin
            read_table_bit({12'(target), 6'(probed[b])}, target_seen[b]);
            read_table_bit({12'h000, 6'(probed[b])}, zero_seen[b]);
            target_old_bits[b] = old_target[probed[b]];
            target_new_bits[b] = new_target[probed[b]];
            zero_old_bits[b] = old_zero[probed[b]];
            zero_new_bits[b] = new_zero[probed[b]];
        end
        read_table_bit({12'h001, 6'd40}, guard);

        // Accept the write whole before the reset, not at all, or after it in word 0. Only the
        // last also leaves HI in TABLE_DATA_HI, since the reset clears the register.
        outcome = -1;
        if (target_seen == target_new_bits && zero_seen == zero_old_bits && high_after === 32'h0)
            outcome = 0;
        else if (target_seen == target_old_bits && zero_seen == zero_old_bits && high_after === 32'h0)
            outcome = 1;
        else if (target_seen == target_old_bits && zero_seen == zero_new_bits && high_after === new_target[63:32])
            outcome = 2;
        if (guard !== table_word[1][40])
            outcome = -1;

        // A write that reaches the bridge after the third pclk edge of the reset must wait for it
        strict = raised > fall && pclk_at_sample - pclk_at_fall >= 3;
        if (strict && (outcome != 2 || acknowledged < rise))
            outcome = -1;

        // Keep the table model in step
        case (outcome)
            0: begin
                table_word[target] = new_target;
                high_writes_before++;
                result = "written whole before the reset";
            end
            1: begin
                high_writes_dropped++;
                result = "not performed";
            end
            2: begin
                table_word[0] = new_zero;
                high_writes_word_zero++;
                result = "performed after the reset as {HI, 0} in word 0";
            end
            default: begin
                result = $sformatf("not allowed: target bits 3, 17, 40 and 59 read %b %b %b %b (old %b %b %b %b, new %b %b %b %b), word 0 reads %b %b %b %b (old %b %b %b %b, {HI, 0} %b %b %b %b), word 1 bit 40 reads %0d (expected %0d), TABLE_DATA_HI reads %08h (HI %08h), reg_ack rose %0.2f ns after the fall",
                                   target_seen[0], target_seen[1], target_seen[2], target_seen[3],
                                   target_old_bits[0], target_old_bits[1], target_old_bits[2], target_old_bits[3],
                                   target_new_bits[0], target_new_bits[1], target_new_bits[2], target_new_bits[3],
                                   zero_seen[0], zero_seen[1], zero_seen[2], zero_seen[3],
                                   zero_old_bits[0], zero_old_bits[1], zero_old_bits[2], zero_old_bits[3],
                                   zero_new_bits[0], zero_new_bits[1], zero_new_bits[2], zero_new_bits[3],
                                   guard, table_word[1][40], high_after, new_target[63:32], acknowledged - fall);
                if (strict)
                    result = {result, "; it arrived during the reset, so it must be performed after it in word 0"};
                failures.push_back($sformatf("%s: %s", where, result));

                // Restore word 1 so that the next write is judged on its own
                if (guard !== table_word[1][40])
                    write_table_word(1, table_word[1], 1'b0);
            end
        endcase
        note($sformatf("sweep: %s: %s", where, result));
    endtask

    // TABLE_DATA_HI writes raised in each rclk cycle around the prst_n fall
    task automatic high_write_after_prst_fall();
        realtime lengths [2];
        realtime phases [2] = '{3.3, 8.5};
        string   failures [$];
        int      cases;
        note("sweep: TABLE_DATA_HI writes raised as prst_n falls");
        lengths[0] = 48.0 * pclk_period + 0.05;
        lengths[1] = 12.0 * rclk_period;
        write_table_word(1, (table_data(50) | 64'h0000_0000_0000_0008) & ~64'h0000_0100_0000_0000, 1'b0);
        high_writes_before = 0;
        high_writes_dropped = 0;
        high_writes_word_zero = 0;
        cases = 0;
        foreach (lengths[l])
            foreach (phases[p])
                for (int edges = 0; edges < 6; edges++) begin
                    high_write_against_prst_fall(lengths[l], phases[p], edges, failures);
                    cases++;
                end
        note($sformatf("sweep: %0d TABLE_DATA_HI writes against prst_n: %0d written whole before the reset, %0d not performed, %0d performed after it in word 0, %0d not allowed",
                       cases, high_writes_before, high_writes_dropped, high_writes_word_zero, failures.size()));
        check_register_model("after TABLE_DATA_HI writes raised against prst_n");
        if (failures.size() > 0)
            bench_fail($sformatf("sweep: %0d of %0d TABLE_DATA_HI writes raised against prst_n ended in no allowed outcome; first: %s",
                                 failures.size(), cases, failures[0]));
    endtask

    // Joint reset from a random state, resets in each cycle of a crossing, overlapping resets
    task automatic test_sweep();
        logic [31:0] value;
        logic [31:0] old_value;
        logic [31:0] new_value;
        bit completed;
        bit stop;
        int order [3];
        realtime hold_time [3];
        note("sweep: table rows 0 of every bank");
        set_up(8'h00, 1'b0, 75);
        u_receiver.delay = 1;

        // All three resets at their minimum lengths at a random moment
        stop = 1'b0;
        void'(push_traffic(600, 24, 0, 5, 10));
        fork
            while (!stop) begin
                int choice;
                int word;
                choice = random.below(4);
                if (choice == 0)
                    u_registers.access(1'b0, counter_address(random.below(COUNTERS)), 32'h0, value, completed);
                else if (choice == 1)
                    u_registers.access(1'b0, REG_STATUS, 32'h0, value, completed);
                else if (choice == 2) begin
                    new_value = random.word();
                    u_registers.access(1'b1, REG_TABLE_DATA_LO, new_value, value, completed);
                    table_low_model = new_value;
                end else begin
                    do
                        word = random.below(4096);
                    while (!table_known[word]);
                    table_flux[word] = 1'b1;
                    table_next[word] = {table_high_model, table_low_model};
                    u_registers.access(1'b1, REG_TABLE_ADDR, {14'b0, 12'(word), 6'b0}, value, completed);
                    if (completed)
                        u_registers.access(1'b1, REG_TABLE_DATA_HI, table_high_model, value, completed);
                end
            end
            begin
                #(real'(random.between(300, 1500)));
                order[0] = random.below(3);
                order[1] = (order[0] + 1 + random.below(2)) % 3;
                order[2] = 3 - order[0] - order[1];
                hold_time[0] = 16.0 * lclk_period + 0.05;
                hold_time[1] = 48.0 * pclk_period + 0.05;
                hold_time[2] = 4.0 * rclk_period + 0.05;
                note($sformatf("sweep: resets asserted in order %0d %0d %0d (0 lrst_n, 1 prst_n, 2 rrst_n)",
                               order[0], order[1], order[2]));
                for (int r = 0; r < 3; r++) begin
                    case (order[r])
                        0: lrst_n = 1'b0;
                        1: prst_n = 1'b0;
                        default: rrst_n = 1'b0;
                    endcase
                    #(real'(random.below(4)) + 0.13);
                end
                stop = 1'b1;
                fork
                    begin
                        #(hold_time[0]);
                        lrst_n = 1'b1;
                    end
                    begin
                        #(hold_time[1]);
                        prst_n = 1'b1;
                    end
                    begin
                        #(hold_time[2]);
                        rrst_n = 1'b1;
                    end
                join
                u_ingress.discard();
            end
        join

        // Words left in the middle of a write are written again; a write held over the reset lands in word 0
        table_flux[0] = 1'b1;
        for (int w = 0; w < 4096; w++)
            if (table_flux[w]) begin
                table_flux[w] = 1'b0;
                write_table_word(w, table_word[w], 1'b0);
            end
        check_register_model("after the joint reset");
        expect_status(32'h2, "after the joint reset");
        check_counters("after the joint reset");
        write_seeds(choose_seeds(8'h00, 1'b0));
        set_enable(1'b1);
        void'(push_traffic(200, 12, 0, 0, 10));
        settle("sweep, after the joint reset");
        check_counters("sweep, after the joint reset");

        // rrst_n in each rclk cycle of a write
        note("sweep: rrst_n across a register write");
        for (int k = 0; k < 10; k++) begin
            old_value = seeds[2];
            new_value = ~old_value ^ random.word();
            fork
                u_registers.access(1'b1, REG_HASH_SEED + 16'd8, new_value, value, completed);
                begin
                    @(u_registers.raised);
                    repeat (k)
                        @(posedge rclk);
                    #2.7;
                    rrst_n = 1'b0;
                    #(4.0 * rclk_period);
                    rrst_n = 1'b1;
                end
            join
            u_registers.read(REG_HASH_SEED + 16'd8, value);
            if (value !== old_value && value !== new_value)
                bench_fail($sformatf("sweep: HASH_SEED[2] reads %08h after a write of %08h over %08h abandoned in cycle %0d",
                                     value, new_value, old_value, k));
            seeds[2] = value;
            expect_register(REG_HASH_SEED + 16'd4, seeds[1], "HASH_SEED[1] beside an abandoned write");
            expect_register(REG_HASH_SEED + 16'd12, seeds[3], "HASH_SEED[3] beside an abandoned write");
        end

        // prst_n in each rclk cycle of an access
        set_enable(1'b0);
        note("sweep: prst_n across register accesses");
        for (int k = 0; k < 10; k++) begin
            bit write;
            write = k % 2 == 0;
            old_value = random.word() | 32'h1;
            u_registers.write(REG_HASH_SEED + 16'd16, old_value);
            seeds[4] = old_value;
            new_value = ~old_value;
            fork
                u_registers.access(write, REG_HASH_SEED + 16'd16, new_value, value, completed);
                begin
                    @(u_registers.raised);
                    repeat (k)
                        @(posedge rclk);
                    #3.3;
                    prst_n = 1'b0;
                    #(48.0 * pclk_period + 0.05);
                    prst_n = 1'b1;
                end
            join
            if (!completed)
                bench_fail("sweep: an access against prst_n was not acknowledged");
            if (!write && value !== old_value && value !== 32'h0)
                bench_fail($sformatf("sweep: read against prst_n in cycle %0d returned %08h, expected %08h or 0",
                                     k, value, old_value));
            u_registers.read(REG_HASH_SEED + 16'd16, value);
            if (value !== 32'h0 && !(write && value === new_value))
                bench_fail($sformatf("sweep: HASH_SEED[4] reads %08h after an access against prst_n in cycle %0d",
                                     value, k));
            seeds[4] = value;
            check_register_model($sformatf("after prst_n in cycle %0d of an access", k));
        end

        // Accesses raised as prst_n falls
        access_after_prst_fall();
        high_write_after_prst_fall();

        // lrst_n in each lclk cycle of a beat crossing, with beats on the edges after it; zero seeds look up address 0 only
        note("sweep: lrst_n across a beat crossing");
        write_table_word(0, table_word[0] | 64'h1, 1'b0);
        set_enable(1'b1);
        for (int k = 0; k < 8; k++) begin
            push_packet(6, 0, 0);
            wait_sampled(1);
            repeat (k)
                @(posedge lclk);
            #0.3;
            lrst_n = 1'b0;
            #(16.0 * lclk_period + 0.05);
            lrst_n = 1'b1;
            repeat (4)
                @(posedge lclk);
            push_packet(2, 0, 0);
            settle($sformatf("sweep, lrst_n %0d cycles after a beat", k));
        end
        check_counters("sweep, lrst_n across a beat crossing");

        // prst_n in each pclk cycle of a beat crossing
        note("sweep: prst_n across a beat crossing");
        for (int k = 0; k < 26; k++) begin
            push_packet(3, 0, 0);
            wait_sampled(1);
            repeat (k)
                @(posedge pclk);
            #0.2;
            prst_n = 1'b0;
            #(48.0 * pclk_period + 0.05);
            prst_n = 1'b1;
            set_enable(1'b1);
            push_packet(2, 0, 0);
            settle($sformatf("sweep, prst_n %0d cycles after a beat", k));
            check_counters($sformatf("sweep, prst_n %0d cycles after a beat", k));
        end

        // Overlapping resets: both FIFO pointers are zeroed or neither
        note("sweep: overlapping lrst_n and prst_n");
        for (int round = 0; round < 4; round++) begin
            void'(push_traffic(5 + 7 * round, 4, 0, 0, 0));
            settle("sweep, before overlapping resets");
            if (round % 2 == 0) begin
                lrst_n = 1'b0;
                #99.0;
                prst_n = 1'b0;
                #1.0;
                lrst_n = 1'b1;
                #10.0;
                void'(push_traffic(10, 3, 0, 0, 0));
                #89.0;
                prst_n = 1'b1;
            end else begin
                prst_n = 1'b0;
                #99.0;
                lrst_n = 1'b0;
                #1.0;
                prst_n = 1'b1;
                #99.0;
                lrst_n = 1'b1;
            end
            settle("sweep, after overlapping resets");
            expect_status(32'h2, "after overlapping resets");
            check_counters("after overlapping resets");
            set_enable(1'b1);
            void'(push_traffic(60, 8, 0, 0, 0));
            settle("sweep, traffic after overlapping resets");
            check_counters("sweep, traffic after overlapping resets");
        end

        // Overlap the resets again, with ENABLE written during prst_n so that it is set as soon
        // as the core leaves reset. Every FIFO entry holds a one-beat packet that hits, so a
        // stale entry read once ENABLE is set gives a candidate that no packet expects.
        note("sweep: overlapping lrst_n and prst_n, enabled straight after prst_n");
        for (int round = 0; round < 4; round++) begin
            bit lrst_first;
            realtime overlap;
            int made;
            packet_record newest;
            packet_record early [$];
            int early_edge [$];
            bit early_required [$];
            lrst_first = round % 2 == 0;
            overlap = (round < 2) ? 1.0 : 8.0;

            // Fill the FIFO entries with one-beat packets
            for (int n = 0; n < 20 + 3 * round; n++)
                u_ingress.push(1'b1, 1'b1, 4'h0, new_flow(), random.beat_data());
            settle("sweep, one-beat packets before overlapping resets");

            // Overlap the resets, raise the ENABLE write 60 ns into prst_n, send beats at once
            fork
                begin
                    if (lrst_first) begin
                        lrst_n = 1'b0;
                        #30.0;
                    end
                    prst_n = 1'b0;
                    #60.0;
                    enable_next = 1'b1;
                    enable_flux = 1'b1;
                    u_registers.write(REG_CONTROL, 32'h1);
                    enable_model = 1'b1;
                    enable_flux = 1'b0;
                end
                begin
                    if (lrst_first) begin
                        #(30.0 + overlap);
                        lrst_n = 1'b1;
                        #(100.0 - overlap);
                        prst_n = 1'b1;
                    end else begin
                        #(100.0 - overlap);
                        lrst_n = 1'b0;
                        #(overlap);
                        prst_n = 1'b1;
                        #99.0;
                        lrst_n = 1'b1;
                    end
                    void'(push_traffic(30, 3, 0, 0, 0));

                    // Mark packets that start within 12 lclk edges after lrst_n rises as optional
                    // to the scoreboard, so that a lost one is reported below with its start edge
                    made = packets_made;
                    if (!lrst_first)
                        repeat (12) begin
                            @(posedge lclk);
                            #0.05;
                            if (packets_made > made) begin
                                made = packets_made;
                                newest = board.queue[board.queue.size() - 1];
                                early.push_back(newest);
                                early_edge.push_back(edges_since_release);
                                early_required.push_back(!newest.optional);
                                newest.optional = 1'b1;
                            end
                        end
                end
            join
            note($sformatf("sweep: %s first, overlap %0.1f ns, ENABLE set after prst_n",
                           lrst_first ? "lrst_n" : "prst_n", overlap));

            // Send later beats, which must all arrive
            void'(push_traffic(60, 4, 0, 0, 0));
            settle("sweep, traffic straight after overlapping resets");
            foreach (early[e])
                if (early_required[e] && candidates_of(early[e]) > 0 && !early[e].seen)
                    bench_fail($sformatf("sweep: %s, whose start was sampled on lclk edge %0d after lrst_n rose, gave no candidate, though a start from the fourth edge on must be accepted (prst_n first, resets overlapping by %0.1f ns)",
                                         early[e].name(), early_edge[e], overlap));
            check_counters("sweep, traffic straight after overlapping resets");
            expect_status(32'h3, "after overlapping resets and an early ENABLE");
        end

        // Assert lrst_n again 0 to 12 lclk cycles after a joint reset releases it, while the FIFO
        // handshake may still be in flight, on both phases of lclk against pclk. Every FIFO entry
        // holds a one-beat packet that hits, so a stale entry read afterwards gives a candidate
        // that no packet expects.
        note("sweep: lrst_n again 0 to 12 lclk cycles after a joint reset");
        for (int phase = 0; phase < 2; phase++)
            for (int k = 0; k <= 12; k++) begin
                string where;
                realtime released;
                int between;
                int made;
                packet_record accepted;
                where = $sformatf("%0d lclk cycles after a joint reset releases it, phase %0d", k, phase);

                // Fill the FIFO entries with one-beat packets
                for (int n = 0; n < 20; n++)
                    u_ingress.push(1'b1, 1'b1, 4'h0, new_flow(), random.beat_data());
                settle($sformatf("sweep, one-beat packets before lrst_n again %s", where));

                // Overlap the resets, release prst_n first and set ENABLE while lrst_n holds
                #0.4;
                lrst_n = 1'b0;
                #7.0;
                prst_n = 1'b0;
                #(48.0 * pclk_period + 0.05);
                prst_n = 1'b1;
                set_enable(1'b1);

                // Release lrst_n 0.3 ns after an lclk edge of the chosen parity
                do begin
                    @(posedge lclk);
                    #0.05;
                end while (lclk_cycles % 2 != phase);
                #0.25;
                lrst_n = 1'b1;
                released = $realtime;
                between = beats_sampled;

                // Send packets that hit from the fourth edge, through lrst_n asserted again after k edges
                fork
                    begin
                        #(real'(k) * lclk_period + 0.6);
                        lrst_n = 1'b0;
                        between = beats_sampled - between;
                        #(16.0 * lclk_period - 1.45);
                        u_ingress.discard();
                        #1.5;
                        lrst_n = 1'b1;
                    end
                    begin
                        repeat (3)
                            @(posedge lclk);
                        #0.05;
                        repeat (12)
                            push_packet(random.between(2, 4), 0, 0);
                    end
                join

                // Send packets that hit from the fourth edge and keep the first
                wait_third_edge();
                made = packets_made;
                repeat (6)
                    push_packet(random.between(2, 4), 0, 0);
                @(posedge lclk);
                #0.05;
                if (packets_made == made || edges_since_release != 4)
                    bench_fail($sformatf("bench error: no start modelled on the fourth edge after lrst_n rose again, %s", where));
                accepted = board.queue[board.queue.size() - 1];
                if (candidates_of(accepted) == 0)
                    bench_fail($sformatf("bench error: %s after lrst_n again has no hit", accepted.name()));

                // Follow with traffic
                void'(push_traffic(60, 8, 0, 0, 0));
                settle($sformatf("sweep, traffic after lrst_n again %s", where));
                if (!accepted.seen)
                    bench_fail($sformatf("sweep: %s, the first start on the fourth edge after lrst_n was asserted again %s, gave no candidate",
                                         accepted.name(), where));
                note($sformatf("sweep: lrst_n again %s, %0d beats sampled before it fell, %s gave its candidates",
                               where, between, accepted.name()));
                check_counters($sformatf("sweep, lrst_n again %s", where));
            end
    endtask

    // Hold shift with tclk low. The bench gives no tclk edges, because the scan chains
    // are inserted in the netlist and the RTL has nothing to shift.
    task automatic hold_shift(int cycles);
        repeat (cycles) begin
            scan_in = 8'(random.word());
            #10.0;
        end
    endtask

    // Capture in one domain; the hand-off outputs may change only on its pulses
    task automatic capture(bit pclk_domain, output int changes);
        logic [64:0] link;
        logic [32:0] port;
        realtime stop;
        link = {ho_valid, ho_data};
        port = {reg_ack, reg_rdata};
        changes = 0;
        scan_en = 1'b0;
        stop = $realtime + 30.0;
        while ($realtime < stop) begin
            @(negedge pclk);
            if ({ho_valid, ho_data} !== link) begin
                changes++;
                link = {ho_valid, ho_data};
            end
            if ({reg_ack, reg_rdata} !== port)
                bench_fail($sformatf("reg_ack or reg_rdata changed during a %s capture", pclk_domain ? "pclk" : "lclk"));
        end
        scan_en = 1'b1;
        #25.0;
    endtask

    // Enter shift from functional operation with tclk low
    task automatic enter_shift();
        u_receiver.armed = 1'b0;
        u_registers.armed = 1'b0;
        checks_armed = 1'b0;
        test_capture_sel = 1'b0;
        test_mode = 1'b1;
        scan_en = 1'b1;
        #25.0;
    endtask

    // Leave test mode through a joint reset, since the state after shift is scan data
    task automatic leave_test_mode(string what);
        test_mode = 1'b0;
        scan_en = 1'b0;
        #20.0;
        lrst_n = 1'b0;
        prst_n = 1'b0;
        rrst_n = 1'b0;
        #(48.0 * pclk_period + 0.05);
        u_receiver.hold = 1'b0;
        lrst_n = 1'b1;
        prst_n = 1'b1;
        rrst_n = 1'b1;
        repeat (4)
            @(posedge rclk);
        u_receiver.armed = 1'b1;
        u_registers.armed = 1'b1;
        checks_armed = 1'b1;
        note($sformatf("modes: functional again after the joint reset %s", what));
        expect_status(32'h2, $sformatf("modes, joint reset %s", what));
        check_register_model($sformatf("modes, joint reset %s", what));
        check_counters($sformatf("modes, joint reset %s", what));
    endtask

    // The launch pulse is the sixth lclk edge after scan_en falls, and it samples the
    // ingress pins as a functional edge does. A one-beat packet driven for that edge alone
    // is therefore a transfer, and it must reach the link once test_mode is low. Nothing
    // else runs between the capture and functional operation, so the check holds on a
    // netlist with scan chains too.
    task automatic capture_beat();
        packet_record captured;
        u_ingress.drain();
        @(posedge lclk);
        #0.1;
        scan_en = 1'b0;
        u_ingress.push_idle(5);
        u_ingress.push(1'b1, 1'b1, 4'h0, new_flow(), random.beat_data());
        #30.0;
        if (board.queue.size() == 0)
            bench_fail("bench error: the beat of the lclk capture was not modelled");
        captured = board.queue[board.queue.size() - 1];
        note($sformatf("modes: %s driven for the lclk launch edge", captured.name()));

        // Return to functional operation without a reset
        u_receiver.armed = 1'b1;
        u_registers.armed = 1'b1;
        checks_armed = 1'b1;
        test_mode = 1'b0;
        settle("modes, beat of the lclk capture");
        if (!captured.seen)
            bench_fail("modes: the beat sampled by the lclk launch pulse gave no candidate");
        check_counters("modes, beat of the lclk capture");
        note("modes: the beat of the lclk capture left as a candidate");
    endtask

    // Every flip-flop runs on tclk in shift, and the RTL holds no scan chains, so the
    // functional logic carries packets held at the ingress pins through the core on tclk.
    // Each FIFO entry then loads the ingress register on every edge, whatever the write
    // pointer, so a read returns the newest beat and the flows of the words never go back.
    // A scan_out that leaves zero shows stitched chains, which load scan_in instead, and
    // the checks are then skipped.
    task automatic shift_with_beats(int cycles);
        int           words;
        int           backward;
        bit           chains;
        logic [15:0]  newest;
        logic [15:0]  earlier;
        ingress_modelled = 1'b0;

        // Hold each one-beat packet for eight lclk cycles, a little over one tclk period
        repeat (cycles + 4) begin
            logic [23:0]  flow;
            logic [127:0] data;
            flow = new_flow();
            data = random.beat_data();
            repeat (8)
                u_ingress.push(1'b1, 1'b1, 4'h0, flow, data);
        end

        // Follow the flows of the words launched on each tclk edge
        words = 0;
        backward = 0;
        newest = '0;
        earlier = '0;
        chains = 1'b0;
        tclk_running = 1'b1;
        repeat (cycles) begin
            @(posedge tclk);
            #1.0;
            scan_in = 8'(random.word());
            if (ho_valid === 1'b1) begin
                if (words > 0 && $signed(ho_data[55:40] - newest) < 0) begin
                    if (backward == 0)
                        earlier = newest;
                    backward++;
                end
                newest = ho_data[55:40];
                words++;
            end
            if (scan_out !== 8'h00)
                chains = 1'b1;
        end
        tclk_running = 1'b0;
        wait (!tclk);
        #20.0;
        u_ingress.discard();
        ingress_modelled = 1'b1;
        note($sformatf("modes: %0d tclk shift edges sent %0d words, %0d from an older flow than the word before",
                       cycles, words, backward));
        if (chains)
            note("modes: scan_out moved in shift, so scan chains are present and the words are not checked");
        else if (words < 32)
            bench_fail($sformatf("modes: packets held at the ingress pins in shift sent only %0d words on tclk", words));
        else if (backward > 0)
            bench_fail($sformatf("modes: %0d words in shift came from an older flow than the word before, first after flow %04h, so a FIFO entry held its beat on a tclk edge",
                                 backward, earlier));
    endtask

    // Shift, a capture in each domain, and the joint reset that follows them
    task automatic test_modes();
        int changes;
        int backlog;
        note("modes: table rows 0 of every bank, every bit set");
        set_up(8'h00, 1'b0, 100);
        u_receiver.delay = 0;

        // Queue a backlog, then let the link stream it
        u_receiver.hold = 1'b1;
        push_packet(400, 0, 0);
        u_ingress.drain();
        repeat (200)
            @(negedge pclk);
        backlog = candidates_of(board.queue[board.queue.size() - 1]) - int'(u_receiver.received);
        note($sformatf("modes: %0d candidates held with credits withheld", backlog));
        set_enable(1'b0);
        write_credits(255);
        do
            @(negedge pclk);
        while (u_receiver.streak < 10);
        backlog = backlog - int'(u_receiver.streak);
        if (backlog < 20)
            bench_fail($sformatf("bench error: only %0d candidates left to stream", backlog));

        // Enter shift while tclk is low; the link is frozen from here
        note($sformatf("modes: entering shift with the link streaming, %0d words sent in a row", u_receiver.streak));
        u_receiver.armed = 1'b0;
        u_registers.armed = 1'b0;
        checks_armed = 1'b0;
        test_capture_sel = 1'b1;
        test_mode = 1'b1;
        scan_en = 1'b1;
        #25.0;

        // Capture pclk; a streaming link sends one word on each of the two pulses
        capture(1'b1, changes);
        note($sformatf("modes: pclk capture changed the hand-off outputs %0d times", changes));
        if (changes != 2)
            bench_fail($sformatf("modes: pclk capture changed the hand-off outputs %0d times, expected 2", changes));

        // Shift, then capture lclk; pclk and rclk hold
        hold_shift(3);
        test_capture_sel = 1'b0;
        #25.0;
        capture(1'b0, changes);
        note($sformatf("modes: lclk capture changed the hand-off outputs %0d times", changes));
        if (changes != 0)
            bench_fail($sformatf("modes: lclk capture changed the hand-off outputs %0d times", changes));
        hold_shift(2);

        // Leave test mode and start again from a joint reset
        leave_test_mode("after the captures");

        // Capture lclk from a quiet block with a beat at the launch edge
        set_up(8'h00, 1'b0, 100);
        u_receiver.delay = 1;
        void'(push_traffic(40, 6, 0, 0, 10));
        settle("modes, traffic before the beat capture");
        enter_shift();
        capture_beat();

        // Run shift on tclk with packets held at the ingress pins and credits to spare
        set_enable(1'b0);
        write_credits(255);
        set_enable(1'b1);
        enter_shift();
        shift_with_beats(120);
        leave_test_mode("after the tclk shift");

        set_up(8'h00, 1'b0, 50);
        u_receiver.delay = 1;
        void'(push_traffic(300, 12, 0, 5, 10));
        settle("modes, traffic after the joint reset");
        check_counters("modes, traffic after the joint reset");
    endtask
