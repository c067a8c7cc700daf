// ============================================================================
// vaf_tb_staging_checker.sv    Gray pointer jump assertions of each staging buffer
// ============================================================================

module vaf_tb_staging_checker (
    input  logic       clk_mem,
    input  logic       clk_shd,
    input  logic       rst_mem_n,
    input  logic       rst_shd_n,
    input  logic [7:0] write_pointer_gray,
    input  logic       write_sync_reset_n,
    input  logic [7:0] read_pointer_gray,
    input  logic       read_sync_reset_n
);

    // Checks start once both reset branches have been seen low and then
    // high, since they come out of power-up with a random value.
    logic armed = 1'b0;
    logic mem_seen_low = 1'b0;
    logic shd_seen_low = 1'b0;
    logic mem_released = 1'b0;
    logic shd_released = 1'b0;

    always @(posedge clk_mem) begin
        mem_seen_low <= mem_seen_low || !rst_mem_n;
        mem_released <= mem_seen_low && rst_mem_n;
        armed <= armed || (mem_released && shd_released);
    end

    always @(posedge clk_shd) begin
        shd_seen_low <= shd_seen_low || !rst_shd_n;
        shd_released <= shd_seen_low && rst_shd_n;
    end

    // A synchronizer counts as held around a jump only when the edge of its
    // own clock before the jump reset it and the edge after it will too.
    logic write_sync_reset_applied = 1'b0;
    logic read_sync_reset_applied = 1'b0;
    logic write_sync_held;
    logic read_sync_held;

    always @(posedge clk_shd) begin
        write_sync_reset_applied <= !write_sync_reset_n;
    end

    always @(posedge clk_mem) begin
        read_sync_reset_applied <= !read_sync_reset_n;
    end

    assign write_sync_held = write_sync_reset_applied && !write_sync_reset_n;
    assign read_sync_held  = read_sync_reset_applied && !read_sync_reset_n;

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    write_pointer_jump : assert property (
        @(posedge clk_mem) disable iff (!armed)
        ($countones(write_pointer_gray ^ $past(write_pointer_gray)) > 1) |-> $past(write_sync_held)
    ) else $error("staging write pointer %h became %h in clk_mem while its clk_shd synchronizer was out of reset",
                  $past(write_pointer_gray), write_pointer_gray);

    read_pointer_jump : assert property (
        @(posedge clk_shd) disable iff (!armed)
        ($countones(read_pointer_gray ^ $past(read_pointer_gray)) > 1) |-> $past(read_sync_held)
    ) else $error("staging read pointer %h became %h in clk_shd while its clk_mem synchronizer was out of reset",
                  $past(read_pointer_gray), read_pointer_gray);

    // ------------------------------------------------------------------------
    // Jumps seen
    // ------------------------------------------------------------------------

    int         write_jumps = 0;
    int         read_jumps = 0;
    logic [7:0] write_last = 8'd0;
    logic [7:0] read_last = 8'd0;

    always @(posedge clk_mem) begin
        if (armed && $countones(write_pointer_gray ^ write_last) > 1) begin
            write_jumps <= write_jumps + 1;
        end
        write_last <= write_pointer_gray;
    end

    always @(posedge clk_shd) begin
        if (armed && $countones(read_pointer_gray ^ read_last) > 1) begin
            read_jumps <= read_jumps + 1;
        end
        read_last <= read_pointer_gray;
    end

    final begin
        if (write_jumps + read_jumps > 0) begin
            $display("- %m: %0d write and %0d read pointer jumps of more than one bit checked", write_jumps,
                     read_jumps);
        end
    end

endmodule

bind vaf_slice_staging vaf_tb_staging_checker u_pointer_checker (
    .clk_mem             (clk_mem),
    .clk_shd             (clk_shd),
    .rst_mem_n           (rst_mem_n),
    .rst_shd_n           (rst_shd_n),
    .write_pointer_gray  (write_pointer_gray_q),
    .write_sync_reset_n  (u_link.u_write_pointer_sync.rst_n),
    .read_pointer_gray   (u_link.read_pointer_gray_q),
    .read_sync_reset_n   (u_read_pointer_sync.rst_n)
);
