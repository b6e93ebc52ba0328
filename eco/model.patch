diff -ruN a/model/sgu_ref.py b/model/sgu_ref.py
--- a/model/sgu_ref.py
+++ b/model/sgu_ref.py
@@ -146,8 +146,9 @@
 
 # REGISTERS
 
-RELEASES = ("1.0", "1.1", "1.2", "1.3")
-RELEASE_CODES = {"1.0": 0x01, "1.1": 0x02, "1.2": 0x02, "1.3": 0x03}
+RELEASES = ("1.0", "1.1", "1.2", "1.3", "1.4", "1.5", "2.0", "2.1", "2.2")
+RELEASE_CODES = {"1.0": 0x01, "1.1": 0x02, "1.2": 0x02, "1.3": 0x03, "1.4": 0x03, "1.5": 0x03,
+                 "2.0": 0x03, "2.1": 0x03, "2.2": 0x04}
 ID_BASE = 0x53470000
 COUNTER_MASK = 0xFFFFFFFF
 
@@ -281,6 +282,97 @@
     return counts
 
 
+# BUS RESET IN THE CORE
+# From release 2.2 hresetn reaches the core through an hclk register and a
+# two-flop synchronizer, and holds the core's ENABLE at 0. Each step has a latest clk_core edge,
+# numbered from the first edge after H, the hclk edge at which hresetn is
+# first sampled low. An edge at the time of H is not after it.
+BUS_RESET_STEPS = {
+    "synchronizer output low": 3,
+    "ENABLE reads 0 in the core": 4,
+    "last fill beat taken": 5,
+    "fill_ready low": 5,
+}
+COPY_HCLK_CYCLES = 16
+COPY_CORE_CYCLES = 16
+
+
+def bus_reset_reaches_core(release):
+    return release_level(release) >= release_level("2.2")
+
+
+def core_edge_numbers(h_ns, edges_ns):
+    later = sorted(time for time in edges_ns if time > h_ns)
+    return {time: number for number, time in enumerate(later, start=1)}
+
+
+def step_deadlines_ns(h_ns, first_edge_ns, core_period_ns):
+    # first_edge_ns is the first clk_core edge after H.
+    if first_edge_ns <= h_ns or first_edge_ns > h_ns + core_period_ns:
+        raise ValueError("the first clk_core edge after H must lie within one period of H")
+    return {step: first_edge_ns + (edge - 1) * core_period_ns for step, edge in BUS_RESET_STEPS.items()}
+
+
+def copy_lag_cycles(hclk_period_ns, core_period_ns):
+    # A register copy lands within 16 hclk plus 16 clk_core cycles of its
+    # write, rounded up to whole clk_core cycles. A whole number of cycles
+    # is kept as it is, so rounding error cannot add one.
+    cycles = (COPY_HCLK_CYCLES * hclk_period_ns + COPY_CORE_CYCLES * core_period_ns) / core_period_ns
+    if abs(cycles - round(cycles)) < 1e-9:
+        return round(cycles)
+    return int(cycles) + 1
+
+
+def fill_reset_faults(release, edges, resets, enable_writes_ns):
+    # edges: (time, fill_valid, fill_ready) as sampled at each clk_core edge.
+    # resets: (H, rise) in ns, rise being the time hresetn rises again.
+    # enable_writes_ns: ends of the data phases of CTRL writes with ENABLE set.
+    # From the sixth edge after H fill_ready must be low, and it stays low
+    # after the rise until a CTRL write with ENABLE set has been made.
+    faults = []
+    if not bus_reset_reaches_core(release):
+        return faults
+    times = [edge[0] for edge in edges]
+    for h_ns, rise_ns in resets:
+        numbers = core_edge_numbers(h_ns, times)
+        writes = [time for time in enable_writes_ns if time > rise_ns]
+        release_ns = min(writes) if writes else float("inf")
+        for time, valid, ready in edges:
+            number = numbers.get(time)
+            if number is None or number <= BUS_RESET_STEPS["fill_ready low"] or time > release_ns:
+                continue
+            if valid and ready:
+                faults.append((number, time, "fill beat taken"))
+            elif ready:
+                faults.append((number, time, "fill_ready high"))
+    return faults
+
+
+def core_enable(release, cycles, initial=0):
+    # Each clk_core cycle gives the synchronizer output of the bus reset
+    # (True while it holds the reset), the core reset, and the copy of CTRL
+    # that lands at its edge: None, or its ENABLE and whether its write was
+    # made after the last rise of hresetn. Each result is ENABLE in the core
+    # after the edge. From release 2.2 a copy whose write came before the bus
+    # reset never lands once the synchronizer has seen the reset.
+    clears = bus_reset_reaches_core(release)
+    enable = initial
+    cut = False
+    results = []
+    for bus_reset, core_reset, copy in cycles:
+        if clears and bus_reset:
+            cut = True
+        if core_reset or (clears and bus_reset):
+            enable = 0
+        elif copy is not None:
+            value, after_rise = copy
+            if after_rise or not cut:
+                enable = value
+                cut = cut and not after_rise
+        results.append(enable)
+    return results
+
+
 # SELF TEST
 
 ARITHMETIC_CASES = [
@@ -328,6 +420,13 @@
     ("1.2", 5, 5, 0x53475502),
     ("1.3", 5, 5, 0x53475503),
     ("1.3", 7, 6, 0x53477603),
+    ("1.4", 5, 5, 0x53475503),
+    ("1.5", 6, 6, 0x53476603),
+    ("2.0", 5, 5, 0x53475503),
+    ("2.1", 5, 5, 0x53475503),
+    ("2.1", 6, 6, 0x53476603),
+    ("2.2", 5, 5, 0x53475504),
+    ("2.2", 6, 6, 0x53476604),
 ]
 
 MAP_CASES = [
@@ -348,11 +447,13 @@
     "1.1": list(range(0x000, 0x034, 4)),
     "1.2": list(range(0x000, 0x034, 4)),
     "1.3": list(range(0x000, 0x034, 4)),
+    "2.2": list(range(0x000, 0x034, 4)),
 }
 
 STATUS_CASES = [
     ("1.2", 0x3F),
     ("1.3", 0x7F),
+    ("2.2", 0x7F),
 ]
 
 
