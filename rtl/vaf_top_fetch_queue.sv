// ============================================================================
// vaf_top_fetch_queue.sv    Deferred fetch queue with merge and AR issue
// ============================================================================

module vaf_top_fetch_queue (
    input  logic              clk_mem,
    input  logic              rst_n,
    input  logic              rst_port_n,
    input  logic              scan_en,

    output logic              pick_allowed,
    input  logic              pick_valid,
    input  logic [34:0]       pick_block,
    input  logic [5:0]        pick_waiter,

    input  logic [31:0]       return_entry,
    output logic [47:0]       return_mask,

    output logic              axi_arvalid,
    input  logic              axi_arready,
    output logic [39:0]       axi_araddr,
    output logic [4:0]        axi_arid,

    output logic              empty
);

    localparam int ENTRIES = 32;
    localparam int COPIES  = 4;
    localparam int GROUP   = ENTRIES / COPIES;
    localparam int WAITERS = 48;

    // Available entries
    logic [5:0]               available;
    logic [5:0]               available_less;
    logic [5:0]               available_more;
    logic [5:0]               available_more_two;
    logic [5:0]               available_next;
    logic                     give_join;
    logic                     give_free;
    logic                     step_down;
    logic                     step_hold;

    // Entry state
    logic [ENTRIES-1:0]       entry_valid;
    logic [34:0]              entry_block [ENTRIES];
    logic [WAITERS-1:0]       entry_mask  [ENTRIES];

    // Compare stage
    logic                     compare_valid;
    logic [34:0]              compare_block [COPIES];
    logic [5:0]               compare_waiter;
    logic [ENTRIES-1:0]       closing;
    logic [ENTRIES-1:0]       match;
    logic                     same_block;

    // Merge stage
    logic                     merge_valid;
    logic [34:0]              merge_block;
    logic [5:0]               merge_waiter;
    logic [ENTRIES-1:0]       merge_match;
    logic                     merge_same;
    logic [ENTRIES-1:0]       last_target;
    logic [ENTRIES-1:0]       target;
    logic [ENTRIES-1:0]       join_entry;
    logic                     join_hit;
    logic [ENTRIES-1:0]       free_entry;
    logic [ENTRIES-1:0]       free_below;
    logic [ENTRIES-1:0]       first_free;
    logic [ENTRIES-1:0]       allocate;
    logic [4:0]               allocate_id;
    logic [WAITERS-1:0]       waiter_bit;

    // Read address queue
    logic [4:0]               issue_id [ENTRIES];
    logic [5:0]               issue_write;
    logic [5:0]               issue_read;
    logic [5:0]               issue_read_after;
    logic                     issue_pending;
    logic                     issue_following;
    logic                     issue_push;
    logic                     issue_load;
    logic [4:0]               issue_head;
    logic [ENTRIES-1:0]       issue_select;
    logic [34:0]              issue_block;

    // ------------------------------------------------------------------------
    // Available entries
    // ------------------------------------------------------------------------

    // The count holds the entries that are neither valid nor promised to a
    // pick in the compare or merge stage. A miss that joins an entry gives
    // its promise back at the merge stage, and a freed entry gives one back
    // at the edge that clears it.
    assign give_join = merge_valid && join_hit;
    assign give_free = return_entry != '0;

    assign available_less     = available - 6'd1;
    assign available_more     = available + 6'd1;
    assign available_more_two = available + 6'd2;

    always_comb begin
        case ({pick_valid, give_join, give_free})
            3'b100:  available_next = available_less;
            3'b001,
            3'b010,
            3'b111:  available_next = available_more;
            3'b011:  available_next = available_more_two;
            default: available_next = available;
        endcase
    end

    // The allow flag is decoded from the present count and the step, which
    // keeps the adders and the zero compare off its path.
    assign step_down = pick_valid && !give_join && !give_free;
    assign step_hold = pick_valid ? give_join != give_free : !give_join && !give_free;

    always_ff @(posedge clk_mem) begin
        if (!rst_n) begin
            available    <= 6'(ENTRIES);
            pick_allowed <= 1'b1;
        end else begin
            available    <= available_next;
            pick_allowed <= !(available == 6'd1 && step_down) && !(available == 6'd0 && step_hold);
        end
    end

    // ------------------------------------------------------------------------
    // Compare stage
    // ------------------------------------------------------------------------

    always_ff @(posedge clk_mem) begin
        if (!rst_n) begin
            compare_valid <= 1'b0;
        end else begin
            compare_valid <= pick_valid;
        end
    end

    // The block register is copied once for each group of eight entries, so
    // no copy drives more than eight comparators.
    always_ff @(posedge clk_mem) begin
        for (int c = 0; c < COPIES; c++) begin
            compare_block[c] <= pick_block;
        end
        compare_waiter <= pick_waiter;
    end

    // The entry freed at the end of this cycle is dropped from the match, and
    // the entry that the merge stage writes now is caught by the same-block
    // compare against the merge register.
    assign closing = return_entry;

    always_comb begin
        for (int e = 0; e < ENTRIES; e++) begin
            match[e] = entry_valid[e] && !closing[e] && entry_block[e] == compare_block[e / GROUP];
        end
    end

    assign same_block = merge_valid && compare_block[0] == merge_block;

    // ------------------------------------------------------------------------
    // Merge stage
    // ------------------------------------------------------------------------

    always_ff @(posedge clk_mem) begin
        if (!rst_n) begin
            merge_valid <= 1'b0;
        end else begin
            merge_valid <= compare_valid;
        end
    end

    always_ff @(posedge clk_mem) begin
        merge_block  <= compare_block[0];
        merge_waiter <= compare_waiter;
        merge_match  <= match;
        merge_same   <= same_block;
    end

    // An entry whose R beat is in the return register has its mask read in
    // this cycle, so a merge into it is refused and the miss allocates.
    assign target     = merge_same ? last_target : merge_match;
    assign join_entry = target & ~closing;
    assign join_hit   = join_entry != '0;

    // Lowest free entry
    assign free_entry = ~entry_valid;

    always_comb begin
        free_below = free_entry << 1;
        for (int step = 1; step < ENTRIES; step = step * 2) begin
            free_below = free_below | (free_below << step);
        end
    end

    assign first_free = free_entry & ~free_below;
    assign allocate   = (merge_valid && !join_hit) ? first_free : '0;

    always_comb begin
        allocate_id = '0;
        for (int e = 0; e < ENTRIES; e++) begin
            if (first_free[e]) begin
                allocate_id = allocate_id | 5'(e);
            end
        end
    end

    assign waiter_bit = WAITERS'(1) << merge_waiter;

    always_ff @(posedge clk_mem) begin
        if (merge_valid) begin
            last_target <= join_hit ? join_entry : first_free;
        end
    end

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    always_ff @(posedge clk_mem) begin
        if (!rst_n) begin
            entry_valid <= '0;
        end else begin
            entry_valid <= allocate | (entry_valid & ~closing);
        end
    end

    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
        logic               entry_clk;
        logic [34:0]        stored_block;
        logic [WAITERS-1:0] stored_mask;

        // The gate opens for the lowest free entry whether or not the miss
        // joins another entry, which keeps the join decision off the enable
        // path. Nothing reads a free entry.
        vaf_clock_gate u_gate (
            .clk       (clk_mem),
            .enable    (merge_valid && first_free[e]),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            stored_block <= merge_block;
        end

        // Mask written the same way
        always_ff @(posedge clk_mem) begin
            if (merge_valid && first_free[e]) begin
                stored_mask <= waiter_bit;
            end else if (merge_valid && join_entry[e]) begin
                stored_mask <= stored_mask | waiter_bit;
            end
        end

        assign entry_block[e] = stored_block;
        assign entry_mask[e]  = stored_mask;
    end

    always_comb begin
        return_mask = '0;
        for (int e = 0; e < ENTRIES; e++) begin
            if (return_entry[e]) begin
                return_mask = return_mask | entry_mask[e];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read address issue in allocation order
    // ------------------------------------------------------------------------

    assign issue_push = merge_valid && !join_hit;

    always_ff @(posedge clk_mem) begin
        if (issue_push) begin
            issue_id[issue_write[4:0]] <= allocate_id;
        end
    end

    always_ff @(posedge clk_mem) begin
        if (!rst_n) begin
            issue_write <= '0;
        end else if (issue_push) begin
            issue_write <= issue_write + 6'd1;
        end
    end

    always_ff @(posedge clk_mem) begin
        if (!rst_n) begin
            issue_read       <= 6'd0;
            issue_read_after <= 6'd1;
        end else if (issue_load) begin
            issue_read       <= issue_read_after;
            issue_read_after <= issue_read_after + 6'd1;
        end
    end

    assign issue_pending    = issue_write != issue_read;
    assign issue_following  = issue_write != issue_read_after;
    assign issue_load       = issue_pending && (!axi_arvalid || axi_arready);

    // The head of the queue is held in its own register, in binary and
    // one-hot form, so the address mux does not wait for the queue read.
    // When the queue is empty or loses its last entry the head takes the
    // lowest free entry, which is the head if this cycle allocates and is
    // unused if not.
    always_ff @(posedge clk_mem) begin
        if (issue_load && issue_following) begin
            issue_head   <= issue_id[issue_read_after[4:0]];
            issue_select <= ENTRIES'(1) << issue_id[issue_read_after[4:0]];
        end else if (!issue_pending || issue_load) begin
            issue_head   <= allocate_id;
            issue_select <= first_free;
        end
    end

    always_comb begin
        issue_block = '0;
        for (int e = 0; e < ENTRIES; e++) begin
            if (issue_select[e]) begin
                issue_block = issue_block | entry_block[e];
            end
        end
    end

    // AR valid takes the port reset directly, so it drops at the first edge
    // of rst_mem_n, ahead of the branch reset of the queue.
    always_ff @(posedge clk_mem) begin
        if (!rst_port_n) begin
            axi_arvalid <= 1'b0;
        end else if (issue_load) begin
            axi_arvalid <= 1'b1;
        end else if (axi_arready) begin
            axi_arvalid <= 1'b0;
        end
    end

    always_ff @(posedge clk_mem) begin
        if (issue_load) begin
            axi_araddr <= {issue_block, 5'd0};
            axi_arid   <= issue_head;
        end
    end

    assign empty = !compare_valid && !merge_valid && entry_valid == '0;

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // The checks are off while either reset is low, since the branch reset
    // powers up unknown and follows the port reset one or more cycles late.

    // Free entry for every allocation
    assert property (@(posedge clk_mem) disable iff (!rst_n || !rst_port_n) (merge_valid && !join_hit) |-> free_entry != '0)
        else $error("fetch queue has no free entry");

    assert property (@(posedge clk_mem) disable iff (!rst_n || !rst_port_n) available <= 6'(ENTRIES))
        else $error("available entry count above %0d", ENTRIES);

    assert property (@(posedge clk_mem) disable iff (!rst_n || !rst_port_n) pick_valid |-> available != '0)
        else $error("pick with no available entry");

    assert property (@(posedge clk_mem) disable iff (!rst_n || !rst_port_n) pick_allowed == (available != '0))
        else $error("pick allow flag differs from the count");

    assert property (@(posedge clk_mem) disable iff (!rst_n || !rst_port_n) $onehot0(join_entry))
        else $error("miss joins more than one entry");

    assert property (@(posedge clk_mem) disable iff (!rst_n || !rst_port_n) (return_entry & ~entry_valid) == '0)
        else $error("R beat for a free entry");

    assert property (@(posedge clk_mem) disable iff (!rst_n || !rst_port_n) return_entry != '0 |-> return_mask != '0)
        else $error("R beat for an entry with no waiter");

    assert property (@(posedge clk_mem) disable iff (!rst_n || !rst_port_n) (issue_write - issue_read) <= 6'd32)
        else $error("read address queue overflow");

    for (genvar e = 0; e < ENTRIES; e++) begin : g_check
        assert property (@(posedge clk_mem) disable iff (!rst_n || !rst_port_n) (merge_valid && join_entry[e]) |-> (entry_mask[e] & waiter_bit) == '0)
            else $error("miss register already waits on entry %0d", e);
    end

endmodule
