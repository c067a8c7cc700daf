// ============================================================================
// vaf_top_address_unit.sv    Carry-save address multiply, add and line split
// ============================================================================

module vaf_top_address_unit #(
    parameter int TAG_WIDTH       = 1,
    // Off where a lookup queue takes the sum
    parameter bit OUTPUT_REGISTER = 1'b1
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 clear,

    // Issue (edge 0 to 1)
    input  logic                 issue_valid,
    input  logic [31:0]          issue_index,
    input  logic [11:0]          issue_stride,
    input  logic [39:0]          issue_base_offset,
    input  logic [TAG_WIDTH-1:0] issue_tag,

    // Bytes spanned, registered at edge 1
    input  logic [4:0]           size,

    // Lookup (edge 2, registered or not)
    output logic                 lookup_valid,
    output logic [35:0]          lookup_line,
    output logic [3:0]           lookup_byte,
    output logic                 lookup_cross,
    output logic [TAG_WIDTH-1:0] lookup_tag
);

    // A full adder cell of the library gives its sum and carry inverted.
    // The compressor levels therefore alternate in polarity, and a level
    // fed with inverted rows gives true rows again, with no inverter.
    function automatic logic [79:0] compress_invert(input logic [39:0] a, input logic [39:0] b,
                                                    input logic [39:0] c, input logic fill);
        logic [39:0] sum;
        logic [39:0] carry;
        sum   = ~(a ^ b ^ c);
        carry = {~((a[38:0] & b[38:0]) | (a[38:0] & c[38:0]) | (b[38:0] & c[38:0])), fill};
        return {carry, sum};
    endfunction

    // ------------------------------------------------------------------------
    // Radix-4 partial products and compressor tree (edge 1)
    // ------------------------------------------------------------------------

    // The unsigned stride gives seven Booth digits in -2..2. The carry-in
    // ones of the negative rows share one correction row, and the nine rows
    // with base + offset take four levels, so the tree ends in true polarity.
    logic [14:0]      booth_bits;
    logic [6:0]       digit_one;
    logic [6:0]       digit_two;
    logic [6:0]       digit_negative;
    logic [8:0][39:0] partial;
    logic [5:0][39:0] level1_n;
    logic [3:0][39:0] level2;
    logic [2:0][39:0] level3_n;
    logic [1:0][39:0] level4;

    assign booth_bits = {2'b00, issue_stride, 1'b0};

    always_comb begin
        partial[7] = '0;
        for (int i = 0; i < 7; i++) begin
            logic [39:0] magnitude;
            digit_one[i]      = booth_bits[2*i+1] ^ booth_bits[2*i];
            digit_two[i]      = (booth_bits[2*i+2] && !booth_bits[2*i+1] && !booth_bits[2*i]) ||
                                (!booth_bits[2*i+2] && booth_bits[2*i+1] && booth_bits[2*i]);
            digit_negative[i] = booth_bits[2*i+2];
            magnitude         = ({40{digit_one[i]}} & {8'd0, issue_index}) |
                                ({40{digit_two[i]}} & {7'd0, issue_index, 1'b0});
            partial[i]        = (digit_negative[i] ? ~magnitude : magnitude) << (2 * i);
            partial[7][2*i]   = digit_negative[i];
        end
        partial[8] = issue_base_offset;

        // 9 rows to 6
        for (int g = 0; g < 3; g++) begin
            {level1_n[2*g+1], level1_n[2*g]} = compress_invert(partial[3*g], partial[3*g+1], partial[3*g+2], 1'b1);
        end

        // 6 to 4
        {level2[1], level2[0]} = compress_invert(level1_n[0], level1_n[1], level1_n[2], 1'b0);
        {level2[3], level2[2]} = compress_invert(level1_n[3], level1_n[4], level1_n[5], 1'b0);

        // 4 to 3
        {level3_n[1], level3_n[0]} = compress_invert(level2[0], level2[1], level2[2], 1'b1);
        level3_n[2] = ~level2[3];

        // 3 to 2
        {level4[1], level4[0]} = compress_invert(level3_n[0], level3_n[1], level3_n[2], 1'b0);
    end

    logic                 product_valid_q;
    logic [39:0]          product_sum_q;
    logic [39:0]          product_carry_q;
    logic [TAG_WIDTH-1:0] product_tag_q;

    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            product_valid_q <= 1'b0;
        end else begin
            product_valid_q <= issue_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (issue_valid) begin
            product_sum_q   <= level4[0];
            product_carry_q <= level4[1];
            product_tag_q   <= issue_tag;
        end
    end

    // ------------------------------------------------------------------------
    // Add and line split (edge 2)
    // ------------------------------------------------------------------------

    // Written as a parallel prefix, because synthesis left to itself builds a
    // ripple chain with no margin for the wires of the layout.
    logic [39:0] address;
    logic [5:0]  span_end;
    logic [39:0] generate_bits;
    logic [39:0] propagate_bits;
    logic [39:0] carry_generate;
    logic [39:0] carry_propagate;

    always_comb begin
        generate_bits   = product_sum_q & product_carry_q;
        propagate_bits  = product_sum_q ^ product_carry_q;
        carry_generate  = generate_bits;
        carry_propagate = propagate_bits;
        for (int level = 0; level < 6; level++) begin
            for (int i = 0; i < 40; i++) begin
                if (((i >> level) & 1) == 1) begin
                    carry_generate[i]  = carry_generate[i] | (carry_propagate[i] & carry_generate[((i >> level) << level) - 1]);
                    carry_propagate[i] = carry_propagate[i] & carry_propagate[((i >> level) << level) - 1];
                end
            end
        end
        address = propagate_bits ^ {carry_generate[38:0], 1'b0};
    end

    assign span_end = {2'b00, address[3:0]} + {1'b0, size};

    if (OUTPUT_REGISTER) begin : g_output_register
        logic                 lookup_valid_q;
        logic [35:0]          lookup_line_q;
        logic [3:0]           lookup_byte_q;
        logic                 lookup_cross_q;
        logic [TAG_WIDTH-1:0] lookup_tag_q;

        always_ff @(posedge clk) begin
            if (!rst_n || clear) begin
                lookup_valid_q <= 1'b0;
            end else begin
                lookup_valid_q <= product_valid_q;
            end
        end

        always_ff @(posedge clk) begin
            if (product_valid_q) begin
                lookup_line_q  <= address[39:4];
                lookup_byte_q  <= address[3:0];
                lookup_cross_q <= (span_end > 6'd16);
                lookup_tag_q   <= product_tag_q;
            end
        end

        assign lookup_valid = lookup_valid_q;
        assign lookup_line  = lookup_line_q;
        assign lookup_byte  = lookup_byte_q;
        assign lookup_cross = lookup_cross_q;
        assign lookup_tag   = lookup_tag_q;
    end else begin : g_output_direct
        assign lookup_valid = product_valid_q;
        assign lookup_line  = address[39:4];
        assign lookup_byte  = address[3:0];
        assign lookup_cross = (span_end > 6'd16);
        assign lookup_tag   = product_tag_q;
    end

endmodule
