// ============================================================================
// vaf_slice_convert.sv    One component lane of the unpack pipeline
// ============================================================================

module vaf_slice_convert (
    input  logic        clk_mem,
    input  logic [31:0] component,
    input  logic [2:0]  format,
    input  logic        component_w,
    input  logic        present,
    input  logic        poison,
    output logic [31:0] value
);

    // ------------------------------------------------------------------------
    // Format decode
    // ------------------------------------------------------------------------

    localparam logic [2:0] FORMAT_UNORM8  = 3'd0;
    localparam logic [2:0] FORMAT_SNORM8  = 3'd1;
    localparam logic [2:0] FORMAT_UNORM16 = 3'd2;
    localparam logic [2:0] FORMAT_SNORM16 = 3'd3;
    localparam logic [2:0] FORMAT_FP16    = 3'd4;
    localparam logic [2:0] FORMAT_PACKED  = 3'd5;

    localparam logic [31:0] VALUE_ZERO      = 32'h0000_0000;
    localparam logic [31:0] VALUE_ONE       = 32'h3F80_0000;
    localparam logic [31:0] VALUE_MINUS_ONE = 32'hBF80_0000;
    localparam logic [31:0] VALUE_NAN       = 32'h7FC0_0000;

    localparam logic [7:0] EXPONENT_NORM   = 8'd126;
    localparam logic [7:0] EXPONENT_FP16   = 8'd112;

    logic        unorm8;
    logic        snorm8;
    logic        unorm16;
    logic        snorm16;
    logic        fp16;
    logic        packed_xyz;
    logic        packed_w;
    logic        normalized;

    assign unorm8     = (format == FORMAT_UNORM8);
    assign snorm8     = (format == FORMAT_SNORM8);
    assign unorm16    = (format == FORMAT_UNORM16);
    assign snorm16    = (format == FORMAT_SNORM16);
    assign fp16       = (format == FORMAT_FP16);
    assign packed_xyz = (format == FORMAT_PACKED) && !component_w;
    assign packed_w   = (format == FORMAT_PACKED) && component_w;
    assign normalized = unorm8 || snorm8 || unorm16 || snorm16 || (format == FORMAT_PACKED);

    // ------------------------------------------------------------------------
    // Signed magnitude
    // ------------------------------------------------------------------------

    logic        negative;
    logic [14:0] negated;
    logic [6:0]  magnitude7;
    logic [14:0] magnitude15;
    logic        minimum_code;

    assign negative     = (snorm8 && component[7]) || (snorm16 && component[15]);
    assign negated      = ~component[14:0] + 15'd1;
    assign magnitude7   = component[7] ? negated[6:0] : component[6:0];
    assign magnitude15  = component[15] ? negated[14:0] : component[14:0];
    assign minimum_code = (snorm8 && (component[7:0] == 8'h80)) ||
                          (snorm16 && (component[15:0] == 16'h8000));

    // ------------------------------------------------------------------------
    // Repeating fraction
    // ------------------------------------------------------------------------

    // A quotient c / (2**n - 1) is the n-bit code repeated after the binary
    // point, so the fraction is built by wiring and normalized by one shift.
    logic [39:0] fraction;

    always_comb begin
        fraction = 40'd0;
        if (unorm8) begin
            fraction = {5{component[7:0]}};
        end else if (snorm8) begin
            fraction = {{5{magnitude7}}, magnitude7[6:2]};
        end else if (unorm16) begin
            fraction = {component[15:0], component[15:0], component[15:8]};
        end else if (snorm16) begin
            fraction = {magnitude15, magnitude15, magnitude15[14:5]};
        end else if (packed_xyz) begin
            fraction = {4{component[9:0]}};
        end else if (packed_w) begin
            fraction = {20{component[1:0]}};
        end else if (fp16) begin
            fraction = {component[9:0], 30'd0};
        end
    end

    logic       fraction_zero;
    logic [3:0] leading_zeros;

    assign fraction_zero = (fraction[39:24] == 16'd0);

    always_comb begin
        leading_zeros = 4'd0;
        for (int bit_index = 24; bit_index <= 39; bit_index++) begin
            if (fraction[bit_index]) begin
                leading_zeros = 4'(39 - bit_index);
            end
        end
    end

    // ------------------------------------------------------------------------
    // FP16 fields
    // ------------------------------------------------------------------------

    logic [4:0] half_exponent;
    logic [7:0] half_rebiased;
    logic       half_special;
    logic       half_subnormal;

    assign half_exponent  = component[14:10];
    assign half_rebiased  = {3'd0, half_exponent} + 8'd112;
    assign half_special   = (half_exponent == 5'd31);
    assign half_subnormal = (half_exponent == 5'd0) && !fraction_zero;

    // ------------------------------------------------------------------------
    // Values that need no normalization
    // ------------------------------------------------------------------------

    logic        use_shift;
    logic [31:0] direct;

    always_comb begin
        use_shift = 1'b0;
        direct    = component;
        if (poison) begin
            direct = VALUE_NAN;
        end else if (!present) begin
            direct = component_w ? VALUE_ONE : VALUE_ZERO;
        end else if (fp16) begin
            if (half_special) begin
                direct = {component[15], 8'hFF, component[9:0], 13'd0};
            end else if (half_exponent != 5'd0) begin
                direct = {component[15], half_rebiased, component[9:0], 13'd0};
            end else begin
                direct    = {component[15], 31'd0};
                use_shift = half_subnormal;
            end
        end else if (normalized) begin
            if (minimum_code) begin
                direct = VALUE_MINUS_ONE;
            end else begin
                direct    = VALUE_ZERO;
                use_shift = !fraction_zero;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Unpack 1 register
    // ------------------------------------------------------------------------

    logic        sign_q;
    logic [7:0]  exponent_q;
    logic [3:0]  shift_q;
    logic [39:0] fraction_q;

    always_ff @(posedge clk_mem) begin
        if (use_shift) begin
            sign_q     <= negative || (fp16 && component[15]);
            exponent_q <= fp16 ? EXPONENT_FP16 : EXPONENT_NORM;
            shift_q    <= leading_zeros;
            fraction_q <= fraction;
        end else begin
            sign_q     <= direct[31];
            exponent_q <= direct[30:23];
            shift_q    <= 4'd0;
            fraction_q <= {1'b1, direct[22:0], 16'd0};
        end
    end

    // ------------------------------------------------------------------------
    // Normalize and round
    // ------------------------------------------------------------------------

    // After the shift the hidden one is at bit 39, the mantissa in bits 38:16
    // and the round bit at bit 15. The tail of a repeating fraction is never
    // zero, so the round bit alone decides and a tie cannot occur.
    logic [38:15] shifted;
    logic [7:0]   exponent;
    logic [31:0]  truncated;

    assign shifted   = 24'((fraction_q << shift_q) >> 15);
    assign exponent  = exponent_q - {4'd0, shift_q};
    assign truncated = {sign_q, exponent, shifted[38:16]};
    assign value     = truncated + {31'd0, shifted[15]};

endmodule
