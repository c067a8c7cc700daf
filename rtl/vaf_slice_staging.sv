// ============================================================================
// vaf_slice_staging.sv    Deferred staging buffer between clk_mem and clk_shd
// ============================================================================

module vaf_slice_staging (
    input  logic         clk_mem,
    input  logic         rst_mem_n,
    input  logic         clk_shd,
    input  logic         rst_shd_n,

    input  logic         current_epoch,
    input  logic         deferred_enter,
    input  logic         deferred_enter_epoch,
    input  logic         stage_valid,
    input  logic [127:0] stage_data,
    input  logic         stage_epoch,

    output logic         deferred_epoch,
    output logic         deferred_reset,
    output logic [7:0]   staging_free,
    output logic         staging_stale,

    output logic         vry_valid,
    output logic [127:0] vry_data,
    input  logic         vry_credit
);

    // ------------------------------------------------------------------------
    // Shader reset seen in clk_mem
    // ------------------------------------------------------------------------

    // This view resets the write side only. The top decides the epoch from a
    // view of its own, which may resolve the same reset an edge apart.
    logic shd_reset_seen_n;
    logic shd_reset_seen;

    vaf_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_shd_reset_sync (
        .clk      (clk_mem),
        .rst_n    (rst_mem_n),
        .data_in  (rst_shd_n),
        .data_out (shd_reset_seen_n)
    );

    assign shd_reset_seen = !shd_reset_seen_n;

    // ------------------------------------------------------------------------
    // Deferred epoch
    // ------------------------------------------------------------------------

    logic epoch_q;

    always_ff @(posedge clk_mem) begin
        if (!rst_mem_n) begin
            epoch_q <= 1'b0;
        end else begin
            epoch_q <= current_epoch;
        end
    end

    // ------------------------------------------------------------------------
    // Write side reset handshake
    // ------------------------------------------------------------------------

    // The write side stays held until the read side is seen leaving reset,
    // and its pointer returns to zero only while the read side is seen in
    // reset, so each pointer jumps while the far synchronizer is held.
    logic write_reset_q;
    logic read_reset;
    logic read_reset_seen;
    logic write_hold;

    always_ff @(posedge clk_mem) begin
        if (!rst_mem_n) begin
            write_reset_q <= 1'b1;
        end else begin
            write_reset_q <= shd_reset_seen;
        end
    end

    // No reset here, because the read side's reset must still arrive while
    // rst_mem_n is low.
    vaf_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_read_reset_sync (
        .clk      (clk_mem),
        .rst_n    (1'b1),
        .data_in  (read_reset),
        .data_out (read_reset_seen)
    );

    assign write_hold = write_reset_q || read_reset_seen;

    // ------------------------------------------------------------------------
    // Write pointer
    // ------------------------------------------------------------------------

    logic       stage_drop;
    logic       stage_write;
    logic [7:0] write_pointer_q;
    logic [7:0] write_pointer_gray_q;
    logic [7:0] write_pointer_next;

    assign stage_drop         = stage_valid && (write_hold || (stage_epoch != epoch_q));
    assign stage_write        = stage_valid && !stage_drop;
    assign write_pointer_next = write_pointer_q + 8'd1;

    always_ff @(posedge clk_mem) begin
        if (read_reset_seen) begin
            write_pointer_q      <= 8'd0;
            write_pointer_gray_q <= 8'd0;
        end else if (stage_write) begin
            write_pointer_q      <= write_pointer_next;
            write_pointer_gray_q <= write_pointer_next ^ (write_pointer_next >> 1);
        end
    end

    // ------------------------------------------------------------------------
    // Read pointer seen in clk_mem
    // ------------------------------------------------------------------------

    logic [7:0] read_pointer_gray;
    logic [7:0] read_pointer_sync;
    logic [7:0] read_pointer_binary;
    logic [7:0] read_pointer_seen_q;
    logic [7:0] read_pointer_counted_q;
    logic [7:0] freed_q;

    vaf_sync #(
        .WIDTH       (8),
        .RESET_VALUE (8'd0)
    ) u_read_pointer_sync (
        .clk      (clk_mem),
        .rst_n    (!write_hold),
        .data_in  (read_pointer_gray),
        .data_out (read_pointer_sync)
    );

    always_comb begin
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            read_pointer_binary[bit_index] = ^(read_pointer_sync >> bit_index);
        end
    end

    always_ff @(posedge clk_mem) begin
        if (write_hold) begin
            read_pointer_seen_q    <= 8'd0;
            read_pointer_counted_q <= 8'd0;
            freed_q                <= 8'd0;
        end else begin
            read_pointer_seen_q    <= read_pointer_binary;
            read_pointer_counted_q <= read_pointer_seen_q;
            freed_q                <= read_pointer_seen_q - read_pointer_counted_q;
        end
    end

    // ------------------------------------------------------------------------
    // Deferred results in flight, by epoch
    // ------------------------------------------------------------------------

    logic [2:0] flight_q      [2];
    logic [2:0] flight_next   [2];

    always_comb begin
        for (int epoch = 0; epoch < 2; epoch++) begin
            flight_next[epoch] = flight_q[epoch];
            if (deferred_enter && (deferred_enter_epoch == epoch[0])) begin
                flight_next[epoch] = flight_next[epoch] + 3'd1;
            end
            if (stage_valid && (stage_epoch == epoch[0])) begin
                flight_next[epoch] = flight_next[epoch] - 3'd1;
            end
        end
    end

    always_ff @(posedge clk_mem) begin
        if (!rst_mem_n) begin
            flight_q[0] <= 3'd0;
            flight_q[1] <= 3'd0;
        end else begin
            flight_q[0] <= flight_next[0];
            flight_q[1] <= flight_next[1];
        end
    end

    // ------------------------------------------------------------------------
    // Free entries
    // ------------------------------------------------------------------------

    // Claims count at once and frees only after the read pointer has crossed
    // and passed two more registers, so the count never runs ahead.
    logic [7:0] free_q;
    logic [7:0] free_change;

    assign free_change = freed_q + {7'd0, stage_drop} - {7'd0, deferred_enter};

    always_ff @(posedge clk_mem) begin
        if (!rst_mem_n) begin
            free_q <= 8'd128;
        end else if (write_hold) begin
            free_q <= 8'd128 - {5'd0, flight_next[0]} - {5'd0, flight_next[1]};
        end else begin
            free_q <= free_q + free_change;
        end
    end

    // ------------------------------------------------------------------------
    // Outputs to the cache part
    // ------------------------------------------------------------------------

    logic deferred_reset_q;
    logic stale_q;

    always_ff @(posedge clk_mem) begin
        if (!rst_mem_n) begin
            deferred_reset_q <= 1'b1;
            stale_q          <= 1'b0;
        end else begin
            deferred_reset_q <= write_hold;
            stale_q          <= (flight_next[!epoch_q] != 3'd0);
        end
    end

    assign deferred_epoch = epoch_q;
    assign deferred_reset = deferred_reset_q;
    assign staging_free   = free_q;
    assign staging_stale  = stale_q;

    // ------------------------------------------------------------------------
    // Staging memories
    // ------------------------------------------------------------------------

    logic         read_enable;
    logic [6:0]   read_address;
    logic [127:0] read_data;

    vaf_regfile_128x64 u_regfile_low (
        .write_clk     (clk_mem),
        .write_enable  (stage_write),
        .write_address (write_pointer_q[6:0]),
        .write_data    (stage_data[63:0]),
        .read_clk      (clk_shd),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data[63:0])
    );

    vaf_regfile_128x64 u_regfile_high (
        .write_clk     (clk_mem),
        .write_enable  (stage_write),
        .write_address (write_pointer_q[6:0]),
        .write_data    (stage_data[127:64]),
        .read_clk      (clk_shd),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data[127:64])
    );

    // ------------------------------------------------------------------------
    // Read side and link
    // ------------------------------------------------------------------------

    vaf_slice_link u_link (
        .clk_shd            (clk_shd),
        .rst_shd_n          (rst_shd_n),
        .write_reset        (write_reset_q),
        .read_reset         (read_reset),
        .write_pointer_gray (write_pointer_gray_q),
        .read_pointer_gray  (read_pointer_gray),
        .read_enable        (read_enable),
        .read_address       (read_address),
        .read_data          (read_data),
        .vry_valid          (vry_valid),
        .vry_data           (vry_data),
        .vry_credit         (vry_credit)
    );

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // A synchronizer may sample a Gray pointer whose last change was in more
    // than one bit only while its own reset input is asserted, at each edge of
    // its clock after that change. The checks start once both resets have
    // been seen low and then high, because the state powers up random. These
    // registers feed only the assertions, so synthesis removes them.
    logic       check_mem_reset_seen = 1'b0;
    logic       check_mem_released   = 1'b0;
    logic       check_shd_reset_seen = 1'b0;
    logic       check_shd_released   = 1'b0;
    logic       check_armed          = 1'b0;
    logic       write_sync_reset;

    assign write_sync_reset = !rst_shd_n || read_reset;

    always_ff @(posedge clk_mem) begin
        check_mem_reset_seen <= check_mem_reset_seen || !rst_mem_n;
        check_mem_released   <= check_mem_reset_seen && rst_mem_n;
        check_armed          <= check_armed || (check_mem_released && check_shd_released);
    end

    always_ff @(posedge clk_shd) begin
        check_shd_reset_seen <= check_shd_reset_seen || !rst_shd_n;
        check_shd_released   <= check_shd_reset_seen && rst_shd_n;
    end

    // Write pointer changes, counted in clk_mem
    logic [7:0] write_gray_last_q    = 8'd0;
    logic [7:0] write_change_count_q = 8'd0;
    logic       write_multi_q        = 1'b0;
    logic       write_changed;
    logic       write_multi;
    logic       write_last_multi;
    logic [7:0] write_change_count;
    logic [7:0] write_count_sampled_q = 8'd0;

    assign write_changed      = (write_pointer_gray_q != write_gray_last_q);
    assign write_multi        = ($countones(write_pointer_gray_q ^ write_gray_last_q) > 1);
    assign write_last_multi   = write_changed ? write_multi : write_multi_q;
    assign write_change_count = write_change_count_q + {7'd0, write_changed};

    always_ff @(posedge clk_mem) begin
        write_gray_last_q    <= write_pointer_gray_q;
        write_change_count_q <= write_change_count;
        write_multi_q        <= write_last_multi;
    end

    always_ff @(posedge clk_shd) begin
        write_count_sampled_q <= write_change_count;
    end

    // Read pointer changes, counted in clk_shd
    logic [7:0] read_gray_last_q    = 8'd0;
    logic [7:0] read_change_count_q = 8'd0;
    logic       read_multi_q        = 1'b0;
    logic       read_changed;
    logic       read_multi;
    logic       read_last_multi;
    logic [7:0] read_change_count;
    logic [7:0] read_count_sampled_q = 8'd0;

    assign read_changed      = (read_pointer_gray != read_gray_last_q);
    assign read_multi        = ($countones(read_pointer_gray ^ read_gray_last_q) > 1);
    assign read_last_multi   = read_changed ? read_multi : read_multi_q;
    assign read_change_count = read_change_count_q + {7'd0, read_changed};

    always_ff @(posedge clk_shd) begin
        read_gray_last_q    <= read_pointer_gray;
        read_change_count_q <= read_change_count;
        read_multi_q        <= read_last_multi;
    end

    always_ff @(posedge clk_mem) begin
        read_count_sampled_q <= read_change_count;
    end

    write_pointer_jump : assert property (
        @(posedge clk_shd) disable iff (!check_armed)
        ((write_change_count != write_count_sampled_q) && write_last_multi) |-> write_sync_reset
    ) else $error("staging write pointer became %h in clk_mem in more than one bit while its clk_shd synchronizer was out of reset",
                  write_pointer_gray_q);

    read_pointer_jump : assert property (
        @(posedge clk_mem) disable iff (!check_armed)
        ((read_change_count != read_count_sampled_q) && read_last_multi) |-> write_hold
    ) else $error("staging read pointer became %h in clk_shd in more than one bit while its clk_mem synchronizer was out of reset",
                  read_pointer_gray);

endmodule
