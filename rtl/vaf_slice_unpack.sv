// ============================================================================
// vaf_slice_unpack.sv    Attribute extract, unpack and result register
// ============================================================================

module vaf_slice_unpack #(
    parameter int UNPACK_LANES = 4
) (
    input  logic         clk_mem,
    input  logic         rst_mem_n,

    input  logic         window_valid,
    input  logic         window_pass,
    input  logic         window_epoch,
    input  logic [255:0] window_data,
    input  logic [3:0]   window_byte,
    input  logic [2:0]   window_format,
    input  logic [1:0]   window_count,
    input  logic         window_poison,

    output logic         deferred_enter,
    output logic         deferred_enter_epoch,
    output logic         unpack_busy,

    output logic         res_valid,
    output logic [127:0] res_data,

    output logic         stage_valid,
    output logic [127:0] stage_data,
    output logic         stage_epoch
);

    localparam int GROUPS      = (4 + UNPACK_LANES - 1) / UNPACK_LANES;
    localparam int GROUP_WIDTH = (GROUPS > 1) ? $clog2(GROUPS) : 1;

    localparam logic [31:0] VALUE_ZERO = 32'h0000_0000;
    localparam logic [31:0] VALUE_ONE  = 32'h3F80_0000;
    localparam logic [31:0] VALUE_NAN  = 32'h7FC0_0000;

    // ------------------------------------------------------------------------
    // Pulses to the staging buffer
    // ------------------------------------------------------------------------

    assign deferred_enter       = window_valid && window_pass;
    assign deferred_enter_epoch = window_epoch;

    // ------------------------------------------------------------------------
    // Extract and align (edge 7)
    // ------------------------------------------------------------------------

    logic [127:0] attribute_bytes;
    logic [31:0]  packed_word;
    logic [31:0]  aligned [4];

    assign attribute_bytes = 128'(window_data >> {window_byte, 3'b000});
    assign packed_word     = attribute_bytes[31:0];

    always_comb begin
        for (int slot = 0; slot < 4; slot++) begin
            case (window_format)
                3'd0, 3'd1: aligned[slot] = {24'd0, attribute_bytes[8*slot +: 8]};
                3'd2, 3'd3,
                3'd4:       aligned[slot] = {16'd0, attribute_bytes[16*slot +: 16]};
                3'd5:       aligned[slot] = (slot == 3) ? {30'd0, packed_word[31:30]}
                                                        : {22'd0, packed_word[10*slot +: 10]};
                default:    aligned[slot] = attribute_bytes[32*slot +: 32];
            endcase
        end
    end

    logic [31:0] extract_slot_q [4];
    logic [2:0]  extract_format_q;
    logic [1:0]  extract_count_q;
    logic        extract_poison_q;
    logic        extract_pass_q;
    logic        extract_epoch_q;

    always_ff @(posedge clk_mem) begin
        if (window_valid) begin
            for (int slot = 0; slot < 4; slot++) begin
                extract_slot_q[slot] <= aligned[slot];
            end
            extract_format_q <= window_format;
            extract_count_q  <= window_count;
            extract_poison_q <= window_poison;
            extract_pass_q   <= window_pass;
            extract_epoch_q  <= window_epoch;
        end
    end

    // ------------------------------------------------------------------------
    // Lane group sequencer
    // ------------------------------------------------------------------------

    logic                   issue_active_q;
    logic [GROUP_WIDTH-1:0] group_q;
    logic [GROUP_WIDTH-1:0] last_group;
    logic                   issue_last;

    assign last_group = GROUP_WIDTH'(extract_count_q / UNPACK_LANES);
    assign issue_last = (group_q == last_group);

    always_ff @(posedge clk_mem) begin
        if (!rst_mem_n) begin
            issue_active_q <= 1'b0;
            group_q        <= '0;
        end else if (window_valid) begin
            issue_active_q <= 1'b1;
            group_q        <= '0;
        end else if (issue_active_q && issue_last) begin
            issue_active_q <= 1'b0;
        end else if (issue_active_q) begin
            group_q <= group_q + 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Conversion lanes (edges 8 and 9)
    // ------------------------------------------------------------------------

    logic [31:0] lane_value [UNPACK_LANES];

    for (genvar lane = 0; lane < UNPACK_LANES; lane++) begin : g_lane
        int          slot_index;
        logic [31:0] lane_component;
        logic        lane_present;

        always_comb begin
            slot_index     = int'(group_q) * UNPACK_LANES + lane;
            lane_component = 32'd0;
            for (int slot = 0; slot < 4; slot++) begin
                if (slot_index == slot) begin
                    lane_component = extract_slot_q[slot];
                end
            end
            lane_present = (slot_index <= int'(extract_count_q));
        end

        vaf_slice_convert u_convert (
            .clk_mem     (clk_mem),
            .component   (lane_component),
            .format      (extract_format_q),
            .component_w (slot_index == 3),
            .present     (lane_present),
            .poison      (extract_poison_q),
            .value       (lane_value[lane])
        );
    end

    // ------------------------------------------------------------------------
    // Unpack 1 control register (edge 8)
    // ------------------------------------------------------------------------

    logic                   convert_valid_q;
    logic                   convert_last_q;
    logic [GROUP_WIDTH-1:0] convert_group_q;
    logic                   convert_pass_q;
    logic                   convert_epoch_q;
    logic                   convert_poison_q;

    always_ff @(posedge clk_mem) begin
        if (!rst_mem_n) begin
            convert_valid_q <= 1'b0;
        end else begin
            convert_valid_q <= issue_active_q;
        end
    end

    always_ff @(posedge clk_mem) begin
        convert_last_q   <= issue_last;
        convert_group_q  <= group_q;
        convert_pass_q   <= extract_pass_q;
        convert_epoch_q  <= extract_epoch_q;
        convert_poison_q <= extract_poison_q;
    end

    // ------------------------------------------------------------------------
    // Result register (edge 9)
    // ------------------------------------------------------------------------

    // Unconverted slots take component defaults
    logic [31:0] result_q [4];

    always_ff @(posedge clk_mem) begin
        if (convert_valid_q) begin
            for (int slot = 0; slot < 4; slot++) begin
                if (slot / UNPACK_LANES == int'(convert_group_q)) begin
                    result_q[slot] <= lane_value[slot % UNPACK_LANES];
                end else if (convert_last_q && (slot / UNPACK_LANES > int'(convert_group_q))) begin
                    if (convert_poison_q) begin
                        result_q[slot] <= VALUE_NAN;
                    end else if (slot == 3) begin
                        result_q[slot] <= VALUE_ONE;
                    end else begin
                        result_q[slot] <= VALUE_ZERO;
                    end
                end
            end
        end
    end

    logic res_valid_q;
    logic stage_valid_q;
    logic stage_epoch_q;

    always_ff @(posedge clk_mem) begin
        if (!rst_mem_n) begin
            res_valid_q   <= 1'b0;
            stage_valid_q <= 1'b0;
            stage_epoch_q <= 1'b0;
        end else begin
            res_valid_q   <= convert_valid_q && convert_last_q && !convert_pass_q;
            stage_valid_q <= convert_valid_q && convert_last_q && convert_pass_q;
            stage_epoch_q <= convert_epoch_q;
        end
    end

    assign res_valid   = res_valid_q;
    assign stage_valid = stage_valid_q;
    assign stage_epoch = stage_epoch_q;
    assign res_data    = {result_q[3], result_q[2], result_q[1], result_q[0]};
    assign stage_data  = {result_q[3], result_q[2], result_q[1], result_q[0]};
    assign unpack_busy = issue_active_q || convert_valid_q || res_valid_q || stage_valid_q;

endmodule
