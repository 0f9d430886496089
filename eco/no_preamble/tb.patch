--- a/tb/pirita_tb.sv
+++ b/tb/pirita_tb.sv
@@ -26,6 +26,8 @@
     logic        short_burst;
     logic        words_known;
     logic [7:0]  burst;
+    logic        no_preamble_known;
+    logic        no_preamble;
   } packet_t;
 
   // ports
@@ -96,6 +98,9 @@
   int    watchdog_cycles = 200000;
   int    watchdog_override = 0;
   string expect_folder = "tests/cases";
+  string case_folder = "tests/cases";
+  int    watchdog_base = 0;
+  bit    tag_rule = 1'b0;
   int    error_count = 0;
   int    report_count = 0;
 
@@ -170,7 +175,7 @@
                        cycle - core_release_cycle, smp_ready, desc_ready));
       end
     end
-    if (cycle > (watchdog_override > 0 ? watchdog_override : watchdog_cycles)) begin
+    if (cycle - watchdog_base > (watchdog_override > 0 ? watchdog_override : watchdog_cycles)) begin
       $display("watchdog: %0d cycles, %0d samples, %0d descriptors, %0d packets, %0d packets pending",
                cycle, samples_accepted, descriptors_accepted, packets_done, expect_queue.size());
       $display("watchdog: smp_valid %b smp_ready %b desc_valid %b desc_ready %b out_tvalid %b out_tready %b",
@@ -313,10 +318,11 @@
   endfunction
 
   // status fields that follow from the descriptor and the configuration
-  function automatic logic [31:0] status_of(input packet_t packet, input logic [7:0] config_value);
+  function automatic logic [31:0] status_of(input packet_t packet, input logic [7:0] config_value,
+                                           input logic no_preamble);
     logic [3:0] iterations;
     iterations = 4'(iterations_of(packet.descriptor, config_value));
-    return {8'h00, 1'b0, config_value[5], config_value[4], packet.short_burst, iterations,
+    return {8'h00, no_preamble, config_value[5], config_value[4], packet.short_burst, iterations,
             packet.descriptor[15:0]};
   endfunction
 
@@ -331,25 +337,40 @@
     int slot;
     logic [32:0] expected;
     logic [32:0] got;
+    logic [31:0] fields;
     errors = 0;
     slot = slot_of(config_value);
+
+    // no_preamble from the model's status word where the packet is known, else from the bench
+    fields = status_of(packet, config_value, packet.no_preamble);
+    if (packet.words_known && slot >= 0) begin
+      fields = status_of(packet, config_value, expect_words[slot][PACKET_WORDS * int'(packet.burst) + PACKET_WORDS - 1][23]);
+    end
+
     for (int index = 0; index < PACKET_WORDS; index++) begin
       got = {packet_last[index], packet_data[index]};
       if (packet.words_known && slot >= 0) begin
         expected = expect_words[slot][PACKET_WORDS * int'(packet.burst) + index];
       end else if (index == PACKET_WORDS - 1) begin
-        expected = {1'b1, (got[31:0] & ~status_mask(config_value)) | status_of(packet, config_value)};
+        expected = {1'b1, (got[31:0] & ~status_mask(config_value)) | fields};
       end else begin
         expected = {1'b0, got[31:0]};
       end
-      if (index == PACKET_WORDS - 1 && (got[31:0] & status_mask(config_value)) != status_of(packet, config_value)) begin
+      if (index == PACKET_WORDS - 1 && (got[31:0] & status_mask(config_value)) != fields) begin
         errors++;
         if (report) begin
           fail($sformatf("packet %0d burst %0d status %h, fields expected %h under mask %h (CONFIG %h)",
-                         packets_done, packet.burst, got[31:0], status_of(packet, config_value),
+                         packets_done, packet.burst, got[31:0], fields,
                          status_mask(config_value), config_value));
         end
       end
+      if (index == PACKET_WORDS - 1 && packet.no_preamble_known && got[23] != packet.no_preamble) begin
+        errors++;
+        if (report) begin
+          fail($sformatf("packet %0d burst %0d tag %h: no_preamble %b, but the burst calls for %b (CONFIG %h)",
+                         packets_done, packet.burst, got[15:0], got[23], packet.no_preamble, config_value));
+        end
+      end
       if (got != expected) begin
         errors++;
         if (report) begin
@@ -575,10 +596,10 @@
   function automatic void load_case(input string name);
     int count;
     case_name = name;
-    count = load_file({"tests/cases/", name, "/stim.txt"}, 36'h00000FFFFF);
+    count = load_file({case_folder, "/", name, "/stim.txt"}, 36'h00000FFFFF);
     stim_count = count < 0 ? 0 : count;
     for (int index = 0; index < stim_count; index++) stim_words[index] = file_words[index][17:0];
-    count = load_file({"tests/cases/", name, "/desc.txt"}, 36'hFFFFFFFFF);
+    count = load_file({case_folder, "/", name, "/desc.txt"}, 36'hFFFFFFFFF);
     desc_count = count < 0 ? 0 : count;
     if (desc_count > DESC_DEPTH) begin
       fail($sformatf("%s has %0d descriptors", name, desc_count));
@@ -611,7 +632,7 @@
   function automatic void load_counts(input logic [7:0] config_value);
     int count;
     string path;
-    path = $sformatf("tests/cases/%s/counts_%02X.txt", case_name, config_value);
+    path = $sformatf("%s/%s/counts_%02X.txt", case_folder, case_name, config_value);
     count = load_file(path, 36'h0FFFFFFFF);
     if (count < 0) return;
     if (count != 3) fail($sformatf("%s holds %0d values", path, count));
@@ -629,6 +650,16 @@
     for (int index = 0; index < stim_count; index++) sample_queue.push_back(stim_words[index]);
   endfunction
 
+  // tag bits 15:8 of the preamble cases give the flag that the slot was made for
+  function automatic logic [1:0] tag_flag(input logic [31:0] descriptor);
+    if (!tag_rule) return 2'b00;
+    case (descriptor[15:8])
+      8'hF1:   return 2'b11;
+      8'hF0:   return 2'b10;
+      default: return 2'b00;
+    endcase
+  endfunction
+
   function automatic void expect_burst(input int burst, input logic [7:0] config_a, input logic [7:0] config_b);
     packet_t packet;
     packet.descriptor = desc_words[burst];
@@ -637,6 +668,7 @@
     packet.short_burst = burst_length[burst] < SAMPLES_PER_BURST;
     packet.words_known = 1'b1;
     packet.burst = 8'(burst);
+    {packet.no_preamble_known, packet.no_preamble} = tag_flag(desc_words[burst]);
     expect_queue.push_back(packet);
   endfunction
 
@@ -1151,6 +1183,10 @@
     packet.short_burst = 1'b1;
     packet.words_known = 1'b0;
     packet.burst = 8'hFF;
+
+    // a single sample gives at most about 2,100 in the CORDIC's x, so the burst is always flagged
+    packet.no_preamble_known = 1'b1;
+    packet.no_preamble = 1'b1;
     expect_queue.push_back(packet);
     queue_burst(0, 8'h38);
     queue_burst(1, 8'h38);
@@ -1196,6 +1232,115 @@
     check_registers_follow();
   endtask
 
+  // status words alone, for a CONFIG without expected packets
+  function automatic void queue_status_only(input int burst, input logic [7:0] config_value);
+    packet_t packet;
+    desc_queue.push_back(desc_words[burst]);
+    send_burst(burst);
+    packet.descriptor = desc_words[burst];
+    packet.config_a = config_value;
+    packet.config_b = config_value;
+    packet.short_burst = burst_length[burst] < SAMPLES_PER_BURST;
+    packet.words_known = 1'b0;
+    packet.burst = 8'(burst);
+    {packet.no_preamble_known, packet.no_preamble} = tag_flag(desc_words[burst]);
+    expect_queue.push_back(packet);
+  endfunction
+
+  // every slot carries its flag in the tag, so bit 23 is checked against the model and the tag
+  task automatic test_preamble();
+    int flagged[$];
+    int clear[$];
+    int rounds;
+    int last_flagged;
+    watchdog_cycles = 400000;
+    tag_rule = 1'b1;
+    start_stream("preamble", 8'h38);
+    for (int burst = 0; burst < case_bursts; burst++) begin
+      case (tag_flag(desc_words[burst]))
+        2'b11:   flagged.push_back(burst);
+        2'b10:   clear.push_back(burst);
+        default: fail($sformatf("preamble burst %0d has tag %h, neither F1xx nor F0xx", burst, desc_words[burst][15:0]));
+      endcase
+    end
+    if (flagged.size() == 0 || clear.size() == 0) begin
+      fail($sformatf("preamble case has %0d flagged and %0d clear slots", flagged.size(), clear.size()));
+      return;
+    end
+    $display("preamble: %0d flagged and %0d clear slots", flagged.size(), clear.size());
+    drain();
+    check_registers_follow();
+
+    // Flagged and clear slots alternate, so the two bursts in flight differ in bit 23. The
+    // other CONFIG values have no expected packets, so only the status word is checked.
+    rounds = flagged.size() > clear.size() ? flagged.size() : clear.size();
+    write_config(8'h08);
+    settle();
+    for (int index = 0; index < rounds; index++) begin
+      queue_status_only(flagged[index % flagged.size()], 8'h08);
+      queue_status_only(clear[index % clear.size()], 8'h08);
+    end
+    drain();
+    check_registers_follow();
+    write_config(8'h18);
+    settle();
+    queue_status_only(clear[0], 8'h18);
+    queue_status_only(flagged[0], 8'h18);
+    drain();
+    write_config(8'h28);
+    settle();
+    queue_status_only(flagged[flagged.size() - 1], 8'h28);
+    queue_status_only(clear[clear.size() - 1], 8'h28);
+    drain();
+    write_config(8'h38);
+    settle();
+
+    // LAST_STATUS with bit 23 set
+    queue_burst(flagged[0], 8'h38);
+    drain();
+    check_registers_follow();
+    if (!core_last_status[23]) fail($sformatf("last status word %h has bit 23 low", core_last_status));
+
+    // core reset halfway through a flagged burst, then a clear one
+    last_flagged = flagged[flagged.size() - 1];
+    queue_burst(last_flagged, 8'h38);
+    wait_samples(samples_accepted + burst_length[last_flagged] / 2);
+    core_reset_begin(1'b0);
+    repeat (20) @(negedge clk);
+    core_reset_end();
+    check_counts(32'h0, 32'h0);
+    apb_check(ADDR_LAST_STATUS, 32'h0, "LAST_STATUS after the core reset");
+    queue_burst(clear[0], 8'h38);
+    drain();
+    check_registers_follow();
+  endtask
+
+  task automatic test_preamble_lengths();
+    watchdog_cycles = 300000;
+    run_stream("preamble_lengths", 8'h38);
+    check_registers_follow();
+  endtask
+
+  task automatic run_test(input string name);
+    case (name)
+      "workload":         test_workload();
+      "backpressure":     test_backpressure();
+      "output_hold":      test_output_hold();
+      "iterations":       test_iterations();
+      "malformed":        test_malformed();
+      "core_reset_odd":   test_core_reset(1'b1);
+      "core_reset_even":  test_core_reset(1'b0);
+      "apb_reset_odd":    test_apb_reset(1'b1);
+      "apb_reset_even":   test_apb_reset(1'b0);
+      "config_change":    test_config_change();
+      "registers":        test_registers();
+      "noisy":            test_noisy();
+      "preamble":         test_preamble();
+      "preamble_lengths": test_preamble_lengths();
+      default:            fail($sformatf("unknown test '%s'", name));
+    endcase
+  endtask
+
   // main
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "";
@@ -1206,6 +1351,12 @@
     status_history.push_back('0);
     $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
 
+    // the case folder also holds the expected packets
+    if ($value$plusargs("case_folder=%s", case_folder)) begin
+      $display("cases from %s", case_folder);
+    end
+    expect_folder = case_folder;
+
     // for another worker count: its own expected packets and a longer watchdog in place of each test's
     if ($value$plusargs("expect_folder=%s", expect_folder)) begin
       $display("expected packets from %s", expect_folder);
@@ -1217,21 +1368,31 @@
     reset_both();
     tready_percent = 100;
 
-    case (test_name)
-      "workload":        test_workload();
-      "backpressure":    test_backpressure();
-      "output_hold":     test_output_hold();
-      "iterations":      test_iterations();
-      "malformed":       test_malformed();
-      "core_reset_odd":  test_core_reset(1'b1);
-      "core_reset_even": test_core_reset(1'b0);
-      "apb_reset_odd":   test_apb_reset(1'b1);
-      "apb_reset_even":  test_apb_reset(1'b0);
-      "config_change":   test_config_change();
-      "registers":       test_registers();
-      "noisy":           test_noisy();
-      default:           fail($sformatf("unknown test '%s'", test_name));
-    endcase
+    // A comma-separated list runs its tests one after the other on the same reset, each with its
+    // own watchdog from its start and its own expected packets. Only tests that count samples and
+    // packets from their own start may follow another.
+    begin
+      string name;
+      int first;
+      first = 0;
+      for (int index = 0; index <= test_name.len(); index++) begin
+        if (index == test_name.len() || test_name.getc(index) == ",") begin
+          name = test_name.substr(first, index - 1);
+          if (first > 0) begin
+            if (!(name inside {"preamble", "preamble_lengths"})) begin
+              fail($sformatf("test %s cannot follow another test", name));
+              break;
+            end
+            $display("test %s from cycle %0d", name, cycle);
+            watchdog_base = cycle;
+            expect_slots = 0;
+            tag_rule = 1'b0;
+          end
+          run_test(name);
+          first = index + 1;
+        end
+      end
+    end
 
     $display("%0d packets, %0d with errors", packets_done, packet_mismatches);
     finish_run();
