// ============================================================================
// vaf_top_varying_walker.sv    Vertex queue and address lane of one slice
// ============================================================================

module vaf_top_varying_walker #(
    parameter int SLICE        = 0,
    parameter int VERTEX_DEPTH = 4,
    parameter int LOOKUP_DEPTH = 3
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  clear,

    // Deferred beat from the decoder
    input  logic                  beat_valid,
    input  logic [3:0][31:0]      beat_index,
    input  logic [3:0]            beat_lane_slice,
    output logic                  beat_room,

    // Wave control shared by every slice
    output logic                  candidate,
    output logic                  credit,
    output logic                  member,
    output logic                  behind,
    output logic [3:0]            resume_attribute,
    input  logic                  wave_go,
    input  logic                  wave_start,
    input  logic                  wave_resume,
    input  logic                  emit,
    input  logic [3:0]            attribute,
    input  logic                  attribute_last,
    input  logic [11:0]           stride,
    input  logic [39:0]           base_offset,
    input  logic [4:0]            size,
    input  logic [4:0]            lookup_tag,

    // Lookups to the arbiter
    output logic                  lookup_valid,
    output logic [45:0]           lookup_data,
    input  logic                  lookup_grant,

    // Status
    output logic                  walker_idle,
    output logic                  pipeline_empty
);

    localparam int POINTER_WIDTH = $clog2(VERTEX_DEPTH);

    // ------------------------------------------------------------------------
    // Vertices for this slice
    // ------------------------------------------------------------------------

    // Lane ranks within this slice
    logic [3:0]      lane_ours;
    logic [3:0][1:0] lane_rank;
    logic [3:0]      lane_select;
    logic [3:0]      lane_first;
    logic [2:0]      slice_count;
    logic [2:0]      lane_total;

    // The direct index is selected without beat_valid to keep the room check
    // off the multiplier operand.
    logic [28:0] direct_index;

    always_comb begin
        direct_index = '0;
        slice_count  = '0;
        for (int l = 0; l < 4; l++) begin
            lane_ours[l]   = beat_lane_slice[l];
            lane_rank[l]   = slice_count[1:0];
            lane_select[l] = beat_valid && lane_ours[l];
            lane_first[l]  = lane_select[l] && (slice_count == 3'd0);
            if (lane_ours[l] && (slice_count == 3'd0)) begin
                direct_index = beat_index[l][31:3];
            end
            slice_count = slice_count + 3'(lane_ours[l]);
        end
        lane_total = beat_valid ? slice_count : 3'd0;
    end

    // ------------------------------------------------------------------------
    // Candidate and issue
    // ------------------------------------------------------------------------

    logic [VERTEX_DEPTH-1:0][28:0] vertex_q;
    logic [POINTER_WIDTH:0]        count_q;
    logic                          queue_empty_q;
    logic                          member_q;
    logic                          behind_q;
    logic [3:0]                    resume_q;
    logic [28:0]                   index_q;
    logic [2:0]                    pending_q;

    logic        start_queue;
    logic        start_direct;
    logic [28:0] issue_index;

    assign credit           = (pending_q != 3'(LOOKUP_DEPTH));
    assign candidate        = (!queue_empty_q || (|lane_first)) && credit && !behind_q;
    assign member           = member_q;
    assign behind           = behind_q;
    assign resume_attribute = resume_q;

    always_comb begin
        if (!wave_start) begin
            issue_index = index_q;
        end else if (!queue_empty_q) begin
            issue_index = vertex_q[0];
        end else begin
            issue_index = direct_index;
        end
    end

    assign start_queue  = emit && wave_start && !queue_empty_q;
    assign start_direct = emit && wave_start && queue_empty_q;

    // A member without a credit when the wave moves on leaves it and resumes
    // its vertex later at the attribute it missed.
    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            member_q <= 1'b0;
            behind_q <= 1'b0;
        end else if (wave_go) begin
            member_q <= emit && !attribute_last;
            if (member_q && !emit) begin
                behind_q <= 1'b1;
            end else if (wave_resume && emit) begin
                behind_q <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (wave_go && member_q && !emit) begin
            resume_q <= attribute;
        end
        if (emit && wave_start) begin
            index_q <= issue_index;
        end
    end

    // ------------------------------------------------------------------------
    // Vertex queue
    // ------------------------------------------------------------------------

    // The queue shifts towards entry 0, so its head needs no read
    // multiplexer in front of the address multiply. The first vertex of the
    // beat skips the queue when a wave takes it directly, and the later ones
    // move up by one place.
    // The place of each lane is compared for both outcomes of the issue, and
    // the late issue decision only picks between the two compares.
    logic [2:0]                          push_total;
    logic [POINTER_WIDTH:0]              count_next;
    logic                                taken;
    logic [3:0][VERTEX_DEPTH-1:0]        place_kept;
    logic [3:0][VERTEX_DEPTH-1:0]        place_moved;

    assign taken      = emit && wave_start;
    assign push_total = lane_total - 3'(start_direct);
    assign count_next = count_q + (POINTER_WIDTH+1)'(push_total) - (POINTER_WIDTH+1)'(start_queue);

    always_comb begin
        for (int l = 0; l < 4; l++) begin
            for (int e = 0; e < VERTEX_DEPTH; e++) begin
                place_kept[l][e]  = ((count_q + (POINTER_WIDTH+1)'(lane_rank[l])) == (POINTER_WIDTH+1)'(e));
                place_moved[l][e] = ((count_q + (POINTER_WIDTH+1)'(lane_rank[l])) == (POINTER_WIDTH+1)'(e + 1));
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            count_q       <= '0;
            queue_empty_q <= 1'b1;
        end else begin
            count_q       <= count_next;
            queue_empty_q <= (count_next == '0);
        end
    end

    always_ff @(posedge clk) begin
        for (int e = 0; e < VERTEX_DEPTH; e++) begin
            if (start_queue && (e != VERTEX_DEPTH - 1)) begin
                vertex_q[e] <= vertex_q[e + 1];
            end
            for (int l = 0; l < 4; l++) begin
                if (lane_select[l] && !(start_direct && lane_first[l]) &&
                    (taken ? place_moved[l][e] : place_kept[l][e])) begin
                    vertex_q[e] <= beat_index[l][31:3];
                end
            end
        end
    end

    // One bit wider than the count, since a full queue and a beat of four
    // vertices for this slice sum to twice the depth.
    assign beat_room = (({1'b0, count_q} + (POINTER_WIDTH+2)'(slice_count)) <= (POINTER_WIDTH+2)'(VERTEX_DEPTH));

    // ------------------------------------------------------------------------
    // Lookup credits
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            pending_q <= '0;
        end else begin
            pending_q <= pending_q + 3'(emit) - 3'(lookup_grant);
        end
    end

    // ------------------------------------------------------------------------
    // Address lane and lookup queue
    // ------------------------------------------------------------------------

    logic        address_valid;
    logic [35:0] address_line;
    logic [3:0]  address_byte;
    logic        address_cross;

    vaf_top_address_unit #(
        .TAG_WIDTH       (1),
        .OUTPUT_REGISTER (1'b0)
    ) u_address (
        .clk               (clk),
        .rst_n             (rst_n),
        .clear             (clear),
        .issue_valid       (emit),
        .issue_index       ({issue_index, 3'(SLICE)}),
        .issue_stride      (stride),
        .issue_base_offset (base_offset),
        .issue_tag         (1'b0),
        .size              (size),
        .lookup_valid      (address_valid),
        .lookup_line       (address_line),
        .lookup_byte       (address_byte),
        .lookup_cross      (address_cross),
        .lookup_tag        ()
    );

    vaf_top_lookup_queue #(
        .WIDTH (46),
        .DEPTH (LOOKUP_DEPTH)
    ) u_lookup_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .clear      (clear),
        .push_valid (address_valid),
        .push_data  ({lookup_tag, address_cross, address_byte, address_line}),
        .head_valid (lookup_valid),
        .head_data  (lookup_data),
        .pop        (lookup_grant)
    );

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    assign walker_idle    = !member_q && !behind_q && queue_empty_q;
    assign pipeline_empty = walker_idle && (pending_q == 3'd0);

endmodule
