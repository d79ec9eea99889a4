// ----------------------------------------------------------------------------
// dhr_counters.v : event counters and their snapshot to ring_clk
// ----------------------------------------------------------------------------

module dhr_counters (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         ring_clk,
    input  wire         ring_reset_n,
    input  wire         scan_en,
    input  wire [23:0]  count_event,
    input  wire         snapshot_write,
    output wire         snapshot_busy,
    output reg  [383:0] counter_values
);

    localparam COUNTERS = 12;

    integer c;

    // ------------------------------------------------------------------------
    // Event counters (clk)
    // ------------------------------------------------------------------------
    reg [23:0]  event_increment;
    reg [383:0] counter;

    always @(posedge clk) begin
        if (!reset_n) begin
            event_increment <= 24'd0;
        end else begin
            event_increment <= count_event;
        end
    end

    always @(posedge clk) begin
        for (c = 0; c < COUNTERS; c = c + 1) begin
            if (!reset_n) begin
                counter[32*c +: 32] <= 32'd0;
            end else begin
                counter[32*c +: 32] <= counter[32*c +: 32] + {30'd0, event_increment[2*c +: 2]};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Synchronizers
    // ------------------------------------------------------------------------
    reg  snapshot_request;
    reg  snapshot_ack;
    wire snapshot_request_sync;
    wire snapshot_ack_sync;

    dhr_sync u_snapshot_request_sync (
        .clk     (clk),
        .reset_n (reset_n),
        .d       (snapshot_request),
        .q       (snapshot_request_sync)
    );

    dhr_sync u_snapshot_ack_sync (
        .clk     (ring_clk),
        .reset_n (ring_reset_n),
        .d       (snapshot_ack),
        .q       (snapshot_ack_sync)
    );

    // ------------------------------------------------------------------------
    // Snapshot capture (clk)
    // ------------------------------------------------------------------------
    reg  [3:0] service_wait;
    wire       service_ready    = service_wait == 4'd15;
    wire       snapshot_capture = snapshot_request_sync && !snapshot_ack && service_ready;

    // A core reset can cut a handshake short while the ring is still copying
    // the held snapshot, which takes up to three ring_clk cycles after the
    // acknowledge. Capture is held off for fifteen cycles after reset, so the
    // snapshot does not change under that copy.
    always @(posedge clk) begin
        if (!reset_n) begin
            service_wait <= 4'd0;
        end else if (!service_ready) begin
            service_wait <= service_wait + 4'd1;
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            snapshot_ack <= 1'b0;
        end else if (snapshot_capture) begin
            snapshot_ack <= 1'b1;
        end else if (!snapshot_request_sync) begin
            snapshot_ack <= 1'b0;
        end
    end

    // Held snapshot
    wire        snapshot_clk;
    reg [383:0] snapshot;

    dhr_clock_gate u_snapshot_gate (
        .clk         (clk),
        .enable      (snapshot_capture),
        .test_enable (scan_en),
        .gated_clk   (snapshot_clk)
    );

    always @(posedge snapshot_clk) begin
        snapshot <= counter;
    end

    // ------------------------------------------------------------------------
    // Snapshot request and copy (ring_clk)
    // ------------------------------------------------------------------------
    wire snapshot_start = snapshot_write && !snapshot_busy;
    wire snapshot_copy  = snapshot_request && snapshot_ack_sync;

    always @(posedge ring_clk) begin
        if (!ring_reset_n) begin
            snapshot_request <= 1'b0;
        end else if (snapshot_start) begin
            snapshot_request <= 1'b1;
        end else if (snapshot_ack_sync) begin
            snapshot_request <= 1'b0;
        end
    end

    assign snapshot_busy = snapshot_request || snapshot_ack_sync;

    // Counter registers
    wire copy_clk;

    dhr_clock_gate u_copy_gate (
        .clk         (ring_clk),
        .enable      (snapshot_copy || !ring_reset_n),
        .test_enable (scan_en),
        .gated_clk   (copy_clk)
    );

    always @(posedge copy_clk) begin
        if (!ring_reset_n) begin
            counter_values <= 384'd0;
        end else begin
            counter_values <= snapshot;
        end
    end

endmodule
