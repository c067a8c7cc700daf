// ============================================================================
// vaf_slice_kept_lines.sv    Last line kept for each pass
// ============================================================================

module vaf_slice_kept_lines (
    input  logic         clk_mem,
    input  logic         rst_mem_n,
    input  logic         scan_en,

    input  logic         invalidate,
    input  logic         load_early,
    input  logic         load_valid,
    input  logic         load_pass,
    input  logic [35:0]  load_line,
    input  logic [127:0] load_data,
    input  logic         load_poison,

    output logic [1:0]   kept_valid,
    output logic [35:0]  kept_line   [2],
    output logic [127:0] kept_data   [2],
    output logic [1:0]   kept_poison
);

    logic [1:0] load;
    logic [1:0] gate_enable;
    logic [1:0] data_clk;

    assign load[0] = load_valid && !load_pass;
    assign load[1] = load_valid && load_pass;

    // The gates open on an early superset of the load, taken from registers,
    // so the late hit decision only steers the data input.
    assign gate_enable[0] = load_early && !load_pass;
    assign gate_enable[1] = load_early && load_pass;

    // ------------------------------------------------------------------------
    // Address and flags
    // ------------------------------------------------------------------------

    always_ff @(posedge clk_mem) begin
        if (!rst_mem_n) begin
            kept_valid <= 2'b00;
        end else if (invalidate) begin
            kept_valid <= 2'b00;
        end else begin
            kept_valid <= kept_valid | load;
        end
    end

    always_ff @(posedge clk_mem) begin
        for (int pass = 0; pass < 2; pass++) begin
            if (load[pass]) begin
                kept_line[pass]   <= load_line;
                kept_poison[pass] <= load_poison;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Line data
    // ------------------------------------------------------------------------

    for (genvar pass = 0; pass < 2; pass++) begin : g_data
        vaf_clock_gate u_data_gate (
            .clk       (clk_mem),
            .enable    (gate_enable[pass]),
            .scan_en   (scan_en),
            .gated_clk (data_clk[pass])
        );

        logic [127:0] data_q;

        always_ff @(posedge data_clk[pass]) begin
            if (load[pass]) begin
                data_q <= load_data;
            end
        end

        assign kept_data[pass] = data_q;
    end

endmodule
