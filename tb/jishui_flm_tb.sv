// -----------------------------------------------------------------------------
// jishui_flm_tb.sv
// Self-checking top-level testbench of the modulator
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module jishui_flm_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int MAX_USERS     = 16;
  localparam int HIST_CHIPS    = 4096;
  localparam int STATUS_STRIDE = 32;
  localparam int STATUS_BITS   = 5 * STATUS_STRIDE;
  localparam int LAG           = 8;
  localparam int SWAP_DELAY    = 4;
  localparam int PHASE_TO_LANE = 14;
  localparam int EPOCH_BUDGET  = 30;
  localparam int MIN_SPACING   = 64;
  localparam int MIN_LEAD      = 64;
  localparam int WINDOW_MIN    = 3;
  localparam int WINDOW_MAX    = 480;
  localparam int MAX_STATES    = 8192;

  localparam logic [5:0]  RING_NODE = 6'h01;
  localparam logic [31:0] ID_VALUE  = 32'h464C_4D01;

  localparam logic [7:0] REG_ID       = 8'h00;
  localparam logic [7:0] REG_ENABLE   = 8'h01;
  localparam logic [7:0] REG_EPOCH    = 8'h02;
  localparam logic [7:0] REG_UNDERRUN = 8'h04;
  localparam logic [7:0] REG_OVERRUN  = 8'h05;
  localparam logic [7:0] REG_MISSED   = 8'h06;
  localparam logic [7:0] REG_LATE     = 8'h07;
  localparam logic [7:0] REG_INGRESS  = 8'h08;

  localparam int ST_UNDERRUN  = 0;
  localparam int ST_OVERRUN   = 1;
  localparam int ST_MISSED    = 2;
  localparam int ST_LATE      = 3;
  localparam int ST_INGRESS   = 4;
  localparam int BIT_BAD_DEST = 16;
  localparam int BIT_FORMAT   = 17;

  localparam int DOM_CORE = 0;
  localparam int DOM_AXIS = 1;
  localparam int DOM_RING = 2;

  localparam int OUT_NONE = 0;
  localparam int OUT_SWAP = 1;
  localparam int OUT_MAYBE = 2;

  localparam realtime NEVER = 1.0e12;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  real core_period;
  real axis_period;
  real ring_period;

  logic clk_core;
  logic clk_axis;
  logic clk_ring;

  // The three clocks start at unrelated offsets and their periods share no
  // small common multiple, so every phase relation between them occurs.
  initial begin
    int core_ps;
    core_period = 0.868;
    if ($value$plusargs("period_ns=%f", core_period)) begin
    end
    core_ps = $rtoi(core_period * 1000.0 + 0.5);
    core_period = core_ps / 1000.0;
    axis_period = 1.666;
    ring_period = 10.0;
    clk_core = 1'b0;
    clk_axis = 1'b0;
    clk_ring = 1'b0;
    fork
      begin
        #0.113;
        forever begin
          clk_core = 1'b1;
          #((core_ps / 2) / 1000.0);
          clk_core = 1'b0;
          #((core_ps - core_ps / 2) / 1000.0);
        end
      end
      begin
        #0.379;
        forever begin
          clk_axis = 1'b1;
          #0.833;
          clk_axis = 1'b0;
          #0.833;
        end
      end
      begin
        #1.237;
        forever begin
          clk_ring = 1'b1;
          #5.0;
          clk_ring = 1'b0;
          #5.0;
        end
      end
    join_none
  end

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic        rst_core_n;
  logic        rst_axis_n;
  logic        rst_ring_n;
  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic        s_axis_tlast;
  logic [3:0]  s_axis_tdest;
  logic        s_axis_tuser;
  logic [15:0] dac_i;
  logic [15:0] dac_q;
  logic        dac_valid;
  logic        epoch_strobe;
  logic        ring_in_valid;
  logic [47:0] ring_in_data;
  logic        ring_out_valid;
  logic [47:0] ring_out_data;
  logic        scan_en;
  logic        scan_mode;
  logic [10:0] scan_in;
  logic [10:0] scan_out;

  jishui_flm dut (
    .clk_core       (clk_core),
    .clk_axis       (clk_axis),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_axis_n     (rst_axis_n),
    .rst_ring_n     (rst_ring_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tdest   (s_axis_tdest),
    .s_axis_tuser   (s_axis_tuser),
    .dac_i          (dac_i),
    .dac_q          (dac_q),
    .dac_valid      (dac_valid),
    .epoch_strobe   (epoch_strobe),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // User count
  // ===========================================================================

  // The bench may not read the parameter inside the design, which a netlist
  // no longer has anyway. USER_ENABLE holds one writable bit for each of the
  // 4 x USERS_PER_SLICE users, so bring-up writes ones and counts them.
  int          users;
  int          lanes;
  logic [15:0] all_users;
  int          phase_to_dac;
  int          epoch_latency;

  // The sum tree has ceil(log2 U) adder levels between the spine capture and
  // the saturation register.
  function automatic void size_users(input int count);
    users = count;
    lanes = count / 4;
    all_users = 16'((32'd1 << count) - 1);
    phase_to_dac = PHASE_TO_LANE + 1 + $clog2(count) + 2;
    epoch_latency = SWAP_DELAY + phase_to_dac + 1;
  endfunction

  // ===========================================================================
  // Run control and error accounting
  // ===========================================================================

  string test_name;
  int    errors;
  int    printed;
  bit    running;

  // Every failure is printed and counted; the run goes on so that one run
  // shows all it finds, and its end raises the error.
  function automatic void fail(input string text);
    errors++;
    if (printed < 40) begin
      $display("ERROR at %0.3f ns: %s", $realtime, text);
    end
    printed++;
  endfunction

  function automatic void note(input string text);
    $display("note at %0.3f ns: %s", $realtime, text);
  endfunction

  // ===========================================================================
  // Edge bookkeeping
  // ===========================================================================

  longint  core_edges;
  longint  axis_edges;
  longint  ring_edges;
  realtime core_edge_t [0:255];
  realtime ring_edge_t [0:63];

  always @(posedge clk_core) begin
    core_edges++;
    core_edge_t[core_edges[7:0]] = $realtime;
  end

  always @(posedge clk_axis) begin
    axis_edges++;
  end

  always @(posedge clk_ring) begin
    ring_edges++;
    ring_edge_t[ring_edges[5:0]] = $realtime;
  end

  function automatic realtime edge_time(input longint at_edge);
    return core_edge_t[at_edge[7:0]];
  endfunction

  // ===========================================================================
  // Reset pins and the domain state they imply
  // ===========================================================================

  // Each pin reaches its flip-flops through a two-flop synchronizer, so the
  // logic is in reset at about the clock edges in (fall + 2T, rise + 2T].
  // The checks below use the bounds that the interface gives around that.
  realtime pin_fall_t [3];
  realtime pin_rise_t [3];

  function automatic real dom_period(input int dom);
    if (dom == DOM_CORE) return core_period;
    if (dom == DOM_AXIS) return axis_period;
    return ring_period;
  endfunction

  // ===========================================================================
  // Chip histories (two generations, swapped at an ingress reset)
  // ===========================================================================

  logic [63:0] hist_word [2][MAX_USERS][HIST_CHIPS];
  realtime     hist_time [2][MAX_USERS][HIST_CHIPS];
  int          hist_count [2][MAX_USERS];
  int          gen_write;
  realtime     gen_switch_t;

  function automatic int gen_for(input realtime t);
    // The old generation stays in force while the reset may still be draining
    if (t < gen_switch_t + kill_bound(DOM_AXIS)) return 1 - gen_write;
    return gen_write;
  endfunction

  function automatic int count_at(input int gen, input int user, input realtime t);
    int lo;
    int hi;
    int mid;
    lo = 0;
    hi = hist_count[gen][user];
    while (lo < hi) begin
      mid = (lo + hi) / 2;
      if (hist_time[gen][user][mid] <= t) lo = mid + 1;
      else hi = mid;
    end
    return lo;
  endfunction

  function automatic bit get_sample(input int gen, input int user, input int index, output int si, output int sq);
    logic [63:0] word;
    logic [15:0] half;
    si = 0;
    sq = 0;
    if (index < 0 || index >= 4 * hist_count[gen][user]) return 0;
    word = hist_word[gen][user][index >> 2];
    half = word[16 * (index & 3) +: 16];
    si = int'($signed(half[7:0]));
    sq = int'($signed(half[15:8]));
    return 1;
  endfunction

  // ===========================================================================
  // Arithmetic of the specification
  // ===========================================================================

  function automatic longint rnd(input longint value, input int shift);
    return (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic int sat16(input longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  function automatic int interpolate(input int xm1, input int x0, input int x1, input int x2,
                                     input int mu, input int gain);
    longint c3;
    longint c2;
    longint c1;
    longint c0;
    longint h2;
    longint h1;
    longint h0;
    c3 = x2 - xm1 + 3 * x0 - 3 * x1;
    c2 = 3 * xm1 + 3 * x1 - 6 * x0;
    c1 = 6 * x1 - 2 * xm1 - 3 * x0 - x2;
    c0 = 6 * x0;
    h2 = 256 * c2 + rnd(c3 * mu, 4);
    h1 = 256 * c1 + rnd(h2 * mu, 12);
    h0 = 256 * c0 + rnd(h1 * mu, 12);
    return sat16(rnd(h0 * gain, 15));
  endfunction

  function automatic int tag_action(input int tag, input int epoch);
    // 0 stage, 1 late, 2 wait
    if (tag == epoch) return 0;
    if (((tag - epoch) & 255) >= 128) return 1;
    return 2;
  endfunction

  function automatic logic [127:0] make_segment(input longint phase, input longint rate, input int accel,
                                                input int gain, input int tag);
    logic [127:0] word;
    word = '0;
    word[43:0]    = phase[43:0];
    word[81:44]   = rate[37:0];
    word[101:82]  = accel[19:0];
    word[113:102] = gain[11:0];
    word[121:114] = tag[7:0];
    return word;
  endfunction

  function automatic longint phase_of(input real samples);
    return longint'(samples * 268435456.0);
  endfunction

  function automatic longint rate_of(input real samples_per_clock);
    return longint'(samples_per_clock * 1099511627776.0);
  endfunction

  // ===========================================================================
  // Bounds where the specification leaves the exact cycle to a synchronizer
  // ===========================================================================

  // Reset pin fall to the last nonzero output of a user: two synchronizer
  // stages in the reset's own domain, the enable path to the slices and the
  // drain of the lane and tree pipeline (21 stages), with margin.
  function automatic realtime kill_bound(input int dom);
    return 3.0 * ring_period + 40.0 * core_period;
  endfunction

  // A USER_ENABLE write of 0 removes the user from the DAC at most 14 core
  // edges after the ring edge that executes it, and lane_en reaches the
  // slice pins 2 to 6 core edges after that edge. One core edge of slack each.
  function automatic realtime enable_bound();
    return 15.0 * core_period;
  endfunction

  function automatic realtime enable_pin_bound();
    return 7.0 * core_period;
  endfunction

  // An event sets its status bit within 8 ring clocks. The extra ring clock
  // and core clocks cover where in its pipeline the event is raised.
  function automatic realtime status_bound();
    return 9.0 * ring_period + 8.0 * core_period;
  endfunction

  // The loader discards a late head within this time of it becoming late
  function automatic realtime loader_bound();
    return 128.0 * core_period;
  endfunction

  // ===========================================================================
  // Status register model
  // ===========================================================================

  // One flat list of events for all bits (arrays of queues do not keep
  // their updates inside functions in Verilator 5.046)
  int      ev_bit     [$];
  realtime ev_lo      [$];
  realtime ev_hi      [$];
  bit      ev_certain [$];
  int      ev_id      [$];
  realtime clear_t    [STATUS_BITS];
  int      next_event_id;
  longint  status_checked [3];

  function automatic void drop_event(input int i);
    ev_bit.delete(i);
    ev_lo.delete(i);
    ev_hi.delete(i);
    ev_certain.delete(i);
    ev_id.delete(i);
  endfunction

  function automatic int add_event(input int reg_index, input int bit_index, input realtime lo,
                                   input realtime hi, input bit certain);
    next_event_id++;
    ev_bit.push_back(reg_index * STATUS_STRIDE + bit_index);
    ev_lo.push_back(lo);
    ev_hi.push_back(hi);
    ev_certain.push_back(certain);
    ev_id.push_back(next_event_id);
    return next_event_id;
  endfunction

  function automatic void settle_event(input int id, input bit happened);
    for (int i = 0; i < ev_id.size(); i++) begin
      if (ev_id[i] == id) begin
        if (happened) ev_certain[i] = 1'b1;
        else drop_event(i);
        return;
      end
    end
  endfunction

  // Events in flight when a domain is reset may or may not arrive
  function automatic void unsettle_events(input int first_reg, input int last_reg, input realtime t);
    for (int i = 0; i < ev_id.size(); i++) begin
      if (ev_bit[i] >= first_reg * STATUS_STRIDE && ev_bit[i] < (last_reg + 1) * STATUS_STRIDE && ev_hi[i] >= t) ev_certain[i] = 1'b0;
    end
  endfunction

  // 0: must read 0, 1: must read 1, 2: either
  function automatic int status_expect(input int b, input realtime t);
    bit may;
    bit must;
    may = 0;
    must = 0;
    for (int i = ev_id.size() - 1; i >= 0; i--) begin
      if (ev_hi[i] < clear_t[ev_bit[i]] - ring_period) begin
        drop_event(i);
        continue;
      end
      if (ev_bit[i] != b) continue;
      if (ev_lo[i] > t + ring_period) continue;
      may = 1;
      if (ev_certain[i] && ev_lo[i] >= clear_t[b] && ev_hi[i] <= t) must = 1;
    end
    if (must) return 1;
    if (may) return 2;
    return 0;
  endfunction

  // ===========================================================================
  // Enable and epoch models
  // ===========================================================================

  logic [15:0] en_ring;
  bit          en_old [MAX_USERS];
  bit          en_new [MAX_USERS];
  realtime     en_change_t [MAX_USERS];

  function automatic int en_core_at(input int user, input realtime t);
    if (t < en_change_t[user]) return int'(en_old[user]);
    if (t >= en_change_t[user] + enable_pin_bound()) return int'(en_new[user]);
    if (en_old[user] == en_new[user]) return int'(en_new[user]);
    return -1;
  endfunction

  // DAC-side windows in which a user may fall to zero, and after which it must be zero
  realtime b_allow_t   [MAX_USERS];
  realtime b_force_t   [MAX_USERS];
  realtime user_kill_t [MAX_USERS];
  realtime live_clear_t [MAX_USERS];
  realtime swap_cancel_lo;
  realtime swap_cancel_hi;

  function automatic void kill_user(input int user, input realtime t0, input realtime t1);
    if (b_allow_t[user] > t0) b_allow_t[user] = t0;
    if (b_force_t[user] == NEVER || b_force_t[user] < t1) b_force_t[user] = t1;
    user_kill_t[user] = t0;
    if (live_clear_t[user] == NEVER || live_clear_t[user] < t1) live_clear_t[user] = t1;
  endfunction

  function automatic void set_enable(input logic [15:0] value, input realtime t);
    for (int u = 0; u < users; u++) begin
      if (value[u] != en_ring[u]) begin
        en_old[u] = en_core_at(u, t) == 1;
        en_new[u] = value[u];
        en_change_t[u] = t;
        if (!value[u]) kill_user(u, t, t + enable_bound());
      end
    end
    en_ring = value;
  endfunction

  int      epoch_next;
  longint  last_strobe_edge;
  realtime epoch_hist_t [$];
  int      epoch_hist_v [$];

  function automatic void epoch_record(input realtime t, input int value);
    epoch_hist_t.push_back(t);
    epoch_hist_v.push_back(value);
    if (epoch_hist_t.size() > 64) begin
      void'(epoch_hist_t.pop_front());
      void'(epoch_hist_v.pop_front());
    end
  endfunction

  // The ring sees epoch_next through a Gray synchronizer, so any value held
  // in the few clocks before the read is accepted.
  function automatic bit epoch_ok(input int value, input realtime t);
    realtime w0;
    int held;
    w0 = t - 4.0 * ring_period - 8.0 * core_period;
    held = 0;
    for (int i = 0; i < epoch_hist_t.size(); i++) begin
      if (epoch_hist_t[i] <= w0) held = epoch_hist_v[i];
      else if (epoch_hist_t[i] <= t + ring_period && epoch_hist_v[i] == value) return 1;
    end
    return held == value;
  endfunction

  // ===========================================================================
  // Segment queues and ingress pairing
  // ===========================================================================

  int           segq_user [$];
  logic [127:0] segq_data [$];
  realtime      segq_time [$];
  int           late_user [$];
  realtime      late_t    [$];

  function automatic int segq_head(input int user);
    foreach (segq_user[i]) if (segq_user[i] == user) return i;
    return -1;
  endfunction

  function automatic int segq_count(input int user);
    int n;
    n = 0;
    foreach (segq_user[i]) if (segq_user[i] == user) n++;
    return n;
  endfunction

  function automatic void segq_drop(input int i);
    segq_user.delete(i);
    segq_data.delete(i);
    segq_time.delete(i);
  endfunction

  function automatic void segq_clear();
    segq_user.delete();
    segq_data.delete();
    segq_time.delete();
    late_user.delete();
    late_t.delete();
  endfunction

  function automatic void late_push(input int user, input realtime t);
    late_user.push_back(user);
    late_t.push_back(t);
  endfunction
  bit           pend_valid;
  logic [3:0]   pend_dest;
  logic [63:0]  pend_low;

  function automatic void segment_arrived(input int user, input logic [127:0] seg, input realtime t);
    int tag;
    int size;
    int late;
    int head;
    int busy_max;
    int busy_min;
    tag = int'(seg[121:114]);
    size = segq_count(user);

    // queue occupancy in the design: late heads linger until the loader
    // discards them, and a head for epoch_next may already sit in its slice
    late = 0;
    for (int i = late_t.size() - 1; i >= 0; i--) begin
      if (late_t[i] + loader_bound() < t) begin
        late_user.delete(i);
        late_t.delete(i);
      end else if (late_user[i] == user) begin
        late++;
      end
    end
    busy_max = size + late;
    busy_min = size;
    head = segq_head(user);
    if (head >= 0 && int'(segq_data[head][121:114]) == epoch_next) begin
      if (t - segq_time[head] >= MIN_LEAD * core_period) busy_max--;
      busy_min--;
    end
    if (busy_min >= 8) begin
      void'(add_event(ST_INGRESS, user, t, t + status_bound(), 1'b1));
      return;
    end
    if (busy_max >= 8) begin
      fail($sformatf("bench: queue occupancy of user %0d uncertain at a new segment", user));
      return;
    end

    if (tag_action(tag, epoch_next) == 1) begin
      void'(add_event(ST_LATE, user, t, t + loader_bound() + status_bound(), 1'b1));
      late_push(user, t);
      return;
    end
    segq_user.push_back(user);
    segq_data.push_back(seg);
    segq_time.push_back(t);
  endfunction

  function automatic void ingress_accept(input logic [63:0] data, input logic [3:0] dest, input logic kind,
                                         input logic last, input realtime t);
    int gen;
    bit axis_going;
    bit queue_reset;

    // A beat taken in the two edges between a reset pin falling and the
    // synchronizer reaching the logic lands in the state that the reset
    // then clears: chips in the old buffer generation, segments nowhere.
    // A beat is handled at the negedge after its edge, so one taken just
    // before the pin fell may be handled after the bench has noted the fall.
    axis_going = $realtime >= pin_fall_t[DOM_AXIS] && t > pin_fall_t[DOM_AXIS] - 2.0 * axis_period
                 && t <= pin_fall_t[DOM_AXIS] + 2.0 * axis_period + 0.001;
    queue_reset = $realtime >= pin_fall_t[DOM_CORE] && t > pin_fall_t[DOM_CORE] - 2.0 * axis_period
                  && t <= pin_rise_t[DOM_CORE] + 2.0 * axis_period + 0.001;
    if (axis_going) begin
      if (!kind && dest < users && hist_count[1 - gen_write][dest] < HIST_CHIPS) begin
        hist_word[1 - gen_write][dest][hist_count[1 - gen_write][dest]] = data;
        hist_time[1 - gen_write][dest][hist_count[1 - gen_write][dest]] = t;
        hist_count[1 - gen_write][dest]++;
      end
      return;
    end
    if (queue_reset && kind && dest < users) begin
      pend_valid = 0;
      return;
    end

    if (dest >= users) begin
      void'(add_event(ST_INGRESS, BIT_BAD_DEST, t, t + status_bound(), 1'b1));
      if (pend_valid) begin
        void'(add_event(ST_INGRESS, BIT_FORMAT, t, t + status_bound(), 1'b1));
        pend_valid = 0;
      end
      return;
    end
    if (!kind) begin
      gen = gen_write;
      if (hist_count[gen][dest] >= HIST_CHIPS) begin
        fail("bench: chip history full");
      end else begin
        hist_word[gen][dest][hist_count[gen][dest]] = data;
        hist_time[gen][dest][hist_count[gen][dest]] = t;
        hist_count[gen][dest]++;
      end
      if (pend_valid) begin
        void'(add_event(ST_INGRESS, BIT_FORMAT, t, t + status_bound(), 1'b1));
        pend_valid = 0;
      end
      return;
    end
    if (!last) begin
      if (pend_valid) begin
        void'(add_event(ST_INGRESS, BIT_FORMAT, t, t + status_bound(), 1'b1));
      end
      pend_valid = 1;
      pend_dest = dest;
      pend_low = data;
      return;
    end
    if (pend_valid && pend_dest == dest) begin
      segment_arrived(int'(dest), {data, pend_low}, t);
    end else begin
      void'(add_event(ST_INGRESS, BIT_FORMAT, t, t + status_bound(), 1'b1));
    end
    pend_valid = 0;
  endfunction

  // ===========================================================================
  // AXI4-Stream driver and chip producer
  // ===========================================================================

  logic [63:0] ax_data_q [$];
  logic [3:0]  ax_dest_q [$];
  logic        ax_kind_q [$];
  logic        ax_last_q [$];
  bit          ax_cur_valid;
  bit          ax_cur_from_queue;
  logic        tready_seen;
  realtime     axis_edge_now;
  realtime     last_accept_t;
  longint      accepted_beats;
  longint      queue_beats;
  int          tready_low_cycles;

  int          prod_mode;
  logic [15:0] prod_mask;
  int          prod_target;
  int          prod_next;
  bit          prod_directed;
  int          prod_bad_every;
  int          prod_bad_count;
  int          prod_fixed_user;
  int          prod_fixed_every;
  int          prod_fixed_count;
  real         prod_pace;
  real         prod_credit;

  always @(posedge clk_axis) begin
    axis_edge_now = $realtime;
  end

  function automatic int current_index(input int user);
    return int'(ph_p[user][43:28]) + 3;
  endfunction

  // A user number with no lane; sixteen users leave none
  function automatic int bad_user();
    if (users >= MAX_USERS) return 0;
    return users + int'($urandom_range(0, MAX_USERS - 1 - users));
  endfunction

  function automatic logic [63:0] random_chip();
    return {$urandom(), $urandom()};
  endfunction

  function automatic bit producer_pick(output int user, output logic [63:0] word);
    int best;
    int best_lead;
    int lead;
    int gen;
    user = 0;
    word = '0;
    gen = gen_write;
    if (prod_bad_every > 0) begin
      prod_bad_count++;
      if (prod_bad_count >= prod_bad_every) begin
        prod_bad_count = 0;
        user = bad_user();
        word = random_chip();
        return 1;
      end
    end
    // one user written at a fixed share of the beats, whatever its lead
    if (prod_fixed_every > 0 && prod_mode != 0) begin
      prod_fixed_count++;
      if (prod_fixed_count >= prod_fixed_every) begin
        prod_fixed_count = 0;
        user = prod_fixed_user;
        word = random_chip();
        return 1;
      end
    end
    if (prod_mode == 1) begin
      best = -1;
      best_lead = prod_target;
      for (int u = 0; u < users; u++) begin
        if (!prod_mask[u]) continue;
        if (prod_directed && hist_count[gen][u] >= vec_chips_per_user) continue;
        lead = 4 * hist_count[gen][u] - current_index(u);
        if (lead < best_lead) begin
          best_lead = lead;
          best = u;
        end
      end
      if (best < 0) return 0;
      user = best;
    end else if (prod_mode == 2) begin
      if (prod_mask == 0) return 0;
      prod_credit += prod_pace;
      if (prod_credit < 1.0) return 0;
      prod_credit -= 1.0;
      do begin
        prod_next = (prod_next + 1) % users;
      end while (!prod_mask[prod_next]);
      user = prod_next;
    end else begin
      return 0;
    end
    if (prod_directed) word = vec_chips[user * vec_chips_per_user + hist_count[gen][user]];
    else word = random_chip();
    return 1;
  endfunction

  function automatic bit tready_low_due(input realtime t);
    return (t > pin_fall_t[DOM_AXIS] + 4.0 * axis_period && t <= pin_rise_t[DOM_AXIS] + axis_period)
           || (t > pin_fall_t[DOM_CORE] + 4.0 * axis_period && t <= pin_rise_t[DOM_CORE] + axis_period);
  endfunction

  always @(negedge clk_axis) begin
    int user;
    logic [63:0] word;
    bit must_low;
    bit must_high;

    if (running) begin
      // transfer at the last edge
      if (s_axis_tvalid && tready_seen && ax_cur_valid) begin
        ingress_accept(s_axis_tdata, s_axis_tdest, s_axis_tuser, s_axis_tlast, axis_edge_now);
        if (ax_cur_from_queue) begin
          last_accept_t = axis_edge_now;
          queue_beats++;
        end
        accepted_beats++;
        ax_cur_valid = 0;
        if (tready_low_due(axis_edge_now - axis_period)) begin
          fail("s_axis accepted a beat while the logic behind it is in reset");
        end
      end

      // tready falls within 4 axis edges of either pin falling and rises 2 to
      // 4 axis edges after the later one rises
      must_low = tready_low_due(axis_edge_now) && axis_edge_now > 10.0;
      must_high = axis_edge_now > 100.0
                  && !(axis_edge_now > pin_fall_t[DOM_AXIS] && axis_edge_now <= pin_rise_t[DOM_AXIS] + 4.0 * axis_period)
                  && !(axis_edge_now > pin_fall_t[DOM_CORE] && axis_edge_now <= pin_rise_t[DOM_CORE] + 4.0 * axis_period);
      if (must_low && s_axis_tready !== 1'b0) fail("s_axis_tready high while a reset is in force");
      if (must_high && s_axis_tready !== 1'b1) begin
        fail("s_axis_tready low outside reset");
        tready_low_cycles++;
      end
    end

    // next beat: the master is reset with the ingress and holds its beat otherwise
    if (!rst_axis_n) begin
      ax_cur_valid = 0;
    end else if (!ax_cur_valid) begin
      if (ax_data_q.size() > 0) begin
        s_axis_tdata = ax_data_q.pop_front();
        s_axis_tdest = ax_dest_q.pop_front();
        s_axis_tuser = ax_kind_q.pop_front();
        s_axis_tlast = ax_last_q.pop_front();
        ax_cur_valid = 1;
        ax_cur_from_queue = 1;
      end else if (running && producer_pick(user, word)) begin
        s_axis_tdata = word;
        s_axis_tdest = 4'(user);
        s_axis_tuser = 1'b0;
        s_axis_tlast = 1'b0;
        ax_cur_valid = 1;
        ax_cur_from_queue = 0;
      end
    end
    if (!ax_cur_valid) begin
      s_axis_tdata = random_chip();
      s_axis_tdest = 4'($urandom());
      s_axis_tuser = 1'($urandom());
      s_axis_tlast = 1'($urandom());
    end
    s_axis_tvalid = ax_cur_valid;
    tready_seen = s_axis_tready;
  end

  task automatic push_beat(input logic [63:0] data, input int dest, input bit kind, input bit last);
    ax_data_q.push_back(data);
    ax_dest_q.push_back(4'(dest));
    ax_kind_q.push_back(kind);
    ax_last_q.push_back(last);
  endtask

  task automatic push_segment(input int user, input logic [127:0] seg);
    push_beat(seg[63:0], user, 1'b1, 1'b0);
    push_beat(seg[127:64], user, 1'b1, 1'b1);
  endtask

  task automatic push_chip(input int user, input logic [63:0] word);
    push_beat(word, user, 1'b0, 1'b0);
  endtask

  task automatic wait_axis_idle();
    while (ax_data_q.size() > 0 || (ax_cur_valid && ax_cur_from_queue)) @(negedge clk_axis);
  endtask

  // ===========================================================================
  // Ring driver and monitor
  // ===========================================================================

  logic [47:0] ring_tx_q   [$];
  int          ring_tx_seq [$];
  bit          rec_valid [0:15];
  logic [47:0] rec_data  [0:15];
  int          rec_seq   [0:15];
  logic [31:0] resp_data    [0:255];
  bit          resp_done    [0:255];
  bit          resp_dropped [0:255];
  int          ring_seq;
  longint      ring_beats_checked;

  // Ring logic state at an edge: 0 running, 1 either, 2 in reset. Beats are
  // dropped within 4 ring edges of the pin falling and executed again 2 to 4
  // ring edges after it rises.
  function automatic int ring_state(input longint at_edge);
    realtime t;
    t = ring_edge_t[at_edge[5:0]];
    if (t <= pin_fall_t[DOM_RING] + ring_period || t > pin_rise_t[DOM_RING] + 2.0 * ring_period) return 0;
    if (t > pin_fall_t[DOM_RING] + 3.0 * ring_period && t <= pin_rise_t[DOM_RING] + ring_period) return 2;
    return 1;
  endfunction

  // Status bits: one for each user, and the two ingress errors above the
  // sixteen overflow positions. Every other bit reads 0.
  function automatic bit status_bit_exists(input int reg_index, input int bit_index);
    if (bit_index < users) return 1;
    return reg_index == ST_INGRESS && (bit_index == BIT_BAD_DEST || bit_index == BIT_FORMAT);
  endfunction

  // Expected response data and the bits of it that must match
  function automatic void ring_expect(input logic [1:0] cmd, input logic [7:0] addr, input logic [31:0] wdata,
                                      input realtime t, output logic [31:0] value, output logic [31:0] care,
                                      output bit epoch_check);
    int b;
    int e;
    int reg_index;
    value = '0;
    care = '1;
    epoch_check = 0;
    reg_index = -1;
    case (addr)
      REG_ID: value = ID_VALUE;
      REG_ENABLE: begin
        if (users == 0) begin
          care = 32'hFFFF_0000;
        end else begin
          if (cmd == 2'd1) set_enable(wdata[15:0] & all_users, t);
          value = {16'd0, en_ring};
        end
      end
      REG_EPOCH: begin
        epoch_check = 1;
        care = '0;
      end
      REG_UNDERRUN: reg_index = ST_UNDERRUN;
      REG_OVERRUN:  reg_index = ST_OVERRUN;
      REG_MISSED:   reg_index = ST_MISSED;
      REG_LATE:     reg_index = ST_LATE;
      REG_INGRESS:  reg_index = ST_INGRESS;
      default: value = '0;
    endcase
    if (reg_index >= 0) begin
      for (int i = 0; i < 32; i++) begin
        if (!status_bit_exists(reg_index, i)) continue;
        b = reg_index * STATUS_STRIDE + i;
        if (cmd == 2'd1 && wdata[i]) clear_t[b] = t;
        e = status_expect(b, t);
        value[i] = e == 1;
        care[i] = e != 2;
        status_checked[e]++;
      end
    end
  endfunction

  always @(negedge clk_ring) begin
    longint at_edge;
    int slot;
    logic [47:0] beat;
    logic [47:0] expect_beat;
    logic [31:0] value;
    logic [31:0] care;
    bit epoch_check;
    bit appears;
    bit may_drop;
    bit must_drop;
    at_edge = ring_edges;

    if (running && at_edge > 4) begin
      // beat sampled at the previous edge leaves after this one
      slot = int'((at_edge - 1) & 15);
      must_drop = ring_state(at_edge - 1) == 2 || ring_state(at_edge) == 2;
      may_drop = ring_state(at_edge - 1) != 0 || ring_state(at_edge) != 0;
      appears = rec_valid[slot] && !must_drop && (!may_drop || ring_out_valid === 1'b1);
      if (rec_valid[slot] && !appears) begin
        resp_dropped[rec_seq[slot] & 255] = 1;
        resp_done[rec_seq[slot] & 255] = 1;
      end
      if (!appears) begin
        if (ring_out_valid !== 1'b0) fail($sformatf("ring_out_valid high with no beat due (data %h)", ring_out_data));
      end else begin
        beat = rec_data[slot];
        expect_beat = beat;
        care = '1;
        epoch_check = 0;
        if (beat[47:46] <= 2'd1 && beat[45:40] == RING_NODE) begin
          ring_expect(beat[47:46], beat[39:32], beat[31:0], ring_edge_t[at_edge & 63], value, care, epoch_check);
          expect_beat = {beat[47:46] + 2'd2, beat[45:32], value};
        end
        ring_beats_checked++;
        if (ring_out_valid !== 1'b1) begin
          fail($sformatf("ring beat %h did not leave two ring clocks after it arrived", beat));
        end else if (ring_out_data[47:32] !== expect_beat[47:32]
                     || ((ring_out_data[31:0] ^ expect_beat[31:0]) & care) !== 32'd0) begin
          fail($sformatf("ring beat %h left as %h, expected %h (mask %h)", beat, ring_out_data, expect_beat, care));
        end else if (epoch_check && (ring_out_data[31:8] !== 24'd0 || !epoch_ok(int'(ring_out_data[7:0]), ring_edge_t[at_edge & 63]))) begin
          fail($sformatf("EPOCH read %0d, epoch_next was %0d", ring_out_data[31:0], epoch_next));
        end
        resp_data[rec_seq[slot] & 255] = ring_out_data[31:0];
        resp_dropped[rec_seq[slot] & 255] = 0;
        resp_done[rec_seq[slot] & 255] = 1;
      end
    end

    // next beat
    slot = int'((at_edge + 1) & 15);
    if (ring_tx_q.size() > 0) begin
      ring_in_valid = 1'b1;
      ring_in_data = ring_tx_q.pop_front();
      rec_valid[slot] = 1;
      rec_data[slot] = ring_in_data;
      rec_seq[slot] = ring_tx_seq.pop_front();
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = {$urandom(), $urandom()};
      rec_valid[slot] = 0;
    end
  end

  task automatic ring_post(input logic [1:0] cmd, input logic [5:0] node, input logic [7:0] addr,
                           input logic [31:0] data, output int seq);
    ring_seq++;
    seq = ring_seq;
    resp_done[seq & 255] = 0;
    ring_tx_q.push_back({cmd, node, addr, data});
    ring_tx_seq.push_back(seq);
  endtask

  task automatic ring_wait(input int seq, output logic [31:0] data, output bit dropped);
    while (!resp_done[seq & 255]) @(negedge clk_ring);
    data = resp_data[seq & 255];
    dropped = resp_dropped[seq & 255];
  endtask

  task automatic ring_read(input logic [7:0] addr, output logic [31:0] data);
    int seq;
    bit dropped;
    ring_post(2'd0, RING_NODE, addr, 32'd0, seq);
    ring_wait(seq, data, dropped);
  endtask

  task automatic ring_write(input logic [7:0] addr, input logic [31:0] value);
    int seq;
    bit dropped;
    logic [31:0] data;
    ring_post(2'd1, RING_NODE, addr, value, seq);
    ring_wait(seq, data, dropped);
  endtask

  // Read every status register; the monitor checks each against the model
  task automatic read_status();
    logic [31:0] data;
    int seq [5];
    bit dropped;
    ring_post(2'd0, RING_NODE, REG_UNDERRUN, 32'd0, seq[0]);
    ring_post(2'd0, RING_NODE, REG_OVERRUN, 32'd0, seq[1]);
    ring_post(2'd0, RING_NODE, REG_MISSED, 32'd0, seq[2]);
    ring_post(2'd0, RING_NODE, REG_LATE, 32'd0, seq[3]);
    ring_post(2'd0, RING_NODE, REG_INGRESS, 32'd0, seq[4]);
    for (int i = 0; i < 5; i++) ring_wait(seq[i], data, dropped);
  endtask

  // Clear every status register, half of the bits first so that a clear
  // that reaches the wrong bits shows in the read between
  bit clear_phase;

  task automatic write_status(input logic [31:0] mask);
    logic [31:0] data;
    int seq [5];
    bit dropped;
    ring_post(2'd1, RING_NODE, REG_UNDERRUN, mask, seq[0]);
    ring_post(2'd1, RING_NODE, REG_OVERRUN, ~mask, seq[1]);
    ring_post(2'd1, RING_NODE, REG_MISSED, mask, seq[2]);
    ring_post(2'd1, RING_NODE, REG_LATE, ~mask, seq[3]);
    ring_post(2'd1, RING_NODE, REG_INGRESS, mask, seq[4]);
    for (int i = 0; i < 5; i++) ring_wait(seq[i], data, dropped);
  endtask

  task automatic clear_status();
    clear_phase = !clear_phase;
    write_status(clear_phase ? 32'h5555_5555 : 32'hAAAA_AAAA);
    read_status();
    write_status(32'hFFFF_FFFF);
    write_status(32'h0000_0000);
  endtask

  // A status bit that the model says must be set
  function automatic bit status_must(input int reg_index, input int bit_index);
    return status_expect(reg_index * STATUS_STRIDE + bit_index, $realtime) == 1;
  endfunction

  // ===========================================================================
  // Strobe capture and loader model
  // ===========================================================================

  longint       strobe_req;
  int           strobe_len;
  int           strobe_left;
  bit           strobe_level [0:3];
  longint       sw_edge [0:15];
  int           sw_out  [0:15][MAX_USERS];
  bit           sw_en   [0:15][MAX_USERS];
  logic [127:0] sw_seg  [0:15][MAX_USERS];
  int           sw_missed_id [0:15][MAX_USERS];
  int           sw_late_id   [0:15][MAX_USERS];
  int           sw_head;
  int           sw_tail;
  longint       lat_k  [$];
  longint       lat_ex [$];
  longint       lat_em [$];
  int           latency_checked;
  int           latency_highest;
  int           strobes_counted;

  function automatic bit in_cancel(input realtime t);
    return t >= swap_cancel_lo && t <= swap_cancel_hi;
  endfunction

  function automatic void process_strobe(input longint k);
    realtime tk;
    realtime ta;
    int epoch;
    int slot;
    int stale;
    int en;
    int out;
    int head;
    bit spaced;
    bit open;
    logic [127:0] seg;
    tk = edge_time(k);

    // ignored while the core reset pin is low or its synchronizer still holds
    if (tk > pin_fall_t[DOM_CORE] && tk <= pin_rise_t[DOM_CORE] + 2.0 * core_period) return;

    epoch = epoch_next;
    epoch_next = (epoch_next + 1) & 255;
    epoch_record(tk, epoch_next);
    strobes_counted++;
    spaced = last_strobe_edge < 0 || k - last_strobe_edge >= MIN_SPACING;
    last_strobe_edge = k;
    // Outcomes and flags of a strobe are open while any reset is acting
    open = (tk + SWAP_DELAY * core_period > pin_fall_t[DOM_CORE] && tk <= pin_rise_t[DOM_CORE] + 2.0 * core_period)
           || (tk + SWAP_DELAY * core_period > pin_fall_t[DOM_AXIS] && tk <= pin_rise_t[DOM_AXIS] + 3.0 * core_period)
           || (tk + SWAP_DELAY * core_period > pin_fall_t[DOM_RING] && tk <= pin_rise_t[DOM_RING] + 4.0 * ring_period);
    if (sw_tail - sw_head >= 15) fail("bench: swap queue overflow");
    slot = sw_tail & 15;
    sw_tail++;
    sw_edge[slot] = k + SWAP_DELAY;

    for (int u = 0; u < users; u++) begin
      out = OUT_NONE;
      stale = 0;
      seg = '0;
      sw_missed_id[slot][u] = 0;
      sw_late_id[slot][u] = 0;
      head = segq_head(u);
      while (head >= 0 && tag_action(int'(segq_data[head][121:114]), epoch) == 1) begin
        void'(add_event(ST_LATE, u, segq_time[head], tk + loader_bound() + status_bound(), !open));
        late_push(u, tk);
        segq_drop(head);
        stale++;
        head = segq_head(u);
      end
      if (head >= 0 && int'(segq_data[head][121:114]) == epoch) begin
        ta = segq_time[head];
        seg = segq_data[head];
        segq_drop(head);
        if (ta <= tk) begin
          out = (tk - ta >= MIN_LEAD * core_period && spaced && stale <= 1) ? OUT_SWAP : OUT_MAYBE;
        end else begin
          void'(add_event(ST_LATE, u, ta, ta + loader_bound() + status_bound(), !open));
          late_push(u, ta);
        end
      end
      head = segq_head(u);
      while (head >= 0 && int'(segq_data[head][121:114]) == epoch) begin
        void'(add_event(ST_LATE, u, tk, tk + loader_bound() + status_bound(), !open));
        late_push(u, tk);
        segq_drop(head);
        head = segq_head(u);
      end

      en = en_core_at(u, tk + SWAP_DELAY * core_period);
      if (open) begin
        if (en != 0) void'(add_event(ST_MISSED, u, tk, tk + SWAP_DELAY * core_period + status_bound(), 1'b0));
        if (out != OUT_NONE) void'(add_event(ST_LATE, u, tk, tk + loader_bound() + status_bound(), 1'b0));
        out = OUT_NONE;
        en = 0;
      end else begin
        // An enable that reaches the slice within a cycle or so of the swap
        // leaves the order free: a staged segment starts the user or is
        // dropped, and a lane with nothing staged may or may not miss.
        if (en < 0) begin
          if (out == OUT_NONE) begin
            void'(add_event(ST_MISSED, u, tk, tk + SWAP_DELAY * core_period + status_bound(), 1'b0));
            en = 0;
          end else if (out == OUT_SWAP) begin
            out = OUT_MAYBE;
            en = 1;
            sw_en[slot][u] = 1'b1;
            sw_out[slot][u] = out;
            sw_seg[slot][u] = seg;
            continue;
          end else begin
            fail($sformatf("bench: strobe at edge %0d inside the enable window of user %0d", k, u));
            en = 0;
          end
        end
        if (out == OUT_NONE && en == 1) begin
          void'(add_event(ST_MISSED, u, tk, tk + SWAP_DELAY * core_period + status_bound(), 1'b1));
        end
        if (out == OUT_MAYBE) begin
          if (en == 1) sw_missed_id[slot][u] = add_event(ST_MISSED, u, tk, tk + SWAP_DELAY * core_period + status_bound(), 1'b0);
          sw_late_id[slot][u] = add_event(ST_LATE, u, tk, tk + loader_bound() + status_bound(), 1'b0);
        end
      end
      sw_out[slot][u] = out;
      sw_en[slot][u] = en == 1;
      sw_seg[slot][u] = seg;
    end

    if (verbose) begin
      string line;
      line = "";
      for (int u = 0; u < users; u++) line = {line, $sformatf(" %0d", sw_out[slot][u])};
      note($sformatf("strobe %0d captured at edge %0d, outcomes%s", epoch, k, line));
    end
    lat_k.push_back(k);
    lat_ex.push_back(-1);
    lat_em.push_back(-1);
  endfunction

  // ===========================================================================
  // Phase model: primary, an alternative for an undecided swap, and a shadow
  // that skips the latest swap (for the latency measurement)
  // ===========================================================================

  logic [43:0] ph_p [MAX_USERS];
  logic [47:0] ph_r [MAX_USERS];
  logic [19:0] ph_a [MAX_USERS];
  int          ph_g [MAX_USERS];
  bit          ph_live [MAX_USERS];
  realtime     live_since_t [MAX_USERS];

  logic [43:0] al_p [MAX_USERS];
  logic [47:0] al_r [MAX_USERS];
  logic [19:0] al_a [MAX_USERS];
  int          al_g [MAX_USERS];
  bit          al_live [MAX_USERS];
  bit          al_on [MAX_USERS];
  bit          al_branched [MAX_USERS];
  int          al_missed_id [MAX_USERS];
  int          al_late_id [MAX_USERS];

  logic [43:0] sh_p [MAX_USERS];
  logic [47:0] sh_r [MAX_USERS];
  logic [19:0] sh_a [MAX_USERS];
  int          sh_g [MAX_USERS];
  bit          sh_live [MAX_USERS];
  longint      sh_until;

  realtime     lost_first_t [MAX_USERS];
  bit          lost_certain [MAX_USERS];
  int          lost_kind [MAX_USERS];
  int          lost_event_id [MAX_USERS];

  logic [43:0] hv_p   [MAX_USERS][64];
  int          hv_g   [MAX_USERS][64];
  int          hv_i   [MAX_USERS][64];
  int          hv_q   [MAX_USERS][64];
  byte         hv_cls [MAX_USERS][64];
  bit          hv_live [MAX_USERS][64];
  bit          hv_ret  [MAX_USERS][64];
  bit          hv_maybe [MAX_USERS][64];
  int          ha_i   [MAX_USERS][64];
  int          ha_q   [MAX_USERS][64];
  byte         ha_cls [MAX_USERS][64];
  int          hs_i   [MAX_USERS][64];
  int          hs_q   [MAX_USERS][64];
  longint      phase_done;

  function automatic logic [43:0] next_phase(input logic [43:0] p, input logic [47:0] r);
    return p + 44'(r >> 22);
  endfunction

  function automatic logic [47:0] next_rate(input logic [47:0] r, input logic [19:0] a);
    return r + {{28{a[19]}}, a};
  endfunction

  function automatic void user_value(input int u, input logic [43:0] p, input int g, input bit live,
                                     input realtime tp, input bit quiet, output int vi, output int vq,
                                     output int cls, output int kind);
    int n;
    int mu;
    int gen;
    int cmin;
    int cmax;
    int dmin;
    int dmax;
    int xi [4];
    int xq [4];
    vi = 0;
    vq = 0;
    cls = 0;
    kind = 0;
    if (!live) return;
    n = int'(p[43:28]);
    mu = int'(p[27:16]);
    gen = gen_for(tp);
    // A chip reaches its SRAM at most 4 axis edges after its transfer and
    // Ws_sync 1 to 4 core clocks after that; the window is judged within two
    // core clocks after its phase edge.
    cmin = count_at(gen, u, tp - 4.0 * axis_period - 4.0 * core_period);
    cmax = count_at(gen, u, tp + 2.0 * core_period);
    dmin = int'($signed(16'(4 * cmin - n)));
    dmax = int'($signed(16'(4 * cmax - n)));
    if (dmin >= WINDOW_MIN && dmax <= WINDOW_MAX) cls = 0;
    else if (dmax < WINDOW_MIN || dmin > WINDOW_MAX) cls = 2;
    else cls = 1;
    kind = dmin < WINDOW_MIN ? ST_UNDERRUN : ST_OVERRUN;

    // first lap after the ingress reset: no sample below 0, so n = 0 and
    // every n past the written count are underruns whatever d reads
    if (cmin < 128 && (n == 0 || n > 4 * cmin)) begin
      if (cmax < 128 && (n == 0 || n > 4 * cmax)) begin
        cls = 2;
        kind = ST_UNDERRUN;
      end else if (cls == 0) begin
        cls = 1;
        kind = ST_UNDERRUN;
      end
    end
    if (cls == 2) return;
    for (int k = 0; k < 4; k++) begin
      if (!get_sample(gen, u, n - 1 + k, xi[k], xq[k])) begin
        if (cls == 0 && !quiet) fail($sformatf("bench: user %0d window at sample %0d holds unwritten samples", u, n));
        cls = 2;
        vi = 0;
        vq = 0;
        return;
      end
    end
    vi = interpolate(xi[0], xi[1], xi[2], xi[3], mu, g);
    vq = interpolate(xq[0], xq[1], xq[2], xq[3], mu, g);
  endfunction

  function automatic void phase_step(input longint p);
    realtime tp;
    int slot;
    int sslot;
    bit swap_here;
    bit core_reset;
    int vi;
    int vq;
    int cls;
    int kind;
    logic [127:0] seg;
    tp = edge_time(p);
    slot = int'(p & 63);
    sslot = sw_head & 15;
    swap_here = sw_head != sw_tail && sw_edge[sslot] == p;
    if (sw_head != sw_tail && sw_edge[sslot] < p) begin
      fail("bench: missed a scheduled swap");
      sw_head++;
    end
    core_reset = tp > pin_fall_t[DOM_CORE] + 2.0 * core_period && tp <= pin_rise_t[DOM_CORE] + 2.0 * core_period;
    if (swap_here) sh_until = p + 48;

    for (int u = 0; u < users; u++) begin
      if (tp >= live_clear_t[u]) begin
        ph_live[u] = 0;
        al_live[u] = 0;
        live_clear_t[u] = NEVER;
      end
      hv_ret[u][slot] = 0;
      hv_maybe[u][slot] = 0;
      if (core_reset) begin
        ph_p[u] = '0;
        ph_r[u] = '0;
        ph_a[u] = '0;
        ph_g[u] = 0;
        ph_live[u] = 0;
        al_on[u] = 0;
      end

      if (swap_here) begin
        sh_p[u] = ph_p[u];
        sh_r[u] = ph_r[u];
        sh_a[u] = ph_a[u];
        sh_g[u] = ph_g[u];
        sh_live[u] = ph_live[u];
      end
      if (sh_until >= p) begin
        sh_p[u] = next_phase(sh_p[u], sh_r[u]);
        sh_r[u] = next_rate(sh_r[u], sh_a[u]);
      end

      if (swap_here && sw_out[sslot][u] != OUT_NONE && !in_cancel(tp) && !core_reset) begin
        if (sw_out[sslot][u] == OUT_MAYBE) begin
          al_p[u] = ph_p[u];
          al_r[u] = ph_r[u];
          al_a[u] = ph_a[u];
          al_g[u] = ph_g[u];
          al_live[u] = ph_live[u];
          al_p[u] = next_phase(al_p[u], al_r[u]);
          al_r[u] = next_rate(al_r[u], al_a[u]);
          al_on[u] = 1;
          al_branched[u] = 0;
          al_missed_id[u] = sw_missed_id[sslot][u];
          al_late_id[u] = sw_late_id[sslot][u];
          hv_maybe[u][slot] = 1;
        end else begin
          al_on[u] = 0;
        end
        seg = sw_seg[sslot][u];
        ph_p[u] = seg[43:0];
        ph_r[u] = {seg[81:44], 10'd0};
        ph_a[u] = seg[101:82];
        ph_g[u] = int'(seg[113:102]);
        ph_live[u] = sw_en[sslot][u];
        hv_ret[u][slot] = sw_en[sslot][u] && sw_out[sslot][u] == OUT_SWAP;
        if (sw_en[sslot][u]) begin
          live_since_t[u] = tp;
          lost_first_t[u] = NEVER;
          lost_certain[u] = 0;
          lost_event_id[u] = 0;
        end
      end else begin
        ph_p[u] = next_phase(ph_p[u], ph_r[u]);
        ph_r[u] = next_rate(ph_r[u], ph_a[u]);
        if (al_on[u]) begin
          al_p[u] = next_phase(al_p[u], al_r[u]);
          al_r[u] = next_rate(al_r[u], al_a[u]);
        end
      end

      // primary sample and its window
      user_value(u, ph_p[u], ph_g[u], ph_live[u], tp, tp >= user_kill_t[u], vi, vq, cls, kind);
      hv_p[u][slot] = ph_p[u];
      hv_g[u][slot] = ph_g[u];
      hv_i[u][slot] = vi;
      hv_q[u][slot] = vq;
      hv_cls[u][slot] = byte'(cls);
      hv_live[u][slot] = ph_live[u];
      if (ph_live[u] && cls != 0 && user_kill_t[u] < live_since_t[u] && !lost_certain[u]) begin
        if (lost_first_t[u] == NEVER) begin
          lost_first_t[u] = tp;
          lost_kind[u] = kind;
          if (cls == 1) lost_event_id[u] = add_event(kind, u, tp, NEVER, 1'b0);
        end
        if (cls == 2) begin
          lost_certain[u] = 1;
          if (lost_event_id[u] != 0) settle_event(lost_event_id[u], 1'b0);
          void'(add_event(lost_kind[u], u, lost_first_t[u], tp + status_bound(), 1'b1));
        end
      end

      if (al_on[u]) begin
        user_value(u, al_p[u], al_g[u], al_live[u], tp, 1'b1, vi, vq, cls, kind);
        ha_i[u][slot] = vi;
        ha_q[u][slot] = vq;
        ha_cls[u][slot] = byte'(cls);
      end
      if (sh_until >= p) begin
        user_value(u, sh_p[u], sh_g[u], sh_live[u], tp, 1'b1, vi, vq, cls, kind);
        hs_i[u][slot] = vi;
        hs_q[u][slot] = vq;
      end else begin
        hs_i[u][slot] = hv_i[u][slot];
        hs_q[u][slot] = hv_q[u][slot];
      end
    end
    if (swap_here) sw_head++;
    phase_done = p;
  endfunction

  // ===========================================================================
  // DAC scoreboard
  // ===========================================================================

  // The possible joint states of the users. Bit u set: user u is at zero
  // (lost, disabled or reset) until its next swap. Bit MAX_USERS + u set:
  // user u did not take its last undecided swap. Outcomes that the specification
  // leaves to a synchronizer branch here and are pruned by the DAC samples.
  longint      nfa [$];
  longint      nfa_next [$];
  bit          nfa_seen [longint];
  longint      dac_checked;
  longint      dac_open;
  longint      dac_mismatches;
  longint      check_from;

  // workload measurement
  bit          measure_on;
  longint      measure_from;
  longint      measure_to;
  longint      measure_dac;
  longint      measure_user [MAX_USERS];
  longint      measure_ambiguous;

  // vectors of the reference model
  logic [63:0]  vec_chips [0:16383];
  logic [127:0] vec_segs  [0:511];
  logic [31:0]  vec_dac   [0:32767];
  logic [31:0]  vec_meta  [0:63];
  int           vec_chips_per_user;
  int           vec_strobes;
  int           vec_samples;
  int           vec_prefill;
  bit           vec_active;
  longint       vec_first;
  longint       vec_checked;
  longint       vec_mismatches;

  function automatic void state_sum(input longint s, input int slot, output int si, output int sq);
    longint acc_i;
    longint acc_q;
    acc_i = 0;
    acc_q = 0;
    for (int u = 0; u < users; u++) begin
      if (s[u]) continue;
      if (s[MAX_USERS + u]) begin
        acc_i += ha_i[u][slot];
        acc_q += ha_q[u][slot];
      end else begin
        acc_i += hv_i[u][slot];
        acc_q += hv_q[u][slot];
      end
    end
    si = sat16(acc_i);
    sq = sat16(acc_q);
  endfunction

  function automatic void nfa_add(input longint s);
    if (!nfa_seen.exists(s)) begin
      nfa_seen[s] = 1;
      nfa_next.push_back(s);
    end
  endfunction

  function automatic void adopt_alternative(input int u);
    ph_p[u] = al_p[u];
    ph_r[u] = al_r[u];
    ph_a[u] = al_a[u];
    ph_g[u] = al_g[u];
    ph_live[u] = al_live[u];
    for (int i = 0; i < 64; i++) begin
      hv_i[u][i] = ha_i[u][i];
      hv_q[u][i] = ha_q[u][i];
      hv_cls[u][i] = ha_cls[u][i];
    end
    al_on[u] = 0;
  endfunction

  // On a mismatch, look for one user whose change explains the sample: the
  // user at zero, or its samples shifted by one chip either way
  function automatic string diagnose(input longint s, input int slot, input int seen_i, input int seen_q, input realtime tpe);
    int si;
    int sq;
    int base_i;
    int base_q;
    int xi [4];
    int xq [4];
    int vi;
    int vq;
    int n;
    int gen;
    bit ok;
    string text;
    text = "";
    for (int u = 0; u < users; u++) begin
      if (s[u] || s[MAX_USERS + u]) continue;
      state_sum(s | (64'd1 << u), slot, si, sq);
      if (si == seen_i && sq == seen_q) text = {text, $sformatf(" [user %0d at zero explains it]", u)};
      for (int shift = -8; shift <= 8; shift += 4) begin
        if (shift == 0) continue;
        n = int'(hv_p[u][slot][43:28]);
        gen = gen_for(tpe);
        ok = 1;
        for (int k = 0; k < 4; k++) ok &= get_sample(gen, u, n - 1 + k + shift, xi[k], xq[k]);
        if (!ok) continue;
        vi = interpolate(xi[0], xi[1], xi[2], xi[3], int'(hv_p[u][slot][27:16]), hv_g[u][slot]);
        vq = interpolate(xq[0], xq[1], xq[2], xq[3], int'(hv_p[u][slot][27:16]), hv_g[u][slot]);
        state_sum(s | (64'd1 << u), slot, base_i, base_q);
        if (sat16(base_i + vi) == seen_i && sat16(base_q + vq) == seen_q) begin
          text = {text, $sformatf(" [user %0d with its samples shifted by %0d explains it]", u, shift)};
        end
      end
    end
    return text;
  endfunction

  function automatic void dac_step(input longint e);
    longint pe;
    int slot;
    realtime te;
    realtime tpe;
    bit ret [MAX_USERS];
    bit branch [MAX_USERS];
    bit allow_a [MAX_USERS];
    bit force_a [MAX_USERS];
    bit allow_c [MAX_USERS];
    bit force_c [MAX_USERS];
    longint work [$];
    longint w;
    int n;
    int si;
    int sq;
    int seen_i;
    int seen_q;
    longint keep [$];
    longint preferred;
    int preferred_weight;
    int weight;
    bit all_c;
    bit no_c;
    string detail;

    pe = e - phase_to_dac;
    slot = int'(pe & 63);
    te = edge_time(e);
    tpe = edge_time(pe);
    seen_i = int'($signed(dac_i));
    seen_q = int'($signed(dac_q));

    for (int u = 0; u < users; u++) begin
      ret[u] = hv_ret[u][slot] && tpe >= user_kill_t[u];
      branch[u] = hv_maybe[u][slot] && tpe >= user_kill_t[u];
      allow_a[u] = te >= b_allow_t[u] || hv_cls[u][slot] == 1;
      force_a[u] = te >= b_force_t[u] || hv_cls[u][slot] == 2;
      allow_c[u] = te >= b_allow_t[u] || ha_cls[u][slot] == 1;
      force_c[u] = te >= b_force_t[u] || ha_cls[u][slot] == 2;
      if (branch[u]) al_branched[u] = 1;
    end

    // expand every state by the transitions allowed at this sample
    nfa_next.delete();
    nfa_seen.delete();
    foreach (nfa[i]) begin
      work.delete();
      work.push_back(nfa[i]);
      for (int u = 0; u < users; u++) begin
        if (ret[u]) begin
          foreach (work[j]) work[j] = work[j] & ~(64'd1 << u) & ~(64'd1 << (MAX_USERS + u));
        end
        if (branch[u]) begin
          n = work.size();
          for (int j = 0; j < n; j++) begin
            w = work[j];
            work[j] = w & ~(64'd1 << u) & ~(64'd1 << (MAX_USERS + u));
            work.push_back(w | (64'd1 << (MAX_USERS + u)));
          end
        end
      end
      for (int u = 0; u < users; u++) begin
        n = work.size();
        for (int j = 0; j < n; j++) begin
          w = work[j];
          if (w[u]) continue;
          if (w[MAX_USERS + u] ? force_c[u] : force_a[u]) work[j] = w | (64'd1 << u);
          else if (w[MAX_USERS + u] ? allow_c[u] : allow_a[u]) work.push_back(w | (64'd1 << u));
        end
      end
      foreach (work[j]) nfa_add(work[j]);
    end

    // keep the states that explain the sample
    keep.delete();
    preferred = nfa_next[0];
    preferred_weight = 99;
    foreach (nfa_next[i]) begin
      w = nfa_next[i];
      weight = $countones(w);
      if (weight < preferred_weight) begin
        preferred = w;
        preferred_weight = weight;
      end
      state_sum(w, slot, si, sq);
      if (si == seen_i && sq == seen_q) keep.push_back(w);
    end
    dac_checked++;
    if ($isunknown({dac_i, dac_q, dac_valid})) begin
      fail($sformatf("DAC edge %0d: unknown value i=%h q=%h valid=%b", e, dac_i, dac_q, dac_valid));
      keep.delete();
    end
    if (nfa_next.size() > 1) dac_open++;
    if (keep.size() == 0) begin
      dac_mismatches++;
      state_sum(preferred, slot, si, sq);
      if (dac_mismatches <= 12) begin
        detail = "";
        for (int u = 0; u < users; u++) begin
          detail = {detail, $sformatf(" u%0d=%0d/%0d%s", u, hv_i[u][slot], hv_q[u][slot],
                                      preferred[u] ? "(0)" : (preferred[MAX_USERS + u] ? "(old)" : ""))};
        end
        if (dac_mismatches <= 3) detail = {detail, diagnose(preferred, slot, seen_i, seen_q, tpe)};
        fail($sformatf("DAC edge %0d: seen %0d/%0d, expected %0d/%0d over %0d states;%s",
                       e, seen_i, seen_q, si, sq, nfa_next.size(), detail));
      end else begin
        errors++;
      end
      nfa.delete();
      nfa.push_back(preferred);
    end else begin
      nfa = keep;
    end
    if (nfa.size() > MAX_STATES) begin
      fail($sformatf("DAC edge %0d: %0d states remain open", e, nfa.size()));
      nfa.delete();
      nfa.push_back(preferred);
    end

    // forced windows are spent once applied
    for (int u = 0; u < users; u++) begin
      if (te >= b_force_t[u]) begin
        b_allow_t[u] = NEVER;
        b_force_t[u] = NEVER;
      end
    end

    // settle undecided swaps
    for (int u = 0; u < users; u++) begin
      if (!al_on[u] || !al_branched[u]) continue;
      all_c = 1;
      no_c = 1;
      foreach (nfa[i]) begin
        if (nfa[i][MAX_USERS + u]) no_c = 0;
        else all_c = 0;
      end
      if (no_c) begin
        al_on[u] = 0;
        if (al_missed_id[u] != 0) settle_event(al_missed_id[u], 1'b0);
        if (al_late_id[u] != 0) settle_event(al_late_id[u], 1'b0);
        swaps_taken[u]++;
        if (verbose) note($sformatf("user %0d took its undecided swap", u));
      end else if (all_c) begin
        adopt_alternative(u);
        foreach (nfa[i]) nfa[i] = nfa[i] & ~(64'd1 << (MAX_USERS + u));
        if (al_missed_id[u] != 0) settle_event(al_missed_id[u], 1'b1);
        if (al_late_id[u] != 0) settle_event(al_late_id[u], 1'b1);
        swaps_missed[u]++;
        if (verbose) note($sformatf("user %0d did not take its undecided swap", u));
      end
    end

    // workload figures
    if (measure_on && e >= measure_from && e < measure_to) begin
      if (dac_valid === 1'b1) measure_dac++;
      if (nfa.size() == 1 && keep.size() > 0) begin
        for (int u = 0; u < users; u++) begin
          if (!nfa[0][u] && !nfa[0][MAX_USERS + u] && hv_live[u][slot] && hv_cls[u][slot] == 0) measure_user[u]++;
        end
      end else begin
        measure_ambiguous++;
      end
    end

    latency_step(e, slot, seen_i, seen_q);
  endfunction

  int swaps_taken  [MAX_USERS];
  int swaps_missed [MAX_USERS];

  // Latency: first sample that differs from the trajectory without the swap
  function automatic void latency_step(input longint e, input int slot, input int seen_i, input int seen_q);
    longint k;
    longint old_i;
    longint old_q;
    int si;
    int sq;
    int latency;
    if (lat_k.size() == 0) return;
    k = lat_k[0];
    if (e < k) return;
    if (nfa.size() == 1) begin
      old_i = 0;
      old_q = 0;
      for (int u = 0; u < users; u++) begin
        if (nfa[0][u]) continue;
        old_i += hs_i[u][slot];
        old_q += hs_q[u][slot];
      end
      state_sum(nfa[0], slot, si, sq);
      if (lat_ex[0] < 0 && (si != sat16(old_i) || sq != sat16(old_q))) lat_ex[0] = e;
      if (lat_em[0] < 0 && (seen_i != sat16(old_i) || seen_q != sat16(old_q))) lat_em[0] = e;
    end
    if (e >= k + 45) begin
      if (lat_ex[0] >= 0 || lat_em[0] >= 0) begin
        if (lat_ex[0] < 0 || lat_em[0] < 0) begin
          fail($sformatf("epoch strobe at edge %0d: change %s", k, lat_ex[0] < 0 ? "seen where none was due" : "not seen"));
        end else begin
          latency = epoch_latency + int'(lat_em[0] - lat_ex[0]);
          latency_checked++;
          if (latency > latency_highest) latency_highest = latency;
          if (latency > EPOCH_BUDGET) fail($sformatf("epoch strobe at edge %0d: latency %0d above the budget of %0d", k, latency, EPOCH_BUDGET));
          else if (latency != epoch_latency) fail($sformatf("epoch strobe at edge %0d: latency %0d, specified %0d", k, latency, epoch_latency));
          else if (verbose) note($sformatf("epoch strobe at edge %0d: latency %0d", k, latency));
        end
      end
      void'(lat_k.pop_front());
      void'(lat_ex.pop_front());
      void'(lat_em.pop_front());
    end
  endfunction

  // ===========================================================================
  // Core clock tick
  // ===========================================================================

  bit verbose;

  always @(negedge clk_core) begin
    longint e;
    realtime te;
    bit reset_now;
    bit reset_before;
    string detail;
    e = core_edges;
    te = edge_time(e);

    if (running && e > 300) begin
      if (strobe_level[e & 3] && !strobe_level[(e - 1) & 3]) process_strobe(e);
      phase_step(e - LAG);

      // dac_valid and dac_* fall within 4 core edges of the pin falling and
      // dac_valid rises 2 to 4 core edges after it rises
      reset_now = te > pin_fall_t[DOM_CORE] + 4.0 * core_period && te <= pin_rise_t[DOM_CORE] + core_period;
      reset_before = te > pin_fall_t[DOM_CORE] && te <= pin_rise_t[DOM_CORE] + 4.0 * core_period;
      if (reset_now) begin
        if (dac_valid !== 1'b0 || dac_i !== 16'd0 || dac_q !== 16'd0) begin
          fail($sformatf("DAC edge %0d: core in reset but valid=%b i=%h q=%h", e, dac_valid, dac_i, dac_q));
        end
      end else if (!reset_before && te > 100.0) begin
        if (dac_valid !== 1'b1) fail($sformatf("DAC edge %0d: dac_valid low outside reset", e));
      end
      if (e >= check_from) dac_step(e);

      if (vec_active && e >= vec_first && e < vec_first + vec_samples) begin
        vec_checked++;
        if ({dac_q, dac_i} !== vec_dac[e - vec_first]) begin
          vec_mismatches++;
          if (vec_mismatches <= 8) begin
            detail = "";
            for (int u = 0; u < users; u++) begin
              detail = {detail, $sformatf(" u%0d=%0d/%0d", u, hv_i[u][(e - phase_to_dac) & 63], hv_q[u][(e - phase_to_dac) & 63])};
            end
            fail($sformatf("DAC edge %0d (sample %0d of the case): seen %0d/%0d, model %0d/%0d; scoreboard users%s",
                           e, e - vec_first, $signed(dac_i), $signed(dac_q), $signed(vec_dac[e - vec_first][15:0]),
                           $signed(vec_dac[e - vec_first][31:16]), detail));
          end else begin
            errors++;
          end
        end
      end
    end

    // strobe for the next at_edge
    if (strobe_req == e + 1) begin
      strobe_left = strobe_len;
      strobe_req = -1;
    end
    epoch_strobe = strobe_left > 0;
    if (strobe_left > 0) strobe_left--;
    strobe_level[(e + 1) & 3] = epoch_strobe;
  end

  // ===========================================================================
  // Reset pins
  // ===========================================================================

  function automatic void note_fall(input int dom);
    realtime t;
    t = $realtime;
    pin_fall_t[dom] = t;
    pin_rise_t[dom] = NEVER;
    for (int u = 0; u < users; u++) kill_user(u, t, t + kill_bound(dom));
    if (t > swap_cancel_hi) swap_cancel_lo = t;
    swap_cancel_hi = NEVER;
    case (dom)
      DOM_CORE: begin
        segq_clear();
        pend_valid = 0;
        unsettle_events(ST_UNDERRUN, ST_INGRESS, t);
        epoch_next = 0;
        epoch_record(t, 0);
      end
      DOM_AXIS: begin
        gen_write = 1 - gen_write;
        for (int u = 0; u < users; u++) hist_count[gen_write][u] = 0;
        segq_clear();
        gen_switch_t = t;
        pend_valid = 0;
        unsettle_events(ST_UNDERRUN, ST_INGRESS, t);
      end
      default: begin
        set_enable(16'd0, t);
        unsettle_events(ST_UNDERRUN, ST_INGRESS, t);
      end
    endcase
  endfunction

  function automatic void note_rise(input int dom);
    realtime t;
    realtime hi;
    t = $realtime;
    pin_rise_t[dom] = t;
    hi = t + 4.0 * dom_period(dom) + 8.0 * core_period;
    if (pin_fall_t[dom] + kill_bound(dom) > hi) hi = pin_fall_t[dom] + kill_bound(dom);
    swap_cancel_hi = hi;
    case (dom)
      DOM_CORE: begin
        epoch_next = 0;
        epoch_record(t, 0);
        last_strobe_edge = -1;
      end
      DOM_RING: begin
        for (int b = 0; b < STATUS_BITS; b++) clear_t[b] = t + 3.0 * ring_period;
      end
      default: begin
      end
    endcase
  endfunction

  task automatic set_pin(input int dom, input bit level);
    case (dom)
      DOM_CORE: rst_core_n = level;
      DOM_AXIS: rst_axis_n = level;
      default:  rst_ring_n = level;
    endcase
    if (level) note_rise(dom);
    else note_fall(dom);
  endtask

  // Shortest reset the specification allows for each pin
  function automatic real min_reset(input int dom);
    if (dom == DOM_AXIS) return 16.0 * axis_period + 0.01;
    return 4.0 * ring_period + 0.01;
  endfunction

  task automatic pulse_reset(input int dom, input real length);
    set_pin(dom, 1'b0);
    #(length);
    set_pin(dom, 1'b1);
  endtask

  // ===========================================================================
  // Stimulus helpers
  // ===========================================================================

  real user_rate  [MAX_USERS];
  int  user_gain  [MAX_USERS];
  int  user_accel [MAX_USERS];

  task automatic wait_core(input int n);
    repeat (n) @(negedge clk_core);
  endtask

  task automatic wait_ring(input int n);
    repeat (n) @(negedge clk_ring);
  endtask

  task automatic wait_edge(input longint k);
    while (core_edges < k) @(negedge clk_core);
  endtask

  function automatic longint edge_after(input realtime t);
    longint e;
    realtime te;
    e = core_edges;
    te = edge_time(e);
    if (t <= te) return e;
    return e + longint'($ceil((t - te) / core_period - 0.0001));
  endfunction

  task automatic strobe_at(input longint k, input int len);
    if (k < core_edges + 2) begin
      fail($sformatf("bench: strobe for edge %0d asked at edge %0d", k, core_edges));
      k = core_edges + 2;
    end
    strobe_len = len;
    strobe_req = k;
    while (core_edges < k + 1) @(negedge clk_core);
  endtask

  // Strobe with the last accepted beat `lead` core clocks ahead of it
  task automatic strobe_after(input realtime t_accept, input int lead, output longint k);
    k = edge_after(t_accept + lead * core_period + 0.001);
    if (k < core_edges + 2) k = core_edges + 2;
    strobe_at(k, 1);
  endtask

  task automatic set_enable_wait(input logic [15:0] mask);
    ring_write(REG_ENABLE, {16'd0, mask});
    #(enable_bound() + 1.0);
  endtask

  function automatic logic [127:0] user_segment(input int u, input real start, input int tag);
    return make_segment(phase_of(start), rate_of(user_rate[u]), user_accel[u], user_gain[u], tag);
  endfunction

  // Start the users in mask from fresh chips `lead` samples behind the writes
  task automatic start_users(input logic [15:0] mask, input int prefill, input int lead, output longint k);
    real start;
    if ((en_ring & mask) != mask) set_enable_wait(en_ring | mask);
    for (int c = 0; c < prefill; c++) begin
      for (int u = 0; u < users; u++) begin
        if (mask[u]) push_chip(u, random_chip());
      end
    end
    wait_axis_idle();
    for (int u = 0; u < users; u++) begin
      if (!mask[u]) continue;
      start = 4.0 * hist_count[gen_write][u] - lead + 0.0371 * (u + 1);
      if (start < 1.5) start = 1.5;
      push_segment(u, user_segment(u, start, epoch_next));
    end
    wait_axis_idle();
    strobe_after(last_accept_t, MIN_LEAD + 8, k);
  endtask

  // Predicted phase register of user u `steps` edges after now-processed at_edge
  function automatic real predicted_index(input int u, input int steps);
    logic [43:0] p;
    logic [47:0] r;
    p = ph_p[u];
    r = ph_r[u];
    for (int i = 0; i < steps; i++) begin
      p = next_phase(p, r);
      r = next_rate(r, ph_a[u]);
    end
    return p / 268435456.0;
  endfunction

  // New segments for every user in mask that continue the trajectories
  // across the planned strobe at_edge k with a small jump
  task automatic push_continuing(input logic [15:0] mask, input longint k, input int tag, input real jump);
    real start;
    for (int u = 0; u < users; u++) begin
      if (!mask[u]) continue;
      start = predicted_index(u, int'(k + SWAP_DELAY - phase_done)) + jump * ((u % 3) - 1);
      push_segment(u, user_segment(u, start, tag));
    end
  endtask

  function automatic void default_users();
    for (int u = 0; u < MAX_USERS; u++) begin
      user_rate[u] = 0.06 + 0.0085 * u;
      user_gain[u] = 150 + 90 * u;
      user_accel[u] = (u % 3 == 0) ? 0 : ((u % 3 == 1) ? 131071 : -131072);
    end
  endfunction

  // Cases of each size sit in their own folder, chosen by the user count
  // that bring-up read from USER_ENABLE
  task automatic load_case(input string name);
    string path;
    path = $sformatf("tests/cases/users%0d/%s", users, name);
    for (int i = 0; i < 64; i++) vec_meta[i] = 'x;
    $readmemh({path, "_meta.hex"}, vec_meta);
    $readmemh({path, "_chips.hex"}, vec_chips);
    $readmemh({path, "_segments.hex"}, vec_segs);
    $readmemh({path, "_dac.hex"}, vec_dac);
    if (vec_meta[0] !== 32'h464C_4D43) begin
      fail($sformatf("case %s: %s_*.hex missing or unreadable", name, path));
      vec_chips_per_user = 0;
      vec_strobes = 0;
      vec_samples = 0;
      vec_prefill = 0;
      return;
    end
    vec_chips_per_user = int'(vec_meta[1]);
    vec_strobes = int'(vec_meta[2]);
    vec_samples = int'(vec_meta[3]);
    vec_prefill = int'(vec_meta[4]);
    prod_target = int'(vec_meta[5]);
    if (int'(vec_meta[6]) != users || int'(vec_meta[7]) != epoch_latency) begin
      fail($sformatf("case %s is for %0d users with an epoch latency of %0d, the design has %0d users and %0d",
                     name, vec_meta[6], vec_meta[7], users, epoch_latency));
      vec_samples = 0;
    end
  endtask

  // The model tags a case's segments from strobe 0, so they are retagged
  // from the epoch number at which the case starts.
  function automatic logic [127:0] case_segment(input int strobe, input int user, input int first_epoch);
    logic [127:0] seg;
    seg = vec_segs[strobe * users + user];
    seg[121:114] = 8'(first_epoch + strobe);
    return seg;
  endfunction

  // Run a case of the reference model: prefill, strobes at their offsets,
  // every DAC sample compared with the model's vector
  task automatic run_case(input string name, input bit measure);
    longint k0;
    longint k;
    int first_epoch;
    load_case(name);
    if (vec_samples == 0) return;
    vec_checked = 0;
    vec_mismatches = 0;
    first_epoch = epoch_next;
    set_enable_wait(all_users);
    prod_mode = 0;
    prod_directed = 1;
    for (int c = 0; c < vec_prefill; c++) begin
      for (int u = 0; u < users; u++) push_chip(u, vec_chips[u * vec_chips_per_user + c]);
    end
    for (int u = 0; u < users; u++) push_segment(u, case_segment(0, u, first_epoch));
    wait_axis_idle();
    strobe_after(last_accept_t, MIN_LEAD + 8, k0);
    vec_first = k0 + epoch_latency - 1;
    vec_active = 1;
    if (measure) begin
      measure_from = vec_first;
      measure_to = vec_first + vec_samples;
      measure_on = 1;
    end
    prod_mode = 1;
    prod_mask = all_users;
    for (int s = 1; s < vec_strobes; s++) begin
      k = k0 + longint'(vec_meta[8 + s]);
      wait_edge(k - MIN_LEAD - 100);
      for (int u = 0; u < users; u++) push_segment(u, case_segment(s, u, first_epoch));
      wait_axis_idle();
      if (last_accept_t > edge_time(core_edges) + (k - core_edges - MIN_LEAD) * core_period) begin
        fail($sformatf("bench: segments for strobe %0d of case %s were late", s, name));
      end
      strobe_at(k, int'(vec_meta[32 + s]) > 0 ? int'(vec_meta[32 + s]) : 1);
    end
    wait_edge(vec_first + vec_samples + 2);
    vec_active = 0;
    measure_on = 0;
    prod_mode = 0;
    prod_directed = 0;
    if (vec_checked != vec_samples) fail($sformatf("case %s: %0d of %0d samples compared", name, vec_checked, vec_samples));
    $display("case %s: %0d samples compared with the reference model, %0d mismatches", name, vec_checked, vec_mismatches);
    read_status();
  endtask

  function automatic real index_after(input logic [127:0] seg, input int steps);
    logic [43:0] p;
    logic [47:0] r;
    p = seg[43:0];
    r = {seg[81:44], 10'd0};
    for (int i = 0; i < steps; i++) begin
      p = next_phase(p, r);
      r = next_rate(r, seg[101:82]);
    end
    return p / 268435456.0;
  endfunction

  logic [127:0] last_seg [MAX_USERS];

  // Segments that continue each trajectory across strobe at_edge k; a user
  // that is not live starts afresh behind its writes
  task automatic push_planned(input logic [15:0] mask, input longint k, input int tag, input real jump,
                              input bit from_last, input int steps = 0);
    real start;
    logic [127:0] seg;
    for (int u = 0; u < users; u++) begin
      if (!mask[u]) continue;
      if (!ph_live[u] && !from_last) start = 4.0 * hist_count[gen_write][u] - 24.0;
      else if (from_last) start = index_after(last_seg[u], steps);
      else start = predicted_index(u, int'(k + SWAP_DELAY - phase_done));
      start += jump * ((u % 3) - 1);
      if (start < 1.5) start = 1.5;
      seg = user_segment(u, start, tag);
      last_seg[u] = seg;
      push_segment(u, seg);
    end
  endtask

  // Post a USER_ENABLE write so that it executes at a known ring edge. The
  // enable model takes the change at once, since a strobe placed close to
  // that edge is judged before the monitor sees the response.
  task automatic enable_at_known_edge(input logic [15:0] value, output realtime t_exec);
    int seq;
    while (ring_tx_q.size() > 0) @(negedge clk_ring);
    @(posedge clk_ring);
    t_exec = $realtime + 2.0 * ring_period;
    ring_post(2'd1, RING_NODE, REG_ENABLE, {16'd0, value}, seq);
    set_enable(value, t_exec);
  endtask

  // Post a ring write that executes at the last ring edge before t
  task automatic write_before(input logic [7:0] addr, input logic [31:0] value, input realtime t, output int seq);
    realtime r;
    while (ring_tx_q.size() > 0) @(negedge clk_ring);
    r = ring_edge_t[ring_edges[5:0]];
    r = r + ring_period * $floor((t - 0.2 - r) / ring_period);
    if (r - 2.0 * ring_period < $realtime) begin
      fail($sformatf("bench: ring write for %0.3f ns asked too late", t));
    end else begin
      #(r - 2.0 * ring_period + 0.05 - $realtime);
    end
    ring_post(2'd1, RING_NODE, addr, value, seq);
  endtask

  function automatic int ahead_of_writes(input int u);
    return int'(ph_p[u][43:28]) - 4 * hist_count[gen_write][u];
  endfunction

  task automatic recover();
    longint k;
    #(kill_bound(DOM_RING) + 5.0);
    wait_ring(2);
    clear_status();
    start_users(all_users, 12, 24, k);
    wait_core(140);
    read_status();
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  task automatic test_workload();
    longint total;
    int active;
    real rate;
    real offered;
    real highest;
    run_case("workload", 1);

    // offered rate of the case's segments, against 4 f_axis / f_core at 1.2 GHz
    highest = 0.0;
    for (int s = 0; s < vec_strobes; s++) begin
      offered = 0.0;
      for (int u = 0; u < users; u++) begin
        rate = real'(vec_segs[s * users + u][81:44]) / 1099511627776.0;
        offered += rate;
        if (rate > highest) highest = rate;
      end
      $display("workload: segment %0d offers %0.4f samples per core clock over %0d users", s, offered, users);
    end
    $display("workload: highest user rate %0.4f samples per core clock", highest);
    total = 0;
    active = 0;
    for (int u = 0; u < users; u++) begin
      total += measure_user[u];
      if (measure_user[u] > 0) active++;
      $display("user %2d: %0d of %0d samples interpolated from written chips", u, measure_user[u], vec_samples);
      if (lost_first_t[u] != NEVER) fail($sformatf("workload: user %0d came within the synchronizer bound of a buffer limit", u));
    end
    if (measure_ambiguous > 0) fail($sformatf("workload: %0d samples left the users' state open", measure_ambiguous));
    if (vec_samples > 0) begin
      $display("FIGURE dac_samples_per_kcycle %0d", measure_dac * 1000 / vec_samples);
      $display("FIGURE user_samples_per_kcycle %0d", total * 1000 / vec_samples);
    end else begin
      $display("FIGURE dac_samples_per_kcycle 0");
      $display("FIGURE user_samples_per_kcycle 0");
    end
    $display("FIGURE users %0d", active);
    read_status();
  endtask

  task automatic test_reset_axis();
    longint k;
    realtime rise;
    default_users();
    prod_mode = 1;
    prod_mask = all_users;
    start_users(all_users, 12, 24, k);
    wait_core(600);

    // a queued segment for a later strobe, which the reset must empty
    push_segment(3, user_segment(3, 8.0, (epoch_next + 1) & 255));
    wait_axis_idle();
    wait_core(40 + $urandom_range(0, 40));
    #($urandom_range(0, 1666) / 1000.0);
    set_pin(DOM_AXIS, 1'b0);
    #(min_reset(DOM_AXIS) + $urandom_range(0, 8000) / 1000.0);

    // first access: a beat is waiting for the first tready
    push_chip(0, random_chip());
    set_pin(DOM_AXIS, 1'b1);
    rise = $realtime;
    wait_axis_idle();
    $display("first beat after the ingress reset accepted %0.3f ns after release", last_accept_t - rise);
    if (last_accept_t - rise > 4.0 * axis_period + 0.01) fail("first beat after the ingress reset accepted late");

    #(kill_bound(DOM_AXIS));
    read_status();
    first_lap_start();
    wait_core(400);
    read_status();
  endtask

  // After the ingress reset no sample below 0 exists. In four rounds every
  // user gets each of n = 65535, a window past the written count, n = 0 and
  // n = 1 while fewer than 128 chips are in. Only n = 1 is valid. At 65535
  // and deep past the count (users of even number) the modulo distance reads
  // as valid, so only the first-lap rule flags them.
  task automatic first_lap_start();
    longint k;
    int role [MAX_USERS];
    int written;
    real start;
    real rate;
    prod_mode = 0;
    for (int c = 0; c < 12; c++) begin
      for (int u = 0; u < users; u++) push_chip(u, random_chip());
    end
    wait_axis_idle();
    for (int u = 0; u < users; u++) begin
      if (hist_count[gen_write][u] >= 100) fail($sformatf("bench: user %0d already has %0d chips", u, hist_count[gen_write][u]));
    end

    for (int round = 0; round < 4; round++) begin
      for (int u = 0; u < users; u++) begin
        written = 4 * hist_count[gen_write][u];
        role[u] = (u + round) % 4;
        rate = 0.002;
        case (role[u])
          0: start = 65535.3;
          1: start = u % 2 == 0 ? 65536.3 - (470 - written) / 2 : written + 5.3;
          2: start = 0.4;
          default: begin
            start = 1.3;
            rate = 0.01;
          end
        endcase
        push_segment(u, make_segment(phase_of(start), rate_of(rate), 0, user_gain[u], epoch_next));
      end
      wait_axis_idle();
      strobe_after(last_accept_t, MIN_LEAD + 8, k);
      wait_core(100);
      #(status_bound());
      wait_ring(2);
      for (int u = 0; u < users; u++) begin
        if (role[u] != 3 && !status_must(ST_UNDERRUN, u)) begin
          fail($sformatf("bench: user %0d in round %0d of the first lap is not flagged", u, round));
        end
        if (role[u] == 3 && (lost_first_t[u] != NEVER || status_expect(ST_UNDERRUN * STATUS_STRIDE + u, $realtime) != 0)) begin
          fail($sformatf("bench: user %0d at n = 1 in round %0d of the first lap is not valid", u, round));
        end
      end
      read_status();
      clear_status();
    end

    // a later swap brings every user back behind its writes
    default_users();
    for (int u = 0; u < users; u++) begin
      if (hist_count[gen_write][u] >= 128) fail($sformatf("bench: user %0d left the first lap early", u));
      push_segment(u, user_segment(u, 4.0 * hist_count[gen_write][u] - 24.0 + 0.05 * u, epoch_next));
    end
    wait_axis_idle();
    strobe_after(last_accept_t, MIN_LEAD + 8, k);
    prod_mode = 1;
  endtask

  task automatic test_reset_core();
    longint k;
    realtime rise;
    real start;
    logic [31:0] value;
    default_users();
    prod_mode = 1;
    prod_mask = all_users;
    start_users(all_users, 12, 24, k);
    wait_core(600);

    push_segment(3, user_segment(3, 8.0, (epoch_next + 1) & 255));
    wait_axis_idle();
    wait_core(40 + $urandom_range(0, 40));
    #($urandom_range(0, 868) / 1000.0);
    set_pin(DOM_CORE, 1'b0);
    #(min_reset(DOM_CORE) + $urandom_range(0, 10000) / 1000.0);
    set_pin(DOM_CORE, 1'b1);
    rise = $realtime;

    // first cycle after the reset ends: a strobe at the third at_edge after release
    k = edge_after(rise) + 2;
    strobe_at(k, 1);
    if (epoch_next != 1) fail("bench: strobe after the core reset not counted");
    wait_ring(6);
    ring_read(REG_EPOCH, value);
    if (value !== 32'd1) fail($sformatf("EPOCH reads %0d after one strobe past the core reset", value));
    #(kill_bound(DOM_CORE));
    read_status();
    clear_status();

    // the chip buffers kept their contents: restart 60 samples behind the
    // writes. The first-lap flag survives too, so while fewer than 128 chips
    // are in, windows at n = 0 and at n = 65535 are underruns. The three
    // roles rotate by one lane from slice to slice.
    prod_mode = 0;
    wait_core(20);
    for (int u = 0; u < users; u++) begin
      case ((u % lanes + u / lanes) % 3)
        0: start = 0.4;
        1: start = 65535.3;
        default: start = 4.0 * hist_count[gen_write][u] - 60.0 + 0.11 * u;
      endcase
      if ((u % lanes + u / lanes) % 3 != 2 && hist_count[gen_write][u] >= 100) begin
        fail($sformatf("bench: user %0d already has %0d chips", u, hist_count[gen_write][u]));
      end
      last_seg[u] = user_segment(u, start, epoch_next);
      push_segment(u, last_seg[u]);
    end
    wait_axis_idle();
    strobe_after(last_accept_t, MIN_LEAD + 8, k);
    prod_mode = 1;
    wait_core(400);
    for (int u = 0; u < users; u++) begin
      if ((u % lanes + u / lanes) % 3 != 2 && !status_must(ST_UNDERRUN, u)) begin
        fail($sformatf("bench: user %0d after the core reset is not flagged in the first lap", u));
      end
    end
    read_status();
  endtask

  task automatic test_reset_ring();
    longint k;
    int seq;
    default_users();
    prod_mode = 1;
    prod_mask = all_users;
    start_users(all_users, 12, 24, k);
    wait_core(400 + $urandom_range(0, 100));

    #($urandom_range(0, 10000) / 1000.0);
    set_pin(DOM_RING, 1'b0);
    // beats during the reset are dropped, and beats around the release are
    // answered from the first at_edge after the synchronizer lets go
    for (int i = 0; i < 14; i++) ring_post(2'd0, RING_NODE, REG_ID, 32'd0, seq);
    #(min_reset(DOM_RING) + $urandom_range(0, 10000) / 1000.0);
    for (int i = 0; i < 8; i++) ring_post(2'd0, RING_NODE, REG_ENABLE, 32'd0, seq);
    set_pin(DOM_RING, 1'b1);
    while (ring_tx_q.size() > 0) @(negedge clk_ring);
    wait_ring(3);
    #(kill_bound(DOM_RING));
    read_status();
    start_users(all_users, 12, 24, k);
    wait_core(400);
    read_status();
  endtask

  task automatic test_reset_min();
    longint k;
    int seq;
    int user;
    realtime t0;
    default_users();
    prod_mode = 1;
    prod_mask = all_users;
    start_users(all_users, 12, 24, k);
    wait_core(300);

    // each reset alone at its minimum length, swept over a crossing
    for (int dom = 0; dom < 3; dom++) begin
      for (int offset = 0; offset < 6; offset++) begin
        case (dom)
          DOM_AXIS: begin
            // write count crossing into the core
            user = offset * 5 % users;
            push_chip(user, random_chip());
            wait_axis_idle();
            t0 = last_accept_t + offset * core_period;
          end
          DOM_CORE: begin
            // epoch count crossing into the ring, from a strobe with nothing staged
            k = core_edges + 3;
            strobe_at(k, 1);
            t0 = edge_time(k) + offset * ring_period / 2.0;
          end
          default: begin
            // enable crossing into the core
            ring_post(2'd1, RING_NODE, REG_ENABLE, {16'd0, en_ring ^ (16'd1 << (offset * 7 % users))}, seq);
            while (!resp_done[seq & 255]) @(negedge clk_ring);
            t0 = ring_edge_t[(ring_edges - 1) & 63] + offset * 2.0 * core_period;
          end
        endcase
        if ($realtime < t0) #(t0 - $realtime);
        $display("%0.3f ns: %s reset alone, offset %0d", $realtime, dom == DOM_CORE ? "core" : (dom == DOM_AXIS ? "axis" : "ring"), offset);
        pulse_reset(dom, min_reset(dom));
        recover();
      end
    end

    // all three together at their minimum lengths from a random point
    for (int round = 0; round < 4; round++) begin
      wait_core($urandom_range(50, 400));
      push_segment(round * 3, user_segment(round * 3, 8.0, (epoch_next + 2) & 255));
      $display("%0.3f ns: all resets, round %0d", $realtime, round);
      fork
        begin
          #($urandom_range(0, 20000) / 1000.0);
          pulse_reset(DOM_CORE, min_reset(DOM_CORE));
        end
        begin
          #($urandom_range(0, 20000) / 1000.0);
          pulse_reset(DOM_AXIS, min_reset(DOM_AXIS));
        end
        begin
          #($urandom_range(0, 20000) / 1000.0);
          pulse_reset(DOM_RING, min_reset(DOM_RING));
        end
      join
      recover();
    end
  endtask

  // Round-robin beats at a pace that gives each user `share` samples per
  // core clock, at most one beat in every ingress cycle
  function automatic void pace_users(input real share);
    prod_pace = share * users * axis_period / (4.0 * core_period);
    if (prod_pace > 1.0) prod_pace = 1.0;
    prod_credit = 0.0;
  endfunction

  task automatic test_underrun();
    longint k;
    realtime t_strobe;
    real share;
    int pending;
    bit under;

    // Where the ingress share is above the per-user limit (eight users), the
    // beats are paced down so that a reader 2% faster still fits below 0.25.
    share = 4.0 * core_period / axis_period / users;
    if (share > 0.245) share = 0.245;
    $display("per-user share of the ingress %0.4f samples per core clock, underrun users at %0.4f, overrun users at %0.4f",
             share, share * 1.02, share / 1.02);
    set_enable_wait(all_users);

    // half the users read 2% faster than their share of the ingress, half
    // are written 2% faster than they read; the roles swap in the second round
    for (int round = 0; round < 2; round++) begin
      default_users();
      for (int u = 0; u < users; u++) begin
        under = (u < users / 2) ^ (round == 1);
        user_rate[u] = under ? share * 1.02 : share / 1.02;
        user_accel[u] = 0;
        lost_certain[u] = 0;
      end
      prod_mode = 0;
      for (int c = 0; c < 119; c++) begin
        for (int u = 0; u < users; u++) begin
          under = (u < users / 2) ^ (round == 1);
          if (!under || c < 6) push_chip(u, random_chip());
        end
      end
      wait_axis_idle();
      for (int u = 0; u < users; u++) begin
        under = (u < users / 2) ^ (round == 1);
        push_segment(u, user_segment(u, 4.0 * hist_count[gen_write][u] - (under ? 14.0 : 466.0) + 0.1 * u, epoch_next));
      end
      wait_axis_idle();
      strobe_after(last_accept_t, MIN_LEAD + 8, k);
      t_strobe = edge_time(k);
      pace_users(share);
      prod_mode = 2;
      prod_mask = all_users;
      for (int i = 0; i < 150; i++) begin
        wait_core(100);
        pending = 0;
        for (int u = 0; u < users; u++) if (!lost_certain[u]) pending++;
        if (pending == 0) break;
      end
      for (int u = 0; u < users; u++) begin
        under = (u < users / 2) ^ (round == 1);
        if (!lost_certain[u]) fail($sformatf("user %0d never left its window", u));
        else $display("round %0d: user %2d lost its window (%s) %0d cycles after the strobe", round, u,
                      lost_kind[u] == ST_UNDERRUN ? "underrun" : "overrun",
                      longint'((lost_first_t[u] - t_strobe) / core_period));
        if (under && lost_kind[u] != ST_UNDERRUN) fail($sformatf("user %0d overran where it should underrun", u));
        if (!under && lost_kind[u] != ST_OVERRUN) fail($sformatf("user %0d underran where it should overrun", u));
      end
      #(status_bound());
      wait_ring(2);
      for (int u = 0; u < users; u++) begin
        under = (u < users / 2) ^ (round == 1);
        if (!status_must(under ? ST_UNDERRUN : ST_OVERRUN, u)) fail($sformatf("bench: flag of user %0d not yet due", u));
      end
      read_status();

      // a lost user raises no further event, so cleared flags stay clear
      clear_status();
      wait_ring(20);
      read_status();

      // the next round starts after a ring reset, which disables every user
      if (round == 0) begin
        pulse_reset(DOM_RING, min_reset(DOM_RING));
        #(kill_bound(DOM_RING));
        read_status();
        set_enable_wait(all_users);
      end
    end

    // every user at 0.2 samples per clock, written at 0.17, after a core
    // reset: all underrun
    pulse_reset(DOM_CORE, min_reset(DOM_CORE));
    #(kill_bound(DOM_CORE));
    clear_status();
    prod_mode = 0;
    for (int u = 0; u < users; u++) begin
      user_rate[u] = 0.2;
      lost_certain[u] = 0;
    end
    start_users(all_users, 2, 6, k);
    pace_users(0.17);
    prod_mode = 2;
    for (int i = 0; i < 40; i++) begin
      wait_core(50);
      pending = 0;
      for (int u = 0; u < users; u++) if (!lost_certain[u]) pending++;
      if (pending == 0) break;
    end
    #(status_bound());
    wait_ring(2);
    for (int u = 0; u < users; u++) begin
      if (!lost_certain[u]) fail($sformatf("user %0d never left its window after the core reset", u));
      else if (!status_must(ST_UNDERRUN, u)) fail($sformatf("bench: flag of user %0d not yet due", u));
    end
    read_status();
    clear_status();

    long_underrun();
    alias_swaps();
    underrun_pairs();
    overrun_pairs();
  endtask

  // One user's chips stop until its phase is more than 512 samples past its
  // writes, and another is written more than 512 samples past its phase.
  // Both stay at zero through valid-looking distances until a swap.
  task automatic long_underrun();
    int starved;
    int passed;
    logic [15:0] others;
    longint k;
    starved = users - 2;
    passed = 3;
    others = all_users & ~(16'd1 << starved) & ~(16'd1 << passed);
    default_users();
    user_rate[starved] = 0.24;
    user_accel[starved] = 0;
    user_rate[passed] = 0.02;
    user_accel[passed] = 0;
    prod_mode = 0;
    start_users(all_users, 30, 60, k);
    prod_target = 200;
    prod_mask = others;
    prod_mode = 1;
    wait_core(900);

    // the writer laps the slow reader twice over
    for (int c = 0; c < 270; c++) push_chip(passed, random_chip());
    for (int i = 0; i < 100 && ahead_of_writes(starved) <= 600; i++) wait_core(50);
    wait_axis_idle();
    $display("long underrun: user %0d is %0d samples past its writes, user %0d is %0d behind",
             starved, ahead_of_writes(starved), passed, -ahead_of_writes(passed));
    if (ahead_of_writes(starved) <= 600) fail("bench: long underrun did not get past 600 samples");
    if (!lost_certain[starved] || lost_kind[starved] != ST_UNDERRUN) fail($sformatf("bench: user %0d not in underrun", starved));
    if (!lost_certain[passed] || lost_kind[passed] != ST_OVERRUN) fail($sformatf("bench: user %0d not in write-over-read", passed));

    // chips come back at one beat in twelve, then catch up past the phase
    prod_fixed_user = starved;
    prod_fixed_every = 12;
    wait_core(600);
    prod_fixed_every = 0;
    prod_mask = others | (16'd1 << starved);
    for (int i = 0; i < 60 && ahead_of_writes(starved) > -150; i++) wait_core(50);
    wait_core(300);
    $display("long underrun: user %0d back to %0d samples behind its writes, still at zero",
             starved, -ahead_of_writes(starved));
    if (ahead_of_writes(starved) > -150) fail("bench: writes did not catch up with the long underrun");
    for (int u = 0; u < users; u++) begin
      if (others[u] && lost_first_t[u] != NEVER) fail($sformatf("bench: user %0d left its window during the long underrun", u));
    end
    #(status_bound());
    wait_ring(2);
    if (!status_must(ST_UNDERRUN, starved) || !status_must(ST_OVERRUN, passed)) fail("bench: long underrun flags not due");
    read_status();

    // a swap inside the written samples brings both back
    k = core_edges + 200;
    push_planned(others, k, epoch_next, 0.0, 1'b0);
    push_segment(starved, user_segment(starved, 4.0 * hist_count[gen_write][starved] - 100.3, epoch_next));
    push_segment(passed, user_segment(passed, 4.0 * hist_count[gen_write][passed] - 100.6, epoch_next));
    wait_axis_idle();
    strobe_at(k, 1);
    wait_core(400);
    read_status();
    clear_status();
    prod_target = 48;
  endtask

  // Swaps straight to distances that a compare narrower than 16 bits would
  // alias into the valid range, each user to its own distance
  task automatic alias_swaps();
    int offset [6];
    int user [6];
    logic [15:0] moved;
    longint k;
    real start;
    offset = '{600, 1600, -600, -1100, -2100, 32868};
    foreach (user[i]) user[i] = i * 5 % users;
    moved = '0;
    foreach (user[i]) moved[user[i]] = 1'b1;
    prod_mask = all_users;
    prod_mode = 1;
    k = core_edges + 200;
    push_planned(~moved, k, epoch_next, 0.0, 1'b0);
    foreach (user[i]) begin
      start = 4.0 * hist_count[gen_write][user[i]] + offset[i] + 0.4;
      if (start < 0.0) start += 65536.0;
      if (start >= 65536.0) start -= 65536.0;
      push_segment(user[i], user_segment(user[i], start, epoch_next));
    end
    wait_axis_idle();
    strobe_at(k, 1);
    wait_core(200);
    #(status_bound());
    wait_ring(2);
    foreach (user[i]) begin
      if (!status_must(offset[i] > 0 && offset[i] < 32768 ? ST_UNDERRUN : ST_OVERRUN, user[i])) begin
        fail($sformatf("bench: user %0d swapped %0d samples from its writes is not flagged", user[i], offset[i]));
      end
    end
    read_status();
    clear_status();

    k = core_edges + 200;
    push_planned(~moved, k, epoch_next, 0.0, 1'b0);
    foreach (user[i]) push_segment(user[i], user_segment(user[i], 4.0 * hist_count[gen_write][user[i]] - 40.0, epoch_next));
    wait_axis_idle();
    strobe_at(k, 1);
    wait_core(300);
    read_status();
  endtask

  // Two underruns of every user close together, with UNDERRUN cleared between
  // them: the second must set every bit again. The gap sweeps the second event
  // across the status handshake of the first.
  task automatic underrun_pairs();
    longint k1;
    int gap;
    int seq;
    real ws;
    realtime t_second;
    logic [31:0] data;
    bit dropped;
    prod_mode = 0;
    wait_axis_idle();
    wait_core(60);
    clear_status();
    for (int round = 0; round < 16; round++) begin
      gap = 16 + 3 * round;
      for (int u = 0; u < users; u++) begin
        ws = 4.0 * hist_count[gen_write][u];
        push_segment(u, make_segment(phase_of(ws - 2.0 - 0.24 * (100 - gap) + 0.12), rate_of(0.24), 0,
                                     user_gain[u], epoch_next));
        push_segment(u, make_segment(phase_of(ws + 40.5), rate_of(0.24), 0, user_gain[u], (epoch_next + 1) & 255));
      end
      wait_axis_idle();
      k1 = edge_after(last_accept_t + (MIN_LEAD + 8) * core_period);
      strobe_at(k1, 1);
      t_second = edge_time(k1) + (100 + SWAP_DELAY) * core_period;
      write_before(REG_UNDERRUN, {16'd0, all_users}, t_second, seq);
      strobe_at(k1 + 100, 1);
      ring_wait(seq, data, dropped);
      #(status_bound());
      wait_ring(2);
      for (int u = 0; u < users; u++) begin
        if (!status_must(ST_UNDERRUN, u)) fail($sformatf("bench: second underrun of user %0d not due", u));
      end
      read_status();
      ring_write(REG_UNDERRUN, {16'd0, all_users});
    end
    read_status();
  endtask

  // Two write-over-reads of every user close together, with OVERRUN cleared
  // between them: the second must set every bit again. The first comes from
  // one chip written past a user that stands 478 samples behind its writes,
  // the second from a swap to a window 490 behind, so that the gap can sweep
  // below the strobe spacing, across the status handshake of the first.
  task automatic overrun_pairs();
    longint k0;
    longint k2;
    int gap;
    int seq;
    real ws;
    realtime t_second;
    logic [31:0] data;
    bit dropped;
    prod_mode = 0;
    wait_axis_idle();
    wait_core(60);
    clear_status();
    for (int round = 0; round < 16; round++) begin
      gap = 16 + 4 * round;
      for (int u = 0; u < users; u++) begin
        ws = 4.0 * hist_count[gen_write][u];
        push_segment(u, make_segment(phase_of(ws - 478.0 + 0.3), 0, 0, user_gain[u], epoch_next));
        push_segment(u, make_segment(phase_of(ws + 4.0 - 490.0 + 0.3), 0, 0, user_gain[u], (epoch_next + 1) & 255));
      end
      wait_axis_idle();
      k0 = edge_after(last_accept_t + (MIN_LEAD + 8) * core_period);
      strobe_at(k0, 1);
      k2 = k0 + 100;
      t_second = edge_time(k0) + (100 + SWAP_DELAY) * core_period;
      fork
        begin
          wait_edge(k2 - gap);
          for (int u = 0; u < users; u++) push_chip(u, random_chip());
        end
        begin
          write_before(REG_OVERRUN, {16'd0, all_users}, t_second, seq);
        end
      join
      strobe_at(k2, 1);
      ring_wait(seq, data, dropped);
      #(status_bound());
      wait_ring(2);
      for (int u = 0; u < users; u++) begin
        if (!status_must(ST_OVERRUN, u)) fail($sformatf("bench: second write-over-read of user %0d not due", u));
      end
      read_status();
      ring_write(REG_OVERRUN, {16'd0, all_users});
    end
    read_status();
  endtask

  // While fewer than 128 chips are in, a window past the written count or at
  // n = 0 is an underrun even where d reads above 480. One user is swapped to
  // n = 65000 with 200 samples written (d = 736), then to n = 0 with 500
  // written (d = 500). Each entry into lost must set UNDERRUN alone.
  task automatic test_first_lap_far();
    int u;
    int chips [2];
    real start [2];
    logic [15:0] mask;
    logic [31:0] epoch;
    logic [31:0] value;
    longint k;
    u = users - 1;
    mask = 16'd1 << u;
    chips = '{50, 75};
    start = '{65000.3, 0.3};
    prod_mode = 0;
    read_status();
    set_enable_wait(mask);

    for (int round = 0; round < 2; round++) begin
      // chips, with the user off in the second round
      if (round == 1) set_enable_wait(16'd0);
      for (int c = 0; c < chips[round]; c++) push_chip(u, random_chip());
      wait_axis_idle();
      if (round == 1) set_enable_wait(mask);
      if (hist_count[gen_write][u] >= 128) fail($sformatf("bench: user %0d already has %0d chips", u, hist_count[gen_write][u]));

      // segment at rate 0 for the epoch that the ring reads
      ring_read(REG_EPOCH, epoch);
      push_segment(u, make_segment(phase_of(start[round]), 0, 0, 3000, int'(epoch[7:0])));
      wait_axis_idle();
      strobe_after(last_accept_t, MIN_LEAD + 8, k);
      wait_edge(k + SWAP_DELAY + LAG + 2);
      if (!lost_certain[u] || lost_first_t[u] != live_since_t[u] || lost_kind[u] != ST_UNDERRUN) begin
        fail($sformatf("bench: user %0d at sample %0d with %0d samples written is not an underrun from its swap",
                       u, int'(start[round]), 4 * hist_count[gen_write][u]));
      end

      // flags once the event is in the ring domain
      #(status_bound());
      wait_ring(2);
      ring_read(REG_UNDERRUN, value);
      if (value !== {16'd0, mask}) begin
        fail($sformatf("UNDERRUN reads %h after user %0d entered lost at sample %0d with %0d samples written, expected %h",
                       value, u, int'(start[round]), 4 * hist_count[gen_write][u], {16'd0, mask}));
      end
      ring_read(REG_OVERRUN, value);
      if (value !== 32'd0) begin
        fail($sformatf("OVERRUN reads %h after user %0d entered lost at sample %0d with %0d samples written, expected 0",
                       value, u, int'(start[round]), 4 * hist_count[gen_write][u]));
      end
      read_status();
      if (round == 0) clear_status();
    end
  endtask

  task automatic test_queue_full();
    longint k;
    longint base;
    logic [127:0] seg;
    real start;
    default_users();
    prod_mode = 1;
    prod_mask = all_users;
    start_users(all_users, 12, 24, k);
    wait_core(200);
    clear_status();

    // ten segments for every user, one per strobe after the next; eight fit.
    // The fill is done twice, at two read-pointer positions in the queues.
    prod_target = 120;
    for (int fill = 0; fill < 2; fill++) begin
      k = core_edges + 200;
      push_planned(all_users, k, epoch_next, 0.2, 1'b0);
      strobe_at(k, 1);
      if (fill == 1) begin
        k = core_edges + 200;
        push_planned(all_users, k, epoch_next, 0.2, 1'b0);
        strobe_at(k, 1);
      end
      wait_core(400);
      base = core_edges + 800;
      for (int u = 0; u < users; u++) begin
        seg = '0;
        for (int j = 1; j <= 10; j++) begin
          if (j == 1) start = predicted_index(u, int'(base + 200 + SWAP_DELAY - phase_done));
          else start = index_after(seg, 200);
          user_rate[u] = 0.05 + 0.005 * j + 0.004 * u;
          user_gain[u] = (j + u + fill) % 2 ? 900 : 300;
          user_accel[u] = 0;
          seg = user_segment(u, start + 0.3, (epoch_next + j) & 255);
          push_segment(u, seg);
        end
      end

      // user numbers with no lane in both beat kinds, with the first fill
      if (fill == 0 && users < MAX_USERS) begin
        push_segment(bad_user(), user_segment(0, 5.0, epoch_next));
        push_chip(users, random_chip());
        push_chip(MAX_USERS - 1, random_chip());
        prod_bad_every = 9;
      end
      wait_axis_idle();
      for (int j = 0; j <= 11; j++) strobe_at(base + 200 * j, 1);
      prod_bad_every = 0;
      wait_core(100);
      if (tready_low_cycles > 0) fail("s_axis_tready was lowered");
      read_status();
      clear_status();
      default_users();
    end

    // pairing errors, each on its own
    push_beat(random_chip(), 2, 1'b1, 1'b1);
    wait_axis_idle();
    #(status_bound());
    read_status();
    clear_status();
    push_beat(random_chip(), 2, 1'b1, 1'b0);
    push_chip(2, random_chip());
    wait_axis_idle();
    #(status_bound());
    read_status();
    clear_status();
    push_beat(random_chip(), 3, 1'b1, 1'b0);
    push_beat(random_chip(), 4, 1'b1, 1'b1);
    wait_axis_idle();
    #(status_bound());
    read_status();
    clear_status();

    // a proper segment still works afterwards
    k = core_edges + 200;
    push_planned(all_users, k, epoch_next, 0.5, 1'b0);
    strobe_at(k, 1);
    wait_core(200);
    read_status();
  endtask

  task automatic test_epoch_spacing();
    longint k;
    longint k_next;
    longint beats;
    realtime t_last;
    logic [15:0] swapped;
    default_users();
    prod_mode = 1;
    prod_mask = all_users;
    prod_target = 64;
    start_users(all_users, 12, 32, k);
    for (int u = 0; u < users; u++) last_seg[u] = user_segment(u, 0.0, 0);
    wait_core(100);

    // strobes at the minimum spacing, each user's segment at the minimum lead:
    // the segments for the next strobe go in just before the current one
    k = core_edges + MIN_LEAD + 60;
    push_planned(all_users, k, epoch_next, 0.25, 1'b0);
    wait_axis_idle();
    k = edge_after(last_accept_t + MIN_LEAD * core_period + 0.001);
    for (int j = 0; j < 8; j++) begin
      k_next = k + MIN_SPACING;
      wait_edge(k - 50);
      push_planned(all_users, k_next, (epoch_next + 1) & 255, 0.25, 1'b1, int'(k_next - k));
      strobe_at(k, 1);
      wait_axis_idle();
      if (last_accept_t > edge_time(k_next - MIN_LEAD)) k_next = edge_after(last_accept_t + MIN_LEAD * core_period + 0.001);
      $display("strobe %0d: spacing %0d, lead of the last segment %0.2f core clocks", epoch_next, k_next - k,
               (edge_time(k) + (k_next - k) * core_period - last_accept_t) / core_period);
      k = k_next;
    end
    strobe_at(k, 1);
    wait_core(150);
    read_status();
    clear_status();

    // leads from 1 to 40 core clocks for the last segment of each batch; the
    // beats go back to back, so the strobe is placed from the predicted edge
    // of the last one and the lead is measured afterwards
    for (int lead = 1; lead <= 40; lead += 2) begin
      for (int u = 0; u < users; u++) begin
        swaps_taken[u] = 0;
        swaps_missed[u] = 0;
      end
      prod_mode = 0;
      repeat (2) @(negedge clk_axis);
      beats = queue_beats;
      push_planned(all_users, core_edges + 80 + lead, epoch_next, 0.25, 1'b0);
      @(negedge clk_axis);
      #0.1;
      t_last = axis_edge_now + (2 * users - (queue_beats - beats)) * axis_period;
      k = edge_after(t_last + lead * core_period - 0.001);
      strobe_at(k, 1);
      wait_axis_idle();
      prod_mode = 1;
      wait_core(120);
      swapped = '0;
      for (int u = 0; u < users; u++) swapped[u] = swaps_taken[u] > 0 || (swaps_missed[u] == 0 && !al_on[u]);
      $display("lead %5.2f: users that swapped %04h, users that missed %04h",
               (edge_time(k) - last_accept_t) / core_period, swapped, ~swapped & all_users);
      wait_core(60);
      read_status();
      clear_status();
    end
  endtask

  task automatic test_enable();
    longint k;
    default_users();
    prod_mode = 1;
    prod_mask = all_users;
    start_users(all_users, 12, 24, k);
    wait_core(300);

    // disable one user mid-stream, then swap it for another in one write
    ring_write(REG_ENABLE, {16'd0, all_users & ~(16'd1 << 4)});
    wait_core(300);
    ring_write(REG_ENABLE, {16'd0, all_users & ~(16'd1 << 7)});
    #(enable_bound() + 1.0);
    wait_core(100);

    // user 4 restarts at the swap; user 7 takes its segment with no flag
    k = core_edges + 200;
    push_planned(all_users, k, epoch_next, 0.0, 1'b0);
    strobe_at(k, 1);
    wait_core(200);
    read_status();

    // user 7 enabled with nothing staged: missed epoch, still at zero
    set_enable_wait(all_users);
    k = core_edges + 200;
    push_planned(all_users & ~(16'd1 << 7), k, epoch_next, 0.0, 1'b0);
    strobe_at(k, 1);
    wait_core(200);
    read_status();
    clear_status();
    k = core_edges + 200;
    push_planned(all_users, k, epoch_next, 0.0, 1'b0);
    strobe_at(k, 1);
    wait_core(200);

    // every user off at once, then back
    ring_write(REG_ENABLE, 32'h0);
    wait_core(200);
    set_enable_wait(all_users);
    k = core_edges + 200;
    push_planned(all_users, k, epoch_next, 0.0, 1'b0);
    strobe_at(k, 1);
    wait_core(200);
    read_status();
    clear_status();

    enable_staged();
    enable_across_strobes();
    enable_after_core_reset();
  endtask

  // Stage, enable, strobe: the strobe is placed from 4 core edges before to
  // 6 after the ring edge of the enable. From 3 on the enable is certain at the
  // swap, which must start the user with no missed epoch.
  task automatic enable_staged();
    logic [15:0] off;
    longint k;
    realtime t_exec;
    for (int round = 0; round < 11; round++) begin
      off = (16'd1 << (round % users)) | (16'd1 << ((round * 5 + 3) % users));
      ring_write(REG_ENABLE, {16'd0, en_ring & ~off});
      #(enable_bound() + 1.0);
      wait_core(20);
      k = core_edges + 200;
      push_planned(all_users, k, epoch_next, 0.0, 1'b0);
      wait_axis_idle();
      wait_edge(edge_after(last_accept_t + (MIN_LEAD + 8) * core_period));
      enable_at_known_edge(en_ring | off, t_exec);
      k = edge_after(t_exec) + round - 4;
      strobe_at(k, 1);
      wait_core(60);
    end
    wait_core(100);
    read_status();
    clear_status();
  endtask

  // A user turned off at one strobe and on again four strobes later starts
  // with the segment tagged for that fifth strobe; the strobes between consume
  // its staged segments. Another user stays off throughout.
  task automatic enable_across_strobes();
    int back;
    int away;
    longint k;
    realtime t_exec;
    back = users - 2;
    away = 1;
    k = core_edges + 200;
    push_planned(all_users, k, epoch_next, 0.0, 1'b0);
    wait_axis_idle();
    ring_write(REG_ENABLE, {16'd0, en_ring & ~(16'd1 << away)});
    wait_edge(edge_after(last_accept_t + (MIN_LEAD + 8) * core_period));
    enable_at_known_edge(en_ring & ~(16'd1 << back), t_exec);
    strobe_at(edge_after(t_exec) + 1, 1);
    for (int s = 1; s <= 4; s++) begin
      wait_core(30);
      k = core_edges + 180;
      push_planned(all_users, k, epoch_next, 0.0, 1'b0);
      wait_axis_idle();
      if (s == 4) set_enable_wait(en_ring | (16'd1 << back));
      strobe_at(k, 1);
    end
    wait_core(150);
    read_status();
    set_enable_wait(all_users);
    k = core_edges + 200;
    push_planned(all_users, k, epoch_next, 0.0, 1'b0);
    strobe_at(k, 1);
    wait_core(150);
    read_status();
    clear_status();
  endtask

  // Lanes held off through a core reset, whose clocks stop with the reset
  // state, start at a strobe placed close to their enable
  task automatic enable_after_core_reset();
    logic [15:0] off;
    longint k;
    realtime t_exec;
    for (int round = 0; round < 7; round++) begin
      off = (round % 2 ? 16'hDC9 : 16'hB3E) & all_users;
      ring_write(REG_ENABLE, {16'd0, all_users & ~off});
      #(enable_bound() + 1.0);
      pulse_reset(DOM_CORE, min_reset(DOM_CORE) + round * 7.0);
      #(kill_bound(DOM_CORE));
      wait_core(20 + 10 * round);
      read_status();
      clear_status();
      k = core_edges + 200;
      push_planned(all_users, k, epoch_next, 0.0, 1'b0);
      wait_axis_idle();
      wait_edge(edge_after(last_accept_t + (MIN_LEAD + 8) * core_period));
      enable_at_known_edge(all_users, t_exec);
      k = edge_after(t_exec) + round - 2;
      strobe_at(k, 1);
      wait_core(100);
      read_status();
    end
  endtask

  // Both reference-model cases, the saturation case after an ingress reset,
  // because the model numbers each case's samples from zero
  task automatic test_epoch_latency();
    run_case("epoch_latency", 0);
    window_jumps();
    prod_mode = 0;
    wait_axis_idle();
    pulse_reset(DOM_AXIS, min_reset(DOM_AXIS));
    #(kill_bound(DOM_AXIS));
    run_case("saturation", 0);
  endtask

  // Swaps that move the window a few samples either way, from users at the
  // highest rate, at a standstill and between, so that the first reads of each
  // new trajectory meet the old one's reads at many offsets. Every user also
  // steps through gains with each bit pattern of a radix-4 recoding.
  task automatic window_jumps();
    real jump [13];
    real rate [3];
    int gain [16];
    longint k;
    real start;
    jump = '{-9.0, -5.0, -4.0, -3.5, -1.0, -0.25, 0.0, 0.25, 1.0, 3.0, 4.0, 4.75, 8.0};
    rate = '{0.2499, 0.0, 0.125};
    gain = '{12'hFFF, 12'h888, 12'h444, 12'h222, 12'h111, 12'h924, 12'h492, 12'h249,
             12'hAAA, 12'h555, 12'hC30, 12'h30C, 12'h186, 12'h801, 12'h7FE, 12'h001};
    default_users();
    for (int u = 0; u < users; u++) begin
      user_rate[u] = rate[u % 3];
      user_accel[u] = 0;
    end
    prod_mode = 1;
    prod_mask = all_users;
    prod_target = 100;
    start_users(all_users, 8, 40, k);
    wait_core(100);
    for (int round = 0; round < 16; round++) begin
      k = core_edges + 140 + round % 4;
      for (int u = 0; u < users; u++) begin
        user_rate[u] = rate[(u + round) % 3];
        user_gain[u] = gain[(u + round) % 16];
        start = predicted_index(u, int'(k + SWAP_DELAY - phase_done)) + jump[(u * 5 + round) % 13];
        push_segment(u, user_segment(u, start, epoch_next));
      end
      wait_axis_idle();
      if (last_accept_t > edge_time(core_edges) + (k - core_edges - MIN_LEAD) * core_period) begin
        fail("bench: window jump segments late");
      end
      strobe_at(k, 1);
      wait_core(60);
    end
    wait_core(100);
    read_status();
    prod_target = 48;
  endtask

  // Time of core edge e, past or to come
  function automatic realtime edge_time_ahead(input longint e);
    return edge_time(core_edges) + (e - core_edges) * core_period;
  endfunction

  // A USER_ENABLE write of 0 executed at ring time t_exec takes user u off
  // the DAC exactly: the enable reaches the slice pin register at the 4th
  // core edge after t_exec (5th), the lane output register clears at the next
  // edge, and the spine, tree, saturation and DAC registers take the rest.
  function automatic void exact_disable(input int u, input realtime t_exec);
    longint first;
    longint gone;
    first = edge_after(t_exec + 0.001);
    gone = first + 3 + 1 + (phase_to_dac - PHASE_TO_LANE);
    b_allow_t[u] = edge_time_ahead(gone) - 0.01;
    b_force_t[u] = edge_time_ahead(gone + 1) - 0.01;
  endfunction

  // Every lane's clock gate as the ports show it. Each user in turn is taken
  // off at a known ring edge and must leave the DAC at the specified edge. Two
  // strobes while it is off, one consuming its staged segment, leave it at zero
  // with no flag, and after the enable it must start exactly at the next swap,
  // which needs its lane clock running again.
  //
  // Then the lanes at one position in every slice are held off through a core
  // reset while the others run into it. A running lane has its enable and
  // drain bits cleared at the same edge, so only the gate that the reset holds
  // open clears its sample markers, and stale markers would put old samples on
  // the DAC. The lanes held off come back one at a time and stay at zero until
  // the next swap. Whether a closed gate really stops the clock shows at no
  // port, and the bench may not look inside the design.
  task automatic test_lane_gate();
    longint k;
    realtime t_exec;
    logic [15:0] off;
    default_users();
    prod_mode = 1;
    prod_mask = all_users;
    start_users(all_users, 12, 24, k);
    wait_core(200);

    for (int u = 0; u < users; u++) begin
      $display("%0.3f ns: user %0d, slice %0d lane %0d, off and on again", $realtime, u, u / lanes, u % lanes);
      enable_at_known_edge(en_ring & ~(16'd1 << u), t_exec);
      exact_disable(u, t_exec);
      wait_core(60 + 7 * u);

      k = core_edges + 160;
      push_planned(all_users, k, epoch_next, 0.0, 1'b0);
      strobe_at(k, 1);
      wait_core(40);
      k = core_edges + 160;
      push_planned(all_users & ~(16'd1 << u), k, epoch_next, 0.0, 1'b0);
      strobe_at(k, 1);
      wait_core(60);
      read_status();

      set_enable_wait(en_ring | (16'd1 << u));
      k = core_edges + 160;
      push_planned(all_users, k, epoch_next, 0.0, 1'b0);
      strobe_at(k, 1);
      wait_core(80);
      read_status();
      clear_status();
    end

    for (int lane = 0; lane < lanes; lane++) begin
      off = '0;
      for (int u = lane; u < users; u += lanes) off[u] = 1'b1;
      $display("%0.3f ns: lane %0d of every slice off through a core reset", $realtime, lane);
      ring_write(REG_ENABLE, {16'd0, all_users & ~off});
      #(enable_bound() + 1.0);
      pulse_reset(DOM_CORE, min_reset(DOM_CORE) + lane * 9.0);
      #(kill_bound(DOM_CORE));
      for (int u = 0; u < users; u++) begin
        if (!off[u]) continue;
        set_enable_wait(en_ring | (16'd1 << u));
        wait_core(20);
      end
      read_status();
      clear_status();
      k = core_edges + 200;
      push_planned(all_users, k, epoch_next, 0.0, 1'b0);
      strobe_at(k, 1);
      wait_core(150);
      read_status();
    end
  endtask

  task automatic test_ring();
    logic [31:0] value;
    logic [31:0] response;
    int seq;
    bit dropped;
    realtime t_event;
    logic [7:0] unlisted [8];
    logic [31:0] error_bit;
    logic [31:0] ingress_bits;
    unlisted = '{8'h03, 8'h09, 8'h0A, 8'h10, 8'h41, 8'h7F, 8'h80, 8'hFF};
    error_bit = 32'd1 << (users < MAX_USERS ? BIT_BAD_DEST : BIT_FORMAT);
    ingress_bits = {16'd0, all_users} | (32'd1 << BIT_BAD_DEST) | (32'd1 << BIT_FORMAT);

    ring_read(REG_ID, value);
    ring_write(REG_ENABLE, 32'hFFFF_FFFF);
    ring_read(REG_ENABLE, value);
    ring_write(REG_ENABLE, 32'h0000_0A5A);
    ring_read(REG_ENABLE, value);
    ring_write(REG_ENABLE, 32'h0);
    ring_write(REG_ID, 32'h1234_5678);
    ring_write(REG_EPOCH, 32'hFF);
    foreach (unlisted[i]) begin
      ring_write(unlisted[i], 32'hFFFF_FFFF);
      ring_read(unlisted[i], value);
    end

    // other nodes' beats and responses pass unchanged, back to back
    for (int i = 0; i < 24; i++) begin
      ring_post(2'(i), i % 3 == 0 ? RING_NODE : 6'(i + 2), 8'(i % 10), {$urandom()}, seq);
    end
    ring_wait(seq, value, dropped);

    // epoch count as seen by the ring
    for (int i = 0; i < 3; i++) strobe_at(core_edges + MIN_SPACING, 1);
    wait_ring(6);
    ring_read(REG_EPOCH, value);
    if (value !== 32'd3) fail($sformatf("EPOCH reads %0d after three strobes", value));

    // write 1 to clear while the same bit keeps being set
    prod_bad_every = users < MAX_USERS ? 2 : 0;
    for (int i = 0; i < 12 && prod_bad_every > 0; i++) begin
      #($urandom_range(0, 9000) / 1000.0);
      ring_post(2'd1, RING_NODE, REG_INGRESS, error_bit, seq);
      ring_wait(seq, response, dropped);
      wait_ring(11);
      ring_read(REG_INGRESS, value);
      if (value[BIT_BAD_DEST] !== 1'b1) fail("BAD_DEST lost under a simultaneous clear");
    end
    prod_bad_every = 0;
    #(status_bound());
    ring_write(REG_INGRESS, ingress_bits);
    wait_ring(2);
    ring_read(REG_INGRESS, value);

    // one event swept across a clear, from before it to well after. With
    // sixteen users no number lacks a lane, so a lone second half raises
    // FORMAT_ERROR instead.
    for (int i = 0; i < 28; i++) begin
      if (users < MAX_USERS) push_chip(bad_user(), random_chip());
      else push_beat(random_chip(), 0, 1'b1, 1'b1);
      wait_axis_idle();
      t_event = last_accept_t;
      if ($realtime < t_event - 20.0 + i * 4.5) #(t_event - 20.0 + i * 4.5 - $realtime);
      ring_post(2'd1, RING_NODE, REG_INGRESS, error_bit, seq);
      ring_wait(seq, response, dropped);
      #(status_bound());
      ring_read(REG_INGRESS, value);
      if ((response & error_bit) != 0 && (value & error_bit) == 0) fail("a set that met its clear was lost");
      ring_write(REG_INGRESS, error_bit);
      wait_ring(2);
    end

    missed_pairs();
  endtask

  // Two missed epochs of every user close together, with MISSED_EPOCH
  // cleared between them: the second must set every bit again. The spacing
  // sweeps the second strobe across the status handshake of the first.
  task automatic missed_pairs();
    longint k;
    int gap;
    int seq;
    logic [31:0] data;
    bit dropped;
    set_enable_wait(all_users);
    wait_core(40);
    ring_write(REG_MISSED, {16'd0, all_users});
    for (int round = 0; round < 14; round++) begin
      gap = 8 + 5 * round;
      k = core_edges + 40;
      fork
        begin
          strobe_at(k, 1);
          strobe_at(k + gap, 1);
        end
        begin
          write_before(REG_MISSED, {16'd0, all_users}, edge_time(core_edges) + (k + gap - core_edges) * core_period, seq);
        end
      join
      ring_wait(seq, data, dropped);
      #(status_bound());
      wait_ring(2);
      for (int u = 0; u < users; u++) begin
        if (!status_must(ST_MISSED, u)) fail($sformatf("bench: second missed epoch of user %0d not due", u));
      end
      read_status();
      ring_write(REG_MISSED, {16'd0, all_users});
      wait_core(80);
    end
    read_status();
    late_pairs();
  endtask

  // Two stale segments of every user close together, with SEG_LATE cleared
  // between them: the second must set every bit again. The clear executes at
  // ring edge r, the first batch ends `lead` core clocks before r and the
  // second is accepted after r, so the loader's second discards sweep across
  // the status handshake of the first. A user late in its batch has little
  // of that sweep left, so the batch order rotates from round to round.
  task automatic late_pairs();
    realtime r;
    realtime t_start;
    int lead;
    int first;
    int seq;
    logic [31:0] data;
    bit dropped;
    prod_mode = 0;
    wait_axis_idle();
    ring_write(REG_LATE, {16'd0, all_users});
    for (int round = 0; round < 6 * users; round++) begin
      lead = 2 + 7 * (round % 6);
      first = round / 6;
      while (ring_tx_q.size() > 0) @(negedge clk_ring);
      r = ring_edge_t[ring_edges[5:0]] + 12.0 * ring_period;
      t_start = r - lead * core_period - (2 * users + 1) * axis_period;
      fork
        begin
          #(t_start - $realtime);
          for (int i = 0; i < users; i++) push_segment((first + i) % users, user_segment((first + i) % users, 8.0, (epoch_next + 255) & 255));
          wait_axis_idle();
          #(r + 0.1 - $realtime);
          for (int i = 0; i < users; i++) push_segment((first + i) % users, user_segment((first + i) % users, 8.0, (epoch_next + 250) & 255));
          wait_axis_idle();
        end
        begin
          write_before(REG_LATE, {16'd0, all_users}, r + 0.5, seq);
        end
      join
      ring_wait(seq, data, dropped);
      #(loader_bound() + status_bound());
      wait_ring(2);
      for (int u = 0; u < users; u++) begin
        if (!status_must(ST_LATE, u)) fail($sformatf("bench: second late segment of user %0d not due", u));
      end
      read_status();
      ring_write(REG_LATE, {16'd0, all_users});
    end
    read_status();
    ingress_pairs();
  endtask

  // A beat for a number with no lane, a lone second half and one segment to
  // every full queue from user `first` on, which raise every INGRESS bit
  task automatic push_ingress_errors(input int tag, input int first);
    if (users < MAX_USERS) push_chip(bad_user(), random_chip());
    push_beat(random_chip(), 0, 1'b1, 1'b1);
    for (int i = 0; i < users; i++) push_segment((first + i) % users, user_segment((first + i) % users, 8.0, tag));
  endtask

  // Two of every ingress error close together, with INGRESS cleared between
  // them: the second must set every bit again. Every queue is first filled
  // with segments for a later strobe, so that each further segment overflows.
  // The first batch ends `lead` ingress clocks before the clear at ring edge r
  // and the second is accepted after r. The segment order rotates as for the
  // late segments.
  task automatic ingress_pairs();
    realtime r;
    realtime t_start;
    int lead;
    int first;
    int tag;
    int seq;
    int beats;
    logic [31:0] data;
    logic [31:0] ingress_bits;
    bit dropped;
    prod_mode = 0;
    ingress_bits = {16'd0, all_users} | (32'd1 << BIT_BAD_DEST) | (32'd1 << BIT_FORMAT);
    tag = (epoch_next + 20) & 255;
    for (int j = 0; j < 8; j++) begin
      for (int u = 0; u < users; u++) push_segment(u, user_segment(u, 8.0, tag));
    end
    wait_axis_idle();
    #(status_bound());
    ring_write(REG_INGRESS, ingress_bits);
    beats = 2 * users + 2;
    for (int round = 0; round < 6 * users; round++) begin
      lead = 1 + 4 * (round % 6);
      first = round / 6;
      while (ring_tx_q.size() > 0) @(negedge clk_ring);
      r = ring_edge_t[ring_edges[5:0]] + 12.0 * ring_period;
      t_start = r - (lead + beats + 1) * axis_period;
      fork
        begin
          #(t_start - $realtime);
          push_ingress_errors(tag, first);
          wait_axis_idle();
          #(r + 0.1 - $realtime);
          push_ingress_errors(tag, first);
          wait_axis_idle();
        end
        begin
          write_before(REG_INGRESS, ingress_bits, r + 0.5, seq);
        end
      join
      ring_wait(seq, data, dropped);
      #(status_bound());
      wait_ring(2);
      for (int b = 0; b < 32; b++) begin
        if (ingress_bits[b] && (b < users || b == BIT_FORMAT || users < MAX_USERS) && !status_must(ST_INGRESS, b)) begin
          fail($sformatf("bench: second event of INGRESS bit %0d not due", b));
        end
      end
      read_status();
      ring_write(REG_INGRESS, ingress_bits);
    end
    read_status();
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  task automatic init();
    errors = 0;
    printed = 0;
    running = 0;
    core_edges = 0;
    axis_edges = 0;
    ring_edges = 0;
    for (int i = 0; i < 256; i++) core_edge_t[i] = 0.0;
    for (int i = 0; i < 64; i++) ring_edge_t[i] = 0.0;
    rst_core_n = 1'b0;
    rst_axis_n = 1'b0;
    rst_ring_n = 1'b0;
    for (int d = 0; d < 3; d++) begin
      pin_fall_t[d] = -1000.0;
      pin_rise_t[d] = NEVER;
    end
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdest = '0;
    s_axis_tuser = 1'b0;
    epoch_strobe = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    gen_write = 0;
    gen_switch_t = -1.0e6;
    for (int g = 0; g < 2; g++) for (int u = 0; u < MAX_USERS; u++) hist_count[g][u] = 0;
    for (int b = 0; b < STATUS_BITS; b++) clear_t[b] = 0.0;
    next_event_id = 0;
    clear_phase = 0;
    for (int i = 0; i < 3; i++) status_checked[i] = 0;
    en_ring = '0;
    for (int u = 0; u < MAX_USERS; u++) begin
      en_old[u] = 0;
      en_new[u] = 0;
      en_change_t[u] = -1.0e6;
      b_allow_t[u] = NEVER;
      b_force_t[u] = NEVER;
      user_kill_t[u] = -1.0e6;
      live_clear_t[u] = NEVER;
      live_since_t[u] = -1.0e6;
      ph_p[u] = '0;
      ph_r[u] = '0;
      ph_a[u] = '0;
      ph_g[u] = 0;
      ph_live[u] = 0;
      al_on[u] = 0;
      al_live[u] = 0;
      al_branched[u] = 0;
      sh_live[u] = 0;
      lost_first_t[u] = NEVER;
      lost_certain[u] = 0;
      lost_kind[u] = 0;
      lost_event_id[u] = 0;
      measure_user[u] = 0;
      swaps_taken[u] = 0;
      swaps_missed[u] = 0;
      last_seg[u] = '0;
      for (int i = 0; i < 64; i++) begin
        hv_i[u][i] = 0;
        hv_q[u][i] = 0;
        hv_cls[u][i] = 0;
        hv_live[u][i] = 0;
        hv_ret[u][i] = 0;
        hv_maybe[u][i] = 0;
        ha_i[u][i] = 0;
        ha_q[u][i] = 0;
        ha_cls[u][i] = 0;
        hs_i[u][i] = 0;
        hs_q[u][i] = 0;
      end
    end
    swap_cancel_lo = -1.0e6;
    swap_cancel_hi = -1.0e6;
    sh_until = -1;
    phase_done = 0;
    epoch_next = 0;
    last_strobe_edge = -1;
    epoch_record(0.0, 0);
    strobes_counted = 0;
    latency_checked = 0;
    latency_highest = 0;
    pend_valid = 0;
    ax_cur_valid = 0;
    ax_cur_from_queue = 0;
    tready_seen = 0;
    axis_edge_now = 0.0;
    last_accept_t = 0.0;
    accepted_beats = 0;
    queue_beats = 0;
    tready_low_cycles = 0;
    prod_mode = 0;
    prod_mask = '0;
    prod_target = 48;
    prod_next = 0;
    prod_directed = 0;
    prod_bad_every = 0;
    prod_bad_count = 0;
    prod_fixed_user = 0;
    prod_fixed_every = 0;
    prod_fixed_count = 0;
    prod_pace = 1.0;
    prod_credit = 0.0;
    for (int i = 0; i < 16; i++) rec_valid[i] = 0;
    for (int i = 0; i < 256; i++) begin
      resp_done[i] = 0;
      resp_dropped[i] = 0;
      resp_data[i] = '0;
    end
    ring_seq = 0;
    ring_beats_checked = 0;
    strobe_req = -1;
    strobe_len = 1;
    strobe_left = 0;
    for (int i = 0; i < 4; i++) strobe_level[i] = 0;
    sw_head = 0;
    sw_tail = 0;
    nfa.delete();
    nfa.push_back(0);
    dac_checked = 0;
    dac_open = 0;
    dac_mismatches = 0;
    check_from = 64'h7FFF_FFFF_FFFF;
    measure_on = 0;
    measure_dac = 0;
    measure_ambiguous = 0;
    vec_active = 0;
    vec_checked = 0;
    vec_mismatches = 0;
    vec_chips_per_user = 0;
    users = 0;
    default_users();
  endtask

  task automatic bring_up();
    running = 1;
    #60.0;
    set_pin(DOM_RING, 1'b1);
    #1.3;
    set_pin(DOM_AXIS, 1'b1);
    #1.7;
    set_pin(DOM_CORE, 1'b1);
    wait_ring(3);
    check_from = core_edges + 2;
    count_users();
  endtask

  task automatic count_users();
    logic [31:0] value;
    int count;
    ring_write(REG_ENABLE, 32'hFFFF_FFFF);
    ring_read(REG_ENABLE, value);
    ring_write(REG_ENABLE, 32'd0);
    count = $countones(value);
    if (value != (32'd1 << count) - 1 || !(count inside {8, 12, 16})) begin
      fail($sformatf("USER_ENABLE takes %h, not the enables of 8, 12 or 16 users", value));
      return;
    end
    size_users(count);
    $display("%0d users, %0d in each slice, as USER_ENABLE shows", users, lanes);
  endtask

  task automatic finish_run();
    wait_core(60);
    running = 0;
    $display("FIGURE cycles %0d", core_edges);
    $display("%s: %0d DAC samples checked, %0d of them with users' states open, %0d against the reference model",
             test_name, dac_checked, dac_open, vec_checked);
    $display("%s: %0d ring beats, %0d status bits checked set, %0d clear, %0d left open, %0d strobes, %0d epoch latencies measured",
             test_name, ring_beats_checked, status_checked[1], status_checked[0], status_checked[2], strobes_counted, latency_checked);
    if (latency_checked > 0) begin
      $display("%s: epoch latency at most %0d cycles, specified %0d, budget %0d",
               test_name, latency_highest, epoch_latency, EPOCH_BUDGET);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("%0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  initial begin
    init();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    verbose = $test$plusargs("verbose");
    bring_up();
    if (users > 0) case (test_name)
      "workload":      test_workload();
      "reset_core":    test_reset_core();
      "reset_axis":    test_reset_axis();
      "reset_ring":    test_reset_ring();
      "reset_min":     test_reset_min();
      "underrun": begin
        // first_lap_far needs the first lap since power-up, so it runs first.
        // test_underrun places every window from the write counts, so the 125
        // chips that its user keeps need no ingress reset.
        test_first_lap_far();
        set_enable_wait(16'd0);
        clear_status();

        test_underrun();
      end
      "queue_full":    test_queue_full();
      "epoch_spacing": test_epoch_spacing();
      "enable":        test_enable();
      "epoch_latency": test_epoch_latency();
      "lane_gate":     test_lane_gate();
      "ring":          test_ring();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Watchdog
  initial begin
    real limit_us;
    limit_us = 150.0;
    if ($value$plusargs("timeout_us=%f", limit_us)) begin
    end
    #(limit_us * 1000.0);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL (watchdog)");
    $error("watchdog in test %s", test_name);
    $finish;
  end

endmodule
