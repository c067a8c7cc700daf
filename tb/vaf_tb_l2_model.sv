// ============================================================================
// vaf_tb_l2_model.sv    GPU L2 read port model with AXI checks
// ============================================================================

module vaf_tb_l2_model (
    input  logic          clk_mem,
    input  logic          rst_mem_n,
    input  int            delay_min,
    input  int            delay_max,
    input  int            arready_percent,
    input  logic          any_order,
    input  logic          alias_responses,
    input  logic [34:0]   slow_first,
    input  logic [34:0]   slow_last,
    input  int            slow_delay,
    input  logic          axi_arvalid,
    output logic          axi_arready,
    input  logic [39:0]   axi_araddr,
    input  logic [4:0]    axi_arid,
    output logic          axi_rvalid,
    input  logic          axi_rready,
    output logic [255:0]  axi_rdata,
    output logic [4:0]    axi_rid,
    output logic [1:0]    axi_rresp,
    input  logic          write_valid,
    input  logic [34:0]   write_block,
    input  logic [255:0]  write_data,
    input  logic          write_error,
    output int            reads,
    output int            beats,
    output int            outstanding,
    output int            errors
);

    // memory image
    logic [255:0] memory [logic [34:0]];
    logic         poisoned [logic [34:0]];
    logic [255:0] initial_memory [logic [34:0]];
    logic         initial_poisoned [logic [34:0]];

    // reads in flight, by ID
    logic         busy [32];
    longint       due [32];
    longint       order [32];
    logic [255:0] answer [32];
    logic         failed [32];
    logic [34:0]  block_of [32];
    int           block_delay [logic [34:0]];
    int           block_reads_most [logic [34:0]];
    int           block_reads [logic [34:0]];

    longint       cycle = 0;
    longint       sequence_number = 0;
    logic         armed = 1'b0;
    logic         reset_q = 1'b0;
    logic         waiting_q = 1'b0;
    logic [39:0]  address_q = 40'd0;
    logic [4:0]   id_q = 5'd0;
    int           seed = 1;

    // working counts, handed to the ports by <= after each edge
    int           read_count = 0;
    int           beat_count = 0;
    int           in_flight = 0;
    int           failures = 0;
    logic [63:0]  random_state = 64'h0;
    logic         trace = 1'b0;

    initial begin
        trace = $test$plusargs("trace");
        axi_arready = 1'b0;
        axi_rvalid = 1'b0;
        axi_rdata = 256'd0;
        axi_rid = 5'd0;
        axi_rresp = 2'd0;
        reads = 0;
        beats = 0;
        outstanding = 0;
        errors = 0;
        for (int id = 0; id < 32; id++) begin
            busy[id] = 1'b0;
            due[id] = 0;
            order[id] = 0;
            answer[id] = 256'd0;
            failed[id] = 1'b0;
            block_of[id] = 35'd0;
        end
        void'($value$plusargs("seed=%d", seed));
        random_state = 64'hD1B54A32D192ED03 ^ (64'(seed) << 24) ^ 64'h12;
        load_memory();
    end

    function automatic logic [63:0] advance(input logic [63:0] state);
        logic [63:0] value;
        value = state;
        value = value ^ (value << 13);
        value = value ^ (value >> 7);
        value = value ^ (value << 17);
        return value;
    endfunction

    function automatic int draw(input int range_size);
        random_state = advance(random_state);
        return int'(random_state[50:20] % 31'(range_size));
    endfunction

    task automatic load_memory();
        string path;
        string name;
        string line;
        string word;
        string flag;
        int    file;
        int    fields;
        int    delay;
        logic [34:0]  block;
        logic [255:0] data;

        if (!$value$plusargs("test=%s", name)) begin
            name = "workload";
        end
        path = {"tests/cases/", name, "/memory.txt"};
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("ERROR l2: cannot read %s", path);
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
            flag = "";
            fields = $sscanf(line, "%h %h %s", block, data, flag);
            initial_memory[block] = data;
            initial_poisoned[block] = flag == "E";
        end
        $fclose(file);
        memory = initial_memory;
        poisoned = initial_poisoned;

        // fixed delays of single blocks
        path = {"tests/cases/", name, "/bench.txt"};
        file = $fopen(path, "r");
        if (file != 0) begin
            while ($fgets(line, file) > 0) begin
                word = "";
                fields = $sscanf(line, "%s", word);
                if (word == "delay") begin
                    fields = $sscanf(line, "%s %h %d", word, block, delay);
                    block_delay[block] = delay;
                end else if (word == "reads") begin
                    fields = $sscanf(line, "%s %h %d", word, block, delay);
                    block_reads_most[block] = delay;
                    block_reads[block] = 0;
                end
            end
            $fclose(file);
        end
    endtask

    function automatic logic [255:0] read_block(input logic [34:0] block);
        return memory.exists(block) ? memory[block] : 256'd0;
    endfunction

    function automatic logic read_error(input logic [34:0] block);
        return poisoned.exists(block) ? poisoned[block] : 1'b0;
    endfunction

    task automatic fail(input string text);
        failures = failures + 1;
        if (failures <= 20) begin
            $display("ERROR l2 at %0t, cycle %0d: %s", $realtime, cycle, text);
        end
    endtask

    always @(posedge clk_mem) begin
        int     chosen;
        int     ready_count;
        longint oldest;
        int     delay;
        logic   reused;

        cycle = cycle + 1;

        // AXI rules seen at this edge
        if (armed) begin
            if (reset_q && axi_arvalid !== 1'b0) begin
                fail("axi_arvalid is not low in reset");
            end
            if (reset_q && axi_rready !== 1'b0) begin
                fail("axi_rready is not low in reset");
            end
            if (!reset_q && ($isunknown(axi_arvalid) || $isunknown(axi_rready))) begin
                fail("axi_arvalid or axi_rready is unknown");
            end
            if (!reset_q && rst_mem_n && waiting_q) begin
                if (axi_arvalid !== 1'b1) begin
                    fail("axi_arvalid fell before axi_arready");
                end else if (axi_araddr !== address_q || axi_arid !== id_q) begin
                    fail($sformatf("AR changed while stalled: %h/%0d became %h/%0d", address_q, id_q, axi_araddr,
                                   axi_arid));
                end
            end
        end
        if (!rst_mem_n) begin
            armed = 1'b1;
        end

        if (write_valid) begin
            memory[write_block] = write_data;
            poisoned[write_block] = write_error;
            if (trace) begin
                $display("trace %0t: block %h rewritten in the L2 at clk_mem cycle %0d", $realtime, write_block, cycle);
            end
        end

        if (!rst_mem_n) begin
            // AXI reset drops every read
            if (!reset_q) begin
                memory = initial_memory;
                poisoned = initial_poisoned;
                foreach (block_reads[block]) begin
                    block_reads[block] = 0;
                end
            end
            for (int id = 0; id < 32; id++) begin
                busy[id] = 1'b0;
            end
            in_flight = 0;
            axi_rvalid <= 1'b0;
            waiting_q = 1'b0;
        end else if (armed) begin
            // An ID is free again only after the edge that accepts its R beat, while a second read of one
            // block may start in that same edge.
            reused = axi_arvalid && axi_arready && busy[axi_arid];

            // data handshake
            if (axi_rvalid && axi_rready) begin
                busy[axi_rid] = 1'b0;
                beat_count = beat_count + 1;
                in_flight = in_flight - 1;
            end

            // address handshake
            if (axi_arvalid && axi_arready) begin
                if (axi_araddr[4:0] != 5'd0) begin
                    fail($sformatf("axi_araddr %h is not 32-byte aligned", axi_araddr));
                end
                for (int id = 0; id < 32; id++) begin
                    if (busy[id] && block_of[id] == axi_araddr[39:5] && !(reused && id == int'(axi_arid))) begin
                        fail($sformatf("second read of block %h while read %0d of it has no R beat", axi_araddr[39:5],
                                       id));
                    end
                end
                if (reused) begin
                    fail($sformatf("axi_arid %0d reused before its R beat", axi_arid));
                end else begin
                    delay = delay_min + draw(delay_max - delay_min + 1);
                    if (axi_araddr[39:5] >= slow_first && axi_araddr[39:5] <= slow_last) begin
                        delay = slow_delay;
                    end
                    if (block_delay.exists(axi_araddr[39:5])) begin
                        delay = block_delay[axi_araddr[39:5]];
                    end
                    if (trace && axi_araddr[39:5] >= slow_first && axi_araddr[39:5] <= slow_last) begin
                        $display("trace %0t: read %0d of block %h at clk_mem cycle %0d", $realtime, axi_arid,
                                 axi_araddr[39:5], cycle);
                    end
                    if (block_reads_most.exists(axi_araddr[39:5])) begin
                        block_reads[axi_araddr[39:5]] = block_reads[axi_araddr[39:5]] + 1;
                        if (block_reads[axi_araddr[39:5]] > block_reads_most[axi_araddr[39:5]]) begin
                            fail($sformatf("block %h read %0d times, the case allows %0d", axi_araddr[39:5],
                                           block_reads[axi_araddr[39:5]], block_reads_most[axi_araddr[39:5]]));
                        end
                    end
                    busy[axi_arid] = 1'b1;
                    due[axi_arid] = cycle + longint'(delay);
                    order[axi_arid] = sequence_number;
                    answer[axi_arid] = read_block(axi_araddr[39:5]);
                    failed[axi_arid] = read_error(axi_araddr[39:5]);
                    block_of[axi_arid] = axi_araddr[39:5];
                    sequence_number = sequence_number + 1;
                    read_count = read_count + 1;
                    in_flight = in_flight + 1;
                end
            end
            waiting_q = axi_arvalid && !axi_arready;
            address_q = axi_araddr;
            id_q = axi_arid;

            // next R beat
            if (!axi_rvalid || axi_rready) begin
                chosen = -1;
                ready_count = 0;
                oldest = -1;
                for (int id = 0; id < 32; id++) begin
                    if (busy[id] && (oldest < 0 || order[id] < order[oldest])) begin
                        oldest = id;
                    end
                end
                if (any_order) begin
                    for (int id = 0; id < 32; id++) begin
                        if (busy[id] && due[id] <= cycle + 1) begin
                            ready_count = ready_count + 1;
                        end
                    end
                    if (ready_count > 0) begin
                        ready_count = draw(ready_count);
                        for (int id = 0; id < 32; id++) begin
                            if (busy[id] && due[id] <= cycle + 1) begin
                                if (ready_count == 0) begin
                                    chosen = id;
                                end
                                ready_count = ready_count - 1;
                            end
                        end
                    end
                end else if (oldest >= 0 && due[oldest] <= cycle + 1) begin
                    chosen = int'(oldest);
                end
                if (chosen >= 0) begin
                    axi_rvalid <= 1'b1;
                    axi_rid <= 5'(chosen);
                    axi_rdata <= answer[chosen];
                    if (failed[chosen]) begin
                        axi_rresp <= alias_responses && draw(2) == 1 ? 2'd3 : 2'd2;
                    end else begin
                        axi_rresp <= alias_responses && draw(2) == 1 ? 2'd1 : 2'd0;
                    end
                    due[chosen] = longint'(64'h7FFF_FFFF_FFFF_FFFF);
                end else begin
                    random_state = advance(random_state);
                    axi_rvalid <= 1'b0;
                    axi_rid <= random_state[4:0];
                    axi_rdata <= {4{random_state}};
                    axi_rresp <= random_state[6:5];
                end
            end
        end

        reset_q = !rst_mem_n;
        reads <= read_count;
        beats <= beat_count;
        outstanding <= in_flight;
        errors <= failures;
        axi_arready <= draw(100) < arready_percent;
    end

endmodule
