// ============================================================================
// vaf_top_descriptor_table.sv    Sixteen attribute descriptors of one pass
// ============================================================================

module vaf_top_descriptor_table (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,

    // Configuration write
    input  logic              write_valid,
    input  logic [3:0]        write_attribute,
    input  logic              write_enable,
    input  logic [39:0]       write_base,
    input  logic [11:0]       write_stride,
    input  logic [11:0]       write_offset,
    input  logic [2:0]        write_format,
    input  logic [1:0]        write_count,

    // Table (count 61:60, format 59:57, stride 51:40, base + offset 39:0)
    output logic [15:0][61:0] descriptor,
    output logic [15:0]       enabled,

    // Walk order
    output logic [15:0][3:0]  next_attribute,
    output logic [15:0]       last_attribute,
    output logic [3:0]        first_attribute,
    output logic [4:0]        enabled_count
);

    // ------------------------------------------------------------------------
    // Descriptor word of the write, registered
    // ------------------------------------------------------------------------

    // The word is registered before it fans out to the sixteen entries, so
    // the base + offset adder has a cycle of its own.
    logic [39:0] write_base_offset;

    assign write_base_offset = write_base + {28'd0, write_offset};

    logic        store_valid_q;
    logic [3:0]  store_attribute_q;
    logic        store_enable_q;
    logic [56:0] store_word_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            store_valid_q <= 1'b0;
        end else begin
            store_valid_q <= write_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (write_valid) begin
            store_attribute_q <= write_attribute;
            store_enable_q    <= write_enable;
            store_word_q      <= {write_count, write_format, write_stride, write_base_offset};
        end
    end

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    logic [15:0]       entry_clk;
    logic [15:0][61:0] entry_word;
    logic [15:0]       enabled_q;

    for (genvar a = 0; a < 16; a++) begin : g_entry
        logic [56:0] entry_q;

        vaf_clock_gate u_gate (
            .clk       (clk),
            .enable    (store_valid_q && (store_attribute_q == 4'(a))),
            .scan_en   (scan_en),
            .gated_clk (entry_clk[a])
        );

        always_ff @(posedge entry_clk[a]) begin
            entry_q <= store_word_q;
        end

        assign entry_word[a] = {entry_q[56:52], 5'd0, entry_q[51:0]};
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            enabled_q <= '0;
        end else if (store_valid_q) begin
            enabled_q[store_attribute_q] <= store_enable_q;
        end
    end

    assign descriptor = entry_word;
    assign enabled    = enabled_q;

    // ------------------------------------------------------------------------
    // Walk order
    // ------------------------------------------------------------------------

    logic [15:0][3:0] next_comb;
    logic [15:0]      last_comb;
    logic [3:0]       first_comb;
    logic [4:0]       count_comb;

    always_comb begin
        for (int a = 0; a < 16; a++) begin
            next_comb[a] = 4'(a);
            last_comb[a] = 1'b1;
            for (int b = 15; b > a; b--) begin
                if (enabled_q[b]) begin
                    next_comb[a] = 4'(b);
                    last_comb[a] = 1'b0;
                end
            end
        end
        first_comb = 4'd0;
        for (int b = 15; b >= 0; b--) begin
            if (enabled_q[b]) begin
                first_comb = 4'(b);
            end
        end
        count_comb = '0;
        for (int b = 0; b < 16; b++) begin
            count_comb = count_comb + 5'(enabled_q[b]);
        end
    end

    logic [15:0][3:0] next_q;
    logic [15:0]      last_q;
    logic [3:0]       first_q;
    logic [4:0]       count_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            next_q    <= '0;
            last_q    <= '1;
            first_q   <= '0;
            count_q   <= '0;
        end else begin
            next_q    <= next_comb;
            last_q    <= last_comb;
            first_q   <= first_comb;
            count_q   <= count_comb;
        end
    end

    assign next_attribute   = next_q;
    assign last_attribute   = last_q;
    assign first_attribute  = first_q;
    assign enabled_count    = count_q;

endmodule
