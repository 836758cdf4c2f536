diff -ruN -x '*.script.hex' -x __pycache__ a/rtl/railhead.sv b/rtl/railhead.sv
--- a/rtl/railhead.sv
+++ b/rtl/railhead.sv
@@ -63,6 +63,8 @@
   logic                         host_imem_valid;
   logic [31:0]                  host_imem_rdata;
   logic                         host_dmem_announce;
+  logic                         host_dmem_hold;
+  logic                         host_grant_announce;
   logic [31:0]                  host_dmem_rdata;
   logic                         reg_valid;
   logic [8:0]                   reg_addr;
@@ -252,6 +254,7 @@
     .imem_valid     (host_imem_valid),
     .imem_rdata     (host_imem_rdata),
     .dmem_announce  (host_dmem_announce),
+    .dmem_hold      (host_dmem_hold),
     .dmem_rdata     (host_dmem_rdata),
     .reg_valid      (reg_valid),
     .reg_addr       (reg_addr),
@@ -344,7 +347,7 @@
     .issue_ready    (issue_ready),
     .latency_wait   (latency_wait),
     .withhold       (withhold),
-    .host_slot      (host_dmem_announce),
+    .host_slot      (host_grant_announce),
     .d_valid        (d_valid),
     .d_thread       (d_thread),
     .d_pc           (d_pc),
@@ -555,6 +558,8 @@
     .instret_count     (instret_count),
     .host_announce     (host_dmem_announce),
     .host_enable       (host_live),
+    .host_hold         (host_dmem_hold),
+    .grant_announce    (host_grant_announce),
     .host_addr         (host_addr[11:2]),
     .host_write        (host_write),
     .host_mask         (host_mask),
diff -ruN -x '*.script.hex' -x __pycache__ a/rtl/rh_host_regs.sv b/rtl/rh_host_regs.sv
--- a/rtl/rh_host_regs.sv
+++ b/rtl/rh_host_regs.sv
@@ -20,6 +20,7 @@
   output logic                  imem_valid,
   input  logic [31:0]           imem_rdata,
   output logic                  dmem_announce,
+  input  logic                  dmem_hold,          // the arbiter has not yet given the port
   input  logic [31:0]           dmem_rdata,
   // scheduler registers
   output logic                  reg_valid,
@@ -145,7 +146,9 @@
         kind_reg_q <= in_reg;
         kind_error_q <= ~(in_imem | in_dmem | in_reg);
       end else if (busy_q) begin
-        step_q <= step_q + 3'd1;
+        if (!dmem_hold) begin
+          step_q <= step_q + 3'd1;
+        end
         if (!host_valid) begin
           aborted_q <= 1'b1;
         end
diff -ruN -x '*.script.hex' -x __pycache__ a/rtl/rh_lsu.sv b/rtl/rh_lsu.sv
--- a/rtl/rh_lsu.sv
+++ b/rtl/rh_lsu.sv
@@ -30,8 +30,10 @@
   output logic [31:0]        cycle_count,
   output logic [31:0]        instret_count,
   // host
-  input  logic               host_announce,      // the host owns the port three cycles from now
+  input  logic               host_announce,      // the host tries the port three cycles from now
   input  logic               host_enable,
+  output logic               host_hold,          // the host's step waits for the port
+  output logic               grant_announce,     // S withholds loads and stores for the grant
   input  logic [11:2]        host_addr,
   input  logic               host_write,
   input  logic [3:0]         host_mask,
@@ -49,6 +51,13 @@
   logic        host_d_q;
   logic        host_o_q;
   logic        host_e_q;
+  logic        host_wait_q;
+  logic [2:0]  starve_q;
+  logic        starved;
+  logic        attempt;
+  logic        grant;
+  logic        hrt_access;
+  logic        host_lost;
   logic        host_access;
   logic        pipe_access;
   logic [3:0]  pipe_mask;
@@ -66,26 +75,53 @@
 
   // HOST SLOT
   // The announcement travels with the S, D and O stages of the issue it
-  // displaces and owns the port in that issue's E cycle.
+  // meets, and the host first tries the port in that issue's E cycle. A grant
+  // announced here travels the same way.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       host_d_q <= 1'b0;
       host_o_q <= 1'b0;
       host_e_q <= 1'b0;
     end else begin
-      host_d_q <= host_announce;
+      host_d_q <= host_announce | grant_announce;
       host_o_q <= host_d_q;
       host_e_q <= host_o_q;
     end
   end
 
   // ARBITRATION
-  // The host wins. S withholds loads and stores in the announced slot, so the
-  // refusal only guards against a request that was not withheld.
-  assign host_access = host_e_q & host_enable;
+  // A hard-real-time access beats an ordinary try of the host, and a refused
+  // access of any other thread is issued again. After seven losses the host
+  // stops trying and takes a grant, announced so that S withholds every load
+  // and store in its slot and no access is refused for it.
+  assign starved = starve_q == 3'd7;
+  assign attempt = host_enable & (host_e_q | host_wait_q) & ~starved;
+  assign grant = host_enable & host_e_q & starved;
+  assign hrt_access = dmem_request & hrt_flags[access_thread];
+  assign host_lost = attempt & hrt_access;
+  assign host_access = grant | (attempt & ~hrt_access);
   assign dmem_refused = dmem_request & host_access;
   assign pipe_access = dmem_request & ~host_access;
 
+  assign host_hold = host_enable & (host_e_q | host_wait_q) & ~host_access;
+  assign grant_announce = host_wait_q & starved & ~host_d_q & ~host_o_q & ~host_e_q;
+
+  // STARVATION COUNT
+  // A request that the slave drops (fabric reset) clears the count, so the
+  // next request starts from zero.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      host_wait_q <= 1'b0;
+      starve_q <= '0;
+    end else if (!host_enable || host_access) begin
+      host_wait_q <= 1'b0;
+      starve_q <= '0;
+    end else if (host_lost) begin
+      host_wait_q <= 1'b1;
+      starve_q <= starve_q + 3'd1;
+    end
+  end
+
   // BYTE LANES
   always_comb begin
     case (access_size)
