diff -ru a/rtl/builder_prefix.sv b/rtl/builder_prefix.sv
--- a/rtl/builder_prefix.sv
+++ b/rtl/builder_prefix.sv
@@ -4,6 +4,7 @@
 module builder_prefix (
     input  logic         clk,
     input  logic         rst_n,
+    input  logic         scan_en,
     input  logic         in_valid,
     input  logic [7:0]   in_addr,
     input  logic [127:0] in_samples,
@@ -19,7 +20,11 @@
     endfunction
 
     logic [2:0] valid_q;
-    logic [7:0] addr_q [3];
+    // One register a stage, not an array: each stage has its own gated clock, and an array
+    // written from several clocks reads as a memory that no clock of its own can map.
+    logic [7:0] addr0_q;
+    logic [7:0] addr1_q;
+    logic [7:0] addr2_q;
 
     always_ff @(posedge clk) begin
         if (!rst_n) begin
@@ -31,13 +36,33 @@
         end
     end
 
-    always_ff @(posedge clk) begin
-        addr_q[0] <= in_addr;
-        addr_q[1] <= addr_q[0];
-        addr_q[2] <= addr_q[1];
-        out_addr <= addr_q[2];
+    // Each stage loads with the valid that its own valid register takes
+    logic [3:0] stage_load;
+    logic [3:0] stage_clk;
+
+    assign stage_load = {valid_q, in_valid} | {4{!rst_n}};
+
+    for (genvar s = 0; s < 4; s++) begin : g_stage_gate
+        gpp_clock_gate u_gate (
+            .clk     (clk),
+            .en      (stage_load[s]),
+            .test_en (scan_en),
+            .gclk    (stage_clk[s])
+        );
     end
 
+    always_ff @(posedge stage_clk[0])
+        addr0_q <= in_addr;
+
+    always_ff @(posedge stage_clk[1])
+        addr1_q <= addr0_q;
+
+    always_ff @(posedge stage_clk[2])
+        addr2_q <= addr1_q;
+
+    always_ff @(posedge stage_clk[3])
+        out_addr <= addr2_q;
+
     // Squares
     // Bit 1 of a square is always 0 and bit 0 is the sample's own bit 0, so only the
     // bits from 2 up are kept.
@@ -45,7 +70,7 @@
     logic [13:0] square_high_q [16];
     logic [15:0] square_q [16];
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge stage_clk[0]) begin
         for (int i = 0; i < 16; i++) begin
             sample_q[i] <= in_samples[8*i +: 8];
             square_high_q[i] <= 14'((16'(in_samples[8*i +: 8]) * 16'(in_samples[8*i +: 8])) >> 2);
@@ -67,7 +92,7 @@
     logic [7:0]  one_p_q [4];
     logic [13:0] one_q_high_q [4];
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge stage_clk[1]) begin
         for (int g = 0; g < 4; g++) begin
             one_p_q[g] <= sample_q[4*g];
             one_q_high_q[g] <= square_high_q[4*g];
@@ -98,7 +123,7 @@
     logic [18:0] offset_q2_q;
     logic [19:0] offset_q3_q;
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge stage_clk[2]) begin
         inner_one_p_q <= one_p_q;
         inner_two_p_q <= two_p_q;
         inner_three_p_q <= three_p_q;
@@ -150,7 +175,7 @@
 
         logic [P_BITS-1:0] p_q;
 
-        always_ff @(posedge clk) begin
+        always_ff @(posedge stage_clk[3]) begin
             p_q <= P_BITS'(offset_p[i / 4] + inner_p[i]);
         end
 
@@ -159,7 +184,7 @@
         if (i == 0) begin : g_square
             logic [13:0] q_high_q;
 
-            always_ff @(posedge clk) begin
+            always_ff @(posedge stage_clk[3]) begin
                 q_high_q <= inner_one_q_q[0];
             end
 
@@ -167,7 +192,7 @@
         end else begin : g_sum
             logic [Q_BITS-1:0] q_q;
 
-            always_ff @(posedge clk) begin
+            always_ff @(posedge stage_clk[3]) begin
                 q_q <= Q_BITS'(offset_q[i / 4] + inner_q[i]);
             end
 
@@ -175,4 +200,10 @@
         end
     end
 
+    // Gated stages are read only in a cycle after their gate was open
+    for (genvar s = 0; s < 3; s++) begin : g_stage_check
+        assert property (@(posedge clk) disable iff (rst_n !== 1'b1) valid_q[s] |-> $past(stage_load[s]));
+    end
+    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) out_valid |-> $past(stage_load[3]));
+
 endmodule
