diff -ruN a/model/router_model.py b/model/router_model.py
--- a/model/router_model.py
+++ b/model/router_model.py
@@ -403,7 +403,10 @@
             state.count(SINGLE_ERRORS)
         elif decoded.outcome == DOUBLE_ERROR:
             state.count(DOUBLE_ERRORS)
-            state.ecc_status = (1 << 16) | index
+
+            # Keep the first double error until ECC_STATUS is cleared
+            if not state.ecc_status & (1 << 16):
+                state.ecc_status = (1 << 16) | index
             return []
         target, mask, delay = entry_fields(decoded.data)
 
diff -ruN a/model/test_router_model.py b/model/test_router_model.py
--- a/model/test_router_model.py
+++ b/model/test_router_model.py
@@ -234,11 +234,41 @@
     assert router.route(3, ts_event(0, 0x2F5)) == []
     assert router.route(3, ts_event(0, 0x011)) == []
     assert router.ports[3].counters[rm.DOUBLE_ERRORS] == 2
-    assert router.read(rm.register_address(3, rm.ECC_STATUS)) == 0x10011
+    assert router.read(rm.register_address(3, rm.ECC_STATUS)) == 0x102F5
     router.write(rm.register_address(3, rm.ECC_STATUS), 0)
     assert router.read(rm.register_address(3, rm.ECC_STATUS)) == 0
 
 
+def test_ecc_status_holds_the_first_double_error_until_written():
+    router = enabled_router()
+    for index in (0x000, 0x155, 0x3FF):
+        router.tables[rm.LOCAL][index] = rm.encode(rm.make_entry(0, 0b00001, 0)) ^ (1 << 3) ^ (1 << 40)
+    router.tables[rm.LOCAL][0x200] = rm.encode(rm.make_entry(0, 0b00001, 0)) ^ (1 << 3)
+    address = rm.register_address(rm.LOCAL, rm.ECC_STATUS)
+
+    # Index 0 sets bit 16 alone, and later errors leave it
+    for index in (0x000, 0x200, 0x155, 0x3FF):
+        router.route(rm.LOCAL, ts_event(0, index))
+    assert router.read(address) == 0x10000
+    assert router.ports[rm.LOCAL].counters[rm.DOUBLE_ERRORS] == 3
+
+    # A write clears it, and the next double error is held
+    router.write(address, 0xFFFF_FFFF)
+    assert router.read(address) == 0
+    router.route(rm.LOCAL, ts_event(0, 0x200))
+    assert router.read(address) == 0
+    router.route(rm.LOCAL, ts_event(0, 0x3FF))
+    router.route(rm.LOCAL, ts_event(0, 0x155))
+    assert router.read(address) == 0x103FF
+
+    # A router reset clears it too
+    router.reset()
+    router.write(rm.register_address(rm.LOCAL, rm.PORT_ENABLE), rm.ALL_PORTS)
+    assert router.read(address) == 0
+    router.route(rm.LOCAL, ts_event(0, 0x155))
+    assert router.read(address) == 0x10155
+
+
 def test_counters_wrap_and_clear_on_write():
     router = enabled_router()
     router.ports[0].counters[rm.PARITY_ERRORS] = 0xFFFF
diff -ruN a/rtl/port_registers.sv b/rtl/port_registers.sv
--- a/rtl/port_registers.sv
+++ b/rtl/port_registers.sv
@@ -151,13 +151,13 @@
     double_event_index <= double_index;
   end
 
-  // Hold the index of the last double error
+  // Hold the index of the first double error
   assign status_clear = write_request && (offset == ECC_STATUS);
 
   // Run the clock during reset, as config_register does
   clock_gate u_status_gate (
     .clk      (clk),
-    .enable   (status_clear || double_event || !rst_n),
+    .enable   (status_clear || (double_event && !status_seen) || !rst_n),
     .scan_en  (scan_en),
     .gated_clk(status_clk)
   );
diff -ruN a/tb/route_scoreboard.sv b/tb/route_scoreboard.sv
--- a/tb/route_scoreboard.sv
+++ b/tb/route_scoreboard.sv
@@ -260,7 +260,9 @@
     outcome = secded_decode(stored[port][index], data);
     if (outcome == 2) begin
       counter[port][2]++;
