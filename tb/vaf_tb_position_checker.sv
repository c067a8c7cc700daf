// ============================================================================
// vaf_tb_position_checker.sv    Binner port checker and position latency
// ============================================================================

module vaf_tb_position_checker (
    input  logic          clk_mem,
    input  logic          rst_mem_n,
    input  int            ready_percent,
    input  int            stall_period,
    input  int            stall_length,
    input  logic          latency_enable,
    input  logic          idx_valid,
    input  logic          idx_ready,
    input  logic [1:0]    idx_kind,
    input  logic [1:0]    idx_count,
    input  logic [127:0]  idx_data,
    input  logic          pos_valid,
    output logic          pos_ready,
    input  logic [1:0]    pos_mask,
    input  logic [255:0]  pos_data,
    output int            delivered,
    output int            pending,
    output logic          complete,
    output int            latency_max,
    output int            latency_count,
    output int            errors
);

    logic [127:0] expected [$];

    // elements owed by each accepted binning beat
    longint       owed_cycle [$];
    int           owed_elements [$];
    logic         owed_measure [$];

    logic [15:0]  enabled = 16'd0;
    longint       cycle = 0;
    longint       first_seen = 0;
    logic         armed = 1'b0;
    logic         reset_q = 1'b0;
    logic         waiting_q = 1'b0;
    logic [1:0]   mask_q = 2'd0;
    logic [255:0] data_q = 256'd0;
    int           seed = 1;

    // working counts, handed to the ports by <= after each edge
    int           taken = 0;
    int           owed = 0;
    int           latency_worst = 0;
    int           latency_taken = 0;
    int           failures = 0;
    logic [63:0]  random_state = 64'h0;

    initial begin
        pos_ready = 1'b0;
        delivered = 0;
        pending = 0;
        latency_max = 0;
        latency_count = 0;
        errors = 0;
        void'($value$plusargs("seed=%d", seed));
        random_state = 64'hA0761D6478BD642F ^ (64'(seed) << 16) ^ 64'h2;
        load_expected();
    end

    assign complete = delivered == expected.size() && pending == 0;

    function automatic logic [63:0] advance(input logic [63:0] state);
        logic [63:0] value;
        value = state;
        value = value ^ (value << 13);
        value = value ^ (value >> 7);
        value = value ^ (value << 17);
        return value;
    endfunction

    task automatic load_expected();
        string path;
        string name;
        string line;
        string word;
        int    file;
        int    fields;
        logic [127:0] data;

        if (!$value$plusargs("test=%s", name)) begin
            name = "workload";
        end
        path = {"tests/cases/", name, "/positions.txt"};
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("ERROR positions: cannot read %s", path);
            failures = failures + 1;
            errors = failures;
            return;
        end
        while ($fgets(line, file) > 0) begin
            word = "";
            fields = $sscanf(line, "%s", word);
            if (fields < 1 || word.len() == 0 || word.substr(0, 0) == "#") begin
                continue;
            end
            fields = $sscanf(line, "%h", data);
            expected.push_back(data);
        end
        $fclose(file);
    endtask

    task automatic fail(input string text);
        failures = failures + 1;
        if (failures <= 20) begin
            $display("ERROR positions at %0t, cycle %0d: %s", $realtime, cycle, text);
        end
    endtask

    task automatic take(input logic [127:0] element);
        int latency;

        if (owed_elements.size() == 0) begin
            fail($sformatf("element %0d %h arrived with no binning index owing it", taken, element));
        end else begin
            if (owed_measure[0]) begin
                latency = int'(first_seen - 1 - owed_cycle[0]);
                latency_taken = latency_taken + 1;
                if (latency > latency_worst) begin
                    latency_worst = latency;
                end
            end
            owed_elements[0] = owed_elements[0] - 1;
            owed = owed - 1;
            if (owed_elements[0] == 0) begin
                void'(owed_cycle.pop_front());
                void'(owed_elements.pop_front());
                void'(owed_measure.pop_front());
            end
        end
        if (taken >= expected.size()) begin
            fail($sformatf("element %h beyond the %0d expected", element, expected.size()));
        end else if (element !== expected[taken]) begin
            fail($sformatf("element %0d is %h, expected %h", taken, element, expected[taken]));
        end
        taken = taken + 1;
    endtask

    always @(posedge clk_mem) begin
        int elements;

        cycle = cycle + 1;
        if (armed) begin
            if (reset_q && pos_valid !== 1'b0) begin
                fail("pos_valid is not low in reset");
            end
            if (!reset_q && $isunknown(pos_valid)) begin
                fail("pos_valid is unknown");
            end
        end

        if (!rst_mem_n) begin
            // the stream starts over after the reset
            armed = 1'b1;
            taken = 0;
            owed = 0;
            enabled = 16'd0;
            owed_cycle.delete();
            owed_elements.delete();
            owed_measure.delete();
            waiting_q = 1'b0;
        end else if (armed) begin
            // index stream
            if (idx_valid && idx_ready) begin
                if (idx_kind == 2'd2 && !idx_data[76]) begin
                    enabled[idx_data[75:72]] = idx_data[69];
                end
                if (idx_kind == 2'd0) begin
                    elements = (int'(idx_count) + 1) * $countones(enabled);
                    if (elements > 0) begin
                        owed_cycle.push_back(cycle);
                        owed_elements.push_back(elements);
                        owed_measure.push_back(latency_enable);
                        owed = owed + elements;
                    end
                end
            end

            // a stalled beat stays as it was
            if (!reset_q && waiting_q) begin
                if (pos_valid !== 1'b1) begin
                    fail("pos_valid fell before pos_ready");
                end else if (pos_mask !== mask_q || pos_data !== data_q) begin
                    fail("pos_data or pos_mask changed while stalled");
                end
            end
            if (pos_valid === 1'b1) begin
                if (!waiting_q) begin
                    first_seen = cycle;
                end
                if (pos_mask !== 2'b01 && pos_mask !== 2'b11) begin
                    fail($sformatf("pos_mask is %b", pos_mask));
                end else if (pos_ready) begin
                    take(pos_data[127:0]);
                    if (pos_mask[1]) begin
                        take(pos_data[255:128]);
                    end
                end
            end
            waiting_q = pos_valid === 1'b1 && !pos_ready;
            mask_q = pos_mask;
            data_q = pos_data;
        end
        reset_q = !rst_mem_n;
        delivered <= taken;
        pending <= owed;
        latency_count <= latency_taken;
        latency_max <= latency_worst;
        errors <= failures;

        // binner back-pressure
        random_state = advance(random_state);
        if (stall_length > 0 && stall_period > 0 && (cycle % longint'(stall_period)) < longint'(stall_length)) begin
            pos_ready <= 1'b0;
        end else begin
            pos_ready <= int'(random_state[40:20] % 100) < ready_percent;
        end
    end

endmodule
