diff -ruN -x '*.script.hex' -x __pycache__ a/rtl/railhead.sv b/rtl/railhead.sv
--- a/rtl/railhead.sv
+++ b/rtl/railhead.sv
@@ -60,11 +60,14 @@
   logic [31:0]                  host_rdata;
   logic                         host_error;
   logic                         host_live;
+  logic                         host_live_copy;
   logic [3:0]                   host_mask;
   logic                         host_imem_valid;
   logic                         host_imem_select;
   logic [31:0]                  host_imem_rdata;
   logic                         host_dmem_announce;
+  logic                         host_dmem_hold;
+  logic                         host_grant_announce;
   logic [31:0]                  host_dmem_rdata;
   logic                         reg_valid;
   logic [8:0]                   reg_addr;
@@ -164,6 +167,8 @@
 
   // load and store
   logic                         dmem_request;
+  logic                         memory_claim;
+  logic                         memory_claim_copy;
   logic                         periph_request;
   logic [31:0]                  access_addr;
   logic                         access_write;
@@ -252,11 +257,13 @@
     .host_rdata     (host_rdata),
     .host_error     (host_error),
     .host_live      (host_live),
+    .host_live_copy (host_live_copy),
     .host_mask      (host_mask),
     .imem_valid     (host_imem_valid),
     .imem_select    (host_imem_select),
     .imem_rdata     (host_imem_rdata),
     .dmem_announce  (host_dmem_announce),
+    .dmem_hold      (host_dmem_hold),
     .dmem_rdata     (host_dmem_rdata),
     .reg_valid      (reg_valid),
     .reg_addr       (reg_addr),
@@ -349,7 +356,7 @@
     .issue_ready    (issue_ready),
     .latency_wait   (latency_wait),
     .withhold       (withhold),
-    .host_slot      (host_dmem_announce),
+    .host_slot      (host_grant_announce),
     .d_valid        (d_valid),
     .d_thread       (d_thread),
     .d_pc           (d_pc),
@@ -497,6 +504,8 @@
     .div_done_thread   (div_done_thread),
     .div_done_result   (div_done_result),
     .dmem_request      (dmem_request),
+    .memory_claim      (memory_claim),
+    .memory_claim_copy (memory_claim_copy),
     .periph_request    (periph_request),
     .access_addr       (access_addr),
     .access_write      (access_write),
@@ -541,6 +550,8 @@
     .scan_en           (scan_en),
     .access_thread     (e_thread),
     .dmem_request      (dmem_request),
+    .memory_claim      (memory_claim),
+    .memory_claim_copy (memory_claim_copy),
     .periph_request    (periph_request),
     .access_addr       (access_addr),
     .access_write      (access_write),
@@ -561,6 +572,9 @@
     .instret_count     (instret_count),
     .host_announce     (host_dmem_announce),
     .host_enable       (host_live),
+    .host_enable_copy  (host_live_copy),
+    .host_hold         (host_dmem_hold),
+    .grant_announce    (host_grant_announce),
     .host_addr         (host_addr[11:2]),
     .host_write        (host_write),
     .host_mask         (host_mask),
diff -ruN -x '*.script.hex' -x __pycache__ a/rtl/rh_execute.sv b/rtl/rh_execute.sv
--- a/rtl/rh_execute.sv
+++ b/rtl/rh_execute.sv
@@ -69,6 +69,8 @@
   input  logic [31:0]        div_done_result,
   // load and store unit, E stage
   output logic               dmem_request,
+  output logic               memory_claim,       // a legal load or store is in E, from flops only
+  output logic               memory_claim_copy,  // memory_claim from flops without reset
   output logic               periph_request,
   output logic [31:0]        access_addr,
   output logic               access_write,
@@ -90,6 +92,7 @@
 );
 
   // E stage registers
+  logic         e_valid_copy_q;
   logic [12:2]  e_pc;
   logic         e_held;
   control_t     e_control;
@@ -185,6 +188,11 @@
     end
   end
 
