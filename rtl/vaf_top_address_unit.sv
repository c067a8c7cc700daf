// ============================================================================
// vaf_top_address_unit.sv    Attribute address multiply, add and line split
// ============================================================================

module vaf_top_address_unit #(
    parameter int TAG_WIDTH = 5
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 clear,

    input  logic                 issue_valid,
    input  logic [31:0]          issue_index,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [61:0]          issue_descriptor,
    // verilator lint_on UNUSEDSIGNAL
    input  logic [TAG_WIDTH-1:0] issue_tag,

    output logic                 lookup_valid,
    output logic [35:0]          lookup_line,
    output logic [3:0]           lookup_byte,
    output logic                 lookup_cross,
    output logic [TAG_WIDTH-1:0] lookup_tag
);

    // ------------------------------------------------------------------------
    // Multiply (edge 1)
    // ------------------------------------------------------------------------

    logic                 product_valid_q;
    logic [39:0]          product_q;
    logic [39:0]          base_offset_q;
    logic [4:0]           size_q;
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
            product_q     <= {8'd0, issue_index} * {28'd0, issue_descriptor[51:40]};
            base_offset_q <= issue_descriptor[39:0];
            size_q        <= issue_descriptor[56:52];
            product_tag_q <= issue_tag;
        end
    end

    // ------------------------------------------------------------------------
    // Add and line split (edge 2)
    // ------------------------------------------------------------------------

    logic [39:0] address;
    logic [5:0]  span_end;

    assign address  = product_q + base_offset_q;
    assign span_end = {2'b00, address[3:0]} + {1'b0, size_q};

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

endmodule
