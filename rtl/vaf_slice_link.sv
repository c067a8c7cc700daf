// ============================================================================
// vaf_slice_link.sv    Staging read side and varying credit link
// ============================================================================

module vaf_slice_link (
    input  logic         clk_shd,
    input  logic         rst_shd_n,

    input  logic         write_reset,
    output logic         read_reset,
    input  logic [7:0]   write_pointer_gray,
    output logic [7:0]   read_pointer_gray,

    output logic         read_enable,
    output logic [6:0]   read_address,
    input  logic [127:0] read_data,

    output logic         vry_valid,
    output logic [127:0] vry_data,
    input  logic         vry_credit
);

    // ------------------------------------------------------------------------
    // Reset handshake
    // ------------------------------------------------------------------------

    // The write side's reset is synchronized without a reset of its own,
    // because it must still arrive while rst_shd_n is low.
    logic write_reset_seen;
    logic read_reset_q;

    vaf_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_write_reset_sync (
        .clk      (clk_shd),
        .rst_n    (1'b1),
        .data_in  (write_reset),
        .data_out (write_reset_seen)
    );

    always_ff @(posedge clk_shd) begin
        if (!rst_shd_n) begin
            read_reset_q <= 1'b1;
        end else begin
            read_reset_q <= write_reset_seen;
        end
    end

    assign read_reset = read_reset_q;

    // ------------------------------------------------------------------------
    // Write pointer synchronizer
    // ------------------------------------------------------------------------

    logic       pointer_sync_n;
    logic [7:0] write_pointer_seen;

    assign pointer_sync_n = rst_shd_n && !read_reset_q;

    vaf_sync #(
        .WIDTH       (8),
        .RESET_VALUE (8'd0)
    ) u_write_pointer_sync (
        .clk      (clk_shd),
        .rst_n    (pointer_sync_n),
        .data_in  (write_pointer_gray),
        .data_out (write_pointer_seen)
    );

    // ------------------------------------------------------------------------
    // Credits
    // ------------------------------------------------------------------------

    logic       credit_in_q;
    logic [5:0] credit_q;
    logic       issue;

    always_ff @(posedge clk_shd) begin
        if (!rst_shd_n) begin
            credit_in_q <= 1'b0;
            credit_q    <= 6'd0;
        end else begin
            credit_in_q <= vry_credit;
            credit_q    <= credit_q + {5'd0, credit_in_q} - {5'd0, issue};
        end
    end

    // ------------------------------------------------------------------------
    // Read pointer
    // ------------------------------------------------------------------------

    // The pointer returns to zero only once the write side is seen in reset,
    // so the synchronizer that samples it in clk_mem is already held.
    logic [7:0] read_pointer_q;
    logic [7:0] read_pointer_gray_q;
    logic [7:0] read_pointer_next;
    logic       empty;

    assign empty             = (read_pointer_gray_q == write_pointer_seen);
    assign issue             = rst_shd_n && !read_reset_q && !write_reset_seen && !empty && (credit_q != 6'd0);
    assign read_pointer_next = read_pointer_q + 8'd1;

    always_ff @(posedge clk_shd) begin
        if (write_reset_seen) begin
            read_pointer_q      <= 8'd0;
            read_pointer_gray_q <= 8'd0;
        end else if (issue) begin
            read_pointer_q      <= read_pointer_next;
            read_pointer_gray_q <= read_pointer_next ^ (read_pointer_next >> 1);
        end
    end

    assign read_pointer_gray = read_pointer_gray_q;
    assign read_enable       = issue;
    assign read_address      = read_pointer_q[6:0];

    // ------------------------------------------------------------------------
    // Link register
    // ------------------------------------------------------------------------

    logic         read_pending_q;
    logic         vry_valid_q;
    logic [127:0] vry_data_q;

    always_ff @(posedge clk_shd) begin
        if (!rst_shd_n) begin
            read_pending_q <= 1'b0;
            vry_valid_q    <= 1'b0;
        end else begin
            read_pending_q <= issue;
            vry_valid_q    <= read_pending_q;
        end
    end

    always_ff @(posedge clk_shd) begin
        vry_data_q <= read_data;
    end

    assign vry_valid = vry_valid_q;
    assign vry_data  = vry_data_q;

endmodule
