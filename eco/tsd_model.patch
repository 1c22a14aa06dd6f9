--- a/model/tsd_model.sv
+++ b/model/tsd_model.sv
@@ -483,7 +483,8 @@
     function void pes_records(int port, logic [7:0] index, context_t c, const ref byte_queue_t bytes,
                               input bit discontinuity, input int payload_start, input bit has_payload,
                               input bit has_pcr);
-      bit pusi = bytes[1][6];
+      bit         pusi       = bytes[1][6];
+      logic [1:0] scrambling = bytes[3][7:6];
       if (has_pcr && c.pcr_enable) begin
         record_t     r = new_record(RECORD_PCR, 3'(port), index);
         logic [32:0] base = {bytes[6], bytes[7], bytes[8], bytes[9], bytes[10][7]};
@@ -496,7 +497,9 @@
           r.payload.push_back(word[8*i +: 8]);
         emit(r);
       end
-      if (has_payload && c.header_enable && pusi && payload_start + 2 <= 187 &&
+      // A scrambled payload gives no header record, even where it starts
+      // with a start code.
+      if (has_payload && c.header_enable && pusi && scrambling == 2'b00 && payload_start + 2 <= 187 &&
           bytes[payload_start] == 8'h00 && bytes[payload_start + 1] == 8'h00 && bytes[payload_start + 2] == 8'h01) begin
         record_t     r = new_record(RECORD_PES_HEADER, 3'(port), index);
         int          p = payload_start;
@@ -549,9 +552,10 @@
       end
       if (has_payload) begin
         record_t r = new_record(RECORD_PES_DATA, 3'(port), index);
-        r.length  = PACKET_BYTES - payload_start;
-        r.info[0] = pusi;
-        r.info[1] = discontinuity;
+        r.length    = PACKET_BYTES - payload_start;
+        r.info[0]   = pusi;
+        r.info[1]   = discontinuity;
+        r.info[3:2] = scrambling;
         for (int i = payload_start; i < PACKET_BYTES; i++)
           r.payload.push_back(bytes[i]);
         emit(r);
