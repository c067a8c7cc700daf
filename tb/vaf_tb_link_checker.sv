// ============================================================================
// vaf_tb_link_checker.sv    Varying link receiver, credit source and checker
// ============================================================================

module vaf_tb_link_checker #(
    parameter int LINK = 0
) (
    input  logic          clk_mem,
    input  logic          clk_shd,
    input  logic          rst_mem_n,
    input  logic          rst_shd_n,
    input  logic          shd_reset_next_n,
    input  int            tail_beats,
    input  int            credit_percent,
    input  int            credit_limit,
    input  logic          latency_enable,
    input  logic          idx_valid,
    input  logic          idx_ready,
    input  logic [1:0]    idx_kind,
    input  logic [1:0]    idx_count,
    input  logic [127:0]  idx_data,
    input  logic          vry_valid,
    input  logic [127:0]  vry_data,
    output logic          vry_credit,
    output int            delivered,
    output int            pending,
    output logic          complete,
    output int            latency_max_ps,
    output int            latency_count,
    output int            errors
);

    localparam int RING = 4096;

    typedef enum logic [1:0] {
        WAITING,
        SYNCED,
        TAIL
    } link_state_t;

    // expected beats, with the place of every tile-start marker
    logic [127:0] expected [$];
    logic         marker [$];
    int           marker_item [$];

    // vertices owed to this link, written on clk_mem and read on clk_shd
    realtime      ring_time [RING];
    int           ring_beats [RING];
    logic         ring_measure [RING];
    int           ring_start [RING];
    int           ring_write = 0;
    int           owed_total = 0;

    // clk_mem side
    logic [15:0]  enabled = 16'd0;
    logic         running = 1'b0;
    logic         aborted = 1'b1;
    int           tiles = 0;
    int           resync_count = 0;
    int           resync_tile = 0;
    int           resync_ring = 0;
    logic         mem_armed = 1'b0;
    logic         mem_reset_taken = 1'b0;
    int           mem_failures = 0;
    int           mem_errors = 0;

    // clk_shd side
    link_state_t  state = WAITING;
    int           item = 0;
    int           resync_seen = 0;
    int           ring_read = 0;
    int           taken_in_entry = 0;
    int           credits = 0;
    int           beats = 0;
    logic         mem_reset_seen = 1'b0;
    int           tail_left = 0;
    logic         shd_armed = 1'b0;
    logic         shd_reset_q = 1'b0;
    realtime      last_edge = 0.0;
    longint       shd_cycle = 0;
    int           received = 0;
    int           latency_taken = 0;
    int           latency_worst_ps = 0;
    int           shd_failures = 0;
    int           shd_errors = 0;

    // receiver state as the other processes see it, updated after each clk_shd edge
    logic         receiver_synced = 1'b0;
    int           receiver_read = 0;
    int           receiver_taken = 0;
    int           seed = 1;
    logic [63:0]  random_state = 64'h0;

    initial begin
        vry_credit = 1'b0;
        complete = 1'b1;
        delivered = 0;
        latency_max_ps = 0;
        latency_count = 0;
        void'($value$plusargs("seed=%d", seed));
        random_state = 64'hE7037ED1A0B428DB ^ (64'(seed) << 12) ^ 64'(LINK + 3);
        load_expected();
    end

    assign errors = mem_errors + shd_errors;

    always_comb begin
        if (!receiver_synced || receiver_read == ring_write) begin
            pending = 0;
        end else begin
            pending = owed_total - ring_start[receiver_read % RING] - receiver_taken;
        end
    end

    function automatic logic [63:0] advance(input logic [63:0] current);
        logic [63:0] value;
        value = current;
        value = value ^ (value << 13);
        value = value ^ (value >> 7);
        value = value ^ (value << 17);
        return value;
    endfunction

    function automatic int item_after_markers(input int start);
        int place;
        place = start;
        while (place < expected.size() && marker[place]) begin
            place = place + 1;
        end
        return place;
    endfunction

    task automatic load_expected();
        string path;
        string name;
        string line;
        string word;
        int    file;
        int    fields;
        int    tile;
        logic [127:0] data;

        if (!$value$plusargs("test=%s", name)) begin
            name = "workload";
        end
        path = $sformatf("tests/cases/%s/vry%0d.txt", name, LINK);
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("ERROR link %0d: cannot read %s", LINK, path);
            mem_failures = mem_failures + 1;
            return;
        end
        while ($fgets(line, file) > 0) begin
            word = "";
            fields = $sscanf(line, "%s", word);
            if (fields < 1 || word.len() == 0 || word.substr(0, 0) == "#") begin
                continue;
            end
            if (word == "T") begin
                fields = $sscanf(line, "%s %d", word, tile);
                if (tile != marker_item.size()) begin
                    $display("ERROR link %0d: tile marker %0d out of order in %s", LINK, tile, path);
                    mem_failures = mem_failures + 1;
                end
                marker_item.push_back(expected.size());
                expected.push_back(128'd0);
                marker.push_back(1'b1);
            end else begin
                fields = $sscanf(line, "%h", data);
                expected.push_back(data);
                marker.push_back(1'b0);
            end
        end
        $fclose(file);
    endtask

    // Index stream on clk_mem. Whatever the clk_shd side reads is stored by <= from working copies, so no
    // process on an edge sees it half updated.
    always @(posedge clk_mem) begin
        int count;
        int place;
        int owed;

        place = ring_write;
        owed = owed_total;

        if (!rst_mem_n) begin
            mem_armed = 1'b1;
            enabled = 16'd0;
            running = 1'b0;
            aborted = 1'b1;
            tiles = 0;
        end else if (mem_armed) begin
            if (!rst_shd_n) begin
                running = 1'b0;
                aborted = 1'b1;
            end
            if (idx_valid && idx_ready) begin
                if (idx_kind == 2'd2 && idx_data[76]) begin
                    enabled[idx_data[75:72]] = idx_data[69];
                end
                if (idx_kind == 2'd3 && idx_data[1:0] == 2'd1) begin
                    if (!rst_shd_n) begin
                        mem_failures = mem_failures + 1;
                        $display("ERROR link %0d at %0t: the bench sent a tile start in a clk_shd reset", LINK,
                                 $realtime);
                    end else if (aborted) begin
                        resync_tile <= tiles;
                        resync_ring <= place;
                        resync_count <= resync_count + 1;
                        aborted = 1'b0;
                    end
                    running = 1'b1;
                    tiles = tiles + 1;
                end
                if (idx_kind == 2'd1 && running) begin
                    count = $countones(enabled);
                    for (int lane = 0; lane <= int'(idx_count); lane++) begin
                        if (idx_data[32 * lane +: 3] == 3'(LINK) && count > 0) begin
                            ring_time[place % RING] <= $realtime;
                            ring_beats[place % RING] <= count;
                            ring_measure[place % RING] <= latency_enable;
                            ring_start[place % RING] <= owed;
                            owed = owed + count;
                            place = place + 1;
                        end
                    end
                end
            end
        end
        ring_write <= place;
        owed_total <= owed;
        mem_reset_taken <= !rst_mem_n;
        mem_errors <= mem_failures;
    end

    task automatic fail(input string text);
        shd_failures = shd_failures + 1;
        if (shd_failures <= 20) begin
            $display("ERROR link %0d at %0t, clk_shd cycle %0d: %s", LINK, $realtime, shd_cycle, text);
        end
    endtask

    // Link on clk_shd: beats, credits and order
    always @(posedge clk_shd) begin
        int outstanding;
        int latency;
        int owed;

        shd_cycle = shd_cycle + 1;
        if (shd_armed) begin
            if (shd_reset_q && vry_valid !== 1'b0) begin
                fail("vry_valid is not low in reset");
            end
            if (!shd_reset_q && $isunknown(vry_valid)) begin
                fail("vry_valid is unknown");
            end
        end

        if (!rst_shd_n) begin
            // the receiver is reset with the link
            shd_armed = 1'b1;
            state = WAITING;
            credits = 0;
            beats = 0;
            mem_reset_seen = 1'b0;
        end else if (shd_armed) begin
            if (resync_seen != resync_count) begin
                resync_seen = resync_count;
                ring_read = resync_ring;
                taken_in_entry = 0;
                if (resync_tile >= marker_item.size()) begin
                    fail($sformatf("tile %0d has no marker in the expected stream", resync_tile));
                end else begin
                    item = marker_item[resync_tile] + 1;
                    state = SYNCED;
                    if (LINK == 0 && $test$plusargs("trace")) begin
                        $display("trace %0t: links resume at tile %0d", $realtime, resync_tile);
                    end
                end
            end

            if (vry_valid === 1'b1) begin
                if (credits - beats <= 0) begin
                    fail("beat sent without a credit");
                end
                beats = beats + 1;
                received = received + 1;
                item = item_after_markers(item);
                if (state == WAITING) begin
                    fail($sformatf("beat %h while no tile is running, which the reference model does not expect",
                                   vry_data));
                end else if (state == SYNCED && ring_read == ring_write) begin
                    fail($sformatf("beat %h that no accepted index owes", vry_data));
                end else if (item >= expected.size()) begin
                    fail($sformatf("beat %h beyond the %0d expected items", vry_data, expected.size()));
                end else begin
                    if (vry_data !== expected[item]) begin
                        fail($sformatf("item %0d is %h, expected %h", item, vry_data, expected[item]));
                    end
                    item = item + 1;
                end
                if (state == TAIL) begin
                    if ($test$plusargs("trace")) begin
                        $display("trace %0t: link %0d delivers a beat from before the clk_mem reset", $realtime, LINK);
                    end
                    tail_left = tail_left - 1;
                    if (tail_left == 0) begin
                        state = WAITING;
                    end
                end else if (state == SYNCED && ring_read != ring_write) begin
                    if (taken_in_entry == 0 && ring_measure[ring_read % RING]) begin
                        latency = int'((last_edge - ring_time[ring_read % RING]) * 1000.0);
                        latency_taken = latency_taken + 1;
                        if (latency > latency_worst_ps) begin
                            latency_worst_ps = latency;
                        end
                    end
                    taken_in_entry = taken_in_entry + 1;
                    if (taken_in_entry == ring_beats[ring_read % RING]) begin
                        taken_in_entry = 0;
                        ring_read = ring_read + 1;
                    end
                end
            end

            // A clk_mem reset alone still lets a few beats that were read before it through, each the next
            // one expected from before the reset, and never more than the accepted indices still owe. The
            // reset counts as asserted at the first clk_mem edge that samples it, and the beat taken at the
            // first clk_shd edge after that left the block before it.
            if (mem_reset_taken && !mem_reset_seen) begin
                owed = 0;
                if (ring_read != ring_write) begin
                    owed = owed_total - ring_start[ring_read % RING] - taken_in_entry;
                end
                tail_left = owed < tail_beats ? owed : tail_beats;
                if (state == SYNCED || state == TAIL) begin
                    state = tail_left > 0 ? TAIL : WAITING;
                end
            end
            mem_reset_seen = mem_reset_taken;
            if (vry_credit) begin
                credits = credits + 1;
            end
        end
        shd_reset_q = !rst_shd_n;
        last_edge = $realtime;
        complete <= state != SYNCED || item_after_markers(item) >= expected.size();
        receiver_synced <= state == SYNCED;
        receiver_read <= ring_read;
        receiver_taken <= taken_in_entry;
        delivered <= received;
        latency_count <= latency_taken;
        latency_max_ps <= latency_worst_ps;
        shd_errors <= shd_failures;

        // Credits for the next cycle
        outstanding = credits - beats;
        random_state = advance(random_state);
        vry_credit <= shd_armed && shd_reset_next_n && outstanding < credit_limit
                      && int'(random_state[40:20] % 100) < credit_percent;
    end

endmodule
