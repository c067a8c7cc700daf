// ============================================================================
// vaf_top_memory_side.sv    Miss collection, fetch queue and return router
// ============================================================================

module vaf_top_memory_side (
    input  logic              clk_mem,
    input  logic              rst_n,
    input  logic              rst_port_n,
    input  logic              scan_en,

    // AXI4 read port
    output logic              axi_arvalid,
    input  logic              axi_arready,
    output logic [39:0]       axi_araddr,
    output logic [4:0]        axi_arid,
    input  logic              axi_rvalid,
    output logic              axi_rready,
    input  logic [255:0]      axi_rdata,
    input  logic [4:0]        axi_rid,
    input  logic [1:0]        axi_rresp,

    // Slice misses
    input  logic [7:0]        miss_valid,
    input  logic [7:0][34:0]  miss_block,
    input  logic [7:0][2:0]   miss_id,

    // Slice fills
    output logic [7:0]        fill_valid,
    output logic [7:0][5:0]   fill_miss,
    output logic [7:0]        fill_error,
    output logic [255:0]      fill_data_west,
    output logic [255:0]      fill_data_east,

    // Status
    output logic              idle,
    output logic              port_open
);

    logic                     pick_allowed;
    logic                     pick_valid;
    logic [34:0]              pick_block;
    logic [5:0]               pick_waiter;
    logic [31:0]              return_entry;
    logic [47:0]              return_mask;
    logic                     collect_empty;
    logic                     fetch_empty;
    logic                     return_empty;

    // ------------------------------------------------------------------------
    // Units
    // ------------------------------------------------------------------------

    vaf_top_miss_collect u_miss_collect (
        .clk_mem      (clk_mem),
        .rst_n        (rst_n),
        .rst_port_n   (rst_port_n),
        .scan_en      (scan_en),
        .miss_valid   (miss_valid),
        .miss_block   (miss_block),
        .miss_id      (miss_id),
        .pick_allowed (pick_allowed),
        .pick_valid   (pick_valid),
        .pick_block   (pick_block),
        .pick_waiter  (pick_waiter),
        .empty        (collect_empty)
    );

    vaf_top_fetch_queue u_fetch_queue (
        .clk_mem      (clk_mem),
        .rst_n        (rst_n),
        .rst_port_n   (rst_port_n),
        .scan_en      (scan_en),
        .pick_allowed (pick_allowed),
        .pick_valid   (pick_valid),
        .pick_block   (pick_block),
        .pick_waiter  (pick_waiter),
        .return_entry (return_entry),
        .return_mask  (return_mask),
        .axi_arvalid  (axi_arvalid),
        .axi_arready  (axi_arready),
        .axi_araddr   (axi_araddr),
        .axi_arid     (axi_arid),
        .empty        (fetch_empty)
    );

    vaf_top_return_router u_return_router (
        .clk_mem        (clk_mem),
        .rst_n          (rst_n),
        .rst_port_n     (rst_port_n),
        .scan_en        (scan_en),
        .axi_rvalid     (axi_rvalid),
        .axi_rready     (axi_rready),
        .axi_rdata      (axi_rdata),
        .axi_rid        (axi_rid),
        .axi_rresp      (axi_rresp),
        .return_entry   (return_entry),
        .return_mask    (return_mask),
        .fill_valid     (fill_valid),
        .fill_miss      (fill_miss),
        .fill_error     (fill_error),
        .fill_data_west (fill_data_west),
        .fill_data_east (fill_data_east),
        .empty          (return_empty)
    );

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    // A miss on the inputs counts as queued, so idle falls at the edge that
    // stores it.
    always_ff @(posedge clk_mem) begin
        if (!rst_n) begin
            idle <= 1'b0;
        end else begin
            idle <= collect_empty && fetch_empty && return_empty && miss_valid == '0;
        end
    end

    // Open with R ready
    assign port_open = axi_rready;

endmodule
