B0 revision of the RTL under SCRUB_B0; apply with patch -p1 at the repository root, or -p2 inside the rtl/ copy

--- a/rtl/lane.v
+++ b/rtl/lane.v
@@ -43,7 +43,11 @@
 // Ready towards the DMA engine
 // The threshold compare stays a separate cone on the count bits, because the B0 respin changes it.
 wire [3:0] close_count;
+`ifdef SCRUB_B0
+wire below_threshold = close_count < 4'd2;
+`else
 wire below_threshold = close_count < 4'd3;
+`endif
 
 reg ready;
 reg ready_prev;
@@ -62,7 +66,11 @@
 
 // Input registers at the pins
 // B0 moves the second input of this gate from ready to ready_prev.
+`ifdef SCRUB_B0
+wire accept = lane_valid & ready_prev;
+`else
 wire accept = lane_valid & ready;
+`endif
 
 wire clk_input;
 clock_gate u_gate_input (
--- a/rtl/csr.v
+++ b/rtl/csr.v
@@ -210,6 +210,20 @@
     end
 end
 
+`ifdef SCRUB_B0
+// P and Q mismatch, sticky, on the free clock like the spare flop that holds it in the B0 layout
+reg status_pq;
+wire status_pq_set = status_set[0] & last_report[1] & last_report[0];
+wire status_pq_clear = write_strobe & (sample_word == WORD_STATUS) & sample_data[5];
+
+always @(posedge clk_free) begin
+    if (rst)
+        status_pq <= 1'b0;
+    else
+        status_pq <= (status_pq & ~status_pq_clear) | status_pq_set;
+end
+`endif
+
 // Retired entries, counted in a low half whose carry enters the high half a cycle later. A read adds the
 // carry that is still on its way, so it sees the exact count.
 reg [3:0] retire_count;
@@ -298,6 +312,9 @@
         if (sample_word == WORD_LANE_DROPS + l[9:0])
             read_value = drop_count[32*l +: 32];
     end
+`ifdef SCRUB_B0
+    read_value[5] = read_value[5] | ((sample_word == WORD_STATUS) & status_pq);
+`endif
 end
 
 // A write other than of MAP_WDATA_HI loads 0, so that no map staging register is seen before it is written
