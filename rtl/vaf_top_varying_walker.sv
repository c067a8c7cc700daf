// ============================================================================
// vaf_top_varying_walker.sv    Vertex queue and attribute walker of one slice
// ============================================================================

module vaf_top_varying_walker #(
    parameter int SLICE        = 0,
    parameter int VERTEX_DEPTH = 8,
    parameter int LOOKUP_DEPTH = 4
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  clear,
    input  logic                  hold,

    // Deferred beat from the decoder
    input  logic                  beat_valid,
    input  logic [1:0]            beat_count,
    input  logic [3:0][31:0]      beat_index,
    input  logic [3:0][1:0]       beat_rank,
    input  logic [2:0]            beat_slice_count,

    // Deferred descriptor table
    input  logic [15:0][61:0]     descriptor,
    input  logic [15:0][3:0]      next_attribute,
    input  logic [15:0]           last_attribute,
    input  logic [3:0]            first_attribute,
    input  logic [61:0]           first_descriptor,
    input  logic                  first_last,

    // Lookups to the arbiter
    output logic                  lookup_valid,
    output logic [45:0]           lookup_data,
    input  logic                  lookup_grant,

    // Status
    output logic                  beat_room,
    output logic                  walker_idle,
    output logic                  pipeline_empty
);

    localparam int POINTER_WIDTH = $clog2(VERTEX_DEPTH);

    // ------------------------------------------------------------------------
    // Vertices of this slice in the beat
    // ------------------------------------------------------------------------

    logic [3:0] lane_select;
    logic [3:0] lane_first;
    logic [2:0] lane_total;

    // The direct index is selected without beat_valid to keep the room check
    // off the multiplier operand.
    logic [3:0]  lane_ours;
    logic [28:0] direct_index;

    always_comb begin
        direct_index = '0;
        for (int l = 0; l < 4; l++) begin
            lane_ours[l]   = (2'(l) <= beat_count) && (beat_index[l][2:0] == 3'(SLICE));
            lane_select[l] = beat_valid && lane_ours[l];
            lane_first[l]  = lane_select[l] && (beat_rank[l] == 2'd0);
            if (lane_ours[l] && (beat_rank[l] == 2'd0)) begin
                direct_index = direct_index | beat_index[l][31:3];
            end
        end
        lane_total = beat_valid ? beat_slice_count : 3'd0;
    end

    // ------------------------------------------------------------------------
    // Walker state
    // ------------------------------------------------------------------------

    logic [VERTEX_DEPTH-1:0][28:0] vertex_q;
    logic [POINTER_WIDTH:0]        count_q;
    logic                          queue_empty_q;

    logic        current_valid_q;
    logic [28:0] current_index_q;
    logic [3:0]  current_attribute_q;
    logic [61:0] current_descriptor_q;
    logic        current_last_q;

    logic [2:0]  pending_q;

    // ------------------------------------------------------------------------
    // Candidate and issue
    // ------------------------------------------------------------------------

    logic        queue_empty;
    logic        candidate_valid;

    // Empty flag kept in a register, because it selects the multiplier operand
    assign queue_empty = queue_empty_q;
    logic [28:0] candidate_index;
    logic [3:0]  attribute;
    logic [61:0] attribute_descriptor;
    logic        attribute_last;
    logic        emit;
    logic        start_queue;
    logic        start_direct;


    always_comb begin
        if (current_valid_q) begin
            candidate_valid = 1'b1;
            candidate_index = current_index_q;
        end else if (!queue_empty) begin
            candidate_valid = 1'b1;
            candidate_index = vertex_q[0];
        end else begin
            candidate_valid = |lane_first;
            candidate_index = direct_index;
        end
    end

    assign attribute            = current_valid_q ? current_attribute_q : first_attribute;
    assign attribute_descriptor = current_valid_q ? current_descriptor_q : first_descriptor;
    assign attribute_last       = current_valid_q ? current_last_q : first_last;

    assign emit         = candidate_valid && (pending_q != 3'(LOOKUP_DEPTH)) && !hold && !clear;
    assign start_queue  = emit && !current_valid_q && !queue_empty;
    assign start_direct = emit && !current_valid_q && queue_empty;

    logic [3:0] following;

    assign following = next_attribute[attribute];

    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            current_valid_q <= 1'b0;
        end else if (emit) begin
            current_valid_q <= !attribute_last;
        end
    end

    always_ff @(posedge clk) begin
        if (emit && !attribute_last) begin
            current_index_q      <= candidate_index;
            current_attribute_q  <= following;
            current_descriptor_q <= descriptor[following];
            current_last_q       <= last_attribute[following];
        end
    end

    // ------------------------------------------------------------------------
    // Vertex queue
    // ------------------------------------------------------------------------

    // The queue shifts towards entry 0, so its head needs no read
    // multiplexer in front of the address multiply. The first vertex of the
    // beat skips the queue when the walker takes it directly, and the later
    // ones move up by one place.
    logic [2:0]             push_total;
    logic [POINTER_WIDTH:0] count_next;
    logic [POINTER_WIDTH:0] write_base;

    assign push_total = lane_total - 3'(start_direct);
    assign count_next = count_q + (POINTER_WIDTH+1)'(push_total) - (POINTER_WIDTH+1)'(start_queue);
    assign write_base = count_q - (POINTER_WIDTH+1)'(start_queue) - (POINTER_WIDTH+1)'(start_direct);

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
                    ((write_base + (POINTER_WIDTH+1)'(beat_rank[l])) == (POINTER_WIDTH+1)'(e))) begin
                    vertex_q[e] <= beat_index[l][31:3];
                end
            end
        end
    end

    assign beat_room = ((count_q + (POINTER_WIDTH+1)'(beat_slice_count)) <= (POINTER_WIDTH+1)'(VERTEX_DEPTH));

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
    // Address datapath (edges 1 and 2)
    // ------------------------------------------------------------------------

    logic        address_valid;
    logic [35:0] address_line;
    logic [3:0]  address_byte;
    logic        address_cross;
    logic [4:0]  address_tag;

    vaf_top_address_unit #(
        .TAG_WIDTH (5)
    ) u_address (
        .clk              (clk),
        .rst_n            (rst_n),
        .clear            (clear),
        .issue_valid      (emit),
        .issue_index      ({candidate_index, 3'(SLICE)}),
        .issue_descriptor (attribute_descriptor),
        .issue_tag        (attribute_descriptor[61:57]),
        .lookup_valid     (address_valid),
        .lookup_line      (address_line),
        .lookup_byte      (address_byte),
        .lookup_cross     (address_cross),
        .lookup_tag       (address_tag)
    );

    vaf_top_queue #(
        .WIDTH (46),
        .DEPTH (LOOKUP_DEPTH)
    ) u_lookup_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .clear      (clear),
        .push_valid (address_valid),
        .push_data  ({address_tag, address_cross, address_byte, address_line}),
        .head_valid (lookup_valid),
        .head_data  (lookup_data),
        .pop        (lookup_grant),
        .empty      (),
        .full       (),
        .count_next ()
    );

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    assign walker_idle    = !current_valid_q && queue_empty;
    assign pipeline_empty = walker_idle && (pending_q == 3'd0);

endmodule
