// ============================================================================
// vaf_top_descriptor_table.sv    Sixteen attribute descriptors of one pass
// ============================================================================

// Descriptor word: base + offset in bits 39:0, stride 51:40, bytes spanned
// 56:52, format 59:57, components minus one 61:60.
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

    // Table
    output logic [15:0][61:0] descriptor,
    output logic [15:0]       enabled,

    // Walk order, valid one cycle after a write
    output logic [15:0][3:0]  next_attribute,
    output logic [15:0]       last_attribute,
    output logic [3:0]        first_attribute,
    output logic [61:0]       first_descriptor,
    output logic              first_last,
    output logic [4:0]        enabled_count
);

    // ------------------------------------------------------------------------
    // Descriptor word of the write
    // ------------------------------------------------------------------------

    logic [39:0] write_base_offset;
    logic [2:0]  component_bytes;
    logic [4:0]  write_size;
    logic [61:0] write_word;

    assign write_base_offset = write_base + {28'd0, write_offset};

    always_comb begin
        case (write_format)
            3'd0, 3'd1:       component_bytes = 3'd1;
            3'd2, 3'd3, 3'd4: component_bytes = 3'd2;
            default:          component_bytes = 3'd4;
        endcase
        if (write_format == 3'd5) begin
            write_size = 5'd4;
        end else begin
            write_size = 5'(component_bytes) * (5'(write_count) + 5'd1);
        end
    end

    assign write_word = {write_count, write_format, write_size, write_stride, write_base_offset};

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    logic [15:0]       entry_clk;
    logic [15:0][61:0] entry_word;
    logic [15:0]       enabled_q;

    for (genvar a = 0; a < 16; a++) begin : g_entry
        logic [61:0] entry_q;

        vaf_clock_gate u_gate (
            .clk       (clk),
            .enable    (write_valid && (write_attribute == 4'(a))),
            .scan_en   (scan_en),
            .gated_clk (entry_clk[a])
        );

        always_ff @(posedge entry_clk[a]) begin
            entry_q <= write_word;
        end

        assign entry_word[a] = entry_q;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            enabled_q <= '0;
        end else if (write_valid) begin
            enabled_q[write_attribute] <= write_enable;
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
    logic             changed_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            next_q    <= '0;
            last_q    <= '1;
            first_q   <= '0;
            count_q   <= '0;
            changed_q <= 1'b0;
        end else begin
            next_q    <= next_comb;
            last_q    <= last_comb;
            first_q   <= first_comb;
            count_q   <= count_comb;
            changed_q <= write_valid;
        end
    end

    // First descriptor, reloaded only after a write
    logic        first_clk;
    logic [61:0] first_descriptor_q;

    vaf_clock_gate u_first_gate (
        .clk       (clk),
        .enable    (changed_q),
        .scan_en   (scan_en),
        .gated_clk (first_clk)
    );

    always_ff @(posedge first_clk) begin
        first_descriptor_q <= entry_word[first_comb];
    end

    assign next_attribute   = next_q;
    assign last_attribute   = last_q;
    assign first_attribute  = first_q;
    assign first_descriptor = first_descriptor_q;
    assign first_last       = (count_q == 5'd1);
    assign enabled_count    = count_q;

endmodule
