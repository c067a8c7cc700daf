// ============================================================================
// vaf_top_result_fifo.sv    Landing buffer of one slice's binning results
// ============================================================================

module vaf_top_result_fifo #(
    parameter int DEPTH = 3
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         rst_port_n,

    input  logic         push_valid,
    input  logic [127:0] push_data,

    output logic         first_valid,
    output logic [127:0] first_data,
    output logic         second_valid,
    output logic [127:0] second_data,
    input  logic [1:0]   pop_count
);

    localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

    logic [DEPTH-1:0][127:0] entry_q;
    logic [DEPTH-1:0]        write_q;
    logic [DEPTH-1:0]        read_q;
    logic [DEPTH-1:0]        read_second;
    logic [COUNT_WIDTH-1:0]  count_q;
    logic                    landed_q;
    logic [DEPTH-1:0]        write_position;
    logic                    full;

    assign read_second = {read_q[DEPTH-2:0], read_q[DEPTH-1]};

    // Read ports, one-hot select
    always_comb begin
        first_data  = '0;
        second_data = '0;
        for (int e = 0; e < DEPTH; e++) begin
            first_data  = first_data | ({128{read_q[e]}} & entry_q[e]);
            second_data = second_data | ({128{read_second[e]}} & entry_q[e]);
        end
    end

    // The landing flag has no reset, to keep logic off the long wire. The
    // slice branch clears res_valid in the same cycle, so the flag is low
    // long before the buffer leaves reset.
    always_ff @(posedge clk) begin
        landed_q <= push_valid;
    end

    // A landed result is valid at once and enters the count and pointers a
    // cycle later, so it can be taken in the cycle after it lands.
    assign first_valid    = (count_q != '0) || landed_q;
    assign second_valid   = (count_q > COUNT_WIDTH'(1)) || ((count_q == COUNT_WIDTH'(1)) && landed_q);
    assign write_position = landed_q ? {write_q[DEPTH-2:0], write_q[DEPTH-1]} : write_q;
    assign full           = ((count_q + COUNT_WIDTH'(landed_q)) == COUNT_WIDTH'(DEPTH));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_q <= DEPTH'(1);
            read_q  <= DEPTH'(1);
            count_q <= '0;
        end else begin
            write_q <= write_position;
            if (pop_count == 2'd1) begin
                read_q <= read_second;
            end else if (pop_count == 2'd2) begin
                read_q <= {read_second[DEPTH-2:0], read_second[DEPTH-1]};
            end
            count_q <= count_q + COUNT_WIDTH'(landed_q) - COUNT_WIDTH'(pop_count);
        end
    end

    // The slice counts the places, so a result never lands on a full buffer.
    // The check is off while either reset is low, since the branch reset
    // powers up unknown and follows the port reset.
    assert property (@(posedge clk) disable iff (!rst_n || !rst_port_n) !(landed_q && (count_q == COUNT_WIDTH'(DEPTH))))
        else $error("binning result with no free place");

    // Free entry takes res_data every cycle
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
        always_ff @(posedge clk) begin
            if (write_position[e] && !full) begin
                entry_q[e] <= push_data;
            end
        end
    end

endmodule
