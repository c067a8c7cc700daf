// ============================================================================
// vaf_slice_cache.sv    Two-way vertex cache and lookup pipeline
// ============================================================================

module vaf_slice_cache #(
    parameter int UNPACK_LANES = 4
) (
    input  logic         clk_mem,
    input  logic         rst_mem_n,
    input  logic         scan_en,

    input  logic         req_valid,
    input  logic         req_pass,
    input  logic         req_epoch,
    input  logic [35:0]  req_line,
    input  logic [3:0]   req_byte,
    input  logic         req_cross,
    input  logic [2:0]   req_format,
    input  logic [1:0]   req_count,
    input  logic         req_inval,
    output logic [1:0]   req_ready,
    output logic         req_idle,

    output logic         miss_valid,
    output logic [34:0]  miss_block,
    output logic [2:0]   miss_id,

    input  logic         fill_valid,
    input  logic [5:0]   fill_miss,
    input  logic         fill_error,
    input  logic [255:0] fill_data,

    output logic         window_valid,
    output logic         window_pass,
    output logic         window_epoch,
    output logic [255:0] window_data,
    output logic [3:0]   window_byte,
    output logic [2:0]   window_format,
    output logic [1:0]   window_count,
    output logic         window_poison,

    input  logic         deferred_epoch,
    input  logic         deferred_reset,
    input  logic [7:0]   staging_free,
    input  logic         staging_stale,
    input  logic         unpack_busy,

    input  logic [1:0]   place_return
);

    // ------------------------------------------------------------------------
    // Sizes and request layout
    // ------------------------------------------------------------------------

    localparam int QUEUE_DEPTH   = 16;
    localparam int INDEX_WIDTH   = 4;
    localparam int REQUEST_WIDTH = 48;
    localparam int MISS_COUNT    = 6;
    localparam int MISS_WIDTH    = 3;

    // Result places of this slice in the position merger
    localparam int PLACES = 3;

    // Request fields
    localparam int FIELD_PASS   = 47;
    localparam int FIELD_EPOCH  = 46;
    localparam int FIELD_LINE   = 10;
    localparam int FIELD_BYTE   = 6;
    localparam int FIELD_CROSS  = 5;
    localparam int FIELD_FORMAT = 2;
    localparam int FIELD_COUNT  = 0;

    // Four entries stay free while req_ready is high, for the three requests
    // still in flight when it falls and the one granted on its last high cycle.
    localparam int READY_RESERVE = 4;

    localparam logic [1:0] STATE_READY     = 2'd1;
    localparam logic [1:0] STATE_WAIT_MISS = 2'd2;
    localparam logic [1:0] STATE_WAIT_FREE = 2'd3;

    // Written as a carry-lookahead to keep synthesis from building a 36-bit
    // ripple chain on the RAM address path.
    function automatic logic [35:0] next_line(input logic [35:0] line);
        for (int bit_index = 0; bit_index < 36; bit_index++) begin
            next_line[bit_index] = line[bit_index] ^ (&(line | ~((36'd1 << bit_index) - 36'd1)));
        end
    endfunction

    // ------------------------------------------------------------------------
    // Slice input register (edge 4)
    // ------------------------------------------------------------------------

    logic                     in_valid_q;
    logic                     inval_q;
    logic                     in_drop_q;
    logic [REQUEST_WIDTH-1:0] in_request_q;

    // An epoch change drops every deferred request inside the slice,
    // including the one arriving at that edge, which the top sent before it
    // saw the reset.
    logic epoch_seen_q;
    logic epoch_change;

    assign epoch_change = (deferred_epoch != epoch_seen_q);

    always_ff @(posedge clk_mem) begin
        if (!rst_mem_n) begin
            epoch_seen_q <= 1'b0;
        end else begin
            epoch_seen_q <= deferred_epoch;
        end
    end

    always_ff @(posedge clk_mem) begin
        if (!rst_mem_n) begin
            in_valid_q <= 1'b0;
            inval_q    <= 1'b0;
            in_drop_q  <= 1'b0;
        end else begin
            in_valid_q <= req_valid && !req_inval;
            inval_q    <= req_inval;
            in_drop_q  <= epoch_change && req_pass;
        end
    end

    always_ff @(posedge clk_mem) begin
        if (req_valid) begin
            in_request_q <= {req_pass, req_epoch, req_line, req_byte, req_cross, req_format, req_count};
        end
    end

    // ------------------------------------------------------------------------
    // Miss registers and line buffers
    // ------------------------------------------------------------------------

    logic                  alloc_valid;
    logic [MISS_WIDTH-1:0] alloc_index;
    logic [35:0]           alloc_line;
    logic                  alloc_way;
    logic [29:0]           alloc_other;
    logic [MISS_COUNT-1:0] miss_busy;
    logic [35:0]           miss_line [MISS_COUNT];
    logic [MISS_COUNT-1:0] miss_way;
    logic                  fill_pending;
    logic                  write_valid;
    logic [MISS_WIDTH-1:0] write_index;
    logic [6:0]   write_set;
    logic         write_way;
    logic [35:0]  write_line;
    logic [29:0]  write_tag;
    logic [29:0]  write_other;
    logic [127:0] write_data;

    vaf_slice_miss_registers #(
        .COUNT       (MISS_COUNT),
        .INDEX_WIDTH (MISS_WIDTH)
    ) u_miss (
        .clk_mem      (clk_mem),
        .rst_mem_n    (rst_mem_n),
        .scan_en      (scan_en),
        .fill_valid   (fill_valid),
        .fill_miss    (fill_miss),
        .fill_error   (fill_error),
        .fill_data    (fill_data),
        .alloc_valid  (alloc_valid),
        .alloc_index  (alloc_index),
        .alloc_line   (alloc_line),
        .alloc_way    (alloc_way),
        .alloc_other  (alloc_other),
        .busy         (miss_busy),
        .line         (miss_line),
        .way          (miss_way),
        .fill_pending (fill_pending),
        .write_valid  (write_valid),
        .write_index  (write_index),
        .write_set    (write_set),
        .write_way    (write_way),
        .write_line   (write_line),
        .write_tag    (write_tag),
        .write_other  (write_other),
        .write_data   (write_data)
    );

    logic [63:0] write_row;

    assign write_row = write_way ? {2'b00, write_tag, 2'b00, write_other}
                                 : {2'b00, write_other, 2'b00, write_tag};

    // ------------------------------------------------------------------------
    // Replay queue
    // ------------------------------------------------------------------------

    logic                     push_valid;
    logic                     push_issued;
    logic                     replay_drop;
    logic                     queue_stale;
    logic                     issue_main;
    logic                     retire;
    logic                     hold_valid;
    logic [INDEX_WIDTH-1:0]   hold_index;
    logic                     rewind_valid;
    logic                     update_valid;
    logic [INDEX_WIDTH-1:0]   update_index;
    logic [1:0]               update_state;
    logic [MISS_WIDTH-1:0]    update_miss;
    logic                     update_retry;
    logic                     issue_retry;
    logic                     retry_ready;
    logic [INDEX_WIDTH-1:0]   retry_index;
    logic [35:0]              retry_line;
    logic                     retry_pass;
    logic [INDEX_WIDTH-1:0]   head_index;
    logic [INDEX_WIDTH-1:0]   tail_index;
    logic                     replay_ready;
    logic [INDEX_WIDTH-1:0]   replay_index;
    logic [REQUEST_WIDTH-1:0] replay_request;
    logic [INDEX_WIDTH:0]     queue_used;
    logic                     queue_empty;

    vaf_slice_replay_queue #(
        .REQUEST_WIDTH (REQUEST_WIDTH),
        .PASS_BIT      (FIELD_PASS),
        .EPOCH_BIT     (FIELD_EPOCH),
        .DEPTH         (QUEUE_DEPTH),
        .INDEX_WIDTH   (INDEX_WIDTH),
        .LINE_BIT      (FIELD_LINE),
        .MISS_WIDTH    (MISS_WIDTH)
    ) u_queue (
        .clk_mem        (clk_mem),
        .rst_mem_n      (rst_mem_n),
        .push_valid     (push_valid),
        .push_request   (in_request_q),
        .push_issued    (push_issued),
        .push_drop      (in_drop_q),
        .issue_main     (issue_main),
        .retire         (retire),
        .hold_valid     (hold_valid),
        .hold_index     (hold_index),
        .rewind_valid   (rewind_valid),
        .update_valid   (update_valid),
        .update_index   (update_index),
        .update_state   (update_state),
        .update_miss    (update_miss),
        .update_retry   (update_retry),
        .wake_valid     (write_valid),
        .wake_miss      (write_index),
        .retry_issue    (issue_retry),
        .drop_deferred  (epoch_change),
        .current_epoch  (deferred_epoch),
        .head_index     (head_index),
        .tail_index     (tail_index),
        .replay_ready   (replay_ready),
        .replay_index   (replay_index),
        .replay_request (replay_request),
        .replay_drop    (replay_drop),
        .retry_ready    (retry_ready),
        .retry_index    (retry_index),
        .retry_line     (retry_line),
        .retry_pass     (retry_pass),
        .stale_deferred (queue_stale),
        .used           (queue_used),
        .empty          (queue_empty)
    );

    // ------------------------------------------------------------------------
    // Kept lines
    // ------------------------------------------------------------------------

    logic         kept_load_early;
    logic         kept_load_valid;
    logic         kept_load_pass;
    logic [35:0]  kept_load_line;
    logic [127:0] kept_load_data;
    logic         kept_load_poison;
    logic [1:0]   kept_valid;
    logic [35:0]  kept_line [2];
    logic [127:0] kept_data [2];
    logic [1:0]   kept_poison;

    vaf_slice_kept_lines u_kept (
        .clk_mem     (clk_mem),
        .rst_mem_n   (rst_mem_n),
        .scan_en     (scan_en),
        .invalidate  (inval_q),
        .load_early  (kept_load_early),
        .load_valid  (kept_load_valid),
        .load_pass   (kept_load_pass),
        .load_line   (kept_load_line),
        .load_data   (kept_load_data),
        .load_poison (kept_load_poison),
        .kept_valid  (kept_valid),
        .kept_line   (kept_line),
        .kept_data   (kept_data),
        .kept_poison (kept_poison)
    );

    // ------------------------------------------------------------------------
    // Set state
    // ------------------------------------------------------------------------

    logic [1:0]   set_valid_q   [128];
    logic [1:0]   set_pending_q [128];
    logic [127:0] replace_q;

    // ------------------------------------------------------------------------
    // Pipeline registers declared ahead of use
    // ------------------------------------------------------------------------

    logic                   l1_valid_q;
    logic                   l1_squash_q;
    logic                   l1_retry_q;
    logic [INDEX_WIDTH-1:0] l1_entry_q;
    logic                   l1_pass_q;
    logic                   l1_epoch_q;
    logic                   l1_drop_q;
    logic [3:0]             l1_byte_q;
    logic [2:0]             l1_format_q;
    logic [1:0]             l1_count_q;
    logic                   l1_first_q;
    logic                   l1_reads_ram_q;
    logic                   l1_kept_pred_q;
    logic                   l1_pred_from_l1_q;
    logic [35:0]            l1_line_q;
    logic [35:0]            l1_next_line_q;
    logic                   l1_use_next_q;
    logic [35:0]            l1_read_line;
    logic [6:0]             l1_set_q;
    logic                   l1_head_match0_q;
    logic                   l1_head_match1_q;

    logic                   l1_in_order;
    logic                   l1_fail;
    logic                   last_done_q;
    logic                   last_retired_q;
    logic                   space_block_q;

    logic                   lock_valid_q;
    logic [6:0]             lock_set_q;
    logic                   lock_way_q;
    logic [INDEX_WIDTH-1:0] lock_owner_q;

    logic                   fwd_valid_q;
    logic [6:0]             fwd_set_q;
    logic                   fwd_way_q;
    logic [35:0]            fwd_line_q;
    logic [63:0]            fwd_row_q;

    // ------------------------------------------------------------------------
    // L0: RAM slot and kept-line prediction (edge 4 -> 5)
    // ------------------------------------------------------------------------

    logic                     replay_go;
    logic                     issue_replay;
    logic                     issue_new;
    logic                     op_valid;
    logic                     op_drop;
    logic [REQUEST_WIDTH-1:0] op_request;
    logic [INDEX_WIDTH-1:0]   op_entry;
    logic                     op_pass;
    logic [35:0]              op_line;
    logic                     op_cross;
    logic [1:0]               op_count;
    logic                     pred_from_l1;
    logic                     kept_pred;
    logic                     op_first;
    logic                     op_reads_ram;
    logic [6:0]               op_set;
    logic                     op_two_cycles;
    logic [35:0]              candidate_line [2];
    logic [1:0]               candidate_pass;
    logic [1:0]               candidate_cross;
    logic [1:0]               candidate_kept;
    logic [6:0]               candidate_set  [2];
    logic [6:0]               retry_set;
    logic                     place_hold;

    // RAM slot order: fill write, replay, retry, new lookup. A retry reads
    // only its first line and never completes, so it needs no kept-line
    // prediction and leaves the replay pointer where it is.
    assign replay_go    = replay_ready && !place_hold;
    assign issue_replay = !write_valid && !space_block_q && replay_go;
    assign issue_retry  = !write_valid && !space_block_q && !replay_go && retry_ready;
    assign issue_new    = !write_valid && !space_block_q && !replay_go && !retry_ready && in_valid_q;
    assign op_valid     = issue_replay || issue_retry || issue_new;
    assign op_request   = issue_replay ? replay_request : in_request_q;
    assign op_drop      = issue_replay ? replay_drop : in_drop_q;
    assign op_entry     = issue_replay ? replay_index : (issue_retry ? retry_index : tail_index);

    assign op_pass  = issue_retry ? retry_pass : op_request[FIELD_PASS];
    assign op_line  = issue_retry ? retry_line : op_request[FIELD_LINE +: 36];
    assign op_cross = op_request[FIELD_CROSS] && !issue_retry;
    assign op_count = issue_retry ? 2'd0 : op_request[FIELD_COUNT +: 2];

    // An in-order op in L1 sets its pass's kept line at the coming edge, so
    // its line stands in for the kept line.
    assign pred_from_l1 = l1_valid_q && !l1_squash_q && l1_in_order && (l1_pass_q == op_pass);

    // Both candidates are prepared side by side, so the slot choice only
    // selects finished results on the address path.
    assign candidate_line[0]  = in_request_q[FIELD_LINE +: 36];
    assign candidate_line[1]  = replay_request[FIELD_LINE +: 36];
    assign candidate_pass[0]  = in_request_q[FIELD_PASS];
    assign candidate_pass[1]  = replay_request[FIELD_PASS];
    assign candidate_cross[0] = in_request_q[FIELD_CROSS];
    assign candidate_cross[1] = replay_request[FIELD_CROSS];

    always_comb begin
        for (int source = 0; source < 2; source++) begin
            logic [13:0] next_low;
            logic        from_l1;
            from_l1 = l1_valid_q && !l1_squash_q && l1_in_order && (l1_pass_q == candidate_pass[source]);
            if (from_l1) begin
                candidate_kept[source] = l1_use_next_q ? (l1_next_line_q == candidate_line[source])
                                                       : (l1_line_q == candidate_line[source]);
            end else begin
                candidate_kept[source] = kept_valid[candidate_pass[source]]
                                      && (kept_line[candidate_pass[source]] == candidate_line[source]);
            end
            next_low = 14'(next_line(candidate_line[source]));
            if (candidate_cross[source] && candidate_kept[source]) begin
                candidate_set[source] = next_low[6:0] ^ next_low[13:7];
            end else begin
                candidate_set[source] = candidate_line[source][6:0] ^ candidate_line[source][13:7];
            end
        end
    end

    assign retry_set = retry_line[6:0] ^ retry_line[13:7];

    assign kept_pred     = issue_replay ? candidate_kept[1] : (candidate_kept[0] && !issue_retry);
    assign op_set        = issue_replay ? candidate_set[1] : (issue_retry ? retry_set : candidate_set[0]);
    assign op_first      = op_cross && !kept_pred;
    assign op_reads_ram  = op_cross || !kept_pred;
    assign op_two_cycles = ({1'b0, op_count} + 3'd1) > 3'(UNPACK_LANES);

    assign push_valid  = in_valid_q;
    assign push_issued = issue_new && !op_first;
    assign issue_main  = issue_replay && !op_first;

    always_ff @(posedge clk_mem) begin
        if (!rst_mem_n) begin
            space_block_q <= 1'b0;
        end else begin
            space_block_q <= op_valid && !op_first && op_two_cycles;
        end
    end

    // ------------------------------------------------------------------------
    // Tag and data RAMs
    // ------------------------------------------------------------------------

    logic [6:0]  ram_address;
    logic        ram_read;
    logic [63:0] tag_row;
    logic [63:0] data_read [4];

    assign ram_address = write_valid ? write_set : op_set;
    assign ram_read    = op_valid && op_reads_ram;

    vaf_ram_128x64 u_tag_ram (
        .clk        (clk_mem),
        .enable     (write_valid || ram_read),
        .write      (write_valid),
        .address    (ram_address),
        .write_data (write_row),
        .read_data  (tag_row)
    );

    // RAM 2w+b, way w, bytes 8b to 8b+7
    for (genvar ram = 0; ram < 4; ram++) begin : g_data_ram
        localparam logic RAM_WAY  = ram[1];
        localparam int   RAM_BANK = ram % 2;

        vaf_ram_128x64 u_data_ram (
            .clk        (clk_mem),
            .enable     ((write_valid && (write_way == RAM_WAY)) || ram_read),
            .write      (write_valid),
            .address    (ram_address),
            .write_data (write_data[64*RAM_BANK +: 64]),
            .read_data  (data_read[ram])
        );
    end

    // ------------------------------------------------------------------------
    // Lookup register (edge 5)
    // ------------------------------------------------------------------------

    always_ff @(posedge clk_mem) begin
        if (!rst_mem_n) begin
            l1_valid_q  <= 1'b0;
            l1_squash_q <= 1'b0;
        end else begin
            l1_valid_q  <= op_valid;
            l1_squash_q <= l1_fail && issue_replay && (l1_entry_q == op_entry);
        end
    end

    always_ff @(posedge clk_mem) begin
        if (op_valid) begin
            l1_entry_q        <= op_entry;
            l1_retry_q        <= issue_retry;
            l1_pass_q         <= op_pass;
            l1_epoch_q        <= op_request[FIELD_EPOCH];
            l1_drop_q         <= op_drop || (epoch_change && op_pass);
            l1_byte_q         <= op_request[FIELD_BYTE +: 4];
            l1_format_q       <= op_request[FIELD_FORMAT +: 3];
            l1_count_q        <= op_count;
            l1_first_q        <= op_first;
            l1_reads_ram_q    <= op_reads_ram;
            l1_kept_pred_q    <= kept_pred;
            l1_pred_from_l1_q <= pred_from_l1;
            l1_line_q         <= op_line;
            l1_next_line_q    <= next_line(op_line);
            l1_use_next_q     <= op_cross && kept_pred;
            l1_set_q          <= op_set;
            l1_head_match0_q  <= (op_entry == head_index);
            l1_head_match1_q  <= (op_entry == head_index + 1'b1);
        end
    end

    // ------------------------------------------------------------------------
    // L1: tag compare, way select, completion (edge 5 -> 6)
    // ------------------------------------------------------------------------

    logic [1:0]   hit_way;
    logic         l1_hit;
    logic [127:0] ram_line;
    logic         ram_poison;
    logic         uses_kept;
    logic         kept_ok;
    logic         main_complete;
    logic         first_done;
    logic         place_free;

    assign l1_in_order = last_retired_q ? l1_head_match1_q : l1_head_match0_q;

    // The line after the kept one is chosen here rather than in L0, beside
    // the RAM access, to keep the increment off the replay select path.
    assign l1_read_line = l1_use_next_q ? l1_next_line_q : l1_line_q;

    // Valid bits are read beside the RAM access. A way evicted at edge 5
    // then misses, which only costs a replay.
    logic [1:0] l1_ways_valid;
    logic [1:0] l1_ways_pending;
    logic       l1_replace;

    assign l1_ways_valid   = set_valid_q[l1_set_q];
    assign l1_ways_pending = set_pending_q[l1_set_q];
    assign l1_replace      = replace_q[l1_set_q];

    assign hit_way[0] = l1_reads_ram_q && l1_ways_valid[0] && (tag_row[28:0] == l1_read_line[35:7]);
    assign hit_way[1] = l1_reads_ram_q && l1_ways_valid[1] && (tag_row[60:32] == l1_read_line[35:7]);
    assign l1_hit     = |hit_way;

    assign ram_line   = hit_way[1] ? {data_read[3], data_read[2]} : {data_read[1], data_read[0]};
    assign ram_poison = hit_way[1] ? tag_row[61] : tag_row[29];

    assign uses_kept = !l1_first_q && l1_kept_pred_q;
    assign kept_ok   = !l1_pred_from_l1_q || last_done_q;

    assign main_complete = l1_valid_q && !l1_squash_q && !l1_retry_q && !l1_first_q && l1_in_order
                        && (!l1_reads_ram_q || l1_hit) && (!uses_kept || kept_ok)
                        && (l1_pass_q || place_free);
    assign first_done    = l1_valid_q && !l1_squash_q && !l1_retry_q && l1_first_q && l1_in_order && l1_hit;
    assign l1_fail       = l1_valid_q && !l1_squash_q && !main_complete && !first_done;

    assign retire       = main_complete;
    assign hold_valid   = l1_fail;
    assign hold_index   = l1_entry_q;
    assign rewind_valid = l1_fail && l1_in_order;

    assign kept_load_early  = l1_valid_q && l1_reads_ram_q;
    assign kept_load_valid  = (main_complete && l1_reads_ram_q) || first_done;
    assign kept_load_pass   = l1_pass_q;
    assign kept_load_line   = l1_read_line;
    assign kept_load_data   = ram_line;
    assign kept_load_poison = ram_poison;

    always_ff @(posedge clk_mem) begin
        if (!rst_mem_n) begin
            last_done_q    <= 1'b0;
            last_retired_q <= 1'b0;
        end else begin
            last_done_q    <= main_complete || first_done;
            last_retired_q <= main_complete;
        end
    end

    // ------------------------------------------------------------------------
    // Result places
    // ------------------------------------------------------------------------

    // A binning result takes its merger place when it completes here, and the
    // merger returns the places of the results that it takes. A head that
    // finds none is not replayed until one is back.
    logic [1:0] place_return_q;
    logic [1:0] place_count_q;
    logic       place_take;
    logic       place_wait_q;
    logic       head_no_place;

    assign place_free    = (place_count_q != 2'd0);
    assign place_take    = main_complete && !l1_pass_q;
    assign head_no_place = l1_valid_q && !l1_squash_q && !l1_retry_q && l1_in_order && !l1_pass_q && !place_free;
    assign place_hold    = place_wait_q && !place_free;

    always_ff @(posedge clk_mem) begin
        if (!rst_mem_n) begin
            place_return_q <= 2'd0;
            place_count_q  <= 2'(PLACES);
            place_wait_q   <= 1'b0;
        end else begin
            place_return_q <= place_return;
            place_count_q  <= place_count_q - 2'(place_take) + place_return_q;
            place_wait_q   <= head_no_place || place_hold;
        end
    end

    // ------------------------------------------------------------------------
    // Window register (edge 6)
    // ------------------------------------------------------------------------

    logic window_valid_q;
    logic window_drop;

    // Dropped results stop here
    assign window_drop = l1_pass_q && (l1_drop_q || epoch_change);

    always_ff @(posedge clk_mem) begin
        if (!rst_mem_n) begin
            window_valid_q <= 1'b0;
        end else begin
            window_valid_q <= main_complete && !window_drop;
        end
    end

    assign window_valid = window_valid_q && !(window_pass && epoch_change);

    always_ff @(posedge clk_mem) begin
        if (main_complete) begin
            window_pass          <= l1_pass_q;
            window_epoch         <= l1_epoch_q;
            window_byte          <= l1_byte_q;
            window_format        <= l1_format_q;
            window_count         <= l1_count_q;
            window_data[127:0]   <= uses_kept ? kept_data[l1_pass_q] : ram_line;
            window_data[255:128] <= ram_line;
            window_poison        <= (uses_kept && kept_poison[l1_pass_q]) || (l1_reads_ram_q && ram_poison);
        end
    end

    // ------------------------------------------------------------------------
    // Resolve register (edge 6)
    // ------------------------------------------------------------------------

    logic                   l2_valid_q;
    logic                   l2_touch_q;
    logic                   l2_touch_way_q;
    logic [INDEX_WIDTH-1:0] l2_entry_q;
    logic                   l2_in_order_q;
    logic [35:0]            l2_line_q;
    logic [6:0]             l2_set_q;
    logic                   l2_reads_ram_q;
    logic                   l2_hit_q;
    logic [63:0]            l2_row_q;
    logic [1:0]             l2_ways_valid_q;
    logic [1:0]             l2_ways_pending_q;
    logic                   l2_replace_q;
    logic                   last_alloc_q;
    logic [6:0]             last_alloc_set_q;
    logic                   last_alloc_way_q;
    logic                   last_touch_q;
    logic [6:0]             last_touch_set_q;
    logic                   last_touch_way_q;

    always_ff @(posedge clk_mem) begin
        if (!rst_mem_n) begin
            l2_valid_q <= 1'b0;
            l2_touch_q <= 1'b0;
        end else begin
            l2_valid_q <= l1_fail;
            l2_touch_q <= l1_valid_q && !l1_squash_q && l1_hit;
        end
    end

    always_ff @(posedge clk_mem) begin
        if (l1_valid_q) begin
            l2_touch_way_q <= hit_way[1];
            l2_entry_q     <= l1_entry_q;
            l2_in_order_q  <= l1_in_order;
            l2_line_q      <= l1_read_line;
            l2_set_q       <= l1_set_q;
            l2_reads_ram_q <= l1_reads_ram_q;
            l2_hit_q       <= l1_hit;
            l2_row_q       <= tag_row;
            l2_ways_valid_q   <= l1_ways_valid;
            l2_ways_pending_q <= l1_ways_pending;
            l2_replace_q      <= l1_replace;
        end
    end

    // ------------------------------------------------------------------------
    // L2: miss resolve, allocation and lock (edge 6 -> 7)
    // ------------------------------------------------------------------------

    logic [MISS_COUNT-1:0] miss_match;
    logic [MISS_WIDTH-1:0] match_index;
    logic        fwd_match;
    logic [1:0]  ways_pending;
    logic [1:0]  ways_valid;
    logic [1:0]  ways_locked;
    logic [1:0]  ways_free;
    logic        victim;
    logic        miss_free;
    logic        miss_room;
    logic        head_wait_q;
    logic [MISS_WIDTH-1:0] free_index;
    logic        resolve_present;
    logic        resolve_merge;
    logic        resolve_alloc;
    logic        resolve_no_register;
    logic [29:0] newest_half [2];
    logic [29:0] newest_other;

    always_comb begin
        for (int index = 0; index < MISS_COUNT; index++) begin
            miss_match[index] = miss_busy[index] && (miss_line[index] == l2_line_q);
        end
    end

    always_comb begin
        match_index = '0;
        free_index  = '0;
        for (int index = MISS_COUNT - 1; index >= 0; index--) begin
            if (miss_match[index]) begin
                match_index = MISS_WIDTH'(index);
            end
            if (!miss_busy[index]) begin
                free_index = MISS_WIDTH'(index);
            end
        end
    end

    assign miss_free = !(&miss_busy);

    // While the head waits for a free miss register, only the head takes one.
    assign miss_room = miss_free && (l2_in_order_q || !head_wait_q);
    assign fwd_match = fwd_valid_q && (fwd_line_q == l2_line_q);

    // Set state, corrected for edge 6
    logic [1:0] written_way;
    logic [1:0] allocated_way;
    logic       replace_bit;

    always_comb begin
        for (int way = 0; way < 2; way++) begin
            written_way[way]   = fwd_valid_q && (fwd_set_q == l2_set_q) && (fwd_way_q == way[0]);
            allocated_way[way] = last_alloc_q && (last_alloc_set_q == l2_set_q) && (last_alloc_way_q == way[0]);
        end
    end

    assign ways_valid   = (l2_ways_valid_q | written_way) & ~allocated_way;
    assign ways_pending = (l2_ways_pending_q & ~written_way) | allocated_way;

    always_comb begin
        if (last_alloc_q && (last_alloc_set_q == l2_set_q)) begin
            replace_bit = !last_alloc_way_q;
        end else if (last_touch_q && (last_touch_set_q == l2_set_q)) begin
            replace_bit = !last_touch_way_q;
        end else begin
            replace_bit = l2_replace_q;
        end
    end

    always_ff @(posedge clk_mem) begin
        if (!rst_mem_n) begin
            last_alloc_q <= 1'b0;
            last_touch_q <= 1'b0;
        end else begin
            last_alloc_q <= alloc_valid;
            last_touch_q <= l2_touch_q;
        end
    end

    always_ff @(posedge clk_mem) begin
        last_alloc_set_q <= l2_set_q;
        last_alloc_way_q <= victim;
        last_touch_set_q <= l2_set_q;
        last_touch_way_q <= l2_touch_way_q;
    end

    // The lock does not stop its own owner, which by then needs another line.
    always_comb begin
        for (int way = 0; way < 2; way++) begin
            ways_locked[way] = lock_valid_q && (lock_set_q == l2_set_q) && (lock_way_q == way[0])
                            && (lock_owner_q != l2_entry_q);
        end
    end

    assign ways_free = ~ways_pending & ~ways_locked;

    always_comb begin
        if (ways_free == 2'b11) begin
            if (!ways_valid[0]) begin
                victim = 1'b0;
            end else if (!ways_valid[1]) begin
                victim = 1'b1;
            end else begin
                victim = replace_bit;
            end
        end else begin
            victim = ways_free[1];
        end
    end

    assign resolve_present = !l2_reads_ram_q || l2_hit_q || fwd_match;
    assign resolve_merge   = !resolve_present && (|miss_match);
    assign resolve_alloc   = !resolve_present && !(|miss_match) && (|ways_free) && miss_room;

    // Would allocate, but finds no miss register
    assign resolve_no_register = !resolve_present && !(|miss_match) && (|ways_free) && !miss_room;

    // Newest copy of the row
    always_comb begin
        for (int way = 0; way < 2; way++) begin
            if (write_valid && (write_set == l2_set_q)) begin
                newest_half[way] = write_row[32*way +: 30];
            end else if (fwd_valid_q && (fwd_set_q == l2_set_q)) begin
                newest_half[way] = fwd_row_q[32*way +: 30];
            end else begin
                newest_half[way] = l2_row_q[32*way +: 30];
            end
        end
    end

    assign newest_other = newest_half[!victim];

    assign alloc_valid = l2_valid_q && resolve_alloc;
    assign alloc_index = free_index;
    assign alloc_line  = l2_line_q;
    assign alloc_way   = victim;
    assign alloc_other = newest_other;

    always_comb begin
        update_miss = free_index;
        if (resolve_present) begin
            update_state = STATE_READY;
        end else if (resolve_merge) begin
            update_miss  = match_index;
            update_state = (write_valid && (write_index == match_index)) ? STATE_READY : STATE_WAIT_MISS;
        end else if (resolve_alloc) begin
            update_state = STATE_WAIT_MISS;
        end else if ((resolve_no_register || l2_in_order_q) && !write_valid) begin
            update_state = STATE_WAIT_FREE;
        end else begin
            update_state = STATE_READY;
        end
    end

    assign update_valid = l2_valid_q;
    assign update_index = l2_entry_q;
    assign update_retry = resolve_no_register;

    always_ff @(posedge clk_mem) begin
        if (!rst_mem_n) begin
            head_wait_q <= 1'b0;
        end else if (l2_valid_q && l2_in_order_q) begin
            head_wait_q <= resolve_no_register;
        end else if (retire) begin
            head_wait_q <= 1'b0;
        end
    end

    always_ff @(posedge clk_mem) begin
        if (!rst_mem_n) begin
            miss_valid <= 1'b0;
        end else begin
            miss_valid <= alloc_valid;
        end
    end

    always_ff @(posedge clk_mem) begin
        if (alloc_valid) begin
            miss_block <= l2_line_q[35:1];
            miss_id    <= free_index;
        end
    end

    // ------------------------------------------------------------------------
    // Lock
    // ------------------------------------------------------------------------

    logic lock_take;
    logic lock_way_next;

    assign lock_take     = (resolve_present && fwd_match) || resolve_merge || resolve_alloc;
    assign lock_way_next = resolve_present ? fwd_way_q : (resolve_merge ? miss_way[match_index] : victim);

    always_ff @(posedge clk_mem) begin
        if (!rst_mem_n) begin
            lock_valid_q <= 1'b0;
        end else if (l2_valid_q && l2_in_order_q) begin
            lock_valid_q <= lock_take;
        end else if ((main_complete || first_done) && (lock_owner_q == l1_entry_q)) begin
            lock_valid_q <= 1'b0;
        end
    end

    always_ff @(posedge clk_mem) begin
        if (l2_valid_q && l2_in_order_q) begin
            lock_set_q   <= l2_set_q;
            lock_way_q   <= lock_way_next;
            lock_owner_q <= l2_entry_q;
        end
    end

    // ------------------------------------------------------------------------
    // Last tag row write
    // ------------------------------------------------------------------------

    always_ff @(posedge clk_mem) begin
        if (!rst_mem_n) begin
            fwd_valid_q <= 1'b0;
        end else begin
            fwd_valid_q <= write_valid;
        end
    end

    always_ff @(posedge clk_mem) begin
        if (write_valid) begin
            fwd_set_q  <= write_set;
            fwd_way_q  <= write_way;
            fwd_line_q <= write_line;
            fwd_row_q  <= write_row;
        end
    end

    // ------------------------------------------------------------------------
    // Set state updates
    // ------------------------------------------------------------------------

    always_ff @(posedge clk_mem) begin
        if (!rst_mem_n) begin
            for (int set = 0; set < 128; set++) begin
                set_valid_q[set]   <= 2'b00;
                set_pending_q[set] <= 2'b00;
                replace_q[set]     <= 1'b0;
            end
        end else if (inval_q) begin
            for (int set = 0; set < 128; set++) begin
                set_valid_q[set] <= 2'b00;
                replace_q[set]   <= 1'b0;
            end
        end else begin
            for (int set = 0; set < 128; set++) begin
                for (int way = 0; way < 2; way++) begin
                    if (write_valid && (write_set == set[6:0]) && (write_way == way[0])) begin
                        set_valid_q[set][way]   <= 1'b1;
                        set_pending_q[set][way] <= 1'b0;
                    end else if (alloc_valid && (l2_set_q == set[6:0]) && (victim == way[0])) begin
                        set_valid_q[set][way]   <= 1'b0;
                        set_pending_q[set][way] <= 1'b1;
                    end
                end
                if (alloc_valid && (l2_set_q == set[6:0])) begin
                    replace_q[set] <= !victim;
                end else if (l2_touch_q && (l2_set_q == set[6:0])) begin
                    replace_q[set] <= !l2_touch_way_q;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Ready, idle and deferred counts
    // ------------------------------------------------------------------------

    // Deferred requests are counted from the input register through their
    // window cycle, and the staging part counts them after it. A request is
    // added as it leaves the input register, so no port drives the adder.
    logic [5:0] deferred_held_q;
    logic       deferred_enter;
    logic [1:0] deferred_leave;
    logic       stale_inside;
    logic       queue_room;

    assign deferred_enter    = in_valid_q && in_request_q[FIELD_PASS];
    assign deferred_leave[0] = window_valid_q && window_pass;
    assign deferred_leave[1] = main_complete && window_drop;

    always_ff @(posedge clk_mem) begin
        if (!rst_mem_n) begin
            deferred_held_q <= 6'd0;
        end else begin
            deferred_held_q <= deferred_held_q + {5'd0, deferred_enter}
                             - {5'd0, deferred_leave[0]} - {5'd0, deferred_leave[1]};
        end
    end

    // A request in L1 still holds its queue entry, so only the input and
    // window registers are checked beside the queue.
    assign stale_inside = queue_stale
                       || (in_valid_q && in_request_q[FIELD_PASS]
                           && (in_drop_q || (in_request_q[FIELD_EPOCH] != deferred_epoch)))
                       || (window_valid_q && window_pass && (window_epoch != deferred_epoch));

    assign queue_room = ({1'b0, queue_used} + {5'd0, in_valid_q}) <= 6'(QUEUE_DEPTH - READY_RESERVE);

    always_ff @(posedge clk_mem) begin
        if (!rst_mem_n) begin
            req_ready <= 2'b00;
            req_idle  <= 1'b0;
        end else begin
            req_ready[0] <= queue_room;
            req_ready[1] <= queue_room && !deferred_reset && !stale_inside && !staging_stale
                         && ({1'b0, staging_free} >= ({3'd0, deferred_held_q} + {8'd0, deferred_enter} + 9'(READY_RESERVE)));
            req_idle     <= !in_valid_q && queue_empty && !(|miss_busy) && !fill_pending
                         && !window_valid_q && !unpack_busy;
        end
    end

endmodule
