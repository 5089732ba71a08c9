// Switch top-level testbench
module swp_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import swp_model_pkg::*;

  // Clocks and resets
  real clk_period;
  real reg_period;
  real tck_period;
  logic clk;
  logic reg_clk;
  logic tck;
  logic rst_n;
  logic reg_rst_n;
  logic trst_n;

  // Streams
  logic [127:0] rx_tdata;
  logic [15:0] rx_tvalid;
  logic [15:0] rx_tlast;
  logic [15:0] rx_tuser;
  wire [15:0] rx_tready;
  wire [127:0] tx_tdata;
  wire [15:0] tx_tvalid;
  wire [15:0] tx_tlast;
  wire [15:0] tx_tuser;
  logic [15:0] tx_tready;

  // Register port
  logic reg_req;
  logic reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  wire [31:0] reg_rdata;
  wire reg_ack;

  // TAP and scan
  logic tms;
  logic tdi;
  wire tdo;
  logic scan_en;
  logic [47:0] scan_in;
  wire [47:0] scan_out;

  swp_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .tck(tck),
    .trst_n(trst_n),
    .rx_tdata(rx_tdata),
    .rx_tvalid(rx_tvalid),
    .rx_tlast(rx_tlast),
    .rx_tuser(rx_tuser),
    .rx_tready(rx_tready),
    .tx_tdata(tx_tdata),
    .tx_tvalid(tx_tvalid),
    .tx_tlast(tx_tlast),
    .tx_tuser(tx_tuser),
    .tx_tready(tx_tready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // TAP instructions
  localparam bit [3:0] IR_IDCODE = 4'h1;
  localparam bit [3:0] IR_SCAN_MODE = 4'h2;
  localparam bit [3:0] IR_BIST_START = 4'h3;
  localparam bit [3:0] IR_BIST_STATUS = 4'h4;
  localparam bit [3:0] IR_BYPASS = 4'hF;

  // Top register addresses
  localparam int TOP_ID = 'h000;
  localparam int TOP_TICK_DIV = 'h001;
  localparam int TOP_FREE_CELLS = 'h002;
  localparam int TOP_FREE_DESCS = 'h003;
  localparam int TOP_STATUS = 'h004;
  localparam int TOP_COMMITS = 'h010;
  localparam int TOP_DROPS = 'h011;

  // Partition register addresses
  localparam int Q_CONST = 'h800;
  localparam int Q_STATUS = 'h801;
  localparam int Q_INGRESS = 'h900;
  localparam int Q_EGRESS = 'hA00;
  localparam int Q_QUOTA = 'hA40;

  swp_model model;
  string test_name;
  int cycle = 0;
  int max_cycles;
  int seed;

  // Health of the switch as the bench expects it
  bit judge = 0;
  bit judge_reg = 0;
  bit down = 1;
  bit bist_expected = 0;
  bit bist_active = 0;
  bit bist_release = 0;
  int bist_start_cycle;
  int bist_end_cycle;
  int up_cycle;

  // March engines. The bench cannot see them, so it places them from the closure of the ports. The top's
  // engines first access their macros four cycles after rx_tready is seen low, a cycle after the partitions'
  // engines, and all 18 then run together until the march of the descriptor macro (256x64) ends.
  localparam int BIST_RUN_DELAY = 4;
  localparam int MARCH_SHORTEST = 10 * 256 * 7;
  localparam int MARCH_LONGEST = 10 * 512 * 7;
  int bist_run_cycle = -1;
  real bist_start_ns = -1.0;
  real bist_end_ns = -1.0;
  real bist_last_ns = -1.0;

  // Ingress drivers
  swp_frame rx_queue[PORTS][$];
  swp_frame rx_cur[PORTS];
  int rx_index[PORTS];
  int rx_wait[PORTS];
  bit rx_ready_seen[PORTS];
  bit rx_hold = 1;
  int rx_window_bytes[PORTS];
  int rx_first[PORTS];
  int last_end_cycle;

  // Egress monitors
  byte_queue_t tx_buf[PORTS];
  bit tx_stall[PORTS];
  bit tx_held[PORTS];
  bit [7:0] tx_held_data[PORTS];
  bit tx_held_last[PORTS];
  int tx_first[PORTS];
  int tx_window_bytes[PORTS];
  int tx_frames_seen[PORTS];
  int tx_idle_first[PORTS];
  int tx_idle_count[PORTS];
  int tx_last_cycle[PORTS];
  int unsigned tx_order[PORTS][$];
  int last_tx_cycle;
  int latency_last;
  int latency_max;
  int latency_of[int unsigned];
  int underrun_seen;
  int win_start = -1;
  int win_end = -1;
  real win_start_ns = -1.0;
  real win_end_ns = -1.0;

  // Clocks at non-harmonic phases, slightly detuned so that every crossing phase occurs
  initial begin
    clk_period = 8.0;
    void'($value$plusargs("period_ns=%f", clk_period));
    clk = 1'b0;
    #1.37;
    forever begin
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
      #(clk_period / 2.0);
    end
  end

  // reg_clk and tck skip the cycles that nothing uses, and otherwise keep the edges of clocks that run freely from
  // 3.11 and 7.73 ns. Their logic holds its state meanwhile, so every run behaves as with free-running clocks and
  // takes less simulation time. reg_clk runs while the register master is busy, for 16 cycles after that and after
  // each change of rst_n or reg_rst_n, and while a test holds reg_users. tck runs while a test holds tck_users.
  localparam longint REG_FIRST_PS = 3110;
  localparam longint TCK_FIRST_PS = 7730;
  localparam int REG_TAIL = 16;
  int reg_quiet = 0;
  int reg_users = 0;
  int tck_users = 1;
  logic reg_seen_rst_n = 1'b0;
  logic reg_seen_reg_rst_n = 1'b0;

  // Time from the next rising edge of a free-running clock, and whether that clock is high now
  function automatic real to_next_edge(input longint first_ps, input real period_ns, output bit high);
    real time_ns;
    longint now;
    longint period;
    longint phase;

    // Take the time into a variable first, since Verilator truncates $realtime to whole units inside an expression
    time_ns = $realtime;
    now = longint'(time_ns * 1000.0);
    period = longint'(period_ns * 1000.0);
    phase = (now - first_ps) % period;
    high = phase != 0 && phase < period / 2;
    return (phase == 0) ? 0.0 : (period - phase) / 1000.0;
  endfunction

  always @(posedge clk)
    cycle <= cycle + 1;

  // Watchdog
  always @(posedge clk)
    if (cycle > max_cycles && max_cycles > 0) begin
      $display("BENCH FAIL cycle %0d: watchdog, the run exceeded %0d cycles", cycle, max_cycles);
      $finish;
    end

  // Check the stream outputs at every edge while the core is held in reset
  always @(posedge clk)
    if (judge && (rst_n === 1'b0 || (bist_active && !bist_release))) begin
      if (rx_tready !== 16'h0000)
        fail($sformatf("rx_tready is %h at an edge in reset or BIST", rx_tready));
      if (tx_tvalid !== 16'h0000)
        fail($sformatf("tx_tvalid is %h at an edge in reset or BIST", tx_tvalid));
    end

  function automatic void fail(string text);
    model.fail(text);
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  function automatic int part_addr(int q, int address);
    return (q << 13) | address;
  endfunction

  function automatic int top_addr(int address);
    return (4 << 13) | address;
  endfunction

  // Stream drivers and monitors, all sampled and driven at the falling edge of clk
  bit final_check = 0;

  always @(negedge clk) begin
    model.now = cycle;
    if (model.errors >= model.max_errors && !final_check)
      finish_run();
    health_step();
    mark_times();
    rx_step();
    tx_step();
  end

  function automatic void health_step();
    if (bist_expected && !bist_active && rx_tready === 16'h0000) begin
      bist_active = 1;
      bist_release = 0;
      down = 1;
      bist_start_cycle = cycle;
      bist_run_cycle = cycle + BIST_RUN_DELAY;
      on_reset();
      note("BIST holds the core in reset");
    end
    if (bist_active && rx_tready !== 16'h0000)
      bist_release = 1;
    if (down && rst_n === 1'b1 && rx_tready === 16'hFFFF) begin
      down = 0;
      up_cycle = cycle;
      if (bist_active) begin
        bist_active = 0;
        bist_expected = 0;
        bist_end_cycle = cycle;
        note("ports released after BIST");
      end
    end
  endfunction

  // Note the simulation time of the BIST and rate windows, half a cycle outside their first and last edges
  function automatic void mark_times();
    if (bist_run_cycle >= 0) begin
      if (cycle == bist_run_cycle)
        bist_start_ns = $realtime;
      if (cycle == bist_run_cycle + MARCH_SHORTEST)
        bist_end_ns = $realtime;
      if (cycle == bist_run_cycle + MARCH_LONGEST)
        bist_last_ns = $realtime;
    end
    if (cycle == win_start - 1)
      win_start_ns = $realtime;
    if (cycle == win_end - 1)
      win_end_ns = $realtime;
  endfunction

  function automatic void rx_step();
    for (int p = 0; p < PORTS; p++) begin
      if (rx_tvalid[p] && rx_ready_seen[p] && rx_cur[p] != null)
        rx_accept(p);
      rx_ready_seen[p] = (rx_tready[p] === 1'b1);
      if (judge && !down && !bist_expected && rx_tready[p] !== 1'b1)
        fail($sformatf("rx_tready[%0d] is low outside reset, initialization and BIST", p));
      rx_present(p);
    end
  endfunction

  function automatic void rx_accept(int p);
    swp_frame f;
    f = rx_cur[p];
    if (rx_index[p] == 0) begin
      f.t_first = cycle;
      if (rx_first[p] < 0)
        rx_first[p] = cycle;
    end
    if (cycle >= win_start && cycle < win_end)
      rx_window_bytes[p]++;
    rx_index[p]++;
    if (rx_index[p] == f.len()) begin
      model.frame_end(f, cycle);
      last_end_cycle = cycle;
      rx_cur[p] = null;
    end
    else if (rx_index[p] == f.pause_at)
      rx_wait[p] = f.pause_len;
  endfunction

  function automatic void rx_present(int p);
    swp_frame f;
    if (rx_cur[p] == null && !rx_hold && rx_queue[p].size() > 0) begin
      rx_cur[p] = rx_queue[p].pop_front();
      rx_index[p] = 0;
      rx_wait[p] = rx_cur[p].gap_before;
    end
    f = rx_cur[p];
    if (f == null || rx_hold || rx_wait[p] > 0) begin
      if (f != null && !rx_hold && rx_wait[p] > 0)
        rx_wait[p]--;
      rx_tvalid[p] = 1'b0;
      rx_tlast[p] = 1'b0;
      rx_tuser[p] = 1'b0;
      rx_tdata[8 * p +: 8] = 8'h00;
      return;
    end
    rx_tvalid[p] = 1'b1;
    rx_tdata[8 * p +: 8] = f.data[rx_index[p]];
    rx_tlast[p] = (rx_index[p] == f.len() - 1);
    rx_tuser[p] = (rx_index[p] == f.user_at);
  endfunction

  function automatic void tx_step();
    for (int d = 0; d < PORTS; d++) begin
      bit valid;
      bit ready;
      valid = (tx_tvalid[d] === 1'b1);
      ready = !tx_stall[d];
      tx_tready[d] = ready;
      if (!judge)
        continue;
      if (down || bist_expected) begin
        // Frames cut short by a reset are not judged
        if (!valid)
          tx_buf[d].delete();
      end
      else if (tx_held[d] && (!valid || tx_tdata[8 * d +: 8] !== tx_held_data[d] || tx_tlast[d] !== tx_held_last[d]))
        fail($sformatf("port %0d withdrew or changed tx data before tx_tready took it", d));
      if (!(valid && ready) && cycle + 1 >= win_start && cycle + 1 < win_end) begin
        if (tx_idle_count[d] == 0)
          tx_idle_first[d] = cycle + 1;
        tx_idle_count[d]++;
      end
      if (valid && ready)
        tx_take(d);
      else if (!valid && tx_buf[d].size() > 0 && !down && !bist_expected) begin
        fail($sformatf("port %0d paused in mid-frame after %0d bytes", d, tx_buf[d].size()));
        tx_buf[d].delete();
      end
      else if (tx_tvalid[d] === 1'bx && !down)
        fail($sformatf("tx_tvalid[%0d] is unknown", d));
      tx_held[d] = valid && !ready;
      tx_held_data[d] = tx_tdata[8 * d +: 8];
      tx_held_last[d] = tx_tlast[d];
    end
  endfunction

  function automatic void tx_take(int d);
    int when;
    when = cycle + 1;
    if ($isunknown(tx_tdata[8 * d +: 8]) || $isunknown(tx_tlast[d]) || $isunknown(tx_tuser[d]))
      fail($sformatf("port %0d sends unknown data", d));
    if (tx_tuser[d] === 1'b1) begin
      underrun_seen++;
      fail($sformatf("port %0d sets tx_tuser on byte %0d of a frame (cut short)", d, tx_buf[d].size()));
    end
    if (tx_buf[d].size() == 0)
      tx_first[d] = when;
    tx_buf[d].push_back(tx_tdata[8 * d +: 8]);
    model.tx_partial[d] = tx_buf[d].size();
    if (when >= win_start && when < win_end)
      tx_window_bytes[d]++;
    last_tx_cycle = when;
    tx_last_cycle[d] = when;
    if (tx_tlast[d] === 1'b1) begin
      int unsigned id;
      tx_frames_seen[d]++;
      if (tx_buf[d].size() >= 12) begin
        id = {tx_buf[d][8], tx_buf[d][9], tx_buf[d][10], tx_buf[d][11]};
        tx_order[d].push_back(id);
        if (model.by_id.exists(id) && model.by_id[id].t_last >= 0) begin
          latency_last = tx_first[d] - model.by_id[id].t_last;
          latency_of[id] = latency_last;
          if (latency_last > latency_max)
            latency_max = latency_last;
        end
      end
      model.tx_frame(d, tx_buf[d], when);
      tx_buf[d].delete();
    end
  endfunction

  // Abandon everything in flight when the core is reset
  function automatic void on_reset();
    model.reset_all();
    for (int p = 0; p < PORTS; p++) begin
      rx_cur[p] = null;
      rx_queue[p].delete();
      rx_ready_seen[p] = 0;
      rx_tvalid[p] = 1'b0;
      rx_tlast[p] = 1'b0;
      rx_tuser[p] = 1'b0;
      tx_held[p] = 0;
    end
    vl_forget();
  endfunction

  // Register port master, four-phase, in reg_clk
  typedef enum int {REG_IDLE, REG_WAIT_ACK, REG_WAIT_DROP, REG_WITHDRAWN} reg_state_e;
  reg_state_e reg_state = REG_IDLE;
  bit reg_go = 0;
  bit reg_done = 0;
  bit reg_aborted = 0;
  bit reg_next_we;
  bit [15:0] reg_next_addr;
  bit [31:0] reg_next_wdata;
  bit [31:0] reg_result;
  int reg_count;
  int reg_limit = 4000;
  int reg_ack_cycle;
  bit reg_keep_on_reset = 0;

  // A request withdrawn this many reg_clk cycles after it was raised (0 for never), and the cycles in which its
  // reg_ack may still come
  localparam int WITHDRAWN_CYCLES = 32;
  int reg_withdraw = 0;
  int reg_late_acks;

  // On waking inside the high phase, a test that waits for the falling edge there gets a rising edge at once, on
  // which nothing changes state. After a reset has ended, the clock waits for its next rising edge instead, so
  // that the reset synchronizer is released on the same edge as with a free-running clock.
  initial begin
    real delay;
    bit high;
    reg_period = 20.03;
    reg_clk = 1'b0;
    #3.11;
    forever begin
      if (reg_quiet >= REG_TAIL && !reg_go && reg_users == 0 && rst_n === reg_seen_rst_n &&
          reg_rst_n === reg_seen_reg_rst_n) begin
        wait (reg_quiet < REG_TAIL || reg_go || reg_users > 0 || rst_n !== reg_seen_rst_n ||
              reg_rst_n !== reg_seen_reg_rst_n);
        delay = to_next_edge(REG_FIRST_PS, reg_period, high);
        if (high && (reg_go || reg_users > 0) && !(rst_n === 1'b1 && reg_seen_rst_n !== 1'b1) &&
            !(reg_rst_n === 1'b1 && reg_seen_reg_rst_n !== 1'b1)) begin
          reg_clk = 1'b1;
          #(delay - reg_period / 2.0);
          reg_clk = 1'b0;
          #(reg_period / 2.0);
        end
        else
          #(delay);
      end
      reg_clk = 1'b1;
      #(reg_period / 2.0);
      reg_clk = 1'b0;
      #(reg_period / 2.0);
    end
  end

  initial begin
    real delay;
    bit high;
    tck_period = 49.93;
    tck = 1'b0;
    #7.73;
    forever begin
      if (tck_users == 0) begin
        wait (tck_users > 0);
        delay = to_next_edge(TCK_FIRST_PS, tck_period, high);
        if (high) begin
          tck = 1'b1;
          #(delay - tck_period / 2.0);
          tck = 1'b0;
          #(tck_period / 2.0);
        end
        else
          #(delay);
      end
      tck = 1'b1;
      #(tck_period / 2.0);
      tck = 1'b0;
      #(tck_period / 2.0);
    end
  end

  // Count the reg_clk cycles in which the port has nothing to do, and start again at every change of a reset
  always @(negedge reg_clk)
    if (rst_n !== reg_seen_rst_n || reg_rst_n !== reg_seen_reg_rst_n) begin
      reg_seen_rst_n = rst_n;
      reg_seen_reg_rst_n = reg_rst_n;
      reg_quiet = 0;
    end
    else if (reg_state == REG_IDLE && !reg_go && reg_req === 1'b0 && reg_ack === 1'b0 && reg_rst_n === 1'b1)
      reg_quiet++;
    else
      reg_quiet = 0;

  always @(negedge reg_clk) begin
    if (reg_rst_n !== 1'b1) begin
      reg_req = 1'b0;
      if (judge_reg && reg_ack === 1'b1)
        fail("reg_ack is high while reg_rst_n is low");
      if (reg_state != REG_IDLE) begin
        reg_aborted = 1;
        reg_done = 1;
        reg_state = REG_IDLE;
      end
    end
    else
      case (reg_state)
        REG_IDLE: begin
          if (judge_reg && reg_ack !== 1'b0)
            fail("reg_ack is high with no request");
          if (reg_go) begin
            reg_go = 0;
            reg_we = reg_next_we;
            reg_addr = reg_next_addr;
            reg_wdata = reg_next_wdata;
            reg_req = 1'b1;
            reg_count = 0;
            reg_state = REG_WAIT_ACK;
          end
        end
        REG_WAIT_ACK: begin
          reg_count++;
          if (reg_ack === 1'b1) begin
            reg_result = reg_rdata;
            reg_ack_cycle = cycle;
            reg_req = 1'b0;
            reg_count = 0;
            reg_state = REG_WAIT_DROP;
          end
          else if (reg_withdraw > 0 && reg_count >= reg_withdraw) begin
            reg_req = 1'b0;
            reg_count = 0;
            reg_late_acks = 0;
            reg_state = REG_WITHDRAWN;
          end
          else if (reg_count > reg_limit) begin
            fail($sformatf("no reg_ack for address %h within %0d reg_clk cycles", reg_addr, reg_limit));
            reg_req = 1'b0;
            reg_aborted = 1;
            reg_done = 1;
            reg_state = REG_IDLE;
          end
        end
        REG_WITHDRAWN: begin
          if (reg_ack === 1'b1)
            reg_late_acks++;
          if (++reg_count >= WITHDRAWN_CYCLES) begin
            if (reg_late_acks > 1 || reg_ack !== 1'b0)
              fail($sformatf("reg_ack for the withdrawn request to %h was high in %0d of %0d reg_clk cycles",
                             reg_addr, reg_late_acks, WITHDRAWN_CYCLES));
            reg_state = REG_IDLE;
            reg_done = 1;
          end
        end
        default: begin
          if (reg_ack === 1'b0) begin
            reg_state = REG_IDLE;
            reg_done = 1;
          end
          else if (++reg_count > reg_limit) begin
            fail($sformatf("reg_ack for address %h stays high after reg_req fell", reg_addr));
            reg_state = REG_IDLE;
            reg_done = 1;
          end
        end
      endcase
  end

  task automatic reg_start(input bit we, input int address, input bit [31:0] wdata);
    reg_next_we = we;
    reg_next_addr = address[15:0];
    reg_next_wdata = wdata;
    reg_aborted = 0;
    reg_done = 0;
    reg_go = 1;
  endtask

  task automatic reg_finish(output bit [31:0] rdata, output bit ok);
    wait (reg_done);
    ok = !reg_aborted;
    rdata = reg_result;
  endtask

  task automatic reg_access(input bit we, input int address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit ok);
    reg_start(we, address, wdata);
    reg_finish(rdata, ok);
  endtask

  task automatic reg_read(input int address, output bit [31:0] data);
    bit ok;
    reg_access(1'b0, address, 32'h0, data, ok);
    if (!ok)
      fail($sformatf("read of %h was not answered", address));
  endtask

  task automatic reg_write(input int address, input bit [31:0] data);
    bit [31:0] unused;
    bit ok;
    reg_access(1'b1, address, data, unused, ok);
    if (!ok)
      fail($sformatf("write of %h was not answered", address));
  endtask

  task automatic reg_expect(input int address, input bit [31:0] expected, input string what,
                            input bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register %h (%s) reads %h, expected %h", address, what, value & mask, expected & mask));
  endtask

  // TAP master; the chip's retiming register samples tdo on the falling edge of tck
  logic tdo_retimed;

  always @(negedge tck)
    tdo_retimed <= tdo;

  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    tck_users++;
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo_retimed;
    tck_users--;
  endtask

  task automatic tap_move(input bit tms_value);
    bit unused;
    tap_step(tms_value, 1'b0, unused);
  endtask

  // Go to Run-Test/Idle through Test-Logic-Reset
  task automatic tap_reset();
    for (int i = 0; i < 5; i++)
      tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // Shift an instruction from Run-Test/Idle and return there
  task automatic tap_ir(input bit [3:0] code, output bit [3:0] captured);
    bit value;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], value);
      captured[i] = value;
    end
    tap_move(1'b1);
    if (code == IR_BIST_START)
      bist_expected = 1;
    tap_move(1'b0);
  endtask

  task automatic tap_load(input bit [3:0] code);
    bit [3:0] captured;
    tap_ir(code, captured);
    if (captured[1:0] !== 2'b01)
      fail($sformatf("IR capture is %b, IEEE 1149.1 requires 01 in its two low bits", captured));
  endtask

  // Shift a data register of up to 64 bits from Run-Test/Idle and return there
  task automatic tap_dr(input int bits, input bit [63:0] data_in, output bit [63:0] data_out);
    bit value;
    data_out = 0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < bits; i++) begin
      tap_step(i == bits - 1, data_in[i], value);
      data_out[i] = value;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // VL entries handed out by the bench
  int vl_next[PARTS];
  int vl_ceiling = 0;
  bit vl_verify = 0;
  int vl_key_id[string];
  int vl_budget[string];

  function automatic void vl_forget();
    vl_key_id.delete();
    vl_budget.delete();
    for (int q = 0; q < PARTS; q++)
      vl_next[q] = 64;
  endfunction

  task automatic vl_write(input int q, input int e, input int mask, input int max_len, input int bag,
                          input int prio, input int ceiling, input int account);
    bit [31:0] word;
    word = {1'b0, prio[0], bag[2:0], max_len[10:0], mask[15:0]};
    reg_write(part_addr(q, 4 * e), word);
    model.entry_write(q, e, 0, word);
    if (ceiling != 0 || model.table_[q][e].ceiling != 0) begin
      reg_write(part_addr(q, 4 * e + 1), ceiling);
      model.entry_write(q, e, 1, ceiling);
    end
    reg_write(part_addr(q, 4 * e + 2), account);
    model.entry_write(q, e, 2, account);
    if (vl_verify) begin
      reg_expect(part_addr(q, 4 * e), word, "VL entry word 0 just written");
      reg_expect(part_addr(q, 4 * e + 2), account, "VL entry account just written");
    end
  endtask

  // Find or program a VL from port src to the ports of mask
  task automatic route(input int src, input int mask, input bit prio, input int bytes, output int vl);
    string key;
    int q;
    q = src % PARTS;
    key = $sformatf("%0d:%h:%0d", q, mask, prio);
    if (!vl_key_id.exists(key) || vl_budget[key] < bytes) begin
      if (vl_next[q] >= ENTRIES)
        vl_next[q] = 64;
      vl_key_id[key] = vl_next[q]++;
      vl_budget[key] = 65535;
      vl_write(q, vl_key_id[key], mask, 1518, 0, prio, vl_ceiling, 16'hFFFF);
    end
    vl = vl_key_id[key];
    vl_budget[key] -= bytes;
  endtask

  function automatic void send(swp_frame f);
    rx_queue[f.src].push_back(f);
  endfunction

  task automatic send_route(input int src, input int mask, input int len, input bit prio = 0,
                            input int gap = 0, input bit bad_fcs = 0);
    int vl;
    swp_frame f;
    route(src, mask, prio, len, vl);
    f = model.make_frame(src, vl, len, bad_fcs);
    f.gap_before = gap;
    send(f);
  endtask

  function automatic bit rx_busy(input bit [15:0] ignored = 0);
    for (int p = 0; p < PORTS; p++)
      if ((rx_queue[p].size() > 0 || rx_cur[p] != null) && !ignored[p])
        return 1;
    return 0;
  endfunction

  // A copy still in a queue starts within the 24-cycle latency after the frame ahead of it, so 100 quiet cycles
  // show that nothing more will leave
  localparam int QUIET_CYCLES = 100;

  // Wait until the frames of all ports but the ignored ones have left
  task automatic wait_sent(input bit [15:0] ignored, input int limit = 60000);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < QUIET_CYCLES && waited < limit) begin
      @(negedge clk);
      waited++;
      if (rx_busy(ignored) || model.outstanding(1, ignored) > 0)
        quiet = 0;
      else
        quiet++;
    end
    if (waited >= limit)
      fail($sformatf("frames still waiting after %0d cycles", limit));
  endtask

  function automatic bit tx_busy();
    for (int p = 0; p < PORTS; p++)
      if (tx_buf[p].size() > 0)
        return 1;
    return 0;
  endfunction

  // Continue just after a rising edge, so that frames queued now start at the next falling edge
  task automatic sync_clk();
    @(posedge clk);
    #0.5;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until(input int when);
    while (cycle < when)
      @(negedge clk);
  endtask

  // Wait for every frame to leave, then close the copies that never came
  task automatic drain(input int limit = 100000);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < QUIET_CYCLES) begin
      @(negedge clk);
      if (rx_busy() || tx_busy() || model.outstanding(1) > 0)
        quiet = 0;
      else
        quiet++;
      if (++waited > limit) begin
        fail($sformatf("traffic did not drain within %0d cycles", limit));
        report_ports();
        final_check = 1;
        model.max_errors = model.errors + 60;
        model.settle();
        note("counters after the stall");
        check_counters();
        finish_run();
      end
    end
    model.settle();
  endtask

  function automatic void report_ports();
    for (int p = 0; p < PORTS; p++) begin
      int waiting;
      waiting = model.live[p].size();
      note($sformatf("port %0d: rx_tready %b, %0d frames to send, tx_tvalid %b tx_tready %b, %0d sent, last at %0d, %0d expected",
                     p, rx_tready[p], rx_queue[p].size() + (rx_cur[p] != null), tx_tvalid[p], tx_tready[p],
                     tx_frames_seen[p], tx_last_cycle[p], waiting));
    end
  endfunction

  task automatic wait_rx_idle(input int limit = 100000);
    int waited;
    waited = 0;
    while (rx_busy() && waited < limit) begin
      @(negedge clk);
      waited++;
    end
  endtask

  // Counters as last read, -1 where not read
  int counted_ingress[PORTS][8];
  int counted_egress[PORTS][4];

  // Read the counters and compare with the model; the short check reads frames and overflow only. The high-water
  // marks are not counters of the model, and read_high_water reads them.
  task automatic check_counters(input bit full = 1);
    int ingress[PORTS][8];
    int egress[PORTS][4];
    bit [31:0] value;
    int commits;
    int drop_lo;
    int drop_hi;
    note(full ? "reading every counter" : "reading the frame and overflow counters");
    commits = 0;
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < 8; c++) begin
        ingress[p][c] = -1;
        if ((full && c != IC_HIGH_WATER) || c == IC_FRAMES || c == IC_OVERFLOW) begin
          reg_read(part_addr(p % PARTS, Q_INGRESS + 8 * (p / PARTS) + c), value);
          if (value > 32'hFFFF)
            fail($sformatf("port %0d ingress counter %0d reads %h, wider than 16 bits", p, c, value));
          ingress[p][c] = value;
        end
      end
      for (int c = 0; c < 4; c++) begin
        egress[p][c] = -1;
        if (full || c == EC_FRAMES) begin
          reg_read(part_addr(p % PARTS, Q_EGRESS + 8 * (p / PARTS) + c), value);
          if (value > 32'hFFFF)
            fail($sformatf("port %0d egress counter %0d reads %h, wider than 16 bits", p, c, value));
          egress[p][c] = value;
        end
      end
      commits += ingress[p][IC_FRAMES];
      if (full && egress[p][EC_UNDERRUN] != 0)
        fail($sformatf("port %0d counted %0d underruns", p, egress[p][EC_UNDERRUN]));
    end
    counted_ingress = ingress;
    counted_egress = egress;
    model.check_counters(ingress, egress);
    note($sformatf("%0d frames ended, %0d committed, %0d copies sent and compared", model.ended_frames.size(), commits,
                   total_sent()));
    reg_read(top_addr(TOP_COMMITS), value);
    if (value != commits)
      fail($sformatf("top commit counter reads %0d, the partitions committed %0d", value, commits));
    if (full) begin
      model.top_drop_bounds(ingress, egress, drop_lo, drop_hi);
      reg_read(top_addr(TOP_DROPS), value);
      if (value < drop_lo || value > drop_hi)
        fail($sformatf("top drop counter reads %0d, expected %0d to %0d", value, drop_lo, drop_hi));
    end
  endtask

  function automatic int total_sent();
    int total;
    total = 0;
    for (int p = 0; p < PORTS; p++)
      total += model.delivered[p];
    return total;
  endfunction

  // Read back the account of every VL that the bench programmed
  task automatic check_accounts();
    string key;
    bit [31:0] value;
    int q;
    int e;
    int count;
    count = 0;
    if (vl_key_id.first(key))
      do begin
        count++;
        if (count > 24)
          break;
        q = key.substr(0, 0).atoi();
        e = vl_key_id[key];
        reg_read(part_addr(q, 4 * e + 2), value);
        if (value < model.table_[q][e].acc_lo || value > model.table_[q][e].acc_hi)
          fail($sformatf("partition %0d VL %0d account reads %0d, expected %0d to %0d", q, e, value,
                         model.table_[q][e].acc_lo, model.table_[q][e].acc_hi));
      end while (vl_key_id.next(key));
  endtask

  task automatic check_free();
    check_accounts();
    wait_cycles(100);
    reg_expect(top_addr(TOP_FREE_CELLS), FREE_CELLS_IDLE, "free cells");
    reg_expect(top_addr(TOP_FREE_DESCS), FREE_DESCS_IDLE, "free descriptors");
  endtask

  task automatic read_high_water(output int worst);
    bit [31:0] value;
    string text;
    worst = 0;
    text = "";
    for (int p = 0; p < PORTS; p++) begin
      reg_read(part_addr(p % PARTS, Q_INGRESS + 8 * (p / PARTS) + IC_HIGH_WATER), value);
      text = {text, $sformatf(" %0d", value)};
      if (value > worst)
        worst = value;
      if (value > 10)
        fail($sformatf("port %0d staging high-water mark %0d exceeds the largest depth of 10", p, value));
    end
    note({"staging high-water marks by port:", text});
  endtask

  // Line rate over the window, in percent of a byte a cycle
  task automatic set_window(input int start, input int stop);
    win_start = start;
    win_end = stop;
    for (int p = 0; p < PORTS; p++) begin
      rx_window_bytes[p] = 0;
      tx_window_bytes[p] = 0;
      tx_idle_count[p] = 0;
      tx_idle_first[p] = -1;
    end
  endtask

  function automatic string idle_report(input bit [15:0] tx_ports);
    string text;
    text = "";
    for (int p = 0; p < PORTS; p++)
      if (tx_ports[p] && tx_idle_count[p] > 0)
        text = {text, $sformatf(" port %0d idle %0d cycles from %0d;", p, tx_idle_count[p], tx_idle_first[p])};
    return text;
  endfunction

  function automatic real window_rate(input bit [15:0] rx_ports, input bit [15:0] tx_ports, output string text);
    real lowest;
    real rate;
    lowest = 1000.0;
    text = "";
    for (int p = 0; p < PORTS; p++) begin
      if (rx_ports[p]) begin
        rate = 100.0 * rx_window_bytes[p] / (win_end - win_start);
        if (rate < lowest)
          lowest = rate;
      end
      if (tx_ports[p]) begin
        rate = 100.0 * tx_window_bytes[p] / (win_end - win_start);
        text = {text, $sformatf(" %0.1f", rate)};
        if (rate < lowest)
          lowest = rate;
      end
    end
    return lowest;
  endfunction

  // Apply all three resets together at their minimum lengths
  task automatic reset_all(input bit judged);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    trst_n = 1'b0;
    down = 1;
    on_reset();
    fork
      begin
        @(posedge clk);
        judge = judged;
        repeat (3) @(posedge clk);
        #(clk_period / 2.0);
        rst_n = 1'b1;
      end
      begin
        @(posedge reg_clk);
        judge_reg = judged;
        repeat (3) @(posedge reg_clk);
        #(reg_period / 2.0);
        reg_rst_n = 1'b1;
      end
      begin
        tck_users++;
        repeat (2) @(posedge tck);
        #(tck_period / 2.0);
        trst_n = 1'b1;
        tck_users--;
      end
    join
  endtask

  // Reset twice: the first reset comes before any clock edge, and the second makes an edge on every internal
  // reset net, which a register behind a closed clock gate needs when the simulation starts with its reset low
  task automatic power_up();
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    trst_n = 1'b1;
    rx_tvalid = 16'h0;
    rx_tlast = 16'h0;
    rx_tuser = 16'h0;
    rx_tdata = 128'h0;
    tx_tready = 16'hFFFF;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 16'h0;
    reg_wdata = 32'h0;
    tms = 1'b1;
    tdi = 1'b0;
    scan_en = 1'b0;
    scan_in = 48'h0;
    #0.5;
    reset_all(0);

    // Reset again once the synchronizers have released, four clk edges in the partitions and two reg_clk edges,
    // without waiting for the initialization that the second reset restarts
    wait_cycles(32);
    @(negedge clk);
    #(clk_period * 0.3);
    reset_all(1);
    wait_up();
    tck_users--;
  endtask

  // Wait for initialization to end and the ports to open
  task automatic wait_up(input bit check_divider = 1, input int limit = 5000);
    int waited;
    waited = 0;
    while (down && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (down)
      fail($sformatf("ports still closed %0d cycles after reset", limit));
    else
      note($sformatf("ports open %0d cycles after reset", waited));
    reg_expect(top_addr(TOP_STATUS), 1, "top initialization done", 32'h1);
    if (check_divider)
      check_tick_div();
    rx_hold = 0;
  endtask

  // A wrong divider would refill every account within the run, so it is checked first and then corrected
  task automatic check_tick_div();
    bit [31:0] value;
    reg_read(top_addr(TOP_TICK_DIV), value);
    if (value !== TICK_DIV_RESET) begin
      fail($sformatf("TICK_DIV reads %0d after reset, expected %0d; the bench writes it so that the run can go on",
                     value, TICK_DIV_RESET));
      reg_write(top_addr(TOP_TICK_DIV), TICK_DIV_RESET);
      wait_cycles(1200);
    end
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures in run %s", model.errors, test_name);
    $finish;
  endtask

  // Frame lengths, often at word and cell boundaries
  function automatic int pick_len(input int longest = 1518);
    int length;
    case ($urandom_range(15, 0))
      0: length = 64;
      1: length = 65;
      2: length = 71;
      3: length = 72;
      4: length = 127;
      5: length = 128;
      6: length = 129;
      7: length = 192;
      8: length = 511;
      9: length = 513;
      10: length = 1517;
      11: length = 1518;
      default: length = $urandom_range(longest, 64);
    endcase
    return (length > longest) ? longest : length;
  endfunction

  // A port of another partition
  function automatic int cross_port(input int src);
    return ((src % PARTS + $urandom_range(3, 1)) % PARTS) + PARTS * $urandom_range(3, 0);
  endfunction

  // A few multicast masks for each run, so that random traffic programs few VLs
  int mask_pool[4];

  function automatic void new_masks();
    mask_pool[0] = 16'hFFFF;
    for (int i = 1; i < 4; i++) begin
      mask_pool[i] = 0;
      while ($countones(mask_pool[i]) < 2)
        mask_pool[i] = $urandom_range(16'hFFFF, 1);
    end
  endfunction

  function automatic int random_mask();
    return mask_pool[$urandom_range(3, 0)];
  endfunction

  task automatic pulse_trst();
    tck_users++;
    @(negedge tck);
    trst_n = 1'b0;
    repeat (2) @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;
    tck_users--;
  endtask

  // Assert rst_n now for the given number of rising edges
  task automatic pulse_rst(input int edges = 4);
    rst_n = 1'b0;
    down = 1;
    on_reset();
    repeat (edges) @(posedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b1;
  endtask

  task automatic pulse_reg_rst(input int edges = 4);
    reg_rst_n = 1'b0;
    repeat (edges) @(posedge reg_clk);
    #(reg_period / 4.0);
    reg_rst_n = 1'b1;
  endtask

  // Random traffic on every port for about the given number of cycles
  task automatic random_traffic(input int cycles, input int longest = 1518, input int multicast_pct = 20,
                                input int bad_pct = 0, input int gap_max = 40);
    int budget[PORTS];
    for (int p = 0; p < PORTS; p++)
      budget[p] = cycles;
    for (int p = 0; p < PORTS; p++)
      while (budget[p] > 0) begin
        int len;
        int gap;
        int mask;
        bit bad;
        len = pick_len(longest);
        gap = ($urandom_range(3, 0) == 0) ? 0 : $urandom_range(gap_max, 0);
        mask = ($urandom_range(99, 0) < multicast_pct) ? random_mask() : (1 << cross_port(p));
        bad = $urandom_range(99, 0) < bad_pct;
        send_route(p, mask, len, $countones(mask) == 1 && (mask & 16'h5555) != 0, gap, bad);
        budget[p] -= len + gap;
      end
  endtask

  // Register map after reset
  task automatic check_register_map();
    bit [31:0] value;
    note("register map after reset");
    reg_expect(top_addr(TOP_ID), ID_VALUE, "identification");
    reg_expect(top_addr(TOP_TICK_DIV), TICK_DIV_RESET, "TICK_DIV");
    reg_expect(top_addr(TOP_FREE_CELLS), FREE_CELLS_IDLE, "free cells");
    reg_expect(top_addr(TOP_FREE_DESCS), FREE_DESCS_IDLE, "free descriptors");
    reg_expect(top_addr(TOP_STATUS), 1, "top status", 32'h1);
    reg_expect(top_addr(TOP_COMMITS), 0, "commits");
    reg_expect(top_addr(TOP_DROPS), 0, "drops");
    reg_expect(top_addr('h005), 0, "unused top address");
    reg_expect(top_addr('h00F), 0, "unused top address");
    reg_expect(top_addr('h012), 0, "unused top address");
    reg_expect(top_addr('h1FFF), 0, "unused top address");
    reg_write(top_addr(TOP_ID), 32'h0);
    reg_expect(top_addr(TOP_ID), ID_VALUE, "identification after a write");
    reg_write(top_addr(TOP_FREE_CELLS), 32'h5);
    reg_expect(top_addr(TOP_FREE_CELLS), FREE_CELLS_IDLE, "free cells after a write");
    reg_write(top_addr(TOP_TICK_DIV), 32'h1234);
    reg_expect(top_addr(TOP_TICK_DIV), 32'h1234, "TICK_DIV written");
    reg_write(top_addr(TOP_TICK_DIV), TICK_DIV_RESET);
    reg_expect(top_addr(TOP_TICK_DIV), TICK_DIV_RESET, "TICK_DIV restored");
    for (int s = 5; s < 8; s++) begin
      reg_write((s << 13) | 'h800, 32'hFFFF_FFFF);
      reg_expect((s << 13) | 'h800, 0, "address space 5 to 7");
      reg_expect((s << 13) | 'h001, 0, "address space 5 to 7");
    end
    for (int q = 0; q < PARTS; q++) begin
      reg_expect(part_addr(q, Q_CONST), CONST_RESET, "CONST_FIELD");
      reg_expect(part_addr(q, Q_STATUS), 1, "partition status", 32'h1);
      reg_expect(part_addr(q, Q_QUOTA), QUOTA_RESET, "QUOTA");
      reg_expect(part_addr(q, Q_INGRESS + 8 * q + q), 0, "ingress counter");
      reg_expect(part_addr(q, Q_EGRESS + 8 * (3 - q) + q), 0, "egress counter");
      reg_expect(part_addr(q, 4 * 511), 0, "VL entry 511 after initialization");
      reg_expect(part_addr(q, 4 * 7 + 2), 0, "VL entry 7 account after initialization");
      reg_expect(part_addr(q, 'h802), 0, "unused partition address");
      reg_expect(part_addr(q, 'h920), 0, "unused partition address");
      reg_expect(part_addr(q, 'hA04), 0, "unused partition address");
      reg_expect(part_addr(q, 'hA41), 0, "unused partition address");
    end
    for (int q = 0; q < PARTS; q += 3) begin
      reg_write(part_addr(q, 4 * 511), 32'h7FFF_FFFF);
      reg_write(part_addr(q, 4 * 511 + 1), 32'h1234_ABCD);
      reg_write(part_addr(q, 4 * 511 + 2), 32'hFFFF_0042);
      reg_write(part_addr(q, 4 * 511 + 3), 32'hFFFF_FFFF);
      reg_expect(part_addr(q, 4 * 511), 32'h7FFF_FFFF, "VL entry word 0");
      reg_expect(part_addr(q, 4 * 511 + 1), 32'h0000_ABCD, "VL entry ceiling");
      reg_expect(part_addr(q, 4 * 511 + 2), 32'h0000_0042, "VL entry account");
      reg_expect(part_addr(q, 4 * 511 + 3), 0, "VL entry word 3");
      reg_expect(part_addr(q, 4 * 510), 0, "VL entry 510 beside a written one");
      for (int w = 0; w < 3; w++)
        reg_write(part_addr(q, 4 * 511 + w), 0);
      reg_expect(part_addr(q, 4 * 511), 0, "VL entry cleared");
      reg_write(part_addr(q, Q_CONST), 32'h1234_5678);
      reg_expect(part_addr(q, Q_CONST), 32'h1234_5678, "CONST_FIELD written");
      reg_write(part_addr(q, Q_CONST), CONST_RESET);
      reg_write(part_addr(q, Q_QUOTA), 32'h1A5);
      reg_expect(part_addr(q, Q_QUOTA), 32'h1A5, "QUOTA written");
      reg_write(part_addr(q, Q_QUOTA), QUOTA_RESET);
      reg_write(part_addr(q, Q_STATUS), 32'h0);
      reg_expect(part_addr(q, Q_STATUS), 1, "partition status after a write", 32'h1);
    end
  endtask

  // Requests withdrawn before reg_ack, at several points of the handshake. The write may or may not take effect,
  // and the read after it must be answered as usual.
  task automatic withdrawn_requests();
    bit [31:0] prior;
    bit [31:0] value;
    bit ok;
    note("register requests withdrawn before reg_ack");
    for (int k = 1; k <= 9; k += 2) begin
      bit [31:0] written;
      int address;
      address = part_addr(k % PARTS, 4 * 500 + 1);
      written = 32'h300 + k;
      reg_read(address, prior);
      reg_withdraw = k;
      reg_access(1'b1, address, written, value, ok);
      reg_withdraw = 0;
      reg_read(address, value);
      if (value !== written && value !== prior)
        fail($sformatf("write withdrawn after %0d reg_clk cycles left %h, neither %h nor %h", k, value, prior,
                       written));
    end
  endtask

  // IDCODE, BYPASS, BIST_STATUS and SCAN_MODE through the retiming register
  task automatic tap_basic();
    bit [63:0] data;
    bit [31:0] idcode;
    note("TAP: IDCODE after Test-Logic-Reset");
    tap_reset();
    tap_dr(40, 64'hA5, data);
    idcode = data[31:0];
    note($sformatf("IDCODE %h", idcode));
    if (idcode[0] !== 1'b1 || idcode[31:28] !== 4'h1 || idcode[27:12] !== 16'h5357)
      fail($sformatf("IDCODE %h is not version 1, part number 5357 with bit 0 set", idcode));
    if (data[39:32] !== 8'hA5)
      fail($sformatf("IDCODE register is not 32 bits long (bits 39:32 read %h)", data[39:32]));
    tap_load(IR_IDCODE);
    tap_dr(32, 64'h0, data);
    if (data[31:0] !== idcode)
      fail($sformatf("IDCODE instruction reads %h, after reset %h", data[31:0], idcode));

    note("TAP: BYPASS is one bit through the retiming register");
    for (int i = 0; i < 4; i++) begin
      bit [3:0] code;
      code = (i == 0) ? IR_BYPASS : (i == 1) ? 4'h0 : (i == 2) ? 4'h7 : 4'hC;
      tap_load(code);
      tap_dr(16, 64'hB38E, data);
      if (data[15:0] !== 16'h671C)
        fail($sformatf("code %h shifts %h through BYPASS, expected %h", code, data[15:0], 16'h671C));
    end

    note("TAP: BIST_STATUS before any session");
    tap_load(IR_BIST_STATUS);
    tap_dr(28, 64'h5A, data);
    if (data[19:0] !== 20'h0)
      fail($sformatf("BIST_STATUS reads %h before any session", data[19:0]));
    if (data[27:20] !== 8'h5A)
      fail("BIST_STATUS register is not 20 bits long");

    note("TAP: SCAN_MODE, then trst_n selects IDCODE");
    tap_load(IR_SCAN_MODE);
    tap_dr(16, 64'hB38E, data);
    if (data[15:1] !== 15'h338E)
      fail($sformatf("SCAN_MODE shifts %h, which is not a 1-bit register", data[15:0]));
    wait_cycles(20);
    pulse_trst();
    tap_move(1'b0);
    tap_dr(32, 64'h0, data);
    if (data[31:0] !== idcode)
      fail($sformatf("after trst_n the TAP reads %h, expected IDCODE %h", data[31:0], idcode));
    tap_load(IR_BYPASS);
    tap_reset();
    tap_dr(32, 64'h0, data);
    if (data[31:0] !== idcode)
      fail($sformatf("after Test-Logic-Reset the TAP reads %h, expected IDCODE %h", data[31:0], idcode));
  endtask

  // Unicast and multicast across partitions, registers and the TAP
  task automatic test_basic();
    bit [31:0] value;
    power_up();
    check_register_map();
    withdrawn_requests();
    tap_basic();

    note("unicast across partitions");
    for (int i = 0; i < 8; i++)
      for (int p = 0; p < PORTS; p++) begin
        int vl;
        swp_frame f;
        route(p, 1 << cross_port(p), $urandom_range(1, 0), 1518, vl);
        f = model.make_frame(p, vl, pick_len());
        f.gap_before = ($urandom_range(1, 0) == 0) ? 0 : $urandom_range(30, 1);
        if ($urandom_range(7, 0) == 0) begin
          f.pause_at = $urandom_range(f.len() - 1, 1);
          f.pause_len = $urandom_range(5, 1);
        end
        send(f);
      end
    wait_rx_idle();

    note("multicast across partitions");
    for (int i = 0; i < 3; i++)
      for (int p = 0; p < PORTS; p++)
        send_route(p, (i == 0 && p == 7) ? 16'hFFFF : random_mask(), pick_len(600), 0, $urandom_range(200, 40));
    drain();
    check_counters();
    check_free();

    note("counters clear when written");
    reg_write(part_addr(1, Q_INGRESS + 8 * 2 + IC_FRAMES), 0);
    reg_expect(part_addr(1, Q_INGRESS + 8 * 2 + IC_FRAMES), 0, "ingress frames after a write");
    reg_write(part_addr(2, Q_EGRESS + 8 * 1 + EC_FRAMES), 0);
    reg_expect(part_addr(2, Q_EGRESS + 8 * 1 + EC_FRAMES), 0, "egress frames after a write");

    // Read one egress counter in each partition, send a frame to each of those ports and read again. No other
    // egress counter of the partition is touched in between, so a counter that a read had stopped would show.
    note("egress frame counters count on after they are read");
    for (int lane = 0; lane < 4; lane++) begin
      bit [31:0] counted[PARTS];
      for (int q = 0; q < PARTS; q++)
        reg_read(part_addr(q, Q_EGRESS + 8 * lane + EC_FRAMES), counted[q]);
      for (int q = 0; q < PARTS; q++)
        send_route((4 * lane + q + 1) % PORTS, 1 << (4 * lane + q), 64);
      drain();
      for (int q = 0; q < PARTS; q++)
        reg_expect(part_addr(q, Q_EGRESS + 8 * lane + EC_FRAMES), counted[q] + 1,
                   $sformatf("port %0d egress frames after one more frame", 4 * lane + q));
    end

    priority_case();
  endtask

  // Queue frames of both priorities from every port at its own stalled port. The pattern low, high, high, low puts
  // high-priority frames in both frame-end records of a lane, and lengths that open a cell at the last byte make the
  // frame ends wait for their links after the policer has answered. All ports end their frames together, so that
  // their frame ends also wait on each other. Once released, a port sends the frame it had started, then the
  // high-priority frames and then the low-priority ones, each in order.
  task automatic priority_case();
    int lengths[8];
    bit high[8];
    int order[8];
    int vl_low[PORTS];
    int vl_high[PORTS];
    swp_frame frames[PORTS][8];
    lengths = '{65, 129, 65, 64, 129, 65, 64, 129};
    high = '{0, 1, 1, 0, 0, 1, 1, 0};
    order = '{0, 1, 2, 5, 6, 3, 4, 7};
    note("high-priority frames overtake the low-priority queues of stalled ports");
    for (int src = 0; src < PORTS; src++) begin
      int dst;
      dst = (src + 9) % PORTS;
      route(src, 1 << dst, 0, 4 * 129, vl_low[src]);
      route(src, 1 << dst, 1, 4 * 129, vl_high[src]);
      tx_stall[dst] = 1;
      tx_order[dst].delete();
    end
    sync_clk();
    for (int src = 0; src < PORTS; src++)
      for (int i = 0; i < 8; i++) begin
        frames[src][i] = model.make_frame(src, high[i] ? vl_high[src] : vl_low[src], lengths[i]);
        send(frames[src][i]);
      end
    wait_rx_idle();
    wait_cycles(100);
    for (int p = 0; p < PORTS; p++)
      tx_stall[p] = 0;
    drain();

    for (int src = 0; src < PORTS; src++) begin
      int dst;
      dst = (src + 9) % PORTS;
      if (tx_order[dst].size() != 8) begin
        fail($sformatf("port %0d sent %0d of the 8 frames of port %0d", dst, tx_order[dst].size(), src));
        continue;
      end
      for (int k = 0; k < 8; k++) begin
        int sent;
        sent = -1;
        for (int i = 0; i < 8; i++)
          if (frames[src][i].id == tx_order[dst][k])
            sent = i;
        if (sent != order[k]) begin
          fail($sformatf("port %0d sent frame %0d of port %0d in place %0d, expected frame %0d", dst, sent, src, k,
                         order[k]));
          break;
        end
      end
    end
  endtask

  // Send one drop case from port src
  task automatic drop_case(input int src, input int vl, input int len, input bit bad_fcs = 0,
                           input int user_at = -1, input int gap = 16);
    swp_frame f;
    f = model.make_frame(src, vl, len, bad_fcs);
    f.user_at = user_at;
    f.gap_before = gap;
    send(f);
  endtask

  // Back-to-back 8-byte frames on the runt ports, and 64-byte frames from the valid ports to the next port, each
  // after 20 to 100 idle cycles. Every runt stores a word, so its drop goes through the frame-end path like a
  // commit, one every 8 cycles a lane, and twelve runt ports end more frames than the top takes. Runts may then be
  // counted as overflow, but no 64-byte frame may be lost.
  task automatic runt_case(input string what, input bit [15:0] runt_ports, input bit [15:0] valid_ports,
                           input int frames);
    bit [31:0] value;
    int vl;
    int dst;
    int counted[PORTS];
    int overflow[PORTS];
    int received[PORTS];
    note($sformatf("%s: runts beside %0d frames of 64 bytes a port", what, frames));
    drain();
    for (int p = 0; p < PORTS; p++)
      if (valid_ports[p]) begin
        dst = (p + 1) % PORTS;
        route(p, 1 << dst, 0, 64 * frames, vl);
        reg_read(part_addr(p % PARTS, Q_INGRESS + 8 * (p / PARTS) + IC_FRAMES), value);
        counted[p] = value;
        reg_read(part_addr(p % PARTS, Q_INGRESS + 8 * (p / PARTS) + IC_OVERFLOW), value);
        overflow[p] = value;
        received[dst] = tx_frames_seen[dst];
      end
    model.overflow_window = 1;
    sync_clk();
    for (int p = 0; p < PORTS; p++)
      if (runt_ports[p])
        for (int i = 0; i < 16 * frames; i++)
          drop_case(p, 'h24, 8, 0, -1, 0);
      else if (valid_ports[p])
        for (int i = 0; i < frames; i++)
          send_route(p, 1 << ((p + 1) % PORTS), 64, 0, $urandom_range(100, 20));
    wait_rx_idle();
    wait_cycles(200);
    model.overflow_window = 0;
    model.overflow_until = cycle;
    drain();

    for (int p = 0; p < PORTS; p++)
      if (valid_ports[p]) begin
        dst = (p + 1) % PORTS;
        reg_read(part_addr(p % PARTS, Q_INGRESS + 8 * (p / PARTS) + IC_FRAMES), value);
        counted[p] = (value - counted[p]) & 16'hFFFF;
        reg_read(part_addr(p % PARTS, Q_INGRESS + 8 * (p / PARTS) + IC_OVERFLOW), value);
        overflow[p] = (value - overflow[p]) & 16'hFFFF;
        received[dst] = tx_frames_seen[dst] - received[dst];
        note($sformatf("port %0d: %0d frames committed, %0d overflow, %0d sent by port %0d", p, counted[p],
                       overflow[p], received[dst], dst));
        if (counted[p] != frames || overflow[p] != 0 || received[dst] != frames)
          fail($sformatf("%s: port %0d committed %0d of its %0d frames and lost %0d to overflow, port %0d sent %0d",
                         what, p, counted[p], frames, overflow[p], dst, received[dst]));
      end
  endtask

  // The first 64 bytes of the frame end in a valid FCS of their own, and the account holds the frame's length
  // exactly. Only the last byte may start the policer check, so a second debit at byte 64 would drop the frame.
  task automatic inner_fcs_case();
    swp_frame f;
    bit [31:0] crc;
    bit [31:0] value;
    int policed;
    int seen;
    note("a 160-byte frame with a valid FCS at byte 64, against an account of 160");
    vl_write(0, 'h25, 1 << 3, 1518, 0, 0, 0, 160);
    f = model.make_frame(0, 'h25, 160);
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 60; i++)
      crc = crc32_byte(crc, f.data[i]);
    crc = ~crc;
    for (int i = 0; i < 4; i++)
      f.data[60 + i] = crc[8 * i +: 8];
    model.fix_fcs(f);
    f.gap_before = 16;
    reg_read(part_addr(0, Q_INGRESS + IC_POLICER), value);
    policed = value;
    seen = tx_frames_seen[3];
    send(f);
    wait_rx_idle();
    for (int i = 0; i < 1000 && tx_frames_seen[3] == seen; i++)
      wait_cycles(1);
    reg_read(part_addr(0, Q_INGRESS + IC_POLICER), value);
    note($sformatf("port 3 sent %0d frames, port 0 policed %0d", tx_frames_seen[3] - seen, value - policed));
    if (tx_frames_seen[3] != seen + 1 || value != policed) begin
      fail("the frame with an inner FCS was policed before its end");
      finish_run();
    end
  endtask

  // Every drop class with its counter
  task automatic test_drops();
    swp_frame f;
    int vl;
    int runt_frames;
    if (!$value$plusargs("runt_frames=%d", runt_frames))
      runt_frames = 20;
    power_up();
    note("programming drop cases");
    for (int q = 0; q < PARTS; q++) begin
      vl_write(q, 'h21, 1 << 9, 100, 0, 0, 0, 16'hFFFF);
      vl_write(q, 'h22, 0, 1518, 0, 0, 0, 16'hFFFF);
      vl_write(q, 'h24, 1 << 13, 1518, 0, 1, 0, 16'hFFFF);
      vl_write(q, 'h15, 1 << 1, 1518, 0, 0, 0, 16'hFFFF);
    end
    vl_write(2, 'h23, 1 << 6, 1518, 0, 0, 0, 1000);

    note("FCS, length and maximum length");
    drop_case(0, 'h24, 100, 1);
    drop_case(0, 'h24, 1518, 1);
    drop_case(0, 'h24, 100);
    drop_case(4, 'h24, 63);
    drop_case(4, 'h24, 20);
    drop_case(4, 'h24, 10);
    drop_case(4, 'h24, 64);
    drop_case(8, 'h21, 100);
    drop_case(8, 'h21, 101);
    drop_case(8, 'h21, 64);
    drop_case(8, 'h21, 99);
    drop_case(12, 'h24, 1518);
    drop_case(12, 'h24, 1519);
    drop_case(12, 'h24, 1600);
    drop_case(12, 'h24, 1517);

    note("constant field and VL ID");
    f = model.make_frame(1, 'h15, 80);
    f.data[1] ^= 8'h40;
    model.fix_fcs(f);
    send(f);
    f = model.make_frame(1, 'h15, 80);
    f.data[3] ^= 8'h01;
    model.fix_fcs(f);
    send(f);
    f = model.make_frame(1, 'h15, 80);
    f.data[0] ^= 8'h80;
    model.fix_fcs(f);
    send(f);
    drop_case(5, 512, 80);
    drop_case(5, 'h215, 80);
    drop_case(5, 'h8015, 80);
    drop_case(5, 'hFE15, 80);
    drop_case(5, 'hFFFF, 80);
    drop_case(5, 'h15, 80);

    note("policer account");
    drop_case(2, 'h23, 300);
    drop_case(2, 'h23, 300);
    drop_case(2, 'h23, 300);
    drop_case(2, 'h23, 100);
    drop_case(2, 'h23, 64);
    drop_case(2, 'h23, 64);

    note("MAC error");
    drop_case(6, 'h24, 100, 0, 0);
    drop_case(6, 'h24, 100, 0, 30);
    drop_case(6, 'h24, 100, 0, 99);
    drop_case(6, 'h24, 100, 1, 50);
    drop_case(6, 'h24, 1530, 0, 1520);
    drop_case(6, 'h24, 1530, 0, 5);
    drop_case(6, 'h24, 100);

    note("order of the drop reasons");
    drop_case(14, 512, 90, 1);
    drop_case(14, 'h24, 40, 1);
    drop_case(14, 'h21, 150, 1);
    drop_case(14, 600, 1519);
    drop_case(14, 'h22, 100, 1);
    drop_case(14, 'h22, 1519);
    drop_case(14, 'h22, 1000);
    drop_case(14, 'h22, 50);
    drop_case(14, 'h24, 70);
    note("an entry never written (initialization leaves it empty)");
    drop_case(10, 'h30, 64);
    drop_case(10, 'h24, 64);
    wait_rx_idle();
    inner_fcs_case();

    note("more than 256 frames with an empty port mask");
    for (int i = 0; i < 19; i++)
      for (int p = 0; p < PORTS; p++)
        drop_case(p, 'h22, $urandom_range(100, 64), 0, -1, 0);
    wait_rx_idle();
    note("forwarding after the empty-mask drops");
    for (int i = 0; i < 3; i++)
      for (int p = 0; p < PORTS; p++)
        send_route(p, 1 << cross_port(p), pick_len(), 0, 4);
    wait_rx_idle();

    note("CONST_FIELD of partition 1 changed");
    reg_write(part_addr(1, Q_CONST), 32'h03AB_CD00);
    model.const_field[1] = 32'h03AB_CD00;
    drop_case(9, 'h15, 90);
    f = model.make_frame(9, 'h15, 90);
    f.data[1] = 8'h00;
    f.data[2] = 8'h00;
    model.fix_fcs(f);
    f.gap_before = 16;
    send(f);
    drop_case(8, 'h24, 90);
    wait_rx_idle();
    reg_write(part_addr(1, Q_CONST), CONST_RESET);
    model.const_field[1] = CONST_RESET;

    runt_case("runts on the twelve ports of partitions 0 to 2", 16'h7777, 16'h8888, runt_frames);
    runt_case("runts on lanes 0 to 2 of every partition", 16'h0FFF, 16'hF000, runt_frames);

    // Each copy past the 64 queued is counted, so every queue_full counter passes 512 and shows its upper bits
    note("all-port frames into the full queues of all 16 stalled ports");
    for (int d = 0; d < PORTS; d++)
      tx_stall[d] = 1;
    for (int q = 0; q < PARTS; q++) begin
      reg_write(part_addr(q, Q_QUOTA), 500);
      model.quota[q] = 500;
    end
    for (int i = 0; i < QUEUE_DEPTH + 520; i += 8)
      for (int src = 1; src < PORTS; src += 2)
        send_route(src, 16'hFFFF, 64, 0, 0);
    wait_rx_idle();
    wait_cycles(200);
    for (int d = 0; d < PORTS; d++)
      tx_stall[d] = 0;
    drain();
    check_counters();
    check_free();

    starved_cells_case();

    note("a VL drop on every port, then every counter cleared by a write");
    for (int p = 0; p < PORTS; p++)
      drop_case(p, 512, 80);
    wait_rx_idle();
    wait_cycles(100);

    // Clear from the last lane and counter down. A counter that its own write misses is then read back before a
    // write to a lower lane or counter could clear it. A counter that read zero above and has not counted since
    // would show nothing, so it is left out.
    for (int p = PORTS - 1; p >= 0; p--) begin
      for (int c = 3; c >= 0; c--)
        if (counted_egress[p][c] != 0) begin
          reg_write(part_addr(p % PARTS, Q_EGRESS + 8 * (p / PARTS) + c), 32'hFFFF);
          reg_expect(part_addr(p % PARTS, Q_EGRESS + 8 * (p / PARTS) + c), 0,
                     $sformatf("port %0d egress counter %s after a write", p, ec_name(c)));
        end
      for (int c = IC_MAC; c >= 0; c--)
        if (counted_ingress[p][c] != 0 || c == IC_VL) begin
          reg_write(part_addr(p % PARTS, Q_INGRESS + 8 * (p / PARTS) + c), 32'hFFFF);
          reg_expect(part_addr(p % PARTS, Q_INGRESS + 8 * (p / PARTS) + c), 0,
                     $sformatf("port %0d ingress counter %s after a write", p, ic_name(c)));
        end
    end
  endtask

  // Read the frame and overflow counters of every port and add them up
  task automatic count_ended(output int total);
    bit [31:0] value;
    total = 0;
    for (int p = 0; p < PORTS; p++) begin
      reg_read(part_addr(p % PARTS, Q_INGRESS + 8 * (p / PARTS) + IC_FRAMES), value);
      total += value;
      reg_read(part_addr(p % PARTS, Q_INGRESS + 8 * (p / PARTS) + IC_OVERFLOW), value);
      total += value;
    end
  endtask

  // Four stalled ports keep two long frames each from the first round. In the second round the partly received
  // frames of all sixteen lanes use up the free cells and overflow together. Every frame must still end within a
  // bounded time of its last byte, and the running ports forward.
  task automatic starved_cells_case();
    int stalled[4] = '{1, 6, 11, 12};
    int counted_start;
    int counted;
    int free_cells;
    int last_byte;
    int seen;
    int vl;
    note("four stalled ports, two rounds of 1518-byte frames into them from every port");
    for (int q = 0; q < PARTS; q++) begin
      reg_write(part_addr(q, Q_QUOTA), QUOTA_RESET);
      model.quota[q] = QUOTA_RESET;
    end
    foreach (stalled[i])
      tx_stall[stalled[i]] = 1;
    count_ended(counted_start);
    model.overflow_window = 1;
    for (int i = 0; i < 2; i++)
      for (int p = 0; p < PORTS; p++) begin
        int dst;
        dst = stalled[(p + i) % 4];
        if (dst == p)
          dst = stalled[(p + i + 1) % 4];
        send_route(p, 1 << dst, 1518, 0, (i == 0) ? p % 4 : 0);
      end
    wait_rx_idle();
    last_byte = cycle;
    model.overflow_window = 0;
    model.overflow_until = cycle;

    // Count until every frame has ended, with a bound far above the few hundred cycles it takes
    counted = counted_start;
    while (counted - counted_start < 2 * PORTS && cycle < last_byte + 3000)
      count_ended(counted);
    note($sformatf("%0d of %0d frames committed or counted as overflow by cycle %0d, %0d cycles after the last byte",
                   counted - counted_start, 2 * PORTS, cycle, cycle - last_byte));
    if (counted - counted_start != 2 * PORTS)
      fail($sformatf("only %0d of %0d frames ended %0d cycles after the last byte", counted - counted_start, 2 * PORTS,
                     cycle - last_byte));
    reg_read(top_addr(TOP_FREE_CELLS), free_cells);
    note($sformatf("%0d free cells with the four ports stalled", free_cells));

    note("a 64-byte frame from port 0 to running port 2");
    route(0, 1 << 2, 0, 64, vl);
    seen = tx_frames_seen[2];
    send(model.make_frame(0, vl, 64));
    wait_rx_idle();
    wait_cycles(200);
    if (tx_frames_seen[2] == seen)
      fail("a frame between two running ports was not delivered while other ports are stalled");

    foreach (stalled[i])
      tx_stall[stalled[i]] = 0;
    drain();
    check_counters();
    check_free();
  endtask

  // All ports back to back from the same cycle, unicast to another partition
  task automatic line_rate_run(input int len, input int frames, input bit figure);
    int vl[PORTS];
    int start;
    int worst;
    real rate;
    real words;
    string text;
    note($sformatf("%0d frames of %0d bytes on every port, all starting in one cycle", frames, len));
    for (int p = 0; p < PORTS; p++)
      route(p, 1 << ((p + 5) % PORTS), 0, frames * len, vl[p]);
    wait_cycles(10);
    sync_clk();
    start = cycle;
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < frames; i++)
        send(model.make_frame(p, vl[p], len));
    set_window(start + 300, start + frames * len - 8);
    drain();
    rate = window_rate(16'hFFFF, 16'hFFFF, text);
    note({"tx bytes a cycle in percent by port:", text});
    for (int q = 0; q < PARTS; q++) begin
      words = 0.0;
      for (int l = 0; l < 4; l++)
        words += rx_window_bytes[4 * l + q];
      note($sformatf("partition %0d write channel %0.3f words a cycle", q, words / 8.0 / (win_end - win_start)));
    end
    if (figure)
      $display("FIGURE line_rate_pct %0.2f", rate);
    else
      note($sformatf("line rate with %0d-byte frames %0.2f%%", len, rate));
    if (rate < 100.0)
      fail($sformatf("line rate with %0d-byte frames is %0.2f%%, below a byte a cycle:%s", len, rate,
                     idle_report(16'hFFFF)));
    read_high_water(worst);
    note($sformatf("largest staging occupancy %0d words", worst));
  endtask

  task automatic test_workload(input int len);
    int frames;
    if (!$value$plusargs("frames=%d", frames))
      frames = 64;
    power_up();
    line_rate_run(len, frames, 1);
    check_counters(0);
    check_free();
  endtask

  // First byte after last byte into an idle switch
  task automatic latency_case(input int src, input int dst);
    int vl;
    route(src, 1 << dst, 0, 65, vl);
    wait_cycles(40);
    send(model.make_frame(src, vl, 65));
    drain(2000);
    note($sformatf("65-byte frame from port %0d to port %0d: first byte %0d cycles after the last", src, dst, latency_last));
    if (latency_last > 24)
      fail($sformatf("first byte left %0d cycles after the last byte arrived, more than 24", latency_last));
  endtask

  // Two 64-byte frames into an otherwise idle switch, from ports 0 and 2 to ports 5 and 7, so that they share no
  // policer, write channel, egress lane or read channel, with port 2's last byte d cycles after port 0's, for d from 1
  // to 20. They are committed d cycles apart, so neither waits at the top's commit, and each must leave within the
  // 24-cycle budget, whatever the other does (Latency, specification). No BAG sweep runs.
  task automatic quiet_pair_case();
    int vl[2];
    int worst;
    string text;
    note("pairs of frames committed 1 to 20 cycles apart through four partitions");
    reg_write(top_addr(TOP_TICK_DIV), 'hFFFFF);
    model.tick_div = 'hFFFFF;
    for (int q = 0; q < PARTS; q++) begin
      reg_write(part_addr(q, Q_QUOTA), 100);
      model.quota[q] = 100;
    end
    route(0, 1 << 5, 0, 20 * 64, vl[0]);
    route(2, 1 << 7, 0, 20 * 64, vl[1]);
    worst = 0;
    text = "";
    for (int d = 1; d <= 20; d++) begin
      swp_frame f[2];
      wait_cycles(150);
      sync_clk();
      f[0] = model.make_frame(0, vl[0], 64);
      f[1] = model.make_frame(2, vl[1], 64);
      f[1].gap_before = d;
      send(f[0]);
      send(f[1]);
      drain(2000);
      text = {text, $sformatf(" d %0d:", d)};
      foreach (f[i]) begin
        int latency;
        latency = latency_of.exists(f[i].id) ? latency_of[f[i].id] : 1000;
        text = {text, $sformatf(" %0d", latency)};
        if (latency > worst)
          worst = latency;
      end
      text = {text, ";"};
    end
    reg_write(top_addr(TOP_TICK_DIV), TICK_DIV_RESET);
    model.tick_div = TICK_DIV_RESET;
    for (int q = 0; q < PARTS; q++) begin
      reg_write(part_addr(q, Q_QUOTA), QUOTA_RESET);
      model.quota[q] = QUOTA_RESET;
    end
    note($sformatf("frame pairs, first bytes after the last of ports 0 and 2:%s", text));
    if (worst > 24)
      fail($sformatf("a frame that met no contention left %0d cycles after its last byte, more than 24:%s", worst,
                     text));
  endtask

  localparam int LONE_PINS[2] = '{27, 30};

  // One 64-byte frame from port 0 to ports 2 and 6, the first two lanes of partition 2, 200 cycles after any other
  // frame. The copies share the partition's read channel and come later than the budget, but no other commit comes
  // near, so neither is held (Latency, specification). The two latencies are pinned to what the design gives after
  // the cases before it; a lane that took an old commit as near would hold both 16 cycles.
  task automatic lone_multicast_case();
    int vl;
    int seen[2];
    int latency[2];
    swp_frame f;
    route(0, (1 << 2) | (1 << 6), 0, 64, vl);
    wait_cycles(200);
    seen[0] = tx_frames_seen[2];
    seen[1] = tx_frames_seen[6];
    f = model.make_frame(0, vl, 64);
    send(f);
    for (int i = 0; i < 2; i++) begin
      int waited;
      waited = 0;
      while (tx_frames_seen[2 + 4 * i] <= seen[i] && waited < 2000) begin
        wait_cycles(1);
        waited++;
      end
      latency[i] = tx_first[2 + 4 * i] - f.t_last;
    end
    drain(2000);
    note($sformatf("a lone frame to ports 2 and 6: first bytes %0d and %0d cycles after the last", latency[0],
                   latency[1]));
    if (latency[0] != LONE_PINS[0] || latency[1] != LONE_PINS[1])
      fail($sformatf("a lone frame to ports 2 and 6 started %0d and %0d cycles after its last byte, not %0d and %0d",
                     latency[0], latency[1], LONE_PINS[0], LONE_PINS[1]));
  endtask

  task automatic test_line65();
    int frames;
    if (!$value$plusargs("frames=%d", frames))
      frames = 64;
    power_up();
    latency_case(3, 8);
    latency_case(0, 15);
    latency_case(9, 6);
    latency_case(12, 12);
    quiet_pair_case();
    for (int q = 0; q < PARTS; q++)
      follow_case(5 * q, (12 + 5 * q) % PORTS);
    bank_turn_case();
    due_word_case();
    read_bound_case();
    out_of_step_cases();
    lone_multicast_case();
    line_rate_run(65, frames, 0);
    check_counters(0);
    check_free();
  endtask

  // All-port multicast of 1,518-byte frames from idle, and beside it a frame longer than the whole buffer of 512
  // cells (32,768 bytes)
  task automatic test_mcast();
    int long_bytes;
    int long_vl;
    if (!$value$plusargs("long=%d", long_bytes))
      long_bytes = 33000;
    power_up();
    note("one 1518-byte frame to all 16 ports");
    send_route(3, 16'hFFFF, 1518);
    drain();
    note($sformatf("a %0d-byte frame on port 7 while the multicast goes on", long_bytes));
    route(7, 1 << 2, 0, 1518 * 2, long_vl);
    send(model.make_frame(7, long_vl, long_bytes));
    send(model.make_frame(7, long_vl, 1518));
    send(model.make_frame(7, long_vl, 64));
    note("two 1518-byte frames to all ports at once");
    sync_clk();
    send_route(0, 16'hFFFF, 1518);
    send_route(9, 16'hFFFF, 1518);
    wait_sent(16'h0080);
    note("three all-port frames at once with the default quota");
    sync_clk();
    send_route(4, 16'hFFFF, 1518);
    send_route(6, 16'hFFFF, 1518);
    send_route(11, 16'hFFFF, 1518);
    wait_sent(16'h0080);
    note("four all-port frames at once with a quota of 200 cells");
    for (int q = 0; q < PARTS; q++) begin
      reg_write(part_addr(q, Q_QUOTA), 200);
      model.quota[q] = 200;
    end
    sync_clk();
    for (int p = 0; p < PORTS; p += 5)
      send_route(p, 16'hFFFF, 1518);
    wait_sent(16'h0080);
    note("all-port multicast of short frames");
    for (int i = 0; i < 3; i++)
      for (int p = 0; p < PORTS; p++)
        if (p != 7)
          send_route(p, 16'hFFFF, 64, 0, 600);
    wait_sent(16'h0080);
    drain();
    if (underrun_seen != 0)
      fail($sformatf("%0d copies were cut short", underrun_seen));
    check_counters(0);
    check_free();
  endtask

  // Back-to-back 64-byte frames from one port to all 16, the multicast workload for power
  task automatic test_mcast_rate();
    int frames;
    int src;
    int start;
    int vl[];
    real rate;
    string text;
    if (!$value$plusargs("frames=%d", frames))
      frames = 1000;
    if (max_cycles < 64 * frames + 40000)
      max_cycles = 64 * frames + 40000;
    src = 6;
    power_up();

    // Program every VL before the first frame, since one account holds 1,023 frames
    vl = new[frames];
    for (int i = 0; i < frames; i++)
      route(src, 16'hFFFF, 0, 64, vl[i]);

    note($sformatf("%0d frames of 64 bytes from port %0d to all 16 ports, back to back", frames, src));
    wait_cycles(10);
    sync_clk();
    start = cycle;
    for (int i = 0; i < frames; i++)
      send(model.make_frame(src, vl[i], 64));
    set_window(start + 300, start + 64 * frames - 8);
    drain(64 * frames + 20000);

    rate = window_rate(16'h1 << src, 16'hFFFF, text);
    note({"tx bytes a cycle in percent by port:", text});
    note($sformatf("line rate of the all-port multicast %0.2f%% from cycle %0d to %0d", rate, win_start, win_end));
    $display("FIGURE mcast_start_ns %0.0f", win_start_ns);
    $display("FIGURE mcast_end_ns %0.0f", win_end_ns);
    if (rate < 100.0)
      fail($sformatf("all-port multicast runs at %0.2f%%, below a byte a cycle:%s", rate, idle_report(16'hFFFF)));
    for (int d = 0; d < PORTS; d++)
      if (model.delivered[d] != frames)
        fail($sformatf("port %0d sent %0d of the %0d frames", d, model.delivered[d], frames));
    if (underrun_seen != 0)
      fail($sformatf("%0d copies were cut short", underrun_seen));
    check_counters();
    check_free();
  endtask

  // Port 5 stalled under 1,518-byte traffic while the others run
  task automatic test_stall();
    int others[$];
    int start;
    int count;
    int vl;
    bit [15:0] measured;
    real rate;
    string text;
    power_up();
    tx_stall[5] = 1;
    for (int p = 0; p < PORTS; p++)
      if (p != 5)
        others.push_back(p);
    count = 4 * 1518 / 64;
    measured = 16'hFFDF;
    for (int s = 1; s < PORTS; s++)
      route(s, 1 << others[(s - 1 + 7) % 15], 0, count * 64, vl);
    route(0, 1 << 5, 0, 4 * 1518, vl);
    note("port 0 sends 1518-byte frames to stalled port 5, the others 64-byte frames");
    sync_clk();
    start = cycle;
    for (int i = 0; i < 4; i++)
      send(model.make_frame(0, vl, 1518));
    for (int s = 1; s < PORTS; s++) begin
      route(s, 1 << others[(s - 1 + 7) % 15], 0, 0, vl);
      for (int i = 0; i < count; i++)
        send(model.make_frame(s, vl, 64));
    end
    set_window(start + 300, start + count * 64 - 8);
    wait_until(start + count * 64 + 100);
    rate = window_rate(16'hFFFF, measured, text);
    note({"tx bytes a cycle in percent by port:", text});
    note($sformatf("line rate of the ports beside stalled port 5 %0.2f%%", rate));
    if (rate < 100.0)
      fail($sformatf("line rate of the other ports is %0.2f%% while port 5 is stalled:%s", rate, idle_report(measured)));
    tx_stall[5] = 0;

    drain();
    check_counters();
    check_free();

    held_fin_case();
  endtask

  // Stalled ports hold every free descriptor and all but one usable free cell, as each free list keeps its last
  // cell. Port 12 then ends a frame with its spare descriptor, which brings the lane the usable cell, and two more
  // frames that take its two spare cells and wait for descriptors. The lane is then idle with no spare cell and
  // both records waiting. Neither waiting frame has a word left to stage, so neither may be dropped.
  task automatic held_fin_case();
    int sources[$];
    int src;
    int dst;
    bit [31:0] value;
    int overflow;
    note("ports 0 to 11 stalled and every free descriptor taken");
    for (int q = 0; q < PARTS; q++) begin
      reg_write(part_addr(q, Q_QUOTA), 500);
      model.quota[q] = 500;
    end
    for (int d = 0; d < 12; d++)
      tx_stall[d] = 1;
    for (int p = 0; p < PORTS; p++)
      if (p != 12)
        sources.push_back(p);

    // Ten 1518-byte frames of 24 cells and seven of 128 bytes leave three cells, one of them usable
    for (int i = 0; i < FREE_DESCS_IDLE; i++) begin
      src = sources[i % sources.size()];
      dst = i % 12;
      if (dst == src)
        dst = (dst + 1) % 12;
      send_route(src, 1 << dst, (i < 10) ? 1518 : ((i < 17) ? 128 : 64));
    end
    wait_rx_idle();
    wait_cycles(200);
    reg_expect(top_addr(TOP_FREE_DESCS), 0, "free descriptors with the buffer held");
    reg_expect(top_addr(TOP_FREE_CELLS), 3, "free cells with the buffer held");

    note("port 12 ends three 64-byte frames to stalled port 11");
    reg_read(part_addr(0, Q_INGRESS + 8 * 3 + IC_OVERFLOW), value);
    overflow = value;
    for (int i = 0; i < 3; i++)
      send_route(12, 1 << 11, 64, 0, 16);
    wait_rx_idle();
    wait_cycles(400);
    reg_expect(top_addr(TOP_FREE_CELLS), 2, "free cells with port 12's frames waiting");
    reg_read(part_addr(0, Q_INGRESS + 8 * 3 + IC_OVERFLOW), value);
    if (value != overflow) begin
      fail($sformatf("port 12 counted %0d overflow while its frames waited for descriptors", value - overflow));
      finish_run();
    end

    note("stalled ports released");
    for (int d = 0; d < 12; d++)
      tx_stall[d] = 0;
    drain(20000);
    check_counters(0);
    check_free();
  endtask

  // Mixed lengths so that the free lists would drift, then the buffer drained close to empty
  task automatic test_mixed();
    int rounds;
    int fill;
    int long_frames;
    int short_frames;
    int start;
    real rate;
    string text;
    bit [31:0] value;
    if (!$value$plusargs("rounds=%d", rounds))
      rounds = 2;
    power_up();

    for (int r = 0; r < rounds; r++) begin
      int shift;
      shift = 5 + 2 * r;
      if (shift % 4 == 0)
        shift++;
      note($sformatf("mixed round %0d: six ports alternate 1518- and 64-byte frames", r));
      mark_starts();
      for (int p = 0; p < PORTS; p++) begin
        int dst;
        dst = (p + shift) % PORTS;
        if ((p + 3 * r) % 8 < 3)
          for (int i = 0; i < 2; i++) begin
            send_route(p, 1 << dst, 1518);
            send_route(p, 1 << dst, 64);
          end
        else
          for (int i = 0; i < 49; i++)
            send_route(p, 1 << dst, 64);
      end
      wait_rx_idle();
      report_starts($sformatf("round %0d", r));
    end

    note("65-byte frames at line rate after the mixed rounds");
    mark_starts();
    line_rate_run(65, 40, 0);
    report_starts("65-byte part");
    check_free();

    note("stalling ports 8 to 15 and filling the buffer to 4 free cells");
    for (int q = 0; q < PARTS; q++) begin
      reg_write(part_addr(q, Q_QUOTA), 500);
      model.quota[q] = 500;
    end
    for (int d = 8; d < PORTS; d++)
      tx_stall[d] = 1;
    fill = 0;
    long_frames = (FREE_CELLS_IDLE - 16) / 24;
    short_frames = FREE_CELLS_IDLE - 4 - 24 * long_frames;
    for (int i = 0; i < long_frames; i++)
      send_route(i % 8, 1 << (8 + i % 8), 1518);
    for (int i = 0; i < short_frames; i++)
      send_route(i % 8, 1 << (8 + (i + 3) % 8), 64);
    wait_rx_idle();
    wait_cycles(200);
    reg_expect(top_addr(TOP_FREE_CELLS), 4, "free cells with the buffer held");

    note("releasing the stalled ports while FCS errors and new frames arrive");
    model.overflow_window = 1;
    for (int p = 0; p < 8; p++)
      for (int i = 0; i < 36; i++)
        send_route(p, 1 << ((p + 3) % 8), ($urandom_range(3, 0) == 0) ? 128 : 64 + $urandom_range(1, 0), 0, 0,
                   $urandom_range(6, 0) == 0);
    wait_cycles(300);
    for (int d = 8; d < PORTS; d++) begin
      tx_stall[d] = 0;
      wait_cycles(d % 3 + 1);
    end
    wait_rx_idle();
    while (tx_busy())
      wait_cycles(1);
    wait_cycles(1000);
    model.overflow_window = 0;
    model.overflow_until = cycle;

    note("traffic after the buffer recovered");
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 10; i++)
        send_route(p, 1 << ((p + 6) % PORTS), 64 + 64 * (i % 3), 0, 0, i == 4);
    drain();
    check_counters();
    check_free();

    mixed_replay();
  endtask

  // Reads of one partition for two banks at once, from two rotations
  task automatic test_grant();
    int sources[4];
    int others[12];
    int start;
    real rate;
    string text;
    sources = '{1, 5, 9, 13};
    others = '{0, 2, 3, 4, 6, 7, 8, 10, 11, 12, 14, 15};
    power_up();
    for (int r = 0; r < 8; r++) begin
      note($sformatf("round %0d: rotations 1 and 5 read by partition 0 under write load", r));
      sync_clk();
      for (int i = 0; i < 4; i++) begin
        int len;
        len = 64 + 8 * $urandom_range(9, 0);
        for (int k = 0; k < 12; k++)
          send_route(sources[i], 1 << (4 * i), len, 0, (k == 0) ? $urandom_range(7, 0) : 0);
      end
      for (int i = 0; i < 12; i++) begin
        int dst;
        dst = (others[i] + 1 + 4 * (r % 3)) % PORTS;
        if (dst % 4 == 0)
          dst = (dst + 1) % PORTS;
        for (int k = 0; k < 10; k++)
          send_route(others[i], 1 << dst, 64 + 8 * $urandom_range(12, 0), 0, (k == 0) ? $urandom_range(7, 0) : 0);
      end
      wait_rx_idle();
    end

    note("random traffic with FCS errors and multicast under congestion");
    random_traffic(3000, 300, 5, 10, 60);
    wait_rx_idle();
    drain();

    note("line rate of partition 0 after the rounds");
    sync_clk();
    start = cycle;
    for (int i = 0; i < 4; i++)
      for (int k = 0; k < 60; k++)
        send_route(sources[i], 1 << (4 * i), 64);
    set_window(start + 200, start + 60 * 64 - 8);
    drain();
    rate = window_rate(16'h2222, 16'h1111, text);
    note($sformatf("line rate of ports 0, 4, 8 and 12 %0.2f%%", rate));
    if (rate < 100.0)
      fail($sformatf("partition 0 sends at %0.2f%% after the two-rotation rounds:%s", rate, idle_report(16'h1111)));
    check_counters();
    check_free();
  endtask

  // BIST through the TAP, started mid-traffic and mid-sweep
  task automatic test_bist();
    bit [63:0] status;
    bit [31:0] value;
    int tap_cycle;
    int waited;
    power_up();
    reg_write(top_addr(TOP_TICK_DIV), 599);
    model.tick_div = 599;
    vl_ceiling = 16'hFFFF;
    for (int q = 0; q < PARTS; q++)
      model.refill_open[q] = 1;
    note("traffic with the sweep running every 600 cycles");
    random_traffic(2000, 600, 15, 0, 40);
    wait_cycles(400);

    note("BIST_START through the TAP");
    tap_reset();
    tap_load(IR_BIST_START);
    tap_cycle = cycle;
    waited = 0;

    // Keep tck running in Run-Test/Idle, where the TAP raises its request
    tck_users++;
    while (!bist_active && waited < 400) begin
      wait_cycles(1);
      waited++;
    end
    tck_users--;
    if (!bist_active)
      fail("rx_tready did not fall within 400 cycles of BIST_START");
    tap_load(IR_BIST_STATUS);
    status = 0;
    while (cycle - bist_start_cycle < 60000) begin
      wait_cycles(2000);
      tap_dr(20, 64'h0, status);
      note($sformatf("BIST_STATUS %h", status[19:0]));
      if (status[0])
        break;
    end
    if (!status[0])
      fail("BIST_STATUS never showed done");
    if (status[1] !== 1'b0 || status[19:2] !== 18'h0) begin
      fail($sformatf("BIST_STATUS reports failures: %b", status[19:0]));
      for (int m = 0; m < 18; m++)
        if (status[2 + m])
          note($sformatf("macro %0d failed", m));
    end
    waited = 0;
    while (down && waited < 20000) begin
      wait_cycles(1);
      waited++;
    end
    if (down)
      fail("ports stayed closed after BIST");
    note($sformatf("BIST held the ports for %0d cycles", bist_end_cycle - bist_start_cycle));
    if (bist_end_cycle - bist_start_cycle > 50000 + 1000)
      fail($sformatf("BIST and initialization took %0d cycles, more than 50,000 and 1,000 for initialization",
                     bist_end_cycle - bist_start_cycle));
    if (bist_end_cycle - bist_start_cycle < BIST_RUN_DELAY + MARCH_LONGEST)
      fail($sformatf("BIST held the ports for %0d cycles, less than the %0d of a 512x64 march",
                     bist_end_cycle - bist_start_cycle, MARCH_LONGEST));

    // Report the window in which all 18 engines run
    note($sformatf("all 18 march engines run from cycle %0d to %0d (%0.0f to %0.0f ns), the 512x64 ones until %0.0f ns",
                   bist_run_cycle, bist_run_cycle + MARCH_SHORTEST, bist_start_ns, bist_end_ns, bist_last_ns));
    $display("FIGURE bist_start_ns %0.0f", bist_start_ns);
    $display("FIGURE bist_end_ns %0.0f", bist_end_ns);

    note("state after BIST");
    vl_ceiling = 0;
    reg_expect(top_addr(TOP_STATUS), 1, "top status after BIST", 32'h1);
    reg_expect(top_addr(TOP_FREE_CELLS), FREE_CELLS_IDLE, "free cells after BIST");
    reg_expect(top_addr(TOP_FREE_DESCS), FREE_DESCS_IDLE, "free descriptors after BIST");
    check_tick_div();
    for (int q = 0; q < PARTS; q++) begin
      reg_expect(part_addr(q, 4 * 64), 0, "VL entry 64 after BIST");
      reg_expect(part_addr(q, 4 * 64 + 2), 0, "VL entry 64 account after BIST");
      reg_expect(part_addr(q, 4 * 70), 0, "VL entry 70 after BIST");
      reg_expect(part_addr(q, Q_STATUS), 1, "partition status after BIST", 32'h1);
    end
    begin
      bit [63:0] after;
      tap_dr(20, 64'h0, after);
      if (after[19:0] !== status[19:0])
        fail($sformatf("BIST_STATUS reads %h after the session, %h at its end", after[19:0], status[19:0]));
    end

    note("forwarding after the VL tables are programmed again");
    random_traffic(1200, 1518, 20, 0, 20);
    drain();
    check_counters(0);
    check_free();
  endtask

  // Serialization search for the operations on one VL entry between two reads
  typedef struct {
    int kind;
    int len;
    bit passed;
    int value;
  } policer_op_t;

  localparam int OP_FRAME = 0;
  localparam int OP_SWEEP = 1;
  localparam int OP_ACCOUNT = 2;
  localparam int OP_STATIC = 3;

  policer_op_t ops[8];
  int op_count;
  int serial_found;
  int serial_first;
  int serial_last;

  // Search every order of the recorded operations with an explicit stack,
  // since Verilator's split functions reject a recursive one.
  function automatic void serial_search(input int start_account, input int gain, input int ceiling,
                                        input int final_value);
    int used_at[9];
    int account_at[9];
    int frames_at[9];
    int sweep_at[9];
    int next_op[9];
    int depth;
    int i;
    int next;
    depth = 0;
    used_at[0] = 0;
    account_at[0] = start_account;
    frames_at[0] = 0;
    sweep_at[0] = -1;
    next_op[0] = 0;
    while (depth >= 0) begin
      if (depth == op_count) begin
        if (account_at[depth] == final_value) begin
          serial_found++;
          if (sweep_at[depth] < serial_first)
            serial_first = sweep_at[depth];
          if (sweep_at[depth] > serial_last)
            serial_last = sweep_at[depth];
        end
        depth--;
        continue;
      end
      if (next_op[depth] >= op_count) begin
        depth--;
        continue;
      end
      i = next_op[depth];
      next_op[depth]++;
      if (used_at[depth][i])
        continue;
      next = account_at[depth];
      if (ops[i].kind == OP_FRAME) begin
        if ((next >= ops[i].len) != ops[i].passed)
          continue;
        if (ops[i].passed)
          next = next - ops[i].len;
      end
      else if (ops[i].kind == OP_SWEEP)
        next = (next + gain > ceiling) ? ceiling : next + gain;
      else if (ops[i].kind == OP_ACCOUNT)
        next = ops[i].value;
      used_at[depth + 1] = used_at[depth] | (1 << i);
      account_at[depth + 1] = next;
      frames_at[depth + 1] = frames_at[depth] + ((ops[i].kind == OP_FRAME) ? 1 : 0);
      sweep_at[depth + 1] = (ops[i].kind == OP_SWEEP) ? frames_at[depth] : sweep_at[depth];
      next_op[depth + 1] = 0;
      depth++;
    end
  endfunction

  // Refill every 2^bag ticks up to the ceiling, and the sweep, frames and writes of one entry around a check
  task automatic test_policer();
    int period;
    int ticks;
    int entries[4];
    int bags[4];
    int max_lens[4];
    int ceilings[4];
    int prev[2][4];
    int x_prev[PARTS];
    int x_offset[PARTS];
    int x_step[PARTS];
    int x_direction[PARTS];
    int x_dest[PARTS];
    swp_frame x_frames[PARTS][4];
    int sync_cycle;
    int tick_base;
    bit [7:0] phases;
    bit [31:0] value;
    bit [31:0] x_word[PARTS];
    int write_part;
    int write_kind;
    int write_value;
    int hits;
    int trials;
    bit sent[2][4];
    if (!$value$plusargs("tick=%d", period))
      period = 1536;
    if (!$value$plusargs("ticks=%d", ticks))
      ticks = 10;
    entries = '{2, 3, 4, 5};
    bags = '{0, 1, 2, 3};
    max_lens = '{100, 200, 300, 400};
    ceilings = '{16'hFFFF, 1000, 700, 16'hFFFF};
    power_up();

    note("entries with BAG of 1, 2, 4 and 8 ticks, and the entry shared by four lanes");
    for (int q = 0; q < 2; q++)
      for (int k = 0; k < 4; k++)
        vl_write(q, entries[k], 1 << (12 + k), max_lens[k], bags[k], 0, ceilings[k], 0);
    for (int q = 0; q < PARTS; q++) begin
      x_dest[q] = (q + 1) % PARTS + 4 * (3 - q);
      vl_write(q, 8, 1 << x_dest[q], 200, 0, 0, 400, 300);
      x_word[q] = model.table_[q][8].word0();
      model.table_[q][8].acc_lo = 0;
      model.table_[q][8].acc_hi = 16'hFFFF;
    end
    reg_write(top_addr(TOP_TICK_DIV), period - 1);
    model.tick_div = period - 1;

    note("finding the tick from the account of the bag-0 entry");
    reg_read(part_addr(0, 4 * entries[0] + 2), value);
    prev[0][0] = value;
    sync_cycle = -1;
    while (cycle < 6 * period + 10000) begin
      reg_read(part_addr(0, 4 * entries[0] + 2), value);
      if (value != prev[0][0]) begin
        sync_cycle = reg_ack_cycle;
        break;
      end
    end
    if (sync_cycle < 0) begin
      fail("the bag-0 account never grew after TICK_DIV was written");
      return;
    end
    tick_base = sync_cycle - 20;
    note($sformatf("sweep seen near cycle %0d", tick_base));

    // Start every account from what it reads halfway between ticks
    wait_until(tick_base + period / 2);
    for (int q = 0; q < 2; q++)
      for (int k = 0; k < 4; k++) begin
        reg_read(part_addr(q, 4 * entries[k] + 2), value);
        prev[q][k] = value;
        model.entry_write(q, entries[k], 2, value);
      end
    for (int q = 0; q < PARTS; q++) begin
      reg_read(part_addr(q, 4 * 8 + 2), value);
      x_prev[q] = value;
      x_offset[q] = -66 + 18 * q;
      x_step[q] = 8;
      x_direction[q] = 0;
    end
    phases = 8'hFF;
    hits = 0;
    trials = 0;

    for (int j = 1; j <= ticks; j++) begin
      int tick_at;
      int write_at;
      tick_at = tick_base + j * period;

      // Frames of four lanes on entry 8 ending around its sweep
      wait_until(tick_at - 150);
      sync_clk();
      for (int q = 0; q < PARTS; q++) begin
        model.table_[q][8].acc_lo = 0;
        model.table_[q][8].acc_hi = 16'hFFFF;
      end
      for (int q = 0; q < PARTS && !$test$plusargs("no_frames"); q++) begin
        int spacing;
        spacing = j % 3;
        for (int l = 0; l < 4; l++) begin
          int len;
          int end_at;
          swp_frame f;
          len = 64 + 16 * $urandom_range(3, 0);
          end_at = tick_at + x_offset[q] + spacing * ((l + j) % 4);
          f = model.make_frame(q + 4 * l, 8, len);
          f.gap_before = end_at - len - cycle;
          if (f.gap_before < 0) begin
            note("trial frames start late; the tick period is too short for the register reads");
            f.gap_before = 0;
          end
          x_frames[q][l] = f;
          send(f);
        end
      end
      write_part = j % PARTS;
      write_kind = (j / PARTS) % 2;
      write_value = 60 + $urandom_range(300, 0);
      sched_cycle = tick_at + x_offset[write_part] + $urandom_range(24, 0) - 16;
      sched_addr = part_addr(write_part, 4 * 8 + (write_kind ? 0 : 2));
      sched_data = write_kind ? x_word[write_part] : write_value;
      sched_valid = !$test$plusargs("no_frames");

      // Frames on the refill entries once every phase agrees on their gain
      wait_until(tick_at + 200);
      while (sched_valid || sched_busy)
        wait_cycles(1);
      model.table_[write_part][8].acc_lo = 0;
      model.table_[write_part][8].acc_hi = 16'hFFFF;
      for (int q = 0; q < 2; q++)
        for (int k = 1; k < 3; k++) begin
          int low;
          int high;
          low = 1 << 30;
          high = -1;
          for (int o = 0; o < 8; o++)
            if (phases[o]) begin
              int grown;
              grown = prev[q][k] + ((((j + o) % (1 << bags[k])) == 0) ? max_lens[k] : 0);
              if (grown > ceilings[k])
                grown = ceilings[k];
              if (grown < low)
                low = grown;
              if (grown > high)
                high = grown;
            end
          sent[q][k] = (low == high) && !$test$plusargs("no_frames");
          if (sent[q][k]) begin
            model.table_[q][entries[k]].acc_lo = low;
            model.table_[q][entries[k]].acc_hi = low;
            send(model.make_frame(q + 4 * (k - 1), entries[k], (k == 1) ? 150 : 64));
          end
        end

      // Read every account halfway to the next tick
      wait_until(tick_at + period / 2);
      for (int q = 0; q < 2; q++)
        for (int k = 0; k < 4; k++) begin
          bit [7:0] fits;
          reg_read(part_addr(q, 4 * entries[k] + 2), value);
          if (value > ceilings[k])
            fail($sformatf("partition %0d entry %0d account %0d is above its ceiling %0d", q, entries[k], value, ceilings[k]));
          if (k > 0 && k < 3 && sent[q][k]) begin
            if (value != model.table_[q][entries[k]].acc_lo)
              fail($sformatf("partition %0d entry %0d account reads %0d after a frame, expected %0d",
                             q, entries[k], value, model.table_[q][entries[k]].acc_lo));
          end
          else begin
            fits = 0;
            for (int o = 0; o < 8; o++) begin
              int grown;
              grown = prev[q][k] + ((((j + o) % (1 << bags[k])) == 0) ? max_lens[k] : 0);
              if (grown > ceilings[k])
                grown = ceilings[k];
              fits[o] = (grown == value);
            end
            if ((fits & phases) == 0)
              fail($sformatf("tick %0d: partition %0d entry %0d (bag %0d) reads %0d after %0d, which no millisecond count explains",
                             j, q, entries[k], bags[k], value, prev[q][k]));
            else
              phases &= fits;
          end
          prev[q][k] = value;
          model.entry_write(q, entries[k], 2, value);
        end

      note($sformatf("tick %0d accounts: partition 0 %0d %0d %0d %0d, partition 1 %0d %0d %0d %0d, phases %b", j,
                     prev[0][0], prev[0][1], prev[0][2], prev[0][3], prev[1][0], prev[1][1], prev[1][2], prev[1][3], phases));

      // Check the four-lane operations against every order
      for (int q = 0; q < PARTS && !$test$plusargs("no_frames"); q++) begin
        reg_read(part_addr(q, 4 * 8 + 2), value);
        op_count = 0;
        for (int l = 0; l < 4; l++) begin
          ops[op_count].kind = OP_FRAME;
          ops[op_count].len = x_frames[q][l].len();
          ops[op_count].passed = x_frames[q][l].delivered_copies > 0;
          op_count++;
        end
        ops[op_count].kind = OP_SWEEP;
        op_count++;
        if (q == write_part) begin
          ops[op_count].kind = write_kind ? OP_STATIC : OP_ACCOUNT;
          ops[op_count].value = write_value;
          op_count++;
        end
        serial_found = 0;
        serial_first = 99;
        serial_last = -1;
        serial_search(x_prev[q], 200, 400, value);
        trials++;
        if (serial_found == 0)
          fail($sformatf("tick %0d partition %0d: account %0d before, frames %0d%s %0d%s %0d%s %0d%s, sweep%s, account %0d after fits no order",
                         j, q, x_prev[q],
                         ops[0].len, ops[0].passed ? "+" : "-", ops[1].len, ops[1].passed ? "+" : "-",
                         ops[2].len, ops[2].passed ? "+" : "-", ops[3].len, ops[3].passed ? "+" : "-",
                         (q == write_part) ? (write_kind ? ", static write" : $sformatf(", account write %0d", write_value)) : "",
                         value));
        else if (serial_first > 0 && serial_last < 4)
          hits++;
        else if (serial_last == 0 || serial_first == 4) begin
          int direction;
          direction = (serial_last == 0) ? -1 : 1;
          if (direction != x_direction[q] && x_direction[q] != 0 && x_step[q] > 2)
            x_step[q] /= 2;
          x_direction[q] = direction;
          x_offset[q] += direction * x_step[q];
        end
        if (model.verbose)
          note($sformatf("tick %0d partition %0d: offset %0d, sweep after %0d to %0d frames, %0d orders",
                         j, q, x_offset[q], serial_first, serial_last, serial_found));
        x_prev[q] = value;
      end

      // Start the next trial from an account near the ceiling
      for (int q = 0; q < PARTS; q++) begin
        x_prev[q] = 330 + 10 * q;
        reg_write(part_addr(q, 4 * 8 + 2), x_prev[q]);
      end
    end
    note($sformatf("millisecond phases left %b; %0d of %0d trials placed the sweep between frames", phases, hits, trials));
    sweep_latency_case(tick_base, period);
    drain();
    check_counters(0);
    check_free();
  endtask

  // Six frames of 64 to 128 bytes between random ports, one at a time, end during one sweep with a tick every
  // 2,000 cycles. Their last bytes lie 1 mod 12 cycles apart, so the six cover every phase of a sweep whose reads
  // repeat every 2, 3, 4 or 6 cycles. Each must start within the 24-cycle latency.
  task automatic sweep_latency_case(input int tick_base, input int period);
    localparam int FRAMES = 6;
    swp_frame frames[FRAMES];
    int lengths[FRAMES];
    int targets[FRAMES];
    int ends[FRAMES];
    int old_tick;
    int sweep_at;
    int previous_src;
    int previous_dst;
    int worst;
    string text;

    // Change the divider where no old tick is near, so that the next tick comes 2,000 cycles after the last one
    note("isolated frames through a sweep with TICK_DIV 1999");
    old_tick = tick_base + ((cycle - tick_base) / period) * period;
    if (cycle - old_tick > ((period < 2000) ? period : 2000) - 200) begin
      old_tick += period;
      wait_until(old_tick + 50);
    end
    reg_write(top_addr(TOP_TICK_DIV), 1999);
    model.tick_div = 1999;
    sweep_at = old_tick + 2000;

    // Program one entry per frame with room for every refill
    previous_src = -1;
    previous_dst = -1;
    for (int i = 0; i < FRAMES; i++) begin
      int src;
      do
        src = $urandom_range(PORTS - 1, 0);
      while (src == previous_src);
      previous_src = src;
      do
        targets[i] = $urandom_range(PORTS - 1, 0);
      while (targets[i] == previous_dst);
      previous_dst = targets[i];
      lengths[i] = $urandom_range(128, 64);
      vl_write(src % PARTS, 16 + i, 1 << targets[i], 1518, 0, 0, 16'hFFFF, 16'hFFFF);
      frames[i] = model.make_frame(src, 16 + i, lengths[i]);
    end
    if (cycle > sweep_at)
      fail("the entries of the sweep case were written after its tick");

    // Let each frame end after the one before it has left
    ends[0] = sweep_at + 120;
    for (int i = 1; i < FRAMES; i++) begin
      ends[i] = ends[i - 1] + 24 + lengths[i - 1] + 8;
      while ((ends[i] - ends[i - 1]) % 12 != 1)
        ends[i]++;
    end
    for (int i = 0; i < FRAMES; i++) begin
      wait_until(ends[i] - lengths[i] - 20);
      sync_clk();
      frames[i].gap_before = ends[i] - lengths[i] - cycle;
      send(frames[i]);
    end
    drain(4000);

    // Compare every latency with the budget
    text = "";
    worst = 0;
    for (int i = 0; i < FRAMES; i++) begin
      int latency;
      latency = latency_of.exists(frames[i].id) ? latency_of[frames[i].id] : -1;
      text = {text, $sformatf(" port %0d to %0d at +%0d, %0d;", frames[i].src, targets[i], frames[i].t_last - sweep_at,
                              latency)};
      if (latency < 0)
        fail($sformatf("the frame from port %0d to port %0d was not seen", frames[i].src, targets[i]));
      else if (latency > worst)
        worst = latency;
    end
    note($sformatf("frames ending after the tick, first byte after the last:%s", text));
    if (worst > 24)
      fail($sformatf("a frame ending during a sweep started %0d cycles after its last byte, more than 24", worst));
  endtask

  // Register writes scheduled at a chosen cycle
  bit sched_valid = 0;
  bit sched_busy = 0;
  int sched_cycle;
  int sched_addr;
  bit [31:0] sched_data;

  initial
    forever begin
      @(negedge clk);
      if (sched_valid && cycle >= sched_cycle) begin
        sched_busy = 1;
        sched_valid = 0;
        reg_write(sched_addr, sched_data);
        sched_busy = 0;
      end
    end

  // Each reset alone in mid-traffic, all three at their minimum lengths, and in each cycle of a handshake
  task automatic test_resets();
    bit [31:0] value;
    bit [63:0] data;
    bit [31:0] idcode;
    bit ok;
    int release_cycle;
    int handshake;
    int handshake_reg;
    int begin_cycle;
    bit [31:0] prior[PARTS];
    power_up();
    tap_reset();
    tap_dr(32, 64'h0, data);
    idcode = data[31:0];

    note("reg_rst_n alone in mid-traffic, then a read in the first reg_clk cycle");
    random_traffic(1500, 600, 10, 0, 30);
    wait_cycles(500);
    reg_users++;
    @(negedge reg_clk);
    #(reg_period / 3.0);
    reg_rst_n = 1'b0;
    reg_start(1'b0, top_addr(TOP_ID), 0);
    repeat (4) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_users--;
    reg_finish(value, ok);
    if (!ok || value !== ID_VALUE)
      fail($sformatf("read in the first cycle after reg_rst_n gives %h (answered %0d)", value, ok));
    reg_write(part_addr(1, 4 * 500 + 1), 32'h1234);
    reg_expect(part_addr(1, 4 * 500 + 1), 32'h1234, "entry 500 ceiling after reg_rst_n");

    note("trst_n alone in mid-traffic and mid-scan, then IDCODE from the first tck cycle");
    tap_load(IR_BYPASS);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 5; i++)
      tap_move(1'b0);
    tck_users++;
    @(negedge tck);
    trst_n = 1'b0;
    repeat (2) @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;
    tms = 1'b0;
    @(posedge tck);
    tck_users--;
    tap_dr(32, 64'h0, data);
    if (data[31:0] !== idcode)
      fail($sformatf("after trst_n in mid-scan the TAP reads %h, expected IDCODE %h", data[31:0], idcode));
    wait_rx_idle();
    drain();

    note("rst_n alone in mid-traffic, with a request and frames waiting for the first cycle");
    random_traffic(1500, 600, 10, 0, 30);
    wait_cycles(600);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    down = 1;
    on_reset();
    reg_start(1'b0, top_addr(TOP_STATUS), 0);
    for (int p = 0; p < PORTS; p += 3)
      send(model.make_frame(p, (p == 6) ? 700 : 9, 64 + p));
    repeat (4) @(posedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b1;
    release_cycle = cycle;
    reg_finish(value, ok);
    if (!ok || value[0] !== 1'b1)
      fail($sformatf("request made during rst_n answered with status %h before initialization ended", value));
    if (reg_ack_cycle < release_cycle + 64)
      fail($sformatf("request made during rst_n answered %0d cycles after the reset ended", reg_ack_cycle - release_cycle));
    wait_up();
    random_traffic(1000, 600, 10, 0, 30);
    wait_rx_idle();
    drain();

    note("all three resets together at their minimum lengths in mid-traffic");
    random_traffic(1500, 600, 10, 0, 30);
    wait_cycles(600);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    trst_n = 1'b0;
    down = 1;
    on_reset();
    reg_start(1'b0, top_addr(TOP_ID), 0);
    send(model.make_frame(2, 9, 80));
    fork
      begin
        repeat (4) @(posedge clk);
        #(clk_period / 2.0);
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge reg_clk);
        #(reg_period / 2.0);
        reg_rst_n = 1'b1;
      end
      begin
        tck_users++;
        repeat (2) @(posedge tck);
        @(negedge tck);
        trst_n = 1'b1;
        tms = 1'b0;
        @(posedge tck);
        tck_users--;
      end
    join
    tap_dr(32, 64'h0, data);
    if (data[31:0] !== idcode)
      fail($sformatf("after the three resets the TAP reads %h, expected IDCODE %h", data[31:0], idcode));
    reg_finish(value, ok);
    if (!ok || value !== ID_VALUE)
      fail($sformatf("read waiting through the three resets gives %h (answered %0d)", value, ok));
    wait_up();

    // Measure one handshake
    begin_cycle = cycle;
    reg_read(top_addr(TOP_ID), value);
    handshake = cycle - begin_cycle;
    handshake_reg = int'(handshake * clk_period / reg_period) + 2;
    note($sformatf("a register access takes about %0d clk cycles", handshake));

    note("reg_rst_n in each reg_clk cycle of a write");
    for (int q = 0; q < PARTS; q++)
      prior[q] = 0;
    for (int k = 0; k <= handshake_reg; k++) begin
      bit [31:0] written;
      written = 32'h100 + k;
      reg_start(1'b1, part_addr(k % PARTS, 4 * 500 + 1), written);
      while (reg_req !== 1'b1)
        @(negedge reg_clk);
      repeat (k) @(negedge reg_clk);
      #(reg_period / 4.0);
      reg_rst_n = 1'b0;
      repeat (4) @(posedge reg_clk);
      #(reg_period / 2.0);
      reg_rst_n = 1'b1;
      reg_finish(value, ok);
      wait_cycles(30);
      reg_read(part_addr(k % PARTS, 4 * 500 + 1), value);
      if (value !== written && value !== prior[k % PARTS])
        fail($sformatf("write cut by reg_rst_n after %0d reg_clk cycles left %h", k, value));
      reg_write(part_addr(k % PARTS, 4 * 500 + 1), written);
      reg_expect(part_addr(k % PARTS, 4 * 500 + 1), written, "write after reg_rst_n");
      prior[k % PARTS] = written;
    end

    note("rst_n and reg_rst_n together in each reg_clk cycle of a read");
    for (int k = 0; k <= handshake_reg; k++) begin
      reg_start(1'b0, top_addr(TOP_ID), 0);
      while (reg_req !== 1'b1)
        @(negedge reg_clk);
      repeat (k) @(negedge reg_clk);
      #(reg_period / 3.0);
      rst_n = 1'b0;
      reg_rst_n = 1'b0;
      down = 1;
      on_reset();
      fork
        begin
          repeat (4) @(posedge clk);
          #(clk_period / 2.0);
          rst_n = 1'b1;
        end
        begin
          repeat (4) @(posedge reg_clk);
          #(reg_period / 2.0);
          reg_rst_n = 1'b1;
        end
      join
      reg_finish(value, ok);
      wait_up(0);
      reg_expect(top_addr(TOP_ID), ID_VALUE, "identification after both resets");
    end

    reg_rst_command_case();
    scan_entry_case();
    bist_read_case();

    note("traffic after the resets");
    random_traffic(1200, 1518, 20, 0, 20);
    drain();
    check_counters(0);
    check_free();
  endtask

  // reg_rst_n at every phase of a partition write, from the rise of reg_req to after reg_ack. The entry must then
  // hold the written value or the one before, an acknowledged write must have been performed, and word 0 of
  // partition 0, where a cleared held command would write, must keep its value. A stray read leaves no trace at the
  // ports, so the crossing's unit bench watches the commands themselves.
  localparam int ENTRY_WORD = 4 * 500 + 1;
  localparam bit [31:0] SENTINEL = 32'h0005_5A5A;

  task automatic reg_rst_command_case();
    bit [31:0] prior;
    bit [31:0] sentinel_prior;
    bit [31:0] entry;
    bit [31:0] value;
    bit ok;
    int begin_cycle;
    real span;
    real offset;
    int step;
    int performed_count;
    begin_cycle = cycle;
    reg_read(top_addr(TOP_ID), value);
    span = (cycle - begin_cycle) * clk_period + 3.0 * reg_period;

    // Mark word 0 of partition 0, where a cleared held address and write enable would write
    reg_read(part_addr(0, 0), sentinel_prior);
    reg_write(part_addr(0, 0), SENTINEL);
    note($sformatf("reg_rst_n at every phase of a write, in steps of 2.9 ns over %0.0f ns", span));
    step = 0;
    performed_count = 0;
    offset = 0.7;
    while (offset < span) begin
      int q;
      bit answered;
      bit [31:0] written;
      q = step % PARTS;
      written = 32'h400 + step;
      reg_read(part_addr(q, ENTRY_WORD), prior);

      // Cut the write with reg_rst_n
      reg_start(1'b1, part_addr(q, ENTRY_WORD), written);
      while (reg_req !== 1'b1)
        @(negedge reg_clk);
      #(offset);
      reg_rst_n = 1'b0;
      repeat (4) @(posedge reg_clk);
      #(reg_period / 2.0);
      reg_rst_n = 1'b1;
      reg_finish(value, ok);
      answered = ok;
      wait_cycles(40);

      // The entry holds the written value or the one before, and word 0 is untouched
      reg_read(part_addr(q, ENTRY_WORD), entry);
      if (entry !== written && entry !== prior)
        fail($sformatf("reg_rst_n %0.1f ns after reg_req: the entry reads %h, neither the written %h nor the prior %h",
                       offset, entry, written, prior));
      if (answered && entry !== written)
        fail($sformatf("reg_rst_n %0.1f ns after reg_req: the write was acknowledged but not performed", offset));
      reg_read(part_addr(0, 0), value);
      if (value !== SENTINEL)
        fail($sformatf("reg_rst_n %0.1f ns after reg_req: word 0 of partition 0 reads %h, which nobody wrote",
                       offset, value));
      performed_count += (entry === written);
      step++;
      offset += 2.9;
    end
    reg_write(part_addr(0, 0), sentinel_prior);
    note($sformatf("%0d writes cut by reg_rst_n, %0d performed", step, performed_count));
  endtask

  // A read of the identification register whose answer is on its way to reg_clk when a BIST session takes the clk
  // logic into reset. It must end with the register's value, either before the session or after initialization.
  // The TAP edge that starts the session comes this long after reg_req rises (+bist_read_delay_ns=), at the next
  // edge of tck. At 40 ns the session's reset falls less than a tck period before reg_ack would rise, so the read
  // waits for the session and is served after initialization.
  real bist_read_delay_ns = 40.0;

  task automatic bist_read_case();
    bit [31:0] value;
    bit [63:0] status;
    bit ok;
    int waited;
    note("a read across the start of a BIST session");
    tap_reset();
    tap_load(IR_BIST_START);

    // The TAP raises its request at the first tck edge in Run-Test/Idle
    reg_limit = 40000;
    reg_start(1'b0, top_addr(TOP_ID), 0);
    while (reg_req !== 1'b1)
      @(negedge reg_clk);
    void'($value$plusargs("bist_read_delay_ns=%f", bist_read_delay_ns));
    #(bist_read_delay_ns);
    tck_users++;
    waited = 0;
    while (!bist_active && waited < 400) begin
      wait_cycles(1);
      waited++;
    end
    tck_users--;
    if (!bist_active)
      fail("rx_tready did not fall within 400 cycles of the TAP edge that starts BIST");
    reg_finish(value, ok);
    reg_limit = 4000;
    note($sformatf("the read was answered %0d cycles after the session took the ports", reg_ack_cycle - bist_start_cycle));
    if (!ok || value !== ID_VALUE)
      fail($sformatf("read across the start of BIST gives %h (answered %0d)", value, ok));
    else if (reg_ack_cycle > bist_start_cycle + 20 && reg_ack_cycle < bist_run_cycle + MARCH_LONGEST)
      fail($sformatf("read answered %0d cycles into the BIST session", reg_ack_cycle - bist_start_cycle));
    waited = 0;
    while (down && waited < 60000) begin
      wait_cycles(1);
      waited++;
    end
    if (down)
      fail("ports stayed closed after BIST");
    tap_load(IR_BIST_STATUS);
    tap_dr(20, 64'h0, status);
    if (status[19:0] !== 20'h1)
      fail($sformatf("BIST_STATUS reads %h after the session", status[19:0]));
    wait_up();
  endtask

  // rst_n at every byte offset of a 64-byte frame, with the egress busy
  task automatic test_rstphase();
    bit covered[64];
    bit [31:0] value;
    bit ok;
    int count;
    int start;
    int release_cycle;
    int handshake;
    power_up();
    for (int i = 0; i < 64; i++)
      covered[i] = 0;
    for (int it = 0; it < 4; it++) begin
      int vl[PORTS];
      for (int p = 0; p < PORTS; p++)
        route(p, 1 << ((p + 5) % PORTS), 0, 64 * 12, vl[p]);
      sync_clk();
      start = cycle;
      for (int p = 0; p < PORTS; p++) begin
        int offset;
        offset = 4 * p + it;
        for (int i = 0; i < 10; i++) begin
          swp_frame f;
          f = model.make_frame(p, vl[p], 64);
          f.gap_before = (i == 0) ? (64 - offset) % 64 : 0;
          send(f);
        end
      end
      wait_until(start + 320);
      #(clk_period * (0.05 + 0.1 * it));
      for (int p = 0; p < PORTS; p++)
        if (rx_cur[p] != null)
          covered[rx_index[p]] = 1;
      if (tx_tvalid === 16'h0)
        fail("no tx frame was in progress when rst_n asserted");
      note($sformatf("rst_n during frames at byte offsets %0d to %0d", rx_index[0], rx_index[15]));
      rst_n = 1'b0;
      down = 1;
      on_reset();
      reg_start(1'b0, top_addr(TOP_STATUS), 0);
      repeat (4) @(posedge clk);
      #(clk_period / 4.0);
      rst_n = 1'b1;
      release_cycle = cycle;
      reg_finish(value, ok);
      if (!ok || value[0] !== 1'b1)
        fail($sformatf("request made during rst_n answered with status %h", value));
      if (reg_ack_cycle < release_cycle + 64)
        fail($sformatf("request made during rst_n answered %0d cycles after the reset ended", reg_ack_cycle - release_cycle));
      wait_up();
    end
    count = 0;
    for (int i = 0; i < 64; i++)
      count += covered[i];
    note($sformatf("rst_n met %0d of the 64 byte offsets", count));
    if (count < 64)
      fail($sformatf("rst_n met only %0d of the 64 byte offsets", count));

    // A request in progress is performed again after initialization, one that was answered is cleared
    start = cycle;
    reg_read(top_addr(TOP_ID), value);
    handshake = cycle - start;
    note($sformatf("rst_n in each of the %0d clk cycles of a register access", handshake));
    for (int k = 0; k <= handshake + 2; k++) begin
      bit write_access;
      bit answered;
      bit [31:0] written;
      write_access = k % 2;
      written = 32'h200 + k;
      if (write_access)
        reg_start(1'b1, part_addr(k % PARTS, 4 * 500 + 1), written);
      else
        reg_start(1'b0, top_addr(TOP_ID), 0);
      while (reg_req !== 1'b1)
        @(negedge clk);
      repeat (k) @(negedge clk);
      #(clk_period * 0.1 * (k % 4));
      answered = reg_state != REG_WAIT_ACK;
      pulse_rst(4);
      reg_finish(value, ok);
      wait_up(0);
      if (!ok)
        fail($sformatf("access with rst_n %0d cycles into it was never answered", k));
      else if (!write_access && value !== ID_VALUE)
        fail($sformatf("read with rst_n %0d cycles into it gives %h", k, value));
      else if (write_access)
        reg_expect(part_addr(k % PARTS, 4 * 500 + 1), answered ? 0 : written,
                   $sformatf("entry written with rst_n %0d cycles into the write (%s before the reset)", k,
                             answered ? "answered" : "not answered"));
    end
    random_traffic(1500, 1518, 20, 0, 20);
    drain();
    check_counters(0);
    check_free();
  endtask


  // First byte of each port from the start of a part
  int starts_origin;

  function automatic void mark_starts();
    starts_origin = cycle;
    for (int p = 0; p < PORTS; p++)
      rx_first[p] = -1;
  endfunction

  function automatic void report_starts(input string part);
    string text;
    text = "";
    for (int p = 0; p < PORTS; p++)
      text = {text, $sformatf(" %0d", rx_first[p] - starts_origin)};
    note($sformatf("%s began at %0d, first bytes by port in cycles after that:%s", part, starts_origin, text));
  endfunction

  // Arrival times of run mixed at a clk period of 8.02 ns, in clk cycles, as the bench of release 1.0.1 gave them
  // with its power-up sequence. A round begins when the ports of the round before are idle, and a port's first byte
  // follows its VL writes on reg_clk, which end at other clk cycles at other periods. The 65-byte part begins when
  // the last round is idle.
  localparam int REPLAY_ROUNDS = 2;
  localparam int REPLAY_BEGIN[REPLAY_ROUNDS] = '{0, 4426};
  localparam int REPLAY_FIRST[REPLAY_ROUNDS][PORTS] = '{
    '{84, 166, 246, 326, 406, 486, 566, 648, 728, 808, 888, 968, 1048, 1130, 1210, 1290},
    '{81, 161, 243, 323, 403, 483, 563, 643, 725, 805, 885, 965, 1045, 1125, 1207, 1287}
  };
  localparam int REPLAY_LINE_BEGIN = 8877;
  localparam int REPLAY_LINE_FIRST = 12;

  function automatic int mixed_dst(input int r, input int p);
    int shift;
    shift = 5 + 2 * r;
    if (shift % 4 == 0)
      shift++;
    return (p + shift) % PORTS;
  endfunction

  function automatic bit mixed_long(input int r, input int p);
    return (p + 3 * r) % 8 < 3;
  endfunction

  // Replay the 8.02 ns arrival times at the bench's own period. Every VL is written before the traffic, so no
  // register access falls in it, and reg_clk and tck are stopped from the first frame to the end of the 65-byte part.
  task automatic mixed_replay();
    int origin;
    int vl;
    int gap;
    note("replaying the arrival times of the mixed rounds at a clk period of 8.02 ns");
    reset_all(1);
    wait_up();

    // Program the VLs of both rounds in their order
    for (int r = 0; r < REPLAY_ROUNDS; r++)
      for (int p = 0; p < PORTS; p++)
        route(p, 1 << mixed_dst(r, p), 0, mixed_long(r, p) ? 2 * (1518 + 64) : 49 * 64, vl);
    wait_cycles(100);
    origin = cycle;

    // Queue each round with the first frame of a port held back to its arrival time
    for (int r = 0; r < REPLAY_ROUNDS; r++) begin
      wait_until(origin + REPLAY_BEGIN[r]);
      if (cycle != origin + REPLAY_BEGIN[r] || rx_busy())
        fail($sformatf("replayed round %0d begins at %0d, the table gives %0d", r, cycle - origin, REPLAY_BEGIN[r]));
      note($sformatf("replayed round %0d", r));
      mark_starts();
      sync_clk();
      for (int p = 0; p < PORTS; p++) begin
        swp_frame f;
        route(p, 1 << mixed_dst(r, p), 0, 0, vl);
        gap = starts_origin + REPLAY_FIRST[r][p] - cycle - 1;
        if (gap < 0)
          fail($sformatf("replayed round %0d cannot start port %0d at %0d", r, p, REPLAY_FIRST[r][p]));
        for (int i = 0; i < (mixed_long(r, p) ? 4 : 49); i++) begin
          f = model.make_frame(p, vl, (mixed_long(r, p) && i % 2 == 0) ? 1518 : 64);
          if (i == 0)
            f.gap_before = gap;
          send(f);
        end
      end
      wait_rx_idle();
      report_starts($sformatf("replayed round %0d", r));
      for (int p = 0; p < PORTS; p++)
        if (rx_first[p] != starts_origin + REPLAY_FIRST[r][p])
          fail($sformatf("replayed round %0d started port %0d at %0d, the table gives %0d", r, p,
                         rx_first[p] - starts_origin, REPLAY_FIRST[r][p]));
    end

    // Run the 65-byte part from the cycle that the table gives
    if (cycle != origin + REPLAY_LINE_BEGIN)
      fail($sformatf("replayed rounds ended %0d cycles after the first began, the table gives %0d", cycle - origin,
                     REPLAY_LINE_BEGIN));
    note("65-byte frames at line rate after the replayed rounds");
    mark_starts();
    line_rate_run(65, 40, 0);
    report_starts("replayed 65-byte part");
    for (int p = 0; p < PORTS; p++)
      if (rx_first[p] != starts_origin + REPLAY_LINE_FIRST)
        fail($sformatf("replayed 65-byte part started port %0d at %0d, the table gives %0d", p,
                       rx_first[p] - starts_origin, REPLAY_LINE_FIRST));
    check_counters(0);
    check_free();
  endtask


  // From an idle switch with QUOTA at 200 and no sweep, every port starts in the same cycle and sends three frames of
  // 1,518 bytes (even ports) or 64 bytes (odd ports), twelve of 64 bytes and forty of 65 bytes, back to back to one
  // other port. No frame may be lost, and no idle transmit cycle may come between two 65-byte frames. Idle cycles
  // before the other frames are reported.
  task automatic test_mixed_start();
    int dst[PORTS];
    int vl[PORTS];
    swp_frame sent[PORTS][$];
    int lost;
    int idle_65;
    int idle_other;
    string text;
    dst = '{11, 6, 4, 9, 5, 10, 13, 15, 0, 14, 3, 2, 12, 1, 7, 8};
    power_up();
    note("mixed start: 1518- or 64-byte, 64-byte and then 65-byte frames on every port, all from one cycle");
    for (int q = 0; q < PARTS; q++) begin
      reg_write(part_addr(q, Q_QUOTA), 200);
      model.quota[q] = 200;
    end
    reg_write(top_addr(TOP_TICK_DIV), 'hFFFFF);
    model.tick_div = 'hFFFFF;
    for (int p = 0; p < PORTS; p++)
      route(p, 1 << dst[p], 0, 3 * 1518 + 12 * 64 + 40 * 65, vl[p]);
    wait_cycles(10);
    sync_clk();
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 55; i++) begin
        swp_frame f;
        f = model.make_frame(p, vl[p], (i < 3) ? ((p % 2 == 0) ? 1518 : 64) : (i < 15) ? 64 : 65);
        sent[p].push_back(f);
        send(f);
      end
    drain();

    // Count lost frames and the idle cycles before each frame that follows one that left
    lost = 0;
    idle_65 = 0;
    idle_other = 0;
    text = "";
    for (int p = 0; p < PORTS; p++) begin
      foreach (sent[p][i]) begin
        int idle;
        if (!latency_of.exists(sent[p][i].id)) begin
          lost++;
          text = {text, $sformatf(" port %0d frame %0d lost;", p, i + 1)};
          continue;
        end
        if (i == 0 || !latency_of.exists(sent[p][i - 1].id))
          continue;
        idle = sent[p][i].t_last + latency_of[sent[p][i].id]
               - (sent[p][i - 1].t_last + latency_of[sent[p][i - 1].id] + sent[p][i - 1].len());
        if (idle <= 0)
          continue;
        if (i >= 16)
          idle_65 += idle;
        else
          idle_other += idle;
        text = {text, $sformatf(" port %0d to %0d idle %0d before frame %0d;", p, dst[p], idle, i + 1)};
      end
    end
    note($sformatf("mixed start: %0d frames lost, %0d idle cycles between 65-byte frames, %0d before other frames:%s",
                   lost, idle_65, idle_other, text));
    if (lost > 0 || idle_65 > 0)
      fail($sformatf("mixed start: %0d frames lost and %0d idle transmit cycles between 65-byte frames", lost,
                     idle_65));
    reg_write(top_addr(TOP_TICK_DIV), TICK_DIV_RESET);
    model.tick_div = TICK_DIV_RESET;
    for (int q = 0; q < PARTS; q++) begin
      reg_write(part_addr(q, Q_QUOTA), QUOTA_RESET);
      model.quota[q] = QUOTA_RESET;
    end
    check_counters(0);
    check_free();
  endtask


  // SCAN_MODE selected and left through the TAP while every port carries traffic, with scan_en low. Test mode
  // only passes rst_n straight to the reset nets, which stay high, so every frame must still arrive whole. The
  // traffic that follows drains these frames with its own and compares the counters.
  task automatic scan_entry_case();
    bit [63:0] data;
    note("SCAN_MODE in mid-traffic with scan_en low, then BYPASS");
    random_traffic(400, 200, 0, 0, 10);
    wait_cycles(50);
    tap_load(IR_SCAN_MODE);
    wait_cycles(200);
    tap_dr(1, 64'h1, data);
    tap_load(IR_BYPASS);
  endtask

  // Two 64-byte frames to one idle port, the second 8 cycles behind the first at the ingress. The first starts on
  // five words, 23 cycles after its last byte as the latency budget adds up. The second comes within 15 cycles of
  // the first one's end, so it starts on three words with the fourth requested, two cycles sooner.
  task automatic follow_case(input int src, input int dst);
    int vl;
    int seen;
    int latency[2];
    swp_frame f;
    route(src, 1 << dst, 0, 128, vl);
    wait_cycles(40);
    seen = tx_frames_seen[dst];
    send(model.make_frame(src, vl, 64));
    f = model.make_frame(src, vl, 64);
    f.gap_before = 8;
    send(f);
    for (int i = 0; i < 2; i++) begin
      int waited;
      waited = 0;
      while (tx_frames_seen[dst] < seen + i + 1 && waited < 2000) begin
        wait_cycles(1);
        waited++;
      end
      latency[i] = latency_last;
    end
    drain(2000);
    note($sformatf("64-byte frames from port %0d to port %0d: first bytes %0d and %0d cycles after the last", src, dst,
                   latency[0], latency[1]));
    if (latency[0] != 23)
      fail($sformatf("a frame into an idle port started %0d cycles after its last byte, not 23", latency[0]));
    if (latency[1] != 21)
      fail($sformatf("a frame that follows within 15 cycles started %0d cycles after its last byte, not 21",
                     latency[1]));
  endtask

  // Port 6 sends a frame and port 7 another one word behind it, so that the two meet at every bank, while an
  // all-port multicast from port 0 is read. Port 6's partition wrote every bank last, so at each bank the write
  // turn is port 7's. The two latencies are pinned to what the design gives under this traffic, so that a bank
  // that takes its turns in another order shows. Each frame is committed beside the other and starts a busy
  // period of its port, but neither is later than the latency budget, so neither is held (Latency, specification).
  task automatic bank_turn_case();
    int vl[4];
    int seen[2];
    int latency[2];
    swp_frame frames[2];
    route(6, 1 << 8, 0, 128, vl[0]);
    route(7, 1 << 9, 0, 64, vl[1]);
    route(0, 16'hFCFE, 0, 256, vl[2]);
    wait_cycles(40);
    send(model.make_frame(6, vl[0], 64));
    drain(2000);
    seen[0] = tx_frames_seen[8];
    seen[1] = tx_frames_seen[9];
    sync_clk();
    send(model.make_frame(0, vl[2], 256));
    for (int i = 0; i < 2; i++) begin
      frames[i] = model.make_frame(6 + i, vl[i], 64);
      frames[i].gap_before = 292 + 8 * i;
      send(frames[i]);
    end
    for (int i = 0; i < 2; i++) begin
      int waited;
      waited = 0;
      while (tx_frames_seen[8 + i] <= seen[i] && waited < 4000) begin
        wait_cycles(1);
        waited++;
      end
      latency[i] = tx_first[8 + i] - frames[i].t_last;
    end
    drain(4000);
    note($sformatf("frames from ports 6 and 7 beside a multicast: first bytes %0d and %0d cycles after the last",
                   latency[0], latency[1]));
    if (latency[0] != 24 || latency[1] != 24)
      fail($sformatf("frames from ports 6 and 7 started %0d and %0d cycles after their last bytes, not 24 and 24",
                     latency[0], latency[1]));
  endtask


  // Unicast frames from idle, with their first bytes held back by the gaps given, in order on each port. The
  // latencies are pinned to what the design gives under this traffic from the state that the cases before leave,
  // so that a bank that serves its accesses in another order shows. A frame that starts its port's busy period later
  // than the latency budget, with another commit near its own, starts 16 cycles after it holds its starting words,
  // so the pins mix both kinds.
  task automatic timed_case(input string what, input int src[$], input int dst[$], input int len[$], input int gap[$],
                            input int expected[$]);
    int vl[$];
    swp_frame frames[$];
    string text;
    string pinned;
    bit differs;
    foreach (src[i]) begin
      int r;
      route(src[i], 1 << dst[i], 0, len[i], r);
      vl.push_back(r);
    end
    wait_cycles(10);
    sync_clk();
    foreach (src[i]) begin
      swp_frame f;
      f = model.make_frame(src[i], vl[i], len[i]);
      f.gap_before = gap[i];
      frames.push_back(f);
      send(f);
    end
    drain(4000);

    // Compare the latencies with the pinned ones
    text = "";
    pinned = "";
    differs = 0;
    foreach (frames[i]) begin
      int latency;
      latency = latency_of.exists(frames[i].id) ? latency_of[frames[i].id] : -1;
      text = {text, $sformatf(" %0d", latency)};
      pinned = {pinned, $sformatf(" %0d", expected[i])};
      differs |= latency != expected[i];
    end
    note($sformatf("%s: first bytes%s cycles after the last", what, text));
    if (differs)
      fail($sformatf("%s: first bytes%s cycles after the last, not%s", what, text, pinned));
  endtask

  // Ports 4 and 8 of partition 0 and ports 11 and 15 of partition 3 end frames within 60 cycles. At bank 5 a word
  // of partition 0 that reads have refused twice goes ahead of a read of partition 0. No frame is later than the
  // latency budget, so none is held.
  task automatic due_word_case();
    timed_case("frames from ports 4, 8, 11 and 15", '{4, 8, 11, 15}, '{0, 2, 1, 7}, '{96, 120, 64, 96},
               '{23, 16, 104, 17}, '{24, 24, 23, 23});
  endtask

  // Twelve frames from eleven ports within 300 cycles. At bank 1 reads refuse two offers of partition 0, though no
  // single word twice, so the bound of two reads lets its next word go first. The frame from port 13 to port 5,
  // which no other commit comes near, then starts a cycle sooner than without the bound.
  task automatic read_bound_case();
    timed_case("twelve frames beside bank 1's read bound", '{0, 1, 1, 4, 5, 7, 8, 9, 10, 13, 14, 15},
               '{4, 11, 5, 7, 13, 0, 4, 15, 15, 5, 6, 12}, '{120, 80, 104, 120, 120, 112, 112, 88, 88, 80, 128, 104},
               '{118, 106, 6, 6, 156, 29, 13, 173, 40, 126, 6, 30}, '{22, 26, 21, 43, 23, 41, 23, 23, 44, 23, 24, 24});
  endtask

  // Every port sends 65-byte frames back to back to one other port, with its first frame held back by its own gap,
  // so that the ports' words meet the banks out of step. No frame may be lost. Frames of a port arrive 65 cycles
  // apart and leave back to back, so the idle cycles that its receiver sees between them add up to the rise of the
  // latency from one frame to the next. They are reported for the first and the second half of the frames, with the
  // staging high-water marks, which are then cleared for the case that follows. The idle cycles of each half are
  // pinned to what the design gives under this traffic at the bench's frame counts, so that a bank that serves its
  // accesses in another order shows.
  task automatic out_of_step_case(input string what, input int dst[PORTS], input int gap[PORTS], input int frames,
                                  input int pinned[2]);
    int vl[PORTS];
    swp_frame sent[PORTS][$];
    int lost;
    int idle[2];
    int worst;
    string text;
    note($sformatf("%s: %0d frames of 65 bytes a port, ports out of step", what, frames));
    for (int p = 0; p < PORTS; p++)
      route(p, 1 << dst[p], 0, frames * 65, vl[p]);
    wait_cycles(10);
    sync_clk();
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < frames; i++) begin
        swp_frame f;
        f = model.make_frame(p, vl[p], 65);
        if (i == 0)
          f.gap_before = gap[p];
        sent[p].push_back(f);
        send(f);
      end
    drain();

    // Count the lost frames and the idle cycles between frames that left
    lost = 0;
    idle = '{0, 0};
    text = "";
    for (int p = 0; p < PORTS; p++) begin
      int port_lost;
      int port_idle;
      port_lost = 0;
      port_idle = 0;
      foreach (sent[p][i]) begin
        if (!latency_of.exists(sent[p][i].id)) begin
          port_lost++;
        end
        else if (i > 0 && latency_of.exists(sent[p][i - 1].id)) begin
          port_idle += latency_of[sent[p][i].id] - latency_of[sent[p][i - 1].id];
          idle[2 * i >= frames] += latency_of[sent[p][i].id] - latency_of[sent[p][i - 1].id];
        end
      end
      lost += port_lost;
      if (port_lost > 0)
        text = {text, $sformatf(" port %0d to %0d lost %0d;", p, dst[p], port_lost)};
      if (port_idle > 0) begin
        string latencies;
        latencies = "";
        foreach (sent[p][i])
          if (latency_of.exists(sent[p][i].id))
            latencies = {latencies, $sformatf(" %0d", latency_of[sent[p][i].id])};
        text = {text, $sformatf(" port %0d to %0d idle %0d;", p, dst[p], port_idle)};
        note($sformatf("%s: port %0d to %0d, first byte after the last by frame:%s", what, p, dst[p], latencies));
      end
    end
    read_high_water(worst);
    for (int p = 0; p < PORTS; p++)
      reg_write(part_addr(p % PARTS, Q_INGRESS + 8 * (p / PARTS) + IC_HIGH_WATER), 0);
    note($sformatf("%s: %0d frames lost, %0d and %0d idle cycles in the first and second half, staging up to %0d words:%s",
                   what, lost, idle[0], idle[1], worst, text));
    if (lost > 0)
      fail($sformatf("%s: %0d frames of 65 bytes lost:%s", what, lost, text));
    if (pinned[0] >= 0 && (idle[0] != pinned[0] || idle[1] != pinned[1]))
      fail($sformatf("%s: %0d and %0d idle cycles in the first and second half, not %0d and %0d", what, idle[0],
                     idle[1], pinned[0], pinned[1]));
  endtask

  // The first two permutations start each port after its own idle time. The third puts port p 8 * (p mod 8) cycles
  // behind port 0, so that all sixteen ports write one bank in the same 8-cycle window, and the next bank in the
  // next window, for as long as they run.
  task automatic out_of_step_cases();
    int gap[PORTS];
    int dst[PORTS];
    int frames[3];
    int pins[3][2];
    bit given;
    frames = '{100, 240, 100};
    given = 0;
    given |= $value$plusargs("step_frames_a=%d", frames[0]);
    given |= $value$plusargs("step_frames_b=%d", frames[1]);
    given |= $value$plusargs("step_frames_c=%d", frames[2]);
    // The idle cycles are pinned at the default frame counts only
    pins = '{'{1, 0}, '{15, 0}, '{20, 31}};
    if (given)
      pins = '{'{-1, -1}, '{-1, -1}, '{-1, -1}};
    out_of_step_case("first permutation", '{6, 2, 0, 7, 5, 4, 13, 8, 14, 10, 15, 9, 11, 1, 12, 3},
                     '{48, 30, 4, 25, 40, 19, 52, 7, 1, 19, 12, 57, 31, 57, 38, 55}, frames[0], pins[0]);
    out_of_step_case("second permutation", '{12, 10, 14, 11, 13, 8, 2, 1, 15, 4, 6, 7, 9, 0, 3, 5},
                     '{57, 35, 23, 50, 49, 62, 43, 2, 11, 23, 39, 22, 50, 39, 56, 30}, frames[1], pins[1]);
    for (int p = 0; p < PORTS; p++) begin
      gap[p] = 8 * (p % 8) + p / 8;
      dst[p] = (p + 5) % PORTS;
    end
    out_of_step_case("one bank a window", dst, gap, frames[2], pins[2]);
  endtask

  initial begin
    model = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("max_cycles=%d", max_cycles))
      max_cycles = 200000;
    model.verbose = $test$plusargs("verbose");
    if ($value$plusargs("max_errors=%d", model.max_errors))
      note($sformatf("stopping after %0d failures", model.max_errors));
    vl_verify = $test$plusargs("vl_verify");
    void'($urandom(seed));
    for (int p = 0; p < PORTS; p++) begin
      tx_stall[p] = 0;
      rx_cur[p] = null;
    end
    latency_max = 0;
    underrun_seen = 0;
    vl_forget();
    new_masks();
    $display("run %s, seed %0d", test_name, seed);
    case (test_name)
      "basic": test_basic();
      "drops": test_drops();
      "policer": test_policer();
      "workload": test_workload(64);
      "line65": test_line65();
      "mcast": test_mcast();
      "mcast_rate": test_mcast_rate();
      "stall": test_stall();
      "mixed": test_mixed();
      "mixed_start": test_mixed_start();
      "grant": test_grant();
      "bist": test_bist();
      "resets": test_resets();
      "rstphase": test_rstphase();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
