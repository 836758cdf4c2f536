diff -ruN -x '*.script.hex' -x __pycache__ a/tb/host_master_bfm.sv b/tb/host_master_bfm.sv
--- a/tb/host_master_bfm.sv
+++ b/tb/host_master_bfm.sv
@@ -46,6 +46,7 @@
 
   logic [31:0] result_data [int];
   int          result_code [int];
+  int          result_waits [int];      // wait states of each data phase
 
   int          errors = 0;
   longint      data_cycles = 0;         // data phase cycles of all transfers to the design
@@ -152,6 +153,7 @@
       fail($sformatf("%s returned unknown data", describe(data_tag, data_addr, data_write)));
     result_data[data_tag] = data;
     result_code[data_tag] = code;
+    result_waits[data_tag] = data_waits;
     completed++;
   endtask
 
diff -ruN -x '*.script.hex' -x __pycache__ a/tb/railhead_tb.sv b/tb/railhead_tb.sv
--- a/tb/railhead_tb.sv
+++ b/tb/railhead_tb.sv
@@ -33,6 +33,9 @@
   localparam logic [7:0] OP_PERIPH_EXPECT  = 8'h0B;
   localparam logic [7:0] OP_MISS_EXPECT    = 8'h0C;
   localparam logic [7:0] OP_RESET_AT       = 8'h0D;
+  localparam logic [7:0] OP_WAITS_REFER    = 8'h0E;
+  localparam logic [7:0] OP_WAITS_EXPECT   = 8'h0F;
+  localparam logic [7:0] OP_LAST           = OP_WAITS_EXPECT;
 
   localparam int EXPECT_OKAY  = 0;
   localparam int EXPECT_ERROR = 1;
@@ -309,6 +312,7 @@
   int armed_place = 0;                  // 1 next host transfer, 2 next waited peripheral data phase
   int armed_domain = 0;                 // 0 core, 1 fabric
   int armed_cycles = 0;
+  int armed_delay = 0;                  // fabric cycles of the host's wait before the reset
   logic fabric_reset_behind = 1'b0;     // a reset ended during the last operation
   logic core_reset_behind = 1'b0;
 
@@ -319,10 +323,14 @@
       pulse_fabric_reset(cycles);
   endtask
 
-  task automatic reset_during_transfer(int tag, int domain, int cycles);
+  task automatic reset_during_transfer(int tag, int domain, int cycles, int delay);
     reset_busy = 1'b1;
     while (u_host.waiting_tag != tag && !u_host.is_done(tag))
       fabric_tick();
+    repeat (delay) begin
+      if (u_host.waiting_tag == tag)
+        fabric_tick();
+    end
     if (u_host.waiting_tag == tag)
       pulse_reset(domain, cycles);
     else begin
@@ -331,6 +339,10 @@
     end
   endtask
 
+  // Wait states of the last transfer that the script made, and of its reference
+  int last_tag = -1;
+  int reference_waits = -1;
+
   // One host transfer from the script, with any armed reset applied while it waits.
   task automatic host_access(logic [31:0] addr, logic write, logic [1:0] size, logic [31:0] value,
                              int expect_code, logic posted, output logic [31:0] data, output int code);
