// ============================================================================
// vaf_top_varying_generator.sv    Per-slice address generators of the deferred pass
// ============================================================================

module vaf_top_varying_generator (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  clear,
    input  logic                  hold,

    // Deferred beat from the decoder
    input  logic                  beat_valid,
    input  logic [1:0]            beat_count,
    input  logic [3:0][31:0]      beat_index,
    input  logic [3:0][1:0]       beat_rank,
    input  logic [7:0][2:0]       beat_slice_count,
    output logic                  beat_room,

    // Deferred descriptor table
    input  logic [15:0][61:0]     descriptor,
    input  logic [15:0][3:0]      next_attribute,
    input  logic [15:0]           last_attribute,
    input  logic [3:0]            first_attribute,
    input  logic [61:0]           first_descriptor,
    input  logic                  first_last,

    // Lookups to the arbiter
    output logic [7:0]            lookup_valid,
    output logic [7:0][45:0]      lookup_data,
    input  logic [7:0]            lookup_grant,

    // Status
    output logic                  walker_idle,
    output logic                  pipeline_empty
);

    logic [7:0] slice_room;
    logic [7:0] slice_walker_idle;
    logic [7:0] slice_pipeline_empty;

    for (genvar s = 0; s < 8; s++) begin : g_walker
        vaf_top_varying_walker #(
            .SLICE (s)
        ) u_walker (
            .clk              (clk),
            .rst_n            (rst_n),
            .clear            (clear),
            .hold             (hold),
            .beat_valid       (beat_valid),
            .beat_count       (beat_count),
            .beat_index       (beat_index),
            .beat_rank        (beat_rank),
            .beat_slice_count (beat_slice_count[s]),
            .descriptor       (descriptor),
            .next_attribute   (next_attribute),
            .last_attribute   (last_attribute),
            .first_attribute  (first_attribute),
            .first_descriptor (first_descriptor),
            .first_last       (first_last),
            .lookup_valid     (lookup_valid[s]),
            .lookup_data      (lookup_data[s]),
            .lookup_grant     (lookup_grant[s]),
            .beat_room        (slice_room[s]),
            .walker_idle      (slice_walker_idle[s]),
            .pipeline_empty   (slice_pipeline_empty[s])
        );
    end

    assign beat_room       = &slice_room;
    assign walker_idle     = &slice_walker_idle;
    assign pipeline_empty  = &slice_pipeline_empty;

endmodule
