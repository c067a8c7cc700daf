// ============================================================================
// vaf_top_position_merger.sv    Stream-order merge of binning results
// ============================================================================

module vaf_top_position_merger #(
    parameter int RESULT_DEPTH = 3,
    parameter int TICKETS      = 8,
    parameter int RECORD_DEPTH = 16
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  rst_port_n,

    // Order record (slices 11:0, lanes-1 13:12, attributes-1 17:14)
    input  logic                  record_push,
    input  logic [17:0]           record_data,
    output logic                  record_ready,

    // Tickets
    input  logic [7:0]            binning_grant,
    output logic [7:0]            binning_place,

    // Slice results (edge 9 to 10) and places given back
    input  logic [7:0]            res_valid,
    input  logic [7:0][127:0]     res_data,
    output logic [7:0][1:0]       res_credit,

    // Binner port (edge 11)
    output logic                  pos_valid,
    input  logic                  pos_ready,
    output logic [1:0]            pos_mask,
    output logic [255:0]          pos_data
);

    localparam int RECORD_POINTER = $clog2(RECORD_DEPTH);
    localparam int TICKET_WIDTH   = $clog2(TICKETS + 1);

    // ------------------------------------------------------------------------
    // Order record
    // ------------------------------------------------------------------------

    // The next two records are kept in the head and after registers, so the
    // element order logic starts from registers and not from a queue read.
    logic [RECORD_DEPTH-1:0][17:0] record_q;
    logic [RECORD_POINTER-1:0]     record_read_q;
    logic [RECORD_POINTER-1:0]     record_write_q;
    logic [RECORD_POINTER:0]       record_count_q;
    logic [1:0]                    record_pop;
    logic [1:0]                    window_count_q;
    logic [17:0]                   head;
    logic [17:0]                   after;
    logic [1:0]                    window_remain;
    logic [1:0]                    window_fill;
    logic [17:0]                   stored_first;
    logic [17:0]                   stored_second;

    // A record lands in a register first, since record_push comes late from
    // the issue logic of the position generator. The record in it counts
    // against the room.
    logic        landing_valid_q;
    logic [17:0] landing_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            landing_valid_q <= 1'b0;
        end else begin
            landing_valid_q <= record_push;
        end
    end

    always_ff @(posedge clk) begin
        if (record_push) begin
            landing_q <= record_data;
        end
    end

    assign stored_first  = record_q[record_read_q];
    assign stored_second = record_q[record_read_q + 1'b1];
    assign window_remain = window_count_q - record_pop;
    assign record_ready  = (record_count_q + (RECORD_POINTER+1)'(landing_valid_q)) < (RECORD_POINTER+1)'(RECORD_DEPTH);

    always_comb begin
        window_fill = 2'd2 - window_remain;
        if (record_count_q < (RECORD_POINTER+1)'(window_fill)) begin
            window_fill = 2'(record_count_q);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            record_read_q  <= '0;
            record_write_q <= '0;
            record_count_q <= '0;
            window_count_q <= '0;
        end else begin
            record_read_q  <= record_read_q + RECORD_POINTER'(window_fill);
            record_write_q <= record_write_q + RECORD_POINTER'(landing_valid_q);
            record_count_q <= record_count_q + (RECORD_POINTER+1)'(landing_valid_q) - (RECORD_POINTER+1)'(window_fill);
            window_count_q <= window_remain + window_fill;
        end
    end

    always_ff @(posedge clk) begin
        if (landing_valid_q) begin
            record_q[record_write_q] <= landing_q;
        end
        if (window_remain == 2'd0) begin
            head  <= stored_first;
            after <= stored_second;
        end else if (window_remain == 2'd1) begin
            if (record_pop != 2'd0) begin
                head <= after;
            end
            after <= stored_first;
        end
    end

    // ------------------------------------------------------------------------
    // Result buffers
    // ------------------------------------------------------------------------

    logic [7:0]        first_valid;
    logic [7:0][127:0] first_data;
    logic [7:0]        second_valid;
    logic [7:0][127:0] second_data;
    logic [7:0][1:0]   pop_count;

    for (genvar s = 0; s < 8; s++) begin : g_result
        vaf_top_result_fifo #(
            .DEPTH (RESULT_DEPTH)
        ) u_fifo (
            .clk          (clk),
            .rst_n        (rst_n),
            .rst_port_n   (rst_port_n),
            .push_valid   (res_valid[s]),
            .push_data    (res_data[s]),
            .first_valid  (first_valid[s]),
            .first_data   (first_data[s]),
            .second_valid (second_valid[s]),
            .second_data  (second_data[s]),
            .pop_count    (pop_count[s])
        );
    end

    // ------------------------------------------------------------------------
    // Next two elements in stream order
    // ------------------------------------------------------------------------

    logic [1:0] lane_q;
    logic [3:0] attribute_q;
    logic [1:0] head_lanes;
    logic [3:0] head_attributes;
    logic [1:0] after_lanes;
    logic [3:0] after_attributes;

    assign head_lanes       = head[13:12];
    assign head_attributes  = head[17:14];
    assign after_lanes      = after[13:12];
    assign after_attributes = after[17:14];

    logic       element_exists;
    logic [2:0] element_slice;
    logic       element_last;
    logic       second_exists;
    logic [2:0] second_slice;
    logic       second_in_after;
    logic [1:0] second_lane;
    logic [3:0] second_attribute;
    logic       second_last;

    assign element_exists = (window_count_q != 2'd0);
    assign element_slice  = head[3*lane_q +: 3];
    assign element_last   = (attribute_q == head_attributes) && (lane_q == head_lanes);

    always_comb begin
        second_in_after = 1'b0;
        if (attribute_q != head_attributes) begin
            second_lane      = lane_q;
            second_attribute = attribute_q + 4'd1;
            second_exists    = element_exists;
            second_slice     = element_slice;
            second_last      = (second_attribute == head_attributes) && (lane_q == head_lanes);
        end else if (lane_q != head_lanes) begin
            second_lane      = lane_q + 2'd1;
            second_attribute = 4'd0;
            second_exists    = element_exists;
            second_slice     = head[3*second_lane +: 3];
            second_last      = (head_attributes == 4'd0) && (second_lane == head_lanes);
        end else begin
            second_in_after  = 1'b1;
            second_lane      = 2'd0;
            second_attribute = 4'd0;
            second_exists    = (window_count_q == 2'd2);
            second_slice     = after[2:0];
            second_last      = (after_attributes == 4'd0) && (after_lanes == 2'd0);
        end
    end

    // ------------------------------------------------------------------------
    // Take and advance
    // ------------------------------------------------------------------------

    logic pos_valid_q;
    logic output_free;
    logic take_first;
    logic take_second;
    logic second_same_slice;

    assign output_free       = !pos_valid_q || pos_ready;
    assign second_same_slice = (second_slice == element_slice);
    assign take_first        = element_exists && first_valid[element_slice] && output_free;
    assign take_second       = take_first && second_exists &&
                               (second_same_slice ? second_valid[second_slice] : first_valid[second_slice]);

    always_comb begin
        for (int s = 0; s < 8; s++) begin
            pop_count[s] = 2'(take_first && (element_slice == 3'(s))) + 2'(take_second && (second_slice == 3'(s)));
        end
    end

    // Position after the last element taken
    logic [1:0] lane_next;
    logic [3:0] attribute_next;

    always_comb begin
        record_pop     = 2'd0;
        lane_next      = lane_q;
        attribute_next = attribute_q;
        if (take_first && !take_second) begin
            if (element_last) begin
                record_pop     = 2'd1;
                lane_next      = 2'd0;
                attribute_next = 4'd0;
            end else begin
                lane_next      = second_lane;
                attribute_next = second_attribute;
            end
        end else if (take_second) begin
            record_pop = 2'(second_in_after);
            if (second_last) begin
                record_pop     = record_pop + 2'd1;
                lane_next      = 2'd0;
                attribute_next = 4'd0;
            end else if (second_attribute != (second_in_after ? after_attributes : head_attributes)) begin
                lane_next      = second_lane;
                attribute_next = second_attribute + 4'd1;
            end else begin
                lane_next      = second_lane + 2'd1;
                attribute_next = 4'd0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lane_q      <= '0;
            attribute_q <= '0;
        end else begin
            lane_q      <= lane_next;
            attribute_q <= attribute_next;
        end
    end

    // ------------------------------------------------------------------------
    // Tickets and places
    // ------------------------------------------------------------------------

    // A ticket only bounds the binning lookups of a slice in flight. The
    // slice takes the result's place when the lookup completes, so a miss
    // holds no place through the L2 round trip.
    logic [7:0][TICKET_WIDTH-1:0] tickets_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tickets_q <= '0;
        end else begin
            for (int s = 0; s < 8; s++) begin
                tickets_q[s] <= tickets_q[s] + TICKET_WIDTH'(binning_grant[s]) - TICKET_WIDTH'(pop_count[s]);
            end
        end
    end

    always_comb begin
        for (int s = 0; s < 8; s++) begin
            binning_place[s] = (tickets_q[s] != TICKET_WIDTH'(TICKETS));
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            res_credit <= '0;
        end else begin
            res_credit <= pop_count;
        end
    end

    // ------------------------------------------------------------------------
    // Merge and binner port register (edge 11)
    // ------------------------------------------------------------------------

    // Each half is reduced on its own before the final choice, to keep the
    // wires from the far half short. Bit 1 of the slice number names the half.
    logic [1:0][127:0] west_slot;
    logic [1:0][127:0] east_slot;
    logic [1:0][2:0]   slot_slice;
    logic [1:0]        slot_second;
    logic [255:0]      merged_data;

    assign slot_slice[0]  = element_slice;
    assign slot_slice[1]  = second_slice;
    assign slot_second[0] = 1'b0;
    assign slot_second[1] = second_same_slice;

    always_comb begin
        for (int p = 0; p < 2; p++) begin
            west_slot[p] = '0;
            east_slot[p] = '0;
            for (int s = 0; s < 8; s++) begin
                if (slot_slice[p] == 3'(s)) begin
                    if (s[1]) begin
                        east_slot[p] = slot_second[p] ? second_data[s] : first_data[s];
                    end else begin
                        west_slot[p] = slot_second[p] ? second_data[s] : first_data[s];
                    end
                end
            end
        end
        merged_data[127:0]   = element_slice[1] ? east_slot[0] : west_slot[0];
        merged_data[255:128] = second_slice[1] ? east_slot[1] : west_slot[1];
    end

    logic [1:0]   pos_mask_q;
    logic [255:0] pos_data_q;

    always_ff @(posedge clk) begin
        if (!rst_port_n) begin
            pos_valid_q <= 1'b0;
        end else if (output_free) begin
            pos_valid_q <= take_first;
        end
    end

    always_ff @(posedge clk) begin
        if (take_first) begin
            pos_mask_q <= {take_second, 1'b1};
            pos_data_q <= merged_data;
        end
    end

    assign pos_valid = pos_valid_q;
    assign pos_mask  = pos_mask_q;
    assign pos_data  = pos_data_q;

endmodule
