// ----------------------------------------------------------------------------
// scan_shift_tb.sv
// Scan shift through every chain of the netlist
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam realtime PERIOD     = 40.0;
    localparam int      MAX_CYCLES = 4096;

    // ------------------------------------------------------------------------
    // Shift mode
    // ------------------------------------------------------------------------

    logic        clk        = 1'b0;
    logic        ring_clk   = 1'b0;
    logic        rst_n      = 1'b1;
    logic        ring_rst_n = 1'b1;
    logic        scan_en    = 1'b1;
    logic        test_mode  = 1'b1;
    logic [8:0]  scan_in    = '0;
    logic [8:0]  scan_out;

    logic        fft_valid      = 1'b0;
    logic        fft_ready;
    logic [11:0] fft_re         = '0;
    logic [11:0] fft_im         = '0;
    logic [12:0] fft_index      = '0;
    logic        fft_start      = 1'b0;
    logic        dm_valid;
    logic        dm_ready       = 1'b0;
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
    // Shift
    // ------------------------------------------------------------------------

    logic [8:0] pattern [MAX_CYCLES];
    int         cycles;
    string      pattern_file;
    string      samples_file;
    int         samples;

    // Both clocks rise a quarter period after scan_in changes. scan_out is
    // sampled 1 ns before the next change, long after the unit flop delay.
    initial begin
        if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES
                || !$value$plusargs("pattern=%s", pattern_file)
                || !$value$plusargs("samples=%s", samples_file)) begin
            $display("usage: +cycles=N (N <= %0d) +pattern=FILE +samples=FILE", MAX_CYCLES);
            $finish;
        end
        $readmemh(pattern_file, pattern, 0, cycles - 1);
        samples = $fopen(samples_file, "w");

        for (int cycle = 0; cycle < cycles; cycle++) begin
            scan_in = pattern[cycle];
            #(PERIOD / 4);
            clk      = 1'b1;
            ring_clk = 1'b1;
            #(PERIOD / 2);
            clk      = 1'b0;
            ring_clk = 1'b0;
            #(PERIOD / 4 - 1.0);
            $fdisplay(samples, "%b", scan_out);
            #1.0;
        end

        $fclose(samples);
        $display("shifted %0d", cycles);
        $finish;
    end

endmodule
