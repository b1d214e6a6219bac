// ----------------------------------------------------------------------------
// pilot_extractor.sv
// Carrier classes, reference sequence and pilot estimate
// ----------------------------------------------------------------------------

module pilot_extractor #(
    parameter  int TAPS   = 8,
    localparam int STAGES = 3 * TAPS / 2 + 6
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              test_mode,
    input  logic              advance,

    // Input buffer head
    input  logic              head_valid,
    input  logic              head_start,
    input  logic [11:0]       head_re,
    input  logic [11:0]       head_im,
    input  logic              head_position_valid,
    input  logic [2:0]        head_position_bank,
    input  logic [8:0]        head_position_address,
    input  logic [1:0]        head_phase,
    input  logic              head_early,
    input  logic              head_has_previous,
    input  logic              head_commit,

    // Carrier pipeline
    output logic [STAGES:1]   stage_valid,
    output logic [STAGES:1]   stage_start,
    output logic              position_2,
    output logic              scattered_2,
    output logic [13:0]       pilot_re,
    output logic [13:0]       pilot_im,
    output logic              symbol_early,
    output logic              symbol_commit,

    // Estimate path output
    output logic              est_valid,
    output logic              est_start,
    output logic [12:0]       est_index,
    output logic [1:0]        est_class,
    output logic [1:0]        est_prev_class,
    output logic              est_w,
    output logic [11:0]       est_re,
    output logic [11:0]       est_im,
    output logic              est_has_previous,
    output logic              est_commit,
    output logic [1:0]        est_phase,
    output logic              ahead_valid,
    output logic              ahead_start,
    output logic [12:0]       ahead_index,
    output logic              busy_estimate
);

    import boxelder_pkg::*;

    localparam int          AHEAD        = STAGES - 6;
    localparam int          TABLE_LAST   = 60;
    localparam int          PERIOD_LAST  = 1703;
    localparam logic [10:0] REFERENCE_SEED = 11'h7FF;

    // ------------------------------------------------------------------------
    // Functions
    // ------------------------------------------------------------------------

    // Generator x^11 + x^2 + 1
    function automatic logic [10:0] next_reference(input logic [10:0] state);
        return {state[2] ^ state[0], state[10:1]};
    endfunction

    // 3 s(k) Y, with s(k) = -1 when w(k) is set
    function automatic logic [13:0] pilot_estimate(input logic [11:0] value, input logic negate);
        logic [13:0] flipped;
        flipped = {{2{value[11]}}, value} ^ {14{negate}};
        return flipped + {flipped[12:0], 1'b0} + {12'd0, negate, negate};
    endfunction

    // The continual and TPS carriers of the 8K mode repeat the 2K pattern
    // every 1704 carriers, so one period of 61 carriers is stored in order.
    // Bit 11 marks a TPS carrier.
    function automatic logic [11:0] pilot_entry(input logic [5:0] pointer);
        logic [11:0] entry;
        case (pointer)
            6'd0  : entry = {1'b0, 11'd0};
            6'd1  : entry = {1'b1, 11'd34};
            6'd2  : entry = {1'b0, 11'd48};
            6'd3  : entry = {1'b1, 11'd50};
            6'd4  : entry = {1'b0, 11'd54};
            6'd5  : entry = {1'b0, 11'd87};
            6'd6  : entry = {1'b0, 11'd141};
            6'd7  : entry = {1'b0, 11'd156};
            6'd8  : entry = {1'b0, 11'd192};
            6'd9  : entry = {1'b0, 11'd201};
            6'd10 : entry = {1'b1, 11'd209};
            6'd11 : entry = {1'b0, 11'd255};
            6'd12 : entry = {1'b0, 11'd279};
            6'd13 : entry = {1'b0, 11'd282};
            6'd14 : entry = {1'b0, 11'd333};
            6'd15 : entry = {1'b1, 11'd346};
            6'd16 : entry = {1'b1, 11'd413};
            6'd17 : entry = {1'b0, 11'd432};
            6'd18 : entry = {1'b0, 11'd450};
            6'd19 : entry = {1'b0, 11'd483};
            6'd20 : entry = {1'b0, 11'd525};
            6'd21 : entry = {1'b0, 11'd531};
            6'd22 : entry = {1'b1, 11'd569};
            6'd23 : entry = {1'b1, 11'd595};
            6'd24 : entry = {1'b0, 11'd618};
            6'd25 : entry = {1'b0, 11'd636};
            6'd26 : entry = {1'b1, 11'd688};
            6'd27 : entry = {1'b0, 11'd714};
            6'd28 : entry = {1'b0, 11'd759};
            6'd29 : entry = {1'b0, 11'd765};
            6'd30 : entry = {1'b0, 11'd780};
            6'd31 : entry = {1'b1, 11'd790};
            6'd32 : entry = {1'b0, 11'd804};
            6'd33 : entry = {1'b0, 11'd873};
            6'd34 : entry = {1'b0, 11'd888};
            6'd35 : entry = {1'b1, 11'd901};
            6'd36 : entry = {1'b0, 11'd918};
            6'd37 : entry = {1'b0, 11'd939};
            6'd38 : entry = {1'b0, 11'd942};
            6'd39 : entry = {1'b0, 11'd969};
            6'd40 : entry = {1'b0, 11'd984};
            6'd41 : entry = {1'b0, 11'd1050};
            6'd42 : entry = {1'b1, 11'd1073};
            6'd43 : entry = {1'b0, 11'd1101};
            6'd44 : entry = {1'b0, 11'd1107};
            6'd45 : entry = {1'b0, 11'd1110};
            6'd46 : entry = {1'b0, 11'd1137};
            6'd47 : entry = {1'b0, 11'd1140};
            6'd48 : entry = {1'b0, 11'd1146};
            6'd49 : entry = {1'b0, 11'd1206};
            6'd50 : entry = {1'b1, 11'd1219};
            6'd51 : entry = {1'b1, 11'd1262};
            6'd52 : entry = {1'b0, 11'd1269};
            6'd53 : entry = {1'b1, 11'd1286};
            6'd54 : entry = {1'b0, 11'd1323};
            6'd55 : entry = {1'b0, 11'd1377};
            6'd56 : entry = {1'b1, 11'd1469};
            6'd57 : entry = {1'b0, 11'd1491};
            6'd58 : entry = {1'b1, 11'd1594};
            6'd59 : entry = {1'b0, 11'd1683};
            6'd60 : entry = {1'b1, 11'd1687};
            default: entry = {1'b0, 11'h7FF};
        endcase
        return entry;
    endfunction

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    logic advance_clk;

    clock_gate u_advance_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (test_mode),
        .gated_clk   (advance_clk)
    );

    // ------------------------------------------------------------------------
    // Head carrier
    // ------------------------------------------------------------------------

    logic        pop;
    logic [1:0]  symbol_phase;
    logic        symbol_has_previous;
    logic [10:0] head_reference_state;
    logic [10:0] head_reference;
    logic [1:0]  head_symbol_phase;
    logic [1:0]  head_position_phase;
    logic        head_scattered;

    assign pop = advance && head_valid;

    assign head_reference      = head_start ? REFERENCE_SEED : head_reference_state;
    assign head_symbol_phase   = head_start ? head_phase : symbol_phase;
    assign head_position_phase = head_position_address[1:0] + head_position_bank[1:0];
    assign head_scattered      = head_position_valid && (head_position_phase == head_symbol_phase);

    // Symbol tags, held from the start until the next start
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_phase        <= '0;
            symbol_early        <= 1'b0;
            symbol_has_previous <= 1'b0;
            symbol_commit       <= 1'b0;
        end else if (pop && head_start) begin
            symbol_phase        <= head_phase;
            symbol_early        <= head_early;
            symbol_has_previous <= head_has_previous;
            symbol_commit       <= head_commit;
        end
    end

    // Reference sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_reference_state <= REFERENCE_SEED;
        end else if (pop) begin
            head_reference_state <= next_reference(head_reference);
        end
    end

    // ------------------------------------------------------------------------
    // Carrier pipeline
    // ------------------------------------------------------------------------

    logic [23:0] carrier [1:STAGES];
    logic        reference_1;
    logic        position_1;
    logic        scattered_1;

    always_ff @(posedge advance_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= '0;
            stage_start <= '0;
            position_1  <= 1'b0;
            position_2  <= 1'b0;
            scattered_1 <= 1'b0;
            scattered_2 <= 1'b0;
        end else begin
            stage_valid <= {stage_valid[STAGES-1:1], head_valid};
            stage_start <= {stage_start[STAGES-1:1], head_valid && head_start};
            position_1  <= head_valid && head_position_valid;
            position_2  <= position_1;
            scattered_1 <= head_valid && head_scattered;
            scattered_2 <= scattered_1;
        end
    end

    always_ff @(posedge advance_clk) begin
        carrier[1]  <= {head_im, head_re};
        reference_1 <= head_reference[0];
        for (int stage = 2; stage <= STAGES; stage++) begin
            carrier[stage] <= carrier[stage-1];
        end
    end

    // Least-squares estimate
    always_ff @(posedge advance_clk) begin
        pilot_re <= pilot_estimate(carrier[1][11:0], reference_1);
        pilot_im <= pilot_estimate(carrier[1][23:12], reference_1);
    end

    assign busy_estimate = |stage_valid;

    // ------------------------------------------------------------------------
    // Output stage
    // ------------------------------------------------------------------------

    logic        output_load;
    logic        output_start;
    logic [1:0]  output_phase;
    logic [1:0]  next_position_offset;
    logic [1:0]  next_position_phase;
    logic [5:0]  next_pointer;
    logic [10:0] next_period;
    logic [10:0] next_reference_state;
    logic [1:0]  position_offset;
    logic [1:0]  position_phase;
    logic [5:0]  pointer;
    logic [10:0] period;
    logic [10:0] reference_state;
    logic [11:0] entry;
    logic        table_hit;
    logic        scattered_now;
    logic        scattered_before;
    logic [1:0]  pilot_class;

    assign output_load  = stage_valid[STAGES-1];
    assign output_start = stage_start[STAGES-1];
    assign output_phase = output_start ? symbol_phase : est_phase;

    // Counters of the carrier entering the output stage
    assign position_offset = output_start ? 2'd0 : next_position_offset;
    assign position_phase  = output_start ? 2'd0 : next_position_phase;
    assign pointer         = output_start ? 6'd0 : next_pointer;
    assign period          = output_start ? 11'd0 : next_period;
    assign reference_state = output_start ? REFERENCE_SEED : next_reference_state;

    // Classes in this symbol and in the previous one
    assign entry            = pilot_entry(pointer);
    assign table_hit        = period == entry[10:0];
    assign scattered_now    = (position_offset == 2'd0) && (position_phase == output_phase);
    assign scattered_before = (position_offset == 2'd0) && (position_phase == output_phase - 2'd1);

    always_comb begin
        if (!table_hit) begin
            pilot_class = CLASS_DATA;
        end else if (entry[11]) begin
            pilot_class = CLASS_TPS;
        end else begin
            pilot_class = CLASS_CONTINUAL;
        end
    end

    always_ff @(posedge advance_clk or negedge rst_n) begin
        if (!rst_n) begin
            next_position_offset <= '0;
            next_position_phase  <= '0;
            next_pointer         <= '0;
            next_period          <= '0;
            next_reference_state <= REFERENCE_SEED;
            est_index            <= '0;
            est_class            <= CLASS_DATA;
            est_prev_class       <= CLASS_DATA;
            est_w                <= 1'b0;
            est_phase            <= '0;
            est_has_previous     <= 1'b0;
            est_commit           <= 1'b0;
        end else if (output_load) begin
            next_position_offset <= (position_offset == 2'd2) ? 2'd0 : position_offset + 2'd1;
            next_position_phase  <= position_phase + 2'((position_offset == 2'd2));
            next_period          <= (period == 11'(PERIOD_LAST)) ? 11'd0 : period + 11'd1;
            next_reference_state <= next_reference(reference_state);
            if (table_hit) begin
                next_pointer <= (pointer == 6'(TABLE_LAST)) ? 6'd0 : pointer + 6'd1;
            end else begin
                next_pointer <= pointer;
            end

            est_index      <= output_start ? 13'd0 : est_index + 13'd1;
            est_class      <= scattered_now ? CLASS_SCATTERED : pilot_class;
            est_prev_class <= scattered_before ? CLASS_SCATTERED : pilot_class;
            est_w          <= reference_state[0];
            if (output_start) begin
                est_phase        <= symbol_phase;
                est_has_previous <= symbol_has_previous;
                est_commit       <= symbol_commit;
            end
        end
    end

    assign est_valid = stage_valid[STAGES];
    assign est_start = stage_start[STAGES];
    assign est_re    = carrier[STAGES][11:0];
    assign est_im    = carrier[STAGES][23:12];

    // Carrier six stages ahead of the output
    always_ff @(posedge advance_clk or negedge rst_n) begin
        if (!rst_n) begin
            ahead_index <= '0;
        end else if (stage_valid[AHEAD-1]) begin
            ahead_index <= stage_start[AHEAD-1] ? 13'd0 : ahead_index + 13'd1;
        end
    end

    assign ahead_valid = stage_valid[AHEAD];
    assign ahead_start = stage_start[AHEAD];

endmodule