+  // A copy without reset for the data-memory row and data select
+  always_ff @(posedge clk) begin
+    e_valid_copy_q <= o_valid;
+  end
+
   always_ff @(posedge clk) begin
     e_thread <= o_thread;
     e_pc <= o_pc;
@@ -309,6 +317,14 @@
   // cause chain.
   assign redirect = e_valid & ~e_control.illegal & jump & ~jump_target[1];
   assign dmem_request = e_valid & memory & ~e_control.illegal & ~misaligned & in_dmem;
+  // The ECO's arbitration decides from the E registers alone, before the
+  // address sum is known: the row and data select that it drives reaches the
+  // 72 address and data pins of the four lanes, and after the sum's decode it
+  // missed the 12.5 ns cycle by 4.2 ns at ss (run eco-8). A claim that turns
+  // out misaligned or outside data memory still holds the host off for the
+  // cycle.
+  assign memory_claim = e_valid & memory & ~e_control.illegal;
+  assign memory_claim_copy = e_valid_copy_q & memory & ~e_control.illegal;
   assign periph_request = e_valid & memory & ~e_control.illegal & ~misaligned & in_periph & ~result_ready;
 
   // A divide displaces a running one only for the first instruction after a
diff -ruN -x '*.script.hex' -x __pycache__ a/rtl/rh_host_regs.sv b/rtl/rh_host_regs.sv
--- a/rtl/rh_host_regs.sv
+++ b/rtl/rh_host_regs.sv
@@ -17,11 +17,13 @@
   output logic                  host_error,
   // memories
   output logic                  host_live,          // request still wanted by the slave
+  output logic                  host_live_copy,     // host_live from flops without reset
   output logic [3:0]            host_mask,
   output logic                  imem_valid,
   output logic                  imem_select,        // imem_valid from flops without reset
   input  logic [31:0]           imem_rdata,
   output logic                  dmem_announce,
+  input  logic                  dmem_hold,          // the arbiter has not yet given the port
   input  logic [31:0]           dmem_rdata,
   // scheduler registers
   output logic                  reg_valid,
@@ -62,6 +64,7 @@
   logic                      busy_q;
   logic                      guard_q;
   logic                      aborted_q;
+  logic                      aborted_copy_q;
   logic [2:0]                step_q;
   logic                      kind_imem_q;
   logic                      kind_dmem_q;
@@ -114,6 +117,14 @@
   assign begin_request = ~busy_q & ~guard_q & host_valid;
   assign host_live = host_valid & ~aborted_q;
 
+  // The data-memory select reads this copy, so that a core reset cannot move
+  // the row of a write.
+  always_ff @(posedge clk) begin
+    aborted_copy_q <= ~begin_request & (aborted_q | (busy_q & ~host_valid));
+  end
+
+  assign host_live_copy = host_valid_copy & ~aborted_copy_q;
+
   always_comb begin
     last = 1'b0;
     if (kind_imem_q) begin
@@ -148,7 +159,9 @@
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
@@ -8,6 +8,8 @@
   // E stage access
   input  logic [2:0]         access_thread,
   input  logic               dmem_request,
+  input  logic               memory_claim,       // a legal load or store is in E
+  input  logic               memory_claim_copy,  // memory_claim from flops without reset
   input  logic               periph_request,
   input  logic [31:0]        access_addr,
   input  logic               access_write,
@@ -30,8 +32,11 @@
   output logic [31:0]        cycle_count,
   output logic [31:0]        instret_count,
   // host
-  input  logic               host_announce,      // the host owns the port three cycles from now
+  input  logic               host_announce,      // the host tries the port three cycles from now
   input  logic               host_enable,
+  input  logic               host_enable_copy,   // host_enable from flops without reset
+  output logic               host_hold,          // the host's step waits for the port
+  output logic               grant_announce,     // S withholds loads and stores for the grant
   input  logic [11:2]        host_addr,
   input  logic               host_write,
   input  logic [3:0]         host_mask,
@@ -50,7 +55,22 @@
   logic        host_o_q;
   logic        host_e_q;
   logic        host_select_q;      // host_e_q without reset, for the lane address and data
