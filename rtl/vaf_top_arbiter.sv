// ============================================================================
// vaf_top_arbiter.sv    Dual-pass lookup arbiter and dispatch registers
// ============================================================================

module vaf_top_arbiter (
    input  logic                  clk,
    input  logic                  rst_n,

    // Binning lookups
    input  logic [7:0]            binning_valid,
    input  logic [7:0][45:0]      binning_data,
    input  logic [7:0]            binning_place,
    output logic [7:0]            binning_grant,

    // Deferred lookups
    input  logic [7:0]            deferred_valid,
    input  logic [7:0][45:0]      deferred_data,
    input  logic                  deferred_hold,
    input  logic                  deferred_epoch,
    output logic [7:0]            deferred_grant,

    // Invalidate
    input  logic                  inval_issue,

    // Slice lookup channel (edge 3)
    input  logic [7:0][1:0]       req_ready,
    output logic [7:0]            req_valid,
    output logic [7:0]            req_pass,
    output logic [7:0]            req_epoch,
    output logic [7:0][35:0]      req_line,
    output logic [7:0][3:0]       req_byte,
    output logic [7:0]            req_cross,
    output logic [7:0][2:0]       req_format,
    output logic [7:0][1:0]       req_count,
    output logic [7:0]            req_inval,

    output logic                  dispatch_empty
);

    for (genvar s = 0; s < 8; s++) begin : g_slice
        logic        binning_ok;
        logic        deferred_ok;
        logic        last_deferred_q;
        logic        valid_q;
        logic        pass_q;
        logic        epoch_q;
        logic        inval_q;
        logic [45:0] lookup_q;
        logic [45:0] lookup;

        // Grant rules
        assign binning_ok  = binning_valid[s] && req_ready[s][0] && binning_place[s];
        assign deferred_ok = deferred_valid[s] && req_ready[s][1] && !deferred_hold;

        // Alternate when both can go
        assign binning_grant[s]  = binning_ok && (!deferred_ok || last_deferred_q);
        assign deferred_grant[s] = deferred_ok && (!binning_ok || !last_deferred_q);

        assign lookup = deferred_grant[s] ? deferred_data[s] : binning_data[s];

        // Dispatch register
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                last_deferred_q <= 1'b0;
                valid_q         <= 1'b0;
                inval_q         <= 1'b0;
            end else begin
                if (binning_grant[s] || deferred_grant[s]) begin
                    last_deferred_q <= deferred_grant[s];
                end
                valid_q <= binning_grant[s] || deferred_grant[s];
                inval_q <= inval_issue;
            end
        end

        always_ff @(posedge clk) begin
            if (binning_grant[s] || deferred_grant[s]) begin
                pass_q   <= deferred_grant[s];
                epoch_q  <= deferred_grant[s] && deferred_epoch;
                lookup_q <= lookup;
            end
        end

        assign req_valid[s]  = valid_q;
        assign req_pass[s]   = pass_q;
        assign req_epoch[s]  = epoch_q;
        assign req_line[s]   = lookup_q[35:0];
        assign req_byte[s]   = lookup_q[39:36];
        assign req_cross[s]  = lookup_q[40];
        assign req_format[s] = lookup_q[43:41];
        assign req_count[s]  = lookup_q[45:44];
        assign req_inval[s]  = inval_q;
    end

    assign dispatch_empty = !(|req_valid);

endmodule