@@ -389,6 +490,7 @@
 READ_ONLY_ERRORS = {
     "1.2": [],
     "1.3": [0x000] + list(range(0x010, 0x034, 4)),
+    "2.2": [0x000] + list(range(0x010, 0x034, 4)),
 }
 
 # hresetn, address phase, hwdata, then hreadyout, hresp, STATUS bit 6 as
@@ -478,6 +580,119 @@
 ]
 
 
+# BUS RESET TRACES
+# clk_core at 1.111 ns from 0.213 ns, and H on an hclk edge. Edge n after H
+# is CORE_EDGES[H_EDGE + n - 1].
+CORE_PERIOD_NS = 1.111
+CORE_EDGES = [round(0.213 + CORE_PERIOD_NS * n, 3) for n in range(40)]
+H_EDGE = 10
+H_NS = CORE_EDGES[H_EDGE] - 0.4
+RISE_NS = CORE_EDGES[H_EDGE + 12] - 0.5
+WRITE_NS = CORE_EDGES[H_EDGE + 20] + 0.3
+
+# hclk and clk_core periods, lag in clk_core cycles
+COPY_LAG_CASES = [
+    (3.334, 1.111, 65),
+    (3.334, 1.100, 65),
+    (3.334, 1.120, 64),
+    (3.334, 1.000, 70),
+    (3.333, 1.111, 64),
+]
+
+
+def fill_edges(valid_from, ready_edges):
+    # fill_valid from edge valid_from on; fill_ready at the edges numbered
+    # after H in ready_edges, and before H at every edge
+    edges = []
+    for index, time in enumerate(CORE_EDGES):
+        number = index - H_EDGE + 1
+        ready = number < 1 or number in ready_edges
+        edges.append((time, int(index >= valid_from), int(ready)))
+    return edges
+
+
+# release, name, edges, expected faults as (edge after H, text)
+FILL_RESET_CASES = [
+    ("2.2", "beat taken at the fifth edge", fill_edges(0, {1, 2, 3, 4, 5}), []),
+    ("2.2", "beat taken at the sixth edge", fill_edges(0, {1, 2, 3, 4, 5, 6}), [(6, "fill beat taken")]),
+    ("2.2", "fill_ready high after the rise", fill_edges(H_EDGE + 13, {14}), [(14, "fill beat taken")]),
+    ("2.2", "fill_ready high with fill_valid low", fill_edges(H_EDGE + 9, {8}), [(8, "fill_ready high")]),
+    ("2.2", "fill resumed after the CTRL write", fill_edges(0, set(range(1, 4)) | set(range(22, 30))), []),
+    ("2.1", "fill through the bus reset", fill_edges(0, set(range(1, 30))), []),
+]
+
+# synchronized bus reset, core reset, copy landing; ENABLE after the edge
+IN_FLIGHT = (1, False)
+AFTER_RISE = (1, True)
+CORE_ENABLE_CASES = [
+    ("2.2", "copy cut by the bus reset", [
+        (0, 0, IN_FLIGHT, 1), (1, 0, None, 0), (1, 0, None, 0), (0, 0, IN_FLIGHT, 0),
+        (0, 0, None, 0), (0, 0, AFTER_RISE, 1)]),
+    ("2.2", "copy landed before the synchronizer", [
+        (0, 0, None, 0), (0, 0, IN_FLIGHT, 1), (1, 0, None, 0), (0, 0, None, 0), (0, 0, (0, True), 0)]),
+    ("2.1", "copy kept through the bus reset", [
+        (0, 0, None, 0), (1, 0, IN_FLIGHT, 1), (1, 0, None, 1), (0, 0, None, 1)]),
+    ("2.2", "both resets, core reset first", [
+        (0, 0, IN_FLIGHT, 1), (0, 1, None, 0), (1, 1, None, 0), (1, 0, None, 0), (0, 0, (0, True), 0),
+        (0, 0, None, 0), (0, 0, AFTER_RISE, 1)]),
+    ("2.2", "core reset alone", [
+        (0, 0, AFTER_RISE, 1), (0, 1, None, 0), (0, 1, None, 0), (0, 0, AFTER_RISE, 1)]),
+]
+
+
+def bus_reset_test():
+    failures = 0
+    cases = 0
+
+    numbers = core_edge_numbers(CORE_EDGES[H_EDGE], CORE_EDGES)
+    cases += 1
+    if numbers.get(CORE_EDGES[H_EDGE]) is None and numbers.get(CORE_EDGES[H_EDGE + 1]) == 1:
+        print("bus reset: an edge at the time of H is not counted ok")
+    else:
+        print("bus reset: edge numbers %s FAIL" % sorted(numbers.values())[:3])
+        failures += 1
+
+    deadlines = step_deadlines_ns(H_NS, CORE_EDGES[H_EDGE], CORE_PERIOD_NS)
+    expected = round(CORE_EDGES[H_EDGE + 4], 3)
+    cases += 1
+    if round(deadlines["last fill beat taken"], 3) == expected:
+        print("bus reset: last fill beat by %.3f ns ok" % expected)
+    else:
+        print("bus reset: last fill beat by %.3f ns FAIL expected %.3f" % (deadlines["last fill beat taken"], expected))
+        failures += 1
+
+    for hclk_ns, core_ns, expected in COPY_LAG_CASES:
+        cases += 1
+        lag = copy_lag_cycles(hclk_ns, core_ns)
+        text = "copy lag at %.3f and %.3f ns = %d cycles" % (hclk_ns, core_ns, lag)
+        if lag == expected:
+            print(text + " ok")
+        else:
+            print(text + " FAIL expected %d" % expected)
+            failures += 1
+
+    for release, name, edges, expected in FILL_RESET_CASES:
+        cases += 1
+        faults = [(number, text) for number, _, text in
+                  fill_reset_faults(release, edges, [(H_NS, RISE_NS)], [H_NS - 5.0, WRITE_NS])]
+        if faults == expected:
+            print("fill %s %s, %d faults ok" % (release, name, len(faults)))
+        else:
+            print("fill %s %s = %s FAIL expected %s" % (release, name, faults, expected))
+            failures += 1
+
+    for release, name, trace in CORE_ENABLE_CASES:
+        cases += 1
+        results = core_enable(release, [row[:3] for row in trace])
+        expected = [row[3] for row in trace]
+        if results == expected:
+            print("enable %s %s, %d cycles ok" % (release, name, len(trace)))
+        else:
+            print("enable %s %s = %s FAIL expected %s" % (release, name, results, expected))
+            failures += 1
+    return cases, failures
+
+
 def check_case(operation, a, b, expected):
     if operation == "mul":
         result = bf16_mul(a, b)
@@ -629,12 +844,14 @@
 
     register_cases, register_failures = register_test()
     failures += register_failures
+    reset_cases, reset_failures = bus_reset_test()
+    failures += reset_failures
 
     if failures:
         print("self test: %d failed" % failures)
         return False
-    print("self test: %d arithmetic cases, the exact sweeps and %d register cases passed"
-          % (len(ARITHMETIC_CASES), register_cases))
+    print("self test: %d arithmetic cases, the exact sweeps, %d register cases and %d bus reset cases passed"
+          % (len(ARITHMETIC_CASES), register_cases, reset_cases))
     return True
 
 
