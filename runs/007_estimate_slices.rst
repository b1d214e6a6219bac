==================================================================
Run 007: Synthesis of the estimate bank slices
==================================================================

1 Purpose
=========

The first arrangement could not route, because each of the five estimate
banks had its own address, write-data and read-data buses and four banks'
buses crossed one 60 um channel into the spine (25,773 global-route
overflow in run 006). The estimate banks were restructured into bank
slices on one group bus with a 14-bit write part and a 28-bit OR read chain
(specification sections 5.2 and 5.3, commit 48a3786). This run synthesized
the new RTL with the flow's own synthesis (``make -C flow synth``, two
threads) and compared it with the RTL of the freeze (1d1cb89), synthesized
with the same settings.

2 Results
=========

The table gives the synthesis figures before and after. Area is the
standard-cell area, the chip area less the eight macros of 284,511 um2
each.

============================= ============== ==============
Figure                        1d1cb89        48a3786
============================= ============== ==============
Cells                         53,685         53,229
Reset flops (dfrtp, dfstp)    988            995
Plain flops (dfxtp)           3,363          3,494
Clock gates (sdlclkp_4)       26             31
Area (um2)                    346,780        347,714
============================= ============== ==============

The freeze is recorded at 53,677 cells (run 006). The rebuild of its RTL
here gives 53,685, as run 001 did. The slices add the write buffers (140
flops behind five new clock gates) and the owner marks, and remove the
per-bank address multiplexers and the five-bank read multiplexer. The count
falls by 456 cells and the area grows by 934 um2.

The synthesis log keeps the chain nets as split scalars, for example:

::

    wire \u_estimate_memory.g_bank[0].u_slice.chain_out[5] ;
    .Y(\u_estimate_memory.g_bank[0].u_slice.chain_out[5] )

``verify/slice_netlist.py --groups estimate`` finds all 28 bits of each of
the five estimate slices driven by a cell, and the five macros under
``u_slice.u_sram.u_macro``. A second synthesis of a copy of the RTL without
the keep attribute left no ``chain_out`` net at all (53,336 cells), and the
check failed on it, as it does with ``--inject``. The full check fails
until the decision slices are in the RTL.

3 Not run
=========

Placement and routing were not run, because the planned floorplan of
columns A to C is not yet written into the flow, so the channel counts of
the specification are not yet measured. The equivalence check of sign-off
compares the final netlist with the synthesized one and could not run
without a final database (``files.odb`` missing). The bench, mutants,
coverage, four-state check and model were run on the new RTL and pass
(mutants 30 of 30 and 19 of 20 in control logic, the survivor in
``ring_node``, outside this change).
