// ============================================================================
// vaf_top_lookup_queue.sv    Lookup queue written straight from the adder
// ============================================================================

module vaf_top_lookup_queue #(
    parameter int WIDTH = 46,
    parameter int DEPTH = 3
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             clear,

    input  logic             push_valid,
    input  logic [WIDTH-1:0] push_data,

    output logic             head_valid,
    output logic [WIDTH-1:0] head_data,
    input  logic             pop
);

    localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

    // Edge 2 registers of the lane
    logic [DEPTH-1:0][WIDTH-1:0] entry_q;
    logic [DEPTH-1:0]            write_q;
    logic [DEPTH-1:0]            read_q;
    logic [COUNT_WIDTH-1:0]      count_q;

    always_comb begin
        head_data = '0;
        for (int e = 0; e < DEPTH; e++) begin
            head_data = head_data | ({WIDTH{read_q[e]}} & entry_q[e]);
        end
    end

    assign head_valid = (count_q != '0);

    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            write_q <= DEPTH'(1);
            read_q  <= DEPTH'(1);
            count_q <= '0;
        end else begin
            if (push_valid) begin
                write_q <= {write_q[DEPTH-2:0], write_q[DEPTH-1]};
            end
            if (pop) begin
                read_q <= {read_q[DEPTH-2:0], read_q[DEPTH-1]};
            end
            count_q <= count_q + COUNT_WIDTH'(push_valid) - COUNT_WIDTH'(pop);
        end
    end

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
        always_ff @(posedge clk) begin
            if (push_valid && write_q[e]) begin
                entry_q[e] <= push_data;
            end
        end
    end

endmodule
