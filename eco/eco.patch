diff --git a/rtl/boxelder.sv b/rtl/boxelder.sv
index 708593d..2e598ca 100644
--- a/rtl/boxelder.sv
+++ b/rtl/boxelder.sv
@@ -122,6 +122,7 @@ module boxelder #(
     logic [4:0]           csi_shift;
     logic [6*12-1:0]      taps;
     logic [3*TAPS*12-1:0] coeff;
+    logic [3:0]           null_threshold;
 
     // Ring handshake
     logic        request;
@@ -441,6 +442,7 @@ module boxelder #(
         .z_im                 (z_im),
         .constellation        (constellation),
         .active_constellation (active_constellation),
+        .null_threshold       (null_threshold),
         .write_valid          (decision_write_valid),
         .write_bank           (decision_write_bank),
         .write_address        (decision_write_address),
@@ -488,7 +490,8 @@ module boxelder #(
         .output_shift       (output_shift),
         .csi_shift          (csi_shift),
         .taps               (taps),
-        .coeff              (coeff)
+        .coeff              (coeff),
+        .null_threshold     (null_threshold)
     );
 
     // ------------------------------------------------------------------------
diff --git a/rtl/register_file.sv b/rtl/register_file.sv
index 9de6a53..9c27356 100644
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -43,7 +43,10 @@ module register_file #(
     output logic [4:0]             output_shift,
     output logic [4:0]             csi_shift,
     output logic [6*12-1:0]        taps,
-    output logic [3*TAPS*12-1:0]   coeff
+    output logic [3*TAPS*12-1:0]   coeff,
+
+    // Direct settings
+    output logic [3:0]             null_threshold
 );
 
     import boxelder_pkg::*;
@@ -54,6 +57,7 @@ module register_file #(
 
     localparam logic [15:0] CONTROL_RESET    = 16'h51D4;
     localparam logic [7:0]  BLOCK_CODE       = 8'hCE;
+    localparam logic [3:0]  THRESHOLD_RESET  = 4'd15;
     localparam int          COEFFICIENTS     = 3 * TAPS;
     // Advances until a start leaves the last stage that loads settings
     localparam int          FLIGHT_ADVANCES  = 3 * TAPS / 2 + 15;
@@ -107,6 +111,7 @@ module register_file #(
     logic                   select_control;
     logic                   select_command;
     logic                   select_status;
+    logic                   select_threshold;
     logic                   select_tap;
     logic                   select_coeff;
     logic                   select_shadow;
@@ -123,6 +128,7 @@ module register_file #(
     assign select_control = access_address == ADDR_CONTROL;
     assign select_command = access_address == ADDR_COMMAND;
     assign select_status  = access_address == ADDR_STATUS;
