// ----------------------------------------------------------------------------
// decision_slices.v
// Hand-written decision slices in flat netlist form
// ----------------------------------------------------------------------------

module boxelder (clk, code);
  input clk;
  output [5:0] code;
  wire [5:0] \u_decision_memory.g_bank[0].u_slice.chain_out ;
  wire [5:0] \u_decision_memory.g_bank[1].u_slice.chain_out ;
  wire [5:0] \u_decision_memory.g_bank[2].u_slice.chain_out ;
  wire [5:0] \u_decision_memory.g_bank[0].u_slice.current ;
  wire [5:0] \u_decision_memory.g_bank[1].u_slice.current ;
  wire [5:0] \u_decision_memory.g_bank[2].u_slice.current ;
  sky130_sram_2kbyte_1rw1r_32x512_8 \u_decision_memory.g_bank[0].u_slice.u_sram.u_macro  (
    .clk0(clk),
    .csb0(1'b1),
    .clk1(clk)
  );
  sky130_fd_sc_hd__and2_1 _100_ (
    .A(\u_decision_memory.g_bank[0].u_slice.current [0]),
    .B(clk),
    .X(\u_decision_memory.g_bank[0].u_slice.chain_out [0])
  );
  sky130_fd_sc_hd__and2_1 _101_ (
    .A(\u_decision_memory.g_bank[0].u_slice.current [1]),
    .B(clk),
    .X(\u_decision_memory.g_bank[0].u_slice.chain_out [1])
  );
  sky130_fd_sc_hd__and2_1 _102_ (
    .A(\u_decision_memory.g_bank[0].u_slice.current [2]),
    .B(clk),
    .X(\u_decision_memory.g_bank[0].u_slice.chain_out [2])
  );
  sky130_fd_sc_hd__and2_1 _103_ (
    .A(\u_decision_memory.g_bank[0].u_slice.current [3]),
    .B(clk),
    .X(\u_decision_memory.g_bank[0].u_slice.chain_out [3])
  );
  sky130_fd_sc_hd__and2_1 _104_ (
    .A(\u_decision_memory.g_bank[0].u_slice.current [4]),
    .B(clk),
    .X(\u_decision_memory.g_bank[0].u_slice.chain_out [4])
  );
  sky130_fd_sc_hd__and2_1 _105_ (
    .A(\u_decision_memory.g_bank[0].u_slice.current [5]),
    .B(clk),
    .X(\u_decision_memory.g_bank[0].u_slice.chain_out [5])
  );
  sky130_sram_2kbyte_1rw1r_32x512_8 \u_decision_memory.g_bank[1].u_slice.u_sram.u_macro  (
    .clk0(clk),
    .csb0(1'b1),
    .clk1(clk)
  );
  sky130_fd_sc_hd__a21o_1 _106_ (
    .A1(\u_decision_memory.g_bank[1].u_slice.current [0]),
    .A2(clk),
    .B1(\u_decision_memory.g_bank[0].u_slice.chain_out [0]),
    .X(\u_decision_memory.g_bank[1].u_slice.chain_out [0])
  );
  sky130_fd_sc_hd__a21o_1 _107_ (
    .A1(\u_decision_memory.g_bank[1].u_slice.current [1]),
    .A2(clk),
    .B1(\u_decision_memory.g_bank[0].u_slice.chain_out [1]),
    .X(\u_decision_memory.g_bank[1].u_slice.chain_out [1])
  );
  sky130_fd_sc_hd__a21o_1 _108_ (
    .A1(\u_decision_memory.g_bank[1].u_slice.current [2]),
    .A2(clk),
    .B1(\u_decision_memory.g_bank[0].u_slice.chain_out [2]),
    .X(\u_decision_memory.g_bank[1].u_slice.chain_out [2])
  );
  sky130_fd_sc_hd__a21o_1 _109_ (
    .A1(\u_decision_memory.g_bank[1].u_slice.current [3]),
    .A2(clk),
    .B1(\u_decision_memory.g_bank[0].u_slice.chain_out [3]),
    .X(\u_decision_memory.g_bank[1].u_slice.chain_out [3])
  );
  sky130_fd_sc_hd__a21o_1 _110_ (
    .A1(\u_decision_memory.g_bank[1].u_slice.current [4]),
    .A2(clk),
    .B1(\u_decision_memory.g_bank[0].u_slice.chain_out [4]),
    .X(\u_decision_memory.g_bank[1].u_slice.chain_out [4])
  );
  sky130_fd_sc_hd__a21o_1 _111_ (
    .A1(\u_decision_memory.g_bank[1].u_slice.current [5]),
    .A2(clk),
    .B1(\u_decision_memory.g_bank[0].u_slice.chain_out [5]),
    .X(\u_decision_memory.g_bank[1].u_slice.chain_out [5])
  );
  sky130_sram_2kbyte_1rw1r_32x512_8 \u_decision_memory.g_bank[2].u_slice.u_sram.u_macro  (
    .clk0(clk),
    .csb0(1'b1),
    .clk1(clk)
  );
  sky130_fd_sc_hd__a21o_1 _112_ (
    .A1(\u_decision_memory.g_bank[2].u_slice.current [0]),
    .A2(clk),
    .B1(\u_decision_memory.g_bank[1].u_slice.chain_out [0]),
    .X(\u_decision_memory.g_bank[2].u_slice.chain_out [0])
  );
  sky130_fd_sc_hd__a21o_1 _113_ (
    .A1(\u_decision_memory.g_bank[2].u_slice.current [1]),
    .A2(clk),
    .B1(\u_decision_memory.g_bank[1].u_slice.chain_out [1]),
    .X(\u_decision_memory.g_bank[2].u_slice.chain_out [1])
  );
  sky130_fd_sc_hd__a21o_1 _114_ (
    .A1(\u_decision_memory.g_bank[2].u_slice.current [2]),
    .A2(clk),
    .B1(\u_decision_memory.g_bank[1].u_slice.chain_out [2]),
    .X(\u_decision_memory.g_bank[2].u_slice.chain_out [2])
  );
  sky130_fd_sc_hd__a21o_1 _115_ (
    .A1(\u_decision_memory.g_bank[2].u_slice.current [3]),
    .A2(clk),
    .B1(\u_decision_memory.g_bank[1].u_slice.chain_out [3]),
    .X(\u_decision_memory.g_bank[2].u_slice.chain_out [3])
  );
  sky130_fd_sc_hd__a21o_1 _116_ (
    .A1(\u_decision_memory.g_bank[2].u_slice.current [4]),
    .A2(clk),
    .B1(\u_decision_memory.g_bank[1].u_slice.chain_out [4]),
    .X(\u_decision_memory.g_bank[2].u_slice.chain_out [4])
  );
  sky130_fd_sc_hd__a21o_1 _117_ (
    .A1(\u_decision_memory.g_bank[2].u_slice.current [5]),
    .A2(clk),
    .B1(\u_decision_memory.g_bank[1].u_slice.chain_out [5]),
    .X(\u_decision_memory.g_bank[2].u_slice.chain_out [5])
  );
  sky130_fd_sc_hd__or2_1 _120_ (
    .A(\u_decision_memory.g_bank[2].u_slice.chain_out [0]),
    .B(\u_decision_memory.g_bank[0].u_slice.chain_out [0]),
    .X(code[0])
  );
  sky130_fd_sc_hd__or2_1 _121_ (
    .A(\u_decision_memory.g_bank[2].u_slice.chain_out [1]),
    .B(\u_decision_memory.g_bank[0].u_slice.chain_out [1]),
    .X(code[1])
  );
  sky130_fd_sc_hd__or2_1 _122_ (
    .A(\u_decision_memory.g_bank[2].u_slice.chain_out [2]),
    .B(\u_decision_memory.g_bank[0].u_slice.chain_out [2]),
    .X(code[2])
  );
  sky130_fd_sc_hd__or2_1 _123_ (
    .A(\u_decision_memory.g_bank[2].u_slice.chain_out [3]),
    .B(\u_decision_memory.g_bank[0].u_slice.chain_out [3]),
    .X(code[3])
  );
  sky130_fd_sc_hd__or2_1 _124_ (
    .A(\u_decision_memory.g_bank[2].u_slice.chain_out [4]),
    .B(\u_decision_memory.g_bank[0].u_slice.chain_out [4]),
    .X(code[4])
  );
  sky130_fd_sc_hd__or2_1 _125_ (
    .A(\u_decision_memory.g_bank[2].u_slice.chain_out [5]),
    .B(\u_decision_memory.g_bank[0].u_slice.chain_out [5]),
    .X(code[5])
  );
endmodule
