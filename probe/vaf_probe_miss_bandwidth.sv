// ============================================================================
// vaf_probe_miss_bandwidth.sv    Occupancy probe of the streaming run
// ============================================================================

// Bound by make probe-miss-bandwidth alone, never into the sign-off bench.
module vaf_probe_miss_bandwidth;

    longint cycles   = 0;
    longint tickets  = 0;
    longint places   = 0;
    longint busy     = 0;
    longint replay   = 0;
    longint entries  = 0;
    longint reads    = 0;
    longint lookups  = 0;
    longint hits     = 0;
    longint merges   = 0;
    longint allocs   = 0;
    longint waits    = 0;
    longint others   = 0;
    longint retries  = 0;

    logic in_window;

    assign in_window = kyanite_vaf_tb.window_first.exists("stream")
                    && kyanite_vaf_tb.beats >= kyanite_vaf_tb.window_first["stream"]
                    && kyanite_vaf_tb.beats < kyanite_vaf_tb.window_last["stream"];

    always @(negedge kyanite_vaf_tb.clk_mem) begin
        if (in_window) begin
            cycles++;
            entries += $countones(kyanite_vaf_tb.dut.u_memory_side.u_fetch_queue.entry_valid);
            reads   += (kyanite_vaf_tb.dut.axi_arvalid && kyanite_vaf_tb.dut.axi_arready);
        end
    end

    for (genvar s = 0; s < 8; s++) begin : g_slice
        always @(negedge kyanite_vaf_tb.clk_mem) begin
            if (in_window) begin
                tickets  += kyanite_vaf_tb.dut.u_position_merger.tickets_q[s];
                places   += 3 - kyanite_vaf_tb.dut.g_slice[s].u_slice.u_cache.place_count_q;
                retries  += kyanite_vaf_tb.dut.g_slice[s].u_slice.u_cache.issue_retry;
                busy     += $countones(kyanite_vaf_tb.dut.g_slice[s].u_slice.u_cache.miss_busy);
                replay   += kyanite_vaf_tb.dut.g_slice[s].u_slice.u_cache.u_queue.used;
                if (kyanite_vaf_tb.dut.g_slice[s].u_slice.u_cache.update_valid) begin
                    lookups++;
                    if (kyanite_vaf_tb.dut.g_slice[s].u_slice.u_cache.resolve_present) begin
                        hits++;
                    end else if (kyanite_vaf_tb.dut.g_slice[s].u_slice.u_cache.resolve_merge) begin
                        merges++;
                    end else if (kyanite_vaf_tb.dut.g_slice[s].u_slice.u_cache.resolve_alloc) begin
                        allocs++;
                    end else if (kyanite_vaf_tb.dut.g_slice[s].u_slice.u_cache.resolve_no_register) begin
                        waits++;
                    end else begin
                        others++;
                    end
                end
            end
        end
    end

    final begin
        if (cycles == 0) begin
            $display("PROBE FAIL: the streaming window was never open");
        end else begin
            $display("PROBE cycles %0d", cycles);
            $display("PROBE reads_per_cycle %.3f", real'(reads) / real'(cycles));
            $display("PROBE tickets_per_slice %.2f", real'(tickets) / real'(cycles) / 8.0);
            $display("PROBE taken_places_per_slice %.2f", real'(places) / real'(cycles) / 8.0);
            $display("PROBE busy_miss_registers_per_slice %.2f", real'(busy) / real'(cycles) / 8.0);
            $display("PROBE replay_entries_per_slice %.2f", real'(replay) / real'(cycles) / 8.0);
            $display("PROBE fetch_queue_entries %.2f", real'(entries) / real'(cycles));
            $display("PROBE lookups %0d hit %0d merge %0d allocate %0d no_register %0d other %0d retry_issues %0d",
                     lookups, hits, merges, allocs, waits, others, retries);
        end
    end

endmodule

bind kyanite_vaf_tb vaf_probe_miss_bandwidth u_probe_miss_bandwidth ();