+    assign select_threshold = access_address == ADDR_THRESHOLD;
     assign select_tap     = (access_address[7:3] == ADDR_TAP_BASE[7:3]) && (tap_select < 3'd6);
     assign select_coeff   = (coeff_phase < 4'd3) && (coeff_tap < 4'(TAPS));
     assign select_shadow  = select_control || select_tap || select_coeff;
@@ -231,6 +237,16 @@ module register_file #(
         assign coeff[entry*12 +: 12] = coeff_shadow[entry];
     end
 
+    // THRESHOLD is not a shadow. It reaches the slicer at once, so it is
+    // never held by a committed start in flight.
+    always_ff @(posedge register_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            null_threshold <= THRESHOLD_RESET;
+        end else if (register_write && select_threshold) begin
+            null_threshold <= access_data[3:0];
+        end
+    end
+
     assign cancel_en     = control_shadow[0];
     assign constellation = control_shadow[2:1];
     assign filter_shift  = control_shadow[5:3];
@@ -300,6 +316,11 @@ module register_file #(
 
     logic [15:0] read_value;
 
+    // The base registers' next read data is kept through synthesis, so that
+    // the layout's existing multiplexer serves it and THRESHOLD is ORed in
+    // after. Every other register reads zero at THRESHOLD's address.
+    (* keep *) logic [15:0] read_next;
+
     always_comb begin
         read_value = '0;
         if (select_control) begin
@@ -321,10 +342,10 @@ module register_file #(
 
     // The read data takes no reset and loads only while the acknowledge is
     // low, so the ring node never samples a word that is changing.
+    assign read_next = register_read ? read_value : read_data;
+
     always_ff @(posedge clk) begin
-        if (register_read) begin
-            read_data <= read_value;
-        end
+        read_data <= read_next | {12'd0, (register_read && select_threshold) ? null_threshold : 4'd0};
     end
 
 endmodule
diff --git a/rtl/slicer.sv b/rtl/slicer.sv
index 1a14e49..3a19aa2 100644
--- a/rtl/slicer.sv
+++ b/rtl/slicer.sv
@@ -24,6 +24,9 @@ module slicer (
     input  logic [1:0]  constellation,
     output logic [1:0]  active_constellation,
 
+    // Null threshold t, direct
+    input  logic [3:0]  null_threshold,
+
     // Decision word, taken by decision_memory at an advance edge
     output logic        write_valid,
     output logic [1:0]  write_bank,
@@ -199,9 +202,27 @@ module slicer (
         end
     end
 
+    // ------------------------------------------------------------------------
+    // Null rule, S_A + 4
+    // ------------------------------------------------------------------------
+
+    // A carrier with P below 2^(30 - t) enters the class pipeline as a
+    // scattered pilot, which stores the null code. Reusing the class flops
+    // keeps the change free of new pipeline flops.
+    logic [14:0] power_mask;
+    logic        power_weak;
+    logic [1:0]  slice_class;
+
+    for (genvar bit_index = 0; bit_index < 15; bit_index++) begin : g_power_mask
+        assign power_mask[bit_index] = null_threshold > 4'(14 - bit_index);
+    end
+
+    assign power_weak  = (power[29:15] & power_mask) == 15'd0;
+    assign slice_class = power_weak ? CLASS_SCATTERED : power_class;
+
     always_ff @(posedge stage_clk) begin
         start         <= {start[7:5], power_start};
-        class_code[5] <= power_class;
+        class_code[5] <= slice_class;
         class_code[6] <= class_code[5];
         class_code[7] <= class_code[6];
         class_code[8] <= class_code[7];
diff --git a/tb/boxelder_tb.sv b/tb/boxelder_tb.sv
index e23970a..e363c1e 100644
--- a/tb/boxelder_tb.sv
+++ b/tb/boxelder_tb.sv
@@ -124,9 +124,11 @@ module boxelder_tb;
     logic [27:0] stimulus [MAX_ENTRIES];
     logic [47:0] expected [MAX_ENTRIES];
     logic [35:0] writes   [MAX_WRITES];
-    logic [31:0] lengths  [2];
+    logic [43:0] thresholds [MAX_THRESHOLDS];
+    logic [31:0] lengths  [3];
     int          case_symbols = 0;
     int          write_count  = 0;
+    int          threshold_count = 0;
     bit          clear_before [MAX_SYMBOLS];
     int          phase_of     [MAX_SYMBOLS];
 
@@ -315,6 +317,9 @@ module boxelder_tb;
     int          sink_stall   = 0;
     int          sink_chatter = 0;
     int          sink_symbol  = 0;
+    int          sink_taken   = 0;
+    int          hold_target  = -1;
+    bit          hold_active  = 1'b0;
 
     always @(posedge clk) begin
         // The last carrier before a clear is held at the output while the
@@ -322,7 +327,9 @@ module boxelder_tb;
         // buffer alone
         if (!rst_n) begin
             sink_symbol = 0;
+            sink_taken  = 0;
         end else if (dm_valid && dm_ready) begin
+            sink_taken = sink_taken + 1;
             if (dm_start) begin
                 sink_symbol = sink_symbol + 1;
             end
@@ -348,6 +355,9 @@ module boxelder_tb;
                     sink_chatter = 8 + int'(sink_random[19:14]);
                 end
             end
+        end else if (hold_target >= 0 && sink_taken >= hold_target) begin
+            hold_active = 1'b1;
+            dm_ready <= 1'b0;
         end else if (sink_stall > 0) begin
             sink_stall = sink_stall - 1;
             dm_ready <= 1'b0;
@@ -723,7 +733,8 @@ module boxelder_tb;
                 case_name       = "settings";
                 readback_writes = 1'b1;
             end
-            "saturate", "constellations", "clear": begin
+            "saturate", "constellations", "clear", "notch", "tps_null", "threshold_stall",
+            "threshold_start": begin
                 case_name = test_name;
             end
             "weak": begin
@@ -746,15 +757,20 @@ module boxelder_tb;
         folder     = {"tests/cases/", case_name, "/"};
         lengths[0] = '0;
         lengths[1] = '0;
+        lengths[2] = '0;
         $readmemh({folder, "length.hex"}, lengths);
-        case_symbols = int'(lengths[0]);
-        write_count  = int'(lengths[1]);
+        case_symbols    = int'(lengths[0]);
+        write_count     = int'(lengths[1]);
+        threshold_count = int'(lengths[2]);
         if (case_symbols < 1 || case_symbols > MAX_SYMBOLS) begin
             fail($sformatf("%slength.hex gives %0d symbols", folder, case_symbols));
         end
         if (write_count < 0 || write_count > MAX_WRITES) begin
             fail($sformatf("%slength.hex gives %0d writes", folder, write_count));
         end
+        if (threshold_count < 0 || threshold_count > MAX_THRESHOLDS) begin
+            fail($sformatf("%slength.hex gives %0d threshold writes", folder, threshold_count));
+        end
         if (symbols_to_play == 0) begin
             symbols_to_play = case_symbols;
         end
@@ -768,12 +784,14 @@ module boxelder_tb;
             expected[i] = '1;
         end
         $readmemh({folder, "stimulus.hex"}, stimulus);
-        $readmemh({folder, "expected.hex"}, expected);
+        $readmemh({folder, "expected_eco.hex"}, expected);
         if (stimulus[entries - 1][27:24] != 4'h0) begin
             fail($sformatf("%sstimulus.hex has fewer than %0d lines", folder, entries));
         end
-        if (expected[entries - 1][47:45] != 3'b000) begin
-            fail($sformatf("%sexpected.hex has fewer than %0d lines", folder, entries));
+
+        // ECO expectations may cover only the symbols that the runs play
+        if (expected[symbols_to_play * CARRIERS - 1][47:45] != 3'b000) begin
+            fail($sformatf("%sexpected_eco.hex has fewer than %0d lines", folder, symbols_to_play * CARRIERS));
         end
 
         if (write_count > 0) begin
@@ -797,6 +815,16 @@ module boxelder_tb;
             end
         end
 
+        if (threshold_count > 0) begin
+            for (int w = 0; w < threshold_count; w++) begin
+                thresholds[w] = '1;
+            end
+            $readmemh({folder, "thresholds.hex"}, thresholds);
+            if (thresholds[threshold_count - 1][43:40] != 4'h0) begin
+                fail($sformatf("%sthresholds.hex has fewer than %0d lines", folder, threshold_count));
+            end
+        end
+
         // Clears and symbol phases from the writes
         phase = -1;
         for (int symbol = 0; symbol < case_symbols; symbol++) begin
@@ -1028,6 +1056,7 @@ module boxelder_tb;
 
     task automatic play_case(input int symbols);
         do_writes(0);
+        drained_writes(0);
         writes_done = 0;
         request_source(SOURCE_STREAM, symbols);
         for (int symbol = 0; symbol < symbols; symbol++) begin
@@ -1037,16 +1066,91 @@ module boxelder_tb;
                 race_writes(symbol + 1);
             end else if (symbol + 1 < symbols) begin
                 do_writes(symbol + 1);
-                writes_done = symbol + 1;
+                if (drained_write_before(symbol + 1)) begin
+                    stalled_writes(symbol);
+                    drained_writes(symbol + 1);
+                    writes_done = symbol + 1;
+                end else begin
+                    writes_done = symbol + 1;
+                    stalled_writes(symbol);
+                end
                 if (clear_before[symbol + 1]) begin
                     check_clearing(symbol + 1);
                 end
+            end else begin
+                stalled_writes(symbol);
             end
         end
         wait (carriers_out == symbols * CARRIERS);
         repeat (64) @(posedge clk);
     endtask
 
+    // ------------------------------------------------------------------------
+    // Threshold writes
+    // ------------------------------------------------------------------------
+
+    // A line of thresholds.hex is {symbol, carrier, data}: THRESHOLD decides
+    // that symbol from that carrier on. Carrier 0 is written while the
+    // pipeline is drained before the symbol starts, any other carrier while
+    // an output stall holds the pipeline.
+    function automatic bit drained_write_before(input int symbol);
+        for (int w = 0; w < threshold_count; w++) begin
+            if (int'(thresholds[w][39:32]) == symbol && thresholds[w][31:16] == 16'd0) begin
+                return 1'b1;
+            end
+        end
+        return 1'b0;
+    endfunction
+
+    task automatic drained_writes(input int symbol);
+        logic [15:0] data;
+
+        for (int w = 0; w < threshold_count; w++) begin
+            if (int'(thresholds[w][39:32]) == symbol && thresholds[w][31:16] == 16'd0) begin
+                data = thresholds[w][15:0];
+                wait (carriers_out == symbol * CARRIERS);
+                repeat (8) @(posedge clk);
+                host.write_register(ADDR_THRESHOLD, data);
+                expect_register(ADDR_THRESHOLD, {12'd0, data[3:0]}, "THRESHOLD written while drained");
+                if (carriers_in != symbol * CARRIERS || carriers_out != carriers_in) begin
+                    fail($sformatf("pipeline not drained during the THRESHOLD write before symbol %0d", symbol));
+                end
+            end
+        end
+    endtask
+
+    // The sink holds carrier n at the port, and the write is made once the
+    // output buffer is full and the pipeline has stopped
+    task automatic stalled_writes(input int symbol);
+        logic [15:0] data;
+        int          held;
+        int          taken;
+
+        for (int w = 0; w < threshold_count; w++) begin
+            held = int'(thresholds[w][39:32]) * CARRIERS + int'(thresholds[w][31:16]) - THRESHOLD_OFFSET;
+            if (thresholds[w][31:16] != 16'd0 && held / CARRIERS == symbol) begin
+                data = thresholds[w][15:0];
+                if (sink_taken > held) begin
+                    fail($sformatf("output carrier %0d already taken before its THRESHOLD write", held));
+                end
+                hold_target = held;
+                wait (hold_active);
+                repeat (8) @(posedge clk);
+                taken = carriers_in;
+                if (!dm_valid || int'(dm_index) != held % CARRIERS || carriers_out != held) begin
+                    fail($sformatf("carrier %0d not held at the port for its THRESHOLD write", held));
+                end
+                host.write_register(ADDR_THRESHOLD, data);
+                expect_register(ADDR_THRESHOLD, {12'd0, data[3:0]}, "THRESHOLD written during a stall");
+                if (carriers_in != taken || carriers_out != held) begin
+                    fail($sformatf("pipeline moved during the THRESHOLD write at output carrier %0d", held));
+                end
+                hold_target = -1;
+                hold_active = 1'b0;
+            end
+        end
+    endtask
+
     // Work done while the start of a symbol has been taken and before the
     // next symbol's writes, so that no commit is pending meanwhile
     task automatic run_hook(input int symbol);
@@ -1087,7 +1191,7 @@ module boxelder_tb;
         expect_register(ADDR_COMMAND, 16'h0000, "reset value");
         expect_register(ADDR_STATUS, 16'h0000, "reset value");
         expect_register(ADDR_SYMBOL_COUNT, 16'h0000, "reset value");
-        expect_register(ADDR_THRESHOLD, 16'h0000, "reset value");
+        expect_register(ADDR_THRESHOLD, THRESHOLD_RESET, "reset value");
         for (logic [7:0] address = ADDR_TAP_M1_RE; address <= ADDR_TAP_P1_IM; address++) begin
             expect_register(address, 16'h0000, "reset value");
         end
@@ -1117,8 +1221,11 @@ module boxelder_tb;
         expect_register(ADDR_IDENT, {IDENT_CODE, 8'(taps)}, "write to IDENT");
         host.write_register(ADDR_SYMBOL_COUNT, 16'hFFFF);
         expect_register(ADDR_SYMBOL_COUNT, 16'h0000, "write to SYMBOL_COUNT");
-        host.write_register(ADDR_THRESHOLD, 16'hFFFF);
-        expect_register(ADDR_THRESHOLD, 16'h0000, "write to THRESHOLD");
+        host.write_register(ADDR_THRESHOLD, 16'hFFF5);
+        expect_register(ADDR_THRESHOLD, 16'h0005, "write to THRESHOLD");
+        host.write_register(ADDR_THRESHOLD, 16'h0000);
+        expect_register(ADDR_THRESHOLD, 16'h0000, "write of zero to THRESHOLD");
+        host.write_register(ADDR_THRESHOLD, THRESHOLD_RESET);
         expect_register(ADDR_CONTROL, CONTROL_RESET, "after writes elsewhere");
     endtask
 
@@ -1254,6 +1361,7 @@ module boxelder_tb;
         if (during_read) begin
             host.write_register(ADDR_CONTROL, CONTROL_PATTERN);
         end
+        host.write_register(ADDR_THRESHOLD, 16'h0003);
 
         // Access cut by the reset
         if (during_read) begin
@@ -1295,6 +1403,7 @@ module boxelder_tb;
             end
         end
         expect_register(ADDR_TAP_M1_RE, TAP_PATTERN, "write after a core reset");
+        expect_register(ADDR_THRESHOLD, THRESHOLD_RESET, "after a core reset");
         host.read_register(ADDR_CONTROL, value);
         if (value != CONTROL_RESET && (during_read || value != CONTROL_PATTERN)) begin
             fail($sformatf("CONTROL reads %04h after a %s cut by a core reset %0d ring and %0d core clocks in",
@@ -1401,6 +1510,7 @@ module boxelder_tb;
 
         // Bytes dropped by the node in reset leave no frame error
         expect_status(16'h0004, 16'h0000, "after a frame cut by the ring reset");
+        expect_register(ADDR_THRESHOLD, THRESHOLD_RESET, "after a ring reset");
         if (!during_read) begin
             host.write_register(ADDR_CONTROL, old_value);
         end
diff --git a/tb/boxelder_tb_pkg.sv b/tb/boxelder_tb_pkg.sv
index d928708..08995fd 100644
--- a/tb/boxelder_tb_pkg.sv
+++ b/tb/boxelder_tb_pkg.sv
@@ -16,6 +16,7 @@ package boxelder_tb_pkg;
     localparam int MAX_SYMBOLS  = 48;
     localparam int MAX_ENTRIES  = MAX_SYMBOLS * CARRIERS;
     localparam int MAX_WRITES   = 4096;
+    localparam int MAX_THRESHOLDS = 64;
     localparam int MAX_LATENCY  = 32;
 
     // fft_ready must be back this many clocks after the 512-clock clear,
@@ -43,6 +44,11 @@ package boxelder_tb_pkg;
 
     localparam logic [15:0] CONTROL_RESET     = 16'h51D4;
     localparam logic [7:0]  IDENT_CODE        = 8'hCE;
+    localparam logic [15:0] THRESHOLD_RESET   = 16'h000F;
+
+    // A THRESHOLD write made while an output stall holds carrier n at the
+    // port decides from carrier n + 6 on
+    localparam int THRESHOLD_OFFSET = 6;
 
     // STATUS bits
     localparam int STATUS_GAP            = 0;
