// ============================================================================
// vaf_top_position_generator.sv    Four-lane address generator of the binning pass
// ============================================================================

module vaf_top_position_generator #(
    parameter int BEAT_DEPTH   = 2,
    parameter int LOOKUP_DEPTH = 3,
    parameter int RESULT_DEPTH = 3
) (
    input  logic                  clk,
    input  logic                  rst_n,

    // Binning beat from the decoder
    input  logic                  beat_valid,
    input  logic [1:0]            beat_count,
    input  logic [3:0][31:0]      beat_index,
    output logic                  beat_room,

    // Binning descriptor table
    input  logic [15:0][61:0]     descriptor,
    input  logic [15:0][3:0]      next_attribute,
    input  logic [15:0]           last_attribute,
    input  logic [3:0]            first_attribute,
    input  logic [4:0]            enabled_count,

    // Order record of the position merger
    input  logic                  record_ready,
    output logic                  record_push,
    output logic [17:0]           record_data,

    // Lookups to the arbiter
    output logic [7:0]            lookup_valid,
    output logic [7:0][45:0]      lookup_data,
    input  logic [7:0]            lookup_grant,

    // Status
    output logic                  walker_idle,
    output logic                  pipeline_empty
);

    localparam int BEAT_WIDTH = 128;

    // ------------------------------------------------------------------------
    // Beat queue
    // ------------------------------------------------------------------------

    logic                        queue_empty;
    logic                        queue_full;
    logic                        head_valid;
    logic [BEAT_WIDTH-1:0]       head_data;
    logic                        beat_push;
    logic                        beat_done;
    logic                        emit;
    logic [7:0]                  slice_emit;

    assign beat_push = beat_valid && (enabled_count != 5'd0);

    vaf_top_queue #(
        .WIDTH (BEAT_WIDTH),
        .DEPTH (BEAT_DEPTH)
    ) u_beat_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .clear      (1'b0),
        .push_valid (beat_push),
        .push_data  (beat_index),
        .head_valid (head_valid),
        .head_data  (head_data),
        .pop        (emit && beat_done),
        .empty      (queue_empty),
        .full       (queue_full),
        .count_next ()
    );

    assign beat_room = !queue_full;

    // The lane count and slices are kept once more in a narrow queue with
    // its own empty flag, so the issue logic does not wait for the select of
    // the wide head to be buffered to all 128 bits.
    logic [3:0][2:0]  push_slice;
    logic [13:0]      control_data;
    logic [3:0][31:0] head_index;
    logic [1:0]       head_count;
    logic [3:0][2:0]  head_slice;

    for (genvar l = 0; l < 4; l++) begin : g_push_slice
        assign push_slice[l] = beat_index[l][2:0];
    end

    vaf_top_queue #(
        .WIDTH (14),
        .DEPTH (BEAT_DEPTH)
    ) u_control_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .clear      (1'b0),
        .push_valid (beat_push),
        .push_data  ({beat_count, push_slice}),
        .head_valid (),
        .head_data  (control_data),
        .pop        (emit && beat_done),
        .empty      (),
        .full       (),
        .count_next ()
    );

    assign head_index = head_data;
    assign head_count = control_data[13:12];
    assign head_slice = control_data[11:0];

    // ------------------------------------------------------------------------
    // Lanes in lockstep
    // ------------------------------------------------------------------------

    // A round ends before the first lane that shares a slice with an earlier
    // unfinished lane or lacks a credit. The merger takes only the first
    // lane's elements at once, so a later lane must fit all its lookups in
    // its own places and credits, and more than MULTI_LANE_LIMIT attributes
    // leave one lane in a round.
    localparam int MULTI_LANE_LIMIT = RESULT_DEPTH + LOOKUP_DEPTH;

    logic              beat_started_q;
    logic              round_active_q;
    logic [3:0]        lane_done_q;
    logic [3:0]        member_q;
    logic [7:0][2:0]   pending_q;

    logic [3:0]        lane_valid;
    logic [3:0]        lane_credit;
    logic [3:0]        lane_candidate;
    logic [3:0]        lane_emit;
    logic [3:0]        lane_done_next;
    logic              round_go;
    logic              round_closed;
    logic              single_lane;
    logic              start_ok;
    logic [61:0]       current_descriptor;
    logic              current_last;
    logic [3:0][11:0]  current_stride;

    assign start_ok    = beat_started_q || record_ready;
    assign single_lane = (enabled_count > 5'(MULTI_LANE_LIMIT));

    always_comb begin
        round_closed = 1'b0;
        for (int l = 0; l < 4; l++) begin
            lane_valid[l]     = head_valid && (2'(l) <= head_count);
            lane_credit[l]    = (pending_q[head_slice[l]] != 3'(LOOKUP_DEPTH));
            lane_candidate[l] = lane_valid[l] && !lane_done_q[l] && lane_credit[l] && !round_closed;
            for (int j = 0; j < l; j++) begin
                if ((head_slice[j] == head_slice[l]) && !lane_done_q[j]) begin
                    lane_candidate[l] = 1'b0;
                end
            end
            if (lane_valid[l] && !lane_done_q[l] && (!lane_candidate[l] || single_lane)) begin
                round_closed = 1'b1;
            end
        end

        if (round_active_q) begin
            round_go = 1'b1;
            for (int l = 0; l < 4; l++) begin
                if (member_q[l] && !lane_credit[l]) begin
                    round_go = 1'b0;
                end
            end
            lane_emit = round_go ? member_q : 4'b0000;
        end else begin
            round_go  = (|lane_candidate) && start_ok;
            lane_emit = round_go ? lane_candidate : 4'b0000;
        end

        lane_done_next = lane_done_q | (current_last ? lane_emit : 4'b0000) | ~lane_valid;
    end

    assign emit      = round_go;
    assign beat_done = current_last && (&lane_done_next);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_started_q <= 1'b0;
            round_active_q <= 1'b0;
            lane_done_q    <= '0;
            member_q       <= '0;
        end else if (emit && beat_done) begin
            beat_started_q <= 1'b0;
            round_active_q <= 1'b0;
            lane_done_q    <= '0;
            member_q       <= '0;
        end else if (emit) begin
            beat_started_q <= 1'b1;
            round_active_q <= !current_last;
            lane_done_q    <= lane_done_next;
            member_q       <= current_last ? 4'b0000 : lane_emit;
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
        .advance            (emit && !current_last),
        .jump               (1'b0),
        .jump_attribute     (4'd0),
        .hold               (round_active_q && !emit),
        .current_attribute  (),
        .current_descriptor (current_descriptor),
        .current_last       (current_last),
        .current_stride     (current_stride)
    );

    always_comb begin
        slice_emit = '0;
        for (int l = 0; l < 4; l++) begin
            if (lane_emit[l]) begin
                slice_emit[head_slice[l]] = 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Order record
    // ------------------------------------------------------------------------

    assign record_push = emit && !beat_started_q;
    assign record_data = {4'(enabled_count - 5'd1), head_count, head_slice};

    // ------------------------------------------------------------------------
    // Lookup credits
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pending_q <= '0;
        end else begin
            for (int s = 0; s < 8; s++) begin
                pending_q[s] <= pending_q[s] + 3'(slice_emit[s]) - 3'(lookup_grant[s]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Shared descriptor fields (edge 1)
    // ------------------------------------------------------------------------

    logic [4:0] size_q;
    logic [4:0] tag_q;

    always_ff @(posedge clk) begin
        if (emit) begin
            size_q        <= current_descriptor[56:52];
            tag_q         <= current_descriptor[61:57];
        end
    end

    // ------------------------------------------------------------------------
    // Address lanes (edges 1 and 2)
    // ------------------------------------------------------------------------

    logic [3:0]        address_valid;
    logic [3:0][35:0]  address_line;
    logic [3:0][3:0]   address_byte;
    logic [3:0]        address_cross;
    logic [3:0][2:0]   address_slice;

    for (genvar l = 0; l < 4; l++) begin : g_lane
        vaf_top_address_unit #(
            .TAG_WIDTH       (3),
            .OUTPUT_REGISTER (1'b0)
        ) u_address (
            .clk               (clk),
            .rst_n             (rst_n),
            .clear             (1'b0),
            .issue_valid       (lane_emit[l]),
            .issue_index       (head_index[l]),
            .issue_stride      (current_stride[l]),
            .issue_base_offset (current_descriptor[39:0]),
            .issue_tag         (head_slice[l]),
            .size              (size_q),
            .lookup_valid      (address_valid[l]),
            .lookup_line       (address_line[l]),
            .lookup_byte       (address_byte[l]),
            .lookup_cross      (address_cross[l]),
            .lookup_tag        (address_slice[l])
        );
    end

    // ------------------------------------------------------------------------
    // Per-slice lookup queues
    // ------------------------------------------------------------------------

    logic [7:0] queue_idle;

    for (genvar s = 0; s < 8; s++) begin : g_slice_queue
        logic        push_valid;
        logic [45:0] push_data;

        // One lane per slice
        always_comb begin
            push_valid = 1'b0;
            push_data  = '0;
            for (int l = 0; l < 4; l++) begin
                if (address_valid[l] && (address_slice[l] == 3'(s))) begin
                    push_valid = 1'b1;
                    push_data  = push_data | {tag_q, address_cross[l], address_byte[l], address_line[l]};
                end
            end
        end

        vaf_top_lookup_queue #(
            .WIDTH (46),
            .DEPTH (LOOKUP_DEPTH)
        ) u_lookup_queue (
            .clk        (clk),
            .rst_n      (rst_n),
            .clear      (1'b0),
            .push_valid (push_valid),
            .push_data  (push_data),
            .head_valid (lookup_valid[s]),
            .head_data  (lookup_data[s]),
            .pop        (lookup_grant[s])
        );

        assign queue_idle[s] = (pending_q[s] == 3'd0);
    end

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    assign walker_idle    = queue_empty && !beat_started_q;
    assign pipeline_empty = walker_idle && (&queue_idle);

endmodule
