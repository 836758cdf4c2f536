--- a/model/machine.py
+++ b/model/machine.py
@@ -35,6 +35,8 @@
 HOST_CYCLES = 12        # one host transfer as the bench sees it
 HOST_EFFECT = 7         # core cycle of the transfer in which the access takes place
 HOST_RESET_SHADOW = 4   # a transfer starting this soon after a core reset still sees the core in reset
+STARVE_LIMIT = 7        # ECO: losses of one host request to hard-real-time accesses before its grant
+GRANT_DELAY = 3         # ECO: grant announced at S, host on the port in that issue's E cycle
 PERIPH_SETUP = 8        # crossings to the fabric and back
 FABRIC_RATIO = 1.6      # core cycles per fabric cycle
 EVENT_DELAY = 2         # script EVENT at c: event register high from c+2
@@ -121,16 +123,18 @@
         self.loaded_this_cycle = False
         self.issued = 0
         self.retired = 0
+        self.refusals = 0
         self.sleeps = 0
         self.wfi_takes = 0
 
 
 class Machine:
-    def __init__(self, threads=8, strict=True):
+    def __init__(self, threads=8, strict=True, eco=True):
         if not 6 <= threads <= 8:
             raise ValueError("THREADS must be 6..8")
         self.count = threads
         self.strict = strict
