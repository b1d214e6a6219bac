// ----------------------------------------------------------------------------
// decision_memory.sv
// Decision group controller, read schedule and write parts
// ----------------------------------------------------------------------------

module decision_memory (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        advance,

    // Read schedule, stage S_A - 6
    input  logic        ahead_valid,
    input  logic        ahead_start,

    // Bank clear
    input  logic        bank_clear,
    input  logic [8:0]  clear_address,

    // Slicer word, taken at an advance edge
    input  logic        write_valid,
    input  logic [1:0]  write_bank,
    input  logic [8:0]  write_address,
    input  logic [29:0] write_data,

    // Point of the previous symbol, stage S_A - 2
    output logic        code_start,
    output logic [5:0]  code,
    output logic        busy
);

    // ------------------------------------------------------------------------
    // Read stage, S_A - 5
    // ------------------------------------------------------------------------

    logic stage_clk;

    clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (test_mode),
        .gated_clk   (stage_clk)
    );

    logic       read_stage_valid;
    logic [2:0] read_position;
    logic [1:0] read_bank;
    logic [8:0] read_address;
    logic       read_start;

    always_ff @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_stage_valid <= 1'b0;
            read_start       <= 1'b0;
            read_position    <= '0;
            read_bank        <= '0;
            read_address     <= '0;
        end else begin
            read_stage_valid <= ahead_valid;
            read_start       <= ahead_valid && ahead_start;
            if (ahead_valid) begin
                if (ahead_start) begin
                    read_position <= '0;
                    read_bank     <= '0;
                    read_address  <= '0;
                end else if (read_position != 3'd4) begin
                    read_position <= read_position + 3'd1;
                end else begin
                    read_position <= '0;
                    if (read_bank != 2'd2) begin
                        read_bank <= read_bank + 2'd1;
                    end else begin
                        read_bank    <= '0;
                        read_address <= read_address + 9'd1;
                    end
                end
            end
        end
    end

    // The word is read at the advance edge that moves its first carrier on
    // to S_A - 4. Points 0 of two words are at least two carriers apart, so
    // two reads never fall on consecutive edges.
    logic read_request;

    assign read_request = read_stage_valid && read_position == 3'd0;

    // ------------------------------------------------------------------------
    // Write parts
    // ------------------------------------------------------------------------

    // A word crosses to its slice in three 10-bit parts. Part 0 goes straight
    // from the slicer at the handover edge, and parts 1 and 2 follow from the
    // queue one clock each. Handovers are at least two clocks apart and only
    // words 1362 and 1363 come closer than five, so the queue holds at most
    // one part of the older word when a handover arrives.
    logic       handover;
    logic [2:0] queue_valid;
    logic [1:0] queue_last;
    logic [1:0] queue_bank [3];
    logic [9:0] queue_data [3];

    assign handover = advance && write_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_valid <= '0;
        end else if (handover) begin
            queue_valid <= {queue_valid[0], 2'b11};
        end else begin
            queue_valid <= {1'b0, queue_valid[2:1]};
        end
    end

    always_ff @(posedge clk) begin
        if (handover) begin
            if (queue_valid[0]) begin
                queue_last[1] <= 1'b0;
                queue_bank[1] <= write_bank;
                queue_data[1] <= write_data[19:10];
            end else begin
                queue_last[0] <= 1'b0;
                queue_bank[0] <= write_bank;
                queue_data[0] <= write_data[19:10];
                queue_last[1] <= 1'b1;
                queue_bank[1] <= write_bank;
                queue_data[1] <= write_data[29:20];
            end
            queue_bank[2] <= write_bank;
            queue_data[2] <= write_data[29:20];
        end else begin
            queue_last[0] <= queue_last[1];
            queue_bank[0] <= queue_bank[1];
            queue_data[0] <= queue_data[1];
            queue_last[1] <= 1'b1;
            queue_bank[1] <= queue_bank[2];
            queue_data[1] <= queue_data[2];
        end
    end

    logic [2:0] part_load;
    logic [1:0] part_bank;
    logic [9:0] part_data;

    always_comb begin
        if (handover) begin
            part_load = 3'b001;
            part_bank = write_bank;
            part_data = write_data[9:0];
        end else begin
            part_load = queue_valid[0] ? (queue_last[0] ? 3'b100 : 3'b010) : 3'b000;
            part_bank = queue_bank[0];
            part_data = queue_data[0];
        end
    end

    // ------------------------------------------------------------------------
    // Access bus
    // ------------------------------------------------------------------------

    // One write address serves both words of the closest pair, because words
    // 1362 and 1363 share address 454. Every other write is issued before the
    // next handover reloads the address.
    logic       read_now;
    logic       write_pending;
    logic [1:0] pending_bank;
    logic [8:0] pending_address;
    logic       write_issue;

    assign read_now    = read_request && advance;
    assign write_issue = write_pending && !read_now && !bank_clear;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pending <= 1'b0;
        end else if (part_load[2]) begin
            write_pending <= 1'b1;
        end else if (write_issue) begin
            write_pending <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (part_load[2]) begin
            pending_bank <= part_bank;
        end
        if (handover) begin
            pending_address <= write_address;
        end
    end

    logic       access_valid;
    logic [1:0] access_bank;
    logic [8:0] access_address;

    assign access_valid = read_now || write_issue;
    assign access_bank  = read_now ? read_bank : pending_bank;

    // Port 0 priority: clear, read, buffered write
    always_comb begin
        if (bank_clear) begin
            access_address = clear_address;
        end else if (read_now) begin
            access_address = read_address;
        end else begin
            access_address = pending_address;
        end
    end

    // ------------------------------------------------------------------------
    // Unpacking, S_A - 4 to S_A - 2
    // ------------------------------------------------------------------------

    // The capture lands one clock after the read edge, so by the time the
    // first carrier of the word reaches S_A - 3 it is there. The next read
    // of the same bank comes from a carrier at least three behind the last
    // point of the word, after that point has left S_A - 3.

    logic       unpack_valid [2];
    logic       unpack_start [2];
    logic [2:0] unpack_position [2];
    logic [1:0] unpack_bank [2];

    always_ff @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            unpack_valid[0] <= 1'b0;
            unpack_valid[1] <= 1'b0;
        end else begin
            unpack_valid[0] <= read_stage_valid;
            unpack_valid[1] <= unpack_valid[0];
        end
    end

    always_ff @(posedge stage_clk) begin
        unpack_start[0]    <= read_start;
        unpack_position[0] <= read_position;
        unpack_bank[0]     <= read_bank;
        unpack_start[1]    <= unpack_start[0];
        unpack_position[1] <= unpack_position[0];
        unpack_bank[1]     <= unpack_bank[0];
    end

    // ------------------------------------------------------------------------
    // Bank slices D0 to D2
    // ------------------------------------------------------------------------

    // The read chain has two branches, D0 alone and D1 into D2, which meet
    // at the code register.
    logic [5:0] chain [3];

    for (genvar b = 0; b < 3; b++) begin : g_bank

        logic [5:0] chain_in;

        if (b == 2) begin : g_tail
            assign chain_in = chain[1];
        end else begin : g_head
            assign chain_in = '0;
        end

        decision_slice #(
            .BANK (2'(b))
        ) u_slice (
            .clk            (clk),
            .rst_n          (rst_n),
            .test_mode      (test_mode),
            .bank_clear     (bank_clear),
            .access_valid   (access_valid),
            .access_write   (write_issue),
            .access_bank    (access_bank),
            .access_address (access_address),
            .part_load      (part_load),
            .part_bank      (part_bank),
            .part_data      (part_data),
            .point_valid    (unpack_valid[1]),
            .point_bank     (unpack_bank[1]),
            .point_position (unpack_position[1]),
            .chain_in       (chain_in),
            .chain_out      (chain[b])
        );

    end

    // ------------------------------------------------------------------------
    // Code register, S_A - 2
    // ------------------------------------------------------------------------

    logic code_valid;

    always_ff @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            code_valid <= 1'b0;
            code_start <= 1'b0;
        end else begin
            code_valid <= unpack_valid[1];
            code_start <= unpack_valid[1] && unpack_start[1];
        end
    end

    always_ff @(posedge stage_clk) begin
        code <= chain[0] | chain[2];
    end

    assign busy = read_stage_valid || unpack_valid[0] || unpack_valid[1] || code_valid || (|queue_valid)
               || write_pending;

endmodule