diff -ru a/rtl/gpp_builder.sv b/rtl/gpp_builder.sv
--- a/rtl/gpp_builder.sv
+++ b/rtl/gpp_builder.sv
@@ -7,6 +7,7 @@
 module gpp_builder (
     input  logic         clk,
     input  logic         rst_n,
+    input  logic         scan_en,
 
     input  logic         ctu_valid,
     input  logic         ctu_bank,
@@ -93,9 +94,35 @@
         end
     end
 
-    // Codes 1,022 and 1,023 would round to 256, so they are clamped.
-    always_ff @(posedge clk) begin
+    // The read and rounding stages load with the valids that their own valid
+    // registers take
+    logic read_load;
+    logic round_load;
+    logic read_clk;
+    logic round_clk;
+
+    assign read_load = reading_q | !rst_n;
+    assign round_load = read_valid_q | !rst_n;
+
+    gpp_clock_gate u_read_gate (
+        .clk     (clk),
+        .en      (read_load),
+        .test_en (scan_en),
+        .gclk    (read_clk)
+    );
+
+    gpp_clock_gate u_round_gate (
+        .clk     (clk),
+        .en      (round_load),
+        .test_en (scan_en),
+        .gclk    (round_clk)
+    );
+
+    always_ff @(posedge read_clk)
         read_addr_q <= step_q;
+
+    // Codes 1,022 and 1,023 would round to 256, so they are clamped.
+    always_ff @(posedge round_clk) begin
         round_addr_q <= read_addr_q;
         for (int i = 0; i < 16; i++) begin
             if (&src_high[8*i +: 8])
@@ -109,6 +136,7 @@
     builder_prefix u_full (
         .clk        (clk),
         .rst_n      (rst_n),
+        .scan_en    (scan_en),
         .in_valid   (round_valid_q),
         .in_addr    (round_addr_q),
         .in_samples (round_q),
@@ -130,7 +158,19 @@
             across_valid_q <= round_valid_q;
     end
 
-    always_ff @(posedge clk) begin
+    logic across_load;
+    logic across_clk;
+
+    assign across_load = round_valid_q | !rst_n;
+
+    gpp_clock_gate u_across_gate (
+        .clk     (clk),
+        .en      (across_load),
+        .test_en (scan_en),
+        .gclk    (across_clk)
+    );
+
+    always_ff @(posedge across_clk) begin
         across_addr_q <= round_addr_q;
         for (int k = 0; k < 8; k++)
             pair_q[k] <= 9'(round_q[16*k +: 8]) + 9'(round_q[16*k + 8 +: 8]);
@@ -213,7 +253,19 @@
             box_valid_q <= half_word | quarter_word_q;
     end
 
-    always_ff @(posedge clk) begin
+    logic box_load;
+    logic box_clk;
+
+    assign box_load = half_word | quarter_word_q | !rst_n;
+
+    gpp_clock_gate u_box_gate (
+        .clk     (clk),
+        .en      (box_load),
+        .test_en (scan_en),
+        .gclk    (box_clk)
+    );
+
+    always_ff @(posedge box_clk) begin
         if (half_word) begin
             box_addr_q <= {walk_bank, 1'b0, row[5:1], segment[1]};
             for (int k = 0; k < 8; k++) begin
@@ -230,6 +282,7 @@
     builder_prefix u_box (
         .clk        (clk),
         .rst_n      (rst_n),
+        .scan_en    (scan_en),
         .in_valid   (box_valid_q),
         .in_addr    (box_addr_q),
         .in_samples (box_q),
@@ -244,4 +297,10 @@
     assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(half_word && quarter_word_q));
     assert property (@(posedge clk) disable iff (rst_n !== 1'b1) walk_go |-> busy_q && walk_idle);
 
+    // Gated stages are read only in a cycle after their gate was open
+    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) read_valid_q |-> $past(read_load));
+    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) round_valid_q |-> $past(round_load));
+    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) across_valid_q |-> $past(across_load));
+    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) box_valid_q |-> $past(box_load));
+
 endmodule