+  logic        host_wait_q;
+  logic [2:0]  starve_q;
+  logic        starved;
+  logic        attempt;
+  logic        grant;
+  logic        hrt_claim;
+  logic        host_lost;
   logic        host_access;
+  logic        host_wait_copy_q;
+  logic [2:0]  starve_copy_q;
+  logic [THREADS-1:0] hrt_copy_q;
+  logic        starved_copy;
+  logic        attempt_copy;
+  logic        grant_copy;
+  logic        hrt_claim_copy;
+  logic        host_row;           // host_access from flops without reset
   logic        pipe_access;
   logic [3:0]  pipe_mask;
   logic [31:0] store_lanes;
@@ -67,14 +87,15 @@
 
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
@@ -88,13 +109,69 @@
   end
 
   // ARBITRATION
-  // The host wins. S withholds loads and stores in the announced slot, so the
-  // refusal only guards against a request that was not withheld. The slot
-  // stays the host's when its transfer was dropped, because the row and data
-  // still follow the host.
-  assign host_access = host_e_q & host_enable;
-  assign dmem_refused = dmem_request & host_e_q;
-  assign pipe_access = dmem_request & ~host_e_q;
+  // A load or store of a hard-real-time thread in E beats an ordinary try of
+  // the host, whatever its address, and a refused access of any other thread
+  // is issued again. The claim comes from the E registers, not from the
+  // address sum, so the decision and the row select that follows it settle
+  // early in the cycle. After seven losses the host stops trying and takes a
+  // grant, announced so that S withholds every load and store in its slot and
+  // no access is refused for it.
+  assign starved = starve_q == 3'd7;
+  assign attempt = host_enable & (host_e_q | host_wait_q) & ~starved;
+  assign grant = host_enable & host_e_q & starved;
+  assign hrt_claim = memory_claim & hrt_flags[access_thread];
+  assign host_lost = attempt & hrt_claim;
+  assign host_access = grant | (attempt & ~hrt_claim);
+  assign dmem_refused = dmem_request & host_access;
+  assign pipe_access = dmem_request & ~host_access;
+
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
+  // ROW AND DATA SELECT
+  // The same decision again from copies without reset, which take the next
+  // state of their originals. A core reset then clears only the lane enables
+  // and the write enable, and never moves the row or data of a write.
+  always_ff @(posedge clk) begin
+    if (!host_enable || host_access) begin
+      host_wait_copy_q <= 1'b0;
+      starve_copy_q <= '0;
+    end else if (host_lost) begin
+      host_wait_copy_q <= 1'b1;
+      starve_copy_q <= starve_q + 3'd1;
+    end else begin
+      host_wait_copy_q <= host_wait_q;
+      starve_copy_q <= starve_q;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int thread = 0; thread < THREADS; thread++) begin
+      hrt_copy_q[thread] <= hrt_load[thread] ? hrt_param[thread] : hrt_flags[thread];
+    end
+  end
+
+  assign starved_copy = starve_copy_q == 3'd7;
+  assign attempt_copy = host_enable_copy & (host_select_q | host_wait_copy_q) & ~starved_copy;
+  assign grant_copy = host_enable_copy & host_select_q & starved_copy;
+  assign hrt_claim_copy = memory_claim_copy & hrt_copy_q[access_thread];
+  assign host_row = grant_copy | (attempt_copy & ~hrt_claim_copy);
 
   // BYTE LANES
   always_comb begin
@@ -114,8 +191,8 @@
 
   assign lane_enable = host_access ? host_mask : ({4{pipe_access}} & pipe_mask);
   assign lane_write = host_access ? host_write : access_write;
-  assign lane_row = host_select_q ? host_addr : access_addr[11:2];
-  assign lane_wdata = host_select_q ? host_wdata : store_lanes;
+  assign lane_row = host_row ? host_addr : access_addr[11:2];
+  assign lane_wdata = host_row ? host_wdata : store_lanes;
 
   rh_dmem u_dmem (
     .clk        (clk),
