--- a/rtl/pes_parser.sv
+++ b/rtl/pes_parser.sv
@@ -324,6 +324,7 @@
   logic [7:0] ticket_index  [2];
   logic       ticket_pusi   [2];
   logic       ticket_discontinuity [2];
+  logic [1:0] ticket_scrambling    [2];
   logic       ticket_parity [2];
   logic       ticket_pcr_ready    [2];
   logic       ticket_fields_ready [2];
@@ -360,6 +361,7 @@
     logic [7:0] slot_index;
     logic       slot_pusi;
     logic       slot_discontinuity;
+    logic [1:0] slot_scrambling;
     logic       slot_parity;
 
     assign ticket_load = take_ticket && ticket_tail == 1'(slot);
@@ -374,7 +376,8 @@
     always_ff @(posedge ticket_clk) begin
       slot_packet        <= !take_pes;
       slot_pcr           <= take_pcr;
-      slot_header        <= take_pes && take_data && pp_info.pusi && pp_info.context_word.header_enable;
+      slot_header        <= take_pes && take_data && pp_info.pusi && pp_info.context_word.header_enable
+                            && pp_word[7:6] == 2'b00;
       slot_data          <= take_data;
       slot_length        <= take_length;
       slot_port          <= pp_info.port;
@@ -384,6 +387,14 @@
       slot_parity        <= !in_parity;
     end
 
+    // The scrambling control is held on the free clock through its enable,
+    // as the metal-only change builds it from spare flip-flops.
+    always_ff @(posedge clk) begin
+      if (ticket_load) begin
+        slot_scrambling <= pp_word[7:6];
+      end
+    end
+
     assign ticket_packet[slot]        = slot_packet;
     assign ticket_pcr[slot]           = slot_pcr;
     assign ticket_header[slot]        = slot_header;
@@ -393,6 +404,7 @@
     assign ticket_index[slot]         = slot_index;
     assign ticket_pusi[slot]          = slot_pusi;
     assign ticket_discontinuity[slot] = slot_discontinuity;
+    assign ticket_scrambling[slot]    = slot_scrambling;
     assign ticket_parity[slot]        = slot_parity;
   end
 
@@ -569,7 +581,8 @@
         out_first               = 1'b1;
         out_desc.record_type    = ticket_packet[ticket_head] ? RECORD_PACKET : RECORD_PES_DATA;
         out_desc.length         = {8'd0, length};
-        out_desc.info           = {30'd0, ticket_discontinuity[ticket_head],
+        out_desc.info           = {28'd0, ticket_packet[ticket_head] ? 2'b00 : ticket_scrambling[ticket_head],
+                                   ticket_discontinuity[ticket_head],
                                    ticket_pusi[ticket_head] && !ticket_packet[ticket_head]};
         ticket_pop              = ticket_valid && !ticket_data[ticket_head];
       end
