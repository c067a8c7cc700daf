// ============================================================================
// vaf_top_varying_generator.sv    Lockstep address generators of the deferred pass
// ============================================================================

module vaf_top_varying_generator #(
    parameter int VERTEX_DEPTH = 4,
    parameter int LOOKUP_DEPTH = 3,
    // Cycles a wave waits for a member
    parameter int PATIENCE     = 4
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  clear,
    input  logic                  hold,

    // Deferred beat from the decoder
    input  logic                  beat_valid,
    input  logic [3:0][31:0]      beat_index,
    input  logic [3:0][7:0]       beat_lane_slice,
    output logic                  beat_room,

    // Deferred descriptor table
    input  logic [15:0][61:0]     descriptor,
    input  logic [15:0][3:0]      next_attribute,
    input  logic [15:0]           last_attribute,
    input  logic [3:0]            first_attribute,

    // Lookups to the arbiter
    output logic [7:0]            lookup_valid,
    output logic [7:0][45:0]      lookup_data,
    input  logic [7:0]            lookup_grant,

    // Status
    output logic                  walker_idle,
    output logic                  pipeline_empty
);

    // ------------------------------------------------------------------------
    // Wave control
    // ------------------------------------------------------------------------

    logic [7:0]       candidate;
    logic [7:0]       credit;
    logic [7:0]       member;
    logic [7:0]       behind;
    logic [7:0][3:0]  resume_attribute;
    logic [7:0]       resume_ready;
    logic [7:0]       emit;
    logic             wave_active_q;
    logic             resume_q;
    logic [2:0]       patience_q;
    logic             wave_start;
    logic             wave_go;
    logic             jump;
    logic [3:0]       jump_attribute;
    logic [3:0]       current_attribute;
    logic [61:0]      current_descriptor;
    logic             current_last;
    logic [3:0][11:0] current_stride;

    assign wave_start   = !wave_active_q && !resume_q;
    assign resume_ready = behind & credit;

    always_comb begin
        jump           = 1'b0;
        jump_attribute = '0;
        for (int s = 7; s >= 0; s--) begin
            if (resume_ready[s]) begin
                jump_attribute = resume_attribute[s];
            end
        end

        if (wave_active_q) begin
            wave_go = (&(~member | credit)) || (patience_q == 3'(PATIENCE));
            emit    = member & credit;
        end else if (resume_q) begin
            for (int s = 0; s < 8; s++) begin
                emit[s] = resume_ready[s] && (resume_attribute[s] == current_attribute);
            end
            wave_go = |emit;
        end else begin
            jump    = (|resume_ready) && !clear;
            emit    = candidate;
            wave_go = (|candidate) && !jump;
        end
        wave_go = wave_go && !hold && !clear;
        emit    = wave_go ? emit : 8'h00;
    end

    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            wave_active_q <= 1'b0;
            resume_q      <= 1'b0;
            patience_q    <= '0;
        end else begin
            if (wave_go) begin
                wave_active_q <= (|emit) && !current_last;
                resume_q      <= 1'b0;
            end else if (jump) begin
                resume_q      <= 1'b1;
            end
            if (wave_go || !wave_active_q) begin
                patience_q <= '0;
            end else if (!hold && (patience_q != 3'(PATIENCE))) begin
                patience_q <= patience_q + 3'd1;
            end
        end
    end

    vaf_top_attribute_walk #(
        .COPIES (4)
    ) u_walk (
        .clk                (clk),
        .descriptor         (descriptor),
        .next_attribute     (next_attribute),
        .last_attribute     (last_attribute),
        .first_attribute    (first_attribute),
        .advance            ((|emit) && !current_last),
        .jump               (jump),
        .jump_attribute     (jump_attribute),
        .hold               ((wave_active_q || resume_q) && !wave_go),
        .current_attribute  (current_attribute),
        .current_descriptor (current_descriptor),
        .current_last       (current_last),
        .current_stride     (current_stride)
    );

    // ------------------------------------------------------------------------
    // Shared descriptor fields (edge 1)
    // ------------------------------------------------------------------------

    logic [4:0] size_q;
    logic [4:0] tag_q;

    always_ff @(posedge clk) begin
        if (|emit) begin
            size_q <= current_descriptor[56:52];
            tag_q  <= current_descriptor[61:57];
        end
    end

    // ------------------------------------------------------------------------
    // Slices
    // ------------------------------------------------------------------------

    logic [7:0] slice_room;
    logic [7:0] slice_walker_idle;
    logic [7:0] slice_pipeline_empty;

    for (genvar s = 0; s < 8; s++) begin : g_walker
        vaf_top_varying_walker #(
            .SLICE        (s),
            .VERTEX_DEPTH (VERTEX_DEPTH),
            .LOOKUP_DEPTH (LOOKUP_DEPTH)
        ) u_walker (
            .clk              (clk),
            .rst_n            (rst_n),
            .clear            (clear),
            .beat_valid       (beat_valid),
            .beat_index       (beat_index),
            .beat_lane_slice  ({beat_lane_slice[3][s], beat_lane_slice[2][s], beat_lane_slice[1][s], beat_lane_slice[0][s]}),
            .beat_room        (slice_room[s]),
            .candidate        (candidate[s]),
            .credit           (credit[s]),
            .member           (member[s]),
            .behind           (behind[s]),
            .resume_attribute (resume_attribute[s]),
            .wave_go          (wave_go),
            .wave_start       (wave_start),
            .wave_resume      (resume_q),
            .emit             (emit[s]),
            .attribute        (current_attribute),
            .attribute_last   (current_last),
            .stride           (current_stride[s / 2]),
            .base_offset      (current_descriptor[39:0]),
            .size             (size_q),
            .lookup_tag       (tag_q),
            .lookup_valid     (lookup_valid[s]),
            .lookup_data      (lookup_data[s]),
            .lookup_grant     (lookup_grant[s]),
            .walker_idle      (slice_walker_idle[s]),
            .pipeline_empty   (slice_pipeline_empty[s])
        );
    end

    assign beat_room      = &slice_room;
    assign walker_idle    = !wave_active_q && !resume_q && (&slice_walker_idle);
    assign pipeline_empty = walker_idle && (&slice_pipeline_empty);

endmodule
