// ============================================================================
// vaf_sync.sv    Synchronizer wrapper with an optional late first stage
// ============================================================================

module vaf_sync #(
    parameter int          WIDTH = 1,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] data_in,
    output logic [WIDTH-1:0] data_out
);

    // An instance whose name holds the +late_sync pattern takes its input
    // through one more register, as a first stage that resolves every change
    // one edge later than a fast one would. That register has no reset, so
    // that the edge leaving reset still sees the input of the edge before.
    string            name = $sformatf("%m");
    string            pattern = "";
    logic             late = 1'b0;
    logic [WIDTH-1:0] stage_late;
    logic [WIDTH-1:0] stage_first;
    logic [WIDTH-1:0] stage_second;

    initial begin
        if ($value$plusargs("late_sync=%s", pattern) && pattern.len() > 0) begin
            for (int place = 0; place + pattern.len() <= name.len(); place++) begin
                late = late || name.substr(place, place + pattern.len() - 1) == pattern;
            end
        end
        if (late) begin
            $display("- late synchronizer %s", name);
        end
    end

    always_ff @(posedge clk) begin
        stage_late <= data_in;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_first  <= RESET_VALUE;
            stage_second <= RESET_VALUE;
        end else begin
            stage_first  <= late ? stage_late : data_in;
            stage_second <= stage_first;
        end
    end

    assign data_out = stage_second;

endmodule
