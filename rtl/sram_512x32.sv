// ----------------------------------------------------------------------------
// sram_512x32.sv
// Port-0 wrapper of the 512x32 SRAM macro
// ----------------------------------------------------------------------------

module sram_512x32 (
    input  logic        clk,
    input  logic        select_n,
    input  logic        write_n,
    input  logic [8:0]  address,
    input  logic [31:0] write_data,
    output logic [31:0] read_data
);

    // Port 1 is unused. Its select and address are tied so that the read
    // port stays idle and no macro input floats. Its clock follows port 0,
    // because a clock pin tied low leaves the timer an unclocked register pin.
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (select_n),
        .web0   (write_n),
        .wmask0 (4'b1111),
        .addr0  (address),
        .din0   (write_data),
        .dout0  (read_data),
        .clk1   (clk),
        .csb1   (1'b1),
        .addr1  (9'd0),
        .dout1  ()
    );

endmodule
