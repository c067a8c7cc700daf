// ============================================================================
// kyanite_vaf_slice.sv    One slice: vertex cache, unpack, staging buffer
// ============================================================================

module kyanite_vaf_slice #(
    parameter int UNPACK_LANES = 4
) (
    input  logic         clk_mem,
    input  logic         clk_shd,
    input  logic         rst_mem_n,
    input  logic         rst_shd_n,

    input  logic         req_valid,
    input  logic         req_pass,
    input  logic         req_epoch,
    input  logic         req_current_epoch,
    input  logic [35:0]  req_line,
    input  logic [3:0]   req_byte,
    input  logic         req_cross,
    input  logic [2:0]   req_format,
    input  logic [1:0]   req_count,
    input  logic         req_inval,
    output logic [1:0]   req_ready,
    output logic         req_idle,

    output logic         miss_valid,
    output logic [34:0]  miss_block,
    output logic [2:0]   miss_id,

    input  logic         fill_valid,
    input  logic [5:0]   fill_miss,
    input  logic         fill_error,
    input  logic [255:0] fill_data,

    output logic         res_valid,
    output logic [127:0] res_data,
    input  logic [1:0]   res_credit,

    output logic         vry_valid,
    output logic [127:0] vry_data,
    input  logic         vry_credit,

    input  logic         scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [3:0]   scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [3:0]   scan_out
);

    // Stitched after placement
    assign scan_out = 4'd0;

    // ------------------------------------------------------------------------
    // Cache part
    // ------------------------------------------------------------------------

    // One more register, so the reset port drives a single flop
    logic cache_reset_n_q;

    always_ff @(posedge clk_mem) begin
        cache_reset_n_q <= rst_mem_n;
    end

    logic         window_valid;
    logic         window_pass;
    logic         window_epoch;
    logic [255:0] window_data;
    logic [3:0]   window_byte;
    logic [2:0]   window_format;
    logic [1:0]   window_count;
    logic         window_poison;
    logic         deferred_epoch;
    logic         deferred_reset;
    logic [7:0]   staging_free;
    logic         staging_stale;
    logic         unpack_busy;

    vaf_slice_cache #(
        .UNPACK_LANES (UNPACK_LANES)
    ) u_cache (
        .clk_mem        (clk_mem),
        .rst_mem_n      (cache_reset_n_q),
        .scan_en        (scan_en),
        .req_valid      (req_valid),
        .req_pass       (req_pass),
        .req_epoch      (req_epoch),
        .req_line       (req_line),
        .req_byte       (req_byte),
        .req_cross      (req_cross),
        .req_format     (req_format),
        .req_count      (req_count),
        .req_inval      (req_inval),
        .req_ready      (req_ready),
        .req_idle       (req_idle),
        .miss_valid     (miss_valid),
        .miss_block     (miss_block),
        .miss_id        (miss_id),
        .fill_valid     (fill_valid),
        .fill_miss      (fill_miss),
        .fill_error     (fill_error),
        .fill_data      (fill_data),
        .window_valid   (window_valid),
        .window_pass    (window_pass),
        .window_epoch   (window_epoch),
        .window_data    (window_data),
        .window_byte    (window_byte),
        .window_format  (window_format),
        .window_count   (window_count),
        .window_poison  (window_poison),
        .deferred_epoch (deferred_epoch),
        .deferred_reset (deferred_reset),
        .staging_free   (staging_free),
        .staging_stale  (staging_stale),
        .unpack_busy    (unpack_busy),
        .place_return   (res_credit)
    );

    // ------------------------------------------------------------------------
    // Unpack part
    // ------------------------------------------------------------------------

    logic         deferred_enter;
    logic         deferred_enter_epoch;
    logic         stage_valid;
    logic [127:0] stage_data;
    logic         stage_epoch;

    vaf_slice_unpack #(
        .UNPACK_LANES (UNPACK_LANES)
    ) u_unpack (
        .clk_mem              (clk_mem),
        .rst_mem_n            (rst_mem_n),
        .window_valid         (window_valid),
        .window_pass          (window_pass),
        .window_epoch         (window_epoch),
        .window_data          (window_data),
        .window_byte          (window_byte),
        .window_format        (window_format),
        .window_count         (window_count),
        .window_poison        (window_poison),
        .deferred_enter       (deferred_enter),
        .deferred_enter_epoch (deferred_enter_epoch),
        .unpack_busy          (unpack_busy),
        .res_valid            (res_valid),
        .res_data             (res_data),
        .stage_valid          (stage_valid),
        .stage_data           (stage_data),
        .stage_epoch          (stage_epoch)
    );

    // ------------------------------------------------------------------------
    // Staging buffer and link
    // ------------------------------------------------------------------------

    vaf_slice_staging u_staging (
        .clk_mem              (clk_mem),
        .rst_mem_n            (rst_mem_n),
        .clk_shd              (clk_shd),
        .rst_shd_n            (rst_shd_n),
        .current_epoch        (req_current_epoch),
        .deferred_enter       (deferred_enter),
        .deferred_enter_epoch (deferred_enter_epoch),
        .stage_valid          (stage_valid),
        .stage_data           (stage_data),
        .stage_epoch          (stage_epoch),
        .deferred_epoch       (deferred_epoch),
        .deferred_reset       (deferred_reset),
        .staging_free         (staging_free),
        .staging_stale        (staging_stale),
        .vry_valid            (vry_valid),
        .vry_data             (vry_data),
        .vry_credit           (vry_credit)
    );

endmodule
