# ==============================================================================
# settings.tcl
# Floorplan, placement and routing settings of boxelder
# ==============================================================================

# ==============================================================================
# Outline
# ==============================================================================

# L outline, counterclockwise from the origin. The south-east quarter is the
# notch that holds the deinterleaver's memories. The bounding box is that of
# RTL freeze at 45% utilization, on the row and site grid.
set die_outline        {0 0 1184.12 0 1184.12 911.2 2368.24 911.2 2368.24 1822.4 0 1822.4}
set notch              {1184.12 0 2368.24 911.2}
set site               unithd

# ==============================================================================
# Macros
# ==============================================================================

set sram_master        sky130_sram_2kbyte_1rw1r_32x512_8
set tie_strip_min      9.0
set tie_strip_max      14.0
set channel_min        31.0
set soft_channel_max   100.0
set capture_margin     10.0
set top_edge_pitch     6.9
set top_edge_offset    {0.8 1.5}
set macro_halo         2.0
set row_height         2.72
set slice_rows_free    4

# Bank instances, by bank name
set banks {
    E0 u_estimate_memory.g_bank[0].u_slice.u_sram.u_macro
    E1 u_estimate_memory.g_bank[1].u_slice.u_sram.u_macro
    E2 u_estimate_memory.g_bank[2].u_slice.u_sram.u_macro
    E3 u_estimate_memory.g_bank[3].u_slice.u_sram.u_macro
    E4 u_estimate_memory.g_bank[4].u_slice.u_sram.u_macro
    D0 u_decision_memory.g_bank[0].u_slice.u_sram.u_macro
    D1 u_decision_memory.g_bank[1].u_slice.u_sram.u_macro
    D2 u_decision_memory.g_bank[2].u_slice.u_sram.u_macro
}

# Slots of the sliced arrangement: bank, x, y, orientation. Column A holds
# four banks at the west edge, columns B and C two each in the north half.
# Banks face their port-0 pins into the gap that carries their group's
# buses, and column A's port-0 corners face the spine, which runs between
# columns A and B down into the south-west strip. Gap g1 holds the E4
# slice alone, gap g2 the D0 and D1 slices, and gap g3 the D2 slice beside
# the FFT stream, so the decision buses stay beside the south-west strip.
set slots_sliced {
    E4    9.200 1392.410 MY
    D0    9.200  943.910 MY
    D1    9.200  467.810 R180
    D2    9.200   12.410 R180
    E2  952.840 1392.410 R0
    E3  952.840  923.210 MX
    E0 1675.940 1392.410 R0
    E1 1675.940  923.210 MX
}

# ==============================================================================
# Pins
# ==============================================================================

# Pin groups: edge segment {x0 y0 x1 y1}, layer, pitch, ports in order.
# The north group is centred over the spine of each arrangement.
set pins_west {
    {0 464.1 0 432.7} met3 0.68
    {fft_ready fft_valid fft_start clk rst_n fft_index[*] fft_re[*] fft_im[*]}
}
set pins_notch_west {
    {1184.12 908 1184.12 820} met3 1.36
    {dm_re[*] dm_im[*] dm_csi[*]}
}
set pins_notch_north {
    {1186 911.2 1220 911.2} met2 0.92
    {dm_valid dm_ready dm_start dm_pilot dm_index[*]}
}
# Its 40 pins keep clear of the three straps that cross it (pins.tcl).
set pins_north_sliced {
    {778 1822.4 868 1822.4} met2 1.84
    {ring_clk ring_rst_n ring_din_valid ring_din[*] ring_dout_valid ring_dout[*] test_mode scan_en scan_in[*] scan_out[*]}
}

# ==============================================================================
# Power grid and taps
# ==============================================================================

set power_net          VDD
set ground_net         VSS
set rail_layer         met1
set rail_width         0.48
# One met4 strap every 27.14 um, VDD and VSS alternating. At twice that
# density (run 013) the straps and their via stacks took a fifth of the
# spine's vertical tracks, where the global route overflows, while the IR
# drop was 0.24% against a limit of 3%.
set strap_vertical     {met4 1.60 54.28 13.57}
set strap_horizontal   {met5 1.60 27.20 13.60}
set tap_master         sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance       14

