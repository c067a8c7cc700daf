// ============================================================================
// vaf_top_position_generator.sv    Four-lane address generator of the binning pass
// ============================================================================

// Each lane walks its own attributes, and a lane starts only after every
// earlier lane of the beat bound for the same slice has finished. Every slice
// therefore receives its lookups in stream order, and the element that the
// position merger waits for can always be issued.
module vaf_top_position_generator #(
    parameter int BEAT_DEPTH   = 4,
    parameter int LOOKUP_DEPTH = 4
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
    input  logic [61:0]           first_descriptor,
    input  logic                  first_last,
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

    localparam int BEAT_WIDTH = 130;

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

    assign beat_push = beat_valid && (enabled_count != 5'd0);

    vaf_top_queue #(
        .WIDTH (BEAT_WIDTH),
        .DEPTH (BEAT_DEPTH)
    ) u_beat_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .clear      (1'b0),
        .push_valid (beat_push),
        .push_data  ({beat_count, beat_index}),
        .head_valid (head_valid),
        .head_data  (head_data),
        .pop        (emit && beat_done),
        .empty      (queue_empty),
        .full       (queue_full),
        .count_next ()
    );

    assign beat_room = !queue_full;

    logic [3:0][31:0] head_index;
    logic [1:0]       head_count;
    logic [3:0][2:0]  head_slice;

    assign head_index = head_data[127:0];
    assign head_count = head_data[129:128];

    for (genvar l = 0; l < 4; l++) begin : g_head_slice
        assign head_slice[l] = head_index[l][2:0];
    end

    // ------------------------------------------------------------------------
    // Lane walkers
    // ------------------------------------------------------------------------

    logic              beat_started_q;
    logic [3:0]        lane_done_q;
    logic [3:0]        lane_active_q;
    logic [3:0][3:0]   lane_attribute_q;
    logic [3:0][61:0]  lane_descriptor_q;
    logic [3:0]        lane_last_q;
    logic [7:0][2:0]   pending_q;

    logic [3:0]        lane_valid;
    logic [3:0]        lane_eligible;
    logic [3:0]        lane_emit;
    logic [3:0]        lane_finish;
    logic [3:0][3:0]   lane_attribute;
    logic [3:0][61:0]  lane_descriptor;
    logic [3:0]        lane_last;
    logic [3:0][3:0]   lane_following;
    logic [7:0]        slice_emit;
    logic              start_ok;

    assign start_ok = beat_started_q || record_ready;

    always_comb begin
        slice_emit = '0;
        for (int l = 0; l < 4; l++) begin
            lane_valid[l]      = head_valid && (2'(l) <= head_count);
            lane_attribute[l]  = lane_active_q[l] ? lane_attribute_q[l] : first_attribute;
            lane_descriptor[l] = lane_active_q[l] ? lane_descriptor_q[l] : first_descriptor;
            lane_last[l]       = lane_active_q[l] ? lane_last_q[l] : first_last;
            lane_following[l]  = next_attribute[lane_attribute[l]];

            // A lane waits for every earlier lane of its slice to finish
            lane_eligible[l] = lane_valid[l] && !lane_done_q[l];
            for (int j = 0; j < l; j++) begin
                if ((head_slice[j] == head_slice[l]) && !lane_done_q[j]) begin
                    lane_eligible[l] = 1'b0;
                end
            end

            lane_emit[l]   = lane_eligible[l] && (pending_q[head_slice[l]] != 3'(LOOKUP_DEPTH)) && start_ok;
            lane_finish[l] = lane_done_q[l] || !lane_valid[l] || (lane_emit[l] && lane_last[l]);
            if (lane_emit[l]) begin
                slice_emit[head_slice[l]] = 1'b1;
            end
        end
    end

    assign emit      = |lane_emit;
    assign beat_done = &lane_finish;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_started_q <= 1'b0;
            lane_done_q    <= '0;
            lane_active_q  <= '0;
        end else if (emit && beat_done) begin
            beat_started_q <= 1'b0;
            lane_done_q    <= '0;
            lane_active_q  <= '0;
        end else begin
            beat_started_q <= beat_started_q || emit;
            for (int l = 0; l < 4; l++) begin
                if (lane_emit[l]) begin
                    lane_done_q[l]   <= lane_last[l];
                    lane_active_q[l] <= !lane_last[l];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int l = 0; l < 4; l++) begin
            if (lane_emit[l] && !lane_last[l]) begin
                lane_attribute_q[l]  <= lane_following[l];
                lane_descriptor_q[l] <= descriptor[lane_following[l]];
                lane_last_q[l]       <= last_attribute[lane_following[l]];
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
    // Address lanes (edges 1 and 2)
    // ------------------------------------------------------------------------

    logic [3:0]        address_valid;
    logic [3:0][35:0]  address_line;
    logic [3:0][3:0]   address_byte;
    logic [3:0]        address_cross;
    logic [3:0][7:0]   address_tag;

    for (genvar l = 0; l < 4; l++) begin : g_lane
        vaf_top_address_unit #(
            .TAG_WIDTH (8)
        ) u_address (
            .clk              (clk),
            .rst_n            (rst_n),
            .clear            (1'b0),
            .issue_valid      (lane_emit[l]),
            .issue_index      (head_index[l]),
            .issue_descriptor (lane_descriptor[l]),
            .issue_tag        ({head_slice[l], lane_descriptor[l][61:57]}),
            .lookup_valid     (address_valid[l]),
            .lookup_line      (address_line[l]),
            .lookup_byte      (address_byte[l]),
            .lookup_cross     (address_cross[l]),
            .lookup_tag       (address_tag[l])
        );
    end

    // ------------------------------------------------------------------------
    // Per-slice lookup queues
    // ------------------------------------------------------------------------

    logic [7:0] queue_idle;

    for (genvar s = 0; s < 8; s++) begin : g_slice_queue
        logic        push_valid;
        logic [45:0] push_data;

        // A round holds at most one lane of each slice
        always_comb begin
            push_valid = 1'b0;
            push_data  = '0;
            for (int l = 0; l < 4; l++) begin
                if (address_valid[l] && (address_tag[l][7:5] == 3'(s))) begin
                    push_valid = 1'b1;
                    push_data  = push_data | {address_tag[l][4:0], address_cross[l], address_byte[l], address_line[l]};
                end
            end
        end

        vaf_top_queue #(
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
            .pop        (lookup_grant[s]),
            .empty      (),
            .full       (),
            .count_next ()
        );

        assign queue_idle[s] = (pending_q[s] == 3'd0);
    end

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    assign walker_idle    = queue_empty && !beat_started_q;
    assign pipeline_empty = walker_idle && (&queue_idle);

endmodule
