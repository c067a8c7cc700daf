// ============================================================================
// vaf_slice_replay_queue.sv    In-order request queue with replay pointer
// ============================================================================

module vaf_slice_replay_queue #(
    parameter int REQUEST_WIDTH = 48,
    parameter int PASS_BIT      = 47,
    parameter int EPOCH_BIT     = 46,
    parameter int DEPTH         = 16,
    parameter int INDEX_WIDTH   = 4,
    parameter int LINE_BIT      = 10,
    parameter int MISS_WIDTH    = 3
) (
    input  logic                     clk_mem,
    input  logic                     rst_mem_n,

    input  logic                     push_valid,
    input  logic [REQUEST_WIDTH-1:0] push_request,
    input  logic                     push_issued,
    input  logic                     push_drop,

    input  logic                     issue_main,
    input  logic                     retire,

    input  logic                     hold_valid,
    input  logic [INDEX_WIDTH-1:0]   hold_index,
    input  logic                     rewind_valid,

    input  logic                     update_valid,
    input  logic [INDEX_WIDTH-1:0]   update_index,
    input  logic [1:0]               update_state,
    input  logic [MISS_WIDTH-1:0]    update_miss,
    input  logic                     update_retry,

    input  logic                     wake_valid,
    input  logic [MISS_WIDTH-1:0]    wake_miss,

    input  logic                     retry_issue,

    input  logic                     drop_deferred,
    input  logic                     current_epoch,

    output logic [INDEX_WIDTH-1:0]   head_index,
    output logic [INDEX_WIDTH-1:0]   tail_index,
    output logic                     replay_ready,
    output logic [INDEX_WIDTH-1:0]   replay_index,
    output logic [REQUEST_WIDTH-1:0] replay_request,
    output logic                     replay_drop,
    output logic                     retry_ready,
    output logic [INDEX_WIDTH-1:0]   retry_index,
    output logic [35:0]              retry_line,
    output logic                     retry_pass,
    output logic                     stale_deferred,
    output logic [INDEX_WIDTH:0]     used,
    output logic                     empty
);

    localparam logic [1:0] STATE_ISSUED    = 2'd0;
    localparam logic [1:0] STATE_READY     = 2'd1;
    localparam logic [1:0] STATE_WAIT_MISS = 2'd2;
    localparam logic [1:0] STATE_WAIT_FREE = 2'd3;

    // ------------------------------------------------------------------------
    // Pointers
    // ------------------------------------------------------------------------

    logic [INDEX_WIDTH:0] head_q;
    logic [INDEX_WIDTH:0] tail_q;
    logic [INDEX_WIDTH:0] replay_q;
    logic [INDEX_WIDTH:0] head_next;
    logic [INDEX_WIDTH:0] tail_next;
    logic [INDEX_WIDTH:0] replay_next;

    assign head_index   = head_q[INDEX_WIDTH-1:0];
    assign tail_index   = tail_q[INDEX_WIDTH-1:0];
    assign replay_index = replay_q[INDEX_WIDTH-1:0];
    assign used         = tail_q - head_q;
    assign empty        = (tail_q == head_q);

    assign head_next = head_q + {{INDEX_WIDTH{1'b0}}, retire};
    assign tail_next = tail_q + {{INDEX_WIDTH{1'b0}}, push_valid};

    always_comb begin
        replay_next = replay_q;
        // Rewind to the head
        if (rewind_valid) begin
            replay_next = head_q;
        end else if (issue_main) begin
            replay_next = replay_q + 1'b1;
        end else if (push_valid && push_issued && (replay_q == tail_q)) begin
            replay_next = replay_q + 1'b1;
        end
    end

    always_ff @(posedge clk_mem) begin
        if (!rst_mem_n) begin
            head_q   <= '0;
            tail_q   <= '0;
            replay_q <= '0;
        end else begin
            head_q   <= head_next;
            tail_q   <= tail_next;
            replay_q <= replay_next;
        end
    end

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    logic [REQUEST_WIDTH-1:0] request_q [DEPTH];
    logic [1:0]               state_q   [DEPTH];
    logic [MISS_WIDTH-1:0]    miss_q    [DEPTH];
    logic [DEPTH-1:0]         retry_q;
    logic [DEPTH-1:0]         valid_q;
    logic [DEPTH-1:0]         drop_q;
    logic [DEPTH-1:0]         stale;

    always_ff @(posedge clk_mem) begin
        for (int entry = 0; entry < DEPTH; entry++) begin
            if (push_valid && (tail_index == entry[INDEX_WIDTH-1:0])) begin
                request_q[entry] <= push_request;
            end
        end
    end

    always_ff @(posedge clk_mem) begin
        if (!rst_mem_n) begin
            for (int entry = 0; entry < DEPTH; entry++) begin
                state_q[entry] <= STATE_ISSUED;
                miss_q[entry]  <= '0;
                retry_q[entry] <= 1'b0;
            end
        end else begin
            for (int entry = 0; entry < DEPTH; entry++) begin
                if (push_valid && (tail_index == entry[INDEX_WIDTH-1:0])) begin
                    state_q[entry] <= push_issued ? STATE_ISSUED : STATE_READY;
                    retry_q[entry] <= !push_issued;
                end else if (update_valid && (update_index == entry[INDEX_WIDTH-1:0])) begin
                    state_q[entry] <= update_state;
                    miss_q[entry]  <= update_miss;
                    retry_q[entry] <= update_retry;
                end else if (hold_valid && (hold_index == entry[INDEX_WIDTH-1:0])) begin
                    state_q[entry] <= STATE_ISSUED;
                end else if (issue_main && (replay_index == entry[INDEX_WIDTH-1:0])) begin
                    state_q[entry] <= STATE_ISSUED;
                end else if (retry_issue && (retry_index == entry[INDEX_WIDTH-1:0])) begin
                    state_q[entry] <= STATE_ISSUED;
                end else if (wake_valid && (state_q[entry] == STATE_WAIT_FREE)) begin
                    state_q[entry] <= STATE_READY;
                end else if (wake_valid && (state_q[entry] == STATE_WAIT_MISS) && (miss_q[entry] == wake_miss)) begin
                    state_q[entry] <= STATE_READY;
                end
            end
        end
    end

    // Every deferred entry inside at an epoch change is dropped, so a second
    // change cannot make an old request current again.
    always_ff @(posedge clk_mem) begin
        if (!rst_mem_n) begin
            valid_q <= '0;
            drop_q  <= '0;
        end else begin
            for (int entry = 0; entry < DEPTH; entry++) begin
                if (push_valid && (tail_index == entry[INDEX_WIDTH-1:0])) begin
                    valid_q[entry] <= 1'b1;
                    drop_q[entry]  <= push_drop || (drop_deferred && push_request[PASS_BIT]);
                end else begin
                    if (retire && (head_index == entry[INDEX_WIDTH-1:0])) begin
                        valid_q[entry] <= 1'b0;
                    end
                    if (drop_deferred && request_q[entry][PASS_BIT]) begin
                        drop_q[entry] <= 1'b1;
                    end
                end
            end
        end
    end

    always_comb begin
        for (int entry = 0; entry < DEPTH; entry++) begin
            stale[entry] = valid_q[entry] && request_q[entry][PASS_BIT]
                        && (drop_q[entry] || (request_q[entry][EPOCH_BIT] != current_epoch));
        end
    end

    assign stale_deferred = |stale;

    // ------------------------------------------------------------------------
    // Replay candidate
    // ------------------------------------------------------------------------

    assign replay_ready   = (replay_q != tail_q) && (state_q[replay_index] == STATE_READY);
    assign replay_request = request_q[replay_index];
    assign replay_drop    = drop_q[replay_index];

    // ------------------------------------------------------------------------
    // Retry candidate
    // ------------------------------------------------------------------------

    // A request that arrived while replays held the RAM slot, or that waited
    // for a free miss register and has been woken, is looked up out of order
    // so that its miss starts early. The oldest is chosen a cycle ahead, with
    // its line, so the RAM slot logic starts from registers. It is checked
    // again when it issues, since the replay pointer may have taken it.
    logic [DEPTH-1:0]       retry_candidate;
    logic [DEPTH-1:0]       retry_rotated;
    logic [INDEX_WIDTH-1:0] retry_offset;
    logic                   retry_found;
    logic [INDEX_WIDTH-1:0] retry_pick;
    logic                   retry_valid_q;
    logic [INDEX_WIDTH-1:0] retry_index_q;
    logic [35:0]            retry_line_q;
    logic                   retry_pass_q;

    always_comb begin
        for (int entry = 0; entry < DEPTH; entry++) begin
            retry_candidate[entry] = valid_q[entry] && retry_q[entry] && (state_q[entry] == STATE_READY)
                                  && (entry[INDEX_WIDTH-1:0] != replay_index)
                                  && !(retry_issue && (entry[INDEX_WIDTH-1:0] == retry_index));
        end
    end

    // Age order counts from the head
    always_comb begin
        for (int offset = 0; offset < DEPTH; offset++) begin
            retry_rotated[offset] = retry_candidate[INDEX_WIDTH'(head_index + INDEX_WIDTH'(offset))];
        end
    end

    always_comb begin
        retry_found  = 1'b0;
        retry_offset = '0;
        for (int offset = DEPTH - 1; offset >= 0; offset--) begin
            if (retry_rotated[offset]) begin
                retry_found  = 1'b1;
                retry_offset = INDEX_WIDTH'(offset);
            end
        end
    end

    assign retry_pick = head_index + retry_offset;

    always_ff @(posedge clk_mem) begin
        if (!rst_mem_n) begin
            retry_valid_q <= 1'b0;
        end else begin
            retry_valid_q <= retry_found;
        end
    end

    always_ff @(posedge clk_mem) begin
        if (retry_found) begin
            retry_index_q <= retry_pick;
            retry_line_q  <= request_q[retry_pick][LINE_BIT +: 36];
            retry_pass_q  <= request_q[retry_pick][PASS_BIT];
        end
    end

    assign retry_index = retry_index_q;
    assign retry_line  = retry_line_q;
    assign retry_pass  = retry_pass_q;
    assign retry_ready = retry_valid_q && retry_q[retry_index_q] && (state_q[retry_index_q] == STATE_READY)
                      && (retry_index_q != replay_index);

endmodule