-      ecc_status[port] = {1'b1, 6'd0, 10'(index)};
+
+      // Keep the first double error until ECC_STATUS is cleared
+      if (!ecc_status[port][16]) ecc_status[port] = {1'b1, 6'd0, 10'(index)};
       return;
     end
     if (outcome == 1) counter[port][1]++;
diff -ruN a/tb/spike_router_tb.sv b/tb/spike_router_tb.sv
--- a/tb/spike_router_tb.sv
+++ b/tb/spike_router_tb.sv
@@ -14,6 +14,7 @@
   localparam int READY_ALWAYS = 0;
   localparam int READY_RANDOM = 1;
   localparam int READY_HELD = 2;
+  localparam int RACE_OFFSETS = 16;
 
   // Drive the router clock
   logic clk_router;
@@ -761,12 +762,13 @@
   logic [35:0] stimulus_lines[8192];
   logic [35:0] expected_lines[8192];
   logic [47:0] counter_lines[1024];
+  string vector_folder;
 
   function automatic bit vector_file(input string name);
     int handle;
-    handle = $fopen({"tests/cases/routing/", name}, "r");
+    handle = $fopen({vector_folder, "/", name}, "r");
     if (handle == 0) begin
-      fail($sformatf("vector file tests/cases/routing/%s is missing", name));
+      fail($sformatf("vector file %s/%s is missing", vector_folder, name));
       return 0;
     end
     $fclose(handle);
@@ -778,6 +780,9 @@
     int lines;
     bit present;
     logic [31:0] value;
+
+    // Read the vectors from tests/cases/routing, or from the folder that +vector_folder names
+    if (!$value$plusargs("vector_folder=%s", vector_folder)) vector_folder = "tests/cases/routing";
     present = vector_file("table.hex") & vector_file("registers.hex") & vector_file("stimulus.hex") &
               vector_file("expected.hex") & vector_file("counters.hex");
     if (!present) return;
@@ -786,11 +791,11 @@
     foreach (stimulus_lines[i]) stimulus_lines[i] = '1;
     foreach (expected_lines[i]) expected_lines[i] = '1;
     foreach (counter_lines[i]) counter_lines[i] = '1;
-    $readmemh("tests/cases/routing/table.hex", table_lines);
-    $readmemh("tests/cases/routing/registers.hex", register_lines);
-    $readmemh("tests/cases/routing/stimulus.hex", stimulus_lines);
-    $readmemh("tests/cases/routing/expected.hex", expected_lines);
-    $readmemh("tests/cases/routing/counters.hex", counter_lines);
+    $readmemh({vector_folder, "/table.hex"}, table_lines);
+    $readmemh({vector_folder, "/registers.hex"}, register_lines);
+    $readmemh({vector_folder, "/stimulus.hex"}, stimulus_lines);
+    $readmemh({vector_folder, "/expected.hex"}, expected_lines);
+    $readmemh({vector_folder, "/counters.hex"}, counter_lines);
 
     // Program tables, with CONTROL.raw around raw entries
     lines = 0;
@@ -1693,7 +1698,7 @@
     $display("errors: counters clear on write, one at a time");
     clear_one_by_one();
 
-    // Check the index of the last double error
+    // Check the index of the first double error
     for (int port = 0; port < PORTS; port++) begin
       send(port, make_event(15'd9, {6'd0, 10'(double_index[port][3])}));
       send(port, make_event(15'd9, {6'd0, 10'(double_index[port][1])}));
@@ -1764,6 +1769,240 @@
     check_counters();
   endtask
 
+  // Read ECC_STATUS of one window against the value a step expects, and the scoreboard against it too
+  task automatic status_expect(input int port, input logic [16:0] expected, input string step);
+    logic [31:0] data;
+    logic [31:0] predicted;
+    bit defined;
+    bus_read(register_address(port, ECC_STATUS), data);
+    predicted = u_scoreboard.read_value(register_address(port, ECC_STATUS), defined);
+    if (data !== {15'd0, expected}) begin
+      fail($sformatf("%s: %s ECC_STATUS reads %h, expected %h", step, port_name(port), data, {15'd0, expected}));
+    end
+    if (predicted !== {15'd0, expected}) begin
+      fail($sformatf("%s: %s scoreboard gives ECC_STATUS %h, expected %h", step, port_name(port), predicted,
+                     {15'd0, expected}));
+    end
+  endtask
+
+  function automatic logic [16:0] first_error(input int index);
+    return {1'b1, 6'd0, 10'(index)};
+  endfunction
+
+  // Wait for a fabric edge that falls a set time after a router edge
+  // A transfer started there reaches the router domain at the same router edge in every trial.
+  task automatic align_to_router(input realtime phase);
+    realtime offset;
+    do begin
+      @(posedge clk_fabric);
+      offset = $realtime - router_edge;
+    end while (offset < phase || offset >= phase + 0.5);
+  endtask
+
+  // Clear ECC_STATUS while two double errors arrive on consecutive cycles, offset router edges after the write starts
+  task automatic clear_race(input int port, input int offset, input int first, input int second,
+                            output logic [31:0] status);
+    align_to_router(1.0);
+    fork
+      bus_write(register_address(port, ECC_STATUS), $urandom);
+      begin
+        router_cycles(offset);
+        send(port, make_event(15'd3, {6'($urandom), 10'(first)}));
+        send(port, make_event(15'd3, {6'($urandom), 10'(second)}));
+      end
+    join
+    wait_drained(200);
+    bus_read(register_address(port, ECC_STATUS), status);
+  endtask
+
+  // Check that ECC_STATUS holds the first double error since a reset or the last write
+  task automatic test_ecc_first();
+    int indices[$];
+    int doubles[int][$];
+    int clean[int][$];
+    logic [63:0] word;
+    logic [4:0] mask;
+    logic [31:0] status;
+    logic [14:0] base;
+    int position;
+    int other;
+    int polls;
+    int stage;
+    int same_offset;
+    string trail;
+    int index;
+
+    $display("ecc_first: planting five double errors and three clean entries in every table");
+    for (int port = 0; port < PORTS; port++) begin
+      pick_indices(8, indices);
+
+      // Give the local port's first double error index 0, whose status differs from a clear one in bit 16 alone
+      if (port == LOCAL && !u_scoreboard.known[LOCAL][0]) begin
+        foreach (indices[i]) if (indices[i] == 0) indices[i] = indices[0];
+        indices[0] = 0;
+      end
+      bus_write(register_address(port, CONTROL), 1);
+      for (int i = 0; i < 5; i++) begin
+        word = secded_encode(entry_data(16'($urandom), 5'($urandom_range(31, 1)), 8'($urandom)));
+        position = $urandom_range(63, 0);
+        do other = $urandom_range(63, 0); while (other == position);
+        word[position] ^= 1'b1;
+        word[other] ^= 1'b1;
+        program_raw(port, indices[i], word);
+        doubles[port].push_back(indices[i]);
+      end
+      bus_write(register_address(port, CONTROL), 0);
+      for (int i = 5; i < 8; i++) begin
+        mask = 5'($urandom_range(31, 1));
+        mask[port] = 0;
+        if (mask == 0) mask = 5'(1 << ((port + 1) % PORTS));
+        program_entry(port, indices[i], 16'($urandom), mask, 8'($urandom));
+        clean[port].push_back(indices[i]);
+      end
+    end
+    set_enables(5'h1F);
+    clear_counters();
+    for (int port = 0; port < PORTS; port++) status_expect(port, 17'd0, "after a clear");
+
+    // Send two double errors, then three more among clean events, with no clear between
+    $display("ecc_first: two double errors at each port, then three more");
+    for (int port = 0; port < PORTS; port++) begin
+      send(port, make_event(15'd10, {6'($urandom), 10'(doubles[port][0])}));
+      send(port, make_event(15'd11, {6'($urandom), 10'(doubles[port][1])}));
+    end
+    wait_drained(500);
+    for (int port = 0; port < PORTS; port++) status_expect(port, first_error(doubles[port][0]), "two double errors");
+    for (int port = 0; port < PORTS; port++) begin
+      send(port, make_event(15'd20, {6'($urandom), 10'(clean[port][0])}));
+      send(port, make_event(15'd21, {6'($urandom), 10'(doubles[port][2])}));
+      send(port, make_event(15'd22, {6'($urandom), 10'(doubles[port][3])}));
+      send(port, make_event(15'd23, {6'($urandom), 10'(clean[port][1])}));
+      send(port, make_event(15'd24, {6'($urandom), 10'(doubles[port][1])}));
+    end
+    wait_drained(500);
+    for (int port = 0; port < PORTS; port++) status_expect(port, first_error(doubles[port][0]), "five double errors");
+    check_counters();
+
+    // Poll every window while double errors keep arriving, as a polling driver does
+    $display("ecc_first: reads while double errors keep arriving");
+    all_gaps(70);
+    for (int port = 0; port < PORTS; port++) begin
+      for (int i = 0; i < 60; i++) begin
+        if (i % 2 == 0) send(port, make_event(15'(30 + i), {6'($urandom), 10'(doubles[port][1 + (i / 2) % 4])}));
+        else send(port, make_event(15'(30 + i), {6'($urandom), 10'(clean[port][(i / 2) % 3])}));
+      end
+    end
+    polls = 0;
+    while (total_backlog() != 0) begin
+      status_expect(polls % PORTS, first_error(doubles[polls % PORTS][0]), "read during a burst");
+      polls++;
+    end
+    wait_drained(2000);
+    all_gaps(0);
+    $display("ecc_first: %0d reads during the burst", polls);
+    for (int port = 0; port < PORTS; port++) status_expect(port, first_error(doubles[port][0]), "after the burst");
+
+    // Clear two windows, which leaves the other three, then the rest
+    $display("ecc_first: clear, then a new first error");
+    bus_write(register_address(0, ECC_STATUS), $urandom);
+    bus_write(register_address(2, ECC_STATUS), $urandom);
+    for (int port = 0; port < PORTS; port++) begin
+      status_expect(port, (port == 0 || port == 2) ? 17'd0 : first_error(doubles[port][0]), "after a clear of two windows");
+    end
+    bus_write(register_address(1, ECC_STATUS), $urandom);
+    bus_write(register_address(3, ECC_STATUS), $urandom);
+    bus_write(register_address(LOCAL, ECC_STATUS), $urandom);
+    for (int port = 0; port < PORTS; port++) begin
+      send(port, make_event(15'd100, {6'($urandom), 10'(clean[port][2])}));
+      send(port, make_event(15'd101, {6'($urandom), 10'(clean[port][0])}));
+    end
+    wait_drained(500);
+    for (int port = 0; port < PORTS; port++) status_expect(port, 17'd0, "clean events after a clear");
+    for (int port = 0; port < PORTS; port++) begin
+      send(port, make_event(15'd110, {6'($urandom), 10'(doubles[port][3])}));
+      send(port, make_event(15'd111, {6'($urandom), 10'(doubles[port][2])}));
+      send(port, make_event(15'd112, {6'($urandom), 10'(doubles[port][0])}));
+    end
+    wait_drained(500);
+    for (int port = 0; port < PORTS; port++) status_expect(port, first_error(doubles[port][3]), "new first error after a clear");
+
+    // Reset the router domain, which clears every window, then record a new first error
+    $display("ecc_first: router reset, then a new first error");
+    router_reset(RESET_LENGTH);
+    wait_router_ready(20);
+    router_cycles(30);
+    set_enables(5'h1F);
+    for (int port = 0; port < PORTS; port++) status_expect(port, 17'd0, "after a router reset");
+    for (int port = 0; port < PORTS; port++) begin
+      send(port, make_event(15'd120, {6'($urandom), 10'(doubles[port][4])}));
+      send(port, make_event(15'd121, {6'($urandom), 10'(doubles[port][1])}));
+    end
+    wait_drained(500);
+    for (int port = 0; port < PORTS; port++) status_expect(port, first_error(doubles[port][4]), "first error after a router reset");
+    check_counters();
+
+    // Move two double errors, first and second, across the clear one edge at a time
+    // Until first meets the clear it is recorded and then cleared, so ECC_STATUS reads zero. In the edge of the
+    // clear the write wins and second becomes the first error. From then on first is held.
+    $display("ecc_first: a clear in the same cycle as a double error, at every window");
+    for (int port = 0; port < PORTS; port++) begin
+      stage = 0;
+      same_offset = -1;
+      trail = "";
+      for (int offset = 0; offset <= RACE_OFFSETS; offset++) begin
+        clear_race(port, offset, doubles[port][1], doubles[port][2], status);
+        u_scoreboard.ecc_status[port] = status[16:0];
+        if (status === 32'd0) trail = {trail, " 0"};
+        else if (status === {15'd0, first_error(doubles[port][1])}) trail = {trail, " first"};
+        else if (status === {15'd0, first_error(doubles[port][2])}) trail = {trail, " second"};
+        else trail = {trail, $sformatf(" %h", status)};
+        if (stage == 0 && status === {15'd0, first_error(doubles[port][2])}) begin
+          stage = 1;
+          same_offset = offset;
+        end else if (stage != 0 && status === {15'd0, first_error(doubles[port][1])}) begin
+          stage = 2;
+        end else if (stage != 0 || status !== 32'd0) begin
+          fail($sformatf("clear race at %s, offset %0d: ECC_STATUS reads %h after %s", port_name(port), offset, status,
+                         (stage == 0) ? "only cleared trials" : "the trial in the cycle of the clear"));
+          stage = 3;
+          break;
+        end
+      end
+      $display("ecc_first: %s after the clear, by offset:%s", port_name(port), trail);
+      if (stage == 2) begin
+        $display("ecc_first: %s clear and double error in the same cycle at offset %0d, the write wins", port_name(port),
+                 same_offset);
+      end else if (stage != 3) begin
+        fail($sformatf("clear race at %s: offsets 0 to %0d never showed the write winning over a double error in its cycle",
+                       port_name(port), RACE_OFFSETS));
+      end
+    end
+    check_counters();
+
+    // Send random bursts, several double errors between reads and clears, and let the scoreboard judge each window
+    $display("ecc_first: random bursts of double errors between reads and clears");
+    all_gaps(30);
+    all_ready(READY_RANDOM, 70);
+    for (int round = 0; round < 8; round++) begin
+      base = 15'($urandom);
+      for (int port = 0; port < PORTS; port++) begin
+        for (int i = $urandom_range(16, 0); i > 0; i--) begin
+          if ($urandom_range(2, 0) == 0) index = doubles[port][$urandom_range(4, 0)];
+          else index = clean[port][$urandom_range(2, 0)];
+          send(port, make_event(base + 15'($urandom_range(20, 0)), {6'($urandom), 10'(index)}));
+        end
+      end
+      wait_drained(3000);
+      check_counters();
+      for (int port = 0; port < PORTS; port++) begin
+        if ($urandom_range(1, 0) == 0) bus_write(register_address(port, ECC_STATUS), $urandom);
+      end
+    end
+    all_gaps(0);
+    all_ready(READY_ALWAYS, 100);
+    check_counters();
+  endtask
+
   // Check steering, empty masks and U-turns
   task automatic test_steering();
     int indices[$];
@@ -3171,24 +3410,36 @@
     test_done = 0;
   end
 
-  initial begin @(test_start); if (test == "workload") begin known_test = 1; test_workload(); test_done = 1; end end
-  initial begin @(test_start); if (test == "multicast") begin known_test = 1; test_multicast(); test_done = 1; end end
-  initial begin @(test_start); if (test == "vectors") begin known_test = 1; test_vectors(); test_done = 1; end end
-  initial begin @(test_start); if (test == "merge_order") begin known_test = 1; test_merge_order(); test_done = 1; end end
-  initial begin @(test_start); if (test == "errors") begin known_test = 1; test_errors(); test_done = 1; end end
-  initial begin @(test_start); if (test == "steering") begin known_test = 1; test_steering(); test_done = 1; end end
-  initial begin @(test_start); if (test == "table_access") begin known_test = 1; test_table_access(); test_done = 1; end end
-  initial begin @(test_start); if (test == "disable") begin known_test = 1; test_disable(); test_done = 1; end end
-  initial begin @(test_start); if (test == "router_reset") begin known_test = 1; test_router_reset(); test_done = 1; end end
-  initial begin @(test_start); if (test == "fabric_reset") begin known_test = 1; test_fabric_reset(); test_done = 1; end end
-  initial begin @(test_start); if (test == "both_resets") begin known_test = 1; test_both_resets(); test_done = 1; end end
-  initial begin @(test_start); if (test == "ahb") begin known_test = 1; test_ahb(); test_done = 1; end end
+  always @(test_start) begin if (test == "workload") begin known_test = 1; test_workload(); test_done = 1; end end
+  always @(test_start) begin if (test == "multicast") begin known_test = 1; test_multicast(); test_done = 1; end end
+  always @(test_start) begin if (test == "vectors") begin known_test = 1; test_vectors(); test_done = 1; end end
+  always @(test_start) begin if (test == "merge_order") begin known_test = 1; test_merge_order(); test_done = 1; end end
+  always @(test_start) begin if (test == "errors") begin known_test = 1; test_errors(); test_done = 1; end end
+  always @(test_start) begin if (test == "steering") begin known_test = 1; test_steering(); test_done = 1; end end
+  always @(test_start) begin if (test == "table_access") begin known_test = 1; test_table_access(); test_done = 1; end end
+  always @(test_start) begin if (test == "disable") begin known_test = 1; test_disable(); test_done = 1; end end
+  always @(test_start) begin if (test == "router_reset") begin known_test = 1; test_router_reset(); test_done = 1; end end
+  always @(test_start) begin if (test == "fabric_reset") begin known_test = 1; test_fabric_reset(); test_done = 1; end end
+  always @(test_start) begin if (test == "both_resets") begin known_test = 1; test_both_resets(); test_done = 1; end end
+  always @(test_start) begin if (test == "ahb") begin known_test = 1; test_ahb(); test_done = 1; end end
+  always @(test_start) begin if (test == "ecc_first") begin known_test = 1; test_ecc_first(); test_done = 1; end end
 
-  // Run one test
+  // Run the tests that +test names, one after another where it lists several (errors,ecc_first)
   initial begin
+    string tests;
+    string names[$];
+    int start;
     int seed;
     int total;
-    if (!$value$plusargs("test=%s", test)) test = "workload";
+    if (!$value$plusargs("test=%s", tests)) tests = "workload";
+    start = 0;
+    for (int i = 0; i <= tests.len(); i++) begin
+      if (i == tests.len() || tests[i] == ",") begin
+        names.push_back(tests.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+    test = names[0];
     rst_router_n = (test == "both_resets");
     rst_fabric_n = (test == "both_resets");
     test_mode = 0;
@@ -3196,21 +3447,27 @@
     scan_in = '0;
 
     // Let every other process set its defaults first
+    // The seed comes from the first test's name, so that it starts as it does alone.
     #0.1;
     seed = 1;
     for (int i = 0; i < test.len(); i++) seed = seed * 31 + int'(test[i]);
     void'($value$plusargs("seed=%d", seed));
     void'($urandom(seed));
-    $display("bench: test %s, seed %0d, router period %0.3f ns", test, seed, router_period);
+    $display("bench: test %s, seed %0d, router period %0.3f ns", tests, seed, router_period);
     if (test != "both_resets") begin
       start_up(RESET_LENGTH);
       u_ahb.idle_check = 1;
     end
-    known_test = 0;
-    ->test_start;
-    #1;
-    if (!known_test) fail($sformatf("unknown test %s", test));
-    wait (test_done);
+    foreach (names[i]) begin
+      test = names[i];
+      if (i > 0) $display("bench: test %s follows", test);
+      known_test = 0;
+      test_done = 0;
+      ->test_start;
+      #1;
+      if (!known_test) fail($sformatf("unknown test %s", test));
+      wait (test_done);
+    end
 
     total = errors + u_ahb.errors + u_scoreboard.errors + sink_errors();
     $display("FIGURE cycles %0d", cycle);
diff -ruN a/tests/cases/routing/counters.hex b/tests/cases/routing/counters.hex
--- a/tests/cases/routing/counters.hex
+++ b/tests/cases/routing/counters.hex
@@ -1,5 +1,5 @@
 // Generated by model/make_vectors.py from the reference model. Do not edit this file.
-C010000101BB
+C010000103E3
 C02000000003
 C02400000004
 C02800000004
@@ -13,7 +13,7 @@
 C42C00000000
 C43000000005
 C43400000000
-C81000010258
+C81000010324
 C82000000003
 C82400000005
 C82800000005
