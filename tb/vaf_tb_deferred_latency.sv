// ============================================================================
// vaf_tb_deferred_latency.sv    Deferred hit latency at the staging write
// ============================================================================

module vaf_tb_deferred_latency #(
    parameter int HIT_LATENCY = 13
) (
    input  logic         clk_mem,
    input  logic         rst_mem_n,
    input  logic         rst_shd_n,
    input  logic         latency_enable,
    input  logic         idx_valid,
    input  logic         idx_ready,
    input  logic [1:0]   idx_kind,
    input  logic [1:0]   idx_count,
    input  logic [127:0] idx_data,
    input  logic [7:0]   stage_write
);

    longint      cycle = 0;
    logic [15:0] enabled = 16'd0;
    longint      owed_cycle [8][$];
    int          owed_writes [8][$];
    int          written [8] = '{default: 0};
    int          worst = 0;
    int          first_worst = 0;
    int          measured = 0;

    // A write sampled at an edge left the result register one edge before,
    // which is the edge the hit pipeline counts.
    always @(posedge clk_mem) begin
        int latency;

        cycle = cycle + 1;

        // Staging writes
        for (int s = 0; s < 8; s++) begin
            if (stage_write[s] && owed_cycle[s].size() > 0) begin
                latency = int'(cycle - 1 - owed_cycle[s][0]);
                hit_latency : assert (latency <= HIT_LATENCY)
                else $error("deferred hit of slice %0d written %0d clk_mem cycles after its index, over %0d", s,
                            latency, HIT_LATENCY);
                measured = measured + 1;
                if (latency > worst) begin
                    worst = latency;
                end
                if (written[s] == 0 && latency > first_worst) begin
                    first_worst = latency;
                end
                written[s] = written[s] + 1;
                if (written[s] == owed_writes[s][0]) begin
                    written[s] = 0;
                    void'(owed_cycle[s].pop_front());
                    void'(owed_writes[s].pop_front());
                end
            end
        end

        // Measured indices
        if (!rst_mem_n || !rst_shd_n) begin
            for (int s = 0; s < 8; s++) begin
                owed_cycle[s].delete();
                owed_writes[s].delete();
                written[s] = 0;
            end
            if (!rst_mem_n) begin
                enabled = 16'd0;
            end
        end else if (idx_valid && idx_ready) begin
            if (idx_kind == 2'd2 && idx_data[76]) begin
                enabled[idx_data[75:72]] = idx_data[69];
            end
            if (idx_kind == 2'd1 && latency_enable && enabled != 16'd0) begin
                for (int lane = 0; lane <= int'(idx_count); lane++) begin
                    owed_cycle[idx_data[32 * lane +: 3]].push_back(cycle);
                    owed_writes[idx_data[32 * lane +: 3]].push_back($countones(enabled));
                end
            end
        end
    end

    final begin
        string test_name;

        if ($value$plusargs("test=%s", test_name) && test_name == "workload" && measured == 0) begin
            $error("the workload run measured no deferred hit at the staging write");
        end
        for (int s = 0; s < 8; s++) begin
            if (owed_cycle[s].size() > 0) begin
                $error("deferred hit of slice %0d accepted at clk_mem cycle %0d was never written", s,
                       owed_cycle[s][0]);
            end
        end
        if (measured > 0) begin
            $display("- %m: %0d staging writes measured, the first of each vertex at most %0d cycles after its index",
                     measured, first_worst);
            $display("FIGURE deferred_hit_latency_cycles %0d", worst);
        end
    end

endmodule

bind kyanite_vaf vaf_tb_deferred_latency u_deferred_latency (
    .clk_mem         (clk_mem),
    .rst_mem_n       (rst_mem_n),
    .rst_shd_n       (rst_shd_n),
    .latency_enable  (kyanite_vaf_tb.latency_enable),
    .idx_valid       (idx_valid),
    .idx_ready       (idx_ready),
    .idx_kind        (idx_kind),
    .idx_count       (idx_count),
    .idx_data        (idx_data),
    .stage_write     ({g_slice[7].u_slice.u_staging.stage_write, g_slice[6].u_slice.u_staging.stage_write,
                       g_slice[5].u_slice.u_staging.stage_write, g_slice[4].u_slice.u_staging.stage_write,
                       g_slice[3].u_slice.u_staging.stage_write, g_slice[2].u_slice.u_staging.stage_write,
                       g_slice[1].u_slice.u_staging.stage_write, g_slice[0].u_slice.u_staging.stage_write})
);
