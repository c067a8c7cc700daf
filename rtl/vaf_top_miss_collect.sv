// ============================================================================
// vaf_top_miss_collect.sv    Per-slice miss queues and round-robin pick
// ============================================================================

module vaf_top_miss_collect (
    input  logic              clk_mem,
    input  logic              rst_n,
    input  logic              rst_port_n,
    input  logic              scan_en,

    input  logic [7:0]        miss_valid,
    input  logic [7:0][34:0]  miss_block,
    input  logic [7:0][2:0]   miss_id,

    input  logic              pick_allowed,
    output logic              pick_valid,
    output logic [34:0]       pick_block,
    output logic [5:0]        pick_waiter,
    output logic              empty
);

    localparam int SLICES = 8;
    localparam int DEPTH  = 6;

    logic [34:0]              entry_block [SLICES][DEPTH];
    logic [2:0]               entry_id    [SLICES][DEPTH];

    // Lap bit over an index that counts 0 to 5
    logic [3:0]               write_pointer [SLICES];
    logic [3:0]               read_pointer  [SLICES];
    logic [3:0]               write_step    [SLICES];
    logic [3:0]               read_step     [SLICES];
    logic [3:0]               write_next    [SLICES];
    logic [3:0]               read_next     [SLICES];

    logic [SLICES-1:0]        pending;
    logic [SLICES-1:0]        full;
    logic [2:0]               head_index [SLICES];
    logic [34:0]              head_block [SLICES];
    logic [2:0]               head_id    [SLICES];
    logic [5:0]               head_waiter [SLICES];

    logic [SLICES-1:0]        priority_mask;
    logic [SLICES-1:0]        masked_pending;
    logic [SLICES-1:0]        grant_masked;
    logic [SLICES-1:0]        grant_plain;
    logic [SLICES-1:0]        grant;
    logic [SLICES-1:0]        grant_higher;

    // ------------------------------------------------------------------------
    // Queue storage and pointers
    // ------------------------------------------------------------------------

    for (genvar s = 0; s < SLICES; s++) begin : g_queue

        for (genvar k = 0; k < DEPTH; k++) begin : g_entry
            logic        entry_clk;
            logic [34:0] stored_block;
            logic [2:0]  stored_id;

            vaf_clock_gate u_gate (
                .clk       (clk_mem),
                .enable    (miss_valid[s] && write_pointer[s][2:0] == k),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always_ff @(posedge entry_clk) begin
                stored_block <= miss_block[s];
                stored_id    <= miss_id[s];
            end

            assign entry_block[s][k] = stored_block;
            assign entry_id[s][k]    = stored_id;
        end

        assign write_step[s] = (write_pointer[s][2:0] == 3'(DEPTH - 1)) ? {~write_pointer[s][3], 3'd0} : write_pointer[s] + 4'd1;
        assign read_step[s]  = (read_pointer[s][2:0] == 3'(DEPTH - 1)) ? {~read_pointer[s][3], 3'd0} : read_pointer[s] + 4'd1;
        assign write_next[s] = miss_valid[s] ? write_step[s] : write_pointer[s];
        assign read_next[s]  = (grant[s] && pick_allowed) ? read_step[s] : read_pointer[s];

        // The non-empty flag is a register of its own, since it starts the
        // round-robin pick.
        always_ff @(posedge clk_mem) begin
            if (!rst_n) begin
                write_pointer[s] <= '0;
                read_pointer[s]  <= '0;
                pending[s]       <= 1'b0;
            end else begin
                write_pointer[s] <= write_next[s];
                read_pointer[s]  <= read_next[s];
                pending[s]       <= write_next[s] != read_next[s];
            end
        end

        assign full[s]        = write_pointer[s] == {~read_pointer[s][3], read_pointer[s][2:0]};
        // The unused pointer values 6 and 7 read entries 4 and 5, so that the
        // read never indexes past the array.
        assign head_index[s]  = {read_pointer[s][2], read_pointer[s][1] && !read_pointer[s][2], read_pointer[s][0]};
        assign head_block[s]  = entry_block[s][head_index[s]];
        assign head_id[s]     = entry_id[s][head_index[s]];
        assign head_waiter[s] = 6'(DEPTH * s) + 6'(head_id[s]);

        // Six misses at most
        assert property (@(posedge clk_mem) disable iff (!rst_n || !rst_port_n) full[s] |-> !miss_valid[s])
            else $error("miss queue %0d overflow", s);
    end

    // ------------------------------------------------------------------------
    // Round-robin pick
    // ------------------------------------------------------------------------

    assign masked_pending = pending & priority_mask;

    always_comb begin
        grant_masked = '0;
        grant_plain  = '0;
        for (int s = 0; s < SLICES; s++) begin
            grant_masked[s] = masked_pending[s] && (masked_pending & ((SLICES'(1) << s) - SLICES'(1))) == '0;
            grant_plain[s]  = pending[s] && (pending & ((SLICES'(1) << s) - SLICES'(1))) == '0;
        end
    end

    assign grant = (masked_pending != '0) ? grant_masked : grant_plain;

    always_comb begin
        grant_higher = '0;
        for (int s = 1; s < SLICES; s++) begin
            grant_higher[s] = grant_higher[s-1] | grant[s-1];
        end
    end

    always_ff @(posedge clk_mem) begin
        if (!rst_n) begin
            priority_mask <= '1;
        end else if (pick_valid) begin
            priority_mask <= grant_higher;
        end
    end

    // ------------------------------------------------------------------------
    // Picked miss
    // ------------------------------------------------------------------------

    // Block and waiter follow the grant whether or not the fetch queue takes
    // a pick, which keeps the allow flag off the data path.
    always_comb begin
        pick_block  = '0;
        pick_waiter = '0;
        for (int s = 0; s < SLICES; s++) begin
            if (grant[s]) begin
                pick_block  = pick_block | head_block[s];
                pick_waiter = pick_waiter | head_waiter[s];
            end
        end
    end

    assign pick_valid = pending != '0 && pick_allowed;
    assign empty      = pending == '0;

endmodule
