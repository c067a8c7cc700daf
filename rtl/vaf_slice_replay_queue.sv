// ============================================================================
// vaf_slice_replay_queue.sv    In-order request queue with replay pointer
// ============================================================================

module vaf_slice_replay_queue #(
    parameter int REQUEST_WIDTH = 48,
    parameter int PASS_BIT      = 47,
    parameter int EPOCH_BIT     = 46,
    parameter int DEPTH         = 16,
    parameter int INDEX_WIDTH   = 4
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
    input  logic [1:0]               update_miss,

    input  logic                     wake_valid,
    input  logic [1:0]               wake_miss,

    input  logic                     drop_deferred,
    input  logic                     current_epoch,

    output logic [INDEX_WIDTH-1:0]   head_index,
    output logic [INDEX_WIDTH-1:0]   tail_index,
    output logic                     replay_ready,
    output logic [INDEX_WIDTH-1:0]   replay_index,
    output logic [REQUEST_WIDTH-1:0] replay_request,
    output logic                     replay_drop,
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
    logic [1:0]               miss_q    [DEPTH];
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
                miss_q[entry]  <= 2'd0;
            end
        end else begin
            for (int entry = 0; entry < DEPTH; entry++) begin
                if (push_valid && (tail_index == entry[INDEX_WIDTH-1:0])) begin
                    state_q[entry] <= push_issued ? STATE_ISSUED : STATE_READY;
                end else if (update_valid && (update_index == entry[INDEX_WIDTH-1:0])) begin
                    state_q[entry] <= update_state;
                    miss_q[entry]  <= update_miss;
                end else if (hold_valid && (hold_index == entry[INDEX_WIDTH-1:0])) begin
                    state_q[entry] <= STATE_ISSUED;
                end else if (issue_main && (replay_index == entry[INDEX_WIDTH-1:0])) begin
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

endmodule
