// ============================================================================
// vaf_top_return_router.sv    R beats to the two fill buses
// ============================================================================

module vaf_top_return_router (
    input  logic              clk_mem,
    input  logic              rst_n,
    input  logic              rst_port_n,
    input  logic              scan_en,

    input  logic              axi_rvalid,
    output logic              axi_rready,
    input  logic [255:0]      axi_rdata,
    input  logic [4:0]        axi_rid,
    input  logic [1:0]        axi_rresp,

    output logic [31:0]       return_entry,
    input  logic [47:0]       return_mask,

    output logic [7:0]        fill_valid,
    output logic [7:0][5:0]   fill_miss,
    output logic [7:0]        fill_error,
    output logic [255:0]      fill_data_west,
    output logic [255:0]      fill_data_east,

    output logic              empty
);

    localparam int SLICES  = 8;
    localparam int WAITERS = 6;

    logic                     return_valid;
    logic                     return_clk;
    logic [255:0]             return_data;
    logic                     return_error;
    logic                     west_clk;
    logic                     east_clk;
    logic                     error_west;
    logic                     error_east;

    // ------------------------------------------------------------------------
    // Port register
    // ------------------------------------------------------------------------

    // R ready takes the port reset directly and rises one cycle after the
    // branch reset has left, so no beat arrives while the queue is in reset.
    always_ff @(posedge clk_mem) begin
        if (!rst_port_n) begin
            axi_rready <= 1'b0;
        end else begin
            axi_rready <= rst_n;
        end
    end

    always_ff @(posedge clk_mem) begin
        if (!rst_n) begin
            return_valid <= 1'b0;
        end else begin
            return_valid <= axi_rvalid && axi_rready;
        end
    end

    // The entry is decoded ahead of the register, since its one-hot select
    // starts the merge decision in the fetch queue.
    always_ff @(posedge clk_mem) begin
        if (!rst_n) begin
            return_entry <= '0;
        end else begin
            return_entry <= (axi_rvalid && axi_rready) ? 32'd1 << axi_rid : 32'd0;
        end
    end

    vaf_clock_gate u_return_gate (
        .clk       (clk_mem),
        .enable    (axi_rvalid),
        .scan_en   (scan_en),
        .gated_clk (return_clk)
    );

    // SLVERR and DECERR poison
    always_ff @(posedge return_clk) begin
        return_error <= axi_rresp[1];
        return_data  <= axi_rdata;
    end

    // ------------------------------------------------------------------------
    // Fill buses
    // ------------------------------------------------------------------------

    always_ff @(posedge clk_mem) begin
        if (!rst_n) begin
            fill_valid <= '0;
            fill_miss  <= '0;
        end else begin
            for (int s = 0; s < SLICES; s++) begin
                fill_valid[s] <= return_mask[WAITERS*s +: WAITERS] != '0;
                fill_miss[s]  <= return_mask[WAITERS*s +: WAITERS];
            end
        end
    end

    // One gate per half
    vaf_clock_gate u_west_gate (
        .clk       (clk_mem),
        .enable    (return_valid),
        .scan_en   (scan_en),
        .gated_clk (west_clk)
    );

    vaf_clock_gate u_east_gate (
        .clk       (clk_mem),
        .enable    (return_valid),
        .scan_en   (scan_en),
        .gated_clk (east_clk)
    );

    always_ff @(posedge west_clk) begin
        error_west     <= return_error;
        fill_data_west <= return_data;
    end

    always_ff @(posedge east_clk) begin
        error_east     <= return_error;
        fill_data_east <= return_data;
    end

    // West 0, 1, 4, 5 and east 2, 3, 6, 7
    always_comb begin
        for (int s = 0; s < SLICES; s++) begin
            fill_error[s] = (s % 4 < 2) ? error_west : error_east;
        end
    end

    assign empty = !return_valid && fill_valid == '0;

endmodule
