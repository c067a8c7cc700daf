// ============================================================================
// vaf_tb_stream_driver.sv    Index stream source from a case's stream.txt
// ============================================================================

module vaf_tb_stream_driver (
    input  logic          clk_mem,
    input  logic          rst_mem_n,
    input  logic          rst_shd_n,
    input  int            packet_limit,
    input  int            idle_percent,
    input  logic          tile_hold,
    input  logic          quiet,
    output logic          idx_valid,
    input  logic          idx_ready,
    output logic [1:0]    idx_kind,
    output logic [1:0]    idx_count,
    output logic [127:0]  idx_data,
    output logic          write_valid,
    output logic [34:0]   write_block,
    output logic [255:0]  write_data,
    output logic          write_error,
    output int            accepted,
    output int            packets,
    output logic          finished,
    output logic          presenting_tile,
    output int            errors
);

    // stream items
    logic         item_write [$];
    logic [1:0]   item_kind [$];
    logic [1:0]   item_count [$];
    logic [127:0] item_data [$];
    logic [34:0]  item_block [$];
    logic [255:0] item_block_data [$];
    logic         item_error [$];
    logic         item_flushed [$];

    // rewrites that take effect with the next cache invalidate
    int           writes_waiting [$];
    logic         flush_armed = 1'b0;
    logic         writes_released = 1'b0;

    int           next_item = 0;
    logic         armed = 1'b0;
    logic         reset_q = 1'b0;
    int           seed = 1;

    // working counts, handed to the ports by <= after each edge
    int           accepted_count = 0;
    int           failures = 0;
    logic [63:0]  random_state = 64'h0;

    initial begin
        idx_valid = 1'b0;
        idx_kind = 2'd0;
        idx_count = 2'd0;
        idx_data = 128'd0;
        write_valid = 1'b0;
        write_block = 35'd0;
        write_data = 256'd0;
        write_error = 1'b0;
        accepted = 0;
        packets = 0;
        errors = 0;
        load_stream();
        finished = item_write.size() == 0;
        void'($value$plusargs("seed=%d", seed));
        random_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) << 20) ^ 64'h5EED0001;
    end

    function automatic logic [63:0] advance(input logic [63:0] state);
        logic [63:0] value;
        value = state;
        value = value ^ (value << 13);
        value = value ^ (value >> 7);
        value = value ^ (value << 17);
        return value;
    endfunction

    function automatic int percent_draw();
        random_state = advance(random_state);
        return int'(random_state[40:20] % 100);
    endfunction

    task automatic load_stream();
        string path;
        string name;
        string line;
        string word;
        int    file;
        int    fields;
        int    kind;
        int    count;
        logic [127:0] data;
        logic [34:0]  block;
        logic [255:0] block_data;
        string        flag;

        if (!$value$plusargs("test=%s", name)) begin
            name = "workload";
        end
        path = {"tests/cases/", name, "/stream.txt"};
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("ERROR stream: cannot read %s", path);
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
            if (word == "P") begin
                fields = $sscanf(line, "%s %d %d %h", word, kind, count, data);
                item_write.push_back(1'b0);
                item_kind.push_back(kind[1:0]);
                item_count.push_back(count[1:0]);
                item_data.push_back(data);
                item_block.push_back(35'd0);
                item_block_data.push_back(256'd0);
                item_error.push_back(1'b0);
                packets = packets + 1;
            end else if (word == "W") begin
                flag = "";
                fields = $sscanf(line, "%s %h %h %s", word, block, block_data, flag);
                item_write.push_back(1'b1);
                item_kind.push_back(2'd0);
                item_count.push_back(2'd0);
                item_data.push_back(128'd0);
                item_block.push_back(block);
                item_block_data.push_back(block_data);
                item_error.push_back(flag == "E");
            end else begin
                $display("ERROR stream: unknown line in %s: %s", path, line);
                failures = failures + 1;
                errors = failures;
            end
        end
        $fclose(file);

        for (int item = 0; item < item_write.size(); item++) begin
            item_flushed.push_back(1'b0);
            if (item_write[item]) begin
                for (int later = item + 1; later < item_write.size(); later++) begin
                    if (!item_write[later] && item_kind[later] == 2'd3 && item_data[later][1:0] == 2'd0) begin
                        item_flushed[item] = 1'b1;
                        break;
                    end
                end
            end
        end
    endtask

    task automatic fail(input string text);
        failures = failures + 1;
        if (failures <= 20) begin
            $display("ERROR stream at %0t: %s", $realtime, text);
        end
    endtask

    function automatic logic is_tile(input int item);
        return !item_write[item] && item_kind[item] == 2'd3 && item_data[item][1:0] == 2'd1;
    endfunction

    assign presenting_tile = idx_valid && idx_kind == 2'd3 && idx_data[1:0] == 2'd1;

    // Packet order and pacing
    always @(posedge clk_mem) begin
        logic held;
        logic allowed;
        logic took;

        // idx_ready is low from the first reset edge on
        if (armed && reset_q && idx_ready !== 1'b0) begin
            fail("idx_ready is not low in reset");
        end
        if (armed && !reset_q && $isunknown(idx_ready)) begin
            fail("idx_ready is unknown");
        end
        armed = armed || !rst_mem_n;
        reset_q = !rst_mem_n;

        write_valid <= 1'b0;
        held = 1'b0;
        took = 1'b0;

        if (!rst_mem_n) begin
            next_item = 0;
            accepted_count = 0;
            writes_waiting.delete();
            flush_armed = 1'b0;
            writes_released = 1'b0;
        end else begin
            if (armed && idx_valid && idx_ready) begin
                if (flush_armed) begin
                    writes_released = 1'b1;
                    flush_armed = 1'b0;
                end
                if (idx_kind == 2'd3 && idx_data[1:0] == 2'd0 && writes_waiting.size() > 0) begin
                    flush_armed = 1'b1;
                end
                accepted_count = accepted_count + 1;
                next_item = next_item + 1;
                took = 1'b1;
            end else if (idx_valid) begin
                held = 1'b1;
            end

            // A rewrite followed by a cache invalidate reaches the L2 when the packet after that invalidate is
            // accepted, since the block takes it only once every earlier lookup and read has finished. The
            // packets behind wait until every such rewrite is in.
            while (next_item < item_write.size() && item_write[next_item] && item_flushed[next_item]) begin
                writes_waiting.push_back(next_item);
                next_item = next_item + 1;
            end
            if (writes_released && writes_waiting.size() > 0) begin
                write_valid <= 1'b1;
                write_block <= item_block[writes_waiting[0]];
                write_data <= item_block_data[writes_waiting[0]];
                write_error <= item_error[writes_waiting[0]];
                void'(writes_waiting.pop_front());
            end else if (!held && !took && next_item < item_write.size() && item_write[next_item] && quiet) begin
                write_valid <= 1'b1;
                write_block <= item_block[next_item];
                write_data <= item_block_data[next_item];
                write_error <= item_error[next_item];
                next_item = next_item + 1;
            end
            if (writes_waiting.size() == 0) begin
                writes_released = 1'b0;
            end
        end

        if (!held) begin
            allowed = next_item < item_write.size() && !item_write[next_item] && accepted_count < packet_limit
                      && !writes_released;
            if (allowed && is_tile(next_item) && (tile_hold || !rst_shd_n)) begin
                allowed = 1'b0;
            end
            if (allowed && idle_percent > 0 && percent_draw() < idle_percent) begin
                allowed = 1'b0;
            end
            if (allowed) begin
                idx_valid <= 1'b1;
                idx_kind <= item_kind[next_item];
                idx_count <= item_count[next_item];
                idx_data <= item_data[next_item];
            end else begin
                random_state = advance(random_state);
                idx_valid <= 1'b0;
                idx_kind <= random_state[1:0];
                idx_count <= random_state[3:2];
                idx_data <= {random_state, ~random_state};
            end
        end

        accepted <= accepted_count;
        finished <= next_item >= item_write.size();
        errors <= failures;
    end

endmodule