@@ -342,6 +354,7 @@
       expect_code = EXPECT_ANY;
     lane_noise = {lane_noise[30:0], lane_noise[31] ^ lane_noise[21] ^ lane_noise[1] ^ lane_noise[0]};
     u_host.issue(addr[15:0], write, size, write ? to_lanes(addr[1:0], size, value) : 32'h0, expect_code, tag);
+    last_tag = tag;
     data = 32'h0;
     code = RESULT_OKAY;
     if (armed) begin
@@ -350,7 +363,7 @@
       fork
         begin
           automatic int armed_tag = tag;
-          reset_during_transfer(armed_tag, armed_domain, armed_cycles);
+          reset_during_transfer(armed_tag, armed_domain, armed_cycles, armed_delay);
         end
       join_none
     end
@@ -412,6 +425,7 @@
       OP_READ, OP_POLL:                              return 4;
       OP_FIGURE_IPC:                                 return 5;
       OP_EVENT, OP_MISS_EXPECT:                      return 2;
+      OP_WAITS_EXPECT:                               return 2;
       default:                                       return 1;
     endcase
   endfunction
@@ -439,7 +453,7 @@
         OP_RESET_AT:       cycles += 2 * longint'(arg[15:0]) + 4000;
         default:           ;
       endcase
-      if (op == OP_END || op > OP_RESET_AT)
+      if (op == OP_END || op > OP_LAST)
         break;
       at += operation_words(op);
     end
@@ -635,15 +649,17 @@
         end
 
         // RESET_AT: arg[23:20] place (1 while the next host transfer waits,
-        // 2 in the next peripheral data phase with wait states to go),
-        // arg[19:16] domain (0 core, 1 fabric), arg[15:0] cycles of that domain.
+        // 2 in the next peripheral data phase with wait states to go, 3 as 1
+        // but arg[15:8] fabric cycles into the wait), arg[19:16] domain (0
+        // core, 1 fabric), arg[15:0] cycles of that domain (arg[7:0] at place 3).
         // A fabric reset cuts the host transfer, so its response is not checked.
         OP_RESET_AT: begin
           drain_host();
           armed_domain = int'(arg[19:16]);
-          armed_cycles = int'(arg[15:0]);
+          armed_cycles = arg[23:20] == 4'd3 ? int'(arg[7:0]) : int'(arg[15:0]);
+          armed_delay = arg[23:20] == 4'd3 ? int'(arg[15:8]) : 0;
           pc += 1;
-          if (arg[23:20] == 4'd1) begin
+          if (arg[23:20] == 4'd1 || arg[23:20] == 4'd3) begin
             if (!(script[pc][31:24] inside {OP_WRITE, OP_READ, OP_EXPECT_ERROR}))
               fail($sformatf("RESET_AT at script word %0d must be followed by WRITE, READ or EXPECT_ERROR", pc - 1));
             armed_place = 1;
@@ -664,6 +680,34 @@
             fail($sformatf("RESET_AT at script word %0d: unknown place %0d", pc - 1, arg[23:20]));
         end
 
+        // The wait states of the last transfer become the reference.
+        OP_WAITS_REFER: begin
+          drain_host();
+          if (last_tag < 0 || !u_host.result_waits.exists(last_tag))
+            fail("WAITS_REFER: no host transfer has ended");
+          else
+            reference_waits = u_host.result_waits[last_tag];
+          pc += 1;
+        end
+
+        // arg[7:0] and arg[15:8] bound the wait states of the last transfer
+        // less the reference, offset by 128. The next word names the case.
+        OP_WAITS_EXPECT: begin
+          drain_host();
+          if (last_tag < 0 || !u_host.result_waits.exists(last_tag) || reference_waits < 0)
+            fail("WAITS_EXPECT: no host transfer or no reference");
+          else begin
+            $display("host wait case %0d: %0d wait states, reference %0d, allowed %0d to %0d more",
+                     script[pc+1], u_host.result_waits[last_tag], reference_waits,
+                     int'(arg[7:0]) - 128, int'(arg[15:8]) - 128);
+            if (u_host.result_waits[last_tag] - reference_waits < int'(arg[7:0]) - 128
+                || u_host.result_waits[last_tag] - reference_waits > int'(arg[15:8]) - 128)
+              fail($sformatf("WAITS_EXPECT case %0d: %0d wait states against a reference of %0d",
+                             script[pc+1], u_host.result_waits[last_tag], reference_waits));
+          end
+          pc += 2;
+        end
+
         default: begin
           fail($sformatf("unknown script operation 0x%08h at word %0d of %s", word, pc, script_file));
           return;
@@ -686,7 +730,7 @@
     if (!$value$plusargs("script=%s", script_file)) begin
       if (!$value$plusargs("test=%s", test_name))
         test_name = "workload";
-      script_file = {"tests/cases/", test_name, ".script.hex"};
+      script_file = {"build/eco/src/tests/cases/", test_name, ".script.hex"};  // written by make eco-src
     end
     $readmemh(script_file, script);
     watchdog_cycles += 2 * script_cycles();
diff -ruN -x '*.script.hex' -x __pycache__ a/tests/cases/events.S b/tests/cases/events.S
--- a/tests/cases/events.S
+++ b/tests/cases/events.S
@@ -142,4 +142,21 @@
         sw t4, 20(s0)
         j tally_wait
 
+# HARD-REAL-TIME HANDLER OPENING WITH A DATA-MEMORY LOAD, THREAD 0
+# The CYCLE load issues four cycles after the first load, so the record holds
+# the first load's E cycle, or one more if a grant withholds the CYCLE load.
+hrt_load_entry:
+        call prologue
+hrt_load_wait:
+        wfi
+hrt_load_first:
+        lw t3, 16(s0)
+        lw t2, 0(t6)
+        addi t2, t2, -4
+        sw t2, 0(s0)
+        lw t4, 4(s0)
+        addi t4, t4, 1
+        sw t4, 4(s0)
+        j hrt_load_wait
+
         .include "check.S"
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -5,7 +5,7 @@
 from . import machine as mc
 from .asm import Assembler
 from .machine import RUNNING, SLEEPING, HALTED, STOPPED, MASK
-from .script import (RESET_AT_HOST, RESET_AT_PERIPH, CORE, FABRIC)
+from .script import (RESET_AT_HOST, RESET_AT_PERIPH, RESET_AT_WAIT, CORE, FABRIC)
 from .script import (Script, GeneratorError, CTRL, STATE, INFO, START, STOP, MISS, PENDING, HRT, EVMAP,
                      CYCLE, INSTRET, START_PC, PRIORITY, DEADLINE, RUNTIME, SHARE, HRTFLAG, CAUSE, TRAP_PC,
                      thread_register, CHECK_RESULT)
@@ -253,6 +253,54 @@
               (HRTFLAG, 0x1))
 
 
+# HARD-REAL-TIME DATA TRAFFIC (ECO)
+# Streaming threads load one word in a long unrolled loop, so that with six or
+# seven of them a data-memory access is in E in almost every cycle and a host
+# request loses seven tries and takes its grant. The loop is written by the
+# host into the top of instruction memory, clear of every run's program.
+STREAM_CODE = 0x1800
+STREAM_LOADS = 240
+STREAM_WORD = 0x2F80
+ECO_WORDS = 0x2F90
+COUNTER_WORD = mc.COUNTER_BASE + 8
+
+
+def stream_lines():
+    lines = [".org %d" % STREAM_CODE, "stream_entry:", "li s4, %d" % STREAM_WORD, "stream_loop:"]
+    return lines + ["lw s5, 0(s4)"] * STREAM_LOADS + ["j stream_loop"]
+
+
+def load_stream(s):
+    image, symbols = Assembler().assemble_text("\n".join(stream_lines()))
+    for address in sorted(image):
+        s.write(address, image[address], comment="streaming loop 0x%04x" % address)
+    s.write(STREAM_WORD, 0x5EA5EA00, comment="streamed word")
+    return symbols["stream_entry"]
+
+
+# A second entry behind the loop runs it on the counter region's thread-number
+# word, so that every load in E is a load outside data memory.
+def load_counter_stream(s):
+    lines = stream_lines() + ["counter_entry:", "li s4, %d" % COUNTER_WORD, "j stream_loop"]
+    image, symbols = Assembler().assemble_text("\n".join(lines))
+    for address in sorted(image):
+        if address >= symbols["counter_entry"]:
+            s.write(address, image[address], comment="counter stream entry 0x%04x" % address)
+    return symbols["counter_entry"]
+
+
+def start_streams(s, entry, streams, hrt):
+    mask = sum(1 << thread for thread in streams)
+    s.stop(mask)
+    s.wait_states({thread: STOPPED for thread in streams}, comment="stream threads stopped")
+    for thread in streams:
+        s.setup(thread, pc=entry, priority=thread, hrtflag=hrt)
+    s.start(mask)
+    s.wait_states({thread: RUNNING for thread in streams}, comment="streams run")
+    s.wait(40, comment="streams under way")
+    return mask
+
+
 def present_events(pattern, threads):
     """Clears the enable of every event that names an absent thread."""
     for slot in range(8):
@@ -475,6 +523,7 @@
         s.wait_states({thread: RUNNING}, comment="thread %d restarts beside the jumping threads" % thread)
     s.stop(every)
     start_probe(s)
+    eco_host_cases(s, threads)
     s.read(STATE, comment="final states")
     s.read(CYCLE, mask=0xFFF00000, expect=0, comment="cycle counter")
     s.read(INSTRET, mask=0xFFF00000, expect=0, comment="retired counter")
@@ -482,6 +531,60 @@
     return s
 
 
+# ECO: the host against streaming threads, first with their flags set and
+# then with them clear. With the flags set every read waits seven tries and
+# its grant, and each read gets its own grant. With them clear the host is
+# served at its first try and the refused loads are issued again. Last, the
+# flagged threads stream loads of the counter region: they never use the
+# port, but each holds the host off in its E cycle, so the reads again wait
+# for their grants.
+def eco_host_cases(s, threads):
+    m = s.machine
+    every = all_threads(threads)
+    s.stop(every)
+    s.wait_states({thread: STOPPED for thread in range(threads)}, comment="threads stopped for the ECO cases")
+    entry = load_stream(s)
+    s.fill(ECO_WORDS, [0xEC000000 + index for index in range(4)], comment="words the host reads")
+    s.read(ECO_WORDS, expect=0xEC000000, comment="reference read, no traffic")
+    s.waits_refer()
+    streams = range(1, threads)
+    mask = start_streams(s, entry, streams, 1)
+    s.read(HRT, mask=mask, expect=mask, comment="streams are hard real time")
+    for index in range(4):
+        s.read(ECO_WORDS + 4 * index, expect=0xEC000000 + index, comment="read against hard-real-time loads")
+        s.waits_expect(comment="read held until its grant")
+    s.write(ECO_WORDS, 0xEC00F000, comment="write against hard-real-time loads")
+    s.read(ECO_WORDS, expect=0xEC00F000, comment="written word")
+    s.waits_expect(comment="read held until its grant")
+    starved = list(m.host_waits[-6:])
+    s.stop(mask)
+    s.wait_states({thread: STOPPED for thread in streams})
+    refused = sum(thread.refusals for thread in m.threads)
+    start_streams(s, entry, streams, 0)
+    s.read(HRT, mask=mask, expect=0, comment="streams are not hard real time")
+    for index in range(4):
+        s.read(ECO_WORDS + 4 * index, expect=(0xEC00F000 if index == 0 else 0xEC000000 + index),
+               comment="read against ordinary loads")
+        s.waits_expect(comment="read served at its first try")
+    s.stop(mask)
+    s.wait_states({thread: STOPPED for thread in streams})
+    cleared = list(m.host_waits[-4:])
+    refused = sum(thread.refusals for thread in m.threads) - refused
+    counter = load_counter_stream(s)
+    start_streams(s, counter, streams, 1)
+    s.read(HRT, mask=mask, expect=mask, comment="counter streams are hard real time")
+    for index in range(2):
+        s.read(ECO_WORDS + 4 * index, expect=(0xEC00F000 if index == 0 else 0xEC000000 + index),
+               comment="read against hard-real-time loads outside data memory")
+        s.waits_expect(comment="read held until its grant")
+    s.stop(mask)
+    s.wait_states({thread: STOPPED for thread in streams})
+    s.notes["ECO waits in E cycles, flags set"] = starved
+    s.notes["ECO waits in E cycles, flags clear"] = cleared
+    s.notes["ECO loads refused for the host, flags clear"] = refused
+    s.notes["ECO waits in E cycles, counter loads with flags set"] = list(m.host_waits[-2:])
+
+
 # Threads 5 and 7 start on one bank in the same cycle and thread 5 wins it.
 # Thread 7 claims it again in the next cycle, against the prefetch of thread
 # 6, which started one word lower. A started thread is served ahead of every
@@ -523,6 +626,7 @@
 # EVENTS
 RACE_WAIT = 44
 HOST_SWEEP = 14
+GRANT_SWEEP = 24
 
 
 def record(thread, offset=0):
@@ -684,6 +788,26 @@
     s.read(STATE, comment="final states")
     s.miss_expect(0)
     event_map_rounds(s, threads)
+
+    # ECO: thread 0, hard real time and ranked first, wakes with a data-memory
+    # load as its first instruction while streaming hard-real-time threads
+    # starve a host write in flight. Over the sweep of delays the grant's
+    # announcement meets that load's S cycle, which is then withheld once.
+    every = all_threads(threads)
+    s.stop(every)
+    s.wait_states({thread: STOPPED for thread in range(threads)}, comment="threads stopped for the ECO sweep")
+    s.write(CTRL, mc.FPP)
+    s.evmap({0: 0})
+    entry = load_stream(s)
+    s.setup(0, pc="hrt_load_entry", priority=0, hrtflag=1)
+    s.start(1 << 0)
+    s.wait_states({0: SLEEPING})
+    start_streams(s, entry, range(1, threads), 1)
+    for delay in range(GRANT_SWEEP):
+        s.write(ECO_WORDS + 4 * (delay % 4), 0xE0000000 + delay, comment="host write in flight")
+        latency_case("hard-real-time first load near a grant, delay %d" % delay, delay=delay, keep_host=True)
+    s.stop(every)
+    s.read_words(ECO_WORDS, 4, comment="host writes of the ECO sweep")
     s.end()
     return s
 
@@ -1174,6 +1298,12 @@
     s.miss_expect(0x80)
 
 
+# Fabric cycles from the start of a host transfer's wait to an ECO reset. The
+# core sees the reset after three or four losses of the write, well short of
+# its grant (a fabric reset reaches it through a synchronizer).
+ECO_RESET_DELAY = {CORE: 7, FABRIC: 6}
+
+
 def case_reset_core(threads):
     s = reset_script("reset_core", threads)
     for thread in COUNTERS:
@@ -1230,6 +1360,20 @@
     s.read(0x2868, expect=0x5EED2001, comment="word above the cut write kept")
     s.read(0x2864, mask=0, comment="cut write, done or not")
     s.run_checks(7, [(0x2864, None, 0x5EED1001, 0x5EED1002)], comment="cut write done in full or not at all")
+
+    # ECO: a core reset while a host write waits for the port behind
+    # hard-real-time loads. The write has had no port cycle, so it is not
+    # done, and the first access after the reset still finds the core in reset.
+    s.write(CTRL, mc.FPP)
+    entry = load_stream(s)
+    s.write(ECO_WORDS, 0xEC0C0001, comment="word under the cut write")
+    start_streams(s, entry, range(1, 7), 1)
+    s.reset_at(RESET_AT_WAIT, CORE, 10, delay=ECO_RESET_DELAY[CORE], comment="core reset while the host waits for the port")
+    s.expect_error(ECO_WORDS, write=True, data=0xEC0C0002, comment="write cut in its wait by the core reset")
+    s.expect_error(ECO_WORDS + 4, comment="first access after the core reset, data memory")
+    s.wait(16)
+    s.read(ECO_WORDS, expect=0xEC0C0001, comment="cut write not done")
+    s.read(HRT, expect=0, comment="flags cleared by the core reset")
     s.read(STATE, comment="final states")
     s.end()
     return s
@@ -1284,6 +1428,25 @@
     checks = [(record(thread), None, m.peek_word(record(thread)) // 2, 0x7FFFFFFF) for thread in COUNTERS]
     checks.append((0x2864, None, 0x5EED1001, 0x5EED1002))
     s.run_checks(7, checks, comment="counters ran through the reset, cut write done in full or not at all")
+
+    # ECO: a fabric reset while a host write waits for the port behind
+    # hard-real-time loads. The request is dropped before its port cycle, the
+    # streams go on, and the first access after the reset waits for a grant
+    # of its own, its count starting from zero.
+    s.write(CTRL, mc.FPP)
+    entry = load_stream(s)
+    s.write(ECO_WORDS, 0xEC0F0001, comment="word under the cut write")
+    s.read(ECO_WORDS, expect=0xEC0F0001, comment="reference read, no traffic")
+    s.waits_refer()
+    mask = start_streams(s, entry, range(1, 7), 1)
+    s.reset_at(RESET_AT_WAIT, FABRIC, 20, delay=ECO_RESET_DELAY[FABRIC], comment="fabric reset while the host waits for the port")
+    s.write(ECO_WORDS, 0xEC0F0002, comment="write cut in its wait by the fabric reset")
+    s.read(ECO_WORDS + 4, mask=0, comment="first access after the fabric reset, data memory")
+    s.waits_expect(comment="first access after the fabric reset held until its grant")
+    s.read(ECO_WORDS, expect=0xEC0F0001, comment="cut write not done")
+    expected, state_mask = s.state_mask({thread: RUNNING for thread in range(1, 7)})
+    s.read(STATE, mask=state_mask, expect=expected, comment="streams ran through the fabric reset")
+    s.stop(mask)
     s.end()
     return s
 
