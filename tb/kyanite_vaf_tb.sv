// ============================================================================
// kyanite_vaf_tb.sv    Self-checking top-level testbench of Kyanite-VAF
// ============================================================================

module kyanite_vaf_tb;

    localparam int  RESET_CYCLES  = 16;
    localparam int  STALL_CYCLES  = 3000;
    localparam int  NO_LIMIT      = 1 << 30;
    localparam int  HIT_LATENCY   = 13;
    localparam int  CONTENTION_LIMIT = 80;
    localparam int  ALTERNATION_LAG = 0;
    localparam real SHD_OFFSET    = 0.301;
    localparam real RATED_MEM_PERIOD = 0.714;
    localparam real RATED_SHD_PERIOD = 0.909;
    localparam int  POINTER_STEPS = 24;
    localparam int  FULL_STEPS    = 12;
    localparam int  OVERLAP_STEPS = 9;
    localparam int  UNLOCK_DELAY  = 60;
    localparam int  FOURTH_DELAY  = 80;
    localparam int  FORWARD_DELAY = 40;
    localparam int  LOCKED_DELAY  = 60;

    // ------------------------------------------------------------------------
    // Run settings
    // ------------------------------------------------------------------------
    string  test_name = "workload";
    int     seed = 1;
    real    mem_period = RATED_MEM_PERIOD;
    real    shd_period = RATED_SHD_PERIOD;
    real    slow_factor = 1.0;
    longint cycle_limit = 40000;
    longint stall_limit = STALL_CYCLES;
    int     contention_limit = CONTENTION_LIMIT;
    int     tail_beats = 5;
    int     phase_start [string];
    int     window_first [string];
    int     window_last [string];
    logic [34:0] slow_first = 35'h7_FFFF_FFFF;
    logic [34:0] slow_last = 35'h0;
    int     slow_delay = 0;
    int     cross_link_beats = 0;
    int     pointer_beats [8];

    // knobs
    int     packet_limit = NO_LIMIT;
    int     idle_percent = 0;
    logic   tile_hold = 1'b0;
    int     delay_min = 8;
    int     delay_max = 24;
    int     arready_percent = 100;
    logic   any_order = 1'b1;
    logic   alias_responses = 1'b0;
    int     ready_percent = 100;
    int     stall_period = 0;
    int     stall_length = 0;
    logic   latency_enable = 1'b0;
    int     credit_percent [8];
    int     credit_limit [8];

    // figures
    real    positions_rate = -1.0;
    real    varyings_rate = -1.0;
    real    crossing_rate = -1.0;
    real    pow2_hit_rate = -1.0;
    real    miss_bytes_rate = -1.0;
    real    deferred_latency_ns = 0.0;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    logic clk_mem = 1'b0;
    logic clk_shd = 1'b0;

    initial begin
        if ($value$plusargs("period_ns=%f", mem_period)) begin
            if (mem_period <= 0.0) begin
                mem_period = RATED_MEM_PERIOD;
            end
        end
        forever begin
            #(mem_period / 2.0);
            clk_mem = ~clk_mem;
        end
    end

    // clk_shd is offset so that at the rated periods its edges never meet those of clk_mem. Its high phase is
    // the longer one by a picosecond at odd periods, which keeps the rated 0.909 ns at 455 ps high.
    int shd_high_ps = 455;

    initial begin
        if ($value$plusargs("shd_period_ns=%f", shd_period)) begin
            if (shd_period <= 0.0) begin
                shd_period = RATED_SHD_PERIOD;
            end
        end
        shd_high_ps = (int'(shd_period * 1000.0) + 1) / 2;
        #(SHD_OFFSET);
        forever begin
            clk_shd = 1'b1;
            #(real'(shd_high_ps) / 1000.0);
            clk_shd = 1'b0;
            #(shd_period - real'(shd_high_ps) / 1000.0);
        end
    end

    longint cycle = 0;
    longint shd_cycle = 0;
    longint mem_edge_ps = 0;
    longint shd_edge_ps = 0;
    logic   trace = 1'b0;

    // One simulator rounds $realtime to whole time units inside a product with
    // a constant, so the time goes through a real variable first.
    function automatic longint now_ps();
        real now_ns;
        now_ns = $realtime;
        return longint'(now_ns * 1000.0);
    endfunction

    always @(posedge clk_mem) begin
        cycle <= cycle + 1;
        mem_edge_ps = now_ps();
    end

    always @(posedge clk_shd) begin
        shd_cycle <= shd_cycle + 1;
        shd_edge_ps = now_ps();
    end

    // ------------------------------------------------------------------------
    // Resets of both clocks
    // ------------------------------------------------------------------------
    logic   rst_mem_n = 1'b0;
    logic   rst_shd_n = 1'b0;
    logic   shd_next_n = 1'b0;
    int     mem_reset_asks = 0;
    int     mem_reset_taken = 0;
    int     shd_reset_asks = 0;
    int     shd_reset_taken = 0;
    int     mem_low_on_mem = 0;
    int     shd_low_on_shd = 0;
    longint mem_low_on_shd = 0;
    longint mem_low_on_shd_base = 0;
    longint shd_low_on_mem = 0;
    longint shd_low_on_mem_base = 0;
    int     mem_resets = 0;
    int     shd_resets = 0;

    // Planned edges of a run that places the two resets against each other, in ps
    longint mem_release_ps = 0;
    longint shd_assert_ps = 0;
    longint mem_rise_ps = 0;
    longint shd_fall_ps = 0;

    always @(posedge clk_mem) begin
        if (!rst_shd_n) begin
            shd_low_on_mem = shd_low_on_mem + 1;
        end
        if (!rst_mem_n) begin
            mem_low_on_mem = mem_low_on_mem + 1;
            if (mem_low_on_mem >= RESET_CYCLES && mem_low_on_shd - mem_low_on_shd_base >= RESET_CYCLES
                && now_ps() >= mem_release_ps) begin
                rst_mem_n <= 1'b1;
                mem_rise_ps = now_ps();
                if (trace) begin
                    $display("trace %0t: rst_mem_n released after %0d clk_mem and %0d clk_shd edges", $realtime,
                             mem_low_on_mem, mem_low_on_shd - mem_low_on_shd_base);
                end
            end
        end else if (mem_reset_asks != mem_reset_taken) begin
            mem_reset_taken = mem_reset_asks;
            mem_low_on_mem = 0;
            mem_low_on_shd_base = mem_low_on_shd;
            mem_resets = mem_resets + 1;
            rst_mem_n <= 1'b0;
            if (trace) begin
                $display("trace %0t: rst_mem_n asserted at clk_mem cycle %0d", $realtime, cycle);
            end
        end
    end

    always @(posedge clk_shd) begin
        if (!rst_mem_n) begin
            mem_low_on_shd = mem_low_on_shd + 1;
        end
        if (!rst_shd_n) begin
            shd_low_on_shd = shd_low_on_shd + 1;
        end
        if (rst_shd_n && !shd_next_n) begin
            shd_low_on_shd = 0;
            shd_low_on_mem_base = shd_low_on_mem;
            shd_resets = shd_resets + 1;
            shd_fall_ps = now_ps();
            if (trace) begin
                $display("trace %0t: rst_shd_n asserted at clk_shd cycle %0d", $realtime, shd_cycle);
            end
        end
        rst_shd_n <= shd_next_n;
    end

    // The link receivers need the reset's next value one edge ahead, so it is settled on the falling edge.
    always @(negedge clk_shd) begin
        if (!rst_shd_n) begin
            if (shd_low_on_shd + 1 >= RESET_CYCLES && shd_low_on_mem - shd_low_on_mem_base >= RESET_CYCLES) begin
                shd_next_n = 1'b1;
                if (trace) begin
                    $display("trace %0t: rst_shd_n released after %0d clk_shd and %0d clk_mem edges", $realtime,
                             shd_low_on_shd + 1, shd_low_on_mem - shd_low_on_mem_base);
                end
            end
        end else if (shd_reset_asks != shd_reset_taken
                     && now_ps() + longint'(int'(shd_period * 1000.0) - shd_high_ps) >= shd_assert_ps) begin
            shd_reset_taken = shd_reset_asks;
            shd_next_n = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Design and bench parts
    // ------------------------------------------------------------------------
    logic          idx_valid;
    logic          idx_ready;
    logic [1:0]    idx_kind;
    logic [1:0]    idx_count;
    logic [127:0]  idx_data;
    logic          axi_arvalid;
    logic          axi_arready;
    logic [39:0]   axi_araddr;
    logic [4:0]    axi_arid;
    logic          axi_rvalid;
    logic          axi_rready;
    logic [255:0]  axi_rdata;
    logic [4:0]    axi_rid;
    logic [1:0]    axi_rresp;
    logic          pos_valid;
    logic          pos_ready;
    logic [1:0]    pos_mask;
    logic [255:0]  pos_data;
    logic          vry_valid [8];
    logic [127:0]  vry_data [8];
    logic          vry_credit [8];
    logic [31:0]   scan_out;

    logic          write_valid;
    logic [34:0]   write_block;
    logic [255:0]  write_data;
    logic          write_error;
    logic          quiet;
    int            accepted;
    int            packets;
    logic          finished;
    logic          presenting_tile;
    int            reads;
    int            beats;
    int            outstanding;
    int            delivered;
    int            position_pending;
    logic          position_complete;
    int            hit_latency;
    int            hit_count;
    int            link_delivered [8];
    int            link_pending [8];
    logic          link_complete [8];
    int            link_latency_ps [8];
    int            link_latency_count [8];
    int            driver_errors;
    int            l2_errors;
    int            position_errors;
    int            link_errors [8];

    kyanite_vaf dut (
        .clk_mem      (clk_mem),
        .clk_shd      (clk_shd),
        .rst_mem_n    (rst_mem_n),
        .rst_shd_n    (rst_shd_n),
        .idx_valid    (idx_valid),
        .idx_ready    (idx_ready),
        .idx_kind     (idx_kind),
        .idx_count    (idx_count),
        .idx_data     (idx_data),
        .axi_arvalid  (axi_arvalid),
        .axi_arready  (axi_arready),
        .axi_araddr   (axi_araddr),
        .axi_arid     (axi_arid),
        .axi_rvalid   (axi_rvalid),
        .axi_rready   (axi_rready),
        .axi_rdata    (axi_rdata),
        .axi_rid      (axi_rid),
        .axi_rresp    (axi_rresp),
        .pos_valid    (pos_valid),
        .pos_ready    (pos_ready),
        .pos_mask     (pos_mask),
        .pos_data     (pos_data),
        .vry0_valid   (vry_valid[0]),
        .vry0_data    (vry_data[0]),
        .vry0_credit  (vry_credit[0]),
        .vry1_valid   (vry_valid[1]),
        .vry1_data    (vry_data[1]),
        .vry1_credit  (vry_credit[1]),
        .vry2_valid   (vry_valid[2]),
        .vry2_data    (vry_data[2]),
        .vry2_credit  (vry_credit[2]),
        .vry3_valid   (vry_valid[3]),
        .vry3_data    (vry_data[3]),
        .vry3_credit  (vry_credit[3]),
        .vry4_valid   (vry_valid[4]),
        .vry4_data    (vry_data[4]),
        .vry4_credit  (vry_credit[4]),
        .vry5_valid   (vry_valid[5]),
        .vry5_data    (vry_data[5]),
        .vry5_credit  (vry_credit[5]),
        .vry6_valid   (vry_valid[6]),
        .vry6_data    (vry_data[6]),
        .vry6_credit  (vry_credit[6]),
        .vry7_valid   (vry_valid[7]),
        .vry7_data    (vry_data[7]),
        .vry7_credit  (vry_credit[7]),
        .scan_en      (1'b0),
        .scan_in      (32'd0),
        .scan_out     (scan_out)
    );

    vaf_tb_stream_driver u_driver (
        .clk_mem          (clk_mem),
        .rst_mem_n        (rst_mem_n),
        .rst_shd_n        (rst_shd_n),
        .packet_limit     (packet_limit),
        .idle_percent     (idle_percent),
        .tile_hold        (tile_hold),
        .quiet            (quiet),
        .idx_valid        (idx_valid),
        .idx_ready        (idx_ready),
        .idx_kind         (idx_kind),
        .idx_count        (idx_count),
        .idx_data         (idx_data),
        .write_valid      (write_valid),
        .write_block      (write_block),
        .write_data       (write_data),
        .write_error      (write_error),
        .accepted         (accepted),
        .packets          (packets),
        .finished         (finished),
        .presenting_tile  (presenting_tile),
        .errors           (driver_errors)
    );

    vaf_tb_l2_model u_l2 (
        .clk_mem          (clk_mem),
        .rst_mem_n        (rst_mem_n),
        .delay_min        (delay_min),
        .delay_max        (delay_max),
        .arready_percent  (arready_percent),
        .any_order        (any_order),
        .alias_responses  (alias_responses),
        .slow_first       (slow_first),
        .slow_last        (slow_last),
        .slow_delay       (slow_delay),
        .axi_arvalid      (axi_arvalid),
        .axi_arready      (axi_arready),
        .axi_araddr       (axi_araddr),
        .axi_arid         (axi_arid),
        .axi_rvalid       (axi_rvalid),
        .axi_rready       (axi_rready),
        .axi_rdata        (axi_rdata),
        .axi_rid          (axi_rid),
        .axi_rresp        (axi_rresp),
        .write_valid      (write_valid),
        .write_block      (write_block),
        .write_data       (write_data),
        .write_error      (write_error),
        .reads            (reads),
        .beats            (beats),
        .outstanding      (outstanding),
        .errors           (l2_errors)
    );

    vaf_tb_position_checker u_positions (
        .clk_mem          (clk_mem),
        .rst_mem_n        (rst_mem_n),
        .ready_percent    (ready_percent),
        .stall_period     (stall_period),
        .stall_length     (stall_length),
        .latency_enable   (latency_enable),
        .idx_valid        (idx_valid),
        .idx_ready        (idx_ready),
        .idx_kind         (idx_kind),
        .idx_count        (idx_count),
        .idx_data         (idx_data),
        .pos_valid        (pos_valid),
        .pos_ready        (pos_ready),
        .pos_mask         (pos_mask),
        .pos_data         (pos_data),
        .delivered        (delivered),
        .pending          (position_pending),
        .complete         (position_complete),
        .latency_max      (hit_latency),
        .latency_count    (hit_count),
        .errors           (position_errors)
    );

    for (genvar link = 0; link < 8; link++) begin : g_link
        vaf_tb_link_checker #(
            .LINK (link)
        ) u_link (
            .clk_mem           (clk_mem),
            .clk_shd           (clk_shd),
            .rst_mem_n         (rst_mem_n),
            .rst_shd_n         (rst_shd_n),
            .shd_reset_next_n  (shd_next_n),
            .tail_beats        (tail_beats),
            .credit_percent    (credit_percent[link]),
            .credit_limit      (credit_limit[link]),
            .latency_enable    (latency_enable),
            .idx_valid         (idx_valid),
            .idx_ready         (idx_ready),
            .idx_kind          (idx_kind),
            .idx_count         (idx_count),
            .idx_data          (idx_data),
            .vry_valid         (vry_valid[link]),
            .vry_data          (vry_data[link]),
            .vry_credit        (vry_credit[link]),
            .delivered         (link_delivered[link]),
            .pending           (link_pending[link]),
            .complete          (link_complete[link]),
            .latency_max_ps    (link_latency_ps[link]),
            .latency_count     (link_latency_count[link]),
            .errors            (link_errors[link])
        );
    end

    // ------------------------------------------------------------------------
    // Totals, watchdog and verdict
    // ------------------------------------------------------------------------
    int     total_errors;
    int     link_total;
    int     links_pending;
    logic   links_complete;
    longint progress;
    longint progress_q = 0;
    longint last_progress = 0;

    always_comb begin
        total_errors = driver_errors + l2_errors + position_errors;
        link_total = 0;
        links_pending = 0;
        links_complete = 1'b1;
        for (int link = 0; link < 8; link++) begin
            total_errors = total_errors + link_errors[link];
            link_total = link_total + link_delivered[link];
            links_pending = links_pending + link_pending[link];
            links_complete = links_complete && link_complete[link];
        end
        quiet = position_pending == 0 && links_pending == 0 && outstanding == 0;
        progress = longint'(accepted) + longint'(delivered) + longint'(link_total) + longint'(reads)
                 + longint'(beats);
    end

    always @(posedge clk_mem) begin
        if (trace && rst_mem_n && idx_valid && idx_ready && idx_kind == 2'd3) begin
            $display("trace %0t: control %0d accepted as packet %0d at clk_mem cycle %0d", $realtime, idx_data[1:0],
                     accepted, cycle);
        end
        if (progress != progress_q) begin
            last_progress = cycle;
        end
        progress_q = progress;
        if (!(idx_valid === 1'b1 || position_pending > 0 || links_pending > 0 || outstanding > 0)) begin
            last_progress = cycle;
        end
        if (cycle - last_progress > stall_limit) begin
            $display("ERROR watchdog: no progress for %0d clk_mem cycles at cycle %0d (packets %0d of %0d, positions owed %0d, beats owed %0d, reads in flight %0d)",
                     stall_limit, cycle, accepted, packets, position_pending, links_pending, outstanding);
            verdict(1);
        end
        if (cycle > cycle_limit) begin
            $display("ERROR watchdog: time-out after %0d clk_mem cycles", cycle_limit);
            verdict(1);
        end
    end

    // Early stop, unless +keep_going
    initial begin
        wait (total_errors > 0);
        repeat (20) @(posedge clk_mem);
        if (!$test$plusargs("keep_going")) begin
            verdict(1);
        end
    end

    // Only the first verdict counts, since the caller's process goes on for the rest of the time step.
    logic verdict_given = 1'b0;

    task automatic verdict(input logic failed);
        if (verdict_given) begin
            return;
        end
        verdict_given = 1'b1;
        if (failed || total_errors > 0) begin
            $display("state: packets %0d of %0d accepted, idx_valid %b idx_ready %b, %0d positions, %0d link beats, %0d reads in flight",
                     accepted, packets, idx_valid, idx_ready, delivered, link_total, outstanding);
            $display("BENCH FAIL %s: %0d errors at clk_mem cycle %0d", test_name, total_errors, cycle);
        end else begin
            $display("BENCH PASS");
        end
        $finish;
    endtask

    // ------------------------------------------------------------------------
    // Steps of a run
    // ------------------------------------------------------------------------
    task automatic mem_cycles(input int count);
        repeat (count) @(negedge clk_mem);
    endtask

    task automatic wait_accepted(input int count);
        do begin
            @(negedge clk_mem);
        end while (accepted < count || !rst_mem_n);
    endtask

    task automatic run_to(input string name);
        packet_limit = phase_start[name];
        wait_accepted(phase_start[name]);
    endtask

    // Wait until quiet
    task automatic drain();
        int settled;
        settled = 0;
        while (settled < 4) begin
            @(negedge clk_mem);
            if (idx_valid === 1'b0 && quiet) begin
                settled = settled + 1;
            end else begin
                settled = 0;
            end
        end
    endtask

    task automatic reset_memory_side();
        @(negedge clk_mem);
        mem_reset_asks = mem_reset_asks + 1;
        wait (!rst_mem_n);
        wait (rst_mem_n);
        note_link_base();
    endtask

    // clk_shd phase in ps
    function automatic int shd_phase_ps(input realtime at);
        real periods;
        periods = (at - SHD_OFFSET) / shd_period;
        return int'((periods - $floor(periods)) * shd_period * 1000.0);
    endfunction

    // Memory-side reset at a clk_shd phase step
    task automatic reset_memory_side_at_phase(input int step, input int steps, output int phase);
        int low;
        int high;
        int tries;
        low = step * int'(shd_period * 1000.0) / steps;
        high = (step + 1) * int'(shd_period * 1000.0) / steps;
        tries = 0;
        do begin
            @(negedge clk_mem);
            phase = shd_phase_ps($realtime + mem_period / 2.0);
            tries = tries + 1;
        end while ((phase < low || phase >= high) && tries < 2000);
        if (tries >= 2000) begin
            $display("ERROR reset phase: no clk_mem edge between %0d and %0d ps after a clk_shd edge", low, high);
            verdict(1);
        end
        mem_reset_asks = mem_reset_asks + 1;
        wait (!rst_mem_n);
        wait (rst_mem_n);
        note_link_base();
    endtask

    // Link beats at the last memory-side reset
    int link_base [8];

    task automatic note_link_base();
        for (int link = 0; link < 8; link++) begin
            link_base[link] = link_delivered[link];
        end
    endtask

    // Staging pointers where the case put them
    task automatic check_pointer_beats();
        for (int link = 0; link < 8; link++) begin
            if (link_delivered[link] - link_base[link] != pointer_beats[link]) begin
                $display("ERROR pointer sweep: link %0d sent %0d beats since the last reset, the case plans %0d",
                         link, link_delivered[link] - link_base[link], pointer_beats[link]);
                verdict(1);
            end
        end
    endtask

    // Tile starts are held over a clk_shd reset, so that the first one sent after it is where the links resume.
    task automatic reset_shader_side();
        tile_hold = 1'b1;
        do begin
            @(posedge clk_shd);
        end while (presenting_tile);
        shd_reset_asks = shd_reset_asks + 1;
        wait (!rst_shd_n);
        wait (rst_shd_n);
        tile_hold = 1'b0;
    endtask

    // The shader-side reset is asked once the memory-side reset has been low for the given number of clk_shd
    // edges. It then falls two clk_shd edges later, and the memory-side reset rises after its sixteenth.
    task automatic reset_memory_then_shader(input int shd_edges);
        tile_hold = 1'b1;
        do begin
            @(negedge clk_mem);
        end while (presenting_tile);
        mem_reset_asks = mem_reset_asks + 1;
        wait (!rst_mem_n);
        do begin
            @(negedge clk_shd);
        end while (mem_low_on_shd - mem_low_on_shd_base < shd_edges);
        @(posedge clk_shd);
        shd_reset_asks = shd_reset_asks + 1;
        wait (!rst_shd_n);
        wait (rst_mem_n && rst_shd_n);
        tile_hold = 1'b0;
        note_link_base();
    endtask

    task automatic reset_both_sides();
        tile_hold = 1'b1;
        do begin
            @(negedge clk_mem);
        end while (presenting_tile);
        mem_reset_asks = mem_reset_asks + 1;
        shd_reset_asks = shd_reset_asks + 1;
        wait (!rst_mem_n && !rst_shd_n);
        wait (rst_mem_n && rst_shd_n);
        tile_hold = 1'b0;
    endtask

    // A window that the stream can no longer reach is an error, not a hang.
    task automatic window_reachable(input string window);
        if (finished && idx_valid === 1'b0 && position_pending == 0 && links_pending == 0 && outstanding == 0) begin
            $display("ERROR window %s: the stream ended before the window was reached", window);
            verdict(1);
        end
    endtask

    // Binner port rate
    task automatic measure_positions(input string window, input string next_phase, output real rate);
        int     base;
        int     first;
        longint first_cycle;
        base = delivered;
        packet_limit = phase_start[next_phase];
        do begin
            @(negedge clk_mem);
            window_reachable(window);
        end while (delivered < base + window_first[window]);
        first = delivered;
        first_cycle = cycle;
        do begin
            @(negedge clk_mem);
            window_reachable(window);
        end while (delivered < base + window_last[window]);
        rate = real'(delivered - first) / real'(cycle - first_cycle);
        $display("window %s: %0d elements in %0d clk_mem cycles", window, delivered - first, cycle - first_cycle);
    endtask

    // Rate of all links
    task automatic measure_varyings(input string window, input string next_phase, output real rate);
        int     base;
        int     first;
        longint first_cycle;
        base = link_total;
        packet_limit = phase_start[next_phase];
        do begin
            @(negedge clk_shd);
            window_reachable(window);
        end while (link_total < base + window_first[window]);
        first = link_total;
        first_cycle = shd_cycle;
        do begin
            @(negedge clk_shd);
            window_reachable(window);
        end while (link_total < base + window_last[window]);
        rate = real'(link_total - first) / real'(shd_cycle - first_cycle);
        $display("window %s: %0d beats in %0d clk_shd cycles", window, link_total - first, shd_cycle - first_cycle);
    endtask

    // Single packets into an empty block
    task automatic single_packets(input int first, input int last);
        for (int packet = first; packet < last; packet++) begin
            packet_limit = packet + 1;
            wait_accepted(packet + 1);
            drain();
            mem_cycles(3);
        end
    endtask

    // Two groups a fixed time apart
    task automatic timed_packets(input int second, input int delay, input int last);
        packet_limit = second;
        wait_accepted(second);
        mem_cycles(delay);
        packet_limit = last;
        wait_accepted(last);
        drain();
    endtask

    // Link delay of one packet
    task automatic link_delay(input int packet, input int link, input int count, output int mem_delay,
                              output int shd_delay);
        realtime start;
        int      previous;
        longint  start_shd;
        wait_accepted(packet + 1);
        start = $realtime - mem_period / 2.0;
        start_shd = shd_cycle;
        previous = link_delivered[link];
        do begin
            @(negedge clk_shd);
        end while (link_delivered[link] < previous + count);
        mem_delay = int'(($realtime - start) / mem_period);
        shd_delay = int'(shd_cycle - start_shd);
    endtask

    // ------------------------------------------------------------------------
    // Settings of the case
    // ------------------------------------------------------------------------
    task automatic read_settings();
        string path;
        string line;
        string word;
        string name;
        int    file;
        int    fields;
        int    first;
        int    last;
        int    value;
        logic [34:0] block_first;
        logic [34:0] block_last;

        path = {"tests/cases/", test_name, "/bench.txt"};
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("ERROR settings: cannot read %s", path);
            verdict(1);
        end
        while ($fgets(line, file) > 0) begin
            word = "";
            fields = $sscanf(line, "%s", word);
            if (fields < 1 || word.len() == 0 || word.substr(0, 0) == "#") begin
                continue;
            end
            if (word == "phase") begin
                fields = $sscanf(line, "%s %s %d", word, name, first);
                phase_start[name] = first;
            end else if (word == "window") begin
                fields = $sscanf(line, "%s %s %d %d", word, name, first, last);
                window_first[name] = first;
                window_last[name] = last;
            end else if (word == "slow") begin
                fields = $sscanf(line, "%s %h %h %d", word, block_first, block_last, value);
                slow_first = block_first;
                slow_last = block_last;
                slow_delay = value;
            end else if (word == "delay" || word == "reads") begin
                // read by the L2 model
            end else if (word == "cross_link") begin
                fields = $sscanf(line, "%s %d", word, value);
                cross_link_beats = value;
            end else if (word == "pointers") begin
                fields = $sscanf(line, "%s %d %d %d %d %d %d %d %d", word, pointer_beats[0], pointer_beats[1],
                                 pointer_beats[2], pointer_beats[3], pointer_beats[4], pointer_beats[5],
                                 pointer_beats[6], pointer_beats[7]);
                if (fields != 9) begin
                    $display("ERROR settings: %s needs eight beat counts: %s", path, line);
                    verdict(1);
                end
            end else begin
                $display("ERROR settings: unknown line in %s: %s", path, line);
                verdict(1);
            end
        end
        $fclose(file);
    endtask

    // ------------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------------
    task automatic run_workload();
        run_to("binning_rate");
        drain();
        measure_positions("binning_rate", "deferred_rate", positions_rate);
        wait_accepted(phase_start["deferred_rate"]);
        drain();
        measure_varyings("deferred_rate", "hit_latency", varyings_rate);
        wait_accepted(phase_start["hit_latency"]);
        drain();
        latency_enable = 1'b1;
        single_packets(phase_start["hit_latency"], phase_start["end"]);
        latency_enable = 1'b0;
    endtask

    task automatic run_layouts();
        run_to("crossing_config");
        drain();
        pow2_hit_rate = 1.0 - real'(reads) / real'(delivered + link_total);
        $display("power-of-two layout: %0d reads for %0d lookups", reads, delivered + link_total);
        run_to("crossing_rate");
        drain();
        measure_varyings("crossing_rate", "carries", crossing_rate);
    endtask

    task automatic run_misses();
        run_to("planar");
        delay_min = 120;
        delay_max = 220;
    endtask

    task automatic run_streaming();
        int     first;
        longint first_cycle;
        do begin
            @(negedge clk_mem);
            window_reachable("stream");
        end while (beats < window_first["stream"]);
        first = beats;
        first_cycle = cycle;
        do begin
            @(negedge clk_mem);
            window_reachable("stream");
        end while (beats < window_last["stream"]);
        miss_bytes_rate = 32.0 * real'(beats - first) / real'(cycle - first_cycle);
        $display("window stream: %0d R beats in %0d clk_mem cycles", beats - first, cycle - first_cycle);
    endtask

    task automatic run_backpressure();
        // Link 0 held until link 1 delivers
        packet_limit = phase_start["pressure"];
        do begin
            @(negedge clk_shd);
        end while (link_delivered[1] < cross_link_beats);
        credit_limit[0] = 63;
        wait_accepted(phase_start["pressure"]);

        ready_percent = 35;
        stall_period = 400;
        stall_length = 150;
        arready_percent = 30;
        delay_min = 10;
        delay_max = 100;
        idle_percent = 20;
        credit_limit[2] = 0;
        credit_limit[5] = 0;
        credit_percent[3] = 20;
        credit_limit[6] = 1;
        credit_limit[7] = 4;
        credit_percent[7] = 50;
        packet_limit = NO_LIMIT;
        mem_cycles(1500);
        credit_limit[2] = 63;
        credit_limit[5] = 63;

        // Links 1 and 7 starved past their buffers
        packet_limit = phase_start["starve"];
        wait_accepted(phase_start["starve"]);
        credit_limit[1] = 0;
        credit_limit[7] = 0;
        ready_percent = 100;
        stall_length = 0;
        arready_percent = 100;
        delay_min = 8;
        delay_max = 24;
        idle_percent = 0;
        packet_limit = NO_LIMIT;
        for (int wait_cycles = 0; wait_cycles < 1500 && (link_pending[1] < 70 || link_pending[7] < 150);
             wait_cycles++) begin
            mem_cycles(1);
        end
        $display("links 1 and 7 without credit: %0d and %0d beats owed", link_pending[1], link_pending[7]);
        mem_cycles(300);
        credit_limit[1] = 63;
        credit_limit[7] = 4;
        staging_capacity();
    endtask

    // ------------------------------------------------------------------------
    // Staging capacity against the read pointer
    // ------------------------------------------------------------------------

    // Slice 4 fills its staging buffer behind a link without credit twice, its link stopping two beats further on
    // the second time, so that bit 1 of the staging read pointer differs. The beats owed to link 4 at the stop must
    // be the same both times. The link's credits are topped up before each step, and the packets after the first
    // CAPACITY_BURST come one every CAPACITY_GAP cycles, so that no grant is on its way to the slice when its last
    // entry is claimed.
    localparam int CAPACITY_LINK   = 4;
    localparam int CAPACITY_STEPS  = 2;
    localparam int CAPACITY_BURST  = 150;
    localparam int CAPACITY_GAP    = 8;
    localparam int CAPACITY_SETTLE = 200;

    task automatic staging_capacity();
        int owed [CAPACITY_STEPS];
        int position [CAPACITY_STEPS];
        int step_end;
        int last_accepted;
        int last_delivered;
        int still;
        int gap;
        for (int step = 0; step < CAPACITY_STEPS; step++) begin
            run_to($sformatf("capacity%0d", step));
            drain();
            repeat (2 * credit_limit[CAPACITY_LINK]) @(posedge clk_shd);
            credit_limit[CAPACITY_LINK] = 0;
            step_end = phase_start[step + 1 < CAPACITY_STEPS ? $sformatf("capacity%0d", step + 1) : "end"];
            packet_limit = phase_start[$sformatf("capacity%0d", step)] + CAPACITY_BURST;

            still = 0;
            gap = 0;
            last_accepted = accepted;
            last_delivered = link_delivered[CAPACITY_LINK];
            while (still < CAPACITY_SETTLE) begin
                mem_cycles(1);
                window_reachable("capacity");
                if (accepted == step_end) begin
                    $display("ERROR capacity: step %0d took every packet, so the buffer of slice %0d never filled",
                             step, CAPACITY_LINK);
                    verdict(1);
                end
                if (accepted == packet_limit) begin
                    gap = gap + 1;
                    if (gap >= CAPACITY_GAP) begin
                        packet_limit = packet_limit + 1;
                        gap = 0;
                    end
                end
                if (accepted != last_accepted || link_delivered[CAPACITY_LINK] != last_delivered) begin
                    still = 0;
                    last_accepted = accepted;
                    last_delivered = link_delivered[CAPACITY_LINK];
                end else begin
                    still = still + 1;
                end
            end
            owed[step] = link_pending[CAPACITY_LINK];
            position[step] = (link_delivered[CAPACITY_LINK] - link_base[CAPACITY_LINK]) % 4;
            $display("capacity: step %0d, %0d beats owed to link %0d, beat count %0d modulo 4", step, owed[step],
                     CAPACITY_LINK, position[step]);
            credit_limit[CAPACITY_LINK] = 63;
        end
        if ((position[1] - position[0] + 4) % 4 != 2) begin
            $display("ERROR capacity: link %0d stopped at beat counts %0d and %0d modulo 4, not two apart",
                     CAPACITY_LINK, position[0], position[1]);
            verdict(1);
        end
        if (owed[1] != owed[0]) begin
            $display("ERROR capacity: %0d beats owed to link %0d at the first stop, %0d at the second", owed[0],
                     CAPACITY_LINK, owed[1]);
            verdict(1);
        end
        packet_limit = NO_LIMIT;
    endtask

    // Memory-side reset sweeps
    task automatic run_reset_mem();
        int mem_delay;
        int shd_delay;
        int target;
        int phase;
        target = phase_start["target0"];
        link_delay(target, 3, 1, mem_delay, shd_delay);
        $display("reset sweep: link 3 beat %0d clk_mem cycles after its index", mem_delay);
        for (int offset = (mem_delay > 16 ? mem_delay - 16 : 0); offset <= mem_delay + 2; offset++) begin
            wait_accepted(target + 1);
            mem_cycles(offset);
            reset_memory_side();
        end

        // Sweep with drained buffers
        for (int step = 0; step < POINTER_STEPS; step++) begin
            packet_limit = phase_start["drained"];
            wait_accepted(phase_start["drained"]);
            drain();
            check_pointer_beats();
            reset_memory_side_at_phase(step, POINTER_STEPS, phase);
            $display("pointer sweep, buffers drained: rst_mem_n asserted %0d ps after a clk_shd edge", phase);
        end

        // Sweep with beats still buffered
        for (int step = 0; step < FULL_STEPS; step++) begin
            credit_limit[5] = 0;
            wait_accepted(phase_start["drained"]);
            while (link_pending[7] > 60) begin
                mem_cycles(1);
            end
            $display("pointer sweep, buffers in use: %0d %0d %0d %0d %0d %0d %0d %0d beats owed", link_pending[0],
                     link_pending[1], link_pending[2], link_pending[3], link_pending[4], link_pending[5],
                     link_pending[6], link_pending[7]);
            reset_memory_side_at_phase(step, FULL_STEPS, phase);
            $display("pointer sweep, buffers in use: rst_mem_n asserted %0d ps after a clk_shd edge", phase);
            credit_limit[5] = 63;
        end
        packet_limit = NO_LIMIT;
    endtask

    // Shader-side reset sweep
    task automatic run_reset_shd();
        int mem_delay;
        int shd_delay;
        int first;
        run_to("block1");
        drain();
        packet_limit = phase_start["block2"];
        link_delay(phase_start["target1"], 5, 1, mem_delay, shd_delay);
        $display("reset sweep: link 5 beat %0d clk_shd cycles after its index", shd_delay);
        wait_accepted(phase_start["block2"]);
        drain();
        first = shd_delay > 13 ? shd_delay - 13 : 0;
        for (int block = 2; block <= 16; block++) begin
            packet_limit = phase_start[$sformatf("block%0d", block + 1)];
            wait_accepted(phase_start[$sformatf("target%0d", block)] + 1);
            repeat (first + block - 2) @(posedge clk_shd);
            reset_shader_side();
        end
    endtask

    task automatic run_reset_both();
        wait_accepted(phase_start["target0"] + 1);
        mem_cycles(5);
        reset_both_sides();
        wait_accepted(phase_start["block1"] + 6);
        reset_both_sides();
        wait_accepted(phase_start["target2"] + 1);
        mem_cycles(12);
        reset_both_sides();

        // rst_shd_n around a memory-side release
        for (int step = 0; step < OVERLAP_STEPS; step++) begin
            wait_accepted(phase_start["end"]);
            drain();
            reset_memory_then_shader(13 + step % 3);
        end
    endtask

    // Memory-side reset after a full drain
    task automatic run_config_inval();
        run_to("end");
        drain();
        reset_memory_side();
        packet_limit = NO_LIMIT;
    endtask

    // Two clk_shd resets over held deferred reads. The binning lookups ahead of them drain first, so that each
    // slice's deferred lookups take the replay queue entries that the case planned for them.
    task automatic run_reset_epoch();
        run_to("held");
        drain();
        packet_limit = phase_start["resume"];
        wait_accepted(phase_start["held"] + 2);
        mem_cycles(40);
        reset_shader_side();
        mem_cycles(40);
        reset_shader_side();
    endtask

    // ------------------------------------------------------------------------
    // Resets away from the rated clocks and in sequence
    // ------------------------------------------------------------------------
    localparam int RATIO_LINK         = 4;
    localparam int RATIO_MOVED        = 4;
    localparam int RATIO_OWED         = 24;
    localparam int ORDER_STEPS        = 25;
    localparam int ORDER_OWED         = 32;
    localparam int ORDER_SETTLE       = 1500;
    localparam int ORDER_TOLERANCE_PS = 15;

    // Each reset alone and both, with link 4 behind on its credits
    task automatic run_reset_ratio();
        wait_accepted(phase_start["block1"] + 1);
        wait_link_traffic("clk_mem reset alone");
        reset_memory_side();
        wait_accepted(phase_start["block1"] + 1);
        wait_link_traffic("clk_shd reset alone");
        reset_shader_side();
        wait_accepted(phase_start["block2"] + 1);
        wait_link_traffic("both resets");
        reset_both_sides();
    endtask

    // Every link has sent beats since the wait began, so that its staging pointers have left zero, and the links
    // still owe beats.
    task automatic wait_link_traffic(input string step);
        int     start [8];
        logic   moved;
        for (int link = 0; link < 8; link++) begin
            start[link] = link_delivered[link];
        end
        do begin
            @(negedge clk_mem);
            window_reachable(step);
            moved = 1'b1;
            for (int link = 0; link < 8; link++) begin
                moved = moved && link_delivered[link] - start[link] >= RATIO_MOVED;
            end
        end while (!moved || links_pending < RATIO_OWED);
        $display("%s: %0d %0d %0d %0d %0d %0d %0d %0d beats owed", step, link_pending[0], link_pending[1],
                 link_pending[2], link_pending[3], link_pending[4], link_pending[5], link_pending[6],
                 link_pending[7]);
    endtask

    // A clk_mem reset alone amid deferred traffic, then rst_shd_n at an offset from the release of rst_mem_n that
    // steps over three clk_mem cycles. The stream is held until both resets are over, and then every link must
    // deliver all that the stream up to its traffic phase owes it. A step that fails does not end the sweep,
    // because the next clk_mem reset starts the stream and the links afresh.
    int order_failures = 0;

    task automatic run_reset_order();
        int offset_ps;
        for (int step = 0; step < ORDER_STEPS; step++) begin
            offset_ps = 3 * step * int'(mem_period * 1000.0) / (ORDER_STEPS - 1);
            packet_limit = NO_LIMIT;
            wait_accepted(phase_start["traffic"] + 1);
            do begin
                @(negedge clk_mem);
                window_reachable("reset order");
            end while (links_pending < ORDER_OWED);
            packet_limit = 0;
            reset_memory_then_shader_at(offset_ps);
            check_owed_after_resets();
        end
        if (order_failures > 0) begin
            $display("ERROR reset order: beats undelivered after %0d of %0d offsets", order_failures, ORDER_STEPS);
            verdict(1);
        end
    endtask

    // The clk_shd edge at which rst_shd_n falls and the clk_mem edge at which rst_mem_n rises are picked from the
    // edges after the minimum reset, so that the first lies the offset after the second within the tolerance.
    task automatic reset_memory_then_shader_at(input int offset_ps);
        longint mem_ps;
        longint shd_ps;
        longint earliest;
        longint rise;
        longint fall;
        int     tries;
        mem_ps = longint'(int'(mem_period * 1000.0));
        shd_ps = longint'(int'(shd_period * 1000.0));
        mem_reset_asks = mem_reset_asks + 1;
        wait (!rst_mem_n);

        // Edge pair
        earliest = now_ps() + longint'(RESET_CYCLES + 2) * (mem_ps > shd_ps ? mem_ps : shd_ps) + longint'(offset_ps);
        fall = shd_edge_ps + ((earliest - shd_edge_ps) / shd_ps + 1) * shd_ps;
        tries = 0;
        rise = mem_edge_ps + ((fall - longint'(offset_ps) - mem_edge_ps) / mem_ps) * mem_ps;
        while (fall - rise - longint'(offset_ps) > ORDER_TOLERANCE_PS && tries < 1000) begin
            fall = fall + shd_ps;
            rise = mem_edge_ps + ((fall - longint'(offset_ps) - mem_edge_ps) / mem_ps) * mem_ps;
            tries = tries + 1;
        end
        if (tries >= 1000) begin
            $display("ERROR reset order: no clk_shd edge %0d ps after a clk_mem edge within %0d ps", offset_ps,
                     ORDER_TOLERANCE_PS);
            verdict(1);
        end
        mem_release_ps = rise;
        shd_assert_ps = fall;
        shd_reset_asks = shd_reset_asks + 1;

        wait (rst_mem_n);
        wait (!rst_shd_n);
        wait (rst_shd_n);
        mem_release_ps = 0;
        shd_assert_ps = 0;
        note_link_base();
        if (mem_rise_ps != rise || shd_fall_ps != fall) begin
            $display("ERROR reset order: rst_mem_n rose at %0d ps and rst_shd_n fell at %0d ps, planned %0d and %0d",
                     mem_rise_ps, shd_fall_ps, rise, fall);
            verdict(1);
        end
        $display("reset order: rst_shd_n fell %0d ps after rst_mem_n rose, %0d ps after the clk_mem edge that sampled it high",
                 fall - rise, fall - rise - mem_ps);
    endtask

    task automatic check_owed_after_resets();
        int settle;
        int waited;
        settle = int'($ceil(real'(ORDER_SETTLE) * slow_factor));
        packet_limit = phase_start["traffic"];
        waited = 0;
        while ((accepted < phase_start["traffic"] || !quiet || idx_valid === 1'b1) && waited < settle) begin
            mem_cycles(1);
            waited = waited + 1;
        end
        if (waited >= settle) begin
            $display("ERROR reset order, rst_shd_n %0d ps after rst_mem_n: %0d of %0d packets taken and %0d %0d %0d %0d %0d %0d %0d %0d beats owed %0d clk_mem cycles after the resets",
                     shd_fall_ps - mem_rise_ps, accepted, phase_start["traffic"], link_pending[0], link_pending[1],
                     link_pending[2], link_pending[3], link_pending[4], link_pending[5], link_pending[6],
                     link_pending[7], settle);
            order_failures = order_failures + 1;
        end
    endtask

    // Protocol corner cases
    task automatic run_protocol();
        int mem_delay;
        int shd_delay;
        int first;
        int reference_mem_delay;
        int reference_shd_delay;
        int lag_max;
        single_packets(phase_start["merge"], phase_start["pending_hits"]);
        latency_enable = 1'b1;
        single_packets(phase_start["pending_hits"], phase_start["unlock_warm"]);
        latency_enable = 1'b0;
        single_packets(phase_start["unlock_warm"], phase_start["unlock_first0"]);

        // Unlock steps
        for (int step = 0; phase_start.exists($sformatf("unlock_first%0d", step)); step++) begin
            first = phase_start[$sformatf("unlock_first%0d", step)];
            if (step > 0) begin
                single_packets(first - 2, first);
            end
            packet_limit = phase_start[$sformatf("unlock_new%0d", step)];
            wait_accepted(first + 1);
            mem_cycles(UNLOCK_DELAY);
            single_packets(packet_limit, packet_limit + 1);
        end
        single_packets(phase_start["alias"], phase_start["fourth_first"]);

        // Slow line looked up again
        timed_packets(phase_start["fourth_again"], FOURTH_DELAY, phase_start["fourth_check"]);
        single_packets(phase_start["fourth_check"], phase_start["forward_miss0"]);

        // Forwarding steps
        for (int step = 0; phase_start.exists($sformatf("forward_miss%0d", step)); step++) begin
            first = phase_start[$sformatf("forward_check%0d", step)];
            timed_packets(phase_start[$sformatf("forward_new%0d", step)], FORWARD_DELAY, first);
            single_packets(first, phase_start.exists($sformatf("forward_miss%0d", step + 1))
                                  ? phase_start[$sformatf("forward_miss%0d", step + 1)] : phase_start["locked_setup0"]);
        end

        // Locked merge steps
        for (int step = 0; phase_start.exists($sformatf("locked_setup%0d", step)); step++) begin
            first = phase_start[$sformatf("locked_setup%0d", step)];
            single_packets(first, phase_start[$sformatf("locked_first%0d", step)]);
            timed_packets(phase_start[$sformatf("locked_new%0d", step)], LOCKED_DELAY,
                          phase_start.exists($sformatf("locked_setup%0d", step + 1))
                          ? phase_start[$sformatf("locked_setup%0d", step + 1)] : phase_start["restore"]);
        end
        single_packets(phase_start["restore"], phase_start["invalidate"]);

        // Contention on slice 7
        run_to("contention");
        drain();
        packet_limit = phase_start["alternation"];
        link_delay(phase_start["contention"] + 8, 7, 16, mem_delay, shd_delay);
        $display("contention: last link 7 beat of the vertex %0d clk_mem cycles after its index", mem_delay);
        if (mem_delay > contention_limit) begin
            $display("ERROR contention: last link 7 beat of the vertex %0d clk_mem cycles after its index, over %0d",
                     mem_delay, contention_limit);
            verdict(1);
        end

        // Pass alternation on slice 7. Its deferred lookup meets the third binning lookup right after a binning
        // grant, so it must be granted level with slice 6's.
        drain();
        single_packets(phase_start["alternation"], phase_start["alternation0"]);
        lag_max = 0;
        for (int step = 0; phase_start.exists($sformatf("alternation%0d", step)); step++) begin
            first = phase_start[$sformatf("alternation%0d", step)];
            fork
                timed_packets(first + 1, 0, first + 2);
                link_delay(first + 1, 7, 1, mem_delay, shd_delay);
                link_delay(first + 1, 6, 1, reference_mem_delay, reference_shd_delay);
            join
            lag_max = shd_delay - reference_shd_delay > lag_max ? shd_delay - reference_shd_delay : lag_max;
        end
        $display("alternation: link 7 beat at most %0d clk_shd cycles after link 6", lag_max);
        if (lag_max > ALTERNATION_LAG) begin
            $display("ERROR alternation: link 7 beat %0d clk_shd cycles after link 6, over %0d", lag_max,
                     ALTERNATION_LAG);
            verdict(1);
        end
    endtask

    task automatic finish_run();
        packet_limit = NO_LIMIT;
        tile_hold = 1'b0;
        do begin
            @(negedge clk_mem);
        end while (!finished || !rst_mem_n);
        do begin
            @(negedge clk_mem);
        end while (!position_complete || !links_complete || outstanding != 0 || idx_valid === 1'b1);

        // No late output
        mem_cycles(300);
        if (!position_complete || !links_complete) begin
            $display("ERROR end: output arrived after the expected streams had completed");
            verdict(1);
        end
        $display("%s, seed %0d: %0d packets, %0d positions, %0d link beats, %0d reads, %0d clk_mem resets, %0d clk_shd resets, %0d clk_mem cycles",
                 test_name, seed, packets, delivered, link_total, reads, mem_resets, shd_resets, cycle);
        figures();
        if (deferred_latency_ns > deferred_bound_ns()) begin
            $display("ERROR deferred latency of %.2f clk_mem cycles is over the bound of %.2f",
                     deferred_latency_ns / mem_period, deferred_bound_ns() / mem_period);
            verdict(1);
        end
        if (hit_count > 0 && hit_latency > HIT_LATENCY) begin
            $display("ERROR hit latency of %0d clk_mem cycles is over the limit of %0d", hit_latency, HIT_LATENCY);
            verdict(1);
        end
        verdict(0);
    endtask

    // Edge 9 plus one clk_mem cycle, five clk_shd cycles and 80 ps for the crossing to the link port
    function automatic real deferred_bound_ns();
        return 10.0 * mem_period + 5.0 * shd_period + 0.080;
    endfunction

    task automatic figures();
        int  deferred_ps;
        int  deferred_count;
        deferred_ps = 0;
        deferred_count = 0;
        for (int link = 0; link < 8; link++) begin
            deferred_count = deferred_count + link_latency_count[link];
            if (link_latency_ps[link] > deferred_ps) begin
                deferred_ps = link_latency_ps[link];
            end
        end
        if (positions_rate >= 0.0) begin
            $display("FIGURE positions_per_clk_mem %.3f", positions_rate);
        end
        if (varyings_rate >= 0.0) begin
            $display("FIGURE varyings_per_clk_shd %.3f", varyings_rate);
        end
        if (hit_count > 0) begin
            $display("hit latency measured on %0d elements", hit_count);
            $display("FIGURE hit_latency_cycles %0d", hit_latency);
        end
        if (deferred_count > 0) begin
            deferred_latency_ns = real'(deferred_ps) / 1000.0;
            $display("deferred latency measured on %0d vertices, bound %.2f clk_mem cycles", deferred_count,
                     deferred_bound_ns() / mem_period);
            $display("FIGURE deferred_latency_clk_mem %.2f", real'(deferred_ps) / 1000.0 / mem_period);
        end
        if (crossing_rate >= 0.0) begin
            $display("FIGURE crossing_varyings_per_clk_shd %.3f", crossing_rate);
        end
        if (pow2_hit_rate >= 0.0) begin
            $display("FIGURE pow2_hit_rate %.3f", pow2_hit_rate);
        end
        if (miss_bytes_rate >= 0.0) begin
            $display("FIGURE miss_bytes_per_clk_mem %.2f", miss_bytes_rate);
        end
    endtask

    // ------------------------------------------------------------------------
    // Limits away from the rated clocks
    // ------------------------------------------------------------------------

    // Every latency is a count of cycles of either clock, so at clocks slower than rated it lasts at most the
    // larger of the two slow-downs in ns. In clk_mem cycles that is the clk_shd slow-down over the clk_mem one,
    // by which the cycle limits and the contention limit grow. After a clk_mem reset alone the links deliver two
    // reads, one more for each clk_shd edge inside one clk_mem cycle and the two link registers, which is five at
    // the rated clocks.
    task automatic clock_limits();
        real mem_ratio;
        real shd_ratio;
        mem_ratio = mem_period / RATED_MEM_PERIOD;
        shd_ratio = shd_period / RATED_SHD_PERIOD;
        slow_factor = shd_ratio > mem_ratio ? shd_ratio / mem_ratio : 1.0;
        cycle_limit = longint'($ceil(real'(cycle_limit) * slow_factor));
        stall_limit = longint'($ceil(real'(STALL_CYCLES) * slow_factor));
        contention_limit = int'($ceil(real'(CONTENTION_LIMIT) * slow_factor));
        tail_beats = 4 + int'($ceil(mem_period / shd_period - 0.0005));
        if (mem_ratio != 1.0 || shd_ratio != 1.0) begin
            $display("clocks: clk_mem %.3f ns, clk_shd %.3f ns, cycle and contention limits scaled by %.2f, deferred latency bound from both periods, %0d beats after a clk_mem reset",
                     mem_period, shd_period, slow_factor, tail_beats);
        end
    endtask

    // ------------------------------------------------------------------------
    // Main sequence
    // ------------------------------------------------------------------------
    initial begin
        $timeformat(-9, 3, " ns", 0);
        for (int link = 0; link < 8; link++) begin
            credit_percent[link] = 100;
            credit_limit[link] = 63;
        end
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        trace = $test$plusargs("trace");
        read_settings();

        // knobs before the first reset ends
        case (test_name)
            "workload": begin
                delay_min = 20;
                delay_max = 40;
            end
            "formats": begin
                cycle_limit = 60000;
                delay_min = 4;
                delay_max = 80;
                arready_percent = 80;
                alias_responses = 1'b1;
                ready_percent = 70;
                idle_percent = 10;
                for (int link = 0; link < 8; link++) begin
                    credit_percent[link] = 40 + 8 * link;
                end
                credit_limit[1] = 2;
            end
            "misses": begin
                cycle_limit = 80000;
                delay_min = 4;
                delay_max = 48;
                arready_percent = 70;
                alias_responses = 1'b1;
                ready_percent = 80;
            end
            "streaming": begin
                delay_min = 32;
                delay_max = 32;
                any_order = 1'b0;
            end
            "config_inval": begin
                delay_min = 20;
                delay_max = 80;
                ready_percent = 90;
            end
            "backpressure": begin
                credit_limit[0] = 0;
            end
            "reset_mem": begin
                cycle_limit = 60000;
                delay_min = 12;
                delay_max = 12;
                any_order = 1'b0;
                credit_limit[3] = 1;
            end
            "reset_shd": begin
                delay_min = 12;
                delay_max = 12;
                any_order = 1'b0;
                credit_limit[5] = 1;
            end
            "reset_both": begin
                credit_limit[6] = 1;
                ready_percent = 80;
            end
            "reset_epoch": begin
                credit_limit[2] = 1;
            end
            "reset_ratio": begin
                credit_limit[RATIO_LINK] = 1;
            end
            default: begin
            end
        endcase

        do begin
            @(negedge clk_mem);
        end while (!rst_mem_n || !rst_shd_n);
        clock_limits();

        case (test_name)
            "workload":     run_workload();
            "layouts":      run_layouts();
            "misses":       run_misses();
            "streaming":    run_streaming();
            "backpressure": run_backpressure();
            "reset_mem":    run_reset_mem();
            "reset_shd":    run_reset_shd();
            "reset_both":   run_reset_both();
            "config_inval": run_config_inval();
            "reset_epoch":  run_reset_epoch();
            "reset_ratio":  run_reset_ratio();
            "reset_order":  run_reset_order();
            "protocol":     run_protocol();
            default: begin
            end
        endcase
        finish_run();
    end

endmodule