diff -ru a/rtl/gpp_sequencer.sv b/rtl/gpp_sequencer.sv
--- a/rtl/gpp_sequencer.sv
+++ b/rtl/gpp_sequencer.sv
@@ -11,6 +11,7 @@
 ) (
     input  logic         clk,
     input  logic         rst_n,
+    input  logic         scan_en,
 
     input  logic         walk_go,
     input  logic         walk_go_bank,
@@ -243,7 +244,21 @@
             issue_valid_q <= issue;
     end
 
-    always_ff @(posedge clk) begin
+    // Each stage from here to the row launch loads with the valid that its own
+    // valid register takes
+    logic issue_load;
+    logic issue_clk;
+
+    assign issue_load = issue | !rst_n;
+
+    gpp_clock_gate u_issue_gate (
+        .clk     (clk),
+        .en      (issue_load),
+        .test_en (scan_en),
+        .gclk    (issue_clk)
+    );
+
+    always_ff @(posedge issue_clk) begin
         issue_b_q <= image != 2'd0;
         read_addr <= address;
         issue_first_q <= grid_row_q == '0;
@@ -274,7 +289,19 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    logic ctl_load;
+    logic ctl_clk;
+
+    assign ctl_load = issue_valid_q | !rst_n;
+
+    gpp_clock_gate u_ctl_gate (
+        .clk     (clk),
+        .en      (ctl_load),
+        .test_en (scan_en),
+        .gclk    (ctl_clk)
+    );
+
+    always_ff @(posedge ctl_clk) begin
         ctl_first <= issue_first_q;
         ctl_last <= issue_last_q;
         ctl_shape <= issue_shape_q;
@@ -300,7 +327,28 @@
             shifted[i] = word[4'(i) + {select_offset_q, 2'b00}];
     end
 
+    // The pair's word arrives with ctl_valid, one cycle after its read
+    logic padded_valid_q;
+    logic padded_load;
+    logic padded_clk;
+
     always_ff @(posedge clk) begin
+        if (!rst_n)
+            padded_valid_q <= 1'b0;
+        else
+            padded_valid_q <= ctl_valid;
+    end
+
+    assign padded_load = ctl_valid | !rst_n;
+
+    gpp_clock_gate u_padded_gate (
+        .clk     (clk),
+        .en      (padded_load),
+        .test_en (scan_en),
+        .gclk    (padded_clk)
+    );
+
+    always_ff @(posedge padded_clk) begin
         for (int i = 0; i < 16; i++) begin
             if (i >= 4 && select_width_q == 3'd2)
                 padded_q[i] <= shifted[3];
@@ -318,7 +366,19 @@
     end
 
     // Rebase and row launch
-    always_ff @(posedge clk) begin
+    logic row_load;
+    logic row_clk;
+
+    assign row_load = padded_valid_q | !rst_n;
+
+    gpp_clock_gate u_row_gate (
+        .clk     (clk),
+        .en      (row_load),
+        .test_en (scan_en),
+        .gclk    (row_clk)
+    );
+
+    always_ff @(posedge row_clk) begin
         for (int i = 0; i < 16; i++) begin
             row_data[32*i +: 12] <= padded_q[i][11:0] - left_q[11:0];
             row_data[32*i + 12 +: 20] <= padded_q[i][31:12] - left_q[31:12];
@@ -408,9 +468,20 @@
             back_valid_q <= back_rst_n & back_list_valid;
     end
 
-    always_ff @(posedge clk) begin
+    logic back_load;
+    logic back_clk;
+
+    assign back_load = (back_rst_n & back_list_valid) | !rst_n;
+
+    gpp_clock_gate u_back_gate (
+        .clk     (clk),
+        .en      (back_load),
+        .test_en (scan_en),
+        .gclk    (back_clk)
+    );
+
+    always_ff @(posedge back_clk)
         back_data_q <= back_list_data;
-    end
 
     // Survivor write
     assign surv_write = back_valid_q & back_final;
@@ -564,4 +635,12 @@
     // The survivor bank of a walk is held in walk_bank, so a new walk needs an empty chain.
     assert property (@(posedge clk) disable iff (rst_n !== 1'b1) walk_go |-> order_in_q == order_out_q);
 
+    // Gated stages are read only in a cycle after their gate was open. Tile 0 takes the row
+    // word in the cycle after padded_valid_q.
+    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) issue_valid_q |-> $past(issue_load));
+    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ctl_valid |-> $past(ctl_load));
+    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) padded_valid_q |-> $past(padded_load));
+    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(padded_valid_q) |-> $past(row_load));
+    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) back_valid_q |-> $past(back_load));
+
 endmodule
diff -ru a/rtl/gpp_tile.sv b/rtl/gpp_tile.sv
--- a/rtl/gpp_tile.sv
+++ b/rtl/gpp_tile.sv
@@ -58,6 +58,34 @@
   always_ff @(posedge clk) begin
     rst_n <= in_rst_n;
     ctl_valid <= in_ctl_valid & in_rst_n;
