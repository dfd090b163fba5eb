package l2_slice_model_pkg;

  typedef logic [511:0] line_t;
  typedef logic [255:0] half_t;
  typedef logic [33:0]  line_addr_t;

  typedef enum int {ERROR_NONE, ERROR_MAY, ERROR_MUST} error_expect_t;

  function automatic longint unsigned mix64(longint unsigned x);
    x = x + 64'h9E3779B97F4A7C15;
    x = (x ^ (x >> 30)) * 64'hBF58476D1CE4E5B9;
    x = (x ^ (x >> 27)) * 64'h94D049BB133111EB;
    return x ^ (x >> 31);
  endfunction

  function automatic line_t merge_half(line_t line, bit half, half_t data, logic [31:0] strb);
    for (int k = 0; k < 32; k++)
      if (strb[k]) line[half*256 + 8*k +: 8] = data[8*k +: 8];
    return line;
  endfunction

  function automatic line_addr_t line_of(logic [39:0] addr);
    return addr[39:6];
  endfunction

  function automatic int set_of_line(line_addr_t line);
    return int'(line[7:0]);
  endfunction

  // CLUSTER REQUEST

  class request;
    int unsigned   serial;
    bit            write;
    logic [39:0]   addr;
    half_t         data;
    logic [31:0]   strb;
    logic [5:0]    id;
    bit            fixed_id;
    longint        accept_cycle;
    int unsigned   events_at_accept;
    int unsigned   epoch;
    bit            hit_candidate;
    bit            unsure;
    error_expect_t expect_error;
    bit            loses_line;    // an error answer means the line's dirty data was dropped
    bit            answered;
    bit            got_error;
    half_t         response_data;
    longint        response_cycle;

    function new(bit write, logic [39:0] addr, half_t data = '0, logic [31:0] strb = '0);
      this.write = write;
      this.addr = addr;
      this.data = data;
      this.strb = strb;
      this.expect_error = ERROR_NONE;
    endfunction

    function line_addr_t line();
      return addr[39:6];
    endfunction

    function string describe();
      return $sformatf("%s #%0d id %0d addr %h", write ? "write" : "read", serial, id, addr);
    endfunction
  endclass

  // BUS-FUNCTIONAL MODEL RECORDS

  class miss_record;
    line_addr_t line;
    int         id;
    longint     taken;
    longint     due;
    bit         error;
    bit         stray;
  endclass

  class burst_record;
    logic [39:0] addr;
    half_t       beats[3];
    longint      due;
    logic [1:0]  resp;
  endclass

  // MEMORY AND CHECKPOINT CONTRACT

  class log_entry;
    line_addr_t  line;
    int unsigned epoch;
    line_t       value;
  endclass

  class checkpoint_memory;
    line_t          data[line_addr_t];
    line_t          kept[line_addr_t];
    log_entry       log_entries[$];
    longint unsigned seed;

    function new(longint unsigned seed);
      this.seed = seed;
    endfunction

    function line_t initial_value(line_addr_t line);
      line_t value;
      for (int w = 0; w < 8; w++)
        value[64*w +: 64] = mix64(seed ^ {27'd0, line, 3'(w)});
      return value;
    endfunction

    function line_t read(line_addr_t line);
      if (data.exists(line)) return data[line];
      return initial_value(line);
    endfunction

    // A flagged victim keeps the old copy only at its first occurrence in the epoch.
    function void victim(line_addr_t line, line_t value, bit written);
      if (written && !kept.exists(line)) kept[line] = read(line);
      data[line] = value;
    endfunction

    function void log_write(line_addr_t line, int unsigned epoch, line_t value);
      log_entry entry = new;
      entry.line = line;
      entry.epoch = epoch;
      entry.value = value;
      log_entries.push_back(entry);
    endfunction

    function void close(int unsigned new_epoch);
      log_entry remaining[$];
      kept.delete();
      foreach (log_entries[i])
        if (log_entries[i].epoch >= new_epoch) remaining.push_back(log_entries[i]);
      log_entries = remaining;
    endfunction

    function void rollback(int unsigned epoch);
      foreach (kept[line]) data[line] = kept[line];
      foreach (log_entries[i])
        if (log_entries[i].epoch == epoch) data[log_entries[i].line] = log_entries[i].value;
    endfunction

    function void reset();
      kept.delete();
      log_entries.delete();
    endfunction
  endclass

  // ARCHITECTURAL VIEW OF THE SLICE

  // Line values advance when responses arrive, in the order the slice must keep per line. A close
  // or rollback is applied to a line lazily, once every request accepted before it has been
  // answered, because responses may still sit in the response queue at the epoch handshake.
  class reference_model;
    checkpoint_memory memory;

    line_t          value[line_addr_t];
    line_t          checkpoint[line_addr_t];
    int unsigned    applied[line_addr_t];
    request         pending[line_addr_t][$];
    line_t          epoch_start[bit [49:0]];
    byte            event_kind[$];
    int unsigned    event_epoch[$];
    int unsigned    epoch;
    int unsigned    next_serial;

    // shadow of W and C, only where the bench can be sure of them
    bit             shadow_known[line_addr_t];
    bit             shadow_written[line_addr_t];
    bit             shadow_checkpointed[line_addr_t];

    // fill errors still owed an error response
    int             owed_errors[line_addr_t];
    longint         may_error_until[line_addr_t];

    string          failures[$];

    function new(longint unsigned seed);
      memory = new(seed);
    endfunction

    function void fail(string message);
      failures.push_back(message);
    endfunction

    function void touch(line_addr_t line);
      if (value.exists(line)) return;
      value[line] = memory.read(line);
      checkpoint[line] = value[line];
      applied[line] = event_kind.size();
      epoch_start[{16'(epoch), line}] = value[line];
    endfunction

    function void catch_up(line_addr_t line, int unsigned upto);
      touch(line);
      for (int unsigned k = applied[line]; k < upto; k++) begin
        if (event_kind[k] == "C") begin
          checkpoint[line] = value[line];
          epoch_start[{16'(event_epoch[k]), line}] = value[line];
        end else begin
          value[line] = checkpoint[line];
        end
      end
      if (upto > applied[line]) applied[line] = upto;
    endfunction

    function int pending_count(line_addr_t line);
      if (!pending.exists(line)) return 0;
      return pending[line].size();
    endfunction

    function bit pending_writes(line_addr_t line);
      if (!pending.exists(line)) return 0;
      foreach (pending[line][i])
        if (pending[line][i].write) return 1;
      return 0;
    endfunction

    // Settles a line with nothing in flight and gives its value now.
    function bit settled_value(line_addr_t line, output line_t result);
      if (pending_count(line) != 0) return 0;
      catch_up(line, event_kind.size());
      result = value[line];
      return 1;
    endfunction

    function bit start_value(line_addr_t line, int unsigned of_epoch, output line_t result);
      bit [49:0] key = {16'(of_epoch), line};
      if (pending_count(line) == 0) catch_up(line, event_kind.size());
      if (!epoch_start.exists(key)) return 0;
      result = epoch_start[key];
      return 1;
    endfunction

    function void accept(request req, longint cycle);
      line_addr_t line = req.line();
      touch(line);
      req.serial = next_serial++;
      req.accept_cycle = cycle;
      req.events_at_accept = event_kind.size();
      req.epoch = epoch;
      if (may_error_until.exists(line) && cycle <= may_error_until[line] && req.expect_error == ERROR_NONE)
        req.expect_error = ERROR_MAY;
      pending[line].push_back(req);
    endfunction

    function void respond(request req, half_t data, bit error, longint cycle);
      line_addr_t line = req.line();
      bit half = req.addr[5];
      half_t expected;

      if (pending_count(line) == 0 || pending[line][0] != req) begin
        fail($sformatf("%s answered out of order on its line, ahead of %s", req.describe(),
                       pending_count(line) != 0 ? pending[line][0].describe() : "nothing"));
        foreach (pending[line][i])
          if (pending[line][i] == req) pending[line].delete(i);
      end else begin
        void'(pending[line].pop_front());
      end
      req.answered = 1;
      req.got_error = error;
      req.response_data = data;
      req.response_cycle = cycle;

      catch_up(line, req.events_at_accept);

      if (error) begin
        if (req.expect_error == ERROR_NONE)
          fail($sformatf("%s answered with cl_rsp_err", req.describe()));
        if (req.loses_line) line_lost(line);
        if (owed_errors.exists(line) && owed_errors[line] > 0) owed_errors[line]--;
        return;
      end
      if (pending_count(line) == 0 && owed_errors.exists(line) && owed_errors[line] > 0) begin
        fail($sformatf("fill error for line %h left no request answered with cl_rsp_err", line));
        owed_errors[line] = 0;
      end
      if (req.expect_error == ERROR_MUST)
        fail($sformatf("%s must be answered with cl_rsp_err", req.describe()));

      if (req.write) begin
        value[line] = merge_half(value[line], half, req.data, req.strb);
        if (shadow_known.exists(line) && shadow_known[line]) begin
          if (req.strb != 0) shadow_written[line] = 1;
          else if (!shadow_written[line]) shadow_known[line] = 0;
        end
      end else begin
        expected = value[line][half*256 +: 256];
        if (data !== expected)
          fail($sformatf("%s read %h, expected %h", req.describe(), data, expected));
      end
    endfunction

    function void fill_installed(line_addr_t line);
      shadow_known[line] = 1;
      shadow_written[line] = 0;
      shadow_checkpointed[line] = 0;
    endfunction

    function void fill_failed(line_addr_t line, longint cycle);
      if (pending_count(line) != 0)
        owed_errors[line] = (owed_errors.exists(line) ? owed_errors[line] : 0) + 1;
      may_error_until[line] = cycle + 32;
      if (pending.exists(line))
        foreach (pending[line][i])
          if (pending[line][i].expect_error == ERROR_NONE) pending[line][i].expect_error = ERROR_MAY;
    endfunction

    // Gives 1 and the expected mu_vict_written where the bench knows W and C.
    function bit expected_written(line_addr_t line, output bit written);
      if (!shadow_known.exists(line) || !shadow_known[line] || pending_writes(line)) return 0;
      written = shadow_written[line] && !shadow_checkpointed[line];
      return 1;
    endfunction

    function void evicted(line_addr_t line);
      shadow_known[line] = 0;
    endfunction

    // An uncorrectable tag error in a dirty line drops its data, so the line is memory's again.
    function void line_lost(line_addr_t line);
      value[line] = memory.read(line);
      shadow_known[line] = 0;
    endfunction

    function void close_applied();
      event_kind.push_back("C");
      epoch++;
      event_epoch.push_back(epoch);
      foreach (shadow_known[line]) begin
        if (!shadow_known[line]) continue;
        if (pending_writes(line)) shadow_known[line] = 0;
        else begin
          shadow_checkpointed[line] = shadow_checkpointed[line] || shadow_written[line];
          shadow_written[line] = 0;
        end
      end
    endfunction

    function void rollback_applied();
      event_kind.push_back("R");
      event_epoch.push_back(epoch);
      foreach (shadow_known[line]) begin
        if (!shadow_known[line]) continue;
        if (pending_writes(line) || shadow_written[line] || !shadow_checkpointed[line]) shadow_known[line] = 0;
      end
    endfunction

    // Dirty lines in the slice are lost, and memory holds what victims left in it.
    function void reset();
      value.delete();
      checkpoint.delete();
      applied.delete();
      pending.delete();
      epoch_start.delete();
      event_kind.delete();
      event_epoch.delete();
      shadow_known.delete();
      shadow_written.delete();
      shadow_checkpointed.delete();
      owed_errors.delete();
      may_error_until.delete();
      epoch = 0;
      memory.reset();
    endfunction

    function int outstanding();
      int total = 0;
      foreach (pending[line]) total += pending[line].size();
      return total;
    endfunction

  endclass

endpackage
