--- a/tb/axi_memory.sv
+++ b/tb/axi_memory.sv
@@ -32,12 +32,15 @@
   logic [67:0] range_words [0:MAX_RANGES-1];   // top nibble marks an unused line
   int range_count;
   bit all_errors;                               // every beat answers SLVERR
+  bit decerr_beats [logic [31:0]];              // beat addresses that answer DECERR
 
   // SETTINGS
   int latency_min;                              // cycles from AR handshake to first rvalid
   int latency_max;
   int gap_percent;                              // chance of an idle cycle between beats
   int arready_percent;
+  int arready_run_max;                          // arready keeps each drawn level for up to this many cycles
+  int arready_run;
   bit hold_final;                               // keep back the last owed beat
   bit armed;                                    // the first reset has acted
 
@@ -76,6 +79,8 @@
       range_count++;
     end
     all_errors = 1'b0;
+    decerr_beats.delete();
+    arready_run_max = 0;
   endtask
 
   task automatic configure(input int minimum, input int maximum, input int gaps, input int ready);
@@ -98,6 +103,9 @@
   endfunction
 
   function automatic logic [1:0] beat_response(input logic [31:0] address);
+    if (decerr_beats.exists(address)) begin
+      return DECERR;
+    end
     if (address < MEMORY_BASE || address >= MEMORY_BASE + 32'(WORDS * 8)) begin
       return DECERR;
     end
@@ -128,6 +136,8 @@
     latency_max = 16;
     gap_percent = 0;
     arready_percent = 100;
+    arready_run_max = 0;
+    arready_run = 0;
     hold_final = 1'b0;
     armed = 1'b0;
     rvalid = 1'b0;
@@ -221,7 +231,14 @@
       end
       beat_index <= next_index;
 
-      arready <= arready_percent >= 100 || int'($urandom_range(99)) < arready_percent;
+      if (arready_run_max == 0) begin
+        arready <= arready_percent >= 100 || int'($urandom_range(99)) < arready_percent;
+      end else if (arready_run > 1) begin
+        arready_run <= arready_run - 1;
+      end else begin
+        arready <= int'($urandom_range(99)) < arready_percent;
+        arready_run <= 1 + int'($urandom_range(arready_run_max - 1));
+      end
       ar_waiting <= arvalid && !arready;
       ar_address_seen <= araddr;
       ar_length_seen <= arlen;
--- a/tb/spello_tb.sv
+++ b/tb/spello_tb.sv
@@ -27,6 +27,8 @@
   localparam int STATUS_AXI_ERROR = 4;
   localparam int STATUS_ABANDONED = 5;
   localparam int STATUS_BIST_ACTIVE = 6;
+  localparam int STATUS_PLATE_SENT = 7;
+  localparam logic [31:0] STICKY_BITS = 32'h0000_00B8;    // W1C bits of STATUS and their IRQ_ENABLE bits
 
   localparam int LANES = 12;
   localparam logic [31:0] ID_VALUE = {16'h5D1D, 8'h00, 8'(LANES)};
@@ -237,6 +239,10 @@
 
   // SOFTWARE VIEW OF THE REGISTERS
   logic [31:0] shadow [0:255];
+  bit plate_sent;                         // STATUS.plate_sent as the plate stream and the W1C writes give it
+  realtime clk_rise_time;
+  realtime reg_clk_rise_time;
+  realtime tck_fall_time;
 
   // FRAMES STREAMED SINCE THE LAST CORE RESET
   int frames_streamed;
@@ -273,6 +279,17 @@
   bit skip_allowed;                       // candidates may be left unfetched (abandonment)
   longint candidate_cycles_max;
   bit data_seen;
+  bit failing_frames;                     // every candidate of the frames now streamed ends with an error response
+
+  // ERROR RESPONSE LATENCY
+  longint error_cycle;                    // first error beat of the fetching candidate, or -1
+  int error_candidate;
+  int bursts_owed;                        // AR handshakes whose last beat is not yet taken
+  bit ar_valid_before;
+  bit ar_taken_before;
+  longint error_request_latest;           // latest new AR of a candidate after its first error beat, in cycles
+  int error_requests_waiting;             // first error beats taken while an AR waited for arready
+  longint rready_low_cycles;              // axi_rvalid high and axi_rready low
 
   // RESET CHECK STATE
   int core_reset_edges;
@@ -425,7 +442,7 @@
   function automatic logic [31:0] writable_mask(input logic [7:0] address);
     case (address)
       8'h00: return 32'h0000_0001;
-      8'h02: return 32'h0000_0038;
+      8'h02: return 32'h0000_00B8;
       8'h03: return 32'hFFFF_FFF8;
       8'h04: return 32'h0000_FFF8;
       8'h05: return 32'h1FFF_1FFF;
@@ -480,6 +497,9 @@
     if (is_writable(address)) begin
       shadow[address] = data & writable_mask(address);
     end
+    if (address == STATUS && data[STATUS_PLATE_SENT]) begin
+      plate_sent = 1'b0;
+    end
   endtask
 
   task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
@@ -613,6 +633,27 @@
     end
   end
 
+  // PLATE SENT
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      plate_sent <= 1'b0;
+    end else if (plate_valid && plate_ready && plate_last) begin
+      plate_sent <= 1'b1;
+    end
+  end
+
+  always @(posedge clk) begin
+    clk_rise_time = $realtime;
+  end
+
+  always @(posedge reg_clk) begin
+    reg_clk_rise_time = $realtime;
+  end
+
+  always @(negedge tck) begin
+    tck_fall_time = $realtime;
+  end
+
   // FRAME AND CANDIDATE BOOKKEEPING
   function automatic int floor_eighth(input int value);
     return value >= 0 ? value / 8 : -((7 - value) / 8);
@@ -717,6 +758,57 @@
 
   // AR AND R MONITOR
   always @(posedge clk) begin
+    // ERROR RESPONSE LATENCY
+    // A new request is axi_arvalid high after a cycle without it or after a handshake. Once the fetching candidate
+    // has taken its first error beat, none of its bursts may be requested more than two cycles later, and its
+    // header follows the last owed beat. A request with bursts still owed can only be the same candidate's.
+    if (!rst_n) begin
+      error_cycle = -1;
+      bursts_owed = 0;
+    end else if (armed) begin
+      if (axi_arvalid && (!ar_valid_before || ar_taken_before) && error_cycle >= 0) begin
+        automatic bit same = bursts_owed > 0
+            || (burst_pointer < burst_total && candidate_of_burst(burst_pointer) == error_candidate
+                && axi_araddr == burst_address[burst_pointer] && axi_arlen == burst_length[burst_pointer]);
+        if (same && cycle > error_cycle + 2) begin
+          fail($sformatf("AR %h len %0d requested %0d cycles after the first error beat of slot %0d of frame %0d, with %0d bursts owed",
+                         axi_araddr, axi_arlen, cycle - error_cycle, candidate_slot[error_candidate],
+                         candidate_frame[error_candidate], bursts_owed));
+        end
+        if (same && cycle - error_cycle > error_request_latest) begin
+          error_request_latest = cycle - error_cycle;
+        end
+        if (!same) begin
+          error_cycle = -1;
+        end
+      end
+      if (axi_arvalid && axi_arready) begin
+        bursts_owed++;
+      end
+      if (axi_rvalid && axi_rready && axi_rlast) begin
+        bursts_owed--;
+      end
+      if (axi_rvalid && !axi_rready) begin
+        rready_low_cycles++;
+      end
+      if (axi_rvalid && axi_rready && axi_rresp[1] && error_cycle < 0 && fetching >= 0) begin
+        error_cycle = cycle;
+        error_candidate = fetching;
+        if (axi_arvalid && !axi_arready) begin
+          error_requests_waiting++;
+        end
+      end
+      if (plate_valid && plate_ready && !u_plates.in_plate && plate_data[63] && error_cycle >= 0) begin
+        if (bursts_owed != 0) begin
+          fail($sformatf("header of failed slot %0d of frame %0d sent with %0d bursts owed",
+                         candidate_slot[error_candidate], candidate_frame[error_candidate], bursts_owed));
+        end
+        error_cycle = -1;
+      end
+    end
+    ar_valid_before = axi_arvalid;
+    ar_taken_before = axi_arvalid && axi_arready;
+
     if (armed && rst_n && axi_arvalid && axi_arready) begin
       automatic int candidate = -1;
       if (burst_pointer < burst_total && axi_araddr == burst_address[burst_pointer] && axi_arlen == burst_length[burst_pointer]) begin
@@ -834,7 +926,7 @@
         add_candidate(frame, box_words[line][63:0]);
       end
     end
-    u_plates.await_frame(case_frame, frame, u_memory.all_errors, plates);
+    u_plates.await_frame(case_frame, frame, u_memory.all_errors || failing_frames, plates);
     hold_target = plates_awaited;
     plates_awaited += plates;
     frames_streamed++;
@@ -925,7 +1017,8 @@
     check_configuration(what);
   endtask
 
-  // Idle status with the given sticky bits, and reg_irq that follows them.
+  // Idle status with the given sticky bits and with STATUS.plate_sent as the stream left it, and reg_irq that
+  // follows them.
   task automatic check_status_bits(input string what, input bit overflow, input bit error, input bit abandoned);
     logic [31:0] status;
     logic [31:0] expected;
@@ -934,12 +1027,13 @@
     expected[STATUS_LABEL_OVERFLOW] = overflow;
     expected[STATUS_AXI_ERROR] = error;
     expected[STATUS_ABANDONED] = abandoned;
+    expected[STATUS_PLATE_SENT] = plate_sent;
     reg_read(STATUS, status);
     if (status !== expected) begin
       fail($sformatf("%s: STATUS reads %h, expected %h", what, status, expected));
     end
     repeat (4) @(posedge reg_clk);
-    if (reg_irq !== |(status[5:3] & shadow[IRQ_ENABLE][5:3])) begin
+    if (reg_irq !== |(status & shadow[IRQ_ENABLE] & STICKY_BITS)) begin
       fail($sformatf("%s: reg_irq is %b with STATUS %h and IRQ_ENABLE %h", what, reg_irq, status, shadow[IRQ_ENABLE]));
     end
   endtask
@@ -999,6 +1093,110 @@
     run_case(name);
   endtask
 
+  // ERROR RESPONSE LATENCY
+  // Exhaustion's second frame twice, with wider windows, every window pixel an edge point (POINT_THRESHOLD 0) so
+  // that the extractor's queue fills and holds axi_rready low, arready low in stretches so that a burst can wait
+  // in the address slice, and the case's SLVERR ranges replaced by one DECERR beat a candidate. The monitor
+  // holds every candidate to the error latency.
+  task automatic test_error_latency();
+    logic [31:0] errors;
+    logic [31:0] plates;
+    logic [31:0] frames;
+    logic [31:0] status;
+    logic [31:0] margins [0:1];
+    int latencies [0:1];
+    int candidates;
+    margins = '{32'h0000_0006, 32'h0000_0108};
+    latencies = '{20, 8};
+    load_case("exhaustion");
+    u_memory.range_count = 0;
+    u_memory.arready_run_max = 12;
+    write_setup();
+    reg_read(AXI_ERROR_COUNT, errors);
+    reg_read(PLATE_COUNT, plates);
+    reg_read(FRAME_COUNT, frames);
+    reg_write(STATUS, STICKY_BITS);
+    error_request_latest = 0;
+    error_requests_waiting = 0;
+    rready_low_cycles = 0;
+    candidates = 0;
+
+    for (int trial = 0; trial < 2; trial++) begin
+      automatic int first = candidate_total;
+      u_memory.configure(1, latencies[trial], 0, 60);
+      if (trial > 0) begin
+        longint ready_cycle;
+        wait_frame_taken(frames_streamed - 1);
+        ready_cycle = cycle + longint'(frame_width[frames_streamed - 1] / 2 + LINE_GAP);
+        while (cycle < ready_cycle) begin
+          @(posedge clk);
+        end
+      end
+      write_frame_setup(1);
+      reg_write(WINDOW_MARGIN, margins[trial]);
+      reg_write(POINT_THRESHOLD, 32'h0);
+      failing_frames = 1'b1;
+      start_frame(1);
+      failing_frames = 1'b0;
+
+      // The previous frame's candidates fetch until their plates are out, so its DECERR beats stay until then.
+      if (trial > 0) begin
+        wait_frame_plates(frames_streamed - 2, 100000, "failed candidates of the first frame");
+      end
+      u_memory.decerr_beats.delete();
+      for (int candidate = first; candidate < candidate_total; candidate++) begin
+        place_decerr(candidate, trial);
+      end
+      candidates += candidate_total - first;
+    end
+
+    wait_frame_taken(frames_streamed - 1);
+    wait_plates(plates_awaited, 100000, "failed candidates");
+    wait_status(STATUS_IDLE, 1'b1, 20000, "failed candidates");
+    reg_expect(AXI_ERROR_COUNT, errors + 32'(candidates), "candidates with a DECERR");
+    reg_expect(PLATE_COUNT, plates + 32'(candidates), "candidates with a DECERR");
+    reg_expect(FRAME_COUNT, frames + 32'd2, "candidates with a DECERR");
+    reg_read(STATUS, status);
+    if (status[STATUS_AXI_ERROR] !== 1'b1 || status[STATUS_ABANDONED] !== 1'b0) begin
+      fail($sformatf("candidates with a DECERR: STATUS %h, expected axi_error set and abandoned clear", status));
+    end
+    if (error_requests_waiting == 0 || rready_low_cycles == 0) begin
+      fail($sformatf("no error beat met a waiting AR (%0d) or no beat waited on axi_rready (%0d cycles)",
+                     error_requests_waiting, rready_low_cycles));
+    end
+    u_memory.decerr_beats.delete();
+    u_memory.arready_run_max = 0;
+    $display("axi: %0d candidates failed on a DECERR, %0d of them with an AR waiting; axi_rready low for %0d cycles",
+             candidates, error_requests_waiting, rready_low_cycles);
+    $display("axi: bursts of a failed candidate requested at most %0d cycles after its first error beat",
+             error_request_latest);
+  endtask
+
+  // One DECERR beat in a middle beat of the candidate's third or a later burst, placed by candidate and trial.
+  task automatic place_decerr(input int candidate, input int trial);
+    int bursts;
+    int burst;
+    int beats;
+    int beat;
+    bursts = candidate_bursts[candidate];
+    if (bursts < 3) begin
+      fail($sformatf("slot %0d has %0d bursts, too few for an error in its third", candidate_slot[candidate], bursts));
+    end
+    burst = candidate_first_burst[candidate] + 2 + (candidate + trial) % (bursts - 2);
+    beats = int'(burst_length[burst]) + 1;
+    if (beats < 3) begin
+      fail($sformatf("slot %0d reads bursts of %0d beats, too few for an error in a middle beat",
+                     candidate_slot[candidate], beats));
+    end
+    beat = 1 + (candidate + 2 * trial) % (beats - 2);
+    u_memory.decerr_beats[burst_address[burst] + 32'(8 * beat)] = 1'b1;
+  endtask
+
+  task automatic test_axi();
+    test_case_run("axi", 4, 24, 10, 100, 100);
+    test_error_latency();
+  endtask
+
   // The forwarding case shares the labels run, because the bench is held to twelve runs.
   task automatic test_labels();
     test_case_run("labels", 16, 16, 0, 100, 100);
@@ -1185,6 +1383,9 @@
     if (data[STATUS_AXI_ERROR] !== 1'b1) begin
       fail("writing 0 cleared STATUS.axi_error");
     end
+    if (data[STATUS_PLATE_SENT] !== 1'b1) begin
+      fail($sformatf("STATUS.plate_sent clear after plates were sent, or cleared by writing 0 (STATUS %h)", data));
+    end
     reg_write(STATUS, (32'h1 << STATUS_LABEL_OVERFLOW) | (32'h1 << STATUS_ABANDONED));
     reg_read(STATUS, data);
     if (data[STATUS_AXI_ERROR] !== 1'b1) begin
@@ -1196,10 +1397,24 @@
       fail($sformatf("writing 1 did not clear STATUS.axi_error (STATUS %h)", data));
     end
     expect_irq(1'b0, "sticky bit cleared");
+
+    // PLATE SENT
+    reg_expect(STATUS, 32'h81, "STATUS.plate_sent after writes of other W1C bits");
+    reg_write(IRQ_ENABLE, STICKY_BITS & ~(32'h1 << STATUS_PLATE_SENT));
+    expect_irq(1'b0, "STATUS.plate_sent set but not enabled");
+    reg_write(IRQ_ENABLE, 32'h1 << STATUS_PLATE_SENT);
+    expect_irq(1'b1, "STATUS.plate_sent set and enabled");
+    reg_write(STATUS, ~(32'h1 << STATUS_PLATE_SENT));
+    reg_expect(STATUS, 32'h81, "STATUS.plate_sent after writing ones to every other bit");
+    reg_write(STATUS, 32'h1 << STATUS_PLATE_SENT);
+    reg_expect(STATUS, 32'h01, "STATUS.plate_sent after writing 1");
+    expect_irq(1'b0, "STATUS.plate_sent cleared");
     $display("registers: counters, sticky bits, W1C and reg_irq checked");
     test_event_during_write();
+    test_plate_during_access();
     u_memory.all_errors = 1'b0;
     check_configuration("after the W1C checks");
+    test_enable_clear();
   endtask
 
   // A failed candidate's end is timed by holding back its last owed beat, and released while a W1C write of the
@@ -1240,6 +1455,343 @@
     end
   endtask
 
+  // PLATE SENT DURING A STATUS ACCESS
+  // Failed candidates give one-beat plates, which the sink holds back and lets through one at a time, offset clk
+  // cycles after the edge that first sees the access's reg_req. A read at an offset tells whether the plate came
+  // before the access, so the W1C write at the same offset must leave STATUS.plate_sent clear exactly when the read
+  // saw it set: where they meet in one cycle, the plate wins.
+  localparam int FIRST_OFFSET = -3;
+  localparam int LAST_OFFSET = 8;
+
+  task automatic test_plate_during_access();
+    logic [31:0] data;
+    bit read_set [FIRST_OFFSET:LAST_OFFSET];
+    bit before_seen;
+    bit after_seen;
+    int frame;
+    load_case("exhaustion");
+    write_setup();
+    write_frame_setup(1);
+    reg_write(IRQ_ENABLE, 32'h1 << STATUS_PLATE_SENT);
+    u_plates.hold_low = 1'b1;
+    frame = frames_streamed;
+    start_frame(1);
+    wait_frame_taken(frame);
+    before_seen = 1'b0;
+    after_seen = 1'b0;
+    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
+      for (int write = 0; write < 2; write++) begin
+        automatic string what = $sformatf("%s of STATUS with a plate %0d clk cycles after reg_req",
+                                          write ? "W1C write" : "read", offset);
+        reg_write(STATUS, 32'h1 << STATUS_PLATE_SENT);
+        wait_held_plate(what);
+        reg_read(STATUS, data);
+        if (data[STATUS_PLATE_SENT] !== 1'b0) begin
+          fail($sformatf("%s: STATUS.plate_sent set while the plate was held (STATUS %h)", what, data));
+        end
+        expect_irq(1'b0, {what, ", before the plate"});
+        plate_at_access(offset, write, 32'h1 << STATUS_PLATE_SENT, data);
+        if (!write) begin
+          read_set[offset] = data[STATUS_PLATE_SENT];
+          before_seen |= read_set[offset];
+          after_seen |= !read_set[offset];
+        end
+        reg_read(STATUS, data);
+        plate_sent = data[STATUS_PLATE_SENT];
+        if (data[STATUS_PLATE_SENT] !== (write ? !read_set[offset] : 1'b1)) begin
+          fail($sformatf("%s: STATUS.plate_sent reads %0d afterwards, and the read at this offset gave %0d", what,
+                         data[STATUS_PLATE_SENT], read_set[offset]));
+        end
+        expect_irq(data[STATUS_PLATE_SENT], {what, ", afterwards"});
+      end
+      $display("plate_sent: plate %0d clk cycles after reg_req: the read gives %0d, the W1C write leaves %0d", offset,
+               read_set[offset], data[STATUS_PLATE_SENT]);
+    end
+    if (!before_seen || !after_seen) begin
+      fail("the offsets do not reach both sides of the access, so no plate met the W1C write in its cycle");
+    end
+
+    u_plates.hold_low = 1'b0;
+    wait_plates(plates_awaited, 40000, "plates after the W1C offsets");
+    wait_status(STATUS_IDLE, 1'b1, 20000, "plates after the W1C offsets");
+    reg_expect(STATUS, 32'h91, "plates after the W1C offsets");
+    $display("registers: STATUS.plate_sent against W1C writes from %0d to %0d clk cycles passed", FIRST_OFFSET,
+             LAST_OFFSET);
+  endtask
+
+  task automatic wait_held_plate(input string what);
+    int steady;
+    longint deadline;
+    steady = 0;
+    deadline = cycle + 20000;
+    while (steady < 8) begin
+      if (cycle > deadline) begin
+        fail($sformatf("%s: no plate held at the port", what));
+      end
+      @(posedge clk);
+      steady = (plate_valid && !plate_ready && plate_last) ? steady + 1 : 0;
+    end
+  endtask
+
+  // One access, and the held one-beat plate taken offset clk edges after the edge that first sees reg_req.
+  // reg_req is captured on reg_clk before it crosses, so the clk cycle of the access follows the phase of reg_clk
+  // to clk. Every trial raises reg_req at a reg_clk edge in the same window of the clk period, which keeps that
+  // edge and the next two clear of rising clk edges at 130 MHz, and counts the clk edges up to it in advance.
+  localparam real PHASE_FIRST = 0.09;
+  localparam real PHASE_LAST = 0.31;
+
+  task automatic plate_at_access(input int offset, input logic we, input logic [31:0] wdata,
+                                 output logic [31:0] rdata);
+    realtime request_time;
+    realtime phase;
+    int request_edge;
+    int plates;
+    int tries;
+    bit completed;
+    plates = u_plates.plates_received;
+    u_registers.fast_start = 1'b1;
+    tries = 0;
+    do begin
+      if (tries == 50) begin
+        fail("no reg_clk edge falls in the chosen window of the clk period");
+      end
+      tries++;
+      @(negedge reg_clk);
+      request_time = $realtime + 2.5 * REG_CLK_NS;
+      phase = request_time - clk_rise_time;
+      phase = phase - clk_period_ns * $floor(phase / clk_period_ns);
+    end while (phase < PHASE_FIRST * clk_period_ns || phase > PHASE_LAST * clk_period_ns
+               || $realtime - clk_rise_time < 0.5 || $realtime - clk_rise_time > clk_period_ns - 0.5);
+    request_edge = int'($floor((request_time - clk_rise_time) / clk_period_ns)) + 1;
+    if (request_edge + offset < 3) begin
+      fail($sformatf("offset %0d lies before the clk edges that can be counted", offset));
+    end
+    fork
+      begin
+        @(negedge reg_clk);
+        u_registers.access(we, STATUS, wdata, rdata, completed);
+      end
+      begin
+        repeat (request_edge + offset - 2) @(posedge clk);
+        @(negedge clk);
+        u_plates.hold_low = 1'b0;
+        @(negedge clk);
+        u_plates.hold_low = 1'b1;
+      end
+    join
+    u_registers.fast_start = 1'b0;
+    repeat (2) @(posedge clk);
+    if (!completed) begin
+      fail("an access with a held plate was cut off");
+    end
+    if (u_plates.plates_received != plates + 1) begin
+      fail($sformatf("%0d plates taken in one release of plate_ready", u_plates.plates_received - plates));
+    end
+  endtask
+
+  // FRAME START AGAINST A WRITE CLEARING CTRL.ENABLE
+  // Blank 128 x 16 frames, each offered so that its pix_sof pair meets a write of 0 to CTRL at an offset of clk
+  // cycles after reg_req. The pair may be held until CTRL.enable is set again, or taken, and then the frame starts,
+  // is counted and runs to its last pair. A second sweep adds a BIST start that should reach clk just after the
+  // pair, which must be refused if the pair was taken and must not let a pair through while it runs.
+  localparam logic [31:0] BLANK_BASE = 32'h8007_0000;
+  localparam int BLANK_WIDTH = 128;
+  localparam int BLANK_HEIGHT = 16;
+  localparam int BLANK_CYCLES = BLANK_HEIGHT * (BLANK_WIDTH / 2 + LINE_GAP);
+  localparam int SOF_FIRST = -2;
+  localparam int SOF_LAST = 10;
+  localparam int START_FIRST = 2;
+  localparam int START_LAST = 7;
+
+  // A scan that begins at a falling tck edge updates 33.5 tck periods later, and the start reaches clk about two
+  // tck periods and three clk cycles after the update.
+  localparam real SCAN_UPDATE_NS = 33.5 * TCK_NS;
+  localparam real START_CROSSING_NS = 2.0 * TCK_NS;
+
+  task automatic test_enable_clear();
+    bit taken;
+    bit taken_seen;
+    bit held_seen;
+    for (int word = 0; word < BLANK_HEIGHT * BLANK_WIDTH / 8; word++) begin
+      u_pixels.image[(BLANK_BASE - u_pixels.MEMORY_BASE) / 8 + word] = {8{8'h40}};
+    end
+    reg_write(FRAME_BASE, BLANK_BASE);
+    reg_write(LINE_STRIDE, BLANK_WIDTH);
+    reg_write(FRAME_SIZE, {16'(BLANK_HEIGHT), 16'(BLANK_WIDTH)});
+    reg_write(CTRL, 32'h1);
+    start_blank_frame();
+    wait_frame_taken(frames_streamed - 1);
+    frame_idle("blank frame");
+
+    taken_seen = 1'b0;
+    held_seen = 1'b0;
+    for (int offset = SOF_FIRST; offset <= SOF_LAST; offset++) begin
+      enable_clear_trial(offset, 1'b0, taken);
+      taken_seen |= taken;
+      held_seen |= !taken;
+    end
+    if (!taken_seen || !held_seen) begin
+      fail("the offsets do not reach both sides of the write of CTRL, so no pix_sof met it in its cycle");
+    end
+    for (int offset = START_FIRST; offset <= START_LAST; offset++) begin
+      enable_clear_trial(offset, 1'b1, taken);
+    end
+    check_configuration("after the writes of CTRL against pix_sof");
+    $display("registers: pix_sof against writes clearing CTRL.enable from %0d to %0d clk cycles, with BIST starts from %0d to %0d, passed",
+             SOF_FIRST, SOF_LAST, START_FIRST, START_LAST);
+  endtask
+
+  task automatic start_blank_frame();
+    int frame;
+    frame = frames_streamed;
+    if (frame == MAX_FRAMES) begin
+      fail("too many frames for the bench");
+    end
+    frame_base[frame] = shadow[FRAME_BASE];
+    frame_stride[frame] = int'(shadow[LINE_STRIDE]);
+    frame_width[frame] = int'(shadow[FRAME_SIZE][12:0]);
+    frame_height[frame] = int'(shadow[FRAME_SIZE][28:16]);
+    hold_target = plates_awaited;
+    frames_streamed++;
+    u_pixels.stream(frame_base[frame], frame_width[frame], frame_height[frame], frame_stride[frame], LINE_GAP);
+  endtask
+
+  // The list of a frame is handed over a map row after its last pair.
+  task automatic frame_idle(input string what);
+    repeat (2 * (BLANK_WIDTH / 2 + LINE_GAP)) @(posedge clk);
+    wait_status(STATUS_FRAME_ACTIVE, 1'b0, 20000, what);
+    wait_status(STATUS_IDLE, 1'b1, 20000, what);
+  endtask
+
+  task automatic enable_clear_trial(input int offset, input bit with_start, output bit taken);
+    logic [31:0] count;
+    logic [31:0] word;
+    longint pairs;
+    longint deadline;
+    int finished;
+    realtime update_lead;
+    string what;
+    reg_read(FRAME_COUNT, count);
+    pairs = u_pixels.taken_pairs;
+    finished = u_pixels.finished;
+    if (with_start) begin
+      u_tap.scan(32'h0, 1'b1, word);
+    end
+    sof_at_write(offset, with_start, update_lead);
+    taken = u_pixels.taken_pairs != pairs;
+    what = $sformatf("pix_sof offered %0d clk cycles after reg_req of a write clearing CTRL.enable", offset);
+    if (with_start) begin
+      what = {what, $sformatf(" with a BIST update %0.1f ns before it", update_lead)};
+    end
+
+    // A BIST start that was run must have found no frame, and must hold the pix_sof pair off until it ends.
+    // Captures are left until the start has crossed, so that they show its own outcome.
+    if (with_start) begin
+      repeat (300) @(posedge clk);
+      bist_wait(40000, word);
+      if (word[0] && taken) begin
+        fail($sformatf("%s: the pair was taken, and the BIST start that followed it ran (capture %h)", what, word));
+      end
+      if (word[0] && u_pixels.taken_pairs != pairs) begin
+        fail($sformatf("%s: %0d pairs taken while BIST ran", what, u_pixels.taken_pairs - pairs));
+      end
+      if (word[0]) begin
+        expect_pass(word, what);
+      end
+    end
+
+    if (!taken) begin
+      repeat (200) @(posedge clk);
+      if (u_pixels.taken_pairs != pairs) begin
+        fail($sformatf("%s: the pair was held, then taken with CTRL.enable clear", what));
+      end
+      reg_expect(FRAME_COUNT, count, {what, ", pair held"});
+      reg_write(CTRL, 32'h1);
+    end
+    deadline = cycle + 4 * BLANK_CYCLES;
+    while (u_pixels.finished == finished) begin
+      if (cycle > deadline) begin
+        fail($sformatf("%s: the frame did not end within %0d cycles, %0d of %0d pairs taken, pix_ready %b", what,
+                       4 * BLANK_CYCLES, u_pixels.taken_pairs - pairs, BLANK_HEIGHT * BLANK_WIDTH / 2, pix_ready));
+      end
+      @(posedge clk);
+    end
+    reg_expect(FRAME_COUNT, count + 32'd1, {what, ", frame count"});
+    if (taken) begin
+      reg_write(CTRL, 32'h1);
+      $display("registers: %s: pair taken, frame run", what);
+    end else begin
+      $display("registers: %s: pair held until CTRL.enable was set", what);
+    end
+    frame_idle(what);
+  endtask
+
+  // reg_req rises at a reg_clk edge in the chosen window of the clk period, and the pix_sof pair is offered so that
+  // it can be taken at the clk edge offset cycles after the first one that sees reg_req. A BIST start is updated
+  // at the tck edge that should bring it to clk one to seven clk cycles after that edge.
+  task automatic sof_at_write(input int offset, input bit with_start, output realtime update_lead);
+    realtime request;
+    realtime sof_edge;
+    realtime scan_fall;
+    logic [31:0] ignored;
+    bit completed;
+    request = request_rise($realtime + (with_start ? SCAN_UPDATE_NS + START_CROSSING_NS + 200.0 : 3 * REG_CLK_NS));
+    if (request < 0.0) begin
+      fail("no reg_clk edge falls in the chosen window of the clk period");
+    end
+    sof_edge = next_clk_rise(request) + offset * clk_period_ns;
+    scan_fall = sof_edge - SCAN_UPDATE_NS - START_CROSSING_NS - 2.0 * clk_period_ns;
+    scan_fall = tck_fall_time + TCK_NS * $ceil((scan_fall - tck_fall_time) / TCK_NS);
+    update_lead = sof_edge - scan_fall - SCAN_UPDATE_NS;
+    if (sof_edge - $realtime < 3.0 * clk_period_ns || (with_start && scan_fall - $realtime < 2.0)) begin
+      fail($sformatf("offset %0d lies before the edges that can be scheduled", offset));
+    end
+    fork
+      if (with_start) begin
+        #(scan_fall - $realtime - 1.0);
+        u_tap.scan(32'h1, 1'b1, ignored);
+      end
+      begin
+        #(request - $realtime - 15.0);
+        u_registers.fast_start = 1'b1;
+        u_registers.access(1'b1, CTRL, 32'h0, ignored, completed);
+        u_registers.fast_start = 1'b0;
+        shadow[CTRL] = 32'h0;
+      end
+      begin
+        #(sof_edge - $realtime - 2.2 * clk_period_ns);
+        start_blank_frame();
+      end
+    join
+    if (!completed) begin
+      fail("a write of CTRL against pix_sof was cut off");
+    end
+    while ($realtime < sof_edge + 1.0) begin
+      @(posedge clk);
+    end
+    @(posedge clk);
+  endtask
+
+  function automatic realtime next_clk_rise(input realtime after);
+    return clk_rise_time + clk_period_ns * $ceil((after - clk_rise_time) / clk_period_ns);
+  endfunction
+
+  // The first reg_clk rise at or after earliest that falls in the chosen window of the clk period.
+  function automatic realtime request_rise(input realtime earliest);
+    realtime rise;
+    realtime phase;
+    rise = reg_clk_rise_time + REG_CLK_NS * $ceil((earliest - reg_clk_rise_time) / REG_CLK_NS);
+    for (int step = 0; step < 50; step++) begin
+      phase = rise - clk_rise_time;
+      phase = phase - clk_period_ns * $floor(phase / clk_period_ns);
+      if (phase >= PHASE_FIRST * clk_period_ns && phase <= PHASE_LAST * clk_period_ns) begin
+        return rise;
+      end
+      rise += REG_CLK_NS;
+    end
+    return -1.0;
+  endfunction
+
   // Wait until the fetch owes exactly its last beat, which the memory keeps back.
   task automatic wait_parked(input int limit_cycles);
     int steady;
@@ -1332,6 +1884,27 @@
     end
   endtask
 
+  // The chosen resets, and one access raised raise_ns after they fall, which is performed in the first cycles after
+  // the release. Resets as for cut_write.
+  task automatic reset_with_access(input logic [2:0] resets, input realtime raise_ns, input logic we,
+                                   input logic [7:0] address, input logic [31:0] wdata, output logic [31:0] rdata);
+    bit completed;
+    fork
+      if (resets[0]) pulse_core_reset(CORE_RESET_NS);
+      if (resets[1]) pulse_register_reset(REGISTER_RESET_NS);
+      if (resets[2]) pulse_test_reset(TEST_RESET_NS);
+      begin
+        #(raise_ns);
+        u_registers.fast_start = 1'b1;
+        u_registers.access(we, address, wdata, rdata, completed);
+        u_registers.fast_start = 1'b0;
+      end
+    join
+    if (!completed) begin
+      fail($sformatf("the %s of register %h raised at a reset was cut off", we ? "write" : "read", address));
+    end
+  endtask
+
   function automatic logic [31:0] setup_value(input logic [7:0] address);
     logic [31:0] value;
     value = reset_value(address);
@@ -1348,6 +1921,7 @@
     logic [31:0] canary;
     load_case(small_case);
     write_setup();
+    reg_write(IRQ_ENABLE, STICKY_BITS);
     canary = shadow[GRADIENT_THRESHOLD];
     for (int parity = 0; parity < 2; parity++) begin
       for (int phase = BEFORE_REQUEST; phase <= AFTER_REQUEST; phase++) begin
@@ -1372,8 +1946,9 @@
     run_case("after register-port resets");
   endtask
 
-  // A W1C write of STATUS.axi_error cut off by reg_rst_n during reg_ack, with a failed candidate setting the bit
-  // again while reg_rst_n is low. The bit must still be set afterwards, or the cut write was performed twice.
+  // A W1C write of STATUS.axi_error and STATUS.plate_sent cut off by reg_rst_n during reg_ack, with a failed
+  // candidate setting both again while reg_rst_n is low. They must still be set afterwards, or the cut write was
+  // performed twice.
   task automatic test_register_reset_w1c();
     logic [31:0] data;
     logic [31:0] ignored;
@@ -1385,7 +1960,7 @@
     extra_frame(1'b0);
     wait_parked(20000);
     fork
-      u_registers.access(1'b1, STATUS, 32'h1 << STATUS_AXI_ERROR, ignored, completed);
+      u_registers.access(1'b1, STATUS, (32'h1 << STATUS_AXI_ERROR) | (32'h1 << STATUS_PLATE_SENT), ignored, completed);
       begin
         wait_phase(DURING_ACK);
         fork
@@ -1405,6 +1980,9 @@
     if (data[STATUS_AXI_ERROR] !== 1'b1) begin
       fail($sformatf("STATUS.axi_error was cleared again after reg_rst_n (STATUS %h)", data));
     end
+    if (data[STATUS_PLATE_SENT] !== 1'b1) begin
+      fail($sformatf("STATUS.plate_sent was cleared again after reg_rst_n (STATUS %h)", data));
+    end
     expect_irq(1'b1, "STATUS.axi_error set and enabled before reg_rst_n");
 
     // The monitor checks that reg_irq falls with reg_rst_n. It rises again because the bit is still set.
@@ -1415,24 +1993,42 @@
     reg_write(STATUS, 32'h1 << STATUS_AXI_ERROR);
     u_memory.all_errors = 1'b0;
     $display("reset_reg: W1C write cut during reg_ack, with an event during reg_rst_n, passed");
+
+    // STATUS.plate_sent and its enable through reg_rst_n, then cleared by the first access after it.
+    reg_expect(STATUS, 32'h81, "STATUS.plate_sent after reg_rst_n");
+    expect_irq(1'b1, "STATUS.plate_sent still set and enabled after reg_rst_n");
+    reset_with_access(3'b010, REGISTER_RESET_NS / 2.0, 1'b1, STATUS, 32'h1 << STATUS_PLATE_SENT, data);
+    plate_sent = 1'b0;
+    reg_expect(STATUS, 32'h01, "W1C write of STATUS.plate_sent in the first cycle after reg_rst_n");
+    expect_irq(1'b0, "STATUS.plate_sent cleared after reg_rst_n");
+    check_configuration("after the W1C write that followed reg_rst_n");
+    $display("reset_reg: STATUS.plate_sent and its enable kept through reg_rst_n passed");
   endtask
 
   // CORE RESET IN MID-TRAFFIC
   task automatic test_reset_core();
     bit completed;
     logic [31:0] ignored;
+    logic [31:0] data;
     longint deadline;
     longint pairs;
     int dropped;
     load_case(small_case);
     u_memory.configure(40, 60, 20, 100);
     write_setup();
+    reg_write(IRQ_ENABLE, STICKY_BITS);
     start_frame(0);
     wait_frame_taken(0);
     repeat (frame_width[0] / 2 + LINE_GAP) @(posedge clk);
     start_frame(0);
 
-    // Frame 1 streams while frame 0's candidate votes with four bursts outstanding.
+    // Frame 1's last line waits for frame 0's plate, so STATUS.plate_sent is set before the reset.
+    wait_frame_taken(1);
+    repeat (frame_width[0] / 2 + LINE_GAP) @(posedge clk);
+    start_frame(0);
+    expect_irq(1'b1, "STATUS.plate_sent set and enabled before rst_n");
+
+    // Frame 2 streams while frame 1's candidate votes with four bursts outstanding.
     deadline = cycle + 40000;
     while (!(u_memory.owed_bursts() == 4 && u_memory.beats_sent > 16 && u_pixels.state != u_pixels.IDLE)) begin
       if (cycle > deadline) begin
@@ -1477,11 +2073,13 @@
     reg_expect(FRAME_COUNT, 32'h0, "after rst_n");
     reg_expect(PLATE_COUNT, 32'h0, "after rst_n");
     reg_expect(STATUS, 32'h1, "after rst_n");
+    expect_irq(1'b0, "after rst_n");
     $display("reset_core: rst_n in mid-traffic passed");
 
     // Reset after the idle procedure: CTRL.enable is cleared once a candidate fetches, and nothing may be owed
     // when STATUS.idle is set.
     write_setup();
+    reg_write(IRQ_ENABLE, STICKY_BITS);
     start_frame(0);
     wait_frame_taken(0);
     deadline = cycle + 20000;
@@ -1497,14 +2095,21 @@
     if (u_memory.owed_bursts() != 0) begin
       fail("STATUS.idle set with bursts outstanding");
     end
+    reg_expect(STATUS, 32'h81, "idle procedure");
+    expect_irq(1'b1, "STATUS.plate_sent set and enabled in the idle procedure");
     dropped = u_memory.dropped_bursts;
-    pulse_core_reset(CORE_RESET_NS);
+    reset_with_access(3'b001, CORE_RESET_NS / 2.0, 1'b0, STATUS, 32'h0, data);
     if (u_memory.dropped_bursts != dropped) begin
       fail("rst_n after the idle procedure dropped owed beats");
     end
+    if (data !== 32'h1) begin
+      fail($sformatf("a read raised during rst_n gives STATUS %h, expected 00000001", data));
+    end
     forget_progress();
     reset_shadow();
     settle();
+    check_configuration("after the idle procedure");
+    expect_irq(1'b0, "after rst_n in the idle procedure");
     $display("reset_core: idle procedure passed");
 
     // A whole case afterwards.
@@ -1641,10 +2246,71 @@
     expect_bist_active(1'b0, "after BIST");
     $display("bist: refused start, a start held through a run and a passing run at %0d cycles", cycle);
 
+    test_capture_after_start();
+
     // The frame path afterwards.
     run_case("after BIST");
   endtask
 
+  // CAPTURE WORD AFTER A NEW START
+  // Capture-DR may follow Update-DR by two tck edges. From the update of a start until its outcome, done, refused,
+  // pass and the fail bits read 0, so no capture may show the previous result. Each round starts from a pass and
+  // leaves one, and takes its first capture delay tck edges after the update.
+  localparam logic [31:0] CAPTURE_CLEAR = {CAPTURE_PATTERN, 27'h0};
+  localparam logic [31:0] CAPTURE_PASS = CAPTURE_CLEAR | 32'h5;
+  localparam logic [31:0] CAPTURE_REFUSED = CAPTURE_CLEAR | 32'h2;
+
+  task automatic test_capture_after_start();
+    for (int delay = 2; delay <= 5; delay++) begin
+      start_and_capture(delay, CAPTURE_PASS, "accepted start after a pass");
+      reg_write(CTRL, 32'h1);
+      start_and_capture(delay, CAPTURE_REFUSED, "refused start after a pass");
+      reg_write(CTRL, 32'h0);
+      start_and_capture(delay, CAPTURE_PASS, "accepted start after a refused one");
+    end
+    $display("bist: captures from 2 to 5 tck after the update of a start show no earlier result");
+  endtask
+
+  // A start whose update is at tck edge u, a capture at u + delay, and further captures until its outcome. A run
+  // cannot end before BIST_CYCLES after the update, so a pass seen sooner is the previous one.
+  task automatic start_and_capture(input int delay, input logic [31:0] outcome, input string what);
+    logic [31:0] word;
+    logic [31:0] first;
+    logic [31:0] ignored;
+    longint update_cycle;
+    longint deadline;
+    u_tap.scan(32'h0, 1'b1, ignored);
+    u_tap.scan(32'h1, 1'b1, ignored);
+    update_cycle = cycle;
+    repeat (delay - 2) @(negedge tck);
+    read_capture(first);
+    if (first !== CAPTURE_CLEAR && outcome == CAPTURE_PASS) begin
+      fail($sformatf("%s: capture at tck edge u+%0d reads %h, expected %h", what, delay, first, CAPTURE_CLEAR));
+    end
+    if (first !== CAPTURE_CLEAR && first !== outcome) begin
+      fail($sformatf("%s: capture at tck edge u+%0d reads %h, expected %h or %h", what, delay, first, CAPTURE_CLEAR,
+                     outcome));
+    end
+
+    word = first;
+    deadline = update_cycle + (outcome == CAPTURE_PASS ? 2 * BIST_CYCLES : 2000);
+    while (word !== outcome) begin
+      if (word !== CAPTURE_CLEAR) begin
+        fail($sformatf("%s: capture %h %0d cycles after the update, expected %h or %h", what, word,
+                       cycle - update_cycle, CAPTURE_CLEAR, outcome));
+      end
+      if (cycle > deadline) begin
+        fail($sformatf("%s: capture still %h %0d cycles after the update", what, word, cycle - update_cycle));
+      end
+      read_capture(word);
+    end
+    if (outcome == CAPTURE_PASS && cycle - update_cycle < BIST_CYCLES) begin
+      fail($sformatf("%s: capture %h only %0d cycles after the update", what, word, cycle - update_cycle));
+    end
+    $display("bist: %s, capture at u+%0d reads %h, then %h after %0d cycles", what, delay, first, word,
+             cycle - update_cycle);
+  endtask
+
   // Fail bits in the order of the macro table of the specification.
   function automatic string macro_name(input int index);
     string fixed [0:11];
@@ -1684,9 +2350,28 @@
     logic [31:0] word;
     logic [31:0] status;
     realtime offsets [0:6];
+    longint deadline;
     offsets = '{0.0, 10.0, 30.0, 60.0, 100.0, 160.0, 250.0};
     load_case(small_case);
 
+    // trst_n while a plate is sent, which still sets STATUS.plate_sent.
+    write_setup();
+    reg_write(IRQ_ENABLE, STICKY_BITS);
+    extra_frame(1'b0);
+    deadline = cycle + 40000;
+    while (!u_plates.in_plate) begin
+      if (cycle > deadline) begin
+        fail("no plate sent after the frame");
+      end
+      @(posedge clk);
+    end
+    pulse_test_reset(TEST_RESET_NS);
+    wait_plates(plates_awaited, 40000, "plate during trst_n");
+    wait_status(STATUS_IDLE, 1'b1, 20000, "plate during trst_n");
+    reg_expect(STATUS, 32'h81, "plate during trst_n");
+    expect_irq(1'b1, "STATUS.plate_sent set and enabled after a plate during trst_n");
+    $display("reset_test: trst_n during a plate passed");
+
     // trst_n at each phase of a start handshake; every start is refused, so no BIST runs.
     reg_write(CTRL, 32'h1);
     for (int trial = 0; trial < 7; trial++) begin
@@ -1697,6 +2382,12 @@
       expect_refused($sformatf("start after a trst_n %0.0f ns into a start handshake", offsets[trial]));
       expect_bist_active(1'b0, "every start refused");
     end
+    reset_with_access(3'b100, TEST_RESET_NS - REG_CLK_NS, 1'b0, STATUS, 32'h0, status);
+    if (status !== 32'h81) begin
+      fail($sformatf("a read at the release of trst_n gives STATUS %h, expected 00000081", status));
+    end
+    expect_irq(1'b1, "STATUS.plate_sent still set and enabled after trst_n");
+    check_configuration("after trst_n in start handshakes");
     $display("reset_test: trst_n in start handshakes passed");
 
     // trst_n during a run, which completes.
@@ -1708,6 +2399,7 @@
     expect_bist_active(1'b1, "trst_n during BIST");
     bist_wait(40000, word);
     expect_pass(word, "BIST with trst_n during the run");
+    reg_expect(STATUS, 32'h81, "after BIST with trst_n during the run");
     $display("reset_test: trst_n during BIST passed");
 
     // rst_n during a refused start. CTRL.enable is clear after the reset, so the start may still be taken.
@@ -1722,6 +2414,9 @@
     reg_read(STATUS, status);
     read_capture(word);
     $display("reset_test: after rst_n during a start, STATUS %h, capture %h at cycle %0d", status, word, cycle);
+    if (status[STATUS_PLATE_SENT] !== 1'b0) begin
+      fail($sformatf("STATUS.plate_sent set after rst_n (STATUS %h)", status));
+    end
     if (status[STATUS_BIST_ACTIVE]) begin
       bist_wait(40000, word);
       expect_pass(word, "BIST started across rst_n");
@@ -1735,6 +2430,7 @@
 
   task automatic test_reset_all();
     logic [31:0] canary;
+    logic [31:0] data;
     load_case(small_case);
     check_reset_values("after all resets from a random state");
     if (reg_irq !== 1'b0 || pix_ready !== 1'b0 || plate_valid !== 1'b0 || axi_arvalid !== 1'b0) begin
@@ -1744,6 +2440,7 @@
     for (int phase = BEFORE_REQUEST; phase <= AFTER_REQUEST; phase++) begin
       automatic string what = $sformatf("all resets %s", phase_name(phase_t'(phase)));
       write_setup();
+      reg_write(IRQ_ENABLE, STICKY_BITS);
       canary = canary + 32'h0000_0022;
       cut_write(phase_t'(phase), 3'b111, GRADIENT_THRESHOLD, canary ^ 32'h0000_01FF, POINT_THRESHOLD, canary);
       forget_progress();
@@ -1757,6 +2454,24 @@
     end
     reg_write(POINT_THRESHOLD, reset_value(POINT_THRESHOLD));
     run_case("after all resets");
+
+    // All resets while a frame streams, with STATUS.plate_sent set and enabled, and a read raised during them.
+    reg_write(IRQ_ENABLE, STICKY_BITS);
+    expect_irq(1'b1, "STATUS.plate_sent set and enabled before all resets");
+    start_frame(0);
+    repeat (frame_height[0] / 2 * (frame_width[0] / 2 + LINE_GAP)) @(posedge clk);
+    reset_with_access(3'b111, REGISTER_RESET_NS / 2.0, 1'b0, STATUS, 32'h0, data);
+    u_pixels.stop();
+    forget_progress();
+    reset_shadow();
+    settle();
+    if (data !== 32'h1) begin
+      fail($sformatf("a read raised during all resets gives STATUS %h, expected 00000001", data));
+    end
+    check_configuration("all resets in mid-traffic");
+    reg_expect(STATUS, 32'h1, "all resets in mid-traffic");
+    expect_irq(1'b0, "after all resets in mid-traffic");
+    $display("reset_all: all resets in mid-traffic passed");
   endtask
 
   // SEQUENCE
@@ -1785,6 +2500,14 @@
     timed = -1;
     fetch_error = 1'b0;
     data_seen = 1'b0;
+    failing_frames = 1'b0;
+    error_cycle = -1;
+    bursts_owed = 0;
+    ar_valid_before = 1'b0;
+    ar_taken_before = 1'b0;
+    error_request_latest = 0;
+    error_requests_waiting = 0;
+    rready_low_cycles = 0;
     sof_seen = 0;
     eof_seen = 0;
     if (!$value$plusargs("test=%s", test_name)) begin
@@ -1800,7 +2523,7 @@
       core_reset_ns = CORE_RESET_NS;
     end
     if (!$value$plusargs("watchdog=%d", watchdog_cycles)) begin
-      watchdog_cycles = 150000;
+      watchdog_cycles = 200000;
     end
     void'($urandom(seed));
     reset_shadow();
@@ -1818,7 +2541,7 @@
       "plates": test_case_run("plates", 1, 40, 25, 70, 85);
       "labels": test_labels();
       "exhaustion": test_case_run("exhaustion", 16, 16, 0, 100, 100);
-      "axi": test_case_run("axi", 4, 24, 10, 100, 100);
+      "axi": test_axi();
       "backpressure": test_backpressure();
       "registers": test_registers();
       "reset_core": test_reset_core();
