`timescale 1ns/1ps

module mpe_tile_tb;

  localparam int IN_WIDTH = 288;
  localparam int OUT_WIDTH = 80;
  localparam int SCAN_CHAINS = 25;
  localparam int INGRESS_DEPTH = 8;
  localparam int WALK_CYCLES = 128;
  localparam int CORE_GRACE = 6;             // core cycles for a reset to reach the ports
  localparam int REG_GRACE = 4;              // reg_clk cycles for reg_rst_n to reach reg_ack
  localparam int CORE_RESET_ACK = 4;         // reg_clk cycles after rst_n falls for a last reg_ack
  localparam int REG_TIMEOUT = 1000;         // reg_clk cycles for one access
  localparam int WAIT_TIMEOUT = 100000;      // core cycles for one sync
  localparam int MOST_ERRORS = 20;

  // CLOCKS
  real period_ns = 1.111;
  real reg_period_ns = 20.0;
  real reg_phase_ns = 3.7;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  longint cycle = 0;
  longint reg_cycle = 0;

  // DESIGN PORTS
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [IN_WIDTH-1:0] in_data = '0;
  logic in_credit;
  logic out_valid;
  logic [OUT_WIDTH-1:0] out_data;
  logic out_credit = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [SCAN_CHAINS-1:0] scan_out;

  mpe_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_credit(in_credit),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_credit(out_credit),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // RUN STATE
  string test = "workload";
  string section = "power-up";
  int errors = 0;
  bit finished = 1'b0;

  // router settings, from the vector file
  int credit_delay = 1;                      // cycles from in_credit at the pin to in_valid at the pin
  int credit_jitter = 0;                     // up to this many cycles more, at random
  int out_credits = 8;                       // router buffer for the output link
  int drain_delay = 2;                       // cycles from a flit to the return of its credit
  int drain_jitter = 0;
  longint max_cycles = 200000;

  function automatic void fail(string message);
    errors++;
    if (errors <= MOST_ERRORS)
      $display("ERROR %s cycle %0d [%s]: %s", test, cycle, section, message);
  endfunction

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge reg_clk)
    reg_cycle <= reg_cycle + 1;

  // CORE RESET TRACKING
  longint core_reset_start = 0;
  longint core_reset_end = 0;
  realtime core_reset_fall_ns = 0;           // clk edge that drives rst_n low
  realtime core_reset_rise_ns = 0;           // clk edge that drives rst_n high
  bit walk_credit_pending = 1'b1;

  function automatic bit core_settling();
    return cycle - core_reset_start <= CORE_GRACE;
  endfunction

  // ROUTER INPUT SIDE
  logic [IN_WIDTH-1:0] link_data[$];
  int link_gap[$];
  int link_kind[$];                          // message, or one of the marks below
  localparam int KIND_MESSAGE = 0;
  localparam int KIND_BEGIN = 1;
  localparam int KIND_END = 2;
  localparam int KIND_HOLD = 3;
  localparam int KIND_RELEASE = 4;
  localparam int KIND_STREAM = 5;

  longint credit_due[$];
  int credits = 0;
  int initial_run = 0;                       // consecutive in_credit cycles after a reset
  int idle_cycles = 0;
  int sent = 0;
  int discarded_messages = 0;
  int stall_cycles = 0;                     // in the first window, for the figures
  int window_stalls = 0;
  int windows_closed = 0;
  bit in_window = 1'b0;
  longint window_begin_cycle = -1;
  longint window_end_cycle = -1;
  longint window_open_cycle = 0;
  int window_begin_sent = 0;
  int window_end_sent = 0;
  int window_open_sent = 0;
  realtime window_begin_ns = 0;
  realtime window_end_ns = 0;
  string window_section = "";
  bit hold = 1'b0;
  longint hold_until = -1;                   // a timed hold ends here
  bit trace_stalls = 1'b0;

  // a message sent without a credit, which the tile must ignore
  localparam int EXTRA_NONE = 0;
  localparam int EXTRA_FULL = 1;             // all eight entries held
  localparam int EXTRA_WALK = 2;             // after the core reset, before the first in_credit
  localparam int EXTRA_RESET = 3;            // rst_n low
  localparam int FULL_QUIET = 16;            // cycles without in_credit that show the entries held
  int extra_when = EXTRA_NONE;
  logic [IN_WIDTH-1:0] extra_data;
  int extras_sent = 0;
  int credit_quiet = 0;

  // measured stream, from its first message taken to its last
  string stream_name = "";
  int stream_size = 0;
  int stream_taken = 0;
  int stream_stalls = 0;
  bit stream_open = 1'b0;
  longint stream_first_cycle = 0;
  longint stream_last_cycle = 0;

  function automatic int router_credits();
    return credits + credit_due.size();
  endfunction

  always @(posedge clk) begin
    in_valid <= 1'b0;
    credit_quiet = in_credit ? 0 : credit_quiet + 1;
    if (!rst_n) begin
      credits = 0;
      initial_run = 0;
      credit_due.delete();
      if (in_credit && !core_settling())
        fail("in_credit while rst_n is low");
    end else begin
      if (initial_run > 0 && initial_run < INGRESS_DEPTH) begin
        if (in_credit) begin
          initial_run++;
        end else begin
          fail($sformatf("only %0d of the %0d credits after reset came in consecutive cycles", initial_run, INGRESS_DEPTH));
          initial_run = INGRESS_DEPTH;
        end
      end
      if (in_credit) begin
        if (walk_credit_pending) begin
          if (cycle - core_reset_end < WALK_CYCLES)
            fail($sformatf("first in_credit %0d cycles after reset, before a %0d-row walk could end",
                           cycle - core_reset_end, WALK_CYCLES));
          initial_run = 1;
        end
        walk_credit_pending = 1'b0;
        credit_due.push_back(cycle + credit_delay - 1 + (credit_jitter > 0 ? $urandom_range(credit_jitter, 0) : 0));
      end
      while (credit_due.size() > 0 && credit_due[0] <= cycle) begin
        credits++;
        void'(credit_due.pop_front());
      end
      if (router_credits() > INGRESS_DEPTH)
        fail($sformatf("router holds %0d credits, more than the %0d entries of an empty ingress",
                       router_credits(), INGRESS_DEPTH));

      while (link_kind.size() > 0 && link_kind[0] != KIND_MESSAGE) begin
        case (link_kind[0])
          KIND_BEGIN: begin
            in_window = 1'b1;
            window_stalls = 0;
            window_open_cycle = cycle;
            window_open_sent = sent;
            if (windows_closed == 0) begin
              window_begin_cycle = cycle;
              window_begin_sent = sent;
              window_begin_ns = $realtime;
            end
          end
          KIND_END: begin
            in_window = 1'b0;
            $display("window %0d [%s]: %0d messages in %0d cycles, %0d link stall cycles", windows_closed, section,
                     sent - window_open_sent, cycle - window_open_cycle, window_stalls);
            // the mark's number is the most stall cycles that the window may have, or -1 for no limit
            if (link_gap[0] >= 0 && window_stalls > link_gap[0])
              fail($sformatf("%0d link stall cycles in a window that allows %0d", window_stalls, link_gap[0]));
            if (windows_closed == 0) begin
              stall_cycles = window_stalls;
              window_section = section;
              window_end_cycle = cycle;
              window_end_sent = sent;
              window_end_ns = $realtime;
            end
            windows_closed++;
          end
          KIND_HOLD: begin
            hold = 1'b1;
            hold_until = link_gap[0] > 0 ? cycle + link_gap[0] : -1;
          end
          KIND_RELEASE: begin
            hold = 1'b0;
            hold_until = -1;
          end
          KIND_STREAM: begin
            stream_open = 1'b1;
            stream_taken = 0;
            stream_stalls = 0;
          end
          default: fail("unknown link queue entry");
        endcase
        void'(link_kind.pop_front());
        void'(link_gap.pop_front());
        void'(link_data.pop_front());
      end

      if (hold_until >= 0 && cycle >= hold_until) begin
        hold = 1'b0;
        hold_until = -1;
      end

      if (link_kind.size() > 0 && idle_cycles >= link_gap[0]) begin
        if (credits > 0) begin
          in_valid <= 1'b1;
          in_data <= link_data[0];
          credits--;
          sent++;
          idle_cycles = 0;
          if (stream_open) begin
            if (stream_taken == 0)
              stream_first_cycle = cycle;
            stream_taken++;
            if (stream_taken == stream_size) begin
              stream_last_cycle = cycle;
              stream_open = 1'b0;
            end
          end
          void'(link_kind.pop_front());
          void'(link_gap.pop_front());
          void'(link_data.pop_front());
        end else begin
          idle_cycles++;
          if (in_window)
            window_stalls++;
          if (stream_open && stream_taken > 0)
            stream_stalls++;
          if (trace_stalls)
            $display("stall %s cycle %0d: no credit for node %0d, %0d credits in transit, %0d messages sent",
                     test, cycle, link_data[0][9:0], credit_due.size(), sent);
        end
      end else begin
        idle_cycles++;
      end
    end

    if (extra_when != EXTRA_NONE) begin
      bit go;
      case (extra_when)
        EXTRA_FULL: go = rst_n && !walk_credit_pending && credits == 0 && credit_due.size() == 0 && credit_quiet >= FULL_QUIET;
        EXTRA_WALK: go = rst_n && walk_credit_pending && cycle - core_reset_end >= 8;
        EXTRA_RESET: go = !rst_n && cycle - core_reset_start >= CORE_GRACE;
        default: go = 1'b0;
      endcase
      if (go) begin
        string moment;
        moment = extra_when == EXTRA_FULL ? "entries full" : extra_when == EXTRA_WALK ? "count walk" : "core reset";
        in_valid <= 1'b1;
        in_data <= extra_data;
        extras_sent++;
        $display("note %s cycle %0d: message to node %0d sent without a credit (%s)", test, cycle, extra_data[9:0], moment);
        extra_when = EXTRA_NONE;
      end
    end
  end

  // ROUTER OUTPUT SIDE
  logic [OUT_WIDTH-1:0] expected_flits[$];
  longint return_due[$];
  longint update_cycle[$];                   // cycle of each node's first flit
  int initial_left = 0;
  int tile_credits = 0;
  bit output_credits_pending = 1'b1;
  int flits_seen = 0;
  int flits_discarded = 0;

  // ALTERNATIVE OUTCOMES
  // Where the interface leaves the order of two requests free, a group lists every outcome that it
  // allows. Each flit and read of the group drops the alternatives that it contradicts.
  localparam int GROUP_KEY = 1000;
  int group_count[int];                      // alternatives of each group
  int group_size[int];                       // flits of each alternative
  bit group_alive[int];                      // group * GROUP_KEY + alternative
  int group_fill[int];
  logic [OUT_WIDTH-1:0] group_flit[int];     // (group * GROUP_KEY + alternative) * GROUP_KEY + flit
  logic [31:0] group_value[int];             // the grouped read, per alternative

  function automatic string group_survivors(int group);
    string text = "";
    for (int alternative = 0; alternative < group_count[group]; alternative++)
      if (group_alive[group * GROUP_KEY + alternative])
        text = {text, $sformatf(" %0d", alternative)};
    return text;
  endfunction

  function automatic void group_check(int group, int slot, logic [31:0] value, bit is_read, logic [31:0] mask = '1);
    int alive = 0;
    for (int alternative = 0; alternative < group_count[group]; alternative++) begin
      int key = group * GROUP_KEY + alternative;
      if (!group_alive[key])
        continue;
      if (is_read ? (group_value[key] & mask) !== value : group_flit[key * GROUP_KEY + slot] !== out_data)
        group_alive[key] = 1'b0;
      else
        alive++;
    end
    if (alive == 0)
      fail(is_read ? $sformatf("read %08h fits no outcome that group %0d allows", value, group)
                   : $sformatf("flit %020h (node %0d, index %0d) fits no outcome that group %0d allows",
                               out_data, out_data[9:0], out_data[11:10], group));
    else if (is_read || slot == group_size[group] - 1)
      $display("note %s cycle %0d: group %0d fits alternatives%s", test, cycle, group, group_survivors(group));
  endfunction

  int expected_group[$];                     // -1, or the group of a placeholder
  int expected_slot[$];

  task automatic check_flit();
    logic [OUT_WIDTH-1:0] expected;
    int group;
    int slot;
    flits_seen++;
    if (out_data[11:10] == 2'd0)
      update_cycle.push_back(cycle);
    if (expected_flits.size() == 0) begin
      fail($sformatf("unexpected flit %020h (node %0d, flit %0d)", out_data, out_data[9:0], out_data[11:10]));
      return;
    end
    expected = expected_flits.pop_front();
    group = expected_group.pop_front();
    slot = expected_slot.pop_front();
    if (group >= 0)
      group_check(group, slot, '0, 1'b0);
    else if (out_data !== expected)
      fail($sformatf("flit of node %0d index %0d: expected %020h, seen %020h (node %0d, index %0d)",
                     expected[9:0], expected[11:10], expected, out_data, out_data[9:0], out_data[11:10]));
  endtask

  always @(posedge clk) begin
    out_credit <= 1'b0;
    if (!rst_n) begin
      tile_credits = 0;
      return_due.delete();
      initial_left = 0;
      output_credits_pending = 1'b1;
      // before a reset has acted only flits of the old traffic are judged
      if (out_valid) begin
        if (!core_settling())
          fail("out_valid while rst_n is low");
        else if (expected_flits.size() > 0)
          check_flit();
      end
    end else begin
      if (out_valid) begin
        if (tile_credits == 0)
          fail($sformatf("out_valid without a credit (node %0d, flit %0d)", out_data[9:0], out_data[11:10]));
        else
          tile_credits--;
        check_flit();
        return_due.push_back(cycle + drain_delay + (drain_jitter > 0 ? $urandom_range(drain_jitter, 0) : 0));
      end
      if (out_credit)
        tile_credits++;

      // the router gives its buffer's credits once the tile's first in_credit after a reset is seen
      if (output_credits_pending && in_credit) begin
        output_credits_pending = 1'b0;
        initial_left = out_credits;
      end
      if (initial_left > 0) begin
        out_credit <= 1'b1;
        initial_left--;
      end else if (!hold && return_due.size() > 0 && return_due[0] <= cycle) begin
        out_credit <= 1'b1;
        void'(return_due.pop_front());
      end
    end
  end

  // REGISTER PORT REQUESTER
  bit reg_op_write[$];
  logic [11:0] reg_op_addr[$];
  logic [31:0] reg_op_data[$];
  logic [31:0] reg_op_mask[$];
  logic [31:0] reg_op_other[$];
  int reg_op_group[$];

  typedef enum int {REG_IDLE, REG_SETUP, REG_WAIT_ACK, REG_WAIT_DROP} reg_state_t;
  reg_state_t reg_state = REG_IDLE;
  int reg_wait = 0;
  int reg_reset_left = 0;
  longint reg_reset_start = 0;
  int reg_reads = 0;
  int reg_writes = 0;
  int reg_aborted = 0;
  logic [31:0] reg_last_read = '0;
  realtime reg_ack_rise_ns = 0;

  always @(posedge reg_ack)
    reg_ack_rise_ns = $realtime;

  function automatic bit reg_idle();
    return reg_op_write.size() == 0 && reg_state == REG_IDLE && reg_reset_left == 0;
  endfunction

  function automatic void reg_present();
    reg_we <= reg_op_write[0];
    reg_addr <= reg_op_addr[0];
    reg_wdata <= reg_op_write[0] ? reg_op_data[0] : 32'h0;
  endfunction

  function automatic void reg_pop();
    void'(reg_op_write.pop_front());
    void'(reg_op_addr.pop_front());
    void'(reg_op_data.pop_front());
    void'(reg_op_mask.pop_front());
    void'(reg_op_other.pop_front());
    void'(reg_op_group.pop_front());
  endfunction

  // An idle requester puts the address out at once, so its request rises at the next reg_clk edge.
  function automatic void reg_push(bit write, logic [11:0] address, logic [31:0] data, logic [31:0] mask, logic [31:0] other,
                                   int group = -1);
    reg_op_write.push_back(write);
    reg_op_addr.push_back(address);
    reg_op_data.push_back(data);
    reg_op_mask.push_back(mask);
    reg_op_other.push_back(other);
    reg_op_group.push_back(group);
    if (reg_state == REG_IDLE && reg_op_write.size() == 1 && reg_rst_n && reg_reset_left == 0) begin
      reg_present();
      reg_state = REG_SETUP;
    end
  endfunction

  always @(posedge reg_clk) begin
    // reg_rst_n is sampled low at exactly reg_reset_left edges
    if (reg_reset_left > 0) begin
      if (reg_rst_n) begin
        reg_reset_start = reg_cycle;
        if (reg_state == REG_WAIT_ACK) begin
          reg_aborted++;
          $display("note %s cycle %0d: register access at %03h cut by reg_rst_n", test, cycle, reg_op_addr[0]);
          reg_pop();
        end
        reg_rst_n <= 1'b0;
        reg_req <= 1'b0;
        reg_state = REG_IDLE;
      end else begin
        if (reg_ack && reg_cycle - reg_reset_start > REG_GRACE)
          fail("reg_ack high while reg_rst_n is low");
        reg_reset_left--;
      end
      // the next request rises with the release, in the first cycle out of reset
      if (reg_reset_left == 0) begin
        reg_rst_n <= 1'b1;
        if (reg_op_write.size() > 0) begin
          reg_present();
          reg_req <= 1'b1;
          reg_state = REG_WAIT_ACK;
          reg_wait = 0;
        end
      end
    end else if (!reg_rst_n) begin
      reg_req <= 1'b0;
      if (reg_ack && reg_cycle - reg_reset_start > REG_GRACE)
        fail("reg_ack high while reg_rst_n is low");
    end else begin
      case (reg_state)
        REG_IDLE: begin
          if (reg_ack && reg_cycle - reg_reset_start > REG_GRACE)
            fail("reg_ack with no request");
          if (reg_op_write.size() > 0) begin
            reg_present();
            reg_state = REG_SETUP;
          end
        end
        REG_SETUP: begin
          if (reg_ack && reg_cycle - reg_reset_start > REG_GRACE)
            fail("reg_ack with no request");
          reg_req <= 1'b1;
          reg_state = REG_WAIT_ACK;
          reg_wait = 0;
        end
        REG_WAIT_ACK: begin
          if (reg_ack) begin
            if (reg_op_write[0]) begin
              reg_writes++;
            end else begin
              reg_reads++;
              reg_last_read = reg_rdata;
              if (reg_op_group[0] >= 0)
                group_check(reg_op_group[0], 0, reg_rdata & reg_op_mask[0], 1'b1, reg_op_mask[0]);
              else if (((reg_rdata ^ reg_op_data[0]) & reg_op_mask[0]) != 0 && ((reg_rdata ^ reg_op_other[0]) & reg_op_mask[0]) != 0)
                fail($sformatf("register read at %03h: expected %08h (mask %08h%s), seen %08h", reg_op_addr[0], reg_op_data[0],
                               reg_op_mask[0], reg_op_other[0] != reg_op_data[0] ? $sformatf(", or %08h", reg_op_other[0]) : "",
                               reg_rdata));
            end
            reg_pop();
            reg_req <= 1'b0;
            reg_state = REG_WAIT_DROP;
            reg_wait = 0;
          end else if (++reg_wait > REG_TIMEOUT) begin
            fail($sformatf("no reg_ack for the access at %03h within %0d reg_clk cycles", reg_op_addr[0], REG_TIMEOUT));
            reg_pop();
            reg_req <= 1'b0;
            reg_state = REG_WAIT_DROP;
            reg_wait = 0;
          end
        end
        REG_WAIT_DROP: begin
          if (!reg_ack) begin
            reg_state = REG_IDLE;
            if (reg_op_write.size() > 0) begin
              reg_present();
              reg_state = REG_SETUP;
            end
          end else if (++reg_wait > REG_TIMEOUT) begin
            fail($sformatf("reg_ack still high %0d reg_clk cycles after reg_req fell", REG_TIMEOUT));
            reg_state = REG_IDLE;
          end
        end
        default: reg_state = REG_IDLE;
      endcase
    end
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle > max_cycles && !finished) begin
      fail($sformatf("watchdog: the run passed %0d cycles (section %s, %0d messages queued, %0d flits awaited, %0d register accesses queued)",
                     max_cycles, section, link_kind.size(), expected_flits.size(), reg_op_write.size()));
      finish_run();
    end
    if (errors > MOST_ERRORS && !finished) begin
      $display("ERROR %s: stopped after %0d errors", test, errors);
      finish_run();
    end
  end

  // COMMANDS
  task automatic wait_until_sent();
    int waited = 0;
    while (link_kind.size() > 0 && waited < WAIT_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (link_kind.size() > 0)
      fail($sformatf("%0d messages still unsent after %0d cycles", link_kind.size(), WAIT_TIMEOUT));
  endtask

  task automatic wait_for_register_port();
    int waited = 0;
    while (!reg_idle() && waited < WAIT_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (!reg_idle())
      fail($sformatf("%0d register accesses still queued after %0d cycles", reg_op_write.size(), WAIT_TIMEOUT));
  endtask

  // Everything sent, every credit back, every expected flit out, no register access queued.
  task automatic sync_all();
    int waited = 0;
    while (!(link_kind.size() == 0 && router_credits() == INGRESS_DEPTH && expected_flits.size() == 0 && reg_idle())
           && waited < WAIT_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= WAIT_TIMEOUT)
      fail($sformatf("sync not reached in %0d cycles: %0d messages unsent, %0d of %0d credits back, %0d flits awaited, %0d register accesses queued",
                     WAIT_TIMEOUT, link_kind.size(), router_credits(), INGRESS_DEPTH, expected_flits.size(), reg_op_write.size()));
    // counting ends a few cycles after the last credit
    repeat (32) @(posedge clk);
  endtask

  task automatic core_reset(int length);
    @(posedge clk);
    rst_n <= 1'b0;
    core_reset_start = cycle;
    core_reset_fall_ns = $realtime;
    discarded_messages = 0;
    foreach (link_kind[entry])
      if (link_kind[entry] == KIND_MESSAGE)
        discarded_messages++;
    link_kind.delete();
    link_gap.delete();
    link_data.delete();
    repeat (length) @(posedge clk);
    rst_n <= 1'b1;
    core_reset_end = cycle + 1;
    core_reset_rise_ns = $realtime;
    walk_credit_pending = 1'b1;
    flits_discarded += expected_flits.size();
    expected_group.delete();
    expected_slot.delete();
    $display("note %s cycle %0d: core reset of %0d cycles, %0d flits and %0d messages of the old traffic discarded",
             test, cycle, length, expected_flits.size(), discarded_messages);
    expected_flits.delete();
  endtask

  task automatic reg_reset(int length);
    reg_reset_left = length;
    while (reg_rst_n)
      @(posedge reg_clk);
    $display("note %s cycle %0d: reg_rst_n low for %0d reg_clk cycles", test, cycle, length);
  endtask

  // READS ACROSS A CORE RESET
  int across_value[longint];                 // reads of each {address, value}
  int across_reads[int];                     // reads of each address
  int across_in_reset[int];                  // of those, acknowledged while the core was in reset

  // The core may perform the read before the reset, and its acknowledge may then still come, or
  // perform it again after the reset. An acknowledge that rises while the core is in reset can
  // only carry the first, since the core serves nothing in reset.
  task automatic read_across_reset(logic [11:0] address, logic [31:0] value_before, logic [31:0] value_after, int offset, int length);
    int waited = 0;
    int reads;
    realtime effect_ns;
    realtime release_ns;
    bit in_reset;
    logic [31:0] value;
    string allowed;
    string moment;

    wait_for_register_port();
    reads = reg_reads;
    // mask 0, so the requester leaves the value to the checks below
    reg_push(1'b0, address, value_before, 32'h0, value_after);
    while (!reg_req && waited < WAIT_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (!reg_req) begin
      fail($sformatf("read of %03h across a core reset: reg_req never rose", address));
      return;
    end

    // core_reset drops rst_n at the clk edge after its call
    repeat (offset - 1) @(posedge clk);
    core_reset(length);
    wait_for_register_port();
    if (reg_reads == reads) begin
      fail($sformatf("read of %03h with rst_n falling %0d cycles after reg_req was never acknowledged", address, offset));
      return;
    end

    value = reg_last_read;
    effect_ns = core_reset_fall_ns + 3 * period_ns;
    release_ns = core_reset_rise_ns + 3 * period_ns;
    in_reset = reg_ack_rise_ns >= effect_ns && reg_ack_rise_ns < release_ns;
    if (value_before == value_after)
      allowed = $sformatf("%08h", value_before);
    else
      allowed = $sformatf("%08h (performed before the reset) or %08h (performed after it)", value_before, value_after);
    if (in_reset)
      moment = "in reset";
    else
      moment = "out of reset";
    $display("note %s cycle %0d: read of %03h, rst_n low %0d cycles after reg_req for %0d cycles, acknowledged %s with %08h",
             test, cycle, address, offset, length, moment, value);
    if (value !== value_before && value !== value_after)
      fail($sformatf("read of %03h with rst_n low %0d cycles after reg_req for %0d cycles: %08h, expected %s",
                     address, offset, length, value, allowed));
    else if (in_reset && value !== value_before)
      fail($sformatf("read of %03h with rst_n low %0d cycles after reg_req for %0d cycles: acknowledged in reset with %08h, not the %08h read before the reset",
                     address, offset, length, value, value_before));
    if (in_reset && reg_ack_rise_ns > core_reset_fall_ns + CORE_RESET_ACK * reg_period_ns)
      fail($sformatf("read of %03h with rst_n low %0d cycles after reg_req for %0d cycles: acknowledged in reset %.1f ns after rst_n fell",
                     address, offset, length, reg_ack_rise_ns - core_reset_fall_ns));

    across_value[{address, value}]++;
    across_reads[address]++;
    if (in_reset)
      across_in_reset[address]++;
  endtask

  task automatic report_reads_across_reset();
    foreach (across_value[key])
      $display("reads of %03h across a core reset: %0d returned %08h", key[43:32], across_value[key], key[31:0]);
    foreach (across_reads[address]) begin
      int acknowledged = across_in_reset.exists(address) ? across_in_reset[address] : 0;
      $display("reads of %03h across a core reset: %0d of %0d acknowledged in reset", address, acknowledged, across_reads[address]);
      if (acknowledged == 0)
        fail($sformatf("no read of %03h was acknowledged while the core was in reset, so that case went untested", address));
    end
  endtask

  logic [255:0] feature_table[int];          // feature vectors that edge lines name by number

  int updates_first[$];
  int updates_last[$];
  int updates_limit[$];
  int updates_figure[$];

  task automatic report_updates();
    for (int index = 0; index < updates_first.size(); index++) begin
      int first = updates_first[index];
      int last = updates_last[index];
      longint widest = 0;
      real mean;
      if (last >= update_cycle.size() || first >= last) begin
        fail($sformatf("update window %0d to %0d, but only %0d node updates were seen", first, last, update_cycle.size()));
        continue;
      end
      for (int node = first + 1; node <= last; node++)
        if (update_cycle[node] - update_cycle[node - 1] > widest)
          widest = update_cycle[node] - update_cycle[node - 1];
      mean = real'(update_cycle[last] - update_cycle[first]) / real'(last - first);
      $display("node updates %0d to %0d: %.2f cycles apart on average, %0d at most", first, last, mean, widest);
      if (updates_figure[index] != 0)
        $display("FIGURE cycles_per_update %.2f", mean);
      if (updates_limit[index] > 0 && widest > updates_limit[index])
        fail($sformatf("node updates %0d to %0d: %0d cycles between two updates, limit %0d", first, last, widest, updates_limit[index]));
    end
  endtask

  task automatic finish_run();
    finished = 1'b1;
    $display("%s: %0d messages sent, %0d without a credit, %0d flits checked, %0d register reads and %0d writes, %0d accesses cut by reset",
             test, sent, extras_sent, flits_seen, reg_reads, reg_writes, reg_aborted);
    if (window_end_cycle > window_begin_cycle && window_begin_cycle >= 0) begin
      $display("link stall cycles %0d over %0d messages in the steady window (%s)", stall_cycles, window_end_sent - window_begin_sent,
               window_section);
      if (test == "workload") begin
        $display("FIGURE edges_per_kcycle %.1f",
                 1000.0 * real'(window_end_sent - window_begin_sent) / real'(window_end_cycle - window_begin_cycle));
        $display("FIGURE steady_begin_ns %.0f", window_begin_ns);
        $display("FIGURE steady_end_ns %.0f", window_end_ns);
      end
    end
    if (stream_size > 0) begin
      if (stream_taken < stream_size) begin
        fail($sformatf("stream %s: %0d of its %0d messages taken", stream_name, stream_taken, stream_size));
      end else begin
        $display("stream %s: %0d messages from cycle %0d to %0d, %0d cycles with a message and no credit", stream_name,
                 stream_taken, stream_first_cycle, stream_last_cycle, stream_stalls);
        $display("FIGURE edges_per_kcycle_%s %.1f", stream_name,
                 1000.0 * real'(stream_taken) / real'(stream_last_cycle - stream_first_cycle + 1));
        $display("FIGURE credit_stall_cycles_%s %0d", stream_name, stream_stalls);
      end
    end
    report_reads_across_reset();
    report_updates();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test, errors);
    $finish;
  endtask

  function automatic void check_fields(int count, int wanted, string line);
    if (count < wanted)
      fail($sformatf("unreadable vector line: %s", line));
  endfunction

  task automatic run_vectors(string path);
    int file;
    int count;
    string line;
    string command;
    string word;
    int number;
    int first;
    int last;
    int limit;
    int figure;
    logic [IN_WIDTH-1:0] message;
    logic [255:0] features;
    logic [9:0] node;
    logic [15:0] coef;
    logic [5:0] reserved;
    int index;
    logic [OUT_WIDTH-1:0] flit;
    logic [31:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] other;
    int group;
    int alternative;
    logic [9:0] second;
    int offset;
    int length;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    while (!$feof(file) && !finished) begin
      line = "";
      command = "";
      if ($fgets(line, file) == 0)
        break;
      if ($sscanf(line, "%s", command) != 1 || command.substr(0, 0) == "#")
        continue;
      case (command)
        "option": begin
          count = $sscanf(line, "%s %s %d", command, word, number);
          check_fields(count, 3, line);
          case (word)
            "credit_delay": credit_delay = number;
            "credit_jitter": credit_jitter = number;
            "drain_jitter": drain_jitter = number;
            "out_credits": out_credits = number;
            "drain_delay": drain_delay = number;
            "max_cycles": max_cycles = number;
            default: fail($sformatf("unknown option in %s", line));
          endcase
        end
        "note": begin
          count = $sscanf(line, "%s %s", command, section);
          check_fields(count, 2, line);
          $display("%s cycle %0d: %s", test, cycle, section);
        end
        "msg": begin
          count = $sscanf(line, "%s %d %h", command, number, message);
          check_fields(count, 3, line);
          link_kind.push_back(KIND_MESSAGE);
          link_gap.push_back(number);
          link_data.push_back(message);
        end
        "vector": begin
          count = $sscanf(line, "%s %d %h", command, index, features);
          check_fields(count, 3, line);
          feature_table[index] = features;
        end
        "edge": begin
          count = $sscanf(line, "%s %d %h %h %h %d", command, number, node, coef, reserved, index);
          check_fields(count, 6, line);
          if (!feature_table.exists(index))
            fail($sformatf("no feature vector %0d for %s", index, line));
          link_kind.push_back(KIND_MESSAGE);
          link_gap.push_back(number);
          link_data.push_back({reserved, feature_table[index], coef, node});
        end
        "burst": begin
          // messages alternating between two nodes, all with one feature vector
          count = $sscanf(line, "%s %d %h %h %h %d", command, number, node, second, coef, index);
          check_fields(count, 6, line);
          if (!feature_table.exists(index))
            fail($sformatf("no feature vector %0d for %s", index, line));
          for (int message_index = 0; message_index < number; message_index++) begin
            link_kind.push_back(KIND_MESSAGE);
            link_gap.push_back(0);
            link_data.push_back({6'd0, feature_table[index], coef, message_index % 2 ? second : node});
          end
        end
        "extra": begin
          count = $sscanf(line, "%s %s %h %h %d", command, word, node, coef, index);
          check_fields(count, 5, line);
          if (!feature_table.exists(index))
            fail($sformatf("no feature vector %0d for %s", index, line));
          if (extra_when != EXTRA_NONE)
            fail("a message without a credit is still waiting to be sent");
          extra_data = {6'd0, feature_table[index], coef, node};
          case (word)
            "full": extra_when = EXTRA_FULL;
            "walk": extra_when = EXTRA_WALK;
            "reset": extra_when = EXTRA_RESET;
            default: fail($sformatf("unknown moment in %s", line));
          endcase
        end
        "group": begin
          count = $sscanf(line, "%s %d %d", command, group, number);
          check_fields(count, 3, line);
          group_count[group] = number;
          group_size[group] = 0;
          for (int alternative_index = 0; alternative_index < number; alternative_index++) begin
            group_alive[group * GROUP_KEY + alternative_index] = 1'b1;
            group_fill[group * GROUP_KEY + alternative_index] = 0;
          end
        end
        "alt_flit": begin
          count = $sscanf(line, "%s %d %d %h", command, group, alternative, flit);
          check_fields(count, 4, line);
          group_flit[(group * GROUP_KEY + alternative) * GROUP_KEY + group_fill[group * GROUP_KEY + alternative]] = flit;
          group_fill[group * GROUP_KEY + alternative]++;
        end
        "alt_value": begin
          count = $sscanf(line, "%s %d %d %h", command, group, alternative, data);
          check_fields(count, 4, line);
          group_value[group * GROUP_KEY + alternative] = data;
        end
        "group_flits": begin
          count = $sscanf(line, "%s %d %d", command, group, number);
          check_fields(count, 3, line);
          group_size[group] = number;
          for (int alternative_index = 0; alternative_index < group_count[group]; alternative_index++)
            if (group_fill[group * GROUP_KEY + alternative_index] != number)
              fail($sformatf("alternative %0d of group %0d has %0d flits, not %0d", alternative_index, group,
                             group_fill[group * GROUP_KEY + alternative_index], number));
          for (int slot = 0; slot < number; slot++) begin
            expected_flits.push_back('0);
            expected_group.push_back(group);
            expected_slot.push_back(slot);
          end
        end
        "read_group": begin
          count = $sscanf(line, "%s %d %h %h", command, group, address, mask);
          check_fields(count, 4, line);
          reg_push(1'b0, address[11:0], 32'h0, mask, 32'h0, group);
        end
        "flit": begin
          count = $sscanf(line, "%s %h", command, flit);
          check_fields(count, 2, line);
          expected_flits.push_back(flit);
          expected_group.push_back(-1);
          expected_slot.push_back(0);
        end
        "mark": begin
          number = 0;
          count = $sscanf(line, "%s %s %d", command, word, number);
          check_fields(count, 2, line);
          case (word)
            "begin": link_kind.push_back(KIND_BEGIN);
            "end": link_kind.push_back(KIND_END);
            "hold": link_kind.push_back(KIND_HOLD);
            "release": link_kind.push_back(KIND_RELEASE);
            default: fail($sformatf("unknown mark in %s", line));
          endcase
          link_gap.push_back(number);
          link_data.push_back('0);
        end
        "write": begin
          count = $sscanf(line, "%s %h %h", command, address, data);
          check_fields(count, 3, line);
          reg_push(1'b1, address[11:0], data, 32'h0, 32'h0);
        end
        "read": begin
          count = $sscanf(line, "%s %h %h %h %h", command, address, data, mask, other);
          check_fields(count, 5, line);
          reg_push(1'b0, address[11:0], data, mask, other);
        end
        "stream": begin
          count = $sscanf(line, "%s %s %d", command, word, number);
          check_fields(count, 3, line);
          if (stream_size > 0)
            fail("a run measures one stream");
          stream_name = word;
          stream_size = number;
          link_kind.push_back(KIND_STREAM);
          link_gap.push_back(0);
          link_data.push_back('0);
        end
        "read_across_reset": begin
          count = $sscanf(line, "%s %h %h %h %d %d", command, address, data, other, offset, length);
          check_fields(count, 6, line);
          read_across_reset(address[11:0], data, other, offset, length);
        end
        "hold": begin
          count = $sscanf(line, "%s %d", command, number);
          check_fields(count, 2, line);
          hold = number != 0;
          hold_until = -1;
        end
        "idle": begin
          count = $sscanf(line, "%s %d", command, number);
          check_fields(count, 2, line);
          repeat (number) @(posedge clk);
        end
        "sync": sync_all();
        "wait_sent": wait_until_sent();
        "wait_reg": wait_for_register_port();
        "core_reset": begin
          count = $sscanf(line, "%s %d", command, number);
          check_fields(count, 2, line);
          core_reset(number);
        end
        "reg_reset": begin
          count = $sscanf(line, "%s %d", command, number);
          check_fields(count, 2, line);
          reg_reset(number);
        end
        "updates": begin
          count = $sscanf(line, "%s %d %d %d %d", command, first, last, limit, figure);
          check_fields(count, 5, line);
          updates_first.push_back(first);
          updates_last.push_back(last);
          updates_limit.push_back(limit);
          updates_figure.push_back(figure);
        end
        default: fail($sformatf("unknown command in %s", line));
      endcase
    end
    $fclose(file);
  endtask

  // MAIN
  initial begin
    real high_ns;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", period_ns));
    trace_stalls = $test$plusargs("trace_stalls");
    // both phases rounded to the picosecond so that the period stays exact
    high_ns = real'(longint'(period_ns * 500.0)) / 1000.0;
    fork
      forever begin
        #(high_ns) clk = 1'b1;
        #(period_ns - high_ns) clk = 1'b0;
      end
      begin
        #(reg_phase_ns);
        forever begin
          reg_clk = 1'b1;
          #(reg_period_ns / 2.0);
          reg_clk = 1'b0;
          #(reg_period_ns / 2.0);
        end
      end
    join_none

    $display("%s: clk %.3f ns, reg_clk %.1f ns", test, period_ns, reg_period_ns);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (4) @(posedge reg_clk);
    @(posedge reg_clk);
    reg_rst_n <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
    core_reset_end = cycle + 1;
    section = "vectors";

    run_vectors({"tb/vectors/", test, ".vec"});
    if (!finished) begin
      section = "end";
      sync_all();
      repeat (200) @(posedge clk);
      if (expected_flits.size() != 0)
        fail($sformatf("%0d expected flits never came", expected_flits.size()));
      if (extra_when != EXTRA_NONE)
        fail("a message without a credit was never sent, since its moment never came");
      if (flits_discarded == 0 && sent != 0 && flits_seen == 0)
        fail("no flit was seen");
      finish_run();
    end
  end

endmodule
