// ============================================================================
// vaf_top_attribute_walk.sv    Descriptor of the next attribute, read ahead
// ============================================================================

module vaf_top_attribute_walk #(
    // Stride copies, to spread the partial-product load
    parameter int COPIES = 1
) (
    input  logic                    clk,

    // Descriptor table
    input  logic [15:0][61:0]       descriptor,
    input  logic [15:0][3:0]        next_attribute,
    input  logic [15:0]             last_attribute,
    input  logic [3:0]              first_attribute,

    // Walk control
    input  logic                    advance,
    input  logic                    jump,
    input  logic [3:0]              jump_attribute,
    input  logic                    hold,

    // Attribute about to be walked
    output logic [3:0]              current_attribute,
    output logic [61:0]             current_descriptor,
    output logic                    current_last,
    output logic [COPIES-1:0][11:0] current_stride
);

    logic [3:0]              attribute_q;
    logic [56:0]             descriptor_q;
    logic                    last_q;
    logic [COPIES-1:0][11:0] stride_q;
    logic [3:0]              following;
    logic [3:0]              restart;
    logic [61:0]             following_descriptor;
    logic [61:0]             restart_descriptor;
    logic [61:0]             loaded_descriptor;

    // Both table reads are made before advance is known, because advance
    // comes late from the issue logic and only picks between them.
    assign following            = next_attribute[attribute_q];
    assign restart              = jump ? jump_attribute : first_attribute;
    assign following_descriptor = descriptor[following];
    assign restart_descriptor   = descriptor[restart];
    assign loaded_descriptor    = advance ? following_descriptor : restart_descriptor;

    always_ff @(posedge clk) begin
        if (advance || jump || !hold) begin
            attribute_q  <= advance ? following : restart;
            descriptor_q <= {loaded_descriptor[61:57], loaded_descriptor[51:0]};
            last_q       <= advance ? last_attribute[following] : last_attribute[restart];
            for (int c = 0; c < COPIES; c++) begin
                stride_q[c] <= loaded_descriptor[51:40];
            end
        end
    end

    // Bytes spanned
    logic [2:0] component_bytes;
    logic [4:0] size;

    always_comb begin
        case (descriptor_q[54:52])
            3'd0, 3'd1:       component_bytes = 3'd1;
            3'd2, 3'd3, 3'd4: component_bytes = 3'd2;
            default:          component_bytes = 3'd4;
        endcase
        if (descriptor_q[54:52] == 3'd5) begin
            size = 5'd4;
        end else begin
            size = 5'(component_bytes) * (5'(descriptor_q[56:55]) + 5'd1);
        end
    end

    assign current_attribute  = attribute_q;
    assign current_descriptor = {descriptor_q[56:52], size, descriptor_q[51:0]};
    assign current_last       = last_q;
    assign current_stride     = stride_q;

endmodule
