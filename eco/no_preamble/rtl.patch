diff -ru a/rtl/burst_context.sv b/rtl/burst_context.sv
--- a/rtl/burst_context.sv
+++ b/rtl/burst_context.sv
@@ -14,6 +14,7 @@
   input  logic        estimate,
   input  logic        estimate_buffer,
   input  logic [7:0]  estimate_phase,
+  input  logic        estimate_no_preamble,
   input  logic [1:0]  written,
   output logic [1:0]  free,
   output logic        estimate_freq_en,
@@ -26,6 +27,7 @@
   output logic        ctx_freq_en,
   output logic        ctx_phase_en,
   output logic [7:0]  ctx_phase,
+  output logic        ctx_no_preamble,
   output logic [9:0]  ctx_words,
   input  logic        ctx_release
 );
@@ -40,6 +42,7 @@
   logic [1:0]  freq_en;
   logic [1:0]  phase_en;
   logic [7:0]  phase [2];
+  logic [1:0]  no_preamble;
   logic [1:0]  short;
   logic [9:0]  words [2];
 
@@ -71,6 +74,7 @@
       freq_en <= '0;
       phase_en <= '0;
       short <= '0;
+      no_preamble <= '0;
       for (int b = 0; b < 2; b++) begin
         tag[b] <= '0;
         iterations[b] <= '0;
@@ -101,6 +105,7 @@
         end
         if (estimate & (estimate_buffer == b[0])) begin
           phase[b] <= estimate_phase;
+          no_preamble[b] <= estimate_no_preamble;
         end
         if (finish & (finish_buffer == b[0])) begin
           short[b] <= finish_length != BURST_SAMPLES;
@@ -130,6 +135,7 @@
   assign ctx_freq_en = freq_en[ctx_buffer];
   assign ctx_phase_en = phase_en[ctx_buffer];
   assign ctx_phase = phase[ctx_buffer];
+  assign ctx_no_preamble = no_preamble[ctx_buffer];
   assign ctx_words = words[ctx_buffer];
 
   assert property (@(posedge clk) disable iff (!rst_n) !start | !allocated[start_buffer]);
diff -ru a/rtl/burst_control.sv b/rtl/burst_control.sv
--- a/rtl/burst_control.sv
+++ b/rtl/burst_control.sv
@@ -15,6 +15,7 @@
   input  logic               ctx_freq_en,
   input  logic               ctx_phase_en,
   input  logic [7:0]         ctx_phase,
+  input  logic               ctx_no_preamble,
   input  logic [9:0]         ctx_words,
   output logic               ctx_release,
 
@@ -48,8 +49,9 @@
   logic        freq_en;
   logic        phase_en;
   logic [7:0]  phase;
+  logic        no_preamble;
 
-  assign pkt_status = {phase, 1'b0, phase_en, freq_en, short_burst, iterations, tag};
+  assign pkt_status = {phase, no_preamble, phase_en, freq_en, short_burst, iterations, tag};
 
   // half-iteration sequencer, a copy of the workers' counters
   logic                    stall;
@@ -79,6 +81,7 @@
       freq_en      <= 1'b0;
       phase_en     <= 1'b0;
       phase        <= '0;
+      no_preamble  <= 1'b0;
       running      <= 1'b0;
       cycle        <= '0;
       iteration    <= '0;
@@ -111,6 +114,7 @@
         freq_en      <= ctx_freq_en;
         phase_en     <= ctx_phase_en;
         phase        <= ctx_phase;
+        no_preamble  <= ctx_no_preamble;
         iteration    <= '0;
         start        <= 1'b1;
         start_cpm    <= 1'b1;
diff -ru a/rtl/cordic_vectoring.sv b/rtl/cordic_vectoring.sv
--- a/rtl/cordic_vectoring.sv
+++ b/rtl/cordic_vectoring.sv
@@ -5,7 +5,8 @@
   input  logic signed [17:0] x_in,
   input  logic signed [17:0] y_in,
   output logic               done,
-  output logic [15:0]        angle
+  output logic [15:0]        angle,
+  output logic [19:0]        magnitude
 );
 
   localparam logic [3:0] LAST_STEP = 4'(demod_tables_pkg::CORDIC_STEPS - 1);
@@ -17,6 +18,7 @@
   logic [3:0]         step;
   logic               busy;
 
+  assign magnitude = x;
   assign x_shifted = x >>> step;
   assign y_shifted = y >>> step;
 
