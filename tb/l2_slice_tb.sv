`timescale 1ns/1ps

module l2_slice_tb;
  import l2_slice_model_pkg::*;

  // CLOCKS, RESETS AND TEST

  real         period_ns = 1.25;
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [18:0] scan_in = '0;
  wire  [18:0] scan_out;

  string          test_name = "random";
  int unsigned    seed = 1;
  longint         cycle = 0;
  longint         watchdog_cycles = 200000;
  longint         ring_cycle = 0;
  int             error_count = 0;
  bit             trace = 1'b0;
  reference_model model;

  // CLUSTER PORT

  logic         cl_req_valid = 1'b0;
  wire          cl_req_ready;
  logic         cl_req_write = 1'b0;
  logic [39:0]  cl_req_addr = '0;
  logic [255:0] cl_req_data = '0;
  logic [31:0]  cl_req_strb = '0;
  logic [5:0]   cl_req_id = '0;
  wire          cl_rsp_valid;
  logic         cl_rsp_ready = 1'b0;
  wire [255:0]  cl_rsp_data;
  wire [5:0]    cl_rsp_id;
  wire          cl_rsp_write;
  wire          cl_rsp_err;

  // MISS UNIT PORT

  wire          mu_miss_valid;
  logic         mu_miss_ready = 1'b0;
  wire [33:0]   mu_miss_addr;
  wire [2:0]    mu_miss_id;
  logic         mu_fill_valid = 1'b0;
  wire          mu_fill_ready;
  logic [255:0] mu_fill_data = '0;
  logic [2:0]   mu_fill_id = '0;
  logic         mu_fill_last = 1'b0;
  logic         mu_fill_err = 1'b0;
  wire          mu_vict_valid;
  logic         mu_vict_ready = 1'b0;
  wire [33:0]   mu_vict_addr;
  wire [255:0]  mu_vict_data;
  wire          mu_vict_last;
  wire          mu_vict_written;
  logic         mu_vict_done = 1'b0;

  // LOG PORT

  wire          log_awvalid;
  logic         log_awready = 1'b0;
  wire [3:0]    log_awid;
  wire [39:0]   log_awaddr;
  wire [7:0]    log_awlen;
  wire [2:0]    log_awsize;
  wire [1:0]    log_awburst;
  wire          log_awlock;
  wire [3:0]    log_awcache;
  wire [2:0]    log_awprot;
  wire          log_wvalid;
  logic         log_wready = 1'b0;
  wire [255:0]  log_wdata;
  wire [31:0]   log_wstrb;
  wire          log_wlast;
  logic         log_bvalid = 1'b0;
  wire          log_bready;
  logic [3:0]   log_bid = '0;
  logic [1:0]   log_bresp = '0;

  // EPOCH AND RING PORTS

  logic         ep_req_valid = 1'b0;
  logic         ep_req_rollback = 1'b0;
  wire          ep_req_ready;
  wire [15:0]   ep_epoch;
  logic         ep_restore_done = 1'b0;

  logic         ring_in_valid = 1'b0;
  logic [63:0]  ring_in_data = '0;
  wire          ring_out_valid;
  wire [63:0]   ring_out_data;

  l2_slice dut (.*);

  function void fail(string message);
    error_count++;
    $error("cycle %0d: %s", cycle, message);
  endfunction

  function void drain_model_failures();
    while (model.failures.size() != 0) fail(model.failures.pop_front());
  endfunction

  function automatic int chance(int percent);
    return int'($urandom_range(99) < percent);
  endfunction

  function automatic half_t random_half();
    half_t value;
    for (int w = 0; w < 8; w++) value[32*w +: 32] = $urandom;
    return value;
  endfunction

  // CLUSTER DRIVER AND MONITOR

  request       send_queue[$];
  request       presented;
  bit           presenting = 1'b0;
  request       by_id[64][$];
  int           request_gap_percent = 0;
  int           response_ready_percent = 100;
  bit           response_hold = 1'b0;
  longint       last_response_stall = -1;
  int           request_timeout = 4000;
  int           read_latency_worst = 0;
  int           read_hit_count = 0;
  longint       beat_window_start = -1;
  longint       beat_window_end = -1;
  int           beat_window_count = 0;
  longint       accepted_count = 0;
  bit           rsp_stalled = 1'b0;
  logic [263:0] rsp_payload = '0;

  longint       present_from[line_addr_t];
  int           unsure_in_set[256];
  int           unsure_on_line[line_addr_t];
  int unsigned  first_write_serial[bit [49:0]];
  int unsigned  empty_write_serial[bit [49:0]];

  logic         next_cl_req_valid = 1'b0;
  logic         next_cl_req_write = 1'b0;
  logic [39:0]  next_cl_req_addr = '0;
  logic [255:0] next_cl_req_data = '0;
  logic [31:0]  next_cl_req_strb = '0;
  logic [5:0]   next_cl_req_id = '0;
  logic         next_cl_rsp_ready = 1'b0;

  function automatic bit known_present(line_addr_t line);
    return present_from.exists(line) && cycle >= present_from[line];
  endfunction

  // A request that may miss can evict any unreserved way of its set, so the bench stops
  // counting the other lines of that set as present until each is filled again.
  function automatic void disturb_set(int set);
    line_addr_t gone[$];
    foreach (present_from[line])
      if (set_of_line(line) == set) gone.push_back(line);
    foreach (gone[i]) present_from.delete(gone[i]);
  endfunction

  function automatic void forget_presence();
    present_from.delete();
  endfunction

  function automatic void on_accept(request req);
    line_addr_t line = req.line();
    int set = set_of_line(line);
    bit [49:0] key;

    model.accept(req, cycle);
    key = {16'(req.epoch), line};
    req.hit_candidate = !req.write && known_present(line);
    if (!known_present(line)) begin
      req.unsure = 1'b1;
      unsure_in_set[set]++;
      unsure_on_line[line] = (unsure_on_line.exists(line) ? unsure_on_line[line] : 0) + 1;
      disturb_set(set);
    end
    if (req.write && req.strb == 0) begin
      if (!first_write_serial.exists(key) && !empty_write_serial.exists(key)) empty_write_serial[key] = req.serial;
    end else if (req.write && !first_write_serial.exists(key)) first_write_serial[key] = req.serial;
    by_id[req.id].push_back(req);
    accepted_count++;
  endfunction

  function automatic void on_response();
    request req;
    line_addr_t line;
    longint latency;

    if (by_id[cl_rsp_id].size() == 0) begin
      fail($sformatf("response with id %0d that no request waits for", cl_rsp_id));
      return;
    end
    req = by_id[cl_rsp_id].pop_front();
    if (trace) $display("cycle %0d response %s err %b data %h", cycle, req.describe(), cl_rsp_err, cl_rsp_data[63:0]);
    line = req.line();
    if (cl_rsp_write !== req.write)
      fail($sformatf("%s answered with cl_rsp_write %b", req.describe(), cl_rsp_write));
    if (req.write && cl_rsp_data !== '0)
      fail($sformatf("%s answered with nonzero data", req.describe()));
    model.respond(req, cl_rsp_data, cl_rsp_err, cycle);
    fetched_unanswered.delete(line);

    if (req.unsure) begin
      unsure_in_set[set_of_line(line)]--;
      if (--unsure_on_line[line] == 0) unsure_on_line.delete(line);
    end

    if (cl_rsp_err) disturb_set(set_of_line(line));
    if (req.hit_candidate && !cl_rsp_err) begin
      latency = cycle - req.accept_cycle;
      if (last_response_stall <= req.accept_cycle) begin
        read_hit_count++;
        if (latency > read_latency_worst) read_latency_worst = int'(latency);
        if (latency > 7)
          fail($sformatf("%s took %0d cycles as a read hit", req.describe(), latency));
      end
      if (cycle >= beat_window_start && cycle < beat_window_end) beat_window_count++;
    end
  endfunction

  function automatic bit id_free(int id);
    return by_id[id].size() == 0 && !(presenting && presented.id == 6'(id));
  endfunction

  function automatic void step_cluster();
    if (rsp_stalled) begin
      if (!cl_rsp_valid) fail("cl_rsp_valid fell before cl_rsp_ready");
      else if ({cl_rsp_data, cl_rsp_id, cl_rsp_write, cl_rsp_err} !== rsp_payload)
        fail("cl_rsp payload changed while waiting for cl_rsp_ready");
    end
    rsp_stalled = cl_rsp_valid && !cl_rsp_ready;
    rsp_payload = {cl_rsp_data, cl_rsp_id, cl_rsp_write, cl_rsp_err};
    if (!cl_rsp_ready) last_response_stall = cycle;
    if (cl_rsp_valid && cl_rsp_ready) on_response();

    if (cl_req_valid && cl_req_ready) begin
      on_accept(presented);
      if (trace) $display("cycle %0d accept %s strb %h epoch %0d", cycle, presented.describe(), presented.strb, presented.epoch);
      presented = null;
      presenting = 1'b0;
    end

    if (!presenting && send_queue.size() != 0 && !chance(request_gap_percent)) begin
      request req = send_queue[0];
      int start = $urandom_range(63);
      bit found = req.fixed_id;
      for (int k = 0; k < 64 && !found; k++)
        if (id_free((start + k) % 64)) begin
          req.id = 6'((start + k) % 64);
          found = 1'b1;
        end
      if (found) begin
        void'(send_queue.pop_front());
        presented = req;
        presenting = 1'b1;
        next_cl_req_write = req.write;
        next_cl_req_addr = req.addr;
        next_cl_req_data = req.write ? req.data : random_half();
        next_cl_req_strb = req.write ? req.strb : 32'($urandom);
        next_cl_req_id = req.id;
      end
    end
    next_cl_req_valid = presenting;
    next_cl_rsp_ready = !response_hold && chance(response_ready_percent);
  endfunction

  function automatic void check_request_ages();
    foreach (by_id[id])
      foreach (by_id[id][i])
        if (cycle - by_id[id][i].accept_cycle >= longint'(request_timeout) &&
            cycle - by_id[id][i].accept_cycle < longint'(request_timeout) + 64)
          fail($sformatf("%s not answered after %0d cycles", by_id[id][i].describe(), request_timeout));
  endfunction

  // MISS UNIT AND MEMORY

  miss_record   misses[$];
  miss_record   filling;
  bit           fill_busy = 1'b0;
  bit           fill_second = 1'b0;
  line_t        fill_value = '0;
  int           miss_ready_percent = 100;
  bit           miss_hold = 1'b0;
  int           fill_delay_min = 2;
  int           fill_delay_max = 12;
  bit           fill_in_order = 1'b0;
  bit           fill_hold = 1'b0;
  int           fill_error_percent = 0;
  bit           fill_error_next[line_addr_t];
  bit           fetched_unanswered[line_addr_t];
  bit           stray_fill = 1'b0;
  int           fill_error_count = 0;
  longint       miss_count = 0;
  bit           miss_stalled = 1'b0;
  logic [36:0]  miss_payload = '0;

  logic         next_mu_miss_ready = 1'b0;
  logic         next_mu_fill_valid = 1'b0;
  logic [255:0] next_mu_fill_data = '0;
  logic [2:0]   next_mu_fill_id = '0;
  logic         next_mu_fill_last = 1'b0;
  logic         next_mu_fill_err = 1'b0;

  int           vict_ready_percent = 100;
  bit           vict_hold = 1'b0;
  bit           vict_first = 1'b0;
  line_addr_t   vict_line = '0;
  half_t        vict_half0 = '0;
  bit           vict_flag = 1'b0;
  longint       vict_done_due[$];
  int           vict_outstanding = 0;
  int           done_delay_min = 1;
  int           done_delay_max = 16;
  bit           done_hold = 1'b0;
  int           victims_seen[line_addr_t];
  bit           last_victim_written[line_addr_t];
  line_t        victim_xor[line_addr_t];
  bit           vict_stalled = 1'b0;
  logic [291:0] vict_payload = '0;
  logic         next_mu_vict_ready = 1'b0;
  logic         next_mu_vict_done = 1'b0;

  function automatic bit line_in_miss_unit(line_addr_t line);
    foreach (misses[i])
      if (misses[i].line == line) return 1'b1;
    return fill_busy && !filling.stray && filling.line == line;
  endfunction

  function automatic bit miss_id_busy(int id);
    foreach (misses[i])
      if (misses[i].id == id) return 1'b1;
    return fill_busy && !filling.stray && filling.id == id;
  endfunction

  function automatic void fill_done(miss_record rec);
    line_addr_t line = rec.line;
    int set = set_of_line(line);
    int others;

    if (rec.error) begin
      fill_error_count++;
      model.fill_failed(line, cycle);
      return;
    end
    model.fill_installed(line);
    fetched_unanswered[line] = 1'b1;
    others = unsure_in_set[set] - (unsure_on_line.exists(line) ? unsure_on_line[line] : 0);
    if (others == 0) present_from[line] = cycle + 12;
  endfunction

  function automatic void victim_done_taking(line_addr_t line, line_t value, bit written);
    bit expected_flag;
    line_t expected;

    if (model.expected_written(line, expected_flag) && expected_flag != written)
      fail($sformatf("victim of line %h with mu_vict_written %0d, expected %0d", line, written, expected_flag));
    if (model.settled_value(line, expected)) begin
      if (victim_xor.exists(line)) begin
        expected ^= victim_xor[line];
        model.value[line] = expected;
        victim_xor.delete(line);
      end
      if (value !== expected) fail($sformatf("victim of line %h carries %h, expected %h", line, value, expected));
    end
    model.memory.victim(line, value, written);
    model.evicted(line);
    present_from.delete(line);
    victims_seen[line] = (victims_seen.exists(line) ? victims_seen[line] : 0) + 1;
    last_victim_written[line] = written;
    vict_outstanding++;
    vict_done_due.push_back(cycle + $urandom_range(done_delay_max, done_delay_min));
  endfunction

  function automatic void step_miss_unit();
    if (miss_stalled) begin
      if (!mu_miss_valid) fail("mu_miss_valid fell before mu_miss_ready");
      else if ({mu_miss_addr, mu_miss_id} !== miss_payload) fail("miss payload changed while waiting");
    end
    miss_stalled = mu_miss_valid && !mu_miss_ready;
    miss_payload = {mu_miss_addr, mu_miss_id};

    if (mu_miss_valid && mu_miss_ready) begin
      miss_record rec = new;
      rec.line = mu_miss_addr;
      rec.id = mu_miss_id;
      rec.taken = cycle;
      rec.due = cycle + $urandom_range(fill_delay_max, fill_delay_min);
      rec.error = chance(fill_error_percent);
      if (fill_error_next.exists(rec.line)) begin
        rec.error = 1'b1;
        fill_error_next.delete(rec.line);
      end
      if (miss_id_busy(rec.id)) fail($sformatf("miss id %0d reused before its fill", rec.id));
      if (line_in_miss_unit(rec.line)) fail($sformatf("second miss for line %h", rec.line));
      if (known_present(rec.line)) fail($sformatf("miss for line %h, which the slice holds", rec.line));
      if (fetched_unanswered.exists(rec.line))
        fail($sformatf("miss for line %h before the request that fetched it was answered", rec.line));
      if ((vict_first && vict_line == rec.line) || (mu_vict_valid && mu_vict_addr == rec.line))
        fail($sformatf("miss for line %h sent while its victim is still in the slice", rec.line));
      misses.push_back(rec);
      if (trace) $display("cycle %0d miss id %0d line %h", cycle, rec.id, rec.line);
      miss_count++;
    end

    if (mu_fill_valid && mu_fill_ready) begin
      if (!fill_second) begin
        fill_second = 1'b1;
        next_mu_fill_data = fill_value[511:256];
        next_mu_fill_last = 1'b1;
        next_mu_fill_err = filling.error;
      end else begin
        if (trace) $display("cycle %0d fill id %0d line %h error %b done", cycle, filling.id, filling.line, filling.error);
        if (!filling.stray) fill_done(filling);
        filling = null;
        fill_busy = 1'b0;
        fill_second = 1'b0;
      end
    end

    if (!fill_busy && stray_fill && misses.size() == 0) begin
      filling = new;
      fill_busy = 1'b1;
      filling.stray = 1'b1;
      filling.id = $urandom_range(7);
      filling.line = '0;
      fill_value = {random_half(), random_half()};
      stray_fill = 1'b0;
      next_mu_fill_id = 3'(filling.id);
      next_mu_fill_data = fill_value[255:0];
      next_mu_fill_last = 1'b0;
      next_mu_fill_err = 1'b0;
    end

    if (!fill_busy && !fill_hold) begin
      int eligible[$];
      foreach (misses[i])
        if (misses[i].due <= cycle) eligible.push_back(i);
      if (eligible.size() != 0) begin
        int pick = fill_in_order ? eligible[0] : eligible[$urandom_range(eligible.size() - 1)];
        filling = misses[pick];
        fill_busy = 1'b1;
        misses.delete(pick);
        fill_value = model.memory.read(filling.line);
        next_mu_fill_id = 3'(filling.id);
        next_mu_fill_data = fill_value[255:0];
        next_mu_fill_last = 1'b0;
        next_mu_fill_err = 1'b0;
      end
    end
    next_mu_fill_valid = fill_busy;
    next_mu_miss_ready = !miss_hold && chance(miss_ready_percent);

    if (vict_stalled) begin
      if (!mu_vict_valid) fail("mu_vict_valid fell before mu_vict_ready");
      else if ({mu_vict_addr, mu_vict_data, mu_vict_last, mu_vict_written} !== vict_payload)
        fail("victim payload changed while waiting");
    end
    vict_stalled = mu_vict_valid && !mu_vict_ready;
    vict_payload = {mu_vict_addr, mu_vict_data, mu_vict_last, mu_vict_written};

    if (mu_vict_done) vict_outstanding--;
    if (mu_vict_valid && mu_vict_ready) begin
      if (!vict_first) begin
        if (mu_vict_last) fail("first victim beat carries mu_vict_last");
        if (vict_outstanding >= 15) fail("victim sent while 15 victims wait for mu_vict_done");
        vict_first = 1'b1;
        vict_line = mu_vict_addr;
        vict_half0 = mu_vict_data;
        vict_flag = mu_vict_written;
      end else begin
        if (!mu_vict_last) fail("second victim beat without mu_vict_last");
        if (mu_vict_addr != vict_line || mu_vict_written != vict_flag)
          fail("victim address or flag changed between its beats");
        vict_first = 1'b0;
        victim_done_taking(vict_line, {mu_vict_data, vict_half0}, vict_flag);
      end
    end
    next_mu_vict_done = 1'b0;
    if (!done_hold && vict_done_due.size() != 0 && vict_done_due[0] <= cycle) begin
      void'(vict_done_due.pop_front());
      next_mu_vict_done = 1'b1;
    end
    next_mu_vict_ready = !vict_hold && chance(vict_ready_percent);
  endfunction

  // LOG SLAVE

  logic [19:0]  log_base = '0;
  logic [31:0]  inject_value = '0;
  int           aw_ready_percent = 100;
  int           w_ready_percent = 100;
  bit           log_hold = 1'b0;
  int           b_delay_min = 1;
  int           b_delay_max = 10;
  int           slverr_percent = 0;
  int           slverr_count = 0;
  logic [1:0]   idle_bresp = 2'b00;
  int           slverr_next = 0;
  logic [3:0]   response_bid = 4'd0;
  logic [3:0]   idle_bid = 4'd0;
  logic [39:0]  aw_queue[$];
  half_t        w_beats[$];
  burst_record  w_bursts[$];
  burst_record  b_queue[$];
  bit           b_active = 1'b0;
  int           log_outstanding = 0;
  int unsigned  log_sequence = 0;
  int           log_bursts = 0;
  int unsigned  last_log_epoch = 0;
  longint       last_log_serial = -1;
  bit           logged[bit [49:0]];
  log_entry     deferred_logs[$];
  logic [7:0]   check_of_word[logic [63:0]];
  bit           check_code_consistency = 1'b1;
  bit           aw_stalled = 1'b0;
  logic [63:0]  aw_payload = '0;
  bit           w_stalled = 1'b0;
  logic [288:0] w_payload = '0;

  logic         next_log_awready = 1'b0;
  logic         next_log_wready = 1'b0;
  logic         next_log_bvalid = 1'b0;
  logic [1:0]   next_log_bresp = '0;

  function automatic void check_deferred_logs();
    log_entry waiting[$];
    line_t expected;
    foreach (deferred_logs[i]) begin
      log_entry entry = deferred_logs[i];
      if (model.start_value(entry.line, entry.epoch, expected)) begin
        if (entry.value !== expected)
          fail($sformatf("log of line %h epoch %0d holds %h, expected the checkpoint value %h",
                         entry.line, entry.epoch, entry.value, expected));
      end else waiting.push_back(entry);
    end
    deferred_logs = waiting;
  endfunction

  function automatic void take_log_burst(logic [39:0] addr, burst_record burst);
    half_t last = burst.beats[2];
    line_addr_t line = last[97:64];
    int unsigned epoch = last[113:98];
    bit [49:0] key = {16'(epoch), line};
    log_entry entry = new;

    if (trace) $display("cycle %0d log entry line %h epoch %0d, first write %0d, empty write %0d", cycle, line, epoch,
                        first_write_serial.exists(key) ? longint'(first_write_serial[key]) : -1,
                        empty_write_serial.exists(key) ? longint'(empty_write_serial[key]) : -1);
    if (last[255:114] !== '0) fail("log beat 2 has nonzero bits above 113");
    if (epoch > model.epoch) fail($sformatf("log entry for epoch %0d while epoch %0d is open", epoch, model.epoch));
    if (epoch < last_log_epoch) fail($sformatf("log entry for epoch %0d after one for epoch %0d", epoch, last_log_epoch));
    last_log_epoch = epoch;
    if (logged.exists(key)) fail($sformatf("line %h logged twice in epoch %0d", line, epoch));
    if (model.shadow_known.exists(line) && model.shadow_known[line] && !model.shadow_checkpointed[line])
      fail($sformatf("log entry for line %h, which has C=0", line));
    logged[key] = 1'b1;
    // A write with no strobe set may or may not log, so its line can take either write's place.
    if (!first_write_serial.exists(key) && !empty_write_serial.exists(key))
      fail($sformatf("log entry for line %h, which was not written in epoch %0d", line, epoch));
    else begin
      longint serial = -1;
      if (empty_write_serial.exists(key) && longint'(empty_write_serial[key]) > last_log_serial)
        serial = empty_write_serial[key];
      else if (first_write_serial.exists(key) && longint'(first_write_serial[key]) > last_log_serial)
        serial = first_write_serial[key];
      if (serial < 0) fail($sformatf("log entry for line %h leaves out of write order", line));
      else last_log_serial = serial;
    end

    entry.line = line;
    entry.epoch = epoch;
    entry.value = {burst.beats[1], burst.beats[0]};
    model.memory.log_write(line, epoch, entry.value);
    deferred_logs.push_back(entry);

    if (check_code_consistency)
      for (int w = 0; w < 8; w++) begin
        logic [63:0] word = entry.value[64*w +: 64];
        logic [7:0] code = last[8*w +: 8];
        if (check_of_word.exists(word) && check_of_word[word] !== code)
          fail($sformatf("check byte %h logged for word %h, which had %h previous", code, word, check_of_word[word]));
        check_of_word[word] = code;
      end

    burst.due = cycle + $urandom_range(b_delay_max, b_delay_min);
    burst.resp = chance(slverr_percent) || slverr_next > 0 ? 2'b10 : 2'b00;
    if (slverr_next > 0) slverr_next--;
    if (burst.resp != 2'b00) slverr_count++;
    b_queue.push_back(burst);
    log_bursts++;
  endfunction

  function automatic void step_log();
    if (aw_stalled) begin
      if (!log_awvalid) fail("log_awvalid fell before log_awready");
      else if ({log_awid, log_awaddr, log_awlen, log_awsize, log_awburst, log_awlock, log_awcache, log_awprot} !== aw_payload)
        fail("log write address changed while waiting");
    end
    aw_stalled = log_awvalid && !log_awready;
    aw_payload = {log_awid, log_awaddr, log_awlen, log_awsize, log_awburst, log_awlock, log_awcache, log_awprot};
    if (w_stalled) begin
      if (!log_wvalid) fail("log_wvalid fell before log_wready");
      else if ({log_wdata, log_wstrb, log_wlast} !== w_payload) fail("log write data changed while waiting");
    end
    w_stalled = log_wvalid && !log_wready;
    w_payload = {log_wdata, log_wstrb, log_wlast};
    if (!log_bready && cycle > reset_release) fail("log_bready low out of reset");

    if (log_awvalid && log_awready) begin
      logic [39:0] expected = {log_base, 13'(log_sequence), 7'b0};
      if (log_awid !== 4'd0 || log_awlen !== 8'd2 || log_awsize !== 3'd5 || log_awburst !== 2'd1 ||
          log_awlock !== 1'b0 || log_awcache !== 4'b0010 || log_awprot !== 3'b000)
        fail($sformatf("log burst with fixed fields id %h len %h size %h burst %h lock %b cache %h prot %h",
                       log_awid, log_awlen, log_awsize, log_awburst, log_awlock, log_awcache, log_awprot));
      if (log_awaddr !== expected) fail($sformatf("log_awaddr %h, expected %h", log_awaddr, expected));
      log_sequence++;
      aw_queue.push_back(log_awaddr);
      log_outstanding++;
    end

    if (log_wvalid && log_wready) begin
      if (log_wstrb !== '1) fail("log_wstrb not all ones");
      w_beats.push_back(log_wdata);
      if (log_wlast !== (w_beats.size() == 3)) fail($sformatf("log_wlast %b on beat %0d", log_wlast, w_beats.size() - 1));
      if (w_beats.size() == 3) begin
        burst_record burst = new;
        for (int b = 0; b < 3; b++) burst.beats[b] = w_beats[b];
        w_beats.delete();
        w_bursts.push_back(burst);
      end
    end

    while (aw_queue.size() != 0 && w_bursts.size() != 0) begin
      burst_record burst = w_bursts.pop_front();
      burst.addr = aw_queue.pop_front();
      take_log_burst(burst.addr, burst);
    end
    if (deferred_logs.size() != 0) check_deferred_logs();

    if (log_bvalid && log_bready) begin
      if (trace) $display("cycle %0d write response %b", cycle, log_bresp);
      void'(b_queue.pop_front());
      b_active = 1'b0;
      log_outstanding--;
    end
    if (!b_active && b_queue.size() != 0 && b_queue[0].due <= cycle) begin
      b_active = 1'b1;
      next_log_bresp = b_queue[0].resp;
    end
    if (!b_active) next_log_bresp = idle_bresp;
    next_log_bvalid = b_active;
    next_log_awready = !log_hold && chance(aw_ready_percent);
    next_log_wready = !log_hold && chance(w_ready_percent);
  endfunction

  function automatic bit log_idle();
    return log_outstanding == 0 && w_beats.size() == 0 && w_bursts.size() == 0 && b_queue.size() == 0;
  endfunction

  // CHECKPOINT CONTROLLER

  bit           ep_active = 1'b0;
  bit           ep_kind_rollback = 1'b0;
  longint       ep_valid_since = -1;
  int           ep_directed = 0;
  bit           epoch_random = 1'b0;
  int           epoch_gap_min = 300;
  int           epoch_gap_max = 900;
  int           rollback_percent = 40;
  longint       epoch_next = 0;
  bit           restore_wait = 1'b0;
  bit           restore_blocking = 1'b0;
  bit           restore_hold = 1'b0;
  int           restore_delay_min = 4;
  int           restore_delay_max = 40;
  longint       restore_due = 0;
  int           closes_done = 0;
  int           rollbacks_done = 0;
  int           restores_done = 0;

  logic         next_ep_req_valid = 1'b0;
  logic         next_ep_req_rollback = 1'b0;
  logic         next_ep_restore_done = 1'b0;

  function automatic void step_epoch();
    if (ep_epoch !== 16'(model.epoch)) fail($sformatf("ep_epoch %0d, expected %0d", ep_epoch, model.epoch));
    if (ep_req_ready && !ep_req_valid) fail("ep_req_ready without ep_req_valid");

    // A request may still be taken on the first edge that samples ep_req_valid high.
    if (ep_req_valid && ep_valid_since < 0) ep_valid_since = cycle;
    if (ep_req_valid && cycle > ep_valid_since && cl_req_ready)
      fail("cl_req_ready high while a close or rollback is pending");

    if (restore_blocking) begin
      if (cl_req_ready) fail("cl_req_ready high before ep_restore_done");
      if (mu_miss_valid) fail("miss sent before ep_restore_done");
    end
    if (ep_restore_done) restore_blocking = 1'b0;

    if (ep_req_valid && ep_req_ready) begin
      if (trace) $display("cycle %0d %s applied", cycle, ep_req_rollback ? "rollback" : "close");
      if (cl_req_valid && cl_req_ready) fail("request accepted in the cycle of the epoch handshake");
      if (vict_outstanding != 0 || vict_first || mu_vict_valid)
        fail($sformatf("%s applied with %0d victims not done", ep_req_rollback ? "rollback" : "close", vict_outstanding));
      if (misses.size() != 0 || fill_busy)
        fail($sformatf("%s applied with a miss outstanding", ep_req_rollback ? "rollback" : "close"));
      if (model.outstanding() > 4)
        fail($sformatf("epoch handshake with %0d requests unanswered, more than the response queue holds", model.outstanding()));
      if (ep_req_rollback) begin
        if (!log_idle()) fail("rollback applied before every log burst had its write response");
        model.rollback_applied();
        forget_presence();
        restore_wait = 1'b1;
        restore_blocking = 1'b1;
        restore_due = cycle + $urandom_range(restore_delay_max, restore_delay_min);
        rollbacks_done++;
      end else begin
        model.close_applied();
        model.memory.close(model.epoch);
        closes_done++;
      end
      ep_active = 1'b0;
      ep_valid_since = -1;
      epoch_next = cycle + $urandom_range(epoch_gap_max, epoch_gap_min);
    end

    next_ep_restore_done = 1'b0;
    if (restore_wait && !restore_hold && cycle >= restore_due) begin
      model.memory.rollback(model.epoch);
      next_ep_restore_done = 1'b1;
      restore_wait = 1'b0;
      restores_done++;
    end

    if (!ep_active && !restore_wait) begin
      if (ep_directed != 0) begin
        ep_active = 1'b1;
        ep_kind_rollback = ep_directed == 2;
        ep_directed = 0;
      end else if (epoch_random && cycle >= epoch_next) begin
        ep_active = 1'b1;
        ep_kind_rollback = chance(rollback_percent);
      end
    end
    next_ep_req_valid = ep_active;
    next_ep_req_rollback = ep_active && ep_kind_rollback;
  endfunction

  // RESET OF THE CLOCK DOMAIN

  bit           in_reset = 1'b1;
  realtime      reset_rise_ns = 0.0;
  int           reset_edges = 0;
  longint       reset_release = -1;
  int           resets_done = 0;

  function automatic void reset_bench();
    model.reset();
    foreach (by_id[id]) by_id[id].delete();
    present_from.delete();
    unsure_on_line.delete();
    foreach (unsure_in_set[s]) unsure_in_set[s] = 0;
    first_write_serial.delete();
    empty_write_serial.delete();
    rsp_stalled = 1'b0;
    misses.delete();
    fetched_unanswered.delete();
    filling = null;
    fill_busy = 1'b0;
    fill_second = 1'b0;
    miss_stalled = 1'b0;
    vict_first = 1'b0;
    vict_done_due.delete();
    vict_outstanding = 0;
    vict_stalled = 1'b0;
    victim_xor.delete();
    aw_queue.delete();
    w_beats.delete();
    w_bursts.delete();
    b_queue.delete();
    b_active = 1'b0;
    log_outstanding = 0;
    log_sequence = 0;
    last_log_epoch = 0;
    last_log_serial = -1;
    logged.delete();
    deferred_logs.delete();
    aw_stalled = 1'b0;
    w_stalled = 1'b0;
    log_base = '0;
    inject_value = '0;
    slverr_count = 0;
    fill_error_count = 0;
    ep_active = 1'b0;
    ep_directed = 0;
    ep_valid_since = -1;
    restore_wait = 1'b0;
    restore_blocking = 1'b0;
  endfunction

  function automatic void check_reset_outputs(string when);
    if (cl_req_ready || cl_rsp_valid || mu_miss_valid || mu_fill_ready || mu_vict_valid ||
        log_awvalid || log_wvalid || log_bready || ep_req_ready)
      fail($sformatf("handshake output high %s: req_ready %b rsp_valid %b miss_valid %b fill_ready %b vict_valid %b awvalid %b wvalid %b bready %b ep_ready %b",
                     when, cl_req_ready, cl_rsp_valid, mu_miss_valid, mu_fill_ready, mu_vict_valid,
                     log_awvalid, log_wvalid, log_bready, ep_req_ready));
  endfunction

  // The first edge that samples rst_n low may still see the outputs high, and its handshakes
  // are void. The power-on reset is judged from its third edge, before which flops hold anything.
  function automatic void step_reset();
    if (reset_edges == 0) reset_bench();
    if (reset_edges >= (resets_done > 0 ? 1 : 2)) check_reset_outputs("in reset");
    reset_edges++;
    next_cl_req_valid = presenting;
    next_cl_rsp_ready = 1'b0;
    next_mu_miss_ready = 1'b0;
    next_mu_fill_valid = 1'b0;
    next_mu_vict_ready = 1'b0;
    next_mu_vict_done = 1'b0;
    next_log_awready = 1'b0;
    next_log_wready = 1'b0;
    next_log_bvalid = 1'b0;
    next_ep_req_valid = 1'b0;
    next_ep_req_rollback = 1'b0;
    next_ep_restore_done = 1'b0;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      in_reset = 1'b1;
      step_reset();
    end else begin
      if (in_reset) begin
        if (reset_edges >= 2) check_reset_outputs("at the edge that leaves reset");
        in_reset = 1'b0;
        reset_rise_ns = $realtime;
        reset_edges = 0;
        reset_release = cycle;
        resets_done++;
      end
      step_epoch();
      step_cluster();
      step_miss_unit();
      step_log();
      if (cycle % 64 == 0) check_request_ages();
      if (trace && cycle % 500 == 0)
        $display("cycle %0d: req valid %b ready %b, %0d queued, %0d outstanding, %0d misses, victims %0d, log %0d, epoch busy %b restore %b",
                 cycle, cl_req_valid, cl_req_ready, send_queue.size(), model.outstanding(), misses.size(),
                 vict_outstanding, log_outstanding, ep_active, restore_wait);
      drain_model_failures();
    end
    cycle <= cycle + 1;
    cl_req_valid <= next_cl_req_valid;
    cl_req_write <= next_cl_req_write;
    cl_req_addr <= next_cl_req_addr;
    cl_req_data <= next_cl_req_data;
    cl_req_strb <= next_cl_req_strb;
    cl_req_id <= next_cl_req_id;
    cl_rsp_ready <= next_cl_rsp_ready;
    mu_miss_ready <= next_mu_miss_ready;
    mu_fill_valid <= next_mu_fill_valid;
    mu_fill_data <= next_mu_fill_data;
    mu_fill_id <= next_mu_fill_id;
    mu_fill_last <= next_mu_fill_last;
    mu_fill_err <= next_mu_fill_err;
    mu_vict_ready <= next_mu_vict_ready;
    mu_vict_done <= next_mu_vict_done;
    log_awready <= next_log_awready;
    log_wready <= next_log_wready;
    log_bvalid <= next_log_bvalid;
    log_bresp <= next_log_bresp;
    log_bid <= next_log_bvalid ? response_bid : idle_bid;
    ep_req_valid <= next_ep_req_valid;
    ep_req_rollback <= next_ep_req_rollback;
    ep_restore_done <= next_ep_restore_done;
  end

  // RING MASTER

  bit           ring_send_valid[$];
  logic [63:0]  ring_send_data[$];
  longint       ring_expect_edge[$];
  logic [63:0]  ring_expect_data[$];
  logic [63:0]  ring_responses[$];
  longint       ring_response_edge[$];
  longint       ring_own_edge[$];
  int           ring_reset_edges = 0;
  int           ring_resets_done = 0;
  logic         next_ring_in_valid = 1'b0;
  logic [63:0]  next_ring_in_data = '0;

  localparam logic [7:0] REG_ID = 8'h00, REG_STATUS = 8'h01, REG_EPOCH = 8'h02, REG_LOG_BASE = 8'h03,
                         REG_INJECT = 8'h04, REG_TAG_CE = 8'h08, REG_TAG_UE = 8'h09, REG_DATA_CE = 8'h0A,
                         REG_DATA_UE = 8'h0B, REG_LOST_DIRTY = 8'h0C, REG_LOG_ERR = 8'h0D, REG_FILL_ERR = 8'h0E;
  localparam logic [7:0] COUNTER_REGISTERS[7] = '{8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h0E};

  function automatic logic [63:0] ring_packet(bit response, bit write, int hops, logic [7:0] address,
                                              logic [7:0] status, logic [31:0] data);
    return {response, write, 6'(hops), address, status, 8'd0, data};
  endfunction

  // The slot seen at the first edge that samples ring_rst_n low is void. From the next edge up
  // to and including the first edge that samples it high the slot must be empty.
  function automatic void step_ring();
    bit expected = ring_expect_edge.size() != 0 && ring_expect_edge[0] == ring_cycle;
    bit reset_edge = !ring_rst_n || ring_reset_edges != 0;
    bit first_low = !ring_rst_n && ring_reset_edges == 0;
    bit judged = ring_resets_done > 0 || ring_reset_edges >= 2;
    logic [63:0] packet = '0;

    if (expected) begin
      packet = ring_expect_data[0];
      void'(ring_expect_edge.pop_front());
      void'(ring_expect_data.pop_front());
    end
    if (reset_edge) begin
      if (ring_out_valid && judged && !first_low) fail("ring_out_valid high while the ring node is in reset");
    end else if (expected) begin
      if (!ring_out_valid || ring_out_data !== packet)
        fail($sformatf("ring slot holds %b %h, expected the passed packet %h", ring_out_valid, ring_out_data, packet));
    end else if (ring_out_valid) begin
      if (!ring_out_data[63]) fail($sformatf("ring request %h appeared from the node", ring_out_data));
      else begin
        if (trace) $display("ring cycle %0d response %h", ring_cycle, ring_out_data);
        ring_responses.push_back(ring_out_data);
        ring_response_edge.push_back(ring_cycle);
      end
    end

    if (ring_rst_n) begin
      if (ring_reset_edges != 0) ring_resets_done++;
      ring_reset_edges = 0;
      if (ring_in_valid) begin
        if (ring_in_data[63]) begin
          ring_expect_edge.push_back(ring_cycle + 1);
          ring_expect_data.push_back(ring_in_data);
        end else if (ring_in_data[61:56] != 0) begin
          ring_expect_edge.push_back(ring_cycle + 1);
          ring_expect_data.push_back({ring_in_data[63:62], ring_in_data[61:56] - 6'd1, ring_in_data[55:0]});
        end else begin
          ring_own_edge.push_back(ring_cycle);
        end
      end
    end else begin
      ring_reset_edges++;
      ring_expect_edge.delete();
      ring_expect_data.delete();
    end

    next_ring_in_valid = 1'b0;
    if (ring_send_valid.size() != 0) begin
      next_ring_in_valid = ring_send_valid.pop_front();
      next_ring_in_data = ring_send_data.pop_front();
    end
  endfunction

  always @(posedge ring_clk) begin
    step_ring();
    ring_cycle <= ring_cycle + 1;
    ring_in_valid <= next_ring_in_valid;
    ring_in_data <= next_ring_in_data;
  end

  task automatic ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  function automatic void ring_send(bit valid, logic [63:0] packet);
    ring_send_valid.push_back(valid);
    ring_send_data.push_back(packet);
  endfunction

  // Sends one request and waits for the node's response; answered is 0 after timeout ring cycles.
  task automatic ring_access(bit write, logic [7:0] address, logic [31:0] data,
                             output logic [7:0] status, output logic [31:0] read_data, output bit answered,
                             input int timeout = 40, input bit check_time = 1'b1);
    longint sent;
    ring_responses.delete();
    ring_response_edge.delete();
    ring_own_edge.delete();
    ring_send(1'b1, ring_packet(1'b0, write, 0, address, 8'd0, data));
    answered = 1'b0;
    status = '0;
    read_data = '0;
    for (int k = 0; k < timeout && !answered; k++) begin
      ring_cycles(1);
      if (ring_responses.size() != 0) begin
        status = ring_responses[0][47:40];
        read_data = ring_responses[0][31:0];
        answered = 1'b1;
        if (ring_responses[0][39:32] !== 8'd0) fail("ring response with nonzero bits 39:32");
        if (ring_responses[0][62] !== write || ring_responses[0][61:56] !== 6'd0 || ring_responses[0][55:48] !== address)
          fail($sformatf("response %h to a %s of register %h does not carry its write bit, hop count 0 and address",
                         ring_responses[0], write ? "write" : "read", address));
        if (check_time && ring_own_edge.size() != 0 && ring_response_edge[0] - ring_own_edge[0] > 13)
          fail($sformatf("register access took %0d ring cycles", ring_response_edge[0] - ring_own_edge[0] - 1));
        void'(ring_responses.pop_front());
        void'(ring_response_edge.pop_front());
      end
    end
  endtask

  // Requests within 4 ring cycles of leaving rst_n may still be answered with status 3.
  task automatic wait_reset_window();
    while (!rst_n || in_reset || $realtime < reset_rise_ns + 50.0) ring_cycles(1);
  endtask

  task automatic ring_read(logic [7:0] address, output logic [31:0] data);
    logic [7:0] status;
    bit answered;
    wait_reset_window();
    ring_access(1'b0, address, '0, status, data, answered);
    if (!answered) fail($sformatf("no ring response to a read of register %h", address));
    else if (status != 8'd0)
      fail($sformatf("read of register %h answered with status %0d, %0.1f ns after rst_n rose", address, status, $realtime - reset_rise_ns));
    else if (address == REG_INJECT) inject_value = data;
  endtask

  // A write answers with the value from before it. The bench knows that value for the
  // read-only registers, LOG_BASE, an unarmed INJECT, and a counter whose value it names.
  task automatic ring_write(logic [7:0] address, logic [31:0] data, input bit old_known = 1'b0,
                            input logic [31:0] old_value = '0);
    logic [7:0] status;
    logic [31:0] previous;
    bit answered;
    wait_reset_window();
    if (address == REG_ID) {old_known, old_value} = {1'b1, 32'h4C325401};
    if (address == REG_EPOCH && !ep_active) {old_known, old_value} = {1'b1, 32'(model.epoch)};
    if (address == REG_LOG_BASE) {old_known, old_value} = {1'b1, 12'd0, log_base};
    if (address == REG_INJECT && !inject_value[3]) {old_known, old_value} = {1'b1, inject_value};
    ring_access(1'b1, address, data, status, previous, answered);
    if (!answered) fail($sformatf("no ring response to a write of register %h", address));
    else if (status != 8'd0) fail($sformatf("write of register %h answered with status %0d", address, status));
    else if (old_known && previous !== old_value)
      fail($sformatf("write of register %h answered %h, expected the old value %h", address, previous, old_value));
    if (answered && address == REG_LOG_BASE) log_base = data[19:0];
    if (answered && address == REG_INJECT) inject_value = data & 32'h0000_FF0F;
  endtask

  task automatic ring_expect(logic [7:0] address, logic [31:0] expected, string name);
    logic [31:0] data;
    ring_read(address, data);
    if (data !== expected) fail($sformatf("%s reads %h, expected %h", name, data, expected));
  endtask

  // TEST HELPERS

  task automatic clocks(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic logic [39:0] address_of(int tag, int set, bit half = 1'b0);
    return {26'(tag), 8'(set), half, 5'd0};
  endfunction

  function automatic request read(logic [39:0] addr);
    request req = new(1'b0, addr);
    send_queue.push_back(req);
    return req;
  endfunction

  function automatic request write(logic [39:0] addr, half_t data, logic [31:0] strb = '1);
    request req = new(1'b1, addr, data, strb);
    send_queue.push_back(req);
    return req;
  endfunction

  function automatic logic [31:0] random_strobes();
    case ($urandom_range(4))
      0, 1: return '1;
      2: return 32'hFF << (8 * $urandom_range(3));
      default: begin
        logic [31:0] strb = $urandom;
        return strb == 0 ? 32'h1 : strb;
      end
    endcase
  endfunction

  function automatic bit cluster_idle();
    return send_queue.size() == 0 && !presenting && model.outstanding() == 0;
  endfunction

  function automatic bit bench_quiet();
    return cluster_idle() && misses.size() == 0 && !fill_busy && !vict_first && !mu_vict_valid &&
           vict_outstanding == 0 && vict_done_due.size() == 0 && log_idle() && !ep_active && !restore_wait &&
           ep_directed == 0;
  endfunction

  task automatic wait_answered(request req, int limit = 20000);
    for (int k = 0; k < limit && !req.answered && !in_reset; k++) clocks(1);
    if (!req.answered && !in_reset) fail($sformatf("%s never answered", req.describe()));
  endtask

  task automatic wait_cluster(int limit = 40000);
    int k = 0;
    while (!cluster_idle() && k < limit) begin
      clocks(1);
      k++;
    end
    if (!cluster_idle()) fail($sformatf("%0d requests still outstanding", model.outstanding()));
  endtask

  task automatic wait_quiet(int limit = 40000);
    int k = 0;
    while (!bench_quiet() && k < limit) begin
      clocks(1);
      k++;
    end
    if (!bench_quiet()) fail("bench did not drain");
    clocks(2);
  endtask

  task automatic close_epoch();
    int previous = closes_done;
    ep_directed = 1;
    while (closes_done == previous && !in_reset) clocks(1);
  endtask

  task automatic rollback_epoch();
    int previous = restores_done;
    ep_directed = 2;
    while (restores_done == previous && !in_reset) clocks(1);
    clocks(2);
  endtask

  task automatic apply_reset(int length = 40);
    rst_n = 1'b0;
    clocks(length);
    rst_n = 1'b1;
  endtask

  task automatic apply_ring_reset(int length = 4);
    ring_rst_n = 1'b0;
    ring_cycles(length);
    ring_rst_n = 1'b1;
  endtask

  task automatic start_bench();
    fork
      apply_reset(60);
      begin
        ring_cycles(2);
        apply_ring_reset(6);
      end
    join
    clocks(4);
  endtask

  // Reads a set of lines once so that each is present for later hits.
  task automatic warm_lines(logic [39:0] addrs[$]);
    foreach (addrs[i]) void'(read(addrs[i]));
    wait_cluster();
    clocks(16);
  endtask

  task automatic sweep_lines();
    line_addr_t lines[$];
    foreach (model.value[line]) lines.push_back(line);
    foreach (lines[i]) begin
      void'(read({lines[i], 6'd0}));
      void'(read({lines[i], 6'd32}));
      while (send_queue.size() > 4) clocks(1);
    end
    wait_cluster();
  endtask

  // Issues a request into a pool of lines and keeps a few queued.
  task automatic random_requests(int count, int sets[$], int tags[$], int write_percent = 40);
    for (int n = 0; n < count; n++) begin
      logic [39:0] addr = address_of(tags[$urandom_range(tags.size() - 1)], sets[$urandom_range(sets.size() - 1)],
                                     1'($urandom));
      while (send_queue.size() >= 2) clocks(1);
      if (chance(write_percent)) void'(write(addr, random_half(), random_strobes()));
      else void'(read(addr));
    end
  endtask

  task automatic expect_counter(logic [7:0] address, int expected, string name);
    ring_expect(address, 32'(expected), name);
  endtask

  function automatic logic [31:0] inject_word(int target, bit double, int bit_index);
    return {16'd0, 8'(bit_index), 4'd0, 1'b1, double, 2'(target)};
  endfunction

  task automatic finish_run();
    wait_quiet();
    check_deferred_logs();
    foreach (deferred_logs[i])
      fail($sformatf("log entry for line %h epoch %0d never matched a checkpoint value", deferred_logs[i].line, deferred_logs[i].epoch));
    drain_model_failures();
    if (read_hit_count != 0) $display("FIGURE read_latency_cycles %0d", read_latency_worst);
    $display("run %s seed %0d: %0d requests, %0d read hits timed, %0d misses, %0d closes, %0d rollbacks, %0d log bursts, %0d cycles",
             test_name, seed, accepted_count, read_hit_count, miss_count, closes_done, rollbacks_done, log_bursts, cycle);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endtask

  // WORKLOAD

  task automatic test_workload();
    logic [39:0] hot[$];
    logic [39:0] plain[$];
    logic [39:0] checkpointed[$];
    request stream[$];
    longint plain_span;
    longint logged_span;
    longint extra;

    watchdog_cycles = 40000;
    start_bench();
    ring_write(REG_LOG_BASE, 32'h0005A);
    for (int s = 0; s < 64; s++) hot.push_back(address_of(1, s, s[0]));
    for (int s = 64; s < 96; s++) plain.push_back(address_of(2, s));
    for (int s = 96; s < 128; s++) checkpointed.push_back(address_of(3, s));
    warm_lines(hot);
    warm_lines(plain);
    warm_lines(checkpointed);
    foreach (checkpointed[i]) void'(write(checkpointed[i], random_half()));
    wait_cluster();

    // SUSTAINED READ HITS
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    for (int n = 0; n < 1200; n++) void'(read(hot[n % hot.size()] ^ 40'((n / 64) % 2) << 5));
    beat_window_start = cycle + 80;
    beat_window_end = beat_window_start + 1000;
    wait_cluster();
    $display("FIGURE read_beats_per_kcycle %0d", beat_window_count);

    // MIXED HITS AND WRITES
    for (int n = 0; n < 1500; n++) begin
      while (send_queue.size() >= 4) clocks(1);
      if (chance(25)) void'(write(hot[$urandom_range(hot.size() - 1)] | 40'($urandom_range(1)) << 5,
                                  random_half(), random_strobes()));
      else void'(read(hot[$urandom_range(hot.size() - 1)] | 40'($urandom_range(1)) << 5));
    end
    wait_cluster();
    close_epoch();

    // ORDINARY AGAINST LOGGED WRITES
    clocks(20);
    foreach (plain[i]) stream.push_back(write(plain[i], random_half()));
    wait_cluster();
    plain_span = stream[$].accept_cycle - stream[0].accept_cycle;
    stream.delete();
    clocks(20);
    foreach (checkpointed[i]) stream.push_back(write(checkpointed[i], random_half()));
    wait_cluster();
    logged_span = stream[$].accept_cycle - stream[0].accept_cycle;
    extra = logged_span > plain_span ? (logged_span - plain_span + checkpointed.size() - 1) / checkpointed.size() : 0;
    $display("write stream of %0d: ordinary %0d cycles, logged %0d cycles", checkpointed.size(), plain_span, logged_span);
    $display("FIGURE logged_write_extra_cycles %0d", extra);
    $display("FIGURE workload_end_ns %0d", longint'($realtime));

    foreach (checkpointed[i]) void'(read(checkpointed[i]));
    wait_quiet();
    ring_expect(REG_EPOCH, 32'd1, "EPOCH");
    finish_run();
  endtask

  // IDLE

  task automatic test_idle();
    logic [39:0] lines[$];
    int idle_cycles = int'(2200.0 / period_ns) + 1;

    watchdog_cycles = 20000;
    start_bench();
    ring_write(REG_LOG_BASE, 32'h00123);
    for (int s = 0; s < 16; s++) lines.push_back(address_of(4, 16 * s));
    warm_lines(lines);
    foreach (lines[i]) void'(write(lines[i], random_half()));
    wait_quiet();
    clocks(40);

    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    clocks(idle_cycles);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));

    foreach (lines[i]) void'(read(lines[i]));
    finish_run();
  endtask

  // RANDOM TRAFFIC

  task automatic test_random();
    int sets[$];
    int tags[$];
    logic [31:0] value;

    watchdog_cycles = 60000;
    start_bench();
    ring_write(REG_LOG_BASE, 32'($urandom));
    for (int k = 0; k < 12; k++) sets.push_back($urandom_range(255));
    for (int k = 0; k < 6; k++) tags.push_back($urandom);
    response_ready_percent = seed % 2 ? 75 : 50;
    request_gap_percent = 20;
    miss_ready_percent = 80;
    fill_delay_min = 2;
    fill_delay_max = seed % 2 ? 40 : 120;
    fill_error_percent = 3;
    vict_ready_percent = 70;
    done_delay_max = 40;
    aw_ready_percent = 70;
    w_ready_percent = 70;
    b_delay_max = 20;
    slverr_percent = 5;
    idle_bresp = 2'(seed % 2 ? 2'b00 : 2'b10);
    restore_delay_max = 60;
    epoch_gap_min = 200;
    epoch_gap_max = seed % 2 ? 900 : 500;
    epoch_next = cycle + 300;
    epoch_random = 1'b1;

    random_requests(5000, sets, tags, seed % 2 ? 40 : 60);
    epoch_random = 1'b0;
    wait_quiet();
    fill_error_percent = 0;
    response_ready_percent = 100;
    sweep_lines();
    wait_quiet();

    ring_expect(REG_EPOCH, 32'(model.epoch), "EPOCH");
    ring_expect(REG_LOG_ERR, 32'(slverr_count), "LOG_ERR");
    ring_expect(REG_FILL_ERR, 32'(fill_error_count), "FILL_ERR");
    ring_read(REG_STATUS, value);
    if (value !== '0) fail($sformatf("STATUS reads %h with the slice idle", value));
    finish_run();
  endtask

  // HAZARDS

  // Fills new lines of the set until the line leaves as a victim; only a dirty line can be watched.
  task automatic evict_line(line_addr_t line, int tag_base);
    int previous = victims_seen.exists(line) ? victims_seen[line] : 0;
    for (int k = 0; k < 8; k++) begin
      request req = read(address_of(tag_base + k, set_of_line(line)));
      wait_answered(req);
      clocks(4);
      if (victims_seen.exists(line) && victims_seen[line] > previous) break;
    end
    if (!victims_seen.exists(line) || victims_seen[line] == previous)
      fail($sformatf("line %h was not evicted by eight misses to its set", line));
  endtask

  task automatic expect_victim_flag(line_addr_t line, bit flag, string what);
    if (!last_victim_written.exists(line)) fail($sformatf("no victim seen for %s", what));
    else if (last_victim_written[line] != flag)
      fail($sformatf("victim for %s with mu_vict_written %0d, expected %0d", what, last_victim_written[line], flag));
  endtask

  task automatic test_hazards();
    logic [39:0] hot[$];
    logic [39:0] addr;
    request req;
    request reqs[$];
    line_addr_t line;
    int previous;
    logic [31:0] value;

    watchdog_cycles = 90000;
    start_bench();
    ring_write(REG_LOG_BASE, 32'h00777);
    for (int s = 0; s < 8; s++) hot.push_back(address_of(9, 200 + s));
    warm_lines(hot);

    // WRITE THEN READ OF ONE LINE
    addr = address_of(10, 10);
    warm_lines('{addr});
    for (int n = 0; n < 8; n++) begin
      void'(write(addr | 40'(n % 2) << 5, random_half(), random_strobes()));
      void'(read(addr | 40'(n % 2) << 5));
    end
    for (int n = 0; n < 6; n++) void'(write(addr, random_half(), random_strobes()));
    void'(read(addr));
    void'(read(addr | 40'd32));
    for (int n = 0; n < 16; n++) void'(write(addr | 40'(n % 2) << 5, random_half(), random_strobes()));
    for (int n = 0; n < 4; n++) void'(read(addr | 40'(n % 2) << 5));
    wait_quiet();

    // LATE OUT-OF-ORDER FILLS
    fill_delay_min = 80;
    fill_delay_max = 300;
    void'(read(address_of(11, 20)));
    void'(read(address_of(12, 20, 1)));
    for (int k = 0; k < 5; k++) void'(write(address_of(13 + k, 21), random_half(), random_strobes()));
    void'(read(address_of(17, 21, 1)));
    for (int n = 0; n < 40; n++) void'(read(hot[n % hot.size()]));
    wait_quiet();
    for (int k = 0; k < 4; k++) void'(read(address_of(20 + k, 22)));
    void'(read(address_of(24, 22)));
    void'(write(address_of(24, 22), random_half(), random_strobes()));
    void'(read(address_of(24, 22)));
    wait_quiet();
    fill_delay_min = 2;
    fill_delay_max = 12;

    // READ OF A LINE WHOSE VICTIM IS HELD
    for (int k = 0; k < 4; k++) warm_lines('{address_of(30 + k, 30)});
    for (int k = 0; k < 4; k++) void'(write(address_of(30 + k, 30), random_half()));
    wait_quiet();
    vict_hold = 1'b1;
    req = read(address_of(34, 30));
    for (int k = 0; k < 200 && !mu_vict_valid; k++) clocks(1);
    if (!mu_vict_valid) fail("no victim after a fifth line entered a set of four dirty lines");
    else begin
      line = mu_vict_addr;
      reqs.delete();
      reqs.push_back(read({line, 6'd0}));
      reqs.push_back(write({line, 6'd32}, random_half(), random_strobes()));
      reqs.push_back(read({line, 6'd32}));
      clocks(300);
      foreach (reqs[i])
        if (reqs[i].answered) fail($sformatf("%s answered while its line's victim was held", reqs[i].describe()));
    end
    vict_hold = 1'b0;
    wait_quiet();

    // CLOSE WITH A WRITE MISS OUTSTANDING, THEN ROLLBACK
    fill_delay_min = 150;
    fill_delay_max = 200;
    addr = address_of(40, 40);
    void'(write(addr, random_half(), random_strobes()));
    clocks(6);
    close_epoch();
    void'(write(addr, random_half(), random_strobes()));
    void'(write(address_of(41, 40), random_half(), random_strobes()));
    clocks(6);
    rollback_epoch();
    void'(read(addr));
    void'(read(address_of(41, 40)));
    wait_quiet();

    // WRITE MISS WAITING FOR ITS REPLAY AT A ROLLBACK REQUEST
    addr = address_of(42, 41);
    void'(write(addr, random_half(), random_strobes()));
    clocks(3);
    rollback_epoch();
    void'(read(addr));
    wait_quiet();
    fill_delay_min = 2;
    fill_delay_max = 12;

    // FULL LOG STAGING QUEUE
    reqs.delete();
    for (int s = 0; s < 70; s++) reqs.push_back(read(address_of(50, 100 + s)));
    wait_quiet();
    for (int s = 0; s < 70; s++) void'(write(address_of(50, 100 + s), random_half(), random_strobes()));
    wait_quiet();
    close_epoch();
    log_hold = 1'b1;
    request_timeout = 6000;
    for (int s = 0; s < 70; s++) begin
      void'(write(address_of(50, 100 + s, 1), random_half(), random_strobes()));
      void'(read(hot[s % hot.size()]));
    end
    clocks(1500);
    ring_read(REG_STATUS, value);
    if (value[8:2] != 7'd64) fail($sformatf("STATUS shows %0d staging entries in use with the log held, expected 64", value[8:2]));
    for (int n = 0; n < 20; n++) void'(read(hot[n % hot.size()]));
    clocks(200);
    log_hold = 1'b0;
    wait_quiet();
    request_timeout = 4000;

    // EACH VICTIM FLAG
    addr = address_of(60, 60);
    warm_lines('{addr});
    void'(write(addr, random_half()));
    wait_quiet();
    evict_line(line_of(addr), 61);
    expect_victim_flag(line_of(addr), 1'b1, "a line written in the open epoch");
    addr = address_of(70, 61);
    warm_lines('{addr});
    void'(write(addr, random_half()));
    wait_quiet();
    close_epoch();
    evict_line(line_of(addr), 71);
    expect_victim_flag(line_of(addr), 1'b0, "a checkpointed line");
    addr = address_of(80, 62);
    warm_lines('{addr});
    void'(write(addr, random_half()));
    wait_quiet();
    close_epoch();
    void'(write(addr | 40'd32, random_half()));
    wait_quiet();
    evict_line(line_of(addr), 81);
    expect_victim_flag(line_of(addr), 1'b0, "a checkpointed line written again");
    wait_quiet();

    // NO ACCEPTANCE BEFORE EP_RESTORE_DONE
    void'(write(hot[0], random_half(), random_strobes()));
    void'(write(hot[1] | 40'd32, random_half()));
    wait_quiet();
    restore_hold = 1'b1;
    previous = rollbacks_done;
    ep_directed = 2;
    while (rollbacks_done == previous) clocks(1);
    reqs.delete();
    reqs.push_back(read(hot[0]));
    reqs.push_back(write(hot[1], random_half()));
    clocks(300);
    if (accepted_count != 0 && (reqs[0].accept_cycle != 0 || reqs[1].accept_cycle != 0))
      fail("request accepted before ep_restore_done");
    restore_hold = 1'b0;
    wait_quiet();

    // VICTIMS NOT DONE HOLD A CLOSE AND A ROLLBACK
    for (int k = 0; k < 2; k++) begin
      addr = address_of(90 + 10 * k, 63 + k);
      warm_lines('{addr});
      void'(write(addr, random_half()));
      wait_quiet();
      done_hold = 1'b1;
      evict_line(line_of(addr), 91 + 10 * k);
      previous = closes_done + rollbacks_done;
      ep_directed = k + 1;
      clocks(300);
      if (closes_done + rollbacks_done != previous) fail("epoch handshake while a victim waited for mu_vict_done");
      done_hold = 1'b0;
      wait_quiet();
    end

    // A LINE EVICTED TWICE IN ONE EPOCH, THEN ROLLED BACK
    close_epoch();
    addr = address_of(110, 70);
    warm_lines('{addr});
    void'(write(addr, random_half(), random_strobes()));
    wait_quiet();
    evict_line(line_of(addr), 111);
    expect_victim_flag(line_of(addr), 1'b1, "the first eviction in an epoch");
    void'(write(addr | 40'd32, random_half(), random_strobes()));
    wait_quiet();
    evict_line(line_of(addr), 121);
    expect_victim_flag(line_of(addr), 1'b1, "the second eviction in an epoch");
    rollback_epoch();
    void'(read(addr));
    void'(read(addr | 40'd32));
    wait_quiet();

    // REPEATED IDS ON ONE LINE, STRAY FILL BEAT, EMPTY WRITE
    addr = hot[2];
    for (int n = 0; n < 4; n++) begin
      req = n % 2 ? read(addr) : write(addr, random_half(), random_strobes());
      req.fixed_id = 1'b1;
      req.id = 6'd5;
    end
    wait_quiet();
    stray_fill = 1'b1;
    clocks(20);
    if (stray_fill) fail("stray fill beat never offered");
    void'(read(hot[3]));
    void'(read(address_of(130, 3)));
    req = write(hot[4], random_half(), '0);
    void'(read(hot[4]));
    wait_quiet();

    // MISS ENTRIES FULL
    fill_delay_min = 100;
    fill_delay_max = 200;
    for (int k = 0; k < 12; k++) void'(read(address_of(140 + k, 80 + k)));
    void'(read(hot[5]));
    wait_quiet();

    // EVERY WAY REQUESTED RIGHT BEHIND A MISS THAT EVICTS ONE
    fill_delay_min = 2;
    fill_delay_max = 12;
    for (int s = 0; s < 4; s++) begin
      logic [39:0] ways[$];
      for (int k = 0; k < 4; k++) ways.push_back(address_of(150 + k, 90 + s));
      warm_lines(ways);
      if (s >= 2) begin
        foreach (ways[i]) void'(write(ways[i], random_half()));
        wait_quiet();
      end
      void'(read(address_of(160 + s, 90 + s)));
      foreach (ways[i])
        if (s % 2) void'(write(ways[i] | 40'(i % 2) << 5, random_half(), random_strobes()));
        else void'(read(ways[i] | 40'(i % 2) << 5));
      foreach (ways[i]) void'(read(ways[i]));
      wait_quiet();
    end

    // MISSES TO ONE SET BEHIND OLDER MISS ENTRIES
    // A miss parks only when all four ways of its set are reserved. With the fills held, each of
    // four misses to one set is therefore sent, whichever entries the older misses hold, and a
    // fifth is not. Spaced misses see the older ones in the table, back-to-back ones in C.
    for (int older = 0; older <= 4; older++)
      for (int spaced = 0; spaced < 2; spaced++) begin
        int set = 232 + 2 * older + spaced;
        fill_hold = 1'b1;
        for (int k = 0; k < older; k++) void'(read(address_of(320 + 4 * (set - 232) + k, 220 + k)));
        for (int k = 0; k < 100 && misses.size() < older; k++) clocks(1);
        for (int k = 0; k < 4; k++) begin
          req = read(address_of(380 + k, set, k % 2));
          if (spaced) begin
            int waited = 0;
            while (misses.size() < older + k + 1 && waited < 60) begin
              clocks(1);
              waited++;
            end
            if (misses.size() < older + k + 1)
              fail($sformatf("miss %0d to set %0d not sent with a way free, %0d older misses held", k, set, older));
            else if (misses[$].taken - req.accept_cycle > 5)
              fail($sformatf("%s sent its miss %0d cycles after acceptance", req.describe(), misses[$].taken - req.accept_cycle));
          end
        end
        clocks(60);
        if (misses.size() != older + 4)
          fail($sformatf("%0d misses sent for %0d older misses and four to set %0d", misses.size(), older, set));
        if (older < 4) begin
          void'(read(address_of(384, set)));
          clocks(60);
          if (misses.size() != older + 4) fail($sformatf("fifth miss to set %0d sent with its four ways reserved", set));
        end
        fill_hold = 1'b0;
        wait_quiet();
      end

    // REQUESTS AROUND THE INSTALL OF THEIR LINE
    fill_delay_min = 10;
    fill_delay_max = 10;
    for (int k = 0; k < 12; k++) begin
      addr = address_of(170 + k, 100 + k);
      if (k % 3 == 2) void'(write(addr, random_half(), random_strobes()));
      else void'(read(addr));
      clocks(6 + k);
      void'(read(addr | 40'd32));
      if (k % 2) void'(write(addr | 40'd32, random_half(), random_strobes()));
      void'(read(addr));
      wait_quiet();
    end
    fill_delay_min = 2;
    fill_delay_max = 12;

    // STAGING CREDIT FOR TWO LOGGED WRITES BACK TO BACK
    reqs.delete();
    for (int s = 0; s < 65; s++) reqs.push_back(read(address_of(190, 110 + s)));
    wait_quiet();
    for (int s = 0; s < 65; s++) void'(write(address_of(190, 110 + s), random_half()));
    wait_quiet();
    close_epoch();
    previous = log_bursts;
    log_hold = 1'b1;
    for (int s = 0; s < 63; s++) void'(write(address_of(190, 110 + s, 1), random_half(), random_strobes()));
    wait_cluster();
    clocks(40);
    ring_read(REG_STATUS, value);
    if (value[8:2] != 7'd63) fail($sformatf("STATUS shows %0d staging entries in use, expected 63", value[8:2]));
    reqs.delete();
    reqs.push_back(write(address_of(190, 173), random_half(), random_strobes()));
    reqs.push_back(write(address_of(190, 174), random_half(), random_strobes()));
    for (int n = 0; n < 8; n++) void'(read(hot[n % hot.size()]));
    clocks(400);
    if (!reqs[0].answered) fail("write with one staging entry free not answered while the log is held");
    if (reqs[1].accept_cycle != 0) fail("second logged write accepted with no staging entry free");
    log_hold = 1'b0;
    wait_quiet();
    if (log_bursts - previous != 65) fail($sformatf("%0d log bursts for 65 logged writes", log_bursts - previous));

    // LOGGED WRITES BEHIND READS OF THEIR LINES WITH RESPONSES HELD BACK
    for (int round = 0; round < 2; round++) begin
      logic [39:0] logged_lines[$];
      for (int k = 0; k < 16; k++) logged_lines.push_back(address_of(200 + round, 176 + k));
      warm_lines(logged_lines);
      for (int pass = 0; pass < 4; pass++) begin
        wait_quiet();
        close_epoch();
        logged_lines.shuffle();
        response_ready_percent = 30 + 20 * round;
        for (int i = 0; i < 16; i += 2) begin
          while (send_queue.size() >= 2) clocks(1);
          void'(read(logged_lines[i] | 40'd32));
          void'(write(logged_lines[i], random_half(), random_strobes()));
          void'(write(logged_lines[i + 1] | 40'($urandom_range(1)) << 5, random_half(), random_strobes()));
        end
        wait_quiet();
        response_ready_percent = 100;
      end
    end

    sweep_lines();
    finish_run();
  endtask

  // ERROR CORRECTION

  task automatic inject(int target, bit double, int bit_index);
    ring_write(REG_INJECT, inject_word(target, double, bit_index));
  endtask

  task automatic test_ecc();
    logic [39:0] addr;
    request req;
    half_t data;
    int data_ce = 0;
    int data_ue = 0;
    int tag_ce = 0;
    int tag_ue = 0;
    int lost_dirty_reached = 0;
    int hit_scrub_reached = 0;
    request scrub_reads[$];
    logic [31:0] value;

    watchdog_cycles = 60000;
    check_code_consistency = 1'b0;
    start_bench();
    foreach (COUNTER_REGISTERS[i]) expect_counter(COUNTER_REGISTERS[i], 0, "counter after reset");

    // SINGLE DATA ERROR AT A WRITE
    addr = address_of(200, 1);
    warm_lines('{addr, addr | 40'd32});
    inject(2, 1'b0, 70);
    void'(write(addr, random_half()));
    wait_quiet();
    ring_read(REG_INJECT, value);
    if (value[3]) fail("INJECT[3] still set after the injected write");
    void'(read(addr));
    void'(read(addr));
    void'(read(addr | 40'd32));
    wait_quiet();
    data_ce += 2;
    expect_counter(REG_DATA_CE, data_ce, "DATA_CE");
    expect_counter(REG_DATA_UE, data_ue, "DATA_UE");

    // DOUBLE DATA ERROR, THEN PARTIAL AND WHOLE-WORD WRITES
    addr = address_of(201, 2);
    warm_lines('{addr});
    inject(2, 1'b1, 130);
    void'(write(addr, random_half()));
    wait_quiet();
    req = read(addr);
    req.expect_error = ERROR_MUST;
    wait_quiet();
    data_ue++;
    expect_counter(REG_DATA_UE, data_ue, "DATA_UE");
    req = write(addr, random_half(), 32'h000F_0000);
    req.expect_error = ERROR_MUST;
    void'(write(addr, random_half(), 32'h0000_00FF));
    req = read(addr);
    req.expect_error = ERROR_MUST;
    wait_quiet();
    void'(write(addr, random_half(), 32'h00FF_0000));
    void'(read(addr));
    wait_quiet();
    data_ue++;
    expect_counter(REG_DATA_UE, data_ue, "DATA_UE after a refused partial write and a failed read");

    // CHECK-BIT ERRORS
    addr = address_of(202, 3);
    warm_lines('{addr});
    inject(3, 1'b0, 9);
    void'(write(addr, random_half()));
    wait_quiet();
    void'(read(addr));
    wait_quiet();
    data_ce++;
    expect_counter(REG_DATA_CE, data_ce, "DATA_CE after a check-bit error");
    addr = address_of(203, 4, 1);
    warm_lines('{addr});
    inject(3, 1'b1, 40);
    void'(write(addr, random_half()));
    wait_quiet();
    req = read(addr);
    req.expect_error = ERROR_MUST;
    wait_quiet();
    data_ue++;
    expect_counter(REG_DATA_UE, data_ue, "DATA_UE after a double check-bit error");

    // DATA ERROR AT A FILL INSTALL
    inject(2, 1'b0, 5);
    void'(read(address_of(204, 5)));
    wait_quiet();
    data_ce++;
    expect_counter(REG_DATA_CE, data_ce, "DATA_CE after an error at a fill");

    // TAG ERRORS AT A FILL INSTALL
    inject(1, 1'b0, 40);
    addr = address_of(205, 6);
    void'(read(addr));
    wait_quiet();
    tag_ce++;
    expect_counter(REG_TAG_CE, tag_ce, "TAG_CE");
    for (int n = 0; n < 4; n++) void'(read(addr | 40'(n % 2) << 5));
    wait_quiet();
    expect_counter(REG_TAG_CE, tag_ce, "TAG_CE after the tag was rewritten");
    inject(1, 1'b1, 12);
    addr = address_of(206, 7);
    req = read(addr);
    req.expect_error = ERROR_MUST;
    wait_quiet();
    tag_ue++;
    expect_counter(REG_TAG_UE, tag_ue, "TAG_UE");
    expect_counter(REG_LOST_DIRTY, 0, "LOST_DIRTY for a clean line");
    void'(read(addr));
    wait_quiet();

    // DOUBLE TAG ERROR UNDER A WRITE MISS WITH A READ BEHIND IT
    // The error can only enter at the install, so the write meets it before it can dirty the line.
    inject(1, 1'b1, 3);
    addr = address_of(208, 10);
    req = write(addr, random_half(), random_strobes());
    req.expect_error = ERROR_MUST;
    void'(read(addr));
    void'(read(addr | 40'd32));
    wait_quiet();
    tag_ue++;
    expect_counter(REG_TAG_UE, tag_ue, "TAG_UE after a write miss met a double tag error");
    expect_counter(REG_LOST_DIRTY, 0, "LOST_DIRTY after a double tag error under a write miss");
    void'(write(addr, random_half(), random_strobes()));
    void'(read(addr));
    wait_quiet();

    // TAG ERRORS WITH THE RESPONSE QUEUE FULL
    fill_delay_min = 40;
    fill_delay_max = 40;
    for (int k = 0; k < 2; k++) begin
      addr = address_of(209 + k, 11 + k);
      warm_lines('{address_of(220, 11 + k), address_of(221, 11 + k)});
      inject(1, k == 0, 20 + k);
      response_hold = 1'b1;
      req = read(addr);
      if (k == 0) req.expect_error = ERROR_MUST;
      for (int n = 0; n < 6; n++) void'(read(address_of(220 + n % 2, 11 + k, n % 2)));
      clocks(120);
      response_hold = 1'b0;
      wait_quiet();
      if (k == 0) tag_ue++;
      else tag_ce++;
      expect_counter(REG_TAG_UE, tag_ue, "TAG_UE after an error met with the response queue full");
      expect_counter(REG_TAG_CE, tag_ce, "TAG_CE after an error met with the response queue full");
    end

    // SINGLE TAG ERROR UNDER SEVERAL REQUESTS OF ITS SET
    inject(1, 1'b0, 30);
    addr = address_of(211, 13);
    void'(read(addr));
    void'(write(addr | 40'd32, random_half(), random_strobes()));
    void'(read(addr | 40'd32));
    void'(read(address_of(212, 13)));
    void'(write(address_of(213, 13), random_half(), random_strobes()));
    void'(read(addr));
    wait_quiet();
    tag_ce++;
    expect_counter(REG_TAG_CE, tag_ce, "TAG_CE after one single tag error under several requests");
    fill_delay_min = 2;
    fill_delay_max = 12;

    // SECOND INJECTION BETWEEN AN INSTALL AND ITS SCRUB
    // The fill is released just after the node takes a second INJECT write, so the install can
    // store the first error and the scrub of it the second. Which write takes the second arm
    // depends on the synchronizer, so each delay is judged by the outcome the counters show.
    ring_write(REG_TAG_CE, 32'h0, 1'b1, 32'(tag_ce));
    ring_write(REG_TAG_UE, 32'h0, 1'b1, 32'(tag_ue));
    for (int k = 0; k < 16; k++) begin
      bit double = k < 10;
      int delay = double ? k : k - 10;
      request first;
      request reads[$];
      bit read_failed = 1'b0;
      logic [31:0] armed;
      logic [31:0] corrected;
      logic [31:0] uncorrectable;
      logic [31:0] lost;

      addr = address_of(240 + k, 16 + k);
      inject(1, 1'b0, 9);
      fill_hold = 1'b1;
      first = write(addr, random_half());
      first.expect_error = ERROR_MAY;
      if (double) begin
        reads.push_back(read(addr));
        reads[0].expect_error = ERROR_MAY;
        reads[0].loses_line = 1'b1;
      end
      while (!line_in_miss_unit(line_of(addr))) clocks(1);
      ring_own_edge.delete();
      ring_send(1'b1, ring_packet(1'b0, 1'b1, 0, REG_INJECT, 8'd0, inject_word(1, double, 9)));
      while (ring_own_edge.size() == 0) clocks(1);
      clocks(delay);
      fill_hold = 1'b0;
      wait_quiet();
      ring_cycles(20);
      ring_read(REG_INJECT, armed);
      if (armed[3]) ring_write(REG_INJECT, 32'h0);
      reads.push_back(read(addr));
      reads[$].expect_error = ERROR_MAY;
      reads[$].loses_line = 1'b1;
      wait_quiet();
      foreach (reads[i]) read_failed |= reads[i].got_error;
      ring_read(REG_TAG_CE, corrected);
      ring_read(REG_TAG_UE, uncorrectable);
      ring_read(REG_LOST_DIRTY, lost);

      if (first.got_error) begin
        if (corrected != 0 || uncorrectable != 1 || lost != 0 || read_failed)
          fail($sformatf("double tag error at the install: TAG_CE %0d TAG_UE %0d LOST_DIRTY %0d read error %b",
                         corrected, uncorrectable, lost, read_failed));
      end else if (read_failed) begin
        if (!double || corrected != 1 || uncorrectable != 1 || lost != 1)
          fail($sformatf("double tag error stored by a scrub under a write: TAG_CE %0d TAG_UE %0d LOST_DIRTY %0d",
                         corrected, uncorrectable, lost));
        lost_dirty_reached++;
      end else if (corrected == 2) begin
        if (double || uncorrectable != 0 || lost != 0 || armed[3])
          fail($sformatf("single tag error stored by a scrub: TAG_UE %0d LOST_DIRTY %0d armed %b", uncorrectable, lost, armed[3]));
        hit_scrub_reached++;
      end else if (corrected != 1 || uncorrectable != 0 || lost != 0 || (double && !armed[3])) begin
        fail($sformatf("second injection unused or at the install: TAG_CE %0d TAG_UE %0d LOST_DIRTY %0d armed %b",
                       corrected, uncorrectable, lost, armed[3]));
      end

      ring_write(REG_TAG_CE, 32'h0, 1'b1, corrected);
      ring_write(REG_TAG_UE, 32'h0, 1'b1, uncorrectable);
      ring_write(REG_LOST_DIRTY, 32'h0, 1'b1, lost);
    end
    $display("second injection: LOST_DIRTY reached at %0d of 10 delays, a read hit met a scrubbed error at %0d of 6",
             lost_dirty_reached, hit_scrub_reached);
    tag_ce = 0;
    tag_ue = 0;
    expect_counter(REG_TAG_CE, 0, "TAG_CE");

    // THREE SCRUBS IN FLIGHT
    // As above, a second INJECT write lands between an install and the scrub of its error, and the
    // scrub stores the second error in a row that no lookup has read since. With such rows in three
    // sets, reads of the three lines back to back each need a scrub of their own.
    scrub_reads.delete();
    for (int k = 0; k < 3; k++) begin
      addr = address_of(250 + k, 48 + k);
      inject(1, 1'b0, 9);
      fill_hold = 1'b1;
      void'(read(addr));
      while (!line_in_miss_unit(line_of(addr))) clocks(1);
      ring_own_edge.delete();
      ring_send(1'b1, ring_packet(1'b0, 1'b1, 0, REG_INJECT, 8'd0, inject_word(1, 1'b0, 20 + k)));
      while (ring_own_edge.size() == 0) clocks(1);
      clocks(2);
      fill_hold = 1'b0;
      wait_quiet();
      ring_cycles(20);
      ring_read(REG_INJECT, value);
      if (value[3]) fail($sformatf("second tag injection for set %0d not taken by a tag write", 48 + k));
    end
    expect_counter(REG_TAG_CE, 3, "TAG_CE after three installs with a tag error");
    clocks(20);
    for (int k = 0; k < 3; k++) scrub_reads.push_back(read(address_of(250 + k, 48 + k, k % 2)));
    wait_quiet();
    foreach (scrub_reads[k]) begin
      req = scrub_reads[k];
      if (k > 0 && req.accept_cycle != scrub_reads[k - 1].accept_cycle + 1)
        fail($sformatf("%s not accepted right behind the read before it", req.describe()));
      if (req.got_error || req.response_cycle - req.accept_cycle > 7)
        fail($sformatf("%s with a scrub answered after %0d cycles, error %b", req.describe(),
                       req.response_cycle - req.accept_cycle, req.got_error));
    end
    expect_counter(REG_TAG_CE, 6, "TAG_CE after three reads that met stored tag errors");
    ring_write(REG_TAG_CE, 32'h0, 1'b1, 32'd6);

    // VICTIM WITH CORRECTED AND UNCORRECTABLE WORDS
    addr = address_of(200, 1);
    evict_line(line_of(addr), 210);
    wait_quiet();
    void'(read(addr));
    wait_quiet();
    addr = address_of(207, 8);
    warm_lines('{addr});
    inject(2, 1'b1, 200);
    data = random_half();
    void'(write(addr, data));
    wait_quiet();
    victim_xor[line_of(addr)] = 512'b11 << 200;
    evict_line(line_of(addr), 220);
    wait_quiet();
    data_ue++;
    expect_counter(REG_DATA_UE, data_ue, "DATA_UE after an uncorrectable victim");
    void'(read(addr));
    wait_quiet();

    // LOG ERRORS, WITH OTHER BRESP AND BID VALUES BETWEEN RESPONSES
    addr = address_of(230, 9);
    warm_lines('{addr, addr ^ 40'h40, addr ^ 40'h80});
    void'(write(addr, random_half()));
    void'(write(addr ^ 40'h40, random_half()));
    void'(write(addr ^ 40'h80, random_half()));
    wait_quiet();
    close_epoch();
    idle_bresp = 2'b10;
    idle_bid = 4'hA;
    void'(write(addr, random_half()));
    wait_quiet();
    clocks(50);
    expect_counter(REG_LOG_ERR, 0, "LOG_ERR after an OKAY response with SLVERR and log_bid A between responses");
    response_bid = 4'h5;
    void'(write(addr ^ 40'h40, random_half()));
    wait_quiet();
    clocks(50);
    expect_counter(REG_LOG_ERR, 1, "LOG_ERR after an OKAY response with log_bid 5");
    response_bid = 4'h0;
    idle_bresp = 2'b00;
    idle_bid = 4'h0;
    slverr_next = 1;
    void'(write(addr ^ 40'h80, random_half()));
    wait_quiet();
    clocks(50);
    expect_counter(REG_LOG_ERR, 2, "LOG_ERR after one SLVERR response");

    // COUNTERS CLEAR ON WRITE
    ring_write(REG_DATA_CE, 32'h1234);
    expect_counter(REG_DATA_CE, 0, "DATA_CE after a write");
    ring_write(REG_DATA_UE, 32'h0);
    expect_counter(REG_DATA_UE, 0, "DATA_UE after a write");
    ring_write(REG_TAG_CE, 32'hFFFF);
    expect_counter(REG_TAG_CE, 0, "TAG_CE after a write");
    ring_write(REG_TAG_UE, 32'h1);
    expect_counter(REG_TAG_UE, 0, "TAG_UE after a write");

    finish_run();
  endtask

  // RESETS

  // Writes LOG_BASE and cuts the access with a ring reset at the given ring cycle.
  task automatic ring_reset_during_write(int at, logic [31:0] old_value);
    logic [31:0] new_value = 32'($urandom_range(20'hFFFFF, 1));
    logic [31:0] value;
    logic [7:0] status;
    bit answered;

    ring_responses.delete();
    ring_send(1'b1, ring_packet(1'b0, 1'b1, 0, REG_LOG_BASE, 8'd0, new_value));
    ring_cycles(at);
    ring_rst_n = 1'b0;
    ring_send(1'b1, ring_packet(1'b0, 1'b0, 0, REG_ID, 8'd0, '0));
    ring_cycles(4);
    ring_rst_n = 1'b1;
    ring_responses.delete();
    ring_access(1'b0, REG_LOG_BASE, '0, status, value, answered);
    if (!answered || status != 8'd0) fail($sformatf("read after a ring reset at cycle %0d answered %b status %0d", at, answered, status));
    else if (value !== old_value && value !== {12'd0, new_value[19:0]})
      fail($sformatf("LOG_BASE reads %h after a write cut at ring cycle %0d, expected %h or %h", value, at, old_value, new_value[19:0]));
    log_base = value[19:0];
    ring_cycles(30);
    if (ring_responses.size() != 0) fail("ring response left over after a ring reset");
  endtask

  task automatic check_reset_registers();
    ring_expect(REG_ID, 32'h4C325401, "ID");
    ring_expect(REG_EPOCH, 32'd0, "EPOCH after reset");
    ring_expect(REG_LOG_BASE, 32'd0, "LOG_BASE after reset");
    ring_expect(REG_STATUS, 32'd0, "STATUS after reset");
    foreach (COUNTER_REGISTERS[i]) expect_counter(COUNTER_REGISTERS[i], 0, "counter after reset");
  endtask

  task automatic traffic_burst(int count);
    int sets[$] = '{5, 6, 7};
    int tags[$] = '{1, 2, 3, 4, 5};
    random_requests(count, sets, tags, 50);
  endtask

  task automatic test_reset();
    logic [31:0] value;
    logic [7:0] status;
    bit answered;
    request req;
    logic [39:0] lines[$];
    longint misses_before;

    watchdog_cycles = 60000;
    start_bench();
    check_reset_registers();

    // RST_N LOW BETWEEN TWO RISING EDGES
    // The reset is synchronous, so a low pulse that no rising edge of clk samples must leave every
    // line and its data in place. The pulse spans the falling edge.
    for (int s = 0; s < 8; s++) lines.push_back(address_of(6 + s, 30 + s));
    warm_lines(lines);
    foreach (lines[i])
      if (i % 2) void'(write(lines[i], random_half()));
    wait_quiet();
    misses_before = miss_count;
    clocks(1);
    #(0.75 * period_ns) rst_n = 1'b0;
    #(0.5 * period_ns) rst_n = 1'b1;
    clocks(2);
    foreach (lines[i]) begin
      void'(read(lines[i]));
      void'(read(lines[i] | 40'd32));
    end
    wait_quiet();
    if (miss_count != misses_before)
      fail($sformatf("%0d misses after a low pulse of rst_n that no rising edge sampled", miss_count - misses_before));
    check_reset_registers();

    response_ready_percent = 80;
    vict_ready_percent = 70;
    aw_ready_percent = 60;

    // RST_N ALONE IN TRAFFIC
    ring_write(REG_LOG_BASE, 32'h00042);
    traffic_burst(300);
    close_epoch();
    traffic_burst(100);
    rst_n = 1'b0;
    send_queue.delete();
    clocks(39);
    req = read(address_of(1, 5));
    clocks(1);
    rst_n = 1'b1;
    clocks(1);
    if (!req.answered && presenting && presented == req) $display("first request after reset waits past the first cycle");
    wait_answered(req);
    check_reset_registers();
    traffic_burst(200);
    wait_quiet();

    // RING RESET ALONE IN TRAFFIC
    ring_write(REG_LOG_BASE, 32'h00099);
    fork
      traffic_burst(300);
      begin
        for (int n = 0; n < 20; n++) ring_send(1'b1, ring_packet(1'b0, 1'b0, 1 + n % 5, 8'(n), 8'd0, 32'(n)));
        ring_cycles(8);
        apply_ring_reset(4);
        ring_access(1'b0, REG_LOG_BASE, '0, status, value, answered);
        if (!answered || status != 0 || value !== 32'h99) fail("register read in the first cycle after a ring reset");
      end
    join
    wait_quiet();

    // RING RESET IN EACH CYCLE OF A REGISTER ACCESS
    for (int at = 0; at <= 13; at++) ring_reset_during_write(at, {12'd0, log_base});

    // BOTH RESETS TOGETHER
    traffic_burst(150);
    fork
      apply_reset(40);
      begin
        ring_cycles(1);
        apply_ring_reset(4);
      end
    join
    req = read(address_of(2, 6));
    wait_answered(req);
    check_reset_registers();

    // RST_N DURING A REGISTER ACCESS AND A REQUEST IN RESET
    ring_write(REG_LOG_BASE, 32'h00111);
    ring_responses.delete();
    ring_send(1'b1, ring_packet(1'b0, 1'b1, 0, REG_LOG_BASE, 8'd0, 32'h00222));
    ring_cycles(1);
    apply_reset(40);
    ring_cycles(20);
    if (ring_responses.size() > 1) fail("more than one response to one register write");
    else if (ring_responses.size() == 1 && ring_responses[0][47:40] != 8'd0 && ring_responses[0][47:40] != 8'd3)
      fail($sformatf("write cut by rst_n answered with status %0d", ring_responses[0][47:40]));
    ring_read(REG_LOG_BASE, value);
    if (value !== 32'h0 && value !== 32'h222) fail($sformatf("LOG_BASE reads %h after a write cut by rst_n", value));
    rst_n = 1'b0;
    clocks(4);
    ring_access(1'b0, REG_ID, '0, status, value, answered, 40);
    if (!answered || status != 8'd3) fail($sformatf("register read during rst_n answered %b with status %0d, expected 3", answered, status));
    clocks(40);
    ring_cycles(1);
    clocks(1);
    rst_n = 1'b1;
    ring_access(1'b0, REG_ID, '0, status, value, answered, 40);
    if (!answered || status != 8'd3)
      fail($sformatf("register read two ring cycles after rst_n rose answered %b with status %0d, expected 3", answered, status));
    ring_expect(REG_ID, 32'h4C325401, "ID after reset");
    traffic_burst(100);
    wait_quiet();
    sweep_lines();
    finish_run();
  endtask

  // REGISTER RING

  task automatic test_ring();
    logic [31:0] value;
    logic [7:0] status;
    bit answered;
    longint first_empty;
    int previous;

    watchdog_cycles = 60000;
    start_bench();

    // REGISTER MAP
    check_reset_registers();
    ring_access(1'b0, 8'h05, '0, status, value, answered);
    if (!answered || status != 8'd2) fail($sformatf("read of register 05 answered with status %0d, expected 2", status));
    ring_access(1'b1, 8'h7F, 32'h1, status, value, answered);
    if (!answered || status != 8'd2) fail($sformatf("write of register 7F answered with status %0d, expected 2", status));
    ring_access(1'b0, 8'h0F, '0, status, value, answered);
    if (!answered || status != 8'd2) fail($sformatf("read of register 0F answered with status %0d, expected 2", status));
    ring_write(REG_ID, 32'h12345678);
    ring_expect(REG_ID, 32'h4C325401, "ID after a write");
    ring_write(REG_EPOCH, 32'h5);
    ring_expect(REG_EPOCH, 32'h0, "EPOCH after a write");
    ring_write(REG_LOG_BASE, 32'hFFFFFFFF);
    ring_expect(REG_LOG_BASE, 32'h000FFFFF, "LOG_BASE");
    ring_write(REG_LOG_BASE, 32'h00321);
    ring_expect(REG_LOG_BASE, 32'h00321, "LOG_BASE");
    ring_write(REG_INJECT, 32'hFFFF_FFF7);
    ring_expect(REG_INJECT, 32'h0000_FF07, "INJECT");
    ring_write(REG_INJECT, 32'h0);
    ring_expect(REG_INJECT, 32'h0, "INJECT");

    // STATUS AND EPOCH UNDER TRAFFIC
    fill_hold = 1'b1;
    for (int k = 0; k < 7; k++) void'(read(address_of(300 + k, 40 + k)));
    clocks(60);
    for (int k = 7; k < 12; k++) void'(read(address_of(300 + k, 40 + k)));
    clocks(60);
    if (misses.size() != 8) fail($sformatf("%0d misses sent for 12 requests with fills held, expected 8", misses.size()));
    ring_read(REG_STATUS, value);
    if (value[12:9] != 4'd8) fail($sformatf("STATUS shows %0d miss entries, expected 8", value[12:9]));
    fill_hold = 1'b0;
    wait_quiet();
    for (int k = 0; k < 5; k++) void'(write(address_of(300 + k, 40 + k), random_half()));
    wait_quiet();
    close_epoch();
    ring_expect(REG_EPOCH, 32'd1, "EPOCH after a close");
    log_hold = 1'b1;
    for (int k = 0; k < 5; k++) void'(write(address_of(300 + k, 40 + k), random_half()));
    wait_cluster();
    ring_read(REG_STATUS, value);
    if (value[8:2] != 7'd5) fail($sformatf("STATUS shows %0d staging entries, expected 5", value[8:2]));
    log_hold = 1'b0;
    wait_quiet();
    done_hold = 1'b1;
    void'(write(address_of(310, 50), random_half()));
    wait_quiet();
    evict_line(line_of(address_of(310, 50)), 311);
    previous = closes_done;
    ep_directed = 1;
    clocks(40);
    ring_read(REG_STATUS, value);
    if (!value[0]) fail("STATUS[0] low with a close pending");
    done_hold = 1'b0;
    while (closes_done == previous) clocks(1);
    restore_hold = 1'b1;
    previous = rollbacks_done;
    ep_directed = 2;
    while (rollbacks_done == previous) clocks(1);
    ring_read(REG_STATUS, value);
    if (value[1:0] != 2'b10) fail($sformatf("STATUS[1:0] reads %b while waiting for ep_restore_done", value[1:0]));
    restore_hold = 1'b0;
    wait_quiet();
    ring_expect(REG_EPOCH, 32'd2, "EPOCH after a rollback");

    // PASS-THROUGH AND HOP COUNTS
    for (int n = 0; n < 64; n++) ring_send(1'b1, ring_packet(1'b0, n % 2, 1 + n % 63, 8'(n * 3), 8'(n), $urandom));
    for (int n = 0; n < 16; n++) ring_send(n % 3 != 0, ring_packet(1'b1, n % 2, n, 8'(n), 8'(n % 4), $urandom));
    ring_cycles(100);
    if (ring_responses.size() != 0) fail("node answered packets meant for others");

    // BUSY AND FIRST EMPTY SLOT
    ring_responses.delete();
    ring_own_edge.delete();
    ring_send(1'b1, ring_packet(1'b0, 1'b0, 0, REG_ID, 8'd0, '0));
    ring_send(1'b1, ring_packet(1'b0, 1'b0, 0, REG_EPOCH, 8'd0, '0));
    ring_cycles(30);
    if (ring_responses.size() != 2) fail($sformatf("%0d responses to two back-to-back requests", ring_responses.size()));
    else begin
      if (ring_responses[0][47:40] != 8'd1 || ring_response_edge[0] > ring_own_edge[1] + 2)
        fail("second request to a busy node not answered at once with status busy");
      if (ring_responses[1][47:40] != 8'd0 || ring_responses[1][31:0] != 32'h4C325401)
        fail("first request lost when a second met the busy node");
    end
    ring_responses.delete();
    ring_response_edge.delete();
    ring_own_edge.delete();
    ring_send(1'b1, ring_packet(1'b0, 1'b0, 0, REG_ID, 8'd0, '0));
    for (int n = 0; n < 24; n++) ring_send(1'b1, ring_packet(1'b0, 1'b1, 2, 8'(n), 8'd0, $urandom));
    ring_cycles(40);
    first_empty = ring_own_edge.size() != 0 ? ring_own_edge[0] + 26 : 0;
    if (ring_responses.size() != 1) fail("no response behind a stream of passing packets");
    else if (ring_response_edge[0] != first_empty)
      fail($sformatf("response came at ring cycle %0d, not in the first empty slot at %0d", ring_response_edge[0], first_empty));
    finish_run();
  endtask

  // ARRAY SWEEPS

  task automatic pace();
    while (send_queue.size() >= 4) clocks(1);
  endtask

  task automatic test_sweep();
    logic [39:0] lines[$];
    logic [39:0] addr;
    request req;
    int previous;
    int data_ce = 0;
    int tag_ce = 0;
    int tag_ue = 0;

    watchdog_cycles = 200000;
    start_bench();
    ring_write(REG_LOG_BASE, 32'h00ABC);

    // STATE BITS OF EVERY WAY
    for (int t = 0; t < 4; t++)
      for (int s = 0; s < 256; s++) lines.push_back(address_of(400 + t, s, t[0]));
    foreach (lines[i]) begin
      void'(read(lines[i]));
      pace();
    end
    wait_quiet();
    close_epoch();
    previous = log_bursts;
    foreach (lines[i]) begin
      void'(write(lines[i], random_half()));
      pace();
    end
    wait_quiet();
    if (log_bursts != previous) fail($sformatf("%0d log bursts for writes to lines clean at the close", log_bursts - previous));
    close_epoch();
    previous = log_bursts;
    foreach (lines[i]) begin
      void'(write(lines[i] ^ 40'd32, random_half(), random_strobes()));
      pace();
    end
    foreach (lines[i]) begin
      void'(write(lines[i], random_half(), random_strobes()));
      pace();
    end
    wait_quiet();
    if (log_bursts - previous != lines.size())
      fail($sformatf("%0d log bursts for %0d writes to checkpointed lines", log_bursts - previous, lines.size()));
    rollback_epoch();
    foreach (lines[i]) begin
      void'(read(lines[i] ^ 40'd32));
      pace();
    end
    wait_quiet();
    ring_expect(REG_EPOCH, 32'd2, "EPOCH after the state sweep");

    // EVERY DATA AND CHECK BIT
    check_code_consistency = 1'b0;
    addr = address_of(410, 7);
    warm_lines('{addr});
    for (int b = 0; b < 576; b++) begin
      bit half = b < 512 ? b[8] : b[5];
      inject(b < 512 ? 2 : 3, 1'b0, b < 512 ? b % 256 : b - 512);
      req = write(addr | 40'(half) << 5, random_half());
      wait_answered(req);
      clocks(4);
      void'(read(addr | 40'(half) << 5));
      data_ce++;
    end
    wait_quiet();
    expect_counter(REG_DATA_CE, data_ce, "DATA_CE after a single error in every data and check bit");
    void'(write(addr, random_half()));
    wait_quiet();

    // WHOLE-WORD WRITES OVER EACH UNCORRECTABLE WORD
    for (int k = 0; k < 8; k++) begin
      logic [39:0] word_addr = addr | 40'(k / 4) << 5;
      inject(2, 1'b1, 64 * (k % 4) + 2 * k + 6);
      req = write(word_addr, random_half());
      wait_answered(req);
      clocks(4);
      req = write(word_addr, random_half(), 32'h1 << (8 * (k % 4) + k));
      req.expect_error = ERROR_MUST;
      void'(write(word_addr, random_half(), 32'hFF << (8 * (k % 4))));
      void'(read(word_addr));
      wait_quiet();
    end
    expect_counter(REG_DATA_UE, 0, "DATA_UE after refused writes only");

    // EVERY INJECT BIT INDEX OF A TAG ROW
    // The index is taken modulo 34, so each row bit is hit from seven or eight indices, alone and
    // with the bit of the index xor 1.
    for (int b = 0; b < 512; b++) begin
      bit double = b >= 256;
      addr = {26'($urandom) ^ 26'(b), 8'(120 + b % 32), 6'd0};
      inject(1, double, b % 256);
      req = read(addr);
      if (double) req.expect_error = ERROR_MUST;
      wait_answered(req);
      clocks(16);
      void'(read(addr));
      void'(read(addr | 40'd32));
      wait_quiet();
      if (double) tag_ue++;
      else tag_ce++;
    end
    expect_counter(REG_TAG_CE, tag_ce, "TAG_CE after a single error at every tag bit index");
    expect_counter(REG_TAG_UE, tag_ue, "TAG_UE after a double error at every tag bit index");
    expect_counter(REG_LOST_DIRTY, 0, "LOST_DIRTY");
    finish_run();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "idle":     test_idle();
      "random":   test_random();
      "hazards":  test_hazards();
      "ecc":      test_ecc();
      "reset":    test_reset();
      "ring":     test_ring();
      "sweep":    test_sweep();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  endtask

  // MAIN

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    void'($urandom(seed));
    model = new(64'(seed) * 64'h100000001B3);
    run_test();
  end

  initial begin
    #0.001;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock starts at an odd offset so that its edges never line up with clk.
  initial begin
    #3.1;
    forever #5 ring_clk = ~ring_clk;
  end

  initial begin
    #1;
    while (cycle < watchdog_cycles) @(posedge clk);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
