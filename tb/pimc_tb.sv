// Top-level testbench of the canceller, checked beat by beat against the reference model.
module pimc_tb;

  import pimc_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // TERM COUNT
  // The eight-term design description defines PIMC8, which picks the derivative's top. Every constant below
  // that depends on the size is derived from NUM_TERMS.
`ifdef PIMC8
  localparam int NUM_TERMS = 8;
`else
  localparam int NUM_TERMS = 6;
`endif

  // TIMING FIXED BY THE RTL
  // Counted in rising edges from the edge that accepts the beat to the edge that loads the result, which is
  // one less than counting the cycles in which the result is present.
  localparam int U_UL = 2;                       // uplink acceptance until the sequencer counts the sample
  localparam int G_BASIS = 48;                   // last downlink sample of a block until the block is complete
  localparam int T_SLOT = (NUM_TERMS + 6) * 256 + 128;   // slot start until the next slot may start
  localparam int P_OUT = 4;                      // uplink acceptance until ul_out carries the cleaned sample
  localparam int R_LAT = 1;                      // read acceptance until the register value is taken
  localparam int R_OUT = R_LAT + 1;              // read acceptance until ul_out may carry the response

  // SPECIFICATION
  localparam int BLOCK = 128;
  localparam int LAG_MAX = 40 + 8 * (6 - NUM_TERMS);
  localparam int SAMPLE_GAP = 32;
  localparam int SWEEP_CYCLES = 256;
  localparam int RESET_CYCLES = 16;
  localparam real TCK_PERIOD = 20.0;
  localparam real TRST_NS = 40.0;
  localparam int TERM_CYCLES = NUM_TERMS * 256;
  localparam int BLOCK_CYCLES_MIN = (NUM_TERMS + 6) * 256 + 20;
  localparam int BLOCK_CYCLES_MAX = BLOCK_CYCLES_MIN + 28;   // at most 28 stall cycles a slot
  localparam bit [31:0] IDCODE = {part_revision(NUM_TERMS), part_number(NUM_TERMS), 12'h001};
  localparam int MACROS = NUM_TERMS + 5;
  localparam int STATUS_BITS = MACROS + 2;
  localparam int MBIST_LIMIT = 50000;
  localparam int MARCH_CYCLES = 10 * 256;       // March C- on a 256-word single-port macro, one access a cycle
  localparam longint LINE_NUMERATOR = 53125;     // 1062.5 MHz / 30.72 Msps = 53125 / 1536 cycles a sample
  localparam longint LINE_DENOMINATOR = 1536;

  // BENCH MARGINS
  localparam int ENTRY_CYCLES = 3;               // rst_n low until the core must refuse beats
  localparam int SETTLE = 12;                    // late end of a window whose exact cycle the RTL chooses
  localparam int TOLERANCE = 4;                  // counters of cycle-timed events, read near an event
  localparam int LIVENESS = 4;
  localparam int ERROR_LIMIT = 20;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // PORTS
  logic clk = 0;
  logic rst_n = 0;
  logic [63:0] dl_tdata = '0;
  logic dl_tuser = 0;
  logic dl_tvalid = 0;
  logic dl_tready;
  logic [31:0] ul_in_tdata = '0;
  logic ul_in_tvalid = 0;
  logic ul_in_tready;
  logic [31:0] ul_out_tdata;
  logic ul_out_tuser;
  logic ul_out_tvalid;
  logic tck = 0;
  logic tms = 1;
  logic tdi = 0;
  logic tdo;
  logic trst_n = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic scan_en = 0;
  logic test_mode = 0;

`ifdef PIMC8
  pimc8 dut (
`else
  pimc dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .dl_tdata(dl_tdata),
    .dl_tuser(dl_tuser),
    .dl_tvalid(dl_tvalid),
    .dl_tready(dl_tready),
    .ul_in_tdata(ul_in_tdata),
    .ul_in_tvalid(ul_in_tvalid),
    .ul_in_tready(ul_in_tready),
    .ul_out_tdata(ul_out_tdata),
    .ul_out_tuser(ul_out_tuser),
    .ul_out_tvalid(ul_out_tvalid),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // CLOCKS
  real period_ns = 0.941;
  string test_name = "workload";
  int unsigned seed = 1;
  longint cycle = 0;

  initial begin
    real high;
    real low;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = $floor(period_ns * 500.0) / 1000.0;
    low = period_ns - high;
    forever begin
      #(low) clk = 1;
      #(high) clk = 0;
    end
  end

  // The test clock starts at an odd offset and never lines up with clk edges for long. While tck_held is
  // set, tck stays low and then rises again on its own grid.
  bit tck_held = 0;

  initial begin
    #3.7;
    forever begin
      #(TCK_PERIOD / 2.0);
      if (tck || !tck_held)
        tck = ~tck;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ERRORS
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // RANDOM NUMBERS
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic real random_unit();
    return (real'(next_random() >> 8) + 0.5) / 16777216.0;
  endfunction

  function automatic real random_gauss();
    return $sqrt(-2.0 * $ln(random_unit())) * $cos(6.283185307179586 * random_unit());
  endfunction

  function automatic longint maximum(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  // STIMULUS
  // Downlink carriers are complex Gaussian noise. The uplink is noise plus every rotated basis term through a
  // three-tap filter, so the canceller has something to learn.
  real carrier_rms = 6500.0;
  real noise_rms = 16.0;
  bit [23:0] generator_freq [NUM_TERMS];
  bit [23:0] generator_phase [NUM_TERMS];
  complex_t generator_history [NUM_TERMS][3];
  real tap_re [NUM_TERMS][3];
  real tap_im [NUM_TERMS][3];
  bit [63:0] dl_word [$];
  bit [31:0] ul_word [$];
  bit full_scale = 0;
  bit constant_carriers = 0;
  int held_value [6];

  function automatic int clip16(real value);
    if (value > 32767.0)
      return 32767;
    if (value < -32768.0)
      return -32768;
    return int'($rtoi(value >= 0.0 ? value + 0.5 : value - 0.5));
  endfunction

  function automatic void choose_filter();
    for (int k = 0; k < NUM_TERMS; k++)
      for (int t = 0; t < 3; t++) begin
        real gain;
        gain = (t == 0) ? 0.8 : (t == 1 ? 0.35 : 0.15);
        gain = (k < 2) ? gain : 0.3 * gain;
        tap_re[k][t] = gain * (random_unit() - 0.5) * 2.0;
        tap_im[k][t] = gain * (random_unit() - 0.5) * 2.0;
      end
  endfunction

  function automatic void restart_generator();
    dl_word.delete();
    ul_word.delete();
    for (int k = 0; k < NUM_TERMS; k++) begin
      generator_phase[k] = 0;
      for (int t = 0; t < 3; t++)
        generator_history[k][t] = '0;
    end
  endfunction

  // Full-scale stimulus holds each component at an extreme for a while, so the transforms see coherent
  // full-scale frames and every saturation point is reached.
  function automatic int extreme(int index);
    if (random_range(0, 15) == 0)
      case (random_range(0, 4))
        0: held_value[index] = -32768;
        1: held_value[index] = 32767;
        2: held_value[index] = -32767;
        3: held_value[index] = 0;
        default: held_value[index] = random_range(-32768, 32767);
      endcase
    return held_value[index];
  endfunction

  function automatic void generate_pair();
    complex_t x0;
    complex_t x1;
    term_vector_t products;
    real d_re;
    real d_im;
    x0 = make_complex(clip16(carrier_rms * random_gauss()), clip16(carrier_rms * random_gauss()));
    x1 = make_complex(clip16(carrier_rms * random_gauss()), clip16(carrier_rms * random_gauss()));
    products = basis_products(x0, x1);
    d_re = noise_rms * random_gauss();
    d_im = noise_rms * random_gauss();
    for (int k = 0; k < NUM_TERMS; k++) begin
      generator_history[k][2] = generator_history[k][1];
      generator_history[k][1] = generator_history[k][0];
      generator_history[k][0] = rotate(products[k], generator_phase[k]);
      generator_phase[k] = generator_phase[k] + generator_freq[k];
      for (int t = 0; t < 3; t++) begin
        complex_t u;
        u = generator_history[k][t];
        d_re += tap_re[k][t] * u.re - tap_im[k][t] * u.im;
        d_im += tap_re[k][t] * u.im + tap_im[k][t] * u.re;
      end
    end
    if (full_scale) begin
      x0 = make_complex(extreme(0), extreme(1));
      x1 = make_complex(extreme(2), extreme(3));
      d_re = real'(extreme(4));
      d_im = real'(extreme(5));
    end
    if (constant_carriers) begin
      x0 = make_complex(-32768, -32768);
      x1 = make_complex(-32768, -32768);
    end
    dl_word.push_back({x1.im[15:0], x1.re[15:0], x0.im[15:0], x0.re[15:0]});
    ul_word.push_back({16'(clip16(d_im)), 16'(clip16(d_re))});
  endfunction

  function automatic void ensure_stimulus(int index);
    while (dl_word.size() <= index)
      generate_pair();
  endfunction

  // MODEL AND EPOCH STATE
  // An epoch runs from one rst_n to the next; every count below restarts with it.
  typedef enum int {CORE_RESET, CORE_SWEEP, CORE_LIVE, CORE_HELD} core_state_t;

  typedef struct {
    int position;                                // goes ahead of this downlink sample
    longint not_before;                          // earliest acceptance cycle
    bit write;
    bit [7:0] address;
    bit [31:0] data;
  } config_beat_t;

  typedef struct {
    longint cycle;
    int sample;
    bit [31:0] word;
  } expected_t;

  pimc_model model;
  core_state_t core_state = CORE_RESET;
  longint fall_cycle = 0;
  longint rise_cycle = 0;
  bit ul_live = 0;
  bit dl_live = 0;
  longint ready_cycle = 0;

  longint ul_accept_cycle [$];
  longint dl_accept_cycle [$];
  int ul_count = 0;
  int dl_count = 0;
  longint last_ul_accept = -1000;
  longint last_dl_sample_accept = -1000;
  longint last_config_accept = -1000;
  longint config_accepts [$];

  expected_t cleaned_queue [$];

  bit response_waiting = 0;
  longint response_accept = 0;
  bit [7:0] response_address = 0;
  bit [31:0] response_value = 0;
  bit response_predictable = 0;
  longint response_sent_cycle = -1000;
  bit [31:0] last_response = 0;
  int responses_delayed = 0;
  int last_block_cycles = 0;
  bit peak_cleared = 0;
  longint peak_clear_accept = 0;                 // last write to BLOCK_CYCLES in this epoch

  int next_slot = 0;
  longint slot_free_cycle = 0;
  longint slot_start [$];
  bit slot_skipped [$];
  int slot_cycles [$];                           // exact length of a slot run with no stall, else 0
  bit print_slots = 0;
  int race_count = 0;

  config_beat_t epoch_configs [$];
  config_beat_t config_queue [$];

  // totals over the whole run
  int checked_samples = 0;
  int checked_responses = 0;
  int total_slots = 0;
  int total_skips = 0;
  longint latency_max = 0;

  // power per block of the current epoch
  real block_error_sum [int];
  real block_uplink_sum [int];
  int block_outputs [int];
  real block_error_db [int];
  bit print_power = 0;

  // MBIST hold as the bench sees it
  bit hold_request = 0;
  bit hold_request_relaxed = 0;
  longint hold_request_cycle = 0;
  bit hold_relaxed = 0;
  longint hold_cycle = 0;
  bit hold_detect = 0;
  int hold_window = 0;

  // STREAM DRIVERS
  typedef enum int {STREAM_STOP, STREAM_LINE, STREAM_FAST, STREAM_JITTER, STREAM_WALK, STREAM_FOLLOW} stream_mode_t;

  stream_mode_t ul_mode = STREAM_STOP;
  int ul_next = 0;
  bit ul_busy = 0;
  longint ul_due = 0;
  longint ul_line_base = 0;
  int ul_line_first = 0;
  int ul_jitter = 0;

  stream_mode_t dl_mode = STREAM_STOP;
  int dl_next = 0;
  bit dl_busy = 0;
  bit dl_busy_config = 0;
  config_beat_t dl_config_beat;
  longint dl_line_base = 0;
  int dl_line_first = 0;
  int dl_follow_distance = 0;
  int dl_follow_offset = 0;
  longint dl_stuck_since = NEVER;

  bit dl_offered_previous = 0;
  bit dl_ready_previous = 0;
  bit ul_offered_previous = 0;
  bit ul_ready_previous = 0;

  function automatic longint line_time(longint base, int first, int index);
    return base + ((longint'(index - first)) * LINE_NUMERATOR) / LINE_DENOMINATOR;
  endfunction

  function automatic bit ul_sample_due(int index);
    case (ul_mode)
      STREAM_FAST:
        return 1;
      STREAM_LINE:
        return cycle + 1 >= line_time(ul_line_base, ul_line_first, index);
      STREAM_JITTER, STREAM_WALK:
        return cycle + 1 >= ul_due;
      default:
        return 0;
    endcase
  endfunction

  function automatic bit dl_sample_due(int index);
    case (dl_mode)
      STREAM_FAST:
        return 1;
      STREAM_LINE:
        return cycle + 1 >= line_time(dl_line_base, dl_line_first, index);
      STREAM_FOLLOW:
        return (index + dl_follow_distance < ul_count)
               && (cycle + 1 >= ul_accept_cycle[index + dl_follow_distance] + dl_follow_offset);
      default:
        return 0;
    endcase
  endfunction

  function automatic void set_ul_mode(stream_mode_t mode, int jitter = 0);
    ul_mode = mode;
    ul_jitter = jitter;
    ul_line_base = cycle + 2;
    ul_line_first = ul_next;
    ul_due = maximum(cycle + 2, last_ul_accept + SAMPLE_GAP);
  endfunction

  function automatic void set_dl_mode(stream_mode_t mode, int offset = 0);
    dl_mode = mode;
    dl_line_base = cycle + 2 + offset;
    dl_line_first = dl_next;
  endfunction

  // Downlink FOLLOW mode keeps the downlink exactly lag samples behind an uplink running at the 32-cycle
  // spacing. The offset puts every slot start in the middle of an uplink gap, away from the skip race.
  function automatic void set_dl_lag(int lag);
    int margin;
    margin = G_BASIS - U_UL;
    dl_follow_offset = ((16 - margin) % SAMPLE_GAP + SAMPLE_GAP) % SAMPLE_GAP;
    dl_follow_distance = lag - (dl_follow_offset + margin) / SAMPLE_GAP;
    dl_mode = STREAM_FOLLOW;
  endfunction

  // Unlike set_dl_lag, this puts the uplink beat that makes the lag LAG_MAX + 1 exactly U_UL cycles before
  // the slot start, where it counts and the slot is skipped, or one cycle later, where it does not count.
  function automatic void set_dl_boundary(bit counted);
    int margin;
    int beats;
    margin = G_BASIS - U_UL;
    beats = (margin + SAMPLE_GAP) / SAMPLE_GAP;
    dl_follow_offset = beats * SAMPLE_GAP - margin - (counted ? 0 : 1);
    dl_follow_distance = LAG_MAX + 1 - beats;
    dl_mode = STREAM_FOLLOW;
  endfunction

  function automatic void drive_ul();
    if (!ul_busy && ul_sample_due(ul_next))
      ul_busy = 1;
    if (ul_busy) begin
      ensure_stimulus(ul_next);
      ul_in_tvalid = 1;
      ul_in_tdata = ul_word[ul_next];
    end else begin
      ul_in_tvalid = 0;
      ul_in_tdata = next_random();
    end
  endfunction

  function automatic void drive_dl();
    if (!dl_busy) begin
      if (config_queue.size() > 0 && config_queue[0].position <= dl_next) begin
        if (cycle + 1 >= config_queue[0].not_before) begin
          dl_config_beat = config_queue.pop_front();
          dl_busy = 1;
          dl_busy_config = 1;
        end
      end else if (dl_sample_due(dl_next)) begin
        dl_busy = 1;
        dl_busy_config = 0;
      end
    end
    if (dl_busy && dl_busy_config) begin
      dl_tvalid = 1;
      dl_tuser = 1;
      dl_tdata = {dl_config_beat.write, 23'b0, dl_config_beat.address, dl_config_beat.data};
    end else if (dl_busy) begin
      ensure_stimulus(dl_next);
      dl_tvalid = 1;
      dl_tuser = 0;
      dl_tdata = dl_word[dl_next];
    end else begin
      dl_tvalid = 0;
      dl_tuser = next_random() & 1;
      dl_tdata = {next_random(), next_random()};
    end
  endfunction

  // EPOCH RESTART
  function automatic void restart_epoch();
    model.reset();
    restart_generator();
    ul_accept_cycle.delete();
    dl_accept_cycle.delete();
    ul_count = 0;
    dl_count = 0;
    last_ul_accept = -1000;
    last_dl_sample_accept = -1000;
    last_config_accept = -1000;
    config_accepts.delete();
    cleaned_queue.delete();
    response_waiting = 0;
    response_sent_cycle = -1000;
    last_block_cycles = 0;
    peak_cleared = 0;
    next_slot = 0;
    slot_free_cycle = 0;
    slot_start.delete();
    slot_skipped.delete();
    slot_cycles.delete();
    block_error_sum.delete();
    block_uplink_sum.delete();
    block_outputs.delete();
    block_error_db.delete();
    config_queue = epoch_configs;
    ul_next = 0;
    dl_next = 0;
    ul_busy = 0;
    dl_busy = 0;
    ul_line_base = cycle;
    ul_line_first = 0;
    dl_line_base = cycle;
    dl_line_first = 0;
    ul_due = cycle;
    dl_stuck_since = NEVER;
    ul_live = 0;
    dl_live = 0;
  endfunction

  function automatic void enter_reset();
    core_state = CORE_RESET;
    fall_cycle = cycle;
    restart_epoch();
  endfunction

  // ACCEPTANCE
  // Returns 1 when the beat counts for the model. Beats the core takes in its last cycles before reset or
  // before an MBIST hold are lost by design.
  function automatic bit acceptance_counts(string stream);
    case (core_state)
      CORE_RESET: begin
        if (cycle > fall_cycle + ENTRY_CYCLES)
          fail($sformatf("%s beat accepted while the core is in reset", stream));
        return 0;
      end
      CORE_SWEEP: begin
        if (cycle < rise_cycle + SWEEP_CYCLES)
          fail($sformatf("%s beat accepted %0d cycles after rst_n rose, inside the clear sweep", stream,
                         cycle - rise_cycle));
        return 1;
      end
      CORE_HELD: begin
        if (!hold_relaxed && cycle > hold_cycle + hold_window)
          fail($sformatf("%s beat accepted %0d cycles after the MBIST start", stream, cycle - hold_cycle));
        return 0;
      end
      default:
        return 1;
    endcase
  endfunction

  function automatic void accept_dl();
    if (!acceptance_counts("downlink")) begin
      if (core_state == CORE_HELD) begin
        dl_busy = 0;
        if (!dl_busy_config)
          dl_next++;
      end
      return;
    end
    if (core_state == CORE_SWEEP)
      core_state = CORE_LIVE;

    if (cycle < last_dl_sample_accept + SAMPLE_GAP)
      fail($sformatf("downlink beat accepted %0d cycles after a sample beat", cycle - last_dl_sample_accept));
    if (cycle < last_config_accept + 2)
      fail("downlink beat accepted in the cycle after a configuration beat");
    if (response_waiting)
      fail($sformatf("downlink beat accepted while the read of 0x%02h accepted at %0d is unanswered",
                     response_address, response_accept));

    if (dl_busy_config) begin
      bit predictable;
      bit [31:0] value;
      value = model.dl_config(dl_config_beat.write, dl_config_beat.address, dl_config_beat.data, predictable);
      last_config_accept = cycle;
      config_accepts.push_back(cycle);
      if (dl_config_beat.write && dl_config_beat.address == ADDR_BLOCK_CYCLES) begin
        peak_cleared = 1;
        peak_clear_accept = cycle;
        last_block_cycles = 0;
      end
      if (!dl_config_beat.write) begin
        response_waiting = 1;
        response_accept = cycle;
        response_address = dl_config_beat.address;
        response_value = value;
        response_predictable = predictable;
      end
    end else begin
      int block;
      block = dl_count / BLOCK;
      if (block >= 3 && !term_passes_done(block - 3, cycle))
        fail($sformatf("downlink sample %0d of block %0d accepted before slot %0d finished its term passes",
                       dl_count, block, block - 3));
      ensure_stimulus(dl_count);
      model.dl_sample(shortint'(dl_word[dl_count][15:0]), shortint'(dl_word[dl_count][31:16]),
                      shortint'(dl_word[dl_count][47:32]), shortint'(dl_word[dl_count][63:48]));
      dl_accept_cycle.push_back(cycle);
      dl_count++;
      last_dl_sample_accept = cycle;
      dl_next++;
    end
    dl_busy = 0;
    dl_stuck_since = NEVER;
  endfunction

  function automatic void accept_ul();
    int sample;
    if (!acceptance_counts("uplink")) begin
      if (core_state == CORE_HELD) begin
        ul_busy = 0;
        ul_next++;
      end
      return;
    end
    if (core_state == CORE_SWEEP)
      core_state = CORE_LIVE;

    if (cycle < last_ul_accept + SAMPLE_GAP)
      fail($sformatf("uplink beat accepted %0d cycles after the previous one", cycle - last_ul_accept));

    sample = ul_count;
    ensure_stimulus(sample);
    model.ul_sample(shortint'(ul_word[sample][15:0]), shortint'(ul_word[sample][31:16]));
    ul_accept_cycle.push_back(cycle);
    ul_count++;
    if (sample >= 255) begin
      expected_t expected;
      expected.cycle = cycle + P_OUT;
      expected.sample = sample - 255;
      expected.word = model.cleaned(sample - 255);
      cleaned_queue.push_back(expected);
    end
    last_ul_accept = cycle;
    ul_busy = 0;
    ul_next++;
    if (ul_mode == STREAM_JITTER)
      ul_due = cycle + SAMPLE_GAP + random_range(0, ul_jitter);
    else if (ul_mode == STREAM_WALK)
      ul_due = cycle + SAMPLE_GAP + 1;
  endfunction

  // SLOT SCHEDULE
  // The bench applies the specification's start and skip rules to the cycles it saw at the ports.
  function automatic bit term_passes_done(int slot, longint at);
    if (slot >= slot_start.size())
      return 0;
    if (slot_skipped[slot])
      return at > slot_start[slot];
    return at >= slot_start[slot] + TERM_CYCLES;
  endfunction

  function automatic void schedule();
    int first;
    longint ready;
    int accepted;
    int lag;
    bit skipped;
    longint nearest;
    first = next_slot * BLOCK;
    if (ul_count < first + BLOCK || dl_count < first + BLOCK)
      return;
    ready = maximum(ul_accept_cycle[first + BLOCK - 1] + U_UL, dl_accept_cycle[first + BLOCK - 1] + G_BASIS);
    ready = maximum(ready, slot_free_cycle);
    if (ready > cycle)
      return;

    accepted = ul_count;
    while (accepted > 0 && ul_accept_cycle[accepted - 1] > cycle - U_UL)
      accepted--;
    lag = accepted - (first + BLOCK);
    skipped = lag > LAG_MAX;

    // A one-cycle shift of an uplink beat around the decision would move the lag by one.
    nearest = NEVER;
    for (int s = (accepted > 2 ? accepted - 2 : 0); s < ul_count; s++) begin
      longint distance;
      distance = ul_accept_cycle[s] - (cycle - U_UL);
      distance = distance < 0 ? -distance : distance;
      if (distance < nearest)
        nearest = distance;
    end
    if (nearest <= 2 && (lag == LAG_MAX || lag == LAG_MAX + 1)) begin
      race_count++;
      $display("NOTE cycle %0d: slot %0d decided with an uplink beat %0d cycles from the skip count", cycle,
               next_slot, nearest);
    end

    model.run_slot(next_slot, skipped);
    slot_start.push_back(cycle);
    slot_skipped.push_back(skipped);
    slot_cycles.push_back(0);
    if (print_slots || skipped)
      $display("slot %0d %s at cycle %0d, lag %0d samples", next_slot, skipped ? "skipped" : "started", cycle,
               lag);
    total_slots++;
    if (skipped)
      total_skips++;
    slot_free_cycle = skipped ? cycle + 1 : cycle + T_SLOT;
    next_slot++;
  endfunction

  // REGISTER PREDICTION
  function automatic int slots_started(longint at, bit skipped, longint age);
    int count;
    count = 0;
    foreach (slot_start[n])
      if (slot_skipped[n] == skipped && slot_start[n] + age <= at)
        count++;
    return count;
  endfunction

  function automatic int slots_run_between(longint low, longint high);
    int count;
    count = 0;
    foreach (slot_start[n])
      if (!slot_skipped[n] && slot_start[n] >= low && slot_start[n] <= high)
        count++;
    return count;
  endfunction

  // Slot n starts at edge slot_start[n] and ends at edge slot_start[n] + length, the edge that loads its length
  // into BLOCK_CYCLES. The peak over the slots that ended at an edge from low to high is known when each slot
  // that may have ended there ran without a stall.
  function automatic bit peak_known(longint low, longint high, output int peak);
    peak = 0;
    foreach (slot_start[n]) begin
      longint ending;
      if (slot_skipped[n])
        continue;
      if (slot_cycles[n] != 0) begin
        ending = slot_start[n] + slot_cycles[n];
        if (ending >= low && ending <= high && slot_cycles[n] > peak)
          peak = slot_cycles[n];
      end else if (slot_start[n] + BLOCK_CYCLES_MAX + TOLERANCE >= low
                   && slot_start[n] + BLOCK_CYCLES_MIN - TOLERANCE <= high)
        return 0;
    end
    return 1;
  endfunction

  function automatic bit skip_near(longint low, longint high);
    foreach (slot_start[n])
      if (slot_skipped[n] && slot_start[n] >= low && slot_start[n] <= high)
        return 1;
    return 0;
  endfunction

  function automatic void check_response(bit [31:0] value);
    longint taken;
    taken = response_accept + R_LAT;
    if (response_predictable && response_address != ADDR_STATUS) begin
      if (value !== response_value)
        fail($sformatf("read of 0x%02h returned 0x%08h, expected 0x%08h", response_address, value,
                       response_value));
    end else if (response_address == ADDR_STATUS) begin
      bit either;
      either = skip_near(response_accept - TOLERANCE, taken + TOLERANCE);
      if (value[31:1] != 0 || (!either && value[0] !== response_value[0]))
        fail($sformatf("STATUS read 0x%08h, expected 0x%08h", value, response_value));
    end else if (response_address == ADDR_SLOT_COUNT) begin
      int run_low;
      int run_high;
      int skip_low;
      int skip_high;
      run_low = slots_started(taken - TOLERANCE, 0, T_SLOT);
      run_high = slots_started(taken + TOLERANCE, 0, 0);
      skip_low = slots_started(taken - TOLERANCE, 1, 0);
      skip_high = slots_started(taken + TOLERANCE, 1, 0);
      if (value[15:0] < 16'(run_low) || value[15:0] > 16'(run_high) || value[31:16] < 16'(skip_low)
          || value[31:16] > 16'(skip_high))
        fail($sformatf("SLOT_COUNT read 0x%08h, expected run %0d..%0d skipped %0d..%0d", value, run_low, run_high,
                       skip_low, skip_high));
    end else if (response_address == ADDR_BLOCK_CYCLES) begin
      longint counted_from;
      int peak;
      int started;
      int finished;
      bit in_range;

      // After a write to the register accepted at edge a, only slots that end from edge a + 2 on count. A read
      // accepted at edge r sees the slots that ended by edge r.
      counted_from = peak_cleared ? peak_clear_accept + 2 : -NEVER;
      if (peak_known(counted_from, response_accept, peak)) begin
        if (value !== 32'(peak))
          fail($sformatf("BLOCK_CYCLES read %0d at edge %0d, expected %0d (%s)", value, response_accept, peak,
                         peak_cleared ? $sformatf("cleared at edge %0d", peak_clear_accept) : "not cleared"));
      end else begin
        started = slots_run_between(counted_from - BLOCK_CYCLES_MAX - TOLERANCE, taken + TOLERANCE);
        finished = slots_run_between(counted_from - BLOCK_CYCLES_MIN + TOLERANCE, taken - TOLERANCE - T_SLOT);
        in_range = value >= BLOCK_CYCLES_MIN && value <= BLOCK_CYCLES_MAX;
        if (value[31:16] != 0 || (started == 0 && value != 0) || (finished > 0 && !in_range)
            || (value != 0 && !in_range) || int'(value) < last_block_cycles)
          fail($sformatf("BLOCK_CYCLES read %0d, expected 0 or %0d..%0d (previous read %0d, %0d slots ended)",
                         value, BLOCK_CYCLES_MIN, BLOCK_CYCLES_MAX, last_block_cycles, finished));
      end
      last_block_cycles = int'(value);
    end else begin
      fail($sformatf("no prediction for a read of 0x%02h", response_address));
    end
    checked_responses++;
    last_response = value;
  endfunction

  // OUTPUT CHECK
  function automatic void check_output();
    bit sample_due;
    if (core_state == CORE_HELD)
      return;
    if (core_state == CORE_RESET && cycle <= fall_cycle + ENTRY_CYCLES)
      return;

    sample_due = cleaned_queue.size() > 0 && cleaned_queue[0].cycle == cycle;
    if (cleaned_queue.size() > 0 && cleaned_queue[0].cycle < cycle)
      fail("bench lost a cleaned-sample expectation");

    if (sample_due) begin
      expected_t expected;
      expected = cleaned_queue.pop_front();
      // A start drops the beats in flight, and the sample can go missing before any TREADY shows the hold.
      if (hold_detect && ul_out_tvalid === 1'b0) begin
        detect_hold("cleaned output");
        return;
      end
      if (ul_out_tvalid !== 1'b1 || ul_out_tuser !== 1'b0 || ul_out_tdata !== expected.word)
        fail($sformatf("cleaned sample %0d (uplink %0d accepted at %0d): valid %b user %b data 0x%08h, expected 0x%08h",
                       expected.sample, expected.sample + 255, cycle - P_OUT, ul_out_tvalid, ul_out_tuser,
                       ul_out_tdata, expected.word));
      else begin
        int block;
        bit [31:0] uplink;
        real e_re;
        real e_im;
        real d_re;
        real d_im;
        checked_samples++;
        uplink = ul_word[expected.sample];
        if (slot_skipped.size() > expected.sample / BLOCK && slot_skipped[expected.sample / BLOCK]
            && ul_out_tdata !== uplink)
          fail($sformatf("cleaned sample %0d of a skipped slot is 0x%08h, not the uplink sample 0x%08h",
                         expected.sample, ul_out_tdata, uplink));
        latency_max = maximum(latency_max, cycle - ul_accept_cycle[expected.sample]);
        block = expected.sample / BLOCK;
        e_re = real'(shortint'(expected.word[15:0]));
        e_im = real'(shortint'(expected.word[31:16]));
        d_re = real'(shortint'(ul_word[expected.sample][15:0]));
        d_im = real'(shortint'(ul_word[expected.sample][31:16]));
        if (!block_outputs.exists(block)) begin
          block_outputs[block] = 0;
          block_error_sum[block] = 0.0;
          block_uplink_sum[block] = 0.0;
        end
        block_outputs[block]++;
        block_error_sum[block] += e_re * e_re + e_im * e_im;
        block_uplink_sum[block] += d_re * d_re + d_im * d_im;
        if (block_outputs[block] == BLOCK) begin
          block_error_db[block] = decibels(block_error_sum[block] / BLOCK / 1073741824.0);
          if (print_power)
            $display("block %0d: uplink %6.1f dBFS, cleaned %6.1f dBFS", block,
                     decibels(block_uplink_sum[block] / BLOCK / 1073741824.0), block_error_db[block]);
        end
      end
    end else if (response_waiting && cycle >= response_accept + R_OUT) begin
      if (ul_out_tvalid !== 1'b1 || ul_out_tuser !== 1'b1)
        fail($sformatf("read of 0x%02h accepted at %0d: no response on ul_out (valid %b user %b)",
                       response_address, response_accept, ul_out_tvalid, ul_out_tuser));
      else
        check_response(ul_out_tdata);
      if (cycle > response_accept + R_OUT)
        responses_delayed++;
      response_waiting = 0;
      response_sent_cycle = cycle;
    end else if (ul_out_tvalid !== 1'b0) begin
      fail($sformatf("unexpected ul_out beat: valid %b user %b data 0x%08h", ul_out_tvalid, ul_out_tuser,
                     ul_out_tdata));
    end
  endfunction

  // READY CHECK
  // Earliest edge where the downlink must take the beat it is offered.
  function automatic longint dl_ready_bound();
    longint bound;
    int block;
    bound = maximum(last_dl_sample_accept + SAMPLE_GAP, last_config_accept + 2);
    if (response_waiting)
      return NEVER;
    bound = maximum(bound, response_sent_cycle + 3);
    block = dl_count / BLOCK;
    if (block >= 3) begin
      if (block - 3 >= slot_start.size())
        return NEVER;
      bound = maximum(bound, slot_start[block - 3] + (slot_skipped[block - 3] ? SETTLE : TERM_CYCLES + SETTLE));
    end
    return bound;
  endfunction

  // While a start level may be crossing, a port held against the rules is taken as an MBIST start. The
  // test then requires the status to show a finished, passing run.
  function automatic void detect_hold(string stream);
    core_state = CORE_HELD;
    hold_relaxed = 1;
    hold_cycle = cycle;
    $display("cycle %0d: %s held, taken as an MBIST start", cycle, stream);
  endfunction

  function automatic void check_ready();
    longint edge_next;
    edge_next = cycle + 1;
    case (core_state)
      CORE_RESET: begin
        if (cycle > fall_cycle + ENTRY_CYCLES && (ul_in_tready !== 1'b0 || dl_tready !== 1'b0))
          fail($sformatf("tready high %0d cycles into reset (ul %b dl %b)", cycle - fall_cycle, ul_in_tready,
                         dl_tready));
      end
      CORE_SWEEP, CORE_LIVE: begin
        if (!ul_live) begin
          if (ul_in_tready === 1'b1) begin
            ul_live = 1;
            ready_cycle = edge_next;
            if (edge_next < rise_cycle + SWEEP_CYCLES)
              fail($sformatf("ul_in_tready high %0d cycles after rst_n rose", edge_next - rise_cycle));
          end else if (edge_next == rise_cycle + SWEEP_CYCLES + SETTLE + 1) begin
            if (hold_detect) begin
              detect_hold("uplink after reset");
              return;
            end
            fail($sformatf("ul_in_tready still low %0d cycles after rst_n rose", edge_next - rise_cycle));
          end
        end else begin
          bit expected;
          expected = edge_next >= last_ul_accept + SAMPLE_GAP;
          if (ul_in_tready !== expected) begin
            if (hold_detect && expected) begin
              detect_hold("uplink");
              return;
            end
            fail($sformatf("ul_in_tready %b, expected %b (%0d cycles after the last uplink beat)", ul_in_tready,
                           expected, edge_next - last_ul_accept));
          end
        end

        if (!dl_live) begin
          if (dl_tready === 1'b1) begin
            dl_live = 1;
            if (edge_next < rise_cycle + SWEEP_CYCLES)
              fail($sformatf("dl_tready high %0d cycles after rst_n rose", edge_next - rise_cycle));
          end else if (edge_next == rise_cycle + SWEEP_CYCLES + SETTLE + 1 && dl_ready_bound() != NEVER)
            fail($sformatf("dl_tready still low %0d cycles after rst_n rose", edge_next - rise_cycle));
        end else if (dl_tvalid && dl_tready !== 1'b1) begin
          longint bound;
          bound = dl_ready_bound();
          if (bound != NEVER && edge_next >= bound + LIVENESS && hold_detect) begin
            detect_hold("downlink");
            return;
          end
          if (bound != NEVER && edge_next >= bound + LIVENESS && dl_stuck_since == NEVER) begin
            dl_stuck_since = cycle;
            fail($sformatf("dl_tready low %0d cycles after every stated reason ended (next sample %0d)",
                           edge_next - bound, dl_count));
          end
        end
      end
      CORE_HELD: begin
        if (!hold_relaxed && cycle > hold_cycle + hold_window && (ul_in_tready !== 1'b0 || dl_tready !== 1'b0))
          fail($sformatf("tready high %0d cycles after the MBIST start (ul %b dl %b)", cycle - hold_cycle,
                         ul_in_tready, dl_tready));
      end
      default: ;
    endcase
  endfunction

  // CYCLE STEP
  // Everything below runs at the falling edge: the beats accepted at the last rising edge are taken, the
  // outputs loaded at that edge are checked, and the inputs for the next rising edge are driven.
  bit bench_running = 0;

  function automatic void step();
    bit dl_accepted;
    bit ul_accepted;
    if (!rst_n) begin
      if (core_state != CORE_RESET)
        enter_reset();
    end else if (core_state == CORE_RESET) begin
      core_state = CORE_SWEEP;
      rise_cycle = cycle;
    end
    if (hold_request) begin
      hold_request = 0;
      if (core_state != CORE_RESET) begin
        core_state = CORE_HELD;
        hold_cycle = hold_request_cycle;
        hold_relaxed = hold_request_relaxed;
      end
    end

    dl_accepted = dl_offered_previous && dl_ready_previous;
    ul_accepted = ul_offered_previous && ul_ready_previous;
    if (dl_accepted)
      accept_dl();
    if (ul_accepted)
      accept_ul();
    if (core_state == CORE_LIVE || core_state == CORE_SWEEP)
      schedule();

    check_output();
    check_ready();

    drive_dl();
    drive_ul();
    dl_offered_previous = dl_tvalid;
    dl_ready_previous = dl_tready;
    ul_offered_previous = ul_in_tvalid;
    ul_ready_previous = ul_in_tready;
  endfunction

  always @(negedge clk)
    if (bench_running)
      step();

  // TEST ACCESS PORT
  int tap_resets = 0;
  int tap_operation_resets = 0;
  bit tap_at_reset = 1;
  bit [3:0] tap_ir = 4'h1;
  bit [3:0] tap_scan_ir = 4'h1;
  longint tap_update_cycle = 0;
  event tap_update_event;
  event tap_exit_event;                          // rising tck edge that enters Exit1-DR

  // A scan that trst_n cut short drives nothing more and reports itself incomplete.
  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    tdo_value = 0;
    if (tap_operation_resets != tap_resets)
      return;
    @(negedge tck);
    if (tap_operation_resets != tap_resets)
      return;
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  always @(tdo)
    if (bench_running && trst_n === 1'b1 && tck === 1'b1)
      fail("tdo changed while tck was high");

  task automatic tap_leave_reset();
    bit unused;
    wait (trst_n === 1'b1);
    tap_operation_resets = tap_resets;
    if (tap_at_reset) begin
      tap_step(0, 0, unused);
      tap_at_reset = 0;
    end
  endtask

  // complete is low when trst_n cut the scan short.
  task automatic tap_instruction(input bit [3:0] instruction, output bit [3:0] captured, output bit complete);
    bit out;
    int resets;
    tap_leave_reset();
    resets = tap_resets;
    tap_step(1, 0, out);
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(0, 0, out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, instruction[i], out);
      captured[i] = out;
    end
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    complete = resets == tap_resets;
    if (complete)
      tap_ir = instruction;
  endtask

  task automatic tap_data(input int length, input bit [63:0] data, output bit [63:0] captured, output bit complete);
    bit out;
    int resets;
    captured = '0;
    tap_leave_reset();
    resets = tap_resets;
    tap_scan_ir = tap_ir;
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(0, 0, out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data[i], out);
      captured[i] = out;
    end
    if (resets == tap_resets)
      ->tap_exit_event;
    tap_step(1, 0, out);
    if (resets == tap_resets) begin
      tap_update_cycle = cycle;
      ->tap_update_event;
    end
    tap_step(0, 0, out);
    complete = resets == tap_resets;
  endtask

  // Shifts part of the scan, rests in Pause, and finishes through Exit2.
  task automatic tap_paused_scan(input bit instruction_register, input int length, input bit [63:0] data,
                                 output bit [63:0] captured);
    bit out;
    captured = '0;
    tap_leave_reset();
    tap_step(1, 0, out);
    if (instruction_register)
      tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(0, 0, out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length / 2 - 1 || i == length - 1, data[i], out);
      captured[i] = out;
      if (i == length / 2 - 1) begin
        tap_step(0, 0, out);
        tap_step(0, 0, out);
        tap_step(0, 0, out);
        tap_step(1, 0, out);
        tap_step(0, 0, out);
      end
    end
    tap_step(0, 0, out);
    tap_step(1, 0, out);
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    if (instruction_register)
      tap_ir = data[3:0];
  endtask

  // Capture straight to Exit1 and Update, shifting nothing; an empty IR scan loads the captured 0001.
  task automatic tap_empty_scan(bit instruction_register);
    bit out;
    tap_leave_reset();
    tap_step(1, 0, out);
    if (instruction_register)
      tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(1, 0, out);
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    if (instruction_register)
      tap_ir = 4'h1;
  endtask

  function automatic bit bypass_instruction(bit [3:0] instruction);
    return instruction != 4'h1 && instruction != 4'h8 && instruction != 4'h9;
  endfunction

  task automatic tap_expect_idcode(string when);
    bit [63:0] captured;
    bit complete;
    tap_data(32, 64'h0, captured, complete);
    if (complete && tap_scan_ir != 4'h1)
      fail($sformatf("bench selected IR %b before the IDCODE read %s", tap_scan_ir, when));
    else if (complete && captured[31:0] !== IDCODE)
      fail($sformatf("IDCODE %s read 0x%08h", when, captured[31:0]));
  endtask

  task automatic tap_select(bit [3:0] instruction);
    bit [3:0] captured;
    bit complete;
    tap_instruction(instruction, captured, complete);
    if (complete && captured !== 4'b0001)
      fail($sformatf("Capture-IR shifted out %b, expected 0001", captured));
  endtask

  task automatic tap_expect_bypass(string when);
    bit [63:0] captured;
    bit complete;
    bit [63:0] pattern;
    pattern = 64'h0000_0000_0000_00b5;
    tap_data(9, pattern, captured, complete);
    if (complete && !bypass_instruction(tap_scan_ir))
      fail($sformatf("bench selected IR %b before the BYPASS check %s", tap_scan_ir, when));
    else if (complete && captured[8:0] !== {pattern[7:0], 1'b0})
      fail($sformatf("BYPASS %s shifted 0x%03h out for 0x%02h in", when, captured[8:0], pattern[7:0]));
  endtask

  // TMS stays high while trst_n is released, so the controller stays in Test-Logic-Reset whichever tck edge
  // comes first.
  task automatic pulse_trst(real length_ns);
    tms = 1;
    trst_n = 0;
    tap_resets++;
    tap_at_reset = 1;
    tap_ir = 4'h1;
    #(length_ns);
    trst_n = 1;
  endtask

  // MBIST THROUGH THE TAP
  realtime clk_rise_time = 0;

  always @(posedge clk)
    clk_rise_time = $realtime;

  // Waits in Run-Test/Idle until the rising tck edge that a following one-bit data scan enters Update-DR on
  // (five edges on) will fall in the middle of a clk period, within 1% of it. Runs started from the same
  // phase cross both ways in the same cycles, so their done counts can be compared exactly.
  task automatic tap_idle_to_phase();
    bit out;
    real phase;
    for (int i = 0; i < 1000; i++) begin
      tap_step(0, 0, out);
      phase = $realtime - clk_rise_time + 5.0 * TCK_PERIOD;
      phase -= period_ns * $floor(phase / period_ns);
      if (phase > period_ns * 0.49 && phase < period_ns * 0.51)
        return;
    end
    fail("no tck edge found in the middle of a clk period");
  endtask

  task automatic mbist_level(bit level, bit expect_start, bit relaxed = 0, bit aligned = 0);
    bit [63:0] captured;
    bit complete;
    tap_select(4'h8);
    if (aligned)
      tap_idle_to_phase();
    fork
      begin
        @(tap_update_event);
        if (expect_start) begin
          hold_request_cycle = tap_update_cycle;
          hold_request_relaxed = relaxed;
          hold_request = 1;
        end
      end
      tap_data(1, {63'b0, level}, captured, complete);
    join
  endtask

  // A one-bit data scan that stops tck low right after its falling edge in Update-DR, where IEEE 1149.1
  // updates the register. tap_resume_idle lets tck run again and enters Run-Test/Idle.
  task automatic tap_data_held_in_update(input bit data);
    bit out;
    tap_leave_reset();
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(0, 0, out);
    tap_step(1, data, out);
    tap_step(1, 0, out);
    tck_held = 1;
    @(negedge tck);
    tms = 0;
    tdi = 0;
    tap_update_cycle = cycle;
  endtask

  task automatic tap_resume_idle();
    tck_held = 0;
    @(posedge tck);
  endtask

  task automatic mbist_status(output bit [STATUS_BITS-1:0] status);
    bit [63:0] captured;
    bit complete;
    tap_select(4'h9);
    tap_data(STATUS_BITS, 64'h0, captured, complete);
    status = captured[STATUS_BITS-1:0];
  endtask

  // Done is the first bit out of MBIST_STATUS, so a scan of one bit polls it every six tck periods.
  task automatic mbist_done_poll(output bit done);
    bit out;
    tap_leave_reset();
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(0, 0, out);
    tap_step(1, 0, done);
    tap_step(1, 0, out);
    tap_step(0, 0, out);
  endtask

  // A run needs at least MARCH_CYCLES after the start level updates, one tck after Update-DR is entered, and
  // done needs at least one more tck to cross back.
  task automatic mbist_finish(input string when, output longint seen, output bit [STATUS_BITS-1:0] status);
    bit done;
    longint started;
    longint earliest;
    started = tap_update_cycle;
    earliest = MARCH_CYCLES + 2 * longint'($floor(TCK_PERIOD / period_ns));
    seen = 0;
    status = '0;
    tap_select(4'h9);
    forever begin
      mbist_done_poll(done);
      if (done)
        break;
      if (cycle - started > MBIST_LIMIT) begin
        fail($sformatf("MBIST %s not done after %0d cycles", when, cycle - started));
        return;
      end
    end
    seen = cycle - started;
    mbist_status(status);
    $display("MBIST %s: done seen through the TAP %0d cycles after the start, status %b", when, seen, status);
    if (seen < earliest)
      fail($sformatf("MBIST %s done after %0d cycles, too few for March C- over 256 words", when, seen));
  endtask

  task automatic mbist_wait(string when);
    bit [STATUS_BITS-1:0] status;
    longint seen;
    mbist_finish(when, seen, status);
    if (status[0] !== 1'b1 || status[STATUS_BITS-1:1] != 0)
      fail($sformatf("MBIST %s reports status %b", when, status));
  endtask

  // MACRO FAULTS
  // One read-data bit of a macro is held at a value, as a stuck-at cell would return it. The macro models
  // take the fault from pimc_fault_pkg and match the instance by a part of its path. The bit differs from
  // macro to macro and is never bit 0.
  // Macros are numbered in fail-bit order: the basis window, the weight store, then the five shared macros.
  localparam int PAIRS = NUM_TERMS / 2;
  localparam int BASIS_FAULT_BIT [4] = '{5, 70, 127, 93};
  localparam int WEIGHT_FAULT_BIT [4] = '{12, 64, 101, 38};
  localparam string SHARED_INSTANCE [5] = '{"u_spectra", "u_uplink", "u_line128", "u_line64", "u_line32"};
  localparam int SHARED_FAULT_BIT [5] = '{200, 33, 63, 17, 45};

  function automatic string fault_instance(int macro);
    if (macro < PAIRS)
      return $sformatf("g_bw[%0d]", macro);
    if (macro < 2 * PAIRS)
      return $sformatf("g_ws[%0d]", macro - PAIRS);
    return SHARED_INSTANCE[macro - 2 * PAIRS];
  endfunction

  function automatic int fault_bit(int macro);
    if (macro < PAIRS)
      return BASIS_FAULT_BIT[macro];
    if (macro < 2 * PAIRS)
      return WEIGHT_FAULT_BIT[macro - PAIRS];
    return SHARED_FAULT_BIT[macro - 2 * PAIRS];
  endfunction

  function automatic void set_fault(int macro, bit value);
    pimc_fault_pkg::fault_instance = macro < 0 ? "" : fault_instance(macro);
    pimc_fault_pkg::fault_bit = macro < 0 ? 0 : fault_bit(macro);
    pimc_fault_pkg::fault_value = value;
    pimc_fault_pkg::fault_change++;
  endfunction

  // TEST HELPERS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ul(int count, int limit = 400000);
    longint started;
    started = cycle;
    while (ul_count < count) begin
      @(posedge clk);
      if (cycle - started > limit) begin
        fail($sformatf("timed out waiting for uplink sample %0d (%0d accepted)", count, ul_count));
        return;
      end
    end
  endtask

  task automatic wait_dl(int count, int limit = 400000);
    longint started;
    started = cycle;
    while (dl_count < count) begin
      @(posedge clk);
      if (cycle - started > limit) begin
        fail($sformatf("timed out waiting for downlink sample %0d (%0d accepted)", count, dl_count));
        return;
      end
    end
  endtask

  task automatic wait_slot_decided(int slot, int limit = 400000);
    longint started;
    started = cycle;
    while (next_slot <= slot) begin
      @(posedge clk);
      if (cycle - started > limit) begin
        fail($sformatf("timed out waiting for slot %0d", slot));
        return;
      end
    end
  endtask

  // A fraction of a period after a rising edge, never on an edge.
  task automatic off_edge();
    @(posedge clk);
    #(period_ns * (0.15 + 0.7 * random_unit()));
  endtask

  task automatic pulse_reset(int length);
    off_edge();
    rst_n = 0;
    #(period_ns * length);
    rst_n = 1;
  endtask

  task automatic wait_live(int limit = 2000);
    longint started;
    started = cycle;
    while (!(core_state == CORE_LIVE || (ul_live && dl_live))) begin
      @(posedge clk);
      if (cycle - started > limit) begin
        fail("core did not become ready after reset");
        return;
      end
    end
    $display("cycle %0d: ready %0d cycles after rst_n rose%s", cycle, ready_cycle - rise_cycle,
             test_mode ? " in test mode" : "");
  endtask

  function automatic config_beat_t beat(bit write, bit [7:0] address, bit [31:0] data, int position = 0,
                                        longint not_before = 0);
    config_beat_t result;
    result.write = write;
    result.address = address;
    result.data = data;
    result.position = position;
    result.not_before = not_before;
    return result;
  endfunction

  function automatic void configure(bit write, bit [7:0] address, bit [31:0] data, int position = 0);
    config_queue.push_back(beat(write, address, data, position));
  endfunction

  task automatic wait_config(int limit = 20000);
    longint started;
    started = cycle;
    while (config_queue.size() > 0 || (dl_busy && dl_busy_config) || response_waiting) begin
      @(posedge clk);
      if (cycle - started > limit) begin
        fail("configuration beats not taken");
        return;
      end
    end
  endtask

  task automatic read_register(bit [7:0] address, output bit [31:0] value);
    configure(0, address, 0);
    wait_config();
    value = last_response;
  endtask

  task automatic write_register(bit [7:0] address, bit [31:0] data);
    configure(1, address, data);
    wait_config();
  endtask

  task automatic stop_streams();
    @(negedge clk);
    ul_mode = STREAM_STOP;
    dl_mode = STREAM_STOP;
  endtask

  task automatic drain(int limit = 20000);
    longint started;
    stop_streams();
    started = cycle;
    while (cleaned_queue.size() > 0 || response_waiting || ul_busy || (dl_busy && dl_busy_config)
           || config_queue.size() > 0) begin
      @(posedge clk);
      if (cycle - started > limit) begin
        fail("outputs did not drain");
        return;
      end
    end
    wait_cycles(64);
  endtask

  function automatic void workload_settings(int mu_m, int mu_s, bit adapt);
    epoch_configs.delete();
    for (int k = 0; k < NUM_TERMS; k++) begin
      generator_freq[k] = 24'h01_2000 + 24'h00_7a35 * k;
      epoch_configs.push_back(beat(1, ADDR_NCO_FREQ + k, {8'h00, generator_freq[k]}));
    end
    epoch_configs.push_back(beat(1, ADDR_STEP, 32'(mu_s << 4 | mu_m)));
    epoch_configs.push_back(beat(1, ADDR_CONTROL, {31'b0, adapt}));
  endfunction

  // A cycle of four block settings in which each field changes at least twice, with MU_S = 0 among them
  function automatic bit [31:0] order_step(int block);
    case (block % 4)
      0: return 32'(2 << 4 | 3);
      1: return 32'(0 << 4 | 1);
      2: return 32'(4 << 4 | 5);
      default: return 32'(2 << 4 | 3);
    endcase
  endfunction

  function automatic bit order_adapt(int block);
    return block % 4 != 3;
  endfunction

  // The settings of block b + 1 are written in the middle of block b, so every slot starts while the
  // registers already hold the next block's values.
  function automatic void order_settings(int blocks);
    workload_settings(3, 2, 1);
    for (int b = 0; b + 1 < blocks; b++) begin
      epoch_configs.push_back(beat(1, ADDR_CONTROL, {31'b0, order_adapt(b + 1)}, b * BLOCK + BLOCK / 2));
      epoch_configs.push_back(beat(1, ADDR_STEP, order_step(b + 1), b * BLOCK + BLOCK / 2));
    end
  endfunction

  task automatic initial_reset();
    enter_reset();
    bench_running = 1;
    fork
      begin
        #(TCK_PERIOD * 2.3);
        trst_n = 1;
      end
      begin
        wait_cycles(RESET_CYCLES + 4);
        off_edge();
        rst_n = 1;
      end
    join
  endtask

  // TESTS
  int workload_blocks = 16;
  int workload_mu_m = 3;
  int workload_mu_s = 2;
  int order_blocks = 12;

  task automatic test_workload();
    bit [31:0] value;
    real first_db;
    real last_db;
    print_power = 1;
    print_slots = 1;
    workload_settings(workload_mu_m, workload_mu_s, 1);
    set_ul_mode(STREAM_LINE);
    set_dl_mode(STREAM_LINE);
    initial_reset();
    wait_ul(workload_blocks * BLOCK + 255);
    drain();

    read_register(ADDR_BLOCK_CYCLES, value);
    $display("FIGURE block_cycles %0d", value[15:0]);
    $display("FIGURE latency_cycles %0d", latency_max);
    read_register(ADDR_SLOT_COUNT, value);

    // Block 0 runs with zero weights, so its cleaned power is the uplink's.
    first_db = block_error_db.exists(0) ? block_error_db[0] : 0.0;
    last_db = 0.0;
    for (int n = workload_blocks - 2; n < workload_blocks; n++)
      last_db += block_error_db.exists(n) ? block_error_db[n] / 2.0 : 0.0;
    $display("cleaned power fell from %.1f dBFS (block 0) to %.1f dBFS (blocks %0d and %0d)", first_db, last_db,
             workload_blocks - 2, workload_blocks - 1);
    if (!(last_db < first_db - 10.0))
      fail("the cleaned uplink power did not fall by 10 dB over the run");
  endtask

  // Maximum lead, maximum lag and the skip just beyond it.
  task automatic test_lag();
    bit [31:0] value;
    int skips;
    int skip_slot;
    print_slots = 1;
    workload_settings(workload_mu_m, workload_mu_s, 1);
    set_ul_mode(STREAM_STOP);
    set_dl_mode(STREAM_FAST);
    initial_reset();

    // lead: three blocks in, then the port must hold until slot 0 has done its term passes
    wait_dl(3 * BLOCK);
    wait_cycles(2000);
    if (dl_count != 3 * BLOCK)
      fail($sformatf("downlink took %0d samples with no slot run, expected %0d", dl_count, 3 * BLOCK));
    set_ul_mode(STREAM_FAST);
    wait_dl(3 * BLOCK + 1);
    $display("lead: sample %0d accepted %0d cycles after slot 0 started", 3 * BLOCK,
             dl_accept_cycle[3 * BLOCK] - slot_start[0]);
    wait_ul(5 * BLOCK);

    // lag at the limit, with the uplink at its fastest spacing
    set_dl_lag(LAG_MAX);
    wait_slot_decided(next_slot + 6);
    read_register(ADDR_STATUS, value);
    if (value !== 32'h0)
      fail($sformatf("STATUS 0x%08h at the lag limit, before any skip", value));

    // one block just beyond the limit
    skip_slot = dl_count / BLOCK + 1;
    wait_dl(skip_slot * BLOCK + BLOCK - 8);
    set_dl_lag(LAG_MAX + 1);
    wait_slot_decided(skip_slot);
    if (!slot_skipped[skip_slot])
      fail($sformatf("slot %0d at a lag of %0d was not predicted as skipped", skip_slot, LAG_MAX + 1));
    set_ul_mode(STREAM_STOP);
    set_dl_lag(LAG_MAX - 12);
    wait_cycles(20 * SAMPLE_GAP);
    set_ul_mode(STREAM_FAST);
    wait_slot_decided(skip_slot + 3);
    wait_ul((skip_slot + 2) * BLOCK + 255);
    drain();

    read_register(ADDR_STATUS, value);
    if (value !== 32'h1)
      fail($sformatf("STATUS 0x%08h after a skip", value));
    read_register(ADDR_SLOT_COUNT, value);
    write_register(ADDR_STATUS, 32'h1);
    read_register(ADDR_STATUS, value);
    if (value !== 32'h0)
      fail($sformatf("STATUS 0x%08h after write 1 to clear", value));
    skips = 0;
    foreach (slot_skipped[n])
      skips += slot_skipped[n];
    if (skips != 1)
      fail($sformatf("%0d slots skipped, the run plans exactly one", skips));

    // Skip decisions on their exact cycle in a new epoch. Slots 0 to 2 see the deciding beat one cycle too
    // late and run, slot 3 sees it in time and is skipped, and a pause of the uplink lets slots 4 and 5 run.
    pulse_reset(RESET_CYCLES);
    wait_live();
    set_ul_mode(STREAM_FAST);
    set_dl_boundary(0);
    wait_slot_decided(2);
    set_dl_boundary(1);
    wait_slot_decided(3);
    set_ul_mode(STREAM_STOP);
    set_dl_boundary(0);
    wait_cycles(4 * SAMPLE_GAP);
    set_ul_mode(STREAM_FAST);
    wait_slot_decided(5);
    for (int n = 0; n <= 5; n++)
      if (slot_skipped[n] != (n == 3))
        fail($sformatf("slot %0d on the skip boundary was predicted %s", n, slot_skipped[n] ? "skipped" : "run"));
    wait_ul(6 * BLOCK + 255);
    drain();
    read_register(ADDR_STATUS, value);
    if (value !== 32'h1)
      fail($sformatf("STATUS 0x%08h after the skip on the boundary", value));
  endtask

  task automatic test_reset();
    print_slots = 1;
    workload_settings(workload_mu_m, workload_mu_s, 1);
    set_ul_mode(STREAM_LINE);
    set_dl_mode(STREAM_LINE);
    initial_reset();
    wait_ul(3 * BLOCK + 255);

    // mid-slot, with beats offered throughout and in the first cycle after rst_n rises
    wait_slot_decided(next_slot);
    wait_cycles(random_range(1500, 2600));
    workload_settings(2, 9, 1);
    pulse_reset(RESET_CYCLES);
    wait_live();
    wait_ul(3 * BLOCK + 255);

    // again inside the clear sweep
    wait_cycles(random_range(200, 900));
    workload_settings(workload_mu_m, workload_mu_s, 1);
    pulse_reset(RESET_CYCLES);
    wait_cycles(random_range(40, 200));
    pulse_reset(RESET_CYCLES);
    wait_live();
    wait_ul(3 * BLOCK + 255);

    // test_mode hands rst_n to the core without the synchroniser
    test_mode = 1;
    pulse_reset(RESET_CYCLES);
    wait_live();
    wait_ul(2 * BLOCK + 255);
    pulse_reset(RESET_CYCLES);
    test_mode = 0;
    wait_live();
    wait_ul(BLOCK);
    drain();
  endtask

  task automatic test_stall();
    bit [31:0] value;
    int first;
    print_slots = 1;
    workload_settings(workload_mu_m, workload_mu_s, 1);
    set_ul_mode(STREAM_JITTER, 7);
    set_dl_mode(STREAM_FAST);
    initial_reset();
    wait_ul(5 * BLOCK + 255);

    // a spacing of 33 walks the uplink accesses one cycle a sample across the engine's access pattern
    set_ul_mode(STREAM_WALK);
    wait_ul(9 * BLOCK + 255);
    set_ul_mode(STREAM_FAST);
    wait_ul(10 * BLOCK + 255);

    // The first sample of each block comes 0 to 31 cycles later than the fastest spacing allows, the rest at
    // the fastest spacing, so over 32 slots the sample-side accesses meet the passes in every phase.
    set_ul_mode(STREAM_JITTER, 0);
    first = ul_count / BLOCK + 1;
    for (int phase = 0; phase < SAMPLE_GAP; phase++) begin
      wait_ul((first + phase) * BLOCK);
      ul_due += phase;
    end
    wait_ul((first + SAMPLE_GAP + 1) * BLOCK + 255);
    drain();
    read_register(ADDR_BLOCK_CYCLES, value);
    $display("BLOCK_CYCLES %0d", value[15:0]);
  endtask

  task automatic read_all();
    bit [31:0] value;
    bit [7:0] addresses [$];
    addresses = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h0f, 8'h10, 8'h11, 8'h12, 8'h13,
                  8'h14, 8'h15, 8'h16, 8'h17, 8'h20, 8'h80, 8'hff};
    foreach (addresses[i])
      read_register(addresses[i], value);
  endtask

  // PEAK CLEAR
  // Waits until the last slot has ended and the streams hold no further complete block.
  task automatic wait_slots_idle(int limit = 20000);
    longint started;
    started = cycle;
    while ((ul_count >= (next_slot + 1) * BLOCK && dl_count >= (next_slot + 1) * BLOCK)
           || (slot_start.size() > 0 && cycle <= slot_start[slot_start.size() - 1] + T_SLOT)) begin
      @(posedge clk);
      if (cycle - started > limit) begin
        fail("slots still running with the streams stopped");
        return;
      end
    end
  endtask

  // Both streams run at their fastest spacing until the next slot starts and then stop, so no uplink beat
  // comes after its term passes and the slot runs without a stall for exactly BLOCK_CYCLES_MIN.
  task automatic quiet_slot(output int slot, output longint ending);
    slot = next_slot;
    set_ul_mode(STREAM_FAST);
    set_dl_mode(STREAM_FAST);
    wait_slot_decided(slot);
    ul_mode = STREAM_STOP;
    dl_mode = STREAM_STOP;
    if (slot_skipped[slot])
      fail($sformatf("quiet slot %0d was skipped", slot));
    slot_cycles[slot] = BLOCK_CYCLES_MIN;
    ending = slot_start[slot] + BLOCK_CYCLES_MIN;
    $display("slot %0d started at edge %0d with no uplink beat to come, so it ends at edge %0d", slot,
             slot_start[slot], ending);
  endtask

  // A clearing write accepted at edge due with a read of BLOCK_CYCLES right behind it, or the read alone at
  // edge due. The port must take both at the planned edges.
  task automatic peak_access(longint due, bit clear, output bit [31:0] value, input bit [31:0] data = 0);
    int first;
    first = config_accepts.size();
    if (clear)
      config_queue.push_back(beat(1, ADDR_BLOCK_CYCLES, data, 0, due));
    config_queue.push_back(beat(0, ADDR_BLOCK_CYCLES, 0, 0, due));
    wait_config();
    value = last_response;
    if (config_accepts.size() != first + 1 + int'(clear))
      fail("bench lost a beat to BLOCK_CYCLES");
    else if (config_accepts[first] != due || (clear && config_accepts[first + 1] != due + 2))
      fail($sformatf("beats to BLOCK_CYCLES planned from edge %0d were accepted at edges %0d and %0d", due,
                     config_accepts[first], config_accepts[config_accepts.size() - 1]));
    else if (clear)
      $display("BLOCK_CYCLES cleared at edge %0d and read at edge %0d: %0d", due, due + 2, value);
    else
      $display("BLOCK_CYCLES read at edge %0d: %0d", due, value);
  endtask

  function automatic void expect_peak(bit [31:0] value, int expected, string what);
    if (value !== 32'(expected))
      fail($sformatf("BLOCK_CYCLES read %0d %s, expected %0d", value, what, expected));
  endfunction

  // A quiet slot's length holds only if no uplink beat came during its passes.
  function automatic void check_quiet_slots();
    foreach (slot_cycles[n]) begin
      if (slot_cycles[n] == 0)
        continue;
      foreach (ul_accept_cycle[s])
        if (ul_accept_cycle[s] >= slot_start[n] + TERM_CYCLES - SAMPLE_GAP
            && ul_accept_cycle[s] <= slot_start[n] + slot_cycles[n])
          fail($sformatf("bench let uplink sample %0d in at edge %0d, during quiet slot %0d", s,
                         ul_accept_cycle[s], n));
    end
  endfunction

  task automatic peak_clear_checks();
    bit [31:0] peak;
    bit [31:0] value;
    bit [7:0] others [$];
    bit [31:0] others_value [$];
    int slot;
    longint ending;
    wait_slots_idle();

    // the peak of the slots so far, which reads and writes to other addresses leave alone
    read_register(ADDR_BLOCK_CYCLES, peak);
    if (peak == 0)
      fail("BLOCK_CYCLES reads 0 after slots have run");
    others = '{ADDR_SLOT_COUNT, 8'h07, 8'h16, 8'h86, ADDR_STATUS, ADDR_CONTROL, 8'h0e, 8'h26, 8'h46};
    foreach (others[i]) begin
      read_register(others[i], value);
      others_value.push_back(value);
    end
    foreach (others[i])
      configure(1, others[i], others_value[i]);
    wait_config();
    read_register(ADDR_BLOCK_CYCLES, value);
    expect_peak(value, peak, "after writes next to its address");
    read_register(ADDR_BLOCK_CYCLES, value);
    expect_peak(value, peak, "after a read of it");

    // clear, then a read right behind it and one later, with no slot running
    peak_access(cycle + 16, 1, value);
    expect_peak(value, 0, "right after a clear");
    wait_cycles(300);
    read_register(ADDR_BLOCK_CYCLES, value);
    expect_peak(value, 0, "after a clear with no slot since");

    // a read one edge before the slot ends, and one after
    quiet_slot(slot, ending);
    peak_access(ending - 1, 0, value);
    expect_peak(value, 0, "one edge before the slot's end");
    read_register(ADDR_BLOCK_CYCLES, value);
    expect_peak(value, BLOCK_CYCLES_MIN, "after a slot with no stall");

    // the slot ends at the write's acceptance edge a, so the clear removes it
    quiet_slot(slot, ending);
    peak_access(ending, 1, value, 32'hffff_ffff);
    expect_peak(value, 0, "after a clear at the slot's end edge");

    // The slot ends at edge a + 1, in the write's own cycle. The clear wins, and the register stays 0 until a
    // later slot ends.
    quiet_slot(slot, ending);
    peak_access(ending - 1, 1, value, next_random());
    expect_peak(value, 0, "after a clear one edge before the slot's end");
    wait_cycles(400);
    read_register(ADDR_BLOCK_CYCLES, value);
    expect_peak(value, 0, "while no slot has ended since a clear that met a slot's end");

    // the slot ends at edge a + 2 and opens the new window, which the read right behind the write sees
    quiet_slot(slot, ending);
    peak_access(ending - 2, 1, value, next_random());
    expect_peak(value, BLOCK_CYCLES_MIN, "at the end of the slot that followed a clear by two edges");

    // a later slot with uplink beats in its passes sets the peak again
    set_ul_mode(STREAM_FAST);
    set_dl_mode(STREAM_FAST);
    wait_slot_decided(slot + 1);
    wait_cycles(T_SLOT);
    read_register(ADDR_BLOCK_CYCLES, value);
    if (value < BLOCK_CYCLES_MIN || value > BLOCK_CYCLES_MAX)
      fail($sformatf("BLOCK_CYCLES read %0d after a slot with stalls, expected %0d..%0d", value, BLOCK_CYCLES_MIN,
                     BLOCK_CYCLES_MAX));
    $display("BLOCK_CYCLES %0d before the clear, %0d after a slot with stalls", peak, value);
    check_quiet_slots();
    wait_ul(ul_count + BLOCK);
    drain();
  endtask

  task automatic test_config();
    bit [31:0] value;
    int gap;
    int first;
    longint due;
    int position;
    bit [7:0] written [$];
    workload_settings(0, 0, 0);
    epoch_configs.delete();
    set_ul_mode(STREAM_STOP);
    set_dl_mode(STREAM_STOP);
    initial_reset();
    wait_live();
    read_all();

    // every writable bit, and writes that must change nothing
    written = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15,
                8'h16, 8'h17, 8'hff};
    first = config_accepts.size();
    foreach (written[i])
      configure(1, written[i], 32'hffff_ffff);
    wait_config();
    for (int i = first + 1; i < config_accepts.size(); i++) begin
      gap = int'(config_accepts[i] - config_accepts[i - 1]);
      if (gap != 2)
        fail($sformatf("back-to-back configuration beats %0d and %0d accepted %0d cycles apart", i - 1, i, gap));
    end
    read_all();

    // write then read back to back, and two reads back to back
    configure(1, ADDR_STEP, 32'h0000_0123);
    configure(0, ADDR_STEP, 0);
    configure(0, ADDR_NCO_FREQ + 2, 0);
    configure(1, ADDR_NCO_FREQ + 2, 32'h00ab_cdef);
    configure(0, ADDR_NCO_FREQ + 2, 0);
    configure(0, ADDR_VERSION, 0);
    wait_config();
    for (int k = 0; k < NUM_TERMS; k++)
      configure(1, ADDR_NCO_FREQ + k, 0);
    configure(1, ADDR_STATUS, 32'h1);
    wait_config();

    // settings by stream order, changed at and around block boundaries while both streams run
    for (int k = 0; k < NUM_TERMS; k++)
      generator_freq[k] = 24'h01_2000 + 24'h00_7a35 * k;
    for (int k = 0; k < NUM_TERMS; k++)
      configure(1, ADDR_NCO_FREQ + k, {8'h0, generator_freq[k]}, 0);
    configure(1, ADDR_STEP, 32'(workload_mu_s << 4 | workload_mu_m), 0);
    configure(1, ADDR_CONTROL, 1, 0);
    set_ul_mode(STREAM_LINE);
    set_dl_mode(STREAM_LINE, -3);
    configure(1, ADDR_NCO_FREQ + 1, 32'h0003_1000, 2 * BLOCK);
    configure(1, ADDR_STEP, 32'(9 << 4 | 2), 2 * BLOCK);
    configure(1, ADDR_NCO_FREQ + 4, 32'h00ff_f000, 3 * BLOCK + 50);
    configure(1, ADDR_CONTROL, 0, 4 * BLOCK - 1);
    configure(1, ADDR_CONTROL, 1, 5 * BLOCK + 1);
    configure(1, ADDR_STEP, 32'(workload_mu_s << 4 | workload_mu_m), 6 * BLOCK);
    configure(1, ADDR_NCO_FREQ + 5, 32'h0000_0000, 6 * BLOCK);

    // reads in mid-block, some timed to meet a cleaned sample on ul_out
    wait_ul(2 * BLOCK + 255);
    for (int i = 0; i < 24; i++) begin
      bit [7:0] address;
      longint due;
      address = (i % 4 == 0) ? ADDR_SLOT_COUNT : ((i % 4 == 1) ? ADDR_BLOCK_CYCLES : ((i % 4 == 2) ? ADDR_STATUS :
                ADDR_NCO_FREQ + 1));
      due = line_time(ul_line_base, ul_line_first, ul_next + 1) + P_OUT - R_OUT - (i % 3 == 2 ? 1 : 0);
      config_queue.push_back(beat(0, address, 0, 0, due));
      wait_config();
      wait_cycles(random_range(100, 600));
    end
    wait_ul(8 * BLOCK + 255);

    // Constant full-scale carriers and oscillators on exact bins make every term a full-scale tone, which
    // drives the transform into saturation.
    for (int k = 0; k < NUM_TERMS; k++)
      configure(1, ADDR_NCO_FREQ + k, (k + 1) << 16, (dl_count / BLOCK + 1) * BLOCK);
    configure(1, ADDR_STEP, 32'(1 << 4 | 15), (dl_count / BLOCK + 1) * BLOCK);
    full_scale = 1;
    constant_carriers = 1;
    wait_ul(ul_count + 4 * BLOCK);
    full_scale = 0;
    constant_carriers = 0;
    wait_ul(ul_count + 2 * BLOCK);
    drain();
    read_all();
    if (responses_delayed == 0)
      fail("no read response met a cleaned sample");
    $display("%0d read responses waited a cycle for a cleaned sample", responses_delayed);

    // stream order against the live registers, in a new epoch
    order_settings(order_blocks);
    pulse_reset(RESET_CYCLES);
    wait_live();
    set_ul_mode(STREAM_LINE);
    set_dl_mode(STREAM_LINE);
    wait_ul(order_blocks * BLOCK + 255);
    drain();

    // The first slot of an epoch must show in BLOCK_CYCLES once T_SLOT has passed. Blocks arrive further apart
    // than T_SLOT at either stream's fastest spacing, so no slot start depends on it and only this read does.
    workload_settings(workload_mu_m, workload_mu_s, 1);
    pulse_reset(RESET_CYCLES);
    wait_live();
    set_ul_mode(STREAM_LINE);
    set_dl_mode(STREAM_LINE);
    wait_slot_decided(0);
    due = slot_start[0] + T_SLOT + TOLERANCE + 1;
    position = dl_next + int'(((due - cycle) * LINE_DENOMINATOR) / LINE_NUMERATOR);
    config_queue.push_back(beat(0, ADDR_BLOCK_CYCLES, 0, position, due));
    wait_config();
    $display("BLOCK_CYCLES %0d read %0d cycles after slot 0 started", last_block_cycles,
             response_accept - slot_start[0]);
    read_register(ADDR_SLOT_COUNT, value);
    wait_ul(BLOCK + 255);
    drain();
    peak_clear_checks();
  endtask

  // MBIST in mid-traffic, the resets alone afterwards, IDCODE and BYPASS.
  task automatic test_tap();
    bit [STATUS_BITS-1:0] status;
    bit [63:0] captured;
    workload_settings(workload_mu_m, workload_mu_s, 1);
    set_ul_mode(STREAM_LINE);
    set_dl_mode(STREAM_LINE);
    initial_reset();

    tap_expect_idcode("after trst_n");
    tap_select(4'hf);
    tap_expect_bypass("with IR 1111");
    tap_select(4'h5);
    tap_expect_bypass("with an unused instruction");
    tap_select(4'h1);
    tap_expect_idcode("with IR 0001");
    tap_paused_scan(0, 40, 64'h00_5a5a_5a5a_5a, captured);
    if (captured[39:0] !== {8'h5a, IDCODE})
      fail($sformatf("IDCODE scan with a pause shifted out 0x%010h", captured[39:0]));
    tap_paused_scan(1, 4, 64'hf, captured);
    if (captured[3:0] !== 4'b0001)
      fail($sformatf("Capture-IR with a pause shifted out %b", captured[3:0]));
    tap_empty_scan(0);
    tap_expect_bypass("after an IR scan with a pause");
    tap_empty_scan(1);
    tap_expect_idcode("after an IR scan that shifted nothing");
    tap_select(4'h1);
    mbist_status(status);
    if (status !== '0)
      fail($sformatf("MBIST status %b before any run", status));

    wait_ul(2 * BLOCK + 255);
    mbist_level(1, 1);
    mbist_wait("in mid-traffic");
    wait_cycles(500);

    // trst_n alone: the core stays held and keeps its result
    pulse_trst(2 * TCK_PERIOD);
    tap_expect_idcode("in the first cycle after trst_n");
    mbist_status(status);
    if (status[0] !== 1'b1 || status[STATUS_BITS-1:1] != 0)
      fail($sformatf("MBIST status %b after trst_n alone, expected the finished run", status));
    wait_cycles(200);

    // rst_n alone with the level low: no run, traffic again
    tap_select(4'hf);
    pulse_reset(RESET_CYCLES);
    wait_live();
    tap_expect_bypass("after rst_n alone");
    wait_ul(BLOCK + 255);
    mbist_status(status);
    if (status !== '0)
      fail($sformatf("MBIST status %b after rst_n", status));

    // a second run over traffic, then rst_n alone with the level still high
    mbist_level(1, 1);
    mbist_wait("second run");
    pulse_reset(RESET_CYCLES);
    wait_live();
    wait_cycles(3500);
    mbist_status(status);
    if (status !== '0)
      fail($sformatf("MBIST status %b after rst_n with the start level high", status));
    wait_ul(3 * BLOCK + 255);
    drain();
  endtask

  // Resets in each cycle of the start level's crossing into the core clock. Depending on the cycle, a run
  // starts or it does not; a run that starts must pass, and the next rst_n alone must not start another.
  task automatic finish_detected_run(string when);
    bit [STATUS_BITS-1:0] status;
    mbist_wait(when);
    pulse_reset(RESET_CYCLES);
    wait_live();
    mbist_status(status);
    if (status !== '0)
      fail($sformatf("MBIST status %b after rst_n that followed a run", status));
  endtask

  task automatic test_transfer();
    bit [STATUS_BITS-1:0] status;
    int runs;
    runs = 0;
    workload_settings(workload_mu_m, workload_mu_s, 1);
    set_ul_mode(STREAM_FAST);
    set_dl_mode(STREAM_FAST);
    initial_reset();
    wait_ul(BLOCK);

    // rst_n at its minimum length, asserted 0 to 40 core cycles after the falling tck edge in Exit1-DR, so that
    // the window runs from 21 cycles before the update edge (the falling edge in Update-DR) to 19 after it
    for (int offset = 0; offset <= 40; offset++) begin
      string outcome;
      mbist_level(0, 0);
      hold_detect = 1;
      fork
        mbist_level(1, 0);
        begin
          @(tap_exit_event);
          #(TCK_PERIOD / 2.0 + period_ns * offset + period_ns * 0.3);
          rst_n = 0;
          #(period_ns * RESET_CYCLES);
          rst_n = 1;
        end
      join
      wait_cycles(SWEEP_CYCLES + 2 * SETTLE + 2 * SAMPLE_GAP);
      hold_detect = 0;
      outcome = "no run";
      if (core_state == CORE_HELD) begin
        outcome = "a run after the reset";
        runs++;
        finish_detected_run($sformatf("after rst_n %0d cycles after Exit1-DR's falling edge", offset));
      end else begin
        mbist_status(status);
        if (status !== '0)
          fail($sformatf("MBIST status %b after rst_n during the start transfer", status));
      end
      $display("rst_n %0d cycles after Exit1-DR's falling edge: %s", offset, outcome);
    end
    if (runs == 0)
      $display("NOTE no rst_n offset let a run start");
    wait_ul(ul_count + 2 * BLOCK + 255);

    // trst_n at its minimum length around the same crossing
    runs = 0;
    for (int offset = 14; offset <= 34; offset++) begin
      string outcome;
      mbist_level(0, 0);
      hold_detect = 1;
      fork
        mbist_level(1, 0);
        begin
          @(tap_exit_event);
          #(TCK_PERIOD / 2.0 + period_ns * offset + period_ns * 0.3);
          pulse_trst(2 * TCK_PERIOD);
        end
      join
      wait_cycles(hold_window + 2 * SAMPLE_GAP);
      hold_detect = 0;
      outcome = "no run";
      if (core_state == CORE_HELD) begin
        outcome = "a run";
        runs++;
        finish_detected_run($sformatf("after trst_n %0d cycles after Exit1-DR's falling edge", offset));
      end else begin
        mbist_status(status);
        if (status !== '0)
          fail($sformatf("MBIST status %b with no hold seen", status));
      end
      $display("trst_n %0d cycles after Exit1-DR's falling edge: %s", offset, outcome);
      wait_cycles(2 * SAMPLE_GAP);
    end
    if (runs == 0)
      $display("NOTE no trst_n offset let a run start");

    // both resets together at their minimum lengths
    fork
      pulse_trst(2 * TCK_PERIOD);
      pulse_reset(RESET_CYCLES);
    join
    tap_expect_idcode("after both resets");
    wait_live();
    wait_ul(3 * BLOCK + 255);
    drain();
  endtask

  // Random minimum-length resets, alone and together, over bursty streams and TAP traffic.
  bit tap_traffic = 0;

  // Judged by the instruction in force when the scan began, because a trst_n may come between two scans.
  task automatic tap_check_scan();
    bit [63:0] captured;
    bit [63:0] pattern;
    bit complete;
    pattern = {next_random(), next_random()};
    tap_data(40, pattern, captured, complete);
    if (!complete)
      return;
    if (tap_scan_ir == 4'h1 && captured[39:0] !== {pattern[7:0], IDCODE})
      fail($sformatf("IDCODE scan shifted out 0x%010h", captured[39:0]));
    if (bypass_instruction(tap_scan_ir) && captured[39:0] !== {pattern[38:0], 1'b0})
      fail($sformatf("BYPASS scan shifted out 0x%010h for 0x%010h in", captured[39:0], pattern[39:0]));
  endtask

  task automatic tap_background();
    while (tap_traffic) begin
      int resets;
      resets = tap_resets;
      if (!trst_n) begin
        @(posedge trst_n);
        continue;
      end
      tap_check_scan();
      if (resets != tap_resets || !tap_traffic)
        continue;
      tap_select(tap_ir == 4'h1 ? 4'hf : 4'h1);
    end
  endtask

  task automatic test_stress();
    bit [31:0] value;
    workload_settings(workload_mu_m, workload_mu_s, 1);
    set_ul_mode(STREAM_LINE);
    set_dl_mode(STREAM_FAST);
    initial_reset();
    tap_traffic = 1;
    fork
      tap_background();
    join_none
    for (int round = 0; round < 12; round++) begin
      int choice;
      choice = random_range(0, 5);
      case (choice)
        0: begin
          set_ul_mode(STREAM_FAST);
          set_dl_mode(STREAM_FAST);
        end
        1: begin
          set_ul_mode(STREAM_LINE);
          set_dl_mode(STREAM_FAST);
        end
        2: begin
          set_ul_mode(STREAM_FAST);
          set_dl_lag(random_range(0, 24));
        end
        3: begin
          set_ul_mode(STREAM_JITTER, 9);
          set_dl_mode(STREAM_FAST);
        end
        4: begin
          set_ul_mode(STREAM_LINE);
          set_dl_mode(STREAM_LINE, random_range(-30, 30));
        end
        default: begin
          set_ul_mode(STREAM_STOP);
          set_dl_mode(STREAM_FAST);
        end
      endcase
      full_scale = random_range(0, 2) == 0;
      wait_cycles(random_range(1500, 7000));
      choice = random_range(0, 3);
      if (choice == 0)
        pulse_reset(RESET_CYCLES);
      else if (choice == 1)
        pulse_trst(2 * TCK_PERIOD);
      else if (choice == 2)
        fork
          pulse_reset(RESET_CYCLES);
          begin
            #(period_ns * random_range(0, 20));
            pulse_trst(2 * TCK_PERIOD);
          end
        join
      $display("round %0d: streams %0d, reset %0d, full scale %0d, %0d uplink samples in this epoch", round,
               int'(ul_mode), choice, full_scale, ul_count);
    end
    set_ul_mode(STREAM_FAST);
    set_dl_mode(STREAM_FAST);
    full_scale = 1;
    wait_live();
    wait_ul(ul_count + 2 * BLOCK + 255);
    full_scale = 0;
    wait_ul(ul_count + 2 * BLOCK);
    tap_traffic = 0;
    drain();
    read_register(ADDR_BLOCK_CYCLES, value);
    $display("BLOCK_CYCLES %0d", value[15:0]);
  endtask

  // A stuck-at-0 and then a stuck-at-1 read bit on each macro in turn, each in a run of its own after rst_n.
  // Every run starts from the same clock phase, so it must end in exactly the fault-free run's count.
  task automatic mbist_fault_run(int macro, bit value, output longint seen);
    bit [STATUS_BITS-1:0] status;
    bit [STATUS_BITS-1:0] expected;
    string when;
    pulse_reset(RESET_CYCLES);
    wait_live();
    mbist_level(0, 0);
    expected = 1;
    when = "with no fault";
    if (macro >= 0) begin
      set_fault(macro, value);
      expected |= 2 | (1 << (macro + 2));
      when = $sformatf("with macro %0d stuck at %0d", macro, value);
    end
    mbist_level(1, 1, 0, 1);
    mbist_finish(when, seen, status);
    set_fault(-1, 0);
    if (status !== expected)
      fail($sformatf("MBIST %s reports status %b, expected %b", when, status, expected));
  endtask

  task automatic test_mbist_fault();
    longint reference;
    longint seen;
    workload_settings(0, 0, 0);
    set_ul_mode(STREAM_STOP);
    set_dl_mode(STREAM_STOP);
    initial_reset();
    wait_live();
    mbist_fault_run(-1, 0, reference);
    for (int macro = 0; macro < MACROS; macro++)
      for (int value = 0; value < 2; value++) begin
        mbist_fault_run(macro, value[0], seen);
        if (seen != reference)
          fail($sformatf("MBIST with macro %0d stuck at %0d done after %0d cycles, the fault-free run after %0d",
                         macro, value, seen, reference));
      end

    // the faults are gone and the block works again
    workload_settings(workload_mu_m, workload_mu_s, 1);
    pulse_reset(RESET_CYCLES);
    wait_live();
    set_ul_mode(STREAM_FAST);
    set_dl_mode(STREAM_FAST);
    wait_ul(2 * BLOCK + 255);
    drain();
  endtask

  // MBIST started by the falling tck edge in Update-DR, with tck then held low. The start crosses in two
  // synchronizer stages, the start edge register and the ready register, plus one clk period of phase.
  localparam int UPDATE_HOLD_CYCLES = 300;
  localparam int UPDATE_START_CYCLES = 5;

  function automatic void ready_fall(string name, logic ready, int edge_count, realtime delay,
                                    inout int fall_edge, inout bit reported);
    if (ready === 1'b0 && fall_edge == 0) begin
      fall_edge = edge_count;
      $display("%s low from clk edge %0d, %.2f clk periods after the falling tck edge in Update-DR", name,
               edge_count, delay / period_ns);
    end else if (ready !== 1'b0 && fall_edge != 0 && !reported) begin
      reported = 1;
      fail($sformatf("%s high again at clk edge %0d after the falling tck edge in Update-DR, tck held low", name,
                     edge_count));
    end else if (ready !== 1'b0 && edge_count == UPDATE_START_CYCLES && !reported) begin
      reported = 1;
      fail($sformatf("%s still high %0d clk edges after the falling tck edge in Update-DR, tck held low", name,
                     edge_count));
    end
  endfunction

  task automatic test_tap_update();
    realtime fall_time;
    int dl_fall;
    int ul_fall;
    bit dl_reported;
    bit ul_reported;
    bit [STATUS_BITS-1:0] status;
    workload_settings(workload_mu_m, workload_mu_s, 1);
    set_ul_mode(STREAM_STOP);
    set_dl_mode(STREAM_STOP);
    initial_reset();
    wait_live();
    tap_select(4'h8);

    // start level 1, tck stopped low in Update-DR
    tap_data_held_in_update(1);
    fall_time = $realtime;
    if (dl_tready !== 1'b1 || ul_in_tready !== 1'b1)
      fail($sformatf("tready not high at the falling tck edge in Update-DR (ul %b dl %b)", ul_in_tready,
                     dl_tready));
    hold_request_cycle = tap_update_cycle;
    hold_request_relaxed = 1;
    hold_request = 1;

    // both TREADY fall in the crossing and stay low while tck is held
    dl_fall = 0;
    ul_fall = 0;
    dl_reported = 0;
    ul_reported = 0;
    for (int edge_count = 1; edge_count <= UPDATE_HOLD_CYCLES; edge_count++) begin
      realtime delay;
      @(posedge clk);
      delay = $realtime - fall_time;
      @(negedge clk);
      ready_fall("dl_tready", dl_tready, edge_count, delay, dl_fall, dl_reported);
      ready_fall("ul_in_tready", ul_in_tready, edge_count, delay, ul_fall, ul_reported);
    end
    if (dl_fall == 0 || ul_fall == 0)
      $display("tready high through the hold of %0d clk cycles (ul %b dl %b)", UPDATE_HOLD_CYCLES, ul_in_tready,
               dl_tready);

    // Once the hold check has failed, the general MBIST hold check would only repeat it every cycle.
    hold_relaxed = dl_reported || ul_reported;

    // the run finishes clean once tck runs again
    tap_resume_idle();
    mbist_wait("started in Update-DR");

    // rst_n clears the March data and the block works again
    pulse_reset(RESET_CYCLES);
    wait_live();
    mbist_status(status);
    if (status !== '0)
      fail($sformatf("MBIST status %b after rst_n", status));
    set_ul_mode(STREAM_FAST);
    set_dl_mode(STREAM_FAST);
    wait_ul(BLOCK + 255);
    drain();
  endtask

  // TAP RESET WITH TCK STOPPED
  // trst_n alone at its minimum length while tck is held low. tck rises again half a period after the release,
  // with tms low, so the controller leaves Test-Logic-Reset on its first edge and no falling edge ever comes in
  // that state.
  task automatic trst_with_tck_stopped();
    tck_held = 1;
    if (tck)
      @(negedge tck);
    #(TCK_PERIOD / 4.0);
    pulse_trst(TRST_NS);
    #(TCK_PERIOD / 2.0);
    tms = 0;
    tck_held = 0;
    @(posedge tck);
    tap_at_reset = 0;
  endtask

  // The capture of MBIST_CTRL shows the start level, and the scan writes the expected level back.
  task automatic expect_start_level(bit level, string when);
    bit [63:0] captured;
    bit complete;
    tap_select(4'h8);
    tap_data(1, {63'b0, level}, captured, complete);
    if (!complete || tap_scan_ir != 4'h8)
      fail($sformatf("MBIST_CTRL read %s did not complete", when));
    else if (captured[0] !== level)
      fail($sformatf("MBIST_CTRL reads %b %s, expected %b", captured[0], when, level));
  endtask

  task automatic test_tap_reset();
    bit [STATUS_BITS-1:0] status;
    longint run_start;
    workload_settings(workload_mu_m, workload_mu_s, 1);
    set_ul_mode(STREAM_LINE);
    set_dl_mode(STREAM_LINE);
    initial_reset();
    wait_ul(BLOCK + 255);

    // in mid-traffic: the level is already 0, and the core sees nothing
    trst_with_tck_stopped();
    expect_start_level(0, "after trst_n in mid-traffic");
    mbist_status(status);
    if (status !== '0)
      fail($sformatf("MBIST status %b after trst_n in mid-traffic", status));
    wait_ul(ul_count + BLOCK);

    // during a run: the level falls, which starts nothing, and the run goes on to done
    mbist_level(1, 1);
    run_start = tap_update_cycle;
    trst_with_tck_stopped();
    expect_start_level(0, "after trst_n during an MBIST run");

    // The read moved the update cycle that the run is timed from.
    tap_update_cycle = run_start;
    mbist_wait("with trst_n during the run");

    // rst_n alone: no run, traffic again
    pulse_reset(RESET_CYCLES);
    wait_live();
    wait_ul(BLOCK + 255);
    mbist_status(status);
    if (status !== '0)
      fail($sformatf("MBIST status %b after rst_n that followed trst_n during a run", status));

    // after a finished run with the level still 1
    mbist_level(1, 1);
    mbist_wait("second run");
    expect_start_level(1, "after the second run");
    trst_with_tck_stopped();
    expect_start_level(0, "after trst_n that followed a finished MBIST run");
    mbist_status(status);
    if (status[0] !== 1'b1 || status[STATUS_BITS-1:1] != 0)
      fail($sformatf("MBIST status %b after trst_n alone, expected the finished run", status));

    // a 1 written before rst_n starts nothing, during the reset or after it
    mbist_level(1, 0);
    pulse_reset(RESET_CYCLES);
    wait_live();
    wait_ul(BLOCK + 255);
    mbist_status(status);
    if (status !== '0)
      fail($sformatf("MBIST status %b after rst_n with the level written to 1 while the core was held", status));
    drain();
  endtask

  // OUTPUT VALID IN RESET
  // The general output check looks away from ul_out for ENTRY_CYCLES after rst_n falls, so this run samples
  // ul_out_tvalid itself, from the fall until a TREADY is high again after the clear sweep.
  localparam int OUT_RESET_SAMPLE = 299;         // its acceptance makes cleaned sample 44 due
  localparam real FALL_PHASE = 0.2;              // of a period after the edge, before the bench's step

  int out_reset_falls = 0;
  int out_reset_edges = 0;
  int out_reset_low_edges = 0;

  // Returns a tenth of a period after rising edge target.
  task automatic after_edge(longint target);
    @(negedge clk);
    if (cycle >= target)
      fail($sformatf("bench reached edge %0d too late to act after it", target));
    while (cycle < target) begin
      @(posedge clk);
      #(period_ns * 0.1);
    end
  endtask

  task automatic out_reset_fall(longint fall_edge);
    after_edge(fall_edge);
    #(period_ns * (FALL_PHASE - 0.1));
    rst_n = 0;
    out_reset_falls++;
    fork
      begin
        #(period_ns * RESET_CYCLES);
        rst_n = 1;
      end
    join_none
  endtask

  function automatic void expect_valid_low(string when, string what);
    if (ul_out_tvalid !== 1'b0)
      fail($sformatf("ul_out_tvalid %b %s, for %s (user %b data 0x%08h)", ul_out_tvalid, when, what, ul_out_tuser,
                     ul_out_tdata));
  endfunction

  // No beat can be due before the core takes one, so the watch ends once a TREADY is high after the rise.
  task automatic watch_out_reset(longint fall_edge, string what);
    bit low;
    bit ready;
    int count;
    longint rise_edge;
    #(period_ns * 0.1);
    expect_valid_low($sformatf("just after rst_n fell after edge %0d", fall_edge), what);

    ready = 0;
    count = 0;
    rise_edge = 0;
    while (!ready && count < RESET_CYCLES + SWEEP_CYCLES + 2 * SETTLE) begin
      @(posedge clk);
      low = !rst_n;
      #(period_ns * 0.1);
      count++;
      out_reset_edges++;
      if (low) begin
        out_reset_low_edges++;
        expect_valid_low($sformatf("at edge %0d, edge %0d with rst_n low", cycle, count), what);
      end else begin
        if (rise_edge == 0)
          rise_edge = cycle;
        if (cycle == rise_edge)
          expect_valid_low($sformatf("at edge %0d, the first after rst_n rose", cycle), what);
        else
          expect_valid_low($sformatf("at edge %0d, %0d edges after rst_n rose and before any TREADY", cycle,
                                     cycle - rise_edge + 1), what);
        ready = ul_in_tready === 1'b1 || dl_tready === 1'b1;
      end
    end
    if (!ready)
      fail($sformatf("no TREADY high %0d edges after rst_n fell, for %s", count, what));
    $display("%s: ul_out_tvalid checked at %0d edges", what, count);
  endtask

  // The uplink runs at the fastest spacing, so sample 299 comes exactly SAMPLE_GAP after sample 298.
  task automatic out_reset_sample(int offset);
    longint accepted;
    longint due;
    longint fall_edge;
    string what;
    wait_ul(OUT_RESET_SAMPLE);
    accepted = ul_accept_cycle[OUT_RESET_SAMPLE - 1] + SAMPLE_GAP;
    due = accepted + P_OUT;
    fall_edge = due - offset;
    what = $sformatf("cleaned sample %0d due at edge %0d with rst_n falling after edge %0d (offset %0d)",
                     OUT_RESET_SAMPLE - 255, due, fall_edge, offset);
    out_reset_fall(fall_edge);

    // beat in place
    if (offset < P_OUT) begin
      if (cleaned_queue.size() == 0 || cleaned_queue[$].cycle != due
          || cleaned_queue[$].sample != OUT_RESET_SAMPLE - 255)
        fail($sformatf("bench did not plan %s", what));
    end else if (offset == P_OUT && !(ul_offered_previous && ul_ready_previous))
      fail($sformatf("uplink sample %0d not accepted at edge %0d, for %s", OUT_RESET_SAMPLE, accepted, what));

    watch_out_reset(fall_edge, what);
    wait_live();
  endtask

  // The new epoch that the fall starts offers the same read at the same edge again, so a fall ahead of the
  // acceptance still meets the read in the edges where dl_tready may stay high.
  task automatic out_reset_read(int offset);
    bit [7:0] address;
    longint accepted;
    longint due;
    longint fall_edge;
    string what;
    config_beat_t read;
    wait_config();
    address = (offset % 2 == 0) ? ADDR_VERSION : ADDR_ID;
    @(negedge clk);
    accepted = cycle + 2 * SETTLE;
    due = accepted + R_OUT;
    fall_edge = due - offset;
    what = $sformatf("read response of 0x%02h due at edge %0d with rst_n falling after edge %0d (offset %0d)",
                     address, due, fall_edge, offset);
    read = beat(0, address, 0, 0, accepted);
    epoch_configs = '{read};
    config_queue.push_back(read);
    out_reset_fall(fall_edge);

    // beat in place, with no cleaned sample in the way
    if (cleaned_queue.size() != 0)
      fail($sformatf("cleaned sample planned next to the %s", what));
    if (offset < R_OUT) begin
      if (!response_waiting || response_accept != accepted)
        fail($sformatf("bench did not plan the %s", what));
    end else if (offset == R_OUT
                 && !(dl_offered_previous && dl_ready_previous && dl_busy_config && !dl_config_beat.write))
      fail($sformatf("read of 0x%02h not accepted at edge %0d, for the %s", address, accepted, what));

    watch_out_reset(fall_edge, what);
    wait_live();
  endtask

  task automatic test_out_reset();
    bit [31:0] value;
    // both resets together after test_reset's runs, as at power-up
    workload_settings(workload_mu_m, workload_mu_s, 1);
    set_ul_mode(STREAM_FAST);
    set_dl_mode(STREAM_FAST);
    fork
      pulse_trst(2 * TCK_PERIOD);
      pulse_reset(RESET_CYCLES + 4);
    join
    wait_live();

    // cleaned samples, the fall from before the acceptance to the output edge
    for (int offset = 0; offset <= P_OUT + ENTRY_CYCLES; offset++)
      out_reset_sample(offset);

    // read responses with the uplink stopped, so that no cleaned sample competes for ul_out
    drain();
    for (int offset = 0; offset <= R_OUT + ENTRY_CYCLES; offset++)
      out_reset_read(offset);
    wait_config();

    // power-up style release, then a normal stream and a read
    workload_settings(workload_mu_m, workload_mu_s, 1);
    fork
      pulse_trst(2 * TCK_PERIOD);
      pulse_reset(RESET_CYCLES + 4);
    join
    wait_live();
    set_ul_mode(STREAM_LINE);
    set_dl_mode(STREAM_LINE);
    wait_ul(2 * BLOCK + 255);
    read_register(ADDR_VERSION, value);
    read_register(ADDR_SLOT_COUNT, value);
    drain();
    $display("ul_out_tvalid checked at %0d edges after %0d falls of rst_n, %0d of them with rst_n low",
             out_reset_edges, out_reset_falls, out_reset_low_edges);
  endtask

  // MAIN
  initial begin
    longint watchdog_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    if (random_state == 0)
      random_state = 1;
    model = new(NUM_TERMS);
    choose_filter();
    hold_window = int'($ceil(TCK_PERIOD / period_ns)) + 8;

    watchdog_ns = 400000;
    fork
      begin
        #(watchdog_ns * 1.0);
        $display("ERROR watchdog: test %s still running at %0d ns", test_name, watchdog_ns);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    $display("test %s, seed %0d, clk period %.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "lag": test_lag();
      "reset": begin
        test_reset();
        test_out_reset();
      end
      "stall": test_stall();
      "config": test_config();
      "tap": test_tap();
      "transfer": test_transfer();
      "stress": test_stress();
      "mbist_fault": test_mbist_fault();
      "tap_update": test_tap_update();
      "tap_reset": test_tap_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("checked %0d cleaned samples and %0d read responses over %0d slots (%0d skipped) in %0d cycles",
             checked_samples, checked_responses, total_slots, total_skips, cycle);
    if (race_count > 0)
      $display("NOTE %0d slot decisions fell near an uplink beat", race_count);
    if (checked_samples == 0 && test_name != "config")
      fail("no cleaned sample was checked");
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
