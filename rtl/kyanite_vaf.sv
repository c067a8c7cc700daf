// ============================================================================
// kyanite_vaf.sv    Top level of the vertex attribute fetch unit
// ============================================================================

module kyanite_vaf (
    input  logic         clk_mem,
    input  logic         clk_shd,
    input  logic         rst_mem_n,
    input  logic         rst_shd_n,

    // Index and configuration stream
    input  logic         idx_valid,
    output logic         idx_ready,
    input  logic [1:0]   idx_kind,
    input  logic [1:0]   idx_count,
    input  logic [127:0] idx_data,

    // AXI4 read port
    output logic         axi_arvalid,
    input  logic         axi_arready,
    output logic [39:0]  axi_araddr,
    output logic [4:0]   axi_arid,
    input  logic         axi_rvalid,
    output logic         axi_rready,
    input  logic [255:0] axi_rdata,
    input  logic [4:0]   axi_rid,
    input  logic [1:0]   axi_rresp,

    // Binner port
    output logic         pos_valid,
    input  logic         pos_ready,
    output logic [1:0]   pos_mask,
    output logic [255:0] pos_data,

    // Varying links
    output logic         vry0_valid,
    output logic         vry1_valid,
    output logic         vry2_valid,
    output logic         vry3_valid,
    output logic         vry4_valid,
    output logic         vry5_valid,
    output logic         vry6_valid,
    output logic         vry7_valid,
    output logic [127:0] vry0_data,
    output logic [127:0] vry1_data,
    output logic [127:0] vry2_data,
    output logic [127:0] vry3_data,
    output logic [127:0] vry4_data,
    output logic [127:0] vry5_data,
    output logic [127:0] vry6_data,
    output logic [127:0] vry7_data,
    input  logic         vry0_credit,
    input  logic         vry1_credit,
    input  logic         vry2_credit,
    input  logic         vry3_credit,
    input  logic         vry4_credit,
    input  logic         vry5_credit,
    input  logic         vry6_credit,
    input  logic         vry7_credit,

    // Scan
    input  logic         scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [31:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [31:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Reset distribution
    // ------------------------------------------------------------------------

    logic [7:0] slice_rst_mem_n;
    logic [7:0] slice_rst_shd_n;
    logic       control_rst_n;
    logic       merger_rst_n;
    logic       memory_rst_n;
    logic       control_open;
    logic       memory_open;
    logic [7:0] deferred_ready;
    logic       deferred_reset;
    logic       deferred_epoch;
    logic [7:0] slice_epoch;
    logic       deferred_hold;

    vaf_top_reset u_reset (
        .clk_mem         (clk_mem),
        .clk_shd         (clk_shd),
        .rst_mem_n       (rst_mem_n),
        .rst_shd_n       (rst_shd_n),
        .slice_rst_mem_n (slice_rst_mem_n),
        .slice_rst_shd_n (slice_rst_shd_n),
        .control_rst_n   (control_rst_n),
        .merger_rst_n    (merger_rst_n),
        .memory_rst_n    (memory_rst_n),
        .port_open       (control_open),
        .deferred_ready  (deferred_ready),
        .deferred_reset  (deferred_reset),
        .deferred_epoch  (deferred_epoch),
        .slice_epoch     (slice_epoch),
        .deferred_hold   (deferred_hold)
    );

    // ------------------------------------------------------------------------
    // Command decoder
    // ------------------------------------------------------------------------

    logic [1:0]        beat_count;
    logic [3:0][31:0]  beat_index;
    logic [3:0][7:0]   beat_lane_slice;
    logic              binning_beat_valid;
    logic              binning_room;
    logic              deferred_beat_valid;
    logic              deferred_room;

    logic [15:0][61:0] binning_descriptor;
    logic [15:0][3:0]  binning_next_attribute;
    logic [15:0]       binning_last_attribute;
    logic [3:0]        binning_first_attribute;
    logic [4:0]        binning_enabled_count;

    logic [15:0][61:0] deferred_descriptor;
    logic [15:0][3:0]  deferred_next_attribute;
    logic [15:0]       deferred_last_attribute;
    logic [3:0]        deferred_first_attribute;

    logic              binning_walker_idle;
    logic              binning_pipeline_empty;
    logic              deferred_walker_idle;
    logic              deferred_pipeline_empty;
    logic              dispatch_empty;
    logic [7:0]        slice_req_idle;
    logic [7:0]        slice_idle_q;
    logic              memory_idle;
    logic              inval_issue;

    vaf_top_decoder u_decoder (
        .clk                       (clk_mem),
        .rst_n                     (control_rst_n),
        .rst_port_n                (rst_mem_n),
        .port_open                 (control_open && memory_open),
        .scan_en                   (scan_en),
        .idx_valid                 (idx_valid),
        .idx_ready                 (idx_ready),
        .idx_kind                  (idx_kind),
        .idx_count                 (idx_count),
        .idx_data                  (idx_data),
        .beat_count                (beat_count),
        .beat_index                (beat_index),
        .beat_lane_slice           (beat_lane_slice),
        .binning_beat_valid        (binning_beat_valid),
        .binning_room              (binning_room),
        .deferred_beat_valid       (deferred_beat_valid),
        .deferred_room             (deferred_room),
        .binning_descriptor        (binning_descriptor),
        .binning_next_attribute    (binning_next_attribute),
        .binning_last_attribute    (binning_last_attribute),
        .binning_first_attribute   (binning_first_attribute),
        .binning_enabled_count     (binning_enabled_count),
        .deferred_descriptor       (deferred_descriptor),
        .deferred_next_attribute   (deferred_next_attribute),
        .deferred_last_attribute   (deferred_last_attribute),
        .deferred_first_attribute  (deferred_first_attribute),
        .binning_walker_idle       (binning_walker_idle),
        .deferred_walker_idle      (deferred_walker_idle),
        .pipeline_empty            (binning_pipeline_empty && deferred_pipeline_empty && dispatch_empty),
        .slices_idle               (&slice_idle_q),
        .memory_idle               (memory_idle),
        .deferred_reset            (deferred_reset),
        .deferred_hold             (deferred_hold),
        .inval_issue               (inval_issue)
    );

    // ------------------------------------------------------------------------
    // Position generator
    // ------------------------------------------------------------------------

    logic              record_ready;
    logic              record_push;
    logic [17:0]       record_data;
    logic [7:0]        binning_valid;
    logic [7:0][45:0]  binning_data;
    logic [7:0]        binning_grant;
    logic [7:0]        binning_place;

    // Merger result places and binning tickets per slice
    localparam int RESULT_DEPTH = 3;
    localparam int TICKETS      = 8;

    vaf_top_position_generator #(
        .RESULT_DEPTH (RESULT_DEPTH)
    ) u_position_generator (
        .clk              (clk_mem),
        .rst_n            (control_rst_n),
        .beat_valid       (binning_beat_valid),
        .beat_count       (beat_count),
        .beat_index       (beat_index),
        .beat_room        (binning_room),
        .descriptor       (binning_descriptor),
        .next_attribute   (binning_next_attribute),
        .last_attribute   (binning_last_attribute),
        .first_attribute  (binning_first_attribute),
        .enabled_count    (binning_enabled_count),
        .record_ready     (record_ready),
        .record_push      (record_push),
        .record_data      (record_data),
        .lookup_valid     (binning_valid),
        .lookup_data      (binning_data),
        .lookup_grant     (binning_grant),
        .walker_idle      (binning_walker_idle),
        .pipeline_empty   (binning_pipeline_empty)
    );

    // ------------------------------------------------------------------------
    // Varying generator
    // ------------------------------------------------------------------------

    logic [7:0]        deferred_valid;
    logic [7:0][45:0]  deferred_data;
    logic [7:0]        deferred_grant;

    vaf_top_varying_generator u_varying_generator (
        .clk              (clk_mem),
        .rst_n            (control_rst_n),
        .clear            (deferred_reset),
        .hold             (deferred_hold),
        .beat_valid       (deferred_beat_valid),
        .beat_index       (beat_index),
        .beat_lane_slice  (beat_lane_slice),
        .beat_room        (deferred_room),
        .descriptor       (deferred_descriptor),
        .next_attribute   (deferred_next_attribute),
        .last_attribute   (deferred_last_attribute),
        .first_attribute  (deferred_first_attribute),
        .lookup_valid     (deferred_valid),
        .lookup_data      (deferred_data),
        .lookup_grant     (deferred_grant),
        .walker_idle      (deferred_walker_idle),
        .pipeline_empty   (deferred_pipeline_empty)
    );

    // ------------------------------------------------------------------------
    // Dual-pass arbiter
    // ------------------------------------------------------------------------

    logic [7:0][1:0]   req_ready;
    logic [7:0][1:0]   req_ready_q;
    logic [7:0]        req_valid;
    logic [7:0]        req_pass;
    logic [7:0]        req_epoch;
    logic [7:0][35:0]  req_line;
    logic [7:0][3:0]   req_byte;
    logic [7:0]        req_cross;
    logic [7:0][2:0]   req_format;
    logic [7:0][1:0]   req_count;
    logic [7:0]        req_inval;

    vaf_top_arbiter u_arbiter (
        .clk            (clk_mem),
        .rst_n          (control_rst_n),
        .binning_valid  (binning_valid),
        .binning_data   (binning_data),
        .binning_place  (binning_place),
        .binning_grant  (binning_grant),
        .deferred_valid (deferred_valid),
        .deferred_data  (deferred_data),
        .deferred_hold  (deferred_hold),
        .deferred_epoch (deferred_epoch),
        .deferred_grant (deferred_grant),
        .inval_issue    (inval_issue),
        .req_ready      (req_ready_q),
        .req_valid      (req_valid),
        .req_pass       (req_pass),
        .req_epoch      (req_epoch),
        .req_line       (req_line),
        .req_byte       (req_byte),
        .req_cross      (req_cross),
        .req_format     (req_format),
        .req_count      (req_count),
        .req_inval      (req_inval),
        .dispatch_empty (dispatch_empty)
    );

    // The ready flags land in a register of their own, because the north row
    // is about 300 um from the grant logic. The slices keep room for the extra
    // request in flight, and the register has no reset to keep logic off the
    // long wire.
    always_ff @(posedge clk_mem) begin
        req_ready_q <= req_ready;
    end

    always_comb begin
        for (int s = 0; s < 8; s++) begin
            deferred_ready[s] = req_ready_q[s][1];
        end
    end

    // Slice idle flags, landed
    always_ff @(posedge clk_mem) begin
        slice_idle_q <= slice_req_idle;
    end

    // ------------------------------------------------------------------------
    // Position merger
    // ------------------------------------------------------------------------

    logic [7:0]        res_valid;
    logic [7:0][127:0] res_data;
    logic [7:0][1:0]   res_credit;

    vaf_top_position_merger #(
        .RESULT_DEPTH (RESULT_DEPTH),
        .TICKETS      (TICKETS)
    ) u_position_merger (
        .clk           (clk_mem),
        .rst_n         (merger_rst_n),
        .rst_port_n    (rst_mem_n),
        .record_push   (record_push),
        .record_data   (record_data),
        .record_ready  (record_ready),
        .binning_grant (binning_grant),
        .binning_place (binning_place),
        .res_valid     (res_valid),
        .res_data      (res_data),
        .res_credit    (res_credit),
        .pos_valid     (pos_valid),
        .pos_ready     (pos_ready),
        .pos_mask      (pos_mask),
        .pos_data      (pos_data)
    );

    // ------------------------------------------------------------------------
    // Memory side
    // ------------------------------------------------------------------------

    logic [7:0]        miss_valid;
    logic [7:0][34:0]  miss_block;
    logic [7:0][2:0]   miss_id;
    logic [7:0]        fill_valid;
    logic [7:0][5:0]   fill_miss;
    logic [7:0]        fill_error;
    logic [255:0]      fill_data_west;
    logic [255:0]      fill_data_east;

    vaf_top_memory_side u_memory_side (
        .clk_mem        (clk_mem),
        .rst_n          (memory_rst_n),
        .rst_port_n     (rst_mem_n),
        .scan_en        (scan_en),
        .axi_arvalid    (axi_arvalid),
        .axi_arready    (axi_arready),
        .axi_araddr     (axi_araddr),
        .axi_arid       (axi_arid),
        .axi_rvalid     (axi_rvalid),
        .axi_rready     (axi_rready),
        .axi_rdata      (axi_rdata),
        .axi_rid        (axi_rid),
        .axi_rresp      (axi_rresp),
        .miss_valid     (miss_valid),
        .miss_block     (miss_block),
        .miss_id        (miss_id),
        .fill_valid     (fill_valid),
        .fill_miss      (fill_miss),
        .fill_error     (fill_error),
        .fill_data_west (fill_data_west),
        .fill_data_east (fill_data_east),
        .idle           (memory_idle),
        .port_open      (memory_open)
    );

    // ------------------------------------------------------------------------
    // Slices and their links
    // ------------------------------------------------------------------------

    logic [7:0]        slice_vry_valid;
    logic [7:0][127:0] slice_vry_data;
    logic [7:0]        slice_vry_credit;
    logic [7:0]        vry_valid;
    logic [7:0][127:0] vry_data;
    logic [7:0]        vry_credit;

    for (genvar s = 0; s < 8; s++) begin : g_slice
        kyanite_vaf_slice u_slice (
            .clk_mem           (clk_mem),
            .clk_shd           (clk_shd),
            .rst_mem_n         (slice_rst_mem_n[s]),
            .rst_shd_n         (slice_rst_shd_n[s]),
            .req_valid         (req_valid[s]),
            .req_pass          (req_pass[s]),
            .req_epoch         (req_epoch[s]),
            .req_current_epoch (slice_epoch[s]),
            .req_line          (req_line[s]),
            .req_byte          (req_byte[s]),
            .req_cross         (req_cross[s]),
            .req_format        (req_format[s]),
            .req_count         (req_count[s]),
            .req_inval         (req_inval[s]),
            .req_ready         (req_ready[s]),
            .req_idle          (slice_req_idle[s]),
            .miss_valid        (miss_valid[s]),
            .miss_block        (miss_block[s]),
            .miss_id           (miss_id[s]),
            .fill_valid        (fill_valid[s]),
            .fill_miss         (fill_miss[s]),
            .fill_error        (fill_error[s]),
            .fill_data         (s[1] ? fill_data_east : fill_data_west),
            .res_valid         (res_valid[s]),
            .res_data          (res_data[s]),
            .res_credit        (res_credit[s]),
            .vry_valid         (slice_vry_valid[s]),
            .vry_data          (slice_vry_data[s]),
            .vry_credit        (slice_vry_credit[s]),
            .scan_en           (scan_en),
            .scan_in           (4'b0000),
            .scan_out          ()
        );

        vaf_top_link u_link (
            .clk_shd      (clk_shd),
            .rst_port_n   (rst_shd_n),
            .slice_valid  (slice_vry_valid[s]),
            .slice_data   (slice_vry_data[s]),
            .slice_credit (slice_vry_credit[s]),
            .vry_valid    (vry_valid[s]),
            .vry_data     (vry_data[s]),
            .vry_credit   (vry_credit[s])
        );
    end

    assign vry0_valid  = vry_valid[0];
    assign vry1_valid  = vry_valid[1];
    assign vry2_valid  = vry_valid[2];
    assign vry3_valid  = vry_valid[3];
    assign vry4_valid  = vry_valid[4];
    assign vry5_valid  = vry_valid[5];
    assign vry6_valid  = vry_valid[6];
    assign vry7_valid  = vry_valid[7];

    assign vry0_data   = vry_data[0];
    assign vry1_data   = vry_data[1];
    assign vry2_data   = vry_data[2];
    assign vry3_data   = vry_data[3];
    assign vry4_data   = vry_data[4];
    assign vry5_data   = vry_data[5];
    assign vry6_data   = vry_data[6];
    assign vry7_data   = vry_data[7];

    assign vry_credit = {vry7_credit, vry6_credit, vry5_credit, vry4_credit, vry3_credit, vry2_credit, vry1_credit, vry0_credit};

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------

    // Stitched after placement
    assign scan_out = 32'd0;

endmodule
