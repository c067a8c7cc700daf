// ============================================================================
// vaf_top_decoder.sv    Index stream decoder and descriptor tables
// ============================================================================

module vaf_top_decoder (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  rst_port_n,
    input  logic                  port_open,
    input  logic                  scan_en,

    // Index stream
    input  logic                  idx_valid,
    output logic                  idx_ready,
    input  logic [1:0]            idx_kind,
    input  logic [1:0]            idx_count,
    input  logic [127:0]          idx_data,

    // Index beat to both generators
    output logic [1:0]            beat_count,
    output logic [3:0][31:0]      beat_index,
    output logic [3:0][7:0]       beat_lane_slice,
    output logic                  binning_beat_valid,
    input  logic                  binning_room,
    output logic                  deferred_beat_valid,
    input  logic                  deferred_room,

    // Binning table
    output logic [15:0][61:0]     binning_descriptor,
    output logic [15:0][3:0]      binning_next_attribute,
    output logic [15:0]           binning_last_attribute,
    output logic [3:0]            binning_first_attribute,
    output logic [4:0]            binning_enabled_count,

    // Deferred table
    output logic [15:0][61:0]     deferred_descriptor,
    output logic [15:0][3:0]      deferred_next_attribute,
    output logic [15:0]           deferred_last_attribute,
    output logic [3:0]            deferred_first_attribute,

    // Pipeline state
    input  logic                  binning_walker_idle,
    input  logic                  deferred_walker_idle,
    input  logic                  pipeline_empty,
    input  logic                  slices_idle,
    input  logic                  memory_idle,
    input  logic                  deferred_reset,
    input  logic                  deferred_hold,
    output logic                  inval_issue
);

    // Idle cycles before an invalidate
    localparam int QUIET_CYCLES = 4;

    localparam logic [1:0] KIND_BINNING  = 2'd0;
    localparam logic [1:0] KIND_DEFERRED = 2'd1;
    localparam logic [1:0] KIND_CONFIG   = 2'd2;
    localparam logic [1:0] KIND_CONTROL  = 2'd3;

    localparam logic [1:0] COMMAND_INVALIDATE = 2'd0;
    localparam logic [1:0] COMMAND_TILE_START = 2'd1;

    // ------------------------------------------------------------------------
    // Slice of each valid lane, one-hot
    // ------------------------------------------------------------------------

    // Decoded before the input register, so the varying walkers find the
    // vertex of their slice without a compare in front of the multiplier.
    logic [3:0][7:0] port_lane_slice;

    always_comb begin
        for (int l = 0; l < 4; l++) begin
            port_lane_slice[l] = (2'(l) <= idx_count) ? (8'd1 << idx_data[32*l +: 3]) : 8'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Input and skid registers (edge 0)
    // ------------------------------------------------------------------------

    // idx_ready is a flop, so a packet can arrive in the cycle in which the
    // input register turns out to be held. The skid register takes it and
    // the port closes until the skid register has moved on.
    localparam int PACKET_WIDTH = 2 + 2 + 128 + 32;

    logic                    accept;
    logic                    ready_q;
    logic [PACKET_WIDTH-1:0] port_packet;
    logic                    input_valid_q;
    logic [PACKET_WIDTH-1:0] input_q;
    logic                    skid_valid_q;
    logic [PACKET_WIDTH-1:0] skid_q;
    logic                    leaving;
    logic                    input_stays;
    logic                    skid_valid_next;
    logic                    inval_waiting_next;

    assign accept      = idx_valid && ready_q;
    assign idx_ready   = ready_q;
    assign port_packet = {port_lane_slice, idx_data, idx_count, idx_kind};
    assign input_stays = input_valid_q && !leaving;

    always_comb begin
        if (input_stays) begin
            skid_valid_next = skid_valid_q || accept;
        end else begin
            skid_valid_next = skid_valid_q && accept;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            input_valid_q <= 1'b0;
            skid_valid_q  <= 1'b0;
        end else begin
            input_valid_q <= input_stays || skid_valid_q || accept;
            skid_valid_q  <= skid_valid_next;
        end
    end

    always_ff @(posedge clk) begin
        if (!input_stays) begin
            input_q <= skid_valid_q ? skid_q : port_packet;
        end
        if (accept && (input_stays || skid_valid_q)) begin
            skid_q <= port_packet;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_port_n) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= port_open && !skid_valid_next && !inval_waiting_next;
        end
    end

    logic [1:0]      input_kind;
    logic [1:0]      input_count;
    logic [127:0]    input_data;

    assign input_kind        = input_q[1:0];
    assign input_count       = input_q[3:2];
    assign input_data        = input_q[131:4];
    assign beat_lane_slice   = input_q[163:132];

    // ------------------------------------------------------------------------
    // Packet decode
    // ------------------------------------------------------------------------

    logic       is_binning;
    logic       is_deferred;
    logic       is_config;
    logic       is_invalidate;
    logic       is_tile_start;
    logic       deferred_drop;
    logic       generators_idle;
    logic       all_idle;
    logic       config_write;
    logic       discard_q;
    logic [1:0] settle_q;
    logic       beat_go;
    logic [2:0] quiet_q;
    logic [4:0] deferred_enabled_count;

    assign is_binning    = input_valid_q && (input_kind == KIND_BINNING);
    assign is_deferred   = input_valid_q && (input_kind == KIND_DEFERRED);
    assign is_config     = input_valid_q && (input_kind == KIND_CONFIG);
    assign is_invalidate = input_valid_q && (input_kind == KIND_CONTROL) && (input_data[1:0] == COMMAND_INVALIDATE);
    assign is_tile_start = input_valid_q && (input_kind == KIND_CONTROL) && (input_data[1:0] == COMMAND_TILE_START);
    assign deferred_drop = discard_q || deferred_reset || (deferred_enabled_count == 5'd0);

    assign generators_idle = binning_walker_idle && deferred_walker_idle;
    assign all_idle        = pipeline_empty && slices_idle && memory_idle;
    assign config_write    = is_config && generators_idle;
    assign inval_issue     = is_invalidate && all_idle && (quiet_q == 3'(QUIET_CYCLES));

    // A table takes three cycles to show a write in its walk order, and the
    // generators load the first descriptor one cycle later, so an index beat
    // waits three cycles after a configuration write.
    assign beat_go = (settle_q == 2'd0);

    assign leaving = input_valid_q &&
                     !(is_binning && !(binning_room && beat_go)) &&
                     !(is_deferred && !(beat_go && (deferred_drop || deferred_room))) &&
                     !((is_deferred || is_tile_start) && deferred_hold) &&
                     !(is_config && !config_write) &&
                     !(is_invalidate && !inval_issue);

    // Closed until the invalidate issues
    logic port_invalidate;
    logic skid_invalidate;

    assign port_invalidate = accept && (idx_kind == KIND_CONTROL) && (idx_data[1:0] == COMMAND_INVALIDATE);
    assign skid_invalidate = skid_valid_q && (skid_q[1:0] == KIND_CONTROL) && (skid_q[5:4] == COMMAND_INVALIDATE);

    assign inval_waiting_next = port_invalidate || skid_invalidate || (is_invalidate && !inval_issue);

    assign beat_count          = input_count;
    assign beat_index          = input_data;
    assign binning_beat_valid  = is_binning && binning_room && beat_go;
    assign deferred_beat_valid = is_deferred && !deferred_drop && deferred_room && beat_go && !deferred_hold;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            discard_q <= 1'b1;
            settle_q  <= '0;
            quiet_q   <= '0;
        end else begin
            if (config_write) begin
                settle_q <= 2'd3;
            end else if (settle_q != 2'd0) begin
                settle_q <= settle_q - 2'd1;
            end
            if (deferred_reset) begin
                discard_q <= 1'b1;
            end else if (is_tile_start && !deferred_hold) begin
                discard_q <= 1'b0;
            end
            if (is_invalidate && all_idle) begin
                if (quiet_q != 3'(QUIET_CYCLES)) begin
                    quiet_q <= quiet_q + 3'd1;
                end
            end else begin
                quiet_q <= '0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Descriptor tables
    // ------------------------------------------------------------------------

    vaf_top_descriptor_table u_binning_table (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .write_valid      (config_write && !input_data[76]),
        .write_attribute  (input_data[75:72]),
        .write_enable     (input_data[69]),
        .write_base       (input_data[39:0]),
        .write_stride     (input_data[51:40]),
        .write_offset     (input_data[63:52]),
        .write_format     (input_data[66:64]),
        .write_count      (input_data[68:67]),
        .descriptor       (binning_descriptor),
        .enabled          (),
        .next_attribute   (binning_next_attribute),
        .last_attribute   (binning_last_attribute),
        .first_attribute  (binning_first_attribute),
        .enabled_count    (binning_enabled_count)
    );

    vaf_top_descriptor_table u_deferred_table (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .write_valid      (config_write && input_data[76]),
        .write_attribute  (input_data[75:72]),
        .write_enable     (input_data[69]),
        .write_base       (input_data[39:0]),
        .write_stride     (input_data[51:40]),
        .write_offset     (input_data[63:52]),
        .write_format     (input_data[66:64]),
        .write_count      (input_data[68:67]),
        .descriptor       (deferred_descriptor),
        .enabled          (),
        .next_attribute   (deferred_next_attribute),
        .last_attribute   (deferred_last_attribute),
        .first_attribute  (deferred_first_attribute),
        .enabled_count    (deferred_enabled_count)
    );

endmodule