+        self.eco = eco
         self.imem = [None] * (IMEM_BYTES // 4)
         self.dmem = [None] * DMEM_BYTES
         self.periph = PeriphSlave()
@@ -163,6 +167,8 @@
         self.retire = {}           # W cycle -> count
         self.withhold_cycles = set()
         self.bank_taken = {}       # cycle -> banks claimed by the host or a redirect
+        self.host_request = None   # ECO: the host's data-memory request while it waits for the port
+        self.host_waits = []       # ECO: E cycles that each served request waited
         self.divider_owner = None
         self.divider_done = 0
         self.divider_operands = None
@@ -258,7 +264,71 @@
     def host_reserve(self, address):
         """Announce a host data-memory access for the E cycle HOST_EFFECT cycles ahead."""
         if DMEM_BASE <= (address & 0xFFFF) < DMEM_BASE + DMEM_BYTES:
-            self.withhold_cycles.add(self.cycle + HOST_EFFECT - 3)
+            if self.eco:
+                self.host_request = {"first": self.cycle + HOST_EFFECT, "losses": 0, "grant": None,
+                                     "served": None, "result": None}
+            else:
+                self.withhold_cycles.add(self.cycle + HOST_EFFECT - 3)
+
+    def host_dmem_eco(self, address, write, size, data=0):
+        """ECO: run until the waiting request gets the port; returns host_access's result."""
+        request = self.host_request
+        request.update(address=address, write=write, size=size, data=data)
+        while request["served"] is None:
+            if self.cycle > request["first"] + STARVE_LIMIT + GRANT_DELAY:
+                raise ModelError("host request of cycle %d never served" % request["first"])
+            self.step()
+        self.host_request = None
+        self.host_waits.append(request["served"] - request["first"])
+        return request["result"]
+
+    # ECO ARBITRATION
+    # The host tries the port in every E cycle from its first. A load or store
+    # of a hard-real-time thread beats a try whatever its address, misaligned
+    # or outside data memory included, and the seventh loss announces a grant,
+    # for which S withholds every load and store. Any other data-memory access
+    # in E loses to the host and is refused.
+    def dmem_access(self, thread, pc, instruction):
+        if instruction.kind not in (isa.LOAD, isa.STORE):
+            return False
+        size = {"lb": 0, "lbu": 0, "sb": 0, "lh": 1, "lhu": 1, "sh": 1, "lw": 2, "sw": 2}[instruction.operation]
+        address = (self.read_register(thread, instruction.rs1, pc) + instruction.imm) & MASK
+        return not address & ((1 << size) - 1) and DMEM_BASE <= address < DMEM_BASE + DMEM_BYTES
+
+    def host_arbitrate(self, entry):
+        """Returns True when the access in E is refused for the host."""
+        request = self.host_request
+        cycle = self.cycle
+        if request is None or "address" not in request or request["served"] is not None or cycle < request["first"]:
+            return False
+        access = entry is not None and self.dmem_access(*entry[:3])
+        claim = entry is not None and entry[2].kind in (isa.LOAD, isa.STORE)
+        if request["grant"] == cycle:
+            serve = True
+        elif request["losses"] == STARVE_LIMIT:
+            serve = False
+        elif claim and entry[0].hrt_active:
+            serve = False
+            request["losses"] += 1
+            self.note("host loses the port to thread %d (%d)" % (entry[0].number, request["losses"]))
+            if request["losses"] == STARVE_LIMIT:
+                self.withhold_cycles.add(cycle + 1)
+                request["grant"] = cycle + 1 + GRANT_DELAY
+        else:
+            serve = True
+        if not serve:
+            return False
+        request["result"] = self.host_access(request["address"], request["write"], request["size"], request["data"])
+        request["served"] = cycle
+        self.note("host takes the port%s" % (", grant" if request["grant"] == cycle else ""))
+        return access
+
+    def refuse(self, thread, pc, instruction, collect):
+        self.finish(thread)
+        thread.refusals += 1
+        if thread.state == RUNNING:
+            thread.next_s = self.cycle + 1
+        self.note("thread %d access at 0x%x refused for the host" % (thread.number, pc))
 
     def host_in_reset(self):
         """The slave answers ERROR to a transfer that starts now."""
@@ -431,7 +501,9 @@
 
         # E stage
         entry = self.pipe.pop(cycle, None)
-        if entry is not None:
+        if self.eco and self.host_arbitrate(entry):
+            self.refuse(*entry)
+        elif entry is not None:
             self.execute(*entry)
 
         # W stage
--- a/model/script.py
+++ b/model/script.py
@@ -20,12 +20,16 @@
 #   RESET_FABRIC     0x0A, fabric cycles
 #   PERIPH_EXPECT    0x0B                  address, word of the bench's peripheral RAM
 #   MISS_EXPECT      0x0C                  deadline_miss
-#   RESET_AT         0x0D, place<<20 | domain<<16 | cycles
+#   RESET_AT         0x0D, place<<20 | domain<<16 | cycles (place 3: delay<<8 | cycles)
+#   WAITS_REFER      0x0E                  the last transfer's wait states become the reference
+#   WAITS_EXPECT     0x0F, (high+128)<<8 | (low+128)   case number
 # FIGURE_IPC prints ipc_permille, or branch_ipc_permille with the branch bit, and
 # fails below a floor in per mille unless the floor is 0.
 # RESET_AT place 1 resets while the next operation's host transfer waits, so that
 # operation must be WRITE, READ or EXPECT_ERROR. Place 2 resets in the next
-# peripheral data phase with wait states still to come. Domain 0 is the core
+# peripheral data phase with wait states still to come. Place 3 is place 1
+# with the reset a number of fabric cycles into the wait. WAITS_EXPECT bounds
+# the wait states of the last transfer less those of the reference. Domain 0 is the core
 # (cycles of clk_core), 1 the fabric (cycles of clk_fabric). After every reset the
 # bench makes a host transfer in the first fabric cycle, the script's next
 # operation if that is a host transfer.
@@ -43,9 +47,12 @@
 OP_PERIPH_EXPECT = 0x0B
 OP_MISS_EXPECT = 0x0C
 OP_RESET_AT = 0x0D
+OP_WAITS_REFER = 0x0E
+OP_WAITS_EXPECT = 0x0F
 
 RESET_AT_HOST = 1
 RESET_AT_PERIPH = 2
+RESET_AT_WAIT = 3
 CORE = 0
 FABRIC = 1
 
@@ -93,9 +100,9 @@
 
 
 class Script:
-    def __init__(self, name, threads=8, source=None):
+    def __init__(self, name, threads=8, source=None, eco=True):
         self.name = name
-        self.machine = Machine(threads)
+        self.machine = Machine(threads, eco=eco)
         self.threads = threads
         self.entries = []
         self.source = source
@@ -106,6 +113,8 @@
         self.armed_core = False
         self.armed_cycles = 0
         self.armed_fabric = 0
+        self.reference_wait = None
+        self.wait_cases = []
 
     # OUTPUT
     def emit(self, words, comment):
@@ -138,6 +147,10 @@
             m.run(mc.HOST_CYCLES)
             return True, 0
         m.host_reserve(address)
+        if m.host_request is not None:
+            result = m.host_dmem_eco(address, write, size, data)
+            m.run(mc.HOST_CYCLES - mc.HOST_EFFECT - 1)
+            return result
         m.run(mc.HOST_EFFECT)
         result = m.host_access(address, write, size, data)
         m.run(mc.HOST_CYCLES - mc.HOST_EFFECT)
@@ -264,16 +277,19 @@
         self.machine.run(core_cycles + 2)
         self.emit([(OP_RESET_FABRIC << 24) | fabric_cycles], comment or "fabric reset")
 
-    def reset_at(self, place, domain, cycles, comment=""):
+    def reset_at(self, place, domain, cycles, comment="", delay=0):
         """Place 1: the next host operation is cut. Place 2: the model runs until a
-        peripheral transfer with wait states is on the bus, then resets."""
+        peripheral transfer with wait states is on the bus, then resets. Place 3:
+        as place 1, delay fabric cycles into the wait."""
         m = self.machine
-        if place == RESET_AT_HOST:
+        if place == RESET_AT_WAIT:
+            cycles = (delay << 8) | cycles
+        if place in (RESET_AT_HOST, RESET_AT_WAIT):
             if domain == CORE:
                 self.armed_core = True
-                self.armed_cycles = cycles
+                self.armed_cycles = cycles & 0xFF if place == RESET_AT_WAIT else cycles
             else:
-                self.armed_fabric = cycles
+                self.armed_fabric = cycles & 0xFF if place == RESET_AT_WAIT else cycles
         else:
             for _ in range(100000):
                 if m.master_active is not None and periph_waits_of(m) > 0 and m.master_done - m.cycle > 4:
@@ -306,6 +322,27 @@
             raise GeneratorError("%s: deadline_miss is 0x%x in the model" % (self.name, value))
         self.emit([(OP_MISS_EXPECT << 24), mask], comment or "deadline_miss 0x%02x" % mask)
 
+    # WAIT STATES OF HOST DATA-MEMORY TRANSFERS
+    # The model gives the E cycles that a request waited for the port. The
+    # bench sees them in fabric cycles, with a cycle either way from each of
+    # the two synchronizer crossings.
+    def waits_refer(self, comment=""):
+        if not self.machine.host_waits:
+            raise GeneratorError("%s: no host data-memory transfer for a reference" % self.name)
+        self.reference_wait = self.machine.host_waits[-1]
+        self.emit([OP_WAITS_REFER << 24], comment or "wait states of the last transfer as the reference")
+
+    def waits_expect(self, comment=""):
+        if self.reference_wait is None or not self.machine.host_waits:
+            raise GeneratorError("%s: no reference or no transfer for a wait check" % self.name)
+        waited = self.machine.host_waits[-1] - self.reference_wait
+        low = int(waited / mc.FABRIC_RATIO) - 2
+        high = int(waited / mc.FABRIC_RATIO + 0.999) + 2
+        self.wait_cases.append(waited)
+        case = len(self.wait_cases)
+        self.emit([(OP_WAITS_EXPECT << 24) | ((high + 128) << 8) | (low + 128), case],
+                  "%s, model %d core cycles" % (comment or "wait states", waited))
+
     def end(self):
         self.emit([OP_END << 24], "end")
 
--- a/model/replay.py
+++ b/model/replay.py
@@ -33,6 +33,10 @@
             m.run(self.host_cycles)
             return True, 0
         m.host_reserve(address)
+        if m.host_request is not None:
+            result = m.host_dmem_eco(address, write, size, data)
+            m.run(self.host_cycles - mc.HOST_EFFECT - 1)
+            return result
         m.run(self.host_effect)
         result = m.host_access(address, write, size, data)
         m.run(self.host_cycles - self.host_effect)
@@ -101,6 +105,8 @@
                 position += 3
             elif op == sc.OP_RESET_AT:
                 place, domain, cycles = argument >> 20, (argument >> 16) & 0xF, argument & 0xFFFF
+                if place == sc.RESET_AT_WAIT:
+                    place, cycles = sc.RESET_AT_HOST, cycles & 0xFF
                 if place == sc.RESET_AT_HOST and domain == sc.CORE:
                     self.armed_core = cycles
                 elif place == sc.RESET_AT_HOST:
@@ -149,6 +155,10 @@
                 if m.miss != words[position + 1]:
                     self.fail(start, "deadline_miss 0x%x, expected 0x%x" % (m.miss, words[position + 1]))
                 position += 2
+            elif op == sc.OP_WAITS_REFER:
+                position += 1
+            elif op == sc.OP_WAITS_EXPECT:
+                position += 2
             else:
                 raise ReplayError("unknown opcode 0x%x at word %d" % (op, position))
         raise ReplayError("script has no END")
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -1,3 +1,4 @@
+import copy
 import os
 import unittest
 
@@ -196,6 +197,114 @@
         self.assertTrue(all(latency <= 9 for latency in script.latencies))
 
 
+class EcoArbitrationTest(unittest.TestCase):
+    def stream_script(self, hrt, eco=True):
+        s = Script("eco", eco=eco)
+        entry = make_cases.load_stream(s)
+        s.write(make_cases.ECO_WORDS, 0x1234)
+        make_cases.start_streams(s, entry, range(1, 8), hrt)
+        return s
+
+    def test_hard_real_time_loads_hold_the_host_until_its_grant(self):
+        s = self.stream_script(1)
+        m = s.machine
+        for _ in range(3):
+            s.read(make_cases.ECO_WORDS, expect=0x1234)
+        self.assertEqual(m.host_waits[-3:], [mc.STARVE_LIMIT + mc.GRANT_DELAY] * 3)
+        self.assertEqual(sum(thread.refusals for thread in m.threads), 0)
+
+    def test_ordinary_loads_lose_to_the_host(self):
+        s = self.stream_script(0)
+        m = s.machine
+        for _ in range(3):
+            s.read(make_cases.ECO_WORDS, expect=0x1234)
+        self.assertEqual(m.host_waits[-3:], [0, 0, 0])
+        self.assertGreater(sum(thread.refusals for thread in m.threads), 0)
+
+    def test_hard_real_time_loads_outside_data_memory_hold_the_host(self):
+        s = Script("eco")
+        make_cases.load_stream(s)
+        counter = make_cases.load_counter_stream(s)
+        s.write(make_cases.ECO_WORDS, 0x1234)
+        make_cases.start_streams(s, counter, range(1, 8), 1)
+        m = s.machine
+        for _ in range(2):
+            s.read(make_cases.ECO_WORDS, expect=0x1234)
+        self.assertEqual(m.host_waits[-2:], [mc.STARVE_LIMIT + mc.GRANT_DELAY] * 2)
+        self.assertEqual(sum(thread.refusals for thread in m.threads), 0)
+
+    def test_ordinary_loads_outside_data_memory_do_not_hold_the_host(self):
+        s = Script("eco")
+        make_cases.load_stream(s)
+        counter = make_cases.load_counter_stream(s)
+        s.write(make_cases.ECO_WORDS, 0x1234)
+        make_cases.start_streams(s, counter, range(1, 8), 0)
+        m = s.machine
+        for _ in range(2):
+            s.read(make_cases.ECO_WORDS, expect=0x1234)
+        self.assertEqual(m.host_waits[-2:], [0, 0])
+        self.assertEqual(sum(thread.refusals for thread in m.threads), 0)
+
+    def test_base_revision_withholds_instead(self):
+        s = self.stream_script(1, eco=False)
+        s.read(make_cases.ECO_WORDS, expect=0x1234)
+        self.assertEqual(s.machine.host_waits, [])
+        self.assertEqual(sum(thread.refusals for thread in s.machine.threads), 0)
+
+    # Thread 0 wakes with a data-memory load first while the streams starve a
+    # host read. One offset puts the grant's announcement on that load's S
+    # cycle and another on the S cycle of the CYCLE load behind it, and either
+    # records one cycle more. No load of thread 0 is refused.
+    def test_grant_withholds_a_hard_real_time_first_load(self):
+        s = Script("eco")
+        s.load(make_cases.program("events.S"))
+        s.fill(make_cases.record(0), [0, 0, 0, 0, 0])
+        s.evmap({0: 0})
+        s.setup(0, pc="hrt_load_entry", priority=0, hrtflag=1)
+        s.start(1)
+        s.wait_states({0: mc.SLEEPING})
+        entry = make_cases.load_stream(s)
+        make_cases.start_streams(s, entry, range(1, 8), 1)
+        latencies = []
+        for offset in range(16):
+            m = copy.deepcopy(s.machine)
+            m.host_reserve(make_cases.ECO_WORDS)
+            m.host_request.update(address=make_cases.ECO_WORDS, write=False, size=2, data=0)
+            m.run(offset)
+            m.raise_event(1)
+            m.host_dmem_eco(make_cases.ECO_WORDS, False, 2)
+            m.run(40)
+            latencies.append(m.peek_word(make_cases.record(0)) - m.event_sampled[0] + 1)
+        self.assertEqual(sorted(set(latencies)), [6, 7])
+        self.assertEqual(latencies.count(7), 2)
+        self.assertEqual(m.threads[0].refusals, 0)
+
+
+    # The same with every flag clear: the host is served at its first try, and
+    # at one offset that try meets thread 0's first load, which is refused and
+    # reaches E three cycles later than the goal allows.
+    def test_ordinary_first_load_refused_for_the_host(self):
+        s = Script("eco")
+        s.load(make_cases.program("events.S"))
+        s.fill(make_cases.record(0), [0, 0, 0, 0, 0])
+        s.evmap({0: 0})
+        s.setup(0, pc="hrt_load_entry", priority=0, hrtflag=0)
+        s.start(1)
+        s.wait_states({0: mc.SLEEPING})
+        latencies = []
+        for offset in range(12):
+            m = copy.deepcopy(s.machine)
+            m.host_reserve(make_cases.ECO_WORDS)
+            m.host_request.update(address=make_cases.ECO_WORDS, write=False, size=2, data=0)
+            m.run(offset)
+            m.raise_event(1)
+            m.host_dmem_eco(make_cases.ECO_WORDS, False, 2)
+            m.run(40)
+            latencies.append(m.peek_word(make_cases.record(0)) - m.event_sampled[0] + 1)
+        self.assertEqual(max(latencies), 10)
+        self.assertEqual(min(latencies), 6)
+
+
 class CaseFileTest(unittest.TestCase):
     def test_files_are_current(self):
         for name, builder in make_cases.RUNS:
