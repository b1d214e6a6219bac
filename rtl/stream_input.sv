// ----------------------------------------------------------------------------
// stream_input.sv
// Stream buffers, burst control and bank clear
// ----------------------------------------------------------------------------

module stream_input (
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

    // Register file requests
    input  logic        commit_pending,
    input  logic        clear_pending,
    input  logic        load_phase_pending,
    input  logic [1:0]  load_phase_value,

    // Pipeline state
    input  logic        busy_estimate,
    input  logic        busy_decision,
    output logic        advance,

    // Input buffer head
    output logic        head_valid,
    output logic        head_start,
    output logic [12:0] head_index,
    output logic [11:0] head_re,
    output logic [11:0] head_im,
    output logic        head_position_valid,
    output logic [2:0]  head_position_bank,
    output logic [8:0]  head_position_address,
    output logic [1:0]  head_phase,
    output logic        head_early,
    output logic        head_has_previous,
    output logic        head_commit,

    // Decision path output
    input  logic        out_valid,
    input  logic        out_start,
    input  logic [12:0] out_index,
    input  logic        out_pilot,
    input  logic [15:0] out_re,
    input  logic [15:0] out_im,
    input  logic [11:0] out_csi,

    // Bank clear
    output logic        bank_clear,
    output logic [8:0]  clear_address,
    output logic        core_ready,

    // Status
    output logic        gap_seen,
    output logic        order_seen,
    output logic        clearing,
    output logic        commit_taken,
    output logic        commit_waiting,
    output logic        commit_started,
    output logic        clear_taken,
    output logic        phase_taken,
    output logic        symbol_started,
    output logic [1:0]  current_phase
);

    import boxelder_pkg::*;

    // ------------------------------------------------------------------------
    // Burst tracking at the port
    // ------------------------------------------------------------------------

    logic        burst_active;
    logic [12:0] carrier_count;
    logic [1:0]  position_offset;
    logic [2:0]  position_bank;
    logic [8:0]  position_address;

    logic        take;
    logic        push;
    logic        burst_begin;
    logic        burst_end;
    logic        burst_active_next;

    assign take        = fft_valid && fft_ready;
    assign push        = take && (burst_active || fft_start);
    assign burst_begin = take && fft_start && !burst_active;
    assign burst_end   = push && (carrier_count == 13'(LAST_CARRIER));

    assign burst_active_next = (burst_active || burst_begin) && !burst_end;

    // Sticky flag events
    assign gap_seen   = burst_active && fft_ready && !fft_valid;
    assign order_seen = push && ((burst_active && fft_start) || (fft_index != carrier_count));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            burst_active     <= 1'b0;
            carrier_count    <= '0;
            position_offset  <= '0;
            position_bank    <= '0;
            position_address <= '0;
        end else begin
            burst_active <= burst_active_next;
            if (burst_end) begin
                carrier_count    <= '0;
                position_offset  <= '0;
                position_bank    <= '0;
                position_address <= '0;
            end else if (push) begin
                carrier_count <= carrier_count + 13'd1;
                if (position_offset == 2'd2) begin
                    position_offset <= '0;
                    if (position_bank == 3'd4) begin
                        position_bank    <= '0;
                        position_address <= position_address + 9'd1;
                    end else begin
                        position_bank <= position_bank + 3'd1;
                    end
                end else begin
                    position_offset <= position_offset + 2'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Input buffer
    // ------------------------------------------------------------------------

    logic        spare_valid;
    logic        spare_start;
    logic [12:0] spare_index;
    logic [11:0] spare_re;
    logic [11:0] spare_im;
    logic        spare_position_valid;
    logic [2:0]  spare_position_bank;
    logic [8:0]  spare_position_address;

    logic        pop;
    logic        head_from_spare;
    logic        head_from_port;
    logic        spare_load;
    logic        head_valid_next;
    logic        spare_valid_next;

    assign pop             = advance && head_valid;
    assign head_from_spare = pop && spare_valid;
    assign head_from_port  = push && (pop || !head_valid) && !spare_valid;
    assign spare_load      = push && head_valid && !pop;

    assign head_valid_next  = (head_valid && !pop) || spare_valid || push;
    assign spare_valid_next = spare_load || (spare_valid && !pop);

    // Valid bits
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid  <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            head_valid  <= head_valid_next;
            spare_valid <= spare_valid_next;
        end
    end

    // Carrier words
    always_ff @(posedge clk) begin
        if (head_from_spare) begin
            head_start            <= spare_start;
            head_index            <= spare_index;
            head_re               <= spare_re;
            head_im               <= spare_im;
            head_position_valid   <= spare_position_valid;
            head_position_bank    <= spare_position_bank;
            head_position_address <= spare_position_address;
        end else if (head_from_port) begin
            head_start            <= burst_begin;
            head_index            <= carrier_count;
            head_re               <= fft_re;
            head_im               <= fft_im;
            head_position_valid   <= position_offset == 2'd0;
            head_position_bank    <= position_bank;
            head_position_address <= position_address;
        end
    end

    always_ff @(posedge clk) begin
        if (spare_load) begin
            spare_start            <= burst_begin;
            spare_index            <= carrier_count;
            spare_re               <= fft_re;
            spare_im               <= fft_im;
            spare_position_valid   <= position_offset == 2'd0;
            spare_position_bank    <= position_bank;
            spare_position_address <= position_address;
        end
    end

    // ------------------------------------------------------------------------
    // Output buffer
    // ------------------------------------------------------------------------

    logic        out_spare_valid;
    logic        out_spare_start;
    logic [12:0] out_spare_index;
    logic        out_spare_pilot;
    logic [15:0] out_spare_re;
    logic [15:0] out_spare_im;
    logic [11:0] out_spare_csi;

    logic        out_push;
    logic        out_pop;
    logic        dm_from_spare;
    logic        dm_from_pipeline;
    logic        out_spare_load;

    assign out_push         = advance && out_valid;
    assign out_pop          = dm_valid && dm_ready;
    assign dm_from_spare    = out_pop && out_spare_valid;
    assign dm_from_pipeline = out_push && (out_pop || !dm_valid) && !out_spare_valid;
    assign out_spare_load   = out_push && dm_valid && !out_pop;

    // Valid bits and flags
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dm_valid        <= 1'b0;
            dm_start        <= 1'b0;
            dm_pilot        <= 1'b0;
            out_spare_valid <= 1'b0;
        end else begin
            dm_valid        <= (dm_valid && !out_pop) || out_spare_valid || out_push;
            out_spare_valid <= out_spare_load || (out_spare_valid && !out_pop);
            if (dm_from_spare) begin
                dm_start <= out_spare_start;
                dm_pilot <= out_spare_pilot;
            end else if (dm_from_pipeline) begin
                dm_start <= out_start;
                dm_pilot <= out_pilot;
            end
        end
    end

    // Carrier words
    always_ff @(posedge clk) begin
        if (dm_from_spare) begin
            dm_index <= out_spare_index;
            dm_re    <= out_spare_re;
            dm_im    <= out_spare_im;
            dm_csi   <= out_spare_csi;
        end else if (dm_from_pipeline) begin
            dm_index <= out_index;
            dm_re    <= out_re;
            dm_im    <= out_im;
            dm_csi   <= out_csi;
        end
    end

    always_ff @(posedge clk) begin
        if (out_spare_load) begin
            out_spare_start <= out_start;
            out_spare_index <= out_index;
            out_spare_pilot <= out_pilot;
            out_spare_re    <= out_re;
            out_spare_im    <= out_im;
            out_spare_csi   <= out_csi;
        end
    end

    // ------------------------------------------------------------------------
    // Advance
    // ------------------------------------------------------------------------

    assign advance = !out_spare_valid && !(burst_active && !head_valid);

    // ------------------------------------------------------------------------
    // Bank clear
    // ------------------------------------------------------------------------

    logic drained;
    logic clear_start;
    logic clearing_next;

    // A start taken at this edge makes its burst the one in progress, so the
    // clear waits for its end.
    assign drained     = !burst_active && !burst_begin && !head_valid && !dm_valid && !busy_estimate && !busy_decision;
    assign clear_start = clear_pending && !clearing && drained;
    assign clear_taken = clear_start;

    assign clearing_next = clear_start || (clearing && (clear_address != 9'(CLEAR_CYCLES - 1)));

    // A core reset leaves the sequencer clearing from address 0, so the
    // banks are cleared in the 512 clocks after the reset is released. The
    // ring is served again once that first clear ends; a host clear later
    // leaves the register file open to the ring.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clearing      <= 1'b1;
            clear_address <= '0;
            core_ready    <= 1'b0;
        end else begin
            clearing   <= clearing_next;
            core_ready <= core_ready || !clearing_next;
            if (clearing) begin
                clear_address <= clear_address + 9'd1;
            end
        end
    end

    assign bank_clear = clearing;

    // ------------------------------------------------------------------------
    // FFT ready
    // ------------------------------------------------------------------------

    // A pending clear closes the port only between bursts, so the burst in
    // progress always completes before the banks are cleared.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fft_ready <= 1'b0;
        end else begin
            fft_ready <= !spare_valid_next && !clearing_next && !(clear_pending && !burst_active_next);
        end
    end

    // ------------------------------------------------------------------------
    // Symbol tags
    // ------------------------------------------------------------------------

    // A burst takes its phase, commit and clear count when its carrier 0 is
    // transferred at the port. The tags wait with that carrier in the input
    // buffer, and no second start can be taken before it leaves.
    logic [2:0] bursts_since_clear;
    logic [2:0] bursts_counted;
    logic [1:0] next_phase;
    logic [1:0] begin_phase;
    logic       start_pop;
    logic       start_waiting;

    assign bursts_counted = clear_start ? 3'd0 : bursts_since_clear;
    assign begin_phase    = load_phase_pending ? load_phase_value : next_phase;

    assign start_pop      = pop && head_start;
    assign symbol_started = burst_begin;
    assign commit_taken   = burst_begin && commit_pending;
    assign phase_taken    = burst_begin && load_phase_pending;
    assign commit_started = start_pop && head_commit;
    assign commit_waiting = start_waiting && head_commit;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bursts_since_clear <= '0;
            next_phase         <= '0;
            current_phase      <= '0;
            head_phase         <= '0;
            head_early         <= 1'b0;
            head_has_previous  <= 1'b0;
            head_commit        <= 1'b0;
        end else if (burst_begin) begin
            next_phase         <= begin_phase + 2'd1;
            current_phase      <= begin_phase;
            head_phase         <= begin_phase;
            head_early         <= !bursts_counted[2];
            head_has_previous  <= bursts_counted != 3'd0;
            head_commit        <= commit_pending;
            bursts_since_clear <= bursts_counted + {2'd0, !bursts_counted[2]};
        end else if (clear_start) begin
            bursts_since_clear <= '0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_waiting <= 1'b0;
        end else begin
            start_waiting <= burst_begin || (start_waiting && !start_pop);
        end
    end

endmodule
