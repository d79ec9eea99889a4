// ----------------------------------------------------------------------------
// dhr_config_cdc.v : configuration and command crossing to clk
// ----------------------------------------------------------------------------

module dhr_config_cdc (
    input  wire         ring_clk,
    input  wire         ring_reset_n,
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,

    // Ring side
    input  wire         ring_dedupe_enable,
    input  wire [39:5]  ring_heap_base,
    input  wire [5:0]   ring_credits,
    input  wire [223:0] ring_root_signature,
    input  wire         config_write,
    input  wire         command_write,
    input  wire [3:0]   command_code,
    input  wire [1:0]   command_stage,
    output wire         config_busy,
    output wire         command_busy,
    output wire         axi_error,
    output wire         core_ready,

    // Core side
    output reg  [39:5]  cfg_heap_base,
    output reg  [223:0] cfg_root_sig,
    output reg  [5:0]   cfg_credits,
    output reg          cfg_dedupe_enable,
    output reg          cfg_loaded,
    output reg          cfg_pending,
    input  wire         cfg_apply,
    output reg          cmd_valid,
    output reg  [3:0]   cmd_code,
    output reg  [1:0]   cmd_stage,
    input  wire         axi_error_sticky
);

    localparam IMAGE_WIDTH = 1 + 35 + 6 + 224;

    localparam [3:0] CODE_FLUSH       = 4'd1;
    localparam [3:0] CODE_INVALIDATE  = 4'd2;
    localparam [3:0] CODE_CLEAR_ERROR = 4'd3;

    // ------------------------------------------------------------------------
    // Synchronizers
    // ------------------------------------------------------------------------
    reg  config_request;
    reg  config_ack;
    reg  command_request;
    reg  command_ack;
    reg  need_image;
    wire config_request_sync;
    wire config_ack_sync;
    wire command_request_sync;
    wire command_ack_sync;
    wire need_image_sync;

    dhr_sync u_config_request_sync (
        .clk     (clk),
        .reset_n (reset_n),
        .d       (config_request),
        .q       (config_request_sync)
    );

    dhr_sync u_config_ack_sync (
        .clk     (ring_clk),
        .reset_n (ring_reset_n),
        .d       (config_ack),
        .q       (config_ack_sync)
    );

    dhr_sync u_command_request_sync (
        .clk     (clk),
        .reset_n (reset_n),
        .d       (command_request),
        .q       (command_request_sync)
    );

    dhr_sync u_command_ack_sync (
        .clk     (ring_clk),
        .reset_n (ring_reset_n),
        .d       (command_ack),
        .q       (command_ack_sync)
    );

    dhr_sync u_need_image_sync (
        .clk     (ring_clk),
        .reset_n (ring_reset_n),
        .d       (need_image),
        .q       (need_image_sync)
    );

    dhr_sync u_axi_error_sync (
        .clk     (ring_clk),
        .reset_n (ring_reset_n),
        .d       (axi_error_sticky),
        .q       (axi_error)
    );

    dhr_sync u_core_ready_sync (
        .clk     (ring_clk),
        .reset_n (ring_reset_n),
        .d       (cfg_loaded),
        .q       (core_ready)
    );

    // ------------------------------------------------------------------------
    // Image request (ring_clk)
    // ------------------------------------------------------------------------
    reg  config_dirty;
    wire config_start = !config_request && !config_ack_sync && (config_dirty || need_image_sync);

    // Ring reset marks the image dirty, so the defaults are sent.
    always @(posedge ring_clk) begin
        if (!ring_reset_n) begin
            config_request <= 1'b0;
            config_dirty   <= 1'b1;
        end else begin
            if (config_start) begin
                config_request <= 1'b1;
            end else if (config_ack_sync) begin
                config_request <= 1'b0;
            end
            if (config_write) begin
                config_dirty <= 1'b1;
            end else if (config_start) begin
                config_dirty <= 1'b0;
            end
        end
    end

    assign config_busy = config_dirty || config_request || config_ack_sync;

    // Held image
    wire                   held_clk;
    reg  [IMAGE_WIDTH-1:0] held_image;

    dhr_clock_gate u_held_gate (
        .clk         (ring_clk),
        .enable      (config_start),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always @(posedge held_clk) begin
        held_image <= {ring_dedupe_enable, ring_heap_base, ring_credits, ring_root_signature};
    end

    // ------------------------------------------------------------------------
    // Image capture and apply (clk)
    // ------------------------------------------------------------------------
    wire config_capture = config_request_sync && !config_ack;
    wire config_update  = cfg_pending && (cfg_apply || !cfg_loaded);

    // A request found high after a core reset is served at once, since its
    // image is still held. The first image after reset is applied without
    // cfg_apply, because no draw can be in flight before cfg_loaded.
    always @(posedge clk) begin
        if (!reset_n) begin
            config_ack  <= 1'b0;
            cfg_pending <= 1'b0;
            cfg_loaded  <= 1'b0;
            need_image  <= 1'b1;
        end else begin
            if (config_capture) begin
                config_ack <= 1'b1;
            end else if (!config_request_sync) begin
                config_ack <= 1'b0;
            end
            if (config_capture) begin
                cfg_pending <= 1'b1;
            end else if (config_update) begin
                cfg_pending <= 1'b0;
            end
            if (config_update) begin
                cfg_loaded <= 1'b1;
            end
            if (config_capture) begin
                need_image <= 1'b0;
            end
        end
    end

    // Staged image
    wire                   staged_clk;
    reg  [IMAGE_WIDTH-1:0] staged_image;

    dhr_clock_gate u_staged_gate (
        .clk         (clk),
        .enable      (config_capture),
        .test_enable (scan_en),
        .gated_clk   (staged_clk)
    );

    always @(posedge staged_clk) begin
        staged_image <= held_image;
    end

    // Active image
    wire       active_clk;
    wire [5:0] staged_credits = staged_image[229:224];

    dhr_clock_gate u_active_gate (
        .clk         (clk),
        .enable      (config_update || !reset_n),
        .test_enable (scan_en),
        .gated_clk   (active_clk)
    );

    // A credit count of 0 is taken as 1.
    always @(posedge active_clk) begin
        if (!reset_n) begin
            cfg_dedupe_enable <= 1'b1;
            cfg_heap_base     <= 35'd0;
            cfg_credits       <= 6'd16;
            cfg_root_sig      <= 224'd0;
        end else begin
            cfg_dedupe_enable <= staged_image[265];
            cfg_heap_base     <= staged_image[264:230];
            cfg_credits       <= (staged_credits == 6'd0) ? 6'd1 : staged_credits;
            cfg_root_sig      <= staged_image[223:0];
        end
    end

    // ------------------------------------------------------------------------
    // Command request (ring_clk)
    // ------------------------------------------------------------------------
    reg  [5:0] command_held;
    wire       command_known  = command_code == CODE_FLUSH || command_code == CODE_INVALIDATE || command_code == CODE_CLEAR_ERROR;
    wire       command_accept = command_write && command_known && !command_busy;

    always @(posedge ring_clk) begin
        if (!ring_reset_n) begin
            command_request <= 1'b0;
        end else if (command_accept) begin
            command_request <= 1'b1;
        end else if (command_ack_sync) begin
            command_request <= 1'b0;
        end
    end

    always @(posedge ring_clk) begin
        if (command_accept) begin
            command_held <= {command_stage, command_code};
        end
    end

    assign command_busy = command_request || command_ack_sync;

    // ------------------------------------------------------------------------
    // Command capture (clk)
    // ------------------------------------------------------------------------
    wire command_capture = command_request_sync && !command_ack;

    always @(posedge clk) begin
        if (!reset_n) begin
            command_ack <= 1'b0;
            cmd_valid   <= 1'b0;
            cmd_code    <= 4'd0;
            cmd_stage   <= 2'd0;
        end else begin
            if (command_capture) begin
                command_ack <= 1'b1;
            end else if (!command_request_sync) begin
                command_ack <= 1'b0;
            end
            cmd_valid <= command_capture;
            if (command_capture) begin
                cmd_code  <= command_held[3:0];
                cmd_stage <= command_held[5:4];
            end
        end
    end

endmodule