+    list_valid <= in_list_valid & in_rst_n;
+  end
+
+  // The control word and the list word load only with their valids. Both
+  // enables come from input pins, so the hop budget covers the gates' latches.
+  logic ctl_load;
+  logic list_load;
+  logic gclk_ctl;
+  logic gclk_list;
+
+  assign ctl_load = in_ctl_valid | !in_rst_n;
+  assign list_load = in_list_valid | !in_rst_n;
+
+  gpp_clock_gate u_gate_ctl (
+    .clk     (clk),
+    .en      (ctl_load),
+    .test_en (scan_en),
+    .gclk    (gclk_ctl)
+  );
+
+  gpp_clock_gate u_gate_list (
+    .clk     (clk),
+    .en      (list_load),
+    .test_en (scan_en),
+    .gclk    (gclk_list)
+  );
+
+  always_ff @(posedge gclk_ctl) begin
     ctl_first <= in_ctl_first;
     ctl_last <= in_ctl_last;
     ctl_shape <= in_ctl_shape;
@@ -65,10 +93,11 @@
     ctl_base <= in_ctl_base;
     ctl_alpha <= in_ctl_alpha;
     ctl_beta <= in_ctl_beta;
-    list_valid <= in_list_valid & in_rst_n;
-    list_data <= in_list_data;
   end
 
+  always_ff @(posedge gclk_list)
+    list_data <= in_list_data;
+
   // Row control pipeline up to the accumulate stage
   logic       row_valid2;
   logic       row_first2;
@@ -96,7 +125,31 @@
       row_valid3 <= row_valid2;
     end
 
-  always_ff @(posedge clk) begin
+  // Each stage of the row control loads with the valid that its own valid
+  // register takes
+  logic row_load2;
+  logic row_load3;
+  logic gclk_row2;
+  logic gclk_row3;
+
+  assign row_load2 = ctl_valid | !rst_n;
+  assign row_load3 = row_valid2 | !rst_n;
+
+  gpp_clock_gate u_gate_row2 (
+    .clk     (clk),
+    .en      (row_load2),
+    .test_en (scan_en),
+    .gclk    (gclk_row2)
+  );
+
+  gpp_clock_gate u_gate_row3 (
+    .clk     (clk),
+    .en      (row_load3),
+    .test_en (scan_en),
+    .gclk    (gclk_row3)
+  );
+
+  always_ff @(posedge gclk_row2) begin
     row_first2 <= ctl_first;
     row_last2 <= ctl_last;
     row_active2 <= !ctl_base[6];
@@ -104,6 +157,9 @@
     row_base2 <= ctl_base[5:0];
     row_alpha2 <= ctl_alpha;
     row_beta2 <= ctl_beta;
+  end
+
+  always_ff @(posedge gclk_row3) begin
     row_first3 <= row_first2;
     row_last3 <= row_last2;
     row_active3 <= row_active2;
@@ -267,4 +323,10 @@
   // A coding unit has at least two rows
   assert property (@(posedge clk) disable iff (!rst_n) row_valid3 |-> !(row_first3 && row_last3));
 
+  // Gated words are read only in a cycle after their gate was open
+  assert property (@(posedge clk) disable iff (!rst_n) ctl_valid |-> $past(ctl_load));
+  assert property (@(posedge clk) disable iff (!rst_n) list_valid |-> $past(list_load));
+  assert property (@(posedge clk) disable iff (!rst_n) row_valid2 |-> $past(row_load2));
+  assert property (@(posedge clk) disable iff (!rst_n) row_valid3 |-> $past(row_load3));
+
 endmodule
diff -ru a/rtl/gpp_top.sv b/rtl/gpp_top.sv
--- a/rtl/gpp_top.sv
+++ b/rtl/gpp_top.sv
@@ -95,6 +95,7 @@
     gpp_builder u_builder (
         .clk        (clk),
         .rst_n      (sync_rst_n),
+        .scan_en    (scan_en),
         .ctu_valid  (ctu_valid),
         .ctu_bank   (ctu_bank),
         .ctu_alpha  (ctu_alpha),
@@ -158,6 +159,7 @@
     ) u_sequencer (
         .clk             (clk),
         .rst_n           (sync_rst_n),
+        .scan_en         (scan_en),
         .walk_go         (walk_go),
         .walk_go_bank    (walk_go_bank),
         .walk_go_alpha   (walk_go_alpha),
