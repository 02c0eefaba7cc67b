diff -ruN a/rtl/csr.sv b/rtl/csr.sv
--- a/rtl/csr.sv	2026-12-25 15:09:04.707961952 +0000
+++ b/rtl/csr.sv	2026-12-25 15:09:14.717402801 +0000
@@ -50,6 +50,9 @@
 
   localparam int INDEX_BITS = $clog2(FAULT_ENTRIES);
   localparam logic [31:0] ID_VALUE = 32'h494C4B52;
+  localparam logic [7:0]  REVISION_MAJOR = 8'd1;
+  localparam logic [7:0]  REVISION_MINOR = 8'd2;
+  localparam logic [3:0]  REVISION_METAL = 4'd0;
 
   // register addresses
   localparam int ADDR_ID = 'h000;
@@ -58,6 +61,7 @@
   localparam int ADDR_SCRIPT_START = 'h003;
   localparam int ADDR_HOLD_LIMIT = 'h004;
   localparam int ADDR_PARAMS = 'h005;
+  localparam int ADDR_REVISION = 'h006;
   localparam int ADDR_SCRIPT_ADDR = 'h008;
   localparam int ADDR_SCRIPT_DATA_LO = 'h009;
   localparam int ADDR_SCRIPT_DATA_HI = 'h00A;
@@ -68,9 +72,12 @@
   localparam int ADDR_RX_CALENDAR_HI = 'h00F;
   localparam int ADDR_COUNTERS = 'h010;
 
+  // REVISION has no select flip-flop: it is decoded from the held address
   localparam logic [31:0] LISTED = 32'h7FFF_FF3F;
+  localparam logic [31:0] MAPPED = LISTED | (32'h1 << ADDR_REVISION);
   localparam logic [31:0] READ_ONLY = (32'h1 << ADDR_ID) | (32'h1 << ADDR_STATUS) | (32'h1 << ADDR_PARAMS)
-                                    | (32'h1 << ADDR_RX_CALENDAR_LO) | (32'h1 << ADDR_RX_CALENDAR_HI);
+                                    | (32'h1 << ADDR_REVISION) | (32'h1 << ADDR_RX_CALENDAR_LO)
+                                    | (32'h1 << ADDR_RX_CALENDAR_HI);
 
   typedef enum logic [1:0] {
     IDLE,
@@ -126,7 +133,7 @@
       invalid <= 1'b1;
       if (access_addr[11:5] == '0) begin
         select[access_addr[4:0]] <= LISTED[access_addr[4:0]];
-        invalid <= ~LISTED[access_addr[4:0]] | (access_write & READ_ONLY[access_addr[4:0]]);
+        invalid <= ~MAPPED[access_addr[4:0]] | (access_write & READ_ONLY[access_addr[4:0]]);
       end else if (access_addr[11:8] == 4'h1 && int'(access_addr[7:2]) < FAULT_ENTRIES
                    && access_addr[1:0] != 2'd3) begin
         select_fault <= 1'b1;
@@ -141,9 +148,23 @@
   assign write_enable = (phase == EXECUTE) & access_write & ~error;
   assign script_command = write_enable & select[ADDR_SCRIPT_CMD] & (command_write | command_read);
 
+  // metal revision, one kept tie pair a bit
+  logic [3:0] metal_revision;
+
+  for (genvar i = 0; i < 4; i++) begin : g_metal
+    metal_tie #(
+      .VALUE (REVISION_METAL[i])
+    ) u_tie (
+      .value (metal_revision[i])
+    );
+  end
+
   // read select
   always_comb begin
     read_value = '0;
+    if (access_addr == 12'(ADDR_REVISION)) begin
+      read_value = read_value | {REVISION_MAJOR, REVISION_MINOR, 12'd0, metal_revision};
+    end
     if (select[ADDR_ID]) begin
       read_value = read_value | ID_VALUE;
     end
diff -ruN a/rtl/metal_tie.sv b/rtl/metal_tie.sv
--- a/rtl/metal_tie.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/metal_tie.sv	2026-12-25 15:09:14.717580484 +0000
@@ -0,0 +1,24 @@
+module metal_tie #(
+  parameter bit VALUE = 1'b0
+) (
+  output logic value
+);
+
+  logic high;
+  logic low;
+
+  // Both ties are kept and placed side by side, so that a change of the metal layers alone can move
+  // the bit from one to the other.
+  (* keep *)
+  TIEHIx1_ASAP7_75t_L u_high (
+    .H (high)
+  );
+
+  (* keep *)
+  TIELOx1_ASAP7_75t_L u_low (
+    .L (low)
+  );
+
+  assign value = VALUE ? high : low;
+
+endmodule
