module tone_engine_tb;
  import tone_model_pkg::*;
  import tone_bench_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SEGMENTS = 64;
  localparam int HIST_WAIT = 12;        // cycles from an SOF acceptance to a settled idle bank
  localparam int APB_TIMEOUT = 400;     // pclk cycles
  localparam int REGISTER_WAITS = 5;
  localparam int HIST_READ_WAITS = 7;
  localparam int ERRORS_SHOWN = 25;
  localparam int NO_OFFSET = -1000;

  // RUN SETTINGS
  string test_name = "workload";
  int    seed = 1;
  real   period_ns = 0.941;
  real   clk_period = 0.941;
  real   clk_high_ns = 0.470;
  real   clk_low_ns = 0.471;
  real   pclk_period = 5.0;
  real   pclk_phase = 1.3;
  real   watchdog_us = 500.0;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // PIXEL INPUT
  logic [47:0] pix_tdata = '0;
  logic        pix_tvalid = 1'b0;
  logic        pix_tuser = 1'b0;
  logic        pix_tlast = 1'b0;
  wire         pix_tready;

  // WRITER PORTS
  wire [31:0] out0_tdata, out1_tdata;
  wire        out0_tvalid, out1_tvalid;
  wire        out0_tuser, out1_tuser;
  wire        out0_tlast, out1_tlast;

  // APB AND TEST PORTS
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [13:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         apb_irq;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  tone_engine dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .pclk               (pclk),
    .presetn            (presetn),
    .s_axis_pix_tdata   (pix_tdata),
    .s_axis_pix_tvalid  (pix_tvalid),
    .s_axis_pix_tready  (pix_tready),
    .s_axis_pix_tuser   (pix_tuser),
    .s_axis_pix_tlast   (pix_tlast),
    .m_axis_out0_tdata  (out0_tdata),
    .m_axis_out0_tvalid (out0_tvalid),
    .m_axis_out0_tuser  (out0_tuser),
    .m_axis_out0_tlast  (out0_tlast),
    .m_axis_out1_tdata  (out1_tdata),
    .m_axis_out1_tvalid (out1_tvalid),
    .m_axis_out1_tuser  (out1_tuser),
    .m_axis_out1_tlast  (out1_tlast),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .apb_irq            (apb_irq),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // CASE DATA
  bit [63:0] lut_case[NODE_COUNT];
  bit [9:0]  curve_case[4 * CURVE_COUNT * (SEGMENTS + 1)];
  bit [10:0] matrix_case[8 * 9];
  bit [63:0] histogram_list[64];
  bit [63:0] short_list[64];
  int        bin_low[BIN_COUNT];
  int        bin_high[BIN_COUNT];
  int        identity[9] = '{256, 0, 0, 0, 256, 0, 0, 0, 256};

  // MODEL STATE
  tone_regs     regs;
  tone_lut      lut;
  tone_hist     hist;
  lut_change    lut_changes[$];
  commit_record commits[$];
  write_window  irq_clears[$];
  write_window  enable_changes[$];
  pixel_entry   out_queue0[$];
  pixel_entry   out_queue1[$];
  frame_stats   stats[int];
  tone_params   frame_alt;
  tone_params   race_old;
  commit_record commit_flying;         // COMMIT write under way
  commit_record commit_waiting;        // completed, its token not yet taken
  commit_record commit_racing;         // met an SOF pixel while under way
  int           race_groups[$];
  int           frame_token[int];      // 1 took a token, 0 not, -g raced in group g
  int           frame_group = 0;
  bit           token_waiting = 1'b0;
  bit           commit_in_flight = 1'b0;
  bit           race_open = 1'b0;
  int           group_count = 0;
  int           lut_change_count = 0;
  int           commit_choice[int];
  int           lut_choice[int];

  // MONITOR STATE
  longint  cycle = 0;
  bit      checking = 1'b0;
  bit      tready_known = 1'b0;
  bit      core_in_reset = 1'b0;
  realtime rst_change_time = 0.0;
  realtime presetn_change_time = 0.0;
  realtime core_reset_time = -1.0e9;
  realtime rst_rise_time = -1.0e9;
  realtime presetn_rise_time = -1.0e9;
  int      edges_since_rst_change = 0;
  logic    rst_n_at_edge = 1'b0;
  bit      input_taken = 1'b0;
  int      frame_in = -1;
  int      accepted = 0;
  int      max_latency[2] = '{0, 0};
  realtime traffic_start = -1.0;
  realtime traffic_end = -1.0;

  // BENCH STATE
  int  errors = 0;
  int  pixels_checked = 0;
  int  reads_checked = 0;
  int  bins_checked = 0;
  int  accesses = 0;
  int  max_waits[2] = '{0, 0};
  bit  read_busy = 1'b0;
  bit  traffic_stop = 1'b0;
  bit  streaming = 1'b0;
  bit  traffic_running = 1'b0;
  bit  short_stream_stop = 1'b0;
  int  walk = 2048;

  // REPORTING
  function automatic void fail(string message);
    errors++;
    if (errors <= ERRORS_SHOWN)
      $display("ERROR %0.3f ns test=%s seed=%0d: %s", $realtime, test_name, seed, message);
  endfunction

  function automatic string hex_pixel(bit [31:0] value);
    return $sformatf("%08h (R %0d G %0d B %0d)", value, value[9:0], value[19:10], value[29:20]);
  endfunction

  // CLOCK TIMES
  function automatic realtime next_clk_rise(realtime t);
    longint count;
    count = longint'($ceil((t - clk_low_ns) / clk_period));
    return clk_low_ns + count * clk_period;
  endfunction

  function automatic bit near_pclk_rise(realtime t, real margin);
    real phase;
    phase = (t - pclk_phase) - $floor((t - pclk_phase) / pclk_period) * pclk_period;
    return phase < margin || phase > pclk_period - margin;
  endfunction

  function automatic bit near_clk_rise(realtime t, real margin);
    real phase;
    phase = (t - clk_low_ns) - $floor((t - clk_low_ns) / clk_period) * clk_period;
    return phase < margin || phase > clk_period - margin;
  endfunction

  // A time after t that is clear of the rising edges of both clocks.
  function automatic realtime between_clocks(realtime t);
    realtime rise;
    rise = next_clk_rise(t);
    if (!near_pclk_rise(rise + 0.27 * clk_period, 0.2)) return rise + 0.27 * clk_period;
    return rise + 0.74 * clk_period;
  endfunction

  // PIXEL CHOICE
  function automatic int exp_value(int log_code);
    int exponent, fraction;
    if (log_code <= 0) return 0;
    if (log_code >= 4096) return 65535;
    exponent = log_code >> 8;
    fraction = log_code & 255;
    return clip(((256 + fraction) << exponent) >> 8, 0, 65535);
  endfunction

  function automatic bit [47:0] natural_pixel();
    int roll, channel[3];
    roll = $urandom_range(255);
    if (roll == 0) return 48'hFFFF_FFFF_FFFF;
    if (roll == 1) return 48'h0;
    if (roll < 6) return {$urandom, $urandom};
    walk = clip(walk + $urandom_range(64) - 32, 0, 4095);
    if ($urandom_range(63) == 0) walk = $urandom_range(4095);
    for (int c = 0; c < 3; c++)
      channel[c] = exp_value(walk + $urandom_range(320) - 160);
    return {channel[2][15:0], channel[1][15:0], channel[0][15:0]};
  endfunction

  function automatic void build_bin_table();
    foreach (bin_low[b]) begin
      bin_low[b] = -1;
      bin_high[b] = -1;
    end
    for (int value = 0; value < 65536; value++) begin
      int bin = histogram_bin(shaper(value));
      if (bin_low[bin] < 0) bin_low[bin] = value;
      bin_high[bin] = value;
    end
  endfunction

  // Gray pixels with the identity matrix land in the bin of their value.
  // A small tint is tried first to vary the LUT corners.
  function automatic bit [47:0] pixel_in_bin(int bin);
    int target, value, red, blue;
    bit [47:0] tinted;
    target = bin;
    while (bin_low[target] < 0) target = (target + 1) % BIN_COUNT;
    value = bin_low[target] + int'($urandom_range(bin_high[target] - bin_low[target]));
    red = clip(value + int'($urandom_range(value / 32 + 1)) - value / 64, 0, 65535);
    blue = clip(value + int'($urandom_range(value / 32 + 1)) - value / 64, 0, 65535);
    tinted = {blue[15:0], value[15:0], red[15:0]};
    if (pixel_bin(identity, tinted) == target) return tinted;
    return {value[15:0], value[15:0], value[15:0]};
  endfunction

  // A value whose shaped code has node index node (0 to 7).
  function automatic int value_near_node(int node);
    int low, high;
    if (node == 0) return $urandom_range(3);
    low = 1 << (2 * node);
    high = (node == 7) ? 65535 : (1 << (2 * node + 2)) - 1;
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic bit [47:0] pixel_near_node(int nr, int ng, int nb);
    int node[3], value[3];
    node = '{nr, ng, nb};
    for (int c = 0; c < 3; c++)
      value[c] = value_near_node(clip(node[c] - int'($urandom_range(1)), 0, 7));
    return {value[2][15:0], value[1][15:0], value[0][15:0]};
  endfunction

  // MODEL TIME LINES
  function automatic int pending_mask(realtime start, realtime done);
    int mask = 0;
    bit surely_set = 0;
    foreach (commits[i]) begin
      if (commits[i].start > done || commits[i].clear_max < start) continue;
      mask |= 2;
      if (commits[i].done <= start && done < commits[i].clear_min) surely_set = 1;
    end
    if (!surely_set) mask |= 1;
    return mask;
  endfunction

  function automatic int flag_at(realtime t);
    write_window clear = null;
    realtime after;
    bit set = 0, maybe = 0;
    after = core_reset_time;
    foreach (irq_clears[i])
      if (irq_clears[i].start <= t) clear = irq_clears[i];
    if (clear != null) begin
      if (t <= clear.done) return 3;
      after = clear.done;
    end
    foreach (hist.frames[i]) begin
      realtime swap;
      if (hist.frames[i].number < 0) continue;
      swap = hist.frames[i].idle_from;
      if (clear != null && swap >= clear.start - clk_period && swap <= clear.done + clk_period)
        maybe = 1;
      else if (swap > after + clk_period && swap < t - clk_period) set = 1;
      else if (swap >= t - clk_period && swap <= t + clk_period) maybe = 1;
    end
    if (set) return 2;
    if (maybe) return 3;
    return 1;
  endfunction

  function automatic int flag_mask(realtime start, realtime done);
    int mask;
    mask = flag_at(start) | flag_at(done);
    foreach (hist.frames[i])
      if (hist.frames[i].number >= 0 && hist.frames[i].idle_from >= start &&
          hist.frames[i].idle_from <= done) mask |= 2;
    return mask;
  endfunction

  function automatic int enable_at(realtime t);
    write_window last = null;
    if (enable_changes.size() == 0) return regs.irq_enable[0] ? 2 : 1;
    if (enable_changes[0].start > t) return enable_changes[0].old_value ? 2 : 1;
    foreach (enable_changes[i])
      if (enable_changes[i].start <= t) last = enable_changes[i];
    if (t <= last.done) return (last.old_value ? 2 : 1) | (last.new_value ? 2 : 1);
    return last.new_value ? 2 : 1;
  endfunction

  function automatic int irq_mask(realtime start, realtime done);
    int flag, enable, level = 0;
    flag = flag_mask(start, done);
    enable = enable_at(start) | enable_at(done);
    foreach (enable_changes[i])
      if (enable_changes[i].start <= done && enable_changes[i].done >= start) enable = 3;
    if ((flag & 2) && (enable & 2)) level |= 2;
    if ((flag & 1) || (enable & 1)) level |= 1;
    return level;
  endfunction

  function automatic void prune_records();
    while (lut_changes.size() > 1 && lut_changes[0].done + 40 * clk_period < $realtime)
      void'(lut_changes.pop_front());
    while (commits.size() > 8) void'(commits.pop_front());
    while (irq_clears.size() > 8) void'(irq_clears.pop_front());
    while (enable_changes.size() > 8) void'(enable_changes.pop_front());
  endfunction

  // Everything that rst_n clears, at the edge where it acts.
  function automatic void core_reset_model();
    regs.reset_core();
    hist.reset($realtime);
    commits.delete();
    irq_clears.delete();
    enable_changes.delete();
    token_waiting = 0;
    commit_in_flight = 0;
    commit_flying = null;
    commit_waiting = null;
    commit_racing = null;
    race_open = 0;
    frame_alt = null;
    frame_group = 0;
    core_reset_time = $realtime;
  endfunction

  function automatic void start_checking(bit forget_all);
    if (forget_all) begin
      regs = new(SEGMENTS);
      lut = new();
      lut_changes.delete();
    end
    core_reset_model();
    out_queue0.delete();
    out_queue1.delete();
    checking = 1;
  endfunction

  // COMMIT TOKEN
  // A COMMIT that has completed goes with the next SOF pixel. One still in
  // flight may or may not, so that frame takes either parameter set, and one
  // set for all its pixels. Pending is last seen set at edge A + 17 of a
  // token accepted at edge A.
  function automatic void carry_token();
    realtime now = $realtime;
    realtime clear = now + (PIPE_LATENCY + 1) * clk_period + 0.1;
    frame_alt = null;
    frame_group = 0;
    frame_token[frame_in] = 0;
    if (token_waiting) begin
      regs.take_token();
      token_waiting = 0;
      commit_waiting.clear_min = clear;
      commit_waiting.clear_max = clear;
      frame_token[frame_in] = 1;
    end else if (commit_in_flight) begin
      if (!race_open) begin
        race_old = regs.active;
        commit_racing = commit_flying;
        commit_racing.clear_min = clear;
        race_groups.delete();
      end
      frame_alt = race_old;
      regs.take_token();
      frame_group = ++group_count;
      race_groups.push_back(frame_group);
      race_open = 1;
      frame_token[frame_in] = -frame_group;
    end else if (race_open) begin
      regs.take_token();
      race_open = 0;
      commit_racing.clear_max = clear;
    end
  endfunction

  // Whether the SOF pixel of a frame took a token, as its pixels showed: 1,
  // 0, or -1 where no pixel told the two sets apart.
  function automatic int took_token(int frame);
    int group;
    if (!frame_token.exists(frame)) return -1;
    if (frame_token[frame] >= 0) return frame_token[frame];
    group = -frame_token[frame];
    return commit_choice.exists(group) ? commit_choice[group] : -1;
  endfunction

  function automatic void drop_commit(commit_record record);
    for (int i = 0; i < commits.size(); i++)
      if (commits[i] == record) begin
        commits.delete(i);
        break;
      end
  endfunction

  // The COMMIT that raced an SOF pixel was refused, so those frames kept the
  // old set.
  function automatic void refuse_race();
    foreach (race_groups[i]) begin
      if (commit_choice.exists(race_groups[i]) && commit_choice[race_groups[i]] == 1)
        fail("a refused COMMIT changed the parameters of a frame");
      commit_choice[race_groups[i]] = 0;
    end
    regs.active = race_old;
    race_open = 0;
  endfunction

  // Accesses near a core reset may complete with PSLVERR: the APB side
  // sees the core in reset for up to four pclk cycles after rst_n rises.
  function automatic bit core_reset_near(realtime start);
    return rst_n !== 1'b1 || core_in_reset || core_reset_time >= start - clk_period ||
           start < rst_rise_time + 4 * pclk_period;
  endfunction

  // INPUT MONITOR
  task automatic sample_input();
    pixel_entry entry;
    int bin, other_bin;
    if (!checking || pix_tvalid !== 1'b1 || pix_tready !== 1'b1) return;
    entry = new();
    entry.accept_cycle = cycle;
    entry.accept_time = $realtime;
    entry.pixel = pix_tdata;
    entry.sof = pix_tuser;
    entry.eol = pix_tlast;
    entry.number = accepted++;

    // frame and commit token
    if (pix_tuser) begin
      frame_in++;
      stats[frame_in] = new();
      stats[frame_in].gapless = 1;
      stats[frame_in].first_cycle = '{-1, -1};
      carry_token();
    end else if (stats.exists(frame_in) && stats[frame_in].last_accept != cycle - 1) begin
      stats[frame_in].gapless = 0;
    end
    if (stats.exists(frame_in)) begin
      stats[frame_in].last_accept = cycle;
      stats[frame_in].inputs++;
    end
    entry.frame = frame_in;

    if (frame_group != 0) begin
      entry.params[0] = frame_alt;
      entry.params[1] = regs.active;
      entry.param_count = 2;
      entry.commit_group = frame_group;
    end else begin
      entry.params[0] = regs.active;
      entry.param_count = 1;
    end

    // histogram, at the pixel's H0 edge
    bin = pixel_bin(entry.params[0].matrix, entry.pixel);
    other_bin = (entry.param_count == 2) ? pixel_bin(entry.params[1].matrix, entry.pixel) : bin;
    hist.add_pixel(entry.sof, bin, bin == other_bin, $realtime + 7 * clk_period);

    out_queue0.push_back(entry);
    out_queue1.push_back(entry);
  endtask

  // OUTPUT MONITOR
  // The LUT version is chosen at output time, when every node write that
  // could meet the pixel's read edge has at least started.
  function automatic void evaluate(pixel_entry entry);
    realtime read_time;
    tone_lut version[2];
    int version_count = 1;
    read_time = entry.accept_time + 7 * clk_period;
    version[0] = lut;
    entry.lut_group = 0;
    foreach (lut_changes[i]) begin
      if (read_time > lut_changes[i].done + clk_period) continue;
      version[0] = lut_changes[i].old_version;
      if (read_time >= lut_changes[i].start) begin
        version[1] = lut_changes[i].new_version;
        version_count = 2;
        entry.lut_group = lut_changes[i].id;
      end
      break;
    end

    entry.alternative_count = 0;
    entry.data_known = 1;
    for (int p = 0; p < entry.param_count; p++)
      for (int v = 0; v < version_count; v++) begin
        bit [31:0] port0, port1;
        int bin, a;
        a = entry.alternative_count;
        entry.alternative_count++;
        if (!render_pixel(entry.params[p], version[v], SEGMENTS, entry.pixel, port0, port1, bin))
          entry.data_known = 0;
        entry.expected[a][0] = port0;
        entry.expected[a][1] = port1;
        entry.param_of[a] = p;
        entry.lut_of[a] = v;
      end
    entry.mask = (1 << entry.alternative_count) - 1;
    entry.evaluated = 1;
  endfunction

  function automatic void check_output(int port);
    pixel_entry entry;
    bit [31:0] data;
    bit user, last;
    int match = 0, latency, params_seen = 0, versions_seen = 0;
    data = port ? out1_tdata : out0_tdata;
    user = port ? out1_tuser : out0_tuser;
    last = port ? out1_tlast : out0_tlast;
    if ((port ? out_queue1.size() : out_queue0.size()) == 0) begin
      fail($sformatf("port %0d tvalid with no pixel in flight (data %08h)", port, data));
      return;
    end
    entry = port ? out_queue1.pop_front() : out_queue0.pop_front();
    entry.out_cycle[port] = cycle;
    latency = int'(cycle - entry.accept_cycle);
    if (latency > max_latency[port]) max_latency[port] = latency;
    if (latency != PIPE_LATENCY)
      fail($sformatf("port %0d pixel %0d came %0d cycles after acceptance, not %0d",
                     port, entry.number, latency, PIPE_LATENCY));
    if (port == 1 && entry.out_cycle[0] != 0 && entry.out_cycle[0] != cycle)
      fail($sformatf("pixel %0d left port 0 at cycle %0d and port 1 at cycle %0d",
                     entry.number, entry.out_cycle[0], cycle));
    if (user !== entry.sof || last !== entry.eol)
      fail($sformatf("port %0d pixel %0d tuser/tlast %b%b, expected %b%b",
                     port, entry.number, user, last, entry.sof, entry.eol));

    if (stats.exists(entry.frame)) begin
      if (stats[entry.frame].first_cycle[port] < 0) stats[entry.frame].first_cycle[port] = cycle;
      stats[entry.frame].last_cycle[port] = cycle;
      stats[entry.frame].outputs[port]++;
    end

    if (!entry.evaluated) evaluate(entry);
    if (!entry.data_known) return;
    pixels_checked++;
    for (int a = 0; a < entry.alternative_count; a++)
      if (entry.expected[a][port] === data) match |= 1 << a;
    if (match == 0) begin
      fail($sformatf("port %0d pixel %0d of frame %0d (input %012h, SOF %0b) is %s, expected %s%s",
                     port, entry.number, entry.frame, entry.pixel, entry.sof, hex_pixel(data),
                     hex_pixel(entry.expected[0][port]),
                     entry.alternative_count > 1 ?
                       $sformatf(" or %s", hex_pixel(entry.expected[entry.alternative_count-1][port])) : ""));
      return;
    end
    entry.mask &= match;
    if (entry.mask == 0) begin
      fail($sformatf("pixel %0d shows one version on port 0 and another on port 1", entry.number));
      return;
    end
    for (int a = 0; a < entry.alternative_count; a++)
      if (entry.mask & (1 << a)) begin
        params_seen |= 1 << entry.param_of[a];
        versions_seen |= 1 << entry.lut_of[a];
      end

    // a frame takes one parameter set
    if (entry.param_count == 2) begin
      if (commit_choice.exists(entry.commit_group)) begin
        if (!(params_seen & (1 << commit_choice[entry.commit_group])))
          fail($sformatf("frame %0d mixes the old and new parameter sets at pixel %0d",
                         entry.frame, entry.number));
      end else if (params_seen != 3) commit_choice[entry.commit_group] = (params_seen == 2);
    end

    // a node is old until it is new
    if (entry.lut_group != 0) begin
      if (lut_choice.exists(entry.lut_group) && versions_seen == 1)
        fail($sformatf("pixel %0d read the old node after an earlier pixel read the new one",
                       entry.number));
      else if (versions_seen == 2) lut_choice[entry.lut_group] = 1;
    end
  endfunction

  function automatic void sample_outputs();
    logic valid;
    if (!checking) return;
    for (int port = 0; port < 2; port++) begin
      valid = port ? out1_tvalid : out0_tvalid;
      if (valid !== 1'b0 && valid !== 1'b1) fail($sformatf("port %0d tvalid is %b", port, valid));
      else if (valid) check_output(port);
    end
  endfunction

  // tready must fall at the second clk edge after rst_n falls and rise at
  // the second edge after it rises, one edge later when rst_n moved within
  // 100 ps of an edge.
  function automatic void check_ready();
    bit expected, either;
    either = near_clk_rise(rst_change_time, 0.1) && edges_since_rst_change == 3;
    expected = (rst_n === 1'b1) ? (edges_since_rst_change >= 3) : (edges_since_rst_change <= 2);
    if (tready_known && !either && pix_tready !== expected)
      fail($sformatf("tready is %b, expected %b at edge %0d after rst_n went %b",
                     pix_tready, expected, edges_since_rst_change, rst_n));
    if (tready_known && either && pix_tready !== 1'b0 && pix_tready !== 1'b1)
      fail($sformatf("tready is %b", pix_tready));
    if (rst_n === 1'b0 && edges_since_rst_change >= 3) tready_known = 1;

    // the valid flops clear one edge after tready falls
    if (checking && rst_n === 1'b0 && pix_tready === 1'b0 && !core_in_reset) begin
      core_in_reset = 1;
      out_queue0.delete();
      out_queue1.delete();
      core_reset_model();
    end
    if (pix_tready === 1'b1) core_in_reset = 0;
  endfunction

  // RESET DRIVERS
  function automatic void set_rst_n(logic level);
    rst_n = level;
    rst_change_time = $realtime;
    if (level === 1'b1) rst_rise_time = $realtime;
  endfunction

  function automatic void set_presetn(logic level);
    presetn = level;
    presetn_change_time = $realtime;
    if (level === 1'b1) presetn_rise_time = $realtime;
  endfunction

  // Edges are counted from the first one that sees the new rst_n level.
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst_n !== rst_n_at_edge) begin
      rst_n_at_edge = rst_n;
      edges_since_rst_change = 1;
    end else
      edges_since_rst_change = edges_since_rst_change + 1;
    input_taken = pix_tvalid === 1'b1 && pix_tready === 1'b1;
    sample_outputs();
    check_ready();
    sample_input();
  end

  // The interrupt is judged only where its level has been steady for long
  // enough to pass the pclk synchronizer.
  always @(posedge pclk) begin
    int mask;
    if (checking && presetn === 1'b1 && $realtime - presetn_change_time > 30.0) begin
      if (apb_irq !== 1'b0 && apb_irq !== 1'b1) fail($sformatf("apb_irq is %b", apb_irq));
      else if (rst_n === 1'b1 && $realtime - rst_change_time > 40.0 &&
               $realtime - core_reset_time > 40.0) begin
        mask = irq_mask($realtime - 25.0, $realtime);
        if (mask == 1 && apb_irq !== 1'b0) fail("apb_irq is high with the flag or the enable clear");
        if (mask == 2 && apb_irq !== 1'b1) fail("apb_irq is low with the flag and the enable set");
      end
    end
    if (checking && presetn === 1'b1 && $realtime - presetn_change_time > 30.0 &&
        ((apb_pready !== 1'b0 && apb_pready !== 1'b1) || (apb_pready === 1'b1 && apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1)))
      fail($sformatf("pready %b pslverr %b", apb_pready, apb_pslverr));
  end

`ifdef WHITE_BOX
  // CLOCK GATE PROBES
  // These checks reach nets inside the design, which the regular runs must
  // not do, so they are built only with WHITE_BOX defined. The gate-level
  // and mutant runs flatten the design, and none of these names exists there.
  localparam int GATE_COUNT = 48;
  localparam int H3_GATE = 47;

  wire [GATE_COUNT-1:0] gated_clock;
  int    gate_stage[GATE_COUNT];
  string gate_name[GATE_COUNT];
  int    gate_opened[GATE_COUNT];
  int    gate_closed[GATE_COUNT];

`define GATE_PROBE(index, stage, path) \
  assign gated_clock[index] = dut.path.gated_clk; \
  initial begin gate_stage[index] = stage; gate_name[index] = `"path`"; end

  `GATE_PROBE(0, 1, u_pixel_input.u_clock_gate)
  `GATE_PROBE(1, 2, u_color_matrix.g_gate[2].u_clock_gate)
  `GATE_PROBE(2, 3, u_color_matrix.g_gate[3].u_clock_gate)
  `GATE_PROBE(3, 4, u_color_matrix.g_gate[4].u_clock_gate)
  `GATE_PROBE(4, 5, u_luma_weight.u_clock_gate)
  `GATE_PROBE(5, 5, g_shaper[0].u_log2_shaper.g_gate[0].u_clock_gate)
  `GATE_PROBE(6, 5, g_shaper[1].u_log2_shaper.g_gate[0].u_clock_gate)
  `GATE_PROBE(7, 5, g_shaper[2].u_log2_shaper.g_gate[0].u_clock_gate)
  `GATE_PROBE(8, 6, g_shaper[0].u_log2_shaper.g_gate[1].u_clock_gate)
  `GATE_PROBE(9, 6, g_shaper[1].u_log2_shaper.g_gate[1].u_clock_gate)
  `GATE_PROBE(10, 6, g_shaper[2].u_log2_shaper.g_gate[1].u_clock_gate)
  `GATE_PROBE(11, 6, u_luma_shaper.g_gate[0].u_clock_gate)
  `GATE_PROBE(12, 7, u_luma_shaper.g_gate[1].u_clock_gate)
  `GATE_PROBE(13, 7, u_lut_address.u_clock_gate)
  `GATE_PROBE(14, 8, u_lut_banks.u_stage8_gate)
  `GATE_PROBE(15, 8, u_histogram.u_h0_gate)
  `GATE_PROBE(16, 9, u_lut_banks.u_stage9_gate)
  `GATE_PROBE(17, 9, u_lut_banks.g_read[0].u_clock_gate)
  `GATE_PROBE(18, 9, u_lut_banks.g_read[1].u_clock_gate)
  `GATE_PROBE(19, 9, u_lut_banks.g_read[2].u_clock_gate)
  `GATE_PROBE(20, 9, u_lut_banks.g_read[3].u_clock_gate)
  `GATE_PROBE(21, 9, u_lut_banks.g_read[4].u_clock_gate)
  `GATE_PROBE(22, 9, u_lut_banks.g_read[5].u_clock_gate)
  `GATE_PROBE(23, 9, u_lut_banks.g_read[6].u_clock_gate)
  `GATE_PROBE(24, 9, u_lut_banks.g_read[7].u_clock_gate)
  `GATE_PROBE(25, 9, u_histogram.u_h1_gate)
  `GATE_PROBE(26, 10, u_corner_crossbar.u_clock_gate)
  `GATE_PROBE(27, 10, u_histogram.u_h2_gate)
  `GATE_PROBE(28, 11, g_rendition[0].u_tetra_interp.g_gate[11].u_clock_gate)
  `GATE_PROBE(29, 11, g_rendition[1].u_tetra_interp.g_gate[11].u_clock_gate)
  `GATE_PROBE(30, 12, g_rendition[0].u_tetra_interp.g_gate[12].u_clock_gate)
  `GATE_PROBE(31, 12, g_rendition[1].u_tetra_interp.g_gate[12].u_clock_gate)
  `GATE_PROBE(32, 13, g_rendition[0].u_tetra_interp.g_gate[13].u_clock_gate)
  `GATE_PROBE(33, 13, g_rendition[1].u_tetra_interp.g_gate[13].u_clock_gate)
  `GATE_PROBE(34, 14, g_rendition[0].g_curve[0].u_tone_curve.g_gate[14].u_clock_gate)
  `GATE_PROBE(35, 14, g_rendition[0].g_curve[1].u_tone_curve.g_gate[14].u_clock_gate)
  `GATE_PROBE(36, 14, g_rendition[0].g_curve[2].u_tone_curve.g_gate[14].u_clock_gate)
  `GATE_PROBE(37, 14, g_rendition[1].g_curve[0].u_tone_curve.g_gate[14].u_clock_gate)
  `GATE_PROBE(38, 14, g_rendition[1].g_curve[1].u_tone_curve.g_gate[14].u_clock_gate)
  `GATE_PROBE(39, 14, g_rendition[1].g_curve[2].u_tone_curve.g_gate[14].u_clock_gate)
  `GATE_PROBE(40, 15, g_rendition[0].g_curve[0].u_tone_curve.g_gate[15].u_clock_gate)
  `GATE_PROBE(41, 15, g_rendition[0].g_curve[1].u_tone_curve.g_gate[15].u_clock_gate)
  `GATE_PROBE(42, 15, g_rendition[0].g_curve[2].u_tone_curve.g_gate[15].u_clock_gate)
  `GATE_PROBE(43, 15, g_rendition[1].g_curve[0].u_tone_curve.g_gate[15].u_clock_gate)
  `GATE_PROBE(44, 15, g_rendition[1].g_curve[1].u_tone_curve.g_gate[15].u_clock_gate)
  `GATE_PROBE(45, 15, g_rendition[1].g_curve[2].u_tone_curve.g_gate[15].u_clock_gate)
  `GATE_PROBE(46, 16, u_output_crossbar.u_clock_gate)
  `GATE_PROBE(47, 11, u_histogram.u_h3_gate)
`undef GATE_PROBE

  // EXPECTED GATE STATE
  // A stage's gate passes an edge exactly where a pixel enters the stage or
  // the core reset acts, which the reset synchronizer's flop shows on tready.
  // H3 loads only from an H2 pixel that was not dropped at a swap, which
  // happens to the pixel leaving H1 when SOF pixels enter H0 on two edges in
  // a row.
  bit [16:1] stage_full = '0;           // a pixel was loaded at the last edge
  bit [16:1] stage_sof = '0;
  bit        h2_live = 1'b0;
  bit [16:1] entering;
  bit        entering_h3;
  bit        gate_model_known = 1'b0;
  longint    gate_edges = 0;

  function automatic void check_gates();
    bit expected;
    gate_edges++;
    for (int g = 0; g < GATE_COUNT; g++) begin
      expected = (g == H3_GATE) ? entering_h3 : entering[gate_stage[g]];
      if (gated_clock[g] === 1'b1) gate_opened[g]++;
      else gate_closed[g]++;
      if (gated_clock[g] === 1'b1 && !expected)
        fail($sformatf("stage %0d clock gate %s passed an edge with the stage idle and no reset at cycle %0d",
                       gate_stage[g], gate_name[g], cycle));
      else if (gated_clock[g] !== 1'b1 && expected)
        fail($sformatf("stage %0d clock gate %s blocked an edge that loads the stage at cycle %0d",
                       gate_stage[g], gate_name[g], cycle));
    end
  endfunction

  // The gated clock is sampled in the middle of the high phase, where it
  // is high exactly when its gate passed the edge.
  always @(posedge clk) begin
    bit reset_edge, take, dropped;
    reset_edge = pix_tready !== 1'b1;
    take = pix_tvalid === 1'b1 && pix_tready === 1'b1;
    dropped = stage_full[7] && stage_sof[7] && stage_full[8] && stage_sof[8];
    entering = reset_edge ? '1 : {stage_full[15:1], take};
    entering_h3 = reset_edge || h2_live;
    h2_live = !reset_edge && stage_full[9] && !dropped;
    stage_full = reset_edge ? '0 : {stage_full[15:1], take};
    stage_sof = reset_edge ? '0 : {stage_sof[15:1], take && pix_tuser === 1'b1};
    if (reset_edge) gate_model_known = 1'b1;
    #(clk_high_ns / 2.0);
    if (checking && gate_model_known) check_gates();
  end

  // Every gate must have been seen both ways, or the check saw nothing.
  function automatic void gate_summary();
    int never = 0;
    for (int g = 0; g < GATE_COUNT; g++)
      if (gate_opened[g] == 0 || gate_closed[g] == 0) begin
        never++;
        fail($sformatf("clock gate %s was open on %0d and closed on %0d edges", gate_name[g],
                       gate_opened[g], gate_closed[g]));
      end
    $display("clock gates: %0d checked on %0d edges, %0d never seen both open and closed",
             GATE_COUNT, gate_edges, never);
  endfunction

  // BIN WRAP
  // A bin's count is written straight into its macro word, and the model
  // takes the same count. The preload shows only in a bin whose valid flop
  // is set, and only while no pixel of the bank is in the loop.
  function automatic void preload_bin(int bank, int bin, bit [31:0] count);
    bit [63:0] word;
    word = bank ? dut.u_histogram.u_hist_bank1.u_macro.memory[bin / 2]
                : dut.u_histogram.u_hist_bank0.u_macro.memory[bin / 2];
    word[32 * (bin % 2) +: 32] = count;
    if (bank) dut.u_histogram.u_hist_bank1.u_macro.memory[bin / 2] = word;
    else dut.u_histogram.u_hist_bank0.u_macro.memory[bin / 2] = word;
    hist.count[bank][bin] = count;
  endfunction

  // Each wrap leaves 0 in bins 0 and 2 and 1 in bin 1.
  task automatic read_wrapped_bins(int bin[4]);
    bit [31:0] value;
    for (int i = 0; i < 3; i++) begin
      read_reg(ADDR_HIST + 14'(4 * bin[i]), value, 1'b1);
      if (value != (i == 1 ? 1 : 0))
        fail($sformatf("bin %0d reads %0d after the wrap, expected %0d", bin[i], value, i == 1 ? 1 : 0));
    end
  endtask

  // One frame in the active bank. A pixel in each of bins 0 to 2 sets its
  // valid flop, then the bins are preloaded and wrap through the macro read
  // (bin 0), the H3 forward (bin 2) and the H2 forward (bin 1). The bin 1
  // run ends the frame, and the next frame's SOF pixel follows it in the
  // same bin. The idle bank is read while the loop is empty.
  task automatic wrap_frame(bit [47:0] pixel[4], int bin[4], bit wrapped_before);
    bit [31:0] value;
    int bank;
    send_pixel(pixel[1], 1'b1, 1'b0);
    send_pixel(pixel[0], 1'b0, 1'b0);
    send_pixel(pixel[2], 1'b0, 1'b1);
    idle_input(HIST_WAIT);
    if (wrapped_before) read_wrapped_bins(bin);
    else for (int i = 0; i < 3; i++) read_reg(ADDR_HIST + 14'(4 * bin[i]), value, 1'b1);

    @(negedge clk);
    bank = hist.active_bank;
    preload_bin(bank, bin[0], 32'hFFFF_FFFF);
    preload_bin(bank, bin[1], 32'hFFFF_FFFE);
    preload_bin(bank, bin[2], 32'hFFFF_FFFE);

    send_pixel(pixel[0], 1'b0, 1'b0);
    idle_input(4);
    send_pixel(pixel[2], 1'b0, 1'b0);
    send_pixel(pixel[3], 1'b0, 1'b0);
    send_pixel(pixel[2], 1'b0, 1'b0);
    idle_input(4);
    for (int i = 0; i < 3; i++) send_pixel(pixel[1], 1'b0, i == 2);
  endtask

  // Three frames put the wrap in both banks.
  task automatic bin_wrap();
    int target[4] = '{150, 151, 40, 90};
    bit [47:0] pixel[4];
    int bin[4];
    for (int i = 0; i < 4; i++) begin
      pixel[i] = pixel_in_bin(target[i]);
      bin[i] = pixel_bin(regs.active.matrix, pixel[i]);
      for (int j = 0; j < i; j++)
        if (bin[j] == bin[i]) fail($sformatf("wrap pixels %0d and %0d share bin %0d", j, i, bin[i]));
    end
    for (int f = 0; f < 3; f++) wrap_frame(pixel, bin, f > 0);
    send_pixel(pixel[3], 1'b1, 1'b1);
    idle_input(HIST_WAIT);
    read_wrapped_bins(bin);
    $display("bins %0d, %0d and %0d wrapped at 2^32 in both banks", bin[0], bin[1], bin[2]);
    drain();
  endtask
`endif

  // DRIVE PHASES
  // Inputs change in the low phase of their clock only. The simulator runs a
  // process woken by a rising edge before the flops of that edge, so a value
  // driven at the edge would be taken at once.
  function automatic realtime next_pclk_rise(realtime t);
    longint count;
    count = longint'($ceil((t - pclk_phase) / pclk_period));
    return pclk_phase + count * pclk_period;
  endfunction

  task automatic clk_low();
    if (clk !== 1'b0 || next_clk_rise($realtime) - $realtime < 0.1) @(negedge clk);
  endtask

  task automatic pclk_low();
    if (pclk !== 1'b0 || next_pclk_rise($realtime) - $realtime < 0.5) @(negedge pclk);
  endtask

  // APB MASTER
  task automatic apb_access(input bit write, input bit [13:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit error, output int waits,
                            output realtime start, output realtime done, output bit completed,
                            input int timeout = APB_TIMEOUT);
    completed = 0;
    read_data = 0;
    error = 0;
    waits = 0;
    pclk_low();
    while (presetn !== 1'b1) @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    start = $realtime;
    @(negedge pclk);
    if (presetn === 1'b1) begin
      apb_penable = 1'b1;
      forever begin
        @(negedge pclk);
        if (presetn !== 1'b1) break;
        waits++;
        if (apb_pready === 1'b1) begin
          completed = 1;
          read_data = apb_prdata;
          error = apb_pslverr;
          break;
        end
        if (waits >= timeout) break;
      end
    end

    // PREADY seen after edge k completes the transfer at edge k + 1
    if (completed) @(negedge pclk);
    done = $realtime;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    accesses++;
  endtask

  // CHECKED REGISTER ACCESS
  // The handshake bounds every access, whatever the pixel path does. The
  // request takes one pclk cycle to rise and up to three clk cycles to pass
  // its synchronizer, the core copies it and performs a register access in
  // two more (a histogram read in at most seven), the acknowledge takes two
  // pclk edges back and PREADY one more. That is 5 wait states for a register
  // and 7 for a histogram read.
  function automatic void check_waits(bit [13:0] address, int waits, realtime start);
    int limit;
    limit = (address >= ADDR_HIST && address < ADDR_HIST + 4 * BIN_COUNT) ? HIST_READ_WAITS : REGISTER_WAITS;
    limit += refuse_waits(start) - 1;
    if (waits > max_waits[limit == HIST_READ_WAITS]) max_waits[limit == HIST_READ_WAITS] = waits;
    if (waits > limit)
      fail($sformatf("access to %04h took %0d wait states, more than %0d", address, waits, limit));
  endfunction

  // An access that starts in the first cycle after presetn rises waits one
  // more cycle for the APB side's own reset to end.
  function automatic int refuse_waits(realtime start);
    return (start < presetn_rise_time + 2 * pclk_period) ? 2 : 1;
  endfunction

  task automatic serve_write(input bit [13:0] address, input bit [31:0] data, output bit error);
    int kind, allowed;
    bit [31:0] read_data;
    int waits;
    realtime start, done;
    bit completed;
    lut_change change = null;
    commit_record record = null;
    write_window clear = null, enable = null;
    kind = regs.classify(address, 1'b1, data);

    // effects that land somewhere inside the access
    if (kind == REG_PLAIN && address == ADDR_LUT_HDR) begin
      change = new();
      change.old_version = lut;
      change.new_version = lut.copy();
      change.new_version.write_node(regs.lut_r, regs.lut_g, regs.lut_b, regs.lut_sdr, data[29:0]);
      change.node = '{regs.lut_r, regs.lut_g, regs.lut_b};
      change.start = $realtime;
      change.done = NEVER;
      change.id = ++lut_change_count;
      lut_changes.push_back(change);
    end
    if (kind == REG_SHADOWED && address == ADDR_COMMIT && data[0]) begin
      record = new();
      record.start = $realtime;
      record.done = NEVER;
      record.clear_min = NEVER;
      record.clear_max = NEVER;
      commits.push_back(record);
      commit_flying = record;
      commit_in_flight = 1;
    end
    if (kind == REG_PLAIN && address == ADDR_IRQ_STATUS && data[0]) begin
      clear = new();
      clear.start = $realtime;
      clear.done = NEVER;
      irq_clears.push_back(clear);
    end
    if (kind == REG_PLAIN && address == ADDR_IRQ_ENABLE) begin
      enable = new();
      enable.start = $realtime;
      enable.done = NEVER;
      enable.old_value = regs.irq_enable[0];
      enable.new_value = data[0];
      enable_changes.push_back(enable);
    end

    apb_access(1'b1, address, data, read_data, error, waits, start, done, completed);
    if (!completed) begin
      fail($sformatf("write of %08h to %04h did not complete", data, address));
      error = 1;
    end

    case (kind)
      REG_UNMAPPED, REG_MISALIGNED, REG_READ_ONLY, REG_BAD_INDEX: allowed = 2;
      REG_SHADOWED: allowed = pending_mask(start, done);
      default: allowed = 1;
    endcase
    if (core_reset_near(start)) allowed |= 2;
    else if (completed) check_waits(address, waits, start);
    if (completed && !(allowed & (error ? 2 : 1)))
      fail($sformatf("write of %08h to %04h %s", data, address,
                     error ? "was refused with PSLVERR" : "completed without PSLVERR"));

    // A write that met a core reset was cleared by it, or never performed.
    // The LUT node has no reset, so it may hold either value.
    if (core_reset_time >= start - clk_period) begin
      if (change != null) begin
        change.new_version = lut.copy();
        change.new_version.forget_node(change.node);
        lut = change.new_version;
        change.done = done;
      end
      drop_commit(record);
      prune_records();
      return;
    end

    // land the effects
    if (change != null) begin
      if (error) change.new_version = change.old_version;
      else begin
        regs.apply_write(address, data, change.new_version);
        lut = change.new_version;
      end
      change.done = done;
    end else if (record != null) begin
      commit_in_flight = 0;
      if (error) begin
        drop_commit(record);
        if (race_open) refuse_race();
      end else begin
        record.done = done;
        if (!race_open) begin
          token_waiting = 1;
          commit_waiting = record;
        end
      end
    end else if (clear != null) begin
      if (error) void'(irq_clears.pop_back());
      else clear.done = done;
    end else if (enable != null) begin
      if (error) void'(enable_changes.pop_back());
      else begin
        enable.done = done;
        regs.apply_write(address, data, lut);
      end
    end else if (!error) begin
      if (address != ADDR_COMMIT && address != ADDR_IRQ_STATUS) regs.apply_write(address, data, lut);
    end
    prune_records();
  endtask

  task automatic write_reg(input bit [13:0] address, input bit [31:0] data);
    bit error;
    write_reg_result(address, data, error);
  endtask

  function automatic void check_read(bit [13:0] address, bit [31:0] value, realtime start,
                                     realtime done, bit exact_histogram);
    bit [31:0] expected;
    bit known;
    int mask, low, high;
    int unsigned candidates[$];
    realtime early, late;
    early = start - clk_period;
    late = done + clk_period;
    reads_checked++;
    if (regs.static_read(address, expected, known)) begin
      if (known && value !== expected)
        fail($sformatf("read of %04h gave %08h, expected %08h", address, value, expected));
      return;
    end
    if (address == ADDR_COMMIT || address == ADDR_STATUS) begin
      mask = pending_mask(start, done);
      if (!(mask & (value[0] ? 2 : 1)))
        fail($sformatf("read of %04h shows pending %0b", address, value[0]));
    end
    if (address == ADDR_COMMIT && value[31:1] != 0)
      fail($sformatf("COMMIT reads %08h", value));
    if (address == ADDR_STATUS || address == ADDR_FRAME_COUNT) begin
      hist.swap_range(early, late, low, high);
      if (address == ADDR_STATUS) begin
        if (value[31:2] != 0 || (low == high && value[1] != low[0]))
          fail($sformatf("STATUS reads %08h, idle bank %0d expected", value, low % 2));
      end else if (value[31:16] != 0 || !(value[15:0] == low[15:0] ||
               (high != low && (value[15:0] - low[15:0]) <= (high - low))))
        fail($sformatf("FRAME_COUNT reads %0d, expected %0d to %0d", value, low % 65536, high % 65536));
    end
    if (address == ADDR_IRQ_STATUS) begin
      mask = flag_mask(start, done);
      if (value[31:1] != 0 || !(mask & (value[0] ? 2 : 1)))
        fail($sformatf("IRQ_STATUS reads %08h", value));
    end
    if (address >= ADDR_HIST && address < ADDR_HIST + 4 * BIN_COUNT) begin
      int bin = int'(address - ADDR_HIST) >> 2;
      if (!hist.bin_candidates(bin, early, late, candidates)) return;
      if (exact_histogram && candidates.size() != 1)
        fail($sformatf("bin %0d was read across a swap", bin));
      if (!(value inside {candidates}))
        fail($sformatf("bin %0d reads %0d, expected %0d%s", bin, value, candidates[0],
                       candidates.size() > 1 ? $sformatf(" or %0d", candidates[$]) : ""));
      else bins_checked++;
    end
  endfunction

  task automatic serve_read(input bit [13:0] address, output bit [31:0] value,
                            input bit exact_histogram);
    int kind, waits;
    bit error, completed;
    realtime start, done;
    kind = regs.classify(address, 1'b0, 32'h0);
    apb_access(1'b0, address, 32'h0, value, error, waits, start, done, completed);
    if (!completed) begin
      fail($sformatf("read of %04h did not complete", address));
      return;
    end
    if (kind == REG_UNMAPPED || kind == REG_MISALIGNED) begin
      if (!error || value != 0)
        fail($sformatf("read of %04h gave %08h with PSLVERR %0b, expected zero with PSLVERR",
                       address, value, error));
      return;
    end
    if (error) begin
      if (!core_reset_near(start)) fail($sformatf("read of %04h was refused with PSLVERR", address));
      else if (value != 0) fail($sformatf("refused read of %04h gave %08h", address, value));
      return;
    end
    check_waits(address, waits, start);
    if (core_reset_time >= start - clk_period) return;
    check_read(address, value, start, done, exact_histogram);
  endtask

  // ACCESS SERVER
  // Checked accesses queue up for one server process, so the checking code is
  // built once rather than at every call.
  class apb_request;
    bit        write;
    bit [13:0] address;
    bit [31:0] data;
    bit        exact_histogram;
    bit [31:0] value;
    bit        error;
    bit        done;
  endclass

  apb_request apb_requests[$];
  event       apb_requested;
  event       apb_served;

  task automatic apb_server();
    apb_request request;
    forever begin
      if (apb_requests.size() == 0) @(apb_requested);
      if (apb_requests.size() == 0) continue;
      request = apb_requests.pop_front();
      if (request.write) serve_write(request.address, request.data, request.error);
      else serve_read(request.address, request.value, request.exact_histogram);
      request.done = 1;
      -> apb_served;
    end
  endtask

  task automatic queue_access(apb_request request);
    apb_requests.push_back(request);
    -> apb_requested;
    while (!request.done) @(apb_served);
  endtask

  task automatic write_reg_result(input bit [13:0] address, input bit [31:0] data, output bit error);
    apb_request request = new();
    request.write = 1'b1;
    request.address = address;
    request.data = data;
    queue_access(request);
    error = request.error;
  endtask

  task automatic read_reg(input bit [13:0] address, output bit [31:0] value,
                          input bit exact_histogram = 0);
    apb_request request = new();
    request.write = 1'b0;
    request.address = address;
    request.exact_histogram = exact_histogram;
    queue_access(request);
    value = request.value;
  endtask

  task automatic read_check(input bit [13:0] address);
    bit [31:0] value;
    read_reg(address, value);
  endtask

  task automatic wait_commit_clear();
    bit [31:0] value;
    repeat (100) begin
      read_reg(ADDR_COMMIT, value);
      if (value[0] == 1'b0) return;
    end
    fail("COMMIT stays pending");
  endtask

  // CONFIGURATION
  task automatic load_lut();
    write_reg(ADDR_LUT_INDEX, 32'h0);
    for (int n = 0; n < NODE_COUNT; n++) begin
      write_reg(ADDR_LUT_SDR, {2'b0, lut_case[n][29:0]});
      write_reg(ADDR_LUT_HDR, {2'b0, lut_case[n][59:30]});
    end
  endtask

  task automatic load_curves(int set);
    for (int c = 0; c < CURVE_COUNT; c++)
      for (int k = 0; k <= SEGMENTS; k++)
        write_reg(ADDR_CURVE + 14'(c * 512 + 4 * k),
                  {22'b0, curve_case[(set * CURVE_COUNT + c) * (SEGMENTS + 1) + k]});
  endtask

  task automatic load_matrix(int set);
    for (int i = 0; i < 9; i++)
      write_reg(ADDR_MATRIX + 14'(4 * i), {21'b0, matrix_case[set * 9 + i]});
  endtask

  task automatic configure(int curve_set, int matrix_set, int route);
    load_lut();
    load_curves(curve_set);
    load_matrix(matrix_set);
    write_reg(ADDR_ROUTE, route);
    write_reg(ADDR_COMMIT, 32'h1);
  endtask

  task automatic commit_set(int curve_set, int matrix_set, int route);
    wait_commit_clear();
    load_curves(curve_set);
    load_matrix(matrix_set);
    write_reg(ADDR_ROUTE, route);
    write_reg(ADDR_COMMIT, 32'h1);
  endtask

  // PIXEL DRIVER
  task automatic send_pixel(input bit [47:0] pixel, input bit sof, input bit eol);
    clk_low();
    pix_tdata = pixel;
    pix_tuser = sof;
    pix_tlast = eol;
    pix_tvalid = 1'b1;
    do @(negedge clk); while (!input_taken);
  endtask

  task automatic stop_input();
    clk_low();
    pix_tvalid = 1'b0;
  endtask

  task automatic idle_input(int cycles);
    if (cycles <= 0) return;
    clk_low();
    pix_tvalid = 1'b0;
    pix_tdata = {$urandom, $urandom};
    pix_tuser = $urandom_range(1);
    pix_tlast = $urandom_range(1);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic send_frame(ref bit [47:0] pixels[$], input int width, input int gap_percent = 0,
                            input int line_gap = 0);
    for (int i = 0; i < pixels.size(); i++) begin
      if (i > 0 && gap_percent > 0 && $urandom_range(99) < gap_percent)
        idle_input($urandom_range(3, 1));
      if (i > 0 && i % width == 0 && line_gap > 0) idle_input($urandom_range(line_gap));
      send_pixel(pixels[i], i == 0, (i + 1) % width == 0 || i == pixels.size() - 1);
    end
    stop_input();
  endtask

  task automatic natural_frame(input int lines, input int width, output bit [47:0] pixels[$]);
    pixels.delete();
    for (int y = 0; y < lines; y++) begin
      walk = $urandom_range(4095);
      for (int x = 0; x < width; x++) pixels.push_back(natural_pixel());
    end
  endtask

  task automatic send_natural_frame(int lines, int width, int gap_percent = 0, int line_gap = 0);
    bit [47:0] pixels[$];
    natural_frame(lines, width, pixels);
    send_frame(pixels, width, gap_percent, line_gap);
  endtask

  task automatic drain();
    repeat (PIPE_LATENCY + 8) @(negedge clk);
  endtask

  // FRAME DESCRIPTIONS
  // [63:60] kind, [59:52] lines, [51:40] width, [39:32] bin A, [31:24] bin B,
  // [23] first bin given, [22:15] first bin, [14] last bin given,
  // [13:6] last bin, [0] read the idle bank after the SOF
  task automatic described_frame(input bit [63:0] word, output bit [47:0] pixels[$], output int width);
    int kind, count, bin, run;
    kind = word[63:60];
    width = word[51:40];
    count = int'(word[59:52]) * width;
    pixels.delete();
    run = 0;
    bin = word[39:32];
    for (int i = 0; i < count; i++) begin
      bit [47:0] pixel;
      case (kind)
        0: bin = word[39:32];
        1: begin
          int value;
          value = exp_value(((i % width) * 4096) / width + 64 * (i / width) % 512);
          pixel = {value[15:0], value[15:0], value[15:0]};
        end
        2: bin = word[39:32] ^ (i % 2);
        3: bin = (i % 2) ? word[31:24] : word[39:32];
        4: begin
          if (run == 0) begin
            run = $urandom_range(4, 1);
            case ($urandom_range(2))
              0: bin = word[39:32];
              1: bin = word[39:32] ^ 1;
              default: bin = word[31:24];
            endcase
          end
          run--;
        end
        default: pixel = natural_pixel();
      endcase
      if (i == 0 && word[23]) bin = word[22:15];
      if (i == count - 1 && word[14]) bin = word[13:6];
      if (kind == 0 || kind == 2 || kind == 3 || kind == 4 ||
          (i == 0 && word[23]) || (i == count - 1 && word[14]))
        pixel = pixel_in_bin(bin);
      pixels.push_back(pixel);
    end
  endtask

  // Bins worth reading in the idle bank: those its frame counted, those the
  // bank's frame before counted (where a stale count would show) and every
  // sixteenth bin. Every bin is read where every bin has a count.
  function automatic void bins_to_read(ref int bin_list[$]);
    int last;
    last = hist.frames.size() - 1;
    bin_list.delete();
    for (int b = 0; b < BIN_COUNT; b++)
      if (b % 16 == 0 || hist.frames[last].counts[b] != 0 ||
          (last >= 2 && hist.frames[last - 2].counts[b] != 0))
        bin_list.push_back(b);
  endfunction

  task automatic read_idle_histogram();
    bit [31:0] value;
    int bin_list[$];
    repeat (HIST_WAIT) @(negedge clk);
    bins_to_read(bin_list);
    foreach (bin_list[i]) read_reg(ADDR_HIST + 14'(4 * bin_list[i]), value, 1'b1);
    read_check(ADDR_FRAME_COUNT);
    read_check(ADDR_STATUS);
    read_busy = 0;
  endtask

  // Frames go back to back. A frame whose read bit is set has the bank of
  // the frame before it read while it streams, and the next frame waits
  // for that read.
  task automatic run_frame_list(ref bit [63:0] list[64]);
    for (int f = 0; f < 64 && list[f][63:60] != 4'hF; f++) begin
      bit [47:0] pixels[$];
      int width;
      described_frame(list[f], pixels, width);
      while (read_busy) @(negedge clk);
      send_pixel(pixels[0], 1'b1, width == 1 || pixels.size() == 1);
      if (list[f][0]) begin
        read_busy = 1;
        fork
          read_idle_histogram();
        join_none
      end
      for (int i = 1; i < pixels.size(); i++)
        send_pixel(pixels[i], 1'b0, (i + 1) % width == 0 || i == pixels.size() - 1);
      stop_input();
    end
    while (read_busy) @(negedge clk);
    drain();
  endtask

  // TESTS
  task automatic test_workload();
    int frames = 5;
    configure(0, 1, 2);
    traffic_start = $realtime;
    fork
      begin
        for (int f = 0; f < frames; f++) send_natural_frame(80, 112);
        traffic_end = $realtime;
      end
      begin
        // firmware: read every eighth bin, bend one SDR curve, commit
        for (int f = 0; f < frames - 1; f++) begin
          int unsigned counts[BIN_COUNT / 8];
          longint total = 0, running = 0;
          int sampled = 0;
          bit [31:0] value;
          while (frame_in < f && traffic_end < 0.0) @(negedge clk);
          if (traffic_end >= 0.0) break;
          repeat (HIST_WAIT) @(negedge clk);
          wait_commit_clear();
          for (int b = 0; b < BIN_COUNT / 8; b++) begin
            read_reg(ADDR_HIST + 14'(32 * b), value);
            counts[b] = value;
            total += value;
          end
          for (int k = 0; k <= SEGMENTS; k++) begin
            int knot;
            while (sampled < BIN_COUNT / 8 && 8 * sampled < k * BIN_COUNT / SEGMENTS)
              running += counts[sampled++];
            knot = (1023 * k / SEGMENTS + (total == 0 ? 0 : int'(1023 * running / total))) / 2;
            write_reg(ADDR_CURVE + 14'((f % 3) * 512 + 4 * k), clip(knot + 8 * (f % 3) - 8, 0, 1023));
          end
          write_reg(ADDR_ROUTE, (f == 2) ? 1 : 2);
          write_reg(ADDR_COMMIT, 32'h1);
        end
      end
    join
    drain();
  endtask

  // A histogram read meets a swap. The frame before the swap is sixteen
  // pixels of bin X, the one before that has none, and its last two pixels
  // are still in the loop for two cycles after the swap. Each trial moves
  // the swap by one cycle against a read that starts on a fixed pclk phase,
  // so the read is issued in every cycle from before the swap until after
  // the loop has emptied. A read returns 0 or 16, never a part, and the sweep
  // must see both.
  task automatic swap_read_sweep();
    bit [47:0] first[$], middle[$], last[$];
    int bin_x, counts[2] = '{0, 0};
    for (int i = 0; i < 8; i++) first.push_back(pixel_in_bin(100));
    for (int i = 0; i < 16; i++) middle.push_back(pixel_in_bin(200));
    for (int i = 0; i < 8; i++) last.push_back(pixel_in_bin(100));
    bin_x = pixel_bin(identity, middle[0]);
    for (int offset = 0; offset <= 14; offset++) begin
      bit [31:0] value = 0;
      realtime read_start;
      send_frame(first, 8);
      read_start = pclk_fall_after(40);
      fork
        begin
          #(read_start - $realtime);
          read_reg(ADDR_HIST + 14'(4 * bin_x), value);
        end
        begin
          #(before_edge(read_start + pclk_period / 2.0, offset - 16) - $realtime);
          send_frame(middle, 16);
          send_frame(last, 8);
        end
      join
      drain();
      if (value == 0) counts[0]++;
      if (value == 16) counts[1]++;
    end
    $display("reads at the swap: %0d saw the frame before, %0d the frame that ended", counts[0], counts[1]);
    if (counts[0] == 0 || counts[1] == 0) fail("the reads did not meet the swap");
  endtask

  task automatic test_histogram();
    configure(0, 0, 2);
    run_frame_list(histogram_list);
    swap_read_sweep();
`ifdef WHITE_BOX
    bin_wrap();
`endif
  endtask

  task automatic test_short_frames();
    configure(1, 0, 2);
    run_frame_list(short_list);
    read_check(ADDR_FRAME_COUNT);
    read_check(ADDR_IRQ_STATUS);
  endtask

  // A new set in a few writes: a matrix, the route and three knots, so that
  // two sets differ in nearly every pixel.
  task automatic small_set(int trial);
    wait_commit_clear();
    load_matrix(trial % 8);
    write_reg(ADDR_ROUTE, trial % 4);
    for (int c = 0; c < CURVE_COUNT; c += 2)
      write_reg(ADDR_CURVE + 14'(512 * c + 4 * ((7 * trial + c) % (SEGMENTS + 1))), $urandom_range(1023));
  endtask

  // A pclk falling edge at least cycles clk cycles ahead, whose next rising
  // edge lies in the same part of the clk cycle every time. The request of
  // an access started there then crosses at the same phase in every trial,
  // so a sweep in clk steps moves the access by exactly one cycle a step.
  // Where no rising edge of the next 1000 lies in that part (at 0.800 ns
  // pclk rises at four phases a quarter cycle apart, which may all miss it),
  // the first fall whose rise lies the least after the part's start stands
  // in, at the same phase in every trial.
  function automatic realtime pclk_fall_after(int cycles);
    realtime fall, nearest;
    real phase, lag, nearest_lag;
    fall = next_pclk_rise($realtime + cycles * clk_period) + pclk_period / 2.0;
    nearest = fall;
    nearest_lag = 1.0;
    for (int step = 0; step < 1000; step++) begin
      phase = (fall + pclk_period / 2.0 - clk_low_ns) / clk_period;
      phase = phase - $floor(phase);
      if (phase >= 0.5 && phase < 0.65) return fall;
      lag = (phase - 0.5) - $floor(phase - 0.5);
      if (lag < nearest_lag) begin
        nearest = fall;
        nearest_lag = lag;
      end
      fall += pclk_period;
    end
    return nearest;
  endfunction

  // The low phase before the clk edge offset cycles after the first one at or
  // after time t.
  function automatic realtime before_edge(realtime t, int offset);
    return next_clk_rise(t) + (offset - 0.25) * clk_period;
  endfunction

  // The SOF pixel moves one clk cycle a trial against a shadow write that
  // starts on a fixed pclk phase, so the write lands once in every cycle from
  // several before the token is accepted until several after pending has
  // cleared. The first pass writes knots, the second the route, a
  // coefficient or COMMIT. A later SOF can only turn an accepted write into
  // a refused one, never back.
  task automatic shadow_write_sweep(output int first_refused[2]);
    int refused[2] = '{0, 0};
    bit last_refused = 0;
    first_refused = '{NO_OFFSET, NO_OFFSET};
    for (int pass = 0; pass < 2; pass++)
      for (int offset = -10; offset <= 20; offset++) begin
        realtime write_start;
        bit [13:0] address;
        bit [31:0] value;
        bit error;
        int trial = offset + 10;
        small_set(trial + 31 * pass);
        write_reg(ADDR_COMMIT, 32'h1);
        case (pass ? trial % 3 : 3)
          0: address = ADDR_ROUTE;
          1: address = ADDR_MATRIX + 14'(4 * (trial % 9));
          2: address = ADDR_COMMIT;
          default: address = ADDR_CURVE + 14'(512 * (trial % 6) + 4 * ((5 * trial) % (SEGMENTS + 1)));
        endcase
        value = (address == ADDR_COMMIT) ? 32'h1 : $urandom;
        write_start = pclk_fall_after(30);
        fork
          begin
            #(write_start - $realtime);
            write_reg_result(address, value, error);
            if (offset > -10 && last_refused && !error)
              fail($sformatf("shadow write accepted with the SOF pixel at offset %0d, refused at offset %0d",
                             offset, offset - 1));
            last_refused = error;
            refused[pass] += error;
            if (error && first_refused[pass] == NO_OFFSET) first_refused[pass] = offset;
          end
          begin
            #(before_edge(write_start + pclk_period / 2.0, offset) - $realtime);
            send_natural_frame(2, 12);
          end
        join
        drain();

        // a COMMIT that got through needs a frame to clear
        if (token_waiting || race_open) begin
          send_natural_frame(1, 8);
          drain();
        end
      end
    $display("shadow writes in the token's flight: %0d and %0d of 31 refused", refused[0], refused[1]);
    if (refused[0] < 17 || refused[0] > 28 || refused[1] < 17 || refused[1] > 28)
      fail("the sweep does not hold the whole flight of the token");
  endtask

  // COMMIT meets the SOF pixel before, inside and after its access, with the
  // write on the same pclk phase as in the shadow sweep. The first offset at
  // which the first frame takes the token is one past the edge that performs
  // the COMMIT, since a pixel on that edge does not take it.
  task automatic commit_race_sweep(output int first_taken);
    first_taken = NO_OFFSET;
    for (int offset = -4; offset <= 40; offset++) begin
      realtime write_start;
      int first_frame, taken;
      small_set(offset + 64);
      write_start = pclk_fall_after(10);
      first_frame = frame_in + 1;
      fork
        begin
          #(write_start - $realtime);
          write_reg(ADDR_COMMIT, 32'h1);
        end
        begin
          #(before_edge(write_start + pclk_period / 2.0, offset) - $realtime);
          send_natural_frame(2, 10);
          idle_input(3);
          send_natural_frame(2, 10);
        end
      join
      drain();
      while (token_waiting || race_open) begin
        send_natural_frame(1, 6);
        drain();
      end
      taken = took_token(first_frame);
      if (taken == 1 && first_taken == NO_OFFSET) first_taken = offset;
      if (taken == 0 && first_taken != NO_OFFSET)
        fail($sformatf("the first frame took no token at offset %0d, but did at offset %0d", offset, first_taken));
    end
  endtask

  // Both sweeps perform their write on one edge W counted from the same
  // reference. A COMMIT on W is taken first by an SOF pixel at W + 1, and a
  // shadow write on W is refused while W <= A + 17 for a token accepted at
  // A, so the first refused offset lies exactly 18 below the first taken one.
  task automatic test_commit();
    int first_refused[2], first_taken;
    configure(0, 1, 2);
    send_natural_frame(2, 16);
    drain();
    shadow_write_sweep(first_refused);
    commit_race_sweep(first_taken);
    drain();
    $display("token first taken at offset %0d, shadow writes first refused at offsets %0d and %0d",
             first_taken, first_refused[0], first_refused[1]);
    if (first_taken == NO_OFFSET || first_refused[0] != first_taken - 18 || first_refused[1] != first_taken - 18)
      fail("pending does not clear at the edge after the token pixel leaves stage 16");
  endtask

  // Reads of every register in its reset state, then read-back of every
  // writable one.
  task automatic check_reset_values();
    read_check(ADDR_ID);
    read_check(ADDR_COMMIT);
    read_check(ADDR_STATUS);
    read_check(ADDR_FRAME_COUNT);
    read_check(ADDR_IRQ_STATUS);
    read_check(ADDR_IRQ_ENABLE);
    read_check(ADDR_ROUTE);
    for (int i = 0; i < 9; i++) read_check(ADDR_MATRIX + 14'(4 * i));
    read_check(ADDR_LUT_INDEX);
    read_check(ADDR_LUT_SDR);
    read_check(ADDR_LUT_HDR);
  endtask

  task automatic check_writable();
    read_check(ADDR_ROUTE);
    read_check(ADDR_IRQ_ENABLE);
    for (int i = 0; i < 9; i++) read_check(ADDR_MATRIX + 14'(4 * i));
    read_check(ADDR_LUT_INDEX);
    read_check(ADDR_LUT_SDR);
    read_check(ADDR_LUT_HDR);
    read_check(ADDR_COMMIT);
    read_check(ADDR_ID);
  endtask

  task automatic lut_index_advance(int r, int g, int b);
    int node;
    write_reg(ADDR_LUT_INDEX, (b << 8) | (g << 4) | r);
    node = 81 * r + 9 * g + b;
    write_reg(ADDR_LUT_SDR, {2'b0, lut_case[node][29:0]});
    write_reg(ADDR_LUT_HDR, {2'b0, lut_case[node][59:30]});
    read_check(ADDR_LUT_INDEX);
  endtask

  task automatic test_registers();
    bit [31:0] value;
    int width;
    bit [13:0] unmapped[$] = '{14'h01C, 14'h044, 14'h048, 14'h07C, 14'h08C, 14'h090, 14'h0FC,
                              14'h100, 14'h200, 14'h3FC, 14'h800, 14'hFFC, ADDR_CURVE + 14'(4 * SEGMENTS + 4), 14'h11FC,
                              14'h1BFC, 14'h1C00, 14'h2000, 14'h3FFC};
    bit [13:0] aligned[$] = '{ADDR_ID, ADDR_COMMIT, ADDR_ROUTE, ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE,
                             ADDR_MATRIX, ADDR_LUT_INDEX, ADDR_LUT_SDR, ADDR_LUT_HDR,
                             ADDR_HIST + 14'h8, ADDR_CURVE + 14'h4};

    // reset state
    check_reset_values();
    for (int b = 0; b < BIN_COUNT; b++) read_reg(ADDR_HIST + 14'(4 * b), value, 1'b1);

    // unused bits
    write_reg(ADDR_ROUTE, 32'hFFFF_FFFD);
    write_reg(ADDR_IRQ_ENABLE, 32'hFFFF_FFFE);
    for (int i = 0; i < 9; i++) write_reg(ADDR_MATRIX + 14'(4 * i), $urandom);
    write_reg(ADDR_LUT_INDEX, 32'hFFFF_F000 | (7 << 8) | (3 << 4) | 5);
    write_reg(ADDR_LUT_SDR, 32'hFFFF_FFFF);
    write_reg(ADDR_LUT_HDR, 32'hC000_0000 | $urandom);
    check_writable();
    write_reg(ADDR_IRQ_ENABLE, 32'h1);
    read_check(ADDR_IRQ_ENABLE);
    write_reg(ADDR_IRQ_ENABLE, 32'h0);

    // full set-up and knot read-back
    configure(1, 2, 1);
    for (int c = 0; c < CURVE_COUNT; c++)
      for (int k = 0; k <= SEGMENTS; k++) read_check(ADDR_CURVE + 14'(c * 512 + 4 * k));
    send_natural_frame(4, 32);
    drain();

    // refused accesses change nothing
    foreach (unmapped[i]) begin
      read_reg(unmapped[i], value);
      write_reg(unmapped[i], 32'hFFFF_FFFF);
    end
    foreach (aligned[i])
      for (int offset = 1; offset < 4; offset++) begin
        read_reg(aligned[i] + 14'(offset), value);
        write_reg(aligned[i] + 14'(offset), (aligned[i] == ADDR_COMMIT) ? 32'h1 : $urandom);
      end
    write_reg(ADDR_ID, 32'h0);
    write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
    write_reg(ADDR_FRAME_COUNT, 32'h1234);
    write_reg(ADDR_HIST, 32'h55);
    write_reg(ADDR_HIST + 14'h3FC, 32'h55);
    check_writable();
    read_check(ADDR_FRAME_COUNT);
    for (int b = 0; b < BIN_COUNT; b += 17) read_check(ADDR_HIST + 14'(4 * b));

    // LUT index fields above 8
    write_reg(ADDR_LUT_INDEX, 32'h0000_0412);
    for (int field = 0; field < 3; field++)
      for (int bad = 9; bad < 16; bad++)
        write_reg(ADDR_LUT_INDEX, (32'h0000_0412 & ~(32'hF << (4 * field))) | (bad << (4 * field)));
    read_check(ADDR_LUT_INDEX);

    // auto-advance and wrap, rewriting the nodes with their own values
    lut_index_advance(8, 8, 7);
    lut_index_advance(8, 8, 8);
    lut_index_advance(2, 3, 8);
    lut_index_advance(2, 8, 8);
    lut_index_advance(0, 0, 0);

    // Accesses during a gapless frame: each completes within the handshake
    // bound, LUT_SDR and LUT_HDR read the staging registers, and the pixels
    // keep their parameters. The accesses take pclk time, so the frame lasts
    // at least as long as its 2,400 pixels at 0.800 ns, the shortest core
    // period at which they were seen to fit: below it the lines are longer.
    width = (clk_period >= 0.8) ? 600 : int'($ceil(600 * 0.8 / clk_period));
    fork
      begin
        streaming = 1;
        send_natural_frame(4, width);
        streaming = 0;
      end
      begin
        repeat (40) @(negedge clk);
        write_reg(ADDR_ROUTE, 32'h0);
        for (int i = 0; i < 9; i++) write_reg(ADDR_MATRIX + 14'(4 * i), $urandom);
        for (int k = 0; k <= SEGMENTS; k += 8) write_reg(ADDR_CURVE + 14'(512 + 4 * k), $urandom);
        write_reg(ADDR_LUT_INDEX, 32'h0000_0345);
        write_reg(ADDR_LUT_SDR, $urandom);
        write_reg(ADDR_LUT_HDR, $urandom);
        check_writable();
        read_check(ADDR_STATUS);
        read_check(ADDR_FRAME_COUNT);
        read_check(ADDR_CURVE + 14'(512 + 4 * 16));
        read_check(ADDR_HIST + 14'(4 * $urandom_range(BIN_COUNT - 1)));
        read_check(ADDR_HIST + 14'(4 * $urandom_range(BIN_COUNT - 1)));
        if (!streaming) fail("the accesses outlasted the gapless frame");
      end
    join
    drain();

    // pending commit refuses shadow and COMMIT writes, never reads
    write_reg(ADDR_COMMIT, 32'h0);
    read_check(ADDR_COMMIT);
    load_matrix(5);
    write_reg(ADDR_COMMIT, 32'h1);
    read_check(ADDR_COMMIT);
    read_check(ADDR_STATUS);
    write_reg(ADDR_ROUTE, 32'h3);
    write_reg(ADDR_MATRIX + 14'h10, 32'h155);
    write_reg(ADDR_CURVE + 14'h404, 32'h3FF);
    write_reg(ADDR_COMMIT, 32'h1);
    write_reg(ADDR_COMMIT, 32'h0);
    write_reg(ADDR_IRQ_ENABLE, 32'h0);
    write_reg(ADDR_LUT_SDR, 32'h1234_5678);
    check_writable();
    read_check(ADDR_CURVE + 14'h404);
    send_natural_frame(2, 24);
    drain();
    wait_commit_clear();
    write_reg(ADDR_ROUTE, 32'h3);
    read_check(ADDR_ROUTE);
    write_reg(ADDR_COMMIT, 32'h1);
    send_natural_frame(2, 24);
    drain();

    // swap flag, enable and interrupt
    write_reg(ADDR_IRQ_ENABLE, 32'h0);
    write_reg(ADDR_IRQ_STATUS, 32'h1);
    read_check(ADDR_IRQ_STATUS);
    send_natural_frame(1, 16);
    drain();
    repeat (8) @(negedge pclk);
    read_check(ADDR_IRQ_STATUS);
    if (apb_irq !== 1'b0) fail("apb_irq high with the enable clear");
    write_reg(ADDR_IRQ_ENABLE, 32'h1);
    repeat (8) @(negedge pclk);
    if (apb_irq !== 1'b1) fail("apb_irq low with the flag and the enable set");
    write_reg(ADDR_IRQ_STATUS, 32'h0);
    read_check(ADDR_IRQ_STATUS);
    write_reg(ADDR_IRQ_STATUS, 32'h1);
    read_check(ADDR_IRQ_STATUS);
    repeat (8) @(negedge pclk);
    if (apb_irq !== 1'b0) fail("apb_irq high after the flag was cleared");
    send_natural_frame(1, 16);
    drain();
    repeat (8) @(negedge pclk);
    if (apb_irq !== 1'b1) fail("apb_irq low after a swap with the enable set");
    read_check(ADDR_FRAME_COUNT);
    read_check(ADDR_STATUS);

    // the frame counter wraps at 2^16, one-pixel frames back to back
    for (int f = 0; f < 65540; f++) send_pixel(natural_pixel(), 1'b1, 1'b1);
    stop_input();
    drain();
    read_check(ADDR_FRAME_COUNT);
    read_check(ADDR_STATUS);
    read_check(ADDR_IRQ_STATUS);
    write_reg(ADDR_IRQ_ENABLE, 32'h0);
  endtask

  // Node writes while pixels read the same node.
  task automatic test_lut_traffic();
    configure(0, 0, 2);
    send_natural_frame(2, 16);
    drain();
    for (int trial = 0; trial < 48; trial++) begin
      int node[3];
      for (int c = 0; c < 3; c++) node[c] = $urandom_range(8);
      fork
        begin
          bit [47:0] pixels[$];
          for (int i = 0; i < 160; i++) pixels.push_back(pixel_near_node(node[0], node[1], node[2]));
          send_frame(pixels, 40, trial % 3 == 0 ? 20 : 0, 0);
        end
        begin
          repeat ($urandom_range(60, 4)) @(negedge clk);
          write_reg(ADDR_LUT_INDEX, (node[2] << 8) | (node[1] << 4) | node[0]);
          write_reg(ADDR_LUT_SDR, $urandom);
          write_reg(ADDR_LUT_HDR, $urandom);
          if (trial % 4 == 1) begin
            write_reg(ADDR_LUT_SDR, $urandom);
            write_reg(ADDR_LUT_HDR, $urandom);
          end
          if (trial % 8 == 5) write_reg(ADDR_LUT_INDEX, 32'h0000_0009);
        end
      join
      drain();
    end
  endtask

  task automatic test_gaps();
    configure($urandom_range(3), $urandom_range(7), $urandom_range(3));
    send_natural_frame(1, 8);
    for (int f = 0; f < 70; f++) begin
      int lines, width, frame_gap;
      lines = $urandom_range(6, 1);
      width = $urandom_range(48, 1);
      if ($urandom_range(2) == 0) begin
        idle_input(2);
        small_set($urandom_range(63));
        write_reg(ADDR_COMMIT, 32'h1);
      end
      if ($urandom_range(4) == 0) write_reg(ADDR_IRQ_ENABLE, $urandom_range(1));
      fork
        send_natural_frame(lines, width, $urandom_range(60), $urandom_range(12));
        begin
          if (f % 6 == 5) begin
            read_busy = 1;
            read_idle_histogram();
          end
          repeat ($urandom_range(30)) @(negedge clk);
          case ($urandom_range(3))
            0: read_check(ADDR_HIST + 14'(4 * $urandom_range(255)));
            1: read_check(ADDR_STATUS);
            2: read_check(ADDR_FRAME_COUNT);
            default: begin
              read_check(ADDR_IRQ_STATUS);
              write_reg(ADDR_IRQ_STATUS, $urandom_range(1));
            end
          endcase
        end
      join
      frame_gap = $urandom_range(3) == 0 ? 0 : $urandom_range(40);
      idle_input(frame_gap);
    end
    drain();
  endtask

  // RESETS
  task automatic assert_resets(int kind);
    if (kind != 1) set_rst_n(1'b0);
    if (kind != 0) begin
      set_presetn(1'b0);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  // Holds each reset for exactly its minimum, or both for the longer one.
  task automatic hold_and_release(int kind, bit together);
    realtime fall = $realtime;
    if (kind == 0) begin
      #(32 * clk_period);
      set_rst_n(1'b1);
    end else if (kind == 1) begin
      #(8 * pclk_period);
      set_presetn(1'b1);
    end else if (together) begin
      #(8 * pclk_period);
      set_rst_n(1'b1);
      set_presetn(1'b1);
    end else begin
      #(32 * clk_period);
      set_rst_n(1'b1);
      #(fall + 8 * pclk_period - $realtime);
      set_presetn(1'b1);
    end
  endtask

  task automatic background_traffic();
    traffic_running = 1;
    while (!traffic_stop) begin
      send_natural_frame($urandom_range(4, 1), $urandom_range(40, 1), $urandom_range(3) == 0 ? 0 : 20,
                         $urandom_range(6));
      idle_input($urandom_range(8));
    end
    traffic_running = 0;
  endtask

  bit random_stop = 1'b0;
  bit random_running = 1'b0;

  // Accesses go on until the resets cut one short.
  task automatic random_accesses();
    bit [13:0] choices[$] = '{ADDR_COMMIT, ADDR_ROUTE, ADDR_MATRIX, ADDR_MATRIX + 14'h10,
                             ADDR_LUT_INDEX, ADDR_LUT_SDR, ADDR_LUT_HDR, ADDR_IRQ_ENABLE,
                             ADDR_IRQ_STATUS, ADDR_HIST + 14'h40, ADDR_CURVE + 14'h8,
                             ADDR_CURVE + 14'h604, ADDR_STATUS, ADDR_FRAME_COUNT};
    random_running = 1;
    while (!random_stop) begin
      bit [31:0] value;
      bit error, completed;
      int waits;
      realtime start, done;
      apb_access($urandom_range(1), choices[$urandom_range(choices.size() - 1)], $urandom, value,
                 error, waits, start, done, completed, 24);
    end
    random_running = 0;
  endtask

  // Clocks run and traffic flows before any reset, then both resets fall
  // in the middle of it.
  task automatic random_start();
    bit [31:0] value;
    bit error, completed;
    int waits;
    realtime start, done;
    set_rst_n(1'b1);
    set_presetn(1'b1);
    fork
      begin
        repeat (600) begin
          pix_tvalid = $urandom_range(1);
          pix_tdata = {$urandom, $urandom};
          pix_tuser = ($urandom_range(15) == 0);
          pix_tlast = $urandom_range(1);
          @(negedge clk);
        end
      end
      random_accesses();
    join_any
    #(between_clocks($realtime) - $realtime);
    assert_resets(2);
    random_stop = 1;
    stop_input();
    while (random_running) @(negedge pclk);
    repeat (5) @(negedge clk);
    start_checking(1);
    hold_and_release(2, 1'b0);

    // first access after both resets: performed, or refused while the
    // APB side still sees the core in reset
    apb_access(1'b0, ADDR_ID, 32'h0, value, error, waits, start, done, completed);
    if (!completed) fail("first access after the resets did not complete");
    else if (!error && value != ID_VALUE) fail($sformatf("first read of ID gave %08h", value));
    else if (error && waits != refuse_waits(start))
      fail($sformatf("PSLVERR after the resets came after %0d wait states", waits));
    repeat (6) @(negedge pclk);
  endtask

  function automatic bit [31:0] fresh_value(bit [13:0] address);
    bit [31:0] current;
    bit known;
    void'(regs.static_read(address, current, known));
    if (address == ADDR_ROUTE) return (current + 1) % 4;
    if (address == ADDR_LUT_INDEX)
      return ((((current >> 8) + 1 + $urandom_range(6)) % 9) << 8) | ($urandom_range(8) << 4) |
             $urandom_range(8);
    if (address == ADDR_LUT_SDR) return {2'b0, ~current[29:0]};
    return {21'b0, ~current[10:0]};
  endfunction

  // One trial: access A is under way when the reset falls step clk cycles
  // after its setup edge, and access B starts in the first pclk cycle after
  // the reset ends.
  task automatic reset_trial(int kind, int step);
    bit [13:0] targets[$] = '{ADDR_ROUTE, ADDR_MATRIX, ADDR_LUT_INDEX, ADDR_MATRIX + 14'h14,
                             ADDR_LUT_SDR};
    bit [13:0] address_a, address_b;
    bit [31:0] value_a, value_b, before_a, read_data, value;
    int counted[$];
    bit write_a, error_a, completed_a, error_b, completed_b, known, together;
    int waits_a, waits_b;
    realtime start_a, done_a, start_b, done_b, reset_time;

    address_a = targets[step % (kind == 1 ? 5 : 4)];
    address_b = targets[(step + 1) % 3];
    write_a = (step % 2 == 0);
    together = (step % 3 == 0);
    value_a = fresh_value(address_a);
    void'(regs.static_read(address_a, before_a, known));

    // bins that hold counts now, which the reset must clear
    for (int b = $urandom_range(BIN_COUNT - 1), n = 0; n < BIN_COUNT && counted.size() < 3; n++, b = (b + 1) % BIN_COUNT)
      if (hist.count[hist.active_bank][b] != 0 || hist.frames[hist.frames.size() - 1].counts[b] != 0)
        counted.push_back(b);

    @(negedge pclk);
    reset_time = between_clocks($realtime + pclk_period + step * clk_period);
    completed_a = 0;
    fork
      apb_access(write_a, address_a, value_a, read_data, error_a, waits_a, start_a, done_a, completed_a);
      begin
        #(reset_time - $realtime);
        assert_resets(kind);
        hold_and_release(kind, together);
      end
    join

    if (kind == 0) begin
      if (!completed_a) fail("access in flight at rst_n did not complete");
      else if (!error_a && !write_a && read_data != before_a)
        fail($sformatf("read of %04h in flight at rst_n gave %08h, expected %08h",
                       address_a, read_data, before_a));
    end

    // first access after the reset
    value_b = fresh_value(address_b);
    if (kind == 1) begin
      // A may or may not have been performed, and the read that tells is
      // the first access after presetn
      bit [31:0] seen = 0;
      read_reg_raw(address_a, seen);
      if (write_a && seen == value_a) regs.apply_write(address_a, value_a, lut);
      else if (seen != before_a)
        fail($sformatf("%04h reads %08h after presetn, expected %08h%s", address_a, seen, before_a,
                       write_a ? $sformatf(" or %08h", value_a) : ""));
      read_check(ADDR_MATRIX + 14'(4 * (step % 9)));
      write_reg(address_b, value_b);
      read_check(address_b);
      check_writable();
    end else begin
      apb_access(1'b1, address_b, value_b, read_data, error_b, waits_b, start_b, done_b, completed_b);
      if (!completed_b) fail("first access after the reset did not complete");
      else if (error_b && waits_b > refuse_waits(start_b))
        fail($sformatf("first access after the reset got PSLVERR after %0d wait states", waits_b));
      else if (!error_b) regs.apply_write(address_b, value_b, lut);
      repeat (6) @(negedge pclk);
      check_writable();
      read_check(ADDR_STATUS);
      read_check(ADDR_FRAME_COUNT);
      read_check(ADDR_IRQ_STATUS);
      foreach (counted[i]) read_check(ADDR_HIST + 14'(4 * counted[i]));
    end
  endtask

  task automatic read_reg_raw(input bit [13:0] address, output bit [31:0] value);
    bit error, completed;
    int waits;
    realtime start, done;
    apb_access(1'b0, address, 32'h0, value, error, waits, start, done, completed);
    if (!completed || error) fail($sformatf("read of %04h failed", address));
  endtask

  // The data flops of every stage load in reset, so a core reset held with
  // pixel Z at the input leaves Z's rendition on both writer ports, the same
  // as Z gives once it is accepted after the reset. The pixel accepted just
  // before lies in Z's LUT cell with other fractions, and the one before
  // that in a far cell. rst_n falls between edges E + 4 and E + 5 of the
  // last acceptance, so the reset acts at E + 7, the edge on which the banks
  // are read for that pixel, and the read registers must still take its
  // words in reset. Z's first corner lies in bank parity and its last in
  // bank parity ^ 7, so parities 0 to 3 put every bank in a corner.
  task automatic reset_flush_check(int parity);
    bit [47:0] far_pixel, near_pixel, held;
    bit [31:0] flushed[2];
    int low[3], high[3], far[3];
    for (int c = 0; c < 3; c++) begin
      int node, far_node;
      node = 2 * $urandom_range(3, 1) - ((parity >> (2 - c)) & 1);
      far_node = (node >= 4) ? node - 3 : node + 3;
      low[c] = (1 << (2 * node)) + $urandom_range(1 << (2 * node - 1));
      high[c] = (1 << (2 * node + 2)) - 1 - $urandom_range(1 << (2 * node - 1));
      far[c] = value_near_node(far_node);
    end
    far_pixel = {far[2][15:0], far[1][15:0], far[0][15:0]};
    near_pixel = {low[2][15:0], high[1][15:0], low[0][15:0]};
    held = {high[2][15:0], low[1][15:0], high[0][15:0]};
    idle_input(4);
    send_pixel(far_pixel, 1'b1, 1'b0);
    send_pixel(near_pixel, 1'b0, 1'b1);
    pix_tvalid = 1'b0;
    pix_tdata = held;
    pix_tuser = 1'b0;
    pix_tlast = 1'b0;
    repeat (4) @(negedge clk);
    assert_resets(0);
    hold_and_release(0, 1'b0);
    repeat (4) @(negedge clk);
    flushed = '{out0_tdata, out1_tdata};
    send_pixel(held, 1'b1, 1'b1);
    stop_input();
    repeat (PIPE_LATENCY - 1) @(negedge clk);
    if (out0_tvalid !== 1'b1 || out0_tdata !== flushed[0] || out1_tdata !== flushed[1])
      fail($sformatf("after a reset held with pixel %012h the ports showed %08h %08h, the pixel gives %08h %08h",
                     held, flushed[0], flushed[1], out0_tdata, out1_tdata));
    drain();
  endtask

  // LUT_INDEX after a node write.
  function automatic bit [31:0] next_index(bit [31:0] index);
    int r, g, b;
    r = index[3:0];
    g = index[7:4];
    b = index[11:8] + 1;
    if (b == NODES_PER_AXIS) begin
      b = 0;
      g++;
      if (g == NODES_PER_AXIS) begin
        g = 0;
        r = (r + 1) % NODES_PER_AXIS;
      end
    end
    return (b << 8) | (g << 4) | r;
  endfunction

  // One pixel in every cell of the node lattice, which reads every LUT node.
  // The active matrix must be the identity.
  task automatic node_cover_frame();
    bit [47:0] pixels[$];
    for (int r = 0; r < 8; r++)
      for (int g = 0; g < 8; g++)
        for (int b = 0; b < 8; b++) begin
          int value[3];
          value = '{value_near_node(r), value_near_node(g), value_near_node(b)};
          pixels.push_back({value[2][15:0], value[1][15:0], value[0][15:0]});
        end
    send_frame(pixels, 64);
    drain();
  endtask

  // The reset falls 20 ps before or after one pclk edge of a write, from
  // its setup edge to past its completion. The write is performed or not,
  // and no other register or LUT node changes. Where presetn falls alone,
  // LUT_INDEX tells whether a node write was performed. Where rst_n falls,
  // the registers are cleared and the node may hold either value.
  task automatic reset_edge_trial(int kind, int trial);
    bit [13:0] targets[5] = '{ADDR_ROUTE, ADDR_MATRIX + 14'h8, ADDR_LUT_INDEX, ADDR_LUT_SDR, ADDR_LUT_HDR};
    bit [13:0] address;
    bit [31:0] value, prior = 0, index_prior = 0, seen = 0, index_seen = 0, read_data = 0;
    bit known, error, completed;
    int waits, node[3];
    realtime start, done, write_start, reset_time;

    address = targets[trial % 5];
    value = (address == ADDR_LUT_HDR) ? {2'b0, 30'($urandom)} : fresh_value(address);
    void'(regs.static_read(address, prior, known));
    void'(regs.static_read(ADDR_LUT_INDEX, index_prior, known));
    node = '{regs.lut_r, regs.lut_g, regs.lut_b};
    write_start = pclk_fall_after(4);
    reset_time = write_start + (trial / 2 + 0.5) * pclk_period + ((trial % 2) ? 0.02 : -0.02);
    fork
      begin
        #(write_start - $realtime);
        apb_access(1'b1, address, value, read_data, error, waits, start, done, completed);
      end
      begin
        #(reset_time - $realtime);
        assert_resets(kind);
        hold_and_release(kind, 1'b1);
      end
    join

    if (kind == 1) begin
      read_reg_raw(address, seen);
      if (address == ADDR_LUT_HDR) begin
        read_reg_raw(ADDR_LUT_INDEX, index_seen);
        if (index_seen == next_index(index_prior) && seen == value)
          regs.apply_write(address, value, lut);
        else if (index_seen != index_prior || seen != prior)
          fail($sformatf("LUT_HDR %08h and LUT_INDEX %08h after presetn, expected %08h and %08h, or %08h and %08h",
                         seen, index_seen, prior, index_prior, value, next_index(index_prior)));
      end else if (seen == value)
        regs.apply_write(address, value, lut);
      else if (seen != prior)
        fail($sformatf("%04h reads %08h after presetn, expected %08h or %08h", address, seen, prior, value));
    end else begin
      if (address == ADDR_LUT_HDR) lut.forget_node(node);
      apb_access(1'b0, address, 32'h0, seen, error, waits, start, done, completed);
      if (!completed) fail("first access after the reset did not complete");
      repeat (6) @(negedge pclk);
    end
    check_writable();
  endtask

  // presetn falls in the access phase of a histogram read, so the request
  // is high for one pclk cycle, five or six clk edges. The core asks the
  // histogram for the count two edges after it sees the request, and a swap
  // at that edge (moved by offset cycles) holds the read for two cycles. At
  // offset 0 the request has fallen when the count returns, and the core
  // must drop the read. A write in the first cycle after presetn must then
  // be performed, and the bin must still read its count.
  task automatic hist_read_reset_trial(int offset);
    bit [47:0] pixels[$];
    bit [31:0] value, read_data;
    bit error, completed;
    int bin, waits;
    bit found;
    real phase, nearest_distance;
    realtime setup, request_edge, swap_edge, start, done, nearest_setup;

    for (int i = 0; i < 8; i++) pixels.push_back(pixel_in_bin(i < 4 ? 40 + offset : 180));
    bin = pixel_bin(regs.active.matrix, pixels[0]);

    // The request rises two pclk edges after the setup edge. It is kept a
    // quarter of a clk cycle away from every clk edge, so the clk edge that
    // first samples it is known. Where no rising edge of the next 1000 lies
    // there (at a core period that divides 5 ns, pclk always rises at one
    // phase of clk), the first nearest to the middle of the clk cycle stands
    // in.
    setup = next_pclk_rise($realtime + 20 * clk_period) + pclk_period / 2.0;
    nearest_setup = setup;
    nearest_distance = 1.0;
    for (int step = 0; step < 1000; step++) begin
      request_edge = setup + 2.5 * pclk_period;
      phase = (request_edge - clk_low_ns) / clk_period;
      phase = phase - $floor(phase);
      found = phase > 0.25 && phase < 0.75;
      if (found) break;
      if ((phase > 0.5 ? phase - 0.5 : 0.5 - phase) < nearest_distance) begin
        nearest_setup = setup;
        nearest_distance = phase > 0.5 ? phase - 0.5 : 0.5 - phase;
      end
      setup += pclk_period;
    end
    if (!found) begin
      setup = nearest_setup;
      request_edge = setup + 2.5 * pclk_period;
    end
    swap_edge = next_clk_rise(request_edge) + (3 + offset) * clk_period;

    fork
      begin
        #(setup + 0.1 - $realtime);
        apb_access(1'b0, ADDR_HIST + 14'(4 * bin), 32'h0, read_data, error, waits, start, done, completed);
      end
      begin
        #(setup + pclk_period + 1.0 - $realtime);
        set_presetn(1'b0);
        hold_and_release(1, 1'b1);
      end
      // two frames of four, the second SOF in H0 at the swap edge
      begin
        #(swap_edge - 11.25 * clk_period - $realtime);
        foreach (pixels[i]) send_pixel(pixels[i], i % 4 == 0, i % 4 == 3);
        stop_input();
      end
    join

    // first access after presetn
    value = fresh_value(ADDR_LUT_SDR);
    apb_access(1'b1, ADDR_LUT_SDR, value, read_data, error, waits, start, done, completed);
    if (!completed || error)
      fail($sformatf("write in the first cycle after presetn: completed %0b, PSLVERR %0b", completed, error));
    else begin
      check_waits(ADDR_LUT_SDR, waits, start);
      regs.apply_write(ADDR_LUT_SDR, value, lut);
    end
    read_check(ADDR_LUT_SDR);
    repeat (HIST_WAIT) @(negedge clk);
    read_reg(ADDR_HIST + 14'(4 * bin), value, 1'b1);
    drain();
  endtask

  // Back-to-back frames of one or two pixels always leave a pixel of the
  // idle bank in H1 or H2, so a histogram read waits until they stop.
  // presetn falls during that wait, after the read would have completed
  // in longer frames, and the frames run on until well after the first
  // access after presetn has been raised. The count that then returns
  // belongs to the old read and must not complete that access. Pattern 1
  // and 2 give frames of that many pixels, pattern 0 either.
  task automatic stalled_read_reset_trial(int pattern);
    bit [47:0] pixel;
    bit [31:0] value, prior, seen, read_data, write_data;
    bit known, read_error, read_completed, error, completed;
    int bin, read_waits, waits;
    realtime setup, fall, read_start, read_done, start, done;

    pixel = pixel_in_bin(60 + 40 * pattern);
    bin = pixel_bin(regs.active.matrix, pixel);
    void'(regs.static_read(ADDR_LUT_SDR, prior, known));
    value = fresh_value(ADDR_LUT_SDR);
    short_stream_stop = 0;

    fork
      begin
        while (!short_stream_stop) begin
          int length;
          length = (pattern != 0) ? pattern : $urandom_range(2, 1);
          for (int i = 0; i < length; i++) send_pixel(pixel, i == 0, i == length - 1);
        end
        stop_input();
      end
      begin
        repeat (16) @(negedge clk);
        @(negedge pclk);
        setup = $realtime;
        fall = setup + (HIST_READ_WAITS + 3) * pclk_period + 1.0;
        fork
          apb_access(1'b0, ADDR_HIST + 14'(4 * bin), 32'h0, read_data, read_error, read_waits,
                     read_start, read_done, read_completed);
          begin
            #(fall - $realtime);
            set_presetn(1'b0);
            hold_and_release(1, 1'b1);
            apb_access(1'b1, ADDR_LUT_SDR, value, write_data, error, waits, start, done, completed);
          end
          begin
            #(fall + 18 * pclk_period - $realtime);
            short_stream_stop = 1;
          end
        join
      end
    join

    // the read met presetn while it waited
    if (read_completed) begin
      fail($sformatf("histogram read in frames of %0s completed after %0d wait states, before presetn",
                     pattern == 0 ? "one or two pixels" : pattern == 1 ? "one pixel" : "two pixels", read_waits));
      if (read_error) fail("histogram read was refused with PSLVERR");
      else check_read(ADDR_HIST + 14'(4 * bin), read_data, read_start, read_done, 1'b0);
    end

    // performed or refused, never completed without effect
    if (!completed) fail("write in the first cycle after presetn did not complete");
    else begin
      $display("stalled read, pattern %0d: write after presetn took %0d wait states, PSLVERR %0b",
               pattern, waits, error);
      read_reg_raw(ADDR_LUT_SDR, seen);
      if (!error && seen == value) regs.apply_write(ADDR_LUT_SDR, value, lut);
      else if (!error)
        fail($sformatf("write of %08h to LUT_SDR after presetn completed without PSLVERR but LUT_SDR reads %08h",
                       value, seen));
      else if (seen != prior)
        fail($sformatf("LUT_SDR reads %08h after a refused write of %08h, expected %08h", seen, value, prior));
    end

    repeat (HIST_WAIT) @(negedge clk);
    read_reg(ADDR_HIST + 14'(4 * bin), value, 1'b1);
    read_check(ADDR_FRAME_COUNT);
    drain();
  endtask

  // Accesses that start well inside rst_n complete at once with PSLVERR.
  task automatic access_inside_reset();
    bit [31:0] value;
    bit error, completed;
    int waits;
    realtime start, done, fall;
    @(negedge clk);
    #(between_clocks($realtime) - $realtime);
    fall = $realtime;
    set_rst_n(1'b0);
    while ($realtime < fall + 13.0) @(negedge pclk);
    apb_access(1'b1, ADDR_ROUTE, 32'h3, value, error, waits, start, done, completed);
    if (!completed || !error || waits != 1)
      fail($sformatf("write inside rst_n: completed %0b, PSLVERR %0b, %0d wait states",
                     completed, error, waits));
    // rst_n is held for the later of its minimum length and the end of the
    // refused write, whose length pclk sets: at a core period below about
    // 0.90 ns the write ends last, and rst_n rises clear of both clocks.
    if ($realtime <= fall + 32 * clk_period) #(fall + 32 * clk_period - $realtime);
    else #(between_clocks($realtime) - $realtime);
    set_rst_n(1'b1);
    repeat (6) @(negedge pclk);
    read_check(ADDR_ROUTE);
  endtask

  task automatic test_reset(int kind);
    int steps;
    bit [31:0] value;
    realtime start;
    random_start();
    configure(2, 0, 2);
    send_natural_frame(2, 16);
    drain();

    // the sweep covers one whole access and a few cycles more
    start = $realtime;
    read_check(ADDR_ID);
    steps = int'(($realtime - start) / clk_period) + 6;
    $display("reset sweep over %0d clk cycles", steps);

    fork
      background_traffic();
    join_none

    // reset values that only the register table gives
    if (kind != 1) begin
      write_reg(ADDR_IRQ_ENABLE, 32'h1);
      write_reg(ADDR_LUT_SDR, 32'h2AAA_AAAA);
    end
    for (int step = 0; step < steps; step++) reset_trial(kind, step);
    if (kind != 1) access_inside_reset();

    traffic_stop = 1;
    while (traffic_running) @(negedge clk);
    drain();
    if (kind != 1)
      for (int parity = 0; parity < 4; parity++) reset_flush_check(parity);

    // resets on pclk edges of a write, then every node read
    for (int trial = 0; trial < 16; trial++) reset_edge_trial(kind, trial);
    if (kind == 1) begin
      for (int offset = -1; offset <= 1; offset++) hist_read_reset_trial(offset);
      for (int pattern = 0; pattern < 3; pattern++) stalled_read_reset_trial(pattern);
    end
    commit_set(2, 0, 2);
    node_cover_frame();

    small_set(5);
    write_reg(ADDR_COMMIT, 32'h1);
    send_natural_frame(3, 20);
    drain();
  endtask

  // MAIN
  initial begin : main
    int period_ps;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    void'($urandom(seed));
    period_ps = int'(period_ns * 1000.0);
    clk_period = period_ps / 1000.0;
    clk_high_ns = (period_ps / 2) / 1000.0;
    clk_low_ns = (period_ps - period_ps / 2) / 1000.0;
    pclk_phase = 0.2 + ($urandom_range(4500) / 1000.0);

    $readmemh("tests/cases/lut_nodes.hex", lut_case);
    $readmemh("tests/cases/curves.hex", curve_case);
    $readmemh("tests/cases/matrices.hex", matrix_case);
    $readmemh("tests/cases/histogram_frames.hex", histogram_list);
    $readmemh("tests/cases/short_frames.hex", short_list);
    build_bin_table();
    regs = new(SEGMENTS);
    lut = new();
    hist = new();
    $display("test %s seed %0d clk %0.3f ns pclk %0.3f ns", test_name, seed, clk_period, pclk_period);
`ifdef WHITE_BOX
    // Negative run of the gate check: the last stage's gate never closes.
    if ($test$plusargs("force_gate_open")) force dut.u_output_crossbar.u_clock_gate.enable = 1'b1;
`endif

    fork
      apb_server();
      forever begin
        #(clk_low_ns) clk = 1'b1;
        #(clk_high_ns) clk = 1'b0;
      end
      begin
        #(pclk_phase);
        forever begin
          pclk = 1'b1;
          #(pclk_period / 2.0) pclk = 1'b0;
          #(pclk_period / 2.0);
        end
      end
      begin
        #(watchdog_us * 1000.0);
        fail("watchdog expired");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    if (test_name == "reset_core" || test_name == "reset_apb" || test_name == "reset_both") begin
      test_reset(test_name == "reset_core" ? 0 : test_name == "reset_apb" ? 1 : 2);
    end else begin
      set_rst_n(1'b0);
      set_presetn(1'b0);
      repeat (6) @(negedge clk);
      start_checking(1);
      #(between_clocks($realtime + 64 * clk_period) - $realtime);
      set_rst_n(1'b1);
      set_presetn(1'b1);
      repeat (8) @(negedge pclk);
      case (test_name)
        "workload":     test_workload();
        "histogram":    test_histogram();
        "short_frames": test_short_frames();
        "commit":       test_commit();
        "registers":    test_registers();
        "lut_traffic":  test_lut_traffic();
        "gaps":         test_gaps();
        default:        fail($sformatf("unknown test %s", test_name));
      endcase
    end

    // RESULTS
    drain();
    if (out_queue0.size() != 0 || out_queue1.size() != 0)
      fail($sformatf("%0d and %0d pixels never left ports 0 and 1", out_queue0.size(), out_queue1.size()));
    if (pixels_checked == 0) fail("no pixel was compared");
    if (test_name == "workload") begin
      int lowest;
      int rate;
      lowest = 1000000;
      foreach (stats[f])
        if (stats[f].gapless && stats[f].inputs >= 16)
          for (int port = 0; port < 2; port++) begin
            rate = int'((64'(stats[f].outputs[port]) * 1000) /
                            (stats[f].last_cycle[port] - stats[f].first_cycle[port] + 1));
            if (rate < lowest) lowest = rate;
          end
      if (max_latency[0] != max_latency[1])
        fail($sformatf("latency is %0d on port 0 and %0d on port 1", max_latency[0], max_latency[1]));
      $display("FIGURE pixels_per_kilocycle %0d", lowest);
      $display("FIGURE latency_cycles %0d", max_latency[0] > max_latency[1] ? max_latency[0] : max_latency[1]);
      $display("FIGURE traffic_start_ns %0d", int'(traffic_start));
      $display("FIGURE traffic_end_ns %0d", int'(traffic_end));
    end
`ifdef WHITE_BOX
    gate_summary();
`endif
    $display("checked %0d pixel outputs, %0d register reads, %0d histogram bins in %0d accesses",
             pixels_checked, reads_checked, bins_checked, accesses);
    $display("longest wait %0d pclk cycles for a register, %0d for a histogram read", max_waits[0], max_waits[1]);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
