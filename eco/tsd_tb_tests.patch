--- a/tb/tsd_tb_tests.svh
+++ b/tb/tsd_tb_tests.svh
@@ -1989,3 +1989,154 @@
     check_info(16, 50, 32'h2, "repeated counter with the indicator");
     finish_run("duplicates", 30);
   endtask
+
+  // ----------------------------------------------------------------------------
+  // Scrambled packets
+  // ----------------------------------------------------------------------------
+
+  // Scrambling control and PUSI of every packet sent to a ring, in order
+  logic [1:0] sent_scrambling [256][$];
+  bit         sent_pusi       [256][$];
+
+  // Records sent and found, set in the declarations for the gate-level runs
+  int         scrambled_sent  = 0;
+  int         clear_sent      = 0;
+  int         headers_sent    = 0;
+  int         packets_sent    = 0;
+  int         scrambled_found = 0;
+  int         clear_found     = 0;
+  int         headers_found   = 0;
+  int         packets_found   = 0;
+  int         pcr_found       = 0;
+
+  // PES packet of a key, whose payload starts with a start code under PUSI
+  function automatic void send_scrambled(int port, logic [12:0] pid, logic [7:0] index, logic [1:0] scrambling,
+                                         bit pusi, bit pcr = 0);
+    context_t    c = context_t'(model.context_word[index]);
+    byte_queue_t payload;
+    byte_queue_t packet;
+    if (pusi)
+      payload = pes_header(8'hE0, 16'd0, 2'b10, {1'b0, $urandom}, 0, 40 + $urandom % 100);
+    else
+      payload = random_bytes(60 + $urandom % 100);
+    packet    = pes_packet(pid, pusi, take_cc(port, pid), payload, pcr);
+    packet[3] = {scrambling, packet[3][5:0]};
+    void'(send(port, packet));
+    sent_scrambling[index].push_back(scrambling);
+    sent_pusi[index].push_back(pusi);
+    if (c.mode == MODE_PACKET)
+      packets_sent++;
+    else if (scrambling != 2'b00)
+      scrambled_sent++;
+    else
+      clear_sent++;
+    headers_sent += int'(c.mode == MODE_PES && c.header_enable && pusi && scrambling == 2'b00);
+  endfunction
+
+  // Walks the records that a ring took in the phase. Every packet sent gives
+  // one PES data or packet record, and a PES header record belongs to the
+  // packet of the next data record.
+  function automatic void check_scrambling(int index, string what);
+    int words = (board.published[index] / 8 - phase_words[index] + model.ring_words()) % model.ring_words();
+    int word  = 0;
+    while (word < words) begin
+      logic [63:0] header = ring_word(index, word);
+      int          length = header[47:32];
+      int          at     = (phase_words[index] + word) % model.ring_words();
+      logic [1:0]  scrambling;
+      logic [31:0] info;
+      if (sent_scrambling[index].size() == 0) begin
+        fail($sformatf("scrambling: %s: ring %0d word %0d holds a record after the last packet's, header %016h",
+                       what, index, at, header));
+        return;
+      end
+      scrambling = sent_scrambling[index][0];
+      info       = {28'd0, scrambling, 1'b0, sent_pusi[index][0]};
+      case (header[63:60])
+        RECORD_PES_HEADER: begin
+          if (scrambling != 2'b00)
+            fail($sformatf("scrambling: %s: ring %0d word %0d: PES header record from a packet with scrambling control %b",
+                           what, index, at, scrambling));
+          else
+            headers_found++;
+        end
+        RECORD_PES_DATA: begin
+          if (header[31:0] != info)
+            fail($sformatf("scrambling: %s: ring %0d word %0d: PES data record with info %08h, %08h expected",
+                           what, index, at, header[31:0], info));
+          if (scrambling != 2'b00)
+            scrambled_found++;
+          else
+            clear_found++;
+          void'(sent_scrambling[index].pop_front());
+          void'(sent_pusi[index].pop_front());
+        end
+        RECORD_PACKET: begin
+          logic [63:0] first = ring_word(index, word + 1);
+          if (header[31:0] != 32'h0 || first[31:30] != scrambling)
+            fail($sformatf("scrambling: %s: ring %0d word %0d: packet record with info %08h and header byte 3 %02h",
+                           what, index, at, header[31:0], first[31:24]));
+          packets_found++;
+          void'(sent_scrambling[index].pop_front());
+          void'(sent_pusi[index].pop_front());
+        end
+        RECORD_PCR:
+          pcr_found++;
+        default:
+          fail($sformatf("scrambling: %s: ring %0d word %0d: record of type %0d", what, index, at, header[63:60]));
+      endcase
+      word += 1 + (length + 7) / 8;
+    end
+    if (sent_scrambling[index].size() != 0)
+      fail($sformatf("scrambling: %s: ring %0d took no record of %0d packets", what, index, sent_scrambling[index].size()));
+    sent_scrambling[index].delete();
+    sent_pusi[index].delete();
+  endfunction
+
+  // Rings 1 and 2 take PES header records, ring 1 PCR records too, ring 3 no
+  // header records, ring 4 packet records, and ring 5 clear packets only. On
+  // rings 1 and 2 each phase ends with the packet that carries the phase's
+  // scrambling control and a start code, so that a header record made of
+  // its payload is the last record of the ring in the phase, and the bench's
+  // comparison with the model stays in step on the rings' later records.
+  task automatic test_scrambling();
+    byte_queue_t words;
+
+    power_up();
+    words = {key_words(0, 13'h051, 1, context_value(MODE_PES, 0, 63, 1, 1)),
+             key_words(0, 13'h052, 2, context_value(MODE_PES, 0, 63, 0, 1)),
+             key_words(1, 13'h053, 3, context_value(MODE_PES)),
+             key_words(2, 13'h054, 4, context_value(MODE_PACKET)),
+             key_words(3, 13'h055, 5, context_value(MODE_PES, 0, 63, 0, 1))};
+    bring_up(0, 32'h0070_0000, 32'h0000_2000, words);
+
+    for (int value = 0; value < 4; value++) begin
+      logic [1:0] scrambling = 2'(value);
+      string      what = $sformatf("scrambling control %b", scrambling);
+      begin_phase(what);
+      send_scrambled(0, 13'h051, 1, 2'b00, 1, 1);
+      send_scrambled(0, 13'h052, 2, 2'b00, 1);
+      send_scrambled(0, 13'h051, 1, scrambling, 0, 1);
+      send_scrambled(0, 13'h052, 2, scrambling, 0);
+      send_scrambled(0, 13'h051, 1, scrambling, 1, 1);
+      send_scrambled(0, 13'h052, 2, scrambling, 1);
+      send_scrambled(1, 13'h053, 3, scrambling, 1);
+      send_scrambled(1, 13'h053, 3, scrambling, 0);
+      send_scrambled(2, 13'h054, 4, scrambling, 1);
+      send_scrambled(2, 13'h054, 4, 2'b00, 1);
+      send_scrambled(3, 13'h055, 5, 2'b00, 1);
+      send_scrambled(3, 13'h055, 5, 2'b00, 0);
+      settle();
+      for (int index = 1; index <= 5; index++)
+        check_scrambling(index, what);
+    end
+
+    note($sformatf("scrambling: %0d scrambled and %0d clear PES data records, %0d PES header, %0d packet, %0d PCR records",
+                   scrambled_found, clear_found, headers_found, packets_found, pcr_found));
+    if (scrambled_found != scrambled_sent || clear_found != clear_sent || headers_found != headers_sent
+        || packets_found != packets_sent)
+      fail($sformatf("scrambling: %0d scrambled and %0d clear PES data, %0d PES header and %0d packet records sent",
+                     scrambled_sent, clear_sent, headers_sent, packets_sent));
+    final_status();
+    finish_run("scrambling", 60);
+  endtask
