// ----------------------------------------------------------------------------
// decision_slice.sv
// Decision bank with its write buffer and chain stage
// ----------------------------------------------------------------------------

module decision_slice #(
    parameter logic [1:0] BANK = 2'd0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    // Access bus
    input  logic        bank_clear,
    input  logic        access_valid,
    input  logic        access_write,
    input  logic [1:0]  access_bank,
    input  logic [8:0]  access_address,

    // Write parts
    input  logic [2:0]  part_load,
    input  logic [1:0]  part_bank,
    input  logic [9:0]  part_data,

    // Point select and read chain
    input  logic        point_valid,
    input  logic [1:0]  point_bank,
    input  logic [2:0]  point_position,
    input  logic [5:0]  chain_in,
    (* keep *)
    output logic [5:0]  chain_out
);

    import boxelder_pkg::*;

    // ------------------------------------------------------------------------
    // Write buffer
    // ------------------------------------------------------------------------

    logic [29:0] buffer;

    for (genvar part = 0; part < 3; part++) begin : g_part

        logic       field_load;
        logic       field_clk;
        logic [9:0] field;

        assign field_load = part_load[part] && part_bank == BANK;

        clock_gate u_field_gate (
            .clk         (clk),
            .enable      (field_load),
            .test_enable (test_mode),
            .gated_clk   (field_clk)
        );

        always_ff @(posedge field_clk) begin
            field <= part_data;
        end

        assign buffer[10*part +: 10] = field;

    end

    // ------------------------------------------------------------------------
    // Bank
    // ------------------------------------------------------------------------

    logic        addressed;
    logic        select_n;
    logic        write_n;
    logic [31:0] write_data;
    logic [31:0] read_data;

    assign addressed  = access_valid && access_bank == BANK;
    assign select_n   = !(bank_clear || addressed);
    assign write_n    = !(bank_clear || (addressed && access_write));
    assign write_data = bank_clear ? NULL_WORD : {2'b00, buffer};

    sram_512x32 u_sram (
        .clk        (clk),
        .select_n   (select_n),
        .write_n    (write_n),
        .address    (access_address),
        .write_data (write_data),
        .read_data  (read_data)
    );

    // Capture of the falling-edge read data at the next rising edge
    logic        read_done;
    logic        capture_clk;
    logic [29:0] capture;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_done <= 1'b0;
        end else begin
            read_done <= addressed && !access_write;
        end
    end

    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (read_done),
        .test_enable (test_mode),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        capture <= read_data[29:0];
    end

    // ------------------------------------------------------------------------
    // Chain stage
    // ------------------------------------------------------------------------

    // The select is qualified by point_valid, which is reset, so the chain
    // carries zero and never an unknown while the capture is still empty.
    logic       current;
    logic [5:0] point;

    assign current = point_valid && point_bank == BANK;

    always_comb begin
        case (point_position)
            3'd0:    point = capture[5:0];
            3'd1:    point = capture[11:6];
            3'd2:    point = capture[17:12];
            3'd3:    point = capture[23:18];
            default: point = capture[29:24];
        endcase
    end

    logic [5:0] chain_sum;

    assign chain_sum = chain_in | (current ? point : 6'd0);

    // The stage ends in kit buffers, because a keep attribute alone leaves
    // ABC free to feed the next stage from a copy of the logic and to leave
    // chain_out driving nothing.
    chain_buffer #(
        .WIDTH (6)
    ) u_chain_buffer (
        .data_in  (chain_sum),
        .data_out (chain_out)
    );

endmodule
