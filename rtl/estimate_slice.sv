// ----------------------------------------------------------------------------
// estimate_slice.sv
// One estimate bank with its decode and chain stage
// ----------------------------------------------------------------------------

module estimate_slice #(
    parameter int BANK = 0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    // Group bus
    input  logic [8:0]  bus_address,
    input  logic [2:0]  bus_bank,
    input  logic [2:0]  bus_current,
    input  logic        bus_read,
    input  logic [2:0]  bus_target,
    input  logic        bus_load,
    input  logic        bus_write,
    input  logic        bus_clear,
    input  logic [13:0] bus_data,

    // Read chain
    input  logic [27:0] chain_in,
    (* keep *)
    output logic [27:0] chain_out
);

    import boxelder_pkg::*;

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------

    logic read_hit;
    logic current;
    logic target;
    logic write_hit;

    assign read_hit  = bus_read && bus_bank == 3'(BANK);
    assign current   = bus_current == 3'(BANK);
    assign target    = bus_target == 3'(BANK);
    assign write_hit = bus_write && target;

    // ------------------------------------------------------------------------
    // Write buffer
    // ------------------------------------------------------------------------

    logic        buffer_clk;
    logic [27:0] buffer;

    clock_gate u_buffer_gate (
        .clk         (clk),
        .enable      (bus_load && target),
        .test_enable (test_mode),
        .gated_clk   (buffer_clk)
    );

    // The real part arrives first and moves down when the imaginary part
    // follows, so the buffer ends as {im, re}
    always_ff @(posedge buffer_clk) begin
        buffer <= {bus_data, buffer[27:14]};
    end

    // ------------------------------------------------------------------------
    // Bank
    // ------------------------------------------------------------------------

    logic        select_n;
    logic        write_n;
    logic [31:0] write_data;
    logic [31:0] read_data;

    assign select_n   = !(bus_clear || read_hit || write_hit);
    assign write_n    = !(bus_clear || write_hit);
    assign write_data = bus_clear ? ZERO_ESTIMATE : {4'b0000, buffer};

    sram_512x32 u_sram (
        .clk        (clk),
        .select_n   (select_n),
        .write_n    (write_n),
        .address    (bus_address),
        .write_data (write_data),
        .read_data  (read_data)
    );

    // ------------------------------------------------------------------------
    // Capture register
    // ------------------------------------------------------------------------

    logic        read_issued;
    logic        capture_clk;
    logic [27:0] captured;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_issued <= 1'b0;
        end else begin
            read_issued <= read_hit;
        end
    end

    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (read_issued),
        .test_enable (test_mode),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        captured <= read_data[27:0];
    end

    // ------------------------------------------------------------------------
    // Chain stage
    // ------------------------------------------------------------------------

    logic [27:0] chain_sum;

    assign chain_sum = chain_in | ({28{current}} & captured);

    // The stage ends in kit buffers, because a keep attribute alone leaves
    // ABC free to feed the next stage from a copy of the logic and to leave
    // chain_out driving nothing.
    chain_buffer #(
        .WIDTH (28)
    ) u_chain_buffer (
        .data_in  (chain_sum),
        .data_out (chain_out)
    );

endmodule