diff -ru a/rtl/frontend.sv b/rtl/frontend.sv
--- a/rtl/frontend.sv
+++ b/rtl/frontend.sv
@@ -27,6 +27,7 @@
   output logic        ctx_freq_en,
   output logic        ctx_phase_en,
   output logic [7:0]  ctx_phase,
+  output logic        ctx_no_preamble,
   output logic [9:0]  ctx_words,
   input  logic        ctx_release,
   output logic [15:0] dropped_count
@@ -75,6 +76,7 @@
   logic [23:0]        load_phase;
   logic [23:0]        load_step;
   logic [7:0]         estimate_phase;
+  logic               estimate_no_preamble;
   logic [1:0]         written;
 
   // descriptor bits 31:20 are reserved
@@ -165,7 +167,8 @@
     .load             (load),
     .load_phase       (load_phase),
     .load_step        (load_step),
-    .phase            (estimate_phase)
+    .phase            (estimate_phase),
+    .no_preamble      (estimate_no_preamble)
   );
 
   sample_packer u_packer (
@@ -201,6 +204,7 @@
     .estimate          (load),
     .estimate_buffer   (current_buffer),
     .estimate_phase    (estimate_phase),
+    .estimate_no_preamble (estimate_no_preamble),
     .written           (written),
     .free              (buffer_free),
     .estimate_freq_en  (estimate_freq_en),
@@ -213,6 +217,7 @@
     .ctx_freq_en       (ctx_freq_en),
     .ctx_phase_en      (ctx_phase_en),
     .ctx_phase         (ctx_phase),
+    .ctx_no_preamble   (ctx_no_preamble),
     .ctx_words         (ctx_words),
     .ctx_release       (ctx_release)
   );
diff -ru a/rtl/phase_estimator.sv b/rtl/phase_estimator.sv
--- a/rtl/phase_estimator.sv
+++ b/rtl/phase_estimator.sv
@@ -11,12 +11,16 @@
   output logic               load,
   output logic [23:0]        load_phase,
   output logic [23:0]        load_step,
-  output logic [7:0]         phase
+  output logic [7:0]         phase,
+  output logic               no_preamble
 );
 
   logic               cordic_start;
   logic               cordic_done;
   logic [15:0]        cordic_angle;
+  logic [19:0]        cordic_magnitude;
+  logic               half_weak;
+  logic               ca_weak;
   logic               second;
   logic [15:0]        angle_a;
   logic               difference_valid;
@@ -34,7 +38,8 @@
     .x_in  (correlation_done ? ca_re : cb_re),
     .y_in  (correlation_done ? ca_im : cb_im),
     .done  (cordic_done),
-    .angle (cordic_angle)
+    .angle     (cordic_angle),
+    .magnitude (cordic_magnitude)
   );
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -50,6 +55,24 @@
       end
     end
   end
+
+  // A half is weak below 2^13 in x, its magnitude times the CORDIC gain, so the test is a
+  // NOR of the top bits. CA's result is taken in the cycle of its done, because the next
+  // start loads CB into the CORDIC.
+  assign half_weak = ~|cordic_magnitude[19:13];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      ca_weak <= 1'b0;
+      no_preamble <= 1'b0;
+    end else if (cordic_done) begin
+      if (!second) begin
+        ca_weak <= half_weak;
+      end else begin
+        no_preamble <= ca_weak & half_weak;
+      end
+    end
+  end
 
   // dA, then P0
   always_ff @(posedge clk or negedge rst_n) begin
diff -ru a/rtl/pirita_demod.sv b/rtl/pirita_demod.sv
--- a/rtl/pirita_demod.sv
+++ b/rtl/pirita_demod.sv
@@ -78,6 +78,7 @@
   logic        ctx_freq_en;
   logic        ctx_phase_en;
   logic [7:0]  ctx_phase;
+  logic        ctx_no_preamble;
   logic [9:0]  ctx_words;
   logic        ctx_release;
   logic [15:0] dropped_count;
@@ -109,6 +110,7 @@
     .ctx_freq_en   (ctx_freq_en),
     .ctx_phase_en  (ctx_phase_en),
     .ctx_phase     (ctx_phase),
+    .ctx_no_preamble (ctx_no_preamble),
     .ctx_words     (ctx_words),
     .ctx_release   (ctx_release),
     .dropped_count (dropped_count)
@@ -141,6 +143,7 @@
     .ctx_freq_en   (ctx_freq_en),
     .ctx_phase_en  (ctx_phase_en),
     .ctx_phase     (ctx_phase),
+    .ctx_no_preamble (ctx_no_preamble),
     .ctx_words     (ctx_words),
     .ctx_release   (ctx_release),
     .wr_valid      (wr_valid),
