// ============================================================================
// vaf_top_result_fifo.sv    Binning results of one slice, two read ports
// ============================================================================

// Every entry is reserved when its lookup is granted, so the slice never
// pushes into a full buffer. The newest result bypasses the storage when the
// reader takes it at once.
module vaf_top_result_fifo #(
    parameter int DEPTH = 4
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         push_valid,
    input  logic [127:0] push_data,

    output logic         first_valid,
    output logic [127:0] first_data,
    output logic         second_valid,
    output logic [127:0] second_data,
    input  logic [1:0]   pop_count
);

    localparam int POINTER_WIDTH = $clog2(DEPTH);

    logic [DEPTH-1:0][127:0]  entry_q;
    logic [POINTER_WIDTH-1:0] read_q;
    logic [POINTER_WIDTH-1:0] write_q;
    logic [POINTER_WIDTH:0]   count_q;
    logic [POINTER_WIDTH-1:0] read_second;
    logic                     bypass;
    logic                     store;
    logic [1:0]               take;

    assign read_second = read_q + 1'b1;

    assign first_valid  = (count_q != '0) || push_valid;
    assign first_data   = (count_q == '0) ? push_data : entry_q[read_q];
    assign second_valid = (count_q > (POINTER_WIDTH+1)'(1)) || ((count_q == (POINTER_WIDTH+1)'(1)) && push_valid);
    assign second_data  = (count_q == (POINTER_WIDTH+1)'(1)) ? push_data : entry_q[read_second];

    // The push is taken straight from the port when every stored entry goes too
    assign bypass = push_valid && (((count_q == '0) && (pop_count != 2'd0)) || ((count_q == (POINTER_WIDTH+1)'(1)) && (pop_count == 2'd2)));
    assign store  = push_valid && !bypass;
    assign take   = pop_count - 2'(bypass);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_q  <= '0;
            write_q <= '0;
            count_q <= '0;
        end else begin
            read_q  <= read_q + POINTER_WIDTH'(take);
            write_q <= write_q + POINTER_WIDTH'(store);
            count_q <= count_q + (POINTER_WIDTH+1)'(push_valid) - (POINTER_WIDTH+1)'(pop_count);
        end
    end

    always_ff @(posedge clk) begin
        if (store) begin
            entry_q[write_q] <= push_data;
        end
    end

endmodule
