// ============================================================================
// vaf_slice_miss_registers.sv    Miss registers, line buffers and fill input
// ============================================================================

module vaf_slice_miss_registers #(
    parameter int COUNT       = 6,
    parameter int INDEX_WIDTH = 3
) (
    input  logic         clk_mem,
    input  logic         rst_mem_n,
    input  logic         scan_en,

    input  logic         fill_valid,
    input  logic [COUNT-1:0] fill_miss,
    input  logic         fill_error,
    input  logic [255:0] fill_data,

    input  logic         alloc_valid,
    input  logic [INDEX_WIDTH-1:0] alloc_index,
    input  logic [35:0]  alloc_line,
    input  logic         alloc_way,
    input  logic [29:0]  alloc_other,

    output logic [COUNT-1:0] busy,
    output logic [35:0]  line [COUNT],
    output logic [COUNT-1:0] way,
    output logic         fill_pending,

    output logic         write_valid,
    output logic [INDEX_WIDTH-1:0] write_index,
    output logic [6:0]   write_set,
    output logic         write_way,
    output logic [35:0]  write_line,
    output logic [29:0]  write_tag,
    output logic [29:0]  write_other,
    output logic [127:0] write_data
);

    // ------------------------------------------------------------------------
    // Fill input register
    // ------------------------------------------------------------------------

    logic         fill_valid_q;
    logic [COUNT-1:0] fill_miss_q;
    logic         fill_error_q;
    logic [255:0] fill_data_q;
    logic         fill_clk;

    always_ff @(posedge clk_mem) begin
        if (!rst_mem_n) begin
            fill_valid_q <= 1'b0;
            fill_miss_q  <= '0;
            fill_error_q <= 1'b0;
        end else begin
            fill_valid_q <= fill_valid;
            fill_miss_q  <= fill_miss;
            fill_error_q <= fill_error;
        end
    end

    vaf_clock_gate u_fill_gate (
        .clk       (clk_mem),
        .enable    (fill_valid),
        .scan_en   (scan_en),
        .gated_clk (fill_clk)
    );

    always_ff @(posedge fill_clk) begin
        fill_data_q <= fill_data;
    end

    assign fill_pending = fill_valid_q;

    // ------------------------------------------------------------------------
    // Register state
    // ------------------------------------------------------------------------

    logic [COUNT-1:0] filled_q;
    logic [COUNT-1:0] poison_q;
    logic [6:0]       set_q   [COUNT];
    logic [28:0]      tag_q   [COUNT];
    logic [29:0]      other_q [COUNT];
    logic [127:0]     data_q  [COUNT];
    logic [COUNT-1:0] take_fill;
    logic [COUNT-1:0] buffer_clk;

    always_comb begin
        for (int index = 0; index < COUNT; index++) begin
            take_fill[index] = fill_valid_q && fill_miss_q[index] && busy[index] && !filled_q[index];
        end
    end

    // ------------------------------------------------------------------------
    // Write selection
    // ------------------------------------------------------------------------

    // Fill write owns the RAM slot
    logic [COUNT-1:0] write_request;

    assign write_request = busy & filled_q;
    assign write_valid   = |write_request;

    always_comb begin
        write_index = '0;
        for (int index = COUNT - 1; index >= 0; index--) begin
            if (write_request[index]) begin
                write_index = INDEX_WIDTH'(index);
            end
        end
    end

    assign write_set   = set_q[write_index];
    assign write_way   = way[write_index];
    assign write_line  = line[write_index];
    assign write_tag   = {poison_q[write_index], tag_q[write_index]};
    assign write_other = other_q[write_index];
    assign write_data  = data_q[write_index];

    // ------------------------------------------------------------------------
    // Allocation, fill and release
    // ------------------------------------------------------------------------

    always_ff @(posedge clk_mem) begin
        if (!rst_mem_n) begin
            busy     <= '0;
            filled_q <= '0;
            poison_q <= '0;
        end else begin
            for (int index = 0; index < COUNT; index++) begin
                if (alloc_valid && (alloc_index == INDEX_WIDTH'(index))) begin
                    busy[index]     <= 1'b1;
                    filled_q[index] <= 1'b0;
                    poison_q[index] <= 1'b0;
                end else if (write_valid && (write_index == INDEX_WIDTH'(index))) begin
                    busy[index]     <= 1'b0;
                    filled_q[index] <= 1'b0;
                end else if (take_fill[index]) begin
                    filled_q[index] <= 1'b1;
                    poison_q[index] <= fill_error_q;
                end
            end
        end
    end

    always_ff @(posedge clk_mem) begin
        for (int index = 0; index < COUNT; index++) begin
            if (alloc_valid && (alloc_index == INDEX_WIDTH'(index))) begin
                line[index]  <= alloc_line;
                set_q[index] <= alloc_line[6:0] ^ alloc_line[13:7];
                tag_q[index] <= alloc_line[35:7];
                way[index]   <= alloc_way;
            end
        end
    end

    // A busy register of the same set keeps the tag just written into the
    // other way, so its own row write later carries the newest copy.
    always_ff @(posedge clk_mem) begin
        for (int index = 0; index < COUNT; index++) begin
            if (alloc_valid && (alloc_index == INDEX_WIDTH'(index))) begin
                other_q[index] <= alloc_other;
            end else if (write_valid && (write_index != INDEX_WIDTH'(index)) && busy[index] && (set_q[index] == write_set)) begin
                other_q[index] <= write_tag;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Line buffers
    // ------------------------------------------------------------------------

    for (genvar index = 0; index < COUNT; index++) begin : g_buffer
        vaf_clock_gate u_buffer_gate (
            .clk       (clk_mem),
            .enable    (take_fill[index]),
            .scan_en   (scan_en),
            .gated_clk (buffer_clk[index])
        );

        logic [127:0] buffer_q;

        always_ff @(posedge buffer_clk[index]) begin
            buffer_q <= line[index][0] ? fill_data_q[255:128] : fill_data_q[127:0];
        end

        assign data_q[index] = buffer_q;
    end

endmodule
