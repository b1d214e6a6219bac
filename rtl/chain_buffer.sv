// ----------------------------------------------------------------------------
// chain_buffer.sv
// Kit buffers at the end of a read chain stage
// ----------------------------------------------------------------------------

module chain_buffer #(
    parameter int WIDTH = 6
) (
    input  logic [WIDTH-1:0] data_in,
    output logic [WIDTH-1:0] data_out
);

    for (genvar index = 0; index < WIDTH; index++) begin : g_bit
        sky130_fd_sc_hd__buf_2 u_cell (
            .A (data_in[index]),
            .X (data_out[index])
        );
    end

endmodule