# ==============================================================================
# Scan
# ==============================================================================

set scan_chains_core   8
set scan_chains_ring   1
set scan_chain_max     600
set scan_band          100.0

# ==============================================================================
# Placement
# ==============================================================================

# The spine and the south-west strip must hold cells over about 58% of
# their area. At 0.70 the spine's densest squares reached 83%, and run
# 019's detailed route left its last violations there; at 0.62 the first
# five iterations ended at 1,051 violations against 2,115 (run 020).
set place_density      0.62

# Fences for global placement alone (fence.tcl), by unit: box {x0 y0 x1
# y1}. None is set. Run 011 fenced the interpolator, which run 010 had
# spread over the 900 um of the north spine, into a box at the top of the
# south-west strip at 59% density: its own wiring then overflowed the box
# (global-route overflow 113,567 against 16,398).
set placement_fences   {}
set fence_net_limit    30

# At 0.05 the placer diverged (GPL-0305) once the routability passes saw
# only met1 to met4. Cells left in blocked areas are rescued by legalize.tcl.
set place_overflow     0.10

# Density screen of the detailed placement (legalize.tcl): in screen_box
# {x0 y0 x1 y1}, cells in a square of screen_bin um whose cells cover more
# than screen_limit of its rows get screen_padding free sites on each side.
# It is off (an empty box). In run 030 it screened the spine below the B/C
# channel's mouth, {690.0 1230.0 830.0 1420.0} (20 squares, 555 cells), and
# the first detailed route left 375 violations there against run 028's 79
# in all; that run's global-route repair also started from a higher
# overflow (317 against 252), so the two causes are not told apart.
set screen_box         {}
set screen_bin         20.0
set screen_limit       0.75
set screen_padding     1

# Region kept below 35% density for the functional ECO, in the spine beside
# the slicer's packing register and the decision write bus to gap g3. Two of
# every three rows in it are blocked.
set eco_region         {700.0 500.0 750.0 550.0}
set eco_rows_free      3

# Bands of the spine where only one row in rows_free takes cells: {x0 y0 x1
# y1} rows_free. None is set. Run 012 thinned the spine between the mouths
# of gap g1 and the B/C channel to one row in three: the cells pushed out
# of the junction lengthened the wire by 22% and the global-route overflow
# rose from 18,713 to 23,963, while the spine's vertical overflow stayed
# where it was (1,471 edges against 1,371).
set thinned_bands {}
set max_fanout         24
set utilization_max    52.0
set dont_use           {*probe_p_8 *probec_p_8 *lpflow_* *edfxtp_* *edfxbp_*}
set tie_master         sky130_fd_sc_hd__conb_1

# ==============================================================================
# Routing
# ==============================================================================

# Clock nets take the same layers as signals. Kept to met3 and met4, they
# shared gap g2's 62 usable met3 tracks with the bank buses and crossed the
# macros beside it, and they were in 302 of run 017's 868 overflowing edges.
set signal_layers      {met1 met4}
set clock_layers       {met1 met4}
# The met2 reserve is a tenth. At a fifth, the spine just below the channel
# mouths lacked one or two vertical tracks in most tiles, and nets detoured
# over D0 and E3: run 018's clock-tree database overflowed by 912 at a
# fifth and by 436 at a tenth, and by 408 with the clock layers above.
set layer_adjustment   {met1 0.30 met2 0.10 met3 0.05 met4 0.05}

# ==============================================================================
# Clock tree and timing repair
# ==============================================================================

set clock_port_buffer  sky130_fd_sc_hd__clkbuf_16
set clock_root_buffer  sky130_fd_sc_hd__clkbuf_16
set clock_buffers      {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set setup_margin       0.10
set hold_margin        0.05

# ==============================================================================
# Detailed route and fill
# ==============================================================================

set fill_masters       {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# ==============================================================================
# Hand-off views
# ==============================================================================

set view_corners       {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set extraction_rules   {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
set via_resistance     {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
