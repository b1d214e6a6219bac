// ----------------------------------------------------------------------------
// estimate_memory.sv
// Estimate group bus, schedule and read chain
// ----------------------------------------------------------------------------

module estimate_memory (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        advance,

    // Input buffer head
    input  logic        head_valid,
    input  logic        head_position_valid,
    input  logic [2:0]  head_position_bank,
    input  logic [8:0]  head_position_address,

    // Stage 2 and write-back
    input  logic        position_2,
    input  logic        scattered_2,
    input  logic [13:0] filtered_re,
    input  logic [13:0] filtered_im,

    // Bank clear
    input  logic        bank_clear,
    input  logic [8:0]  clear_address,

    // Stored estimate of the position in stage 2
    output logic [13:0] stored_re,
    output logic [13:0] stored_im
);

    localparam int BANKS = 5;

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
    // Position pipeline
    // ------------------------------------------------------------------------

    logic [2:0]  bank_1;
    logic [2:0]  bank_2;
    logic [8:0]  address_1;
    logic [8:0]  address_2;

    always_ff @(posedge advance_clk) begin
        bank_1    <= head_position_bank;
        bank_2    <= bank_1;
        address_1 <= head_position_address;
        address_2 <= address_1;
    end

    // ------------------------------------------------------------------------
    // Write-back
    // ------------------------------------------------------------------------

    logic        read_now;
    logic        take;
    logic        part_one;
    logic        part_two;
    logic        write_pending;
    logic        busy;
    logic        issue;
    logic        start_take;
    logic        start_waiting;
    logic        wait_load;
    logic        wait_valid;
    logic [2:0]  wait_bank;
    logic [8:0]  wait_address;
    logic [13:0] wait_re;
    logic [13:0] wait_im;
    logic [2:0]  pending_bank;
    logic [8:0]  pending_address;
    logic [13:0] pending_im;
    logic [13:0] write_part;

    assign read_now = advance && head_valid && head_position_valid;
    assign take     = advance && scattered_2;
    assign busy     = part_one || part_two || write_pending;
    assign issue    = write_pending && !read_now;

    // Takes of positions 2272 and 0 can come one advance apart when a phase
    // load repeats phase 0, so a take that finds the write-back busy waits
    // in a second entry, which starts at the edge of the first write.
    assign start_take    = take && !busy && !wait_valid;
    assign start_waiting = wait_valid && (!busy || issue);
    assign wait_load     = take && (busy || wait_valid);

    // The word crosses in two clocks, real part first. The write waits for
    // the first clock after both parts in which no bank is read.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            part_one      <= 1'b0;
            part_two      <= 1'b0;
            write_pending <= 1'b0;
            wait_valid    <= 1'b0;
        end else begin
            part_one      <= start_take || start_waiting;
            part_two      <= part_one;
            write_pending <= part_two || (write_pending && read_now);
            wait_valid    <= wait_load || (wait_valid && !start_waiting);
        end
    end

    always_ff @(posedge clk) begin
        if (wait_load) begin
            wait_bank    <= bank_2;
            wait_address <= address_2;
            wait_re      <= filtered_re;
            wait_im      <= filtered_im;
        end
    end

    always_ff @(posedge clk) begin
        if (start_take) begin
            pending_bank    <= bank_2;
            pending_address <= address_2;
            pending_im      <= filtered_im;
            write_part      <= filtered_re;
        end else if (start_waiting) begin
            pending_bank    <= wait_bank;
            pending_address <= wait_address;
            pending_im      <= wait_im;
            write_part      <= wait_re;
        end else if (part_one) begin
            write_part <= pending_im;
        end
    end

    // ------------------------------------------------------------------------
    // Group bus
    // ------------------------------------------------------------------------

    logic [8:0] bus_address;
    logic [2:0] bus_current;

    // A read and the stage-2 select meet when one bubble separates two
    // bursts, so the select has a bank field of its own. Code 7 selects no
    // bank.
    assign bus_current = bank_2 | {3{!position_2}};

    always_comb begin
        if (bank_clear) begin
            bus_address = clear_address;
        end else if (read_now) begin
            bus_address = head_position_address;
        end else begin
            bus_address = pending_address;
        end
    end

    // ------------------------------------------------------------------------
    // Banks E0 to E4
    // ------------------------------------------------------------------------

    // E0 to E3 form the north branch, E0 farthest from the spine. E4 reads
    // on its own branch.
    logic [BANKS-1:0][27:0] chain_in;
    logic [BANKS-1:0][27:0] chain_out;

    assign chain_in[0] = '0;
    assign chain_in[1] = chain_out[0];
    assign chain_in[2] = chain_out[1];
    assign chain_in[3] = chain_out[2];
    assign chain_in[4] = '0;

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
        estimate_slice #(
            .BANK (bank)
        ) u_slice (
            .clk         (clk),
            .rst_n       (rst_n),
            .test_mode   (test_mode),
            .bus_address (bus_address),
            .bus_bank    (head_position_bank),
            .bus_current (bus_current),
            .bus_read    (read_now),
            .bus_target  (pending_bank),
            .bus_load    (part_one || part_two),
            .bus_write   (issue),
            .bus_clear   (bank_clear),
            .bus_data    (write_part),
            .chain_in    (chain_in[bank]),
            .chain_out   (chain_out[bank])
        );
    end

    // ------------------------------------------------------------------------
    // Branch join
    // ------------------------------------------------------------------------

    logic [27:0] stored;

    assign stored    = chain_out[3] | chain_out[4];
    assign stored_re = stored[13:0];
    assign stored_im = stored[27:14];

endmodule
