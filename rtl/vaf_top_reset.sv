// ============================================================================
// vaf_top_reset.sv    Reset branches, port opening and deferred epoch
// ============================================================================

module vaf_top_reset (
    input  logic       clk_mem,
    input  logic       clk_shd,
    input  logic       rst_mem_n,
    input  logic       rst_shd_n,

    // Branches
    output logic [7:0] slice_rst_mem_n,
    output logic [7:0] slice_rst_shd_n,
    output logic       control_rst_n,
    output logic       merger_rst_n,
    output logic       memory_rst_n,

    // Port opening
    output logic       port_open,

    // Deferred pass
    input  logic [7:0] deferred_ready,
    output logic       deferred_reset,
    output logic       deferred_epoch,
    output logic [7:0] slice_epoch,
    output logic       deferred_hold
);

    // Slice release window
    localparam int OPEN_DELAY = 8;

    // Each slice sees the clk_shd reset through its own synchronizer and may
    // release up to two cycles after the top, so its deferred ready is
    // trusted only this many cycles later.
    localparam int RELEASE_DELAY = 4;

    // ------------------------------------------------------------------------
    // clk_mem branches
    // ------------------------------------------------------------------------

    logic [7:0] slice_mem_q;
    logic       control_q;
    logic       merger_q;
    logic       memory_q;

    always_ff @(posedge clk_mem) begin
        slice_mem_q <= {8{rst_mem_n}};
        control_q   <= rst_mem_n;
        merger_q    <= rst_mem_n;
        memory_q    <= rst_mem_n;
    end

    assign slice_rst_mem_n = slice_mem_q;
    assign control_rst_n   = control_q;
    assign merger_rst_n    = merger_q;
    assign memory_rst_n    = memory_q;

    // ------------------------------------------------------------------------
    // clk_shd branches
    // ------------------------------------------------------------------------

    logic [7:0] slice_shd_q;
    logic       view_source_q;

    always_ff @(posedge clk_shd) begin
        slice_shd_q   <= {8{rst_shd_n}};
        view_source_q <= rst_shd_n;
    end

    assign slice_rst_shd_n = slice_shd_q;

    // ------------------------------------------------------------------------
    // Port opening
    // ------------------------------------------------------------------------

    logic [3:0] open_count_q;
    logic       open_q;

    always_ff @(posedge clk_mem) begin
        if (!rst_mem_n) begin
            open_count_q <= '0;
            open_q       <= 1'b0;
        end else begin
            if (open_count_q != 4'(OPEN_DELAY)) begin
                open_count_q <= open_count_q + 4'd1;
            end
            open_q <= (open_count_q == 4'(OPEN_DELAY));
        end
    end

    assign port_open = open_q;

    // ------------------------------------------------------------------------
    // clk_shd reset seen in clk_mem
    // ------------------------------------------------------------------------

    // The view counts as asserted during the clk_mem reset, and the edge
    // register starts asserted, so the release of rst_mem_n never toggles the
    // epoch.
    logic view_released;
    logic view_active;
    logic view_last_q;
    logic epoch_q;

    vaf_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_shd_reset_sync (
        .clk      (clk_mem),
        .rst_n    (control_q),
        .data_in  (view_source_q),
        .data_out (view_released)
    );

    assign view_active = !view_released;

    always_ff @(posedge clk_mem) begin
        if (!control_q) begin
            view_last_q <= 1'b1;
            epoch_q     <= 1'b0;
        end else begin
            view_last_q <= view_active;
            if (view_active && !view_last_q) begin
                epoch_q <= !epoch_q;
            end
        end
    end

    assign deferred_reset = view_active;
    assign deferred_epoch = epoch_q;

    // Every slice takes the epoch from here. A synchronizer of its own could
    // resolve a fall of rst_shd_n just after the clk_mem reset one edge later
    // than this one, and only one of the two would then toggle.
    logic [7:0] slice_epoch_q;

    always_ff @(posedge clk_mem) begin
        slice_epoch_q <= {8{epoch_q}};
    end

    assign slice_epoch = slice_epoch_q;

    // ------------------------------------------------------------------------
    // Deferred hold
    // ------------------------------------------------------------------------

    logic [2:0] release_count_q;
    logic       hold_q;

    always_ff @(posedge clk_mem) begin
        if (!control_q) begin
            release_count_q <= '0;
            hold_q          <= 1'b1;
        end else if (view_active) begin
            release_count_q <= '0;
            hold_q          <= 1'b1;
        end else begin
            if (release_count_q != 3'(RELEASE_DELAY)) begin
                release_count_q <= release_count_q + 3'd1;
            end
            if ((release_count_q == 3'(RELEASE_DELAY)) && (&deferred_ready)) begin
                hold_q <= 1'b0;
            end
        end
    end

    assign deferred_hold = hold_q || view_active;

endmodule
