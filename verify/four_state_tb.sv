// ----------------------------------------------------------------------------
// four_state_tb.sv
// Unknown values at the outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module four_state_tb;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    localparam realtime CLK_PERIOD   = 13.333;
    localparam realtime RING_PERIOD  = 80.0;
    localparam int      RESET_CYCLES = 4;
    localparam int      CLEAR_CYCLES = 512;
    localparam int      RUN_CYCLES   = 1200;
    localparam int      BURST_LENGTH = 600;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    logic clk        = 1'b0;
    logic ring_clk   = 1'b0;
    logic rst_n      = 1'b1;
    logic ring_rst_n = 1'b1;

    initial begin
        forever #(CLK_PERIOD / 2.0) clk = ~clk;
    end

    initial begin
        #3.7;
        forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
    end

    // The resets fall 1 ns into the run, so that every asynchronous reset
    // sees an edge rather than a level set at time zero. They rise between
    // clock edges, away from the falling edges at which outputs are sampled.
    bit core_in_reset = 1'b0;
    bit ring_in_reset = 1'b0;
    bit core_released = 1'b0;
    bit ring_released = 1'b0;

    initial begin
        #1;
        rst_n         = 1'b0;
        ring_rst_n    = 1'b0;
        core_in_reset = 1'b1;
        ring_in_reset = 1'b1;
        repeat (RESET_CYCLES) @(posedge ring_clk);

        @(posedge clk);
        #2;
        rst_n         = 1'b1;
        core_in_reset = 1'b0;
        core_released = 1'b1;

        @(posedge ring_clk);
        #10;
        ring_rst_n    = 1'b1;
        ring_in_reset = 1'b0;
        ring_released = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    logic        fft_valid      = 1'b0;
    logic        fft_ready;
    logic [11:0] fft_re         = '0;
    logic [11:0] fft_im         = '0;
    logic [12:0] fft_index      = '0;
    logic        fft_start      = 1'b0;
    logic        dm_valid;
    logic        dm_ready       = 1'b1;
    logic [15:0] dm_re;
    logic [15:0] dm_im;
    logic [11:0] dm_csi;
    logic [12:0] dm_index;
    logic        dm_start;
    logic        dm_pilot;
    logic [7:0]  ring_din       = '0;
    logic        ring_din_valid = 1'b0;
    logic [7:0]  ring_dout;
    logic        ring_dout_valid;
    logic        scan_en        = 1'b0;
    logic        test_mode      = 1'b0;
    logic [8:0]  scan_in        = '0;
    logic [8:0]  scan_out;

    boxelder dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .fft_valid       (fft_valid),
        .fft_ready       (fft_ready),
        .fft_re          (fft_re),
        .fft_im          (fft_im),
        .fft_index       (fft_index),
        .fft_start       (fft_start),
        .dm_valid        (dm_valid),
        .dm_ready        (dm_ready),
        .dm_re           (dm_re),
        .dm_im           (dm_im),
        .dm_csi          (dm_csi),
        .dm_index        (dm_index),
        .dm_start        (dm_start),
        .dm_pilot        (dm_pilot),
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_n),
        .ring_din        (ring_din),
        .ring_din_valid  (ring_din_valid),
        .ring_dout       (ring_dout),
        .ring_dout_valid (ring_dout_valid),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    // ------------------------------------------------------------------------
    // FFT source and demapper sink
    // ------------------------------------------------------------------------

    // The source offers carriers from the start, during reset too, with a gap
    // in about one cycle of sixteen; the sink stalls about one cycle of eight.
    logic [15:0] lfsr         = 16'hACE1;
    int          carriers_in  = 0;
    int          carriers_out = 0;

    always @(posedge clk) begin
        int taken;

        taken        = carriers_in + ((fft_valid && fft_ready) ? 1 : 0);
        carriers_in <= taken;
        carriers_out <= carriers_out + ((dm_valid && dm_ready) ? 1 : 0);

        lfsr      <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        fft_valid <= (taken < BURST_LENGTH) && (lfsr[3:0] != 4'd0);
        fft_start <= taken == 0;
        fft_index <= 13'(taken);
        fft_re    <= lfsr[11:0];
        fft_im    <= lfsr[15:4];
        dm_ready  <= lfsr[9:7] != 3'd0;
    end

    // ------------------------------------------------------------------------
    // Ring host
    // ------------------------------------------------------------------------

    int ring_bytes_out = 0;

    task automatic ring_idle(input int cycles);
        repeat (cycles) @(posedge ring_clk);
    endtask

    task automatic ring_frame(input logic [31:0] frame);
        for (int position = 3; position >= 0; position--) begin
            @(posedge ring_clk);
            ring_din       <= frame[8*position +: 8];
            ring_din_valid <= 1'b1;
        end
        @(posedge ring_clk);
        ring_din       <= 8'h00;
        ring_din_valid <= 1'b0;
    endtask

    // Frames to node 1: a write while the core clears, which is refused, the
    // same write once the core is ready, a read and fetch of IDENT, then one
    // frame for another node
    initial begin
        wait (ring_released);
        ring_idle(4);
        ring_frame(32'h01_00_51D5);
        ring_idle(100);
        ring_frame(32'h01_00_51D5);
        ring_idle(12);
        ring_frame(32'h41_05_0000);
        ring_idle(12);
        ring_frame(32'h81_05_0000);
        ring_idle(4);
        ring_frame(32'h02_00_1234);
    end

    always @(posedge ring_clk) begin
        if (ring_dout_valid === 1'b1) begin
            ring_bytes_out <= ring_bytes_out + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    int errors       = 0;
    int core_samples = 0;
    int ring_samples = 0;

    task automatic report(input string message);
        errors = errors + 1;
        $display("ERROR %0t ps: %s", $time, message);
    endtask

    task automatic expect_known(input string name, input logic [15:0] value);
        if ($isunknown(value)) begin
            report($sformatf("%s is %0b", name, value));
        end
    endtask

    task automatic expect_low(input string name, input logic value, input string phase);
        if (value !== 1'b0) begin
            report($sformatf("%s is %0b %s", name, value, phase));
        end
    endtask

    // Outputs and the reason each is checked
    //   fft_ready                 handshake, an unknown level can hang the FFT
    //   dm_valid                  handshake, the demapper takes carriers on it
    //   dm_start                  flag, the demapper finds carrier 0 by it
    //   dm_pilot                  flag, the demapper skips pilots by it
    //   ring_dout_valid           handshake, the next ring node frames on it
    //   scan_out                  specified low until the chains are stitched
    //   dm_re dm_im dm_csi        data, only while dm_valid is high
    //   dm_index                  data, only while dm_valid is high
    //   ring_dout                 data, only while ring_dout_valid is high
    //   stored_re stored_im       estimate chain, which the time filter reads
    //                             in every clock
    // Outputs are sampled on the falling edge, half a cycle after the
    // registers that drive them.
    always @(negedge clk) begin
        if (core_in_reset) begin
            expect_low("fft_ready", fft_ready, "in reset");
            expect_low("dm_valid", dm_valid, "in reset");
        end

        if (core_released) begin
            core_samples = core_samples + 1;

            // Handshakes and flags
            expect_known("fft_ready", fft_ready);
            expect_known("dm_valid", dm_valid);
            expect_known("dm_start", dm_start);
            expect_known("dm_pilot", dm_pilot);

            // Tied low until the chains are stitched
            if (scan_out !== 9'd0) begin
                report($sformatf("scan_out is %0b", scan_out));
            end

            // Closed through the clear after reset
            if (core_samples <= CLEAR_CYCLES) begin
                expect_low("fft_ready", fft_ready, "during the clear");
                expect_low("dm_valid", dm_valid, "during the clear");
            end

            // Estimate chain inside the block
            expect_known("stored_re", dut.u_estimate_memory.stored_re);
            expect_known("stored_im", dut.u_estimate_memory.stored_im);

            // Carrier offered to the demapper
            if (dm_valid === 1'b1) begin
                expect_known("dm_re", dm_re);
                expect_known("dm_im", dm_im);
                expect_known("dm_csi", dm_csi);
                expect_known("dm_index", dm_index);
            end
        end
    end

    always @(negedge ring_clk) begin
        if (ring_in_reset) begin
            expect_low("ring_dout_valid", ring_dout_valid, "in ring reset");
        end

        if (ring_released) begin
            ring_samples = ring_samples + 1;
            expect_known("ring_dout_valid", ring_dout_valid);
            if (ring_dout_valid === 1'b1) begin
                expect_known("ring_dout", ring_dout);
            end
        end
    end

    // ------------------------------------------------------------------------
    // End of run
    // ------------------------------------------------------------------------

    initial begin
        wait (core_released);
        repeat (RUN_CYCLES) @(negedge clk);
        #1;
        $display("samples core %0d ring %0d", core_samples, ring_samples);
        $display("traffic carriers_in %0d carriers_out %0d ring_bytes %0d",
                 carriers_in, carriers_out, ring_bytes_out);
        $display("errors %0d", errors);
        $finish;
    end

endmodule
