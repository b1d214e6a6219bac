// ----------------------------------------------------------------------------
// boxelder_tb.sv
// Self-checking top-level testbench of the channel estimator
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module boxelder_tb;

    import boxelder_tb_pkg::*;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    real  clk_period_ns = 13.333;
    logic clk           = 1'b0;
    logic ring_clk      = 1'b0;
    logic rst_n         = 1'b0;
    logic ring_rst_n    = 1'b0;

    initial begin
        if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
            clk_period_ns = 13.333;
        end
        // verilator lint_off ZERODLY
        forever #(clk_period_ns / 2.0) clk = ~clk;
        // verilator lint_on ZERODLY
    end

    // The ring clock starts off the core clock edges. At 80 ns against
    // 6 x 13.333 ns the phase between the domains moves by 2 ps a ring clock,
    // so every crossing of one access meets the same phase. The ring_drift
    // run moves the period by up to 1% either way at every cycle.
    real         ring_half_ns  = 40.0;
    bit          ring_drift    = 1'b0;
    logic [31:0] ring_random   = 32'h1;
    real         ring_min_ns   = 80.0;
    real         ring_max_ns   = 80.0;

    initial begin
        #3.7;
        forever begin
            #(ring_half_ns) ring_clk = ~ring_clk;
            if (ring_clk && ring_drift) begin
                ring_random  = next_random(ring_random);
                ring_half_ns = 39.6 + 0.8 * real'(ring_random[15:0]) / 65535.0;
                if (2.0 * ring_half_ns < ring_min_ns) ring_min_ns = 2.0 * ring_half_ns;
                if (2.0 * ring_half_ns > ring_max_ns) ring_max_ns = 2.0 * ring_half_ns;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    logic        fft_valid = 1'b0;
    logic        fft_ready;
    logic [11:0] fft_re    = '0;
    logic [11:0] fft_im    = '0;
    logic [12:0] fft_index = '0;
    logic        fft_start = 1'b0;
    logic        dm_valid;
    logic        dm_ready  = 1'b1;
    logic [15:0] dm_re;
    logic [15:0] dm_im;
    logic [11:0] dm_csi;
    logic [12:0] dm_index;
    logic        dm_start;
    logic        dm_pilot;
    logic [7:0]  ring_din;
    logic        ring_din_valid;
    logic [7:0]  ring_dout;
    logic        ring_dout_valid;
    logic        scan_en   = 1'b0;
    logic        test_mode = 1'b0;
    logic [8:0]  scan_in   = '0;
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

    ring_host host (
        .ring_clk        (ring_clk),
        .ring_din        (ring_din),
        .ring_din_valid  (ring_din_valid),
        .ring_dout       (ring_dout),
        .ring_dout_valid (ring_dout_valid)
    );

    // ------------------------------------------------------------------------
    // Case data
    // ------------------------------------------------------------------------

    // Entries are wider than their hex lines, so that a line missing from a
    // file leaves the all-ones fill in view
    logic [27:0] stimulus [MAX_ENTRIES];
    logic [47:0] expected [MAX_ENTRIES];
    logic [35:0] writes   [MAX_WRITES];
    logic [31:0] lengths  [2];
    int          case_symbols = 0;
    int          write_count  = 0;
    bit          clear_before [MAX_SYMBOLS];
    int          phase_of     [MAX_SYMBOLS];

    // ------------------------------------------------------------------------
    // Run settings
    // ------------------------------------------------------------------------

    string  test_name           = "";
    string  case_name           = "";
    int     symbols_to_play     = 0;
    int     seed                = 1;
    bit     random_traffic      = 1'b0;
    bit     allow_gap_flag      = 1'b0;
    bit     readback_writes     = 1'b0;
    int     watchdog_cycles     = 0;
    int     gap_after [MAX_SYMBOLS];
    bit     held_before [MAX_SYMBOLS];
    int     held_symbol         = -1;
    int     taps                = 0;
    int     expected_latency    = 0;

    // Boundary sweep. The first four symbols after the clear load the
    // estimates with a = 0, so the sweep starts after symbol 4, where both
    // symbols at every boundary filter and write back.
    localparam int BOUNDARY_FIRST = 4;
    localparam int BOUNDARY_GAPS  = 6;

    // Clears raced against a start in the weak run. The first clear finds
    // the clock at which fft_ready falls after its write begins; each raced
    // clear then offers its symbol's start that many clocks after its own
    // write begins, moved by its offset. A start taken at its first offer
    // runs before the clear and is compared with expected_race.hex.
    localparam int RACE_SETTLE = 64;
    int     race_calibration    = -1;
    int     race_symbols [$];
    int     race_offsets [$];
    int     race_delay          = -1;
    bit     race_waited         = 1'b0;
    int     races_taken_first   = 0;
    int     races_waited        = 0;
    logic [47:0] race_expected [3 * CARRIERS];

    // Ring accesses of the ring_drift run
    localparam int DRIFT_ACCESSES  = 120;
    localparam int RING_PHASE_BINS = 16;

    // Flag events of the flags run
    int     gap_event_symbol    = -1;
    int     gap_event_carrier   = 0;
    int     gap_event_length    = 0;
    int     index_event_symbol  = -1;
    int     index_event_carrier = 0;
    int     start_event_symbol  = -1;
    int     start_event_carrier = 0;

    // ------------------------------------------------------------------------
    // FFT source
    // ------------------------------------------------------------------------

    localparam int SOURCE_IDLE    = 0;
    localparam int SOURCE_STREAM  = 1;
    localparam int SOURCE_DISCARD = 2;

    int          source_request       = SOURCE_IDLE;
    int          source_request_count = 0;
    int          source_request_seen  = 0;
    int          source_symbols       = 0;
    int          source_mode          = SOURCE_IDLE;
    int          source_symbol        = 0;
    int          source_carrier       = 0;
    int          source_pause         = 0;
    int          source_drop          = 0;
    int          discard_index        = 0;
    int          writes_done          = -1;
    logic        source_counted       = 1'b0;
    logic [31:0] source_random        = 32'h1;

    function automatic logic [31:0] next_random(input logic [31:0] state);
        logic [31:0] value;

        value = state;
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        value = value ^ (value << 5);
        return value;
    endfunction

    task automatic request_source(input int mode, input int symbols);
        source_request       = mode;
        source_symbols       = symbols;
        source_request_count = source_request_count + 1;
    endtask

    always @(posedge clk) begin
        int          entry;
        bit          offer;
        logic [12:0] index;
        logic        start;

        // Carrier taken
        if (fft_valid && fft_ready) begin
            if (source_mode == SOURCE_STREAM && source_counted) begin
                if (source_symbol == gap_event_symbol && source_carrier == gap_event_carrier) begin
                    source_pause = gap_event_length;
                end
                if (random_traffic && source_random[7:0] == 8'h00) begin
                    source_drop = 1 + int'(source_random[10:8]);
                end
                source_carrier = source_carrier + 1;
                if (source_carrier == CARRIERS) begin
                    source_carrier = 0;
                    source_pause   = gap_after[source_symbol];
                    source_symbol  = source_symbol + 1;
                    if (source_symbol == source_symbols) begin
                        source_mode = SOURCE_IDLE;
                    end
                end
            end else if (source_mode == SOURCE_DISCARD) begin
                discard_index = (discard_index + 1) % CARRIERS;
            end
        end
        if (random_traffic) begin
            source_random = next_random(source_random);
        end

        // Requests of the test sequence
        if (source_request_count != source_request_seen) begin
            source_request_seen = source_request_count;
            if (source_request == SOURCE_DISCARD && source_mode == SOURCE_STREAM) begin
                discard_index = source_carrier;
            end
            source_mode    = source_request;
            source_symbol  = 0;
            source_carrier = 0;
            source_pause   = 0;
            source_drop    = 0;
        end

        // Next offer
        offer = 1'b0;
        if (source_mode == SOURCE_STREAM) begin
            if (source_pause > 0) begin
                source_pause = source_pause - 1;
            end else if (source_drop > 0) begin
                source_drop = source_drop - 1;
            end else if (source_carrier != 0 || writes_done >= source_symbol) begin
                offer = 1'b1;
            end
        end

        if (offer) begin
            entry = source_symbol * CARRIERS + source_carrier;
            index = 13'(source_carrier);
            start = source_carrier == 0;
            if (source_symbol == index_event_symbol && source_carrier == index_event_carrier) begin
                index = index ^ 13'h0041;
            end
            if (source_symbol == start_event_symbol && source_carrier == start_event_carrier) begin
                start = 1'b1;
            end
            fft_valid      <= 1'b1;
            fft_re         <= stimulus[entry][23:12];
            fft_im         <= stimulus[entry][11:0];
            fft_index      <= index;
            fft_start      <= start;
            source_counted <= 1'b1;
        end else if (source_mode == SOURCE_DISCARD) begin
            fft_valid      <= 1'b1;
            fft_re         <= stimulus[discard_index][23:12];
            fft_im         <= stimulus[discard_index][11:0];
            fft_index      <= 13'(discard_index);
            fft_start      <= 1'b0;
            source_counted <= 1'b0;
        end else begin
            fft_valid      <= 1'b0;
            fft_start      <= 1'b0;
            source_counted <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Demapper sink
    // ------------------------------------------------------------------------

    logic [31:0] sink_random  = 32'h1;
    int          sink_stall   = 0;
    int          sink_chatter = 0;
    int          sink_symbol  = 0;

    always @(posedge clk) begin
        // The last carrier before a clear is held at the output while the
        // pipeline behind it drains, so the clear must wait for the output
        // buffer alone
        if (!rst_n) begin
            sink_symbol = 0;
        end else if (dm_valid && dm_ready) begin
            if (dm_start) begin
                sink_symbol = sink_symbol + 1;
            end
            if (!random_traffic && dm_index == 13'(CARRIERS - 2) && sink_symbol < MAX_SYMBOLS
                && clear_before[sink_symbol]) begin
                sink_stall = CLEAR_HOLD_CYCLES;
            end
        end

        if (random_traffic) begin
            sink_random = next_random(sink_random);
            if (sink_stall > 0) begin
                sink_stall = sink_stall - 1;
                dm_ready <= 1'b0;
            end else if (sink_chatter > 0) begin
                sink_chatter = sink_chatter - 1;
                dm_ready <= sink_random[31];
            end else begin
                dm_ready <= 1'b1;
                if (sink_random[5:0] == 6'd0) begin
                    sink_stall = 1 + int'(sink_random[10:6]);
                end else if (sink_random[13:6] == 8'd0) begin
                    sink_chatter = 8 + int'(sink_random[19:14]);
                end
            end
        end else if (sink_stall > 0) begin
            sink_stall = sink_stall - 1;
            dm_ready <= 1'b0;
        end else begin
            dm_ready <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Stream monitor
    // ------------------------------------------------------------------------

    int          cycle              = 0;
    int          carriers_in        = 0;
    int          carriers_out       = 0;
    int          discarded          = 0;
    int          input_cycles [1024];
    int          leave_cycles [1024];
    int          first_input_cycle  = -1;
    int          last_input_cycle   = -1;
    int          last_output_cycle  = -1;
    int          last_start_cycle   = -1;
    int          reset_cycle        = 0;
    bit          ready_returned     = 1'b0;
    bit          output_held        = 1'b0;
    logic [59:0] held_output        = '0;
    int          latency_min        = 1 << 30;
    int          latency_max        = 0;
    int          start_interval_min = 1 << 30;
    int          start_interval_max = 0;
    int          clear_interval_min = 1 << 30;
    int          stall_cycles       = 0;
    int          held_input_cycles  = 0;
    int          input_gap [MAX_SYMBOLS];

    // Timing model. Both buffers are counted in carriers, and bit i of
    // place_full is set while place i of the pipeline holds a carrier.
    int          pipeline_places    = 0;
    logic [31:0] place_full         = '0;
    int          model_entered      = 0;
    int          model_arrived      = 0;
    int          model_left         = 0;

    // One clock of the timing model, from the port values before the edge
    function automatic void model_clock();
        int waiting;
        int buffered;
        bit burst;

        waiting  = carriers_in - model_entered;
        buffered = model_arrived - model_left;
        burst    = carriers_in % CARRIERS != 0;
        if (waiting == 2 && fft_valid && fft_ready) begin
            fail($sformatf("carrier taken after %0d inputs while two wait in the input buffer", carriers_in));
        end

        // Output buffer
        if (buffered > 0 && dm_ready) begin
            leave_cycles[model_left % 1024] = cycle;
            model_left = model_left + 1;
        end

        // Pipeline move
        if (buffered < 2 && (waiting > 0 || !burst)) begin
            if (place_full[pipeline_places - 1]) begin
                model_arrived = model_arrived + 1;
            end
            place_full = {place_full[30:0], waiting > 0};
            if (waiting > 0) begin
                model_entered = model_entered + 1;
            end
        end
    endfunction

    function automatic void take_raced_start(input int symbol);
        foreach (race_symbols[race]) begin
            if (race_symbols[race] == symbol) begin
                if (race_waited) begin
                    races_waited = races_waited + 1;
                end else begin
                    races_taken_first = races_taken_first + 1;
                    clear_before[symbol] = 1'b0;
                    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
                        expected[symbol * CARRIERS + carrier] = race_expected[race * CARRIERS + carrier];
                    end
                end
            end
        end
        race_waited = 1'b0;
    endfunction

    function automatic void check_clear_interval(input int symbol);
        int interval;

        if (symbol > 0 && symbol < MAX_SYMBOLS && clear_before[symbol]) begin
            interval = cycle - last_input_cycle;
            if (interval < CLEAR_CYCLES + expected_latency) begin
                fail($sformatf("start of symbol %0d taken %0d clocks after the last carrier before a clear, not at least %0d",
                               symbol, interval, CLEAR_CYCLES + expected_latency));
            end
            if (interval < clear_interval_min) begin
                clear_interval_min = interval;
            end
            if (cycle - last_output_cycle < CLEAR_CYCLES) begin
                fail($sformatf("start of symbol %0d taken %0d clocks after the last output before a clear, not at least %0d",
                               symbol, cycle - last_output_cycle, CLEAR_CYCLES));
            end
        end
    endfunction

    function automatic void check_output(input logic [59:0] observed);
        logic [47:0] reference;
        int          symbol;
        int          carrier;
        int          latency;
        int          interval;

        reference = expected[carriers_out];
        symbol    = carriers_out / CARRIERS;
        carrier   = carriers_out % CARRIERS;
        if (reference[47:45] != 3'b000) begin
            fail($sformatf("no expected value for symbol %0d carrier %0d", symbol, carrier));
        end
        if (observed[58:0] != {carrier == 0, reference[44], 13'(carrier), reference[43:0]}) begin
            fail($sformatf("symbol %0d carrier %0d: got index %0d start %0b pilot %0b csi %03h re %04h im %04h, expected index %0d start %0b pilot %0b csi %03h re %04h im %04h",
                           symbol, carrier, dm_index, dm_start, dm_pilot, dm_csi, dm_re, dm_im,
                           carrier, carrier == 0, reference[44], reference[43:32], reference[31:16],
                           reference[15:0]));
        end

        latency = cycle - input_cycles[carriers_out % 1024];
        if (latency < latency_min) begin
            latency_min = latency;
        end
        if (latency > latency_max) begin
            latency_max = latency;
        end
        if (model_left <= carriers_out) begin
            fail($sformatf("symbol %0d carrier %0d: left after %0d clocks, before the timing model releases it",
                           symbol, carrier, latency));
        end
        if (cycle != leave_cycles[carriers_out % 1024]) begin
            fail($sformatf("symbol %0d carrier %0d: latency %0d clocks, expected %0d",
                           symbol, carrier, latency,
                           leave_cycles[carriers_out % 1024] - input_cycles[carriers_out % 1024]));
        end

        if (carrier == 0) begin
            if (last_start_cycle >= 0) begin
                interval = cycle - last_start_cycle;
                if (interval < start_interval_min) begin
                    start_interval_min = interval;
                end
                if (interval > start_interval_max) begin
                    start_interval_max = interval;
                end
            end
            last_start_cycle = cycle;
        end
        last_output_cycle = cycle;
    endfunction

    always @(posedge clk) begin
        logic [59:0] observed;

        observed = {dm_valid, dm_start, dm_pilot, dm_index, dm_csi, dm_re, dm_im};

        if (!rst_n) begin
            if (fft_ready || dm_valid) begin
                fail($sformatf("fft_ready %0b and dm_valid %0b during the core reset", fft_ready, dm_valid));
            end
            carriers_in      = 0;
            carriers_out     = 0;
            discarded        = 0;
            reset_cycle      = cycle;
            ready_returned   = 1'b0;
            output_held      = 1'b0;
            last_start_cycle = -1;
            model_entered    = 0;
            model_arrived    = 0;
            model_left       = 0;
            place_full       = '0;
        end else begin
            // Ports quiet through the clear after a reset
            if (!ready_returned) begin
                if (cycle - reset_cycle <= CLEAR_CYCLES) begin
                    if (fft_ready || dm_valid) begin
                        fail($sformatf("fft_ready %0b and dm_valid %0b %0d clocks after the core reset",
                                       fft_ready, dm_valid, cycle - reset_cycle));
                    end
                end else if (fft_ready) begin
                    ready_returned = 1'b1;
                end else if (cycle - reset_cycle > CLEAR_CYCLES + READY_SLACK) begin
                    fail($sformatf("fft_ready still low %0d clocks after the core reset", cycle - reset_cycle));
                end
            end

            // Stall counts
            if (dm_valid && !dm_ready) begin
                stall_cycles = stall_cycles + 1;
            end
            if (fft_valid && !fft_ready && source_counted) begin
                held_input_cycles = held_input_cycles + 1;
            end

            // Timing model, once the tap count is known
            if (pipeline_places > 0) begin
                model_clock();
            end

            // A raced start that waits follows its clear
            if (fft_valid && !fft_ready && source_counted && carriers_in % CARRIERS == 0) begin
                race_waited = 1'b1;
            end

            // Input transfer
            if (fft_valid && fft_ready) begin
                if (source_counted) begin
                    if (carriers_in % CARRIERS == 0) begin
                        take_raced_start(carriers_in / CARRIERS);
                        check_clear_interval(carriers_in / CARRIERS);
                        if (carriers_in > 0) begin
                            input_gap[carriers_in / CARRIERS - 1] = cycle - last_input_cycle - 1;
                        end
                    end
                    input_cycles[carriers_in % 1024] = cycle;
                    if (first_input_cycle < 0) begin
                        first_input_cycle = cycle;
                    end
                    last_input_cycle = cycle;
                    carriers_in      = carriers_in + 1;
                end else begin
                    discarded = discarded + 1;
                end
            end

            // Output held during a stall
            if (output_held && observed != held_output) begin
                fail($sformatf("output changed while dm_ready was low, at symbol %0d carrier %0d",
                               carriers_out / CARRIERS, carriers_out % CARRIERS));
            end

            // Output transfer
            if (dm_valid) begin
                if (carriers_out >= carriers_in) begin
                    fail($sformatf("dm_valid high with no carrier outstanding, after %0d outputs", carriers_out));
                end else if (dm_ready) begin
                    check_output(observed);
                    carriers_out = carriers_out + 1;
                end
            end
            output_held = dm_valid && !dm_ready;
            held_output = observed;
        end

        if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
            fail($sformatf("watchdog: run %s still going after %0d clocks", test_name, cycle));
        end
        cycle <= cycle + 1;
    end

    // The ring node forwards nothing while it is in reset
    always @(posedge ring_clk) begin
        if (!ring_rst_n && ring_dout_valid) begin
            fail("ring_dout_valid high during the ring reset");
        end
    end

    // Ring edges against the last core edge, counted during the accesses
    realtime clk_edge_time  = 0.0;
    realtime last_phase     = 0.0;
    bit      count_phases   = 1'b0;
    int      ring_phase_hits [RING_PHASE_BINS];
    int      ring_phase_steps = 0;

    always @(posedge clk) begin
        clk_edge_time = $realtime;
    end

    always @(posedge ring_clk) begin
        realtime phase;
        realtime step;
        int      bin;

        phase = $realtime - clk_edge_time;
        step  = phase > last_phase ? phase - last_phase : last_phase - phase;
        bin   = int'($floor(phase / clk_period_ns * RING_PHASE_BINS));
        if (count_phases && bin >= 0 && bin < RING_PHASE_BINS) begin
            ring_phase_hits[bin] = ring_phase_hits[bin] + 1;
            if (step >= clk_period_ns / (2 * RING_PHASE_BINS)) begin
                ring_phase_steps = ring_phase_steps + 1;
            end
        end
        last_phase = phase;
    end

    // ------------------------------------------------------------------------
    // Setup
    // ------------------------------------------------------------------------

    task automatic configure();
        for (int symbol = 0; symbol < MAX_SYMBOLS; symbol++) begin
            gap_after[symbol]    = 0;
            held_before[symbol]  = 1'b0;
            input_gap[symbol]    = -1;
            clear_before[symbol] = 1'b0;
            phase_of[symbol]     = 0;
        end
        for (int i = 0; i < 1024; i++) begin
            input_cycles[i] = 0;
            leave_cycles[i] = 0;
        end
        for (int bin = 0; bin < RING_PHASE_BINS; bin++) begin
            ring_phase_hits[bin] = 0;
        end

        if (!$value$plusargs("test=%s", test_name)) begin
            fail("no +test= given");
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        source_random = (32'(seed) * 32'h9E37_79B9) | 32'h1;
        sink_random   = (32'(seed) * 32'h85EB_CA6B) | 32'h1;

        case (test_name)
            "workload": begin
                case_name       = "main";
                symbols_to_play = 10;
            end
            "gaps": begin
                case_name       = "main";
                symbols_to_play = 42;
                for (int symbol = 0; symbol < 41; symbol++) begin
                    gap_after[symbol] = symbol;
                end
            end
            "boundary": begin
                case_name       = "main";
                symbols_to_play = BOUNDARY_FIRST + 4 * BOUNDARY_GAPS + 1;
                for (int step = 0; step < 4 * BOUNDARY_GAPS; step++) begin
                    gap_after[BOUNDARY_FIRST + step] = step / 4;
                end
            end
            "stalls": begin
                case_name       = "main";
                symbols_to_play = 8;
                random_traffic  = 1'b1;
                allow_gap_flag  = 1'b1;
            end
            "flags": begin
                case_name           = "main";
                symbols_to_play     = 3;
                gap_event_symbol    = 0;
                gap_event_carrier   = 4;
                gap_event_length    = 600;
                index_event_symbol  = 1;
                index_event_carrier = 3000;
                start_event_symbol  = 2;
                start_event_carrier = 3000;
            end
            "core_reset": begin
                case_name       = "main";
                symbols_to_play = 3;
            end
            "ring_drift": begin
                case_name       = "main";
                symbols_to_play = 3;
                ring_drift      = 1'b1;
                ring_random     = (32'(seed) * 32'hC2B2_AE35) | 32'h1;
            end
            "settings": begin
                case_name       = "settings";
                readback_writes = 1'b1;
            end
            "saturate", "constellations", "clear": begin
                case_name = test_name;
            end
            "weak": begin
                case_name        = test_name;
                race_calibration = 3;
                race_symbols     = '{4, 6, 8};
                race_offsets     = '{-1, 0, 1};
            end
            default: begin
                fail($sformatf("unknown test %s", test_name));
            end
        endcase
    endtask

    task automatic load_case();
        string folder;
        int    entries;
        int    phase;

        folder     = {"tests/cases/", case_name, "/"};
        lengths[0] = '0;
        lengths[1] = '0;
        $readmemh({folder, "length.hex"}, lengths);
        case_symbols = int'(lengths[0]);
        write_count  = int'(lengths[1]);
        if (case_symbols < 1 || case_symbols > MAX_SYMBOLS) begin
            fail($sformatf("%slength.hex gives %0d symbols", folder, case_symbols));
        end
        if (write_count < 0 || write_count > MAX_WRITES) begin
            fail($sformatf("%slength.hex gives %0d writes", folder, write_count));
        end
        if (symbols_to_play == 0) begin
            symbols_to_play = case_symbols;
        end
        if (symbols_to_play > case_symbols) begin
            fail($sformatf("case %s has %0d symbols, the run needs %0d", case_name, case_symbols, symbols_to_play));
        end

        entries = case_symbols * CARRIERS;
        for (int i = 0; i < entries; i++) begin
            stimulus[i] = '1;
            expected[i] = '1;
        end
        $readmemh({folder, "stimulus.hex"}, stimulus);
        $readmemh({folder, "expected.hex"}, expected);
        if (stimulus[entries - 1][27:24] != 4'h0) begin
            fail($sformatf("%sstimulus.hex has fewer than %0d lines", folder, entries));
        end
        if (expected[entries - 1][47:45] != 3'b000) begin
            fail($sformatf("%sexpected.hex has fewer than %0d lines", folder, entries));
        end

        if (write_count > 0) begin
            for (int w = 0; w < write_count; w++) begin
                writes[w] = '1;
            end
            $readmemh({folder, "writes.hex"}, writes);
            if (writes[write_count - 1][35:32] != 4'h0) begin
                fail($sformatf("%swrites.hex has fewer than %0d lines", folder, write_count));
            end
        end

        if (race_symbols.size() > 0) begin
            for (int i = 0; i < race_symbols.size() * CARRIERS; i++) begin
                race_expected[i] = '1;
            end
            $readmemh({folder, "expected_race.hex"}, race_expected);
            if (race_expected[race_symbols.size() * CARRIERS - 1][47:45] != 3'b000) begin
                fail($sformatf("%sexpected_race.hex has fewer than %0d lines", folder,
                               race_symbols.size() * CARRIERS));
            end
        end

        // Clears and symbol phases from the writes
        phase = -1;
        for (int symbol = 0; symbol < case_symbols; symbol++) begin
            phase = (phase + 1) % 4;
            for (int w = 0; w < write_count; w++) begin
                if (int'(writes[w][31:24]) == symbol && writes[w][23:16] == ADDR_COMMAND) begin
                    if (writes[w][1]) begin
                        clear_before[symbol] = 1'b1;
                    end
                    if (writes[w][2]) begin
                        phase = int'(writes[w][5:4]);
                    end
                end
            end
            phase_of[symbol] = phase;
        end

        watchdog_cycles = (symbols_to_play + 4) * CARRIERS * 2 + 100000;
        if (test_name == "core_reset") begin
            watchdog_cycles = watchdog_cycles + 200000;
        end
    endtask

    // The ring node leaves its reset a few ring clocks after the port, through
    // its reset synchronizer, so the first frame waits for that
    task automatic power_on_reset();
        repeat (8) host.next_cycle();
        rst_n      = 1'b1;
        ring_rst_n = 1'b1;
        repeat (4) host.next_cycle();
    endtask

    task automatic read_ident();
        logic [15:0] ident;

        host.read_register(ADDR_IDENT, ident);
        taps = int'(ident[7:0]);
        if (ident[15:8] != IDENT_CODE) begin
            fail($sformatf("IDENT reads %04h, block code is not %02h", ident, IDENT_CODE));
        end
        if (taps < 2 || taps > 16 || taps % 2 != 0) begin
            fail($sformatf("IDENT gives %0d taps", taps));
        end
        expected_latency = 3 * taps / 2 + 16;
        pipeline_places  = expected_latency - 2;
        if (expected_latency > MAX_LATENCY) begin
            fail($sformatf("latency of %0d clocks at %0d taps exceeds %0d", expected_latency, taps, MAX_LATENCY));
        end
    endtask

    // ------------------------------------------------------------------------
    // Register checks
    // ------------------------------------------------------------------------

    function automatic logic [15:0] readback_mask(input logic [7:0] address);
        if (address == ADDR_CONTROL) begin
            return 16'hFFFF;
        end
        if (address >= ADDR_TAP_M1_RE && address <= ADDR_TAP_P1_IM) begin
            return 16'h0FFF;
        end
        if ((address >= ADDR_COEFF_0 && int'(address) < int'(ADDR_COEFF_0) + taps)
            || (address >= ADDR_COEFF_1 && int'(address) < int'(ADDR_COEFF_1) + taps)
            || (address >= ADDR_COEFF_2 && int'(address) < int'(ADDR_COEFF_2) + taps)) begin
            return 16'h0FFF;
        end
        return 16'h0000;
    endfunction

    task automatic expect_register(input logic [7:0] address, input logic [15:0] value, input string what);
        logic [15:0] data;

        host.read_register(address, data);
        if (data != value) begin
            fail($sformatf("register %02h reads %04h, expected %04h (%s)", address, data, value, what));
        end
    endtask

    task automatic expect_status(
        input logic [15:0] mask,
        input logic [15:0] value,
        input string       what
    );
        logic [15:0] status;

        host.read_register(ADDR_STATUS, status);
        if ((status & mask) != value) begin
            fail($sformatf("STATUS reads %04h, expected %04h under mask %04h (%s)", status, value, mask, what));
        end
    endtask

    // ------------------------------------------------------------------------
    // Case playback
    // ------------------------------------------------------------------------

    logic [1:0] phase_written = 2'd0;

    // A write of symbol s follows the start of symbol s - 1 and is complete
    // before the start of symbol s is offered.  The closing STATUS read is
    // accepted only once the node is idle, which proves the last write done.
    task automatic do_writes(input int symbol);
        logic [7:0]  address;
        logic [15:0] data;
        logic [15:0] readback;
        logic [15:0] status;
        logic [15:0] command;
        bit          any_write;
        bit          commit;
        bit          clear;

        any_write = 1'b0;
        commit    = 1'b0;
        clear     = 1'b0;
        for (int w = 0; w < write_count; w++) begin
            if (int'(writes[w][31:24]) == symbol) begin
                address = writes[w][23:16];
                data    = writes[w][15:0];
                host.write_register(address, data);
                any_write = 1'b1;

                // A shadow write behind a committed start is held until that
                // start has passed every unit, and the node answers 10 until
                // then, so the stall must end before the next access
                if (held_symbol >= 0 && held_symbol == symbol - 1 && commit_before(held_symbol)
                    && readback_mask(address) != 16'h0000) begin
                    release_start();
                end

                if (address == ADDR_COMMAND) begin
                    commit = commit | data[0];
                    clear  = clear | data[1];
                end
                if (address == ADDR_COMMAND && data[2]) begin
                    phase_written = data[5:4];
                end
                if (readback_writes && address == ADDR_COMMAND) begin
                    host.read_register(ADDR_COMMAND, readback);
                    if (readback[5:4] != phase_written) begin
                        fail($sformatf("COMMAND reads phase %0d after a write of %04h, last phase written %0d",
                                       readback[5:4], data, phase_written));
                    end
                end
                if (readback_writes && readback_mask(address) != 16'h0000) begin
                    host.read_register(address, readback);
                    if (readback != (data & readback_mask(address))) begin
                        fail($sformatf("register %02h reads %04h after a write of %04h", address, readback, data));
                    end
                end
            end
        end

        if (any_write) begin
            host.read_register(ADDR_STATUS, status);
            if (commit && !status[STATUS_COMMIT_PENDING]) begin
                fail($sformatf("COMMIT_PENDING clear after a commit before symbol %0d", symbol));
            end
            if (clear && symbol > 0 && carriers_in < symbol * CARRIERS && !status[STATUS_CLEAR_PENDING]) begin
                fail($sformatf("CLEAR_PENDING clear after a clear request in symbol %0d", symbol - 1));
            end
        end
        if (commit || (clear && symbol > 0)) begin
            host.read_register(ADDR_COMMAND, command);
            if (commit && !command[0]) begin
                fail($sformatf("COMMAND bit 0 clear while a commit waits for symbol %0d", symbol));
            end
            if (clear && carriers_in < symbol * CARRIERS && !command[1]) begin
                fail($sformatf("COMMAND bit 1 clear while a clear waits in symbol %0d", symbol - 1));
            end
        end

        if (held_symbol >= 0 && held_symbol == symbol - 1) begin
            release_start();
        end
    endtask

    // The clear starts once the last output before it has left
    task automatic check_clearing(input int symbol);
        logic [15:0] status;

        wait (carriers_out >= symbol * CARRIERS);
        host.read_register(ADDR_STATUS, status);
        if (carriers_in != symbol * CARRIERS) begin
            fail($sformatf("clear before symbol %0d over before STATUS could be read", symbol));
        end
        if (!status[STATUS_CLEARING]) begin
            fail($sformatf("CLEARING not set during the clear before symbol %0d (STATUS %04h)", symbol, status));
        end
    endtask

    // The clear is written once the block is idle, from a ring clock edge so
    // that every write reaches the core after the same number of clocks.
    // Times are taken at the falling edge, where fft_ready is settled, and
    // the source offers a start in the clock after the one in which
    // writes_done reaches its symbol.
    task automatic race_writes(input int symbol);
        int start_cycle;
        int offset;

        wait (carriers_out == symbol * CARRIERS);
        repeat (RACE_SETTLE) @(negedge clk);
        offset = 0;
        foreach (race_symbols[race]) begin
            if (race_symbols[race] == symbol) begin
                offset = race_offsets[race];
            end
        end
        @(posedge ring_clk);
        @(negedge clk);
        start_cycle = cycle;
        fork
            for (int w = 0; w < write_count; w++) begin
                if (int'(writes[w][31:24]) == symbol) begin
                    host.write_register(writes[w][23:16], writes[w][15:0]);
                end
            end
            if (symbol == race_calibration) begin
                do @(negedge clk); while (fft_ready);
                race_delay = cycle - start_cycle;
            end else begin
                if (race_delay < 0) begin
                    fail($sformatf("clear before symbol %0d raced with no calibration", symbol));
                end
                while (cycle < start_cycle + race_delay - 2 + offset) @(negedge clk);
                writes_done = symbol;
            end
        join
        writes_done = symbol;
    endtask

    task automatic play_case(input int symbols);
        do_writes(0);
        writes_done = 0;
        request_source(SOURCE_STREAM, symbols);
        for (int symbol = 0; symbol < symbols; symbol++) begin
            wait (carriers_in > symbol * CARRIERS);
            run_hook(symbol);
            if (symbol + 1 < symbols && (symbol + 1 == race_calibration || (symbol + 1) inside {race_symbols})) begin
                race_writes(symbol + 1);
            end else if (symbol + 1 < symbols) begin
                do_writes(symbol + 1);
                writes_done = symbol + 1;
                if (clear_before[symbol + 1]) begin
                    check_clearing(symbol + 1);
                end
            end
        end
        wait (carriers_out == symbols * CARRIERS);
        repeat (64) @(posedge clk);
    endtask

    // Work done while the start of a symbol has been taken and before the
    // next symbol's writes, so that no commit is pending meanwhile
    task automatic run_hook(input int symbol);
        if (test_name == "flags") begin
            flag_checks(symbol);
        end
        if (test_name == "ring_drift" && symbol == 0) begin
            for (int delay = 0; delay <= 5; delay++) begin
                if (delay != 4) begin
                    ring_reset_case(1'b0, delay, delay % 4);
                    ring_reset_case(1'b1, delay, (delay + 2) % 4);
                end
            end
        end
        if (test_name == "ring_drift" && symbol == 1) begin
            drift_accesses();
        end
        if (held_before[symbol]) begin
            check_held_start(symbol);
        end
        if (symbol + 1 < MAX_SYMBOLS && held_before[symbol + 1]) begin
            fork
                hold_start(symbol + 1);
            join_none
        end
    endtask

    // ------------------------------------------------------------------------
    // Register file and ring protocol
    // ------------------------------------------------------------------------

    task automatic register_checks();
        logic [15:0] coefficient;
        logic [7:0]  unmapped [8];

        // Reset values
        expect_register(ADDR_CONTROL, CONTROL_RESET, "reset value");
        expect_register(ADDR_COMMAND, 16'h0000, "reset value");
        expect_register(ADDR_STATUS, 16'h0000, "reset value");
        expect_register(ADDR_SYMBOL_COUNT, 16'h0000, "reset value");
        expect_register(ADDR_THRESHOLD, 16'h0000, "reset value");
        for (logic [7:0] address = ADDR_TAP_M1_RE; address <= ADDR_TAP_P1_IM; address++) begin
            expect_register(address, 16'h0000, "reset value");
        end
        for (int phase = 0; phase < 3; phase++) begin
            for (int tap = 0; tap < taps; tap++) begin
                coefficient = 16'h0000;
                if (phase == 0 && tap == taps / 2 - 1) coefficient = 16'd1024;
                if (phase == 1 && tap == taps / 2 - 1) coefficient = 16'd683;
                if (phase == 1 && tap == taps / 2)     coefficient = 16'd341;
                if (phase == 2 && tap == taps / 2 - 1) coefficient = 16'd341;
                if (phase == 2 && tap == taps / 2)     coefficient = 16'd683;
                expect_register(8'(int'(ADDR_COEFF_0) + 16 * phase + tap), coefficient, "reset coefficient");
            end
        end

        // Unmapped addresses and read-only registers
        unmapped = '{8'h06, 8'h07, 8'h0E, 8'h0F, 8'h10, 8'h1F, 8'h50, 8'hFF};
        foreach (unmapped[i]) begin
            host.write_register(unmapped[i], 16'hFFFF);
            expect_register(unmapped[i], 16'h0000, "unmapped address");
        end
        if (taps < 16) begin
            host.write_register(8'(int'(ADDR_COEFF_2) + taps), 16'h0FFF);
            expect_register(8'(int'(ADDR_COEFF_2) + taps), 16'h0000, "coefficient beyond the taps");
        end
        host.write_register(ADDR_IDENT, 16'h0000);
        expect_register(ADDR_IDENT, {IDENT_CODE, 8'(taps)}, "write to IDENT");
        host.write_register(ADDR_SYMBOL_COUNT, 16'hFFFF);
        expect_register(ADDR_SYMBOL_COUNT, 16'h0000, "write to SYMBOL_COUNT");
        host.write_register(ADDR_THRESHOLD, 16'hFFFF);
        expect_register(ADDR_THRESHOLD, 16'h0000, "write to THRESHOLD");
        expect_register(ADDR_CONTROL, CONTROL_RESET, "after writes elsewhere");
    endtask

    task automatic protocol_checks();
        logic [31:0] back;
        logic [31:0] second_back;
        logic [15:0] data;
        logic [31:0] sent;
        logic [31:0] read_ident_frame;
        logic [31:0] fetch_frame;
        int          length;
        int          return_cycle;
        int          first;
        bit          accepted;

        // Frames for other nodes and empty frames pass unchanged
        host.exchange(make_frame(OP_WRITE, 4'h2, ADDR_CONTROL, 16'h1234), 1'b0, back);
        host.exchange(make_frame(OP_READ, 4'h0, ADDR_IDENT, 16'h0000), 1'b0, back);
        host.exchange(make_frame(OP_FETCH, 4'hF, ADDR_IDENT, 16'h0000), 1'b0, back);
        host.exchange(make_frame(OP_NONE, NODE, ADDR_CONTROL, 16'hBEEF), 1'b0, back);
        host.exchange({OP_WRITE, ANSWER_DATA, 4'h3, ADDR_CONTROL, 16'h5A5A}, 1'b0, back);
        expect_register(ADDR_CONTROL, CONTROL_RESET, "after frames for other nodes");

        // A read right behind an accepted write finds the node busy
        accepted = 1'b0;
        read_ident_frame = make_frame(OP_READ, NODE, ADDR_IDENT, 16'h0000);
        for (int attempt = 0; attempt < RETRY_LIMIT && !accepted; attempt++) begin
            host.exchange_pair(make_frame(OP_WRITE, NODE, ADDR_CONTROL, CONTROL_RESET), read_ident_frame,
                               back, second_back);
            accepted = back[29:28] == ANSWER_ACCEPTED;
        end
        if (!accepted) begin
            fail("write in a back-to-back pair never accepted");
        end
        if (second_back[29:28] != ANSWER_BUSY) begin
            fail($sformatf("read right behind an accepted write answered %02b", second_back[29:28]));
        end

        // A fetch right behind an accepted read finds no data yet, and the
        // data then stays for any number of fetches
        accepted    = 1'b0;
        fetch_frame = make_frame(OP_FETCH, NODE, ADDR_IDENT, 16'h0000);
        for (int attempt = 0; attempt < RETRY_LIMIT && !accepted; attempt++) begin
            host.exchange_pair(read_ident_frame, fetch_frame, back, second_back);
            accepted = back[29:28] == ANSWER_ACCEPTED;
        end
        if (!accepted) begin
            fail("read in a back-to-back pair never accepted");
        end
        if (second_back[29:28] != ANSWER_BUSY) begin
            fail($sformatf("fetch right behind an accepted read answered %02b", second_back[29:28]));
        end
        host.fetch_data(ADDR_IDENT, data);
        if (data != {IDENT_CODE, 8'(taps)}) begin
            fail($sformatf("IDENT fetched as %04h", data));
        end
        host.exchange(fetch_frame, 1'b0, back);
        if (back[29:28] != ANSWER_DATA || back[15:0] != data) begin
            fail($sformatf("second fetch of IDENT returned %08h", back));
        end

        // A short frame sets FRAME_ERROR and starts no access
        sent = make_frame(OP_WRITE, NODE, ADDR_CONTROL, 16'h0000);
        host.send_bytes({sent, 32'h0}, 3, 1'b0);
        first = host.sent_cycle;
        host.receive_frame(back, length, return_cycle);
        if (length != 3 || return_cycle != first + 1 || back[31:30] != sent[31:30] || back[27:8] != sent[27:8]) begin
            fail($sformatf("three-byte frame %06h returned as %0d bytes %08h", sent[31:8], length, back));
        end
        expect_status(16'h0004, 16'h0004, "FRAME_ERROR after a three-byte frame");
        expect_register(ADDR_CONTROL, CONTROL_RESET, "after a three-byte frame");
        host.write_register(ADDR_STATUS, 16'h0003);
        expect_status(16'h0004, 16'h0004, "FRAME_ERROR kept by a write to the other flags");
        host.write_register(ADDR_STATUS, 16'h0004);
        expect_status(16'h0007, 16'h0000, "FRAME_ERROR cleared");
    endtask

    // The gap of symbol 0 comes right after its committed start, while the
    // settings are still loading. A STATUS write is not a shadow write, so
    // it must finish in the usual access time, and the rest of the gap then
    // sets GAP again.
    task automatic flag_checks(input int symbol);
        int idle_cycles;

        if (symbol == 0) begin
            wait (carriers_in > gap_event_carrier);
            host.timed_write(ADDR_STATUS, 16'h0001, idle_cycles);
            $display("run %s: STATUS write inside a gap done in %0d ring clocks", test_name, idle_cycles);
            if (idle_cycles > ACCESS_LIMIT) begin
                fail($sformatf("STATUS write inside a gap after a committed start took %0d ring clocks, not at most %0d",
                               idle_cycles, ACCESS_LIMIT));
            end
            wait (carriers_in > gap_event_carrier + 100);
            expect_status(16'h0003, 16'h0001, "gap inside a burst");
            host.write_register(ADDR_STATUS, 16'h0000);
            expect_status(16'h0003, 16'h0001, "GAP kept by a write of zero");
            host.write_register(ADDR_STATUS, 16'h0001);
            expect_status(16'h0003, 16'h0000, "GAP cleared");
        end
        if (symbol == 1) begin
            wait (carriers_in > CARRIERS + index_event_carrier + 100);
            expect_status(16'h0003, 16'h0002, "wrong fft_index");
            host.write_register(ADDR_STATUS, 16'h0002);
            expect_status(16'h0003, 16'h0000, "ORDER cleared");
        end
        if (symbol == 2) begin
            wait (carriers_in > 2 * CARRIERS + start_event_carrier + 100);
            expect_status(16'h0003, 16'h0002, "fft_start inside a burst");
            host.write_register(ADDR_STATUS, 16'h0003);
            expect_status(16'h0003, 16'h0000, "GAP and ORDER cleared");
        end
    endtask

    // ------------------------------------------------------------------------
    // Core reset in mid-traffic
    // ------------------------------------------------------------------------

    localparam logic [15:0] CONTROL_PATTERN = ~CONTROL_RESET;
    localparam logic [15:0] TAP_PATTERN     = 16'h0A5C;

    // The reset is asserted a number of ring and then core clocks after the
    // edge that samples the last byte of an accepted write or read frame
    task automatic core_reset_case(input bit during_read, input int ring_delay, input int core_delay);
        logic [31:0] sent;
        logic [31:0] back;
        logic [15:0] value;

        // Traffic of the main case
        do_writes(0);
        writes_done = 0;
        request_source(SOURCE_STREAM, 1);
        wait (carriers_in >= 300);
        if (during_read) begin
            host.write_register(ADDR_CONTROL, CONTROL_PATTERN);
        end

        // Access cut by the reset
        if (during_read) begin
            sent = make_frame(OP_READ, NODE, ADDR_CONTROL, 16'h0000);
        end else begin
            sent = make_frame(OP_WRITE, NODE, ADDR_CONTROL, CONTROL_PATTERN);
        end
        host.send_accepted(sent);
        repeat (ring_delay) host.next_cycle();
        repeat (core_delay) begin
            @(posedge clk);
            #1;
        end
        rst_n = 1'b0;
        writes_done = -1;
        request_source(SOURCE_DISCARD, 0);
        host.finish_exchange(sent, back);

        // Frame during the reset
        repeat (4) host.next_cycle();
        host.exchange(make_frame(OP_WRITE, NODE, ADDR_TAP_M1_RE, 16'h0123), 1'b0, back);
        if (back[29:28] != ANSWER_BUSY) begin
            fail($sformatf("write during a core reset answered %02b", back[29:28]));
        end

        // Access in the first cycle after the reset
        host.next_cycle();
        rst_n = 1'b1;
        host.exchange(make_frame(OP_WRITE, NODE, ADDR_TAP_M1_RE, TAP_PATTERN), 1'b1, back);
        if (back[29:28] != ANSWER_BUSY) begin
            fail($sformatf("write in the first cycle after a core reset answered %02b", back[29:28]));
        end
        host.write_register(ADDR_TAP_M1_RE, TAP_PATTERN);
        if (during_read) begin
            host.fetch_data(ADDR_CONTROL, value);
            if (value != CONTROL_PATTERN && value != CONTROL_RESET) begin
                fail($sformatf("read cut by a core reset %0d ring and %0d core clocks in returned %04h",
                               ring_delay, core_delay, value));
            end
        end
        expect_register(ADDR_TAP_M1_RE, TAP_PATTERN, "write after a core reset");
        host.read_register(ADDR_CONTROL, value);
        if (value != CONTROL_RESET && (during_read || value != CONTROL_PATTERN)) begin
            fail($sformatf("CONTROL reads %04h after a %s cut by a core reset %0d ring and %0d core clocks in",
                           value, during_read ? "read" : "write", ring_delay, core_delay));
        end

        // Carriers without a start are discarded after the clear
        wait (discarded >= 64);

        host.write_register(ADDR_CONTROL, CONTROL_RESET);
        host.write_register(ADDR_TAP_M1_RE, 16'h0000);
    endtask

    // ------------------------------------------------------------------------
    // Ring frame at the start of a core reset
    // ------------------------------------------------------------------------

    // rst_n falls halfway between two ring clock edges, and byte 0 of the
    // write is sampled at the first or second edge after it. The node must
    // see the reset at once, before the core-ready level has crossed.
    task automatic reset_frame_case(input int edge_count, input int reset_cycles);
        logic [31:0] sent;
        logic [31:0] back;
        logic [15:0] value;

        request_source(SOURCE_IDLE, 0);
        expect_register(ADDR_CONTROL, CONTROL_RESET, "before a frame at a core reset");
        sent = make_frame(OP_WRITE, NODE, ADDR_CONTROL, CONTROL_PATTERN);

        host.next_cycle();
        #(ring_half_ns - 1.0);
        rst_n = 1'b0;
        fork
            begin
                repeat (reset_cycles) @(posedge clk);
                #1;
                rst_n = 1'b1;
            end
        join_none
        repeat (edge_count - 1) host.next_cycle();
        host.exchange(sent, 1'b1, back);
        if (back[29:28] != ANSWER_BUSY) begin
            fail($sformatf("write sampled at ring edge %0d after rst_n fell answered %02b",
                           edge_count, back[29:28]));
        end

        wait (rst_n);
        host.read_register(ADDR_CONTROL, value);
        if (value != CONTROL_RESET) begin
            fail($sformatf("CONTROL reads %04h after a write sampled at ring edge %0d after rst_n fell",
                           value, edge_count));
        end
    endtask

    // ------------------------------------------------------------------------
    // Ring reset in mid-traffic
    // ------------------------------------------------------------------------

    int ring_first_lost     = 0;
    int ring_first_busy     = 0;
    int ring_first_accepted = 0;

    // The reset is asserted a number of ring clocks after the edge that
    // samples the last byte of an accepted write or read frame.  The first
    // access after it starts 0 to 3 cycles after the release at the port,
    // so that one of them meets the first cycle after the node's own release.
    task automatic ring_reset_case(input bit during_read, input int delay, input int offset);
        logic [31:0] sent;
        logic [15:0] old_value;
        logic [15:0] value;
        bit          lost;
        logic [1:0]  answer;

        host.read_register(ADDR_CONTROL, old_value);
        if (during_read) begin
            sent = make_frame(OP_READ, NODE, ADDR_CONTROL, 16'h0000);
        end else begin
            sent = make_frame(OP_WRITE, NODE, ADDR_CONTROL, ~old_value);
        end
        host.send_accepted(sent);
        repeat (delay) host.next_cycle();
        ring_rst_n = 1'b0;

        // Bytes sent during the reset come back nowhere
        host.send_bytes({make_frame(OP_WRITE, 4'h2, ADDR_CONTROL, 16'hFFFF), 32'h0}, 4, 1'b0);
        repeat (2) host.next_cycle();
        host.flush();

        // Access in the first cycle after the reset
        ring_rst_n = 1'b1;
        repeat (offset) host.next_cycle();
        host.first_read(ADDR_CONTROL, value, lost, answer);
        if (lost) begin
            ring_first_lost = ring_first_lost + 1;
        end else if (answer == ANSWER_BUSY) begin
            ring_first_busy = ring_first_busy + 1;
        end else begin
            ring_first_accepted = ring_first_accepted + 1;
        end
        if (value != old_value && (during_read || value != ~old_value)) begin
            fail($sformatf("CONTROL reads %04h after a %s of %04h cut by a ring reset %0d ring clocks in",
                           value, during_read ? "read" : "write", old_value, delay));
        end

        // Bytes dropped by the node in reset leave no frame error
        expect_status(16'h0004, 16'h0000, "after a frame cut by the ring reset");
        if (!during_read) begin
            host.write_register(ADDR_CONTROL, old_value);
        end
    endtask

    // ------------------------------------------------------------------------
    // Ring accesses under a drifting ring clock
    // ------------------------------------------------------------------------

    task automatic drift_accesses();
        logic [7:0]  address;
        logic [15:0] data;
        int          idle_cycles;

        count_phases = 1'b1;
        for (int access = 0; access < DRIFT_ACCESSES; access++) begin
            address     = 8'(int'(ADDR_TAP_M1_RE) + access % 6);
            ring_random = next_random(ring_random);
            data        = ring_random[31:16];
            host.timed_write(address, data, idle_cycles);
            if (idle_cycles > ACCESS_LIMIT) begin
                fail($sformatf("write %0d under a drifting ring clock took %0d ring clocks, not at most %0d",
                               access, idle_cycles, ACCESS_LIMIT));
            end
            expect_register(address, data & 16'h0FFF, "under a drifting ring clock");
            expect_register(ADDR_IDENT, {IDENT_CODE, 8'(taps)}, "under a drifting ring clock");
        end
        count_phases = 1'b0;
    endtask

    // Every sixteenth of the clk period must see at least a quarter of an
    // even share of the ring edges, and at least a quarter of the edges must
    // move the phase by half a sixteenth or more. A fixed 80 ns ring clock
    // passes the first and fails the second.
    task automatic drift_figures();
        int fewest;
        int edges;

        fewest = 1 << 30;
        edges  = 0;
        for (int bin = 0; bin < RING_PHASE_BINS; bin++) begin
            edges = edges + ring_phase_hits[bin];
            if (ring_phase_hits[bin] < fewest) begin
                fewest = ring_phase_hits[bin];
            end
        end
        $display("run %s: ring period %0.3f to %0.3f ns, %0d ring edges during the accesses, at least %0d in each 1/%0d of the clk period, %0d moving the phase by %0.3f ns or more",
                 test_name, ring_min_ns, ring_max_ns, edges, fewest, RING_PHASE_BINS, ring_phase_steps,
                 clk_period_ns / (2 * RING_PHASE_BINS));
        $display("run %s: %0d writes and read-backs, each write back to idle within %0d ring clocks", test_name,
                 DRIFT_ACCESSES, ACCESS_LIMIT);
        if (4 * RING_PHASE_BINS * fewest < edges) begin
            fail($sformatf("ring clock edges during the accesses fall unevenly on the clk period, %0d of %0d in the emptiest 1/%0d",
                           fewest, edges, RING_PHASE_BINS));
        end
        if (4 * ring_phase_steps < edges) begin
            fail($sformatf("only %0d of %0d ring clock edges during the accesses moved the phase to clk",
                           ring_phase_steps, edges));
        end
    endtask

    // ------------------------------------------------------------------------
    // Boundary sweep
    // ------------------------------------------------------------------------

    // Gaps are measured at the input, so a sweep that the source or the
    // block shifted fails here rather than passing with boundaries missed
    task automatic boundary_figures();
        bit covered [BOUNDARY_GAPS][4];
        int gap;
        int missing;

        foreach (covered[g, l]) begin
            covered[g][l] = 1'b0;
        end
        for (int symbol = BOUNDARY_FIRST; symbol + 1 < symbols_to_play; symbol++) begin
            gap = input_gap[symbol];
            if (gap >= 0 && gap < BOUNDARY_GAPS) begin
                covered[gap][phase_of[symbol + 1]] = 1'b1;
            end
        end
        missing = 0;
        foreach (covered[g, l]) begin
            if (!covered[g][l]) begin
                missing = missing + 1;
                fail($sformatf("no boundary with a gap of %0d clocks into phase %0d after symbol %0d",
                               g, l, BOUNDARY_FIRST));
            end
        end
        if (missing == 0) begin
            $display("run %s: gaps of 0 to %0d clocks into each phase 0 to 3, from symbol %0d on", test_name,
                     BOUNDARY_GAPS - 1, BOUNDARY_FIRST);
        end
    endtask

    // ------------------------------------------------------------------------
    // Held starts
    // ------------------------------------------------------------------------

    // dm_ready falls two carriers before the end of the previous burst. The
    // output buffer fills, the pipeline stops, and carrier 0 is taken into
    // the input buffer behind the last carrier of that burst. The stall lasts
    // until release_start, and the watchdog ends a run that never gets there.
    task automatic hold_start(input int symbol);
        wait (carriers_in >= symbol * CARRIERS - 2);
        @(negedge clk);
        sink_stall  = watchdog_cycles;
        held_symbol = symbol;
    endtask

    function automatic void expect_held(input int symbol, input string what);
        if (carriers_in <= symbol * CARRIERS || model_entered > symbol * CARRIERS) begin
            fail($sformatf("start of symbol %0d not waiting in the input buffer %s", symbol, what));
        end
    endfunction

    // The symbol has started with the transfer of its carrier 0, although
    // that carrier has not yet entered the pipeline
    task automatic check_held_start(input int symbol);
        logic [15:0] count;
        logic [15:0] status;
        logic [15:0] command;

        expect_held(symbol, "after its transfer");
        host.read_register(ADDR_SYMBOL_COUNT, count);
        host.read_register(ADDR_STATUS, status);
        host.read_register(ADDR_COMMAND, command);
        expect_held(symbol, "during the register reads");
        if (int'(count) != symbol + 1) begin
            fail($sformatf("SYMBOL_COUNT reads %0d while the start of symbol %0d waits, expected %0d",
                           count, symbol, symbol + 1));
        end
        if (int'(status[7:6]) != phase_of[symbol]) begin
            fail($sformatf("STATUS gives phase %0d while the start of symbol %0d waits, expected %0d",
                           status[7:6], symbol, phase_of[symbol]));
        end
        if (status[STATUS_COMMIT_PENDING] || command[2:0] != 3'b000) begin
            fail($sformatf("STATUS %04h and COMMAND %04h still show a request pending while the start of symbol %0d waits",
                           status, command, symbol));
        end
    endtask

    task automatic release_start();
        expect_held(held_symbol, "during the writes of the next symbol");
        sink_stall  = 0;
        held_symbol = -1;
    endtask

    function automatic bit commit_before(input int symbol);
        for (int w = 0; w < write_count; w++) begin
            if (int'(writes[w][31:24]) == symbol && writes[w][23:16] == ADDR_COMMAND && writes[w][0]) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Starts case
    // ------------------------------------------------------------------------

    // Symbols 3 to 7 have phase 0, with gaps of 0, 1 and 2 clocks and then
    // a held start between them. The starts of symbols 1 and 2 are held while
    // CONTROL is written, the second behind a pending commit, and the start
    // of symbol 7 while a phase load is written.
    localparam int ZERO_FIRST = 3;
    localparam int ZERO_LAST  = 7;

    // The boundary run plays the starts case first, then resets the core and
    // goes on with main
    task automatic start_checks();
        int main_gaps [MAX_SYMBOLS];
        int main_symbols;

        main_gaps    = gap_after;
        main_symbols = symbols_to_play;
        foreach (gap_after[symbol]) begin
            gap_after[symbol] = 0;
        end
        gap_after[ZERO_FIRST + 1] = 1;
        gap_after[ZERO_FIRST + 2] = 2;
        held_before[1]            = 1'b1;
        held_before[2]            = 1'b1;
        held_before[ZERO_LAST]    = 1'b1;
        case_name       = "starts";
        symbols_to_play = 0;
        load_case();
        play_case(symbols_to_play);
        start_figures();

        // Core reset
        rst_n = 1'b0;
        writes_done = -1;
        repeat (16) @(posedge clk);
        #1;
        rst_n = 1'b1;

        foreach (held_before[symbol]) begin
            held_before[symbol] = 1'b0;
            input_gap[symbol]   = -1;
        end
        gap_after       = main_gaps;
        case_name       = "main";
        symbols_to_play = main_symbols;
        load_case();
        watchdog_cycles   = watchdog_cycles + cycle;
        first_input_cycle = -1;
        latency_min       = 1 << 30;
        latency_max       = 0;
    endtask

    task automatic start_figures();
        logic [15:0] status;
        logic [15:0] count;

        for (int symbol = ZERO_FIRST; symbol < ZERO_LAST; symbol++) begin
            if (phase_of[symbol] != 0 || phase_of[symbol + 1] != 0) begin
                fail($sformatf("symbols %0d and %0d of case %s do not both have phase 0", symbol, symbol + 1,
                               case_name));
            end
            if (input_gap[symbol] != gap_after[symbol]) begin
                fail($sformatf("gap of %0d clocks after symbol %0d, expected %0d", input_gap[symbol], symbol,
                               gap_after[symbol]));
            end
        end
        host.read_register(ADDR_STATUS, status);
        if (status[5:0] != 6'd0 || int'(status[7:6]) != phase_of[symbols_to_play - 1]) begin
            fail($sformatf("STATUS reads %04h at the end of case %s", status, case_name));
        end
        host.read_register(ADDR_SYMBOL_COUNT, count);
        if (int'(count) != symbols_to_play) begin
            fail($sformatf("SYMBOL_COUNT reads %0d at the end of case %s, expected %0d", count, case_name,
                           symbols_to_play));
        end
        $display("run %s: %0d symbols of case %s, latency %0d to %0d clocks", test_name, symbols_to_play,
                 case_name, latency_min, latency_max);
        $display("run %s: phase 0 after phase 0 with gaps of 0, 1 and 2 clocks and a held start", test_name);
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    task automatic finish_run();
        logic [15:0] status;
        logic [15:0] count;
        int          last;

        last = symbols_to_play - 1;
        host.read_register(ADDR_STATUS, status);
        if (status[STATUS_CLEARING] || status[STATUS_COMMIT_PENDING] || status[STATUS_CLEAR_PENDING]
            || status[STATUS_FRAME_ERROR] || status[STATUS_ORDER] || (status[STATUS_GAP] && !allow_gap_flag)) begin
            fail($sformatf("STATUS reads %04h at the end of the run", status));
        end
        if (int'(status[7:6]) != phase_of[last]) begin
            fail($sformatf("STATUS gives phase %0d after the last symbol, expected %0d", status[7:6], phase_of[last]));
        end
        host.read_register(ADDR_SYMBOL_COUNT, count);
        if (int'(count) != symbols_to_play) begin
            fail($sformatf("SYMBOL_COUNT reads %0d, expected %0d", count, symbols_to_play));
        end

        $display("run %s: %0d symbols of case %s, latency %0d to %0d clocks", test_name,
                 symbols_to_play, case_name, latency_min, latency_max);
        if (clear_interval_min < (1 << 30)) begin
            $display("run %s: fft_ready low for at least %0d clocks around a clear", test_name,
                     clear_interval_min - 1);
        end
        if (race_symbols.size() > 0) begin
            $display("run %s: raced clears, fft_ready low %0d clocks after the write began, %0d starts taken first, %0d waited",
                     test_name, race_delay, races_taken_first, races_waited);
            if (races_taken_first == 0 || races_waited == 0) begin
                fail("the raced clears did not fall on both sides of the clear's start");
            end
        end
        if (random_traffic) begin
            $display("run %s: dm_ready low for %0d clocks with dm_valid high, fft_ready low for %0d clocks with a carrier offered",
                     test_name, stall_cycles, held_input_cycles);
            if (stall_cycles == 0 || held_input_cycles == 0) begin
                fail("the random stalls never held the input");
            end
        end
        if (test_name == "ring_drift") begin
            $display("run %s: first read after a ring reset lost %0d, busy %0d, accepted %0d", test_name,
                     ring_first_lost, ring_first_busy, ring_first_accepted);
            drift_figures();
        end
        if (test_name == "boundary") begin
            boundary_figures();
        end
        $display("FIGURE cycles %0d", last_output_cycle - first_input_cycle + 1);
        if (!failed) begin
            $display("BENCH PASS");
        end
        $finish;
    endtask

    task automatic workload_figures();
        if (start_interval_min != CARRIERS || start_interval_max != CARRIERS) begin
            fail($sformatf("output symbol starts %0d to %0d clocks apart, expected %0d",
                           start_interval_min, start_interval_max, CARRIERS));
        end
        if (latency_min != expected_latency || latency_max != expected_latency) begin
            fail($sformatf("latency %0d to %0d clocks, expected %0d", latency_min, latency_max, expected_latency));
        end
        $display("FIGURE symbol_cycles %0d", start_interval_max);
        $display("FIGURE latency_cycles %0d", latency_max);
    endtask

    initial begin
        configure();
        load_case();
        $display("run %s: case %s, %0d symbols, clk period %0.3f ns", test_name, case_name,
                 symbols_to_play, clk_period_ns);
        power_on_reset();
        read_ident();

        if (test_name == "settings") begin
            register_checks();
        end
        if (test_name == "flags") begin
            protocol_checks();
        end
        if (test_name == "core_reset") begin
            for (int ring_delay = 0; ring_delay <= 6; ring_delay++) begin
                for (int core_delay = 0; core_delay < 4; core_delay++) begin
                    if (ring_delay < 2 || (core_delay == 0 && ring_delay % 2 == 0)) begin
                        core_reset_case(1'b0, ring_delay, core_delay);
                        core_reset_case(1'b1, ring_delay, core_delay);
                    end
                end
            end
            reset_frame_case(1, 56);
            reset_frame_case(2, 24);
        end

        if (test_name == "boundary") begin
            start_checks();
        end

        play_case(symbols_to_play);
        if (test_name == "workload") begin
            workload_figures();
        end
        finish_run();
    end

endmodule
