// ----------------------------------------------------------------------------
// boxelder.sv
// Channel estimator and echo canceller top
// ----------------------------------------------------------------------------

module boxelder #(
    parameter int TAPS = 6
) (
    input  logic        clk,
    input  logic        rst_n,

    // FFT stream
    input  logic        fft_valid,
    output logic        fft_ready,
    input  logic [11:0] fft_re,
    input  logic [11:0] fft_im,
    input  logic [12:0] fft_index,
    input  logic        fft_start,

    // Demapper stream
    output logic        dm_valid,
    input  logic        dm_ready,
    output logic [15:0] dm_re,
    output logic [15:0] dm_im,
    output logic [11:0] dm_csi,
    output logic [12:0] dm_index,
    output logic        dm_start,
    output logic        dm_pilot,

    // Configuration ring
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic [7:0]  ring_din,
    input  logic        ring_din_valid,
    output logic [7:0]  ring_dout,
    output logic        ring_dout_valid,

    // Test
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [8:0]  scan_in,
    output logic [8:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic core_rst_n;
    logic ring_node_rst_n;

    reset_synchronizer u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    reset_synchronizer u_ring_reset (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .test_mode (test_mode),
        .rst_n_out (ring_node_rst_n)
    );

    // ------------------------------------------------------------------------
    // Internal signals
    // ------------------------------------------------------------------------

    // Stream control
    logic        advance;
    logic        bank_clear;
    logic [8:0]  clear_address;
    logic        core_ready;
    logic        busy_estimate;
    logic        busy_decision;

    // Input buffer head
    logic        head_valid;
    logic        head_start;
    logic [12:0] head_index;
    logic [11:0] head_re;
    logic [11:0] head_im;
    logic        head_position_valid;
    logic [2:0]  head_position_bank;
    logic [8:0]  head_position_address;
    logic [1:0]  head_phase;
    logic        head_early;
    logic        head_has_previous;
    logic        head_commit;

    // Decision path output
    logic        out_valid;
    logic        out_start;
    logic [12:0] out_index;
    logic        out_pilot;
    logic [15:0] out_re;
    logic [15:0] out_im;
    logic [11:0] out_csi;

    // Status and requests
    logic        gap_seen;
    logic        order_seen;
    logic        clearing;
    logic        commit_taken;
    logic        commit_waiting;
    logic        commit_started;
    logic        clear_taken;
    logic        phase_taken;
    logic        symbol_started;
    logic [1:0]  current_phase;
    logic        commit_pending;
    logic        clear_pending;
    logic        load_phase_pending;
    logic [1:0]  load_phase_value;

    // Shadow settings
    logic                 cancel_en;
    logic [1:0]           constellation;
    logic [2:0]           filter_shift;
    logic [4:0]           output_shift;
    logic [4:0]           csi_shift;
    logic [6*12-1:0]      taps;
    logic [3*TAPS*12-1:0] coeff;

    // Ring handshake
    logic        request;
    logic        access_write;
    logic [7:0]  access_address;
    logic [15:0] access_data;
    logic        acknowledge;
    logic [15:0] read_data;
    logic        frame_error;

    // ------------------------------------------------------------------------
    // Stream input
    // ------------------------------------------------------------------------

    stream_input u_stream_input (
        .clk                   (clk),
        .rst_n                 (core_rst_n),
        .fft_valid             (fft_valid),
        .fft_ready             (fft_ready),
        .fft_re                (fft_re),
        .fft_im                (fft_im),
        .fft_index             (fft_index),
        .fft_start             (fft_start),
        .dm_valid              (dm_valid),
        .dm_ready              (dm_ready),
        .dm_re                 (dm_re),
        .dm_im                 (dm_im),
        .dm_csi                (dm_csi),
        .dm_index              (dm_index),
        .dm_start              (dm_start),
        .dm_pilot              (dm_pilot),
        .commit_pending        (commit_pending),
        .clear_pending         (clear_pending),
        .load_phase_pending    (load_phase_pending),
        .load_phase_value      (load_phase_value),
        .busy_estimate         (busy_estimate),
        .busy_decision         (busy_decision),
        .advance               (advance),
        .head_valid            (head_valid),
        .head_start            (head_start),
        .head_index            (head_index),
        .head_re               (head_re),
        .head_im               (head_im),
        .head_position_valid   (head_position_valid),
        .head_position_bank    (head_position_bank),
        .head_position_address (head_position_address),
        .head_phase            (head_phase),
        .head_early            (head_early),
        .head_has_previous     (head_has_previous),
        .head_commit           (head_commit),
        .out_valid             (out_valid),
        .out_start             (out_start),
        .out_index             (out_index),
        .out_pilot             (out_pilot),
        .out_re                (out_re),
        .out_im                (out_im),
        .out_csi               (out_csi),
        .bank_clear            (bank_clear),
        .clear_address         (clear_address),
        .core_ready            (core_ready),
        .gap_seen              (gap_seen),
        .order_seen            (order_seen),
        .clearing              (clearing),
        .commit_taken          (commit_taken),
        .commit_waiting        (commit_waiting),
        .commit_started        (commit_started),
        .clear_taken           (clear_taken),
        .phase_taken           (phase_taken),
        .symbol_started        (symbol_started),
        .current_phase         (current_phase)
    );

    // ------------------------------------------------------------------------
    // Estimate path
    // ------------------------------------------------------------------------

    localparam int STAGES = 3 * TAPS / 2 + 6;

    logic              est_valid;
    logic              est_start;
    logic [12:0]       est_index;
    logic [1:0]        est_class;
    logic [1:0]        est_prev_class;
    logic              est_w;
    logic [11:0]       est_re;
    logic [11:0]       est_im;
    logic [14:0]       est_h_re;
    logic [14:0]       est_h_im;
    logic              est_has_previous;
    logic              est_commit;
    logic [1:0]        est_phase;
    logic              ahead_valid;
    logic              ahead_start;
    logic [12:0]       ahead_index;
    logic [STAGES:1]   stage_valid;
    logic [STAGES:1]   stage_start;
    logic              position_2;
    logic              scattered_2;
    logic [13:0]       pilot_re;
    logic [13:0]       pilot_im;
    logic [13:0]       stored_re;
    logic [13:0]       stored_im;
    logic [13:0]       filtered_re;
    logic [13:0]       filtered_im;
    logic              symbol_early;
    logic              symbol_commit;

    pilot_extractor #(
        .TAPS (TAPS)
    ) u_pilot_extractor (
        .clk                   (clk),
        .rst_n                 (core_rst_n),
        .test_mode             (test_mode),
        .advance               (advance),
        .head_valid            (head_valid),
        .head_start            (head_start),
        .head_re               (head_re),
        .head_im               (head_im),
        .head_position_valid   (head_position_valid),
        .head_position_bank    (head_position_bank),
        .head_position_address (head_position_address),
        .head_phase            (head_phase),
        .head_early            (head_early),
        .head_has_previous     (head_has_previous),
        .head_commit           (head_commit),
        .stage_valid           (stage_valid),
        .stage_start           (stage_start),
        .position_2            (position_2),
        .scattered_2           (scattered_2),
        .pilot_re              (pilot_re),
        .pilot_im              (pilot_im),
        .symbol_early          (symbol_early),
        .symbol_commit         (symbol_commit),
        .est_valid             (est_valid),
        .est_start             (est_start),
        .est_index             (est_index),
        .est_class             (est_class),
        .est_prev_class        (est_prev_class),
        .est_w                 (est_w),
        .est_re                (est_re),
        .est_im                (est_im),
        .est_has_previous      (est_has_previous),
        .est_commit            (est_commit),
        .est_phase             (est_phase),
        .ahead_valid           (ahead_valid),
        .ahead_start           (ahead_start),
        .ahead_index           (ahead_index),
        .busy_estimate         (busy_estimate)
    );

    time_filter u_time_filter (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .advance       (advance),
        .filter_shift  (filter_shift),
        .start_1       (stage_start[1]),
        .symbol_early  (symbol_early),
        .symbol_commit (symbol_commit),
        .scattered_2   (scattered_2),
        .pilot_re      (pilot_re),
        .pilot_im      (pilot_im),
        .stored_re     (stored_re),
        .stored_im     (stored_im),
        .filtered_re   (filtered_re),
        .filtered_im   (filtered_im)
    );

    estimate_memory u_estimate_memory (
        .clk                   (clk),
        .rst_n                 (core_rst_n),
        .test_mode             (test_mode),
        .advance               (advance),
        .head_valid            (head_valid),
        .head_position_valid   (head_position_valid),
        .head_position_bank    (head_position_bank),
        .head_position_address (head_position_address),
        .position_2            (position_2),
        .scattered_2           (scattered_2),
        .filtered_re           (filtered_re),
        .filtered_im           (filtered_im),
        .bank_clear            (bank_clear),
        .clear_address         (clear_address),
        .stored_re             (stored_re),
        .stored_im             (stored_im)
    );

    frequency_interpolator #(
        .TAPS (TAPS)
    ) u_frequency_interpolator (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .test_mode     (test_mode),
        .advance       (advance),
        .coeff         (coeff),
        .symbol_commit (symbol_commit),
        .stage_valid   (stage_valid),
        .stage_start   (stage_start),
        .position_2    (position_2),
        .filtered_re   (filtered_re),
        .filtered_im   (filtered_im),
        .est_h_re      (est_h_re),
        .est_h_im      (est_h_im)
    );

    // ------------------------------------------------------------------------
    // Decision path
    // ------------------------------------------------------------------------

    logic        decision_code_start;
    logic [5:0]  decision_code;
    logic [1:0]  active_constellation;
    logic [15:0] cancelled_re;
    logic [15:0] cancelled_im;
    logic        power_valid;
    logic        power_start;
    logic        power_commit;
    logic [1:0]  power_class;
    logic [29:0] power;
    logic [31:0] z_re;
    logic [31:0] z_im;
    logic        decision_write_valid;
    logic [1:0]  decision_write_bank;
    logic [8:0]  decision_write_address;
    logic [29:0] decision_write_data;
    logic        busy_canceller;
    logic        busy_decision_memory;
    logic        busy_equalizer;
    logic        busy_slicer;

    interference_canceller u_interference_canceller (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .test_mode            (test_mode),
        .advance              (advance),
        .est_valid            (est_valid),
        .est_start            (est_start),
        .est_index            (est_index),
        .est_prev_class       (est_prev_class),
        .est_w                (est_w),
        .est_re               (est_re),
        .est_im               (est_im),
        .est_h_re             (est_h_re),
        .est_h_im             (est_h_im),
        .est_has_previous     (est_has_previous),
        .est_commit           (est_commit),
        .code_start           (decision_code_start),
        .code                 (decision_code),
        .decode_constellation (active_constellation),
        .cancel_en            (cancel_en),
        .taps                 (taps),
        .cancelled_re         (cancelled_re),
        .cancelled_im         (cancelled_im),
        .busy                 (busy_canceller)
    );

    decision_memory u_decision_memory (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .test_mode     (test_mode),
        .advance       (advance),
        .ahead_valid   (ahead_valid),
        .ahead_start   (ahead_start),
        .bank_clear    (bank_clear),
        .clear_address (clear_address),
        .write_valid   (decision_write_valid),
        .write_bank    (decision_write_bank),
        .write_address (decision_write_address),
        .write_data    (decision_write_data),
        .code_start    (decision_code_start),
        .code          (decision_code),
        .busy          (busy_decision_memory)
    );

    equalizer u_equalizer (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .test_mode    (test_mode),
        .advance      (advance),
        .est_valid    (est_valid),
        .est_start    (est_start),
        .est_commit   (est_commit),
        .est_class    (est_class),
        .est_h_re     (est_h_re),
        .est_h_im     (est_h_im),
        .cancelled_re (cancelled_re),
        .cancelled_im (cancelled_im),
        .output_shift (output_shift),
        .csi_shift    (csi_shift),
        .power_valid  (power_valid),
        .power_start  (power_start),
        .power_commit (power_commit),
        .power_class  (power_class),
        .power        (power),
        .z_re         (z_re),
        .z_im         (z_im),
        .out_valid    (out_valid),
        .out_start    (out_start),
        .out_index    (out_index),
        .out_pilot    (out_pilot),
        .out_re       (out_re),
        .out_im       (out_im),
        .out_csi      (out_csi),
        .busy         (busy_equalizer)
    );

    slicer u_slicer (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .test_mode            (test_mode),
        .advance              (advance),
        .power_valid          (power_valid),
        .power_start          (power_start),
        .power_commit         (power_commit),
        .power_class          (power_class),
        .power                (power),
        .z_re                 (z_re),
        .z_im                 (z_im),
        .constellation        (constellation),
        .active_constellation (active_constellation),
        .write_valid          (decision_write_valid),
        .write_bank           (decision_write_bank),
        .write_address        (decision_write_address),
        .write_data           (decision_write_data),
        .busy                 (busy_slicer)
    );

    assign busy_decision = busy_canceller || busy_decision_memory || busy_equalizer || busy_slicer;

    // ------------------------------------------------------------------------
    // Register file
    // ------------------------------------------------------------------------

    register_file #(
        .TAPS (TAPS)
    ) u_register_file (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .test_mode          (test_mode),
        .request            (request),
        .access_write       (access_write),
        .access_address     (access_address),
        .access_data        (access_data),
        .acknowledge        (acknowledge),
        .read_data          (read_data),
        .frame_error        (frame_error),
        .advance            (advance),
        .clearing           (clearing),
        .gap_seen           (gap_seen),
        .order_seen         (order_seen),
        .commit_taken       (commit_taken),
        .commit_waiting     (commit_waiting),
        .commit_started     (commit_started),
        .clear_taken        (clear_taken),
        .phase_taken        (phase_taken),
        .symbol_started     (symbol_started),
        .current_phase      (current_phase),
        .commit_pending     (commit_pending),
        .clear_pending      (clear_pending),
        .load_phase_pending (load_phase_pending),
        .load_phase_value   (load_phase_value),
        .cancel_en          (cancel_en),
        .constellation      (constellation),
        .filter_shift       (filter_shift),
        .output_shift       (output_shift),
        .csi_shift          (csi_shift),
        .taps               (taps),
        .coeff              (coeff)
    );

    // ------------------------------------------------------------------------
    // Ring node
    // ------------------------------------------------------------------------

    ring_node u_ring_node (
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_node_rst_n),
        .test_mode       (test_mode),
        .ring_din        (ring_din),
        .ring_din_valid  (ring_din_valid),
        .ring_dout       (ring_dout),
        .ring_dout_valid (ring_dout_valid),
        .request         (request),
        .access_write    (access_write),
        .access_address  (access_address),
        .access_data     (access_data),
        .acknowledge     (acknowledge),
        .read_data       (read_data),
        .core_ready      (core_ready),
        .frame_error     (frame_error)
    );

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------

    // Chains are stitched after placement and replace this tie.
    assign scan_out = '0;

endmodule
