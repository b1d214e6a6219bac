// ----------------------------------------------------------------------------
// ring_node.sv
// Configuration ring node and ring side of handshake
// ----------------------------------------------------------------------------

module ring_node (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        test_mode,

    // Ring
    input  logic [7:0]  ring_din,
    input  logic        ring_din_valid,
    output logic [7:0]  ring_dout,
    output logic        ring_dout_valid,

    // Core handshake
    output logic        request,
    output logic        access_write,
    output logic [7:0]  access_address,
    output logic [15:0] access_data,
    input  logic        acknowledge,
    input  logic [15:0] read_data,
    input  logic        core_ready,
    output logic        frame_error
);

    import boxelder_pkg::*;

    // ------------------------------------------------------------------------
    // Crossings from the core
    // ------------------------------------------------------------------------

    logic acknowledge_sync;
    logic core_ready_sync;
    logic ready_rst_n;

    synchronizer u_acknowledge_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (acknowledge),
        .q     (acknowledge_sync)
    );

    // A core reset clears the ready copy at once, so that a frame sampled
    // in the first ring clocks of that reset is already answered 10.
    assign ready_rst_n = ring_rst_n && (core_ready || test_mode);

    synchronizer u_core_ready_sync (
        .clk   (ring_clk),
        .rst_n (ready_rst_n),
        .d     (core_ready),
        .q     (core_ready_sync)
    );

    // ------------------------------------------------------------------------
    // Frame position
    // ------------------------------------------------------------------------

    logic [1:0] byte_position;
    logic       previous_valid;
    logic       aligned;
    logic       first_byte;
    logic       frame_short;

    assign first_byte  = ring_din_valid && (byte_position == 2'd0) && (aligned || !previous_valid);
    assign frame_short = !ring_din_valid && (byte_position != 2'd0);

    // The valid bit is also sampled during reset. A node released in the
    // middle of a frame then waits for a cycle without a byte, so that it
    // never takes the tail of that frame as a header.
    always_ff @(posedge ring_clk) begin
        previous_valid <= ring_din_valid;
    end

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            aligned <= 1'b0;
        end else if (first_byte || !ring_din_valid) begin
            aligned <= 1'b1;
        end
    end

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            byte_position <= '0;
        end else if (first_byte || (byte_position != 2'd0)) begin
            byte_position <= ring_din_valid ? byte_position + 2'd1 : 2'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Header decode and answer
    // ------------------------------------------------------------------------

    logic [1:0] operation;
    logic       addressed;
    logic       node_idle;
    logic       access_frame;
    logic       access_accept;
    logic       fetch_frame;
    logic       read_complete;
    logic [1:0] answer;

    assign operation = ring_din[7:6];
    assign addressed = first_byte && (ring_din[3:0] == NODE_ADDRESS);
    assign node_idle = !request && !acknowledge_sync;

    assign access_frame  = addressed && ((operation == OP_WRITE) || (operation == OP_READ));
    assign access_accept = access_frame && node_idle && core_ready_sync;
    assign fetch_frame   = addressed && (operation == OP_FETCH);

    always_comb begin
        answer = ring_din[5:4];
        if (access_frame) begin
            answer = access_accept ? ANSWER_ACCEPTED : ANSWER_NOT_READY;
        end else if (fetch_frame) begin
            answer = read_complete ? ANSWER_DATA : ANSWER_NOT_READY;
        end
    end

    // ------------------------------------------------------------------------
    // Frame state
    // ------------------------------------------------------------------------

    logic frame_access;
    logic frame_fetch;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            frame_access <= 1'b0;
            frame_fetch  <= 1'b0;
        end else if (first_byte) begin
            frame_access <= access_accept;
            frame_fetch  <= fetch_frame && read_complete;
        end else if (!ring_din_valid) begin
            frame_access <= 1'b0;
            frame_fetch  <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Held access words
    // ------------------------------------------------------------------------

    logic hold_open;
    logic frame_last;

    assign hold_open  = !request && !acknowledge_sync;
    assign frame_last = ring_din_valid && (byte_position == 2'd3) && frame_access;

    // The words take no reset and change only while request and acknowledge
    // are both low, so a reset on either side never hands the core a word
    // that is cleared or half written.
    always_ff @(posedge ring_clk) begin
        if (access_accept) begin
            access_write <= operation == OP_WRITE;
        end
        if (hold_open && frame_access && ring_din_valid) begin
            case (byte_position)
                2'd1:    access_address     <= ring_din;
                2'd2:    access_data[15:8]  <= ring_din;
                2'd3:    access_data[7:0]   <= ring_din;
                default: ;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Request and completion
    // ------------------------------------------------------------------------

    logic        access_done;
    logic        error_clear;
    logic [15:0] fetch_data;

    assign access_done = request && acknowledge_sync;
    assign error_clear = access_done && access_write && (access_address == ADDR_STATUS) && access_data[2];

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            request <= 1'b0;
        end else if (access_done) begin
            request <= 1'b0;
        end else if (frame_last && hold_open) begin
            request <= 1'b1;
        end
    end

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            read_complete <= 1'b0;
        end else if (access_done && !access_write) begin
            read_complete <= 1'b1;
        end else if (access_accept && (operation == OP_READ)) begin
            read_complete <= 1'b0;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (access_done && !access_write) begin
            fetch_data <= read_data;
        end
    end

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            frame_error <= 1'b0;
        end else if (frame_short) begin
            frame_error <= 1'b1;
        end else if (error_clear) begin
            frame_error <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Forwarding
    // ------------------------------------------------------------------------

    logic [7:0] forward_byte;

    always_comb begin
        forward_byte = ring_din;
        if (first_byte) begin
            forward_byte[5:4] = answer;
        end else if (frame_fetch && (byte_position == 2'd2)) begin
            forward_byte = fetch_data[15:8];
        end else if (frame_fetch && (byte_position == 2'd3)) begin
            forward_byte = fetch_data[7:0];
        end
    end

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_dout       <= '0;
            ring_dout_valid <= 1'b0;
        end else begin
            ring_dout       <= forward_byte;
            ring_dout_valid <= ring_din_valid;
        end
    end

endmodule
