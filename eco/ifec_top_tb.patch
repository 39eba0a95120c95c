--- tb/ifec_top_tb.sv
+++ tb/ifec_top_tb.sv
@@ -32,6 +32,7 @@
   localparam real AHB_DRIVE_DELAY = 0.1;
   localparam real HCLK_PERIOD = 2.0;
   localparam real WATCHDOG_NS = 60000.0;
+  localparam real SLOW_CORE_PERIOD = 40.0;
   localparam int WORDS_MAX = 16384;
   localparam int GROUPS_MAX = WORDS_MAX / 5;
   localparam int OTHER_LIMIT = SCORE_LIMIT_RESET <= SCORE_CEILING - 4 ? SCORE_LIMIT_RESET + 4
@@ -47,7 +48,7 @@
   localparam logic [11:0] STATUS_ADDR = 12'h010;
   localparam logic [11:0] COUNTER_BASE = 12'h100;
   localparam logic [11:0] COUNTER_STRIDE = 12'h020;
-  localparam logic [31:0] ID_VALUE = {16'h1FEC, 8'h01, 8'(TEST_PATTERNS)};
+  localparam logic [31:0] ID_VALUE = {16'h1FEC, 8'h02, 8'(TEST_PATTERNS)};
   localparam logic [7:0] MAP_IDENTITY = LANE_MAP_RESET;
 
   localparam logic [1:0] IDLE = 2'b00;
@@ -261,6 +262,8 @@
   longint hrise_hclk = 0;
   int ring_waits = -1;
   int snapshot_done_count [LANES];
+  bit snapshot_refused = 0;
+  bit core_slowed = 0;
 
   // counters
   longint holding [LANES][KINDS];
@@ -1125,6 +1128,7 @@
       end
     end
     holding_known = '1;
+    snapshot_refused = 0;
     if (snapshot_inflight) begin
       snapshot_lost = 1;
     end
@@ -1245,10 +1249,20 @@
       for (int lane = 0; lane < LANES; lane++) begin
         snapshot_done_count[lane] = word_count[lane];
       end
-      if (response.waits > SNAPSHOT_WAITS) begin
+      // the bound holds with both clocks at their rates
+      if (response.waits > SNAPSHOT_WAITS && !core_slowed) begin
         fail($sformatf("SNAPSHOT took %0d hclk cycles", response.waits + 1));
       end
     end
+
+    // STATUS[3] against the last response to a write at the SNAPSHOT word, a refusal of its form included
+    if (register_access && well_formed && !request.write && request.addr == STATUS_ADDR && !response.error
+        && (response.rdata[31:4] !== '0 || response.rdata[3] !== snapshot_refused)) begin
+      fail($sformatf("STATUS reads 0x%08h, snapshot_refused should be %0d", response.rdata, snapshot_refused));
+    end
+    if (register_access && request.write && request.addr[11:2] == SNAPSHOT_ADDR[11:2]) begin
+      snapshot_refused = response.error;
+    end
     if (is_config_write(request) && !response.error) begin
       if (request.addr == MAP_ADDR) begin
         reg_map = request.wdata[7:0];
@@ -2965,6 +2979,327 @@
     final_snapshot("minimum resets");
   endtask
 
+  // snapshot_refused
+
+  function automatic void empty_holding();
+    for (int lane = 0; lane < LANES; lane++) begin
+      for (int kind = 0; kind < KINDS; kind++) begin
+        holding[lane][kind] = 0;
+      end
+    end
+    holding_known = '1;
+  endfunction
+
+  // a new core_clk period, in use from the second edge on
+  task automatic core_clock_period(real period, bit slowed);
+    if (slowed) begin
+      core_slowed = 1;
+    end
+    core_period = period;
+    core_cycles(2);
+    core_slowed = slowed;
+  endtask
+
+  function automatic ahb_request_t malformed_snapshot(int variant);
+    ahb_request_t request = word_request(1, SNAPSHOT_ADDR, 32'(random64()));
+    case (variant % 6)
+      0, 1, 2: request.addr = SNAPSHOT_ADDR + 12'(variant % 6 + 1);
+      3: request.size = 3'b000;
+      4: request.size = 3'b001;
+      default: request.size = 3'b011;
+    endcase
+    return request;
+  endfunction
+
+  // writes posted together, each followed on the bus by the next, with a STATUS read behind each or behind the
+  // last. No traffic runs in these cases, so a copy holds no event.
+  task automatic flag_sequence(ahb_request_t writes [$], bit refused [$], bit status_each, string what);
+    ahb_response_t response;
+    int seq [$];
+    int seq_status [$];
+    bit copied = 0;
+    foreach (writes[i]) begin
+      seq.push_back(ahb_post(writes[i]));
+      if (status_each || i == writes.size() - 1) begin
+        seq_status.push_back(ahb_post(word_request(0, STATUS_ADDR, '0)));
+      end else begin
+        seq_status.push_back(-1);
+      end
+    end
+    foreach (writes[i]) begin
+      ahb_wait(seq[i], response);
+      if (response.aborted || response.error != refused[i]) begin
+        fail($sformatf("%s: write %0d at 0x%03h of size %0d gave %s", what, i, writes[i].addr, writes[i].size,
+                       response.aborted ? "no response" : response.error ? "ERROR" : "OKAY"));
+      end
+      copied |= !response.error && writes[i].addr == SNAPSHOT_ADDR && writes[i].size == WORD;
+      if (seq_status[i] >= 0) begin
+        ahb_wait(seq_status[i], response);
+        if (response.error || response.rdata[3] !== refused[i]) begin
+          fail($sformatf("%s: STATUS 0x%08h right after write %0d", what, response.rdata, i));
+        end
+      end
+    end
+    snapshot_inflight = 0;
+    if (copied) begin
+      empty_holding();
+    end
+    check_holding_sample(what);
+  endtask
+
+  task automatic flag_write(ahb_request_t request, bit refused, string what);
+    ahb_request_t writes [$];
+    bit outcomes [$];
+    writes.push_back(request);
+    outcomes.push_back(refused);
+    flag_sequence(writes, outcomes, 1, what);
+  endtask
+
+  // accesses next to the SNAPSHOT word, none of which moves the flag
+  task automatic flag_neighbours();
+    logic [11:0] unmapped [7] = '{12'h01C, 12'h02C, 12'h04C, 12'h08C, 12'h20C, 12'h40C, 12'h80C};
+    logic [31:0] rdata;
+    bit error;
+    ahb_request_t request;
+    ahb_response_t response;
+    int seq;
+
+    // reads, two of them refused
+    expect_read(SNAPSHOT_ADDR, 32'h0, "SNAPSHOT");
+    expect_read(ID_ADDR, ID_VALUE, "ID");
+    reg_read(SNAPSHOT_ADDR + 12'h1, rdata, error);
+    request = word_request(0, SNAPSHOT_ADDR, '0);
+    request.size = 3'b000;
+    seq = ahb_post(request);
+    ahb_wait(seq, response);
+
+    // writes to the words one address bit away, and to read-only registers
+    write_ok(ID_ADDR, '1);
+    write_ok(STATUS_ADDR, '1);
+    write_ok(COUNTER_BASE + 12'h00C, '1);
+    write_ok(MAP_ADDR, {24'h0, reg_map});
+    write_ok(LIMIT_ADDR, {26'h0, reg_limit});
+    foreach (unmapped[i]) begin
+      reg_write(unmapped[i], '1, error);
+    end
+    read_status(rdata);
+  endtask
+
+  task automatic run_snapshot_flag();
+    real rated_period = core_period;
+    logic [31:0] status;
+    bit error;
+    ahb_request_t writes [$];
+    bit refused [$];
+    ahb_response_t first;
+    ahb_response_t between;
+    ahb_response_t second;
+    ahb_response_t response;
+    ahb_response_t map_response;
+    int seq_map;
+    int seq_first;
+    int seq_between;
+    int seq_second;
+    int seq_status;
+    int tries;
+
+    // holding registers loaded, flag clear
+    power_on(40, 20, MAP_IDENTITY, SCORE_LIMIT_RESET);
+    profile = HEAVY;
+    aligned = 1;
+    start_every_group = 1;
+    duty = FULL;
+    start_traffic();
+    core_cycles(150);
+    stop_traffic();
+    drain();
+    final_snapshot("before the flag cases");
+    expect_read(STATUS_ADDR, 32'h4, "STATUS before any refusal");
+    flag_neighbours();
+
+    // refusal in a core reset, with the STATUS read right behind it
+    core_reset_begin();
+    core_cycles(CORE_RESET_MIN);
+    read_status(status);
+    if (status[0] !== 1'b1) begin
+      fail($sformatf("STATUS 0x%08h in a core reset", status));
+    end
+    flag_write(word_request(1, SNAPSHOT_ADDR, '0), 1, "SNAPSHOT in a core reset");
+    check_holding("holding registers after a SNAPSHOT in a core reset");
+    flag_neighbours();
+
+    // the flag stays set while the core leaves reset, with a refused SNAPSHOT as the last transfer
+    reg_write(SNAPSHOT_ADDR, '0, error);
+    snapshot_inflight = 0;
+    if (!error) begin
+      fail("second SNAPSHOT in a core reset gave OKAY");
+    end
+    core_reset_end();
+    core_cycles(ACCEPT_CYCLE + 40);
+    read_status(status);
+    settle_config();
+
+    // an OKAY SNAPSHOT clears it, and a core reset alone leaves it clear
+    flag_write(word_request(1, SNAPSHOT_ADDR, '0), 0, "SNAPSHOT after a core reset");
+    check_holding("holding registers after a SNAPSHOT following a core reset");
+    flag_neighbours();
+    core_reset(CORE_RESET_MIN + random_below(32));
+    core_cycles(ACCEPT_CYCLE + 40);
+    read_status(status);
+    settle_config();
+
+    // refusal when not configured
+    // At the slow core clock the configuration word needs two core edges to arrive after the core reset state
+    // falls, which leaves time for a SNAPSHOT behind the STATUS read that shows the fall.
+    core_reset_begin();
+    core_cycles(CORE_RESET_MIN);
+    core_clock_period(SLOW_CORE_PERIOD, 1);
+    core_reset_end();
+    tries = 0;
+    do begin
+      read_status(status);
+      tries++;
+    end while (status[0] && tries < 100);
+    if (status[0] || status[2]) begin
+      fail($sformatf("STATUS 0x%08h, the core was never seen out of reset and not configured", status));
+    end else begin
+      flag_write(word_request(1, SNAPSHOT_ADDR, '0), 1, "SNAPSHOT before the configuration arrived");
+    end
+    core_clock_period(rated_period, 0);
+    settle_config();
+    flag_write(word_request(1, SNAPSHOT_ADDR, '0), 0, "SNAPSHOT once configured");
+
+    // refusal in the reply
+    // The core reset starts after the SNAPSHOT has left for the core and before the next slow core edge can
+    // sample it.
+    core_clock_period(SLOW_CORE_PERIOD, 1);
+    seq_first = ahb_post(word_request(1, SNAPSHOT_ADDR, '0));
+    seq_status = ahb_post(word_request(0, STATUS_ADDR, '0));
+    #(0.75 * SLOW_CORE_PERIOD);
+    core_rst_n = 1'b0;
+    core_reset_asserted();
+    ahb_wait(seq_first, first);
+    ahb_wait(seq_status, response);
+    snapshot_inflight = 0;
+    if (!first.error) begin
+      fail("SNAPSHOT gave OKAY with the core reset ahead of the core's first look at it");
+    end
+    if (response.rdata[3] !== 1'b1) begin
+      fail($sformatf("STATUS 0x%08h right after a SNAPSHOT refused in the reply", response.rdata));
+    end
+    core_clock_period(rated_period, 0);
+    check_holding_sample("holding registers after a SNAPSHOT refused in the reply");
+    core_cycles(CORE_RESET_MIN);
+    read_status(status);
+    core_reset_end();
+    settle_config();
+
+    // hresetn alone clears it, seen by a read in the first cycle after
+    hreset_hold = HCLK_RESET_MIN;
+    wait (hresetn === 1'b0);
+    seq_status = ahb_post(word_request(0, STATUS_ADDR, '0));
+    wait (hresetn === 1'b1);
+    if (issued_hclk[seq_status] != hclk_cycle) begin
+      fail("STATUS read did not start in the first cycle after hresetn");
+    end
+    ahb_wait(seq_status, response);
+    if (response.error || response.rdata[3] !== 1'b0) begin
+      fail($sformatf("STATUS 0x%08h in the first cycle after hresetn", response.rdata));
+    end
+    settle_config();
+
+    // refusal behind a configuration transfer, the core reset starting before the core can sample either
+    core_clock_period(SLOW_CORE_PERIOD, 1);
+    seq_map = ahb_post(word_request(1, MAP_ADDR, {24'h0, reg_map}));
+    seq_first = ahb_post(word_request(1, SNAPSHOT_ADDR, '0));
+    seq_status = ahb_post(word_request(0, STATUS_ADDR, '0));
+    #(0.75 * SLOW_CORE_PERIOD);
+    core_rst_n = 1'b0;
+    core_reset_asserted();
+    ahb_wait(seq_map, map_response);
+    ahb_wait(seq_first, first);
+    ahb_wait(seq_status, response);
+    snapshot_inflight = 0;
+    if (map_response.error || !first.error) begin
+      fail($sformatf("LANE_MAP write and SNAPSHOT behind it gave %s and %s with the core reset ahead of both",
+                     map_response.error ? "ERROR" : "OKAY", first.error ? "ERROR" : "OKAY"));
+    end
+    if (response.rdata[3] !== 1'b1) begin
+      fail($sformatf("STATUS 0x%08h right after a SNAPSHOT refused behind a configuration transfer", response.rdata));
+    end
+    core_clock_period(rated_period, 0);
+    check_holding_sample("holding registers after a SNAPSHOT refused behind a configuration transfer");
+    core_cycles(CORE_RESET_MIN);
+    core_reset_end();
+    settle_config();
+
+    // both resets together clear it
+    flag_write(malformed_snapshot(random_below(6)), 1, "malformed SNAPSHOT before both resets");
+    fork
+      core_reset(CORE_RESET_MIN + random_below(16));
+      begin
+        core_cycles(random_below(CORE_RESET_MIN));
+        hreset_pulse(HCLK_RESET_MIN);
+      end
+    join
+    read_status(status);
+    settle_config();
+
+    // malformed writes at the SNAPSHOT word, back to back with SNAPSHOTs
+    for (int variant = 0; variant < 6; variant++) begin
+      ahb_request_t good = word_request(1, SNAPSHOT_ADDR, 32'(random64()));
+      ahb_request_t bad = malformed_snapshot(variant);
+      writes.delete();
+      refused.delete();
+      if (variant % 3 == 2) begin
+        writes.push_back(good);
+        refused.push_back(0);
+      end
+      writes.push_back(bad);
+      refused.push_back(1);
+      if (variant % 3 != 2) begin
+        writes.push_back(good);
+        refused.push_back(0);
+      end
+      flag_sequence(writes, refused, variant % 3 == 0, $sformatf("malformed SNAPSHOT %0d", variant));
+    end
+
+    // OKAY then ERROR back to back, the core reset starting as the bus completes the first
+    for (int round = 0; round < 2; round++) begin
+      seq_first = ahb_post(word_request(1, SNAPSHOT_ADDR, '0));
+      seq_between = round == 1 ? ahb_post(word_request(0, STATUS_ADDR, '0)) : -1;
+      seq_second = ahb_post(word_request(1, SNAPSHOT_ADDR, '0));
+      seq_status = ahb_post(word_request(0, STATUS_ADDR, '0));
+      ahb_wait(seq_first, first);
+      if (round == 1) begin
+        ahb_wait(seq_between, between);
+        if (between.rdata[3] !== 1'b0) begin
+          fail($sformatf("STATUS 0x%08h right after a SNAPSHOT with OKAY", between.rdata));
+        end
+      end
+      core_rst_n = 1'b0;
+      core_reset_asserted();
+      ahb_wait(seq_second, second);
+      ahb_wait(seq_status, response);
+      snapshot_inflight = 0;
+      if (first.error || !second.error) begin
+        fail($sformatf("SNAPSHOTs across the start of a core reset gave %s then %s", first.error ? "ERROR" : "OKAY",
+                       second.error ? "ERROR" : "OKAY"));
+      end
+      if (response.rdata[3] !== 1'b1) begin
+        fail($sformatf("STATUS 0x%08h right after a SNAPSHOT refused in a core reset", response.rdata));
+      end
+      empty_holding();
+      check_holding_sample("holding registers after SNAPSHOTs across the start of a core reset");
+      core_cycles(CORE_RESET_MIN);
+      core_reset_end();
+      settle_config();
+    end
+
+    final_snapshot("after the flag cases");
+    expect_read(STATUS_ADDR, 32'h4, "STATUS after a SNAPSHOT with OKAY");
+  endtask
+
 
   initial begin
     void'($value$plusargs("period_ns=%f", core_period));
@@ -3055,6 +3390,7 @@
       "snapshot_reset": run_snapshot_reset();
       "ahb": run_ahb();
       "min_reset": run_min_reset();
+      "snapshot_flag": run_snapshot_flag();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
