// ----------------------------------------------------------------------------
// register_file.sv
// Configuration and status registers, core side
// ----------------------------------------------------------------------------

module register_file #(
    parameter int TAPS = 8
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   test_mode,

    // Ring handshake
    input  logic                   request,
    input  logic                   access_write,
    input  logic [7:0]             access_address,
    input  logic [15:0]            access_data,
    output logic                   acknowledge,
    output logic [15:0]            read_data,
    input  logic                   frame_error,

    // Stream control
    input  logic                   advance,
    input  logic                   clearing,
    input  logic                   gap_seen,
    input  logic                   order_seen,
    input  logic                   commit_taken,
    input  logic                   commit_waiting,
    input  logic                   commit_started,
    input  logic                   clear_taken,
    input  logic                   phase_taken,
    input  logic                   symbol_started,
    input  logic [1:0]             current_phase,
    output logic                   commit_pending,
    output logic                   clear_pending,
    output logic                   load_phase_pending,
    output logic [1:0]             load_phase_value,

    // Shadow settings
    output logic                   cancel_en,
    output logic [1:0]             constellation,
    output logic [2:0]             filter_shift,
    output logic [4:0]             output_shift,
    output logic [4:0]             csi_shift,
    output logic [6*12-1:0]        taps,
    output logic [3*TAPS*12-1:0]   coeff
);

    import boxelder_pkg::*;

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam logic [15:0] CONTROL_RESET    = 16'h51D4;
    localparam logic [7:0]  BLOCK_CODE       = 8'hCE;
    localparam int          COEFFICIENTS     = 3 * TAPS;
    // Advances until a start leaves the last stage that loads settings
    localparam int          FLIGHT_ADVANCES  = 3 * TAPS / 2 + 15;
    localparam int          FLIGHT_WIDTH     = $clog2(FLIGHT_ADVANCES + 1);
    localparam int          COEFF_WIDTH      = $clog2(COEFFICIENTS);

    function automatic logic [11:0] linear_coefficient(input int phase, input int tap);
        logic [11:0] value;
        value = 12'd0;
        if (tap == TAPS / 2 - 1) begin
            case (phase)
                0:       value = 12'd1024;
                1:       value = 12'd683;
                default: value = 12'd341;
            endcase
        end else if (tap == TAPS / 2) begin
            case (phase)
                0:       value = 12'd0;
                1:       value = 12'd341;
                default: value = 12'd683;
            endcase
        end
        return value;
    endfunction

    // ------------------------------------------------------------------------
    // Crossings from the ring
    // ------------------------------------------------------------------------

    logic request_sync;
    logic frame_error_sync;

    synchronizer u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_sync)
    );

    synchronizer u_frame_error_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (frame_error),
        .q     (frame_error_sync)
    );

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------

    logic                   select_control;
    logic                   select_command;
    logic                   select_status;
    logic                   select_tap;
    logic                   select_coeff;
    logic                   select_shadow;
    logic [2:0]             tap_select;
    logic [3:0]             coeff_phase;
    logic [3:0]             coeff_tap;
    logic [COEFF_WIDTH-1:0] coeff_select;

    assign tap_select   = access_address[2:0];
    assign coeff_phase  = access_address[7:4] - ADDR_COEFF_BASE[7:4];
    assign coeff_tap    = access_address[3:0];
    assign coeff_select = COEFF_WIDTH'(coeff_phase * TAPS + coeff_tap);

    assign select_control = access_address == ADDR_CONTROL;
    assign select_command = access_address == ADDR_COMMAND;
    assign select_status  = access_address == ADDR_STATUS;
    assign select_tap     = (access_address[7:3] == ADDR_TAP_BASE[7:3]) && (tap_select < 3'd6);
    assign select_coeff   = (coeff_phase < 4'd3) && (coeff_tap < 4'(TAPS));
    assign select_shadow  = select_control || select_tap || select_coeff;

    // ------------------------------------------------------------------------
    // Handshake
    // ------------------------------------------------------------------------

    logic [FLIGHT_WIDTH-1:0] flight_count;
    logic                    reset_settled;
    logic                    write_held;
    logic                    serve;
    logic                    register_write;
    logic                    register_read;

    // A shadow write waits from the transfer of a committed start until that
    // start has passed the last unit, because every unit copies the shadow
    // set when the start reaches it.
    assign write_held = access_write && select_shadow && (commit_taken || commit_waiting || (flight_count != '0));

    // After a core reset, requests wait for the end of the bank clear. This
    // keeps the read data still until the ring node has finished with an
    // acknowledge that the reset cut short.
    assign serve = request_sync && !acknowledge && reset_settled && !write_held;

    assign register_write = serve && access_write;
    assign register_read  = serve && !access_write;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_settled <= 1'b0;
        end else if (!clearing) begin
            reset_settled <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acknowledge <= 1'b0;
        end else if (serve) begin
            acknowledge <= 1'b1;
        end else if (!request_sync) begin
            acknowledge <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flight_count <= '0;
        end else if (commit_started) begin
            flight_count <= FLIGHT_WIDTH'(FLIGHT_ADVANCES);
        end else if (advance && (flight_count != '0)) begin
            flight_count <= flight_count - 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Shadow registers
    // ------------------------------------------------------------------------

    logic        register_clk;
    logic        register_gate_open;
    logic [15:0] control_shadow;
    logic [11:0] tap_shadow [6];
    logic [11:0] coeff_shadow [COEFFICIENTS];

    // The gate also opens during reset. The registers behind it then see
    // clock edges in reset, so a simulator that starts with the reset
    // already low still loads their reset values.
    assign register_gate_open = register_write || !rst_n;

    clock_gate u_register_gate (
        .clk         (clk),
        .enable      (register_gate_open),
        .test_enable (test_mode),
        .gated_clk   (register_clk)
    );

    always_ff @(posedge register_clk or negedge rst_n) begin
        if (!rst_n) begin
            control_shadow <= CONTROL_RESET;
        end else if (register_write && select_control) begin
            control_shadow <= access_data;
        end
    end

    for (genvar entry = 0; entry < 6; entry++) begin : g_tap
        always_ff @(posedge register_clk or negedge rst_n) begin
            if (!rst_n) begin
                tap_shadow[entry] <= '0;
            end else if (register_write && select_tap && (tap_select == 3'(entry))) begin
                tap_shadow[entry] <= access_data[11:0];
            end
        end
        assign taps[entry*12 +: 12] = tap_shadow[entry];
    end

    for (genvar entry = 0; entry < COEFFICIENTS; entry++) begin : g_coeff
        always_ff @(posedge register_clk or negedge rst_n) begin
            if (!rst_n) begin
                coeff_shadow[entry] <= linear_coefficient(entry / TAPS, entry % TAPS);
            end else if (register_write && select_coeff && (coeff_select == COEFF_WIDTH'(entry))) begin
                coeff_shadow[entry] <= access_data[11:0];
            end
        end
        assign coeff[entry*12 +: 12] = coeff_shadow[entry];
    end

    assign cancel_en     = control_shadow[0];
    assign constellation = control_shadow[2:1];
    assign filter_shift  = control_shadow[5:3];
    assign output_shift  = control_shadow[10:6];
    assign csi_shift     = control_shadow[15:11];

    // ------------------------------------------------------------------------
    // Command
    // ------------------------------------------------------------------------

    logic command_write;

    assign command_write = register_write && select_command;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_pending     <= 1'b0;
            clear_pending      <= 1'b0;
            load_phase_pending <= 1'b0;
        end else begin
            commit_pending     <= (commit_pending && !commit_taken) || (command_write && access_data[0]);
            clear_pending      <= (clear_pending && !clear_taken) || (command_write && access_data[1]);
            load_phase_pending <= (load_phase_pending && !phase_taken) || (command_write && access_data[2]);
        end
    end

    always_ff @(posedge register_clk or negedge rst_n) begin
        if (!rst_n) begin
            load_phase_value <= '0;
        end else if (command_write && access_data[2]) begin
            load_phase_value <= access_data[5:4];
        end
    end

    // ------------------------------------------------------------------------
    // Status and counter
    // ------------------------------------------------------------------------

    logic        status_write;
    logic        gap_flag;
    logic        order_flag;
    logic [15:0] symbol_count;

    assign status_write = register_write && select_status;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gap_flag   <= 1'b0;
            order_flag <= 1'b0;
        end else begin
            gap_flag   <= gap_seen || (gap_flag && !(status_write && access_data[0]));
            order_flag <= order_seen || (order_flag && !(status_write && access_data[1]));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_count <= '0;
        end else if (symbol_started) begin
            symbol_count <= symbol_count + 16'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    logic [15:0] read_value;

    always_comb begin
        read_value = '0;
        if (select_control) begin
            read_value = control_shadow;
        end else if (select_command) begin
            read_value = {10'd0, load_phase_value, 1'b0, load_phase_pending, clear_pending, commit_pending};
        end else if (select_status) begin
            read_value = {8'd0, current_phase, clear_pending, commit_pending, clearing, frame_error_sync, order_flag, gap_flag};
        end else if (access_address == ADDR_SYMBOL_COUNT) begin
            read_value = symbol_count;
        end else if (access_address == ADDR_IDENT) begin
            read_value = {BLOCK_CODE, 8'(TAPS)};
        end else if (select_tap) begin
            read_value = {4'd0, tap_shadow[tap_select]};
        end else if (select_coeff) begin
            read_value = {4'd0, coeff_shadow[coeff_select]};
        end
    end

    // The read data takes no reset and loads only while the acknowledge is
    // low, so the ring node never samples a word that is changing.
    always_ff @(posedge clk) begin
        if (register_read) begin
            read_data <= read_value;
        end
    end

endmodule
