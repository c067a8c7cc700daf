// ============================================================================
// vaf_top_link.sv    Port registers of one varying credit link
// ============================================================================

module vaf_top_link (
    input  logic         clk_shd,
    input  logic         rst_port_n,

    // Slice side
    input  logic         slice_valid,
    input  logic [127:0] slice_data,
    output logic         slice_credit,

    // Port side
    output logic         vry_valid,
    output logic [127:0] vry_data,
    input  logic         vry_credit
);

    logic         valid_q;
    logic [127:0] data_q;
    logic         credit_q;

    // The raw rst_shd_n resets these registers, so vry_valid is low from the
    // first edge of the reset. The first credit reaches the slice in the
    // cycle its branch releases.
    always_ff @(posedge clk_shd) begin
        if (!rst_port_n) begin
            valid_q  <= 1'b0;
            credit_q <= 1'b0;
        end else begin
            valid_q  <= slice_valid;
            credit_q <= vry_credit;
        end
    end

    always_ff @(posedge clk_shd) begin
        if (slice_valid) begin
            data_q <= slice_data;
        end
    end

    assign vry_valid    = valid_q;
    assign vry_data     = data_q;
    assign slice_credit = credit_q;

endmodule
