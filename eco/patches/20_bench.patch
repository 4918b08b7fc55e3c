--- a/tb/cdeq_model_pkg.sv
+++ b/tb/cdeq_model_pkg.sv
@@ -23,6 +23,7 @@
   localparam int REGEN_MAX    = 640;
   localparam int REGEN_MIN    = 512;
   localparam int DUE_SLACK    = 8;
+  localparam int RESIDUAL_SLACK = 8;
 
   localparam longint MASK40 = (longint'(1) << 40) - 1;
 
@@ -190,6 +191,11 @@
   localparam bit [3:0] REG_DROPPED   = 4'd10;
   localparam bit [3:0] REG_CURVATURE = 4'd11;
   localparam bit [3:0] REG_BULK_LIVE = 4'd12;
+  localparam bit [3:0] REG_SATURATION = 4'd13;
+
+  localparam int SAT_SUM      = 0;
+  localparam int SAT_TARGET   = 1;
+  localparam int SAT_RESIDUAL = 2;
 
   typedef struct {
     bit          write;
@@ -202,6 +208,12 @@
     string       label;
   } access_t;
 
+  typedef struct {
+    longint cycle;
+    int     flag;
+    bit     positive;
+  } clamp_t;
+
   // ---------------------------------------------------------------------------
   // Slice model
   // ---------------------------------------------------------------------------
@@ -311,11 +323,22 @@
     longint  window_sums[$];
     longint  window_cycles[$];
 
+    // saturation flags
+    bit [2:0] saturation;
+    bit [2:0] sat_found;
+    bit [2:0] sat_pending;
+    bit [2:0] sat_last;
+    bit [2:0] sat_unknown;
+    longint   residual_clamp_at;
+    clamp_t   clamps[$];
+    int       clamp_count[3][2];
+
     function new();
       if (LANES < 1 || LANES > MAX_LANES) $fatal(1, "model lane count %0d is outside 1 to %0d", LANES, MAX_LANES);
       build_table();
       errors = 0;
       follows = 0;
+      foreach (clamp_count[f, p]) clamp_count[f][p] = 0;
       mixed_windows = 0;
       older_windows = 0;
       cyc = 0;
@@ -411,6 +434,12 @@
       launched_once = 0;
       last_launch = 0;
       last_busy = -1000000;
+      saturation = 0;
+      sat_found = 0;
+      sat_pending = 0;
+      sat_last = 0;
+      sat_unknown = 0;
+      residual_clamp_at = -1000000;
     endfunction
 
     // -------------------------------------------------------------------------
@@ -527,6 +556,20 @@
       return mask;
     endfunction
 
+    // Saturation bits that a read may see either way. The residual flag is
+    // set a few cycles after the block start that updates the loop filter,
+    // by the edge that registers the new residual.
+    function bit [31:0] saturation_loose();
+      bit [31:0] mask;
+      mask = 32'(sat_unknown);
+      if (residual_window()) mask[SAT_RESIDUAL] = 1;
+      return mask;
+    endfunction
+
+    function bit residual_window();
+      return cyc > residual_clamp_at && cyc <= residual_clamp_at + RESIDUAL_SLACK;
+    endfunction
+
     function bit [31:0] read_value(bit [3:0] addr);
       case (addr)
         REG_BULK:      return pend_bulk;
@@ -540,6 +583,7 @@
         REG_DROPPED:   return 32'(dropped);
         REG_CURVATURE: return curv_active;
         REG_BULK_LIVE: return bulk_live;
+        REG_SATURATION: return 32'(saturation);
         default:       return 0;
       endcase
     endfunction
@@ -563,10 +607,44 @@
             commit_launched = 0;
           end
         end
+        REG_SATURATION: clear_saturation(data[2:0]);
         default: ;
       endcase
     endfunction
 
+    // A write lands at the start of the cycle after the one that performed it,
+    // so sat_last holds the flags set by that same edge, and those stay set.
+    // A clear that may meet the residual flag's edge leaves it undecided.
+    function void clear_saturation(bit [2:0] clear);
+      clear = clear & ~sat_last;
+      if (clear[SAT_RESIDUAL]) begin
+        if (cyc > residual_clamp_at && cyc <= residual_clamp_at + RESIDUAL_SLACK + 1) begin
+          sat_unknown[SAT_RESIDUAL] = 1;
+          clear[SAT_RESIDUAL] = 0;
+          note("SATURATION.residual cleared near its set edge, left undecided");
+        end else begin
+          sat_unknown[SAT_RESIDUAL] = 0;
+        end
+      end
+      saturation = saturation & ~clear;
+    endfunction
+
+    function void clamp_found(int flag, bit positive);
+      clamp_t entry;
+      sat_found[flag] = 1;
+      clamp_count[flag][positive]++;
+      entry.cycle = cyc;
+      entry.flag = flag;
+      entry.positive = positive;
+      if (clamps.size() < 2000) clamps.push_back(entry);
+    endfunction
+
+    function bit clamped_at(int flag, longint at);
+      foreach (clamps[n])
+        if (clamps[n].flag == flag && clamps[n].cycle == at) return 1;
+      return 0;
+    endfunction
+
     function void add_access(bit write, bit [3:0] addr, bit [31:0] data, longint first, longint last, string label);
       access_t entry;
       entry.write = write;
@@ -592,6 +670,7 @@
         end else if (cyc >= accesses[n].first) begin
           bit [31:0] mask;
           mask = (accesses[n].addr == REG_STATUS) ? status_loose() : 0;
+          if (accesses[n].addr == REG_SATURATION) mask = saturation_loose();
           if (((read_value(accesses[n].addr) ^ accesses[n].data) & ~mask) == 0) accesses[n].matched = 1;
           accesses[n].seen = read_value(accesses[n].addr);
           if (cyc >= accesses[n].last) begin
@@ -638,6 +717,7 @@
         end
         applied_once = 1;
         target = sat(longint'(bulk_live) + longint'(residual_live), 32);
+        if (target != longint'(bulk_live) + longint'(residual_live)) clamp_found(SAT_TARGET, target > 0);
         if (bank_valid) begin
           longint delta;
           delta = target - longint'(curv_active);
@@ -776,7 +856,13 @@
         block_start_swap();
         blocks++;
         if (is_end() && blocks % UPDATE_BLOCKS == 0) begin
-          filter_residual = int'(sat(longint'(filter_residual) + rshift_round(integrator, gain), 32));
+          longint update;
+          update = longint'(filter_residual) + rshift_round(integrator, gain);
+          filter_residual = int'(sat(update, 32));
+          if (update != longint'(filter_residual)) begin
+            clamp_found(SAT_RESIDUAL, update > 0);
+            residual_clamp_at = cyc;
+          end
           integrator = 0;
           if (!periodic_due) due_since = cyc;
           periodic_due = 1;
@@ -861,6 +947,7 @@
       south_sum[0] = 0;
       if (is_head() ? block_start : in.n_sum_valid) begin
         longint contribution;
+        longint sum_exact;
         longint spacing;
         bit     stale;
         spacing = cyc - last_wave;
@@ -873,7 +960,9 @@
         window_sums.push_back(contribution);
         window_cycles.push_back(cyc);
         south_valid[0] = 1;
-        south_sum[0] = int'(sat(longint'(is_head() ? 0 : $signed(in.n_sum)) + contribution, 32));
+        sum_exact = longint'(is_head() ? 0 : $signed(in.n_sum)) + contribution;
+        south_sum[0] = int'(sat(sum_exact, 32));
+        if (longint'(south_sum[0]) != sum_exact) clamp_found(SAT_SUM, sum_exact > 0);
         window = 0;
 
         // wave history for pairing
@@ -940,6 +1029,14 @@
         commit_launched = 0;
       end
 
+      // saturation flags: sum and target clamps found in this cycle are
+      // registered at the end of the next, behind the chain input register
+      saturation = saturation | sat_pending;
+      sat_last = sat_pending;
+      sat_pending = {1'b0, sat_found[SAT_TARGET:SAT_SUM]};
+      if (sat_found[SAT_RESIDUAL]) saturation[SAT_RESIDUAL] = 1;
+      sat_found = 0;
+
       if (busy_now) last_busy = cyc;
       cyc++;
     endfunction
--- a/tb/cdeq_slice_tb.sv
+++ b/tb/cdeq_slice_tb.sv
@@ -160,6 +160,11 @@
   token_t token_list[$];
   int     block_phase = 0;
   longint block_count = 0;
+  int     block_length = 64;
+  int     gap_cycles = 0;
+  longint filter_blocks = 0;
+  longint filter_updates[$];
+  logic [31:0] wave_sum_at[longint];
 
   // ===========================================================================
   // History and model
@@ -428,6 +433,36 @@
     return word;
   endfunction
 
+  // Error of fixed sign against each sample, so every product of the window
+  // has the sign given: e_q*y_i - e_i*y_q = sign * 500 * (|y_i| + |y_q|)
+  function automatic logic [ERR_BITS-1:0] aligned_error(longint c, int sign);
+    logic [ERR_BITS-1:0] word;
+    longint sample;
+    word = '0;
+    sample = c - source_delay;
+    if (sample < 10 || !hist_out[slot(sample)].ifft_valid) return word;
+    for (int l = 0; l < LANES; l++) begin
+      int j;
+      int y_i;
+      int y_q;
+      j = (LANES * hist_oidx[slot(sample)] + l) % 8;
+      y_i = field10(hist_out[slot(sample)].ifft_data, 2*j);
+      y_q = field10(hist_out[slot(sample)].ifft_data, 2*j+1);
+      word[20*l +: 10] = 10'(-sign * ((y_q > 0) ? 500 : (y_q < 0) ? -500 : 0));
+      word[20*l+10 +: 10] = 10'(sign * ((y_i > 0) ? 500 : (y_i < 0) ? -500 : 0));
+    end
+    return word;
+  endfunction
+
+  // Wave list in cycle order, with an optional sum for the wave
+  function automatic void add_wave(longint at, bit fixed = 0, logic [31:0] value = 0);
+    int n;
+    n = 0;
+    while (n < wave_list.size() && wave_list[n] < at) n++;
+    if (n == wave_list.size() || wave_list[n] != at) wave_list.insert(n, at);
+    if (fixed) wave_sum_at[at] = value;
+  endfunction
+
   // ===========================================================================
   // Compute clock process: record, check, drive
   // ===========================================================================
@@ -513,11 +548,20 @@
       3: valid = 1;
       default: valid = 0;
     endcase
+    if (valid && gap_cycles > 0) begin
+      valid = 0;
+      gap_cycles--;
+    end
     if (valid) begin
       if (traffic_mode == 3) sop = (block_phase == 0) || ($urandom_range(96) == 0);
       else sop = (block_phase == 0);
-      block_phase = sop ? 1 : (block_phase + 1) % 64;
-      if (sop) block_count++;
+      block_phase = sop ? 1 : block_phase + 1;
+      if (block_phase >= block_length) block_phase = 0;
+      if (sop) begin
+        block_count++;
+        filter_blocks++;
+        if (filter_blocks % UPDATE_BLOCKS == 0) filter_updates.push_back(cyc);
+      end
       for (int j = 0; j < 8; j++) begin
         bit probe;
         probe = (data_mode == 1) || (data_mode == 2 && block_count[0]);
@@ -528,7 +572,7 @@
           data[20*j +: 20] = 20'($urandom);
         end
       end
-      if (sop && wave_mode == 1) wave_list.push_back(cyc + wave_offset);
+      if (sop && wave_mode == 1) add_wave(cyc + wave_offset);
     end
     fft_valid <= valid;
     fft_sop <= sop;
@@ -551,6 +595,8 @@
       default: wave_sum = $urandom_range(2000) - 1000;
     endcase
     if (wave && wave_sum_mode == 2 && wave_values.size() > 0) void'(wave_values.pop_front());
+    if (wave && wave_sum_at.exists(cyc)) wave_sum = wave_sum_at[cyc];
+    if (wave_sum_at.exists(cyc)) wave_sum_at.delete(cyc);
     chain_n_sum_valid <= wave;
     chain_n_sum <= wave ? wave_sum : $urandom;
 
@@ -584,8 +630,12 @@
     error_data = '0;
     if (err_mode != 0 && !err_hold) begin
       error_valid = ($urandom_range(99) < err_percent);
-      if (err_mode == 1) error_data = ERR_BITS'({$urandom, $urandom, $urandom});
-      else error_data = residual_error(cyc);
+      case (err_mode)
+        1:       error_data = ERR_BITS'({$urandom, $urandom, $urandom});
+        3:       error_data = aligned_error(cyc, 1);
+        4:       error_data = aligned_error(cyc, -1);
+        default: error_data = residual_error(cyc);
+      endcase
     end
     err_valid <= error_valid;
     err_data <= error_valid ? error_data : ERR_BITS'({$urandom, $urandom, $urandom});
@@ -624,13 +674,18 @@
     reg_req = 0;
   endtask
 
+  // With exact set, the access is performed in that clk cycle, and the model
+  // checks a read against that cycle alone and lands a write after it
   task automatic reg_transfer(input bit write, input bit [3:0] addr, input bit [31:0] data,
-                              output bit [31:0] rdata, input string label = "");
+                              output bit [31:0] rdata, input string label = "", input longint exact = -1);
     longint request_cycle;
     longint ack_cycle;
     longint first;
     int     waited;
     @(posedge clk_reg);
+    if (exact >= 0 && access_cycle_ahead(1) != exact)
+      fail($sformatf("cycle %0d: bench planned the access for cycle %0d, the request lands in %0d", cyc, exact,
+                     access_cycle_ahead(1)));
     drive_request(1, write, addr, data);
     request_cycle = cyc;
     waited = 0;
@@ -648,7 +703,8 @@
     last_ack = cyc;
     rdata = reg_rdata;
     first = (ack_cycle - 28 > request_cycle + 2) ? ack_cycle - 28 : request_cycle + 2;
-    model.add_access(write, addr, write ? data : rdata, first, ack_cycle, label);
+    if (exact >= 0) model.add_access(write, addr, write ? data : rdata, exact + write, exact + write, label);
+    else model.add_access(write, addr, write ? data : rdata, first, ack_cycle, label);
     if (write && reg_rdata !== last_rdata)
       fail($sformatf("cycle %0d: reg_rdata changed by a write (%08h to %08h)", cyc, last_rdata, reg_rdata));
     if (!write) last_rdata = rdata;
@@ -724,6 +780,7 @@
     repeat (length) @(posedge clk_reg);
     #(0.57 * REG_PERIOD);
     rst_reg_n = 1;
+    last_rdata = 0;
   endtask
 
   // Register reset alone, with reg_rdata and reg_ack sampled midway between
@@ -776,6 +833,8 @@
   task automatic start_up();
     rst_n = 0;
     rst_reg_n = 0;
+    last_rdata = 0;
+    filter_blocks = 0;
     cycles(20);
     #(0.23);
     rst_reg_n = 1;
@@ -1655,6 +1714,368 @@
   endtask
 
   // ===========================================================================
+  // Saturation flags
+  // ===========================================================================
+
+  bit [2:0] sat_bits = 0;
+  longint   sat_planned[$];
+  int       sat_planned_flag[$];
+
+  // Access cycle of a transfer started after lead more clk_reg edges
+  task automatic plan_access(input int lead, output longint access);
+    @(posedge clk_reg);
+    access = access_cycle_ahead(lead + 2);
+  endtask
+
+  task automatic wr_exact(input bit [3:0] addr, input bit [31:0] data);
+    longint    access;
+    bit [31:0] unused;
+    plan_access(0, access);
+    reg_transfer(1, addr, data, unused, "write", access);
+  endtask
+
+  task automatic sat_clear(input bit [2:0] bits);
+    longint    access;
+    bit [31:0] unused;
+    plan_access(0, access);
+    reg_transfer(1, REG_SATURATION, 32'(bits) | 32'hffff_fff8, unused, "SATURATION clear", access);
+    sat_bits = sat_bits & ~bits;
+  endtask
+
+  task automatic sat_expect(input bit [2:0] value);
+    longint    access;
+    bit [31:0] data;
+    // write data all ones on a read, which must clear nothing
+    plan_access(0, access);
+    reg_transfer(0, REG_SATURATION, 32'hffff_ffff, data, "SATURATION", access);
+    if (data !== 32'(value))
+      fail($sformatf("cycle %0d: SATURATION read %08h, expected %08h", cyc, data, value), "saturation");
+  endtask
+
+  function automatic void expect_clamp(int flag, longint at);
+    sat_planned.push_back(at);
+    sat_planned_flag.push_back(flag);
+  endfunction
+
+  // Next loop-filter update, for bins in every cycle and blocks of block_length
+  function automatic longint next_update();
+    longint first;
+    longint blocks;
+    first = cyc + (block_length - block_phase) % block_length + 1 + gap_cycles;
+    blocks = UPDATE_BLOCKS - filter_blocks % UPDATE_BLOCKS;
+    return first + (blocks - 1) * block_length;
+  endfunction
+
+  // The access meets the edge that registers a clamp: offset 0 puts both in
+  // one cycle, 1 puts the access one cycle after, -1 one cycle before. A read
+  // in the cycle of the edge sees the old value.
+  task automatic target_meets_access(input bit write, input int offset, input int curv);
+    longint    access;
+    longint    at;
+    bit [31:0] data;
+    plan_access(0, access);
+    at = access - offset - 1;
+    send_token(at - cyc, curv, 700, 1);
+    expect_clamp(SAT_TARGET, at);
+    if (write) reg_transfer(1, REG_SATURATION, 32'h2, data, "SATURATION clear at target clamp", access);
+    else reg_transfer(0, REG_SATURATION, 0, data, "SATURATION at target clamp", access);
+    if (!write && data[1] !== (offset > 0))
+      fail($sformatf("cycle %0d: SATURATION.target read %0b %0d cycles after its set edge", cyc, data[1], offset),
+           "saturation");
+    cycles(900);
+    if (write) sat_bits[1] = (offset < 1);
+    else sat_bits[1] = 1;
+    sat_expect(sat_bits);
+  endtask
+
+  task automatic sum_meets_access(input bit write, input int offset, input logic [31:0] sum);
+    longint    access;
+    longint    at;
+    bit [31:0] data;
+    plan_access(16, access);
+    at = access - offset - 1;
+    add_wave(at - 40, 1, 0);
+    add_wave(at, 1, sum);
+    expect_clamp(SAT_SUM, at);
+    reg_cycles(16);
+    if (write) reg_transfer(1, REG_SATURATION, 32'h1, data, "SATURATION clear at sum clamp", access);
+    else reg_transfer(0, REG_SATURATION, 0, data, "SATURATION at sum clamp", access);
+    if (!write && data[0] !== (offset > 0))
+      fail($sformatf("cycle %0d: SATURATION.sum read %0b %0d cycles after its set edge", cyc, data[0], offset),
+           "saturation");
+    cycles(60);
+    if (write) sat_bits[0] = (offset < 1);
+    else sat_bits[0] = 1;
+    sat_expect(sat_bits);
+  endtask
+
+  // One window of 40 cycles closed by a wave of the given sum
+  task automatic sum_wave(input logic [31:0] sum, input bit clamps);
+    longint at;
+    at = cyc + 60;
+    add_wave(at - 40, 1, 0);
+    add_wave(at, 1, sum);
+    if (clamps) expect_clamp(SAT_SUM, at);
+    until_cycle(at + 30);
+    if (clamps) sat_bits[0] = 1;
+    sat_expect(sat_bits);
+  endtask
+
+  // Waves of the given sums in the next update period of the end. The update
+  // that closes the period adds them into the residual.
+  task automatic filter_period(input logic [31:0] sums[$], input bit clamps);
+    longint update;
+    update = next_update();
+    until_cycle(update + 1);
+    foreach (sums[n]) add_wave(update + 60 + 40 * n, 1, sums[n]);
+    update = next_update();
+    if (clamps) expect_clamp(SAT_RESIDUAL, update);
+    until_cycle(update + RESIDUAL_SLACK + 20);
+    if (clamps) sat_bits[2] = 1;
+    sat_expect(sat_bits);
+  endtask
+
+  // ROLE.end cleared by a write performed 'after' cycles after the block start
+  // of an update whose residual clamps. Gaps in the bins move the block start
+  // onto the planned cycle. Cleared before the block start, there is no update.
+  task automatic role_end_cleared(input int after);
+    longint    update;
+    longint    access;
+    bit [31:0] unused;
+    update = next_update();
+    until_cycle(update + 1);
+    add_wave(update + 60, 1, 32'hffff_ffff);
+    until_cycle(update + 120);
+    do begin
+      plan_access(0, access);
+      update = next_update();
+    end while (access < update + after);
+    gap_cycles = int'(access - after - update);
+    update = update + gap_cycles;
+    if (after > 0) expect_clamp(SAT_RESIDUAL, update);
+    reg_transfer(1, REG_ROLE, 0, unused, "ROLE.end cleared at an update", access);
+    until_cycle(update + RESIDUAL_SLACK + 20);
+    if (after > 0) sat_bits[2] = 1;
+    sat_expect(sat_bits);
+    wr_exact(REG_ROLE, 2);
+    if (after > 0) sat_clear(3'b100);
+    sat_expect(sat_bits);
+  endtask
+
+  task automatic run_saturation();
+    int          offsets[3] = '{1, 0, -1};
+    bit [3:0]    reserved[3] = '{4'd7, 4'd14, 4'd15};
+    logic [31:0] sums[$];
+    bit [31:0]   value;
+    longint      update;
+    start_up();
+
+    // reserved addresses and the cleared register
+    foreach (reserved[n]) begin
+      wr(reserved[n], 32'hffff_ffff);
+      rd_expect(reserved[n], 0);
+    end
+    wr(REG_SATURATION, 32'hffff_ffff);
+    sat_expect(0);
+
+    // -------------------------------------------------------------------------
+    // Regeneration target, neither role
+    // -------------------------------------------------------------------------
+
+    traffic_mode = 1;
+    block_length = 8;
+    data_mode = 0;
+    err_mode = 0;
+    wave_mode = 1;
+    wave_offset = 3;
+    wave_sum_mode = 3;
+    configure(32'h7fff_ff00, 32'h2000, 0, 300, 0, 1);
+    cycles(40);
+
+    // at the upper bound, then above it
+    send_token(3, 32'h0000_00ff, 700, 1);
+    cycles(800);
+    sat_expect(0);
+    send_token(3, 32'h0000_0100, 700, 1);
+    expect_clamp(SAT_TARGET, cyc + 3);
+    cycles(900);
+    sat_bits = 3'b010;
+    sat_expect(sat_bits);
+
+    // set and clear in one cycle, and the first read that sees the set
+    foreach (offsets[n]) target_meets_access(1, offsets[n], 32'h0000_0100);
+    sat_clear(3'b010);
+    target_meets_access(0, 0, 32'h0000_0100);
+    sat_clear(3'b010);
+    target_meets_access(0, 1, 32'h0000_0100);
+    sat_clear(3'b010);
+
+    // a clamping token that arrives while regenerating is dropped and sets nothing
+    send_token(3, 0, 700, 1);
+    send_token(300, 32'h0000_0100, 700, 1);
+    cycles(1200);
+    sat_expect(sat_bits);
+    rd_expect(REG_DROPPED, 1);
+
+    // at the lower bound after a commit, then below it
+    wr(REG_BULK, 32'h8000_0000);
+    send_token(3, 0, 700, 2);
+    cycles(900);
+    sat_expect(sat_bits);
+    send_token(3, 32'hffff_ffff, 700, 2);
+    expect_clamp(SAT_TARGET, cyc + 3);
+    cycles(900);
+    sat_bits[1] = 1;
+    sat_expect(sat_bits);
+    rd_expect(REG_DROPPED, 1);
+
+    // -------------------------------------------------------------------------
+    // Southbound sum, neither role
+    // -------------------------------------------------------------------------
+
+    // zero contribution: sums at either bound pass unclamped
+    wave_mode = 3;
+    wave_list.delete();
+    cycles(100);
+    sum_wave(32'h7fff_ffff, 0);
+    sum_wave(32'h8000_0000, 0);
+
+    // contributions of one sign against the sample of 300 cycles before
+    source_delay = 300;
+    err_mode = 3;
+    cycles(20);
+    sum_wave(32'h8000_0000, 0);
+    sum_wave(32'h7fff_ffff, 1);
+
+    // a clear of one flag keeps the other
+    sat_clear(3'b001);
+    sat_expect(3'b010);
+    sat_clear(3'b010);
+
+    foreach (offsets[n]) sum_meets_access(1, offsets[n], 32'h7fff_ffff);
+    sat_clear(3'b001);
+    sum_meets_access(0, 0, 32'h7fff_ffff);
+    sat_clear(3'b001);
+    sum_meets_access(0, 1, 32'h7fff_ffff);
+
+    err_mode = 4;
+    cycles(20);
+    sat_clear(3'b001);
+    sum_wave(32'h7fff_ffff, 0);
+    sum_wave(32'h8000_0000, 1);
+    sat_clear(3'b001);
+    sum_meets_access(1, 0, 32'h8000_0000);
+    err_mode = 0;
+
+    // -------------------------------------------------------------------------
+    // Loop-filter residual, end role
+    // -------------------------------------------------------------------------
+
+    // Without enable the end launches nothing, and short blocks bring an
+    // update every 256 cycles
+    wr_exact(REG_CONTROL, 0);
+    wr_exact(REG_ROLE, 2);
+    block_length = 4;
+    cycles(600);
+    sat_expect(sat_bits);
+
+    // at the upper bound, then above it
+    sums = '{32'h7fff_ffff};
+    filter_period(sums, 0);
+    sums = '{32'h0000_0001};
+    filter_period(sums, 1);
+    sat_clear(3'b100);
+
+    // at the lower bound, then below it
+    sums = '{32'h8000_0000, 32'h8000_0001};
+    filter_period(sums, 0);
+    sums = '{32'hffff_ffff};
+    filter_period(sums, 1);
+    sat_clear(3'b100);
+
+    // ROLE.end cleared while a clamping update runs, and before one starts
+    role_end_cleared(1);
+    role_end_cleared(2);
+    role_end_cleared(3);
+    role_end_cleared(-2);
+    update = next_update();
+    expect_clamp(SAT_RESIDUAL, update);
+    until_cycle(update + RESIDUAL_SLACK + 20);
+    sat_bits[2] = 1;
+    sat_expect(sat_bits);
+
+    // -------------------------------------------------------------------------
+    // Resets
+    // -------------------------------------------------------------------------
+
+    // every flag set again, in the neither role
+    wr_exact(REG_ROLE, 0);
+    wr_exact(REG_CONTROL, 1);
+    block_length = 8;
+    send_token(3, 32'hffff_ffff, 700, 2);
+    expect_clamp(SAT_TARGET, cyc + 3);
+    cycles(900);
+    sat_bits[1] = 1;
+    err_mode = 3;
+    cycles(20);
+    sum_wave(32'h7fff_ffff, 1);
+    sat_expect(3'b111);
+
+    // register reset alone: the flags stay, read and then cleared in the
+    // first clk_reg cycle after the reset
+    register_reset(6);
+    rd_expect(REG_SATURATION, 32'h7);
+    cycles(100);
+    register_reset(5);
+    wr(REG_SATURATION, 32'h1);
+    sat_bits = 3'b110;
+    sat_expect(sat_bits);
+
+    // compute reset alone, with clamping sums up to it and bound-valued sums
+    // and a clamping token after it: the register clears and stays clear
+    fork
+      compute_reset(40);
+      begin
+        for (int n = 0; n < 8; n++) begin
+          add_wave(cyc + 10 + 40 * n, 1, 32'h7fff_ffff);
+          if (n == 6) send_token(10 + 40 * n, 32'h7fff_ffff, 700, 3);
+        end
+      end
+      begin
+        wait (rst_n === 1'b0);
+        wait (rst_n === 1'b1);
+        rd_expect(REG_SATURATION, 0);
+      end
+    join
+    sat_bits = 0;
+    cycles(300);
+    sat_expect(0);
+
+    // configured again: a clamp sets the flag as before
+    configure(32'h7fff_ff00, 32'h2000, 0, 300, 0, 1);
+    send_token(3, 32'h0000_0100, 700, 1);
+    expect_clamp(SAT_TARGET, cyc + 3);
+    cycles(900);
+    sat_bits = 3'b010;
+    sat_expect(sat_bits);
+    wr(REG_SATURATION, 32'hffff_ffff);
+    sat_expect(0);
+    rd(REG_SATURATION, value);
+
+    // every planned clamp must have happened in its cycle
+    cycles(LAG + 20);
+    foreach (sat_planned[n])
+      if (!model.clamped_at(sat_planned_flag[n], sat_planned[n]))
+        fail($sformatf("planned clamp of flag %0d in cycle %0d did not happen", sat_planned_flag[n], sat_planned[n]),
+             "saturation");
+    for (int f = 0; f < 3; f++)
+      info($sformatf("clamps of flag %0d: %0d above, %0d below", f, model.clamp_count[f][1], model.clamp_count[f][0]));
+    for (int f = 0; f < 3; f++)
+      if (model.clamp_count[f][1] == 0 || model.clamp_count[f][0] == 0)
+        fail($sformatf("flag %0d was not clamped in both directions", f), "saturation");
+  endtask
+
+  // ===========================================================================
   // Main
   // ===========================================================================
 
@@ -1674,7 +2095,36 @@
       end
     join_none
 
-    case (test)
+    // Runs joined by + follow one another in one simulation
+    begin
+      string part;
+      int    count;
+      part = "";
+      count = 0;
+      for (int n = 0; n <= test.len(); n++) begin
+        if (n == test.len() || test[n] == "+") begin
+          if (count > 0) next_run();
+          run_named(part);
+          part = "";
+          count++;
+        end else begin
+          part = {part, string'(test[n])};
+        end
+      end
+    end
+
+    // drain: let the model catch up with the last outputs
+    traffic_mode = 0;
+    wave_mode = 0;
+    err_mode = 0;
+    junk_north = 0;
+    junk_south = 0;
+    cycles(LAG + 40);
+    finish_run();
+  end
+
+  task automatic run_named(input string name);
+    case (name)
       "workload":      run_workload();
       "regen":         run_regen();
       "correlator":    run_correlator();
@@ -1687,18 +2137,41 @@
       "reset_compute": run_reset_compute();
       "stale":         run_stale();
       "delay_change":  run_delay_change();
-      default:         fail($sformatf("unknown run %s", test));
+      "saturation":    run_saturation();
+      default:         fail($sformatf("unknown run %s", name));
     endcase
+  endtask
 
-    // drain: let the model catch up with the last outputs
+  // Quiet the pins, let the model catch up and restore the stimulus defaults
+  task automatic next_run();
     traffic_mode = 0;
     wave_mode = 0;
     err_mode = 0;
     junk_north = 0;
     junk_south = 0;
+    flood = 0;
     cycles(LAG + 40);
-    finish_run();
-  end
+    gap_percent = 10;
+    data_mode = 0;
+    err_hold = 0;
+    err_percent = 100;
+    source_delay = 4;
+    true_curv = 0;
+    true_base = 0;
+    wave_offset = 10;
+    wave_sum_mode = 0;
+    wave_sum_value = 0;
+    flood_curv = 0;
+    expected_sign = 0;
+    test_mode = 0;
+    block_phase = 0;
+    block_length = 64;
+    gap_cycles = 0;
+    wave_list.delete();
+    wave_values.delete();
+    wave_sum_at.delete();
+    token_list.delete();
+  endtask
 
   task automatic finish_run();
     foreach (model.accesses[n])
--- a/designs/cdeq_slice.json
+++ b/designs/cdeq_slice.json
@@ -17,7 +17,7 @@
     "seconds": 20,
     "plusargs": [
       "+test=workload", "+test=regen", "+test=correlator", "+test=chain_roles",
-      "+test=tokens", "+test=commit", "+test=launch", "+test=regport",
+      "+test=tokens", "+test=commit", "+test=launch", "+test=regport+saturation",
       "+test=reset_reg", "+test=reset_compute", "+test=stale",
       "+test=delay_change"
     ]
