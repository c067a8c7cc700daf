// ============================================================================
// vaf_top_queue.sv    Fall-through queue with occupancy look-ahead
// ============================================================================

module vaf_top_queue #(
    parameter int WIDTH = 46,
    parameter int DEPTH = 4
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    clear,

    input  logic                    push_valid,
    input  logic [WIDTH-1:0]        push_data,

    output logic                    head_valid,
    output logic [WIDTH-1:0]        head_data,
    input  logic                    pop,

    output logic                    empty,
    output logic                    full,
    output logic [$clog2(DEPTH):0]  count_next
);

    localparam int POINTER_WIDTH = $clog2(DEPTH);

    logic [DEPTH-1:0][WIDTH-1:0] entry_q;
    logic [POINTER_WIDTH-1:0]    read_q;
    logic [POINTER_WIDTH-1:0]    write_q;
    logic [POINTER_WIDTH:0]      count_q;
    logic                        store;
    logic                        take;

    assign empty      = (count_q == '0);
    assign full       = (count_q == (POINTER_WIDTH+1)'(DEPTH));
    assign head_valid = !empty || push_valid;
    assign head_data  = empty ? push_data : entry_q[read_q];

    // Fall-through bypass
    assign store      = push_valid && !(empty && pop);
    assign take       = pop && !empty;
    assign count_next = count_q + (POINTER_WIDTH+1)'(store) - (POINTER_WIDTH+1)'(take);

    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            read_q  <= '0;
            write_q <= '0;
            count_q <= '0;
        end else begin
            if (store) begin
                write_q <= (write_q == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_q + 1'b1;
            end
            if (take) begin
                read_q <= (read_q == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_q + 1'b1;
            end
            count_q <= count_next;
        end
    end

    always_ff @(posedge clk) begin
        if (store) begin
            entry_q[write_q] <= push_data;
        end
    end

endmodule
