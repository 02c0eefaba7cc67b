diff -ruN a/tb/models/TIEHIx1_ASAP7_75t_L.v b/tb/models/TIEHIx1_ASAP7_75t_L.v
--- a/tb/models/TIEHIx1_ASAP7_75t_L.v	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/models/TIEHIx1_ASAP7_75t_L.v	2026-12-25 15:32:11.295430103 +0000
@@ -0,0 +1,3 @@
+module TIEHIx1_ASAP7_75t_L (output H);
+  assign H = 1'b1;
+endmodule
diff -ruN a/tb/models/TIELOx1_ASAP7_75t_L.v b/tb/models/TIELOx1_ASAP7_75t_L.v
--- a/tb/models/TIELOx1_ASAP7_75t_L.v	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/models/TIELOx1_ASAP7_75t_L.v	2026-12-25 15:32:11.295480086 +0000
@@ -0,0 +1,3 @@
+module TIELOx1_ASAP7_75t_L (output L);
+  assign L = 1'b0;
+endmodule
diff -ruN a/tb/rtx_port_model.sv b/tb/rtx_port_model.sv
--- a/tb/rtx_port_model.sv	2026-12-25 15:32:11.290668686 +0000
+++ b/tb/rtx_port_model.sv	2026-12-25 15:32:11.295527074 +0000
@@ -13,6 +13,7 @@
   localparam int ARRIVAL_SEES_TX = 8;
   localparam logic [23:0] CRC24_POLY = 24'h328B63;
   localparam logic [31:0] ID_VALUE = 32'h494C4B52;
+  localparam logic [31:0] REVISION_VALUE = {8'd1, 8'd2, 12'd0, 4'd0};
 
   // register addresses
   localparam logic [11:0] REG_ID = 12'h000;
@@ -21,6 +22,7 @@
   localparam logic [11:0] REG_SCRIPT_START = 12'h003;
   localparam logic [11:0] REG_HOLD_LIMIT = 12'h004;
   localparam logic [11:0] REG_PARAMS = 12'h005;
+  localparam logic [11:0] REG_REVISION = 12'h006;
   localparam logic [11:0] REG_SCRIPT_ADDR = 12'h008;
   localparam logic [11:0] REG_SCRIPT_DATA_LO = 12'h009;
   localparam logic [11:0] REG_SCRIPT_DATA_HI = 12'h00A;
diff -ruN a/tb/rtx_port_tb.sv b/tb/rtx_port_tb.sv
--- a/tb/rtx_port_tb.sv	2026-12-25 15:32:11.290752513 +0000
+++ b/tb/rtx_port_tb.sv	2026-12-25 15:32:11.295772394 +0000
@@ -491,8 +491,8 @@
   endtask
 
   // register port
-  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
-                            output logic [31:0] rdata, output bit error);
+  task automatic reg_handshake(input bit write, input logic [11:0] address, input logic [31:0] data,
+                               output logic [31:0] rdata, output bit error);
     int waited;
     @(negedge reg_clk);
     reg_write <= write;
@@ -528,6 +528,38 @@
     end while (reg_ack !== 1'b0);
   endtask
 
+  // REVISION after each reset
+  bit revision_due = 0;
+  int revision_reads = 0;
+
+  always @(posedge rst_n or posedge reg_rst_n) begin
+    revision_due = 1;
+  end
+
+  always @(negedge rst_n or negedge reg_rst_n) begin
+    if (revision_due)
+      fail("bench: a reset asserted before REVISION was read after the last one");
+  end
+
+  task automatic check_revision(string where);
+    logic [31:0] rdata;
+    bit error;
+    revision_due = 0;
+    reg_handshake(0, REG_REVISION, 0, rdata, error);
+    revision_reads++;
+    if (error || rdata !== REVISION_VALUE)
+      fail($sformatf("REVISION %s reads %h with reg_error %0d, expected %h", where, rdata, error, REVISION_VALUE));
+  endtask
+
+  // The REVISION read follows the first access after a reset, so that the tests' own first access
+  // keeps its timing.
+  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
+                            output logic [31:0] rdata, output bit error);
+    reg_handshake(write, address, data, rdata, error);
+    if (revision_due && rst_n === 1'b1 && reg_rst_n === 1'b1)
+      check_revision("after a reset");
+  endtask
+
   task automatic reg_write_ok(logic [11:0] address, logic [31:0] data);
     logic [31:0] rdata;
     bit error;
@@ -797,7 +829,10 @@
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     test_step = "end";
+    if (revision_due)
+      check_revision("after the last reset");
     wait_cycles(20);
+    $display("REVISION read %0d times after resets", revision_reads);
     $display("answer time checked for %0d register accesses", answers_checked);
     if (failures == 0) begin
       $display("BENCH PASS");
diff -ruN a/tb/rtx_port_tests.svh b/tb/rtx_port_tests.svh
--- a/tb/rtx_port_tests.svh	2026-12-25 15:32:11.290829968 +0000
+++ b/tb/rtx_port_tests.svh	2026-12-25 15:32:11.295853285 +0000
@@ -1071,6 +1071,7 @@
         waited++;
       end
       reg_reset_window = 0;
+      check_revision("after a register reset");
     end
     stop_traffic();
     check_counters("register resets");
@@ -1205,6 +1206,7 @@
     fault_entries = int'(value[7:0]);
     check(fault_entries >= 8 && fault_entries <= 32, $sformatf("PARAMS gives %0d fault entries", fault_entries));
     tx.fault_entries = fault_entries;
+    reg_expect(REG_REVISION, REVISION_VALUE, '1, "REVISION");
     reg_expect(REG_SCRIPT_ADDR, 0, 32'hFF, "SCRIPT_ADDR");
     reg_expect(REG_TX_CALENDAR_LO, '1, '1, "TX_CALENDAR_LO");
     reg_expect(REG_TX_CALENDAR_HI, '1, '1, "TX_CALENDAR_HI");
@@ -1251,7 +1253,7 @@
     end
 
     test_step = "failing accesses";
-    addresses = '{'h006, 'h007, 'h01F, 'h020, 'h07F, 'h0FF, 'h103, 'h107, 'h200, 'hFFF};
+    addresses = '{'h007, 'h01F, 'h020, 'h07F, 'h0FF, 'h103, 'h107, 'h200, 'hFFF};
     addresses.push_back('h100 + 4 * fault_entries);
     addresses.push_back('h100 + 4 * fault_entries + 2);
     addresses.push_back('h100 + 4 * (fault_entries - 1) + 3);
@@ -1262,10 +1264,12 @@
     reg_expect_error(1, REG_ID, 0);
     reg_expect_error(1, REG_STATUS, '1);
     reg_expect_error(1, REG_PARAMS, 0);
+    reg_expect_error(1, REG_REVISION, ~REVISION_VALUE);
     reg_expect_error(1, REG_RX_CALENDAR_LO, 0);
     reg_expect_error(1, REG_RX_CALENDAR_HI, 0);
     reg_expect(REG_ID, ID_VALUE, '1, "ID after a write");
     reg_expect(REG_PARAMS, fault_entries, 32'hFF, "PARAMS after a write");
+    reg_expect(REG_REVISION, REVISION_VALUE, '1, "REVISION after a write");
     reg_expect(REG_RX_CALENDAR_LO, '1, '1, "RX_CALENDAR_LO after a write");
     expect_status(32'h10, 32'h1F, "after a write");
 
